# Swaps the names of the first two address pins of the abstract, so that
# the pin order and both pins' shapes no longer match the layout.
s/^\(  PIN\|  END\) ahb_haddr\[0\]$/\1 PIN_SWAP/
s/^\(  PIN\|  END\) ahb_haddr\[10\]$/\1 ahb_haddr[0]/
s/^\(  PIN\|  END\) PIN_SWAP$/\1 ahb_haddr[10]/
