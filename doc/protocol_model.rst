==============================
Jaspilite-QDC protocol models
==============================

The channel and epoch protocol is checked in two Murphi models. The message model
(``model/murphi/qdc_protocol.m``) treats every command and credit as a message that can arrive in any
order, and any message that its receiving state does not expect is an error. The pipeline model
(``model/murphi/qdc_pipeline.m``) steps one tile's channels one core_clk cycle at a time, with every
register of the channel and the command, drained and tokens-due paths of the top, and no stall or
bypass beyond those of "Jaspilite-QDC specification, Channels". Both are checked with Rumur, the Murphi
model checker, at D = 2 with a receiver that turns traffic around.

Every epoch puts exactly one barrier token and, after it, exactly one resume token into every channel.
The barrier token follows the flits that were ahead of the barrier, and the resume token is followed by
the flits that were buffered behind it. A RESUME that reaches a channel before its barrier token has
gone does not cancel the token, and the channel sends both tokens in order once it has the credits.
The sequencer stays in RESUME until no channel has a token left to send, so the next BARRIER never
reaches a channel that still owes a token.

Both models check the following properties:

* Entry ownership. Sender credits, flits in the input register and buffer, withheld credits and credits
  on their way back always add up to D, and the downstream credit counter, flits and tokens in flight
  and the receiver's occupancy add up to RX_DEPTH. A credit that reaches a counter that is owed none is
  an error, and so is a flit that reaches a full buffer or receiver. No credit is lost or invented.
* Token order. At each receiver the barrier and resume tokens alternate, starting with a barrier
  token, and nothing but the resume token may arrive after a barrier token. A resume token without a
  barrier token before it is an error.
* Flit order. Every flit carries a ghost bit that records whether it was written before or after the
  barrier. A flit written after it must never leave before the resume token, and the barrier token must
  never leave while a flit written before it is still buffered. The pipeline model also checks that
  lane 0 delivers in order, with marked flits of three values (a sender sends unmarked flits, one flit
  marked 1 and later one marked 2, and the receiver must see 1 before 2 and each only once).
* Drained only when empty. The sequencer is FROZEN only while every channel has sent its barrier token,
  has its RX_DEPTH credits back and has nothing in flight downstream.
* No overwrite. A BARRIER that reaches a channel which still has a barrier or resume token to send is
  an error.
* No deadlock. An epoch whose EPOCH command is marked as patient is never abandoned by RESUME before it
  drains, so a drain that can no longer finish leaves a state with no move, which Rumur reports as a
  deadlock. A RESUME state that can never end is reported in the same way.

Cover statements check that the colliding cases are reached, and an uncovered case fails the run.

The array
=========

Each model has a north PE and a south PE. The north PE sends on the southbound channel and receives
from the northbound one, and the south PE does the opposite. The north PE frees its receiver's entries
at any time. The south PE frees a southbound data entry only by sending a northbound flit in the same
step. Tokens are freed at any time.

Both PEs keep the two rules of "Jaspilite-QDC specification, The array's obligation":

* With the obligation a receiver frees every entry up to and including the barrier token without
  waiting for a credit. In the models the south PE may then free any entry without sending while the
  sequencer is in DRAIN or FROZEN, which is the weakest form that the models show to be enough.
* A PE that has taken the barrier token out of its receiver sends no new flit into the block until it
  has taken the resume token. Flits that it sent earlier are buffered as usual.

The constant ``OBLIGATION`` switches the first rule. The second rule is always kept.

Message model
=============

The model has two channels in two tiles. Channel 0 is southbound and channel 1 is northbound. Each
channel has a sender with its credits, the D-entry buffer, the barrier state and barrier count, a
resumed flag, the downstream credit counter, the withheld-credit counter and a receiver of depth
RX_DEPTH. The sequencer goes through IDLE, DRAIN, FROZEN and RESUME, and broadcasts BARRIER and RESUME
as one message per channel, which each channel takes at its own time. Credits travel in both directions
as messages, so a command can meet credits in flight on either side.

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
     - true in the model, false in a variant that ``run.sh`` derives from it
   * - WAIT_TOKENS
     - true in the model, false in a variant in which RESUME ends once every channel has taken the
       RESUME message

A channel's phase is open, draining (barrier taken, barrier token not sent) or token sent. RESUME only
sets the resumed flag. From then on the channel returns its withheld credits and the credits of the
flits ahead that it still forwards. The resume token goes out when the barrier token has gone and a
credit is available, and it returns the channel to open, so that the frozen flits become ordinary flits
of the next epoch. The sequencer leaves RESUME once every channel is open again.

Flits pass straight from the sender into the buffer and from the buffer into the receiver. Nothing
in the tile or the receiver depends on how long a flit is on its way, so a flit in flight behaves as one
not yet sent, and the shorter state vector keeps the run at seconds.

Pipeline model
==============

The pipeline model holds lanes 0 and 4 of one tile, so that the turnaround of review case R4 passes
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
     - loads the oldest flit, the barrier token or the resume token when the channel may send and a
       credit is available
   * - credit output register
     - channel
     - one pulse for a flit sent or a withheld credit, while the channel is open or resumed
   * - downstream credit counter
     - channel
     - plus the credit pin, minus the flit or token sent, reset to RX_DEPTH
   * - withheld-credit counter
     - channel
     - plus a credit that could not be returned, minus a withheld credit returned
   * - marker register
     - channel
     - the tile command register one cycle later
   * - barrier state, count and resumed flag
     - channel
     - set from the marker, counted down per flit forwarded, barrier token sent at zero, resumed set by
       the RESUME marker, all cleared when the resume token is sent
   * - tile drained, group, centre registers
     - tile, top
     - channel drained, then one stage each
   * - tile tokens due, group, centre registers
     - tile, top
     - any channel with a token to send, then one stage each
   * - sequencer register, command repeater, tile command register
     - top, tile
     - one stage each, BARRIER at the markers 3 cycles after the sequencer register
   * - sequencer state, RESUME counter
     - top
     - IDLE, DRAIN, FROZEN, RESUME for at least 8 cycles and until the centre tokens-due register is 0

A channel may send when its counter is non-zero or the credit pin is high in the same cycle. A sender
sees the tile's credit pulse at the end of its cycle and may send from the next cycle, and a receiver
may free an entry from the cycle after the flit reached it. The testbench's array models take 5 and 7
cycles for these loops, so the model's environment includes them. The host may issue a command in any
cycle that the sequencer's state allows, which includes the timing of the register crossing.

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
   * - OBLIGATION, WAIT_TOKENS
     - as in the message model

Only lane 0 sends marked flits. Lane 4 carries unmarked flits, because marking both lanes multiplied
the state count beyond the time limit. Both lanes are copies of one channel, and lane 4's ownership,
token order and drain are still checked.

Tokens due and the RESUME state
-------------------------------

In the models a channel has a token due from the cycle after its BARRIER marker cycle until the cycle in
which its resume token is loaded, so the flag stays up between the barrier token and the RESUME marker,
where the channel RTL has none and the sequencer never reads it. The flag passes the tile register, the
group register and the centre register, so the centre register shows the channels' state of 3 cycles
earlier. The sequencer takes RESUME in cycle x, the markers hold it in cycle m = x + 4, and the sequencer's eighth RESUME cycle is x + 8. In
that cycle the centre register shows the channels in cycle x + 5 = m + 1, the first cycle in which
RESUME has acted on them. The resume token is loaded in cycle m + 1 at the earliest, so every channel
still shows a token due in m + 1, and the sequencer always stays at least one cycle longer. It leaves
RESUME in the cycle in which the centre register first reads 0, which is 3 cycles after the last resume
token was loaded (4 cycles after it is on the output pins). With 8 cycles the margin of this path is 0,
so a shorter minimum or a longer tokens-due path would let the sequencer read a flag from before RESUME.

Running the models
==================

``make model`` runs ``model/murphi/run.sh``. It is not part of CI. For each model the script derives
the variant without the obligation and the variant without the wait for tokens due, translates each
with ``rumur --pack-state off``, compiles the verifier with ``gcc -std=c11 -O2 -mcx16`` and runs it
pinned to ``MODEL_CPUS`` (default 0-3) on ``MODEL_THREADS`` threads (default 4), with a limit of 300 s
for each run. Outputs and logs are written to ``build/model/`` or to ``MODEL_OUT``. The runs that must
find a deadlock use one thread, so that the same trace comes out every time.

.. list-table::
   :header-rows: 1

   * - run
     - expected result
   * - ``protocol``, ``pipeline``
     - no error, every cover reached
   * - ``protocol_no_obligation``, ``pipeline_no_obligation``
     - a deadlock is the error found
   * - ``protocol_no_obligation_safety``, ``pipeline_no_obligation_safety``
     - no error with deadlock detection off, so the deadlock is the only fault
   * - ``protocol_no_wait``, ``pipeline_no_wait``
     - the error "BARRIER overwrites a token not yet sent"

The script fails on a translation or compile error, a time-out, an error where none is expected, and a
missing or different error where one is expected.

Results
=======

The figures are from Rumur 2025.02.02 on 2 threads of the development machine
(``MODEL_THREADS=2``), and on one thread for the deadlock runs. The whole script took 9 minutes 52
seconds and at most 230 MB. The pipeline run takes two thirds of its 5-minute limit on 2 threads, so a
larger model needs the default of 4 threads or a longer limit.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - ``protocol``
     - pass, 10 covers reached
     - 2,085,904
     - 11,656,046
     - 17 s
   * - ``protocol_no_obligation``
     - deadlock, 11-step trace
     - 42,287 searched
     - 141,058
     - 1 s
   * - ``protocol_no_obligation_safety``
     - pass
     - 2,085,904
     - 11,397,706
     - 19 s
   * - ``protocol_no_wait``
     - overwrite found
     - 1,855 searched
     - 4,348
     - below 1 s
   * - ``pipeline``
     - pass, 9 covers reached
     - 3,719,932
     - 25,326,144
     - 204 s
   * - ``pipeline_no_obligation``
     - deadlock, 8-cycle trace
     - 378,756 searched
     - 1,418,097
     - 21 s
   * - ``pipeline_no_obligation_safety``
     - pass
     - 3,627,476
     - 23,197,496
     - 184 s
   * - ``pipeline_no_wait``
     - overwrite found
     - 2,611,512 searched
     - 17,719,145
     - 125 s

With the obligation, ownership, token and flit order, drained only when empty, no overwrite and
freedom from deadlock hold in both models. Without the obligation the drain deadlocks and nothing else
fails. Without the wait for tokens due a second BARRIER overwrites a resume token that has not been
sent.

The covers show that the colliding cases are reached.

.. list-table::
   :header-rows: 1

   * - model
     - cases reached
   * - message
     - BARRIER meets a credit on its way to the sender, a credit on its way to the channel, and credits
       still withheld from the last epoch. RESUME reaches a channel before its barrier token, and a
       kept credit is returned before the tokens. The sequencer waits in RESUME for tokens due. A PE
       holds between the tokens while it has a credit. A buffer is full of frozen flits in FROZEN. A
       receiver holds the tokens of two epochs.
   * - pipeline
     - BARRIER meets a flit in the input register, a credit pulse on the upstream credit pin, and a flit
       leaving the buffer. RESUME reaches a channel before its barrier token, and a kept credit is
       returned before the tokens. The sequencer reads tokens due in its eighth RESUME cycle. A PE holds
       between the tokens while it has a credit. A buffer is full of frozen flits in FROZEN.

To check that the token checks can fail, three changes were made to the message model, and each was
found at once: forwarding buffered flits once resumed without the resume token ("flit behind the
barrier passes the resume token"), cancelling a barrier token that has not gone ("resume token without
a barrier token before it"), and clearing the withheld credits at RESUME ("sender entries conserved").

No cover of the pipeline model asks for a BARRIER that meets withheld credits, because at D = 2 the
traffic leaves gaps in which they are returned. The message model reaches that case. At D = 12 with traffic at one flit per cycle, up to D - 8 = 4
credits can stay withheld, since a withheld credit goes back only in a cycle in which no flit leaves
the buffer.
They are returned in the next gap and are never lost.

Counterexample: drain without the obligation
--------------------------------------------

The pipeline trace, with cycle 0 as the cycle in which the sequencer takes a patient EPOCH and both
markers holding BARRIER in cycle 4:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 2
     - the north PE sends a lane 0 flit, which is written at the end of cycle 3
   * - 4
     - both markers hold BARRIER, and lane 0 forwards the flit with a barrier count of 0 after it and
       withholds its credit, while lane 4 is empty
   * - 5
     - both barrier tokens are loaded, and the south PE spends a lane 4 credit on a flit that is frozen
   * - 6
     - the south PE spends its last lane 4 credit, and the south receiver holds the lane 0 data flit
       with the barrier token behind it
   * - 7
     - the north PE takes lane 4's barrier token and holds, and lane 4 is drained from cycle 8
   * - 8 on
     - no move, because the south PE frees the lane 0 flit only by sending on lane 4, it has no lane 4
       credit, and the credit of lane 0's barrier token never returns

The message model finds the same deadlock in 11 steps. The north PE sends a southbound flit before the
barrier, the south PE spends both of its northbound credits on flits that are frozen, and both
channels send their barrier tokens. The north PE takes the northbound barrier token and the northbound
channel drains, but the south PE can free the southbound data flit only by sending, and it has no
credit. The receiver need not be full, and the southbound barrier token is sent with a proper credit.
It is the data flit ahead of the token that is never freed.

Counterexample: a second barrier over an unsent token
-----------------------------------------------------

A run on one thread gives the shortest trace, 15 cycles long. On 2 threads the script's run found
a longer one (36 cycles), and its length can change from run to run.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0, 1
     - the sequencer takes an EPOCH that may be abandoned and, in the next cycle, RESUME
   * - 2
     - the south PE sends a lane 4 flit, which is written at the end of cycle 3
   * - 4
     - both markers hold BARRIER, and lane 4's flit leaves with a barrier count of 0 after it
   * - 5
     - both markers hold RESUME, and both barrier tokens are loaded, which RESUME no longer stops
   * - 6
     - lane 0's resume token is loaded, while lane 4's waits, because the north receiver holds the flit
       and the barrier token and its PE frees nothing
   * - 10
     - the sequencer has spent 8 cycles in RESUME and is IDLE, and it takes the next EPOCH
   * - 14
     - BARRIER reaches lane 4's marker with the resume token not sent, and the model stops with "BARRIER
       overwrites a token not yet sent"

The message model finds the same overwrite, with the RESUME state ending as soon as both channels have
taken the RESUME message. Any change to the RESUME state or to the tokens-due path must be followed by
``make model``.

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
       drain-timeout error; RESUME then sends the flits ahead, the barrier token and the resume token
       once the receiver frees its entries, and every credit is recovered
   * - second barrier over an unsent token
     - ``top +test=timeout``
     - after RESUME with a resume token held back by a full receiver, the sequencer stays in RESUME and
       rejects EPOCH until the token has gone, and the next barrier token follows the resume token
   * - barrier count with a flit leaving, flit in the input register at the marker
     - ``tile +test=epoch``, ``tile +test=random``
     - the barrier token follows exactly the flits written before the marker cycle, and a flit in the
       input register in the marker cycle is frozen and appears in the snapshot

The last row comes from changing the model: counting the flit that leaves in the marker cycle, or
counting the flit in the input register, fails "barrier count matches flits ahead" within a second.
The reference model's tests (tests/test_qdc_ref.py) follow the same cases at pin level: an idle
barrier and resume, a resume that reaches the channel before its barrier token, and a drain timeout
followed by RESUME with the barrier token still waiting.

Decisions made for the models
=============================

Where the interface leaves a choice, the models take the following, and the channel RTL must do the
same, because these versions are the ones checked.

* The barrier count is the buffer count in the marker cycle, less one if a flit leaves the buffer in
  that cycle. The flit that leaves is forwarded under the open state.
* The flit in the input register in the marker cycle is written at the end of that cycle and is behind
  the barrier.
* No credit is loaded into the credit output register from the BARRIER marker cycle until the RESUME
  marker cycle, both included. A flit sent in either cycle owes its credit to the withheld counter.
* The send decision uses registered state and the downstream credit pin of the same cycle. The
  counter never exceeds RX_DEPTH and the buffer is never written while full, so neither needs handling
  in the RTL.
* The barrier token is loaded one cycle after the marker cycle at the earliest, when the barrier count
  is 0 and a credit is available. The RESUME marker does not stop it, so it can be loaded in the RESUME
  marker cycle.
* The resume token is loaded from the cycle after the RESUME marker cycle, once the barrier token has
  gone and a credit is available. The first buffered flit can follow in the next cycle.
* Flits ahead of the barrier that leave after RESUME has reached the channel owe their credits at once,
  merged with the withheld credits. Each cycle returns at most one credit, and the withheld counter is
  never cleared by BARRIER or RESUME.
* Forwarding after the resume token restarts at the read pointer, so frozen flits become ordinary
  flits of the new epoch.
* The tile's tokens-due flag is the registered OR of its channels.
* A PE holds from the cycle after it takes the barrier token out of its receiver until it takes the
  resume token. Holding from the token's arrival would be stricter for the array and is covered by
  this case.

The tokens-due flag of a channel is the exception: the models keep it up between the barrier token and
the RESUME marker, where the channel RTL has none (section `Tokens due and the RESUME state`_).

What the models leave out
=========================

The models leave out the snapshot and the late flag, which change neither credits nor order, the data
values apart from lane 0's marked flits, the drain timer, reset and clock gating. A drain timeout is
covered by an epoch that may be abandoned by RESUME in any cycle of DRAIN. The epoch parity, the
termination links and the latched terminated flag are not in the models. The reference model and its
tests cover them, with a neighbour that stays frozen in the old epoch. The pipeline model has one tile,
since BARRIER reaches every tile in the same cycle, so the OR of the 8 tiles' flags and its repeater
stages are modelled only as the group and centre registers. It uses RX_DEPTH = 2 with order marks on
lane 0 only, both to stay within the 5-minute limit. The message model has no flit in flight on a wire.
A BARRIER that reaches a channel with a token due, which the tile leaves undefined, is an error in both
models. Throughput is not checked by the models and is measured by the testbench.
