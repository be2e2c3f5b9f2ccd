# Release 2.1: the metal-only ECO of release 2.0, judged on its own layout
# with the patched copy of the sources as its design and the patched RTL's
# synthesis as its netlist
include = "signoff/rtmr_eco2.limits.toml"
design = "build/eco/design.json"
patience = 3

# The synthesized netlist is the patched RTL's, with the unchanged FEC block
# read as release 2.0's netlist of it (eco/eco.mk says why)
[files]
synth = "build/eco/synth/rtmr.v"
def = "build/eco/final/rtmr.def"
gds = "build/eco/final/rtmr.gds"

# Release 2.0's final layout is the start. A metal-only change adds, removes,
# moves and resizes no cell and adds no clock sink, so nothing is excepted
[frozen]
start = "build/flow/final/rtmr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "bc reset while core_clk or tx_clk is stopped: eight spare cells of the north strip are connected and fifteen pins of the register file are moved to new nets in the metal layers alone; the masks listed stay as in release 2.0"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "fec"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "fec" }

[[mode]]
name = "bypass"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "bypass" }

[[mode]]
name = "shift"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "mbist" }

# Scan is stitched by the layout flow; the RTL has the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["fec_pwr_ok"]
reason = "power-good of the outside supply switch, asynchronous to every clock"

# Reset ports, each into its own two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2"]
reason = "core_clk reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_rst.stage1", "u_tx_rst.stage2"]
reason = "tx_clk reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["bc_rst_n"]
to = ["u_bc_rst.stage1", "u_bc_rst.stage2"]
reason = "bc_clk reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tck_rst.stage1", "u_tck_rst.stage2"]
reason = "JTAG reset port, asserted asynchronously and released through its synchronizer"

# A destination's reset state masking the bc reset of the bc side of its
# handshakes. It comes first, because the entry below also names the core
# and tx reset states
[[crossing]]
scheme = "other"
from = ["u_core_rst.stage2", "u_tx_rst.stage2"]
to = ["u_regs.snap_core_toggle", "u_regs.snap_tx_toggle", "u_regs.status_held", "u_regs.status_blank", "u_regs.u_status_reset_sync.stage1", "u_regs.u_status_reset_sync.stage2"]
reason = "the core or tx reset state is ORed with the bc reset at these bc_clk flops' reset pins, so that they are reset only while both resets are asserted: while bc_clk is out of reset the pin stays high whatever the other domain does, and the pin rises asynchronously to bc_clk only while the bc domain is in reset, when each of these flops holds its value (the snapshot toggles, the held copy and the caught-reset synchronizer) or is set again on the next edge (the blank flag)"

# Reset state of one domain read in another
[[crossing]]
scheme = "reset"
from = ["u_bc_rst.stage2", "u_core_rst.stage2", "u_tx_rst.stage2", "u_txbuf.core_alive"]
reason = "a domain's synchronized reset, taken into another domain only through a synchronizer, so that reg_ack waits, configuration reloads and a bc reset starts no counter capture"

# Single-bit controls and status
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_core_toggle", "u_regs.cfg_tx_toggle", "u_core_cfg.ack_toggle", "u_tx_cfg.ack_toggle", "u_core_cfg.reload", "u_tx_cfg.reload"]
reason = "configuration handshake: request and acknowledge toggles, and the destination's reload request level"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_core_toggle", "u_regs.snap_tx_toggle", "u_core_stat.ack_toggle", "u_tx_stat.ack_toggle"]
reason = "counter snapshot handshake: request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bist_req", "u_tap.bist_req", "u_bc.u_bist.done", "u_fec.u_bist.done", "u_txbuf.u_bist_a.done", "u_txbuf.u_bist_b.done", "u_txbuf.bist_running", "u_txbuf.fec_bist_hold"]
reason = "memory BIST request pulses and done and busy levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.locked"]
reason = "receive lock, a single status bit read through the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_toggle", "u_regs.status_seen"]
reason = "power state copy handshake: request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_txbuf.write_gray", "u_txbuf.desc_write_gray"]
reason = "Gray-coded write and descriptor pointers of the transmit buffer, one bit changing per core_clk cycle"

# Held data qualified by a synchronized control
[[crossing]]
scheme = "qualified"
from = ["u_txbuf.entry_addr", "u_txbuf.entry_fill"]
reason = "descriptor queue entries, read in tx_clk only after the synchronized Gray descriptor pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_fec_request", "u_regs.cfg_hop_rewrite", "u_regs.cfg_switch_timeout", "u_regs.cfg_lag"]
reason = "held configuration, captured by the destination after its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core_stat.snapshot", "u_tx_stat.snapshot"]
reason = "counter snapshots, held from the capture and read only after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_copy"]
reason = "power state and FEC path level, copied together in core_clk only after the last copy was acknowledged, and taken in bc_clk after the synchronized request toggle changes, so a read never mixes two states"

[[crossing]]
scheme = "qualified"
from = ["u_bc.u_bist.fail", "u_fec.u_bist.fail", "u_txbuf.a_fail_tx", "u_txbuf.u_bist_b.fail"]
reason = "BIST fail flags, held after done and read only where the synchronized done is set"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 15; the port is 32 bits wide as the register port's specification sets it"

[[crossing]]
scheme = "qualified"
from = ["u_txbuf.u_bist_a.fail"]
reason = "port A's BIST fail flags, static after A's done, taken into tx_clk when the synchronized done starts port B"

# The ECO's own targets, beside the specification's

# The fix is made in the metal layers on cells that release 2.0 placed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The map's 9 new nets; the 20 nets of release 2.0 whose pins change (8
# that gain a pin, 6 that lose one, 2 of them their last load, one that
# does both, and the 5 tie nets that the used spares leave); and the 6
# neighbours whose Metal1 or Metal2 wire covers a used spare's pin, which
# the ECO's record names. The 2 changed nets that keep Metal5 wire are
# joined to their new pins with the upper layers closed around them, so no
# other net is touched
[[goal]]
figure = "nets_rerouted"
max = 35
