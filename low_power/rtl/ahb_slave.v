// AHB-Lite slave that carries each transfer to the core as one request.
module ahb_slave (
  input         hclk,
  input         hresetn,
  input         test_mode,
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
  output        request,
  output [9:0]  request_address,
  output        request_write,
  output [31:0] request_write_data,
  input         acknowledge,
  input  [31:0] response_read_data,
  input         core_ready
);

  // Bursts run as single transfers and the byte lane bits are ignored
  wire unused_inputs = &{1'b0, hburst, hprot, haddr[1:0], htrans[0]};

  // CORE SIGNALS
  wire acknowledge_synchronized;
  wire ready_synchronized;

  synchronizer #(
    .WIDTH (2)
  ) u_core_synchronizer (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  ({acknowledge, core_ready}),
    .data_out ({acknowledge_synchronized, ready_synchronized})
  );

  // A request cut by hresetn can still be in the core's synchronizer and be
  // executed up to two core cycles later. New requests wait four hclk cycles
  // after the release, so that such a late acknowledge is seen first and the
  // crossing registers never change while the core samples them.
  reg [2:0] settle_count;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  wire settled = settle_count == 3'd0;

  // TRANSFER STATE
  // The state bits are the bus outputs: bit 1 is hresp, bit 0 is hreadyout low
  localparam [1:0] STATE_IDLE = 2'b00;
  localparam [1:0] STATE_WAIT = 2'b01;
  localparam [1:0] STATE_ERROR_FIRST = 2'b11;
  localparam [1:0] STATE_ERROR_LAST = 2'b10;

  reg [1:0]  state;
  reg        request_register;
  reg [9:0]  transfer_address;
  reg        transfer_write;

  wire take = hsel & hready & htrans[1];
  wire word_size = hsize == 3'd2;
  wire waiting = state == STATE_WAIT;
  wire answered = waiting & request_register & acknowledge_synchronized;
  wire refused = waiting & ~ready_synchronized & (request_register | settled);
  wire launch = waiting & ~request_register & settled & ready_synchronized & ~acknowledge_synchronized;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
    end else if (take) begin
      state <= word_size ? STATE_WAIT : STATE_ERROR_FIRST;
    end else if (answered) begin
      state <= STATE_IDLE;
    end else if (refused) begin
      state <= STATE_ERROR_FIRST;
    end else if (state == STATE_ERROR_FIRST) begin
      state <= STATE_ERROR_LAST;
    end else if (state == STATE_ERROR_LAST) begin
      state <= STATE_IDLE;
    end
  end

  // CLOCK GATE
  // The transfer, crossing and read data registers load only on a taken
  // transfer, a launch or an answer. The synchronizer stays on hclk.
  wire transfer_clk;

  clock_gate u_clock_gate (
    .clk         (hclk),
    .enable      (take | launch | answered),
    .test_enable (test_mode),
    .gated_clk   (transfer_clk)
  );

  always @(posedge transfer_clk or negedge hresetn) begin
    if (!hresetn) begin
      transfer_address <= 10'd0;
      transfer_write <= 1'b0;
    end else if (take) begin
      transfer_address <= haddr[11:2];
      transfer_write <= hwrite;
    end
  end

  // REQUEST
  reg [9:0]  address_register;
  reg        write_register;
  reg [31:0] write_data_register;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_register <= 1'b0;
    end else if (launch) begin
      request_register <= 1'b1;
    end else if (answered || refused) begin
      request_register <= 1'b0;
    end
  end

  // The crossing registers have no reset, so that hresetn never changes
  // what the core may be sampling
  always @(posedge transfer_clk) begin
    if (launch) begin
      address_register <= transfer_address;
      write_register <= transfer_write;
      write_data_register <= hwdata;
    end
  end

  assign request = request_register;
  assign request_address = address_register;
  assign request_write = write_register;
  assign request_write_data = write_data_register;

  // RESPONSE
  reg [31:0] read_data_register;

  always @(posedge transfer_clk or negedge hresetn) begin
    if (!hresetn) begin
      read_data_register <= 32'd0;
    end else if (answered) begin
      read_data_register <= response_read_data;
    end
  end

  assign hreadyout = ~state[0];
  assign hresp = state[1];
  assign hrdata = read_data_register;

  // HANDSHAKE CHECKS
  always @(posedge hclk) begin
    if (request_register && !$past(request_register)) begin
      request_waits_for_release: assert (!$past(acknowledge_synchronized));
    end
    if (request_register && $past(request_register)) begin
      request_holds_address: assert (address_register == $past(address_register));
      request_holds_direction: assert (write_register == $past(write_register));
      request_holds_data: assert (write_data_register == $past(write_data_register));
    end
  end

endmodule
