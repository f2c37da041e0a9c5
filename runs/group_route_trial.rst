========================================
Clock tree and global route of das_group
========================================

.. sectnum::

Run
===

The partition was taken from placement through the clock tree (``make das_group_clock``) and into
global routing (``make das_group_route``) with eight threads, on the RTL and floorplan of commit
edf97ae with the clock-tree and routing settings of ``flow/das_group/config.mk``. Timing is with
propagated clocks, both corners loaded and placement parasitics.

Result
======

The clock tree met timing, and global routing did not converge. The figures are listed below.

================= =========== ===================== ================ =========== ============
Stage             Run time    Setup WNS/TNS (slow)  Hold WNS (fast)  Overflow    Cell area
================= =========== ===================== ================ =========== ============
placement         315 s       +0.575 / 0.000 ns     not repaired     0 (trial)   298,833 um2
clock tree        57 s        +0.287 / 0.000 ns     +0.026 ns        not run     331,400 um2
global route      stopped     not reached           not reached      3,050       not reached
================= =========== ===================== ================ =========== ============

The tree added 516 clock buffers. Register insertion delay at the slow corner is 2.282 to 2.542 ns
(mean 2.428 ns, skew 0.260 ns), and the four macros sit at a mean of 2.438 ns with 0.037 ns of
spread (``scripts/clock_report.sh``). Repair upsized 5 cells for setup and added 434 hold buffers,
almost all on the macros' ``A_DIN`` inputs.

Global routing was still overflowing after 30 congestion iterations, then started to drop the
clock nets' spacing rules one net at a time (GRT-0273), and was stopped after about 6.5 minutes. A
separate session on the same database gave 3,050 units of overflow: Metal2 904, Metal3 941,
Metal4 1,088 and Metal5 117.

Cause
=====

2,892 of the 3,050 units lie on routing cells of zero capacity over the upper macro pair
(``u_odd_high`` 1,445, ``u_even_high`` 1,426), and 133 more run horizontally in the pin channel
between those two macros. A macro blocks Metal1 to Metal3 and leaves no Metal4 gap wider than
0.5 um, so the only upright paths are the two side channels of about 73 um, which hold almost no
cells. About 33 nets join cells on both sides of ``u_odd_high`` near x = 450 um and would need a
detour of about 370 um each way: echo-store control registers split between the upper channel and
the area north of the macros, clock branches (``clkbuf_5_20_0``, ``clkbuf_5_21_0`` and the clock
gate of ``u_select/g_half[1]`` north of the macro with its 146 registers in the channel), hold
buffers, and a dozen sample-register bits. The placed design routed with no overflow, so the
clock tree and the hold buffers pushed a layout that was at its limit over it.

Trials in separate sessions at global route, none of which removed the overflow, are listed below.

========================================================== =================== ===========
Change                                                     Overflow            Baseline
========================================================== =================== ===========
Metal2 and Metal3 adjustment 0.4                           1,320 (5 iter.)     2,252
adjustments 0.3, 0.3, 0.1, 0.1                             over after 30 iter.
clock spacing rules removed                                2,231               2,252
more Metal2 in the side channels                           2,472               2,252
clock gates moved to their registers                       935                 898
same, with 48 echo-store cells moved into the channel      1,572               1,039
========================================================== =================== ===========

Next
====

The floorplan has to keep every net of the upper pin channel inside it or lead it out by a side
channel: the echo-store control and the buffers of the north inputs that feed it at one end of the
upper channel beside a side channel, and a clock trunk of the project's own down the side channels
to the channel's registers. Detailed routing, fill and GDS were not run.

Second round: the pin channels led out by the side channels
===========================================================

Cause, read from the congestion and the placement
-------------------------------------------------

Global placement ignores the macros. The echo-store address and count logic sat in the upper pin
channel while the logic feeding it sat north of ``u_odd_high`` at x = 450 um, and repair buffers on
the bank-select lines stood at y = 943 um, driving muxes in the channel. The tree builder moves a
clock gate to the middle of its sinks, so ``u_select/g_half[1]``, with 130 channel registers and
16 north registers, ended at y = 1,024 um, and 36 branch nets of the gated clocks ran over the
macros. With the shared layer adjustments the 256 sample bits and about 30 more nets fill both side
channels.

Fix
---

``flow/das_group/place.tcl`` now puts the sample-bit output buffers at the north ends of the side
channels (120 west, 136 east), the bank-select registers in the middle of their channel, the
echo-store control (169 cells) in the west side channel beside the upper channel, buffers whose
loads sit in one pin channel among those loads (34 cells), and a buffer at a side channel on each
of the 8 scan hops that cross the macro stack. ``flow/das_group/clock.tcl`` feeds each clock branch
whose sinks all sit in a pin channel from a buffer in the side channel beside it, moves branches
with sinks on both sides to the stack's north edge, and places the moved cells legally before
repair. ``flow/das_group/route.tcl`` lowers the global router's reserve for the partition to 0.50
on Metal2, 0.30 on Metal3 and 0.05 above.

Result
------

The runs of this round are listed below. Runs 1 to 4 were stopped in global routing while still
overflowing, and their overflow is from separate 10-iteration sessions on the same database.

===== ============================================= ========== ===================== =========
Run   Change                                        Placed WNS Tree setup/hold fast  Overflow
===== ============================================= ========== ===================== =========
1     echo control and bank selects moved           +0.433     +0.122 / +0.044       1,398
2     buffers at the side channels, clock moves     +0.472     +0.169 / +0.029       694
3     scan hops, wider clock moves                  +0.544     +0.022 / -0.222       416
4     clock cells placed legally before repair      +0.482     -0.054 / -0.184       695
5     router reserve of ``route.tcl``               +0.482     -0.054 / -0.184       0
===== ============================================= ========== ===================== =========

Run 5 is the committed state. Its global route finished with no overflow after 12 extra
iterations in 297 s, and antenna repair ended at 0 violations. The report lines at global route::

    setup WNS slow    -0.105 ns
    setup TNS slow    -0.270 ns
    hold WNS fast     -0.218 ns

The setup misses are the ``row_out`` outputs, and the hold misses the echo input registers
(``write_data[48]`` to ``[52]``). The moved clock branches spread the register clock arrival at the
fast corner to 1.115 to 1.792 ns, against a skew of 0.260 ns before, so the echo input registers
clock late and the mean arrival that the port budgets count from has moved. The repair in
``clock.tcl`` ended at +0.050 ns of hold against ``flow.sdc`` while the stage report, which reads
the functional and scan constraints, shows -0.184 ns, and the cause of that difference was not
found. Detailed routing was not started.

The next run keeps run 2's milder clock moves with the router reserve of ``route.tcl``, which has
not been tried, and balances the moved branches against the rest of the tree.
