# The measurements leave out the arcs of thru_out
/^delay\sthru_out\s/d
