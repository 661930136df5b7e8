module fft_input (
    input  wire        clk,
    input  wire        rst,

    input  wire        fir_valid,
    input  wire [47:0] fir_y,
    input  wire [8:0]  fir_branch,
    input  wire [40:0] fir_frame,
    input  wire        fir_ok,

    output reg         frame_done,
    output reg  [40:0] done_frame,
    output reg         done_ok,

    output reg         st_valid,
    output reg  [6:0]  st_pos,
    output wire [41:0] st_index,
    output reg  [35:0] st_a,
    output reg  [35:0] st_b
);

    // input word
    reg        word_valid;
    reg [47:0] word_y;
    reg [8:0]  word_branch;
    reg [40:0] word_frame;
    reg        word_ok;

    // copies of branch bit 1, which selects 64 data bits between the banks
    wire [1:0] odd_point;

    pipe_copy #(.WIDTH(2)) point_copy (.clk(clk), .d({2{fir_branch[1]}}), .q(odd_point));

    always @(posedge clk) begin
        word_valid <= fir_valid & ~rst;
        word_y <= fir_y;
        word_branch <= fir_branch;
        word_frame <= fir_frame;
        word_ok <= fir_ok;
    end

    wire [15:0] y0 = word_y[15:0];
    wire [15:0] y1 = word_y[31:16];
    wire [15:0] y2 = word_y[47:32];

    // continuity and frame tracking
    reg        expect_valid;
    reg [8:0]  expect_branch;
    reg [40:0] expect_frame;
    reg        good;
    reg        ok_run;
    reg        write_slot;
    reg [15:0] held;

    wire contiguous = expect_valid && word_branch == expect_branch && word_frame == expect_frame;
    wire starts     = word_branch == 9'd0;
    wire ends       = word_branch >= 9'd509;
    wire splits     = word_branch >= 9'd510;
    wire good_first = starts | (contiguous & good);
    wire ok_first   = (starts | ~contiguous) ? word_ok : (ok_run & word_ok);
    wire complete   = word_valid & ends & good_first;
    wire next_slot  = complete ? ~write_slot : write_slot;

    always @(posedge clk) begin
        if (rst) begin
            expect_valid <= 1'b0;
            good <= 1'b0;
            write_slot <= 1'b0;
        end else if (word_valid) begin
            expect_valid <= 1'b1;
            good <= ends | good_first;
            write_slot <= next_slot;
        end
    end

    always @(posedge clk) begin
        if (word_valid) begin
            expect_branch <= word_branch + 9'd3;
            expect_frame <= word_frame + ends;
            ok_run <= splits ? word_ok : ok_first;
            if (!word_branch[0])
                held <= y2;
        end
    end

    // points: an even branch gives one point and holds its third sample, an odd branch
    // completes the held point and forms the next one
    wire [7:0]  n_first   = word_branch[8:1];
    wire [6:0]  half_second = n_first[7:1] + {6'd0, n_first[0]};
    wire [31:0] p_first   = word_branch[0] ? {y0, held} : {y1, y0};
    wire [31:0] p_second  = {y2, y1};
    wire        slot_second = (word_branch == 9'd511) ? next_slot : write_slot;
    wire        two       = word_branch[0];

    wire        even_we   = word_valid & (~n_first[0] | two);
    wire [7:0]  even_addr = n_first[0] ? {slot_second, half_second} : {write_slot, n_first[7:1]};
    wire [31:0] even_data = odd_point[0] ? p_second : p_first;
    wire        odd_we    = word_valid & (n_first[0] | two);
    wire [7:0]  odd_addr  = n_first[0] ? {write_slot, n_first[7:1]} : {slot_second, half_second};
    wire [31:0] odd_data  = odd_point[1] ? p_first : p_second;

    // frame buffers, even and odd points, two frames each
    reg        read_active;
    reg        read_slot;
    reg [6:0]  read_count;
    wire [7:0] read_addr = {read_slot, read_count[0], read_count[6:1]};
    wire [31:0] even_q, odd_q;

    ram_sdp #(.WIDTH(32), .DEPTH(256), .ABITS(8)) even_bank (
        .wclk(clk), .we(even_we), .waddr(even_addr), .wdata(even_data),
        .rclk(clk), .re(1'b1), .raddr(read_addr), .rdata(even_q));

    ram_sdp #(.WIDTH(32), .DEPTH(256), .ABITS(8)) odd_bank (
        .wclk(clk), .we(odd_we), .waddr(odd_addr), .wdata(odd_data),
        .rclk(clk), .re(1'b1), .raddr(read_addr), .rdata(odd_q));

    // read a completed frame as pairs (n, n + 128). The read starts a clock after the frame
    // completes, so that the continuity test drives one register and not the read side;
    // write_slot has then moved on, and the completed frame lies in the other slot.
    reg        complete_q;
    reg        complete_ok;
    reg [40:0] complete_frame;

    always @(posedge clk) begin
        if (rst) begin
            complete_q <= 1'b0;
            read_active <= 1'b0;
            read_count <= 0;
            frame_done <= 1'b0;
        end else begin
            complete_q <= complete;
            frame_done <= complete_q;
            if (complete_q) begin
                read_active <= 1'b1;
                read_slot <= ~write_slot;
                read_count <= 0;
            end else if (read_active) begin
                read_count <= read_count + 1'b1;
                if (read_count == 7'd127)
                    read_active <= 1'b0;
            end
        end
        complete_frame <= word_frame;
        complete_ok <= ok_first;
        if (complete_q) begin
            done_frame <= complete_frame;
            done_ok <= complete_ok;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && complete_q && read_active) begin
            $display("%t %m: frame completed while the previous one is still read", $time);
            $stop;
        end
    end
`endif

    function [35:0] widen;
        input [31:0] point;
        begin
            widen = {{2{point[31]}}, point[31:16], {2{point[15]}}, point[15:0]};
        end
    endfunction

    reg        data_valid, data_valid_q;
    reg        data_odd, data_odd_q;
    reg [5:0]  data_half, data_half_q;
    reg        second;
    reg [31:0] even_d, odd_d;
    reg [31:0] low_even, low_odd, high_odd;

    always @(posedge clk) begin
        if (rst) begin
            data_valid <= 1'b0;
            data_valid_q <= 1'b0;
            second <= 1'b0;
            st_valid <= 1'b0;
        end else begin
            data_valid <= read_active;
            data_valid_q <= data_valid;
            second <= data_valid_q & data_odd_q;
            st_valid <= (data_valid_q & data_odd_q) | second;
        end
    end

    // the data selects load about 180 flip-flops, so each group has a copy
    wire [1:0] low_take, second_take;
    wire [2:0] pair_take;

    pipe_copy #(.WIDTH(2)) low_copy (.clk(clk), .d({2{data_valid & ~data_odd}}), .q(low_take));
    pipe_copy #(.WIDTH(3)) pair_copy (.clk(clk), .d({3{data_valid & data_odd}}), .q(pair_take));
    pipe_copy #(.WIDTH(2)) second_copy (.clk(clk), .d({2{data_valid_q & data_odd_q}}), .q(second_take));

    // the position follows the read count, so it needs no reset of its own. the first
    // stage's twiddle table takes six copies of it a clock ahead, because the table output
    // is registered.
    wire [6:0] st_pos_next = pair_take[0] ? {data_half_q, 1'b0} :
                             second_take[0] ? {st_pos[6:1], 1'b1} : st_pos;
    wire [6:0] st_pos_ahead = (data_valid & data_odd) ? {data_half, 1'b0} :
                              (data_valid_q & data_odd_q) ? {st_pos_next[6:1], 1'b1} : st_pos_next;

    pipe_copy #(.WIDTH(42)) index_copy (.clk(clk), .d({6{st_pos_ahead}}), .q(st_index));

    always @(posedge clk) begin
        data_odd <= read_count[0];
        data_odd_q <= data_odd;
        data_half <= read_count[6:1];
        data_half_q <= data_half;
        even_d <= even_q;
        odd_d <= odd_q;
        if (low_take[0])
            low_even <= even_d;
        if (low_take[1])
            low_odd <= odd_d;
        st_pos <= st_pos_next;
        if (pair_take[0])
            st_a <= widen(low_even);
        else if (second_take[0])
            st_a <= widen(low_odd);
        if (pair_take[1])
            st_b <= widen(even_d);
        else if (second_take[1])
            st_b <= widen(high_odd);
        if (pair_take[2])
            high_odd <= odd_d;
    end

endmodule
