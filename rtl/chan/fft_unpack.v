module fft_unpack #(
    parameter UNPACK_FILE = "gen/tables/fft_unpack.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [6:0]  in_pos,
    input  wire [35:0] in_low,
    input  wire [35:0] in_high,

    output reg         tag_take,
    input  wire [40:0] tag_frame,
    input  wire        tag_ok,

    output reg         out_valid,
    output wire [7:0]  out_k0,
    output wire [7:0]  out_k1,
    output wire [35:0] out_x0,
    output wire [35:0] out_x1,
    output reg  [40:0] out_frame,
    output reg         out_ok
);

    // the last stage gives Y(k) and Y(k + 128) with k the bit reverse of the position
    wire [6:0] k_low = {in_pos[0], in_pos[1], in_pos[2], in_pos[3],
                        in_pos[4], in_pos[5], in_pos[6]};

    reg write_slot;
    reg read_active;
    reg read_slot;
    reg [6:0] read_count;

    always @(posedge clk) begin
        if (rst) begin
            write_slot <= 1'b0;
            read_active <= 1'b0;
            read_count <= 0;
            tag_take <= 1'b0;
        end else begin
            tag_take <= 1'b0;
            if (in_valid && in_pos == 7'd127) begin
                write_slot <= ~write_slot;
                read_active <= 1'b1;
                read_slot <= write_slot;
                read_count <= 0;
                tag_take <= 1'b1;
            end else if (read_active) begin
                read_count <= read_count + 1'b1;
                if (read_count == 7'd127)
                    read_active <= 1'b0;
            end
        end
    end

    // spectrum halves, two frames each
    wire [6:0]  mirror_count = 7'd0 - read_count;
    wire [35:0] low_q, high_q;

    ram_sdp #(.WIDTH(36), .DEPTH(256), .ABITS(8)) low_bank (
        .wclk(clk), .we(in_valid), .waddr({write_slot, k_low}), .wdata(in_low),
        .rclk(clk), .re(1'b1), .raddr({read_slot, read_count}), .rdata(low_q));

    ram_sdp #(.WIDTH(36), .DEPTH(256), .ABITS(8)) high_bank (
        .wclk(clk), .we(in_valid), .waddr({write_slot, k_low}), .wdata(in_high),
        .rclk(clk), .re(1'b1), .raddr({read_slot, mirror_count}), .rdata(high_q));

    reg        read_valid;
    reg        read_zero;
    wire [1:0] data_zero;
    reg [35:0] low_d, high_d;

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= read_active;
        read_zero <= read_count == 0;
        low_d <= low_q;
        high_d <= high_q;
    end

    // each split selects 36 bits on it, so each has a copy
    pipe_copy #(.WIDTH(2)) zero_copy (.clk(clk), .d({2{read_zero}}), .q(data_zero));

    // unpacking twiddles for k and 256 - k, with 128 in place of 256. they reach the
    // multipliers a clock after the data, as the multipliers take them.
    (* ram_style = "block" *) reg [35:0] unpack_table [0:255];
    initial $readmemh(UNPACK_FILE, unpack_table);

    wire [7:0] k0 = {1'b0, read_count};
    wire [7:0] k1 = (read_count == 0) ? 8'd128 : 8'd0 - k0;
    reg  [35:0] w0_q, w1_q, w0_r, w1_r;
    reg  [53:0] w0_d, w1_d;

    // the splits take {re + im, im - re, re}
    function [53:0] expand;
        input [35:0] w;
        begin
            expand = {w[35:18] + w[17:0], w[35:18] - w[17:0], w[17:0]};
        end
    endfunction

    // the block RAM output is slow, so it is registered before the sums
    always @(posedge clk) begin
        w0_q <= unpack_table[k0];
        w1_q <= unpack_table[k1];
        w0_r <= w0_q;
        w1_r <= w1_q;
        w0_d <= expand(w0_r);
        w1_d <= expand(w1_r);
    end

    // bins 0 and 128 are their own mirrors
    fft_split split0 (
        .clk(clk), .own(low_d), .mirror(data_zero[0] ? low_d : high_d),
        .twiddle(w0_d), .bin(out_x0));

    fft_split split1 (
        .clk(clk), .own(high_d), .mirror(data_zero[1] ? high_d : low_d),
        .twiddle(w1_d), .bin(out_x1));

    // bin numbers count the pairs of a frame, the frame tag follows the data
    localparam SPLIT_LATENCY = 7;

    reg [SPLIT_LATENCY-1:0] valid_line;
    reg [6:0] out_count;

    always @(posedge clk) begin
        if (rst) begin
            valid_line <= 0;
            out_valid <= 1'b0;
            out_count <= 0;
        end else begin
            valid_line <= {valid_line[SPLIT_LATENCY-2:0], read_valid};
            out_valid <= valid_line[SPLIT_LATENCY-1];
            if (out_valid)
                out_count <= out_count + 1'b1;
        end
        if (tag_take) begin
            out_frame <= tag_frame;
            out_ok <= tag_ok;
        end
    end

    assign out_k0 = {1'b0, out_count};
    assign out_k1 = (out_count == 0) ? 8'd128 : 8'd0 - out_k0;

endmodule
