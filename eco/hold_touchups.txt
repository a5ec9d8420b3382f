# Hold touch-ups of the ECO stage: instance, input pin, delay cell.
#
# The list holds no pin. Row FIFO bank 1's A_ADDR[6] took a delay cell on the
# run-r15 base, where sign-off read hold -0.0003 ns at the fast corner and the
# flow's own timing +0.096 ns. The ECO stage now times the routed change as
# sign-off does and pads the hold misses that it reads there; on the base of
# release 1.1 sign-off reads +0.153 ns at that pin without the cell.
