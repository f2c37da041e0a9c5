==========================================
Sign-off run of flow 1.1, make -j3 signoff
==========================================

.. sectnum::

Summary
=======

``make -j3 signoff TOP_FLOW=1.1`` ran on 2026-12-22 in a checkout of commit 7d7b182 with
``build/`` linked to a folder under ``/var/cache`` that a first attempt of the same command at
commit 275b83a had filled. That attempt stopped at the top's sign-off, whose grid check found the
880 supply pins of the strip repeaters and of ``advance``'s distribution on no net (they were
kept from the resizer before ``global_connect`` tied them). Commit 7d7b182 ties them first and
changes nothing else, so the second make reused the partition's builds (same stage keys) and built
the top again from global placement. Both runs used eight threads a flow on 15 cores.

The verdicts are listed below.

================ ======================================== ==============================================
Build            Verdict                                  Misses
================ ======================================== ==============================================
das_group        SIGNOFF PASS, 30 checks                  none
das_top          SIGNOFF FAIL, 30 checks passed           ``record``: wire length 2.3729e+06 um against
                                                          2.4487e+06 recorded (release 1.0's layout);
                                                          recorded after the run, which then gave
                                                          SIGNOFF PASS (``--record``, 30 checks)
das_group-eco    SIGNOFF PASS, 31 checks (frozen)         none
das_top-eco      SIGNOFF FAIL, 31 checks passed           ``record``: setup +0.504 ns against +0.095 ns,
                 (frozen and levels among them)           wire length 2.3873e+06 um against 2.4638e+06,
                                                          excepted endpoints 4,976 against 4,938;
                                                          recorded after the run, which then gave
                                                          SIGNOFF PASS (``--record``, 31 checks)
================ ======================================== ==============================================

The own checks gave the results below.

========================================== ======== =====================================================
Check                                      Result   Figure
========================================== ======== =====================================================
``scripts/flat_timing.sh``                 pass     setup +0.239 ns; hold +0.051 ns (slow), +0.039 ns
                                                    (fast); across boundaries +0.155 ns at least
``scripts/clock_report.sh das_group``      pass     register spread 0.349 ns slow, 0.158 ns fast
``scripts/clock_report.sh das_top``        FAIL     partition pins 0.060 ns apart at the slow corner
                                                    (budget 0.05 ns; 0.027 ns fast); partition offsets
                                                    -0.024 to +0.040 ns slow, -0.006 to +0.024 ns fast
                                                    (pass); top register spread 0.446 ns (pass)
``scripts/scan_flush.sh`` (both levels)    pass
``scripts/reset_xcheck.sh``                pass     2,703 samples of 11 control outputs, none unknown
``check_floorplan.tcl`` placed, routed     pass     55.37% routed (reported)
``check_top.tcl``                          pass     outline 1.5983:1, channels 38.4 um, 28 chains
``flat_timing.sh``, ECO builds             pass     setup +0.505 ns; hold +0.013 ns (slow), +0.046 ns
                                                    (fast); across boundaries +0.148 ns at least
``clock_report.sh das_group`` ECO          pass     register spread 0.355 ns slow, 0.145 ns fast
``clock_report.sh das_top`` ECO            FAIL     u_group2 +0.055 ns at the fast corner (budget
                                                    0.05 ns; others +0.037 to +0.046 ns); slow
                                                    -0.015 to +0.016 ns; pins 0.029 ns (slow) apart
``check_floorplan.tcl`` ECO, frozen macros pass     macros as in the frozen database
``check_top.tcl`` ECO, frozen macros       pass     8 macros (4 band, 4 partitions) as frozen
========================================== ======== =====================================================

Figures
=======

========================= ============== ============== ============== ==============
Figure                    das_group      das_top        das_group-eco  das_top-eco
========================= ============== ============== ============== ==============
setup slack, slow (ns)    +0.261         +0.239         +0.291         +0.504
hold slack (ns)           +0.041         +0.039         +0.042         +0.013
cell area (um2)           351,810        558,429        359,410        569,820
wire length (um)          1,318,500      2,372,950      1,325,700      2,387,300
power (mW)                15.57          104.16         15.88          106.44
========================= ============== ============== ============== ==============

Slack is sign-off's: slow corner at maximum RC for setup, the worse of both corners for hold.
Against release 1.0 the top gained 0.133 ns of setup and 0.029 ns of hold. The partition's
layout changed only in its ECO round, which now reads its parasitics before its constraints
(setup +0.261 ns against +0.235 ns).

Top flow
========

The top's ECO round found +0.234 ns of slow setup before its repair (release 1.0's flow: +0.022
ns, the trials of ``top_flow_trial.rst``: -0.486 and -0.686 ns), added 30 cells and rerouted 62
nets in the plain global route, and ended at +0.238 ns and a hold of +0.051 ns (slow) and +0.039
ns (fast). The change that moved the routed setup is Metal5's estimated capacitance: the global
route stage now estimates +0.289 ns where the extraction then gives +0.234 ns. The 144 side-strip
nets have slews of 0.168 ns at most and setup slack of +2.540 ns and hold slack of +0.238 ns at
least in the final layout (every bit in ``signoff_run_1_1_strips.txt``, made by
``scripts/strip_report.tcl``).

The tree stage measured the partitions 0.335 ns (slow) and 0.103 ns (fast) before the top's
registers, and three buffers at the spine's root (two ``sg13g2_buf_16`` and one ``sg13g2_buf_4``)
brought this to -0.004 and +0.040 ns on estimated wires. Sign-off's extraction gives -0.024 to
+0.040 ns (slow), within the 0.05 ns budget. The partition pins, however, arrive 0.060 ns apart at
the slow corner: the two west partitions earlier than the two east ones (u_group1 2.753 ns,
u_group2 2.814 ns), against 0.036 ns in release 1.0. The spine is symmetric as placed, so the
difference lies in its routed wires or in the loads beside its east branch; it was not traced.

Stage times
===========

The stage times of the second run are listed below, in seconds; the partition's and the top's
synthesis and floorplan come from the first.

===================== ========= ======= ============= ===========
Stage                 das_group das_top das_group_eco das_top_eco
===================== ========= ======= ============= ===========
synthesis             42        20
floorplan             7         10
global placement      59        274
detailed placement    24        45
clock tree            29        84
global route          94        142
detailed route        397       740
swap proof                              31            23
swap and reroute                        847           1,048
ECO round             325       454     253           548
final and GDS         64        125     81            139
===================== ========= ======= ============= ===========

ECO builds at maximum and minimum RC
====================================

Until commit 399536b sign-off timed both ECO builds at the kit update's nominal capacitance at
every corner (doc/spec.rst, Timing correlation), so the das_group-eco and das_top-eco figures
above are at nominal RC. On 2026-12-23 ``signoff run signoff/das_group.toml -D variant=eco
--record`` and then ``signoff run signoff/das_top.toml -D variant=eco --record`` were run on this
run's ECO builds with the configuration of commit 399536b (slow corner at 1.12, fast at 0.88 times
the update's capacitance), and the own checks of the ECO builds were repeated on their
extraction:

========================================== =========================== ===========================
Figure                                     das_group-eco               das_top-eco
========================================== =========================== ===========================
verdict                                    SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
setup slack, slow (ns)                     +0.265                      +0.137
hold slack (ns)                            +0.037                      +0.033
``scripts/flat_timing.sh``                 (top)                       pass: setup +0.137 ns, hold
                                                                       +0.033 ns (slow), +0.048 ns
                                                                       (fast), across boundaries
                                                                       +0.159 ns at least
``scripts/clock_report.sh``                pass: register spread       FAIL: u_group2 +0.065 ns
                                           0.332 ns slow, 0.152 fast   after the top's registers
                                                                       (slow; budget 0.05 ns);
                                                                       pins 0.032 ns (slow) and
                                                                       0.014 ns (fast) apart;
                                                                       fast offsets +0.011 to
                                                                       +0.028 ns
========================================== =========================== ===========================

``record`` was not applicable in those runs, which wrote their figures to ``runs/signoff.csv``
(the rows of das_group-eco and das_top-eco there are these). The layouts are this run's. Repeated
on this run's databases at the default, the top's tree stage and ECO round (commit faed4d1) and
the partition's ECO round (commit 1049ab7) wrote databases byte for byte equal to this run's; the
kit-update builds themselves were not repeated.

What was not run
================

This run is not from a clean checkout of a commit whose default is flow 1.1: it set
``TOP_FLOW=1.1`` on the command line and reused the partition builds of the first attempt in the
same folder. ``signoff run --release`` was not run on its builds.
