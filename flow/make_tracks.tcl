# Routing tracks

# Align Metal1 to Metal5 with the cells' grid (0.48 um sites, 3.78 um rows)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1's tracks by its width and spacing, 3.28 um. At the kit's pitch of 2.28 um two wires on
# neighbouring tracks break spacing, so the global router counted tracks that the detailed router cannot use,
# and the top's detailed route stalled at about 80 TopMetal1 shorts over the partitions (T24).
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 3.28 -y_offset 1.46 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
