Top route on the upright SRAM floorplan
=======================================

The top was replanned around upright SRAMs on a 180 um column pitch (1,440 x 180 um) and taken from
synthesis to a routed GDS. Every figure below is from the RTL with ``tokens_due`` and from the tile's
routed views, unless a row says otherwise. Slack is at SS with 5% OCV and the setup uncertainty. The
flow's own figures are laypnr's, on estimated or extracted wires. Sign-off's figures are from its own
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
| top-route-2     | detailed route, ECO       | -233      | -22.2    | +4.6 / +0.9     | -        | 0          | extracted, laypnr                |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+

| top-route-3     | placement                 | -75       | -0.29    | not run         | -        | -          | RTL 18f33e7                      |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | clock tree and repair     | -103      | -14.6    | +2.9 / -22.3    | -        | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | global route              | -104      | -13.8    | -8.4 / -20.6    | 62 (1)   | -          |                                  |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+
| top-route-3     | detailed route, ECO       | -95       | -6.1     | -9.2 / -25.1    | -        | 0          | extracted, laypnr; the GDS       |
+-----------------+---------------------------+-----------+----------+-----------------+----------+------------+----------------------------------+

(1) tracks over the adjusted capacity of M2 to M7, every one of them with free tracks.
