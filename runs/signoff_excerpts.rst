Sign-off excerpts
=================

Short excerpts of the reports of the whole runs on top-route-29 (first section), of release 1.0, of
the routed layouts of runs top-route-19, tile-route-3 and top-route-18, and of the earlier runs tile-route-2 (RTL at the freeze)
and top-route-15 (RTL with the readout's skid register and the SRAM ports' flag copies on the free
clock). The sign-off command's lines are copied from its reports. The project's own scripts ran on
the same final netlists and layouts.

Whole runs of top-route-29
--------------------------

The tile's whole run, ``signoff run signoff/qdc_tile.toml -j 4`` on tile-route-3, 51 min in all (run
tile-signoff-6), the times and notes left out. Its record check compared its figures with those of
tile-signoff-4 in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  rtl          5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS qdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Then the top's whole run on the same build folder, with the tile's run in place, ``signoff run
signoff/qdc_top.toml -j 4 --record`` on top-route-29, commit 16626db, with a 32 GB swap file beside
the machine's 47.2 GB, 3 h 29 min in all (run top-signoff-29c), the times and notes left out::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. The slack check's figures: setup +2.7 / +98.6 / +149.0 ps at
SS / TT / FF in ``func`` (worst ``n_nb_credit[13]`` into tile 3) and +519.0 / +596.8 / +636.6 ps in
``shift``, hold +6.9 / +6.2 / +1.7 ps in both modes. The SRAMs' inputs, at the 55 ps setup and hold
times, have +75.5 ps of setup at SS and +2.2 ps of hold at FF (the run's timing facts). Clock latency
804.0 / 590.1 / 464.6 ps and port-register skew 27.7 / 18.0 / 15.3 ps at SS / TT / FF, ``reg_clk``
port-register skew 5.7 ps at SS, clock-pin slew 49.1 ps at TT. Power 155.6 mW at TT on the workload,
each tile counted with its own run's 17.22 mW (estimate, the SRAMs by their Liberty view). The static
drop is 1.55% (10.9 mV) on VDD at tile 1 and 1.62% (11.4 mV) on VSS at tile 4, against 1.8%. The DRC
deck ran on 519 of the die's 2,592 windows with 0 markers outside the stock rules, and the router's
checker found 0 violations. Coverage is 98.7% of lines and 97.4% of branches by the design's own
bench; mutants 93.3% (control 75.0%) by the design's own bench, with survivor 101 as before.

An earlier whole run of the top on the same layout, before the tile's run was in the build folder
(run top-signoff-29b, 3 h 34 min), had the same slack, clock, DRC and routing figures and ended in
SIGNOFF FAIL on ``levels`` alone, with ``power`` and ``ir`` taking the tiles at 0 W; its figures
were not recorded. A run of ``levels``, ``power`` and ``ir`` alone after tile-signoff-6 (run
top-levels-29) passed all three with the figures above.

Release 1.0
-----------

``make -k signoff SIGNOFF_ARGS=--release THREADS=4 TOP_SIGNOFF_JOBS=3 -j3`` on a clean clone of commit
4611f58 (run release-1.0, 3 h 3 min in all). It rebuilt tile-route-3 and top-route-19 and ran each
level's whole sign-off as a release run, the times and notes left out. The tile, at ``-j 4``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  rtl          5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS qdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, at ``-j 3`` with a 32 GB swap file, about 2 h 35 min::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS qdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs equal those of tile-signoff-4 and top-signoff-4 (``runs/release.rst``).

Whole run of top-route-19
-------------------------

``signoff run signoff/qdc_top.toml --record -j 3`` on top-route-19 with the tile of tile-route-3 (run
top-signoff-4), with a 32 GB swap file beside the machine's 47.2 GB, 2 h 23 min in all, the times and
notes left out. The layout is the one that commit 42719ce builds, and the run started on commit
e47b106. The benches of commit cd1f983 came into the working tree two minutes into the run, and the
report's input hashes of the benches are theirs. Both versions of the benches pass the bench,
coverage and mutant checks on their own (runs function-5 and function-6)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of that run, from its report:

+---------------------------+-----------------+-----------------+-----------------+
| figure                    | SS              | TT              | FF              |
+===========================+=================+=================+=================+
| setup WNS, func           | +2.7 ps         | +99.2 ps        | +148.9 ps       |
+---------------------------+-----------------+-----------------+-----------------+
| setup WNS, shift          | +519.3 ps       | +597.0 ps       | +636.7 ps       |
+---------------------------+-----------------+-----------------+-----------------+
| hold WNS, func and shift  | +6.9 ps         | +6.6 ps         | +0.6 ps         |
+---------------------------+-----------------+-----------------+-----------------+
| core_clk latency          | 804.0 ps        | 590.1 ps        | 464.6 ps        |
+---------------------------+-----------------+-----------------+-----------------+
| port-register skew        | 27.7 ps         | 18.0 ps         | 15.3 ps         |
| (limit 37.0 ps)           |                 |                 |                 |
+---------------------------+-----------------+-----------------+-----------------+

Static drop 1.55% on VDD (10.9 mV at tile 1) and 1.62% on VSS (11.4 mV at tile 4) against 1.8%, worst
clock-pin slew 49.1 ps at TT against 60 ps, 0 router violations, and ``drc`` passing on 519 of the
die's 2,592 windows. The run before it on the same layout (top-signoff-3) was stopped after its slack
check, which passed all 36 timing items and failed only on a row of ``signoff/pending`` under which
nothing failed any longer; the row was removed and the run made again. The top's figures rest on
the tile's views, which carry no derates on their checks (record "Flat timing across the levels").

Whole runs of tile-route-3 and top-route-15, and the slack group of top-route-18
--------------------------------------------------------------------------------

``signoff run signoff/qdc_tile.toml --record -j 4`` on tile-route-3, the tile at the 420 ps channel
budget (run tile-signoff-4), with the times left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  rtl          5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/qdc_top.toml --record -j 3`` on top-route-15 (run top-signoff-2), with a 32 GB
swap file beside the machine's 47.2 GB, 2 h 29 min in all, the times and notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        33 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN qdc_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, fault

``signoff run signoff/qdc_top.toml --only slack,clocks -j 2`` on top-route-18 (run top-slack-18), each
failing item cut to its first 140 characters::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.037679 ns (at least 0), e_dma_ready to u_readout.u_output_gate.u_icg/ENA; 7 of 14327 endpoints miss, by 0.127
    PASS  clocks       16 of 16 items passed
    SIGNOFF PARTIAL qdc_top (not signed off): 1 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,

Tile, full sign-off
-------------------

``signoff run signoff/qdc_tile.toml --record`` on tile-route-2, run again whole after the outline joined
the locked limits as a goal on the die area (28.6 minutes at ``-j 4``, 4.8 GB at most), with the same
figures as the first run. It was made once more on a new machine, so that the top's checks could read
the tile's run (run tile-signoff-3, 36.4 minutes at ``-j 4`` beside a build of the top, 4.8 GB), with
the same lines and figures::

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

``signoff run signoff/qdc_top.toml --record -j 2`` on run top-route-15, started alone on the machine
(run top-signoff-1). The command reads the top flat with the tiles. Its own process reached 45.3 GB
during ``lvs``, with 47.2 GB in the machine, so two checks at a time is the most that fits. After 2 h
52 min, 27 checks had ended and ``drc`` had judged 236 of its windows at about 1.7 a minute, with
``routing``, ``levels`` and ``goals`` still to run, and the run was stopped so that its results could
land within the working period. No verdict line and no ``runs/signoff.csv`` were written. The lines,
with the times left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
            note: each qdc_tile counts with the 17.4 mW of its own run
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.04227 ns (at least 0), e_dma_ready to u_readout.e_dma_data[22]$_DFFE_PP_/D; 334 of 14326 endpoints miss, by 3.949 ns in all
            fail hold/func/FF: -0.001163 ns (at least 0), n_nb_credit[15] to g_column[3].u_tile/n_nb_credit[3]; 22 of 14238 endpoints miss, by 0.005583 ns in all
            fail hold/shift/FF: (the same as func)
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 101 (control): rtl/qdc_sram_port.sv:213: g_column[1].u_sram_port.g_relay.u_relay.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of g_column[5].u_sram_port.pipeline_busy
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 452 points of power.sources; VSS at the 444 points of power.sources
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -42.3 ps, 334 ends, TNS -3.95 ns (``e_dma_ready`` into the readout's output registers)
     - +7.7 ps
   * - func, TT
     - +61.8 ps
     - +4.0 ps
   * - func, FF
     - +114.7 ps
     - -1.2 ps, 22 ends (``n_nb_credit[15]`` into tile 3)
   * - shift, SS / TT / FF
     - +493.8 / +580.4 / +627.5 ps
     - +7.7 / +4.0 / -1.2 ps

The static drop from the voltage files of the same run is 10.97 mV (1.57%) on VDD at the centre of
``g_column[6].u_tile`` and 11.52 mV (1.65%) on VSS at ``g_column[4].u_tile``, at 1.25 times the
workload's power with each tile at its own run's 17.4 mW. Its maps are in ``doc/images/ir``.

The four checks that the whole run left were run again as one group on the same layout
(``--only routing,drc,levels,goals -j 7``, run top-rest-1, 1 h 9 min, 32.4 GB, beside a CI run)::

    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
            note: the deck ran on 519 of the die's 2592 windows; --seed draws others
            note: 544371 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    ERROR goals        0 of 3 items passed
            error channel_rate: this run measured no figure bench_channel_flits_per_kcycle; ...

``goals`` reads figures that other checks measure, so it cannot be judged in a group without them,
and the error is the group's, not the layout's. A group of ``design``, ``bench`` and ``goals`` (run
top-goals-1) then passed the channel-rate and snapshot-rate goals (1,000 flits and 1,000 words per
1,000 cycles) and again lacked one figure::

    ERROR goals        2 of 3 items passed
            error die_area_um2: this run measured no figure die_area_um2; ...

The die-area goal was not judged on top-route-15. The layout's DEF gives a die of 1,440 x 180 um,
259,200 um2, which is the goal's bound, and the outline has not changed since top-route-6. Every other
check of the top has judged top-route-15, in the whole run or in these groups.

The earlier layouts' group runs (top-route-5, -6, -10, -13 and -14) and their figures are in the top
route record. On top-route-6 every check had judged the layout once in groups, ``drc`` among them
(no marker in its 519 windows).

Netlist checks
--------------

``make check-netlists`` on the final netlists, the tile's of tile-route-2 and the top's of
top-route-15::

    scan qdc_tile: 5 chains of 1814 to 1815 flops, 9074 of 9074 scan flops shifted, pass
    scan qdc_top: 44 chains (tiles' 1814 to 1815, the top's own 1251, 1251, 1251, 172), 76517 of 76517 scan flops shifted, pass
    reset qdc_tile: 0 unknown bits on 11 control outputs after reset from all X, pass
    reset qdc_top: 0 unknown bits on 12 control outputs after reset from all X, pass
    bist qdc_top: clean run passes; stuck0 at column 5, address 700, bit 18 caught in column 5 at address 700, element 2, background 0, pass
    vt qdc_tile: SLVT 0.0%, LVT 9.7%, RVT 90.3% of 25544 cells (limit 25% SLVT), pass
    vt qdc_top: SLVT 0.0%, LVT 0.0%, RVT 100.0% of 32887 cells (limit 25% SLVT), pass
    equiv qdc_tile: EQUIVALENT, exit 0, 5.0 s (golden_x free, scan_en held at 0, clocks core_clk), pass
    equiv qdc_top: EQUIVALENT, exit 0, 3.9 s (golden_x dont_care, scan_en held at 0, clocks core_clk reg_clk), pass

The top's equivalence treats an unknown of the RTL as free (``golden_x dont_care``), because the
readout's 5-bit read pointer can name entries 20 to 31 of its 20-word buffer in the RTL's semantics.
The pointer wraps at 19, so no such read happens. Scan capture is not simulated, and the netlist
simulations run without cell delays.

Power and SRAM enable
---------------------

``make power sram-enable`` on top-route-15 with tile-route-2: standard-cell power at TT of the
whole block (top and 8 tiles), from the RTL bench's traces mapped by name onto the final netlists,
with extracted parasitics, SRAMs excluded::

    run        bench   cells mW   top mW  tiles mW  hottest tile
    idle       pass       5.146    3.026     2.120    0.265 (c1)
    partial    pass      88.549   10.404    78.144    9.781 (c7)
    workload   pass     164.444   17.577   146.867   18.392 (c7)

    ratio                      value   limit  kind
    idle / full load            3.1%   14.0%  requirement
    partial / full load        53.8%   60.0%  requirement
    fixed part (idle)           3.1%    8.0%  budget
    busy-shared part            4.6%   12.0%  budget
    fixed plus busy-shared      7.7%   20.0%  budget

Every SRAM's chip enable was low in all 3,089 idle and 2,298 partial-load cycles, and high in 3,598
cycles of the snapshot run, which is shown as a control. On top-route-14 the full load (163.3 mW with
8 disabled SRAMs at 0.1 mW) was heavier than the 8-column snapshot (56.6 mW with 8 enabled SRAMs at 3
mW), so it is the IR case; ``make ir-case`` was not run again on top-route-15.

Flat timing
-----------

``make flat-timing`` on top-route-15 with tile-route-2: the top's netlist with the tile's netlist in
each of the 8 instances, each SPEF on its instance path, propagated clocks::

    corner  mode   clocks       setup WNS    setup TNS  hold WNS   hold TNS  (ps)
    SS      func   propagated       -88.7    -163268.1       9.2        0.0
    SS      shift  propagated       485.4          0.0       9.2        0.0
    FF      func   propagated       110.0          0.0     -14.3     -184.1
    FF      shift  propagated       624.0          0.0     -14.3     -184.1

On top-route-15 the worst setup across a tile's boundary is -88.7 ps at SS, from ``s_snap_valid[6]``
into tile 6's snapshot writer, with ``s_sb_credit[16]`` into tile 4 at -88.1 ps. The worst hold across
a boundary is -1.4 ps at FF (tile 6's SRAM address into its port), and the path of the -14.3 ps hold
miss, which does not cross a boundary, was not traced. On top-route-14 the figures were -96.0 ps
(TNS -86.2 ns) for setup and -6.2 / -9.0 ps for hold at SS / FF, and on top-route-6 -67.3 ps (TNS
-26.2 ns) and -5.6 / -12.0 ps. With the tiles' internal clock
trees in place of their timing views, the derates reach the trees inside the tiles too, so the
setup misses into the tiles that sign-off's timing by the views does not show appear here.
