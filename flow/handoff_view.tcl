# Hand-off views of a level from its final database

source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set source_dir $::env(SOURCE)
set out $::env(OUT)
set work $::env(WORK)
file mkdir $out $work

# partition Liberty of each corner, from the partitions' own hand-off sets
set partition_libs {}
dict for {name dir} $::env(PARTITIONS) {
  foreach corner {slow typical fast} {
    dict lappend partition_libs $corner $dir/${name}_$corner.lib
  }
}

switch $::env(VIEW) {
  liberty {
    # One corner a session: with the slow and fast corners both loaded, the
    # model of each gets the slow clock-to-output delays and hides hold misses.
    set corner $::env(CORNER)
    foreach lib [liberty_files [dict get $corner_names $corner]] {
      read_liberty $lib
    }
    foreach name $macros {
      read_liberty [macro_liberty $name]
    }
    if {[dict exists $partition_libs $corner]} {
      foreach lib [dict get $partition_libs $corner] {
        read_liberty $lib
      }
    }
    read_db $source_dir/6_final.odb

    # The model counts the driving cell of the clock port into every arc, so it
    # is written from a copy of the SDC without set_driving_cell.
    set source [open constraints/$block_name.func.sdc]
    set model_sdc $work/model_$corner.sdc
    set sdc [open $model_sdc w]
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* $line]} { puts $sdc $line }
    }
    close $source
    close $sdc
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $source_dir/6_final.spef
    write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $out/${block_name}_$corner.lib
  }

  sdc {
    # The budgets are placed against the mean clock arrival, which the
    # sign-off procedures measure on the extracted tree at the flow's corners,
    # so the parasitics are read before the SDC, as in the finishing stage.
    set mode $::env(MODE)
    read_corners $macros $partition_libs
    read_db $source_dir/6_final.odb
    foreach corner {slow fast} {
      read_spef -corner $corner $source_dir/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$block_name.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/$block_name.$mode.sdc
  }

  lef {
    read_db $source_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/$block_name.lef
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
