# Top after global routing

# Mark the nets steered onto TopMetal1 as signals again, now that their guides are written
foreach net $::steered_nets { $net setSigType SIGNAL }
puts "south partitions: [llength $::steered_nets] steered nets marked SIGNAL again"
