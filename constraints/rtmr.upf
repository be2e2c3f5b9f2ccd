# Power intent of the link retimer
upf_version 2.1
set_design_top rtmr

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_FEC -elements {u_fec}

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_FEC -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_FEC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_FEC -ports VDD_FEC
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_FEC -function {power VDD_FEC} -function {ground VSS}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_FEC -handle PD_FEC.primary

# Supply states; the switch is outside the block, so VDD_FEC arrives already switched
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_FEC -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_FEC -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# System states: FEC on, and bypass with VDD_FEC off
add_power_state PD_AON -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_FEC -state RUN {-logic_expr {SS_FEC == ON}}
add_power_state PD_FEC -state SHUTDOWN {-logic_expr {SS_FEC == OFF}}
create_power_state_group PSG_TOP
add_power_state -group PSG_TOP -state FEC_ON {-logic_expr {PD_AON == RUN && PD_FEC == RUN}}
add_power_state -group PSG_TOP -state BYPASS {-logic_expr {PD_AON == RUN && PD_FEC == SHUTDOWN}}

# Clamps: every u_fec output passes an AND gate in the always-on parent (u_clamp_word and
# u_clamp_control in the RTL), clamping to 0 while fec_pass from the power controller is low
set_isolation ISO_FEC_OUT -domain PD_FEC -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal u_power_ctrl/fec_pass -isolation_sense low -location parent
use_interface_cell ISO_FEC_CELLS -strategy ISO_FEC_OUT -domain PD_FEC -lib_cells {sg13g2_and2_1}

# Both rails run at 1.2 V, so no level shifters
set_level_shifter LS_NONE -domain PD_FEC -applies_to both -no_shift
