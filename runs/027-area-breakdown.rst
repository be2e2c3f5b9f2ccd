Release 4.0: where the standard-cell area goes
===============================================

Release 4.0 must fit a die of at most 3,300,000 um2 at the same 47%
utilization, so the block must hold about 5.4% less standard-cell area than
release 3.1. Before any change, the area of release 3.1's sign-off layout
(run 25e, commit 0759f25) was broken down by unit at synthesis and by kind
of cell at each saved layout stage.

Commands
--------

The unit table comes from a second synthesis that keeps every module, on
commit eecfa93, whose RTL and constraints are release 3.1's and whose
synthesis runs at high effort::

   make synth-units THREADS=3 FLOW_DIR=build/flowU

The stage table reads the saved databases of the release run's layout
(``1_synth`` to ``6_final``) and pairs each cell with the synthesized
netlist by name::

   make area-breakdown FLOW_DIR=<release 3.1 build>/flow

``scripts/area_stages.tcl`` writes each stage's cells, and
``scripts/area_breakdown.py`` sorts them into kinds. A cell of the
synthesized netlist counts at its synthesized size, and its resizing or
scan swap counts apart. Every other cell is sorted by the name that its
step gives it, and the script stops on a cell of no known kind.

Synthesized area by unit
------------------------

The unit synthesis shares no logic across units, so it comes out a few
thousand um2 larger than the flat netlist.

======================== ======= ====== ========== ======
unit                     cells   flops  area um2   share
======================== ======= ====== ========== ======
u_fec/u_kes (solver)     12,687  1,375  178,018    24.5%
u_fec/u_lane*/u_chien    11,052  1,100  164,048    22.6%
u_fec/u_lane*/u_reencode 3,176   720    67,702     9.3%
u_fec/u_lane*/u_syndrome 3,214   512    58,727     8.1%
u_rx                     2,817   600    50,147     6.9%
u_bc                     2,789   552    47,407     6.5%
u_txbuf                  1,756   541    37,860     5.2%
u_regs                   1,351   324    25,401     3.5%
u_fec/u_lane*            462     448    22,056     3.0%
all others               3,581   1,025  74,331     10.2%
total                    42,885  7,197  725,697    100%
======================== ======= ====== ========== ======

The flops take 352,000 um2 of the 728,226 um2 at synthesis, and the scan
swap adds 14.5 um2 to each. The solver is the largest unit, and 544 of its
1,375 flops were output registers that held each lane's locator and
evaluator for one cycle, until the Chien search took them at ``done``.

Area by kind and stage
----------------------

Release 3.1, run 25e, in um2 (``make area-breakdown``):

============================= ========= ========= ========= ========== ======== =======
kind                          synthesis floorplan placement clock tree global   final
                                                                       route
============================= ========= ========= ========= ========== ======== =======
synthesized cells             728,226   722,949   706,631   705,602    705,602  705,602
scan swap                     0         101,899   101,924   101,946    101,949  101,949
resizing of synthesized cells 0         -406      644       405        408      408
repair buffers                0         6,015     39,267    39,949     43,649   43,845
hold cells                    0         479       0         5,964      7,495    7,504
clock buffers                 0         0         0         23,638     23,638   23,638
clock gates (copies)          0         0         0         1,295      1,295    1,295
scan buffers                  0         0         10,064    11,456     10,868   10,865
reset trees                   0         0         2,883     2,883      2,883    2,883
port buffers                  0         0         1,738     1,764      1,825    1,825
fence buffers                 0         0         0         232        232      508
tie cells                     29        40,606    11,532    11,511     11,511   11,511
spares                        0         0         5,906     5,906      5,906    5,906
diodes                        0         0         0         0          0        65
total                         728,255   871,542   880,590   912,551    917,263  917,805
============================= ========= ========= ========= ========== ======== =======

Layout adds 189,550 um2 (26%). The synthesized cells lose 22,624 um2 on
the way, the synthesis buffers that the floorplan removes and the logic
that repair rebuilds.

- **Scan swap**, 101,949 um2, is 14.5 um2 on each of 7,019 flops. It
  falls only with the flop count.
- **Repair buffers**, 43,845 um2: timing-driven placement's buffers and
  inverters (22,000 um2 of ``rebuffer`` cells), the fanout buffers that the
  library's fanout limit of 8 calls for (10,600 um2), and slew buffers.
- **Clock buffers**, 23,638 um2, of which 8,400 um2 are leaf drivers. The
  trees are clustered by 8, the library's fanout limit.
- **Tie cells**, 11,511 um2 in 1,691 cells. The repair joins the ties of
  standard cells up to the fanout limit, but 840 ties hold a single SRAM
  pin each (the mask, data and delay pins that the design ties off).
- **Scan buffers**, 10,865 um2: the ``scan_en`` tree of 1,024 buffers, one
  to each 8 flops of a chain, with the scan port buffers and output gates.
- **Hold cells**, 7,504 um2, spread over flop inputs (about 120), SRAM data
  inputs (about 50) and buffers.

What was done about each line, and what it gained, is in record 028.
