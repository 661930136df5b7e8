`default_nettype none

// one source and one sink joined by their boundary registers, with free valid and ready;
// CREDITS is set above DEPTH by the bad case
module credit_link #(
    parameter CREDITS = 6,
    parameter DEPTH = 6
) (
    input wire       clk,
    input wire       in_valid,
    input wire [3:0] in_data,
    input wire       out_ready,
    input wire [7:0] watch_pick
);

    reg rst = 1'b1;
    always @(posedge clk)
        rst <= 1'b0;

    wire       in_ready, link_valid, credit, out_valid;
    wire [3:0] link_data, out_data;

    credit_tx #(.WIDTH(4), .CREDITS(CREDITS)) tx (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(link_valid), .out_data(link_data), .credit(credit)
    );

    credit_rx #(.WIDTH(4), .DEPTH(DEPTH)) rx (
        .clk(clk), .rst(rst),
        .in_valid(link_valid), .in_data(link_data), .credit(credit),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
    );

    // sequence numbers of entries sent and taken, so that order and loss are checked
    reg [7:0] sent = 8'd0, taken = 8'd0;
    wire send = in_valid && in_ready;
    wire take = out_valid && out_ready;
    always @(posedge clk) begin
        if (rst) begin
            sent <= 8'd0;
            taken <= 8'd0;
        end else begin
            sent <= sent + send;
            taken <= taken + take;
        end
    end

    // every credit is somewhere: at the source, on the wire, in the queue or on its way back
    wire [7:0] held = tx.count + tx.out_valid + rx.in_valid_q + rx.level + rx.credit
                      + tx.credit_q;

    always @(posedge clk) begin
        if (rst)
            assert (!in_ready);
        if (!rst) begin
            assert (rx.level <= DEPTH);
            assert (held == CREDITS);
            assert (sent - taken == tx.out_valid + rx.in_valid_q + rx.level);
        end
    end

    // the data of the entry sent n-th is taken n-th (bounded check only, because the
    // induction does not relate the queue's contents to the entries sent)
`ifdef ORDER
    reg [7:0] watch;
    reg [3:0] watch_data;
    reg       watch_sent = 1'b0;
    always @(posedge clk) begin
        if (rst)
            watch <= watch_pick;
        if (!rst && send && sent == watch) begin
            watch_data <= in_data;
            watch_sent <= 1'b1;
        end
        if (!rst && take && taken == watch) begin
            assert (watch_sent);
            assert (out_data == watch_data);
        end
    end
`endif

endmodule
