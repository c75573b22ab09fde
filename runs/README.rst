Runs
====

One row for each run that reached a stage worth keeping. Slack is setup slack at SS with 5% OCV and the
setup uncertainty, with ideal clocks and estimated wires, since no run has reached the clock tree. Hold,
overflow and router DRC need routing and were not run. Area is the placed design area reported by the
layout (standard cells, and at the top the macros too).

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
