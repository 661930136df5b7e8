module search_dev_top #(
    parameter G_QUEUE = 16,
    parameter CAND_QUEUE = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         g_valid,
    output wire         g_ready,
    input  wire [63:0]  g_sum,
    input  wire [31:0]  g_t,
    input  wire [14:0]  g_d,
    input  wire [14:0]  g_dmax,
    input  wire [31:0]  g_t0,
    input  wire         g_first,
    input  wire         g_last,
    input  wire         g_block_last,

    input  wire [31:0]  valid_from,
    input  wire [15:0]  threshold,
    input  wire [125:0] k_width,
    input  wire [7:0]   gap,
    input  wire         time_invalid,

    input  wire         deg_valid,
    input  wire [31:0]  deg_j,
    input  wire         deg_flag,

    output wire         raw_valid,
    output wire [3:0]   raw_hit,
    output wire [11:0]  raw_wcode,
    output wire [63:0]  raw_snr,
    output wire [31:0]  raw_t,
    output wire [14:0]  raw_d,

    output wire         cand_valid,
    input  wire         cand_ready,
    output wire [14:0]  cand_d,
    output wire [14:0]  cand_dlo,
    output wire [14:0]  cand_dhi,
    output wire [31:0]  cand_t,
    output wire [31:0]  cand_tlo,
    output wire [31:0]  cand_thi,
    output wire [2:0]   cand_wcode,
    output wire [15:0]  cand_snr,
    output wire [15:0]  cand_count,
    output wire [7:0]   cand_flags,
    output wire [31:0]  dropped,

    output wire         release_decided,
    output wire         release_lost
);

    localparam GROUP = 64 + 32 + 15 + 15 + 32 + 3;
    localparam CAND  = 15 + 15 + 15 + 32 + 32 + 32 + 3 + 16 + 16 + 8;

    // the engine and the cutout reader each end in their own copy of the reset
    wire rst_source, rst_sink;

    reset_copy reset_source (.clk(clk), .rst_in(rst), .rst(rst_source));
    reset_copy reset_sink (.clk(clk), .rst_in(rst), .rst(rst_sink));

    // engine side of the group stream
    wire             group_valid, group_credit, source_ready;
    wire [GROUP-1:0] group;
    wire [63:0]      group_sum;
    wire [31:0]      group_t, group_t0;
    wire [14:0]      group_d, group_dmax;
    wire             group_first, group_last, group_block_last;

    assign g_ready = source_ready & ~rst_source;

    credit_tx #(.WIDTH(GROUP), .CREDITS(G_QUEUE)) source (
        .clk(clk), .rst(rst_source),
        .in_valid(g_valid & ~rst_source), .in_ready(source_ready),
        .in_data({g_sum, g_t, g_d, g_dmax, g_t0, g_first, g_last, g_block_last}),
        .out_valid(group_valid), .out_data(group), .credit(group_credit));

    assign {group_sum, group_t, group_d, group_dmax, group_t0, group_first, group_last, group_block_last} = group;

    // the blocks come in step, so the engine's t0 is that of the last group taken
    reg [31:0] engine_t0;

    always @(posedge clk)
        if (g_valid && g_ready)
            engine_t0 <= g_t0;

    wire [14:0] raw_dmax;
    wire [31:0] raw_t0;
    wire        raw_block_start, raw_trial_end, raw_block_end, raw_credit;

    boxcar_snr #(.G_QUEUE(G_QUEUE)) boxcar (
        .clk(clk), .rst(rst),
        .g_valid(group_valid), .g_credit(group_credit), .g_sum(group_sum), .g_t(group_t),
        .g_d(group_d), .g_dmax(group_dmax), .g_t0(group_t0), .g_first(group_first),
        .g_last(group_last), .g_block_last(group_block_last),
        .valid_from(valid_from), .threshold(threshold), .k_width(k_width),
        .raw_valid(raw_valid), .raw_credit(raw_credit), .raw_hit(raw_hit), .raw_wcode(raw_wcode),
        .raw_snr(raw_snr), .raw_t(raw_t), .raw_d(raw_d), .raw_dmax(raw_dmax), .raw_t0(raw_t0),
        .raw_block_start(raw_block_start), .raw_trial_end(raw_trial_end),
        .raw_block_end(raw_block_end), .dropped(budget_dropped));

    wire            sift_valid, sift_credit;
    wire [31:0]     budget_dropped, sift_dropped;

    assign dropped = budget_dropped + sift_dropped;

    // every release decision of the sifter, and whether it found no credit
    assign release_decided = sift.state == 4'd11 && sift.release_now;
    assign release_lost = release_decided && !sift.cand_room;
    wire [CAND-1:0] sift_record;

    sifter #(.CAND_CREDITS(CAND_QUEUE)) sift (
        .clk(clk), .rst(rst),
        .raw_valid(raw_valid), .raw_credit(raw_credit), .raw_hit(raw_hit), .raw_wcode(raw_wcode),
        .raw_snr(raw_snr), .raw_t(raw_t), .raw_d(raw_d), .raw_dmax(raw_dmax), .raw_t0(raw_t0),
        .raw_block_start(raw_block_start), .raw_trial_end(raw_trial_end),
        .raw_block_end(raw_block_end),
        .gap(gap), .time_invalid(time_invalid), .engine_t0(engine_t0),
        .deg_valid(deg_valid), .deg_j(deg_j), .deg_flag(deg_flag),
        .cand_valid(sift_valid), .cand_credit(sift_credit),
        .cand_d(sift_record[CAND-1 -: 15]), .cand_dlo(sift_record[CAND-16 -: 15]),
        .cand_dhi(sift_record[CAND-31 -: 15]), .cand_t(sift_record[CAND-46 -: 32]),
        .cand_tlo(sift_record[CAND-78 -: 32]), .cand_thi(sift_record[CAND-110 -: 32]),
        .cand_wcode(sift_record[CAND-142 -: 3]), .cand_snr(sift_record[CAND-145 -: 16]),
        .cand_count(sift_record[CAND-161 -: 16]), .cand_flags(sift_record[7:0]),
        .dropped(sift_dropped));

    // cutout reader side of the candidate stream
    credit_rx #(.WIDTH(CAND), .DEPTH(CAND_QUEUE)) sink (
        .clk(clk), .rst(rst_sink),
        .in_valid(sift_valid), .in_data(sift_record), .credit(sift_credit),
        .out_valid(cand_valid), .out_ready(cand_ready),
        .out_data({cand_d, cand_dlo, cand_dhi, cand_t, cand_tlo, cand_thi, cand_wcode, cand_snr,
                   cand_count, cand_flags}));

endmodule
