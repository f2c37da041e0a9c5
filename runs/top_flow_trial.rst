===================================
Top flow 1.1, trial builds
===================================

.. sectnum::

Summary
=======

Three top builds were made on the partition of release 1.0 (its stage inputs unchanged, rebuilt
with ``make das_group_views``), each with ``make das_top_final`` at eight threads in a folder of
its own:

* the 1.0 rebuild, ``TOP_FLOW=1.0`` at commit c791a23, whose stage inputs are those of release
  1.0, as the reference;
* the reproduction, ``TOP_FLOW=1.1`` at commit 1424b1b, which is the clock flow of commit 3763c35
  that the clean-checkout run of commit 023f034 had failed with;
* the trial, ``TOP_FLOW=1.1`` at commit 86220b7, with the side-strip repeaters, the band buffers of
  ``advance``, setup-only repair at placement and the spine root delay sized from the partition's
  clock report. Its ECO round ran the ECO script of release 1.0.

The 1.0 rebuild gave release 1.0's figures again (ECO round after: slow setup +0.105 ns, hold
+0.036 ns slow and +0.048 ns fast). The reproduction stopped exactly as the clean-checkout run of
023f034 had: slow setup -0.486 ns before the ECO round, 114 cells added, 247 nets rerouted, then
``GRT-0116`` in the incremental global route. The trial routed with no overflow and reached
GDS, but its ECO round ended at -0.284 ns slow setup, so flow 1.1 is not ready for a release.

========================== ============ ============ ============
Figure                     1.0 rebuild  reproduction trial
========================== ============ ============ ============
hold buffers, placement    277          277          0
hold buffers, clock tree   594          649          342
hold buffers, global route 56           125          364
setup, global route        +0.308       +0.288       +0.309
ECO before, slow setup     +0.022       -0.486       -0.686
ECO before, slow TNS       0.000        -0.842       -4.975
ECO before, hold (slow)    -0.174       -0.106       -0.299
ECO after, slow setup      +0.105       stopped      -0.284
spine root buffers         none         3            3
========================== ============ ============ ============

Slack in ns. Global route figures are the stage report's estimates with propagated clocks; ECO
figures are the ECO round's, on its extraction at maximum RC.

Causes found
============

Setup after detailed routing
----------------------------

All three builds show about +0.3 ns of setup at global routing and lose 0.3 to 1.0 ns once
routed and extracted. The worst paths are in the band's register file and delay generator, where
one-drive gates drive long nets:

* reproduction, ``u_reg_port.u_file.access_addr[0]`` to ``core_rdata[6]`` (-0.486 ns): a hold
  delay cell from the tree stage's repair on the path (``hold15133``, 0.671 ns), an
  ``sg13g2_o21ai_1`` driving 66 fF at 1.004 ns slew and an ``sg13g2_a221oi_1`` driving 69 fF at
  1.404 ns slew;
* trial, ``u_delay_gen.phase[0]`` to ``rotator[701]`` (-0.686 ns): an ``sg13g2_a22oi_1`` driving
  103 fF at 1.342 ns slew and an ``sg13g2_nand2_2`` driving 138 fF. The same endpoint has +0.314 ns
  in the 1.0 rebuild, where these gates lie between x 2,144 and 2,477 um; in the trial they span
  x 1,941 to 2,725 um.

The ECO round's second repair pass raises the estimates by the largest ratio of extracted to
estimated wire capacitance among the nets still over a limit: 2.22 (1.0 rebuild), 2.24
(reproduction) and 2.47 (trial). ``scripts/layer_fit.py`` fitted the capacitance of each layer over
the trial's 15,005 routed nets (DEF before the ECO round against its extraction):

=========== ================ ================ ===============
Layer       Slow, max RC     Fast, min RC     Platform
=========== ================ ================ ===============
Metal2      0.1485           0.1166           0.1691
Metal3      0.1694           0.1331           0.1828
Metal4      0.1442           0.1133           0.1665
Metal5      0.2058           0.1617           0.0857
TopMetal1   0.1037           0.0815           0.1108
=========== ================ ================ ===============

Values in fF/um. Metal5, the band's long horizontal layer, carries 2.4 times the platform's value
at the slow corner, so global route estimates of long band nets came out far too low. Flow 1.1
now estimates Metal5 with the fitted values (commit 275b83a). In the sign-off run of release 1.1
(``signoff_run_1_1.rst``) the top then lost 0.055 ns from global route to extraction (+0.289 to
+0.234 ns).

The rotator registers are clocked behind ``u_delay_gen.u_rotator_gate`` and receive the clock
0.245 ns before the mean of the ungated top registers (midway arrivals, slow corner, trial), which
the path pays in full. The spread stays inside the 0.52 ns budget. Which of the flow changes
moved the delay generator's cells apart was not isolated: global placement is timing-driven, and
every change to the netlist before it (the strip repeaters here) gives a different placement.

Hold at placement
-----------------

Placement repairs timing with ideal clocks. The partition views time their outputs from the clock
pin without the tree inside, whose delay (the views' clock tree path) counts only with propagated
clocks, so 561 to 644 hold misses down to -0.61 ns appear at placement, and flow 1.0 inserts 277
hold buffers there for them. With the strip repeaters, which the resizer may not change, this
repair stopped with ``RSZ-3009`` on ``u_group3/row_out[27]``. Flow 1.1 therefore repairs setup only
at placement (``flow/das_top/placed_repair.tcl``) and hold after the tree.

Side strips
-----------

The first trial packed the 96 east repeaters of each level one site apart into eight rows at the
pins' middle, and the main global route overflowed in 42 gcells, all but two in the east strip at
y 1,550 to 1,650 um. With one repeater's width left free after each, 3 remained where the wires
from pins spread over 160 um converged on the packed first level. With each first repeater in
the free row nearest its own pin, the route had no overflow. In the trial's final layout every
strip net has its three repeaters, with slews of 0.168 ns at most, setup slack of +2.370 ns and
hold slack of +0.232 ns at least (``runs/top_flow_trial_strips.txt``, every bit).

``advance`` drives the broadcast tree's root and one band buffer for its 4 band loads; timing-driven
global placement had put 2 buffers of its own on the net, which ``flow/das_top/broadcast.tcl``
removes first. In the trial's routed database the register drives exactly those two buffers. The
three fanout misses that the ECO round reported before its repair were on other nets, counted
with the antenna diodes of detailed routing (``place12794`` on ``tx_rst_n``, 56 pins).

Clock offset
------------

The partition's clock report with the SDC's ``sg13g2_buf_2`` at the clock port gave a register mean
of 2.618 ns (slow), 0.373 ns later than the same registers timed as the views time them (2.245 ns),
because the weak driver's 0.285 ns and its 0.361 ns slew enter every arrival. The top drives the
pin from a spine buffer, so the report that the top's clock flow reads leaves the driver out
(``--ideal-port``): 2.245 ns slow and 1.012 ns fast. With it, the trial's tree stage measured the
partitions 0.328 ns (slow) and 0.100 ns (fast) early before the spine root delay, and -0.042 and
+0.026 ns after three buffers (estimated wires). Sign-off's clock report was not run on the trial.

ECO round
---------

On the reproduction's routed database the round was repeated with the incremental session closed
without its verdict and the 247 rerouted nets routed in a plain global route: no overflow, no
detailed-route violation, and the round completed (after: slow setup -0.246 ns, the same path
left). A plain global route of the same nets on the database that the failed round left had no
overflow either. The incremental route wrote no congestion report, so the gcells where it failed
were not located.

Correlation
-----------

Timed on the 1.0 rebuild:

* The top's clock report put u_group3's registers 0.085 ns (slow) and 0.053 ns (fast) earlier
  than flat timing. It read ``6_final.v``, which leaves out the 985 antenna diodes that sign-off's
  netlist and SPEF hold; u_group3's spine tap net runs through a diode pin and lost its whole wire
  (0.080 pF). Read with sign-off's netlists, the four copies agree with flat timing to 0.001 ns,
  and the report shows the partitions 0.419 to 0.452 ns (slow) early, as release 1.0 states.
* The ECO round read the SDC before any parasitics, so the port budgets counted from a register
  that lies 0.130 ns (slow) and 0.046 ns (fast) after the mean once extracted. Its port paths were
  off by that much against sign-off (u_group3/echo_valid +0.126 ns against +0.262 ns); internal
  paths agreed, as did the extraction itself (same rules, scaling and via resistance). With the
  parasitics read first, a repeat of the round agreed with sign-off's method to 0.006 ns at slow
  setup and fast hold.

What was not run
================

No sign-off run covers the trial. Its ECO round used release 1.0's ECO script; the ECO changes of
commit 9047f0f were tried on the reproduction only.
