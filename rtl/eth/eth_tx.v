module eth_tx (
    input  wire        clk,
    input  wire        rst_root,

    input  wire        start,
    output reg         busy,
    output reg         done,
    input  wire        ip_frame,
    input  wire [47:0] dst_mac,
    input  wire [47:0] src_mac,
    input  wire [31:0] dst_ip,
    input  wire [31:0] src_ip,
    input  wire [15:0] src_port,
    input  wire [15:0] dst_port,
    input  wire [10:0] body_length,

    output reg  [10:0] body_addr,
    input  wire [7:0]  body_data,

    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl
);

    // reset copies from the sys root, one for each group of registers
    wire rst_sequence, rst_pipe;

    reset_copy sequence_reset (.clk(clk), .rst_in(rst_root), .rst(rst_sequence));
    reset_copy pipe_reset (.clk(clk), .rst_in(rst_root), .rst(rst_pipe));

    localparam PRE = 3'd0, DATA = 3'd1, FCS = 3'd2, GAP = 3'd3, IDLE = 3'd4;
    localparam HDR = 2'd0, BODY = 2'd1, PAD = 2'd2, MARK = 2'd3;

    // frame fields
    reg        ip_q;
    reg [47:0] dst_mac_q, src_mac_q;
    reg [31:0] dst_ip_q, src_ip_q;
    reg [15:0] src_port_q, dst_port_q;
    reg [10:0] body_q;
    reg [15:0] ident;
    reg [15:0] checksum;
    reg [16:0] sum_length, sum_src, sum_dst;
    reg [17:0] sum_a, sum_b;
    reg [18:0] sum;
    reg [15:0] ip_length, udp_length;
    wire [5:0]  header_length = ip_q ? 6'd42 : 6'd14;
    reg  [10:0] data_end, data_last, last_position, body_count;
    reg  [5:0]  header_last;
    reg  [1:0]  region;
    reg         short_frame;

    wire [7:0] header [0:47];
    assign header[0]  = dst_mac_q[47:40];
    assign header[1]  = dst_mac_q[39:32];
    assign header[2]  = dst_mac_q[31:24];
    assign header[3]  = dst_mac_q[23:16];
    assign header[4]  = dst_mac_q[15:8];
    assign header[5]  = dst_mac_q[7:0];
    assign header[6]  = src_mac_q[47:40];
    assign header[7]  = src_mac_q[39:32];
    assign header[8]  = src_mac_q[31:24];
    assign header[9]  = src_mac_q[23:16];
    assign header[10] = src_mac_q[15:8];
    assign header[11] = src_mac_q[7:0];
    assign header[12] = 8'h08;
    assign header[13] = ip_q ? 8'h00 : 8'h06;
    assign header[14] = 8'h45;
    assign header[15] = 8'h00;
    assign header[16] = ip_length[15:8];
    assign header[17] = ip_length[7:0];
    assign header[18] = ident[15:8];
    assign header[19] = ident[7:0];
    assign header[20] = 8'h40;
    assign header[21] = 8'h00;
    assign header[22] = 8'd64;
    assign header[23] = 8'd17;
    assign header[24] = checksum[15:8];
    assign header[25] = checksum[7:0];
    assign header[26] = src_ip_q[31:24];
    assign header[27] = src_ip_q[23:16];
    assign header[28] = src_ip_q[15:8];
    assign header[29] = src_ip_q[7:0];
    assign header[30] = dst_ip_q[31:24];
    assign header[31] = dst_ip_q[23:16];
    assign header[32] = dst_ip_q[15:8];
    assign header[33] = dst_ip_q[7:0];
    assign header[34] = src_port_q[15:8];
    assign header[35] = src_port_q[7:0];
    assign header[36] = dst_port_q[15:8];
    assign header[37] = dst_port_q[7:0];
    assign header[38] = udp_length[15:8];
    assign header[39] = udp_length[7:0];
    assign header[40] = 8'h00;
    assign header[41] = 8'h00;
    assign header[42] = 8'h00;
    assign header[43] = 8'h00;
    assign header[44] = 8'h00;
    assign header[45] = 8'h00;
    assign header[46] = 8'h00;
    assign header[47] = 8'h00;

    // sequencer
    reg [2:0]  state;
    reg [10:0] position;
    reg [3:0]  count;
    reg [2:0]  check_step;

    reg [1:0]  region0;
    reg        valid0, crc0, last0, fcs0;
    reg [7:0]  mark0;
    reg [5:0]  header_index0;

    // start enters three copies, because it loads every frame field. A start comes only
    // while the transmitter is idle.
    wire [2:0] start_q;

    pipe_copy start_control (.clk(clk), .d(start && !rst_sequence), .q(start_q[0]));
    pipe_copy start_addresses (.clk(clk), .d(start && !rst_sequence), .q(start_q[1]));
    pipe_copy start_ports (.clk(clk), .d(start && !rst_sequence), .q(start_q[2]));

    always @(posedge clk) begin
        if (start_q[1]) begin
            dst_mac_q <= dst_mac;
            src_mac_q <= src_mac;
        end
        if (start_q[2]) begin
            ip_q <= ip_frame;
            dst_ip_q <= dst_ip;
            src_ip_q <= src_ip;
            src_port_q <= src_port;
            dst_port_q <= dst_port;
            body_q <= body_length;
        end
    end

    always @(posedge clk) begin
        if (rst_sequence) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            count <= 4'd0;
            check_step <= 3'd0;
            ident <= 16'd0;
            valid0 <= 1'b0;
            last0 <= 1'b0;
            fcs0 <= 1'b0;
        end else begin
            done <= 1'b0;
            valid0 <= 1'b0;
            last0 <= 1'b0;
            fcs0 <= 1'b0;

            // ip header checksum, two operands a step, finished inside the preamble. The fixed
            // words 0x4500, 0x4000 and 0x4011 add up to 0xC511.
            check_step <= check_step == 3'd0 ? 3'd0 : check_step - 1'b1;
            case (check_step)
                3'd7: begin
                    ip_length <= {5'd0, body_q} + 16'd28;
                    udp_length <= {5'd0, body_q} + 16'd8;
                end
                3'd6: begin
                    sum_length <= {1'b0, ip_length} + {1'b0, ident};
                    sum_src <= {1'b0, src_ip_q[31:16]} + {1'b0, src_ip_q[15:0]};
                    sum_dst <= {1'b0, dst_ip_q[31:16]} + {1'b0, dst_ip_q[15:0]};
                end
                3'd5: begin
                    sum_a <= {1'b0, sum_length} + 18'h0C511;
                    sum_b <= {1'b0, sum_src} + {1'b0, sum_dst};
                end
                3'd4: sum <= {1'b0, sum_a} + {1'b0, sum_b};
                3'd3: sum <= {3'd0, sum[15:0]} + {16'd0, sum[18:16]};
                3'd2: checksum <= ~(sum[15:0] + {15'd0, sum[16]});
                default: ;
            endcase

            case (state)
                IDLE:
                    if (start_q[0]) begin
                        busy <= 1'b1;
                        if (ip_frame)
                            ident <= ident + 1'b1;
                        check_step <= 3'd7;
                        count <= 4'd0;
                        state <= PRE;
                    end

                // frame limits settle over three steps of the preamble
                PRE: begin
                    data_end <= {5'd0, header_length} + body_q;
                    header_last <= ip_q ? 6'd41 : 6'd13;
                    data_last <= data_end - 1'b1;
                    short_frame <= data_end < 11'd60;
                    last_position <= short_frame ? 11'd59 : data_last;
                    valid0 <= 1'b1;
                    crc0 <= 1'b0;
                    region0 <= MARK;
                    mark0 <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count <= count + 1'b1;
                    if (count == 4'd7) begin
                        position <= 11'd0;
                        region <= HDR;
                        state <= DATA;
                    end
                end

                // regions change on equality
                DATA: begin
                    valid0 <= 1'b1;
                    crc0 <= 1'b1;
                    header_index0 <= position[5:0];
                    region0 <= region;
                    body_addr <= body_count;
                    position <= position + 1'b1;
                    if (region == BODY)
                        body_count <= body_count + 1'b1;
                    if (region == HDR && position == {5'd0, header_last}) begin
                        region <= BODY;
                        body_count <= 11'd0;
                    end
                    if (region == BODY && position == data_last)
                        region <= PAD;
                    if (position == last_position) begin
                        count <= 4'd0;
                        state <= FCS;
                    end
                end

                FCS: begin
                    valid0 <= 1'b1;
                    crc0 <= 1'b0;
                    fcs0 <= 1'b1;
                    region0 <= MARK;
                    mark0 <= {6'd0, count[1:0]};
                    last0 <= count == 4'd3;
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        count <= 4'd0;
                        state <= GAP;
                    end
                end

                default: begin
                    count <= count + 1'b1;
                    if (count == 4'd11) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // byte pipeline, matched to the body latency. Stage 0 is the sequencer's own register,
    // and body_data enters a register of its own at the last stage.
    localparam LATENCY = 9;

    reg [13:0] stage [1:LATENCY];
    reg [5:0]  header_index1;
    reg [2:0]  header_group2;
    reg [7:0]  header_byte2 [0:5];
    reg [7:0]  header_delay [3:LATENCY];
    reg [7:0]  body_byte;
    integer    group, step;

    always @(posedge clk) begin
        stage[1] <= {region0, valid0, crc0, last0, fcs0, mark0};
        for (step = 2; step <= LATENCY; step = step + 1)
            stage[step] <= stage[step - 1];
        if (rst_pipe)
            for (step = 1; step <= LATENCY; step = step + 1)
                stage[step][11] <= 1'b0;

        // header byte in two steps
        header_index1 <= header_index0;
        header_group2 <= header_index1[5:3];
        for (group = 0; group < 6; group = group + 1)
            header_byte2[group] <= header[{group[2:0], header_index1[2:0]}];
        header_delay[3] <= header_group2 < 3'd6 ? header_byte2[header_group2] : 8'h00;
        for (step = 4; step <= LATENCY; step = step + 1)
            header_delay[step] <= header_delay[step - 1];

        body_byte <= body_data;
    end

    wire [1:0] region_last = stage[LATENCY][13:12];
    wire       valid_last = stage[LATENCY][11];
    wire       crc_last = stage[LATENCY][10];
    wire       last_last = stage[LATENCY][9];
    wire       fcs_last = stage[LATENCY][8];
    wire [7:0] mark_last = stage[LATENCY][7:0];

    reg [31:0] crc;
    reg [7:0]  tx_byte;
    reg        tx_valid, tx_last;
    wire [7:0] data_out = region_last == BODY ? body_byte : region_last == HDR ? header_delay[LATENCY] : 8'h00;
    wire [31:0] crc_next;
    wire [31:0] crc_out = ~crc;

    eth_crc32 crc_step (.crc(crc), .data(data_out), .next(crc_next));

    always @(posedge clk) begin
        if (valid_last && !crc_last && !fcs_last) begin
            tx_byte <= mark_last;
            crc <= 32'hFFFFFFFF;
        end else if (valid_last && fcs_last)
            tx_byte <= crc_out[8 * mark_last[1:0] +: 8];
        else if (valid_last) begin
            tx_byte <= data_out;
            crc <= crc_next;
        end
        if (rst_pipe) begin
            tx_valid <= 1'b0;
            tx_last <= 1'b0;
        end else begin
            tx_valid <= valid_last;
            tx_last <= last_last;
        end
    end

    // output stage, kept out of the sys reset: a frame cut short by the reset is ended with
    // an error symbol so that the link partner drops it
    reg       capture_valid = 1'b0, capture_last = 1'b0;
    reg [7:0] capture_byte = 8'd0;
    reg       out_en = 1'b0, out_er = 1'b0, in_frame = 1'b0;
    reg [7:0] out_byte = 8'd0;

    always @(posedge clk) begin
        capture_valid <= tx_valid;
        capture_last <= tx_last;
        capture_byte <= tx_byte;

        out_er <= 1'b0;
        if (capture_valid) begin
            out_en <= 1'b1;
            out_byte <= capture_byte;
            in_frame <= !capture_last;
        end else if (in_frame) begin
            out_en <= 1'b1;
            out_er <= 1'b1;
            out_byte <= 8'h00;
            in_frame <= 1'b0;
        end else begin
            out_en <= 1'b0;
            out_byte <= 8'h00;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_txd
            eth_oddr txd_ddr (.clk(clk), .d_rise(out_byte[i]), .d_fall(out_byte[i + 4]),
                              .q(rgmii_txd[i]));
        end
    endgenerate

    eth_oddr ctl_ddr (.clk(clk), .d_rise(out_en), .d_fall(out_en ^ out_er), .q(rgmii_tx_ctl));
    eth_oddr clk_ddr (.clk(clk), .d_rise(1'b1), .d_fall(1'b0), .q(rgmii_txc));

endmodule
