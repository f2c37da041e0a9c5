===========================
Routed top and its sign-off
===========================

.. sectnum::

Run
===

``make das_top_final`` took the top from synthesis to GDS at commit 6c6b002 with eight threads,
against the views of the routed partition (after its ECO round), with the 57.6 um side strips,
the row halo of 2.16 um at the band macros, the cross-clock test-control paths cut from the flow's
constraints and the repair margins of ``flow/das_top/layout.mk``. The stage figures are listed
below, at the slow corner for setup and the fast corner for hold unless noted.

================= ========== ================= ============== ==========
Stage             Run time   Setup WNS (ns)    Hold WNS (ns)  Overflow
================= ========== ================= ============== ==========
synthesis         31 s
floorplan         18 s
global placement  500 s
placement         163 s
clock tree        192 s      -0.205            +0.045
global route      284 s      -0.543            -0.095         0
detailed route    1,573 s    routed with 0 violations after the antenna rounds
ECO round         1,010 s    -0.593            -0.100 before
final             237 s      -0.593            +0.027 (slow -0.023)
================= ========== ================= ============== ==========

The tree added 331 hold buffers, and global routing put 939 diodes at partition pins. Every setup
miss from the tree on is at the four partitions' ``echo_valid`` pins (-0.116 to -0.593 ns in the
final report): the partition's view carries its own miss on that input (see
`group_signoff.rst`), and the four copies differ by their clock arrival. The ECO round upsized 4
cells, repaired hold on the left-FIFO macros' data inputs and rerouted 218 nets to no violation.

Sign-off
========

``signoff run signoff/das_top.toml --record`` on this layout (extra DRC rules left out, as
``signoff/das_top.toml`` says) passed lock, design, size, structure, equiv, bench (17 runs), antenna,
grid, placement, parasitics, corners, crossings (after the core reset's clear of the acknowledge
synchronizer on ``clk_reg`` was listed with its reason), coverage, macros, gatesim (24 of 24),
constrained, exceptions, power, sdc, routing, rtl, mutants and ir (0.11% on VDD, 0.14% on VSS, fed
at the TopMetal2 pins). It failed the checks below, which stand in ``signoff/pending``.

=========== ================================================================================
Check       Finding
=========== ================================================================================
slack       setup -0.587 ns at the slow corner, ``echo3_valid`` into ``u_group3/echo_valid``,
            one endpoint at each partition (the partition's own miss through its view); hold
            -0.016 ns at the slow corner on three data inputs of the left-FIFO macros
electrical  ``u_sync_agg.bc_capture`` drives the capture broadcast to the four partitions
            without a buffer (736.8 fF against 600 fF); ``scan_in[26]`` and ``scan_in[27]``, the
            ports that the flow adds for the ``clk_tx`` and ``clk_reg`` chains after the port
            buffers, meet logic directly
clocks      clock slew 155.9 ps against 150 ps at the typical corner at the two ``u_tx_reset``
            registers
=========== ================================================================================

LVS passed (11 items) and DRC passed with the main rules (no marker in 41 minutes; the partition's
layout inside counts as checked by its own run, which passed the extra rules too). The run also
recorded its figures in ``runs/signoff.csv``: 100% of lines and 99.3% of branches covered, 30 of
30 and 17 of 20 mutants caught, 100.5 mW at the workload, 94,628 cells at all levels. Its
verdict is FAIL, since the partition's own run said FAIL (check ``levels``), which is listed in
``signoff/pending`` too.

Clocks across the levels
========================

``scripts/clock_report.sh`` on the final top with sign-off's extraction gave the arrivals below
(slow corner, ns). The four partitions' clock pins are 0.49 ns apart, so the partitions'
registers arrive from 0.07 to 0.56 ns before the top's mean, and all 10,584 ``clk_core``
registers of the chip spread over 1.03 ns.

=================== ======= ======= ======= =======
Class               Pins    Min     Mean    Max
=================== ======= ======= ======= =======
top registers       4,376   4.336   4.868   5.094
partition pins      4       1.706   1.949   2.198
u_group0 registers  1,552   4.559   4.795   5.062
u_group1 registers  1,552   4.186   4.422   4.689
u_group2 registers  1,552   4.428   4.664   4.931
u_group3 registers  1,552   4.067   4.303   4.570
=================== ======= ======= ======= =======

Flat timing
===========

``scripts/flat_timing.sh`` read both levels' sign-off netlists and per-corner SPEF (each partition
copy with its own path) in ``sta``, one session per mode and corner. It failed:

======= ======= ======= ========== ========== =================
Mode    Corner  Check   WNS (ns)   TNS (ns)   Across a boundary
======= ======= ======= ========== ========== =================
func    slow    setup   -0.573     -4.852     -0.573
func    slow    hold    -0.039     -0.067     +0.537
func    fast    hold    -0.088     -0.886     +0.155
shift   slow    setup   +29.364    0.000      +39.493
======= ======= ======= ========== ========== =================

The setup misses are the partitions' echo count and ``echo_ready`` from ``echo_valid``, as in the
partition's own sign-off. The hold misses are at the top's own registers (delay-generator scan
inputs, exchange queue pointers) and at the left-FIFO macros; the top's sign-off, timed through
the partition views, passes them at the fast corner. The cause of that difference was not found
in this run.

Next
====

The partition's echo input path and its electrical misses come first, since the top sees them
through the views: buffering in the ECO round (a full global route before the incremental one
let ``repair_design`` run in a trial), and the echo control placed nearer the echo pins. At the
top, the capture broadcast needs a buffer tree, the two late scan ports need port buffers, and the
tree should balance the four partition clock pins against each other.
