module chan_join (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,

    output reg         a_rd_en,
    input  wire [23:0] a_rd_data,
    input  wire [4:0]  a_rd_level,
    input  wire        a_aligned,

    output reg         b_rd_en,
    input  wire [23:0] b_rd_data,
    input  wire [4:0]  b_rd_level,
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
    output reg  [63:0] join_n
);

    // the captures sit at opposite edges of the die, so their levels and flags are registered
    // here and the read enables leave from registers, and no path crosses the die twice in a cycle
    reg [8:0] reached_a, reached_b;
    reg       aligned_a, aligned_b;
    reg       aligned_a_before, aligned_b_before;
    reg       read_a_before, read_b_before;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reached_a <= 9'd0;
            reached_b <= 9'd0;
            aligned_a <= 1'b0;
            aligned_b <= 1'b0;
            aligned_a_before <= 1'b0;
            aligned_b_before <= 1'b0;
            read_a_before <= 1'b0;
            read_b_before <= 1'b0;
        end else begin
            reached_a <= thresholds(a_rd_level);
            reached_b <= thresholds(b_rd_level);
            aligned_a <= a_aligned;
            aligned_b <= b_aligned;
            aligned_a_before <= aligned_a;
            aligned_b_before <= aligned_b;
            read_a_before <= a_rd_en;
            read_b_before <= b_rd_en;
        end
    end

    // words held are the level seen less the reads that it does not show yet. the level is
    // compared on entry with each threshold plus 0, 1 and 2, and the reads pick the result,
    // to keep the subtraction out of the decision.
    function [8:0] thresholds(input [4:0] level);
        thresholds = {level >= 5'd10, level >= 5'd9, level >= 5'd8, level >= 5'd6, level >= 5'd5,
                      level >= 5'd4, level >= 5'd3, level >= 5'd2, level >= 5'd1};
    endfunction

    function held_at_least(input [2:0] reached, input read, input read_before);
        held_at_least = (read & read_before) ? reached[2] : (read | read_before) ? reached[1] : reached[0];
    endfunction

    reg        in_a, in_b;
    reg        flushed_a, flushed_b;
    reg        gap;

    wire empty_a = ~held_at_least(reached_a[2:0], a_rd_en, read_a_before);
    wire empty_b = ~held_at_least(reached_b[2:0], b_rd_en, read_b_before);
    wire four_a = held_at_least(reached_a[5:3], a_rd_en, read_a_before);
    wire four_b = held_at_least(reached_b[5:3], b_rd_en, read_b_before);
    wire eight_a = held_at_least(reached_a[8:6], a_rd_en, read_a_before);
    wire eight_b = held_at_least(reached_b[8:6], b_rd_en, read_b_before);

    // loss and rejoin conditions
    wire lose_a = in_a & (~aligned_a | (empty_a & eight_b));
    wire lose_b = in_b & (~aligned_b | (empty_b & eight_a));
    wire keep_a = in_a & ~lose_a;
    wire keep_b = in_b & ~lose_b;
    wire ready_a = enable & ~in_a & flushed_a & aligned_a & four_a;
    wire ready_b = enable & ~in_b & flushed_b & aligned_b & four_b;

    // the strobe takes one word from every polarization that is or becomes present. none is
    // taken while a gap word is due or the count is adjusted.
    wire take_a = keep_a | ready_a;
    wire take_b = keep_b | ready_b;
    wire strobe = ~gap & ~count_adjust & (take_a | take_b) & (~take_a | ~empty_a) & (~take_b | ~empty_b);

    // a gap word, with neither polarization present, follows the loss of the last present
    // polarization and every jump of the count, so the FIRs see no history across the gap
    wire all_lost = (in_a | in_b) & ~keep_a & ~keep_b & ~strobe;
    wire jump = count_adjust & ~count_jump[63];
    wire emit = gap & ~count_adjust;

    // an absent polarization drains its FIFO once before it may rejoin
    wire drain_a = enable & ~in_a & ~flushed_a & ~empty_a;
    wire drain_b = enable & ~in_b & ~flushed_b & ~empty_b;

    assign status_present = {in_b, in_a};

    // decision
    reg        take_a_1, take_b_1, joined_a_1, joined_b_1, gap_1, jump_1;
    reg [63:0] jump_value_1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_a <= 1'b0;
            in_b <= 1'b0;
            flushed_a <= 1'b0;
            flushed_b <= 1'b0;
            gap <= 1'b0;
            a_rd_en <= 1'b0;
            b_rd_en <= 1'b0;
            status_loss_a <= 16'd0;
            status_loss_b <= 16'd0;
            take_a_1 <= 1'b0;
            take_b_1 <= 1'b0;
            joined_a_1 <= 1'b0;
            joined_b_1 <= 1'b0;
            gap_1 <= 1'b0;
            jump_1 <= 1'b0;
        end else begin
            in_a <= strobe ? take_a : keep_a;
            in_b <= strobe ? take_b : keep_b;

            // words that waited while joining was disabled may have overflowed the FIFO
            if (in_a | ~aligned_a | ~enable)
                flushed_a <= 1'b0;
            else if (empty_a)
                flushed_a <= 1'b1;
            if (in_b | ~aligned_b | ~enable)
                flushed_b <= 1'b0;
            else if (empty_b)
                flushed_b <= 1'b1;

            gap <= all_lost | jump | (gap & count_adjust);

            a_rd_en <= (strobe & take_a) | drain_a;
            b_rd_en <= (strobe & take_b) | drain_b;

            if (lose_a)
                status_loss_a <= status_loss_a + 1'b1;
            if (lose_b)
                status_loss_b <= status_loss_b + 1'b1;

            take_a_1 <= strobe & take_a;
            take_b_1 <= strobe & take_b;
            joined_a_1 <= strobe & ready_a;
            joined_b_1 <= strobe & ready_b;
            gap_1 <= emit;
            jump_1 <= jump;
        end
    end

    always @(posedge clk)
        jump_value_1 <= count_jump;

    // read issued
    reg        take_a_2, take_b_2, joined_a_2, joined_b_2, gap_2, jump_2;
    reg [63:0] jump_value_2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            take_a_2 <= 1'b0;
            take_b_2 <= 1'b0;
            joined_a_2 <= 1'b0;
            joined_b_2 <= 1'b0;
            gap_2 <= 1'b0;
            jump_2 <= 1'b0;
        end else begin
            take_a_2 <= take_a_1;
            take_b_2 <= take_b_1;
            joined_a_2 <= joined_a_1;
            joined_b_2 <= joined_b_1;
            gap_2 <= gap_1;
            jump_2 <= jump_1;
        end
    end

    always @(posedge clk)
        jump_value_2 <= jump_value_1;

    // a read that meets a blocked fifo is refused, and the capture holds aligned low while
    // its fifo is blocked. a word therefore counts only if aligned stayed high from the
    // decision to the read. a word left with no polarization is dropped without advancing
    // the count, so a loss seen late gives the same stream as one seen at once.
    wire valid_a = take_a_2 & aligned_a & aligned_a_before;
    wire valid_b = take_b_2 & aligned_b & aligned_b_before;
    wire valid = valid_a | valid_b | gap_2;
    wire rejoin_a = joined_a_2 & valid_a;
    wire rejoin_b = joined_b_2 & valid_b;

    // the count is cleared only by configuration, because it must survive a chan reset.
    // a jump that would move the count back is ignored, because the count never rewinds.
    reg [63:0] count;
    initial count = 64'd0;

    always @(posedge clk) begin
        if (jump_2)
            count <= count + jump_value_2;
        else if (valid)
            count <= count + 64'd3;
    end

    // joined word
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid <= 1'b0;
            present_a <= 1'b0;
            present_b <= 1'b0;
            join_valid <= 1'b0;
            join_pol <= 2'b00;
            status_join_a <= 16'd0;
            status_join_b <= 16'd0;
        end else begin
            word_valid <= valid;
            present_a <= valid_a;
            present_b <= valid_b;
            join_valid <= rejoin_a | rejoin_b;
            join_pol <= {rejoin_b, rejoin_a};
            if (rejoin_a)
                status_join_a <= status_join_a + 1'b1;
            if (rejoin_b)
                status_join_b <= status_join_b + 1'b1;
        end
    end

    always @(posedge clk) begin
        word_a <= valid_a ? a_rd_data : 24'd0;
        word_b <= valid_b ? b_rd_data : 24'd0;
        word_n <= count;
        if (rejoin_a | rejoin_b)
            join_n <= count;
    end

endmodule
