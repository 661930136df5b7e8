`default_nettype none

`ifndef SRAM_SIM_OUT_DELAY
`define SRAM_SIM_OUT_DELAY 4.5
`endif

// SRAM pin registers in the I/O cells
// out-of-context builds use fabric registers instead, because nextpnr places I/O cells only at
// pads. Simulation adds the pad output delay, so that the forwarded clock and the pins keep
// the relation they have on the board.

module sram_out_reg #(
    parameter WIDTH = 1,
    parameter INIT = 1'b0
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef FRB_OOC
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            if (INIT) begin : g_set
                OFS1P3BX #(.GSR("ENABLED")) ff (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(d[i]), .Q(q[i]));
            end else begin : g_clear
                OFS1P3DX #(.GSR("ENABLED")) ff (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d[i]), .Q(q[i]));
            end
        end
    endgenerate
`define SRAM_IO_PRIMITIVES
`endif
`endif

`ifndef SRAM_IO_PRIMITIVES
    reg [WIDTH-1:0] q_reg = {WIDTH{INIT}};
    always @(posedge clk)
        q_reg <= d;
`ifdef SYNTHESIS
    assign q = q_reg;
`else
    reg [WIDTH-1:0] q_pin = {WIDTH{INIT}};
    always @(q_reg)
        q_pin <= #(`SRAM_SIM_OUT_DELAY) q_reg;
    assign q = q_pin;
`endif
`endif
`undef SRAM_IO_PRIMITIVES

endmodule

module sram_in_reg #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef FRB_OOC
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            IFS1P3DX #(.GSR("ENABLED")) ff (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d[i]), .Q(q[i]));
        end
    endgenerate
`define SRAM_IO_PRIMITIVES
`endif
`endif

`ifndef SRAM_IO_PRIMITIVES
    reg [WIDTH-1:0] q_reg = {WIDTH{1'b0}};
    always @(posedge clk)
        q_reg <= d;
    assign q = q_reg;
`endif
`undef SRAM_IO_PRIMITIVES

endmodule

// Fixed delay on the read data inputs, ahead of the input registers. The read word at the
// pins lasts from about 1.7 ns before the capturing edge to just after it, so 34 taps move
// the hold margin from zero to the middle of that window.
module sram_in_delay #(
    parameter WIDTH = 36,
    parameter TAPS = 34
) (
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

`ifdef SYNTHESIS
`ifndef FRB_OOC
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAPS)) delay (.A(d[i]), .Z(q[i]));
        end
    endgenerate
`define SRAM_IO_PRIMITIVES
`endif
`endif

`ifndef SRAM_IO_PRIMITIVES
`ifdef SYNTHESIS
    assign q = d;
`else
    // 25 ps per tap, as assumed in the interface budget
    reg [WIDTH-1:0] q_pin = {WIDTH{1'b0}};
    always @(d)
        q_pin <= #(TAPS * 0.025) d;
    assign q = q_pin;
`endif
`endif
`undef SRAM_IO_PRIMITIVES

endmodule

// bidirectional pads, t high releases the pin
module sram_dq_pad #(
    parameter WIDTH = 36
) (
    input  wire [WIDTH-1:0] o,
    input  wire [WIDTH-1:0] t,
    output wire [WIDTH-1:0] i,
    inout  wire [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
`ifndef FRB_OOC
    genvar n;
    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : g_bit
            BB buffer (.I(o[n]), .T(t[n]), .O(i[n]), .B(pad[n]));
        end
    endgenerate
`define SRAM_IO_PRIMITIVES
`endif
`endif

`ifndef SRAM_IO_PRIMITIVES
    genvar n;
    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : g_bit
            assign pad[n] = t[n] ? 1'bz : o[n];
        end
    endgenerate
    assign i = pad;
`endif
`undef SRAM_IO_PRIMITIVES

endmodule

// forwarded SRAM clock, inverted so that the device samples in the middle of each sys cycle
module sram_clk_out (
    input  wire clk,
    output wire pin
);

`ifdef SYNTHESIS
`ifndef FRB_OOC
    ODDRX1F forward (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pin));
`define SRAM_IO_PRIMITIVES
`endif
`endif

`ifndef SRAM_IO_PRIMITIVES
`ifdef SYNTHESIS
    assign pin = ~clk;
`else
    // transport delay with constants, because a delayed continuous assignment would swallow
    // the clock pulses
    reg pin_delayed = 1'b0;
    always @(posedge clk)
        pin_delayed <= #(`SRAM_SIM_OUT_DELAY) 1'b0;
    always @(negedge clk)
        pin_delayed <= #(`SRAM_SIM_OUT_DELAY) 1'b1;
    assign pin = pin_delayed;
`endif
`endif
`undef SRAM_IO_PRIMITIVES

endmodule
