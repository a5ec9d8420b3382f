# Ties the scan data input of the first scan flop in the netlist low, which
# cuts its chain at that link.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
