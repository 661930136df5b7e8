`timescale 1ns / 1ps

module tb_xcheck;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg  [31:0] ring_written = 32'd0;
    reg         ring_any = 1'b0;
    wire        top_req, bot_req, top_we, bot_we;
    wire [19:0] top_addr, bot_addr;
    wire [31:0] top_wdata, bot_wdata;
    wire [3:0]  top_be, bot_be;
    reg  [2:0]  top_pending = 3'd0, bot_pending = 3'd0;
    wire        g_valid, g_first, g_last, g_block_last;
    wire [63:0] g_sum;
    wire [31:0] g_t, g_t0, parity_count, stall_count, hold_count;
    wire [14:0] g_d, g_dmax;
    wire        g_credit, block_start, sink_valid;
    reg         sink_ready = 1'b1;

    dedisp_engine dut (
        .clk(clk), .rst(rst), .enable(1'b1),
        .top_req(top_req), .top_gnt(top_req), .top_we(top_we), .top_addr(top_addr),
        .top_wdata(top_wdata), .top_be(top_be), .top_rvalid(top_pending[2]),
        .top_rdata({top_addr[7:0], top_addr[15:8], top_addr[7:0], top_addr[15:8]}), .top_rperr(4'd0),
        .bot_req(bot_req), .bot_gnt(bot_req), .bot_we(bot_we), .bot_addr(bot_addr),
        .bot_wdata(bot_wdata), .bot_be(bot_be), .bot_rvalid(bot_pending[2]),
        .bot_rdata(32'h40404040), .bot_rperr(4'b0010),
        .ring_written(ring_written), .ring_any(ring_any), .valid_from(32'd100),
        .g_valid(g_valid), .g_credit(g_credit), .g_sum(g_sum), .g_t(g_t), .g_d(g_d),
        .g_dmax(g_dmax), .g_t0(g_t0), .g_first(g_first), .g_last(g_last),
        .g_block_last(g_block_last), .block_start(block_start),
        .parity_count(parity_count), .stall_count(stall_count), .hold_count(hold_count)
    );

    // the boxcar unit's end of the g stream, taking four groups in five cycles
    credit_rx #(.WIDTH(1), .DEPTH(16)) sink (
        .clk(clk), .rst(rst), .in_valid(g_valid), .in_data(1'b0), .credit(g_credit),
        .out_valid(sink_valid), .out_ready(sink_ready), .out_data()
    );

    // reads return three cycles after the grant
    always @(posedge clk) begin
        top_pending <= {top_pending[1:0], top_req};
        bot_pending <= {bot_pending[1:0], bot_req};
    end

    integer cycle = 0;
    integer groups = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 20)
            rst <= 1'b0;
        if (cycle == 200)
            ring_any <= 1'b1;
        if (cycle >= 200 && cycle % 40 == 0)
            ring_written <= ring_written + 32'd1;
        sink_ready <= (cycle % 5) != 0;

        if (cycle > 21) begin
            if ((^{top_req, bot_req, top_we, bot_we, g_valid, block_start, parity_count, stall_count,
                   hold_count}) === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("cycle %0d: unknown control output", cycle);
            end
            if (top_req && (^top_addr) === 1'bx || bot_req && (^bot_addr) === 1'bx) begin
                errors = errors + 1;
                $display("cycle %0d: unknown address with a request", cycle);
            end
            if (g_valid && (^{g_sum, g_t, g_d, g_dmax, g_t0, g_first, g_last, g_block_last}) === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("cycle %0d: unknown trial sum d %0d t %0d", cycle, g_d, g_t);
            end
        end
        if (g_valid)
            groups <= groups + 1;

        if (cycle == 30000) begin
            $display("%s: %0d groups, %0d unknown outputs, parity %0d, stall %0d",
                     errors == 0 && groups > 0 ? "PASS" : "FAIL", groups, errors, parity_count, stall_count);
            $finish;
        end
    end

endmodule
