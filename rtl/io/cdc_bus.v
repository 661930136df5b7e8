module cdc_bus #(
    parameter WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_idle,

    input  wire             dst_clk,
    input  wire             dst_rst,
    input  wire             dst_down,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_update
);

    reg             request;
    reg             acknowledge;
    reg [WIDTH-1:0] held;
    wire            request_sync;
    wire            acknowledge_sync;

    sync_bit #(.STAGES(2)) ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_sync));
    sync_bit #(.STAGES(2)) req_sync (.clk(dst_clk), .d(request), .q(request_sync));

    // source side
    assign src_idle = (request == acknowledge_sync);

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            request <= 1'b0;
            held <= RESET_VALUE;
        end else if (src_idle) begin
            held <= src_data;
            request <= ~request;
        end

    // destination side
    // held stays still from a toggle of request until its acknowledge returns, so it is taken
    // without a synchronizer. The load is decided a cycle ahead into a kept copy for every
    // eight bits, because the bits go to registers spread over the receiving unit, and the
    // acknowledge follows the load.
    localparam GROUPS = (WIDTH + 7) / 8;

    wire [GROUPS-1:0] load;
    wire [GROUPS-1:0] down;
    // the reset enters the decision through a register, because the reset copy also reaches
    // every group of dst_data and is placed among them
    reg               running;
    wire              start = running & (request_sync != acknowledge) & ~load[0];

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    pipe_copy #(.WIDTH(GROUPS)) load_copy (.clk(dst_clk), .d({GROUPS{start}}), .q(load));

    // a source reset clears the request toggle, which looks the same as no new value, so
    // the destination is told from its own side when the source is down
    reg down_before;

    pipe_copy #(.WIDTH(GROUPS)) down_copy (.clk(dst_clk), .d({GROUPS{dst_down}}), .q(down));

    // The source reset clears held at once on an untimed path and the copies of dst_down
    // come a cycle late, so dst_down itself drops a load decided before it rose. It reaches
    // only the enable of each group.
    wire [GROUPS-1:0] take = load & ~{GROUPS{dst_down}};

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            acknowledge <= 1'b0;
            dst_update <= 1'b0;
            down_before <= 1'b0;
        end else begin
            down_before <= down[0];
            dst_update <= down[0] ? ~down_before : take[0];
            if (load[0])
                acknowledge <= request_sync;
        end

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam LOW = 8 * group;
            localparam BITS = (WIDTH - LOW) < 8 ? (WIDTH - LOW) : 8;

            always @(posedge dst_clk or posedge dst_rst)
                if (dst_rst)
                    dst_data[LOW +: BITS] <= RESET_VALUE[LOW +: BITS];
                else if (down[group])
                    dst_data[LOW +: BITS] <= RESET_VALUE[LOW +: BITS];
                else if (take[group])
                    dst_data[LOW +: BITS] <= held[LOW +: BITS];

`ifndef SYNTHESIS
            always @(posedge dst_clk)
                if (!dst_rst && dst_down && take[group] && !down[group]) begin
                    $display("ERROR %t %m: held loaded while dst_down is high", $time);
                    $stop;
                end
`endif
        end
    endgenerate

endmodule
