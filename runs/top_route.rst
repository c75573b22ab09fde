Top route on the upright SRAM floorplan
=======================================

The top was replanned around upright SRAMs on a 180 um column pitch (1,440 x 180 um) and taken from
synthesis to a routed GDS. Every figure below is from the RTL with ``tokens_due`` and from the tile's
routed views, unless a row says otherwise. Slack is at SS with 5% OCV and the setup uncertainty. The
flow's own figures are the layout tool's, on estimated or extracted wires. Sign-off's figures are from its own
extraction and OpenSTA.

Grid vias between M6 and M7
---------------------------

The first route of the new floorplan, with the tile's placed abstract, left 4,160 cut spacing markers
on V6, all on the supply nets over the tiles::

    Violations left: 4160 Cut Spacing on V6.

Both the top grid and the tile's macro grid drop via arrays onto the tile's M6 straps. With the cut
pitch {0.34 0.08} of the top and the default of the tile grid, the arrays overlapped at different
pitches. The floorplan was checked on its own with ``detailed_route -check_only`` for each setting.
A cut pitch of 0.078 for every M6 to M7 array cleared the overlap, but with the tile at its real height
40 markers were left where a top M6 strap ran over the tile: some channels beside the SRAMs held an M7
strap of one net only, and pdngen carried the other net's M6 strap over the tile to its next M7 strap.
The M5 and M7 straps now repeat every 9 um, a twentieth of the column pitch, phased so that every
channel holds one M5 pair and one M7 strap of each net.

+--------------------------------------------+--------------+
| grid                                       | V6 markers   |
+============================================+==============+
| cut pitch {0.34 0.08}, M7 every 10.8 um    | 4,160        |
+--------------------------------------------+--------------+
| cut pitch 0.078, M7 every 10.8 um          | 40           |
+--------------------------------------------+--------------+
| cut pitch 0.078, M7 every 9 um, offset 0.92| 32           |
+--------------------------------------------+--------------+
| cut pitch 0.078, M7 every 9 um, offset 1.92| 0            |
+--------------------------------------------+--------------+

The offset of 1.92 um also keeps the M7 straps clear of the tile's own M6 wiring near its east edge,
where the offset of 0.92 um left 8 markers a tile. It depends on the tile's internal wiring and must be
checked again when that changes.

Tile edge pins
--------------

With the tile's routed abstract the detailed route did not close (run top-route-1)::

    Violations left: 371 Metal Spacing on M6, 225 Metal Spacing on M5, 160 Short on M5, ...
    [WARNING DRT-9910] 866 violations are left after 4 rounds; this layout does not close.

Every marker was within 0.2 um of a tile's north or south edge. The abstract draws M5 obstructions
over the south pins (``RECT 3.648 0 14.952 0.084``) and 5 nm below the north pins, although the tile's
routed DEF has no M5 metal there but the pins' vertical stubs. The top grid also ran an M6 strap
along the tile's north edge, partly inside the tile. Two changes closed the route: the layout reads a
copy of the abstract without the M5 obstruction in a 0.25 um band along the long edges
(``flow/top/tile_abstract.tcl``), and the tile's macro grid has a 0.5 um halo.

+----------------------------------+---------+
| tile abstract and grid           | markers |
+==================================+=========+
| tile's abstract, no halo         | 866     |
+----------------------------------+---------+
| tile's abstract, halo 0.5 um     | 460     |
+----------------------------------+---------+
| gaps cut around each pin only    | 2,572   |
+----------------------------------+---------+
| M5 band left out, no halo        | 150     |
+----------------------------------+---------+
| M5 band left out, halo 0.5 um    | 0       |
+----------------------------------+---------+

The copy is a workaround. The tile's abstract should keep its obstruction clear of the edge pins, and
the copy then changes nothing.

Clock tree
----------

The tile trunk is built by script: branch buffers midway between the tile clock pins, repeaters at
60 um at most, along the rows under the SRAMs. A rounding error first gave one branch a repeater more
than its sibling (tiles 0 and 1 22 ps late in OpenSTA). The top's registers were first given a tree
of their own per clock gate (``clock_tree_synthesis -clk_nets``), which left them 886 ps apart, and
the plain tree builder on the whole register clock balanced them to 70 to 140 ps. Each gate's
registers are then brought to the aim one at a time, a late gate by taking its clock one buffer
higher up and an early one by a delay cell. That left the port registers 25 ps apart.

Hold repair with a margin of 5 ps padded every end within the margin: 4,124 hold buffers after the
tree and 6,026 at global route. Hold repair now pads only the ends that miss (a hook), which took
2,130 after the tree and 76 at global route, and 1,642 in the routed ECO.

Timing
------

On the RTL of the first runs setup did not close. The worst paths were those that the RTL pipelined
for a 140 um pitch, whose hops of two column pitches are now 360 um and more, and one that no layout
can close::

    u_term_detect.u_clock_gate.u_icg/ENA                     -255 ps (global route, run top-route-1)
    u_readout.e_dma_data[*]  (from e_dma_ready)              -221 ps
    g_column[0].u_tile/cmd_beats_south[*]  (group register, column 2)  -211 ps
    g_column[*].u_sram_port.g_relay.u_relay.g_data.data[*]   -156 ps

The termination detector's edge registers stand at both ends of the die behind the clock gate at the
centre, so the gate is clocked about 550 ps before its last register and its enable misses. The RTL
that followed (each tile with its own command repeater, the top's gate enables registered beside
their gates) took the placed WNS from -217 to -75 ps and the routed WNS from -233 to -95 ps (run
top-route-3). What is left is the readout's DMA input: ``e_dma_ready`` enters below SRAM 7 and fans
out to the readout's 32 data registers 90 to 175 um away, which miss setup by up to 95 ps at SS and
hold by up to 25 ps at FF, where the readout's gate is clocked about 50 ps after the mean of the
registers. The balance is made at SS, and the fast corner moves that gate.

A trial with the LVT cells open to repair (synthesis in RVT) reached -167 ps at global route against
-271 ps, and TNS -10.4 ns against -21.9 ns. It was not taken, since it raises leakage, which the
power budgets count.

Clock balance on the routed layout
----------------------------------

Run top-route-3 missed setup by 95 ps and hold by 25 ps at FF. Three causes stood behind most of it.
The readout's output registers, which ``e_dma_ready`` reaches, sat 90 to 175 um from the east ports.
The input port buffers were the smallest size, and repair had shrunk some further, so that the 60 um
from a strip to a tile pin took up to 60 ps of the tile's 40 ps share of the port budget. And the
tile trunk's routed delays differed by up to 55 ps between the tiles, and by tens of ps from their
placement estimate, by a different amount in every run.

Run top-route-4a put the output stage into a region beside the east ports, west of SRAM 7, gave the
input ports BUFx6f buffers, and priced speed higher in repair: WNS -73 ps, TNS -2.1 ns, hold met.
The trunk was then balanced on estimates (4b), which came out 40 ps late once routed, and given a
rule of twice the width and spacing (4c), which changed its routed delay little. Holding the port
buffers at their size (4d) left the output buffers too weak. What stood in the end is a balance on
the routed layout: the ECO stage evens out the trunk's halves at every branch, with a delay cell or
the size of the early half's first buffer, and then aligns the top's register trees with the tiles'
registers, routing and extracting after each step (4e: tile pins within 6 ps, WNS -70 ps, TNS
-1.7 ns). A resized trunk buffer first kept its old wires and shorted a neighbour (three markers); it
is now placed again and its nets rerouted.

Run top-route-5 adds the readout's skid register (the RTL change after the freeze, section RTL freeze
of the specification), so that ``e_dma_ready`` no longer reaches the read pointer and word count:
those paths, at -70 ps in 4e, now meet. The tile clock pins lie within 7 ps (597 to 604 ps), and the
top's registers at 942 ps against an aim of 941 ps. Hold is met at both corners. What is left::

    u_readout.e_dma_data[*]   from e_dma_ready   -71 ps   32 ends (output registers 70 ps before
                                                          the register that the budgets count from)
    n_nb_data[*], s_sb_data[*]  outputs from the tiles   -33 ps   260 ends
    g_column[*].u_tile/n_nb_credit[*], n_snap_valid ...   -25 ps   inputs into the tiles

Ports into and out of the tiles miss by up to 33 ps, in both directions together. The
port budgets count from one register's late arrival for the launch and its early one for the
capture, and that register, like the tiles' own registers, is some 940 ps down the tree at SS, so the
5% OCV takes about 90 ps of every such path that the tile's derived 360 ps budget did not allow for.
Hold repair then pads some outputs at FF, where the same spread falls the other way, at a cost of up
to 90 ps at SS. TNS is higher than in 4e (-7.6 against -1.7 ns) for this reason alone: the placement
after the RTL change brought a reference register with a longer late path. Closing these paths needs
a shorter clock tree at the top or a port budget at the tile that allows for the top's OCV, which
means closing the tile's ports again.

Clock-pin slew, the tile's edge band and the supply grid
--------------------------------------------------------

The sign-off of top-route-5 failed on three items that the layout tool did not judge, and run
top-route-6 takes a fix for each into the flow:

- Clock-pin slew, 9 of 3,925 pins over 60 ps at TT (worst 117.9 ps). The layout tool, with the typical
  views loaded, read the same pins (117.7 ps), and at SS 1.5 times as much. The trims of the register
  tree had hung reset copies and west link registers on nets that a BUFx2 drove from 65 to 155 um away,
  and each SRAM's clock gate stands up to 150 um from its clock pin. The ECO stage now finds every
  clock pin over 80 ps at SS, after the routed clock alignment, and gives its net's buffer the smallest
  larger size that brings all its pins under that bound, or, where no size does or the driver is a
  gate, a BUFx4 beside the slow pins (9 repairs in top-route-6). Sign-off then read 59.2 ps at worst.
- DRC, two M5.S.2 markers at tile 7's south pin ``s_nb_data[141]``. A top net had run M5, with a via,
  0.16 to 0.23 um inside the tile on that pin's track, where the abstract showed no metal, within 40 nm
  of the pin's stub, which reaches 0.108 um into the tile. The tile's abstract now keeps an M5
  obstruction over its edge bands from 0.13 um inward.
- IR drop on VSS, 2.46% at the centre of every tile. A second M7 pair over each tile, joined to the M8
  mesh, brings the tile's M6 supply pins within 3.4 um of an M7 strap of their net, in place of 4.5 um.
  Sign-off then read 1.21% on VSS, but 2.05% on VDD at ``clkbuf_0_core_clk`` (721.06, 64.53 um), the
  clock root buffer, in the channel east of SRAM 3, 5 um of the 18 nm rail from the nearest M5 pair.

The placement and every later stage moved with the new abstract and grid, and the timing with them:
the layout tool read -49 ps setup and TNS -2.8 ns after the ECO stage, against -71 ps and -7.6 ns in
top-route-5, and sign-off -49.0 ps on 44 ends (TNS -1.29 ns) against -44.3 ps on 19, with hold at
-17.4 / -16.9 / -15.9 ps at SS / TT / FF against -26.9 / -17.7 / -20.2 ps.

Sign-off's slack check times the tiles by their Liberty views, as the layout does, and counts the port
budgets from the same kind of register, a top register nearest the mean arrival. Its hold misses are
into the tiles' input pins at FF: ``n_nb_credit[5]`` reaches ``g_column[1].u_tile`` 16 ps early,
counted from ``g_column[6].u_sram_port.tile_word[9]`` at 468.5 ps, while the tile's view asks for its
hold 132 ps after its clock pin at 361.8 ps. The top's registers are aligned to the tiles' at SS, and
at FF they come about 20 ps before the tiles' own registers.

Two trials were not taken:

- top-route-6h, on the new abstract and grid without the slew repair, held the input ports of
  core_clk to a hold budget 35 ps tighter in the layout only. Repair did not close them (hold -35.9 / -52.8 ps against the tighter budget at
  SS / FF, so -0.9 / -17.8 ps against the constraints'), since the same ``e_dma_ready`` paths miss
  setup, and setup fell to TNS -14.1 ns.
- top-route-7 adds to top-route-6 M5 pairs every 4.5 um in place of 9 um in the top's grid. Sign-off's
  IR check passed on both nets: 0.50% on VDD (at ``clkbuf_6_1__f_core_clk``) and 0.46% on VSS (the
  ``--only ir`` run on that layout). The layout tool read -62.7 ps setup, TNS -5.4 ns, hold +4.7 /
  +2.2 ps, overflow 14, and no router violation. Its other checks have not run, so the flow does not
  yet take it.

Timing correlation, the gate enables and the clock root's drop
---------------------------------------------------------------

On run top-route-6 the layout tool met hold (+2.6 / +1.9 ps at SS / FF after the ECO stage) while
sign-off's slack check found -17.4 / -16.9 / -15.9 ps at SS / TT / FF on 36 / 39 / 397 ends, so
repair never acted on them. Timed both ways on the same routed DEF, the hold path from
``n_nb_credit[5]`` into ``g_column[1].u_tile`` read +4.4 ps in the layout and -15.9 ps in sign-off at
FF. The capture clock made the difference: the layout had the tile's clock pin at 337.3 ps, sign-off at
361.8 ps. The layout tool's own extraction put each repeater stage of the trunk 2 to 5 ps faster than
sign-off's extraction of the same DEF. With sign-off's parasitics read into the layout tool, the path
read -17.9 ps, within 2 ps of sign-off (the rest is the choice of reference register, which the layout
makes over both corners at once). The routed layout is now extracted from its DEF in a session of
its own with the platform's rules and its cut resistances, as sign-off extracts it (46 s for the top),
and read back at both corners. A second gap sat at the output ports. The layout tool times an output's
setup from the early arrival of the reference register, where sign-off takes the late one, so on run
top-route-8 the layout read ``s_sb_valid[14]`` at -44.3 ps and sign-off at +76.2 ps. A hook of the
layout tool lowers each maximum output delay by the reference register's spread at the slow corner,
which reads that port at +69.0 ps on the same layout.

``scripts/timing_correlation.py`` looks up sign-off's 20 worst ends of each mode, corner and check
in the layout's own endpoint slacks, which the final stage writes. The layout times the functional
constraints at the slow and fast corners only, so TT and shift setup have no layout figure. Before
(top-route-6, the layout's own extraction) and after (top-route-8, sign-off's extraction), in ps:

+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| mode, corner, check  | 6: sign-off  | 6: layout  | 6: largest gap | 8: sign-off  | 8: layout  | 8: largest gap |
+======================+==============+============+================+==============+============+================+
| func, SS, setup      | -49.0        | -49.5      | +17.6          | -48.2        | -47.2      | +7.1           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| func, SS, hold       | -17.4        | +2.6       | +23.2          | +8.9         | +2.3       | -7.9           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| func, FF, setup      | +140.4       | +126.7     | -13.6          | +140.1       | +141.2     | -1.7           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| func, FF, hold       | -15.9        | +1.9       | +21.3          | +2.4         | +1.9       | -0.1           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| shift, SS, hold      | -17.4        | +2.6       | +23.2          | +8.9         | +2.3       | -7.9           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+
| shift, FF, hold      | -15.9        | +1.9       | +21.3          | +2.4         | +1.9       | -0.1           |
+----------------------+--------------+------------+----------------+--------------+------------+----------------+

With the hold misses visible, repair added 410 hold buffers in the ECO stage of top-route-8, and
sign-off's hold passed at every corner and mode (+2.4 ps at worst). Setup stayed at -48.2 ps on 53
ends, since some of those buffers sit on port paths that also bound setup.

The next runs took a fix for each remaining class:

- The SRAM ports' gate enables (-37.4 ps on column 4 in the sign-off of top-route-6, -37.0 ps in the
  layout of top-route-8). Each port copied its tile's
  ``late`` and ``snap_done`` flags into registers behind its own gate, so the gate opened whenever a
  flag changed, and the tile's output, which leaves the tile some 540 ps after its clock pin at SS,
  reached the enable of a gate whose clock arrives about 320 ps before the registers'. The copies now
  run on the free clock, and the enable leaves the flags out. In top-route-10 the worst gate enable
  met setup by 28.3 ps.
- The static drop on VDD (2.05% at ``clkbuf_0_core_clk`` in top-route-6). After the tree is built the
  strongest clock buffers (BUFx10 and up) are moved along their rows to sit under the nearest M5 strap
  of VDD. Sign-off's IR check on top-route-10 read 0.78% on VDD (at ``clkbuf_leaf_70_core_clk``) and
  1.03% on VSS, without the denser M5 grid of trial top-route-7. That run, like those of top-route-6
  and -7, drew 17 mW in all: the check takes each tile's power from the tile's own sign-off output in
  the build, and these runs were made in build folders without it, so the tiles drew nothing, and
  the check said so nowhere. Run again on top-route-13 in a build that holds the tile's full run, it
  drew 156 mW (8 x 17.4 mW for the tiles) and read 2.44% on VDD at ``g_column[6].u_tile`` and 2.49%
  on VSS at ``g_column[4].u_tile``, each at the centre of a tile, where the check draws the tile's
  current. Outside the tiles' outlines the check's voltage files give 0.95% on VDD and 1.04% on VSS
  at worst, the clock root among them. The drop into the tiles
  is open (``signoff/pending``), and the earlier top figures (2.05%, 1.21%, 0.50%, 0.78%) hold for
  the top's own cells alone.
- The tiles' clock pins. On the routed layout of top-route-12 the two halves of the trunk root were
  28.5 ps apart and resizing the first buffer of the early half brought them only to 25.6 ps, so the
  pins spread from 595.5 to 622.9 ps. A delay cell now goes in from 15 ps apart, and an overshoot is
  sized back on the other half: in top-route-13 the pins came within 5 ps (615.0 to 620.0 ps at SS).

Two runs were not taken. top-route-9 also formed the readout's next output state for each value of
``e_dma_ready`` and let ``e_dma_ready`` only select between them, and top-route-11 let the output data
register load whenever the output is free. Synthesis rebuilt both into a deeper enable (seven levels
after ``e_dma_ready``), and the layout read -68.7 and -92.5 ps, against -42.9 ps without them in
top-route-10. The RTL of the readout is unchanged.

The port paths that still miss share one cause. The top's registers sit some 900 ps down the clock
tree at SS, aligned to the tiles' own registers, so the 5% OCV takes about 90 ps of each port budget
at SS between the late reference register and an early capture, and about 50 ps at FF the other way.
A path from an input port must then be slow enough at FF for hold and fast enough at SS for setup, and
where the capture register's branch tracks the reference's poorly across corners the two bounds cross.
The termination detector's east input registers, on the ungated tree, arrived in top-route-12 40 ps before the reference
at SS and 14 ps after it at FF, from the mix of wire and cells in their branch, and take three hold
buffers (108 ps at SS) on ``e_term_in[1]``. ``e_dma_ready`` into the readout misses both (setup at SS
and hold at FF, at ``u_readout.done``), so repair can mend neither. Closing these needs a shorter tree
at the top, which means a shorter tile tree, as the clock report asks.

The supply mesh over the tiles
------------------------------

The tiles draw 139 of the 156 mW of the IR case (8 x 17.4 mW, each in 7,296 um2, about 2.4 W/mm2),
and the bumps feed them through the M9 and M8 mesh, whose straps were 1.6 um wide every 10 um. At
0.4 ohm a square on M9 that mesh, and not the tile, took most of the drop: on top-route-14 the top's
own cells at the tiles' north and south edges read 4.5 mV (0.64%) below the supply, and the check's
point at the centre of each tile, where it draws the tile's current, 17.1 mV (2.44%). The tile's own
run, fed ideally at its M6 pins, drops 0.23%.

M8 and M9 carry no signal, so both now take their widest strap (2.0 um, the LEF's MAXWIDTH) at the
closest pitch that the spacing rule allows for that width (6 um, 1 um apart), which doubles their
conductance, and the bump sources were written again on the new M9 straps (452 points of VDD and
444 of VSS under the same pads). Nothing else changed. The placement came out different all the
same (the placed DEF differs at 4 and at 8 threads alike), and the timing with it:

+--------------------------------------+----------------------------+----------------------------+
| figure                               | top-route-14               | top-route-15               |
+======================================+============================+============================+
| static drop, VDD (sign-off ir)       | 2.44% at g_column[6]       | 1.57% at g_column[6]       |
+--------------------------------------+----------------------------+----------------------------+
| static drop, VSS (sign-off ir)       | 2.49% at g_column[4]       | 1.65% at g_column[4]       |
+--------------------------------------+----------------------------+----------------------------+
| setup WNS / TNS at SS (layout)       | -52.5 ps / -0.68 ns, 39    | -42.2 ps / -3.52 ns, 302   |
|                                      | ends                       | ends                       |
+--------------------------------------+----------------------------+----------------------------+
| hold WNS at SS / FF (layout)         | +2.1 / +0.7 ps             | +7.9 / +1.1 ps             |
+--------------------------------------+----------------------------+----------------------------+
| tile clock pins, routed, SS          | 615.0 to 620.0 ps          | 600.0 to 611.7 ps          |
+--------------------------------------+----------------------------+----------------------------+
| overflow, router DRC                 | 34, 0                      | 43, 0                      |
+--------------------------------------+----------------------------+----------------------------+

Each ir check ran alone with ``--only ir`` (36 and 38 minutes, 16.7 and 17.6 GB). The extra ends of
top-route-15 are input ports into the tiles' snapshot and channel pins (``s_snap_data``,
``s_nb_data``, ``n_snap_data``), where hold repair at FF put two or three small buffers (up to 78 ps
at SS) and setup at SS then misses by up to 18 ps. They have the cause of the earlier port misses
(previous section): with the tree's latency the hold bound at FF and the setup bound at SS lie close together,
and a different placement moves each path to one side or the other.

The whole sign-off run of top-route-15 (run top-signoff-1, ``runs/signoff_excerpts.rst``) gave the same
static drop (1.57% and 1.65%), setup -42.3 ps at SS on 334 ends (TNS -3.95 ns) and hold -1.2 ps at FF
on 22 inputs into the tiles, against -45.4 ps on 34 ends and -0.08 ps on one end on top-route-14. It is
the final layout of this record, because it closes the drop, and its slack stays open with the cause
above.

The global route of top-route-15 ends with 34 tracks on 34 gcell edges over the adjusted capacity
(43 before the repair's incremental route), and the router adds that all of them have free tracks.
The adjustment holds back half of M2, 30% of M3 and 15% of M4 to M7 for pin access and the rails,
so the count is of demand above those reduced capacities, not above the tracks that exist. The
congestion report lists every edge as horizontal and only one or two tracks over. They lie in three
places: a column of gcells at x = 1349 um south of tile 7 (y = 38 to 63 um), where the readout's
logic and its gated clock meet the wires from tile 7's south pins, and the port strip at the west
foot of SRAMs 1 and 4 (x = 337 and 877 um, y under 8 um). Detailed routing closes each of them with 0
violations. ``scripts/congestion_map.py`` draws the report over the floorplan
(``doc/images/qdc_top_congestion.svg``, tiles blue, SRAMs grey, each congested edge a red dot):

.. image:: ../doc/images/qdc_top_congestion.svg
   :width: 100%
   :alt: congested gcell edges of the global route of run top-route-15

Port budgets, the trunk and the readout's output gate
-----------------------------------------------------

Runs top-route-16 to top-route-18 take the port misses of top-route-15 at their cause. The timer
credits no clock path between a port's reference register and the register that captures or launches
the port's data (sign-off's input paths show a reconvergence credit of 0). On a path from a top port
into a tile, both the reference register and the tile's register sit some 900 ps down the tree at
SS. The tile's own sign-off already charges the 5% derates of its own tree, so what was left
uncounted is the trunk above the tile pin: 0.10 x 568 ps = 57 ps at SS on top-route-15, which fell on
the tile's 360 ps channel budget. Three changes followed, each judged on the routed layout:

- The tile's channel budget is 420 ps (specification, Port budgets), and the tile closes at it
  (tile-route-3, ``runs/tile_route.rst``). On top-route-16 the top's inputs into the tiles nearly
  clear, and the tiles' outputs to the ports miss by up to 34 ps instead.
- Those output misses came from the alignment of the top's registers with the tiles', which compared
  late arrivals on one side with the tile's midway latency on the other, and left the top's registers
  about 35 ps early (878.4 against 568.1 + 345.0 ps on top-route-15). Both sides are now taken
  midway. The trunk's repeaters stand every 150 um (``BUFx16f``) in place of 60 um (``BUFx12f``),
  since over these runs the wire outweighs the buffer: the routed tile pins come at 528.5 ps at SS
  against 568.1 (top-route-17).
- ``e_dma_ready`` still missed by 52 ps, through two levels of select logic into 33 output registers
  and three hold buffers that its shortest branch needs at FF. The output word now stands behind a
  leaf gate of its own (an RTL change with this report as its reason, section RTL freeze of the
  specification), so ``e_dma_ready`` reaches only that gate's enable and three flags (top-route-18).

+----------------------------------+------------------+------------------+------------------+------------------+
| figure                           | top-route-15     | top-route-16     | top-route-17     | top-route-18     |
+==================================+==================+==================+==================+==================+
| layout setup WNS / TNS at SS     | -42.2 / -3.52 ns | -54.1 / -0.55 ns | -54.0 / -1.78 ns | -37.5 / -0.13 ns |
+----------------------------------+------------------+------------------+------------------+------------------+
| layout hold WNS, SS / FF (ps)    | +7.9 / +1.1      | +2.7 / +1.0      | +3.2 / +1.0      | +8.7 / +0.8      |
+----------------------------------+------------------+------------------+------------------+------------------+
| tile pins, midway, SS (ps)       | 568.1            | 590.1            | 528.5            | 505.9            |
+----------------------------------+------------------+------------------+------------------+------------------+
| sign-off setup at SS             | -42.3 ps, 334    | not run          | not run          | -37.7 ps, 7 ends |
|                                  | ends, -3.95 ns   |                  |                  | -0.128 ns        |
+----------------------------------+------------------+------------------+------------------+------------------+
| sign-off hold at FF              | -1.2 ps, 22 ends | not run          | not run          | +0.6 ps          |
+----------------------------------+------------------+------------------+------------------+------------------+

The sign-off figures of top-route-18 come from ``signoff run signoff/qdc_top.toml --only slack,clocks``
(run top-slack-18, clocks passing). On top-route-18 the tile pins spread over 23.5 ps at SS, over the
tile's 20 ps budget for it, and the top's registers sit at 804.5 ps, 28 ps before the tiles' (505.9 +
327.0 ps): the routed alignment stops within 25 ps, about half the step of its delay cell. The seven
ends that miss: ``e_dma_ready`` into the output gate's
enable (-37.7 ps) and into ``u_readout.done`` (-25.5 ps), the enables of the sequencer's gate and of
column 4's relay gate from registers about 280 um away (-29.1 ps each), and ``n_nb_credit`` into tile
2 (-3.1 ps). A gate's enable needs 57 ps of setup at SS in RVT (``ICGx1_ASAP7_75t_R``) at a clock
about 100 ps ahead of its registers', and the hold buffer at the ``e_dma_ready`` port, which the
shortest branch needs at FF, lies on every one of its paths. A trial ECO that gives the missing gates
their low-threshold twin (41 ps of setup) and lets the repair swap thresholds on the failing paths
reached -2.2 ps in the layout's own timing, but the final stage then stopped for want of a filler of
the low-threshold kind (``DPL-0050``), so it is not in the flow, and its figure was not judged by
sign-off.

Routed repair of the last setup misses
--------------------------------------

Run top-route-19 closes the seven ends of top-route-18 on the routed database, as the last part of
the ECO stage, and changes nothing before it. Three moves, in this order:

- The clock gates whose enables miss take their low-threshold twins (``ICGx1_ASAP7_75t_L``): the
  readout's output gate, the sequencer's gate and column 4's relay gate. A twin has the footprint and
  pins of the cell, so no wire moves. The enable's setup falls from 57 to 41 ps at SS.
- ``e_dma_ready`` enters through a hold buffer and then its port buffer. Only the short branches need
  the hold buffer at FF, with 3 to 5 ps of hold in hand, while the branch into the output gate's
  enable has 48 ps. That branch now takes a buffer of its own on the port's net, beside the port
  buffer and ahead of the hold buffer (``port_branch*``). The other branches keep their buffers.
- The repair then swaps thresholds and sizes on the failing paths with a margin of 5 ps, and may
  buffer where that is not enough. It changed 29 cells, 12 of them to LVT. Only the touched nets are
  routed again.

The final stage places LVT fillers beside the new cells, since the filler placement refuses a row with
LVT cells and RVT fillers alone (``DPL-0050``), and its reports read the LVT views. The top holds 25
LVT cells of 31,576 (0.1%), and no SLVT.

+----------------------------------+------------------+------------------+
| figure                           | top-route-18     | top-route-19     |
+==================================+==================+==================+
| layout setup WNS / TNS at SS     | -37.5 / -0.13 ns | +3.3 / 0         |
+----------------------------------+------------------+------------------+
| layout hold WNS, SS / FF (ps)    | +8.7 / +0.8      | +7.6 / +0.9      |
+----------------------------------+------------------+------------------+
| router violations                | 0                | 0                |
+----------------------------------+------------------+------------------+
| LVT cells                        | 0                | 25               |
+----------------------------------+------------------+------------------+

A trial without the port branch (top-route-19b), with the same twins and repair, left -0.35 ps at SS
in the layout's timing. The ECO leaves the clock tree alone, and the clock report of top-route-19
gives the figures of top-route-18: tile pins at 505.9 ps midway at SS with a spread of 23.5 ps (22.5 ps
at FF), and the mean of all 3,769 clock pins, the 8 tile and 8 SRAM pins among them, at 803.7 ps, 29 ps
before the tiles' registers (505.9 + 327.0 ps) at SS and 26 ps at FF (464.5 against
313.0 + 177.3 ps).

Runs
----

+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| run             | stage                     | WNS (ps)  | TNS (ns) | hold SS/FF (ps) | overflow | router DRC | note                             |
+=================+===========================+===========+==========+=================+==========+============+==================================+
| top-route-1     | placement                 | -239      | -13.7    | not run         | -        | -          | first run on the new floorplan   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-1     | global route              | -255      | -30.3    | +16 / +1.1      | 52 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-1     | detailed route            | not kept  |          |                 |          | 866        | tile abstract markers            |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-lvt   | global route              | -167      | -10.4    | +9 / +1.0       |          | -          | LVT in repair, not taken         |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-2     | placement                 | -217      | -13.9    | not run         | -        | -          | tile views of 01:39              |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-2     | clock tree and repair     | -267      | -13.0    | +4 / +1.9       | -        | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-2     | global route              | -250      | -20.2    | +9 / +2.6       | 43 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-2     | detailed route, ECO       | -233      | -22.2    | +4.6 / +0.9     | -        | 0          | extracted, layout tool           |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | placement                 | -75       | -0.29    | not run         | -        | -          | RTL 18f33e7                      |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | clock tree and repair     | -103      | -14.6    | +2.9 / -22.3    | -        | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | global route              | -104      | -13.8    | -8.4 / -20.6    | 62 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | detailed route, ECO       | -95       | -6.1     | -9.2 / -25.1    | -        | 0          | extracted, layout tool; the GDS  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-4a    | detailed route, ECO       | -73       | -2.1     | +2.7 / +1.4     | -        | 0          | readout's output stage beside its|
|                 |                           |           |          |                 |          |            | ports, stronger port buffers,    |
|                 |                           |           |          |                 |          |            | speed priced higher              |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-4b    | detailed route, ECO       | -60       | -15.1    | +3.0 / -11.5    | -        | 0          | trunk balanced on estimates:     |
|                 |                           |           |          |                 |          |            | tiles 40 ps late once routed     |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-4c    | detailed route, ECO       | -47       | -3.8     | -14.1 / -29.8   | -        | 0          | wide-wire rule on the trunk and  |
|                 |                           |           |          |                 |          |            | routed clock alignment; not taken|
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-4d    | detailed route, ECO       | -86       | -23.7    | +1.8 / -        | -        | 0          | port buffers held at their size; |
|                 |                           |           |          |                 |          |            | not taken                        |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-4e    | detailed route, ECO       | -70       | -1.7     | +2.7 / -2.6     | -        | 3          | routed trunk balance and register|
|                 |                           |           |          |                 |          |            | alignment, RTL at the freeze     |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-5     | placement                 | -87       | -0.17    | not run         | -        | -          | readout skid register            |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-5     | clock tree and repair     | -59       | -2.5     | +5.3 / -4.6     | -        | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-5     | global route              | -70       | -3.7     | +4.0 / +2.1     | 36 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-5     | detailed route            | -72       | -4.3     | +1.7 / -4.5     | -        | 0          | extracted, layout tool           |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-5     | detailed route, ECO       | -71       | -7.6     | +1.8 / +1.4     | -        | 0          | extracted, layout tool; the GDS  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6     | placement                 | -49       | -0.95    | not run         | -        | -          | new abstract and supply grid     |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6     | clock tree and repair     | -101      | -6.3     | +2.3 / +1.7     | -        | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6     | global route              | -54       | -3.7     | +2.1 / +2.4     | 32 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6     | detailed route            | not kept  |          |                 | -        | 0          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6     | detailed route, ECO       | -49       | -2.8     | +2.6 / +1.9     | -        | 0          | clock-pin slew repair; the GDS   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-6h    | detailed route, ECO       | -72       | -14.1    | -35.9 / -52.8   | -        | 0          | input hold 35 ps tighter; not    |
|                 |                           |           |          |                 |          |            | taken                            |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-7     | detailed route, ECO       | -63       | -5.4     | +4.7 / +2.2     | 14 (1)   | 0          | M5 pairs every 4.5 um; IR only   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-8     | detailed route, ECO       | -47       | -8.9     | +2.3 / +1.9     | not kept | 0          | sign-off extraction; sign-off:   |
|                 |                           |           |          |                 |          |            | -48.2 ps on 53 ends, hold met    |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-9     | detailed route, ECO       | -69       | -10.8    |                 |          | 0          | readout next state by ready; not |
|                 |                           |           |          |                 |          |            | taken                            |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-10    | detailed route, ECO       | -43       | -2.9     | +6.0 / -13.7    |          | 0          | flags on the free clock, clock   |
|                 |                           |           |          |                 |          |            | buffers under VDD; sign-off:     |
|                 |                           |           |          |                 |          |            | -29.4 ps, hold -10.6 ps at FF    |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-11    | detailed route, ECO       | -92       | -37.3    |                 |          | 0          | readout data enable; not taken   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-12    | detailed route, ECO       | -42       | -1.2     |                 | 34 (1)   | 0          | output delays read as sign-off   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-13    | detailed route, ECO       | -45       | -1.3     | +3.4 / -9.9     | 34 (1)   | 0          | routed trunk balance; sign-off:  |
|                 |                           |           |          |                 |          |            | -44.9 ps, hold -8.5 ps at FF; IR |
|                 |                           |           |          |                 |          |            | 2.44% / 2.49% with the tiles     |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-14    | detailed route, ECO       | -52       | -0.68    | +2.1 / +0.7     | 34 (1)   | 0          | constraints read again after     |
|                 |                           |           |          |                 |          |            | extraction; sign-off: -45.4 ps   |
|                 |                           |           |          |                 |          |            | on 34 ends, hold -0.08 ps at FF; |
|                 |                           |           |          |                 |          |            | GDS                              |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-15    | detailed route, ECO       | -42       | -3.52    | +7.9 / +1.1     | 34 (1)   | 0          | M8 and M9 at 2 um every 6 um;    |
|                 |                           |           |          |                 |          |            | whole sign-off: -42.3 ps on 334  |
|                 |                           |           |          |                 |          |            | ends, hold -1.2 ps at FF, IR     |
|                 |                           |           |          |                 |          |            | 1.57% / 1.65%; GDS               |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-16    | detailed route, ECO       | -54       | -0.55    | +2.7 / +1.0     | 25 (1)   | 0          | tile-route-3's views (channel    |
|                 |                           |           |          |                 |          |            | budget 420 ps)                   |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-17    | detailed route, ECO       | -54       | -1.78    | +3.2 / +1.0     | 25 (1)   | 0          | trunk repeaters 150 um, midway   |
|                 |                           |           |          |                 |          |            | alignment                        |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-18    | detailed route, ECO       | -37       | -0.13    | +8.7 / +0.8     | -        | 0          | readout output gate; sign-off:   |
|                 |                           |           |          |                 |          |            | -37.7 ps on 7 ends, hold +0.6 ps |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-19    | detailed route, ECO       | +3.3      | 0        | +7.6 / +0.9     | -        | 0          | LVT twins of the missed gates,   |
|                 |                           |           |          |                 |          |            | e_dma_ready's enable branch ahead|
|                 |                           |           |          |                 |          |            | of its hold buffer               |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-19b   | detailed route, ECO       | -0.35     | -0.0004  | +7.6 / +0.9     | -        | 0          | twins and repair without the port|
|                 |                           |           |          |                 |          |            | branch; not taken                |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+

(1) tracks over the adjusted capacity of M2 to M7, every one of them with free tracks.
