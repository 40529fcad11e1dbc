# TRACKS
# The platform's tracks miss the cells' pin grid, so the lower layers use the
# site width in x and the pin pitch in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# The platform's LEF gives TopMetal1 a pitch of 2.28 um, under its own width and spacing
# of 1.64 um, so the router would count 44% more tracks than fit. The kit's LEF pitch holds.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
