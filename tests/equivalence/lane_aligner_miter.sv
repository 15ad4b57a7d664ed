// Miter of the release lane aligner against the revision's, with the invariants that make it inductive.
module lane_aligner_miter (
  input        clk,
  input        rst_n,
  input        test_mode,
  input [15:0] rx_data,
  input [3:0]  rx_valid,
  input        slot_start,
  input        lane_start,
  input        case_split,     // tied by the proof script
  input  [6:0] case_pointer
);

  localparam integer DEPTH = 72;

  wire        release_ready;
  wire        release_silent;
  wire [3:0]  release_set_lane_silent;
  wire        release_set_underrun;
  wire [15:0] release_data;
  wire [3:0]  release_valid;

  wire        revision_ready;
  wire        revision_silent;
  wire [3:0]  revision_set_lane_silent;
  wire        revision_set_underrun;
  wire [15:0] revision_data;
  wire [3:0]  revision_valid;

  lane_aligner_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .slot_start      (slot_start),
    .lane_start      (lane_start),
    .lanes_ready     (release_ready),
    .lanes_silent    (release_silent),
    .set_lane_silent (release_set_lane_silent),
    .set_underrun    (release_set_underrun),
    .lane_data       (release_data),
    .lane_valid      (release_valid)
  );

  lane_aligner u_revision (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .slot_start      (slot_start),
    .lane_start      (lane_start),
    .lanes_ready     (revision_ready),
    .lanes_silent    (revision_silent),
    .set_lane_silent (revision_set_lane_silent),
    .set_underrun    (revision_set_underrun),
    .lane_data       (revision_data),
    .lane_valid      (revision_valid)
  );

  // ENVIRONMENT
  // The first cycle is in reset. test_mode changes only in a core reset,
  // and while it is high the PHY delivers nothing.
  reg first_cycle = 1'b1;
  reg last_test_mode;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    last_test_mode <= test_mode;
  end

  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    if (!first_cycle & rst_n)
      assume (test_mode == last_test_mode);
    if (test_mode)
      assume (rx_valid == 4'd0);
  end

  // POINTER CASES
  // An induction step can be split by the write pointer's value before the
  // step, since it either holds or moves to the next entry. A reset step
  // leaves it free.
  wire [6:0] case_next = (case_pointer == 7'd71) ? 7'd0 : case_pointer + 7'd1;

  always @(*) begin
    if (case_split & rst_n)
      assume (u_revision.write_pointer == case_pointer || u_revision.write_pointer == case_next);
  end

  // MATCHED DEPTH
  // Number of newest positions in which the release's delay lines and the
  // revision's buffer are known to hold the same nibbles. Reset clears both,
  // a live cycle writes both, and an idle or test-mode cycle writes only the
  // release's lines.
  wire release_live = (u_release.state != 2'd0);
  reg [6:0] matched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      matched <= 7'd72;
    else if (!release_live | test_mode)
      matched <= 7'd0;
    else if (matched != 7'd72)
      matched <= matched + 7'd1;
  end

  // PORTS
  always @(*) begin
    if (rst_n) begin
      assert (revision_ready == release_ready);
      assert (revision_silent == release_silent);
      assert (revision_set_lane_silent == release_set_lane_silent);
      assert (revision_set_underrun == release_set_underrun);
      assert (revision_data == release_data);
      assert (revision_valid == release_valid);
    end
  end

  // SHARED REGISTERS
  always @(*) begin
    assert (u_revision.state == u_release.state);
    assert (u_revision.wait_count == u_release.wait_count);
    assert (u_revision.read_count == u_release.read_count);
    assert (u_revision.capture_data == u_release.capture_data);
    assert (u_revision.capture_valid == u_release.capture_valid);
    assert (u_revision.lanes_silent == u_release.lanes_silent);
    assert (u_revision.set_lane_silent == u_release.set_lane_silent);
    assert (u_revision.set_underrun == u_release.set_underrun);
    assert (u_revision.lane_data == u_release.lane_data);
    assert (u_revision.lane_valid == u_release.lane_valid);
    assert (u_release.lane_valid == 4'd0 || u_release.lane_valid == 4'hF);
    assert (u_release.lane_valid != 4'd0 || u_release.lane_data == 16'd0);
    assert (u_revision.write_pointer < 7'd72);
    assert (matched <= 7'd72);
  end

  // LANES
  genvar lane;
  genvar position;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [6:0] tap = u_release.g_lane[lane].tap;

      always @(*) begin
        assert (u_revision.g_lane[lane].lane_started == u_release.g_lane[lane].lane_started);
        assert (u_revision.g_lane[lane].dry == u_release.g_lane[lane].dry);
        assert (u_revision.g_lane[lane].count == u_release.g_lane[lane].count);
        assert (u_revision.g_lane[lane].tap == tap);
        if (release_live & (tap != 7'd0) & (tap <= 7'd72))
          assert (tap <= matched);
        if (test_mode)
          assert (tap == 7'd0 && !u_release.g_lane[lane].lane_started && u_release.capture_valid == 4'd0);
      end

      // Tap N of the release reads position N-1 of its line
      for (position = 1; position <= DEPTH; position = position + 1) begin : g_position
        wire [6:0] entry = (u_revision.write_pointer >= position) ?
                           u_revision.write_pointer - position :
                           u_revision.write_pointer + DEPTH - position;
        reg [3:0] stored;
        integer   index;

        always @(*) begin
          stored = 4'd0;
          for (index = 0; index < DEPTH; index = index + 1)
            if (entry == index)
              stored = u_revision.entries[16*index + 4*lane +: 4];
        end

        always @(*) begin
          if (position <= matched)
            assert (stored == u_release.g_lane[lane].line[4*(position-1) +: 4]);
        end
      end
    end
  endgenerate

endmodule
