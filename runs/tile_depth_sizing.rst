Tile buffer depth sizing
========================

The buffer depth D sets the tile's size, and the specification asks for the depth within 4 to 12 that
brings the synthesized tile nearest its estimate of 36,000 cells. The tile was synthesized at four
depths with the same script and constraints, with only ``BUFFER_DEPTH`` changed in a copy of the RTL.
The outline height is the floorplan script's result for 62% utilization with every flip-flop counted
as its scan twin.

+----+--------+-----------+-----------------+-----------------+
| D  | cells  | registers | area (um2)      | outline height  |
+====+========+===========+=================+=================+
| 4  | 10,356 | 4,193     | 1,814           | not run         |
+----+--------+-----------+-----------------+-----------------+
| 10 | 16,365 | 7,841     | 3,176           | 49.68 um        |
+----+--------+-----------+-----------------+-----------------+
| 11 | 17,116 | 8,449     | 3,395           | 52.92 um        |
+----+--------+-----------+-----------------+-----------------+
| 12 | 17,745 | 9,057     | 3,583           | 55.89 um        |
+----+--------+-----------+-----------------+-----------------+

No allowed depth comes near 36,000 cells. The estimate assumed more logic around each buffer entry
than the design needs: the read multiplexer maps to wide AND-OR cells, and the entry registers are
plain flip-flops behind one write clock gate each. D = 12 is the nearest and was chosen. Nothing was
added to reach the estimate.

At D = 12 the tile holds 9,057 flip-flops, so it needs five scan chains of at most 2,000
(``TILE_CHAINS`` = 5, chains of 1,809 to 1,812). The snapshot limit of 1,800 words leaves
2 x (bn + bs) <= 1,509 words for the stream, so the beat counts may add up to 754.

The placed tile at D = 12 is 130 x 55.89 um, 65.9% utilized after port buffers, repair and taps, and
its worst placed setup slack at SS with OCV and uncertainty is -0.2 ps (TNS -0.0 ps), inside the
placement target of -37 ps. The outline is 16 um lower than the plan's 72 um, which leaves that much
more room above the SRAM band in the 140 um pitch.
