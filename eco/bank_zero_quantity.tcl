# Revision B: zero-quantity suppression, in spare cells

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

# flop output and its polarity
proc eco_flop_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} { error "eco: [$inst getName] has [llength $outputs] connected outputs" }
  set iterm [lindex $outputs 0]
  switch -- [[$iterm getMTerm] getName] {
    Q { return [list [$iterm getNet] 0] }
    QN { return [list [$iterm getNet] 1] }
    default { error "eco: [$inst getName] drives [[$iterm getMTerm] getName], neither Q nor QN" }
  }
}

# lanes and their clusters
set cluster_name [lindex $spare_clusters 0]
if {$cluster_name ne "lane"} { error "eco: the bank's first spare cluster is $cluster_name, not lane" }
set registers [eco_registers {^g_lane\[[0-9]+\]\.u_lane\.(result_publish|sum_qty\[[0-9]+\])$}]
set lanes {}
foreach name [dict keys $registers] {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.result_publish$} $name -> lane]} { lappend lanes $lane }
}
if {![llength $lanes]} { error "eco: no result_publish register in [$block getName]" }

foreach lane [lsort -integer $lanes] {
  set prefix "g_lane\[$lane\].u_lane."
  set cluster $cluster_name$lane
  set publish [dict get $registers ${prefix}result_publish]
  if {[llength $publish] != 1} { error "eco: ${prefix}result_publish is [llength $publish] flops" }

  # quantity bits and polarity
  set polarities {}
  set sources {}
  for {set bit 0} {$bit < 24} {incr bit} {
    set name ${prefix}sum_qty\[$bit\]
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
      error "eco: no single flop for $name"
    }
    set flop [dict get $registers $name]
    lassign [eco_flop_output $flop] net inverted
    dict set polarities $inverted 1
    lappend sources [list $flop $net]
  }
  if {[dict exists $registers ${prefix}sum_qty\[24\]]} { error "eco: ${prefix}sum_qty is wider than 24 bits" }
  if {[dict size $polarities] != 1} { error "eco: lane $lane mixes Q and QN outputs on sum_qty" }

  # A bit that reads 1 on QN is zero, so QN outputs take NAND groups, each low
  # when its bits are all zero, and a NOR of the groups gives the zero flag.
  # Q outputs take NOR groups and a NAND of them.
  set inverted [dict keys $polarities]
  set group_gate [expr {$inverted ? "NAND" : "NOR"}]
  set join_gate [expr {$inverted ? "NOR" : "NAND"}]
  set groups [expr {int(ceil(24 / 5.0))}]
  set flags {}
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set size [expr {(24 - $first) / ($groups - $group)}]
    set members [lrange $sources $first [expr {$first + $size - 1}]]
    set flops [lmap member $members {lindex $member 0}]
    set gate [eco_take $cluster ${group_gate}${size}x* $flops \
      "sum_qty\[[expr {$first + $size - 1}]:$first\] $group_gate"]
    set flag [eco_net eco_lane${lane}_sum_qty_group$group]
    foreach member $members pin {A B C D E} {
      if {$member ne ""} { eco_connect $gate $pin [lindex $member 1] }
    }
    eco_connect $gate Y $flag
    lappend flags $flag
    incr first $size
  }

  # zero and nonzero flags
  set join [eco_take $cluster ${join_gate}${groups}x* [list $publish] "sum_qty zero $join_gate"]
  foreach flag $flags pin {A B C D E} {
    if {$flag ne ""} { eco_connect $join $pin $flag }
  }
  if {$inverted} {
    set zero [eco_net eco_lane${lane}_sum_qty_zero]
    eco_connect $join Y $zero
    set invert [eco_take $cluster INVx* [list $publish] "sum_qty nonzero INV"]
    set nonzero [eco_net eco_lane${lane}_sum_qty_nonzero]
    eco_connect $invert A $zero
    eco_connect $invert Y $nonzero
  } else {
    set nonzero [eco_net eco_lane${lane}_sum_qty_nonzero]
    eco_connect $join Y $nonzero
  }

  # The AND lands on the price-fit path, so its gate is the one next to the
  # flop. AO22 with B1 and B2 left on the tie net is a 2-input AND.
  set publish_d [[$publish findITerm D] getNet]
  if {$publish_d eq "NULL"} { error "eco: ${prefix}result_publish has no D net" }
  set gate [eco_take $cluster AO22x* [list $publish] "result_publish D AND"]
  set gated [eco_net eco_lane${lane}_result_publish_d]
  eco_connect $gate A1 $publish_d
  eco_connect $gate A2 $nonzero
  eco_connect $gate Y $gated
  eco_connect $publish D $gated
}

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
