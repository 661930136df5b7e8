module fft_stage #(
    parameter STAGE = 0,
    parameter TWIDDLE_FILE = "gen/tables/fft_twiddles.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [6:0]  in_pos,
    input  wire [41:0] in_index,
    input  wire [35:0] in_a,
    input  wire [35:0] in_b,
    output wire        out_valid,
    output wire [6:0]  out_pos,
    output wire [1:0]  out_swap,
    output wire [35:0] out_u,
    output wire [35:0] out_v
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

    // even stages halve with rounding, which can still reach 2^17 on a difference
    function [17:0] scale;
        input signed [18:0] x;
        begin
            if (STAGE % 2 == 0)
                scale = sat18({{6{x[18]}}, x[18:1]} + {23'd0, x[0]});
            else
                scale = sat18({{5{x[18]}}, x});
        end
    endfunction

    // butterfly on the registered inputs
    wire signed [17:0] a_re = in_a[17:0];
    wire signed [17:0] a_im = in_a[35:18];
    wire signed [17:0] b_re = in_b[17:0];
    wire signed [17:0] b_im = in_b[35:18];

    wire signed [18:0] sum_re  = a_re + b_re;
    wire signed [18:0] sum_im  = a_im + b_im;
    wire signed [18:0] diff_re = a_re - b_re;
    wire signed [18:0] diff_im = a_im - b_im;

    wire [17:0] v_re = scale(diff_re);
    wire [17:0] v_im = scale(diff_im);

    reg        valid_1;
    reg [6:0]  pos_1;
    reg [35:0] u_1;

    always @(posedge clk) begin
        valid_1 <= in_valid & ~rst;
        pos_1 <= in_pos;
        u_1 <= {scale(sum_im), scale(sum_re)};
    end

    assign out_valid = valid_1;
    assign out_pos = pos_1;
    assign out_u = u_1;

    // the commutator swaps 72 bits on the half-span bit, so it gets two copies of its own
    generate
        if (STAGE < 7) begin : g_swap
            wire swap_next = in_valid & ~rst & in_pos[6 - STAGE];

            pipe_copy swap_top (.clk(clk), .d(swap_next), .q(out_swap[0]));
            pipe_copy swap_bottom (.clk(clk), .d(swap_next), .q(out_swap[1]));
        end else begin : g_no_swap
            assign out_swap = 2'b00;
        end
    endgenerate

    generate
        if (STAGE > 4) begin : g_no_index
            wire [41:0] unused_index = in_index;
        end
    endgenerate

    generate
        if (STAGE <= 4) begin : g_twiddle
            // table word {re + im, im - re, re}. each half of each part is read with its own
            // copy of the position, which comes a clock ahead, because one address would load
            // up to 150 cells, and the parts are registered before the multipliers.
            (* rom_style = "logic" *) reg [53:0] twiddle [0:127];
            initial $readmemh(TWIDDLE_FILE, twiddle);

            // the shift drops the group bits, leaving (position mod span) << STAGE
            wire [6:0] index [0:5];
            reg [17:0] w_c, w_d_minus_c, w_c_plus_d;

            genvar copy;
            for (copy = 0; copy < 6; copy = copy + 1) begin : g_index
                assign index[copy] = in_index[7*copy +: 7] << STAGE;
            end

            always @(posedge clk) begin
                w_c[8:0] <= twiddle[index[0]][8:0];
                w_c[17:9] <= twiddle[index[1]][17:9];
                w_d_minus_c[8:0] <= twiddle[index[2]][26:18];
                w_d_minus_c[17:9] <= twiddle[index[3]][35:27];
                w_c_plus_d[8:0] <= twiddle[index[4]][44:36];
                w_c_plus_d[17:9] <= twiddle[index[5]][53:45];
            end

            // three products: x (w_im - w_re) and y (w_re + w_im) here, w_re (x + y) a clock
            // later. x + y needs 19 bits, so its product is formed from the upper 18 bits and
            // the lowest bit adds w_re to the rounding bias.
            wire signed [35:0] p_x, p_y, p_sum;

            fft_mult mult_x (.clk(clk), .a(v_re), .b(w_d_minus_c), .p(p_x));
            fft_mult mult_y (.clk(clk), .a(v_im), .b(w_c_plus_d), .p(p_y));

            reg signed [17:0] x_1, y_1, c_1;

            always @(posedge clk) begin
                x_1 <= v_re;
                y_1 <= v_im;
                c_1 <= w_c;
            end

            wire signed [18:0] xy_1 = x_1 + y_1;
            reg  signed [18:0] bias_2;

            fft_mult mult_sum (.clk(clk), .a(xy_1[18:1]), .b(c_1), .p(p_sum));

            always @(posedge clk)
                bias_2 <= (xy_1[0] ? $signed({c_1[17], c_1}) : 19'sd0) + 19'sd32768;

            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [36:0] part_re_3, part_im_3, s_re, s_im;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                part_re_3 <= $signed({{18{bias_2[18]}}, bias_2}) - p_y;
                part_im_3 <= $signed({{18{bias_2[18]}}, bias_2}) + p_x;
                s_re <= $signed({p_sum, 1'b0}) + part_re_3;
                s_im <= $signed({p_sum, 1'b0}) + part_im_3;
            end

            // lower output three clocks behind the upper one, the commutator absorbs the lag
            assign out_v = {sat18({{3{s_im[36]}}, s_im[36:16]}), sat18({{3{s_re[36]}}, s_re[36:16]})};
        end else if (STAGE == 5) begin : g_eighth
            // position mod 4 selects W[0], W[32], W[64] or W[96]. W[32] and W[96] are
            // (c, -c) and (-c, -c), so two products by c serve both.
            localparam signed [17:0] C = 18'sd46341;

            wire signed [35:0] p_x, p_y;

            fft_mult mult_x (.clk(clk), .a(v_re), .b(C), .p(p_x));
            fft_mult mult_y (.clk(clk), .a(v_im), .b(C), .p(p_y));

            reg        [1:0]  select_1;
            wire       [1:0]  select_re_2, select_im_2;
            reg signed [17:0] x_1, y_1, x_2, y_2;
            reg signed [18:0] minus_x_2;

            // each select drives 37 multiplexers of its own sum
            pipe_copy #(.WIDTH(4)) select_copy (
                .clk(clk), .d({select_1, select_1}), .q({select_im_2, select_re_2}));

            always @(posedge clk) begin
                select_1 <= in_pos[1:0];
                x_1 <= v_re;
                y_1 <= v_im;
                x_2 <= x_1;
                y_2 <= y_1;
                minus_x_2 <= -x_1;
            end

            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [36:0] s_re, s_im;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                case (select_re_2)
                    2'd0: s_re <= {{3{x_2[17]}}, x_2, 16'd0};
                    2'd1: s_re <= p_x + p_y + 37'sd32768;
                    2'd2: s_re <= {{3{y_2[17]}}, y_2, 16'd0};
                    default: s_re <= p_y - p_x + 37'sd32768;
                endcase
                case (select_im_2)
                    2'd0: s_im <= {{3{y_2[17]}}, y_2, 16'd0};
                    2'd1: s_im <= p_y - p_x + 37'sd32768;
                    2'd2: s_im <= {{2{minus_x_2[18]}}, minus_x_2, 16'd0};
                    default: s_im <= 37'sd32768 - p_x - p_y;
                endcase
            end

            // lower output two clocks behind the upper one
            assign out_v = {sat18({{3{s_im[36]}}, s_im[36:16]}), sat18({{3{s_re[36]}}, s_re[36:16]})};
        end else if (STAGE == 6) begin : g_quarter
            // twiddles 0 and 64 only: identity on even positions, times -j on odd ones
            reg signed [17:0] x_1, y_1;

            always @(posedge clk) begin
                x_1 <= v_re;
                y_1 <= v_im;
            end

            assign out_v = pos_1[0] ? {sat18(24'd0 - {{6{x_1[17]}}, x_1}), y_1} : {y_1, x_1};
        end else begin : g_plain
            reg [35:0] v_1;

            always @(posedge clk)
                v_1 <= {v_im, v_re};

            assign out_v = v_1;
        end
    endgenerate

endmodule
