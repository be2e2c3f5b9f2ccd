# Spare mapping of release 2.1
#
# connect SPARE PIN NET        a pin of a used spare, taken off its tie cell
#                              (inputs) or left open (outputs) in release 2.0
# rewire INSTANCE PIN OLD NEW  a pin of release 2.0's logic moved to a new net
#
# Names are those of release 2.0's final netlist. New nets start with eco2_.

# Configuration toggle of core_clk: the next toggle is the inverse of the
# acknowledge as seen, as start and (toggle == acknowledge) select
connect u_regs/spare_g10_nor2_0 A _00844_
connect u_regs/spare_g10_nor2_0 B _08624_
connect u_regs/spare_g10_nor2_0 Y eco2_core_start_match
connect u_regs/spare_g10_xor2_0 A u_regs/cfg_core_toggle
connect u_regs/spare_g10_xor2_0 B eco2_core_start_match
connect u_regs/spare_g10_xor2_0 X eco2_core_toggle_next
rewire u_regs/cfg_core_toggle$_DFFE_PP0P_ D _08673_ eco2_core_toggle_next

# Core request kept pending when its start leaves the toggle as it was:
# cleared only by start and (toggle == acknowledge)
connect u_regs/spare_g10_nand2_0 A eco2_core_start_match
connect u_regs/spare_g10_nand2_0 B eco2_core_start_match
connect u_regs/spare_g10_nand2_0 Y eco2_core_pending_keep
rewire _17007_ B2 net14326 eco2_core_pending_keep

# Configuration toggle of tx_clk, the same rule
connect u_power_ctrl/spare_g8_nor2_0 A net20297
connect u_power_ctrl/spare_g8_nor2_0 B _08582_
connect u_power_ctrl/spare_g8_nor2_0 Y eco2_tx_start_match
rewire _17041_ B _00849_ eco2_tx_start_match

# tx request kept pending in the same way
rewire _14671_ A2 _00849_ eco2_tx_start_match

# STATUS copy kept while the core domain is out of reset as seen: hold
# unless a new copy is taken
connect u_regs/spare_g10_inv_0 A _01526_
connect u_regs/spare_g10_inv_0 Y eco2_status_keep
rewire _09908_ B2 _01527_ eco2_status_keep
rewire _09910_ B2 _01527_ eco2_status_keep
rewire _09912_ B2 _01527_ eco2_status_keep
rewire _09914_ B2 _01527_ eco2_status_keep

# Reset of the bc-side state of core_clk's handshakes, asserted only while
# the bc reset and the core reset are both asserted
connect u_regs/spare_g10_nor2_1 A net20034
connect u_regs/spare_g10_nor2_1 B core_reset_north_0_3_net
connect u_regs/spare_g10_nor2_1 Y eco2_core_side_reset
connect u_regs/spare_g10_inv_1 A eco2_core_side_reset
connect u_regs/spare_g10_inv_1 Y eco2_core_side_rst_n
rewire u_regs/snap_core_toggle$_DFFE_PP0P_ RESET_B net19472 eco2_core_side_rst_n
rewire u_regs/status_held[0]$_DFFE_PP0P_ RESET_B net20034 eco2_core_side_rst_n
rewire u_regs/status_held[1]$_DFFE_PP0P_ RESET_B net20034 eco2_core_side_rst_n
rewire u_regs/status_held[2]$_DFFE_PP0P_ RESET_B net20034 eco2_core_side_rst_n
rewire u_regs/status_held[3]$_DFFE_PP0P_ RESET_B net20034 eco2_core_side_rst_n
rewire u_regs/status_blank$_DFFE_PP0P_ RESET_B net19472 eco2_core_side_rst_n
rewire u_regs/u_status_reset_sync/stage1$_DFF_PP0_ RESET_B net19488 eco2_core_side_rst_n
rewire u_regs/u_status_reset_sync/stage2$_DFF_PP0_ RESET_B net19488 eco2_core_side_rst_n

# Reset of the bc-side snapshot toggle of tx_clk, asserted only while the bc
# reset and the tx reset are both asserted
connect u_power_ctrl/spare_g8_nor2_1 A net20034
connect u_power_ctrl/spare_g8_nor2_1 B net16704
connect u_power_ctrl/spare_g8_nor2_1 Y eco2_tx_side_reset
connect u_power_ctrl/spare_g8_inv_0 A eco2_tx_side_reset
connect u_power_ctrl/spare_g8_inv_0 Y eco2_tx_side_rst_n
rewire u_regs/snap_tx_toggle$_DFFE_PP0P_ RESET_B net20034 eco2_tx_side_rst_n
