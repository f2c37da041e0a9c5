==================================
Sign-off run of release 1.5
==================================

.. sectnum::

Summary
=======

Release 1.5 is release 1.4's design with antenna protection of the nets across a block's edge
(commit 4d0b80c; ``antenna_check.rst``):

- the partition puts an ``sg13g2_antennanp`` at each input pin and beside each cell that the pin
  drives, before global routing (``flow/das_group/antenna.tcl``);
- both levels put one at each signal input of an echo macro; the top keeps release 1.4's diodes
  at the partition inputs that a top cell or a port drives and beside each top gate that a
  partition output drives (``flow/das_top/antenna.tcl``);
- every antenna repair of the flow and of the ECO rounds aims 10% below the technology's ratios
  (``antenna::use_margin`` in ``flow/lib/antenna.tcl``);
- ``make signoff`` runs the antenna check of the GDS on both tops (``scripts/antenna_gds.sh``).

The RTL, constraints, floorplan, placement and clock-tree inputs are release 1.4's. The partition's
synthesis key changed with ``flow/das_group/config.mk`` (the global-routing hook moved to
``layout.mk``), so every stage ran again.

``make -j3 signoff`` ran on 2026-12-25 from a clean checkout of commit 4d0b80c, with ``build/``
linked to an empty folder under ``/var/cache`` and eight threads a flow on 15 cores, from 07:06 to
12:05 UTC (4 hours 59 minutes), with other jobs beside it for part of the time (a rebuild of release
1.4's top and two antenna checks). It built every level, frozen and kit-update ECO, and
ended with "make signoff: failed: signoff run das_top-eco, flat timing ECO": SIGNOFF PASS at
das_group, das_top and das_group-eco with the records of ``runs/signoff.csv`` as they stood,
SIGNOFF FAIL at das_top-eco on ``record`` alone, and every own check passing but flat timing of
the ECO builds. Release 1.5 is therefore not signed off.

================ ======================================== ==============================================
Build            Verdict                                  Misses
================ ======================================== ==============================================
das_group        SIGNOFF PASS, 30 checks                  none
das_top          SIGNOFF PASS, 31 checks                  none
                 (levels and record among them)
das_group-eco    SIGNOFF PASS, 31 checks (frozen)         none
das_top-eco      SIGNOFF FAIL, 31 passed                  record: excepted endpoints 4,941, recorded
                                                          4,983 (release 1.4's layout)
================ ======================================== ==============================================

The own checks of the same make gave the results below.

========================================== ======== =====================================================
Check                                      Result   Figure
========================================== ======== =====================================================
``scripts/flat_timing.sh``                 pass     setup +0.266 ns; hold +0.107 ns (slow), +0.040 ns
                                                    (fast); across boundaries +0.189 ns at least
``scripts/clock_report.sh das_group``      pass     register spread 0.353 ns slow, 0.170 ns fast
``scripts/clock_report.sh das_top``        pass     top registers 0.500 ns (slow), 0.272 ns (fast);
                                                    partition pins 0.005 / 0.006 ns apart; offsets
                                                    -0.009 to +0.006 ns (slow), -0.003 to +0.005 ns
                                                    (fast)
``scripts/scan_flush.sh`` (both levels)    pass     28 chains of the top, 4 of the partition
``scripts/reset_xcheck.sh``                pass     2,703 samples of 11 control outputs, none unknown
``check_floorplan.tcl``, ``check_top.tcl`` pass     utilization 53.00% placed, 55.36% routed; outline
                                                    1.5983:1, channels 38.4 um, 4,657 top scan
                                                    flip-flops in chains of at most 500
``scripts/antenna_gds.sh`` das_top         pass     0 items; deck 2,746 s at 4 threads
``flat_timing.sh``, ECO builds             FAIL     setup -0.118 ns (slow, func): ``echo0_valid`` to
                                                    ``echo3_valid`` into each copy's ``echo_ready``
                                                    register, -0.101 to -0.118 ns; hold +0.077 ns (slow),
                                                    +0.043 ns (fast)
``clock_report.sh das_group`` ECO          pass     register spread 0.355 ns slow, 0.164 ns fast
``clock_report.sh das_top`` ECO            pass     top registers 0.496 ns (slow), 0.279 ns (fast);
                                                    pins 0.006 / 0.006 ns apart; offsets -0.013 to
                                                    +0.006 ns (slow), +0.004 to +0.011 ns (fast)
``check_floorplan.tcl``, ``check_top.tcl`` pass     macros as frozen
ECO, frozen macros
``scripts/antenna_gds.sh`` das_top-eco     pass     0 items; deck 3,211 s at 4 threads
========================================== ======== =====================================================

Figures
=======

The main figures of the four sign-off runs are listed below, read from each build's
``report.json``.

========================= ============== ============== ============== ==============
Figure                    das_group      das_top        das_group-eco  das_top-eco
========================= ============== ============== ============== ==============
setup slack, slow (ns)    +0.243         +0.266         +0.215         +0.196
hold slack, fast (ns)     +0.042         +0.040         +0.043         +0.043
hold slack, slow (ns)     +0.219         +0.107         +0.188         +0.077
cell area (um2)           356,239        572,206        364,009        583,712
wire length (um)          1,327,208      2,422,638      1,341,670      2,439,740
power (mW)                15.58          103.98         15.90          106.24
IR drop, worse rail (mV)  1.54           2.12           1.61           2.17
logic cells               19,557         16,918         19,578         17,104
placed cells              26,253         30,375         26,347         30,670
excepted endpoints        0              4,923          0              4,941
========================= ============== ============== ============== ==============

Slack is sign-off's: slow corner at maximum RC for setup, hold at each corner, the worse of the
two modes. The ECO builds are timed at 1.12 and 0.88 times the kit update's capacitance. Against
release 1.4 (``signoff_run_1_4.rst``) the partition's setup slack is 0.022 ns lower and the top's
0.071 ns lower; the frozen top's fast hold slack rose from +0.026 to +0.040 ns. The partition has
843 more placed cells, 839 of them the new diodes; the top 534 more, 404 of them diodes at the
macros and 13 more repair diodes.

Diodes
======

=================== ============ ============= ============ ========================================
Build               At inputs    At macro      Repair       Release 1.4
                    and gates    inputs        (ANTENNA\_)
=================== ============ ============= ============ ========================================
das_group           531          308           200          193 repair diodes, no others
das_top             892          404           47           892 at partition pins, 34 repair
=================== ============ ============= ============ ========================================

The repairs aim at 180, 10% under the limit. The partition's global-route repair reported 218
violations at first, added 123 jumpers and 180 diodes over its iterations and ended with none;
its detailed-route repair reported 12 and added 18 diodes, after which ``check_antennas`` found no
net over the limits. In the partition's ECO round the repair found 2 and added 2 diodes. The top's
global-route repair reported 121, added 122 jumpers and 21 diodes and ended with none; its
detailed-route repair took three rounds (13, 11 and 2 diodes) before ``check_antennas`` found no
net over the limits.

The routed utilization of ``check_floorplan.tcl`` (55.36%) leaves out the antenna diodes, whose
kind (``CORE_ANTENNACELL``) the script does not count as a cell: the partition's 1,039 diodes take
5,655 um2, 0.33 points of the core, and the script reports their share as 0.00. The placed figure,
which is judged, has none of them.

Closing rounds
==============

The frozen top's ECO round ended clean (setup +0.261 ns, hold +0.040 ns on its own extraction, no
pin over a limit), so its closing round did not run. The kit-update top's round ended clean as well
(setup +0.193 ns under the flow's constraints, hold +0.043 ns, no pin over a limit; release 1.4's
ended with 3 fanout violations that the resizer counts with antenna diodes), so neither top ran a
closing round.

Misses
======

- das_top-eco's sign-off failed ``record`` on its excepted endpoints: 4,941 against 4,983
  recorded from release 1.4's kit-update layout, over the check's tolerance. The count follows the
  layout (the frozen top's, 4,923, is unchanged). It was renewed after the run by
  ``signoff run signoff/das_top.toml -D variant=eco --only exceptions --record``; the build was not
  signed off again.
- Flat timing of the ECO builds misses setup at the slow corner in the functional mode on the four
  paths from the ports ``echo0_valid`` to ``echo3_valid`` into each copy's
  ``u_echo_store/echo_ready`` register: -0.118 (u_group2, u_group3), -0.107 (u_group0) and -0.101 ns
  (u_group1). Sign-off through the views gives das_top-eco +0.196 ns and das_group-eco +0.215 ns,
  and the frozen builds' flat timing passes these paths. In release 1.4's ECO builds the flat
  setup slack was +0.344 ns. The cause was not traced in this session.

Not run
=======

``signoff run --release`` was not run on this run's ECO builds, and ``make handoff`` was not run
from it.
