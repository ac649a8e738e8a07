/^ *- spare_grid00_nand3_0 /d
s/ ( spare_grid00_nand3_0 [A-Z0-9_]* )//g
s/ ( spare_regs0_nand4_3 B )//
