`timescale 1ps / 1fs
`default_nettype none

module front_resume;

    localparam real SAMPLE_HZ = 312.5e6;
    localparam real CHAN_HZ = 750.0e6 / 7.0;
    localparam real SYS_HZ = 125.0e6;
    localparam integer TABLE = 65521;

    real bit_ps = 1.0e12 / SAMPLE_HZ;
    real chan_ps = 1.0e12 / CHAN_HZ;
    real off_ms = 2.0;
    real warm_limit_ms = 300.0;
    real resume_limit_ms = 10.0;
    real give_up_ms = 30.0;
    real return_gain = 1.25;
    integer norm_shift_arg = 10;
    integer dual_before = 4;
    integer errors = 0;
    integer missed = 0;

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
            $display("ERROR %.3f us: %s", $realtime * 1.0e-6, what);
    endtask

    function automatic real us(input real time_ps);
        return time_ps * 1.0e-6;
    endfunction

    // clocks
    reg sim_chan_clk = 1'b0;
    reg sim_sys_clk = 1'b0;

    initial begin
        #(1234.5);
        forever #(chan_ps / 2.0) sim_chan_clk = ~sim_chan_clk;
    end

    always #(1.0e12 / SYS_HZ / 2.0) sim_sys_clk = ~sim_sys_clk;

    // gaussian codes of 16 counts rms, one table per polarization, read with a prime period
    // so that no integration sees the same codes twice in a row
    byte  codes [0:1][0:TABLE-1];
    real  gain [0:1];

    function automatic real normal();
        real u1, u2;
        u1 = (real'($urandom) + 1.0) / 4294967297.0;
        u2 = real'($urandom) / 4294967296.0;
        return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction

    real  noise [0:1][0:TABLE-1];

    task automatic make_codes(input int pol);
        for (int i = 0; i < TABLE; i++) begin
            real value;
            value = noise[pol][i] * gain[pol];
            value = value > 127.0 ? 127.0 : value < -128.0 ? -128.0 : value;
            codes[pol][i] = byte'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
        end
    endtask

    initial begin
        void'($urandom(1017));
        for (int pol = 0; pol < 2; pol++) begin
            gain[pol] = 16.0;
            for (int i = 0; i < TABLE; i++)
                noise[pol][i] = normal();
            make_codes(pol);
        end
    end

    // ADC drivers as in the capture rate run. A stopped clock rests low and the sampling
    // reference keeps counting, so codes of the stop are skipped.
    reg       adc_clk [0:1];
    reg [7:0] adc_d [0:1];
    reg       adc_frame [0:1];
    bit       running [0:1];
    longint   sent [0:1];
    real      first_edge [0:1];

    task automatic drive_adc(input int pol, input real start_ps);
        adc_clk[pol] = 1'b0;
        adc_d[pol] = 8'd0;
        adc_frame[pol] = 1'b0;
        sent[pol] = 0;
        first_edge[pol] = -1.0;
        #(start_ps);
        forever begin
            if (running[pol]) begin
                adc_d[pol] = codes[pol][sent[pol] % TABLE];
                adc_frame[pol] = 1'b1;
                #(bit_ps / 2.0);
                adc_clk[pol] = 1'b1;
                if (first_edge[pol] < 0.0)
                    first_edge[pol] = $realtime;
                #(bit_ps / 2.0);
                adc_d[pol] = codes[pol][(sent[pol] + 1) % TABLE];
                adc_frame[pol] = 1'b0;
                #(bit_ps / 2.0);
                adc_clk[pol] = 1'b0;
                #(bit_ps / 2.0);
            end else
                #(2.0 * bit_ps);
            sent[pol] += 2;
        end
    endtask

    // clock generation, monitor and domain resets as in the top level
    wire       sys_clk, chan_clk, pll_locked;
    wire       mon_rst, sys_rst, chan_rst, cap_a_rst, cap_b_rst, eth_rx_rst;
    wire [1:0] clock_lost, clock_lost_event;
    wire [35:0] clock_khz;

    clock_reset clocks (
        .osc_25m(1'b0), .sim_sys_clk(sim_sys_clk), .sim_chan_clk(sim_chan_clk),
        .cap_a_clk(adc_clk[0]), .cap_b_clk(adc_clk[1]), .eth_rx_clk(sim_sys_clk),
        .sys_rst_req(1'b0), .chan_rst_req(1'b0), .cap_a_rst_req(1'b0), .cap_b_rst_req(1'b0),
        .eth_rx_rst_req(1'b0), .cap_a_lost(clock_lost[0]), .cap_b_lost(clock_lost[1]), .eth_rx_lost(1'b0),
        .sys_clk(sys_clk), .chan_clk(chan_clk), .pll_locked(pll_locked), .mon_rst(mon_rst),
        .sys_rst(sys_rst), .chan_rst(chan_rst), .cap_a_rst(cap_a_rst), .cap_b_rst(cap_b_rst),
        .eth_rx_rst(eth_rx_rst)
    );

    clock_monitor #(.CLOCKS(2)) monitor (
        .clk(sys_clk), .rst(mon_rst), .watched({adc_clk[1], adc_clk[0]}), .lost(clock_lost),
        .lost_event(clock_lost_event), .frequency_khz(clock_khz), .frequency_update()
    );

    // capture
    wire        rd_en [0:1];
    wire [23:0] rd_data [0:1];
    wire        rd_taken [0:1];
    wire [5:0]  rd_level [0:1];
    wire        aligned [0:1];
    wire        sys_aligned [0:1];
    wire [7:0]  align_count [0:1];
    wire        cap_rst [0:1];

    assign cap_rst[0] = cap_a_rst;
    assign cap_rst[1] = cap_b_rst;

    genvar pol;
    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : captures
            adc_capture capture (
                .adc_clk(adc_clk[pol]), .adc_d(adc_d[pol]), .adc_frame(adc_frame[pol]), .cap_rst(cap_rst[pol]),
                .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(1'b0), .sys_trim(48'd0), .sys_realign(1'b0),
                .sys_aligned(sys_aligned[pol]), .sys_frame_tap(), .sys_eye_width(), .sys_frame_errors(),
                .sys_overflows(), .sys_align_count(align_count[pol]), .sys_scan_failures(),
                .sys_direction_fault(), .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(rd_en[pol]),
                .rd_data(rd_data[pol]), .rd_taken(rd_taken[pol]), .rd_level(rd_level[pol]), .aligned(aligned[pol])
            );
        end
    endgenerate

    // joining, with no count restore because one polarization keeps running
    wire [383:0] coef;
    wire         coef_ready;
    wire         word_valid, present_a, present_b;
    wire [23:0]  word_a, word_b;
    wire [63:0]  word_n;
    wire [15:0]  loss_a, join_a;

    chan_join joining (
        .clk(chan_clk), .rst(chan_rst), .enable(coef_ready),
        .a_rd_en(rd_en[0]), .a_rd_data(rd_data[0]), .a_rd_taken(rd_taken[0]), .a_rd_level(rd_level[0]), .a_aligned(aligned[0]),
        .b_rd_en(rd_en[1]), .b_rd_data(rd_data[1]), .b_rd_taken(rd_taken[1]), .b_rd_level(rd_level[1]), .b_aligned(aligned[1]),
        .count_adjust(1'b0), .count_jump(64'd0),
        .word_valid(word_valid), .word_a(word_a), .word_b(word_b), .present_a(present_a), .present_b(present_b),
        .word_n(word_n), .status_present(), .status_loss_a(loss_a), .status_loss_b(), .status_join_a(join_a),
        .status_join_b(), .join_valid(), .join_pol(), .join_n(), .jumped()
    );

    // filterbank
    pfb_coeffs coefficients (
        .clk(chan_clk), .rst(chan_rst), .word_valid(word_valid), .word_branch(word_n[8:0]), .coef(coef),
        .ready(coef_ready)
    );

    wire        fir_valid [0:1];
    wire [47:0] fir_y [0:1];
    wire [8:0]  fir_branch [0:1];
    wire [40:0] fir_frame [0:1];
    wire        fir_ok [0:1];
    wire        out_valid [0:1];
    wire [7:0]  out_k0 [0:1];
    wire [7:0]  out_k1 [0:1];
    wire [35:0] out_x0 [0:1];
    wire [35:0] out_x1 [0:1];
    wire [40:0] out_frame [0:1];
    wire        out_ok [0:1];

    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : channelizers
            pfb_fir fir (
                .clk(chan_clk), .rst(chan_rst), .word_valid(word_valid), .word(pol ? word_b : word_a),
                .present(pol ? present_b : present_a), .word_n(word_n), .coef(coef),
                .fir_valid(fir_valid[pol]), .fir_y(fir_y[pol]), .fir_branch(fir_branch[pol]),
                .fir_frame(fir_frame[pol]), .fir_ok(fir_ok[pol])
            );

            fft_real512 fft (
                .clk(chan_clk), .rst(chan_rst), .fir_valid(fir_valid[pol]), .fir_y(fir_y[pol]),
                .fir_branch(fir_branch[pol]), .fir_frame(fir_frame[pol]), .fir_ok(fir_ok[pol]),
                .out_valid(out_valid[pol]), .out_k0(out_k0[pol]), .out_k1(out_k1[pol]), .out_x0(out_x0[pol]),
                .out_x1(out_x1[pol]), .out_frame(out_frame[pol]), .out_ok(out_ok[pol])
            );
        end
    endgenerate

    // power, integration and normalization into an always ready sink
    wire        spec_valid, spec_credit;
    wire [7:0]  spec_k;
    wire [31:0] spec_ia, spec_ib, spec_j;
    wire        spec_valid_a, spec_valid_b;
    wire [15:0] spec_dropped;

    power_integrate power (
        .chan_clk(chan_clk), .chan_rst(chan_rst),
        .a_out_valid(out_valid[0]), .a_out_k0(out_k0[0]), .a_out_k1(out_k1[0]), .a_out_x0(out_x0[0]),
        .a_out_x1(out_x1[0]), .a_out_frame(out_frame[0]), .a_out_ok(out_ok[0]),
        .b_out_valid(out_valid[1]), .b_out_k0(out_k0[1]), .b_out_k1(out_k1[1]), .b_out_x0(out_x0[1]),
        .b_out_x1(out_x1[1]), .b_out_frame(out_frame[1]), .b_out_ok(out_ok[1]),
        .count_jumped(1'b0), .status_dropped(spec_dropped), .sys_clk(sys_clk), .sys_rst(sys_rst),
        .spec_valid(spec_valid), .spec_credit(spec_credit), .spec_k(spec_k), .spec_ia(spec_ia), .spec_ib(spec_ib),
        .spec_j(spec_j), .spec_valid_a(spec_valid_a), .spec_valid_b(spec_valid_b)
    );

    // credit end of the sink, which takes every entry
    wire         norm_credit, sink_valid;
    wire [49:0]  sink_data;

    wire        norm_valid;
    wire [7:0]  norm_k, norm_x;
    wire [31:0] norm_j;
    wire        norm_degraded, norm_warm;
    wire        mode_valid, mode_warm;
    wire [31:0] mode_j;
    wire [1:0]  mode;
    wire [1:0]  norm_frozen;
    wire        norm_measuring;
    wire [16:0] norm_factor;

    normalize normalization (
        .clk(sys_clk), .rst(sys_rst), .norm_shift(norm_shift_arg[4:0]),
        .spec_valid(spec_valid), .spec_credit(spec_credit), .spec_k(spec_k),
        .spec_ia(spec_ia), .spec_ib(spec_ib), .spec_j(spec_j),
        .spec_valid_a(spec_valid_a), .spec_valid_b(spec_valid_b),
        .norm_valid(norm_valid), .norm_credit(norm_credit), .norm_k(norm_k), .norm_x(norm_x), .norm_j(norm_j),
        .norm_degraded(norm_degraded), .norm_warm(norm_warm),
        .mode_valid(mode_valid), .mode_j(mode_j), .mode(mode), .mode_warm(mode_warm), .mode_shift(),
        .status_frozen(norm_frozen), .status_measuring(norm_measuring), .status_factor(norm_factor)
    );

    credit_rx #(.WIDTH(50), .DEPTH(8)) sink (
        .clk(sys_clk), .rst(sys_rst), .in_valid(norm_valid),
        .in_data({norm_warm, norm_degraded, norm_j, norm_x, norm_k}), .credit(norm_credit),
        .out_valid(sink_valid), .out_ready(1'b1), .out_data(sink_data)
    );

    wire unused_sink = &{1'b0, sink_valid, sink_data};

    localparam [1:0] MODE_NONE = 2'd0, MODE_DUAL = 2'd1, MODE_A = 2'd2, MODE_B = 2'd3;

    // rounds of stop and return, the returns spread evenly over one integration
    localparam [2:0] WARMING = 3'd0, STOPPED = 3'd1, RETURNED = 3'd2, DONE = 3'd3;
    reg [2:0] phase = WARMING;
    integer   round = 0;

    real stop_time, return_time, lost_time, seen_time, reset_off_time, aligned_time, joined_time;
    real valid_time, measure_start_time, measure_end_time, dual_time;
    longint first_valid_j, first_dual_j;
    integer dual_seen = 0;
    integer single_while_stopped, other_while_stopped;
    reg [1:0] mode_after_return [longint];

    task automatic clear_round();
        stop_time = -1.0;
        return_time = -1.0;
        lost_time = -1.0;
        seen_time = -1.0;
        reset_off_time = -1.0;
        aligned_time = -1.0;
        joined_time = -1.0;
        valid_time = -1.0;
        measure_start_time = -1.0;
        measure_end_time = -1.0;
        dual_time = -1.0;
        first_valid_j = -1;
        first_dual_j = -1;
        single_while_stopped = 0;
        other_while_stopped = 0;
        mode_after_return.delete();
    endtask

    initial clear_round();

    // end of every integration as the joined stream passes its last sample
    real integration_end [longint];

    always @(posedge chan_clk) begin
        if (!chan_rst && word_valid && ((word_n + 64'd3) >> 16) != (word_n >> 16))
            integration_end[longint'(word_n >> 16)] = $realtime;
    end

    // loss and return of polarization a
    always @(posedge sys_clk) begin
        if (phase == STOPPED && lost_time < 0.0 && clock_lost[0])
            lost_time = $realtime;
        if (phase == RETURNED && seen_time < 0.0 && !clock_lost[0])
            seen_time = $realtime;
    end

    always @(posedge adc_clk[0]) begin
        if (phase == RETURNED && reset_off_time < 0.0 && !cap_a_rst)
            reset_off_time = $realtime;
    end

    always @(posedge chan_clk) begin
        if (phase == RETURNED && aligned_time < 0.0 && aligned[0])
            aligned_time = $realtime;
        if (phase == RETURNED && joined_time < 0.0 && word_valid && present_a)
            joined_time = $realtime;
    end

    // the integrations of A seen by the normalizer, and the modes it chooses
    always @(posedge sys_clk) begin
        if (!sys_rst && spec_valid && spec_k == 8'd0 && phase == RETURNED && spec_valid_a &&
            first_valid_j < 0) begin
            first_valid_j = spec_j;
            valid_time = $realtime;
        end
        if (norm_measuring && measure_start_time < 0.0 && phase == RETURNED)
            measure_start_time = $realtime;
        if (!norm_measuring && measure_start_time >= 0.0 && measure_end_time < 0.0)
            measure_end_time = $realtime;
        if (!sys_rst && mode_valid) begin
            case (phase)
                WARMING:
                    dual_seen += mode == MODE_DUAL && mode_warm;
                STOPPED:
                    if (lost_time >= 0.0 && $realtime > lost_time + 1.0e6) begin
                        if (mode == MODE_B)
                            single_while_stopped += 1;
                        else
                            other_while_stopped += 1;
                    end
                RETURNED: begin
                    mode_after_return[longint'(mode_j)] = mode;
                    if (mode == MODE_DUAL && first_dual_j < 0)
                        first_dual_j = mode_j;
                end
                default: ;
            endcase
        end
    end

    // the first dual sample is written when its last channel leaves the normalizer
    real    front_delay_max = 0.0, front_delay_min = 1.0e30;
    integer front_delays = 0;

    always @(posedge sys_clk) begin
        if (!sys_rst && norm_valid && norm_k == 8'd255) begin
            if (integration_end.exists(longint'(norm_j))) begin
                real delay;
                delay = $realtime - integration_end[longint'(norm_j)];
                if (delay > front_delay_max)
                    front_delay_max = delay;
                if (delay < front_delay_min)
                    front_delay_min = delay;
                front_delays += 1;
            end
            if (phase == RETURNED && first_dual_j >= 0 && norm_j == first_dual_j && dual_time < 0.0) begin
                if (norm_degraded)
                    fail($sformatf("sample %0d reported dual but written degraded", norm_j));
                dual_time = $realtime;
                phase <= DONE;
            end
        end
    end

    // run control
    integer rounds = 16;
    real    first_off_ms = 50.0;
    real    resume_worst = 0.0;
    integer resumed = 0;
    real    level_before = 1.0;

    initial begin
        void'($value$plusargs("off_ms=%f", off_ms));
        void'($value$plusargs("first_off_ms=%f", first_off_ms));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("shift=%d", norm_shift_arg));
        void'($value$plusargs("limit_ms=%f", resume_limit_ms));
        void'($value$plusargs("gain=%f", return_gain));
        void'($value$plusargs("warm_ms=%f", warm_limit_ms));
        running[0] = 1'b1;
        running[1] = 1'b1;
        $display("front_resume: norm shift %0d, %0d rounds, clock A off %.3f ms then %.3f ms, gain %.3f, limit %.3f ms",
                 norm_shift_arg, rounds, first_off_ms, off_ms, return_gain, resume_limit_ms);
        fork
            drive_adc(0, 0.0);
            drive_adc(1, 2345.6);
            control();
        join_any
    end

    task automatic control();
        // warm in dual mode
        fork
            wait (dual_seen >= dual_before);
            #(warm_limit_ms * 1.0e9);
        join_any
        disable fork;
        if (dual_seen < dual_before) begin
            fail($sformatf("warm dual mode not reached in %.1f ms, nothing measured", warm_limit_ms));
            finish_run();
        end
        $display("front_resume: warm dual mode at %.3f ms, %0d samples written", $realtime * 1.0e-9, front_delays);

        for (round = 0; round < rounds; round++) begin
            real level;
            clear_round();
            if (round != 0) begin
                dual_seen = 0;
                fork
                    wait (dual_seen >= 2);
                    #(give_up_ms * 1.0e9);
                join_any
                disable fork;
                if (dual_seen < 2) begin
                    fail($sformatf("round %0d: warm dual mode not seen again", round));
                    finish_run();
                end
            end

            // stop clock A inside an integration, at a low phase
            #(77777.0e3);
            @(negedge adc_clk[0]);
            running[0] = 1'b0;
            stop_time = $realtime;
            phase = STOPPED;
            #((round == 0 ? first_off_ms : off_ms) * 1.0e9 + real'(round) * 209715.2e3 / real'(rounds));

            // return at another gain, which the rescale must take out
            level = round % 2 == 0 ? return_gain : 1.0;
            gain[0] = 16.0 * level;
            make_codes(0);
            first_edge[0] = -1.0;
            phase = RETURNED;
            running[0] = 1'b1;
            wait (first_edge[0] >= 0.0);
            return_time = first_edge[0];
            fork
                wait (phase == DONE);
                #(give_up_ms * 1.0e9);
            join_any
            disable fork;
            repeat (8) @(posedge sys_clk);
            finish_round(level / level_before);
            level_before = level;
            phase = WARMING;
        end
        finish_run();
    endtask

    task automatic finish_round(input real gain_step);
        real expected;
        $display("front_resume: round %0d, clock A stopped at %.3f us, lost declared after %.3f us, returned at %.3f us",
                 round, us(stop_time), lost_time < 0.0 ? -1.0 : us(lost_time - stop_time), us(return_time));
        if (lost_time < 0.0)
            fail("the stopped clock was never declared lost");
        if (single_while_stopped == 0 || other_while_stopped != 0)
            fail($sformatf("%0d samples in single mode B and %0d in another mode while A was stopped",
                           single_while_stopped, other_while_stopped));
        $display("front_resume: round %0d from the return: monitor %.3f us, capture reset off %.3f us, aligned %.3f us, joined %.3f us",
                 round, us(seen_time - return_time), us(reset_off_time - return_time), us(aligned_time - return_time),
                 us(joined_time - return_time));
        $display("front_resume: round %0d first valid integration of A j=%0d at %.3f us, measuring %.3f to %.3f us, factor %0d",
                 round, first_valid_j, us(valid_time - return_time), us(measure_start_time - return_time),
                 us(measure_end_time - return_time), norm_factor);
        if (dual_time < 0.0) begin
            fail($sformatf("round %0d: no dual sample written within %.1f ms of the return", round, give_up_ms));
            return;
        end
        $display("front_resume: round %0d first dual sample j=%0d written %.3f us after the return", round, first_dual_j,
                 us(dual_time - return_time));
        resumed += 1;
        if (dual_time - return_time > resume_worst)
            resume_worst = dual_time - return_time;

        // single mode B for exactly the 16 measuring samples, then dual
        begin
            integer measuring_single, measuring_other;
            measuring_single = 0;
            measuring_other = 0;
            for (longint j = first_valid_j; j < first_dual_j; j++) begin
                if (mode_after_return.exists(j) && mode_after_return[j] == MODE_B)
                    measuring_single += 1;
                else
                    measuring_other += 1;
            end
            if (first_dual_j != first_valid_j + 16 || measuring_single != 16 || measuring_other != 0)
                fail($sformatf("round %0d: dual mode from j=%0d after %0d single and %0d other samples, first valid j=%0d",
                               round, first_dual_j, measuring_single, measuring_other, first_valid_j));
        end

        // the returning power is the gain step squared of what its statistics remember
        expected = 65536.0 * gain_step * gain_step;
        expected = expected > 131071.0 ? 131071.0 : expected < 32768.0 ? 32768.0 : expected;
        if (real'(norm_factor) < 0.95 * expected || real'(norm_factor) > 1.05 * expected)
            fail($sformatf("round %0d: rescale factor %0d, expected about %.0f", round, norm_factor, expected));
    endtask

    // the fill that the writer of each capture fifo sees, which must stay below its 32 words
    integer fill_max [0:1] = '{0, 0};

    always @(posedge adc_clk[0])
        if (captures[0].capture.fifo.wlevel > fill_max[0])
            fill_max[0] = captures[0].capture.fifo.wlevel;

    always @(posedge adc_clk[1])
        if (captures[1].capture.fifo.wlevel > fill_max[1])
            fill_max[1] = captures[1].capture.fifo.wlevel;

    task automatic finish_run();
        $display("front_resume: %.3f ms simulated, %0d of %0d rounds resumed, losses of A %0d, joins of A %0d",
                 $realtime * 1.0e-9, resumed, rounds, loss_a, join_a);
        $display("front_resume: writer's fill of the capture fifos at most %0d and %0d words", fill_max[0],
                 fill_max[1]);
        if (resumed != rounds || resumed == 0)
            fail("not every round resumed, no resume figure");
        else
            report("resume, clock return to first dual sample", resume_worst * 1.0e-9, "<=", resume_limit_ms, "ms");
        if (front_delays == 0)
            fail("no normalized sample matched to its integration end");
        else
            $display("RATE %-44s %16.9g    (%0d samples, least %.3f us, no target)",
                     "integration end to last channel normalized", us(front_delay_max), front_delays,
                     us(front_delay_min));
        if (spec_dropped != 16'd0)
            fail($sformatf("%0d integrated spectra dropped", spec_dropped));
        if (errors != 0 || missed != 0) begin
            $display("FAIL front_resume: %0d errors, %0d targets missed", errors, missed);
            $fatal(1);
        end
        $display("PASS front_resume");
        $finish;
    endtask

endmodule
