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

    // one slot per client
    wire        head_valid [0:2];
    wire        head_we    [0:2];
    wire [19:0] head_addr  [0:2];
    wire [31:0] head_wdata [0:2];
    wire [3:0]  head_be    [0:2];
    wire        head_track [0:2];
    wire [2:0]  pop;

    sram_slot slot0 (
        .clk(clk), .rst(rst),
        .req(c0_req), .gnt(c0_gnt), .we(c0_we), .addr(c0_addr), .wdata(c0_wdata), .be(c0_be),
        .pop(pop[0]), .head_valid(head_valid[0]), .head_we(head_we[0]), .head_addr(head_addr[0]),
        .head_wdata(head_wdata[0]), .head_be(head_be[0]), .head_track(head_track[0])
    );

    sram_slot slot1 (
        .clk(clk), .rst(rst),
        .req(c1_req), .gnt(c1_gnt), .we(c1_we), .addr(c1_addr), .wdata(c1_wdata), .be(c1_be),
        .pop(pop[1]), .head_valid(head_valid[1]), .head_we(head_we[1]), .head_addr(head_addr[1]),
        .head_wdata(head_wdata[1]), .head_be(head_be[1]), .head_track(head_track[1])
    );

    sram_slot slot2 (
        .clk(clk), .rst(rst),
        .req(c2_req), .gnt(c2_gnt), .we(c2_we), .addr(c2_addr), .wdata(c2_wdata), .be(c2_be),
        .pop(pop[2]), .head_valid(head_valid[2]), .head_we(head_we[2]), .head_addr(head_addr[2]),
        .head_wdata(head_wdata[2]), .head_be(head_be[2]), .head_track(head_track[2])
    );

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

    // fixed priority over the slot heads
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
    // issue path. A head loaded at that edge has not been compared and counts as a hit.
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

    wire turnaround = p1_valid & p1_we;
    wire stall = ~sel_we & (turnaround | sel_hit);

    // slots keep issuing under reset, so that every accepted write reaches the device
    wire issue = any_head & ~stall;

    assign pop = {3{issue}} & {top == 2'd2, top == 2'd1, top == 2'd0};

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
    reg        r_valid = 1'b0;
    reg [1:0]  r_client = 2'd0;
    reg [31:0] r_data = 32'd0;
    reg [3:0]  r_perr = 4'd0;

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
            r_valid <= 1'b0;
        else
            r_valid <= t3_valid;
    end

    always @(posedge clk) begin
        r_client <= t3_client;
        r_data <= checked_data;
        r_perr <= t3_valid ? checked_perr : 4'd0;
    end

    assign c0_rvalid = r_valid & (r_client == 2'd0);
    assign c1_rvalid = r_valid & (r_client == 2'd1);
    assign c2_rvalid = r_valid & (r_client == 2'd2);
    assign c0_rdata = r_data;
    assign c1_rdata = r_data;
    assign c2_rdata = r_data;
    assign c0_rperr = r_perr;
    assign c1_rperr = r_perr;
    assign c2_rperr = r_perr;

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

module sram_slot (
    input  wire        clk,
    input  wire        rst,

    input  wire        req,
    output reg         gnt = 1'b0,
    input  wire        we,
    input  wire [19:0] addr,
    input  wire [31:0] wdata,
    input  wire [3:0]  be,

    input  wire        pop,
    output reg         head_valid = 1'b0,
    output reg         head_we = 1'b0,
    output reg  [19:0] head_addr = 20'd0,
    output reg  [31:0] head_wdata = 32'd0,
    output reg  [3:0]  head_be = 4'd0,
    output reg         head_track = 1'b0
);

    reg        spare_valid = 1'b0;
    reg        spare_we = 1'b0;
    reg [19:0] spare_addr = 20'd0;
    reg [31:0] spare_wdata = 32'd0;
    reg [3:0]  spare_be = 4'd0;
    reg        spare_track = 1'b0;

    // gnt is only high with the spare entry empty
    wire take = req & gnt;
    wire head_free = ~head_valid | pop;
    wire spare_next = ~head_free & (spare_valid | take);

    // the entries have no reset, so an accepted command is never lost
    always @(posedge clk) begin
        if (head_free)
            head_valid <= spare_valid | take;
        spare_valid <= spare_next;
    end

    // gnt is a register, so that no client input reaches a grant in the same cycle. The
    // spare entry lets a client be accepted in every cycle while its head is issued.
    always @(posedge clk or posedge rst) begin
        if (rst)
            gnt <= 1'b0;
        else
            gnt <= ~spare_next;
    end

    always @(posedge clk) begin
        if (gnt) begin
            spare_we <= we;
            spare_addr <= addr;
            spare_wdata <= wdata;
            spare_be <= be;
        end
        if (head_free) begin
            head_we <= spare_valid ? spare_we : we;
            head_addr <= spare_valid ? spare_addr : addr;
            head_wdata <= spare_valid ? spare_wdata : wdata;
            head_be <= spare_valid ? spare_be : be;
        end
    end

    // reads accepted before a reset are carried out but not returned
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            spare_track <= 1'b0;
            head_track <= 1'b0;
        end else begin
            if (gnt)
                spare_track <= ~we;
            if (head_free)
                head_track <= spare_valid ? spare_track : ~we;
        end
    end

endmodule
