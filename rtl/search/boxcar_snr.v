`include "frb_config.vh"

module boxcar_snr (
    input  wire         clk,
    input  wire         rst,

    input  wire         g_valid,
    output wire         g_ready,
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
    input  wire         raw_ready,
    output wire [3:0]   raw_hit,
    output wire [11:0]  raw_wcode,
    output wire [63:0]  raw_snr,
    output wire [31:0]  raw_t,
    output wire [14:0]  raw_d,
    output wire [14:0]  raw_dmax,
    output wire [31:0]  raw_t0,
    output wire         raw_block_start,
    output wire         raw_trial_end,
    output wire         raw_block_end
);

    localparam WIDTHS = 7;
    localparam DEPTH  = 16;

    // group spacing and output credit, ready is registered and one group conservative
    reg  [1:0] spacing;
    reg  [3:0] in_flight;
    reg        ready;
    wire [4:0] out_level;
    wire       accept = g_valid & ready;
    wire       group_done;

    assign g_ready = ready;

    always @(posedge clk) begin
        if (rst) begin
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

    // input group, loaded on every clock and used only after an accept
    reg         v0;
    reg [15:0]  sum0 [0:3];
    reg         start_1, start_2, start_3;
    reg [31:0]  t_0, t0_0;
    reg [14:0]  d_0, dmax_0;
    reg         first_0, last_0, block_last_0, start_0;

    always @(posedge clk) begin : input_group
        integer i;

        v0 <= accept & ~rst;
        for (i = 0; i < 4; i = i + 1)
            sum0[i] <= g_sum[16*i +: 16];
        t_0 <= g_t;
        d_0 <= g_d;
        dmax_0 <= g_dmax;
        t0_0 <= g_t0;
        first_0 <= g_first;
        last_0 <= g_last;
        block_last_0 <= g_block_last;
        start_0 <= g_first && g_d == 0;
    end

    // block settings, taken with the first group of a block
    reg  [31:0]  block_valid_from;
    reg  [15:0]  block_threshold;
    reg  [125:0] block_k;
    wire         block_start = v0 & start_0;
    wire [31:0]  group_valid_from = block_start ? valid_from : block_valid_from;
    wire [15:0]  group_threshold = block_start ? threshold : block_threshold;

    always @(posedge clk) begin
        if (rst) begin
            block_valid_from <= 0;
            block_threshold <= 16'h7fff;
            block_k <= 0;
        end else if (block_start) begin
            block_valid_from <= valid_from;
            block_threshold <= threshold;
            block_k <= k_width;
        end
    end

    // local prefix sums and the group context
    reg        v1;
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

    reg  [31:0] lead_1, reach_part_1, valid_from_1;
    reg  [15:0] threshold_1;

    always @(posedge clk) begin
        if (v0) begin
            lead_1 <= t_0 - t0_0;
            reach_part_1 <= t_0 + 32'd1 - {17'd0, dmax_0};
            valid_from_1 <= group_valid_from;
            threshold_1 <= group_threshold;
        end
    end

    wire [3:0]  scored_1 = {~earlier(lead_1 + 32'd3, 32'd0), ~earlier(lead_1 + 32'd2, 32'd0),
                            ~earlier(lead_1 + 32'd1, 32'd0), ~earlier(lead_1, 32'd0)};
    wire [31:0] reach_1  = reach_part_1 - valid_from_1;

    // the group context waits in two queues, the scoring limits until the lanes are scored
    // and the record fields until the result is queued
    wire [PASS-1:0] pass_head;
    wire [3:0]      scored_head;
    wire [15:0]     threshold_head;
    wire            score_take, pass_take;
    wire [4:0]      unused_score_level, unused_pass_level;

    search_fifo #(.WIDTH(PASS), .DEPTH(DEPTH)) pass_fifo (
        .clk(clk), .rst(rst),
        .push(v0), .push_data({t_0, d_0, dmax_0, t0_0, start_0, last_0, last_0 & block_last_0}),
        .pop(pass_take), .pop_data(pass_head),
        .level(unused_pass_level));

    search_fifo #(.WIDTH(SCORE), .DEPTH(DEPTH)) score_fifo (
        .clk(clk), .rst(rst),
        .push(v1), .push_data({scored_1, threshold_1}),
        .pop(score_take), .pop_data({scored_head, threshold_head}),
        .level(unused_score_level));

    always @(posedge clk) begin
        v1 <= v0 & ~rst;
        if (v0) begin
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
    reg        v2;
    reg [21:0] prefix [0:3];
    reg [21:0] recent [0:1][0:3];
    reg [3:0]  far_write;
    (* ram_style = "distributed" *) reg [87:0] far [0:15];

    wire [21:0] base = first_1 ? 22'd0 : prefix[3];

    always @(posedge clk) begin : prefix_sums
        integer i;

        v2 <= v1 & ~rst;
        if (rst)
            far_write <= 0;
        else if (v1)
            far_write <= far_write + 1'b1;
        if (v1) begin
            far[far_write] <= {recent[1][3], recent[1][2], recent[1][1], recent[1][0]};
            for (i = 0; i < 4; i = i + 1) begin
                recent[1][i] <= recent[0][i];
                recent[0][i] <= prefix[i];
                prefix[i] <= base + {4'd0, local1[i]};
            end
            start_2 <= start_1;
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

    reg         v2_1, v2_2, v3;
    reg  [3:0]  far_read;
    wire [87:0] far_word = far[far_read];
    reg  [21:0] box [0:WIDTHS-1][0:3];

    // the read address is set a clock ahead, the group pointer moving on with the first read
    always @(posedge clk) begin
        if (v1)
            far_read <= far_write + 4'd3;
        else if (v2)
            far_read <= far_write + 4'd10;
        else if (v2_1)
            far_read <= far_write + 4'd14;
    end

    always @(posedge clk) begin : boxes
        integer i, code;

        v2_1 <= v2 & ~rst;
        v2_2 <= v2_1 & ~rst;
        v3 <= v2_2 & ~rst;
        for (i = 0; i < 4; i = i + 1) begin
            if (v2)
                box[6][i] <= prefix[i] - far_word[22*i +: 22];
            if (v2_1)
                box[5][i] <= prefix[i] - far_word[22*i +: 22];
            if (v2_2)
                box[4][i] <= prefix[i] - far_word[22*i +: 22];
            if (v2_2)
                for (code = 0; code < 4; code = code + 1)
                    box[code][i] <= prefix[i] - back(i, 1 << code);
        end
        if (v2_2)
            start_3 <= start_2;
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

        if (v1)
            reach_2 <= reach_1;
        if (v2) begin
            for (i = 0; i < 4; i = i + 1) begin
                room = reach_2 + i;
                room_sign[i] <= room[31];
                room_high[i] <= |room[30:6];
                room_low[i] <= room[5:0];
            end
        end
        if (v2_1)
            for (i = 0; i < 4; i = i + 1)
                for (code = 0; code < WIDTHS; code = code + 1)
                    room_mask[WIDTHS*i + code] <= !room_sign[i] &&
                                                 (room_high[i] || (room_low[i] >> code) != 6'd0);
        if (v3)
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

        if (v3) begin
            for (code = 0; code < WIDTHS; code = code + 1) begin
                for (i = 0; i < 4; i = i + 1)
                    dev[code][i] <= excess(box[code][i], code);
                if (start_3)
                    k4[code] <= block_k[18*code +: 18];
            end
        end
    end

    // 28 products on 10 multipliers over three clocks: multiplier w takes width w for
    // lanes 0 to 2, and multipliers 7 to 9 share lane 3 of every width. the slot is set a
    // clock ahead because it selects every operand
    reg [1:0] slot;
    reg       issue;

    always @(posedge clk) begin
        if (rst)
            issue <= 1'b0;
        else
            issue <= v3 | (issue && slot != 2'd2);
        slot <= v3 ? 2'd0 : slot + 1'b1;
    end

    reg  [17:0] operand_a [0:9];
    reg  [17:0] operand_b [0:9];
    wire [35:0] product [0:9];
    reg  [1:0]  slot_a, slot_p;
    reg         issue_a, issue_p;

    always @(*) begin : operands
        integer m;

        for (m = 0; m < WIDTHS; m = m + 1) begin
            operand_a[m] = dev[m][slot];
            operand_b[m] = k4[m];
        end
        case (slot)
            2'd0: begin
                operand_a[7] = dev[0][3];
                operand_b[7] = k4[0];
                operand_a[8] = dev[3][3];
                operand_b[8] = k4[3];
            end
            2'd1: begin
                operand_a[7] = dev[1][3];
                operand_b[7] = k4[1];
                operand_a[8] = dev[4][3];
                operand_b[8] = k4[4];
            end
            default: begin
                operand_a[7] = dev[2][3];
                operand_b[7] = k4[2];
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
        issue_a <= issue & ~rst;
        issue_p <= issue_a & ~rst;
        slot_a <= slot;
        slot_p <= slot_a;
    end

    // widths allowed for each product, following the operands to the tree
    reg [9:0] allowed_a, allowed_p, allowed_s;

    always @(posedge clk) begin : allowed_widths
        integer m;
        reg [1:0] lane;

        // the lane picks its slice by a mux, because an index times WIDTHS became a multiplier
        lane = slot == 2'd3 ? 2'd2 : slot;
        for (m = 0; m < WIDTHS; m = m + 1)
            case (lane)
                2'd0:    allowed_a[m] <= lane_widths[m];
                2'd1:    allowed_a[m] <= lane_widths[WIDTHS + m];
                default: allowed_a[m] <= lane_widths[2*WIDTHS + m];
            endcase
        allowed_a[7] <= lane_widths[WIDTHS*3 + lane];
        allowed_a[8] <= lane_widths[WIDTHS*3 + lane + 3];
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

        issue_s <= issue_p & ~rst;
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
        pair_valid <= issue_s & ~rst;
        quad_valid <= pair_valid & ~rst;
        best_valid <= quad_valid & ~rst;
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
        last_valid <= issue_s & ~rst;
        last_slot <= slot_s;
        last_pair <= stronger(key(allowed_s[7], scaled[7], {1'b0, slot_s}),
                              key(allowed_s[8], scaled[8], {1'b0, slot_s} + 3'd3));
        last_widest <= key(allowed_s[9], scaled[9], 3'd6);

        last_done <= last_valid && last_slot == 2'd2 && !rst;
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
        v9 <= best_valid && best_lane == 2'd2 && !rst;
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

    assign pass_take = v9;
    assign group_done = v9;

    // groups with a hit or a trial or block boundary go to the sifter
    localparam RESULT = 4 + 12 + 64 + PASS;

    wire keep = v9 && (hit != 0 || pass_head[2] || pass_head[1]);

    search_fifo #(.WIDTH(RESULT), .DEPTH(DEPTH)) result_fifo (
        .clk(clk), .rst(rst),
        .push(keep), .push_data({hit, hit_code, hit_snr, pass_head}),
        .pop(raw_valid & raw_ready),
        .pop_data({raw_hit, raw_wcode, raw_snr, raw_t, raw_d, raw_dmax, raw_t0,
                   raw_block_start, raw_trial_end, raw_block_end}),
        .level(out_level));

    assign raw_valid = out_level != 0;

endmodule
