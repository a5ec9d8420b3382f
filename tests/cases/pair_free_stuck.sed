# ==============================================================================
# pair_free_stuck.sed
# Bad RTL: pair_free blind to pair 0
# ==============================================================================

# Ties the free test of pair 0 in the transform engine's pair_free to 0, so
# a frame is granted only while pair 1 is free.
s/^\( *assign pair_free *= *\)pair_state\[0\] == PAIR_FREE || /\11'b0 || /
