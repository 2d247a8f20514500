# Revision B: RESULT_WAIT in STATUS bit 1, in spare cells

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set eco_taken {}
set eco_rows {}
unset -nocomplain eco_clusters

# flops by register name
proc eco_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if {[regexp -- $pattern $name]} { dict lappend found $name $inst }
  }
  return $found
}

proc eco_register {registers name} {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single flop for $name"
  }
  return [dict get $registers $name]
}

proc eco_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco_changed {net} {
  if {[$net getName] ni $::eco_nets} { lappend ::eco_nets [$net getName] }
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists already" }
  eco_changed $net
  return $net
}

# Spares and their tie nets are dont_touch, which the database enforces on
# connections too, so the flag is lifted for the edit and put back.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_changed $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  eco_changed $net
}

# spare still on its ties
proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# spares of a named cluster
proc eco_cluster {cluster} {
  global eco_clusters
  if {![info exists eco_clusters($cluster)]} {
    set eco_clusters($cluster) {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^spare_${cluster}_\\d+\$" [$inst getName]]} { lappend eco_clusters($cluster) $inst }
    }
    if {![llength $eco_clusters($cluster)]} { error "eco: no spare cluster $cluster" }
  }
  return $eco_clusters($cluster)
}

# nearest free spare of a kind
proc eco_take {cluster cell anchors role} {
  global eco_taken eco_rows unit
  lassign [eco_centre $anchors] x y
  set best ""
  foreach inst [eco_cluster $cluster] {
    if {![string match $cell [[$inst getMaster] getName]] || $inst in $eco_taken || ![eco_free $inst]} continue
    lassign [eco_centre [list $inst]] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free $cell in spare cluster $cluster for $role" }
  lappend eco_taken $best
  lappend eco_rows [list [$best getName] [[$best getMaster] getName] $role [format %.1f [expr {$best_distance / $unit}]]]
  return $best
}

# QN net of a flop
proc eco_inverted_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName] has no QN net" }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "QN"} {
      error "eco: [$inst getName] drives [[$pin getMTerm] getName] besides QN"
    }
  }
  return [$iterm getNet]
}

# copies of a net through buffers
proc eco_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {([$pin isInputSignal] || [$pin isOutputSignal]) && $other ne "NULL" && $other ni $copies} {
          lappend copies $other
        }
      }
    }
  }
  return $copies
}

# net nearest the cells
proc eco_nearest {nets anchors} {
  lassign [eco_centre $anchors] x y
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [eco_centre [list [$iterm getInst]]] pin_x pin_y
      set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# flops and ports feeding a net
proc eco_starts {net} {
  global eco_start_memo
  if {[info exists eco_start_memo($net)]} { return $eco_start_memo($net) }
  set eco_start_memo($net) {}
  set starts {}
  set driver [eco_driver $net]
  if {$driver eq ""} {
    set starts [list port]
  } elseif {[[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
    set starts [list [$driver getInst]]
  } else {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set starts [lsort -unique [concat $starts [eco_starts [$iterm getNet]]]]
      }
    }
  }
  set eco_start_memo($net) $starts
  return $starts
}

proc eco_timing_pin {iterm} {
  set pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pins] != 1} { error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pins
}

# A connection longer than a spare buffer's reach takes one: on r27's top
# the wires from the wait flop and from access_wdata[1]'s copy ran up to
# 160 um to the status cluster unbuffered, and read 0.370 ns of slew at
# spare_status_9/A1 against 0.32 ns. The repeater is the free spare buffer,
# from any cluster, nearest the wire's source end, so that the buffer drives
# the long wire. On r29's top a repeater at the wire's middle took a grid
# spare in the channel between the bank rows, and the route of the changed
# nets did not converge there (22, 16, 32, 35 and 37 violations in its
# rounds); from the source end it converged in 15 rounds.
set eco_max_wire 60.0
# One spare buffer drives at most eco_max_reach um: on r34's top the source
# repeater (a BUFx2 beside the wait flop) drove 185.2 um to spare_status_8/A1,
# which read 0.449 ns of slew at SS against 0.32 ns; r32's 164.6 um from one
# BUFx2 passed. A longer wire is cut into equal parts, each driven by the
# free spare buffer nearest its start on the straight line to the load.
set eco_max_reach 120.0
set eco_repeaters 0
proc eco_take_near {cell x y role} {
  global eco_taken eco_rows unit
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $cell [[$inst getMaster] getName]]} continue
    if {$inst in $eco_taken || ![eco_free $inst]} continue
    lassign [eco_centre [list $inst]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free $cell spare for $role" }
  lappend eco_taken $best
  lappend eco_rows [list [$best getName] [[$best getMaster] getName] $role [format %.1f [expr {$best_distance / $unit}]]]
  return $best
}

proc eco_connect_far {inst pin net role} {
  global unit eco_max_wire eco_max_reach eco_repeaters
  lassign [eco_centre [list $inst]] x y
  set near ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [eco_centre [list [$iterm getInst]]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$near eq "" || $distance < $near} {
      set near $distance
      set from_x $pin_x
      set from_y $pin_y
    }
  }
  if {$near eq "" || $near / $unit <= $eco_max_wire} {
    eco_connect $inst $pin $net
    return
  }
  set parts [expr {int(ceil($near / $unit / $eco_max_reach))}]
  set names {}
  for {set part 0} {$part < $parts} {incr part} {
    set point_x [expr {$from_x + ($x - $from_x) * $part / double($parts)}]
    set point_y [expr {$from_y + ($y - $from_y) * $part / double($parts)}]
    set buffer [eco_take_near BUFx2* $point_x $point_y "$role repeater [expr {$part + 1}] of $parts"]
    set far [eco_net eco_repeater_[incr eco_repeaters]]
    eco_connect $buffer A $net
    eco_connect $buffer Y $far
    set net $far
    lappend names [$buffer getName]
  }
  eco_connect $inst $pin $net
  puts [format "eco: %s/%s is %.1f um from its net, repeated by %s" [$inst getName] $pin [expr {$near / $unit}] [join $names ", "]]
}

# registers
set cluster_names [lmap {name pattern mix} $spare_clusters {set name}]
foreach name {status result} {
  if {$name ni $cluster_names} { error "eco: no spare cluster $name in [$block getName]" }
}
set registers [eco_registers {^(u_registers\.(stall_seen|status_write)|u_result_merge\.result_valid|u_reset\.top_rst_n|u_register_port\.(access_addr\[[0-9]+\]|access_wdata\[1\]|read_data\[1\]|core_state\[[0-9]+\]))$}]
set stall_seen [eco_register $registers u_registers.stall_seen]
set status_write [eco_register $registers u_registers.status_write]
set result_valid [eco_register $registers u_result_merge.result_valid]
set top_reset [eco_register $registers u_reset.top_rst_n]
set write_data [eco_register $registers u_register_port.access_wdata\[1\]]
set read_data [eco_register $registers u_register_port.read_data\[1\]]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [eco_register $registers u_register_port.access_addr\[$bit\]]
}
set states {}
dict for {name flops} $registers {
  if {[string match u_register_port.core_state* $name]} { lappend states {*}$flops }
}

# Wait term, registered beside the result register. The paths from res_ready
# have no slack, so the term taps the result register's load enable,
# ~result_valid | res_ready, whose OR drives harder than the port's hold
# buffers. Case analysis of result_valid and res_ready finds it among the
# gates that res_ready feeds and the inverters that they feed: r38's
# netlist forms it as the inverse of a NOR of the two.
set ready_port [$block findBTerm res_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} { error "eco: no port res_ready" }
set candidates {}
foreach copy [eco_copies [$ready_port getNet]] {
  foreach iterm [$copy getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [regexp {^(BUF|HB)} [$master getName]]} continue
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend candidates [$pin getNet] }
    }
  }
}
foreach net $candidates {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} continue
    set inverted [[$inst findITerm Y] getNet]
    if {$inverted ne "NULL" && $inverted ni $candidates} { lappend candidates $inverted }
  }
}
set valid_pin [eco_timing_pin [$result_valid findITerm QN]]
set ready_pin [get_ports res_ready]
set enables {}
suppress_message STA 1521
foreach net $candidates {
  set output [eco_timing_pin [eco_driver $net]]
  set match 1
  foreach {valid_n ready} {0 0 0 1 1 0 1 1} {
    set_case_analysis $valid_n $valid_pin
    set_case_analysis $ready $ready_pin
    if {[sta::pin_sim_logic_value $output] != ($valid_n | $ready)} { set match 0 }
    unset_case_analysis $valid_pin
    unset_case_analysis $ready_pin
  }
  if {$match} { lappend enables $net }
}
unsuppress_message STA 1521
if {![llength $enables]} { error "eco: no load enable of the result register among the gates on res_ready" }

set wait_flop [eco_take result SDFH* [list $result_valid] "result_wait flop"]
set gate [eco_take result NOR2x* [list $result_valid] "result_wait D NOR"]
set wait_d [eco_net eco_result_wait_d]
eco_connect_far $gate A [eco_nearest $enables [list $gate]] "result_wait D A"
eco_connect $gate B [eco_nearest [eco_copies [eco_inverted_output $top_reset]] [list $gate]]
eco_connect $gate Y $wait_d
eco_connect $wait_flop D $wait_d
set wait_n [eco_inverted_output $wait_flop]

# RESULT_WAIT flag, set over clear
set flag_flop [eco_take status SDFH* [list $stall_seen] "wait_seen flop"]
set flag_n [eco_inverted_output $flag_flop]
set gate [eco_take status NOR2x* [list $stall_seen] "wait_seen clear NOR"]
set clear [eco_net eco_wait_seen_clear]
eco_connect_far $gate A [eco_inverted_output $status_write] "wait_seen clear A"
eco_connect_far $gate B [eco_nearest [eco_copies [eco_inverted_output $write_data]] [list $gate]] "wait_seen clear B"
eco_connect $gate Y $clear
set gate [eco_take status NOR2x* [list $stall_seen] "wait_seen keep NOR"]
set keep [eco_net eco_wait_seen_keep]
eco_connect $gate A $flag_n
eco_connect $gate B $clear
eco_connect $gate Y $keep
set gate [eco_take status INVx* [list $stall_seen] "wait_seen keep INV"]
set keep_n [eco_net eco_wait_seen_keep_n]
eco_connect $gate A $keep
eco_connect $gate Y $keep_n
set gate [eco_take status AOI21x* [list $stall_seen] "wait_seen D AOI21"]
set flag_d [eco_net eco_wait_seen_d]
eco_connect_far $gate A1 $wait_n "wait_seen D A1"
eco_connect $gate A2 $keep_n
eco_connect $gate B [eco_nearest [eco_copies [eco_inverted_output $top_reset]] [list $gate]]
eco_connect $gate Y $flag_d
eco_connect $flag_flop D $flag_d

# Revision A has no STATUS read select, but its read mux gates every top
# register with one term of access_addr[15:3] and the port's state. That term
# is the net of read_data[1]'s D cone fed by those flops alone, and case
# analysis checks that any of the 13 address bits set forces it low. The low
# bits, access_addr[2:0] == 1, are decoded in spares.
unset -nocomplain eco_start_memo
set read_d [[$read_data findITerm D] getNet]
if {$read_d eq "NULL"} { error "eco: read_data\[1\] has no D net" }
eco_starts $read_d
set high_address [lsort [lrange $address 3 end]]
set hits {}
foreach net [array names eco_start_memo] {
  set count 0
  set foreign 0
  foreach inst $eco_start_memo($net) {
    if {$inst in $high_address} {
      incr count
    } elseif {$inst ni $states} {
      incr foreign
    }
  }
  if {$count != 13 || $foreign} continue
  set driver_pin [eco_timing_pin [eco_driver $net]]
  if {[sta::pin_sim_logic_value $driver_pin] ne "X"} continue
  set low 1
  foreach flop $high_address {
    set case_pin [eco_timing_pin [$flop findITerm QN]]
    set_case_analysis 0 $case_pin
    if {[sta::pin_sim_logic_value $driver_pin] ne "0"} { set low 0 }
    unset_case_analysis $case_pin
  }
  if {$low} { lappend hits $net }
}
# Buffered copies of one term read the same: in r38's top the term
# (_04899_) and two buffers' copies of it (net2616, net6356) all did. The
# term is the one copy that a logic gate drives.
if {[llength $hits] > 1} {
  set roots {}
  foreach net $hits {
    if {![regexp {^(BUF|HB)} [[[[eco_driver $net] getInst] getMaster] getName]]} { lappend roots $net }
  }
  if {[llength $roots] == 1} {
    set copies [eco_copies [lindex $roots 0]]
    set same 1
    foreach net $hits {
      if {$net ni $copies} { set same 0 }
    }
    if {$same} { set hits $roots }
  }
}
if {[llength $hits] != 1} {
  error "eco: [llength $hits] register-hit terms in read_data\[1\]'s D cone: [lmap net $hits {$net getName}]"
}
set hit [lindex $hits 0]

# The partitions' read data reaches read_data[1]'s D gate late, so the flag
# joins the gate's input from the top registers' read mux instead. Case
# analysis finds that input: with address 1 and the hit term high, D must
# follow it, directly or inverted, and its cone must hold no partition or
# port. An inverting read gate, such as r38's OAI21, takes the top
# registers' bit 1 active low. The read gate is the first cell back from D
# that is not a buffer: r35's placement put a buffer (place2366) between the
# gate and D.
set read_driver [eco_driver $read_d]
for {set depth 0} {$read_driver ne "" && $depth < 8} {incr depth} {
  if {![regexp {^(BUF|HB)} [[[$read_driver getInst] getMaster] getName]]} break
  set buffer_in [[[$read_driver getInst] findITerm A] getNet]
  if {$buffer_in eq "NULL"} { error "eco: buffer [[$read_driver getInst] getName] before read_data\[1\] has no input net" }
  set read_driver [eco_driver $buffer_in]
}
if {$read_driver eq "" || [regexp {^(BUF|HB)} [[[$read_driver getInst] getMaster] getName]]} {
  error "eco: no read gate within 8 buffers of read_data\[1\]'s D"
}
set read_gate [$read_driver getInst]
set read_pin [eco_timing_pin $read_driver]
set cases [list [eco_timing_pin [eco_driver $hit]] 1]
foreach flop $address {
  lappend cases [eco_timing_pin [$flop findITerm QN]] [expr {$flop ne [lindex $address 0]}]
}
suppress_message STA 1521
foreach {pin value} $cases {
  set_case_analysis $value $pin
}
set muxes {}
foreach iterm [$read_gate getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [eco_driver $net] eq ""} continue
  set source [eco_timing_pin [eco_driver $net]]
  if {$source in $cases} continue
  set readings {}
  foreach value {0 1} {
    set_case_analysis $value $source
    lappend readings [sta::pin_sim_logic_value $read_pin]
    unset_case_analysis $source
  }
  set top 1
  foreach origin [eco_starts $net] {
    if {$origin eq "port" || [[$origin getMaster] isBlock]} { set top 0 }
  }
  if {$readings in {{0 1} {1 0}} && $top} {
    lappend muxes [list $iterm [expr {$readings eq {1 0}}] [sta::pin_sim_logic_value $source]]
  }
}
foreach {pin value} $cases {
  unset_case_analysis $pin
}
unsuppress_message STA 1521
if {[llength $muxes] != 1} {
  error "eco: [llength $muxes] read mux inputs on [$read_gate getName] that a STATUS read passes to D"
}
lassign [lindex $muxes 0] mux_pin mux_inverted mux_status
set mux [$mux_pin getNet]

# The merge below needs the mux input idle on a STATUS read, where revision
# A reads bit 1 as 0.
if {$mux_status ne $mux_inverted} {
  error "eco: read mux input [$read_gate getName]/[[$mux_pin getMTerm] getName] reads $mux_status on a STATUS read"
}

# STATUS bit 1 read
set gate [eco_take status NOR2x* [list $stall_seen] "read a0 and flag NOR"]
set low_wait [eco_net eco_status_read_a0_wait]
eco_connect $gate A [eco_nearest [eco_copies [eco_inverted_output [lindex $address 0]]] [list $gate]]
eco_connect $gate B $flag_n
eco_connect $gate Y $low_wait
set gate [eco_take status NAND2x* [list $stall_seen] "read a1 or a2 NAND"]
set other_address [eco_net eco_status_read_a1_a2]
eco_connect $gate A [eco_nearest [eco_copies [eco_inverted_output [lindex $address 1]]] [list $gate]]
eco_connect $gate B [eco_nearest [eco_copies [eco_inverted_output [lindex $address 2]]] [list $gate]]
eco_connect $gate Y $other_address
set gate [eco_take status NAND2x* [list $stall_seen] "read hit NAND"]
set hit_wait_n [eco_net eco_status_read_hit_wait_n]
eco_connect_far $gate A [eco_nearest [eco_copies $hit] [list $gate]] "read hit A"
eco_connect $gate B $low_wait
eco_connect $gate Y $hit_wait_n

# Both products share the mux input. Active high, the AOI22 on the inverted
# input is an OR of the mux and the read of the flag; active low, the AO22
# is an AND of the mux and that read's inverse.
set mux_new [eco_net eco_status_read_mux1]
if {$mux_inverted} {
  set gate [eco_take status AO22x* [list $stall_seen] "read mux bit 1 AO22"]
  eco_connect_far $gate A1 $mux "read mux bit 1 AO22 A1"
  eco_connect $gate B1 [[$gate findITerm A1] getNet]
} else {
  set inverter [eco_take status INVx* [list $stall_seen] "read mux bit 1 INV"]
  set mux_n [eco_net eco_status_read_mux1_n]
  eco_connect_far $inverter A $mux "read mux bit 1 INV A"
  eco_connect $inverter Y $mux_n
  set gate [eco_take status AOI22x* [list $stall_seen] "read mux bit 1 AOI22"]
  eco_connect $gate A1 $mux_n
  eco_connect $gate B1 $mux_n
}
eco_connect $gate A2 $other_address
eco_connect $gate B2 $hit_wait_n
eco_connect $gate Y $mux_new
eco_connect_far $read_gate [[$mux_pin getMTerm] getName] $mux_new "read mux bit 1"

# spares taken
set table [format "%-16s %-22s %-28s %s\n" instance cell role distance_um]
foreach row $eco_rows {
  append table [format "%-16s %-22s %-28s %s\n" {*}$row]
}
if {[info exists ::eco_spares_report]} {
  set sink [open $::eco_spares_report w]
  puts -nonewline $sink $table
  close $sink
} else {
  puts -nonewline $table
}
