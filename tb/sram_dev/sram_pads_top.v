`default_nettype none

// both controllers behind the board's SRAM pins, with pseudo-random clients in place of the
// units, for a placement of the pad logic alone
module sram_pads_top (
    input  wire        osc_25m,

    output wire [19:0] sram_t_a,
    inout  wire [35:0] sram_t_dq,
    output wire        sram_t_clk,
    output wire        sram_t_cen_n,
    output wire        sram_t_ce_n,
    output wire        sram_t_we_n,
    output wire [3:0]  sram_t_bw_n,
    output wire        sram_t_oe_n,
    output wire        sram_t_adv_ld_n,
    output wire        sram_t_zz,

    output wire [19:0] sram_b_a,
    inout  wire [35:0] sram_b_dq,
    output wire        sram_b_clk,
    output wire        sram_b_cen_n,
    output wire        sram_b_ce_n,
    output wire        sram_b_we_n,
    output wire [3:0]  sram_b_bw_n,
    output wire        sram_b_oe_n,
    output wire        sram_b_adv_ld_n,
    output wire        sram_b_zz
);

    wire clk = osc_25m;

    reg [3:0] reset_count = 4'd0;
    wire      rst = ~reset_count[3];

    always @(posedge clk)
        if (rst)
            reset_count <= reset_count + 4'd1;

    sram_pads_side top_side (
        .clk(clk), .rst(rst), .seed(32'h1234_5678),
        .sram_a(sram_t_a), .sram_dq(sram_t_dq), .sram_clk(sram_t_clk), .sram_cen_n(sram_t_cen_n),
        .sram_ce_n(sram_t_ce_n), .sram_we_n(sram_t_we_n), .sram_bw_n(sram_t_bw_n),
        .sram_oe_n(sram_t_oe_n), .sram_adv_ld_n(sram_t_adv_ld_n), .sram_zz(sram_t_zz)
    );

    sram_pads_side bottom_side (
        .clk(clk), .rst(rst), .seed(32'h9e37_79b9),
        .sram_a(sram_b_a), .sram_dq(sram_b_dq), .sram_clk(sram_b_clk), .sram_cen_n(sram_b_cen_n),
        .sram_ce_n(sram_b_ce_n), .sram_we_n(sram_b_we_n), .sram_bw_n(sram_b_bw_n),
        .sram_oe_n(sram_b_oe_n), .sram_adv_ld_n(sram_b_adv_ld_n), .sram_zz(sram_b_zz)
    );

endmodule

module sram_pads_side (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] seed,

    output wire [19:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_clk,
    output wire        sram_cen_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire [3:0]  sram_bw_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_zz
);

    // one xorshift state for all three clients
    reg [31:0] state = 32'd1;
    wire [31:0] step1 = state ^ (state << 13);
    wire [31:0] step2 = step1 ^ (step1 >> 17);

    always @(posedge clk)
        state <= rst ? seed : step2 ^ (step2 << 5);

    wire        gnt0, gnt1, gnt2, rvalid1, rvalid2;
    wire [31:0] rdata1, rdata2, perr_count;
    wire [3:0]  rperr1, rperr2;

    sram_ctrl controller (
        .clk(clk), .rst(rst),
        .c0_req(state[0]), .c0_gnt(gnt0), .c0_addr(state[31:12]), .c0_wdata(state),
        .c0_be(state[7:4]),
        .c1_req(state[1]), .c1_gnt(gnt1), .c1_addr(state[27:8]),
        .c1_rvalid(rvalid1), .c1_rdata(rdata1), .c1_rperr(rperr1),
        .c2_req(state[2]), .c2_gnt(gnt2), .c2_addr(state[23:4]),
        .c2_rvalid(rvalid2), .c2_rdata(rdata2), .c2_rperr(rperr2),
        .perr_count(perr_count),
        .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_cen_n(sram_cen_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_zz(sram_zz)
    );

    // everything returned is folded into one kept register, so no read path is removed
    (* keep *) reg [31:0] folded = 32'd0;

    always @(posedge clk)
        folded <= {folded[30:0], ^folded} ^ (rvalid1 ? rdata1 : 32'd0) ^ (rvalid2 ? rdata2 : 32'd0) ^
                  {22'd0, gnt0, gnt1, gnt2, rperr1, rperr2, ^perr_count};

endmodule
