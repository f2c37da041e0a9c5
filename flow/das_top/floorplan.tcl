# ============================================================================
# floorplan.tcl  Partitions, band macros, pins and keep-outs of the top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/das_top/outline.tcl

set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top

set track_north 0.48
set track_east  0.42
set layer_north Metal2
set layer_east  Metal3

# Instances of a master, by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Hard placement blockage over a box in um, with the rows inside it cut away,
# so that no idle rail needs the power grid there
proc keep_clear {left bottom right top} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_bottom < $bottom - 1e-3 || $row_top > $top + 1e-3 || $row_right <= $left || $row_left >= $right} {
      continue
    }
    set site   [$row getSite]
    set pitch  [microns [$site getWidth]]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row

    set west_sites [expr {int(floor(($left - $row_left) / $pitch + 1e-6))}]
    set east_left  [expr {$row_left + ceil(($right - $row_left) / $pitch - 1e-6) * $pitch}]
    set east_sites [expr {int(floor(($row_right - $east_left) / $pitch + 1e-6))}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [dbu $row_left] [dbu $row_bottom] \
        $orient HORIZONTAL $west_sites [$site getWidth]
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [dbu $east_left] [dbu $row_bottom] \
        $orient HORIZONTAL $east_sites [$site getWidth]
    }
  }
}

# Ports on the net of an instance pin
proc ports_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# ----------------------------------------------------------------------------
# Partitions in chain order
# ----------------------------------------------------------------------------
# The chain is traced through the row words: the first copy takes its row_in
# from top logic, and each next one from the row_out of the one before.

set group_master das_group
set copies [instances_of $group_master]
if {[llength $copies] != $groups} {
  error "floorplan: [llength $copies] copies of $group_master, $groups expected"
}

set feeds {}
foreach copy $copies {
  lappend feeds [[$copy findITerm "row_out\[0\]"] getNet]
}
set chain {}
foreach copy $copies {
  if {[[$copy findITerm "row_in\[0\]"] getNet] ni $feeds} {
    lappend chain $copy
  }
}
for {set group 1} {$group < $groups} {incr group} {
  set feed [[[lindex $chain end] findITerm "row_out\[0\]"] getNet]
  foreach copy $copies {
    if {[[$copy findITerm "row_in\[0\]"] getNet] eq $feed} {
      lappend chain $copy
    }
  }
}
if {[llength $chain] != $groups} {
  error "floorplan: the row chain links [llength $chain] of $groups copies"
}

# Each copy keeps R0, so its row and drain pins face the neighbours' and its
# broadcast pins face the band.
foreach copy $chain {x y} $group_slots {
  place_fixed $copy $x $y R0
}

# Plain channels between the copies
for {set group 1} {$group < $groups} {incr group} {
  set west_right [expr {[lindex $group_slots [expr {2 * $group - 2}]] + $group_width}]
  set east_left  [lindex $group_slots [expr {2 * $group}]]
  keep_clear $west_right $south $east_left $band_bottom
}

# ----------------------------------------------------------------------------
# North pins by place
# ----------------------------------------------------------------------------
# The three gaps between band macros and the east end each stand over one
# partition and carry its scan pins. The interfaces go where their logic is:
# sync beside the exchange control, clocks, resets and test controls near the
# middle, the register port between the table macros above the register file,
# and the beam port at the east end above the beam queue.

set group_scan {}
foreach copy $chain {
  set ports {}
  foreach iterm [$copy getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin] || [string match scan_out* $pin]} {
      lappend ports {*}[ports_on $copy $pin]
    }
  }
  lappend group_scan [lsort -dictionary $ports]
}

set sync_ports     {sync_tx_req sync_tx_go sync_done_in sync_done_out sync_go_in sync_go_out}
set control_ports  {clk_core clk_tx clk_reg rst_core_n rst_tx_n rst_reg_n scan_en test_mode}
set register_ports [concat reg_req reg_ack reg_write [bus_bits reg_addr] \
                      [bus_bits reg_wdata] [bus_bits reg_rdata]]
set beam_ports     [concat beam_valid beam_ready [bus_bits beam_data]]

set north_places [list \
  [concat [lindex $group_scan 0] $sync_ports] \
  [concat [lindex $group_scan 1] $control_ports] \
  [concat [lindex $group_scan 2] $register_ports] \
  [concat [lindex $group_scan 3] $beam_ports]]

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------
# One row along the north edge, pins facing south onto the band's logic. The
# partial-beam banks are at the west end above group 0's row input, the table
# macros east of them above the delay generator. Each macro is followed by
# one place for north pins: a gap that holds its pins two tracks apart with
# 10 um to each macro and is at least 40 um wide, and then the east end.

set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory        [[ord::get_db] findMaster $memory_master]
set memory_width  [microns [$memory getWidth]]
set memory_height [microns [$memory getHeight]]
set memory_bottom [expr {$die_top - $memory_height}]

set north_pitch  [expr {2 * $track_north}]
set gap_margin   10.0
set min_gap      40.0
set pin_keep_out 11.34

set band_macros [list \
  [find_macro $memory_master "*u_exchange.*_even.*"] \
  [find_macro $memory_master "*u_exchange.*_odd.*"] \
  [find_macro $memory_master "*u_delay_gen.*_even.*"] \
  [find_macro $memory_master "*u_delay_gen.*_odd.*"]]

# The top's core chains 16 to 25 are stitched in strips of equal count from
# west to east, so each pair of ports goes to the place nearest the middle of
# its strip. The clk_tx chain 26 runs from the west register to the east one,
# and the clk_reg chain 27 stays by the register port.

set core_chains [lrange [bus_bits scan_in] 16 25]
set chain_count [llength $core_chains]
set place_middles {}
for {set place 0} {$place < [llength $north_places]} {incr place} {
  lappend place_middles [expr {$side + ($place + 1) * $memory_width + ($place + 0.5) * $min_gap}]
}
for {set index 0} {$index < $chain_count} {incr index} {
  set strip_middle [expr {($index + 0.5) * $die_width / $chain_count}]
  set distances [lmap middle $place_middles {expr {abs($middle - $strip_middle)}}]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set scan_index [expr {16 + $index}]
  lset north_places $nearest [concat [lindex $north_places $nearest] \
    "scan_in\[$scan_index\]" "scan_out\[$scan_index\]"]
}
lset north_places 0   [concat [lindex $north_places 0]   "scan_in\[26\]"]
lset north_places end [concat [lindex $north_places end] "scan_out\[26\]"]
lset north_places 2   [concat [lindex $north_places 2]   "scan_in\[27\]" "scan_out\[27\]"]

set left $side
set place_lefts {}
foreach macro $band_macros places $north_places {
  place_fixed $macro $left $memory_bottom R0
  set left [expr {$left + $memory_width}]
  lappend place_lefts $left
  set gap [expr {max($min_gap, [llength $places] * $north_pitch + 2 * $gap_margin)}]
  set left [expr {$left + [snap_up $gap $site_width]}]
}
set east_end [lindex $place_lefts end]

# The gaps are no place for cells, and the pins need free rows below the row.
keep_clear $die_left [expr {$memory_bottom - $pin_keep_out}] $east_end $die_top

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------
# The east end has room for a wider pitch.

foreach places $north_places start $place_lefts copy $chain \
    pitch [list $north_pitch $north_pitch $north_pitch [expr {2 * $north_pitch}]] {
  edge_pins north $layer_north $places [snap_up [expr {$start + $gap_margin}] $track_north] $pitch
  lassign [box_microns [$copy getBBox]] copy_left - copy_right
  if {$start < $copy_left || $start > $copy_right} {
    puts "floorplan: warning, the pins at $start um are not above [$copy getName]"
  }
}

# ----------------------------------------------------------------------------
# South pins: echo streams
# ----------------------------------------------------------------------------
# Each echo port stands straight below the partition pin that it feeds, so
# the stream crosses the south strip through one port buffer.

foreach copy $chain {
  foreach iterm [$copy getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match echo_* $pin]} {
      continue
    }
    set ports [ports_on $copy $pin]
    if {[llength $ports] != 1} {
      error "floorplan: [$copy getName]/$pin meets [llength $ports] ports"
    }
    set x [expr {([lindex [box_microns [$iterm getBBox]] 0] + [lindex [box_microns [$iterm getBBox]] 2]) / 2.0}]
    edge_pins south $layer_north $ports [snap_down $x $track_north] 0
  }
}

# ----------------------------------------------------------------------------
# West and east pins: transmit bus and exchange
# ----------------------------------------------------------------------------
# Both buses use the band's part of the side edges below the macro row. The
# transmit bus comes first from the south, bit 0 lowest, and bit i of tx_in
# and tx_out stand at the same height. The exchange ports follow above it,
# nearer the partial-beam banks, each input at the height of its output.

set west_ports [concat [bus_bits tx_in]  exch_in_valid  exch_in_ready  [bus_bits exch_in_data]]
set east_ports [concat [bus_bits tx_out] exch_out_valid exch_out_ready [bus_bits exch_out_data]]

set side_bottom [snap_up [expr {$band_bottom + 2 * $row_height}] $track_east]
set side_top    [expr {$memory_bottom - $pin_keep_out - $row_height}]
set side_pitch  [snap_down [expr {min(4 * $track_east, ($side_top - $side_bottom) / [llength $west_ports])}] $track_east]
if {$side_pitch < 2 * $track_east} {
  error "floorplan: [llength $west_ports] side pins do not fit between $side_bottom and $side_top um"
}

edge_pins west $layer_east $west_ports $side_bottom $side_pitch
edge_pins east $layer_east $east_ports $side_bottom $side_pitch
