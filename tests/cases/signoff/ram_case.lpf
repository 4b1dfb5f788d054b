# Block RAM test design pins
FREQUENCY PORT "clk" 100.0 MHz;
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d[0]" SITE "A2";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]" SITE "A3";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[2]" SITE "B4";
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[3]" SITE "A4";
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]" SITE "D5";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]" SITE "C5";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[2]" SITE "E6";
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[3]" SITE "D6";
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
