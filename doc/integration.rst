================================
Uranophane-DAS integration notes
================================

.. sectnum::

Placement in the chip
=====================

``das_top`` is a rectangular block of 3,993.6 x 2,498.58 um with its signal pins on all four edges and
its supply on TopMetal2. Exchange input and the transmit bus enter on the west edge, exchange
output and the transmit bus leave on the east edge, the four echo streams enter on the south edge
under their partitions, and the beam, register, sync, clock, reset and scan pins stand on the north
edge. TopMetal2 carries power only, and the chip's grid joins the block's TopMetal2 straps. Signals
of the block use Metal1 to TopMetal1.

The transmit bus keeps the transmit block's pin order. Bit i stands at the same height on the west
and east edges, from bit 0 at the south end to bit 95 at the north end, as listed in
``doc/tx_pin_order.rst``.

Clocks and resets
=================

The three clocks are mutually asynchronous and need no phase relation. Each clock drives its own
port directly, and the block's clock trees start at the ports. Each reset port may be asserted at
any time, asynchronously, and is released inside the block through a two-stage synchronizer. A
reset of one domain alone has the effects listed in the interface specification, section Access
rules, and leaves the other domains running.

In scan shift every clock runs at 20 MHz or slower with ``scan_en`` and ``test_mode`` high.
``test_mode`` also takes the reset ports straight to the registers, so the tester controls reset
during scan. Chains 0 to 15 run through the four partitions, 16 to 25 through the top's core
registers, 26 through the transmit pass-through and 27 through the register handshake.

Chip chain
==========

Four chips of one probe are joined in a chain from position 0 at the west to position 3 at the
east. The connections between neighbours are listed below.

======================== ======================== =============================================
From chip k              To chip k+1              Path
======================== ======================== =============================================
exch_out_data, _valid    exch_in_data, _valid     100 MHz pad link, at most 32 core cycles
exch_in_ready            exch_out_ready           back through the same link
sync_go_out              sync_go_in               through pads and board, HOP cycles in all
======================== ======================== =============================================

``sync_done_out`` of chip k+1 goes to ``sync_done_in`` of chip k. The transmit block drives
``sync_tx_req`` of chip 0 and takes ``sync_tx_go`` of any chip, which all pulse in the same core
cycle. ``exch_in_valid`` of chip 0 and ``exch_out_ready`` of the last chip are tied low and high.

Register settings for the chain
-------------------------------

The host sets each chip's CHIP register to the chip count and its own position, and the same HOP
and QUIET values in every chip. The rules below fix the two timing registers.

* HOP is the number of core cycles from one chip's ``sync_go_out`` edge to the next chip's, with
  every pad, board and retiming stage between them counted. A direct wire gives 2.
* QUIET is at least the pad link's latency of 32 core cycles and at least (N-1)(HOP+1)+1. The
  reset value of 64 covers four chips up to HOP = 20.

A HOP that is too small or too large makes the chips fire in different cycles, and a QUIET below
either bound lets a word of an old window or a stale go token reach a chip that has been re-armed.

Host sequence
-------------

After power-up, the host programs every chip and then writes ARM to each. After a core reset of a
chip in a window, it writes ABORT to every chip, reprograms the chip whose STATUS shows
RESET_SEEN, clears that bit, and then arms every chip. The interface specification, section Host
sequence, gives the order in full.

Timing budgets at the pins
==========================

The block's ports are budgeted from the mean clock arrival at its registers. The surrounding logic
must meet the figures below.

============================ ============= ====================================================
Ports                        Clock         Delay outside the block, each way
============================ ============= ====================================================
echo*, beam_*                clk_core      3.3 ns
exch_*, sync_*               clk_core      4.6 ns
tx_in, tx_out                clk_tx        3.0 ns
reg_*                        clk_reg       18 ns
============================ ============= ====================================================

The timing views of the block come from the flow's abstract of each level, one corner a session.
They rest on placed databases until both levels are routed, so they are estimates.
