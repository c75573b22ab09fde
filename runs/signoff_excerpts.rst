Sign-off excerpts
=================

Short excerpts of the reports of the routed layouts of runs tile-route-2 and top-route-3 (RTL at the
freeze). The sign-off command's lines are copied from its report. The project's own scripts ran on
the same final netlists and layouts.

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

``signoff run signoff/qdc_top.toml`` on top-route-3 was stopped after 70 minutes, with DRC at 115 of
519 windows and the IR, slack, clocks, electrical and routing verdicts not yet given. The items that
had ended::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  crossings    7 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed

The crossings failure was an entry for the shift mode that matched nothing, since sign-off searches
crossings in func only. The entry was removed, and ``--only crossings`` then passed 7 of 7. The timing
reports that the run had written, read from its timing folder (worst slack of each report):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -90.7 ps (``u_readout.e_dma_data[16]``)
     - -14.7 ps (``u_readout.done``)
   * - func, TT
     - +58.8 ps
     - -15.2 ps
   * - func, FF
     - not reached
     - not reached
   * - shift, SS / TT / FF
     - +516.9 / +596.8 / +639.4 ps
     - -14.7 / -15.2 / -24.0 ps

DRC, IR drop, antenna-free routing, clocks and the electrical checks of the top were not judged in
this run.

Netlist checks
--------------

``make check-netlists`` on the final netlists of both levels::

    scan qdc_tile: 5 chains of 1814 to 1815 flops, 9074 of 9074 scan flops shifted, pass
    scan qdc_top: 44 chains (tiles' 1814 to 1815, the top's own 1240, 1240, 1239, 172), 76483 of 76483 scan flops shifted, pass
    reset qdc_tile: 0 unknown bits on 11 control outputs after reset from all X, pass
    reset qdc_top: 0 unknown bits on 12 control outputs after reset from all X, pass
    bist qdc_top: clean run passes; stuck0 at column 5, address 700, bit 18 caught in column 5 at address 700, element 2, background 0, pass
    vt qdc_tile: SLVT 0.0%, LVT 9.7%, RVT 90.3% of 25544 cells (limit 25% SLVT), pass
    vt qdc_top: SLVT 0.0%, LVT 0.0%, RVT 100.0% of 29589 cells (limit 25% SLVT), pass
    equiv qdc_tile: EQUIVALENT, exit 0, 10.6 s (golden_x free, scan_en held at 0, clocks core_clk), pass
    equiv qdc_top: EQUIVALENT, exit 0, 6.1 s (golden_x dont_care, scan_en held at 0, clocks core_clk reg_clk), pass

The top's equivalence treats an unknown of the RTL as free (``golden_x dont_care``), because the
readout's 5-bit read pointer can name entries 20 to 31 of its 20-word buffer in the RTL's semantics.
The pointer wraps at 19, so no such read happens. Scan capture is not simulated, and the netlist
simulations run without cell delays.

Power and SRAM enable
---------------------

``make power sram-enable``: standard-cell power at TT of the whole block (top and 8 tiles), from the
RTL bench's traces mapped by name onto the final netlists, with extracted parasitics, SRAMs excluded::

    run        bench   cells mW   top mW  tiles mW  hottest tile
    idle       pass       5.125    3.005     2.120    0.265 (c0)
    partial    pass      87.427    9.346    78.081    9.768 (c7)
    workload   pass     162.531   15.808   146.723   18.359 (c7)

    ratio                      value   limit  kind
    idle / full load            3.2%   14.0%  requirement
    partial / full load        53.8%   60.0%  requirement
    fixed part (idle)           3.2%    8.0%  budget
    busy-shared part            4.4%   12.0%  budget
    fixed plus busy-shared      7.6%   20.0%  budget

Every SRAM's chip enable was low in all 3,089 idle and 2,298 partial-load cycles, and high in 3,598
cycles of the snapshot run, which is shown as a control. The full load (165.5 mW with 8 disabled
SRAMs at 0.1 mW) is heavier than the 8-column snapshot (58.8 mW with 8 enabled SRAMs at 3 mW), so it
is the IR case.

Flat timing
-----------

``make flat-timing``: the top's netlist with the tile's netlist in each of the 8 instances, each
SPEF on its instance path, propagated clocks::

    corner  mode   clocks       setup WNS    setup TNS  hold WNS   hold TNS  (ps)
    SS      func   propagated       -94.7     -62829.1     -11.4      -26.4
    SS      shift  propagated       506.8          0.0     -11.4      -26.4
    FF      func   propagated       110.8          0.0     -28.4    -1412.9
    FF      shift  propagated       635.1          0.0     -28.4    -1412.9

Across the tile boundary the worst setup slack is +151.8 ps (FF) and the worst hold -11.7 ps at FF,
from ``n_snap_data[185]`` into tile 2's snapshot writer, and -5 to -10 ps from ``scan_in`` into the
first flop of a tile chain. The worst setup path of the block is the DMA port's input
``e_dma_ready`` into the readout's data registers.
