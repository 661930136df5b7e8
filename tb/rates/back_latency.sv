`timescale 1ns / 1ps
`default_nettype none
`include "frb_config.vh"

module back_latency;

    localparam NTRIAL = `FRB_NTRIAL;
    localparam TBLOCK = `FRB_TBLOCK;
    localparam WARM = `FRB_WARM;
    localparam RING_LOG2 = `FRB_RING_LOG2;
    localparam ABITS = 7 + RING_LOG2 - 2;
    localparam real CLOCK_HZ = 125.0e6;
    localparam real SAMPLE_CLOCKS = 26214.4;

    // the block grid starts at sample 0, the first one written
    localparam [31:0] T0 = 32'd19008;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg rst = 1'b1;
    longint cycle = 0;
    integer errors = 0;
    integer missed = 0;

    integer burst_offset = 441;
    integer burst_trial = NTRIAL - 1;
    integer burst_height = 100;
    real    front_us = 41.2;
    real    target_ms = 500.0;
    real    give_up_ms = 600.0;

    task automatic report(input string name, input real value, input string relation, input real target,
                          input string unit);
        bit ok;
        ok = relation == "<=" ? value <= target : value >= target;
        $display("RATE %-44s %16.9g %s %-14.9g %-6s %s", name, value, relation, target, unit, ok ? "met" : "MISSED");
        if (!ok)
            missed = missed + 1;
    endtask

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // controllers and devices, index 0 top, 1 bottom
    wire        c_req   [0:1][0:2];
    wire        c_gnt   [0:1][0:2];
    wire        c_we    [0:1][0:2];
    wire [19:0] c_addr  [0:1][0:2];
    wire [31:0] c_wdata [0:1][0:2];
    wire [3:0]  c_be    [0:1][0:2];
    wire        c_rvalid[0:1][0:2];
    wire [31:0] c_rdata [0:1][0:2];
    wire [3:0]  c_rperr [0:1][0:2];
    wire [31:0] perr_count [0:1];

    genvar dev;
    generate
        for (dev = 0; dev < 2; dev = dev + 1) begin : devices
            wire [19:0] sram_a;
            wire [35:0] sram_dq;
            wire sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_zz;
            wire [3:0] sram_bw_n;

            sram_ctrl controller (
                .clk(clk), .rst(rst),
                .c0_req(c_req[dev][0]), .c0_gnt(c_gnt[dev][0]), .c0_addr(c_addr[dev][0]),
                .c0_wdata(c_wdata[dev][0]), .c0_be(c_be[dev][0]),
                .c1_req(c_req[dev][1]), .c1_gnt(c_gnt[dev][1]), .c1_addr(c_addr[dev][1]),
                .c1_rvalid(c_rvalid[dev][1]), .c1_rdata(c_rdata[dev][1]), .c1_rperr(c_rperr[dev][1]),
                .c2_req(c_req[dev][2]), .c2_gnt(c_gnt[dev][2]), .c2_addr(c_addr[dev][2]),
                .c2_rvalid(c_rvalid[dev][2]), .c2_rdata(c_rdata[dev][2]), .c2_rperr(c_rperr[dev][2]),
                .perr_count(perr_count[dev]),
                .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_cen_n(sram_cen_n),
                .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n),
                .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_zz(sram_zz)
            );

            sram_model #(.ABITS(ABITS), .NAME(dev ? "bottom" : "top"), .SALT(dev)) device (
                .clk(sram_clk), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n),
                .bw_n(sram_bw_n), .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .zz(sram_zz),
                .a(sram_a), .dq(sram_dq)
            );
        end
    endgenerate

    // delay table, as the engine's stepper reads it
    reg [23:0] delay_step [0:255];
    initial $readmemh("gen/tables/delay_table.hex", delay_step);

    function automatic integer channel_delay(input integer k, input integer d);
        longint product;
        product = longint'(d) * delay_step[k] + (64'd1 << 19);
        return integer'(product >> 20);
    endfunction

    // normalized samples: a sum of four uniform draws (mean 64, 16.2 rms) and one dispersed
    // pulse of burst_height codes in every channel along the sweep of the burst trial
    function automatic [7:0] noise_byte(input integer k, input longint j);
        longint state;
        integer total;
        state = (j * 256 + k) * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
        state = state ^ (state >> 31);
        state = state * 64'hbf58476d1ce4e5b9;
        state = state ^ (state >> 29);
        total = 10;
        for (int i = 0; i < 4; i++)
            total += integer'(state[16*i +: 16] % 28);
        return total[7:0];
    endfunction

    longint burst_t;

    function automatic [7:0] ring_input(input integer k, input longint j);
        integer value;
        value = noise_byte(k, j);
        if (j == burst_t - channel_delay(k, burst_trial))
            value += burst_height;
        return value > 255 ? 8'd255 : value[7:0];
    endfunction

    // normalized stream into the ring writer on client 0
    reg         norm_valid = 1'b0;
    wire        norm_ready;
    reg  [7:0]  norm_k = 8'd0;
    reg  [7:0]  norm_x = 8'd0;
    reg  [31:0] norm_j = 32'd0;
    wire [31:0] ring_written, valid_from, ring_head;
    wire        ring_any, ring_deg_valid, ring_deg_flag;
    wire [31:0] ring_deg_j;

    // the normalizer's end of the credit stream
    wire        sent_valid, norm_credit;
    wire [49:0] sent;

    credit_tx #(.WIDTH(50), .CREDITS(8)) normalizer_end (
        .clk(clk), .rst(rst),
        .in_valid(norm_valid), .in_ready(norm_ready),
        .in_data({norm_k, norm_x, norm_j, 1'b0, 1'b1}),
        .out_valid(sent_valid), .out_data(sent), .credit(norm_credit)
    );

    wire        deg_valid;
    wire [31:0] deg_j;

    ring_writer writer (
        .clk(clk), .rst(rst),
        .norm_valid(sent_valid), .norm_credit(norm_credit), .norm_k(sent[49:42]), .norm_x(sent[41:34]),
        .norm_j(sent[33:2]), .norm_degraded(sent[1]), .norm_warm(sent[0]), .jump(1'b0),
        .t_req(c_req[0][0]), .t_gnt(c_gnt[0][0]), .t_addr(c_addr[0][0]),
        .t_wdata(c_wdata[0][0]), .t_be(c_be[0][0]),
        .b_req(c_req[1][0]), .b_gnt(c_gnt[1][0]), .b_addr(c_addr[1][0]),
        .b_wdata(c_wdata[1][0]), .b_be(c_be[1][0]),
        .ring_written(ring_written), .ring_any(ring_any), .valid_from(valid_from), .ring_head(ring_head),
        .deg_valid(ring_deg_valid), .deg_j(ring_deg_j), .deg_degraded(ring_deg_flag),
        .sample_valid(deg_valid), .sample_j(deg_j), .sample_degraded()
    );

    // engine on client 1
    reg         engine_enable = 1'b0;
    wire        g_valid, g_credit, block_start;
    wire [63:0] g_sum;
    wire [31:0] g_t, g_t0, engine_t0;
    wire [14:0] g_d, g_dmax;
    wire        g_first, g_last, g_block_last;
    wire [31:0] engine_parity, engine_stalls, engine_holds;

    dedisp_engine engine (
        .clk(clk), .rst(rst), .enable(engine_enable),
        .top_req(c_req[0][1]), .top_gnt(c_gnt[0][1]), .top_we(c_we[0][1]), .top_addr(c_addr[0][1]),
        .top_wdata(c_wdata[0][1]), .top_be(c_be[0][1]), .top_rvalid(c_rvalid[0][1]),
        .top_rdata(c_rdata[0][1]), .top_rperr(c_rperr[0][1]),
        .bot_req(c_req[1][1]), .bot_gnt(c_gnt[1][1]), .bot_we(c_we[1][1]), .bot_addr(c_addr[1][1]),
        .bot_wdata(c_wdata[1][1]), .bot_be(c_be[1][1]), .bot_rvalid(c_rvalid[1][1]),
        .bot_rdata(c_rdata[1][1]), .bot_rperr(c_rperr[1][1]),
        .ring_written(ring_written), .ring_any(ring_any), .valid_from(valid_from),
        .g_valid(g_valid), .g_credit(g_credit), .g_sum(g_sum), .g_t(g_t), .g_d(g_d), .g_dmax(g_dmax),
        .g_t0(g_t0), .g_first(g_first), .g_last(g_last), .g_block_last(g_block_last),
        .block_start(block_start), .next_t0(engine_t0), .parity_count(engine_parity),
        .stall_count(engine_stalls), .hold_count(engine_holds)
    );

    // boxcars and sifting with the registers at their reset values
    wire [15:0]  threshold;
    wire [125:0] k_w;
    wire [14:0]  trial_gap;
    wire [9:0]   cutout_len;

    wire         raw_valid, raw_credit;
    wire [3:0]   raw_hit;
    wire [11:0]  raw_wcode;
    wire [63:0]  raw_snr;
    wire [31:0]  raw_t, raw_t0;
    wire [14:0]  raw_d, raw_dmax;
    wire         raw_block_start, raw_trial_end, raw_block_end;

    boxcar_snr boxcar (
        .clk(clk), .rst(rst),
        .g_valid(g_valid), .g_credit(g_credit), .g_sum(g_sum), .g_t(g_t), .g_d(g_d), .g_dmax(g_dmax),
        .g_t0(g_t0), .g_first(g_first), .g_last(g_last), .g_block_last(g_block_last),
        .valid_from(valid_from), .threshold(threshold), .k_width(k_w),
        .raw_valid(raw_valid), .raw_credit(raw_credit), .raw_hit(raw_hit), .raw_wcode(raw_wcode),
        .raw_snr(raw_snr), .raw_t(raw_t), .raw_d(raw_d), .raw_dmax(raw_dmax), .raw_t0(raw_t0),
        .raw_block_start(raw_block_start), .raw_trial_end(raw_trial_end), .raw_block_end(raw_block_end),
        .dropped(budget_dropped)
    );

    wire        sift_valid, sift_credit;
    wire [14:0] sift_d, sift_dlo, sift_dhi;
    wire [31:0] sift_t, sift_tlo, sift_thi;
    wire [2:0]  sift_wcode;
    wire [15:0] sift_snr, sift_count;
    wire [7:0]  sift_flags;
    wire [31:0] budget_dropped, sift_dropped;
    wire [31:0] dropped_clusters = budget_dropped + sift_dropped;

    sifter sifting (
        .clk(clk), .rst(rst),
        .raw_valid(raw_valid), .raw_credit(raw_credit), .raw_hit(raw_hit), .raw_wcode(raw_wcode),
        .raw_snr(raw_snr), .raw_t(raw_t), .raw_d(raw_d), .raw_dmax(raw_dmax), .raw_t0(raw_t0),
        .raw_block_start(raw_block_start), .raw_trial_end(raw_trial_end), .raw_block_end(raw_block_end),
        .gap(trial_gap[7:0]), .time_invalid(1'b0), .engine_t0(engine_t0),
        .deg_valid(deg_valid), .deg_j(deg_j), .deg_flag(1'b0),
        .cand_valid(sift_valid), .cand_credit(sift_credit), .cand_d(sift_d), .cand_dlo(sift_dlo),
        .cand_dhi(sift_dhi), .cand_t(sift_t), .cand_tlo(sift_tlo), .cand_thi(sift_thi),
        .cand_wcode(sift_wcode), .cand_snr(sift_snr), .cand_count(sift_count), .cand_flags(sift_flags),
        .dropped(sift_dropped)
    );

    // cutout reader on client 2
    wire        cp_valid, cp_credit;
    wire [31:0] cp_num, cp_t, cp_tlo, cp_thi;
    wire [14:0] cp_d, cp_dlo, cp_dhi;
    wire [2:0]  cp_wcode;
    wire [15:0] cp_snr, cp_count;
    wire [7:0]  cp_flags;
    wire        co_valid, co_done;
    wire [31:0] co_cand, co_start;
    wire [15:0] co_first, co_nchan, co_len;
    wire [7:0]  co_flags, co_rdata;
    wire [9:0]  co_raddr;

    cutout_reader reader (
        .clk(clk), .rst(rst),
        .cand_valid(sift_valid), .cand_credit(sift_credit), .cand_d(sift_d), .cand_dlo(sift_dlo),
        .cand_dhi(sift_dhi), .cand_t(sift_t), .cand_tlo(sift_tlo), .cand_thi(sift_thi),
        .cand_wcode(sift_wcode), .cand_snr(sift_snr), .cand_count(sift_count), .cand_flags(sift_flags),
        .cp_valid(cp_valid), .cp_credit(cp_credit), .cp_num(cp_num), .cp_d(cp_d), .cp_dlo(cp_dlo),
        .cp_dhi(cp_dhi), .cp_t(cp_t), .cp_tlo(cp_tlo), .cp_thi(cp_thi), .cp_wcode(cp_wcode),
        .cp_snr(cp_snr), .cp_count(cp_count), .cp_flags(cp_flags),
        .cutout_len(cutout_len), .ring_written(ring_written), .ring_head(ring_head), .ring_any(ring_any),
        .valid_from(valid_from),
        .t_req(c_req[0][2]), .t_gnt(c_gnt[0][2]), .t_we(c_we[0][2]), .t_addr(c_addr[0][2]),
        .t_rvalid(c_rvalid[0][2]), .t_rdata(c_rdata[0][2]), .t_rperr(c_rperr[0][2]),
        .b_req(c_req[1][2]), .b_gnt(c_gnt[1][2]), .b_we(c_we[1][2]), .b_addr(c_addr[1][2]),
        .b_rvalid(c_rvalid[1][2]), .b_rdata(c_rdata[1][2]), .b_rperr(c_rperr[1][2]),
        .co_valid(co_valid), .co_cand(co_cand), .co_first(co_first), .co_nchan(co_nchan),
        .co_len(co_len), .co_flags(co_flags), .co_start(co_start), .co_raddr(co_raddr),
        .co_rdata(co_rdata), .co_done(co_done)
    );

    // ethernet block, registers at their reset values
    wire       rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_txd;

    eth_top eth (
        .sys_clk(clk), .sys_rst_root(rst), .eth_rx_clk(clk), .eth_rx_rst(rst),
        .rgmii_rxd(4'd0), .rgmii_rx_ctl(1'b0),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .cand_valid(cp_valid), .cand_credit(cp_credit), .cand_num(cp_num), .cand_d(cp_d), .cand_dlo(cp_dlo),
        .cand_dhi(cp_dhi), .cand_t(cp_t), .cand_tlo(cp_tlo), .cand_thi(cp_thi),
        .cand_wcode(cp_wcode), .cand_snr(cp_snr), .cand_count(cp_count), .cand_flags(cp_flags),
        .time_invalid(1'b0),
        .co_valid(co_valid), .co_cand(co_cand), .co_first(co_first), .co_nchan(co_nchan),
        .co_len(co_len), .co_flags(co_flags), .co_start(co_start), .co_raddr(co_raddr),
        .co_rdata(co_rdata), .co_done(co_done),
        .health_tick(1'b0), .block_start(block_start),
        .reset_request(), .arm(), .threshold(threshold), .k_w(k_w), .trial_gap(trial_gap),
        .cutout_len(cutout_len), .norm_shift(), .rate_limit(), .lane_trim_a(), .lane_trim_b(),
        .status(32'd0), .spec_dropped(8'd0), .parity_errors_top(perr_count[0]),
        .parity_errors_bottom(perr_count[1]), .dropped_clusters(dropped_clusters),
        .pps_alarms(32'd0), .time_origin(64'd0), .pps_count(32'd0), .freq_cap_a(32'd0), .freq_cap_b(32'd0),
        .freq_chan(32'd0), .freq_eth_rx(32'd0)
    );

    // Samples before the burst are written back to back, so the ring holds the whole sweep
    // without simulating its 3.8 s. From sample burst_t - 4 on, sample j leaves the front end
    // front_us after its integration ends, one sample period apart.
    longint realtime_from;
    longint first_end = -1;
    longint burst_end = -1;
    longint samples_committed = 0;
    bit     late_sample = 1'b0;

    function automatic longint sample_end(input longint j);
        return first_end + longint'($floor(real'(j - realtime_from) * SAMPLE_CLOCKS));
    endfunction

    reg [31:0] written_before = 32'd0;
    reg        any_before = 1'b0;

    always @(posedge clk) begin
        written_before <= ring_written;
        any_before <= ring_any;
        if (!rst && ring_any && (!any_before || ring_written != written_before))
            samples_committed <= samples_committed + 1;
    end

    initial begin : source
        longint front_clocks;
        wait (!rst);
        front_clocks = longint'(front_us * 1.0e-6 * CLOCK_HZ);
        for (longint j = 0; ; j++) begin
            if (j >= realtime_from) begin
                if (first_end < 0)
                    first_end = cycle + 100;
                if (j == burst_t)
                    burst_end = sample_end(j);
                if (cycle > sample_end(j) + front_clocks)
                    late_sample = 1'b1;
                while (cycle < sample_end(j) + front_clocks)
                    @(posedge clk);
            end
            for (int k = 0; k < 256; k++) begin
                norm_valid <= 1'b1;
                norm_k <= k[7:0];
                norm_j <= j[31:0];
                norm_x <= ring_input(k, j);
                do @(posedge clk); while (!norm_ready);
            end
            norm_valid <= 1'b0;
            wait (samples_committed == j + 1);
        end
    end

    // the engine skips every block of the fill and runs from T0 on
    initial begin
        wait (!rst);
        wait (engine.t0 == T0 && ring_any && $signed(ring_written - (T0 - 32'd1)) >= 0);
        @(posedge clk);
        engine_enable <= 1'b1;
        $display("back_latency: engine enabled at cycle %0d, block t0 %0d, written %0d", cycle, T0, ring_written);
    end

    // candidates from the sifter and at the packetizer
    typedef struct {
        longint cycle;
        integer d, dlo, dhi;
        longint t, tlo, thi;
        integer wcode, snr, count, flags;
    } candidate_record;

    candidate_record released [$];
    longint offered_cycle = -1;

    always @(posedge clk) begin
        if (!rst && sift_valid) begin
            candidate_record record;
            record.cycle = cycle;
            record.d = sift_d;
            record.dlo = sift_dlo;
            record.dhi = sift_dhi;
            record.t = sift_t;
            record.tlo = sift_tlo;
            record.thi = sift_thi;
            record.wcode = sift_wcode;
            record.snr = sift_snr;
            record.count = sift_count;
            record.flags = sift_flags;
            released.push_back(record);
            $display("back_latency: cycle %0d released d %0d [%0d, %0d] t %0d [%0d, %0d] w %0d snr %.2f members %0d flags %h",
                     cycle, sift_d, sift_dlo, sift_dhi, sift_t, sift_tlo, sift_thi, 1 << sift_wcode,
                     real'(sift_snr) / 256.0, sift_count, sift_flags);
        end
        if (!rst && cp_valid && offered_cycle < 0)
            offered_cycle = cycle;
    end

    // frames on the RGMII pins, one byte per cycle from the two nibbles
    reg [3:0] low_nibble;
    reg       tx_enable = 1'b0;
    reg       in_frame = 1'b0;
    integer   frame_bytes = 0;
    byte      frame_kind;
    longint   candidate_frame_end = -1;
    integer   candidate_frames = 0;

    always @(posedge clk) begin
        #1;
        low_nibble = rgmii_txd;
        tx_enable = rgmii_tx_ctl;
    end

    always @(negedge clk) begin
        #1;
        if (tx_enable) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                frame_bytes = 0;
                frame_kind = 0;
            end
            if (frame_bytes == 50 && {rgmii_txd, low_nibble} != 8'h46)
                fail("datagram header not found at byte 50");
            if (frame_bytes == 52)
                frame_kind = {rgmii_txd, low_nibble};
            frame_bytes += 1;
        end else if (in_frame) begin
            // the last nibble went out in the half cycle before this falling edge
            in_frame = 1'b0;
            if (frame_kind == 8'd1) begin
                candidate_frames += 1;
                if (candidate_frame_end < 0)
                    candidate_frame_end = cycle;
            end
        end
    end

    // block schedule of the engine
    longint block_start_cycle [$];
    longint block_end_cycle [$];

    always @(posedge clk) begin
        if (!rst && g_valid && g_first && g_d == 15'd0 && g_t == g_t0 - WARM)
            block_start_cycle.push_back(cycle);
        if (!rst && g_valid && g_last && g_block_last)
            block_end_cycle.push_back(cycle);
    end

    // run control
    initial begin
        void'($value$plusargs("offset=%d", burst_offset));
        void'($value$plusargs("trial=%d", burst_trial));
        void'($value$plusargs("height=%d", burst_height));
        void'($value$plusargs("front_us=%f", front_us));
        void'($value$plusargs("target_ms=%f", target_ms));
        void'($value$plusargs("give_up_ms=%f", give_up_ms));
        burst_t = longint'(T0) + burst_offset;
        realtime_from = burst_t - 4;
        if (burst_t - channel_delay(255, burst_trial) - 64 < 0 || burst_offset < 0 || burst_offset >= TBLOCK)
            $fatal(1, "burst at t %0d, trial %0d does not fit behind the first block", burst_t, burst_trial);
        $display("back_latency: burst at t %0d (block t0 %0d + %0d), trial %0d, %0d codes, front end %.1f us",
                 burst_t, T0, burst_offset, burst_trial, burst_height, front_us);
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        wait (burst_end >= 0);
        fork
            wait (candidate_frame_end >= 0);
            wait (cycle >= burst_end + longint'(give_up_ms * 1.0e-3 * CLOCK_HZ));
        join_any
        disable fork;
        repeat (20) @(posedge clk);
        finish_run();
    end

    function automatic real ms(input longint clocks);
        return 1.0e3 * real'(clocks) / CLOCK_HZ;
    endfunction

    task automatic finish_run();
        $display("back_latency: %0d clocks simulated (%.3f ms), engine stall %0d hold %0d parity %0d, dropped %0d",
                 cycle, ms(cycle), engine_stalls, engine_holds, engine_parity, dropped_clusters);
        foreach (block_start_cycle[i])
            $display("back_latency: block %0d started %.3f ms after the burst sample ended", i,
                     ms(block_start_cycle[i] - burst_end));
        foreach (block_end_cycle[i])
            $display("back_latency: block %0d ended %.3f ms after the burst sample ended", i,
                     ms(block_end_cycle[i] - burst_end));
        if (late_sample)
            fail("a sample was offered later than its period");
        if (released.size() != 1)
            fail($sformatf("%0d candidates released, expected one", released.size()));
        if (released.size() >= 1) begin
            candidate_record record;
            record = released[0];
            // a saturated S/N ties with every other saturated member and the earliest one wins,
            // so then only the cluster is required to hold the burst
            if (record.snr < 32767 && (record.d != burst_trial || record.t != burst_t || record.wcode != 0))
                fail($sformatf("candidate d %0d t %0d w %0d, burst at d %0d t %0d w 1", record.d, record.t,
                               1 << record.wcode, burst_trial, burst_t));
            if (record.dlo > burst_trial || record.dhi < burst_trial || record.tlo > burst_t || record.thi < burst_t)
                fail($sformatf("cluster d [%0d, %0d] t [%0d, %0d] misses the burst at d %0d t %0d", record.dlo,
                               record.dhi, record.tlo, record.thi, burst_trial, burst_t));
            if (record.snr >= 32767)
                $display("back_latency: S/N saturated, best member d %0d t %0d w %0d against the burst at d %0d t %0d",
                         record.d, record.t, 1 << record.wcode, burst_trial, burst_t);
            $display("back_latency: released %.3f ms, offered to the packetizer %.3f ms after the burst sample ended",
                     ms(record.cycle - burst_end), ms(offered_cycle - burst_end));
            $display("back_latency: cluster reaches t0 + %0d, %0s", record.thi - T0,
                     record.thi + 72 < T0 + TBLOCK ? "released in the burst's own block" :
                     "carried into the next block");
        end
        if (candidate_frame_end < 0)
            fail($sformatf("no candidate datagram within %.1f ms of the burst sample, no latency figure",
                           give_up_ms));
        else
            report("candidate latency, sample end to last bit", ms(candidate_frame_end - burst_end), "<=",
                   target_ms, "ms");
        if (errors != 0 || missed != 0) begin
            $display("FAIL back_latency: %0d errors, %0d targets missed", errors, missed);
            $fatal(1);
        end
        $display("PASS back_latency");
        $finish;
    endtask

endmodule
