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
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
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
proc read_routed_parasitics {corners spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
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
