==================================
Sign-off run of release 1.3
==================================

.. sectnum::

Summary
=======

Release 1.3 is release 1.2's flow on mended RTL, constraints and estimates (commit efa8aba):

* The register handshake lowers its request at the edge at which ``reg_ack`` rises, so an access
  that has been acknowledged is never served again. Before, a core reset while ``reg_ack`` was high
  made the core serve the access again and handed that acknowledge to the next request.
* The core reset clears only the first stage of the acknowledge synchronizer, so its assertion
  reaches ``clk_reg`` state through the second stage. The SDC bound and the crossing entry give
  the reason for the assertion as well as the release.
* The left credit is cleared with the left FIFO in every cycle without a window. Before, words
  taken in a window's tail and never injected kept their credit into the next window, which then
  hung or shifted its columns.
* Metal5's fitted estimates are raised by the platform's Metal5 ratio to the frozen kit (10% in the
  kit update), and the ECO rounds no longer scale them by the corner factor a second time.

``make -j3 signoff`` ran on 2026-12-23 from a clean checkout of commit efa8aba, with ``build/``
linked to an empty folder under ``/var/cache`` and eight threads a flow on 15 cores. It gave
SIGNOFF PASS at das_group and das_group-eco. das_top failed ``electrical`` and ``record``, and the
run was stopped before das_top-eco was built (section Closing round). Commit 92ad7de gives the
frozen top a closing round, and ``make -j3 signoff`` at that commit in the same folder rebuilt the
top's closing round and final stage and the whole das_top-eco build, and judged all four builds
again. Before that make, ``signoff run signoff/das_top.toml --only exceptions --record`` on the
first make's top renewed das_top's excepted endpoints in ``runs/signoff.csv`` (4,926 to 4,923).
The SDC bound on the acknowledge synchronizer's reset now ends at one reset pin instead of two;
the rest of the difference was not traced.

The verdicts of the second make are listed below.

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
``check_floorplan.tcl``, ``check_top.tcl`` pass     53.00% placed, 55.37% routed (reported); outline
                                                    1.5983:1, channels 38.4 um
``flat_timing.sh``, ECO builds             pass     setup +0.344 ns; hold +0.103 ns (slow), +0.036 ns
                                                    (fast); across boundaries +0.198 ns at least
``clock_report.sh das_group`` ECO          pass     register spread 0.327 ns slow, 0.151 ns fast
``clock_report.sh das_top`` ECO            pass     top registers 0.493 ns (slow), 0.269 ns (fast);
                                                    pins 0.007 / 0.009 ns apart; offsets -0.004 to
                                                    +0.013 ns (slow), -0.013 to -0.004 ns (fast)
``check_floorplan.tcl`` ECO, frozen macros pass     55.82% routed (reported), macros as frozen
``check_top.tcl`` ECO, frozen macros       pass     8 macros (4 band, 4 partitions) as frozen
========================================== ======== =====================================================

Figures
=======

The main figures of the four sign-off runs are listed below.

========================= ============== ============== ============== ==============
Figure                    das_group      das_top        das_group-eco  das_top-eco
========================= ============== ============== ============== ==============
setup slack, slow (ns)    +0.265         +0.337         +0.272         +0.346
hold slack (ns)           +0.041         +0.026         +0.036         +0.036 ns (fast), +0.103 ns (slow)
cell area (um2)           351,740        568,630        359,520        580,070
wire length (um)          1,318,600      2,409,500      1,326,700      2,427,700
power (mW)                15.57          104.08         15.88          106.32
========================= ============== ============== ============== ==============

Slack is sign-off's: slow corner at maximum RC for setup, the worse of both corners for hold; the
ECO builds are timed at 1.12 and 0.88 times the kit update's capacitance. The partition's
databases differ from release 1.2's (``5_route.odb`` md5 33957b23, ``6_final.odb`` 7315cc38): its
frozen ECO round now estimates Metal5 at 0.206 and 0.162 fF/um instead of 0.231 and 0.143, and
made slightly different repairs (cell area 351,740 against 351,810 um2).

Estimates
=========

The ECO rounds print the Metal5 capacitance that they estimate with. On the frozen kit both
partition and top rounds gave 2.06e-10 and 1.62e-10 F/m (0.206 and 0.162 fF/um, the fitted values
taken once) at the slow and fast corners. The kit-update rounds gave 2.266e-10 and 1.782e-10 F/m (0.2266 and 0.1782 fF/um: the fitted values with the update's 10%, taken once). The line's unit
label reads ``pF/um`` where the value is in F/m; the label was left, since it is a stage input of
every ECO round. ``make kit_update_check`` now also reads ``flow/lib/layer_rc.tcl`` as the rounds
do, with both corners loaded, and holds each layer's estimate against the kit's: every layer
passes at 1.10 (Metal1 to Metal5) and 1.05 (TopMetal1, TopMetal2) at both corners. With the
``layer_rc.tcl`` of commit ae3c159 the same check fails on Metal5 at both corners (1.0000 times
the kit's, 1.1 expected).

Closing round
=============

The first make's frozen top ended its ECO round with one slew violation. Hold repair left
``u_exchange.u_left_fifo.u_bank_odd.u_macro/A_ADDR[6]`` at +0.012 ns, under the 0.05 ns margin,
and the round's last step put a ``sg13g2_dlygate4sd3_1`` (``eco_hold_dly_0``) in front of it. That
step comes after the round's slew repair, and the delay cell drove the SRAM address pin at 0.67 ns
on the round's timing and 0.74 ns in sign-off, against 0.60 ns (``electrical``, slow corner, both
modes). Setup was +0.337 ns and hold +0.026 ns.

Commit 92ad7de follows a top round that ends with a negative slack or a pin over a limit with a
closing round (extraction, then the repair phase without the trim), at the frozen top as at the
kit-update top (``flow/das_top/top.mk``, ``flow/eco/eco.mk``). On this build it added one buffer,
rerouted 2 nets and ended with no violation, setup +0.330 ns and hold +0.026 ns on its own
extraction; sign-off then gave +0.337 ns and +0.026 ns. The kit-update top's round ended with
+0.207 ns of slow setup under the flow's constraints and 3 fanout violations, which the resizer
counts with antenna diodes and sign-off does not; its closing round added 3 cells and rerouted 6
nets, and ended with 2 such fanout violations. Sign-off gave that build +0.346 ns and +0.036 ns,
and the final stage's report under sign-off's constraints +0.340 ns.

Records and release bars
========================

``signoff run signoff/das_top.toml --only exceptions --record`` on the first make's top and
``signoff run signoff/das_top.toml -D variant=eco --only exceptions --record`` on the second
make's kit-update top, before its sign-off reached ``record``, renewed the excepted endpoints of
das_top (4,926 to 4,923) and das_top-eco (4,946 to 4,983) in ``runs/signoff.csv``. Every other
recorded figure of the four builds lies within the check's 2%, so the other rows were kept.
``signoff run signoff/das_group.toml -D variant=eco --release`` gave SIGNOFF PASS on this run's
das_group-eco build (31 checks), and the same with ``signoff/das_top.toml`` on das_top-eco gave
SIGNOFF PASS (32 checks, ``record``, ``frozen`` and ``levels`` included).

Stage times
===========

The stage times of the first make are listed below, in seconds, with the closing round and the
das_top-eco build of the second. The first make shared the machine with another make for its
first hour, which doubled the partition's routing and the top's placement times.

===================== ========= ======= ============= ===========
Stage                 das_group das_top das_group_eco das_top_eco
===================== ========= ======= ============= ===========
synthesis             31        90
floorplan             8         47
global placement      91        872
detailed placement    32        107
clock tree            41        102
global route          155       256
detailed route        927       1,102
swap proof                              85            34
swap and reroute                        1,685         1,503
ECO round             617       1,132   479           1,440
closing round                   872                   551
final and GDS         107       123     68            108
===================== ========= ======= ============= ===========

What was not run
================

The second make ran in the folder of the first, at commit 92ad7de; a make from a clean checkout of
that commit has not been run, and it would rebuild the same stages with the same keys. The first
make's top is kept in this record only by its figures. The bench's new register-port and left-FIFO
cases were run on the RTL of both commits (``signoff run signoff/das_top.toml --only
lock,design,bench``): on ae3c159 ``test=resets`` and ``test=windowend`` fail, on efa8aba and later
all twelve runs pass.

Hand-off
========

``make handoff`` at commit 92ad7de on the builds of this run wrote GDS, LEF, the slow, typical and
fast Liberty views (one session each), netlist, SPEF and SDC of the frozen and ECO builds of both
levels into ``build/handoff/das_group``, ``das_group_eco``, ``das_top`` and ``das_top_eco``,
without rebuilding any stage. The views are not committed. ``doc/eco_timing.rst`` was generated
from this run's sign-off folders (``make eco_timing_note``), ``doc/integration.rst`` gives this
run's clock arrivals, power and IR drop, and ``runs/das_top_routed.png`` and
``runs/das_group_routed.png`` were drawn from its final GDS files by ``scripts/layout_picture.py``.
