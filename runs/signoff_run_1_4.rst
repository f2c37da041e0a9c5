==================================
Sign-off run of release 1.4
==================================

.. sectnum::

Summary
=======

Release 1.4 is release 1.3's design and flow with one module per RTL file (commit a9090b0): the
acknowledge synchronizer ``sync_2ff_clear_first`` moved from ``rtl/sync_2ff.sv`` into
``rtl/sync_2ff_clear_first.sv``, and both levels' design lists and the top's module list
(``TOP_MODULES`` in ``flow/das_top/config.mk``) name the new file. The logic is unchanged.

``make -j3 signoff`` ran on 2026-12-24 from a clean checkout of commit a9090b0, with ``build/``
linked to an empty folder under ``/var/cache`` and eight threads a flow on 15 cores, from 02:52 to
05:17 UTC (2 hours 25 minutes). It built every level, frozen and kit-update ECO, and ended with
"make signoff: every step passed": SIGNOFF PASS at all four builds with the records of
``runs/signoff.csv`` as they stood (no renewal) and every own check passing.

================ ======================================== ==============================================
Build            Verdict                                  Misses
================ ======================================== ==============================================
das_group        SIGNOFF PASS, 30 checks                  none
das_top          SIGNOFF PASS, 31 checks                  none
                 (levels and record among them)
das_group-eco    SIGNOFF PASS, 31 checks (frozen)         none
das_top-eco      SIGNOFF PASS, 32 checks                  none
                 (frozen, levels and record among them)
================ ======================================== ==============================================

The own checks of the same make gave the results below.

========================================== ======== =====================================================
Check                                      Result   Figure
========================================== ======== =====================================================
``scripts/flat_timing.sh``                 pass     setup +0.347 ns; hold +0.103 ns (slow), +0.026 ns
                                                    (fast); across boundaries +0.188 ns at least
``scripts/clock_report.sh das_group``      pass     register spread 0.350 ns slow, 0.158 ns fast
``scripts/clock_report.sh das_top``        pass     top registers 0.491 ns (slow), 0.261 ns (fast);
                                                    partition pins 0.006 / 0.008 ns apart; offsets
                                                    -0.024 to -0.012 ns (slow), -0.013 to -0.004 ns
                                                    (fast)
``scripts/scan_flush.sh`` (both levels)    pass     28 chains of the top, 4 of the partition
``scripts/reset_xcheck.sh``                pass     2,703 samples of 11 control outputs, none unknown
``check_floorplan.tcl``, ``check_top.tcl`` pass     outline 1.5983:1, channels 38.4 um, 4,657 top scan
                                                    flip-flops in chains of at most 500
``flat_timing.sh``, ECO builds             pass     setup +0.344 ns; hold +0.103 ns (slow), +0.036 ns
                                                    (fast); across boundaries +0.198 ns at least
``clock_report.sh das_group`` ECO          pass     register spread 0.327 ns slow, 0.151 ns fast
``clock_report.sh das_top`` ECO            pass     top registers 0.493 ns (slow), 0.269 ns (fast);
                                                    pins 0.007 / 0.009 ns apart; offsets -0.004 to
                                                    +0.013 ns (slow), -0.013 to -0.004 ns (fast)
``check_floorplan.tcl``, ``check_top.tcl`` pass     macros as frozen
ECO, frozen macros
========================================== ======== =====================================================

Figures
=======

The main figures of the four sign-off runs are listed below. They equal release 1.3's
(``signoff_run_1_3.rst``), since the layouts do (section Same netlists and layouts).

========================= ============== ============== ============== ==============
Figure                    das_group      das_top        das_group-eco  das_top-eco
========================= ============== ============== ============== ==============
setup slack, slow (ns)    +0.265         +0.337         +0.272         +0.346
hold slack, fast (ns)     +0.041         +0.026         +0.036         +0.036
hold slack, slow (ns)     +0.215         +0.103         +0.223         +0.103
cell area (um2)           351,736        568,633        359,522        580,073
wire length (um)          1,318,611      2,409,531      1,326,733      2,427,739
power (mW)                15.57          104.08         15.88          106.32
IR drop, worse rail (mV)  1.34           2.11           1.36           2.20
logic cells               19,557         16,918         19,578         17,104
placed cells              25,410         29,841         25,484         30,138
excepted endpoints        0              4,923          0              4,983
========================= ============== ============== ============== ==============

Slack is sign-off's: slow corner at maximum RC for setup, hold at each corner, the worse of the
two modes. The ECO builds are timed at 1.12 and 0.88
times the kit update's capacitance. The figures are read from each build's ``report.json``.

Same netlists and layouts
=========================

The partition reads no synchronizer, and its stage keys are those of release 1.3. The top's
synthesis was run a second time at commit bbe3064 (release 1.3's RTL, ``make das_top_synth``) on
this run's partition views, in a folder of its own, and compared with this run's:

* ``1_synth.odb`` of both is the same file (md5 96a3fd6c).
* ``1_2_yosys.v`` differs only in ``src`` attributes: the checkout's path in every attribute and,
  on the two flip-flops of ``u_ack_sync``, the file and line of their process
  (``rtl/sync_2ff.sv:43`` and ``:51`` against ``rtl/sync_2ff_clear_first.sv:19`` and ``:27``).
  With the ``src`` lines left out the two netlists are equal.

Against the builds of release 1.3's second make (commit 92ad7de), still on the machine, the
``1_synth.odb`` files are the same at both levels (das_group 7cee4ea8, das_top 96a3fd6c), and the
``1_2_yosys.v`` netlists of both levels are equal with the ``src`` lines left out.

The final databases of this run are the same files as those of release 1.3's second make
(commit 92ad7de), which were still on the machine:

=================================== ============ ==========
Database                            Release 1.3  This run
=================================== ============ ==========
das_group ``5_route.odb``           33957b23     33957b23
das_group ``6_final.odb``           7315cc38     7315cc38
das_top ``6_final.odb``             ce72860b     ce72860b
das_group-eco ``6_final.odb``       3e0a1914     3e0a1914
das_top-eco ``5_route.odb``         099d3225     099d3225
das_top-eco ``6_final.odb``         5d1ac3e1     5d1ac3e1
=================================== ============ ==========

The ``6_final.gds`` files of both frozen levels differ from release 1.3's only in the dates of
their library and structure records (a record-by-record comparison with those two record types
left out), and ``scripts/layout_picture.py`` draws the same pictures from them, byte for byte.

Closing rounds
==============

As in release 1.3, the frozen top's ECO round ended with one slew violation (the hold delay cell
in front of ``u_exchange.u_left_fifo.u_bank_odd.u_macro/A_ADDR[6]``), and its closing round added
one cell, rerouted 2 nets and ended with none, setup +0.330 ns and hold +0.026 ns on its own extraction. The kit-update top's round
ended at +0.207 ns of slow setup under the flow's constraints with 3 fanout violations that the
resizer counts with antenna diodes; its closing round added 3 cells, rerouted 6 nets and ended
with 2 such violations. Sign-off passes fanout on both builds.

Release runs
============

``signoff run signoff/das_group.toml -D variant=eco --release -j 7`` and the same with
``signoff/das_top.toml``, side by side on this run's ECO builds, each with its own ``--out``
under ``build/release``, gave the verdicts in section Release verdicts.

Release verdicts
----------------

================ ======================================== ==============================================
Build            Verdict                                  Misses
================ ======================================== ==============================================
das_group-eco    SIGNOFF PASS, 31 checks                  none
das_top-eco      SIGNOFF PASS, 32 checks                  none
                 (frozen, levels and record among them)
================ ======================================== ==============================================

Both runs ended at 05:48 UTC.

Stage times
===========

The stage times of the make are listed below, in seconds.

===================== ========= ======= ============= ===========
Stage                 das_group das_top das_group_eco das_top_eco
===================== ========= ======= ============= ===========
synthesis             23        20
floorplan             4         8
global placement      42        228
detailed placement    18        39
clock tree            23        97
global route          88        180
detailed route        410       832
swap proof                              24            37
swap and reroute                        541           1,310
ECO round             353       861     319           1,348
closing round                   339                   635
final and GDS         53        106     51            102
===================== ========= ======= ============= ===========

The sign-off runs ended at 03:39 (das_group), 03:53 (das_group-eco), 04:17 (das_top) and 05:12
(das_top-eco).

Hand-off
========

``make handoff`` at commit a9090b0 on the builds of this run wrote GDS, LEF, the slow, typical and
fast Liberty views (one session each), netlist, SPEF and SDC of the frozen and ECO builds of both
levels into ``build/handoff/das_group``, ``das_group_eco``, ``das_top`` and ``das_top_eco`` in
1 minute 44 seconds, without rebuilding any stage. The views are not committed.
``doc/eco_timing.rst`` was generated from this run's sign-off folders (``make eco_timing_note``);
its figures equal release 1.3's. ``runs/das_top_routed.png`` and ``runs/das_group_routed.png``
drawn from this run's final GDS files by ``scripts/layout_picture.py`` equal the committed ones
byte for byte, so they were kept.

What was not run
================

The bench, mutants and coverage ran inside each level's sign-off on this commit's RTL; no new
test was added, since no behaviour changed. The equivalence of the two top netlists rests on the
comparison above; no formal equivalence check between them was run.
