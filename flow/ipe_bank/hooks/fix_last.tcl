# Last violations of the bank's detailed route, with a route of their nets only
#
# r33's route of the bank ended its 40 iterations with one violation: M3
# spacing between net2485 (a branch of the scan enable's buffer tree) and a
# VSS shape of the grid at (128.2, 7.5 um), which the sign-off run's routing
# check found too. Each signal net that a violation of the route's report
# names is routed again here, in a session where every other net is held as
# it is; a violation against a supply net sends back the signal net alone.

set report build/$block_name/reports/5_route.drc.rpt
if {![file exists $report]} { error "fix_last: no route report $report" }
set source [open $report]
set lines [split [read $source] \n]
close $source

set violations 0
set nets {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange $line 1 end] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        puts "fix_last: source '$source' is not a net"
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "fix_last: no net $name in the routed database" }
      if {[$net isSpecial]} continue
      dict set nets $name 1
    }
  } elseif {![string match "bbox =*" $line]} {
    error "fix_last: unparsed line '$line' in $report"
  }
}
if {$violations == 0} { error "fix_last: the route left no violation, so there is nothing to route again" }
if {[dict size $nets] == 0} { error "fix_last: $violations violations name no signal net" }
puts "fix_last: $violations violations of the route, signal nets [lsort [dict keys $nets]]"
lappend ::eco_nets {*}[dict keys $nets]
