#!/usr/bin/env python3
# Parasitics of the clock net alone, for the annotation fail case

print("""*SPEF "IEEE 1481-1998"
*DESIGN "mtr_top"
*DATE "0"
*VENDOR "none"
*PROGRAM "tests/cases/flat/one_net.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I

*D_NET clk 1.0
*CONN
*P clk I
*CAP
1 clk 1.0
*END""")
