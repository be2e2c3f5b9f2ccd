Release 3.0: first layouts at 156.25 MHz
========================================

Release 3.0 builds one layout for two grades: ``core_clk`` and ``tx_clk``
at 6.4 ns (``signoff/rtmr_g156.toml``) and at 7.2727 ns
(``signoff/rtmr.toml``). The constraints take the period from
``LINK_PERIOD``, and the flow is built at 6.4 ns. The design review's rows
W1 to W4 set the order: feasibility by placement and clocking first, RTL
changes after, and no forward cycle added.

The flow now runs from synthesis to GDS in two to four minutes on eight
threads, so each step below is a whole layout, judged at placement, after
the tree and by sign-off's ``parasitics``, ``slack``, ``electrical`` and
``clocks`` groups on the routed layout at both grades. The runs used fixed
copies of the RTL, since the RTL changed in the tree meanwhile.

First trial (run 23a)
---------------------

The trial took release 2.1's RTL with only the delay buffers' BIST select
moved behind the read registers (35e078c), since a select ahead of a read
register is one of the faults that W1 names. ``flow/sram_read_registers.tcl``
places every register that an SRAM data output drives in the pin channel at
its pin, takes off the buffers that placement's timing repair had put on
those nets (268 of them), and stops the run where an output reaches logic.
It stopped on both BIST selects, 128 pins of the delay SRAMs and 64 of the
back-channel queues, until the queues' select moved too (1e4d468)::

   Logic ahead of a read register: u_fec/u_lane0/u_delay/u_ram/u_macro/A_DOUT[3] drives u_fec/_15639_/B2
   [ERROR FLW-0960] 192 SRAM data outputs reach logic ahead of their registers.

Placed timing at the slow corner, ideal clocks with the 0.4 ns SRAM clock
offset modelled on the macros' clock pins (``make place-classes``), worst
slack by class::

   SRAM read            320 endpoints      0.635  u_fec/u_bist/dout_q[2] from u_lane0 B_DOUT[2]
   SRAM input           720 endpoints      0.138  u_txbuf/u_ram2 B_MEN from u_txbuf/desc_read[0]
   I/O                  158 endpoints      1.452
   solver iteration    2753 endpoints      0.511
   syndrome and Chien  3208 endpoints      0.302
   counters and status  721 endpoints      0.033
   power control         47 endpoints     -0.736  u_power_ctrl/fec_pass from switch_count[0]

Without the offset the SRAM read class read +0.006 ns. After the tree and
the repair behind it (``make cts-classes``, estimated wires) every class
met, the worst +0.007 ns (``u_core_stat/count[63]`` from
``u_fec/stat_uncorrectable[0]``). On the first routed layout sign-off's
slack passed in all four modes and three corners at 6.4 ns (setup +0.383 ns,
hold +0.079 ns), and at 7.2727 ns as well; ``electrical`` failed two clock
nets over the fanout limit (12 and 9), where the offset script had hung its
buffers, so candidates now need room under the limit.

Tie cells
---------

W3 asks for the tie cells on reset pins to be shared before area is spent.
The router's repair already does it: at placement it removed 3,958 of the
5,595 ties that the tie repair had made, leaving 520 at the fanout limit of
8. What it leaves are 840 ties of single SRAM pins (mask bits and port B's
unused data). A script that grouped those within 15 um removed 480 ties
(3,484 um2), but the repair then put a buffer behind each shared tie::

   [INFO RSZ-9910] Removed 3958 tie cells whose loads a neighbour serves.
   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 480, moved 0, removed 0 buffers behind them.

and the placed area was 1,454,063 um2 against 1,454,030 um2 without the
script, so the script was dropped.

Clocks
------

The second layout failed ``port_skew`` for ``core_clk`` at 0.895 ns (limit
0.5 ns): the whole FEC tree came 1.1 ns after the always-on registers. The
FEC root gate, a clock-gate cell with a single drive strength, drove the
FEC tree's first cell at the middle of the region through 188 fF::

   2    0.188    1.184    0.863    8.030 ^ u_fec_root_gate/u_cell/GCLK (sg13g2_slgcp_1)

The gate now drives a buf_16 just inside the region (``flow/clock_drive.tcl``),
and takes its clock from the pin through a buffer of its own, so that the
balance rounds delay the west zone's tree without the FEC side and then the
FEC side alone. The next layout still failed at 0.811 ns: the offset script
had fed one delay SRAM's clock buffer from the root gate's own output, 1.7
mm away. A clock gate's or a port's net is no candidate since, and the
script searches the SRAM pin's whole gated tree for a buffer's net within
400 um, or 1,500 um for a drive of 8 or more, whose arrival brings the pins
nearest the target, then sizes its buffer. Run 23c met every timing group
at 6.4 ns (setup +0.428 ns, hold +0.034 ns, clocks 56 of 56).

RTL of W4 and the counters
--------------------------

With the wake-loop and status-path change of W4 (6b0218a, 5bef67b) the
layout of run 23d met every timing group at 6.4 ns (setup +0.392 ns, hold
+0.075 ns), and the sixteen SRAM ports came 0.26 to 0.42 ns ahead of their
read registers. Its placed timing did not meet the 5% of the period that
the order of work asks for, because the counters spread along the whole
north strip and down to the south channel::

   counters and status   723 endpoints  -1.942  u_core_stat/count[79] from rx_events[2]
   other                5297 endpoints  -1.096  u_rx/block_void from u_rx/aligned[8]

The core counters and the receive events' register are now fenced in the
north strip, and the decoder's events, which arrive from the clamps at the
region's east edge, pass a register of their own there (b8e348d). Placed
timing then met 5% in every class, the worst -0.001 ns (a transmit SRAM's
``B_MEN``).

Before and after
----------------

========================= ============== =============== ============== ==============
figure at 6.4 ns          run 23a        run 23b         run 23c        run 23d
========================= ============== =============== ============== ==============
RTL                       35e078c        35e078c         1e4d468        5bef67b
placed worst (ns)         -0.736         --              --             -1.942
sign-off setup (ns)       not routed     +0.383          +0.428         +0.392
sign-off hold (ns)        not routed     +0.079          +0.034         +0.075
core_clk port skew (ns)   --             passed          passed         passed
checks failing            --             electrical      none           none
final area (um2)          --             1,493,092       1,493,072      1,492,927
========================= ============== =============== ============== ==============

Not checked in these runs: the other sign-off groups (they ran in the
release run, record 024), hold and setup at 7.2727 ns beyond the first
layout, and the project's scripts.
