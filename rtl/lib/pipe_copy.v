// kept as its own module so that synthesis does not merge the copies of one signal
(* keep_hierarchy *)
module pipe_copy #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    initial q = {WIDTH{1'b0}};

    always @(posedge clk)
        q <= d;

endmodule
