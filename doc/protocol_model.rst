==============================
Jaspilite-QDC protocol models
==============================

The channel and epoch protocol is checked in two Murphi models before the channel RTL is written. The
message model (``model/murphi/qdc_protocol.m``) treats every command and credit as a message that can
arrive in any order, and any message that its receiving state does not expect is an error. The
pipeline model (``model/murphi/qdc_pipeline.m``) steps one tile's channels one core_clk cycle at a time,
with every register of the channel and the command and drained paths of the top, and no stall or bypass
beyond those of "Jaspilite-QDC specification, Channels". Both are checked with Rumur, the Murphi model
checker, at D = 2 with a receiver that turns traffic around.

Both models check four properties:

* Entry ownership. Sender credits, flits in the input register and buffer, withheld credits and credits
  on their way back always add up to D, and the downstream credit counter, flits in flight and the
  receiver's occupancy add up to RX_DEPTH. A credit that reaches a counter that is owed none is an
  error, so is a flit that reaches a full buffer or receiver.
* Order. Every flit carries a ghost bit that records whether it was written before or after the
  barrier. A flit written after it must never leave before RESUME, and the token must never leave while
  a flit written before it is still buffered. The pipeline model also checks that lane 0 delivers in
  order, with marked flits of three values (a sender sends unmarked flits, one flit marked 1 and later
  one marked 2, and the receiver must see 1 before 2 and each only once).
* Drained only when empty. The sequencer is FROZEN only while every channel has sent its token, has
  its RX_DEPTH credits back and has nothing in flight downstream.
* No deadlock. An epoch whose EPOCH command is marked as patient is never abandoned by RESUME before it
  drains, so a drain that can no longer finish leaves a state with no move, which Rumur reports as a
  deadlock.

Cover statements check that the colliding cases are reached, and an uncovered case fails the run.

Message model
=============

The model has two channels in two tiles. Channel 0 is southbound, from the north PE to the south PE,
and channel 1 is northbound, from the south PE to the north PE. Each channel has a sender with its
credits, the D-entry buffer, the barrier state and barrier count, the downstream credit counter, the
withheld-credit counter and a receiver of depth RX_DEPTH. The sequencer goes through IDLE, DRAIN, FROZEN
and RESUME, and broadcasts BARRIER and RESUME as one message per channel, which each channel takes at
its own time. Credits travel in both directions as messages, so a command can meet credits in flight
on either side.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - D
     - 2
   * - RX_DEPTH
     - 3 (differs from D, so that a counter reset to the wrong depth shows)
   * - channels
     - 2, one per tile, coupled through the south PE
   * - OBLIGATION
     - true in the model, false in the variant that ``run.sh`` derives from it

The north PE sends whenever it holds a credit and frees its receiver's entries at any time. The south
PE frees a southbound data entry only by sending a northbound flit at the same step. With the array's
obligation (see "Jaspilite-QDC specification, The array's obligation") it may also free any entry
without sending while the sequencer is in DRAIN or FROZEN. Tokens are freed at any time.

Flits pass straight from the sender into the buffer and from the buffer into the receiver. Nothing
in the tile or the receiver depends on how long a flit is on its way, so a flit in flight behaves as one
not yet sent, and the shorter state vector kept the run at seconds where the version with flit queues
had not finished in 5 minutes.

Pipeline model
==============

The pipeline model holds lanes 0 and 4 of one tile, so that the turnaround of the review case R4 passes
through the same tile. Each rule firing is one cycle, and the rule's parameters are that cycle's inputs:
the flit on each input port, the credit pulse from each receiver and the host's command.

.. list-table::
   :header-rows: 1

   * - register
     - per
     - next-state rule in the model
   * - input register
     - channel
     - loaded from the input pins every cycle
   * - buffer entries, read pointer, count
     - channel
     - the input register is written at the end of its cycle at read pointer + count
   * - output register
     - channel
     - loads the oldest flit, or the token, when the channel may send and a credit is available
   * - credit output register
     - channel
     - one pulse for a flit sent or a withheld credit, only while the channel is open
   * - downstream credit counter
     - channel
     - plus the credit pin, minus the flit or token sent, reset to RX_DEPTH
   * - withheld-credit counter
     - channel
     - plus a credit that could not be returned, minus a withheld credit returned
   * - marker register
     - channel
     - the tile command register one cycle later
   * - barrier state and count
     - channel
     - set from the marker, counted down per flit forwarded, token sent at zero
   * - tile drained, group, centre registers
     - tile, top
     - channel drained, then one stage each
   * - sequencer register, group repeater, tile command register
     - top, tile
     - one stage each, BARRIER at the markers 3 cycles after the sequencer register
   * - sequencer state, RESUME counter
     - top
     - IDLE, DRAIN, FROZEN, RESUME for 8 cycles

A channel may send when its counter is non-zero or the credit pin is high in the same cycle. A sender
sees the tile's credit pulse at the end of its cycle and may send from the next cycle, and a receiver
may free an entry from the cycle after the flit reached it. The bench's models take 5 and 7 cycles for
these loops, so the model's environment includes them. The host may issue a command in any cycle that
the sequencer's state allows, which includes the timing of the register crossing.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - D
     - 2
   * - RX_DEPTH
     - 2 (3 did not finish in 5 minutes)
   * - lanes
     - 0 (southbound) and 4 (northbound) of one tile
   * - RESUME_CYCLES
     - 8
   * - OBLIGATION
     - as in the message model

Only lane 0 sends marked flits. Lane 4 carries unmarked flits, because marking both lanes multiplied
the state count beyond the time limit. Both lanes are copies of one channel, and lane 4's ownership,
token order and drain are still checked.

Running the models
==================

``make model`` runs ``model/murphi/run.sh``. It is not part of CI. For each model the script derives
the variant without the obligation by setting the ``OBLIGATION`` constant to false, translates each
model with ``rumur --pack-state off``, compiles the verifier with ``gcc -std=c11 -O2 -mcx16`` and runs it
pinned to 4 CPUs (``MODEL_CPUS``, default 0-3) with a limit of 300 s. Outputs and logs are written to
``build/model/``. The runs with the obligation use 4 threads. The runs that must find the deadlock use
one thread, so that the same trace comes out every time.

.. list-table::
   :header-rows: 1

   * - run
     - expected result
   * - ``protocol``
     - no error, every cover reached
   * - ``protocol_no_obligation``
     - a deadlock is the error found
   * - ``protocol_no_obligation_safety``
     - no error with deadlock detection off, so the deadlock is the only fault
   * - ``pipeline``
     - no error, every cover reached
   * - ``pipeline_no_obligation``
     - a deadlock is the error found
   * - ``pipeline_no_obligation_safety``
     - no error with deadlock detection off

The script fails on a translation or compile error, a time-out, an error where none is expected, and a
missing deadlock or any other error where the deadlock is expected.

Results
=======

The figures are from Rumur 2025.02.02 on 4 threads of the development machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - ``protocol``
     - pass, 7 covers reached
     - 1,987,800
     - 11,705,310
     - 8 s
   * - ``protocol_no_obligation``
     - deadlock, 12-step trace
     - 61,795 searched
     - 223,075
     - 1 s
   * - ``protocol_no_obligation_safety``
     - pass
     - 1,987,800
     - 11,201,310
     - 8 s
   * - ``pipeline``
     - pass, 6 covers reached
     - 2,584,572
     - 22,698,388
     - 73 s
   * - ``pipeline_no_obligation``
     - deadlock, 8-cycle trace
     - 318,736 searched
     - 1,359,522
     - 19 s
   * - ``pipeline_no_obligation_safety``
     - pass
     - 2,516,396
     - 20,701,924
     - 67 s

With the obligation, ownership, order, drained only when empty and freedom from deadlock hold in both
models. Without it the drain deadlocks and nothing else fails. The cycle timing of "Jaspilite-QDC
interface" needs no change.

The covers show that the colliding cases are reached.

.. list-table::
   :header-rows: 1

   * - model
     - cases reached
   * - message
     - BARRIER meets a credit on its way to the sender, a credit on its way to the channel, and credits
       still withheld from the last epoch. RESUME cancels a token. A buffer is full of frozen flits in
       FROZEN. A receiver holds the tokens of two epochs.
   * - pipeline
     - BARRIER meets a flit in the input register, a credit pulse on the upstream credit pin, and a flit
       leaving the buffer. RESUME cancels a token. A buffer is full of frozen flits in FROZEN.

In the pipeline model withheld credits are always returned before the next BARRIER can arrive,
because D = 2 leaves gaps in the traffic. At D = 12 with traffic at one flit per cycle, up to D - 8 = 4
credits can stay withheld, since a withheld credit goes back only in a cycle without a send.
They are returned in the next gap and are never lost.

Counterexample: drain without the obligation
--------------------------------------------

The pipeline trace, with cycle 0 as the cycle in which the sequencer takes EPOCH and both markers
holding BARRIER in cycle 4:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 2
     - the north PE sends a lane 0 flit, which is written at the end of cycle 3
   * - 4
     - both markers hold BARRIER; lane 0 forwards the flit with barrier count 0 after it and withholds
       its credit; lane 4 is empty
   * - 5
     - both tokens are loaded; the south PE spends a lane 4 credit, and the flit is frozen
   * - 6
     - the south PE spends its last lane 4 credit and the north PE its last lane 0 credit; the south
       receiver holds the lane 0 data flit with the token behind it
   * - 7
     - the north PE frees lane 4's token, and lane 4 is drained from cycle 8
   * - 8 on
     - no move: the south PE frees the lane 0 flit only by sending on lane 4, it has no lane 4 credit,
       and lane 0's token credit never returns

The message model finds the same deadlock in 12 steps. The receiver need not be full, and lane 0's
token is sent with a proper credit. It is the data flit ahead of the token that is never freed.

Counterexample: a short RESUME state
------------------------------------

With RESUME_CYCLES set to 5 the pipeline model fails "frozen only when drained and empty". A RESUME
taken by the sequencer in cycle x reaches the markers in cycle x+4, the channels leave the drained state
from x+5 and the centre register shows it from x+8. With a RESUME state of L cycles the next DRAIN
starts in cycle x+L+2 at the earliest, so L must be at least 6, and 8 leaves 2 cycles of margin. If the
sequencer read the edge register instead of the centre register, L would have to be at least 7. Any
change to the RESUME state or to the drained path must be followed by ``make model``.

Tests made from the counterexamples
-----------------------------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - testbench run
     - what the run must show
   * - drain without the obligation
     - ``tile +test=turnaround``, ``top +test=timeout``
     - a turnaround receiver that keeps the obligation drains; one that breaks it, with lane 4's credits
       spent after the BARRIER and a lane 0 flit held, is never reported as drained and ends in the
       drain-timeout error, whether or not lane 0's token has left; RESUME then recovers every credit
   * - short RESUME state
     - ``top +test=commands``
     - EPOCH as soon as the register port allows after RESUME from FROZEN, with traffic so that the new
       drain takes time; FROZEN only after the new tokens' credits are back
   * - barrier count with a flit leaving, flit in the input register at the marker
     - ``tile +test=epoch``, ``tile +test=random``
     - the token follows exactly the flits written before the marker cycle, and a flit in the input
       register in the marker cycle is frozen and appears in the snapshot

The last row comes from changing the model: counting the flit that leaves in the marker cycle, or
counting the flit in the input register, fails "barrier count matches flits ahead" within a second.

Decisions made for the models
=============================

Where the interface leaves a choice, the models take the following, and the channel RTL must do the
same, because these versions are the ones checked.

* The barrier count is the buffer count in the marker cycle, less one if a flit leaves the buffer in
  that cycle. The flit that leaves is forwarded under the open state.
* The flit in the input register in the marker cycle is written at the end of that cycle and is behind
  the barrier.
* No credit is loaded into the credit output register from the marker cycle on. A flit sent in the
  marker cycle owes its credit to the withheld counter. The model was also run with that credit
  returned, and it passed, so this follows the interface and is not needed for safety.
* The send decision uses registered state and the downstream credit pin of the same cycle. The
  counter never exceeds RX_DEPTH and the buffer is never written while full, so neither needs handling
  in the RTL.
* The token is loaded one cycle after the marker cycle at the earliest, when the barrier count is 0 and
  a credit is available.
* In the RESUME marker cycle no token is loaded, while a flit ahead of the barrier may still leave.
  Forwarding and the return of withheld credits start in the next cycle. Loading the token in that
  cycle also passed, and the cancelled token was chosen.
* Each cycle returns at most one credit: a pulse is sent when the channel is open and either a flit
  left or credits are withheld. The withheld counter is never cleared by BARRIER or RESUME.
* Forwarding after RESUME restarts at the read pointer, so frozen flits become ordinary flits of the
  new epoch.
* A token of an abandoned epoch (RESUME in DRAIN after the token left) reaches the array, and a
  receiver can hold the tokens of two epochs.
* Under the obligation the south PE frees entries without sending from the EPOCH command until the
  RESUME command, which is the weakest form that the model shows to be enough.

What the models leave out
=========================

The models leave out the snapshot and the late flag, which change neither credits nor order, the data
values apart from lane 0's marked flits, the drain timer, reset and clock gating. The pipeline model
has one tile, since BARRIER reaches every tile in the same cycle, and uses RX_DEPTH = 2 with order
marks on lane 0 only, both to stay within the 5-minute limit. The message model has no flit in flight
on a wire. Throughput is not checked by the models and is measured by the testbench.
