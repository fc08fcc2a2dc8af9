# Policer pin and bank plan, LFE5U-85F-8BG554

SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# board clock and reset, bank 2 and bank 4
LOCATE COMP "osc_25m" SITE "C25";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHz;
# nextpnr derives every internal clock from the oscillator and the forwarded clock through the
# PLLs and dividers, so no net carries a FREQUENCY of its own.
LOCATE COMP "rst_n" SITE "AA22";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "irq_n" SITE "AA23";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;

# receive link, bank 6, LVDS inputs
# nextpnr places the N pin of a pair by itself. The note after each pair's LOCATE records that
# pin, and the pin check compares it with the device database.
# Every pair is terminated by the die's own 100 ohm resistor, so the board must fit none.
LOCATE COMP "rx_clk_p" SITE "H3";  # N pin J3
IOBUF PORT "rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk_p" 250 MHz;
LOCATE COMP "rx_data_p[0]" SITE "H2";  # N pin H1
IOBUF PORT "rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[1]" SITE "K2";  # N pin J1
IOBUF PORT "rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[2]" SITE "K3";  # N pin L3
IOBUF PORT "rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[3]" SITE "L2";  # N pin M1
IOBUF PORT "rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[4]" SITE "K1";  # N pin L1
IOBUF PORT "rx_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[5]" SITE "N1";  # N pin N2
IOBUF PORT "rx_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[6]" SITE "N3";  # N pin M3
IOBUF PORT "rx_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[7]" SITE "P4";  # N pin P5
IOBUF PORT "rx_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[8]" SITE "P6";  # N pin N4
IOBUF PORT "rx_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[9]" SITE "R4";  # N pin T5
IOBUF PORT "rx_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[10]" SITE "R6";  # N pin T4
IOBUF PORT "rx_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[11]" SITE "V4";  # N pin U5
IOBUF PORT "rx_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[12]" SITE "U6";  # N pin U4
IOBUF PORT "rx_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[13]" SITE "W4";  # N pin V6
IOBUF PORT "rx_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[14]" SITE "W5";  # N pin W6
IOBUF PORT "rx_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[15]" SITE "T3";  # N pin U3
IOBUF PORT "rx_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# result link, bank 3, LVDS outputs on A/B sites only
LOCATE COMP "tx_clk_p" SITE "P23";  # N pin P22
IOBUF PORT "tx_clk_p" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[0]" SITE "H24";  # N pin J24
IOBUF PORT "tx_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[1]" SITE "K25";  # N pin J26
IOBUF PORT "tx_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[2]" SITE "L25";  # N pin M26
IOBUF PORT "tx_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[3]" SITE "N26";  # N pin N25
IOBUF PORT "tx_data_p[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[4]" SITE "R23";  # N pin T22
IOBUF PORT "tx_data_p[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[5]" SITE "V23";  # N pin U22
IOBUF PORT "tx_data_p[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[6]" SITE "W23";  # N pin V21
IOBUF PORT "tx_data_p[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[7]" SITE "T24";  # N pin U24
IOBUF PORT "tx_data_p[7]" IO_TYPE=LVDS;

# SDRAM channel A, control and address, banks 7 and 0
LOCATE COMP "sda_clk" SITE "C2";
IOBUF PORT "sda_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cke" SITE "C1";
IOBUF PORT "sda_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cs_n" SITE "C4";
IOBUF PORT "sda_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ras_n" SITE "C3";
IOBUF PORT "sda_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cas_n" SITE "D4";
IOBUF PORT "sda_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_we_n" SITE "D3";
IOBUF PORT "sda_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ba[0]" SITE "B1";
IOBUF PORT "sda_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ba[1]" SITE "B3";
IOBUF PORT "sda_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[9]" SITE "D2";
IOBUF PORT "sda_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[10]" SITE "E1";
IOBUF PORT "sda_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[11]" SITE "E3";
IOBUF PORT "sda_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[12]" SITE "D1";
IOBUF PORT "sda_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[0]" SITE "A2";
IOBUF PORT "sda_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[1]" SITE "A3";
IOBUF PORT "sda_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[2]" SITE "B4";
IOBUF PORT "sda_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[3]" SITE "A4";
IOBUF PORT "sda_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[4]" SITE "D5";
IOBUF PORT "sda_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[5]" SITE "C5";
IOBUF PORT "sda_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[6]" SITE "E6";
IOBUF PORT "sda_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[7]" SITE "D6";
IOBUF PORT "sda_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[8]" SITE "C6";
IOBUF PORT "sda_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM channel A, bytes 0 and 1, bank 7
LOCATE COMP "sda_dq[0]" SITE "F2";
IOBUF PORT "sda_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[1]" SITE "F1";
IOBUF PORT "sda_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[2]" SITE "E4";
IOBUF PORT "sda_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[3]" SITE "F3";
IOBUF PORT "sda_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[4]" SITE "F5";
IOBUF PORT "sda_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[5]" SITE "F4";
IOBUF PORT "sda_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[6]" SITE "H5";
IOBUF PORT "sda_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[7]" SITE "H6";
IOBUF PORT "sda_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[0]" SITE "J6";
IOBUF PORT "sda_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[8]" SITE "K6";
IOBUF PORT "sda_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[9]" SITE "H4";
IOBUF PORT "sda_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[10]" SITE "L5";
IOBUF PORT "sda_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[11]" SITE "K5";
IOBUF PORT "sda_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[12]" SITE "J4";
IOBUF PORT "sda_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[13]" SITE "M6";
IOBUF PORT "sda_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[14]" SITE "M4";
IOBUF PORT "sda_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[15]" SITE "K4";
IOBUF PORT "sda_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[1]" SITE "L4";
IOBUF PORT "sda_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM channel A, bytes 2 and 3, bank 0
LOCATE COMP "sda_dq[16]" SITE "A5";
IOBUF PORT "sda_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[17]" SITE "A6";
IOBUF PORT "sda_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[18]" SITE "A8";
IOBUF PORT "sda_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[19]" SITE "A9";
IOBUF PORT "sda_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[20]" SITE "B8";
IOBUF PORT "sda_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[21]" SITE "C8";
IOBUF PORT "sda_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[22]" SITE "E8";
IOBUF PORT "sda_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[23]" SITE "D8";
IOBUF PORT "sda_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[2]" SITE "D9";
IOBUF PORT "sda_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[24]" SITE "C9";
IOBUF PORT "sda_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[25]" SITE "E10";
IOBUF PORT "sda_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[26]" SITE "D10";
IOBUF PORT "sda_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[27]" SITE "C10";
IOBUF PORT "sda_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[28]" SITE "B10";
IOBUF PORT "sda_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[29]" SITE "A10";
IOBUF PORT "sda_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[30]" SITE "A11";
IOBUF PORT "sda_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[31]" SITE "C11";
IOBUF PORT "sda_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[3]" SITE "B11";
IOBUF PORT "sda_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM channel B, control and address, banks 1 and 2
LOCATE COMP "sdb_clk" SITE "A24";
IOBUF PORT "sdb_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cke" SITE "A25";
IOBUF PORT "sdb_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cs_n" SITE "A23";
IOBUF PORT "sdb_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ras_n" SITE "B23";
IOBUF PORT "sdb_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cas_n" SITE "C22";
IOBUF PORT "sdb_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_we_n" SITE "D22";
IOBUF PORT "sdb_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[0]" SITE "D21";
IOBUF PORT "sdb_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[1]" SITE "E21";
IOBUF PORT "sdb_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[9]" SITE "B21";
IOBUF PORT "sdb_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[10]" SITE "C21";
IOBUF PORT "sdb_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[11]" SITE "A21";
IOBUF PORT "sdb_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[12]" SITE "A22";
IOBUF PORT "sdb_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[0]" SITE "C23";
IOBUF PORT "sdb_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[1]" SITE "C24";
IOBUF PORT "sdb_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[2]" SITE "D23";
IOBUF PORT "sdb_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[3]" SITE "D24";
IOBUF PORT "sdb_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[4]" SITE "B26";
IOBUF PORT "sdb_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[5]" SITE "B24";
IOBUF PORT "sdb_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[6]" SITE "D25";
IOBUF PORT "sdb_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[7]" SITE "E26";
IOBUF PORT "sdb_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[8]" SITE "E24";
IOBUF PORT "sdb_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM channel B, bytes 0 and 1, bank 2
LOCATE COMP "sdb_dq[0]" SITE "F25";
IOBUF PORT "sdb_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[1]" SITE "F26";
IOBUF PORT "sdb_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[2]" SITE "E23";
IOBUF PORT "sdb_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[3]" SITE "F24";
IOBUF PORT "sdb_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[4]" SITE "F22";
IOBUF PORT "sdb_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[5]" SITE "F23";
IOBUF PORT "sdb_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[6]" SITE "H22";
IOBUF PORT "sdb_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[7]" SITE "H21";
IOBUF PORT "sdb_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[0]" SITE "J21";
IOBUF PORT "sdb_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[8]" SITE "K21";
IOBUF PORT "sdb_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[9]" SITE "H23";
IOBUF PORT "sdb_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[10]" SITE "L22";
IOBUF PORT "sdb_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[11]" SITE "K22";
IOBUF PORT "sdb_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[12]" SITE "J23";
IOBUF PORT "sdb_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[13]" SITE "M21";
IOBUF PORT "sdb_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[14]" SITE "M23";
IOBUF PORT "sdb_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[15]" SITE "K23";
IOBUF PORT "sdb_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[1]" SITE "L23";
IOBUF PORT "sdb_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM channel B, bytes 2 and 3, bank 1
LOCATE COMP "sdb_dq[16]" SITE "A18";
IOBUF PORT "sdb_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[17]" SITE "A19";
IOBUF PORT "sdb_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[18]" SITE "C19";
IOBUF PORT "sdb_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[19]" SITE "B19";
IOBUF PORT "sdb_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[20]" SITE "E19";
IOBUF PORT "sdb_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[21]" SITE "D19";
IOBUF PORT "sdb_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[22]" SITE "C18";
IOBUF PORT "sdb_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[23]" SITE "D18";
IOBUF PORT "sdb_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[2]" SITE "D17";
IOBUF PORT "sdb_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[24]" SITE "E17";
IOBUF PORT "sdb_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[25]" SITE "B17";
IOBUF PORT "sdb_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[26]" SITE "C17";
IOBUF PORT "sdb_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[27]" SITE "A16";
IOBUF PORT "sdb_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[28]" SITE "A17";
IOBUF PORT "sdb_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[29]" SITE "B16";
IOBUF PORT "sdb_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[30]" SITE "C16";
IOBUF PORT "sdb_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[31]" SITE "D16";
IOBUF PORT "sdb_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[3]" SITE "E16";
IOBUF PORT "sdb_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# host port, bank 4
LOCATE COMP "qspi_sclk" SITE "AB25";
IOBUF PORT "qspi_sclk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "qspi_sclk" 50 MHz;
LOCATE COMP "qspi_cs_n" SITE "AA25";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "AE25";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[1]" SITE "AD25";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[2]" SITE "AF25";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[3]" SITE "AE26";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;

# configuration flash, bank 8, clock through USRMCLK
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "flash_io[0]" SITE "AE2";
IOBUF PORT "flash_io[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_io[1]" SITE "AD2";
IOBUF PORT "flash_io[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_io[2]" SITE "AF2";
IOBUF PORT "flash_io[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_io[3]" SITE "AE1";
IOBUF PORT "flash_io[3]" IO_TYPE=LVCMOS33;
