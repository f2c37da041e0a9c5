======================================
Uranophane-DAS interface specification
======================================

.. sectnum::

Ports
=====

Uranophane-DAS is seen from outside as the module ``das_top``. Every port is synchronous to one of
three mutually asynchronous clocks, or is a reset. Signals are active high unless their name ends in
``_n``. All outputs are driven from flip-flops. Every streaming port uses the valid/ready rule: a
word moves on a rising edge of its clock where valid and ready are both high, valid never waits for
ready, and data and valid hold while valid is high and ready is low.

The ports are listed below by interface.

======================== ===== ========= ========== ==========================================
Port                     Dir   Width     Clock      Function
======================== ===== ========= ========== ==========================================
clk_core                 in    1                    Core clock, 115 MHz
clk_tx                   in    1                    Transmit-pattern clock, 150 MHz
clk_reg                  in    1                    Register-port clock, 25 MHz
rst_core_n               in    1         async      Core domain reset
rst_tx_n                 in    1         async      Transmit-pattern domain reset
rst_reg_n                in    1         async      Register-port domain reset
echo{n}_data, n = 0..3   in    128       clk_core   Eight 16-bit samples of group n, channel j in bits 16j+15:16j
echo{n}_valid            in    1         clk_core   Sample word valid
echo{n}_ready            out   1         clk_core   Group n accepts a sample word
exch_in_data             in    48        clk_core   Partial-beam word from the left chip
exch_in_valid            in    1         clk_core   Left word valid
exch_in_ready            out   1         clk_core   Left word accepted
exch_out_data            out   48        clk_core   Partial-beam word to the right chip
exch_out_valid           out   1         clk_core   Right word valid
exch_out_ready           in    1         clk_core   Right chip accepts
beam_data                out   48        clk_core   Finished beam word
beam_valid               out   1         clk_core   Beam word valid
beam_ready               in    1         clk_core   Beam word accepted
sync_tx_req              in    1         clk_core   Transmit block requests an event (position 0 only)
sync_tx_go               out   1         clk_core   One-cycle pulse, fires the transmit event
sync_done_in             in    1         clk_core   Done of every chip to the right
sync_done_out            out   1         clk_core   Done of this chip and every chip to the right
sync_go_in               in    1         clk_core   Go token from the left chip
sync_go_out              out   1         clk_core   Go token to the right chip
tx_in                    in    96        clk_tx     Pulse pattern from the transmit block
tx_out                   out   96        clk_tx     Pulse pattern to the pulser drivers
reg_req                  in    1         clk_reg    Register request
reg_ack                  out   1         clk_reg    Register acknowledge
reg_write                in    1         clk_reg    1 for a write, 0 for a read
reg_addr                 in    13        clk_reg    Word address
reg_wdata                in    32        clk_reg    Write data
reg_rdata                out   32        clk_reg    Read data, valid while reg_ack is high
scan_en                  in    1         shift      Scan shift enable
test_mode                in    1         shift      Test mode, bypasses the reset synchronizers
scan_in                  in    28        shift      Scan chain inputs
scan_out                 out   28        shift      Scan chain outputs
======================== ===== ========= ========== ==========================================

Port budgets are given in the specification, section Clocks and constraints. In functional mode
``scan_en`` and ``test_mode`` are held low.

Exchange and beam words
=======================

A partial-beam word and a beam word carry one column at the two depths of one sweep. With two
depths per read, bits 23:0 hold depth 2P and bits 47:24 hold depth 2P+1 of sweep P, each as a
24-bit two's complement sum. With one depth per read, bits 23:0 hold depth P and bits 47:24 are zero.

Word order
----------

Words on every link leave in descending column order within a sweep, and sweeps leave in depth
order. For chip position k of N chips, one window gives the words below, repeated for each of the
512 sweeps (1,024 with one depth per read).

=============== ====================== ====================== ===============================
Position        exch_in (columns)      exch_out (columns)     beam (columns)
=============== ====================== ====================== ===============================
0, N > 1        none                   62 down to 0           none
0, N = 1        none                   none                   31 down to 0
1 .. N-2        32k+30 down to 32k-32  32k+62 down to 32k     32k-1 down to 32k-32
N-1, N > 1      32k+30 down to 32k-32  none                   32k+31 down to 32k-32
=============== ====================== ====================== ===============================

A right word of chip k holds the sum over channels 0 to 32k+31. A beam word holds the sum over
every channel of the probe. The sequence is fixed by the phase schedule registers, and the table
follows from the schedules that the specification derives for a probe of N chips.

Exchange timing
---------------

``exch_in_ready`` is low while ``rst_core_n`` is asserted and rises at the third rising
``clk_core`` edge with ``rst_core_n`` high. It is low from ``sync_tx_go`` until this chip's window
starts (all four groups have captured their samples), and high in every other state but a full
left FIFO. Between windows every word is accepted and discarded. This includes a word accepted in
the last cycle of a window (a late or reset left chip), because the left FIFO is emptied in every
cycle in which no window is open.

With no back-pressure (``beam_ready`` high, ``exch_out_ready`` limited only by the 100 MHz link
pace) and left words arriving at the 100 MHz link pace, a left word leaves on ``exch_out`` with
this chip's channels added within 48 core cycles of its acceptance on ``exch_in``.

The left FIFO holds 1,024 words (16 sweeps), so back-pressure on one chip reaches its neighbours
only after that many words.

The pad links between chips are outside the block. Their latency from one chip's ``exch_out``
transfer to the next chip's ``exch_in_valid`` is at most 32 core cycles. The QUIET register must be
set to at least that figure and to at least (N-1)(H+1)+1, the time a go token launched on a stale
done chain can take to reach the last chip (reset value 64, which covers HOP up to 20 with four
chips).

Echo capture
============

Each group captures 1,024 sample words after every transmit event. ``echo{n}_ready`` rises within
four core cycles after ``sync_tx_go`` and stays high until 1,024 words have been taken, so the AFE
interface must present the sample of time zero as the first word after ``sync_tx_go``. Sample word
i (0 to 1,023) is the i-th word accepted. Gaps in ``echo{n}_valid`` only delay the capture. The
window starts when all four groups have their 1,024 words, so a late group delays the whole chip.

``echo{n}_ready`` is low in reset, in every state but capture, and after an abort.

Transmit sync chain
===================

Four chips are chained from position 0 at the west to position N-1 at the east. ``sync_done_out``
of chip k goes to ``sync_done_in`` of chip k-1, and ``sync_go_out`` of chip k goes to
``sync_go_in`` of chip k+1. The transmit block drives ``sync_tx_req`` of the chip at position 0.

Done
----

A chip is done when it is idle (no capture, window or flush in progress) and armed.
``sync_done_out`` is one register, loaded with done and (k = N-1 or ``sync_done_in``), so the last
chip ignores ``sync_done_in``.

Go
--

The chip at position 0 launches a go token, a one-cycle pulse on ``sync_go_out``. Its
``sync_go_out`` rises at the ((N-1) H + 1)-th consecutive rising edge at which ``sync_tx_req``, its
own done and (for N > 1) the ``sync_done_in`` of the edge before are all high. The wait lets a done
chain that still shows a chip from before an abort settle, since a done passes each hop in at most
H cycles. Chip k > 0 registers ``sync_go_in`` and launches ``sync_go_out`` on the next cycle, so a
direct wire gives a hop of two core cycles. It takes and forwards a token if it is idle and armed
in the cycle after the edge that registers ``sync_go_in``, and ignores it otherwise. The launch of
chip k is L_k = L_0 + k H, where H is the hop latency (register HOP) that includes every external
stage between the chips.

Chip k pulses ``sync_tx_go`` for one cycle at L_k + (N-1-k) H, so every chip of the probe fires in
the same core cycle L_0 + (N-1) H. ``sync_done_out`` falls one cycle after ``sync_go_out`` rises,
and the chip starts its capture with the pulse.

Register port
=============

The register port is a four-phase request/acknowledge handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack``, lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request. The address, data and
direction are taken on the cycle after the rising ``reg_req`` is seen and held inside, so they may
change once ``reg_ack`` is high. ``reg_rdata`` holds the read value while ``reg_ack`` is high, and
is zero after a write. An access takes five to six ``clk_reg`` cycles from the rising ``reg_req``
to the rising ``reg_ack``, and up to fifteen when the core is busy with a table read or has just
left reset.

Registers
=========

Registers are 32 bits wide and addressed by word. Unused bits read as zero, unmapped addresses read
as zero and ignore writes, and every access is acknowledged.

The registers are listed below.

============= ==================== ====== ======= ==============================================
Address       Name                 Access Reset   Fields
============= ==================== ====== ======= ==============================================
0x0000        ID                   R      see     0x4441_5301
0x0001        CONTROL              W      0       bit 0 ABORT, bit 1 ARM; reads as zero
0x0002        STATUS               R/W1C  0x100   see below
0x0003        CHIP                 R/W    0x01    bits 2:0 COUNT (N, 1 to 4), bits 5:4 POSITION (k)
0x0004        HOP                  R/W    2       bits 7:0 hop latency H in core cycles, 2 to 255
0x0005        QUIET                R/W    64      bits 11:0 link quiet time in core cycles
0x0006        APERTURE_BASE        R/W    0       bits 15:0 half-aperture at depth 0, 1/256 channel
0x0007        APERTURE_SLOPE       R/W    0       bits 15:0 half-aperture growth per depth, 1/256 channel
0x0008        WINDOW_CYCLES        R      0       core cycles with BUSY set in the running or last
                                                  window, cleared when a window starts and kept
                                                  when it ends or is aborted
0x0009        WINDOW_COUNT         R      0       windows completed since reset
0x0040+t      START[t]             R/W    0       bits 10:0 start index of phase t (offset 31-t)
0x0080+t      APOD[t]              R/W    0       bits 7:0 apodization weight of phase t
0x00C0+j      SCHEDULE[j]          R/W    0       phases 8j to 8j+7, four bits each at 4i+3:4i
0x1000+2z+h   INC[z], half h       R/W    none    increment bits of depth z, bit i of half h is
                                                  phase 32h + i
============= ==================== ====== ======= ==============================================

t runs from 0 to 63, j from 0 to 7 and z from 0 to 1,023. The increment table is held in the two
table macros and has no reset value.

STATUS bits
-----------

The STATUS fields are listed below.

===== ============ =========================================================================
Bit   Name         Meaning
===== ============ =========================================================================
0     DONE         Idle and armed; the value that enters the done chain
1     ARMED        Set by CONTROL.ARM, cleared by core reset and by ABORT
2     CAPTURE      Echo capture in progress
3     BUSY         Window in progress, including the drain tail and the queues
4     FLUSHING     Discarding after a window, an abort or a core reset, until the quiet time
                   (at least 38 cycles after an abort or a core reset)
5     GO_WAIT      Go token taken, waiting to fire
8     RESET_SEEN   Set by a core reset; write 1 to clear
9     DROPPED      A configuration write was dropped during capture or a window; write 1 to clear
===== ============ =========================================================================

Phase schedule entry
--------------------

Each phase p (0 to 63) has a four-bit entry. The hardware forces injection off at phase 0.

=== ============ ============================================================================
Bit Name         Meaning at the advance of phase p at the slot stage
=== ============ ============================================================================
0   INJECT       Slot 0 takes a left word (else zero)
1   EXIT_RIGHT   The exit of phase p-1 (phase 63 of the previous sweep at p = 0) goes right
2   EXIT_BEAM    That exit goes to the beam port
3   DRAIN_BEAM   The drain word leaving the drain chain goes to the beam port
=== ============ ============================================================================

An exit with neither EXIT bit is dropped, and so is a drain word without DRAIN_BEAM. If both EXIT
bits are set the exit goes right only. DRAIN_BEAM has no effect in an entry with EXIT_BEAM set, also
when the exit goes right or no exit is made. The drain word at phase 0 and at phases 32 to 63 is
zero. The exit at the first sweep's phase 0 and the drain words of the first sweep belong to no
sweep and are always dropped. In the tail only the exit at phase 0 and the drain words follow the
schedule.

Access rules
============

Where two requests can meet on one register or resource, the outcome is fixed as follows.

* A write to CHIP, HOP, QUIET, APERTURE_*, START, APOD, SCHEDULE or INC while STATUS.CAPTURE,
  BUSY or GO_WAIT is set is dropped and sets STATUS.DROPPED, so a running window always uses the
  values it started with. Writes during FLUSHING and when idle take effect.
* A read of INC during a window waits for a cycle in which the delay generator does not read the
  table, at most two core cycles, and returns the stored value.
* The end of a window has the effect of an abort on the exchange input: the chip enters FLUSHING
  and is done again only after QUIET cycles without a left word.
* CONTROL.ABORT stops a capture, a window, or a go that has not fired, empties the left FIFO, the
  queues, the row and the drain chain, clears ARMED, and enters FLUSHING. FLUSHING ends, and the
  chip is idle, once QUIET core cycles have passed since both the abort and the last word seen on
  ``exch_in``, and at least 38 since the abort, the time the row takes to empty. A word is seen at
  every rising ``clk_core`` edge with ``exch_in_valid`` high, ready or not, but for the first two
  edges with ``rst_core_n`` high, and a core reset counts as a word seen at the first of them. When
  the last word is seen at edge e, no earlier than the edge that took the abort or ended the window,
  FLUSHING is clear from edge e + QUIET + 2, or from edge a + 40 if that is later, where a is the
  edge that took the abort (for a core reset, the first edge with ``rst_core_n`` high). A window end
  leaves the row empty and sets no such bound. ``sync_done_out`` of an armed chip whose right chips
  are done rises at the edge after FLUSHING clears.
  Exchange input is accepted and discarded throughout. A beam or right word already presented with
  valid high is withdrawn, so the host must ignore the beam port of an aborted window.
* CONTROL.ARM sets ARMED. ABORT and ARM in one write abort first and then arm.
* A core reset has the effect of ABORT on the core, sets RESET_SEEN, and returns every register to
  its reset value. The chip is not armed afterwards, so it holds the done chain low until the host
  has reprogrammed it and written ARM. The increment table keeps its contents.
* A register request made while the core is in reset is acknowledged after the reset ends.
* A write whose request has been seen by the core completes unaltered even if ``rst_reg_n`` is
  asserted meanwhile; otherwise the reset drops it. After ``rst_reg_n`` the port takes no new request
  until the acknowledge of the old one has fallen.
* A core reset asserted before the core's acknowledge has passed the first stage of its
  synchronizer, at the ``clk_reg`` edge before the one at which ``reg_ack`` rises, makes the core
  serve the request after the reset, once more if it had served it already, on the reset register
  values. A core reset asserted later leaves the access acknowledged as served, and an acknowledged
  request is never served again.
* A transmit-bus reset clears ``tx_out`` and both pipeline stages and affects nothing else.

Host sequence
=============

After power-up and after a core reset of any chip, the host writes ABORT to every chip of the
probe, brings up every chip whose STATUS shows RESET_SEEN, and then writes ARM to the other chips.
To bring up a chip, the host writes 1 to RESET_SEEN, programs CHIP, HOP, QUIET, aperture, START,
APOD, SCHEDULE and INC, writes ARM and reads STATUS. If RESET_SEEN is set in that read, the chip
was reset meanwhile, and the host starts again with the ABORT to every chip. The ABORT is needed
because a core reset that makes the core serve the ARM write once more arms the chip on reset
values (a single chip at position 0), on which chip 0 can fire a transmit event and start a window.
The transmit block raises ``sync_tx_req`` of chip 0 for each event and holds it until
``sync_tx_go``.

Transmit pattern pass-through
=============================

``tx_in`` is sampled on a rising edge of ``clk_tx`` and appears on ``tx_out`` after the second
rising edge, a latency of exactly two ``clk_tx`` cycles. Bit i of ``tx_in`` enters on the west edge
and leaves at the same position on the east edge as bit i of ``tx_out``. The pin order follows the
transmit block's, from the south end (bit 0) to the north end (bit 95) of each edge band.
