# Drops the reset of FRAMES_DONE, so the counter starts from its power-up
# value.
/^      frames_done      <= '0;$/d
