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

    input  wire                       frame_rise,
    input  wire                       frame_fall,
    input  wire                       frame_even,
    input  wire                       frame_odd,
    input  wire [LANES:0]             cflag,
    input  wire [LANES*TRIM_BITS-1:0] trim,
    input  wire                       realign,

    output reg                        loadn,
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

    localparam S_LOAD   = 4'd0;
    localparam S_SETTLE = 4'd1;
    localparam S_SAMPLE = 4'd2;
    localparam S_RECORD = 4'd3;
    localparam S_BEST   = 4'd4;
    localparam S_STEP   = 4'd5;
    localparam S_CENTRE = 4'd6;
    localparam S_CHOOSE = 4'd7;
    localparam S_RELOAD = 4'd8;
    localparam S_PLACE  = 4'd9;
    localparam S_LOCK   = 4'd10;
    localparam S_RUN    = 4'd11;

    // the frame lane is lane LANES
    localparam FRAME = LANES;

    // direction 0 is taken to add delay, as in the simulation model. A wrong sense shows up as direction_fault.
    assign direction = 1'b0;

    reg [3:0]  state;
    reg [6:0]  timer;
    reg [6:0]  tap;
    reg [1:0]  first_pair;
    reg        stable;
    reg [7:0]  run_start, run_length;
    reg [1:0]  run_pattern;
    reg [7:0]  best_start, best_length;
    reg [3:0]  bad_run;
    reg [6:0]  remaining [0:LANES];

    wire [1:0] pair = {frame_fall, frame_rise};
    wire       pair_good = (pair == first_pair) && (frame_rise != frame_fall);

    // run of equal stable patterns ending at this tap
    wire       extend = stable && run_length != 0 && first_pair == run_pattern;
    wire [7:0] next_length = extend ? run_length + 8'd1 : (stable ? 8'd1 : 8'd0);
    wire [7:0] next_start = extend ? run_start : {1'b0, tap};

    reg  [7:0] centre;
    reg        eye_open;

    integer i;

    function [6:0] trimmed(input [7:0] base, input [TRIM_BITS-1:0] offset);
        reg signed [9:0] sum;
        begin
            sum = $signed({2'b00, base}) + {{(10-TRIM_BITS){offset[TRIM_BITS-1]}}, offset};
            trimmed = sum < 0 ? 7'd0 : (sum > 127 ? 7'd127 : sum[6:0]);
        end
    endfunction

    // Every line starts from tap 0 and counts down its own distance to its target, so no step
    // count is shared across the lanes and each test stays next to its line.
    reg  [LANES:0] below;
    reg            all_placed;

    // A flag seen while a line is moved means a wrong direction sense. It is registered per lane
    // and gathered a cycle later, to keep the or of nine lanes off the flag's own path.
    reg            step_check, place_check;
    reg  [LANES:0] lane_fault;

    // the status counters count registered events, a cycle after the decision
    reg            scan_failed, frame_bad, aligned_now;

    // The scan and placing data is always written before it is read, so it has no reset, which
    // keeps the aligner's reset net to its control and status flip-flops. The comparison of a
    // new run with the best one is prepared during the samples of its tap.
    reg            run_reaches, longer;
    integer        k;

    always @(posedge clk) begin
        run_reaches <= run_length >= best_length;
        for (k = 0; k <= LANES; k = k + 1)
            below[k] <= remaining[k] != 0;
        all_placed <= below == 0;

        case (state)
            S_RECORD: begin
                run_start <= next_start;
                longer <= extend ? run_reaches : stable && best_length == 0;
            end
            S_BEST:
                if (longer)
                    best_start <= run_start;
            S_CENTRE:
                centre <= best_start + (best_length >> 1);
            S_CHOOSE: begin
                remaining[FRAME] <= centre[6:0];
                for (k = 0; k < LANES; k = k + 1)
                    remaining[k] <= trimmed(centre, trim[k*TRIM_BITS +: TRIM_BITS]);
            end
            S_PLACE:
                for (k = 0; k <= LANES; k = k + 1)
                    if (timer[1:0] == 3 && remaining[k] != 0)
                        remaining[k] <= remaining[k] - 1'b1;
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_LOAD;
            timer <= 0;
            tap <= 0;
            loadn <= 1'b1;
            move <= 0;
            slip <= 1'b0;
            aligned <= 1'b0;
            first_pair <= 2'b00;
            stable <= 1'b0;
            run_length <= 0;
            run_pattern <= 2'b00;
            best_length <= 0;
            eye_open <= 1'b0;
            bad_run <= 0;
            frame_tap <= 0;
            eye_width <= 0;
            frame_errors <= 0;
            align_count <= 0;
            scan_failures <= 0;
            direction_fault <= 1'b0;
            step_check <= 1'b0;
            place_check <= 1'b0;
            lane_fault <= 0;
            scan_failed <= 1'b0;
            frame_bad <= 1'b0;
            aligned_now <= 1'b0;
        end else begin
            move <= 0;
            loadn <= 1'b1;
            timer <= timer + 1'b1;

            // direction check, in the first cycle of a scan step and the second of a placing step
            step_check <= state == S_BEST && tap != 7'd127;
            place_check <= state == S_PLACE && timer[1:0] == 0;
            for (i = 0; i <= LANES; i = i + 1)
                lane_fault[i] <= cflag[i] && (place_check && below[i] || step_check && i == FRAME);
            if (lane_fault != 0)
                direction_fault <= 1'b1;

            // status counts
            scan_failed <= 1'b0;
            frame_bad <= 1'b0;
            aligned_now <= 1'b0;
            if (scan_failed)
                scan_failures <= scan_failures + (scan_failures != 8'hff);
            if (frame_bad)
                frame_errors <= frame_errors + (frame_errors != 16'hffff);
            if (aligned_now)
                align_count <= align_count + 1'b1;

            case (state)
                // every line back to tap 0
                S_LOAD: begin
                    aligned <= 1'b0;
                    loadn <= 1'b0;
                    tap <= 0;
                    run_length <= 0;
                    best_length <= 0;
                    if (timer == 3) begin
                        timer <= 0;
                        state <= S_SETTLE;
                    end
                end

                // scan of the frame lane
                S_SETTLE:
                    if (timer == SETTLE - 1) begin
                        timer <= 0;
                        first_pair <= pair;
                        stable <= frame_rise != frame_fall;
                        state <= S_SAMPLE;
                    end

                S_SAMPLE: begin
                    if (!pair_good)
                        stable <= 1'b0;
                    if (timer == SAMPLES - 1)
                        state <= S_RECORD;
                end

                S_RECORD: begin
                    run_length <= next_length;
                    run_pattern <= first_pair;
                    state <= S_BEST;
                end

                S_BEST: begin
                    if (longer)
                        best_length <= run_length;
                    timer <= 0;
                    state <= (tap == 7'd127) ? S_CENTRE : S_STEP;
                end

                S_CENTRE: begin
                    eye_open <= best_length >= MIN_EYE;
                    state <= S_CHOOSE;
                end

                S_STEP: begin
                    move[FRAME] <= timer < 2;
                    if (timer == 3) begin
                        timer <= 0;
                        tap <= tap + 1'b1;
                        state <= S_SETTLE;
                    end
                end

                // centre of the longest eye, plus the trim of each data lane
                S_CHOOSE: begin
                    timer <= 0;
                    if (!eye_open) begin
                        scan_failed <= 1'b1;
                        state <= S_LOAD;
                    end else begin
                        frame_tap <= centre[6:0];
                        eye_width <= best_length;
                        state <= S_RELOAD;
                    end
                end

                S_RELOAD: begin
                    loadn <= 1'b0;
                    if (timer == 3) begin
                        timer <= 0;
                        state <= S_PLACE;
                    end
                end

                // One tap per four cycles. below is registered in the first cycle of a step and read
                // after it, and all_placed a cycle later again.
                S_PLACE: begin
                    for (i = 0; i <= LANES; i = i + 1)
                        if (below[i])
                            move[i] <= timer[1:0] == 1 || timer[1:0] == 2;
                    if (timer[1:0] == 2 && all_placed) begin
                        timer <= 0;
                        state <= S_LOCK;
                    end
                end

                // word boundary from the frame pattern
                S_LOCK:
                    if (timer == SETTLE - 1) begin
                        timer <= 0;
                        if (pair == 2'b01) begin
                            slip <= 1'b0;
                            state <= S_RUN;
                        end else if (pair == 2'b10) begin
                            slip <= 1'b1;
                            state <= S_RUN;
                        end else begin
                            scan_failed <= 1'b1;
                            state <= S_LOAD;
                        end
                        bad_run <= 0;
                    end

                // frame check while running
                S_RUN: begin
                    if (!aligned)
                        aligned_now <= 1'b1;
                    aligned <= 1'b1;
                    if (frame_even && !frame_odd)
                        bad_run <= 0;
                    else begin
                        frame_bad <= 1'b1;
                        bad_run <= bad_run + 1'b1;
                    end
                    if (realign || bad_run == LOSS_LIMIT - 1) begin
                        timer <= 0;
                        aligned <= 1'b0;
                        state <= S_LOAD;
                    end
                end

                default:
                    state <= S_LOAD;
            endcase
        end
    end

endmodule
