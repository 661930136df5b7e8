`timescale 1ps / 1ps

module tb_adc_capture;

    localparam BIT_PS = 3200;
    localparam JITTER_PS = 60;

    // lane skews against the frame lane, and the trims that undo them
    integer skew [0:8];
    reg [47:0] trim;
    integer clock_phase;
    integer bad_trim;
    integer lane;
    integer offset;

    initial begin
        clock_phase = 1100;
        bad_trim = $test$plusargs("bad_trim");
        if (!$value$plusargs("clock_phase=%d", clock_phase))
            clock_phase = 1100;
        skew[0] = 0;    skew[1] = 150;  skew[2] = -200; skew[3] = 300;
        skew[4] = -100; skew[5] = 450;  skew[6] = 50;   skew[7] = -350;
        skew[8] = 0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            offset = skew[lane] - skew[8];
            offset = offset > 0 ? (offset + 12) / 25 : (offset - 12) / 25;
            trim[lane*6 +: 6] = bad_trim ? 0 : -offset;
        end
        if (bad_trim) begin
            skew[2] = -1700;
            skew[5] = 1650;
        end
    end

    // adc with bit i on lane i, frame high on even samples, and sample n holding n mod 256
    reg        adc_clk = 1'b0;
    reg  [7:0] adc_d = 8'd0;
    reg        adc_frame = 1'b0;
    reg [63:0] sample_index = 0;

    initial begin
        #(clock_phase);
        forever #(BIT_PS) adc_clk = ~adc_clk;
    end

    function integer jitter(input integer dummy);
        jitter = $urandom % (2 * JITTER_PS + 1) - JITTER_PS + dummy;
    endfunction

    reg clock_running = 1'b1;

    always begin
        #(BIT_PS);
        if (clock_running) begin
            sample_index = sample_index + 1;
            for (lane = 0; lane < 8; lane = lane + 1)
                adc_d[lane] <= #(1000 + skew[lane] + jitter(0)) sample_index[lane];
            adc_frame <= #(1000 + skew[8] + jitter(0)) !sample_index[0];
        end
    end

    // sys and chan clocks
    reg sys_clk = 1'b0;
    reg chan_clk = 1'b0;
    always #4000 sys_clk = ~sys_clk;
    always #4667 chan_clk = ~chan_clk;

    reg cap_rst = 1'b1;
    reg sys_rst = 1'b1;
    reg chan_rst = 1'b1;
    reg sys_realign = 1'b0;

    reg         rd_en = 1'b0;
    wire [23:0] rd_data;
    wire        rd_taken;
    wire [5:0]  rd_level;
    wire        aligned;
    wire        sys_aligned;
    wire [6:0]  sys_frame_tap;
    wire [7:0]  sys_eye_width;
    wire [15:0] sys_frame_errors;
    wire [15:0] sys_overflows;
    wire [7:0]  sys_align_count;
    wire [7:0]  sys_scan_failures;
    wire        sys_direction_fault;

    adc_capture #(.SCAN_SAMPLES(16)) dut (
        .adc_clk(adc_clk),
        .adc_d(adc_d),
        .adc_frame(adc_frame),
        .cap_rst(cap_rst),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst),
        .sys_capture_down(1'b0),
        .sys_trim(trim),
        .sys_realign(sys_realign),
        .sys_aligned(sys_aligned),
        .sys_frame_tap(sys_frame_tap),
        .sys_eye_width(sys_eye_width),
        .sys_frame_errors(sys_frame_errors),
        .sys_overflows(sys_overflows),
        .sys_align_count(sys_align_count),
        .sys_scan_failures(sys_scan_failures),
        .sys_direction_fault(sys_direction_fault),
        .chan_clk(chan_clk),
        .chan_rst(chan_rst),
        .rd_en(rd_en),
        .rd_data(rd_data),
        .rd_taken(rd_taken),
        .rd_level(rd_level),
        .aligned(aligned)
    );

    // Reader in chan, draining while unaligned and then taking a word whenever two are held.
    // A read takes effect a cycle after rd_en, so the level does not show the reads of the
    // last two cycles yet.
    reg        read_before = 1'b0;
    reg        have_last = 1'b0;
    reg        expect_even = 1'b0;
    reg  [7:0] last_sample;
    integer    held;
    integer    words = 0;
    integer    errors = 0;
    integer    even_checks = 0;
    integer    refused = 0;

    always @(posedge chan_clk) begin
        held = rd_level - rd_en - read_before;
        read_before <= rd_en;
        rd_en <= aligned ? held >= 2 : held > 0;
    end

    task check_sample(input [7:0] value);
        begin
            if (have_last && value != last_sample + 8'd1) begin
                if (errors < 10)
                    $display("ERROR sample %0d after %0d at word %0d", value, last_sample, words);
                errors = errors + 1;
            end
            last_sample = value;
            have_last = 1'b1;
        end
    endtask

    // rd_taken and rd_data belong to the read two cycles back, aligned to the cycle of that read
    reg taken_due = 1'b0, read_due = 1'b0;

    always @(posedge chan_clk) begin
        read_due <= rd_en;
        taken_due <= read_due && !chan_rst;
        // a read refused by a fifo that is not blocked means the reader miscounted the words held
        if (taken_due && !rd_taken && !dut.fifo.rblocked) begin
            if (errors < 10)
                $display("ERROR read refused by an empty fifo at %0t ps", $time);
            refused = refused + 1;
        end
        // only a new alignment of the capture restarts the words on an even sample; after a chan
        // reset the stream goes on wherever the fifo takes it up again
        if (!aligned && !dut.writing)
            expect_even = 1'b1;
        if (!aligned || chan_rst)
            have_last = 1'b0;
        if (rd_taken && aligned) begin
            if (expect_even) begin
                even_checks = even_checks + 1;
                if (rd_data[0]) begin
                    $display("ERROR first sample %0d after alignment is odd", rd_data[7:0]);
                    errors = errors + 1;
                end
            end
            expect_even = 1'b0;
            check_sample(rd_data[7:0]);
            check_sample(rd_data[15:8]);
            check_sample(rd_data[23:16]);
            words = words + 1;
        end
    end

    // a reader learns of a read refused by a blocked fifo only through aligned, a cycle later
    integer blocked_cycles = 0;
    reg     blocked_before = 1'b0;

    always @(posedge chan_clk) begin
        blocked_before <= dut.fifo.rblocked;
        if (dut.fifo.rblocked)
            blocked_cycles = blocked_cycles + 1;
        if (blocked_before && aligned) begin
            if (errors < 10)
                $display("ERROR aligned high in the cycle after the fifo was blocked");
            errors = errors + 1;
        end
    end

    task wait_aligned(input integer limit_us);
        integer t;
        begin
            t = 0;
            while (!sys_aligned && t < limit_us * 10) begin
                #100000;
                t = t + 1;
            end
            if (!sys_aligned) begin
                $display("ERROR no alignment within %0d us", limit_us);
                $finish;
            end
            $display("aligned at %0t ps: frame tap %0d, eye %0d taps, scan failures %0d",
                     $time, sys_frame_tap, sys_eye_width, sys_scan_failures);
            check_taps;
        end
    endtask

    // the status of the last alignment stays in sys until the capture, out of reset, replaces it
    task wait_unaligned(input integer limit_us);
        integer t;
        begin
            t = 0;
            while (sys_aligned && t < limit_us * 100) begin
                #10000;
                t = t + 1;
            end
            if (sys_aligned) begin
                $display("ERROR status still aligned %0d us after the capture reset", limit_us);
                errors = errors + 1;
            end
        end
    endtask

    // every delay line must sit at the frame tap plus its own trim
    task check_taps;
        integer want;
        begin
            if (dut.g_lane[8].delay.taps != sys_frame_tap) begin
                $display("ERROR frame line at tap %0d, status says %0d", dut.g_lane[8].delay.taps, sys_frame_tap);
                errors = errors + 1;
            end
            for (lane = 0; lane < 8; lane = lane + 1) begin
                want = $signed(trim[lane*6 +: 6]);
                want = want + sys_frame_tap;
                want = want < 0 ? 0 : (want > 127 ? 127 : want);
                if (tap_of(lane) != want) begin
                    $display("ERROR lane %0d at tap %0d, expected %0d", lane, tap_of(lane), want);
                    errors = errors + 1;
                end
            end
        end
    endtask

    function integer tap_of(input integer index);
        case (index)
            0: tap_of = dut.g_lane[0].delay.taps;
            1: tap_of = dut.g_lane[1].delay.taps;
            2: tap_of = dut.g_lane[2].delay.taps;
            3: tap_of = dut.g_lane[3].delay.taps;
            4: tap_of = dut.g_lane[4].delay.taps;
            5: tap_of = dut.g_lane[5].delay.taps;
            6: tap_of = dut.g_lane[6].delay.taps;
            default: tap_of = dut.g_lane[7].delay.taps;
        endcase
    endfunction

    task read_words(input integer count);
        begin
            words = 0;
            wait (words >= count);
        end
    endtask

    initial begin
        #50000;
        @(negedge sys_clk) sys_rst = 1'b0;
        @(negedge chan_clk) chan_rst = 1'b0;
        @(negedge adc_clk) cap_rst = 1'b0;

        // no unknown control output after reset
        #1000000;
        if (^{rd_level, aligned, sys_aligned, sys_frame_tap, sys_align_count, sys_direction_fault} === 1'bx) begin
            $display("ERROR unknown control output after reset");
            errors = errors + 1;
        end

        // alignment from reset
        wait_aligned(200);
        if (sys_eye_width < 56) begin
            $display("ERROR eye of %0d taps is narrower than the jitter allows", sys_eye_width);
            errors = errors + 1;
        end
        if (!aligned) begin
            $display("ERROR aligned is low in chan");
            errors = errors + 1;
        end
        read_words(3000);

        // realign from sys while running
        @(negedge sys_clk) sys_realign = 1'b1;
        @(negedge sys_clk) sys_realign = 1'b0;
        #200000;
        if (sys_aligned) begin
            $display("ERROR still aligned during the realign scan");
            errors = errors + 1;
        end
        wait_aligned(200);
        if (sys_align_count != 2) begin
            $display("ERROR align count %0d, expected 2", sys_align_count);
            errors = errors + 1;
        end
        read_words(1000);

        // capture reset in mid-traffic, and a read in the first cycle after it ends
        @(negedge adc_clk) cap_rst = 1'b1;
        #100000;
        if (aligned || rd_level != 0) begin
            $display("ERROR fifo shows data or aligned while capture is in reset");
            errors = errors + 1;
        end
        @(negedge adc_clk) cap_rst = 1'b0;
        wait_unaligned(2);
        wait_aligned(200);
        if (sys_align_count != 1) begin
            $display("ERROR align count %0d after the capture reset, expected 1", sys_align_count);
            errors = errors + 1;
        end
        read_words(1000);

        // chan reset in mid-traffic, the stream going on after it
        @(negedge chan_clk) chan_rst = 1'b1;
        #50000;
        @(negedge chan_clk) chan_rst = 1'b0;
        read_words(1000);
        if (!sys_aligned) begin
            $display("ERROR a chan reset cost the capture its alignment");
            errors = errors + 1;
        end

        if (sys_direction_fault) begin
            $display("ERROR direction fault reported");
            errors = errors + 1;
        end
        if (sys_frame_errors != 0)
            $display("note: %0d frame errors counted", sys_frame_errors);
        if (even_checks != 3) begin
            $display("ERROR %0d alignments had their first sample checked, expected 3", even_checks);
            errors = errors + 1;
        end
        if (refused != 0) begin
            $display("ERROR %0d reads refused by an empty fifo", refused);
            errors = errors + 1;
        end
        if (blocked_cycles == 0) begin
            $display("ERROR the fifo was never blocked");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS adc_capture: %0d words checked in the last run", words);
        else
            $display("FAIL adc_capture: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL adc_capture: time-out");
        $finish;
    end

endmodule
