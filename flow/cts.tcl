# Clock tree and timing repair

source flow/common.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_timing {ss ff}
apply_dont_use
read_constraints
set_parasitics

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder does not
# put them on a macro tree of their own ahead of the flops
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match "fakeram_*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "took [llength $sram_pins] SRAM clock pins off the clock net"

# Split each clock gate whose registers are spread wide into clones, one for
# each group of nearby registers, so that no gated tree is deeper than a
# level or two. The deepest gated tree otherwise sets the insertion delay of
# every register, and delay buffers pad all the rest to it (runs/r09).
# Where the settings give clock_gate_span, also split each group until its
# registers fit in a square of that side in um, and split apart the
# registers on the two sides of a macro. The tree of a clone spread wider, or
# across an SRAM, put its leaf buffers up to 45 um away from their registers,
# with up to 170 ps of clock slew at TT after global route.
proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks limit span macros} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]

  # Registers left and right of a macro
  foreach macro $macros {
    lassign $macro macro_x_min macro_y_min macro_x_max macro_y_max
    if {$x_min < $macro_x_min && $x_max > $macro_x_max && $y_min < $macro_y_max && $y_max > $macro_y_min} {
      set middle [expr {($macro_x_min + $macro_x_max) / 2}]
      set left {}
      set right {}
      foreach sink $sinks {
        if {[lindex $sink 1] < $middle} {
          lappend left $sink
        } else {
          lappend right $sink
        }
      }
      return [concat [split_sinks $left $limit $span $macros] [split_sinks $right $limit $span $macros]]
    }
  }

  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  if {[llength $sinks] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span $macros] \
    [split_sinks [lrange $sorted $half end] $limit $span $macros]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Note the scan enable tree's leaf nets and their drivers' places, so that
# each clone takes its test enable from the nearest leaf. Repair does not see
# the scan enable, which the constraints hold constant, and one leaf stretched
# across a clock gate's clones read 1,053 ps of slew (runs/r09).
set enable_leaves {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {[dict exists $enable_leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict set enable_leaves [$net getName] [list $net {*}[[$driver getInst] getLocation]]
}
proc nearest_enable {leaves x y} {
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Clone span in database units and the macros' boxes, none at the top
set gate_span 0
set gate_macros {}
if {[info exists clock_gate_span]} {
  set gate_span [expr {round($clock_gate_span * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend gate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[sink_center $iterm]]
    }
  }
  set groups [split_sinks $sinks $clock_gate_sinks $gate_span $gate_macros]

  # Move the gate itself to the middle of the group that it keeps. Left where
  # placement put it, a quad distributor gate drove its tree's first buffer
  # across the spine with 421 ps of slew after the tree and 649 ps after
  # routing (runs/r12).
  set x 0
  set y 0
  foreach sink [lindex $groups 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  if {[llength [lindex $groups 0]]} {
    set x [expr {$x / [llength [lindex $groups 0]]}]
    set y [expr {$y / [llength [lindex $groups 0]]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set enable_net [[$gate findITerm SE] getNet]
    if {$enable_net ne "NULL" && [dict size $enable_leaves]} {
      [$gate findITerm SE] disconnect
      [$gate findITerm SE] connect [nearest_enable $enable_leaves $x $y]
    }
  }

  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set name [$gate getName]_clone$count
    if {[$block findInst $name] ne "NULL" || [$block findNet [$output getName]_clone$count] ne "NULL"} {
      error "clone name $name is taken"
    }
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block [$output getName]_clone$count]
    $net setSigType CLOCK
    foreach pin {CLK ENA} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set enable_net [[$gate findITerm SE] getNet]
    if {$enable_net ne "NULL" && [dict size $enable_leaves]} {
      set enable_net [nearest_enable $enable_leaves $x $y]
    }
    if {$enable_net ne "NULL"} {
      [$clone findITerm SE] connect $enable_net
    }
    incr clones
  }
}
puts "cloned $clones clock gates from [llength $gates], at most $clock_gate_sinks registers each"

# Give the gates' enables and scan enables their new loads
estimate_parasitics -placement
repair_design

# At the top, give the top's own registers and clock gates one head buffer
# of their own, apart from the slices' clock pins. The balance step after the
# tree moves that head, and with it every top register, gated or not; moved
# alone, the tree's register head left the gated registers 120 ps behind at
# FF (runs/r09).
#
# The input port registers and their gates get a head of their own, which
# the balance step sets port_register_lead ahead of the other registers.
# The ports' minimum input delay of 0 ps counts from the register nearest
# the mean, and with 5% derates on about 750 ps of insertion delay at SS, a
# port register at the mean needs about 75 ps of hold delay next to the
# south pins (runs/r28).
if {[info exists ::env(SLICE_LATENCY_SS)]} {
  source flow/top_port_registers.tcl
  set clock_port_net [[$block findBTerm clk_core] getNet]
  set head_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]]
  set ports_head [odb::dbInst_create $block $head_master clkbuf_top_ports]
  set ports_net [odb::dbNet_create $block clk_core_top_ports]
  $ports_net setSigType CLOCK
  set moved 0
  set x 0
  set y 0
  foreach iterm [input_port_clock_pins $block $clock_port_net] {
    $iterm disconnect
    $iterm connect $ports_net
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr moved
  }
  if {$moved == 0} {
    error "no input port register or gate found for clkbuf_top_ports"
  }
  [$ports_head findITerm A] connect $clock_port_net
  [$ports_head findITerm Y] connect $ports_net
  $ports_head setLocation [expr {$x / $moved}] [expr {$y / $moved}]
  $ports_head setPlacementStatus PLACED
  puts "moved $moved input port register and gate clock pins onto clkbuf_top_ports"

  set head [odb::dbInst_create $block $head_master clkbuf_top_registers]
  set head_net [odb::dbNet_create $block clk_core_top_registers]
  $head_net setSigType CLOCK
  set moved 0
  set x 0
  set y 0
  foreach iterm [$clock_port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getInst] eq $ports_head} {
      continue
    }
    $iterm disconnect
    $iterm connect $head_net
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr moved
  }
  [$head findITerm A] connect $clock_port_net
  [$head findITerm Y] connect $head_net
  $head setLocation [expr {$x / $moved}] [expr {$y / $moved}]
  $head setPlacementStatus PLACED
  puts "moved $moved top clock pins onto clkbuf_top_registers"
  estimate_parasitics -placement
}

# Build the register tree
set clock_vt [lindex [split $::env(TAP_CELL) _] end]
set clock_buffers [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load

# At the top, drive each slice's clock pin from a BUFx12f beside the pin.
# The tree builder drove both north slices' pins from one buffer in the
# middle of the spine, over about 100 um of wire each, with 124 and 127 ps
# of clock slew at TT (runs/r28).
if {[info exists ::env(SLICE_LATENCY_SS)]} {
  source flow/clock_tree_edit.tcl
  set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
      delay_pin $block $pin_master [$inst findITerm clk_core] clkbuf_pin_[$inst getName]
    }
  }
}

# Clock entry buffer
#
# Drive the clock net from a buffer right at the clock pin, so that the long
# wire to the tree's root is driven inside the slice and counts in its
# latency. The timing views are written without a driver on the port, and
# with that wire on the port the top clocked its registers about 200 ps
# ahead of the slice's at FF. The buffer goes in after the tree: put in
# before, it led the tree builder to 95 more delay buffers and left the
# registers 150 ps later at SS, with 130 ps more spread.
if {[info exists clock_entry_buffer]} {
  set clock_port [$block findBTerm clk_core]
  set clock_port_net [$clock_port getNet]
  set entry_master [[ord::get_db] findMaster ${clock_entry_buffer}_ASAP7_75t_$clock_vt]
  set entry [odb::dbInst_create $block $entry_master clkbuf_entry_clk_core]
  set entry_net [odb::dbNet_create $block clk_core_entry]
  $entry_net setSigType CLOCK
  foreach iterm [$clock_port_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
  }
  [$entry findITerm A] connect $clock_port_net
  [$entry findITerm Y] connect $entry_net

  # Inside the core beside the pin; detailed placement legalizes it
  set pin_box [$clock_port getBBox]
  set core [$block getCoreArea]
  set entry_x [expr {min([$pin_box xMin], [$core xMax] - [$entry_master getWidth])}]
  set entry_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$entry_master getHeight])}]
  $entry setLocation $entry_x $entry_y
  $entry setPlacementStatus PLACED
  puts [format "put %s at the clock pin, at %.1f %.1f um" [$entry getName] \
    [expr {double($entry_x) / [$block getDbUnitsPerMicron]}] [expr {double($entry_y) / [$block getDbUnitsPerMicron]}]]
}

# Follow a clock buffer's input up through the tree's own buffers to the
# net that the tree was built on
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the leaf buffer nearest to the pin, of the tree
# that was built on its own clock net, so that the SRAM keeps its clock
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] && ![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 1
  foreach sink [$net getITerms] {
    if {[string match "BUF*" [[[$sink getInst] getMaster] getName]] && [$sink isInputSignal]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    lappend leaf_drivers [list $inst [[tree_root $inst] getName]]
  }
}
foreach entry $sram_pins {
  lassign $entry iterm original
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    lassign $leaf driver root
    if {$root ne [$original getName]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on the tree of [$original getName] for [$sram getName]"
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "clocked %s from %s on the tree of %s (%.1f um)" [$sram getName] [$best getName] \
    [$original getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Where the settings give clock_sink_reach, move each register whose clock
# comes from a buffer farther away than that, in um, to the nearest leaf
# buffer of its own branch, and put a BUFx4 beside it only where no leaf is
# within reach. At the top the tree builder hung a port register placed
# 127 um from its subtree on a branch buffer, with 107.6 ps of clock slew at
# TT; a BUFx4 beside it then clocked it 96.5 ps after the port registers'
# mean at SS (runs/r28).
if {[info exists clock_sink_reach]} {
  source flow/clock_tree_edit.tcl
  set reach [expr {$clock_sink_reach * [$block getDbUnitsPerMicron]}]
  set sink_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]

  # The branch of a clock buffer: the net below the nearest clock gate, head
  # buffer (clkbuf_top_*) or port above it
  proc clock_branch {inst} {
    while {1} {
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set inst [$driver getInst]
      if {![string match "BUF*" [[$inst getMaster] getName]] || [string match "clkbuf_top_*" [$inst getName]]} {
        return [$net getName]
      }
    }
  }

  # The clock port net above a clock buffer, or an empty name where a clock
  # gate stands on the way
  proc ungated_root {inst} {
    while {1} {
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set inst [$driver getInst]
      if {![string match "BUF*" [[$inst getMaster] getName]]} {
        return ""
      }
    }
  }

  # Leaf buffers that clock registers, by branch
  set register_leaves {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
        dict lappend register_leaves [clock_branch $inst] $inst
        break
      }
    }
  }

  set moved 0
  set far 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set best ""
    set best_distance 0
    set branch [clock_branch [$driver getInst]]
    if {[dict exists $register_leaves $branch]} {
      foreach leaf [dict get $register_leaves $branch] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }

    # An ungated register with no leaf of its own branch near it can take a
    # leaf of another ungated branch. The south edge's output port registers
    # on the ungated tree were 45 um from its nearest leaf, where the input
    # port registers' leaves stand beside them.
    set root [ungated_root [$driver getInst]]
    if {($best eq "" || $best_distance > $reach) && $root ne ""} {
      dict for {other leaves} $register_leaves {
        if {$other eq $branch || [ungated_root [lindex $leaves 0]] ne $root} {
          continue
        }
        foreach leaf $leaves {
          lassign [$leaf getLocation] leaf_x leaf_y
          set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "" && $best_distance <= $reach} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clocked %s from %s, %.1f um away" [$inst getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
      incr moved
    } else {
      delay_pin $block $sink_master $iterm clkbuf_reach_$far
      puts [format "put clkbuf_reach_%d beside %s" $far [$inst getName]]
      incr far
    }
  }
  puts "moved $moved registers to a leaf buffer of their branch within $clock_sink_reach um"
  puts "put BUFx4 beside $far registers with no such leaf"
}

# Legalize the clock buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Delay each SRAM's clock to the mean arrival of the registers within 40 um
# of its clock pin, which hold its read and write data. The nearest leaf can
# sit ahead of the clock gates, which clocked an SRAM 330 ps before its
# registers (runs/r09). Add BUFx12f at the pin, one at a time, until the
# arrival is within 12 ps of that mean.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]

# The settings can ask for a buffer at every SRAM clock pin, whose 25 fF
# then loads no leaf. At the top a leaf of 20 registers with a tile-status
# bank's pin on it reached 71 ps of clock slew at TT (runs/r28).
if {![info exists sram_clock_buffers]} {
  set sram_clock_buffers 0
}
foreach entry $sram_pins {
  lassign $entry iterm original
  set sram [$iterm getInst]
  set name [$sram getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set radius [expr {40 * [$block getDbUnitsPerMicron]}]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} {
      continue
    }
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "no registers within 40 um of the clock pin of $name"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  for {set count 0} {$count < 12} {incr count} {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival >= $target - 12.0 && $count >= $sram_clock_buffers} {
      break
    }
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${count}_[regsub -all {[.]} $name _]]
    set net [odb::dbNet_create $block clknet_sram_${count}_[regsub -all {[.]} $name _]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  puts [format "clocked %s at %.1f ps, %d registers near it at %.1f ps, with %d added buffers" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [llength $arrivals] $target $count]
}
detailed_placement
estimate_parasitics -placement
save 4_1_tree
