# Abstract of a level

read_db $::env(RESULTS_DIR)/6_final.odb
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $path
puts "abstract: $path written from 6_final.odb"

# Block every obstructed layer over the whole outline. write_abstract_lef ends the obstructions at the last placed
# shape, 8.6 um short of the north edge at the top, while the density fill of the GDS reaches to within 1 um of
# the edge, so a wire of the level above could run into the fill there.
set file [open $path]
set text [read $file]
close $file
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  error "abstract: no SIZE in $path"
}
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> block]} {
  error "abstract: no obstructions in $path"
}
lassign $block start end
set obstructions [string range $text $start $end]
set count [regsub -all {RECT +[-0-9. ]+;} $obstructions "RECT  0 0 $width $height ;" obstructions]
if {!$count || [regexp {POLYGON} $obstructions]} {
  error "abstract: obstructions of $path are not a list of rectangles"
}
set file [open $path w]
puts -nonewline $file [string replace $text $start $end $obstructions]
close $file
puts "abstract: $count obstructions over the outline, $width x $height um"
