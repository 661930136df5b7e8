module clock_monitor #(
    parameter CLOCKS = 3,
    parameter GATE_CYCLES = 125000,
    parameter LOST_CYCLES = 512,
    parameter PRESENT_EDGES = 256
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [CLOCKS-1:0]    watched,

    output wire [CLOCKS-1:0]    lost,
    output wire [CLOCKS-1:0]    lost_event,
    output wire [CLOCKS*18-1:0] frequency_khz,
    output reg                  frequency_update
);

    localparam GATE_BITS = $clog2(GATE_CYCLES);
    localparam LOST_BITS = $clog2(LOST_CYCLES + 1);
    localparam PRESENT_BITS = $clog2(PRESENT_EDGES + 1);

    // a local copy of the reset for the gate and one for each watched clock
    wire gate_rst;

    reset_copy gate_reset (.clk(clk), .rst_in(rst), .rst(gate_rst));

    // gate of exactly GATE_CYCLES sys cycles, 1 ms at 125 MHz. gate_end is registered a
    // count early because it enables every frequency register of the monitor.
    reg [GATE_BITS-1:0] gate;
    reg                 gate_end;

    always @(posedge clk or posedge gate_rst)
        if (gate_rst) begin
            gate <= 0;
            gate_end <= 1'b0;
        end else begin
            gate <= gate_end ? {GATE_BITS{1'b0}} : gate + 1'b1;
            gate_end <= (gate == GATE_CYCLES - 2);
        end

    genvar c;
    generate
        for (c = 0; c < CLOCKS; c = c + 1) begin : g_clock
            // divide by eight in the watched domain, so each level lasts four of its cycles
            // the divider has no reset because the domain reset itself depends on this monitor
            reg [2:0] divider = 3'd0;

            always @(posedge watched[c])
                divider <= divider + 1'b1;

            wire clock_rst;
            wire toggle;
            reg  toggle_before;

            reset_copy clock_reset (.clk(clk), .rst_in(rst), .rst(clock_rst));
            sync_bit #(.STAGES(2)) sync (.clk(clk), .d(divider[2]), .q(toggle));

            wire edge_seen = toggle != toggle_before;

            reg [15:0]               edges;
            reg [LOST_BITS-1:0]      silent;
            reg [PRESENT_BITS-1:0]   good_edges;
            reg                      gone;
            reg                      gone_event;
            reg [17:0]               khz;

            assign lost[c] = gone;
            assign lost_event[c] = gone_event;
            assign frequency_khz[c*18 +: 18] = khz;

            always @(posedge clk or posedge clock_rst) begin
                if (clock_rst) begin
                    toggle_before <= 1'b0;
                    edges <= 0;
                    silent <= 0;
                    good_edges <= 0;
                    gone <= 1'b1;
                    gone_event <= 1'b0;
                    khz <= 0;
                end else begin
                    toggle_before <= toggle;
                    gone_event <= 1'b0;

                    // one edge of the toggle is four cycles of the watched clock
                    if (gate_end) begin
                        khz <= {edges, 2'b00};
                        edges <= {15'd0, edge_seen};
                    end else if (edge_seen) begin
                        edges <= edges + 1'b1;
                    end

                    // lost after LOST_CYCLES without an edge, present again after PRESENT_EDGES edges
                    if (edge_seen) begin
                        silent <= 0;
                        if (gone) begin
                            good_edges <= good_edges + 1'b1;
                            if (good_edges == PRESENT_EDGES - 1)
                                gone <= 1'b0;
                        end
                    end else if (silent == LOST_CYCLES) begin
                        good_edges <= 0;
                        if (!gone)
                            gone_event <= 1'b1;
                        gone <= 1'b1;
                    end else begin
                        silent <= silent + 1'b1;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or posedge gate_rst)
        if (gate_rst)
            frequency_update <= 1'b0;
        else
            frequency_update <= gate_end;

endmodule
