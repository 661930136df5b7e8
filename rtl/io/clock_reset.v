`include "frb_config.vh"

module clock_reset (
    input  wire osc_25m,
`ifdef FRB_SIM
    input  wire sim_sys_clk,
    input  wire sim_chan_clk,
`endif
    input  wire cap_a_clk,
    input  wire cap_b_clk,
    input  wire eth_rx_clk,

    input  wire sys_rst_req,
    input  wire chan_rst_req,
    input  wire cap_a_rst_req,
    input  wire cap_b_rst_req,
    input  wire eth_rx_rst_req,
    input  wire cap_a_lost,
    input  wire cap_b_lost,
    input  wire eth_rx_lost,

    output wire sys_clk,
    output wire chan_clk,
    output wire pll_locked,
    output wire mon_rst,
    output wire sys_rst,
    output wire chan_rst,
    output wire cap_a_rst,
    output wire cap_b_rst,
    output wire eth_rx_rst,
    output wire [4:0] held_request,
    output reg  phy_rst_n = 1'b0
);

`ifndef SYNTHESIS
    reg [4:0] lock_count = 0;

    // the model locks 16 sys cycles after start
    always @(posedge sim_sys_clk)
        if (!lock_count[4])
            lock_count <= lock_count + 1'b1;

    assign sys_clk = sim_sys_clk;
    assign chan_clk = sim_chan_clk;
    assign pll_locked = lock_count[4];
`else
    wire clkop, clkos, lock;

    // 25 MHz x 5 = 125 MHz on CLKOP, VCO 750 MHz, CLKOS = 750 / 7 MHz. The phases do not matter,
    // because nothing crosses between sys and chan except through a synchronizer.
    (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(6),
        .CLKOS_DIV(7),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED"),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(6),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD")
    ) pll (
        .CLKI(osc_25m),
        .CLKFB(clkop),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clkop),
        .CLKOS(clkos),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign sys_clk = clkop;
    assign chan_clk = clkos;
    assign pll_locked = lock;
`endif

    // register-requested resets, held for 16 sys cycles. The hold runs on the monitor reset,
    // which only the pll drives, so a sys reset that it requests cannot cut its own request short.
    localparam [3:0] HOLD_LAST = 4'd15;

    reg [4:0] held = 5'd0;
    reg [3:0] hold_count = 4'd0;

    always @(posedge sys_clk or posedge mon_rst) begin
        if (mon_rst) begin
            held <= 5'd0;
            hold_count <= 4'd0;
        end else if ({eth_rx_rst_req, cap_b_rst_req, cap_a_rst_req, chan_rst_req, sys_rst_req} != 5'd0) begin
            held <= held | {eth_rx_rst_req, cap_b_rst_req, cap_a_rst_req, chan_rst_req, sys_rst_req};
            hold_count <= HOLD_LAST;
        end else if (hold_count != 4'd0)
            hold_count <= hold_count - 1'b1;
        else
            held <= 5'd0;
    end

    // one synchronizer per domain, asserted at once and released on the clock of the domain
    reset_sync monitor_reset (.clk(sys_clk), .arst(!pll_locked), .rst(mon_rst));
    reset_sync sys_reset (.clk(sys_clk), .arst(!pll_locked || held[0]), .rst(sys_rst));
    reset_sync chan_reset (.clk(chan_clk), .arst(!pll_locked || held[1]), .rst(chan_rst));

    // a stopped clock holds its domain in reset until the monitor sees it again
    reset_sync cap_a_reset (.clk(cap_a_clk), .arst(mon_rst || cap_a_lost || held[2]), .rst(cap_a_rst));
    reset_sync cap_b_reset (.clk(cap_b_clk), .arst(mon_rst || cap_b_lost || held[3]), .rst(cap_b_rst));
    reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst(mon_rst || eth_rx_lost || held[4]), .rst(eth_rx_rst));

    assign held_request = held;

    // phy reset, released once the lock has been seen for 2^PHY_RESET_LOG2 oscillator cycles.
    // a drop of lock starts the count again.
    localparam PHY_RESET_LOG2 = `FRB_PHY_RESET_LOG2;

    wire                  lock_osc;
    reg  [PHY_RESET_LOG2:0] phy_count = 0;

    sync_bit phy_lock_sync (.clk(osc_25m), .d(pll_locked), .q(lock_osc));

    always @(posedge osc_25m) begin
        if (!lock_osc)
            phy_count <= 0;
        else if (!phy_count[PHY_RESET_LOG2])
            phy_count <= phy_count + 1'b1;
        phy_rst_n <= lock_osc & phy_count[PHY_RESET_LOG2];
    end

endmodule
