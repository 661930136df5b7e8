module eth_rx_frame (
    input  wire        clk,
    input  wire        rst_root,
    input  wire        eth_rx_rst,

    input  wire        fifo_empty,
    output wire        fifo_re,
    input  wire [10:0] fifo_rdata,

    input  wire [47:0] dev_mac,
    input  wire [31:0] dev_ip,

    output reg         frame_valid,
    input  wire        frame_done,
    output reg         frame_arp,
    output reg  [47:0] frame_mac,
    output reg  [31:0] frame_ip,
    output reg  [15:0] frame_port,
    output reg  [10:0] frame_length,

    input  wire [9:0]  payload_raddr,
    output reg  [7:0]  payload_rdata,

    output reg         bad_frame,
    output reg         dropped_frame,
    output reg         bad_checksum
);

    // reset copies from the sys root, one for each group of registers
    wire rst_read, rst_check;

    reset_copy read_reset (.clk(clk), .rst_in(rst_root), .rst(rst_read));
    reset_copy check_reset (.clk(clk), .rst_in(rst_root), .rst(rst_check));

    localparam [15:0] REG_PORT = 16'd5000;

    // an eth_rx reset empties the fifo under a frame, which is then abandoned
    wire eth_rx_rst_sys;
    sync_bit rst_sync (.clk(clk), .d(eth_rx_rst), .q(eth_rx_rst_sys));

    // the fifo ignores a read while empty, so the read is never gated here
    assign fifo_re = 1'b1;

    reg rd_valid;
    always @(posedge clk)
        if (rst_read)
            rd_valid <= 1'b0;
        else
            rd_valid <= !fifo_empty;

    // settings and the engine's release, registered on entry
    reg [47:0] dev_mac_q;
    reg [31:0] dev_ip_q;
    reg        frame_done_q;

    always @(posedge clk) begin
        dev_mac_q <= dev_mac;
        dev_ip_q <= dev_ip;
        frame_done_q <= frame_done && !rst_check;
    end

    // two frame slots, one for the request in the engine and one for the next frame
    reg [1:0]  slot_full;
    reg        write_slot, read_slot;
    reg [1:0]  slot_arp;
    reg [95:0] slot_mac;
    reg [63:0] slot_ip;
    reg [31:0] slot_port;
    reg [21:0] slot_length;

    always @(posedge clk) begin
        frame_valid <= slot_full[read_slot] && !rst_check;
        frame_arp <= slot_arp[read_slot];
        frame_mac <= read_slot ? slot_mac[95:48] : slot_mac[47:0];
        frame_ip <= read_slot ? slot_ip[63:32] : slot_ip[31:0];
        frame_port <= read_slot ? slot_port[31:16] : slot_port[15:0];
        frame_length <= read_slot ? slot_length[21:11] : slot_length[10:0];
    end

    // payload buffer, one half per slot
    reg [7:0]  payload [0:2047];
    reg        payload_we;
    reg [10:0] payload_waddr;
    reg [7:0]  payload_wdata;

    // two-cycle read to keep the EBR output off the engine's logic
    reg [7:0] payload_read;

    always @(posedge clk) begin
        if (payload_we)
            payload[payload_waddr] <= payload_wdata;
        payload_read <= payload[{read_slot, payload_raddr}];
        payload_rdata <= payload_read;
    end

    // byte position, decoded a cycle ahead
    reg  [10:0] count;
    wire        in_first = fifo_rdata[8];
    wire [10:0] in_index = in_first ? 11'd0 : count;
    wire [10:0] in_payload = in_index - 11'd42;

    reg        byte_valid, byte_first, byte_last, byte_bad;
    reg [7:0]  byte_data;
    reg [10:0] byte_index;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [47:0] at;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        in_dst, in_src, in_ip_header, in_ip_src, in_arp_sha, in_arp_spa, in_ip_target;
    reg        in_body, in_udp;
    reg [15:0] udp_last;
    reg [9:0]  body_addr;
    // the byte compares are registered with the byte. The expected address bytes come from
    // two registers that shift a byte for every byte read, the device MAC from its first byte
    // and the device IP rotated so that its top byte is the one due at bytes 30 and 38.
    reg [47:0] mac_shift;
    reg [31:0] ip_shift;
    reg        mac_match, ip_match, data_ff, data_00, data_01, data_04, data_06, data_08;
    reg        data_11, data_13, data_45, data_88, data_low_zero;

    integer position;

    always @(posedge clk) begin
        if (rst_read) begin
            count <= 11'd0;
            byte_valid <= 1'b0;
        end else begin
            byte_valid <= rd_valid && !eth_rx_rst_sys;
            byte_first <= in_first;
            byte_last <= fifo_rdata[10];
            byte_bad <= fifo_rdata[9];
            byte_data <= fifo_rdata[7:0];
            byte_index <= in_index;
            if (rd_valid) begin
                count <= in_index == 11'h7FF ? in_index : in_index + 1'b1;
                mac_shift <= {in_first ? dev_mac_q[39:0] : mac_shift[39:0], 8'h00};
                ip_shift <= in_first ? {dev_ip_q[7:0], dev_ip_q[31:8]} : {ip_shift[23:0], ip_shift[31:24]};
            end

            for (position = 0; position < 48; position = position + 1)
                at[position] <= in_index == position[10:0];
            in_dst <= in_index < 11'd6;
            in_src <= in_index >= 11'd6 && in_index < 11'd12;
            in_ip_header <= in_index >= 11'd14 && in_index < 11'd34;
            in_ip_src <= in_index >= 11'd26 && in_index < 11'd30;
            in_arp_sha <= in_index >= 11'd22 && in_index < 11'd28;
            in_arp_spa <= in_index >= 11'd28 && in_index < 11'd32;
            in_ip_target <= (in_index >= 11'd30 && in_index < 11'd34)
                            || (in_index >= 11'd38 && in_index < 11'd42);
            in_body <= in_index >= 11'd42 && !in_payload[10];
            in_udp <= in_index >= 11'd26 && {5'd0, in_index} <= udp_last;
            body_addr <= in_payload[9:0];
            mac_match <= fifo_rdata[7:0] == (in_first ? dev_mac_q[47:40] : mac_shift[47:40]);
            ip_match <= fifo_rdata[7:0] == (in_first ? dev_ip_q[15:8] : ip_shift[31:24]);
            data_ff <= fifo_rdata[7:0] == 8'hFF;
            data_00 <= fifo_rdata[7:0] == 8'h00;
            data_01 <= fifo_rdata[7:0] == 8'h01;
            data_04 <= fifo_rdata[7:0] == 8'h04;
            data_06 <= fifo_rdata[7:0] == 8'h06;
            data_08 <= fifo_rdata[7:0] == 8'h08;
            data_11 <= fifo_rdata[7:0] == 8'd17;
            data_13 <= fifo_rdata[7:0] == REG_PORT[15:8];
            data_45 <= fifo_rdata[7:0] == 8'h45;
            data_88 <= fifo_rdata[7:0] == REG_PORT[7:0];
            data_low_zero <= fifo_rdata[5:0] == 6'd0;
        end
    end

    // header checks
    reg        active, storing;
    reg        to_dev, to_all;
    reg [47:0] src_mac;
    reg [15:0] ethertype;
    reg        arp_ok, ip_ok;
    reg [47:0] arp_mac;
    reg [31:0] arp_ip;
    reg [15:0] ip_length;
    reg [19:0] ip_sum;
    reg [7:0]  sum_high;
    reg [31:0] src_ip;
    reg [15:0] src_port;
    reg [15:0] udp_length;

    // length and checksum verdicts
    reg        ip_long, lengths_good, sum_good, reached, arp_long;
    reg [15:0] udp_expected, end_index;
    reg [16:0] ip_fold;
    reg        is_arp_type, is_ip_type;
    reg        verdict_arp, verdict_ip, verdict_store;

    // udp checksum over the pseudo-header (addresses, protocol, length) and the datagram
    reg [25:0] udp_sum;
    reg        udp_zero, udp_good;
    reg [16:0] udp_fold;
    wire [25:0] udp_word = byte_index[0] ? {18'd0, byte_data} : {10'd0, byte_data, 8'd0};

    wire [7:0] data = byte_data;
    wire       first = byte_valid && byte_first;
    wire       last = byte_valid && byte_last;
    wire       at_end = end_index[15:11] == 5'd0 && byte_index == end_index[10:0];
    wire       request_good = !first && is_ip_type && ip_ok && to_dev && sum_good && lengths_good
                              && (reached || at_end);

    always @(posedge clk) begin
        if (rst_check) begin
            active <= 1'b0;
            verdict_arp <= 1'b0;
            verdict_ip <= 1'b0;
            payload_we <= 1'b0;
            slot_full <= 2'b00;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            bad_frame <= 1'b0;
            dropped_frame <= 1'b0;
            bad_checksum <= 1'b0;
        end else begin
            payload_we <= 1'b0;
            bad_frame <= 1'b0;
            dropped_frame <= 1'b0;
            bad_checksum <= 1'b0;
            verdict_arp <= 1'b0;
            verdict_ip <= 1'b0;

            // the sum is folded in two steps, done before the fcs has passed
            udp_fold <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
            udp_good <= udp_zero || udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF;

            if (frame_done_q) begin
                slot_full[read_slot] <= 1'b0;
                read_slot <= !read_slot;
            end

            // a frame for the device that found both slots taken is dropped and counted
            if ((verdict_arp || verdict_ip) && !verdict_store)
                dropped_frame <= 1'b1;
            if ((verdict_arp || verdict_ip) && verdict_store) begin
                slot_full[write_slot] <= 1'b1;
                write_slot <= !write_slot;
                slot_arp[write_slot] <= verdict_arp;
                if (write_slot) begin
                    slot_mac[95:48] <= verdict_arp ? arp_mac : src_mac;
                    slot_ip[63:32] <= verdict_arp ? arp_ip : src_ip;
                    slot_port[31:16] <= src_port;
                    slot_length[21:11] <= udp_length[10:0] - 11'd8;
                end else begin
                    slot_mac[47:0] <= verdict_arp ? arp_mac : src_mac;
                    slot_ip[31:0] <= verdict_arp ? arp_ip : src_ip;
                    slot_port[15:0] <= src_port;
                    slot_length[10:0] <= udp_length[10:0] - 11'd8;
                end
            end

            if (eth_rx_rst_sys) begin
                active <= 1'b0;
            end else if (first || (byte_valid && active)) begin
                if (first) begin
                    active <= 1'b1;
                    storing <= !slot_full[write_slot];
                    udp_sum <= 26'd17;
                    to_dev <= mac_match;
                    to_all <= data_ff;
                    arp_ok <= 1'b1;
                    ip_ok <= 1'b1;
                    ip_sum <= 20'd0;
                    lengths_good <= 1'b0;
                    sum_good <= 1'b0;
                    reached <= 1'b0;
                    arp_long <= 1'b0;
                    end_index <= 16'hFFFF;
                end else begin
                    // ethernet
                    if (in_dst && !mac_match)
                        to_dev <= 1'b0;
                    if (in_dst && !data_ff)
                        to_all <= 1'b0;
                    if (in_src)
                        src_mac <= {src_mac[39:0], data};
                    if (at[12] || at[13])
                        ethertype <= {ethertype[7:0], data};

                    // arp
                    if ((at[14] || at[17] || at[20]) && !data_00)
                        arp_ok <= 1'b0;
                    if (at[16] && !data_08)
                        arp_ok <= 1'b0;
                    if ((at[15] || at[21]) && !data_01)
                        arp_ok <= 1'b0;
                    if (at[18] && !data_06)
                        arp_ok <= 1'b0;
                    if (at[19] && !data_04)
                        arp_ok <= 1'b0;
                    if (in_arp_sha)
                        arp_mac <= {arp_mac[39:0], data};
                    if (in_arp_spa)
                        arp_ip <= {arp_ip[23:0], data};

                    // the device ip at bytes 30 to 33 (ipv4) or 38 to 41 (arp)
                    if (in_ip_target && !ip_match) begin
                        if (at[30] || at[31] || at[32] || at[33])
                            ip_ok <= 1'b0;
                        else
                            arp_ok <= 1'b0;
                    end

                    // ipv4, header checksum summed a word at a time
                    if (in_ip_header) begin
                        if (!byte_index[0])
                            sum_high <= data;
                        else
                            ip_sum <= ip_sum + {4'd0, sum_high, data};
                    end
                    if (at[14] && !data_45)
                        ip_ok <= 1'b0;
                    if (at[16] || at[17])
                        ip_length <= {ip_length[7:0], data};
                    if (at[20] && !data_low_zero)
                        ip_ok <= 1'b0;
                    if (at[21] && !data_00)
                        ip_ok <= 1'b0;
                    if (at[23] && !data_11)
                        ip_ok <= 1'b0;
                    if (in_ip_src)
                        src_ip <= {src_ip[23:0], data};

                    // udp
                    if (at[34] || at[35])
                        src_port <= {src_port[7:0], data};
                    if (at[36] && !data_13)
                        ip_ok <= 1'b0;
                    if (at[37] && !data_88)
                        ip_ok <= 1'b0;
                    if (at[38] || at[39])
                        udp_length <= {udp_length[7:0], data};

                    // the udp length counts twice, in the pseudo-header and in the udp header
                    if (in_udp)
                        udp_sum <= udp_sum + ((at[38] || at[39]) ? {udp_word[24:0], 1'b0} : udp_word);
                    if (at[40])
                        udp_zero <= data_00;
                    if (at[41] && !data_00)
                        udp_zero <= 1'b0;

                    if (at[14]) begin
                        is_arp_type <= ethertype == 16'h0806;
                        is_ip_type <= ethertype == 16'h0800;
                    end
                    if (at[20]) begin
                        ip_long <= ip_length >= 16'd28;
                        udp_expected <= ip_length - 16'd20;
                        end_index <= ip_length + 16'd17;
                        udp_last <= ip_length + 16'd13;
                    end
                    if (at[34])
                        ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
                    if (at[35])
                        sum_good <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hFFFF;
                    if (at[40])
                        lengths_good <= ip_long && udp_length == udp_expected && udp_length <= 16'd1032;
                    if (at_end)
                        reached <= 1'b1;
                    if (at[45])
                        arp_long <= 1'b1;

                    if (in_body && storing) begin
                        payload_we <= 1'b1;
                        payload_waddr <= {write_slot, body_addr};
                        payload_wdata <= data;
                    end
                end

                // the verdict is registered before the frame fields are loaded
                if (last) begin
                    active <= 1'b0;
                    if (byte_bad)
                        bad_frame <= 1'b1;
                    else begin
                        verdict_arp <= !first && is_arp_type && arp_ok && (arp_long || at[45])
                                       && (to_dev || to_all);
                        verdict_ip <= request_good && udp_good;
                        bad_checksum <= request_good && !udp_good;
                        verdict_store <= storing;
                    end
                end
            end
        end
    end

endmodule
