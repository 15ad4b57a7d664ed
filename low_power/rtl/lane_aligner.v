// Lane aligner beside the PHY that lines up the four lanes for the arrival step.
module lane_aligner (
  input             clk,
  input             rst_n,
  input             test_mode,
  input      [15:0] rx_data,      // from the PHY, lane N in bits 4N+3:4N
  input      [3:0]  rx_valid,
  input             slot_start,
  input             lane_start,   // the arrival command reaches the generator register next cycle
  output            lanes_ready,
  output reg        lanes_silent,
  output reg [3:0]  set_lane_silent,
  output reg        set_underrun,
  output reg [15:0] lane_data,
  output reg [3:0]  lane_valid
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] READY = 2'd2;
  localparam [1:0] READ = 2'd3;

  localparam integer DEPTH = 72;
  localparam [6:0]  LAST_TAP = 7'd71;
  localparam [6:0]  LAST_ENTRY = 7'd71;
  localparam [12:0] NIBBLES = 13'd6712;
  localparam [6:0]  SILENT_LIMIT = 7'd64;

  reg [1:0]  state;
  reg [6:0]  wait_count;
  reg [12:0] read_count;
  reg [6:0]  write_pointer;

  wire live = (state != IDLE);

  // CLOCK GATES
  // The control group runs from a slot marker to the cycle after the
  // arrival step, which clears the output register. The tap group runs
  // only while the lanes are being waited for.
  wire control_enable = slot_start | live | lane_valid[0];
  wire tap_enable = slot_start | (state == WAIT) | (state == READY);
  wire control_clk;
  wire tap_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (test_mode),
    .gated_clk   (tap_clk)
  );

  // CAPTURE REGISTERS
  reg [15:0] capture_data;
  reg [3:0]  capture_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 16'd0;
      capture_valid <= 4'd0;
    end else begin
      capture_data <= rx_data;
      capture_valid <= rx_valid;
    end
  end

  // LANE CONTROL
  // Each lane's read tap is its lead over the arrival step and stays fixed
  // for the whole repetition. A lane that runs dry writes zeros.
  wire [3:0] started;
  wire [3:0] newly_dry;
  wire [15:0] write_word;
  wire [15:0] tap_data;
  wire [27:0] taps;
  wire [16*DEPTH-1:0] entries;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg        lane_started;
      reg        dry;
      reg [12:0] count;
      reg [6:0]  tap;

      wire       nibble_valid = capture_valid[lane];
      wire [3:0] nibble = capture_data[4*lane +: 4];
      wire       starting = (state == WAIT) & nibble_valid & ~lane_started;
      wire       running = live & lane_started & (count != NIBBLES);
      wire       accept = starting | (running & ~dry & nibble_valid);

      always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_started <= 1'b0;
          dry <= 1'b0;
          count <= 13'd0;
        end else begin
          if (slot_start) begin
            lane_started <= 1'b0;
            dry <= 1'b0;
            count <= 13'd0;
          end else begin
            if (starting) begin
              lane_started <= 1'b1;
              count <= 13'd1;
            end else if (running) begin
              count <= count + 13'd1;
            end

            if (running & ~nibble_valid)
              dry <= 1'b1;
          end
        end
      end

      always @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap <= 7'd0;
        end else begin
          if (slot_start)
            tap <= 7'd0;
          else if (starting)
            tap <= 7'd1;
          else if (lane_started & ((state == WAIT) | (state == READY)))
            tap <= tap + 7'd1;
        end
      end

      // Tap N reads the word written N cycles back, and a tap outside the
      // buffer reads zero
      wire [7:0] difference = {1'b0, write_pointer} - {1'b0, tap};
      wire [6:0] read_index = difference[7] ? difference[6:0] + 7'd72 : difference[6:0];
      wire       in_range = (tap != 7'd0) & (tap <= 7'd72);

      reg [3:0] tapped;
      integer   index;

      always @(*) begin
        tapped = 4'd0;
        for (index = 0; index < DEPTH; index = index + 1)
          if (in_range & ({25'd0, read_index} == index))
            tapped = entries[16*index + 4*lane +: 4];
      end

      assign started[lane] = lane_started;
      assign newly_dry[lane] = running & ~dry & ~nibble_valid;
      assign write_word[4*lane +: 4] = accept ? nibble : 4'd0;
      assign tap_data[4*lane +: 4] = tapped;
      assign taps[7*lane +: 7] = tap;
    end
  endgenerate

  // ALIGNMENT BUFFER
  // One word is written in every cycle outside IDLE, each entry on its own
  // gate. A tap in range only reaches back to its lane's first nibble, and
  // every cycle since then wrote a word, so an entry left over from an
  // earlier slot is never read.
  // test_mode opens every entry's gate, so the buffer does not hold words
  // in functional operation in test mode. The lanes are silent then, no
  // lane starts, and every tap reads zero.
  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= 7'd0;
    else if (live)
      write_pointer <= (write_pointer == LAST_ENTRY) ? 7'd0 : write_pointer + 7'd1;
  end

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg [15:0] word;
      wire       write_select = live & (write_pointer == entry);
      wire       entry_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_select),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          word <= 16'd0;
        else
          word <= write_word;
      end

      assign entries[16*entry +: 16] = word;
    end
  endgenerate

  // ALIGNMENT STATE
  assign lanes_ready = (state == READY);

  // A lane is silent when its first nibble has not reached the capture
  // register by the 65th cycle after the slot marker's register, which is
  // 64 cycles after the marker at the pin.
  wire silent_timeout = (state == WAIT) & (started != 4'hF) & (wait_count == SILENT_LIMIT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_silent <= 1'b0;
      set_lane_silent <= 4'd0;
      set_underrun <= 1'b0;
    end else begin
      lanes_silent <= silent_timeout;
      set_lane_silent <= silent_timeout ? ~started : 4'd0;
      set_underrun <= |newly_dry;
    end
  end

  always @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n)
      wait_count <= 7'd0;
    else if (state == WAIT)
      wait_count <= wait_count + 7'd1;
    else if (slot_start & (state == IDLE))
      wait_count <= 7'd0;
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_count <= 13'd0;
    end else begin
      case (state)
        IDLE: begin
          if (slot_start)
            state <= WAIT;
        end

        WAIT: begin
          if (started == 4'hF)
            state <= READY;
          else if (silent_timeout)
            state <= IDLE;
        end

        READY: begin
          if (lane_start) begin
            read_count <= 13'd0;
            state <= READ;
          end
        end

        default: begin
          read_count <= read_count + 13'd1;
          if (read_count == NIBBLES - 13'd1)
            state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= 16'd0;
      lane_valid <= 4'd0;
    end else begin
      lane_data <= (state == READ) ? tap_data : 16'd0;
      lane_valid <= {4{state == READ}};
    end
  end

  // ORDERING CHECKS
  // The arrival step starts only once every lane has started, and no lane
  // can lead it by more than the depth of the buffer.
  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((!lane_start | (state == READY)) !== 1'b0);
      assert ((!lane_start | ((taps[6:0] <= LAST_TAP) & (taps[13:7] <= LAST_TAP) &
                             (taps[20:14] <= LAST_TAP) & (taps[27:21] <= LAST_TAP))) !== 1'b0);
      assert ((!slot_start | (state == IDLE)) !== 1'b0);
    end
  end

endmodule
