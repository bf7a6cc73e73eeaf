# CLOCKS
FREQUENCY PORT "clk_a" 100 MHz;
FREQUENCY PORT "clk_b" 75 MHz;
LOCATE COMP "clk_a" SITE "A17";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_b" SITE "C17";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;

# RESET AND OUTPUTS
LOCATE COMP "rst_n" SITE "A10";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "out_a" SITE "A11";
IOBUF PORT "out_a" IO_TYPE=LVCMOS25;
LOCATE COMP "out_b" SITE "A13";
IOBUF PORT "out_b" IO_TYPE=LVCMOS25;
