# Die size of a level, in the form of a LEF SIZE statement
read_db build/$::env(BLOCK)/2_floorplan.odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set file [open build/$::env(BLOCK)/outline.txt w]
puts $file [format "SIZE %.3f BY %.3f ;" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
close $file
