`timescale 1ns / 1ps
`default_nettype none
`include "frb_config.vh"

module sram_dev_tb;

    localparam RING_LOG2 = `FRB_RING_LOG2;
    localparam RING = 1 << RING_LOG2;
    localparam ABITS = 7 + RING_LOG2 - 2;
    localparam NWORDS = 1 << ABITS;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg rst = 1'b1;
    reg ring_mode = 1'b0;
    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 3000000)
            $fatal(1, "watchdog: test not finished after %0d cycles", cycle);
    end

    task phase(input [8*40-1:0] name);
        $display("%0d: %0s", cycle, name);
    endtask

    task fail(input [8*100-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
            if (errors > 20)
                $fatal(1, "too many errors");
        end
    endtask

    // client ports, index [device][client], device 0 top, 1 bottom
    reg        gen_req   [0:1][0:2];
    reg        gen_we    [0:1][0:2];
    reg [19:0] gen_addr  [0:1][0:2];
    reg [31:0] gen_wdata [0:1][0:2];
    reg [3:0]  gen_be    [0:1][0:2];

    wire        req   [0:1][0:2];
    wire        gnt   [0:1][0:2];
    wire        we    [0:1][0:2];
    wire [19:0] addr  [0:1][0:2];
    wire [31:0] wdata [0:1][0:2];
    wire [3:0]  be    [0:1][0:2];
    wire        rvalid[0:1][0:2];
    wire [31:0] rdata [0:1][0:2];
    wire [3:0]  rperr [0:1][0:2];
    wire [31:0] perr_count [0:1];

    // commands leaving the slots, seen inside the controllers
    wire        issue [0:1];
    wire [1:0]  issue_client [0:1];
    wire        issue_we [0:1];
    wire [19:0] issue_addr [0:1];

    // ring writer and cutout reader
    wire        rw_req [0:1];
    wire [19:0] rw_addr [0:1];
    wire [31:0] rw_wdata [0:1];
    wire [3:0]  rw_be [0:1];
    wire        cr_req [0:1];
    wire        cr_we [0:1];
    wire [19:0] cr_addr [0:1];

    // client 0 writes, clients 1 and 2 read
    genvar dev, client;
    generate
        for (dev = 0; dev < 2; dev = dev + 1) begin : g_dev
            assign req[dev][0]   = ring_mode ? rw_req[dev]   : gen_req[dev][0];
            assign we[dev][0]    = 1'b1;
            assign addr[dev][0]  = ring_mode ? rw_addr[dev]  : gen_addr[dev][0];
            assign wdata[dev][0] = ring_mode ? rw_wdata[dev] : gen_wdata[dev][0];
            assign be[dev][0]    = ring_mode ? rw_be[dev]    : gen_be[dev][0];
            assign rvalid[dev][0] = 1'b0;
            assign rdata[dev][0] = 32'd0;
            assign rperr[dev][0] = 4'd0;

            assign req[dev][1]   = gen_req[dev][1];
            assign we[dev][1]    = 1'b0;
            assign addr[dev][1]  = gen_addr[dev][1];
            assign wdata[dev][1] = 32'd0;
            assign be[dev][1]    = 4'd0;

            assign req[dev][2]   = ring_mode ? cr_req[dev]  : gen_req[dev][2];
            assign we[dev][2]    = 1'b0;
            assign addr[dev][2]  = ring_mode ? cr_addr[dev] : gen_addr[dev][2];
            assign wdata[dev][2] = 32'd0;
            assign be[dev][2]    = 4'd0;

            wire [19:0] sram_a;
            wire [35:0] sram_dq;
            wire sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_zz;
            wire [3:0] sram_bw_n;

            sram_ctrl controller (
                .clk(clk), .rst(rst),
                .c0_req(req[dev][0]), .c0_gnt(gnt[dev][0]), .c0_addr(addr[dev][0]),
                .c0_wdata(wdata[dev][0]), .c0_be(be[dev][0]),
                .c1_req(req[dev][1]), .c1_gnt(gnt[dev][1]), .c1_addr(addr[dev][1]),
                .c1_rvalid(rvalid[dev][1]), .c1_rdata(rdata[dev][1]), .c1_rperr(rperr[dev][1]),
                .c2_req(req[dev][2]), .c2_gnt(gnt[dev][2]), .c2_addr(addr[dev][2]),
                .c2_rvalid(rvalid[dev][2]), .c2_rdata(rdata[dev][2]), .c2_rperr(rperr[dev][2]),
                .perr_count(perr_count[dev]),
                .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_cen_n(sram_cen_n),
                .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n),
                .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_zz(sram_zz)
            );

            assign issue[dev] = controller.issue;
            assign issue_client[dev] = controller.top;
            assign issue_we[dev] = controller.sel_we;
            assign issue_addr[dev] = controller.sel_addr;

            sram_model #(.ABITS(ABITS), .NAME(dev ? "bottom" : "top"), .SALT(dev)) device (
                .clk(sram_clk), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n),
                .bw_n(sram_bw_n), .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .zz(sram_zz),
                .a(sram_a), .dq(sram_dq)
            );
        end
    endgenerate

    // normalized sample source
    reg        norm_valid = 1'b0;
    wire       norm_ready;
    reg [7:0]  norm_k = 8'd0;
    reg [31:0] norm_j = 32'd0;
    reg        norm_degraded = 1'b0;
    reg        norm_warm = 1'b0;
    reg        jump = 1'b0;

    wire [31:0] ring_written, valid_from, ring_head;
    wire        ring_any;
    wire        deg_valid, deg_degraded;
    wire [31:0] deg_j;

    function [7:0] sample_value(input [7:0] k, input [31:0] j);
        sample_value = k * 8'd37 + j[7:0] * 8'd11 + j[11:4] + 8'd5;
    endfunction

    // the normalizer's end of the credit stream
    wire        sent_valid, norm_credit;
    wire [49:0] sent;
    wire [7:0]  sent_k = sent[49:42];
    wire [7:0]  sent_x = sent[41:34];
    wire [31:0] sent_j = sent[33:2];

    credit_tx #(.WIDTH(50), .CREDITS(8)) normalizer_end (
        .clk(clk), .rst(rst),
        .in_valid(norm_valid), .in_ready(norm_ready),
        .in_data({norm_k, sample_value(norm_k, norm_j), norm_j, norm_degraded, norm_warm}),
        .out_valid(sent_valid), .out_data(sent), .credit(norm_credit)
    );

    wire        sample_valid, sample_degraded;
    wire [31:0] sample_j;

    ring_writer writer (
        .clk(clk), .rst(rst),
        .norm_valid(sent_valid), .norm_credit(norm_credit), .norm_k(sent_k),
        .norm_x(sent_x), .norm_j(sent_j),
        .norm_degraded(sent[1]), .norm_warm(sent[0]), .jump(jump),
        .t_req(rw_req[0]), .t_gnt(gnt[0][0] & ring_mode), .t_addr(rw_addr[0]),
        .t_wdata(rw_wdata[0]), .t_be(rw_be[0]),
        .b_req(rw_req[1]), .b_gnt(gnt[1][0] & ring_mode), .b_addr(rw_addr[1]),
        .b_wdata(rw_wdata[1]), .b_be(rw_be[1]),
        .ring_written(ring_written), .ring_any(ring_any), .valid_from(valid_from),
        .ring_head(ring_head),
        .deg_valid(deg_valid), .deg_j(deg_j), .deg_degraded(deg_degraded),
        .sample_valid(sample_valid), .sample_j(sample_j), .sample_degraded(sample_degraded)
    );

    // candidates and cutout chunks
    reg        cand_valid = 1'b0;
    wire       cand_ready;
    reg [14:0] cand_d = 15'd0;
    reg [31:0] cand_t = 32'd0;
    reg [2:0]  cand_wcode = 3'd0;
    reg [9:0]  cutout_len = `FRB_CUTOUT_LEN;

    // the sifter's credit source and the packetizer's credit sink around the reader
    wire        cand_sent, cand_credit;
    wire [14:0] sent_d;
    wire [31:0] sent_t;
    wire [2:0]  sent_wcode;

    credit_tx #(.WIDTH(50), .CREDITS(4)) cand_source (
        .clk(clk), .rst(rst), .in_valid(cand_valid), .in_ready(cand_ready),
        .in_data({cand_d, cand_t, cand_wcode}), .out_valid(cand_sent),
        .out_data({sent_d, sent_t, sent_wcode}), .credit(cand_credit)
    );

    wire        cp_sent, cp_credit, cp_valid;
    reg         cp_ready = 1'b0;
    wire [31:0] cp_num, sent_num;
    wire [14:0] sent_cp_d;
    wire [7:0]  sent_flags;
    wire [14:0] cp_d, cp_dlo, cp_dhi;
    wire [31:0] cp_t, cp_tlo, cp_thi;
    wire [2:0]  cp_wcode;
    wire [15:0] cp_snr, cp_count;
    wire [7:0]  cp_flags;

    wire        co_valid;
    wire [31:0] co_cand, co_start;
    wire [15:0] co_first, co_nchan, co_len;
    wire [7:0]  co_flags;
    reg  [9:0]  co_raddr = 10'd0;
    wire [7:0]  co_rdata;
    reg         co_done = 1'b0;

    cutout_reader reader (
        .clk(clk), .rst(rst),
        .cand_valid(cand_sent), .cand_credit(cand_credit), .cand_d(sent_d),
        .cand_dlo(sent_d - 15'd1), .cand_dhi(sent_d + 15'd1), .cand_t(sent_t),
        .cand_tlo(sent_t - 32'd70), .cand_thi(sent_t), .cand_wcode(sent_wcode),
        .cand_snr(16'd3000), .cand_count(16'd5), .cand_flags(8'd1),
        .cp_valid(cp_sent), .cp_credit(cp_credit), .cp_num(sent_num), .cp_d(sent_cp_d), .cp_dlo(cp_dlo),
        .cp_dhi(cp_dhi), .cp_t(cp_t), .cp_tlo(cp_tlo), .cp_thi(cp_thi), .cp_wcode(cp_wcode),
        .cp_snr(cp_snr), .cp_count(cp_count), .cp_flags(sent_flags),
        .cutout_len(cutout_len),
        .ring_written(ring_written), .ring_head(ring_head), .ring_any(ring_any),
        .valid_from(valid_from),
        .t_req(cr_req[0]), .t_gnt(gnt[0][2] & ring_mode), .t_we(cr_we[0]), .t_addr(cr_addr[0]),
        .t_rvalid(rvalid[0][2] & ring_mode), .t_rdata(rdata[0][2]), .t_rperr(rperr[0][2]),
        .b_req(cr_req[1]), .b_gnt(gnt[1][2] & ring_mode), .b_we(cr_we[1]), .b_addr(cr_addr[1]),
        .b_rvalid(rvalid[1][2] & ring_mode), .b_rdata(rdata[1][2]), .b_rperr(rperr[1][2]),
        .co_valid(co_valid), .co_cand(co_cand), .co_first(co_first), .co_nchan(co_nchan),
        .co_len(co_len), .co_flags(co_flags), .co_start(co_start), .co_raddr(co_raddr),
        .co_rdata(co_rdata), .co_done(co_done)
    );

    credit_rx #(.WIDTH(55), .DEPTH(2)) cp_sink (
        .clk(clk), .rst(rst), .in_valid(cp_sent), .in_data({sent_num, sent_cp_d, sent_flags}),
        .credit(cp_credit), .out_valid(cp_valid), .out_ready(cp_ready), .out_data({cp_num, cp_d, cp_flags})
    );

    // reference contents in issue order, and expected reads per client
    reg [31:0] ref_data  [0:1][0:NWORDS-1];
    reg [3:0]  ref_known [0:1][0:NWORDS-1];
    reg [3:0]  ref_bad   [0:1][0:NWORDS-1];

    reg [31:0] exp_data [0:1][0:2][0:63];
    reg [3:0]  exp_mask [0:1][0:2][0:63];
    reg [3:0]  exp_bad  [0:1][0:2][0:63];
    integer    exp_wr [0:1][0:2];
    integer    exp_rd [0:1][0:2];
    integer    reads_checked = 0;
    reg        taken [0:1][0:2];

    // requests accepted and not yet issued, per client
    reg        wait_we    [0:1][0:2][0:7];
    reg [19:0] wait_addr  [0:1][0:2][0:7];
    reg [31:0] wait_wdata [0:1][0:2][0:7];
    reg [3:0]  wait_be    [0:1][0:2][0:7];
    reg        wait_track [0:1][0:2][0:7];
    integer    wait_cycle [0:1][0:2][0:7];
    integer    wait_in [0:1][0:2];
    integer    wait_out [0:1][0:2];

    integer d, c, n;
    initial begin
        for (d = 0; d < 2; d = d + 1) begin
            for (n = 0; n < NWORDS; n = n + 1) begin
                ref_data[d][n] = 32'd0;
                ref_known[d][n] = 4'd0;
                ref_bad[d][n] = 4'd0;
            end
            for (c = 0; c < 3; c = c + 1) begin
                exp_wr[d][c] = 0;
                exp_rd[d][c] = 0;
                wait_in[d][c] = 0;
                wait_out[d][c] = 0;
                gen_req[d][c] = 1'b0;
                gen_we[d][c] = 1'b0;
                gen_addr[d][c] = 20'd0;
                gen_wdata[d][c] = 32'd0;
                gen_be[d][c] = 4'd0;
                taken[d][c] = 1'b0;
            end
        end
    end

    // the command issued in this cycle must be the oldest one of its client, and no higher
    // client may hold a request accepted in the same cycle or earlier
    task issued(input integer dv);
        integer cl, hi, slot, lane, entry;
        begin
            cl = issue_client[dv];
            if (wait_out[dv][cl] == wait_in[dv][cl]) begin
                fail("command issued with nothing accepted");
            end else begin
                slot = wait_out[dv][cl] % 8;
                if (issue_we[dv] !== wait_we[dv][cl][slot] || issue_addr[dv] !== wait_addr[dv][cl][slot])
                    fail("issued command differs from the accepted one");
                for (hi = 0; hi < cl; hi = hi + 1)
                    if (wait_out[dv][hi] != wait_in[dv][hi] &&
                        wait_cycle[dv][hi][wait_out[dv][hi] % 8] <= wait_cycle[dv][cl][slot])
                        fail("request issued ahead of an older one of a higher client");
                if (wait_we[dv][cl][slot]) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (wait_be[dv][cl][slot][lane]) begin
                            ref_data[dv][wait_addr[dv][cl][slot]][8*lane +: 8] = wait_wdata[dv][cl][slot][8*lane +: 8];
                            ref_known[dv][wait_addr[dv][cl][slot]][lane] = 1'b1;
                            ref_bad[dv][wait_addr[dv][cl][slot]][lane] = 1'b0;
                        end
                    end
                end else if (wait_track[dv][cl][slot] && !rst) begin
                    entry = exp_wr[dv][cl] % 64;
                    exp_data[dv][cl][entry] = ref_data[dv][wait_addr[dv][cl][slot]];
                    exp_mask[dv][cl][entry] = ref_known[dv][wait_addr[dv][cl][slot]];
                    exp_bad[dv][cl][entry] = ref_bad[dv][wait_addr[dv][cl][slot]];
                    exp_wr[dv][cl] = exp_wr[dv][cl] + 1;
                end
                wait_out[dv][cl] = wait_out[dv][cl] + 1;
            end
        end
    endtask

    task observe(input integer dv, input integer cl);
        reg [31:0] wanted;
        reg [31:0] got_mask;
        integer slot, lane;
        begin
            taken[dv][cl] = req[dv][cl] & gnt[dv][cl];
            if (gnt[dv][cl] && rst)
                fail("grant during reset");
            if (taken[dv][cl]) begin
                if (wait_in[dv][cl] - wait_out[dv][cl] == 8)
                    fail("more than eight requests accepted and waiting");
                slot = wait_in[dv][cl] % 8;
                wait_we[dv][cl][slot] = we[dv][cl];
                wait_addr[dv][cl][slot] = addr[dv][cl];
                wait_wdata[dv][cl][slot] = wdata[dv][cl];
                wait_be[dv][cl][slot] = be[dv][cl];
                wait_track[dv][cl][slot] = 1'b1;
                wait_cycle[dv][cl][slot] = cycle;
                wait_in[dv][cl] = wait_in[dv][cl] + 1;
            end
            if (rvalid[dv][cl]) begin
                if (rst) begin
                    fail("read data during reset");
                end else if (exp_rd[dv][cl] == exp_wr[dv][cl]) begin
                    fail("read data with no read outstanding");
                end else begin
                    slot = exp_rd[dv][cl] % 64;
                    wanted = exp_data[dv][cl][slot];
                    got_mask = 32'd0;
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (exp_mask[dv][cl][slot][lane]) begin
                            got_mask[8*lane +: 8] = 8'hff;
                            if (exp_bad[dv][cl][slot][lane])
                                wanted[8*lane +: 8] = 8'd64;
                        end
                    end
                    if ((rdata[dv][cl] & got_mask) !== (wanted & got_mask)) begin
                        $display("  device %0d client %0d read %h expected %h mask %h", dv, cl,
                                 rdata[dv][cl], wanted, got_mask);
                        fail("read data differs from the issue order");
                    end
                    if ((rperr[dv][cl] & exp_mask[dv][cl][slot]) !== exp_bad[dv][cl][slot])
                        fail("parity flags differ");
                    exp_rd[dv][cl] = exp_rd[dv][cl] + 1;
                    reads_checked = reads_checked + 1;
                end
            end
        end
    endtask

    // a reset drops the reads in flight and those accepted but not yet issued
    always @(posedge clk) begin : scoreboard
        integer dv, cl, k;
        for (dv = 0; dv < 2; dv = dv + 1) begin
            if (issue[dv])
                issued(dv);
            for (cl = 0; cl < 3; cl = cl + 1) begin
                observe(dv, cl);
                if (rst) begin
                    exp_rd[dv][cl] = exp_wr[dv][cl];
                    for (k = 0; k < 8; k = k + 1)
                        wait_track[dv][cl][k] = 1'b0;
                end
            end
        end
    end

    // reads issued to each device in every window of 100 cycles, at most 70. +no_pace opens
    // the pacer to show the check failing.
    localparam PACE_WINDOW = 100;
    localparam PACE_LIMIT = 70;
    reg     pace_history [0:1][0:PACE_WINDOW-1];
    integer pace_count [0:1];
    integer pace_max [0:1];
    integer pace_slot = 0;

    initial begin : pace_init
        integer dv, k;
        for (dv = 0; dv < 2; dv = dv + 1) begin
            pace_count[dv] = 0;
            pace_max[dv] = 0;
            for (k = 0; k < PACE_WINDOW; k = k + 1)
                pace_history[dv][k] = 1'b0;
        end
        if ($test$plusargs("no_pace")) begin
            force g_dev[0].controller.pace_open_next = 1'b1;
            force g_dev[1].controller.pace_open_next = 1'b1;
        end
    end

    always @(posedge clk) begin : read_pace
        integer dv;
        reg read;
        for (dv = 0; dv < 2; dv = dv + 1) begin
            read = issue[dv] & ~issue_we[dv];
            pace_count[dv] = pace_count[dv] + read - pace_history[dv][pace_slot];
            pace_history[dv][pace_slot] = read;
            if (pace_count[dv] > pace_max[dv])
                pace_max[dv] = pace_count[dv];
            if (pace_count[dv] > PACE_LIMIT) begin
                $display("  device %0d: %0d reads in %0d cycles", dv, pace_count[dv], PACE_WINDOW);
                fail("reads above 70 % of a window");
            end
        end
        pace_slot = pace_slot == PACE_WINDOW - 1 ? 0 : pace_slot + 1;
    end

    // gnt is a register, so it must not move between clock edges when the clients change
    // their requests at the falling edge
    reg gnt_after_edge [0:1][0:2];

    always @(posedge clk) begin : gnt_sample
        integer dv, cl;
        #1;
        for (dv = 0; dv < 2; dv = dv + 1)
            for (cl = 0; cl < 3; cl = cl + 1)
                gnt_after_edge[dv][cl] = gnt[dv][cl];
    end

    always @(negedge clk) begin : gnt_stable
        integer dv, cl;
        #1;
        for (dv = 0; dv < 2; dv = dv + 1)
            for (cl = 0; cl < 3; cl = cl + 1)
                if (!rst && gnt[dv][cl] !== gnt_after_edge[dv][cl]) begin
                    $display("  device %0d client %0d", dv, cl);
                    fail("gnt changed between clock edges");
                end
    end

    // random traffic, driven at the falling edge
    integer rate [0:2];
    integer addr_span = 8;
    reg random_on = 1'b0;
    reg [31:0] rng = 32'h1234_5678;
    reg [31:0] traffic_seed;

    initial
        if ($value$plusargs("traffic_seed=%d", traffic_seed))
            rng = 32'h1234_5678 ^ (traffic_seed * 32'h9e37_79b9);

    function [31:0] next_random(input [31:0] value);
        reg [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            next_random = x ^ (x << 5);
        end
    endfunction

    always @(negedge clk) begin : traffic
        integer dv, cl;
        for (dv = 0; dv < 2; dv = dv + 1) begin
            for (cl = 0; cl < 3; cl = cl + 1) begin
                if (random_on && rst) begin
                    gen_req[dv][cl] = 1'b0;
                end else if (random_on && (taken[dv][cl] || !gen_req[dv][cl])) begin
                    rng = next_random(rng);
                    gen_req[dv][cl] = (rng % 100) < rate[cl];
                    rng = next_random(rng);
                    gen_we[dv][cl] = cl == 0;
                    gen_be[dv][cl] = rng[4:1] == 4'd0 ? 4'hf : rng[4:1];
                    gen_addr[dv][cl] = (rng[31] && addr_span > 8) ? {{(25 - ABITS){1'b0}}, rng[ABITS+4:5]}
                                     : {17'd0, rng[7:5]};
                    rng = next_random(rng);
                    gen_wdata[dv][cl] = rng;
                end
            end
        end
    end

    // one directed access, started at a falling edge; returns at the falling edge after the
    // rising edge that accepts it
    task automatic access(input integer dv, input integer cl, input write, input [19:0] word,
                input [31:0] data, input [3:0] lanes);
        begin
            gen_req[dv][cl] = 1'b1;
            gen_we[dv][cl] = write;
            gen_addr[dv][cl] = word;
            gen_wdata[dv][cl] = data;
            gen_be[dv][cl] = lanes;
            while (!gnt[dv][cl])
                @(negedge clk);
            @(negedge clk);
            gen_req[dv][cl] = 1'b0;
        end
    endtask

    // until every accepted request of the generated traffic has been issued and every read
    // returned
    task drain;
        integer guard;
        reg busy;
        begin
            guard = 0;
            busy = 1'b1;
            while (busy) begin
                repeat (12) @(negedge clk);
                busy = 1'b0;
                for (d = 0; d < 2; d = d + 1)
                    for (c = 0; c < 3; c = c + 1)
                        if ((!ring_mode || c == 1) &&
                            (wait_in[d][c] != wait_out[d][c] || exp_rd[d][c] != exp_wr[d][c]))
                            busy = 1'b1;
                guard = guard + 1;
                if (busy && guard == 10) begin
                    fail("requests or reads still outstanding after 120 cycles");
                    busy = 1'b0;
                end
            end
        end
    endtask

    task wait_idle;
        begin
            random_on = 1'b0;
            repeat (2) @(negedge clk);
            for (d = 0; d < 2; d = d + 1)
                for (c = 0; c < 3; c = c + 1)
                    gen_req[d][c] = 1'b0;
            drain;
        end
    endtask

    task sys_reset(input integer cycles);
        begin
            @(negedge clk);
            rst = 1'b1;
            repeat (cycles) @(negedge clk);
            rst = 1'b0;
        end
    endtask

    // issue cycle of the last directed access
    integer issued_at [0:1][0:2];
    always @(posedge clk) begin : issue_times
        integer dv;
        for (dv = 0; dv < 2; dv = dv + 1)
            if (issue[dv])
                issued_at[dv][issue_client[dv]] <= cycle;
    end

    // cycles of the last accepted request and the last read return
    integer accepted_at [0:1][0:2];
    integer returned_at [0:1][0:2];
    always @(posedge clk) begin : return_times
        integer dv, cl;
        for (dv = 0; dv < 2; dv = dv + 1)
            for (cl = 0; cl < 3; cl = cl + 1) begin
                if (req[dv][cl] && gnt[dv][cl])
                    accepted_at[dv][cl] <= cycle;
                if (rvalid[dv][cl])
                    returned_at[dv][cl] <= cycle;
            end
    end

    task controller_cases;
        integer t0, refused, dv, cl, writes_before, writes_taken;
        begin
            // write then read of another word on the next cycle: the read waits two cycles
            @(negedge clk);
            fork
                access(0, 0, 1'b1, 20'd3, 32'h1122_3344, 4'hf);
                begin
                    @(negedge clk);
                    access(0, 1, 1'b0, 20'd5, 32'd0, 4'hf);
                end
            join
            drain;
            if (issued_at[0][1] - issued_at[0][0] != 3)
                fail("read after write not held for two cycles");

            // write then read of the same word: the read is sampled after the write's data edge
            fork
                access(1, 0, 1'b1, 20'd9, 32'hcafe_f00d, 4'b0101);
                begin
                    @(negedge clk);
                    access(1, 2, 1'b0, 20'd9, 32'd0, 4'hf);
                end
            join
            drain;
            if (issued_at[1][2] - issued_at[1][0] != 3)
                fail("read of a word just written not held for its data edge");

            // byte writes merged in one word, read back by both readers
            access(0, 0, 1'b1, 20'd12, 32'haaaa_aaaa, 4'b1000);
            access(0, 0, 1'b1, 20'd12, 32'hbbbb_bbbb, 4'b0100);
            access(0, 0, 1'b1, 20'd12, 32'hcccc_cccc, 4'b0011);
            access(0, 1, 1'b0, 20'd12, 32'd0, 4'hf);
            access(0, 2, 1'b0, 20'd12, 32'd0, 4'hf);
            drain;

            // Single writes every 2 to 5 cycles while client 1 reads at the pacer's limit. A
            // decision that missed its own issue would repeat a write, and the controller's
            // checks stop on an issue from an empty queue or a ninth credit.
            writes_before = g_dev[0].device.writes;
            writes_taken = 0;
            gen_req[0][1] = 1'b1;
            gen_addr[0][1] = 20'd30;
            for (cl = 0; cl < 200; cl = cl + 1) begin
                rng = next_random(rng);
                repeat (1 + rng[1:0]) @(negedge clk);
                access(0, 0, 1'b1, 20'd31 + rng[4:2], rng, 4'hf);
                writes_taken = writes_taken + 1;
            end
            gen_req[0][1] = 1'b0;
            drain;
            if (g_dev[0].device.writes - writes_before != writes_taken)
                fail("single writes not seen exactly once by the device");

            // a read alone returns ten cycles after it is accepted
            access(1, 2, 1'b0, 20'd12, 32'd0, 4'hf);
            drain;
            if (returned_at[1][2] - accepted_at[1][2] != 10)
                fail("read not returned ten cycles after it was accepted");

            // the writer alone is accepted in every cycle, so its credits cover the round trip
            // to its queue. Reads are paced below one per cycle.
            @(negedge clk);
            gen_req[0][0] = 1'b1;
            gen_addr[0][0] = 20'd12;
            gen_wdata[0][0] = 32'h1357_9bdf;
            gen_be[0][0] = 4'hf;
            gen_req[1][0] = 1'b1;
            gen_addr[1][0] = 20'd9;
            gen_wdata[1][0] = 32'h2468_ace0;
            gen_be[1][0] = 4'hf;
            refused = 0;
            repeat (64) begin
                if (!gnt[0][0] || !gnt[1][0])
                    refused = refused + 1;
                @(negedge clk);
            end
            gen_req[0][0] = 1'b0;
            gen_req[1][0] = 1'b0;
            if (refused != 0)
                fail("the writer alone not accepted in every cycle");
            drain;

            // both readers reading at once on both devices
            @(negedge clk);
            for (dv = 0; dv < 2; dv = dv + 1) begin
                pace_max[dv] = 0;
                for (cl = 1; cl < 3; cl = cl + 1) begin
                    gen_req[dv][cl] = 1'b1;
                    gen_we[dv][cl] = 1'b0;
                    gen_addr[dv][cl] = 20'd12 + cl;
                    gen_be[dv][cl] = 4'hf;
                end
            end
            repeat (1000) @(negedge clk);
            for (dv = 0; dv < 2; dv = dv + 1)
                for (cl = 0; cl < 3; cl = cl + 1)
                    gen_req[dv][cl] = 1'b0;
            drain;
            if (pace_max[0] < PACE_WINDOW * 7 / 10 || pace_max[1] < PACE_WINDOW * 7 / 10)
                fail("reads paced below 70 % with both readers reading");

            // Reads in flight at a reset are dropped, and an access presented in the first
            // cycle after it is accepted in the third, because the controller's own reset
            // copies add one cycle.
            access(1, 0, 1'b1, 20'd20, 32'h0102_0304, 4'hf);
            access(1, 1, 1'b0, 20'd20, 32'd0, 4'hf);
            access(1, 2, 1'b0, 20'd20, 32'd0, 4'hf);
            t0 = reads_checked;
            rst = 1'b1;
            repeat (3) @(negedge clk);
            gen_req[1][1] = 1'b1;
            gen_we[1][1] = 1'b0;
            gen_addr[1][1] = 20'd20;
            gen_be[1][1] = 4'hf;
            gen_req[1][0] = 1'b1;
            gen_we[1][0] = 1'b1;
            gen_addr[1][0] = 20'd21;
            gen_wdata[1][0] = 32'h5566_7788;
            gen_be[1][0] = 4'hf;
            rst = 1'b0;
            repeat (2) begin
                if (gnt[1][0] || gnt[1][1])
                    fail("grant in the first two cycles after reset");
                @(negedge clk);
            end
            if (!gnt[1][0] || !gnt[1][1])
                fail("no grant in the third cycle after reset");
            @(negedge clk);
            gen_req[1][0] = 1'b0;
            gen_req[1][1] = 1'b0;
            access(1, 2, 1'b0, 20'd21, 32'd0, 4'hf);
            drain;
            if (reads_checked != t0 + 2)
                fail("reads around the reset not returned as expected");
        end
    endtask

    // parity: flip a stored bit in a few written words and read them back
    task parity_cases;
        integer count_before;
        begin
            access(0, 0, 1'b1, 20'd40, 32'h4142_4344, 4'hf);
            access(1, 0, 1'b1, 20'd41, 32'h5152_5354, 4'hf);
            drain;
            g_dev[0].device.flip_bit(40, 9 * 2 + 3);
            g_dev[1].device.flip_bit(41, 9 * 0 + 8);
            g_dev[1].device.flip_bit(41, 9 * 3 + 1);
            ref_bad[0][40] = 4'b0100;
            ref_bad[1][41] = 4'b1001;
            count_before = perr_count[0] + perr_count[1];
            access(0, 1, 1'b0, 20'd40, 32'd0, 4'hf);
            access(1, 2, 1'b0, 20'd41, 32'd0, 4'hf);
            drain;
            if (perr_count[0] + perr_count[1] != count_before + 3)
                fail("parity error count");
            access(0, 0, 1'b1, 20'd40, 32'h6162_6364, 4'b0100);
            access(0, 2, 1'b0, 20'd40, 32'd0, 4'hf);
            drain;
        end
    endtask

    // cutout checks against the specification
    localparam MAXCAND = 64;
    reg [14:0] cand_rec_d [0:MAXCAND-1];
    reg [31:0] cand_rec_t [0:MAXCAND-1];
    reg [2:0]  cand_rec_w [0:MAXCAND-1];
    reg [9:0]  cand_rec_l [0:MAXCAND-1];
    integer    cand_rec_expect [0:MAXCAND-1];
    reg [2:0]  cand_rec_flags [0:MAXCAND-1];
    integer    cand_rec_chunks [0:MAXCAND-1];
    reg        cand_rec_announced [0:MAXCAND-1];
    reg        cand_rec_marked [0:MAXCAND-1];
    integer    cand_count = 0;
    integer    chunks_checked = 0;
    integer    clean_chunks = 0;

    localparam CLEAN = 0, LOST = 1, INVALID = 2, PARITY = 3, ANY = 4, NONE = 5;

    reg [23:0] delay_step [0:255];
    initial $readmemh("gen/tables/delay_table.hex", delay_step);

    function [31:0] window_start(input [14:0] trial, input [31:0] t, input [2:0] wcode,
                                 input [9:0] len, input [7:0] k);
        reg [63:0] delay;
        begin
            delay = ({49'd0, trial} * {40'd0, delay_step[k]} + 64'd524288) >> 20;
            window_start = (t - (32'd1 << wcode) + 32'd1 - delay[31:0] - {22'd0, len} / 4) & ~32'd3;
        end
    endfunction

    // one corrupted ring byte at a time
    reg        bad_on = 1'b0;
    reg [7:0]  bad_k = 8'd0;
    reg [31:0] bad_j = 32'd0;

    reg [19:0] bad_word = 20'd0;

    task corrupt_ring(input [7:0] k, input [31:0] j);
        reg [19:0] word;
        begin
            word = ({13'd0, k[7:1]} << (RING_LOG2 - 2)) | {8'd0, j[RING_LOG2-1:2]};
            if (k[0])
                g_dev[1].device.flip_bit(word[ABITS-1:0], 9 * j[1:0] + 2);
            else
                g_dev[0].device.flip_bit(word[ABITS-1:0], 9 * j[1:0] + 2);
            ref_bad[k[0]][word[ABITS-1:0]][j[1:0]] = 1'b1;
            bad_word = word;
            bad_on = 1'b1;
            bad_k = k;
            bad_j = j;
        end
    endtask

    // flips the bit back, once no read of it is in flight
    task restore_ring;
        begin
            if (bad_k[0])
                g_dev[1].device.flip_bit(bad_word[ABITS-1:0], 9 * bad_j[1:0] + 2);
            else
                g_dev[0].device.flip_bit(bad_word[ABITS-1:0], 9 * bad_j[1:0] + 2);
            ref_bad[bad_k[0]][bad_word[ABITS-1:0]][bad_j[1:0]] = 1'b0;
            bad_on = 1'b0;
        end
    endtask

    task record_candidate(input [14:0] trial, input [31:0] t, input [2:0] wcode, input integer wanted);
        begin
            cand_rec_d[cand_count] = trial;
            cand_rec_t[cand_count] = t;
            cand_rec_w[cand_count] = wcode;
            cand_rec_l[cand_count] = wanted == NONE ? 10'd0 : cutout_len >= 512 ? 10'd512
                                   : cutout_len >= 256 ? 10'd256 : cutout_len >= 128 ? 10'd128 : 10'd64;
            cand_rec_expect[cand_count] = wanted;
            cand_rec_flags[cand_count] = 3'd0;
            cand_rec_chunks[cand_count] = 0;
            cand_rec_announced[cand_count] = 1'b0;
            cand_rec_marked[cand_count] = 1'b0;
            cand_count = cand_count + 1;
        end
    endtask

    task submit(input [14:0] trial, input [31:0] t, input [2:0] wcode, input integer wanted);
        begin
            @(negedge clk);
            cand_valid = 1'b1;
            cand_d = trial;
            cand_t = t;
            cand_wcode = wcode;
            @(posedge clk);
            while (!cand_ready)
                @(posedge clk);
            record_candidate(trial, t, wcode, wanted);
            @(negedge clk);
            cand_valid = 1'b0;
        end
    endtask

    // the packetizer side, where only a candidate without a cutout carries flag bit 2
    always @(posedge clk) begin
        if (cp_valid && cp_ready) begin
            if (cp_num >= cand_count) begin
                fail("candidate number out of range");
            end else begin
                cand_rec_announced[cp_num] = 1'b1;
                cand_rec_marked[cp_num] = cp_flags[2];
                if (cp_flags != (cand_rec_expect[cp_num] == NONE ? 8'h05 : 8'h01)) begin
                    $display("  candidate %0d record flags %h", cp_num, cp_flags);
                    fail("candidate record flags");
                end
            end
        end
    end

    always @(negedge clk) begin
        rng = next_random(rng);
        cp_ready = rng[3:0] != 4'd0;
    end

    always @(negedge clk) begin : chunk_reader
        integer byte_index, channel_index, number, step;
        reg [7:0] k;
        reg [31:0] s, j;
        reg [7:0] wanted;
        reg [9:0] len;
        reg clean, has_bad, aborted;
        if (co_valid && !co_done && !rst) begin
            aborted = 1'b0;
            number = co_cand;
            clean = co_flags[3:2] == 2'b00;
            has_bad = 1'b0;
            if (number >= cand_count) begin
                fail("chunk for an unknown candidate");
            end else if (cand_rec_expect[number] == NONE) begin
                $display("  chunk of candidate %0d", number);
                fail("chunk for a candidate sent without a cutout");
            end else begin
                if (!cand_rec_announced[number])
                    fail("cutout chunk ahead of its candidate");
                len = cand_rec_l[number];
                if (co_len != {6'd0, len})
                    fail("chunk length");
                if (co_nchan != 16'd1024 / {6'd0, len})
                    fail("channels in chunk");
                if (co_first != 16'd255 - cand_rec_chunks[number] * (1024 / len))
                    fail("first channel of chunk");
                if (co_start != window_start(cand_rec_d[number], cand_rec_t[number], cand_rec_w[number],
                                             len, co_first[7:0]))
                    fail("window start of chunk");
                // the byte comes back on the fourth cycle after its address
                for (step = 0; step < 1027; step = step + 1) begin
                    if (step < 1024)
                        co_raddr = step[9:0];
                    @(negedge clk);
                    if (rst)
                        aborted = 1'b1;
                    if (step < 3)
                        continue;
                    byte_index = step - 3;
                    channel_index = byte_index / len;
                    k = co_first[7:0] - channel_index[7:0];
                    s = window_start(cand_rec_d[number], cand_rec_t[number], cand_rec_w[number], len, k);
                    j = s + byte_index % len;
                    wanted = sample_value(k, j);
                    if (bad_on && k == bad_k && j == bad_j) begin
                        wanted = 8'd64;
                        has_bad = 1'b1;
                    end
                    if (clean && !aborted && co_rdata !== wanted) begin
                        $display("  cutout %0d channel %0d sample %0d read %0d expected %0d flags %b",
                                 number, k, j, co_rdata, wanted, co_flags);
                        fail("unmarked cutout byte differs from the ring");
                    end
                end
                if (!aborted) begin
                    if (clean && has_bad && !co_flags[4])
                        fail("bad parity byte without the parity flag");
                    if (clean)
                        clean_chunks = clean_chunks + 1;
                    cand_rec_flags[number] = cand_rec_flags[number] | co_flags[4:2];
                    cand_rec_chunks[number] = cand_rec_chunks[number] + 1;
                    chunks_checked = chunks_checked + 1;
                end
            end
            co_done = 1'b1;
            @(negedge clk);
            co_done = 1'b0;
        end
    end

    task check_cutouts;
        integer i;
        begin
            for (i = 0; i < cand_count; i = i + 1) begin
                if (cand_rec_chunks[i] != cand_rec_l[i] / 4) begin
                    $display("  cutout %0d has %0d chunks", i, cand_rec_chunks[i]);
                    fail("cutout incomplete");
                end
                if (cand_rec_flags[i] != 3'b000 || cand_rec_expect[i] != CLEAN)
                    $display("  cutout %0d trial %0d t %0d width code %0d length %0d: flags %b",
                             i, cand_rec_d[i], cand_rec_t[i], cand_rec_w[i], cand_rec_l[i], cand_rec_flags[i]);
                case (cand_rec_expect[i])
                    CLEAN:   if (cand_rec_flags[i] != 3'b000) fail("clean cutout flagged");
                    LOST:    if (!cand_rec_flags[i][0]) fail("overwritten cutout not flagged lost");
                    INVALID: if (!cand_rec_flags[i][1]) fail("cutout count_before valid-from not flagged");
                    PARITY:  if (cand_rec_flags[i] != 3'b100) fail("parity cutout flags");
                    NONE:    if (!cand_rec_marked[i]) fail("candidate without a cutout not marked");
                    default: ;
                endcase
            end
        end
    endtask

    task wait_cutouts;
        integer i, guard;
        reg done;
        begin
            guard = 0;
            done = 1'b0;
            while (!done) begin
                @(negedge clk);
                guard = guard + 1;
                done = 1'b1;
                for (i = 0; i < cand_count; i = i + 1)
                    if (cand_rec_chunks[i] != cand_rec_l[i] / 4)
                        done = 1'b0;
                if (guard > 1000000) begin
                    fail("cutouts not finished");
                    done = 1'b1;
                end
            end
        end
    endtask

    // normalized samples: 256 channels per sample, then a gap
    reg stream_on = 1'b0;
    reg stream_hold = 1'b0;
    integer sample_gap = 40;
    integer gap_left = 0;
    reg [31:0] next_j = 32'd0;
    reg [31:0] warm_from = 32'd0;
    reg [31:0] degraded_from = 32'd0, degraded_to = 32'd0;
    reg norm_taken = 1'b0;

    always @(posedge clk)
        norm_taken = norm_valid & norm_ready;

    reg first_after_reset = 1'b0;

    always @(posedge clk) begin
        if (first_after_reset && !rst && stream_on && !(norm_valid && norm_ready))
            fail("no sample accepted in the first cycle after reset");
    end

    always @(negedge clk) begin
        if (rst || !stream_on) begin
            norm_valid = 1'b0;
            norm_k = 8'd0;
            norm_j = next_j;
            first_after_reset = rst;
        end else if (first_after_reset) begin
            norm_valid = 1'b1;
            norm_j = next_j;
            norm_warm = next_j >= warm_from;
            norm_degraded = next_j >= degraded_from && next_j < degraded_to;
            first_after_reset = 1'b0;
        end else begin
            if (norm_taken) begin
                if (norm_k == 8'd255) begin
                    norm_valid = 1'b0;
                    next_j = next_j + 32'd1;
                    gap_left = sample_gap;
                end
                norm_k = norm_k + 8'd1;
            end
            if (!norm_valid && gap_left > 0) begin
                gap_left = gap_left - 1;
            end else if (!norm_valid || norm_taken) begin
                rng = next_random(rng);
                norm_valid = rng[2:0] != 3'd0;
            end
            norm_j = next_j;
            norm_warm = next_j >= warm_from;
            norm_degraded = next_j >= degraded_from && next_j < degraded_to;
            if (stream_hold)
                norm_valid = 1'b0;
        end
    end

    // The mode of each sample is reported when the writer takes its channel 0, before the
    // sample is reported written.
    reg [31:0] last_sample = 32'd0;
    reg        sample_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            sample_seen = 1'b0;
        end else begin
            if (deg_valid && !(sample_seen && $signed(last_sample - deg_j) >= 0))
                fail("sample reported written before its mode");
            if (sample_valid) begin
                if (sample_degraded != (sample_j >= degraded_from && sample_j < degraded_to))
                    fail("sample mode report flag");
                last_sample = sample_j;
                sample_seen = 1'b1;
            end
        end
    end

    // degraded-sample report
    reg [31:0] last_report = 32'd0;
    reg        report_seen = 1'b0;
    integer    reports = 0;
    always @(posedge clk) begin
        if (rst) begin
            report_seen = 1'b0;
        end else if (deg_valid) begin
            if (report_seen && $signed(deg_j - last_report) <= 0)
                fail("degraded report out of sequence");
            if (deg_degraded != (deg_j >= degraded_from && deg_j < degraded_to))
                fail("degraded report flag");
            if (deg_j != ring_written)
                fail("report and written index disagree");
            last_report = deg_j;
            report_seen = 1'b1;
            reports = reports + 1;
        end
    end

    task wait_written(input [31:0] j);
        begin
            while (!(ring_any && $signed(ring_written - j) >= 0))
                @(negedge clk);
        end
    endtask

    // valid-from checked at every commit while the counters are forced far ahead of it
    reg        follow_on = 1'b0;
    reg [31:0] follow_from = 32'd0;

    always @(posedge clk) begin
        if (follow_on && deg_valid) begin
            if (deg_j - follow_from >= 32'd1 << 24)
                follow_from = deg_j - (32'd1 << 24);
            if (valid_from != follow_from) begin
                $display("  written %0d valid-from %0d expected %0d", deg_j, valid_from, follow_from);
                fail("valid-from does not follow 2^24 samples behind");
            end
        end
    end

    // the written index forced to 300 samples short of a distance past valid-from, then a
    // cutout 100 samples either side of the crossing
    task long_run(input [32:0] distance);
        reg [31:0] crossing;
        begin
            @(negedge clk);
            while (norm_k != 8'd0 || gap_left == 0)
                @(negedge clk);
            stream_on = 1'b0;
            while (ring_written != next_j - 32'd1)
                @(negedge clk);
            repeat (4) @(negedge clk);
            follow_from = valid_from;
            crossing = valid_from + distance[31:0];
            next_j = crossing - 32'd300;
            writer.ring_written = next_j - 32'd1;
            warm_from = 32'd0;
            degraded_from = 32'd0;
            degraded_to = 32'd0;
            report_seen = 1'b0;
            follow_on = 1'b1;
            stream_on = 1'b1;

            wait_written(crossing - 32'd100);
            submit(15'd20, crossing - 32'd100, 3'd3, CLEAN);
            wait_written(crossing + 32'd100);
            submit(15'd20, crossing + 32'd100, 3'd3, CLEAN);
            wait_written(crossing + 32'd200);
            wait_cutouts;
            follow_on = 1'b0;
        end
    endtask

    task ring_cases;
        reg [31:0] j0, t;
        integer i;
        begin
            // start of the ring after power-up
            j0 = 32'd5000;
            next_j = j0;
            warm_from = j0 + 32'd3;
            degraded_from = j0 + 32'd10;
            degraded_to = j0 + 32'd13;
            ring_mode = 1'b1;
            rate[0] = 0;
            rate[1] = 10;
            rate[2] = 0;
            sample_gap = 600;
            addr_span = NWORDS;
            random_on = 1'b1;
            stream_on = 1'b1;
            wait_written(j0 + 32'd250);
            if (valid_from != warm_from)
                fail("valid-from after power-up");

            // widths 1 and 64 at the reset length
            submit(15'd40, ring_written - 32'd50, 3'd0, CLEAN);
            submit(15'd100, ring_written - 32'd20, 3'd6, CLEAN);

            // low trial late in the data: the reader waits for the end of channel 0's window
            submit(15'd3, ring_written, 3'd0, CLEAN);

            // overwritten, and before valid-from
            submit(15'd100, ring_written + 32'd116 - RING, 3'd0, LOST);
            submit(15'd40, j0 + 32'd10, 3'd0, INVALID);
            wait_cutouts;

            // a bad parity byte in the ring
            t = ring_written - 32'd30;
            corrupt_ring(8'd200, window_start(15'd40, t, 3'd0, 10'd64, 8'd200) + 32'd5);
            submit(15'd40, t, 3'd0, PARITY);
            wait_cutouts;
            restore_ring;

            // longer cutouts
            cutout_len = 10'd256;
            submit(15'd100, ring_written - 32'd10, 3'd6, CLEAN);
            submit(15'd7, ring_written - 32'd2, 3'd0, CLEAN);
            wait_cutouts;
            cutout_len = 10'd512;
            submit(15'd60, ring_written - 32'd100, 3'd2, CLEAN);
            wait_cutouts;
            cutout_len = 10'd64;

            // the reader is kept off the bus while the writer laps its window
            rate[1] = 100;
            submit(15'd0, ring_head + 32'd16 + 32'd2 - RING, 3'd0, LOST);
            repeat (8000) @(negedge clk);
            rate[1] = 10;
            wait_cutouts;

            // The writer stops in mid-sample after it has overwritten the oldest sample of the
            // first channels, which starts a word. Only the write pointer shows the loss,
            // because the written index still lags by one sample.
            while (norm_k != 8'd100 || next_j[1:0] != 2'd0)
                @(negedge clk);
            stream_hold = 1'b1;
            repeat (50) @(negedge clk);
            if (ring_head != ring_written + 32'd1)
                fail("writer not held in mid-sample");
            t = ring_head - RING + 32'd16;
            submit(15'd0, t, 3'd0, LOST);
            wait_cutouts;

            // With the writer still held, one cutout waits for its data and 16 more fill the
            // queue. The next two candidates must go on at once, marked, and get no cutout.
            t = ring_written + 32'd8;
            for (i = 0; i < 17; i = i + 1)
                submit(15'd20 + i[14:0], t, 3'd0, CLEAN);
            submit(15'd60, t, 3'd0, NONE);
            submit(15'd61, t, 3'd0, NONE);
            repeat (200) @(negedge clk);
            for (i = 0; i < cand_count; i = i + 1)
                if (!cand_rec_announced[i]) begin
                    $display("  candidate %0d not passed on", i);
                    fail("candidate held back by a full cutout queue");
                end
            stream_hold = 1'b0;
            wait_cutouts;

            // sys reset in mid-traffic: cutout in progress, writer and loader busy
            check_cutouts;
            submit(15'd50, ring_written - 32'd40, 3'd1, ANY);
            repeat (3000) @(negedge clk);
            rst = 1'b1;
            cand_count = 0;
            next_j = next_j + 32'd2;
            warm_from = next_j + 32'd2;
            repeat (3) @(negedge clk);

            // a candidate and a sample in the first cycle after the reset
            t = warm_from;
            rst = 1'b0;
            cand_valid = 1'b1;
            cand_d = 15'd40;
            cand_t = t + 32'd20;
            cand_wcode = 3'd0;
            @(posedge clk);
            if (!cand_ready)
                fail("no candidate accepted in the first cycle after reset");
            record_candidate(15'd40, t + 32'd20, 3'd0, INVALID);
            @(negedge clk);
            cand_valid = 1'b0;
            wait_written(t + 32'd100);
            if (valid_from != t)
                fail("valid-from after reset");
            submit(15'd40, ring_written - 32'd10, 3'd0, CLEAN);
            wait_cutouts;

            // a jump of the written index moves valid-from
            @(negedge clk);
            while (norm_k != 8'd0 || gap_left == 0)
                @(negedge clk);
            stream_on = 1'b0;
            repeat (300) @(negedge clk);
            next_j = next_j + 32'd37;
            t = next_j;
            jump = 1'b1;
            @(negedge clk);
            jump = 1'b0;
            stream_on = 1'b1;
            wait_written(t + 32'd80);
            if (valid_from != t)
                fail("valid-from after a jump");
            submit(15'd40, t + 32'd10, 3'd0, INVALID);
            submit(15'd20, ring_written - 32'd5, 3'd0, CLEAN);
            wait_cutouts;

            // 2^24, 2^31 and 2^32 samples after valid-from was set
            sample_gap = 100;
            long_run(33'd1 << 24);
            long_run(33'd1 << 31);
            long_run(33'd1 << 32);
            sample_gap = 600;

            stream_on = 1'b0;
            random_on = 1'b0;
            check_cutouts;
        end
    endtask

    initial begin
        rate[0] = 40;
        rate[1] = 40;
        rate[2] = 40;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(negedge clk);

        phase("controller cases");
        controller_cases;
        phase("parity");
        parity_cases;
        phase("random traffic");

        // random traffic on a few words, then over the whole array
        addr_span = 8;
        random_on = 1'b1;
        repeat (20000) @(negedge clk);
        rate[0] = 70;
        rate[1] = 70;
        rate[2] = 70;
        repeat (20000) @(negedge clk);

        // reset in the middle of random traffic
        sys_reset(3);
        repeat (20000) @(negedge clk);
        addr_span = NWORDS;
        repeat (10000) @(negedge clk);
        wait_idle;

        // +no_ring leaves out the ring part, for the slower four-state run
        if (!$test$plusargs("no_ring")) begin
            phase("ring");
            ring_cases;
            wait_idle;
        end

        $display("reads checked %0d, chunks checked %0d (%0d unflagged), samples reported %0d",
                 reads_checked, chunks_checked, clean_chunks, reports);
        $display("busiest %0d cycles since the paced case: %0d reads top, %0d bottom", PACE_WINDOW, pace_max[0],
                 pace_max[1]);
        if (reads_checked < 10000 || (chunks_checked < 50 && !$test$plusargs("no_ring")))
            fail("too little traffic checked");
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $display("sram_dev: pass");
        $finish;
    end

endmodule
