Always-on wires around the FEC region
=====================================

The plan lets no always-on net run through the FEC region. Only the clock
nets were held to it (record 003). The floorplan check now has the item
``aon_signal_wires``, which fails on every signal net without a pin on an
FEC cell that has wire over the fence. A wire is over the fence when its
centre line enters it, because the fence's edges lie on routing tracks, and
the item for clock wires now counts the same way. On run 10d, the flow of
d3d9144::

   FAIL aon_signal_wires: 14945 always-on signal nets; wired over the fence: 111, such as
        {rx_data[35]} {rx_data[39]} {rx_data[43]} {rx_data[46]} {rx_data[50]} rx_valid

Most of them join the west zone to the south channel or the south channel
to the east column, and the router took the short way across the corner;
a few join opposite sides, and some run a track or two inside a crowded
edge. A per-net routing blockage does not exist in the router, so the fix
works in three steps:

- After the clock trees, a signal net whose way around the fence passes two
  corners gets a buffer at the first of them (``flow/fence_corners.tcl``,
  formerly ``clock_corners.tcl``), so that the timing repairs see the longer
  wire. Clock nets keep their buffer at every corner. Around a single corner
  the way is no longer, and a buffer there only crowded the corner: with one
  at every corner (run 10a, 168 buffers) 97 nets were still over the fence.
- Before detailed routing (``flow/fence_routes.tcl``) the always-on nets are
  routed globally again with the fence and a margin of 15 um closed, and
  their guides are those routes, cut at the fence's edge. The global router
  still takes a few nets straight over where the way around is long; these
  get buffers at each corner on their way and a second route.
- The detailed router treats guides as a hint and took always-on wires
  across the fence's corners and along the first tracks inside its north and
  south edges. The same step closes every layer over a 20 um square in
  each corner, where the floorplan keeps cells out, and the horizontal
  layers in a band of three tracks inside the north and south edges. The FEC rows reach
  those layers through Metal2, and FEC wires that cross an edge keep their
  way.

Closing the whole fence to the detailed router does not work: it counted
the FEC nets' own wires there as shorts, 167,000 of them, and left 52 nets
over the fence. Deeper bands along the sides did not work either: the router
took the first free track past the band, 6.2 um deep behind a band of
4.8 um and 18.7 um behind one of 15.4 um.

================================== ========= ========= ============ =========
figure                             run 10d   run 10a   run 10b      run 10c
================================== ========= ========= ============ =========
always-on signal nets over fence   111       97        0 to 2       0
always-on clock nets over fence    0         5         0 to 1       0
corner buffers after the trees     none      168       18 to 27     25
corner buffers before routing      none      none      9 to 31      16
always-on nets routed again        none      none      about 15,500 15,465
router markers                     0         0         0            0
================================== ========= ========= ============ =========

Run 10a's counts take the wire's edge, the others its centre line. Run 10b
stands for seven runs of the same steps with other bands and margins. The
second global route and the corner buffers take about 20 s before detailed
routing. The result rests on where the detailed router finds room in the
west zone and the south channel, which are full near the fence (the global
router's tightest place is in the west zone at 98%). A layout whose crowding
differs, after an RTL change, may again leave a net a track over an edge,
and the floorplan check shows it. The west zone and the south channel are
narrower than the plan's 200 and 110 um, which would leave the router
room.
