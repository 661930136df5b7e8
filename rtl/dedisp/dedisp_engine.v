`include "frb_config.vh"

module dedisp_engine #(
    parameter DELAY_TABLE = "gen/tables/delay_table.hex",
    parameter CREDITS = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,

    output wire        top_req,
    input  wire        top_gnt,
    output wire        top_we,
    output wire [19:0] top_addr,
    output wire [31:0] top_wdata,
    output wire [3:0]  top_be,
    input  wire        top_rvalid,
    input  wire [31:0] top_rdata,
    input  wire [3:0]  top_rperr,

    output wire        bot_req,
    input  wire        bot_gnt,
    output wire        bot_we,
    output wire [19:0] bot_addr,
    output wire [31:0] bot_wdata,
    output wire [3:0]  bot_be,
    input  wire        bot_rvalid,
    input  wire [31:0] bot_rdata,
    input  wire [3:0]  bot_rperr,

    input  wire [31:0] ring_written,
    input  wire        ring_any,
    input  wire [31:0] valid_from,

    output wire        g_valid,
    input  wire        g_credit,
    output reg  [63:0] g_sum,
    output reg  [31:0] g_t,
    output reg  [14:0] g_d,
    output reg  [14:0] g_dmax,
    output reg  [31:0] g_t0,
    output reg         g_first,
    output reg         g_last,
    output reg         g_block_last,
    output reg         block_start,
    output wire [31:0] next_t0,

    output reg  [31:0] parity_count,
    output reg  [31:0] stall_count,
    output reg  [31:0] hold_count
);

    localparam NTRIAL = `FRB_NTRIAL;
    localparam TBLOCK = `FRB_TBLOCK;
    localparam WARM   = `FRB_WARM;
    localparam GROUP_COUNT = (TBLOCK + WARM) / 4;
    localparam [7:0] GROUPS = GROUP_COUNT[7:0];
    localparam RW     = `FRB_RING_LOG2 - 2;
    localparam EBRS   = 86;
    localparam RBITS  = $clog2(CREDITS + 1);
    localparam HALF   = 43;

    // issue register to funnel output through two fanout registers, then the tree levels
    localparam STAGE_LAT = 7;
    localparam TREE_LAT  = 7;
    localparam LAT       = STAGE_LAT + TREE_LAT;

    // local reset copies, one per block of control state
    wire rst_sequencer, rst_counters, rst_stepper, rst_top, rst_bottom,
         rst_parity, rst_line, rst_output;

    reset_copy reset_sequencer (.clk(clk), .rst_in(rst), .rst(rst_sequencer));
    reset_copy reset_counters (.clk(clk), .rst_in(rst), .rst(rst_counters));
    reset_copy reset_stepper (.clk(clk), .rst_in(rst), .rst(rst_stepper));
    reset_copy reset_top (.clk(clk), .rst_in(rst), .rst(rst_top));
    reset_copy reset_bottom (.clk(clk), .rst_in(rst), .rst(rst_bottom));
    reset_copy reset_parity (.clk(clk), .rst_in(rst), .rst(rst_parity));
    reset_copy reset_line (.clk(clk), .rst_in(rst), .rst(rst_line));
    reset_copy reset_output (.clk(clk), .rst_in(rst), .rst(rst_output));

    assign top_we = 1'b0;
    assign top_wdata = 32'd0;
    assign top_be = 4'd0;
    assign bot_we = 1'b0;
    assign bot_wdata = 32'd0;
    assign bot_be = 4'd0;

    // block start
    localparam S_START = 2'd0, S_WAIT = 2'd1, S_REFILL = 2'd2, S_RUN = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] t0;
    reg  [15:0] base;

    wire [31:0] t0_step = t0 + TBLOCK;

    // the block being run or, between blocks, the one that is waited for
    assign next_t0 = t0;
    wire [31:0] first_sample = t0 - WARM;

    // the ring status enters plain registers. the index comparisons are registered and see
    // the ring status of three cycles ago, and every change of t0 is followed by two cycles
    // in which the flags are not used
    reg  [31:0] from_aligned, t0_last;
    reg         t0_stale, block_ready;
    reg  [1:0]  settle;

    reg         ring_any_q, ring_seen;
    reg  [31:0] ring_written_q, valid_from_q, written;

    always @(posedge clk) begin
        ring_any_q <= ring_any;
        ring_written_q <= ring_written;
        valid_from_q <= valid_from;

        ring_seen <= ring_any_q && !rst_sequencer;
        written <= ring_written_q;
        from_aligned <= (valid_from_q + 32'd3) & ~32'd3;
        t0_last <= t0_step - 32'd1;
        t0_stale <= $signed(from_aligned - t0) > 0;
        block_ready <= ring_seen && $signed(written - t0_last) >= 0;
    end

    // refill of every window
    reg       refill_run;
    reg [7:0] refill_word;
    reg [6:0] refill_chan;
    reg [5:0] refill_ebr;
    reg [1:0] refill_phase;

    wire       top_space, bot_space, top_idle, bot_idle, top_room, bot_room;
    wire       refill_push = refill_run && top_space && bot_space;
    wire       refill_last = refill_word == GROUPS - 8'd1 && refill_chan == 7'd127;
    reg        refill_stopped;
    reg  [8:0] refill_region;

    always @(*) begin
        case (refill_phase)
            2'd1:    refill_region = 9'd170;
            2'd2:    refill_region = 9'd340;
            default: refill_region = 9'd0;
        endcase
    end

    localparam [19:0] WORD_MASK = (20'd1 << RW) - 20'd1;

    wire [15:0] refill_ring = base + {8'd0, refill_word};
    wire [19:0] refill_addr = ({13'd0, refill_chan} << RW) | ({4'd0, refill_ring} & WORD_MASK);
    wire [14:0] refill_dest = {refill_ebr, refill_region + {1'b0, refill_word}};

    // trial sequencer
    reg  [7:0]  step;
    reg  [1:0]  phase;
    reg  [14:0] trial;
    reg  [31:0] t_next;
    reg  [14:0] dmax;
    reg  [RBITS-1:0] reserved;

    wire        stepper_busy;
    wire [14:0] stepper_dmax;
    // room looks at the reservations of the cycle before, which is safe because no group
    // is reserved in the cycle before a step
    reg         first_step, last_step, last_trial, trial_ready, room;
    reg         credit_back;

    wire        go = state == S_RUN && (phase != 2'd0 || (first_step ? trial_ready : room));
    wire        block_end = last_step && last_trial;
    // written apart from go, so that trial_ready is not on the path to the reservation count
    wire        reserve = state == S_RUN && phase == 2'd0 && !first_step && room;
    wire        waiting = state == S_RUN && phase == 2'd0 && !first_step && !room;

    reg         seq_issue, seq_load;
    reg  [1:0]  seq_phase;
    reg         stepper_start, stepper_init;

    // group tags, written at issue and read at the output
    reg  [96:0] tag_mem [0:15];
    reg  [3:0]  tag_wp;

    always @(posedge clk) begin
        if (reserve)
            tag_mem[tag_wp] <= {t_next, trial, dmax, t0, step == 8'd1, last_step, block_end};
    end

    always @(posedge clk) begin
        if (rst_sequencer) begin
            state <= S_START;
            refill_run <= 1'b0;
            refill_stopped <= 1'b0;
            seq_issue <= 1'b0;
            seq_load <= 1'b0;
            stepper_start <= 1'b0;
            reserved <= {RBITS{1'b0}};
            credit_back <= 1'b0;
            room <= 1'b1;
            trial_ready <= 1'b0;
            tag_wp <= 4'd0;
            settle <= 2'd0;
        end else begin
            stepper_start <= 1'b0;
            refill_stopped <= !refill_run;
            seq_issue <= go;
            seq_load <= go && first_step;
            seq_phase <= phase;
            credit_back <= g_credit;
            reserved <= reserved + {{(RBITS - 1){1'b0}}, reserve} -
                        {{(RBITS - 1){1'b0}}, credit_back};
            room <= reserved < CREDITS[RBITS-1:0];
            tag_wp <= tag_wp + {3'd0, reserve};

            // a trial starts only after its stepping pass and every fetch of that pass
            trial_ready <= !stepper_busy && top_idle && bot_idle;


            if (settle != 2'd0)
                settle <= settle - 2'd1;

            case (state)
                S_START: begin
                    if (ring_seen) begin
                        t0 <= from_aligned;
                        settle <= 2'd2;
                        state <= S_WAIT;
                    end
                end

                S_WAIT: begin
                    if (settle == 2'd0 && t0_stale) begin
                        t0 <= from_aligned;
                        settle <= 2'd2;
                    end else if (settle == 2'd0 && block_ready && enable) begin
                        refill_run <= 1'b1;
                        stepper_start <= 1'b1;
                        stepper_init <= 1'b1;
                        state <= S_REFILL;
                    end else if (settle == 2'd0 && block_ready) begin
                        t0 <= t0_step;
                        settle <= 2'd2;
                    end
                end

                S_REFILL: begin
                    if (refill_push && refill_last)
                        refill_run <= 1'b0;
                    if (!refill_run && refill_stopped && trial_ready) begin
                        step <= 8'd0;
                        first_step <= 1'b1;
                        last_step <= 1'b0;
                        phase <= 2'd0;
                        trial <= 15'd0;
                        last_trial <= NTRIAL == 1;
                        state <= S_RUN;
                    end
                end

                S_RUN: begin
                    if (go) begin
                        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
                        if (phase == 2'd0 && first_step) begin
                            dmax <= stepper_dmax;
                            t_next <= first_sample;
                        end
                        if (reserve)
                            t_next <= t_next + 32'd4;
                        if (phase == 2'd2) begin
                            if (first_step && !last_trial) begin
                                stepper_start <= 1'b1;
                                stepper_init <= 1'b0;
                            end
                            first_step <= last_step;
                            last_step <= step == GROUPS - 8'd1;
                            if (last_step) begin
                                step <= 8'd0;
                                trial <= trial + 15'd1;
                                last_trial <= trial == NTRIAL - 2;
                                if (block_end) begin
                                    t0 <= t0_step;
                                    settle <= 2'd2;
                                    state <= S_WAIT;
                                end
                            end else begin
                                step <= step + 8'd1;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // refill counters and ring base. they are cleared and loaded while the engine waits, so
    // that the block start decision does not drive them
    always @(posedge clk) begin
        if (state == S_WAIT)
            base <= first_sample[17:2];

        if (state != S_REFILL) begin
            refill_word <= 8'd0;
            refill_chan <= 7'd0;
            refill_ebr <= 6'd0;
            refill_phase <= 2'd0;
        end else if (refill_push) begin
            refill_chan <= refill_chan + 7'd1;
            refill_phase <= (refill_phase == 2'd2) ? 2'd0 : refill_phase + 2'd1;
            refill_ebr <= (refill_chan == 7'd127) ? 6'd0 :
                          (refill_phase == 2'd2) ? refill_ebr + 6'd1 : refill_ebr;
            if (refill_chan == 7'd127) begin
                refill_phase <= 2'd0;
                refill_word <= refill_word + 8'd1;
            end
        end
    end

    // status counters
    always @(posedge clk) begin
        if (rst_counters) begin
            stall_count <= 32'd0;
            hold_count <= 32'd0;
        end else begin
            if (state == S_REFILL ||
                (state == S_RUN && phase == 2'd0 && first_step && !trial_ready))
                stall_count <= stall_count + 32'd1;
            if (waiting)
                hold_count <= hold_count + 32'd1;
        end
    end

    // delay stepping, paused while a loader queue is short of room
    reg         stepper_hold;
    wire        chain_shift;

    always @(posedge clk)
        stepper_hold <= !(top_room && bot_room);

    wire [11:0] chain_data;
    reg  [11:0] chain_entry;
    wire        fetch_valid, fetch_bottom;
    wire [19:0] fetch_addr;
    wire [14:0] fetch_dest;

    dedisp_stepper #(.DELAY_TABLE(DELAY_TABLE), .RW(RW)) stepper (
        .clk(clk), .rst(rst_stepper),
        .start(stepper_start), .init(stepper_init), .base(base), .busy(stepper_busy),
        .hold(stepper_hold),
        .chain_shift(chain_shift), .chain_data(chain_data),
        .fetch_valid(fetch_valid), .fetch_bottom(fetch_bottom),
        .fetch_addr(fetch_addr), .fetch_dest(fetch_dest),
        .dmax(stepper_dmax)
    );

    // chain data takes as many clocks as the shift through the fanout
    reg  [11:0] chain_data_q, chain_data_qq;

    always @(posedge clk) begin
        chain_data_q <= chain_data;
        chain_data_qq <= chain_data_q;
        chain_entry <= chain_data_qq;
    end

    // ring loaders, even channels from the top device and odd from the bottom
    wire            top_wr_valid, bot_wr_valid;
    wire [5:0]      top_wr_ebr, bot_wr_ebr;
    wire [8:0]      top_wr_addr, bot_wr_addr;
    wire [31:0]     top_wr_data, bot_wr_data;
    wire [2:0]      top_bad, bot_bad;

    dedisp_loader top_loader (
        .clk(clk), .rst(rst_top),
        .push(refill_push || (fetch_valid && !fetch_bottom)),
        .push_addr(refill_run ? refill_addr : fetch_addr),
        .push_dest(refill_run ? refill_dest : fetch_dest),
        .space(top_space), .room(top_room), .idle(top_idle),
        .req(top_req), .gnt(top_gnt), .addr(top_addr),
        .rvalid(top_rvalid), .rdata(top_rdata), .rperr(top_rperr),
        .wr_valid(top_wr_valid), .wr_ebr(top_wr_ebr), .wr_addr(top_wr_addr),
        .wr_data(top_wr_data), .bad_bytes(top_bad)
    );

    dedisp_loader bot_loader (
        .clk(clk), .rst(rst_bottom),
        .push(refill_push || (fetch_valid && fetch_bottom)),
        .push_addr(refill_run ? refill_addr : fetch_addr),
        .push_dest(refill_run ? refill_dest : fetch_dest),
        .space(bot_space), .room(bot_room), .idle(bot_idle),
        .req(bot_req), .gnt(bot_gnt), .addr(bot_addr),
        .rvalid(bot_rvalid), .rdata(bot_rdata), .rperr(bot_rperr),
        .wr_valid(bot_wr_valid), .wr_ebr(bot_wr_ebr), .wr_addr(bot_wr_addr),
        .wr_data(bot_wr_data), .bad_bytes(bot_bad)
    );

    always @(posedge clk) begin
        if (rst_parity)
            parity_count <= 32'd0;
        else
            parity_count <= parity_count + {29'd0, top_bad} + {29'd0, bot_bad};
    end

    // staging EBRs, chain entered at the last one
    // the chain leaves the first stage unused
    // verilator lint_off UNUSEDSIGNAL
    wire [(EBRS+1)*12-1:0] chain;
    // verilator lint_on UNUSEDSIGNAL
    wire [EBRS*32-1:0]     samples;

    assign chain[EBRS*12 +: 12] = chain_entry;

    // controls and write buses reach the stages through two levels of registers, one copy
    // per quarter of the stages and one per group of five or six, kept apart in synthesis so
    // that the copies are not merged. each group decodes the write enables of its own stages
    localparam CTL = 5 + 9 + 32;
    localparam BUS = CTL + 7;

    // a load also moves the chain, see dedisp_stage
    wire [4:0]        controls = {seq_issue, seq_load, seq_phase, chain_shift || seq_load};
    wire [BUS-1:0]    top_bus = {controls, top_wr_addr, top_wr_data, top_wr_valid, top_wr_ebr};
    wire [BUS-1:0]    bot_bus = {controls, bot_wr_addr, bot_wr_data, bot_wr_valid, bot_wr_ebr};
    wire [4*BUS-1:0]  quarter_bus;
    wire [16*CTL-1:0] group_ctl;
    wire [EBRS-1:0]   stage_wr_en;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_quarter
            dedisp_fanout #(.WIDTH(BUS)) fanout (
                .clk(clk), .in(g < 2 ? top_bus : bot_bus), .out(quarter_bus[g*BUS +: BUS])
            );
        end

        // group l of a half takes its stages l * 43 / 8 rounded up to the next group's first
        for (g = 0; g < 16; g = g + 1) begin : g_group
            localparam BOTTOM = g >= 8;
            localparam FIRST = (HALF * (g % 8) + 7) / 8;
            localparam COUNT = (HALF * (g % 8 + 1) + 7) / 8 - FIRST;
            localparam QUARTER = g / 4;

            dedisp_group #(.WIDTH(CTL), .FIRST(FIRST), .COUNT(COUNT)) group (
                .clk(clk),
                .in(quarter_bus[QUARTER*BUS + 7 +: CTL]),
                .write(quarter_bus[QUARTER*BUS + 6]),
                .ebr(quarter_bus[QUARTER*BUS +: 6]),
                .out(group_ctl[g*CTL +: CTL]),
                .wr_en(stage_wr_en[(BOTTOM ? HALF : 0) + FIRST +: COUNT])
            );
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < EBRS; e = e + 1) begin : g_stage
            localparam BOTTOM = e >= HALF;
            localparam LOCAL = BOTTOM ? e - HALF : e;
            localparam GROUP_INDEX = (BOTTOM ? 8 : 0) + LOCAL * 8 / HALF;
            localparam BASE = GROUP_INDEX * CTL;

            dedisp_stage #(.UNUSED_PHASE(LOCAL == HALF - 1 ? 2 : 3)) stage (
                .clk(clk),
                .issue(group_ctl[BASE+45]), .load(group_ctl[BASE+44]),
                .phase(group_ctl[BASE+42 +: 2]), .move(group_ctl[BASE+41]),
                .chain_in(chain[(e+1)*12 +: 12]), .chain_out(chain[e*12 +: 12]),
                .wr_en(stage_wr_en[e]), .wr_addr(group_ctl[BASE+32 +: 9]),
                .wr_data(group_ctl[BASE +: 32]),
                .samples(samples[e*32 +: 32])
            );
        end
    endgenerate

    // one tree per time offset
    wire [4*EBRS*8-1:0] lanes;
    wire [4*15-1:0]     tree_sum;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_tree
            for (e = 0; e < EBRS; e = e + 1) begin : g_lane
                assign lanes[(i*EBRS+e)*8 +: 8] = samples[e*32 + i*8 +: 8];
            end

            dedisp_tree #(.N(EBRS), .W(8)) tree (
                .clk(clk), .in(lanes[i*EBRS*8 +: EBRS*8]), .sum(tree_sum[i*15 +: 15])
            );
        end
    endgenerate

    // issue controls delayed to the tree outputs, only the valid bits are reset
    reg [LAT-1:0]   ctl_valid_line;
    reg [LAT*3-1:0] ctl_line;
    wire            ctl_valid = ctl_valid_line[LAT-1];
    wire            ctl_prime = ctl_line[LAT*3-1];
    wire [1:0]      ctl_phase = ctl_line[LAT*3-2 -: 2];

    always @(posedge clk) begin
        ctl_line <= {ctl_line[LAT*3-4:0], seq_load, seq_phase};
        if (rst_line)
            ctl_valid_line <= {LAT{1'b0}};
        else
            ctl_valid_line <= {ctl_valid_line[LAT-2:0], seq_issue};
    end

    // phase accumulator, with a copy of the phase-0 flag for each sum
    reg  [63:0] acc;
    wire [63:0] group_sum;
    wire [3:0]  acc_start;
    wire        produce = ctl_valid && !ctl_prime && ctl_phase == 2'd2;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_acc
            pipe_copy start_copy (
                .clk(clk), .d(ctl_line[LAT*3-5 -: 2] == 2'd0), .q(acc_start[i])
            );

            assign group_sum[i*16 +: 16] = acc[i*16 +: 16] + {1'b0, tree_sum[i*15 +: 15]};

            always @(posedge clk)
                acc[i*16 +: 16] <= acc_start[i] ? {1'b0, tree_sum[i*15 +: 15]} :
                                                  group_sum[i*16 +: 16];
        end
    endgenerate

    // the finished group is registered once, because the trees and the output stage are
    // placed far apart
    reg        produced;
    reg [63:0] produced_sum;

    always @(posedge clk) begin
        produced <= produce && !rst_line;
        produced_sum <= group_sum;
    end

    // credit source of the g stream. a group is issued only with a credit reserved for it,
    // so the source never refuses one, and the output registers load with every finished
    // group. they take four kept copies of the load, because one would drive 161 enables
    reg  [3:0]   tag_rp;
    wire [96:0]  tag_head = tag_mem[tag_rp];
    wire         head_first = tag_head[2];
    wire [14:0]  head_trial = tag_head[64:50];
    wire         out_ready;
    wire [3:0]   out_load;
    // verilator lint_off UNUSEDSIGNAL
    wire         out_spare;
    // verilator lint_on UNUSEDSIGNAL

    credit_tx #(.WIDTH(1), .CREDITS(CREDITS)) output_credits (
        .clk(clk), .rst(rst_output),
        .in_valid(produced), .in_ready(out_ready), .in_data(1'b0),
        .out_valid(g_valid), .out_data(out_spare), .credit(g_credit)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_load
            pipe_copy load_copy (.clk(clk), .d(produce && !rst_line), .q(out_load[i]));
        end
    endgenerate

    always @(posedge clk) begin
        if (out_load[0])
            g_sum[31:0] <= produced_sum[31:0];
        if (out_load[1])
            g_sum[63:32] <= produced_sum[63:32];
        if (out_load[2])
            {g_t, g_d} <= tag_head[96:50];
        if (out_load[3])
            {g_dmax, g_t0, g_first, g_last, g_block_last} <= tag_head[49:0];
    end

    always @(posedge clk) begin
        if (rst_output) begin
            tag_rp <= 4'd0;
            block_start <= 1'b0;
        end else begin
            tag_rp <= tag_rp + {3'd0, produced};
            block_start <= produced && head_first && head_trial == 15'd0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (produced && !out_ready) begin
            $error("%m: group produced without a credit");
            $stop;
        end
    end
`endif

endmodule
