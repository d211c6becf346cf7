# Slew buffers and hold delay cells on the routed level

source flow/common.tcl

# Nets whose wires a failed attempt asked to remove, for the next session
set reroute_file $::env(BUILD_DIR)/5_5_eco_reroute.txt
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
  file delete -force $reroute_file
}

read_db $::env(BUILD_DIR)/5_4_swap.odb
read_timing {ss ff}
read_hold_vt {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_3_repair.spef

# Pick the port budgets' reference register again with the wires in place
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Find the nets whose slew the Vt swaps left over the limit: a weak driver
# on a long net, or a slice's output pin, which no swap can speed
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "$name: a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set slew_nets [[$iterm getNet] getName] $name
}
if {![dict size $slew_nets] && [regexp {VIOLATED} $slew_report]} {
  error "could not read the slew violations of report_check_types"
}
puts "[dict size $slew_nets] nets over the slew limit after the Vt swaps"

# Find the hold endpoints that the Vt swaps left. Their paths share cells
# with setup-critical paths, so the delay goes on the endpoint's own branch.
set eco_hold_margin 3.0
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
puts "[llength $ends] hold endpoints under 0 ps after the Vt swaps"

# Take the endpoints' names first, since an edit frees the paths found
set endpoints {}
foreach end $ends {
  lappend endpoints [get_full_name [get_property [lindex [get_property $end points] end] pin]]
}
if {[llength $endpoints] == 0 && [dict size $slew_nets] == 0} {
  save 5_5_eco
  exit
}

# Lock every placed cell, so that legalization moves only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Insert one delay cell at each endpoint, the smallest that meets hold with
# setup kept
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set touched {}
set added {}
set count 0
global_route -start_incremental

# Drive each such net from a BUFx12f at its driver, which the driver alone
# then drives
set units [$block getDbUnitsPerMicron]
set slew_master BUFx12f_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]
dict for {net_name pin_name} $slew_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  set buffer [insert_buffer -buffer_cell $slew_master -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
    -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net]
  lappend touched $net_name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend added [get_full_name $buffer]
  puts [format "%s: %s at %.1f %.1f um for %s" $net_name $slew_master $x $y $pin_name]
  incr count
}

foreach name $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "$name: a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "$name: not a cell pin, left as it is"
    continue
  }
  set net [$iterm getNet]
  lappend touched [$net getName]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_hold -net_name eco_hold_net]
  foreach cell $delay_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    if {[get_property $pin slack_min] >= $eco_hold_margin || [get_property $pin slack_max] < 0.0} {
      break
    }
  }
  if {[get_property $pin slack_max] < 0.0} {
    replace_cell $buffer [lindex [get_lib_cells */[lindex $delay_cells 0]] 0]
  }
  lappend added [get_full_name $buffer]
  puts [format "%s: %s, hold %.1f ps, setup %.1f ps" $name [get_property $buffer ref_name] \
    [get_property $pin slack_min] [get_property $pin slack_max]]
  incr count
}

# Legalize the new cells a site apart from their neighbours, then route the
# changed nets alone. Abutted, a delay cell left a neighbouring register's D
# pin without an access point (DRT-1231, runs/r28).
set_placement_padding -instances [get_cells $added] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name of $reroute_file"
    }
    puts "removing the wires of $name, as an earlier attempt asked"
    lappend touched $name
  }
  close $stream
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set clock_layer $::min_routing_layer
if {[info exists ::clock_min_routing_layer]} {
  set clock_layer $::clock_min_routing_layer
}
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $clock_layer-$::max_routing_layer
# Route the changed nets. Where the router stops on a pin without an access
# point (DRT-1231), or leaves violations, note the nets concerned and stop
# with status 3, which the make rule answers with a new session (ECO_ATTEMPT
# counts them) that removes their wires too. The router met such pins on
# untouched registers far from the new cells, and a second call in the same
# session started from the first one's unfinished routes and kept its 14
# shorts through 64 iterations (runs/r29).
proc reroute_nets {block names} {
  set stream [open $::reroute_file a]
  foreach name [lsort -unique $names] {
    puts $stream $name
  }
  close $stream
  if {$::attempt >= 3} {
    error "detailed route failed in $::attempt sessions"
  }
  puts "to route again in a new session without the wires of [llength $names] more nets"
  exit 3
}
if {$count} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set nets {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set separator [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin_name of DRT-1231"
      }
      lappend nets [[[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet] getName]
    }
    if {![llength $nets]} {
      error "detailed route stopped: $message"
    }
    reroute_nets $block $nets
  }
  set report [open $::env(REPORT_DIR)/5_5_eco_drc.rpt]
  set drc [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $drc]
  puts "router violations left: $violations"
  if {$violations} {
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc] {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend nets $name
          }
        }
      }
    }
    if {![llength $nets]} {
      error "detailed route left $violations violations, see $::env(REPORT_DIR)/5_5_eco_drc.rpt"
    }
    reroute_nets $block $nets
  }
}
check_wires
puts "inserted $count slew buffers and hold delay cells"
report_to 5_5_eco.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
save 5_5_eco
