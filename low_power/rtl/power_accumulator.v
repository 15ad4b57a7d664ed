// Power accumulator that adds every dump into the occasion's half of the ping-pong power memory.
module power_accumulator (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             sum_valid,
  input             sum_kind,
  input      [33:0] sum,
  input             occasion_open,
  input             occasion_close,
  output            search_ready,
  input             search_start,
  input             search_done,
  input             search_read_enable,
  input      [8:0]  search_read_address,
  output     [63:0] search_read_data,
  output reg        set_discard,
  output            busy,
  output            ram_enable_0,
  output            ram_write_enable_0,
  output     [8:0]  ram_address_0,
  input      [63:0] ram_read_data_0,
  output            ram_enable_1,
  output            ram_write_enable_1,
  output     [8:0]  ram_address_1,
  input      [63:0] ram_read_data_1,
  output     [63:0] ram_write_data
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] WAITING = 2'd2;
  localparam [1:0] SEARCHING = 2'd3;

  localparam [1:0] DROP = 2'd0;
  localparam [1:0] WRITE = 2'd1;
  localparam [1:0] ADD = 2'd2;

  reg [1:0] half_state_0;
  reg [1:0] half_state_1;
  reg       next_half;
  reg       last_closed_half;
  reg       searched_half;
  reg       occasion_has_half;
  reg       occasion_half;
  reg       occasion_discarded;
  reg [9:0] bin;

  // DUMP DECISION
  // The first word of a dump decides for the whole dump. The occasion takes
  // its half at its first dump, or loses its power if that half is still
  // waiting for or under search.
  wire       power_valid = sum_valid & sum_kind;
  wire       dump_begin = power_valid & (bin == 10'd0);
  wire [1:0] next_half_state = next_half ? half_state_1 : half_state_0;
  wire       take = dump_begin & ~occasion_discarded & ~occasion_has_half & (next_half_state == FREE);
  wire       discard = dump_begin & ~occasion_discarded & ~occasion_has_half & (next_half_state != FREE);

  reg [1:0] dump_mode;

  always @(*) begin
    if (occasion_discarded | discard)
      dump_mode = DROP;
    else if (occasion_has_half)
      dump_mode = ADD;
    else
      dump_mode = WRITE;
  end

  // HALF STATES
  wire waiting_0 = (half_state_0 == WAITING);
  wire waiting_1 = (half_state_1 == WAITING);
  wire search_choice = (waiting_0 & waiting_1) ? ~last_closed_half : waiting_1;
  wire release_half = occasion_open & occasion_has_half;
  wire close_half = occasion_close & occasion_has_half;

  assign search_ready = waiting_0 | waiting_1;

  function automatic [1:0] half_next(input [1:0] current, input released, input taken, input closed,
                                     input started, input done);
    if (released)
      half_next = FREE;
    else if (taken)
      half_next = FILLING;
    else if (closed)
      half_next = WAITING;
    else if (started)
      half_next = SEARCHING;
    else if (done)
      half_next = FREE;
    else
      half_next = current;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state_0 <= FREE;
      half_state_1 <= FREE;
      next_half <= 1'b0;
      last_closed_half <= 1'b0;
      searched_half <= 1'b0;
      occasion_has_half <= 1'b0;
      occasion_half <= 1'b0;
      occasion_discarded <= 1'b0;
      set_discard <= 1'b0;
    end else begin
      half_state_0 <= half_next(half_state_0,
                                release_half & ~occasion_half,
                                take & ~next_half,
                                close_half & ~occasion_half,
                                search_start & ~search_choice,
                                search_done & ~searched_half);
      half_state_1 <= half_next(half_state_1,
                                release_half & occasion_half,
                                take & next_half,
                                close_half & occasion_half,
                                search_start & search_choice,
                                search_done & searched_half);

      set_discard <= discard;

      if (search_start)
        searched_half <= search_choice;

      if (close_half)
        last_closed_half <= occasion_half;

      if (occasion_open | occasion_close) begin
        occasion_has_half <= 1'b0;
        occasion_discarded <= 1'b0;
      end else if (take) begin
        occasion_has_half <= 1'b1;
        occasion_half <= next_half;
        next_half <= ~next_half;
      end else if (discard) begin
        occasion_discarded <= 1'b1;
      end
    end
  end

  // CLOCK GATES
  // The dump registers are read only with the valid of their stage, so they
  // load only while a dump is in the pipeline. The memory holds its read
  // data until the next read, so the read registers load only in the cycle
  // after a read and still hold what they would have sampled.
  reg  combine_valid;
  reg  read_pending;
  wire dump_clk;
  wire read_clk;

  clock_gate u_dump_clock_gate (
    .clk         (clk),
    .enable      (power_valid | word_valid | combine_valid),
    .test_enable (test_mode),
    .gated_clk   (dump_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // BIN COUNT
  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n)
      bin <= 10'd0;
    else if (power_valid)
      bin <= bin + 10'd1;
  end

  // INPUT STAGE
  reg        word_valid;
  reg [9:0]  word_bin;
  reg [33:0] word;
  reg [1:0]  mode;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      mode <= DROP;
    end else begin
      word_valid <= power_valid;
      if (dump_begin)
        mode <= dump_mode;
    end
  end

  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bin <= 10'd0;
      word <= 34'd0;
    end else begin
      word_bin <= bin;
      word <= sum;
    end
  end

  // READ OF THE OLD PAIR
  // The even bin reads the word of its pair. The sum is formed two cycles
  // later, when the read data is in its register and the odd bin is held.
  wire accumulate_read = word_valid & ~word_bin[0] & (mode == ADD);

  reg [33:0] even_power;
  reg [33:0] odd_power;
  reg        combine_add;
  reg [8:0]  combine_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      combine_valid <= 1'b0;
    else
      combine_valid <= word_valid & word_bin[0] & (mode != DROP);
  end

  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_power <= 34'd0;
      odd_power <= 34'd0;
      combine_add <= 1'b0;
      combine_address <= 9'd0;
    end else begin
      if (word_valid & ~word_bin[0])
        even_power <= word;
      if (word_valid & word_bin[0])
        odd_power <= word;
      combine_add <= (mode == ADD);
      combine_address <= word_bin[9:1];
    end
  end

  // READ DATA REGISTERS
  reg [63:0] read_register_0;
  reg [63:0] read_register_1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= (ram_enable_0 & ~ram_write_enable_0) | (ram_enable_1 & ~ram_write_enable_1);
  end

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register_0 <= 64'd0;
      read_register_1 <= 64'd0;
    end else begin
      read_register_0 <= ram_read_data_0;
      read_register_1 <= ram_read_data_1;
    end
  end

  assign search_read_data = searched_half ? read_register_1 : read_register_0;

  // SUM AND SATURATION
  wire [63:0] old_pair = occasion_half ? read_register_1 : read_register_0;
  wire [31:0] old_even = combine_add ? old_pair[31:0] : 32'd0;
  wire [31:0] old_odd = combine_add ? old_pair[63:32] : 32'd0;
  wire [34:0] even_total = {3'd0, old_even} + {1'b0, even_power};
  wire [34:0] odd_total = {3'd0, old_odd} + {1'b0, odd_power};
  wire [31:0] even_saturated = (even_total[34:32] != 3'd0) ? 32'hFFFF_FFFF : even_total[31:0];
  wire [31:0] odd_saturated = (odd_total[34:32] != 3'd0) ? 32'hFFFF_FFFF : odd_total[31:0];

  // WRITE BACK
  reg        write_valid;
  reg [8:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= combine_valid;
  end

  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      write_data <= 64'd0;
    end else begin
      write_address <= combine_address;
      write_data <= {odd_saturated, even_saturated};
    end
  end

  // MEMORY PORTS
  wire accumulate_read_0 = accumulate_read & ~occasion_half;
  wire accumulate_read_1 = accumulate_read & occasion_half;
  wire write_0 = write_valid & ~occasion_half;
  wire write_1 = write_valid & occasion_half;
  wire search_read_0 = search_read_enable & ~searched_half;
  wire search_read_1 = search_read_enable & searched_half;

  assign ram_enable_0 = accumulate_read_0 | write_0 | search_read_0;
  assign ram_write_enable_0 = write_0;
  assign ram_address_0 = write_0 ? write_address : (accumulate_read_0 ? word_bin[9:1] : search_read_address);
  assign ram_enable_1 = accumulate_read_1 | write_1 | search_read_1;
  assign ram_write_enable_1 = write_1;
  assign ram_address_1 = write_1 ? write_address : (accumulate_read_1 ? word_bin[9:1] : search_read_address);
  assign ram_write_data = write_data;

  assign busy = word_valid | combine_valid | write_valid;

  // ORDERING CHECKS
  reg previous_power_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_power_valid <= 1'b0;
    else
      previous_power_valid <= power_valid;
  end

  // Only a known false fails, since the state is unknown before the first reset
  always @(posedge clk) begin
    if (rst_n) begin
      // a dump is 1,024 powers on consecutive cycles
      assert ((!(previous_power_valid & (bin != 10'd0) & ~power_valid)) !== 1'b0);
      // the half being filled is never the half under search
      assert ((!((accumulate_read_0 | write_0) & search_read_0)) !== 1'b0);
      assert ((!((accumulate_read_1 | write_1) & search_read_1)) !== 1'b0);
      // occasions open and close between dumps
      assert ((!((occasion_open | occasion_close) & (power_valid | busy))) !== 1'b0);
    end
  end

endmodule
