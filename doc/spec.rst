===================================
Uranophane-DAS design specification
===================================

.. sectnum::

Design
======

Uranophane-DAS is the receive beamformer of one portable-ultrasound front-end chip. It holds 32
receive channels in four channel-group partitions (``das_group``, instances ``u_group0`` to
``u_group3`` from west to east) and a top level (``das_top``) with the delay and apodization
generator, the inter-chip exchange, the sync aggregation, the register port and the transmit-pattern
pass-through. Four chips serve a 128-element probe, and chip position k holds global channels 32k to
32k+31. An image has 128 columns and 1,024 depths, and its columns span chip boundaries.

The block is built in IHP SG13G2 with the kit's standard cells and twenty
RM_IHPSG13_1P_512x64_c2_bm_bist macros. The core clock is 115 MHz (8.695 ns). The partition is
hardened once and placed four times.

On each transmit event every partition captures 1,024 samples of its eight channels. The chip then
beamforms in 512 sweeps of two depths each, passing partial sums to the right neighbour and taking
them from the left one, and sends finished columns out on the beam port.

Function and arithmetic
=======================

Widths
------

The arithmetic is exact integer arithmetic, so a column is bit-identical on every run. The widths
below are fixed for the whole design.

=================== ============ ==========================================================
Quantity            Width        Rule
=================== ============ ==========================================================
echo sample         16, signed   one per channel per sample time
apodization weight  8, unsigned  255 stands for 255/256
product             18, signed   (sample x weight) shifted right by 6, arithmetic
partial, beam       24, signed   sum of at most 64 products, never overflows
sample index        11           an index of 1,024 or more reads as zero
word                48           depth 2P+1 in bits 47:24, depth 2P in bits 23:0
=================== ============ ==========================================================

A product is at most 32,768 x 255 / 64 = 130,560 in magnitude, below 2^17, so 64 products stay
below 2^23 and fit 24 bits.

Delay model
-----------

Column c receives channels g = c-31 to c+32, so the offset dN = c - g runs from 31 down to -32,
clipped to channels 0 to 127. The delay depends only on dN and depth z. Phase t of a sweep serves
offset dN = 31 - t. The delay is held as a sample index per offset and depth:

* tau(dN, 0) = START[t], set by the host.
* tau(dN, z+1) = tau(dN, z) + inc[z][t], where inc is one bit per offset and depth in the
  increment table (1,024 words of 64 bits). tau is kept in 11 bits, and the host keeps it below
  2,048.
* The weight is w(dN, z) = APOD[t] when abs(dN) <= h(z) and tau(dN, z) < 1,024, and 0 otherwise,
  where h(z) = floor((APERTURE_BASE + z x APERTURE_SLOPE) / 256) is the dynamic half-aperture.

The host computes START and the increment table from the delay model of "A 128-channel Ultrasound
Imaging System for High Frame Rate Imaging", Method section, equation (1), in samples of the echo
clock, with a depth step of half the sample spacing. The derivative of equation (1) in that step is
(cos(theta) + z / R) / 2, at most 1, so the rounded delay grows by 0 or 1 from one depth to the
next and every increment is one bit.

The beam value of column c at depth z is the sum over the clipped channels g of
(s_g[tau(c-g, z)] x w(c-g, z)) >>> 6, wrapped to 24 bits, where s_g[i] is the i-th sample word of
channel g and reads as zero at i >= 1,024.

Schedule
========

Sweeps and phases
-----------------

A sweep serves one depth pair (2P, 2P+1) and has 64 phases, t = 0 to 63. In phase t every channel
reads one sample word at s = tau(31-t, 2P). The sample of depth 2P+1 is s + inc[2P][t], so one read
of the even and the odd bank serves both depths. Channel g adds its two weighted samples to column
g + 31 - t.

The 32 accumulators of a chip form one systolic row, slot i for local channel i, chained west to
east through the four partitions. At the advance of phase t, slot i takes
(t = 0 ? 0 : slot i-1) plus its product, where slot -1 is the injected left word. Slot i therefore
holds column 32k + i + 31 - t after phase t. Slot 31 holds column 32k + 62 - t, the exit of phase t,
which leaves the row at the next advance.

At the phase-0 advance, slots 0 to 30 hold finished columns 32k-32 to 32k-2 and slot 31 holds the
finished column 32k-1. Slot i is loaded into drain register i+1. The drain chain shifts east on every
advance, and the word leaving its last register is a drain word, so columns 32k-2 down to 32k-32
leave at the advances of phases 1 to 31. The exit of phase 63 (column 32k-1) leaves at the phase-0
advance. No advance hands two words to the beam port.

Phase schedule
--------------

The phase schedule registers say, per phase, where each word goes. For a probe of N chips the host
writes the entries below (I = INJECT, R = EXIT_RIGHT, B = EXIT_BEAM, D = DRAIN_BEAM).

=================== ============== ============== ============== ==============
Position            phase 0        phases 1-31    phases 32-63   note
=================== ============== ============== ============== ==============
0, N > 1            none           R              R              injects zero
0, N = 1            none           none           B              32 columns
1 .. N-2            B              I R D          I R            
N-1, N > 1          B              I D            I B            
=================== ============== ============== ============== ==============

A window is 512 sweeps followed by a tail of 32 advances (phases 0 to 31 of a sweep that has no
reads, no injection and no exits), which pushes the last exit and drain words out.

With one depth per read (DEPTHS_PER_READ = 1) a sweep serves one depth z, a window is 1,024 sweeps,
bits 47:24 of every word are zero, and tau advances by inc[z][t] after each sweep.

Window time
-----------

A chip at position 1 to N-1 needs 63 left words a sweep. At the 100 MHz link pace (one word per
1.15 core cycles) a window takes 512 x 63 x 1.15 = 37,100 core cycles, plus the tail and the
pipeline fill, against the limit of 50,000.

Units
=====

The design is built from the units below, one module per file.

============== ========= =========================================================================
Unit           Level     Contents
============== ========= =========================================================================
echo_store     partition 128-bit capture, four macros, even/odd bank by sample bit 0
sample_select  partition each depth's sample from the even or odd bank, 2 x 8 x 16 bits
apodize        partition 8 x DEPTHS_PER_READ multipliers, 16 x 8 bits
accum_row      partition 8 slots of 48 bits, drain registers, row and drain chain
delay_gen      top       two table macros, tau rotator of 64 entries, apodization and aperture
exchange       top       left-in register, left FIFO in two macros, injection, queues, advance
sync_agg       top       window state, done chain, go token, transmit release
reg_port       top       clk_reg handshake, crossing into clk_core, register file
tx_pipe        top       96-bit pass-through, two registers on clk_tx
============== ========= =========================================================================

Phase pipeline
==============

Stages
------

Every stage of the phase pipeline moves on one enable, advance. The stages, in core cycles, are
listed below.

===== ============================= =========================================================
Stage Where                         Register
===== ============================= =========================================================
S0    top, delay_gen                broadcast: index s, increment bit, two weights, read, first
S1    partition north edge          broadcast register
S2    partition, macros             sample words read at the addresses below
S3    partition, sample_select      sample of each depth and channel
S4    partition, apodize            products
S5    partition, accum_row          slots and drain registers
===== ============================= =========================================================

Each partition reads its odd banks at s bits 9:1 and its even banks at (s + 1) bits 10:1, so the
pair {s, s+1} is always available. A read at even address 512 (s = 1,023) wraps and only happens
with zero weight. The flag ``first`` marks phase 0 and reaches S5 with it.

Advance
-------

The exchange decides in cycle c whether the pipeline advances at the edge that ends cycle c+2.
The decision is registered once in the top (``advance`` to the partitions) and once at each
partition's north edge, and the top's own stages use a copy delayed by the same two registers, so
every stage on both levels sees the same enable on the same edge.

The decision is made from credits. An advance whose S5 phase injects needs a left word present in
the FIFO and not yet committed. An advance that writes the right or the beam queue needs a free
entry in it, less the entries already committed. A missing left word or a full queue freezes the
whole pipeline, and no word is dropped or repeated.

The top drives ``row_in`` of ``u_group0`` from its injection register, which holds the phase's left
word (or zero) during the cycle before the advance at which S5 takes it. ``row_out`` and
``drain_out`` of ``u_group3`` are written into the right and beam queues at the same advance.

When a window starts, S0 already holds phase 0 of sweep 0, so S5 takes it at the fifth advance. A
window has 4 fill advances, 64 advances a sweep and 32 tail advances, and S5 is idle during the
fill. After the tail S0 presents idle phases (no read, zero weights, first low).

Partition interface
-------------------

The partition's ports are listed below.

================== ====== ======= ====== ==========================================================
Port               Dir    Width   Edge   Function
================== ====== ======= ====== ==========================================================
clk_core           in     1       north  core clock
rst_n              in     1       north  synchronized core reset
echo_data          in     128     south  sample word of eight channels
echo_valid         in     1       south  sample word valid
echo_ready         out    1       south  capture open and not full
bc_index           in     11      north  s of depth 2P
bc_inc             in     1       north  increment bit
bc_weight_even     in     8       north  weight of depth 2P
bc_weight_odd      in     8       north  weight of depth 2P+1
bc_read            in     1       north  read enable of the phase
bc_first           in     1       north  phase 0
bc_capture         in     1       north  capture open; low clears the sample count
advance            in     1       north  pipeline enable, registered once more inside
capture_done       out    1       north  1,024 sample words taken
row_in             in     48      west   slot -1 (left word or the west neighbour's slot 7)
drain_in           in     48      west   drain chain input
row_out            out    48      east   slot 7
drain_out          out    48      east   last drain register
scan_en            in     1       north  scan shift enable
test_mode          in     1       north  test mode
scan_in            in     4       north  scan chain inputs
scan_out           out    4       north  scan chain outputs
================== ====== ======= ====== ==========================================================

The drain registers of a partition are numbered 0 to 7. At a phase-0 advance register 0 takes
``row_in`` and register j takes slot j-1. At any other advance register 0 takes ``drain_in`` and
register j takes register j-1. ``drain_out`` is register 7. Group 0's drain register 0 is an extra
register whose word leaves at phase 32 and is zero, because the injection register holds zero at
phase 0.

Delay generator
---------------

The delay generator holds 64 taus in a rotator, one entry per phase. At each S0 advance it
presents the head entry, computes both weights from APOD, the half-aperture of the two depths and
the index, and returns the entry to the tail with both increments added. The apodization weights
rotate with the taus. The two table macros hold even depths (word P is inc[2P]) and odd depths
(word P is inc[2P+1]), and both words of the next sweep are read during the current sweep.

Register file interface
-----------------------

``reg_port`` hands the register file to the core units as plain signals on ``clk_core``: the CHIP,
HOP, QUIET and aperture fields, START, APOD and SCHEDULE as packed arrays indexed by phase, and
one-cycle pulses for ABORT and ARM. It takes the live STATUS bits 5:0, a lock signal (CAPTURE, BUSY
or GO_WAIT), WINDOW_CYCLES and WINDOW_COUNT. RESET_SEEN and DROPPED are held in the register file.
Accesses to the increment table are passed to the delay generator as a request held until a
one-cycle acknowledge, with direction, an 11-bit address {z, h}, write data and read data.

Exchange
--------

The two partial-beam banks form the left FIFO of 1,024 words. Even entries go to one bank and odd
entries to the other, so each bank makes at most one access a cycle, with a staging register for
a write that meets a read. Four head registers feed the injection register. A word that arrives
while the banks hold no older word goes from the left-in register straight into a free head
register, so an empty FIFO adds no macro write and read to a word's path. Every other word is
written to its bank and read back into the head registers in order. The FIFO is emptied in every
cycle in which no window is open, and its credit is cleared with it, so neither a stray word taken
in the last cycle of a window nor a word taken in a window's tail and never injected can shift the
columns of the next one. A left word counts for the credit from the edge that loads the left-in
register. The right and beam queues hold eight words
each plus their output register. The budget from a
left word's acceptance to its leaving on the right is 48 cycles: about 32 advances at 1.15 cycles
in the row and about eight register stages in and out.

Control
=======

Window states
-------------

The chip's window state is held in sync_agg. The states are listed below.

========== ===================================================================== ===============
State      Meaning                                                               exch_in_ready
========== ===================================================================== ===============
FLUSH      after a window, reset or abort, for QUIET cycles without a left word  high, discard
           (at least 38 after a reset or abort)
IDLE       waiting for the go token; done when armed                             high, discard
GO_WAIT    token taken, counting (N-1-k) H cycles to the pulse                   high, discard
CAPTURE    groups capture 1,024 samples                                          low
WINDOW     sweeps, tail, and emptying the right and beam queues                  FIFO not full
========== ===================================================================== ===============

WINDOW ends when the tail has passed S5 and both queues are empty, and the chip then enters FLUSH,
so done rises only after QUIET cycles without a left word. A right word that the chip sent last
can still be in the pad link, and the neighbour must not take it into its next window.
WINDOW_CYCLES counts the cycles spent in WINDOW.

Resets
------

Each clock domain has its own active-low reset port, asserted asynchronously and released through a
two-stage synchronizer that test_mode bypasses. The partitions receive the synchronized core reset.
No port accepts a transfer while the logic behind it is in reset. The effect of a reset of each
domain alone is given in the interface specification, section Access rules.

The only crossing is the register handshake. The request and acknowledge pass through two-stage
synchronizers. Address, data and direction are held in ``clk_reg`` flip-flops without reset that are
loaded only when a new request starts, and the core takes them as qualified by the synchronized
request. The read data is held in core flip-flops while the acknowledge is high, and ``clk_reg``
takes it as qualified by the synchronized acknowledge.

Clocks and constraints
======================

The three clocks are mutually asynchronous, and the SDC names each clock as its port.

========= ============== ========== ============== =============== ==========================
Clock     Frequency      Period     Setup margin   Hold margin     Domain
========= ============== ========== ============== =============== ==========================
clk_core  115 MHz        8.695 ns   0.261 ns       0.05 ns         datapath, exchange, sync,
                                                                   register file
clk_tx    150 MHz        6.666 ns   0.2 ns         0.05 ns         tx_pipe only
clk_reg   25 MHz         40 ns      1.2 ns         0.05 ns         register handshake
========= ============== ========== ============== =============== ==========================

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
for hold, with 5% on-chip variation. In shift mode every clock runs at 20 MHz (50 ns) with
``scan_en`` and ``test_mode`` high.

Port budgets count from the mean clock arrival at the registers. They are listed below.

================================= ============= ==============
Ports                             Clock         Delay
================================= ============= ==============
echo*, beam_*                     clk_core      3.3 ns
exch_*, sync_*                    clk_core      4.6 ns
tx_in, tx_out                     clk_tx        3.0 ns
reg_*                             clk_reg       18 ns
================================= ============= ==============

The transmit bus crosses the die between its two registers in one 6.666 ns cycle. Its first
register stands near the west edge and its second near the east edge.

Clock trees
-----------

Inside a partition no signal can cross the macro stack upright, so the clock reaches every
register south of the stack's top edge down a side channel. Before the tree is built, each clock
net hands those registers to a trunk buffer at the top of each side channel, which feeds one tap
per region (each pin channel, the gap between the pairs, the strip under the stack and the side
channel itself) at that region's height. The tree builder then balances all of these trees, and
the partition's registers arrive within 0.348 ns of each other at the slow corner after routing
(0.169 ns at the fast corner).

At the top, ``clk_core`` reaches the four partition clock pins through a spine of seven buffers
placed before the tree is built along the band's south edge: a root midway between the middle two
partitions, one buffer midway between each pair and one beside each partition's pin, so that every
pin sees the same wire and buffers. The tree builder then balances the spine's root against the
band's registers and macros, using the insertion delay that the partition views give, so that the
partitions' registers and the top's arrive together. ``clk_tx`` reaches its two edge groups and
the reset synchronizer through taps of at most 48 registers each.

The skew budgets of ``clk_core`` are listed below. They hold at every corner, for arrivals taken
midway between early and late. Within a level, hold repair sees both ends of every path, so the
spread is bounded by the setup margin alone: twice 0.261 ns keeps every register within one
margin of the mean that the port budgets count from. Across levels, each side is repaired against
the other's budget at its own mean, so a difference between the means falls on the 0.05 ns hold
margin. A partition's offset is the mean arrival at its registers less the mean at the top's
registers, and it is bounded either way.

==================== ======== ====================================================================
Figure               Budget   Reason
==================== ======== ====================================================================
partition registers  0.52 ns  spread within a copy, each register within 0.261 ns of its mean
top registers        0.52 ns  spread at the top, each register within 0.261 ns of its mean
partition clock pins 0.05 ns  row and drain hops count from each copy's mean, hold margin
partition offset     0.05 ns  paths between the levels count from each level's mean, hold margin
==================== ======== ====================================================================

In the sign-off run of record (commit af47011) the four partition pins lie within 0.036 ns of
each other at the slow corner (0.019 ns fast), where they were 0.49 ns apart before the spine. The
partitions' registers arrive 0.42 to 0.54 ns before the top's mean at the slow corner and 0.17 to
0.24 ns at the fast corner, so the offset budget is missed. Two errors add up. The tree builder
takes a partition's insertion delay from its view's latest register (2.465 ns at the slow corner)
instead of the mean (2.24 ns), and it estimates the long spine wires with the kit's clock wire
values, which put the partition pins 0.59 ns and the top's registers 0.33 ns later than sign-off
extracts them.

Flow 1.1 (release 1.1) corrects both. The clock tree session estimates
clock wires with 0.4 ohm/um and 0.15 fF/um, which bring pins and registers within 0.02 ns of
extraction on the routed top, and after the tree ``flow/das_top/clock.tcl`` puts buffers in front
of the spine's root until the partitions' mean register arrival meets the top's registers' mean at
both corners. The partitions' mean insertion delay is read from the clock report that the
partition's own build writes beside its views (``scripts/clock_report.sh --ideal-port`` on the
final database with the ECO round's extraction): 2.245 ns at the slow corner and 1.012 ns at the
fast corner for the partition of release 1.0. That report leaves out the partition SDC's
``sg13g2_buf_2`` at the clock port, since at the top a spine buffer drives the pin; with it the
mean reads 0.373 ns later (slow).

The offset could also be closed by lowering the top's insertion delay instead of delaying the
spine. Both change the uncommon clock path between the levels by the same amount in opposite
directions, and the 5% derates charge each path that crosses a boundary about 5% of that change
on each side. In the trial of ``runs/top_flow_trial.rst`` the partitions were 0.328 ns (slow) and
0.100 ns (fast) early before the spine root delay, and three buffers (two ``sg13g2_buf_16`` and
one ``sg13g2_buf_8``, about 0.3 ns at the slow corner) brought the offset to -0.042 and +0.026 ns
on estimated wires, so the delay costs about 0.015 ns on each side of a crossing path at the slow
corner. The spine root delay is kept, because the top's register tree is built by the tree
builder, whose own balancing delay chain would have to be cut back after the fact, while the
spine is placed by the flow. In the sign-off run of release 1.1 (``runs/signoff_run_1_1.rst``) the
partitions' registers arrive -0.024 to +0.040 ns (slow) and -0.006 to +0.024 ns (fast) from the
top's mean, within budget, but the partition pins lie 0.060 ns apart at the slow corner, over
their 0.05 ns budget. Its ECO build, reported at maximum and minimum RC (see Timing correlation),
puts u_group2 +0.065 ns after the top at the slow corner, also over budget.

The pin spread comes from routing (``runs/clock_trim_trial.rst``): the tree builder buffers the
spine's nets again, with near mirror-image chains, and the east half arrives later in small steps,
most of them along wires of equal length on the same layer whose coupling differs (0.023 and
0.033 ns on the two 550 um Metal3 branches). The estimates before routing see two equal halves.
The spine is therefore trimmed after routing, in the top's ECO rounds (``TOP_CLOCK_TRIM=1``, the
default since release 1.2), against the extracted arrivals at both corners, and each partition's
insertion delay is counted at its pin's slew, which the ideal port leaves out (0.024 ns at the
slow corner). The trim changes only short nets, because a resized spine buffer's long net, routed
again, moved the pins by up to 0.036 ns in a first attempt: a trim buffer of ``sg13g2_buf_16``,
``_8`` or ``_4`` goes into each 11 to 24 um stub between a leaf tap and its partition pin, and the
root delay buffers after the first may be taken out or resized. The edited nets are routed and
extracted before the repair.

The top's register spread depends on the clock trunk's coupling. The tree builder gives a spacing
rule only to each clock's root net, and in a trial layout a signal net routed beside the 1,105 um
trunk net ``clknet_1_1_3_clk_core`` coupled 0.121 pF to it at the slow corner and took the spread
from 0.446 to 0.509 ns (0.527 ns in its ECO build, over the 0.52 ns budget). The tree stage
therefore gives every clock net that feeds only buffers or inverters twice the minimum spacing
(305 nets of the top; ``flow/das_top/clock_trunk.tcl``); global routing then needs 0.5 points
more of its capacity and shows no overflow.

In the sign-off run of release 1.5 (``runs/signoff_run_1_5.rst``) every clock budget holds at
both corners in the frozen and the kit-update builds:

========================== ======================= =======================
Figure (slow / fast)       das_top                 das_top-eco
========================== ======================= =======================
top registers spread       0.500 / 0.272 ns        0.496 / 0.279 ns
partition pins spread      0.005 / 0.006 ns        0.006 / 0.006 ns
partition offsets, slow    -0.009 to +0.006 ns     -0.013 to +0.006 ns
partition offsets, fast    -0.003 to +0.005 ns     +0.004 to +0.011 ns
========================== ======================= =======================

Timing correlation
------------------

The flow repairs against its own timing and sign-off times the final layout again. The repair
margins of the flow cover the difference between the two:

============================ ============= ====================================================
Flow timing                  Setup margin  Difference to sign-off, measured
============================ ============= ====================================================
ECO round, extracted         0.1 ns        0.006 ns at slow setup and fast hold, with the
                                           parasitics read before the constraints (flow 1.1)
global route estimates       0.3 ns        0.055 ns less slow setup after detailed routing
                                           (release 1.1); 0.29 to 1.00 ns with the platform's
                                           Metal5 value
============================ ============= ====================================================

Both stages repair hold with a margin of 0.05 ns.

The ECO round times the nets of its new and resized cells on estimates until they are routed. In
release 1.2's kit-update top a fanout buffer and a hold buffer on one register-port read path left
+0.127 ns on the round's estimates and -0.110 ns once routed and extracted. The round's last hold
step also comes after its slew repair, and in release 1.3's first frozen top its delay cell drove
an SRAM address pin at 0.74 ns against 0.60 ns. A top's round that ends with a negative slack or a
pin over a limit is therefore followed by a closing round on its own routed database
(``flow/das_top/top.mk``, ``flow/eco/eco.mk``). The partition rounds have none.

The kit-update ECO builds are signed off at the update's extraction rules. Sign-off puts its
maximum and minimum RC factors (1.12 and 0.88 on every capacitance) on an extraction with the
kit's rules, but takes a corner's own rules as they are, so until commit 399536b both ECO builds
were timed at the update's nominal capacitance at every corner, 0.08 ns earlier on the top's
clock at the slow corner than the ECO round, which scales by corner. The variant platform now
gives the slow and fast corners rules with the two factors on top of the update's
(``flow/eco/kit_update.py --rc-corners``), and sign-off's ECO extraction equals the round's. The
ECO figures of releases 1.0 and 1.1 were measured before that change.

The ECO round extracts with the kit's rules and scales capacitance by 1.12 (slow) and 0.88 (fast),
as sign-off does. Read before its constraints, the extraction gives the port budgets the same
reference register as sign-off; read after them, the reference lay 0.130 ns (slow) after the
mean, and port paths differed from sign-off by that much. The flat checks read sign-off's own
netlists, whose antenna diodes the flow's ``6_final.v`` leaves out; read with ``6_final.v``, a
clock net through a diode pin lost its wire and put u_group3's registers 0.085 ns early. The
global route estimates are the weak point: the 0.3 ns margin did not cover the 0.3 to 1.0 ns that
long nets of one-drive gates lost once routed and extracted in the builds of
``runs/top_flow_trial.rst``. Most of it is Metal5, the band's long horizontal layer, which the
platform estimates at 0.0857 fF/um; fitted over the 15,005 routed nets of the trial top against
the extraction, it carries 0.206 fF/um at the slow corner and 0.162 fF/um at the fast corner,
while Metal2 to Metal4 and TopMetal1 extract at or below their estimates. Flow 1.1 estimates
Metal5 with the fitted values (``flow/lib/layer_rc.tcl``), scaled by the platform's Metal5
capacitance over the frozen kit's, so the kit update raises them by its 10% (0.2266 and 0.1782
fF/um). They are corner values already, so the ECO rounds scale only the other layers by the
corner factors (1.12 and 0.88).

Floorplan
=========

The die is a rectangle of about 1.6:1. The four partitions stand side by side from west to east in
chain order, separated by plain channels of 40 um at most, and a band along the north edge holds
the top's logic and macros.

The main sizes are derived below. The partition outline was widened from the first estimate of
900 um to 940.8 um, because about 300 nets (the 256 sample bits with address and control) pass the
upper macro pair through the two side channels, and at 900 um a trial global route overflowed on
Metal2 and Metal4 there. The height was cut to keep 52% utilization. The strips west of group 0
and east of group 3 were widened from 28.8 um to 57.6 um, because the 96 row and drain nets
into group 0 and out of group 3 run up them to the band, and at 28.8 um the top's first global
route overflowed there. In flow 1.1 each of these 144 nets has three repeaters placed before global
placement (``flow/das_top/strips.tcl``): one beside its pin, in the free row nearest the pin, one
under the band and one midway, so that no wire run exceeds 200 um. They are fixed and kept from
the resizer, and one repeater's width is left free after each.

==================================== =========================================================
Item                                 Size
==================================== =========================================================
partition cells                      19,416 after synthesis, 298,833 um2 placed with scan
partition macros                     4 x 150,102 um2 = 600,410 um2
partition core at 52%                (298,833 + 600,410) / 0.52 = 1.73 mm2
partition outline                    940.8 x 1,859.76 um (core 931.2 x 1,844.64 um, 488 rows)
channels between partitions          38.4 um
side strips                          57.6 um (96 chain nets up to the band)
die width                            2 x 57.6 + 4 x 940.8 + 3 x 38.4 = 3,993.6 um
die height                           37.8 (south strip) + 1,859.76 + 601.02 (band) = 2,498.58 um
die                                  3,993.6 x 2,498.58 um (1.60:1), 9.98 mm2
==================================== =========================================================

The cell counts measured on release 1.5's sign-off run (``runs/signoff_run_1_5.rst``) are compared
with the statement of work's estimates below. Logic cells are the synthesized gates, flip-flops and
clock gates, buffers and ties aside, which sign-off's size check holds to the planned figure (the
ceiling column). Placed cells are sign-off's count of the final database, with the clock tree,
repair, hold and port buffers and the antenna diodes.

========================== =============== ============== ============== =========================
Level                      Estimate        Logic cells    Placed cells   Ceiling
========================== =============== ============== ============== =========================
das_group (one copy)       16,000          19,557         26,253         32,000
das_top (own cells)        14,000          16,918         30,375         28,000
all levels                 about 78,000    95,146         135,387        none stated
========================== =============== ============== ============== =========================

Both levels exceed the estimate by about a fifth. Most of the partition is the apodization unit
(13,056 cells) and the row (4,954), which both about double at two depths per read, the planned
setting. At one
depth per read the partition synthesizes to 9,793 cells (``runs/das_group_cells.txt``). The top's
16,918 logic cells are 4,657 flip-flops (1,706 of them in the register file, 1,420 in the exchange
and 1,205 in the delay generator), 23 clock gates and 12,238 gates. Its gates are synthesized flat,
so their excess is not split by unit. The all-levels count takes the four copies' logic cells and
the top's, as sign-off counts them.

The 52% utilization (cells and macros over the core) is the partition floorplan's design point
and is held at placement, within 1.5 points. The clock tree, hold buffers, antenna diodes and ECO
cells are added after placement and raise the routed figure by about two points. The routed
figure is reported beside the placed one and is not judged against 52%.

Inside a partition the four macros stand in the south half, near the echo pins, as two
face-to-face pairs (even and odd of the same channel half) that share one pin channel each. The
multipliers, the row and the drain chain fill the north half, with slot 0 at the west edge and slot
7 at the east edge, so the row crosses each partition boundary as a short register-to-register hop.

In the top band the four top macros stand in one row along the north edge with their pins facing
south. The partial-beam banks are at the west end above group 0's row input, and the table macros
follow to the east with the delay generator under them. The right and beam queues sit at the east
end above group 3's row output.

Partition signals use Metal1 to Metal5, and the partition grid uses Metal5 and TopMetal1, with
Metal5 straps over the macros' Metal4 supply pins. Top signals use up to TopMetal1, and TopMetal2
carries power only. The static IR-drop limit of 3% per rail is shared as 1.5% in the partition and
1.5% at the top.

Antenna ratios are judged in each top's final GDS, with the partitions' and the macros' layouts in
it, against the technology's limits without a diode (200 for the cumulative metal ratios), a
driver or a diode protecting a gate only from the metal layer on which it joins the gate's net
(README, Antenna check of the GDS). Every net across a block's edge has a diode there: each
partition input at its pin and beside each gate it drives inside the partition, each top gate that
a partition output drives beside it, and each signal input of a macro at its pin. Each antenna
repair of the flow aims 10% below the limits.

Scan
====

Every flip-flop is a scan flip-flop. Chains hold at most 500 flip-flops and never mix clocks. The
scan ports are listed below.

============== ============ ===================================================================
Chain          Clock        Contents
============== ============ ===================================================================
0 to 15        clk_core     four chains of each partition, chain 4n+i is chain i of group n
16 to 25       clk_core     top registers
26             clk_tx       transmit pass-through
27             clk_reg      register handshake
============== ============ ===================================================================

Clock gates are sg13g2_slgcp_1 with the test enable tied to ``scan_en``.

Kit update
==========

The late kit update bans sg13g2_mux4_1, sg13g2_a221oi_1, sg13g2_dlygate4sd1_1,
sg13g2_dlygate4sd2_1, sg13g2_buf_1 and sg13g2_inv_1, and raises wire capacitance by 10% on Metal1
to Metal5 and by 5% on TopMetal1 and TopMetal2. The frozen build keeps setup margin for it, and room
at 52% utilization for upsizing.
