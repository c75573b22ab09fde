Top placement timing
====================

The first placements of the top on the planned floorplan missed the clock by far. Every failing path
was a single-cycle trip along the strip between units that the floorplan puts at opposite ends: the
register port at the west end, the sequencer, termination detector and BIST at the centre, the readout
at the east end, and each SRAM port beside its own SRAM. The tiles block M1 to M6 above the band, so
east-west wires run in the band, and a buffered wire there was estimated at about 135 ps per 100 um
(``u_term_detect.w_term_out``: 486 um in 660 ps). A one-cycle path longer than about 350 um cannot meet
740.7 ps.

Worst paths of the run top-place-2 (stand-in tile abstract, RVT, ideal clocks, SS with OCV)::

    u_reg_port.core_payload -> u_reg_port.other_word                  -636 ps
    u_reg_port.core_payload -> u_reg_port.column_word                 -560 ps
    g_column[0].u_sram_port.read_data_valid -> u_readout.capture_data -512 ps
    u_reg_port.info_select -> g_column[7].u_sram_port.info_word       -507 ps
    u_bist.op_address -> g_column[c].u_sram_port.sram_address         -474 ps
    u_reset.core_rst_n_centre -> u_term_detect.w_term_out[1]          -379 ps

No floorplan change shortens these, so the fix was in the RTL. A repeater module (``qdc_relay``) was
added and placed inside the SRAM ports of columns 1 to 6, which the floorplan fixes by column, so that
each hop is at most about two column pitches. Register reads gather each unit's word through an OR
chain of repeaters, the BIST and readout requests and the command fields reach the far columns
through two or three repeaters, the read data return the same way, the beat sum is formed in the
reg_clk domain where the values are static, and the edge registers of the termination links only copy
flags formed at the centre. A first attempt with repeaters as free modules failed, because placement
left them beside their source.

+-------------+------------+-------------+-----------------+-----------------------------+
| run         | WNS (ps)   | TNS (ns)    | cells (synth)   | note                        |
+=============+============+=============+=================+=============================+
| top-place-1 | -523       | not kept    | 9,638           | before the SRAM trial fix   |
+-------------+------------+-------------+-----------------+-----------------------------+
| top-place-2 | -625       | -245.1      | 9,665           | D = 12, no top scan         |
+-------------+------------+-------------+-----------------+-----------------------------+
| top-place-3 | +0.79      | 0           | 10,492          | repeaters, top scan swapped |
+-------------+------------+-------------+-----------------+-----------------------------+
| top-place-4 | -133.6     | -3.0        | not kept        | the tile's own views        |
+-------------+------------+-------------+-----------------+-----------------------------+
| top-place-5 | -30.7      | -0.08       | 11,518          | second repeater pass        |
+-------------+------------+-------------+-----------------+-----------------------------+

The cost is latency. The readout start-up grew from 7 cycles to 8 to 16 cycles depending on the column
(16 for columns 0 and 1), the readout buffer from 8 to 16 words to keep one word per cycle, a
core-register access by one reg_clk cycle, and the drained path from 5 to 6 cycles, which is exactly
its bound. Run top-place-3 used a stand-in tile abstract (130 x 72 um) and its timing. With the tile's own views
(130 x 55.89 um) the same RTL missed by 133.6 ps (top-place-4): the readout's issue counter subtracted
one from a word count that had just crossed a column, read data returned over two column pitches in
one cycle, and BIST operations reached columns 5 to 7 directly from the centre. The counter now loads
the count as it is, read data and BIST operations take one more repeater, the readout buffer (now 20
words) tracks its fullness with a lap bit beside each pointer, and the BIST pattern is expanded after
its register. Run top-place-5 is at -30.7 ps. The five endpoints left are the tile command group
registers in the ports of columns 2 and 6, fed from the sequencer 180 to 280 um away.

The margin is thin: runs with small RTL changes between them ended anywhere from -215 to +0.8 ps, and
the readout start-up is now 17 cycles for column 0. Hold, the clock tree and routing were not run.
