/u_ram_z\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 /s/ S ;$/ N ;/
