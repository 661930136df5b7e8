module reg_engine (
    input  wire        clk,
    input  wire        rst_root,

    input  wire        frame_valid,
    output reg         frame_done,
    input  wire        frame_arp,
    input  wire [47:0] frame_mac,
    input  wire [31:0] frame_ip,
    input  wire [15:0] frame_port,
    input  wire [10:0] frame_length,
    output reg  [9:0]  payload_raddr,
    input  wire [7:0]  payload_rdata,

    input  wire [15:0] epoch,

    output reg         bus_en,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_flags,
    output reg         reset_commit,

    output reg         job_valid,
    input  wire        job_done,
    output reg  [1:0]  job_kind,
    output reg  [47:0] job_mac,
    output reg  [31:0] job_ip,
    output reg  [15:0] job_port,
    output reg  [31:0] job_session,
    output reg  [31:0] job_seq,
    output reg  [7:0]  job_status,
    output reg  [9:0]  job_length,

    input  wire [9:0]  reply_raddr,
    output reg  [7:0]  reply_rdata
);

    // reset copies from the sys root, one for each group of registers
    wire rst_entry, rst_main;

    reset_copy entry_reset (.clk(clk), .rst_in(rst_root), .rst(rst_entry));
    reset_copy main_reset (.clk(clk), .rst_in(rst_root), .rst(rst_main));

    localparam JOB_ARP = 2'd0, JOB_STORED = 2'd1, JOB_STATUS = 2'd2;
    localparam [7:0] OK = 8'd0, STALE = 8'd1, BAD_SESSION = 8'd2, MALFORMED = 8'd3, OPENED = 8'd4;
    localparam [6:0] MAX_OPS = 7'd64;

    localparam IDLE = 4'd0, HEADER = 4'd1, CLASSIFY = 4'd2, MEASURE = 4'd3, CHECK = 4'd4,
               REPLY_HEAD = 4'd5, OP_FETCH = 4'd6, OP_ACCESS = 4'd7, OP_STORE = 4'd8,
               COMMIT = 4'd9, SEND = 4'd10, WAIT = 4'd11;

    // stored reply
    reg [7:0] reply [0:1023];
    reg       reply_we;
    reg [9:0] reply_waddr;
    reg [7:0] reply_wdata;

    always @(posedge clk) begin
        if (reply_we)
            reply[reply_waddr] <= reply_wdata;
        reply_rdata <= reply[reply_raddr];
    end

    // session state
    reg        issued_valid, current_valid, open_valid;
    reg [15:0] issued_count;
    reg [31:0] issued, current, last_seq, last_nonce;
    reg [9:0]  stored_length;

    reg [3:0]   state;
    reg [4:0]   step;
    reg [127:0] header;
    reg [63:0]  op;
    reg [6:0]   op_index;
    reg [1:0]   op_flags;
    reg [31:0]  op_data;

    wire [15:0] magic = header[127:112];
    wire [7:0]  kind = header[111:104];
    wire [7:0]  version = header[103:96];
    wire [31:0] session = header[95:64];
    wire [31:0] seq = header[63:32];
    wire [15:0] count = header[31:16];
    wire [31:0] seq_ahead = seq - last_seq;
    wire [9:0]  op_base = {op_index, 3'b000};
    wire        op_write = op[63:56] == 8'd1;
    wire        op_known = op[63:56] <= 8'd1;

    wire        header_good = magic == 16'h4652 && kind == 8'd4 && version == 8'd1
                              && count <= {9'd0, MAX_OPS};

    // the header test runs in a register of its own every cycle and is read in MEASURE, a
    // cycle after the header is complete, so it stays off the state logic
    reg         header_good_q;

    always @(posedge clk)
        header_good_q <= header_good;
    reg  [9:0]  ops_end;
    reg  [6:0]  last_op;

    reg [95:0] reply_head;

    // frame, job and bus signals from the other units, registered on entry
    reg        frame_valid_q, frame_arp_q, job_done_q;
    reg [47:0] frame_mac_q;
    reg [31:0] frame_ip_q;
    reg [15:0] frame_port_q, epoch_q;
    reg [10:0] frame_length_q;
    reg [1:0]  bus_flags_q;
    reg [31:0] bus_rdata_q;

    always @(posedge clk) begin
        frame_arp_q <= frame_arp;
        frame_mac_q <= frame_mac;
        frame_ip_q <= frame_ip;
        frame_port_q <= frame_port;
        frame_length_q <= frame_length;
        epoch_q <= epoch;
        bus_flags_q <= bus_flags;
        bus_rdata_q <= bus_rdata;
        if (rst_entry) begin
            frame_valid_q <= 1'b0;
            job_done_q <= 1'b0;
        end else begin
            frame_valid_q <= frame_valid;
            job_done_q <= job_done;
        end
    end

    // a freed slot shows in frame_valid_q four cycles after frame_done, one more is kept spare
    reg [2:0] settle;
    reg       settling;

    // the address fields of the job follow the frame slot while the engine is idle and hold
    // from the cycle it takes the frame
    always @(posedge clk) begin
        if (state == IDLE) begin
            job_mac <= frame_mac_q;
            job_ip <= frame_ip_q;
            job_port <= frame_port_q;
        end
    end

    // request against session state
    reg is_well_formed, is_open, is_repeat_open, is_issued, current_is_issued, is_current;
    reg seq_same, seq_later;

    always @(posedge clk) begin
        if (rst_main) begin
            state <= IDLE;
            settle <= 3'd0;
            settling <= 1'b0;
            issued_valid <= 1'b0;
            current_valid <= 1'b0;
            open_valid <= 1'b0;
            issued_count <= 16'd0;
            reply_we <= 1'b0;
            bus_en <= 1'b0;
            bus_we <= 1'b0;
            reset_commit <= 1'b0;
            frame_done <= 1'b0;
            job_valid <= 1'b0;
        end else begin
            reply_we <= 1'b0;
            bus_en <= 1'b0;
            bus_we <= 1'b0;
            reset_commit <= 1'b0;
            frame_done <= 1'b0;
            if (settle != 3'd0)
                settle <= settle - 1'b1;
            if (settle == 3'd1)
                settling <= 1'b0;

            case (state)
                IDLE:
                    if (frame_valid_q && !settling) begin
                        step <= 5'd0;
                        payload_raddr <= 10'd0;
                        if (frame_arp_q) begin
                            job_kind <= JOB_ARP;
                            state <= SEND;
                        end else
                            state <= HEADER;
                    end

                // request header, one byte a cycle, two cycles behind its address
                HEADER: begin
                    payload_raddr <= payload_raddr + 1'b1;
                    step <= step + 1'b1;
                    if (step >= 5'd2)
                        header <= {header[119:0], payload_rdata};
                    if (step == 5'd17)
                        state <= CLASSIFY;
                end

                CLASSIFY: begin
                    ops_end <= 10'd16 + {count[6:0], 3'b000};
                    is_open <= session == 32'd0;
                    is_repeat_open <= open_valid && issued_valid && seq == last_nonce;
                    is_issued <= issued_valid && session == issued;
                    current_is_issued <= current_valid && current == issued;
                    is_current <= current_valid && session == current;
                    seq_same <= seq_ahead == 32'd0;
                    seq_later <= !seq_ahead[31] && seq_ahead != 32'd0;
                    state <= MEASURE;
                end

                MEASURE: begin
                    is_well_formed <= header_good_q && frame_length_q >= {1'b0, ops_end};
                    last_op <= count[6:0] - 1'b1;
                    state <= CHECK;
                end

                CHECK: begin
                    job_session <= session;
                    job_seq <= seq;
                    job_kind <= JOB_STATUS;
                    state <= SEND;

                    if (!is_well_formed)
                        job_status <= MALFORMED;
                    else if (is_open) begin
                        job_status <= OPENED;
                        if (is_repeat_open)
                            job_session <= issued;
                        else begin
                            issued_count <= issued_count + 1'b1;
                            issued <= {epoch_q, issued_count + 1'b1};
                            issued_valid <= 1'b1;
                            job_session <= {epoch_q, issued_count + 1'b1};
                            open_valid <= 1'b1;
                            last_nonce <= seq;
                        end
                    end else if (is_issued) begin
                        if (!current_is_issued || seq_later) begin
                            state <= REPLY_HEAD;
                            step <= 5'd0;
                            reply_head <= {session, seq, OK, 8'd0, count};
                        end else if (seq_same)
                            job_kind <= JOB_STORED;
                        else
                            job_status <= STALE;
                    end else if (is_current && seq_same)
                        job_kind <= JOB_STORED;
                    else
                        job_status <= BAD_SESSION;
                end

                // execution: the old session's stored reply is overwritten from here on
                REPLY_HEAD: begin
                    current_valid <= 1'b0;
                    reply_we <= 1'b1;
                    reply_waddr <= {5'd0, step};
                    reply_wdata <= reply_head[95:88];
                    reply_head <= {reply_head[87:0], 8'd0};
                    step <= step + 1'b1;
                    if (step == 5'd11) begin
                        op_index <= 7'd0;
                        step <= 5'd0;
                        state <= count == 16'd0 ? COMMIT : OP_FETCH;
                        payload_raddr <= 10'd16;
                    end
                end

                OP_FETCH: begin
                    payload_raddr <= payload_raddr + 1'b1;
                    step <= step + 1'b1;
                    if (step >= 5'd2)
                        op <= {op[55:0], payload_rdata};
                    if (step == 5'd9) begin
                        step <= 5'd0;
                        state <= OP_ACCESS;
                    end
                end

                OP_ACCESS: begin
                    step <= step + 1'b1;
                    bus_addr <= op[47:32];
                    bus_wdata <= op[31:0];
                    if (step == 5'd0) begin
                        bus_en <= op_known;
                        bus_we <= op_write;
                    end
                    if (step == 5'd1)
                        bus_en <= op_known;
                    if (step == 5'd6)
                        op_flags <= bus_flags_q;
                    if (step == 5'd9) begin
                        op_data <= bus_rdata_q;
                        step <= 5'd0;
                        state <= OP_STORE;
                    end
                end

                OP_STORE: begin
                    reply_we <= 1'b1;
                    reply_waddr <= 10'd12 + op_base + {5'd0, step};
                    case (step[2:0])
                        3'd0: reply_wdata <= op[63:56];
                        3'd1: reply_wdata <= {5'd0, !op_known, op_known ? op_flags : 2'b00};
                        3'd2: reply_wdata <= op[47:40];
                        3'd3: reply_wdata <= op[39:32];
                        3'd4: reply_wdata <= op_known ? op_data[31:24] : 8'd0;
                        3'd5: reply_wdata <= op_known ? op_data[23:16] : 8'd0;
                        3'd6: reply_wdata <= op_known ? op_data[15:8] : 8'd0;
                        default: reply_wdata <= op_known ? op_data[7:0] : 8'd0;
                    endcase
                    step <= step + 1'b1;
                    if (step == 5'd7) begin
                        step <= 5'd0;
                        op_index <= op_index + 1'b1;
                        payload_raddr <= 10'd24 + op_base;
                        state <= op_index == last_op ? COMMIT : OP_FETCH;
                    end
                end

                COMMIT: begin
                    current <= session;
                    current_valid <= 1'b1;
                    last_seq <= seq;
                    stored_length <= 10'd12 + {count[6:0], 3'b000};
                    job_kind <= JOB_STORED;
                    state <= SEND;
                end

                SEND: begin
                    job_valid <= 1'b1;
                    job_length <= stored_length;
                    state <= WAIT;
                end

                default:
                    if (job_done_q) begin
                        job_valid <= 1'b0;
                        reset_commit <= job_kind == JOB_STORED;
                        frame_done <= 1'b1;
                        settle <= 3'd5;
                        settling <= 1'b1;
                        state <= IDLE;
                    end
            endcase
        end
    end

endmodule
