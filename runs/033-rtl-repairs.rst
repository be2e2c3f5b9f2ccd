Release 4.2: RTL repairs and their trial layouts
=================================================

Release 4.2 repairs seven faults of release 4.1's RTL, each found at the
ports of ``rtmr``, and widens two tests. Each repair came with a unit test
that fails on the RTL before it and passes after; the failure lines are in
the commit messages. The layout flow is release 4.1's, unchanged.

================================== ================================= ==================================
fault                              cause                             repair
================================== ================================= ==================================
a stop of ``tx_clk`` alone sent    four descriptors behind a 3-bit   more than one waiting descriptor
blocks a buffer lap late or        pointer, pushed with no check     counts as a slip and drops them;
misframed                          for room, and a read side that    the write side takes ``tx_clk`` as
                                   kept them at a slip               stalled after 16 core cycles and
                                                                     the read side slips once on it;
                                                                     stale words after the restart
                                                                     leave as fill
the pointer-step assertion fired   it bounded the synchronized step  it checks one Gray bit a
on legal wander and on a stop      at one a ``tx_clk`` edge          ``core_clk`` edge at the source
a far-end packet went before an    the next reply's length word was  the length word is fetched on
older closed reply at the end of   fetched only while no reply was   port A, and the merge waits while
a reply                            sent                              it is on the way
a tx reset in port B's BIST run    port A's done, synchronized anew  port B takes it as found for
started port B again               after the reset, was taken as a   three cycles after a tx reset
                                   start
``snapshot_busy`` read 1 after a   the counter unit reset its        the acknowledge and snapshot clear
short core or tx reset             acknowledge with its own domain   only with the bc reset too
a counter read at the start of a   the snapshot cleared              the snapshot is kept, reads show 0
core or tx reset was acknowledged  asynchronously while the read     from the caught reset, and the
in reset                           took it                           hold-off waits for the catch
a second phase change in the       VERIFY took another offset only   any other sighting starts a new
first sighted block delayed lock   at the candidate's boundary       candidate
================================== ================================= ==================================

The reload and snapshot tests now draw late synchronizer cycles on every
synchronizer in both simulators, the transmit buffer's write pointer,
descriptor pointer and state synchronizers included (40,948 to 46,100 late
cycles on the write pointer in a reload run). Before the assertion's repair
all 16 runs with the widened scopes stopped on it.

Trial layouts
-------------

Each trial is ``make final THREADS=8`` on a clean clone, with sign-off's
timing, crossing or whole run on it. The figures are sign-off's at 6.4 ns.
Trial 33e's run was stopped before its figures were written, so only its
verdicts were kept (``slack`` passed, 84 of 84 items).

====== ========= ==================================== ========== ========== ============
trial  commit    RTL and run                          setup (ns) hold (ns)  utilization
====== ========= ==================================== ========== ========== ============
33a    73c52d4   BIST, merge, hunt, descriptor queue, +0.521     +0.070     47.25%
                 assertion; timing only
33b    719c34a   all but the stall fill words; whole  +0.665     +0.057     46.98%
                 sign-off fails crossings
33c    1abfd84   33b with the gate enable mended;     +0.243     +0.068     46.83%
                 crossings pass
33d    0ff2a9d   the stall fill words; whole sign-off +0.291     +0.074     46.95%
                 of ``rtmr_g156`` passes
33e    89be83e   the watch at half rate; stopped      met        met        47.01%
                 after the 6.4 ns timing groups
33f    4e00b3a   33e with the flow's ``scan_en``      --         --         46.79%
                 check dropped; layout only
====== ========= ==================================== ========== ========== ============

Trial 33b's whole sign-off at 6.4 ns failed two checks. ``record`` compared
with release 4.1's figures, as expected before ``--record``. ``crossings``
found the bc reset state reaching the snapshot clock gates of
``u_core_stat`` and ``u_tx_stat``::

   fail reset/u_bc_rst.stage2: u_bc_rst.stage2 reaches u_core_stat.u_snapshot_gate.u_cell.GATE, which is no flip-flop

The snapshot's shared reset had been put into the gate's enable, where it
reached the latch with no synchronizer. The enable is now the capture
alone, since the flops clear without a clock, and trial 33c passed
``crossings`` (27 of 27). Trial 33b's mutant draw kept release 4.1's four
survivors (11, 15, 99 and 111).

A sweep of ``tx_clk`` stops on 719c34a (seeds 1 to 5, both periods, three
phases, 18 lengths from 5 to 1,025 cycles) found a second slip after stops
of 64, 100 and 128 cycles, a block 245 core cycles late after a 20-cycle
stop, and a monitor fault of the testbench at a tx reset. Commit 0ff2a9d
mends the first two in the read side and the third in the testbench, and
the test runs every period at three phases and sweeps 100 and 300-cycle
stops over every word of a block. Its layout (33d, the same DEF as the
first release attempt) gave SIGNOFF PASS for ``rtmr_g156``. The review of
the repairs then found the ``tx_clk`` watch raising a stall with the clock
running (design review R1), and commit 89be83e halves the watch's rate.

Layout 33e came out at 47.01% of the core, 275 um2 over the floorplan
check's 47.0%. Its repair had put 62 buffers on ``scan_en`` nets, against
12 in 33d and 110 in 33a, whose flow read -0.41 ns on the path from the
``scan_en`` input to port B's BIST read registers. The flow leaves
``scan_en`` free for the shift paths' hold repair, and so timed its paths
into the ``tx_clk``, ``bc_clk`` and ``tck`` registers as ``core_clk``
crossings of one period from a quarter-period input delay. Sign-off never
sees those paths, since every functional mode holds ``scan_en`` low and
shift times it at 40 ns. Commit 4e00b3a drops that setup check in the flow
alone, and the same RTL's layout (33f) uses 46.79%, with 1,547 repair
buffers against 1,854 in 33e.

Not run or not met
------------------

After a stop of ``tx_clk`` alone of 7 to 17 cycles, the stall may not be
raised before the restart, and then the words read on the first two edges
after it leave as data at the old level, up to 242 core cycles after their
block's word 0, and the block then ends in fill words. A second stop that
begins within about 36 ``tx_clk`` cycles of an earlier stop, or within 15
of a slip or a tx reset, is caught only by the level and the descriptor
count, and near a multiple of 256 cycles gives no slip (design review R2).
The interface states both. No test times a counter read's hold-off from
the fourth edge after a reset, and the figures of the watch's window (13
cycles to raise a stall, about 36 to clear it) are worked out from the
logic, not measured. Trial 33f's timing was judged only by the release run
(record 034).
