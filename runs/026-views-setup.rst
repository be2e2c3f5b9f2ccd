Views' setup against sign-off's on release 3.1
==============================================

In the release run of 3.1 (run 25e) each timing model's own run printed a
worst setup at the slow corner of +0.235 ns at 6.4 ns and +1.081 ns at
7.2727 ns, where sign-off gave +0.217 and +1.064 ns on the same layout and
the same path, ``u_rx/offset[5]`` to ``u_rx/aligned[0]``. Release 3.0's
model runs had equalled sign-off's. This record traces the difference on
run 25e's layout, copied with its sign-off reports into a build folder of
its own. No flow change came of it.

The models are written one corner to a session, each reading only its
corner's libraries and SPEF (``views_slow.log``, ``views_typ.log`` and
``views_fast.log``), and the read-back check holds each faster corner's
clock-to-output below the slow one's (1.043, 0.622 and 0.385 ns from
``tx_clk`` to ``tx_data[0]`` at 6.4 ns). The fast model therefore does not
take the slow corner's delays. ``flow/views_sdc.tcl`` loads all three
corners in one session, but it writes constraints only, and its port
budgets are meant to count over every corner.

Cause
-----

The models' constraints are ``constraints/rtmr.sdc`` without its
``set_driving_cell`` line, so that the model does not count the clock
port's driver into every arc. The worst path's launch clock leaves the
``core_clk`` port through the delay buffer into the main tree, and its
capture clock through the trunk to the south, so the port is their only
common point and clock reconvergence gives nothing in either run. The
driver's delay and its slew at the port therefore reach the two clocks
unequally. From sign-off's ``setup.rpt`` and the model's run, timed again
with ``report_checks -format full_clock_expanded``::

   sign-off  0.0738  0.0738 ^ core_clk (in)
   model     0.0000  0.0000 ^ core_clk (in)
   sign-off  0.1833  0.2571 ^ core_clk_delay16284/X (sg13g2_buf_4)
   model     0.1217  0.1217 ^ core_clk_delay16284/X (sg13g2_buf_4)
   sign-off  0.0690  6.4690 ^ core_clk (in)
   model     0.0000  6.4000 ^ core_clk (in)
   sign-off  0.1362  6.6052 ^ core_clk_trunk16190/X (sg13g2_buf_16)
   model     0.0871  6.4871 ^ core_clk_trunk16190/X (sg13g2_buf_16)

================================= =========== =========== ============
term                              sign-off    model run   slack change
================================= =========== =========== ============
driver at the port, launch (late) 73.8 ps     0           +73.8 ps
driver at the port, capture       69.0 ps     0           -69.0 ps
(early)
first launch buffer, slew 0.108   183.3 ps    121.7 ps    +61.6 ps
or 0 ns at its input
first capture buffer              136.2 ps    87.1 ps     -49.1 ps
rest of both clock paths                                  +0.1 ps
data path, clock to D             5.2649 ns   5.2651 ns   -0.2 ps
uncertainty, reconvergence,       0.192, 0,   the same    0
setup time                        0.5288 ns
total                             +0.2174 ns  +0.2346 ns  +17.2 ps
================================= =========== =========== ============

The SPEF is the same file but for its date line, and the 5% derates, the
uncertainty and the case values come from the same constraints. The same
17.2 ps hold at 7.2727 ns (+1.0639 against +1.0811 ns).

Checks
------

The model's run with the driving cells put back, in the router's timer,
gives sign-off's +0.2174 ns at 6.4 ns and +1.0639 ns at 7.2727 ns. The
model's constraints in sign-off's timer give +0.2345 ns. Over all 17,815
setup and recovery endpoints of ``fec`` at the slow corner at 6.4 ns, 15,491
are within 5 ps of sign-off, and release 3.0's worst path,
``u_rx/sync_seen[62]`` to ``u_rx/offset[0]``, differs by 0.2 ps on this
layout. The 2,324 endpoints further apart were not sorted by cause.

``make views THREADS=4`` on the copied layout (the layout taken as it stands
with ``-o``) gave the release run's figures and passed at both grades in
7 minutes 29 s::

   Timing at slow in fec mode: setup 0.235 ns, hold 0.174 ns
   Timing at slow in fec mode: setup 1.081 ns, hold 0.174 ns
   PASS views

Not checked
-----------

At the typical and fast corners the worst setup is a ``tx_data`` output,
whose budget counts from a register chosen as nearest the mean clock
arrival. The router's timer chose ``u_txbuf/rd_word[43]`` at the typical
corner where sign-off chose ``u_txbuf/u_bist_b/dout_q[24]``, so even with
the drivers the run gives +1.969 ns against sign-off's +2.021 ns, and
+2.329 against +2.364 ns at the fast corner. That choice lies outside the
models. Nine ``bc_clk`` recovery endpoints with 77 ns of slack in sign-off
are timed from another reset synchronizer in the router's timer, 5.1 to
5.5 ns lower, and were not followed. Release 3.0's layout was not rebuilt
to show its worst path's clocks.
