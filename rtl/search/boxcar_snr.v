`include "frb_config.vh"

module boxcar_snr #(
    parameter G_QUEUE = 16,
    parameter RAW_CREDITS = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         g_valid,
    output wire         g_credit,
    input  wire [63:0]  g_sum,
    input  wire [31:0]  g_t,
    input  wire [14:0]  g_d,
    input  wire [14:0]  g_dmax,
    input  wire [31:0]  g_t0,
    input  wire         g_first,
    input  wire         g_last,
    input  wire         g_block_last,

    input  wire [31:0]  valid_from,
    input  wire [15:0]  threshold,
    input  wire [125:0] k_width,

    output wire         raw_valid,
    input  wire         raw_credit,
    output wire [3:0]   raw_hit,
    output wire [11:0]  raw_wcode,
    output wire [63:0]  raw_snr,
    output wire [31:0]  raw_t,
    output wire [14:0]  raw_d,
    output wire [14:0]  raw_dmax,
    output wire [31:0]  raw_t0,
    output wire         raw_block_start,
    output wire         raw_trial_end,
    output wire         raw_block_end,

    output reg  [31:0]  dropped
);

    localparam WIDTHS = 7;

    function [2:0] ones;
        input [3:0] lanes;
        begin
            ones = {2'd0, lanes[0]} + {2'd0, lanes[1]} + {2'd0, lanes[2]} + {2'd0, lanes[3]};
        end
    endfunction
    localparam DEPTH  = 16;
    localparam GROUP  = 64 + 32 + 15 + 15 + 32 + 3;
    localparam BUDGET = `FRB_RAW_BUDGET;
    localparam BURST  = `FRB_RAW_BURST;
    localparam BBITS  = $clog2(BURST + 1);

    genvar copy;

    // local reset tree
    wire rst_queue, rst_front, rst_back;

    reset_copy reset_queue (.clk(clk), .rst_in(rst), .rst(rst_queue));
    reset_copy reset_front (.clk(clk), .rst_in(rst), .rst(rst_front));
    reset_copy reset_back (.clk(clk), .rst_in(rst), .rst(rst_back));

    // settings enter a register and are taken at the first group of a block
    reg [31:0]  valid_from_in;
    reg [15:0]  threshold_in;
    reg [125:0] k_width_in;

    always @(posedge clk) begin
        valid_from_in <= valid_from;
        threshold_in <= threshold;
        k_width_in <= k_width;
    end

    // group queue. a group leaves it, and its credit returns to the engine, only when the
    // result queue has room for every group in flight and this one
    wire             queue_valid;
    wire [GROUP-1:0] queue_group;
    reg              ready;

    credit_rx #(.WIDTH(GROUP), .DEPTH(G_QUEUE)) group_queue (
        .clk(clk), .rst(rst_queue),
        .in_valid(g_valid),
        .in_data({g_sum, g_t, g_d, g_dmax, g_t0, g_first, g_last, g_block_last}),
        .credit(g_credit),
        .out_valid(queue_valid), .out_ready(ready), .out_data(queue_group));

    wire [63:0] head_sum;
    wire [31:0] head_t, head_t0;
    wire [14:0] head_d, head_dmax;
    wire        head_first, head_last, head_block_last;

    assign {head_sum, head_t, head_d, head_dmax, head_t0, head_first, head_last, head_block_last} =
        queue_group;

    // group spacing and result room, ready is registered and one group conservative
    reg  [1:0] spacing;
    reg  [3:0] in_flight;
    wire [4:0] out_level;
    wire       accept = queue_valid & ready;
    wire       group_done;

    always @(posedge clk) begin
        if (rst_queue) begin
            spacing <= 0;
            in_flight <= 0;
            ready <= 1'b0;
        end else begin
            if (accept)
                spacing <= 2'd2;
            else if (spacing != 0)
                spacing <= spacing - 1'b1;
            in_flight <= in_flight + accept - group_done;
            ready <= !accept && spacing <= 2'd1 && ({1'b0, in_flight} + out_level) < DEPTH - 1;
        end
    end

    // stage valids, each copy enabling one group of registers
    wire        v0_pass;
    wire [1:0]  v0;
    wire [2:0]  block_start;

    pipe_copy v0_pass_copy (.clk(clk), .d(accept & ~rst_front), .q(v0_pass));

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_v0
            pipe_copy stage (.clk(clk), .d(accept & ~rst_front), .q(v0[copy]));
        end
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_block_start
            pipe_copy stage (.clk(clk), .d(accept & head_first & head_d == 15'd0 & ~rst_front),
                             .q(block_start[copy]));
        end
    endgenerate

    // input group, loaded on every clock and used only after an accept
    reg [15:0]  sum0 [0:3];
    reg         start_1, start_2;
    reg [31:0]  t_0, t0_0;
    reg [14:0]  d_0, dmax_0;
    reg         first_0, last_0, block_last_0, start_0;

    always @(posedge clk) begin : input_group
        integer i;

        for (i = 0; i < 4; i = i + 1)
            sum0[i] <= head_sum[16*i +: 16];
        t_0 <= head_t;
        d_0 <= head_d;
        dmax_0 <= head_dmax;
        t0_0 <= head_t0;
        first_0 <= head_first;
        last_0 <= head_last;
        block_last_0 <= head_block_last;
        start_0 <= head_first && head_d == 0;
    end

    // block settings. no group is scored before the first group of a block, so they need
    // no reset, and the next block start is at least a trial later than their last use
    reg  [31:0]  block_valid_from;
    reg  [15:0]  block_threshold;
    reg  [125:0] block_k;

    always @(posedge clk) begin
        if (block_start[0]) begin
            block_valid_from <= valid_from_in;
            block_threshold <= threshold_in;
        end
        if (block_start[1])
            block_k[62:0] <= k_width_in[62:0];
        if (block_start[2])
            block_k[125:63] <= k_width_in[125:63];
    end

    // local prefix sums and the group context
    reg [17:0] local1 [0:3];
    reg        first_1;

    wire [16:0] pair_low  = sum0[0] + sum0[1];
    wire [16:0] pair_high = sum0[2] + sum0[3];

    function earlier;
        input [31:0] a;
        input [31:0] b;
        begin
            earlier = $signed(a - b) < 32'sd0;
        end
    endfunction

    // times before t0 are warm-up and never scored, and the room between the valid-from
    // index and the sweep start t + 1 - dmax decides which widths may compete
    localparam PASS  = 32 + 15 + 15 + 32 + 3;
    localparam SCORE = 4 + 16;

    reg  [31:0] lead_1, reach_part_1;

    always @(posedge clk) begin
        if (v0[0]) begin
            lead_1 <= t_0 - t0_0;
            reach_part_1 <= t_0 + 32'd1 - {17'd0, dmax_0};
        end
    end

    wire [3:0]  scored_1 = {~earlier(lead_1 + 32'd3, 32'd0), ~earlier(lead_1 + 32'd2, 32'd0),
                            ~earlier(lead_1 + 32'd1, 32'd0), ~earlier(lead_1, 32'd0)};
    wire [31:0] reach_1  = reach_part_1 - block_valid_from;

    // v1 to v3 and their copies
    wire       v1_score;
    wire [6:0] v1;
    wire [2:0] v2;
    wire [2:0] v2_1;
    wire [10:0] v2_2;
    wire [14:0] v3;
    wire [3:0] k_load;

    pipe_copy v1_score_copy (.clk(clk), .d(v0_pass & ~rst_front), .q(v1_score));

    generate
        for (copy = 0; copy < 7; copy = copy + 1) begin : g_v1
            pipe_copy stage (.clk(clk), .d(v0_pass & ~rst_front), .q(v1[copy]));
        end
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_v2
            pipe_copy stage (.clk(clk), .d(v1[0] & ~rst_front), .q(v2[copy]));
            pipe_copy stage_1 (.clk(clk), .d(v2[0] & ~rst_front), .q(v2_1[copy]));
        end
        for (copy = 0; copy < 11; copy = copy + 1) begin : g_v2_2
            pipe_copy stage (.clk(clk), .d(v2_1[0] & ~rst_front), .q(v2_2[copy]));
        end
        for (copy = 0; copy < 15; copy = copy + 1) begin : g_v3
            pipe_copy stage (.clk(clk), .d(v2_2[0] & ~rst_front), .q(v3[copy]));
        end
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_k_load
            pipe_copy stage (.clk(clk), .d(v2_2[0] & start_2 & ~rst_front), .q(k_load[copy]));
        end
    endgenerate

    // the group context waits in two queues, the scoring limits until the lanes are scored
    // and the record fields until the result is queued
    wire [PASS-1:0] pass_head;
    wire [3:0]      scored_head;
    wire [15:0]     threshold_head;
    wire            score_take, pass_take;
    wire [4:0]      unused_score_level, unused_pass_level;

    search_fifo #(.WIDTH(PASS), .DEPTH(DEPTH)) pass_fifo (
        .clk(clk), .rst(rst_front),
        .push(v0_pass), .push_data({t_0, d_0, dmax_0, t0_0, start_0, last_0, last_0 & block_last_0}),
        .pop(pass_take), .pop_data(pass_head),
        .level(unused_pass_level));

    search_fifo #(.WIDTH(SCORE), .DEPTH(DEPTH)) score_fifo (
        .clk(clk), .rst(rst_front),
        .push(v1_score), .push_data({scored_1, block_threshold}),
        .pop(score_take), .pop_data({scored_head, threshold_head}),
        .level(unused_score_level));

    always @(posedge clk) begin
        if (v0[1]) begin
            local1[0] <= {2'd0, sum0[0]};
            local1[1] <= {1'b0, pair_low};
            local1[2] <= {1'b0, pair_low} + {2'd0, sum0[2]};
            local1[3] <= {1'b0, pair_low} + {1'b0, pair_high};
            first_1 <= first_0;
            start_1 <= start_0;
        end
    end

    // prefix sums modulo 2^22, enough for a box of 64 full-scale sums, with the two previous
    // groups in registers and older ones in a 16-word distributed RAM
    reg [21:0] prefix [0:3];
    reg [21:0] recent [0:1][0:3];
    reg [3:0]  far_write;
    (* ram_style = "distributed" *) reg [87:0] far [0:15];

    wire [21:0] base = first_1 ? 22'd0 : prefix[3];

    always @(posedge clk) begin : prefix_sums
        integer i;

        if (rst_front)
            far_write <= 0;
        else if (v1[0])
            far_write <= far_write + 1'b1;
        if (v1[0]) begin
            far[far_write] <= {recent[1][3], recent[1][2], recent[1][1], recent[1][0]};
            start_2 <= start_1;
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (v1[1 + i / 2])
                prefix[i] <= base + {4'd0, local1[i]};
            if (v1[3 + i / 2])
                recent[0][i] <= prefix[i];
            if (v1[5 + i / 2])
                recent[1][i] <= recent[0][i];
        end
    end

    // boxes of every width ending at each of the four times. groups are at least three
    // clocks apart, so the prefix sums hold for three clocks and the RAM is read once in
    // each, 16 groups back for width 64, then 8 for width 32, then 4 for width 16
    function [21:0] back;
        input integer lane;
        input integer distance;
        integer offset;
        begin
            offset = lane - distance;
            if (offset >= 0)
                back = prefix[offset];
            else
                back = recent[(-offset - 1) / 4][(offset % 4 + 4) % 4];
        end
    endfunction

    reg  [3:0]  far_read;
    wire [87:0] far_word = far[far_read];
    reg  [21:0] box [0:WIDTHS-1][0:3];

    // the read address is set a clock ahead, the group pointer moving on with the first read
    always @(posedge clk) begin
        if (v1[0])
            far_read <= far_write + 4'd3;
        else if (v2[0])
            far_read <= far_write + 4'd10;
        else if (v2_1[0])
            far_read <= far_write + 4'd14;
    end

    always @(posedge clk) begin : boxes
        integer i, code;

        for (i = 0; i < 4; i = i + 1) begin
            if (v2[1 + i / 2])
                box[6][i] <= prefix[i] - far_word[22*i +: 22];
            if (v2_1[1 + i / 2])
                box[5][i] <= prefix[i] - far_word[22*i +: 22];
            if (v2_2[1 + i / 2])
                box[4][i] <= prefix[i] - far_word[22*i +: 22];
            for (code = 0; code < 4; code = code + 1)
                if (v2_2[3 + 2 * code + i / 2])
                    box[code][i] <= prefix[i] - back(i, 1 << code);
        end
    end

    // width w may compete at lane i when reach + i, taken as a signed number, is at least w.
    // the lane sums are reduced to a sign, a high-bit flag and six low bits first, so that
    // the carry chain and the wide OR sit in different clocks
    reg  [31:0] reach_2;
    reg  [3:0]  room_sign, room_high;
    reg  [5:0]  room_low [0:3];
    reg  [27:0] room_mask;
    reg  [27:0] lane_widths;

    always @(posedge clk) begin : widths_allowed
        integer i, code;
        reg [31:0] room;

        if (v1[0])
            reach_2 <= reach_1;
        if (v2[0]) begin
            for (i = 0; i < 4; i = i + 1) begin
                room = reach_2 + i;
                room_sign[i] <= room[31];
                room_high[i] <= |room[30:6];
                room_low[i] <= room[5:0];
            end
        end
        if (v2_1[0])
            for (i = 0; i < 4; i = i + 1)
                for (code = 0; code < WIDTHS; code = code + 1)
                    room_mask[WIDTHS*i + code] <= !room_sign[i] &&
                                                 (room_high[i] || (room_low[i] >> code) != 6'd0);
        if (v3[0])
            lane_widths <= room_mask;
    end

    // D' = sat18((B - 16384 w) >>> 3), the mean of a box being 2^14 per sample
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] excess;
        input [21:0] value;
        input integer width_code;
        reg [21:0] scaled;
        begin
            scaled = {3'd0, value[21:3]} - (22'd2048 << width_code);
            if (!scaled[21] && scaled[20:17] != 0)
                excess = 18'h1ffff;
            else if (scaled[21] && scaled[20:17] != 4'hf)
                excess = 18'h20000;
            else
                excess = scaled[17:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [17:0] dev [0:WIDTHS-1][0:3];
    reg [17:0] k4 [0:WIDTHS-1];

    always @(posedge clk) begin : excesses
        integer i, code;

        for (code = 0; code < WIDTHS; code = code + 1) begin
            for (i = 0; i < 4; i = i + 1)
                if (v3[1 + 2 * code + i / 2])
                    dev[code][i] <= excess(box[code][i], code);
            if (k_load[code / 2])
                k4[code] <= block_k[18*code +: 18];
        end
    end

    // 28 products on 10 multipliers over three clocks: multiplier w takes width w for
    // lanes 0 to 2, and multipliers 7 to 9 share lane 3 of every width. the slot is set a
    // clock ahead because it selects every operand, and each multiplier has its own copy
    reg  [1:0]  slot;
    reg         issue;
    wire [1:0]  slot_next = v3[0] ? 2'd0 : slot + 1'b1;
    wire [1:0]  slot_copy [0:10];

    always @(posedge clk) begin
        if (rst_back)
            issue <= 1'b0;
        else
            issue <= v3[0] | (issue && slot != 2'd2);
        slot <= slot_next;
    end

    generate
        for (copy = 0; copy < 11; copy = copy + 1) begin : g_slot
            pipe_copy #(.WIDTH(2)) stage (.clk(clk), .d(slot_next), .q(slot_copy[copy]));
        end
    endgenerate

    reg  [17:0] operand_a [0:9];
    reg  [17:0] operand_b [0:9];
    wire [35:0] product [0:9];
    reg  [1:0]  slot_a, slot_p;
    reg         issue_a, issue_p;

    always @(*) begin : operands
        integer m;

        for (m = 0; m < WIDTHS; m = m + 1) begin
            operand_a[m] = dev[m][slot_copy[m]];
            operand_b[m] = k4[m];
        end
        case (slot_copy[7])
            2'd0: begin
                operand_a[7] = dev[0][3];
                operand_b[7] = k4[0];
            end
            2'd1: begin
                operand_a[7] = dev[1][3];
                operand_b[7] = k4[1];
            end
            default: begin
                operand_a[7] = dev[2][3];
                operand_b[7] = k4[2];
            end
        endcase
        case (slot_copy[8])
            2'd0: begin
                operand_a[8] = dev[3][3];
                operand_b[8] = k4[3];
            end
            2'd1: begin
                operand_a[8] = dev[4][3];
                operand_b[8] = k4[4];
            end
            default: begin
                operand_a[8] = dev[5][3];
                operand_b[8] = k4[5];
            end
        endcase
        operand_a[9] = dev[6][3];
        operand_b[9] = k4[6];
    end

    genvar unit;
    generate
        for (unit = 0; unit < 10; unit = unit + 1) begin : g_mult
            search_mult mult (
                .clk(clk), .a(operand_a[unit]), .b(operand_b[unit]), .p(product[unit]));
        end
    endgenerate

    always @(posedge clk) begin
        issue_a <= issue & ~rst_back;
        issue_p <= issue_a & ~rst_back;
        slot_a <= slot;
        slot_p <= slot_a;
    end

    // widths allowed for each product, following the operands to the tree
    reg [9:0] allowed_a, allowed_p, allowed_s;

    always @(posedge clk) begin : allowed_widths
        integer m;
        reg [1:0] lane, lane_three;

        // the lane picks its slice by a mux, because an index times WIDTHS became a multiplier
        lane = slot_copy[9] == 2'd3 ? 2'd2 : slot_copy[9];
        lane_three = slot_copy[10] == 2'd3 ? 2'd2 : slot_copy[10];
        for (m = 0; m < WIDTHS; m = m + 1)
            case (lane)
                2'd0:    allowed_a[m] <= lane_widths[m];
                2'd1:    allowed_a[m] <= lane_widths[WIDTHS + m];
                default: allowed_a[m] <= lane_widths[2*WIDTHS + m];
            endcase
        allowed_a[7] <= lane_widths[WIDTHS*3 + lane_three];
        allowed_a[8] <= lane_widths[WIDTHS*3 + lane_three + 3];
        allowed_a[9] <= lane_widths[WIDTHS*3 + 6];
        allowed_p <= allowed_a;
        allowed_s <= allowed_p;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    function [15:0] scale_snr;
        input [35:0] value;
        begin
            if (!value[35] && value[34:28] != 0)
                scale_snr = 16'h7fff;
            else if (value[35] && value[34:28] != 7'h7f)
                scale_snr = 16'h8000;
            else
                scale_snr = value[28:13];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0] scaled [0:9];
    reg [1:0]  slot_s;
    reg        issue_s;

    always @(posedge clk) begin : scale
        integer m;

        issue_s <= issue_p & ~rst_back;
        slot_s <= slot_p;
        for (m = 0; m < 10; m = m + 1)
            scaled[m] <= scale_snr(product[m]);
    end

    // largest s/n over the allowed widths, the smaller width on a tie. a key of the s/n in
    // offset binary above the inverted width code orders both in one unsigned compare, and a
    // width that is not allowed gets key 0, below every real key. lanes 0 to 2 pass a tree
    // one per clock, lane 3 is gathered over the three clocks of its group
    function [18:0] key;
        input        allow;
        input [15:0] snr_value;
        input [2:0]  code;
        begin
            key = allow ? {~snr_value[15], snr_value[14:0], ~code} : 19'd0;
        end
    endfunction

    function [18:0] stronger;
        input [18:0] first;
        input [18:0] second;
        begin
            stronger = second > first ? second : first;
        end
    endfunction

    reg [18:0] pair [0:3];
    reg [18:0] quad [0:1];
    reg [18:0] best;
    reg [1:0]  pair_lane, quad_lane, best_lane;
    reg        pair_valid, quad_valid, best_valid;

    always @(posedge clk) begin : tree
        pair_valid <= issue_s & ~rst_back;
        quad_valid <= pair_valid & ~rst_back;
        best_valid <= quad_valid & ~rst_back;
        pair_lane <= slot_s;
        quad_lane <= pair_lane;
        best_lane <= quad_lane;

        pair[0] <= stronger(key(allowed_s[0], scaled[0], 3'd0), key(allowed_s[1], scaled[1], 3'd1));
        pair[1] <= stronger(key(allowed_s[2], scaled[2], 3'd2), key(allowed_s[3], scaled[3], 3'd3));
        pair[2] <= stronger(key(allowed_s[4], scaled[4], 3'd4), key(allowed_s[5], scaled[5], 3'd5));
        pair[3] <= key(allowed_s[6], scaled[6], 3'd6);
        quad[0] <= stronger(pair[0], pair[1]);
        quad[1] <= stronger(pair[2], pair[3]);
        best <= stronger(quad[0], quad[1]);
    end

    reg [18:0] last_pair, last_widest, last_best;
    reg [1:0]  last_slot;
    reg        last_valid, last_done;

    always @(posedge clk) begin : lane_three
        last_valid <= issue_s & ~rst_back;
        last_slot <= slot_s;
        last_pair <= stronger(key(allowed_s[7], scaled[7], {1'b0, slot_s}),
                              key(allowed_s[8], scaled[8], {1'b0, slot_s} + 3'd3));
        last_widest <= key(allowed_s[9], scaled[9], 3'd6);

        last_done <= last_valid && last_slot == 2'd2 && !rst_back;
        if (last_valid)
            last_best <= stronger(last_slot == 2'd0 ? last_widest : last_best, last_pair);
    end

    // threshold and warm-up. the limits leave their queue in the clock before lane 0, so
    // that its slow read meets no adder. a key of 0 means that no width was allowed
    wire       score_now = issue_s && slot_s == 2'd2;
    reg [3:0]  scored;
    reg [15:0] threshold_key;

    always @(posedge clk) begin
        if (score_now) begin
            scored <= scored_head;
            threshold_key <= {~threshold_head[15], threshold_head[14:0]};
        end
    end

    assign score_take = score_now;

    wire [2:0]  best_code  = ~best[2:0];
    wire [15:0] best_snr   = {~best[18], best[17:3]};
    wire [2:0]  last_code  = ~last_best[2:0];
    wire [15:0] last_snr   = {~last_best[18], last_best[17:3]};
    wire        no_width   = best[2:0] == 3'd0;
    wire        above      = best[18:3] >= threshold_key;
    wire        last_none  = last_best[2:0] == 3'd0;
    wire        last_above = last_best[18:3] >= threshold_key;

    reg [3:0]  hit;
    reg [11:0] hit_code;
    reg [63:0] hit_snr;
    reg        v9;

    always @(posedge clk) begin
        v9 <= best_valid && best_lane == 2'd2 && !rst_back;
        if (best_valid) begin
            hit[best_lane] <= scored[best_lane] && !no_width && above;
            hit_code[3*best_lane +: 3] <= best_code;
            hit_snr[16*best_lane +: 16] <= best_snr;
        end
        if (last_done) begin
            hit[3] <= scored[3] && !last_none && last_above;
            hit_code[11:9] <= last_code;
            hit_snr[63:48] <= last_snr;
        end
    end

    // the record fields leave their queue a clock before the result, so that the queue read
    // does not reach the result queue's level
    reg [PASS-1:0] pass_record;

    assign pass_take = best_valid && best_lane == 2'd2;

    always @(posedge clk)
        pass_record <= pass_head;

    // raw-candidate bucket, taken in time order within the group. RAW_BUDGET is added as
    // the first group of a block leaves the record queue, and the room flags follow the
    // count a clock later, in time for the next group three clocks on. the addition never
    // meets the subtraction of the group before, which comes two clocks after its take,
    // because groups are taken at least three clocks apart
    reg [BBITS-1:0] allowed;
    wire            brim = allowed > BURST - BUDGET;
    reg [4:1]       room;
    wire [3:0]      kept;

    assign kept[0] = hit[0] && room[1];
    assign kept[1] = hit[1] && (hit[0] ? room[2] : room[1]);
    assign kept[2] = hit[2] && room[3'd1 + hit[0] + hit[1]];
    assign kept[3] = hit[3] && room[3'd1 + hit[0] + hit[1] + hit[2]];

    // groups with a kept hit or a trial or block boundary go to the sifter
    localparam RESULT = 4 + 12 + 64 + PASS;

    reg              keep, v10;
    reg [RESULT-1:0] result;
    reg [3:0]        lost;

    always @(posedge clk) begin
        v10 <= v9 && !rst_back;
        keep <= v9 && !rst_back && (kept != 0 || pass_record[2] || pass_record[1]);
        result <= {kept, hit_code, hit_snr, pass_record};
        lost <= hit & ~kept;

        if (v10) begin
            allowed <= allowed - {{(BBITS - 3){1'b0}}, ones(result[RESULT-1 -: 4])};
            dropped <= dropped + {29'd0, ones(lost)};
        end
        room <= {allowed >= 4, allowed >= 3, allowed >= 2, allowed >= 1};
        if (pass_take && pass_head[2]) begin
            allowed <= brim ? BURST[BBITS-1:0] : allowed + BUDGET[BBITS-1:0];
            room <= 4'b1111;
        end

        if (rst_back) begin
            allowed <= 0;
            room <= 0;
            dropped <= 0;
        end
    end

    assign group_done = v10;

    wire [RESULT-1:0] result_head;
    wire              result_valid = out_level != 0;
    wire              raw_room;

    search_fifo #(.WIDTH(RESULT), .DEPTH(DEPTH)) result_fifo (
        .clk(clk), .rst(rst_back),
        .push(keep), .push_data(result),
        .pop(result_valid & raw_room & ~rst_back), .pop_data(result_head),
        .level(out_level));

    credit_tx #(.WIDTH(RESULT), .CREDITS(RAW_CREDITS)) raw_out (
        .clk(clk), .rst(rst_back),
        .in_valid(result_valid & ~rst_back), .in_ready(raw_room), .in_data(result_head),
        .out_valid(raw_valid),
        .out_data({raw_hit, raw_wcode, raw_snr, raw_t, raw_d, raw_dmax, raw_t0,
                   raw_block_start, raw_trial_end, raw_block_end}),
        .credit(raw_credit));

endmodule
