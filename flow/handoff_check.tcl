# Read-back of hand-off views in a fresh OpenSTA session, with nothing sourced

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# A constraint that matches nothing is only a warning, so a read fails on
# any message, not on errors alone.
proc read_clean {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} { fail "$label: $result" }
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $messages] == 1} { fail "$label: [lindex $messages 0]" }
  if {[llength $messages] > 1} { fail "$label: [lindex $messages 0], and [expr {[llength $messages] - 1}] more" }
}

# A partition's view has a library for each corner (ipe_bank_slow,
# ipe_bank_fast), and the hand-off names its cell in any library: a line
# read back at one corner names that corner's library, and counts the same.
proc constraint_lines {file} {
  set stream [open $file]
  set text [regsub -all {\\\n\s*} [read $stream] { }]
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regsub -all {get_lib_cells \{ipe_(bank|decoder)_(slow|typical|fast)/} $line "get_lib_cells \{*/" line
    lappend lines $line
  }
  close $stream
  return [lsort -unique $lines]
}

proc read_arcs {file} {
  set stream [open $file]
  set arcs {}
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 4} { dict set arcs [lrange $line 0 2] [lindex $line 3] }
  }
  close $stream
  return $arcs
}

switch $::env(CHECK) {
  sdc {
    set sdc_file $::env(SDC)
    set written [constraint_lines $sdc_file]
    foreach line $written {
      if {[regexp {^source\s} $line]} { fail "$sdc_file sources a file: $line" }
    }
    if {![llength [lsearch -all -glob $written create_clock*]]} { fail "$sdc_file creates no clock" }

    foreach lib $::env(LIBERTY) {
      read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(BLOCK)
    read_clean "read_sdc $sdc_file" [list read_sdc $sdc_file]

    # Each constraint must come back as it was written. Duplicates are
    # dropped first: the writer repeats a derate once for each corner that
    # loaded the same macro library.
    set again $::env(WORK)/[file tail $sdc_file].again
    write_sdc -no_timestamp $again
    set read [constraint_lines $again]
    set lost {}
    foreach line $written {
      if {$line ni $read} { lappend lost $line }
    }
    set added {}
    foreach line $read {
      if {$line ni $written} { lappend added $line }
    }
    if {[llength $lost] || [llength $added]} {
      fail "$sdc_file reads back with [llength $lost] constraints lost and [llength $added] added, such as [lindex [concat $lost $added] 0]"
    }
    puts "$sdc_file reads back whole: [llength $written] constraints, [llength [all_clocks]] clocks"
  }

  liberty {
    set lib_file $::env(LIBERTY)
    read_clean "read_liberty $lib_file" [list read_liberty $lib_file]
    set block $::env(BLOCK)
    set cell [lindex [get_lib_cells -quiet */$block] 0]
    if {$cell eq ""} { fail "$lib_file has no cell $block" }

    # ports of the model, buses whole
    set ports {}
    set iter [$cell liberty_port_iterator]
    while {[$iter has_next]} {
      set port [$iter next]
      if {[$port is_bus_bit] || [$port is_bundle_member]} continue
      set name [$port name]
      set range ""
      if {[$port is_bus]} { regexp {^(.*)(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> name range }
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output}} { fail "$lib_file: port $name is $direction" }
      lappend ports [list $name $direction $range]
    }
    $iter finish
    set clocks {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {[$arc_set role] eq "Reg Clk to Q" && [$from name] ni $clocks} { lappend clocks [$from name] }
    }
    if {![llength $clocks]} { fail "$lib_file has no clock-to-output arc" }

    # one instance of the model, every port to a port of the same name
    set probe $::env(WORK)/probe_[file rootname [file tail $lib_file]].v
    set stream [open $probe w]
    puts $stream "module handoff_probe ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
      lassign $port name direction range
      puts $stream "  $direction $range $name;"
    }
    puts $stream "  $block u_block ([join [lmap port $ports {format {.%1$s(%1$s)} [lindex $port 0]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $probe
    link_design handoff_probe

    # Clock-to-output delay of each output at the constraints' 4 fF, from an
    # ideal clock edge.
    foreach clock $clocks {
      create_clock -name $clock -period 1000 [get_ports $clock]
    }
    set_load 4 [all_outputs]
    set arcs [open $::env(ARCS) w]
    set count 0
    foreach clock $clocks {
      set clock_pin [get_pins u_block/$clock]
      foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == output"] {
        set worst {}
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
          foreach arc [$edge timing_arcs] {
            set delay [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
            set output_edge [$arc to_edge_name]
            if {![dict exists $worst $output_edge] || $delay > [dict get $worst $output_edge]} {
              dict set worst $output_edge $delay
            }
          }
        }
        dict for {output_edge delay} $worst {
          puts $arcs [list $clock [get_name [$pin port]] $output_edge [format %.2f [expr {$delay * 1e12}]]]
          incr count
        }
      }
    }
    close $arcs
    if {!$count} { fail "$lib_file: no clock-to-output delay found" }
    puts "$lib_file reads clean: [llength $ports] ports, clocks $clocks, $count clock-to-output arcs"
  }

  corners {
    # Each arc must be slower at SS than at TT, and at TT than at FF. A model
    # written with several corners loaded fails here, with one delay at all.
    set corners {}
    foreach {corner file} $::env(ARCS) {
      dict set corners $corner [read_arcs $file]
    }
    lassign [dict keys $corners] slow typical fast
    set keys [lsort [dict keys [dict get $corners $slow]]]
    if {![llength $keys]} { fail "no arcs at $slow" }
    foreach corner [list $typical $fast] {
      if {[lsort [dict keys [dict get $corners $corner]]] ne $keys} { fail "the arcs at $corner are not those at $slow" }
    }
    set disordered {}
    set lowest 1.0
    set highest 0.0
    puts [format "%-10s %-24s %-5s %9s %9s %9s" clock output edge $slow $typical $fast]
    foreach key $keys {
      set values [lmap corner [list $slow $typical $fast] {dict get $corners $corner $key}]
      lassign $values slow_delay typical_delay fast_delay
      if {!($slow_delay > $typical_delay && $typical_delay > $fast_delay)} { lappend disordered $key }
      set ratio [expr {$fast_delay / $slow_delay}]
      set lowest [expr {min($lowest, $ratio)}]
      set highest [expr {max($highest, $ratio)}]
      puts [format "%-10s %-24s %-5s %9.2f %9.2f %9.2f" {*}$key {*}$values]
    }
    puts [format "%d arcs, %s over %s from %.3f to %.3f" [llength $keys] $fast $slow $lowest $highest]
    if {[llength $disordered]} {
      fail "[llength $disordered] of [llength $keys] arcs are not slower at $slow than at $typical and at $typical than at $fast, such as [lindex $disordered 0]"
    }
    puts "every arc is slower at $slow than at $typical and at $typical than at $fast"
  }

  default {
    fail "unknown check $::env(CHECK)"
  }
}
