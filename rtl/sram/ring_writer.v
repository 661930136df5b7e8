`default_nettype none
`include "frb_config.vh"

module ring_writer #(
    parameter RING_LOG2 = `FRB_RING_LOG2
) (
    input  wire        clk,
    // the input queue clears synchronously, as its other end does, and the local copies are
    // set asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire        norm_valid,
    output wire        norm_credit,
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

    output reg  [31:0] ring_written = 32'd0,
    output reg         ring_any = 1'b0,
    output reg  [31:0] valid_from = 32'd0,
    output reg  [31:0] ring_head = 32'd0,

    output reg         deg_valid = 1'b0,
    output reg  [31:0] deg_j = 32'd0,
    output reg         deg_degraded = 1'b0,

    output reg         sample_valid = 1'b0,
    output reg  [31:0] sample_j = 32'd0,
    output reg         sample_degraded = 1'b0
);

    // Input queue of 8 samples with credits to the normalizer. It takes the unit's reset
    // without a local stage, so that it leaves reset on the same edge as the normalizer's end.
    wire        queued;
    wire        to_bottom;
    wire        room;
    wire [7:0]  k, x;
    wire [31:0] j;
    wire        degraded, warm;

    credit_rx #(.WIDTH(50), .DEPTH(8)) input_queue (
        .clk(clk), .rst(rst),
        .in_valid(norm_valid), .in_data({norm_k, norm_x, norm_j, norm_degraded, norm_warm}),
        .credit(norm_credit),
        .out_valid(queued), .out_ready(room), .out_data({k, x, j, degraded, warm})
    );

    // local reset copies
    wire rst_control, rst_written, rst_valid_from;

    sram_reset_copy reset_control (.clk(clk), .rst_in(rst), .rst(rst_control));
    sram_reset_copy reset_written (.clk(clk), .rst_in(rst), .rst(rst_written));
    sram_reset_copy reset_valid_from (.clk(clk), .rst_in(rst), .rst(rst_valid_from));

    // one write waiting per device, even channels to the top device
    reg        t_valid = 1'b0, b_valid = 1'b0;
    reg        t_last = 1'b0, b_last = 1'b0;
    reg [19:0] t_word = 20'd0, b_word = 20'd0;
    reg [7:0]  t_byte = 8'd0, b_byte = 8'd0;
    reg [3:0]  t_lanes = 4'd0, b_lanes = 4'd0;

    assign to_bottom = k[0];
    assign room = ~rst_control & (to_bottom ? ~b_valid | b_gnt : ~t_valid | t_gnt);
    wire take = queued & room;

    wire [19:0] word = ({13'd0, k[7:1]} << (RING_LOG2 - 2)) | {{(22 - RING_LOG2){1'b0}}, j[RING_LOG2-1:2]};
    wire [3:0] lanes = 4'b0001 << j[1:0];

    assign t_req = t_valid;
    assign t_addr = t_word;
    assign t_wdata = {4{t_byte}};
    assign t_be = t_lanes;

    assign b_req = b_valid;
    assign b_addr = b_word;
    assign b_wdata = {4{b_byte}};
    assign b_be = b_lanes;

    always @(posedge clk or posedge rst_control) begin
        if (rst_control) begin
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
            t_byte <= x;
            t_lanes <= lanes;
            t_last <= k == 8'd254;
        end
        if (take & to_bottom) begin
            b_word <= word;
            b_byte <= x;
            b_lanes <= lanes;
            b_last <= k == 8'd255;
        end
    end

    // sample state gathered over its 256 channels
    reg        sample_warm = 1'b1, sample_degraded_any = 1'b0;
    reg [31:0] close_j = 32'd0;
    reg        close_warm = 1'b0, close_degraded = 1'b0;
    reg        t_done = 1'b0, b_done = 1'b0;
    reg        valid_set = 1'b0;
    reg        jump_q = 1'b0;
    reg        jump_pending = 1'b0;

    wire commit = t_done & b_done;

    // The compares against the written index and valid-from are registered. Channel 255 is
    // taken at least two cycles before its commit, and both indices move only at commits.
    reg [31:0] next_expected = 32'd1;
    reg        jumped = 1'b0;
    reg        far_behind = 1'b0;

    // valid-from is kept within 2^24 samples of the written index, because every unit
    // orders indices by their signed difference, which turns over 2^31 samples after a
    // valid-from that is left alone
    always @(posedge clk) begin
        next_expected <= ring_written + 32'd1;
        jumped <= ring_any & (close_j != next_expected);
        far_behind <= close_j - valid_from >= 32'h0100_0000;
    end

    always @(posedge clk) begin
        if (take & (k == 8'd255)) begin
            close_j <= j;
            close_warm <= sample_warm & warm;
            close_degraded <= sample_degraded_any | degraded;
        end
        if (take & (k == 8'd0)) begin
            sample_j <= j;
            sample_degraded <= degraded;
        end
        if (commit) begin
            deg_j <= close_j;
            deg_degraded <= close_degraded;
        end
    end

    always @(posedge clk or posedge rst_control) begin
        if (rst_control) begin
            sample_warm <= 1'b1;
            sample_degraded_any <= 1'b0;
            t_done <= 1'b0;
            b_done <= 1'b0;
            ring_any <= 1'b0;
            valid_set <= 1'b0;
            jump_q <= 1'b0;
            jump_pending <= 1'b0;
            deg_valid <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            jump_q <= jump;
            sample_valid <= take & (k == 8'd0);
            deg_valid <= commit;

            if (take) begin
                if (k == 8'd0) begin
                    sample_warm <= warm;
                    sample_degraded_any <= degraded;
                end else begin
                    sample_warm <= sample_warm & warm;
                    sample_degraded_any <= sample_degraded_any | degraded;
                end
            end

            if (t_valid & t_gnt & t_last)
                t_done <= 1'b1;
            if (b_valid & b_gnt & b_last)
                b_done <= 1'b1;

            if (jump_q)
                jump_pending <= 1'b1;

            // every write of the sample has been accepted by both controllers
            if (commit) begin
                t_done <= 1'b0;
                b_done <= 1'b0;
                ring_any <= 1'b1;
                if (close_warm && (!valid_set || jump_pending || jumped))
                    valid_set <= 1'b1;
                else if (!close_warm)
                    valid_set <= 1'b0;
                if (!jump_q)
                    jump_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk or posedge rst_written) begin
        if (rst_written) begin
            ring_written <= 32'd0;
            ring_head <= 32'd0;
        end else begin
            if (take & (k == 8'd0))
                ring_head <= j;
            if (commit)
                ring_written <= close_j;
        end
    end

    always @(posedge clk or posedge rst_valid_from) begin
        if (rst_valid_from)
            valid_from <= 32'd0;
        else if (commit) begin
            if (!close_warm)
                valid_from <= close_j + 32'd1;
            else if (!valid_set || jump_pending || jumped)
                valid_from <= close_j;
            else if (far_behind)
                valid_from <= {close_j[31:24] - 8'd1, close_j[23:0]};
        end
    end

endmodule
