# Deliberate bad case for the utilization check: every row of the floorplan
# steps its sites at half their width, so the core is half as wide.
s/^\(ROW .* STEP \)54 0 ;/\127 0 ;/
