`default_nettype none
`include "frb_config.vh"

module cutout_reader #(
    parameter RING_LOG2 = `FRB_RING_LOG2,
    parameter DELAY_TABLE = "gen/tables/delay_table.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        cand_valid,
    output wire        cand_credit,
    input  wire [14:0] cand_d,
    input  wire [14:0] cand_dlo,
    input  wire [14:0] cand_dhi,
    input  wire [31:0] cand_t,
    input  wire [31:0] cand_tlo,
    input  wire [31:0] cand_thi,
    input  wire [2:0]  cand_wcode,
    input  wire [15:0] cand_snr,
    input  wire [15:0] cand_count,
    input  wire [7:0]  cand_flags,

    output wire        cp_valid,
    input  wire        cp_credit,
    output wire [31:0] cp_num,
    output wire [14:0] cp_d,
    output wire [14:0] cp_dlo,
    output wire [14:0] cp_dhi,
    output wire [31:0] cp_t,
    output wire [31:0] cp_tlo,
    output wire [31:0] cp_thi,
    output wire [2:0]  cp_wcode,
    output wire [15:0] cp_snr,
    output wire [15:0] cp_count,
    output wire [7:0]  cp_flags,

    input  wire [9:0]  cutout_len,

    input  wire [31:0] ring_written,
    input  wire [31:0] ring_head,
    input  wire        ring_any,
    input  wire [31:0] valid_from,

    output wire        t_req,
    input  wire        t_gnt,
    output wire        t_we,
    output wire [19:0] t_addr,
    input  wire        t_rvalid,
    input  wire [31:0] t_rdata,
    input  wire [3:0]  t_rperr,

    output wire        b_req,
    input  wire        b_gnt,
    output wire        b_we,
    output wire [19:0] b_addr,
    input  wire        b_rvalid,
    input  wire [31:0] b_rdata,
    input  wire [3:0]  b_rperr,

    output reg         co_valid,
    output reg  [31:0] co_cand,
    output reg  [15:0] co_first,
    output reg  [15:0] co_nchan,
    output reg  [15:0] co_len,
    output reg  [7:0]  co_flags,
    output reg  [31:0] co_start,
    input  wire [9:0]  co_raddr,
    output reg  [7:0]  co_rdata,
    input  wire        co_done
);

    localparam [31:0] RING = 32'd1 << RING_LOG2;

    localparam CAND_BITS = 184;

    // settings and ring state, registered on entry
    reg [9:0]  cutout_len_q;
    reg [31:0] ring_written_q, ring_head_q, valid_from_q;
    reg        ring_any_q;

    always @(posedge clk) begin
        cutout_len_q <= cutout_len;
        ring_written_q <= ring_written;
        ring_head_q <= ring_head;
        valid_from_q <= valid_from;
        ring_any_q <= ring_any && !rst;
    end

    // released candidates from the sifter
    wire                 offered;
    wire [CAND_BITS-1:0] offer;
    wire                 record_room;
    wire                 cand_take;

    credit_rx #(.WIDTH(CAND_BITS), .DEPTH(16)) candidates (
        .clk(clk), .rst(rst),
        .in_valid(cand_valid),
        .in_data({cand_d, cand_dlo, cand_dhi, cand_t, cand_tlo, cand_thi, cand_wcode, cand_snr,
                  cand_count, cand_flags}),
        .credit(cand_credit),
        .out_valid(offered), .out_ready(cand_take), .out_data(offer)
    );

    wire [14:0] offer_d = offer[183:169];
    wire [31:0] offer_t = offer[138:107];
    wire [2:0]  offer_wcode = offer[42:40];

    // candidate numbering and the cutout queue
    reg [31:0] cand_number;
    reg [81:0] queue [0:15];
    reg [4:0]  queue_wr, queue_rd;
    wire queue_empty = queue_wr == queue_rd;

    // the full flag is kept in a register, set only by a push onto 15 entries without a pop
    reg        queue_full;
    wire       queue_pop;
    wire       queue_push = cand_take & ~queue_full;
    wire       queue_almost = queue_wr - queue_rd == 5'd15;

    // a candidate is taken whenever its record can go on to the packetizer at once. With the
    // cutout queue full it gets no cutout, and its record says so in flag bit 2.
    assign cand_take = offered && record_room && !rst;

    wire [CAND_BITS-1:0] record = {offer[CAND_BITS-1:3], offer[2] | queue_full, offer[1:0]};

    credit_tx #(.WIDTH(32 + CAND_BITS), .CREDITS(2)) records (
        .clk(clk), .rst(rst),
        .in_valid(cand_take), .in_ready(record_room), .in_data({cand_number, record}),
        .out_valid(cp_valid),
        .out_data({cp_num, cp_d, cp_dlo, cp_dhi, cp_t, cp_tlo, cp_thi, cp_wcode, cp_snr, cp_count,
                   cp_flags}),
        .credit(cp_credit)
    );

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_wr[3:0]] <= {cand_number, offer_d, offer_t, offer_wcode};
    end

    always @(posedge clk) begin
        if (rst) begin
            cand_number <= 32'd0;
            queue_wr <= 5'd0;
            queue_full <= 1'b0;
        end else begin
            if (cand_take)
                cand_number <= cand_number + 32'd1;
            queue_wr <= queue_wr + {4'd0, queue_push};
            queue_full <= !queue_pop && (queue_full || (queue_push && queue_almost));
        end
    end

    // channel delays
    reg  [7:0]  channel;
    wire [23:0] step;
    reg  [23:0] step_q;

    ram_sdp #(.WIDTH(24), .DEPTH(256), .ABITS(8), .INIT(DELAY_TABLE)) delay_rom (
        .wclk(clk), .we(1'b0), .waddr(8'd0), .wdata(24'd0),
        .rclk(clk), .re(1'b1), .raddr(channel), .rdata(step)
    );

    always @(posedge clk)
        step_q <= step;

    // chunk buffer, two chunks of 256 words
    reg        fill_buffer;
    reg [7:0]  fill_word;
    reg        buffer_we;
    reg [8:0]  buffer_waddr;
    reg [31:0] buffer_wdata;
    wire [31:0] buffer_rdata;
    reg        present_buffer;

    // the packetizer's read: address, RAM word and byte are registered on this side, so the
    // byte comes back four cycles after the address
    reg [9:0]  chunk_raddr;
    reg [1:0]  read_lane, word_lane;
    reg [31:0] buffer_word;
    reg        co_done_q;

    ram_sdp #(.WIDTH(32), .DEPTH(512), .ABITS(9)) chunk_ram (
        .wclk(clk), .we(buffer_we), .waddr(buffer_waddr), .wdata(buffer_wdata),
        .rclk(clk), .re(1'b1), .raddr({present_buffer, chunk_raddr[9:2]}), .rdata(buffer_rdata)
    );

    always @(posedge clk) begin
        chunk_raddr <= co_raddr;
        read_lane <= chunk_raddr[1:0];
        buffer_word <= buffer_rdata;
        word_lane <= read_lane;
        co_rdata <= buffer_word[8*word_lane +: 8];
        co_done_q <= co_done && !rst;
    end

    // cutout schedule
    localparam IDLE = 4'd0, POP = 4'd1, WAIT = 4'd2, LOOKUP = 4'd3, LOAD = 4'd4, MULTIPLY = 4'd5,
               PLACE = 4'd6, FETCH = 4'd7, HANDOFF = 4'd8, ORIGIN = 4'd9, ROUND = 4'd10, SPAN = 4'd11;

    reg [3:0]  state;

    assign queue_pop = state == POP;
    reg [31:0] cutout_number;
    reg [14:0] trial;
    reg [31:0] origin;
    reg [1:0]  len_code;
    reg [35:0] product;
    reg [14:0] multiplier;
    reg [3:0]  bit_count;
    reg [RING_LOG2-3:0] start_word;
    reg [31:0] popped_t;
    reg [6:0]  popped_width;
    reg [7:0]  issued, returned;
    reg        fetching;
    reg [4:0]  chunk_channel;
    reg [7:0]  chunk_first;
    reg [31:0] chunk_start;
    reg        flag_lost, flag_invalid, flag_parity;

    wire [81:0] head = queue[queue_rd[3:0]];
    wire [6:0]  width = 7'd1 << head[2:0];
    wire [1:0]  requested_code = cutout_len_q >= 10'd512 ? 2'd3 : cutout_len_q >= 10'd256 ? 2'd2
                               : cutout_len_q >= 10'd128 ? 2'd1 : 2'd0;

    wire [9:0]  len = 10'd64 << len_code;
    wire [9:0]  quarter = 10'd16 << len_code;
    wire [7:0]  words_per_channel = 8'd16 << len_code;
    wire [4:0]  channels_per_chunk = 5'd16 >> len_code;

    // channel 0 has no delay, so its window ends last
    // the end of the window is registered in a state of its own, so that the wait compares
    // it with one subtraction
    reg  [31:0] window_end;
    wire ready_to_read = ring_any_q & ($signed(ring_written_q - window_end) >= 0);

    // delta = (d * R + 2^19) >> 20
    reg  [15:0] delay;
    wire [31:0] channel_start = (origin - {16'd0, delay}) & ~32'd3;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] issued_wide = {8'd0, issued};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [RING_LOG2-3:0] ring_word = start_word + issued_wide[RING_LOG2-3:0];
    wire [19:0] fetch_addr = ({13'd0, channel[7:1]} << (RING_LOG2 - 2))
                           | {{(22 - RING_LOG2){1'b0}}, ring_word};

    assign t_req = fetching & ~channel[0];
    assign b_req = fetching & channel[0];
    assign t_we = 1'b0;
    assign b_we = 1'b0;
    assign t_addr = fetch_addr;
    assign b_addr = fetch_addr;

    wire granted = channel[0] ? b_gnt : t_gnt;
    wire back = channel[0] ? b_rvalid : t_rvalid;
    wire [31:0] back_data = channel[0] ? b_rdata : t_rdata;
    wire [3:0]  back_perr = channel[0] ? b_rperr : t_rperr;

    // both ends of each fetch against the writer, taken when the word comes back
    reg  [31:0] fetch_low, fetch_high;
    wire overwritten = $signed(ring_head_q - fetch_low) >= $signed(RING);
    wire unwritten = ~ring_any_q | ($signed(ring_written_q - fetch_high) < 0);
    wire early = $signed(fetch_low - valid_from_q) < 0;
    // the last word of a channel is known a word ahead
    reg  last_return;
    wire channel_done = back & last_return;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            queue_rd <= 5'd0;
            co_valid <= 1'b0;
            buffer_we <= 1'b0;
            fill_buffer <= 1'b0;
            present_buffer <= 1'b0;
            fetching <= 1'b0;
        end else begin
            buffer_we <= 1'b0;
            if (co_done_q)
                co_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (!queue_empty)
                        state <= POP;
                end

                POP: begin
                    cutout_number <= head[81:50];
                    trial <= head[49:35];
                    popped_t <= head[34:3];
                    popped_width <= width;
                    len_code <= requested_code;
                    queue_rd <= queue_rd + 5'd1;
                    channel <= 8'd255;
                    chunk_channel <= 5'd0;
                    fill_word <= 8'd0;
                    flag_lost <= 1'b0;
                    flag_invalid <= 1'b0;
                    flag_parity <= 1'b0;
                    state <= ORIGIN;
                end

                ORIGIN: begin
                    origin <= popped_t - {25'd0, popped_width} + 32'd1 - {22'd0, quarter};
                    state <= SPAN;
                end

                SPAN: begin
                    window_end <= (origin & ~32'd3) + {22'd0, len} - 32'd1;
                    state <= WAIT;
                end

                WAIT: begin
                    if (ready_to_read)
                        state <= LOOKUP;
                end

                LOOKUP: begin
                    product <= 36'd0;
                    multiplier <= trial;
                    bit_count <= 4'd0;
                    state <= LOAD;
                end

                LOAD:
                    state <= MULTIPLY;

                MULTIPLY: begin
                    product <= {product[34:0], 1'b0} + (multiplier[14] ? {12'd0, step_q} : 36'd0);
                    multiplier <= {multiplier[13:0], 1'b0};
                    bit_count <= bit_count + 4'd1;
                    if (bit_count == 4'd14)
                        state <= ROUND;
                end

                ROUND: begin
                    delay <= product[35:20] + {15'd0, product[19]};
                    state <= PLACE;
                end

                PLACE: begin
                    start_word <= channel_start[RING_LOG2-1:2];
                    fetch_low <= channel_start;
                    fetch_high <= channel_start + 32'd3;
                    if (chunk_channel == 5'd0) begin
                        chunk_first <= channel;
                        chunk_start <= channel_start;
                    end
                    issued <= 8'd0;
                    returned <= 8'd0;
                    last_return <= 1'b0;
                    fetching <= 1'b1;
                    state <= FETCH;
                end

                FETCH: begin
                    // the request is a flag, to keep the length decode off its path
                    if (fetching && granted) begin
                        issued <= issued + 8'd1;
                        fetching <= issued != words_per_channel - 8'd1;
                    end
                    if (back) begin
                        fetch_low <= fetch_low + 32'd4;
                        fetch_high <= fetch_high + 32'd4;
                        returned <= returned + 8'd1;
                        last_return <= returned == words_per_channel - 8'd2;
                        fill_word <= fill_word + 8'd1;
                        buffer_we <= 1'b1;
                        buffer_waddr <= {fill_buffer, fill_word};
                        buffer_wdata <= back_data;
                        flag_lost <= flag_lost | overwritten;
                        flag_invalid <= flag_invalid | unwritten | early;
                        flag_parity <= flag_parity | (|back_perr);
                    end
                    if (channel_done) begin
                        chunk_channel <= chunk_channel + 5'd1;
                        if (chunk_channel + 5'd1 == channels_per_chunk || channel == 8'd0) begin
                            state <= HANDOFF;
                        end else begin
                            channel <= channel - 8'd1;
                            state <= LOOKUP;
                        end
                    end
                end

                HANDOFF: begin
                    if (!co_valid || co_done_q) begin
                        co_valid <= 1'b1;
                        co_cand <= cutout_number;
                        co_first <= {8'd0, chunk_first};
                        co_nchan <= {11'd0, chunk_channel};
                        co_len <= {6'd0, len};
                        co_flags <= {3'd0, flag_parity, flag_invalid, flag_lost, 2'd0};
                        co_start <= chunk_start;
                        present_buffer <= fill_buffer;
                        fill_buffer <= ~fill_buffer;
                        fill_word <= 8'd0;
                        chunk_channel <= 5'd0;
                        flag_lost <= 1'b0;
                        flag_invalid <= 1'b0;
                        flag_parity <= 1'b0;
                        if (channel == 8'd0)
                            state <= IDLE;
                        else begin
                            channel <= channel - 8'd1;
                            state <= LOOKUP;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
