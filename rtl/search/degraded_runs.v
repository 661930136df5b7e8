module degraded_runs (
    input  wire         clk,
    input  wire         rst,

    input  wire         report_valid,
    input  wire [31:0]  report_j,
    input  wire         report_flag,

    input  wire [31:0]  horizon,
    input  wire         horizon_valid,
    output reg          settled,

    output reg  [2:0]   live_count,
    output wire [127:0] live_first,
    output wire [127:0] live_last
);

    // runs that start after the horizon (the last sample of the block being sifted) wait in
    // a queue, so that they cannot merge older runs before that block is done; a run that
    // finds the queue full is joined to the newest waiting one, which only widens an interval
    localparam WAIT_DEPTH = 16;

    localparam [2:0] IDLE = 3'd0, DECIDE = 3'd1, PLAN = 3'd2, APPLY = 3'd3, REST = 3'd4;

    function earlier;
        input [31:0] a;
        input [31:0] b;
        begin
            earlier = $signed(a - b) < 32'sd0;
        end
    endfunction

    reg [31:0] run_first [0:3];
    reg [31:0] run_last  [0:3];

    (* ram_style = "distributed" *) reg [63:0] waiting [0:WAIT_DEPTH-1];
    reg [3:0]  wait_head, wait_tail;
    reg [4:0]  wait_count;

    reg        any;
    reg        open;
    reg [31:0] next_j;

    wire [32:0] report;
    wire [2:0]  report_level;
    reg  [2:0]  state;
    wire        have = report_level != 0;
    wire [63:0] wait_oldest = waiting[wait_head];
    wire [31:0] wait_start = waiting[wait_tail - 1'b1][31:0];
    reg         can_drain;
    wire        take = state == IDLE && !can_drain && have;

    search_fifo #(.WIDTH(33), .DEPTH(4)) reports (
        .clk(clk), .rst(rst),
        .push(report_valid), .push_data({report_flag, report_j}),
        .pop(take), .pop_data(report),
        .level(report_level));

    // one report or one drain every five clocks: read, decide, plan, apply, and a clock in
    // which the drain test sees the new queue
    reg        drain;
    reg        flag;
    reg [31:0] j;
    reg        extend, to_wait;
    reg        live_push, live_full, wait_push, wait_join;

    wire        apply     = state == APPLY;
    wire        drain_now = horizon_valid && wait_count != 0 && !earlier(horizon, wait_oldest[31:0]);
    wire        wait_full = wait_count == WAIT_DEPTH;

    always @(posedge clk) begin
        if (apply && wait_join)
            waiting[wait_tail - 1'b1] <= {j, wait_start};
        else if (apply && wait_push)
            waiting[wait_tail] <= {j, j};
    end

    // the run table is written through enables planned a clock ahead, one set per run, with
    // copies of the drain select, so that no decoded enable drives all four runs
    wire       plan_push   = drain || (flag && !extend && !to_wait);
    wire       plan_full   = live_count == 3'd4;
    wire       plan_extend = !drain && flag && extend && wait_count == 0;
    wire [1:0] drain_copy;
    wire [2:0] run_write [0:3];

    genvar run;
    generate
        for (run = 0; run < 2; run = run + 1) begin : g_drain
            pipe_copy stage (.clk(clk), .d(drain), .q(drain_copy[run]));
        end
        for (run = 0; run < 4; run = run + 1) begin : g_run_write
            pipe_copy #(.WIDTH(3)) stage (
                .clk(clk),
                .d({state == PLAN && plan_push && (plan_full ? run != 0 : live_count == run),
                    state == PLAN && ((plan_push && (plan_full || live_count == run)) ||
                                      (plan_extend && live_count == run + 1)),
                    plan_push && plan_full && run != 3}),
                .q(run_write[run]));
        end
    endgenerate

    wire [31:0] new_first = drain_copy[0] ? wait_oldest[31:0] : j;
    wire [31:0] new_last  = drain_copy[1] ? wait_oldest[63:32] : j;

    // a full table shifts every run down by one and merges the two oldest
    always @(posedge clk) begin
        if (run_write[3][2])
            run_first[3] <= new_first;
        if (run_write[3][1])
            run_last[3] <= new_last;
    end

    generate
        for (run = 0; run < 3; run = run + 1) begin : g_shift
            always @(posedge clk) begin
                if (run_write[run][2])
                    run_first[run] <= run_write[run][0] ? run_first[run+1] : new_first;
                if (run_write[run][1])
                    run_last[run] <= run_write[run][0] ? run_last[run+1] : new_last;
            end
        end
    endgenerate

    always @(posedge clk) begin
        can_drain <= drain_now;
        settled <= state == IDLE && !can_drain && !have;

        case (state)
            IDLE: begin
                drain <= can_drain;
                flag <= report[32];
                j <= report[31:0];
                if (can_drain || have)
                    state <= DECIDE;
            end

            DECIDE: begin
                extend <= flag && open && any && j == next_j;
                to_wait <= !horizon_valid || wait_count != 0 || earlier(horizon, j);
                state <= PLAN;
            end

            PLAN: begin
                live_push <= plan_push;
                live_full <= plan_full;
                wait_push <= !drain && flag && !extend && to_wait && !wait_full;
                wait_join <= !drain && flag && ((extend && wait_count != 0) ||
                                                (!extend && to_wait && wait_full));
                state <= APPLY;
            end

            APPLY: begin
                state <= REST;

                if (live_push && !live_full)
                    live_count <= live_count + 1'b1;

                if (drain) begin
                    wait_head <= wait_head + 1'b1;
                    wait_count <= wait_count - 1'b1;
                end else begin
                    if (wait_push) begin
                        wait_tail <= wait_tail + 1'b1;
                        wait_count <= wait_count + 1'b1;
                    end
                    any <= 1'b1;
                    open <= flag;
                    next_j <= j + 32'd1;
                end
            end

            default: begin
                state <= IDLE;
            end
        endcase

        if (rst) begin
            state <= IDLE;
            settled <= 1'b0;
            can_drain <= 1'b0;
            live_count <= 0;
            wait_head <= 0;
            wait_tail <= 0;
            wait_count <= 0;
            any <= 1'b0;
            open <= 1'b0;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_run
            assign live_first[32*r +: 32] = run_first[r];
            assign live_last[32*r +: 32] = run_last[r];
        end
    endgenerate

endmodule
