module fft_delay #(
    parameter WIDTH = 36,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // lines of five or more go to memory, where the output register is the last place
    localparam BLOCK = DEPTH >= 48;
    localparam STAGES = BLOCK ? 2 : 1;
    localparam ABITS = DEPTH >= 5 ? $clog2(DEPTH - STAGES) : 1;
    localparam integer OFFSET = (DEPTH - STAGES) % (1 << ABITS);

    generate
        if (DEPTH == 0) begin : g_wire
            wire unused_clk = clk;

            assign q = d;
        end else if (DEPTH >= 5) begin : g_ram
            // the read trails the write by DEPTH - STAGES places, and a distributed RAM may
            // overwrite the word in the clock that reads it because its read is asynchronous
            // the address needs no reset, because read and write move together
            reg  [ABITS-1:0] waddr = {ABITS{1'b0}};
            wire [ABITS-1:0] raddr = waddr - OFFSET[ABITS-1:0];
            reg  [WIDTH-1:0] rdata;

            always @(posedge clk)
                waddr <= waddr + 1'b1;

            if (BLOCK) begin : g_block
                // the block RAM output is slow, so it passes a register before any logic
                (* ram_style = "block" *) reg [WIDTH-1:0] line [0:(1 << ABITS)-1];
                reg [WIDTH-1:0] rdata_q;

                always @(posedge clk) begin
                    line[waddr] <= d;
                    rdata <= line[raddr];
                    rdata_q <= rdata;
                end

                assign q = rdata_q;
            end else begin : g_distributed
                (* ram_style = "distributed" *) reg [WIDTH-1:0] line [0:(1 << ABITS)-1];

                always @(posedge clk) begin
                    line[waddr] <= d;
                    rdata <= line[raddr];
                end

                assign q = rdata;
            end
        end else begin : g_shift
            reg [WIDTH-1:0] line [0:DEPTH-1];
            integer i;

            always @(posedge clk) begin
                line[0] <= d;
                for (i = 1; i < DEPTH; i = i + 1)
                    line[i] <= line[i-1];
            end

            assign q = line[DEPTH-1];
        end
    endgenerate

endmodule
