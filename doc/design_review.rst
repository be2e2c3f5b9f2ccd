Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row
below is a case that the plan failed, with the change that answers it and
the test or run that covers it. R13 to R17 were found later against the
plan and are answered in *Link retimer datapath* and *Link retimer
interface*. R18 and R19 were found while the design was built and tested.
R20 to R25 were found after the first sign-off: by the project's clock
report, by reading the crossing list, the constraints and the mutant report
against the specification, and by whole-block tests of short resets.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
R1  high     The east zone (450 um) was   Core sized for the final       ``make check-final``
             narrower than an SRAM with   cells, lane bands of 250 um,   (halos, channels, pin sides,
             its halos (459.95 um), and   north strip of 245 um, and the orientation), and the routed
             an SRAM slot (237 um) did    east zone split into a 175 um  layout with no overflow
             not fit the 235 um lane band logic column and an SRAM
             or the 212 um north strip,   column with a mid-height gap
             leaving no room for the      for the transmit logic
             transmit logic and buses
R2  high     Traced from a north tap,     ``VDD_FEC`` straps on          sign-off grid and ir checks
             ``VDD_FEC`` had no path to   TopMetal1 cross the north      on ``VDD_FEC``, and the
             the region, because          strip without cuts, and its    supply trace and cut count
             TopMetal2 ran east-west only taps lie over the region's     (``make supply-trace``)
             and TopMetal1 over the north extent
             strip carried only ``VDD``
             and ``VSS``
R3  high     The write pointer stalled or One write pointer, the FEC     ``+test=modes`` with the
             jumped by about 203 words at path's write position, moving  pointer-step assertion in
             a mode change, so bypass to  every cycle in both modes,     ``rtmr_txbuf``
             FEC lost a block to a false  one lag and one slip window
             slip and FEC to bypass
             changed 7 Gray bits at once
R4  high     A forced switch at block n   The switch is decided on the   ``+test=modes``, forced by
             found block n-2 partly sent  write side, two blocks are     the time-out in video
             while the FEC path still     tagged DROP and sent as fill,
             wrote it and the bypass      so exactly two are lost and
             path needed the same port,   none when both were fill
             so either n-2 left broken
             or n was lost
R5  high     Shifting scan through the    Those flops stay out of the    scan shift simulation of
             power controller's flops     chains, ``test_mode`` routes   every chain, FEC domain on
             toggled the FEC reset, the   the FEC reset, and shift mode  and off (``make scan-shift``)
             clamps and ``fec_pwr_en``,   holds clamp enable and
             cycling the outside switch   ``fec_pwr_en`` by case
                                          analysis
R6  medium   Sizing the core from the     Core sized from (synthesized   utilization of the final
             synthesized area put the     area + 14.5 um2 a flop) x 1.2  layout
             final utilization at 54 to                                  (``make clock-report``)
             56% instead of 47%
R7  medium   A core or tx reset alone put A domain leaving reset reloads ``+test=resets`` with an
             that domain on defaults      the held values, its reset     access in the first cycle
             while the registers read the state is synchronized into     after each reset
             programmed values, and       ``bc_clk``, and ``reg_ack`` is
             writes were acknowledged     held off for its registers
             during the reset
R8  medium   Both transmit-buffer BIST    The two controllers run in     ``+test=mbist`` on the final
             controllers ran on one array turn with the idle port off    netlist (sign-off gatesim)
             at once, and the macro has
             no port conflict handling,
             so good macros failed
R9  medium   A correctable burst across a Error values wait in a delay   ``+test=workload``, whose
             block boundary put 16 error  line of fixed length           case holds a burst across a
             values in a lane queue of                                   boundary
             8 entries
R10 medium   A data header one symbol     The fill header differs from   ``+test=fill`` with headers
             error away from the fill     every legal data header in     three symbols from fill
             header was taken for fill,   each of its four non-sync
             about one block a second at  bytes, and only an exact match
             the workload's error rate    is fill
R11 medium   With only ``u_fec`` gated,   The bypass, transmit-buffer    idle power script with the
             about 1,200 always-on flops  registers, always-on BIST and  fill workload (``make idle-power``)
             kept a fill link at 16 to    configuration registers are
             17% of full load against 15% gated too
R12 low      On an idle link the FEC root A running BIST holds the root  ``+test=mbist`` with the link
             gate stayed closed, so the   gate open                      sending fill
             delay-buffer BIST never
             finished
R13 high     A relock at a new block      Descriptors carry start        ``+test=align`` with a phase
             phase left the transmit side addresses, and the read side   jump
             framed on the old one        realigns at the first new
                                          descriptor, cutting a
                                          self-framed fill block short
R14 high     A stale ``fec_pwr_ok`` let   Wait for ``fec_pwr_ok`` low    ``+test=power`` with a
             the FEC domain start while   before asserting               delayed power-good model
             its supply was still falling ``fec_pwr_en``, and restart
                                          the settle count on a fall
R15 medium   Local replies overflowed the Longest packet 64 words, and a ``+test=backchannel`` at full
             far-end queue on a full back reply starts only with room    rate
             channel                      for itself, its CRC word and
                                          one longest packet, otherwise
                                          it waits
R16 high     Scan shifting could switch   ``test_mode`` freezes the      scan shift simulation and
             off ``VDD_FEC`` through the  power controller's state and   the assertion in
             unscanned power controller,  outputs                        ``+test=power``
             whose inputs toggle in shift
R17 medium   After ``bc_rst_n`` alone the The bc reset state is          ``+test=resets`` with one
             active configuration         synchronized into ``core_clk`` and with two earlier writes
             depended on the number of    and ``tx_clk``, and a reload
             earlier writes               follows its release
R18 high     A BIST request was a toggle  Requests are pulses from a     unit benches of the register
             that reset to 0, so a bc or  flop, taken on their rising    file, TAP, back channel and
             JTAG reset after an odd      edge only                      transmit buffer, each with a
             number of requests started                                  source reset after an odd
             a BIST in mid-traffic                                       number of requests
R19 medium   The verdict missed decoder   The solver also declares       solver unit test with S0
             failures where the register  failure when deg Lambda        changed under 4 errors, and
             length grew without Lambda   differs from the register      the model's self-test
             changing, so a word was      length
             called correctable and left
             miscorrected
R20 medium   The receive unit's always-on Each always-on clock gate is   ``make clock-report``: every
             ``core_clk`` registers       split by zone and 400 um       clock and domain within
             reached 0.434 ns from the    square and placed at its       0.300 ns of its mean arrival
             clock's mean arrival at the  registers before the trunk is  at the slow and fast corners
             slow corner: the placer left laid, the north strip gets a   (0.140 ns at worst in the
             their clock gates in the     trunk tap, clock cells join    whole sign-off of acc0f1a)
             east column, the trunk fed   the unit fence of their loads,
             them from its east end, and  stretched cells are upsized,
             the tree builder kept its    and the FEC root gate's clock
             cells out of the unit fences is delayed to the always-on
             and balanced each side of    side's mean arrival
             the FEC root gate alone
R21 medium   STATUS read the power state  The state and the FEC path     unit test ``status``: STATUS
             through one synchronizer per level cross as one held copy,  read through both power
             bit, so a read during a      renewed only after bc_clk has  sequences with a synchronizer
             power change could return a  acknowledged the last one      model that delays each bit by
             code the sequence never                                     a random extra cycle; it
             holds (6 or 2 between 3 and                                 fails on the old RTL
             4)
R22 low      In ``shift`` the scan ports  Each scan port is timed on the sign-off timing of ``shift``
             of the ``tx_clk`` and        clock of the registers it      at every corner
             ``bc_clk`` chains were timed reaches, found by query, and a
             against ``core_clk``, whose  port that reaches none or two
             tree showed 1.76 ns of hold  clocks stops the read
             where 0.071 ns is real
R23 low      Three mutants survived       Unit benches check those       unit tests ``bypass_path``
             because no test checked the  behaviours cycle by cycle; the and ``fec_clocks``, each
             specified behaviours they    stage-busy mutant is proved to seen to fail on its mutant
             break: no bypass write over  change no signal, since a
             fill, DROP and FEC blocks,   read lasts at least 120 cycles
             and no branch clock over
             fill
R24 high     A core or tx reset shorter   The reload request is a level  unit test ``reload``: 100
             than a bc_clk cycle lost the that the destination's reset   resets of 1 to 8 cycles at
             configuration reload: the    sets and only a captured       random phases, with a
             toggle cleared by the reset  transfer clears                register access in the first
             flipped back before bc_clk                                  cycle after each; it fails
             saw it, so FEC never came                                   on the old RTL
             back with ``fec_request``
             at 1
R25 medium   A bc reset after an odd      Each counter unit takes the bc unit test ``snapshot``: bc
             number of SNAPSHOT writes    reset state through its own    resets of every length and
             flipped the request toggle   synchronizer, starts no        phase, also across a
             back, so the core and tx     capture while it is asserted,  SNAPSHOT handshake, with
             counters were captured again and compares the toggle one    late synchronizer cycles; it
             without a write              cycle behind it                fails on the old RTL
=== ======== ============================ ============================== ===========================

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 that changes what STATUS shows after a
core reset. R26 is the fault that it answers. E1 to E5 were found in the
change request before it was written, by working cases through it against
the interface, the register file's RTL and the ECO method. E6 to E12 were
found afterwards in the stated change and its test plan, before the patch
was committed, by working short resets, handshake timing, late
synchronizer cycles and overlapping resets through the register file.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
R26 high     On release 1.0 a core reset  Two ``bc_clk`` flops that the  unit test ``status_reset``
             of 1 to 60 cycles in state 3 core reset clears catch every  (ECO patch): it fails on
             leaves the old copy in       reset; their output is         release 1.0's RTL (seeds
             ``status_copy``: a read on   synchronized, and the fields   1 to 3) and final netlist
             the fifth ``bc_clk`` edge    show 0 until a copy is taken   with reads on edge 5 of
             after the fall returns state on a rising toggle, the first  states held before the
             3 with ``fec_path`` 1, and   after the reset                fall, and passes on the
             software skips its FEC                                      patched RTL (seeds 1 to 8)
             request                                                     and the ECO's final netlist
E1  high     A one-cycle reset just       The edge count is set by the   ``status_reset`` with late
             before a ``bc_clk`` edge,    drawn crossing (edge 4); the   cycles at every first
             caught late: a read on the   caught reset reaches read data stage, the catch's
             third edge still showed      and ``reg_ack`` only through   synchronizer included, on
             state 3; gating read data    flops; the blank ends only on  RTL and on the ECO's final
             from the raw reset could mix a copy loaded after the reset  netlist; sign-off's
             bits or double ``reg_ack``                                  crossings check
E2  medium   "No state from before the    The rule is stated by time: 0  ``status_reset`` checks each
             reset" forbids the 0 that    or a state held since the      read against the power
             follows a reset in state 0,  fall, with its ``fec_path``    controller's history since
             and a stale 1 cannot be told                                the fall
             from a new one
E3  high     Rerouting moves neighbours   Every net whose pins did not   sign-off of ``rtmr_eco1``:
             and clock trunks, so a       change and whose Metal1 or     ``frozen`` holds every layer
             bound on rerouted nets from  Metal2 wires miss the new      but for the named nets, and
             the patch alone fails        cells is held while the rest   the ``nets_rerouted`` goal
                                          is routed
E4  medium   A setting added to the       The frozen flow, tools files,  ``make signoff`` checks the
             shared synthesis or make     design file and make rules     MD5 sums in
             include changes the rebuilt  stay as they are; the ECO has  ``runs/release-1.0.md5``
             1.0 netlist, and ``record``  its own make include and       before the ECO stage and
             allows 2%, so the ECO would  tools file; release 1.0's      stops on a difference
             start from a drifted layout  sums are committed
E5  medium   The test reset the block in  Resets in every state 0 to 6,  ``status_reset``: rounds
             states 0 to 4 only, never in forced switches in some rounds aimed at each state, state 5
             state 5, where 1.0 also                                     by a time-out during video
             shows a stale code
E6  high     The late-cycle model can     The catch is two flops in a    ``status_reset`` with late
             drop a catch flop that stays chain, whose output stays low  cycles on the catch's
             low for one ``bc_clk`` edge, until the second edge after    synchronizer; a copy whose
             so a correct design failed   the reset ends, so a late      single catch flop is set on
             the test in about 4 of 10    first stage still takes it     every edge fails it
             one-cycle rounds
E7  medium   From edge 4 the check took   From the eleventh edge after   ``status_reset`` fails on a
             0 without limit, so a blank  ``core_rst_n`` rises, 0 must   copy that clears the blank
             that never ends passed       meet the 8-cycle age rule, and when ``core_ready`` rises
                                          rounds with ``fec_request`` at
                                          1 must read another state by
                                          edge 17
E8  medium   One core reset a round and   Rounds with a second reset     ``status_reset``
             no bc reset left the         near the first reload after a
             hardest cases unrun          reset, and bc resets around,
                                          inside and across a core reset
E9  low      The ``core_in_reset``        Stated by the reset state on   ``status_reset`` checks
             sentence did not allow a     the second and third edges     ``core_in_reset`` by that
             late first stage             before ``reg_ack``             rule
E10 low      "About 9 cycles" for the end The bound is stated exactly:   ``status_reset``
             of the blank could not be    from the eleventh edge after
             checked                      ``core_rst_n`` rises
E11 low      The stated condition of the  Any core reset that            ``status_reset`` on release
             1.0 fault (toggle 1 seen)    ``core_in_reset`` does not     1.0
             was too narrow               show, whatever the toggle
E12 low      The crossing list, the plan  Crossing entry and reason for  sign-off's crossings check;
             and the scan notes did not   the catch, the plan's crossing ``make scan-shift`` on the
             describe the catch           table and scan notes updated;  ECO's netlist
                                          its first stages stay out of
                                          the chains
=== ======== ============================ ============================== ===========================

Release 2.0
-----------

Release 2.0 holds the change of release 1.1 in its RTL. R27 records the
fold. R28 to R30 answer the mutants that no test had been shown to catch:
sign-off's survivors 11 and 108, which had been judged by reading, and a
mutant of the new register-file lines that the STATUS core-reset test passes
in CI. Sign-off's draw of release 2.0's RTL holds no mutant of the new
lines, so 15 were made by hand. Every mutant named here is applied to a copy
of the RTL under ``build/mutants`` by ``tests/mutants/mutants.py``, and
``make mutant-check`` repeats each test and run below.

Sign-off's mutant check runs only the bench in ``tb/``, so none of these
unit tests or runs changes its count. It still finds 28 of 30 mutants caught
and 18 of 20 in control logic, with survivors 11, 15, 99 and 108. The unit
test ``fec_clocks`` still catches 15 on release 2.0's RTL, and 99 stays as
R23 gives it.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
R27 high     Release 1.1 held the fix of  The two catch flops, their     unit test ``status_reset``
             R26 as an ECO patch of       synchronizer and the blank     in CI, on the RTL at seed
             release 1.0, so the RTL of   flop are in                    1; ``make signoff`` runs it
             the main line still had the  ``rtl/rtmr_regs.sv``, and the  on release 2.0's final
             fault                        STATUS core-reset test is a    netlist, where it passes
                                          unit test                      (records 019 and 020)
R28 low      Survivor 11                  None in the RTL: the core      unit test ``regs``, which
             (``u_core_cfg.loaded`` stuck receiver loads its data and    reads the flag during a
             at 1) was judged by reading  its flag together, so while    core reset, fails on it;
             the RTL alone                the flag is 0 ``fec_request``  the equivalence checker
                                          is 0 and the power controller  proves ``core_cfg_power``
                                          starts nothing                 equal with and without it
                                                                         from reset on
R29 low      Survivor 108                 None in the RTL: while         lockstep sweep of
             (``u_regs.core_pending``     core_clk runs, the core        ``regs_core_cfg`` beside
             never reset) was judged by   receiver raises its reload     the mutant: no port differs
             reading the RTL alone        level during the bc reset, and in 183,040 bc resets, nor
                                          the level has crossed by the   with core_clk at 50 ns; it
                                          edge on which ``core_ready``   differs at 55 ns, with
                                          rises, so the same transfer    core_clk stopped, and in
                                          starts on the same edge        the equivalence checker,
                                                                         whose clocks are free. No
                                                                         unit test can catch it
R30 low      With the caught reset left   A unit test of the register    unit test ``status_catch``
             out of the read data, a read file aims short core resets at fails on it, on release
             on edge 4 after a core reset every bc_clk phase and checks  1.0's register file and on
             too short for ``core_ready`` every read from the fall on    10 of 15 catch mutants;
             to fall, behind a late                                      ``status_reset`` catches
             synchronizer cycle, showed                                  one more, and 4 stay with
             the old state, and                                          their reasons
             ``status_reset`` passed at
             its CI seed
=== ======== ============================ ============================== ===========================

The runs behind R28 to R30 end with these lines on commit 3cbe9f6, all from
``make mutant-check`` but the three one-phase sweeps. The sweep at 55 ns was
repeated on commit 37b4c0a, whose bench names its cases differently. The
equivalence checker's own verdicts are in ``tools/log_excerpts.rst``.
Survivor 11, unit test ``regs`` and the proof::

   FAIL: core configuration not at reset values in reset (at 157480000)
   PASS: mutant_equiv 11: core_cfg_power with the mutant equals the RTL from reset on

Survivor 108, the sweep at four core_clk phases, then at one phase with
core_clk at 50 ns, at 55 ns and stopped across each bc reset
(``tests/mutants/run_lockstep.sh 108 +phases=1`` with ``+core_period_ns=50``,
``+core_period_ns=55`` or ``+stop_core``)::

   lockstep: 183040 cases, 327112645 comparisons, 0 cases with a difference
   lockstep: 45760 cases, 16376652 comparisons, 0 cases with a difference
   lockstep: 45760 cases, 16131265 comparisons, 4 cases with a difference
   lockstep: case 39 (transfers 0, gap -1, start 78.2 ns, width 0.5 ns, core reset 0, phase 27.50 ns) differs at 429115.0 ns, RTL/copy: cfg_core_toggle 00000001/00000000
   lockstep: 45760 cases, 80961260 comparisons, 10660 cases with a difference

The mutant of R30, unit test ``status_catch``::

   FAIL: STATUS read on edge 4 after core_rst_n fell shows power_state 2, held before the fall (at 39721.0 ns)

Release 2.0 also adds spare cells and designed reset trees. The change was
reviewed by reading
before work began, against the requirements, the plan, the release notes
of 1.0 and 1.1, the flow's floorplan, supply and equivalence settings and
the sign-off command's notes on ECOs and spares (S1 to S5). The plan's
sections Spare cells and Reset trees were then reviewed with the first
layout built from them, by working metal fixes, scan chains and reset
timing through the layout (T1 to T9). The plan and the flow were changed as
the table says before the release was built.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
S1  high     A distance of 150 um from    The count follows from the     ``make check-final``:
             every cell to a group cannot room below 47% and a hand      count, kind, clock,
             be met: the SRAM column's    mapping of release 1.1's fix;  distance on both rails;
             gap has no free row, and     groups weighted to the control the plan's derivation
             about 60 groups of 180 um2   units, allowed in the gap's
             each would leave one flop a  channels; the distance derived
             group                        from the spacing (550 um) and
                                          checked against the slow
                                          corner's wire delay, with the
                                          farther tie cells named
S2  high     FEC cells join ``VDD_FEC``   FEC spares and their tie cells ``make check-floorplan-fault``
             by their ``u_fec/`` name,    are named under ``u_fec/``,    fails on an FEC spare moved
             and the domain fix moves a   join the fence's group and     to ``VDD``; ``spares:supply``
             cell with no driver or no    carry the ``VDD_FEC`` mark,    and ``spares:fence`` pass on
             load out of the fence, so    which the domain fix keeps     the final layout; sign-off's
             tie cells and spares landed                                 lvs and grid
             on ``VDD`` or outside
S3  high     The core reset has no load   The core reset tree serves the ``make reset-report``: each
             in the FEC region; a branch  always-on loads only; the FEC  tree apart at both corners;
             there would bypass the power reset has a tree of its own    sign-off's recovery and
             sequence                     from the power controller,     removal; the bench's power
                                          entering the fence from the    sequences and the four-state
                                          north                          bypass run
S4  medium   A metal fix cannot add an    An antenna diode in every      the antenna check of the
             antenna diode, and release   group, counted in the area     metal-only ECO that follows;
             1.1's ECO needed two                                        not run in release 2.0
S5  medium   The equivalence job holds    Found otherwise by run: with   CI's equivalence of the
             ``scan_en`` at 0, so a spare free registers the checker     placed netlist; the runs
             flop is unread, and unread   passed every unread register,  with an extra unread
             registers were expected to   spare or not. A step of the    register, chained or not,
             be refused                   job now refuses every unread   and with a spare renamed,
                                          register but the spare flops,  which fail (``tools/``
                                          by name                        README)
T1  high     All five north groups were   A control group takes the      ``spares:clocks`` in
             on ``bc_clk``, so a fix in   clock of the unit it serves;   ``make check-final``
             the power controller found   the power controller's is on
             no ``core_clk`` flop nearer  ``core_clk``
             than 416 um
T2  medium   The register file's control  Both register-file groups      spares:status in make
             groups stood at its centre,  stand at the STATUS logic, one check-final fails a STATUS
             619 um from the STATUS logic on each side of the widest gap cell with fewer than five
             at its east end for two of   in its cells (the far-end      bc_clk spare flops within
             the five flops               queue SRAM), each with five    550 um; it failed on the
                                          bc_clk flops                   first layout of release
                                                                         3.1's RTL with the old
                                                                         groups (fifth flop 834.8
                                                                         um) and passes on the
                                                                         release layout
T3  medium   The aligner had one spare    A control group for the        ``spares:count`` (west and
             flop within 550 um in the    aligner in the west zone and   south hold one control group
             west zone and south channel  one in the south channel       each)
T4  medium   Repair rebuilt both reset    The trees' buffers and nets    ``make reset-report`` fails
             trees: the core reset ran    are held from repair           on a buffer the tree did not
             7 to 23 buffers deep, its                                   lay; it found 209 and 308 on
             root buffer shrunk to                                       the rebuilt trees
             buf_2, and the FEC root
             buffer was removed
T5  low      The east FEC groups spilled  A site must hold the group's   ``spares:fence`` checks every
             into the delay SRAMs' pin    whole footprint with 8 um to   spare cell against halos and
             channels, which the check,   spare                          free channels and every
             testing group centres only,                                 group's centre against the
             did not see                                                 channels
T6  low      The distance text named      The text gives the measured    ``spares:distance``
             buffers where the far cells  spacing and the out-and-back
             were tie cells, excused any  wire; only tie cells at the
             cell named after an SRAM     transmit SRAMs' pins are
             pin, and took a fix's wire   excused
             one way only
T7  low      ``dont_touch`` stops a metal The plan says that a metal fix not run in release 2.0; the
             fix from rewiring a spare,   clears it on the spares it     metal-only ECO that follows
             and DEF does not keep it     uses and works on the database
T8  low      A spare flop in the role of  The plan gives the metal step  not run in release 2.0; the
             a reset catch or first       that takes a spare out of its  scan shift of the ECO that
             synchronizer stage would     chain                          uses one
             stay in its chain
T9  low      An FEC group made at most    Two XOR2 and two XNOR2 in each ``spares:count``
             three XORs, and an 8-bit     FEC group
             fold needs eight
=== ======== ============================ ============================== ===========================

Release 2.1
-----------

Release 2.1 is the metal-only ECO of release 2.0 that mends a bc reset
while ``core_clk`` or ``tx_clk`` is stopped (*Link retimer datapath*,
section ECO notes). The change request was reviewed by reading before work
began, against the requirements, release 2.0's interface, register file,
receivers, spare plan and records and the sign-off command's notes on
frozen layouts, equivalence and ECOs (U1 to U5). The fix and its hand
mapping onto the spares were then reviewed by working stopped clocks,
resets at every phase, restarts in mid-transfer, the new reset gating,
scan and test mode and the map's nets through them, with a bench of the
review's own on the patched RTL and on the mapped netlist (V1 to V5). V6
was found by the new unit test. V1 and V4 changed the fix and the map, and
V2, V3, V5 and V6 the interface, before the ECO's release run.

Release 2.0's S4 and T7 are closed by this ECO: its new wires broke no
antenna rule, so no spare diode was needed (the stage's diode path was
tried once on a copy with a violation made by hand), and the stage clears
``dont_touch`` on the nine spares that it uses and on no other cell. T8
stays open: the fix uses no spare flop, so no flop has left a chain, and
only ``make check-final``'s rule for such a flop was tried, on a copy
made by hand.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
U1  high     After one SNAPSHOT since the The fix covers every           unit test bc_stopped at
             last bc reset, with core_clk handshake: the snapshot        both acknowledge values for
             stopped, a bc reset set the  toggles and the STATUS copy    each handshake and clock,
             bc toggle back to 0:         with its blank flag keep their on the RTL and the final
             snapshot_busy rose, a        state through a bc reset       netlists (make eco-unit and
             DATA_BLOCKS read waited for  alone, and the interface       eco-netlist-test at v2.1;
             core_clk and the restart     states what a read of a        on the main line the unit
             took a copy nobody asked     stopped domain's counters does tests and make
             for. With the STATUS toggle                                 bc-stopped-netlist)
             at 0, power_state read 0
             while the controller held
             state 3
U2  medium   Release 2.0 fails only when  bc_stopped sets each           bc_stopped fails on release
             the destination's            acknowledge by counted         2.0's RTL and final netlist
             acknowledge stood at 1, no   transfers, probes the toggles  in all six groups
             write followed and the clock it believes, restarts after    (eco/expect_failure.sh)
             ran again after the bc       the first transfer and keeps
             side's first transfer had    the write and restart rounds
             started; a test keyed to the apart
             number of writes, or
             restarting early, passes on
             2.0
U3  medium   ANDing the bc reset into the The fix stays in bc_clk, and   sign-off crossings of
             reset of a destination's     no bc reset enters a           rtmr_eco2 with its entry
             source synchronizer made     destination. The destinations' and reason; no phase sweep
             source_ready fall            reset states reach nine bc_clk is owed, since no bc reset
             asynchronously into the      flops only through an OR with  enters a destination
             capture enable, so a reset   the bc reset, which stays high
             just before a core_clk edge  while bc_clk is out of reset
             could store a mix of two
             values
U4  medium   make check-final required    check-final holds the used     make check-final: 63 of 63
             every spare input on a tie   spares and moved pins to the   on release 2.0's layout, 74
             cell and every output open,  ECO stage's record, and every  of 74 on release 2.1's with
             so any used spare failed it  other spare to release 2.0's   the record; fault cases
                                          rules                          from
                                                                         scripts/spare_record_fault.tcl
U5  medium   Holding every other wire     The bound counts the           frozen and goals of
             shut new pins in (release    neighbours that cover the used rtmr_eco2 (35 nets
             1.1, DRT-0073); a            spares' pins; the two changed  rerouted, Via4 and above
             nets_rerouted bound from the nets with Metal5 wire are      unchanged); the rebuild's
             patch alone, or a Metal1 to  joined with the upper layers   sums equal run 20a's
             Metal4 aim with the flow's   blocked around them;
             top layer lowered on a       runs/release-2.0.md5 comes
             routed database, failed;     from a clean rebuild
             runs/ held no sums of
             release 2.0
V1  high     core_clk stopped with the    A start that leaves the toggle bc_stopped's early-restart
             acknowledge at 1; a bc       as it was keeps the request    rounds; mutants
             reset; a CONTROL write taken pending, so it goes out again  core_pending_any_start and
             on edge 3; core_clk runs     once that transfer ends        tx_pending_any_start, both
             again at 300 ns: the         (spare_g10_nand2_0, and one    caught
             destination took the held    more moved pin on each side)
             defaults on the toggle's
             fall, and the first transfer
             on edge 5 found the toggle
             equal to the new acknowledge
             and cleared the request.
             CONTROL read 3, the core ran
             on 0
V2  low      core_clk running, bc_rst_n   None in the logic. The         the interface, section
             held low for 4 us while the  interface states that a read   Stopped clocks; no test
             controller moved from state  on the fifth edge can show the
             1 to 3: a STATUS read on     last copy taken before the
             edge 5 returned state 1, the reset, and that the rule holds
             copy kept through the reset, from the sixth
             against the 8-cycle rule
V3  low      core_clk stopped after a     None in the logic. The         the interface, section
             SNAPSHOT was acknowledged,   interface states that such a   Stopped clocks; no test
             then a bc reset; the clock   SNAPSHOT is captured only if
             runs again within 440 ns of  the clock runs from the second
             bc_rst_n falling:            bc_clk edge after bc_rst_n
             u_core_stat still saw the bc rises
             reset and acknowledged
             without a capture, so the
             SNAPSHOT was dropped
V4  medium   The map took the core reset  core_reset_north_0_3_net, a    sign-off electrical of
             state from                   leaf of the same tree with     rtmr_eco2 (run 21a passes)
             core_reset_north_0_10_net,   seven loads, 48 um from the
             which then drove nine loads  spare
             against the fanout limit of
             eight
V5  low      core_clk stopped across a bc The interface states that the  bc_stopped, rounds with a
             reset, and CONTROL written   destination runs on the values write that meets the
             after the reset's own        held when the first transfer   restart
             transfer started: the        started, and that a later
             destination ran on the       write arrives within five
             defaults from the third edge bc_clk cycles after the clock
             after the restart and took   runs
             the write 46 core cycles
             later, not at once as the
             interface first said
V6  low      Found by bc_stopped: a clock None in the logic. The         bc_stopped with its bound
             whose last edge came after   interface states the reload    of 8 bc_clk cycles;
             bc_rst_n fell had taken part within eight bc_clk cycles for +no_reload_allowance shows
             of the reset into its source a clock that stopped after     the 250 rounds per clock
             synchronizer, so after the   bc_rst_n fell
             restart it asked for a
             reload and ran on the old
             values for 37 to 60 edges,
             as release 2.0 also does
=== ======== ============================ ============================== ===========================

Release 3.0
-----------

Release 3.0 adds the 10 Gb/s grade, ``core_clk`` and ``tx_clk`` at 156.25
MHz, beside 137.5 MHz on one layout (*Link retimer datapath*, sections
Clocks, resets and crossings and Timing budgets). The change request was
reviewed by reading before work began, against the requirements, the plan,
release 2.1's specification, interface, RTL and run records, and the SRAM's
timing model at the slow corner (W1 to W4). Slacks at 156.25 MHz were taken
as those recorded at 137.5 MHz moved to the new period: the arrival stays,
the required time loses 0.873 ns of period and regains 0.026 ns of
uncertainty, so each slack falls by 0.847 ns. The review also found the
request's order wrong in principle. It treated the grade as RTL pipelining
within a latency budget, while the latency and area room were nearly spent
and the worst path was the SRAM's own access time, so the request settled
feasibility by placement and clocking in a first trial before any RTL
change.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
W1  high     At 6.4 ns the SRAM reads     Feasibility by placement and   make check-floorplan and
             miss, and no RTL change      clocking before any RTL        check-final (384 read
             helps, since no logic stands change. Every read register    registers at their pins);
             before the capture flop:     stands at its pin with no      the clock report at every
             release 1.0's                logic before it, and the BIST  corner (0.308 to 0.546 ns
             u_txbuf/rd_word[12] (+0.506  port selects of the delay      at slow) and make
             ns) becomes -0.341 ns. Clock buffers and the queues are     clock-report-fault; make
             to out is 5.40 ns derated,   behind the registers. The      place-classes and
             which leaves 0.5 to 0.6 ns   clock script lays each SRAM    cts-classes; sign-off slack
             for wire and skew, while the port's clock about 0.4 ns      of rtmr_g156 and rtmr on
             released read nets over 200  early, held to 0.2 to 0.7 ns   one layout (setup +0.439
             um took about 0.9 ns behind  at slow and to at least 0 at   and +1.286 ns, hold +0.093
             buffers at the pin, and the  every corner. B_MEN and B_REN  ns, commit b9e2d3c)
             delay buffers' BIST put a    met without a register of
             port select before its       their own, so none was added.
             register                     No SRAM path has a multicycle
                                          exception
W2  high     No latency room for added    No forward cycle is added. The unit test latency_check,
             cycles. The plan's bound     plan derives the exact worst   shown failing on FEC_DELAY
             FEC_DELAY + 13 + lag gave    latency from the stages, 240   one larger (241); unit test
             241 at LAG_MAX and the       at LAG_MAX, read level 26 and  latency at both edges of
             window's edge, against its   the late crossing phase, so    the window, both crossing
             239 from the bench's figure, the limit is met with no cycle phases, both modes and both
             and two forward cycles added to spare. rtmr_txbuf sums the  grades, which fails on a
             in the FEC domain pass the   stages at elaboration and      copy with one more register
             locked bench (227 at lag 12) stops above 240                (241)
             yet exceed 240 at the
             window's edge with no slip
             raised
W3  high     The outline has room for     An area budget against         the utilization report at
             about one 64-bit register    1,502,790 um2 in the plan,     placement and on the final
             stage: 47% of the core is    with area recovered before any layout: trials 1,454,030
             1,502,790 um2, and release   register is added: the         um2 placed and 1,496,240
             2.0 fills 1,496,277 um2.     read-net buffers come off, and um2 final; main line
             Repair swings by about 3,000 no read enable register was    1,455,293 um2 placed and
             um2 between layouts, before  needed. The tie recovery that  1,494,316 um2 (46.73%)
             what 6.4 ns adds             the request counted on is the  final; make check-final for
                                          router repair's own (X3), so   the spares
                                          no tie script is in the flow
W4  high     Always-on paths from the     fec_clk_en is a flop fixed     unit test fill_gap on the
             west zone to the north strip beside the root gate and out   RTL in Verilator and four
             fail at 6.4 ns, both round   of the chains, made from       states, and on the
             the FEC fence:               fec_wake and fec_in_valid and  synthesized and final
             u_rx/stat_lost_block into    two levels that the power      netlists (make netsim),
             u_core_stat/count[111]       controller registers, whose    shown failing with one or
             (-0.437 ns) and              clock step lasts a cycle more. two registers added on the
             u_rx/fec_wake into the power The counter events pass        loop; sign-off setup of
             controller (about -0.313     registers beside the core      rtmr_g156 and rtmr
             ns). The FEC clock wake has  counters, fenced with them in
             one spare edge, and a second the north strip
             register on it drops word 0
             of the first data block
             after a fill gap
=== ======== ============================ ============================== ===========================

X1 to X9 were found while the release was built and signed off, in the
plan, the request, the RTL's comments, the tests and the flow.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
X1  low      The comment above            None in the logic. The rule is the plan's derivation
             status_settle in             that the first STATUS load, at (section Clock ratios);
             rtmr_regs.sv called the wait least 58 core cycles after     status_reset at both grades
             of 56 core cycles five       core_rst_n falls, outlasts the on the final netlist (make
             bc_clk cycles, which held    four bc_clk edges that take    netsim), the bench at both
             only at 137.5 MHz. At 156.25 the toggle's fall (320 ns). It grades
             MHz 56 cycles are 4.48       holds at both grades, with 102
             bc_clk cycles                ns and 51 ns to spare, down to
                                          a 5.52 ns period. The comment
                                          now gives the wait of 56
                                          core_clk cycles as 5.09 bc_clk
                                          cycles at 7.2727 ns and 4.48
                                          at 6.4 ns
X2  medium   The plan's latency bound     The plan gives the stage sum   unit test latency, which
             FEC_DELAY + 13 + lag counted FEC_DELAY + 11 + level, one    holds every figure to the
             one cycle too many, and its  more in the late phase, and    stage sum
             239 at the window's edge     bounds the lag at 240 - 18 -
             left out the late crossing   FEC_DELAY, which is LAG_MAX
             phase, so the plan allowed a
             lag of 25 and claimed five
             cycles of margin where there
             is none
X3  medium   The request's tie premise    No tie script in the flow. The the trial with and without
             (1,609 ties on reset pins at plan's area budget counts the  the script, by the
             2.9 pins each, about 7,400   tie recovery as the repair's   utilization report at
             um2 to gain) was wrong: the                                 placement
             router's repair already
             merges tie cells with their
             neighbours (3,958 removed at
             placement). Sharing the 840
             ties of single SRAM pins by
             script removed 480 of them,
             but the repair put a buffer
             behind each (480 buffers),
             and the trial placed
             1,454,063 um2 against
             1,454,030 um2 without it
X4  medium   The first elaboration check  The check's branch also        latency_check, which lints
             of the latency stopped       instantiates a module that no  with -Wno-fatal as the unit
             nothing in Verilator, which  file defines                   builds do; sign-off's
             takes an elaboration $error  (rtmr_latency_above_240); the  design and bench checks
             as a warning under the       synthesized netlist is byte    fail with FEC_DELAY one
             bench's and unit tests'      for byte that without the      larger
             -Wno-fatal: the bench ran    check
             with FEC_DELAY one larger
             and failed only on PARAMS
X5  medium   The BIST unit tests could    Each test flips one word just  mbist and fec_bist, each
             not see a compare of         before the last March element  shown failing on its fault,
             unregistered pin data: mbist of each port, which reads on   and passing on the RTL
             passed with DOUT_REGISTERED  every cycle, so only the read  before and after the
             at 1 in the shared           register of that cycle holds   selects moved
             controller by default, and   the bad word
             fec_bist with an
             unregistered port A in the
             delay buffer
X6  medium   No test that instantiates    fill_gap checks no gated edge  fill_gap, shown failing on
             rtmr checked the FEC-on      while fec_pwr_en is low,       each of the three faults
             sequence's clock: a clock    exactly 4 gated edges with the
             step whose count is not      FEC reset asserted, and the
             cleared stretched the        clamps released exactly 4
             release step to 63 cycles,   cycles after the reset
             and a clock step of 4 cycles
             under the new enable or an
             enable that runs the clock
             before the supply is up
             passed every unit test
X7  low      Release 2.1's FEC clock      fec_clk_en* is among the scan  make check-floorplan and
             enable stayed out of the     swap's exclusions and the      check-final,
             scan chains only because it  floorplan check's              scan_exclusions
             was a flop of u_power_ctrl,
             so the enable beside the
             root gate would have been
             swapped and chained
X8  medium   Sign-off's crossings check   The entry and its reason are   sign-off's crossings check
             failed at both grades on     in signoff/rtmr_common.toml,   of rtmr_g156 and rtmr, 25
             release 3.0's first sign-off ahead of the entry for reset   of 25 in run 24a (commit
             run: the core and tx reset   states read in another domain  744c9da)
             states that gate the bc
             reset at nine bc_clk flops
             (u_regs.snap_core_toggle,
             status_held, status_blank
             and more) were reported as
             first stages that feed more
             than one flop, because their
             crossing entry stayed in
             rtmr_eco2.toml at v2.1 when
             the fix moved into the RTL
X9  low      make cts-classes on a fresh  CTS_DB is set above the rule   make cts-classes on a clean
             build folder failed before                                  build folder
             it timed anything: its
             prerequisite $(CTS_DB) was
             set further down the
             Makefile, so the rule did
             not build the tree database
             that it reads
=== ======== ============================ ============================== ===========================

A reviewer who had no part in the RTL and clock changes of release 3.0 read
them against the plan, with the latency unit test and the clock scripts,
and worked the latency through its stages with the crossing delays of the
routed layout. Y1 is fixed in the RTL and Y3 in the unit test after release 3.0.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
Y1  high     At LATENCY 20, read level 26 Fixed in the RTL after release The latency unit test
             and a tx_clk edge that falls 3.0. The slip window's top     compares unrounded
             inside the crossing delay    edge is capped at a read level distances with a crossing
             after the core_clk edge that of 25, and the elaboration     delay of 0.49 ns modelled,
             moves the write pointer      check counts the crossing at   at each window edge and
             (0.35 to 0.49 ns on the      its bound, so the stage sum    both phases, and fails on
             layout), the first           must stay below 240. Also a    3.0's RTL at 240.03 cycles.
             synchronizer flop still      fault of releases 1.0 to 3.0   The release run of the fix
             misses the new pointer, so                                  covers it on the layout
             the launch comes a full
             tx_clk cycle later, up to
             240.05 to 240.08 cycles,
             above the limit. The plan's
             late phase counted the
             crossing as one cycle
             exactly
Y2  low      The plan's latency text and  The plan derives the latency   read again in the plan
             its FEC-off sequence did not stage by stage and gives the   (section Clocks, resets and
             match the RTL as built       sequence's steps in cycles at  latency and Sequence timing)
                                          both grades
Y3  low      The unit test power_ctrl     The unit test checks that the  power_ctrl in make unit; it
             does not check that the FEC  clock stops exactly 3 cycles   fails when it expects
             clock stops 3 cycles before  before the clamps              release 2.1's 4 cycles
             the clamps in the FEC-off
             sequence
=== ======== ============================ ============================== ===========================

Release 4.0
-----------

Release 4.0 recovers standard-cell area so that the block fits a die of at
most 3,300,000 um2 at the same 47% utilization. The change request was
reviewed by reading, before it was filed, against the requirements, the
plan and release 3.1's records, and was changed as Z1 to Z4 state.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
Z1  high     Only ``rtmr``'s limits were  Both limits files carry one    ``signoff lock`` on the
             to take the new die goal.    goal, ``die_area_um2`` at      copied limits; SIGNOFF PASS
             ``rtmr_g156`` kept its       most 3,300,000 with no         of ``rtmr_g156`` and
             minimum of 3,370,000, so no  minimum                        ``rtmr`` on the release
             layout could pass both                                      layout (run 29a)
             grades
Z2  medium   The budget of 871,370 um2    The core is 4,660 sites by     the area breakdown and the
             left out the 3,000 um2 that  364 rows, 2,236.80 by          trials against the budget
             repair swings and the grid   1,375.92 um, and the budget    (records 027 and 028); the
             of rows and sites: 1.6 x 364 868,293 um2, so at least       release layout holds
             rows is 3,301,192 um2 of     49,512 um2 were recovered      865,902 um2 (run 29a)
             die, and 871,293 um2 plus    first
             the swing reads 47.10%
Z3  medium   A maximum die and an outline The utilization check holds    ``make check-final`` reads
             that follows the area        the final layout to 46.5% to   46.82% on the release
             conflict on a shortfall, and 47.0%, and the placed design   layout;
             with too much recovered a    to at most 47.0%, so the       ``make check-final-fault``
             3.3 mm2 die reads 46.24%     outline is neither padded nor  widens the core by 24 um and
             and passes a check of at     overfilled                     fails on utilization alone
             most 47% only                                               (46.33%)
Z4  medium   The floorplan placed every   A pin and tap table for the    ``make views`` compares the
             pin at release 1.0's         new outline, written by        abstract with the table;
             absolute place, and the      ``scripts/pin_table.py`` from  ``make pin-table-check`` in
             views check compared the     release 1.0's in its order on  CI; the floorplan check's
             abstract with release 1.0's, each edge, from which the      pin sides
             so the east pins fell 42.5   floorplan places and against
             to 43.2 um outside the new   which the views check
             die                          compares
=== ======== ============================ ============================== ===========================

A reviewer who had no part in them read the RTL and flow changes of
release 4.0 against the plan and the interface: the solver's output
registers, the top theta cell, the shared ties, the held spare flops and
read registers, the outline, the pin table and its generator, the
utilization band and the STATUS test at both grades. The reviewer worked
the solver cycle by cycle from a start at cycle s (hand-overs at s+17,
s+34 and s+51, finish at s+68, ``done`` at s+69) and found that the search
takes the same values as before, that the next start cannot come before
s+120 from ``in_count`` and ``in_first``, and that the top theta cell only
ever holds 0x00 or 0x01. On a trial layout every shared tie stood in its
domain and drove only that domain's pins. Two faults were found, both in
how the new outline is documented.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
Z5  low      The integration notes, the   The integration notes give     read again in the notes
             plan's zone table and the    release 4.0's pins, taps and   (section Pins and
             README still gave release    die, the plan its zones and    Supplies), the plan
             1.0's outline, pins and      the README its outline         (section Floorplan) and
             taps, such as ``rx_valid``                                  the README's targets
             at y 642.18 where the new
             table has 630.42
Z6  low      The table keeps release      The notes state that the taps  ``pin_table.py --check``
             1.0's order among the        keep release 1.0's order among holds each order; the notes
             signal pins and among the    themselves and are placed      (section Supplies) name the
             taps, but not between them:  apart from the signal pins,    three taps
             three taps now stand on the  which lie on Metal2 below
             other side of a signal pin   them, and name the three
             (the second ``VSS`` tap and
             ``scan_in[7]``)
=== ======== ============================ ============================== ===========================

The reviewer left unchecked the setup at 6.4 ns of the slot flops that now
drive three lanes' Chien loads directly (sign-off's timing of the release
layout covers it), antennas on the held tie nets (sign-off's antenna check
covers them), and whether the highest synthesis effort changes the
four-state netlist runs (``make netsim`` on the release layout covers it).

Release 4.1
-----------

Release 4.1 windows sign-off's power, and the IR check with it, to
sustained traffic and mends the grid where a rail misses. The change
request was reviewed by reading, before it was filed, against the
requirements, the plan, release 4.0's records, sign-off configuration,
bench, case files, idle-power script and SRAM Liberty, and was split as P1
to P5 state. P2 and P4 belong to the power recovery after this release.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
P1  high     Sign-off averaged power over Both limits files window power ``signoff run --only
             the whole workload run, of   from the bench's FIGURE        power,ir`` on release
             which about half carries no  ``sustained_from_ns`` (first   4.0's layout at both
             data, and judged the IR drop data word out on ``tx_data``)  grades: 2.03% on
             at that power, well below    to ``sustained_to_ns`` (last   ``VDD_FEC`` and 1.68% on
             the sustained load, since    data word in on ``rx_data``),  ``VSS`` at 6.4 ns (run
             release 1.0                  at least 2,800 core cycles.    30a); the grid trials
                                          The grid is redesigned for the (record 031); the release
                                          load                           run, SIGNOFF PASS at both
                                                                         grades (run 32a)
P2  high     The utilization check holds  The check holds die and core   the power recovery's
             the final layout to 46.5% to equal to release 4.0's and at  ``make check-final`` and
             47.0%, so a power recovery   most 47.0%, and its fault case ``make check-final-fault``;
             that removes about 10,000    fails on the outline           not in release 4.1, whose
             um2 fails it in the chip's                                  layout holds release 4.0's
             fixed outline                                               cells and passes the band
P3  high     The measurement was left     The locked ``[power]`` names   ``signoff validate`` of
             open: the project's files    the workload with its          both configurations and
             could add a power window, a  plusargs and the window keys,  ``signoff lock`` (pass);
             typical corner with another  ``fill.hex`` is locked with    the project's
             Liberty or extraction, or a  the workload's case files, and configuration files hold
             macro Liberty, and the       the project's files add no     no ``[power]``,
             unlocked design file could   ``[power]``, ``[[corner]]`` or ``[[corner]]`` or macro
             point the workload at other  macro ``lib``                  ``lib``, and the bench's
             case files                                                  plusargs name no case
                                                                         folder; record 030 quotes
                                                                         the Liberty files of
                                                                         sign-off's power log
P4  medium   The SRAMs' share is fixed by The recovery's budget is       the power recovery's
             the traffic, so a 10% cut    written against standard-cell  breakdown and budget;
             needs about 17% of           power under traffic, 137.5 MHz release 4.1's breakdown
             standard-cell power, and a   binding, and every trial is    (``make power-breakdown``,
             saving that scales with the  measured with sign-off's power records 030 and 032) gives
             clock shrinks at 137.5 MHz   at both grades                 the standard-cell power
P5  medium   A power goal locked before   No power goal is locked in     the lock carries no goal
             the breakdown could not be   release 4.1; its breakdown     on ``power_mw``; records
             mended                       comes first                    030 and 032
=== ======== ============================ ============================== ===========================

A reviewer who had no part in them read the bench, grid and flow changes
of release 4.1 against the plan and the records, parsed the trial layout's
DEF and compared the grid trace pin by pin with sign-off's voltages. The
bench change is the only one in the bench, and the two figures mark the
edge that sends the first data word and the edge that samples the last. If
no data block is matched the figures are not printed, the bench fails, and
sign-off stops on the missing figure. Every strap keeps 3.02 to 4.8 um from
another rail's jumper, the five straps under their own rail's jumper lie
inside it, the closest straps are 14 um apart, no ``VDD`` cut lies in the
FEC region, and the split of the drop is exact on the network it solves,
ground rail included. The grid costs 8% of global routing's capacity on
Metal2 and Metal4 and 15% on TopMetal1; use rose from 22.6% to 24.0% and
timing did not suffer.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
W1  high     The power breakdown stopped  Negative totals down to -1 nW  ``make power-breakdown``
             on the new layout's tables:  are taken as the tables' own;  and its fault cases on
             the antenna diode on the     the fault copy's -1 mW still   trial 31h's tables; the
             ``tx_clk`` input draws -53   fails                          release run's ``make
             pW by its Liberty tables, so                                signoff`` (run 32a)
             ``make signoff`` would have
             ended in a failure
W2  medium   The grid trace reads 1.07 to The trace is stated as an      record 031 gives both on
             1.27 times sign-off's drop   estimate that compares grids   the routed trial; the plan
             and puts the worst           and locates the drop; every    and the tools notes state
             ``VDD_FEC`` pin mid-region   figure judged against the      the ratio
             where sign-off finds it at   limit is sign-off's
             the east edge; its split is
             exact only on its own
             network
W3  low      ``sustained_to_ns`` adds 119 None: the error is 0.0004% of  record 032
             periods of 7.2727 ns to word the window and the bench is
             0's edge, but the simulator  locked again
             runs the clock at 7.272 ns,
             so the figure is 83 ps late
W4  low      The comment that straps on   The comment states only what   read in ``flow/pdn.tcl``
             whole microns keep their     was seen: a trial off that
             cuts was not shown: release  grid lost 406 cut arrays
             4.0's east straps were not
             on whole microns
W5  low      A strap could move up to 120 Each strap's move is reported, the floorplan log of the
             um from its plan, unseen;    and more than 30 um stops the  release run
             the largest move leaves 173  grid (the largest is 24 um)
             um between two ``VDD_FEC``
             straps
W6  low      The region's last            None in release 4.1, whose     open in the README
             ``VDD_FEC`` strap stands 125 worst drop is 0.79%
             um from its east edge (12 at
             the west), east of the
             region the last ``VSS`` and
             ``VDD`` straps stand 120 and
             64 um from the core's edge,
             where the worst ``VDD`` and
             ``VSS`` pins lie, and nine
             ``VSS`` straps have no cuts
             to the core's top rail
W7  low      The grid trace could read an Each rail's folder and each    ``make grid-trace`` in the
             earlier run's solution if    solution are cleared first,    release run
             the circuit simulator wrote  and a row listed twice stops
             none, and an instance listed the probe
             twice was counted twice
W8  low      926 um of clock wire on 6    None: sign-off's clock and     the release run's
             nets lost its non-default    electrical checks judge the    ``clocks`` and
             rule (17 um in release 4.0), wires                          ``electrical`` (run 32a);
             890 um of it on a ``tx_clk``                                open in the README
             branch's TopMetal1 run over
             the transmit SRAM column
W9  low      ``scripts/pin_table.py``     Its comment says so; a new     read in the script
             places taps for release      outline must lay out straps
             4.0's straps, which are no   and taps together again
             longer drawn
W10 low      The README's targets table   Added                          read in the README and the
             had no line for ``make                                      supply trace's heading
             grid-trace``, and the supply
             trace's heading left out the
             jumpers' and 8 um straps'
             arrays
=== ======== ============================ ============================== ===========================

Release 4.2
-----------

Release 4.2 repairs seven faults of release 4.1's RTL and adds a
``tx_clk`` watch and its return crossing to the transmit buffer. The
repairs were reviewed against the interface, the plan and the RTL by a
reviewer who had no part in them, with a failing case worked through or
simulated for each finding.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
R1  high     The ``tx_clk`` watch toggled ``tx_beat`` toggles on every   ``tx_stop``: a run at each
             at every ``tx_clk`` edge, so second ``tx_clk`` edge, so a   grade with the edges
             ``core_clk`` sampled it at   running clock shows a move     together, 5 ps of jitter
             twice its rate. With the     within 2 core cycles           and 2,000 blocks in each
             edges together and 5 ps of                                  mode; it counted 1 and 2
             jitter, 16 samples without                                  slips before the fix and
             a move came about every                                     none after
             2^16 cycles, raising a
             stall and a slip that cut a
             data block while
             ``tx_clk`` ran
R2  low      The interface said every     The interface says that a      the review's simulation of
             stop longer than the window  second stop near a multiple    about 360 such pairs of
             slips once, but a second     of 256 cycles within the watch stops; no data word was
             stop near a multiple of 256  window gives no slip and no    wrong
             cycles that follows an       count, and that the read side
             earlier one within the       is still sending fill
             watch's window gives no slip
=== ======== ============================ ============================== ===========================

The review found sound the descriptor drop at a slip, the output fill
after a restart, the guard after a tx reset, the merge's length-word fetch
and its bounded wait, port B's start after a tx reset, the counter units'
shared reset and the read clear, and the hunt on a clean fill line. It did
not check a core reset that begins and ends inside a stop of ``tx_clk``
with ``tx_clk`` restarting less than about 19 core cycles after it, the
glitch-free release of the shared reset, or the timing tables in the
documents, which rest on the unit tests.

Release 4.3
-----------

Release 4.3 changes the receive hunt to follow two candidates at once. The
change was reviewed twice against the plan's section Receive alignment and
lock and the RTL by reviewers who had no part in it. Each compared a
word-level model of the plan's paragraph with the RTL over thousands of
arrangements of a true and a false sync field and worked the failing cases
below through in simulation. The second review ran on the design as changed
after the first.

=== ======== ============================ ============================== ===========================
id  severity failing case                 fix                            test or run
=== ======== ============================ ============================== ===========================
H1  medium   A data word that carries the None in the design, since the  the reviews' simulation; no
             sync field at the same bits  lock rule cannot tell the two  unit test
             in every block locks the     apart. The plan states the
             hunt on it when the hunt     limit.
             starts between word 0 and
             that word (15 of 30 starts
             with the field in word 60),
             and the lock holds
H2  low      A second offset in the word  The lowest and the highest     ``tb_rx``: 12 rounds of a
             that started a candidate,    offset of a word start         false match in the true
             and any sighting in a kept   candidates, and a kept         field's word
             candidate's expected word,   candidate takes only its own
             were not followed, so lock   offset
             came a block late
H3  low      A candidate's second         First and second sightings     ``tb_rx``: 4 rounds of a
             sighting waited a block      are compared at each           false match seen once just
             while the aligner served     candidate's own offset. The    ahead of the true third
             another candidate            aligner serves the lock alone  sighting
H4  low      Two false matches that move  None. The plan states the      the reviews' simulation
             one word a block hold both   bound of two places
             places, and lock never comes
H5  medium   No round put a candidate in  Rounds of a false match one    ``tb_rx``: 8 rounds of a
             the word after a lock, so    or two words after the true    false match in data word 1
             word 1 was never checked.    field. Their first run found
             A mutant that moved the      the aligner moving at the
             aligner under the hold       lock itself to a candidate due
             passed                       two words later, which the
                                          RTL now forbids
H6  low      The hunt's comment said a    Reworded                       reading
             false match never keeps a
             new candidate from starting
H7  low      A candidate with two         None in the design, since a    ``tb_rx``: 4 rounds of a
             sightings whose third finds  second shifter and register    false match seen twice just
             the aligner at another       cost about as much area as the ahead and 4 rounds of two
             offset locks a block late,   hunt. The plan states the      sightings in one word, both
             against the lock rule (96    case as the one exception      expecting block 3
             arrangements of the second
             review's sweep)
H8  low      Two mutants passed           Rounds that kill them, and a   ``tb_rx``: the rounds of H3,
             ``tb_rx``: a one-sighting    third mutant found while       4 rounds with both places
             candidate holding the        writing them (a lock without   held when the true field is
             aligner, and a place freed   the ready flag)                first seen, and 4 rounds of
             in a word that could not                                    a one-word slip of the line
             take that word's sighting
H9  low      A false field in a parity    None. The plan states both     the second review's
             word inside word 0's window                                 simulation
             at a lower offset locks
             every hunt, and a loss by
             four missing fields
             restarts the hunt just after
             word 0, so on a line that
             keeps its phase a fixed
             false word is always taken
=== ======== ============================ ============================== ===========================

The reviews found the RTL and the plan's paragraph in agreement on every
arrangement they ran (9,862 of two candidates at phase distances 0 to 3, 118
and 119 with same, lower and higher offsets, 5,055 of three candidates,
4,600 with ``rx_valid`` gaps), every word of every block passed on right,
and every clean line locked at the third sighting. They did not check a
false field that changes from block to block while a candidate holds it.
