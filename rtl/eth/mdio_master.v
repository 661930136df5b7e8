module mdio_master (
    input  wire        clk,
    input  wire        rst_root,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg         done,
    output reg         no_answer,
    output reg  [15:0] read_data,

    output reg         mdc = 1'b0,
    output reg         mdio_out = 1'b1,
    output reg         mdio_drive = 1'b0,
    input  wire        mdio_in
);

    // reset copies from the sys root, one for each group of registers
    wire rst_bits;

    reset_copy bits_reset (.clk(clk), .rst_in(rst_root), .rst(rst_bits));

    // mdc is sys divided by 64, 1.95 MHz
    localparam [5:0] LAST_PHASE = 6'd63, RISE_PHASE = 6'd31;

    // bit 46 is the first turnaround bit, 47 the one a reading phy pulls low, 64 is idle
    localparam [6:0] TURNAROUND = 7'd46, DATA_FIRST = 7'd48, IDLE_BIT = 7'd64;

    wire mdio_sync;
    sync_bit mdio_input (.clk(clk), .d(mdio_in), .q(mdio_sync));

    reg [5:0]   phase;
    reg [6:0]   bit_index;
    reg [62:0]  shift;
    reg         reading;

    wire [6:0] next_bit = bit_index + 1'b1;

    // the phase decodes are registered a cycle ahead, which holds because the phase counts by
    // one while busy and rests at 0 otherwise.
    reg phase_end, phase_rise;

    always @(posedge clk) begin
        phase_end <= phase == LAST_PHASE - 1'b1;
        phase_rise <= phase == RISE_PHASE - 1'b1;
    end

    // the bit decisions are formed a cycle ahead, bit_index holds for 64 cycles
    reg release_next, finish_next, turnaround_sample, data_sample;

    always @(posedge clk) begin
        release_next <= next_bit == IDLE_BIT || (reading && next_bit == TURNAROUND);
        finish_next <= next_bit == IDLE_BIT + 1'b1;
        turnaround_sample <= reading && bit_index == TURNAROUND + 1'b1;
        data_sample <= reading && bit_index >= DATA_FIRST && bit_index < IDLE_BIT;
    end

    // frame bits after the first preamble bit, msb first
    wire [62:0] frame = {31'h7FFFFFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                         read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};

    always @(posedge clk) begin
        if (rst_bits) begin
            busy <= 1'b0;
            done <= 1'b0;
            no_answer <= 1'b0;
            read_data <= 16'd0;
            mdc <= 1'b0;
            mdio_out <= 1'b1;
            mdio_drive <= 1'b0;
            phase <= 6'd0;
            bit_index <= 7'd0;
            reading <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy <= 1'b1;
                done <= 1'b0;
                no_answer <= 1'b0;
                reading <= read;
                phase <= 6'd0;
                bit_index <= 7'd0;
                mdio_out <= 1'b1;
                mdio_drive <= 1'b1;
                shift <= frame;
            end
        end else begin
            phase <= phase_end ? 6'd0 : phase + 1'b1;

            // read bits are sampled just before the rising edge, which the phy drives from
            // the previous rising edge
            if (phase_rise) begin
                mdc <= 1'b1;
                if (turnaround_sample)
                    no_answer <= mdio_sync;
                if (data_sample)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            // the master changes the line half a period before the phy samples it
            if (phase_end) begin
                mdc <= 1'b0;
                bit_index <= next_bit;
                mdio_out <= shift[62];
                shift <= {shift[61:0], 1'b1};
                if (release_next)
                    mdio_drive <= 1'b0;
                if (finish_next) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    mdio_drive <= 1'b0;
                end
            end
        end
    end

endmodule
