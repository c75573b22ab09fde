Runs
====

One row for each run that reached a stage worth keeping. Slack is setup slack at SS with 5% OCV and the
setup uncertainty; hold is the worst hold slack at SS and FF. Placement rows have ideal clocks and
estimated wires, routed rows extracted wires (the layout tool's own extraction, or the sign-off
command's where the row says so). Area is the design area reported by the layout (standard cells,
and at the top the macros too). The records are in this folder, and ``signoff.csv`` holds the figures
of the last recorded full sign-off run (written by ``signoff run --record``).

+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| run             | level    | stage      | WNS (ps) | TNS (ps)  | hold    | overflow | DRC | area (um2)      | inputs and record                       |
+=================+==========+============+==========+===========+=========+==========+=====+=================+=========================================+
| tile-place-d10  | qdc_tile | placement  | +12.9    | 0         | not run | not run  | -   | not kept (66%)  | D = 10, 4 chains                        |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-place-d12  | qdc_tile | placement  | -0.2     | -0.0      | not run | not run  | -   | 4,528 (65.9%)   | D = 12, 5 chains; tile_depth_sizing.rst |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| sram-trial      | trial    | detailed   | -        | -         | not run | 0        | 0   | -               | trimmed abstract; sram_pin_trial.rst    |
|                 |          | route      |          |           |         |          |     |                 | (197 to 200 with the kit's abstract)    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-place-1     | qdc_top  | placement  | -523     | not kept  | not run | not run  | -   | 105,247 (68%)   | stand-in tile abstract                  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-place-2     | qdc_top  | placement  | -625     | -245,145  | not run | not run  | -   | 105,153         | D = 12; top_place_timing.rst            |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-place-3     | qdc_top  | placement  | +0.79    | 0         | not run | not run  | -   | 105,137         | repeaters, top scan, stand-in tile      |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-place-4     | qdc_top  | placement  | -133.6   | -3,044    | not run | not run  | -   | 89,473 (58%)    | the tile's own views (55.89 um tall)    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-place-5     | qdc_top  | placement  | -30.7    | -79       | not run | not run  | -   | not kept        | second repeater pass, the tile's views  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-place-r    | qdc_tile | placement  | +34.5    | 0         | not run | not run  | -   | 4,494 (65%)     | outline 140 x 52.11 um; tile_route.rst  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-1    | qdc_tile | sign-off   | +21.9    | 0         | +8.8    | 0        | 1   | 5,036 (73%)     | IR 1.57% failed; tile_route.rst         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-2    | qdc_tile | sign-off   | +15.3    | 0         | +7.2    | 0        | 0   | 5,012 (73.2%)   | SIGNOFF PASS, IR 0.23%; tile_route.rst  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-1     | qdc_top  | global     | -255     | -30,300   | +16 /   | 52       | 866 | not kept        | upright SRAMs, P = 180 um; top_route.rst|
|                 |          | route      |          |           | +1.1    |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-2     | qdc_top  | detailed   | -233     | -22,200   | +4.6 /  | 43       | 0   | not kept        | RTL before the per-tile repeaters       |
|                 |          | route, ECO |          |           | +0.9    |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-3     | qdc_top  | detailed   | -95      | -6,100    | -9.2 /  | 62       | 0   | 89,708 (35%)    | RTL at the freeze; top_route.rst        |
|                 |          | route, ECO |          |           | -25.1   |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-4a    | qdc_top  | detailed   | -73      | -2,100    | +2.7 /  | -        | 0   | not kept        | readout output stage by its ports;      |
|                 |          | route, ECO |          |           | +1.4    |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-4e    | qdc_top  | detailed   | -70      | -1,700    | +2.7 /  | -        | 3   | not kept        | routed clock balance (4b to 4d in       |
|                 |          | route, ECO |          |           | -2.6    |          |     |                 | top_route.rst)                          |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-5     | qdc_top  | detailed   | -71      | -7,600    | +1.8 /  | 36       | 0   | 90,522 (35%)    | readout skid register; the GDS;         |
|                 |          | route, ECO |          |           | +1.4    |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-6     | qdc_top  | detailed   | -49      | -2,800    | +2.6 /  | 32       | 0   | 89,973 (35%)    | clock-pin slew repair, tile edge band,  |
|                 |          | route, ECO |          |           | +1.9    |          |     |                 | M7 over the tiles; the GDS;             |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-7     | qdc_top  | detailed   | -63      | -5,400    | +4.7 /  | 14       | 0   | not kept        | trial: M5 pairs every 4.5 um, IR 0.50%; |
|                 |          | route, ECO |          |           | +2.2    |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-8     | qdc_top  | detailed   | -47      | -8,900    | +2.3 /  | not kept | 0   | not kept        | sign-off extraction in the layout;      |
|                 |          | route, ECO |          |           | +1.9    |          |     |                 | sign-off -48.2 ps, hold met;            |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-9     | qdc_top  | detailed   | -69      | -10,800   | not     | not kept | 0   | not kept        | readout next state by ready: worse, not |
|                 |          | route, ECO |          |           | kept    |          |     |                 | taken; top_route.rst                    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-10    | qdc_top  | detailed   | -43      | -2,900    | +6.0 /  | not kept | 0   | not kept        | flag copies on the free clock, clock    |
|                 |          | route, ECO |          |           | -13.7   |          |     |                 | buffers under VDD; sign-off -29.4 ps,   |
|                 |          |            |          |           |         |          |     |                 | IR 0.78% with tiles at 0 W;             |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-11    | qdc_top  | detailed   | -92      | -37,300   | not     | not kept | 0   | not kept        | readout data enable: worse, not taken;  |
|                 |          | route, ECO |          |           | kept    |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-12    | qdc_top  | detailed   | -42      | -1,200    | not     | 34       | 0   | not kept        | output delays read as sign-off reads    |
|                 |          | route, ECO |          |           | kept    |          |     |                 | them; top_route.rst                     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-13    | qdc_top  | detailed   | -45      | -1,300    | +3.4 /  | 34       | 0   | not kept        | routed trunk balance; sign-off -44.9    |
|                 |          | route, ECO |          |           | -9.9    |          |     |                 | ps; IR 2.44% / 2.49% with the tiles;    |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-14    | qdc_top  | detailed   | -52      | -680      | +2.1 /  | 34       | 0   | 89,742 (35%)    | constraints read again after            |
|                 |          | route, ECO |          |           | +0.7    |          |     |                 | extraction; sign-off -45.4 ps, hold     |
|                 |          |            |          |           |         |          |     |                 | -0.08 ps at FF; the GDS; top_route.rst  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-1         | both     | views      | -        | -         | -       | -        | -   | -               | tile-route-2 and top-route-6;           |
|                 |          |            |          |           |         |          |     |                 | Liberty within 1.21 ps;                 |
|                 |          |            |          |           |         |          |     |                 | views.rst                               |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-0      | both     | sign-off,  | -        | -         | -       | -        | -   | -               | commit b618921; mutants tile 29/30,     |
|                 |          | function   |          |           |         |          |     |                 | 16/20, top 28/30, 15/20; mutants.rst    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-1      | both     | sign-off,  | -        | -         | -       | -        | -   | -               | commit f253849; mutants tile 30/30,     |
|                 |          | function   |          |           |         |          |     |                 | 19/20, top 30/30, 17/20; mutants.rst    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-2      | both     | sign-off,  | -        | -         | -       | -        | -   | -               | .ci/run on commit b6cdd27 (40 min);     |
|                 |          | function   |          |           |         |          |     |                 | mutants tile 30/30, 19/20, top 30/30,   |
|                 |          |            |          |           |         |          |     |                 | 16/20; mutants.rst                      |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-3      | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | commit 8ff58f9 (18 min); mutants top    |
|                 |          | function   |          |           |         |          |     |                 | 30/30, 16/20; mutants.rst               |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-15    | qdc_top  | detailed   | -42      | -3,520    | +7.9 /  | 34       | 0   | 90,050 (35%)    | M8 and M9 at 2 um every 6 um; sign-off  |
|                 |          | route, ECO |          |           | +1.1    |          |     |                 | IR 1.57% / 1.65%; top_route.rst         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-signoff-1   | qdc_top  | sign-off,  | -42.3    | -3,949    | +7.7 /  | -        | not | -               | top-route-15, -j 2 alone, stopped at    |
|                 |          | whole      |          |           | -1.2    |          | run |                 | 2 h 52 min before drc, routing, levels  |
|                 |          |            |          |           |         |          |     |                 | and goals; 45.3 GB at lvs; mutants top  |
|                 |          |            |          |           |         |          |     |                 | 30/30, 19/20; signoff_excerpts.rst      |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-rest-1      | qdc_top  | sign-off,  | -        | -         | -       | -        | 0   | -               | routing, drc (519 windows) and levels   |
|                 |          | groups     |          |           |         |          |     |                 | pass on top-route-15; goals not judged  |
|                 |          |            |          |           |         |          |     |                 | in a group; signoff_excerpts.rst        |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-goals-1     | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | design, bench, goals: rate goals pass,  |
|                 |          | groups     |          |           |         |          |     |                 | die area not measured in the group      |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-signoff-3  | qdc_tile | sign-off,  | +15.3    | 0         | +7.2    | 0        | 0   | 5,012 (73.2%)   | tile-route-2 again on this machine,     |
|                 |          | whole      |          |           |         |          |     |                 | SIGNOFF PASS in 36 min at -j 4          |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-signoff-2   | qdc_top  | sign-off,  | -42.3    | -3,949    | +7.7 /  | -        | 0   | -               | top-route-15, -j 3 with a 32 GB swap    |
|                 |          | whole      |          |           | -1.2    |          |     |                 | file: SIGNOFF OPEN in 2 h 29 min, all   |
|                 |          |            |          |           |         |          |     |                 | but slack; signoff_excerpts.rst         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-3    | qdc_tile | detailed   | +3.4     | 0         | +12.4 / | 0        | 0   | 5,024 (73%)     | channel budget 420 ps; tile_route.rst   |
|                 |          | route, ECO |          |           | +6.5    |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-3b   | qdc_tile | detailed   | -31.5    | -2,262    | -9.4 /  | 0        | 0   | 5,159 (75%)     | trial: inputs' hold budget -30 ps; not  |
|                 |          | route, ECO |          |           | -19.3   |          |     |                 | taken; tile_route.rst                   |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-signoff-4  | qdc_tile | sign-off,  | +10.1    | 0         | +6.4    | 0        | 0   | 4,999 (73%)     | tile-route-3: SIGNOFF PASS, IR 0.23%    |
|                 |          | whole      |          |           |         |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-16    | qdc_top  | detailed   | -54      | -553      | +2.7 /  | 25       | 0   | 89,982 (35%)    | tile-route-3's views; top_route.rst     |
|                 |          | route, ECO |          |           | +1.0    |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-17    | qdc_top  | detailed   | -54      | -1,776    | +3.2 /  | 25       | 0   | -               | trunk repeaters 150 um, midway          |
|                 |          | route, ECO |          |           | +1.0    |          |     |                 | alignment; top_route.rst                |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-18    | qdc_top  | detailed   | -37      | -132      | +8.7 /  | -        | 0   | -               | readout output gate; sign-off group     |
|                 |          | route, ECO |          |           | +0.8    |          |     |                 | top-slack-18: -37.7 ps on 7 ends, hold  |
|                 |          |            |          |           |         |          |     |                 | +0.6 ps; clocks pass; top_route.rst     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-4      | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | top-route-18's RTL: bench, coverage and |
|                 |          | function   |          |           |         |          |     |                 | mutants pass (30/30, 19/20, 101 left)   |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| reset-random-1  | both     | RTL sim,   | -        | -         | -       | -        | -   | -               | 16 random start states, all pass;       |
|                 |          | reset      |          |           |         |          |     |                 | reset_random_start.rst                  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-19    | qdc_top  | detailed   | +3.3     | 0         | +7.6 /  | -        | 0   | 90,158 (35%)    | LVT twins of the missed gates and a     |
|                 |          | route, ECO |          |           | +0.9    |          |     |                 | port branch ahead of a hold buffer;     |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-19b   | qdc_top  | detailed   | -0.35    | -0.35     | +7.6 /  | -        | 0   | -               | trial without the port branch; not      |
|                 |          | route, ECO |          |           | +0.9    |          |     |                 | taken; top_route.rst                    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| flat-19         | both     | flat STA   | -48.3    | -33,521   | +0.5 /  | -        | -   | -               | top-route-19 with tile-route-3: misses  |
|                 |          |            |          |           | -25.5   |          |     |                 | into the tiles and at the outputs;      |
|                 |          |            |          |           |         |          |     |                 | flat_timing.rst                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-derate-1  | both     | views, STA | -22.2    | -         | -14.4 / | -        | -   | -               | trial: tile views with the tile's       |
|                 |          |            |          |           | -12.5   |          |     |                 | derates, top-route-19 timed with them;  |
|                 |          |            |          |           |         |          |     |                 | not taken; flat_timing.rst              |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-20    | qdc_top  | detailed   | -61.5    | -6,723    | +4.4 /  | -        | -   | -               | trial outside the flow: derated tile    |
|                 |          | route, ECO |          |           | +0.6    |          |     |                 | views, alignment within 8 ps; flat      |
|                 |          |            |          |           |         |          |     |                 | -68.0 / -0.1 ps; flat_timing.rst        |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-21    | qdc_top  | detailed   | -70.3    | -55,954   | -7.9 /  | -        | 0   | 91,925 (36%)    | trial outside the flow: register tree   |
|                 |          | route, ECO |          |           | +1.2    |          |     |                 | through a trunk-like run; flat -107.9 / |
|                 |          |            |          |           |         |          |     |                 | -14.8 ps; flat_timing.rst               |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-4    | qdc_tile | detailed   | -42.5    | -15,489   | -33.6 / | -        | 0   | 5,251 (76%)     | trial outside the flow: channel inputs  |
|                 |          | route, ECO |          |           | -49.5   |          |     |                 | -min -60 ps; the tile misses, the top   |
|                 |          |            |          |           |         |          |     |                 | not built on it; flat_timing.rst        |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-5      | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | commit a9f7de9 (17 min 32 s): BIST      |
|                 |          | function   |          |           |         |          |     |                 | faults in the even columns, SRAM gate   |
|                 |          |            |          |           |         |          |     |                 | windows; mutants top 30/30, 19/20       |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| function-6      | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | benches of 42719ce on the same RTL, for |
|                 |          | function   |          |           |         |          |     |                 | comparison (15 min 26 s): 30/30, 19/20  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-signoff-3   | qdc_top  | sign-off,  | +2.7     | 0         | +6.9 /  | -        | -   | -               | top-route-19: slack 36 of 36 timing     |
|                 |          | whole,     |          |           | +0.6    |          |     |                 | items pass, failed on a stale pending   |
|                 |          | stopped    |          |           |         |          |     |                 | row; stopped and made again;            |
|                 |          |            |          |           |         |          |     |                 | signoff_excerpts.rst                    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-signoff-4   | qdc_top  | sign-off,  | +2.7     | 0         | +6.9 /  | -        | 0   | -               | top-route-19, -j 3 with a 32 GB swap    |
|                 |          | whole      |          |           | +0.6    |          |     |                 | file: SIGNOFF PASS in 2 h 23 min, IR    |
|                 |          |            |          |           |         |          |     |                 | 1.55% / 1.62%; signoff_excerpts.rst     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-19        | both     | views      | -        | -         | -       | -        | -   | -               | views of tile-route-3 and top-route-19: |
|                 |          |            |          |           |         |          |     |                 | tile within 1.9 ps, top's view check    |
|                 |          |            |          |           |         |          |     |                 | fails by up to 76 ps; views.rst         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-20        | both     | views      | -        | -         | -       | -        | -   | -               | top's SPEF is its own extraction:       |
|                 |          |            |          |           |         |          |     |                 | tile within 1.9 ps, top within 1.1 ps;  |
|                 |          |            |          |           |         |          |     |                 | views.rst                               |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| release-1.0     | qdc_tile | sign-off,  | +10.1    | 0         | +14.3 / | -        | 0   | 4,999 (73%)     | commit 4611f58 from a clean clone,      |
|                 |          | release    |          |           | +6.4    |          |     |                 | -j 4: SIGNOFF PASS, figures as          |
|                 |          |            |          |           |         |          |     |                 | tile-signoff-4; release.rst             |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| release-1.0     | qdc_top  | sign-off,  | +2.7     | 0         | +6.9 /  | -        | 0   | -               | same make run, -j 3: SIGNOFF PASS in    |
|                 |          | release    |          |           | +0.6    |          |     |                 | about 2 h 35 min, figures as            |
|                 |          |            |          |           |         |          |     |                 | top-signoff-4; release.rst              |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-21        | qdc_top  | views      | -        | -         | -       | -        | -   | -               | top's abstract opened over its pins:    |
|                 |          |            |          |           |         |          |     |                 | 10,739 of 10,739 clear (10,733 were     |
|                 |          |            |          |           |         |          |     |                 | covered); views.rst                     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| flat-19b        | both     | flat STA   | -51.9    | -40,385   | +1.6 /  | -        | -   | -               | top-route-19 with tile-route-3 in       |
|                 |          |            |          |           | -1.1    |          |     |                 | OpenSTA: misses into the tiles only;    |
|                 |          |            |          |           |         |          |     |                 | hold -1.1 ps at FF in shift;            |
|                 |          |            |          |           |         |          |     |                 | flat_timing.rst                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-5    | qdc_tile | detailed   | -29.3    | -2,249    | -26.1 / | -        | 0   | 5,103 (74%)     | trial outside the flow: credit and      |
|                 |          | route, ECO |          |           | -35.7   |          |     |                 | snapshot valid inputs -min -40 ps; not  |
|                 |          |            |          |           |         |          |     |                 | taken; flat_timing.rst                  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-6    | qdc_tile | detailed   | -9.9     | -23       | +15.8 / | -        | 0   | 5,126 (74%)     | trial outside the flow: next states for |
|                 |          | route, ECO |          |           | +8.3    |          |     |                 | each value of the credit and valid      |
|                 |          |            |          |           |         |          |     |                 | pins; not taken; flat_timing.rst        |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| tile-route-7    | qdc_tile | detailed   | -15.4    | -81       | +9.1 /  | -        | 0   | 5,114 (74%)     | trial outside the flow: credit and      |
|                 |          | route, ECO |          |           | +4.3    |          |     |                 | valid inputs at 450 ps (-1.5 ps at 440, |
|                 |          |            |          |           |         |          |     |                 | -5.4 ps with credits alone at 440); not |
|                 |          |            |          |           |         |          |     |                 | taken; flat_timing.rst                  |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-22    | qdc_top  | detailed   | -32.0    | -465      | +3.1 /  | -        | -   | not kept        | trial: bottom-up trunk balance, second  |
|                 |          | route, ECO |          |           | +2.4    |          |     |                 | repair after legalization, cut tile     |
|                 |          |            |          |           |         |          |     |                 | abstract; tile pins within 8.5 ps;      |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-23    | qdc_top  | detailed   | -8.6     | -26       | +2.0 /  | 21       | 0   | 89,701 (35%)    | trial: bottom-up trunk balance, cut     |
|                 |          | route, ECO |          |           | -0.7    |          |     |                 | tile abstract; tile pins within 5.6 ps; |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-24    | qdc_top  | detailed   | -65.2    | -1,416    | +9.6 /  | 42       | 0   | 90,240 (35%)    | trial: bottom-up trunk balance, second  |
|                 |          | route, ECO |          |           | +1.1    |          |     |                 | repair; placed +6.0 ps; top_route.rst   |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-25    | qdc_top  | detailed   | -40.4    | -615      | +12.4 / | 99       | 0   | 91,219 (36%)    | trial: as top-route-24 with the tile    |
|                 |          | route, ECO |          |           | +0.4    |          |     |                 | pins' input buffers held; top_route.rst |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-26    | qdc_top  | detailed   | -20.1    | -29       | +12.3 / | 60       | 38  | 89,960 (35%)    | trial: trunk nets at twice the width    |
|                 |          | route, ECO |          |           | -0.3    |          |     |                 | and spacing; the router kept the        |
|                 |          |            |          |           |         |          |     |                 | default width on 2,492 um of them;      |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-27    | qdc_top  | detailed   | -9.8     | -32       | +9.7 /  | 65       | 0   | 90,299 (35%)    | trial: top-route-19 to the routed ECO,  |
|                 |          | route, ECO |          |           | -0.04   |          |     |                 | which balances the trunk from the       |
|                 |          |            |          |           |         |          |     |                 | eighth points up; tile pins within 5.8  |
|                 |          |            |          |           |         |          |     |                 | ps; top_route.rst                       |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-22        | both     | views      | -        | -         | -       | -        | -   | -               | hand-off tile abstract cut at the band: |
|                 |          |            |          |           |         |          |     |                 | 1,450 of 1,450 pins clear, both         |
|                 |          |            |          |           |         |          |     |                 | abstracts checked; views.rst            |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| signoff-5       | qdc_tile | sign-off,  | +10.1    | 0         | +14.3 / | -        | 0   | 4,999 (73%)     | commit 9a6d4b8 from a clean clone on a  |
|                 |          | release    |          |           | +6.4    |          |     |                 | new machine, -j 4: SIGNOFF PASS,        |
|                 |          |            |          |           |         |          |     |                 | figures as release-1.0; release.rst     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| signoff-5       | qdc_top  | sign-off,  | +2.7     | 0         | +6.9 /  | -        | 0   | -               | same make run, -j 3: 26 checks passed   |
|                 |          | release    |          |           | +0.6    |          |     |                 | and none failed when written, slack as  |
|                 |          |            |          |           |         |          |     |                 | release-1.0; release.rst                |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-28    | qdc_top  | detailed   | -57.2    | -311      | +4.5 /  | -        | -   | 89,792 (35%)    | trial: a new run from the mended RTL    |
|                 |          | route, ECO |          |           | +0.5    |          |     |                 | and constraints; not taken;             |
|                 |          |            |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-route-29    | qdc_top  | detailed   | +4.3     | 0         | +6.8 /  | -        | 0   | 90,155 (35%)    | top-route-19 rebuilt, then the register |
|                 |          | route,     |          |           | +1.2    |          |     |                 | port's mend and the SRAM's check        |
|                 |          | function   |          |           |         |          |     |                 | margins on the routed database;         |
|                 |          | ECO        |          |           |         |          |     |                 | top_route.rst                           |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| quick-29        | qdc_top  | sign-off,  | pass     | -         | pass    | -        | -   | -               | top-route-29 before its new nets were   |
|                 |          | slack and  |          |           |         |          |     |                 | renamed: slack 36 of 36, electrical 13  |
|                 |          | electrical |          |           |         |          |     |                 | of 13; top_route.rst                    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| equiv-29        | qdc_top  | sign-off,  | -        | -         | -       | -        | -   | -               | top-route-29: equiv 6 of 6, rtl 7 of 7; |
|                 |          | equiv and  |          |           |         |          |     |                 | top_route.rst                           |
|                 |          | rtl        |          |           |         |          |     |                 |                                         |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| flat-29         | both     | flat STA   | -49.7    | -35,877   | +4.7 /  | -        | -   | -               | top-route-29 with tile-route-3,         |
|                 |          |            |          |           | -3.5    |          |     |                 | OpenSTA: hold miss into column 6's SRAM |
|                 |          |            |          |           |         |          |     |                 | address at FF; flat_timing.rst          |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| top-signoff-29  | qdc_top  | sign-off,  | +2.7     | 0         | +6.9 /  | -        | -   | -               | top-route-29, -j 3 --record: 19 checks  |
|                 |          | whole run  |          |           | +1.7    |          |     |                 | passed and none failed at 3 h 14 min,   |
|                 |          |            |          |           |         |          |     |                 | drc, ir, routing and nine more not      |
|                 |          |            |          |           |         |          |     |                 | ended; signoff_excerpts.rst             |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| netlists-29     | both     | netlist    | -        | -         | -       | -        | -   | -               | check-netlists, power and sram-enable   |
|                 |          | checks     |          |           |         |          |     |                 | on top-route-29 with tile-route-3: all  |
|                 |          |            |          |           |         |          |     |                 | pass, ratios 3.2% and 53.8%             |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| views-29        | both     | views      | -        | -         | -       | -        | -   | -               | views of tile-route-3 and top-route-29: |
|                 |          |            |          |           |         |          |     |                 | tile within 1.9 ps, top within 1.0 ps,  |
|                 |          |            |          |           |         |          |     |                 | both abstracts clear                    |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| ci-973e3d5      | both     | CI         | +3.3     | 0         | +7.6 /  | -        | 0   | -               | clean clone, .ci/run passed in 38 min   |
|                 |          |            |          |           | +2.0    |          |     |                 | 44 s beside top-signoff-29; the same    |
|                 |          |            |          |           |         |          |     |                 | top-route-29                            |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| flat-29b        | both     | flat STA   | -45.9    | -37,589   | +2.5 /  | -        | -   | -               | top-route-29 with tile-route-3,         |
|                 |          |            |          |           | +0.8    |          |     |                 | OpenSTA, both levels extracted in       |
|                 |          |            |          |           |         |          |     |                 | OpenROAD: hold met; flat_timing.rst     |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
| power-29b       | both     | power      | -        | -         | -       | -        | -   | -               | make power on top-route-29 with         |
|                 |          |            |          |           |         |          |     |                 | tile-route-3, OpenROAD's extraction:    |
|                 |          |            |          |           |         |          |     |                 | 5.153 / 85.893 / 159.505 mW, ratios     |
|                 |          |            |          |           |         |          |     |                 | 3.2% and 53.8%                          |
+-----------------+----------+------------+----------+-----------+---------+----------+-----+-----------------+-----------------------------------------+
