# ============================================================================
# frozen_macros.tcl  Macro placement held to the frozen database
# ============================================================================
# Sourced by check_floorplan.tcl and check_top.tcl when CHECK_FROZEN names the
# frozen routed database that an ECO build started from. The kit-update ECO
# may swap, resize, add and move standard cells, but every hard macro (the
# SRAM banks, and at the top the partition copies) keeps its master,
# location, orientation and placement status. Sign-off's [frozen] keys cover
# the outline, pins and ports; this covers the macros.

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(CHECK_FROZEN)
set frozen_block [[$frozen_db getChip] getBlock]

proc macro_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $places
}

set frozen_places [macro_places $frozen_block]
set eco_places    [macro_places $block]
set macro_changes 0
dict for {name place} $frozen_places {
  if {![dict exists $eco_places $name]} {
    puts "  macro $name of the frozen database is missing"
    incr macro_changes
  } elseif {[dict get $eco_places $name] ne $place} {
    puts "  macro $name: frozen $place, now [dict get $eco_places $name]"
    incr macro_changes
  }
}
foreach name [dict keys $eco_places] {
  if {![dict exists $frozen_places $name]} {
    puts "  macro $name is not in the frozen database"
    incr macro_changes
  }
}
if {[dict size $frozen_places] == 0} {
  fail "no macros found in the frozen database $::env(CHECK_FROZEN)"
} elseif {$macro_changes} {
  fail "$macro_changes macros differ from the frozen database"
} else {
  pass "[dict size $frozen_places] macros as in the frozen database (master, location, orientation, status)"
}
