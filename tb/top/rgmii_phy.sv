`timescale 1ps/1fs

module rgmii_phy #(
    parameter string SEND_FILE = "",
    parameter string RECV_FILE = "",
    parameter int    MAX_FRAME = 2048
) (
    input  real        period_ps,
    input  logic       release_reset,
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd,
    output int         frames_sent,
    output int         frames_received,
    output int         bad_frames
);

    function automatic real now_ps();
        return $realtime / 1ps;
    endfunction

    // receive side of the device: frames from SEND_FILE, one per line as
    // "<start time in ns> <hex bytes without preamble or FCS>", "!" before the bytes for a bad FCS
    // and "@" for a frame that starts, after its time, at the first byte boundary after the
    // next release of release_reset
    byte   frame [0:MAX_FRAME-1];
    int    frame_len;
    logic [31:0] crc;
    int    send_fd, recv_fd;

    function automatic logic [31:0] crc_step(input logic [31:0] c, input byte b);
        logic [31:0] r;
        r = c ^ {24'd0, b};
        for (int k = 0; k < 8; k++)
            r = r[0] ? (r >> 1) ^ 32'hEDB88320 : (r >> 1);
        return r;
    endfunction

    task automatic send_byte(input byte b, input bit en, input bit err);
        // rising edge low nibble, falling edge high nibble; the clock lags the data by a
        // quarter period, as a PHY with its receive delay enabled drives it
        rxd = b[3:0];
        rx_ctl = en;
        #(period_ps / 4.0 * 1ps);
        rxc = 1'b1;
        #(period_ps / 4.0 * 1ps);
        rxd = b[7:4];
        rx_ctl = en ^ err;
        #(period_ps / 4.0 * 1ps);
        rxc = 1'b0;
        #(period_ps / 4.0 * 1ps);
    endtask

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        frames_sent = 0;
        if (SEND_FILE != "") begin
            send_fd = $fopen(SEND_FILE, "r");
            if (send_fd == 0) begin
                $display("rgmii_phy: cannot open %s", SEND_FILE);
                $fatal(1);
            end
        end
    end

    always begin
        real   start_ns;
        string hex;
        int    n;
        bit    corrupt, at_release;
        if (SEND_FILE == "" || $feof(send_fd)) begin
            send_byte(8'h00, 1'b0, 1'b0);
        end else begin
            n = $fscanf(send_fd, "%f %s\n", start_ns, hex);
            if (n != 2) begin
                send_byte(8'h00, 1'b0, 1'b0);
            end else begin
                while (now_ps() < start_ns * 1000.0)
                    send_byte(8'h00, 1'b0, 1'b0);
                at_release = hex.len() > 0 && hex[0] == "@";
                if (at_release) begin
                    hex = hex.substr(1, hex.len() - 1);
                    while (!release_reset)
                        send_byte(8'h00, 1'b0, 1'b0);
                    while (release_reset)
                        send_byte(8'h00, 1'b0, 1'b0);
                end
                corrupt = hex.len() > 0 && hex[0] == "!";
                if (corrupt) hex = hex.substr(1, hex.len() - 1);
                frame_len = hex.len() / 2;
                for (int i = 0; i < frame_len; i++)
                    frame[i] = byte'(hex.substr(2 * i, 2 * i + 1).atohex());
                for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
                send_byte(8'hD5, 1'b1, 1'b0);
                crc = 32'hFFFFFFFF;
                for (int i = 0; i < frame_len; i++) begin
                    send_byte(frame[i], 1'b1, 1'b0);
                    crc = crc_step(crc, frame[i]);
                end
                crc = ~crc;
                if (corrupt) crc = crc ^ 32'h0001_0000;
                for (int i = 0; i < 4; i++) send_byte(crc[8*i +: 8], 1'b1, 1'b0);
                for (int i = 0; i < 12; i++) send_byte(8'h00, 1'b0, 1'b0);
                frames_sent++;
            end
        end
    end

    // transmit side of the device: frames are checked and written to RECV_FILE as
    // "<end time in ns> <hex bytes without preamble or FCS>"
    byte   rx_frame [0:MAX_FRAME+15];
    int    rx_len;
    bit    in_frame;
    logic [3:0] low_nibble;
    logic  low_ctl;

    initial begin
        frames_received = 0;
        bad_frames = 0;
        rx_len = 0;
        in_frame = 0;
        recv_fd = 0;
        if (RECV_FILE != "") recv_fd = $fopen(RECV_FILE, "w");
    end

    always @(posedge txc) begin
        #(period_ps / 4.0 * 1ps);
        low_nibble = txd;
        low_ctl = tx_ctl;
    end

    always @(negedge txc) begin
        byte b;
        #(period_ps / 4.0 * 1ps);
        b = {txd, low_nibble};
        if (low_ctl) begin
            if (rx_len < MAX_FRAME + 16) rx_frame[rx_len] = b;
            rx_len++;
            in_frame = 1;
        end else if (in_frame) begin
            finish_frame();
            in_frame = 0;
            rx_len = 0;
        end
    end

    task automatic finish_frame();
        int start;
        logic [31:0] c;
        string line;
        start = -1;
        for (int i = 0; i < rx_len && i < 8; i++)
            if (rx_frame[i] == 8'hD5) begin
                start = i + 1;
                break;
            end
        if (start < 0 || rx_len - start < 64 || rx_len > MAX_FRAME + 16) begin
            bad_frames++;
            $display("rgmii_phy: bad frame of %0d bytes at %0.0f ps", rx_len, now_ps());
            return;
        end
        c = 32'hFFFFFFFF;
        for (int i = start; i < rx_len; i++) c = crc_step(c, rx_frame[i]);
        if (c != 32'hDEBB20E3) begin
            bad_frames++;
            $display("rgmii_phy: FCS error at %0.0f ps", now_ps());
            return;
        end
        frames_received++;
        if (recv_fd != 0) begin
            $fwrite(recv_fd, "%0.1f ", now_ps() / 1000.0);
            for (int i = start; i < rx_len - 4; i++) $fwrite(recv_fd, "%02x", rx_frame[i]);
            $fwrite(recv_fd, "\n");
            $fflush(recv_fd);
        end
    endtask

endmodule
