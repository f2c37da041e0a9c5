======================================
Uranophane-DAS exchange model checking
======================================

.. sectnum::

Models
======

The exchange between chips, the done chain and go token, and the advance pipeline of one chip are
checked with two Murphi models in ``murphi/``. The models are translated by rumur into C, compiled
with ``cc -O2 -mcx16`` and run with two threads. Every state variable that a state does not use is
undefined, so states that differ only in idle fields are one state.

Chain model
-----------

``exchange_chain.m`` holds three chips at positions 0, 1 and 2 of N = 3, the pad links between
them and the host. Time advances in core cycles, one rule firing per clock edge, and the host, the
core resets and the end of echo capture act between edges. Its parts are listed below.

=================== ================================================================================
Part                Contents
=================== ================================================================================
exchange words      tagged in the model with their window, column index and the number of chips
                    summed in, so ownership, data and order are checked at every acceptance
pad link            FIFO of up to LINK_DEPTH words, each presented 1 to LINK_MAX cycles after its
                    transfer and held while ``exch_in_ready`` is low
chip exchange       left FIFO, right queue, one advance a cycle at most, a tail advance, window end
                    when the tail is done and the right queue is empty
window state        RESET, FLUSH, IDLE, GO_WAIT, CAPTURE and WINDOW with ``exch_in_ready`` as in
                    the specification, low in reset and two cycles after it, and a window that
                    ends in FLUSH
done chain          ``sync_done_out`` registered as done and (last or ``sync_done_in``), position 0
                    registering ``sync_done_in`` once more
go token            launched by position 0 after the launch hold (section Findings), taken only by a chip
                    that is idle and armed, forwarded by every chip after the real hop,
                    ``sync_tx_go`` at L_k + (N-1-k) H from the HOP register
host                writes ABORT to any chip at any time, programs a chip in FLUSH or IDLE and
                    writes ARM to a programmed chip. After an abort, or a core reset during a
                    window, it writes ABORT to every chip before it writes ARM to any
core reset          of any chip at any time, of any length, clearing ARMED and the programming
=================== ================================================================================

The model leaves out the beam port (its back-pressure appears as stalls of chips 1 and 2), the
register port timing (a write takes effect between two edges), sample data, window counters and
the 48-cycle latency. ``sync_tx_req`` is always high, so a launch follows as soon as the chain
allows. External stages on the done wires are not modelled, so the done hop is one register.

Pipeline model
--------------

``exchange_pipeline.m`` holds one window of a chip at position 1 cycle by cycle, with the row cut
to one partition of two slots, so a sweep has four phases and the schedule is B, IRD, IR, IR. Its
parts are listed below.

=================== ================================================================================
Part                Contents
=================== ================================================================================
advance decision    made in cycle c from credits for the edge at the end of cycle c+2, then one
                    register in the top (``advance``) and one at the partition's north edge, with the
                    top's copy delayed by the same two registers
credits             left words accepted and not committed, and free queue entries less the words
                    committed
left FIFO           four entries in two banks by entry parity, one access per bank a cycle, read
                    first, then the staged write, then the word in the left-in register, and one
                    staging register for a write that finds its bank busy
read and injection  bank read in the cycle after the decision, injection register loaded at the
                    advance edge with the phase's left word or zero
phase pipeline      S0 in the top, S1 to S4 and the slot stage in the partition, each stage holding
                    its phase so a phase skipped or repeated is seen
row and drains      slots and drain registers with column, sweep and whether the left word is in
queues              right and beam queues of depth 2, written at the advance edge from ``row_out``
                    and ``drain_out``
schedule            INJECT, EXIT_RIGHT, EXIT_BEAM and DRAIN_BEAM with the priorities of the interface
                    specification, the first-sweep drops and a tail of two advances
environment         ``exch_in_valid`` (held until taken), ``exch_out_ready`` and ``beam_ready`` chosen
                    freely in every cycle
=================== ================================================================================

The model leaves out the products and sample reads, the delay generator, aborts and resets inside
the window, and the other chip positions.

Sizes
=====

Each size is the smallest at which the requests that the model is about can meet. The chain model
needs three chips so that one chip both receives and sends and the done chain has two hops. Two
words a sweep let a stall fall between words, and a FIFO and link of two words let words queue
behind a chip that holds ``exch_in_ready`` low. Three window tags are enough, because at most an
aborted window's words, a token in flight and the current window exist at once, and the model
asserts that a free tag is always found. The long-link run needs a link latency longer than the
nine cycles from the last right word of a lone window to the next transmit release, which it gets
with the shortest launch hold that passes. The pipeline
model needs four phases so that every kind of schedule entry occurs, three sweeps so that one sweep
has a predecessor and a successor, and four FIFO entries so that each bank holds two words and a
write can meet a read in either bank.

The sizes of each run are listed below. HOP and the real hop are 2 in every passing run.

============== ========================================================================================
Run            Sizes
============== ========================================================================================
chain          1 sweep of 2 words, FIFO 2, right queue 1, link depth 2, LINK_MAX 2, QUIET 7, launch
               in the fifth cycle, window ends in FLUSH, aborts and core resets
chain_normal   as chain, with no aborts and no core resets
chain_long     1 sweep of 1 word, FIFO 1, link depth 1, LINK_MAX 10, QUIET 10, launch in the third
               cycle, core resets, no aborts
pipeline       2 slots, 4 phases, 3 sweeps, fill 4, tail 2, FIFO 4, queues 2
============== ========================================================================================

Checks
======

The model checks are listed below. A failed assertion stops the run with a trace.

============================================================== ============ ==========================
Check                                                           Model        Kind
============================================================== ============ ==========================
no word of another window accepted or injected                  chain        assertion
left words accepted and injected in column order                chain        assertion
a left word holds the sum of every upstream chip                chain        assertion
no word after the last one of a window                          chain        assertion
no word taken while ``exch_in_ready`` is low                    chain        assertion
chips of one launch fire in one cycle                           chain        assertion
an undisturbed launch fires every chip, all armed and           chain        assertion
programmed
no chip fires on a token launched before an abort round ended   chain        assertion
no launch while a chip is not done, except in an abort round   chain        assertion
or within N cycles after a core reset
every chip can be idle and armed again                          chain        liveness
no queue overflow                                               pipeline     assertion
no FIFO underflow or overflow, staging register never double    pipeline     assertion
booked
every right, beam and left word exactly once and in order       pipeline     assertion
the slot stage takes the phase that was decided                 pipeline     assertion
the window completes with every word out                        pipeline     liveness, invariant
============================================================== ============ ==========================

Deadlock detection of the verifier is off, because a clock edge is always enabled. The liveness
properties take its place, since they require that a state with every chip idle and armed, or with
the window complete, can be reached from every reachable state. Cover properties show that the
runs reach the cases where requests meet: all chips in one window, a word waiting in the link
while its chip captures, a write meeting a read in one bank, a full left FIFO and both queues full.
A cover that is never hit fails the run.

Runs
====

``make model`` builds and runs the four passing runs, and ``make model-counterexamples`` runs one
variant per finding and requires the named check to fail. The runs are not part of CI, and each
run is stopped and failed after 300 s. The results below were measured with two threads. State
counts repeat exactly, and times vary with the load of the machine.

============== ============ ============== ========== ==========================================
Run            States       Rules fired    Time       Result
============== ============ ============== ========== ==========================================
chain          2,792,222    19,531,818     109 s      no error, liveness proved
chain_normal   705          1,674          below 1 s  no error, liveness proved
chain_long     3,877,971    21,387,986     139-163 s  no error, liveness proved
pipeline       1,524        6,001          below 1 s  no error, liveness proved
============== ============ ============== ========== ==========================================

Each counterexample variant differs from its passing run by one setting and runs on one thread,
so its search order and trace are the same on every run. They are listed below.

==================== ====================== ============ ========== =============================================
Variant              Setting                States       Time       Failed check
==================== ====================== ============ ========== =============================================
quiet_short          QUIET 6                315,159      9 s        chip fires on a token launched before the
                                                                    abort round ended
no_launch_hold       launch in the second   317,244      9 s        launch while a chip is not done
                     cycle
window_idle          chain_long, window     3,604,006    112 s      word of another window accepted
                     ends in IDLE
hop_wrong            real hop 3             320,347      12 s       chips of one launch fire in different cycles
top_copy_short       top copy of advance    69           below 1 s  slot stage takes a phase the plan did not
                     one register short                             decide
credit_uncommitted   queue credit without   161          below 1 s  queue overflow
                     committed words
left_credit_early    left word counted in   47           below 1 s  FIFO underflow
                     the cycle it arrives
==================== ====================== ============ ========== =============================================

Findings
========

Three rules of the specification as first written fail in the chain model, and the
specification now carries the rule that each finding gives. Each trace below is the one that the
single-thread search finds, with edges counted from power-up. The bench covers each finding: the
launch hold is checked cycle for cycle by a monitor in every run at position 0, the end of a window into FLUSH in
``test=backtoback`` (done stays low for QUIET cycles after stray left words and the last output
word), and the QUIET bound is a rule for the host that ``test=abort`` and ``test=sync`` keep.

Stale go token after an abort round
-----------------------------------

A token that is on its way when an abort round ends is taken by a chip that the host has already
re-armed, and that chip fires alone. With QUIET 6 the trace is:

#. After power-up the host programs and arms every chip, and the done chain is high from edge 9.
   After edge 11 the host writes ABORT to chip 2, which opens a round.
#. Position 0 launches at edge 14 on the stale done. Chip 1 takes the token at edge 16.
#. Chip 2 leaves FLUSH at edge 17. The host writes ABORT to chips 0 and 1, which ends the round,
   and writes ARM to chip 2.
#. The token reaches chip 2 at edge 18, and chip 2 fires alone while chips 0 and 1 are unarmed.

A token launched within the done-chain latency of an abort reaches chip k at most
k + 1 + k H cycles after the abort of chip k, so the chip refuses it only while it still flushes.
The rule is therefore that QUIET is at least (N-1)(H + 1) + 1 for a done hop of one register,
besides at least the link latency. The run passes at QUIET 7 and fails at 6 with N = 3 and H = 2.
For N = 4 and H = 2 the bound is 10, which the reset value of 64 covers for HOP up to 20.

Launch on a stale done chain
----------------------------

As first written, position 0 launched on the first cycle in which its done and the registered
``sync_done_in`` were high. If the host writes ARM to position 0 less than the done-chain latency after its last ABORT,
``sync_done_in`` still shows the chips before their abort. With a launch in the second cycle the
trace is:

#. After power-up the host arms chips 1 and 2 and writes ABORT to chip 0, which opens a round.
#. After edge 10 chip 0 is idle, chips 1 and 2 are idle and armed, and the done chain is high. The
   host writes ABORT to chips 1 and 2, which ends the round, and writes ARM to chip 0.
#. Position 0 sees its done and the stale ``sync_done_in`` high at edges 11 and 12 and launches at
   edge 12, while chips 1 and 2 flush unarmed. Under the first rule it would launch at edge 11.

The rule is that position 0 launches only once ``sync_tx_req``, its done and the registered
``sync_done_in`` have been high for (N-1) H + 1 consecutive cycles, which covers one register and
any external stages on each done hop. For N = 3 the model passes with the fifth cycle, as specified,
and with the third, and fails with the second.

Word of a lone window
---------------------

A core reset within the done-chain latency of a launch is not a reset during a window, so the host
only reprograms the chip. The launch still happens, and the chips that were not reset run a window
alone. The last right word of that window can still be in the pad link when the next window
starts at its neighbour. With LINK_MAX 10 and windows ending in IDLE the trace is:

#. After edge 13 all chips are done, and chips 2 and 1 get a core reset.
#. Position 0 launches at edge 16 on the stale done, chips 1 and 2 refuse the token, and chip 0
   fires at edge 20 and runs its window alone.
#. The host reprograms and arms chips 1 and 2, which are idle after their flush by edge 27.
#. Chip 0 hands its right word to the link at edge 27 and becomes idle and done at edge 28.
#. Position 0 launches at edge 32, every chip fires at edge 36, and chip 1 starts its window.
#. The pad link presents chip 0's word 10 cycles after its transfer, and chip 1 accepts it into
   the new window at edge 37.

With the specification's figures the lone window's last word reaches the neighbour up to 32 cycles
after its transfer, while the next release follows about 13 cycles after the window end for N = 4
and HOP 2 with the specified launch hold. The rule is that a window ends in FLUSH, not IDLE, so done rises only after QUIET cycles
without a left word since the window end. Because the window ends only when the right queue is
empty, a QUIET of at least the link latency covers the last right word. The run passes with this
rule, which costs QUIET cycles a window.

Confirmed rules
---------------

The rules below hold in the passing runs, and the listed variant shows the failure without them.

========================================== ===============================================================
Rule                                       Result without it
========================================== ===============================================================
HOP equals the real hop                    with a real hop of 3 and HOP 2, chip 0 launches at edge 15 and
                                           fires at edge 19, and chip 1 fires one cycle later
top stages use a copy of advance delayed   with the copy one register short, S0 moves at the edge after the
by the same two registers as the           decision and S1 receives phase 1 of sweep 0 in place of phase
partitions                                 0, so every later phase is one off
queue credit counts committed words        with ``exch_out_ready`` low, the decisions for phases 1, 2 and 3
                                           of sweep 0 all see an empty right queue of depth 2, and the third
                                           write overflows
a left word counts from the edge that      counted in the cycle of its acceptance, a word is read from its
loads the left-in register                 bank in the cycle in which it is written there
========================================== ===============================================================

One staging register is enough. The staged write drains in the next cycle because two reads in a
row go to different banks, and a read never reaches a word that is still staged. QUIET cycles
without a left word after an abort cover words that a chip holds back in its link during reset or
capture. No deadlock was found. Every window completes without the host, and after any abort or
reset the host reaches a state with every chip done by aborting, reprogramming and arming.

A core reset of a chip within the done-chain latency of a launch, or during GO_WAIT, lets the other
chips fire without it. This cannot be prevented, and it is reported by RESET_SEEN. If a chip is
then left waiting for left words, it shows BUSY and the host recovers with an abort round.

Decisions
=========

The specification left the facts below open, and the models use the following choices.

* Every chip forwards a token on the cycle after it registers it, whether it takes it or not. The
  hardware forwards a token only while it is idle and armed, so every firing that the hardware can
  make is also one of the model's, and the firing checks hold for it too. Deadlock freedom was
  not checked for the hardware's rule separately.
* ``sync_done_out`` is a register loaded with done and (last or ``sync_done_in``), and position 0
  registers ``sync_done_in`` once more before the launch decision.
* A left word is present for the left credit from the edge that loads the left-in register. It is
  written to its bank in the next cycle, and a committed pop reads its bank in the cycle after the
  decision.
* A bank serves the read first, then the staged write, then the word in the left-in register.
* A queue credit returns on the edge at which a word leaves the queue.
* The host decides at the moment of a core reset whether it fell during a window, which is the case
  when a chip is in GO_WAIT, CAPTURE or WINDOW or a token is in flight.
* The pad link keeps order, and a word behind a held word waits for it.
