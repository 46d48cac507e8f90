# bad case: adc_sclk in a standard that no bank of the plan supplies

# clock constraints
FREQUENCY PORT "bus_clk" 40 MHz;
FREQUENCY PORT "adc_dco[0]" 120 MHz;
FREQUENCY PORT "adc_dco[1]" 120 MHz;
FREQUENCY PORT "adc_dco[2]" 120 MHz;
FREQUENCY PORT "aux_clk" 100 MHz;
FREQUENCY NET "clk_sys" 120 MHz;
FREQUENCY NET "clk_sys90" 120 MHz;
FREQUENCY NET "clk_sdram" 100 MHz;
FREQUENCY NET "clk_bus" 40 MHz;
FREQUENCY NET "clk_adc0" 120 MHz;
FREQUENCY NET "clk_adc1" 120 MHz;
FREQUENCY NET "clk_adc2" 120 MHz;
FREQUENCY NET "clk_aux" 100 MHz;

# adc a
LOCATE COMP "adc_dco[0]" SITE "N6";
IOBUF PORT "adc_dco[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[0]" SITE "F2";
IOBUF PORT "adc_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[1]" SITE "F5";
IOBUF PORT "adc_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[2]" SITE "H5";
IOBUF PORT "adc_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[3]" SITE "J6";
IOBUF PORT "adc_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[4]" SITE "H4";
IOBUF PORT "adc_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[5]" SITE "K5";
IOBUF PORT "adc_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[6]" SITE "M6";
IOBUF PORT "adc_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[7]" SITE "K4";
IOBUF PORT "adc_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[8]" SITE "H3";
IOBUF PORT "adc_lane[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[9]" SITE "K2";
IOBUF PORT "adc_lane[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[10]" SITE "K3";
IOBUF PORT "adc_lane[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[11]" SITE "L2";
IOBUF PORT "adc_lane[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# adc b
LOCATE COMP "adc_dco[1]" SITE "H2";
IOBUF PORT "adc_dco[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[12]" SITE "K1";
IOBUF PORT "adc_lane[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[13]" SITE "N1";
IOBUF PORT "adc_lane[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[14]" SITE "N3";
IOBUF PORT "adc_lane[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[15]" SITE "P4";
IOBUF PORT "adc_lane[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[16]" SITE "P6";
IOBUF PORT "adc_lane[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[17]" SITE "R4";
IOBUF PORT "adc_lane[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[18]" SITE "R6";
IOBUF PORT "adc_lane[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[19]" SITE "V4";
IOBUF PORT "adc_lane[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[20]" SITE "U6";
IOBUF PORT "adc_lane[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[21]" SITE "T3";
IOBUF PORT "adc_lane[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[22]" SITE "R3";
IOBUF PORT "adc_lane[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[23]" SITE "P2";
IOBUF PORT "adc_lane[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# adc c
LOCATE COMP "adc_dco[2]" SITE "W25";
IOBUF PORT "adc_dco[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[24]" SITE "K24";
IOBUF PORT "adc_lane[24]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[25]" SITE "L25";
IOBUF PORT "adc_lane[25]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[26]" SITE "K26";
IOBUF PORT "adc_lane[26]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[27]" SITE "N26";
IOBUF PORT "adc_lane[27]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[28]" SITE "N24";
IOBUF PORT "adc_lane[28]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[29]" SITE "P23";
IOBUF PORT "adc_lane[29]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[30]" SITE "P21";
IOBUF PORT "adc_lane[30]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[31]" SITE "R23";
IOBUF PORT "adc_lane[31]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[32]" SITE "R21";
IOBUF PORT "adc_lane[32]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[33]" SITE "V23";
IOBUF PORT "adc_lane[33]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[34]" SITE "U21";
IOBUF PORT "adc_lane[34]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[35]" SITE "W23";
IOBUF PORT "adc_lane[35]" IO_TYPE=LVDS DIFFRESISTOR=100;

# forwarded sample clock
LOCATE COMP "sample_clk_out" SITE "V1";
IOBUF PORT "sample_clk_out" IO_TYPE=LVDS;

# auxiliary adc
LOCATE COMP "aux_clk" SITE "N21";
IOBUF PORT "aux_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[0]" SITE "H22";
IOBUF PORT "aux_data0[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[1]" SITE "H21";
IOBUF PORT "aux_data0[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[2]" SITE "J21";
IOBUF PORT "aux_data0[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[3]" SITE "K21";
IOBUF PORT "aux_data0[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[4]" SITE "H23";
IOBUF PORT "aux_data0[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[5]" SITE "L22";
IOBUF PORT "aux_data0[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[6]" SITE "K22";
IOBUF PORT "aux_data0[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[7]" SITE "J23";
IOBUF PORT "aux_data0[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[8]" SITE "M21";
IOBUF PORT "aux_data0[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[9]" SITE "M23";
IOBUF PORT "aux_data0[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[10]" SITE "K23";
IOBUF PORT "aux_data0[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data0[11]" SITE "L23";
IOBUF PORT "aux_data0[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[0]" SITE "N22";
IOBUF PORT "aux_data1[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[1]" SITE "AA22";
IOBUF PORT "aux_data1[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[2]" SITE "AA23";
IOBUF PORT "aux_data1[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[3]" SITE "AB24";
IOBUF PORT "aux_data1[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[4]" SITE "AA24";
IOBUF PORT "aux_data1[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[5]" SITE "AB25";
IOBUF PORT "aux_data1[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[6]" SITE "AA25";
IOBUF PORT "aux_data1[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[7]" SITE "AE25";
IOBUF PORT "aux_data1[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[8]" SITE "AD25";
IOBUF PORT "aux_data1[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[9]" SITE "AF25";
IOBUF PORT "aux_data1[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[10]" SITE "AE26";
IOBUF PORT "aux_data1[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "aux_data1[11]" SITE "AD26";
IOBUF PORT "aux_data1[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# controller bus
LOCATE COMP "bus_clk" SITE "A2";
IOBUF PORT "bus_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bus_reset_n" SITE "D5";
IOBUF PORT "bus_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "bus_cs_n" SITE "E6";
IOBUF PORT "bus_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "bus_ale" SITE "D6";
IOBUF PORT "bus_ale" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "bus_rnw" SITE "A3";
IOBUF PORT "bus_rnw" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "bus_ad[0]" SITE "A4";
IOBUF PORT "bus_ad[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[1]" SITE "C5";
IOBUF PORT "bus_ad[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[2]" SITE "C6";
IOBUF PORT "bus_ad[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[3]" SITE "B6";
IOBUF PORT "bus_ad[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[4]" SITE "A5";
IOBUF PORT "bus_ad[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[5]" SITE "A6";
IOBUF PORT "bus_ad[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[6]" SITE "A8";
IOBUF PORT "bus_ad[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[7]" SITE "A9";
IOBUF PORT "bus_ad[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[8]" SITE "B8";
IOBUF PORT "bus_ad[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[9]" SITE "C8";
IOBUF PORT "bus_ad[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[10]" SITE "E8";
IOBUF PORT "bus_ad[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[11]" SITE "D8";
IOBUF PORT "bus_ad[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[12]" SITE "D9";
IOBUF PORT "bus_ad[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[13]" SITE "C9";
IOBUF PORT "bus_ad[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[14]" SITE "E10";
IOBUF PORT "bus_ad[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_ad[15]" SITE "D10";
IOBUF PORT "bus_ad[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "bus_wait_n" SITE "C10";
IOBUF PORT "bus_wait_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "bus_irq_n" SITE "B10";
IOBUF PORT "bus_irq_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;

# trigger, adc control and pps
LOCATE COMP "trig_out" SITE "A10";
IOBUF PORT "trig_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_sclk" SITE "A11";
IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_sdata" SITE "C11";
IOBUF PORT "adc_sdata" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_csb[0]" SITE "B11";
IOBUF PORT "adc_csb[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_csb[1]" SITE "E11";
IOBUF PORT "adc_csb[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_csb[2]" SITE "D11";
IOBUF PORT "adc_csb[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "gps_pps" SITE "B4";
IOBUF PORT "gps_pps" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# sdram
LOCATE COMP "sdram_dq[0]" SITE "E13";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "E14";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "D13";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "D14";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "C13";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "C14";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "B13";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "B14";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "A14";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "A15";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "D16";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "E16";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "B16";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "C16";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "A16";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "A17";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "B17";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "C17";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[16]" SITE "D17";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "E17";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "C18";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "D18";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "E19";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "D19";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "C19";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "B19";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[2]" SITE "A18";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[24]" SITE "A19";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "A21";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "A22";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "B21";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "C21";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "D21";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "E21";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "C22";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[3]" SITE "D22";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_clk" SITE "A23";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cke" SITE "B23";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cs_n" SITE "A24";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ras_n" SITE "A25";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cas_n" SITE "C25";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_we_n" SITE "C26";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[0]" SITE "C23";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[1]" SITE "C24";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[0]" SITE "D23";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[1]" SITE "D24";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[2]" SITE "B26";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[3]" SITE "B24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[4]" SITE "D25";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[5]" SITE "E26";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[6]" SITE "E24";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[7]" SITE "D26";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[8]" SITE "F25";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[9]" SITE "F26";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[10]" SITE "E23";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[11]" SITE "F24";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[12]" SITE "F22";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# configuration flash
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
