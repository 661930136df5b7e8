module norm_dev (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  norm_shift,
    input  wire        spec_valid,
    output wire        spec_ready,
    input  wire [7:0]  spec_k,
    input  wire [31:0] spec_ia,
    input  wire [31:0] spec_ib,
    input  wire [31:0] spec_j,
    input  wire        spec_valid_a,
    input  wire        spec_valid_b,
    output wire        norm_valid,
    input  wire        norm_ready,
    output wire [7:0]  norm_k,
    output wire [7:0]  norm_x,
    output wire [31:0] norm_j,
    output wire        norm_degraded,
    output wire        norm_warm,
    output wire        mode_valid,
    output wire [31:0] mode_j,
    output wire [1:0]  mode,
    output wire        mode_warm,
    output wire [1:0]  status_frozen,
    output wire        status_measuring,
    output wire [16:0] status_factor,
    output wire        gain_valid,
    output wire [17:0] gain,
    output wire [7:0]  gain_k
);

    // the credit ends of the power unit and the ring writer, with their own sizes
    wire        link_valid, link_credit, out_valid, out_credit;
    wire [105:0] link_data;
    wire [49:0] out_data;

    credit_tx #(.WIDTH(106), .CREDITS(8)) power_end (
        .clk(clk), .rst(rst),
        .in_valid(spec_valid), .in_ready(spec_ready),
        .in_data({spec_valid_b, spec_valid_a, spec_j, spec_ib, spec_ia, spec_k}),
        .out_valid(link_valid), .out_data(link_data), .credit(link_credit));

    normalize dut (
        .clk(clk), .rst(rst), .norm_shift(norm_shift),
        .spec_valid(link_valid), .spec_credit(link_credit), .spec_k(link_data[7:0]),
        .spec_ia(link_data[39:8]), .spec_ib(link_data[71:40]), .spec_j(link_data[103:72]),
        .spec_valid_a(link_data[104]), .spec_valid_b(link_data[105]),
        .norm_valid(out_valid), .norm_credit(out_credit), .norm_k(out_data[7:0]),
        .norm_x(out_data[15:8]), .norm_j(out_data[47:16]), .norm_degraded(out_data[48]),
        .norm_warm(out_data[49]),
        .mode_valid(mode_valid), .mode_j(mode_j), .mode(mode), .mode_warm(mode_warm), .mode_shift(),
        .status_frozen(status_frozen), .status_measuring(status_measuring),
        .status_factor(status_factor));

    credit_rx #(.WIDTH(50), .DEPTH(8)) ring_end (
        .clk(clk), .rst(rst),
        .in_valid(out_valid), .in_data(out_data), .credit(out_credit),
        .out_valid(norm_valid), .out_ready(norm_ready),
        .out_data({norm_warm, norm_degraded, norm_j, norm_x, norm_k}));

    // every gain as it leaves the root units, for an exact check
    reg [17:0] gain_q;
    always @(posedge clk)
        gain_q <= dut.pick_gain;

    assign gain_valid = dut.out_valid_1;
    assign gain = gain_q;
    assign gain_k = dut.out_k_1;

endmodule
