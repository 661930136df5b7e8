`timescale 1ps / 1fs
`default_nettype none
`include "frb_config.vh"

module chain_full;

    import "DPI-C" function real chain_setup(input longint seed, input real sigma, input real dm, input real arrival,
                                             input real width_ms, input real snr);
    import "DPI-C" function void chain_gain(input int pol, input longint at, input real gain);
    import "DPI-C" function byte chain_code(input int pol, input longint n);
    import "DPI-C" function longint chain_find(input int pol, input longint first, input longint last,
                                               input bit [191:0] head);
    import "DPI-C" function real chain_wall_seconds();

    localparam integer INT_LOG2 = `FRB_INT_LOG2;
    localparam integer WARM = `FRB_WARM;
    localparam integer TBLOCK = `FRB_TBLOCK;
    localparam real SAMPLE_PS = 3200.0;
    localparam real SYS_HALF_PS = 4000.0;
    localparam real CHAN_HALF_PS = 3500000.0 / 750.0;
    localparam real INTEGRATION_PS = 65536.0 * SAMPLE_PS;

    // run settings
    longint seed = 2026;
    real    snr = 40.0;
    real    dm = 995.0;
    real    width_ms = 1.0;
    real    arrival = -1.0;
    integer block_offset = 470;
    real    latency_limit_ms = 500.0;
    real    resume_limit_ms = 10.0;
    real    give_up_ms = 600.0;
    real    off_ms = 50.0;
    bit     both = 1'b0;
    real    b_stop_us = 100.0;
    real    b_return_ms = 5.0;
    real    restore_edge_ms = 2.0;
    real    stop_after_ms = 5.0;
    real    return_gain = 1.25;
    real    max_ms = 4600.0;
    real    adc_start_ps = 96000.0;
    real    pps_first_us = 500.0;
    string  frames_path = "";

    integer errors = 0;
    integer missed = 0;
    real    stop_ps = -1.0;

    function automatic real now_ps();
        return $realtime / 1ps;
    endfunction

    function automatic real ms(input real time_ps);
        return time_ps * 1.0e-9;
    endfunction

    function automatic real us(input real time_ps);
        return time_ps * 1.0e-6;
    endfunction

    task automatic report(input string name, input real value, input real target, input string unit);
        bit ok;
        ok = value <= target;
        $display("RATE %-44s %16.9g <= %-14.9g %-6s %s", name, value, target, unit, ok ? "met" : "MISSED");
        if (!ok)
            missed = missed + 1;
    endtask

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR %.3f us: %s", us(now_ps()), what);
    endtask

    // clocks; rgmii_rxc runs in phase with sys, so it adds no simulation steps of its own
    logic sim_sys_clk = 1'b0;
    logic sim_chan_clk = 1'b0;

    initial forever #(SYS_HALF_PS * 1ps) sim_sys_clk = ~sim_sys_clk;

    initial begin
        #(2411 * 1ps);
        forever #(CHAN_HALF_PS * 1ps) sim_chan_clk = ~sim_chan_clk;
    end

    // Both ADCs run in one loop and in phase, and each bit changes in the step of the edge that
    // takes it, which Verilator orders before the capture. That saves three quarters of the ADC
    // steps of the simulation. Sample n is taken at adc_start_ps + n * 3.2 ns. A stopped clock
    // rests low while the sampling reference keeps counting, so the codes of a stop are skipped.
    logic [7:0] adc_d [2];
    logic       adc_frame [2];
    logic       adc_clk [2];
    bit         running [2];
    longint     sample_n = 0;
    real        first_edge [2];

    initial begin
        for (int p = 0; p < 2; p++) begin
            adc_d[p] = 8'd0;
            adc_frame[p] = 1'b0;
            adc_clk[p] = 1'b0;
            running[p] = 1'b1;
            first_edge[p] = -1.0;
        end
    end

    task automatic drive_adcs();
        #(adc_start_ps * 1ps);
        forever begin
            for (int p = 0; p < 2; p++)
                if (running[p]) begin
                    adc_d[p] = chain_code(p, sample_n);
                    adc_frame[p] = 1'b1;
                    adc_clk[p] = 1'b1;
                    if (first_edge[p] < 0.0)
                        first_edge[p] = now_ps();
                end
            #(SAMPLE_PS * 1ps);
            for (int p = 0; p < 2; p++) begin
                if (running[p]) begin
                    adc_d[p] = chain_code(p, sample_n + 1);
                    adc_frame[p] = 1'b0;
                end
                adc_clk[p] = 1'b0;
            end
            #(SAMPLE_PS * 1ps);
            sample_n += 2;
        end
    endtask

    function automatic real sample_ps(input real n);
        return adc_start_ps + n * SAMPLE_PS;
    endfunction

    // PPS once a second of ADC time, high for 100 us
    localparam real PPS_HIGH_PS = 100.0e6;

    logic   pps_in = 1'b0;
    integer pps_driven = 0;
    longint pps_last_index = -1;

    task automatic pps_edge();
        pps_in = 1'b1;
        pps_driven += 1;
        pps_last_index = sample_n;
        #(PPS_HIGH_PS * 1ps);
        pps_in = 1'b0;
    endtask

    task automatic drive_pps();
        #(pps_first_us * 1.0e6 * 1ps);
        forever begin
            pps_edge();
            #((1.0e12 - PPS_HIGH_PS) * 1ps);
        end
    endtask

    // register requests, each line "<start in ns> <frame bytes in hex>" without preamble or FCS.
    // A nibble changes 2 ns before the clock edge that takes it.
    logic       rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = 4'h0;
    integer     frames_sent = 0;

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] result;
        result = crc ^ {24'd0, value};
        for (int k = 0; k < 8; k++)
            result = result[0] ? (result >> 1) ^ 32'hEDB88320 : (result >> 1);
        return result;
    endfunction

    task automatic send_byte(input logic [7:0] value);
        @(negedge sim_sys_clk);
        #(2000 * 1ps);
        rgmii_rxd = value[3:0];
        rgmii_rx_ctl = 1'b1;
        @(posedge sim_sys_clk);
        #(2000 * 1ps);
        rgmii_rxd = value[7:4];
    endtask

    task automatic send_frames();
        integer fd, count;
        real    start_ns;
        string  text;
        if (frames_path == "")
            return;
        fd = $fopen(frames_path, "r");
        if (fd == 0) begin
            fail($sformatf("cannot read %s", frames_path));
            return;
        end
        while (!$feof(fd)) begin
            logic [7:0]  frame [$];
            logic [31:0] crc;
            count = $fscanf(fd, "%f %s\n", start_ns, text);
            if (count != 2)
                break;
            for (int i = 0; i + 1 < text.len(); i += 2)
                frame.push_back(8'(text.substr(i, i + 1).atohex()));
            if (start_ns * 1000.0 > now_ps())
                #((start_ns * 1000.0 - now_ps()) * 1ps);
            for (int i = 0; i < 7; i++)
                send_byte(8'h55);
            send_byte(8'hD5);
            crc = 32'hFFFFFFFF;
            foreach (frame[i]) begin
                send_byte(frame[i]);
                crc = crc_step(crc, frame[i]);
            end
            crc = ~crc;
            for (int i = 0; i < 4; i++)
                send_byte(crc[8 * i +: 8]);
            @(negedge sim_sys_clk);
            #(2000 * 1ps);
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd = 4'h0;
            frames_sent += 1;
        end
        $fclose(fd);
    endtask

    // device, SRAM devices and the PHY side
    wire [19:0] sram_t_a, sram_b_a;
    wire [35:0] sram_t_dq, sram_b_dq;
    wire        sram_t_clk, sram_t_cen_n, sram_t_ce_n, sram_t_we_n, sram_t_oe_n, sram_t_adv_ld_n, sram_t_zz;
    wire        sram_b_clk, sram_b_cen_n, sram_b_ce_n, sram_b_we_n, sram_b_oe_n, sram_b_adv_ld_n, sram_b_zz;
    wire [3:0]  sram_t_bw_n, sram_b_bw_n;

    sram_model #(.NAME("sram_t")) sram_t (
        .clk(sram_t_clk), .cen_n(sram_t_cen_n), .ce_n(sram_t_ce_n), .we_n(sram_t_we_n),
        .bw_n(sram_t_bw_n), .oe_n(sram_t_oe_n), .adv_ld_n(sram_t_adv_ld_n), .zz(sram_t_zz),
        .a(sram_t_a), .dq(sram_t_dq)
    );

    sram_model #(.NAME("sram_b"), .SALT(1)) sram_b (
        .clk(sram_b_clk), .cen_n(sram_b_cen_n), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
        .bw_n(sram_b_bw_n), .oe_n(sram_b_oe_n), .adv_ld_n(sram_b_adv_ld_n), .zz(sram_b_zz),
        .a(sram_b_a), .dq(sram_b_dq)
    );

    wire       rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       phy_mdc, phy_mdio, phy_rst_n;
    wire       rgmii_rxc = sim_sys_clk;

    frb_top dut (
        .adc_a_d(adc_d[0]), .adc_a_frame(adc_frame[0]), .adc_a_clk(adc_clk[0]),
        .adc_b_d(adc_d[1]), .adc_b_frame(adc_frame[1]), .adc_b_clk(adc_clk[1]),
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
        .osc_25m(1'b0), .pps_in(pps_in)
    );

    wire sys_clk = dut.sys_clk;
    wire chan_clk = dut.chan_clk;

    // ADC index of the device's sample count, from the first words of each polarization's
    // first join found in the codes
    longint     offset [2] = '{-1, -1};
    longint     offset_back = -1;
    longint     head_count [2];
    bit [191:0] head [2];
    integer     head_words [2] = '{-1, -1};
    bit         head_wanted [2] = '{1'b1, 1'b1};

    always @(posedge chan_clk) begin
        if (dut.u_join.word_valid)
            for (int p = 0; p < 2; p++) begin
                if (head_words[p] < 0 && head_wanted[p] && dut.u_join.join_valid && dut.u_join.join_pol[p]) begin
                    head_wanted[p] = 1'b0;
                    head_words[p] = 0;
                    head_count[p] = longint'(dut.u_join.word_n);
                end
                if (head_words[p] >= 0 && head_words[p] < 8 && (p == 0 ? dut.u_join.present_a : dut.u_join.present_b)) begin
                    head[p][24 * head_words[p] +: 24] = p == 0 ? dut.u_join.word_a : dut.u_join.word_b;
                    head_words[p] += 1;
                    if (head_words[p] == 8) begin
                        longint index;
                        index = chain_find(p, sample_n - 20000, sample_n, head[p]);
                        if (index < 0)
                            fail($sformatf("first words of polarization %0d found %0s in the codes", p,
                                           index == -1 ? "nowhere" : "more than once"));
                        else if (offset[p] >= 0)
                            offset_back = index - head_count[p];
                        else
                            offset[p] = index - head_count[p];
                        if (offset_back < 0)
                            $display("chain_full: polarization %0d joined at count %0d, ADC sample %0d, offset %0d", p,
                                     head_count[p], index, offset[p]);
                        else
                            $display("chain_full: polarization %0d back at count %0d, ADC sample %0d, offset %0d", p,
                                     head_count[p], index, offset_back);
                        head_words[p] = -1;
                    end
                end
            end
    end

    // integrated sample j of the device covers ADC samples offset + 65536 j onward
    function automatic real integration_end_ps(input longint j);
        return sample_ps(real'(offset[0]) + real'((j + 1) << INT_LOG2));
    endfunction

    // time base
    bit     armed_seen = 1'b0;
    real    armed_ps = -1.0;
    real    pps_ps = -1.0;
    longint pps_index = -1;

    // the arm request goes out well before the first edge, which then sets the origin
    always @(posedge pps_in) begin
        if (pps_index < 0) begin
            pps_ps = now_ps();
            pps_index = sample_n;
        end
    end

    always @(posedge sys_clk) begin
        if (dut.u_time.sys_armed && !armed_seen) begin
            armed_seen = 1'b1;
            armed_ps = now_ps();
            $display("chain_full: armed at %.3f us", us(armed_ps));
        end
    end

    // ring and normalization
    longint valid_from_first = -1;
    real    warm_ps = -1.0;
    bit     dual_warm = 1'b0;

    always @(posedge sys_clk) begin
        if (dut.u_norm.mode_valid && dut.u_norm.mode == 2'd1 && dut.u_norm.mode_warm && !dual_warm) begin
            dual_warm = 1'b1;
            warm_ps = now_ps();
            $display("chain_full: warm dual mode from sample %0d at %.3f ms", dut.u_norm.mode_j, ms(warm_ps));
        end
        if (dut.u_ring.ring_any && valid_from_first < 0 && dut.u_ring.valid_from <= dut.u_ring.ring_written &&
            dual_warm)
            valid_from_first = longint'(dut.u_ring.valid_from);
    end

    // block schedule
    typedef struct {
        longint t0;
        real    start_ps;
        real    end_ps;
    } block_record;

    block_record blocks [$];

    always @(posedge sys_clk) begin
        if (dut.u_engine.g_valid && dut.u_engine.g_first && dut.u_engine.g_d == 15'd0 &&
            dut.u_engine.g_t == dut.u_engine.g_t0 - WARM) begin
            block_record record;
            record.t0 = longint'(dut.u_engine.g_t0);
            record.start_ps = now_ps();
            record.end_ps = -1.0;
            blocks.push_back(record);
        end
        if (dut.u_engine.g_valid && dut.u_engine.g_last && dut.u_engine.g_block_last &&
            blocks.size() != 0)
            blocks[blocks.size() - 1].end_ps = now_ps();
    end

    // candidates as the sifter releases them
    real    released_ps = -1.0;
    integer released = 0;

    always @(posedge sys_clk) begin
        if (dut.u_sifter.cand_valid) begin
            if (stop_ps < 0.0)
                released += 1;
            if (released_ps < 0.0)
                released_ps = now_ps();
            $display("chain_full: %.3f ms released d %0d [%0d, %0d] t %0d [%0d, %0d] w %0d snr %.2f members %0d flags %h",
                     ms(now_ps()), dut.u_sifter.cand_d, dut.u_sifter.cand_dlo, dut.u_sifter.cand_dhi,
                     dut.u_sifter.cand_t, dut.u_sifter.cand_tlo, dut.u_sifter.cand_thi, 1 << dut.u_sifter.cand_wcode,
                     real'($signed(dut.u_sifter.cand_snr)) / 256.0, dut.u_sifter.cand_count, dut.u_sifter.cand_flags);
        end
    end

    // frames on the RGMII pins. The transmit DDR registers are read on the sys edge that
    // replaces them, so each byte is seen when its last nibble leaves the pins.
    wire [7:0] pin_byte = {dut.u_eth.tx.g_txd[3].txd_ddr.fall_q, dut.u_eth.tx.g_txd[2].txd_ddr.fall_q,
                           dut.u_eth.tx.g_txd[1].txd_ddr.fall_q, dut.u_eth.tx.g_txd[0].txd_ddr.fall_q,
                           dut.u_eth.tx.g_txd[3].txd_ddr.rise_q, dut.u_eth.tx.g_txd[2].txd_ddr.rise_q,
                           dut.u_eth.tx.g_txd[1].txd_ddr.rise_q, dut.u_eth.tx.g_txd[0].txd_ddr.rise_q};
    wire       pin_enable = dut.u_eth.tx.ctl_ddr.rise_q;

    logic [7:0] frame_bytes [0:2047];
    integer     frame_length = 0;
    real        frame_end_ps = 0.0;
    integer     frames_out [0:4] = '{0, 0, 0, 0, 0};
    integer     bad_frames = 0;

    typedef struct {
        real    end_ps;
        integer d, dlo, dhi, wcode, flags, snr, count;
        longint t, tlo, thi, timestamp;
        integer number;
    } candidate_record;

    candidate_record candidates [$];
    integer          candidate_count = 0;

    function automatic longint field(input integer at, input integer size);
        longint value = 0;
        for (int i = 0; i < size; i++)
            value = (value << 8) | longint'(frame_bytes[at + i]);
        return value;
    endfunction

    task automatic finish_frame();
        logic [31:0] crc;
        integer      payload;
        if (frame_length < 72 || field(0, 7) != 56'h55555555555555 || frame_bytes[7] != 8'hD5) begin
            bad_frames += 1;
            return;
        end
        crc = 32'hFFFFFFFF;
        for (int i = 8; i < frame_length; i++)
            crc = crc_step(crc, frame_bytes[i]);
        if (crc != 32'hDEBB20E3) begin
            bad_frames += 1;
            fail("frame with a bad FCS on the pins");
            return;
        end
        // preamble, Ethernet, IPv4 and UDP headers come before the datagram
        payload = 8 + 14 + 20 + 8;
        if (field(payload, 2) != 64'h4652)
            return;
        if (frame_bytes[payload + 2] <= 8'd4)
            frames_out[frame_bytes[payload + 2]] += 1;
        if (frame_bytes[payload + 2] == 8'd1) begin
            candidate_record record;
            record.end_ps = frame_end_ps;
            record.number = integer'(field(payload + 12, 4));
            record.d = integer'(field(payload + 16, 2));
            record.wcode = integer'(frame_bytes[payload + 18]);
            record.flags = integer'(frame_bytes[payload + 19]);
            record.snr = integer'($signed(16'(field(payload + 20, 2))));
            record.count = integer'(field(payload + 22, 2));
            record.t = field(payload + 24, 4);
            record.timestamp = field(payload + 28, 8);
            record.dlo = integer'(field(payload + 36, 2));
            record.dhi = integer'(field(payload + 38, 2));
            record.tlo = field(payload + 40, 4);
            record.thi = field(payload + 44, 4);
            candidates.push_back(record);
            if (stop_ps < 0.0)
                candidate_count += 1;
            $display("chain_full: %.3f ms candidate datagram %0d: d %0d [%0d, %0d] t %0d [%0d, %0d] w %0d snr %.2f members %0d flags %h timestamp %0d",
                     ms(frame_end_ps), record.number, record.d, record.dlo, record.dhi, record.t, record.tlo,
                     record.thi, 1 << record.wcode, real'(record.snr) / 256.0, record.count, record.flags,
                     record.timestamp);
        end
    endtask

    always @(posedge sys_clk) begin
        if (pin_enable) begin
            if (frame_length < 2048)
                frame_bytes[frame_length] = pin_byte;
            frame_length += 1;
            frame_end_ps = now_ps();
        end else if (frame_length != 0) begin
            finish_frame();
            frame_length = 0;
        end
    end

    // Loss and return of clock A, or of both clocks, A first. The return that is measured is
    // that of the later clock, A alone or B.
    localparam [1:0] MODE_NONE = 2'd0, MODE_DUAL = 2'd1, MODE_A = 2'd2, MODE_B = 2'd3;
    localparam [1:0] RUNNING = 2'd0, STOPPED = 2'd1, RETURNED = 2'd2, DONE = 2'd3;

    logic [1:0] phase = RUNNING;
    integer later = 0;
    real    lost_ps = -1.0, seen_ps = -1.0, aligned_ps = -1.0, joined_ps = -1.0;
    real    valid_ps = -1.0, dual_norm_ps = -1.0, dual_ring_ps = -1.0, return_ps = -1.0;
    longint first_valid_j = -1, first_dual_j = -1;
    integer single_while_stopped = 0, other_while_stopped = 0;
    logic [1:0] mode_after_return [longint];

    // with both clocks: B's stop and loss, A's return, and what is written meanwhile
    real    b_stop_ps = -1.0, b_lost_ps = -1.0, a_return_ps = -1.0;
    integer written_both_stopped = 0, single_a_alone = 0, other_a_alone = 0;
    longint gap_before = -1, gap_j = -1, gap_valid_from = -1;
    bit     gap_check = 1'b0;

    wire later_aligned = later == 0 ? dut.a_aligned : dut.b_aligned;
    wire later_present = later == 0 ? dut.u_join.present_a : dut.u_join.present_b;
    wire later_valid = later == 0 ? dut.u_norm.spec_valid_a : dut.u_norm.spec_valid_b;
    wire [1:0] measuring_mode = later == 0 ? MODE_B : MODE_A;

    always @(posedge sys_clk) begin
        if (phase == STOPPED && lost_ps < 0.0 && dut.clock_lost[0])
            lost_ps = now_ps();
        if (phase == STOPPED && b_stop_ps >= 0.0 && b_lost_ps < 0.0 && dut.clock_lost[1])
            b_lost_ps = now_ps();
        if (phase == RETURNED && seen_ps < 0.0 && !dut.clock_lost[later])
            seen_ps = now_ps();
        if (phase == RETURNED && dut.u_norm.spec_valid && dut.u_norm.spec_k == 8'd0 &&
            later_valid && first_valid_j < 0) begin
            first_valid_j = longint'(dut.u_norm.spec_j);
            valid_ps = now_ps();
        end
        if (dut.u_norm.mode_valid) begin
            if (!both && phase == STOPPED && lost_ps >= 0.0 && now_ps() > lost_ps + 1.0e6) begin
                if (dut.u_norm.mode == MODE_B)
                    single_while_stopped += 1;
                else
                    other_while_stopped += 1;
            end
            if (both && phase == STOPPED && b_lost_ps >= 0.0 && now_ps() > b_lost_ps + 1.0e6 && a_return_ps < 0.0)
                written_both_stopped += 1;
            if (both && phase == STOPPED && a_return_ps >= 0.0) begin
                if (dut.u_norm.mode == MODE_A)
                    single_a_alone += 1;
                else if (dut.u_norm.mode != MODE_NONE)
                    other_a_alone += 1;
            end
            if (phase == RETURNED) begin
                mode_after_return[longint'(dut.u_norm.mode_j)] = dut.u_norm.mode;
                if (dut.u_norm.mode == MODE_DUAL && first_dual_j < 0)
                    first_dual_j = longint'(dut.u_norm.mode_j);
            end
        end
        if (phase == RETURNED && first_dual_j >= 0 && dut.u_norm.norm_valid &&
            dut.u_norm.norm_k == 8'd255 && longint'(dut.u_norm.norm_j) == first_dual_j && dual_norm_ps < 0.0) begin
            if (dut.u_norm.norm_degraded)
                fail($sformatf("sample %0d reported dual but written degraded", first_dual_j));
            dual_norm_ps = now_ps();
        end
        if (phase == RETURNED && first_dual_j >= 0 && dut.u_ring.ring_any &&
            longint'(dut.u_ring.ring_written) == first_dual_j && dual_ring_ps < 0.0) begin
            dual_ring_ps = now_ps();
            phase = DONE;
        end

        // the first sample committed after A's return must move valid-from past the gap
        if (gap_check) begin
            gap_valid_from = longint'(dut.u_ring.valid_from);
            gap_check = 1'b0;
        end
        if (both && a_return_ps >= 0.0 && gap_j < 0 && dut.u_ring.commit) begin
            gap_before = longint'(dut.u_ring.ring_written);
            gap_j = longint'(dut.u_ring.close_j);
            gap_check = 1'b1;
        end
    end

    always @(posedge chan_clk) begin
        if (phase == RETURNED && aligned_ps < 0.0 && later_aligned)
            aligned_ps = now_ps();
        if (phase == RETURNED && joined_ps < 0.0 && dut.u_join.word_valid && later_present)
            joined_ps = now_ps();
    end

    // time base through a stop of both clocks, and steps of the joined count
    real    stopped_ps = -1.0, invalid_ps = -1.0, jump_ps = -1.0;
    integer invalid_lapses = 0, jumps = 0, count_steps = 0;
    longint origin_at_stop = -1, jump = 0, count_step = 0, last_word_n = -1;
    longint jump_before = -1, jump_j = -1;

    always @(posedge sys_clk) begin
        if (both && phase != RUNNING) begin
            if (stopped_ps < 0.0 && dut.u_time.sys_stopped)
                stopped_ps = now_ps();
            if (invalid_ps < 0.0 && dut.u_time.sys_armed && dut.u_time.sys_time_invalid)
                invalid_ps = now_ps();
            if (invalid_ps >= 0.0 && !(dut.u_time.sys_armed && dut.u_time.sys_time_invalid))
                invalid_lapses += 1;
        end
        if (dut.u_time.sys_jump_valid) begin
            jumps += 1;
            jump = longint'(dut.u_time.sys_jump);
            jump_ps = now_ps();
        end
        if (jump_ps >= 0.0 && jump_j < 0 && dut.u_ring.commit && now_ps() > jump_ps &&
            dut.u_ring.close_j != dut.u_ring.ring_written + 32'd1) begin
            jump_before = longint'(dut.u_ring.ring_written);
            jump_j = longint'(dut.u_ring.close_j);
        end
    end

    always @(posedge chan_clk) begin
        if (dut.u_join.word_valid) begin
            if (last_word_n >= 0 && longint'(dut.u_join.word_n) != last_word_n + 3) begin
                count_steps += 1;
                count_step = longint'(dut.u_join.word_n) - (last_word_n + 3);
            end
            last_word_n = longint'(dut.u_join.word_n);
        end
    end

    // progress, with the speed of the simulation
    task automatic show_progress();
        forever begin
            #(100.0e9 * 1ps);
            $display("chain_full: %.0f ms simulated in %.0f s, ring written to %0d, valid from %0d, %0d blocks",
                     ms(now_ps()), chain_wall_seconds(), dut.u_ring.ring_written, dut.u_ring.valid_from, blocks.size());
        end
    endtask

    // The burst is placed block_offset samples into the first block whose sweep lies wholly
    // after valid-from. Valid-from is predicted as the first warm sample, 2^NORM_SHIFT + 1,
    // rounded up to the block grid, and the device count as starting 22,566 ADC samples after
    // the first code (the join of the capture at 0 ppm). The run reports where it landed.
    localparam longint JOIN_PREDICTED = 22566;
    localparam longint GRID_PREDICTED = ((longint'(1) << `FRB_NORM_SHIFT) + 1 + 3) / 4 * 4;

    reg [23:0] delay_step [0:255];
    longint    burst_trial, burst_sweep, burst_block;

    task automatic place_burst();
        real trial_dm;
        trial_dm = 0.2097152 / (4.149 * (1.0 / (0.625 * 0.625) - 1.0 / (0.78125 * 0.78125)));
        $readmemh("gen/tables/delay_table.hex", delay_step);
        burst_trial = longint'(dm / trial_dm + 0.5);
        burst_sweep = (burst_trial * longint'(delay_step[255]) + (longint'(1) << 19)) >>> 20;
        burst_block = (burst_sweep + 2 * WARM - block_offset + TBLOCK - 1) / TBLOCK;
        if (burst_block < 1)
            burst_block = 1;
        if (arrival < 0.0)
            arrival = (real'(GRID_PREDICTED + burst_block * TBLOCK + block_offset) + 0.5) * 65536.0 +
                      real'(JOIN_PREDICTED);
        $display("chain_full: trial %0d sweeps %0d samples, burst placed %0d samples into block %0d of the predicted grid",
                 burst_trial, burst_sweep, block_offset, burst_block);
    endtask

    // run control
    real burst_ps;
    real amplitude;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("snr=%f", snr));
        void'($value$plusargs("dm=%f", dm));
        void'($value$plusargs("width_ms=%f", width_ms));
        void'($value$plusargs("arrival=%f", arrival));
        void'($value$plusargs("latency_ms=%f", latency_limit_ms));
        void'($value$plusargs("resume_ms=%f", resume_limit_ms));
        void'($value$plusargs("give_up_ms=%f", give_up_ms));
        void'($value$plusargs("off_ms=%f", off_ms));
        void'($value$plusargs("stop_after_ms=%f", stop_after_ms));
        void'($value$plusargs("gain=%f", return_gain));
        void'($value$plusargs("max_ms=%f", max_ms));
        void'($value$plusargs("frames=%s", frames_path));
        void'($value$plusargs("offset=%d", block_offset));
        both = $test$plusargs("both");
        void'($value$plusargs("b_stop_us=%f", b_stop_us));
        void'($value$plusargs("b_return_ms=%f", b_return_ms));
        void'($value$plusargs("restore_edge_ms=%f", restore_edge_ms));
        later = both ? 1 : 0;

        if (snr > 0.0)
            place_burst();

        amplitude = chain_setup(seed, 16.0, dm, arrival, width_ms, snr);
        burst_ps = sample_ps(arrival);
        if (snr > 0.0)
            $display("chain_full: burst DM %.3f, ideal S/N %.1f, width %.3f ms, amplitude %.4f codes, at 625 MHz at ADC sample %.0f (%.6f ms)",
                     dm, snr, width_ms, amplitude, arrival, ms(burst_ps));
        $display("chain_full: clock A off %.3f ms, returns at gain %.3f, limits %.3f ms latency and %.3f ms resume",
                 off_ms, both ? 1.0 : return_gain, latency_limit_ms, resume_limit_ms);
        if (both)
            $display("chain_full: clock B stops %.3f us after A and returns %.3f ms after A at gain %.3f, PPS edges %0s",
                     b_stop_us, b_return_ms, return_gain,
                     restore_edge_ms > 0.0 ? $sformatf("in the stop and %.3f ms after A's return", restore_edge_ms) :
                                             "once a second only");

        fork
            drive_adcs();
            drive_pps();
            send_frames();
            show_progress();
            control();
        join_any
    end

    initial begin
        #(10 * 1ps);
        #(max_ms * 1.0e9 * 1ps);
        fail($sformatf("run stopped at %.1f ms", max_ms));
        finish_run();
    end

    task automatic control();

        if (snr > 0.0) begin
            fork
                wait (candidate_count != 0);
                #((burst_ps + give_up_ms * 1.0e9 - now_ps()) * 1ps);
            join_any
            disable fork;
            if (candidate_count == 0)
                fail($sformatf("no candidate datagram within %.1f ms of the burst", give_up_ms));
            #(1.0e9 * 1ps);
        end else begin
            fork
                wait (dual_warm);
                #(400.0e9 * 1ps);
            join_any
            disable fork;
            if (!dual_warm) begin
                fail("warm dual mode not reached in 400 ms");
                finish_run();
            end
            #(stop_after_ms * 1.0e9 * 1ps);
        end

        if (off_ms <= 0.0)
            finish_run();

        // With both clocks, A stops a quarter into an integration, so that B can stop later in
        // the same one. Either stop is at the end of a word pair.
        if (both) begin
            longint quarter;
            quarter = offset[0] + ((((sample_n - offset[0]) >>> INT_LOG2) + 1) <<< INT_LOG2) +
                      (longint'(1) << (INT_LOG2 - 2));
            wait (sample_n >= quarter);
        end
        @(negedge adc_clk[0]);
        running[0] = 1'b0;
        stop_ps = now_ps();
        phase = STOPPED;
        if (both) begin
            if (dut.u_time.sys_time_invalid || !dut.u_time.sys_armed)
                fail("time not armed and valid when the clocks stopped");
            origin_at_stop = longint'(dut.u_time.sys_origin);
            #(b_stop_us * 1.0e6 * 1ps);
            @(negedge adc_clk[1]);
            running[1] = 1'b0;
            b_stop_ps = now_ps();

            // The PPS edge in the stop counts a whole second. It and the restoring edge come
            // far less than a second apart, so that the restore fits into the run.
            if (restore_edge_ms > 0.0) begin
                #((0.5 * (stop_ps + off_ms * 1.0e9 - b_stop_ps)) * 1ps);
                pps_edge();
            end
        end
        #((stop_ps + off_ms * 1.0e9 - now_ps()) * 1ps);

        if (both) begin
            // A returns at its own gain, then the PPS edge of the restore and B at another gain
            first_edge[0] = -1.0;
            head_wanted[0] = 1'b1;
            running[0] = 1'b1;
            wait (first_edge[0] >= 0.0);
            a_return_ps = first_edge[0];
            if (restore_edge_ms > 0.0)
                fork
                    begin
                        #((a_return_ps + restore_edge_ms * 1.0e9 - now_ps()) * 1ps);
                        pps_edge();
                    end
                join_none
            #((a_return_ps + b_return_ms * 1.0e9 - now_ps()) * 1ps);
            chain_gain(1, sample_n + 2, return_gain);
            first_edge[1] = -1.0;
            phase = RETURNED;
            running[1] = 1'b1;
            wait (first_edge[1] >= 0.0);
            return_ps = first_edge[1];
        end else begin
            // return at another gain, which the rescale must take out
            chain_gain(0, sample_n + 2, return_gain);
            first_edge[0] = -1.0;
            phase = RETURNED;
            running[0] = 1'b1;
            wait (first_edge[0] >= 0.0);
            return_ps = first_edge[0];
        end

        // With the PPS once a second only, the restore comes up to a second later. An edge
        // still pending at the end is dropped.
        fork
            wait (phase == DONE && (!both || jumps != 0));
            #((both && restore_edge_ms <= 0.0 ? 1100.0e9 : 30.0e9) * 1ps);
        join_any
        disable fork;
        repeat (8) @(posedge sys_clk);
        finish_run();
    endtask

    // checks of a stop of both clocks, from the loss of B to the restore of the count
    task automatic check_both();
        longint predicted, restored_at;
        integer edges;

        $display("chain_full: clock B stopped %.3f us after A, lost after %.3f us, returned at %.3f ms",
                 us(b_stop_ps - stop_ps), b_lost_ps < 0.0 ? -1.0 : us(b_lost_ps - b_stop_ps), ms(return_ps));
        if (b_lost_ps < 0.0)
            fail("clock B was never declared lost");
        if (written_both_stopped != 0)
            fail($sformatf("%0d samples normalized while both clocks were stopped", written_both_stopped));
        if (single_a_alone == 0 || other_a_alone != 0)
            fail($sformatf("%0d samples in single mode A and %0d in another mode while A ran alone", single_a_alone,
                           other_a_alone));
        $display("chain_full: %0d samples in single mode A before B returned, first sample after the gap j=%0d after j=%0d, valid from %0d",
                 single_a_alone, gap_j, gap_before, gap_valid_from);
        if (gap_j < 0 || gap_j <= gap_before + 1 || gap_valid_from != gap_j)
            fail($sformatf("valid-from %0d after the gap, first sample j=%0d after j=%0d", gap_valid_from, gap_j,
                           gap_before));

        // time base
        $display("chain_full: count stopped %.3f us and time invalid %.3f us after B stopped, %0d cycles valid again",
                 stopped_ps < 0.0 ? -1.0 : us(stopped_ps - b_stop_ps), invalid_ps < 0.0 ? -1.0 : us(invalid_ps - b_stop_ps),
                 invalid_lapses);
        if (stopped_ps < 0.0)
            fail("the count was never shown stopped");
        if (invalid_ps < 0.0 || invalid_lapses != 0)
            fail("time not shown invalid and armed from the stop to the end of the run");
        if (longint'(dut.u_time.sys_origin) != origin_at_stop)
            fail($sformatf("origin %0d after the restore, %0d before the stop", dut.u_time.sys_origin, origin_at_stop));
        edges = pps_driven - 1;
        if (dut.u_time.sys_pps_edges != 32'(edges))
            fail($sformatf("%0d PPS edges counted after the arm, %0d driven", dut.u_time.sys_pps_edges, edges));

        // The restored count is expected at the edge. The count at the edge is that of the
        // sample at the pins, placed by A's first words after its return, less the delay of the
        // capture and the synchronizer, which the origin check allows as well.
        if (jumps != 1 || offset_back < 0) begin
            fail($sformatf("the count was not restored (%0d jumps reported)", jumps));
            return;
        end
        restored_at = pps_last_index - offset_back;
        predicted = origin_at_stop + longint'(edges) * longint'(`FRB_PPS_SAMPLES) - restored_at;
        $display("chain_full: jump %0d at %.3f ms, predicted %0d, %0d step of the joined count by %0d",
                 jump, ms(jump_ps), predicted, count_steps, count_step);
        if (jump < predicted - 256 || jump > predicted + 256)
            fail($sformatf("jump %0d, predicted %0d", jump, predicted));
        if (count_steps != 1 || count_step != jump)
            fail($sformatf("%0d steps of the joined count, the last by %0d, jump %0d", count_steps, count_step, jump));
        $display("chain_full: written index stepped from %0d to %0d after the jump, valid from %0d",
                 jump_before, jump_j, dut.u_ring.valid_from);
        if (jump_j < 0 || jump_j - jump_before < (jump >>> INT_LOG2) || jump_j - jump_before > (jump >>> INT_LOG2) + 3 ||
            longint'(dut.u_ring.valid_from) != jump_j)
            fail($sformatf("written index from %0d to %0d and valid from %0d after a jump of %0d samples", jump_before,
                           jump_j, dut.u_ring.valid_from, jump));
    endtask

    task automatic finish_run();
        real expected;

        $display("chain_full: %.3f ms simulated in %.0f s", ms(now_ps()), chain_wall_seconds());
        if (offset[0] < 0 || offset[1] < 0)
            fail("the sample count of a polarization was not placed in the codes");
        else if (offset[0] != offset[1])
            fail($sformatf("polarizations joined at different offsets, %0d and %0d", offset[0], offset[1]));
        if (!armed_seen)
            fail("the time base was never armed");
        $display("chain_full: valid from %0d once warm, frames out: %0d candidate, %0d cutout, %0d health, %0d replies, %0d bad",
                 valid_from_first, frames_out[1], frames_out[2], frames_out[3], frames_out[4], bad_frames);

        // candidate latency
        if (snr > 0.0 && offset[0] >= 0) begin
            longint burst_j, block_t0;
            real    sample_end;
            burst_j = (longint'(arrival) - offset[0]) >>> INT_LOG2;
            sample_end = integration_end_ps(burst_j);
            block_t0 = -1;
            foreach (blocks[i])
                if (blocks[i].t0 <= burst_j && burst_j < blocks[i].t0 + TBLOCK)
                    block_t0 = blocks[i].t0;
            $display("chain_full: burst at 625 MHz in sample %0d, block t0 %0d + %0d, sample ends %.3f us after the burst",
                     burst_j, block_t0, burst_j - block_t0, us(sample_end - burst_ps));
            foreach (blocks[i])
                if (blocks[i].t0 + 2 * TBLOCK > burst_j)
                    $display("chain_full: block t0 %0d ran from %.3f to %.3f ms after the burst", blocks[i].t0,
                             ms(blocks[i].start_ps - burst_ps), blocks[i].end_ps < 0.0 ? -1.0 : ms(blocks[i].end_ps - burst_ps));
            if (released_ps >= 0.0)
                $display("chain_full: first candidate released %.3f ms after the burst", ms(released_ps - burst_ps));
            if (candidates.size() == 0) begin
                fail("no candidate datagram, no latency figure");
            end else begin
                candidate_record record;
                longint origin, expected_origin;
                record = candidates[0];
                // a bright burst can also leave a small cluster beyond the trial gap, which the
                // model comparison covers, so only the first datagram must hold the burst
                if (candidate_count != released)
                    fail($sformatf("%0d candidate datagrams and %0d releases before the clock stop", candidate_count,
                                   released));
                if (record.dlo > burst_trial + 2 || record.dhi < burst_trial - 2 || record.tlo > burst_j + 2 ||
                    record.thi < burst_j - 2)
                    fail($sformatf("cluster d [%0d, %0d] t [%0d, %0d] misses the burst at d %0d t %0d", record.dlo,
                                   record.dhi, record.tlo, record.thi, burst_trial, burst_j));
                if ((record.flags & 3) != 0)
                    fail($sformatf("candidate flags %h: degraded or time invalid", record.flags));
                // the origin trails the count of the samples at the pins by the capture FIFO and
                // the PPS synchronizer, a few words
                origin = longint'(dut.u_time.sys_origin);
                expected_origin = pps_index - offset[0];
                $display("chain_full: origin %0d, count of the sample at the pins at the PPS edge %0d", origin,
                         expected_origin);
                if (origin < expected_origin - 256 || origin > expected_origin + 256)
                    fail($sformatf("origin %0d, PPS edge at count %0d", origin, expected_origin));
                if (record.timestamp != ((record.t - (longint'(1) << record.wcode) + 1) << INT_LOG2) - origin)
                    fail($sformatf("timestamp %0d of t %0d w %0d with origin %0d", record.timestamp, record.t,
                                   1 << record.wcode, origin));
                $display("chain_full: cluster ends at t0 + %0d, burst at t0 + %0d", record.thi - block_t0,
                         burst_j - block_t0);
                report("candidate latency, sweep at 625 MHz to last bit", ms(record.end_ps - burst_ps),
                       latency_limit_ms, "ms");
                report("candidate latency, sample end to last bit", ms(record.end_ps - sample_end), latency_limit_ms,
                       "ms");
            end
        end

        // resume
        if (off_ms > 0.0) begin
            $display("chain_full: clock A stopped at %.3f ms, lost after %.3f us, returned at %.3f ms", ms(stop_ps),
                     lost_ps < 0.0 ? -1.0 : us(lost_ps - stop_ps), ms(both ? a_return_ps : return_ps));
            if (lost_ps < 0.0)
                fail("clock A was never declared lost");
            if (!both && (single_while_stopped == 0 || other_while_stopped != 0))
                fail($sformatf("%0d samples in single mode B and %0d in another mode while A was stopped",
                               single_while_stopped, other_while_stopped));
            if (both)
                check_both();
            $display("chain_full: from the return of %0s: monitor %.3f us, aligned %.3f us, joined %.3f us, first valid integration j=%0d %.3f us",
                     later == 0 ? "A" : "B", us(seen_ps - return_ps), us(aligned_ps - return_ps),
                     us(joined_ps - return_ps), first_valid_j, us(valid_ps - return_ps));
            if (dual_ring_ps < 0.0) begin
                fail("no dual sample written after the return, no resume figure");
            end else begin
                integer measuring, measuring_other;
                measuring = 0;
                measuring_other = 0;
                for (longint j = first_valid_j; j < first_dual_j; j++)
                    if (mode_after_return.exists(j) && mode_after_return[j] == measuring_mode)
                        measuring += 1;
                    else
                        measuring_other += 1;
                if (first_dual_j != first_valid_j + 16 || measuring != 16 || measuring_other != 0)
                    fail($sformatf("dual mode from j=%0d after %0d single and %0d other samples, first valid j=%0d",
                                   first_dual_j, measuring, measuring_other, first_valid_j));
                expected = 65536.0 * return_gain * return_gain;
                expected = expected > 131071.0 ? 131071.0 : expected < 32768.0 ? 32768.0 : expected;
                if (real'(dut.u_norm.status_factor) < 0.95 * expected || real'(dut.u_norm.status_factor) > 1.05 * expected)
                    fail($sformatf("rescale factor %0d, expected about %.0f", dut.u_norm.status_factor, expected));
                $display("chain_full: first dual sample j=%0d, last channel normalized %.3f us and written %.3f us after the return, factor %0d",
                         first_dual_j, us(dual_norm_ps - return_ps), us(dual_ring_ps - return_ps),
                         dut.u_norm.status_factor);
                report(both ? "resume, later clock return to first dual sample" :
                              "resume, clock return to first dual sample", ms(dual_ring_ps - return_ps),
                       resume_limit_ms, "ms");
            end
        end
        if (!both && count_steps != 0)
            fail($sformatf("the joined count stepped %0d times without a stop of both clocks", count_steps));

        if (dut.t_perr_count != 32'd0 || dut.b_perr_count != 32'd0)
            fail($sformatf("SRAM parity errors, %0d top and %0d bottom", dut.t_perr_count, dut.b_perr_count));
        if (dut.u_power.status_dropped != 16'd0)
            fail($sformatf("%0d integrated spectra dropped", dut.u_power.status_dropped));
        if (errors != 0 || missed != 0) begin
            $display("FAIL chain_full: %0d errors, %0d targets missed", errors, missed);
            $fatal(1);
        end
        $display("PASS chain_full");
        $finish;
    endtask

endmodule
