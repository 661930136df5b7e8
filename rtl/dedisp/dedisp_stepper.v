module dedisp_stepper #(
    parameter DELAY_TABLE = "gen/tables/delay_table.hex",
    parameter RW = 13
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          start,
    input  wire          init,
    input  wire [15:0]   base,
    output reg           busy,
    input  wire          hold,

    output reg           chain_shift,
    output reg  [11:0]   chain_data,

    output reg           fetch_valid,
    output reg           fetch_bottom,
    output reg  [19:0]   fetch_addr,
    output reg  [14:0]   fetch_dest,

    output reg  [14:0]   dmax
);

    // pass counters, n walks the chain from its far end. a pass pauses while a loader
    // queue is short of room
    reg       run, init_pass;
    reg [8:0] n;
    reg [1:0] phase;
    reg [5:0] ebr;
    wire      advance = run && !hold;

    always @(posedge clk) begin
        if (rst) begin
            run <= 1'b0;
        end else if (start) begin
            run <= 1'b1;
            init_pass <= init;
            n <= 9'd0;
            phase <= 2'd0;
            ebr <= 6'd0;
        end else if (advance) begin
            n <= n + 9'd1;
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            if (n == 9'd128)
                ebr <= 6'd0;
            else if (phase == 2'd2)
                ebr <= ebr + 6'd1;
            if (n == 9'd257)
                run <= 1'b0;
        end
    end

    wire       bottom = (n > 9'd128);
    wire [7:0] index = bottom ? n[7:0] - 8'd129 : n[7:0];

    // delay steps and per-channel state {delay, fraction}
    // the table file holds six hex digits a line, of which twenty bits are used
    reg [23:0] step_table [0:255];
    (* no_rw_check *)
    reg [34:0] state [0:511];
    // verilator lint_off UNUSEDSIGNAL
    reg [23:0] step;
    // verilator lint_on UNUSEDSIGNAL
    reg [34:0] state_q;

    initial $readmemh(DELAY_TABLE, step_table);

    always @(posedge clk) begin
        step <= step_table[{index[6:0], bottom}];
        state_q <= state[n];
    end

    reg       v0, last0, bottom0, unused0;
    reg [8:0] n0;
    reg [6:0] chan0;
    reg [1:0] phase0;
    reg [5:0] ebr0;

    always @(posedge clk) begin
        v0 <= advance && !rst;
        last0 <= (n == 9'd257);
        n0 <= n;
        bottom0 <= bottom;
        chan0 <= index[6:0];
        unused0 <= index[7];
        phase0 <= phase;
        ebr0 <= ebr;
    end

    // the EBR outputs arrive late in the cycle, so they are registered before the adder
    reg        v1, last1, bottom1, unused1;
    reg [8:0]  n1;
    reg [6:0]  chan1;
    reg [1:0]  phase1;
    reg [5:0]  ebr1;
    reg [19:0] step_r;
    reg [34:0] state_r;

    always @(posedge clk) begin
        v1 <= v0 && !rst;
        last1 <= last0;
        n1 <= n0;
        bottom1 <= bottom0;
        chan1 <= chan0;
        unused1 <= unused0;
        phase1 <= phase0;
        ebr1 <= ebr0;
        step_r <= step[19:0];
        state_r <= state_q;
    end

    // one trial step
    wire [20:0] acc = {1'b0, state_r[19:0]} + {1'b0, step_r};
    wire [14:0] delay_old = state_r[34:20];

    reg        v2, last2, bottom2, drop2;
    reg [8:0]  n2;
    reg [6:0]  chan2;
    reg [1:0]  phase2;
    reg [5:0]  ebr2;
    reg [14:0] delay2;
    reg [19:0] frac2;

    always @(posedge clk) begin
        v2 <= v1 && !rst;
        last2 <= last1;
        n2 <= n1;
        bottom2 <= bottom1;
        chan2 <= chan1;
        phase2 <= phase1;
        ebr2 <= ebr1;
        if (init_pass) begin
            delay2 <= 15'd0;
            frac2 <= 20'h80000;
            drop2 <= 1'b0;
        end else begin
            delay2 <= delay_old + {14'd0, acc[20]};
            frac2 <= acc[19:0];
            drop2 <= acc[20] && (delay_old[1:0] == 2'd0) && !unused1;
        end
    end

    always @(posedge clk) begin
        if (v2)
            state[n2] <= {delay2, frac2};
        if (v2 && n2 == 9'd256)
            dmax <= delay2;
    end

    // first word read in the trial and its funnel shift
    // the window starts one word lower than needed when the delay is a multiple of four,
    // so the funnel never takes byte 0 of the older word and the held words are 24 bits.
    // a fetch comes only at one above a multiple of four, where this is the new bottom word
    wire [13:0] words = {1'b0, delay2[14:2]} + 14'd1;

    localparam TW = 2 + 16 + 1 + 1 + 1 + 7 + 2 + 6;
    localparam [19:0] WORD_MASK = (20'd1 << RW) - 20'd1;

    reg [13:0]   rem [0:6];
    reg [TW-1:0] tag [0:6];
    reg [6:0]    valid;

    always @(posedge clk) begin
        valid[0] <= v2 && !rst;
        rem[0] <= words;
        tag[0] <= {~delay2[1:0], base - {2'd0, words},
                   drop2, last2, bottom2, chan2, phase2, ebr2};
    end

    integer s;
    always @(posedge clk) begin
        for (s = 0; s < 6; s = s + 1) begin
            valid[s+1] <= valid[s] && !rst;
            tag[s+1] <= tag[s];
            if (rem[s] >= (14'd170 << (5 - s)))
                rem[s+1] <= rem[s] - (14'd170 << (5 - s));
            else
                rem[s+1] <= rem[s];
        end
    end

    wire [1:0]    offset6 = tag[6][TW-1 -: 2];
    wire [15:0]   word6   = tag[6][TW-3 -: 16];
    wire          drop6   = tag[6][17];
    wire          last6   = tag[6][16];
    wire          bottom6 = tag[6][15];
    wire [6:0]    chan6   = tag[6][14:8];
    wire [1:0]    phase6  = tag[6][7:6];
    wire [5:0]    ebr6    = tag[6][5:0];

    reg          v7, drop7, last7, bottom7;
    reg [7:0]    slot7;
    reg [1:0]    offset7, phase7;
    reg [15:0]   word7;
    reg [6:0]    chan7;
    reg [5:0]    ebr7;

    always @(posedge clk) begin
        v7 <= valid[6] && !rst;
        slot7 <= (rem[6] == 14'd0) ? 8'd0 : 8'd170 - rem[6][7:0];
        offset7 <= offset6;
        word7 <= word6;
        drop7 <= drop6;
        last7 <= last6;
        bottom7 <= bottom6;
        chan7 <= chan6;
        phase7 <= phase6;
        ebr7 <= ebr6;
    end

    // chain entry and fetch of the new bottom word
    reg [8:0] region;

    always @(*) begin
        case (phase7)
            2'd1:    region = 9'd170;
            2'd2:    region = 9'd340;
            default: region = 9'd0;
        endcase
    end

    wire [8:0] slot_address = region + {1'b0, slot7};

    always @(posedge clk) begin
        chain_shift <= v7 && !rst;
        chain_data <= {slot_address, offset7, slot7 == 8'd169};
        fetch_valid <= v7 && drop7 && !rst;
        fetch_bottom <= bottom7;
        fetch_addr <= ({13'd0, chan7} << RW) | ({4'd0, word7} & WORD_MASK);
        fetch_dest <= {ebr7, slot_address};
    end

    // busy stays up until the last fetch has reached the loader
    reg finished;

    always @(posedge clk) begin
        finished <= v7 && last7 && !rst;
        if (rst)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (finished)
            busy <= 1'b0;
    end

endmodule
