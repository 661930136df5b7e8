module fft_split (
    input  wire        clk,
    input  wire [35:0] own,
    input  wire [35:0] mirror,
    input  wire [53:0] twiddle,
    output reg  [35:0] bin
);

    function [17:0] sat18;
        input [23:0] x;
        begin
            if (!x[23] && x[22:17] != 0)
                sat18 = 18'h1ffff;
            else if (x[23] && x[22:17] != 6'h3f)
                sat18 = 18'h20000;
            else
                sat18 = x[17:0];
        end
    endfunction

    wire signed [17:0] own_re    = own[17:0];
    wire signed [17:0] own_im    = own[35:18];
    wire signed [17:0] mirror_re = mirror[17:0];
    wire signed [17:0] mirror_im = mirror[35:18];

    // even and odd parts
    reg signed [18:0] ar_1, ai_1, br_1, bi_1;

    always @(posedge clk) begin
        ar_1 <= own_re + mirror_re;
        ai_1 <= own_im - mirror_im;
        br_1 <= own_re - mirror_re;
        bi_1 <= own_im + mirror_im;
    end

    // odd part times -j, then times the twiddle {re + im, im - re, re}, which arrives a
    // clock after the data. three products as in the pipeline stages.
    wire [17:0] x2_re = sat18({{5{bi_1[18]}}, bi_1});
    wire [17:0] x2_im = sat18(24'd0 - {{5{br_1[18]}}, br_1});
    wire signed [35:0] p_x, p_y, p_sum;

    fft_mult mult_x (.clk(clk), .a(x2_re), .b(twiddle[35:18]), .p(p_x));
    fft_mult mult_y (.clk(clk), .a(x2_im), .b(twiddle[53:36]), .p(p_y));

    reg signed [17:0] x_2, y_2, c_2;

    always @(posedge clk) begin
        x_2 <= x2_re;
        y_2 <= x2_im;
        c_2 <= twiddle[17:0];
    end

    wire signed [18:0] xy_2 = x_2 + y_2;
    reg  signed [18:0] bias_3;

    fft_mult mult_sum (.clk(clk), .a(xy_2[18:1]), .b(c_2), .p(p_sum));

    always @(posedge clk)
        bias_3 <= (xy_2[0] ? $signed({c_2[17], c_2}) : 19'sd0) + 19'sd32768;

    // rounded sums added to the even part
    reg signed [18:0] ar_2, ai_2, ar_3, ai_3, ar_4, ai_4, ar_5, ai_5;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [36:0] part_re_4, part_im_4, s_re, s_im;
    reg signed [21:0] x_re, x_im;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        ar_2 <= ar_1;
        ai_2 <= ai_1;
        ar_3 <= ar_2;
        ai_3 <= ai_2;
        ar_4 <= ar_3;
        ai_4 <= ai_3;
        ar_5 <= ar_4;
        ai_5 <= ai_4;

        part_re_4 <= $signed({{18{bias_3[18]}}, bias_3}) - p_y;
        part_im_4 <= $signed({{18{bias_3[18]}}, bias_3}) + p_x;
        s_re <= $signed({p_sum, 1'b0}) + part_re_4;
        s_im <= $signed({p_sum, 1'b0}) + part_im_4;

        x_re <= {{3{ar_5[18]}}, ar_5} + {s_re[36], s_re[36:16]} + 22'sd1;
        x_im <= {{3{ai_5[18]}}, ai_5} + {s_im[36], s_im[36:16]} + 22'sd1;

        bin <= {sat18({{3{x_im[21]}}, x_im[21:1]}), sat18({{3{x_re[21]}}, x_re[21:1]})};
    end

endmodule
