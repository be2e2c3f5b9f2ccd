Clock trunk and tree settings
=============================

The first trees were built on the placed design of commit c3ec6b8 in a
scratch session, with the slow and fast corners loaded and wires estimated
from the placement. Each tree was judged by the builder's own report
(latency and skew at the slow corner) and by the timer's spread of arrivals
at the registers, derates included.

With the stock settings (cluster size 8, buffer distance 150 um) the tree of
``core_clk`` reached the east zone along the north edge of the FEC region,
not through the south channel, and its top levels went from the pin up to the
north strip and back down the west zone::

   clkbuf_1_0_0_core_clk sg13g2_inv_8 (138,1118)
     clkbuf_2_0_0_core_clk sg13g2_inv_16 (402,1224)
       clkbuf_3_1_0_core_clk sg13g2_inv_16 (564,1224)
         clkbuf_4_1_0_core_clk sg13g2_inv_8 (934,1243)
   [INFO CTS-0901]  Latency 2185.4 - 2743.2 ps, skew 557.8 ps

The trunk is therefore laid by hand before the tree: 13 buffers
(``sg13g2_buf_16``, at most 300 um apart) from the pin down the west zone,
along the south channel and up the east column to the middle of the east
zone's loads, with a tap for the 332 registers of the south channel. The
buffers are kept with ``set_dont_touch``, and the tree builder then counts
the time behind them and balances the rest against it.

======================================== ============== ======== ========== ========
core_clk tree                            latency (ps)   skew     spread,    depth
                                                        (ps)     timer (ps)
======================================== ============== ======== ========== ========
stock, distance 150 um, no trunk         2185 to 2743   558      804        16 to 33
trunk, no skew bound                     1515 to 2071   557      736        9 to 15
trunk, distance 150 um, skew 0.2 ns      2965 to 3096   131      434        21 to 39
trunk, distance 250 um, skew 0.2 ns      2998 to 3130   132      439        23 to 41
trunk, skew 0.2 ns (kept)                1832 to 2041   209      403        12 to 16
same, in the flow with corner buffers    2150 to 2318   169      392        15 to 21
======================================== ============== ======== ========== ========

Without a bound the builder spends skew on timing, which would put the port
registers far from the mean arrival. A buffer distance made the tree twice as
deep for no gain in skew, because the trunk already carries the clock across
the die, so the flow sets none. The bound is the router's own option and
stands in the tools' make include.

Not checked here: the trees of ``tx_clk``, ``bc_clk`` and ``tck`` were left
to the builder (skews of 137, 111 and 3 ps).
