Always-on clock wires over the FEC region
=========================================

With the trunk in place, the floorplan check on the second routed layout
found four always-on clock nets wired over the fence::

   FAIL aon_clock_wires: 616 always-on clock nets; wired over the fence: 4, such as
        clknet_2_0_0__00307_ clknet_14_5__f_core_clk clknet_3_4__f__00307_ clknet_0_tck

No tree cell stood in the fence, but the builder had grouped registers on
both sides of a corner of the region under one buffer, and the router took
the short way across the corner. The worst joined the north strip at
(480, 1226) to two leaves in the west zone, with 370 um of Metal4 inside the
region; ``tck`` cut the north-east corner on TopMetal1 and Metal5, and two
nets of the bypass gate cut the south-east corner by up to 55 um.

After the tree is built, every always-on clock net is now walked around the
fence: each load is placed along the fence's edge, and where the shorter way
from the driver passes a corner, a buffer at that corner drives the loads
behind it. Seven buffers were needed, all in one round, and each always-on
clock net then keeps to one side of the region. They are inserted before the
timing repair, which evens out the few registers that they delay.

================================ ========= =========
figure                           before    after
================================ ========= =========
always-on clock nets over fence  4         0
corner buffers                   0         7
core_clk skew by the builder     168 ps    169 ps
setup after the tree, flow SDC   +0.26 ns  +0.26 ns
================================ ========= =========

Signal nets of the always-on domain still cross the region on the upper
layers, 124 of 16,417 on the final layout, for example between the north
strip and the south channel. The plan asks that no always-on net runs
through the region, and only the clock nets are held to it so far.
