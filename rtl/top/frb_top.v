`include "frb_config.vh"

module frb_top (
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

`ifdef FRB_SIM
    input  wire        sim_sys_clk,
    input  wire        sim_chan_clk,
`endif
    input  wire        osc_25m,
    input  wire        pps_in
);

    // clocks and resets
    wire       sys_clk, chan_clk;
    wire       sys_rst_root, chan_rst_root, cap_a_rst, cap_b_rst, eth_rx_rst, mon_rst;
    wire       pll_locked;
    wire [4:0] reset_request, held_request;
    wire [2:0] clock_lost, clock_lost_event;
    wire [53:0] clock_khz;
    wire       clock_khz_update;

    clock_reset u_clk (
        .osc_25m(osc_25m),
`ifdef FRB_SIM
        .sim_sys_clk(sim_sys_clk),
        .sim_chan_clk(sim_chan_clk),
`endif
        .cap_a_clk(adc_a_clk),
        .cap_b_clk(adc_b_clk),
        .eth_rx_clk(rgmii_rxc),
        .sys_rst_req(reset_request[0]),
        .chan_rst_req(reset_request[1]),
        .cap_a_rst_req(reset_request[2]),
        .cap_b_rst_req(reset_request[3]),
        .eth_rx_rst_req(reset_request[4]),
        .cap_a_lost(clock_lost[0]),
        .cap_b_lost(clock_lost[1]),
        .eth_rx_lost(clock_lost[2]),
        .sys_clk(sys_clk),
        .chan_clk(chan_clk),
        .pll_locked(pll_locked),
        .mon_rst(mon_rst),
        .sys_rst(sys_rst_root),
        .chan_rst(chan_rst_root),
        .cap_a_rst(cap_a_rst),
        .cap_b_rst(cap_b_rst),
        .eth_rx_rst(eth_rx_rst),
        .held_request(held_request),
        .phy_rst_n(phy_rst_n)
    );

    // domains that sys knows to be down, whose status it shows at reset values
    wire cap_a_down = clock_lost[0] | held_request[2];
    wire cap_b_down = clock_lost[1] | held_request[3];
    wire chan_down = held_request[1];

    // one registered copy of the sys and chan resets for each unit, so that no reset net
    // spans the die. every copy leaves reset on the same clock, two after the root, and most
    // units split their copy again inside.
    wire sys_rst, sys_rst_cap_a, sys_rst_cap_b, sys_rst_time, sys_rst_power, sys_rst_norm,
         sys_rst_sram_t, sys_rst_sram_b, sys_rst_ring, sys_rst_engine, sys_rst_boxcar,
         sys_rst_sifter, sys_rst_cutout;
    wire chan_rst, chan_rst_cap_a, chan_rst_cap_b, chan_rst_join, chan_rst_time, chan_rst_coef,
         chan_rst_fir_a, chan_rst_fir_b, chan_rst_fft_a, chan_rst_fft_b, chan_rst_power;

    reset_copy u_sys_rst_top (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst));
    reset_copy u_sys_rst_cap_a (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_cap_a));
    reset_copy u_sys_rst_cap_b (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_cap_b));
    reset_copy u_sys_rst_time (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_time));
    reset_copy u_sys_rst_power (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_power));
    reset_copy u_sys_rst_norm (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_norm));
    reset_copy u_sys_rst_sram_t (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_sram_t));
    reset_copy u_sys_rst_sram_b (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_sram_b));
    reset_copy u_sys_rst_ring (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_ring));
    reset_copy u_sys_rst_engine (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_engine));
    reset_copy u_sys_rst_boxcar (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_boxcar));
    reset_copy u_sys_rst_sifter (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_sifter));
    reset_copy u_sys_rst_cutout (.clk(sys_clk), .rst_in(sys_rst_root), .rst(sys_rst_cutout));

    reset_copy u_chan_rst_top (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst));
    reset_copy u_chan_rst_cap_a (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_cap_a));
    reset_copy u_chan_rst_cap_b (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_cap_b));
    reset_copy u_chan_rst_join (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_join));
    reset_copy u_chan_rst_time (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_time));
    reset_copy u_chan_rst_coef (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_coef));
    reset_copy u_chan_rst_fir_a (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_fir_a));
    reset_copy u_chan_rst_fir_b (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_fir_b));
    reset_copy u_chan_rst_fft_a (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_fft_a));
    reset_copy u_chan_rst_fft_b (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_fft_b));
    reset_copy u_chan_rst_power (.clk(chan_clk), .rst_in(chan_rst_root), .rst(chan_rst_power));

    clock_monitor u_mon (
        .clk(sys_clk),
        .rst(mon_rst),
        .watched({rgmii_rxc, adc_b_clk, adc_a_clk}),
        .lost(clock_lost),
        .lost_event(clock_lost_event),
        .frequency_khz(clock_khz),
        .frequency_update(clock_khz_update)
    );

    // register outputs
    wire         arm;
    wire [15:0]  threshold;
    wire [125:0] k_w;
    wire [14:0]  trial_gap;
    wire [9:0]   cutout_len;
    wire [4:0]   norm_shift;
    wire [6:0]   rate_limit;
    wire [47:0]  lane_trim_a, lane_trim_b;

    // adc capture
    wire        a_rd_en, b_rd_en;
    wire [23:0] a_rd_data, b_rd_data;
    wire        a_rd_taken, b_rd_taken;
    wire [5:0]  a_rd_level, b_rd_level;
    wire        a_aligned, b_aligned;
    wire        a_sys_aligned, b_sys_aligned;

    adc_capture u_cap_a (
        .adc_clk(adc_a_clk),
        .adc_d(adc_a_d),
        .adc_frame(adc_a_frame),
        .cap_rst(cap_a_rst),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst_cap_a),
        .sys_capture_down(cap_a_down),
        .sys_trim(lane_trim_a[47:0]),
        .sys_realign(1'b0),
        .sys_aligned(a_sys_aligned),
        .sys_frame_tap(),
        .sys_eye_width(),
        .sys_frame_errors(),
        .sys_overflows(),
        .sys_align_count(),
        .sys_scan_failures(),
        .sys_direction_fault(),
        .chan_clk(chan_clk),
        .chan_rst(chan_rst_cap_a),
        .rd_en(a_rd_en),
        .rd_data(a_rd_data),
        .rd_taken(a_rd_taken),
        .rd_level(a_rd_level),
        .aligned(a_aligned)
    );

    adc_capture u_cap_b (
        .adc_clk(adc_b_clk),
        .adc_d(adc_b_d),
        .adc_frame(adc_b_frame),
        .cap_rst(cap_b_rst),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst_cap_b),
        .sys_capture_down(cap_b_down),
        .sys_trim(lane_trim_b[47:0]),
        .sys_realign(1'b0),
        .sys_aligned(b_sys_aligned),
        .sys_frame_tap(),
        .sys_eye_width(),
        .sys_frame_errors(),
        .sys_overflows(),
        .sys_align_count(),
        .sys_scan_failures(),
        .sys_direction_fault(),
        .chan_clk(chan_clk),
        .chan_rst(chan_rst_cap_b),
        .rd_en(b_rd_en),
        .rd_data(b_rd_data),
        .rd_taken(b_rd_taken),
        .rd_level(b_rd_level),
        .aligned(b_aligned)
    );

    wire [383:0] coef;
    wire         coef_ready;

    // polarization joining
    wire        word_valid;
    wire [23:0] word_a, word_b;
    wire        present_a, present_b;
    wire [63:0] word_n;
    wire [1:0]  status_present;
    wire        count_adjust;
    wire [63:0] count_jump;
    wire        count_jumped;

    // no word is taken until the coefficient table has been copied after reset
    chan_join u_join (
        .clk(chan_clk),
        .rst(chan_rst_join),
        .enable(coef_ready),
        .a_rd_en(a_rd_en),
        .a_rd_data(a_rd_data),
        .a_rd_taken(a_rd_taken),
        .a_rd_level(a_rd_level),
        .a_aligned(a_aligned),
        .b_rd_en(b_rd_en),
        .b_rd_data(b_rd_data),
        .b_rd_taken(b_rd_taken),
        .b_rd_level(b_rd_level),
        .b_aligned(b_aligned),
        .count_adjust(count_adjust),
        .count_jump(count_jump),
        .word_valid(word_valid),
        .word_a(word_a),
        .word_b(word_b),
        .present_a(present_a),
        .present_b(present_b),
        .word_n(word_n),
        .status_present(status_present),
        .status_loss_a(),
        .status_loss_b(),
        .status_join_a(),
        .status_join_b(),
        .join_valid(),
        .join_pol(),
        .join_n(),
        .jumped(count_jumped)
    );

    // time base
    wire        armed, time_invalid, time_stopped;
    wire [63:0] time_origin;
    wire [31:0] pps_edges;
    wire [15:0] pps_early, pps_late;
    wire [63:0] sys_jump;
    wire        sys_jump_valid;

    timebase u_time (
        .chan_clk(chan_clk),
        .chan_rst(chan_rst_time),
        .pps_in(pps_in),
        .word_valid(word_valid),
        .word_n(word_n),
        .count_adjust(count_adjust),
        .count_jump(count_jump),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst_time),
        .sys_chan_down(chan_down),
        .sys_arm(arm),
        .sys_armed(armed),
        .sys_time_invalid(time_invalid),
        .sys_stopped(time_stopped),
        .sys_origin(time_origin),
        .sys_pps_edges(pps_edges),
        .sys_pps_offset(),
        .sys_pps_early(pps_early),
        .sys_pps_late(pps_late),
        .sys_jump(sys_jump),
        .sys_jump_valid(sys_jump_valid)
    );

    // the joined words reach the coefficient table and both firs through a register of their
    // own, placed next to each, because the two firs sit on opposite sides of the die
    wire        coef_word_valid, a_word_valid, b_word_valid;
    wire [8:0]  coef_word_branch;
    wire [23:0] a_word, b_word;
    wire        a_present, b_present;
    wire [63:0] a_word_n, b_word_n;

    pipe_copy #(.WIDTH(10)) u_pipe_coef (
        .clk(chan_clk), .d({word_valid, word_n[8:0]}), .q({coef_word_valid, coef_word_branch}));
    pipe_copy #(.WIDTH(90)) u_pipe_fir_a (
        .clk(chan_clk),
        .d({word_valid, present_a, word_a, word_n}),
        .q({a_word_valid, a_present, a_word, a_word_n}));
    pipe_copy #(.WIDTH(90)) u_pipe_fir_b (
        .clk(chan_clk),
        .d({word_valid, present_b, word_b, word_n}),
        .q({b_word_valid, b_present, b_word, b_word_n}));

    // polyphase fir
    pfb_coeffs u_coef (
        .clk(chan_clk),
        .rst(chan_rst_coef),
        .word_valid(coef_word_valid),
        .word_branch(coef_word_branch),
        .coef(coef),
        .ready(coef_ready)
    );

    wire        a_fir_valid, b_fir_valid;
    wire [47:0] a_fir_y, b_fir_y;
    wire [8:0]  a_fir_branch, b_fir_branch;
    wire [40:0] a_fir_frame, b_fir_frame;
    wire        a_fir_ok, b_fir_ok;

    pfb_fir u_fir_a (
        .clk(chan_clk),
        .rst(chan_rst_fir_a),
        .word_valid(a_word_valid),
        .word(a_word),
        .present(a_present),
        .word_n(a_word_n),
        .coef(coef),
        .fir_valid(a_fir_valid),
        .fir_y(a_fir_y),
        .fir_branch(a_fir_branch),
        .fir_frame(a_fir_frame),
        .fir_ok(a_fir_ok)
    );

    pfb_fir u_fir_b (
        .clk(chan_clk),
        .rst(chan_rst_fir_b),
        .word_valid(b_word_valid),
        .word(b_word),
        .present(b_present),
        .word_n(b_word_n),
        .coef(coef),
        .fir_valid(b_fir_valid),
        .fir_y(b_fir_y),
        .fir_branch(b_fir_branch),
        .fir_frame(b_fir_frame),
        .fir_ok(b_fir_ok)
    );

    // fft and unpacking
    wire        a_out_valid, b_out_valid;
    wire [7:0]  a_out_k0, a_out_k1, b_out_k0, b_out_k1;
    wire [35:0] a_out_x0, a_out_x1, b_out_x0, b_out_x1;
    wire [40:0] a_out_frame, b_out_frame;
    wire        a_out_ok, b_out_ok;

    fft_real512 u_fft_a (
        .clk(chan_clk),
        .rst(chan_rst_fft_a),
        .fir_valid(a_fir_valid),
        .fir_y(a_fir_y),
        .fir_branch(a_fir_branch),
        .fir_frame(a_fir_frame),
        .fir_ok(a_fir_ok),
        .out_valid(a_out_valid),
        .out_k0(a_out_k0),
        .out_k1(a_out_k1),
        .out_x0(a_out_x0),
        .out_x1(a_out_x1),
        .out_frame(a_out_frame),
        .out_ok(a_out_ok)
    );

    fft_real512 u_fft_b (
        .clk(chan_clk),
        .rst(chan_rst_fft_b),
        .fir_valid(b_fir_valid),
        .fir_y(b_fir_y),
        .fir_branch(b_fir_branch),
        .fir_frame(b_fir_frame),
        .fir_ok(b_fir_ok),
        .out_valid(b_out_valid),
        .out_k0(b_out_k0),
        .out_k1(b_out_k1),
        .out_x0(b_out_x0),
        .out_x1(b_out_x1),
        .out_frame(b_out_frame),
        .out_ok(b_out_ok)
    );

    // power and integration
    wire        spec_valid, spec_credit;
    wire [7:0]  spec_k;
    wire [31:0] spec_ia, spec_ib, spec_j;
    wire        spec_valid_a, spec_valid_b;
    wire [15:0] spec_dropped;

    power_integrate u_power (
        .chan_clk(chan_clk),
        .chan_rst(chan_rst_power),
        .a_out_valid(a_out_valid),
        .a_out_k0(a_out_k0),
        .a_out_k1(a_out_k1),
        .a_out_x0(a_out_x0),
        .a_out_x1(a_out_x1),
        .a_out_frame(a_out_frame),
        .a_out_ok(a_out_ok),
        .b_out_valid(b_out_valid),
        .b_out_k0(b_out_k0),
        .b_out_k1(b_out_k1),
        .b_out_x0(b_out_x0),
        .b_out_x1(b_out_x1),
        .b_out_frame(b_out_frame),
        .b_out_ok(b_out_ok),
        .count_jumped(count_jumped),
        .status_dropped(spec_dropped),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst_power),
        .spec_valid(spec_valid),
        .spec_credit(spec_credit),
        .spec_k(spec_k),
        .spec_ia(spec_ia),
        .spec_ib(spec_ib),
        .spec_j(spec_j),
        .spec_valid_a(spec_valid_a),
        .spec_valid_b(spec_valid_b)
    );

    // normalization
    wire        norm_valid, norm_credit;
    wire [7:0]  norm_k, norm_x;
    wire [31:0] norm_j;
    wire        norm_degraded, norm_warm;
    wire        mode_valid, mode_warm;
    wire [31:0] mode_j;
    wire [1:0]  mode;
    wire [1:0]  norm_frozen;
    wire        norm_measuring;
    normalize u_norm (
        .clk(sys_clk),
        .rst(sys_rst_norm),
        .norm_shift(norm_shift),
        .spec_valid(spec_valid),
        .spec_credit(spec_credit),
        .spec_k(spec_k),
        .spec_ia(spec_ia),
        .spec_ib(spec_ib),
        .spec_j(spec_j),
        .spec_valid_a(spec_valid_a),
        .spec_valid_b(spec_valid_b),
        .norm_valid(norm_valid),
        .norm_credit(norm_credit),
        .norm_k(norm_k),
        .norm_x(norm_x),
        .norm_j(norm_j),
        .norm_degraded(norm_degraded),
        .norm_warm(norm_warm),
        .mode_valid(mode_valid),
        .mode_j(mode_j),
        .mode(mode),
        .mode_warm(mode_warm),
        .mode_shift(),
        .status_frozen(norm_frozen),
        .status_measuring(norm_measuring),
        .status_factor()
    );

    // sram client ports: 0 ring writer, 1 staging loader, 2 cutout reader
    wire        t0_req, t0_gnt, b0_req, b0_gnt;
    wire [19:0] t0_addr, b0_addr;
    wire [31:0] t0_wdata, b0_wdata;
    wire [3:0]  t0_be, b0_be;
    wire        t1_req, t1_gnt, t1_we, t1_rvalid, b1_req, b1_gnt, b1_we, b1_rvalid;
    wire [19:0] t1_addr, b1_addr;
    wire [31:0] t1_wdata, t1_rdata, b1_wdata, b1_rdata;
    wire [3:0]  t1_be, t1_rperr, b1_be, b1_rperr;
    wire        t2_req, t2_gnt, t2_we, t2_rvalid, b2_req, b2_gnt, b2_we, b2_rvalid;
    wire [19:0] t2_addr, b2_addr;
    wire [31:0] t2_wdata, t2_rdata, b2_wdata, b2_rdata;
    wire [3:0]  t2_be, t2_rperr, b2_be, b2_rperr;
    wire [31:0] t_perr_count, b_perr_count;

    sram_ctrl u_sram_t (
        .clk(sys_clk),
        .rst(sys_rst_sram_t),
        .c0_req(t0_req), .c0_gnt(t0_gnt), .c0_addr(t0_addr), .c0_wdata(t0_wdata), .c0_be(t0_be),
        .c1_req(t1_req), .c1_gnt(t1_gnt), .c1_addr(t1_addr),
        .c1_rvalid(t1_rvalid), .c1_rdata(t1_rdata), .c1_rperr(t1_rperr),
        .c2_req(t2_req), .c2_gnt(t2_gnt), .c2_addr(t2_addr),
        .c2_rvalid(t2_rvalid), .c2_rdata(t2_rdata), .c2_rperr(t2_rperr),
        .perr_count(t_perr_count),
        .sram_a(sram_t_a),
        .sram_dq(sram_t_dq),
        .sram_clk(sram_t_clk),
        .sram_cen_n(sram_t_cen_n),
        .sram_ce_n(sram_t_ce_n),
        .sram_we_n(sram_t_we_n),
        .sram_bw_n(sram_t_bw_n),
        .sram_oe_n(sram_t_oe_n),
        .sram_adv_ld_n(sram_t_adv_ld_n),
        .sram_zz(sram_t_zz)
    );

    sram_ctrl u_sram_b (
        .clk(sys_clk),
        .rst(sys_rst_sram_b),
        .c0_req(b0_req), .c0_gnt(b0_gnt), .c0_addr(b0_addr), .c0_wdata(b0_wdata), .c0_be(b0_be),
        .c1_req(b1_req), .c1_gnt(b1_gnt), .c1_addr(b1_addr),
        .c1_rvalid(b1_rvalid), .c1_rdata(b1_rdata), .c1_rperr(b1_rperr),
        .c2_req(b2_req), .c2_gnt(b2_gnt), .c2_addr(b2_addr),
        .c2_rvalid(b2_rvalid), .c2_rdata(b2_rdata), .c2_rperr(b2_rperr),
        .perr_count(b_perr_count),
        .sram_a(sram_b_a),
        .sram_dq(sram_b_dq),
        .sram_clk(sram_b_clk),
        .sram_cen_n(sram_b_cen_n),
        .sram_ce_n(sram_b_ce_n),
        .sram_we_n(sram_b_we_n),
        .sram_bw_n(sram_b_bw_n),
        .sram_oe_n(sram_b_oe_n),
        .sram_adv_ld_n(sram_b_adv_ld_n),
        .sram_zz(sram_b_zz)
    );

    // ring writer
    wire [31:0] ring_written, valid_from, ring_head;
    wire        ring_any;
    wire        ring_deg_valid, ring_deg_flag;
    wire [31:0] ring_deg_j;

    // The sifter must see a sample's mode before the ring reports it written, so the report
    // leaves the ring writer when it takes channel 0, and the sample is committed only after
    // channels 254 and 255 have been granted, more than 250 cycles later.
    wire        deg_valid, deg_flag;
    wire [31:0] deg_j;

    ring_writer u_ring (
        .clk(sys_clk),
        .rst(sys_rst_ring),
        .norm_valid(norm_valid),
        .norm_credit(norm_credit),
        .norm_k(norm_k),
        .norm_x(norm_x),
        .norm_j(norm_j),
        .norm_degraded(norm_degraded),
        .norm_warm(norm_warm),
        .jump(sys_jump_valid),
        .t_req(t0_req), .t_gnt(t0_gnt), .t_addr(t0_addr), .t_wdata(t0_wdata), .t_be(t0_be),
        .b_req(b0_req), .b_gnt(b0_gnt), .b_addr(b0_addr), .b_wdata(b0_wdata), .b_be(b0_be),
        .ring_written(ring_written),
        .ring_any(ring_any),
        .valid_from(valid_from),
        .ring_head(ring_head),
        .deg_valid(ring_deg_valid),
        .deg_j(ring_deg_j),
        .deg_degraded(ring_deg_flag),
        .sample_valid(deg_valid),
        .sample_j(deg_j),
        .sample_degraded(deg_flag)
    );

    // de-dispersion
    localparam G_QUEUE = 16;

    wire        g_valid, g_credit, block_start;
    wire [63:0] g_sum;
    wire [31:0] g_t, g_t0, engine_t0;
    wire [14:0] g_d, g_dmax;
    wire        g_first, g_last, g_block_last;
    wire [31:0] engine_parity, engine_stalls, engine_holds;

    dedisp_engine #(.CREDITS(G_QUEUE)) u_engine (
        .clk(sys_clk),
        .rst(sys_rst_engine),
        .enable(1'b1),
        .top_req(t1_req), .top_gnt(t1_gnt), .top_we(t1_we), .top_addr(t1_addr),
        .top_wdata(t1_wdata), .top_be(t1_be), .top_rvalid(t1_rvalid), .top_rdata(t1_rdata),
        .top_rperr(t1_rperr),
        .bot_req(b1_req), .bot_gnt(b1_gnt), .bot_we(b1_we), .bot_addr(b1_addr),
        .bot_wdata(b1_wdata), .bot_be(b1_be), .bot_rvalid(b1_rvalid), .bot_rdata(b1_rdata),
        .bot_rperr(b1_rperr),
        .ring_written(ring_written),
        .ring_any(ring_any),
        .valid_from(valid_from),
        .g_valid(g_valid),
        .g_credit(g_credit),
        .g_sum(g_sum),
        .g_t(g_t),
        .g_d(g_d),
        .g_dmax(g_dmax),
        .g_t0(g_t0),
        .g_first(g_first),
        .g_last(g_last),
        .g_block_last(g_block_last),
        .block_start(block_start),
        .next_t0(engine_t0),
        .parity_count(engine_parity),
        .stall_count(engine_stalls),
        .hold_count(engine_holds)
    );

    // boxcars, s/n and sifting
    wire         raw_valid, raw_credit;
    wire [3:0]   raw_hit;
    wire [11:0]  raw_wcode;
    wire [63:0]  raw_snr;
    wire [31:0]  raw_t, raw_t0;
    wire [14:0]  raw_d, raw_dmax;
    wire         raw_block_start, raw_trial_end, raw_block_end;
    wire [31:0]  budget_dropped;

    boxcar_snr #(.G_QUEUE(G_QUEUE)) u_boxcar (
        .clk(sys_clk),
        .rst(sys_rst_boxcar),
        .g_valid(g_valid),
        .g_credit(g_credit),
        .g_sum(g_sum),
        .g_t(g_t),
        .g_d(g_d),
        .g_dmax(g_dmax),
        .g_t0(g_t0),
        .g_first(g_first),
        .g_last(g_last),
        .g_block_last(g_block_last),
        .valid_from(valid_from),
        .threshold(threshold),
        .k_width(k_w),
        .raw_valid(raw_valid),
        .raw_credit(raw_credit),
        .raw_hit(raw_hit),
        .raw_wcode(raw_wcode),
        .raw_snr(raw_snr),
        .raw_t(raw_t),
        .raw_d(raw_d),
        .raw_dmax(raw_dmax),
        .raw_t0(raw_t0),
        .raw_block_start(raw_block_start),
        .raw_trial_end(raw_trial_end),
        .raw_block_end(raw_block_end),
        .dropped(budget_dropped)
    );

    wire        sift_valid, sift_credit;
    wire [14:0] sift_d, sift_dlo, sift_dhi;
    wire [31:0] sift_t, sift_tlo, sift_thi;
    wire [2:0]  sift_wcode;
    wire [15:0] sift_snr, sift_count;
    wire [7:0]  sift_flags;
    wire [31:0] sift_dropped;

    sifter u_sifter (
        .clk(sys_clk),
        .rst(sys_rst_sifter),
        .raw_valid(raw_valid),
        .raw_credit(raw_credit),
        .raw_hit(raw_hit),
        .raw_wcode(raw_wcode),
        .raw_snr(raw_snr),
        .raw_t(raw_t),
        .raw_d(raw_d),
        .raw_dmax(raw_dmax),
        .raw_t0(raw_t0),
        .raw_block_start(raw_block_start),
        .raw_trial_end(raw_trial_end),
        .raw_block_end(raw_block_end),
        .gap(trial_gap[7:0]),
        .time_invalid(time_invalid),
        .engine_t0(engine_t0),
        .deg_valid(deg_valid),
        .deg_j(deg_j),
        .deg_flag(deg_flag),
        .cand_valid(sift_valid),
        .cand_credit(sift_credit),
        .cand_d(sift_d),
        .cand_dlo(sift_dlo),
        .cand_dhi(sift_dhi),
        .cand_t(sift_t),
        .cand_tlo(sift_tlo),
        .cand_thi(sift_thi),
        .cand_wcode(sift_wcode),
        .cand_snr(sift_snr),
        .cand_count(sift_count),
        .cand_flags(sift_flags),
        .dropped(sift_dropped)
    );

    // every loss of the search in one counter
    reg [31:0] dropped_clusters;

    always @(posedge sys_clk)
        dropped_clusters <= budget_dropped + sift_dropped;

    // cutouts
    wire        cand_valid, cand_credit;
    wire [14:0] cand_d, cand_dlo, cand_dhi;
    wire [31:0] cand_t, cand_tlo, cand_thi;
    wire [2:0]  cand_wcode;
    wire [15:0] cand_snr, cand_count;
    wire [7:0]  cand_flags;
    wire [31:0] cand_number;
    wire        co_valid, co_done;
    wire [31:0] co_cand, co_start;
    wire [15:0] co_first, co_nchan, co_len;
    wire [7:0]  co_flags, co_rdata;
    wire [9:0]  co_raddr;

    cutout_reader u_cutout (
        .clk(sys_clk),
        .rst(sys_rst_cutout),
        .cand_valid(sift_valid),
        .cand_credit(sift_credit),
        .cand_d(sift_d),
        .cand_dlo(sift_dlo),
        .cand_dhi(sift_dhi),
        .cand_t(sift_t),
        .cand_tlo(sift_tlo),
        .cand_thi(sift_thi),
        .cand_wcode(sift_wcode),
        .cand_snr(sift_snr),
        .cand_count(sift_count),
        .cand_flags(sift_flags),
        .cp_valid(cand_valid),
        .cp_credit(cand_credit),
        .cp_num(cand_number),
        .cp_d(cand_d),
        .cp_dlo(cand_dlo),
        .cp_dhi(cand_dhi),
        .cp_t(cand_t),
        .cp_tlo(cand_tlo),
        .cp_thi(cand_thi),
        .cp_wcode(cand_wcode),
        .cp_snr(cand_snr),
        .cp_count(cand_count),
        .cp_flags(cand_flags),
        .cutout_len(cutout_len),
        .ring_written(ring_written),
        .ring_head(ring_head),
        .ring_any(ring_any),
        .valid_from(valid_from),
        .t_req(t2_req), .t_gnt(t2_gnt), .t_we(t2_we), .t_addr(t2_addr),
        .t_rvalid(t2_rvalid), .t_rdata(t2_rdata), .t_rperr(t2_rperr),
        .b_req(b2_req), .b_gnt(b2_gnt), .b_we(b2_we), .b_addr(b2_addr),
        .b_rvalid(b2_rvalid), .b_rdata(b2_rdata), .b_rperr(b2_rperr),
        .co_valid(co_valid),
        .co_cand(co_cand),
        .co_first(co_first),
        .co_nchan(co_nchan),
        .co_len(co_len),
        .co_flags(co_flags),
        .co_start(co_start),
        .co_raddr(co_raddr),
        .co_rdata(co_rdata),
        .co_done(co_done)
    );

    // the ring writer never reads and the readers never write
    assign t2_wdata = 32'd0;
    assign t2_be = 4'd0;
    assign b2_wdata = 32'd0;
    assign b2_be = 4'd0;

    // health tick, once a second (once a millisecond in the reduced configuration)
`ifdef FRB_REDUCED
    localparam TICK_CYCLES = 125000;
`else
    localparam TICK_CYCLES = 125000000;
`endif
    reg [26:0] tick_count;
    reg        health_tick;

    always @(posedge sys_clk) begin
        if (sys_rst) begin
            tick_count <= 27'd0;
            health_tick <= 1'b0;
        end else begin
            health_tick <= (tick_count == TICK_CYCLES - 1);
            tick_count <= (tick_count == TICK_CYCLES - 1) ? 27'd0 : tick_count + 27'd1;
        end
    end

    // the lock output of the pll has no clock
    wire pll_locked_sys;
    sync_bit lock_sync (.clk(sys_clk), .d(pll_locked), .q(pll_locked_sys));

    // the drop count of the power unit is a chan register; only whether it is zero is shown
    reg  dropped_chan = 1'b0;
    wire dropped_sync_out, dropped_sys;
    always @(posedge chan_clk)
        dropped_chan <= spec_dropped != 16'd0;
    sync_bit dropped_sync (.clk(sys_clk), .d(dropped_chan), .q(dropped_sync_out));

    assign dropped_sys = dropped_sync_out & ~chan_down;

    // the join's presence flags are chan registers, shown in the status word only
    wire [1:0] status_present_sync, status_present_sys;
    sync_bit present_sync_a (.clk(sys_clk), .d(status_present[0]), .q(status_present_sync[0]));
    sync_bit present_sync_b (.clk(sys_clk), .d(status_present[1]), .q(status_present_sync[1]));

    assign status_present_sys = status_present_sync & ~{2{chan_down}};

    // status word
    wire [31:0] status = {
        13'd0,
        time_stopped, time_invalid, armed, pll_locked_sys,
        norm_measuring, norm_frozen, mode_warm, mode,
        clock_lost,
        b_sys_aligned, a_sys_aligned,
        status_present_sys,
        1'b0, 1'b0
    };

    // ethernet, registers and packetizer
    eth_top u_eth (
        .sys_clk(sys_clk),
        .sys_rst_root(sys_rst_root),
        .eth_rx_clk(rgmii_rxc),
        .eth_rx_rst(eth_rx_rst),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .cand_valid(cand_valid),
        .cand_credit(cand_credit),
        .cand_num(cand_number),
        .cand_d(cand_d),
        .cand_dlo(cand_dlo),
        .cand_dhi(cand_dhi),
        .cand_t(cand_t),
        .cand_tlo(cand_tlo),
        .cand_thi(cand_thi),
        .cand_wcode(cand_wcode),
        .cand_snr(cand_snr),
        .cand_count(cand_count),
        .cand_flags(cand_flags),
        .time_invalid(time_invalid),
        .co_valid(co_valid),
        .co_cand(co_cand),
        .co_first(co_first),
        .co_nchan(co_nchan),
        .co_len(co_len),
        .co_flags(co_flags),
        .co_start(co_start),
        .co_raddr(co_raddr),
        .co_rdata(co_rdata),
        .co_done(co_done),
        .health_tick(health_tick),
        .block_start(block_start),
        .reset_request(reset_request),
        .arm(arm),
        .threshold(threshold),
        .k_w(k_w),
        .trial_gap(trial_gap),
        .cutout_len(cutout_len),
        .norm_shift(norm_shift),
        .rate_limit(rate_limit),
        .lane_trim_a(lane_trim_a),
        .lane_trim_b(lane_trim_b),
        .status(status),
        .spec_dropped({7'd0, dropped_sys}),
        .parity_errors_top(t_perr_count),
        .parity_errors_bottom(b_perr_count),
        .dropped_clusters(dropped_clusters),
        .pps_alarms({pps_early, pps_late}),
        .time_origin(time_origin),
        .pps_count(pps_edges),
        .freq_cap_a({14'd0, clock_khz[17:0]}),
        .freq_cap_b({14'd0, clock_khz[35:18]}),
        .freq_chan(32'd0),
        .freq_eth_rx({14'd0, clock_khz[53:36]})
    );

endmodule
