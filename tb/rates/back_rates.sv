`timescale 1ns / 1ps
`default_nettype none
`include "frb_config.vh"

module back_rates;

    localparam NTRIAL = `FRB_NTRIAL;
    localparam TBLOCK = `FRB_TBLOCK;
    localparam WARM = `FRB_WARM;
    localparam GROUPS = (TBLOCK + WARM) / 4;
    localparam RING_LOG2 = `FRB_RING_LOG2;
    localparam ABITS = 7 + RING_LOG2 - 2;
    localparam real CLOCK_HZ = 125.0e6;
    localparam real SAMPLE_CLOCKS = 26214.4;
    localparam real BLOCK_CLOCKS = 15099494.0;
    localparam integer WINDOW = 10000;
    // the pacer's level stays within 7 to 16, so n clocks hold at most (7 n + 9) / 10 reads
    localparam longint READ_SLACK = 9;
    localparam [31:0] T0 = 32'd32700;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg rst = 1'b1;
    longint cycle = 0;
    integer errors = 0;
    integer missed = 0;

    string mode = "block";
    integer cutout_len_arg = 256;
    longint spectrum_period = 26214;
    longint limit = 20000000;

    // a failed target and a failed check are counted apart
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
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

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
    wire        loader_issue [0:1];
    wire        read_issue [0:1];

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

            // loader commands leaving the controller for the device
            assign loader_issue[dev] = controller.pop[1];
            assign read_issue[dev] = controller.issue & ~controller.sel_we;

            sram_model #(.ABITS(ABITS), .NAME(dev ? "bottom" : "top"), .SALT(dev)) device (
                .clk(sram_clk), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n),
                .bw_n(sram_bw_n), .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .zz(sram_zz),
                .a(sram_a), .dq(sram_dq)
            );
        end
    endgenerate

    // +no_pace opens both pacers, to show the read checks failing
    initial
        if ($test$plusargs("no_pace")) begin
            force devices[0].controller.pace_open_next = 1'b1;
            force devices[1].controller.pace_open_next = 1'b1;
        end

    // ring contents, every byte with good parity
    function automatic [35:0] ring_word(input longint seed);
        longint state;
        reg [35:0] word;
        state = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
        state = state ^ (state >> 29);
        state = state * 64'hbf58476d1ce4e5b9;
        state = state ^ (state >> 32);
        for (int lane = 0; lane < 4; lane++) begin
            word[9*lane +: 8] = state[8*lane +: 8];
            word[9*lane + 8] = ^state[8*lane +: 8];
        end
        return word;
    endfunction

    initial begin
        #1;
        for (longint i = 0; i < (64'd1 << ABITS); i++) begin
            devices[0].device.mem[i] = ring_word(2 * i);
            devices[1].device.mem[i] = ring_word(2 * i + 1);
        end

        // a changed byte with good parity, which only the sum check can see
        if ($test$plusargs("corrupt")) begin
            reg [35:0] word;
            word = devices[0].device.mem[{7'd0, T0[RING_LOG2-1:2]}];
            word[7:0] = word[7:0] ^ 8'h03;
            devices[0].device.mem[{7'd0, T0[RING_LOG2-1:2]}] = word;
        end
    end

    function automatic [7:0] ring_byte(input integer k, input [31:0] sample);
        reg [19:0] address;
        reg [35:0] word;
        address = {k[7:1], sample[RING_LOG2-1:2]};
        word = ring_word(2 * longint'(address) + k[0]);
        return word[9 * sample[1:0] +: 8];
    endfunction

    // engine on client 1, ring status fixed so that the block from T0 is ready
    wire        g_valid, g_credit;
    wire [63:0] g_sum;
    wire [31:0] g_t, g_t0;
    wire [14:0] g_d, g_dmax;
    wire        g_first, g_last, g_block_last;
    wire [31:0] engine_parity, engine_stalls, engine_holds;

    dedisp_engine engine (
        .clk(clk), .rst(rst), .enable(1'b1),
        .top_req(c_req[0][1]), .top_gnt(c_gnt[0][1]), .top_we(c_we[0][1]), .top_addr(c_addr[0][1]),
        .top_wdata(c_wdata[0][1]), .top_be(c_be[0][1]), .top_rvalid(c_rvalid[0][1]),
        .top_rdata(c_rdata[0][1]), .top_rperr(c_rperr[0][1]),
        .bot_req(c_req[1][1]), .bot_gnt(c_gnt[1][1]), .bot_we(c_we[1][1]), .bot_addr(c_addr[1][1]),
        .bot_wdata(c_wdata[1][1]), .bot_be(c_be[1][1]), .bot_rvalid(c_rvalid[1][1]),
        .bot_rdata(c_rdata[1][1]), .bot_rperr(c_rperr[1][1]),
        .ring_written(T0 + TBLOCK - 1), .ring_any(1'b1), .valid_from(T0),
        .g_valid(g_valid), .g_credit(g_credit), .g_sum(g_sum), .g_t(g_t), .g_d(g_d), .g_dmax(g_dmax),
        .g_t0(g_t0), .g_first(g_first), .g_last(g_last), .g_block_last(g_block_last),
        .block_start(), .next_t0(), .parity_count(engine_parity), .stall_count(engine_stalls),
        .hold_count(engine_holds)
    );

    // a sink that takes every group at once
    credit_rx #(.WIDTH(1), .DEPTH(16)) g_sink (
        .clk(clk), .rst(rst), .in_valid(g_valid), .in_data(1'b0), .credit(g_credit),
        .out_valid(), .out_ready(1'b1), .out_data()
    );

    // ring writer on client 0, fed with one spectrum per sample period beyond the block
    reg        norm_valid = 1'b0;
    wire       norm_ready;
    reg [7:0]  norm_k = 8'd0;
    reg [31:0] norm_j = T0 + TBLOCK;
    wire [31:0] writer_written, writer_from, writer_head;
    wire        writer_any, deg_valid, deg_degraded;
    wire [31:0] deg_j;

    // the normalizer's end of the credit stream
    wire        sent_valid, norm_credit;
    wire [49:0] sent;

    credit_tx #(.WIDTH(50), .CREDITS(8)) normalizer_end (
        .clk(clk), .rst(rst),
        .in_valid(norm_valid), .in_ready(norm_ready),
        .in_data({norm_k, norm_k ^ norm_j[7:0], norm_j, 1'b0, 1'b1}),
        .out_valid(sent_valid), .out_data(sent), .credit(norm_credit)
    );

    ring_writer writer (
        .clk(clk), .rst(rst),
        .norm_valid(sent_valid), .norm_credit(norm_credit), .norm_k(sent[49:42]),
        .norm_x(sent[41:34]), .norm_j(sent[33:2]), .norm_degraded(sent[1]), .norm_warm(sent[0]),
        .jump(1'b0),
        .t_req(c_req[0][0]), .t_gnt(c_gnt[0][0]), .t_addr(c_addr[0][0]),
        .t_wdata(c_wdata[0][0]), .t_be(c_be[0][0]),
        .b_req(c_req[1][0]), .b_gnt(c_gnt[1][0]), .b_addr(c_addr[1][0]),
        .b_wdata(c_wdata[1][0]), .b_be(c_be[1][0]),
        .ring_written(writer_written), .ring_any(writer_any), .valid_from(writer_from),
        .ring_head(writer_head),
        .deg_valid(deg_valid), .deg_j(deg_j), .deg_degraded(deg_degraded),
        .sample_valid(), .sample_j(), .sample_degraded()
    );

    // cutout reader on client 2, sees the same ring as the engine
    reg        cand_valid = 1'b0;
    wire       cand_ready;
    reg [14:0] cand_d = NTRIAL - 1;
    reg [31:0] cand_t = T0 + 200;
    reg [2:0]  cand_wcode = 3'd6;

    // the sifter's credit source in front of the reader
    wire        cand_sent, cand_credit;
    wire [14:0] sent_d;
    wire [31:0] sent_t;
    wire [2:0]  sent_wcode;

    credit_tx #(.WIDTH(50), .CREDITS(4)) cand_source (
        .clk(clk), .rst(rst), .in_valid(cand_valid), .in_ready(cand_ready),
        .in_data({cand_d, cand_t, cand_wcode}), .out_valid(cand_sent),
        .out_data({sent_d, sent_t, sent_wcode}), .credit(cand_credit)
    );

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
        .cand_valid(cand_sent), .cand_credit(cand_credit), .cand_d(sent_d),
        .cand_dlo(sent_d - 15'd2), .cand_dhi(sent_d), .cand_t(sent_t),
        .cand_tlo(sent_t - 32'd80), .cand_thi(sent_t + 32'd3), .cand_wcode(sent_wcode),
        .cand_snr(16'd2600), .cand_count(16'd9), .cand_flags(8'd0),
        .cp_valid(cp_valid), .cp_credit(cp_credit), .cp_num(cp_num), .cp_d(cp_d), .cp_dlo(cp_dlo),
        .cp_dhi(cp_dhi), .cp_t(cp_t), .cp_tlo(cp_tlo), .cp_thi(cp_thi), .cp_wcode(cp_wcode),
        .cp_snr(cp_snr), .cp_count(cp_count), .cp_flags(cp_flags),
        .cutout_len(cutout_len_arg[9:0]),
        .ring_written(T0 + TBLOCK - 1), .ring_head(T0 + TBLOCK - 1), .ring_any(1'b1),
        .valid_from(T0 - 32'd20000),
        .t_req(c_req[0][2]), .t_gnt(c_gnt[0][2]), .t_we(c_we[0][2]), .t_addr(c_addr[0][2]),
        .t_rvalid(c_rvalid[0][2]), .t_rdata(c_rdata[0][2]), .t_rperr(c_rperr[0][2]),
        .b_req(c_req[1][2]), .b_gnt(c_gnt[1][2]), .b_we(c_we[1][2]), .b_addr(c_addr[1][2]),
        .b_rvalid(c_rvalid[1][2]), .b_rdata(c_rdata[1][2]), .b_rperr(c_rperr[1][2]),
        .co_valid(co_valid), .co_cand(co_cand), .co_first(co_first), .co_nchan(co_nchan),
        .co_len(co_len), .co_flags(co_flags), .co_start(co_start), .co_raddr(co_raddr),
        .co_rdata(co_rdata), .co_done(co_done)
    );

    // ethernet block as the chunk sink, registers at their reset values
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
        .health_tick(1'b0), .block_start(1'b0),
        .reset_request(), .arm(), .threshold(), .k_w(), .trial_gap(), .cutout_len(), .norm_shift(),
        .rate_limit(), .lane_trim_a(), .lane_trim_b(),
        .status(32'd0), .spec_dropped(8'd0), .parity_errors_top(32'd0), .parity_errors_bottom(32'd0),
        .dropped_clusters(32'd0), .pps_alarms(32'd0),
        .time_origin(64'd0), .pps_count(32'd0), .freq_cap_a(32'd0), .freq_cap_b(32'd0),
        .freq_chan(32'd0), .freq_eth_rx(32'd0)
    );

    // delay table for the sum check
    reg [23:0] delay_step [0:255];
    initial $readmemh("gen/tables/delay_table.hex", delay_step);

    function automatic integer channel_delay(input integer k, input integer d);
        longint product;
        product = longint'(d) * delay_step[k] + (64'd1 << 19);
        return integer'(product >> 20);
    endfunction

    // SRAM traffic per device and client, and the loader's busiest window
    longint grants [0:1][0:2];
    longint read_words [0:1][0:2];
    bit     loader_history [0:1][0:WINDOW-1];
    integer loader_in_window [0:1];
    integer loader_window_max [0:1];
    bit     issue_history [0:1][0:WINDOW-1];
    integer issue_in_window [0:1];
    integer issue_window_max [0:1];
    bit     reads_history [0:1][0:WINDOW-1];
    integer reads_in_window [0:1];
    integer reads_window_max [0:1];
    longint device_reads [0:1];
    integer window_slot = 0;

    initial begin
        for (int device = 0; device < 2; device++) begin
            for (int client = 0; client < 3; client++) begin
                grants[device][client] = 0;
                read_words[device][client] = 0;
            end
            for (int i = 0; i < WINDOW; i++) begin
                loader_history[device][i] = 1'b0;
                issue_history[device][i] = 1'b0;
                reads_history[device][i] = 1'b0;
            end
            loader_in_window[device] = 0;
            loader_window_max[device] = 0;
            issue_in_window[device] = 0;
            issue_window_max[device] = 0;
            reads_in_window[device] = 0;
            reads_window_max[device] = 0;
            device_reads[device] = 0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            for (int device = 0; device < 2; device++) begin
                for (int client = 0; client < 3; client++) begin
                    if (c_req[device][client] && c_gnt[device][client])
                        grants[device][client] += 1;
                    if (c_rvalid[device][client])
                        read_words[device][client] += 1;
                end
                begin
                    bit accepted;
                    accepted = c_req[device][1] & c_gnt[device][1];
                    loader_in_window[device] += int'(accepted) - int'(loader_history[device][window_slot]);
                    loader_history[device][window_slot] = accepted;
                    if (loader_in_window[device] > loader_window_max[device])
                        loader_window_max[device] = loader_in_window[device];
                end
                issue_in_window[device] += int'(loader_issue[device]) - int'(issue_history[device][window_slot]);
                issue_history[device][window_slot] = loader_issue[device];
                if (issue_in_window[device] > issue_window_max[device])
                    issue_window_max[device] = issue_in_window[device];
                // read commands as the queues issue them to the device, of every client
                device_reads[device] += longint'(read_issue[device]);
                reads_in_window[device] += int'(read_issue[device]) - int'(reads_history[device][window_slot]);
                reads_history[device][window_slot] = read_issue[device];
                if (reads_in_window[device] > reads_window_max[device])
                    reads_window_max[device] = reads_in_window[device];
            end
            window_slot = window_slot == WINDOW - 1 ? 0 : window_slot + 1;
        end
    end

    // spectrum source, one spectrum of 256 samples every period
    longint next_spectrum = 64;
    longint spectrum_start = 0;
    longint spectra_offered = 0;
    longint spectra_committed = 0;
    longint commit_latency_max = 0;
    longint ready_low = 0;
    bit     late_spectrum = 1'b0;

    always @(posedge clk) begin
        if (!rst) begin
            if (norm_valid && !norm_ready)
                ready_low <= ready_low + 1;
            if (norm_valid && norm_ready) begin
                if (norm_k == 8'd255) begin
                    norm_valid <= 1'b0;
                    norm_j <= norm_j + 1;
                end
                norm_k <= norm_k + 8'd1;
            end
            if (cycle == next_spectrum) begin
                if (norm_valid || spectra_committed != spectra_offered)
                    late_spectrum <= 1'b1;
                norm_valid <= 1'b1;
                spectrum_start <= cycle;
                spectra_offered <= spectra_offered + 1;
                next_spectrum <= next_spectrum + spectrum_period;
            end
        end
    end

    reg [31:0] written_before = 32'd0;
    reg        any_before = 1'b0;

    always @(posedge clk) begin
        written_before <= writer_written;
        any_before <= writer_any;
        if (!rst && writer_any && (!any_before || writer_written != written_before)) begin
            spectra_committed <= spectra_committed + 1;
            if (cycle - spectrum_start > commit_latency_max)
                commit_latency_max <= cycle - spectrum_start;
        end
    end

    // trial sums, every sum of the checked trials compared with the ring
    longint groups_seen = 0;
    longint block_end = 0;
    longint sums_checked = 0;
    integer group_in_trial = 0;

    function automatic bit checked_trial(input integer d);
        return d == 0 || d == NTRIAL - 1 || d % 997 == 0;
    endfunction

    always @(posedge clk) begin
        if (!rst && g_valid) begin
            if (g_first)
                group_in_trial = 0;
            if (g_t0 != T0 || g_t != T0 - WARM + 4 * group_in_trial)
                fail($sformatf("trial %0d group %0d tagged t0 %0d t %0d", g_d, group_in_trial, g_t0, g_t));
            if (checked_trial(g_d)) begin
                for (int i = 0; i < 4; i++) begin
                    integer expected;
                    expected = 0;
                    for (int k = 0; k < 256; k++)
                        expected += ring_byte(k, g_t + i - channel_delay(k, g_d));
                    if (g_sum[16*i +: 16] != expected[15:0])
                        fail($sformatf("S(%0d, %0d) = %0d, expected %0d", g_d, g_t + i, g_sum[16*i +: 16], expected));
                    sums_checked += 1;
                end
            end
            group_in_trial += 1;
            groups_seen <= groups_seen + 1;
            if (g_last && g_block_last && block_end == 0)
                block_end <= cycle;
        end
    end

    // frames on the RGMII pins, one byte per cycle from the two nibbles
    reg [3:0] low_nibble;
    reg       tx_enable = 1'b0;
    reg       in_frame = 1'b0;
    integer   frame_bytes = 0;
    byte      frame_kind;
    longint   pin_bytes = 0;
    longint   pin_frames = 0;
    longint   first_frame_start = -1;

    typedef struct {
        longint start;
        longint launch;
        byte kind;
        integer bytes;
    } frame_record;

    frame_record frames [$];
    frame_record frames_log [$];
    longint launches [$];

    always @(posedge clk) begin
        if (eth.tx_start)
            launches.push_back(cycle);
    end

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
            // 8 bytes of preamble, 14 of MAC header, 20 of IPv4, 8 of UDP, then the datagram
            if (frame_bytes == 50 && {rgmii_txd, low_nibble} != 8'h46)
                fail("datagram header not found at byte 50");
            if (frame_bytes == 52)
                frame_kind = {rgmii_txd, low_nibble};
            frame_bytes += 1;
            pin_bytes += 1;
        end else if (in_frame) begin
            frame_record record;
            in_frame = 1'b0;
            pin_frames += 1;
            record.start = cycle - frame_bytes;
            record.kind = frame_kind;
            record.bytes = frame_bytes;
            if (launches.size() == 0) begin
                fail("frame on the pins without a launch");
                record.launch = -1;
            end else
                record.launch = launches.pop_front();
            frames.push_back(record);
            frames_log.push_back(record);
        end
    end

    // candidate datagrams against cutout chunks, each record sent to the packetizer is an offer
    longint offers [$];
    longint candidates_sent = 0;
    longint cutouts_sent = 0;
    longint chunks_behind = 0;

    always @(posedge clk) begin
        if (!rst && cp_valid)
            offers.push_back(cycle);
    end

    always @(posedge clk) begin
        while (frames.size() != 0) begin
            frame_record record;
            record = frames.pop_front();
            if (record.kind == 8'd1) begin
                candidates_sent += 1;
                if (offers.size() == 0)
                    fail("candidate datagram without an offer");
                else
                    void'(offers.pop_front());
            end else if (record.kind == 8'd2) begin
                cutouts_sent += 1;
                if (offers.size() != 0 && record.launch >= offers[0] + 2) begin
                    chunks_behind += 1;
                    fail($sformatf("cutout launched at %0d ahead of a candidate offered at %0d", record.launch,
                                   offers[0]));
                end
            end else
                fail($sformatf("datagram of kind %0d", record.kind));
        end
    end

    // cutout schedule: one cutout alone from the start of the block, then a queue of 16,
    // with further candidates offered while the queue drains
    longint cutout_words;
    longint chunks_per_cutout;
    longint chunks_done = 0;
    longint words_back = 0;
    longint single_offer = 0, single_read = 0, single_sent = 0;
    longint queue_offer = 0, queue_read = 0, queue_sent = 0;
    longint extra_candidates = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (co_done) begin
                chunks_done <= chunks_done + 1;
                if (co_flags != 8'd0)
                    fail($sformatf("chunk of candidate %0d flagged %h", co_cand, co_flags));
            end
            words_back <= words_back + c_rvalid[0][2] + c_rvalid[1][2];
        end
    end

    task automatic offer_candidate();
        cand_valid <= 1'b1;
        do @(posedge clk); while (!cand_ready);
        cand_valid <= 1'b0;
    endtask

    initial begin : cutout_schedule
        wait (!rst);
        if (mode != "cutout")
            disable cutout_schedule;
        cutout_words = 256 * cutout_len_arg / 4;
        chunks_per_cutout = 256 * cutout_len_arg / 1024;
        repeat (200) @(posedge clk);

        single_offer = cycle;
        offer_candidate();
        wait (words_back == cutout_words);
        single_read = cycle;
        wait (chunks_done == chunks_per_cutout);
        single_sent = cycle;

        repeat (100) @(posedge clk);
        queue_offer = cycle;
        for (int i = 0; i < 16; i++)
            offer_candidate();
        fork
            begin
                wait (words_back == 17 * cutout_words);
                queue_read = cycle;
                wait (chunks_done == 17 * chunks_per_cutout);
                queue_sent = cycle;
            end
            begin
                forever begin
                    repeat (40000) @(posedge clk);
                    offer_candidate();
                    extra_candidates += 1;
                end
            end
        join_any
        disable fork;
    end

    // run control
    initial begin
        void'($value$plusargs("mode=%s", mode));
        void'($value$plusargs("len=%d", cutout_len_arg));
        void'($value$plusargs("period=%d", spectrum_period));
        void'($value$plusargs("limit=%d", limit));
        if (mode != "block" && mode != "cutout")
            $fatal(1, "unknown +mode=%s", mode);
        $display("back_rates: mode %s, L %0d, spectrum every %0d clocks, NTRIAL %0d, TBLOCK %0d", mode,
                 cutout_len_arg, spectrum_period, NTRIAL, TBLOCK);
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        if (mode == "block")
            wait (block_end != 0 || cycle >= limit);
        else
            wait (queue_sent != 0 || cycle >= limit);
        repeat (20) @(posedge clk);
        finish_run();
    end

    function automatic real share(input longint count, input longint clocks);
        return clocks > 0 ? 100.0 * real'(count) / real'(clocks) : 0.0;
    endfunction

    task automatic finish_run();
        longint clocks;
        real seconds;
        clocks = cycle - 8;
        seconds = real'(clocks) / CLOCK_HZ;
        $display("back_rates: %0d clocks simulated (%.3f ms), %0d sums checked, engine stall %0d hold %0d parity %0d",
                 clocks, 1.0e3 * seconds, sums_checked, engine_stalls, engine_holds, engine_parity);

        if (mode == "block") begin
            longint block_clocks;
            real trial_sums;
            real read_bits;
            block_clocks = block_end - 8;
            if (block_end == 0 || groups_seen != longint'(NTRIAL) * GROUPS) begin
                fail($sformatf("block not finished: %0d of %0d groups in %0d clocks, no block figures", groups_seen,
                               longint'(NTRIAL) * GROUPS, clocks));
            end else begin
                trial_sums = real'(NTRIAL) * TBLOCK * CLOCK_HZ / real'(block_clocks);
                report("engine clocks per block", real'(block_clocks), "<=", BLOCK_CLOCKS, "clocks");
                report("engine duty", share(block_clocks, longint'(BLOCK_CLOCKS)), "<=", 100.0, "%");
                report("trial sums per second", trial_sums, ">=", real'(NTRIAL) * CLOCK_HZ / SAMPLE_CLOCKS, "1/s");
                for (int device = 0; device < 2; device++) begin
                    string name = device ? "bottom" : "top";
                    report({name, " loader share over the block"}, share(grants[device][1], block_clocks), "<=", 70.0,
                           "%");
                end
                read_bits = 32.0 * real'(grants[0][1] + grants[1][1]) / (real'(block_clocks) / CLOCK_HZ);
                report("loader reads of both devices, engine running", read_bits / 1.0e9, "<=", 0.7 * 8.0, "Gb/s");
                read_bits = 32.0 * real'(grants[0][1] + grants[1][1]) / (BLOCK_CLOCKS / CLOCK_HZ);
                report("loader reads of both devices, block period", read_bits / 1.0e9, "<=", 0.7 * 8.0, "Gb/s");
                $display("back_rates: loader read words %0d top, %0d bottom", grants[0][1], grants[1][1]);
            end
        end

        // the loader is held to 70 % at its port, and every read command to 70 % at the device
        for (int device = 0; device < 2; device++) begin
            string name = device ? "bottom" : "top";
            report({name, " loader share, busiest 10,000 clocks"}, share(loader_window_max[device], WINDOW), "<=",
                   70.0, "%");
            $display("RATE %-44s %16.9g    (loader commands at the device, no target)",
                     {name, " loader device cycles, busiest 10,000"}, share(issue_window_max[device], WINDOW));
            report({name, " device reads, busiest 10,000 clocks"}, real'(reads_window_max[device]), "<=",
                   real'((7 * WINDOW + READ_SLACK) / 10), "reads");
            report({name, " device reads over the run"}, real'(device_reads[device]), "<=",
                   real'((7 * clocks + READ_SLACK) / 10), "reads");
            $display("RATE %-44s %16.9g    (no target)", {name, " device read share, busiest 10,000"},
                     share(reads_window_max[device], WINDOW));
            $display("RATE %-44s %16.9g    (no target)", {name, " device read share over the run"},
                     share(device_reads[device], clocks));
        end

        begin
            real byte_writes;
            longint write_grants;
            write_grants = grants[0][0] + grants[1][0];
            if (spectra_committed < 2)
                fail("fewer than two spectra written");
            if (spectra_offered - spectra_committed > 1)
                fail($sformatf("%0d spectra offered, %0d committed", spectra_offered, spectra_committed));
            if (late_spectrum)
                fail("a spectrum was offered before the previous one was committed");
            byte_writes = real'(spectra_committed) * 256.0 / (real'(spectra_committed * spectrum_period) / CLOCK_HZ);
            report("ring writer byte writes per second", byte_writes, ">=", 256.0 * CLOCK_HZ / SAMPLE_CLOCKS, "1/s");
            report("ring writer commit latency", real'(commit_latency_max), "<=", real'(spectrum_period), "clocks");
            for (int device = 0; device < 2; device++) begin
                string name = device ? "bottom" : "top";
                $display("RATE %-44s %16.9g    (%0d grants, norm_ready low %0d clocks)",
                         {name, " ring writer share of cycles"}, share(grants[device][0], clocks), grants[device][0],
                         ready_low);
            end
            if (write_grants < spectra_committed * 256 || write_grants > (spectra_committed + 1) * 256)
                fail($sformatf("%0d byte writes for %0d spectra", write_grants, spectra_committed));
        end

        if (mode == "cutout") begin
            real deadline;
            real latency;
            real per_cutout;
            deadline = cutout_len_arg == 512 ? 3.018 : 3.032;
            latency = 0.2066;
            if (queue_sent == 0)
                fail("the queue of cutouts did not finish");
            report("one cutout, offer to last word read", 1.0e3 * real'(single_read - single_offer) / CLOCK_HZ,
                   "<=", 1.0e3 * (deadline - latency), "ms");
            report("one cutout, offer to last chunk sent", 1.0e3 * real'(single_sent - single_offer) / CLOCK_HZ,
                   "<=", 1.0e3 * (deadline - latency), "ms");
            report("16 cutouts, offer to last word read", 1.0e3 * real'(queue_read - queue_offer) / CLOCK_HZ,
                   "<=", 1.0e3 * (deadline - latency), "ms");
            report("16 cutouts, offer to last chunk sent", 1.0e3 * real'(queue_sent - queue_offer) / CLOCK_HZ,
                   "<=", 1.0e3 * (deadline - latency), "ms");
            per_cutout = real'(queue_sent - queue_offer) / CLOCK_HZ / 16.0;
            $display("back_rates: %.3f ms per queued cutout, %0d would fit in %.3f s", 1.0e3 * per_cutout,
                     longint'((deadline - latency) / per_cutout), deadline - latency);
            $display("back_rates: chunks sent %0d, candidates %0d (%0d offered while the queue drained)",
                     cutouts_sent, candidates_sent, extra_candidates);
            if (extra_candidates < 4)
                fail("fewer than four candidates offered during the cutout stream");
            report("cutout chunks launched ahead of a candidate", real'(chunks_behind), "<=", 0.0, "chunks");

            // steady output from the tenth frame on, after the token bucket has spent its store
            begin
                longint wire_bytes;
                longint enabled_bytes;
                longint span;
                int first;
                first = 10;
                wire_bytes = 0;
                enabled_bytes = 0;
                if (frames_log.size() < first + 20)
                    fail("too few frames for the output rate");
                else begin
                    for (int i = first; i < frames_log.size() - 1; i++) begin
                        wire_bytes += frames_log[i].bytes + 12;
                        enabled_bytes += frames_log[i].bytes;
                    end
                    span = frames_log[frames_log.size() - 1].start - frames_log[first].start;
                    report("output on the pins, share of 1 Gb/s", 100.0 * real'(wire_bytes) / real'(span), "<=",
                           40.0, "%");
                    $display("RATE %-44s %16.9g    (preamble to FCS, no target)", "bytes with TX_EN per second",
                             real'(enabled_bytes) * CLOCK_HZ / real'(span));
                    $display("back_rates: %0d frames, %0d bytes with TX_EN, %.4f of the link from the first frame",
                             pin_frames, pin_bytes, real'(pin_bytes + 12 * pin_frames) /
                             real'(frames_log[frames_log.size() - 1].start - frames_log[0].start));
                end
            end
        end

        if (errors != 0 || missed != 0) begin
            $display("FAIL back_rates: %0d errors, %0d targets missed", errors, missed);
            $fatal(1);
        end
        $display("PASS back_rates");
        $finish;
    endtask

endmodule
