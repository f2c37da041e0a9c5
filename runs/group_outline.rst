============================================
Partition outline and placement of das_group
============================================

.. sectnum::

Cause
=====

The partition was first drawn at the planned 900 x 1,942.92 um. About 300 nets, the 256 sample
bits with the bank address and control, run from the echo macros in the south half to the
multipliers in the north half, and the upper macro pair leaves them only the two side channels,
about 51 um each at that width. A trial global route on the placed design overflowed by 3,805,
almost all on Metal2 and Metal4 over and beside the upper macros.

Fix
===

The partition was widened to 940.8 um and cut to 1,859.76 um to keep 52% utilization (core 931.2 x
1,844.64 um, 488 rows). A second trial global route then had no overflow. The die follows the
partition outline in ``flow/das_top/outline.tcl``.

The macro's clock-to-output is about 6.6 ns at the slow corner, which leaves about 1.4 ns for the
bank mux and the sample register. Global placement pulled the sample registers up to 400 um away
from the macros, and fences on them made the placer diverge (GPL-0305 and GPL-0307) or stop in
rebuffering (RSZ-2008). ``flow/das_group/place.tcl`` therefore moves each bit's mux and registers
between its two macro output pins after global placement and repairs setup before detailed
placement.

Result
======

The placed partition at commit d3a4be2 is listed below, from ``reports/placed_timing.txt`` of the
run.

=============================== ================ ================
Figure                          900 um (trial)   940.8 um
=============================== ================ ================
global route overflow           3,805            0
utilization                     52%              52.35%
setup WNS, slow corner          not recorded     +0.575 ns
worst macro read path slack     not recorded     +0.93 ns
=============================== ================ ================

The report lines::

    clock tree: ideal (before clock tree synthesis)
    worst slack max 0.575
    tns max 0.000
    worst slack min -0.575

The worst setup path runs from ``u_select/sample[98]`` in the pin channel over about 1 mm of wire
to ``u_apodize/product[121]``. Hold was not repaired at this stage.

Not checked
===========

No clock tree, detailed route, IR drop or sign-off run has been made of the partition.
