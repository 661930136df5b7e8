// a top level whose units cannot be floorplanned: u_sifter is missing, u_cap_a has a carry
// chain wider than its share of the band next to u_eth, and u_engine has more block rams than
// the device
module frb_top (
    input  wire        clk,
    input  wire [18:0] d,
    output wire [18:0] q
);

    filler #(.BITS(8), .COUNT(256)) u_cap_a (.clk(clk), .d(d[0]), .q(q[0]));
    filler #(.BITS(8)) u_fir_a (.clk(clk), .d(d[1]), .q(q[1]));
    filler #(.BITS(8)) u_fft_a (.clk(clk), .d(d[2]), .q(q[2]));
    filler #(.BITS(8)) u_sram_t (.clk(clk), .d(d[3]), .q(q[3]));
    filler #(.BITS(2000)) u_eth (.clk(clk), .d(d[4]), .q(q[4]));
    filler #(.BITS(8)) u_coef (.clk(clk), .d(d[5]), .q(q[5]));
    filler #(.BITS(8)) u_join (.clk(clk), .d(d[6]), .q(q[6]));
    filler #(.BITS(8)) u_time (.clk(clk), .d(d[7]), .q(q[7]));
    filler #(.BITS(8)) u_mon (.clk(clk), .d(d[8]), .q(q[8]));
    filler #(.BITS(8)) u_power (.clk(clk), .d(d[9]), .q(q[9]));
    filler #(.BITS(8)) u_fir_b (.clk(clk), .d(d[10]), .q(q[10]));
    filler #(.BITS(8)) u_fft_b (.clk(clk), .d(d[11]), .q(q[11]));
    filler #(.BITS(8)) u_cap_b (.clk(clk), .d(d[12]), .q(q[12]));
    filler #(.BITS(8), .RAMS(220)) u_engine (.clk(clk), .d(d[13]), .q(q[13]));
    filler #(.BITS(8)) u_norm (.clk(clk), .d(d[14]), .q(q[14]));
    filler #(.BITS(8)) u_ring (.clk(clk), .d(d[15]), .q(q[15]));
    filler #(.BITS(8)) u_boxcar (.clk(clk), .d(d[16]), .q(q[16]));
    filler #(.BITS(8)) u_cutout (.clk(clk), .d(d[17]), .q(q[17]));
    filler #(.BITS(8)) u_sram_b (.clk(clk), .d(d[18]), .q(q[18]));

endmodule

module filler #(
    parameter BITS = 8,
    parameter COUNT = 0,
    parameter RAMS = 0
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [BITS-1:0] shift;
    always @(posedge clk)
        shift <= {shift[BITS-2:0], d};

    wire counted;
    generate
        if (COUNT > 0) begin : g_count
            reg [COUNT-1:0] count;
            always @(posedge clk)
                count <= count + {{(COUNT-1){1'b0}}, d};
            assign counted = ^count;
        end else begin : g_none
            assign counted = 1'b0;
        end
    endgenerate

    wire [RAMS:0] read;
    assign read[0] = 1'b0;
    genvar index;
    generate
        for (index = 0; index < RAMS; index = index + 1) begin : g_ram
            wire [17:0] data;
            DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) ram (
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(d), .RSTA(1'b0),
                .ADA13(shift[index % BITS]), .DIA0(d), .DOA0(data[0]),
                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0)
            );
            assign read[index + 1] = read[index] ^ data[0];
        end
    endgenerate

    assign q = shift[BITS-1] ^ counted ^ read[RAMS];

endmodule
