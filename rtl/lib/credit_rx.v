`default_nettype none

// sink end of a unit boundary: a queue of DEPTH entries behind an input register, and one
// registered credit for every entry taken out
module credit_rx #(
    parameter WIDTH = 32,
    parameter DEPTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              credit,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    localparam ABITS = $clog2(DEPTH);

    reg             in_valid_q;
    reg [WIDTH-1:0] in_data_q;

    // the store has a word for every pointer value, so a depth that is not a power of two
    // still wraps right
    (* ram_style = "distributed" *) reg [WIDTH-1:0] store [0:(1 << ABITS) - 1];
    reg [ABITS-1:0] head, tail;
    reg [ABITS:0]   level;

    wire pop = out_valid && out_ready;

    always @(posedge clk) begin
        in_data_q <= in_data;
        if (in_valid_q)
            store[tail] <= in_data_q;
        if (rst) begin
            in_valid_q <= 1'b0;
            head <= {ABITS{1'b0}};
            tail <= {ABITS{1'b0}};
            level <= {(ABITS + 1){1'b0}};
            credit <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            if (in_valid_q)
                tail <= tail + 1'b1;
            if (pop)
                head <= head + 1'b1;
            level <= level + in_valid_q - pop;
            credit <= pop;
        end
    end

    assign out_valid = level != {(ABITS + 1){1'b0}};
    assign out_data = store[head];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && in_valid_q && !pop && level == DEPTH) begin
            $error("%m: entry sent without a credit");
            $stop;
        end
    end
`endif

endmodule
