`timescale 1ps / 1ps

// clause-22 phy on the management bus, answering at its own address
module phy_mdio_model #(
    parameter [4:0] ADDRESS = 5'd3
) (
    input  wire mdc,
    inout  wire mdio,
    input  wire [31:0] output_delay_ps
);

    reg drive = 1'b0;
    reg out = 1'b1;

    assign mdio = drive ? out : 1'bz;

    reg [15:0] registers [0:31];
    integer    errors = 0;
    integer    frames = 0;
    integer    ones, i;
    reg        start_bit;
    reg [1:0]  op, turnaround;
    reg [4:0]  phy, register;
    reg [15:0] data;

    initial begin
        for (i = 0; i < 32; i = i + 1)
            registers[i] = 16'h0000;
        registers[2] = 16'h0141;
        registers[3] = 16'h0DD1;
    end

    task take(output reg value);
        begin
            @(posedge mdc);
            value = mdio;
        end
    endtask

    initial begin
        forever begin
            // preamble, then the start bits 01
            ones = 0;
            take(start_bit);
            while (start_bit === 1'b1) begin
                ones = ones + 1;
                take(start_bit);
            end
            if (ones < 32) begin
                $display("ERROR mdio preamble of %0d ones", ones);
                errors = errors + 1;
            end
            if (start_bit !== 1'b0) begin
                $display("ERROR mdio line %b where a start bit was due", start_bit);
                errors = errors + 1;
            end
            take(start_bit);
            if (start_bit !== 1'b1) begin
                $display("ERROR mdio second start bit %b", start_bit);
                errors = errors + 1;
            end
            take(op[1]);
            take(op[0]);
            for (i = 4; i >= 0; i = i - 1)
                take(phy[i]);
            for (i = 4; i >= 0; i = i - 1)
                take(register[i]);
            frames = frames + 1;

            if (op == 2'b10) begin
                // read: the line must be free in the first turnaround bit, the phy pulls the
                // second low and then drives each bit after the rising edge before its sample
                take(turnaround[1]);
                if (turnaround[1] !== 1'b1) begin
                    $display("ERROR mdio driven in the first turnaround bit of a read");
                    errors = errors + 1;
                end
                if (phy == ADDRESS) begin
                    #(output_delay_ps);
                    drive = 1'b1;
                    out = 1'b0;
                    data = registers[register];
                    for (i = 15; i >= 0; i = i - 1) begin
                        @(posedge mdc);
                        #(output_delay_ps);
                        out = data[i];
                    end
                    @(posedge mdc);
                    #(output_delay_ps);
                    drive = 1'b0;
                end
            end else if (op == 2'b01) begin
                take(turnaround[1]);
                take(turnaround[0]);
                if (turnaround !== 2'b10) begin
                    $display("ERROR mdio write turnaround %b", turnaround);
                    errors = errors + 1;
                end
                for (i = 15; i >= 0; i = i - 1)
                    take(data[i]);
                if (phy == ADDRESS)
                    registers[register] = data;
            end else begin
                $display("ERROR mdio operation %b", op);
                errors = errors + 1;
            end
        end
    end

endmodule

module tb_mdio;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4000 clk = ~clk;

    integer phy_delay_ps = 100000;

    // register bus, driven as reg_engine drives it
    reg         bus_en = 1'b0;
    reg         bus_we = 1'b0;
    reg  [15:0] bus_addr = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_flags;

    wire        mdio_start, mdio_busy, mdio_done, mdio_no_answer;
    wire [26:0] mdio_command;
    wire [15:0] mdio_read_data;

    /* verilator lint_off PINCONNECTEMPTY */
    reg_file registers (
        .clk(clk), .rst_root(rst),
        .bus_en(bus_en), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_rdata(bus_rdata), .bus_flags(bus_flags),
        .health_index(4'd0), .health_data(), .health_odd(), .health_valid(),
        .reset_commit(1'b0), .reset_request(), .arm(), .epoch(),
        .block_start(1'b0),
        .threshold(), .k_w(), .trial_gap(), .cutout_len(), .norm_shift(),
        .dev_mac(), .dev_ip(), .host_mac(), .host_ip(), .host_port(), .rate_limit(),
        .lane_trim_a(), .lane_trim_b(),
        .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy),
        .mdio_done(mdio_done), .mdio_no_answer(mdio_no_answer), .mdio_read_data(mdio_read_data),
        .status(32'd0), .parity_errors(32'd0), .dropped_clusters(32'd0), .pps_alarms(32'd0),
        .time_origin(64'd0), .pps_count(32'd0), .freq_cap_a(32'd0), .freq_cap_b(32'd0),
        .freq_chan(32'd0), .freq_eth_rx(32'd0),
        .count_candidate(1'b0), .count_cutout(1'b0), .datagrams(32'd0),
        .count_bad_frame(1'b0), .count_rx_dropped(1'b0), .count_bad_checksum(1'b0)
    );

    wire mdc, mdio_out, mdio_drive, mdio_in;
    tri1 mdio;

    mdio_master management (
        .clk(clk), .rst_root(rst),
        .start(mdio_start), .read(mdio_command[26]), .phy_address(mdio_command[25:21]),
        .register_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
        .busy(mdio_busy), .done(mdio_done), .no_answer(mdio_no_answer), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in)
    );

    eth_mdio_pad pad (.o(mdio_out), .drive(mdio_drive), .i(mdio_in), .pad(mdio));

    phy_mdio_model phy (.mdc(mdc), .mdio(mdio), .output_delay_ps(phy_delay_ps));

    integer errors = 0;

    // mdc period, high and low times, and the master's setup and hold around each rising edge
    time    last_rise = 0, last_fall = 0, last_change = 0;
    time    shortest_high = 0, shortest_low = 0;
    integer rises = 0, odd_periods = 0;

    always @(posedge mdc) begin
        if (rises > 0 && management.bit_index != 7'd0 && $time - last_rise != 512000) begin
            $display("ERROR mdc period of %0d ps inside a frame", $time - last_rise);
            odd_periods = odd_periods + 1;
            errors = errors + 1;
        end
        if (rises > 0 && (shortest_low == 0 || $time - last_fall < shortest_low))
            shortest_low = $time - last_fall;
        if (mdio_drive && $time - last_change < 10000) begin
            $display("ERROR mdio changed %0d ps before the rising edge of mdc", $time - last_change);
            errors = errors + 1;
        end
        last_rise = $time;
        rises = rises + 1;
    end

    always @(negedge mdc) begin
        if (shortest_high == 0 || $time - last_rise < shortest_high)
            shortest_high = $time - last_rise;
        last_fall = $time;
    end

    always @(mdio_out or mdio_drive) begin
        if (mdio_drive && rises > 0 && $time - last_rise < 10000) begin
            $display("ERROR mdio changed %0d ps after the rising edge of mdc", $time - last_rise);
            errors = errors + 1;
        end
        last_change = $time;
    end

    // one access: the operation on the first cycle and a read of the same address on the next
    reg [31:0] value;
    reg [1:0]  flags;

    task access(input write, input [15:0] address, input [31:0] data);
        begin
            @(posedge clk);
            bus_en <= 1'b1;
            bus_we <= write;
            bus_addr <= address;
            bus_wdata <= data;
            @(posedge clk);
            bus_we <= 1'b0;
            @(posedge clk);
            bus_en <= 1'b0;
            @(posedge clk);
            @(posedge clk);
            #1;
            flags = bus_flags;
            @(posedge clk);
            @(posedge clk);
            @(posedge clk);
            #1;
            value = bus_rdata;
        end
    endtask

    localparam [15:0] COMMAND = 16'h51, STATUS = 16'h52;

    function [31:0] command;
        input       read;
        input [4:0] phy_address;
        input [4:0] register_address;
        input [15:0] data;
        command = {5'd0, read, phy_address, register_address, data};
    endfunction

    task check(input condition, input [8*48-1:0] what);
        if (!condition) begin
            $display("ERROR %0s: value %08h flags %b", what, value, flags);
            errors = errors + 1;
        end
    endtask

    task wait_done;
        integer polls;
        begin
            polls = 0;
            access(1'b0, STATUS, 32'd0);
            while (value[16] && polls < 200) begin
                repeat (100) @(posedge clk);
                access(1'b0, STATUS, 32'd0);
                polls = polls + 1;
            end
            check(!value[16] && value[17], "command did not finish");
        end
    endtask

    initial begin
        if ($value$plusargs("phy_delay_ps=%d", phy_delay_ps))
            $display("phy output delay %0d ps", phy_delay_ps);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        access(1'b0, STATUS, 32'd0);
        check(value == 32'd0 && flags == 2'b00, "status after reset");
        check(!mdc && !mdio_drive, "mdc and mdio idle after reset");

        // write, a second command refused while the first runs, then the read back
        access(1'b1, COMMAND, command(1'b0, 5'd3, 5'd4, 16'h1DE1));
        check(flags == 2'b00 && value == command(1'b0, 5'd3, 5'd4, 16'h1DE1), "write command taken");
        access(1'b0, STATUS, 32'd0);
        check(value[17:16] == 2'b01, "busy after the command");
        access(1'b1, COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0));
        check(flags == 2'b10 && value == command(1'b0, 5'd3, 5'd4, 16'h1DE1), "command while busy not refused");
        wait_done;
        check(phy.registers[4] == 16'h1DE1, "phy register after the write");

        access(1'b1, COMMAND, command(1'b1, 5'd3, 5'd4, 16'h0));
        check(flags == 2'b00, "read command taken");
        wait_done;
        check(value[15:0] == 16'h1DE1 && !value[18], "read data of register 4");

        access(1'b1, COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0));
        wait_done;
        check(value[15:0] == 16'h0141 && !value[18], "read data of register 2");
        access(1'b1, COMMAND, command(1'b1, 5'd3, 5'd3, 16'h0));
        wait_done;
        check(value[15:0] == 16'h0DD1 && !value[18], "read data of register 3");

        // no phy at address 7, so the pull-up holds the turnaround bit high
        access(1'b1, COMMAND, command(1'b1, 5'd7, 5'd2, 16'h0));
        wait_done;
        check(value[18] && value[15:0] == 16'hFFFF, "no answer from an absent phy");

        // reserved bits refuse the write
        access(1'b1, COMMAND, 32'h0800_0000);
        check(flags == 2'b10, "command with reserved bits set");
        access(1'b0, STATUS, 32'd0);
        check(value[17:16] == 2'b10, "refused command started");

        repeat (200) @(posedge clk);
        check(!mdc && !mdio_drive, "mdc and mdio idle between commands");

        $display("mdc period 512000 ps in every frame (%0d rising edges), high at least %0d ps, low at least %0d ps, %0d frames",
                 rises, shortest_high, shortest_low, phy.frames);
        if (rises != 5 * 65 || shortest_high < 160000 || shortest_low < 160000) begin
            $display("ERROR mdc faster than 2.5 MHz or its high or low time under 160 ns");
            errors = errors + 1;
        end
        if (phy.frames != 5) begin
            $display("ERROR %0d frames seen by the phy, 5 expected", phy.frames);
            errors = errors + 1;
        end

        errors = errors + phy.errors;
        if (errors == 0)
            $display("PASS mdio_master");
        else
            $display("FAIL mdio_master: %0d errors", errors);
        $finish;
    end

endmodule
