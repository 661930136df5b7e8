`timescale 1ps / 1fs
`default_nettype none

module capture_rates;

    localparam real SAMPLE_HZ = 312.5e6;
    localparam real CHAN_HZ = 750.0e6 / 7.0;
    localparam real SYS_HZ = 125.0e6;

    real ppm = 0.0;
    real run_ms = 10.0;
    real settle_ms = 0.5;
    real bit_ps;
    real chan_ps = 1.0e12 / CHAN_HZ;
    integer errors = 0;
    integer missed = 0;

    task automatic report(input string name, input real value, input string relation, input real target,
                          input string unit);
        bit ok;
        ok = relation == "<=" ? value <= target : value >= target;
        $display("RATE %-44s %16.9g %s %-16.9g %-5s %s", name, value, relation, target, unit, ok ? "met" : "MISSED");
        if (!ok)
            missed = missed + 1;
    endtask

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR %0t ps: %s", $realtime, what);
    endtask

    // clocks
    reg chan_clk = 1'b0;
    reg sys_clk = 1'b0;

    initial begin
        #(1234.5);
        forever #(chan_ps / 2.0) chan_clk = ~chan_clk;
    end

    always #(1.0e12 / SYS_HZ / 2.0) sys_clk = ~sys_clk;

    // both ADCs run from one sampling reference at the same offset, with their own phase.
    // Data is centre-aligned, changing a quarter clock before each capturing edge, and
    // sample n carries the code n mod 256.
    reg       adc_clk [0:1];
    reg [7:0] adc_d [0:1];
    reg       adc_frame [0:1];
    longint   sent [0:1];

    task automatic drive_adc(input int index, input real start_ps);
        adc_clk[index] = 1'b0;
        adc_d[index] = 8'd0;
        adc_frame[index] = 1'b0;
        sent[index] = 0;
        #(start_ps);
        forever begin
            adc_d[index] = sent[index][7:0];
            adc_frame[index] = 1'b1;
            #(bit_ps / 2.0);
            adc_clk[index] = 1'b1;
            #(bit_ps / 2.0);
            adc_d[index] = sent[index][7:0] + 8'd1;
            adc_frame[index] = 1'b0;
            #(bit_ps / 2.0);
            adc_clk[index] = 1'b0;
            sent[index] += 2;
            #(bit_ps / 2.0);
        end
    endtask

    // resets released in turn, each synchronously to its own clock
    reg cap_rst [0:1];
    reg chan_rst = 1'b1;
    reg sys_rst = 1'b1;

    initial begin
        cap_rst[0] = 1'b1;
        cap_rst[1] = 1'b1;
    end

    // capture units and joining
    wire        rd_en [0:1];
    wire [23:0] rd_data [0:1];
    wire        rd_taken [0:1];
    wire [5:0]  rd_level [0:1];
    wire        aligned [0:1];
    wire        sys_aligned [0:1];
    wire [15:0] overflows [0:1];
    wire [15:0] frame_errors [0:1];
    wire [7:0]  eye_width [0:1];

    genvar pol;
    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : captures
            adc_capture capture (
                .adc_clk(adc_clk[pol]), .adc_d(adc_d[pol]), .adc_frame(adc_frame[pol]), .cap_rst(cap_rst[pol]),
                .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_capture_down(1'b0), .sys_trim(48'd0), .sys_realign(1'b0),
                .sys_aligned(sys_aligned[pol]), .sys_frame_tap(), .sys_eye_width(eye_width[pol]),
                .sys_frame_errors(frame_errors[pol]), .sys_overflows(overflows[pol]), .sys_align_count(),
                .sys_scan_failures(), .sys_direction_fault(),
                .chan_clk(chan_clk), .chan_rst(chan_rst), .rd_en(rd_en[pol]), .rd_data(rd_data[pol]), .rd_taken(rd_taken[pol]),
                .rd_level(rd_level[pol]), .aligned(aligned[pol])
            );
        end
    endgenerate

    wire        word_valid, present_a, present_b;
    wire [23:0] word_a, word_b;
    wire [63:0] word_n;
    wire [15:0] loss_a, loss_b, join_a, join_b;

    chan_join joining (
        .clk(chan_clk), .rst(chan_rst), .enable(1'b1),
        .a_rd_en(rd_en[0]), .a_rd_data(rd_data[0]), .a_rd_taken(rd_taken[0]), .a_rd_level(rd_level[0]), .a_aligned(aligned[0]),
        .b_rd_en(rd_en[1]), .b_rd_data(rd_data[1]), .b_rd_taken(rd_taken[1]), .b_rd_level(rd_level[1]), .b_aligned(aligned[1]),
        .word_valid(word_valid), .word_a(word_a), .word_b(word_b), .present_a(present_a), .present_b(present_b),
        .word_n(word_n), .status_present(), .status_loss_a(loss_a), .status_loss_b(loss_b),
        .status_join_a(join_a), .status_join_b(join_b), .join_valid(), .join_pol(), .join_n(),
        .count_adjust(1'b0), .count_jump(64'd0)
    );

    // every word after joining continues the code sequence of its polarization
    bit       measuring = 1'b0;
    bit       seen [0:1];
    reg [7:0] last_code [0:1];
    longint   words [0:1];
    longint   strobes = 0;
    longint   chan_cycles = 0;
    integer   level_min [0:1];
    integer   level_max [0:1];
    integer   fill_max [0:1];
    longint   continuity_errors = 0;
    longint   absent_words = 0;

    initial begin
        for (int i = 0; i < 2; i++) begin
            seen[i] = 1'b0;
            words[i] = 0;
            level_min[i] = 99;
            level_max[i] = 0;
            fill_max[i] = 0;
        end
    end

    // the fill that the writer of each fifo sees, which must stay below its 32 words
    always @(posedge adc_clk[0])
        if (measuring && captures[0].capture.fifo.wlevel > fill_max[0])
            fill_max[0] = captures[0].capture.fifo.wlevel;

    always @(posedge adc_clk[1])
        if (measuring && captures[1].capture.fifo.wlevel > fill_max[1])
            fill_max[1] = captures[1].capture.fifo.wlevel;

    always @(posedge chan_clk) begin
        if (!chan_rst && word_valid) begin
            for (int i = 0; i < 2; i++) begin
                reg [23:0] word;
                bit present;
                word = i ? word_b : word_a;
                present = i ? present_b : present_a;
                if (present) begin
                    for (int s = 0; s < 3; s++) begin
                        if (seen[i] && word[8*s +: 8] != last_code[i] + 8'd1) begin
                            continuity_errors += 1;
                            fail($sformatf("polarization %0d: code %0d after %0d", i, word[8*s +: 8], last_code[i]));
                        end
                        last_code[i] = word[8*s +: 8];
                        seen[i] = 1'b1;
                    end
                    if (measuring)
                        words[i] += 1;
                end else if (measuring)
                    absent_words += 1;
            end
        end
        if (measuring) begin
            chan_cycles += 1;
            if (word_valid)
                strobes += 1;
            for (int i = 0; i < 2; i++) begin
                if (rd_level[i] < level_min[i])
                    level_min[i] = rd_level[i];
                if (rd_level[i] > level_max[i])
                    level_max[i] = rd_level[i];
            end
        end
    end

    // run control
    real start_time, stop_time;
    longint sent_start [0:1];
    longint sent_stop [0:1];

    initial begin
        void'($value$plusargs("ppm=%f", ppm));
        void'($value$plusargs("ms=%f", run_ms));
        bit_ps = 1.0e12 / SAMPLE_HZ / (1.0 + ppm * 1.0e-6);
        $display("capture_rates: ADC clocks %.1f ppm (%.6f MHz), chan %.6f MHz, %.3f ms", ppm,
                 1.0e-6 / (2.0 * bit_ps * 1.0e-12), 1.0e-6 * CHAN_HZ, run_ms);
        fork
            drive_adc(0, 0.0);
            drive_adc(1, 2345.6);
            begin
                repeat (20) @(posedge sys_clk);
                sys_rst <= 1'b0;
            end
            begin
                repeat (20) @(posedge chan_clk);
                chan_rst <= 1'b0;
            end
            begin
                repeat (30) @(posedge adc_clk[0]);
                cap_rst[0] <= 1'b0;
            end
            begin
                repeat (37) @(posedge adc_clk[1]);
                cap_rst[1] <= 1'b0;
            end
            measure();
        join_any
    end

    task automatic measure();
        #(settle_ms * 1.0e9);
        if (!(present_a && present_b)) begin
            fork
                wait (word_valid && present_a && present_b);
                #(5.0e9);
            join_any
            disable fork;
            if (!(present_a && present_b)) begin
                $display("FAIL capture_rates: polarizations not joined after %.3f ms, nothing measured",
                         $realtime * 1.0e-9);
                $fatal(1);
            end
            $display("capture_rates: both polarizations joined only at %.3f ms", $realtime * 1.0e-9);
        end
        @(posedge chan_clk);
        measuring = 1'b1;
        start_time = $realtime;
        sent_start[0] = sent[0];
        sent_start[1] = sent[1];
        #((run_ms - settle_ms) * 1.0e9);
        @(posedge chan_clk);
        measuring = 1'b0;
        stop_time = $realtime;
        sent_stop[0] = sent[0];
        sent_stop[1] = sent[1];
        repeat (8) @(posedge sys_clk);
        finish_run();
    endtask

    task automatic finish_run();
        real seconds;
        real driven;
        real rate [0:1];
        real duty, expected_duty;
        seconds = (stop_time - start_time) * 1.0e-12;
        driven = SAMPLE_HZ * (1.0 + ppm * 1.0e-6);
        $display("capture_rates: measured over %.6f ms, eye %0d and %0d taps, %0d and %0d joins", seconds * 1.0e3,
                 eye_width[0], eye_width[1], join_a, join_b);
        for (int i = 0; i < 2; i++) begin
            string name;
            longint difference;
            name = i ? "B" : "A";
            rate[i] = 3.0 * real'(words[i]) / seconds;
            difference = (sent_stop[i] - sent_start[i]) - 3 * words[i];
            report({"samples per second, polarization ", name}, rate[i], ">=", driven * (1.0 - 20.0e-6), "1/s");
            // the FIFO runs at a few words and the capture pipeline holds a few samples more
            report({"samples sent less delivered, polarization ", name}, real'(difference < 0 ? -difference :
                   difference), "<=", 64.0, "");
            report({"FIFO overflows, polarization ", name}, real'(overflows[i]), "<=", 0.0, "");
            report({"frame errors, polarization ", name}, real'(frame_errors[i]), "<=", 0.0, "");
            $display("capture_rates: polarization %s FIFO level %0d to %0d words, writer's fill at most %0d, %0d samples sent, %0d delivered",
                     name, level_min[i], level_max[i], fill_max[i], sent_stop[i] - sent_start[i], 3 * words[i]);
        end
        report("input bits per second, both polarizations", 8.0 * (rate[0] + rate[1]), ">=",
               16.0 * driven * (1.0 - 20.0e-6), "b/s");
        report("polarization losses", real'(loss_a + loss_b), "<=", 0.0, "");
        report("words with a polarization absent", real'(absent_words), "<=", 0.0, "");
        report("code sequence breaks", real'(continuity_errors), "<=", 0.0, "");
        duty = 100.0 * real'(strobes) / real'(chan_cycles);
        expected_duty = 100.0 * driven / 3.0 / CHAN_HZ;
        report("word strobe duty", duty, "<=", expected_duty + 0.01, "%");
        report("word strobe duty", duty, ">=", expected_duty - 0.01, "%");
        if (words[0] == 0 || words[1] == 0)
            fail("no words measured");
        if (errors != 0 || missed != 0) begin
            $display("FAIL capture_rates: %0d errors, %0d targets missed", errors, missed);
            $fatal(1);
        end
        $display("PASS capture_rates");
        $finish;
    endtask

endmodule
