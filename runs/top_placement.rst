====================
Placement of das_top
====================

.. sectnum::

Run
===

The top was synthesized against the partition's abstract (LEF and a timing view per corner,
written from the placed partition, so its timing is an estimate), floorplanned with the four
partitions west to east and the band macros in one row, and placed at commit d3a4be2 with four
threads. Synthesis took 24 s, the floorplan 15 s, global placement 301 s and detailed placement
with repair 510 s.

The die is 3,936 x 2,460.78 um (1.60:1). The band is 149 rows high and its cells fill 31.1% of its
rows.

Result
======

The placed slack by clock group, from ``reports/placed_clock_slack.txt``, is listed below.

============== =========== =========== ========= ===========
Group          Setup WNS   Setup TNS   Failing   Hold WNS
============== =========== =========== ========= ===========
clk_core       -0.093      -0.093      1         +0.015
clk_tx         +1.655      0.000       0         +0.091
clk_reg        +19.504     0.000       0         +0.148
asynchronous   +1.823      0.000       0         +0.430
path delay     +5.925      0.000       0
============== =========== =========== ========= ===========

The one failing endpoint is the register file's read path, from ``u_reg_port.u_file.access_addr[0]``
through about 18 stages of address decode and an a221oi read-mux tree to
``u_reg_port.u_file.core_rdata[1]``. It lies within the placed target of -0.43 ns, and a registered
decode is the fix if it does not close in the clock-tree repair.

Earlier placements of the same RTL showed two more paths, which the present floorplan removes: the
tau rotator placed in the west (``u_delay_gen.phase`` to ``rotator[694..703]``, -1.79 ns before
repair and -0.14 ns after), and ``sync_tx_req`` through 13 levels to
``u_exchange.u_left_fifo.exch_in_ready`` (-0.56 ns).

Not checked
===========

No clock tree, routing or sign-off run has been made of the top. The three reset ports are bounded
by ``set_max_delay`` only, which the placed timing report warns about as missing input delays.
