module io_pnr_top (
    input  wire [7:0]  adc_a_d,
    input  wire        adc_a_frame,
    input  wire        adc_a_clk,
    input  wire [7:0]  adc_b_d,
    input  wire        adc_b_frame,
    input  wire        adc_b_clk,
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
    output wire        sram_b_zz,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_rst_n,
    input  wire        osc_25m,
    input  wire        pps_in
);

    // clocks, resets and monitor
    wire        sys_clk, chan_clk, pll_locked, mon_rst;
    wire        sys_rst, chan_rst, cap_a_rst, cap_b_rst, eth_rx_rst;
    wire [2:0]  lost, lost_event;
    wire [53:0] frequency_khz;
    wire        frequency_update;

    clock_reset clocks (
        .osc_25m(osc_25m), .cap_a_clk(adc_a_clk), .cap_b_clk(adc_b_clk), .eth_rx_clk(rgmii_rxc),
        .sys_rst_req(1'b0), .chan_rst_req(1'b0), .cap_a_rst_req(1'b0), .cap_b_rst_req(1'b0),
        .eth_rx_rst_req(1'b0), .cap_a_lost(lost[0]), .cap_b_lost(lost[1]), .eth_rx_lost(lost[2]),
        .sys_clk(sys_clk), .chan_clk(chan_clk), .pll_locked(pll_locked), .mon_rst(mon_rst),
        .sys_rst(sys_rst), .chan_rst(chan_rst), .cap_a_rst(cap_a_rst), .cap_b_rst(cap_b_rst),
        .eth_rx_rst(eth_rx_rst), .held_request(), .phy_rst_n(phy_rst_n)
    );

    clock_monitor monitor (
        .clk(sys_clk), .rst(mon_rst), .watched({rgmii_rxc, adc_b_clk, adc_a_clk}),
        .lost(lost), .lost_event(lost_event), .frequency_khz(frequency_khz),
        .frequency_update(frequency_update)
    );

    // both captures and the join
    wire [23:0] data_a, data_b;
    wire [5:0]  level_a, level_b;
    wire        taken_a, taken_b;
    wire        aligned_a, aligned_b;
    wire [64:0] status_a, status_b;
    wire        read_a, read_b;

    adc_capture capture_a (
        .adc_clk(adc_a_clk), .adc_d(adc_a_d), .adc_frame(adc_a_frame), .cap_rst(cap_a_rst),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(lost[0]), .sys_trim(48'd0),
        .sys_realign(1'b0),
        .sys_aligned(status_a[0]), .sys_frame_tap(status_a[7:1]), .sys_eye_width(status_a[15:8]),
        .sys_frame_errors(status_a[31:16]), .sys_overflows(status_a[47:32]),
        .sys_align_count(status_a[55:48]), .sys_scan_failures(status_a[63:56]),
        .sys_direction_fault(status_a[64]),
        .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(read_a), .rd_data(data_a), .rd_taken(taken_a),
        .rd_level(level_a), .aligned(aligned_a)
    );

    adc_capture capture_b (
        .adc_clk(adc_b_clk), .adc_d(adc_b_d), .adc_frame(adc_b_frame), .cap_rst(cap_b_rst),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(lost[1]), .sys_trim(48'd0),
        .sys_realign(1'b0),
        .sys_aligned(status_b[0]), .sys_frame_tap(status_b[7:1]), .sys_eye_width(status_b[15:8]),
        .sys_frame_errors(status_b[31:16]), .sys_overflows(status_b[47:32]),
        .sys_align_count(status_b[55:48]), .sys_scan_failures(status_b[63:56]),
        .sys_direction_fault(status_b[64]),
        .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(read_b), .rd_data(data_b), .rd_taken(taken_b),
        .rd_level(level_b), .aligned(aligned_b)
    );

    wire        word_valid, present_a, present_b, join_valid;
    wire [23:0] word_a, word_b;
    wire [63:0] count, join_n;
    wire [1:0]  present, join_pol;
    wire [63:0] join_status;
    wire        count_adjust;
    wire [63:0] count_jump;

    chan_join joining (
        .clk(chan_clk), .rst(chan_rst), .enable(1'b1),
        .a_rd_en(read_a), .a_rd_data(data_a), .a_rd_taken(taken_a), .a_rd_level(level_a),
        .a_aligned(aligned_a),
        .b_rd_en(read_b), .b_rd_data(data_b), .b_rd_taken(taken_b), .b_rd_level(level_b),
        .b_aligned(aligned_b),
        .count_adjust(count_adjust), .count_jump(count_jump),
        .word_valid(word_valid), .word_a(word_a), .word_b(word_b), .present_a(present_a),
        .present_b(present_b), .word_n(count), .status_present(present),
        .status_loss_a(join_status[15:0]), .status_loss_b(join_status[31:16]),
        .status_join_a(join_status[47:32]), .status_join_b(join_status[63:48]),
        .join_valid(join_valid), .join_pol(join_pol), .join_n(join_n)
    );

    // time base
    wire        armed, time_invalid, stopped, jump_valid;
    wire [63:0] origin, jump;
    wire [31:0] edges;
    wire [15:0] offset, early, late;

    timebase time_base (
        .chan_clk(chan_clk), .chan_rst(chan_rst), .pps_in(pps_in), .word_valid(word_valid),
        .word_n(count), .count_adjust(count_adjust), .count_jump(count_jump),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_chan_down(1'b0), .sys_arm(rgmii_rx_ctl), .sys_armed(armed),
        .sys_time_invalid(time_invalid), .sys_stopped(stopped), .sys_origin(origin),
        .sys_pps_edges(edges), .sys_pps_offset(offset), .sys_pps_early(early),
        .sys_pps_late(late), .sys_jump(jump), .sys_jump_valid(jump_valid)
    );

    // every result reaches a pin, so synthesis keeps the logic under test
    wire [419:0] results = {status_a, status_b, origin, jump, edges, offset, early, late,
                            armed, time_invalid, stopped, jump_valid, frequency_khz, lost,
                            lost_event, frequency_update, pll_locked, 16'd0};
    wire [179:0] chan_results = {word_a ^ word_b, count_jump[63:24] ^ count_jump[39:0], count_adjust,
                                 word_valid, present_a, present_b, join_valid, join_pol, present,
                                 join_status, join_n[63:32] ^ join_n[31:0] ^ count[31:0], 11'd0};
    reg  [19:0]  fold_sys, fold_chan;
    reg  [19:0]  folded, chan_folded;
    reg  [7:0]   received;
    integer k;

    always @* begin
        fold_sys = 20'd0;
        for (k = 0; k < 21; k = k + 1)
            fold_sys = fold_sys ^ results[k*20 +: 20];
        fold_chan = 20'd0;
        for (k = 0; k < 9; k = k + 1)
            fold_chan = fold_chan ^ chan_results[k*20 +: 20];
    end

    always @(posedge sys_clk)
        folded <= fold_sys;

    always @(posedge chan_clk)
        chan_folded <= fold_chan;

    always @(posedge rgmii_rxc)
        received <= {received[3:0], rgmii_rxd} ^ {8{eth_rx_rst}};

    assign sram_t_a = folded;
    assign sram_b_a = chan_folded;
    assign sram_t_dq = 36'bz;
    assign sram_b_dq = 36'bz;
    assign {sram_t_clk, sram_t_cen_n, sram_t_ce_n, sram_t_we_n, sram_t_bw_n, sram_t_oe_n,
            sram_t_adv_ld_n, sram_t_zz} = {sys_clk, 10'h3ff};
    assign {sram_b_clk, sram_b_cen_n, sram_b_ce_n, sram_b_we_n, sram_b_bw_n, sram_b_oe_n,
            sram_b_adv_ld_n, sram_b_zz} = {sys_clk, 10'h3ff};
    assign rgmii_txc = sys_clk;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = received[3:0] ^ received[7:4];
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;

endmodule
