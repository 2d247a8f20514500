# Scan chains of a placed level: traced lengths and a netlist to flush

source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set break_chain [expr {[info exists ::env(BREAK)] && $::env(BREAK)}]
read_db build/$block_name/$stage.odb

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Scan loads of a net: scan flop SI pins and scan_out ports, reached through
# buffers and inverters. Each is {kind object inversions}.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $loads
}

# walk each chain from its scan_in port
set indexes [concat {*}[dict values $scan_chains]]
set on_chain {}
set orders {}
set lengths [open $out/chains.txt w]
foreach index $indexes {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set inversions 0
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      fail "chain $index has [llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends at [$object getName]"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "chain $index meets [$object getName] a second time"
      break
    }
    dict set on_chain [$object getName] $index
    lappend order $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  dict set orders $index $order
  puts $lengths "$index [llength $order] [expr {$inversions % 2}]"
  puts [format "chain %2d  %5d flops  %s" $index [llength $order] [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
close $lengths

# every scan flop on one chain
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}
puts "scan flops $flops, on chains [dict size $on_chain]"

# The bad input takes the SI of a flop in the middle of the first chain from
# the net ahead of its predecessor, so that the chain skips one flop.
if {$break_chain} {
  set order [dict get $orders [lindex $indexes 0]]
  set middle [expr {[llength $order] / 2}]
  set skipped [lindex $order [expr {$middle - 1}]]
  set flop [lindex $order $middle]
  set shift_in [$flop findITerm SI]
  $shift_in disconnect
  $shift_in connect [[$skipped findITerm SI] getNet]
  puts "bad input: chain [lindex $indexes 0] skips [$skipped getName]"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$block_name.v

if {$failures > 0} {
  puts "trace failures $failures"
  exit 1
}
