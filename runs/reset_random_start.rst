Resets from a random start
==========================

The reset runs of both benches were repeated on the final RTL (the RTL of commit e79fd15, unchanged
since) with the benches of commit f253849, with every flip-flop and memory of the design started from
random two-state values. The simulator's two-state trial draws another start state for each seed and
compares each run with a four-state run of the same bench. ``make reset-random`` runs the tile's
``+test=reset`` and the top's ``+test=resets`` once for each of the seeds 1 to 16 (run reset-random-1).
Every run must end in BENCH PASS.

The top's ``+test=resets`` now also holds the case that the register-reset sweep never reached: an
EPOCH that the host presents in the cycle after the acknowledge of a read waits in the register port
until that acknowledge has fallen, and a reg reset asserted in the cycle the EPOCH's request rises
drops it before it is launched. The core never sees the command, the sequencer stays in IDLE, no lane
has a BARRIER token and the epoch parity is unchanged. A reset one or two reg_clk cycles later comes
after the launch, and the command runs, as in the sweep. The run fails if no offset keeps the command
from the core.

Lines of the top's log, the same for all 16 seeds::

    core reset of 36 cycles in a COMMAND transfer: 55 core_clk cycles swept, BARRIER tokens before the reset in 39
    reg reset of 8 cycles in a COMMAND transfer: 9 reg_clk cycles swept, the command ran in 9
    reg reset behind a read's acknowledge, by reg_clk cycles after the EPOCH's request: 0 unseen 1 ran 2 ran

.. list-table::
   :header-rows: 1

   * - run
     - start
     - tile ``+test=reset``
     - top ``+test=resets``
     - EPOCH transfers cut by a reg reset
   * - top ``+test=resets`` before the added case
     - four states, X
     - not run
     - pass
     - ran in 9 of 9, never unseen
   * - reset-random-1
     - random, seeds 1 to 16
     - 16 of 16 pass
     - 16 of 16 pass
     - ran in 9 of 9 in the sweep, unseen in 1 of the 3 added offsets

The 16 seeds took 6 min 17 s together on two threads. The target was seen to fail once, with a copy of
the channel whose occupancy counter had lost its reset: seed 1 of the tile ended in BENCH FAIL, with
a flit on lane 0 that was never sent in cycle 13. The unseen case was seen to fail once too, in a
copy of the bench that swept only the later offsets ("no reg reset kept the EPOCH from the core").

Not checked: a random start of the bench's own models, seeds beyond 16, the other bench runs from a
random start, and the netlists, which the sign-off gate-level check starts from three random states.
