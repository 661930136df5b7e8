`timescale 1ps / 1ps

module tb_clock_reset;

    reg sys_clk = 1'b0;
    reg chan_clk = 1'b0;
    reg cap_a_clk = 1'b0;
    reg cap_b_clk = 1'b0;
    reg eth_rx_clk = 1'b0;

    reg cap_a_running = 1'b1;
    integer eth_half_ps = 4002;

    always #4000 sys_clk = ~sys_clk;
    always #4667 chan_clk = ~chan_clk;
    always #3200 if (cap_a_running) cap_a_clk = ~cap_a_clk;
    always #3201 cap_b_clk = ~cap_b_clk;
    always #(eth_half_ps) eth_rx_clk = ~eth_rx_clk;

    wire        sys, chan, pll_locked, mon_rst;
    wire        sys_rst, chan_rst, cap_a_rst, cap_b_rst, eth_rx_rst;
    wire [2:0]  lost, lost_event;
    wire [53:0] frequency_khz;
    wire        frequency_update;

    // requests leave a sys flop that the sys reset clears, as in the register file
    reg [4:0] request_next = 5'd0;
    reg [4:0] request = 5'd0;

    always @(posedge sys or posedge sys_rst)
        if (sys_rst)
            request <= 5'd0;
        else begin
            request <= request_next;
            request_next <= 5'd0;
        end

    wire sys_rst_req = request[0];
    wire chan_rst_req = request[1];
    wire cap_a_rst_req = request[2];
    wire cap_b_rst_req = request[3];
    wire eth_rx_rst_req = request[4];

    clock_reset clocks (
        .osc_25m(1'b0),
        .sim_sys_clk(sys_clk),
        .sim_chan_clk(chan_clk),
        .cap_a_clk(cap_a_clk),
        .cap_b_clk(cap_b_clk),
        .eth_rx_clk(eth_rx_clk),
        .sys_rst_req(sys_rst_req),
        .chan_rst_req(chan_rst_req),
        .cap_a_rst_req(cap_a_rst_req),
        .cap_b_rst_req(cap_b_rst_req),
        .eth_rx_rst_req(eth_rx_rst_req),
        .cap_a_lost(lost[0]),
        .cap_b_lost(lost[1]),
        .eth_rx_lost(lost[2]),
        .sys_clk(sys),
        .chan_clk(chan),
        .pll_locked(pll_locked),
        .mon_rst(mon_rst),
        .sys_rst(sys_rst),
        .chan_rst(chan_rst),
        .cap_a_rst(cap_a_rst),
        .cap_b_rst(cap_b_rst),
        .eth_rx_rst(eth_rx_rst)
    );

    clock_monitor monitor (
        .clk(sys),
        .rst(mon_rst),
        .watched({eth_rx_clk, cap_b_clk, cap_a_clk}),
        .lost(lost),
        .lost_event(lost_event),
        .frequency_khz(frequency_khz),
        .frequency_update(frequency_update)
    );

    integer errors = 0;
    integer lost_events = 0;

    always @(posedge sys)
        if (lost_event != 0)
            lost_events = lost_events + 1;

    task expect_resets(input [4:0] wanted, input [8*24-1:0] what);
        reg [4:0] seen;
        begin
            seen = {eth_rx_rst, cap_b_rst, cap_a_rst, chan_rst, sys_rst};
            if (seen !== wanted) begin
                $display("ERROR %0s: resets {eth_rx, cap_b, cap_a, chan, sys} = %b, expected %b", what, seen, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task expect_frequency(input integer index, input integer khz, input integer tolerance);
        integer got;
        begin
            got = frequency_khz[index*18 +: 18];
            if (got < khz - tolerance || got > khz + tolerance) begin
                $display("ERROR clock %0d measured %0d kHz, expected %0d", index, got, khz);
                errors = errors + 1;
            end else begin
                $display("clock %0d measured %0d kHz", index, got);
            end
        end
    endtask

    // one-cycle request per domain: the reset must be that domain's alone, held for 16 sys
    // cycles and released within three cycles of its own clock after that
    task pulse_request(input integer which, input integer period_ps);
        time asserted, length, hold;
        integer domain_rst;
        begin
            @(negedge sys);
            request_next = 5'b00001 << which;
            @(posedge sys);
            @(posedge sys);
            #1000;
            expect_resets(5'b00001 << which, "register reset request");
            asserted = $time;
            domain_rst = 1;
            while (domain_rst) begin
                #100;
                domain_rst = {eth_rx_rst, cap_b_rst, cap_a_rst, chan_rst, sys_rst} >> which & 1;
                if ({eth_rx_rst, cap_b_rst, cap_a_rst, chan_rst, sys_rst} & ~(5'b00001 << which)) begin
                    $display("ERROR register reset %0d reached another domain", which);
                    errors = errors + 1;
                end
            end
            length = $time - asserted + 1000;
            hold = 16 * 8000;
            $display("register reset %0d held %0d ps", which, length);
            if (which == 0 ? (length < hold + 3 * 8000 - 100 || length > hold + 3 * 8000 + 100)
                           : (length <= hold + 2 * period_ps - 1100 || length > hold + 3 * period_ps + 1100)) begin
                $display("ERROR register reset %0d lasted %0d ps", which, length);
                errors = errors + 1;
            end
            #100000;
            expect_resets(5'b00000, "release after request");
        end
    endtask

    time stop_time;
    integer which;

    initial begin
        // every domain in reset after power-up until the pll locks and the monitor has seen each clock
        #1000;
        expect_resets(5'b11111, "power-up");
        #20000000;
        expect_resets(5'b00000, "after start-up");
        if (^{lost, lost_event, frequency_update, pll_locked} === 1'bx) begin
            $display("ERROR unknown control output after start-up");
            errors = errors + 1;
        end
        if (lost !== 3'b000) begin
            $display("ERROR clocks still lost after start-up: %b", lost);
            errors = errors + 1;
        end

        // frequencies over two full gates
        @(posedge frequency_update);
        @(posedge frequency_update);
        #1;
        expect_frequency(0, 156250, 8);
        expect_frequency(1, 156201, 8);
        expect_frequency(2, 124938, 8);

        // each register reset alone
        pulse_request(0, 8000);
        pulse_request(1, 9334);
        pulse_request(2, 6400);
        pulse_request(3, 6402);
        pulse_request(4, 2 * eth_half_ps);

        // adc A clock stops, and only its domain resets, within a few microseconds
        @(posedge cap_a_clk);
        cap_a_running = 1'b0;
        stop_time = $time;
        wait (lost[0]);
        $display("adc A clock lost after %0d ns", ($time - stop_time) / 1000);
        if ($time - stop_time > 6000000) begin
            $display("ERROR loss detected after more than 6 us");
            errors = errors + 1;
        end
        #100;
        expect_resets(5'b00100, "adc A clock stopped");
        #50000000;
        expect_resets(5'b00100, "adc A clock still stopped");

        // and comes back without reconfiguration
        cap_a_running = 1'b1;
        stop_time = $time;
        wait (!cap_a_rst);
        $display("adc A domain out of reset %0d ns after the clock returned", ($time - stop_time) / 1000);
        if ($time - stop_time > 20000000) begin
            $display("ERROR adc A domain held in reset for more than 20 us after its clock returned");
            errors = errors + 1;
        end
        if (lost_events != 1) begin
            $display("ERROR %0d loss events, expected 1", lost_events);
            errors = errors + 1;
        end

        // a 2.5 MHz phy clock (10 Mb/s) must not count as lost
        eth_half_ps = 200000;
        #40000000;
        if (lost[2]) begin
            $display("ERROR a 2.5 MHz receive clock was taken as lost");
            errors = errors + 1;
        end
        expect_resets(5'b00000, "slow phy clock");

        if (errors == 0)
            $display("PASS clock_reset and clock_monitor");
        else
            $display("FAIL clock_reset and clock_monitor: %0d errors", errors);
        $finish;
    end

endmodule
