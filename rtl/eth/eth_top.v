module eth_top (
    input  wire         sys_clk,
    input  wire         sys_rst_root,
    input  wire         eth_rx_clk,
    input  wire         eth_rx_rst,

    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         phy_mdc,
    inout  wire         phy_mdio,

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

    input  wire         co_valid,
    input  wire [31:0]  co_cand,
    input  wire [15:0]  co_first,
    input  wire [15:0]  co_nchan,
    input  wire [15:0]  co_len,
    input  wire [7:0]   co_flags,
    input  wire [31:0]  co_start,
    output wire [9:0]   co_raddr,
    input  wire [7:0]   co_rdata,
    output wire         co_done,

    input  wire         health_tick,
    input  wire         block_start,

    output wire [4:0]   reset_request,
    output wire         arm,
    output wire [15:0]  threshold,
    output wire [125:0] k_w,
    output wire [14:0]  trial_gap,
    output wire [9:0]   cutout_len,
    output wire [4:0]   norm_shift,
    output wire [6:0]   rate_limit,
    output wire [47:0]  lane_trim_a,
    output wire [47:0]  lane_trim_b,

    // bit 1 is formed here from spec_dropped
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  status,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   spec_dropped,
    input  wire [31:0]  parity_errors_top,
    input  wire [31:0]  parity_errors_bottom,
    input  wire [31:0]  dropped_clusters,
    input  wire [31:0]  pps_alarms,
    input  wire [63:0]  time_origin,
    input  wire [31:0]  pps_count,
    input  wire [31:0]  freq_cap_a,
    input  wire [31:0]  freq_cap_b,
    input  wire [31:0]  freq_chan,
    input  wire [31:0]  freq_eth_rx
);

    // every module takes copies of the sys root of its own, which leave reset on the same
    // edge as those of every other sys unit
    wire rst_inputs, rst_fifo;

    reset_copy inputs_reset (.clk(sys_clk), .rst_in(sys_rst_root), .rst(rst_inputs));
    reset_copy fifo_reset (.clk(sys_clk), .rst_in(sys_rst_root), .rst(rst_fifo));

    // status, counts and time from other units, registered on entry
    reg [30:0] status_q;
    reg [31:0] status_word, parity_top_q, parity_bottom_q, parity_errors;
    reg [31:0] dropped_clusters_q;
    reg [7:0]  spec_dropped_q;
    reg [31:0] pps_alarms_q, pps_count_q, freq_cap_a_q, freq_cap_b_q, freq_chan_q, freq_eth_rx_q;
    reg [63:0] time_origin_q;
    reg        time_invalid_q, health_tick_q;

    always @(posedge sys_clk) begin
        status_q <= {status[31:2], status[0]};
        spec_dropped_q <= spec_dropped;
        status_word <= {status_q[30:1], spec_dropped_q != 8'd0, status_q[0]};
        parity_top_q <= parity_errors_top;
        parity_bottom_q <= parity_errors_bottom;
        parity_errors <= parity_top_q + parity_bottom_q;
        dropped_clusters_q <= dropped_clusters;
        pps_alarms_q <= pps_alarms;
        pps_count_q <= pps_count;
        freq_cap_a_q <= freq_cap_a;
        freq_cap_b_q <= freq_cap_b;
        freq_chan_q <= freq_chan;
        freq_eth_rx_q <= freq_eth_rx;
        time_origin_q <= time_origin;
        time_invalid_q <= time_invalid;
        health_tick_q <= health_tick && !rst_inputs;
    end

    // receive side
    wire        fifo_we, fifo_full, fifo_re, fifo_empty;
    wire [10:0] fifo_wdata, fifo_rdata;

    eth_rx_mac rx_mac (
        .clk(eth_rx_clk), .rst(eth_rx_rst),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .fifo_we(fifo_we), .fifo_wdata(fifo_wdata), .fifo_full(fifo_full)
    );

    eth_rx_fifo #(.WIDTH(11), .ABITS(4)) rx_fifo (
        .wclk(eth_rx_clk), .wrst(eth_rx_rst), .we(fifo_we), .wdata(fifo_wdata), .full(fifo_full),
        .rclk(sys_clk), .rrst(rst_fifo), .re(fifo_re), .rdata(fifo_rdata), .empty(fifo_empty)
    );

    wire [47:0] dev_mac, host_mac;
    wire [31:0] dev_ip, host_ip;
    wire [15:0] host_port;

    wire        frame_valid, frame_done, frame_arp;
    wire [47:0] frame_mac;
    wire [31:0] frame_ip;
    wire [15:0] frame_port;
    wire [10:0] frame_length;
    wire [9:0]  payload_raddr;
    wire [7:0]  payload_rdata;
    wire        bad_frame, dropped_frame, bad_checksum;

    eth_rx_frame rx_frame (
        .clk(sys_clk), .rst_root(sys_rst_root), .eth_rx_rst(eth_rx_rst),
        .fifo_empty(fifo_empty), .fifo_re(fifo_re), .fifo_rdata(fifo_rdata),
        .dev_mac(dev_mac), .dev_ip(dev_ip),
        .frame_valid(frame_valid), .frame_done(frame_done), .frame_arp(frame_arp),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_port(frame_port),
        .frame_length(frame_length),
        .payload_raddr(payload_raddr), .payload_rdata(payload_rdata),
        .bad_frame(bad_frame), .dropped_frame(dropped_frame), .bad_checksum(bad_checksum)
    );

    // register protocol
    wire [15:0] epoch;
    wire        bus_en, bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire [1:0]  bus_flags;
    wire        reset_commit;

    wire        job_valid, job_done;
    wire [1:0]  job_kind;
    wire [47:0] job_mac;
    wire [31:0] job_ip, job_session, job_seq;
    wire [15:0] job_port;
    wire [7:0]  job_status;
    wire [9:0]  job_length, reply_raddr;
    wire [7:0]  reply_rdata;

    reg_engine engine (
        .clk(sys_clk), .rst_root(sys_rst_root),
        .frame_valid(frame_valid), .frame_done(frame_done), .frame_arp(frame_arp),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_port(frame_port),
        .frame_length(frame_length),
        .payload_raddr(payload_raddr), .payload_rdata(payload_rdata),
        .epoch(epoch),
        .bus_en(bus_en), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_rdata(bus_rdata), .bus_flags(bus_flags), .reset_commit(reset_commit),
        .job_valid(job_valid), .job_done(job_done), .job_kind(job_kind),
        .job_mac(job_mac), .job_ip(job_ip), .job_port(job_port),
        .job_session(job_session), .job_seq(job_seq), .job_status(job_status),
        .job_length(job_length),
        .reply_raddr(reply_raddr), .reply_rdata(reply_rdata)
    );

    wire [3:0]  health_index;
    wire [31:0] health_data;
    wire        health_odd;
    wire        health_valid;
    wire        count_candidate, count_cutout;
    wire [31:0] datagrams;
    wire        mdio_start, mdio_busy, mdio_done, mdio_no_answer;
    wire [26:0] mdio_command;
    wire [15:0] mdio_read_data;

    reg_file registers (
        .clk(sys_clk), .rst_root(sys_rst_root),
        .bus_en(bus_en), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_rdata(bus_rdata), .bus_flags(bus_flags),
        .health_index(health_index), .health_data(health_data),
        .health_odd(health_odd), .health_valid(health_valid),
        .reset_commit(reset_commit), .reset_request(reset_request), .arm(arm), .epoch(epoch),
        // block_start loads the search settings straight into their output registers,
        // because the search units use them from the cycle after the first group of a block.
        // A register on entry moved the threshold a cycle late against the model.
        .block_start(block_start),
        .threshold(threshold), .k_w(k_w), .trial_gap(trial_gap), .cutout_len(cutout_len),
        .norm_shift(norm_shift),
        .dev_mac(dev_mac), .dev_ip(dev_ip), .host_mac(host_mac), .host_ip(host_ip),
        .host_port(host_port), .rate_limit(rate_limit),
        .lane_trim_a(lane_trim_a), .lane_trim_b(lane_trim_b),
        .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy),
        .mdio_done(mdio_done), .mdio_no_answer(mdio_no_answer), .mdio_read_data(mdio_read_data),
        .status(status_word), .parity_errors(parity_errors), .dropped_clusters(dropped_clusters_q),
        .pps_alarms(pps_alarms_q), .time_origin(time_origin_q), .pps_count(pps_count_q),
        .freq_cap_a(freq_cap_a_q), .freq_cap_b(freq_cap_b_q), .freq_chan(freq_chan_q),
        .freq_eth_rx(freq_eth_rx_q),
        .count_candidate(count_candidate), .count_cutout(count_cutout),
        .datagrams(datagrams), .count_bad_frame(bad_frame),
        .count_rx_dropped(dropped_frame), .count_bad_checksum(bad_checksum)
    );

    // phy management
    wire mdio_out, mdio_drive, mdio_in;

    mdio_master management (
        .clk(sys_clk), .rst_root(sys_rst_root),
        .start(mdio_start), .read(mdio_command[26]), .phy_address(mdio_command[25:21]),
        .register_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
        .busy(mdio_busy), .done(mdio_done), .no_answer(mdio_no_answer), .read_data(mdio_read_data),
        .mdc(phy_mdc), .mdio_out(mdio_out), .mdio_drive(mdio_drive), .mdio_in(mdio_in)
    );

    eth_mdio_pad mdio_pad (.o(mdio_out), .drive(mdio_drive), .i(mdio_in), .pad(phy_mdio));

    // transmit side
    wire        tx_start, tx_busy, tx_done, tx_ip;
    wire [47:0] tx_dst_mac;
    wire [31:0] tx_dst_ip;
    wire [15:0] tx_src_port, tx_dst_port;
    wire [10:0] tx_length, body_addr;
    wire [7:0]  body_data;

    packetizer packets (
        .clk(sys_clk), .rst_root(sys_rst_root),
        .cand_valid(cand_valid), .cand_credit(cand_credit), .cand_num(cand_num), .cand_d(cand_d),
        .cand_dlo(cand_dlo), .cand_dhi(cand_dhi), .cand_t(cand_t), .cand_tlo(cand_tlo),
        .cand_thi(cand_thi), .cand_wcode(cand_wcode), .cand_snr(cand_snr),
        .cand_count(cand_count), .cand_flags(cand_flags),
        .time_invalid(time_invalid_q), .time_origin(time_origin_q),
        .co_valid(co_valid), .co_cand(co_cand), .co_first(co_first), .co_nchan(co_nchan),
        .co_len(co_len), .co_flags(co_flags), .co_start(co_start), .co_raddr(co_raddr),
        .co_rdata(co_rdata), .co_done(co_done),
        .health_tick(health_tick_q), .health_index(health_index), .health_data(health_data),
        .health_odd(health_odd), .health_valid(health_valid),
        .job_valid(job_valid), .job_done(job_done), .job_kind(job_kind), .job_mac(job_mac),
        .job_ip(job_ip), .job_port(job_port), .job_session(job_session), .job_seq(job_seq),
        .job_status(job_status), .job_length(job_length),
        .reply_raddr(reply_raddr), .reply_rdata(reply_rdata),
        .epoch(epoch), .dev_mac(dev_mac), .dev_ip(dev_ip), .host_mac(host_mac),
        .host_ip(host_ip), .host_port(host_port), .rate_limit(rate_limit),
        .count_candidate(count_candidate), .count_cutout(count_cutout),
        .datagrams(datagrams),
        .tx_start(tx_start), .tx_busy(tx_busy), .tx_done(tx_done), .tx_ip(tx_ip),
        .tx_dst_mac(tx_dst_mac), .tx_dst_ip(tx_dst_ip), .tx_src_port(tx_src_port),
        .tx_dst_port(tx_dst_port), .tx_length(tx_length),
        .body_addr(body_addr), .body_data(body_data)
    );

    eth_tx tx (
        .clk(sys_clk), .rst_root(sys_rst_root),
        .start(tx_start), .busy(tx_busy), .done(tx_done), .ip_frame(tx_ip),
        .dst_mac(tx_dst_mac), .src_mac(dev_mac), .dst_ip(tx_dst_ip), .src_ip(dev_ip),
        .src_port(tx_src_port), .dst_port(tx_dst_port), .body_length(tx_length),
        .body_addr(body_addr), .body_data(body_data),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
    );

endmodule
