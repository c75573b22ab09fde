Sign-off excerpts
=================

Short excerpts of the reports of the routed layouts of runs tile-route-2 (RTL at the freeze) and
top-route-5 (RTL with the readout's skid register). The sign-off command's lines are copied from its
reports. The project's own scripts ran on the same final netlists and layouts.

Tile, full sign-off
-------------------

``signoff run signoff/qdc_tile.toml --record`` on tile-route-2::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS qdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +15.3 / +107.7 / +142.2 ps
   * - hold WNS, func, SS / TT / FF
     - +14.5 / +14.5 / +7.2 ps
   * - setup WNS, shift, SS
     - +3,736 ps
   * - clock latency at SS, skew, port-register skew
     - 343 ps, 14.6 ps, 8.8 ps
   * - static IR drop
     - 0.23% (1.64 mV), limit 0.6%
   * - DRC
     - 0 violations beyond the 26,461 markers of rules that stock blocks also break
   * - die, utilization, placed cells
     - 140 x 52.11 um, 73.2%, 25,544
   * - power of the bench's workload run
     - 17.4 mW
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 16 of 20

Top
---

The sign-off command on run top-route-5 (RTL with the readout's skid register). A whole run did not
fit in the machine's 47 GB: the command's own process, which reads the layout flat (about 241,000
cells with the tiles), was stopped by the kernel at 37 GB once, and at 18 GB once with other runs
beside it. The checks were therefore run in groups, ``signoff run signoff/qdc_top.toml --only ...``
each with its own output folder, every check exactly once on the same layout. The first group is the
start of the whole run that the kernel stopped. A first DRC pass in that run ended when the disk
filled, and DRC was run again alone::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        29 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (1346.94, 64.08) in qdc_top, (1346.94, 64.12) in qdc_top; stock blocks have none
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 2.46 % (at most 1.8), 17.2 mV at g_column[0].u_tile (74.832, 89.674)
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 117.89 ps (at most 60), u_reset.core_rst_n_column[0]$_DFF_P_/CLK; 9 of 3925 pins over
            fail slew/shift/TT: 117.89 ps (at most 60), u_reset.core_rst_n_column[0]$_DFF_P_/CLK; 9 of 3925 pins over
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  goals        2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed, 1622 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The routing check ran on its own (``--only routing -j 3``, 27 minutes, 21 GB), on the layout of
run top-route-5 as rebuilt from the same commit, whose final DEF and netlist came out identical
(TNS -7,566.74 ps in the layout tool's final report, as before). Its regional reports listed 72
markers (26 Min Width, 19 of them on M5, 33 EOL keep-out, 13 spacing), which its verdict does not
count; the router's own check of the same layout reports none.

The IR figures are from the ``--only ir`` run on the same layout with the bumps fed over the pad's
height (VDD 1.72%, which passes). The maps of both levels, each scaled to its limit, are in
``doc/images/ir`` (``make ir-maps``): the top's worst drop sits at the centre of every tile. The DRC
markers lie where a top wire ends at tile 7's south edge.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -44.3 ps, 19 ends, TNS -0.21 ns (``g_column[5].u_tile/late`` to the SRAM port's gate enable)
     - -26.9 ps, 81 ends (``w_term_in[0]``)
   * - func, TT
     - +93.4 ps
     - -17.7 ps, 76 ends
   * - func, FF
     - +153.2 ps
     - -20.2 ps, 218 ends (``e_dma_ready`` into the readout's output registers)
   * - shift, SS / TT / FF
     - +492.6 / +578.1 / +623.3 ps
     - -26.9 / -17.7 / -20.2 ps

Every hold miss starts at an input port: ``w_term_in``, ``e_dma_ready``, ``s_sb_credit``,
``n_nb_credit``, ``n_sb_valid``, ``s_snap_valid`` and ``scan_in``. The port budgets count from one
register of the top (``g_column[4].u_sram_port.check_address_final[10]``, 887 ps at SS), whose late
and early arrivals the 5% OCV sets some 90 ps apart at SS.

Netlist checks
--------------

``make check-netlists`` on the final netlists, the tile's of tile-route-2 and the top's of
top-route-5::

    scan qdc_tile: 5 chains of 1814 to 1815 flops, 9074 of 9074 scan flops shifted, pass
    scan qdc_top: 44 chains (tiles' 1814 to 1815, the top's own 1251, 1251, 1251, 172), 76517 of 76517 scan flops shifted, pass
    reset qdc_tile: 0 unknown bits on 11 control outputs after reset from all X, pass
    reset qdc_top: 0 unknown bits on 12 control outputs after reset from all X, pass
    bist qdc_top: clean run passes; stuck0 at column 5, address 700, bit 18 caught in column 5 at address 700, element 2, background 0, pass
    vt qdc_tile: SLVT 0.0%, LVT 9.7%, RVT 90.3% of 25544 cells (limit 25% SLVT), pass
    vt qdc_top: SLVT 0.0%, LVT 0.0%, RVT 100.0% of 37038 cells (limit 25% SLVT), pass
    equiv qdc_tile: EQUIVALENT, exit 0, 10.6 s (golden_x free, scan_en held at 0, clocks core_clk), pass
    equiv qdc_top: EQUIVALENT, exit 0, 3.9 s (golden_x dont_care, scan_en held at 0, clocks core_clk reg_clk), pass

The top's equivalence treats an unknown of the RTL as free (``golden_x dont_care``), because the
readout's 5-bit read pointer can name entries 20 to 31 of its 20-word buffer in the RTL's semantics.
The pointer wraps at 19, so no such read happens. Scan capture is not simulated, and the netlist
simulations run without cell delays.

Power and SRAM enable
---------------------

``make power sram-enable ir-case`` on top-route-5 with tile-route-2: standard-cell power at TT of the
whole block (top and 8 tiles), from the RTL bench's traces mapped by name onto the final netlists,
with extracted parasitics, SRAMs excluded::

    run        bench   cells mW   top mW  tiles mW  hottest tile
    idle       pass       5.176    3.056     2.120    0.265 (c6)
    partial    pass      89.685   11.598    78.086    9.774 (c7)
    workload   pass     167.404   20.676   146.728   18.365 (c7)

    ratio                      value   limit  kind
    idle / full load            3.1%   14.0%  requirement
    partial / full load        53.6%   60.0%  requirement
    fixed part (idle)           3.1%    8.0%  budget
    busy-shared part            4.1%   12.0%  budget
    fixed plus busy-shared      7.1%   20.0%  budget

Every SRAM's chip enable was low in all 3,089 idle and 2,298 partial-load cycles, and high in 3,598
cycles of the snapshot run, which is shown as a control. The full load (168.2 mW with 8 disabled
SRAMs at 0.1 mW) is heavier than the 8-column snapshot (56.6 mW with 8 enabled SRAMs at 3 mW), so it
is the IR case.

Flat timing
-----------

``make flat-timing`` on top-route-5 with tile-route-2: the top's netlist with the tile's netlist in
each of the 8 instances, each SPEF on its instance path, propagated clocks::

    corner  mode   clocks       setup WNS    setup TNS  hold WNS   hold TNS  (ps)
    SS      func   propagated       -54.6     -34556.6     -19.8     -976.4
    SS      shift  propagated       485.1          0.0     -19.8     -976.4
    FF      func   propagated       142.6          0.0     -18.1    -1345.7
    FF      shift  propagated       620.5          0.0     -18.1    -1345.7

Across the tile boundary the worst setup slack is -44.6 ps at SS, from tile 0's channel output
register to ``n_nb_data[233]``, and the tiles' inputs ``n_nb_credit`` and ``n_snap_valid`` miss by
up to 35 ps. The worst hold is -15.8 ps at SS and -13.1 ps at FF, from ``s_sb_credit`` and
``s_snap_valid`` into the tiles' first flops. These are the port paths that the top's own timing
shows, with the tiles' internal clock trees in place of their timing views.
