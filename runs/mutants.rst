Surviving mutants
=================

The sign-off mutant check with the default draw left 5 of the tile's 50 mutants and 7 of the top's
alive in run function-0 (commit b618921, the RTL of commit e79fd15, ``signoff run ... --only
design,bench,mutants,coverage``). Each survivor below has the test that now catches it, or the reason
that none can be written. The RTL and the draw are unchanged, so run function-1 (commit f253849, the
same command with ``lock``) drew the same 100 mutants.

Three kinds of test were added. The tile's ``+test=repeat`` issues a second BARRIER before RESUME, which
the interface now defines as ignored ("Jaspilite-QDC interface, Epoch at the channel pins"). The gate
bench of each level (``+test=gates``) binds edge counters to the kit's clock gate cells and checks the
rule of "Jaspilite-QDC specification, Clock gating" in three windows: every gate passes every edge
while the reset holds, none passes one in an idle region, and under load on half of the lanes none
passes one outside the tiles' root gates and the loaded lanes. The top's fault bench (``+test=upset``)
holds bit 13 of word 1029 of column 7's SRAM at 0 through a BIST, and expects BIST_RESULT[7] alone
and BIST_FAIL_7 = 32'h8000_2405 (element M2, solid background), the first failure that the reference
model's March gives for that cell. An odd bit of an odd word carries the written data bit in both
backgrounds, so a BIST that always writes that bit as 0 never sees the fault.

The main bench may not reach inside the design (sign-off's design check, item bench/inside), so the
gate and fault benches run as ``[[extra_bench]]`` entries of ``signoff/qdc_tile.toml`` and
``signoff/qdc_top.toml``. They count for the mutant and coverage checks, but not at a release, where
only the design's own bench binds. The probes are bound to the cells (``ICGx1_ASAP7_75t_R``,
``fakeram7_2048x39``) and not to the wrappers, because the mutant check simulates a flattened netlist
in which the wrappers no longer exist and the cells keep their instance paths.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - change
     - test or reason
     - function-1
   * - 12
     - tile
     - ``busy`` term of lane 4 stuck at 1
     - gate bench: the root gate and lane 4's channel gate pass every edge in an idle tile
     - caught
   * - 96
     - tile
     - reset term of lane 7's input and entry gates stuck at 1
     - gate bench: lane 7's input and entry gates pass no edge in reset
     - caught
   * - 98
     - tile
     - channel 0's gate enable stuck at 1
     - gate bench: channel 0's gate passes every edge while lane 0 is idle and lanes 1, 2, 3 and 5 are
       loaded (the root gate is closed in the idle window, so that window alone misses it)
     - caught
   * - 99
     - tile
     - output side and data load in every cycle
     - none: it changes side and data only while valid is low, where the interface leaves them
       undefined
     - survives
   * - 102
     - tile
     - ``barrier && !withholding`` with the second term stuck at 1
     - ``+test=repeat``: a second BARRIER token on lane 4 after the second BARRIER
     - caught
   * - 1
     - top
     - column 1's relay reset inverted in column 3's relay gate enable
     - gate bench: column 3's relay gate passes every edge in an idle region
     - caught
   * - 8
     - top
     - BIST data bit stuck at 0 in the odd bits
     - fault bench: the stuck cell in an odd bit of an odd word gives no fail
     - caught
   * - 91
     - top
     - column 7's BIST mismatch stuck at 0
     - fault bench: column 7 reports no fail
     - caught
   * - 94
     - top
     - reset term of an entry write gate of column 0, lane 2 stuck at 0
     - gate bench: that gate passes no edge while the reset holds
     - caught
   * - 101
     - top
     - column 5's ``pipeline_busy`` held at its reset value
     - none found: as the RTL reads, each owner flag stays set until the port's pipeline is empty,
       so the owner terms hold the gate open through the same cycles; the gate bench passes with
       it, and the specification fixes no edge of a port while it is owned
     - survives
   * - 103
     - top
     - ``own_tile`` term of column 5's port gate stuck at 0
     - none: at the end of a snapshot the gate may close one edge early and leave the owner copy at
       1 until the next open edge reloads it, before any request uses it; the specification fixes no
       edge count after a snapshot, and every output is equal
     - survives
   * - 108
     - top
     - ``pending_valid`` inverted in the sequencer's reset branch
     - none within the specification: seen only with reg_clk at 1.0 ns or faster (below)
     - survives

At the specified 5.0 ns register clock, mutant 108's early acknowledge still crosses two reg_clk
synchronizer stages and the output register, about 20 core_clk cycles, and the tiles hold their
BARRIER by then. A bench run at a 1.0 ns register clock catches it with the existing barrier-window
check, but that clock lies outside the specification, so no such run was added.

.. list-table::
   :header-rows: 1

   * - figure
     - function-0
     - function-1
   * - tile mutants, all / control (bars 85% / 70%)
     - 29 of 30 / 16 of 20
     - 30 of 30 / 19 of 20 (own bench alone 29 of 30 / 17 of 20)
   * - top mutants, all / control
     - 28 of 30 / 15 of 20
     - 30 of 30 / 17 of 20 (own bench alone 28 of 30 / 15 of 20)
   * - tile coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - top coverage, lines / branches
     - 98.69% / 97.37%
     - 99.13% / 98.16% (own bench alone 98.7% / 97.4%)

Each added check was seen to fail: the gate bench on tile mutants 12, 96 and 98 and top mutants 1 and
94 (the mutant check's logs, and a build of the tile bench against the mutated netlist), the fault
bench on top mutants 8 and 91, ``+test=repeat`` on tile mutant 102 and, at the top, on 18 of the
drawn mutants, among them mutant 97 (``take_epoch || take_snapshot`` stuck at 0 in the sequencer's
take). Without probes the gate and fault runs fail with "no clock gate probes bound" and "0 SRAM
fault probes bound".

The added runs are short in simulation: ``+test=repeat`` 0.003 s at the tile and 0.39 s at the top,
the tile's gate run 0.01 s, the top's 0.38 s and its fault run 4.8 s, and the top's ``+test=resets``
0.5 s longer (3.9 s), in Verilator. The cost lies in building the gate and fault bench once more for
the coverage and mutant checks, about 4 minutes for the top. The wall time of the command above rose
from 11 min 27 s to 21 min 42 s at the tile and from 15 min 33 s to 17 min 16 s at the top. The tile's
run of function-1 shared the machine with a 4-thread build of another bench, and a repeat of it (same
results) with two sign-off runs of other work, which took 24 min 52 s, so the tile's figure is an
upper bound.

Not checked: the windows of a snapshot, a readout and a BIST, in which the gate bench judges no edge,
the SRAM clock gates beyond reset and idle, and a BIST with a fault in any other column or cell.

After the SRAM port change
--------------------------

The SRAM ports' copies of the tiles' flags moved to the free clock after function-1 (an RTL change
with a timing report, section "RTL freeze" of the specification), so the top's draw changed. The
function checks of ``.ci/run`` on a clean clone of the merged commit (run function-2) gave the tile
30 of 30 and 19 of 20, as before, and the top 30 of 30 and 16 of 20, with coverage 99.13% of lines
and 98.16% of branches. Run function-3 (commit 8ff58f9, the top alone, the command above, 18 min
30 s) gave the same figures and the same four control survivors. The changes below are those of its
report, each read again in the mutated netlist.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test or reason
     - result
   * - 100
     - ``assign active = own_tile`` stuck at 0 in column 5's SRAM port, which is the OR of the three
       owner copies (``own_tile``, ``own_bist``, ``own_readout``) in the gate enable
     - fault bench: a BIST with the stuck bit in columns 1, 3, 5 and 7, then a BIST without it, whose
       start must clear BIST_RESULT[7:0] and every BIST_FAIL_c
     - caught by the hand build: BIST_RESULT reads 32'h120 and BIST_FAIL_5 32'h8000_2405 after the
       second start
   * - 101
     - ``rst_n`` stuck at 0 in the reset branch of column 5's ``pipeline_busy``, which then holds its
       reset value
     - none: the owner terms hold the gate open in every cycle in which ``pipeline_busy`` is 1, so
       the gate passes the same edges and every output is equal
     - survives
   * - 106
     - ``pending_valid`` inverted in the sequencer's ``command_done`` reset branch, so that
       ``command_done`` follows ``!pending_valid`` out of reset
     - gate bench: an EPOCH and a RESUME before the idle window, in which the sequencer's gate and
       the relay gates of columns 1 and 3 then pass every edge
     - caught by the hand build: those 3 gates pass 300 of 300 edges
   * - 109
     - tile 3's ``barrier[0]`` stuck at 0 in lane 7's ``returning``
     - ``+test=latency``: the fourth of its barrier epochs loads the odd lanes of every tile instead
       of the even ones, and no lane may return a credit after the barrier cycle
     - caught by the hand build: "column 3 lane 7 returned a credit in cycle 3239, after the
       barrier"

The hand build is the bench compiled in the simulator against the mutated netlist, the cell models
and the unmutated top of function-3, with the bench of commit 5e29c3d, and run with the mutant's
number. The same build with no mutant, and the bench against the RTL, pass every run.

Mutant 100 differs from mutant 103 of the first draw, which held ``own_tile`` alone at 0. Without
the copies in the enable, the port's gate closes in the cycle that its owner input falls, before the
copy has taken the 0, so ``own_bist`` stays 1 after a BIST until the gate next opens. The next BIST's
start (``owner_bist && !own_bist``) is then lost, and the column keeps its fail flag and first fail
from the run before. A snapshot or a readout of the column in between reloads the copy, so only two
BISTs in a row show it, and only with a fail in the first. The interface requires the clear
("Jaspilite-QDC interface, Registers").

Mutant 101 leaves no trace because each owner is released only on an answer that leaves the port's
own pipeline first: the tile's done flag after its last write, the BIST's 12 cycles after its last
operation, and the last DMA word of a readout. The owner input therefore falls at the port 5 to 9
cycles after ``pipeline_busy`` was last 1. A probe of all 8 ports, built outside the project over
every run of both benches, found no cycle in which ``pipeline_busy`` was the only term of the enable.

Mutant 106 breaks no register answer at the specified clocks. Its early acknowledge is the one of
mutant 108 of the first draw and shows only with a register clock of 1.0 ns or faster. After the first
command, however, ``command_done`` stays 1, and it holds the sequencer's gate open for good, with the
relays that carry it back to the register port. The gate bench's idle window had come before any
command, so it missed this.

Mutant 109 breaks the rule of section "Barrier" of the specification that no credit is loaded into
the credit output register in cycle b or later. The credit of the flit that leaves in cycle b goes
out in cycle b+1, and a withheld credit left over from the last epoch would go out too. The latency
run already checked every lane's last credit against the barrier cycle, but only the even lanes were
loaded at the barrier, and lane 7 is odd.

The added bench time is small. ``+test=latency`` is unchanged at 3.61 us of simulated time, the gate
run grows from 1.07 to 1.34 us, and the fault run from 30.9 to 31.4 us, since a reset ends the second
BIST as soon as its results have been read.

.. list-table::
   :header-rows: 1

   * - figure
     - function-3
     - top-signoff-1
   * - top mutants, all / control (bars 26 of 30 / 14 of 20)
     - 30 of 30 / 16 of 20 (own bench alone 28 of 30 / 14 of 20)
     - 30 of 30 / 19 of 20 (own bench alone 28 of 30 / 15 of 20)
   * - top coverage, lines / branches
     - 99.13% / 98.16% (own bench alone 98.7% / 97.4%)
     - own bench alone 98.7% / 97.4%

The whole sign-off run of the top (run top-signoff-1, on the merged commit that holds these benches)
drew the same mutants and confirmed the three catches: mutant 100 fails ``+test=upset``, 106
``+test=gates`` and 109 ``+test=latency``. It gave 30 of 30 and 19 of 20 (own bench alone 28 of 30 and
15 of 20), with 101 the one survivor, and coverage 98.7% of lines and 97.4% of branches by the
design's own bench alone. Nine of the killed mutants are listed as hung, the bench having run into
its time limit, and the rest as caught.

Even columns and SRAM clock windows
-----------------------------------

Three checks were weak after top-signoff-1. The clear at a BIST start was checked only in the odd
columns, so mutant 100 placed in an even column's port would have survived (seen below), no BIST had
a fault in an even column, and the SRAM clock gates were judged only in reset and in idle windows.
The two benches of the ``[[extra_bench]]`` entry now cover these, and no file was added.

The fault bench (``+test=upset``) runs three BISTs in a row. The first holds bit 13 of word 1029 at 0
in columns 1, 3, 5 and 7, as before. The second holds bit 6 of word 1030 at 1 in columns 0, 2, 4 and
6. An even bit of an even word carries the written data bit in both backgrounds, so the reference
model's March gives the first failure at M1's read of word 1030 in the solid background, and the
bench expects BIST_RESULT = 32'h155 and BIST_FAIL_c = 32'h8000_1406 in the even columns and 0 in the
odd ones. The model's tests hold the same case. The third BIST runs with no fault and a reset ends
it. Right after each start the bench reads BIST_RESULT and all 8 BIST_FAIL_c and expects them clear,
so the second start checks the odd columns and the third the even ones.

The gate bench (``+test=gates``) goes on after its load window with a snapshot of 3 and 2 beats
(301 words a column), readouts of columns 2 and 5 and a BIST from SAVED. It judges the SRAM clock
gate of each column (``u_sram_clock_gate``) by the rule of "Jaspilite-QDC specification, SRAM
ownership" and "Clock gating". A gate runs only while its SRAM is owned, and every write or read of
an owner takes an edge. No upper bound is set for an owned gate, since its enable may stay on for
the whole state.

.. list-table::
   :header-rows: 1

   * - window
     - SRAM gates that must pass edges
     - SRAM gates that must pass none
   * - FROZEN, 200 cycles
     - none
     - all 8
   * - SNAPSHOT command until SAVED is read
     - all 8, at least 301 edges each
     - none
   * - SAVED, 200 cycles
     - none
     - all 8
   * - readout of column 2, then of column 5
     - the selected column, at least 301 edges
     - the other 7
   * - BIST from SAVED until SAVED is read
     - all 8, at least 40,960 edges each
     - none
   * - SAVED after the BIST, 200 cycles
     - none
     - all 8

After RESUME the existing idle check runs once more, over all 965 gates. In the RTL each owned gate
passes exactly one edge an access, 301 in the snapshot and in each readout and 40,960 in the BIST.

Each new check was seen to fail on a bad input, in the simulator with the RTL and a temporary copy
of the file with the change (not committed). The same runs with the benches of commit 42719ce pass.
The FROZEN case reads the sequencer's state by its hierarchical name, which only the temporary copy
does.

.. list-table::
   :header-rows: 1

   * - change
     - run
     - what the new bench reports
   * - the three owner copies dropped from column 4's port gate enable (mutant 100's change)
     - ``+test=upset``
     - BIST_RESULT reads 00000110 after a BIST start, expected 00000100, and BIST_FAIL_4 reads
       80001406
   * - column 6's BIST mismatch held at 0
     - ``+test=upset``
     - register 06 reads 00000115, expected 00000155, and register 0e reads 00000000, expected
       80001406
   * - column 6's SRAM gate also opened by ``read_valid``
     - ``+test=gates``
     - SRAM clock gate of column 6 passed 301 of 395 edges in a readout of column 2, expected none
   * - column 1's SRAM gate also opened by the tile's done copy
     - ``+test=gates``
     - column 1 passed 200 of 200 edges in SAVED, both readouts, and SAVED after the BIST
   * - column 3's SRAM gate also opened in FROZEN
     - ``+test=gates``
     - SRAM clock gate of column 3 passed 200 of 200 edges in FROZEN, expected none
   * - column 0's SRAM gate shut while the BIST owns it
     - ``+test=gates``
     - SRAM clock gate of column 0 passed 0 of 41034 edges in a BIST, expected at least 40960
   * - column 7's SRAM gate shut while the tile owns it
     - ``+test=gates``
     - SRAM clock gate of column 7 passed 0 of 371 edges in a snapshot, expected at least 301
   * - the BIST controller's gate also opened by its done flag
     - ``+test=gates``
     - clock gate u_bist.u_clock_gate passed 300 of 300 edges in an idle region after a snapshot,
       readouts and a BIST

Run function-5 (commit a9f7de9, ``signoff run signoff/qdc_top.toml --only
lock,design,bench,mutants,coverage --out build/signoff/tests_function -j 4``) passed all five
checks. Run function-6 is the same command with the benches of commit 42719ce on the same RTL, for
comparison. Both drew the 50 mutants of function-3 and top-signoff-1, and the new checks kill none
of them that was not caught before. Mutants 8, 91 and 100 still fall to ``+test=upset``, 1, 94 and
106 to ``+test=gates``, and 101 survives. No drawn mutant lies in the even columns' BIST paths or in
an SRAM gate enable, so the gain is in the checks above and not in the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - function-6 (benches of 42719ce)
     - function-5 (benches of a9f7de9)
   * - top mutants, all / control (bars 26 of 30 / 14 of 20)
     - 30 of 30 / 19 of 20 (own bench alone 28 of 30 / 15 of 20)
     - 30 of 30 / 19 of 20 (own bench alone 28 of 30 / 15 of 20)
   * - top coverage, lines / branches
     - 99.13% / 98.16% (own bench alone 98.7% / 97.4%)
     - 99.13% / 98.16% (own bench alone 98.7% / 97.4%)
   * - ``+test=gates``, simulated time / Verilator on the mutant check's netlist
     - 1 us / 0.21 s
     - 34 us / 3.8 to 4.3 s
   * - ``+test=upset``, simulated time / Verilator on the mutant check's netlist
     - 31 us / 3.1 to 3.7 s
     - 62 us / 7.3 to 9.3 s
   * - wall time of the command
     - 15 min 26 s
     - 17 min 32 s

The cost is the BIST that each run now adds, about 30 us of simulated time. The two extra runs take
at most 13.6 s together in Verilator, and the command took 2 min 6 s longer. The machine was shared
with another sign-off run in both, so the wall times are upper bounds.

Still unchecked are the port, read and fail gates of the SRAM ports and the gates of the BIST and
readout units in these windows, since the specification ties them to "the unit active" without
fixing the cycles. No BIST has its first failure in the checkerboard background, because a stuck
cell always fails first in the solid one, so BIST_FAIL_c[15] is never seen at 1. The clear of the
results is checked only for BISTs started from IDLE. Mutant 101 survives for the reason given above.
