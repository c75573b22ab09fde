================================
Jaspilite-QDC integration notes
================================

Jaspilite-QDC (``qdc_top``) is placed once per region of the spatial array, as a 1,440 x 180 um strip
across the middle of the region. Every vertical channel of the region's 8 columns passes through it,
so its north and south edges abut the array's two halves, its east and west edges face the
neighbouring regions, and it takes the chip's core clock at the centre of its south edge. These notes
list what the chip needs to place and connect it. The ports, registers and cycle relations are given
in "Jaspilite-QDC interface", and the design in "Jaspilite-QDC specification".

Both levels are routed to GDS. The tile passes its sign-off run, and the top is not signed off.
Section `Open items`_ lists what that leaves out.

Views
=====

The hand-off views of each level are written from its routed database by ``make views`` into
``build/views/qdc_tile`` and ``build/views/qdc_top`` (``views-qdc_tile`` and ``views-qdc_top`` build
one level). The layout flow is not run again. The views in use are those of the routed tile of run
tile-route-2 and the routed top of run top-route-6. Every file is named after its level (``LEVEL``
below), and the corners are slow (SS), typical (TT) and fast (FF).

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
     - the routed level as a block, 140 x 52.11 um for the tile and 1,440 x 180 um for the top. The
       tile's has its M5 obstruction cleared at the edge pins, and the top's is as the layout tool
       writes it (see `Open items`_).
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

The Liberty views agree with the routed levels within the 2 ps that ``make check-views`` allows, at
every port and corner (1.21 ps at most, on the views of runs tile-route-2 and top-route-6). The SDC
views give the layout's own slack once the clock ports' driving cell is put back. Both checks are
recorded in the run record "Hand-off views".

The SRAMs stand upright at R0 and are read through the kit's own ``fakeram7_2048x39`` abstract. The
top reads the tile's abstract (``build/qdc_tile/qdc_tile.lef``) exactly as the tile's flow writes it.

Pins
====

The outline is 8 column pitches wide (P = 180 um), so column c owns x = cP to (c + 1)P on both long
edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer and placement
   * - north and south
     - each column's 658 channel and snapshot ports, within its eighth of the edge, west to east in lane
       order (lanes 0 to 7, each as valid, side, data and credit), then the snapshot port
     - M5, or M7 where a supply strap takes the M5 track (466 of 10,608 ports in the floorplan run),
       straight above or below the matching tile pin
   * - south
     - each tile's 5 scan inputs and 5 scan outputs, in its column's eighth
     - as above
   * - south, centre
     - ``core_clk`` at x = 560 um, ``core_rst_n`` at x = 561 um
     - M5
   * - west
     - ``reg_clk``, ``reg_rst_n``, the register port, ``w_term_in``, ``w_term_out``, ``scan_en`` and the
       top's scan ports (bits 40 to 43), 90 ports
     - M4, 0.192 um apart from y = 7 um
   * - east
     - ``e_term_in``, ``e_term_out`` and the DMA port, 39 ports
     - M4, 0.192 um apart from y = 37.33 um

Every port that switches has a buffer in the top, in the 5 um port strip of its edge. The channel and
snapshot pins of a lane stand at the same x on the north and south edges, so the array's columns can
run straight through.

Clocks and scan
===============

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - notes
   * - ``core_clk``
     - south edge, centre
     - 740.7 ps
     - tiles, SRAMs and all top logic except the register port
   * - ``reg_clk``
     - west edge
     - 5.0 ns
     - register port, asynchronous to core_clk

The top distributes core_clk from its pin through a balanced binary tree under the SRAMs to the 8
tile clock pins, with a mean insertion delay of 528 ps at SS and a spread of 37 ps between the tile pins
(run top-route-3, the layout tool's timer). The tile adds 343 ps to its registers, and the top's own
registers are balanced to the sum (863 ps mean at SS).
The port budgets of 300 ps (array), 400 ps (termination links), 370 ps (DMA) and 2.5 ns (register port)
count from the mean clock arrival at the block's port registers. The chip's clock tree must therefore
deliver core_clk to the array's registers that face this block at the same arrival as the block's
insertion. The 37 ps spread between the tile clock pins is over the 20 ps that the tile's port budget
keeps for it.

In shift mode both clocks run at 10 ns and ``scan_en`` is 1. The block has 44 chains: bits
``[5*c +: 5]`` of ``scan_in`` and ``scan_out`` are tile c's, bits [42:40] the top's core_clk chains and
bit [43] its reg_clk chain. ``scan_en`` must be 0 in functional operation.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted without a clock. Each is
synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first use after the rise
   * - ``core_rst_n``
     - 32 core_clk cycles and 4 reg_clk cycles, whichever is longer
     - the array may put a flit on the channel inputs from core_clk cycle 5, and must not before
   * - ``reg_rst_n``
     - 8 reg_clk cycles
     - an access presented in reg_clk cycle 2 is taken

Cycle 0 is the cycle that starts at the first rising clock edge with the reset pin high. The array's
senders and receivers must be reset by the same core reset, because the block returns no credits for
flits sent before its release. Either reset may be applied alone; what each port does then is given in
"Jaspilite-QDC interface, Resets at the ports".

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
- During a drain a receiver frees every entry up to and including the barrier token without waiting for
  a credit on any channel through this block. A receiver that waits (for example a processing element
  that turns southbound traffic around onto a northbound lane) stops the drain, which then ends in the
  drain-timeout error (STATUS bit 9) and never as drained.
- A receiver takes the token flit (side 8'hFF, data 0) like any flit and returns its credit. After a
  RESUME that abandons an epoch it may hold the tokens of two epochs at once.
- The array never sends side code 8'hFF. The block forwards such a flit unchanged, and the receiver
  beyond would take it for a token.
- A snapshot port delivers the beat count programmed in SNAP_BEATS, and the DMA port takes every word of
  a readout. Otherwise the sequencer stays in SNAPSHOT or READOUT until a core reset.

Termination links
=================

Neighbouring regions are joined edge to edge: ``e_term_out`` of one region drives ``w_term_in`` of the
region to its east, and that region's ``w_term_out`` drives ``e_term_in``. Both ends are registered,
and each port has a budget of 400 ps. Bit 0 carries the
region's own drained flag and bit 1 the cumulative flag toward the neighbour. The end regions of the
chip tie their outer ``e_term_in`` or ``w_term_in`` to 2'b11. Bit 0 of an input is not used, but
bit 1 must be 1 or the region never reports termination.

The drained flag reaches both edges 6 cycles after the last credit pulse that drains the region, which
is the bound of the requirements.

Power
=====

The supply nets are VDD and VSS. The top's grid has M1 and M2 rails, M5 and M7 straps every 9 um, a
macro grid of M5 straps over each SRAM's M4 supply shapes, and an M8 and M9 mesh fed by bumps. The
bumps stand on a 50 um checkerboard over the outline, VDD and VSS alternating, 28 x 3 = 84 bumps with
42 per rail, each feeding the M9 straps of its net under its 16 um pad. The tiles take their supply
through M6 pins under the top's M7 straps.

Static IR drop is budgeted at 2.4% at the workload's own power, 1.8% for the top from the bumps to the
tile supply pins and 0.6% inside the tile. The tile's sign-off run gives 0.23% (run tile-route-2).

Open items
==========

The following is not done or not met.

- The top misses setup by 95 ps and hold by 25 ps on the DMA input ``e_dma_ready`` into the readout,
  and flat timing shows hold misses of 5 to 12 ps at a few tile inputs (``signoff/pending``).
- The top's abstract is the layout tool's own. 10,733 of its 10,739 signal pins lie under an
  obstruction of their own layer, as the tile's did before its M5 band was cleared, so a chip router
  can't reach them. The tile's band does not serve here, because the top's channel wires run straight
  on from its pins: the obstruction must leave each pin's own wire out.
- The top's full sign-off run (DRC, LVS, IR drop and the rest) is listed in ``runs/signoff_excerpts.rst``
  as far as it ran.
