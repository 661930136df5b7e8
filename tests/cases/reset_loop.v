module reset_loop (
    input  wire clk,
    input  wire locked,
    input  wire request,
    output wire rst
);

    // a request flop cleared by the reset it requests
    reg held;

    always @(posedge clk or posedge rst)
        if (rst)
            held <= 1'b0;
        else
            held <= request;

    reset_sync sync (.clk(clk), .arst(!locked || held), .rst(rst));

endmodule
