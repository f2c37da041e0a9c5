========================================
Clock tree and routing trials of the top
========================================

.. sectnum::

Runs
====

The top was taken through its clock tree and global routing twice while the partition was still
being routed. Both trials read the partition's views from its clock-tree database
(``GROUP_VIEW_STAGE=clock``), so their partition timing is an estimate, and ran in folders of their
own (``build/das_top_trial``, ``build/das_top_trial2``) with four threads.

First trial
===========

Clock tree
----------

The first repair after the tree reported -8.69 ns of setup at the scan-enable pins of ``clk_reg``
registers and -3.6 ns of hold at reset pins, and added 1,350 hold buffers without closing them.
The flow's constraints leave ``scan_en`` and ``test_mode`` free and give them an input delay
against every clock, meant for that clock's registers. Across clocks the flow timed them against
unrelated edges. ``flow/das_top/flow.sdc`` now cuts those cross-clock paths (no mode has them), and
a second repair on the same tree ended at +0.016 ns of setup and +0.008 ns of hold with 978 hold
buffers. The functional and scan constraints alone gave -0.726 ns of setup (``u_delay_gen``
rotator inputs) before repair.

The tree builder balances the top's registers against the insertion delay of the partitions
(2.75 ns at the slow corner inside each copy) with chains of up to 25 delay buffers, one chain for
each clock gate and one for the ungated registers. At the slow corner the top's 4,376 core
registers arrive between 4.88 and 5.70 ns (mean 5.17 ns), and the four partitions' registers at a
mean 0.06 to 0.15 ns later. The rotator's gate lands 0.3 ns early and the exchange queues 0.2 ns
late. ``clock_tree_synthesis -balance_levels`` gave the same tree.

Global route
------------

Global routing stopped after 30 extra iterations with 2,546 units of overflow (Metal2 995, Metal3
863, Metal4 611, Metal5 63, TopMetal1 14). In the congestion report 1,885 of the 2,546 units lie
within 500 um of the die's east edge (over the east part of group 3 and its strip), 67 to 246 lie
around each channel and 63 at the west strip, and the row and drain nets make up 7,716 of the
9,884 net entries. Two causes were read from the report and the database:

- The 96 row and drain nets out of group 3 (and into group 0) leave the partition's side at
  1,463 to 1,623 um and must run up a 28.8 um strip to the band. That strip holds about 82 vertical
  tracks after the router's reserve.
- ``flow/das_top/antenna.tcl`` put a diode beside every partition input, also on the chain nets
  from one copy to the next. The channels are placement blockages, so the diodes were legalized
  into the band and pulled each chain net up its channel.

Second trial
============

The side strips are 57.6 um wide (``flow/das_top/outline.tcl``, die 3,993.6 x 2,498.58 um), and the
chain nets between copies get no diode, since they only cross their channel on Metal3. The tree
and repair gave +0.001 ns of setup and +0.010 ns of hold with 452 hold buffers, and global routing
ended with no overflow after 5 extra iterations in 8.6 minutes, with 923 diodes at partition
pins and the antenna repair down to 0 violations in four rounds. After repair at global route
the worst setup was -0.353 ns at ``u_group3/echo_valid``, the partition's echo input, whose view
came from the partition's first tree.

The skew among the top's registers stayed: the exchange's input registers of ``exch_in_data``
arrive up to 0.60 ns after the mean at the slow corner, because one leaf buffer at x = 171 um is fed
from a branch buffer at x = 1,308 um. Those registers are on port paths, where sign-off allows
0.5 ns.
