// kept as its own module so that synthesis does not merge the copies back into one register
(* keep_hierarchy *)
module reset_copy (
    input  wire clk,
    input  wire rst_in,
    output wire rst
);

    (* keep *) reg copy = 1'b1;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            copy <= 1'b1;
        else
            copy <= 1'b0;
    end

    assign rst = copy;

endmodule
