===========================
Jaspilite-QDC specification
===========================

Jaspilite-QDC is the quiesce and drain controller for one region of the spatial array. It is a strip
across the middle of the region, and every vertical channel of the region's 8 columns passes through it
between the array's north and south halves. In normal operation it is a credit-managed buffer on each
channel. On an epoch command it puts a barrier token into every channel, waits until the region is
drained, freezes the channels, and writes a snapshot of each column into that column's SRAM. Software
reads a snapshot out through the DMA port and tests the SRAMs with a March C- BIST, both started from the
register port.

The requirements are those of the document "Jaspilite-QDC requirements". Every port, register and
pin-level cycle relation is given in "Jaspilite-QDC interface". The March C- algorithm and the MISR
follow the VLSI Testing lecture on built-in self-test (Agrawal and Bushnell, lecture 14, sections
"Multiple-Input Signature Register (MISR)" and "Memory BIST").

Levels and units
================

The block has two levels. The tile is hardened once and placed 8 times as a macro, one per column, all
in orientation R0. The top holds the 8 SRAMs, the shared logic and the port buffers.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - cells (estimate)
     - cells synthesized
     - cell limit of the size check
   * - tile
     - ``qdc_tile``
     - 8 times
     - 36,000
     - 17,791 at D = 12
     - 72,000, so synthesis may give up to 108,000
   * - top
     - ``qdc_top``
     - once
     - 25,000 of its own, with 8 tiles and 8 SRAMs
     - 11,396 of its own
     - 50,000, so synthesis may give up to 75,000

The limits are twice the estimates on purpose. The estimates put the block at about 313,000 cells
(8 x 36,000 + 25,000) and 8 SRAMs. Synthesis gives about 154,000 (8 x 17,791 + 11,396), because the
design needs less logic around each buffer entry than the estimate assumed (record "Tile buffer depth
sizing"). The counts are those of the synthesis runs of the frozen RTL (section `RTL freeze`_).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - function
   * - channel
     - ``qdc_channel``
     - tile, 8 copies
     - input register, D-entry buffer with a write clock gate per entry, read multiplexer, output
       register, downstream credit counter, withheld-credit counter, barrier count, BARRIER and RESUME
       tokens
   * - epoch control
     - ``qdc_tile_epoch``
     - tile
     - command register, barrier and resume to the channels, the tile's drained and tokens-due flags,
       late flag
   * - snapshot writer
     - ``qdc_snapshot_writer``, ``qdc_secded_enc``, ``qdc_misr``
     - tile
     - reads the frozen entries and the two snapshot ports, encodes each word and drives the column's
       SRAM write port at one word per cycle
   * - tile clocks
     - ``qdc_tile_clocks``
     - tile
     - root gate, channel gates, their enable registers and the tile's reset stage
   * - epoch sequencer
     - ``qdc_sequencer``
     - top
     - the only control-heavy unit, with the states of section `Epoch sequencer`_
   * - command fanout
     - ``qdc_cmd_fanout``
     - top, one for each half of the strip
     - one repeater register for each tile, for the broadcast to the tiles
   * - repeaters
     - ``qdc_relay``
     - top, in the SRAM ports of columns 1 to 6, and one for each half
     - registers on every path that crosses the strip, and the group registers of the tiles' flags
   * - termination detector
     - ``qdc_term_detect``
     - top
     - region drained flag, the two termination links by epoch parity, latched terminated flag
   * - SRAM port
     - ``qdc_sram_port``
     - top, 8 copies
     - SRAM wrapper, owner selection, SRAM clock gate, BIST compare and fail capture, readout stage
   * - BIST controller
     - ``qdc_bist``
     - top
     - March C- on all 8 SRAMs in parallel
   * - readout
     - ``qdc_readout``, ``qdc_secded_dec``
     - top
     - reads one column's snapshot, corrects single errors and streams words to the DMA port
   * - register port
     - ``qdc_reg_port``
     - top
     - register file on reg_clk and the crossing to core_clk
   * - resets
     - ``qdc_reset``
     - top
     - synchronizer and pipelined reset tree for each domain

SRAMs, clock gates and synchronizers stand behind the wrappers ``qdc_sram`` (``fakeram7_2048x39``),
``qdc_clock_gate`` (``ICGx1_ASAP7_75t_R``) and ``qdc_sync`` (two flip-flops, reset value 0). No other
module names a kit cell.

The sizes and codes are held in the package ``qdc_pkg``.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``BUFFER_DEPTH`` (D)
     - 12, accepted 4 to 12
     - buffer entries per channel, the allowed depth that brings the tile nearest 36,000 cells
   * - ``RX_DEPTH``
     - 10
     - depth of the array's receivers and reset value of the downstream credit counter
   * - ``TILE_CHAINS``
     - 5
     - scan chains in the tile
   * - ``TOP_CORE_CHAINS``, ``TOP_REG_CHAINS``
     - 3, 1
     - the top's own scan chains on core_clk and reg_clk
   * - ``SNAPSHOT_WORD_LIMIT``
     - 1800
     - largest snapshot in words
   * - ``TOKEN_SIDE``
     - 8'hFF
     - sideband code of the BARRIER token
   * - ``RESUME_SIDE``
     - 8'hFE
     - sideband code of the RESUME token
   * - ``MISR_SEED``, ``MISR_POLY``
     - 32'hFFFF_FFFF, 32'h04C1_1DB7
     - MISR seed and the CRC-32 polynomial

``qdc_tile`` has ``parameter int D = qdc_pkg::BUFFER_DEPTH``, and the top places it with no parameter
override, so D changes only through ``BUFFER_DEPTH``. Trial synthesis gave 10,356 tile cells at D = 4,
16,365 at 10, 17,116 at 11 and 17,745 at 12, so no allowed depth comes near the estimate and D = 12 is
the nearest (record "Tile buffer depth sizing").

RTL freeze
==========

The RTL is frozen at the commit "Give every tile its own command repeater and register the top's gate
enables beside their gates", after the runs of the first full pass to GDS at both levels. The outline
is fixed with it, from the routed tile at its utilization.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - column pitch P
     - 180 um
   * - outline
     - 1,440 x 180 um (8:1), 0.2592 mm\ :sup:`2`
   * - tile
     - 140 x 52.11 um, 61.9% utilization at the floorplan and 73% routed
   * - SRAMs
     - 8 ``fakeram7_2048x39`` at R0, one beside each tile

From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test,
and its commit names that reason. The changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the readout's output stage takes a skid register, so that ``e_dma_ready`` reaches only the
       output and skid flags and the output load, and the pop, pointers and counts follow registers
     - routed timing of run top-route-4e: ``e_dma_ready`` to ``u_readout.stored[3]`` misses setup
       by 70 ps at SS, and 41 registers of the output stage by over 20 ps
   * - each SRAM port's copies of its tile's ``snap_done`` and ``late`` flags run on the free clock,
       and the port's gate enable leaves the flags out
     - sign-off timing of run top-route-6: ``g_column[4].u_tile/late`` to the enable of column 4's
       SRAM port gate misses setup by 37.4 ps at SS, since the gate's clock arrives about 320 ps before
       the registers' clock
   * - the readout's output word stands behind a leaf gate of its own, opened by a load or the reset,
       so that ``e_dma_ready`` reaches that gate's enable and three flags, and the word's inputs come
       from registers alone
     - routed timing of run top-route-17: ``e_dma_ready`` to ``u_readout.e_dma_data[21]`` misses setup
       by 52 ps at SS, through two levels of select logic and three hold buffers that the shortest of
       its branches needs at FF
   * - the register port holds a core-domain access unacknowledged while it sees the core in reset
       and launches it again after the release, and the read data gate opens for a returned word alone
     - the testbench's reset cases: an EPOCH presented in the first reg_clk cycle after a core reset,
       or while the port sees the core in reset, is acknowledged with read data 0 and never reaches the
       sequencer, and a core reset after a read's acknowledge reloads the read data that the reg side
       is still taking

Floorplan
=========

Outline
-------

The outline's width is 8 column pitches of the array, and its height is one pitch. The column pitch P
is 180 um, so the outline is 1,440 x 180 um, a strip of 8:1. Each column holds its tile and its SRAM
side by side, with channels of standard-cell rows between them, and the top logic fills the bands
above and below the row of tiles. Port strips run along both long edges. The positions below are those
of the floorplan script with the tile's own abstract.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - height (um)
     - contents
   * - north port strip
     - 175 to 180
     - 5
     - the top's buffers for the north ports
   * - upper band
     - 116.06 to 175
     - 58.94
     - standard-cell rows with column logic beside each SRAM, north channel wires over them
   * - tiles and SRAMs
     - 63.95 to 116.06 (tiles), 6.72 to 173.32 (SRAMs)
     - 52.11, 166.6
     - tile c at x = cP + 4.848 um, SRAM c at x = cP + 154.848 um
   * - lower band
     - 5 to 63.95
     - 58.95
     - standard-cell rows with the column logic, the shared units and the clock trunk
   * - south port strip
     - 0 to 5
     - 5
     - the top's buffers for the south and east ports

From west to east each column holds a 4.835 um margin, the tile (140 um), a 10 um channel, the SRAM
(20.33 um) and a second 4.835 um margin, so 4.835 + 140 + 10 + 20.33 + 4.835 = 180 um. The margins of
two neighbouring columns form the 9.67 um channel between an SRAM and the next tile, and the ends of
the outline keep one margin each. The tile is moved by 13 nm from x = cP + 4.835 um so that its pins
stand on the top's M5 tracks, and the SRAM by the same amount so that its M4 pins stand on the M4
tracks. Tiles and SRAMs are centred in height. Every channel between a tile and an SRAM is at most
10 um wide.

The top logic is held in placement regions by unit. The command repeaters of the four inner tiles
are left free, and the placer puts them between the sequencer and their tiles.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - units
   * - column c
     - the lower band from cP + 94.35 to cP + 154.35 um, the full height of the 10 um channel, and the
       upper band from cP + 124.35 to cP + 154.35 um
     - SRAM port of column c with its repeater registers
   * - centre
     - the lower band from 715.68 to 810.68 um, east of SRAM 3
     - sequencer, termination detector (centre registers), BIST controller
   * - west
     - the lower band from 1.08 to 90 um
     - register port, its crossings, the reg_clk reset synchronizers, west link registers
   * - east
     - the lower band from 1,265 to 1,350 um, under tile 7
     - readout, east link registers
   * - group west, group east
     - the lower band from 400 to 440 um and from 1,060 to 1,100 um
     - each half's tile flag group and the command repeaters of its two outer tiles (0 and 1, 6 and 7)

Tile size
---------

The tile is 140 um wide, the column pitch less the SRAM, the 10 um channel and the two margins. Its
height follows from its cell area at 62% utilization, which is low because the tile is pin-dense. The
row count nearest 62% is taken, so that a small change of the RTL leaves the top's outline as it is.

.. list-table::
   :header-rows: 1

   * - item
     - run on the RTL with ``tokens_due``
   * - flip-flops
     - 9,074
   * - cells
     - 17,791
   * - utilization at the floorplan
     - 61.9%, core 137.81 x 49.95 um, 185 rows of 0.27 um
   * - tile outline
     - 140 x 52.11 um
   * - utilization after placement (port buffers, repair and taps)
     - 65%

The tile is centred in height, from y = 63.95 to 116.06 um, which leaves about 59 um for each band of
top logic. The north and the south channel wires of a tile are each about 59 um long.

SRAM columns
------------

Each column has one ``fakeram7_2048x39`` of 20.33 x 166.6 um. Its pins are 24 nm squares of M4 on
the west long edge at R0, spread from y = 0 to about 165 um of the macro. ASAP7 is a FinFET process,
in which every gate runs in one direction, so the macro may be placed R0, R180, MX or MY and never R90
or R270. It stands upright at R0, from y = 6.72 to 173.32 um, with its pin edge facing its own tile
across the 10 um channel. The pins are reached by M4 wires from the channel, and the layout reads the
kit's own abstract unchanged.

The SRAM's M4 supply pins run east to west across the whole macro. A macro grid of M5 straps at 2.16 um
pitch crosses every one of them and is carried by M6 straps to the top's M7 straps.

Each SRAM's clock gate (``ICGx4``, strong enough for the macro's clock pin) stands beside the clock
pin near the top of the pin edge. The SRAM port's registers fill the channel beside the pins and the lower
band west of the SRAM.

Ports and pin pitch
-------------------

Each column carries the same ports on the north and on the south edge: 4 lanes of 73 bits in and a
credit out, 4 lanes of 73 bits out and a credit in, and a 66-bit snapshot port. That is
4 x 74 + 4 x 74 + 66 = 658 ports per column edge, or 5,264 per long edge. They lie within the tile's
140 um of the column, west to east in lane order (lanes 0 to 7, each as valid, side, data and credit,
then the snapshot port). The average pitch is 140 / 658 = 0.213 um.

The tile's pins take every third free M5 track on both long edges, with equal gaps between the groups,
so the north and south pins of a lane stand at the same x. The north edge carries the 658 channel and
snapshot pins. The south edge carries the same 658 and, east of the snapshot port, the 133 pins to top
logic, reset and scan, ``tokens_due`` last at x = 137.196 um of the tile. With the clock pin on the free
track nearest its middle (x = 69.804 um), the south edge has 792 pins.

The top's channel, snapshot and tile scan ports lie straight above or below the matching tile pins, so
each wire is a vertical run across a band. The floorplan places 10,608 such ports, on M5, or on M7
where a supply strap of the top takes the M5 track (640 ports). Every top port that switches has a
buffer in the top, placed in the port strip of its edge.

The west edge carries the termination link, the register port with reg_clk and reg_rst_n, and
``scan_en`` with the top's own scan ports (90 ports), on M4 at every fourth track (0.192 um) from
y = 7.13 um, beside the register port. SRAM 7 covers the east edge from y = 6.72 to 173.32 um, 4.8 um
inside it, so the 39 ports of the termination link and the DMA port stand below it, on M4 at every
second track (0.096 um) from y = 1 um, and their buffers join the south strip. Their wires reach the
readout without crossing the macro. core_clk and core_rst_n are on M5 at the centre of the south edge,
in the channel between SRAM 3 and tile 4.

Routing layers
--------------

Tiles route signals on M1 to M6 and carry their supply on M6 straps. The top routes signals up to M7,
and M8 and M9 carry power only. The SRAMs block M1 to M4 and the tiles M1 to M6, so east-west top wiring
runs in the bands on M2, M4 and M6 and crosses an SRAM on M6 only. The rows under and over the SRAMs
(y = 5.13 to 6.22 um and 173.82 to 174.96 um) are free of macros along the whole width. North and south
channel wires are vertical runs on M5 or M7.

The top's M5 and M7 straps repeat every 9 um, a twentieth of P, so every column sees the same pattern.
Their offsets put one M5 pair and one M7 strap of each net into every channel beside an SRAM, so that
the channel rows are fed from their own channel. The top's grid keeps 0.5 um clear of the tiles, where
their edge pins are reached. Over each tile a second M7 pair, joined to the M8 mesh, stands 2.25 um
from the top's strap of the same net, so that the tile's M6 supply pins meet their net on M7 within
3.4 um.

The tile has one abstract, written from its routed database by the tile's abstract step, and the top's
layout, GDS merge and sign-off read it unchanged. The layout tool draws the M5 obstruction along the
long edges over and beside the edge pins, although the tile's only M5 metal within 0.25 um of those
edges is the pins' own stubs, so every top wire on such a pin would short it. The abstract step
therefore replaces the M5 obstruction in that band by one over the band from 0.13 um inward along the
whole edge. The pins are then free to reach, and no top wire runs beside the stubs, which reach
0.108 um from the edge, 24 nm past the pins, where the abstract does not show them. The tile's GDS
holds the true metal.

Clock tree
----------

core_clk enters at the centre of the south edge. A balanced binary tree runs along the rows under the
SRAMs, with branch buffers at the centre (x = 704.65 um), the quarter points (344.65 and 1,064.65 um)
and the eighth points (164.65, 524.65, 884.65 and 1,244.65 um), midway between the tile clock pins
that they serve, and a repeater (``BUFx16f``) at every 150 um at most. Over these runs the wire's delay
outweighs the buffer's: with repeaters every 60 um (``BUFx12f``) the routed trunk reached the tile pins
at 568.1 ps at SS (run top-route-15), and with 150 um at 528.5 ps (run top-route-17).
From each eighth point a run leads to the two tile clock pins at the centres of the tiles' south
edges, through a leaf buffer just below each pin. Every branch is the mirror image of its sibling.

The top's registers are clocked by a tree of their own from the same pin. Delay cells at its root
bring the mean arrival at the top's registers to that at the tile pins plus the tile's own latency
from its slow view (320.4 ps, midway between its early and late clock tree path at a 20 ps edge). Both
sides are taken midway between their early and late arrival, as the port budgets count a register's
clock: comparing the late arrival at the top's registers with the late arrival at the tile pins plus
the midway latency inside the tile had left the top's registers about 35 ps early on the routed layout
(878.4 ps against 568.1 + 345.0 ps at SS on run top-route-15), which took that much from every
tile output's port budget.
Each clock gate's registers are then brought to the same arrival, a late gate by taking its clock one
buffer higher up the tree and an early one by a delay cell. The SRAM clock pins are off their gates
while the trees are built, and join the register tree afterwards through their gates. On the routed
layout, a clock pin whose slew passes 80 ps at SS (about 54 ps at TT, against the 60 ps limit) gets a
larger driver on its net, or a buffer beside it where no size serves or the driver is a gate.
The strongest clock buffers (BUFx10 and up) are moved along their rows to sit under the nearest M5
strap of VDD, because they draw the most current of any cell, and the static drop of run top-route-6
peaked at the clock root. On the routed layout the trunk's two halves at each branch are brought
within 4 ps again with extracted wires: a delay cell goes into the early half above 15 ps, and the
first buffer of the early half is resized below that.

The layout extracts its routed wires from the DEF as sign-off does, so that repair sees the misses
that sign-off sees.

Clocks and timing budgets
=========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (hold, setup)
     - domain
   * - ``core_clk``
     - 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C
     - 8 ps, 22 ps
     - the tiles, the SRAMs and all top logic except the register port
   * - ``reg_clk``
     - 5.0 ns, asynchronous to core_clk
     - 8 ps, 22 ps
     - the register port and its register file

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 and only
the chains are timed. Capture runs at speed and is covered by ``func``. The constraints are written in
ps and fF, by clock and then by interface.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside
   * - top, north and south channel and snapshot ports
     - 300 ps
     - 740.7 - 300 - 22 = 418.7 ps for the port buffer, wire and the tile's own path
   * - tile, channel and snapshot pins
     - 420 ps = 300 + 40 (the top's port buffer and wire) + 20 (residual skew between tile clock pins)
       + 60 (on-chip variation on the top's clock trunk, below)
     - 740.7 - 420 - 22 = 298.7 ps
   * - tile, pins to top logic
     - 60% of the period, 444.4 ps
     - 740.7 - 444.4 - 22 = 274.3 ps
   * - top, termination links
     - 400 ps
     - 318.7 ps
   * - top, DMA port
     - 370 ps
     - 348.7 ps
   * - top, register port (reg_clk)
     - 2.5 ns
     - 2,478 ps

The top has no register on a channel or snapshot path, so the full path from the top's pin to the
tile's port register is timed as the top's, and the tile's own budget splits it. The pins between tile
and top logic are registered on both sides (tile outputs come straight from flip-flops, and the tile
registers every command input), so 60% of the period goes to the top's wire and 40% to the flip-flop
next to the tile's pin. The tile's budgets are derived, not locked.

The 60 ps term is the on-chip variation of the top's clock trunk, the path from the clock port to the
tile's clock pin. At the top, a port's budget counts from the reference register's late arrival
(setup) or early arrival (hold), and the timer credits no path that this register shares with the
capturing or launching register inside the tile. The top's registers are balanced to the tiles' own
registers, so the tile's own tree adds the same late derate on both sides and cancels; what is left
is 5% late on one side and 5% early on the other of the trunk alone, 0.10 x 568 ps = 57 ps at SS on
the trunk of run top-route-15, rounded up to 60 ps (53 ps on the 528 ps trunk of run top-route-17). The same term at FF (0.10 x 326 ps = 33 ps)
falls on the hold side of an input into a tile, where the minimum budget stays 0 and the top's hold
repair adds the delay on its own wire. A shorter trunk lowers the term, and the budget is derived again
when the trunk changes by more than 40 ps.

Command, drained and register latency
-------------------------------------

The placement's wire estimate for a buffered wire along the band is about 135 ps per 100 um at SS, so no
single-cycle path can run much more than 350 um, and no net may span more than about 300 um. Every path
that crosses the strip therefore has one register per hop. The repeater registers (``qdc_relay``) stand
in the SRAM ports of columns 1 to 6. Each half of the strip (columns 0 to 3 and 4 to 7) has a group
unit of its own, apart from the SRAM ports, which holds a command repeater register for each of its
four tiles and the group registers of the tiles' drained, done, late and tokens-due flags. The group
units are placed between the sequencer and their tiles (about x = 420 um and x = 1,080 um), so that
each command repeater drives the pins of one tile, and the flags of four tiles meet within about
270 um. The termination detector's centre registers sit in the centre gap beside the sequencer, and its
link registers at the east and west edges.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - cycles
     - bound
   * - barrier, sequencer to every channel's marker
     - sequencer register, the tile's command repeater, tile command register, channel marker
     - 3
     - 5
   * - drained, last credit pulse to ``e_term_out[p]`` and ``w_term_out[p]`` (far inputs at 1)
     - credit counter, tile drained register, group register of the half, centre register, link
       repeater (column 2 or 6), edge register
     - 6
     - 6
   * - tokens due, channel state to the sequencer
     - tile tokens-due register, group register of the half, sequencer register
     - 3
     - 4, so that the 8th RESUME cycle shows the channels after RESUME reached them

The barrier has 2 cycles of margin. The drained path has none, since the link repeater took the spare
cycle, and the top testbench measures the flag at both edges exactly 6 cycles after the last credit
pulse (``top +test=latency``). The sequencer reads the centre register, so the link repeater does not
change the drain timing of section `Drain and its timeout`_ or the RESUME wait of section `Resume`_.
The tokens-due path has one cycle of margin. Its group registers run on the free clock beside those of
the drained flags. Each command repeater has a clock gate of its own, opened by a register beside it
that takes the sequencer's early broadcast flag, set one cycle before the sequencer register.

The other strip-crossing paths gain cycles as listed below. Each is paced by a handshake, a credit
count or a fixed wait in the unit that starts it, so only the latencies in the last column change.

.. list-table::
   :header-rows: 1

   * - path
     - repeaters
     - effect
   * - register port to the sequencer, command and its acknowledge
     - columns 1 and 3 each way, and a command register in the sequencer
     - a core-domain access is acknowledged within 8 reg_clk cycles
   * - register reads of the column, BIST, readout and sequencer words
     - select out through columns 1 to 6, each unit's word ORed in on the way back
     - as above
   * - readout requests to the selected SRAM port, read data back
     - out through columns 6, 4, 2 and 1, back through columns 2 to 6
     - first word 8 cycles after READOUT is entered for column 7, 17 for column 0
   * - BIST operations and the owner selects
     - columns 2 and 1 westward, 4 in the centre, 6 eastward
     - the BIST waits 12 cycles after its last operation for the fail flags
   * - termination link inputs to the centre
     - edge register, then column 2 or 6
     - the terminated flag is set within 4 cycles of an input, the far cumulative output follows within 5

Resets
======

Structure
---------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously at the pins. Each passes a
two-flop synchronizer in its own domain and a pipelined reset tree, and every flip-flop behind it has a
synchronous reset or none. The tile takes its synchronous ``rst_n`` from the top's tree and adds one
stage of its own on the always-on branch. The reg domain also synchronizes ``core_rst_n`` (two flops on
reg_clk), which tells the register port that the core is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - tree in the top
     - tile stage
     - core_clk edges from the pin to the leaf
   * - ``core_rst_n``
     - 2
     - 2
     - 1
     - 5 at the tile's flip-flops, 4 at the top's
   * - ``reg_rst_n``
     - 2
     - 1
     -
     - 3 reg_clk edges

The synchronized reset is ORed into every clock gate's enable, and the reset stages sit on the
always-on branch, so a reset reaches every flip-flop behind a closed gate. The register port's read
data gate is the exception: it opens only for a returned word (section `Register crossing`_). A gate's enable register
adds one cycle before the gate opens.

Minimum reset lengths
---------------------

The pipelined tree delays a reset but does not shorten it, so the length a reset needs is what the
logic behind the last stage needs, plus the synchronizer's uncertainty.

.. list-table::
   :header-rows: 1

   * - need, for ``core_rst_n``
     - cycles
   * - the synchronizer may shorten the pulse by one cycle
     - 1 core_clk
   * - a gate's enable register takes the reset and opens the gate
     - 1 core_clk
   * - the flip-flops behind the gate take the reset on the first gated edge
     - 1 core_clk
   * - core side in all
     - 3 core_clk
   * - the core's synchronizer may shorten the pulse by one cycle
     - 1 core_clk
   * - the reg domain's synchronizer of the core reset, taken from the register port's leaf of the
       tree, may resolve one cycle late
     - 1 reg_clk
   * - its two stages pass the reset, so the port sees the core in reset
     - 2 reg_clk
   * - the port drops the request of the access in flight, which waits unacknowledged
     - 1 reg_clk
   * - the request's fall passes the core's request synchronizer, two stages and one more if it
       resolves late, before the core leaves reset
     - 3 core_clk
   * - reg side in all
     - 4 reg_clk + 4 core_clk = 23.0 ns = 31 core_clk

The core side of the crossing resets into the state that waits for the request to fall, so an access
whose request is still high when the core leaves reset is never taken a second time. The last row makes
sure that the core leaves every reset with the crossing idle as well. ``core_rst_n`` must therefore be
low for at least 4 reg_clk cycles plus 4 core_clk cycles, and for at least 36 core_clk cycles (26.7 ns),
which covers the 31 with 5 cycles of margin at the nominal clocks. Whichever is longer applies. The
earlier minimum of 32 core_clk cycles would have left one cycle. The testbench holds it for 40
core_clk cycles.

.. list-table::
   :header-rows: 1

   * - need, for ``reg_rst_n``
     - reg_clk cycles
   * - the synchronizer may shorten the pulse by one cycle
     - 1
   * - the reg domain's gate enable registers open the gates
     - 1
   * - the crossing's request register is cleared on the first gated edge
     - 1
   * - the core sees the request fall through its synchronizer and drops its acknowledge, 3 core_clk
       cycles (2.2 ns), less than one reg_clk cycle
     - 1
   * - in all
     - 4

``reg_rst_n`` must be low for at least 8 reg_clk cycles, twice that need, so that the acknowledge is
certainly low before the reg side leaves reset and no stale acknowledge is taken for a new access.

Register crossing
-----------------

The register port reaches core-domain registers and the sequencer through a four-phase request and
acknowledge handshake through ``qdc_sync``. The reg side holds the address, write data, command and the
values that travel with it (SNAP_BEATS, DRAIN_TIMEOUT, READOUT_COLUMN) stable in registers and raises a
request level. The core side acts once on the rising edge of the synchronized request, holds any read
data stable and raises its acknowledge. The reg side acknowledges the host on the synchronized
acknowledge and drops its request, and the core drops its acknowledge when it sees the request low. The
reg side starts no new request until it sees the acknowledge low.

The levels make the reset rules safe. A reg reset drops the request, so the core either took the access
before or never sees it, and a command never executes twice. A core reset clears the core side. The reg
side launches no core-domain access while it sees the core in reset, and it drops the request of an
access in flight without acknowledging the host. Once it sees the core out of reset, it launches the
waiting access again, so the access acts exactly once after the release. The read data register has no
reset and is loaded only by a returned word, so it holds through a core reset while the reg side may
still be taking it.

A reset of one domain alone
---------------------------

A core reset returns all core state to reset: the sequencer to IDLE, the tiles to empty, the
downstream credit counters to RX_DEPTH, snapshot-valid, the epoch parity and the BIST results to 0. It
also resets the array's ends of the channels (section `The array's obligation`_). The register port
stays alive, and reg-domain registers keep their values. A reg reset returns the reg-domain registers to
their reset values, while the core runs on. What each port shows and accepts during and after each
reset is given in "Jaspilite-QDC interface, Resets at the ports".

Channels
========

Normal operation
----------------

A flit is a valid bit, 8 sideband bits and 64 data bits. A flit on the input pins in cycle t is in the
input register in cycle t+1, is written into the buffer at the end of cycle t+1, and appears on the
output pins in cycle t+3 at the earliest. There is no bypass. The input register is clocked only when
the pin's valid is high, through a leaf gate on the always-on branch.

The channel sends (loads the output register) when the buffer holds a flit and the downstream credit
counter is non-zero, one flit per cycle at most, and each send takes one credit. The counter resets to
RX_DEPTH, the depth of the array's receiver, which is a parameter of its own so that D may exceed the
receiver's depth without overflowing it. A downstream credit pulse in cycle t counts at the end of
cycle t and can pay for a send that appears on the pins in cycle t+1.

Every flit that leaves the buffer owes one credit upstream. In normal operation the credit pulse is
registered together with the flit and appears in the same cycle. Owed credits that cannot be returned
at once collect in the withheld-credit counter and go out one per cycle.

The array never sends sideband 8'hFF or 8'hFE, the codes of the BARRIER and RESUME tokens. A flit with
either code from the array is forwarded unchanged and is not taken as a token by the tile.

Credit loop
-----------

The credit loop is 8 cycles, of which the tile takes 3 and the sender 5. Cycle 0 is the cycle in which
a flit leaves a buffer entry.

.. list-table::
   :header-rows: 1

   * - cycle
     - upstream loop (one buffer entry)
     - downstream loop (one receiver credit)
   * - 0
     - entry read, output and credit registers loaded
     - output register loaded, counter decremented
   * - 1
     - credit pulse on the tile's pin
     - flit on the tile's output pins
   * - 1 to 6
     - sender: credit seen in cycle 1, flit on the tile's input pins in cycle 6
     - receiver: flit seen in cycle 1, credit back on the tile's pin in cycle 8
   * - 7
     - flit in the input register, written at the end of the cycle
     -
   * - 8
     - entry read again
     - counter incremented at the end of cycle 8, the next send on the pins in cycle 9

Each entry is thus reused every 8 cycles, so a channel carries one flit per cycle when D >= 8 and D/8 of
that below. The receiver returns a credit every 8 cycles per entry, so RX_DEPTH = 10 keeps the
downstream side at full rate with 2 credits to spare. At D = 12 the upstream side has 4 entries to
spare.

Epoch protocol
==============

Barrier
-------

An EPOCH command makes the sequencer broadcast BARRIER and enter DRAIN. BARRIER reaches every channel's
marker register 3 cycles after the sequencer register, in cycle b. The channel's barrier count is the
number of flits in its buffer in cycle b, counting entries written up to and including cycle b-1, less
one if a flit leaves the buffer in cycle b. That flit is ahead of the barrier and leaves as in normal
operation. A flit in the input register in cycle b is written at the end of b and is behind the
barrier, and so is every later write. No credit is loaded into the credit output register in cycle b
or later, so a flit that leaves in cycle b already owes its credit to the withheld-credit counter.

The channel forwards the barrier count of flits, then sends the BARRIER token (sideband 8'hFF, data 0),
which needs and uses one downstream credit. The token is loaded at the end of cycle b+1 at the earliest,
once the count is 0 and a credit is available, so the token of an idle channel is on the output pins in
cycle b+2, 4 cycles after the command on the tile's ``cmd_valid`` pin. After the token the channel is
sealed and forwards nothing until its RESUME token has gone. Flits that arrive after the barrier, paid by
credits the sender already held, are written into the buffer and stay there, frozen. The buffer cannot
overflow, because every entry is covered by a credit the sender holds or a credit still owed.

The send decision is taken from registers and the credit pin alone. The three candidates (a flit, the
BARRIER token and the RESUME token) are formed from registers and are exclusive, and the credit pin
only qualifies them, so the tokens add no logic between the credit pin and the counters. The output
side and data registers load whenever a candidate is ready, with or without a credit, and only
``down_valid`` waits for the credit.

Drain and its timeout
---------------------

A channel is drained when its BARRIER token has been sent and its downstream credit counter is back at
RX_DEPTH, that is, when the receiver has freed every entry up to and including the token. The tile's
``drained`` is the registered AND of its 8 channels, and the region is drained when all 8 tiles are.
The sequencer reads the termination detector's centre register and enters FROZEN when it is 1. It
ignores the register for the first 12 cycles after it issues BARRIER, and the tiles' done flags for
12 cycles after SNAPSHOT, because no flag that answers the broadcast can be back sooner and an older
flag may still be in the pipeline.

In an empty region the centre register shows drained 16 cycles after the sequencer entered DRAIN at the
earliest (3 for the barrier, 2 for the token to reach the pins, 7 for the receiver's credit and 4 to the
centre register), and FROZEN follows one cycle later. The drain timer starts with the EPOCH command and
counts core_clk cycles up to DRAIN_TIMEOUT (reset value 65,536, 48.5 us). It expires in the
DRAIN_TIMEOUT-th cycle after the cycle in which the sequencer takes the EPOCH. When it expires the
sequencer sets the drain-timeout error and stays in DRAIN. A timed-out epoch is never reported as
drained: the sequencer stays in DRAIN even if the region drains later, and only RESUME leaves it. A
DRAIN_TIMEOUT of 0 means no timeout, and a value of 16 or less always expires. If the region is drained
in the cycle the timer expires, drained wins and no error is set.

RESUME is also the recovery from a timeout. A channel whose BARRIER token has not gone when RESUME
reaches it keeps its barrier count, so the tokens of the abandoned epoch still go out in order once the
receiver frees entries (section `Resume`_). The sequencer waits in RESUME until they have.

The array's obligation
----------------------

The drain completes only if the array keeps its main obligation: a receiver frees every entry up to and
including the BARRIER token without waiting for a credit on any channel through this block.

The failing case is a processing element that turns traffic around, consuming a southbound flit only
after it has sent a northbound flit through the same tile. After the barrier, the northbound channel
withholds its credits, so the element cannot send, so it never frees the southbound entry, so the
southbound token never gets its credit back and the region never drains. The drain timeout bounds this
case and reports it as an error, never as drained.

A processing element that has received the BARRIER token holds its state and sends no new flit into
this block until it has received the RESUME token. Flits it sent before it saw the BARRIER token are
buffered, as frozen or late flits. The block relies on credits alone and buffers any flit that a credit
pays for, whichever element sends it. The receiver frees the RESUME token like any flit.

``core_rst_n`` also resets the array's end of every channel, that is the senders' credit counters and
the receivers' buffers. The array's ends must leave reset no earlier than the tiles: no flit may be sent
and no credit returned before core_clk cycle 5 after ``core_rst_n`` rises, counted as in "Jaspilite-QDC
interface, Resets at the ports". The register port takes no core-domain access, and so no EPOCH, until
it has seen the core out of reset. An access presented earlier waits unacknowledged until then.

Frozen state
------------

In FROZEN every channel has sent its BARRIER token and holds only flits of the next epoch. No channel
forwards and none returns credits. Senders may still spend credits they held, and those flits are
buffered and frozen. A sealed channel's frozen flits and withheld credits do not keep its clock
running, because neither changes until RESUME. Its channel gate closes once it owes no downstream credit
and has no token due, and a late flit's valid pin opens the root and channel gates for the cycle that
writes it, as in normal operation.

Snapshot
--------

A SNAPSHOT command in FROZEN whose snapshot fits (section `Size`_) clears snapshot-valid and broadcasts
SNAPSHOT with the two beat counts. Each tile samples its frozen occupancy in the cycle the command
reaches its channels, counting entries written up to and including the previous cycle, and writes its
snapshot into its column's SRAM (section `Snapshot format`_). When all 8 tiles report done, the
sequencer sets snapshot-valid and enters SAVED.

From the same cycle until RESUME, any flit written into a buffer of the tile sets the tile's sticky late
flag. Every flit is thus either in the frozen image or late, never both. The flag is written into the
trailer as it stands when the trailer is formed. A flit that arrives after that, in SNAPSHOT, SAVED or
READOUT, shows only in STATUS and SNAP_INFO, because the stored words cannot change without breaking
the signature.

Resume
------

RESUME reaches the markers in cycle r, 3 cycles after the sequencer register. It ends the withholding of
upstream credits, clears the tile's late flag and makes the RESUME token (sideband 8'hFE, data 0) due on
every channel that has had a BARRIER. The token is paid by one downstream credit like any flit. On each
channel the output pins show, in order:

#. the flits ahead of the barrier,
#. the BARRIER token,
#. nothing while the channel is frozen,
#. the RESUME token,
#. the buffered flits behind the barrier, oldest first, and then new flits.

When the BARRIER token has already gone, the RESUME token is loaded at the end of cycle r+1 at the
earliest and is on the pins in cycle r+2, 4 cycles after RESUME on the tile's ``cmd_valid`` pin. The
first buffered flit follows one cycle later at the earliest. Without a downstream credit the token waits
for one. RESUME never cancels a BARRIER token. A channel whose BARRIER token has not been loaded by cycle
r keeps its barrier count and goes on forwarding the flits ahead of the barrier, then sends the BARRIER
token, the RESUME token and the flits behind. The buffered flits are ordinary flits of the new epoch.

The withholding ends in cycle r whether or not the tokens have gone, so the first withheld credit pulse
is on the pins in cycle r+2. The withheld credits are returned one per cycle, merged with newly owed
credits so that there is still at most one pulse per cycle. The withheld-credit counter is never cleared
by BARRIER or RESUME. A withheld credit is paid back only in a cycle in which no flit leaves the
buffer, so at full rate up to D - 8 credits can still be withheld when the next BARRIER arrives, and
they are kept, not lost.

A channel has a token due from the cycle after its BARRIER marker until its BARRIER token is loaded,
and from the cycle after its RESUME marker until its RESUME token is loaded. The tile's
``tokens_due`` is the registered OR of its 8 channels, the group registers of the two halves OR the
tiles of each half, and the sequencer registers the OR of the two groups, so the sequencer
sees the channels' flag 3 cycles late. The sequencer stays in RESUME for at least 8 cycles and then
until that flag is 0. The RESUME taken in cycle s reaches the channels in cycle r = s+4, and the flag
that the sequencer reads in the 8th RESUME cycle (s+8) shows the channels in cycle r+1, the first cycle
in which every RESUME token is due. In an idle region the tokens go in cycle r+1, the flag is 0 in the
sequencer in cycle s+9, and the sequencer enters IDLE after 9 RESUME cycles. Every command is rejected
in RESUME, so the next EPOCH is only taken once every token of the last epoch has been sent, and a second
barrier never reaches a channel whose token is still due. A receiver with no free entry for the RESUME
token holds the sequencer in RESUME until it frees one or the core is reset.

The drained flags fall in cycle r+1, also on a channel whose RESUME token is still due, and the fall
reaches the centre register 8 cycles after the RESUME command is taken. A RESUME state of 6 cycles is the
least with which a new EPOCH never sees the old epoch's drained flag (5 fails in the pipeline model), so
the RESUME state of 9 cycles or more leaves at least 3 cycles of margin.

Termination links
-----------------

Software gives each epoch a parity with COMMAND[8], consecutive epochs opposite parities and every
region the same parity for the same epoch. The sequencer keeps the parity p of the last EPOCH taken,
and a core reset sets it to 0. Each link carries one cumulative flag per parity, and only bit p is
driven. East-going bit p is the region's drained flag AND ``w_term_in[p]``, west-going bit p is drained
AND ``e_term_in[p]``, and the other bit is 0. Because each cumulative flag looks only one way, two drained
neighbours never wait on each other, and a neighbour's flag left over from the previous epoch is on the
other bit, where it is not read. The chip ties the outer inputs of the end regions to 2'b11, which
serves either parity.

The region is terminated when it is drained and ``e_term_in[p]`` and ``w_term_in[p]`` are both 1.
Terminated is latched. It stays 1 until the sequencer takes EPOCH or RESUME, or a core reset. Software
resumes a region only after it has seen terminated, so a neighbour that resumes cannot take
termination away from a region still waiting for it, except within the few cycles of link delay.

The termination detector splits the centre drained register by parity, so that each link bit still needs
one gate after it and the link latencies of section `Command, drained and register latency`_ are
unchanged. The centre registers are clocked while an epoch is open, from the EPOCH command to the
RESUME, so that the link inputs have passed the centre registers afresh before the region can drain. A
stale input of the current parity would otherwise set the latched flag. Their gate enable is
registered beside the gate, so the clock starts one cycle after EPOCH, well before any drained flag can
answer it. The edge registers and the link repeaters in columns 2 and 6 run on the free clock.

Snapshot format
===============

Layout
------

On SNAPSHOT each tile writes N words to consecutive addresses from 0, one word per cycle when its data
is there.

.. list-table::
   :header-rows: 1

   * - address
     - word
   * - 0
     - header: [3:0] D, [13:4] north beats, [23:14] south beats, [31:24] 8'h51
   * - 1 to 24D
     - frozen entries, lane k = 0 to 7, then slot j = 0 to D-1 (oldest first), 3 words each
   * - next 2(bn + bs)
     - stream, each beat as data[31:0] then data[63:32]
   * - N-2
     - trailer: [0] late, [7:1] occupied frozen slots in the tile, [17:8] north beats, [27:18] south
       beats, [31:28] 0
   * - N-1
     - signature: the MISR after every earlier word

N = 24D + 2(bn + bs) + 3, where bn and bs are the beat counts. A frozen slot is the word triple
data[31:0], data[63:32] and {23'b0, occupied, side[7:0]}. Slot j of lane k holds the j-th oldest flit in
that lane's buffer when the command is taken. An unoccupied slot is three zero words.

Stream
------

The stream beats alternate north, south, north and so on, and once one port's count is reached the
other continues alone. The order is fixed by the two counts alone, and the writer waits for the port
whose beat is next. Each port's ready (registered) is high only when the writer can take that port's
next beat, and never once the port's count has been reached. With both ports always valid the writer
writes one word in every cycle from the header to the signature, so a full snapshot of N words takes N
cycles. The goal is at least 990 words per 1,000 cycles.

Size
----

A snapshot must fit 1,800 words. At D = 12 the fixed part is 24 x 12 + 3 = 291 words, so
N = 291 + 2(bn + bs), and bn + bs may be at most 754, giving N = 1,799. N is always odd, so the test of
the limit uses 1,799 words (accepted) and 1,801 (rejected). A SNAPSHOT command whose N would exceed
1,800 is rejected, so a snapshot can never wrap over its own header in the 2,048-word SRAM.

SEC-DED (39,32)
---------------

Every word written to an SRAM is a 39-bit codeword, codeword[31:0] = data and codeword[38:32] = c[6:0].
Data bit d[i] sits at Hamming position p(i), the (i+1)-th integer of at least 3 that is not a power of
two.

.. list-table::
   :header-rows: 1

   * - data bits
     - positions
   * - d[0]
     - 3
   * - d[1] to d[3]
     - 5 to 7
   * - d[4] to d[10]
     - 9 to 15
   * - d[11] to d[25]
     - 17 to 31
   * - d[26] to d[31]
     - 33 to 38

Check bit c[b] (b = 0 to 5) is the XOR of every d[i] whose p(i) has bit b set, and c[6] is the XOR of
d[31:0] and c[5:0], the overall parity. The decoder forms s[5:0] as the stored c[5:0] XOR the recomputed
ones, and q as the XOR of all 39 bits.

.. list-table::
   :header-rows: 1

   * - q
     - s
     - outcome
     - counted as
   * - 0
     - 0
     - clean
     -
   * - 1
     - p(i)
     - single error in d[i], corrected
     - corrected
   * - 1
     - 0 or a power of two
     - single error in a check bit, data clean
     - corrected
   * - 1
     - 39 to 63
     - uncorrectable, data passed as read
     - uncorrectable
   * - 0
     - not 0
     - double error, uncorrectable, data passed as read
     - uncorrectable

MISR
----

The MISR is 32 bits wide and runs over the CRC-32 polynomial 32'h04C1_1DB7. It is seeded with
32'hFFFF_FFFF on SNAPSHOT, and for each 32-bit data word w written, from the header through the trailer
in order, it takes m = {m[30:0], 1'b0} ^ (m[31] ? 32'h04C1_1DB7 : 32'h0) ^ w. The signature word is m
after the trailer. The tile shows it on ``snap_misr`` and the count N on ``snap_words``.

Check values
------------

.. list-table::
   :header-rows: 1

   * - case
     - value
   * - codeword of 32'h0000_0000
     - 39'h00_0000_0000
   * - codeword of 32'hFFFF_FFFF
     - 39'h18_FFFF_FFFF
   * - header at D = 12, bn = bs = 0
     - 32'h5100_000C, codeword 39'h19_5100_000C
   * - signature of that snapshot with no frozen flit and no late flag (header, 288 zero words, zero
       trailer, N = 291)
     - 32'h8FDA_C0C7

Epoch sequencer
===============

The sequencer takes one command at a time from the register port and either takes or rejects it in the
cycle it arrives. A rejected command sets the sticky illegal-command bit, records its code and changes
nothing else. Command codes 0, 6 and 7 are rejected in every state.

.. list-table::
   :header-rows: 1

   * - state
     - EPOCH (1)
     - SNAPSHOT (2)
     - READOUT (3)
     - BIST (4)
     - RESUME (5)
   * - IDLE (0)
     - BARRIER, timer, DRAIN
     - rejected
     - READOUT if snapshot-valid, else rejected
     - clear snapshot-valid, BIST
     - rejected
   * - DRAIN (1)
     - rejected
     - rejected
     - rejected
     - rejected
     - RESUME broadcast, RESUME
   * - FROZEN (2)
     - rejected
     - if N <= 1,800, clear snapshot-valid, SNAPSHOT broadcast, SNAPSHOT, else rejected
     - rejected
     - rejected
     - RESUME broadcast, RESUME
   * - SNAPSHOT (3)
     - rejected
     - rejected
     - rejected
     - rejected
     - rejected
   * - SAVED (4)
     - rejected
     - rejected
     - READOUT if snapshot-valid, else rejected
     - clear snapshot-valid, BIST
     - RESUME broadcast, RESUME
   * - READOUT (5)
     - rejected
     - rejected
     - rejected
     - rejected
     - rejected
   * - BIST (6)
     - rejected
     - rejected
     - rejected
     - rejected
     - rejected
   * - RESUME (7)
     - rejected
     - rejected
     - rejected
     - rejected
     - rejected

.. list-table::
   :header-rows: 1

   * - state
     - event
     - outcome
   * - DRAIN
     - region drained, timer not expired before
     - FROZEN
   * - DRAIN
     - timer expires
     - drain-timeout error, stay in DRAIN until RESUME
   * - SNAPSHOT
     - all 8 tiles done
     - set snapshot-valid, SAVED
   * - READOUT
     - last word taken on the DMA port
     - back to the state it came from (IDLE or SAVED)
   * - BIST
     - March C- done on both backgrounds
     - back to the state it came from, BIST results set
   * - RESUME
     - at least 8 cycles, and the tiles' tokens-due flag 0
     - IDLE

A command is judged against the state it arrives in. A command that is taken wins over any event in
the same cycle, which is dropped: a RESUME in the cycle the region drains goes to RESUME, and a RESUME
in the cycle the drain timer expires sets no timeout error. A rejected command does not stop an event,
so a SNAPSHOT in the cycle the region drains is rejected and the sequencer still enters FROZEN.

Four states wait for the outside. A snapshot port that never delivers its beats holds the sequencer
in SNAPSHOT, a DMA port that never takes a word holds it in READOUT, and a receiver that never frees an
entry for the RESUME token holds it in RESUME. These states reject every command, so only a core reset
leaves them. A drain that never ends is left by RESUME.

A taken EPOCH also loads the epoch parity from COMMAND[8] (section `Termination links`_). The parity is
ignored with every other command.

SRAM ownership
==============

Each SRAM has one owner, chosen by the sequencer's state: the tile's snapshot writer in SNAPSHOT, the
readout in READOUT (the selected column only, and only while reading), and the BIST controller in BIST.
In every other state the chip enable is 0 and the SRAM's clock gate is closed, so no SRAM is enabled in
IDLE, DRAIN, FROZEN, SAVED or RESUME, and none in any idle or partial-load cycle.

The tile's write request (``sram_we``, ``sram_addr``, ``sram_wdata``) is registered in the tile and
again in the column's SRAM port, which drives the SRAM in the next cycle. The SRAM's typical view gives
a 218 ps read and a 50 ps setup and hold. With the 10% derate for a typical-only view they are 240 ps
and 55 ps, the hold time raised like the setup time (estimates).

Readout
=======

READOUT streams the N words of column READOUT_COLUMN's snapshot, address 0 to N-1. N is the same for
every column, and the sequencer keeps it from the SNAPSHOT command, so it equals that column's
SNAP_INFO_c[10:0]. Each word is decoded (section `SEC-DED (39,32)`_), and its data bits go out on the DMA
port with ``e_dma_last`` on word N-1. Corrected and uncorrectable words set the sticky STATUS bits and
count in ECC_COUNT. The readout stands at the east end, so its read requests and column 0's read data
each cross about 1,000 um through the repeaters (section `Command, drained and register latency`_). The
first word is valid 8 cycles after the sequencer enters READOUT for column 7 and up to 17 cycles for
column 0. The readout keeps a credit for each of the 20 entries of its output buffer, which covers the
round trip to column 0, so with ready held at 1 the port then carries one word per cycle. A word
leaves the buffer whenever the skid register behind the output register is empty. It goes to the
output register if that is free and waits in the skid register otherwise, so a stall costs no cycle
and ``e_dma_ready`` reaches only the output stage.

Memory BIST
===========

The BIST controller runs March C- on all 8 SRAMs in parallel over addresses 0 to 2,047, as six
elements.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

It runs twice: background 0 is solid (0 is 39'h0, 1 is all ones), background 1 is a checkerboard (0 at
address a is 39'h55_5555_5555 when a[0] is 1 and 39'h2A_AAAA_AAAA otherwise, and 1 is its
complement). M0 and M5 may run in either direction in March C-, and both run up here. That is
10 x 2,048 operations per background, 40,960 in all, about 41,000 cycles or 30 us.
Each SRAM port compares its own read data, so only the commands are broadcast. A mismatch in column c
sets that column's fail flag and, for the first mismatch only, captures the address, the element and
the background. BIST clears snapshot-valid, because its writes overwrite the snapshot, and a READOUT is
then rejected until the next snapshot.

Clock gating
============

The idle budget leaves no room for an ungated clock tree, so gating is hierarchical.

.. list-table::
   :header-rows: 1

   * - gate
     - place
     - enable
   * - tile root
     - just after the tile's clock pin
     - registered: any input valid pin or input valid register, the command register, any channel busy,
       the snapshot writer busy, or reset
   * - channel, 8 per tile
     - below the root
     - registered: the channel's valid pin or input valid register, the channel busy, a command, or
       reset
   * - snapshot writer
     - below the root
     - registered: a command, the snapshot writer busy, or reset
   * - buffer entry, 8 x D per tile
     - below the channel gate
     - a write to that entry, or reset
   * - input data register, 8 per tile
     - on the always-on branch
     - the channel's valid pin
   * - each top unit and each SRAM clock
     - at the unit
     - the unit active or the SRAM owned, or reset
   * - the readout's output word
     - below the readout's gate
     - a load of the output word (the port free and a word in the skid register or popped), or reset

A channel is busy while it holds a flit that it may still forward, waits for a downstream credit,
returns or still owes an upstream credit outside the withholding, has a valid output or a token due.
A sealed channel's frozen flits and the credits it withholds until RESUME do not count. A credit can only arrive while it is owed, so the credit counters sit behind the root gate and
take the credit pins directly.

The always-on branch holds only the 8 input valid flip-flops, the command register, the reset stage, the
enable registers of the root, channel and snapshot writer gates, and the input registers' leaf gates. A
flit's valid on the pin in cycle t sets the enable registers at the end of cycle t, so the root and
channel gates pass the edge that ends cycle t+1, which writes the flit into the buffer.

The root gate is nearest the clock pin, so its clock arrives first and its enable has the least time.
The enable register is placed beside the gate and reaches it through at most two levels of logic.
The same holds for the top's gates, whose clock arrives well before that of the registers they feed.
A unit whose flags come from far registers them beside its gate first (termination detector, command
repeaters), and a unit that cannot know a cycle ahead runs on the free clock. The free clock drives the
group registers of the tiles' flags, the repeaters in the SRAM ports of columns 2 and 6 (265
flip-flops), the termination detector's edge registers and each SRAM port's copies of its tile's done
and late flags (2 flip-flops a column). The copies were behind the port's gate, whose enable then
took the tile's late output a quarter cycle ahead of the registers' clock and missed setup by up to
37 ps (run top-route-6).
Every gate takes ``scan_en`` on its test enable.

Scan
====

Scan is full scan. Scan flip-flops (``SDFH``, inverting output) are swapped in and stitched after
synthesis by the layout scripts. The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` at both
levels and ties ``scan_out`` to 0. A chain holds at most 2,000 flip-flops of one clock domain and never
ends on a synchronizer's first stage.

The tile has ceil(flip-flops / 2,000) chains. At D = 12 it has 9,057 flip-flops, so TILE_CHAINS = 5, with
chains of 1,809 to 1,812. The top has 3 chains on core_clk and 1 on reg_clk. The first stitched top
placement gave them 984, 984 and 982 flip-flops and 164, and the repeater registers raise that (1,110 on
each core_clk chain and 172 in a placement with an earlier version of them).

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits of the top
     - chains
   * - [5c +: 5]
     - tile c's chains 0 to 4
   * - [42:40]
     - the top's core_clk chains
   * - [43]
     - the top's reg_clk chain

Shift runs at 100 MHz on both clocks with every gate open through its test enable.

Power
=====

Power ratios
------------

Power ratios are standard-cell power at the typical corner, with extracted parasitics and each
workload's activity from the testbench on the final netlists, SRAM macros excluded. Full load is every
channel busy with random data, partial load is 4 of 8 channels busy in every tile (2 each way), and
idle has no flits and no snapshot with the clocks running.

Full load splits into a fixed part F, which runs whenever any channel is busy (idle power plus the
busy-shared part), and a per-channel part, 100% - F. Partial load runs the fixed part and half of the
rest, so

   partial = F + (100% - F) / 2 = 50% + F / 2 <= 60%, hence F <= 20%.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - requirement
   * - idle (always-on branch, clock tree to the root gates, leakage)
     - 8% of full load
     - 14%
   * - idle plus busy-shared (F)
     - 20% of full load (8% + 12%)
     - gives partial load of 60%
   * - partial load
     - 50% + F / 2
     - 60%

F at its budget gives exactly 60%, so the margin on partial load is whatever F falls below 20%.

IR drop
-------

Static drop scales with current, so 3% at 1.25 times the workload is 3 / 1.25 = 2.4% at the workload's
own power. The drops of the two levels add, so the 2.4% is shared: 1.8% for the top, from the bumps
through M9, M8 and M7 to the tile's supply pins, and 0.6% inside the tile, on its M6 straps.

The IR workload is the heavier of full load (every channel busy, 8 SRAMs disabled at 0.1 mW each,
0.8 mW) and a snapshot of all 8 columns (8 SRAMs enabled at 3 mW each, 24 mW, with the cells' snapshot
power). Both SRAM figures are estimates. The SRAM's typical view lists 0.129 mW of leakage, above the
0.1 mW used.

The top carries power on M7 straps over everything and an M8 and M9 mesh fed by bumps at 50 um pitch
over the whole outline, VDD and VSS in a checkerboard. The tiles draw nine tenths of the current, and
the thin M8 and M9 carry it from the bumps, so both take 2 um straps, the widest the layers allow, every
6 um per net. The outline takes 28 x 3 = 84 bumps, 42 for each
rail, and each bump is modelled as sources on the M9 straps under a 16 um pad.

Goals and figures
=================

The testbenches print the figures that the goals use. ``FIGURE channel_flits_per_kcycle`` is the lowest
channel's delivered flits per 1,000 cycles in the sustained full-load window, ``FIGURE buffer_depth``
is D, and at the top ``FIGURE snapshot_words_per_kcycle`` is the lowest column's SRAM writes per 1,000
cycles from the first to the last write of a full snapshot.

.. list-table::
   :header-rows: 1

   * - goal
     - measure
     - bound
   * - channel rate
     - channel_flits_per_kcycle / min(1000, 125 D)
     - at least 0.995
   * - snapshot rate
     - snapshot_words_per_kcycle
     - at least 990

The power ratios, the SRAM-enable check, the SLVT share (at most 25% of cells at each level), the
utilization, skew, insertion delay, the two latency budgets and flat timing across the levels are
measured by the project's own scripts.

Protocol model checking
=======================

The channel protocol is model-checked in Murphi by two models, at the smallest sizes at which requests
collide, both at D = 2. The message model has two channels in two tiles and RX_DEPTH = 3, with commands
and credits as messages in flight. The pipeline model follows one tile cycle by cycle, with lanes 0 and
4 and RX_DEPTH = 2. Both check ownership (credits conserved on both sides), order (nothing passes the
token and a marked flit keeps its place), that drained means empty, and freedom from deadlock, and both
run a receiver that turns traffic around, with and without the array's obligation. They run with
``make model``.

With the obligation both models finish without error and reach every cover (2,085,904 and 3,719,932
states, in the runs of ``make model`` given in "Jaspilite-QDC protocol models"). Without it both
deadlock, in an 11-step and an 8-cycle trace, and with the deadlock check off nothing else fails. This
confirms the case of section `The array's obligation`_. Both models carry the RESUME token, the rule
that RESUME never cancels a BARRIER token, and the sequencer's wait in RESUME until no token is due. A
variant of each model that leaves RESUME without that wait finds a BARRIER reaching a channel that
still owes a token, which is the case the wait exists for. The barrier count with a flit leaving in
cycle b, the flit in the input register being behind, no credit loaded from cycle b, the send decision
from registered state and the credit pin, the earliest tokens and the withheld counter kept across
epochs are what the models check. The epoch parity of the termination links is not in the models; the
reference model and the top testbench cover it. The models also show that the counter never exceeds
RX_DEPTH and that the buffer is never written while full, so the channel needs no full-buffer
handling. An assertion of that property was removed from the channel, because it fired at the first
clock edge from a random start state, before the reset had reached the channel (finding B1 of
"Jaspilite-QDC design review").

.. list-table::
   :header-rows: 1

   * - counterexample
     - case
     - testbench run
   * - C1
     - drain deadlock without the obligation, a south turnaround receiver from lane 0 to lane 4
     - ``tile +test=turnaround``, ``top +test=timeout``
   * - C2
     - stale drained after RESUME with a RESUME state of 5 cycles
     - ``top +test=commands`` (EPOCH, RESUME from FROZEN, EPOCH again as early as the register port
       allows, and FROZEN only after the new tokens' credits)
   * - C3
     - a flit leaving in cycle b counted behind the barrier
     - ``tile +test=epoch``
   * - C4
     - the flit in the input register in cycle b counted ahead
     - ``tile +test=epoch`` and ``tile +test=late`` (the flit is frozen and counted in the trailer)

The models leave out SNAPSHOT and the late flag, data values beyond the order of marked flits, the
drain timer, reset and clock gating. Their senders and receivers take any delay of at least one cycle,
which covers the testbench's 5 and 7, and host commands arrive in any cycle. Throughput is not
checked. The traces and the reasoning behind each decision are given in "Jaspilite-QDC protocol
models".
