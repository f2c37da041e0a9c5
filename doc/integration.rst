================================
Uranophane-DAS integration notes
================================

.. sectnum::

Placement in the chip
=====================

``das_top`` is a rectangular block of 3,993.6 x 2,498.58 um with its signal pins on all four edges and
its supply on TopMetal2. Exchange input and the transmit bus enter on the west edge, exchange
output and the transmit bus leave on the east edge, the four echo streams enter on the south edge
under their partitions, and the beam, register, sync, clock, reset and scan pins stand on the north
edge. TopMetal2 carries power only, and the chip's grid joins the block's TopMetal2 straps. Signals
of the block use Metal1 to TopMetal1.

The transmit bus keeps the transmit block's pin order. Bit i stands at the same height on the west
and east edges, from bit 0 at the south end to bit 95 at the north end, as listed in
``doc/tx_pin_order.rst``.

Hand-off views
==============

``make handoff`` writes the views of both levels, frozen and after the kit update, into
``build/handoff/``. The frozen build is timed with the installed kit and the ECO build with the
updated kit (banned cells removed, wire capacitance raised). A chip that uses the updated kit
takes the ECO views.

=============================== ===============================================================
Folder                          Contents
=============================== ===============================================================
das_top, das_top_eco            das_top.gds (partition layout merged), das_top.lef,
                                das_top_{slow,typ,fast}.lib, das_top.v, das_top.spef, das_top.sdc
das_group, das_group_eco        the same for one partition copy
=============================== ===============================================================

Each Liberty view is written in its own session with one corner loaded. The slow and fast views
read the ECO round's extraction at that corner (maximum and minimum RC), and the typical view reads
the flow's final extraction. The clock trees are propagated when the views are written, so the
arcs from the clock pins include the block's insertion delay listed under Clock insertion delay.
The views carry the 5% on-chip variation as follows. OpenROAD's ``write_timing_model`` leaves
``set_timing_derate`` out, so ``flow/lib/abstract.tcl`` adds to each input pin's setup and hold
constraint the derate of its worst path inside the block (the difference between the pin's worst
register slack without and with the derates). The arcs from the clock pins are written without
the derates, so the chip's own derates apply to them as to any cell.

Clocks and resets
=================

The three clocks are mutually asynchronous and need no phase relation. Each clock drives its own
port directly, and the block's clock trees start at the ports. Each reset port may be asserted at
any time, asynchronously, and is released inside the block through a two-stage synchronizer. A
reset of one domain alone has the effects listed in the interface specification, section Access
rules, and leaves the other domains running.

In scan shift every clock runs at 20 MHz or slower with ``scan_en`` and ``test_mode`` high.
``test_mode`` also takes the reset ports straight to the registers, so the tester controls reset
during scan. Chains 0 to 15 run through the four partitions, 16 to 25 through the top's core
registers, 26 through the transmit pass-through and 27 through the register handshake.

Chip chain
==========

Four chips of one probe are joined in a chain from position 0 at the west to position 3 at the
east. The connections between neighbours are listed below.

======================== ======================== =============================================
From chip k              To chip k+1              Path
======================== ======================== =============================================
exch_out_data, _valid    exch_in_data, _valid     100 MHz pad link, at most 32 core cycles
exch_in_ready            exch_out_ready           back through the same link
sync_go_out              sync_go_in               through pads and board, HOP cycles in all
======================== ======================== =============================================

``sync_done_out`` of chip k+1 goes to ``sync_done_in`` of chip k. The transmit block drives
``sync_tx_req`` of chip 0 and takes ``sync_tx_go`` of any chip, which all pulse in the same core
cycle. ``exch_in_valid`` of chip 0 and ``exch_out_ready`` of the last chip are tied low and high.

Register settings for the chain
-------------------------------

The host sets each chip's CHIP register to the chip count and its own position, and the same HOP
and QUIET values in every chip. The rules below fix the two timing registers.

* HOP is the number of core cycles from one chip's ``sync_go_out`` edge to the next chip's, with
  every pad, board and retiming stage between them counted. A direct wire gives 2.
* QUIET is at least the pad link's latency of 32 core cycles and at least (N-1)(HOP+1)+1. The
  reset value of 64 covers four chips up to HOP = 20.

A HOP that is too small or too large makes the chips fire in different cycles, and a QUIET below
either bound lets a word of an old window or a stale go token reach a chip that has been re-armed.

Host sequence
-------------

After power-up and after a core reset of any chip, the host writes ABORT to every chip, brings up
every chip whose STATUS shows RESET_SEEN, and then writes ARM to the other chips. A bring-up clears
RESET_SEEN before it programs the chip and reads STATUS after ARM. If RESET_SEEN is set in that
read, the host starts the sequence again. The interface specification, section Host sequence,
gives the order in full.

Timing budgets at the pins
==========================

The block's ports are budgeted from the mean clock arrival at its registers. The surrounding logic
must meet the figures below.

============================ ============= ====================================================
Ports                        Clock         Delay outside the block, each way
============================ ============= ====================================================
echo*, beam_*                clk_core      3.3 ns
exch_*, sync_*               clk_core      4.6 ns
tx_in, tx_out                clk_tx        3.0 ns
reg_*                        clk_reg       18 ns
============================ ============= ====================================================

The timing views come from the routed databases of release 1.5's sign-off run
(``runs/signoff_run_1_5.rst``), one corner per session. Release 1.5's views were written before
the derate correction described above, so their input setup and hold constraints are short of the
derate inside the block (up to 0.31 ns in the kit-update partition's slow view). Views written by
main carry it; main has not had a release run yet (README, Status).

Clock insertion delay
---------------------

The mean clock arrival at the registers, measured from the clock ports by sign-off on release
1.5's run (the mean of the arrivals that its timing reports list for each clock's registers), is
listed below. Port budgets count from these arrivals.

============= ========= ========== ========== ========== =====================================
Build         Clock     Slow       Typical    Fast       Measured at
============= ========= ========== ========== ========== =====================================
das_top       clk_core  4.994 ns   3.179 ns   2.203 ns   the top's 4,376 core registers
das_top       clk_tx    1.620 ns   1.030 ns   0.700 ns   194 transmit registers
das_top       clk_reg   0.797 ns   0.493 ns   0.322 ns   87 register-port registers
das_group     clk_core  2.629 ns   1.667 ns   1.136 ns   its 1,681 registers, from its clock pin
das_group-eco clk_core  2.674 ns   1.696 ns   1.156 ns   the same, after the kit update
============= ========= ========== ========== ========== =====================================

The partitions' registers receive ``clk_core`` between 0.009 ns before and 0.006 ns after the
top's registers (slow) and between 0.003 ns before and 0.005 ns after them (fast), within the
budget of 0.05 ns, and the four partition clock pins lie within 0.006 ns of each other
(``scripts/clock_report.sh``). Sign-off times the top through the partitions' views, and a flat
analysis of the whole block with every copy's netlist and extraction (``scripts/flat_timing.sh``)
passes in both modes, with setup +0.266 ns (slow) and hold +0.040 ns (fast). On the kit-update
build the same analysis misses setup by up to 0.118 ns at the slow corner from the ports
``echo0_valid`` to ``echo3_valid`` into each copy's ``echo_ready`` register, where sign-off through
the views gives +0.196 ns. The kit-update swap's reroute laid neighbours along three 0.7 mm nets of
that path, and the partition's views (without the derates at their inputs) and its echo budget
(3.3 ns, without the top's buffers and clock-tree variation) hid it from the rounds and from
sign-off (``runs/flat_timing_trace_1_5.rst``). Main mends both: the views carry the derates and
the partition's echo budget is 4.0 ns.

Power
=====

Power enters on the VDD and VSS pin shapes of the top's grid. The static IR-drop limit of 3% per rail
is shared as 1.5% inside each partition and 1.5% in the top. The figures below come from sign-off's
power and IR checks on release 1.5's run, with the activity of the bench's workload.

==================== ============ ============ ============ ==========================
Build                Power        IR drop VSS  IR drop VDD  Limit
==================== ============ ============ ============ ==========================
das_top (all levels) 103.98 mW    0.163%       0.177%       1.5% at the top
das_group            15.58 mW     0.129%       0.124%       1.5% in the partition
das_group-eco        15.90 mW     0.134%       0.129%       1.5% in the partition
==================== ============ ============ ============ ==========================

The top's power counts each partition copy with its own run's power; the SRAM macros took 62.5 mW
of it in release 1.4's run, a share not read again in release 1.5's. The kit's SRAM Liberty states the read-data output limit as 6.4e-14 in pF units;
the flow and the views use 0.064 pF.

Known limits
============

The limits below are known from release 1.5's sign-off run (``runs/signoff_run_1_5.rst``).

* The frozen block's hold slack is +0.040 ns at the fast corner, under the 0.05 ns margin that
  its repair aims for. A chip-level analysis with other
  parasitics or a larger hold uncertainty should time these paths again from the views.
* The views hold the block's timing at the corners of the sign-off run only (slow 1.08 V 125 C,
  typical 1.2 V 25 C, fast 1.32 V -40 C, the SRAM at -55 C).
* Scan shift has been simulated on the final netlists of the frozen builds, and the reset X check
  on the RTL. The ECO builds are held to the frozen logic by sign-off's equivalence check.
