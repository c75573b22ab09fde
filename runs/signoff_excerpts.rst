Sign-off excerpts
=================

Short excerpts of the reports of the routed layouts of runs tile-route-2 (RTL at the freeze) and
top-route-6 (RTL with the readout's skid register). The sign-off command's lines are copied from its
reports. The project's own scripts ran on the same final netlists and layouts.

Tile, full sign-off
-------------------

``signoff run signoff/qdc_tile.toml --record`` on tile-route-2, run again whole after the outline joined
the locked limits as a goal on the die area (28.6 minutes at ``-j 4``, 4.8 GB at most), with the same
figures as the first run::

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
    PASS  goals        2 of 2 items passed
          goals die_area_um2 7295.4 (at most 7296)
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

The sign-off command on run top-route-6 (RTL with the readout's skid register; the tile abstract's
edge band, the clock-pin slew repair and the M7 pair over each tile). A whole run does not fit in the
machine's 47 GB: the command reads the layout flat, about 241,000 cells with the tiles, and a run of
six checks at ``-j 3`` was stopped by the kernel at 37 GB. The checks were therefore run in groups,
``signoff run signoff/qdc_top.toml --only ...`` each with its own output folder, every check on the
same layout. ``gatesim`` passed in the group that the kernel stopped, and that group's other checks
ran again at ``-j 1``. ``levels`` failed in the first group, since no tile run had yet judged the
tile's GDS on this machine; it passed after the tile's full run (SIGNOFF PASS, the same figures as
tile-route-2), in the ``-j 1`` group. The ``routing`` check of this layout was started beside that
group and stopped when the machine ran short of memory, and ran again alone (27 minutes, 21 GB).
Every check of the top has so judged top-route-6 once. The lines, with each
group's times left out::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       11 of 11 items passed
    PASS  goals        2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.049007 ns (at least 0), e_dma_ready to u_readout.e_dma_data[24]$_DFFE_PP_/D; 44 of 14326 endpoints miss, by 1.286 ns in all
            fail hold/func/SS: -0.017368 ns (at least 0), n_nb_credit[5] to g_column[1].u_tile/n_nb_credit[1]; 36 of 14238 endpoints miss, by 0.1863 ns in all
            fail hold/func/TT: -0.016852 ns (at least 0), n_nb_credit[5] to g_column[1].u_tile/n_nb_credit[1]; 39 of 14238 endpoints miss, by 0.2051 ns in all
            fail hold/func/FF: -0.015869 ns (at least 0), n_nb_credit[5] to g_column[1].u_tile/n_nb_credit[1]; 397 of 14238 endpoints miss, by 1.456 ns in all
            (the same three hold lines for shift)
            note: timed by the project's Liberty views as given, not flat: qdc_tile
    PASS  electrical   13 of 13 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row qdc_top:clocks: remove the row
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 2.047 % (at most 1.8), 14.3 mV at clkbuf_0_core_clk (721.062, 64.53)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row qdc_top:drc: remove the row
            note: the deck ran on 519 of the die's 2592 windows; --seed draws others
    PASS  gatesim      18 of 18 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The rows ``qdc_top:clocks`` and ``qdc_top:drc`` are gone from ``signoff/pending`` since: clock-pin
slew is 59.2 ps at worst (``g_group[1].u_tile_flags.flags[2]``), port-register skew 29.4 ps at SS
against 37.0 ps, and the deck found no marker in its windows. VSS drops 1.21%, within the limit; the
VDD drop is at one clock root buffer (section "Clock-pin slew, the tile's edge band and the supply
grid" of the top route record). The IR maps are in ``doc/images/ir`` (``make ir-maps``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -49.0 ps, 44 ends, TNS -1.29 ns (``e_dma_ready`` into the readout's output registers)
     - -17.4 ps, 36 ends (``n_nb_credit[5]`` into tile 1)
   * - func, TT
     - +75.6 ps
     - -16.9 ps, 39 ends
   * - func, FF
     - +140.4 ps
     - -15.9 ps, 397 ends
   * - shift, SS / TT / FF
     - +528.0 / +602.0 / +640.4 ps
     - -17.4 / -16.9 / -15.9 ps

Every hold miss starts at an input port and ends at a tile's input pin or a top register behind one.
The port budgets count from ``g_column[6].u_sram_port.tile_word[9]``, one of the top's registers,
whose clock at FF comes about 20 ps before the tiles' own registers, to which the top's registers
are aligned at SS.

On run top-route-5, the layout before these changes, the same groups had failed clocks (9 pins over
60 ps at TT, worst 117.9 ps), DRC (2 markers of M5.S.2 at tile 7's south edge) and IR on VSS
(2.46%), with setup -44.3 ps on 19 ends and hold -26.9 / -17.7 / -20.2 ps, and had passed the
routing check (27 minutes, 21 GB, run alone).

Netlist checks
--------------

``make check-netlists`` on the final netlists, the tile's of tile-route-2 and the top's of
top-route-14::

    scan qdc_tile: 5 chains of 1814 to 1815 flops, 9074 of 9074 scan flops shifted, pass
    scan qdc_top: 44 chains (tiles' 1814 to 1815, the top's own 1251, 1251, 1251, 172), 76517 of 76517 scan flops shifted, pass
    reset qdc_tile: 0 unknown bits on 11 control outputs after reset from all X, pass
    reset qdc_top: 0 unknown bits on 12 control outputs after reset from all X, pass
    bist qdc_top: clean run passes; stuck0 at column 5, address 700, bit 18 caught in column 5 at address 700, element 2, background 0, pass
    vt qdc_tile: SLVT 0.0%, LVT 9.7%, RVT 90.3% of 25544 cells (limit 25% SLVT), pass
    vt qdc_top: SLVT 0.0%, LVT 0.0%, RVT 100.0% of 29623 cells (limit 25% SLVT), pass
    equiv qdc_tile: EQUIVALENT, exit 0, 5.3 s (golden_x free, scan_en held at 0, clocks core_clk), pass
    equiv qdc_top: EQUIVALENT, exit 0, 4.2 s (golden_x dont_care, scan_en held at 0, clocks core_clk reg_clk), pass

The top's equivalence treats an unknown of the RTL as free (``golden_x dont_care``), because the
readout's 5-bit read pointer can name entries 20 to 31 of its 20-word buffer in the RTL's semantics.
The pointer wraps at 19, so no such read happens. Scan capture is not simulated, and the netlist
simulations run without cell delays.

Power and SRAM enable
---------------------

``make power sram-enable ir-case`` on top-route-14 with tile-route-2: standard-cell power at TT of the
whole block (top and 8 tiles), from the RTL bench's traces mapped by name onto the final netlists,
with extracted parasitics, SRAMs excluded::

    run        bench   cells mW   top mW  tiles mW  hottest tile
    idle       pass       5.106    2.986     2.120    0.265 (c1)
    partial    pass      87.412    9.331    78.081    9.773 (c7)
    workload   pass     162.502   15.781   146.720   18.371 (c7)

    ratio                      value   limit  kind
    idle / full load            3.1%   14.0%  requirement
    partial / full load        53.8%   60.0%  requirement
    fixed part (idle)           3.1%    8.0%  budget
    busy-shared part            4.4%   12.0%  budget
    fixed plus busy-shared      7.6%   20.0%  budget

Every SRAM's chip enable was low in all 3,089 idle and 2,298 partial-load cycles, and high in 3,598
cycles of the snapshot run, which is shown as a control. The full load (163.3 mW with 8 disabled
SRAMs at 0.1 mW) is heavier than the 8-column snapshot (56.6 mW with 8 enabled SRAMs at 3 mW), so it
is the IR case (204.1 mW at 1.25 times).

Flat timing
-----------

``make flat-timing`` on top-route-14 with tile-route-2: the top's netlist with the tile's netlist in
each of the 8 instances, each SPEF on its instance path, propagated clocks::

    corner  mode   clocks       setup WNS    setup TNS  hold WNS   hold TNS  (ps)
    SS      func   propagated       -96.0     -86168.9      -6.2      -60.5
    SS      shift  propagated       463.7          0.0      -6.2      -60.5
    FF      func   propagated       124.1          0.0      -9.0     -158.8
    FF      shift  propagated       615.0          0.0      -9.0     -158.8

Across the tile boundary the worst setup slack is -96.0 ps at SS, from ``s_snap_valid[0]`` into tile
0's snapshot writer (``beat_data[24]``), with ``s_sb_credit`` into the channels close behind. On
top-route-6 the figures were -67.3 ps (TNS -26.2 ns) and hold -5.6 / -12.0 ps. The ECO of top-route-14
added 241 hold buffers, and which of them lie on the
flat misses was not traced. The worst hold is -6.2 ps at
SS and -9.0 ps at FF, from the snapshot valid and credit inputs into the tiles' first flops. With the tiles' internal clock
trees in place of their timing views, the derates reach the trees inside the tiles too, so the
setup misses into the tiles that sign-off's timing by the views does not show appear here.
