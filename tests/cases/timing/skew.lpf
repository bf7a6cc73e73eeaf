# CLOCK
FREQUENCY PORT "clk" 100 MHz;
LOCATE COMP "clk" SITE "A17";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

# OUTPUT
LOCATE COMP "q" SITE "A11";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
