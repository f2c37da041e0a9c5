=======================================================
Release 1.5: the kit-update flat-timing miss, traced
=======================================================

.. sectnum::

What was traced
===============

Release 1.5's sign-off run (``signoff_run_1_5.rst``, commit 4d0b80c) ended with a setup miss in
``scripts/flat_timing.sh`` on the kit-update builds: -0.118 ns at the slow corner in functional
mode from the ports ``echo0_valid`` to ``echo3_valid`` into each copy's
``u_echo_store/echo_ready`` register, where sign-off through the partition's timing views gave
+0.196 ns on the same paths. The figures below were read on that run's databases and reports
(``build/`` of the run, kept on the machine), in sessions of OpenSTA and OpenROAD run for this
trace with the project's constraints and the run's extraction. Release 1.4's kit-update partition
was built again from its commit (e6d73f7) for the comparison in section 5.

The path
========

Flat analysis of the kit-update build, ``echo3_valid`` to ``u_group3``'s ``echo_ready``
(slow corner, functional mode; ``report_checks`` in the session of ``scripts/flat_timing.tcl``):

========================================= ========== ========== ==========================
Stage                                     Frozen     Kit update Net load (frozen, update)
========================================= ========== ========== ==========================
input external delay and port             8.549 ns   8.623 ns
top hold buffer ``hold16502``             0.584 ns   0.102 ns   dlygate4sd3_1, then buf_2
top input buffer ``input3687``            0.151 ns   0.124 ns   buf_1, then buf_2
partition input buffer ``input2697``      0.327 ns   0.437 ns   0.087 pF, 0.151 pF
``u_echo_store/_215_`` (nand2_2)          0.510 ns   0.935 ns   0.089 pF, 0.181 pF
``u_echo_store/_224_`` (nor2_2)           0.439 ns   0.665 ns   0.067 pF, 0.116 pF
data arrival at ``echo_ready/D``          12.236 ns  12.860 ns
required                                  12.701 ns  12.742 ns
slack                                     +0.466 ns  -0.118 ns
========================================= ========== ========== ==========================

The partition part of the path, from the pin to the register, takes 2.95 ns in the frozen build
and 4.01 ns after the kit update. Its cells sit where release 1.4 placed them (the placement of
the partition is unchanged in release 1.5): the input buffer and the register at the south edge
(y = 11 and 8 um), and ``_215_`` and ``_224_`` beside the echo counter logic at y = 688 and
696 um, so three nets of the path run about 0.7 mm upright on Metal4, twice up and once down.

Why the kit-update build is slower there
========================================

The three long nets gained 0.05 to 0.09 pF each, against the 10% that the kit update puts on the
wire. The detailed routes of ``net2696`` (``input2697`` to ``_215_``, 706.26 um, 678.30 um of it
on Metal4) and ``_083_`` (``_224_`` to ``_226_``, 688.46 um) are the same in both builds
(``report_wire_length -detailed_route``). Their coupling grew: in the kit-update build's
sign-off extraction ``net2696`` has 73.2 fF of coupling against 5.9 fF frozen, 62.6 fF of it to
``net5475``, the partition's ``echo_ready`` output net, which the banned-cell swap rerouted
(its load ``output2797`` was a ``sg13g2_buf_1``) along the adjacent Metal4 track. ``_075_``
(``_215_`` to ``place5366``, whose ``sg13g2_buf_1`` the swap replaced) moved from Metal2
(636.42 um) to Metal4 (656.46 um) beside ``u_echo_store/_084_`` (66.1 fF) and ``sample_s3[7]``
(40.9 fF). ``_083_`` gained 45.9 fF to ``net6462``. The swap reroutes the 6,092 nets of swapped
cells, and the kit-update round found no antenna net to repair afterwards; the swap stage's own
antenna repair, 10% below the limits, inserted 41 diodes.

Why neither round nor sign-off saw it
=====================================

Timing views without the derates
--------------------------------

``write_timing_model`` leaves out ``set_timing_derate``. The slow view of the kit-update partition
written with the SDC's 5% derates and one written after ``set_timing_derate 1.0`` on cell and net
delays, early and late, are the same byte for byte apart from the library's name. In the view's
own session, with the derates, the path from ``echo_valid`` takes 3.977 ns to the register and
the capture clock 2.080 ns, with a setup time of 0.383 ns: a setup constraint of 2.280 ns at the
pin for rising data. The view says 1.981 ns, the same path without the derates. The top derates
the view's clock-to-output arcs itself (``capture_done`` of ``u_group0``: 4.4609 ns with the
top's derates, 4.2484 ns without, a ratio of 1.050), but not its setup and hold constraints, so
every input check of the view was short by the derate of the data path and the clock tree inside
the partition: 0.30 ns on this path. That is the 0.3 ns between the flat analysis and sign-off
through the views.

The views do carry the load of the partition's own input nets. The pin capacitance of
``echo_valid`` in the view is 0.0094 pF: the net's 4.7 fF of wire, two ``sg13g2_antennanp``
diodes of 1.12 fF each and the input buffer. The flat analysis loads ``input3687`` with 0.012 pF,
the top's wire included.

The partition's echo budget
---------------------------

The partition alone, timed with its own constraints at the same extraction, gives +1.536 ns
(frozen) and +0.437 ns (kit update) on ``echo_valid`` to ``echo_ready``, against +0.466 and
-0.118 ns flat. The partition counted the top's 3.3 ns port budget as its own, while the top
spends part of it on its buffers (0.735 ns frozen with the hold delay cell, 0.226 ns after the
update) and the partition does not see the derates of the top's clock tree (about 0.33 ns). The
kit-update round therefore found +0.437 ns on a path that flat timing puts at -0.118 ns, and
repaired nothing on it.

Release 1.4 against release 1.5
================================

Release 1.4's kit-update partition was built again from commit e6d73f7 on release 1.4's frozen
partition (``make das_group_eco_final``; the frozen database was release 1.4's, built again for
the antenna record). At the kit-update round's slow extraction (``reports/eco/after_slow.spef``)
and with release 1.4's constraints:

===================================== ====================== ======================
Figure                                Release 1.4            Release 1.5
===================================== ====================== ======================
``net2696``, total (coupling)         0.123 pF (44 fF)       0.146 pF (73 fF)
``u_echo_store/_075_``                0.102 pF (29 fF)       0.178 pF (111 fF)
``u_echo_store/_083_``                0.091 pF (4 fF)        0.113 pF (46 fF)
partition alone, ``echo_valid`` to    +0.904 ns              +0.346 ns
``echo_ready``
===================================== ====================== ======================

Release 1.4's flat timing of the kit-update builds gave +0.344 ns. The difference on this path is
the coupling that the swap's reroute laid along its three long nets. The antenna work of release
1.5 changed the frozen routes that the reroute starts from (a diode at each partition input and
beside each gate that it drives, repairs 10% below the limits), so the reroute found other tracks;
the two diodes on ``echo_valid`` itself add 2.2 fF. The same two blind spots (views without the
derates, a budget without the top's share) were in release 1.4, with 0.56 ns more room on this
path.

The mend
========

Commit 63d7159:

- ``flow/lib/abstract.tcl`` corrects each input constraint of a view for the derates: it adds the
  difference between the pin's worst register slack without and with the derates, taken from the
  pin's own arrival (the port budgets count from a register clock pin inside the block, whose
  arrival the derates move too). The kit-update view of release 1.5 then gives 2.280 ns for the
  rising ``echo_valid`` setup (1,046 constraints corrected, the largest by 0.307 ns), and the top
  through the corrected view gives -0.103, -0.100, -0.099 and -0.096 ns on ``u_group3``,
  ``u_group0``, ``u_group2`` and ``u_group1``'s ``echo_valid``, against -0.118 to -0.101 ns flat.
  The top's own views (``make handoff``) get the same correction (2,992 constraints, the largest
  by 0.374 ns, 13 min for the slow corner).
- The partition's echo budgets are 4.0 ns (``constraints/das_group_func.sdc``,
  ``das_group_shift.sdc``, ``signoff/das_group.toml``): the top's 3.3 ns and 0.7 ns for its
  buffers and clock-tree variation.

The kit-update round of release 1.5 was run again on that run's swapped database
(``5_route_swapped.odb``) with the 4.0 ns budget and the flow's settings otherwise
(``flow/lib/eco.tcl``, extract and repair phases, 4 threads). It started at -0.091 ns and ended at
+0.215 ns (15 cells added, 1 resized, 33 nets rerouted, no route or antenna violation).
``input2697`` became a ``sg13g2_buf_4`` and ``net2696`` was rerouted to 0.088 pF, and ``_224_``'s
output net came to 0.071 pF. The partition alone on ``echo_valid`` to ``echo_ready`` gives
+1.029 ns with the old 3.3 ns budget (+0.346 ns before) and +0.329 ns with the 4.0 ns budget.
The figures of the whole build with the mend are in ``mend_trial_1_5.rst``: flat timing of its
kit-update builds gives +0.427 ns, and +0.555 to +0.566 ns on the four ``echo_valid`` paths.
