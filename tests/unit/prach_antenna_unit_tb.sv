// Unit testbench that runs one antenna partition through the steps of a model case.
`timescale 1ns/1ps

module prach_antenna_unit_tb;

    parameter MULTIPLIER_COUNT = 1;

    localparam real PERIOD_NS = 8.680;
    localparam WORDS = 32768;
    localparam BINS = 839;
    localparam NIBBLES = 8 * BINS;
    localparam POINTS = 1024;
    localparam STAGE_SPACING = 524;
    localparam CYCLE_LIMIT = 600000;

    // OPERATIONS
    localparam OP_END = 8'h00;
    localparam OP_CONFIG = 8'h01;
    localparam OP_ARRIVAL = 8'h02;
    localparam OP_STAGES = 8'h03;
    localparam OP_CORRELATE = 8'h04;
    localparam OP_ACCUMULATE = 8'h05;
    localparam OP_DUMP = 8'h06;
    localparam OP_CHECK_TRANSFORM = 8'h07;
    localparam OP_CHECK_COHERENT = 8'h08;
    localparam OP_LOAD_COHERENT = 8'h09;
    localparam OP_CHECK_SATURATED = 8'h0A;
    localparam OP_TWIDDLES = 8'h0B;
    localparam OP_LOAD_TRANSFORM = 8'h0C;
    localparam OP_STAGE = 8'h0D;
    localparam OP_IDLE_STAGE = 8'h0E;

    // STEP COMMANDS
    localparam [7:0] CMD_CONFIG = 8'h90;
    localparam [7:0] CMD_ARRIVAL = 8'hA0;
    localparam [7:0] CMD_STAGE = 8'hB0;
    localparam [7:0] CMD_CORRELATE = 8'hC0;
    localparam [7:0] CMD_ACCUMULATE = 8'hD0;
    localparam [7:0] CMD_DUMP = 8'hE0;

    // DEVICE UNDER TEST

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [3:0]  lane_data = 4'd0;
    reg         lane_valid = 1'b0;
    reg  [31:0] coef_data = 32'd0;
    reg         coef_valid = 1'b0;
    reg  [7:0]  seq_cmd = 8'd0;
    wire [31:0] res_data;
    wire        res_valid;
    wire        res_kind;
    wire        sts_busy;
    wire        sts_saturated;
    wire [3:0]  scan_out;

    prach_antenna #(.MULTIPLIER_COUNT(MULTIPLIER_COUNT)) dut (
        .clk_core      (clk),
        .rst_core_n    (rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out),
        .lane_data     (lane_data),
        .lane_valid    (lane_valid),
        .coef_data     (coef_data),
        .coef_valid    (coef_valid),
        .seq_cmd       (seq_cmd),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_kind      (res_kind),
        .sts_busy      (sts_busy),
        .sts_saturated (sts_saturated)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // CASE FILES

    reg [31:0] stim [0:WORDS-1];
    reg [31:0] expect_word [0:WORDS-1];
    reg [31:0] twiddle_table [0:511];
    integer    stim_pointer;
    integer    expect_pointer;

    function automatic [31:0] next_stim();
        next_stim = stim[stim_pointer];
        stim_pointer = stim_pointer + 1;
    endfunction

    function automatic [31:0] next_expected();
        next_expected = expect_word[expect_pointer];
        expect_pointer = expect_pointer + 1;
    endfunction

    // CHECK COUNTS

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20)
                $error("%s", what);
        end
    endtask

    // SAMPLING

    // Inputs change and outputs are sampled on the falling edge, so sample
    // t after a command shows the partition's cycle t - 1.
    integer     cycle = 0;
    integer     step_cycle = 0;
    bit         busy_fallen;
    integer     busy_fall;
    bit         busy_rose_again;
    integer     result_count;
    reg  [31:0] result_word [0:2047];
    reg         result_kind [0:2047];
    integer     result_cycle [0:2047];

    task automatic tick();
        @(negedge clk);
        cycle = cycle + 1;
        step_cycle = step_cycle + 1;
        if (cycle > CYCLE_LIMIT)
            $fatal(1, "watchdog: no end after %0d cycles", CYCLE_LIMIT);

        if (step_cycle >= 1) begin
            if (!busy_fallen && !sts_busy) begin
                busy_fallen = 1'b1;
                busy_fall = step_cycle;
            end else if (busy_fallen && sts_busy) begin
                busy_rose_again = 1'b1;
            end
        end

        if (res_valid) begin
            if (result_count < 2048) begin
                result_word[result_count] = res_data;
                result_kind[result_count] = res_kind;
                result_cycle[result_count] = step_cycle;
            end
            result_count = result_count + 1;
        end
    endtask

    task automatic idle_inputs();
        seq_cmd = 8'd0;
        coef_valid = 1'b0;
        coef_data = $urandom;
        lane_valid = 1'b0;
        lane_data = $urandom;
    endtask

    // Sets the command for the next rising edge, which makes that edge's
    // cycle the command's cycle 0.
    task automatic issue(input [7:0] command);
        seq_cmd = command;
        step_cycle = -1;
        busy_fallen = 1'b0;
        busy_fall = 0;
        busy_rose_again = 1'b0;
        result_count = 0;
    endtask

    task automatic finish_step(input string name, input integer busy_limit, input integer results);
        while (!busy_fallen) begin
            idle_inputs();
            tick();
        end
        repeat (8) begin
            idle_inputs();
            tick();
        end
        $display("%-13s sts_busy low from cycle %0d, %0d result words%s", name, busy_fall, result_count,
                 (result_count > 0) ? $sformatf(", the last in cycle %0d", result_cycle[result_count - 1]) : "");
        check(busy_fall >= 2, $sformatf("%s: sts_busy low in cycle 1", name));
        check(busy_fall <= busy_limit, $sformatf("%s: sts_busy fell in cycle %0d, limit %0d", name, busy_fall, busy_limit));
        check(!busy_rose_again, $sformatf("%s: sts_busy rose again without a command", name));
        check(result_count == results, $sformatf("%s: %0d result words, expected %0d", name, result_count, results));
    endtask

    task automatic check_results(input string name, input bit kind, input integer count, input integer limit);
        integer index;
        for (index = 0; index < count && index < result_count; index = index + 1) begin
            reg [31:0] expected;
            expected = next_expected();
            check(result_word[index] === expected,
                  $sformatf("%s: word %0d is %08x, expected %08x", name, index, result_word[index], expected));
            check(result_kind[index] === kind, $sformatf("%s: word %0d has kind %0d", name, index, result_kind[index]));
            if (index > 0)
                check(result_cycle[index] == result_cycle[index - 1] + 1,
                      $sformatf("%s: word %0d not in the cycle after word %0d", name, index, index - 1));
        end
        if (result_count > 0)
            check(result_cycle[result_count - 1] <= limit,
                  $sformatf("%s: last word in cycle %0d, limit %0d", name, result_cycle[result_count - 1], limit));
        expect_pointer = expect_pointer + count - ((result_count < count) ? result_count : count);
    endtask

    // MEMORY ACCESS

    function automatic [31:0] transform_word(input integer n);
        if (^n[9:0])
            transform_word = dut.u_idft_ram_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n[9:1]];
        else
            transform_word = dut.u_idft_ram_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n[9:1]];
    endfunction

    task automatic load_transform_word(input integer n, input [31:0] word);
        if (^n[9:0])
            dut.u_idft_ram_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n[9:1]] = word;
        else
            dut.u_idft_ram_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n[9:1]] = word;
    endtask

    function automatic [63:0] coherent_word(input integer n);
        if (n[0])
            coherent_word = dut.u_coherent_ram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n[9:1]];
        else
            coherent_word = dut.u_coherent_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n[9:1]];
    endfunction

    task automatic load_coherent_word(input integer n, input [63:0] word);
        if (n[0])
            dut.u_coherent_ram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n[9:1]] = word;
        else
            dut.u_coherent_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n[9:1]] = word;
    endtask

    // STEPS

    integer window_length = 1;

    task automatic run_config();
        reg [31:0] first;
        reg [31:0] second;
        first = next_stim();
        second = next_stim();
        window_length = first[22:16] + 1;

        issue(CMD_CONFIG);
        coef_data = first;
        coef_valid = 1'b1;
        tick();
        seq_cmd = 8'd0;
        coef_data = second;
        coef_valid = 1'b1;
        tick();
        finish_step("configuration", 8, 0);
    endtask

    task automatic run_arrival(input integer dry_from);
        reg [31:0] bin_words [0:BINS-1];
        reg [31:0] root_words [0:BINS-1];
        integer k;
        integer t;
        for (k = 0; k < BINS; k = k + 1)
            bin_words[k] = next_stim();
        for (k = 0; k < BINS; k = k + 1)
            root_words[k] = next_stim();

        // Nibble n is in the input register in cycle n + 1 and root k in
        // cycle 8k + 8, with the last nibble of bin k.
        issue(CMD_ARRIVAL);
        for (t = 1; t <= NIBBLES; t = t + 1) begin
            tick();
            seq_cmd = 8'd0;
            k = (t - 1) / 8;
            lane_valid = (dry_from == 0) || (t - 1 < dry_from);
            lane_data = lane_valid ? bin_words[k][31 - 4 * ((t - 1) % 8) -: 4] : 4'hF;
            coef_valid = (t % 8 == 0);
            coef_data = coef_valid ? root_words[t / 8 - 1] : $urandom;
        end
        tick();
        finish_step("arrival", NIBBLES + 13, 0);
    endtask

    task automatic run_stage(input integer stage, input bit wait_for_end);
        integer i;
        issue(CMD_STAGE | stage[3:0]);
        coef_valid = 1'b0;
        for (i = 0; i < STAGE_SPACING - 1; i = i + 1) begin
            tick();
            seq_cmd = 8'd0;
            coef_valid = (i < 512);
            coef_data = coef_valid ? twiddle_table[(i % (1 << stage)) << (9 - stage)] : $urandom;
        end
        tick();
        $display("stage %0d       sts_busy low from cycle %0d", stage, busy_fall);
        check(busy_fallen && busy_fall < STAGE_SPACING, $sformatf("stage %0d: sts_busy still high before the next stage", stage));
        check(result_count == 0, $sformatf("stage %0d: result words sent", stage));
        if (wait_for_end) begin
            repeat (8) begin
                idle_inputs();
                tick();
            end
        end
    endtask

    task automatic run_stages();
        integer stage;
        for (stage = 0; stage < 10; stage = stage + 1)
            run_stage(stage, stage == 9);
    endtask

    // A stage argument above 9 takes no twiddles and must leave the
    // transform memory as it was, with sts_busy high in cycle 1 alone.
    task automatic run_idle_stage(input [3:0] argument);
        issue(CMD_STAGE | argument);
        coef_valid = 1'b0;
        tick();
        finish_step($sformatf("stage %0d", argument), 2, 0);
    endtask

    task automatic run_correlation();
        issue(CMD_CORRELATE);
        tick();
        finish_step("correlation", window_length + 16, 2);
        check_results("correlation", 1'b0, 2, window_length + 16);
    endtask

    task automatic run_accumulate(input [3:0] form);
        reg [31:0] rotation;
        rotation = next_stim();
        issue(CMD_ACCUMULATE | form);
        coef_valid = (form == 4'd0);
        coef_data = coef_valid ? rotation : $urandom;
        tick();
        finish_step("accumulate", 1044, (form == 4'd1) ? POINTS : 0);
        if (form == 4'd1)
            check_results("restart", 1'b1, POINTS, 1044);
    endtask

    task automatic run_dump();
        issue(CMD_DUMP);
        tick();
        finish_step("dump", 1044, POINTS);
        check_results("dump", 1'b1, POINTS, 1044);
    endtask

    // CHECKS

    task automatic check_transform();
        integer n;
        reg [31:0] expected;
        for (n = 0; n < POINTS; n = n + 1) begin
            expected = next_expected();
            check(transform_word(n) === expected,
                  $sformatf("transform word %0d is %08x, expected %08x", n, transform_word(n), expected));
        end
    endtask

    task automatic check_coherent();
        integer n;
        reg [63:0] expected;
        for (n = 0; n < POINTS; n = n + 1) begin
            expected[63:32] = next_expected();
            expected[31:0] = next_expected();
            check(coherent_word(n) === expected,
                  $sformatf("coherent bin %0d is %016x, expected %016x", n, coherent_word(n), expected));
        end
    endtask

    task automatic load_coherent();
        integer n;
        reg [63:0] word;
        for (n = 0; n < POINTS; n = n + 1) begin
            word[63:32] = next_stim();
            word[31:0] = next_stim();
            load_coherent_word(n, word);
        end
    endtask

    task automatic load_transform();
        integer n;
        for (n = 0; n < POINTS; n = n + 1)
            load_transform_word(n, next_stim());
    endtask

    // SEQUENCE

    string case_name;
    string stim_path;
    string expect_path;
    integer operations = 0;

    initial begin
        reg [31:0] operation;
        integer m;

        if (!$value$plusargs("case=%s", case_name))
            case_name = "group";
        stim_path = {"tests/cases/unit_", case_name, ".stim.hex"};
        expect_path = {"tests/cases/unit_", case_name, ".expect.hex"};
        for (m = 0; m < WORDS; m = m + 1)
            stim[m] = 32'd0;
        $readmemh(stim_path, stim);
        $readmemh(expect_path, expect_word);
        stim_pointer = 0;
        expect_pointer = 0;

        idle_inputs();
        repeat (4) tick();
        rst_n = 1'b1;
        repeat (4) tick();

        operation = next_stim();
        while (operation[31:24] != OP_END) begin
            operations = operations + 1;
            case (operation[31:24])
                OP_TWIDDLES:
                    for (m = 0; m < 512; m = m + 1)
                        twiddle_table[m] = next_stim();
                OP_CONFIG: run_config();
                OP_ARRIVAL: run_arrival(operation[23:0]);
                OP_STAGES: run_stages();
                OP_STAGE: run_stage(operation[3:0], 1'b1);
                OP_IDLE_STAGE: run_idle_stage(operation[3:0]);
                OP_CORRELATE: run_correlation();
                OP_ACCUMULATE: run_accumulate(operation[3:0]);
                OP_DUMP: run_dump();
                OP_CHECK_TRANSFORM: check_transform();
                OP_CHECK_COHERENT: check_coherent();
                OP_LOAD_TRANSFORM: load_transform();
                OP_LOAD_COHERENT: load_coherent();
                OP_CHECK_SATURATED:
                    check(sts_saturated === next_expected(), $sformatf("sts_saturated is %0d", sts_saturated));
                default: $fatal(1, "unknown operation %08x at word %0d of %s", operation, stim_pointer - 1, stim_path);
            endcase
            operation = next_stim();
        end

        check(operations > 0, $sformatf("no operation read from %s", stim_path));
        check(expect_pointer == operation[23:0],
              $sformatf("%0d expected words checked, %s has %0d", expect_pointer, expect_path, operation[23:0]));
        check(scan_out === 4'd0, "scan_out is not tied low");

        $display("unit case %s, MULTIPLIER_COUNT %0d, %0d operations, %0d cycles", case_name, MULTIPLIER_COUNT, operations, cycle);
        $display("checks: %0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
