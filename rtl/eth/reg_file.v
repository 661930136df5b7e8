`include "frb_config.vh"

module reg_file (
    input  wire         clk,
    input  wire         rst_root,

    input  wire         bus_en,
    input  wire         bus_we,
    input  wire [15:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg  [31:0]  bus_rdata,
    output reg  [1:0]   bus_flags,

    input  wire [3:0]   health_index,
    output reg  [31:0]  health_data,
    output reg          health_odd,
    output reg          health_valid,

    input  wire         reset_commit,
    output reg  [4:0]   reset_request,
    output reg          arm,
    output reg  [15:0]  epoch = 16'd0,

    input  wire         block_start,
    output reg  [15:0]  threshold,
    output reg  [125:0] k_w,
    output reg  [14:0]  trial_gap,
    output reg  [9:0]   cutout_len,
    output reg  [4:0]   norm_shift,

    output reg  [47:0]  dev_mac,
    output reg  [31:0]  dev_ip,
    output reg  [47:0]  host_mac,
    output reg  [31:0]  host_ip,
    output reg  [15:0]  host_port,
    output reg  [6:0]   rate_limit,
    output wire [47:0]  lane_trim_a,
    output wire [47:0]  lane_trim_b,

    output reg          mdio_start,
    output reg  [26:0]  mdio_command,
    input  wire         mdio_busy,
    input  wire         mdio_done,
    input  wire         mdio_no_answer,
    input  wire [15:0]  mdio_read_data,

    input  wire [31:0]  status,
    input  wire [31:0]  parity_errors,
    input  wire [31:0]  dropped_clusters,
    input  wire [31:0]  pps_alarms,
    input  wire [63:0]  time_origin,
    input  wire [31:0]  pps_count,
    input  wire [31:0]  freq_cap_a,
    input  wire [31:0]  freq_cap_b,
    input  wire [31:0]  freq_chan,
    input  wire [31:0]  freq_eth_rx,

    input  wire         count_candidate,
    input  wire         count_cutout,
    input  wire [31:0]  datagrams,
    input  wire         count_bad_frame,
    input  wire         count_rx_dropped,
    input  wire         count_bad_checksum
);

    // reset copies from the sys root, one for each group of registers
    wire rst_bus, rst_control, rst_widths, rst_device, rst_host, rst_trim, rst_search;
    wire rst_search_widths, rst_count, rst_receive_count;

    reset_copy bus_reset (.clk(clk), .rst_in(rst_root), .rst(rst_bus));
    reset_copy control_reset (.clk(clk), .rst_in(rst_root), .rst(rst_control));
    reset_copy widths_reset (.clk(clk), .rst_in(rst_root), .rst(rst_widths));
    reset_copy device_reset (.clk(clk), .rst_in(rst_root), .rst(rst_device));
    reset_copy host_reset (.clk(clk), .rst_in(rst_root), .rst(rst_host));
    reset_copy trim_reset (.clk(clk), .rst_in(rst_root), .rst(rst_trim));
    reset_copy search_reset (.clk(clk), .rst_in(rst_root), .rst(rst_search));
    reset_copy search_widths_reset (.clk(clk), .rst_in(rst_root), .rst(rst_search_widths));
    reset_copy count_reset (.clk(clk), .rst_in(rst_root), .rst(rst_count));
    reset_copy receive_count_reset (.clk(clk), .rst_in(rst_root), .rst(rst_receive_count));

    localparam [31:0] ID = 32'h46524231;
`ifdef FRB_REDUCED
    localparam [31:0] VERSION = 32'h00010001;
`else
    localparam [31:0] VERSION = 32'h00010000;
`endif

    localparam [7:0]  NCLUSTER = `FRB_NCLUSTER;
    localparam [7:0]  RING_LOG2 = `FRB_RING_LOG2;
    localparam [7:0]  INT_LOG2 = `FRB_INT_LOG2;
    localparam [9:0]  CUTOUT_LEN_RESET = `FRB_CUTOUT_LEN;
    localparam [4:0]  NORM_SHIFT_RESET = `FRB_NORM_SHIFT;
    localparam [15:0] THRESHOLD_RESET = 16'd2048;
    localparam [125:0] K_W_RESET = {18'd8192, 18'd11585, 18'd16384, 18'd23170,
                                    18'd32768, 18'd46341, 18'd65536};
    localparam [47:0] DEV_MAC_RESET = 48'h02_46_52_42_00_01;
    localparam [31:0] DEV_IP_RESET = {8'd192, 8'd168, 8'd10, 8'd2};

    // written values, the search copies follow at a block start and norm_shift at once
    reg [15:0]  threshold_written;
    reg [125:0] k_w_written;
    reg [14:0]  trial_gap_written;
    reg [9:0]   cutout_len_written;
    reg [4:0]   norm_shift_written;

    // six-bit signed trim per lane, lane i of ADC A at [6i+5:6i], ADC B above it
    reg [95:0]  trim;

    assign lane_trim_a = trim[47:0];
    assign lane_trim_b = trim[95:48];

    /* verilator lint_off UNUSEDSIGNAL */
    function [23:0] trim_lanes;
        input [31:0] value;
        trim_lanes = {value[29:24], value[21:16], value[13:8], value[5:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [4:0]   reset_held;

    reg [31:0]  candidates, cutouts, bad_frames, rx_dropped, bad_checksums;

    // bus and pulses from the engine and the packetizer, registered on entry
    reg         bus_en_q, bus_we_q, reset_commit_q;
    reg [15:0]  bus_addr_q;
    reg [31:0]  bus_wdata_q;
    reg [4:0]   counted;
    reg [31:0]  datagrams_q;

    always @(posedge clk) begin
        bus_we_q <= bus_we;
        bus_addr_q <= bus_addr;
        bus_wdata_q <= bus_wdata;
        datagrams_q <= datagrams;
        if (rst_bus) begin
            bus_en_q <= 1'b0;
            reset_commit_q <= 1'b0;
            counted <= 5'd0;
        end else begin
            bus_en_q <= bus_en;
            reset_commit_q <= reset_commit;
            counted <= {count_candidate, count_cutout, count_bad_frame, count_rx_dropped,
                        count_bad_checksum};
        end
    end

    // epoch survives every reset, it counts reset releases since configuration
    reg rst_seen = 1'b1;
    always @(posedge clk) begin
        rst_seen <= rst_bus;
        if (rst_seen && !rst_bus)
            epoch <= epoch + 1'b1;
    end


    // register read, the writable registers from 0x20 come from their copy below
    function [31:0] read_value;
        input [15:0] address;
        begin
            read_value = 32'd0;
            case (address)
                16'h00: read_value = ID;
                16'h01: read_value = VERSION;
                16'h02: read_value = `FRB_NTRIAL;
                16'h03: read_value = `FRB_TBLOCK;
                16'h04: read_value = {8'd0, NCLUSTER, RING_LOG2, INT_LOG2};
                16'h05: read_value = {16'd0, epoch};
                16'h40: read_value = status;
                16'h41: read_value = parity_errors;
                16'h42: read_value = dropped_clusters;
                16'h43: read_value = candidates;
                16'h44: read_value = cutouts;
                16'h45: read_value = datagrams_q;
                16'h46: read_value = bad_frames;
                16'h47: read_value = pps_alarms;
                16'h48: read_value = rx_dropped;
                16'h49: read_value = time_origin[63:32];
                16'h4A: read_value = time_origin[31:0];
                16'h4B: read_value = pps_count;
                16'h4C: read_value = freq_cap_a;
                16'h4D: read_value = freq_cap_b;
                16'h4E: read_value = freq_chan;
                16'h4F: read_value = freq_eth_rx;
                16'h50: read_value = bad_checksums;
                16'h51: read_value = {5'd0, mdio_command};
                16'h52: read_value = {13'd0, mdio_no_answer, mdio_done, mdio_busy, mdio_read_data};
                default: read_value = 32'd0;
            endcase
        end
    endfunction

    function known;
        input [15:0] address;
        known = address <= 16'h05 || address == 16'h10 || (address >= 16'h20 && address <= 16'h2A)
                || (address >= 16'h30 && address <= 16'h3B) || (address >= 16'h40 && address <= 16'h52);
    endfunction

    // write checks in two steps
    function [10:0] write_class;
        input [15:0] address;
        begin
            write_class = 11'd0;
            case (address)
                16'h10: write_class[0] = 1'b1;
                16'h20: write_class[1] = 1'b1;
                16'h21, 16'h22, 16'h23, 16'h24, 16'h25, 16'h26, 16'h27: write_class[2] = 1'b1;
                16'h28: write_class[3] = 1'b1;
                16'h29: write_class[4] = 1'b1;
                16'h2A: write_class[5] = 1'b1;
                16'h30, 16'h33, 16'h36: write_class[6] = 1'b1;
                16'h37: write_class[7] = 1'b1;
                16'h31, 16'h32, 16'h34, 16'h35: write_class[8] = 1'b1;
                16'h38, 16'h39, 16'h3A, 16'h3B: write_class[9] = 1'b1;
                16'h51: write_class[10] = 1'b1;
                default: ;
            endcase
        end
    endfunction

    function [10:0] value_class;
        input [31:0] value;
        begin
            value_class[0] = (value & ~32'h0000011F) == 32'd0;
            value_class[1] = &value[31:15] || ~|value[31:15];
            value_class[2] = &value[31:17] || ~|value[31:17];
            value_class[3] = ~|value[31:15];
            value_class[4] = ~|value[31:10] && value[5:0] == 6'd0
                             && (value[9:6] == 4'b0001 || value[9:6] == 4'b0010
                                 || value[9:6] == 4'b0100 || value[9:6] == 4'b1000);
            value_class[5] = ~|value[31:5] && (!value[4] || value[3:0] == 4'd0);
            value_class[6] = ~|value[31:16];
            value_class[7] = ~|value[31:7] && value[6:0] != 7'd0 && value[6:0] <= 7'd100;
            value_class[8] = 1'b1;
            value_class[9] = (value[31:29] == 3'b000 || value[31:29] == 3'b111)
                             && (value[23:21] == 3'b000 || value[23:21] == 3'b111)
                             && (value[15:13] == 3'b000 || value[15:13] == 3'b111)
                             && (value[7:5] == 3'b000 || value[7:5] == 3'b111);
            value_class[10] = ~|value[31:27];
        end
    endfunction

    // one bit per writable register, decoded with the request
    function [24:0] write_select;
        input [15:0] address;
        begin
            write_select = 25'd0;
            case (address)
                16'h10: write_select[0] = 1'b1;
                16'h20: write_select[1] = 1'b1;
                16'h21: write_select[2] = 1'b1;
                16'h22: write_select[3] = 1'b1;
                16'h23: write_select[4] = 1'b1;
                16'h24: write_select[5] = 1'b1;
                16'h25: write_select[6] = 1'b1;
                16'h26: write_select[7] = 1'b1;
                16'h27: write_select[8] = 1'b1;
                16'h28: write_select[9] = 1'b1;
                16'h29: write_select[10] = 1'b1;
                16'h2A: write_select[11] = 1'b1;
                16'h30: write_select[12] = 1'b1;
                16'h31: write_select[13] = 1'b1;
                16'h32: write_select[14] = 1'b1;
                16'h33: write_select[15] = 1'b1;
                16'h34: write_select[16] = 1'b1;
                16'h35: write_select[17] = 1'b1;
                16'h36: write_select[18] = 1'b1;
                16'h37: write_select[19] = 1'b1;
                16'h38: write_select[20] = 1'b1;
                16'h39: write_select[21] = 1'b1;
                16'h3A: write_select[22] = 1'b1;
                16'h3B: write_select[23] = 1'b1;
                16'h51: write_select[24] = 1'b1;
                default: ;
            endcase
        end
    endfunction

    reg        request;
    reg [24:0] request_select, select;
    reg        request_known;
    reg [10:0] request_class, request_values;
    reg        request_we;
    reg [15:0] request_addr;
    reg [31:0] request_data;
    reg [3:0]  health_index_q;
    reg [2:0]  shared_index;
    reg        shared_health, shared_high, shared_odd;
    reg        health_pick, health_pick_high, health_pick_odd;

    // address and value are checked a cycle ahead of the write
    reg        checked;
    reg        checked_known;
    reg        checked_we;
    reg        checked_ok;
    reg [15:0] checked_addr;
    reg [31:0] checked_data;

    // a command written while the management interface is busy is refused
    // the master's busy enters a register, so the two cycles after a start are covered by
    // the start pulse and its copy. Only the command register looks at it.
    reg        mdio_busy_q, mdio_start_q;
    wire       mdio_refused = select[24] && (mdio_busy_q || mdio_start || mdio_start_q);
    wire       accept = checked && checked_we && checked_ok;

    always @(posedge clk) begin
        mdio_busy_q <= mdio_busy;
        mdio_start_q <= mdio_start;
    end

    reg        group_valid;
    reg [10:0] group_select;
    reg [31:0] group_word [0:10];
    reg [31:0] group_merge;

    // the writable registers from 0x20 to 0x3F are read from a copy in block RAM, which
    // spares their read multiplexer. An accepted write always stores a value that reads back
    // unchanged, so the copy takes the written word as it is. After every reset the copy is
    // filled with the reset values over 32 cycles, long before a request can arrive.
    (* ram_style = "block" *) reg [31:0] written_copy [0:31];
    reg [31:0] copy_word, copy_read, read_merge;
    reg        copy_select, copy_pick, read_valid;
    reg        filling;
    reg [4:0]  fill_index;

    function [31:0] reset_value;
        input [4:0] index;
        case (index)
            5'h00: reset_value = {16'd0, THRESHOLD_RESET};
            5'h01: reset_value = {14'd0, K_W_RESET[17:0]};
            5'h02: reset_value = {14'd0, K_W_RESET[35:18]};
            5'h03: reset_value = {14'd0, K_W_RESET[53:36]};
            5'h04: reset_value = {14'd0, K_W_RESET[71:54]};
            5'h05: reset_value = {14'd0, K_W_RESET[89:72]};
            5'h06: reset_value = {14'd0, K_W_RESET[107:90]};
            5'h07: reset_value = {14'd0, K_W_RESET[125:108]};
            5'h08: reset_value = 32'd8;
            5'h09: reset_value = {22'd0, CUTOUT_LEN_RESET};
            5'h0A: reset_value = {27'd0, NORM_SHIFT_RESET};
            5'h10: reset_value = {16'd0, DEV_MAC_RESET[47:32]};
            5'h11: reset_value = DEV_MAC_RESET[31:0];
            5'h12: reset_value = DEV_IP_RESET;
            5'h13: reset_value = 32'h0000FFFF;
            5'h14: reset_value = 32'hFFFFFFFF;
            5'h15: reset_value = 32'hFFFFFFFF;
            5'h16: reset_value = 32'd5001;
            5'h17: reset_value = 32'd40;
            default: reset_value = 32'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        if (filling)
            written_copy[fill_index] <= reset_value(fill_index);
        else if (accept && |select[23:1])
            written_copy[checked_addr[4:0]] <= checked_data;
        copy_word <= written_copy[checked_addr[4:0]];
        copy_select <= checked_addr[15:5] == 11'd1;

        // the block RAM output is registered before it is merged
        copy_read <= copy_word;
        copy_pick <= copy_select;
        read_merge <= group_merge;
        read_valid <= group_valid && !rst_bus;
        if (read_valid)
            bus_rdata <= read_merge | (copy_pick ? copy_read : 32'd0);

        if (rst_bus) begin
            filling <= 1'b1;
            fill_index <= 5'd0;
        end else if (filling) begin
            fill_index <= fill_index + 1'b1;
            filling <= fill_index != 5'd31;
        end
    end
    integer    group, merged;

    always @(posedge clk) begin
        if (rst_bus) begin
            request <= 1'b0;
            checked <= 1'b0;
            group_valid <= 1'b0;
            health_valid <= 1'b0;
        end else begin
            health_valid <= health_pick;
            request <= bus_en_q;
            checked <= request;
            group_valid <= checked;
        end
    end

    always @(posedge clk) begin
        request_select <= write_select(bus_addr_q);
        request_known <= known(bus_addr_q);
        request_class <= write_class(bus_addr_q);
        request_values <= value_class(bus_wdata_q);
        request_we <= bus_we_q;
        request_addr <= bus_addr_q;
        request_data <= bus_wdata_q;
        // the health registers are read through groups 8 and 9 in every cycle without a bus
        // access there, and each word leaves with the parity of its index. Their address is
        // chosen a cycle ahead.
        health_index_q <= health_index;
        shared_index <= request ? request_addr[2:0] : health_index_q[2:0];
        shared_health <= !request;
        shared_high <= health_index_q[3];
        shared_odd <= health_index_q[0];
        health_pick <= shared_health;
        health_pick_high <= shared_high;
        health_pick_odd <= shared_odd;
        if (health_pick)
            health_data <= health_pick_high ? group_word[9] : group_word[8];
        health_odd <= health_pick_odd;

        select <= request_select;
        checked_we <= request_we;
        checked_addr <= request_addr;
        checked_data <= request_data;
        checked_known <= request_known;
        checked_ok <= |(request_class & request_values);

        if (checked)
            bus_flags <= {checked_we && (!checked_ok || mdio_refused) && checked_known, !checked_known};

        // reads in two steps, eight registers a group and then the group
        for (group = 0; group < 11; group = group + 1) begin
            group_select[group] <= checked_addr[15:3] == group[12:0];
            if (group == 8 || group == 9)
                group_word[group] <= read_value({group[12:0], shared_index});
            else
                group_word[group] <= read_value({group[12:0], checked_addr[2:0]});
        end
    end

    always @(*) begin
        group_merge = 32'd0;
        for (merged = 0; merged < 11; merged = merged + 1)
            group_merge = group_merge | (group_select[merged] ? group_word[merged] : 32'd0);
    end

    // register write, one block per reset copy
    always @(posedge clk) begin
        if (rst_control) begin
            threshold_written <= THRESHOLD_RESET;
            trial_gap_written <= 15'd8;
            cutout_len_written <= CUTOUT_LEN_RESET;
            norm_shift_written <= NORM_SHIFT_RESET;
            reset_held <= 5'd0;
            arm <= 1'b0;
            mdio_start <= 1'b0;
            mdio_command <= 27'd0;
        end else begin
            arm <= 1'b0;
            mdio_start <= 1'b0;

            if (reset_commit_q)
                reset_held <= 5'd0;

            if (accept) begin
                if (select[0]) begin
                    reset_held <= reset_held | checked_data[4:0];
                    arm <= checked_data[8];
                end
                if (select[1]) threshold_written <= checked_data[15:0];
                if (select[9]) trial_gap_written <= checked_data[14:0];
                if (select[10]) cutout_len_written <= checked_data[9:0];
                if (select[11]) norm_shift_written <= checked_data[4:0];
                if (select[24] && !mdio_refused) begin
                    mdio_command <= checked_data[26:0];
                    mdio_start <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_widths)
            k_w_written <= K_W_RESET;
        else if (accept) begin
            if (select[2]) k_w_written[17:0] <= checked_data[17:0];
            if (select[3]) k_w_written[35:18] <= checked_data[17:0];
            if (select[4]) k_w_written[53:36] <= checked_data[17:0];
            if (select[5]) k_w_written[71:54] <= checked_data[17:0];
            if (select[6]) k_w_written[89:72] <= checked_data[17:0];
            if (select[7]) k_w_written[107:90] <= checked_data[17:0];
            if (select[8]) k_w_written[125:108] <= checked_data[17:0];
        end
    end

    always @(posedge clk) begin
        if (rst_device) begin
            dev_mac <= DEV_MAC_RESET;
            dev_ip <= DEV_IP_RESET;
        end else if (accept) begin
            if (select[12]) dev_mac[47:32] <= checked_data[15:0];
            if (select[13]) dev_mac[31:0] <= checked_data;
            if (select[14]) dev_ip <= checked_data;
        end
    end

    always @(posedge clk) begin
        if (rst_host) begin
            host_mac <= 48'hFFFF_FFFF_FFFF;
            host_ip <= 32'hFFFF_FFFF;
            host_port <= 16'd5001;
            rate_limit <= 7'd40;
        end else if (accept) begin
            if (select[15]) host_mac[47:32] <= checked_data[15:0];
            if (select[16]) host_mac[31:0] <= checked_data;
            if (select[17]) host_ip <= checked_data;
            if (select[18]) host_port <= checked_data[15:0];
            if (select[19]) rate_limit <= checked_data[6:0];
        end
    end

    always @(posedge clk) begin
        if (rst_trim)
            trim <= 96'd0;
        else if (accept) begin
            if (select[20]) trim[23:0] <= trim_lanes(checked_data);
            if (select[21]) trim[47:24] <= trim_lanes(checked_data);
            if (select[22]) trim[71:48] <= trim_lanes(checked_data);
            if (select[23]) trim[95:72] <= trim_lanes(checked_data);
        end
    end

    // search settings
    always @(posedge clk) begin
        if (rst_search) begin
            threshold <= THRESHOLD_RESET;
            trial_gap <= 15'd8;
            cutout_len <= CUTOUT_LEN_RESET;
        end else if (block_start) begin
            threshold <= threshold_written;
            trial_gap <= trial_gap_written;
            cutout_len <= cutout_len_written;
        end
    end

    // a block boundary waits for warm statistics, which a large shift can hold back for
    // good, so the normalizer takes the shift between two samples instead
    always @(posedge clk) begin
        if (rst_search)
            norm_shift <= NORM_SHIFT_RESET;
        else
            norm_shift <= norm_shift_written;
    end

    always @(posedge clk) begin
        if (rst_search_widths)
            k_w <= K_W_RESET;
        else if (block_start)
            k_w <= k_w_written;
    end

    // resets leave only after the reply of their request, as one-cycle requests that
    // clock_reset holds for a fixed time
    always @(posedge clk) begin
        if (rst_bus)
            reset_request <= 5'd0;
        else
            reset_request <= reset_commit_q ? reset_held : 5'd0;
    end

    // counters
    always @(posedge clk) begin
        if (rst_count) begin
            candidates <= 32'd0;
            cutouts <= 32'd0;
        end else begin
            candidates <= candidates + {31'd0, counted[4]};
            cutouts <= cutouts + {31'd0, counted[3]};
        end
    end

    always @(posedge clk) begin
        if (rst_receive_count) begin
            bad_frames <= 32'd0;
            rx_dropped <= 32'd0;
            bad_checksums <= 32'd0;
        end else begin
            bad_frames <= bad_frames + {31'd0, counted[2]};
            rx_dropped <= rx_dropped + {31'd0, counted[1]};
            bad_checksums <= bad_checksums + {31'd0, counted[0]};
        end
    end

endmodule
