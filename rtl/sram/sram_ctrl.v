`default_nettype none

module sram_ctrl (
    input  wire        clk,
    input  wire        rst,

    input  wire        c0_req,
    output wire        c0_gnt,
    input  wire [19:0] c0_addr,
    input  wire [31:0] c0_wdata,
    input  wire [3:0]  c0_be,

    input  wire        c1_req,
    output wire        c1_gnt,
    input  wire [19:0] c1_addr,
    output wire        c1_rvalid,
    output wire [31:0] c1_rdata,
    output wire [3:0]  c1_rperr,

    input  wire        c2_req,
    output wire        c2_gnt,
    input  wire [19:0] c2_addr,
    output wire        c2_rvalid,
    output wire [31:0] c2_rdata,
    output wire [3:0]  c2_rperr,

    output reg  [31:0] perr_count,

    output wire [19:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_clk,
    output wire        sram_cen_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire [3:0]  sram_bw_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_zz
);

    localparam [3:0] CREDITS = 4'd8;

    // local reset copies, one next to each client and two by the pads
    wire rst_port0, rst_port1, rst_port2, rst_queues, rst_return;

    sram_reset_copy reset_port0 (.clk(clk), .rst_in(rst), .rst(rst_port0));
    sram_reset_copy reset_port1 (.clk(clk), .rst_in(rst), .rst(rst_port1));
    sram_reset_copy reset_port2 (.clk(clk), .rst_in(rst), .rst(rst_port2));
    sram_reset_copy reset_queues (.clk(clk), .rst_in(rst), .rst(rst_queues));
    sram_reset_copy reset_return (.clk(clk), .rst_in(rst), .rst(rst_return));

    // client ports
    wire        sent_valid0, sent_valid1, sent_valid2;
    wire [55:0] sent_write;
    wire [19:0] sent_addr1, sent_addr2;
    wire        popped0, popped1, popped2;

    sram_port #(.WIDTH(56), .CREDITS(CREDITS)) port0 (
        .clk(clk), .rst(rst_port0),
        .req(c0_req), .gnt(c0_gnt), .data({c0_addr, c0_wdata, c0_be}),
        .sent_valid(sent_valid0), .sent_data(sent_write),
        .popped(popped0)
    );

    sram_port #(.WIDTH(20), .CREDITS(CREDITS)) port1 (
        .clk(clk), .rst(rst_port1),
        .req(c1_req), .gnt(c1_gnt), .data(c1_addr),
        .sent_valid(sent_valid1), .sent_data(sent_addr1),
        .popped(popped1)
    );

    sram_port #(.WIDTH(20), .CREDITS(CREDITS)) port2 (
        .clk(clk), .rst(rst_port2),
        .req(c2_req), .gnt(c2_gnt), .data(c2_addr),
        .sent_valid(sent_valid2), .sent_data(sent_addr2),
        .popped(popped2)
    );

    // queues next to the pads
    wire [2:0]  pop;
    wire [2:0]  head_next;
    wire [55:0] head_write;
    wire [19:0] head_addr1, head_addr2;
    wire        head_track0, head_track1, head_track2;

    sram_queue #(.WIDTH(56), .TRACKED(0)) queue0 (
        .clk(clk), .rst(rst_queues),
        .sent_valid(sent_valid0), .sent_data(sent_write),
        .pop(pop[0]), .popped(popped0), .head_valid_next(head_next[0]),
        .head_data(head_write), .head_track(head_track0)
    );

    sram_queue #(.WIDTH(20), .TRACKED(1)) queue1 (
        .clk(clk), .rst(rst_queues),
        .sent_valid(sent_valid1), .sent_data(sent_addr1),
        .pop(pop[1]), .popped(popped1), .head_valid_next(head_next[1]),
        .head_data(head_addr1), .head_track(head_track1)
    );

    sram_queue #(.WIDTH(20), .TRACKED(1)) queue2 (
        .clk(clk), .rst(rst_queues),
        .sent_valid(sent_valid2), .sent_data(sent_addr2),
        .pop(pop[2]), .popped(popped2), .head_valid_next(head_next[2]),
        .head_data(head_addr2), .head_track(head_track2)
    );

    // Issue decision, made one cycle ahead from registers only. Client 0 writes and has the
    // highest priority, and a lower queue is never issued in place of a held higher one. A
    // read is held in the two cycles after a write (bus turnaround, and the write's data
    // edge for a read of the same word) and while the pacer is closed.
    wire [2:0] issue_path;
    wire       wrote_now, read_now;

    reg  [4:0] pace_level = 5'd16;
    reg        pace_high = 1'b1;
    reg        wrote_before = 1'b0;

    // The level gains 7 in every cycle, capped at 16, and a read needs 10 and spends it. It
    // stays within 7 to 16, so the next cycle is open unless this one reads below 13.
    wire pace_open_next = ~read_now | pace_high;
    wire read_open_next = ~wrote_now & ~wrote_before & pace_open_next;

    wire [2:0] issue_next;
    assign issue_next[0] = head_next[0];
    assign issue_next[1] = ~head_next[0] & head_next[1] & read_open_next;
    assign issue_next[2] = ~head_next[0] & ~head_next[1] & head_next[2] & read_open_next;
    wire read_next = ~head_next[0] & (head_next[1] | head_next[2]) & read_open_next;

    always @(posedge clk) begin
        pace_level <= read_now ? pace_level - 5'd3 : pace_level > 5'd9 ? 5'd16 : pace_level + 5'd7;
        pace_high <= ~read_now | (pace_level == 5'd16);
        wrote_before <= wrote_now;
    end

    // copies of the decision: one per queue, one for the decision itself, which keeps the
    // two queues of reads as one bit, and one for the command stage
    pipe_copy #(.WIDTH(1)) issue_queue0 (.clk(clk), .d(issue_next[0]), .q(pop[0]));
    pipe_copy #(.WIDTH(1)) issue_queue1 (.clk(clk), .d(issue_next[1]), .q(pop[1]));
    pipe_copy #(.WIDTH(1)) issue_queue2 (.clk(clk), .d(issue_next[2]), .q(pop[2]));
    pipe_copy #(.WIDTH(2)) issue_copy_arbiter (.clk(clk), .d({read_next, issue_next[0]}),
                                               .q({read_now, wrote_now}));
    pipe_copy #(.WIDTH(3)) issue_copy_path (.clk(clk), .d(issue_next), .q(issue_path));

    // the command leaving the queues in this cycle
    wire        issue = |issue_path;
    wire        sel_we = issue_path[0];
    wire [1:0]  top = {issue_path[2], issue_path[1]};
    wire [19:0] sel_addr = ({20{issue_path[0]}} & head_write[55:36]) |
                           ({20{issue_path[1]}} & head_addr1) |
                           ({20{issue_path[2]}} & head_addr2);
    wire        sel_track = (issue_path[0] & head_track0) | (issue_path[1] & head_track1) |
                            (issue_path[2] & head_track2);

    // command stage (p1) and command registers in the pads (s2 is their copy in the fabric)
    reg        p1_valid = 1'b0;
    reg        p1_we = 1'b0;
    reg [19:0] p1_addr = 20'd0;
    reg [31:0] p1_wdata = 32'd0;
    reg [3:0]  p1_be = 4'd0;
    reg [1:0]  p1_client = 2'd0;

    reg        s2_valid = 1'b0;
    reg        s2_we = 1'b0;
    reg [31:0] s2_wdata = 32'd0;
    reg [1:0]  s2_client = 2'd0;

    always @(posedge clk) begin
        p1_valid <= issue;
        p1_we <= sel_we;
        p1_addr <= sel_addr;
        p1_wdata <= head_write[35:4];
        p1_be <= head_write[3:0];
        p1_client <= top;
    end

    // only the read returns are tracked under reset, so that no word read before a reset
    // is delivered after it
    reg p1_track = 1'b0, s2_track = 1'b0;

    always @(posedge clk or posedge rst_return) begin
        if (rst_return) begin
            p1_track <= 1'b0;
            s2_track <= 1'b0;
        end else begin
            p1_track <= sel_track;
            s2_track <= p1_track;
        end
    end

    // the pad registers and the write data stages have no reset, so the device never takes a
    // write from an undriven bus
    always @(posedge clk) begin
        s2_valid <= p1_valid;
        s2_we <= p1_we;
        s2_wdata <= p1_wdata;
        s2_client <= p1_client;
    end

    sram_out_reg #(.WIDTH(20)) pad_a (.clk(clk), .d(p1_addr), .q(sram_a));
    sram_out_reg #(.WIDTH(1), .INIT(1'b1)) pad_ce (.clk(clk), .d(~p1_valid), .q(sram_ce_n));
    sram_out_reg #(.WIDTH(1), .INIT(1'b1)) pad_we (.clk(clk), .d(~(p1_valid & p1_we)), .q(sram_we_n));
    sram_out_reg #(.WIDTH(4), .INIT(1'b1)) pad_bw (.clk(clk), .d(p1_we ? ~p1_be : 4'hf), .q(sram_bw_n));

    // pins held at one level
    assign sram_cen_n = 1'b0;
    assign sram_oe_n = 1'b0;
    assign sram_adv_ld_n = 1'b0;
    assign sram_zz = 1'b0;

    sram_clk_out pad_clk (.clk(clk), .pin(sram_clk));

    // write data with even parity per byte
    reg        d1_drive = 1'b0;
    reg [35:0] d1_data = 36'd0;
    wire [35:0] s2_coded;
    wire [31:0] checked_data;
    wire [3:0]  checked_perr;

    always @(posedge clk) begin
        d1_drive <= s2_valid & s2_we;
        d1_data <= s2_coded;
    end

    wire [35:0] dq_out;
    wire [35:0] dq_release;
    wire [35:0] dq_in;
    wire [35:0] dq_delayed;
    wire [35:0] dq_captured;

    sram_out_reg #(.WIDTH(36)) pad_dq (.clk(clk), .d(d1_data), .q(dq_out));
    sram_out_reg #(.WIDTH(36), .INIT(1'b1)) pad_oe (.clk(clk), .d({36{~d1_drive}}), .q(dq_release));
    sram_dq_pad #(.WIDTH(36)) pad_dq_io (.o(dq_out), .t(dq_release), .i(dq_in), .pad(sram_dq));
    sram_in_delay #(.WIDTH(36)) pad_dq_delay (.d(dq_in), .q(dq_delayed));
    sram_in_reg #(.WIDTH(36)) pad_dq_in (.clk(clk), .d(dq_delayed), .q(dq_captured));

    // read tracking: the pads capture the word of a read three cycles after its command
    reg       t1_valid = 1'b0, t2_valid = 1'b0, t3_valid = 1'b0;
    reg [1:0] t1_client = 2'd0, t2_client = 2'd0, t3_client = 2'd0;

    always @(posedge clk or posedge rst_return) begin
        if (rst_return) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else begin
            t1_valid <= s2_track;
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
        end
    end

    always @(posedge clk) begin
        t1_client <= s2_client;
        t2_client <= t1_client;
        t3_client <= t2_client;
    end

    // parity check and return
    reg  [2:1] r_hit = 2'b00;
    reg  [31:0] r_data = 32'd0;
    reg  [3:0]  r_perr = 4'd0;
    wire r_valid = |r_hit;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign s2_coded[9*lane +: 9] = {^s2_wdata[8*lane +: 8], s2_wdata[8*lane +: 8]};
            assign checked_perr[lane] = ^dq_captured[9*lane +: 9];
            assign checked_data[8*lane +: 8] = checked_perr[lane] ? 8'd64 : dq_captured[9*lane +: 8];
        end
    endgenerate

    always @(posedge clk or posedge rst_return) begin
        if (rst_return)
            r_hit <= 2'b00;
        else
            r_hit <= {2{t3_valid}} & {t3_client == 2'd2, t3_client == 2'd1};
    end

    always @(posedge clk) begin
        r_data <= checked_data;
        r_perr <= t3_valid ? checked_perr : 4'd0;
    end

    sram_return return1 (
        .clk(clk), .rst(rst_port1),
        .returned(r_hit[1]), .returned_data(r_data), .returned_perr(r_perr),
        .rvalid(c1_rvalid), .rdata(c1_rdata), .rperr(c1_rperr)
    );

    sram_return return2 (
        .clk(clk), .rst(rst_port2),
        .returned(r_hit[2]), .returned_data(r_data), .returned_perr(r_perr),
        .rvalid(c2_rvalid), .rdata(c2_rdata), .rperr(c2_rperr)
    );

    // bad bytes, saturating
    wire [2:0] bad_bytes = {2'd0, r_perr[0]} + {2'd0, r_perr[1]} + {2'd0, r_perr[2]} + {2'd0, r_perr[3]};
    wire [32:0] perr_sum = {1'b0, perr_count} + {30'd0, bad_bytes};

    always @(posedge clk or posedge rst_return) begin
        if (rst_return)
            perr_count <= 32'd0;
        else if (r_valid)
            perr_count <= perr_sum[32] ? 32'hffff_ffff : perr_sum[31:0];
    end

`ifndef SYNTHESIS
    // No window of 10 cycles may issue more than 7 reads. +read_window_warn reports a full
    // window without stopping, so that a testbench can show its own window check failing.
    reg  [8:0] read_history = 9'd0;
    wire [9:0] read_window = {read_history, issue & ~sel_we};
    reg        window_warn_only = 1'b0;

    initial
        window_warn_only = $test$plusargs("read_window_warn");

    always @(posedge clk) begin
        read_history <= read_window[8:0];
        if ($countones(read_window) > 7) begin
            $display("%m %0t: %0d reads issued in 10 cycles", $time, $countones(read_window));
            if (!window_warn_only) begin
                $error("more than 7 reads in 10 cycles");
                $stop;
            end
        end
    end
`endif

endmodule

// request side of a client port, placed next to its client
module sram_port #(
    parameter WIDTH = 20,
    parameter [3:0] CREDITS = 4'd8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             req,
    output reg              gnt = 1'b0,
    input  wire [WIDTH-1:0] data,

    output reg              sent_valid = 1'b0,
    output reg  [WIDTH-1:0] sent_data = {WIDTH{1'b0}},
    input  wire             popped
);

    // one credit per queue entry, spent on a request and refunded two cycles after the
    // queue issues it. The count has no reset, because requests accepted before a reset are
    // still issued and refund their credits after it.
    reg        refund = 1'b0;
    reg  [3:0] credits = CREDITS;
    wire       take = req & gnt;
    wire [3:0] credits_next = credits + {3'd0, refund} - {3'd0, take};

    always @(posedge clk) begin
        refund <= popped;
        credits <= credits_next;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (credits_next > CREDITS) begin
            $error("%m: more credits than queue entries");
            $stop;
        end
    end
`endif

    // gnt is a register, so that no client input reaches a grant in the same cycle
    always @(posedge clk or posedge rst) begin
        if (rst)
            gnt <= 1'b0;
        else
            gnt <= credits_next != 4'd0;
    end

    always @(posedge clk) begin
        sent_valid <= take;
        sent_data <= data;
    end

endmodule

// read return registers, placed next to their client
module sram_return (
    input  wire        clk,
    input  wire        rst,

    input  wire        returned,
    input  wire [31:0] returned_data,
    input  wire [3:0]  returned_perr,

    output reg         rvalid = 1'b0,
    output reg  [31:0] rdata = 32'd0,
    output reg  [3:0]  rperr = 4'd0
);

    always @(posedge clk or posedge rst) begin
        if (rst)
            rvalid <= 1'b0;
        else
            rvalid <= returned;
    end

    always @(posedge clk) begin
        if (returned)
            rdata <= returned_data;
        rperr <= returned ? returned_perr : 4'd0;
    end

endmodule

module sram_queue #(
    parameter WIDTH = 20,
    parameter TRACKED = 1
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             sent_valid,
    input  wire [WIDTH-1:0] sent_data,

    input  wire             pop,
    output reg              popped = 1'b0,
    output wire             head_valid_next,
    output reg  [WIDTH-1:0] head_data = {WIDTH{1'b0}},
    output wire             head_track
);

    // receive register
    reg             arrived_valid = 1'b0;
    reg [WIDTH-1:0] arrived_data = {WIDTH{1'b0}};

    always @(posedge clk) begin
        arrived_valid <= sent_valid;
        arrived_data <= sent_data;
    end

    // Eight entries in LUT RAM, as many as the port has credits, and a register copy of the
    // oldest one. Entries and pointers have no reset, so an accepted command is never lost.
    (* ram_style = "distributed" *)
    reg [WIDTH-1:0] entries [0:7];
    reg [2:0]  write_ptr = 3'd0;
    reg [2:0]  second_ptr = 3'd1;
    reg [3:0]  count = 4'd0;
    reg        head_valid = 1'b0;
    reg        second_valid = 1'b0;

    wire [3:0] count_next = count + {3'd0, arrived_valid} - {3'd0, pop};

    // The head of the next cycle is the second entry after a pop, the present head without
    // one, or the arriving entry when neither is stored. The arriving entry is written to
    // the RAM at the same edge, so it is taken from the receive register.
    assign head_valid_next = arrived_valid | second_valid | (head_valid & ~pop);
    wire take_second = pop & second_valid;
    wire keep_head = ~pop & head_valid;

    always @(posedge clk) begin
        if (arrived_valid) begin
            entries[write_ptr] <= arrived_data;
            write_ptr <= write_ptr + 3'd1;
        end
        if (pop)
            second_ptr <= second_ptr + 3'd1;
        count <= count_next;
        head_valid <= head_valid_next;
        second_valid <= count_next > 4'd1;
        popped <= pop;
        head_data <= take_second ? entries[second_ptr] : keep_head ? head_data : arrived_data;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (pop && !head_valid) begin
            $error("%m: issue from an empty queue");
            $stop;
        end
        if (count_next > 4'd8) begin
            $error("%m: queue overflow");
            $stop;
        end
    end
`endif

    // A read is returned only when no reset came between its receive register and its
    // return. Requests reach this register two cycles after they are accepted, and no
    // request is accepted in reset, so every read accepted before a reset is caught here.
    generate
        if (TRACKED) begin : g_tracked
            reg       arrived_track = 1'b0;
            reg [7:0] tracks = 8'd0;
            reg       track = 1'b0;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    arrived_track <= 1'b0;
                    tracks <= 8'd0;
                    track <= 1'b0;
                end else begin
                    arrived_track <= 1'b1;
                    if (arrived_valid)
                        tracks[write_ptr] <= arrived_track;
                    track <= take_second ? tracks[second_ptr] : keep_head ? track : arrived_track;
                end
            end

            assign head_track = track;
        end else begin : g_untracked
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_reset = rst;
            /* verilator lint_on UNUSEDSIGNAL */
            assign head_track = 1'b0;
        end
    endgenerate

endmodule
