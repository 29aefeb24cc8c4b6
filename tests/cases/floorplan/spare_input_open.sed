s/ ( spare_0_nand2_0 B )//
