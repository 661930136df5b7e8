`include "frb_config.vh"

module timebase #(
    parameter [63:0] PPS_SAMPLES = `FRB_PPS_SAMPLES,
    parameter TOLERANCE = 6,
    parameter STOP_CYCLES = 64
) (
    input  wire        chan_clk,
    input  wire        chan_rst,
    input  wire        pps_in,
    input  wire        word_valid,
    input  wire [63:0] word_n,
    output reg         count_adjust,
    output reg  [63:0] count_jump,

    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        sys_chan_down,
    input  wire        sys_arm,
    output wire        sys_armed,
    output wire        sys_time_invalid,
    output wire        sys_stopped,
    output wire [63:0] sys_origin,
    output wire [31:0] sys_pps_edges,
    output wire [15:0] sys_pps_offset,
    output wire [15:0] sys_pps_early,
    output wire [15:0] sys_pps_late,
    output wire [63:0] sys_jump,
    output reg         sys_jump_valid
);

    wire clk = chan_clk;

    // Local copies of both resets, one for each group of registers, so that no reset net
    // spans the unit. The edge arithmetic (edge count, offsets, running difference) has no
    // reset, because it is formed again in every cycle from registers that have one.
    wire rst, value_rst, send_rst, sys_value_rst, sys_control_rst;

    reset_copy control_reset (.clk(clk), .rst_in(chan_rst), .rst(rst));
    reset_copy value_reset (.clk(clk), .rst_in(chan_rst), .rst(value_rst));
    reset_copy send_reset (.clk(clk), .rst_in(chan_rst), .rst(send_rst));
    reset_copy sys_value_reset (.clk(sys_clk), .rst_in(sys_rst), .rst(sys_value_rst));
    reset_copy sys_control_reset (.clk(sys_clk), .rst_in(sys_rst), .rst(sys_control_rst));

    // pps edge in chan
    wire pps_sync;
    reg  pps_before;

    sync_bit #(.STAGES(2)) pps_cross (.clk(clk), .d(pps_in), .q(pps_sync));

    always @(posedge clk or posedge rst)
        if (rst)
            pps_before <= 1'b1;
        else
            pps_before <= pps_sync;

    wire pps_rise = pps_sync && !pps_before;

    // arm request from sys
    wire arm;

    cdc_pulse arm_cross (
        .src_clk(sys_clk), .src_rst(sys_control_rst), .src_pulse(sys_arm),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(arm)
    );

    // count of the next sample, and whether the count has stopped
    localparam STOP_BITS = $clog2(STOP_CYCLES + 1);

    reg [63:0]          next_n;
    reg [STOP_BITS-1:0] idle;
    reg                 stopped;

    // the joined words enter a register of their own, because chan_join is another unit
    reg        word_seen;
    reg [63:0] word_count;

    always @(posedge clk)
        word_count <= word_n;

    always @(posedge clk or posedge rst)
        if (rst) begin
            word_seen <= 1'b0;
            next_n <= 0;
            idle <= 0;
            stopped <= 1'b0;
        end else begin
            word_seen <= word_valid;
            if (word_seen) begin
                next_n <= word_count + 64'd3;
                idle <= 0;
                stopped <= 1'b0;
            end else if (!stopped) begin
                idle <= idle + 1'b1;
                stopped <= idle == STOP_CYCLES - 1;
            end
        end

    // Edge checks, in two stages. The decision of a cycle is a set of one-bit actions, and the
    // wide registers take them in the next cycle, so no decision drives a wide enable directly.
    reg         armed, arm_pending, restore_pending, restored;
    reg  [63:0] origin, expected;
    reg  [31:0] edges;
    reg  [15:0] offset, early_count, late_count;
    reg  [7:0]  jump_count;

    // edge pipeline, the rise being seen in cycle r and decided in r + 3
    reg         edge_taken, edge_wait, edge_check;
    reg  [63:0] edge_n, edge_offset;
    reg  [3:0]  upper_ones, upper_zeros;
    reg  [15:0] edge_low;
    reg         edge_negative, low_in_window;
    reg  [15:0] edge_saturated;

    // count against expected, for the late test
    reg  [63:0] running;
    reg         running_late;

    // actions, and the moves of expected still to reach the late test
    reg         do_arm, do_restore, do_window, do_early, do_late, do_stop;
    reg         moving, moved;

    // A rise while an edge is between r + 1 and r + 3 is dropped, because that edge's offset
    // must be taken against an expected that no other edge moves. Only a glitch comes so close.
    wire        edge_busy = edge_taken || edge_wait || edge_check;
    wire        edge_rise = pps_rise && !edge_busy;

    // The offset is short when bits 63 to 15 are all equal. They are tested in four groups in
    // r + 2, and the groups are gathered in r + 3, where the decision needs the window test.
    wire        short = &upper_ones || &upper_zeros;
    wire        edge_in_window = short && low_in_window;

    // the counts saturate on the carry out of their own increment
    wire [16:0] early_next = early_count + 1'b1;
    wire [16:0] late_next = late_count + 1'b1;

    // decisions
    wire        decide_arm = edge_check && arm_pending;
    wire        decide_restore = edge_check && !arm_pending && armed && restore_pending;
    wire        decide_window = edge_check && !arm_pending && armed && !restore_pending && edge_in_window;
    wire        decide_early = edge_check && !arm_pending && armed && !restore_pending && !edge_in_window;
    wire        decide_stop = edge_rise && stopped && armed && !arm_pending;
    wire        decide_late = armed && !arm_pending && !restore_pending && !stopped && !pps_rise &&
                              running_late && !moving;

    always @(posedge clk) begin
        if (edge_rise && !stopped)
            edge_n <= next_n;
        edge_offset <= edge_n - expected;
        upper_ones <= {&edge_offset[63:52], &edge_offset[51:40], &edge_offset[39:28], &edge_offset[27:15]};
        upper_zeros <= {~|edge_offset[63:52], ~|edge_offset[51:40], ~|edge_offset[39:28], ~|edge_offset[27:15]};
        edge_low <= edge_offset[15:0];
        edge_negative <= edge_offset[63];
        low_in_window <= $signed(edge_offset[15:0]) >= -TOLERANCE && $signed(edge_offset[15:0]) <= TOLERANCE;
        edge_saturated <= short ? edge_low : (edge_negative ? 16'h8000 : 16'h7fff);
        running <= next_n - expected;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            armed <= 1'b0;
            arm_pending <= 1'b0;
            restore_pending <= 1'b0;
            restored <= 1'b0;
            edge_taken <= 1'b0;
            edge_wait <= 1'b0;
            edge_check <= 1'b0;
            running_late <= 1'b0;
            do_arm <= 1'b0;
            do_restore <= 1'b0;
            do_window <= 1'b0;
            do_early <= 1'b0;
            do_late <= 1'b0;
            do_stop <= 1'b0;
            moving <= 1'b0;
            moved <= 1'b0;
            count_adjust <= 1'b0;
        end else begin
            // edge count and its offset from expected
            edge_taken <= edge_rise && !stopped;
            edge_wait <= edge_taken;
            edge_check <= edge_wait;

            // The late test reads a difference that trails expected by two cycles and a move by
            // one more, so running_late is cleared for three cycles after a move is decided. It is
            // also cleared while an edge is in the pipeline, which is checked first.
            running_late <= !running[63] && (|running[62:4] || running[3:0] > TOLERANCE) &&
                            !moving && !moved && !(edge_rise && !stopped) && !edge_taken && !edge_wait;
            moved <= moving;

            do_arm <= decide_arm;
            do_restore <= decide_restore;
            do_window <= decide_window;
            do_early <= decide_early;
            do_stop <= decide_stop;
            do_late <= decide_late;
            moving <= decide_arm || decide_restore || decide_window || decide_stop || decide_late;

            if (arm)
                arm_pending <= 1'b1;

            // a stop makes time invalid until the next arm, and its restore waits for a pps edge with data
            if (stopped && armed) begin
                restored <= 1'b1;
                restore_pending <= 1'b1;
            end

            if (decide_arm) begin
                arm_pending <= 1'b0;
                restore_pending <= 1'b0;
            end
            if (decide_restore)
                restore_pending <= 1'b0;

            count_adjust <= do_restore;
            if (do_arm) begin
                armed <= 1'b1;
                restored <= 1'b0;
            end
        end
    end

    // Actions, at most one per cycle. The arming is shown together with its origin. Neither
    // expected nor the edge count has moved since the offset was taken.
    always @(posedge clk or posedge value_rst) begin
        if (value_rst) begin
            origin <= 0;
            expected <= 0;
            edges <= 0;
            offset <= 0;
            early_count <= 0;
            late_count <= 0;
            jump_count <= 0;
            count_jump <= 0;
        end else begin
            if (do_arm) begin
                origin <= edge_n;
                expected <= edge_n + PPS_SAMPLES;
                edges <= 0;
                offset <= 0;
            end
            if (do_restore || do_window || do_late || do_stop) begin
                edges <= edges + 1'b1;
                expected <= expected + PPS_SAMPLES;
            end
            if (do_restore) begin
                count_jump <= expected - edge_n;
                jump_count <= jump_count + 1'b1;
            end
            if (do_window || do_early)
                offset <= edge_saturated;
            if (do_early && !early_next[16])
                early_count <= early_next[15:0];
            if (do_late && !late_next[16])
                late_count <= late_next[15:0];
        end
    end

    // crossing to sys
    localparam STATUS_BITS = 3 + 64 + 32 + 16 * 3 + 64 + 8;

    wire [STATUS_BITS-1:0] status = {armed, !armed || restored, stopped, origin, edges,
                                     offset, early_count, late_count, count_jump, jump_count};
    wire [STATUS_BITS-1:0] status_sys;
    wire [7:0]             sys_jump_count;
    wire                   status_update;
    reg  [7:0]             jump_count_before;
    reg                    primed;

    // the reset values of chan: not armed, so time invalid
    localparam [STATUS_BITS-1:0] STATUS_RESET = {3'b010, {(STATUS_BITS - 3){1'b0}}};

    cdc_bus #(.WIDTH(STATUS_BITS), .RESET_VALUE(STATUS_RESET)) status_cross (
        .src_clk(clk), .src_rst(send_rst), .src_data(status), .src_idle(),
        .dst_clk(sys_clk), .dst_rst(sys_value_rst), .dst_down(sys_chan_down), .dst_data(status_sys),
        .dst_update(status_update)
    );

    assign {sys_armed, sys_time_invalid, sys_stopped, sys_origin, sys_pps_edges, sys_pps_offset,
            sys_pps_early, sys_pps_late, sys_jump, sys_jump_count} = status_sys;

    // a jump is a step of one in its count, so a chan reset, which clears the count, makes none.
    // the count of 0 shown while chan is down is not a step either, even after 255.
    always @(posedge sys_clk or posedge sys_control_rst)
        if (sys_control_rst) begin
            jump_count_before <= 0;
            primed <= 1'b0;
            sys_jump_valid <= 1'b0;
        end else begin
            sys_jump_valid <= 1'b0;
            if (status_update) begin
                jump_count_before <= sys_jump_count;
                primed <= 1'b1;
                sys_jump_valid <= primed && !sys_chan_down && sys_jump_count == jump_count_before + 8'd1;
            end
        end

endmodule
