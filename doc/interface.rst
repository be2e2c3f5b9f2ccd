Link retimer interface
======================

Everything here is seen at the ports of ``rtmr``. The code, the decoder, the
transmit buffer and the power sequences behind these ports are specified in
*Link retimer datapath*.

Ports
-----

Inputs are timed with the input delay and outputs with the output delay
shown, against the clock named. Each delay counts from that clock's mean
arrival at the block's registers, not from its clock pin. Every port takes
16 ns in the ``shift`` mode, where every clock runs at 40 ns. Asynchronous
inputs pass a synchronizer inside the block. Figures that follow the
``core_clk`` period are given for the 137.5 MHz grade, and section Grades
gives them at 156.25 MHz.

=============== ===== === ======== =========== ==================================================
port            width dir clock    delay       meaning
=============== ===== === ======== =========== ==================================================
``core_clk``    1     in           7.2727 ns   recovered receive clock
``core_rst_n``  1     in  async    7.27 ns max reset of the core_clk domain, active low
``rx_data``     64    in  core_clk 2.9 ns      forward word from the upstream PHY
``rx_valid``    1     in  core_clk 2.9 ns      ``rx_data`` holds a word
``tx_clk``      1     in           7.2727 ns   local transmit reference
``tx_rst_n``    1     in  async    7.27 ns max reset of the tx_clk domain, active low
``tx_data``     64    out tx_clk   3.3 ns      forward word to the downstream PHY
``tx_valid``    1     out tx_clk   3.3 ns      ``tx_data`` holds a word of a block
``bc_clk``      1     in           80 ns       back-channel and register clock
``bc_rst_n``    1     in  async    80 ns max   reset of the bc_clk domain, active low
``bc_rx_data``  16    in  bc_clk   40 ns       far-end packet word (east side)
``bc_rx_valid`` 1     in  bc_clk   40 ns       ``bc_rx_data`` holds a word
``bc_rx_last``  1     in  bc_clk   40 ns       the word is the last of its packet
``bc_tx_data``  16    out bc_clk   40 ns       packet word to the near end (west side)
``bc_tx_valid`` 1     out bc_clk   40 ns       ``bc_tx_data`` holds a word
``bc_tx_last``  1     out bc_clk   40 ns       the word is the last of its packet
``reg_req``     1     in  bc_clk   40 ns       access request, held until ``reg_ack``
``reg_write``   1     in  bc_clk   40 ns       1 for a write, 0 for a read
``reg_addr``    12    in  bc_clk   40 ns       register word address
``reg_wdata``   32    in  bc_clk   40 ns       write data
``reg_ack``     1     out bc_clk   40 ns       one cycle, ends the access
``reg_rdata``   32    out bc_clk   40 ns       read data, valid with ``reg_ack``
``fec_pwr_en``  1     out core_clk 1.82 ns     request for ``VDD_FEC``
``fec_pwr_ok``  1     in  async    7.27 ns max ``VDD_FEC`` is up
``tck``         1     in           40 ns       test clock
``tms``         1     in  tck      10 ns       test mode select, sampled on the rising edge
``tdi``         1     in  tck      10 ns       test data in, sampled on the rising edge
``tdo``         1     out tck      10 ns       test data out, changes on the falling edge,
                                               0 outside Shift-IR and Shift-DR
``trst_n``      1     in  async    40 ns max   TAP reset, active low
``test_mode``   1     in  static               scan and test configuration
``scan_en``     1     in  (shift)  16 ns       1 shifts the scan chains
``scan_in``     32    in  (shift)  16 ns       scan chain inputs
``scan_out``    32    out (shift)  16 ns       scan chain outputs, 0 while ``test_mode`` is 0
=============== ===== === ======== =========== ==================================================

The delays of 1.82 ns and 10 ns are 25% of the clock period. The resets and
``fec_pwr_ok`` reach only synchronizers, so each has a maximum delay of one
period of its clock to them and no hold check. The resets are asserted
asynchronously and released through two flops of their own clock. With
``test_mode`` at 1 the resets act directly, and scan shifts
at 25 MHz with ``scan_en`` at 1. In functional operation ``test_mode`` and
``scan_en`` are 0.

Grades
------

Release 3.0 runs at either of two grades on one layout, set by the period of
``core_clk`` and ``tx_clk``, which must be the same: 7.2727 ns (137.5 MHz,
8.8 Gb/s on the 64-bit words) or 6.4 ns (156.25 MHz, 10 Gb/s). No register
tells the grade, and the block does the same at both, cycle for cycle. The
Ports table gives the 137.5 MHz grade. These figures follow the core period:

============================================================== ============ ============
figure                                                         137.5 MHz    156.25 MHz
============================================================== ============ ============
``core_clk`` and ``tx_clk`` period                             7.2727 ns    6.4 ns
setup uncertainty of ``core_clk`` and ``tx_clk``               0.2182 ns    0.192 ns
``core_rst_n``, ``tx_rst_n``, ``fec_pwr_ok``, maximum          7.27 ns      6.4 ns
``fec_pwr_en``, and the test pins in functional modes          1.82 ns      1.6 ns
forward latency, 225 core cycles in both modes                 1,636 ns     1,440 ns
forward latency at its limit of 240 core cycles                1,745 ns     1,536 ns
slip window, 6 words either side of a lag of 19 or less        43.6 ns      38.4 ns
slip window above a lag of 20, 5 words                         36.4 ns      32.0 ns
one block, the unit of ``SWITCH_TIMEOUT``                      872.7 ns     768.0 ns
FEC part of a BIST with ``VDD_FEC`` off, 20,000 cycles         145.5 us     128.0 us
settle count after ``fec_pwr_ok`` rises, 64 cycles             465.5 ns     409.6 ns
shortest ``fec_pwr_ok`` level seen, 2 cycles                   14.5 ns      12.8 ns
clamps closed before ``fec_pwr_en`` falls, 8 cycles            58.2 ns      51.2 ns
core or tx domain in reset after its port rises, 2 edges       14.5 ns      12.8 ns
``core_clk`` cycles in a ``bc_clk`` cycle                      11           12.5
============================================================== ============ ============

The rest stays as specified. ``bc_clk`` (80 ns), ``tck`` (40 ns) and the
scan shift at 25 MHz do not change, nor do the port budgets of 2.9 ns on
``rx_``, 3.3 ns on ``tx_``, 40 ns on ``bc_`` and ``reg_``, 10 ns on the
JTAG pins and 16 ns in ``shift``. The forward latency, the lag and the slip
window are the same numbers of core cycles and words. Every rule in this
document that counts ``bc_clk`` edges holds at both grades. Where such a
rule includes a few core cycles, as the configuration's arrival within 12
``bc_clk`` cycles, the STATUS copy's age of 8 cycles and its return by the
eleventh edge after a core reset, the stopped-clock rules and the hold-off
of counter reads, the core cycles are shorter at 156.25 MHz and no rule
needs more ``bc_clk`` edges. A switch on ``VDD_FEC`` sees the settle count
shrink to 409.6 ns at 156.25 MHz, and one whose rail takes longer to settle
after it reports good must hold ``fec_pwr_ok`` back for the difference. The
transmit PLL must hold the phase wander between ``core_clk`` and ``tx_clk``
to 38.4 ns either way at 156.25 MHz, and to 32.0 ns of ``tx_clk`` falling
behind when ``LATENCY`` is 20.

At 137.5 MHz release 3.0 behaves at the ports as release 2.1 does, with
two differences that no rule of this document can show. The FEC-on
sequence takes one core cycle more, so ``STATUS.power_state`` holds state
1 for one more cycle. DATA_BLOCKS, FILL_BLOCKS, CORRECTED_SYMBOLS,
UNCORRECTABLE, LOCK_LOSSES and LOST_BLOCKS count each event one
``core_clk`` cycle later, and a SNAPSHOT is captured at no fixed cycle of
the traffic, so no read can tell the difference. The forward latency stays
225 cycles in both modes.

Forward stream
--------------

A forward block is 120 words of 64 bits. Word 0 is the header, with the sync
field 32'hD847_2EB5 in bits 31:0 and type, virtual channel, sequence and hop
count in bytes 4 to 7. Words 1 to 111 carry data and words 112 to 119 the
parity of the four interleaved codewords. Everything but the sync field is
scrambled on the line. *Link retimer datapath*, section Code and line format,
gives the code, the byte and lane order and the scrambler.

The upstream PHY drives one word per ``core_clk`` cycle with ``rx_valid``
high. The line is serial with bit 0 of ``rx_data`` first, and blocks may
start at any bit offset. ``rx_valid`` low means no
word in that cycle and drops lock at once. The receiver then hunts again, and
the block that was in progress leaves as a fill block.

``tx_valid`` is low while ``tx_rst_n`` is asserted and until the read side
starts reading, and high for every word after that. ``tx_data`` has no
meaning while ``tx_valid`` is low. Every block on ``tx_data`` starts with
word 0 and carries the unscrambled sync field in bits 31:0 of it, except
that in bypass a data block's word 0 leaves as received, a damaged sync
field included. In FEC mode a damaged sync byte is corrected with its
codeword, so it can leave damaged when that codeword is uncorrectable. A data
block leaves corrected in FEC mode and as received in bypass, and every
other block slot carries the fill block. A block on ``tx_data`` is shorter
than 120 words or mixes data and fill words only in these cases:

- A slip sends the rest of the current block as fill words (the words of the
  fill block with the same index). A block whose start falls inside that
  rest is dropped and not sent.
- A descriptor start during a self-framed fill block cuts that fill block
  short (relock, below).

No block leaves partly written by a mode change. A DROP block leaves as a
fill block.

The read side raises a slip when its read level, the synchronized write
pointer less the read address, leaves the slip window around the lag set in
``LATENCY``. The lowest level that raises no slip is the lag less 6. The
highest is the lesser of the lag plus 6 and 25, so at a lag of 20 the window
ends 5 words above it. The cap holds the forward latency within 240 core
cycles at the window's top edge.

Relock
~~~~~~

When the upstream link is cut and resumes at a new block phase, the receiver
keeps passing blocks on the old phase until four sync fields in a row are
missing, then drops lock and hunts. Blocks passed on before the loss of lock
are framed on the old phase and are handled like any other block. After the
third sync field at the new phase the receiver passes blocks on again, and
their descriptors carry start addresses on the new phase. The transmit side
realigns to the new phase at the first new descriptor. Until then it sends
self-framed fill blocks on the old phase, and the first new descriptor start
cuts the fill block in progress short. The gap and a block broken by
``rx_valid`` low leave as fill. From the first new block on, the output is
bit-exact again.

Register port
-------------

You reach every register through the register port on ``bc_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
and holds them until ``reg_ack``. The block samples them on the rising edge
of ``bc_clk``, and ``reg_ack`` rises on the first edge that samples
``reg_req`` high, so it is high in the cycle after the one in which the host
raised ``reg_req``. An access that is held off (see Resets and Where
requests meet) gets its ``reg_ack`` on the first edge after the hold ends.
``reg_ack`` is high for exactly one cycle and ends the access, and for a
read ``reg_rdata`` is valid in that cycle. ``reg_rdata`` then keeps its
value until the next access, and a write sets it to 0. The host drops
``reg_req`` in the cycle after ``reg_ack`` and keeps it low for at least one
cycle. A ``reg_req`` that stays high after ``reg_ack`` starts no second
access, so every access gets exactly one ``reg_ack``. ``reg_ack`` is never
given while ``bc_rst_n`` is asserted or while the logic behind the
addressed register is in reset.

``reg_addr`` is a word address. Undefined addresses read 0, and writes to
them and to read-only registers are acknowledged and ignored. Write-only
registers read 0, and bits outside the fields read 0 and are ignored when
written. A read-write register reads back the value it holds, after
clamping.

Registers
---------

===== ================= ==== ============== =================================================
addr  name              acc  reset value    fields and side effects
===== ================= ==== ============== =================================================
0x000 ID                RO   32'h524D_5452  identifier
0x001 PARAMS            RO   32'h0000_CA02  [3:0] P, [15:8] ``FEC_DELAY`` (for P = 2, 202)
0x002 CONTROL           RW   32'h0000_0002  [0] fec_request (1 asks for FEC mode), [1]
                                            hop_rewrite (1 rewrites the hop count)
0x003 LATENCY           RW   32'h0000_000C  [5:0] lag in words. A write takes bits [5:0]
                                            alone, so 0x48 stores 8, and a value below 8
                                            stores 8 and one above 20 stores 20
0x004 SWITCH_TIMEOUT    RW   32'h0000_0010  [7:0] blocks before a forced switch. A write
                                            takes bits [7:0] alone, and 0 stores 1
0x010 STATUS            RO   see below      [0] rx_locked, [1] fec_path, [4:2]
                                            power_state, [5] core_in_reset, [6]
                                            tx_in_reset, [7] snapshot_busy, [8] bist_busy
0x011 SNAPSHOT          WO                  any write captures every counter
0x020 DATA_BLOCKS       RO   0              [15:0] snapshot, core_clk
0x021 FILL_BLOCKS       RO   0              [15:0] snapshot, core_clk
0x022 CORRECTED_SYMBOLS RO   0              [15:0] snapshot, core_clk
0x023 UNCORRECTABLE     RO   0              [15:0] snapshot, core_clk
0x024 LOCK_LOSSES       RO   0              [15:0] snapshot, core_clk
0x025 FORCED_SWITCHES   RO   0              [15:0] snapshot, core_clk
0x026 LOST_BLOCKS       RO   0              [15:0] snapshot, core_clk
0x028 SLIPS             RO   0              [15:0] snapshot, tx_clk
0x029 SENT_BLOCKS       RO   0              [15:0] snapshot, tx_clk
0x030 BC_FORWARDED      RO   0              [15:0] snapshot, bc_clk
0x031 BC_CRC_ERRORS     RO   0              [15:0] snapshot, bc_clk
0x032 BC_DROPS          RO   0              [15:0] snapshot, bc_clk
0x033 LOCAL_SENT        RO   0              [15:0] snapshot, bc_clk
0x034 LOCAL_DROPS       RO   0              [15:0] snapshot, bc_clk
0x038 LOCAL_DATA        WO                  [15:0] appends a word to the open reply
0x039 LOCAL_END         WO                  closes the open reply
0x03A LOCAL_STATUS      RO   0              [8:0] words in use in the local queue,
                                            length and CRC words included, [14:9]
                                            data words of the open reply
0x040 BIST_CONTROL      WO                  writing 1 to [0] starts every BIST controller
0x041 BIST_STATUS       RO   0              [9:0] done, [25:16] fail, per macro
===== ================= ==== ============== =================================================

STATUS is read live, so each field lags its source by a few cycles. It reads
0 after every reset when no domain is in reset. ``fec_path`` is 1 while
the next block will be tagged FEC, from the clamp release to the block start
before the first block tagged BYPASS or DROP, and ``power_state`` holds the
power controller's state code from the table below.
``core_in_reset`` and ``tx_in_reset`` are 1 while
that domain is in reset as seen in ``bc_clk``. ``snapshot_busy`` is 1 from a
SNAPSHOT write until both clock domains have captured their counters.
``bist_busy`` is 1 while any BIST controller runs.

``power_state`` and ``fec_path`` cross into ``bc_clk`` together, as one copy
that is renewed about every four ``bc_clk`` cycles, so a read never mixes the
bits of two states, even in the middle of a sequence. The code you read is
one that the power controller held at some time in the 8 ``bc_clk`` cycles
before ``reg_ack``, and ``fec_path`` is the value that went with it, which is
1 exactly in states 3 and 4. Successive reads follow the order of the
sequences in *Link retimer datapath*, section Mode changes. They can miss a
state that lasts less than the time between them, such as 6, or 4 and 2 in a
normal switch. The other fields are independent single bits.

From release 1.1 on, resets change this as follows. Count the rising
edges of ``bc_clk`` after ``core_rst_n`` falls, the first edge after the
fall being edge 1. Every
STATUS read acknowledged on edge 4 or later returns ``power_state`` and
``fec_path`` as 0, or as a state that the power controller has held since
``core_rst_n`` fell, with the ``fec_path`` that went with it. This holds for
a core reset of any length, down to one ``core_clk`` cycle at any phase
against ``bc_clk``. A read acknowledged on edges 1 to 3 can still return the
state from before the reset. The register file catches the reset in two
``bc_clk`` flops that it clears, whose output rises again on the second edge
after the core domain leaves reset, and takes that output through a
two-flop synchronizer. From then on it shows 0 until it has taken the first
copy of the state loaded after the reset. It has taken that copy by the
tenth edge after ``core_rst_n`` rises, so from the eleventh edge on every
read again returns a state held in the 8 ``bc_clk`` cycles before
``reg_ack``.

While ``core_in_reset`` is 1, both fields read 0. ``core_in_reset`` is 1 on
a read if the core domain was in reset on both the third and the second
``bc_clk`` edge before ``reg_ack``, and 0 if it was out of reset on both. The
core domain is in reset from the fall of ``core_rst_n`` to the second
``core_clk`` edge after it rises, so a shorter core reset may or may not set
it. After a bc reset both fields read 0 until 5 ``bc_clk`` cycles after
``bc_rst_n`` rises (from release 2.1 on the read on the fifth edge can show the
last copy taken before the reset, see Stopped clocks). Release 1.0 lacks the two flops, so there the state from
before a core reset can still be read until 10 ``bc_clk`` cycles after
``core_rst_n`` rises, also after a core reset too short for
``core_in_reset`` to show.

==== ============ ============================================================
code state        meaning
==== ============ ============================================================
0    off          ``VDD_FEC`` off, clamps on, FEC reset asserted, blocks
                  tagged BYPASS
1    powering     FEC-on sequence
2    on, bypass   domain on, blocks tagged BYPASS, waiting for the FEC path
                  to drain and a running BIST to end before the FEC-off
                  sequence
3    on, FEC      blocks tagged FEC
4    switching    bypass requested, waiting for two fill blocks or the
                  time-out
5    dropping     forced switch, two blocks tagged DROP
6    stopping     FEC-off sequence: clock, clamps, reset, supply
==== ============ ============================================================

Code 7 is not used. State 3 begins at the clamp release, and states 2 and 5
at the block start before the first block that they tag, because each block
is tagged from the levels set at the block start before it. State 2 also
begins at the clamp release when a request for bypass is taken at the end of
the FEC-on sequence.

The macro order of BIST_STATUS is delay buffers 0 to 3, transmit buffer 0 to
3, far queue, local queue. A done bit is 1 once its controller has finished,
and the fail bit beside it is 1 if that macro failed. Both stay until the
next start or the controller's reset. The transmit-buffer bits keep the
previous run's values until port B starts, on the third or fourth ``tx_clk``
edge after port A is done, which is 2,566 core cycles after port A starts.
Poll ``bist_busy`` for the end of a run. The bits of the delay buffers read 0
while the FEC domain is clamped.

A BIST is requested by writing BIST_CONTROL with bit 0 at 1, or by an
Update-DR of the TAP's MBIST_START with 1 (*Link retimer datapath*, section
Test). The register file raises its request for one ``bc_clk`` cycle and the
TAP for four ``tck`` cycles, so that ``bc_clk`` at twice the ``tck`` period
sees it through its synchronizer. Each controller starts on the rising edge
of a request only. A reset of the register file or of the TAP can end a
request early, and that falling edge starts nothing. After its own reset
each controller takes the request level as found for three cycles, so a
request that rises in those cycles is not seen there.

Every counter is 16 bits wide and wraps. A read returns the value captured by
the last SNAPSHOT, so a read never sees a counter change, and all counters
read after one SNAPSHOT belong together. Each domain captures its counters
within a few of its own cycles after the SNAPSHOT write, and a read of that
domain's counters waits for the copy, as does a second SNAPSHOT. After a
reset of ``core_clk``, ``tx_clk`` or ``bc_clk``, that domain's counters read
0 until the next SNAPSHOT. A bc reset changes neither the core and tx
counters nor their snapshots, so after it their reads return the last
SNAPSHOT taken before it, whatever the number of SNAPSHOT writes.

A core or tx reset clears that domain's counters at once. Its snapshot is
kept through the reset and is cleared only while the bc domain is in reset
too, so a read never meets a clear. The register file shows 0 in its place
from the time it has seen the reset. Count the ``bc_clk`` edges after
``core_rst_n`` or ``tx_rst_n`` falls, the first as edge 1:

================================== ==============================================
counter read                       outcome
================================== ==============================================
``reg_ack`` on edge 1 or 2         returns the last SNAPSHOT
``reg_ack`` on edge 3              returns the last SNAPSHOT, or is held off
request sampled on edge 4 or later held off until the register file sees the
                                   domain out of reset, then returns 0
================================== ==============================================

A SNAPSHOT is held off in the same way. Reads return 0 from then on until
the next SNAPSHOT. The register file sees the domain as out of reset on the
fifth ``bc_clk`` edge after the domain leaves reset, or on the sixth where
the first of these edges comes too close to the release. This holds for a
reset of any length, one too short to show in ``core_in_reset`` or
``tx_in_reset`` included. A reset with no SNAPSHOT on the way leaves
``snapshot_busy`` at 0. The counts are these:

================= ===========================================================
counter           counts
================= ===========================================================
DATA_BLOCKS       blocks passed on by the receiver whose word 0 is not the
                  fill header
FILL_BLOCKS       blocks passed on whose word 0 is the fill header
CORRECTED_SYMBOLS symbols corrected in codewords found correctable
UNCORRECTABLE     codewords found uncorrectable
LOCK_LOSSES       losses of lock, by four missing sync fields or by
                  ``rx_valid`` low while locked
FORCED_SWITCHES   forced switches from FEC to bypass
LOST_BLOCKS       data blocks tagged DROP
SLIPS             slips of the read side
SENT_BLOCKS       data blocks started on ``tx_data``
BC_FORWARDED      far-end packets forwarded on ``bc_tx``
BC_CRC_ERRORS     far-end packets discarded for their CRC
BC_DROPS          far-end packets discarded as too long or for lack of room
LOCAL_SENT        local replies sent on ``bc_tx``
LOCAL_DROPS       local replies discarded
================= ===========================================================

A configuration write (CONTROL, LATENCY, SWITCH_TIMEOUT) is held in
``bc_clk`` and passed to ``core_clk`` and ``tx_clk`` by a toggle handshake.
It arrives there within 12 ``bc_clk`` cycles after its ``reg_ack`` unless the
destination is in reset. The power controller takes it as described in
*Link retimer datapath*, section Mode changes.

A destination that leaves reset asks for the held values and keeps asking
until it has taken a transfer, so a reset of ``core_clk`` or ``tx_clk``
alone, however short, ends with the values that the registers hold. Until
they arrive the destination runs on the reset values, and neither the
FEC-on sequence nor the read side starts. A transfer can be repeated, which
changes nothing because it carries the same values.

Back channel
------------

A packet has 2 to 64 words of 16 bits. Its last word is the CRC-16/CCITT-FALSE
(polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) of
all the words before it, taken most significant bit first, so a CRC over the
whole packet leaves 0. ``bc_rx_last`` and ``bc_tx_last`` mark the CRC word.
``bc_rx_valid`` qualifies each far-end word, and idle cycles may fall
between the words of a packet.

Far-end packets enter the far queue (``u_far_ram``, 256 words). A packet is
discarded whole when it has more than 64 words or when one of its words
arrives with the far queue full (``BC_DROPS``), or when its CRC is wrong
(``BC_CRC_ERRORS``). A packet discarded for its length or for room counts
in ``BC_DROPS`` alone, whatever its CRC. Room is decided word by word as the
words arrive, not for the whole packet at its first word, so a packet is
kept when every one of its words finds the queue not full. A discarded
packet's words up to its last one are ignored. A good packet is forwarded
whole, CRC word included, in arrival order, only after its last word has
been checked. It leaves on
``bc_tx`` one word per cycle with ``bc_tx_valid`` high throughout and
``bc_tx_last`` on the CRC word. A packet of one word is checked like any
other: 0xFFFF is its own CRC, so it passes and is forwarded, and any other
single word counts in ``BC_CRC_ERRORS``.

Local replies are written through the register port. LOCAL_DATA appends a
word to the open reply in the local queue (``u_local_ram``, 256 words), and
LOCAL_END closes it. Each reply is stored as a length word ahead of its data
words and its CRC word, and a closed reply of 1 to 63 words is sent with its
CRC (the length word is not sent). The level in LOCAL_STATUS counts every
word held, length and CRC words and the open reply included. A reply's
first word fits when level + 3 <= 256, and each later word when level + 2 <=
256. A word that does not fit, or a 64th word, marks the open reply bad.
LOCAL_END then discards it whole and frees its words (``LOCAL_DROPS``).
LOCAL_END with no words is ignored and counts nothing.

``bc_tx`` carries one packet at a time, and a packet is never interrupted.
At each packet boundary the merge chooses:

1. the oldest closed local reply of L words, if the far queue has at least
   L + 65 words free (the reply, its CRC word and one longest packet),
2. otherwise the oldest checked far-end packet,
3. otherwise nothing until the next cycle.

The choice is made on the second ``bc_clk`` edge before the edge that puts
the previous packet's last word on ``bc_tx``, and the chosen packet's first
word follows with no idle cycle. A reply takes part in every choice from
the third edge after the edge on which the ``reg_ack`` of its LOCAL_END
rises. A choice that falls on the third to fifth edge after it waits for
the reply's length word and takes the reply on the sixth, after 3 to 1 idle
cycles. The merge waits in the same way at the end of a reply of 1 or 2
words with another closed reply behind it (2 or 1 idle cycles). With no packet being sent, a reply closed alone
leaves on the ninth edge after that ``reg_ack``. A far-end packet that is
discarded stops counting in the free space from the choice on the second
edge after the edge that samples its last word.

Free space at the choice is 256 minus the words in the far queue. A far-end
word counts from the second edge after the edge that samples it, the packet
being received included, and a word of the packet being sent stops counting
when it is read, two edges before the edge that puts it on ``bc_tx``. While a
reply is sent, far-end words keep arriving at up to one per cycle. The rule
keeps room for those and for one whole longest packet, so the far queue
never overflows at full rate, and a reply waits for gaps in the far-end
traffic instead.

A back-channel BIST waits until the packet being sent has ended, sends
nothing more, and empties both queues when it starts. Far-end packets that
arrive from the request until the run has ended are discarded and count in
``BC_DROPS``. A reply that is open when the run starts, or written during
it, counts in ``LOCAL_DROPS`` when LOCAL_END closes it. Far-end packets and
closed replies still waiting in the queues are lost without a count.

Resets
------

Each reset may be asserted alone at any time. No port accepts a transfer
while the logic behind it is in reset. Each domain leaves reset two edges of
its own clock after its reset port rises.

``core_rst_n``. The receiver drops lock and ignores ``rx_data``. The power
controller returns to state 0 at once, with the clamps on, the FEC reset
asserted and ``fec_pwr_en`` low, so the switch turns ``VDD_FEC`` off. The
write pointer stops, and the read side discards the descriptors it holds.
The block being sent may end in fill words, fill blocks follow, and
``SLIPS`` may count slips whose number is not specified. Core counters are
cleared and read 0 until the next SNAPSHOT, and an access to 0x020 to 0x026
or to SNAPSHOT is held off as given in Registers. After the reset the read
side sets its address at the lag once, when the restarted write pointer has
reached it, like a slip that ``SLIPS`` does not count. The core domain reloads the held configuration
after a reset of any length, one too short to show in ``core_in_reset``
included. The receiver hunts and locks, and blocks go by the bypass path. If
``fec_request`` is 1 the FEC-on sequence runs again, starting with the wait
for ``fec_pwr_ok`` low, and FEC mode returns at a block boundary.
The first data block sent after the reset is the first one received after
it, and every block from then on is whole.

``tx_rst_n``. ``tx_valid`` is low. The read side, the tx counters and the
port B BIST are cleared, the tx counters read 0 until the next SNAPSHOT,
and an access to 0x028, 0x029 or SNAPSHOT is held off as given in
Registers. The core side keeps writing. After a reset of any length the tx
domain reloads the lag, the read side starts at the write pointer less the
lag and sends self-framed fill blocks until the first descriptor start it
reaches. Blocks whose start passed during the reset are not sent.

``bc_rst_n``. No ``reg_ack`` is given and ``reg_req`` is ignored. The
registers return to their reset values, the bc counters and their snapshot
are cleared, the open local reply, both queues and the packet being sent are
lost without being counted, ``bc_tx_valid`` is low and far-end words are
ignored. While the bc reset is asserted, ``core_clk`` and ``tx_clk`` ignore
the configuration handshake and keep their values. When it ends they reload,
so the defaults apply there too, in a stopped domain once its clock runs
again (see Stopped clocks). The core and tx counters keep counting and
their snapshots hold the last SNAPSHOT, and no capture starts until the next
SNAPSHOT write after the reset. A SNAPSHOT write that meets the reset is
covered in Where requests meet. FEC mode then ends by the mode-change rule
(``fec_request`` is 0), and a lag other than 12 changes back with a slip if
it moves by more than 6 words. The rest of a far-end packet cut by the reset
arrives as a packet of its own and is discarded by its CRC or length. The
register file synchronizes the reset state of ``core_clk`` and ``tx_clk``
again from reset, so for the first two edges after it leaves reset it takes
both domains as in reset: a ``STATUS`` read served then has
``core_in_reset`` and ``tx_in_reset`` at 1, and an access to their counters
or to SNAPSHOT waits.

Stopped clocks
~~~~~~~~~~~~~~

``core_clk`` and ``tx_clk`` may stop and start again at any time, with or
without a reset of their domain. ``core_clk`` is recovered from the line, so
it stops whenever the upstream link is lost. A domain whose clock is stopped
keeps its state and moves no handshake until its clock runs again, and a
reset asserted meanwhile takes effect as usual. From release 2.1 on a bc reset
while ``core_clk`` or ``tx_clk`` is stopped has these outcomes, whatever
transfers came before it:

- Configuration. If the clock stopped before ``bc_rst_n`` fell, the
  destination runs from the third edge of its clock after it runs again on
  the values that the registers held when the bc side started its first
  transfer after the reset: the defaults, or a write taken before that. A
  write taken after it reaches the destination within five ``bc_clk``
  cycles after the clock runs. If the clock stopped after ``bc_rst_n``
  fell, the destination has seen part of the reset: when its clock runs it
  asks for a reload, and it runs on the registers' values within eight
  ``bc_clk`` cycles after the restart, as in release 2.0.
- Snapshots. The core and tx snapshots stay those of the last SNAPSHOT
  before the reset, and no capture starts until the next SNAPSHOT write. A
  SNAPSHOT still to be captured in the stopped domain when ``bc_rst_n``
  falls is captured if the clock runs again from the second ``bc_clk`` edge
  after ``bc_rst_n`` rises, and is dropped if it runs earlier, while the
  domain still sees the bc reset.
- STATUS. A read acknowledged on the fifth ``bc_clk`` edge after
  ``bc_rst_n`` rises shows the last copy that ``bc_clk`` took before the
  reset. With ``core_clk`` running, reads from the sixth edge on again
  return a state held in the 8 cycles before ``reg_ack``. With ``core_clk``
  stopped they keep showing that copy, which is the state that the power
  controller holds, or the one it held before it when the clock stopped
  less than about four ``bc_clk`` cycles after the controller changed
  state.
- Counter reads. A read of the stopped domain's counters, or a SNAPSHOT,
  waits while its clock stays stopped only if a SNAPSHOT is still to be
  captured there, and is then acknowledged once the capture has arrived.
  Otherwise it is served on the fifth ``bc_clk`` edge after ``bc_rst_n``
  rises, as after any bc reset.

Release 2.0 behaves so only while the destination's acknowledge stands at
0: when it stood at 1 (an odd number of transfers since the previous bc
reset, counting the transfer that every bc reset starts and any reload
after a core or tx reset), no write followed the reset and the clock ran
again after the bc side had started its first transfer, the destination kept
the programmed values while the registers read their defaults, a counter
read waited for the stopped clock and was followed by a capture that nobody
asked for, and with the STATUS copy's toggle at 0 ``power_state`` and
``fec_path`` read 0 until ``core_clk`` ran again.

When ``tx_clk`` stops alone while ``core_clk`` runs and the line keeps
sending, the write side goes on writing and pushing descriptors. The write
side also watches ``tx_clk`` through a flop that toggles at every second
``tx_clk`` edge, and takes it as stalled after 16 core cycles without a move
of that flop. When ``tx_clk`` runs again, the read side slips once, on the
fourth ``tx_clk`` edge after the restart, if ``tx_clk`` was
stalled, the read level has left the slip window or more than one
descriptor is waiting. If more than one descriptor is waiting at the slip,
it drops them all. It then sends fill until the next descriptor start that
falls at a block boundary.

After a stop that slips, the words read on the first three edges after the
restart were read at the level from before the stop. The third leaves as a
fill word. If the stall was taken before ``tx_clk`` ran again, which is the
case for every stop of 18 cycles or more, the first two also leave as fill
words, because the write side may have overwritten their addresses. After a
shorter stop they leave as data, delayed by the stop. The block in progress
when the clock stopped thus leaves bit-exact up to a word and as fill words
from there on. So does a block that starts on the first two edges after the
restart, which after a stop of 18 cycles or more leaves as a fill block. The
blocks of the dropped descriptors are not sent, and every later block
leaves whole and bit-exact within the forward latency limit. A stop that
leaves the level inside the window (6 cycles or less at a lag of 12) only
delays the stream, and every longer stop gives exactly one slip, whatever
its length, unless it follows an earlier stop or a tx reset as described
below.

A stop that begins within 15 ``tx_clk`` cycles after a slip or after a tx
reset, or within about 36 cycles after an earlier stop of 13 cycles or more
ended, is seen only by the level and the descriptor count, and the first two
words read after its restart leave as data. If neither shows it, as after a
stop close to a multiple of 256 cycles (1,024 or 2,048, say), it gives no
slip and no count in ``SLIPS``. The data on ``tx_data`` stay right, because
the read side is then still sending fill after the earlier slip or reset,
and no block can start before the frame of the block it cut has ended. A tx
reset during or around a stop realigns the read side and adds no slip. A
stop of ``core_clk`` alone raises no stall.

``trst_n``. The TAP goes to Test-Logic-Reset with IDCODE selected. ``tms``
is ignored on the first two rising edges of ``tck`` after ``trst_n`` rises,
so the TAP stays in Test-Logic-Reset on them, where ``tms`` at 1 would also
leave it. A running BIST and the BIST results are not affected, and no BIST
starts.

FEC reset. The power controller asserts it in the FEC-off sequence and after
a core reset, always with the clamps already on, and with ``test_mode`` at 1
it follows ``core_rst_n``. It clears ``u_fec`` including the delay-buffer
BIST results. The first block tagged FEC after the FEC-on sequence is the
first block through the cleared domain.

An access in the first cycle after a reset ends is served as soon as the
logic behind it has left reset, and gets exactly one ``reg_ack``. After
``bc_rst_n``, ``reg_ack`` rises on the third ``bc_clk`` edge after the port
rises, and on the fifth for a counter of ``core_clk`` or ``tx_clk`` (0x020
to 0x026, 0x028, 0x029) or SNAPSHOT. After ``core_rst_n`` or
``tx_rst_n`` an access to that domain's counters or to SNAPSHOT waits until
the fifth ``bc_clk`` edge after the domain leaves reset (Registers gives
the edges), and a read then returns 0. A configuration write
in that cycle is acknowledged at once, and the destination ends with the
written value whichever of reload and transfer comes first.

Where requests meet
-------------------

============================================ ==============================================
case                                         outcome
============================================ ==============================================
CONTROL written during an FEC-on or FEC-off  acknowledged at once, taken when the sequence
sequence or while a switch is pending        ends
CONTROL written twice during a sequence      only the last value is taken, so 1 then 0
                                             during an FEC-off sequence does nothing more,
                                             and 0 then 1 turns FEC on again after it
SWITCH_TIMEOUT written during a sequence     used from the next sequence
hop_rewrite changed in traffic               applies from the first header that reaches the
                                             rewrite after the value arrives, and a header
                                             is rewritten whole or not at all
LATENCY written in traffic                   the slip check uses the new lag at once, so a
                                             change of more than 6 words gives one slip and
                                             realigns, and a smaller one moves only the
                                             window until the next slip or tx reset
LATENCY written outside 8 to 20              bits [5:0] are clamped and the clamped value
                                             reads back
configuration written while its destination  acknowledged at once, taken by the reload when
is in reset                                  the destination leaves reset
counter read while counting                  returns the last snapshot, never a changing
                                             count
access to 0x020 to 0x026 (core) or 0x028,    ``reg_ack`` held off until that domain's
0x029 (tx) while that domain's capture is    capture has arrived, so a read returns it.
on the way                                   0x027 is undefined and never held off
SNAPSHOT while ``snapshot_busy`` is 1        ``reg_ack`` held off until the capture in
                                             progress has arrived, then a new capture
SNAPSHOT while core or tx is in reset        ``reg_ack`` held off until the register file
                                             sees both domains out of reset, then captured
access to 0x020 to 0x026 or 0x028, 0x029     the last SNAPSHOT on the first two
while that domain is in reset                ``bc_clk`` edges after the reset falls, then
                                             ``reg_ack`` held off until the register file
                                             sees the domain out of reset, and a read
                                             returns 0 (see Registers)
SNAPSHOT write cut by ``bc_rst_n``           not captured if ``bc_rst_n`` falls before
                                             ``reg_ack`` rises, captured if it falls after
                                             ``reg_ack`` has fallen, and while ``reg_ack``
                                             is high each of ``core_clk`` and ``tx_clk``
                                             keeps either that capture or the one before;
                                             in a stopped domain as given in Stopped clocks
any access while ``bc_rst_n`` is asserted    no ``reg_ack`` before the third ``bc_clk``
                                             edge after the port rises, or the fifth for
                                             a core or tx counter or SNAPSHOT, then
                                             served once
LOCAL_DATA with the local queue full or the  marks the open reply bad, and LOCAL_END
reply at 63 words                            discards it whole (``LOCAL_DROPS``)
LOCAL_DATA while a reply is being sent       appended to the open reply, the reply being
                                             sent is not affected
LOCAL_END with no words                      ignored, nothing counted
far-end word arriving with the far queue     its packet is discarded whole (``BC_DROPS``),
full                                         packets already checked are not affected
local reply and far-end packet ready at one  the reply goes first if the space rule holds
packet boundary
BIST start during traffic                    the transmit side sends fill blocks while a
                                             transmit-buffer controller runs, data blocks
                                             that meet the delay-buffer BIST leave with
                                             unspecified content, and the back channel
                                             stops as given in Back channel
BIST start while a run is busy (register or  each controller ignores a start while it is
TAP, or both)                                busy, and a finished one starts again
BIST start while ``VDD_FEC`` is off          delay-buffer done and fail bits stay 0, the
                                             other six macros are tested, and the FEC
                                             part of the run ends by a time-out 20,000
                                             core cycles after the start, so
                                             ``bist_busy`` falls when the other
                                             controllers are done or at the time-out
``tx_rst_n`` during a BIST run               in port A's run, port B starts when port A is
                                             done. In port B's run, port B stops untested,
                                             the transmit-buffer done and fail bits read 0
                                             until the next start, and fill blocks are
                                             sent until port B's time-out of 8,191 core
                                             cycles, counted from port A's done
``bc_rst_n`` alone                           the defaults apply in ``core_clk`` and
                                             ``tx_clk`` through the reload
``bc_rst_n`` while ``core_clk`` or           as given in Stopped clocks: the defaults
``tx_clk`` is stopped                        apply from the third edge after the clock
                                             runs again, the snapshots and STATUS keep
                                             their last values (from release 2.1 on)
configuration write that meets the restart   the destination ends with the written value,
of a stopped clock after a bc reset          whichever of the reset's transfer and the
                                             write's it takes first
SNAPSHOT while ``core_clk`` or ``tx_clk``    acknowledged as usual, and captured there
is stopped                                   once the clock runs; a read of that domain's
                                             counters or another SNAPSHOT waits for it
``fec_pwr_ok`` high when FEC is turned on    ``fec_pwr_en`` rises only after it has been
again                                        seen low, and the clamps release only after it
                                             has been high for 64 settle cycles
``fec_pwr_ok`` falling during the settle     the settle count starts again when it rises
count
============================================ ==============================================

If you need the traffic intact, run the memory BIST with the link sending
fill or with the FEC domain idle. A start reaches the delay-buffer, port A and
queue controllers together, and port B starts when port A is done.
