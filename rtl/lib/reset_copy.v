// kept as its own module so that synthesis does not merge the copies back into one register
(* keep_hierarchy *)
module reset_copy (
    input  wire clk,
    input  wire rst_in,
    output wire rst
);

    // two flip-flops, so that the placer can put the first one halfway between the root and
    // the unit and neither net crosses the whole die
    (* keep *) reg near_root = 1'b1;
    (* keep *) reg copy = 1'b1;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in) begin
            near_root <= 1'b1;
            copy <= 1'b1;
        end else begin
            near_root <= 1'b0;
            copy <= near_root;
        end
    end

    assign rst = copy;

endmodule
