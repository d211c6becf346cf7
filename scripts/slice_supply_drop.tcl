# Top's static drop at the slices' supply

# Run in openroad with DROP_ODB (the routed top), DROP_SLICE_MW (each slice's
# power on the workload), DROP_LIMIT_PCT and DROP_REPORT. The solver takes a
# block's current in at the middle of each of its supply pin shapes, so each
# slice's 33 mW entered at 13 points on its M6 straps (run r29). Here the
# slice's supply pins are cut into pieces 1 um long, so that its current is
# drawn along its straps as its own grid draws it, and only the slices draw
# current: the drop is the top's share at the slices' supply.
foreach name {DROP_ODB DROP_SLICE_MW DROP_LIMIT_PCT DROP_REPORT} {
  if {![info exists ::env($name)]} {
    puts "SLICE SUPPLY DROP FAIL: $name is not set"
    exit 1
  }
}
if {![string is double -strict $::env(DROP_SLICE_MW)] || $::env(DROP_SLICE_MW) <= 0} {
  puts "SLICE SUPPLY DROP FAIL: no slice power in DROP_SLICE_MW ('$::env(DROP_SLICE_MW)')"
  exit 1
}

# Edit a copy of the database outside the timer, which a master swap would
# otherwise call into with no Liberty loaded
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DROP_ODB)
set tech [$db getTech]
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

# Copy the slice's master with its supply pins cut into 1 um pieces
set master [$db findMaster rop_slice]
if {$master eq "NULL"} {
  puts "SLICE SUPPLY DROP FAIL: no rop_slice master in $::env(DROP_ODB)"
  exit 1
}
set library [$master getLib]
set split [odb::dbMaster_create $library rop_slice_split]
$split setType [$master getType]
$split setWidth [$master getWidth]
$split setHeight [$master getHeight]
$split setOrigin {*}[$master getOrigin]
set pieces 0
foreach mterm [$master getMTerms] {
  set copy [odb::dbMTerm_create $split [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
  foreach mpin [$mterm getMPins] {
    set pin [odb::dbMPin_create $copy]
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $units} {
        odb::dbBox_create $pin $layer $x [$box yMin] [expr {min($x + $units, [$box xMax])}] [$box yMax]
        incr pieces
      }
    }
  }
}
$split setFrozen
puts "slice supply drop: cut the slice's supply pins into $pieces pieces"

set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    $inst swapMaster $split
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 4} {
  puts "SLICE SUPPLY DROP FAIL: [llength $slices] slices found, 4 expected"
  exit 1
}
set copy [file rootname $::env(DROP_REPORT)].odb
odb::write_db $db $copy
read_db $copy
file delete $copy
set block [ord::get_db_block]

# M8 and M9 have no resistance in the technology LEF; they take M7's
set tech [ord::get_db_tech]
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7
}

# Only the slices draw current
foreach inst [$block getInsts] {
  set watts 0.0
  if {[$inst getName] in $slices} {
    set watts [expr {$::env(DROP_SLICE_MW) / 1000.0}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# Fed over the top's supply pins on M9
set volts 0.7
set worst {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}
foreach net {VDD VSS} {
  set file [file rootname $::env(DROP_REPORT)]_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream
  set drop 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set value [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$value > $drop} {
      set drop $value
      set where "$inst $terminal $layer ($x, $y)"
    }
  }
  close $stream
  if {$where eq ""} {
    puts "SLICE SUPPLY DROP FAIL: no node read from $file"
    exit 1
  }
  lappend worst $net [expr {100.0 * $drop / $volts}] $where
}

set out [open $::env(DROP_REPORT) w]
set failures 0
foreach {net percent where} $worst {
  set line [format "%s: %.3f%% of %.2f V at %s, with %.1f mW a slice drawn along its straps" $net $percent $volts $where $::env(DROP_SLICE_MW)]
  puts $out $line
  puts "slice supply drop: $line"
  if {$percent > $::env(DROP_LIMIT_PCT)} {
    incr failures
  }
}
close $out
if {$failures} {
  puts "SLICE SUPPLY DROP FAIL: over $::env(DROP_LIMIT_PCT)%"
  exit 1
}
puts "SLICE SUPPLY DROP PASS"
