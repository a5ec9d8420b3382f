# Turns the first two-input NAND of the cell list into a four-input
# multiplexer, which maps onto no spare type.
0,/ sg13g2_nand2_1$/s/ sg13g2_nand2_1$/ sg13g2_mux4_1/
