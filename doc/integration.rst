================================
Jaspilite-QDC integration notes
================================

Jaspilite-QDC (``qdc_top``) is placed once in every region of the spatial array, as a 1,440 x 180 um
strip across the middle of the region. Every vertical channel of the region's 8 columns passes
through it. Its north and south edges abut the array's two halves, its east and west edges face the
neighbouring regions, and it takes the chip's core clock at the centre of its south edge. The block
holds 8 hardened tiles (``qdc_tile``), 8 ``fakeram7_2048x39`` SRAMs and the shared logic. These notes
give what the chip needs to place, connect, clock, reset, power and test it. Every port, register and
cycle relation is given in "Jaspilite-QDC interface", and the design in "Jaspilite-QDC
specification".

Release 1.0 is commit 4611f58. Both levels are routed to GDS, and each level's whole sign-off
run ends in SIGNOFF PASS, at the release too: the tile of run tile-route-3 (runs tile-signoff-4 and
release-1.0) and the top of run top-route-19 (runs top-signoff-4 and release-1.0). The top now stands
as run top-route-29, top-route-19 with the register port's mend and the SRAM's check margins applied
on its routed database, and its whole sign-off run ends in SIGNOFF PASS too (run top-signoff-29c,
after the tile's run tile-signoff-6 on the same build). The block is **not ready for hand-off**, for the open items of that
section. The top's sign-off times the tiles by views that carry no derates on their checks. Timed
flat across both levels, the final layouts miss setup by 45.9 ps at SS and meet hold, as listed in
section `Status and open items`_. Figures that rest on the SRAM's typical-only model are estimates and are marked so
(section `SRAM model`_). Every figure below names the run that produced it. The runs are listed in
the table of runs, and the sign-off lines are in the record "Sign-off excerpts".

Outline and placement
=====================

The outline is 8 column pitches of the array wide and one pitch tall, with P = 180 um. Column c owns
x = cP to (c + 1)P on both long edges. Each column holds its tile at x = cP + 4.848 um, from y = 63.95
to 116.06 um, and its upright SRAM at x = cP + 154.848 um, from y = 6.72 to 173.32 um. A 5 um port
strip runs along each long edge, and it holds the top's port buffers.

The block contains ASAP7 cells and macros whose gates all run one way, so it may be placed R0, R180,
MX or MY and never rotated by 90 degrees. The pin positions below are given at R0. Signals are routed
on M1 to M7 inside the block, and M8 and M9 carry its supply mesh.

Pins
====

Pin map
-------

The channel and snapshot ports of a column stand straight above or below the matching tile pins, so
each wire inside the block is one vertical run across a band. The north and south ports of a lane
stand at the same x, so the array's columns can run straight through the strip.

.. list-table::
   :header-rows: 1

   * - edge
     - column or place
     - ports
     - in
     - out
     - count
     - layer and position
   * - north
     - each column c, over tile c, x = cP + 4.848 to cP + 144.848 um
     - lanes 0 to 7, then the snapshot port
     - 361
     - 297
     - 658 a column, 5,264 on the edge
     - M5, or M7 where a supply strap of the top takes the M5 track
   * - south
     - each column c, under tile c, same x range
     - lanes 0 to 7, the snapshot port, then tile c's 5 ``scan_in`` and 5 ``scan_out``
     - 366
     - 302
     - 668 a column, 5,344 on the edge
     - as north
   * - south
     - between SRAM 3 and tile 4, at the boundary of columns 3 and 4
     - ``core_clk`` at x = 720 um, ``core_rst_n`` at x = 721 um
     - 2
     - 0
     - 2
     - M5
   * - west
     - x = 0, y = 7.13 to 24.22 um
     - ``reg_clk``, ``reg_rst_n``, the register port, ``w_term_in``, ``w_term_out``, ``scan_en``,
       ``scan_in[43:40]``, ``scan_out[43:40]``, in that order from the south
     - 51
     - 39
     - 90
     - M4, every fourth track (0.192 um)
   * - east
     - x = 1,440 um, y = 1.00 to 4.65 um, below SRAM 7
     - ``e_term_in``, ``e_term_out``, ``e_dma_ready``, ``e_dma_valid``, ``e_dma_last``,
       ``e_dma_data``, in that order from the south
     - 3
     - 36
     - 39
     - M4, every second track (0.096 um)
   * - all
     -
     -
     - 5,872
     - 4,867
     - 10,739
     -

Within a column the ports run west to east in lane order, lanes 0 to 3 southbound and lanes 4 to 7
northbound, each lane as valid, 8 side bits, 64 data bits and credit (74 ports), and then the snapshot
port (valid, 64 data bits, ready). The south edge adds the tile's scan ports east of the snapshot
port. SRAM 7 covers the east edge from y = 6.72 to 173.32 um, so the east ports stand below it.

Each top bus is the tile buses concatenated by column, so column c carries the following bits on both
long edges ("Jaspilite-QDC interface", section "Conventions").

.. list-table::
   :header-rows: 1

   * - ports
     - bits of column c
   * - ``*_sb_valid``, ``*_nb_valid``, ``*_sb_credit``, ``*_nb_credit``
     - ``[4c +: 4]``
   * - ``*_sb_side``, ``*_nb_side``
     - ``[32c +: 32]``
   * - ``*_sb_data``, ``*_nb_data``
     - ``[256c +: 256]``
   * - ``n_snap_valid``, ``n_snap_ready``, ``s_snap_valid``, ``s_snap_ready``
     - ``[c]``
   * - ``n_snap_data``, ``s_snap_data``
     - ``[64c +: 64]``
   * - ``scan_in``, ``scan_out`` (south edge only)
     - ``[5c +: 5]``

Port buffers
------------

Every port that switches has a buffer in the top, a ``BUFx6f`` on each input and a ``BUFx4`` on each
output. The buffers of the north and south ports stand in the port strip of their edge, and those of
the east ports join the south strip beside them. The block's timing assumes a ``BUFx4_ASAP7_75t_R``
driving each input and a load of 5 fF on each output.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty, setup and hold
     - domain
   * - ``core_clk``
     - south edge, x = 720 um
     - 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C
     - 22 ps, 8 ps
     - tiles, SRAMs and all top logic except the register port
   * - ``reg_clk``
     - west edge, first pin at y = 7.13 um
     - 5.0 ns, asynchronous to ``core_clk``
     - 22 ps, 8 ps
     - register port and its register file

The two clocks need no phase relation. Their crossings inside the block pass synchronizers and a
four-phase handshake, with the wire and logic delay held to one ``core_clk`` period.

Clock distribution
------------------

``core_clk`` enters at the centre of the south edge. A balanced binary tree runs along the rows under
the SRAMs, with branch buffers at the centre, the quarter points and the eighth points, to a leaf
buffer below each tile's clock pin at x = cP + 74.652 um on the tile's south edge. The tile adds its
own gated tree. The top's registers are clocked by a second tree from the same pin, whose root delay
aims their mean arrival at that of the tiles' registers, the mean at the tile clock pins plus the
tile's own latency from its slow view (327.0 ps, run tile-route-3). The SRAM clock pins are fed
through a clock gate each and are not part of that aim.

On the final layout (run top-route-29, whose clock tree is top-route-19's) the routed alignment stops short of the aim. The top's
registers run 29 ps before the tiles' registers at SS and 26 ps at FF, and the tile clock pins spread
over 23.5 ps at SS, more than the 20 ps that the tile's budget allows for them.

Insertion delay and the latency the chip must meet
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - measure
     - corner
     - value
     - run and source
   * - ``core_clk`` pin to the 8 tile clock pins
     - SS
     - 499.2 to 522.7 ps (mean 505.9 ps, spread 23.5 ps)
     - top-route-29, clock report on extracted wires
   * - ``core_clk`` pin to the 8 tile clock pins
     - FF
     - 304.5 to 327.0 ps (mean 313.0 ps, spread 22.5 ps)
     - top-route-29, clock report on extracted wires
   * - tile clock pin to the tile's registers, mean (least to most)
     - SS
     - 327.0 ps (318.6 to 333.9 ps)
     - tile-route-3, clock report on extracted wires
   * - tile clock pin to the tile's registers, mean (least to most)
     - TT
     - 231.3 ps (222.6 to 236.7 ps)
     - tile-route-3, clock report on extracted wires
   * - tile clock pin to the tile's registers, mean (least to most)
     - FF
     - 177.3 ps (164.5 to 183.5 ps)
     - tile-route-3, clock report on extracted wires
   * - the tile's port registers, farthest from the mean of all its registers
     - SS / TT / FF
     - 8.4 / 8.7 / 12.9 ps
     - tile-route-3, clock report on extracted wires
   * - tile clock latency, skew and port-register skew, sign-off
     - SS for the latency, the worst corner for each skew
     - 325.0 ps, 19.9 ps, 13.4 ps (at FF)
     - tile-route-3, whole sign-off run tile-signoff-4
   * - ``core_clk`` pin to all 3,769 clock pins of registers and macros, mean
     - SS
     - 803.7 ps
     - top-route-29, clock report on extracted wires
   * - ``core_clk`` pin to all 3,769 clock pins of registers and macros, mean
     - FF
     - 464.4 ps
     - top-route-29, clock report on extracted wires
   * - the top's registers against the tiles' registers (mean of all, against tile pins plus tile
       latency)
     - SS / FF
     - 29 ps early (803.7 against 505.9 + 327.0 ps) / 26 ps early (464.4 against 313.0 + 177.3 ps)
     - top-route-29 and tile-route-3, clock reports
   * - ``core_clk`` pin to the 8 SRAM clock pins
     - SS
     - 832.6 to 953.1 ps (mean 883.5 ps)
     - top-route-29, clock report on extracted wires
   * - ``core_clk`` pin to the 8 SRAM clock pins
     - FF
     - 479.3 to 541.6 ps (mean 508.3 ps)
     - top-route-29, clock report on extracted wires
   * - sign-off's mean clock arrival (clock latency)
     - SS / FF
     - 804.0 / 464.6 ps (590.1 ps at TT)
     - top-route-29, whole sign-off run top-signoff-29c
   * - the top's port registers, farthest from their mean
     - SS / TT / FF
     - 27.7 / 18.0 / 15.3 ps, within the limit of 37.0 ps
     - top-route-29, whole sign-off run top-signoff-29c
   * - clock-pin slew, worst
     - TT
     - 49.1 ps, within the limit of 60 ps
     - top-route-29, whole sign-off run top-signoff-29c

The clock report gives each latency midway between the early and late clock paths, and its mean of
all registers counts every clock pin of a register or macro, the 8 tile and 8 SRAM clock pins among
them. No figure is recorded for the ``reg_clk`` tree beyond its port-register skew (5.7 ps at SS, run
top-signoff-29c).

The port budgets count from the clock arrival at the block's reference register (section `Port
budgets`_), so the array's registers that face the block must be clocked at that arrival. The chip's
tree must therefore deliver ``core_clk`` to the block's pin earlier than to those registers by the
block's insertion delay, about 804 ps at SS and 464 ps at FF (run top-route-29, mean of all
registers in the clock report). The minimum port delays are 0, so any skew between the array's
registers and the reference register comes out of the array's side, from its share of the period
for setup and from its own hold margin.

Port budgets
============

Every budget is an input or output delay counted from the mean clock arrival at the top's own
registers. The tiles and SRAMs are macros and are not counted in that mean. The constraints stand for
the mean by one reference register, chosen on each layout as the top register whose clock arrival,
midway between its early and late paths, lies nearest the mean at the corner timed. Setup counts
from that register's late arrival and hold from its early one, for inputs and outputs alike. In the
sign-off of run top-route-19 (run top-signoff-3, on the same layout, the constraints as its timer read them) the
reference register of ``core_clk`` is ``g_column[6].u_sram_port.read_data[25]`` at SS and
``g_column[2].u_sram_port.check_element_result[2]`` at FF, and that of ``reg_clk`` is
``u_reg_port.beats_north[5]`` at SS and ``u_reg_port.request_payload[11]`` at FF. Before the clock
tree exists the budgets count from the ideal edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum delay outside
     - left inside the block
     - minimum delay
   * - north and south channel and snapshot ports
     - ``core_clk``
     - 300 ps
     - 418.7 ps
     - 0
   * - ``e_term_*``, ``w_term_*``
     - ``core_clk``
     - 400 ps
     - 318.7 ps
     - 0
   * - ``e_dma_*``
     - ``core_clk``
     - 370 ps
     - 348.7 ps
     - 0
   * - ``w_reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 2,478 ps
     - 0
   * - ``scan_en``, ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``core_clk``
     - 40% of the period (296.3 ps in functional timing, 4 ns in shift)
     - 60% less the uncertainty
     - 0
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``reg_clk``
     - 40% of the period (2 ns in functional timing, 4 ns in shift)
     - 60% less the uncertainty
     - 0

The functional budgets stay in force in shift mode, at the slower clock. Timing uses 5% on-chip
variation on cells and nets, early and late, and 10% on the SRAM's own delays (section `SRAM model`_).
The resets are asynchronous inputs. Inside the block only their wire to the first synchronizer stage
is bounded, to 740.7 ps, with no hold check.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted without a clock. Each passes a
two-flop synchronizer in its own domain and a pipelined reset tree. The minimum lengths are counted in
clock cycles, so both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the nominal clocks
   * - ``core_rst_n``
     - 36 ``core_clk`` cycles, and 4 ``reg_clk`` cycles plus 4 ``core_clk`` cycles, whichever is longer
     - 36 ``core_clk`` cycles, 26.7 ns
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - 40 ns

The derivation is in "Jaspilite-QDC specification", section "Minimum reset lengths".

Release
-------

Cycle 0 is the cycle that starts at the first rising clock edge with the reset pin high. Each release
may come one cycle later if the synchronizer resolves the rising edge late.

.. list-table::
   :header-rows: 1

   * - after
     - released
     - first use
   * - ``core_rst_n`` rises
     - top core logic in ``core_clk`` cycle 3, tiles in cycle 4
     - The array's senders and receivers, reset by the same reset, send no flit and return no credit
       before cycle 5.
   * - ``core_rst_n`` rises
     - the register port sees the core out of reset 2 or 3 ``reg_clk`` cycles after ``core_clk``
       cycle 3
     - A core-domain access goes through in the next ``reg_clk`` cycle. Until then it waits
       unacknowledged.
   * - ``reg_rst_n`` rises
     - register port in ``reg_clk`` cycle 2
     - An access presented in cycle 2 is taken.

A chip reset therefore holds both pins low with both clocks running for the minimum lengths, releases
them, and starts the array's channel ends no earlier than ``core_clk`` cycle 5. The array's senders
and receivers must be reset by the same core reset, because the block returns no credit for a flit
sent before its release. A core-domain access waits, unacknowledged, while the core is in reset. Either
reset may also be applied alone, and what each port does then is given in "Jaspilite-QDC interface",
section "Resets at the ports".

Register port
=============

Software reaches the block through the register port on the west edge, on ``reg_clk``, with word
addresses of 8 bits, 32-bit data and a four-phase request and acknowledge. The host holds a request
until its acknowledge, which takes up to 8 ``reg_clk`` cycles for a core-domain register at the
nominal clocks. The handshake,
the registers and their fields are given in "Jaspilite-QDC interface", section "Register port", and
the outcome of every command in every sequencer state in "Jaspilite-QDC specification", section
"Epoch sequencer".

Array obligations
=================

The array's senders and receivers keep the following rules on every one of the 64 channels.

- A sender starts with D = 12 credits after reset, spends one for every flit and sends only while it
  holds a credit. Each credit pulse on the block's credit output frees one buffer entry. The upstream
  loop is the block's 3 cycles plus the sender's, so the channel runs at one flit per cycle while the
  sender puts a flit on the pins within 9 cycles of the credit (the testbench's sender takes 5, an
  8-cycle loop with 4 entries to spare).
- A receiver has at least RX_DEPTH = 10 entries and returns exactly one credit pulse for every flit it
  was sent, at most one pulse per cycle. The block counts a pulse in cycle c in the send decision of
  cycle c, so it can pay for a flit on the block's output pins in cycle c+1. With the testbench's
  receiver, which returns the credit 7 cycles after the flit, the downstream loop is 8 cycles and leaves
  2 of the 10 credits to spare.
- During a drain a receiver frees every entry up to and including the BARRIER token without waiting
  for a credit on any channel through this block. A receiver that waits (for example a processing
  element that turns southbound traffic around onto a northbound lane) stops the drain, which then ends
  in the drain-timeout error (STATUS bit 9) and never as drained.
- A processing element that has received the BARRIER token sends no new flit into the block until it
  has received the RESUME token.
- A receiver takes the BARRIER token (side 8'hFF, data 0) and the RESUME token (side 8'hFE, data 0)
  like any flit and returns their credits. After a RESUME that abandons an epoch it may hold the tokens
  of two epochs at once.
- The array never sends side code 8'hFF or 8'hFE. The block forwards such a flit unchanged, and the
  receiver beyond would take it for a token.
- A snapshot port delivers the beat count programmed in SNAP_BEATS, and the DMA port takes every word
  of a readout. Otherwise the sequencer stays in SNAPSHOT or READOUT until a core reset. A receiver
  with no free entry for the RESUME token holds the sequencer in RESUME until it frees one or the core
  is reset.

Termination links
=================

Neighbouring regions are joined edge to edge. The ``e_term_out`` of one region drives ``w_term_in``
of the region to its east, and that region's ``w_term_out`` drives ``e_term_in``. Both ends are
registered. Software gives each epoch a parity with COMMAND[8], opposite for consecutive epochs and
the same in every region for the same epoch. Bit p of each link carries the cumulative drained
flag of the epoch with parity p toward the neighbour, and the other bit is 0. The end regions of the
chip tie their outer ``e_term_in`` or ``w_term_in`` to 2'b11, which serves either parity.

The drained flag reaches both edges exactly 6 cycles after the last credit pulse that drains the
region, which is the bound of the requirements. A cumulative output follows a change of the far input
within 5 cycles, and the region is terminated at most 4 cycles after the later of its two inputs.

Scan
====

The block has 44 full-scan chains, stitched in the layout. The RTL ties ``scan_out`` to 0, so a chip
simulation of the RTL shows no chain.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - pins
     - flip-flops a chain
     - run
   * - ``[5c +: 5]``
     - tile c's chains 0 to 4
     - ``core_clk``
     - south edge, column c
     - 1,814 to 1,815
     - check-netlists on tile-route-3
   * - ``[42:40]``
     - the top's chains
     - ``core_clk``
     - west edge
     - 1,251 each
     - check-netlists on top-route-29
   * - ``[43]``
     - the top's chain
     - ``reg_clk``
     - west edge
     - 172
     - check-netlists on top-route-29

All 76,517 scan flip-flops of the block shifted through their 44 chains in simulation of the final
netlists, and all 9,074 of the tile's through its 5 chains (check-netlists on top-route-29 with
tile-route-3). Shift runs at 100 MHz (10 ns) on both clocks with
``scan_en`` at 1, which opens every clock gate through its test enable, and only the chains are timed.
Capture runs at speed and is covered by the functional timing. ``scan_en`` must be 0 in functional
operation.

Supply and bumps
================

The supply nets are VDD and VSS. The block is fed by bumps on its M9 straps, and the tiles and SRAMs
take their supply from the top's grid.

.. list-table::
   :header-rows: 1

   * - layer
     - grid
   * - M1, M2
     - rails on every row, 18 nm
   * - M5
     - pairs every 9 um (0.12 um straps), cut away over the macros, with a pair in every channel beside
       an SRAM
   * - M6
     - pairs every 5.4 um (0.288 um straps) in the bands and channels
   * - M7
     - straps every 9 um per net (0.544 um) over the whole outline, and a second pair over each tile,
       2.25 um from the top's strap of the same net
   * - M8, M9
     - mesh of 2 um straps (the widest the layers allow), every 6 um per net, VDD and VSS 3 um apart
   * - over each SRAM
     - M5 straps every 2.16 um across the macro's M4 supply pins, carried by M6 to M7
   * - tile supply pins
     - M6 straps of the tile, met by an M7 strap of their net within 3.4 um

The bumps stand on a 50 um checkerboard over the outline, VDD and VSS alternating. The outline holds
28 x 3 = 84 bumps, 42 for each net, centred on it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump centres
     - x = 45 + 50i um (i = 0 to 27), y = 40, 90 and 140 um
   * - net
     - VDD where i plus the row index (0 to 2 from the south) is even, VSS where it is odd, VDD at
       (45, 40) um
   * - pad
     - 16 um, over two or three M9 straps of its net
   * - model in the IR check
     - each pad as points 4 um apart along each strap under it, over the pad's height (y - 6, y - 2,
       y + 2 and y + 6 um), 452 points for VDD and 444 for VSS

The sign-off configuration of the top lists these points for each net under ``[power]``, and
``flow/top/bump_sources.tcl`` writes them from the floorplan. A chip bump plan with another pitch or
pad needs that list written again and the IR check rerun.

Power
=====

Workloads
---------

Power is standard-cell power at TT of the whole block (the top and its 8 tiles), with extracted
parasitics and each workload's activity from the testbench, SRAMs excluded. Full load has every
channel busy with random data, partial load 4 of 8 channels busy in every tile (2 each way), and idle
no flit and no snapshot with the clocks running.

.. list-table::
   :header-rows: 1

   * - workload
     - block (mW)
     - top (mW)
     - tiles (mW)
     - hottest tile (mW)
     - of full load
     - limit
     - run
   * - idle
     - 5.153
     - 3.036
     - 2.116
     - 0.265 (column 5)
     - 3.2%
     - 14%
     - power-29b, on top-route-29 with tile-route-3
   * - partial load
     - 85.893
     - 9.836
     - 76.057
     - 9.527 (column 7)
     - 53.8%
     - 60%
     - power-29b
   * - full load
     - 159.505
     - 16.931
     - 142.574
     - 17.851 (column 7)
     - 100%
     -
     - power-29b

Full load splits into a fixed part of 3.2% (idle, budget 8%) and a busy-shared part of 4.5% (budget
12%), 7.7% in all against 20%, and the rest scales with the busy channels (same run). Both levels'
parasitics come from OpenROAD's extraction, as the layout's and the sign-off's do; the layout tool's
extraction of the same layouts gave 162.1 mW at full load and ratios within 0.1 point of these
(run netlists-29). Every SRAM's
enable stayed low in all 3,089 idle and 2,298 partial-load cycles, and was high in 3,598 cycles of a
snapshot run, which serves as a control (sram-enable on the same netlists).

The SRAMs add an estimated 0.1 mW each while disabled and 3 mW each while enabled (estimates, section
`SRAM model`_). The IR workload was chosen on earlier layouts, where with them the full load was
164.7 mW and a snapshot of all 8 columns 56.9 mW (estimates, ir-case on top-route-6 with
tile-route-2). The ir-case comparison was not run again on the final layouts. Their full load,
159.5 mW without the SRAMs, is still nearly three times that snapshot and stays the IR workload.

Static IR drop
--------------

The static drop is budgeted at 2.4% at the workload's own power, 1.8% for the top from the bumps to
the tile supply pins and 0.6% inside the tile.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - worst place
     - run
   * - tile
     - 0.23% (1.64 mV)
     - 0.23% (1.64 mV)
     - 0.6%
     - near the north edge, at (13.1, 48.3) um (VDD) and (49.8, 48.6) um (VSS)
     - tile-route-3, whole sign-off run tile-signoff-4, at the tile bench's 17.2 mW
   * - top
     - 1.55% (10.9 mV)
     - 1.62% (11.4 mV)
     - 1.8%
     - at tiles 1 (VDD) and 4 (VSS), where the check draws each tile's power from the tile's
       own sign-off
     - top-route-29, whole sign-off run top-signoff-29c, 155.6 mW in all
       (estimate)

With the M8 and M9 mesh at 1.6 um every 10 um the top dropped 2.44% and 2.49% (run top-route-14).
The top's earlier figures (2.05% and 1.21% on top-route-6, 0.50% and 0.46% on the trial
top-route-7) were taken with the tiles at 0 W: the check takes a tile's power from the tile's own
sign-off output in the build, which those build folders did not hold.

The maps show the drop of each net as a share of its level's limit, from blue at 0 to red at the
limit, and magenta above it. They were drawn by ``make ir-maps`` from the sign-off runs top-signoff-29c
(the top) and tile-signoff-6 (the tile).

.. image:: images/ir/qdc_top_VDD.png
   :width: 100%
   :alt: static drop on VDD of the routed top, run top-route-29

.. image:: images/ir/qdc_top_VSS.png
   :width: 100%
   :alt: static drop on VSS of the routed top, run top-route-29

.. image:: images/ir/qdc_tile_VDD.png
   :width: 60%
   :alt: static drop on VDD of the routed tile, run tile-route-3

.. image:: images/ir/qdc_tile_VSS.png
   :width: 60%
   :alt: static drop on VSS of the routed tile, run tile-route-3

Hand-off views
==============

The hand-off views of each level are written from its routed database by ``make views`` into
``build/views/qdc_tile`` and ``build/views/qdc_top`` (``views-qdc_tile`` and ``views-qdc_top`` build
one level). The layout flow is not run again. The views of the final layouts were written from the
routed tile of run tile-route-3 and the routed top of run top-route-29 (run views-29). Every file is named after its level (``LEVEL`` below), and the corners are slow (SS),
typical (TT) and fast (FF).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout (GDS)
     - ``LEVEL.gds``
     - the level's merged GDS with the kit's cells, and at the top with the tile's GDS. The SRAM has no
       drawn view in the kit and stays an empty cell.
   * - abstract (LEF)
     - ``LEVEL.lef``
     - the routed level as a block, 140 x 52.11 um for the tile and 1,440 x 180 um for the top, with
       every signal pin clear of obstruction by its layer's spacing (see `Status and open items`_).
   * - timing (Liberty)
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one corner written in each session, with extracted wires and the built clock tree, from
       constraints that hold the clocks alone, so no driving cell, load, derate or uncertainty is
       counted into the arcs. ``scan_en`` is left free, so the views also carry the shift arcs. The top
       is timed through the tile's view of the same corner.
   * - netlist (Verilog)
     - ``LEVEL.v``
     - the routed netlist without filler, decap and tap cells. The top's instantiates ``qdc_tile``
       and ``fakeram7_2048x39``.
   * - parasitics (SPEF)
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the layout's own extraction of the routed database. The platform has one set of extraction
       rules, so the three files hold the same extraction under each corner's name.
   * - constraints (SDC)
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints as a session with the routed database and its parasitics reads them,
       written out in plain SDC. The port budgets name the register that stands for the mean clock
       arrival (``-reference_pin``), so these files time the netlist view and not the Liberty. The
       clock ports have no driving cell, and the other inputs keep ``BUFx4_ASAP7_75t_R`` without a
       library name, so that the file serves at every corner.

``make check-views`` compares each level's Liberty views with its routed database, port by port at
every corner, and allows 2 ps. On the views of run views-29 (the layouts of tile-route-3 and
top-route-29) the tile's agree with its layout within 1.9 ps at every corner and the top's within
1.0 ps. The top's SPEF of each corner is the extraction of its final DEF in a session of its own,
as sign-off extracts it, and the top's Liberty views are written from the same file; the earlier views
of run views-19 took a second extraction for the SPEF and differed from the layout by up to 76 ps
(``runs/views.rst``).

The tile's views carry no derates on their setup and hold checks, since they are written from
constraints that hold the clocks alone. The 5% derates of the tile's own clock tree and input logic
are therefore missing from every check that the top times through them. Written again with the
tile's derates as a trial (run views-derate-1), the slow view's setup checks grew by 26.8 and
27.8 ps on average (rise and fall, 82.3 ps at most), its hold checks by 27.4 and 28.3 ps, and its
delay arcs not at all (record "Flat timing across the levels").

The SDC views were checked on the views of tile-route-2 and top-route-6, where they give the layout's
own slack once the clock ports' driving cell is put back. Both checks are recorded in the run record
"Hand-off views".

The SRAMs stand upright at R0 and are read through the kit's own ``fakeram7_2048x39`` abstract. The
top is built on the tile's abstract as the tile's flow writes it (``build/qdc_tile/qdc_tile.lef``),
and the hand-off copy differs from it only at the edge band (section `Status and open items`_).

SRAM model
==========

``fakeram7_2048x39`` is the kit's abstract SRAM. It has a LEF, which the layout reads unchanged, and a
timing view at the typical corner only, and it has no drawn layout. Every figure that rests on it is
an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - why it is an estimate
   * - SRAM read, setup and hold
     - 218, 50 and 50 ps in the typical view, 240, 55 and 55 ps with a 10% derate
     - the typical view stands in at SS and FF, with twice the kit cells' margin
   * - the top's timing at SS and FF, and flat timing
     - every path that starts or ends at an SRAM
     - as above. The flat hold miss at FF listed in section `Status and open items`_ ends at an SRAM
       address pin.
   * - the top's Liberty views at SS and FF
     - arcs through the SRAMs
     - as above
   * - SRAM power
     - 0.1 mW disabled, 3 mW enabled, each
     - assumed, the typical view lists 0.129 mW of leakage
   * - IR workload and the top's static drop
     - 164.7 mW (ir-case on top-route-6), 1.55% and 1.62% (top-route-19)
     - the workload includes 0.8 mW of assumed SRAM power, and sign-off counts an SRAM's power only as
       far as its typical view states it
   * - snapshot power
     - 56.9 mW (ir-case on top-route-6 with tile-route-2)
     - includes 24 mW of SRAM power

The block's GDS holds no SRAM geometry, so the DRC and LVS checks of the top treat each SRAM as a black
box. A drawn SRAM must take its place in the chip, and the timing, power and drop figures above must
then be taken again with that SRAM's own views.

Status and open items
=====================

The whole sign-off run of the top ends in SIGNOFF PASS on top-route-29, which is top-route-19 with
the register port's mend and the SRAM's check margins (run top-signoff-29c, after the tile's whole
run tile-signoff-6 on the same build, which ``levels`` needs), as it did on top-route-19 (run
top-signoff-4, and release-1.0). The open items and their figures are kept in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - flat timing across both levels, setup at SS, ``func``
     - -45.9 ps, TNS -37.6 ns, from the input ports into the tiles' registers: the credit and
       snapshot valid inputs at 2,279 of the 2,307 failing ends, and a few ``scan_in``, snapshot data,
       termination, channel and ``e_dma_ready`` inputs; hold met at every corner and mode (+0.8 ps at
       the least)
     - 0
     - flat-29b, on top-route-29 with tile-route-3, in OpenSTA, both levels extracted in OpenROAD
   * - the tile's views, derates on their checks
     - none. Timed with views that carry the tile's derates, top-route-19, the base of top-route-29,
       misses setup by 22.2 ps at SS and hold by 14.4 ps at SS and 12.5 ps at FF (layout timer on the
       sign-off extraction).
     - the tile's 5% derates
     - views-derate-1, a trial outside the flow
   * - spread of the tile clock pins
     - 23.5 ps at SS, 22.5 ps at FF (3.9 to 8.5 ps on the trial tops top-route-22 to -27, which
       miss setup)
     - 20 ps, the tile's budget
     - top-route-29, clock report

The flat misses come from the window of a channel input, which the top's hierarchical sign-off sees
only in part (record "Flat timing across the levels"). Within one period it must hold the 300 ps
external window, the derates on the clock paths of the reference register and of the capturing tile
register, which share only the trunk's root, and the tile's own setup and hold checks at the pin. The
tiles' views carry no derates on their checks, so the top's sign-off of top-route-29 is optimistic at
the tile pins. On the credit and snapshot valid inputs, whose paths into the tile are both short and
long, the window leaves no room. Seven attempts missed: the top's registers aligned at SS with derated
views (top-route-20), a trunk-like run ahead of the top's register tree (top-route-21), a -60 ps hold
budget on the tile's channel inputs (tile-route-4), a -40 ps hold budget on the credit and valid inputs
alone (tile-route-5), next states computed for each value of those pins (tile-route-6), more
external delay on them (tile-route-7) and trunk nets at twice the width (top-route-26), which the
router routed at the default width. The same inputs decide the top's own closure, and four tops
built after the release missed setup on them by 9.2 to 75.8 ps. A chip that instances this block
must allow for the inputs into the tiles needing their data up to 45.9 ps earlier at SS than their
300 ps budget allows, until the trunk and the tile's tree are shortened, the trunk is shared with the
top's registers, or the tile's credit and valid inputs are restructured. The flat analysis runs in
OpenSTA, since the layout tool reads output delays that name a reference register from its early
arrival. In the layout tool the release's flat run read 25.5 ps of hold missed at two output ports,
which OpenSTA meets.

The top's abstract (LEF) in the hand-off views is the layout tool's own, opened at each signal pin.
As written by the tool, 10,733 of its 10,739 signal pins lie under an obstruction of their own layer.
The abstract step now removes the obstruction from the die edge to 0.2 um inward of each pin and
0.048 um beside it, less the metal of every other net, and all 10,739 pins are clear of their layer's
obstruction by its spacing (run views-21). The tile's hand-off abstract cuts, at the inner line of
its M5 band along the long edges, the obstruction rectangles that reach into the band from inside,
which left 82 north pins 0.005 um from an obstruction. All 1,450 of its signal pins are now clear
(run views-22). No chip-level route to either abstract has been tried, and the pins' end-of-line
spacing is not checked.

The following checks pass, each on the layout named.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - tile, whole sign-off
     - SIGNOFF PASS, setup +10.1 ps at SS, hold +6.4 ps at FF (+14.3 ps at SS), utilization 73.0%
       (25,261 placed cells, 4,999 um2 of cells in a 7,295 um2 die), 0 router violations
     - tile-route-3, whole sign-off run tile-signoff-4
   * - tile, DRC
     - pass, on 36 of the die's 84 windows
     - tile-route-3, whole sign-off run tile-signoff-4
   * - top, layout timing on extracted wires
     - setup +3.3 ps at SS, hold +7.6 ps at SS and +2.0 ps at FF, 0 router violations, design area
       90,155 um2 (35%), 31,619 cells (no SLVT)
     - top-route-29
   * - top, sign-off slack
     - 36 of 36 items pass. Setup +2.7 / +98.6 / +149.0 ps at SS / TT / FF in ``func`` (worst
       ``n_nb_credit[13]`` into tile 3), +519.0 ps at SS in ``shift``; hold +6.9 / +6.2 / +1.7 ps in
       both modes. Into the SRAMs, at their 55 ps setup and hold times: setup +75.5 ps at SS, hold
       +2.2 ps at FF.
     - top-route-29, whole sign-off run top-signoff-29c
   * - top, lock, size, structure, design, equivalence, RTL equivalence, bench, coverage, gate-level
       simulation, crossings, LVS, grid, placement, macros, power, mutants, parasitics, electrical
       and corners, ir, clocks, exceptions, constrained, sdc, routing, levels and goals
     - pass
     - top-route-29, whole sign-off run top-signoff-29c, after tile-signoff-6
   * - both levels, netlist checks
     - scan (section `Scan`_), four-state reset with 0 unknown bits on 11 tile and 12 top control
       outputs, memory BIST on the final netlist (clean run passes, a stuck-at-0 at column 5, address
       700, bit 18 caught), equivalence of both netlists to the RTL with ``scan_en`` held at 0, SLVT
       0% at both levels (LVT 13.4% of the tile's 25,261 cells and 0.1% of the top's 31,619)
     - check-netlists on top-route-29 with tile-route-3
   * - top, DRC
     - pass, on 519 of the die's 2,592 windows
     - top-route-29, whole sign-off run top-signoff-29c
   * - Liberty views of both levels against their layouts (``make check-views``)
     - tile within 1.9 ps, top within 1.0 ps, at SS, TT and FF (limit 2 ps)
     - views-29, on tile-route-3 and top-route-29

Scan capture is not simulated, and the netlist simulations run without cell delays.
