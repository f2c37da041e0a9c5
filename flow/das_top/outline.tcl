# ============================================================================
# outline.tcl  Die, partition slots and band of the top
# ============================================================================

# The die follows from the partition outline. Four copies stand side by side
# with plain channels between them. A strip on each side carries the chains
# into group 0 and out of group 3 (96 nets up to the band, on Metal2, Metal4
# and TopMetal1), a strip along the south edge holds the echo
# port buffers, and the band along the north edge holds the top's macros and
# logic. Each margin is a whole number of sites (0.48 um) or rows (3.78 um).

set site_width 0.48
set row_height 3.78

set group_lef [file normalize $::env(GROUP_LEF)]
set lef [open $group_lef]
set group_width  {}
set group_height {}
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> group_width group_height]} {
    break
  }
}
close $lef
if {$group_width eq ""} {
  error "outline.tcl: no SIZE in $group_lef"
}

set groups    4
set channel   38.40
set side      57.60
set south     37.80
set die_width [expr {2 * $side + $groups * $group_width + ($groups - 1) * $channel}]

# The band makes the die 1.6 times as wide as it is tall, and is never lower
# than 110 rows: the macro row with its pin keep-out takes 54, and the top's
# cells fill about half of the other 56 across the die.
set aspect    1.6
set band_rows [expr {int(ceil(($die_width / $aspect - $south - $group_height) / $row_height - 1e-6))}]
set band_rows [expr {max(110, $band_rows)}]
set band      [expr {$band_rows * $row_height}]

set die_height  [expr {$south + $group_height + $band}]
set band_bottom [expr {$south + $group_height}]

# Lower-left corners of the partition slots, west to east
set group_slots {}
for {set group 0} {$group < $groups} {incr group} {
  lappend group_slots [expr {$side + $group * ($group_width + $channel)}] $south
}

# The core is the whole die, so that rows reach the port buffers at the edges.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch [lindex $argv 0] {
    die     { puts [format "0 0 %.2f %.2f" $die_width $die_height] }
    core    { puts [format "0 0 %.2f %.2f" $die_width $die_height] }
    default { error "outline.tcl: give die or core" }
  }
}
