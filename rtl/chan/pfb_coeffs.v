module pfb_coeffs #(
    parameter COEF_FILE = "gen/tables/fir_coeffs.hex"
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         word_valid,
    input  wire [8:0]   word_branch,

    output reg  [383:0] coef,
    output reg          ready
);

    // the table file is ordered tap by tap, but a lane needs the eight taps of one branch in
    // one read, so the table is copied once after reset into a branch-ordered RAM (4,096
    // cycles). the joined stream must wait for ready.
    reg [15:0] table_rom [0:4095];
    initial $readmemh(COEF_FILE, table_rom);

    reg [127:0] branch_ram [0:511];

    // copy
    reg [12:0]  load_count;
    reg [15:0]  load_word;
    reg         load_valid;
    reg [8:0]   load_branch;
    reg [2:0]   load_tap;
    reg [127:0] load_shift;
    reg         load_write;
    reg [8:0]   load_addr;

    wire loading = ~load_count[12];

    // rst is the domain reset, copied here for the control registers
    wire rst_local;

    reset_copy reset_coeffs (.clk(clk), .rst_in(rst), .rst(rst_local));

    always @(posedge clk) begin
        load_word <= table_rom[{load_count[2:0], load_count[11:3]}];
        load_branch <= load_count[11:3];
        load_tap <= load_count[2:0];
    end

    always @(posedge clk or posedge rst_local) begin
        if (rst_local) begin
            load_count <= 13'd0;
            load_valid <= 1'b0;
            load_write <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (loading)
                load_count <= load_count + 1'b1;
            load_valid <= loading;
            load_write <= load_valid & (load_tap == 3'd7);
            ready <= ~loading & ~load_valid & ~load_write;
        end
    end

    // the shift register takes 137 enables, so they come from two copies
    wire [1:0] shift_1;

    pipe_copy #(.WIDTH(2)) shift_copy (.clk(clk), .d({2{loading}}), .q(shift_1));

    always @(posedge clk) begin
        if (shift_1[0])
            load_shift[63:0] <= load_shift[79:16];
        if (shift_1[1]) begin
            load_shift[127:64] <= {load_word, load_shift[127:80]};
            load_addr <= load_branch;
        end
        if (load_write)
            branch_ram[load_addr] <= load_shift;
    end

    // three lanes, branches b, b+1 and b+2
    reg [127:0] lane_q [0:2];
    wire [8:0] branch_1 = word_branch + 9'd1;
    wire [8:0] branch_2 = word_branch + 9'd2;

    always @(posedge clk) begin
        lane_q[0] <= branch_ram[word_branch];
        lane_q[1] <= branch_ram[branch_1];
        lane_q[2] <= branch_ram[branch_2];
        coef <= {lane_q[2], lane_q[1], lane_q[0]};
    end

    wire unused = word_valid;

endmodule
