(* keep_hierarchy *)
module dedisp_group #(
    parameter WIDTH = 46,
    parameter FIRST = 0,
    parameter COUNT = 6
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    input  wire             write,
    input  wire [5:0]       ebr,
    output reg  [WIDTH-1:0] out,
    output reg  [COUNT-1:0] wr_en
);

    always @(posedge clk)
        out <= in;

    // write enables of the group's own stages
    genvar k;
    generate
        for (k = 0; k < COUNT; k = k + 1) begin : g_select
            localparam [31:0] INDEX = FIRST + k;

            always @(posedge clk)
                wr_en[k] <= write && ebr == INDEX[5:0];
        end
    endgenerate

endmodule
