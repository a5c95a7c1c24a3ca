* tsense thermal sensor, black-box netlist for LVS and integration
.SUBCKT tsense clk en trim[5] trim[4] trim[3] trim[2] trim[1] trim[0]
+ code[9] code[8] code[7] code[6] code[5] code[4] code[3] code[2] code[1] code[0]
+ strobe VDD VSS
.ENDS tsense
