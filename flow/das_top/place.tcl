# ============================================================================
# place.tcl  Transmit registers and scan chains after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top
set row_height 3.78

# Cells from a port to the register behind it, through port buffers
proc cells_to_register {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      error "place: no register behind $port"
    }
    lappend cells $next
    if {[[$next getMaster] isSequential]} {
      return $cells
    }
    foreach iterm [$next getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "place: no register within four cells of $port"
}

# ----------------------------------------------------------------------------
# Transmit registers
# ----------------------------------------------------------------------------
# The transmit bus crosses the die between its two registers in one clk_tx
# cycle, but global placement has no reason to keep them apart. Each bit's
# port buffer and register are moved in a line inward from its pin, the first
# stage at the west edge and the second at the east edge, and legalized with
# the rest. Fences would hold them too, but global placement diverges on them
# here, because it counts the band macros into each fence's area.

set moved 0
foreach side {west east} ports [list [bus_bits tx_in] [bus_bits tx_out]] {
  set bit 0
  foreach port $ports {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    lassign [box_microns [$pin getBBox]] - pin_bottom - pin_top
    set y [dbu [snap_down [expr {($pin_bottom + $pin_top) / 2.0}] $row_height]]
    set lane [expr {$bit % 3}]
    set step 0
    foreach inst [cells_to_register $port] {
      set inward [dbu [expr {(3 * $step + $lane) * 10.0}]]
      if {$side eq "west"} {
        $inst setLocation [expr {[dbu $die_left] + $inward}] $y
      } else {
        $inst setLocation [expr {[dbu $die_right] - $inward - [[$inst getMaster] getWidth]}] $y
      }
      incr step
      incr moved
    }
    incr bit
  }
}
puts "place: $moved transmit-bus cells moved beside their pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/das_top/scan_chains.tcl
