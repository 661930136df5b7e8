`include "frb_config.vh"

module normalize (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  norm_shift,

    input  wire        spec_valid,
    output wire        spec_credit,
    input  wire [7:0]  spec_k,
    input  wire [31:0] spec_ia,
    input  wire [31:0] spec_ib,
    input  wire [31:0] spec_j,
    input  wire        spec_valid_a,
    input  wire        spec_valid_b,

    output wire        norm_valid,
    input  wire        norm_credit,
    output wire [7:0]  norm_k,
    output wire [7:0]  norm_x,
    output wire [31:0] norm_j,
    output wire        norm_degraded,
    output wire        norm_warm,

    output reg         mode_valid,
    output reg  [31:0] mode_j,
    output reg  [1:0]  mode,
    output reg         mode_warm,
    output reg  [4:0]  mode_shift,

    output wire [1:0]  status_frozen,
    output reg         status_measuring,
    output reg  [16:0] status_factor
);

    localparam [1:0] MODE_NONE = 2'd0, MODE_DUAL = 2'd1, MODE_A = 2'd2, MODE_B = 2'd3;
    localparam [2:0] IDLE = 3'd0, PASS = 3'd1, DRAIN = 3'd2, FINISH = 3'd3, MULTIPLY = 3'd4,
                     DIVIDE = 3'd5, SETTLE = 3'd6;
    // a root unit takes a job every 18 cycles. the reduced configuration takes a record
    // every third cycle and needs six units, the full one has about 100 cycles per record
    // and one unit.
    localparam UNITS = (`FRB_INT_LOG2 >= 14) ? 1 : 6;
    localparam OUT_LOG2 = (UNITS > 1) ? 5 : 4;
    localparam OUT_DEPTH = 1 << OUT_LOG2;

    // local reset copies
    wire control_rst, count_rst, pipe_rst, root_rst, output_rst;

    reset_copy u_control_rst (.clk(clk), .rst_in(rst), .rst(control_rst));
    reset_copy u_count_rst (.clk(clk), .rst_in(rst), .rst(count_rst));
    reset_copy u_pipe_rst (.clk(clk), .rst_in(rst), .rst(pipe_rst));
    reset_copy u_root_rst (.clk(clk), .rst_in(rst), .rst(root_rst));
    reset_copy u_output_rst (.clk(clk), .rst_in(rst), .rst(output_rst));

    // input queue. its credit end takes the unit's reset as it enters, like the power
    // unit's end, so that both leave reset on the same edge.
    wire         queue_valid, queue_pop;
    wire [105:0] queue_data;

    credit_rx #(.WIDTH(106), .DEPTH(8)) u_input (
        .clk(clk), .rst(rst),
        .in_valid(spec_valid),
        .in_data({spec_valid_b, spec_valid_a, spec_j, spec_ib, spec_ia, spec_k}),
        .credit(spec_credit),
        .out_valid(queue_valid), .out_ready(queue_pop), .out_data(queue_data)
    );

    // the queue head is registered before the pass control sees it
    wire        spec_take;
    reg         record_valid;
    reg  [7:0]  record_k;
    reg  [31:0] record_ia, record_ib, record_j;
    reg         record_valid_a, record_valid_b;
    reg         record_first, record_last;

    assign queue_pop = ~control_rst & queue_valid & (~record_valid | spec_take);

    always @(posedge clk) begin
        if (queue_pop) begin
            {record_valid_b, record_valid_a, record_j, record_ib, record_ia, record_k} <= queue_data;
            record_first <= queue_data[7:0] == 8'd0;
            record_last <= queue_data[7:0] == 8'd255;
        end
        if (control_rst)
            record_valid <= 1'b0;
        else
            record_valid <= queue_pop | (record_valid & ~spec_take);
    end

    // polarization state
    reg  [15:0] count_a, count_b;
    reg  [1:0]  frozen;
    reg  [4:0]  measured;
    reg         returning;
    reg         pending;
    reg         pending_pol;
    reg  [16:0] pending_factor;
    reg  [43:0] sum_returning, sum_surviving;
    reg  [39:0] mean_returning, mean_surviving;

    assign status_frozen = frozen;

    function [4:0] bit_length;
        input [15:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    // derived from the counts over two register stages, so a pass starts at least three
    // cycles after the counts change. the register value takes one stage more.
    reg  [4:0]  shift_in;
    reg  [4:0]  length_a, length_b;
    reg  [15:0] warm_level;
    reg  [4:0]  shift_now, shift_pass;
    reg  [15:0] count_a_q, count_b_q;
    reg  [4:0]  shift_a, shift_b;
    reg         warm_a, warm_b;
    reg         none_a, none_b;

    always @(posedge clk)
        shift_in <= norm_shift;

    // these follow the counts, which are reset, and settle long before a reset ends, so
    // they have no reset of their own
    always @(posedge clk) begin
        length_a <= bit_length(count_a);
        length_b <= bit_length(count_b);
        // the count saturates at 2^16 - 1, which is therefore the level of A = 16
        warm_level <= (shift_in >= 5'd16) ? 16'hffff : (16'd1 << shift_in[3:0]);
        shift_now <= shift_in;
        count_a_q <= count_a;
        count_b_q <= count_b;

        shift_a <= (shift_now < length_a) ? shift_now : length_a;
        shift_b <= (shift_now < length_b) ? shift_now : length_b;
        shift_pass <= shift_now;
        warm_a <= count_a_q >= warm_level;
        warm_b <= count_b_q >= warm_level;
        none_a <= count_a_q == 16'd0;
        none_b <= count_b_q == 16'd0;
    end

    // mode of the next integrated sample
    wire       both = record_valid_a & record_valid_b;
    wire       start_measure = both & (measured == 5'd0) & (frozen[0] != frozen[1]);
    wire       returning_next = start_measure ? frozen[1] : returning;
    wire       measure_mode = start_measure | (both & (measured != 5'd0));
    wire       measuring_next = both & ((measured != 5'd0) | frozen[returning_next]);
    wire       final_next = measuring_next & (measured == 5'd15);
    reg  [1:0] mode_next;
    reg  [1:0] refresh_next;

    always @(*) begin
        if (both) begin
            if (measure_mode) begin
                mode_next = returning_next ? MODE_A : MODE_B;
                refresh_next = returning_next ? 2'b01 : 2'b10;
            end else if (warm_a == warm_b) begin
                mode_next = MODE_DUAL;
                refresh_next = 2'b11;
            end else begin
                mode_next = warm_a ? MODE_A : MODE_B;
                refresh_next = 2'b11;
            end
        end else if (record_valid_a) begin
            mode_next = MODE_A;
            refresh_next = 2'b01;
        end else if (record_valid_b) begin
            mode_next = MODE_B;
            refresh_next = 2'b10;
        end else begin
            mode_next = MODE_NONE;
            refresh_next = 2'b00;
        end
    end

    wire warm_next = (mode_next == MODE_DUAL) ? (warm_a & warm_b) :
                     (mode_next == MODE_A) ? warm_a : warm_b;

    // settings of the current pass
    reg  [1:0]  pass_mode;
    reg  [1:0]  refresh;
    reg  [4:0]  shift [0:1];
    reg  [1:0]  empty;
    reg         measuring;
    reg         final_pass;
    reg         rescaling;
    reg         rescale_pol;
    reg  [16:0] factor;
    reg         pass_warm;
    reg  [31:0] pass_j;

    // control. the head of the queue is judged only by flags registered a cycle ahead:
    // idle, a pass that takes records or one that skips them, the record spacing and a
    // place in the output fifo.
    reg  [2:0]  state;
    reg  [5:0]  reserved;
    reg  [5:0]  work;
    reg  [4:0]  spacing;
    reg         idle, taking, skipping, spaced, room, busy, divide_last;
    wire        pipe_busy;
    wire        output_pop;

    wire decide = idle & record_valid & record_first;

    // the index of a pass is needed first at the output stage, so it is loaded a clock after
    // the decision from a kept copy; the decision itself enables about a hundred registers
    reg  [31:0] record_j_q;
    wire        pass_j_load;

    pipe_copy u_pass_j_load (.clk(clk), .d(decide), .q(pass_j_load));

    always @(posedge clk) begin
        record_j_q <= record_j;
        if (pass_j_load)
            pass_j <= record_j_q;
    end

    // the factor sits by the nine multipliers, far from the decision, so it is loaded a clock
    // later from a kept copy. a pass decides only with the pipeline empty, and its first record
    // reaches the multipliers several clocks after that, while pending_factor changes only
    // in DIVIDE
    wire factor_load;

    pipe_copy u_factor_load (.clk(clk), .d(decide & (mode_next != MODE_NONE)), .q(factor_load));

    always @(posedge clk)
        if (factor_load)
            factor <= pending_factor;

    wire stray = idle & record_valid & ~record_first;
    // room is formed by the output queue, far from the input; a copy a clock later is still
    // exact for every take it gates, because takes are at least three cycles apart, and only
    // later for the pops that free room
    wire room_near;

    pipe_copy u_room_near (.clk(clk), .d(room), .q(room_near));

    wire take = taking & spaced & room_near & record_valid;

    // record_valid stays low while the pass control is in reset, so nothing is taken then
    assign spec_take = stray | (skipping & record_valid) | take;

    wire accept_last = record_last & ((skipping & record_valid) | take);

    // gain ratio of a finished measurement
    reg  [71:0] product_n, product_d;
    reg  [31:0] multiplier_n, multiplier_d;
    reg  [72:0] remainder;
    reg  [16:0] quotient;
    reg  [71:0] divisor;
    reg         no_divisor, too_large;
    reg  [72:0] remainder_diff;
    wire [16:0] factor_next = no_divisor ? 17'h10000 : too_large ? 17'h1ffff :
                              (quotient[16:15] == 2'b00) ? 17'h08000 : quotient;
    // low multiplier bit first, adding at bit 32 and shifting right, so the adders are 41 bits
    wire [40:0] next_n = {1'b0, product_n[71:32]} +
                         (multiplier_n[0] ? {1'b0, mean_surviving} : 41'd0);
    wire [40:0] next_d = {1'b0, product_d[71:32]} +
                         (multiplier_d[0] ? {1'b0, mean_returning} : 41'd0);

    always @(posedge clk) begin
        if (control_rst) begin
            state <= IDLE;
            idle <= 1'b1;
            taking <= 1'b0;
            skipping <= 1'b0;
            busy <= 1'b0;
            divide_last <= 1'b0;
            frozen <= 2'b00;
            measured <= 5'd0;
            returning <= 1'b0;
            pending <= 1'b0;
            pass_mode <= MODE_NONE;
            mode_valid <= 1'b0;
            mode <= MODE_NONE;
            mode_warm <= 1'b0;
            status_measuring <= 1'b0;
            status_factor <= 17'd0;
        end else begin
            mode_valid <= 1'b0;
            status_measuring <= measured != 5'd0;
            busy <= pipe_busy;
            divide_last <= (state == DIVIDE) &
                           ((work == 6'd1 && (no_divisor || too_large)) || work == 6'd36);

            case (state)
                IDLE: if (decide) begin
                    state <= PASS;
                    idle <= 1'b0;
                    taking <= mode_next != MODE_NONE;
                    skipping <= mode_next == MODE_NONE;
                    pass_mode <= mode_next;
                    refresh <= refresh_next;
                    shift[0] <= shift_a;
                    shift[1] <= shift_b;
                    empty <= {none_b, none_a};
                    measuring <= measuring_next;
                    final_pass <= final_next;
                    pass_warm <= warm_next;
                    mode_valid <= 1'b1;
                    mode_j <= record_j;
                    mode <= mode_next;
                    mode_warm <= warm_next;
                    mode_shift <= shift_pass;

                    if (mode_next != MODE_NONE) begin
                        rescaling <= pending;
                        rescale_pol <= pending_pol;
                        pending <= 1'b0;
                    end

                    if (both) begin
                        returning <= returning_next;
                        if (measuring_next) begin
                            measured <= final_next ? 5'd0 : measured + 1'b1;
                            if (final_next)
                                frozen[returning_next] <= 1'b0;
                        end
                    end else if (record_valid_a | record_valid_b) begin
                        measured <= 5'd0;
                        frozen[record_valid_b] <= 1'b0;
                        if (record_valid_a ? warm_b : warm_a)
                            frozen[record_valid_a] <= 1'b1;
                    end
                end

                PASS: if (accept_last) begin
                    state <= skipping ? IDLE : DRAIN;
                    idle <= skipping;
                    taking <= 1'b0;
                    skipping <= 1'b0;
                end

                // busy is a cycle late, which is safe because no record enters in DRAIN
                DRAIN: if (!busy)
                    state <= FINISH;

                FINISH: begin
                    state <= final_pass ? MULTIPLY : SETTLE;
                    work <= 6'd0;
                end

                SETTLE: begin
                    work <= work + 1'b1;
                    if (work == 6'd1) begin
                        state <= IDLE;
                        idle <= 1'b1;
                    end
                end

                MULTIPLY: begin
                    work <= work + 1'b1;
                    if (work == 6'd32) begin
                        state <= DIVIDE;
                        work <= 6'd0;
                    end
                end

                DIVIDE: begin
                    work <= work + 1'b1;
                    if (divide_last) begin
                        pending_factor <= factor_next;
                        status_factor <= factor_next;
                        pending <= 1'b1;
                        pending_pol <= returning;
                        state <= IDLE;
                        idle <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                    idle <= 1'b1;
                end
            endcase
        end
    end

    // update counts, saturating, once per pass
    reg grow_a, grow_b;

    always @(posedge clk) begin
        if (count_rst) begin
            grow_a <= 1'b0;
            grow_b <= 1'b0;
            count_a <= 16'd0;
            count_b <= 16'd0;
        end else begin
            grow_a <= (state == DRAIN) & ~busy & refresh[0] & (count_a != 16'hffff);
            grow_b <= (state == DRAIN) & ~busy & refresh[1] & (count_b != 16'hffff);
            if (grow_a)
                count_a <= count_a + 1'b1;
            if (grow_b)
                count_b <= count_b + 1'b1;
        end
    end

    // gain ratio, products and quotient one bit per cycle. each strobe has a copy for every
    // group of about 70 registers.
    reg         divide_subtract;
    wire [2:0]  multiply_load, multiply_step, divide_load;
    wire [1:0]  divide_step;
    genvar      copy;

    for (copy = 0; copy < 3; copy = copy + 1) begin : g_ratio_strobe
        pipe_copy u_multiply_load (.clk(clk), .d((state == FINISH) & final_pass), .q(multiply_load[copy]));
        pipe_copy u_multiply_step (.clk(clk), .d((state == MULTIPLY) & (work < 6'd32)),
                                   .q(multiply_step[copy]));
        pipe_copy u_divide_load (.clk(clk), .d((state == MULTIPLY) & (work == 6'd32)), .q(divide_load[copy]));
    end

    // each quotient bit takes two cycles, the subtraction and the choice
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_divide_step
        pipe_copy u_divide_step (.clk(clk), .d((state == DIVIDE) & ~work[0] & (work != 6'd0) & (work <= 6'd34)),
                                 .q(divide_step[copy]));
    end

    always @(posedge clk) begin
        divide_subtract <= (state == DIVIDE) & work[0] & (work <= 6'd33);
        if (divide_subtract)
            remainder_diff <= remainder - {1'b0, divisor};

        if (multiply_load[0])
            product_n <= 72'd0;
        else if (multiply_step[0])
            product_n <= {next_n, product_n[31:1]};

        if (multiply_load[1])
            product_d <= 72'd0;
        else if (multiply_step[1])
            product_d <= {next_d, product_d[31:1]};

        if (multiply_load[2]) begin
            multiplier_n <= sum_returning[43:12];
            multiplier_d <= sum_surviving[43:12];
        end else if (multiply_step[2]) begin
            multiplier_n <= {1'b0, multiplier_n[31:1]};
            multiplier_d <= {1'b0, multiplier_d[31:1]};
        end

        if (divide_load[0])
            remainder <= {1'b0, product_n};
        else if (divide_step[0])
            remainder <= {remainder_diff[72] ? remainder[71:0] : remainder_diff[71:0], 1'b0};

        if (divide_load[1])
            divisor <= product_d;

        if (divide_load[2]) begin
            quotient <= 17'd0;
            no_divisor <= product_d == 72'd0;
            too_large <= {1'b0, product_n} >= {product_d, 1'b0};
        end else if (divide_step[1]) begin
            quotient <= {quotient[15:0], ~remainder_diff[72]};
        end
    end

    // statistics RAM, {V, M} at address {k, pol}
    reg  [87:0] stats_ram [0:511];
    reg  [87:0] stats_q;
    wire [8:0]  stats_addr;
    reg         write_en;
    reg  [8:0]  write_addr;
    reg  [87:0] write_data;

    always @(posedge clk) begin
        stats_q <= stats_ram[stats_addr];
        if (write_en)
            stats_ram[write_addr] <= write_data;
    end

    // measured sums
    wire [31:0] sum_power;
    wire        statistics_written;

    // the sums are cleared a cycle after the start of a pass, before the first beat adds to
    // them, and each sum has its own registered clear and add
    wire [1:0]  measure_clear, pass_clear;
    wire        add_returning, add_surviving;

    for (copy = 0; copy < 2; copy = copy + 1) begin : g_sum_clear
        pipe_copy u_measure_clear (.clk(clk), .d(decide & start_measure), .q(measure_clear[copy]));
        pipe_copy u_pass_clear (.clk(clk), .d(decide), .q(pass_clear[copy]));
    end

    always @(posedge clk) begin
        if (measure_clear[0])
            sum_returning <= 44'd0;
        else if (add_returning)
            sum_returning <= sum_returning + {12'd0, sum_power};

        if (measure_clear[1])
            sum_surviving <= 44'd0;
        else if (add_surviving)
            sum_surviving <= sum_surviving + {12'd0, sum_power};

        if (pass_clear[0])
            mean_returning <= 40'd0;
        else if (statistics_written & final_pass & (write_addr[0] == returning))
            mean_returning <= mean_returning + {8'd0, write_data[39:8]};

        if (pass_clear[1])
            mean_surviving <= 40'd0;
        else if (statistics_written & final_pass & (write_addr[0] != returning))
            mean_surviving <= mean_surviving + {8'd0, write_data[39:8]};
    end

    // the range test looks at the top bits only, to keep it off the carry chain
    function signed [23:0] sat24;
        input signed [34:0] value;
        begin
            if (value[34:23] == {12{value[34]}})
                sat24 = value[23:0];
            else
                sat24 = value[34] ? 24'sh800000 : 24'sh7fffff;
        end
    endfunction

    // gain of each output and its channel, observed by the testbench
    reg  [17:0] pick_gain;
    reg         out_valid_1;
    reg  [7:0]  out_k_1;

    wire        result_valid;
    wire [49:0] result_entry;

    // record spacing, so that the root units take the outputs in turn. spaced is high
    // while spacing is 0.
    localparam [4:0] SPACING = 18 / UNITS - 1;

    always @(posedge clk) begin
        if (pipe_rst) begin
            spacing <= 5'd0;
            spaced <= 1'b1;
        end else if (take) begin
            spacing <= SPACING;
            spaced <= 1'b0;
        end else begin
            if (spacing != 5'd0)
                spacing <= spacing - 1'b1;
            spaced <= spacing <= 5'd1;
        end
    end

    // beats: every taken record becomes an A beat and, one cycle later, a B beat
    reg         second;
    reg  [7:0]  hold_k;
    reg  [31:0] hold_ib;

    always @(posedge clk) begin
        if (pipe_rst)
            second <= 1'b0;
        else
            second <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            hold_k <= record_k;
            hold_ib <= record_ib;
        end
    end

    wire        beat_0 = take | second;
    wire        pol_0 = second;
    wire [7:0]  k_0 = second ? hold_k : record_k;
    wire [31:0] power_0 = second ? hold_ib : record_ia;

    pipe_copy u_add_returning (.clk(clk), .d(beat_0 & measuring & (pol_0 == returning)), .q(add_returning));
    pipe_copy u_add_surviving (.clk(clk), .d(beat_0 & measuring & (pol_0 != returning)), .q(add_surviving));

    // beat pipeline
    localparam LAST = 18;

    reg  [LAST:1] valid;
    reg         pol [1:LAST];
    reg  [7:0]  k_1, k_7, k_8, k_9, k_17;
    reg  [31:0] power_1, power_7, power_8, power_9, power_17;

    integer stage;

    // long pass-through delays are lines in distributed RAM, to save flip-flops. a line is
    // written every cycle and read D - 1 entries behind the write, with a register after
    // the read, so it delays by exactly D cycles only because the beat pipeline never stalls.
    // one pointer copy for each line
    reg  [3:0]  line_write;
    wire [3:0]  line_next = pipe_rst ? 4'd0 : line_write + 1'b1;
    wire [3:0]  early_write, late_write, held_write, mean_write_at, mean_new_write;

    always @(posedge clk)
        line_write <= line_next;

    pipe_copy #(.WIDTH(4)) u_early_write (.clk(clk), .d(line_next), .q(early_write));
    pipe_copy #(.WIDTH(4)) u_late_write (.clk(clk), .d(line_next), .q(late_write));
    pipe_copy #(.WIDTH(4)) u_held_write (.clk(clk), .d(line_next), .q(held_write));
    pipe_copy #(.WIDTH(4)) u_mean_write (.clk(clk), .d(line_next), .q(mean_write_at));
    pipe_copy #(.WIDTH(4)) u_mean_new_write (.clk(clk), .d(line_next), .q(mean_new_write));

    reg  [39:0] early_line [0:15];
    reg  [39:0] late_line [0:15];

    always @(posedge clk) begin
        early_line[early_write] <= {k_1, power_1};
        {k_7, power_7} <= early_line[early_write - 4'd5];
        k_8 <= k_7;
        power_8 <= power_7;
        k_9 <= k_8;
        power_9 <= power_8;
        late_line[late_write] <= {k_9, power_9};
        {k_17, power_17} <= late_line[late_write - 4'd7];
    end

    always @(posedge clk) begin
        if (pipe_rst)
            valid <= {LAST{1'b0}};
        else
            valid <= {valid[LAST-1:1], beat_0};
    end

    always @(posedge clk) begin
        pol[1] <= pol_0;
        k_1 <= k_0;
        power_1 <= power_0;
        for (stage = 2; stage <= LAST; stage = stage + 1)
            pol[stage] <= pol[stage-1];
    end

    assign pipe_busy = beat_0 | (|valid) | write_en;
    assign sum_power = power_1;
    assign stats_addr = {k_0, pol_0};
    assign statistics_written = valid[LAST];

    // stages 2 and 3: statistics as stored, zero before the first update
    reg  [87:0] stats_2;
    reg  [39:0] mean_3;
    reg  [47:0] var_3;
    reg         rescale_3;

    // the pass settings do not change while a beat is in the pipeline, so the zero test
    // can be taken a stage early, once for M and once for V
    wire        zero_mean_2, zero_var_2;

    pipe_copy u_zero_mean (.clk(clk), .d(empty[pol[1]]), .q(zero_mean_2));
    pipe_copy u_zero_var (.clk(clk), .d(empty[pol[1]]), .q(zero_var_2));

    wire [39:0] mean_2 = zero_mean_2 ? 40'd0 : stats_2[39:0];
    wire [47:0] var_2 = zero_var_2 ? 48'd0 : stats_2[87:40];

    always @(posedge clk) begin
        stats_2 <= stats_q;
        mean_3 <= mean_2;
        var_3 <= var_2;
        rescale_3 <= rescaling & (pol[2] == rescale_pol);
    end

    // stages 4 to 9, rescale in 17-bit pieces. a multiplier takes the value that its stage
    // register takes, so its product is there one stage later.
    reg  [39:0] mean_7;
    reg  [47:0] var_7;
    reg  [87:0] held_line [0:15];
    reg         rescale_4, rescale_5, rescale_6, rescale_7;
    wire [35:0] mean_part_4 [0:2];
    wire [35:0] var_part_4 [0:2];
    reg  [56:0] mean_c_5;
    reg  [39:0] mean_r_6, mean_r_7;
    wire [35:0] var_part_7 [0:2];
    reg  [39:0] mean_8;
    reg  signed [33:0] error_wide_8;
    wire [39:0] mean_7_pick = rescale_7 ? mean_r_7 : mean_7;
    reg  [47:0] var_8;
    reg         rescale_8;
    reg  [64:0] var_c_5;
    reg  [65:0] var_cc_8;

    norm_mult mean_mult_0 (.clk(clk), .a({1'b0, mean_2[16:0]}), .b({1'b0, factor}), .p(mean_part_4[0]));
    norm_mult mean_mult_1 (.clk(clk), .a({1'b0, mean_2[33:17]}), .b({1'b0, factor}), .p(mean_part_4[1]));
    norm_mult mean_mult_2 (.clk(clk), .a({12'd0, mean_2[39:34]}), .b({1'b0, factor}), .p(mean_part_4[2]));
    norm_mult var_mult_0 (.clk(clk), .a({1'b0, var_2[16:0]}), .b({1'b0, factor}), .p(var_part_4[0]));
    norm_mult var_mult_1 (.clk(clk), .a({1'b0, var_2[33:17]}), .b({1'b0, factor}), .p(var_part_4[1]));
    norm_mult var_mult_2 (.clk(clk), .a({4'd0, var_2[47:34]}), .b({1'b0, factor}), .p(var_part_4[2]));
    // the second V product takes the registered sum of the first, so its product is there
    // two stages after that sum
    norm_mult again_mult_0 (.clk(clk), .a({1'b0, var_c_5[32:16]}), .b({1'b0, factor}), .p(var_part_7[0]));
    norm_mult again_mult_1 (.clk(clk), .a({1'b0, var_c_5[49:33]}), .b({1'b0, factor}), .p(var_part_7[1]));
    norm_mult again_mult_2 (.clk(clk), .a({3'd0, var_c_5[64:50]}), .b({1'b0, factor}), .p(var_part_7[2]));

    always @(posedge clk) begin
        held_line[held_write] <= {var_3, mean_3};
        {var_7, mean_7} <= held_line[held_write - 4'd3];

        rescale_4 <= rescale_3;

        rescale_5 <= rescale_4;
        mean_c_5 <= {23'd0, mean_part_4[0][33:0]} + {6'd0, mean_part_4[1][33:0], 17'd0} +
                    {mean_part_4[2][22:0], 34'd0};
        var_c_5 <= {31'd0, var_part_4[0][33:0]} + {14'd0, var_part_4[1][33:0], 17'd0} +
                   {var_part_4[2][30:0], 34'd0};

        rescale_6 <= rescale_5;
        mean_r_6 <= mean_c_5[56] ? {40{1'b1}} : mean_c_5[55:16];

        rescale_7 <= rescale_6;
        mean_r_7 <= mean_r_6;

        mean_8 <= mean_7_pick;
        // the whole difference is formed here, so stage 9 only tests its top bits
        error_wide_8 <= $signed({2'b0, power_7}) - $signed({2'b0, mean_7_pick[39:8]});
        var_8 <= var_7;
        rescale_8 <= rescale_7;
        var_cc_8 <= {32'd0, var_part_7[0][33:0]} + {15'd0, var_part_7[1][33:0], 17'd0} +
                    {var_part_7[2][31:0], 34'd0};
    end

    // stage 9

    reg  [39:0] mean_9;
    reg  [47:0] var_9;
    reg  signed [23:0] error_9;
    reg  signed [40:0] mean_step_9;

    always @(posedge clk) begin
        mean_9 <= mean_8;
        var_9 <= !rescale_8 ? var_8 :
                 (var_cc_8[65:64] != 2'd0) ? {48{1'b1}} : var_cc_8[63:16];
        error_9 <= sat24({error_wide_8[33], error_wide_8});
        mean_step_9 <= $signed({1'b0, power_8, 8'd0}) - $signed({1'b0, mean_8});
    end

    // stages 10 and 11: output of the channel, formed on the B beat with the held A beat
    reg  [31:0] power_a;
    reg  [39:0] mean_a;
    reg  [47:0] var_a;
    reg  signed [23:0] error_a;
    reg         out_10, out_11;
    reg  [7:0]  out_k_10, out_k_11;
    reg  [32:0] power_sum_10;
    reg  [40:0] mean_sum_10;
    reg  signed [23:0] error_a_10, error_b_10;
    reg  [48:0] variance_10;
    reg  [49:0] root_in_11;
    reg  [51:0] root_in3_11;
    reg         first_11, first_12;
    reg  signed [34:0] dual_11;
    reg  signed [23:0] error_a_11, error_b_11, deviation_12;
    reg         out_12;
    reg  [7:0]  out_k_12;
    reg  [49:0] root_in_12;
    reg  [51:0] root_in3_12;
    wire [2:0]  hold_a;
    wire [1:0]  output_mode_10, output_mode_high, output_mode_12;


    for (copy = 0; copy < 3; copy = copy + 1) begin : g_hold_a
        pipe_copy u_hold_a (.clk(clk), .d(valid[8] & ~pol[8]), .q(hold_a[copy]));
    end

    // copies of the pass mode, a cycle late, which the pipeline allows because it is empty
    // whenever the mode changes
    pipe_copy #(.WIDTH(2)) u_output_mode_10 (.clk(clk), .d(pass_mode), .q(output_mode_10));
    pipe_copy #(.WIDTH(2)) u_output_mode_high (.clk(clk), .d(pass_mode), .q(output_mode_high));
    pipe_copy #(.WIDTH(2)) u_output_mode_12 (.clk(clk), .d(pass_mode), .q(output_mode_12));

    wire [48:0] variance_sum = {1'b0, var_a} + {1'b0, var_9};
    wire        variance_zero = variance_10 == 49'd0;
    wire signed [34:0] dual_wide = $signed({2'b0, power_sum_10}) - $signed({2'b0, mean_sum_10[40:8]});

    always @(posedge clk) begin
        if (hold_a[0]) begin
            power_a <= power_9;
            error_a <= error_9;
        end
        if (hold_a[1])
            mean_a <= mean_9;
        if (hold_a[2])
            var_a <= var_9;

        out_10 <= valid[9] & pol[9];
        out_k_10 <= k_9;
        power_sum_10 <= {1'b0, power_a} + {1'b0, power_9};
        mean_sum_10 <= {1'b0, mean_a} + {1'b0, mean_9};
        error_a_10 <= error_a;
        error_b_10 <= error_9;
        case (output_mode_10)
            MODE_A: variance_10[24:0] <= var_a[24:0];
            MODE_B: variance_10[24:0] <= var_9[24:0];
            default: variance_10[24:0] <= variance_sum[24:0];
        endcase
        case (output_mode_high)
            MODE_A: variance_10[48:25] <= {1'b0, var_a[47:25]};
            MODE_B: variance_10[48:25] <= {1'b0, var_9[47:25]};
            default: variance_10[48:25] <= variance_sum[48:25];
        endcase

        out_11 <= out_10;
        out_k_11 <= out_k_10;
        // max(V, 1) and 3 max(V, 1) change only their low bits when V is 0
        root_in_11 <= {1'b0, variance_10[48:1], variance_10[0] | variance_zero};
        root_in3_11 <= ({2'b0, variance_10, 1'b0} + {3'b0, variance_10}) | {50'd0, {2{variance_zero}}};
        first_11 <= variance_10 <= 49'h40000;
        dual_11 <= dual_wide;
        error_a_11 <= error_a_10;
        error_b_11 <= error_b_10;

        out_12 <= out_11;
        out_k_12 <= out_k_11;
        root_in_12 <= root_in_11;
        root_in3_12 <= root_in3_11;
        first_12 <= first_11;
        case (output_mode_12)
            MODE_A: deviation_12 <= error_a_11;
            MODE_B: deviation_12 <= error_b_11;
            default: deviation_12 <= sat24(dual_11);
        endcase
    end

    // stages 10 to 17: update
    reg  [39:0] mean_10, mean_17;
    reg  [39:0] mean_line [0:15];
    reg  [39:0] mean_new_line [0:15];
    reg  [47:0] var_10, var_11, var_12, var_13, var_14, var_15, var_16, var_17;
    reg  signed [40:0] mean_shifted_10;
    reg  [23:0] magnitude_10;
    wire [35:0] square_part_12 [0:2];
    reg  [33:0] square_low_13;
    reg  [23:0] square_cross_13;
    reg  [12:0] square_high_13;
    reg  [46:0] square_14;
    reg  [39:0] mean_new_11, mean_new_17;
    reg  signed [48:0] var_step_15;
    reg  signed [48:0] var_shifted_16;
    reg  [47:0] var_new_17;

    reg  [4:0]  shift_9, shift_15;

    // e^2 from |e| = 2^17 h + l
    norm_mult square_mult_0 (.clk(clk), .a({1'b0, magnitude_10[16:0]}), .b({1'b0, magnitude_10[16:0]}),
                             .p(square_part_12[0]));
    norm_mult square_mult_1 (.clk(clk), .a({11'd0, magnitude_10[23:17]}), .b({1'b0, magnitude_10[16:0]}),
                             .p(square_part_12[1]));
    norm_mult square_mult_2 (.clk(clk), .a({11'd0, magnitude_10[23:17]}), .b({11'd0, magnitude_10[23:17]}),
                             .p(square_part_12[2]));

    always @(posedge clk) begin
        shift_9 <= shift[pol[8]];
        shift_15 <= shift[pol[14]];

        mean_10 <= mean_9;
        var_10 <= var_9;
        mean_shifted_10 <= mean_step_9 >>> shift_9;
        magnitude_10 <= error_9[23] ? 24'd0 - error_9 : error_9;
        mean_line[mean_write_at] <= mean_10;
        mean_17 <= mean_line[mean_write_at - 4'd6];

        var_11 <= var_10;
        mean_new_11 <= mean_10 + mean_shifted_10[39:0];
        mean_new_line[mean_new_write] <= mean_new_11;
        mean_new_17 <= mean_new_line[mean_new_write - 4'd5];

        var_12 <= var_11;

        var_13 <= var_12;
        square_low_13 <= square_part_12[0][33:0];
        square_cross_13 <= square_part_12[1][23:0];
        square_high_13 <= square_part_12[2][12:0];

        var_14 <= var_13;
        square_14 <= {13'd0, square_low_13} + {5'd0, square_cross_13, 18'd0} + {square_high_13, 34'd0};

        var_15 <= var_14;
        var_step_15 <= $signed({2'b0, square_14}) - $signed({1'b0, var_14});

        var_16 <= var_15;
        var_shifted_16 <= var_step_15 >>> shift_15;

        var_17 <= var_16;
        var_new_17 <= var_16 + var_shifted_16[47:0];
    end

    // write back
    // the write-back choice is taken a stage early, once for M and once for V
    wire [1:0]  fresh_17, first_17;

    pipe_copy #(.WIDTH(2)) u_fresh (.clk(clk), .d({2{refresh[pol[16]]}}), .q(fresh_17));
    pipe_copy #(.WIDTH(2)) u_first (.clk(clk), .d({2{empty[pol[16]]}}), .q(first_17));

    wire [39:0] mean_write = !fresh_17[0] ? mean_17 : first_17[0] ? {power_17, 8'd0} : mean_new_17;
    wire [47:0] var_write = !fresh_17[1] ? var_17 : first_17[1] ? 48'd0 : var_new_17;

    always @(posedge clk) begin
        if (pipe_rst)
            write_en <= 1'b0;
        else
            write_en <= valid[17];
    end

    always @(posedge clk) begin
        write_addr <= {k_17, pol[17]};
        write_data <= {var_write, mean_write};
    end
    // inverse square root. with r = (2^52 - g^2 W) / 4^i and T = (2 g / 2^i + 1) W, bit i
    // of g is set when r >= T. a step takes two cycles and every unit keeps two jobs in
    // flight, one in each half, so a unit takes a job every 18 cycles.
    reg  [49:0] root_in_13;
    reg  [51:0] root_in3_13;
    reg  [17:0] gain_13;
    reg  [52:0] rest_13, term_13;
    reg  [66:0] job_13;
    reg         start_13;
    reg  [2:0]  next_unit;
    reg  [UNITS-1:0] chosen;
    wire [2:0]  next_unit_next = !start_13 ? next_unit :
                                 (next_unit == UNITS - 1) ? 3'd0 : next_unit + 1'b1;
    wire [UNITS-1:0] unit_first = 1;
    wire [UNITS-1:0] chosen_next = {UNITS{out_12}} & (unit_first << next_unit_next);

    // held until the next output, so a unit may take the job a cycle late. out_12 has a
    // copy for each group of job registers.
    wire [4:0]  job_enable;

    for (copy = 0; copy < 5; copy = copy + 1) begin : g_job_enable
        pipe_copy u_job_enable (.clk(clk), .d(out_11), .q(job_enable[copy]));
    end

    always @(posedge clk) begin
        // bit 17 is decided here for every unit: r = 2^18 and T = W
        if (job_enable[0]) begin
            root_in_13 <= root_in_12;
            gain_13 <= {first_12, 17'd0};
        end
        if (job_enable[1])
            rest_13 <= first_12 ? {32'd0, 19'h40000 - root_in_12[18:0], 2'b0} : {33'd1, 20'd0};
        if (job_enable[2])
            term_13 <= first_12 ? {32'd0, {root_in_12[18:0], 2'b0} + root_in_12[20:0]} :
                                  {3'd0, root_in_12};
        if (job_enable[3])
            root_in3_13 <= root_in3_12;
        if (job_enable[4])
            job_13 <= {pass_warm, output_mode_12 != MODE_DUAL, pass_j, out_k_12, deviation_12[23],
                       deviation_12[23] ? 24'd0 - deviation_12 : deviation_12};
    end

    always @(posedge clk) begin
        if (root_rst) begin
            start_13 <= 1'b0;
            next_unit <= 3'd0;
            chosen <= {UNITS{1'b0}};
        end else begin
            start_13 <= out_12;
            next_unit <= next_unit_next;
            chosen <= chosen_next;
        end
    end

    wire [UNITS-1:0]  unit_done;
    wire [17:0]       unit_gain [0:UNITS-1];
    wire [66:0]       unit_job [0:UNITS-1];

    genvar u;
    for (u = 0; u < UNITS; u = u + 1) begin : g_unit
        // head: the job before its subtraction
        reg         head_busy;
        reg  [52:0] head_rest, head_term;
        reg  [49:0] head_w;
        reg  [51:0] head_w3;
        reg  [17:0] head_gain;
        reg  [4:0]  head_index;
        reg  [66:0] head_job;

        // tail: the job after its subtraction
        reg         tail_busy;
        reg  [53:0] tail_diff;
        reg  [52:0] tail_up, tail_down;
        reg  [50:0] tail_rest;
        reg  [49:0] tail_w;
        reg  [51:0] tail_w3;
        reg  [17:0] tail_gain;
        reg  [4:0]  tail_index;
        reg  [66:0] tail_job;

        reg         load;
        wire [4:0]  head_load;
        wire [1:0]  finished;
        reg         done;
        reg  [17:0] done_gain;
        reg  [66:0] done_job;

        // the load decision is registered, because it selects every head register
        reg         tail_free;
        wire        tail_free_next = ~head_busy | (head_index == 5'd0);
        // the sign of the subtraction is kept twice, for the rest and gain and for the term
        wire [53:0] difference = {1'b0, head_rest} - {1'b0, head_term};
        wire [1:0]  refused;
        wire        accept = ~refused[0];
        wire [17:0] gain_bit = {17'd0, accept} << tail_index;
        wire        load_next = ~root_rst & ((chosen_next[u] & tail_free_next) | (chosen[u] & ~tail_free));
        wire        done_next = ~root_rst & tail_busy & (tail_index == 5'd0);

        always @(posedge clk) begin
            tail_diff <= difference;
            tail_up <= {head_term[51:0], 1'b0} + {1'b0, head_w3};
            tail_down <= {head_term[51:0], 1'b0} - {3'b0, head_w};
            tail_rest <= head_rest[50:0];
            tail_w <= head_w;
            tail_w3 <= head_w3;
            tail_gain <= head_gain;
            tail_index <= head_index;
            tail_job <= head_job;

            head_rest <= head_load[0] ? rest_13 : {accept ? tail_diff[50:0] : tail_rest, 2'b0};
            head_term <= head_load[1] ? term_13 : ~refused[1] ? tail_up : tail_down;
            head_w <= head_load[2] ? root_in_13 : tail_w;
            head_index <= head_load[2] ? 5'd16 : tail_index - 1'b1;
            head_w3 <= head_load[3] ? root_in3_13 : tail_w3;
            head_gain <= head_load[4] ? gain_13 : tail_gain | gain_bit;
            head_job <= head_load[4] ? job_13 : tail_job;

            done_gain <= tail_gain | gain_bit;
            done_job <= tail_job;
        end

        always @(posedge clk) begin
            if (root_rst) begin
                head_busy <= 1'b0;
                tail_busy <= 1'b0;
                tail_free <= 1'b1;
                load <= 1'b0;
                done <= 1'b0;
            end else begin
                tail_busy <= head_busy;
                tail_free <= tail_free_next;
                head_busy <= load | (tail_busy & (tail_index != 5'd0));
                load <= load_next;
                done <= done_next;
            end
        end

        // copies of load for the head registers and of done for the output selection
        for (copy = 0; copy < 5; copy = copy + 1) begin : g_head_load
            pipe_copy u_head_load (.clk(clk), .d(load_next), .q(head_load[copy]));
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : g_finished
            pipe_copy u_finished (.clk(clk), .d(done_next), .q(finished[copy]));
            pipe_copy u_refused (.clk(clk), .d(difference[53]), .q(refused[copy]));
        end

        wire [2:0] unused_diff = tail_diff[53:51];

        assign unit_done[u] = done;
        assign unit_gain[u] = {18{finished[0]}} & done_gain;
        assign unit_job[u] = {67{finished[1]}} & done_job;
    end

    // output value. the chosen gain and |d| are registered in front of their multipliers,
    // and the products behind them.
    reg         out_valid_2, out_valid_3, out_valid_4, out_valid_5, out_valid_6, out_valid_7;
    reg  [7:0]  out_k_2, out_k_3, out_k_4, out_k_5, out_k_6, out_k_7;
    reg  [31:0] out_j_1, out_j_2, out_j_3, out_j_4, out_j_5, out_j_6, out_j_7;
    reg  [1:0]  out_flags_1, out_flags_2, out_flags_3, out_flags_4, out_flags_5, out_flags_6,
                out_flags_7;
    reg         negative_1, negative_2, negative_3, negative_4, negative_5;
    reg  [17:0] gain_1;
    reg  [23:0] magnitude_1;
    wire [35:0] scaled_part_3 [0:1];
    reg  [34:0] scaled_low_4;
    reg  [24:0] scaled_high_4;
    reg  [41:0] scaled_5;
    reg  signed [42:0] signed_6;
    reg  [7:0]  out_x_7;
    integer select;

    // at most one unit finishes in a cycle, so the selection is an OR of the finished ones
    reg  [66:0] pick_job;

    always @(*) begin
        pick_gain = 18'd0;
        pick_job = 67'd0;
        for (select = 0; select < UNITS; select = select + 1) begin
            pick_gain = pick_gain | unit_gain[select];
            pick_job = pick_job | unit_job[select];
        end
    end

    norm_mult scaled_mult_0 (.clk(clk), .a({1'b0, magnitude_1[16:0]}), .b(gain_1), .p(scaled_part_3[0]));
    norm_mult scaled_mult_1 (.clk(clk), .a({11'd0, magnitude_1[23:17]}), .b(gain_1), .p(scaled_part_3[1]));

    wire signed [42:0] biased_6 = signed_6 + 43'sh10200000;
    wire signed [20:0] level_6 = biased_6[42:22];

    always @(posedge clk) begin
        {out_flags_1, out_j_1, out_k_1, negative_1, magnitude_1} <= pick_job[66:0];
        gain_1 <= pick_gain;

        {out_k_2, out_j_2, out_flags_2, negative_2} <= {out_k_1, out_j_1, out_flags_1, negative_1};
        {out_k_3, out_j_3, out_flags_3, negative_3} <= {out_k_2, out_j_2, out_flags_2, negative_2};
        {out_k_4, out_j_4, out_flags_4, negative_4} <= {out_k_3, out_j_3, out_flags_3, negative_3};
        scaled_low_4 <= scaled_part_3[0][34:0];
        scaled_high_4 <= scaled_part_3[1][24:0];

        {out_k_5, out_j_5, out_flags_5, negative_5} <= {out_k_4, out_j_4, out_flags_4, negative_4};
        scaled_5 <= {7'd0, scaled_low_4} + {scaled_high_4, 17'd0};

        {out_k_6, out_j_6, out_flags_6} <= {out_k_5, out_j_5, out_flags_5};
        signed_6 <= negative_5 ? -$signed({1'b0, scaled_5}) : $signed({1'b0, scaled_5});

        {out_k_7, out_j_7, out_flags_7} <= {out_k_6, out_j_6, out_flags_6};
        out_x_7 <= level_6[20] ? 8'd0 : (|level_6[19:8]) ? 8'd255 : level_6[7:0];
    end

    always @(posedge clk) begin
        if (root_rst) begin
            out_valid_1 <= 1'b0;
            out_valid_2 <= 1'b0;
            out_valid_3 <= 1'b0;
            out_valid_4 <= 1'b0;
            out_valid_5 <= 1'b0;
            out_valid_6 <= 1'b0;
            out_valid_7 <= 1'b0;
        end else begin
            out_valid_1 <= |unit_done;
            out_valid_2 <= out_valid_1;
            out_valid_3 <= out_valid_2;
            out_valid_4 <= out_valid_3;
            out_valid_5 <= out_valid_4;
            out_valid_6 <= out_valid_5;
            out_valid_7 <= out_valid_6;
        end
    end

    wire unused_bits = &{mean_c_5[15:0], var_c_5[15:0], var_cc_8[15:0], mean_sum_10[7:0],
                         mean_shifted_10[40], var_shifted_16[48], biased_6[21:0],
                         mean_part_4[0][35:34], mean_part_4[1][35:34], mean_part_4[2][35:23],
                         var_part_4[0][35:34], var_part_4[1][35:34], var_part_4[2][35:31],
                         var_part_7[0][35:34], var_part_7[1][35:34], var_part_7[2][35:32],
                         square_part_12[0][35:34], square_part_12[1][35:24],
                         square_part_12[2][35:13], scaled_part_3[0][35], scaled_part_3[1][35:25]};

    assign result_valid = out_valid_7;
    assign result_entry = {out_flags_7, out_j_7, out_x_7, out_k_7};

    // output fifo, a record is taken only while its output has a place reserved
    reg  [49:0] out_ram [0:OUT_DEPTH-1];
    reg  [OUT_LOG2-1:0] out_write, out_read;
    reg  [5:0]  out_count;

    wire        out_ready;
    wire        out_valid = out_count != 6'd0;

    assign output_pop = out_valid & out_ready;

    always @(posedge clk) begin
        if (result_valid)
            out_ram[out_write] <= result_entry;
    end

    always @(posedge clk) begin
        if (output_rst) begin
            out_write <= {OUT_LOG2{1'b0}};
            out_read <= {OUT_LOG2{1'b0}};
            out_count <= 6'd0;
            reserved <= 6'd0;
            room <= 1'b1;
        end else begin
            if (result_valid)
                out_write <= out_write + 1'b1;
            if (output_pop)
                out_read <= out_read + 1'b1;
            out_count <= out_count + {5'd0, result_valid} - {5'd0, output_pop};
            reserved <= reserved + {5'd0, take} - {5'd0, output_pop};
            // from the count of the cycle before, which is exact because takes are at least
            // three cycles apart
            room <= reserved < OUT_DEPTH;
        end
    end

    // output to the ring writer, reset as it enters like the input queue
    credit_tx #(.WIDTH(50), .CREDITS(8)) u_output (
        .clk(clk), .rst(rst),
        .in_valid(out_valid), .in_ready(out_ready), .in_data(out_ram[out_read]),
        .out_valid(norm_valid),
        .out_data({norm_warm, norm_degraded, norm_j, norm_x, norm_k}),
        .credit(norm_credit)
    );

endmodule

