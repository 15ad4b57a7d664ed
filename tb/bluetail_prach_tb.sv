module bluetail_prach_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sample_link_stimulus::*;

  // CONSTANTS

  localparam int BIN_COUNT = 839;
  localparam int NIBBLE_COUNT = 8 * BIN_COUNT;
  localparam int SLOT_WORDS = 3 + 4 * BIN_COUNT;
  localparam int STIM_SIZE = 1 << 17;
  localparam int EXPECT_SIZE = 1 << 13;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_REPORTS = 2048;
  localparam int SLOT_LIMIT = 14400;
  localparam int SEARCH_LIMIT = 1100;
  localparam int REPORT_PATH_CYCLES = 4;    // report port registers after the search
  localparam int LANE_WINDOW = 64;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam real CORE_READY_NS = 150.0;    // after rst_core_n rises, transfers may still get ERROR
  localparam real HCLK_PERIOD = 20.0;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] WINDOW_ADDRESS = 12'h00C;
  localparam logic [11:0] SCALE_ADDRESS = 12'h010;
  localparam logic [11:0] DRIFT_ADDRESS = 12'h014;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h018;
  localparam logic [11:0] SHIFT_WINDOW_ADDRESS = 12'h01C;
  localparam logic [11:0] REP_CYCLES_ADDRESS = 12'h020;
  localparam logic [11:0] OCCASIONS_ADDRESS = 12'h024;
  localparam logic [11:0] GROUPS_ADDRESS = 12'h028;
  localparam logic [11:0] ANGLE_ADDRESS = 12'h02C;
  localparam int REGISTER_COUNT = 12;

  localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
    32'h4250_5201, 32'h0000_0000, 32'h0000_0000, 32'h003F_0000,
    32'h0000_0000, 32'h0000_0800, 32'h0001_0000, 32'h000F_003F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
  localparam logic [31:0] READ_WRITE_MASK [REGISTER_COUNT] = '{
    32'h0000_0000, 32'h0000_00F3, 32'h0000_0000, 32'h007F_03FF,
    32'h0000_000F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h003F_03FF,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  localparam logic [31:0] STATUS_LANE_SILENT = 32'h0000_000F;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0010;
  localparam logic [31:0] STATUS_SATURATED = 32'h0000_0040;
  localparam logic [31:0] STATUS_UNDERRUN = 32'h0000_0080;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0100;
  localparam logic [31:0] STATUS_SEARCHING = 32'h0000_0200;

  // DESIGN PORTS

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'h000;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = 32'h0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic frm_slot = 1'b0;
  logic frm_first = 1'b0;
  logic frm_last = 1'b0;
  logic [9:0] frm_root = 10'd0;
  wire rpt_valid;
  wire [47:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic [3:0] lane_rxp = 4'h0;
  logic [3:0] lane_rxn = 4'hF;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = 21'h0;
  wire [20:0] scan_out;

  // The only slave on the bus, so its own hreadyout closes the data phase.
  assign hready = hreadyout;

  bluetail_prach dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .frm_slot(frm_slot),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_root(frm_root),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .lane_rxp(lane_rxp),
    .lane_rxn(lane_rxn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  int seed = 1;
  real core_period = 8.680;
  longint core_cycle = 0;
  longint watchdog_edge = 0;
  logic [31:0] random_state = 32'h2545_F491;
  bit finished = 1'b0;

  // CASE DATA

  string case_name = "";
  logic [31:0] stim_words [STIM_SIZE];
  logic [31:0] expect_words [EXPECT_SIZE];
  int stim_count = 0;
  int expect_count = 0;
  int write_count = 0;
  int slot_count = 0;
  int report_total = 0;
  logic [31:0] expect_status = 32'h0;
  logic [31:0] expect_occasions = 32'h0;
  logic [31:0] expect_groups = 32'h0;
  logic [31:0] expect_angle = 32'h0;

  // SLOT AND REPORT STATE

  longint configured_edge = 0;
  longint marker_edge [MAX_SLOTS];
  int markers_sent = 0;
  longint lane_start_edge [4];
  int lane_word_base [4];
  int lane_length [4];
  bit lane_armed [4];
  bit extra_nibbles = 1'b0;
  bit random_starts = 1'b0;
  longint lane_gap [4];                      // nibble that a lane skips before it runs dry, or -1
  longint lane_nibble_index = 0;
  logic [31:0] lane_word = 32'h0;

  bit monitor_armed = 1'b0;
  bit ready_random = 1'b0;
  int ready_period = 0;                      // rpt_ready high one cycle in this many, if not 0
  longint ready_release_edge = 0;
  int report_index = 0;
  longint report_edge [MAX_REPORTS];
  bit report_waiting = 1'b0;
  logic [47:0] report_held = 48'h0;
  logic [47:0] report_expected = 48'h0;
  longint stall_cycles = 0;
  int reports_checked = 0;

  bit ahb_address_taken = 1'b0;
  bit check_ready_in_reset = 1'b0;

  // FAILURE AND RANDOM NUMBERS

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, reason, $realtime, core_cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0)
        core_period = 8.680;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The seed also sets the phase of hclk against clk_core.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.5 + ((phase_seed * 37) % 190) / 10.0);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  // WATCHDOG

  task automatic arm_watchdog(input longint cycles);
    watchdog_edge = core_cycle + cycles;
  endtask

  always @(negedge clk_core)
    if (watchdog_edge != 0 && core_cycle > watchdog_edge)
      fail("watchdog expired");

  // CASE FILES

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  function automatic bit is_space(input byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  // A line holds one hex word of up to eight digits, a comment or nothing.
  task automatic read_words(input string path, input bit into_stim, output int count);
    int file;
    int line_number;
    int position;
    int digits;
    string line;
    logic [31:0] word;

    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    count = 0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      position = 0;
      while (position < line.len() && is_space(line.getc(position)))
        position++;
      if (position >= line.len())
        continue;
      if (position + 1 < line.len() && line.getc(position) == "/" && line.getc(position + 1) == "/")
        continue;
      word = 32'h0;
      digits = 0;
      while (position < line.len() && hex_digit(line.getc(position)) >= 0) begin
        word = {word[27:0], 4'(hex_digit(line.getc(position)))};
        digits++;
        position++;
      end
      while (position < line.len() && is_space(line.getc(position)))
        position++;
      if (digits == 0 || digits > 8 || position < line.len())
        fail($sformatf("%s: line %0d is not a hex word", path, line_number));
      if (count >= (into_stim ? STIM_SIZE : EXPECT_SIZE))
        fail({path, " holds more words than the bench takes"});
      if (into_stim)
        stim_words[count] = word;
      else
        expect_words[count] = word;
      count++;
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    int record;
    logic [31:0] starts;
    logic [7:0] start;

    case_name = name;
    read_words({"tests/cases/", name, ".stim.hex"}, 1'b1, stim_count);
    read_words({"tests/cases/", name, ".expect.hex"}, 1'b0, expect_count);

    // stimulus layout
    if (stim_count < 2)
      fail({name, ".stim.hex is too short"});
    write_count = stim_words[0];
    slot_count = stim_words[1];
    if (slot_count < 1 || slot_count > MAX_SLOTS)
      fail($sformatf("%s: %0d slots", name, slot_count));
    if (stim_count != 2 + 2 * write_count + slot_count * SLOT_WORDS)
      fail($sformatf("%s.stim.hex has %0d words for %0d writes and %0d slots", name, stim_count, write_count, slot_count));
    for (int slot = 0; slot < slot_count; slot++) begin
      starts = stim_words[slot_base(slot) + 2];
      for (int lane = 0; lane < 4; lane++) begin
        start = starts[8 * lane +: 8];
        if (start != 8'hFF && (start < 1 || start > LANE_WINDOW))
          fail($sformatf("%s: slot %0d lane %0d starts at %0d", name, slot, lane, start));
      end
    end

    // expected reports and registers
    report_total = expect_words[0];
    if (report_total > MAX_REPORTS || expect_count != 1 + 2 * report_total + 4)
      fail($sformatf("%s.expect.hex has %0d words for %0d reports", name, expect_count, report_total));
    for (record = 0; record < report_total; record++)
      if (expect_words[1 + 2 * record][31:16] != 16'h0)
        fail($sformatf("%s: report %0d has bits above 47", name, record));
    expect_status = expect_words[1 + 2 * report_total];
    expect_occasions = expect_words[2 + 2 * report_total];
    expect_groups = expect_words[3 + 2 * report_total];
    expect_angle = expect_words[4 + 2 * report_total];
    report_index = 0;
    markers_sent = 0;
    $display("case %s: %0d register writes, %0d slots, %0d reports", name, write_count, slot_count, report_total);
  endtask

  function automatic int slot_base(input int slot);
    return 2 + 2 * write_count + slot * SLOT_WORDS;
  endfunction

  function automatic int slot_gap(input int slot);
    return stim_words[slot_base(slot)];
  endfunction

  function automatic logic [31:0] slot_flags(input int slot);
    return stim_words[slot_base(slot) + 1];
  endfunction

  function automatic bit slot_is_last(input int slot);
    logic [31:0] flags;
    flags = stim_words[slot_base(slot) + 1];
    return flags[1];
  endfunction

  function automatic logic [9:0] slot_root(input int slot);
    logic [31:0] flags;
    flags = stim_words[slot_base(slot) + 1];
    return flags[25:16];
  endfunction

  // AHB-LITE MASTER

  // With hold_last the task returns in the last cycle of the data phase, so that the next
  // transfer, started at once, has its address phase there as AHB-Lite pipelining allows.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit at_once,
                              output logic [31:0] read_data, output int response, input bit hold_last = 1'b0);
    int waited;
    bit error_begun;

    // address phase
    if (!at_once)
      @(negedge hclk);
    waited = 0;
    while (hreadyout !== 1'b1 || !hresetn) begin
      waited++;
      if (waited > AHB_WAIT_LIMIT)
        fail("hreadyout low before a transfer");
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = next_random() & 3'b001;
    hprot = next_random() & 4'hF;
    ahb_address_taken = 1'b0;
    @(negedge hclk);
    ahb_address_taken = 1'b1;

    // data phase
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = next_random();
    hwrite = next_random() & 1;
    hwdata = write ? data : next_random();
    waited = 0;
    error_begun = 1'b0;
    read_data = 32'h0;
    forever begin
      #1;
      if (!hresetn) begin
        response = ABORTED;
        return;
      end
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp unknown in a data phase");
      if (hreadyout) begin
        if (hresp && !error_begun)
          fail("ERROR response without its first cycle");
        if (!hresp && error_begun)
          fail("ERROR response without its second cycle");
        read_data = hrdata;
        response = hresp ? ERROR : OKAY;
        if (response == OKAY && !write && $isunknown(hrdata))
          fail($sformatf("hrdata unknown on a read of 0x%03h", address));
        if (!hold_last)
          @(negedge hclk);
        return;
      end
      if (hresp) begin
        if (error_begun)
          fail("ERROR response with hreadyout low for two cycles");
        error_begun = 1'b1;
      end else if (error_begun) begin
        fail("ERROR response cut after its first cycle");
      end
      waited++;
      if (waited > AHB_WAIT_LIMIT)
        fail($sformatf("hreadyout low for %0d cycles on 0x%03h", waited, address));
      @(negedge hclk);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int response;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, ignored, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h got response %0d", data, address, response));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, response);
    if (response != OKAY)
      fail($sformatf("read of 0x%03h got response %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Transfers with no idle cycle between them, each checked against its expected response and data.
  task automatic ahb_back_to_back(input int count, input bit write [16], input logic [11:0] address [16],
                                  input logic [31:0] data [16], input string what);
    logic [31:0] read_data;
    int response;
    @(negedge hclk);
    for (int index = 0; index < count; index++) begin
      ahb_transfer(write[index], address[index], data[index], 3'd2, 1'b1, read_data, response, index < count - 1);
      if (response != OKAY)
        fail($sformatf("%s: transfer %0d to 0x%03h got response %0d", what, index, address[index], response));
      if (!write[index] && read_data !== data[index])
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address[index], read_data, data[index]));
    end
  endtask

  task automatic expect_reset_values(input string what, input int skipped);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (index != skipped)
        expect_register(4 * index, RESET_VALUE[index], what);
  endtask

  // Issue one transfer expecting ERROR, then read the target to see it had no effect.
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    logic [31:0] ignored;
    int response;
    ahb_transfer(write, address, data, size, 1'b0, ignored, response);
    if (response != ERROR)
      fail($sformatf("%s: 0x%03h got response %0d, expected ERROR", what, address, response));
  endtask

  // FRAME DRIVER

  task automatic wait_for_edge(input longint target);
    @(negedge clk_core);
    if (core_cycle + 1 > target)
      fail($sformatf("schedule passed target %0d", target));
    while (core_cycle + 1 < target)
      @(negedge clk_core);
  endtask

  task automatic wait_cycles(input longint cycles);
    wait_for_edge(core_cycle + 1 + cycles);
  endtask

  task automatic send_marker(input bit first, input bit last, input logic [9:0] root);
    logic [31:0] junk;
    frm_slot = 1'b1;
    frm_first = first;
    frm_last = last;
    frm_root = root;
    @(negedge clk_core);
    junk = next_random();
    frm_slot = 1'b0;
    frm_first = junk[0];
    frm_last = junk[1];
    frm_root = junk[11:2];
  endtask

  // Random starts put one lane at the first cycle of the lane window and another at its last.
  task automatic arm_lanes(input int slot, input longint target);
    logic [31:0] starts;
    int earliest;
    int latest;
    starts = stim_words[slot_base(slot) + 2];
    if (random_starts) begin
      earliest = next_random() % 4;
      latest = (earliest + 1 + next_random() % 3) % 4;
      for (int lane = 0; lane < 4; lane++)
        if (starts[8 * lane +: 8] != 8'hFF)
          starts[8 * lane +: 8] = lane == earliest ? 1 : lane == latest ? LANE_WINDOW : 1 + next_random() % LANE_WINDOW;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (starts[8 * lane +: 8] != 8'hFF) begin
        lane_start_edge[lane] = target + starts[8 * lane +: 8];
        lane_word_base[lane] = slot_base(slot) + 3 + lane * BIN_COUNT;
        lane_length[lane] = NIBBLE_COUNT + (extra_nibbles ? next_random() % 16 : 0);
        lane_armed[lane] = 1'b1;
        lane_gap[lane] = -1;
      end
    end
  endtask

  // Drive the slot's marker from the case at the next edge, with its lanes.
  task automatic send_slot(input int slot);
    logic [31:0] flags;
    flags = slot_flags(slot);
    marker_edge[slot] = core_cycle + 1;
    arm_lanes(slot, marker_edge[slot]);
    markers_sent = slot + 1;
    send_marker(flags[0], flags[1], flags[25:16]);
  endtask

  task automatic play_slots();
    play_first_slots(slot_count);
  endtask

  task automatic play_first_slots(input int count);
    longint target;
    target = configured_edge;
    for (int slot = 0; slot < count; slot++) begin
      target = target + slot_gap(slot);
      wait_for_edge(target);
      send_slot(slot);
    end
  endtask

  // LANE DRIVER

  // Lane values change on the falling edge, so the PHY model samples them half a cycle later.
  always @(negedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_nibble[lane] = next_random() & 4'hF;
      if (lane_armed[lane] && core_cycle + 1 >= lane_start_edge[lane]) begin
        lane_nibble_index = core_cycle + 1 - lane_start_edge[lane];
        if (lane_nibble_index < NIBBLE_COUNT && lane_nibble_index < lane_length[lane]) begin
          lane_word = stim_words[lane_word_base[lane] + int'(lane_nibble_index / 8)];
          lane_nibble[lane] = lane_word[28 - 4 * int'(lane_nibble_index % 8) +: 4];
          lane_valid[lane] = 1'b1;
        end else if (lane_nibble_index < lane_length[lane]) begin
          lane_valid[lane] = 1'b1;
        end else begin
          lane_armed[lane] = 1'b0;
        end

        // After its gap a dry lane carries noise, which the design must replace by zeros.
        if (lane_valid[lane] && lane_gap[lane] >= 0 && lane_nibble_index >= lane_gap[lane]) begin
          lane_valid[lane] = lane_nibble_index != lane_gap[lane];
          lane_nibble[lane] = next_random() & 4'hF;
        end
      end
    end
  end

  // REPORT MONITOR

  always @(negedge clk_core) begin
    if (core_cycle + 1 < ready_release_edge)
      rpt_ready = 1'b0;
    else if (ready_random)
      rpt_ready = next_random() % 4 != 0;
    else if (ready_period != 0)
      rpt_ready = (core_cycle + 1) % ready_period == 0;
    else
      rpt_ready = 1'b1;

    if (monitor_armed && !finished) begin
      if ($isunknown(rpt_valid))
        fail("rpt_valid unknown after reset");
      if (!rst_core_n) begin
        if (rpt_valid)
          fail("rpt_valid high during core reset");
        report_waiting = 1'b0;
      end else begin
        if (report_waiting && (!rpt_valid || rpt_data !== report_held))
          fail($sformatf("report 0x%012h dropped or changed before its transfer", report_held));
        if (rpt_valid && $isunknown(rpt_data))
          fail("rpt_data unknown while rpt_valid is high");
        if (rpt_valid && rpt_ready) begin
          if (report_index >= report_total)
            fail($sformatf("report 0x%012h beyond the %0d of case %s", rpt_data, report_total, case_name));
          report_expected = {expect_words[1 + 2 * report_index][15:0], expect_words[2 + 2 * report_index]};
          if (rpt_data !== report_expected)
            fail($sformatf("report %0d of case %s is 0x%012h (window %0d, bin %0d, power %0d), expected 0x%012h (window %0d, bin %0d, power %0d)",
                           report_index, case_name, rpt_data, rpt_data[47:42], rpt_data[41:32], rpt_data[31:0],
                           report_expected, report_expected[47:42], report_expected[41:32], report_expected[31:0]));
          report_edge[report_index] = core_cycle + 1;
          report_index++;
          reports_checked++;
          report_waiting = 1'b0;
        end else if (rpt_valid) begin
          report_waiting = 1'b1;
          report_held = rpt_data;
          stall_cycles++;
        end else begin
          report_waiting = 1'b0;
        end
      end
    end
  end

  // AHB-LITE RESET WATCH

  bit ahb_reset_seen = 1'b0;

  always @(negedge hclk) begin
    if (check_ready_in_reset && ahb_reset_seen && !hresetn && hreadyout !== 1'b1)
      fail("hreadyout not high during hresetn");
    ahb_reset_seen = !hresetn;
  end

  // RESETS AND CONFIGURATION

  // Both resets fall 1 ns in, before the first clock edge, so that every
  // register is cleared by a real reset edge and no check judges the
  // random start state of a netlist.
  initial begin
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
  end

  task automatic reset_both();
    @(negedge hclk);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    lane_armed = '{4{1'b0}};
    @(negedge clk_core);
    monitor_armed = 1'b1;
    check_ready_in_reset = 1'b1;
    repeat (4)
      @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4)
      @(negedge clk_core);
  endtask

  task automatic configure();
    for (int index = 0; index < write_count; index++)
      ahb_write(stim_words[2 + 2 * index], stim_words[3 + 2 * index]);
    @(negedge clk_core);
    configured_edge = core_cycle;
  endtask

  // Poll until no slot or search is in progress, then let any last report out.
  task automatic wait_until_idle(input longint from_edge);
    logic [31:0] status;
    int polls;
    wait_for_edge(from_edge);
    polls = 0;
    forever begin
      ahb_read(STATUS_ADDRESS, status);
      if ((status & (STATUS_BUSY | STATUS_SEARCHING)) == 0)
        break;
      polls++;
      if (polls > 1000)
        fail("the design stayed busy");
      wait_cycles(50);
    end
    wait_cycles(200);
  endtask

  task automatic check_case_end(input logic [31:0] status_extra);
    if (report_index != report_total)
      fail($sformatf("case %s gave %0d reports, expected %0d", case_name, report_index, report_total));
    expect_register(STATUS_ADDRESS, expect_status | status_extra, {case_name, " STATUS"});
    expect_register(OCCASIONS_ADDRESS, expect_occasions, {case_name, " OCCASIONS"});
    expect_register(GROUPS_ADDRESS, expect_groups, {case_name, " GROUPS"});
    expect_register(ANGLE_ADDRESS, expect_angle, {case_name, " ANGLE"});
    $display("case %s: %0d reports match, STATUS 0x%08h, OCCASIONS %0d, GROUPS %0d, ANGLE 0x%04h",
             case_name, report_index, expect_status | status_extra, expect_occasions, expect_groups, expect_angle);
  endtask

  // Assert rst_core_n alone, then wait until transfers must be taken again.
  task automatic reset_core_alone(input longint cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_cycles(cycles);
    rst_core_n = 1'b1;
    #(CORE_READY_NS);
  endtask

  // One case from reset to its end checks, then a core reset that must clear what the case left.
  task automatic run_case(input string name, input logic [31:0] status_extra);
    load_case(name);
    reset_both();
    configure();
    arm_watchdog(case_cycles() + 60000);
    play_slots();
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(status_extra);
    reset_core_alone(10);
    expect_reset_values({"core reset after case ", name}, -1);
  endtask

  function automatic longint case_cycles();
    longint cycles = 0;
    for (int slot = 0; slot < slot_count; slot++)
      cycles += slot_gap(slot);
    return cycles + SLOT_LIMIT + SEARCH_LIMIT;
  endfunction

  // WORKLOAD

  task automatic run_workload();
    longint repetition_cycles [MAX_SLOTS];
    longint slot_end [MAX_SLOTS];
    longint largest;
    logic [31:0] data;
    int closing_slot;
    int occasion_reports;
    longint latency;
    longint worst_latency;

    load_case("workload");
    reset_both();
    configure();
    arm_watchdog(case_cycles() + 60000);

    // Each slot's figure is read early in the next slot and then cleared, which gives every slot's end.
    fork
      play_slots();
      begin
        for (int slot = 1; slot < slot_count; slot++) begin
          wait (markers_sent > slot);
          wait_for_edge(marker_edge[slot] + 200);
          ahb_read(STATUS_ADDRESS, data);
          if ((data & STATUS_BUSY) == 0)
            fail($sformatf("STATUS.BUSY low 200 cycles into slot %0d", slot));
          ahb_read(REP_CYCLES_ADDRESS, data);
          repetition_cycles[slot - 1] = data[15:0];
          ahb_write(REP_CYCLES_ADDRESS, 32'h0);
        end
      end
    join
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    ahb_read(REP_CYCLES_ADDRESS, data);
    repetition_cycles[slot_count - 1] = data[15:0];
    check_case_end(32'h0);

    // slot figures
    largest = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (repetition_cycles[slot] == 0)
        fail($sformatf("slot %0d left no REP_CYCLES figure", slot));
      if (repetition_cycles[slot] > largest)
        largest = repetition_cycles[slot];
      slot_end[slot] = marker_edge[slot] + repetition_cycles[slot];
      $display("slot %0d: marker at cycle %0d, repetition_cycles %0d", slot, marker_edge[slot], repetition_cycles[slot]);
    end
    $display("FIGURE repetition_cycles %0d", largest);
    if (largest > SLOT_LIMIT)
      fail($sformatf("repetition_cycles %0d over the %0d-cycle slot", largest, SLOT_LIMIT));

    // Reports belong to the latest frm_last slot that ended before them.
    worst_latency = 0;
    closing_slot = -1;
    occasion_reports = 0;
    for (int index = 0; index < report_index; index++) begin
      for (int slot = closing_slot + 1; slot < slot_count; slot++)
        if (slot_is_last(slot) && slot_end[slot] < report_edge[index]) begin
          if (closing_slot >= 0)
            $display("occasion closed by slot %0d: %0d reports", closing_slot, occasion_reports);
          closing_slot = slot;
          occasion_reports = 0;
        end
      if (closing_slot < 0)
        fail($sformatf("report %0d came before any occasion closed", index));
      latency = report_edge[index] - slot_end[closing_slot];
      occasion_reports++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > SEARCH_LIMIT + REPORT_PATH_CYCLES)
        fail($sformatf("report %0d came %0d cycles after the end of slot %0d", index, latency, closing_slot));
    end
    if (closing_slot >= 0)
      $display("occasion closed by slot %0d: %0d reports", closing_slot, occasion_reports);
    $display("largest report latency after the closing slot's end: %0d cycles", worst_latency);
  endtask

  // CORE RESET

  // The first access after the core leaves reset either runs or gets ERROR with no effect.
  // From 150 ns after the release every transfer must be taken.
  task automatic first_access_after_core_reset(input logic [11:0] address, input logic [31:0] data,
                                               input logic [31:0] old_value);
    logic [31:0] read_data;
    int response;
    real release_time;
    real leave_time;

    release_time = $realtime;
    repeat (2)
      @(posedge clk_core);
    leave_time = $realtime;
    @(negedge hclk);
    leave_time = $realtime - leave_time;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b1, read_data, response);
    if (response == OKAY)
      $display("write to 0x%03h with its address phase %0.1f ns after the core left reset: OKAY", address, leave_time);
    else
      $display("write to 0x%03h with its address phase %0.1f ns after the core left reset: ERROR", address, leave_time);
    expect_register(address, response == OKAY ? data & READ_WRITE_MASK[address / 4] : old_value,
                    "first access after core reset");
    if ($realtime < release_time + CORE_READY_NS)
      #(release_time + CORE_READY_NS - $realtime);
    ahb_transfer(1'b0, ID_ADDRESS, 32'h0, 3'd2, 1'b0, read_data, response);
    if (response != OKAY)
      fail("a read 150 ns after the core reset ended got ERROR");
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    int response;

    load_case("short");
    reset_both();
    configure();
    arm_watchdog(160000);

    // reset during a slot arrival with a write waiting in the crossing
    wait_for_edge(configured_edge + slot_gap(0));
    send_slot(0);
    wait_for_edge(marker_edge[0] + 1500 + next_random() % 1000);
    fork
      ahb_transfer(1'b1, THRESHOLD_ADDRESS, 32'h1234_5678, 3'd2, 1'b0, read_data, response);
      begin
        wait (ahb_address_taken == 1'b0);
        wait (ahb_address_taken == 1'b1);
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
    join
    if (response != ERROR)
      fail("a write waiting when the core reset began did not get ERROR");
    wait_cycles(20);
    expect_error(1'b0, ID_ADDRESS, 32'h0, 3'd2, "read during core reset");
    expect_error(1'b1, WINDOW_ADDRESS, 32'h0000_0123, 3'd2, "write during core reset");
    wait_cycles(100);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access_after_core_reset(SCALE_ADDRESS, 32'h0000_0005, RESET_VALUE[4]);
    expect_reset_values("after a core reset in a slot", 4);

    // markers without frm_first are ignored after a core reset
    configure();
    wait_cycles(100);
    marker_edge[1] = core_cycle + 1;
    arm_lanes(1, marker_edge[1]);
    send_marker(1'b0, 1'b1, slot_root(1));
    wait_for_edge(marker_edge[1] + 300);
    ahb_read(STATUS_ADDRESS, read_data);
    if (read_data != 32'h0)
      fail($sformatf("STATUS 0x%08h after a marker without frm_first", read_data));
    wait_for_edge(marker_edge[1] + NIBBLE_COUNT + 200);
    expect_register(REP_CYCLES_ADDRESS, 32'h0, "slot after a marker without frm_first");
    expect_register(STATUS_ADDRESS, 32'h0, "marker without frm_first");
    expect_register(OCCASIONS_ADDRESS, 32'h0, "marker without frm_first");

    // reset in the final dump, once the occasion holds a power half
    configured_edge = core_cycle + 100;
    play_slots();
    wait_for_edge(marker_edge[1] + 13300 + next_random() % 600);
    reset_core_alone(30);
    expect_reset_values("after a core reset in a final dump", -1);
    configure();

    // reset with a write waiting while idle
    fork
      ahb_transfer(1'b1, DRIFT_ADDRESS, 32'h0000_1234, 3'd2, 1'b0, read_data, response);
      begin
        wait (ahb_address_taken == 1'b0);
        wait (ahb_address_taken == 1'b1);
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
    join
    if (response != ERROR)
      fail("a write waiting when the core reset began did not get ERROR");
    wait_cycles(40 + next_random() % 40);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access_after_core_reset(WINDOW_ADDRESS, 32'h0001_0020, RESET_VALUE[3]);
    expect_register(DRIFT_ADDRESS, RESET_VALUE[5], "write answered with ERROR");
    expect_register(THRESHOLD_ADDRESS, RESET_VALUE[6], "write answered with ERROR");

    // a fresh occasion
    load_case("short");
    configure();
    arm_watchdog(case_cycles() + 60000);
    play_slots();
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
  endtask

  // AHB-LITE RESET

  // Assert hresetn a few cycles into a transfer, then start the next one in the first cycle after it.
  task automatic pulse_ahb_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] first_read);
    logic [31:0] read_data;
    int response;
    int delay;

    delay = next_random() % 6;
    fork
      ahb_transfer(write, address, data, 3'd2, 1'b0, read_data, response);
      begin
        wait (ahb_address_taken == 1'b0);
        wait (ahb_address_taken == 1'b1);
        repeat (delay)
          @(negedge hclk);
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
      end
    join
    if (response != ABORTED)
      $display("transfer to 0x%03h ended with response %0d before hresetn", address, response);
    repeat (3)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, first_read, response);
    if (response != OKAY)
      fail("the first transfer after hresetn was not taken");
  endtask

  task automatic run_ahb_reset();
    logic [31:0] configured [REGISTER_COUNT];
    logic [31:0] data;
    logic [31:0] new_window;
    logic [31:0] new_scale;
    int response;

    load_case("short");
    reset_both();
    configure();
    for (int index = 0; index < REGISTER_COUNT; index++)
      configured[index] = RESET_VALUE[index];
    for (int index = 0; index < write_count; index++)
      configured[stim_words[2 + 2 * index] / 4] = stim_words[3 + 2 * index] & READ_WRITE_MASK[stim_words[2 + 2 * index] / 4];
    arm_watchdog(case_cycles() + 60000);

    fork
      play_slots();
      begin
        // hresetn in the arrival of slot 0, cutting a write
        wait (markers_sent > 0);
        wait_for_edge(marker_edge[0] + 1000 + next_random() % 2000);
        new_window = configured[3] ^ 32'h0000_0011;
        pulse_ahb_reset(1'b1, WINDOW_ADDRESS, new_window, data);
        if (data !== configured[3] && data !== new_window)
          fail($sformatf("WINDOW reads 0x%08h after a write cut by hresetn", data));
        if (data === new_window)
          $display("write cut by hresetn was executed");
        else
          $display("write cut by hresetn was not executed");
        configured[3] = data;

        // hresetn in the transform of slot 1, cutting a read, then a write at once
        wait (markers_sent > 1);
        wait_for_edge(marker_edge[1] + 8000 + next_random() % 2000);
        pulse_ahb_reset(1'b0, CTRL_ADDRESS, 32'h0, data);
        if (data !== configured[1])
          fail($sformatf("CTRL reads 0x%08h after hresetn, configured 0x%08h", data, configured[1]));
        new_scale = configured[4] ^ 32'h0000_0003;
        repeat (2)
          @(negedge hclk);
        hresetn = 1'b0;
        repeat (2)
          @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b1, SCALE_ADDRESS, new_scale, 3'd2, 1'b1, data, response);
        if (response != OKAY)
          fail("the first write after hresetn was not taken");
        configured[4] = new_scale;

        // configuration kept
        for (int index = 1; index < 8; index++)
          if (index != 2)
            expect_register(4 * index, configured[index], "configuration after hresetn");
      end
    join
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
  endtask

  // SHORT CORE RESETS

  localparam int RESET_PHASES = 7;
  localparam int REPORT_PHASE = 6;

  // phase windows in the short case, in core cycles from the marker of the phase's slot
  localparam string PHASE_NAME [RESET_PHASES] = '{
    "arrival", "transform", "first accumulation", "correlation and accumulation",
    "final dump", "search", "report waiting"};
  localparam int PHASE_SLOT [RESET_PHASES] = '{0, 0, 0, 1, 1, 1, 1};
  localparam int PHASE_FIRST [RESET_PHASES] = '{100, 6800, 12000, 12000, 13100, 14150, 0};
  localparam int PHASE_SPAN [RESET_PHASES] = '{6500, 4600, 1000, 1050, 1000, 900, 0};

  // Drop rst_core_n early in a core cycle and hold it over the given number of rising
  // edges, none for a pulse that ends before the next one. The reset acts at once, so
  // rpt_valid must be low at the falling edge that follows.
  task automatic pulse_core_reset(input int edges, input string what);
    @(posedge clk_core);
    #(0.5 + (next_random() % 11) / 10.0);
    rst_core_n = 1'b0;
    report_waiting = 1'b0;                  // a waiting report is lost
    if (edges == 0) begin
      #(2.0);
      rst_core_n = 1'b1;
    end
    @(negedge clk_core);
    if (rpt_valid !== 1'b0)
      fail($sformatf("rpt_valid still high half a cycle after a core reset in the %s", what));
    if (edges > 0) begin
      repeat (edges)
        @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    lane_armed = '{4{1'b0}};
    #(CORE_READY_NS);
  endtask

  // hresetn alone, with no transfer in flight
  task automatic pulse_ahb_alone();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2 + next_random() % 3)
      @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic expect_no_report(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk_core);
      if (rpt_valid !== 1'b0)
        fail($sformatf("report 0x%012h after a core reset in the %s", rpt_data, what));
    end
  endtask

  // One short core reset in each phase of an occasion, each of random length and place
  // within its phase, then the case again from the start.
  task automatic run_short_resets();
    int slot;
    int edges;
    longint offset;

    load_case("short");
    reset_both();
    arm_watchdog(RESET_PHASES * (2 * SLOT_LIMIT + 20000) + case_cycles() + 60000);

    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      slot = PHASE_SLOT[phase];
      edges = next_random() % 4;
      report_index = 0;
      ready_release_edge = phase == REPORT_PHASE ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
      configure();
      play_first_slots(slot + 1);

      // A report waits on rpt_ready, and hresetn alone must leave it waiting.
      if (phase == REPORT_PHASE) begin
        wait (rpt_valid === 1'b1);
        wait_cycles(1 + next_random() % 50);
        pulse_ahb_alone();
        wait_cycles(20);
        if (rpt_valid !== 1'b1)
          fail("a waiting report was lost at hresetn");
      end else begin
        offset = PHASE_FIRST[phase] + next_random() % PHASE_SPAN[phase];
        wait_for_edge(marker_edge[slot] + offset);
      end
      $display("core reset over %0d edges in the %s, %0d cycles after marker %0d",
               edges, PHASE_NAME[phase], core_cycle - marker_edge[slot], slot);
      pulse_core_reset(edges, PHASE_NAME[phase]);
      ready_release_edge = 0;

      expect_reset_values({"after a short core reset in the ", PHASE_NAME[phase]}, -1);
      expect_no_report(SEARCH_LIMIT + 400, PHASE_NAME[phase]);
      expect_reset_values({"after a short core reset in the ", PHASE_NAME[phase]}, -1);
    end

    // the case from a fresh occasion
    report_index = 0;
    configure();
    play_slots();
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
  endtask

  // REGISTERS

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] address;
    logic [31:0] sticky;
    bit sequence_write [16];
    logic [11:0] sequence_address [16];
    logic [31:0] sequence_data [16];
    logic [31:0] register_value [REGISTER_COUNT];
    int target;

    load_case("short");
    reset_both();
    arm_watchdog(120000);

    // reset values
    expect_reset_values("reset value", -1);

    // read-write fields
    for (int index = 1; index < 8; index++) begin
      if (index == 2)
        continue;
      pattern = next_random();
      ahb_write(4 * index, 32'hFFFF_FFFF);
      expect_register(4 * index, READ_WRITE_MASK[index], "all ones");
      ahb_write(4 * index, 32'h0);
      expect_register(4 * index, 32'h0, "all zeros");
      ahb_write(4 * index, pattern);
      expect_register(4 * index, pattern & READ_WRITE_MASK[index], "random pattern");
      ahb_write(4 * index, RESET_VALUE[index]);
    end

    // read-only registers and unmapped addresses
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (READ_WRITE_MASK[index] == 0 && index != 8)
        ahb_write(4 * index, 32'hFFFF_FFFF);
    for (int count = 0; count < 6; count++) begin
      address = count < 2 ? 12'h030 + 4 * count : 12'h034 + ((next_random() % 1011) << 2);
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped address");
    end
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, 32'h0, "unmapped address");
    expect_reset_values("after writes to read-only and unmapped addresses", -1);

    // back-to-back transfers, each write read at once
    for (int index = 0; index < REGISTER_COUNT; index++)
      register_value[index] = RESET_VALUE[index];
    for (int index = 0; index < 16; index++) begin
      target = 3 + index / 2 % 5;
      sequence_address[index] = 4 * target;
      sequence_write[index] = index % 2 == 0;
      if (sequence_write[index])
        register_value[target] = next_random() & READ_WRITE_MASK[target];
      sequence_data[index] = register_value[target];
    end
    ahb_back_to_back(16, sequence_write, sequence_address, sequence_data, "back-to-back write and read");
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      target = (index + 3) % REGISTER_COUNT;
      sequence_address[index] = 4 * target;
      sequence_write[index] = 1'b0;
      sequence_data[index] = register_value[target];
    end
    ahb_back_to_back(REGISTER_COUNT, sequence_write, sequence_address, sequence_data, "back-to-back reads");
    for (int index = 3; index < 8; index++)
      ahb_write(4 * index, RESET_VALUE[index]);

    // haddr[1:0] ignored
    ahb_write(SCALE_ADDRESS | 12'h3, 32'h0000_0007);
    expect_register(SCALE_ADDRESS | 12'h1, 32'h0000_0007, "haddr[1:0] ignored");
    ahb_write(SCALE_ADDRESS, RESET_VALUE[4]);

    // sizes other than a word
    for (int size = 0; size < 8; size++)
      if (size != 2)
        expect_error(1'b1, THRESHOLD_ADDRESS, 32'h0BAD_0000 | size, size, "hsize other than 2");
    expect_error(1'b0, ID_ADDRESS, 32'h0, 3'd1, "read with hsize 1");
    expect_register(THRESHOLD_ADDRESS, RESET_VALUE[6], "write with hsize other than 2");

    // CTRL.ENABLE low ignores markers
    ahb_write(CTRL_ADDRESS, 32'h0000_00F2);
    wait_cycles(100);
    marker_edge[0] = core_cycle + 1;
    arm_lanes(0, marker_edge[0]);
    send_marker(1'b1, 1'b1, slot_root(0));
    wait_for_edge(marker_edge[0] + 300);
    expect_register(STATUS_ADDRESS, 32'h0, "marker while CTRL.ENABLE is low");
    wait_for_edge(marker_edge[0] + NIBBLE_COUNT + 200);
    expect_register(STATUS_ADDRESS, 32'h0, "marker while CTRL.ENABLE is low");
    expect_register(REP_CYCLES_ADDRESS, 32'h0, "marker while CTRL.ENABLE is low");
    expect_register(OCCASIONS_ADDRESS, 32'h0, "marker while CTRL.ENABLE is low");

    // a marker during a slot sets OVERRUN and is ignored
    configure();
    arm_watchdog(case_cycles() + SLOT_LIMIT + 60000);
    wait_for_edge(configured_edge + slot_gap(0));
    send_slot(0);
    wait_for_edge(marker_edge[0] + 4000 + next_random() % 4000);
    send_marker(1'b1, 1'b1, ~slot_root(0));
    wait_cycles(100);
    ahb_read(STATUS_ADDRESS, data);
    if ((data & (STATUS_OVERRUN | STATUS_BUSY)) != (STATUS_OVERRUN | STATUS_BUSY))
      fail($sformatf("STATUS 0x%08h after a marker during a slot", data));

    // frm_first abandons the open occasion, so the case starts afresh
    wait_for_edge(marker_edge[0] + slot_gap(1));
    send_slot(0);
    wait_for_edge(marker_edge[0] + slot_gap(1));
    send_slot(1);
    wait_until_idle(marker_edge[1] + SLOT_LIMIT);
    check_case_end(STATUS_OVERRUN);

    // read-only counters keep their values
    for (int index = 9; index < REGISTER_COUNT; index++) begin
      ahb_read(4 * index, data);
      ahb_write(4 * index, ~data);
      expect_register(4 * index, data, "read-only register after a write");
    end
    ahb_write(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, RESET_VALUE[0], "ID after a write");

    // REP_CYCLES clears on any write
    ahb_read(REP_CYCLES_ADDRESS, data);
    if (data == 0 || data > SLOT_LIMIT)
      fail($sformatf("REP_CYCLES 0x%08h after the case", data));
    ahb_write(REP_CYCLES_ADDRESS, 32'h0000_FFFF);
    expect_register(REP_CYCLES_ADDRESS, 32'h0, "REP_CYCLES after a write");

    // CTRL.LANE_ENABLE and CTRL.PHY_ENABLE gate the lanes
    ahb_write(CTRL_ADDRESS, 32'h0000_00B3);
    wait_cycles(100);
    marker_edge[0] = core_cycle + 1;
    arm_lanes(0, marker_edge[0]);
    send_marker(1'b1, 1'b1, slot_root(0));
    wait_until_idle(marker_edge[0] + 2 * LANE_WINDOW);
    sticky = expect_status | STATUS_OVERRUN | 32'h0000_0004;
    expect_register(STATUS_ADDRESS, sticky, "a slot with lane 2 disabled");
    expect_register(OCCASIONS_ADDRESS, expect_occasions + 1, "an occasion with no accepted repetition");
    ahb_write(CTRL_ADDRESS, 32'h0000_00F1);
    wait_for_edge(marker_edge[0] + NIBBLE_COUNT + 200);
    marker_edge[0] = core_cycle + 1;
    arm_lanes(0, marker_edge[0]);
    send_marker(1'b1, 1'b1, slot_root(0));
    wait_until_idle(marker_edge[0] + 2 * LANE_WINDOW);
    sticky = expect_status | STATUS_OVERRUN | STATUS_LANE_SILENT;
    expect_register(STATUS_ADDRESS, sticky, "a slot with the PHY disabled");
    expect_register(OCCASIONS_ADDRESS, expect_occasions + 2, "an occasion with no accepted repetition");
    ahb_write(CTRL_ADDRESS, 32'h0000_00F3);
    wait_for_edge(marker_edge[0] + NIBBLE_COUNT + 200);

    // write one to clear
    ahb_write(STATUS_ADDRESS, STATUS_BUSY | STATUS_SEARCHING);
    expect_register(STATUS_ADDRESS, sticky, "write of zeros to the sticky bits");
    ahb_write(STATUS_ADDRESS, 32'h0000_0005);
    sticky = sticky & ~32'h0000_0005;
    expect_register(STATUS_ADDRESS, sticky, "write of ones to LANE_SILENT 0 and 2");
    ahb_write(STATUS_ADDRESS, STATUS_OVERRUN);
    sticky = sticky & ~STATUS_OVERRUN;
    expect_register(STATUS_ADDRESS, sticky, "write of one to OVERRUN");
    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDRESS, 32'h0, "write of ones to STATUS");

    // A lane that runs dry sets UNDERRUN. The threshold is raised so that the occasion reports nothing.
    ahb_write(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    wait_cycles(100);
    marker_edge[0] = core_cycle + 1;
    arm_lanes(0, marker_edge[0]);
    lane_length[1] = 1000 + next_random() % 4000;
    send_marker(1'b1, 1'b1, slot_root(0));
    wait_until_idle(marker_edge[0] + SLOT_LIMIT);
    ahb_read(STATUS_ADDRESS, data);
    if ((data & (STATUS_UNDERRUN | STATUS_LANE_SILENT)) != STATUS_UNDERRUN)
      fail($sformatf("STATUS 0x%08h after lane 1 ran dry", data));
    ahb_write(STATUS_ADDRESS, STATUS_UNDERRUN);
    expect_register(STATUS_ADDRESS, data & ~STATUS_UNDERRUN, "write of one to UNDERRUN");
    expect_register(OCCASIONS_ADDRESS, expect_occasions + 3, "an occasion with a lane run dry");
  endtask

  // OCCASION SETTINGS

  localparam int DRY_FIRST_SLOT = 7;          // slots 7 to 10 each have one lane run dry
  localparam int DRY_BIN = 400;
  localparam int SKID_PERIOD = 1200;          // longer than a search takes from one report to the next

  // Occasion 1 is searched while rpt_ready is held low until after occasion 2's dump has
  // begun, so both halves are busy at once without a discard. Then rpt_ready rises one cycle
  // in SKID_PERIOD, and every report but the first of a search waits in the skid buffer.
  // WINDOW, SCALE and DRIFT change once occasion 3 is open, which must not affect it.
  task automatic run_steady();
    logic [31:0] data;
    int slot;

    load_case("steady");
    if (slot_count != 14)
      fail("the steady case needs 14 slots");
    ready_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_period = SKID_PERIOD;
    reset_both();
    configure();
    arm_watchdog(case_cycles() + 80000);
    fork
      play_slots();

      begin
        wait (markers_sent > 3);
        ready_release_edge = marker_edge[3] + 14000;
      end

      begin
        wait (markers_sent > 4);
        wait_for_edge(marker_edge[4] + 400);
        ahb_write(WINDOW_ADDRESS, 32'h0000_0123);
        ahb_write(SCALE_ADDRESS, 32'h0000_000E);
        ahb_write(DRIFT_ADDRESS, 32'h0000_0010);
      end

      // one lane of each slot runs dry after a one-cycle gap, which must set UNDERRUN
      for (int lane = 0; lane < 4; lane++) begin
        slot = DRY_FIRST_SLOT + lane;
        wait (markers_sent > slot);
        lane_gap[lane] = 8 * DRY_BIN;
        wait_for_edge(marker_edge[slot] + LANE_WINDOW + NIBBLE_COUNT + 100);
        ahb_read(STATUS_ADDRESS, data);
        if ((data & (STATUS_UNDERRUN | STATUS_LANE_SILENT)) != STATUS_UNDERRUN)
          fail($sformatf("STATUS 0x%08h after lane %0d ran dry in slot %0d", data, lane, slot));
        ahb_write(STATUS_ADDRESS, STATUS_UNDERRUN);
      end
    join
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    ready_period = 0;
    wait_cycles(20);
    check_case_end(32'h0);
    $display("rpt_valid held against rpt_ready low for %0d cycles", stall_cycles);
  endtask

  // LONG OCCASION

  // The first occasion closes a group by unsteady drift in its fourth slot. A core reset in
  // the fifth, after that restart dump has taken a power half, must leave nothing behind.
  task automatic run_long();
    load_case("long");
    reset_both();
    configure();
    arm_watchdog(6 * SLOT_LIMIT + case_cycles() + 60000);
    play_first_slots(5);
    wait_for_edge(marker_edge[4] + 1000 + next_random() % 4000);
    reset_core_alone(20);
    expect_reset_values("after a core reset past a restart dump", -1);
    if (report_index != 0)
      fail("a report came from an occasion cut by a core reset");

    configure();
    play_slots();
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
  endtask

  // TEST MODE

  task automatic set_test_mode(input logic level);
    if (rst_core_n !== 1'b0)
      fail("test_mode changed while rst_core_n was high");
    test_mode = level;
  endtask

  // Assert rst_core_n alone and set test_mode halfway through it.
  task automatic reset_core_into(input logic level, input longint cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_cycles(cycles / 2);
    set_test_mode(level);
    wait_cycles(cycles - cycles / 2);
    rst_core_n = 1'b1;
  endtask

  // test_mode holds the PHY's configuration low, so a slot in test mode finds every lane silent.
  task automatic run_test_mode();
    logic [31:0] data;

    load_case("short");
    reset_both();
    arm_watchdog(case_cycles() + NIBBLE_COUNT + 80000);

    // raised and lowered in one core reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_cycles(10);
    set_test_mode(1'b1);
    wait_cycles(20);
    set_test_mode(1'b0);
    wait_cycles(10);
    rst_core_n = 1'b1;
    first_access_after_core_reset(SCALE_ADDRESS, 32'h0000_0005, RESET_VALUE[4]);
    expect_reset_values("after test_mode rose and fell in a core reset", 4);

    // a slot in test mode
    reset_core_into(1'b1, 40);
    #(CORE_READY_NS);
    expect_reset_values("after a core reset into test mode", -1);
    configure();
    expect_register(CTRL_ADDRESS, 32'h0000_00F3, "CTRL in test mode");
    wait_cycles(100);
    marker_edge[0] = core_cycle + 1;
    arm_lanes(0, marker_edge[0]);
    send_marker(1'b1, 1'b1, slot_root(0));
    wait_until_idle(marker_edge[0] + NIBBLE_COUNT + 200);
    expect_register(STATUS_ADDRESS, STATUS_LANE_SILENT, "a slot in test mode");
    expect_register(OCCASIONS_ADDRESS, 32'h1, "an occasion in test mode");
    ahb_read(REP_CYCLES_ADDRESS, data);
    if (data == 0 || data > SLOT_LIMIT)
      fail($sformatf("REP_CYCLES 0x%08h after a slot in test mode", data));
    if (report_index != 0)
      fail("a report came from a slot in test mode");
    $display("slot in test mode: STATUS 0x%08h, OCCASIONS 1, REP_CYCLES %0d, no report", STATUS_LANE_SILENT, data);

    // back to function through a core reset, with a write at once
    reset_core_into(1'b0, 40);
    first_access_after_core_reset(WINDOW_ADDRESS, 32'h0001_0020, RESET_VALUE[3]);
    expect_reset_values("after a core reset out of test mode", 3);
    configure();
    play_slots();
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
  endtask

  // STALLED SEARCH

  // The second occasion takes power half 1. rpt_ready is held low from after the first
  // occasion's search until long after the second slot ends, so that the search of half 1
  // stops with two reports waiting, at the first bin of the window that holds the third path.
  task automatic run_stalled_search();
    logic [31:0] data;
    longint release_edge;

    load_case("stalled_search");
    reset_both();
    configure();
    arm_watchdog(case_cycles() + 80000);
    fork
      play_slots();
      begin
        wait (markers_sent > 1);
        wait_for_edge(marker_edge[1] + 4000);
        if (report_index != 2)
          fail($sformatf("%0d reports of the first occasion 4000 cycles into the second slot, expected 2", report_index));
        release_edge = marker_edge[1] + SLOT_LIMIT + SEARCH_LIMIT + 2000;
        ready_release_edge = release_edge;
        wait_for_edge(release_edge - 200);
        ahb_read(STATUS_ADDRESS, data);
        if ((data & STATUS_SEARCHING) == 0 || rpt_valid !== 1'b1 || report_index != 2)
          fail($sformatf("search of half 1 not stopped by rpt_ready low: STATUS 0x%08h, rpt_valid %b, %0d reports",
                         data, rpt_valid, report_index));
      end
    join
    wait_until_idle(release_edge + 100);
    check_case_end(32'h0);
  endtask

  // BACKPRESSURE

  task automatic run_backpressure();
    ready_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    load_case("backpressure");
    if (slot_count < 3)
      fail("the backpressure case needs three slots");
    reset_both();
    configure();
    arm_watchdog(case_cycles() + 80000);
    fork
      play_slots();
      begin
        wait (markers_sent > 2);
        ready_release_edge = marker_edge[2] + 20000;
      end
    join
    wait_until_idle(marker_edge[slot_count - 1] + SLOT_LIMIT);
    check_case_end(32'h0);
    $display("rpt_valid held against rpt_ready low for %0d cycles", stall_cycles);
    if (stall_cycles == 0)
      fail("no report waited while rpt_ready was low");
  endtask

  // A run may name several tests, separated by commas, which run in turn.
  task automatic run_test(input string name);
    ready_random = 1'b0;
    extra_nibbles = 1'b0;
    random_starts = 1'b0;
    ready_release_edge = 0;
    case (name)
      "workload":
        run_workload();
      "core_reset":
        run_core_reset();
      "short_resets":
        run_short_resets();
      "ahb_reset":
        run_ahb_reset();
      "lanes": begin
        run_case("late_lane", 32'h0);
        run_case("silent_first", 32'h0);
        run_case("silent_last", 32'h0);
      end
      "backpressure":
        run_backpressure();
      "unsteady": begin
        ready_random = 1'b1;
        extra_nibbles = 1'b1;
        random_starts = 1'b1;
        run_case("unsteady", 32'h0);
      end
      "saturate": begin
        ready_random = 1'b1;
        extra_nibbles = 1'b1;
        random_starts = 1'b1;
        run_case("saturate", 32'h0);
      end
      "registers":
        run_registers();
      "steady":
        run_steady();
      "long":
        run_long();
      "abandon": begin
        ready_random = 1'b1;
        random_starts = 1'b1;
        run_case("abandon", 32'h0);
      end
      "clamps": begin
        run_case("clamp_dump", 32'h0);
        run_case("clamp_transform", 32'h0);
      end
      "clamp_arrival": begin
        run_case("arrival_edge", 32'h0);
        run_case("clamp_arrival_real", 32'h0);
        run_case("clamp_arrival_imag", 32'h0);
      end
      "clamp_butterfly": begin
        run_case("clamp_sum_imag", 32'h0);
        run_case("clamp_difference_real", 32'h0);
        run_case("clamp_difference_imag", 32'h0);
        run_case("clamp_butterfly_signs", 32'h0);
      end
      "clamp_dump_parts": begin
        run_case("clamp_dump_real", 32'h0);
        run_case("clamp_dump_low", 32'h0);
      end
      "stalled_search":
        run_stalled_search();
      "test_mode":
        run_test_mode();
      default:
        fail({"unknown test ", name});
    endcase
  endtask

  // MAIN

  initial begin
    int first;

    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_nibble[lane] = 4'h0;
      lane_armed[lane] = 1'b0;
      lane_start_edge[lane] = 0;
      lane_word_base[lane] = 0;
      lane_length[lane] = 0;
      lane_gap[lane] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    arm_watchdog(400000);

    first = 0;
    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name.getc(position) == ",") begin
        run_test(test_name.substr(first, position - 1));
        first = position + 1;
      end

    $display("FIGURE cycles %0d", core_cycle);
    $display("reports checked: %0d, cycles with a report waiting: %0d", reports_checked, stall_cycles);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
