=============================
Antenna check of the final GDS
=============================

.. sectnum::

The check
=========

``scripts/antenna_gds.sh GDS TOPCELL [ODB ...]`` runs a copy of the kit's
``antenna.drc`` that it writes at run time into its output folder, with three edits:

- the net-wide diode flag is 0, so every ratio is judged against the limit without a diode
  (200 for the cumulative metal ratios, Ant.b, and the via limit, Ant.d);
- each layer's evaluation also takes the diffusion of the net (drivers and diodes);
- a layer's ratio is 0 where more than 0.16 um2 of that diffusion is joined to the gate by that
  layer and the ones below it.

A driver or a diode so protects a gate only from the metal layer on which it joins the gate's
net. The kit's deck, which the edits start from, raises the limit of a whole net to that with a
diode once any diode is on the net, on whichever layer. Each edit must take, or the check stops.
Every item that the deck reports fails the check. ``scripts/antenna_report.py`` lists each gate,
in the coordinates of the cell that the item lies in (a hardened block when the whole net lies
inside one), with the rules it breaks, the cumulative ratio each rule judges and the ratio that
each layer adds, and, given the databases, the cell under the gate and the nets on its inputs.

``make antenna_check_test`` (in ``make ci``) runs the check on three small layouts from
``tests/antenna/cases.py``, an ``sg13g2_inv_1`` whose input has a 200 um Metal1 wire (ratio
827.7): without a diode it fails, with an ``sg13g2_antennanp`` on the wire it passes, and with the
diode joined only through Metal2 it fails. The kit's own deck passes that third layout (run on
2026-12-25 at commit 69a2a44, 0 items).

Release 1.4
===========

Release 1.4 was rebuilt from commit e6d73f7 on 2026-12-25 (``make`` of the top's final stage in a
clean checkout). Its final databases are release 1.4's byte for byte (partition ``6_final.odb``
7315cc38, top ``6_final.odb`` ce72860b). The check fails on both (report in
``runs/antenna_release_1_4.txt``):

=========== ======= ======= =============================================================================
Layout      Deck    Result  Gates over the limit
=========== ======= ======= =============================================================================
das_top     1,939 s FAIL    ``row_in[25]`` of u_group1, u_group2 and u_group3: 219.3 on Metal3, at buffer
            4 thr.          ``input2715``; ``row_in[24]`` of the same copies: 215.2 on Metal3, at
                            ``input2714``; inside every copy, the input of buffer ``wire6366``
                            (``bank_odd_s1[1]``): 200.5 on Metal2
das_group   639 s   FAIL    the input of ``wire6366``: 200.5 on Metal2 (200.0 of Metal2 and 0.5 of the
            3 thr.          cell's own Metal1)
=========== ======= ======= =============================================================================

The ``row_in`` nets are chain nets from one copy to the next, to which the top put no diode. The
layers' ratios show that they join a driver's diffusion only on Metal4 (the Metal4 step adds 0):
213.7 to 215.0 of the ratio is the net's Metal3, in the top's channel and in the receiving copy. ``check_antennas`` gives ``wire6366``'s input a
cumulative ratio of 199.99 on Metal2, under the limit, where the GDS, which also counts the cell's
own Metal1, gives 200.5.

Release 1.5
===========

Release 1.5 (commit 4d0b80c) adds the flow's diodes at every net across a block's edge and the
repair margin (``flow/lib/antenna.tcl``; README, Antenna check of the GDS). The builds of its
``make -j3 signoff`` from a clean checkout (``signoff_run_1_5.rst``) hold these diodes:

=================== ============ ============= ============ ========================================
Build               At inputs    At macro      Repair       Release 1.4
                    and gates    inputs        (ANTENNA\_)
=================== ============ ============= ============ ========================================
das_group           531          308           200          193 repair diodes, no others
das_top             892          404           47           892 at partition pins, 34 repair
=================== ============ ============= ============ ========================================

The partition's 531 are one at each of its 265 input pins and one beside each of the 266 cells
that they drive (counted on the routed database); the top's 892 are one at each partition input that a top cell
or a port drives and one beside each top gate that a partition output drives, as in release 1.4.
The macros' tied inputs (828 a partition) have a tie cell each beside them and no diode.

============================ ======= ====== ===================================================
Layout                       Deck    Result Items
============================ ======= ====== ===================================================
das_group, alone             692 s   PASS   0 (3 threads, run beside the make)
das_top                      2,746 s PASS   0 (4 threads, in the make, beside the top's sign-off
                                            and ECO build)
das_top-eco                  3,211 s PASS   0 (4 threads, in the make, beside the sign-off of
                                            das_top-eco)
============================ ======= ====== ===================================================
