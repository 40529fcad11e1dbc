# STRAP-FREE BANDS
# Spans in the lane's own x, in um, with no TopMetal1 of the lane. The top routes the
# sample wires over lane 1's west band and the far lanes' buses over lane 0's east band.
set band_west {43.8 325.2}
set band_east {1250.24 1650.24}
