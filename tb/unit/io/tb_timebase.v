`timescale 1ps / 1ps

module tb_timebase;

    localparam [63:0] PPS_SAMPLES = 31250;

    reg sys_clk = 1'b0;
    reg chan_clk = 1'b0;
    always #4000 sys_clk = ~sys_clk;
    always #4667 chan_clk = ~chan_clk;

    reg sys_rst = 1'b1;
    reg chan_rst = 1'b1;
    reg sys_arm = 1'b0;

    // words on 35 of 36 chan cycles, and true_n keeps time while the count is stopped
    reg  [5:0]  slot = 0;
    reg         words_on = 1'b1;
    reg         word_valid = 1'b0;
    reg  [63:0] word_n = 64'd1000;
    reg  [63:0] true_n = 64'd1000;
    wire        count_adjust;
    wire [63:0] count_jump;

    always @(posedge chan_clk) begin
        slot <= slot == 35 ? 6'd0 : slot + 1'b1;
        word_valid <= 1'b0;
        if (slot != 35) begin
            true_n <= true_n + 3;
            if (words_on) begin
                word_valid <= 1'b1;
                word_n <= word_n + 3 + (count_adjust === 1'b1 ? count_jump : 64'd0);
            end
        end
        if (count_adjust === 1'b1 && !(slot != 35 && words_on))
            word_n <= word_n + count_jump;
    end

    // pps from true time with a random part of a cycle of delay, an edge skipped or added on demand
    reg        pps = 1'b0;
    reg [63:0] next_second = 64'd20000;
    reg        skip_next = 1'b0;
    integer    pps_delay;

    always @(posedge chan_clk)
        if (true_n >= next_second) begin
            next_second = next_second + PPS_SAMPLES;
            pps_delay = $urandom % 9000;
            if (skip_next)
                skip_next = 1'b0;
            else
                pps <= #(pps_delay) 1'b1;
            pps <= #(pps_delay + 2000000) 1'b0;
        end

    task glitch;
        begin
            pps = 1'b1;
            #500000;
            pps = 1'b0;
        end
    endtask

    wire        armed, time_invalid, stopped, jump_valid;
    wire [63:0] origin, jump;
    wire [31:0] edges;
    wire [15:0] offset, early, late;

    timebase #(.PPS_SAMPLES(PPS_SAMPLES)) dut (
        .chan_clk(chan_clk),
        .chan_rst(chan_rst),
        .pps_in(pps),
        .word_valid(word_valid),
        .word_n(word_n),
        .count_adjust(count_adjust),
        .count_jump(count_jump),
        .sys_clk(sys_clk),
        .sys_rst(sys_rst),
        .sys_chan_down(1'b0),
        .sys_arm(sys_arm),
        .sys_armed(armed),
        .sys_time_invalid(time_invalid),
        .sys_stopped(stopped),
        .sys_origin(origin),
        .sys_pps_edges(edges),
        .sys_pps_offset(offset),
        .sys_pps_early(early),
        .sys_pps_late(late),
        .sys_jump(jump),
        .sys_jump_valid(jump_valid)
    );

    integer errors = 0;
    integer jumps = 0;
    reg [63:0] last_jump;

    always @(posedge sys_clk)
        if (jump_valid) begin
            jumps = jumps + 1;
            last_jump = jump;
        end

    task check(input condition, input [8*48-1:0] what);
        if (!condition) begin
            $display("ERROR %0s (armed %b invalid %b stopped %b edges %0d early %0d late %0d offset %0d)",
                     what, armed, time_invalid, stopped, edges, early, late, $signed(offset));
            errors = errors + 1;
        end
    endtask

    task wait_seconds(input integer count);
        integer k;
        for (k = 0; k < count; k = k + 1)
            @(posedge pps);
    endtask

    integer seconds_stopped;
    reg signed [63:0] lag;
    reg [63:0] origin_expected;

    initial begin
        #100000;
        @(negedge sys_clk) sys_rst = 1'b0;
        @(negedge chan_clk) chan_rst = 1'b0;
        #200000;
        check(^{count_adjust, armed, time_invalid, stopped, jump_valid, edges} !== 1'bx, "control outputs known after reset");
        check(!armed && time_invalid, "time valid before arming");

        // arm, the origin being the count at the next edge
        @(negedge sys_clk) sys_arm = 1'b1;
        @(negedge sys_clk) sys_arm = 1'b0;
        @(posedge pps);
        origin_expected = next_second - PPS_SAMPLES;
        #2000000;
        check(armed && !time_invalid, "armed after the first edge");
        check(origin >= origin_expected && origin <= origin_expected + 18, "origin within 18 samples of the edge");
        $display("origin %0d for an edge at sample %0d", origin, origin_expected);

        // three good seconds
        wait_seconds(3);
        #2000000;
        check(edges == 3 && early == 0 && late == 0, "three edges in their window");
        check($signed(offset) >= -6 && $signed(offset) <= 6, "offset within six samples");

        // an early glitch is flagged and not counted
        #30000000;
        glitch;
        #2000000;
        check(early == 1 && edges == 3, "early edge flagged");

        // a missing edge is flagged late and the second still counts
        skip_next = 1'b1;
        #120000000;
        check(late == 1 && edges == 4, "missing edge flagged late");

        // both polarizations lost for about 2.5 pps periods, then the count resumes and is restored
        wait_seconds(1);
        #10000000;
        words_on = 1'b0;
        #2000000;
        check(stopped && time_invalid, "stopped count marks time invalid");
        #230000000;
        words_on = 1'b1;
        #2000000;
        check(!stopped && time_invalid, "time stays invalid after data returns");
        check(jumps == 0, "no jump before the next edge");
        @(posedge pps);
        #2000000;
        lag = $signed(true_n - word_n);
        check(jumps == 1, "one jump reported");
        check(lag >= -6 && lag <= 6, "count restored to within six samples of true time");
        $display("jump of %0d samples, count now %0d samples from true time", last_jump, lag);
        check(edges == 8, "edges counted through the stop");

        // later edges are in their window again
        wait_seconds(2);
        #2000000;
        check(early == 1 && late == 1 && edges == 10, "edges after the restore in their window");
        check(time_invalid, "restored time stays invalid until armed again");

        // arming again makes time valid
        @(negedge sys_clk) sys_arm = 1'b1;
        @(negedge sys_clk) sys_arm = 1'b0;
        @(posedge pps);
        #2000000;
        check(armed && !time_invalid && edges == 0, "valid again after a new arm");

        // a chan reset alone clears the time base, a sys reset alone keeps it
        @(negedge sys_clk) sys_rst = 1'b1;
        #100000;
        @(negedge sys_clk) sys_rst = 1'b0;
        #1000000;
        check(armed && !time_invalid, "sys reset alone keeps the arming");
        check(jumps == 1, "no jump from a sys reset");
        @(negedge chan_clk) chan_rst = 1'b1;
        #100000;
        @(negedge chan_clk) chan_rst = 1'b0;
        #1000000;
        check(!armed && time_invalid, "chan reset clears the arming");
        check(jumps == 1, "no jump from a chan reset");

        if (errors == 0)
            $display("PASS timebase");
        else
            $display("FAIL timebase: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL timebase: time-out");
        $finish;
    end

endmodule
