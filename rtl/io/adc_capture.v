module adc_capture #(
    parameter TRIM_BITS = 6,
    parameter SCAN_SAMPLES = 64
) (
    input  wire                   adc_clk,
    input  wire [7:0]             adc_d,
    input  wire                   adc_frame,
    input  wire                   cap_rst,

    input  wire                   sys_clk,
    input  wire                   sys_rst,
    input  wire                   sys_capture_down,
    input  wire [8*TRIM_BITS-1:0] sys_trim,
    input  wire                   sys_realign,
    output wire                   sys_aligned,
    output wire [6:0]             sys_frame_tap,
    output wire [7:0]             sys_eye_width,
    output wire [15:0]            sys_frame_errors,
    output wire [15:0]            sys_overflows,
    output wire [7:0]             sys_align_count,
    output wire [7:0]             sys_scan_failures,
    output wire                   sys_direction_fault,

    input  wire                   chan_clk,
    input  wire                   chan_rst,
    input  wire                   rd_en,
    output wire [23:0]            rd_data,
    output wire                   rd_taken,
    output wire [5:0]             rd_level,
    output wire                   aligned
);

    wire       clk = adc_clk;
    wire [8:0] pins = {adc_frame, adc_d};

    // The capture reset ends in a copy for each part of the capture, placed next to it. The
    // reset comes from its synchronizer in clock_reset, which may be placed far away, so only
    // the asynchronous assertion crosses that distance and the release is timed from here.
    wire align_rst, status_rst, word_rst, receive_rst, send_rst, send_eye_rst;

    reset_copy align_reset (.clk(clk), .rst_in(cap_rst), .rst(align_rst));
    reset_copy status_reset (.clk(clk), .rst_in(cap_rst), .rst(status_rst));
    reset_copy word_reset (.clk(clk), .rst_in(cap_rst), .rst(word_rst));
    reset_copy receive_reset (.clk(clk), .rst_in(cap_rst), .rst(receive_rst));
    reset_copy send_reset (.clk(clk), .rst_in(cap_rst), .rst(send_rst));
    reset_copy send_eye_reset (.clk(clk), .rst_in(cap_rst), .rst(send_eye_rst));

    // delay line and ddr register per lane, frame on lane 8
    wire [8:0] loadn;
    wire [8:0] move;
    wire       direction;
    wire [8:0] delayed, cflag, q_rise, q_fall;
    reg  [8:0] cflag_seen;

    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(pins[lane]),
                .LOADN(loadn[lane]),
                .MOVE(move[lane]),
                .DIRECTION(direction),
                .Z(delayed[lane]),
                .CFLAG(cflag[lane])
            );

            IDDRX1F ddr (
                .D(delayed[lane]),
                .SCLK(clk),
                .RST(1'b0),
                .Q0(q_rise[lane]),
                .Q1(q_fall[lane])
            );
        end
    endgenerate

    // register settings from sys
    wire [8*TRIM_BITS-1:0] trim;
    wire                   realign;

    cdc_bus #(.WIDTH(8*TRIM_BITS)) trim_cross (
        .src_clk(sys_clk), .src_rst(sys_rst), .src_data(sys_trim), .src_idle(),
        .dst_clk(clk), .dst_rst(receive_rst), .dst_down(1'b0), .dst_data(trim), .dst_update()
    );

    cdc_pulse realign_cross (
        .src_clk(sys_clk), .src_rst(sys_rst), .src_pulse(sys_realign),
        .dst_clk(clk), .dst_rst(receive_rst), .dst_pulse(realign)
    );

    // word boundary
    // with slip set the rising bit is odd, so each pair takes the falling bit of the cycle before
    reg  [8:0] rise, fall, fall_before;
    wire       slip;

    always @(posedge clk) begin
        rise <= q_rise;
        fall <= q_fall;
        fall_before <= fall;
        cflag_seen <= cflag;
    end

    // The word packing takes its own copy of slip, which changes only as the aligner enters
    // RUN, a cycle before aligned rises and the packing starts.
    reg        slip_word;
    wire [7:0] even = slip_word ? fall_before[7:0] : rise[7:0];
    wire [7:0] odd = slip_word ? rise[7:0] : fall[7:0];

    always @(posedge clk)
        slip_word <= slip;

    // The frame lane reaches the aligner through one more register, because the aligner's
    // decisions sit further from the pins than the lanes. The scan and lock wait longer than this.
    reg frame_rise, frame_fall, frame_fall_before;

    always @(posedge clk) begin
        frame_rise <= rise[8];
        frame_fall <= fall[8];
        frame_fall_before <= fall_before[8];
    end

    // alignment
    wire        lane_aligned;
    wire [6:0]  frame_tap;
    wire [7:0]  eye_width;
    wire [15:0] frame_errors;
    wire [7:0]  align_count;
    wire [7:0]  scan_failures;
    wire        direction_fault;

    adc_align #(
        .LANES(8),
        .TRIM_BITS(TRIM_BITS),
        .SAMPLES(SCAN_SAMPLES)
    ) align (
        .clk(clk),
        .rst(align_rst),
        .status_rst(status_rst),
        .frame_rise(frame_rise),
        .frame_fall(frame_fall),
        .frame_fall_before(frame_fall_before),
        .cflag(cflag_seen),
        .trim(trim),
        .realign(realign),
        .loadn(loadn),
        .move(move),
        .direction(direction),
        .slip(slip),
        .aligned(lane_aligned),
        .frame_tap(frame_tap),
        .eye_width(eye_width),
        .frame_errors(frame_errors),
        .align_count(align_count),
        .scan_failures(scan_failures),
        .direction_fault(direction_fault)
    );

    // two samples per clock in, three per word out
    reg  [1:0]  phase;
    reg  [15:0] carry;
    reg         write;
    reg  [23:0] word;
    reg         writing;
    reg  [15:0] overflows;
    reg         refused;
    wire        full;
    wire [16:0] overflows_next = overflows + 1'b1;

    always @(posedge clk) begin
        case (phase)
            2'd0:
                carry <= {odd[7:0], even[7:0]};
            2'd1: begin
                word <= {even[7:0], carry};
                carry[7:0] <= odd[7:0];
            end
            default:
                word <= {odd[7:0], even[7:0], carry[7:0]};
        endcase
    end

    always @(posedge clk or posedge word_rst) begin
        if (word_rst) begin
            phase <= 0;
            write <= 1'b0;
            writing <= 1'b0;
            overflows <= 0;
            refused <= 1'b0;
        end else begin
            writing <= lane_aligned;
            write <= lane_aligned && phase != 2'd0;
            if (!lane_aligned || phase == 2'd2)
                phase <= 2'd0;
            else
                phase <= phase + 1'b1;
            refused <= write && full;
            if (refused && !overflows_next[16])
                overflows <= overflows_next[15:0];
        end
    end

    // crossing to chan
    wire blocked, writing_chan;

    capture_fifo #(.WIDTH(24), .ABITS(5)) fifo (
        .wclk(clk), .wrst(word_rst), .we(write), .wdata(word), .full(full),
        .rclk(chan_clk), .rrst(chan_rst), .re(rd_en), .rdata(rd_data), .rtaken(rd_taken),
        .rlevel(rd_level), .rblocked(blocked)
    );

    sync_bit #(.STAGES(2)) aligned_sync (.clk(chan_clk), .d(writing), .q(writing_chan));

    // aligned leaves a register, so it is low in the cycle after every cycle in which the
    // fifo is blocked
    reg aligned_out;

    always @(posedge chan_clk or posedge chan_rst)
        if (chan_rst)
            aligned_out <= 1'b0;
        else
            aligned_out <= writing_chan & ~blocked;

    assign aligned = aligned_out;

    // Status to sys, in two crossings of its own fields with a reset copy each, so that neither
    // reset net reaches more than about 35 flip-flops. The two halves may be a few cycles apart.
    // Both show their reset values while sys knows the capture to be down, because a stopped
    // clock leaves the last value in the crossing.
    wire [32:0] status_counts = {direction_fault, scan_failures, align_count, overflows};
    wire [31:0] status_eye = {frame_errors, eye_width, frame_tap, writing};
    wire [32:0] counts_sys;
    wire [31:0] eye_sys;

    cdc_bus #(.WIDTH(33)) counts_cross (
        .src_clk(clk), .src_rst(send_rst), .src_data(status_counts), .src_idle(),
        .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_down(sys_capture_down), .dst_data(counts_sys),
        .dst_update()
    );

    cdc_bus #(.WIDTH(32)) eye_cross (
        .src_clk(clk), .src_rst(send_eye_rst), .src_data(status_eye), .src_idle(),
        .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_down(sys_capture_down), .dst_data(eye_sys),
        .dst_update()
    );

    assign {sys_direction_fault, sys_scan_failures, sys_align_count, sys_overflows} = counts_sys;
    assign {sys_frame_errors, sys_eye_width, sys_frame_tap, sys_aligned} = eye_sys;

endmodule
