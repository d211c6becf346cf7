# Timing view of one corner for the level above

source flow/common.tcl

# One corner in this session, and ports without a driving cell, which
# write_timing_model would otherwise count into every arc
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set ::env(SDC_NO_DRIVER) 1
read_db $::env(BUILD_DIR)/$source.odb
read_timing $corner
read_hold_vt $corner

# Add SLVT where a B0 round placed it
if {[[ord::get_db] findLib [file rootname [file tail $::env(SLVT_LEF)]]] ne "NULL"} {
  read_fast_vt $corner
}

# A routed level is timed from its built tree and the wires that the final
# stage extracted. Extracting in this session left the corner without wires:
# the slice's mean register clock arrival at SS read 326.1 ps, and 547.2 ps
# from the SPEF (run r25).
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
} else {
  read_constraints
  set_parasitics
  estimate_parasitics -placement
}

set path $::env(VIEW_OUT)
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $path
puts "wrote $path from $source"

# Note the registers' mean clock arrival from the clock port, which the
# level above balances its own registers to
if {$source eq "6_final"} {
  source /opt/signoff/sdc.tcl
  set latency [mean_clock_arrival clk_core]
  set stream [open [file rootname $path].latency w]
  puts $stream [format %.1f $latency]
  close $stream
  puts [format "mean register clock arrival %.1f ps, written to %s.latency" $latency [file rootname $path]]
}
