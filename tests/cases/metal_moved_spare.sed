# Moves the first spare cell of the DEF four database units east, so that
# one cell counts as moved.
0,/^\(    - spare_[^(]*( [0-9]*\)0 /s//\14 /
