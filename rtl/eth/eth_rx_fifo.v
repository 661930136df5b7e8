module eth_rx_fifo #(
    parameter WIDTH = 11,
    parameter ABITS = 4
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             we,
    input  wire [WIDTH-1:0] wdata,
    output reg              full,

    input  wire             rclk,
    input  wire             rrst,
    input  wire             re,
    output reg  [WIDTH-1:0] rdata,
    output reg              empty
);

    // the shared async_fifo derives empty through a Gray decode and a subtraction, which
    // misses 167 MHz here. This one registers both flags from a Gray compare, and both
    // sides refuse traffic while either side is in reset, as in async_fifo.
    wire wrst_far, rrst_far;
    sync_bit #(.STAGES(2)) wrst_to_r (.clk(rclk), .d(wrst), .q(wrst_far));
    sync_bit #(.STAGES(2)) rrst_to_w (.clk(wclk), .d(rrst), .q(rrst_far));

    wire wblock = wrst | rrst_far;
    wire rblock = rrst | wrst_far;

    reg [WIDTH-1:0] mem [0:(1<<ABITS)-1];
    reg [ABITS:0]   wbin, wgray, rgray;
    reg [ABITS-1:0] rbin;

    // write side
    wire [ABITS:0] rgray_w;
    wire           write = we && !full;
    wire [ABITS:0] wbin_next = wbin + {{ABITS{1'b0}}, write};
    wire [ABITS:0] wgray_next = wbin_next ^ (wbin_next >> 1);

    sync_bit #(.WIDTH(ABITS+1)) rgray_sync (.clk(wclk), .d(rgray), .q(rgray_w));

    always @(posedge wclk) begin
        if (write)
            mem[wbin[ABITS-1:0]] <= wdata;
    end

    always @(posedge wclk or posedge wblock) begin
        if (wblock) begin
            wbin <= 0;
            wgray <= 0;
            full <= 1'b1;
        end else begin
            wbin <= wbin_next;
            wgray <= wgray_next;
            full <= wgray_next == {~rgray_w[ABITS:ABITS-1], rgray_w[ABITS-2:0]};
        end
    end

    // read side. The incremented pointer and its Gray code are kept in registers, so the
    // empty compare does not wait for the carry chain.
    wire [ABITS:0] wgray_r;
    wire           read = re && !empty;
    reg  [ABITS:0] rbin_inc, rgray_inc;
    wire [ABITS:0] rbin_after = rbin_inc + {{ABITS{1'b0}}, 1'b1};
    wire [ABITS:0] rgray_next = read ? rgray_inc : rgray;

    sync_bit #(.WIDTH(ABITS+1)) wgray_sync (.clk(rclk), .d(wgray), .q(wgray_r));

    always @(posedge rclk) begin
        if (read)
            rdata <= mem[rbin];
    end

    always @(posedge rclk or posedge rblock) begin
        if (rblock) begin
            rbin <= 0;
            rgray <= 0;
            rbin_inc <= 1;
            rgray_inc <= 1;
            empty <= 1'b1;
        end else begin
            if (read) begin
                rbin <= rbin_inc[ABITS-1:0];
                rgray <= rgray_inc;
                rbin_inc <= rbin_after;
                rgray_inc <= rbin_after ^ (rbin_after >> 1);
            end
            empty <= rgray_next == wgray_r;
        end
    end

endmodule
