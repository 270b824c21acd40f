# Deliberate bad case for the scan shift check: the first scan flop of the
# netlist loses its chain input, which is tied low instead.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
