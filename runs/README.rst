===================
Uranophane-DAS runs
===================

.. sectnum::

Run table
=========

Each row is one flow run that decided something, at the commit named. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the setup uncertainty, with ideal clocks before the clock tree.
Hold is at the fast corner. Overflow is the global router's, where it ran. The runs are listed
below.

============= ======== ============= ========= ========= ======== ========= ===== ============= ==================
Level         Commit   Stage reached WNS (ns)  TNS (ns)  Hold WNS Overflow  DRC   Cell area um2 Record
============= ======== ============= ========= ========= ======== ========= ===== ============= ==================
das_group     (work)   global route  n/a       n/a       n/a      3,805     n/a   n/a           `group_outline`_
das_group     d3a4be2  placement     +0.575    0.000     -0.575   not run   n/a   298,833       `group_outline`_
das_top       d3a4be2  placement     -0.093    -0.093    +0.015   not run   n/a   480,480       `top_placement`_
das_group     edf97ae  clock tree    +0.287    0.000     +0.026   not run   n/a   331,400       `group_route`_
das_group     edf97ae  global route  n/a       n/a       n/a      3,050     n/a   n/a           `group_route`_
das_group     be73ca5  global route  -0.105    -0.270    -0.218   0         n/a   n/a           `group_route`_
das_group     fecfdd2  final         +0.007    0.000     +0.021   0         106   333,543       `group_signoff`_
das_group     fecfdd2  sign-off      -0.279    -0.683    +0.013   0         106   333,543       `group_signoff`_
das_top       fecfdd2  global route  n/a       n/a       n/a      2,546     n/a   n/a           `top_trial`_
das_group     57452ca  global route  +0.327    0.000     +0.039   0         n/a   n/a           `group_signoff`_
das_top       57452ca  detailed rt.  -0.353    n/a       n/a      0         0     n/a           `top_trial`_
das_group     6c6b002  final (ECO)   -0.063    -0.091    +0.053   0         n/a   334,818       `group_signoff`_
das_group     6c6b002  sign-off      -0.362    -1.025    +0.045   0         0     334,818       `group_signoff`_
das_top       6c6b002  final (ECO)   -0.593    -1.441    +0.027   0         n/a   567,162       `top_signoff`_
das_top       6c6b002  sign-off      -0.587    -1.422    -0.016   0         0     567,162       `top_signoff`_
das_group     2e7948c  placement     +0.542    0.000     n/a      not run   n/a   310,063       `group_closure`_
das_group     2e7948c  global route  +0.309    0.000     +0.036   0         n/a   n/a           `group_closure`_
das_group     c67e383  final (ECO)   +0.253    0.000     +0.046   0         n/a   350,874       `group_closure`_
das_group     a5cd80e  sign-off      +0.235    0.000     +0.042   0         0     351,952       `group_closure`_
das_top       c009545  global route  +0.145    0.000     +0.015   0         n/a   n/a           `top_closure`_
das_top       c009545  final (ECO)   +0.220    0.000     -0.026   0         n/a   n/a           `top_closure`_
das_top       c009545  sign-off tmg  +0.162    0.000     -0.029   0         n/a   n/a           `top_closure`_
das_top       c009545  sign-off      +0.162    0.000     -0.029   0         0     563,264       `top_closure`_
das_group     af47011  sign-off      +0.235    0.000     +0.042   0         0     351,952       `signoff_run`_
das_top       af47011  sign-off      +0.105    0.000     +0.010   0         0     563,937       `signoff_run`_
das_group-eco af47011  sign-off      +0.221    0.000     +0.042   0         0     358,946       `signoff_run`_
das_top-eco   af47011  sign-off      +0.095    0.000     +0.022   0         0     576,087       `signoff_run`_
das_top       c791a23  ECO round     +0.105    0.000     +0.048   0         0     n/a           `top_flow_trial`_
das_top       1424b1b  ECO round     -0.486    -0.842    -0.055   0         n/a   n/a           `top_flow_trial`_
das_top       86220b7  global route  +0.309    0.000     -0.020   0         n/a   n/a           `top_flow_trial`_
das_top       86220b7  ECO round     -0.284    -0.858    +0.043   0         0     n/a           `top_flow_trial`_
das_group     7d7b182  sign-off      +0.261    0.000     +0.041   0         0     351,810       `signoff_run_1_1`_
das_top       7d7b182  sign-off      +0.239    0.000     +0.039   0         0     558,429       `signoff_run_1_1`_
das_group-eco 7d7b182  sign-off      +0.291    0.000     +0.042   0         0     359,410       `signoff_run_1_1`_
das_top-eco   7d7b182  sign-off      +0.504    0.000     +0.013   0         0     569,820       `signoff_run_1_1`_
das_top       1424343  sign-off tmg  +0.303    0.000     +0.036   0         n/a   558,291       `clock_trim_trial`_
das_top-eco   1424343  ECO round     +0.148    0.000     +0.026   0         0     n/a           `clock_trim_trial`_
das_group     d3a7958  sign-off      +0.261    0.000     +0.041   0         0     351,810       `signoff_run_1_2`_
das_top       d3a7958  sign-off      +0.330    0.000     +0.023   0         0     564,881       `signoff_run_1_2`_
das_group-eco d3a7958  sign-off      +0.265    0.000     +0.037   0         0     359,410       `signoff_run_1_2`_
das_top-eco   d3a7958  sign-off      -0.110    -0.115    +0.030   0         0     576,160       `signoff_run_1_2`_
das_top-eco   4d6dc1f  sign-off      +0.187    0.000     +0.036   0         0     576,230       `signoff_run_1_2`_
das_top       efa8aba  sign-off      +0.337    0.000     +0.026   0         0     568,618       `signoff_run_1_3`_
das_group     92ad7de  sign-off      +0.265    0.000     +0.041   0         0     351,736       `signoff_run_1_3`_
das_top       92ad7de  sign-off      +0.337    0.000     +0.026   0         0     568,633       `signoff_run_1_3`_
das_group-eco 92ad7de  sign-off      +0.272    0.000     +0.036   0         0     359,522       `signoff_run_1_3`_
das_top-eco   92ad7de  sign-off      +0.346    0.000     +0.036   0         0     580,073       `signoff_run_1_3`_
das_group     a9090b0  sign-off      +0.265    0.000     +0.041   0         0     351,736       `signoff_run_1_4`_
das_top       a9090b0  sign-off      +0.337    0.000     +0.026   0         0     568,633       `signoff_run_1_4`_
das_group-eco a9090b0  sign-off      +0.272    0.000     +0.036   0         0     359,522       `signoff_run_1_4`_
das_top-eco   a9090b0  sign-off      +0.346    0.000     +0.036   0         0     580,073       `signoff_run_1_4`_
das_group     4d0b80c  sign-off      +0.243    0.000     +0.042   0         0     356,239       `signoff_run_1_5`_
das_top       4d0b80c  sign-off      +0.266    0.000     +0.040   0         0     572,206       `signoff_run_1_5`_
das_group-eco 4d0b80c  sign-off      +0.215    0.000     +0.043   0         0     364,009       `signoff_run_1_5`_
das_top-eco   4d0b80c  sign-off      +0.196    0.000     +0.043   0         0     583,712       `signoff_run_1_5`_
das_group     63d7159  sign-off      +0.201    0.000     +0.042   0         0     356,400       `mend_trial`_
das_top       63d7159  sign-off      +0.398    0.000     +0.021   0         0     570,560       `mend_trial`_
das_group-eco 5f5d266  sign-off      +0.202    0.000     +0.047   0         0     364,230       `mend_trial`_
das_top-eco   5f5d266  sign-off      +0.534    0.000     +0.041   0         0     582,170       `mend_trial`_
============= ======== ============= ========= ========= ======== ========= ===== ============= ==================

From the clock tree on, hold is at the fast corner with the tree built. Final rows read the flow's
nominal extraction, and sign-off rows sign-off's own extraction (maximum RC at the slow corner), with
the worst hold of both corners.
The "sign-off tmg" row is sign-off's timing checks alone, without DRC and LVS. The DRC column
counts markers of the kit's decks in sign-off, or the router's own violations for a
detailed route outside sign-off. Cell area leaves out the macros and partitions. The top rows of
commits fecfdd2 and 57452ca come from trial runs
in folders of their own, whose partition views came from the partition's clock tree.

The ECO round rows are the round's own figures on its extraction (maximum RC at the slow corner),
after its repair, except the row of commit 1424b1b, which is before it: that round stopped in its
global route. Commit c791a23 is the top of release 1.0's flow rebuilt, 1424b1b the clock flow of
commit 3763c35 and 86220b7 the trial of flow 1.1 (``TOP_FLOW=1.1``), all three in folders of their
own on the partition of release 1.0.

The antenna check of the final GDS (``scripts/antenna_gds.sh``) is recorded in
``antenna_check.rst``: release 1.4's layouts, rebuilt from commit e6d73f7 byte for byte, fail it
(report in ``antenna_release_1_4.txt``), and release 1.5's pass it.

``flat_timing_trace_1_5.rst`` traces release 1.5's kit-update flat-timing miss to its cause, and
``mend_trial_1_5.rst`` records the trial build of the mend (commits 63d7159 and 5f5d266), whose
kit-update partition and top were built from the frozen databases of a clean-checkout run in a
second folder.

The placement study of the top's side strips and of the ``advance`` net (commit 023f034, placed
partition views, through the clock tree) is not a row, since its views carry no clock tree and its
timing is not comparable: see `strip_study`_.

The first row is a trial global route on the placed partition at the planned width of 900 um,
run to judge the outline. Hold is repaired only from the clock tree on, so the partition's placed
hold figure is before any repair.

.. _signoff_run: signoff_run.rst
.. _strip_study: top_strip_study.rst
.. _top_flow_trial: top_flow_trial.rst
.. _signoff_run_1_1: signoff_run_1_1.rst
.. _clock_trim_trial: clock_trim_trial.rst
.. _signoff_run_1_2: signoff_run_1_2.rst
.. _signoff_run_1_3: signoff_run_1_3.rst
.. _signoff_run_1_4: signoff_run_1_4.rst
.. _signoff_run_1_5: signoff_run_1_5.rst
.. _mend_trial: mend_trial_1_5.rst
.. _group_outline: group_outline.rst
.. _top_placement: top_placement.rst
.. _group_route: group_route_trial.rst
.. _group_signoff: group_signoff.rst
.. _top_trial: top_route_trial.rst
.. _top_signoff: top_signoff.rst
.. _group_closure: group_closure.rst
.. _top_closure: top_closure.rst

First synthesis
===============

The cell counts of the first synthesis at full size set DEPTHS_PER_READ. They are counted without
buffers, ties and macros (``flow/lib/cells.tcl`` on ``1_synth.odb``) and listed below.

============ ================ ========= ========= =========================================
Level        DEPTHS_PER_READ  Cells     Plan      Note
============ ================ ========= ========= =========================================
das_group    2                19,416    16,000    21% over, chosen as the nearer value
das_group    1                9,793     16,000    39% under
das_top      2                16,964    14,000    21% over
============ ================ ========= ========= =========================================

The units of the partition are in ``das_group_cells.txt``. Both levels lie within the locked
ceilings of 32,000 and 28,000 cells.

Pictures
========

``das_group_placed.png`` and ``das_top_placed.png`` show the placed partition and top at commit
d3a4be2, drawn by ``scripts/layout_picture.py`` from a DEF written out of ``3_place.odb``.
``das_group_routed.png`` and ``das_top_routed.png`` show the routed levels of release 1.5's
sign-off run (commit 4d0b80c, ``signoff_run_1_5.rst``), drawn by ``scripts/layout_picture.py``
from each level's ``6_final.gds``,
so the top shows the partitions' layout merged (the top with ``HIDE_LAYERS="TopMetal1
TopMetal2"``, the partition without TopMetal1).
