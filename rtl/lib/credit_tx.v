`default_nettype none

// source end of a unit boundary: data and valid leave a register, and the sink's credits
// enter one, so no logic of either unit lies on a path between them
module credit_tx #(
    parameter WIDTH = 32,
    parameter CREDITS = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             credit
);

    localparam CBITS = $clog2(CREDITS + 1);

    reg             credit_q;
    reg [CBITS-1:0] count;

    assign in_ready = !rst && count != {CBITS{1'b0}};
    wire send = in_valid && in_ready;

    // the data register loads every clock, because an enable would fan out to every bit and
    // the sink reads it only with out_valid
    always @(posedge clk) begin
        out_data <= in_data;
        if (rst) begin
            credit_q <= 1'b0;
            count <= CREDITS[CBITS-1:0];
            out_valid <= 1'b0;
        end else begin
            credit_q <= credit;
            count <= count - send + credit_q;
            out_valid <= send;
        end
    end

endmodule
