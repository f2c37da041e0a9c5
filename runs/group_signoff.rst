===================================
Routed partition and its sign-off
===================================

.. sectnum::

Clock tree
==========

The tree of the earlier runs (`group_route_trial.rst`) moved branch buffers into the side
channels after the tree was built, which spread the fast-corner arrivals to 1.115 to 1.792 ns. The
late registers were the echo-store control in the west side channel, fed by a branch that ran
858 um east along the lower pin channel and back. Those registers sit on port paths, so the tree
also broke the port-register window of sign-off's clock check.

``flow/das_group/clock_taps.tcl`` now runs before the tree is built. Each clock net (the clock
port's and each clock gate's) keeps its sinks north of the macro stack and hands those south of the
stack's top edge to a trunk buffer at the top of each side channel, which drives one tap per region
(lower and upper pin channel, the gap between the pairs, the strip under the stack, the side
channel itself) at that region's height. The tree builder then builds and balances a tree under
each net. A trial in a separate session on the placed database of commit be73ca5 gave the
register arrivals below (``scripts/clock_report.sh`` and a per-region count).

========== ======= ======================== ========================
Corner     Pins    Before (min / max, ns)   With taps (min / max, ns)
========== ======= ======================== ========================
fast       1,552   1.115 / 1.792            1.213 / 1.382
slow       1,552   2.328 / 3.272            2.593 / 2.886
========== ======= ======================== ========================

21 trunk and tap buffers took 415 clock pins, and no clock net crosses the stack upright. The
balancing adds 100 delay buffers, so the slow insertion delay rose from 2.56 to 2.77 ns.

The stage reports and the repair after the tree read the constraints only after the parasitics,
as sign-off does. Read before them, the port budgets took their reference register from arrivals
without wires, which is why the earlier record showed +0.050 ns of hold in the repair and
-0.184 ns in the report of the same database.

First routed run
================

Commit fecfdd2, eight threads. The stage figures at the slow corner for setup and the fast corner
for hold (placement or global-route estimates, then the flow's nominal extraction) are listed
below.

================= ========== ================= ============== ==========
Stage             Run time   Setup WNS (ns)    Hold WNS (ns)  Overflow
================= ========== ================= ============== ==========
clock tree        44 s       +0.155            +0.050
global route      235 s      +0.089            +0.052         0
detailed route    1,054 s    routed with 0 violations after three antenna rounds
final             124 s      +0.007            +0.021
================= ========== ================= ============== ==========

The full ``signoff run signoff/das_group.toml`` on this layout passed lock, design, size,
antenna, placement, equiv, crossings, grid, parasitics, bench, corners, macros, coverage, rtl,
clocks, constrained, exceptions, sdc, routing, power, mutants, ir and lvs, and failed these:

=========== ================================================================ ===================
Check       Finding                                                          Fix
=========== ================================================================ ===================
structure   ``bc_index[10]`` and ``test_mode`` are unread                     listed under
                                                                             ``[[allow]]``
electrical  27 pins over the slew limit at the slow corner (worst            repair margins
            ``u_even_low`` ``A_ADDR[8]``, 0.795 ns against 0.595 ns), 18 port
            buffers over their load limit (worst 400.7 fF against 300 fF)
slack       setup -0.279 ns at the slow corner (maximum RC), ``echo_valid``   repair margins
            to ``echo_ready``, 3 endpoints
gatesim     every run failed from random and all-ones starts                 bench reset start
drc         106 NW.b1 markers on the west side of every macro                row halo 2.16 um
=========== ================================================================ ===================

The gate-level runs failed in the bench, not in the design. Its resets started low, so no
asynchronous clear acted before the first clock edge, the echo sources took a ``sync_tx_go`` from
registers in an unknown state, and the RTL assertions judged that state. The resets now fall
0.1 ns after time 0, and the sources and sinks ignore the chip until the core reset has acted.
With that, the gate-level check passed 24 of 24 runs in a separate ``--only bench,gatesim`` run.

The flow estimates the slow corner with nominal RC, while sign-off extracts it at the maximum.
Repair after the tree now aims 0.3 ns inside the setup limit and 30% inside the slew and load
limits (``flow/das_group/layout.mk``).

The NW.b1 markers stand between the N-well of the row-end cells and the macro's own N-well on its
west side, 1.68 um apart against the kit's 1.8 um. The rows stopped 1.92 um from the macro, which
the site grid rounds to 1.92 um on the west side and 2.24 um on the east side. A halo of 2.16 um
rounds to 2.40 um on the west side. Every other rule of the main and extra decks passed (the
DRC took 75 minutes, density not checked).

Second routed run
=================

Commit 57452ca, with the repair margins. Clock tree +0.393 ns setup and +0.009 ns fast hold,
global route +0.327 ns and +0.039 ns with no overflow, and detailed routing again ended with no
violation. The run was stopped before its final stage for the row-halo change, which moves every
row end beside the macros.

Third routed run and the ECO round
==================================

Commits 75cdc4b and 6c6b002, with the row halo of 2.16 um. Global routing overflowed by 11 units
(Metal3 2, Metal5 9) at the east end of the upper pin channel, on the sample bits, and routed
without overflow after 17 extra iterations with the Metal3 reserve of ``route.tcl`` lowered from
0.30 to 0.20. The stage figures are listed below.

================= ========== ================= ============== ==========
Stage             Run time   Setup WNS (ns)    Hold WNS (ns)  Overflow
================= ========== ================= ============== ==========
clock tree                   +0.311            +0.032
global route                 +0.179            +0.039         0
detailed route               -0.062 (final)    -0.024 (final) 0 violations
ECO round         420 s      -0.063            +0.053         0 violations
================= ========== ================= ============== ==========

The routed database missed setup at ``u_echo_store/count[10]`` and ``echo_ready`` from
``echo_valid``, and fast hold on a shift path into ``u_broadcast.adv``. ``flow/lib/eco.tcl``
(the new ``eco`` stage between detailed routing and the final stage) repaired hold with 19 delay
cells and upsized 8 cells for setup, and rerouted 333 nets to no violation and no antenna
violation. The setup path stayed at -0.063 ns: its worst stage is an ``sg13g2_nand4_1`` (the
kit's only NAND4) driving 87 fF to a buffer placed about 400 um away, with a slew of 1.56 ns. The
round repairs setup by sizing only, because the resizer's buffering moves build their trees from
the global routes, and the guides of nets that antenna repair changed after global routing no
longer reach every pin (RSZ-0074). The capture register also clocks 0.37 ns before the mean that
the port budget counts from. This round's ECO was run by hand with the committed script and the
settings of the make stage, and its result adopted as the stage's output.

Second sign-off run
===================

``signoff run signoff/das_group.toml --record`` on the layout after the ECO round passed lock,
design, size, structure, antenna, placement, equiv, crossings, bench, coverage, rtl, grid,
parasitics, corners, clocks, exceptions, constrained, sdc, macros, gatesim (24 of 24 runs on the
synthesized and the final netlist), routing, power, mutants, ir, lvs and drc (main and extra
rules, no marker, 76 minutes). Its verdict was SIGNOFF FAIL with 26 checks passed and two
failed, which were not yet listed when it started. Both stand in ``signoff/pending`` now:

=========== ================================================================================
Check       Finding
=========== ================================================================================
slack       setup -0.362 ns at the slow corner, ``echo_valid`` to ``count[10]`` and
            ``echo_ready``, 4 of 3,418 endpoints, 1.025 ns in all; hold +0.013 ns
electrical  load of the echo input buffers up to 445 fF against 300 fF, slew at 8 pins over
            the slow limit (worst 2.84 ns against 2.51 ns), ``A_ADDR[8]`` of ``u_even_low``
            0.58 ns against 0.476 ns at the typical corner
=========== ================================================================================

A trial of the ECO round in a separate folder (``build/eco_dev``) ran a full global route before
the incremental one, after which ``repair_design`` did run on the extracted database (11 slew,
3 fanout and 39 load violations, 38 buffers inserted in 49 nets), while the setup repair's
buffering still failed on the echo nets (RSZ-0075). That variant is not in the flow yet.

Next
====

The echo input path can be taken apart in the RTL, with the report above as its reason: the
count's increment computed from the registered count alone, and ``echo_valid`` reaching the count
and ``echo_ready`` only through the accept select, which leaves two or three gates after the port
in place of the eleven-bit carry. The ECO round also needs its buffering moves (a full global
route ahead of the incremental one made ``repair_design`` work in the trial) for the electrical
misses.
