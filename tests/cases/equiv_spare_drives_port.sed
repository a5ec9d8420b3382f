# Drives the interrupt port from the first spare inverter, whose input is
# tied low, and leaves the port's own buffer unconnected.
s/\.X(irq)\([,)]\)/.X()\1/
0,/^\( sg13g2_inv_2 spare_[a-z0-9_]* (\.A([a-z0-9_]*)\));$/s//\1, .Y(irq));/
