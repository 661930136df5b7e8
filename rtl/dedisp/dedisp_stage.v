(* keep_hierarchy *)
module dedisp_stage #(
    parameter UNUSED_PHASE = 3
) (
    input  wire        clk,

    input  wire        issue,
    input  wire        load,
    input  wire [1:0]  phase,
    input  wire        move,

    input  wire [11:0] chain_in,
    output wire [11:0] chain_out,

    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,

    output reg  [31:0] samples
);

    // local copies of the broadcast controls
    reg       s_issue, s_load, s_move;
    reg [1:0] s_phase;

    always @(posedge clk) begin
        s_issue <= issue;
        s_load <= load;
        s_phase <= phase;
        s_move <= move;
    end

    // start addresses for the next trial, {EBR address, shift, last} per phase
    // the chain also moves on in each of the three loads of step 0, so every phase finds its
    // entry in chain0. what is left in the chain is never read, because the next stepping
    // pass refills all of it
    reg [11:0] chain0, chain1, chain2;

    always @(posedge clk) begin
        if (s_move) begin
            chain2 <= chain_in;
            chain1 <= chain2;
            chain0 <= chain1;
        end
    end

    assign chain_out = chain0;

    // running address of each channel, head is the phase being issued
    // an address wraps back by 169 after the last word of its region (169, 339 or 509).
    // the flag for that is found one word ahead, so that the compare is not in series with
    // the adder
    reg  [11:0] run0, run1, run2;

    wire [11:0] current = s_load ? chain0 : run0;
    wire [8:0]  address = current[11:3];
    wire        last = current[0];
    wire [8:0]  address_next = address + (last ? 9'd343 : 9'd1);
    wire        last_next = address == 9'd168 || address == 9'd338 || address == 9'd508;

    reg [8:0] raddr;
    reg [1:0] b_offset, b_phase;
    reg       b_valid;

    always @(posedge clk) begin
        if (s_issue) begin
            run0 <= run1;
            run1 <= run2;
            run2 <= {address_next, current[2:1], last_next};
        end
        raddr <= address;
        b_offset <= current[2:1];
        b_phase <= s_phase;
        b_valid <= s_issue;
    end

    // staging buffer with its output register, so the word arrives two clocks after raddr
    wire [31:0] word;
    reg  [1:0]  c_offset, c_phase, d_offset, d_phase;
    reg         c_valid, d_valid;

    dedisp_buffer buffer (
        .clk(clk), .we(wr_en), .waddr(wr_addr), .wdata(wr_data), .raddr(raddr), .rdata(word)
    );

    always @(posedge clk) begin
        c_offset <= b_offset;
        c_phase <= b_phase;
        c_valid <= b_valid;
        d_offset <= c_offset;
        d_phase <= c_phase;
        d_valid <= c_valid;
    end

    // older word of each phase, bytes 1 to 3
    // the read and the write both use d_phase in one clock, and the read still returns the
    // word of the step before
    (* ram_style = "distributed" *)
    reg  [23:0] held [0:3];
    wire [23:0] older = held[d_phase];

    always @(posedge clk) begin
        if (d_valid)
            held[d_phase] <= word[31:8];
    end

    // funnel, byte shifts by 2 and by 1 in one clock
    wire [55:0] pair = {word, older};
    wire [39:0] half = d_offset[1] ? pair[55:16] : pair[39:0];

    always @(posedge clk) begin
        if (d_phase == UNUSED_PHASE[1:0])
            samples <= 32'd0;
        else
            samples <= d_offset[0] ? half[39:8] : half[31:0];
    end

endmodule
