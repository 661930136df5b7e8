`timescale 1ps / 1ps

module tb_cdc_bus;

    localparam WIDTH = 20;
    localparam [WIDTH-1:0] RESET_VALUE = 20'hfffff;
    localparam TRIALS = 128;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    always #3200 src_clk = ~src_clk;
    always #4000 dst_clk = ~dst_clk;

    reg dst_rst = 1'b1;
    reg dst_down = 1'b0;
    integer errors = 0;
    integer seed = 7;

    // the source reset follows dst_down after a routing delay and is released three source
    // cycles after it falls, as from reset_sync
    integer route = 0;
    reg     src_down = 1'b0;
    reg [2:0] release_stages = 3'b111;
    wire    src_rst = src_down | release_stages[2];

    always @(dst_down)
        src_down <= #(route) dst_down;

    always @(posedge src_clk or posedge src_down)
        if (src_down)
            release_stages <= 3'b111;
        else
            release_stages <= {release_stages[1:0], 1'b0};

    // source values never equal the reset value
    reg [WIDTH-2:0] count = 0;

    always @(posedge src_clk)
        count <= count + 1'b1;

    wire [WIDTH-1:0] dst_data;
    wire             dst_update;

    cdc_bus #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) dut (
        .src_clk(src_clk), .src_rst(src_rst), .src_data({1'b0, count}), .src_idle(),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_down(dst_down), .dst_data(dst_data),
        .dst_update(dst_update)
    );

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    // every change of the output is marked
    reg [WIDTH-1:0] data_before = RESET_VALUE;

    always @(negedge dst_clk) begin
        if (!dst_rst) begin
            if (dst_data != data_before && !dst_update)
                fail("value changed without dst_update");
            data_before <= dst_data;
        end
    end

    integer trial, cycle, updates, hits;
    reg [WIDTH-1:0] shown;

    initial begin
        hits = 0;
        repeat (4) @(posedge dst_clk);
        dst_rst = 1'b0;
        repeat (40) @(posedge dst_clk);

        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            route = {$random(seed)} % 6000;
            repeat (30 + trial % 16) @(posedge dst_clk);
            if (dst_data == RESET_VALUE)
                fail("no source value before the reset");

            // dst_down rises just after an edge, as from a register
            #100;
            dst_down = 1'b1;
            shown = dst_data;
            updates = 0;
            @(negedge dst_clk);
            if (dut.load[0])
                hits = hits + 1;

            // the load due at the next edge must be dropped, the reset value follows an edge later
            for (cycle = 1; cycle <= 20; cycle = cycle + 1) begin
                @(negedge dst_clk);
                if (dst_update)
                    updates = updates + 1;
                if (cycle == 1 && dst_data != shown)
                    fail("value loaded in the first cycle of dst_down");
                if (cycle >= 2 && dst_data != RESET_VALUE)
                    fail("not the reset value while dst_down is high");
            end
            if (updates != 1) begin
                $display("  trial %0d: %0d updates", trial, updates);
                fail("the change to the reset value is not marked exactly once");
            end

            @(posedge dst_clk);
            #100;
            dst_down = 1'b0;
            repeat (30) @(posedge dst_clk);
            if (dst_data == RESET_VALUE)
                fail("no source value after dst_down fell");
        end

        if (hits < TRIALS / 8)
            fail("too few loads due as dst_down rose");
        if (errors == 0)
            $display("PASS cdc_bus: %0d trials, %0d with a load due as dst_down rose", TRIALS, hits);
        else
            $display("FAIL cdc_bus: %0d errors", errors);
        $finish;
    end

endmodule
