Flat timing across the levels
=============================

``make flat-timing`` times the top's routed netlist with the tile's routed netlist in each of the 8
instances, each SPEF on its own instance path, with the top's constraints of each mode and propagated
clocks. Run flat-19 took the layouts of top-route-19 and tile-route-3 (commit 42719ce), at about half
a minute a session:

+--------+-------+---------------+---------------+--------------+--------------+
| corner | mode  | setup WNS     | setup TNS     | hold WNS     | hold TNS     |
+========+=======+===============+===============+==============+==============+
| SS     | func  | -48.3 ps      | -33.52 ns     | +0.5 ps      | 0            |
+--------+-------+---------------+---------------+--------------+--------------+
| SS     | shift | +516.3 ps     | 0             | +0.5 ps      | 0            |
+--------+-------+---------------+---------------+--------------+--------------+
| FF     | func  | +124.3 ps     | 0             | -25.5 ps     | -0.081 ns    |
+--------+-------+---------------+---------------+--------------+--------------+
| FF     | shift | +635.6 ps     | 0             | -25.5 ps     | -0.081 ns    |
+--------+-------+---------------+---------------+--------------+--------------+

The same layout meets setup and hold in the top's own sign-off, which times the tiles by their views.
On top-route-15 with tile-route-2 the flat figures were -88.7 ps of setup (TNS -163.3 ns) and -14.3 ps
of hold at FF.

Setup into the tiles
--------------------

Every setup miss runs from an input port into a tile's register, with the worst in each column
between -26.4 and -48.3 ps. The worst::

    Startpoint: s_sb_credit[9] (input port clocked by core_clk)
    Endpoint: g_column[2].u_tile/g_lane[1].u_channel.down_credits[3]$_DFF_P_
     869.7 ^ g_column[0].u_tile/u_writer.beat_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    1169.7 v input external delay
    1307.7 v hold35611/Y (BUFx4_ASAP7_75t_R)
    1508.1   data arrival time
    1459.8   data required time
     -48.3   slack (VIOLATED)

Two parts of the miss do not appear in the top's sign-off:

- The port budgets count from the registers' mean clock arrival. Flat, nearly all registers are the
  tiles', and the reference register is a tile's (869.7 ps late arrival at SS). In the top's sign-off
  the tiles' registers are hidden in their views, so the mean is the top's own registers', and the
  reference arrives at 857.8 ps, 11.9 ps earlier. The top's registers run 29 ps before the tiles' at SS
  and 26 ps at FF (runs/top_route.rst, Routed repair of the last setup misses).
- The tile's views are written without derates, so their setup and hold checks leave out the 5%
  derates of the tile's own clock tree and input logic. On this path that is 25.7 ps: 301 ps of tree
  inside the tile and 200 ps of logic from the tile's pin to the register.

Run views-derate-1 wrote the tile's views again from tile-route-3 with the tile's derates in the
views' constraints, as a trial outside the flow. The checks moved and the delay arcs did not:

+-------------------------------+---------------+---------------+
| arcs of the slow view         | mean change   | largest       |
+===============================+===============+===============+
| setup (752 pins, rise/fall)   | +26.8 / +27.8 | +82.3 ps      |
+-------------------------------+---------------+---------------+
| hold                          | +27.4 / +28.3 | +30.5 ps      |
+-------------------------------+---------------+---------------+
| clock to output (1,394 arcs)  | 0             | 0             |
+-------------------------------+---------------+---------------+

The fast view's hold arcs grow by about 11 ps (``s_sb_credit[1]`` 133.3 to 144.5 ps). Timed with
those views, the routed top of top-route-19 misses setup by 22.2 ps at SS on the tiles' credit and
snapshot inputs, and hold by 14.4 ps at SS and 12.5 ps at FF on the tiles' channel inputs. These
figures come from the layout tool's timer on the sign-off extraction of top-route-19, not from the
sign-off command.

Hold to the output ports
------------------------

The hold misses at FF are outputs of the top's registers: ``e_term_out[0]`` and ``[1]`` at -25.5 and
-24.6 ps, and ``e_dma_data`` down to -5.7 ps. The termination detector's register is clocked at 417.2
ps, while the reference register, a register of tile 7, arrives at 508.4 ps against a mean of 475.2 ps
over all registers. In the top's sign-off the same outputs meet hold, since the reference is one of
the top's own registers.

Both causes taken together
--------------------------

Run top-route-20, a trial outside the flow, built the top again from the tile views of
views-derate-1 (the tile's four derate lines added to the views' constraints), with the routed
alignment of the top's registers stopping within 8 ps in place of 25 ps (one more alignment cell). The alignment then held at SS and not at FF, and the layout's timing and flat
timing came within 7 ps of each other:

+---------------------------------------+------------------+------------------+
| figure                                | top-route-19     | top-route-20     |
+=======================================+==================+==================+
| top's registers against the tiles',   | -29 / -26        | -3 / -22         |
| SS / FF, midway (ps)                  |                  |                  |
+---------------------------------------+------------------+------------------+
| tile pins' spread at SS (ps)          | 23.5             | 4.1              |
+---------------------------------------+------------------+------------------+
| layout setup WNS / TNS at SS          | +3.3 / 0         | -61.5 / -6.72 ns |
+---------------------------------------+------------------+------------------+
| layout hold WNS at FF (ps)            | +0.9             | +0.6             |
+---------------------------------------+------------------+------------------+
| flat setup WNS at SS func (ps)        | -48.3            | -68.0            |
+---------------------------------------+------------------+------------------+
| flat hold WNS, SS / FF (ps)           | +0.5 / -25.5     | -9.3 / -0.1      |
+---------------------------------------+------------------+------------------+

The worst end of top-route-20 is ``s_sb_credit[6]`` into tile 1 at -61.4 ps in the layout's timing.
Its reference register now arrives at 894.0 ps at SS, 36 ps later than on top-route-19, and the port
reaches the tile pin through three hold buffers and the port buffer in 129.6 ps. The hold buffers are
there for FF, where the top's registers still run 22 ps before the tiles' and the views' hold checks
grew by about 11 ps. The top's register tree is made of cells alone (a chain of ``BUFx4`` delay cells
and the tree's buffers), while the path to a tile's registers runs some 500 um of trunk wire, whose
delay changes little between corners, so the two cannot be aligned at both corners by delay cells at
the root.

What this leaves
----------------

The flat misses come from two causes, which the hierarchical sign-off cannot see: the top's register
tree runs 26 to 29 ps ahead of the tiles' registers at both corners, and the tiles' views carry no
derates on their checks. With both taken up (top-route-20) the layout's timing and flat timing agree,
and both miss setup by about 60 ps on the top's inputs into the tiles. Closing that needs a register
tree at the top that tracks the tiles' across corners, so that the hold buffers on those inputs can
go, for example the top's registers fed from the trunk at the tiles' depth. Neither top-route-20 nor
such a tree is in the flow, and the hierarchical sign-off of top-route-19 rests on views without the
tile's derates.

Two more attempts
-----------------

Run top-route-20 was the first attempt at the flat misses. Two more followed, each on its own cause,
on trial branches outside the flow. Neither closes, and what they show sets the limit.

Register tree through a trunk run (top-route-21)
................................................

Cause taken up: the trunk's wires give about 130 ps at both corners, while the delay cells at the root
of the top's register tree are cells alone, nearly twice as fast at FF as at SS. Aligned at SS by
delay cells, the top's registers ran 22 ps early at FF (top-route-20). Timed on the final layout of
top-route-19, the trunk path to tile 3's clock pin has 135.7 ps of wire at SS and 130.1 ps at FF, and
its cells 369 and 190 ps.

Fix: the register tree takes its clock through two segments of trunk buffer and wire, out and back
along the trunk's rows (``BUFx16f_ASAP7_75t_R``, 148 um each), ahead of the delay cells, with the
derated tile views and the 8 ps alignment of top-route-20. Built from the placement of top-route-20.

Result: the registers now track the tiles the other way. Midway between early and late arrival, by the
same measure on both layouts (top's registers minus the tiles' registers, so that a negative figure
is an early register):

+----------------------------------------+------------------+------------------+
| figure                                 | top-route-19     | top-route-21     |
+========================================+==================+==================+
| top's registers against the tiles',    | -16.2 / -20.3    | -31.1 / +3.1     |
| SS / FF (ps)                           |                  |                  |
+----------------------------------------+------------------+------------------+
| tile clock pins, mean at SS (ps)       | 512.6            | 631.5            |
+----------------------------------------+------------------+------------------+
| layout setup WNS at SS (ps)            | +3.3             | -70.3            |
+----------------------------------------+------------------+------------------+
| layout hold WNS, SS / FF (ps)          | +7.6 / +0.9      | -7.9 / +1.2      |
+----------------------------------------+------------------+------------------+
| flat setup WNS / TNS at SS func        | -48.3 / -33.5 ns | -107.9 / -358 ns |
+----------------------------------------+------------------+------------------+
| flat hold WNS, SS / FF (ps)            | +0.5 / -25.5     | -1.7 / -14.8     |
+----------------------------------------+------------------+------------------+

The run's two wires gave 48.3 and 57.3 ps at SS and 45.6 and 54.7 ps at FF, twice the trunk's own per
segment, and the whole run 274 ps at SS. It over-corrected: the top's registers now run 34 ps later,
against the tiles', at FF than at SS, where top-route-20 had them 19 ps earlier. Its latency also came
on top of the trunk's: the routed alignment put two cells ahead of the trunk, which stepped the
registers from 32 ps late through 12 ps late to 30 ps early at SS, and stopped there. The tiles' clock
pins came 119 ps later and the top's registers 104 ps later than on top-route-19, and the derates on
the paths that cross the levels grew with them. On the placement's wire estimates the run put the top's
registers 65 ps after the tiles' at FF after the tree (38 ps on top-route-19, by the same measure),
so hold repair found 5,387 ends on the paths from the tiles into the top's registers and stopped at
its buffer limit twice, after 10,530 buffers at the tree's repair and 12,624 at global routing (1,847
and 15 on top-route-19); the design area rose to 91,925 um2.

The worst end is ``s_sb_credit[1]`` into tile 0 (layout timer, SS, func). The reference register
arrives at 964.9 ps, the port reaches the tile pin through its port buffer and two hold buffers in
169 ps, the tile's clock pin arrives at 584.8 ps early, and the derated view's setup check is 61.9 ps:
-68.6 ps. The same input into tile 4 misses hold by 12.1 ps against the view's hold check of 278.0
ps. The input's window is closed at SS from both sides at once.

Hold budget of the tile's channel inputs (tile trial of the third attempt)
..........................................................................

Cause taken up: the specification's port budgets give the tile's channel inputs 60 ps of the top's
on-chip variation on the setup side (420 ps) and none on the hold side (-min 0), so that the top pads
hold on its own wire. The top's reference register and the tile's clock pin share no clock path, so
the padding that the top needs at SS is about 0.1 of the trunk's latency, some 50 ps, and it delays the
setup path by as much again.

Fix: the tile's channel inputs take ``set_input_delay -min -60``, so that the tile pads its own short
input paths instead, with the derated views. The tile was built again from synthesis (trial
tile-route-4, on the same outline).

Result: the tile does not close, so the top was not built on it:

+----------------------------------------+------------------+------------------+
| figure                                 | tile-route-3     | tile-route-4     |
+========================================+==================+==================+
| setup WNS / TNS at SS (ps)             | +3.4 / 0         | -42.5 / -15,489  |
+----------------------------------------+------------------+------------------+
| hold WNS, SS / FF (ps)                 | +12.4 / +6.5     | -33.6 / -49.5    |
+----------------------------------------+------------------+------------------+
| hold buffers of the tree's repair      | 3,085            | 4,475            |
+----------------------------------------+------------------+------------------+
| cell area, utilization                 | 5,024 um2, 73%   | 5,251 um2, 76%   |
+----------------------------------------+------------------+------------------+

(flow reports of the tile's final stage.) The worst setup end is ``n_sb_data[143]`` into
``g_lane[2].u_channel.input_data[15]``, a register with the pin as its only input: seven hold buffers
give 230 ps at SS, and the path misses by 38.5 ps. The hold padding that 60 ps needs at FF costs about
twice as much at SS, so a single-register input cannot take both 420 ps of setup budget and -60 ps of
hold budget.

What limits the channel inputs
..............................

Across both levels a channel input must fit, within one period of 740.7 ps, the external window of
300 ps (0 to 300 ps, from the locked limits), the clock uncertainty of 22 + 8 ps, the top's port buffer
and wire, the derates of the top's clock on both sides of the window, and the tile's own window from
the pin, its view's setup check plus its hold check. With no clock path shared between the top's
reference register and the tiles' clock pins, the top's derates take about 0.1 of the trunk's latency
on each side, 50 ps at SS on top-route-19 and 63 ps on top-route-21. On ``s_sb_credit[1]`` the tile's
own window is 340 ps (setup check 61.9 ps, hold check 278.0 ps in the derated slow view): the pin
reaches some registers by short paths and others through the credit counters' logic (flat, its worst
hold end is a ``withheld`` register and its worst setup end a ``down_credits`` register). On top-route-21 that input misses setup by
68.6 ps and hold by 12.1 ps at SS at once, so no place of its data in the window serves.
Aligning the top's registers, in either of the ways tried, cannot close it, and the hold side cannot
move into the tile. What is left are changes to the structure: a shorter trunk, a clock path that the
top's reference register shares with the tiles, or fewer inputs whose short and long paths diverge
inside the tile. None was made.

Flat timing in OpenSTA (flat-19b)
---------------------------------

The layout tool times an output port's setup from the early arrival of the register that its delay
names, where OpenSTA and sign-off take the late one (``tools/README.rst``). Flat, every output port's
reference is a tile register, and the layout's hooks that correct this do not run in the flat
sessions. ``make flat-timing`` now runs the same script in OpenSTA. On the same layouts and
constraints (top-route-19 with tile-route-3):

+--------+-------+------------------------+------------------------+------------------------+
| corner | mode  | setup WNS / TNS        | hold WNS, layout tool  | hold WNS, OpenSTA      |
+========+=======+========================+========================+========================+
| SS     | func  | -51.9 ps / -40.39 ns   | +0.5 ps                | +2.6 ps                |
+--------+-------+------------------------+------------------------+------------------------+
| SS     | shift | +576.7 ps              | +0.5 ps                | +1.6 ps                |
+--------+-------+------------------------+------------------------+------------------------+
| FF     | func  | +124.4 ps              | -25.5 ps               | +1.1 ps                |
+--------+-------+------------------------+------------------------+------------------------+
| FF     | shift | +665.0 ps              | -25.5 ps               | -1.1 ps                |
+--------+-------+------------------------+------------------------+------------------------+

The hold misses at ``e_term_out`` and ``e_dma_data`` were the layout tool's reading, as was the
-27.5 ps of setup at ``e_dma_valid``. The worst setup, -48.3 ps in the layout tool, is -51.9 ps in
OpenSTA. What stays are the setup misses from the input ports into the
tiles, at SS in func: the credit inputs into the channels' counters and send state (``down_credits``,
``count``, ``head_select``, ``withheld``, down to -51.9 ps), the snapshot valid inputs into the writer
(``beat_data``, ``south_left``, ``turn_south``, down to -48.9 ps), ``scan_in`` into the first flop of a
tile chain (-34.9 ps) and ``s_snap_data`` into ``beat_data`` (-29.4 ps, 6 ends). In shift at FF,
``n_sb_valid`` into two channels' ``write`` registers of tiles 0 and 1 misses hold by 1.1 and
0.01 ps. OpenSTA took about 3 minutes a session, where the layout tool took half a minute.

The worst ``scan_in`` end shows the window at work. The reference is a register of tile 4, at 873.2 ps
(late, SS), and the capturing register of tile 2 sees its clock at 764.1 ps (early): 109 ps apart on
paths that share only the trunk's root. The data runs 296.3 ps of external delay, the port buffer
(63.8 ps, a ``BUFx2``), two hold buffers of the top (112.8 ps), the tile's input buffer and a tile
repair buffer (110.0 ps), so that half of its path is padding for hold at FF.

More attempts
-------------

Five more trials, each outside the flow, took up the window of the credit and snapshot valid inputs
from the tile's side and the top's, and the length of the trunk. None closes.

+------------------+----------------------------------------------+----------------------------------+
| run              | change                                       | result                           |
+==================+==============================================+==================================+
| tile-route-5     | ``-min -40`` on the credit and snapshot      | tile -29.3 ps setup at SS, hold  |
|                  | valid inputs only, so that the tile pads     | -26.1 / -35.7 ps at SS / FF:     |
|                  | their short paths, with derated views        | the short and long paths end on  |
|                  |                                              | the same registers               |
+------------------+----------------------------------------------+----------------------------------+
| tile-route-6     | every register that the credit pin or the    | tile -9.9 ps at SS; synthesis    |
|                  | writer's accepts decide computed for each    | merged the selections back, and  |
|                  | value of the pin, the pin only selecting     | the credit window stayed 286 ps  |
|                  | (RTL, no change of function, not simulated)  | (280 to 292 ps before)           |
+------------------+----------------------------------------------+----------------------------------+
| tile-route-7     | credit inputs given 440 or 450 ps of         | tile -15.4 ps at 450 (credits    |
|                  | external delay, 20 or 30 ps more for the     | and valids), -1.5 ps at 440      |
|                  | top's hold padding                           | (both), -5.4 ps at 440 (credits) |
+------------------+----------------------------------------------+----------------------------------+
| top-route-25     | the top's input buffers of tile pins held at | top -40.4 ps at SS: the hold     |
|                  | ``BUFx6f`` (repair at placement had taken    | repair padded the same inputs    |
|                  | them to ``BUFx2``)                           | with four buffers (143 ps at SS) |
+------------------+----------------------------------------------+----------------------------------+
| top-route-26     | trunk nets at twice the width and spacing,   | tile pins at 386 ps in the tree's|
|                  | so that the trunk and the top's register     | estimate, 494 to 508 ps routed:  |
|                  | tree come shorter                            | the router kept the default width|
|                  |                                              | (``DRT-9919``); top -20.1 ps     |
+------------------+----------------------------------------------+----------------------------------+

(flow reports of each run's last stage; windows are the sum of the worst setup and hold checks of a
pin in the slow view.) Each of the four tops built in this period with the trunk as it is missed setup on the credit inputs,
by 9.2 to 75.8 ps (``runs/top_route.rst``, "Trials after release 1.0"), where top-route-19 meets them.
On top-route-23, the closest, the two worst credit inputs miss setup by 9.2 and 7.2 ps with 4.5 and
4.3 ps of hold in hand at FF, which a hold buffer's delay, about half as large at FF as at SS, cannot
trade. The window of a credit input is about as wide as what it must hold, so the signed-off top rests
on a margin of a few ps there. The changes of structure named above are still what is left. Registering
the credit inputs at the tile's pin would also change the credit timing at the pins, which the
interface and both benches specify.

On top-route-29
---------------

top-route-29 is top-route-19 with the register port's mend and the SRAM's 55 ps setup and hold times
(``runs/top_route.rst``). ``make flat-timing`` on it with tile-route-3 (run flat-29):

+--------+-------+-------------------+---------------+
| corner | mode  | setup WNS / TNS   | hold WNS (ps) |
+========+=======+===================+===============+
| SS     | func  | -49.7 / -35.9 ns  | +4.7          |
+--------+-------+-------------------+---------------+
| SS     | shift | +576.7            | +4.0          |
+--------+-------+-------------------+---------------+
| FF     | func  | +124.7            | -3.5          |
+--------+-------+-------------------+---------------+
| FF     | shift | +665.0            | -0.0          |
+--------+-------+-------------------+---------------+

Setup still misses on the inputs into the tiles, as before. The hold miss at FF in func was column
6's SRAM address (``g_column[6].u_sram_port.u_sram.u_ram/addr_in[7]``, -3.47 ps) at the 55 ps hold
time, where the layout's own timing gave +1.2 ps and the sign-off command's +5.0 ps.

That difference came from the parasitics, not the timer. The script's SPEFs came from the layout
tool's extraction (the top's file was 103 MB, the sign-off's 196 MB). In one OpenSTA session with the sign-off's
libraries and the top's func constraints, that end read -3.48 ps with the script's SPEF of the top,
and +4.96 ps with the sign-off's SPEF or with the flow's own (``flow/top/extract.tcl``, in
OpenROAD). The address net's load was 20.4 fF against 23.3 fF, and its arrival 12.6 ps earlier, with
the SRAM's clock 4.1 ps earlier.

Since commit 5fac14c the script extracts both levels in OpenROAD with the platform's cut
resistances, as the flow and the sign-off do. Run flat-29b, the same layouts:

+--------+-------+-------------------+---------------+
| corner | mode  | setup WNS / TNS   | hold WNS (ps) |
+========+=======+===================+===============+
| SS     | func  | -45.9 / -37.6 ns  | +4.1          |
+--------+-------+-------------------+---------------+
| SS     | shift | +578.6            | +2.5          |
+--------+-------+-------------------+---------------+
| FF     | func  | +124.2            | +2.2          |
+--------+-------+-------------------+---------------+
| FF     | shift | +665.7            | +0.8          |
+--------+-------+-------------------+---------------+

Hold is met at every corner and mode. The worst end at FF in func is column 4's SRAM write data
(``wd_in[20]``, +2.17 ps), and column 5's address is +2.42 ps. Setup misses by 45.9 ps on the credit inputs into the tiles
(``n_nb_credit[13]`` into column 3's lane 5 count, and the like), 32.6 to 45.9 ps in every column.

The tile's views come from the layout tool's extraction of the tile too. Views written in the same
way from the OpenROAD extraction of tile-route-3 (one corner a session) left the top's worst setup
slack at SS unchanged (+5.5 ps) and moved its worst hold at FF from +1.2 to +1.4 ps, in an OpenSTA
session with the sign-off's SPEF of top-route-29 and the func constraints (a trace outside the flow,
not kept). The views were not changed.
