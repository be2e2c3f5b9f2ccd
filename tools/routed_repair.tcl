# Timing repair on the routed design

# Repair setup, slew and capacitance on extracted wires, routing again after
# each round, with the margin and limits of the flow's settings
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)" \
  -route_args $::all_args
