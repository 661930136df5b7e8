`timescale 1ps/1fs
`include "frb_config.vh"

module tb_top;

    // run settings
    real    ppm_a, ppm_b, ppm_osc, ppm_phy;
    real    run_us, pps_first_us, pps_early_us;
    real    stop_a_us[2], start_a_us[2], stop_b_us[2], start_b_us[2];
    string  out_dir;
    int     head_words;

    // clocks, each with its own offset in ppm
    real adc_a_period = 6400.0, adc_b_period = 6400.0, phy_period = 8000.0;
    real sys_half = 4000.0, chan_half = 3500000.0 / 750.0, osc_half = 20000.0;

    // delays are written with explicit units, so the testbench runs under any time unit
    function automatic real now_ps();
        return $realtime / 1ps;
    endfunction

    function automatic real real_arg(input string name, input real fallback);
        real value;
        if ($value$plusargs({name, "=%f"}, value)) return value;
        return fallback;
    endfunction

    initial begin
        ppm_a = real_arg("ppm_a", 0.0);
        ppm_b = real_arg("ppm_b", 0.0);
        ppm_osc = real_arg("ppm_osc", 0.0);
        ppm_phy = real_arg("ppm_phy", 0.0);
        run_us = real_arg("run_us", 100.0);
        pps_first_us = real_arg("pps_first_us", 20.0);
        pps_early_us = real_arg("pps_early_us", -1.0);
        stop_a_us[0] = real_arg("stop_a_us", -1.0);
        start_a_us[0] = real_arg("start_a_us", -1.0);
        stop_a_us[1] = real_arg("stop_a2_us", -1.0);
        start_a_us[1] = real_arg("start_a2_us", -1.0);
        stop_b_us[0] = real_arg("stop_b_us", -1.0);
        start_b_us[0] = real_arg("start_b_us", -1.0);
        stop_b_us[1] = real_arg("stop_b2_us", -1.0);
        start_b_us[1] = real_arg("start_b2_us", -1.0);
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        if (!$value$plusargs("head_words=%d", head_words)) head_words = 16;

        adc_a_period = 6400.0 * (1.0 - ppm_a * 1e-6);
        adc_b_period = 6400.0 * (1.0 - ppm_b * 1e-6);
        phy_period = 8000.0 * (1.0 - ppm_phy * 1e-6);
        sys_half = 4000.0 * (1.0 - ppm_osc * 1e-6);
        chan_half = 3500000.0 / 750.0 * (1.0 - ppm_osc * 1e-6);
        osc_half = 20000.0 * (1.0 - ppm_osc * 1e-6);
        open_files();
    end

    logic sim_sys_clk = 1'b0, sim_chan_clk = 1'b0, osc_25m = 1'b0;

    // the three oscillator clocks start with unrelated phases
    initial begin
        #(1733 * 1ps);
        forever #(sys_half * 1ps) sim_sys_clk = ~sim_sys_clk;
    end
    initial begin
        #(2411 * 1ps);
        forever #(chan_half * 1ps) sim_chan_clk = ~sim_chan_clk;
    end
    initial begin
        #(5077 * 1ps);
        forever #(osc_half * 1ps) osc_25m = ~osc_25m;
    end

    // adc clock stops
    bit running_a = 1'b1, running_b = 1'b1;

    initial begin
        #(10 * 1ps);
        for (int i = 0; i < 2; i++) begin
            if (stop_a_us[i] < 0) break;
            #((stop_a_us[i] * 1e6 - now_ps()) * 1ps);
            running_a = 1'b0;
            event_line($sformatf("clock_stop a"));
            if (start_a_us[i] < 0) break;
            #((start_a_us[i] * 1e6 - now_ps()) * 1ps);
            running_a = 1'b1;
            event_line($sformatf("clock_start a"));
        end
    end

    initial begin
        #(10 * 1ps);
        for (int i = 0; i < 2; i++) begin
            if (stop_b_us[i] < 0) break;
            #((stop_b_us[i] * 1e6 - now_ps()) * 1ps);
            running_b = 1'b0;
            event_line($sformatf("clock_stop b"));
            if (start_b_us[i] < 0) break;
            #((start_b_us[i] * 1e6 - now_ps()) * 1ps);
            running_b = 1'b1;
            event_line($sformatf("clock_start b"));
        end
    end

    // pps every PPS_SAMPLES samples of adc a's time, with one extra early edge if asked
    logic pps_in = 1'b0;

    initial begin
        real second_ps;
        #(10 * 1ps);
        second_ps = real'(`FRB_PPS_SAMPLES) * adc_a_period / 2.0;
        #((pps_first_us * 1e6 - now_ps()) * 1ps);
        forever begin
            pps_in = 1'b1;
            #(second_ps / 2.0 * 1ps);
            pps_in = 1'b0;
            #(second_ps / 2.0 * 1ps);
        end
    end

    initial begin
        #(10 * 1ps);
        if (pps_early_us >= 0) begin
            #((pps_early_us * 1e6 - now_ps()) * 1ps);
            pps_in = 1'b1;
            event_line("pps_early_sent");
            #(1000000 * 1ps);
            pps_in = 1'b0;
        end
    end

    // device and its surroundings
    wire [7:0]  adc_a_d, adc_b_d;
    wire        adc_a_frame, adc_a_clk, adc_b_frame, adc_b_clk;
    longint     sent_a, sent_b;
    bit         ended_a, ended_b;

    adc_driver #(.NAME("adc_a")) driver_a (
        .period_ps(adc_a_period), .running(running_a),
        .clk(adc_a_clk), .frame(adc_a_frame), .d(adc_a_d), .sent(sent_a), .ended(ended_a)
    );

    adc_driver #(.NAME("adc_b")) driver_b (
        .period_ps(adc_b_period), .running(running_b),
        .clk(adc_b_clk), .frame(adc_b_frame), .d(adc_b_d), .sent(sent_b), .ended(ended_b)
    );

    wire [19:0] sram_t_a, sram_b_a;
    wire [35:0] sram_t_dq, sram_b_dq;
    wire        sram_t_clk, sram_t_cen_n, sram_t_ce_n, sram_t_we_n, sram_t_oe_n;
    wire        sram_t_adv_ld_n, sram_t_zz;
    wire [3:0]  sram_t_bw_n, sram_b_bw_n;
    wire        sram_b_clk, sram_b_cen_n, sram_b_ce_n, sram_b_we_n, sram_b_oe_n;
    wire        sram_b_adv_ld_n, sram_b_zz;

    sram_model #(.NAME("sram_t")) sram_t (
        .clk(sram_t_clk), .cen_n(sram_t_cen_n), .ce_n(sram_t_ce_n), .we_n(sram_t_we_n),
        .bw_n(sram_t_bw_n), .oe_n(sram_t_oe_n), .adv_ld_n(sram_t_adv_ld_n), .zz(sram_t_zz),
        .a(sram_t_a), .dq(sram_t_dq)
    );

    sram_model #(.NAME("sram_b")) sram_b (
        .clk(sram_b_clk), .cen_n(sram_b_cen_n), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
        .bw_n(sram_b_bw_n), .oe_n(sram_b_oe_n), .adv_ld_n(sram_b_adv_ld_n), .zz(sram_b_zz),
        .a(sram_b_a), .dq(sram_b_dq)
    );

    wire       rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
    wire [3:0] rgmii_txd, rgmii_rxd;
    wire       phy_mdc, phy_mdio, phy_rst_n;
    int        phy_sent, phy_received, phy_bad;

    rgmii_phy #(.SEND_FILE("phy_send.txt"), .RECV_FILE("phy_recv.txt")) phy (
        .period_ps(phy_period), .release_reset(dut.sys_rst_root),
        .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
        .frames_sent(phy_sent), .frames_received(phy_received), .bad_frames(phy_bad)
    );

    frb_top dut (
        .adc_a_d(adc_a_d), .adc_a_frame(adc_a_frame), .adc_a_clk(adc_a_clk),
        .adc_b_d(adc_b_d), .adc_b_frame(adc_b_frame), .adc_b_clk(adc_b_clk),
        .sram_t_a(sram_t_a), .sram_t_dq(sram_t_dq), .sram_t_clk(sram_t_clk),
        .sram_t_cen_n(sram_t_cen_n), .sram_t_ce_n(sram_t_ce_n), .sram_t_we_n(sram_t_we_n),
        .sram_t_bw_n(sram_t_bw_n), .sram_t_oe_n(sram_t_oe_n), .sram_t_adv_ld_n(sram_t_adv_ld_n),
        .sram_t_zz(sram_t_zz),
        .sram_b_a(sram_b_a), .sram_b_dq(sram_b_dq), .sram_b_clk(sram_b_clk),
        .sram_b_cen_n(sram_b_cen_n), .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n),
        .sram_b_bw_n(sram_b_bw_n), .sram_b_oe_n(sram_b_oe_n), .sram_b_adv_ld_n(sram_b_adv_ld_n),
        .sram_b_zz(sram_b_zz),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
        .sim_sys_clk(sim_sys_clk), .sim_chan_clk(sim_chan_clk),
        .osc_25m(osc_25m), .pps_in(pps_in)
    );

`ifndef FRB_GATE
    // PHY reset against the lock, counted in oscillator edges. A drop of lock is made by
    // forcing the count of the simulation PLL to zero, which then locks again 16 cycles later.
    // The netlist of gate-smoke has neither net, so it goes without.
    longint osc_edges = 0;
    real    osc_edge_ps = -1.0;
    real    lock_drop_us[2], lock_drop_ns;

    initial begin
        lock_drop_us[0] = real_arg("lock_drop_us", -1.0);
        lock_drop_us[1] = real_arg("lock_drop2_us", -1.0);
        lock_drop_ns = real_arg("lock_drop_ns", 100.0);
        #(10 * 1ps);
        for (int i = 0; i < 2; i++) begin
            if (lock_drop_us[i] < 0) break;
            #((lock_drop_us[i] * 1e6 - now_ps()) * 1ps);
            force dut.u_clk.lock_count = 5'd0;
            #(lock_drop_ns * 1000.0 * 1ps);
            release dut.u_clk.lock_count;
        end
    end

    always @(posedge osc_25m) begin
        osc_edges++;
        osc_edge_ps = now_ps();
    end

    initial begin
        #(1 * 1ps);
        event_line($sformatf("phy_reset start %0d lock %0d", phy_rst_n, dut.pll_locked));
    end

    always @(dut.pll_locked)
        event_line($sformatf("pll_lock %0d osc %0d", dut.pll_locked, osc_edges));

    always @(phy_rst_n)
        event_line($sformatf("phy_reset %0d osc %0d on_edge %0d", phy_rst_n, osc_edges, now_ps() == osc_edge_ps));
`endif

    // power-up sram contents, loaded after the model has cleared its array
    localparam WORDS = (`FRB_NCHAN / 2) << (`FRB_RING_LOG2 - 2);
    logic [35:0] fill [0:WORDS-1];

    initial begin
        string path;
        #(1 * 1ps);
        if ($value$plusargs("sram_t=%s", path)) begin
            $readmemh(path, fill);
            for (int i = 0; i < WORDS; i++) sram_t.mem[i] = fill[i];
        end
        if ($value$plusargs("sram_b=%s", path)) begin
            $readmemh(path, fill);
            for (int i = 0; i < WORDS; i++) sram_b.mem[i] = fill[i];
        end
    end

    // output files
    int events_fd, joins_fd, norm_fd, norm_times_fd, sums_fd, cand_fd, raw_fd;

    task automatic open_files();
        events_fd = $fopen({out_dir, "/rtl_events.txt"}, "w");
        joins_fd = $fopen({out_dir, "/rtl_joins.txt"}, "w");
        norm_fd = $fopen({out_dir, "/rtl_normalized.txt"}, "w");
        norm_times_fd = $fopen({out_dir, "/rtl_normalized_times.txt"}, "w");
        sums_fd = $fopen({out_dir, "/rtl_sums.txt"}, "w");
        cand_fd = $fopen({out_dir, "/rtl_candidates.txt"}, "w");
        raw_fd = $fopen({out_dir, "/rtl_raw.txt"}, "w");
        if (events_fd == 0 || joins_fd == 0 || norm_fd == 0 || sums_fd == 0 || cand_fd == 0 || raw_fd == 0) begin
            $display("ERROR tb_top: cannot write into %s", out_dir);
            $fatal(1);
        end
    endtask

    function automatic void event_line(input string text);
        $fwrite(events_fd, "%0.3f %s\n", now_ps() / 1000.0, text);
        $fflush(events_fd);
    endfunction

    wire sys_clk = dut.sys_clk;
    wire chan_clk = dut.chan_clk;

    // reset changes of every domain
    logic [4:0] resets, resets_before = 5'h1f;
    string      domain_names [5] = '{"sys", "chan", "cap_a", "cap_b", "eth_rx"};

    assign resets = {dut.eth_rx_rst, dut.cap_b_rst, dut.cap_a_rst, dut.chan_rst, dut.sys_rst};

    always @(resets) begin
        for (int i = 0; i < 5; i++)
            if (resets[i] != resets_before[i])
                event_line($sformatf("reset %s %0d", domain_names[i], resets[i]));
        resets_before = resets;
    end

    // access offered in the first cycle after each release: data at the capture pins, a
    // capture fifo write for chan, a frame byte on the wire for sys and eth_rx
    logic        sys_rst_q = 1'b1, chan_rst_q = 1'b1, cap_a_rst_q = 1'b1, cap_b_rst_q = 1'b1;
    logic        eth_rx_rst_q = 1'b1;
    logic [31:0] written_before_reset = 32'd0;
    logic        sys_rst_q_ring = 1'b1;

    always @(posedge sys_clk) begin
        if (sys_rst_q && !dut.sys_rst)
            event_line($sformatf("first_cycle sys access %0d fifo_write %0d written %0d", rgmii_rx_ctl,
                                 dut.u_eth.fifo_we, written_before_reset));
        if (!dut.sys_rst)
            written_before_reset <= dut.u_ring.ring_written;
        sys_rst_q <= dut.sys_rst;
    end

    // the capture writes two words in three cycles, so its first two cycles are logged
    int chan_cycles = 2;

    always @(posedge adc_a_clk) begin
        if (chan_rst_q && !dut.chan_rst)
            chan_cycles = 0;
        if (chan_cycles < 2) begin
            chan_cycles++;
            if (dut.u_cap_a.write || chan_cycles == 2)
                event_line($sformatf("first_cycle chan access %0d cycle %0d", dut.u_cap_a.write, chan_cycles));
            if (dut.u_cap_a.write)
                chan_cycles = 2;
        end
        chan_rst_q <= dut.chan_rst;
        if (cap_a_rst_q && !dut.cap_a_rst)
            event_line($sformatf("first_cycle cap_a access %0d", running_a));
        cap_a_rst_q <= dut.cap_a_rst;
    end

    always @(posedge adc_b_clk) begin
        if (cap_b_rst_q && !dut.cap_b_rst)
            event_line($sformatf("first_cycle cap_b access %0d", running_b));
        cap_b_rst_q <= dut.cap_b_rst;
    end

    always @(posedge rgmii_rxc) begin
        if (eth_rx_rst_q && !dut.eth_rx_rst)
            event_line($sformatf("first_cycle eth_rx access %0d", rgmii_rx_ctl));
        eth_rx_rst_q <= dut.eth_rx_rst;
    end

    // end of every frame the phy sends
    always @(phy_sent)
        event_line($sformatf("phy_frame_end %0d", phy_sent));

    // joins, with the first words of each joining polarization. A chan reset is written with
    // the count of the first word after it and the count that was due, and a count restore
    // as a jump, whose gap word is no leave.
    bit        was_present [2];
    int        head_left [2];
    string     head_text [2];
    longint    head_count [2];
    logic [63:0] last_n;
    bit        any_word = 1'b0, chan_restart = 1'b0;

    always @(posedge chan_clk) begin
        if (dut.chan_rst && any_word)
            chan_restart = 1'b1;
        if (dut.u_join.word_valid) begin
            logic [23:0] words [2];
            bit          present [2];
            bit          joined [2];
            bit          jumped;
            words[0] = dut.u_join.word_a;
            words[1] = dut.u_join.word_b;
            present[0] = dut.u_join.present_a;
            present[1] = dut.u_join.present_b;
            joined[0] = dut.u_join.join_valid && dut.u_join.join_pol[0];
            joined[1] = dut.u_join.join_valid && dut.u_join.join_pol[1];

            jumped = 1'b0;
            if (chan_restart) begin
                $fwrite(joins_fd, "chan_reset %0d %0d\n", dut.u_join.word_n, last_n + 3);
                event_line($sformatf("chan_restart %0d %0d", dut.u_join.word_n, last_n + 3));
                chan_restart = 1'b0;
                was_present[0] = 1'b0;
                was_present[1] = 1'b0;
                head_left[0] = 0;
                head_left[1] = 0;
            end else if (any_word && dut.u_join.word_n != last_n + 3) begin
                $fwrite(joins_fd, "jump %0d %0d\n", last_n + 3, dut.u_join.word_n);
                event_line($sformatf("count_step %0d %0d", last_n + 3, dut.u_join.word_n));
                jumped = 1'b1;
            end
            last_n = dut.u_join.word_n;
            any_word = 1'b1;

            for (int p = 0; p < 2; p++) begin
                if (jumped)
                    continue;
                if (joined[p]) begin
                    head_left[p] = head_words;
                    head_count[p] = dut.u_join.word_n;
                    head_text[p] = "";
                end else if (was_present[p] && !present[p]) begin
                    $fwrite(joins_fd, "leave %0d %s\n", dut.u_join.word_n, p != 0 ? "b" : "a");
                end
                if (head_left[p] > 0 && present[p]) begin
                    head_text[p] = {head_text[p], $sformatf("%02x%02x%02x", words[p][7:0],
                                                             words[p][15:8], words[p][23:16])};
                    head_left[p]--;
                    if (head_left[p] == 0)
                        $fwrite(joins_fd, "join %0d %s %s\n", head_count[p], p != 0 ? "b" : "a", head_text[p]);
                end
                was_present[p] = present[p];
            end
            $fflush(joins_fd);
        end
    end

    // normalized samples with the mode each one was formed in
    byte         spectrum [256];
    int          filled = 0;
    logic [1:0]  mode_of [int unsigned];

    longint      sys_cycles = 0;
    logic [4:0]  shift_written_q = `FRB_NORM_SHIFT;

    always @(posedge sys_clk) begin
        sys_cycles++;
        if (dut.u_norm.mode_valid) begin
            mode_of[dut.u_norm.mode_j] = dut.u_norm.mode;
            event_line($sformatf("spectrum %0d mode %0d cycle %0d", dut.u_norm.mode_j, dut.u_norm.mode, sys_cycles));
        end

`ifndef FRB_GATE
        // the written copy of NORM_SHIFT, seen in the cycle after the write
        if (!dut.sys_rst && dut.u_eth.registers.norm_shift_written != shift_written_q)
            event_line($sformatf("shift_written %0d cycle %0d", dut.u_eth.registers.norm_shift_written, sys_cycles));
        shift_written_q <= dut.u_eth.registers.norm_shift_written;
`endif

        // a sys reset drops the spectrum in progress
        if (dut.sys_rst)
            filled = 0;

        // an entry on the wire when the reset starts is dropped by the ring writer's input
        if (dut.u_norm.norm_valid && !dut.sys_rst) begin
            if (dut.u_norm.norm_k != 8'(filled)) begin
                $display("ERROR tb_top: normalized channel %0d where %0d was due", dut.u_norm.norm_k, filled);
                event_line("error normalized channel order");
            end
            spectrum[filled % 256] = dut.u_norm.norm_x;
            filled++;
            if (filled == 256) begin
                string   line;
                byte     code;
                code = "?";
                if (mode_of.exists(dut.u_norm.norm_j))
                    case (mode_of[dut.u_norm.norm_j])
                        2'd1: code = "d";
                        2'd2: code = "a";
                        2'd3: code = "b";
                        default: code = "n";
                    endcase
                line = $sformatf("%0d %c %0d %0d ", dut.u_norm.norm_j, code, dut.u_norm.norm_degraded,
                                 dut.u_norm.norm_warm);
                for (int k = 0; k < 256; k++) line = {line, $sformatf("%02x", spectrum[k])};
                $fwrite(norm_fd, "%s\n", line);
                $fflush(norm_fd);
                $fwrite(norm_times_fd, "%0d %0.3f\n", dut.u_norm.norm_j, now_ps() / 1000.0);
                filled = 0;
            end
        end
    end

    // sums of the chosen trials, a line per trial as the model writes them
    bit     keep_trial [int];
    string  sum_line;
    bit     sum_open = 1'b0;

    initial begin
        string list;
        int    value, position;
        if ($value$plusargs("trials=%s", list)) begin
            position = 0;
            while (position < list.len()) begin
                value = 0;
                while (position < list.len() && list[position] != ",") begin
                    value = value * 10 + int'(list[position]) - int'("0");
                    position++;
                end
                keep_trial[value] = 1'b1;
                position++;
            end
        end
    end

    logic sys_rst_seen = 1'b1;

    always @(posedge sys_clk) begin
        if (dut.sys_rst && !sys_rst_seen) begin
            $fwrite(sums_fd, "reset sys\n");
            $fwrite(cand_fd, "reset sys\n");
            $fwrite(raw_fd, "reset sys\n");
            sum_open = 1'b0;
        end
        sys_rst_seen <= dut.sys_rst;
        if (dut.u_engine.g_valid && keep_trial.exists(int'(dut.u_engine.g_d))) begin
            if (dut.u_engine.g_first) begin
                sum_line = $sformatf("%0d %0d", dut.u_engine.g_t0, dut.u_engine.g_d);
                sum_open = 1'b1;
            end
            for (int i = 0; i < 4; i++)
                sum_line = {sum_line, $sformatf(" %0d", dut.u_engine.g_sum[16 * i +: 16])};
            if (dut.u_engine.g_last && sum_open) begin
                $fwrite(sums_fd, "%s\n", sum_line);
                $fflush(sums_fd);
                sum_open = 1'b0;
            end
        end
    end

    // cycles the engine waited for a credit of the boxcar unit, counted apart when the sifter
    // held the boxcar unit's output within the last 32 cycles, and the largest gap inside a
    // trial without waits. a wait shows at the engine's output 19 cycles later
    longint group_holds = 0, sifter_holds = 0, group_gap = 0, since_group = 0, since_sifter = 1000;
    bit     in_trial = 1'b0, held = 1'b0;
    bit [18:0] waited = '0;

    always @(posedge sys_clk) begin
        since_sifter++;
        if (dut.u_boxcar.result_valid && !dut.u_boxcar.raw_room)
            since_sifter = 0;
        if (dut.u_engine.waiting) begin
            if (since_sifter <= 32)
                sifter_holds++;
            else
                group_holds++;
        end
        waited = {waited[17:0], dut.u_engine.waiting};
        if (waited[18])
            held = 1'b1;
        if (dut.u_engine.g_valid) begin
            if (in_trial && !held && !dut.u_engine.g_first && since_group > group_gap)
                group_gap = since_group;
            in_trial = !dut.u_engine.g_last;
            since_group = 0;
            held = 1'b0;
        end
        since_group++;
    end

    // raw candidates as the boxcar unit gives them, in the model's format
    always @(posedge sys_clk) begin
        if (dut.u_boxcar.raw_valid)
            for (int i = 0; i < 4; i++)
                if (dut.u_boxcar.raw_hit[i])
                    $fwrite(raw_fd, "%0d %0d %0d %0d %0d\n", dut.u_boxcar.raw_t0, dut.u_boxcar.raw_d,
                            dut.u_boxcar.raw_t + 32'(i), dut.u_boxcar.raw_wcode[3 * i +: 3],
                            $signed(dut.u_boxcar.raw_snr[16 * i +: 16]));
    end

    // released candidates as the sifter gives them
    always @(posedge sys_clk) begin
        if (dut.u_sifter.cand_valid) begin
            $fwrite(cand_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", dut.u_sifter.cand_d,
                    dut.u_sifter.cand_t, dut.u_sifter.cand_wcode, $signed(dut.u_sifter.cand_snr),
                    dut.u_sifter.cand_dlo, dut.u_sifter.cand_dhi, dut.u_sifter.cand_tlo,
                    dut.u_sifter.cand_thi, dut.u_sifter.cand_count, dut.u_sifter.cand_flags);
            $fflush(cand_fd);
        end
    end

`ifndef FRB_GATE
    // releases that find no credit toward the cutout reader, numbered among every release of
    // the sifter since the last sys reset, and candidates whose cutout the reader skips. The
    // netlist of gate-smoke keeps none of these nets, so it goes without, and a drop or a skip
    // there would show as a difference from the model.
    int release_count = 0;

    always @(posedge sys_clk) begin
        if (dut.sys_rst) begin
            release_count = 0;
        end else begin
            // state RELEASE_WAIT of sifter
            if (dut.u_sifter.state == 4'd11 && dut.u_sifter.release_now) begin
                if (!dut.u_sifter.cand_room) begin
                    logic [183:0] row;
                    row = dut.u_sifter.cand_out.in_data;
                    event_line($sformatf("release_drop %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", release_count,
                                         row[183:169], row[138:107], row[42:40], $signed(row[39:24]),
                                         row[168:154], row[153:139], row[106:75], row[74:43], row[23:8],
                                         row[7:0]));
                end
                release_count++;
            end
            if (dut.u_cutout.cand_take && dut.u_cutout.queue_full)
                event_line($sformatf("cutout_skip %0d", dut.u_cutout.cand_number));
        end
    end

    // the raw-candidate bucket after the addition at each block's first group, and the most
    // cluster entries in use while the sifter works on each block
    bit          bucket_added = 1'b0;
    logic [31:0] bucket_t0, used_t0;
    int          used_most = 0;

    always @(posedge sys_clk) begin
        if (dut.sys_rst) begin
            bucket_added <= 1'b0;
            used_most = 0;
        end else begin
            if (bucket_added)
                event_line($sformatf("bucket %0d %0d", bucket_t0, dut.u_boxcar.allowed));
            bucket_added <= dut.u_boxcar.pass_take && dut.u_boxcar.pass_head[2];
            bucket_t0 <= dut.u_boxcar.pass_head[34:3];

            // sifter states IDLE and DONE
            if (dut.u_sifter.state == 4'd0 && dut.u_sifter.head_valid && dut.u_sifter.head_block_start) begin
                used_t0 = dut.u_sifter.head_t0;
                used_most = 0;
            end
            if ($countones(dut.u_sifter.used) > used_most)
                used_most = $countones(dut.u_sifter.used);
            if (dut.u_sifter.state == 4'd12 && dut.u_sifter.record_block_end)
                event_line($sformatf("sifter_used %0d %0d", used_t0, used_most));
        end
    end
`endif

    // time base, ring status and modes as they change
    logic        armed_q = 1'b0, invalid_q = 1'b0, stopped_q = 1'b0;
    logic [31:0] edges_q = 32'd0, valid_from_q = 32'd0;
    logic [15:0] early_q = 16'd0, late_q = 16'd0;
    logic        mode_known = 1'b0;
    logic [1:0]  mode_q = 2'd0;
    logic [4:0]  shift_q = 5'(`FRB_NORM_SHIFT);

    always @(posedge sys_clk) begin
        if (dut.u_time.sys_armed != armed_q || dut.u_time.sys_time_invalid != invalid_q ||
            dut.u_time.sys_stopped != stopped_q)
            event_line($sformatf("time armed %0d invalid %0d stopped %0d origin %0d",
                                 dut.u_time.sys_armed, dut.u_time.sys_time_invalid,
                                 dut.u_time.sys_stopped, dut.u_time.sys_origin));
        armed_q <= dut.u_time.sys_armed;
        invalid_q <= dut.u_time.sys_time_invalid;
        stopped_q <= dut.u_time.sys_stopped;

        if (dut.u_time.sys_pps_edges != edges_q || dut.u_time.sys_pps_early != early_q ||
            dut.u_time.sys_pps_late != late_q)
            event_line($sformatf("pps edges %0d offset %0d early %0d late %0d",
                                 dut.u_time.sys_pps_edges, $signed(dut.u_time.sys_pps_offset),
                                 dut.u_time.sys_pps_early, dut.u_time.sys_pps_late));
        edges_q <= dut.u_time.sys_pps_edges;
        early_q <= dut.u_time.sys_pps_early;
        late_q <= dut.u_time.sys_pps_late;

        if (dut.u_time.sys_jump_valid)
            event_line($sformatf("jump %0d", $signed(dut.u_time.sys_jump)));

        if (dut.u_ring.valid_from != valid_from_q)
            event_line($sformatf("valid_from %0d written %0d any %0d", dut.u_ring.valid_from,
                                 dut.u_ring.ring_written, dut.u_ring.ring_any));
        valid_from_q <= dut.u_ring.valid_from;

        if (dut.u_norm.mode_valid && (!mode_known || dut.u_norm.mode != mode_q)) begin
            event_line($sformatf("mode %0d j %0d warm %0d", dut.u_norm.mode, dut.u_norm.mode_j,
                                 dut.u_norm.mode_warm));
            mode_known <= 1'b1;
            mode_q <= dut.u_norm.mode;
        end

        if (dut.sys_rst)
            shift_q <= 5'(`FRB_NORM_SHIFT);
        else if (dut.u_norm.mode_valid && dut.u_norm.mode_shift != shift_q) begin
            event_line($sformatf("norm_shift %0d j %0d", dut.u_norm.mode_shift, dut.u_norm.mode_j));
            shift_q <= dut.u_norm.mode_shift;
        end
    end

    // block starts, with the engine's sram reads granted since the one before
    longint engine_reads = 0, engine_reads_block = 0;

    always @(posedge sys_clk) begin
        if (dut.sys_rst) begin
            engine_reads_block = 0;
        end else begin
            if (dut.u_engine.block_start) begin
                event_line($sformatf("block_reads %0d reads %0d", dut.u_engine.g_t0, engine_reads_block));
                engine_reads_block = 0;
            end
            if (dut.u_engine.top_req && dut.u_engine.top_gnt && !dut.u_engine.top_we) begin
                engine_reads++;
                engine_reads_block++;
            end
        end
    end

    // time state of each candidate as the packetizer takes it: the invalid flag in the cycle
    // of the take, the origin in the cycle after, when the timestamp is formed
    bit          cand_taken = 1'b0;
    logic [31:0] cand_taken_number;
    bit          cand_taken_invalid;

    always @(posedge sys_clk) begin
        if (cand_taken)
            event_line($sformatf("cand_take %0d invalid %0d origin %0d", cand_taken_number, cand_taken_invalid,
                                 dut.u_eth.packets.time_origin));
        cand_taken <= dut.u_eth.packets.loading[0];
        cand_taken_number <= dut.u_eth.packets.record_number;
        cand_taken_invalid <= dut.u_eth.packets.time_invalid;
    end

    // each new valid-from index with the position of the cutout reader, so that the model can
    // mark the words that the reader checks after the change. The position is the cutout,
    // the channel and the word that come back next. Between cutouts it is the head of the
    // cutout queue, or with the queue empty the next candidate, since a candidate without a
    // cutout has no words to mark.
    logic [31:0] reader_valid_from = 32'd0;

    always @(posedge sys_clk) begin
        if (!dut.sys_rst && dut.u_ring.valid_from != reader_valid_from) begin
            logic [31:0] number, next_number;
            int          channel, word;
            number = dut.u_cutout.cutout_number;
            next_number = dut.u_cutout.queue_empty ? dut.u_cutout.cand_number : dut.u_cutout.head[81:50];
            channel = int'(dut.u_cutout.channel);
            word = 0;
            // states of cutout_reader: IDLE, POP, FETCH, the lookup of the next channel, HANDOFF
            case (dut.u_cutout.state)
                4'd0, 4'd1: begin
                    number = next_number;
                    channel = 255;
                end
                4'd7: word = int'(dut.u_cutout.returned);
                4'd3, 4'd4, 4'd5, 4'd6, 4'd10: ;
                4'd8:
                    if (channel == 0) begin
                        number = next_number;
                        channel = 255;
                    end else begin
                        channel = channel - 1;
                    end
                default: channel = 255;
            endcase
            event_line($sformatf("reader_view %0d %0d %0d %0d", number, channel, word, dut.u_ring.valid_from));
        end
        reader_valid_from <= dut.sys_rst ? 32'd0 : dut.u_ring.valid_from;
    end

    // first and last groups of each block at the engine output and each new written index
    logic [31:0] block_written_q = 32'd0;

    always @(posedge sys_clk) begin
        if (!dut.sys_rst && dut.u_engine.g_valid && dut.u_engine.g_first && dut.u_engine.g_d == 15'd0)
            event_line($sformatf("block_start %0d written %0d", dut.u_engine.g_t0, dut.u_ring.ring_written));
        if (!dut.sys_rst && dut.u_engine.g_valid && dut.u_engine.g_block_last)
            event_line($sformatf("block_end %0d", dut.u_engine.g_t0));
        if (!dut.sys_rst && dut.u_ring.ring_any && dut.u_ring.ring_written != block_written_q)
            event_line($sformatf("ring_written %0d", dut.u_ring.ring_written));
        block_written_q <= dut.sys_rst ? 32'd0 : dut.u_ring.ring_written;
    end

`ifndef FRB_GATE
    // search settings of each block as the sifter takes its start: the threshold and widths
    // that the boxcar unit took at the block's first group, and the trial gap. The netlist
    // of gate-smoke keeps none of these nets, so there the model keeps the scenario's settings.
    always @(posedge sys_clk) begin
        if (!dut.sys_rst && dut.u_sifter.state == 4'd0 && dut.u_sifter.head_valid &&
            dut.u_sifter.head_block_start) begin
            string widths;
            widths = "";
            for (int code = 0; code < 7; code++)
                widths = {widths, $sformatf(" %0d", $signed(dut.u_boxcar.block_k[18*code +: 18]))};
            event_line($sformatf("block_settings %0d %0d %0d%s", dut.u_sifter.head_t0,
                                 $signed(dut.u_boxcar.block_threshold), dut.u_sifter.gap_in, widths));
        end
    end
`endif

    // commits that take a count restore as a jump of the written index
    always @(posedge sys_clk) begin
        if (!dut.sys_rst && dut.u_ring.commit && dut.u_ring.jump_pending)
            event_line($sformatf("ring_jump %0d", dut.u_ring.close_j));
    end

    // channels of each sample that reached the sram, kept for the samples around a sys reset,
    // which may cut a sample short. A slot is cleared four samples ahead of the writer.
    localparam RING_SAMPLES = 1 << `FRB_RING_LOG2;
    localparam WORD_BITS = `FRB_RING_LOG2 - 2;
    logic [255:0] reached [RING_SAMPLES];
    logic [31:0]  reset_written = 32'd0, latest_written = 32'd0;
    int           reset_wait = -1;

    // the reset clears ring_written in the step it is asserted, so the last value is kept here
    always @(dut.u_ring.ring_written or dut.u_ring.ring_any)
        if (!dut.sys_rst && dut.u_ring.ring_any)
            latest_written = dut.u_ring.ring_written;

    initial
        for (int i = 0; i < RING_SAMPLES; i++) reached[i] = '0;

    task automatic note_write(input int device, input logic [19:0] address, input logic [3:0] lanes);
        for (int lane = 0; lane < 4; lane++)
            if (lanes[lane])
                reached[((int'(address) & ((1 << WORD_BITS) - 1)) << 2) | lane]
                       [((int'(address) >> WORD_BITS) << 1) | device] = 1'b1;
    endtask

    always @(posedge sram_t_clk)
        if (sram_t.cmd2_valid && sram_t.cmd2_write)
            note_write(0, 20'(sram_t.cmd2_addr), sram_t.cmd2_bw);

    always @(posedge sram_b_clk)
        if (sram_b.cmd2_valid && sram_b.cmd2_write)
            note_write(1, 20'(sram_b.cmd2_addr), sram_b.cmd2_bw);

    always @(posedge sys_clk) begin
        if (!dut.sys_rst && dut.u_ring.ring_any)
            reached[(int'(dut.u_ring.ring_written) + 4) % RING_SAMPLES] <= '0;
        if (dut.sys_rst && sys_rst_q_ring == 1'b0) begin
            reset_written = latest_written;
            reset_wait = 16;
        end
        sys_rst_q_ring <= dut.sys_rst;
        if (reset_wait > 0 && !dut.sys_rst)
            reset_wait--;
        if (reset_wait == 0) begin
            string line;
            line = $sformatf("sys_ring %0d", reset_written);
            for (int j = -1; j <= 2; j++)
                line = {line, $sformatf(" %0d %064x", int'(reset_written) + j,
                                        reached[(int'(reset_written) + j + RING_SAMPLES) % RING_SAMPLES])};
            event_line(line);
            reset_wait = -1;
        end
    end

    // planted parity error: one stored parity bit inverted once the ring has written sample J
    int  parity_sample = -1, parity_device, parity_address, parity_lane;
    bit  parity_done = 1'b0;

    initial begin
        string text;
        if ($value$plusargs("parity=%s", text))
            void'($sscanf(text, "%d,%d,%d,%d", parity_sample, parity_device, parity_address, parity_lane));
    end

    // on the falling edge, so the flip never meets a write of the sram model in the same step
    always @(negedge sys_clk) begin
        if (parity_sample >= 0 && !parity_done && dut.u_ring.ring_any &&
            dut.u_ring.ring_written == 32'(parity_sample)) begin
            if (parity_device == 0)
                sram_t.mem[parity_address][9 * parity_lane + 8] = ~sram_t.mem[parity_address][9 * parity_lane + 8];
            else
                sram_b.mem[parity_address][9 * parity_lane + 8] = ~sram_b.mem[parity_address][9 * parity_lane + 8];
            parity_done = 1'b1;
            event_line($sformatf("parity_planted %0d %0d %0d %0d", parity_sample, parity_device,
                                 parity_address, parity_lane));
        end
    end

    // ring contents at the end, for a check of the ring writer against the normalized samples
    task automatic dump_sram();
        int fd;
        fd = $fopen({out_dir, "/rtl_sram.txt"}, "w");
        for (int i = 0; i < WORDS; i++) $fwrite(fd, "%09x %09x\n", sram_t.mem[i], sram_b.mem[i]);
        $fclose(fd);
    endtask

    // end of the run
    initial begin
        #(10 * 1ps);
        #((run_us * 1e6 - now_ps()) * 1ps);
        event_line($sformatf("groups holds %0d gap %0d sifter_holds %0d", group_holds, group_gap, sifter_holds));
        event_line($sformatf("end sent_a %0d sent_b %0d ended_a %0d ended_b %0d phy_sent %0d phy_received %0d phy_bad %0d sram_errors %0d parity_done %0d engine_reads %0d",
                             sent_a, sent_b, ended_a, ended_b, phy_sent, phy_received, phy_bad,
                             sram_t.errors + sram_b.errors, parity_done, engine_reads));
        dump_sram();
        $fclose(events_fd);
        $fclose(joins_fd);
        $fclose(norm_fd);
        $fclose(norm_times_fd);
        $fclose(sums_fd);
        $fclose(cand_fd);
        $fclose(raw_fd);
        $finish;
    end

endmodule
