==========================================
Sign-off run of record, make -j3 signoff
==========================================

.. sectnum::

Summary
=======

``make -j3 signoff`` ran as one command on 2026-12-22 from a clean checkout of commit af47011,
with ``build/`` linked to an empty folder under ``/var/cache``. It built both levels from their
sources to GDS, the kit-update ECO build of each level from its frozen routed database, ran
``signoff run`` on the four builds and the project's own checks. It took 4 h 36 min on a machine
shared with other runs (eight threads a flow).

The verdicts are listed below.

================ ======================================== ==============================================
Build            Verdict                                  Misses
================ ======================================== ==============================================
das_group        SIGNOFF PASS, 30 checks                  none
das_top          SIGNOFF PASS, 31 checks (levels, DRC,    none
                 LVS, slack, electrical, clocks, record)
das_group-eco    SIGNOFF PASS, 31 checks (frozen)         none; ``--release`` run also SIGNOFF PASS
das_top-eco      SIGNOFF OPEN, 31 checks passed           ``record``: no row yet (first build); recorded
                 (frozen and levels among them)           after the run; ``--release`` run then
                                                          SIGNOFF PASS (32 checks)
================ ======================================== ==============================================

The own checks gave the results below.

========================================== ======== =====================================================
Check                                      Result   Figure
========================================== ======== =====================================================
``scripts/flat_timing.sh``                 FAIL     setup +0.105 ns; hold -0.078 ns (slow), -0.091 ns (fast)
``scripts/clock_report.sh das_group``      pass     register spread 0.348 ns slow, 0.169 ns fast
``scripts/clock_report.sh das_top``        FAIL     partition offset -0.420 to -0.537 ns slow,
                                                    -0.167 to -0.235 ns fast; pin spread 0.036 ns (pass)
``scripts/scan_flush.sh`` (both levels)    pass
``scripts/reset_xcheck.sh``                pass     2,703 samples of 11 control outputs, none unknown
``check_floorplan.tcl`` placed, routed     pass     53.00% placed (judged), 55.38% routed (reported)
``check_top.tcl``                          pass     outline 1.5983:1, channels 38.4 um, 28 chains
``flat_timing.sh`` on the ECO builds        FAIL     setup +0.336 ns; hold -0.126 ns (slow), -0.058 ns (fast)
``clock_report.sh das_group`` ECO          pass     register spread 0.357 ns slow, 0.146 ns fast
``clock_report.sh das_top`` ECO            FAIL     partition offset -0.444 to -0.545 ns slow,
                                                    -0.134 to -0.202 ns fast; pin spread 0.030 ns (pass)
``check_floorplan.tcl`` ECO, frozen macros pass     4 macros as in the frozen database
``check_top.tcl`` ECO, frozen macros       pass     8 macros (4 band, 4 partitions) as frozen
========================================== ======== =====================================================

Stage times
===========

The stage times of the run are listed below, in seconds. The partition's sign-off and its ECO build
ran beside the top's layout, and the top's sign-off beside its ECO build.

===================== ========= ======= ============= ===========
Stage                 das_group das_top das_group_eco das_top_eco
===================== ========= ======= ============= ===========
synthesis             49        79
floorplan             12        40
global placement      158       719
detailed placement    44        215
clock tree            56        162
global route          222       506
detailed route        1,229     2,573
swap proof                              67            40
swap and reroute                        2,213         3,020
ECO round             1,266     1,070   582           1,057
final and GDS         108       224     131           179
===================== ========= ======= ============= ===========

Frozen builds
=============

The partition was built from the same sources and scripts as closure run 3 (``group_closure.rst``),
and its figures equal that run's (setup +0.235 ns, hold +0.042 ns
fast, 55.38% routed). It passed every check, ``record`` included, against the figures renewed after
run 3.

The top is a new layout. Two changes of commit af47011 and one of run 3 closed its misses:

* The ECO round puts a delay cell (``sg13g2_dlygate4sd3_1``) in front of every endpoint that the
  resizer leaves under 0.02 ns of hold slack, when the pin's setup slack exceeds 1.5 ns. In run 3
  the resizer stopped at -0.029 ns on three left-FIFO head scan inputs (RSZ-0064). On the run-3
  database the step inserted five cells and gave +0.039 ns slow, +0.047 ns fast after routing.
  In this run the tree came out differently, the resizer repaired the head scan inputs itself,
  and the step put two cells on left-FIFO macro data pins (+0.017 and +0.020 ns before).
* The clock fanout split of ``flow/das_top/clock.tcl`` (8 buffers added) removed the fanout-16
  clock buffers of the delay generator's gated clocks.
* The record figures of the top were renewed from run 3's layout before the run; this layout lies
  within 2% of them.

The ECO round's log of the top reads::

   eco: before slow setup WNS   0.022 ns TNS    0.000 ns, hold WNS  -0.174 ns TNS   -2.460 ns
   eco: before fast setup WNS   2.515 ns TNS    0.000 ns, hold WNS  -0.040 ns TNS   -0.973 ns
   eco: hold delay cells 2 inserted, 0 endpoints left
   eco: after  slow setup WNS   0.105 ns TNS    0.000 ns, hold WNS   0.036 ns TNS    0.000 ns
   eco: after  fast setup WNS   2.516 ns TNS    0.000 ns, hold WNS   0.048 ns TNS    0.000 ns
   eco: after  slew 0, capacitance 0, fanout 0 violations

Sign-off's figures of the top are compared with run 3 below.

=============================== ======================= =======================
Figure                          Run 3 (c009545)         This run (af47011)
=============================== ======================= =======================
Setup WNS, slow                 +0.162 ns               +0.105 ns
Hold WNS, fast                  -0.029 ns (3 endpoints) +0.010 ns
Hold WNS, slow                  +0.012 ns               +0.036 ns
Fanout over 8                   4 clock buffers         none
Clock pins spread, slow         0.063 ns                0.036 ns
Power (workload, all levels)    104.6 mW                104.6 mW
IR drop, VSS                    0.198%                  0.198%
Cells, all levels               95,224                  95,224 logic and registers
Verdict                         FAIL (4 checks)         PASS
=============================== ======================= =======================

Open at the frozen builds
-------------------------

Both own checks that fail have one cause. The partitions' registers receive ``clk_core`` 0.42 to
0.54 ns (slow) and 0.17 to 0.24 ns (fast) before the top's registers. The tree builder balanced
the top's registers against each partition pin plus the insertion delay of the partition's view,
which it reads from the latest register (2.465 ns) instead of the mean (2.24 ns), and it estimated
the long spine wires slower than they route. Flat timing counts the port budgets from the mean of
all registers, which the early partitions pull 0.26 ns ahead of the top's own mean, so the inputs
``exch_in_data`` into ``u_exchange.u_left_fifo.in_data`` and two queue ``out_valid`` registers
miss hold by up to 0.091 ns there, while the view-based sign-off passes them. Every path across a
partition boundary passes (hold +0.212 ns at least). A fix (clock wire estimates and a delay at
the spine's root, ``flow/das_top/clock.tcl`` and ``clock_taps.tcl``) was tried on run 3's
placement through detailed routing, where it brought the offset to +0.05 to +0.07 ns slow and
+0.04 to +0.05 ns fast with a pin spread of 0.032 ns. It has not been through the ECO round or
sign-off, and its routed, pre-ECO setup was -0.486 ns on register-file read paths with 1.0 to
1.4 ns slews that were not explained.

The clock report's flat session puts u_group3's registers 0.085 ns earlier than the flat timing
session does (offset -0.537 against about -0.45 ns); the cause was not found.

ECO builds
==========

The swap replaced 3,482 cells of the partition (1,343 ``sg13g2_buf_1``, 2,118 ``sg13g2_inv_1``,
21 ``sg13g2_a221oi_1``) and 5,523 of the top (4,315, 1,014 and 194), with the swapped synthesis
netlists proven equal to the frozen ones. ``scripts/banned_cells.py`` found no banned cell in the
final netlists of either ECO build (3,482 and 5,523 in the frozen ones). The timing before and
after the update is in ``doc/eco_timing.rst``.

The partition's ECO build passed every check at the raised capacitance, the frozen outline, pins,
pin order and ports among them, and ``scripts/frozen_macros.tcl`` found its four macros as in the
frozen database. Its ``signoff run --release`` (``-D variant=eco``) gave SIGNOFF PASS.

The top's ECO build read the ECO partition's views. Its repair round reported a setup miss of
-0.028 ns at ``u_group3/echo_valid`` by its own extraction, where sign-off's timing of the same
database gives +0.095 ns (the round's figure was not investigated further). Sign-off passed every
check but ``record`` at the raised capacitance, the frozen outline, pins, pin order and ports and
the partitions' levels check among them, and ``scripts/frozen_macros.tcl`` found the four band
macros and four partition copies as in the frozen database. ``record`` was open because
``runs/signoff.csv`` had no row for the build before its first sign-off; the figures were then
written by ``signoff run signoff/das_top.toml -D variant=eco --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,levels --record`` on this
run's build and committed (5a73c30). The first ``signoff run --release`` failed only ``record``,
since that partial run had not written the goal figure ``window_cycles_at_two_depths``; after
``--only bench,goals --record`` (8d1dcee) the second gave SIGNOFF PASS with 32 checks.

=============================== ======================= =======================
Figure                          das_top                 das_top-eco
=============================== ======================= =======================
Setup WNS, slow                 +0.105 ns               +0.095 ns
Hold WNS, fast                  +0.010 ns               +0.022 ns
Hold WNS, slow                  +0.036 ns               +0.024 ns
Power (workload, all levels)    104.6 mW                106.9 mW
IR drop, VSS                    0.198%                  0.194%
Placed cells (top)              29,559                  29,895
Banned cells                    5,523                   0
Verdict                         PASS                    OPEN (record); release PASS
=============================== ======================= =======================

Flat timing of the ECO builds misses hold at the same exchange inputs as the frozen builds, by
up to 0.126 ns at the slow corner, from the same clock offset.

Hand-off views
==============

``make handoff`` at commit d9d0639 (the same stage keys as af47011) on the builds of this run wrote
GDS, LEF, the slow, typical and fast Liberty views (one session each), netlist, SPEF and SDC of the
frozen and ECO builds of both levels into ``build/handoff/das_group``, ``das_group_eco``,
``das_top`` and ``das_top_eco``, without rebuilding any stage. The views are not committed.
