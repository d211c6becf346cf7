# Common stage procedures

source $::env(SETTINGS)
set ::stage_start [clock seconds]

# Read the technology, the cells and the macros
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Load Liberty for each corner named, lowercase: ss, tt or ff
proc read_timing {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Add the SRAM Vt cells of the hold swaps, after the design and the corners.
# A level that has them keeps their LEF library in its database.
proc read_hold_vt {corners} {
  if {[[ord::get_db] findLib [file rootname [file tail $::env(HOLD_LEF)]]] eq "NULL"} {
    read_lef $::env(HOLD_LEF)
  }
  foreach corner $corners {
    foreach lib $::env(HOLD_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Add the SLVT cells of revision B0's setup swaps, after the design and the
# corners, as for the SRAM Vt
proc read_fast_vt {corners} {
  if {[[ord::get_db] findLib [file rootname [file tail $::env(SLVT_LEF)]]] eq "NULL"} {
    read_lef $::env(SLVT_LEF)
  }
  foreach corner $corners {
    foreach lib $::env(SLVT_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Keep the platform's and the flow's cells out of repair, once a design is loaded
proc apply_dont_use {} {
  set_dont_use $::env(DONT_USE)
}

# Read the SDC and stop on any warning of its reader, such as a name that matches nothing
proc read_constraints {} {
  set ::sdc_warnings 0
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_counted $id $message
  }
  set failed [catch {read_sdc $::env(SDC)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_counted ::sta::sta_warn
  if {$failed} {
    error "reading $::env(SDC): $message"
  }
  if {$::sdc_warnings} {
    error "$::env(SDC): $::sdc_warnings warnings while reading, see above"
  }
  puts "read $::env(SDC) cleanly"
}

# Stop on unclocked registers, unconstrained endpoints, missing port delays and loops
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found problems, see above"
  }
  puts "check_setup is clean"
}

# Wire parasitics for estimates before routing
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set clock_layer $::min_routing_layer
  if {[info exists ::clock_min_routing_layer]} {
    set clock_layer $::clock_min_routing_layer
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $clock_layer-$::max_routing_layer
}

# Write a database and say so
proc save {name} {
  set path $::env(BUILD_DIR)/$name.odb
  write_db $path
  puts "wrote $path, [expr {[clock seconds] - $::stage_start}] s into the stage"
}

# Print a report and keep a copy of it
proc report_to {name script} {
  set path $::env(REPORT_DIR)/$name
  tee -file $path [list uplevel #0 $script]
}

# Extract the routed wires and give them to every corner loaded. Extraction
# annotates one corner only, so the SPEF is read back for each; a report with
# several corners otherwise timed the slow corner without wires (runs/r07).
# The extraction runs in a session of its own on a copy of the database: it
# rewrites the wires of the database that it reads, and a DEF written from
# such a database lost M2 shapes that the GDS then lacked (runs/r14).
proc read_routed_parasitics {corners spef} {
  set ::last_spef $spef
  set base [file rootname $spef]
  write_db $base.extract.odb
  set stream [open $base.extract.tcl w]
  puts $stream "read_db $base.extract.odb"
  puts $stream "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $stream "write_spef $spef"
  close $stream
  exec openroad -exit -no_init -threads [thread_count] $base.extract.tcl >@ stdout 2>@ stderr
  file delete $base.extract.odb $base.extract.tcl
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Read the last extraction again. A cell that a swap loop tried and put back
# leaves its nets with placement estimates (setup -730 ps on the B0 slice of
# run r15), while the wires are those of that extraction.
proc reread_routed_parasitics {} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $::last_spef
  }
}

# Remove buffers and inverters whose output reaches nothing, which repair
# leaves behind now and then, until none is left
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "removed $removed buffers that drive nothing"
}

# Put a buffer between every switching port and the logic behind it, so that
# each port drives or sees one known cell. Clock ports are left to the tree,
# and the static test ports to their own buffer trees.
proc buffer_ports_all {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set skipped {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || [$bterm getName] in $skipped || $direction ni {INPUT OUTPUT}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }

    # Inputs need every load to be a buffer, outputs a buffer as driver
    set buffered 1
    foreach iterm $iterms {
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }

    # Move every other pin to a new net behind the buffer
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block ${name}_port]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "buffered $count ports"
}

# Stop if a signal net with two pins or more has no wire, which a routed
# level must never have after a repair
proc check_wires {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
  }
  puts "every signal net has its wires"
}

# Slow the cells on the worst hold paths, the launching flops included, by
# one Vt (RVT to the kit's SRAM Vt, LVT to RVT) where their setup slack allows. A swapped cell keeps its
# footprint and pin shapes, so a routed level needs no new wires. Paths are
# taken from every corner loaded; a swap that leaves its output pin with less
# than setup_floor ps of setup slack is taken back.
proc hold_vt_swap {setup_floor hold_margin max_rounds} {
  set slower {_R _SRAM _L _R _SL _L}
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }

    # Collect the driving pins first, since a swap frees the paths found
    set candidates {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $pin]
        if {![dict exists $tried $name]} {
          dict set tried $name 1
          lappend candidates $name
        }
      }
    }
    set end_count [llength $ends]

    set round_swaps 0
    foreach name $candidates {
      set pin [get_pins $name]
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[regexp {^(DFF|ICG|fakeram|rop_slice)} $cell]} {
        continue
      }
      if {![regexp {^(.*)(_R|_L|_SL)$} $cell -> base vt]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */$base[dict get $slower $vt]] 0]
      if {$lib_cell eq ""} {
        continue
      }

      # A slower flop also captures later and needs more hold at its inputs
      set inputs {}
      if {[regexp {^SDF} $cell]} {
        set flop [get_full_name $inst]
        foreach input [get_pins -quiet [list $flop/D $flop/SI $flop/SE]] {
          lappend inputs $input [expr {min(0.0, [get_property $input slack_min])}]
        }
      }
      replace_cell $inst $lib_cell
      set keep [expr {[get_property $pin slack_max] >= $setup_floor}]
      foreach {input floor} $inputs {
        if {[get_property $input slack_min] < $floor || [get_property $input slack_max] < $setup_floor} {
          set keep 0
        }
      }
      if {$keep} {
        incr round_swaps
      } else {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      }
    }
    puts "hold Vt swap round $round: $end_count hold endpoints, $round_swaps cells slowed"
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "hold Vt swap: $swapped cells slowed"
  return $swapped
}

# Speed the cells on the failing setup paths by one Vt step, RVT to LVT or
# LVT to SLVT, where their hold slack allows, up to max_swaps cells. Like the
# hold swaps this replaces cells one by one and nothing else:
# repair_timing -sequence vt_swap also inserted 7 buffers and upsized 10
# cells on the routed slice of run r13, which left 247 nets without wires
# (run r14).
proc setup_vt_swap {margin max_rounds {from _R} {to _L} {max_swaps 1000000}} {
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }

    # Collect each endpoint's driving pins first, since a swap frees the paths found
    set paths {}
    foreach end $ends {
      set drivers {}
      set endpoint ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set endpoint [get_full_name $pin]
        if {[get_property $pin direction] eq "output"} {
          lappend drivers $endpoint
        }
      }
      lappend paths $endpoint $drivers
    }
    set end_count [llength $ends]

    # Swap along each path until its endpoint meets the margin
    set round_swaps 0
    foreach {endpoint drivers} $paths {
      foreach name $drivers {
        if {$swapped + $round_swaps >= $max_swaps} {
          break
        }
        if {[get_property [get_pins $endpoint] slack_max] >= $margin} {
          break
        }
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set pin [get_pins $name]
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|ICG|fakeram|rop_slice)} $cell]} {
          continue
        }
        if {![regexp "^(.*)$from\$" $cell -> base]} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$base$to] 0]
        if {$lib_cell eq ""} {
          continue
        }
        set setup [get_property $pin slack_max]
        set hold [expr {min(0.0, [get_property $pin slack_min])}]
        replace_cell $inst $lib_cell
        if {[get_property $pin slack_max] > $setup && [get_property $pin slack_min] >= $hold} {
          incr round_swaps
        } else {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        }
      }
    }
    puts "setup Vt swap $from to $to round $round: $end_count setup endpoints under $margin ps, $round_swaps cells sped up"
    incr swapped $round_swaps
    if {$round_swaps == 0 || $swapped >= $max_swaps} {
      break
    }
  }
  puts "setup Vt swap $from to $to: $swapped cells sped up"
  return $swapped
}

# Speed the setup paths by Vt until a fresh extraction meets the margin, no
# cell is left to swap or max_swaps cells are swapped. Sets ::vt_swapped to
# the count and returns the last setup slack in ps.
proc setup_vt_swap_rounds {spef_prefix margin max_rounds {from _R} {to _L} {max_swaps 1000000}} {
  set slack [sta::worst_slack -max]
  set ::vt_swapped 0
  for {set round 1} {$round <= $max_rounds && $slack < $margin && $::vt_swapped < $max_swaps} {incr round} {
    set swapped [setup_vt_swap $margin 10 $from $to [expr {$max_swaps - $::vt_swapped}]]
    if {$swapped == 0} {
      reread_routed_parasitics
      break
    }
    incr ::vt_swapped $swapped
    read_routed_parasitics $::timing_corners ${spef_prefix}_setup$round.spef
    set slack [sta::worst_slack -max]
    puts [format "setup Vt swap %s to %s round %d: setup %.1f ps, hold %.1f ps against the extracted wires" \
      $from $to $round $slack [sta::worst_slack -min]]
  }
  return [sta::worst_slack -max]
}

# Slow the hold paths by Vt until a fresh extraction meets the hold margin
# or no cell is left to slow. Returns the last hold slack in ps.
proc hold_vt_swap_rounds {spef_prefix setup_floor hold_margin max_rounds} {
  set slack [sta::worst_slack -min]
  for {set round 1} {$round <= $max_rounds && $slack < $hold_margin} {incr round} {
    if {[hold_vt_swap $setup_floor $hold_margin 10] == 0} {
      reread_routed_parasitics
      break
    }
    read_routed_parasitics $::timing_corners ${spef_prefix}_hold$round.spef
    set slack [sta::worst_slack -min]
    puts [format "hold Vt swap round %d: setup %.1f ps, hold %.1f ps against the extracted wires" \
      $round [sta::worst_slack -max] $slack]
  }
  return [sta::worst_slack -min]
}
