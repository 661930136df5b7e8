// kept whole so that synthesis cannot merge the control registers of the two polarizations,
// which are placed on opposite sides of the die
(* keep_hierarchy *)
module pfb_fir (
    input  wire         clk,
    input  wire         rst,

    input  wire         word_valid,
    input  wire [23:0]  word,
    input  wire         present,
    input  wire [63:0]  word_n,

    input  wire [383:0] coef,

    output reg          fir_valid,
    output reg  [47:0]  fir_y,
    output reg  [8:0]   fir_branch,
    output reg  [40:0]  fir_frame,
    output reg          fir_ok
);

    // rst is the domain reset, copied here for the control registers
    wire rst_local;

    reset_copy reset_fir (.clk(clk), .rst_in(rst), .rst(rst_local));

    // seven delay stages of 512 samples, each 170 words plus a rotation by two lanes. one
    // RAM holds the input word of every stage, so one read and one write per strobe move
    // the whole line.
    localparam DEPTH = 170;

    // a write never meets the read of its own address, so no collision logic is built
    (* no_rw_check *) reg [167:0] delay_ram [0:DEPTH-1];
    reg [7:0]   read_ptr;

    always @(posedge clk or posedge rst_local) begin
        if (rst_local)
            read_ptr <= 8'd0;
        else if (word_valid)
            read_ptr <= (read_ptr == DEPTH - 1) ? 8'd0 : read_ptr + 1'b1;
    end

    integer lane, tap;

    // stage 1
    reg         valid_1;
    reg [23:0]  word_1;
    reg [7:0]   ptr_1;
    reg [63:0]  n_1;
    reg [167:0] delay_q;

    always @(posedge clk) begin
        delay_q <= delay_ram[read_ptr];
        word_1 <= word;
        ptr_1 <= read_ptr;
        n_1 <= word_n;
    end

    // this read and the one before. the strobe loads 280 flip-flops here, so four copies of
    // it share them.
    reg         valid_2;
    reg [23:0]  word_2;
    reg [7:0]   ptr_2;
    reg [49:0]  n_2;
    reg [167:0] now_2;
    reg [111:0] last_2;
    wire [3:0]  load_1;

    pipe_copy #(.WIDTH(4)) load_copy (.clk(clk), .d({4{word_valid}}), .q(load_1));

    always @(posedge clk) begin
        word_2 <= word_1;
        ptr_2 <= ptr_1;
        n_2 <= n_1[49:0];
        for (lane = 0; lane < 7; lane = lane + 1) begin
            if (load_1[lane / 2])
                now_2[24*lane +: 24] <= delay_q[24*lane +: 24];
            if (load_1[lane / 2])
                last_2[16*lane +: 16] <= now_2[24*lane + 8 +: 16];
        end
    end

    // tap j is the input of stage j delayed by 512 samples: lanes 1 and 2 of the older
    // word, lane 0 of the newer one
    wire [23:0] tap_2 [0:7];
    assign tap_2[0] = word_2;

    genvar s;
    generate
        for (s = 1; s < 8; s = s + 1) begin : g_tap
            assign tap_2[s] = {now_2[24*(s-1) +: 8], last_2[16*(s-1) +: 16]};
        end
    endgenerate

    always @(posedge clk) begin
        if (valid_2)
            delay_ram[ptr_2] <= {tap_2[6], tap_2[5], tap_2[4], tap_2[3], tap_2[2], tap_2[1],
                                 tap_2[0]};
    end

    // multiplier operands
    reg         valid_3;
    reg [49:0]  n_3;
    reg signed [7:0]  sample_3 [0:23];
    reg signed [15:0] coef_3 [0:23];

    always @(posedge clk) begin
        n_3 <= n_2;
        for (lane = 0; lane < 3; lane = lane + 1)
            for (tap = 0; tap < 8; tap = tap + 1) begin
                sample_3[8*lane + tap] <= tap_2[tap][8*lane +: 8];
                coef_3[8*lane + tap] <= coef[128*lane + 16*tap +: 16];
            end
    end

    // products
    reg         valid_4;
    reg [49:0]  n_4;
    reg signed [23:0] product_4 [0:23];

    always @(posedge clk) begin
        n_4 <= n_3;
        for (lane = 0; lane < 24; lane = lane + 1)
            product_4[lane] <= sample_3[lane] * coef_3[lane];
    end

    // adder tree, three levels
    reg         valid_5, valid_6, valid_7;
    reg [49:0]  n_5, n_6, n_7;
    reg signed [24:0] sum_5 [0:11];
    reg signed [25:0] sum_6 [0:5];
    reg signed [26:0] sum_7 [0:2];

    always @(posedge clk) begin
        n_5 <= n_4;
        n_6 <= n_5;
        n_7 <= n_6;
        for (lane = 0; lane < 12; lane = lane + 1)
            sum_5[lane] <= product_4[2*lane] + product_4[2*lane + 1];
        for (lane = 0; lane < 6; lane = lane + 1)
            sum_6[lane] <= sum_5[2*lane] + sum_5[2*lane + 1];
        for (lane = 0; lane < 3; lane = lane + 1)
            sum_7[lane] <= sum_6[2*lane] + sum_6[2*lane + 1];
    end

    // round and saturate
    function [15:0] round_sat;
        input signed [26:0] acc;
        reg signed [27:0] rounded;
        begin
            rounded = ($signed({acc[26], acc}) + 28'sd2048) >>> 12;
            if (rounded > 28'sd32767)
                round_sat = 16'h7fff;
            else if (rounded < -28'sd32768)
                round_sat = 16'h8000;
            else
                round_sat = rounded[15:0];
        end
    endfunction

    // every sample from the start of frame m - 7 must be present, m being the frame of the
    // last lane. the check runs two clocks behind the word, adds first and compares second,
    // and keeps ok_frame in its second clock, where every earlier restart has been written.
    reg         started;
    wire        restart = word_valid & (~present | ~started);
    reg         present_1, restart_1;

    always @(posedge clk or posedge rst_local) begin
        if (rst_local) begin
            started <= 1'b0;
            restart_1 <= 1'b0;
        end else begin
            if (restart)
                started <= 1'b1;
            restart_1 <= restart;
        end
    end

    // frame numbers. the first frame whose samples are all clean is the frame of n, or of
    // n + 3 for an absent word, rounded up, plus 7. the part that depends on the branch is
    // found a clock early, so each frame number is a single addition.
    reg  [3:0]  clean_step_1;
    reg         last_step_1;

    always @(posedge clk) begin
        present_1 <= present;
        clean_step_1 <= 4'd7 + {3'd0, ~present & (word_n[8:0] >= 9'd509)} +
                        {3'd0, present ? (word_n[8:0] != 9'd0) : (word_n[8:0] != 9'd509)};
        last_step_1 <= word_n[8:0] >= 9'd510;
    end

    reg  [54:0] last_frame_2, clean_frame_2;
    reg         present_2, restart_2;

    always @(posedge clk or posedge rst_local) begin
        if (rst_local)
            restart_2 <= 1'b0;
        else
            restart_2 <= restart_1;
    end

    always @(posedge clk) begin
        last_frame_2 <= n_1[63:9] + {54'd0, last_step_1};
        clean_frame_2 <= n_1[63:9] + {51'd0, clean_step_1};
        present_2 <= present_1;
    end

    // the delay RAM is not cleared by reset, so history before the first word counts as absent
    reg  [54:0] ok_frame;
    reg         ok_3, ok_4, ok_5, ok_6, ok_7;

    always @(posedge clk or posedge rst_local) begin
        if (rst_local)
            ok_frame <= {55{1'b1}};
        else if (restart_2)
            ok_frame <= clean_frame_2;
    end

    always @(posedge clk) begin
        ok_3 <= present_2 & (last_frame_2 >= (restart_2 ? clean_frame_2 : ok_frame));
        ok_4 <= ok_3;
        ok_5 <= ok_4;
        ok_6 <= ok_5;
        ok_7 <= ok_6;
    end

    always @(posedge clk or posedge rst_local) begin
        if (rst_local) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            fir_valid <= 1'b0;
        end else begin
            valid_1 <= word_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            fir_valid <= valid_7;
        end
    end

    always @(posedge clk) begin
        fir_y <= {round_sat(sum_7[2]), round_sat(sum_7[1]), round_sat(sum_7[0])};
        fir_branch <= n_7[8:0];
        fir_frame <= n_7[49:9];
        fir_ok <= ok_7;
    end

endmodule
