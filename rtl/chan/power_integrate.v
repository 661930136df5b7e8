`include "frb_config.vh"

module power_integrate #(
    parameter INT_FRAMES = `FRB_INT_FRAMES
) (
    input  wire        chan_clk,
    input  wire        chan_rst,

    input  wire        a_out_valid,
    input  wire [7:0]  a_out_k0,
    input  wire [7:0]  a_out_k1,
    input  wire [35:0] a_out_x0,
    input  wire [35:0] a_out_x1,
    input  wire [40:0] a_out_frame,
    input  wire        a_out_ok,

    input  wire        b_out_valid,
    input  wire [7:0]  b_out_k0,
    input  wire [7:0]  b_out_k1,
    input  wire [35:0] b_out_x0,
    input  wire [35:0] b_out_x1,
    input  wire [40:0] b_out_frame,
    input  wire        b_out_ok,

    input  wire        count_jumped,
    output reg  [15:0] status_dropped,

    input  wire        sys_clk,
    input  wire        sys_rst,

    output wire        spec_valid,
    input  wire        spec_credit,
    output wire [7:0]  spec_k,
    output wire [31:0] spec_ia,
    output wire [31:0] spec_ib,
    output wire [31:0] spec_j,
    output wire        spec_valid_a,
    output wire        spec_valid_b
);

    localparam SHIFT = $clog2(INT_FRAMES);
    localparam [23:0] PAIRS = INT_FRAMES * 128;

    // chan_rst is the domain reset. each polarization and the pairing logic have a copy,
    // because the polarizations are placed near their own FFTs.
    wire rst_pol [0:1];
    wire rst_pair;

    reset_copy reset_pol_a (.clk(chan_clk), .rst_in(chan_rst), .rst(rst_pol[0]));
    reset_copy reset_pol_b (.clk(chan_clk), .rst_in(chan_rst), .rst(rst_pol[1]));
    reset_copy reset_pair (.clk(chan_clk), .rst_in(chan_rst), .rst(rst_pair));

    wire        in_valid [0:1];
    wire [7:0]  in_k0 [0:1];
    wire [7:0]  in_k1 [0:1];
    wire [35:0] in_x0 [0:1];
    wire [35:0] in_x1 [0:1];
    wire [40:0] in_frame [0:1];
    wire        in_ok [0:1];

    assign in_valid[0] = a_out_valid;
    assign in_k0[0] = a_out_k0;
    assign in_k1[0] = a_out_k1;
    assign in_x0[0] = a_out_x0;
    assign in_x1[0] = a_out_x1;
    assign in_frame[0] = a_out_frame;
    assign in_ok[0] = a_out_ok;
    assign in_valid[1] = b_out_valid;
    assign in_k0[1] = b_out_k0;
    assign in_k1[1] = b_out_k1;
    assign in_x0[1] = b_out_x0;
    assign in_x1[1] = b_out_x1;
    assign in_frame[1] = b_out_frame;
    assign in_ok[1] = b_out_ok;

    // pairing state seen by the polarizations, and their requests, through registers
    reg         cross_en;
    reg         armed;
    reg  [1:0]  write_ptr;
    wire        claim [0:1];
    wire [3:0]  claim_j [0:1];
    wire        done [0:1];
    wire [31:0] done_j [0:1];
    wire        done_valid [0:1];

    // crossing RAMs, low channels 0..127 and high channels 128..255, two banks each
    wire        read_issue;
    wire [7:0]  read_addr;
    wire [31:0] cross_lo_q [0:1];
    wire [31:0] cross_hi_q [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pol
            reg         valid_4, valid_5;
            reg  [6:0]  addr_lo_4, addr_hi_4, addr_lo_5, addr_hi_5;
            reg  [31:0] sum_lo_4, sum_hi_4, sum_lo_5, sum_hi_5, sum_lo_6, sum_hi_6;
            reg         last_4, last_5, ok_4;
            reg  [31:0] j_4;

            // input registers, nothing of the FFT output is used before them
            reg         valid_0;
            reg  [7:0]  k0_0;
            reg  [6:0]  k1_0;
            reg  [35:0] x0_0, x1_0;
            reg  [31:0] j_0;
            reg  [SHIFT-1:0] frame_0;
            reg         ok_0;

            always @(posedge chan_clk or posedge rst_pol[p]) begin
                if (rst_pol[p])
                    valid_0 <= 1'b0;
                else
                    valid_0 <= in_valid[p];
            end

            always @(posedge chan_clk) begin
                k0_0 <= in_k0[p];
                k1_0 <= in_k1[p][6:0];
                x0_0 <= in_x0[p];
                x1_0 <= in_x1[p];
                j_0 <= in_frame[p][SHIFT +: 32];
                frame_0 <= in_frame[p][SHIFT-1:0];
                ok_0 <= in_ok[p];
            end

            wire [40-SHIFT-32:0] unused_frame = in_frame[p][40:SHIFT+32];
            wire                 unused_k1 = in_k1[p][7];

            // low and high memory
            reg         valid_1;
            reg  [6:0]  addr_lo_1, addr_hi_1;
            reg         first_1, last_1, ok_1;
            reg  [31:0] j_1;
            wire        low_first = ~k0_0[7];

            always @(posedge chan_clk) begin
                addr_lo_1 <= low_first ? k0_0[6:0] : k1_0;
                addr_hi_1 <= low_first ? k1_0 : k0_0[6:0];
                first_1 <= frame_0 == {SHIFT{1'b0}};
                last_1 <= frame_0 == {SHIFT{1'b1}};
                ok_1 <= ok_0;
                j_1 <= j_0;
            end

            // accumulators
            (* ram_style = "block" *) reg [31:0] acc_lo [0:127];
            (* ram_style = "block" *) reg [31:0] acc_hi [0:127];
            reg  [31:0] old_lo_2, old_hi_2;

            always @(posedge chan_clk) begin
                old_lo_2 <= acc_lo[addr_lo_1];
                old_hi_2 <= acc_hi[addr_hi_1];
            end

            // squares
            reg         valid_2;
            reg  [6:0]  addr_lo_2, addr_hi_2;
            reg         first_2, last_2, ok_2;
            reg  [31:0] j_2;
            wire [35:0] sq_lo_re_2, sq_lo_im_2, sq_hi_re_2, sq_hi_im_2;
            wire [1:0]  high_first;

            // each 36-bit select has a copy of the memory bit of its own
            pipe_copy #(.WIDTH(2)) first_copy (.clk(chan_clk), .d({2{in_k0[p][7]}}), .q(high_first));

            wire [35:0] x_lo_0 = high_first[0] ? x1_0 : x0_0;
            wire [35:0] x_hi_0 = high_first[1] ? x0_0 : x1_0;

            // the multipliers register the bin as stage 1 and the square as stage 2
            fft_mult square_lo_re (.clk(chan_clk), .a(x_lo_0[17:0]), .b(x_lo_0[17:0]), .p(sq_lo_re_2));
            fft_mult square_lo_im (.clk(chan_clk), .a(x_lo_0[35:18]), .b(x_lo_0[35:18]), .p(sq_lo_im_2));
            fft_mult square_hi_re (.clk(chan_clk), .a(x_hi_0[17:0]), .b(x_hi_0[17:0]), .p(sq_hi_re_2));
            fft_mult square_hi_im (.clk(chan_clk), .a(x_hi_0[35:18]), .b(x_hi_0[35:18]), .p(sq_hi_im_2));
            reg         claim_2;

            always @(posedge chan_clk) begin
                addr_lo_2 <= addr_lo_1;
                addr_hi_2 <= addr_hi_1;
                first_2 <= first_1;
                last_2 <= last_1;
                ok_2 <= ok_1;
                j_2 <= j_1;
            end

            // p' = |X|^2 >> 4
            reg         valid_3;
            reg  [6:0]  addr_lo_3, addr_hi_3;
            reg         first_3, last_3, ok_3;
            reg  [31:0] j_3;
            reg  [31:0] power_lo_3, power_hi_3;
            reg  [31:0] old_lo_3, old_hi_3;
            wire [35:0] sum_lo_2 = sq_lo_re_2 + sq_lo_im_2;
            wire [35:0] sum_hi_2 = sq_hi_re_2 + sq_hi_im_2;
            wire [7:0]  unused_bits = {sum_lo_2[3:0], sum_hi_2[3:0]};

            always @(posedge chan_clk) begin
                addr_lo_3 <= addr_lo_2;
                addr_hi_3 <= addr_hi_2;
                first_3 <= first_2;
                last_3 <= last_2;
                ok_3 <= ok_2;
                j_3 <= j_2;
                power_lo_3 <= sum_lo_2[35:4];
                power_hi_3 <= sum_hi_2[35:4];
                old_lo_3 <= old_lo_2;
                old_hi_3 <= old_hi_2;
            end

            // the three newest writes are forwarded, because the RAM read of this pair missed them

            // the matches are found one stage early, against the pairs one stage behind
            reg  [2:0]  match_lo_3, match_hi_3;

            always @(posedge chan_clk) begin
                match_lo_3 <= {valid_5 & addr_lo_5 == addr_lo_2, valid_4 & addr_lo_4 == addr_lo_2,
                               valid_3 & addr_lo_3 == addr_lo_2};
                match_hi_3 <= {valid_5 & addr_hi_5 == addr_hi_2, valid_4 & addr_hi_4 == addr_hi_2,
                               valid_3 & addr_hi_3 == addr_hi_2};
            end

            wire [31:0] prior_lo = match_lo_3[0] ? sum_lo_4 : match_lo_3[1] ? sum_lo_5 :
                                   match_lo_3[2] ? sum_lo_6 : old_lo_3;
            wire [31:0] prior_hi = match_hi_3[0] ? sum_hi_4 : match_hi_3[1] ? sum_hi_5 :
                                   match_hi_3[2] ? sum_hi_6 : old_hi_3;
            wire [32:0] total_lo = {1'b0, prior_lo} + {1'b0, power_lo_3};
            wire [32:0] total_hi = {1'b0, prior_hi} + {1'b0, power_hi_3};

            always @(posedge chan_clk) begin
                addr_lo_4 <= addr_lo_3;
                addr_hi_4 <= addr_hi_3;
                addr_lo_5 <= addr_lo_4;
                addr_hi_5 <= addr_hi_4;
                sum_lo_4 <= first_3 ? power_lo_3 : (total_lo[32] ? 32'hffffffff : total_lo[31:0]);
                sum_hi_4 <= first_3 ? power_hi_3 : (total_hi[32] ? 32'hffffffff : total_hi[31:0]);
                sum_lo_5 <= sum_lo_4;
                sum_hi_5 <= sum_hi_4;
                sum_lo_6 <= sum_lo_5;
                sum_hi_6 <= sum_hi_5;
                last_4 <= last_3;
                last_5 <= last_4;
                ok_4 <= ok_3;
                j_4 <= j_3;
            end

            always @(posedge chan_clk) begin
                if (valid_4) begin
                    acc_lo[addr_lo_4] <= sum_lo_4;
                    acc_hi[addr_hi_4] <= sum_hi_4;
                end
            end

            always @(posedge chan_clk or posedge rst_pol[p]) begin
                if (rst_pol[p]) begin
                    valid_1 <= 1'b0;
                    valid_2 <= 1'b0;
                    valid_3 <= 1'b0;
                    valid_4 <= 1'b0;
                    valid_5 <= 1'b0;
                    claim_2 <= 1'b0;
                end else begin
                    valid_1 <= valid_0;
                    valid_2 <= valid_1;
                    valid_3 <= valid_2;
                    valid_4 <= valid_3;
                    valid_5 <= valid_4;
                    claim_2 <= valid_1 & last_1;
                end
            end

            // every pair of a final frame asks for the crossing bank. the answer comes back
            // as the copy of cross_en, in time for the write in stage 5.
            assign claim[p] = claim_2;
            assign claim_j[p] = j_2[3:0];

            wire enable_5, armed_5, bank_5;

            pipe_copy #(.WIDTH(3)) state_copy (
                .clk(chan_clk), .d({cross_en, armed, write_ptr[0]}), .q({enable_5, armed_5, bank_5}));

            // crossing RAMs of this polarization
            reg [31:0] cross_lo [0:255];
            reg [31:0] cross_hi [0:255];

            always @(posedge chan_clk) begin
                if (valid_5 & last_5 & enable_5 & armed_5) begin
                    cross_lo[{bank_5, addr_lo_5}] <= sum_lo_5;
                    cross_hi[{bank_5, addr_hi_5}] <= sum_hi_5;
                end
            end

            reg [31:0] cross_lo_r, cross_hi_r;

            always @(posedge sys_clk) begin
                if (read_issue) begin
                    cross_lo_r <= cross_lo[read_addr];
                    cross_hi_r <= cross_hi[read_addr];
                end
            end

            assign cross_lo_q[p] = cross_lo_r;
            assign cross_hi_q[p] = cross_hi_r;

            // integration tracking, with the change of integration found one stage early
            reg         active;
            reg  [3:0]  current_j;
            reg  [23:0] pairs;
            reg  [6:0]  final_pairs;
            reg         all_ok;
            reg         fresh_4;
            reg         done_q, done_valid_q;
            reg  [31:0] done_j_q;
            wire [3:0]  latest_j = valid_4 ? j_4[3:0] : current_j;

            // the index and validity follow every pair, and the pairing side takes them only
            // with done, so that no enable reaches them across the die
            always @(posedge chan_clk) begin
                fresh_4 <= ~(active | valid_4) | (j_3[3:0] != latest_j);
                done_j_q <= j_4;
                done_valid_q <= all_ok & ok_4 & (pairs == PAIRS - 1);
            end

            always @(posedge chan_clk or posedge rst_pol[p]) begin
                if (rst_pol[p]) begin
                    active <= 1'b0;
                    done_q <= 1'b0;
                end else begin
                    done_q <= 1'b0;
                    if (valid_4) begin
                        active <= 1'b1;
                        current_j <= j_4[3:0];
                        pairs <= fresh_4 ? 24'd1 : pairs + 1'b1;
                        final_pairs <= (fresh_4 ? 7'd0 : final_pairs) + {6'd0, last_4};
                        all_ok <= (fresh_4 | all_ok) & ok_4;
                        if (last_4 & ~fresh_4 & (final_pairs == 7'd127))
                            done_q <= 1'b1;
                    end
                end
            end

            assign done[p] = done_q;
            assign done_j[p] = done_j_q;
            assign done_valid[p] = done_valid_q;
        end
    endgenerate

    // pairing. every request and result of the polarizations enters a register here first.
    // the flags below are at most two levels of logic from registers, the claim three.
    reg         claim_s [0:1];
    reg  [3:0]  claim_j_s [0:1];
    reg         done_s [0:1];
    reg  [31:0] done_j_s [0:1];
    reg         done_valid_s [0:1];

    always @(posedge chan_clk or posedge rst_pair) begin
        if (rst_pair) begin
            claim_s[0] <= 1'b0;
            claim_s[1] <= 1'b0;
            done_s[0] <= 1'b0;
            done_s[1] <= 1'b0;
        end else begin
            claim_s[0] <= claim[0];
            claim_s[1] <= claim[1];
            done_s[0] <= done[0];
            done_s[1] <= done[1];
        end
    end

    always @(posedge chan_clk) begin
        claim_j_s[0] <= claim_j[0];
        claim_j_s[1] <= claim_j[1];
        done_j_s[0] <= done_j[0];
        done_j_s[1] <= done_j[1];
        done_valid_s[0] <= done_valid[0];
        done_valid_s[1] <= done_valid[1];
    end

    // crossing state, chan side
    // the write pointer is left out of the chan reset and cleared only by the handshake, so
    // the sys side never sees it move before it sees the clear request
    reg  [1:0]  write_gray;
    initial begin
        write_ptr = 2'd0;
        write_gray = 2'd0;
    end
    reg         clear_req;
    wire [1:0]  read_gray_c;
    wire        clear_ack_c;
    wire        sys_rst_c;
    wire [1:0]  read_ptr_c = {read_gray_c[1], read_gray_c[1] ^ read_gray_c[0]};
    wire        bank_free = armed & ((write_ptr - read_ptr_c) != 2'd2);

    // the bank is claimed by the first request of a new integration, told apart by the low
    // bits of its index
    reg         decided;
    reg  [3:0]  decided_j;

    // a count restore moves the index by any amount, so the claim of the new count must not
    // be mistaken for the last one by its low bits. no frame is in flight at a restore,
    // because the count jumps only after it has stood still.
    reg         jumped_q;

    wire        new_final_a = claim_s[0] & ~(decided & decided_j == claim_j_s[0]);
    wire        new_final_b = claim_s[1] & ~(decided & decided_j == claim_j_s[1]);

    // both polarizations done: the index and bank are checked a clock later, and the header
    // is written a clock after that
    reg         have [0:1];
    reg  [31:0] have_j [0:1];
    reg         have_valid [0:1];
    reg         both, same_pol, same_claim, permit;
    reg         publish, drop;
    reg  [31:0] header_j [0:1];
    reg         header_valid_a [0:1];
    reg         header_valid_b [0:1];

    wire [1:0]  write_ptr_next = write_ptr + 1'b1;

    always @(posedge chan_clk) begin
        if (done_s[0]) begin
            have_j[0] <= done_j_s[0];
            have_valid[0] <= done_valid_s[0];
        end
        if (done_s[1]) begin
            have_j[1] <= done_j_s[1];
            have_valid[1] <= done_valid_s[1];
        end
        same_pol <= have_j[0][3:0] == have_j[1][3:0];
        same_claim <= decided_j == have_j[0][3:0];
        permit <= decided & cross_en;
        if (publish & armed) begin
            header_j[write_ptr[0]] <= have_j[0];
            header_valid_a[write_ptr[0]] <= have_valid[0];
            header_valid_b[write_ptr[0]] <= have_valid[1];
        end
    end

    always @(posedge chan_clk or posedge rst_pair) begin
        if (rst_pair) begin
            have[0] <= 1'b0;
            have[1] <= 1'b0;
            both <= 1'b0;
            publish <= 1'b0;
            drop <= 1'b0;
            decided <= 1'b0;
            jumped_q <= 1'b0;
            cross_en <= 1'b0;
            clear_req <= 1'b1;
            armed <= 1'b0;
            status_dropped <= 16'd0;
        end else begin
            jumped_q <= count_jumped;
            if (jumped_q)
                decided <= 1'b0;
            if (new_final_a | new_final_b) begin
                decided <= 1'b1;
                decided_j <= new_final_a ? claim_j_s[0] : claim_j_s[1];
                cross_en <= bank_free;
            end

            have[0] <= done_s[0] | (have[0] & ~both);
            have[1] <= done_s[1] | (have[1] & ~both);
            both <= have[0] & have[1] & ~both;
            publish <= both & same_pol & same_claim & permit;
            drop <= both & ~(same_pol & same_claim & permit);

            if (publish & armed) begin
                write_ptr <= write_ptr_next;
                write_gray <= write_ptr_next ^ {1'b0, write_ptr_next[1]};
            end else if (publish | drop) begin
                status_dropped <= status_dropped + 1'b1;
            end

            // reset handshake with the sys side
            // an integration being written when the pointers are cleared is never published
            if (sys_rst_c) begin
                clear_req <= 1'b1;
                armed <= 1'b0;
                cross_en <= 1'b0;
            end else if (clear_req & clear_ack_c) begin
                clear_req <= 1'b0;
                write_ptr <= 2'd0;
                write_gray <= 2'd0;
            end else if (~clear_req & ~clear_ack_c) begin
                armed <= 1'b1;
            end
        end
    end

    // sys side
    wire [1:0] write_gray_s;
    wire       clear_req_s;
    wire [1:0] write_ptr_s = {write_gray_s[1], write_gray_s[1] ^ write_gray_s[0]};

    reg  [1:0] read_ptr;
    reg        read_bank;
    reg        starting;
    reg  [1:0] read_gray;
    reg        clear_ack;
    reg        linked;
    reg        busy;
    reg        bank;
    reg  [8:0] issue_k;
    reg        issued, issued_2;
    reg  [7:0] issued_k;
    reg  [71:0] record_2;
    reg  [1:0] queue_count;
    reg  [31:0] record_j;
    reg        record_valid_a, record_valid_b;

    sync_bit #(.WIDTH(2)) write_gray_sync (.clk(sys_clk), .d(write_gray), .q(write_gray_s));
    sync_bit clear_req_sync (.clk(sys_clk), .d(clear_req), .q(clear_req_s));
    sync_bit #(.WIDTH(2)) read_gray_sync (.clk(chan_clk), .d(read_gray), .q(read_gray_c));
    sync_bit clear_ack_sync (.clk(chan_clk), .d(clear_ack), .q(clear_ack_c));
    reg sys_in_reset;
    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst)
            sys_in_reset <= 1'b1;
        else
            sys_in_reset <= 1'b0;
    end
    sync_bit sys_rst_sync (.clk(chan_clk), .d(sys_in_reset), .q(sys_rst_c));

    wire       issue = busy & ~issue_k[8] &
                       ({1'b0, queue_count} + {2'b0, issued} + {2'b0, issued_2} < 3'd2);
    wire       send_ready;
    reg        head_valid;
    reg [71:0] head;
    wire       pop = head_valid & send_ready;
    wire       last_pop = pop & (head[71:64] == 8'd255);
    wire [1:0] read_ptr_next = read_ptr + 1'b1;

    assign read_issue = issue;
    assign read_addr = {bank, issue_k[6:0]};

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            read_ptr <= 2'd0;
            read_gray <= 2'd0;
            clear_ack <= 1'b0;
            linked <= 1'b0;
            busy <= 1'b0;
            issue_k <= 9'd0;
            issued <= 1'b0;
            issued_2 <= 1'b0;
            starting <= 1'b0;
        end else begin
            issued <= issue;
            issued_2 <= issued;
            starting <= 1'b0;
            if (issue)
                issue_k <= issue_k + 1'b1;

            if (clear_ack) begin
                if (~clear_req_s & (write_ptr_s == read_ptr)) begin
                    clear_ack <= 1'b0;
                    linked <= 1'b1;
                end
            end else if (starting) begin
                busy <= 1'b1;
                issue_k <= 9'd0;
            end else if (clear_req_s & ~busy) begin
                read_ptr <= 2'd0;
                read_gray <= 2'd0;
                clear_ack <= 1'b1;
                linked <= 1'b0;
            end else if (linked & ~busy & ~clear_req_s & (write_ptr_s != read_ptr)) begin
                starting <= 1'b1;
            end else if (last_pop) begin
                busy <= 1'b0;
                read_ptr <= read_ptr_next;
                read_gray <= read_ptr_next ^ {1'b0, read_ptr_next[1]};
            end
        end
    end

    // a new bank is taken a clock after it is seen, through a registered start and a copy of
    // the pointer, so that neither the pointer compare nor its fanout reaches the header
    // registers. the header is stable from the pointer update until the bank is released.
    always @(posedge sys_clk) begin
        read_bank <= read_ptr[0];
        if (starting) begin
            bank <= read_bank;
            record_j <= header_j[read_bank];
            record_valid_a <= header_valid_a[read_bank];
            record_valid_b <= header_valid_b[read_bank];
        end
    end

    // two-entry output queue behind the RAM read and one register, which keeps the slow
    // EBR output away from any logic
    wire [1:0]  issued_high;

    pipe_copy #(.WIDTH(2)) high_copy (.clk(sys_clk), .d({2{issue_k[7]}}), .q(issued_high));

    wire [71:0] read_record = {issued_k,
                               issued_high[1] ? cross_hi_q[1] : cross_lo_q[1],
                               issued_high[0] ? cross_hi_q[0] : cross_lo_q[0]};

    always @(posedge sys_clk) begin
        issued_k <= issue_k[7:0];
        record_2 <= read_record;
    end

    // the head of the queue is a register of its own, in front of the credit boundary
    reg         spare_valid;
    reg  [71:0] spare;

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            queue_count <= 2'd0;
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, issued_2} - {1'b0, pop};
            if (~head_valid | pop) begin
                head_valid <= spare_valid | issued_2;
                spare_valid <= spare_valid & issued_2;
            end else if (issued_2) begin
                spare_valid <= 1'b1;
            end
        end
    end

    always @(posedge sys_clk) begin
        if (~head_valid | pop) begin
            if (spare_valid)
                head <= spare;
            else if (issued_2)
                head <= record_2;
            if (spare_valid & issued_2)
                spare <= record_2;
        end else if (issued_2) begin
            spare <= record_2;
        end
    end

`ifndef SYNTHESIS
    // the issue limit keeps at most two records between the RAM read and normalize
    always @(posedge sys_clk)
        if (head_valid & ~pop & issued_2 & spare_valid)
            $error("power_integrate: output queue overflow");
`endif

    // every record carries the header of its spectrum, because records of the spectrum
    // before can still wait in the normalizer's queue when the next one starts
    credit_tx #(.WIDTH(106), .CREDITS(8)) spec_out (
        .clk(sys_clk), .rst(sys_rst),
        .in_valid(head_valid), .in_ready(send_ready),
        .in_data({record_valid_b, record_valid_a, record_j, head}),
        .out_valid(spec_valid),
        .out_data({spec_valid_b, spec_valid_a, spec_j, spec_k, spec_ib, spec_ia}),
        .credit(spec_credit));

endmodule
