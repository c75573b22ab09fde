===========================
Jaspilite-QDC design review
===========================

The plan was reviewed against the requirements before any design work. The reviewers had no part in the
plan and worked concrete cases through it, recomputing its budgets from the ASAP7 LEF and Liberty data.
Each finding below was checked against the plan, which was then changed as stated. The serious findings
each have a testbench run, a protocol model or a flow run that covers them. Tile runs are named
``tile +test=NAME`` and top runs ``top +test=NAME``.

Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The clock gates had no reset term. A core reset during a snapshot clears the busy state, so the
       root gate closes while the tile's reset stage still holds reset, and the tile stays in reset
       after ``core_rst_n`` rises. The first flit after that is dropped and its credit lost. In a
       four-state run the credit and valid outputs stay unknown after power-up.
     - serious
     - The synchronized reset is ORed into every clock gate's enable, the reset stages sit on the
       always-on branch, and each minimum reset length counts the gate's enable register.
     - ``tile +test=reset``. ``top +test=resets``: core reset alone in mid-snapshot and in mid-traffic,
       then a flit and a register access in the first cycle after the release, with every credit
       accounted. The four-state simulation after reset.
   * - R2
     - Each link carried drained AND both neighbours' inputs, sent both ways. Two drained neighbours,
       with their links at 0 after reset, each wait for the other, and neither ever reports
       termination.
     - serious
     - Each link carries the region's own drained flag and a cumulative flag that looks one way only
       (east-going is drained AND the cumulative flag from the west, and the reverse). The chip ties
       the outer ends to 1.
     - ``top +test=latency``: modelled neighbours that drain before, after and together with the
       region, and the own flag on both edges within 6 cycles of the last credit.
   * - R3
     - The late flag was in the header, word 0. A flit paid by a held credit at snapshot cycle 500 sets
       the status, but the stored header already says clean, and rewriting it breaks the MISR's order.
       Arrivals in SAVED or READOUT were not flagged at all.
     - serious
     - A trailer word before the signature carries the flag and the counts. The flag is sticky from the
       SNAPSHOT command until RESUME and also shows in STATUS and SNAP_INFO.
     - ``tile +test=late``. ``top +test=snapshot``: a sender spends a held credit during a snapshot and
       again in SAVED, and the trailer, STATUS, SNAP_INFO and the recomputed signature are checked.
   * - R4
     - A south processing element turns lane 0 traffic around onto lane 4 through the same tile, with a
       slow north consumer. After the barrier lane 4 withholds its credits, the element can never free
       a lane 0 entry, lane 0's token never gets its credit back, and the sequencer waits in DRAIN
       forever.
     - serious
     - The specification states the array's obligation (a receiver frees every entry up to and
       including the token without waiting for a credit through this block). The drain has a
       programmable timeout, reported as an error and never as drained.
     - The Murphi message and pipeline models with a turnaround receiver: no error with the
       obligation, and without it a deadlock (12-step and 8-cycle traces) and no other fault.
       ``tile +test=turnaround``: a receiver that keeps the obligation drains. ``top +test=timeout``:
       one that breaks it ends in the timeout error.
   * - R5
     - Partial load is the fixed part plus half of the channel part. With idle at its 14% limit and the
       busy-shared part at 25% of the channel part, partial load is 14 + 17.2 + 34.4 = 65.6% of full
       load, over 60%.
     - serious
     - Idle is budgeted at 8% and idle plus busy-shared at 20% of full load, which gives partial load
       of at most 50 + 20 / 2 = 60%.
     - Power analysis of the routed netlists with the activity of ``top +test=idle``,
       ``top +test=partial`` and ``top +test=workload``, reporting the fixed and busy-shared parts.
   * - R6
     - The tiles sat on the north edge, so the top's 8 x 658 north ports met the tile pins with no room
       for the buffer that sign-off requires at each switching port.
     - serious
     - A 5 um port strip along the north and the south edge holds the top's port buffers, and the tiles
       sit on the SRAM band.
     - Top placement, the sign-off electrical check (a buffer at every switching port) and the
       floorplan check script.
   * - R7
     - A clock spine from the centre reaches tiles 0 and 7 about 530 um away and tiles 3 and 4 about
       130 um away, about 100 ps apart at SS. A 340 ps tile budget left nothing for that skew, so
       end-column outputs and centre-column inputs miss the 300 ps port budget.
     - serious
     - A balanced binary clock tree along the band gives every tile's clock pin the same path. The
       tile's channel budget is 360 ps (300 + 40 for the buffer and wire + 20 of residual skew; 420 ps
       since the on-chip variation of the trunk was counted, "Jaspilite-QDC specification, Port
       budgets"), and
       the tile balances its port registers across gate depths.
     - Flat timing across both levels at SS and FF in ``func`` and ``shift``, with each column's port
       paths reported. The skew and insertion script on the tiles' clock pins.
   * - R8
     - Four chains of at most 2,000 flip-flops hold 8,000, but the tile has about 8,700 flip-flops at
       D = 12.
     - minor
     - The tile has ceil(flip-flops / 2,000) chains, fixed at the first synthesis.
     - The scan shift simulation through every chain. The floorplan and scan check script counts the
       chain lengths.
   * - R9
     - The downstream credit counter reset to D. With D = 12, the array's 10-entry receivers overflow.
     - minor
     - The receiver's depth is a parameter of its own, RX_DEPTH = 10.
     - ``tile +test=workload`` and ``top +test=workload``: the receiver model asserts that it never
       overflows, at the chosen D.
   * - R10
     - BIST accepted in SAVED had no defined exit, and a readout after it would stream the March C-
       residue as a valid snapshot.
     - minor
     - BIST returns to the state it came from and clears snapshot-valid, and a READOUT is rejected while
       that is clear.
     - ``top +test=bist``: BIST from SAVED, then a READOUT (rejected) and a RESUME.
   * - R11
     - Unbounded beat counts let a snapshot pass 2,048 words and wrap over its own header.
     - minor
     - A SNAPSHOT command whose snapshot would exceed 1,800 words is rejected.
     - ``top +test=commands``: beat counts giving 1,799 words (accepted) and 1,801 words (rejected), N
       being always odd.
   * - R12
     - The cell limits were read as 1.5 times the estimates.
     - none
     - No change. The limit is twice the estimate on purpose, so the size check allows 1.5 times the
       limit, and the plan's table says so.
     - None needed.

Second review of the plan
=========================

A second review read the plan and the requirements again, without runs, and worked the cases below
through them. Each case that held was fixed in the plan, the specification or the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R13
     - The SRAMs were placed on their sides (R90 and R270). In a FinFET process every gate runs one
       way, so a macro may only be mirrored or turned by 180 degrees. The macro's abstract holds no
       transistors, so DRC, LVS and timing would all pass on a layout that cannot be made. Upright, the
       macro is 166.6 um tall and does not fit a 140 um strip.
     - serious
     - The outline was replanned around upright macros before the freeze: P = 180 um, an outline of
       1,440 x 180 um, and in each column the tile, a 10 um channel and the SRAM side by side. The
       kit's own abstract is used unchanged.
     - The floorplan check fails on any SRAM that is not placed N, S, FN or FS, and on a channel over
       10 um, with a bad DEF that shows it. The top's flow runs on the new floorplan.
   * - R14
     - Nothing at the array's pins marked the end of a frozen epoch. On idle channels the tokens go
       out and their credits come back, and a RESUME then changes nothing at the pins, so a processing
       element that stops at the token never restarts. One that does not stop can send with a held
       credit in the middle of a snapshot, and its flit is in neither the frozen image nor its
       registers.
     - serious
     - Sideband 8'hFE is a RESUME token, sent on every channel after its BARRIER token. The array's
       processing elements hold their state and send no new flit between the two tokens.
     - ``tile +test=tokens``, ``top +test=idle``: both tokens on every lane of idle channels, in order.
       Every lane of both benches checks one BARRIER and one RESUME token per epoch. Both protocol
       models.
   * - R15
     - A core reset alone in mid-traffic empties the buffers and forgets the credits owed, while the
       array's senders and receivers keep theirs. If the array leaves reset before the tile, its first
       flit and credit are lost.
     - serious
     - The specification already states that the same reset clears the array's ends of the channels
       and that they must not send before the tiles leave reset. The rule now also names the
       receivers' buffers and the senders' credit counters.
     - ``tile +test=reset``, ``top +test=resets``: core reset with every buffer full and the senders
       at 0 credits, the array's ends released in cycle 5, then full traffic with every credit
       accounted.
   * - R16
     - A core reset of the minimum length could end before the register side had seen it, so a command
       request still high at the release would be taken again.
     - serious
     - The register side already drops its request once it sees the core in reset, but counting
       the request's fall through the core's synchronizer left one cycle of the 32. The minimum core
       reset is now 36 core_clk cycles and at least 4 reg_clk plus 4 core_clk cycles.
     - ``top +test=resets``: core reset at 36 cycles started in each of 55 core_clk cycles of an EPOCH
       transfer, and reg reset at 8 cycles in each of 9 reg_clk cycles.
   * - R17
     - The termination flags carry no epoch. A neighbour still frozen in the last epoch holds its
       cumulative flag at 1, and a region that drains the next epoch reports termination before the
       neighbour has started it.
     - serious
     - The EPOCH command carries an epoch parity. Each link bit is the cumulative flag of one parity,
       and a region reads only the bit of its own parity. The tie of the end regions' inputs to 1
       serves both parities. Terminated is latched until RESUME or the next EPOCH.
     - ``top +test=latency``: neighbours frozen in the old parity, in both orders, and the end tie
       with both parities. Reference model tests.
   * - R18
     - After a drain timeout, a RESUME cancelled an unsent token, so one channel gave a token and
       another none. A kept marker could instead be overwritten by the next barrier, so one token stood
       for two epochs.
     - serious
     - RESUME never cancels a BARRIER token. The channel sends the flits ahead, the BARRIER token and
       then the RESUME token in order. The sequencer stays in RESUME until no tile has a token to send,
       so the next EPOCH never meets an unsent marker.
     - ``top +test=timeout``, ``tile +test=tokens``. Both protocol models, whose variants without
       the wait find the overwrite.

Points settled in the specification
===================================

Working the plan into the specification brought up the cases below. Each is settled in
"Jaspilite-QDC specification" or "Jaspilite-QDC interface".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - After ``core_rst_n`` rises the array's sender holds D credits, but the tile leaves reset only 4
       or 5 cycles later, through the synchronizer and the reset pipeline. A flit sent in the first
       cycles is dropped and its credit lost.
     - serious
     - The interface gives the release cycle of each port. The array must not send before cycle 5
       after the release.
     - ``top +test=resets``: a flit in the first cycle each port accepts, with every credit accounted.
   * - S2
     - With a toggle handshake across the register crossing, a reg reset that clears the reg side's
       toggle while the core's differs looks like a new request, and a command executes twice.
     - serious
     - The crossing is a four-phase level handshake, and ``reg_rst_n`` is held for at least 8 reg_clk
       cycles, so the core's acknowledge is low before the reg side leaves reset.
     - ``top +test=resets``: reg reset in each cycle of a command's crossing, and the command executes
       at most once.
   * - S3
     - The tile's ``snap_words`` is valid only until RESUME, but a READOUT from IDLE after a RESUME
       needs N.
     - minor
     - The tile holds N and the signature through RESUME until the next SNAPSHOT reaches it, and the
       sequencer keeps its own copy of N for the readout.
     - ``top +test=readout``: a readout from SAVED and another from IDLE after a RESUME.
   * - S4
     - A snapshot port that never delivers its beats holds the sequencer in SNAPSHOT, and a DMA port
       that never takes a word holds it in READOUT. Both states reject RESUME.
     - minor
     - No change. The array must deliver the programmed beats and the DMA must take the words, and
       only a core reset leaves either state.
     - ``top +test=commands``: every command in SNAPSHOT and in READOUT is rejected.
   * - S5
     - A region that drains after its drain timeout expired could be reported as drained.
     - minor
     - A timed-out epoch stays in DRAIN until RESUME. If the region drains in the cycle the timer
       expires, drained wins.
     - ``top +test=timeout``.

Findings of the models and testbenches
======================================

The protocol models (C1 to C4) and the testbenches run against the RTL (B1 to B3) found the cases
below. The traces are given in "Jaspilite-QDC protocol models".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Without the array's obligation a south turnaround receiver from lane 0 to lane 4 deadlocks the
       drain (8-cycle and 12-step traces), as in R4.
     - serious
     - The obligation and the drain timeout of R4.
     - ``tile +test=turnaround``, ``top +test=timeout``
   * - C2
     - With a RESUME state of 5 cycles, an EPOCH right after a RESUME sees the old epoch's drained
       flag and the sequencer enters FROZEN at once.
     - serious
     - The RESUME state lasts 8 cycles, and the sequencer ignores the drained flag for 12 cycles after
       it issues BARRIER.
     - ``top +test=commands``
   * - C3
     - A flit that leaves the buffer in the marker cycle is counted in the barrier count, so a flit
       behind the barrier passes the token.
     - serious
     - The barrier count is one less when a flit leaves in the marker cycle.
     - ``tile +test=epoch``
   * - C4
     - The flit in the input register in the marker cycle is counted ahead of the barrier.
     - serious
     - That flit is behind the barrier, frozen and counted in the trailer.
     - ``tile +test=epoch``, ``tile +test=late``
   * - B1
     - The channel's full-buffer assertion fired at the first clock edge from a random start state,
       before the reset had passed the synchronizer and the reset stages, and the simulator exited
       with an error.
     - minor
     - The assertion was removed. The pipeline model shows that the buffer is never written while
       full.
     - ``top +test=resets`` from a random two-state start
   * - B2
     - The token of an idle channel is on the pins 4 cycles after the tile's ``cmd_valid``, one cycle
       after the earliest that a 3-cycle barrier path allows.
     - none
     - No change. The token is loaded in the cycle after the marker cycle (the models' choice), and
       the barrier bound of 5 cycles to the marker holds.
     - ``tile +test=epoch``, ``top +test=latency``
   * - B3
     - RESUME acts on the pins 4 cycles after the tile's ``cmd_valid``, not 3.
     - none
     - No change. No token is loaded in the RESUME marker cycle (the models' choice), and forwarding
       and credit return start together.
     - ``tile +test=epoch``
