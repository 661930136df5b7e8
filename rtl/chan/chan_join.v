module chan_join (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,

    output reg         a_rd_en,
    input  wire [23:0] a_rd_data,
    input  wire        a_rd_taken,
    input  wire [5:0]  a_rd_level,
    input  wire        a_aligned,

    output reg         b_rd_en,
    input  wire [23:0] b_rd_data,
    input  wire        b_rd_taken,
    input  wire [5:0]  b_rd_level,
    input  wire        b_aligned,

    input  wire        count_adjust,
    input  wire [63:0] count_jump,

    output reg         word_valid,
    output reg  [23:0] word_a,
    output reg  [23:0] word_b,
    output reg         present_a,
    output reg         present_b,
    output reg  [63:0] word_n,

    output wire [1:0]  status_present,
    output reg  [15:0] status_loss_a,
    output reg  [15:0] status_loss_b,
    output reg  [15:0] status_join_a,
    output reg  [15:0] status_join_b,

    output reg         join_valid,
    output reg  [1:0]  join_pol,
    output reg  [63:0] join_n,
    output reg         jumped
);

    // local copies of the reset, one for the control and one for the status counters
    wire control_rst, status_rst;

    reset_copy control_reset (.clk(clk), .rst_in(rst), .rst(control_rst));
    reset_copy status_reset (.clk(clk), .rst_in(rst), .rst(status_rst));

    // every input enters a register of its own, because the captures sit at opposite edges
    // of the die and the time base and the coefficient table are other units
    reg [23:0] data_a, data_b;
    reg [63:0] jump_in;
    reg        taken_a, taken_b;
    reg [5:0]  level_a, level_b;
    reg        aligned_a, aligned_b;
    reg        enable_in, adjust_in;

    always @(posedge clk) begin
        data_a <= a_rd_data;
        data_b <= b_rd_data;
        jump_in <= count_jump;
    end

    always @(posedge clk or posedge control_rst) begin
        if (control_rst) begin
            taken_a <= 1'b0;
            taken_b <= 1'b0;
            level_a <= 6'd0;
            level_b <= 6'd0;
            aligned_a <= 1'b0;
            aligned_b <= 1'b0;
            enable_in <= 1'b0;
            adjust_in <= 1'b0;
        end else begin
            taken_a <= a_rd_taken;
            taken_b <= b_rd_taken;
            level_a <= a_rd_level;
            level_b <= b_rd_level;
            aligned_a <= a_aligned;
            aligned_b <= b_aligned;
            enable_in <= enable;
            adjust_in <= count_adjust;
        end
    end

    // Words held are the level seen less the reads that it does not show yet. A read enable
    // takes effect in the capture a cycle later and the level comes back through two
    // registers, so the level seen in the decision cycle lacks the reads of the last four
    // cycles. Three of them are taken off in the cycle before, where each threshold and the
    // threshold plus one are compared, and the read of the decision cycle picks the result.
    reg        read_a_1, read_a_2, read_b_1, read_b_2;
    reg  [5:0] reached_a, reached_b;

    // Written as plain logic, so that synthesis builds no carry chain for the compares. A
    // level of at least k + n is needed for k words held when n reads are still to be seen.
    function at_least(input [5:0] level, input integer value);
        integer bit_index;
        reg above, equal;
        begin
            above = 1'b0;
            equal = 1'b1;
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
                above = above | (equal & level[bit_index] & ~value[bit_index]);
                equal = equal & (level[bit_index] == value[bit_index]);
            end
            at_least = value > 63 ? 1'b0 : above | equal;
        end
    endfunction

    function held_at_least(input [5:0] level, input [2:0] reads, input integer words);
        reg none, one, two, three;
        begin
            none = reads == 3'b000;
            three = reads == 3'b111;
            one = reads == 3'b001 || reads == 3'b010 || reads == 3'b100;
            two = !none && !one && !three;
            held_at_least = none & at_least(level, words) | one & at_least(level, words + 1) |
                            two & at_least(level, words + 2) | three & at_least(level, words + 3);
        end
    endfunction

    function [5:0] thresholds(input [5:0] level, input [2:0] reads);
        thresholds = {held_at_least(level, reads, 9), held_at_least(level, reads, 8),
                      held_at_least(level, reads, 5), held_at_least(level, reads, 4),
                      held_at_least(level, reads, 2), held_at_least(level, reads, 1)};
    endfunction

    always @(posedge clk or posedge control_rst) begin
        if (control_rst) begin
            read_a_1 <= 1'b0;
            read_a_2 <= 1'b0;
            read_b_1 <= 1'b0;
            read_b_2 <= 1'b0;
            reached_a <= 6'd0;
            reached_b <= 6'd0;
        end else begin
            read_a_1 <= a_rd_en;
            read_a_2 <= read_a_1;
            read_b_1 <= b_rd_en;
            read_b_2 <= read_b_1;
            reached_a <= thresholds(level_a, {a_rd_en, read_a_1, read_a_2});
            reached_b <= thresholds(level_b, {b_rd_en, read_b_1, read_b_2});
        end
    end

    function picked(input [1:0] reached, input read);
        picked = read ? reached[1] : reached[0];
    endfunction

    reg        in_a, in_b;
    reg        flushed_a, flushed_b;
    reg        gap;

    wire empty_a = ~picked(reached_a[1:0], a_rd_en);
    wire empty_b = ~picked(reached_b[1:0], b_rd_en);
    wire four_a = picked(reached_a[3:2], a_rd_en);
    wire four_b = picked(reached_b[3:2], b_rd_en);
    wire eight_a = picked(reached_a[5:4], a_rd_en);
    wire eight_b = picked(reached_b[5:4], b_rd_en);

    // loss and rejoin conditions
    wire lose_a = in_a & (~aligned_a | (empty_a & eight_b));
    wire lose_b = in_b & (~aligned_b | (empty_b & eight_a));
    wire keep_a = in_a & ~lose_a;
    wire keep_b = in_b & ~lose_b;
    wire ready_a = enable_in & ~in_a & flushed_a & aligned_a & four_a;
    wire ready_b = enable_in & ~in_b & flushed_b & aligned_b & four_b;

    // the strobe takes one word from every polarization that is or becomes present. none is
    // taken while a gap word is due or the count is adjusted.
    wire take_a = keep_a | ready_a;
    wire take_b = keep_b | ready_b;
    wire strobe = ~gap & ~adjust_in & (take_a | take_b) & (~take_a | ~empty_a) & (~take_b | ~empty_b);

    // a gap word, with neither polarization present, follows the loss of the last present
    // polarization and every jump of the count, so the FIRs see no history across the gap
    wire all_lost = (in_a | in_b) & ~keep_a & ~keep_b & ~strobe;
    wire jump = adjust_in & ~jump_in[63];
    wire emit = gap & ~adjust_in;

    // an absent polarization drains its FIFO once before it may rejoin
    wire drain_a = enable_in & ~in_a & ~flushed_a & ~empty_a;
    wire drain_b = enable_in & ~in_b & ~flushed_b & ~empty_b;

    assign status_present = {in_b, in_a};

    // Decision, then four cycles to the joined word: the read enable, the read in the capture,
    // the capture's data register and the data register here. The gap word and the jump pass
    // the same stages, so they keep their places among the words.
    reg [4:1] take_a_at, take_b_at, joined_a_at, joined_b_at, gap_at, jump_at;
    reg [63:0] jump_value;

    always @(posedge clk or posedge control_rst) begin
        if (control_rst) begin
            in_a <= 1'b0;
            in_b <= 1'b0;
            flushed_a <= 1'b0;
            flushed_b <= 1'b0;
            gap <= 1'b0;
            a_rd_en <= 1'b0;
            b_rd_en <= 1'b0;
            take_a_at <= 4'd0;
            take_b_at <= 4'd0;
            joined_a_at <= 4'd0;
            joined_b_at <= 4'd0;
            gap_at <= 4'd0;
            jump_at <= 4'd0;
        end else begin
            in_a <= strobe ? take_a : keep_a;
            in_b <= strobe ? take_b : keep_b;

            // words that waited while joining was disabled may have overflowed the FIFO
            if (in_a | ~aligned_a | ~enable_in)
                flushed_a <= 1'b0;
            else if (empty_a)
                flushed_a <= 1'b1;
            if (in_b | ~aligned_b | ~enable_in)
                flushed_b <= 1'b0;
            else if (empty_b)
                flushed_b <= 1'b1;

            gap <= all_lost | jump | (gap & adjust_in);

            a_rd_en <= (strobe & take_a) | drain_a;
            b_rd_en <= (strobe & take_b) | drain_b;

            take_a_at <= {take_a_at[3:1], strobe & take_a};
            take_b_at <= {take_b_at[3:1], strobe & take_b};
            joined_a_at <= {joined_a_at[3:1], strobe & ready_a};
            joined_b_at <= {joined_b_at[3:1], strobe & ready_b};
            gap_at <= {gap_at[3:1], emit};
            jump_at <= {jump_at[3:1], jump};
        end
    end

    // a jump is held until it reaches the count, which it does long before the next one,
    // because the time base jumps only after the count has stood still for 64 cycles
    always @(posedge clk)
        if (jump)
            jump_value <= jump_in;

    // A word counts only if its read was taken and aligned stayed high from the cycle whose
    // level the decision used to the cycle of the read. A capture whose fifo is reset refuses
    // the reads on their way and holds aligned low, and a loss seen late must give the same
    // stream as one seen at once. A word left with no polarization is dropped without
    // advancing the count.
    reg aligned_a_1, aligned_a_2, aligned_b_1, aligned_b_2;
    reg steady_a, steady_b;

    always @(posedge clk or posedge control_rst) begin
        if (control_rst) begin
            aligned_a_1 <= 1'b0;
            aligned_a_2 <= 1'b0;
            aligned_b_1 <= 1'b0;
            aligned_b_2 <= 1'b0;
            steady_a <= 1'b0;
            steady_b <= 1'b0;
        end else begin
            aligned_a_1 <= aligned_a;
            aligned_a_2 <= aligned_a_1;
            aligned_b_1 <= aligned_b;
            aligned_b_2 <= aligned_b_1;
            steady_a <= aligned_a & aligned_a_1 & aligned_a_2;
            steady_b <= aligned_b & aligned_b_1 & aligned_b_2;
        end
    end

    wire valid_a = take_a_at[4] & taken_a & aligned_a & steady_a;
    wire valid_b = take_b_at[4] & taken_b & aligned_b & steady_b;
    wire valid = valid_a | valid_b | gap_at[4];
    wire rejoin_a = joined_a_at[4] & valid_a;
    wire rejoin_b = joined_b_at[4] & valid_b;

    // the count is cleared only by configuration, because it must survive a chan reset.
    // a jump that would move the count back is ignored, because the count never rewinds.
    reg [63:0] count;
    initial count = 64'd0;

    always @(posedge clk) begin
        if (jump_at[4])
            count <= count + jump_value;
        else if (valid)
            count <= count + 64'd3;
    end

    // joined word
    always @(posedge clk or posedge control_rst) begin
        if (control_rst) begin
            word_valid <= 1'b0;
            present_a <= 1'b0;
            present_b <= 1'b0;
            join_valid <= 1'b0;
            join_pol <= 2'b00;
            jumped <= 1'b0;
        end else begin
            word_valid <= valid;
            present_a <= valid_a;
            present_b <= valid_b;
            join_valid <= rejoin_a | rejoin_b;
            join_pol <= {rejoin_b, rejoin_a};
            jumped <= jump_at[4];
        end
    end

    // status counts
    always @(posedge clk or posedge status_rst) begin
        if (status_rst) begin
            status_loss_a <= 16'd0;
            status_loss_b <= 16'd0;
            status_join_a <= 16'd0;
            status_join_b <= 16'd0;
        end else begin
            if (lose_a)
                status_loss_a <= status_loss_a + 1'b1;
            if (lose_b)
                status_loss_b <= status_loss_b + 1'b1;
            if (rejoin_a)
                status_join_a <= status_join_a + 1'b1;
            if (rejoin_b)
                status_join_b <= status_join_b + 1'b1;
        end
    end

    always @(posedge clk) begin
        word_a <= valid_a ? data_a : 24'd0;
        word_b <= valid_b ? data_b : 24'd0;
        word_n <= count;
        if (rejoin_a | rejoin_b)
            join_n <= count;
    end

endmodule
