module adc_align #(
    parameter LANES = 8,
    parameter TRIM_BITS = 6,
    parameter SETTLE = 8,
    parameter SAMPLES = 64,
    parameter MIN_EYE = 16,
    parameter LOSS_LIMIT = 8
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       status_rst,

    input  wire                       frame_rise,
    input  wire                       frame_fall,
    input  wire                       frame_fall_before,
    input  wire [LANES:0]             cflag,
    input  wire [LANES*TRIM_BITS-1:0] trim,
    input  wire                       realign,

    output wire [LANES:0]             loadn,
    output reg  [LANES:0]             move,
    output wire                       direction,
    output reg                        slip,
    output reg                        aligned,

    output reg  [6:0]                 frame_tap,
    output reg  [7:0]                 eye_width,
    output reg  [15:0]                frame_errors,
    output reg  [7:0]                 align_count,
    output reg  [7:0]                 scan_failures,
    output reg                        direction_fault
);

    localparam S_LOAD   = 0;
    localparam S_SETTLE = 1;
    localparam S_SAMPLE = 2;
    localparam S_RECORD = 3;
    localparam S_BEST   = 4;
    localparam S_STEP   = 5;
    localparam S_CENTRE = 6;
    localparam S_CHOOSE = 7;
    localparam S_RELOAD = 8;
    localparam S_PLACE  = 9;
    localparam S_LOCK   = 10;
    localparam S_RUN    = 11;
    localparam STATES   = 12;

    // the frame lane is lane LANES
    localparam FRAME = LANES;

    localparam SETTLE_BITS = $clog2(SETTLE);
    localparam SAMPLE_BITS = $clog2(SAMPLES);
    localparam [31:0] SETTLE_NEAR = SETTLE - 2;
    localparam [31:0] SAMPLE_NEAR = SAMPLES - 2;

    // direction 0 is taken to add delay, as in the simulation model. A wrong sense shows up as direction_fault.
    assign direction = 1'b0;

    // One-hot, so that every next-state bit is a small function of registered flags.
    (* fsm_encoding = "none" *) reg [STATES-1:0] state;

    // Each wait has a counter that runs only in its own states and is zero on entry, and a
    // registered flag for its last cycle, so the state logic reads single flip-flops. The
    // four-cycle states are never entered from one another except RELOAD into PLACE, where the
    // count wraps to zero as it should.
    reg  [1:0]             quad;
    reg                    quad_last;
    reg  [SETTLE_BITS-1:0] settle_count;
    reg                    settle_last;
    reg  [SAMPLE_BITS-1:0] sample_count;
    reg                    sample_last;

    wire in_quad = state[S_LOAD] | state[S_STEP] | state[S_RELOAD] | state[S_PLACE];
    wire in_settle = state[S_SETTLE] | state[S_LOCK];

    always @(posedge clk) begin
        quad_last <= in_quad && quad == 2'd2;
        settle_count <= in_settle ? settle_count + 1'b1 : {SETTLE_BITS{1'b0}};
        settle_last <= in_settle && settle_count == SETTLE_NEAR[SETTLE_BITS-1:0];
        sample_count <= state[S_SAMPLE] ? sample_count + 1'b1 : {SAMPLE_BITS{1'b0}};
        sample_last <= state[S_SAMPLE] && sample_count == SAMPLE_NEAR[SAMPLE_BITS-1:0];
    end

    // scan of the frame lane
    reg  [6:0] tap;
    reg        tap_last;
    reg  [1:0] first_pair;
    reg        stable;
    reg  [7:0] run_start, run_length, run_plus;
    reg  [1:0] run_pattern;
    reg  [7:0] best_start, best_length;
    reg        run_nonzero, same_pattern, best_zero, run_reaches;
    reg        longer;
    reg  [7:0] centre;
    reg        eye_open;

    // The frame lane passes one more register here, next to the state logic, because the
    // registers before it sit by the pads. The settle time covers the extra cycle.
    reg  [1:0] pair;
    reg        fall_before;

    always @(posedge clk) begin
        pair <= {frame_fall, frame_rise};
        fall_before <= frame_fall_before;
    end

    wire       pair_good = (pair == first_pair) && (pair[0] != pair[1]);

    // A run of equal stable patterns ending at this tap. The tests on the run registers are
    // prepared during the samples of a tap, which leave them unchanged.
    wire       extend = stable && run_nonzero && same_pattern;

    always @(posedge clk) begin
        tap_last <= tap == 7'd127;
        run_nonzero <= run_length != 8'd0;
        same_pattern <= first_pair == run_pattern;
        best_zero <= best_length == 8'd0;
        run_reaches <= run_length >= best_length;
        run_plus <= run_length + 8'd1;

        if (state[S_LOAD]) begin
            tap <= 7'd0;
            run_length <= 8'd0;
            best_length <= 8'd0;
        end
        if (state[S_SETTLE] && settle_last) begin
            first_pair <= pair;
            stable <= pair[0] != pair[1];
        end
        if (state[S_SAMPLE] && !pair_good)
            stable <= 1'b0;
        if (state[S_RECORD]) begin
            run_length <= extend ? run_plus : {7'd0, stable};
            run_start <= extend ? run_start : {1'b0, tap};
            run_pattern <= first_pair;
            longer <= extend ? run_reaches : stable && best_zero;
        end
        if (state[S_BEST] && longer) begin
            best_start <= run_start;
            best_length <= run_length;
        end
        if (state[S_STEP] && quad_last)
            tap <= tap + 1'b1;
        if (state[S_CENTRE]) begin
            centre <= best_start + (best_length >> 1);
            eye_open <= best_length >= MIN_EYE;
        end
    end

    function [6:0] clamped(input signed [9:0] sum);
        clamped = sum < 0 ? 7'd0 : (sum > 127 ? 7'd127 : sum[6:0]);
    endfunction

    // Placing. Each lane takes its own copy of the centre and forms its target over three
    // free-running stages while RELOAD holds the lines at tap 0, then counts its distance down
    // one tap per four cycles. No test is shared across the lanes but the all-placed test.
    reg  [LANES:0] below;
    reg            all_placed;

    // The lines are held at tap 0 from the second cycle of LOAD and RELOAD to the second cycle
    // after they end, so a placing step moves its lines in its last cycle and the first of
    // the next step. load and step are high in the last cycle of RELOAD and of each placing
    // step. Each lane takes them through its own register, kept apart so that it sits by its
    // pad, from a single flip-flop here with no logic between.
    reg            release_lines, load_next, step_next;

    always @(posedge clk) begin
        release_lines <= !(state[S_LOAD] || state[S_RELOAD]);
        load_next <= state[S_RELOAD] && quad == 2'd1;
        step_next <= state[S_PLACE] && quad == 2'd1;
    end

    genvar lane;
    generate
        for (lane = 0; lane <= LANES; lane = lane + 1) begin : g_place
            reg  [7:0]        centre_copy;
            reg  signed [9:0] target_sum;
            reg  [6:0]        target;
            reg  [6:0]        remaining;
            wire              load, step;
            wire signed [9:0] offset;

            if (lane == FRAME) begin : g_frame
                assign offset = 10'sd0;
            end else begin : g_data
                assign offset = {{(10-TRIM_BITS){trim[lane*TRIM_BITS+TRIM_BITS-1]}},
                                 trim[lane*TRIM_BITS +: TRIM_BITS]};
            end

            pipe_copy #(.WIDTH(3)) strobes (
                .clk(clk),
                .d({release_lines, load_next, step_next}),
                .q({loadn[lane], load, step})
            );

            always @(posedge clk) begin
                centre_copy <= centre;
                target_sum <= $signed({2'b00, centre_copy}) + offset;
                target <= clamped(target_sum);

                if (load)
                    remaining <= target;
                else if (step && below[lane])
                    remaining <= remaining - 1'b1;
                below[lane] <= remaining != 7'd0;
            end
        end
    endgenerate

    always @(posedge clk)
        all_placed <= below == 0;

    // A flag seen while a line is moved means a wrong direction sense. It is registered per lane
    // and gathered a cycle later, to keep the or of nine lanes off the flag's own path.
    reg            step_check, place_check;
    reg  [LANES:0] lane_fault;
    reg            fault_seen;

    // the status counters count registered events, a cycle after the decision
    reg            scan_failed, frame_bad, aligned_now;
    reg            realign_seen;
    reg  [3:0]     bad_run;
    integer        i;

    // with slip set the rising bit is odd, and the even one is the falling bit of the cycle before
    wire frame_good = slip ? fall_before && !pair[0] : pair[0] && !pair[1];
    wire place_done = quad == 2'd2 && all_placed;
    wire lock_slip = pair == 2'b10;
    wire lock_found = pair == 2'b01 || lock_slip;

    // run_lost is high while bad_run is LOSS_LIMIT - 1, one flip-flop for the state logic
    reg  run_lost;

    always @(posedge clk) begin
        run_lost <= state[S_RUN] && !frame_good && bad_run == LOSS_LIMIT - 2;
        if (state[S_LOCK] && settle_last)
            bad_run <= 4'd0;
        else if (state[S_RUN])
            bad_run <= frame_good ? 4'd0 : bad_run + 1'b1;
    end

    // control
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= {{(STATES-1){1'b0}}, 1'b1};
            quad <= 2'd0;
            move <= 0;
            slip <= 1'b0;
            aligned <= 1'b0;
            realign_seen <= 1'b0;
            step_check <= 1'b0;
            place_check <= 1'b0;
            lane_fault <= 0;
            fault_seen <= 1'b0;
            scan_failed <= 1'b0;
            frame_bad <= 1'b0;
            aligned_now <= 1'b0;
        end else begin
            quad <= in_quad ? quad + 1'b1 : 2'd0;
            realign_seen <= realign;

            // one step of the frame lane per tap
            move <= 0;
            if (state[S_STEP])
                move[FRAME] <= !quad[1];
            if (state[S_PLACE])
                for (i = 0; i <= LANES; i = i + 1)
                    move[i] <= below[i] && quad[1];

            // direction check, in the first cycle of a scan step and the second of a placing step
            step_check <= state[S_BEST] && !tap_last;
            place_check <= state[S_PLACE] && quad == 2'd0;
            for (i = 0; i <= LANES; i = i + 1)
                lane_fault[i] <= cflag[i] && (place_check && below[i] || step_check && i == FRAME);
            fault_seen <= lane_fault != 0;

            scan_failed <= state[S_CHOOSE] && !eye_open || state[S_LOCK] && settle_last && !lock_found;
            frame_bad <= state[S_RUN] && !frame_good;
            aligned_now <= state[S_RUN] && !aligned;

            if (state[S_LOCK] && settle_last && lock_found)
                slip <= lock_slip;
            if (state[S_LOAD] || state[S_RUN] && (realign_seen || run_lost))
                aligned <= 1'b0;
            else if (state[S_RUN])
                aligned <= 1'b1;

            state <= 0;
            state[S_LOAD] <= state[S_LOAD] && !quad_last || state[S_CHOOSE] && !eye_open ||
                             state[S_LOCK] && settle_last && !lock_found ||
                             state[S_RUN] && (realign_seen || run_lost);
            state[S_SETTLE] <= state[S_LOAD] && quad_last || state[S_STEP] && quad_last ||
                               state[S_SETTLE] && !settle_last;
            state[S_SAMPLE] <= state[S_SETTLE] && settle_last || state[S_SAMPLE] && !sample_last;
            state[S_RECORD] <= state[S_SAMPLE] && sample_last;
            state[S_BEST] <= state[S_RECORD];
            state[S_STEP] <= state[S_BEST] && !tap_last || state[S_STEP] && !quad_last;
            state[S_CENTRE] <= state[S_BEST] && tap_last;
            state[S_CHOOSE] <= state[S_CENTRE];
            state[S_RELOAD] <= state[S_CHOOSE] && eye_open || state[S_RELOAD] && !quad_last;
            state[S_PLACE] <= state[S_RELOAD] && quad_last || state[S_PLACE] && !place_done;
            state[S_LOCK] <= state[S_PLACE] && place_done || state[S_LOCK] && !settle_last;
            state[S_RUN] <= state[S_LOCK] && settle_last && lock_found ||
                            state[S_RUN] && !realign_seen && !run_lost;
        end
    end

    // status, each count saturating on the carry out of its own increment
    wire [16:0] frame_errors_next = frame_errors + 1'b1;
    wire [8:0]  scan_failures_next = scan_failures + 1'b1;

    always @(posedge clk or posedge status_rst) begin
        if (status_rst) begin
            frame_tap <= 0;
            eye_width <= 0;
            frame_errors <= 0;
            align_count <= 0;
            scan_failures <= 0;
            direction_fault <= 1'b0;
        end else begin
            if (state[S_CHOOSE] && eye_open) begin
                frame_tap <= centre[6:0];
                eye_width <= best_length;
            end
            if (scan_failed && !scan_failures_next[8])
                scan_failures <= scan_failures_next[7:0];
            if (frame_bad && !frame_errors_next[16])
                frame_errors <= frame_errors_next[15:0];
            if (aligned_now)
                align_count <= align_count + 1'b1;
            if (fault_seen)
                direction_fault <= 1'b1;
        end
    end

endmodule
