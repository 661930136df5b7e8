module fft_commute #(
    parameter HALF = 64,
    parameter LAG = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [1:0]  in_swap,
    input  wire [35:0] in_u,
    input  wire [35:0] in_v,
    output reg         out_valid,
    output reg  [6:0]  out_pos,
    output wire [41:0] out_index,
    output wire [35:0] out_a,
    output reg  [35:0] out_b
);

    // lower path delayed, swapped on the second half of each span, upper path delayed;
    // in_v trails in_u by LAG clocks, so its line is that much shorter
    wire [35:0] v_late;

    fft_delay #(.WIDTH(36), .DEPTH(HALF - LAG)) v_line (.clk(clk), .d(in_v), .q(v_late));

    // in_swap is valid and the half-span bit of the position, once for each side
    wire [35:0] top    = in_swap[0] ? v_late : in_u;
    wire [35:0] bottom = in_swap[1] ? in_u : v_late;

    fft_delay #(.WIDTH(36), .DEPTH(HALF + 1)) top_line (.clk(clk), .d(top), .q(out_a));

    always @(posedge clk)
        out_b <= bottom;

    // frame position follows the data
    reg [HALF-1:0] valid_line;
    reg [6:0]      count;
    wire           valid_late = valid_line[HALF-1];
    wire [HALF-1:0] valid_next;

    generate
        if (HALF == 1) begin : g_single
            assign valid_next = in_valid;
        end else begin : g_line
            assign valid_next = {valid_line[HALF-2:0], in_valid};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid_line <= 0;
            count <= 0;
            out_valid <= 1'b0;
        end else begin
            valid_line <= valid_next;
            if (valid_late)
                count <= count + 1'b1;
            out_valid <= valid_late;
        end
        out_pos <= count;
    end

    // six copies of the position for the next stage's twiddle table, a clock ahead of
    // out_pos, because the table output is registered. count and valid_late are both zero
    // in reset, so the copies need no reset term.
    wire [6:0] count_next = count + {6'd0, valid_late};

    pipe_copy #(.WIDTH(42)) index_copy (.clk(clk), .d({6{count_next}}), .q(out_index));

endmodule
