=========================================================
Trial build of the mend of release 1.5's flat-timing miss
=========================================================

.. sectnum::

What ran
========

The mend of release 1.5's kit-update flat-timing miss (``flat_timing_trace_1_5.rst``) was built
in full before a release run, on 2026-12-25:

- ``make -j3 signoff`` from a clean checkout of commit 63d7159 (views with the derates, partition
  echo budget 4.0 ns), 13:01 to 16:37 UTC. It built and signed off both frozen levels and ran
  their own checks. The partition's kit-update build stopped in the swap's global route
  (``GRT-0116``, 112 units of overflow on three nets), so neither kit-update build was made in
  that run.
- Commit 5f5d266 gives the partition's swap half of route.tcl's global-routing reserve
  (``flow/das_group/swap_capacity.tcl``). Its frozen stage keys equal 63d7159's, since it changes
  only the swap. The frozen builds of the first run (``build/das_group``, ``build/das_top``, the
  kit-update platform) were copied into the build folder of a checkout of 5f5d266, in which
  ``make das_group_eco`` and then ``make -j2 signoff_checks_eco signoff_antenna_eco`` built both
  kit-update levels from those databases and ran their sign-off and own checks.

Together the two folders hold what a clean ``make -j3 signoff`` of commit 5f5d266 builds at the
same thread counts, but they are not one such run, and this trial is not a release.

Frozen builds (commit 63d7159)
==============================

========== ================================================ ========== ==========
Build      ``signoff run``                                  Setup      Hold
========== ================================================ ========== ==========
das_group  SIGNOFF PASS, 30 checks, ``record`` included     +0.201 ns  +0.042 ns
das_top    SIGNOFF FAIL on ``record`` only, 30 passed       +0.398 ns  +0.021 ns
========== ================================================ ========== ==========

The tool's lines::

    SIGNOFF PASS das_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 4925, recorded as 4923 (within 0.02)
    SIGNOFF FAIL das_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's count of excepted endpoints follows its layout. It was renewed from this build with
``signoff run signoff/das_top.toml --only exceptions --record`` (4,925).

Own checks of the frozen builds, all passing:

- Flat timing (``scripts/flat_timing.sh``): setup +0.409 ns at the slow corner (release 1.5:
  +0.266 ns), hold +0.009 ns at the fast corner (release 1.5: +0.040 ns), across the partition
  boundary setup +0.623 ns and hold +0.174 ns. The worst hold path is inside the top, into
  ``u_exchange.u_beam_queue.out_valid``.
- Clock report: top registers 0.381 ns (slow), partition registers 0.374 ns, partition pins
  0.014 ns apart (slow) and 0.006 ns (fast), offsets -0.024 to -0.008 ns.
- Scan flush, reset X check, floorplan (partition 53.01% placed) and top checks: pass.
- Antenna check of das_top's GDS: 31 rule categories, 0 items (2,436 s).

Kit-update builds (commit 5f5d266)
==================================

============== =================================================== ========== ==========
Build          ``signoff run``                                     Setup      Hold
============== =================================================== ========== ==========
das_group-eco  SIGNOFF PASS, 31 checks, ``record`` included        +0.202 ns  +0.047 ns
das_top-eco    SIGNOFF FAIL on ``record`` only, 31 passed          +0.534 ns  +0.041 ns
============== =================================================== ========== ==========

The tool's lines::

    SIGNOFF PASS das_group-eco: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 4961, recorded as 4941 (within 0.02)
            fail setup_slack_ns: 0.53356, recorded as 0.18694 (within 0.174)
    SIGNOFF FAIL das_top-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

das_top-eco's sign-off gives setup +0.534 ns and hold +0.041 ns. Its record row was release
1.4's layout; both figures that moved were renewed from this build (below, and ``--only slack --record`` for the slack figures, which also wrote hold +0.041 ns).

The partition's swap routed with half of route.tcl's reserve and no overflow; its 6,066 nets were
detail-routed with no violation (1,585 s, beside the frozen top's build). Its
kit-update round started at -0.171 ns at the slow corner, with the 4.0 ns echo budget, and ended
at +0.255 ns. The top's kit-update round started at +0.476 ns setup and -0.014 ns fast hold,
through the corrected partition views, and ended at +0.475 ns and +0.041 ns; its closing round
(one fanout pin over the limit, counted with its diodes) ended at +0.474 ns and +0.041 ns.

Flat timing of the kit-update builds (``scripts/flat_timing.sh`` with the Makefile's arguments,
run by hand into a folder of its own as soon as sign-off had written the top's extraction):

======= ====== ====== ========= ========= ==========================================
Mode    Corner Check  WNS       Crossing  Release 1.5 (WNS, crossing)
======= ====== ====== ========= ========= ==========================================
func    slow   setup  +0.427 ns +0.555 ns -0.118 ns, -0.118 ns
func    slow   hold   +0.054 ns +0.693 ns +0.077 ns, +0.712 ns
func    fast   setup  +2.581 ns +3.422 ns +2.479 ns, +3.222 ns
func    fast   hold   +0.041 ns +0.175 ns +0.043 ns, +0.214 ns
shift   slow   hold   +0.054 ns +0.693 ns +0.077 ns, +0.713 ns
shift   fast   hold   +0.041 ns +0.175 ns +0.043 ns, +0.214 ns
======= ====== ====== ========= ========= ==========================================

The tool's last line: ``flat_timing: PASS``; the make's own flat-timing step on the same builds
wrote the same table and passed. The four ``echoN_valid`` to ``echo_ready`` paths
now have +0.555 to +0.566 ns (-0.118 to -0.101 ns in release 1.5). The worst setup endpoint is
an address pin of one of ``u_group3``'s echo macros (+0.427 ns), the worst hold endpoint a scan
input in the top's beam queue (+0.041 ns, fast).

The top's count of excepted endpoints in the kit-update build is 4,961 against the recorded 4,941;
it was renewed from this build with ``signoff run signoff/das_top.toml -D variant=eco --only
exceptions --record`` into an output folder of its own, and the row was carried to main. That
wrote the checkout's ``runs/signoff.csv`` from 17:58 to 18:04 UTC, while the das_top-eco sign-off
run (started 17:48) was at work; the file was then put back to the commit's.

Other own checks of the kit-update builds: the partition's clock report passes, and the antenna
check of das_top-eco's GDS gives 31 rule categories and 0 items (2,125 s). The top's clock report passes (top registers 0.380 ns at the slow corner), and the
floorplan checks of both kit-update levels, with the macro placement held to the frozen
databases, pass. The make of the kit-update builds listed one failed step, ``signoff run
das_top-eco``, the record miss above.
