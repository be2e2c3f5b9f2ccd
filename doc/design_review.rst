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
