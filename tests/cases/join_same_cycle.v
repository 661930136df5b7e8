module join_same_cycle (
    input  wire        clk,
    input  wire        rst,

    output wire        a_rd_en,
    input  wire [23:0] a_rd_data,
    input  wire [4:0]  a_rd_level,
    input  wire        a_aligned,

    output wire        b_rd_en,
    input  wire [23:0] b_rd_data,
    input  wire [4:0]  b_rd_level,
    input  wire        b_aligned,

    output reg  [47:0] word
);

    // both fifos are read in the cycle that both levels show a word
    wire strobe = a_aligned & b_aligned & (a_rd_level != 5'd0) & (b_rd_level != 5'd0);

    assign a_rd_en = strobe;
    assign b_rd_en = strobe;

    always @(posedge clk or posedge rst)
        if (rst)
            word <= 48'd0;
        else
            word <= {b_rd_data, a_rd_data};

endmodule
