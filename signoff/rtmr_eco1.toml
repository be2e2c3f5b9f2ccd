# Release 1.1: the first ECO of release 1.0, judged on its own layout with
# the patched copy of the sources as its design
include = "signoff/rtmr_eco1.limits.toml"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/rtmr.v"
def = "build/eco/final/rtmr.def"
gds = "build/eco/final/rtmr.gds"

# Release 1.0's final layout is the start. The ECO may remove only the old
# fan-in cones of the changed read-data registers, and clock only its new
# registers from the existing tree
[frozen]
start = "build/flow/final/rtmr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# except list written by eco/frozen_except.py
except = [
  # removed cone cells
  "_09499_",
  "_09527_",
  "_09548_",
  "_09572_",
  "_09498_",
  "_09479_",
  "_09495_",
  "_09526_",
  "_09547_",
  "_09571_",
  "_09478_",
  "rebuffer16078",
  "_09488_",
  "_09494_",
  "_09525_",
  "_09546_",
  "_09569_",
  "_09472_",
  "_09474_",
  "_09477_",
  "_09471_",
  "_09487_",
  "_09493_",
  "_09491_",
  "rebuffer16202",
  "_09521_",
  "_09506_",
  "rebuffer16057",
  "rebuffer16196",
  "_09542_",
  "_09533_",
  "rebuffer16105",
  "rebuffer16203",
  "_09568_",
  "_09554_",
  "_09473_",
  "_09476_",
  "_09470_",
  "_09486_",
  "_09483_",
  "_09492_",
  "_09490_",
  "_09516_",
  "rebuffer8945",
  "_09505_",
  "_09524_",
  "_09538_",
  "_09541_",
  "_09532_",
  "_09545_",
  "_09559_",
  "_09563_",
  "_09564_",
  "_09566_",
  "_09567_",
  "_09553_",
  "_09561_",
  "_09485_",
  "_09484_",
  "_09482_",
  "_09481_",
  "_09489_",
  "_09515_",
  "_09520_",
  "_09504_",
  "_09501_",
  "_09523_",
  "_09537_",
  "_09540_",
  "_09539_",
  "_09531_",
  "_09528_",
  "_09544_",
  "_09558_",
  "_09565_",
  "_09552_",
  "_09549_",
  "_09480_",
  "_09514_",
  "_09509_",
  "_09519_",
  "_09518_",
  "_09503_",
  "_09536_",
  "_09535_",
  "_09530_",
  "_09557_",
  "_09555_",
  "_09551_",
  "_09512_",
  "_09502_",
  "_09534_",
  "_09529_",
  "_09556_",
  "_09550_",
  # new registers on the clock tree
  "u_regs.status_blank$_DFFE_PP0P_",
  "u_regs.u_status_reset_sync.stage2$_DFF_PP0_",
  "u_regs.u_status_reset_sync.stage1$_DFF_PP0_",
  "u_regs.status_core_steady$_DFF_PP0_",
  "u_regs.status_core_caught$_DFF_PP0_",
  "eco1_clock_buffer",
  # nets of the start layout routed again
  "_00001_",
  "_00002_",
  "_00003_",
  "_00049_",
  "_00052_",
  "_00093_",
  "_00096_",
  "_00274_",
  "_00277_",
  "_00284_",
  "_00294_",
  "_00629_",
  "_00656_",
  "_00657_",
  "_00658_",
  "_00659_",
  "_00726_",
  "_00879_",
  "_00880_",
  "_00891_",
  "_00893_",
  "_00899_",
  "_00909_",
  "_00933_",
  "_00934_",
  "_00936_",
  "_00942_",
  "_00943_",
  "_01041_",
  "_01044_",
  "_01064_",
  "_01065_",
  "_01066_",
  "_01068_",
  "_01079_",
  "_01081_",
  "_01082_",
  "_01085_",
  "_01086_",
  "_01089_",
  "_01100_",
  "_01107_",
  "_01110_",
  "_01114_",
  "_01115_",
  "_01116_",
  "_01122_",
  "_01125_",
  "_01129_",
  "_01135_",
  "_01155_",
  "_01156_",
  "_01157_",
  "_01158_",
  "_01159_",
  "_01161_",
  "_01162_",
  "_01163_",
  "_01164_",
  "_01165_",
  "_01166_",
  "_01167_",
  "_01168_",
  "_01169_",
  "_01170_",
  "_01171_",
  "_01172_",
  "_01173_",
  "_01174_",
  "_01175_",
  "_01176_",
  "_01177_",
  "_01178_",
  "_01179_",
  "_01180_",
  "_01183_",
  "_01184_",
  "_01186_",
  "_01187_",
  "_01188_",
  "_01189_",
  "_01190_",
  "_01191_",
  "_01192_",
  "_01193_",
  "_01194_",
  "_01196_",
  "_01197_",
  "_01198_",
  "_01199_",
  "_01200_",
  "_01201_",
  "_01203_",
  "_01204_",
  "_01205_",
  "_01206_",
  "_01207_",
  "_01208_",
  "_01209_",
  "_01210_",
  "_01211_",
  "_01212_",
  "_01213_",
  "_01214_",
  "_01215_",
  "_01216_",
  "_01217_",
  "_01218_",
  "_01219_",
  "_01220_",
  "_01221_",
  "_01222_",
  "_01223_",
  "_01224_",
  "_01225_",
  "_01226_",
  "_01227_",
  "_01228_",
  "_01229_",
  "_01230_",
  "_01231_",
  "_01232_",
  "_01233_",
  "_01234_",
  "_01235_",
  "_01236_",
  "_01237_",
  "_01238_",
  "_01239_",
  "_01240_",
  "_01241_",
  "_01242_",
  "_01243_",
  "_01244_",
  "_01245_",
  "_01246_",
  "_01247_",
  "_01248_",
  "_01249_",
  "_01250_",
  "_01251_",
  "_01252_",
  "_01253_",
  "_01254_",
  "_01256_",
  "_01257_",
  "_01313_",
  "_01344_",
  "_01363_",
  "_01463_",
  "_01485_",
  "_01496_",
  "_01501_",
  "_01687_",
  "_01688_",
  "_01694_",
  "_01695_",
  "_01753_",
  "_01774_",
  "_02029_",
  "_02133_",
  "_06101_",
  "_06173_",
  "_06191_",
  "_06723_",
  "_06726_",
  "_06904_",
  "_07009_",
  "_07288_",
  "_08472_",
  "_08631_",
  "clknet_leaf_2__00305_",
  "clknet_leaf_67_bc_clk",
  "clknet_leaf_6_bc_clk",
  "clknet_leaf_75_bc_clk",
  "clknet_leaf_7__00307_",
  "net12327",
  "net12354",
  "net12380",
  "net1383",
  "net13947",
  "net14036",
  "net15325",
  "net15358",
  "net15379",
  "net15406",
  "net15466",
  "net15494",
  "net15500",
  "net15501",
  "net16204",
  "net16232",
  "net16492",
  "net16493",
  "net16620",
  "net16983",
  "net16995",
  "net16997",
  "net17378",
  "net17449",
  "net17542",
  "net17666",
  "net17746",
  "net17910",
  "net17912",
  "net18128",
  "net18252",
  "net18320",
  "net18559",
  "net19659",
  "net19670",
  "net19671",
  "net19686",
  "net19699",
  "net20105",
  "net20140",
  "net20185",
  "net20186",
  "net20187",
  "net20509",
  "net516",
  "net6015",
  "net6017",
  "net6018",
  "net6019",
  "net6358",
  "net6359",
  "net6360",
  "net6361",
  "net6362",
  "net6363",
  "net6364",
  "net6365",
  "net6366",
  "net6367",
  "net6368",
  "net6369",
  "net6378",
  "net6379",
  "net6380",
  "net6382",
  "net6383",
  "net6384",
  "net6387",
  "net6478",
  "net6486",
  "net6489",
  "net6493",
  "net6500",
  "net6503",
  "net6504",
  "net6508",
  "net6603",
  "net6604",
  "net6605",
  "net6607",
  "net6608",
  "net6609",
  "net6610",
  "net6743",
  "net6746",
  "net6796",
  "net6802",
  "net6804",
  "net6812",
  "net6814",
  "net6815",
  "net6822",
  "net6852",
  "net7238",
  "net7249",
  "net7307",
  "net7923",
  "net8641",
  "net8737",
  "net8738",
  "net8746",
  "net8747",
  "net8748",
  "net8896",
  "net8945",
  "net905",
  "net9111",
  "net9116",
  "net9203",
  "net9204",
  "net9235",
  "net9236",
  "reg_rdata[5]",
  "scan_en_net_0_583",
  "scan_en_net_0_659",
  "scan_en_net_0_661",
  "u_bc.far_commit[0]",
  "u_bc.far_commit[1]",
  "u_bc.far_commit[2]",
  "u_bc.far_wr[3]",
  "u_bc.far_wr[6]",
  "u_bc.local_rd[0]",
  "u_bc.local_rd[1]",
  "u_bc.local_rd[2]",
  "u_bc.local_wr[0]",
  "u_bc.local_wr[1]",
  "u_bc.local_wr[2]",
  "u_bc.local_wr[3]",
  "u_bc.local_wr[4]",
  "u_bc.rx_data_q[0]",
  "u_bc.rx_data_q[14]",
  "u_bc.rx_data_q[1]",
  "u_bc.rx_data_q[9]",
  "u_clamp_control.out[2]",
  "u_core_stat.snapshot[100]",
  "u_core_stat.snapshot[17]",
  "u_core_stat.snapshot[18]",
  "u_core_stat.snapshot[19]",
  "u_core_stat.snapshot[1]",
  "u_core_stat.snapshot[20]",
  "u_core_stat.snapshot[2]",
  "u_core_stat.snapshot[33]",
  "u_core_stat.snapshot[34]",
  "u_core_stat.snapshot[35]",
  "u_core_stat.snapshot[36]",
  "u_core_stat.snapshot[3]",
  "u_core_stat.snapshot[49]",
  "u_core_stat.snapshot[4]",
  "u_core_stat.snapshot[50]",
  "u_core_stat.snapshot[51]",
  "u_core_stat.snapshot[52]",
  "u_core_stat.snapshot[65]",
  "u_core_stat.snapshot[66]",
  "u_core_stat.snapshot[67]",
  "u_core_stat.snapshot[68]",
  "u_core_stat.snapshot[81]",
  "u_core_stat.snapshot[82]",
  "u_core_stat.snapshot[83]",
  "u_core_stat.snapshot[84]",
  "u_core_stat.snapshot[97]",
  "u_core_stat.snapshot[98]",
  "u_core_stat.snapshot[99]",
  "u_regs.bc_frozen[0]",
  "u_regs.bc_frozen[17]",
  "u_regs.bc_frozen[18]",
  "u_regs.bc_frozen[19]",
  "u_regs.bc_frozen[1]",
  "u_regs.bc_frozen[20]",
  "u_regs.bc_frozen[2]",
  "u_regs.bc_frozen[33]",
  "u_regs.bc_frozen[34]",
  "u_regs.bc_frozen[35]",
  "u_regs.bc_frozen[36]",
  "u_regs.bc_frozen[3]",
  "u_regs.bc_frozen[49]",
  "u_regs.bc_frozen[4]",
  "u_regs.bc_frozen[50]",
  "u_regs.bc_frozen[51]",
  "u_regs.bc_frozen[52]",
  "u_regs.bc_frozen[65]",
  "u_regs.bc_frozen[66]",
  "u_regs.bc_frozen[67]",
  "u_regs.bc_frozen[68]",
  "u_regs.latency_lag[1]",
  "u_regs.latency_lag[4]",
  "u_regs.latency_lag[5]",
  "u_regs.status_held[0]",
  "u_regs.status_held[1]",
  "u_regs.status_held[2]",
  "u_regs.status_held[3]",
  "u_regs.status_seen",
  "u_regs.switch_blocks[1]",
  "u_regs.switch_blocks[2]",
  "u_regs.switch_blocks[3]",
  "u_regs.u_handshake_sync.stage2[2]",
  "u_regs.u_handshake_sync.stage2[5]",
  "u_regs.u_status_sync.stage2[11]",
  "u_regs.u_status_sync.stage2[5]",
  "u_regs.u_status_sync.stage2[6]",
  "u_regs.u_status_sync.stage2[7]",
  "u_regs.u_status_sync.stage2[8]",
  "u_regs.u_status_toggle_sync.stage2",
  "u_tap.dr_shift[1]",
  "u_tap.ir_shift[3]",
  "u_tap.u_done_sync.stage2[0]",
  "u_tx_stat.snapshot[17]",
  "u_tx_stat.snapshot[18]",
  "u_tx_stat.snapshot[19]",
  "u_tx_stat.snapshot[1]",
  "u_tx_stat.snapshot[20]",
  "u_tx_stat.snapshot[2]",
  "u_tx_stat.snapshot[3]",
  "u_tx_stat.snapshot[4]",
  # new nets
  "eco1_*",
]
# end of the except list
reason = "STATUS power state blanked after a core reset: the read-data registers reg_rdata[1] to [4] take new fan-in cones, whose old cones are removed, five new bc_clk registers join the clock tree through one new clock buffer on an existing leaf, and the nets whose pins changed or whose low wires pass over a new cell are routed again"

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

# Core reset caught in bc_clk for the STATUS power state
[[crossing]]
scheme = "reset"
from = ["u_core_rst.stage2"]
to = ["u_regs.status_core_caught", "u_regs.status_core_steady"]
reason = "the core domain's synchronized reset clears two bc_clk flops in a chain, so that a core reset of one core_clk cycle is caught and held until the second bc_clk edge after it; their output is taken through a two-flop synchronizer before it blanks the power state"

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

# The patch's fan-in cones hold 230 gates for the four read-data registers
# and the five new registers. Six buffers give full nets of the start
# layout room for the new loads (two register outputs and four outputs of
# the register-address input buffers), and one clock buffer feeds the new
# registers from a leaf with room
[[goal]]
figure = "cells_added"
max = 242

# The old fan-in cones of the four read-data registers, where nothing else
# reads them
[[goal]]
figure = "cells_removed"
max = 95

# No cell of the start layout is resized or moved
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 242 new nets, the nets whose pins changed, and the nets whose Metal1
# or Metal2 wires pass over a new cell, less those that came out as
# before; 631 in the ECO run of ac497d5. Every other net is held, which the
# layers above show
[[goal]]
figure = "nets_rerouted"
max = 660
