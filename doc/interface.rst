=======================
Jaspilite-QDC interface
=======================

Jaspilite-QDC has two levels with ports of their own. The top, ``qdc_top``, faces the chip: the array's
channels and snapshot ports on the north and south edges, the termination links and the DMA port on the
east, and the register port on the west. The tile, ``qdc_tile``, is placed once per column, and its
channel and snapshot pins connect straight to the top's ports with only a buffer between them. The
design behind these ports is described in "Jaspilite-QDC specification".

Conventions
===========

A signal is "in cycle t" when it is sampled at the rising clock edge that ends cycle t, so a register
loaded at the end of cycle t shows the new value in cycle t+1. Every port is active high except the two
resets. Every output listed as registered comes straight from a flip-flop.

Lane k of a tile is southbound for k = 0 to 3 and northbound for k = 4 to 7. Bit i of an ``*_sb_*``
port is southbound lane i, and bit i of an ``*_nb_*`` port is northbound lane 4+i. Buses are packed
little-endian by lane, so lane i's data is ``n_sb_data[64*i +: 64]`` and its sideband is
``n_sb_side[8*i +: 8]``. At the top, column c holds tile c and lane l = 4c + k. Each top bus is the
tile buses concatenated by column, so ``n_sb_data[256*c +: 256]`` is tile c's ``n_sb_data``,
``n_sb_valid[4*c +: 4]`` is its ``n_sb_valid`` and ``n_snap_data[64*c +: 64]`` is its ``n_snap_data``.

Top ports
=========

Budgets are input and output delays counted from the mean clock arrival at the port registers. The
last column gives each output's value while the core is in reset (reg_clk outputs while the reg domain
is in reset).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - in reset
   * - ``core_clk``
     - in
     - 1
     -
     - south, centre
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south, centre
     -
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     -
     -
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
     -
   * - ``n_sb_valid``, ``n_sb_side``, ``n_sb_data``
     - in
     - 32, 256, 2048
     - core_clk
     - north
     - 300 ps
     -
   * - ``n_sb_credit``
     - out
     - 32
     - core_clk
     - north
     - 300 ps
     - 0
   * - ``n_nb_valid``, ``n_nb_side``, ``n_nb_data``
     - out
     - 32, 256, 2048
     - core_clk
     - north
     - 300 ps
     - valid 0, side and data not reset
   * - ``n_nb_credit``
     - in
     - 32
     - core_clk
     - north
     - 300 ps
     -
   * - ``n_snap_valid``, ``n_snap_data``
     - in
     - 8, 512
     - core_clk
     - north
     - 300 ps
     -
   * - ``n_snap_ready``
     - out
     - 8
     - core_clk
     - north
     - 300 ps
     - 0
   * - ``s_sb_valid``, ``s_sb_side``, ``s_sb_data``
     - out
     - 32, 256, 2048
     - core_clk
     - south
     - 300 ps
     - valid 0, side and data not reset
   * - ``s_sb_credit``
     - in
     - 32
     - core_clk
     - south
     - 300 ps
     -
   * - ``s_nb_valid``, ``s_nb_side``, ``s_nb_data``
     - in
     - 32, 256, 2048
     - core_clk
     - south
     - 300 ps
     -
   * - ``s_nb_credit``
     - out
     - 32
     - core_clk
     - south
     - 300 ps
     - 0
   * - ``s_snap_valid``, ``s_snap_data``
     - in
     - 8, 512
     - core_clk
     - south
     - 300 ps
     -
   * - ``s_snap_ready``
     - out
     - 8
     - core_clk
     - south
     - 300 ps
     - 0
   * - ``e_term_in``, ``w_term_in``
     - in
     - 2, 2
     - core_clk
     - east, west
     - 400 ps
     -
   * - ``e_term_out``, ``w_term_out``
     - out
     - 2, 2
     - core_clk
     - east, west
     - 400 ps
     - 0
   * - ``e_dma_valid``, ``e_dma_data``, ``e_dma_last``
     - out
     - 1, 32, 1
     - core_clk
     - east
     - 370 ps
     - valid and last 0, data not reset
   * - ``e_dma_ready``
     - in
     - 1
     - core_clk
     - east
     - 370 ps
     -
   * - ``w_reg_req``, ``w_reg_we``, ``w_reg_addr``, ``w_reg_wdata``
     - in
     - 1, 1, 8, 32
     - reg_clk
     - west
     - 2.5 ns
     -
   * - ``w_reg_ack``, ``w_reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - west
     - 2.5 ns
     - ack 0, rdata not defined
   * - ``scan_en``
     - in
     - 1
     - core_clk, reg_clk
     - west
     - shift mode only
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44, 44
     - core_clk, reg_clk
     - south (tile chains), west (the top's)
     - shift mode only
     - scan_out tied 0 in RTL

Bits ``[5*c +: 5]`` of ``scan_in`` and ``scan_out`` are tile c's chains, bits [42:40] the top's core_clk
chains and bit [43] its reg_clk chain. ``scan_en`` is 0 in functional mode.

The channel and snapshot ports of column c, on both long edges, lie within that column's eighth of the
edge, west to east: southbound lanes 0 to 3, northbound lanes 4 to 7, then the snapshot port.

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - south, centre
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous, active low, from the top's reset tree
   * - ``n_sb_valid``, ``n_sb_side``, ``n_sb_data``
     - in
     - 4, 32, 256
     - north
     - southbound flits in
   * - ``n_sb_credit``
     - out
     - 4
     - north
     - credits to the north sender
   * - ``s_sb_valid``, ``s_sb_side``, ``s_sb_data``
     - out
     - 4, 32, 256
     - south
     - southbound flits out
   * - ``s_sb_credit``
     - in
     - 4
     - south
     - credits from the south receiver
   * - ``s_nb_valid``, ``s_nb_side``, ``s_nb_data``
     - in
     - 4, 32, 256
     - south
     - northbound flits in
   * - ``s_nb_credit``
     - out
     - 4
     - south
     - credits to the south sender
   * - ``n_nb_valid``, ``n_nb_side``, ``n_nb_data``
     - out
     - 4, 32, 256
     - north
     - northbound flits out
   * - ``n_nb_credit``
     - in
     - 4
     - north
     - credits from the north receiver
   * - ``n_snap_valid``, ``n_snap_data``, ``n_snap_ready``
     - in, in, out
     - 1, 64, 1
     - north
     - north half-column snapshot port
   * - ``s_snap_valid``, ``s_snap_data``, ``s_snap_ready``
     - in, in, out
     - 1, 64, 1
     - south
     - south half-column snapshot port
   * - ``cmd_valid``
     - in
     - 1
     - south
     - one-cycle command pulse
   * - ``cmd_code``
     - in
     - 2
     - south
     - 1 BARRIER, 2 SNAPSHOT, 3 RESUME, 0 unused
   * - ``cmd_beats_north``, ``cmd_beats_south``
     - in
     - 10, 10
     - south
     - beat counts, valid with SNAPSHOT
   * - ``drained``
     - out
     - 1
     - south
     - every channel drained
   * - ``tokens_due``
     - out
     - 1
     - south
     - a BARRIER or RESUME token still to be sent on any channel
   * - ``sram_we``, ``sram_addr``, ``sram_wdata``
     - out
     - 1, 11, 39
     - south
     - SRAM write request, data as a SEC-DED codeword
   * - ``snap_done``
     - out
     - 1
     - south
     - snapshot complete
   * - ``snap_words``
     - out
     - 11
     - south
     - N, valid with snap_done
   * - ``snap_misr``
     - out
     - 32
     - south
     - signature, valid with snap_done
   * - ``late``
     - out
     - 1
     - south
     - sticky late-arrival flag
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - south
     - scan_out tied 0 in RTL

Every tile output is registered and is 0 while the tile is in reset, except the channel side and data
outputs and ``sram_wdata``, which are not reset. The tile registers every command input. The channel
and snapshot pins have a budget of 420 ps, and the pins to top logic 60% of the period (444.4 ps), as
derived in "Jaspilite-QDC specification, Port budgets".

Channel ports
=============

Flits
-----

A flit is a cycle with valid = 1 on a lane, with 8 sideband and 64 data bits. Side and data are ignored
when valid is 0, and an output's side and data are not defined when its valid is 0. The sideband codes
8'hFF and 8'hFE are the BARRIER and RESUME tokens, which only this block sends, each with data 0. A flit
with either code from the array is forwarded unchanged and is not taken as a token.

Pin-level timing
----------------

.. list-table::
   :header-rows: 1

   * - event
     - timing
   * - flit on the input pins in cycle t
     - in the input register in t+1, in the buffer from t+2, on the output pins in t+3 at the earliest
   * - flit on the output pins in cycle t
     - in normal operation the credit pulse for its entry is on the same lane's credit output, at the
       input edge, in the same cycle t
   * - credit pulse on the credit input in cycle t
     - counted at the end of t, pays for a flit on the output pins in t+1
   * - send
     - at most one flit per cycle, only while the downstream credit counter, plus a credit arriving in
       that cycle, is non-zero
   * - credit output
     - at most one pulse per cycle, one pulse per owed credit, owed credits kept until they can go out

The downstream credit counter starts at RX_DEPTH (10) after reset, and the tile owes no credit. The
array's sender starts with D credits after the same reset, must spend one for every flit, and must not
send while the port is in reset. The array's receiver returns exactly one credit for every flit it was
sent.

Throughput
----------

The testbench's array models use the fastest timing the array allows: the sender puts a flit on the
input pins 5 cycles after the credit that pays for it (a credit in cycle c allows a flit in cycle c+5),
and the receiver returns a credit 7 cycles after the flit (a flit in cycle c gives a credit in cycle
c+7). With these models a channel carries one flit per cycle when D >= 8 and D/8 of that below, and
output flits keep their input order on every lane.

Epoch at the channel pins
-------------------------

A tile command on ``cmd_valid`` in cycle t reaches every channel in cycle t+2, which is 3 cycles after
the sequencer register at the top. Call that cycle m.

.. list-table::
   :header-rows: 1

   * - command
     - what the channel pins show
   * - BARRIER in cycle t
     - The barrier count is the flits written into the buffer up to the end of cycle m-1 (on the input
       pins up to cycle t) that have not left the buffer by the end of cycle m. Those flits go out in
       order, then exactly one BARRIER token paid by a downstream credit, on the pins in cycle m+2
       (t+4) at the earliest, then nothing until the RESUME token. No credit pulse appears from cycle
       m+1 on, and every owed credit is kept until RESUME.
   * - after the barrier
     - Flits on the input pins from cycle t+1 on are buffered and not forwarded before the RESUME token.
   * - SNAPSHOT in cycle t
     - The frozen image holds the flits written into the buffer up to the end of cycle m-1. A flit
       written at the end of cycle m or later (on the input pins from cycle t+1) is late and sets
       ``late`` within 2 cycles, until RESUME.
   * - RESUME in cycle t, BARRIER token already sent
     - Exactly one RESUME token, paid by a downstream credit, on the pins in cycle m+2 (t+4) at the
       earliest, then the buffered flits oldest first from cycle m+3 at the earliest, then new flits.
   * - RESUME in cycle t, BARRIER token not yet loaded by cycle m
     - The barrier count is kept. The rest of the flits ahead of the barrier go out, then the BARRIER
       token, the RESUME token and the flits behind, each as soon as a credit allows.
   * - RESUME in cycle t, credits
     - The kept credits are returned from cycle m+2 on, whether or not the tokens have gone, one per
       cycle and merged with newly owed credits into at most one pulse per cycle.
   * - BARRIER in cycle t, after a BARRIER and before its RESUME
     - Ignored, whether the first BARRIER token is still due or has been sent and whether a SNAPSHOT
       came between. The barrier count, the kept credits, ``drained``, ``tokens_due`` and ``late``
       are as they would be without it, and no second BARRIER token is sent.

``drained`` is 1 from cycle c+2, where c is the cycle of the credit pulse that brings the last
channel's counter back to RX_DEPTH after its BARRIER token. After a RESUME in cycle t, ``drained`` and
``late`` are 0 by cycle m+2, also while the RESUME token still waits for a credit.

``tokens_due`` is 1 from cycle m+2 after BARRIER or RESUME in cycle t, and 0 again from the cycle after
the last channel's token is on the output pins. Without downstream credits it stays 1, and a receiver
with no free entry for the RESUME token holds it at 1 until it frees one or the core is reset.

Kept credits are never dropped by BARRIER or RESUME. A kept credit goes out only in a cycle in which no
flit leaves the buffer, so at full rate up to D - 8 credits of one epoch can still be kept when the
next BARRIER arrives, and they are returned after the next RESUME. Both tokens of every epoch are
delivered to the array and paid back like any flit. Note that a processing element that has received
the BARRIER token must send no new flit into the block until it has received the RESUME token
("Jaspilite-QDC specification, The array's obligation").

The top issues tile commands in the order BARRIER, then optionally SNAPSHOT, then RESUME, and at least
8 cycles apart. SNAPSHOT is only issued once every tile is drained, and BARRIER only once
``tokens_due`` is 0 in every tile. The top never issues a second BARRIER before RESUME, because the
sequencer rejects EPOCH in DRAIN, FROZEN and SAVED, but the tile ignores one as given above. The tile's
response to any other order is not defined.

Snapshot ports
==============

Each half column has a 64-bit snapshot port with valid and ready. A beat transfers in a cycle in which
valid and ready are both 1. The source may raise or drop valid and change data in any cycle, and only
the data of a transfer cycle counts.

``n_snap_ready`` and ``s_snap_ready`` are registered. A port's ready is 1 only during a snapshot, only
when the writer can take that port's next beat, and never once the port has delivered its count
(``cmd_beats_north`` or ``cmd_beats_south``, SNAP_BEATS at the top). It is 0 in reset. Each beat is
written as two words, data[31:0] then data[63:32], and the beats are placed north, south, north and so
on, with one port continuing alone when the other's count is reached. The words are placed by that
order alone, whatever cycle each beat transferred in.

With both ports valid in every cycle, the writer writes one word in every cycle from the header to the
signature. The snapshot format is given in "Jaspilite-QDC specification, Snapshot format".

Tile pins to top logic
======================

These pins are registered on both sides, so each carries one cycle of wire.

.. list-table::
   :header-rows: 1

   * - pins
     - timing
   * - ``cmd_valid``, ``cmd_code``, ``cmd_beats_north``, ``cmd_beats_south``
     - Driven by the tile's own command repeater register in the top. ``cmd_valid`` is a one-cycle
       pulse, and the code and the beat counts (with SNAPSHOT) are valid in that cycle only. Code 0 is
       ignored.
   * - ``drained``
     - Registered AND of the 8 channels' drained state.
   * - ``tokens_due``
     - Registered OR of the 8 channels' tokens-due state, 0 in reset. The top ORs the tiles of each half
       in the group register and the two halves in the sequencer, which sees a channel's state 3
       cycles late.
   * - ``sram_we``, ``sram_addr``, ``sram_wdata``
     - One write request per cycle at most, addresses 0 to N-1 in order and each exactly once per
       snapshot, data as the SEC-DED codeword. The top registers them and writes the SRAM in the
       following cycle, only while the sequencer is in SNAPSHOT.
   * - ``snap_done``, ``snap_words``, ``snap_misr``
     - ``snap_done`` is 0 until the signature's write request has been on the pins and is 1 at most 2
       cycles after it. It stays 1 until a RESUME or the next SNAPSHOT on ``cmd_valid`` in cycle t, and
       is 0 from cycle m+1 (m = t+2). ``snap_words`` (N) and ``snap_misr`` are valid from the rise of
       ``snap_done`` until the next SNAPSHOT reaches the tile, also after a RESUME, and not defined while
       a snapshot runs.
   * - ``late``
     - Sticky, registered, as in section `Epoch at the channel pins`_.

Termination links
=================

Each link bit is the cumulative flag of the epochs of one parity. Only the bit of the parity p of the
last EPOCH taken (STATUS[14]) is driven.

.. list-table::
   :header-rows: 1

   * - bit k
     - ``e_term_out[k]``
     - ``w_term_out[k]``
     - ``e_term_in[k]``, ``w_term_in[k]``
   * - k = p
     - drained AND ``w_term_in[k]``
     - drained AND ``e_term_in[k]``
     - the neighbour's cumulative flag of the epoch with parity k toward this region
   * - k != p
     - 0
     - 0
     - as above, not used by this block

The outputs are registered. With ``w_term_in[p]`` at 1, ``e_term_out[p]`` is 1 exactly 6 cycles after
the cycle of the last credit pulse that drains the region, which is the bound, and the same holds west.
A cumulative output follows a change of drained within 6 cycles and a change of the far input within 5.
The chip ties the outer inputs of the end regions to 2'b11, which serves either parity. Every output is
0 in reset.

The region is terminated (STATUS[6]) when it is drained and ``e_term_in[p]`` and ``w_term_in[p]`` are
both 1, at most 4 cycles after the later of the inputs. The flag is latched and stays 1 until the
sequencer takes EPOCH or RESUME, or the core is reset.

DMA port
========

READOUT streams the N words of one column's snapshot, address 0 to N-1, as 32-bit data corrected by the
SEC-DED decoder. ``e_dma_valid``, ``e_dma_data`` and ``e_dma_last`` are registered. A word transfers
in a cycle in which ``e_dma_valid`` and ``e_dma_ready`` are both 1. Once valid is 1, valid, data and
last hold until the word is taken. ``e_dma_last`` is 1 with word N-1 only.

The first word is valid at most 17 cycles after the sequencer enters READOUT (8 for column 7, 17 for
columns 0 and 1). With ready held at 1 the port then carries one word per cycle with no gap, and a stall
opens no gap either: the readout buffers the words in flight, and once ready is 1 again the words
follow one per cycle. Valid is 0 outside READOUT, and ready is ignored while valid is 0. The sequencer
stays in READOUT for 4 cycles after the cycle in which the last word is taken.

Register port
=============

Handshake
---------

The host raises ``w_reg_req`` with ``w_reg_we``, ``w_reg_addr`` and ``w_reg_wdata`` and holds all four
stable until it sees ``w_reg_ack`` at 1. ``w_reg_ack`` is 1 for exactly one reg_clk cycle per access,
and read data is valid on ``w_reg_rdata`` in that cycle (0 for a write). Outside the ack cycle
``w_reg_rdata`` is not defined. In the cycle after the ack the host either drops the request or
presents the next access, because a request that is still high then is a new access.

Addresses are word addresses, and data is 32 bits. An address with no register reads 0, ignores writes
and is acknowledged. Writes to read-only registers and to the read-only bits of a register are ignored.

.. list-table::
   :header-rows: 1

   * - access
     - ack, at most this many reg_clk cycles after the first cycle of the request
   * - reg-domain register, or an address with no register
     - within 2 reg_clk cycles
   * - core-domain register, core running
     - within 8 reg_clk cycles at the nominal clocks (STATUS and COMMAND within 7), through the crossing
       and the repeaters across the strip
   * - core-domain register, core in reset as seen by the register port
     - none while the port sees the core in reset. The access waits and is acknowledged within 8
       reg_clk cycles after the port sees the core out of reset.

A COMMAND write is acknowledged once the sequencer has taken or rejected the command. The host reads
STATUS to learn which. SNAP_BEATS, DRAIN_TIMEOUT and READOUT_COLUMN travel with every command and are
sampled when the sequencer takes it, so their values at the COMMAND write are the ones used.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset value
     - fields
   * - 0x00
     - ID
     - reg
     - RO
     - 32'h0DC5_0C01 at D = 12
     - [31:16] 16'h0DC5, [15:8] D, [7:0] 8'h01
   * - 0x01
     - COMMAND
     - core
     - WO, reads 0
     -
     - [2:0] command code, [8] epoch parity (read with EPOCH only)
   * - 0x02
     - STATUS
     - core
     - RO, W1C on [12:8]
     - 0
     - state, flags and sticky errors, see below
   * - 0x03
     - SNAP_BEATS
     - reg
     - RW
     - 0
     - [9:0] north beats, [25:16] south beats
   * - 0x04
     - DRAIN_TIMEOUT
     - reg
     - RW
     - 32'h0001_0000
     - [23:0] core_clk cycles, 0 for no timeout
   * - 0x05
     - READOUT_COLUMN
     - reg
     - RW
     - 0
     - [2:0] column
   * - 0x06
     - BIST_RESULT
     - core
     - RO
     - 0
     - [7:0] fail per column, [8] done (a BIST has ended since reset)
   * - 0x08 + c
     - BIST_FAIL_c
     - core
     - RO
     - 0
     - [10:0] first failing address, [14:12] March element (0 to 5), [15] background (0 solid, 1
       checkerboard), [31] fail
   * - 0x10 + c
     - MISR_c
     - core
     - RO
     - 0
     - [31:0] tile c's signature of the last snapshot
   * - 0x18 + c
     - SNAP_INFO_c
     - core
     - RO
     - 0
     - [10:0] words of tile c's last snapshot, [16] tile c done, [17] tile c late
   * - 0x20
     - ECC_COUNT
     - core
     - RO
     - 0
     - [15:0] corrected words, [31:16] uncorrectable words, in readouts since reset, each saturating
       at 16'hFFFF

Bits not listed read 0. Core-domain registers return to their reset values with the core reset, and
reg-domain registers with the reg reset.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - meaning
     - set
     - cleared
   * - [3:0]
     - sequencer state: 0 IDLE, 1 DRAIN, 2 FROZEN, 3 SNAPSHOT, 4 SAVED, 5 READOUT, 6 BIST, 7 RESUME
     - live
     -
   * - [4]
     - snapshot valid
     - entering SAVED
     - SNAPSHOT taken, BIST taken, core reset
   * - [5]
     - region drained
     - live
     -
   * - [6]
     - terminated, latched
     - drained with both link inputs of parity p at 1
     - EPOCH or RESUME taken, core reset
   * - [7]
     - late, OR of the tiles' late flags
     - live
     -
   * - [8]
     - illegal command, sticky
     - a command rejected
     - W1C, core reset
   * - [9]
     - drain timeout, sticky
     - the drain timer expired
     - W1C, core reset
   * - [10]
     - uncorrectable ECC word seen in a readout, sticky
     - readout
     - W1C, core reset
   * - [11]
     - corrected ECC word seen in a readout, sticky
     - readout
     - W1C, core reset
   * - [12]
     - BIST fail, sticky
     - a BIST ended with any column failed
     - W1C, core reset
   * - [13]
     - tokens due, the OR of the tiles' ``tokens_due`` as the sequencer sees it
     - live
     -
   * - [14]
     - epoch parity p
     - EPOCH taken, from COMMAND[8]
     - core reset
   * - [18:16]
     - code of the last rejected command
     - a command rejected
     - core reset only

.. list-table::
   :header-rows: 1

   * - command code
     - name
   * - 1
     - EPOCH
   * - 2
     - SNAPSHOT
   * - 3
     - READOUT
   * - 4
     - BIST
   * - 5
     - RESUME
   * - 0, 6, 7
     - illegal, always rejected

The outcome of each command in each sequencer state is given in "Jaspilite-QDC specification, Epoch
sequencer". A rejected command sets STATUS[8], writes its code to STATUS[18:16] and changes nothing
else.

MISR_c and SNAP_INFO_c read tile c's ``snap_misr``, ``snap_words``, ``snap_done`` and ``late`` at the
time of the read. The signature and N of the last snapshot hold through a RESUME until the next SNAPSHOT
reaches the tile, so they still read right in IDLE after a RESUME, and while a snapshot runs MISR_c and
SNAP_INFO_c[10:0] are not defined. A BIST start clears BIST_RESULT[7:0] and every BIST_FAIL_c, and
BIST_RESULT[8] stays 1 once set. A column's fail capture holds its first mismatch of the run.

Resets at the ports
===================

Release
-------

A reset releases in pipeline order. Cycle 0 below is the cycle that starts at the first rising clock
edge at which the reset pin is high, and each release may come one cycle later if the synchronizer
resolves the rising edge late.

.. list-table::
   :header-rows: 1

   * - after
     - released
     - first cycle a transfer is accepted
   * - ``core_rst_n`` rises
     - top core logic in core_clk cycle 3, tiles in cycle 4
     - a flit on a tile's input pins in cycle 4. The array's ends of the channels, reset by the same
       reset, must not send a flit or return a credit before cycle 5.
   * - ``core_rst_n`` rises
     - the register port sees the core out of reset 2 or 3 reg_clk cycles after core_clk cycle 3
     - a core-domain access goes through the crossing in the next reg_clk cycle, also one that was
       presented earlier and has waited unacknowledged
   * - ``reg_rst_n`` rises
     - register port in reg_clk cycle 2
     - an access presented in reg_clk cycle 2 is taken then

Minimum lengths
---------------

``core_rst_n`` must be low for at least 36 core_clk cycles and at least 4 reg_clk cycles plus 4 core_clk
cycles, whichever is longer, and ``reg_rst_n`` for at least 8 reg_clk cycles. The derivation is in "Jaspilite-QDC
specification, Minimum reset lengths".

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - core reset alone
     - reg reset alone
   * - channel inputs (``*_valid``, ``*_side``, ``*_data``)
     - ignored, the array's senders are held in reset by the same reset and must not send before
       cycle 5 of the release
     - unaffected
   * - channel outputs and credit outputs
     - valid and credit 0, no credit owed after reset, downstream counters at RX_DEPTH
     - unaffected
   * - credit inputs
     - ignored, the array's receivers are reset by the same reset and must not return a credit before
       cycle 5 of the release
     - unaffected
   * - snapshot ports
     - ready 0, beats ignored
     - unaffected
   * - termination links
     - outputs 0, terminated 0, epoch parity 0
     - unaffected
   * - DMA port
     - valid and last 0, a readout in progress ends
     - unaffected
   * - register port, reg-domain registers
     - served normally, values kept
     - ack 0, no access taken, registers to reset values
   * - register port, core-domain registers
     - no ack while the port sees the core in reset. The access waits and goes through once the port
       sees the core out of reset.
     - no access taken
   * - a core-domain access in flight
     - not acknowledged. The port takes it back when it sees the core in reset and carries it again
       after the release, where it acts once. An access acknowledged before the port saw the reset is
       complete, and the reset clears any effect it had.
     - completed by the core or never seen by it (order free), never executed twice, and never
       acknowledged to the host
   * - core state
     - sequencer IDLE, tiles empty with no token due, snapshot-valid 0, BIST results 0, STATUS 0
     - keeps running, a snapshot, readout or BIST in progress goes on

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a command write while a command is in flight
     - The port serves one access at a time and the host holds the second until the first is
       acknowledged, so the second command reaches the sequencer later and is judged against the state
       then.
   * - a command while the sequencer is in SNAPSHOT, READOUT, BIST or RESUME
     - Rejected at once and acknowledged.
   * - a command and a sequencer event (drained, timer expiry, last DMA word, BIST end, RESUME wait
       over) in one cycle
     - The command is judged against the state it arrives in. A taken command wins and the event is
       dropped (a RESUME in the cycle the timer expires sets no timeout error). A rejected command does
       not stop the event.
   * - the region drains in the cycle the drain timer expires
     - Drained wins, FROZEN, no timeout error.
   * - the region drains after the drain timer expired
     - The sequencer stays in DRAIN until RESUME, and the timeout error stays set.
   * - a STATUS W1C write in the same cycle as a new error of the same bit
     - The set wins and the bit reads 1.
   * - a register read while the core is in reset
     - A core-domain read waits unacknowledged until the port sees the core out of reset and then
       returns the register's value. Reg-domain registers read normally.
   * - BIST and READOUT requests
     - Commands reach the sequencer one at a time. BIST in READOUT and READOUT in BIST are rejected. A
       READOUT after a BIST is rejected until the next snapshot, because BIST clears snapshot-valid. No
       SRAM ever has two owners.
   * - a flit and a RESUME in one cycle (RESUME on ``cmd_valid`` in cycle t, flit on the input pins)
     - A flit on the pins in cycle t-1 or earlier, in the late window, sets ``late``, which the RESUME
       clears by cycle m+2. Whether a flit on the pins in cycle t sets ``late`` for a cycle is free. A
       flit on the pins in cycle t+1 or later does not set it. Every such flit owes its credit as in
       normal operation once it leaves, and leaves after the RESUME token and every older flit of its
       lane.
   * - RESUME before the BARRIER token left (RESUME on ``cmd_valid`` in cycle t, token not loaded by
       cycle m = t+2)
     - Nothing is cancelled. The channel keeps its barrier count and sends the rest of the flits ahead,
       the BARRIER token, the RESUME token and the flits behind, in that order and each when a credit
       allows. Kept credits are returned from cycle m+2 on. This is also the recovery after a drain
       timeout.
   * - a second EPOCH before RESUME (the sequencer in DRAIN, FROZEN or SAVED)
     - Rejected (STATUS[8], code 1 in STATUS[18:16]). No BARRIER is broadcast, the drain timer runs
       on, and the epoch parity and the terminated flag keep their values, so every channel sees one
       BARRIER per epoch.
   * - EPOCH while tokens are due
     - The sequencer is still in RESUME, so the command is rejected (STATUS[8], code 1 in
       STATUS[18:16]). RESUME lasts until STATUS[13] is 0, so a second barrier never reaches a channel
       whose token is still due.
   * - the parity of the two link bits
     - Only bit p of each output is driven and only bit p of each input is read. A neighbour's flag of
       the previous epoch is on the other bit and is not read. Two neighbours that run one epoch with
       different parities never see each other's flag, so neither is terminated. COMMAND[8] with any
       command other than EPOCH is ignored.
   * - a flit written in the cycle BARRIER or SNAPSHOT reaches the channel
     - Behind the barrier, and late rather than frozen.
   * - two ports' snapshot beats in one cycle
     - Both transfer if both readies are 1, and their words are placed by the fixed north, south order.
   * - a beat offered while ready is 0
     - Not taken, and the source may keep or drop it.
   * - a downstream credit and a send in one cycle
     - The counter is unchanged, and a credit arriving while the counter is 0 pays for the send in that
       cycle.
   * - a newly owed credit and a kept credit in one cycle
     - One pulse goes out and the other credit stays kept for a later cycle.
   * - mismatches in several columns in one BIST cycle
     - Each column captures its own, and only its first.
   * - an ECC count at 16'hFFFF
     - Stays at 16'hFFFF.
