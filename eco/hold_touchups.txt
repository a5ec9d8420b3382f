# Hold touch-ups of the ECO stage: instance, input pin, delay cell.
#
# Row FIFO bank 1's address bit 6. Sign-off of the revision on the run-r15
# base read hold -0.0003 ns at the fast corner in both modes, from
# u_row_fifo.ram_address[14] (0.044 ns in the base's sign-off): the wire into
# the pin picked up 2 fF and the memory's clock 19 ps from the change's
# routes. The flow's own timing of the ECO reads +0.096 ns there and does not
# see it.
u_row_fifo.g_bank\[1\].u_fifo_ram.u_macro A_ADDR[6] sg13g2_dlygate4sd1_1
