module async_fifo #(
    parameter WIDTH = 32,
    parameter ABITS = 4
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             we,
    input  wire [WIDTH-1:0] wdata,
    output wire             full,
    output wire [ABITS:0]   wlevel,

    input  wire             rclk,
    input  wire             rrst,
    input  wire             re,
    output wire [WIDTH-1:0] rdata,
    output wire             empty,
    output wire [ABITS:0]   rlevel,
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
    wire [ABITS:0] wbin_next = wbin + 1'b1;
    wire [ABITS:0] rbin_w_comb;
    reg  [ABITS:0] rbin_w;

    // the decoded far pointer is registered to keep the gray decode out of the flag
    // paths; it lags one more cycle, which only makes the level look fuller
    sync_bit #(.WIDTH(ABITS+1)) rgray_sync (.clk(wclk), .d(rgray), .q(rgray_w));
    gray_to_bin #(.WIDTH(ABITS+1)) rconv (.gray(rgray_w), .bin(rbin_w_comb));

    always @(posedge wclk or posedge wblock) begin
        if (wblock)
            rbin_w <= 0;
        else
            rbin_w <= rbin_w_comb;
    end

    assign wlevel = wbin - rbin_w;
    assign full = wblock | (wlevel[ABITS] == 1'b1);

    always @(posedge wclk) begin
        if (we && !full)
            mem[wbin[ABITS-1:0]] <= wdata;
    end

    always @(posedge wclk or posedge wblock) begin
        if (wblock) begin
            wbin <= 0;
            wgray <= 0;
        end else if (we && !full) begin
            wbin <= wbin_next;
            wgray <= wbin_next ^ (wbin_next >> 1);
        end
    end

    // read side
    wire [ABITS:0] wgray_r;
    wire [ABITS:0] wbin_r_comb;
    reg  [ABITS:0] wbin_r;
    wire [ABITS:0] rbin_next = rbin + 1'b1;
    reg  [WIDTH-1:0] rdata_q;

    // registered for the same reason; the level can only look emptier
    sync_bit #(.WIDTH(ABITS+1)) wgray_sync (.clk(rclk), .d(wgray), .q(wgray_r));
    gray_to_bin #(.WIDTH(ABITS+1)) wconv (.gray(wgray_r), .bin(wbin_r_comb));

    always @(posedge rclk or posedge rblock) begin
        if (rblock)
            wbin_r <= 0;
        else
            wbin_r <= wbin_r_comb;
    end

    assign rlevel = rblock ? {(ABITS+1){1'b0}} : wbin_r - rbin;
    assign empty = (rlevel == 0);

    always @(posedge rclk) begin
        if (re && !empty)
            rdata_q <= mem[rbin[ABITS-1:0]];
    end

    always @(posedge rclk or posedge rblock) begin
        if (rblock) begin
            rbin <= 0;
            rgray <= 0;
        end else if (re && !empty) begin
            rbin <= rbin_next;
            rgray <= rbin_next ^ (rbin_next >> 1);
        end
    end

    assign rdata = rdata_q;
    assign rblocked = rblock;

endmodule
