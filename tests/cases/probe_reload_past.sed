# Lets the configuration reload of the host run past its last slot, so the
# reload reads slot values beyond the table.
s/if (reload_slot == 5'(SLOT_CTRL)) begin/if (reload_slot == 5'd31) begin/
