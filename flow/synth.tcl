# Synthesis of one level, in Yosys

yosys -import
source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set out build/$block_name

# libraries and macros as black boxes
set libs [liberty_files SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $name]
}

# elaboration
set blackbox_args {}
foreach name $blackboxes {
  lappend blackbox_args --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --top $block_name {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $block_name

# Registers marked keep are duplicates on purpose: keep their flops from merging.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i
foreach name $blackboxes {
  blackbox $name
}

# generic synthesis, flat
synth -flatten -top $block_name -run :fine
synth -top $block_name -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates for wide enables
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width

# flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# results
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
tee -o $out/reports/synth_check.txt check
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v

# Black-box instances carry the partitions' local parameters, which the
# netlist readers downstream refuse, so the netlist is written without them.
if {[llength $blackboxes]} {
  set stream [open $out/1_synth.v]
  set text [read $stream]
  close $stream
  set names [join $blackboxes |]
  regsub -all "(\n\\s*(?:$names)) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $text {\1} text
  set stream [open $out/1_synth.v w]
  puts -nonewline $stream $text
  close $stream
}
