`include "frb_config.vh"

module packetizer (
    input  wire         clk,
    input  wire         rst_root,

    input  wire         cand_valid,
    output wire         cand_credit,
    input  wire [31:0]  cand_num,
    input  wire [14:0]  cand_d,
    input  wire [14:0]  cand_dlo,
    input  wire [14:0]  cand_dhi,
    input  wire [31:0]  cand_t,
    input  wire [31:0]  cand_tlo,
    input  wire [31:0]  cand_thi,
    input  wire [2:0]   cand_wcode,
    input  wire [15:0]  cand_snr,
    input  wire [15:0]  cand_count,
    input  wire [7:0]   cand_flags,
    input  wire         time_invalid,
    input  wire [63:0]  time_origin,

    input  wire         co_valid,
    input  wire [31:0]  co_cand,
    input  wire [15:0]  co_first,
    input  wire [15:0]  co_nchan,
    input  wire [15:0]  co_len,
    input  wire [7:0]   co_flags,
    input  wire [31:0]  co_start,
    output wire [9:0]   co_raddr,
    input  wire [7:0]   co_rdata,
    output reg          co_done,

    input  wire         health_tick,
    output wire [3:0]   health_index,
    input  wire [31:0]  health_data,
    input  wire         health_odd,
    input  wire         health_valid,

    input  wire         job_valid,
    output reg          job_done,
    input  wire [1:0]   job_kind,
    input  wire [47:0]  job_mac,
    input  wire [31:0]  job_ip,
    input  wire [15:0]  job_port,
    input  wire [31:0]  job_session,
    input  wire [31:0]  job_seq,
    input  wire [7:0]   job_status,
    input  wire [9:0]   job_length,
    output wire [9:0]   reply_raddr,
    input  wire [7:0]   reply_rdata,

    input  wire [15:0]  epoch,
    input  wire [47:0]  dev_mac,
    input  wire [31:0]  dev_ip,
    input  wire [47:0]  host_mac,
    input  wire [31:0]  host_ip,
    input  wire [15:0]  host_port,
    input  wire [6:0]   rate_limit,

    output reg          count_candidate,
    output reg          count_cutout,
    output wire [31:0]  datagrams,

    output reg          tx_start,
    input  wire         tx_busy,
    input  wire         tx_done,
    output reg          tx_ip,
    output reg  [47:0]  tx_dst_mac,
    output reg  [31:0]  tx_dst_ip,
    output reg  [15:0]  tx_src_port,
    output reg  [15:0]  tx_dst_port,
    output reg  [10:0]  tx_length,
    input  wire [10:0]  body_addr,
    output reg  [7:0]   body_data
);

    // reset copies from the sys root, one for each group of registers
    wire rst_entry, rst_held, rst_main;

    reset_copy entry_reset (.clk(clk), .rst_in(rst_root), .rst(rst_entry));
    reset_copy held_reset (.clk(clk), .rst_in(rst_root), .rst(rst_held));
    reset_copy main_reset (.clk(clk), .rst_in(rst_root), .rst(rst_main));

    localparam INT_LOG2 = `FRB_INT_LOG2;
    localparam JOB_ARP = 2'd0, JOB_STORED = 2'd1;
    localparam SRC_NONE = 3'd0, SRC_REPLY = 3'd1, SRC_CAND = 3'd2, SRC_HEALTH = 3'd3,
               SRC_CUTOUT = 3'd4;
    localparam [15:0] DATA_PORT = 16'd5001, REG_PORT = 16'd5000;
    localparam signed [23:0] BUCKET = 24'sd223600;
    localparam CAND_BITS = 216;

    // inputs from the other units, registered on entry
    reg         job_valid_q;
    reg [1:0]   job_kind_q;
    reg [47:0]  job_mac_q;
    reg [31:0]  job_ip_q, job_session_q, job_seq_q;
    reg [15:0]  job_port_q;
    reg [7:0]   job_status_q;
    reg [9:0]   job_length_q;
    reg [15:0]  epoch_q, host_port_q;
    reg [47:0]  dev_mac_q, host_mac_q;
    reg [31:0]  dev_ip_q, host_ip_q;
    reg [6:0]   rate_limit_q;
    reg         tx_busy_q, tx_done_q;
    reg         co_valid_q, co_offered;
    reg [31:0]  co_cand_q, co_start_q;
    reg [15:0]  co_first_q, co_nchan_q, co_len_q;
    reg [7:0]   co_flags_q;

    always @(posedge clk) begin
        job_kind_q <= job_kind;
        job_mac_q <= job_mac;
        job_ip_q <= job_ip;
        job_port_q <= job_port;
        job_session_q <= job_session;
        job_seq_q <= job_seq;
        job_status_q <= job_status;
        job_length_q <= job_length;
        epoch_q <= epoch;
        dev_mac_q <= dev_mac;
        dev_ip_q <= dev_ip;
        host_mac_q <= host_mac;
        host_ip_q <= host_ip;
        host_port_q <= host_port;
        rate_limit_q <= rate_limit;
        co_cand_q <= co_cand;
        co_first_q <= co_first;
        co_nchan_q <= co_nchan;
        co_len_q <= co_len;
        co_flags_q <= co_flags;
        co_start_q <= co_start;
        if (rst_entry) begin
            job_valid_q <= 1'b0;
            tx_busy_q <= 1'b0;
            tx_done_q <= 1'b0;
            co_valid_q <= 1'b0;
            co_offered <= 1'b0;
        end else begin
            job_valid_q <= job_valid;
            tx_busy_q <= tx_busy;
            tx_done_q <= tx_done;
            co_valid_q <= co_valid;
            co_offered <= co_valid_q;
        end
    end

    // candidate records from the cutout reader. A record sent in the cycle a chunk is offered
    // reaches the queue a cycle after the chunk's valid, so chunks are looked at a cycle late.
    wire                 record_valid;
    wire [CAND_BITS-1:0] record;
    reg                  held;
    // the holding register is loaded a cycle after the decision, from three copies of it,
    // and the queue is popped as it loads
    wire [2:0]           loading;
    wire                 take = record_valid && !held && !loading[0];

    pipe_copy load_control (.clk(clk), .d(take && !rst_held), .q(loading[0]));
    pipe_copy load_times (.clk(clk), .d(take && !rst_held), .q(loading[1]));
    pipe_copy load_clusters (.clk(clk), .d(take && !rst_held), .q(loading[2]));

    credit_rx #(.WIDTH(CAND_BITS), .DEPTH(2)) records (
        .clk(clk), .rst(rst_entry),
        .in_valid(cand_valid),
        .in_data({cand_num, cand_d, cand_dlo, cand_dhi, cand_t, cand_tlo, cand_thi, cand_wcode,
                  cand_snr, cand_count, cand_flags}),
        .credit(cand_credit),
        .out_valid(record_valid), .out_ready(loading[0]), .out_data(record)
    );

    // candidate holding register, with the timestamp formed over two cycles
    reg [1:0]   held_age;
    reg [31:0]  held_number;
    reg [14:0]  held_d, held_dlo, held_dhi;
    reg [31:0]  held_t, held_tlo, held_thi;
    reg [2:0]   held_wcode;
    reg [15:0]  held_snr, held_count;
    reg [7:0]   held_flags;
    reg [31:0]  held_since;
    reg [63:0]  held_stamp;

    wire [31:0] record_number = record[215:184];
    wire [14:0] record_d = record[183:169];
    wire [14:0] record_dlo = record[168:154];
    wire [14:0] record_dhi = record[153:139];
    wire [31:0] record_t = record[138:107];
    wire [31:0] record_tlo = record[106:75];
    wire [31:0] record_thi = record[74:43];
    wire [2:0]  record_wcode = record[42:40];
    wire [15:0] record_snr = record[39:24];
    wire [15:0] record_count = record[23:8];
    // bit 1 of the flags is replaced by time_invalid
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  record_flags = record[7:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // token bucket
    reg signed [23:0] tokens;
    reg signed [23:0] delta;
    reg  [18:0] spend;
    reg         bucket_full, bucket_empty;
    wire [10:0] body_next;
    reg  [18:0] cost;

    // reply length and cost are formed two cycles ahead, job fields hold still while job_valid
    reg  [10:0] reply_body;
    reg  [9:0]  reply_payload;
    reg  [18:0] reply_cost;
    reg  [11:0] reply_wire;
    reg  [9:0]  reply_payload_next;
    reg         stored_reply, arp_reply;

    always @(posedge clk) begin
        reply_wire <= {2'd0, job_length_q} + 12'd82;
        reply_payload_next <= job_length_q;
        stored_reply <= job_kind_q == JOB_STORED;
        arp_reply <= job_kind_q == JOB_ARP;
        if (stored_reply) begin
            reply_body <= 11'd16 + {1'b0, reply_payload_next};
            reply_payload <= reply_payload_next;
            reply_cost <= {1'b0, reply_wire, 6'd0} + {2'd0, reply_wire, 5'd0} + {5'd0, reply_wire, 2'd0};
        end else begin
            reply_body <= 11'd28;
            reply_payload <= 10'd12;
            reply_cost <= arp_reply ? 19'd8400 : 19'd9400;
        end
    end

    reg  [2:0]  source_next, source;
    reg         sending;
    reg  [2:0]  co_settle, job_settle;
    wire        co_wait = co_settle != 3'd0;
    reg         health_pending;
    reg         reply_pending;

    always @(*) begin
        source_next = SRC_NONE;
        if (reply_pending)
            source_next = SRC_REPLY;
        else if (tokens >= 0 && held && held_age == 2'd3)
            source_next = SRC_CAND;
        else if (tokens >= 0 && health_pending)
            source_next = SRC_HEALTH;
        else if (tokens >= 0 && co_offered && !co_wait && !held && !record_valid)
            source_next = SRC_CUTOUT;
    end

    // frame cost in hundredths of a byte time
    function [10:0] body_of;
        input [2:0] picked;
        case (picked)
            SRC_REPLY:  body_of = reply_body;
            SRC_CAND:   body_of = 11'd48;
            SRC_HEALTH: body_of = 11'd80;
            default:    body_of = 11'd1052;
        endcase
    endfunction

    // the choice is registered a cycle before the launch to keep the wide loads off the
    // arbitration. Only a new arrival can change it in between.
    reg [2:0]  choice;
    wire [2:0] launch;

    // launch loads every frame field, so it is made three times
    wire launch_next = !sending && !tx_busy_q && !tx_start && !launch[0] && source_next != SRC_NONE
                       && !rst_entry;

    pipe_copy launch_control (.clk(clk), .d(launch_next), .q(launch[0]));
    pipe_copy launch_transmit (.clk(clk), .d(launch_next), .q(launch[1]));
    pipe_copy launch_prefix (.clk(clk), .d(launch_next), .q(launch[2]));

    assign body_next = body_of(choice);

    always @(*) begin
        case (choice)
            SRC_REPLY:  cost = reply_cost;
            SRC_CAND:   cost = 19'd11400;
            SRC_HEALTH: cost = 19'd14600;
            default:    cost = 19'd111800;
        endcase
    end

    always @(posedge clk)
        choice <= source_next;

    wire signed [23:0] refill = bucket_full ? 24'sd0 : $signed({17'd0, rate_limit_q});
    wire signed [23:0] spent = bucket_empty ? 24'sd0 : $signed({5'd0, spend});

    always @(posedge clk) begin
        if (loading[1]) begin
            held_t <= record_t;
            held_tlo <= record_tlo;
            held_thi <= record_thi;
            held_since <= record_t - (32'd1 << record_wcode) + 32'd1;
        end
        if (loading[2]) begin
            held_number <= record_number;
            held_d <= record_d;
            held_dlo <= record_dlo;
            held_dhi <= record_dhi;
            held_wcode <= record_wcode;
            held_snr <= record_snr;
            held_count <= record_count;
            held_flags <= {record_flags[7:2], time_invalid, record_flags[0]};
        end
        if (held && held_age == 2'd0)
            held_stamp <= {{(32 - INT_LOG2){1'b0}}, held_since, {INT_LOG2{1'b0}}} - time_origin;

        if (rst_held) begin
            held <= 1'b0;
            held_age <= 2'd0;
        end else begin
            if (loading[0]) begin
                held <= 1'b1;
                held_age <= 2'd0;
            end else if (held && held_age != 2'd3)
                held_age <= held_age + 1'b1;

            // the held fields are read as the frame goes out
            if (tx_done_q && sending && source == SRC_CAND)
                held <= 1'b0;
        end
    end

    // frame start
    reg  [31:0]  stream_seq;
    reg  [5:0]   prefix_length;
    reg          arp_frame;
    reg  [7:0]   frame_kind;
    reg  [31:0]  frame_seq, frame_number;
    reg  [15:0]  frame_payload;

    reg [15:0] payload_length;

    assign datagrams = stream_seq;

    always @(*) begin
        case (choice)
            SRC_REPLY:  payload_length = {6'd0, reply_payload};
            SRC_CAND:   payload_length = 16'd32;
            SRC_HEALTH: payload_length = 16'd64;
            default:    payload_length = 16'd1036;
        endcase
    end

    // the first bytes of each body, read straight from the registers of their source, which
    // hold still until the frame has gone. Bytes past prefix_length are never used.
    wire [127:0] datagram_head = {16'h4652, frame_kind, 8'd1, frame_seq, epoch_q, frame_payload,
                                  frame_number};
    wire [223:0] arp_body = {16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002, dev_mac_q, dev_ip_q, job_mac_q,
                             job_ip_q};
    wire [95:0]  status_body = {job_session_q, job_seq_q, job_status_q, 24'd0};
    wire [95:0]  cutout_body = {co_first_q, co_nchan_q, co_len_q, co_flags_q, 8'd0, co_start_q};
    wire [255:0] cand_body = {1'b0, held_d, 5'd0, held_wcode, held_flags, held_snr, held_count, held_t,
                              held_stamp, 1'b0, held_dlo, 1'b0, held_dhi, held_tlo, held_thi};
    wire [383:0] arp_bytes = {arp_body, 160'd0};
    wire [383:0] head_bytes = {datagram_head, 256'd0};
    wire [383:0] cand_bytes = {128'd0, cand_body};
    wire [383:0] cutout_bytes = {128'd0, cutout_body, 160'd0};
    wire [383:0] status_bytes = {128'd0, status_body, 160'd0};
    reg          cand_frame, cutout_frame;

    always @(posedge clk) begin
        bucket_full <= tokens >= BUCKET;
        bucket_empty <= tokens < -BUCKET;

        if (launch[1]) begin
            tx_length <= body_next;
            tx_ip <= choice != SRC_REPLY || job_kind_q != JOB_ARP;
            tx_dst_mac <= choice == SRC_REPLY ? job_mac_q : host_mac_q;
            tx_dst_ip <= choice == SRC_REPLY ? job_ip_q : host_ip_q;
            tx_src_port <= choice == SRC_REPLY ? REG_PORT : DATA_PORT;
            tx_dst_port <= choice == SRC_REPLY ? job_port_q : host_port_q;
        end

        if (launch[2]) begin
            arp_frame <= choice == SRC_REPLY && job_kind_q == JOB_ARP;
            cand_frame <= choice == SRC_CAND;
            cutout_frame <= choice == SRC_CUTOUT;
            frame_seq <= choice == SRC_REPLY ? 32'd0 : stream_seq;
            frame_payload <= payload_length;
            frame_number <= choice == SRC_CAND ? held_number : choice == SRC_CUTOUT ? co_cand_q : 32'd0;
            case (choice)
                SRC_REPLY:  frame_kind <= 8'd4;
                SRC_CAND:   frame_kind <= 8'd1;
                SRC_HEALTH: frame_kind <= 8'd3;
                default:    frame_kind <= 8'd2;
            endcase
            if (choice == SRC_CAND)
                prefix_length <= 6'd48;
            else if (choice == SRC_HEALTH || (choice == SRC_REPLY && job_kind_q == JOB_STORED))
                prefix_length <= 6'd16;
            else
                prefix_length <= 6'd28;
        end

        if (rst_main) begin
            tokens <= 24'sd0;
            delta <= 24'sd0;
            spend <= 19'd0;
            source <= SRC_NONE;
            stream_seq <= 32'd0;
            sending <= 1'b0;
            health_pending <= 1'b0;
            reply_pending <= 1'b0;
            co_settle <= 3'd0;
            job_settle <= 3'd0;
            tx_start <= 1'b0;
            job_done <= 1'b0;
            co_done <= 1'b0;
            count_candidate <= 1'b0;
            count_cutout <= 1'b0;
        end else begin
            tx_start <= 1'b0;
            job_done <= 1'b0;
            co_done <= 1'b0;
            count_candidate <= 1'b0;
            count_cutout <= 1'b0;

            if (health_tick)
                health_pending <= 1'b1;
            if (job_valid_q && job_settle == 3'd0 && !sending)
                reply_pending <= 1'b1;

            // the cost of a frame is taken two cycles after its launch. Replies never wait but
            // still spend, and the floor keeps a flood of requests from wrapping the count.
            spend <= launch[0] ? cost : 19'd0;
            delta <= refill - spent;
            tokens <= tokens + delta;

            if (launch[0]) begin
                sending <= 1'b1;
                source <= choice;
                tx_start <= 1'b1;
                case (choice)
                    SRC_REPLY: reply_pending <= 1'b0;
                    SRC_HEALTH: health_pending <= 1'b0;
                    default: ;
                endcase
                if (choice != SRC_REPLY)
                    stream_seq <= stream_seq + 1'b1;
                count_candidate <= choice == SRC_CAND;
                count_cutout <= choice == SRC_CUTOUT;
            end

            // released jobs and chunks take a few cycles to leave the registered inputs
            if (co_settle != 3'd0)
                co_settle <= co_settle - 1'b1;
            if (job_settle != 3'd0)
                job_settle <= job_settle - 1'b1;

            if (tx_done_q && sending) begin
                sending <= 1'b0;
                source <= SRC_NONE;
                job_done <= source == SRC_REPLY;
                co_done <= source == SRC_CUTOUT;
                if (source == SRC_REPLY)
                    job_settle <= 3'd4;
                if (source == SRC_CUTOUT)
                    co_settle <= 3'd5;
            end
        end
    end

    // body bytes, eight cycles after their address. Addresses, ram outputs and the bytes that
    // come back from other units are registered on both sides of every unit boundary.
    reg [10:0] address;
    reg [1:0]  lane2, lane3, lane4, lane5;
    reg        word2, word3, word4, word5;
    reg [7:0]  arp_byte [0:5];
    reg [7:0]  head_byte [0:5];
    reg [7:0]  cand_byte [0:5];
    reg [7:0]  cutout_byte [0:5];
    reg [7:0]  status_byte [0:5];
    reg [2:0]  prefix_group;
    reg [7:0]  source_byte [0:5];
    reg [2:0]  group3;
    reg [7:0]  prefix4, prefix5, prefix6, prefix7;
    reg        use_prefix2, use_prefix3, use_prefix4, use_prefix5, use_prefix6, use_prefix7;
    reg [7:0]  chunk_byte, reply4, reply5, reply6, reply7, health_byte, health_byte7;
    reg [31:0] health_in;
    reg        health_in_odd;
    reg        health_in_valid;
    reg [31:0] health_even, health_odd_word;
    integer    group;
    reg [9:0]  chunk_addr, reply_addr;

    reg [3:0]  health_word;

    function [7:0] byte_in;
        input [63:0] bytes;
        input [2:0]  index;
        case (index)
            3'd0: byte_in = bytes[63:56];
            3'd1: byte_in = bytes[55:48];
            3'd2: byte_in = bytes[47:40];
            3'd3: byte_in = bytes[39:32];
            3'd4: byte_in = bytes[31:24];
            3'd5: byte_in = bytes[23:16];
            3'd6: byte_in = bytes[15:8];
            default: byte_in = bytes[7:0];
        endcase
    endfunction

    assign co_raddr = chunk_addr;
    assign reply_raddr = reply_addr;
    assign health_index = health_word;

    always @(posedge clk) begin
        address <= body_addr;

        chunk_addr <= address[9:0] - 10'd28;
        reply_addr <= address[9:0] - 10'd16;
        // health words are asked for six bytes ahead, because a read can wait two cycles
        // behind the register bus, and land in one of two buffers by their parity
        health_word <= address[5:2] - 4'd3 + {3'd0, address[1]};
        lane2 <= address[1:0];
        word2 <= address[2];
        use_prefix2 <= address < {5'd0, prefix_length};
        // first bytes in three steps: the byte of each source, the source, the group
        prefix_group <= address[5:3];
        for (group = 0; group < 6; group = group + 1) begin
            arp_byte[group] <= byte_in(arp_bytes[383 - 64 * group -: 64], address[2:0]);
            head_byte[group] <= byte_in(head_bytes[383 - 64 * group -: 64], address[2:0]);
            cand_byte[group] <= byte_in(cand_bytes[383 - 64 * group -: 64], address[2:0]);
            cutout_byte[group] <= byte_in(cutout_bytes[383 - 64 * group -: 64], address[2:0]);
            status_byte[group] <= byte_in(status_bytes[383 - 64 * group -: 64], address[2:0]);
        end

        for (group = 0; group < 6; group = group + 1) begin
            if (arp_frame)
                source_byte[group] <= arp_byte[group];
            else if (group < 2)
                source_byte[group] <= head_byte[group];
            else if (cand_frame)
                source_byte[group] <= cand_byte[group];
            else if (cutout_frame)
                source_byte[group] <= cutout_byte[group];
            else
                source_byte[group] <= status_byte[group];
        end
        group3 <= prefix_group;
        {word3, lane3, use_prefix3} <= {word2, lane2, use_prefix2};

        reply4 <= reply_rdata;
        prefix4 <= group3 < 3'd6 ? source_byte[group3] : 8'd0;
        {word4, lane4, use_prefix4} <= {word3, lane3, use_prefix3};

        health_in <= health_data;
        health_in_odd <= health_odd;
        health_in_valid <= health_valid && !rst_entry;
        if (health_in_valid && !health_in_odd)
            health_even <= health_in;
        if (health_in_valid && health_in_odd)
            health_odd_word <= health_in;
        reply5 <= reply4;
        {prefix5, word5, lane5, use_prefix5} <= {prefix4, word4, lane4, use_prefix4};

        health_byte <= byte_in({word5 ? health_odd_word : health_even, 32'd0}, {1'b0, lane5});
        reply6 <= reply5;
        {prefix6, use_prefix6} <= {prefix5, use_prefix5};

        chunk_byte <= co_rdata;
        {prefix7, use_prefix7, reply7, health_byte7} <= {prefix6, use_prefix6, reply6, health_byte};

        if (use_prefix7)
            body_data <= prefix7;
        else if (source == SRC_CUTOUT)
            body_data <= chunk_byte;
        else if (source == SRC_REPLY)
            body_data <= reply7;
        else
            body_data <= health_byte7;
    end

endmodule
