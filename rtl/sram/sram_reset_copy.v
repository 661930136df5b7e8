`default_nettype none

// One register stage of a unit's reset, set with its input and cleared on the next edge. It
// is kept as its own module so that synthesis does not merge the copies, and each copy is
// placed by its own loads.
(* keep_hierarchy *)
module sram_reset_copy (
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
