Release 4.0 under sustained traffic
===================================

Up to release 4.0, sign-off averaged power over the whole workload run:
reset, lock on fill, the FEC-on sequence with its four lead and two trailing
fill blocks, the drain and the counter reads. The IR check was judged at that
power. The specification's load is sustained FEC-on traffic with every
codeword at the correction limit, so release 4.1 windows both to the
workload's data: from the edge that sends its first data word on ``tx_data``
to the edge that samples its last data word on ``rx_data``. The bench prints
the two edges as ``sustained_from_ns`` and ``sustained_to_ns``.

Run 30a is ``signoff run --only power,ir`` of ``rtmr_g156`` and ``rtmr``, each
on its own output folder, at commit 4daf31b on a copy of run 29a's build
folder, that is on release 4.0's final layout. The bench run at each grade
(``signoff run --only lock,design,bench``) gives these windows:

========== ================= ================= ============ =============
grade      from              to                length       core cycles
========== ================= ================= ============ =============
6.4 ns     9,899.97 ns       28,419.20 ns      18,519.2 ns  2,893.6
7.2727 ns  11,248.80 ns      32,291.40 ns      21,042.6 ns  2,893.4
========== ================= ================= ============ =============

Each window starts 225 cycles after the first data word enters, the FEC
latency, and holds the 26 data blocks of 120 words less that latency. Both
meet the goal of at least 2,800 core cycles. Sign-off's power log reads the
kit's typical standard-cell Liberty (``sg13g2_stdcell_typ_1p20V_25C``) and a
run-time copy of the SRAM's typical Liberty (library
``RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C``), with the typical corner's
extracted parasitics.

Power
-----

============================ =============== =============== =============== ===============
figure, mW                   6.4 ns, whole   6.4 ns, window  7.2727 ns,      7.2727 ns,
                             run (29a)       (30a)           whole run (29a) window (30a)
============================ =============== =============== =============== ===============
total                        70.30           125.53          62.55           110.55
internal                     50.14           94.95           44.66           83.63
switching                    20.15           30.57           17.88           26.92
leakage                      0.012           0.012           0.012           0.012
clock                        11.16           15.55           9.90            13.71
sequential                   31.71           47.00           28.16           41.42
combinational                13.96           21.64           12.39           19.04
SRAMs                        13.47           41.34           12.10           36.38
VDD_FEC (u_fec)              45.16           83.61           40.17           73.58
VDD                          25.14           41.92           22.38           36.97
============================ =============== =============== =============== ===============

The window carries 1.79 and 1.77 times the whole run's power. The SRAMs
grow most, three times, since the eight streaming SRAMs write and read every
cycle with data and idle in fill; they are a third of the window's power,
half of it on each rail. Each rail's current at 1.2 V in the window is 69.7
mA on ``VDD_FEC``, 34.9 mA on ``VDD`` and 104.6 mA on ``VSS`` at 6.4 ns (61.3,
30.8 and 92.1 mA at 7.2727 ns). Run 29a's whole-run figures are from its
sign-off reports.

``make power-breakdown`` on run 30a's instance tables, with release 4.0's
final netlist, gives the split by kind and by unit. At 6.4 ns:

======================== ========= ======== ================================ =========
kind                     cells     mW       unit                             mW
======================== ========= ======== ================================ =========
registers                6,778     46.80    u_fec/u_lane0 to u_lane3, each   17.8-18.3
SRAMs                    10        41.34    u_txbuf (four SRAMs)             26.26
combinational logic      31,072    16.16    u_rx                             10.81
clock buffers            1,456     15.26    u_fec/u_kes                      9.68
repair buffers           5,576     4.44     u_tx                             2.25
port buffers             238       0.51     u_fec, own cells                 1.39
hold cells               672       0.46     u_power_ctrl                     0.71
clock gates              75        0.29     other units                      2.17
spares                   432       0.20     unattributed                     0.22
scan buffers             1,030     0.05
all others               123,558   0.03
total                    170,647   125.53   total                            125.53
======================== ========= ======== ================================ =========

Cells whose names carry no unit (the synthesized logic and the repair and
clock buffers) are given the unit whose registers and SRAMs their outputs
reach. Of their 36.84 mW, 36.62 find a unit that way and 0.22 mW (26 clock
buffers that drive nothing or span two units, and scan-enable buffers) stay
unattributed. The by-kind table is from names and masters alone. The full
tables of both grades are the target's output, ``build/power_breakdown.txt``.

IR drop
-------

================ ============== ============== ============== ==============
rail             6.4 ns, whole  6.4 ns, window 7.2727 ns,     7.2727 ns,
                 run (29a)      (30a)          whole (29a)    window (30a)
================ ============== ============== ============== ==============
VDD              0.78%          1.40%          0.69%          1.24%
VDD_FEC          1.12%          **2.03%**      0.99%          **1.79%**
VSS              0.93%          **1.68%**      0.83%          1.48%
================ ============== ============== ============== ==============

::

   drop/VDD 1.4035 % (at most 1.6), 16.8 mV at output5900 (2266.05, 208.067)
   drop/VDD_FEC 2.0301 % (at most 1.6), 24.4 mV at u_fec/u_lane1/u_reencode/read_q[15]$_DFF_P_ (1633.97, 472.991)
   drop/VSS 1.68 % (at most 1.6), 20.2 mV at u_fec/fec_reset_0_123 (1636.62, 211.374)

``VDD_FEC`` misses the specification's 1.6% at both grades and ``VSS`` at
6.4 ns. The grid of every release up to 4.0 was sized and judged at a power
well below the sustained load, so this is a miss of the IR target in those
releases. Only release 4.0 was measured with the window; releases 1.0 to
3.1 have the same grid design in a larger core and were not measured again.

Where the drop is spent
-----------------------

``make grid-trace`` (run 30b) solves each rail of release 4.0's layout at
run 30a's instance powers at 6.4 ns, fed at the taps, and splits the drop of
its worst cell pin and worst SRAM supply pin over layers and cuts. Its
solver reads 1.07 to 1.18 times sign-off's drop (2.39% against 2.03% on
``VDD_FEC``), so it is used to compare grids, never for the figure itself.

=========================== ========= ========= ========= ========= ========= =========
stage, mV                   VDD_FEC   VDD_FEC   VSS cell  VSS       VDD cell  VDD
                            cell      SRAM                SRAM                SRAM
=========================== ========= ========= ========= ========= ========= =========
TopMetal1 straps, jumpers   14.17     15.14     14.54     14.43     12.19     12.03
Metal1 followpins           10.42     0.20      6.11      0.38      2.60      1.44
TopMetal2 taps, headers     1.66      1.71      0.62      0.62      0.77      0.76
TopVia2 cuts                1.17      1.18      0.85      0.85      0.92      0.92
Metal5 macro grids          0.16      1.40      0.34      0.99      0.36      0.66
Via1 to Via4, TopVia1       1.04      0.12      1.01      0.28      0.81      0.30
Metal2 to Metal4            0.10      0.16      0.48      0.46      0.24      0.24
total                       28.72     19.91     23.94     18.01     17.94     16.39
=========================== ========= ========= ========= ========= ========= =========

The worst ``VDD_FEC`` cell lies at x 1634 um, in lane 1 at the region's east
edge. The region's last ``VDD_FEC`` strap stood at x 1356 to 1366 um: the
grid script placed groups of three straps every 196 um only while a whole
group fitted, and in release 4.0's core, 43 um narrower than release 3.1's,
the eighth group no longer did. The east 291 um of the region, with the
delay SRAMs' east halves and lane logic, were fed along 0.44 um followpins
for up to 272 um, which is the 10.4 mV on Metal1. The worst ``VSS`` cell is
in the same place for the same reason. The rest is the TopMetal1 straps,
fed from the north taps only and 10 um wide every 196 um (5.1% of the
region's width for ``VDD_FEC``), carrying each its share of the region over
200 um of north strip and down the region. The worst ``VDD`` pins are at the
south-east corner, beside and in the transmit buffer's SRAM column, whose
four SRAMs draw 20.7 mW in the window on three 8 um straps.

The supply trace on the same layout (``make supply-trace``) found every
crossing at its expected array: TopVia2 arrays of 40 and 50 cuts from the
headers to the 8 and 10 um straps and 140 at each 28 um jumper, 11 TopVia1
and 24 cuts on each of Via4 to Via1 from a 10 um strap to a followpin (9
and 19 from an 8 um strap), and 66, 90 and 60 cuts on the SRAMs' Metal5
grids. The cuts at the crossings take under 1.3 mV on every path above, so
the grid is short of strap metal and strap positions, not of cuts.

Not run: the windowed IR of releases 1.0 to 3.1, and sign-off's other checks
on this copy of the layout, which run 29a had passed.
