`ifndef SYNTHESIS
`timescale 1ps / 1ps
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off DECLFILENAME
// verilator lint_off PINCONNECTEMPTY

// the installed library has only black boxes for these primitives

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            fall_bit <= 1'b0;
        end else begin
            rise_bit <= D0;
            fall_bit <= D1;
        end

    assign Q = SCLK ? rise_bit : fall_bit;

endmodule

module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // index of a clock, enable or reset named in a parameter, -1 for NONE
    function integer select(input [8*4-1:0] name);
        select = (name == "NONE") ? -1 : name[7:0] - "0";
    endfunction

    localparam A_CLK = select(REG_INPUTA_CLK), A_CE = select(REG_INPUTA_CE), A_RST = select(REG_INPUTA_RST);
    localparam B_CLK = select(REG_INPUTB_CLK), B_CE = select(REG_INPUTB_CE), B_RST = select(REG_INPUTB_RST);
    localparam M_CLK = select(REG_PIPELINE_CLK), M_CE = select(REG_PIPELINE_CE), M_RST = select(REG_PIPELINE_RST);
    localparam P_CLK = select(REG_OUTPUT_CLK), P_CE = select(REG_OUTPUT_CE), P_RST = select(REG_OUTPUT_RST);

    // only the plain multiply is modelled
    initial
        if (SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC" ||
            REG_INPUTC_CLK != "NONE")
            $fatal(1, "MULT18X18D mode not modelled");

    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // input registers, the sign flags travel with their operand
    wire [18:0] a_stage, b_stage;

    generate
        if (A_CLK < 0) begin : g_a_comb
            assign a_stage = {SIGNEDA, a_in};
        end else begin : g_a_reg
            reg [18:0] held = 19'd0;
            always @(posedge clocks[A_CLK])
                if (resets[A_RST])
                    held <= 19'd0;
                else if (enables[A_CE])
                    held <= {SIGNEDA, a_in};
            assign a_stage = held;
        end

        if (B_CLK < 0) begin : g_b_comb
            assign b_stage = {SIGNEDB, b_in};
        end else begin : g_b_reg
            reg [18:0] held = 19'd0;
            always @(posedge clocks[B_CLK])
                if (resets[B_RST])
                    held <= 19'd0;
                else if (enables[B_CE])
                    held <= {SIGNEDB, b_in};
            assign b_stage = held;
        end
    endgenerate

    wire signed [18:0] a_wide = {a_stage[18] & a_stage[17], a_stage[17:0]};
    wire signed [18:0] b_wide = {b_stage[18] & b_stage[17], b_stage[17:0]};
    wire signed [37:0] full_product = a_wide * b_wide;
    wire [36:0] product = {a_stage[18] | b_stage[18], full_product[35:0]};

    wire [36:0] pipeline_stage, output_stage;

    generate
        if (M_CLK < 0) begin : g_m_comb
            assign pipeline_stage = product;
        end else begin : g_m_reg
            reg [36:0] held = 37'd0;
            always @(posedge clocks[M_CLK])
                if (resets[M_RST])
                    held <= 37'd0;
                else if (enables[M_CE])
                    held <= product;
            assign pipeline_stage = held;
        end

        if (P_CLK < 0) begin : g_p_comb
            assign output_stage = pipeline_stage;
        end else begin : g_p_reg
            reg [36:0] held = 37'd0;
            always @(posedge clocks[P_CLK])
                if (resets[P_RST])
                    held <= 37'd0;
                else if (enables[P_CE])
                    held <= pipeline_stage;
            assign output_stage = held;
        end
    endgenerate

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
            P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage;

    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
            ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
            ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
            ROC3, ROC2, ROC1, ROC0} = 18'd0;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
            SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
            SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule

// the installed library declares DP16KD without any behaviour
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // 1,024 rows of two 9-bit bytes, each INITVAL holding 16 rows in 20-bit slots
    reg [17:0] rows [0:1023];
    integer row;

    initial begin
        if (DATA_WIDTH_A != 36 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 4 ||
            DATA_WIDTH_B != 36 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 4 ||
            CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD mode not modelled");
        for (row = 0; row < 1024; row = row + 1)
            rows[row] = INIT_ALL[20 * row +: 18];
    end

    wire [17:0] in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // position of a narrow word inside its row, skipping the ninth bit of each byte
    function integer offset(input integer width, input [13:0] address);
        case (width)
            9: offset = 9 * address[3];
            4: offset = 9 * address[3] + 4 * address[2];
            default: offset = 0;
        endcase
    endfunction

    function [17:0] narrow(input integer width, input [13:0] address, input [17:0] data);
        case (width)
            9: narrow = {9'd0, data[offset(9, address) +: 9]};
            4: narrow = {14'd0, data[offset(4, address) +: 4]};
            default: narrow = data;
        endcase
    endfunction

    reg [17:0] latch_a = 18'd0, latch_b = 18'd0, out_a = 18'd0, out_b = 18'd0;
    reg [17:0] high_b = 18'd0, out_high_b = 18'd0;
    reg [17:0] word;

    wire clear_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
    wire clear_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

    // port A writes, and reads unless it is the write side of the 36-bit mode
    always @(posedge CLKA or posedge clear_a) begin
        if (RSTA) begin
            latch_a <= 18'd0;
        end else if (CEA && select_a) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    word = rows[2 * address_a[13:5]];
                    if (address_a[0]) word[8:0] = in_a[8:0];
                    if (address_a[1]) word[17:9] = in_a[17:9];
                    rows[2 * address_a[13:5]] <= word;
                    word = rows[2 * address_a[13:5] + 1];
                    if (address_a[2]) word[8:0] = in_b[8:0];
                    if (address_a[3]) word[17:9] = in_b[17:9];
                    rows[2 * address_a[13:5] + 1] <= word;
                end
            end else begin
                word = rows[address_a[13:4]];
                if (WEA) begin
                    if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= narrow(DATA_WIDTH_A, address_a, word);
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= narrow(DATA_WIDTH_A, address_a, DATA_WIDTH_A == 18 ? in_a : {in_a[8:0], in_a[8:0]});
                    if (DATA_WIDTH_A == 18) begin
                        if (address_a[0]) word[8:0] = in_a[8:0];
                        if (address_a[1]) word[17:9] = in_a[17:9];
                    end else if (DATA_WIDTH_A == 9)
                        word[offset(9, address_a) +: 9] = in_a[8:0];
                    else
                        word[offset(4, address_a) +: 4] = in_a[3:0];
                    rows[address_a[13:4]] <= word;
                end else
                    latch_a <= narrow(DATA_WIDTH_A, address_a, word);
            end
        end
    end

    // port B, the read side of the 36-bit mode
    always @(posedge CLKB or posedge clear_b) begin
        if (RSTB) begin
            latch_b <= 18'd0;
            high_b <= 18'd0;
        end else if (CEB && select_b) begin
            if (DATA_WIDTH_B == 36) begin
                latch_b <= rows[2 * address_b[13:5]];
                high_b <= rows[2 * address_b[13:5] + 1];
            end else begin
                word = rows[address_b[13:4]];
                if (WEB) begin
                    if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= narrow(DATA_WIDTH_B, address_b, word);
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= narrow(DATA_WIDTH_B, address_b, DATA_WIDTH_B == 18 ? in_b : {in_b[8:0], in_b[8:0]});
                    if (DATA_WIDTH_B == 18) begin
                        if (address_b[0]) word[8:0] = in_b[8:0];
                        if (address_b[1]) word[17:9] = in_b[17:9];
                    end else if (DATA_WIDTH_B == 9)
                        word[offset(9, address_b) +: 9] = in_b[8:0];
                    else
                        word[offset(4, address_b) +: 4] = in_b[3:0];
                    rows[address_b[13:4]] <= word;
                end else
                    latch_b <= narrow(DATA_WIDTH_B, address_b, word);
            end
        end
    end

    // optional output registers
    always @(posedge CLKA)
        if (RSTA)
            out_a <= 18'd0;
        else if (OCEA)
            out_a <= latch_a;

    always @(posedge CLKB)
        if (RSTB) begin
            out_b <= 18'd0;
            out_high_b <= 18'd0;
        end else if (OCEB) begin
            out_b <= latch_b;
            out_high_b <= high_b;
        end

    wire [17:0] port_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [17:0] port_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
    wire [17:0] port_b_high = REGMODE_B == "OUTREG" ? out_high_b : high_b;

    // the 36-bit read word leaves on both output buses, low half on DOA
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? port_b : port_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? port_b_high : port_b;

endmodule

// the installed model compares T with z, which verilator takes for a tristate port of the design
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_only
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_only
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

`endif
