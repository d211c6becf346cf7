# Abstract view for the level above

source flow/common.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
file mkdir $::env(VIEW_DIR)
set path $::env(VIEW_DIR)/$::env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $path

# Stretch every obstruction to the whole outline. The occupied layers are
# bloated only to the grid's extent, which left strips 2.1 um wide along the
# north and south edges open, and the top's router ran wires there that
# shorted to the slice's own (runs/r12).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $units}] \
  [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set stream [open $path]
set lines [split [read $stream] "\n"]
close $stream
set in_obstruction 0
set stretched 0
set result {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$outline"
    incr stretched
  }
  lappend result $line
}
if {$stretched == 0} {
  error "no obstruction found in $path"
}
set stream [open $path w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts "wrote $path, $stretched obstructions stretched to the outline"
