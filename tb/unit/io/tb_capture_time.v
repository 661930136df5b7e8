`timescale 1ps / 1ps

module tb_capture_time;

    localparam [63:0] PPS_SAMPLES = 31250;
    localparam SECONDS = 6;

    // both adcs slow against chan by adc_ppm (-200 unless asked), so the fifos run nearly empty
    real bit_ps;
    real adc_ppm;

    initial begin
        if (!$value$plusargs("adc_ppm=%f", adc_ppm))
            adc_ppm = -200.0;
        bit_ps = 3200.0 / (1.0 + adc_ppm * 1.0e-6);
    end

    // both adcs from one sampling reference, with their own clock phases
    reg        adc_a_clk = 1'b0;
    reg        adc_b_clk = 1'b0;
    reg  [7:0] adc_a_d = 8'd0;
    reg  [7:0] adc_b_d = 8'd0;
    reg        adc_a_frame = 1'b0;
    reg        adc_b_frame = 1'b0;
    reg [63:0] sample_index = 0;
    reg        pps = 1'b0;

    // clock A can be stopped, at its low level
    reg a_running = 1'b1;

    initial begin
        #1100;
        forever begin
            #(bit_ps);
            if (a_running || adc_a_clk)
                adc_a_clk = ~adc_a_clk;
        end
    end

    initial begin
        #2300;
        forever #(bit_ps) adc_b_clk = ~adc_b_clk;
    end

    // pps rises with sample k * period + 5000 of the adc, the period off by pps_error samples on demand
    integer pps_error = 0;
    reg [63:0] period;

    initial begin
        if (!$value$plusargs("pps_error=%d", pps_error))
            pps_error = 0;
        period = PPS_SAMPLES + pps_error;
    end

    always begin
        #(bit_ps);
        sample_index = sample_index + 1;
        adc_a_d <= #(1000 + $urandom % 100) sample_index[7:0];
        adc_a_frame <= #(1000 + $urandom % 100) !sample_index[0];
        adc_b_d <= #(1700 + $urandom % 100) ~sample_index[7:0];
        adc_b_frame <= #(1700 + $urandom % 100) !sample_index[0];
        if (sample_index % period == 5000)
            pps <= 1'b1;
        if (sample_index % period == 5000 + period / 2)
            pps <= 1'b0;
    end

    reg sys_clk = 1'b0;
    reg chan_clk = 1'b0;
    always #4000 sys_clk = ~sys_clk;
    always #4667 chan_clk = ~chan_clk;

    reg sys_rst = 1'b1;
    reg chan_rst = 1'b1;
    reg cap_rst = 1'b1;
    reg cap_a_rst = 1'b0;
    reg sys_arm = 1'b0;

    // captures, joining and time base as the top level connects them
    wire        a_rd_en, b_rd_en, a_aligned, b_aligned;
    wire [23:0] a_rd_data, b_rd_data;
    wire        a_rd_taken, b_rd_taken;
    wire [5:0]  a_rd_level, b_rd_level;
    wire        a_sys_aligned, b_sys_aligned;

    adc_capture #(.SCAN_SAMPLES(16)) capture_a (
        .adc_clk(adc_a_clk), .adc_d(adc_a_d), .adc_frame(adc_a_frame), .cap_rst(cap_rst | cap_a_rst),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(1'b0), .sys_trim(48'd0), .sys_realign(1'b0),
        .sys_aligned(a_sys_aligned), .sys_frame_tap(), .sys_eye_width(), .sys_frame_errors(),
        .sys_overflows(), .sys_align_count(), .sys_scan_failures(), .sys_direction_fault(),
        .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(a_rd_en), .rd_data(a_rd_data), .rd_taken(a_rd_taken),
        .rd_level(a_rd_level), .aligned(a_aligned)
    );

    adc_capture #(.SCAN_SAMPLES(16)) capture_b (
        .adc_clk(adc_b_clk), .adc_d(adc_b_d), .adc_frame(adc_b_frame), .cap_rst(cap_rst),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(1'b0), .sys_trim(48'd0), .sys_realign(1'b0),
        .sys_aligned(b_sys_aligned), .sys_frame_tap(), .sys_eye_width(), .sys_frame_errors(),
        .sys_overflows(), .sys_align_count(), .sys_scan_failures(), .sys_direction_fault(),
        .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(b_rd_en), .rd_data(b_rd_data), .rd_taken(b_rd_taken),
        .rd_level(b_rd_level), .aligned(b_aligned)
    );

    wire        word_valid, present_a, present_b;
    wire [23:0] word_a, word_b;
    wire [63:0] word_n;
    wire        armed, time_invalid, stopped, jump_valid, count_adjust;
    wire [63:0] origin, jump, count_jump;

    chan_join joining (
        .clk(chan_clk), .rst(chan_rst), .enable(1'b1),
        .a_rd_en(a_rd_en), .a_rd_data(a_rd_data), .a_rd_taken(a_rd_taken), .a_rd_level(a_rd_level), .a_aligned(a_aligned),
        .b_rd_en(b_rd_en), .b_rd_data(b_rd_data), .b_rd_taken(b_rd_taken), .b_rd_level(b_rd_level), .b_aligned(b_aligned),
        .word_valid(word_valid), .word_a(word_a), .word_b(word_b), .present_a(present_a),
        .present_b(present_b), .word_n(word_n), .status_present(), .status_loss_a(),
        .status_loss_b(), .status_join_a(), .status_join_b(), .join_valid(), .join_pol(),
        .join_n(), .count_adjust(count_adjust), .count_jump(count_jump)
    );

    wire [31:0] edges;
    wire [15:0] offset, early, late;

    timebase #(.PPS_SAMPLES(PPS_SAMPLES)) time_base (
        .chan_clk(chan_clk), .chan_rst(chan_rst), .pps_in(pps), .word_valid(word_valid),
        .word_n(word_n), .count_adjust(count_adjust), .count_jump(count_jump),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_chan_down(1'b0), .sys_arm(sys_arm), .sys_armed(armed),
        .sys_time_invalid(time_invalid), .sys_stopped(stopped), .sys_origin(origin),
        .sys_pps_edges(edges), .sys_pps_offset(offset), .sys_pps_early(early),
        .sys_pps_late(late), .sys_jump(jump), .sys_jump_valid(jump_valid)
    );

    // Each polarization must go on in steps of three samples from one present word to the
    // next, so a word read twice or skipped is seen, while the two need not hold the same
    // samples, because each capture starts writing when its own alignment ends. A polarization
    // that rejoins starts a new run.
    integer errors = 0;
    integer lowest = 0;
    integer highest = 0;
    integer skew = 0;
    integer checked = 0;
    reg [31:0] edges_seen = 0;
    reg        have_a = 1'b0, have_b = 1'b0;
    reg [23:0] last_a, last_b;

    always @(posedge chan_clk) begin
        if (chan_rst || !joining.in_a)
            have_a = 1'b0;
        if (chan_rst || !joining.in_b)
            have_b = 1'b0;
        if (word_valid && present_a) begin
            if (have_a && word_a[7:0] != last_a[23:16] + 8'd1) begin
                if (errors < 5)
                    $display("ERROR polarization A: %h after %h at %0t ps", word_a, last_a, $time);
                errors = errors + 1;
            end
            last_a = word_a;
            have_a = 1'b1;
            checked = checked + 1;
        end
        if (word_valid && present_b) begin
            if (have_b && ~word_b[7:0] != ~last_b[23:16] + 8'd1) begin
                if (errors < 5)
                    $display("ERROR polarization B: %h after %h at %0t ps", ~word_b, ~last_b, $time);
                errors = errors + 1;
            end
            last_b = word_b;
            have_b = 1'b1;
            checked = checked + 1;
        end
        if (word_valid && present_a && present_b)
            skew = $signed({1'b0, word_a[7:0]} - {1'b0, ~word_b[7:0]});
    end

    always @(posedge sys_clk)
        if (armed && edges != edges_seen) begin
            edges_seen = edges;
            if ($signed(offset) < lowest)
                lowest = $signed(offset);
            if ($signed(offset) > highest)
                highest = $signed(offset);
        end

    initial begin
        #50000;
        @(negedge sys_clk) sys_rst = 1'b0;
        @(negedge chan_clk) chan_rst = 1'b0;
        #10000;
        cap_rst = 1'b0;

        wait (present_a && present_b);
        $display("both polarizations present at %0t ps", $time);
        @(negedge sys_clk) sys_arm = 1'b1;
        @(negedge sys_clk) sys_arm = 1'b0;

        wait (edges == SECONDS);
        #1000000;
        $display("%0d seconds after arming: origin %0d, early %0d, late %0d, offsets %0d to %0d",
                 edges, origin, early, late, lowest, highest);
        $display("polarization A leads B by %0d samples in each strobe", skew);
        if (early != 0 || late != 0 || time_invalid) begin
            $display("ERROR edges outside the window of six samples");
            errors = errors + 1;
        end

        // Clock A stopped, so its fifo runs dry while the join reads it. The capture is reset
        // 2 us later, as the clock monitor would do, and restarts with its clock. Then a
        // capture reset and a chan reset in mid-traffic, with the join reading on.
        @(negedge adc_a_clk) a_running = 1'b0;
        #2000000;
        cap_a_rst = 1'b1;
        #200000;
        a_running = 1'b1;
        @(negedge adc_a_clk) cap_a_rst = 1'b0;
        wait (joining.in_a && present_a && present_b);
        $display("polarization A rejoined after its clock stopped at %0t ps", $time);
        #20000000;
        @(negedge adc_a_clk) cap_a_rst = 1'b1;
        #200000;
        @(negedge adc_a_clk) cap_a_rst = 1'b0;
        wait (!joining.in_a);
        wait (joining.in_a && present_a && present_b);
        $display("polarization A rejoined at %0t ps", $time);
        #50000000;
        @(negedge chan_clk) chan_rst = 1'b1;
        #100000;
        @(negedge chan_clk) chan_rst = 1'b0;
        wait (joining.in_a && joining.in_b && present_a && present_b);
        #50000000;
        if (joining.status_join_a != 1 || joining.status_join_b != 1) begin
            $display("ERROR joins after the chan reset %0d and %0d, expected 1 and 1",
                     joining.status_join_a, joining.status_join_b);
            errors = errors + 1;
        end
        $display("%0d polarization words checked", checked);

        if (errors == 0)
            $display("PASS capture and time base");
        else
            $display("FAIL capture and time base: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL capture and time base: time-out");
        $finish;
    end

endmodule
