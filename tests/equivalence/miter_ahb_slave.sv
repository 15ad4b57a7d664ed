// Release and revision host interfaces side by side, the request word compared with its request.
module miter_ahb_slave (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        hsel,
    input [11:0] haddr,
    input  [1:0] htrans,
    input        hwrite,
    input  [2:0] hsize,
    input  [2:0] hburst,
    input  [3:0] hprot,
    input [31:0] hwdata,
    input        hready,
    input        acknowledge,
    input [31:0] response_read_data,
    input        core_ready
);

    wire [94:0] inputs = {rst_n, test_mode, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready,
                          acknowledge, response_read_data, core_ready};

    `include "environment.svh"

    // FUNCTION MODE
    always @*
        assume (!test_mode);

    wire [34:0] release_outputs;
    wire [34:0] revision_outputs;
    wire [42:0] release_request_word;
    wire [42:0] revision_request_word;
    wire        release_request = release_outputs[34];

    release_ahb_slave u_release (
        .hclk (clk), .hresetn (rst_n), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
        .hsize (hsize), .hburst (hburst), .hprot (hprot), .hwdata (hwdata), .hready (hready),
        .hreadyout (release_outputs[0]), .hrdata (release_outputs[32:1]), .hresp (release_outputs[33]),
        .request (release_outputs[34]), .request_address (release_request_word[9:0]),
        .request_write (release_request_word[10]), .request_write_data (release_request_word[42:11]),
        .acknowledge (acknowledge), .response_read_data (response_read_data), .core_ready (core_ready)
    );

    ahb_slave u_revision (
        .hclk (clk), .hresetn (rst_n), .test_mode (test_mode), .hsel (hsel), .haddr (haddr),
        .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hburst (hburst), .hprot (hprot),
        .hwdata (hwdata), .hready (hready),
        .hreadyout (revision_outputs[0]), .hrdata (revision_outputs[32:1]), .hresp (revision_outputs[33]),
        .request (revision_outputs[34]), .request_address (revision_request_word[9:0]),
        .request_write (revision_request_word[10]), .request_write_data (revision_request_word[42:11]),
        .acknowledge (acknowledge), .response_read_data (response_read_data), .core_ready (core_ready)
    );

    always @(posedge clk)
        if (settled)
            assert (release_outputs == revision_outputs);

    // The crossing registers have no reset, and the core samples them only
    // while the request is up.
    always @(posedge clk)
        if (settled && release_request)
            assert (release_request_word == revision_request_word);

endmodule
