Tile route to GDS
=================

The tile is taken from its placed database through the clock tree, global and detailed routing, an
ECO stage on the routed database and the fillers to the final DEF, netlist and GDS. The hand-off LEF
and the slow, typical and fast Liberty views are written from the routed database, each corner in a
session of its own. The make targets run in this order: ``tile-synth``, ``tile-floorplan``,
``tile-place``, ``tile-cts``, ``tile-route``, ``tile-final``, ``tile-gds``, ``tile-views`` and
``tile-picture``. Every stage saves its database, and a stage reruns only when its scripts,
constraints or the product of the stage before it change. The figures below come from the RTL with
the RESUME token and ``tokens_due`` (17,791 cells, 9,074 flip-flops after synthesis).

Outline
-------

The tile is 140 um wide, and its height is the row count nearest 62% utilization with every
flip-flop counted as its scan twin. On the earlier RTL that was 184 rows (51.84 um). The new RTL adds
19.5 um\ :sup:`2` of cells, which gives 184.8 rows, so the tile is 185 rows and 140 x 52.11 um. The
pins to top logic are found by query, every signal port that is not a lane, snapshot or clock pin, so
``tokens_due`` joined them at the east end of the south group without a change to the pin script.
Every other pin kept its place, with the clock pin at x = 69.996 um on the south edge, until the
change of the supply grid below.

Clock tree on the earlier RTL
-----------------------------

The first trees were built on the earlier RTL. Every trial missed setup at SS by about 50 ps on the
channels' credit pins, where the credit decides the send and so reaches the output data registers,
the read pointer and the counters through about 300 ps of logic after the 360 ps port budget. Input
delays count from the mean clock arrival, so the 5% clock derates cost about 2 x 5% of the insertion
delay on every port path, and the timer removes no pessimism against the reference pin.

+-------+----------------------------------------------+------------------+----------+-----------+--------+
| trial | tree                                         | latency, SS (ps) | WNS (ps) | TNS (ns)  | hold   |
|       |                                              |                  |          |           | buffers|
+=======+==============================================+==================+==========+===========+========+
| t1    | skew bound 20 ps, clock gates at x1          | 356 to 382       | -59.2    | -9.39     | 4,482  |
+-------+----------------------------------------------+------------------+----------+-----------+--------+
| t2    | t1 with the gates free to be sized           | 343 to 355       | -55.0    | -6.86     | 3,721  |
+-------+----------------------------------------------+------------------+----------+-----------+--------+
| t4    | t2, repair at a higher price for area        | 343 to 356       | -54.9    | -2.92     | 3,701  |
+-------+----------------------------------------------+------------------+----------+-----------+--------+
| t5    | t4 with a skew bound of 45 ps                | 282 to 298       | -49.4    | -1.84     | 2,163  |
+-------+----------------------------------------------+------------------+----------+-----------+--------+

In t5 the worst path was the gating check of a channel's input clock gate, whose enable is the
valid pin. The sizing had taken ``ICGx5p33DC``, whose enable needs 107 ps of setup at SS against 57
ps for ``ICGx1`` to ``ICGx5``, so the ``DC`` gates are kept out of the layout. Useful skew and a
tree delayed for late inputs, both asked of the tree builder, changed no register's arrival. A swap to
low-threshold twins changed nothing either, because the placed database did not yet hold the LVT
cells. The LVT views are now read from the floorplan on, and repair takes a faster twin where it pays
(2,475 of 25,544 cells in the final layout).

The new RTL placed with WNS +36.8 ps at SS on ideal clocks, against -4.1 ps for the earlier one on
the same outline, and met setup after the tree, so no trial on the earlier RTL decided more than the
bound and the gate sizes.

Root gate and scan chain ends
-----------------------------

The root gate and its enable register are now fixed in the first row just inside the clock pin (at x =
69.282 and 67.932 um in the final layout). Before that the placer had put the gate 50 um east of the
pin. The tree grew from 283 to 335 ps at SS, and setup fell from +10.3 to -1.5 ps. The worst path then
ran from the last flip-flop of chain 0, an input register of lane 1 on the west side, across the tile
to ``scan_out[0]``, which has 40% of the period after the top's 60%::

   -444.4  579.9   output external delay
           581.2   data arrival time
            -1.3   slack (VIOLATED)

The scan ports share the south edge with the other pins to top logic, so the chains are now stitched
as loops (``scan_loops``), each ending on the flip-flop nearest its ``scan_out`` pin. Setup after the
tree rose to +13.3 ps.

Routed timing
-------------

The first detailed route read hold -25.1 ps at SS, because the extraction had not reached the timer
and the routed nets were timed without wires. The routed stages now write the extraction as SPEF and
read it for each corner, after the database is written, since extraction drops the router's patches.
With it the routed tile read +18.1 ps of setup at SS and +2.5 ps of hold at FF, and the quick sign-off
read hold +1.0 ps at FF, from ``scan_in[2]`` to the SI pin of the first flip-flop of chain 2.

Hold inside a block read 4 to 6 ps worse in flat timing at the top than in the block alone, so the
ECO stage holds hold 6 ps clear. On that layout one round added 391 hold buffers, rerouted the touched
nets with no router violation, and took sign-off hold to +8.8 ps at a setup cost of 5 ps. The layouts
below met the 6 ps in the routed stage already, and the ECO stage left them as they were. Its count
of router markers has only been seen at zero.

Supply grid
-----------

The first full sign-off failed the static drop inside the tile:

   fail drop/VDD: 1.5676 % (at most 0.6), 11 mV at _19732_ (31.212, 49.41)
   fail drop/VSS: 1.0743 % (at most 0.6), 7.52 mV at clkbuf_leaf_1__09184_ (11.124, 49.14)

The M6 pairs, laid out for the earlier 55.89 um tile, left the rows above y = 46 um fed from one side,
and in the middle rows the drop still reached 4 mV midway between the M5 straps, 10.8 um apart. A
cell draws its current along an 18 nm rail to the nearest single-cut via stack, so the M5 pitch sets
most of the drop. Three grids were compared by the layout tool's own static analysis, with the
typical corner and an input activity of 0.2, on complete runs of the flow. That analysis read the
first grid 1.16 times as high as sign-off did for VDD and 1.35 times for VSS.

+-------------------------------------------+-----------+-------------+---------+-------------+
| grid                                      | VDD max   | VDD mean    | VSS max | pin groups  |
|                                           | (%)       | (mV)        | (%)     | apart       |
+===========================================+===========+=============+=========+=============+
| M5 0.12 um every 10.8 um, M6 from 1.35 um | 1.82      | 4.48        | 1.45    | 34 tracks   |
+-------------------------------------------+-----------+-------------+---------+-------------+
| M5 0.12 um every 5.4 um, M6 centred       | 0.79      | 1.80        | 0.77    | 24 tracks   |
+-------------------------------------------+-----------+-------------+---------+-------------+
| M5 0.216 um every 5.4 um, M6 centred      | 1.02      | 1.12        | 0.88    | 15 tracks   |
+-------------------------------------------+-----------+-------------+---------+-------------+
| M5 0.12 um every 2.7 um, M6 centred       | 0.43      | 0.77        | 0.44    | 4 tracks    |
+-------------------------------------------+-----------+-------------+---------+-------------+

The wider M5 straps lowered the mean but left single hot cells between straps, so the last grid was
taken. Its straps take more M5 tracks, so every signal pin moved, while the pins keep every third free
track and the north and south pins of a lane still stand at the same x. The clock pin is now at
x = 69.804 um.

Routing layers and DRC
----------------------

The first full sign-off also found one marker of the kit's deck that stock blocks do not have, in an
``OR2x4`` at (111.57, 17.68) um:

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (111.57, 17.68) in qdc_tile; stock blocks have none

The router had joined two vias on the cell's output pin with its own M1 wire. Detailed routing now
starts on M2, as the platform's own flow does, and the tile has no router wire on M1 (170 um before).
The sign-off deck runs on 36 of the 84 windows of the die.

Results
-------

The figures are those of the final layout (M5 every 2.7 um, routing from M2). Slack is at SS for
setup and at SS, TT and FF for hold, with OCV and uncertainty, on the layout tool's estimates up to
global routing and on the extracted wires after it.

+-----------------------+-----------+--------------+-------------+------------+-------+-------------------+
| stage                 | WNS, SS   | TNS, SS (ps) | hold, SS/TT | overflow   | DRC   | cells, area (um2) |
|                       | (ps)      |              | /FF (ps)    |            |       |                   |
+=======================+===========+==============+=============+============+=======+===================+
| placement             | +34.5     | 0            | +20.4/+8.4  | not run    | -     | 20,459, 4,494     |
|                       | (ideal)   |              | /+5.0       |            |       | (65%)             |
+-----------------------+-----------+--------------+-------------+------------+-------+-------------------+
| clock tree and repair | +4.4      | 0            | +23.7/+18.6 | -          | -     | 25,198, 5,002     |
|                       |           |              | /+7.7       |            |       | (73%)             |
+-----------------------+-----------+--------------+-------------+------------+-------+-------------------+
| global route and      | +10.2     | 0            | +22.2/+18.5 | 0          | -     | 25,544, 5,036     |
| repair                |           |              | /+8.8       |            |       | (73%)             |
+-----------------------+-----------+--------------+-------------+------------+-------+-------------------+
| detailed route, ECO,  | +12.5     | 0            | +15.7/+14.0 | 0          | 0     | 25,544, 5,036     |
| final, extracted      |           |              | /+7.5       |            |       | (73%)             |
+-----------------------+-----------+--------------+-------------+------------+-------+-------------------+

Cells exclude the 837 taps and the 66,579 fillers, and 2,475 of them are low-threshold twins. The tree
holds 939 clock buffers, and the repairs after it 4,099 hold buffers. The global route used 38% of
the routing resources, with 78% in the fullest place. The whole flow from the floorplan to the views
takes about 80 s.

Clock tree
----------

The sink groups of the final layout, from ``scripts/clock_report.tcl`` on the extracted wires, in ps.
The sign-off bar for port registers is 37 ps from the mean of all registers.

+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| corner | group                    | sinks | min   | max   | mean  | spread | off mean |
+========+==========================+=======+=======+=======+=======+========+==========+
| SS     | port registers, 0 gates  | 42    | 348.1 | 353.2 | 351.1 | 5.1    | 8.2      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| SS     | port registers, 1 gate   | 579   | 344.5 | 352.2 | 348.7 | 7.7    | 7.3      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| SS     | port registers, 2 gates  | 1,123 | 340.2 | 348.6 | 344.9 | 8.4    | 4.7      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| SS     | all registers            | 9,074 | 339.2 | 353.2 | 345.0 | 13.9   | 8.2      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| TT     | all registers            | 9,074 | 238.0 | 250.4 | 245.7 | 12.4   | 7.7      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| FF     | port registers, 0 gates  | 42    | 181.5 | 185.4 | 183.8 | 3.9    | 7.9      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| FF     | port registers, 1 gate   | 579   | 182.3 | 187.6 | 185.2 | 5.3    | 7.1      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| FF     | port registers, 2 gates  | 1,123 | 182.6 | 192.4 | 187.7 | 9.9    | 6.9      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+
| FF     | all registers            | 9,074 | 181.3 | 195.2 | 189.4 | 13.8   | 8.1      |
+--------+--------------------------+-------+-------+-------+-------+--------+----------+

The three chain-end entry registers behind 3 gates are port registers in the shift mode and lie within
3.1 ps of the mean at every corner.

Sign-off
--------

The full sign-off of the final layout passes 26 checks and fails two, neither of them in the layout.
The row ``qdc_tile:slack`` of the pending list, written for the placed tile, now covers nothing, and
``runs/signoff.csv`` has no row for the tile yet.

+-------------------------------+------------------------+------------------------+
| figure                        | first layout           | final layout           |
+===============================+========================+========================+
| setup slack (SS)              | +21.9 ps               | +15.3 ps               |
+-------------------------------+------------------------+------------------------+
| hold slack (FF)               | +8.8 ps                | +7.2 ps                |
+-------------------------------+------------------------+------------------------+
| static drop, VDD / VSS        | 1.57% / 1.07% (fail)   | 0.23% / 0.22%          |
+-------------------------------+------------------------+------------------------+
| deck markers not in stock     | 1, V0.M1.AUX.3 (fail)  | 0                      |
| blocks                        |                        |                        |
+-------------------------------+------------------------+------------------------+
| port registers off the mean   | -                      | 8.8 ps at FF           |
+-------------------------------+------------------------+------------------------+
| clock slew at TT              | -                      | 25.8 ps                |
+-------------------------------+------------------------+------------------------+
| power at TT, workload         | -                      | 17.4 mW                |
+-------------------------------+------------------------+------------------------+

Not checked
-----------

The sign-off deck ran on 36 of the die's 84 windows. The V0.M1.AUX.3 rule alone was run with KLayout
on the whole GDS, and found one marker on the layout with the new grid routed from M1 and none on the
final one. The other rules were not run outside those windows. The grids were compared by the layout
tool's analysis with an input activity of 0.2, not with the workload, and only the last grid went
through sign-off. The ECO stage's count of router markers and its reroute have not been seen with a
marker. Equivalence of the final netlist was left to sign-off (``equiv`` and ``rtl`` pass), and the
equivalence checker was not run on its own.

Channel budget of 420 ps
------------------------

The channel and snapshot pins' budget went from 360 to 420 ps (specification, Port budgets), to count
the on-chip variation of the top's clock trunk. Nothing else changed, and the tile was built again
from synthesis (run tile-route-3): setup +3.4 ps at SS and hold +6.5 ps at FF in the layout's own
timing, 5,024 um2 (73%), and clock latency 327.0 / 231.3 / 177.3 ps at SS / TT / FF. Its whole
sign-off run (tile-signoff-4, ``signoff run signoff/qdc_tile.toml --record -j 4``) ends in SIGNOFF
PASS: setup +10.1 ps at SS, hold +6.4 ps at FF, static drop 0.23%, power 17.2 mW at TT.

A trial also let the channel inputs change 30 ps before the reference edge (``-min -30``), so that
the tile, not the top's wire, would carry the hold delay that the trunk's variation asks for at FF
(run tile-route-3b). The tile then missed setup by 31.5 ps at SS (``n_snap_valid`` into the writer)
and hold by 19.3 ps at FF (``n_nb_credit`` into a channel), since the same pins have long and short
branches inside; it was not taken, and the minimum budget stays 0.
