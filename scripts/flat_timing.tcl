# Flat timing of ipe_top with every partition's own netlist and parasitics, one mode and corner a session

source flow/common.tcl
source flow/ipe_top/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "build"}]
set out $::env(OUT)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set partitions {u_decoder ipe_decoder u_bank0 ipe_bank u_bank1 ipe_bank u_bank2 ipe_bank u_bank3 ipe_bank}
file mkdir $out
set result [open $out/result.txt w]

proc record {args} {
  puts $::result [join $args]
  flush $::result
}

proc fail {message} {
  puts "FAIL  $message"
  record fail $message
  close $::result
  exit 1
}

# SPEF stitching
# OpenSTA keeps a separate network for each level's part of a net that
# crosses a partition pin and times the driver with one part only, so the wire
# and pins on the far side are lost. These procs join the parts of every such
# net into one D_NET, read last. The D_NET carries the top's net name, because
# OpenSTA ignores one under a partition's hierarchical net name.

# Header fields and boundary nets of one SPEF. A boundary net has a port in a
# partition's file and a partition pin in the top's. Each is a dict of its CONN
# lines, CAP and RES entries and total capacitance, with mapped names expanded.
proc read_boundary_spef {file boundary_instances} {
  set stream [open $file]
  set header {}
  set names {}
  set nets {}
  set section header
  set keep 0
  while {[gets $stream line] >= 0} {
    set tokens [regexp -all -inline {\S+} $line]
    if {![llength $tokens]} continue
    set first [lindex $tokens 0]
    if {[string index $first 0] eq "*" && ![string is digit [string index $first 1]]} {
      switch -- $first {
        *NAME_MAP { set section names; continue }
        *PORTS { set section ports; continue }
        *D_NET {
          set section conn
          set net [unmap_name [lindex $tokens 1] $names]
          set record [dict create conn {} cap {} res {} total [lindex $tokens 2]]
          set keep 0
          continue
        }
        *CONN { continue }
        *CAP - *RES {
          set section [expr {$keep ? [string tolower [string range $first 1 end]] : "skip"}]
          continue
        }
        *END {
          if {$keep} { dict set nets $net $record }
          set section skip
          continue
        }
      }
      if {$section eq "header"} {
        dict set header $first [lrange $tokens 1 end]
        continue
      }
      if {$section eq "conn"} {
        set tokens [lreplace $tokens 1 1 [unmap_name [lindex $tokens 1] $names]]
        dict lappend record conn $tokens
        set pin [lindex $tokens 1]
        if {$first eq "*P" && $boundary_instances eq ""} { set keep 1 }
        if {$first eq "*I" && [lindex [split $pin :] 0] in $boundary_instances} { set keep 1 }
        continue
      }
    }
    switch -- $section {
      names { dict set names $first [lindex $tokens 1] }
      cap - res {
        set nodes {}
        foreach node [lrange $tokens 1 end-1] { lappend nodes [unmap_name $node $names] }
        dict lappend record $section [list $nodes [lindex $tokens end]]
      }
    }
  }
  close $stream
  return [list $header $nets]
}

proc unmap_name {name names} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $name -> index rest] && [dict exists $names $index]} {
    return [dict get $names $index]$rest
  }
  return $name
}

# a partition's node as seen from the top: its ports are the instance's pins
proc top_node {instance node} {
  if {[string first : $node] < 0} { return $instance:$node }
  return $instance/$node
}

proc write_boundary_spef {file header top_nets partition_nets} {
  global partitions
  set stream [open $file w]
  foreach key {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW *DIVIDER *DELIMITER *BUS_DELIMITER
      *T_UNIT *C_UNIT *R_UNIT *L_UNIT} {
    if {[dict exists $header $key]} { puts $stream "$key [join [dict get $header $key]]" }
  }
  set module_of [dict create {*}$partitions]

  # top net and partition port net of every partition pin
  set top_net_of {}
  dict for {net record} $top_nets {
    foreach conn [dict get $record conn] {
      if {[lindex $conn 0] eq "*I"} { dict set top_net_of [lindex $conn 1] $net }
    }
  }
  set port_net_of {}
  dict for {module nets} $partition_nets {
    dict for {net record} $nets {
      foreach conn [dict get $record conn] {
        if {[lindex $conn 0] eq "*P"} { dict set port_net_of $module [lindex $conn 1] $net }
      }
    }
  }

  set done {}
  set merged 0
  foreach start [dict keys $top_nets] {
    if {[dict exists $done $start]} continue

    # parts of one electrical net, across partition ports and back
    set parts {}
    set queue [list [list {} $start]]
    while {[llength $queue]} {
      set queue [lassign $queue part]
      if {$part in $parts} continue
      lappend parts $part
      lassign $part instance net
      if {$instance eq ""} {
        dict set done $net 1
        foreach conn [dict get $top_nets $net conn] {
          lassign [split [lindex $conn 1] :] owner pin
          if {[lindex $conn 0] ne "*I" || ![dict exists $module_of $owner]} continue
          # a port that nothing inside uses has no net there
          set module [dict get $module_of $owner]
          if {[dict exists $port_net_of $module $pin]} {
            lappend queue [list $owner [dict get $port_net_of $module $pin]]
          }
        }
      } else {
        foreach conn [dict get $partition_nets [dict get $module_of $instance] $net conn] {
          set hierarchical_pin $instance:[lindex $conn 1]
          if {[lindex $conn 0] eq "*P" && [dict exists $top_net_of $hierarchical_pin]} {
            lappend queue [list {} [dict get $top_net_of $hierarchical_pin]]
          }
        }
      }
    }
    if {[llength $parts] < 2} continue

    # one D_NET, with the partitions' ports as the instances' pins
    set lines {conn {} cap {} res {}}
    set total 0.0
    foreach part $parts {
      lassign $part instance net
      if {$instance eq ""} {
        set record [dict get $top_nets $net]
      } else {
        set record [dict get $partition_nets [dict get $module_of $instance] $net]
      }
      foreach conn [dict get $record conn] {
        if {$instance eq ""} {
          dict lappend lines conn [join $conn]
        } elseif {[lindex $conn 0] ne "*P"} {
          dict lappend lines conn [join [lreplace $conn 1 1 $instance/[lindex $conn 1]]]
        }
      }
      foreach section {cap res} {
        foreach entry [dict get $record $section] {
          lassign $entry nodes value
          if {$instance ne ""} { set nodes [lmap node $nodes {top_node $instance $node}] }
          dict lappend lines $section "[join $nodes] $value"
        }
      }
      set total [expr {$total + [dict get $record total]}]
    }
    puts $stream "\n*D_NET $start $total\n*CONN\n[join [dict get $lines conn] \n]"
    foreach section {cap res} {
      puts $stream *[string toupper $section]
      set index 0
      foreach line [dict get $lines $section] { puts $stream "[incr index] $line" }
    }
    puts $stream *END
    incr merged
  }
  close $stream
  return $merged
}

# libraries
if {![dict exists $corner_names $corner] || $corner eq "typical"} { fail "unknown corner $corner" }
if {$mode ni {func shift}} { fail "unknown mode $mode" }
if {$clocks ni {propagated ideal}} { fail "unknown clock setting $clocks" }
record mode $mode
record corner $corner
foreach lib [liberty_files [dict get $corner_names $corner]] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_liberty $name]
}

# netlists
# The top is read first, so a partition's own netlist replaces any empty
# module of the same name that the top's netlist carries.
foreach level {ipe_top ipe_decoder ipe_bank} {
  set netlist $input/$level/6_final.v
  if {![file exists $netlist]} { fail "no netlist $netlist" }
  read_verilog $netlist
}
# Physical-only cells such as taps have no Liberty view and become empty
# black boxes, which are checked below instead of warned about one by one.
suppress_msg 199
if {[catch {link_design ipe_top} linked] || !$linked} { fail "the netlists do not link under ipe_top" }

set black_boxes {}
foreach leaf [sta::network_leaf_instances] {
  if {[$leaf liberty_cell] ne "NULL"} continue
  set cell_name [[$leaf cell] name]
  if {[llength [get_pins -quiet -of_objects $leaf]]} {
    fail "[get_full_name $leaf] of $cell_name has no Liberty view or netlist"
  }
  dict incr black_boxes $cell_name
}
dict for {cell_name count} $black_boxes {
  record unconnected $cell_name $count
}

foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} { fail "no instance $instance in the top netlist" }
  if {[get_property $cell ref_name] ne $module} { fail "$instance is of [get_property $cell ref_name], not $module" }
  set children [llength [get_cells -quiet $instance/*]]
  if {![get_property $cell is_hierarchical] || $children == 0} {
    fail "$instance is not linked to a gate netlist of $module"
  }
  record linked $instance $module $children
}

# parasitics
set input_spefs [dict create ipe_top $input/ipe_top/6_final.spef]
foreach {instance module} $partitions {
  dict set input_spefs $module $input/$module/6_final.spef
}
set missing {}
dict for {level file} $input_spefs {
  if {![file exists $file]} { lappend missing $file }
}
if {$estimate} {
  puts "WARNING: ESTIMATE is set, so no parasitics are read and wires are timed as pin loads only. This is not sign-off timing."
  record parasitics none
} elseif {[llength $missing]} {
  fail "missing SPEF [join $missing {, }], and flat sign-off timing needs the parasitics of every level (ESTIMATE=1 times without them as an estimate)"
} else {
  set instances [dict keys [dict create {*}$partitions]]
  lassign [read_boundary_spef [dict get $input_spefs ipe_top] $instances] header top_nets
  set partition_nets {}
  foreach module [lsort -unique [dict values [dict create {*}$partitions]]] {
    lassign [read_boundary_spef [dict get $input_spefs $module] {}] partition_header nets
    foreach key {*DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT} {
      if {[dict get $partition_header $key] ne [dict get $header $key]} {
        fail "$key of [dict get $input_spefs $module] differs from the top's"
      }
    }
    dict set partition_nets $module $nets
  }
  if {[catch {write_boundary_spef $out/boundary.spef $header $top_nets $partition_nets} merged]} {
    fail "boundary nets: $merged"
  }
  record boundary_nets $merged

  read_spef [dict get $input_spefs ipe_top]
  foreach {instance module} $partitions {
    read_spef -path $instance [dict get $input_spefs $module]
  }
  read_spef $out/boundary.spef
  record parasitics spef
}

# constraints
# Ideal clocks serve only to estimate a netlist that has no clock tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {read_sdc constraints/ipe_top.$mode.sdc} message]} { fail "constraints: $message" }
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "WARNING: CLOCKS=ideal, so clock latency and skew are left out."
}
record clocks $clocks

# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate,
# so the gated flops would go untimed in shift. The enable is held at the scan
# flops' SE pins instead, which selects the same shift paths, and the clock
# gates' SE input is left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  record scan_enable "held at the scan flops"
}
# The SDC sets port loads after the parasitics were read, and OpenSTA times a
# later load wrongly until the SPEF is read again.
if {!$estimate} {
  read_spef [dict get $input_spefs ipe_top]
  read_spef $out/boundary.spef
}
foreach name [array names ::clock_arrival::chosen] {
  record reference {*}[split $name ,]
}

# annotation, counted by the level of each driver
if {!$estimate} {
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set stream [open $out/annotation.rpt]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no driver counts in $out/annotation.rpt"
  }
  # An output that drives nothing (a spare gate, a tree's dummy load) has no
  # wire to annotate and is counted apart.
  set counts [dict create ipe_top 0 {*}[join [lmap {instance module} $partitions {list $instance 0}]]]
  set listed 0
  set dangling 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL" || $net eq "" || ![llength [get_pins -quiet -of_objects $net -filter {direction == input}]]} {
        incr dangling
        continue
      }
    }
    set owner [lindex [split $name /] 0]
    dict incr counts [expr {[dict exists $counts $owner] ? $owner : "ipe_top"}]
  }
  if {$listed != $unannotated + $partial} {
    fail "the driver list in $out/annotation.rpt does not add up to its counts"
  }
  record dangling_drivers $dangling
  dict for {level count} $counts {
    record unannotated $level $count
  }
}

# slack
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  if {abs($worst) > 1e-3} { fail "no $check path is timed" }
  record ${check}_wns_ps [format %.1f [expr {$worst * 1e12}]]
  record ${check}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]]
  set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  record ${check}_path [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  report_checks -path_delay $min_max -format full_clock_expanded -group_path_count 3 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# endpoints and register clock pins that no check reaches
check_setup -verbose -no_clock -unconstrained_endpoints > $out/untimed.rpt
set stream [open $out/untimed.rpt]
set untimed 0
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string is space [string index $line 0]]} continue
  if {![regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} { fail "unparsed line in $out/untimed.rpt: $line" }
  incr untimed $count
}
close $stream
record untimed $untimed
record done
close $result
