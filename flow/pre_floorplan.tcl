# SCAN POINTS

# The chains join the scan outputs at these buffers, so the removal of synthesis buffers
# that follows must leave them in place.
set_dont_touch [get_cells *scan_point*]
