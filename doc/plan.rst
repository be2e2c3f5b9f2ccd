Link retimer datapath
=====================

The link retimer regenerates the forward link of an automotive video
repeater and carries its back channel. Forward data arrives from the upstream
PHY on the west side as 64-bit words on the recovered clock ``core_clk``. The
block aligns and descrambles the words, corrects each block with a
Reed-Solomon decoder, rewrites the hop count, rebuilds the parity and sends
the block through an elastic buffer to the downstream PHY on the east side on
the local reference ``tx_clk``. Back-channel packets travel the other way on
``bc_clk``, and you configure the block through a request and acknowledge
register port on the same clock. It is one flat level (top module ``rtmr``) in IHP
SG13G2 at 137.5 MHz or 156.25 MHz with ten two-port SRAMs, and its FEC engine sits on a
switched supply, ``VDD_FEC``.

The ports, registers, back channel and the outcome of colliding requests are
specified in *Link retimer interface*. How the block sits in the chip is
described in *Link retimer integration*.

Units
-----

======================================= ======= ======== ========================================
unit (instance)                         supply  clock    job
======================================= ======= ======== ========================================
``rtmr_rx`` (``u_rx``)                  VDD     core     input register, aligner and lock,
                                                         descrambler, fill detection, tagging,
                                                         slot counter, descriptors, fan-out
``rtmr_fec`` (``u_fec``)                VDD_FEC core     four lanes of syndromes, delay buffer,
                                                         Chien and Forney, correction, header
                                                         rewrite and re-encoder, one solver
                                                         for all lanes, branch clock gates, BIST
``rtmr_iso_clamp`` (``u_clamp_*``)      VDD     none     one AND gate per ``u_fec`` output
``rtmr_bypass`` (``u_bypass``)          VDD     core     three-stage pipeline around the region
``rtmr_txbuf`` (``u_txbuf``)            VDD     core, tx transmit buffer, pointers, descriptors,
                                                         read side, slips, transmit-buffer BIST
``rtmr_tx`` (``u_tx``)                  VDD     tx       fill regeneration, scrambler, output
``rtmr_bc`` (``u_bc``)                  VDD     bc       CRC check, far and local queues, merge
``rtmr_regs`` (``u_regs``)              VDD     bc       register port, configuration, snapshots
``rtmr_power_ctrl`` (``u_power_ctrl``)  VDD     core     FEC supply sequences, clamps, FEC reset,
                                                         mode changes
``rtmr_tap`` (``u_tap``)                VDD     tck      IEEE 1149.1 test access port
======================================= ======= ======== ========================================

Kit cells are used only through wrappers: ``rtmr_sram_2p``,
``rtmr_clock_gate`` (``sg13g2_slgcp_1``), ``rtmr_sync`` (two flops),
``rtmr_reset_sync`` and ``rtmr_iso_clamp`` (``sg13g2_and2_1``). Everything
inside ``u_fec`` is on ``VDD_FEC`` and everything else on ``VDD``.

Every ``core_clk`` cycle brings one word. The receive unit tags each block at
word 0 as FEC, BYPASS or DROP (see Mode changes). FEC-tagged data blocks leave
``u_fec`` through the clamps exactly ``FEC_DELAY`` cycles after they enter it,
BYPASS-tagged data blocks pass the bypass pipeline unchanged, and fill and
DROP blocks take neither path. The transmit side regenerates fill where the
block descriptor says so and scrambles every block again.

Code and line format
--------------------

A block is 120 words of 64 bits (960 bytes) and holds four byte-interleaved
RS(240,224) codewords over GF(2^8), shortened from (255,239), each with 224
data and 16 parity symbols, correcting t = 8 symbol errors. Blocks follow
each other back to back, one every 120 core cycles.

============= ===============================================================
item          choice
============= ===============================================================
field         p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), primitive element
              alpha = 0x02, bit i of a byte is the coefficient of alpha^i
generator     g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^15), first
              root alpha^0 (b = 0)
encoding      systematic, c(x) = m(x) x^16 + (m(x) x^16 mod g(x))
byte order    byte b of a word is ``rx_data[8b+7:8b]``, byte 0 first in time
lanes         block byte j = 8w + b belongs to lane j mod 4 = b mod 4 as its
              symbol s = j div 4 = 2w + (b div 4)
symbol index  symbol s is the coefficient of x^(239-s), so symbol 0 is sent
              first, symbols 0 to 223 are data, words 112 to 119 are parity
============= ===============================================================

Word w therefore carries symbol 2w of lanes 0 to 3 in bytes 0 to 3 and symbol
2w+1 of lanes 0 to 3 in bytes 4 to 7. Word 0 is the header.

====== ====== ====== =========================================================
byte   lane   symbol field
====== ====== ====== =========================================================
0 to 3 0 to 3 0      sync field 0xB5, 0x2E, 0x47, 0xD8 (``rx_data[31:0]`` =
                     32'hD847_2EB5), never scrambled
4      0      1      type
5      1      1      virtual channel
6      2      1      sequence
7      3      1      hop count
====== ====== ====== =========================================================

In a legal data header bit 7 of each of bytes 4 to 7 is 0. The fill header
is the sync field followed by 0xFF in bytes 4 to 7 (64'hFFFF_FFFF_D847_2EB5).
A fill block is the fill header, words 1 to 111 all zero, and in words 112 to
119 the parity of its four codewords, which the RTL computes at elaboration.
A received block is fill only when its whole descrambled word 0 equals the
fill header. A fill block with a damaged header is therefore decoded as data,
which costs only power. The reverse loses a block, so it must be far rarer.
The fill header differs from every legal data header in bit 7 of each of its
four non-sync bytes, and these bytes are symbols of four different
codewords. A data header becomes fill only if four symbol errors, one in
each codeword, all set their byte to exactly 0xFF.

The scrambler is additive and frame-synchronous. Its keystream comes from
the LFSR x^15 + x^14 + 1. The 15-bit state s is set to all ones at bit 0 of
word 0 of every block, and each step outputs s[14] XOR s[13] and shifts that
bit in (``s <= {s[13:0], bit}``). Keystream bit k (k = 0 to 7679) is XORed
into block bit k, which is bit k mod 64 of word k div 64. Bits 0 to 31 of
word 0 are not XORed, but the LFSR steps through them. The same keystream
descrambles on receive and scrambles on transmit, and parity is always
computed on unscrambled data.

In FEC mode, when ``CONTROL.hop_rewrite`` is 1, the hop count (lane 3,
symbol 1) becomes {bit 7, bits 6:0 + 1 mod 128} after correction and before
re-encoding. The rewrite applies to every FEC-path data block, because the
header leaves before the verdict of its codeword is known.

Receive alignment and lock
--------------------------

The line is serial with bit 0 of ``rx_data`` first. The aligner keeps the
current and the previous word as a 128-bit window, previous word in the low
half, and takes its output word at a bit offset k from 0 to 63 (window bits
k+63 down to k). While hunting it compares the sync field at all 64 offsets
in every cycle. It locks when the sync field is seen at the same offset
three times, 120 words apart. The block whose word 0 carries the third
sighting is the first block passed on. Once locked, a sync field that is
missing at the expected word 0 is counted, and the fourth miss in a row
drops lock at that word 0 and restarts the hunt with the next word
(``LOCK_LOSSES``). A block with a missing sync field is still passed on
while lock holds, and its sync bytes are corrected like any other symbols.
``rx_valid`` low drops lock at once. A block once started is always
completed to 120 words, and a block broken by ``rx_valid`` low is marked
fill in its descriptor.

The hunt follows up to two candidates at once. A sighting starts a
candidate, with itself as the first of three, and the candidate is dropped
when the word 120 words after its last sighting has no sighting at its
offset. A false match in data therefore starts a second candidate beside the
true one, and the first candidate to reach three sightings locks. Only the
lowest and the highest offset that show the sync field in a word count as
sightings. Each candidate is compared at its own offset with them, so two
candidates can share a word, and those that no candidate takes start new
candidates, lowest first, while a place is free. The third sighting is read
from the aligned word, so it locks only when the aligner stood at the
candidate's offset in the word before. The aligner moves to a candidate with
two sightings two words before its expected word, to the lower offset where
two such candidates share that word, and it does not move at a lock or in
the word before a candidate with two sightings is expected. A candidate with
two sightings that is seen again while the aligner stands at another offset
keeps its two sightings and is compared again one block later, so in this
case alone the first block passed on is the one after the block that carries
the third sighting.

Note that a data or parity word that carries the sync field at the same bits
in every block cannot be told from the sync field. A hunt that starts after
word 0 and before that word locks on the false field and keeps that lock,
and so does every hunt where that field falls in the sync field's word at a
lower offset. A loss by four missing sync fields restarts the hunt just
after word 0, so on a line that keeps its phase such a word is always taken.

Decoding
--------

Each lane computes its 16 syndromes S_i = c(alpha^i), i = 0 to 15, by Horner
steps at P symbols per cycle. A key-equation solver, the reformulated
inversionless Berlekamp-Massey array (riBM, 3t+1 = 25 cells, 2t = 16
iterations of one cycle each), serves the four lanes in turn and holds each
lane's locator Lambda and evaluator Omega until the Chien search takes them.
The slots that hold lanes 1 to 3's syndromes while lane 0 is solved take
each finished lane in turn, and after the last hand-over they keep lanes 0
to 2, while lane 3's result gets a register of its own. The search takes
all four at ``done``, and the next start comes at least 120 cycles after
the last, so the results hold long enough without a second copy.
The Chien search visits positions s = 0 to 239 (location X = alpha^(239-s)),
P per cycle in transmission order, and the Forney step gives each error
value from Omega(X^-1) and Lambda'(X^-1) in the solver's own form. A codeword
is uncorrectable when the number of roots found differs from deg Lambda or
deg Lambda exceeds 8. It is also uncorrectable when deg Lambda differs from
the length L of the Berlekamp-Massey register, because such syndromes fit no
pattern of 8 or fewer errors even when every root lies in the codeword.

The decoder parallelism P is the top-level parameter ``P``, symbols per
cycle per lane in the syndrome and Chien units. P = 2 exactly carries the
line and is the design. P = 4 was synthesized with the first count and came
out 44% larger (section Floorplan), so it is not used. Decoder capacity is 4P
bytes per cycle.

The schedule for P = 2 counts core cycles from word 0 entering the lanes.
The solver and search latencies are the package constants ``KES_LATENCY``,
``CHIEN_LATENCY`` and ``VERDICT_LATENCY``.

=============================================================== =============================
step                                                            cycles, within one or two
=============================================================== =============================
syndromes, two symbols per cycle per lane                       0 to 119
solver, lanes 0 to 3 in turn, a load and 16 iterations each     121 to 190 (KES_LATENCY 69)
Chien search and Forney, four lanes together                    error values 194 to 313
verdict of every lane                                           314 (VERDICT_LATENCY 124)
word w leaves the FEC domain                                    FEC_DELAY + w = 202 + w
first parity word (112) leaves the re-encoder                   314
=============================================================== =============================

The received symbols wait in the lane's delay SRAM, and error values are
applied as the data is read out. The search produces the value for position
s a fixed number of cycles before symbol s leaves the delay buffer, so the
values wait in a delay line of fixed length rather than in a queue. A queue
of t entries would not do, because a burst across a block boundary puts
eight errors at the end of one codeword and eight at the start of the next
within that window.

The verdict comes only after the last position has been searched, long
after the header and most data have left. ``FEC_DELAY`` is therefore the
smallest delay at which every lane's verdict reaches the re-encoder before
it emits word 112. The re-encoder rebuilds the 16 parity symbols over the
data as it leaves and, for an uncorrectable codeword, inverts all 16 of
them. Because error values are applied before the verdict, a data symbol of
an uncorrectable codeword leaves either as received or changed at a root
that the search found, at most eight of them, and as received where the
search found no root.

Forward latency
---------------

Latency is counted from the ``core_clk`` edge that samples word 0 on
``rx_data`` (for a block that starts at a bit offset above 0, the edge that
samples the word holding bit 0 of word 0)
to the ``tx_clk`` edge that launches it on ``tx_data``, with both
clocks at the same period. The testbench prints it, rounded to whole core
cycles, as ``FIGURE fec_latency_cycles`` and ``FIGURE
bypass_latency_cycles``.

The transmit buffer is addressed by slot, the value of a free-running 8-bit
counter that advances every core cycle. The word that leaves the receive
unit in cycle t is written at address slot(t) by whichever path carries it.
One write pointer serves both modes, wp = slot - ``FEC_DELAY`` (mod 256),
which is the address the FEC path writes in the current cycle. It advances
by one every cycle in both modes and through fill, and it is Gray coded into
``tx_clk``. The read side reads word 0's address when the synchronized
pointer stands the read level ahead of it. A word is therefore read at the
same time whichever path wrote it, so the latency is equal in both modes by
construction, and a mode change moves neither the pointer nor the lag. The
bypass path writes about 202 words ahead of the pointer, so unread words
span 205 + lag of the 256. Even at the largest lag and the edge of the slip
window, 26 words remain before the bypass path could overwrite unread data.

The latency is a fixed sum of register stages plus the read level, and one
cycle of it depends on the phase of ``tx_clk`` against ``core_clk``.

================================================ ======================== ============== ==============
stage                                            registers                FEC mode       bypass
================================================ ======================== ============== ==============
input register (the edge that samples word 0)    ``raw_word``             0              0
previous word and aligner                        ``raw_previous``,        2              2
                                                 ``aligned``
descrambler                                      ``descrambled``          1              1
delay stage, the FEC clock's warning             ``delayed``              1              1
fan-out                                          ``fec_word``,            1              1
                                                 ``byp_word``
FEC domain (``FEC_DELAY``) or bypass pipeline                             202            3
wait in the buffer for the write pointer                                                 199
write register and Gray write pointer            ``write_data``,          1              1
                                                 ``write_gray``
first synchronizer flop                          ``u_write_sync``         0 or 1         0 or 1
second synchronizer flop and write position      ``u_write_sync``,        2              2
                                                 ``write_position``
read level, until the read address is word 0's   ``read_address``         level          level
macro read                                       port B of ``u_ram0``     1              1
                                                 to ``u_ram3``
read data register                               ``rd_word``              1              1
scrambler and output register                    ``tx_data``              1              1
total                                                                     213 + level,   213 + level,
                                                                          214 + level    214 + level
                                                                          when late      when late
================================================ ======================== ============== ==============

The first synchronizer flop takes the new Gray value at the first
``tx_clk`` edge after the ``core_clk`` edge that moved it. When that edge
closely follows the ``core_clk`` edge, the flop adds no cycle (the early
phase). When a ``tx_clk`` edge meets the ``core_clk`` edge and the flop
keeps the old value, it takes the new one a ``tx_clk`` edge later and adds
one cycle (the late phase). Between the two the launch falls a fraction f
of a cycle after the early case, so the latency is ``FEC_DELAY`` + 11 +
level + f core cycles.

On the layout the new pointer reaches the first synchronizer flop a
crossing delay d after the ``core_clk`` edge, the clock-to-output of
``write_gray`` plus the wire, 0.35 to 0.49 ns. A ``tx_clk`` edge up to d
after the ``core_clk`` edge still takes the old value, so f runs from d/T
to 1 + d/T (T the core period). The late phase therefore reaches 214 +
level + d/T, which is 0.05 to 0.08 cycle above the stage sum in the table.

The read level is wp_sync - rp, measured in ``tx_clk`` (section Transmit
buffer). A restart of the read side (a tx reset, a slip, or the realignment
after a core reset) sets it to the lag. Phase wander then moves it by one
word for each cycle that ``tx_clk`` gains or loses against ``core_clk``.
The lowest level that raises no slip is lag - 6 (``SLIP_WINDOW``). The
highest is the lesser of lag + 6 and 25 (``LEVEL_TOP`` in ``rtmr_txbuf``),
so the window ends 6 words above a lag of up to 19 and 5 words above 20. A
word whose level lies outside the window is sent as fill and never read.

You set the lag through ``LATENCY``, and writes are clamped to 8 to 20
(``LAG_MIN`` and ``LAG_MAX``). At ``LAG_MAX`` the latency is:

=============================== ============ ==================
read level                      early phase  late phase
=============================== ============ ==================
14, bottom edge of the window   227          228 + d/T
20, after a restart             233          234 + d/T
25, top edge of the window      238          239 + d/T
=============================== ============ ==================

The worst forward latency is therefore 239 + d/T core cycles in both
modes, 239.05 to 239.08, with ``LATENCY`` at 20, the read level at 25 and
the pointer taken in the late phase. Because d is above 0 and below one
cycle, the stage sum must stay below the specification's limit of 240, and
at 239 the forward path has no cycle of room. One register more anywhere
from ``rx_data`` to ``tx_data``, or a ``FEC_DELAY`` one larger, gives 240 +
d/T at the top edge of the window with no slip raised. The limit bounds
the top edge at 227 - ``FEC_DELAY``, which is exactly ``LEVEL_TOP`` with
``FEC_DELAY`` at 202, so a change that adds a cycle must take one off
elsewhere in the path or lower ``LEVEL_TOP`` by one word. With the top edge
at lag + 6, as in the earlier releases, a level of 26 at ``LATENCY`` 20
reaches 240 + d/T, 240.05 to 240.08, above the limit.

The testbench measures 225 cycles at the reset lag of 12 with the level at
12, after the restart. Its ``tx_clk`` rises 0.37 cycle after ``core_clk``,
on the early side, so the launch falls at 225.37 cycles and rounds to 225.
At ``LATENCY`` 20 the same conditions give 233. The testbench cannot see
the worst case: with a register added it still passes, at 226.

``rtmr_txbuf`` holds the sum at elaboration. It adds the stages for the
window's top edge at ``LAG_MAX`` in the late phase (5 receive,
``FEC_DELAY``, 1 write, 3 pointer, the lesser of ``LAG_MAX`` +
``SLIP_WINDOW`` and ``LEVEL_TOP``, 3 read). Because the crossing delay
comes on top of that sum, it stops elaboration at 240 or more with an
``$error``, beside an instance of a module that no file defines, because
Verilator takes an elaboration error as a warning under ``-Wno-fatal``. The
unit test ``latency_check`` lints the RTL as it stands (239), which must
pass, and a copy with ``FEC_DELAY`` one larger, which must stop on the
check's message (240).

The unit test ``latency`` runs the whole block at ``LATENCY`` 20 with
``tests/unit/sync_delay_model.sv`` in place of ``rtmr_sync``, so that the
write pointer reaches the first synchronizer flop 0.49 ns after
``core_clk``. A ``tx_clk`` period 1% off ``core_clk``'s holds the read level
at each edge of the window, with ``tx_clk`` 0.1 cycle after and before the
``core_clk`` edge that moves the pointer, and at the top edge also halfway
into the crossing delay, in both modes at 7.2727 and 6.4 ns. Each rounded
figure must equal the stage sum, and each unrounded one must be at most
240:

=================================== ============ ============
case                                7.2727 ns    6.4 ns
=================================== ============ ============
reset lag of 12, 0.37 cycle         225.37       225.37
centre, level 20                    233.10       233.10
bottom edge, level 14, early, late  227.10       227.10
                                    227.90       227.90
top edge, level 25, early, late     238.10       238.10
                                    238.90       238.90
top edge, in the crossing delay     239.03       239.04
=================================== ============ ============

A slip must follow one step past each edge, at levels 13 and 26. On the
RTL with the top edge at 26 that level raises no slip, and the test
measures it in the crossing delay at 240.03 (240.04 at 6.4 ns) and
fails.

Transmit buffer
---------------

The buffer holds 256 words of 64 bits in four SRAMs, ``u_txbuf/u_ram0`` to
``u_ram3``. SRAM k holds bytes k and k+4 of each word, the two symbols of
lane k. Port A writes in ``core_clk`` through a write register, from the
clamped FEC output at address wp or from the bypass pipeline at its own
address. Port B reads in ``tx_clk``, and its data goes straight into a flop.

At word 119 of every block the receive unit pushes a descriptor {start
address, fill} into a four-entry queue that is Gray coded into ``tx_clk``.
The start address is the slot of word 0. The fill bit is 1 for a fill block,
for a DROP block and for a block broken by ``rx_valid`` low.

The read address rp follows the synchronized write pointer at the lag set by
``LATENCY``. When rp reaches the start address of the oldest descriptor, a
120-word block starts, read from the SRAMs or generated as fill. When a block
ends and no descriptor starts there, the transmit side sends a self-framed
fill block, so ``tx_data`` always carries whole blocks. A descriptor start
that arrives during a self-framed fill block cuts it short, which is how the
output realigns after the receiver relocks at a new block phase.

The read side measures the level wp_sync - rp in ``tx_clk``. A level below
lag - 6 or above the lesser of lag + 6 and 25 is a slip (section Forward
latency). The read side then sets rp back to wp_sync - lag,
sends the rest of the current block as fill words, starts the next block at
the next descriptor and counts the slip in ``SLIPS``. The same window serves
both modes.

A descriptor waits at most about 110 cycles for rp to reach its start, and
the next one is pushed 120 cycles after it, so in service the queue holds
no more than one. More than one waiting descriptor means that ``tx_clk``
stood still while the write side ran on, and their entries may have been
overwritten. The read side registers that count beside the level, so both
show a stop in the same cycle, and then slips once and drops every waiting
descriptor. A start address more than 128 words from rp therefore never
reaches the head of the queue, where it would be taken for one ahead. The
descriptors are dropped at every slip that finds more than one waiting,
whatever raised it. The count leaves out a cycle in which the head is
taken, so a stale head that is dropped just as a new descriptor arrives
after the slip raises no second slip.

A stop of ``tx_clk`` that is close to a multiple of 256 cycles brings the
level back into the window, and one of a multiple of about 1,024 cycles
also leaves 0 or 1 descriptors on the 3-bit pointer, so the read side
cannot see it. The write side therefore watches ``tx_clk`` itself:

========================= ========= ===============================================
register                  clock     function
========================= ========= ===============================================
``tx_half``               tx_clk    toggles at every edge
``tx_beat``               tx_clk    toggles at every second edge, when ``tx_half``
                                    is 1, synchronized into core_clk
``watch_count`` (4 bits)  core_clk  core cycles without a move of the toggle, then
                                    moves of the toggle while stalled
``tx_stalled``            core_clk  set after 16 cycles without a move, cleared after
                                    16 moves (32 tx_clk edges), synchronized into
                                    tx_clk
``stall_rise``            tx_clk    rise of the synchronized level, registered so
                                    that it meets the level after the restart in
                                    the same cycle
``stall_guard`` (4 bits)  tx_clk    15 after a slip or a tx reset, counting down
========================= ========= ===============================================

A toggle at every edge would change at every core_clk sample. With the
clocks in phase, a point that the phase wander inside the window reaches,
each sample falls on either side of the edge at random, and a run of 16
samples reading no move comes about once in 2^16 cycles. At every second
edge, sampling a running ``tx_clk`` leaves at most 3 core cycles without a
move whichever side of an edge each sample falls on, and a stop that the
window absorbs at most 9, because the toggle may last move up to one edge
before the stop and first move up to two edges after the restart. A stop
of 13 cycles or more can therefore raise the stall. The read side takes a
rise with the guard at 0 as a slip. A stop that the level or the descriptor
count already shows slips in the same cycle, and a rise that comes up to 7
cycles later, when the stall was taken just as the clock restarted, finds
the guard still running. The guard also drops the rise after a tx reset,
which has realigned the read side already. The 16 moves of the hold, 32
``tx_clk`` edges, are more than the 10 that the read side needs to take the
rise in the latest case. ``tx_clk`` follows the recovered clock on average
because the chip's transmit PLL tracks it, so the window only absorbs phase
wander.

Up to the slip, on the fourth edge after the restart, the read side runs on
the level from before the stop, and after a stop of about 240 cycles or more
the write side has overwritten the words that it reads. The first cycle of
the synchronized ``tx_stalled`` with the guard at 0 (``stall_start``) comes
on the third edge after any stop of 18 cycles or more. It turns the two
words then in the read pipeline into fill, the one on ``rd_fill`` through an
OR after its register and the one behind it in that register, and the slip
turns the next word. After such a stop, a descriptor start that the read
side reaches on the first three edges starts no data block on ``tx_data``.

Mode changes
------------

The mode is decided on the write side, in ``core_clk``, by the power
controller. The receive unit tags each block at its word 0 from two levels of
the power controller as FEC, BYPASS or DROP. A switch from bypass to FEC
takes effect at the first block boundary after the FEC-on sequence has
finished, and nothing is lost, because the first FEC-path write comes after
the last bypass write.

A switch from FEC to bypass cannot always be lossless. The FEC path writes a
block from ``FEC_DELAY`` cycles after its word 0, so the last words of blocks
n-2 and n-1 would be written by the FEC path while the bypass path already
writes block n. Blocks n-2 and n-1 can go by neither path.

- Normal switch. At each block boundary n after the request is taken, if
  blocks n-2 and n-1 were both fill, block n is tagged BYPASS. Fill blocks
  start no FEC work, so nothing is lost.
- Forced switch. Let r be the first boundary after the request is taken and
  N the value of ``SWITCH_TIMEOUT`` (0 counts as 1). If no normal switch has
  happened at boundaries r to r+N, then at k = r+N blocks k and k+1 are
  tagged DROP and block k+2 is the first BYPASS block. ``FORCED_SWITCHES``
  counts the switch and ``LOST_BLOCKS`` each DROP-tagged data block, so
  exactly two blocks are lost when both are data. A DROP-tagged fill block
  is not lost.

DROP blocks are written by neither path, and their descriptors say fill, so
they leave as fill blocks and no block leaves half written. The switch to
bypass is the first part of the FEC-off sequence, and the switch to FEC the
last part of the FEC-on sequence. The power controller takes
``CONTROL.fec_request`` and ``SWITCH_TIMEOUT`` together when it starts a
sequence. It starts the FEC-on sequence as soon as the request reaches
``core_clk``, and takes an FEC-off request only at the first block start
after that, since every path change is decided at a block start. A write during a sequence is taken when the sequence ends, and the
latest value wins. The FEC-on sequence ends at the clamp release. A request
for bypass taken there goes straight to state 2 and the FEC-off sequence,
and no block is tagged FEC.

Power domains and sequences
---------------------------

The FEC domain is ``u_fec``: syndromes, solver, delay buffers, Chien and
Forney, correction, header rewrite, re-encoder and their BIST. The header
rewrite is inside the domain because it changes symbols that the re-encoder
covers, so the forward stream crosses the domain boundary only twice, into
the lanes at the west edge and out of the re-encoders at the east edge.
Every ``u_fec`` output is active high and passes an AND clamp to 0 in the
always-on region (``u_clamp_word``, 64 bits, and ``u_clamp_control``, 16
bits). Inputs into the domain need no clamp, and both domains run at the
same voltage, so there are no level shifters. The switch is outside the
block. ``fec_pwr_en`` asks for ``VDD_FEC``, and ``fec_pwr_ok`` reports it up
through a two-flop synchronizer.

========== ===================================================================
sequence   steps in order
========== ===================================================================
FEC off    switch to bypass (normal or forced), wait until the FEC path is empty
           (``FEC_DELAY`` + 8 cycles after the last word that entered the FEC
           path, and fill blocks enter none), so the stop can begin before the
           first BYPASS block, then stop the FEC root clock, enable the
           clamps, assert the FEC reset, deassert ``fec_pwr_en``
FEC on     wait until the synchronized ``fec_pwr_ok`` is low, assert
           ``fec_pwr_en``, wait for the synchronized ``fec_pwr_ok`` high,
           count 64 settle cycles and go back to that wait whenever
           ``fec_pwr_ok`` falls, run the FEC clock, release the FEC reset
           after 4 cycles of clock, release the clamps, tag FEC from the
           next block boundary
========== ===================================================================

The first step of the FEC-on sequence guards against a stale power-good.
When the FEC domain is turned on again shortly after it was turned off, the
switch may still report the old rail as good while it is falling. The
controller also runs the FEC-on sequence after a core reset when the
reloaded ``fec_request`` is 1. ``STATUS.power_state`` reports its state.

==== ============ ============================================================
code state        meaning
==== ============ ============================================================
0    off          ``VDD_FEC`` off, clamps on, FEC reset asserted, blocks BYPASS
1    powering     the FEC-on sequence, up to the clamp release
2    on, bypass   domain on, blocks BYPASS, FEC path draining
3    on, FEC      clamps released, blocks tagged FEC from the next block
                  start
4    switching    request for bypass taken, waiting for a normal or forced
                  switch
5    dropping     forced switch, the two blocks tagged DROP
6    stopping     the rest of the FEC-off sequence
==== ============ ============================================================

Code 7 is not used. While ``test_mode`` is 1 the controller holds its
state and outputs (clamp enable, ``fec_pwr_en``, FEC reset and the path
levels) and ignores every functional input, so scan shifting can never
switch the rail or release a clamp.

Sequence timing
~~~~~~~~~~~~~~~

The power controller counts in ``core_clk`` cycles, so each step takes the
same number of cycles at both grades and 12% less time at 156.25 MHz. Each
step of 4 cycles ends on ``count`` = 3, and the output levels are
registered from the next state, so every level changes on the edge that
enters its step. The FEC clock is the exception. From release 3.0 the
controller sends it two levels, which ``fec_clk_en`` beside the root gate
registers once more (section Clock wake), so the clock starts and stops one
edge after the step that sets the levels. The clock step therefore lasts 5
cycles, so that the FEC domain still sees 4 gated edges with its reset
asserted, and the clock stops 3 cycles before the clamps close instead of 4.

================================================== ================== =========== ===========
step (``rtmr_power_ctrl``)                         core cycles        137.5 MHz   156.25 MHz
================================================== ================== =========== ===========
power-good through two flops                       2 for a level to   14.5 ns     12.8 ns
                                                   be seen
stale check, ``fec_pwr_en`` low (``STALE_WAIT``)   at least 4, then   29.1 ns     25.6 ns
                                                   until power-good
                                                   is seen low
wait for power-good                                no limit
settle count (``SETTLE_CYCLES``)                   64, again from 0   465.5 ns    409.6 ns
                                                   if power-good
                                                   falls
FEC clock with the FEC reset asserted              5, of which 4      36.4 ns     32.0 ns
                                                   gated edges
FEC reset released to clamps released              4                  29.1 ns     25.6 ns
clamps released to the first FEC block             up to 120          872.7 ns    768.0 ns
forced switch (``SWITCH_TIMEOUT`` of 1 to 255)     120 to 30,600,     0.87 to     0.77 to
                                                   1,920 at reset     222.5 us    195.8 us
drain after the last FEC word (``FEC_DELAY`` + 8)  210                1,527 ns    1,344 ns
last FEC word to ``fec_clk_en`` falling            213                1,549 ns    1,363 ns
FEC clock stopped to clamps on                     3                  21.8 ns     19.2 ns
clamps on to FEC reset asserted                    4                  29.1 ns     25.6 ns
FEC reset asserted to ``fec_pwr_en`` low           4                  29.1 ns     25.6 ns
``fec_bist_hold`` rising to ``fec_clk_en`` rising  2                  14.5 ns     12.8 ns
================================================== ================== =========== ===========

The clamps are thus closed for 8 cycles before ``fec_pwr_en`` falls (58.2
ns or 51.2 ns), and the FEC domain sees 4 gated clock edges in reset before
the reset is released. The BIST start still comes 4 cycles after
``fec_bist_hold`` rises, so ``u_fec`` sees two gated edges before the one
that takes the start. Only the settle count meets a time outside the block:
after ``fec_pwr_ok`` rises the block trusts the rail after 409.6 ns at
156.25 MHz instead of 465.5 ns, so a switch whose rail needs longer than
409.6 ns to settle after it reports good must hold ``fec_pwr_ok`` back for
the difference. The release of the FEC reset is a timed path of one
``core_clk`` cycle through the FEC reset tree. Its recovery slack was
4.466 ns in release 2.0 at 137.5 MHz. On the final layout of commit b9e2d3c
the reset report gives 3.955 ns at 137.5 MHz and 3.109 ns at 156.25 MHz.

Fill and idle power
-------------------

Fill is regenerated, not decoded. A fill block writes no SRAM and starts no
decoder work, and the transmit side generates it in its slot, so whole
branches can stop near the clock root.

====================================== ====================== ==================================
clock gate                             place                  open while
====================================== ====================== ==================================
FEC root (``u_fec_root_gate``)         always-on, west edge   the domain is on and a data block
                                       of the FEC region,     is in the FEC path or draining, a
                                       enable flop beside it  sequence step needs the clock, or
                                                              the FEC BIST runs
syndrome, Chien and Forney, re-encode  lane band, beside the  that stage holds a data block
(one each per lane)                    branch
solver                                 solver column          the solver works on a block
bypass pipeline                        south channel          a valid word is in the pipeline
transmit-buffer write and read regs    east column            a data slot
always-on BIST controllers and the     beside each one        a test runs, and the transmit
transmit-buffer BIST sequencer                                buffer's fill marking after it
receive input, window and sync-hit     west zone              always, but from word 117 to
registers                                                     word 0 while locked on fill
receive descrambler and fan-out        west zone              a word is loaded
descriptor queue                       east column            a descriptor is pushed
counters and their snapshots           beside each domain     an event, or a snapshot
configuration registers                north strip            an update
====================================== ====================== ==================================

Every gate also stays open while its domain is in reset, so that a reset
reaches the registers behind it. With the link sending fill, only the
receive aligner at the block boundary and the descriptor logic, the slot
counter and pointers, the transmit fill generator and scrambler and the
clock trunks run. Standard-cell power must then be at most 15% of the
workload's. Without the always-on gates their flops alone would take about
16% of full load.

Clock wake
~~~~~~~~~~

The FEC root gate is closed whenever the domain holds no data block, so the
first data block after a fill gap wakes the FEC clock itself. Count the
cycles from the one in which the receive unit tags the block's word 0 for
the FEC path (``word_fec`` in ``rtmr_rx``), cycle n.

======= ================================================================
cycle   event
======= ================================================================
n       word 0 is tagged FEC
n+1     ``u_rx/fec_wake`` is high
n+2     ``fec_clk_en`` is high, in the flop beside the root gate
n+3     first gated FEC edge, the spare one: it loads word 0 into the FEC
        input register (``u_rx/fec_word``, ``fec_valid``, ``fec_first``)
        while ``u_fec`` still sees ``in_valid`` low
n+4     ``u_fec`` takes word 0
======= ================================================================

The loop has one spare edge. One more register on it moves the first gated
edge onto n+4, which still takes word 0 but leaves no margin, and a second
drops word 0 of the first data block after every gap long enough to stop
the clock, so that the block leaves misframed. The first gated edge must
stay at n+3.

``fec_clk_en`` is a flop of ``rtmr`` itself, fixed beside
``u_fec_root_gate`` in the west zone, reset by the core reset, held while
``test_mode`` is 1 and kept out of the scan chains like the power
controller's output flops:

.. code-block:: text

   fec_clk_en <= fec_clk_allowed && (fec_wake || fec_in_valid || fec_clk_hold)

``fec_wake`` and ``fec_in_valid`` come straight from flops of the receive
unit in the west zone. The power controller in the north strip sends its
slow terms as two registered levels, which therefore arrive a cycle later
than in release 2.1, where the controller made the enable itself and its
path from ``u_rx/fec_wake`` detoured round the FEC fence.

=================== ==================================================
level               high while
=================== ==================================================
``fec_clk_allowed`` the controller's state lets the clock run: the
                    domain is on (states 2 to 5), or the FEC-on
                    sequence has reached its clock step
``fec_clk_hold``    the drain runs after the last FEC word, the FEC
                    BIST holds the clock, or the state is 1 (powering)
=================== ==================================================

The controller no longer reads ``fec_wake``. It decides the FEC-off
sequence in state 2 on the drain and the BIST hold alone, because the path
leaves FEC only at a fill block that follows a fill block, or through the
two DROP blocks, so the last FEC block started at least two blocks before
state 2 and ``fec_wake`` is always low there.

The unit test ``fill_gap`` runs ``rtmr`` in FEC mode at 6.4 ns with the root
gate closing in fill as in service. It sends the first data block after the
FEC-on sequence, then data blocks after gaps of 0, 1, 2 and 3 fill blocks,
three times each, and checks every block on ``tx_data`` bit-exact, word 0
with its rewritten hop count included, that the clock stood still in every
gap of 2 or 3 blocks and ran through the shorter ones, and that the first
gated edge after a stop is the one at n+3. Through the FEC-on sequence it
checks that no gated edge comes while ``fec_pwr_en`` is low, that exactly 4
come with the FEC reset asserted, and that the clamps release exactly 4
cycles after the reset. With a drain of 210 cycles the clock stands still
for 120g - 213 edges in a gap of g blocks, 27 and 147 edges for 2 and 3.

============================================== ===========================================
RTL or netlist                                 result of ``fill_gap``
============================================== ===========================================
release 2.1's RTL                              passes, clock closed 28 and 148 edges
release 3.0's RTL, Verilator and four states   passes, clock closed 27 and 147 edges,
                                               seeds 1 to 9 at 6.4 ns and 1 to 3 at
                                               7.2727 ns in Verilator
release 3.0's synthesized netlist, four states passes
one register added after the enable            fails: 3 gated edges in the FEC reset and
                                               7 blocks with the load edge closed, all 13
                                               blocks still bit-exact
two registers added after the enable           fails: word 0 never taken, no block
                                               bit-exact
clock step back to 4 cycles                    fails on the gated edges in the FEC reset
clock step whose count is not cleared          fails: the release step lasts 63 cycles
enable that runs the clock before the supply   fails on a gated edge while
is up                                          ``fec_pwr_en`` is low
============================================== ===========================================

``make netsim`` runs the test on the final netlist (``fill-gap-netlist``),
where the probes are the root gate's output and the registers
``u_rx/fec_valid``, ``u_rx/fec_first``, ``u_power_ctrl/fec_reset_release``
and ``u_power_ctrl/fec_pass``.

Counter events
~~~~~~~~~~~~~~

The core counters stand at the east end of the north strip, and their
events come from the west zone and from the clamps at the FEC region's east
edge. Both kinds pass a register of ``rtmr`` beside ``u_core_stat`` before
the adders: ``rx_events`` for the receive unit's four events (data, fill,
lock loss and lost block) and ``fec_events_corrected`` and
``fec_events_uncorrectable`` for the decoder's counts. The long path then
ends at a flop D pin with no logic, and the adders start from a flop beside
them. ``FORCED_SWITCHES``, which the power controller makes in the north
strip, goes to the counters as before. Each of the six counters therefore
counts its event one ``core_clk`` cycle later than in release 2.1, which no
rule of *Link retimer interface* can show. A SNAPSHOT is captured a few
core cycles after its write at no fixed cycle of the traffic. A core reset
clears the receive unit, the event registers and the counters together,
and a bc reset touches none of them. While ``core_clk`` is stopped an event
waits in its register and is counted on the first edge after the clock runs
again, and a SNAPSHOT written meanwhile is captured at the fourth edge or
later, so it includes the event.

Memories
--------

All ten macros are ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 by 136.97 um,
every signal pin on the bottom edge in R0, Metal1 to Metal4 blocked). Each
is ``u_macro`` inside an ``rtmr_sram_2p`` wrapper, named below (the delay
buffers one level deeper, ``u_delay/u_ram/u_macro``), with ``A_DLY`` and
``B_DLY`` tied to 1.

============================= ======= =============== =============== ==========================
instance                      supply  port A          port B          content
============================= ======= =============== =============== ==========================
``u_fec/u_lane0/u_delay``     VDD_FEC write, core_clk read, core_clk  lane 0's received symbols
``u_fec/u_lane1/u_delay``     VDD_FEC write, core_clk read, core_clk  lane 1's received symbols
``u_fec/u_lane2/u_delay``     VDD_FEC write, core_clk read, core_clk  lane 2's received symbols
``u_fec/u_lane3/u_delay``     VDD_FEC write, core_clk read, core_clk  lane 3's received symbols
``u_txbuf/u_ram0``            VDD     write, core_clk read, tx_clk    bytes 0 and 4 of a word
``u_txbuf/u_ram1``            VDD     write, core_clk read, tx_clk    bytes 1 and 5 of a word
``u_txbuf/u_ram2``            VDD     write, core_clk read, tx_clk    bytes 2 and 6 of a word
``u_txbuf/u_ram3``            VDD     write, core_clk read, tx_clk    bytes 3 and 7 of a word
``u_bc/u_far_ram``            VDD     write, bc_clk   read, bc_clk    far-end packets
``u_bc/u_local_ram``          VDD     write, bc_clk   read, bc_clk    local replies
============================= ======= =============== =============== ==========================

Clock to data out is 5.14 ns at the slow corner, so every ``A_DOUT`` and
``B_DOUT`` pin drives flop D pins and nothing else (section Timing budgets,
SRAM reads), and a unit that chooses between ports does so behind those
flops. Address hold at the pins is up to 0.85 ns, so hold repair must keep
its margin there. The Liberty times read data from ``A_CLK`` and ``B_CLK``
only, so each ``*_BIST_CLK`` is tied to its port's functional clock. The
read registers are these:

=================== ======= ==================================================== ===========================
macros              pins    read registers                                       clock
=================== ======= ==================================================== ===========================
delay buffers (4)   A_DOUT  ``u_fec/u_lane*/u_delay/a_dout_q``                   FEC ``core_clk``
delay buffers (4)   B_DOUT  ``u_fec/u_lane*/u_reencode/read_q``                  re-encode branch clock
transmit buffer (4) A_DOUT  ``u_txbuf/u_bist_a/dout_q``                          ``core_clk``, BIST gate
transmit buffer (4) B_DOUT  ``u_txbuf/rd_word`` and ``u_txbuf/u_bist_b/dout_q``  ``tx_clk``, read and BIST
                                                                                 gates
queues (2)          A_DOUT  ``u_bc/far_a_q`` and ``u_bc/local_a_q``              ``bc_clk``, BIST gate
queues (2)          B_DOUT  ``u_bc/far_q`` and ``u_bc/local_q``                  ``bc_clk``
local queue         A_DOUT  ``u_bc/head_data`` (bits 5 to 0)                     ``bc_clk``
=================== ======= ==================================================== ===========================

Port A of a delay buffer or of the far queue is read only by the BIST.
Port A of the local queue also reads the length word of the next closed
reply, in a cycle without a write, while port B is still sending a reply.
The length arrives three cycles after the choice, so at the end of a reply
of 1 or 2 words the merge sends nothing until it has arrived. Port B's
register is the first register of the read path (the re-encoder's in a
delay buffer), which the BIST shares with it. The transmit buffer has one
controller a port, so each of its controllers registers its own pins. In
releases 2.0 and 2.1 the BIST port selects of the delay buffers and the
queues stood in front of the registers, and on their final netlists none of
the 20 ports drove flops alone: all 192 pins of the delay buffers and the
queues reached a port select, 84 of them behind a repair buffer or
inverter, and 105 of the 128 pins of the transmit buffer reached their flops through
repair buffers (41 on port A, all 64 on port B). The layout now stops where
a data output reaches logic (``flow/sram_read_registers.tcl``), and
``make check-floorplan`` and ``make check-final`` count the read registers
of every macro at its pins. On the layouts of the main line they find 384
of 384, 32 at each delay buffer and queue and 48 at each transmit SRAM.

Clocks, resets and crossings
----------------------------

============ =========== =========== ================ ==========================================
clock        137.5 MHz   156.25 MHz  source           entry and tree
             grade       grade
============ =========== =========== ================ ==========================================
``core_clk`` 7.2727 ns   6.4 ns      upstream PHY     west edge, always-on trunk to the east zone
                                                      through the south channel, FEC tree below
                                                      the root gate with all its buffers inside
                                                      the region
``tx_clk``   7.2727 ns   6.4 ns      transmit PLL     east edge, east zone only
``bc_clk``   80 ns       80 ns       back-channel PHY north edge, north strip
``tck``      40 ns       40 ns       test controller  north edge, north strip
============ =========== =========== ================ ==========================================

Release 3.0 runs one layout at two grades. At 137.5 MHz the 64-bit words
carry 8.8 Gb/s, and at 156.25 MHz 10 Gb/s. ``core_clk`` and ``tx_clk``
always have the same period, and ``constraints/rtmr.sdc`` takes it from
``LINK_PERIOD`` (7.2727 or 6.4), with a setup uncertainty of 3% (0.2182 ns
or 0.192 ns) and a hold uncertainty of 50 ps. ``signoff/rtmr.toml`` signs
off the layout at 137.5 MHz and ``signoff/rtmr_g156.toml`` at 156.25 MHz,
and the layout is built at 6.4 ns, the tighter grade. ``bc_clk``, ``tck``,
the scan shift at 25 MHz and the port budgets in ns are the same at both
grades. Going from 137.5 MHz to 156.25 MHz, a path within ``core_clk`` or
``tx_clk`` loses 0.847 ns (0.873 ns of period less 0.026 ns of uncertainty),
a crossing bound into either clock loses 0.873 ns, and hold does not change.

The FEC root gate takes ``core_clk`` from the pin through a buffer of its
own (``core_clk_root``), so that the balance rounds can delay the west
zone's tree without the FEC side and then the FEC side alone. Its output
drives the FEC tree through an ``sg13g2_buf_16`` (``fec_root_drive``) just
inside the region beside it, because the gate has a single drive strength:
driving the tree's first cell at the middle of the region, it saw 190 fF at
a slew of 1.2 ns, and the whole FEC tree came 1.1 ns after the always-on
registers at the slow corner.

The four clocks are mutually asynchronous, and none is divided or generated
inside the block. Each clock domain has its own active-low reset, asserted
asynchronously and released through an ``rtmr_reset_sync`` (two flops). The
FEC reset comes from the power controller. With ``test_mode`` at 1 every
reset synchronizer passes its raw port, and the FEC reset follows
``core_rst_n``.

A core reset clears the receive unit and its lock, the slot counter, the
write side of the transmit buffer, the bypass, the power controller (which
powers the FEC domain down) and the core counters. A tx reset clears the
read side, the transmit unit, the port B BIST and the tx counters. A bc reset
returns the registers to their reset values and clears the back channel, its
queues, its BIST and the bc counters. ``trst_n`` resets only the TAP, and the
FEC reset clears all of ``u_fec``, its BIST results included.
The outcome of each reset alone at the ports is given in *Link retimer
interface*, section Resets.

========================================== ====================================================
crossing                                   scheme
========================================== ====================================================
core_clk to tx_clk, data and descriptors   qualified by the Gray-coded write and descriptor
                                           pointers, synchronized in tx_clk
tx_clk run state to core_clk and back      a toggle of every tx_clk edge, synchronized in
                                           core_clk, and the stalled level derived from it,
                                           synchronized in tx_clk
bc_clk to core_clk and tx_clk, settings    held registers, toggle handshake, and a reload
                                           request level that the destination's reset sets
                                           and its next capture clears
bc_clk reset state to core_clk and tx_clk  synchronizer, the configuration and snapshot
                                           toggles are ignored while asserted, and the
                                           snapshot toggle is compared a cycle later so
                                           that its fall at the reset starts no capture
core_clk and tx_clk reset state to bc_clk  synchronizer
core_clk and tx_clk counters to bc_clk     snapshot with request and acknowledge toggles,
                                           kept through a reset of its own domain and read
                                           as 0 from the caught reset to the next SNAPSHOT
power state and FEC path level to bc_clk   one held copy in core_clk, reloaded after each
                                           acknowledge and taken after the request toggle
                                           changes
core_clk and tx_clk reset state to         for the power state from release 1.1 on, and for
bc_clk, STATUS and counters                the counters, two bc_clk flops in a chain that
                                           the reset clears asynchronously, released on the
                                           second edge after it, and a two-flop
                                           synchronizer behind them
reset states at the bc side                from release 2.1 on, the core_clk and tx_clk
                                           reset states ORed with the bc reset at the reset
                                           pins of the snapshot toggles, the STATUS copy, its
                                           blank flag, the counters' clear flags and the
                                           caught-reset synchronizers, and the bc reset state
                                           ORed with the core and tx resets at the counter
                                           units' acknowledges and snapshots, so that these
                                           are reset only while both resets are asserted
receive lock to bc_clk                     synchronizer
bc_clk and tck BIST requests               pulses from a flop, synchronized into each
                                           controller's clock and taken on their rising edge,
                                           so a source reset starts nothing; results static
                                           after done
``fec_pwr_ok`` and the reset ports         synchronizers
========================================== ====================================================

The constraints bound each crossing with ``set_max_delay
-ignore_clock_latency`` of at most one destination period and set
``set_false_path -hold`` on it.

Synchronizers
~~~~~~~~~~~~~

Every crossing passes a two-flop ``rtmr_sync`` or ``rtmr_reset_sync``, or
is held data that one of them qualifies. The first stage is an
``sg13g2_dfrbpq_1`` kept out of the scan chains, and the second an
``sg13g2_sdfrbpq_1`` (an ``sg13g2_dfrbpq_1`` in the power-good and TAP
synchronizers). The kit's Liberty gives no metastability figures, so no
mean time between failures is claimed for any synchronizer. What can be
stated is the time that a first stage has to settle: its clock's period
less its clock to output, 0.294 ns, and the second stage's setup, 0.339 ns
(0.197 ns for an ``sg13g2_dfrbpq_1``), at the slow corner.

============ ===== ============================================== ========= ========== ==========
destination  first bits crossing                                  bound     settling,  settling,
             flops                                                (ns)      137.5 MHz  156.25 MHz
============ ===== ============================================== ========= ========== ==========
``core_clk`` 12    configuration and snapshot toggles, bc reset   7.2727 or 6.640      5.767
                   state into both receivers and the STATUS copy, 6.4
                   STATUS acknowledge, port B done, two BIST
                   requests, tx_clk toggle, ``fec_pwr_ok``,
                   ``core_rst_n``
``tx_clk``   20    Gray write pointer (8), descriptor pointer     7.2727 or 6.640      5.767
                   (3), core alive, port A done, BIST running,    6.4
                   tx_clk stalled, configuration and snapshot
                   toggles, bc reset state (2), ``tx_rst_n``
``bc_clk``   27    handshake acknowledges and reload levels (6),  80        79.367     79.367
                   core and tx reset state (2), lock, BIST busy
                   and done (14), STATUS toggle, caught core
                   and tx resets (2), TAP BIST request,
                   ``bc_rst_n``
``tck``      11    BIST done (10), ``trst_n``                     40        39.509     39.509
============ ===== ============================================== ========= ========== ==========

Every path into a first stage is bounded by one period of its destination
clock, so the crossings into ``core_clk`` and ``tx_clk``, and the reset
ports and ``fec_pwr_ok``, which take one ``core_clk`` period, tighten to
6.4 ns at 156.25 MHz. The Gray write pointer's bound of one ``tx_clk``
period is also one ``core_clk`` period at both grades, so its bits never
straddle two pointer values. On release 2.0's layout the tightest bounded
path into ``core_clk`` or ``tx_clk`` is the bc reset state into
``u_tx_stat/u_source_sync``, with 1.740 ns at 137.5 MHz and 0.867 ns at
156.25 MHz. On the final layout of commit b9e2d3c it is the bc reset state
into ``u_regs/u_status_ack_sync``, with 2.409 ns and 1.536 ns. At 156.25 MHz a first stage on ``core_clk`` or ``tx_clk`` has
0.873 ns less to settle, and between ``core_clk`` and ``tx_clk`` both the
clock and the data rates are 14% higher, so that grade has the lower mean
time between failures.

Clock ratios
~~~~~~~~~~~~

A ``bc_clk`` cycle holds 11 core cycles at 137.5 MHz and 12.5 at 156.25
MHz. A count in core cycles that must outlast some ``bc_clk`` edges
therefore gets shorter at 156.25 MHz, and a rule in ``bc_clk`` edges that
includes a few core cycles gets easier. The table lists every place where
the RTL or *Link retimer interface* counts one clock in the other, with the
part in core cycles at each grade. None breaks at 156.25 MHz, and every
rule of the interface that is stated in ``bc_clk`` edges holds at both
grades.

====================== ============================================ ========== ========== ==============================
place                  rule                                         137.5 MHz  156.25 MHz at 156.25 MHz
====================== ============================================ ========== ========== ==============================
STATUS first load      After a core reset the register file loads   421.8 ns   371.2 ns   holds, down to a ``core_clk``
                       its STATUS copy on the 57th core edge after                        period of 5.52 ns
                       the release (``status_settle`` counts 56),
                       at least 58 core cycles after ``core_rst_n``
                       falls. This must outlast the take of the
                       toggle's fall, which ``bc_clk`` makes by its
                       fourth edge after the reset (320 ns)
STATUS renewal         ``bc_clk`` takes each copy by the fourth     21.8 ns    19.2 ns    holds, renewed within 4
                       edge after its load, and the acknowledge                           ``bc_clk`` cycles
                       returns within 3 core cycles, which must fit
                       in one ``bc_clk`` cycle. A read then shows a
                       state held in the 8 ``bc_clk`` cycles before
                       ``reg_ack``
STATUS after reset     the first copy after a core reset is taken   5.36 bc    4.72 bc    holds
                       by the tenth ``bc_clk`` edge after           cycles,    cycles,
                       ``core_rst_n`` rises: the release (2 core    edge 10    edge 9
                       edges) and 57 core cycles, then 4 ``bc_clk``
                       edges
configuration          arrival within 12 ``bc_clk`` cycles of       21.8 ns    19.2 ns    holds, the destination's part
                       ``reg_ack``, the reload after a destination                        stays far under one ``bc_clk``
                       reset, and the stopped-clock rules of five                         cycle
                       and eight ``bc_clk`` cycles: ``bc_clk``
                       edges and 3 destination cycles to capture
snapshots              toggle through two destination flops, copy   29.1 ns    25.6 ns    holds, the copy stands before
                       two cycles later, acknowledge back through                         ``bc_clk`` sees the
                       two ``bc_clk`` flops, which hold off counter                       acknowledge
                       reads until then
stopped snapshot       a SNAPSHOT pending in a stopped domain after no count   no count   holds
                       a bc reset is taken or dropped by the bc
                       reset state at the destination's first edge
                       after it runs again
BIST request           the register file's request lasts one        11 cycles  12.5       holds
                       ``bc_clk`` cycle and is taken through two               cycles
                       ``core_clk`` flops
FEC BIST time-out      the FEC part of a BIST with ``VDD_FEC`` off  145.5 us   128.0 us   holds, the back channel's run
                       ends 20,000 core cycles after the start                            of 2 x 2,560 ``bc_clk`` cycles
                       (``rtmr_txbuf``)                                                   (409.6 us) still ends
                                                                                          ``bist_busy``
port B time-out        8,191 core cycles for port B's run of about  equal      equal      holds
                       2,570 ``tx_clk`` cycles (``rtmr_txbuf``)     periods    periods
``core_in_reset``      the core domain is in reset until the second 14.5 ns    12.8 ns    holds
                       ``core_clk`` edge after ``core_rst_n`` rises
power controller       every count in core cycles, section Sequence                       holds
                       timing
====================== ============================================ ========== ========== ==============================

The first row is the one that a faster ``core_clk`` could break. The copy
that the register file loads has no reset, so after a core reset the first
load must wait until ``bc_clk`` has taken any toggle change from before the
reset. The wait is counted in core cycles and the take in ``bc_clk`` edges:
58 core cycles against 4 ``bc_clk`` edges leave 102 ns at 137.5 MHz and
51 ns at 156.25 MHz.

Timing budgets
--------------

Budgets are at the slow corner (1.08 V, 125 C) with 5% late and early
derating on cells and wires, unless a corner is named. The slacks of
release 2.0 are its final layout's on sign-off's extracted wires at 137.5
MHz, and the same layout and wires timed again with ``LINK_PERIOD`` at 6.4
for 156.25 MHz. The grade is bound by the SRAM reads. Timed at 6.4 ns,
release 2.0's layout fails in four groups of endpoints and has two more at
zero, and these six are the whole list of ``core_clk`` and ``tx_clk``
endpoint groups below 0.1 ns at 156.25 MHz. The last column gives the
worst slack of the group's class of path on release 3.0's final layout at
156.25 MHz (commit b9e2d3c, table below).

==================== ============================================ ========= ========== ========== ==========
group                worst endpoint in release 2.0                137.5 MHz 156.25 MHz below 0    release
                                                                                       and 0.1 ns 3.0
==================== ============================================ ========= ========== ========== ==========
SRAM reads           ``u_txbuf/u_bist_b/dout_q[18]`` from         +0.594    -0.253     12, 25     +0.731
                     ``u_ram1``
read enables         ``u_txbuf/u_ram3/u_macro/B_MEN``             +0.687    -0.160     2, 2       +1.047
lost-block count     ``u_core_stat/count[111]`` from              +0.410    -0.436     3, 4       +1.028
                     ``u_rx/stat_lost_block``
fill word            ``u_tx/tx_data[58]`` from                    +0.723    -0.123     2, 3       +0.439 or
                     ``u_txbuf/rd_index[1]``                                                      more
solver result        ``u_fec/u_kes/slot[364]`` from               +0.856    +0.009     0, 6       +0.542
                     ``u_fec/u_kes/delta[184]``
syndromes            ``u_fec/u_lane3/u_syndrome/syndromes[60]``   +0.848    +0.001     0, 1       +1.196
                     from ``in_q[7]``
==================== ============================================ ========= ========== ========== ==========

The SRAM reads and the read enables are settled by placement and by the
clock offset, as the next two sections derive. The read enables needed no
register of their own. The lost-block count and the other counter events
take a register in the north strip beside the counters (section Counter
events), which costs nothing at the ports, since counters are read through
snapshots. The fill word is five logic levels from ``rd_index`` through the
fill decode, the data select and the scrambler's XOR into ``u_tx/tx_data``,
and three of its nets carried 106 to 153 fF across the east column in
release 2.0. The solver result and the syndromes are taken up under Solver
and syndrome trees.

Timing by class
~~~~~~~~~~~~~~~

``make place-classes`` times the placed design on ideal clocks with the
0.4 ns SRAM clock offset modelled on the macros' clock pins, and ``make
cts-classes`` times it after the clock trees and the repair behind them on
propagated clocks, both with wires estimated from the placement. Each gives
the worst slack by class of path in the ``fec`` and ``mbist`` modes, which
agree. The order of work for release 3.0 asks that no class place more
than 5% of the period (0.32 ns) below zero before an RTL register is added.

The first trial at 6.4 ns, on release 2.1's RTL with the delay buffers'
BIST select moved behind its registers, placed with a worst slack of
-0.736 ns in the power controller (``u_power_ctrl/fec_pass``), and after
the tree and the repair every class met (+0.007 ns). On its first routed
layout sign-off's slack passed at both grades. With the W4 change the core
counters spread at placement from the west zone to the east column, and
``rx_events`` into ``u_core_stat/count[79]`` read -1.35 ns and the
decoder's corrected count into ``count[47]`` -1.05 ns at placement, until
the counters and both event registers were fenced in the north strip. The
table gives the main line at commit b9e2d3c. The placed and after-tree
columns come from ``make cts-classes place-classes`` with 4 threads, and
the final ones from ``flow/timing_classes.tcl`` on the final layout of the
sign-off run of the same commit, with the slow corner's wires that ``make
owncheck`` extracts as sign-off does, at each ``LINK_PERIOD``. The placed and tree databases are byte for
byte those of that run.

==================== =========== ========== ========== ========== ================================================
class, worst slack   placed      after the  final,     final,     worst endpoint on the final layout
(ns), ``fec`` mode   6.4 ns      tree,      6.4 ns     7.2727 ns
                                 6.4 ns
==================== =========== ========== ========== ========== ================================================
SRAM read            +0.900      +0.343     +0.731     +1.577     ``u_txbuf/u_bist_b/dout_q[33]`` from
                                                                  ``u_ram2`` ``B_DOUT[1]``
SRAM input           -0.001      +0.845     +1.047     +1.893     ``u_txbuf/u_ram0/u_macro/B_MEN`` from
                                                                  ``u_txbuf/write_position[0]``
solver iteration     +0.868      +0.320     +0.542     +1.388     ``u_fec/u_kes/theta[105]``
syndrome and Chien   +1.241      +1.194     +1.196     +2.043     ``u_fec/u_lane1/u_syndrome/syndromes[78]``
counters and status  +0.163      +0.920     +1.028     +1.874     ``u_core_cfg/data[3]``
power control        +0.623      +1.040     +1.417     +2.263     ``u_power_ctrl/fec_pass``
other                +0.486      +0.525     +0.439     +1.285     ``u_rx/offset[0]`` from ``u_rx/sync_seen[62]``
crossings            +1.090      +1.727     +1.536     +2.409     ``u_regs/u_status_ack_sync/stage1[1]``
recovery             +1.516      +2.485     +2.912     +3.758     ``u_tx_stat/count[31]`` from ``u_tx_rst``
==================== =========== ========== ========== ========== ================================================

Placed timing meets 5% of the period in every class. Its worst endpoint is
``u_txbuf/u_ram0/u_macro/B_MEN`` from ``u_txbuf/desc_read[0]`` at -0.001
ns on ideal clocks, and after the tree the class keeps +0.845 ns. Sign-off's own slack on that layout is +0.439 ns of setup at
156.25 MHz and +1.286 ns at 137.5 MHz, with +0.093 ns of hold, in all four
modes and three corners. The class report times the ports from the clock's
edge, not from its mean arrival as the port budgets do (section Ports), so
its I/O class is left out of the table.

SRAM reads
~~~~~~~~~~

Every SRAM data output drives registers only, and each read register stands
in its macro's pin channel at its pin, with no logic and no buffer in front
of it (section Memories). The registers of most pins stand within 30 um of
them. Those of the last pins at the core's or a fence's east edge are packed
from the east and stay within 50 um, which the floorplan check allows. A
wire of 30 um has about 5 fF and under 1 ps of delay with the flow's wire
values, so with a register's D pin (2.6 fF) a data output sees under 10 fF.
The transmit SRAMs' ``B_DOUT`` pins drive both ``u_txbuf/rd_word`` and
``u_txbuf/u_bist_b/dout_q``, which adds about 5 ps.

The SRAM's Liberty at the slow corner
(``RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C``) gives ``A_DOUT`` and
``B_DOUT`` 5.141 ns from the rising clock for a rising output at a clock
slew of 0.107 ns and 10 fF (5.026 ns falling), and 5.40 ns with the 5% late
derate. The read registers are ``sg13g2_sdfrbpq_1`` or ``_2`` after the
scan swap, with the D input behind the scan multiplexer. At the output's
slew of 0.08 ns and a clock slew of 0.05 ns either cell needs 0.333 ns of
setup for rising data and 0.353 ns for falling data
(``sg13g2_stdcell_slow_1p08V_125C``).

================================================== ============ =============
item (ns)                                          137.5 MHz    156.25 MHz
================================================== ============ =============
period                                             7.273        6.400
setup uncertainty                                  -0.218       -0.192
clock to data out, 5.141 with 5% late derate       -5.398       -5.398
wire in the pin channel                            -0.010       -0.010
setup of the read register                         -0.353       -0.353
left with the clocks arriving together             1.293        0.447
SRAM clock offset                                  +0.400       +0.400
left for skew and clock-branch variation           1.693        0.847
release 2.0, ``u_txbuf/rd_word[10]``, no offset    +0.619       -0.228
release 3.0, worst read endpoint                   +1.577       +0.731
================================================== ============ =============

Release 2.0's read registers stood with the logic behind them, up to about
400 um away, and the repair buffered the read nets (five buffers, 0.809 ns,
on ``u_txbuf/rd_word[10]``). With the register at its pin the same read has
0.447 ns left at 156.25 MHz when the macro and its registers get the clock
together. The SRAM clock offset of 0.40 ns raises that to 0.847 ns, which
covers the skew between a macro's clock pins and its read registers and the
5% variation on the parts of their clock paths that are not shared. At the
fast corner the data output takes at least 1.82 ns over the Liberty's table
(1.73 ns early-derated), and release 2.0's tightest read hold was 1.689 ns,
so the offset's 0.20 ns at that corner leaves about 1.49 ns.

SRAM inputs and the clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the clock trees, ``flow/sram_clock_offset.tcl`` gives each SRAM clock
net of ``core_clk`` and ``tx_clk`` a new ``sg13g2_buf_8`` beside the
macro's clock pins (``A_CLK`` with ``A_BIST_CLK``, and ``B_CLK`` with
``B_BIST_CLK``, joined where the tree builder split them). The buffer's
input is tried on the nets of the pin's own gated tree and kept on the one
that brings the pins nearest 0.40 ns ahead of the mean arrival at the
port's read registers at the slow corner. A candidate net must be driven
within 400 um of the pins, or 1,500 um for a driver of strength 8 or more,
because the FEC tree's upper levels stand at the region's middle, and must
have room under the fanout limit of 8. A clock gate's or a port's own net
is no candidate. The buffer is then sized. The back-channel queues on
``bc_clk`` keep their tree's arrival.

The offset is made of tree buffers, which take 0.69 and 0.50 times their
slow delay at the typical and fast corners (``sg13g2_buf_8`` at 0.06 ns
slew into 60 fF takes 0.143, 0.099 and 0.072 ns), so it is about 0.28 ns
and 0.20 ns there. The read gains the offset. Every SRAM input loses it in
setup and gains it in hold, because the registers that drive the inputs are
on the ordinary tree. A path bounded as a crossing with
``-ignore_clock_latency`` neither gains nor loses.

The offset of each port, its macro's clock pins against the mean arrival at
its read registers, must lie between 0.2 and 0.7 ns at the slow corner and
must not fall below 0 at any corner. Below 0.2 ns the read keeps less than
0.65 ns for skew and clock-branch variation at 156.25 MHz. Above 0.7 ns the
branches that the macro and its registers do not share grow long, and every
SRAM input gives the offset up in setup. A negative offset at any corner
would take the read's hold margin. ``make clock-report`` times every port
of the eight SRAMs on ``core_clk`` and ``tx_clk`` at the slow, typical and
fast corners on sign-off's extracted wires and fails a port outside this
range, and ``make clock-report-fault`` shows it failing one delay SRAM's
port B clocked through a delay cell at every corner (-0.278, -0.172 and
-0.119 ns).

On the layout of the main line the script placed the sixteen ports 0.26 to
0.42 ns ahead of their read registers at the slow corner by its own timing,
against 0.07 to 0.67 ns when it searched only each pin's ancestors. On the
final layout of commit b9e2d3c the clock report gives:

========== ============== ===================================================
corner     offsets (ns)   range
========== ============== ===================================================
slow       0.308 to 0.546 0.2 to 0.7
typical    0.205 to 0.320 at least 0
fast       0.138 to 0.204 at least 0
========== ============== ===================================================

The SRAM's setup and hold, from its Liberty at a clock slew and a data slew
of 0.107 ns and the larger of rising and falling data, are the same for
port A, port B and their BIST pins:

========== ====== ====== ======== ====== ====== ========
pin        setup (ns)             hold (ns)
---------- ---------------------- ----------------------
\          slow   typ    fast     slow   typ    fast
========== ====== ====== ======== ====== ====== ========
ADDR       -0.60  -0.33  -0.18    0.85   0.52   0.34
DIN, BM    -0.58  -0.22  -0.13    0.76   0.36   0.25
MEN        0.45   0.29   0.20     0.38   0.25   0.17
WEN        0.44   0.29   0.20     0.38   0.24   0.17
REN        0.12   0.10   0.08     0.41   0.27   0.18
========== ====== ====== ======== ====== ====== ========

The tables range widely with slew. ``MEN`` needs from -0.21 to 0.97 ns of
setup at the slow corner, most with a sharp clock and a slow data edge, and
``ADDR`` up to 1.38 ns of hold, so hold repair keeps 0.2 ns at the SRAM
pins. The next table gives release 2.0's worst slack at each kind of SRAM
input, over the eight SRAMs on ``core_clk`` and ``tx_clk`` and the ``fec``,
``bypass`` and ``mbist`` modes, moved to each grade and with the offset of
each corner taken off in setup and added in hold. It was the prediction
before any layout of release 3.0.

===================== ======= ======= ======= ======= ======= ======= ======= ======= =======
SRAM inputs           setup, 137.5 MHz        setup, 156.25 MHz       hold, both grades
--------------------- ----------------------- ----------------------- -----------------------
\                     slow    typ     fast    slow    typ     fast    slow    typ     fast
===================== ======= ======= ======= ======= ======= ======= ======= ======= =======
ADDR                  4.04    5.14    5.74    3.19    4.30    4.90    0.82    0.53    0.36
DIN                   4.73    5.56    6.10    3.89    4.71    5.26    0.91    0.62    0.34
MEN, WEN              3.83    5.05    5.75    2.98    4.20    4.90    0.96    0.58    0.37
REN                   4.16    5.25    5.87    3.31    4.40    5.02    1.18    0.74    0.48
BIST pins             3.37    4.69    5.53    2.53    3.84    4.68    0.86    0.54    0.32
``B_MEN`` of 2.0      0.29    2.92    4.42    -0.56   2.07    3.57    1.26    0.77    0.48
``B_REN`` of 2.0      0.68    3.15    4.56    -0.17   2.30    3.71    1.22    0.75    0.47
===================== ======= ======= ======= ======= ======= ======= ======= ======= =======

The transmit SRAMs' ``B_MEN`` and ``B_REN`` are the read side's
combinational read enable, which comes from ``read_address`` through the
level compare, the slip, the block framing and a fanout to four macros. In
release 2.0, ``u_txbuf/read_address[4]`` to ``u_txbuf/u_ram3/u_macro/B_MEN``
took 5.78 ns of logic and wire, of which 0.45 ns were hold cells
(``read_address`` also drives ``B_ADDR``, with its 0.85 ns of hold) and
1.03 ns the fanout, so with the offset the prediction failed it at 156.25
MHz by 0.56 ns and ``B_REN`` by 0.165 ns, and a register of their own,
loaded with the next cycle's enable, was planned. Every layout of release
3.0 has met both enables without that register, so none was added and the
read side is release 2.1's. On the layout of the W4 change before the
counters were fenced (commit 5bef67b) the SRAM input class stood at +0.30
ns at placement and +0.42 ns after the tree at 6.4 ns. On the main line it stands at -0.001 ns placed,
+0.845 ns after the tree and +1.047 ns on the final layout at 156.25 MHz
(+1.893 ns at 137.5 MHz), always at a transmit SRAM's ``B_MEN``, and
sign-off's slack passes at both grades (section Timing by class). The
difference from the prediction was not traced path by path.

The offset stays at 0.40 ns, because the read needs no more, a larger
offset lengthens the clock branches that the macro and its registers do not
share, and every SRAM input then keeps at least 2.5 ns of setup in the
prediction. No SRAM read or SRAM input has a multicycle path. Its gain in
hold lets the repair take off part of the 122 hold cells (1,642 um2) that
release 2.0 put on SRAM input nets.

Solver and syndrome trees
~~~~~~~~~~~~~~~~~~~~~~~~~

The solver's iteration takes one cycle, as the specification requires. Its
worst path in release 2.0 runs from ``gamma`` through the variable
multiplier (the shifted copies of ``gamma``, the AND of a partial product
and the XOR sum), the sum of the two products and the load select into
``delta``. It has 9 logic levels and 5 buffers for ``gamma``'s fanout of
200 inputs (25 cells of 8 bits), 5.370 ns from clock pin to D, and from
``u_fec/u_kes/gamma[2]`` to ``u_fec/u_kes/delta[3]`` it has 1.229 ns at
137.5 MHz and 0.382 ns at 156.25 MHz.

The solver's worst endpoints are not in the iteration but in the lane
result that loads ``slot`` at each hand-over. That path takes the OR of
cells 17 to 24 (the overflow), the chain that finds the highest nonzero
cell from 16 down to 8 and compares its degree with ``order``, and the
select of the 72 locator bits, 17 logic levels and 3 buffers in 5.826 ns.
``u_fec/u_kes/slot[364]`` from ``u_fec/u_kes/delta[184]`` has 0.856 ns at
137.5 MHz and 0.009 ns at 156.25 MHz, and 30 ``slot`` endpoints are below
0.3 ns. The chain is built of the kit's smallest gates (an
``sg13g2_nand4_1`` into 27 fF, an ``sg13g2_nor2_1`` into 51 fF), so sizing
has room.

The syndrome XOR trees are wire-bound, as the specification warns. The
worst, ``u_fec/u_lane3/u_syndrome/syndromes[60]`` from the lane's input
register ``in_q[7]``, has 9 logic levels (the constant multiplications as
XNOR and AND-OR gates, and the load select) and 3 buffers, but five of its
nets carry 45 to 98 fF with slews up to 0.67 ns. It has 0.848 ns at 137.5
MHz and 0.001 ns at 156.25 MHz, and 5 syndrome endpoints are below 0.3 ns.
The Chien search keeps more. Its worst endpoint at 156.25 MHz is the
locator load from ``u_fec/u_kes/done`` through 12 buffers of fanout to
``u_fec/u_lane1/u_chien/g_locator[7].term[6]`` (1.038 ns), and its worst
path within the search, into the Forney divisor
``u_fec/u_lane3/u_chien/g_position[1].divisor[0]``, has 1.381 ns.

None of these paths needs a register at 156.25 MHz on release 2.0's
placement, but the solver result and the syndromes stood at zero, so the
repair had to reach them first. It did without any RTL change. On the main
line the solver's class keeps +0.868 ns placed, +0.320 ns after the tree
and +0.542 ns on the final layout at 156.25 MHz, its worst endpoint there
being ``u_fec/u_kes/theta[105]``, and the syndrome and Chien class keeps
+1.196 ns (section Timing by class).

Ports
~~~~~

Port budgets count from the clock's mean arrival at the block's registers.
Inside the block a port has its clock's period less the outside budget and
the setup uncertainty. The ``rx_`` and ``tx_`` budgets stay 2.9 ns and 3.3
ns, so the block's share falls by 0.847 ns at 156.25 MHz, and the test pins
and ``fec_pwr_en`` take a quarter of the ``core_clk`` period, 1.6 ns at
156.25 MHz, so theirs falls by 0.628 ns. The worst paths below are release
2.0's, with ``sg13g2_buf_4`` driving each input and 20 fF on each output.

========================= ========= ========= ========= ======================================== ========= =========
ports                     outside   inside,   inside,   release 2.0's worst path                 slack,    slack,
                          (ns)      137.5 MHz 156.25                                             137.5 MHz 156.25
                                              MHz                                                          MHz
========================= ========= ========= ========= ======================================== ========= =========
``rx_data``, ``rx_valid`` 2.9       4.155     3.308     ``rx_data[49]`` to                       2.659     1.813
                                                        ``u_rx/raw_word[49]``: input and hold
                                                        cells 0.950, register clock 0.216 before
                                                        the mean, setup 0.329
``tx_data``, ``tx_valid`` 3.3       3.755     2.908     ``u_tx/tx_data[20]``: register clock     2.241     1.394
                                                        0.046 after the mean, clock to output
                                                        0.595, output buffer into 137 fF 0.815,
                                                        wire 0.058
``fec_pwr_en``            1.818 or  5.236     4.608     register clock 0.085 after the mean,     4.065     3.437
                          1.6                           clock to output 0.450, output buffer
                                                        into 97 fF 0.610, wire 0.027
``scan_in``               1.818 or  5.236     4.608     ``scan_in[23]`` to a scan input in       3.491     2.863
                          1.6                           ``u_fec``: port and input buffer into
                                                        153 fF 0.894, wire 0.044, register clock
                                                        0.253 before the mean, setup 0.553
``tms``, ``tdi``, ``tdo`` 10        28.8      28.8      ``tdi`` to ``u_tap/dr_shift[19]``        27.779    27.779
``bc_*``, ``reg_*``       40        37.6      37.6      ``reg_addr[0]`` through the read select  25.133    25.133
                                                        to ``u_regs/reg_rdata[6]``
========================= ========= ========= ========= ======================================== ========= =========

The forward ports keep 1.39 ns or more at 156.25 MHz on release 2.0's
layout. Their largest items are the input buffer of each ``rx_`` port,
which the hold repair made a delay cell (0.70 ns), and the output buffer
that drives the wire to each ``tx_`` pin. The back-channel, register and
JTAG ports do not change. The paths of this table were not timed again on
release 3.0's layout, where sign-off's slack check, which holds the ports
to these budgets, passes at both grades.

Modes
-----

=========== ==================== =========================================================
mode        clocks               held by case analysis
=========== ==================== =========================================================
``fec``     functional periods   clamps passing, FEC path, ``scan_en`` 0, ``test_mode`` 0
``bypass``  functional periods   clamps on, bypass path, ``test_mode`` 0
``shift``   every clock 40 ns    ``test_mode`` 1, ``scan_en`` 1, clamp enable and
                                 ``fec_pwr_en`` at their power state
``mbist``   functional periods   BIST enables on, ``test_mode`` 0
=========== ==================== =========================================================

Case analysis on inner pins names the leaf pins of flops whose names
synthesis keeps.

Test
----

Scan is mux-D, swapped in after the floorplan and stitched by location after
global placement into 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``) of
at most 400 flops. Each chain lies within one power domain and one clock
domain, so no lockup latches are needed, and the FEC chains leave the domain
through clamps. The TAP, the first stage of every synchronizer, the power
controller's state and output flops and, from release 3.0 on, the FEC clock
enable ``fec_clk_en`` stay out of the chains, and from release 1.1 on so
does the first of the two flops that catch the core reset for the power
state. ``test_mode``
opens every clock gate through its ``SCE`` pin, passes the raw reset ports,
and freezes the power controller. ``scan_en`` gets its own buffer tree. The
RTL holds the scan ports with the outputs tied low, and after stitching each
chain leaves through an AND gate with ``test_mode``, so every ``scan_out``
reads 0 in operation, as in the RTL.

Memory BIST runs March C- (``{w0} up{r0,w1} up{r1,w0} down{r0,w1}
down{r1,w0} {r0}``) with backgrounds 0x0000 and 0xFFFF on every macro
through its BIST pins, each port in its own clock and at speed, 10 x 256
cycles per port.

===================== ======== =================================================
controller            clock    macros
===================== ======== =================================================
``u_fec/u_bist``      core_clk delay buffers, port A then port B
``u_txbuf/u_bist_a``  core_clk transmit buffer, port A
``u_txbuf/u_bist_b``  tx_clk   transmit buffer, port B after port A is done
``u_bc/u_bist``       bc_clk   both queues, port A then port B
===================== ======== =================================================

The transmit-buffer ports run in turn with the idle port's ``MEN`` and
``BIST_MEN`` low, because the macro has no conflict handling between its
ports, and no access is made in the cycle before or after a ``*_BIST_EN``
change. The transmit side sends fill blocks while either transmit-buffer
controller runs. Results stay static after done until the next start or
reset.

Each controller compares a read in the cycle after the macro's data comes
out, from a register at the macro's pins, so the read net carries no logic.
The delay buffers' controller tests port A and then port B of all four
macros at once and takes registered data (``DOUT_REGISTERED`` set): port
A's from ``a_dout_q`` and port B's from the re-encoder's ``read_q``, with
the port select behind both registers. The queues' controller works the
same way with ``far_a_q``, ``local_a_q``, ``far_q`` and ``local_q``. The
re-encode branch's clock gate of each lane is held open while the BIST is
busy, so that ``read_q`` takes every BIST read, and it closes again in the
cycle after done. The FEC root gate is held open from a few cycles before
the start until the transmit buffer's side has seen done, or until a
time-out of 20,000 cycles when the domain is off. The two transmit-buffer
controllers register their pins themselves.

The schedule of one controller is the same in every instance. Edges are
counted from the rising edge of the controller's clock that takes the
start pulse.

=========================================== ==========================
event                                       edge
=========================================== ==========================
busy set, lead of port A                    0
macro takes access k of port A              5 + k, k = 0 to 2,559
port B's lead (two-port controllers)        2,566
macro takes access k of port B              2,571 + k
fail set for a read taken at edge n         n + 2
done set and busy cleared (two ports)       5,132
done set and busy cleared (one port)        2,566
=========================================== ==========================

A port's accesses run in the order of the elements: 256 writes of element
0, then 512 read and write pairs in each of elements 1 to 4 (read first),
then 256 reads of element 5. The last read of port B is therefore compared
at the edge at which done is set, and fail is final when done is seen.

Three unit tests cover the compare. ``fec_bist`` (P = 2 and 4) runs the
delay buffers' BIST through ``u_fec`` without traffic. It forces one bit of
each macro's ``A_DOUT`` and ``B_DOUT`` in turn, at 1 or at 0, sticks one
cell of each macro while only port A or only port B is under test, and
flips one word just before the last element of a port, whose reads come on
every cycle, so that only the read register of that cycle holds the bad
word. Each run must report the faulty macro alone, set its fail at exactly
the edge in the table above, set done at edge 5,132, hold both after done
and leave no re-encode clock edge after done, and a clean run must pass.
``mbist`` runs the controller with its own registers on two macros and on
one, with a stuck cell of each macro and a flip before the last element of
each port, and ``bc`` runs the queues' BIST with a stuck bit in the far
queue, which reports fail 01. The flip catches a compare of unregistered
pin data: ``mbist`` fails on a ``DOUT_REGISTERED`` default of 1 in the
shared controller, and ``fec_bist`` on an unregistered port A in the delay
buffer, both of which passed before the flip was added. ``fec_bist`` and
``mbist`` pass on release 2.1's RTL too, where the port select stood in
front of the registers, so the schedule above is release 2.1's.

The TAP follows IEEE 1149.1. It samples ``tms`` and ``tdi`` on the rising
edge of ``tck`` and changes ``tdo`` on the falling edge. The instruction
register has 4 bits and captures 4'b0101.

============== ========== ======================================================
instruction    code       data register
============== ========== ======================================================
IDCODE         0001       32 bits, 32'h1000_4D53, the instruction after reset
MBIST_START    0100       1 bit, Update-DR with 1 starts every BIST controller
MBIST_STATUS   0101       20 bits captured, [9:0] done and [19:10] fail per macro
BYPASS         1111       1 bit, also selected by every other code
============== ========== ======================================================

Cell count
----------

The specification estimated about 31,000 cells for the block, and this plan
gave no split by unit. Synthesis at the freeze gives 43,729 standard cells
for P = 2 (sign-off run of 615c614), 41% more. The flat netlist names its
registers by unit, but not most of the always-on gates, so the count by unit
comes from a second synthesis of the same RTL that keeps every module.
``make synth-units`` runs it and counts its cells by instance path. The
table sets each unit beside what this plan fixed for its size. Clock gates
count with the unit that they serve.

=================================== ================================ ======= ===== ====================================
unit                                instances                        cells   flops what this plan fixed
=================================== ================================ ======= ===== ====================================
syndromes, 4 lanes                  ``u_fec/u_lane*/u_syndrome``     3,351   512   16 syndromes, two symbols a cycle
delay buffer control, 4 lanes       ``u_fec/u_lane*/u_delay``        364     64    one SRAM a lane
solver                              ``u_fec/u_kes``                  12,865  1,375 riBM of 25 cells, one iteration a
                                                                                   cycle, four lanes in turn
Chien and Forney, 4 lanes           ``u_fec/u_lane*/u_chien``        11,840  1,100 two positions a cycle
correction and re-encoder, 4 lanes  ``u_fec/u_lane*/u_reencode``     3,203   720   16 parity symbols, two symbols a
                                                                                   cycle
error delay lines, lane registers   ``u_fec/u_lane*``                476     448   error values wait for their symbols
delay buffer BIST                   ``u_fec/u_bist``                 302     97    March C-, both ports
FEC wrapper                         ``u_fec``                        463     85    domain input and output registers
FEC domain                                                           32,864  4,401
receive                             ``u_rx``                         2,922   600   sync search at 64 offsets,
                                                                                   descrambler, fan-out
clamps and FEC root gate            ``u_clamp_*``,                   92      0     one AND gate per ``u_fec`` output
                                    ``u_fec_root_gate``
bypass                              ``u_bypass``                     222     219   three stages around the region
transmit buffer                     ``u_txbuf``                      1,796   541   pointers, descriptors, read side,
                                                                                   BIST
transmit                            ``u_tx``                         632     81    fill regeneration, scrambler
back channel                        ``u_bc``                         3,240   552   CRC, two queues, merge, BIST
registers                           ``u_regs``                       1,278   307   register file, held configuration
configuration copies and counters   ``u_core_cfg``, ``u_tx_cfg``,    843     336   nine 16-bit counters with snapshots
                                    ``u_core_stat``, ``u_tx_stat``
power control                       ``u_power_ctrl``                 343     46    FEC supply sequences, mode changes
TAP                                 ``u_tap``                        277     68    IEEE 1149.1
reset synchronizers, top level      ``u_*_rst``, ``rtmr``            82      8
always-on side                                                       11,727  2,758
block                                                                44,591  7,159
=================================== ================================ ======= ===== ====================================

The estimate missed the decoder's GF(2^8) arithmetic. The FEC domain alone
holds more cells than the whole estimate, and the solver with the four Chien
and Forney units holds 24,705 cells, 55% of the block. Each of the solver's
25 cells has two general multipliers, so 11,490 of its 12,865 cells are
logic, about 230 for each multiplier with its adder and load multiplexer.
Each Chien and Forney unit searches two positions a cycle and needs for each
of them an inverse table and a general multiplier for the Forney step,
beside 51 constant multipliers that step and evaluate the 17 terms, 2,685
gates a lane in all. The syndrome units and re-encoders are built of constant
multipliers and XOR trees and take 6,554 cells together. The always-on side
takes 11,727 cells, a quarter of the block, half of them in the back channel
and the receive unit. The planned size is therefore about 43,700 cells after
synthesis and 53,500 placed for P = 2, below the ceiling of 62,000 cells in
the specification's limits.

The counting run is 862 cells larger than the flat one, because no logic
may cross a kept border. Its registers are the same but for the
``verdict_valid`` register of each Chien and Forney unit, which nothing
reads and the flat run removes. Each kept module ties its own constants,
and most of the rest are buffers and inverters, since a driver can no longer
serve two units.

===================== ======== ============ ==========
cells                 flat     counting run difference
===================== ======== ============ ==========
registers             7,155    7,159        +4
tie cells             4        52           +48
buffers               1,901    2,352        +451
inverters             4,633    4,919        +286
other gates           30,036   30,109       +73
total                 43,729   44,591       +862
===================== ======== ============ ==========

Layout adds 9,766 cells to the flat netlist, for 53,495 placed cells
without fill. Of them, 7,511 are buffers and inverters of the clock trees,
the scan enable tree and timing repair, 1,609 are tie cells for the reset
pins of the 4,706 registers without reset, a few pins to each, 552 are hold
delay cells, and 94 are the scan output gates, antenna diodes and other
gates.

Floorplan
---------

The die is 1.6:1, long east-west, and its area follows from 47% utilization
on the final layout, counting standard cells (without fill, decap or tap
cells) plus macros over the core area. The final layout must hold 46.5% to
47.0%, so that the outline is not padded, and the placed design at most
47.0%. The core is sized from the final cell area, not the synthesized one,
because scan swap, clock tree and repair add cells after synthesis.

.. code-block:: text

   final cells = (synthesized area + 14.5 um2 x flops) x 1.2
   core area   = (final cells + 10 x 419.95 x 136.97 um2) / 0.47
   die         = W x H with W = 1.6 H and (W - 60)(H - 60) = core area

The 30 um margin on each side holds the pins and the north taps. The first
estimate, 830,000 um2 of final cells and 575,206 um2 of macros, gave a core
of 2.99 mm2. Releases 1.0 to 3.1 kept the outline of the RTL freeze (commit
615c614), a core of 2,280.00 by 1,402.38 um in a die of 2,340.48 by
1,462.86 um (3,423,795 um2).

Release 4.0 fits the chip's next revision, which gives the block at most
3,300,000 um2 of die at about 1.6:1. The core is whole rows (3.78 um) and
sites (0.48 um) inside the 30.24 um margin, and the largest such die under
that goal is 4,660 sites by 364 rows:

.. code-block:: text

   core = 4,660 x 0.48 um by 364 x 3.78 um = 2,236.80 x 1,375.92 um = 3,077,658 um2
   die  = 2,297.28 x 1,436.40 um = 3,299,813 um2, 1.5993:1
   47% of the core = 1,446,499 um2, of which 575,206 um2 are the ten SRAMs

so the standard cells may take at most 871,293 um2, against 917,805 um2 in
release 3.1. The area was recovered first (section Area budget), and the
outline follows from it.

============================================= ============ ======= ===================
measured                                      cells        flops   area um2
============================================= ============ ======= ===================
first synthesis, P = 2                        44,332       7,149   730,799 cells
first synthesis, P = 4                        63,790       8,445   976,585 cells
synthesis of release 1.0 (commit acc0f1a)     43,642       7,173   not kept
final layout of release 1.0 (fill left out)   53,059       7,173   915,082 cells
synthesis of release 3.1 (commit 0759f25)     43,882       7,193   728,106 cells
final layout of release 3.1 (fill left out)   52,621       7,230   917,805 cells
synthesis of release 4.0                      39,803       6,778   681,953 cells
final layout of release 4.0 (fill left out)   48,448       6,815   865,902 cells
============================================= ============ ======= ===================

The final layout of release 4.0 fills 46.82% of its core. Each zone keeps
its width or height in um, and the FEC region takes the rest. The west zone
is 120 um, the south channel 83.16 um (80 um in whole pairs of rows), the
east column 150 um and the SRAM column 460 um, while the north strip is
241.92 um, 3.78 um less than in release 3.1, because the region's top stays
on a VSS rail. The figures are measured from the final DEF of the release
run of release 4.0 (record 029): its regions and fences, and the
lower-left corners of the SRAMs.

================ ======= ========================= ==========================================
zone             supply  place in um (core x 30.24 content
                         to 2,267.04, y 30.24 to
                         1,406.16)
================ ======= ========================= ==========================================
west zone        VDD     x 30.24 to 150.24         ``rx_`` pins and ``core_clk`` at
                                                   mid-height, aligner, descrambler,
                                                   fan-out, FEC root gate, core reset
                                                   synchronizer fenced at x 55.24 to
                                                   144.96, y 678.20 to 758.20,
                                                   ``bc_tx_`` pins at the top
south channel    VDD     x 150.24 to 1,656.96,     bypass pipeline, always-on ``core_clk``
                         y 30.24 to 113.40         trunk
FEC region       VDD_FEC x 150.24 to 1,656.96,     four lane bands of 262.71 um, lane 0
                         y 113.40 to 1,164.24,     lowest, delay SRAM k at x 1,216.80 and
                         exclusive fence           y 238.14, 498.96, 763.56 and 1,024.38
                                                   (R0, pins south)
north strip      VDD     x 150.24 to 1,656.96,     local queue SRAM at (250.08, 1,269.19)
                         y 1,164.24 to 1,406.16,   and far queue SRAM at (1,137.12,
                         fence up to y 1,381.16    1,269.19), R0, pins south, back channel,
                                                   registers, TAP, power controller
east column      VDD     x 1,656.96 to 1,807.04    clamps in a region at x 1,661.76 to
                                                   1,691.76, y 133.40 to 1,144.24,
                                                   transmit write side and BIST, buses
east SRAM column VDD     x 1,807.04 to 2,267.04,   transmit SRAMs at x 1,847.04, 0 and 1
                         fence up to x 2,242.04    at y 241.92 and 480.06 (MX, pins
                                                   north), 2 and 3 at y 820.26 and
                                                   1,058.40 (R0, pins south), around a gap
                                                   that holds the scrambler, output
                                                   registers and ``tx_`` pins
================ ======= ========================= ==========================================

An SRAM slot is 237 um tall: the macro (136.97 um), a 20 um halo and an 80
um channel in front of its pins. It fits the lane band of 262.71 um and the
north strip of 241.92 um, and the east SRAM column's four slots and gap take
1,148 of its 1,375.92 um. The east SRAM column is 460 um wide for the macro
and its two halos (459.95 um), and ``tx_clk`` and ``bc_rx_`` pins sit on its
east edge. The fences of the north strip and the east SRAM column stop 25 um
short of the core's edge, where the pins' buffers stand. Each lane band
holds its delay SRAM in R0 along the band's top edge, pins facing the band's
rows, the syndrome unit at the band's west end next to its input, its slice
of the solver in the middle, and Chien and Forney, correction and
re-encoder along the rest, with the correction next to the SRAM's read
pins. Lane k leaves the region's east edge near the height of transmit SRAM
k. The 64-bit stream thus enters the region at the west edge, leaves at the
east edge and crosses no SRAM on Metal1 to Metal4, and the vertical buses in
the east column run beside the SRAMs, never over them.

The FEC region is an exclusive fence. No always-on cell is placed in it and
no always-on net is routed through it. Clock and repair buffers on nets
inside it join its group, and buffers on always-on nets are legalized
outside it. The pin channels in front of the SRAMs stay free of unrelated
logic. A project script holds the placed design to these rules after every
stage that adds cells.

Release 3.0 adds these placements for the 156.25 MHz grade:

- Every register that an SRAM data output drives is placed in the pin
  channel at its pin after global placement, with the placement repair's
  buffers on those nets taken off (section Memories). The registers of the
  pins at the core's or a fence's east edge are packed from the east, so
  that each stays within 50 um of its pin.
- The FEC root gate's drive buffer (``fec_root_drive``, an
  ``sg13g2_buf_16``) stands just inside the FEC region beside the gate, and
  the gate's own feed from the ``core_clk`` pin (``core_clk_root``) beside
  the gate (section Clocks, resets and crossings).
- The FEC clock enable flop ``fec_clk_en`` is fixed on the row below the
  root gate, so that its path to the gate stays a few microns long. The
  scan swap and the floorplan check keep it out of the chains.
- The north fence takes the core counters (``u_core_stat``) and both event
  registers (``rx_events``, ``fec_events_*``) beside the back channel,
  registers, TAP and power controller, so that each counter's bits stay
  together at the strip's east end.

Area budget
~~~~~~~~~~~

Release 4.0's core holds at most 1,446,499 um2 of standard cells and SRAMs
(47%), so at most 871,293 um2 of standard cells. Layouts whose inputs differ
in a few cells vary by about 3,000 um2 in repair, so the budget is 868,293
um2, and at least 49,512 um2 (5.4%) of release 3.1's 917,805 um2 had to be
recovered before the outline was fixed. The area was first broken down by
unit and by kind of cell at each layout stage (``make synth-units`` and
``make area-breakdown``, record 027), and each change below names the line
that it reduces. The figures are measured on trial layouts of the same
flow (record 028), in um2 of standard cells.

=========================================== ============ =====================================
change                                      gain (um2)   line of the breakdown, how measured
=========================================== ============ =====================================
solver output registers removed: the        37,397       synthesized cells, scan swap, ties,
search takes lanes 0 to 2 from the slots                 scan enable and clock leaves of 408
and lane 3 from one register (section                    flops; final layouts of trials 28a
Decoding)                                                and 28c
synthesis at the highest effort             13,573       synthesized cells: 9,054 at high
                                                         effort on release 3.1's RTL and
                                                         4,519 more at the highest
top theta cell of the solver kept as one    3,002        synthesized cells: 7 constant flops
bit                                                      and one multiplier, at synthesis
ties of SRAM pins shared, up to eight pins  5,560        tie cells: 840 ties of one SRAM pin
on one SRAM, and held                                    each become 150; final layouts
placement and repair settings that give     none         repair buffers: tried and left out
slack for area, or drop placement's                      (trials 28b and 28e)
buffers
=========================================== ============ =====================================

The gains were measured on different trials and overlap, so they add up to
more than the release's. The release layout holds 865,902 um2 of standard
cells, 51,903 um2 less than release 3.1 and 2,391 um2 below the budget, and fills 46.82% of the core
(45.57% placed). No function, register-port behavior, test feature or spare
group was removed, and no cycle was added to the forward path.

Release 3.0 keeps release 1.0's outline, so the 156.25 MHz grade must fit in
the room that release 2.0 left. The core is 3,197,426 um2 (2,280.00 by
1,402.38 um), and 47% of it is 1,502,790 um2 of standard cells (without
fill, decap and tap cells) and SRAMs. Release 2.0 fills 1,496,277 um2
(46.80%, spares included) and leaves 6,513 um2. Area is recovered before
anything is added. The estimate below was made on release 2.0's final
layout before any trial. A row adds to the room when positive and takes
from it when negative.

======================================== =========== ====================================
item                                     estimate    as built
                                         (um2)
======================================== =========== ====================================
limit, 47% of the core                   1,502,790
ten SRAMs                                575,206
standard cells of release 2.0            921,071
room left by release 2.0                 6,513
read-net buffers taken off               +3,572      taken off at placement
buffers behind the read registers        -1,000      not counted apart
SRAM pin ties shared                     +3,484      tried, gained nothing, not in the
                                                     flow
SRAM clock offset buffers                -377        16 buffers
read enable registers                    -450        not needed, none added
event registers, clock enable            -300        4 + 9 event flops, ``fec_clk_en``
repair for 156.25 MHz                    -3,000      not counted apart
left                                     8,442
swing in repair between layouts          -3,000
left after the swing                     5,442
======================================== =========== ====================================

- Read-net buffers. Release 2.0 has 299 buffers and inverters on the data
  outputs of the ten SRAMs, 3,921 um2, of which 3,572 um2 are on the eight
  SRAMs on ``core_clk`` and ``tx_clk`` (2,377 on the transmit buffer, 1,196
  on the delay buffers). They go when each read register stands at its pin,
  and the layout takes off those that placement's repair puts there (268 in
  the first trial). The wire then runs behind the register, where its path
  has the whole cycle, and about 1,000 um2 of buffers may come back there.
- Ties. The change request counted 1,609 tie cells on the reset pins of
  4,706 registers without reset, about 2.9 pins each, and expected about
  7,400 um2 from sharing them up to the fanout limit of 8. That premise was
  wrong: the router's repair already merges the standard cells' tie cells
  with their neighbours (3,958 of 5,595 removed at placement, 520 left at
  the fanout limit), so release 2.0's 734 ties on 4,711 reset pins serve 6.4
  pins each, and sharing them fully would free no more than 145 cells
  (1,052 um2). What the repair leaves are 840 ties of single SRAM pins: the
  mask pins (``A_BM``, ``B_BM``, ``A_BIST_BM``, ``B_BIST_BM``, 640),
  ``B_DIN`` (160), ``A_DLY`` and ``B_DLY`` (20), and ``B_WEN`` and
  ``A_REN`` (20). A script that grouped pins of one kind on one SRAM within
  15 um removed 480 of them (3,484 um2), but the repair then put a buffer
  behind each shared tie (480 buffers), and the trial placed 1,454,063 um2
  against 1,454,030 um2 without the script. No tie script was in the flow
  of release 3.0, and its tie recovery was the repair's own. Release 4.0
  shares the ties of SRAM pins after placement and holds them, so that no
  repair splits them or buffers behind them again.
- Clock offset. One ``sg13g2_buf_8`` (23.59 um2), sized afterwards, drives
  the clock pins of each of the 16 SRAM ports on ``core_clk`` and
  ``tx_clk``.
- Read enables. The planned register of each transmit SRAM's ``B_MEN`` and
  ``B_REN`` was not needed (section SRAM inputs and the clock offset).
- Event registers and clock enable. ``rx_events`` (4 flops) and the
  decoder's event registers (9 flops) beside the core counters, and
  ``fec_clk_en`` beside the FEC root gate. Synthesis at 6.4 ns gives 43,830
  cells and 7,184 registers with the receive events and the enable (commit
  5bef67b), against 43,809 and 7,178 before them.
- Repair for 156.25 MHz. Outside the SRAM reads, the read enables and the
  lost-block count, 48 endpoints of release 2.0 fall below 0.3 ns at 156.25
  MHz: 30 in the solver result, 6 at the fill word, 5 in the syndromes, 4
  in the receive unit, 2 in the re-encoder and 1 at the solver's locator
  output. The allowance is about 60 um2 for each, for sizing along paths
  that one repair has already passed.
- Swing. Layouts whose inputs differ in a few cells vary by up to about
  3,000 um2 in repair (section Spare cells, Room).

Without the tie sharing and the read enable registers the estimate leaves
5,408 um2, and 2,408 um2 after the swing. Each layout is measured by the
project's utilization report against 1,502,790 um2, and a layout above
1,499,790 um2, the limit less the swing, recovers area before any register
is added. A grade that cannot fit stays a listed miss with its figure, in
the same outline.

=========================================== ============ ========= ==========
layout                                      cells and    of the    room
                                            SRAMs (um2)  core      (um2)
=========================================== ============ ========= ==========
trials, placed                              1,454,030    45.48%    48,760
trials, final                               1,496,240    46.80%    6,550
main line (commit b9e2d3c), placed          1,455,293    45.51%    47,497
main line, after the clock trees            1,488,623    46.56%    14,167
main line, final                            1,494,316    46.73%    8,474
=========================================== ============ ========= ==========

The final layout of the main line holds 919,110 um2 of standard cells in
52,619 cells, 1,961 um2 less than release 2.0 with the spares of release
2.0 included, and stays 5,474 um2 below the limit less the swing. The
offset's gain in hold may also free part of the 1,642 um2 of hold cells on
SRAM input nets, which was not measured apart.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later fix can be made in the
metal layers alone, with every cell where it was. A metal fix cannot add,
remove, resize or move a cell, so the spares must be near the logic that a
fix is likely to touch, on the supply of that logic, and of the kinds that
such a fix needs.

Room
~~~~

Spares count in utilization, which stays at most 47% in the outline of
release 1.0. The core is 2,280.00 by 1,402.38 um, so 47% is 1,502,790 um2
of standard cells and SRAMs. A trial layout of release 2.0's RTL without
spares and reset trees (commit 9391f81, run 19a) holds 1,493,604 um2, or
46.71%, which leaves 9,186 um2. The timing and power repairs vary by up to
about 3,000 um2 between layouts whose inputs differ in a few cells, and the
reset trees below add a few hundred, so the spares are held to about
5,700 um2.

Mix
~~~

Release 1.1's fix maps by hand onto these cells:

========================================== ===================================
part of the fix                            cells
========================================== ===================================
catch and steady flops, cleared by the     2 scan flops with reset, data of
core reset state                           the first from a tie-high
two-flop synchronizer                      2 scan flops with reset
blank flop and its set and clear terms     1 scan flop with reset, 3 NAND2,
                                           1 NOR2, 1 inverter
read enable ``core_ready`` and not blank   1 NAND2, 1 NOR2
antenna repair of the longer new wires     2 antenna diodes
========================================== ===================================

That is 5 flops, 4 NAND2, 2 NOR2, 1 inverter, a tie-high and 2 diodes,
about 400 um2 in all, of which the flops are 318 um2. A metal fix cannot
add an antenna diode, so every group carries one. The FEC domain's logic
is mostly XOR trees, and folding an 8-bit value into a symbol takes 8
two-input XORs, so each FEC group carries two XOR2 and two XNOR2. Three
mixes serve all zones:

============ ============================================================ ===== =======
mix          cells                                                        count um2
============ ============================================================ ===== =======
STATUS       5 flops, 2 NAND2, 2 NOR2, 2 inverters, 1 BUF8, 1 MUX2,        22    473.6
             1 XOR2, 1 AOI21, 1 OAI21, 1 diode, 4 tie-low, 1 tie-high
control      3 flops, 2 NAND2, 2 NOR2, 2 inverters, 1 BUF8, 1 MUX2,        20    346.6
             1 XOR2, 1 AOI21, 1 OAI21, 1 diode, 4 tie-low, 1 tie-high
general      1 flop, 2 NAND2, 2 NOR2, 2 inverters, 1 BUF4, 1 MUX2,         16    188.7
             1 AOI21, 1 OAI21, 1 diode, 3 tie-low, 1 tie-high
FEC          1 flop, 2 NAND2, 2 NOR2, 2 inverters, 1 BUF4, 1 MUX2,         21    254.0
             2 XOR2, 2 XNOR2, 1 AOI21, 1 OAI21, 1 diode, 4 tie-low,
             1 tie-high
============ ============================================================ ===== =======

The flops are ``sg13g2_sdfrbpq_1``, the gates the kit's smallest of each
kind (``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1`` for AOI21 and OAI21), and
the diode ``sg13g2_antennanp``. Each tie cell drives at most 8 inputs, the
fanout limit.

Groups
~~~~~~

The groups are weighted to the units where a metal fix is likeliest. A
control group stands at the middle of the placed cells of the unit that it
serves and takes that unit's clock: one for the power controller on
``core_clk``, and one for the aligner in each of the west zone and the
south channel. The register file's two groups serve its STATUS logic
(``u_regs/status_*``, the three STATUS synchronizers and read data bits 0
to 8), which placement splits either side of the far-end queue SRAM, about
500 um apart. The cells are sorted along the strip and parted at their
widest gap, and a group stands at the middle of each part with five
``bc_clk`` flops, so that a fix of release 1.1's size finds its five flops
beside either side. The other groups stand where they cover the rest of
their zone.

================ ======== ======= ======= ======= ===================================
zone             supply   groups  control cells   where
================ ======== ======= ======= ======= ===================================
FEC region       VDD_FEC  8       0       168     one in each half of each lane band,
                                                  the east ones beside the delay
                                                  SRAM's pin channel
north strip      VDD      5       3       96      STATUS logic (2), power
                                                  controller, and two more
west zone        VDD      2       1       36      aligner, and one more
south channel    VDD      3       1       52      aligner, and two more
east column      VDD      2       0       32      over the column's logic
east SRAM column VDD      3       0       48      below, beside and above the gap
total                     23      5       432     5,906 um2
================ ======== ======= ======= ======= ===================================

In the always-on zones the other sites are found from the placed logic of
their zone: each starts at the cell farthest from the groups placed so far,
its own zone's and earlier zones', and moves to the middle of the cells
nearest it, with the control sites held where they are. Release 3.1 started
them spread along the zone's long side, which in the smaller outline left
the north strip's east end 550 to 552 um from a group in one trial of three.
In the FEC region, a site that falls on a delay SRAM starts at the height of
its pin channel, so that the east groups stand beside the channel. A group's cells stand in rows above its site, 30 um wide (48 um in
the FEC region, so that a group fits in two rows), and the whole footprint,
with 8 um to spare for legalization, must lie in its zone and clear of the
SRAMs, their halos and the pin channels. A site that is not clear moves to
the nearest point of its zone that is. The SRAM column's gap holds the
transmit logic in the pin channels of the two SRAMs beside it, so a group
may stand there. No spare stands in the free pin channels in front of the
outer transmit SRAMs, and no group is centred in any other pin channel,
though legalization may push a cell into a channel where the unit's own
logic stands.

Distance
~~~~~~~~

The FEC region is 1,549.92 by 1,073.52 um, and each lane band 268.38 um
tall. The west groups stand at a quarter of the region's width, 388 um
from its west edge, at the middle of each band, so no cell of the west
half is farther than 388 + 134 = 522 um from one. The delay SRAM, its halo
and its channel fill the east part of each band above the bottom 28 um,
so the east groups stand just west of the channel, about 475 um from the
region's east edge, and the cells at the east end of a band's lowest rows
are about 475 + 77 = 552 um from them. The always-on zones are strips 80 to
245 um wide. In the longest, the west zone and the east column of 1,402 um,
2 groups stand up to about 830 um apart, or about 415 um plus half the
strip's width from any cell. The check allows 550 um on both rails.

At the slow corner a wire of 550 um has 1.14 kOhm and 95 fF with the
flow's wire values, so its own delay is 0.05 ns, and a spare NAND2
driving it takes about 0.5 ns. A spare put into an existing net may need
the way out and back, 1,100 um, which costs 0.2 ns in the wire and about
0.9 ns with the NAND2 driving it, or about 0.3 ns from the group's strong
buffer, against the cycle of 7.27 ns (80 ns for ``bc_clk``).

One class of cells stands farther away: the tie cells at the pins of the
transmit SRAMs, which take the name of the pin they serve and stand along
the east half of each SRAM's pin edge, up to 600 um from a group.

Build rules
~~~~~~~~~~~

The spares are added after global placement, ahead of the reset trees and
the scan stitch, by ``flow/spares.tcl``:

- Each spare is named ``UNIT/spare_gG_KIND_N``. A control group takes the
  name of the unit it serves, and another group that of the unit that most
  named cells around it belong to (``u_regs/spare_g9_flop_0``).
- Every gate input and the antenna diode's pin are tied low through a tie
  cell of the group, and every output is left open.
- Each flop has its data tied low and its reset held high through the
  group's tie cells. Its clock pin is joined to the root of the clock that
  its unit, or most of its 16 nearest registers, use (the port, or below
  the FEC root gate for the FEC groups), so the tree builder balances it
  with the registers around it and a metal fix needs no new clock wiring.
  The scan stitch then takes every spare flop into a chain of its own
  clock and domain.
- FEC spares and their tie cells are named under ``u_fec/``, join the FEC
  fence's group and are marked ``VDD_FEC``, like the domain's own cells, so
  that the domain fix before each legalization keeps them in the fence.
- The gates, tie cells and tie nets are marked ``dont_touch``, so that
  repair and resizing neither use nor remove them. The flops are not,
  because the tree builder must reach their clock pins.

A metal fix must clear ``dont_touch`` on the spares it uses before it
rewires them, since the database refuses to disconnect a pin of such a
cell, and DEF does not keep the mark, so a fix works on the database. A
spare flop that takes the place of a synchronizer's first stage or of the
first flop that catches a reset must leave its chain, by joining the
previous flop's output to the next flop's scan input.

``make check-final`` holds the final layout to this section: the count and
kind of spares by zone and group, the clock of each spare flop against its
unit's or its neighbours', the supply pin of each spare as connected, the
fence, halos and pin channels, the tie-offs and open outputs, and the
distance from every placed cell to the nearest group on its rail.

Reset trees
-----------

The core reset and the FEC reset are each laid as a tree by
``flow/reset_trees.tcl`` after global placement, in place of the buffers
that placement and repair would string on them. Every net of a tree has at
most 8 loads. A branch is built from its loads up: eight neighbours in a
Z-order over their places go to a buffer at their middle, level by level
(``sg13g2_buf_2`` at the loads, ``sg13g2_buf_8`` above).

The core reset leaves its synchronizer and test-mode choice in the west
zone for the always-on ``core_clk`` registers. A trial layout counted 614
loads: 134 in the west zone, 37 in the south channel, 92 in the north
strip and 351 in the east column. The tree has no branch in the FEC region,
whose registers are reset only by the FEC reset of the power sequence.

============== ==========================================================
part           place
============== ==========================================================
root buffer    beside the synchronizer's choice in the west zone fence
west branch    the west zone's loads, driven by the root buffer
north trunk    one buffer at the west zone's top, 20 um above the FEC
               region, driving the north strip's branch
south trunk    buffers at most 400 um apart from the west zone's foot
               along the south channel to the east column, each taking the
               branches whose tops are nearest it
south branch   the south channel's loads, on the trunk
east branch    the east column's loads, at the trunk's east end
============== ==========================================================

The FEC reset leaves the power controller's test-mode choice in the north
strip. A root buffer beside it drives one entry buffer inside the FEC
fence, 12 um below its north edge and clear of the delay SRAMs' halos, and
the entry buffer drives the top of the domain's tree. Every buffer below
the root buffer is an FEC cell on ``VDD_FEC`` inside the fence.

The trees' buffers and nets are marked ``dont_touch``. Left to the flow,
power recovery shrank the trees' buffers, and slew and fanout repair then
strung chains of its own below them, 23 levels deep on the core reset. The
trees' levels, buffer counts, arrival spreads and recovery and removal
slack at each corner are reported by ``make reset-report`` on the final
layout, which fails if a tree holds a buffer that it did not lay or at
another size.

ECO notes
---------

Release 2.1
~~~~~~~~~~~

Release 2.1 mends, in the metal layers alone, what a bc reset does while
``core_clk`` or ``tx_clk`` is stopped (*Link retimer interface*, section
Stopped clocks). In release 2.0 the bc reset returns the bc side of every
handshake with those clocks to its reset state, while the stopped side keeps
its acknowledge, so the bc side can take a stale acknowledge for a finished
transfer. The fix changes four things in ``rtmr_regs``:

- Each configuration transfer sets its request toggle to the inverse of the
  synchronized acknowledge, in place of the inverse of the toggle. The two
  are the same whenever the last transfer has ended, so only the first
  transfer after a bc reset, or after a destination reset that ended a
  transfer early, can differ. After a bc reset the new toggle always
  differs from what the stopped destination holds, and the destination
  captures the held values when its clock runs. After a destination reset
  it can, for about three destination cycles, equal the acknowledge still
  on its way, and then the reload level, which stays up until a capture,
  starts a second transfer two ``bc_clk`` cycles later.
- A start that leaves the toggle as it was, because the acknowledge was
  still on its way, no longer clears the pending request, so the request
  goes out again once that transfer has ended. Without it, a write taken
  before the first transfer after a bc reset was lost when the stopped
  clock ran again between the reset and that transfer: the destination
  took the held defaults on the toggle's fall, and the start that followed
  found the toggle already equal to the new acknowledge.
- The snapshot toggles, the held STATUS copy, its blank flag and the
  synchronizer of the caught core reset are reset only while the bc reset
  and their destination's reset are both asserted. A bc reset alone leaves
  them as the destination last saw them, so it neither starts a capture nor
  makes a finished one look pending, and STATUS keeps the last copy taken.
  At power-up every reset is asserted, so they start from reset as before.
  The gate's inputs come from different clocks, but while ``bc_clk`` is out
  of reset its output stays high, and it rises asynchronously only during a
  bc reset.
- The held STATUS copy is no longer cleared while the core domain is in
  reset as seen, because STATUS shows 0 then anyway and the copy must
  survive the two cycles after a bc reset in which the register file takes
  both domains as in reset.

A fix that aligns each bc-side toggle with the acknowledge on the first
cycle after the bc reset was set aside: a clock that restarts between the
reset and that cycle still sees the toggle fall and starts a capture that
nobody asked for. A fix that brings the bc reset into the destinations needs
a catch flop and a new reset crossing in each of them.

The fix takes nine spares of the two groups nearest to the register file's
handshake logic, both in the north strip on ``VDD``: group 10 (``u_regs``,
at the logic) and group 8 (``u_power_ctrl``, about 50 um south of it). The
spare map ``eco/spare_map.txt`` of tag ``v2.1`` lists every connection by
name.

================================= ========================== ====================================== ==========================
spare                             function                   inputs                                 output to
================================= ========================== ====================================== ==========================
``u_regs/spare_g10_nor2_0``       core start with the toggle ``_00844_`` (start, inverted),         the XOR2 below
                                  equal to the acknowledge   ``_08624_`` (toggle and acknowledge
                                                             differ)
``u_regs/spare_g10_xor2_0``       next core configuration    ``u_regs/cfg_core_toggle``, the NOR2   D of ``cfg_core_toggle``
                                  toggle                     above
``u_regs/spare_g10_nand2_0``      core request kept pending  the first NOR2, on both inputs         B2 of ``_17007_``, the
                                                                                                    AOI22 of ``core_pending``
``u_power_ctrl/spare_g8_nor2_0``  tx start with the toggle   ``net20297`` (start, inverted),        B of ``_17041_``, the XOR2
                                  equal to the acknowledge   ``_08582_`` (toggle and acknowledge    of the tx toggle
                                                             differ)
``u_regs/spare_g10_inv_0``        STATUS copy kept           ``_01526_`` (copy taken)               B2 of the four AOI22 of
                                                                                                    ``status_held``
``u_regs/spare_g10_nor2_1``       core side reset, NOR of    ``net20034`` (bc reset),               the inverter below
                                  both resets                ``core_reset_north_0_3_net`` (core
                                                             reset state)
``u_regs/spare_g10_inv_1``        core side reset, active    the NOR2 above                         reset pins of the eight
                                  low                                                               core-side flops
``u_power_ctrl/spare_g8_nor2_1``  tx side reset, NOR of both ``net20034`` (bc reset), ``net16704``  the inverter below
                                  resets                     (tx reset state)
``u_power_ctrl/spare_g8_inv_0``   tx side reset, active low  the NOR2 above                         reset pin of
                                                                                                    ``snap_tx_toggle``
================================= ========================== ====================================== ==========================

The eight reset pins of the core side are those of ``snap_core_toggle``,
``status_held[0]`` to ``[3]``, ``status_blank`` and both stages of
``u_status_reset_sync``. Seventeen pins of release 2.0's cells move to new
nets: the D pin of ``cfg_core_toggle``, the B pin of ``_17041_``, the B2
pin of ``_17007_`` and the A2 pin of ``_14671_`` (the tx request's OAI21,
moved to the tx NOR2's output), the four B2 pins of ``status_held`` and the
nine reset pins. The cells that the fix bypasses stay placed
with their inputs on their nets: the XNOR2 ``_17053_`` that drove the core
toggle's D pin and the AND2 ``_09907_`` that drove the B2 pins keep
switching with their inputs and drive nothing.

The routed connections of run 21a, timed at the slow corner on the wires
that sign-off extracts, are listed below by kind. Every path through the
new gates is a ``bc_clk`` path of one 80 ns cycle or a reset path, so the
longest wire delay, 30.6 ps, is 0.04% of the cycle. The new core request
gate stands at the toggle logic, about 500 um east of ``_17007_``, because
the acknowledge compare that it needs is there; its 572 um net has a slew
of 1.11 ns, below the library's limit of 2.51 ns.

=============================================== =============== ============ ===========
connection                                      distance (um)   wire delay   slew (ps)
                                                                (ps)
=============================================== =============== ============ ===========
configuration gates, inputs and outputs         4 to 85         0.4 to 5.7   158 to 414
core request kept pending, to ``_17007_``       534             30.6         1,109
STATUS copy kept, to the four AOI22             20 to 41        2.3 to 3.1   200 to 383
core side reset, to its eight flops             26 to 116       5.3 to 12.9  453
tx side reset, to ``snap_tx_toggle``            101             2.6          157
reset states into the two NOR2                  25 to 238       1.6 to 9.5   89 to 371
=============================================== =============== ============ ===========

No flop of the fix is new, so no scan chain changes, and the spare flops of
both groups stay in their chains.

From release 3.0 on the fix is part of ``rtl/rtmr_regs.sv`` and is built as
ordinary logic, so the spare mapping above describes release 2.1's layout
alone. Release 2.1 rebuilds from its tag ``v2.1``, which keeps the patches,
the spare map, the ECO's make rules and its sign-off configuration. The
scripts of both ECO stages stay in ``eco/`` for the next ECO.

Power grid
----------

The grid is sized for the specification's IR-drop limit of 2% at 1.25 times
the power of sustained FEC-on traffic with every codeword at the correction
limit. Static drop is linear in current, so this is 1.6%, or 19.2 mV at
1.2 V, at that power, for each of ``VDD``, ``VDD_FEC`` and ``VSS``. The
design is flat, so the limit is the block's whole share.

The load
~~~~~~~~

Sign-off takes the power of the workload test in mode ``fec`` at the typical
corner, counted from the edge that sends the workload's first data word on
``tx_data`` to the edge that samples its last data word on ``rx_data``. The
bench prints the two edges as ``sustained_from_ns`` and ``sustained_to_ns``.
The window holds 2,893 core cycles at both grades: the 26 data blocks of 120
words less the FEC latency of 225 cycles. Every unit holds a data block
throughout, and the eight streaming SRAMs write and read every cycle.

============ =========== =========== ============ ============ ============
grade        window      power       ``VDD_FEC``  ``VDD``      ``VSS``
============ =========== =========== ============ ============ ============
156.25 MHz   18,519 ns   124.8 mW    68.8 mA      35.2 mA      104.0 mA
137.5 MHz    21,043 ns   109.9 mW    60.5 mA      31.0 mA      91.6 mA
============ =========== =========== ============ ============ ============

The figures are sign-off's on the release 4.1 layout (run 32a, whose layout is trial 31h's), currents
at 1.2 V. The SRAMs draw 41.3 mW of the 124.8, half on each supply: the four
delay SRAMs in the FEC region and the four transmit SRAMs in the east
column.

Up to release 4.0 sign-off averaged power over the whole workload run,
about half of which carries no data, and the grid was judged at 70.3 mW.
Under the window, release 4.0's layout reads 2.03% on ``VDD_FEC`` and 1.68%
on ``VSS`` at 156.25 MHz and 1.79% on ``VDD_FEC`` at 137.5 MHz, so the IR
target was missed in releases 1.0 to 4.0. Release 4.1 redesigns the straps
for the sustained load. Record 030 traces release 4.0's drop, and record
031 the trials.

Layers and taps
~~~~~~~~~~~~~~~

============= ================================================================
layer         use
============= ================================================================
TopMetal2     power only, horizontal: the 14 north taps, one header per rail
              along the north strip, tie straps over the FEC region
TopMetal1     vertical straps of ``VDD_FEC`` and ``VSS`` over the FEC region
              and of ``VDD`` and ``VSS`` elsewhere. ``VDD_FEC`` straps cross
              the north strip to reach the region, and ``VDD`` straps pass
              over the region to the south channel, both without cuts to what
              they pass over
Metal5        horizontal macro grid over each SRAM, joining its Metal4
              ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars to its domain's rail
Metal1        followpins, ``VDD_FEC`` inside the FEC region
============= ================================================================

Current enters only at the taps, TopMetal2 pins of 60 by 20 um on the north
edge: four ``VDD``, four ``VDD_FEC`` within the FEC region's east-west
extent, and six ``VSS`` spread along the edge. Without them the grid would
be a closed network that no current enters, as *Power Planning:
Connectivity, Grid Creation, Checks and Handoff* (section 4, Supply entry)
points out. Below the taps each rail has a TopMetal2 header 20 um tall
across its extent in the north strip, centred 30 um (``VSS``), 55 um
(``VDD_FEC``) and 80 um (``VDD``) below the taps' centre line. A tap reaches
its own header through a TopMetal1 jumper 28 um wide that passes under the
other headers without cuts, and every TopMetal1 strap of the rail starts at
its header. Tie straps of ``VDD_FEC`` and ``VSS`` on TopMetal2, 10 um tall at
the lane-band boundaries, share current between the region's straps. The
two straps of a boundary stand 6 um apart, 3 to 13 um from it, because a
TopMetal2 line wider than 5 um needs 5 um of space where it runs beside
another for more than 50 um (kit rule TM2.bR). The headers, 20 um tall on
a 25 um pitch, keep exactly 5 um. The floorplan draws the tie straps 4 um
apart, as in release 4.3, whose placement is kept: the detailed placer
reads their cuts, and drawing them apart from the start gave a new
layout over the utilization limit (record 037). A step after the timing
ECO stage moves each strap and its cuts 1 um away from the boundary. The
taps stand where the pin table puts them (release 4.0's), and the grid
script stops if a tap's jumper cannot reach its header clear of the other
rails' straps.

Cell supply pins are connected by domain, those inside ``u_fec`` to
``VDD_FEC``. A blanket connection by pin name would short the two supplies
by name, as section 13 of the same guide warns. The forum thread *DRC
Violations on Auto-generated layout using Innovus* shows the opposite
failure, where its first reply traces short markers on VDD to cell supply
pins that were not tied to the global supply net.

Straps
~~~~~~

=================== ============================== ========== =============
zone                straps                         pitch      TopMetal1
                                                              power metal
=================== ============================== ========== =============
FEC region          10 groups: ``VDD_FEC`` 14 um,  150.7 um   24%
(1,506.72 um wide)  ``VSS`` 14 um, ``VDD`` 8 um
                    passing over
east of the region  5 pairs: ``VSS`` 12 um,        112.0 um   21%
(clamps, transmit   ``VDD`` 12 um
SRAMs, east zone)
west zone           1 pair: ``VSS`` 10 um,         --         15%
                    ``VDD`` 8 um
=================== ============================== ========== =============

The groups are spread evenly over the region's whole width, the first 12 um
in from its west edge, so that the east end beside the delay SRAMs is fed
as well as the middle. Release 4.0's layout of a group every 196 um, placed
only while a whole group fitted, left the east 291 um of the region without
a ``VDD_FEC`` strap once the core had narrowed. Within a group ``VSS`` and
``VDD`` follow a third and two thirds of the pitch after ``VDD_FEC``. A strap
that would come within 3 um of another rail's jumper, or cross its own
rail's jumper without lying inside it, moves in 2 um steps to the nearest
place that clears it, keeping 4 um from other straps. Eleven straps move so,
by 2 to 24 um. Straps stand on whole microns from the core's west edge:
off that grid the grid generator drops cut arrays.

As read from the kit's technology LEF (``sg13g2_tech.lef``), the sheet
resistances are 0.135 ohm/sq on Metal1, 0.103 ohm/sq on Metal2 to Metal5,
0.021 ohm/sq on TopMetal1 and 0.0145 ohm/sq on TopMetal2. A cut is 20 ohm on
Via1 to Via4 (0.19 um, spaced 0.22 um in a row and 0.29 um in an array),
4 ohm on TopVia1 (0.42 um, spaced 0.42 um) and 2.2 ohm on TopVia2 (0.9 um,
spaced 1.06 um). Each crossing needs a cut array, because a single Via1 cut
is worth 20 ohm. The arrays follow the bound per axis of section 9.2 of the
guide, floor((span - 2 x enclosure + spacing) / (cut + spacing)), and the
project's supply trace counts every crossing against it.

=================================================== =========================== ==============
crossing                                            array                       resistance
=================================================== =========================== ==============
tap or header to 28 um jumper (TopVia2)             14 x 10 = 140               0.016 ohm
20 um header to 14 um strap (TopVia2)               7 x 10 = 70                 0.031 ohm
20 um header to 12, 10 or 8 um strap (TopVia2)      60, 50 or 40                0.037 to 0.055 ohm
10 um tie strap to 14 um strap (TopVia2)            7 x 5 = 35                  0.063 ohm
14 um strap to followpin (TopVia1, Via4 to Via1)    16, then 34 on each layer   2.60 ohm
12 um strap to followpin                            13, then 29 on each layer   3.07 ohm
8 um strap to followpin                             9, then 19 on each layer    4.65 ohm
14 or 12 um strap to 5 um Metal5 macro strap        96 or 78                    0.042 or 0.051 ohm
(TopVia1)
Metal5 strap to 4.42 um or 2.81 um bar (Via4)       10 x 9 = 90 or 10 x 6 = 60  0.22 or 0.33 ohm
=================================================== =========================== ==============

The followpin is 0.44 um wide, so its cuts stand in one row, and the Metal5
pad under TopVia1 is widened to 0.62 um to enclose a cut. Each macro has
Metal5 straps 5 um wide for each rail, crossing both its ``VDD!`` bars
(y 0 to 47 um) and its ``VDDARRAY!`` bars (y 53 to 137 um).

Estimate
~~~~~~~~

A strap fed at one end carries the current I_s of its share of the zone. It
drops I_s x R over its unloaded length L_u and half of I_s x R over the
loaded length L_l, with R = 0.021 / w ohm per um. The rest goes to the taps,
jumpers and headers, the strap cuts, and the followpins between straps
(j x r x (p/2)^2 / 2 at mid-pitch, with j the current per um of rail over two
rows of 3.78 um).

.. code-block:: text

   VDD_FEC  10 straps, w 14 um, pitch 150.7 um, I_s = 68.8 / 10 = 6.88 mA
            L_u = 200 um (header to region), L_l = 1,051 um
            strap   6.88 x 0.021 / 14 x (200 + 525)            7.48 mV
            entry   17.2 mA a tap, jumper 55 um, header        1.24 mV
            cuts    6.88 mA x 0.031 ohm                        0.21 mV
            rails   0.30 mV followpin, 0.14 mV stack           0.44 mV
            total                                              9.4 mV
   VSS      as VDD_FEC over the region, L_u = 222 um           7.71 mV
            entry   17.3 mA a tap, jumper 30 um, header        1.10 mV
            cuts and rails                                     0.65 mV
            total                                              9.5 mV
   VDD      east of the region, 5 straps of 12 um, 24.8 mA
            in the zone, L_l = 1,310 um from the header
            strap   5.0 x 0.021 / 12 x 1,310 / 2               5.73 mV
            entry   8.8 mA a tap, jumper 80 um, header          0.80 mV
            cuts and rails                                     0.60 mV
            total                                              7.1 mV

The estimate holds the region's current as uniform. Sign-off measured
8.74 mV (0.73%) on ``VDD_FEC``, 9.48 mV (0.79%) on ``VSS`` and 8.18 mV
(0.68%) on ``VDD`` at 156.25 MHz, and 0.64%, 0.70% and 0.60% at 137.5 MHz,
on the release layout. Every current stays below a tenth of the LEF's
average current-density limits (0.49 mA/um on a 14 um ``VDD_FEC`` strap
against 15 mA/um).

Where the drop is spent
~~~~~~~~~~~~~~~~~~~~~~~

``make grid-trace`` solves each rail's network at sign-off's instance
powers, fed at the taps, and splits the drop of the worst cell pin and the
worst SRAM supply pin over layers and cuts. Its solver reads 1.07 to 1.27
times sign-off's drop, so it compares grids and locates the drop but does
not replace sign-off's figure. At 156.25 MHz on the release layout:

=========================== ========= ========= ========= ========= ========= =========
stage, mV                   VDD_FEC   VDD_FEC   VSS cell  VSS       VDD cell  VDD
                            cell      SRAM                SRAM                SRAM
=========================== ========= ========= ========= ========= ========= =========
TopMetal1 straps, jumpers   6.88      7.75      8.44      7.63      5.87      5.82
Metal1 followpins           2.63      0.04      1.00      0.09      1.03      0.36
TopMetal2 taps, headers     0.55      0.53      0.49      0.34      0.61      0.61
TopVia2 cuts                0.71      0.69      0.61      0.59      0.51      0.51
Metal5 macro grids          0.03      0.33      0.09      0.17      0.31      0.41
Via1 to Via4, TopVia1       0.27      0.06      0.29      0.09      0.21      0.06
Metal2 to Metal4            0.05      0.09      0.15      0.24      0.10      0.11
total                       11.16     9.48      11.07     9.15      8.71      7.92
place (um)                  1192, 594 1628, 239 905, 38   1234, 239 2252, 216 2259, 243
=========================== ========= ========= ========= ========= ========= =========

Each rail's worst point is fed from its taps through the 28 um jumper (140
TopVia2 cuts at each end), the rail's header, the header's 70 TopVia2 cuts
into a 14 um strap (60 into a 12 um strap east of the region), the strap
down to the point's row, and 16 TopVia1 and 34 cuts of each of Via4 to Via1
into the followpin, or for an SRAM pin 96 TopVia1 cuts into a 5 um Metal5
strap and 90 or 60 Via4 cuts into the bar. The ``VDD_FEC`` cell lies in
lane 1 west of the delay SRAM, the ``VDD_FEC`` SRAM pin at the east end of
lane 0's delay SRAM, the ``VSS`` cell in the south channel, and the ``VDD``
points at the south-east corner in the transmit SRAM column. The straps
take two thirds to four fifths of every path, and cuts at the crossings
under 1.2 mV.

This sizes and locates the drop. Sign-off's grid and ir checks measure it
on each rail from the taps with the workload's activity, and the project's
supply trace follows each rail from its taps to every cell and macro supply
pin and counts the cuts at every strap crossing.
