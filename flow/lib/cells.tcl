# ============================================================================
# cells.tcl  Cell count of a synthesized block by unit
# ============================================================================

read_db $::env(COUNT_DATABASE)
set block [ord::get_db_block]

# Units are the top-level instances, and (top) is the block's own logic.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]}            { return macros }
  if {[string match *tie* $name]}   { return ties }
  if {[string match *_buf_* $name]} { return buffers }
  if {[string match *gcp* $name]}   { return gates }
  if {[$master isSequential]}       { return flops }
  return logic
}

set kinds {logic flops gates buffers ties macros}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [unit_of [$inst getName]]
  set kind [kind_of $master]
  if {$unit ni $units} {
    lappend units $unit
    set area($unit) 0.0
  }
  foreach key [list $unit,$kind total,$kind] {
    if {![info exists count($key)]} {
      set count($key) 0
    }
    incr count($key)
  }
  if {$kind ne "macros"} {
    set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}

# Counted cells leave buffers, ties and macros aside.
set file [open $::env(COUNT_OUTPUT) w]
set format "%-14s %7s %7s %7s %7s %7s %7s %8s %9s"
puts $file [format $format unit logic flops gates buffers ties macros counted cell_um2]
set area(total) 0.0
foreach unit [concat [lsort $units] total] {
  set row {}
  foreach kind $kinds {
    lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
  }
  lassign $row logic flops gates
  if {$unit ne "total"} {
    set area(total) [expr {$area(total) + $area($unit)}]
  }
  puts $file [format $format $unit {*}$row [expr {$logic + $flops + $gates}] \
    [format %.0f $area($unit)]]
}
close $file
