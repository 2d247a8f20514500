# Abstract views of a routed partition: LEF, and the timing model of one corner

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set out build/$block_name
set corner $::env(CORNER)
set tag [dict get $corner_names $corner]

read_platform $macros
foreach lib [liberty_files $tag] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_liberty $name]
}
read_db $out/6_final.odb

# The model counts the driving cell of the clock port into every arc, so it
# is written from a copy of the SDC without set_driving_cell.
set source [open constraints/$block_name.func.sdc]
set sdc [open $out/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $out/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $out/${block_name}_$corner.lib

if {$corner ne "slow"} { exit }

# The partition owns M1 to M6 over its whole area, except the M6 band that is
# left to the top's buses. The obstructions stop 0.5 um short of the edge, so
# the top can reach the pins there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set edge [expr {round(0.5 * $unit)}]
set x0 [expr {[$die xMin] + $edge}]
set y0 [expr {[$die yMin] + $edge}]
set x1 [expr {[$die xMax] - $edge}]
set y1 [expr {[$die yMax] - $edge}]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
if {[llength $band]} {
  odb::dbObstruction_create $block [$tech findLayer M6] $x0 $y0 $x1 [lindex $band 0]
  odb::dbObstruction_create $block [$tech findLayer M6] $x0 [lindex $band 1] $x1 $y1
} else {
  odb::dbObstruction_create $block [$tech findLayer M6] $x0 $y0 $x1 $y1
}
write_abstract_lef $out/$block_name.lef

# The writer keeps the end of a wire that overhangs its own pin as an
# obstruction over the pin. On the decoder's 24 nm clock pin that left the top
# no access point (DRT-0073), so an obstruction that overlaps a signal pin on
# its layer and is no wider than the pin across the pin's track is dropped.
set lef_file $out/$block_name.lef
set source [open $lef_file]
set lines [split [read $source] \n]
close $source
set pins {}
set section ""
set use ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin; set use SIGNAL }
    OBS { set section obs }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$section eq "pin" && $use eq "SIGNAL"} { lappend pins [list $layer {*}[lrange $words 1 4]] }
    }
  }
}
set kept {}
set dropped 0
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$section eq "obs"} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        set overlap 0
        foreach pin $pins {
          lassign $pin pin_layer px0 py0 px1 py1
          if {$pin_layer ne $layer || $x0 >= $px1 || $x1 <= $px0 || $y0 >= $py1 || $y1 <= $py0} continue
          if {$px1 - $px0 >= $py1 - $py0} {
            if {$y0 >= $py0 && $y1 <= $py1} { set overlap 1 }
          } elseif {$x0 >= $px0 && $x1 <= $px1} {
            set overlap 1
          }
        }
        if {$overlap} {
          incr dropped
          continue
        }
      }
    }
  }
  lappend kept $line
}
set sink [open $lef_file w]
puts -nonewline $sink [join $kept \n]
close $sink
puts "obstructions over pins dropped $dropped"
