module join_entry_compare (
    input  wire        clk,
    input  wire        rst,

    output reg         a_rd_en,
    input  wire [23:0] a_rd_data,
    input  wire [4:0]  a_rd_level,
    input  wire        a_aligned,

    output reg         b_rd_en,
    input  wire [23:0] b_rd_data,
    input  wire [4:0]  b_rd_level,
    input  wire        b_aligned,

    output reg  [47:0] word
);

    // the read enables leave registers, but the levels are compared before they are registered
    reg a_held, b_held, a_ok, b_ok;

    always @(posedge clk or posedge rst)
        if (rst) begin
            a_held <= 1'b0;
            b_held <= 1'b0;
            a_ok <= 1'b0;
            b_ok <= 1'b0;
            a_rd_en <= 1'b0;
            b_rd_en <= 1'b0;
            word <= 48'd0;
        end else begin
            a_held <= a_rd_level >= 5'd3;
            b_held <= b_rd_level >= 5'd3;
            a_ok <= a_aligned;
            b_ok <= b_aligned;
            a_rd_en <= a_held & b_held & a_ok & b_ok;
            b_rd_en <= a_held & b_held & a_ok & b_ok;
            word <= {b_rd_data, a_rd_data};
        end

endmodule
