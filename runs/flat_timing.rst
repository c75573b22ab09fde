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
