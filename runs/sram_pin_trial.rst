Rotated SRAM pin trial
======================

The SRAM band stands each ``fakeram7_2048x39`` on its side (166.6 um wide, 20.33 um tall), because
the macro is 166.6 um long and the column pitch is 140 um. Its pins are 24 nm squares of M4 on one
long edge, and M4 is horizontal, so on its side every pin faces up or down and can only be reached
from above. The trial places one turned macro in a small die with a 10 um channel, a launch flop on
each of its 52 data and control inputs and a capture flop on each of its 39 outputs, all in a band
113.4 um wide (the gap that the other SRAM row leaves), and routes it globally and in detail with M2
to M7. ``make top-sram-trial`` runs it (``flow/trial/sram_pin_trial.tcl``).

Result with the kit's abstract
------------------------------

Every pin is reached: the wiring check finds no open, and each net ends on its pin with a V4 via
from M5. The router cannot close the layout, however. The kit's abstract draws its M1 to M4
obstruction over the whole macro, pins included, so the M4 enclosure of every V4 via on a pin
shorts the obstruction, and the M4 supply shapes, which run upright once the macro is turned and
stop 48 nm from the pin edge, are too close to that enclosure::

    [WARNING DRT-9910] 200 violations are left after 4 rounds; this layout does not close.
    Violations left: 92 Short on M4, 71 Metal Spacing on M4, 24 Corner Spacing on M4,
      12 Lef58SpacingEndOfLine on M4, 1 Lef58EolKeepOut on M4.

The count is one short per pin in every orientation. R90 and MX R90 face the pins down (upper
row), R270 and MY R90 face them up (lower row), and all four left 197 or 200 violations. Mirroring
only reverses the pin order along the edge.

Fix
---

The layout reads a copy of the abstract (``flow/top/sram_abstract.tcl``) in which the obstruction
and the M4 supply shapes start 0.2 um inside the pin edge. The pins, the size and the other layers
are unchanged, and the macro has no drawn view, so nothing but the abstract's claim moves. The
sign-off configuration names this copy for the macro. Each macro is also moved by less than half
a pitch so that its pin centres lie on M5 tracks in x and on M4 tracks in y (the pin pitch of
1.776 um is 37 M5 pitches).

+-------------+---------+----------+------------+-------------+------+
| orientation | channel | abstract | violations | wire (um)   | vias |
+=============+=========+==========+============+=============+======+
| R90         | 10 um   | kit      | 197        | 1,602       | 814  |
+-------------+---------+----------+------------+-------------+------+
| R270        | 10 um   | kit      | 200        | 1,612       | 804  |
+-------------+---------+----------+------------+-------------+------+
| R90         | 10 um   | trimmed  | 0          | 1,603       | 736  |
+-------------+---------+----------+------------+-------------+------+
| R270        | 10 um   | trimmed  | 0          | 1,611       | 716  |
+-------------+---------+----------+------------+-------------+------+
| R90         | 5 um    | trimmed  | 0          | 1,138       | 681  |
+-------------+---------+----------+------------+-------------+------+
| R270        | 5 um    | trimmed  | 0          | 1,111       | 638  |
+-------------+---------+----------+------------+-------------+------+

A trim of 0.1 um and a channel of 2 um also routed without violations in earlier runs of the same
script.

What it means for the band
--------------------------

The upper row uses R90 and the lower row R270, with the trimmed abstract. The pins fan out from a
166.6 um edge into a 113.4 um gap and need little room: a 5 um channel routed as cleanly as
10 um. The band keeps 10 um, because the channel also carries the east-west wiring of the band
and the SRAM clock, which the trial does not have.

Not checked
-----------

The trial leaves the macro's supply pins unconnected, so the connection of the upright M4 supply
shapes to the M6 straps over the macro is judged only by the top's own grid. Timing, the clock
pin's tree and the GDS of the band are not part of it, and neither is the sign-off DRC deck.
