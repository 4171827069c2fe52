# Top after global routing

# Mark the nets steered onto TopMetal1 as signals again, now that their guides are written
foreach net $::steered_nets { $net setSigType SIGNAL }
puts "south partitions: [llength $::steered_nets] steered nets marked SIGNAL again"

# Keep the trunk's nets from repair again
foreach net $::freed_nets { $net setDoNotTouch 1 }
