# Turns the first two-input NAND of the netlist into a NOR, one gate with
# the same pins and another function.
0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
