module capture_fifo #(
    parameter WIDTH = 24,
    parameter ABITS = 4
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             we,
    input  wire [WIDTH-1:0] wdata,
    output wire             full,

    input  wire             rclk,
    input  wire             rrst,
    input  wire             re,
    output reg  [WIDTH-1:0] rdata,
    output reg              rtaken,
    output reg  [ABITS:0]   rlevel,
    output wire             rblocked
);

    // both sides refuse traffic while either side is in reset: the reset of the far side
    // reaches each side through its own synchronizer
    wire wrst_far, rrst_far;
    sync_bit #(.STAGES(2)) wrst_to_r (.clk(rclk), .d(wrst), .q(wrst_far));
    sync_bit #(.STAGES(2)) rrst_to_w (.clk(wclk), .d(rrst), .q(rrst_far));

    wire wblock = wrst | rrst_far;
    wire rblock = rrst | wrst_far;

    reg [WIDTH-1:0] mem [0:(1<<ABITS)-1];
    reg [ABITS:0]   wbin, wgray;
    reg [ABITS:0]   rbin, rgray;

    // write side
    wire [ABITS:0] rgray_w;
    wire [ABITS:0] rbin_w_comb;
    reg  [ABITS:0] rbin_w;
    wire [ABITS:0] wbin_next = wbin + 1'b1;
    wire [ABITS:0] wlevel = wbin - rbin_w;

    // The decoded far pointer is registered to keep the gray decode out of the full test, and
    // the full test itself is registered, so the write enable of the memory is one LUT of
    // flip-flops. The test refuses a word when the level of the cycle before was one short of
    // full, which one write since then may have filled. It is set while the fifo is blocked
    // and for the first cycle after, so the block needs no gate of its own. Every lag only
    // makes the fifo look fuller.
    reg full_seen;

    sync_bit #(.WIDTH(ABITS+1)) rgray_sync (.clk(wclk), .d(rgray), .q(rgray_w));
    gray_to_bin #(.WIDTH(ABITS+1)) rconv (.gray(rgray_w), .bin(rbin_w_comb));

    assign full = full_seen;

    wire accept = we && !full;

    always @(posedge wclk)
        if (accept)
            mem[wbin[ABITS-1:0]] <= wdata;

    always @(posedge wclk or posedge wblock) begin
        if (wblock) begin
            rbin_w <= 0;
            wbin <= 0;
            wgray <= 0;
            full_seen <= 1'b1;
        end else begin
            rbin_w <= rbin_w_comb;
            full_seen <= wlevel[ABITS] || &wlevel[ABITS-1:0];
            if (accept) begin
                wbin <= wbin_next;
                wgray <= wbin_next ^ (wbin_next >> 1);
            end
        end
    end

    // Read side. The read enable is registered on entry, and the level, the data and a taken
    // flag leave registers. The level and a non-empty flag are formed for both outcomes of the
    // read of this cycle, which only picks one, so the read loop is one LUT and a multiplexer.
    // The level never lags the read pointer, and the decoded write pointer is registered once
    // more, which only makes the fifo look emptier.
    wire [ABITS:0] wgray_r;
    wire [ABITS:0] wbin_r_comb;
    reg  [ABITS:0] wbin_r;
    reg            read, nonempty;

    sync_bit #(.WIDTH(ABITS+1)) wgray_sync (.clk(rclk), .d(wgray), .q(wgray_r));
    gray_to_bin #(.WIDTH(ABITS+1)) wconv (.gray(wgray_r), .bin(wbin_r_comb));

    wire           take = read && nonempty;
    wire [ABITS:0] rbin_plus = rbin + 1'b1;
    wire [ABITS:0] rbin_next = take ? rbin_plus : rbin;
    wire [ABITS:0] held = wbin_r - rbin;
    wire [ABITS:0] held_after = wbin_r - rbin_plus;

    always @(posedge rclk)
        if (take)
            rdata <= mem[rbin[ABITS-1:0]];

    always @(posedge rclk or posedge rblock) begin
        if (rblock) begin
            read <= 1'b0;
            rtaken <= 1'b0;
            wbin_r <= 0;
            rbin <= 0;
            rgray <= 0;
            rlevel <= 0;
            nonempty <= 1'b0;
        end else begin
            read <= re;
            rtaken <= take;
            wbin_r <= wbin_r_comb;
            rbin <= rbin_next;
            rgray <= rbin_next ^ (rbin_next >> 1);
            rlevel <= take ? held_after : held;
            nonempty <= take ? held_after != 0 : held != 0;
        end
    end

    assign rblocked = rblock;

endmodule
