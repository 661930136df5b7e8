module eth_mdio_pad (
    input  wire o,
    input  wire drive,
    output wire i,
    inout  wire pad
);

    // the pin keeps its own pull-up, so a line that no phy drives reads high
`ifdef SYNTHESIS
`ifndef FRB_OOC
    BBPU buffer (.I(o), .T(!drive), .O(i), .B(pad));
`else
    // nextpnr takes no tristate out of context, so the unit alone drives the port and reads it back
    assign pad = drive ? o : 1'b1;
    assign i = pad;
`endif
`define ETH_MDIO_PRIMITIVE
`endif

`ifndef ETH_MDIO_PRIMITIVE
    assign pad = drive ? o : 1'bz;
    assign i = pad;
`endif
`undef ETH_MDIO_PRIMITIVE

endmodule
