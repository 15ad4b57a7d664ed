// PRACH repetition combiner for four antennas.
module bluetail_prach (
  input         clk_core,
  input         rst_core_n,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [11:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [2:0]  hburst,
  input  [3:0]  hprot,
  input  [31:0] hwdata,
  input         hready,
  output        hreadyout,
  output [31:0] hrdata,
  output        hresp,
  input         frm_slot,
  input         frm_first,
  input         frm_last,
  input  [9:0]  frm_root,
  output        rpt_valid,
  output [47:0] rpt_data,
  input         rpt_ready,
  input  [3:0]  lane_rxp,
  input  [3:0]  lane_rxn,
  input         test_mode,
  input         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [20:0] scan_in,    // bits 20:16 reach the top's chains once scan is inserted
  // verilator lint_on UNUSEDSIGNAL
  output [20:0] scan_out
);

  wire rst_n;

  // CORE RESET
  reset_synchronizer u_reset_synchronizer (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // AHB-LITE AND REGISTERS
  wire        request;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_write_data;
  wire        acknowledge;
  wire [31:0] response_read_data;
  wire        core_ready;

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .core_ready         (core_ready)
  );

  wire        ctrl_enable;
  wire        ctrl_phy_enable;
  wire [3:0]  ctrl_lane_enable;
  wire [9:0]  window_start;
  wire [6:0]  window_length_m1;
  wire [3:0]  dump_shift;
  wire [15:0] drift_limit;
  wire [31:0] threshold;
  wire [9:0]  shift_window_length_m1;
  wire [5:0]  shift_window_count_m1;
  wire [3:0]  set_lane_silent;
  wire        set_overrun;
  wire        set_no_occasion;
  wire        set_discard;
  wire        set_saturated;
  wire        set_underrun;
  wire        status_busy;
  wire        status_searching;
  wire        rep_cycles_valid;
  wire [15:0] rep_cycles_value;
  wire        occasion_close;
  wire        group_closed;
  wire        angle_valid;
  wire [15:0] theta;

  register_file u_register_file (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_write_data     (request_write_data),
    .acknowledge            (acknowledge),
    .response_read_data     (response_read_data),
    .core_ready             (core_ready),
    .ctrl_enable            (ctrl_enable),
    .ctrl_phy_enable        (ctrl_phy_enable),
    .ctrl_lane_enable       (ctrl_lane_enable),
    .window_start           (window_start),
    .window_length_m1       (window_length_m1),
    .dump_shift             (dump_shift),
    .drift_limit            (drift_limit),
    .threshold              (threshold),
    .shift_window_length_m1 (shift_window_length_m1),
    .shift_window_count_m1  (shift_window_count_m1),
    .set_lane_silent        (set_lane_silent),
    .set_overrun            (set_overrun),
    .set_no_occasion        (set_no_occasion),
    .set_discard            (set_discard),
    .set_saturated          (set_saturated),
    .set_underrun           (set_underrun),
    .status_busy            (status_busy),
    .status_searching       (status_searching),
    .rep_cycles_valid       (rep_cycles_valid),
    .rep_cycles_value       (rep_cycles_value),
    .occasion_closed        (occasion_close),
    .group_closed           (group_closed),
    .angle_valid            (angle_valid),
    .angle_value            (theta)
  );

  // PHY AND LANE ALIGNMENT
  wire        cfg_enable;
  wire [3:0]  cfg_lane_enable;
  wire [15:0] rx_data;
  wire [3:0]  rx_valid;

  phy_control u_phy_control (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ctrl_phy_enable  (ctrl_phy_enable),
    .ctrl_lane_enable (ctrl_lane_enable),
    .cfg_enable       (cfg_enable),
    .cfg_lane_enable  (cfg_lane_enable)
  );

  sample_link_phy u_phy (
    .clk             (clk_core),
    .lane_rxp        (lane_rxp),
    .lane_rxn        (lane_rxn),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .cfg_enable      (cfg_enable),
    .cfg_lane_enable (cfg_lane_enable)
  );

  wire        slot_start;
  wire        lane_start;
  wire        lanes_ready;
  wire        lanes_silent;
  wire [15:0] aligned_data;
  wire [3:0]  aligned_valid;

  lane_aligner u_lane_aligner (
    .test_mode       (test_mode),
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .slot_start      (slot_start),
    .lane_start      (lane_start),
    .lanes_ready     (lanes_ready),
    .lanes_silent    (lanes_silent),
    .set_lane_silent (set_lane_silent),
    .set_underrun    (set_underrun),
    .lane_data       (aligned_data),
    .lane_valid      (aligned_valid)
  );

  // SEQUENCER
  wire        generator_request;
  wire [2:0]  request_step;
  wire [3:0]  request_argument;
  wire [31:0] request_word;
  wire [31:0] request_second_word;
  wire [9:0]  root;
  wire        occasion_open;
  wire        start_form;
  wire [15:0] occasion_drift_limit;
  wire [3:0]  band_busy;
  wire [3:0]  band_saturated;
  wire [7:0]  group_length;
  wire        decision_valid;
  wire        decision_restart;
  wire [31:0] rotation;
  wire        result_busy;
  wire        power_busy;
  wire [7:0]  generator_cmd;
  wire        generator_coef_valid;
  wire [31:0] generator_coef_data;

  slot_sequencer u_slot_sequencer (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .frm_slot             (frm_slot),
    .frm_first            (frm_first),
    .frm_last             (frm_last),
    .frm_root             (frm_root),
    .ctrl_enable          (ctrl_enable),
    .window_start         (window_start),
    .window_length_m1     (window_length_m1),
    .dump_shift           (dump_shift),
    .drift_limit          (drift_limit),
    .partition_busy       (band_busy),
    .partition_saturated  (band_saturated),
    .lanes_ready          (lanes_ready),
    .lanes_silent         (lanes_silent),
    .group_length         (group_length),
    .decision_valid       (decision_valid),
    .decision_restart     (decision_restart),
    .rotation             (rotation),
    .result_busy          (result_busy | power_busy),
    .command_issued       (generator_cmd[7]),
    .request              (generator_request),
    .request_step         (request_step),
    .request_argument     (request_argument),
    .request_word         (request_word),
    .request_second_word  (request_second_word),
    .root                 (root),
    .slot_start           (slot_start),
    .occasion_open        (occasion_open),
    .occasion_close       (occasion_close),
    .start_form           (start_form),
    .occasion_drift_limit (occasion_drift_limit),
    .status_busy          (status_busy),
    .set_overrun          (set_overrun),
    .set_no_occasion      (set_no_occasion),
    .set_saturated        (set_saturated),
    .rep_cycles_valid     (rep_cycles_valid),
    .rep_cycles_value     (rep_cycles_value)
  );

  // COEFFICIENT GENERATOR
  coefficient_generator u_coefficient_generator (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .request             (generator_request),
    .request_step        (request_step),
    .request_argument    (request_argument),
    .request_word        (request_word),
    .request_second_word (request_second_word),
    .root                (root),
    .lane_start          (lane_start),
    .seq_cmd             (generator_cmd),
    .coef_valid          (generator_coef_valid),
    .coef_data           (generator_coef_data)
  );

  // BAND STAGE
  wire [7:0]   band_cmd;
  wire         band_coef_valid;
  wire [31:0]  band_coef_data;
  wire [15:0]  band_lane_data;
  wire [3:0]   band_lane_valid;
  wire [127:0] band_res_data;
  wire [3:0]   band_res_valid;
  wire [3:0]   band_res_kind;
  wire [127:0] side_res_data;
  wire [3:0]   side_res_valid;
  wire [3:0]   side_res_kind;
  wire [3:0]   side_busy;
  wire [3:0]   side_saturated;

  band_stage u_band_stage (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .seq_cmd_in        (generator_cmd),
    .coef_valid_in     (generator_coef_valid),
    .coef_data_in      (generator_coef_data),
    .lane_data_in      (aligned_data),
    .lane_valid_in     (aligned_valid),
    .res_data_in       (side_res_data),
    .res_valid_in      (side_res_valid),
    .res_kind_in       (side_res_kind),
    .sts_busy_in       (side_busy),
    .sts_saturated_in  (side_saturated),
    .seq_cmd_out       (band_cmd),
    .coef_valid_out    (band_coef_valid),
    .coef_data_out     (band_coef_data),
    .lane_data_out     (band_lane_data),
    .lane_valid_out    (band_lane_valid),
    .res_data_out      (band_res_data),
    .res_valid_out     (band_res_valid),
    .res_kind_out      (band_res_kind),
    .sts_busy_out      (band_busy),
    .sts_saturated_out (band_saturated)
  );

  // PARTITIONS
  // Reset, scan enable and test mode reach the partitions unregistered, so
  // that no scan flop drives them.
  wire [7:0]  antenna_cmd [0:3];
  wire        antenna_coef_valid [0:3];
  wire [31:0] antenna_coef_data [0:3];
  wire [3:0]  antenna_lane_data [0:3];
  wire        antenna_lane_valid [0:3];
  wire [31:0] antenna_res_data [0:3];
  wire        antenna_res_valid [0:3];
  wire        antenna_res_kind [0:3];
  wire        antenna_busy [0:3];
  wire        antenna_saturated [0:3];

  partition_stage u_partition_stage_0 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .seq_cmd_in        (band_cmd),
    .coef_valid_in     (band_coef_valid),
    .coef_data_in      (band_coef_data),
    .lane_data_in      (band_lane_data[3:0]),
    .lane_valid_in     (band_lane_valid[0]),
    .res_data_in       (antenna_res_data[0]),
    .res_valid_in      (antenna_res_valid[0]),
    .res_kind_in       (antenna_res_kind[0]),
    .sts_busy_in       (antenna_busy[0]),
    .sts_saturated_in  (antenna_saturated[0]),
    .seq_cmd_out       (antenna_cmd[0]),
    .coef_valid_out    (antenna_coef_valid[0]),
    .coef_data_out     (antenna_coef_data[0]),
    .lane_data_out     (antenna_lane_data[0]),
    .lane_valid_out    (antenna_lane_valid[0]),
    .res_data_out      (side_res_data[31:0]),
    .res_valid_out     (side_res_valid[0]),
    .res_kind_out      (side_res_kind[0]),
    .sts_busy_out      (side_busy[0]),
    .sts_saturated_out (side_saturated[0])
  );

  partition_stage u_partition_stage_1 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .seq_cmd_in        (band_cmd),
    .coef_valid_in     (band_coef_valid),
    .coef_data_in      (band_coef_data),
    .lane_data_in      (band_lane_data[7:4]),
    .lane_valid_in     (band_lane_valid[1]),
    .res_data_in       (antenna_res_data[1]),
    .res_valid_in      (antenna_res_valid[1]),
    .res_kind_in       (antenna_res_kind[1]),
    .sts_busy_in       (antenna_busy[1]),
    .sts_saturated_in  (antenna_saturated[1]),
    .seq_cmd_out       (antenna_cmd[1]),
    .coef_valid_out    (antenna_coef_valid[1]),
    .coef_data_out     (antenna_coef_data[1]),
    .lane_data_out     (antenna_lane_data[1]),
    .lane_valid_out    (antenna_lane_valid[1]),
    .res_data_out      (side_res_data[63:32]),
    .res_valid_out     (side_res_valid[1]),
    .res_kind_out      (side_res_kind[1]),
    .sts_busy_out      (side_busy[1]),
    .sts_saturated_out (side_saturated[1])
  );

  partition_stage u_partition_stage_2 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .seq_cmd_in        (band_cmd),
    .coef_valid_in     (band_coef_valid),
    .coef_data_in      (band_coef_data),
    .lane_data_in      (band_lane_data[11:8]),
    .lane_valid_in     (band_lane_valid[2]),
    .res_data_in       (antenna_res_data[2]),
    .res_valid_in      (antenna_res_valid[2]),
    .res_kind_in       (antenna_res_kind[2]),
    .sts_busy_in       (antenna_busy[2]),
    .sts_saturated_in  (antenna_saturated[2]),
    .seq_cmd_out       (antenna_cmd[2]),
    .coef_valid_out    (antenna_coef_valid[2]),
    .coef_data_out     (antenna_coef_data[2]),
    .lane_data_out     (antenna_lane_data[2]),
    .lane_valid_out    (antenna_lane_valid[2]),
    .res_data_out      (side_res_data[95:64]),
    .res_valid_out     (side_res_valid[2]),
    .res_kind_out      (side_res_kind[2]),
    .sts_busy_out      (side_busy[2]),
    .sts_saturated_out (side_saturated[2])
  );

  partition_stage u_partition_stage_3 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .seq_cmd_in        (band_cmd),
    .coef_valid_in     (band_coef_valid),
    .coef_data_in      (band_coef_data),
    .lane_data_in      (band_lane_data[15:12]),
    .lane_valid_in     (band_lane_valid[3]),
    .res_data_in       (antenna_res_data[3]),
    .res_valid_in      (antenna_res_valid[3]),
    .res_kind_in       (antenna_res_kind[3]),
    .sts_busy_in       (antenna_busy[3]),
    .sts_saturated_in  (antenna_saturated[3]),
    .seq_cmd_out       (antenna_cmd[3]),
    .coef_valid_out    (antenna_coef_valid[3]),
    .coef_data_out     (antenna_coef_data[3]),
    .lane_data_out     (antenna_lane_data[3]),
    .lane_valid_out    (antenna_lane_valid[3]),
    .res_data_out      (side_res_data[127:96]),
    .res_valid_out     (side_res_valid[3]),
    .res_kind_out      (side_res_kind[3]),
    .sts_busy_out      (side_busy[3]),
    .sts_saturated_out (side_saturated[3])
  );

  prach_antenna u_antenna_0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[3:0]),
    .lane_data     (antenna_lane_data[0]),
    .lane_valid    (antenna_lane_valid[0]),
    .coef_data     (antenna_coef_data[0]),
    .coef_valid    (antenna_coef_valid[0]),
    .seq_cmd       (antenna_cmd[0]),
    .res_data      (antenna_res_data[0]),
    .res_valid     (antenna_res_valid[0]),
    .res_kind      (antenna_res_kind[0]),
    .sts_busy      (antenna_busy[0]),
    .sts_saturated (antenna_saturated[0])
  );

  prach_antenna u_antenna_1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[7:4]),
    .lane_data     (antenna_lane_data[1]),
    .lane_valid    (antenna_lane_valid[1]),
    .coef_data     (antenna_coef_data[1]),
    .coef_valid    (antenna_coef_valid[1]),
    .seq_cmd       (antenna_cmd[1]),
    .res_data      (antenna_res_data[1]),
    .res_valid     (antenna_res_valid[1]),
    .res_kind      (antenna_res_kind[1]),
    .sts_busy      (antenna_busy[1]),
    .sts_saturated (antenna_saturated[1])
  );

  prach_antenna u_antenna_2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[11:8]),
    .lane_data     (antenna_lane_data[2]),
    .lane_valid    (antenna_lane_valid[2]),
    .coef_data     (antenna_coef_data[2]),
    .coef_valid    (antenna_coef_valid[2]),
    .seq_cmd       (antenna_cmd[2]),
    .res_data      (antenna_res_data[2]),
    .res_valid     (antenna_res_valid[2]),
    .res_kind      (antenna_res_kind[2]),
    .sts_busy      (antenna_busy[2]),
    .sts_saturated (antenna_saturated[2])
  );

  prach_antenna u_antenna_3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[15:12]),
    .lane_data     (antenna_lane_data[3]),
    .lane_valid    (antenna_lane_valid[3]),
    .coef_data     (antenna_coef_data[3]),
    .coef_valid    (antenna_coef_valid[3]),
    .seq_cmd       (antenna_cmd[3]),
    .res_data      (antenna_res_data[3]),
    .res_valid     (antenna_res_valid[3]),
    .res_kind      (antenna_res_kind[3]),
    .sts_busy      (antenna_busy[3]),
    .sts_saturated (antenna_saturated[3])
  );

  assign scan_out[20:16] = 5'd0;

  // RESULTS, DRIFT AND GROUPS
  wire        sum_valid;
  wire        sum_kind;
  wire [33:0] sum;

  result_adder u_result_adder (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .res_valid (band_res_valid),
    .res_kind  (band_res_kind),
    .res_data  (band_res_data),
    .sum_valid (sum_valid),
    .sum_kind  (sum_kind),
    .sum       (sum),
    .busy      (result_busy)
  );

  drift_estimator u_drift_estimator (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sum_valid    (sum_valid),
    .sum_kind     (sum_kind),
    .sum          (sum),
    .result_valid (angle_valid),
    .theta        (theta),
    .rotation     (rotation)
  );

  group_control u_group_control (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .occasion_open    (occasion_open),
    .start_form       (start_form),
    .drift_limit      (occasion_drift_limit),
    .angle_valid      (angle_valid),
    .theta            (theta),
    .group_length     (group_length),
    .decision_valid   (decision_valid),
    .decision_restart (decision_restart),
    .group_closed     (group_closed)
  );

  // POWER AND PEAKS
  wire        search_ready;
  wire        search_start;
  wire        search_done;
  wire        search_read_enable;
  wire [8:0]  search_read_address;
  wire [63:0] search_read_data;
  wire        power_enable_0;
  wire        power_write_enable_0;
  wire [8:0]  power_address_0;
  wire [63:0] power_read_data_0;
  wire        power_enable_1;
  wire        power_write_enable_1;
  wire [8:0]  power_address_1;
  wire [63:0] power_read_data_1;
  wire [63:0] power_write_data;

  power_accumulator u_power_accumulator (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .sum_valid           (sum_valid),
    .sum_kind            (sum_kind),
    .sum                 (sum),
    .occasion_open       (occasion_open),
    .occasion_close      (occasion_close),
    .search_ready        (search_ready),
    .search_start        (search_start),
    .search_done         (search_done),
    .search_read_enable  (search_read_enable),
    .search_read_address (search_read_address),
    .search_read_data    (search_read_data),
    .set_discard         (set_discard),
    .busy                (power_busy),
    .ram_enable_0        (power_enable_0),
    .ram_write_enable_0  (power_write_enable_0),
    .ram_address_0       (power_address_0),
    .ram_read_data_0     (power_read_data_0),
    .ram_enable_1        (power_enable_1),
    .ram_write_enable_1  (power_write_enable_1),
    .ram_address_1       (power_address_1),
    .ram_read_data_1     (power_read_data_1),
    .ram_write_data      (power_write_data)
  );

  sram_1p_512x64 u_power_ram_0 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .enable       (power_enable_0),
    .write_enable (power_write_enable_0),
    .address      (power_address_0),
    .write_data   (power_write_data),
    .read_data    (power_read_data_0)
  );

  sram_1p_512x64 u_power_ram_1 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .enable       (power_enable_1),
    .write_enable (power_write_enable_1),
    .address      (power_address_1),
    .write_data   (power_write_data),
    .read_data    (power_read_data_1)
  );

  wire        report_valid;
  wire [47:0] report_data;
  wire        report_ready;

  peak_detector u_peak_detector (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .search_ready     (search_ready),
    .search_start     (search_start),
    .search_done      (search_done),
    .read_enable      (search_read_enable),
    .read_address     (search_read_address),
    .read_data        (search_read_data),
    .threshold        (threshold),
    .window_length_m1 (shift_window_length_m1),
    .window_count_m1  (shift_window_count_m1),
    .report_ready     (report_ready),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .searching        (status_searching)
  );

  report_port u_report_port (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .searching    (status_searching),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready)
  );

endmodule
