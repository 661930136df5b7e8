`include "frb_config.vh"

module sifter #(
    parameter RAW_QUEUE = 8,
    parameter CAND_CREDITS = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         raw_valid,
    output wire         raw_credit,
    input  wire [3:0]   raw_hit,
    input  wire [11:0]  raw_wcode,
    input  wire [63:0]  raw_snr,
    input  wire [31:0]  raw_t,
    input  wire [14:0]  raw_d,
    input  wire [14:0]  raw_dmax,
    input  wire [31:0]  raw_t0,
    input  wire         raw_block_start,
    input  wire         raw_trial_end,
    input  wire         raw_block_end,

    input  wire [7:0]   gap,
    input  wire         time_invalid,
    input  wire [31:0]  engine_t0,

    input  wire         deg_valid,
    input  wire [31:0]  deg_j,
    input  wire         deg_flag,

    output wire         cand_valid,
    input  wire         cand_credit,
    output wire [14:0]  cand_d,
    output wire [14:0]  cand_dlo,
    output wire [14:0]  cand_dhi,
    output wire [31:0]  cand_t,
    output wire [31:0]  cand_tlo,
    output wire [31:0]  cand_thi,
    output wire [2:0]   cand_wcode,
    output wire [15:0]  cand_snr,
    output wire [15:0]  cand_count,
    output wire [7:0]   cand_flags,

    output reg  [31:0]  dropped
);

    localparam ENTRIES = `FRB_NCLUSTER;
    localparam IBITS   = $clog2(ENTRIES);
    localparam TBLOCK  = `FRB_TBLOCK;
    localparam ROW     = 208;

    localparam [3:0] IDLE = 4'd0, NEXT = 4'd1, PREPARE = 4'd2, SWEEP = 4'd3, SCAN = 4'd4,
                     DECIDE = 4'd5, LOAD = 4'd6, SETTLE = 4'd7, RELEASE_READ = 4'd8,
                     RELEASE_CHECK = 4'd9, RELEASE_PICK = 4'd10, RELEASE_WAIT = 4'd11,
                     DONE = 4'd12, COMPARE = 4'd13, RELEASE_TEST = 4'd14;

    localparam RAW  = 4 + 12 + 64 + 32 + 15 + 15 + 32 + 3;
    localparam CAND = 15 + 15 + 15 + 32 + 32 + 32 + 3 + 16 + 16 + 8;

    genvar copy;

    reg [3:0] state;

    // local reset tree
    wire rst_table, rst_runs, rst_ports;

    reset_copy reset_table (.clk(clk), .rst_in(rst), .rst(rst_table));
    reset_copy reset_runs (.clk(clk), .rst_in(rst), .rst(rst_runs));
    reset_copy reset_ports (.clk(clk), .rst_in(rst), .rst(rst_ports));

    // settings and degraded reports enter a register
    reg [7:0]  gap_in;
    reg        time_invalid_in;
    reg [31:0] engine_t0_in;
    reg        deg_valid_in;
    reg [31:0] deg_j_in;
    reg        deg_flag_in;

    always @(posedge clk) begin
        gap_in <= gap;
        time_invalid_in <= time_invalid;
        engine_t0_in <= engine_t0;
        deg_j_in <= deg_j;
        deg_flag_in <= deg_flag;
        deg_valid_in <= deg_valid & ~rst_runs;
    end

    // result records wait in the queue and are read from its head until the record is done
    wire           head_valid;
    wire [RAW-1:0] head;
    wire [3:0]     head_hit;
    wire [11:0]    head_wcode;
    wire [63:0]    head_snr;
    wire [31:0]    head_t, head_t0;
    wire [14:0]    head_d, head_dmax;
    wire           head_block_start, head_trial_end, head_block_end;

    credit_rx #(.WIDTH(RAW), .DEPTH(RAW_QUEUE)) raw_queue (
        .clk(clk), .rst(rst_ports),
        .in_valid(raw_valid),
        .in_data({raw_hit, raw_wcode, raw_snr, raw_t, raw_d, raw_dmax, raw_t0,
                  raw_block_start, raw_trial_end, raw_block_end}),
        .credit(raw_credit),
        .out_valid(head_valid), .out_ready(state == DONE), .out_data(head));

    assign {head_hit, head_wcode, head_snr, head_t, head_d, head_dmax, head_t0,
            head_block_start, head_trial_end, head_block_end} = head;

    // the head holds until the record is done, so a copy taken on every clock equals it from
    // the clock after IDLE on and keeps the queue read out of the adders
    reg [11:0] record_wcode;
    reg [63:0] record_snr;
    reg [31:0] record_t;
    reg [14:0] record_d, record_dmax;
    reg        record_block_start, record_trial_end, record_block_end;

    always @(posedge clk) begin
        record_wcode <= head_wcode;
        record_snr <= head_snr;
        record_t <= head_t;
        record_d <= head_d;
        record_dmax <= head_dmax;
        record_block_start <= head_block_start;
        record_trial_end <= head_trial_end;
        record_block_end <= head_block_end;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst_table && state != IDLE &&
            {record_wcode, record_snr, record_t, record_d, record_dmax, record_block_start,
             record_trial_end, record_block_end} !=
            {head_wcode, head_snr, head_t, head_d, head_dmax, head_block_start, head_trial_end,
             head_block_end}) begin
            $error("%m: record copy differs from the queue head");
            $stop;
        end
    end
`endif

    // cluster rows, with the used bits kept apart so that reset clears them
    (* ram_style = "distributed" *) reg [ROW-1:0] rows [0:ENTRIES-1];
    reg [ENTRIES-1:0] used;

    function [ROW-1:0] pack;
        input [14:0] d_lo, d_hi;
        input [31:0] t_lo, t_hi;
        input [14:0] best_d;
        input [31:0] best_t;
        input [2:0]  best_code;
        input [31:0] best_sweep;
        input [15:0] best_snr;
        input [15:0] count;
        begin
            pack = {count, best_snr, best_sweep, best_code, best_t, best_d, t_hi, t_lo, d_hi, d_lo};
        end
    endfunction

    `define ROW_D_LO(r)   r[14:0]
    `define ROW_D_HI(r)   r[29:15]
    `define ROW_T_LO(r)   r[61:30]
    `define ROW_T_HI(r)   r[93:62]
    `define ROW_BEST_D(r) r[108:94]
    `define ROW_BEST_T(r) r[140:109]
    `define ROW_CODE(r)   r[143:141]
    `define ROW_SWEEP(r)  r[175:144]
    `define ROW_SNR(r)    r[191:176]
    `define ROW_COUNT(r)  r[207:192]

    function earlier;
        input [31:0] a;
        input [31:0] b;
        begin
            earlier = $signed(a - b) < 32'sd0;
        end
    endfunction

    // s/n order in offset binary, one unsigned compare on a single carry chain
    function above;
        input [15:0] a;
        input [15:0] b;
        begin
            above = {~a[15], a[14:0]} > {~b[15], b[14:0]};
        end
    endfunction

    // lowest set bit of a mask, with the top bit set for an empty mask
    function [IBITS:0] lowest;
        input [ENTRIES-1:0] mask;
        reg   [ENTRIES-1:0] single, select;
        integer b, e;
        begin
            single = mask & (~mask + 1'b1);
            lowest[IBITS] = mask == 0;
            for (b = 0; b < IBITS; b = b + 1) begin
                for (e = 0; e < ENTRIES; e = e + 1)
                    select[e] = ((e >> b) & 1) != 0;
                lowest[b] = |(single & select);
            end
        end
    endfunction

    // block settings and the release limits
    reg [31:0] horizon;
    reg        horizon_valid;
    reg [7:0]  block_gap;
    reg [31:0] time_limit;
    reg [31:0] block_t0;

    // the engine's next block does not follow the last one in step, after a jump of the
    // written index or a move of valid-from. the entries left from that block are released
    // once it is done, and the engine moves its t0 long before the next block's first record
    reg [31:0] step_t0;
    reg        jumped;
    reg        between;
    reg        flushing;

    // candidate being added
    reg [3:0]  lanes;
    wire [1:0] lane = lanes[0] ? 2'd0 : lanes[1] ? 2'd1 : lanes[2] ? 2'd2 : 2'd3;
    reg [14:0] c_d;
    reg [31:0] c_t, c_start, c_sweep;
    reg [2:0]  c_code;
    reg [15:0] c_snr;

    // scan over the used rows: pick, read, distances, join test
    reg [ENTRIES-1:0] scan_mask;
    wire [IBITS:0]    scan_pick = lowest(scan_mask);
    reg               pick_valid;
    reg [IBITS-1:0]   pick_index;
    reg               a_valid, b_valid, j_valid;
    reg [IBITS-1:0]   a_index, b_index, j_index;
    reg [14:0]        a_d_lo, a_d_hi;
    reg [31:0]        a_t_lo, a_t_hi;
    reg [15:0]        a_snr;
    reg               j_join;
    reg [15:0]        j_snr;
    reg               j_below_weak, j_below_last, last_taken;
    wire              j_weaker = j_valid && (last_taken ? j_below_last : j_below_weak);
    reg [14:0]        b_dist;
    reg [31:0]        b_above, b_below;

    reg               found;
    reg [IBITS-1:0]   join_index;
    reg               weak_valid;
    reg [IBITS-1:0]   weak_index;
    reg [15:0]        weak_snr;


    reg [ENTRIES-1:0] release_mask;
    reg [1:0]         settle_wait;
    reg [IBITS-1:0]   release_index;
    reg               release_now;
    reg               release_aged;
    reg               release_degraded;

    reg  [IBITS:0]   release_pick;
    wire             write_enable;
    reg  [IBITS-1:0] write_index;
    // one row register serves the joined row and the row being released, which are never
    // needed at the same time
    reg  [ROW-1:0]   held_row;
    wire [IBITS-1:0] read_index = state == SCAN ? pick_index : state == LOAD ? join_index : release_index;
    wire [ROW-1:0]   read_row = rows[read_index];

    // the row register is loaded in LOAD and RELEASE_CHECK, through four copies of a flag
    // set on the way into them
    wire       scan_done = scan_pick[IBITS] && !pick_valid && !a_valid && !b_valid && !j_valid;
    wire       release_next = !release_pick[IBITS];
    wire [3:0] row_load;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_row_load
            pipe_copy stage (
                .clk(clk),
                .d(!rst_table && ((state == SCAN && scan_done) || (state == RELEASE_READ && release_next))),
                .q(row_load[copy]));
        end
    endgenerate

    always @(posedge clk) begin : row_register
        integer part;

        for (part = 0; part < 4; part = part + 1)
            if (row_load[part])
                held_row[52*part +: 52] <= read_row[52*part +: 52];
    end

    // degraded runs
    wire         runs_settled;
    wire [2:0]   run_count;
    wire [127:0] run_first, run_last;

    degraded_runs runs (
        .clk(clk), .rst(rst_runs),
        .report_valid(deg_valid_in), .report_j(deg_j_in), .report_flag(deg_flag_in),
        .horizon(horizon), .horizon_valid(horizon_valid), .settled(runs_settled),
        .live_count(run_count), .live_first(run_first), .live_last(run_last));

    // join test against one row: trial distance, then the time window widened by it
    wire [14:0] a_dist = c_d < a_d_lo ? a_d_lo - c_d : c_d > a_d_hi ? c_d - a_d_hi : 15'd0;
    wire        b_join = b_dist <= {7'd0, block_gap} && !earlier(b_above + {17'd0, b_dist}, 32'd0) &&
                         !earlier(b_below + {17'd0, b_dist}, 32'd0);
    reg  [15:0] b_snr;

    // new values of a joined row
    wire [15:0]    join_count = `ROW_COUNT(held_row);
    wire [IBITS:0] free_pick = lowest(~used);
    reg            lower_d, higher_d, lower_t, later_t, stronger, count_full;
    reg            table_full;

    // the best-member and joined-row selects each drive a whole row, so they come from
    // copies that are formed in COMPARE and read in DECIDE
    wire [1:0] better;
    wire [3:0] joined;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_better
            pipe_copy stage (.clk(clk), .d(above(c_snr, `ROW_SNR(held_row))), .q(better[copy]));
        end
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_joined
            pipe_copy stage (.clk(clk), .d(found), .q(joined[copy]));
        end
    endgenerate

    // release tests
    wire [14:0] release_dhi = `ROW_D_HI(held_row);
    wire [15:0] release_reach = {1'b0, release_dhi} + {8'd0, block_gap};
    reg         release_trials, release_times;
    reg  [3:0]  overlap;

    // released candidates leave through the credit register
    wire cand_room;
    wire cand_send = state == RELEASE_WAIT && release_now && cand_room;

    always @(posedge clk) begin
        step_t0 <= horizon + 32'd1;
        jumped <= $signed(engine_t0_in - step_t0) > 0;

        // the release mask holds still for a clock before each use of its pick
        release_pick <= lowest(release_mask);

        // scan pipeline, one used row per clock
        pick_valid <= state == SCAN && !scan_pick[IBITS];
        pick_index <= scan_pick[IBITS-1:0];
        if (state == SCAN)
            scan_mask <= scan_mask & (scan_mask - 1'b1);

        a_valid <= state == SCAN && pick_valid;
        a_index <= pick_index;
        a_d_lo <= `ROW_D_LO(read_row);
        a_d_hi <= `ROW_D_HI(read_row);
        a_t_lo <= `ROW_T_LO(read_row);
        a_t_hi <= `ROW_T_HI(read_row);
        a_snr <= `ROW_SNR(read_row);

        b_valid <= a_valid;
        b_index <= a_index;
        b_snr <= a_snr;
        b_dist <= a_dist;
        b_above <= a_t_hi + 32'd1 - c_start;
        b_below <= c_t - a_t_lo + 32'd1;

        // running minimum of the best s/n, compared a clock ahead against both the
        // current minimum and the row that may replace it
        j_valid <= b_valid;
        j_index <= b_index;
        j_join <= b_join;
        j_snr <= b_snr;
        j_below_weak <= !weak_valid || above(weak_snr, b_snr);
        j_below_last <= above(j_snr, b_snr);
        last_taken <= j_weaker;

        if (j_valid) begin
            if (j_join && !found) begin
                found <= 1'b1;
                join_index <= j_index;
            end
            if (j_weaker) begin
                weak_valid <= 1'b1;
                weak_index <= j_index;
                weak_snr <= j_snr;
            end
        end

        case (state)
            IDLE: begin
                if (between && jumped && used != 0) begin
                    flushing <= 1'b1;
                    settle_wait <= 0;
                    state <= SETTLE;
                end else if (head_valid) begin
                    if (head_block_start) begin
                        between <= 1'b0;
                        horizon <= head_t0 + TBLOCK - 1;
                        horizon_valid <= 1'b1;
                        block_gap <= gap_in;
                    end
                    lanes <= head_hit;
                    state <= NEXT;
                end
            end

            NEXT: begin
                if (record_block_start) begin
                    time_limit <= horizon - 32'd63 - {24'd0, block_gap};
                    block_t0 <= horizon - (TBLOCK - 1);
                end
                if (lanes != 0) begin
                    lanes[lane] <= 1'b0;
                    c_d <= record_d;
                    c_t <= record_t + {30'd0, lane};
                    c_code <= record_wcode[3*lane +: 3];
                    c_snr <= record_snr[16*lane +: 16];
                    state <= PREPARE;
                end else if (record_trial_end) begin
                    settle_wait <= 0;
                    state <= SETTLE;
                end else begin
                    state <= DONE;
                end
            end

            PREPARE: begin
                c_start <= c_t - (32'd1 << c_code) + 32'd1;
                state <= SWEEP;
            end

            SWEEP: begin
                c_sweep <= c_start - {17'd0, record_dmax};
                scan_mask <= used;
                found <= 1'b0;
                weak_valid <= 1'b0;
                state <= SCAN;
            end

            SCAN: begin
                if (scan_done)
                    state <= LOAD;
            end

            LOAD: begin
                state <= COMPARE;
            end

            COMPARE: begin
                lower_d <= c_d < `ROW_D_LO(held_row);
                higher_d <= c_d > `ROW_D_HI(held_row);
                lower_t <= earlier(c_start, `ROW_T_LO(held_row));
                later_t <= earlier(`ROW_T_HI(held_row), c_t);
                stronger <= above(c_snr, weak_snr);
                count_full <= `ROW_COUNT(held_row) == 16'hffff;
                table_full <= free_pick[IBITS];
                write_index <= found ? join_index : !free_pick[IBITS] ? free_pick[IBITS-1:0] : weak_index;
                state <= DECIDE;
            end

            DECIDE: begin
                if (!found && table_full)
                    dropped <= dropped + 1'b1;
                if (write_enable && !found)
                    used[write_index] <= 1'b1;
                state <= NEXT;
            end

            // the run table reports settled three clocks after a new horizon at the latest
            SETTLE: begin
                release_mask <= used;
                if (settle_wait != 2'd3)
                    settle_wait <= settle_wait + 1'b1;
                else if (runs_settled)
                    state <= RELEASE_READ;
            end

            RELEASE_READ: begin
                if (!release_next) begin
                    flushing <= 1'b0;
                    state <= flushing ? IDLE : DONE;
                end else begin
                    release_index <= release_pick[IBITS-1:0];
                    release_mask[release_pick[IBITS-1:0]] <= 1'b0;
                    state <= RELEASE_CHECK;
                end
            end

            RELEASE_CHECK: begin
                state <= RELEASE_TEST;
            end

            RELEASE_TEST: begin : release_test
                integer r;

                release_trials <= record_block_end || release_reach <= {1'b0, record_d};
                release_times <= earlier(`ROW_T_HI(held_row), time_limit);
                // an entry whose best member lies before this block leaves at its end whatever
                // its time range, so that members that keep joining cannot hold its candidate
                release_aged <= record_block_end && earlier(`ROW_BEST_T(held_row), block_t0);
                for (r = 0; r < 4; r = r + 1)
                    overlap[r] <= r < run_count && !earlier(run_last[32*r +: 32], `ROW_SWEEP(held_row)) &&
                                  !earlier(`ROW_BEST_T(held_row), run_first[32*r +: 32]);
                state <= RELEASE_PICK;
            end

            RELEASE_PICK: begin
                release_now <= flushing || (release_trials && (release_times || release_aged));
                release_degraded <= overlap != 0;
                state <= RELEASE_WAIT;
            end

            // a release never waits for a credit, so that the table does not depend on
            // the output. one without a credit is dropped and its row freed all the same
            RELEASE_WAIT: begin
                state <= RELEASE_READ;
                if (release_now)
                    used[release_index] <= 1'b0;
                if (release_now && !cand_room)
                    dropped <= dropped + 1'b1;
            end

            DONE: begin
                if (record_block_end)
                    between <= 1'b1;
                state <= IDLE;
            end

            default: state <= IDLE;
        endcase

        // control state only, so that no datapath register waits on the reset
        if (rst_table) begin
            state <= IDLE;
            used <= 0;
            horizon_valid <= 1'b0;
            between <= 1'b0;
            flushing <= 1'b0;
            dropped <= 0;
            pick_valid <= 1'b0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            j_valid <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst_table && state == IDLE && head_valid && head_block_start && horizon_valid &&
            used != 0 && head_t0 != horizon + 32'd1 && !jumped) begin
            $error("%m: a block out of step starts with entries left from the block before");
            $stop;
        end
    end
`endif

    // the decision writes the table directly
    wire [ROW-1:0] joined_row = pack(
        lower_d ? c_d : `ROW_D_LO(held_row),
        higher_d ? c_d : `ROW_D_HI(held_row),
        lower_t ? c_start : `ROW_T_LO(held_row),
        later_t ? c_t : `ROW_T_HI(held_row),
        better[0] ? c_d : `ROW_BEST_D(held_row),
        better[0] ? c_t : `ROW_BEST_T(held_row),
        better[0] ? c_code : `ROW_CODE(held_row),
        better[1] ? c_sweep : `ROW_SWEEP(held_row),
        better[1] ? c_snr : `ROW_SNR(held_row),
        count_full ? join_count : join_count + 16'd1);
    wire [ROW-1:0] fresh_row = pack(c_d, c_d, c_start, c_t, c_d, c_t, c_code, c_sweep, c_snr, 16'd1);

    assign write_enable = state == DECIDE && (found || !table_full || stronger);

    wire [ROW-1:0] new_row;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_new_row
            assign new_row[52*copy +: 52] = joined[copy] ? joined_row[52*copy +: 52] : fresh_row[52*copy +: 52];
        end
    endgenerate

    always @(posedge clk) begin
        if (write_enable)
            rows[write_index] <= new_row;
    end

    credit_tx #(.WIDTH(CAND), .CREDITS(CAND_CREDITS)) cand_out (
        .clk(clk), .rst(rst_ports),
        .in_valid(cand_send), .in_ready(cand_room),
        .in_data({`ROW_BEST_D(held_row), `ROW_D_LO(held_row), `ROW_D_HI(held_row), `ROW_BEST_T(held_row),
                  `ROW_T_LO(held_row), `ROW_T_HI(held_row), `ROW_CODE(held_row), `ROW_SNR(held_row),
                  `ROW_COUNT(held_row), 6'd0, time_invalid_in, release_degraded}),
        .out_valid(cand_valid),
        .out_data({cand_d, cand_dlo, cand_dhi, cand_t, cand_tlo, cand_thi, cand_wcode, cand_snr,
                   cand_count, cand_flags}),
        .credit(cand_credit));

    `undef ROW_D_LO
    `undef ROW_D_HI
    `undef ROW_T_LO
    `undef ROW_T_HI
    `undef ROW_BEST_D
    `undef ROW_BEST_T
    `undef ROW_CODE
    `undef ROW_SWEEP
    `undef ROW_SNR
    `undef ROW_COUNT

endmodule
