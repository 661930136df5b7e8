`default_nettype none

module sram_ctrl (
    input  wire        clk,
    input  wire        rst,

    input  wire        c0_req,
    output wire        c0_gnt,
    input  wire        c0_we,
    input  wire [19:0] c0_addr,
    input  wire [31:0] c0_wdata,
    input  wire [3:0]  c0_be,
    output wire        c0_rvalid,
    output wire [31:0] c0_rdata,
    output wire [3:0]  c0_rperr,

    input  wire        c1_req,
    output wire        c1_gnt,
    input  wire        c1_we,
    input  wire [19:0] c1_addr,
    input  wire [31:0] c1_wdata,
    input  wire [3:0]  c1_be,
    output wire        c1_rvalid,
    output wire [31:0] c1_rdata,
    output wire [3:0]  c1_rperr,

    input  wire        c2_req,
    output wire        c2_gnt,
    input  wire        c2_we,
    input  wire [19:0] c2_addr,
    input  wire [31:0] c2_wdata,
    input  wire [3:0]  c2_be,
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

    // every client has a port next to it and a queue next to the pads, so that both ways
    // between them are register-to-register hops
    localparam [3:0] CREDITS = 4'd8;

    wire        sent_valid [0:2];
    wire        sent_we    [0:2];
    wire [19:0] sent_addr  [0:2];
    wire [31:0] sent_wdata [0:2];
    wire [3:0]  sent_be    [0:2];
    wire        sent_track [0:2];

    wire        head_valid [0:2];
    wire        head_we    [0:2];
    wire [19:0] head_addr  [0:2];
    wire [31:0] head_wdata [0:2];
    wire [3:0]  head_be    [0:2];
    wire        head_track [0:2];
    wire [2:0]  pop;
    wire [2:0]  popped;

    reg  [2:0]  r_hit = 3'b000;
    reg  [31:0] r_data = 32'd0;
    reg  [3:0]  r_perr = 4'd0;

    sram_port #(.CREDITS(CREDITS)) port0 (
        .clk(clk), .rst(rst),
        .req(c0_req), .gnt(c0_gnt), .we(c0_we), .addr(c0_addr), .wdata(c0_wdata), .be(c0_be),
        .rvalid(c0_rvalid), .rdata(c0_rdata), .rperr(c0_rperr),
        .sent_valid(sent_valid[0]), .sent_we(sent_we[0]), .sent_addr(sent_addr[0]),
        .sent_wdata(sent_wdata[0]), .sent_be(sent_be[0]), .sent_track(sent_track[0]),
        .popped(popped[0]), .returned(r_hit[0]), .returned_data(r_data), .returned_perr(r_perr)
    );

    sram_port #(.CREDITS(CREDITS)) port1 (
        .clk(clk), .rst(rst),
        .req(c1_req), .gnt(c1_gnt), .we(c1_we), .addr(c1_addr), .wdata(c1_wdata), .be(c1_be),
        .rvalid(c1_rvalid), .rdata(c1_rdata), .rperr(c1_rperr),
        .sent_valid(sent_valid[1]), .sent_we(sent_we[1]), .sent_addr(sent_addr[1]),
        .sent_wdata(sent_wdata[1]), .sent_be(sent_be[1]), .sent_track(sent_track[1]),
        .popped(popped[1]), .returned(r_hit[1]), .returned_data(r_data), .returned_perr(r_perr)
    );

    sram_port #(.CREDITS(CREDITS)) port2 (
        .clk(clk), .rst(rst),
        .req(c2_req), .gnt(c2_gnt), .we(c2_we), .addr(c2_addr), .wdata(c2_wdata), .be(c2_be),
        .rvalid(c2_rvalid), .rdata(c2_rdata), .rperr(c2_rperr),
        .sent_valid(sent_valid[2]), .sent_we(sent_we[2]), .sent_addr(sent_addr[2]),
        .sent_wdata(sent_wdata[2]), .sent_be(sent_be[2]), .sent_track(sent_track[2]),
        .popped(popped[2]), .returned(r_hit[2]), .returned_data(r_data), .returned_perr(r_perr)
    );

    genvar client;
    generate
        for (client = 0; client < 3; client = client + 1) begin : g_client
            sram_queue queue (
                .clk(clk), .rst(rst),
                .sent_valid(sent_valid[client]), .sent_we(sent_we[client]),
                .sent_addr(sent_addr[client]), .sent_wdata(sent_wdata[client]),
                .sent_be(sent_be[client]), .sent_track(sent_track[client]),
                .pop(pop[client]), .popped(popped[client]),
                .head_valid(head_valid[client]), .head_we(head_we[client]),
                .head_addr(head_addr[client]), .head_wdata(head_wdata[client]),
                .head_be(head_be[client]), .head_track(head_track[client])
            );
        end
    endgenerate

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

    // fixed priority over the queue heads
    wire [1:0] top = head_valid[0] ? 2'd0 : head_valid[1] ? 2'd1 : 2'd2;
    wire any_head = head_valid[0] | head_valid[1] | head_valid[2];

    reg        sel_we, sel_hit, sel_track;
    reg [19:0] sel_addr;
    reg [31:0] sel_wdata;
    reg [3:0]  sel_be;

    // a read is held for one cycle after a write, because the device drives read data half a
    // cycle before the write data is released. It is held once more when the write in the pads
    // is to the same word, because that write's data reaches the device on the read's edge.
    // The word compare is made a cycle ahead against the write in p1, to keep it off the
    // issue path. A head that changes at that edge has not been compared and counts as a hit.
    reg [2:0] hits = 3'b000;

    always @(posedge clk) begin
        hits[0] <= p1_valid & p1_we & (~head_valid[0] | pop[0] | (p1_addr == head_addr[0]));
        hits[1] <= p1_valid & p1_we & (~head_valid[1] | pop[1] | (p1_addr == head_addr[1]));
        hits[2] <= p1_valid & p1_we & (~head_valid[2] | pop[2] | (p1_addr == head_addr[2]));
    end

    always @(*) begin
        case (top)
            2'd0: begin
                sel_we = head_we[0]; sel_addr = head_addr[0]; sel_wdata = head_wdata[0];
                sel_be = head_be[0]; sel_hit = hits[0]; sel_track = head_track[0];
            end
            2'd1: begin
                sel_we = head_we[1]; sel_addr = head_addr[1]; sel_wdata = head_wdata[1];
                sel_be = head_be[1]; sel_hit = hits[1]; sel_track = head_track[1];
            end
            default: begin
                sel_we = head_we[2]; sel_addr = head_addr[2]; sel_wdata = head_wdata[2];
                sel_be = head_be[2]; sel_hit = hits[2]; sel_track = head_track[2];
            end
        endcase
    end

    // read pacing at the device. The level gains 7 in every cycle, capped at 16, and a read
    // needs 10 and spends it. The level stays within 7 to 16, so n cycles hold at most
    // (7 n + 9) / 10 reads, 7,000 in 10,000. The cap is the least that still passes 7 reads
    // in every 10 cycles. The pacer has no reset, because the queues keep issuing under reset.
    reg [4:0] pace_level = 5'd16;

    // the turnaround and an empty pacer share one register, to keep the stall to one LUT
    reg read_hold = 1'b0;

    wire stall = ~sel_we & (read_hold | sel_hit);

    // queues keep issuing under reset, so that every accepted write reaches the device
    wire issue = any_head & ~stall;

    assign pop = {3{issue}} & {top == 2'd2, top == 2'd1, top == 2'd0};

    // both next levels are formed from the register alone, so issue only selects between them
    wire       read_issue = issue & ~sel_we;
    wire [4:0] level_spent = pace_level - 5'd3;
    wire [4:0] level_gained = pace_level > 5'd9 ? 5'd16 : pace_level + 5'd7;
    wire       pace_open_next = read_issue ? pace_level >= 5'd13 : pace_level >= 5'd3;

    always @(posedge clk) begin
        pace_level <= read_issue ? level_spent : level_gained;
        read_hold <= (issue & sel_we) | ~pace_open_next;
    end

    // only the read returns are tracked under reset, so that no word read before a reset
    // is delivered after it
    reg p1_track = 1'b0, s2_track = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            p1_track <= 1'b0;
            s2_track <= 1'b0;
        end else begin
            p1_track <= issue & sel_track;
            s2_track <= p1_track;
        end
    end

    always @(posedge clk)
        p1_valid <= issue;

    always @(posedge clk) begin
        if (issue) begin
            p1_we <= sel_we;
            p1_addr <= sel_addr;
            p1_wdata <= sel_wdata;
            p1_be <= sel_be;
            p1_client <= top;
        end
    end

    // the pad registers and the write data stages have no reset, so the device never takes a
    // write from an undriven bus.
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
    wire [35:0] dq_captured;

    sram_out_reg #(.WIDTH(36)) pad_dq (.clk(clk), .d(d1_data), .q(dq_out));
    sram_out_reg #(.WIDTH(36), .INIT(1'b1)) pad_oe (.clk(clk), .d({36{~d1_drive}}), .q(dq_release));
    sram_dq_pad #(.WIDTH(36)) pad_dq_io (.o(dq_out), .t(dq_release), .i(dq_in), .pad(sram_dq));
    sram_in_reg #(.WIDTH(36)) pad_dq_in (.clk(clk), .d(dq_in), .q(dq_captured));

    // read tracking: the pads capture the word of a read three cycles after its command
    reg       t1_valid = 1'b0, t2_valid = 1'b0, t3_valid = 1'b0;
    reg [1:0] t1_client = 2'd0, t2_client = 2'd0, t3_client = 2'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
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
    wire r_valid = |r_hit;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign s2_coded[9*lane +: 9] = {^s2_wdata[8*lane +: 8], s2_wdata[8*lane +: 8]};
            assign checked_perr[lane] = ^dq_captured[9*lane +: 9];
            assign checked_data[8*lane +: 8] = checked_perr[lane] ? 8'd64 : dq_captured[9*lane +: 8];
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            r_hit <= 3'b000;
        else
            r_hit <= {3{t3_valid}} & {t3_client == 2'd2, t3_client == 2'd1, t3_client == 2'd0};
    end

    always @(posedge clk) begin
        r_data <= checked_data;
        r_perr <= t3_valid ? checked_perr : 4'd0;
    end

    // bad bytes, saturating
    wire [2:0] bad_bytes = {2'd0, r_perr[0]} + {2'd0, r_perr[1]} + {2'd0, r_perr[2]} + {2'd0, r_perr[3]};
    wire [32:0] perr_sum = {1'b0, perr_count} + {30'd0, bad_bytes};

    always @(posedge clk or posedge rst) begin
        if (rst)
            perr_count <= 32'd0;
        else if (r_valid)
            perr_count <= perr_sum[32] ? 32'hffff_ffff : perr_sum[31:0];
    end

endmodule

module sram_port #(
    parameter [3:0] CREDITS = 4'd8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        req,
    output reg         gnt = 1'b0,
    input  wire        we,
    input  wire [19:0] addr,
    input  wire [31:0] wdata,
    input  wire [3:0]  be,
    output reg         rvalid = 1'b0,
    output reg  [31:0] rdata = 32'd0,
    output reg  [3:0]  rperr = 4'd0,

    output reg         sent_valid = 1'b0,
    output reg         sent_we = 1'b0,
    output reg  [19:0] sent_addr = 20'd0,
    output reg  [31:0] sent_wdata = 32'd0,
    output reg  [3:0]  sent_be = 4'd0,
    output reg         sent_track = 1'b0,
    input  wire        popped,
    input  wire        returned,
    input  wire [31:0] returned_data,
    input  wire [3:0]  returned_perr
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

    // gnt is a register, so that no client input reaches a grant in the same cycle
    always @(posedge clk or posedge rst) begin
        if (rst)
            gnt <= 1'b0;
        else
            gnt <= credits_next != 4'd0;
    end

    // request register
    always @(posedge clk) begin
        sent_valid <= take;
        sent_we <= we;
        sent_addr <= addr;
        sent_wdata <= wdata;
        sent_be <= be;
    end

    // reads accepted before a reset are carried out but not returned
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sent_track <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            sent_track <= ~we;
            rvalid <= returned;
        end
    end

    // read return, one copy per client
    always @(posedge clk) begin
        if (returned)
            rdata <= returned_data;
        rperr <= returned ? returned_perr : 4'd0;
    end

endmodule

module sram_queue (
    input  wire        clk,
    input  wire        rst,

    input  wire        sent_valid,
    input  wire        sent_we,
    input  wire [19:0] sent_addr,
    input  wire [31:0] sent_wdata,
    input  wire [3:0]  sent_be,
    input  wire        sent_track,

    input  wire        pop,
    output reg         popped = 1'b0,
    output reg         head_valid = 1'b0,
    output wire        head_we,
    output wire [19:0] head_addr,
    output wire [31:0] head_wdata,
    output wire [3:0]  head_be,
    output wire        head_track
);

    // receive register
    reg        arrived_valid = 1'b0;
    reg        arrived_we = 1'b0;
    reg [19:0] arrived_addr = 20'd0;
    reg [35:0] arrived_data = 36'd0;
    reg        arrived_track = 1'b0;

    always @(posedge clk) begin
        arrived_valid <= sent_valid;
        arrived_we <= sent_we;
        arrived_addr <= sent_addr;
        arrived_data <= {sent_wdata, sent_be};
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            arrived_track <= 1'b0;
        else
            arrived_track <= sent_track;
    end

    // eight entries in LUT RAM, as many as the port has credits. Entries and pointers have
    // no reset, so an accepted command is never lost. Write data is stored for writes only,
    // so that Yosys removes its RAM for a client that never writes.
    (* ram_style = "distributed" *)
    reg [20:0] commands [0:7];
    (* ram_style = "distributed" *)
    reg [35:0] write_data [0:7];
    reg [7:0]  tracks = 8'd0;
    reg [2:0]  write_ptr = 3'd0;
    reg [2:0]  read_ptr = 3'd0;
    reg [3:0]  count = 4'd0;

    assign {head_we, head_addr} = commands[read_ptr];
    assign {head_wdata, head_be} = write_data[read_ptr];
    assign head_track = tracks[read_ptr];

    always @(posedge clk) begin
        if (arrived_valid) begin
            commands[write_ptr] <= {arrived_we, arrived_addr};
            write_ptr <= write_ptr + 3'd1;
        end
        if (arrived_valid & arrived_we)
            write_data[write_ptr] <= arrived_data;
        if (pop)
            read_ptr <= read_ptr + 3'd1;
        count <= count + {3'd0, arrived_valid} - {3'd0, pop};
        popped <= pop;
    end

    // count_next != 0, formed so that pop passes one LUT
    always @(posedge clk)
        head_valid <= arrived_valid | (count > 4'd1) | (head_valid & ~pop);

    always @(posedge clk or posedge rst) begin
        if (rst)
            tracks <= 8'd0;
        else if (arrived_valid)
            tracks[write_ptr] <= arrived_track;
    end

endmodule
