`default_nettype none
`include "frb_config.vh"

module ring_writer #(
    parameter RING_LOG2 = `FRB_RING_LOG2
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        norm_valid,
    output wire        norm_ready,
    input  wire [7:0]  norm_k,
    input  wire [7:0]  norm_x,
    input  wire [31:0] norm_j,
    input  wire        norm_degraded,
    input  wire        norm_warm,

    input  wire        jump,

    output wire        t_req,
    input  wire        t_gnt,
    output wire [19:0] t_addr,
    output wire [31:0] t_wdata,
    output wire [3:0]  t_be,

    output wire        b_req,
    input  wire        b_gnt,
    output wire [19:0] b_addr,
    output wire [31:0] b_wdata,
    output wire [3:0]  b_be,

    output reg  [31:0] ring_written,
    output reg         ring_any,
    output reg  [31:0] valid_from,
    output reg  [31:0] ring_head,

    output reg         deg_valid,
    output reg  [31:0] deg_j,
    output reg         deg_degraded
);

    // one write waiting per device, even channels to the top device
    reg        t_valid, b_valid;
    reg        t_last = 1'b0, b_last = 1'b0;
    reg [19:0] t_word = 20'd0, b_word = 20'd0;
    reg [7:0]  t_byte = 8'd0, b_byte = 8'd0;
    reg [3:0]  t_lanes = 4'd0, b_lanes = 4'd0;

    wire to_bottom = norm_k[0];
    assign norm_ready = ~rst & (to_bottom ? ~b_valid : ~t_valid);
    wire take = norm_valid & norm_ready;

    wire [19:0] word = ({13'd0, norm_k[7:1]} << (RING_LOG2 - 2)) | {{(22 - RING_LOG2){1'b0}}, norm_j[RING_LOG2-1:2]};
    wire [3:0] lanes = 4'b0001 << norm_j[1:0];

    assign t_req = t_valid;
    assign t_addr = t_word;
    assign t_wdata = {4{t_byte}};
    assign t_be = t_lanes;

    assign b_req = b_valid;
    assign b_addr = b_word;
    assign b_wdata = {4{b_byte}};
    assign b_be = b_lanes;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            t_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            if (take & ~to_bottom)
                t_valid <= 1'b1;
            else if (t_gnt)
                t_valid <= 1'b0;
            if (take & to_bottom)
                b_valid <= 1'b1;
            else if (b_gnt)
                b_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take & ~to_bottom) begin
            t_word <= word;
            t_byte <= norm_x;
            t_lanes <= lanes;
            t_last <= norm_k == 8'd254;
        end
        if (take & to_bottom) begin
            b_word <= word;
            b_byte <= norm_x;
            b_lanes <= lanes;
            b_last <= norm_k == 8'd255;
        end
    end

    // sample state gathered over its 256 channels
    reg        sample_warm, sample_degraded;
    reg [31:0] close_j;
    reg        close_warm, close_degraded;
    reg        t_done, b_done;
    reg        valid_set;
    reg        jump_pending;

    wire commit = t_done & b_done;
    wire [31:0] next_expected = ring_written + 32'd1;
    wire jumped = ring_any & (close_j != next_expected);

    // valid-from is kept within 2^24 samples of the written index, because every unit
    // orders indices by their signed difference, which turns over 2^31 samples after a
    // valid-from that is left alone
    wire far_behind = close_j - valid_from >= 32'h0100_0000;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sample_warm <= 1'b1;
            sample_degraded <= 1'b0;
            close_j <= 32'd0;
            close_warm <= 1'b0;
            close_degraded <= 1'b0;
            t_done <= 1'b0;
            b_done <= 1'b0;
            ring_written <= 32'd0;
            ring_any <= 1'b0;
            ring_head <= 32'd0;
            valid_from <= 32'd0;
            valid_set <= 1'b0;
            jump_pending <= 1'b0;
            deg_valid <= 1'b0;
            deg_j <= 32'd0;
            deg_degraded <= 1'b0;
        end else begin
            deg_valid <= 1'b0;

            if (take) begin
                if (norm_k == 8'd0) begin
                    ring_head <= norm_j;
                    sample_warm <= norm_warm;
                    sample_degraded <= norm_degraded;
                end else begin
                    sample_warm <= sample_warm & norm_warm;
                    sample_degraded <= sample_degraded | norm_degraded;
                end
                if (norm_k == 8'd255) begin
                    close_j <= norm_j;
                    close_warm <= sample_warm & norm_warm;
                    close_degraded <= sample_degraded | norm_degraded;
                end
            end

            if (t_valid & t_gnt & t_last)
                t_done <= 1'b1;
            if (b_valid & b_gnt & b_last)
                b_done <= 1'b1;

            if (jump)
                jump_pending <= 1'b1;

            // every write of the sample has been accepted by both controllers
            if (commit) begin
                t_done <= 1'b0;
                b_done <= 1'b0;
                ring_written <= close_j;
                ring_any <= 1'b1;
                if (!close_warm) begin
                    valid_set <= 1'b0;
                    valid_from <= close_j + 32'd1;
                end else if (!valid_set || jump_pending || jumped) begin
                    valid_set <= 1'b1;
                    valid_from <= close_j;
                end else if (far_behind) begin
                    valid_from <= {close_j[31:24] - 8'd1, close_j[23:0]};
                end
                if (!jump)
                    jump_pending <= 1'b0;
                deg_valid <= 1'b1;
                deg_j <= close_j;
                deg_degraded <= close_degraded;
            end
        end
    end

endmodule
