# Sign-off settings of both grades

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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

# The core and tx reset states gate the bc reset at bc_clk flops of the
# handshakes, and the bc reset state gates the core and tx resets at the
# counter units' acknowledges and snapshots. These come first, because the
# entry below also names the reset states
[[crossing]]
scheme = "other"
from = ["u_core_rst.stage2", "u_tx_rst.stage2"]
to = ["u_regs.snap_core_toggle", "u_regs.snap_tx_toggle", "u_regs.status_held", "u_regs.status_blank", "u_regs.u_status_reset_sync.stage1", "u_regs.u_status_reset_sync.stage2", "u_regs.core_counts_clear", "u_regs.tx_counts_clear", "u_regs.u_tx_reset_sync.stage1", "u_regs.u_tx_reset_sync.stage2"]
reason = "the core or tx reset state is ORed with the bc reset at these bc_clk flops' reset pins, so that they are reset only while both resets are asserted: while bc_clk is out of reset the pin stays high whatever the other domain does, and the pin rises asynchronously to bc_clk only while the bc domain is in reset, when each of these flops holds its value (the snapshot toggles, the held copy and the caught-reset synchronizers) or is set again on the next edge (the blank and counts-clear flags)"

[[crossing]]
scheme = "other"
from = ["u_bc_rst.stage2"]
to = ["u_core_stat.ack_toggle", "u_core_stat.snapshot", "u_tx_stat.ack_toggle", "u_tx_stat.snapshot"]
reason = "the bc reset state is ORed with the counter unit's own reset at these flops' reset pins, as the register file resets the snapshot toggle, so that a core or tx reset alone keeps the acknowledge and the snapshot that bc_clk reads: while the unit's domain is out of reset the pin stays high, and the pin rises asynchronously to the unit's clock only while that domain is in reset, when the acknowledge waits for the settle time and the snapshot's clock gate is closed"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_txbuf.tx_beat", "u_txbuf.tx_stalled"]
reason = "tx_clk stop detection of the transmit buffer: a single-bit toggle of every tx_clk edge into core_clk, and the single-bit stalled level that core_clk derives from it back into tx_clk"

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
reason = "counter snapshots, held from the capture and read only after the synchronized acknowledge toggle changes; a core or tx reset leaves them as they are, and reads show 0 from the synchronized caught reset until the next SNAPSHOT"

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
