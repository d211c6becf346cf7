# Slice static drop estimate

source flow/common.tcl

# Read the design without Liberty. With the TT Liberty loaded, the solver
# fed each net at one point of its M6 pins and read 26.8% on the r15 slice,
# where sign-off read 0.82% (runs/r19).
read_db $::env(IR_ODB)
set block [ord::get_db_block]
puts "slice_ir: [$block getName] from $::env(IR_ODB)"

# Give the layers and cuts the kit's resistance. The kit's RC table is in
# kOhm per um of a minimum-width wire, and the solver wants ohms per square.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [[ord::get_db_tech] findLayer $name]
    $layer setResistance [expr {$resistance * 1e3 * [$layer getWidth] / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$resistance * 1e3}]
  }
}
close $stream
foreach name {M1 M2 M5 M6 V2 V3 V4 V5} {
  puts [format "slice_ir: %s %.3f ohm per square (per cut on a via layer)" $name [[[ord::get_db_tech] findLayer $name] getResistance]]
}

# Load each instance with its power from the workload's report, by name, and
# each bank with its planned power on top of its Liberty power
set report [open $::env(IR_POWER)]
gets $report
set watts [dict create]
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $report
set matched 0
set instances 0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  if {[$master isBlock]} {
    set power [expr {$power + $bank_planned_mw * 1e-3}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  set total [expr {$total + $power}]
  incr matched
}
puts [format "slice_ir: %d of %d instances matched, %.2f mW" $matched $instances [expr {$total * 1e3}]]

# Stop on a report of another netlist, which would leave the grid unloaded
if {$matched < 0.9 * $instances} {
  error "$::env(IR_POWER) names only $matched of $instances instances"
}

# Feed each net over its M6 pins and solve
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $::env(REPORT_DIR)/$::env(IR_TAG).txt w]
puts $summary [format "%-4s %9s %7s  %s" Net "Drop mV" "Drop %" "Worst instance"]
set failed 0
foreach net {VDD VSS} {
  set voltages $::env(REPORT_DIR)/$::env(IR_TAG)_$net.csv
  analyze_power_grid -net $net -voltage_file $voltages -error_file $::env(REPORT_DIR)/$::env(IR_TAG)_$net.errors

  # Find the worst cell pin in the solver's voltages
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set where ""
  set pins 0
  while {[gets $stream line] >= 0} {
    incr pins
    lassign [split $line ","] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $ir_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $stream
  if {$pins == 0} {
    error "$voltages holds no voltages"
  }
  set percent [expr {100.0 * $worst / $ir_supply}]
  puts $summary [format "%-4s %9.2f %7.2f  %s" $net [expr {$worst * 1e3}] $percent $where]
  puts [format "slice_ir: %s drops %.2f mV (%.2f%% of %.2f V) at %s" $net [expr {$worst * 1e3}] $percent $ir_supply $where]
  if {$percent > $ir_limit} {
    puts "slice_ir: $net is over the slice's $ir_limit% budget"
    incr failed
  }
}
close $summary
if {$failed} {
  error "$failed supply nets over the static drop budget"
}
