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
