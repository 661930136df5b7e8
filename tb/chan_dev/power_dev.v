module power_dev (
    input  wire        chan_clk,
    input  wire        chan_rst,
    input  wire        a_out_valid,
    input  wire [7:0]  a_out_k0,
    input  wire [7:0]  a_out_k1,
    input  wire [35:0] a_out_x0,
    input  wire [35:0] a_out_x1,
    input  wire [40:0] a_out_frame,
    input  wire        a_out_ok,
    input  wire        b_out_valid,
    input  wire [7:0]  b_out_k0,
    input  wire [7:0]  b_out_k1,
    input  wire [35:0] b_out_x0,
    input  wire [35:0] b_out_x1,
    input  wire [40:0] b_out_frame,
    input  wire        b_out_ok,
    output wire [15:0] status_dropped,
    input  wire        sys_clk,
    input  wire        sys_rst,
    output wire        spec_valid,
    input  wire        spec_ready,
    output wire [7:0]  spec_k,
    output wire [31:0] spec_ia,
    output wire [31:0] spec_ib,
    output wire [31:0] spec_j,
    output wire        spec_valid_a,
    output wire        spec_valid_b
);

    // the sink end of the credit boundary, as in the normalizer, on the same sys reset
    wire         link_valid, link_credit;
    wire [105:0] link_data;

    power_integrate unit (
        .chan_clk(chan_clk), .chan_rst(chan_rst),
        .a_out_valid(a_out_valid), .a_out_k0(a_out_k0), .a_out_k1(a_out_k1),
        .a_out_x0(a_out_x0), .a_out_x1(a_out_x1), .a_out_frame(a_out_frame), .a_out_ok(a_out_ok),
        .b_out_valid(b_out_valid), .b_out_k0(b_out_k0), .b_out_k1(b_out_k1),
        .b_out_x0(b_out_x0), .b_out_x1(b_out_x1), .b_out_frame(b_out_frame), .b_out_ok(b_out_ok),
        .count_jumped(1'b0),
        .status_dropped(status_dropped),
        .sys_clk(sys_clk), .sys_rst(sys_rst),
        .spec_valid(link_valid), .spec_credit(link_credit), .spec_k(link_data[71:64]),
        .spec_ia(link_data[31:0]), .spec_ib(link_data[63:32]), .spec_j(link_data[103:72]),
        .spec_valid_a(link_data[104]), .spec_valid_b(link_data[105]));

    credit_rx #(.WIDTH(106), .DEPTH(8)) sink (
        .clk(sys_clk), .rst(sys_rst),
        .in_valid(link_valid), .in_data(link_data), .credit(link_credit),
        .out_valid(spec_valid), .out_ready(spec_ready),
        .out_data({spec_valid_b, spec_valid_a, spec_j, spec_k, spec_ib, spec_ia}));

endmodule
