module fir_dev (
    input  wire        clk,
    input  wire        rst,

    output wire        a_rd_en,
    input  wire [23:0] a_rd_data,
    input  wire [5:0]  a_rd_level,
    input  wire        a_aligned,
    output wire        b_rd_en,
    input  wire [23:0] b_rd_data,
    input  wire [5:0]  b_rd_level,
    input  wire        b_aligned,
    input  wire        count_adjust,
    input  wire [63:0] count_jump,

    output wire        word_valid,
    output wire [23:0] word_a,
    output wire [23:0] word_b,
    output wire        present_a,
    output wire        present_b,
    output wire [63:0] word_n,
    output wire [1:0]  status_present,
    output wire [15:0] status_loss_a,
    output wire [15:0] status_loss_b,
    output wire [15:0] status_join_a,
    output wire [15:0] status_join_b,
    output wire        join_valid,
    output wire [1:0]  join_pol,
    output wire [63:0] join_n,
    output wire        coef_ready,

    output wire        fir_a_valid,
    output wire [47:0] fir_a_y,
    output wire [8:0]  fir_a_branch,
    output wire [40:0] fir_a_frame,
    output wire        fir_a_ok,
    output wire        fir_b_valid,
    output wire [47:0] fir_b_y,
    output wire [8:0]  fir_b_branch,
    output wire [40:0] fir_b_frame,
    output wire        fir_b_ok
);

    wire [383:0] coef;

    pfb_coeffs #(.COEF_FILE("gen/tables/fir_coeffs.hex")) coeffs (
        .clk(clk), .rst(rst), .word_valid(word_valid), .word_branch(word_n[8:0]),
        .coef(coef), .ready(coef_ready));

    // The fifo model reads when it sees the read enable and shows its level at once, as the
    // capture fifo does behind its own registers. These are the capture's registers of the read
    // enable, the taken flag and aligned.
    wire join_a_rd_en, join_b_rd_en;
    reg  read_a = 1'b0, read_b = 1'b0;
    reg  taken_a = 1'b0, taken_b = 1'b0;
    reg  aligned_a = 1'b0, aligned_b = 1'b0;

    always @(posedge clk) begin
        read_a <= join_a_rd_en && !rst;
        read_b <= join_b_rd_en && !rst;
        taken_a <= read_a && a_rd_level != 0;
        taken_b <= read_b && b_rd_level != 0;
        aligned_a <= a_aligned;
        aligned_b <= b_aligned;
    end

    assign a_rd_en = read_a;
    assign b_rd_en = read_b;

    chan_join joiner (
        .clk(clk), .rst(rst), .enable(coef_ready),
        .a_rd_en(join_a_rd_en), .a_rd_data(a_rd_data), .a_rd_taken(taken_a), .a_rd_level(a_rd_level),
        .a_aligned(aligned_a),
        .b_rd_en(join_b_rd_en), .b_rd_data(b_rd_data), .b_rd_taken(taken_b), .b_rd_level(b_rd_level),
        .b_aligned(aligned_b),
        .count_adjust(count_adjust), .count_jump(count_jump),
        .word_valid(word_valid), .word_a(word_a), .word_b(word_b),
        .present_a(present_a), .present_b(present_b), .word_n(word_n),
        .status_present(status_present), .status_loss_a(status_loss_a),
        .status_loss_b(status_loss_b), .status_join_a(status_join_a),
        .status_join_b(status_join_b), .join_valid(join_valid), .join_pol(join_pol),
        .join_n(join_n));

    pfb_fir fir_a (
        .clk(clk), .rst(rst), .word_valid(word_valid), .word(word_a), .present(present_a),
        .word_n(word_n), .coef(coef), .fir_valid(fir_a_valid), .fir_y(fir_a_y),
        .fir_branch(fir_a_branch), .fir_frame(fir_a_frame), .fir_ok(fir_a_ok));

    pfb_fir fir_b (
        .clk(clk), .rst(rst), .word_valid(word_valid), .word(word_b), .present(present_b),
        .word_n(word_n), .coef(coef), .fir_valid(fir_b_valid), .fir_y(fir_b_y),
        .fir_branch(fir_b_branch), .fir_frame(fir_b_frame), .fir_ok(fir_b_ok));

endmodule
