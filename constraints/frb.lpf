# every user bank is powered at 2.5 V
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# board oscillator on the dedicated input of the lower-left PLL
LOCATE COMP "osc_25m" SITE "AD1";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_25m" 25 MHz;

# observatory pps
LOCATE COMP "pps_in" SITE "AB1";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS25;

# adc A, bank 7
# forwarded clock on a PCLKT pin, the only kind with a dedicated path to the primary clock network
LOCATE COMP "adc_a_clk" SITE "N6";
IOBUF PORT "adc_a_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_a_clk" 156.25 MHz;
LOCATE COMP "adc_a_frame" SITE "K6";
IOBUF PORT "adc_a_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[0]" SITE "D4";
IOBUF PORT "adc_a_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[1]" SITE "B1";
IOBUF PORT "adc_a_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[2]" SITE "F3";
IOBUF PORT "adc_a_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[3]" SITE "F2";
IOBUF PORT "adc_a_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[4]" SITE "H2";
IOBUF PORT "adc_a_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[5]" SITE "K2";
IOBUF PORT "adc_a_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[6]" SITE "L2";
IOBUF PORT "adc_a_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_d[7]" SITE "H6";
IOBUF PORT "adc_a_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# adc B, bank 2
# forwarded clock on a PCLKT pin, the only kind with a dedicated path to the primary clock network
LOCATE COMP "adc_b_clk" SITE "N27";
IOBUF PORT "adc_b_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_b_clk" 156.25 MHz;
LOCATE COMP "adc_b_frame" SITE "K27";
IOBUF PORT "adc_b_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[0]" SITE "D29";
IOBUF PORT "adc_b_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[1]" SITE "B32";
IOBUF PORT "adc_b_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[2]" SITE "F30";
IOBUF PORT "adc_b_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[3]" SITE "F31";
IOBUF PORT "adc_b_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[4]" SITE "H31";
IOBUF PORT "adc_b_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[5]" SITE "K31";
IOBUF PORT "adc_b_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[6]" SITE "L31";
IOBUF PORT "adc_b_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_d[7]" SITE "H27";
IOBUF PORT "adc_b_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# rgmii and phy management, bank 1
LOCATE COMP "rgmii_rxc" SITE "E17";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_rx_ctl" SITE "A19";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "B19";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "C19";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "D19";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "E19";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "F19";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_tx_ctl" SITE "A20";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[0]" SITE "C20";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[1]" SITE "D20";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[2]" SITE "F20";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[3]" SITE "A22";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdc" SITE "B22";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "C22";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_rst_n" SITE "D22";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25;

# top sram, banks 0 and 1
LOCATE COMP "sram_t_dq[0]" SITE "A2";
IOBUF PORT "sram_t_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[1]" SITE "A3";
IOBUF PORT "sram_t_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[2]" SITE "A4";
IOBUF PORT "sram_t_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[3]" SITE "A5";
IOBUF PORT "sram_t_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[4]" SITE "D7";
IOBUF PORT "sram_t_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[5]" SITE "C7";
IOBUF PORT "sram_t_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[6]" SITE "B7";
IOBUF PORT "sram_t_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[7]" SITE "A7";
IOBUF PORT "sram_t_dq[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[8]" SITE "F8";
IOBUF PORT "sram_t_dq[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[9]" SITE "E8";
IOBUF PORT "sram_t_dq[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[10]" SITE "D8";
IOBUF PORT "sram_t_dq[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[11]" SITE "C8";
IOBUF PORT "sram_t_dq[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[12]" SITE "B8";
IOBUF PORT "sram_t_dq[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[13]" SITE "A8";
IOBUF PORT "sram_t_dq[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[14]" SITE "F9";
IOBUF PORT "sram_t_dq[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[15]" SITE "D9";
IOBUF PORT "sram_t_dq[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[16]" SITE "C9";
IOBUF PORT "sram_t_dq[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[17]" SITE "A9";
IOBUF PORT "sram_t_dq[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[18]" SITE "F10";
IOBUF PORT "sram_t_dq[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[19]" SITE "E10";
IOBUF PORT "sram_t_dq[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[20]" SITE "D10";
IOBUF PORT "sram_t_dq[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[21]" SITE "C10";
IOBUF PORT "sram_t_dq[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[22]" SITE "B10";
IOBUF PORT "sram_t_dq[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[23]" SITE "A10";
IOBUF PORT "sram_t_dq[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[24]" SITE "F11";
IOBUF PORT "sram_t_dq[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[25]" SITE "E11";
IOBUF PORT "sram_t_dq[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[26]" SITE "D11";
IOBUF PORT "sram_t_dq[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[27]" SITE "C11";
IOBUF PORT "sram_t_dq[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[28]" SITE "B11";
IOBUF PORT "sram_t_dq[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[29]" SITE "A11";
IOBUF PORT "sram_t_dq[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[30]" SITE "F13";
IOBUF PORT "sram_t_dq[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[31]" SITE "D13";
IOBUF PORT "sram_t_dq[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[32]" SITE "C13";
IOBUF PORT "sram_t_dq[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[33]" SITE "A13";
IOBUF PORT "sram_t_dq[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[34]" SITE "F14";
IOBUF PORT "sram_t_dq[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_dq[35]" SITE "E14";
IOBUF PORT "sram_t_dq[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[0]" SITE "D14";
IOBUF PORT "sram_t_a[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[1]" SITE "C14";
IOBUF PORT "sram_t_a[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[2]" SITE "B14";
IOBUF PORT "sram_t_a[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[3]" SITE "A14";
IOBUF PORT "sram_t_a[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[4]" SITE "F15";
IOBUF PORT "sram_t_a[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[5]" SITE "D15";
IOBUF PORT "sram_t_a[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[6]" SITE "C15";
IOBUF PORT "sram_t_a[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[7]" SITE "A15";
IOBUF PORT "sram_t_a[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[8]" SITE "F16";
IOBUF PORT "sram_t_a[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[9]" SITE "E16";
IOBUF PORT "sram_t_a[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[10]" SITE "D16";
IOBUF PORT "sram_t_a[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[11]" SITE "C16";
IOBUF PORT "sram_t_a[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[12]" SITE "E22";
IOBUF PORT "sram_t_a[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[13]" SITE "F22";
IOBUF PORT "sram_t_a[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[14]" SITE "A23";
IOBUF PORT "sram_t_a[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[15]" SITE "B23";
IOBUF PORT "sram_t_a[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[16]" SITE "C23";
IOBUF PORT "sram_t_a[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[17]" SITE "D23";
IOBUF PORT "sram_t_a[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[18]" SITE "E23";
IOBUF PORT "sram_t_a[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_a[19]" SITE "F23";
IOBUF PORT "sram_t_a[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_clk" SITE "A24";
IOBUF PORT "sram_t_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_cen_n" SITE "C24";
IOBUF PORT "sram_t_cen_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_ce_n" SITE "D24";
IOBUF PORT "sram_t_ce_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_we_n" SITE "F24";
IOBUF PORT "sram_t_we_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_bw_n[0]" SITE "A25";
IOBUF PORT "sram_t_bw_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_bw_n[1]" SITE "B25";
IOBUF PORT "sram_t_bw_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_bw_n[2]" SITE "C25";
IOBUF PORT "sram_t_bw_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_bw_n[3]" SITE "D25";
IOBUF PORT "sram_t_bw_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_oe_n" SITE "E25";
IOBUF PORT "sram_t_oe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_adv_ld_n" SITE "F25";
IOBUF PORT "sram_t_adv_ld_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_t_zz" SITE "A26";
IOBUF PORT "sram_t_zz" IO_TYPE=LVCMOS25;

# bottom sram, bank 4 and lower bank 3
LOCATE COMP "sram_b_dq[0]" SITE "AM28";
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[1]" SITE "AM29";
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[2]" SITE "AL28";
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[3]" SITE "AK28";
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[4]" SITE "AK32";
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[5]" SITE "AJ32";
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[6]" SITE "AM30";
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[7]" SITE "AL30";
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[8]" SITE "AK31";
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[9]" SITE "AJ31";
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[10]" SITE "AM31";
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[11]" SITE "AL32";
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[12]" SITE "AG28";
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[13]" SITE "AG29";
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[14]" SITE "AJ28";
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[15]" SITE "AH28";
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[16]" SITE "AH30";
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[17]" SITE "AG30";
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[18]" SITE "AK29";
IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[19]" SITE "AK30";
IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[20]" SITE "AH32";
IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[21]" SITE "AG32";
IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[22]" SITE "AJ29";
IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[23]" SITE "AJ30";
IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[24]" SITE "AC32";
IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[25]" SITE "AB32";
IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[26]" SITE "AE31";
IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[27]" SITE "AC31";
IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[28]" SITE "AB31";
IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[29]" SITE "AC30";
IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[30]" SITE "AE30";
IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[31]" SITE "AD30";
IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[32]" SITE "Y32";
IOBUF PORT "sram_b_dq[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[33]" SITE "W31";
IOBUF PORT "sram_b_dq[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[34]" SITE "AD29";
IOBUF PORT "sram_b_dq[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_dq[35]" SITE "AC28";
IOBUF PORT "sram_b_dq[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[0]" SITE "AB29";
IOBUF PORT "sram_b_a[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[1]" SITE "AB30";
IOBUF PORT "sram_b_a[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[2]" SITE "AE29";
IOBUF PORT "sram_b_a[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[3]" SITE "AE28";
IOBUF PORT "sram_b_a[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[4]" SITE "AE27";
IOBUF PORT "sram_b_a[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[5]" SITE "AD27";
IOBUF PORT "sram_b_a[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[6]" SITE "AD26";
IOBUF PORT "sram_b_a[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[7]" SITE "AC26";
IOBUF PORT "sram_b_a[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[8]" SITE "AB27";
IOBUF PORT "sram_b_a[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[9]" SITE "AB28";
IOBUF PORT "sram_b_a[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[10]" SITE "AC27";
IOBUF PORT "sram_b_a[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[11]" SITE "AB26";
IOBUF PORT "sram_b_a[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[12]" SITE "W29";
IOBUF PORT "sram_b_a[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[13]" SITE "Y29";
IOBUF PORT "sram_b_a[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[14]" SITE "W28";
IOBUF PORT "sram_b_a[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[15]" SITE "Y28";
IOBUF PORT "sram_b_a[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[16]" SITE "Y27";
IOBUF PORT "sram_b_a[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[17]" SITE "Y26";
IOBUF PORT "sram_b_a[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[18]" SITE "W32";
IOBUF PORT "sram_b_a[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_a[19]" SITE "V32";
IOBUF PORT "sram_b_a[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_clk" SITE "U32";
IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_cen_n" SITE "T32";
IOBUF PORT "sram_b_cen_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_ce_n" SITE "Y30";
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_we_n" SITE "W30";
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_bw_n[0]" SITE "T31";
IOBUF PORT "sram_b_bw_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_bw_n[1]" SITE "R32";
IOBUF PORT "sram_b_bw_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_bw_n[2]" SITE "U30";
IOBUF PORT "sram_b_bw_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_bw_n[3]" SITE "U31";
IOBUF PORT "sram_b_bw_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_oe_n" SITE "P32";
IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_adv_ld_n" SITE "N32";
IOBUF PORT "sram_b_adv_ld_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_b_zz" SITE "T30";
IOBUF PORT "sram_b_zz" IO_TYPE=LVCMOS25;
