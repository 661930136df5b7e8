// kept whole so that synthesis cannot merge the control registers of the two polarizations,
// which are placed on opposite sides of the die
(* keep_hierarchy *)
module fft_real512 #(
    parameter TWIDDLE_FILE = "gen/tables/fft_twiddles.hex",
    parameter UNPACK_FILE = "gen/tables/fft_unpack.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        fir_valid,
    input  wire [47:0] fir_y,
    input  wire [8:0]  fir_branch,
    input  wire [40:0] fir_frame,
    input  wire        fir_ok,

    output wire        out_valid,
    output wire [7:0]  out_k0,
    output wire [7:0]  out_k1,
    output wire [35:0] out_x0,
    output wire [35:0] out_x1,
    output wire [40:0] out_frame,
    output wire        out_ok
);

    // local reset copies: the input buffer, each stage with its commutator, the unpacking
    wire       rst_input, rst_unpack;
    wire [7:0] rst_stage;

    reset_copy reset_input (.clk(clk), .rst_in(rst), .rst(rst_input));
    reset_copy reset_unpack (.clk(clk), .rst_in(rst), .rst(rst_unpack));

    // packing and frame buffers
    wire        frame_done;
    wire [40:0] done_frame;
    wire        done_ok;

    wire        stage_valid [0:8];
    wire [6:0]  stage_pos [0:8];
    wire [41:0] stage_index [0:8];
    wire [35:0] stage_a [0:8];
    wire [35:0] stage_b [0:8];

    fft_input input_buffer (
        .clk(clk), .rst(rst_input),
        .fir_valid(fir_valid), .fir_y(fir_y), .fir_branch(fir_branch),
        .fir_frame(fir_frame), .fir_ok(fir_ok),
        .frame_done(frame_done), .done_frame(done_frame), .done_ok(done_ok),
        .st_valid(stage_valid[0]), .st_pos(stage_pos[0]), .st_index(stage_index[0]),
        .st_a(stage_a[0]), .st_b(stage_b[0]));

    // eight stages, a commutator between each pair
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_stage
            wire        bf_valid;
            wire [6:0]  bf_pos;
            wire [1:0]  bf_swap;
            wire [35:0] bf_u, bf_v;

            reset_copy reset_stage (.clk(clk), .rst_in(rst), .rst(rst_stage[s]));

            fft_stage #(.STAGE(s), .TWIDDLE_FILE(TWIDDLE_FILE)) butterfly (
                .clk(clk), .rst(rst_stage[s]),
                .in_valid(stage_valid[s]), .in_pos(stage_pos[s]), .in_index(stage_index[s]),
                .in_a(stage_a[s]), .in_b(stage_b[s]),
                .out_valid(bf_valid), .out_pos(bf_pos), .out_swap(bf_swap),
                .out_u(bf_u), .out_v(bf_v));

            // the lower output trails by three clocks on stages 0 to 4 and by two on stage 5
            if (s < 7) begin : g_commute
                wire [6:0] unused_pos = bf_pos;

                fft_commute #(.HALF(64 >> s), .LAG(s <= 4 ? 3 : s == 5 ? 2 : 0)) commute (
                    .clk(clk), .rst(rst_stage[s]),
                    .in_valid(bf_valid), .in_swap(bf_swap), .in_u(bf_u), .in_v(bf_v),
                    .out_valid(stage_valid[s+1]), .out_pos(stage_pos[s+1]), .out_index(stage_index[s+1]),
                    .out_a(stage_a[s+1]), .out_b(stage_b[s+1]));
            end else begin : g_last
                wire [1:0] unused_swap = bf_swap;

                assign stage_valid[8] = bf_valid;
                assign stage_pos[8] = bf_pos;
                assign stage_index[8] = 42'd0;
                assign stage_a[8] = bf_u;
                assign stage_b[8] = bf_v;
            end
        end
    endgenerate

    // frame tags wait in a short queue, at most three frames are in flight
    reg  [41:0] tag_queue [0:3];
    reg  [1:0]  tag_head, tag_tail;
    wire        tag_take;

    always @(posedge clk) begin
        if (rst_unpack) begin
            tag_head <= 0;
            tag_tail <= 0;
        end else begin
            if (frame_done)
                tag_tail <= tag_tail + 1'b1;
            if (tag_take)
                tag_head <= tag_head + 1'b1;
        end
        if (frame_done)
            tag_queue[tag_tail] <= {done_ok, done_frame};
    end

    wire [41:0] tag = tag_queue[tag_head];

    fft_unpack #(.UNPACK_FILE(UNPACK_FILE)) unpack (
        .clk(clk), .rst(rst_unpack),
        .in_valid(stage_valid[8]), .in_pos(stage_pos[8]),
        .in_low(stage_a[8]), .in_high(stage_b[8]),
        .tag_take(tag_take), .tag_frame(tag[40:0]), .tag_ok(tag[41]),
        .out_valid(out_valid), .out_k0(out_k0), .out_k1(out_k1),
        .out_x0(out_x0), .out_x1(out_x1), .out_frame(out_frame), .out_ok(out_ok));

endmodule
