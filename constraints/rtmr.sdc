# Link retimer timing constraints

# Select the mode: fec, bypass, shift, mbist, or flow (fec without case analysis on the test pins)
if {![info exists MODE]} {
  if {[info exists ::env(MODE)]} {
    set MODE $::env(MODE)
  } else {
    set MODE flow
  }
}
source /opt/signoff/sdc.tcl

# Select the grade by the period of core_clk and tx_clk: 7.2727 ns for 8.8 Gb/s,
# 6.4 ns for 10 Gb/s. There is no default, so that no run takes a grade unasked
if {![info exists LINK_PERIOD]} {
  if {![info exists ::env(LINK_PERIOD)]} {
    error "LINK_PERIOD is not set: give the period of core_clk and tx_clk in ns (7.2727 or 6.4)"
  }
  set LINK_PERIOD $::env(LINK_PERIOD)
}
if {$LINK_PERIOD ni {7.2727 6.4}} {
  error "LINK_PERIOD is $LINK_PERIOD ns, where the grades are 7.2727 and 6.4 ns"
}

# Clocks
if {$MODE eq "shift"} {
  set core_period 40.0
  set tx_period 40.0
  set bc_period 40.0
  set tck_period 40.0
  set setup_uncertainty 1.2
} else {
  set core_period $LINK_PERIOD
  set tx_period $LINK_PERIOD
  set bc_period 80.0
  set tck_period 40.0
  set setup_uncertainty [dict get {7.2727 0.2182 6.4 0.192} $LINK_PERIOD]
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name bc_clk -period $bc_period [get_ports bc_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {core_clk tx_clk}]
if {$MODE eq "shift"} {
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks {bc_clk tck}]
} else {
  set_clock_uncertainty -setup 2.4 [get_clocks bc_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks tck]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Mode settings, ahead of the port budgets, which count from the mean clock
# arrival under them. Each register named here keeps its source name in the netlist
set fec_pass [get_pins {u_power_ctrl/fec_pass*/Q}]
set path_fec [get_pins {u_power_ctrl/path_fec*/Q}]
set bist_enables [get_pins {u_fec/u_bist/bist_en*/Q u_txbuf/u_bist_a/bist_en*/Q u_txbuf/u_bist_b/bist_en*/Q u_bc/u_bist/bist_en*/Q}]
switch $MODE {
  fec {
    # Functional FEC mode: test pins low, clamps passing, blocks on the FEC path, BIST off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_case_analysis 1 $fec_pass
    set_case_analysis 1 $path_fec
    set_case_analysis 0 $bist_enables
  }
  bypass {
    # Bypass with VDD_FEC off: clamps closed, blocks on the bypass path, BIST off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_case_analysis 0 $fec_pass
    set_case_analysis 0 $path_fec
    set_case_analysis 0 $bist_enables
  }
  shift {
    # Scan shift with the FEC domain on: test_mode freezes the power controller, so its
    # clamp enable stays at the on state through the test
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set_case_analysis 1 $fec_pass
  }
  mbist {
    # Memory BIST at speed: every controller drives its macros' BIST pins, clamps passing
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_case_analysis 1 $fec_pass
    set_case_analysis 1 $bist_enables
  }
  default {
    # Layout flow: test_mode is static in every functional mode and its reset bypass is
    # timed in shift at 40 ns, so hold it low; scan_en stays free so that shift paths get hold repair
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Ports by interface
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set tx_outputs [get_ports {tx_data[*] tx_valid}]
set bc_inputs [get_ports {bc_rx_data[*] bc_rx_valid bc_rx_last reg_req reg_write reg_addr[*] reg_wdata[*]}]
set bc_outputs [get_ports {bc_tx_data[*] bc_tx_valid bc_tx_last reg_ack reg_rdata[*]}]
set jtag_inputs [get_ports {tms tdi}]
set jtag_outputs [get_ports tdo]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {core_rst_n tx_rst_n bc_rst_n trst_n}]

if {$MODE eq "shift"} {
  # Shift: every port takes 16 ns of the 40 ns tester cycle
  set_input_delay -max 16.0 {*}[at_mean_arrival core_clk] [get_ports {rx_data[*] rx_valid core_rst_n fec_pwr_ok test_mode scan_en}]
  set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports {rx_data[*] rx_valid core_rst_n fec_pwr_ok test_mode scan_en}]
  set_input_delay -max 16.0 {*}[at_mean_arrival tx_clk] [get_ports tx_rst_n]
  set_input_delay -min 0.0 {*}[at_mean_arrival tx_clk] [get_ports tx_rst_n]
  set_input_delay -max 16.0 {*}[at_mean_arrival bc_clk] [concat $bc_inputs [get_ports bc_rst_n]]
  set_input_delay -min 0.0 {*}[at_mean_arrival bc_clk] [concat $bc_inputs [get_ports bc_rst_n]]
  set_input_delay -max 16.0 {*}[at_mean_arrival tck] [get_ports {tms tdi trst_n}]
  set_input_delay -min 0.0 {*}[at_mean_arrival tck] [get_ports {tms tdi trst_n}]
  set_output_delay -max 16.0 {*}[at_mean_arrival core_clk] [get_ports fec_pwr_en]
  set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports fec_pwr_en]
  set_output_delay -max 16.0 {*}[at_mean_arrival tx_clk] $tx_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival tx_clk] $tx_outputs
  set_output_delay -max 16.0 {*}[at_mean_arrival bc_clk] $bc_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival bc_clk] $bc_outputs
  set_output_delay -max 16.0 {*}[at_mean_arrival tck] $jtag_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival tck] $jtag_outputs

  # Time each scan port on the clock of its own chain. Stitching pairs chains with
  # ports by place, so the clock is read from the registers that the port reaches,
  # and a port that reaches none, or registers of two clocks, stops the read
  set register_clock [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend register_clock [get_full_name $cell] [get_name $clock]
    }
  }
  set scan_inputs [dict create]
  set scan_outputs [dict create]
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {[string match scan_in* $name]} {
      set side inputs
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set side outputs
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set clocks {}
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[dict exists $register_clock $cell_name]} {
        lappend clocks {*}[dict get $register_clock $cell_name]
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      error "$name reaches registers of [llength $clocks] clocks {$clocks}, where its scan chain needs exactly one"
    }
    dict lappend scan_$side [lindex $clocks 0] $port
  }

  # Give the scan ports the shift budget on their chain clocks
  dict for {clock ports} $scan_inputs {
    set outside [at_mean_arrival $clock]
    set_input_delay -max 16.0 {*}$outside $ports
    set_input_delay -min 0.0 {*}$outside $ports
  }
  dict for {clock ports} $scan_outputs {
    set outside [at_mean_arrival $clock]
    set_output_delay -max 16.0 {*}$outside $ports
    set_output_delay -min 0.0 {*}$outside $ports
  }
} else {
  # Forward receive from the upstream PHY
  set_input_delay -max 2.9 {*}[at_mean_arrival core_clk] $rx_inputs
  set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $rx_inputs

  # Forward transmit to the downstream PHY
  set_output_delay -max 3.3 {*}[at_mean_arrival tx_clk] $tx_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival tx_clk] $tx_outputs

  # Back channel and register port
  set_input_delay -max 40.0 {*}[at_mean_arrival bc_clk] $bc_inputs
  set_input_delay -min 0.0 {*}[at_mean_arrival bc_clk] $bc_inputs
  set_output_delay -max 40.0 {*}[at_mean_arrival bc_clk] $bc_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival bc_clk] $bc_outputs

  # JTAG, a quarter of the tck period
  set_input_delay -max 10.0 {*}[at_mean_arrival tck] $jtag_inputs
  set_input_delay -min 0.0 {*}[at_mean_arrival tck] $jtag_inputs
  set_output_delay -max 10.0 {*}[at_mean_arrival tck] $jtag_outputs
  set_output_delay -min 0.0 {*}[at_mean_arrival tck] $jtag_outputs

  # Test pins and the switch enable, a quarter of the core_clk period
  set quarter_period [expr {$core_period / 4.0}]
  set_input_delay -max $quarter_period {*}[at_mean_arrival core_clk] $test_inputs
  set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $test_inputs
  set_output_delay -max $quarter_period {*}[at_mean_arrival core_clk] [concat $test_outputs [get_ports fec_pwr_en]]
  set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [concat $test_outputs [get_ports fec_pwr_en]]

  # Reset ports and the power-good are asynchronous: each reaches only a synchronizer,
  # so bound it to one period of the destination clock and drop its hold check
  set_max_delay $core_period -from [get_ports {core_rst_n tx_rst_n fec_pwr_ok}]
  set_false_path -hold -from [get_ports {core_rst_n tx_rst_n fec_pwr_ok}]
  set_max_delay 40.0 -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
  set_max_delay 80.0 -from [get_ports bc_rst_n]
  set_false_path -hold -from [get_ports bc_rst_n]

  # Clock-domain crossings: every crossing ends in a synchronizer or is held data qualified by one,
  # or is a reset pin that another domain's reset state gates only while the flop's own domain
  # is in reset, when the flop holds its value, so bound each to one destination period without
  # clock latency, and drop its hold check
  foreach {from to period} [subst {
    core_clk tx_clk $tx_period
    core_clk bc_clk 80.0
    core_clk tck 40.0
    tx_clk core_clk $core_period
    tx_clk bc_clk 80.0
    tx_clk tck 40.0
    bc_clk core_clk $core_period
    bc_clk tx_clk $tx_period
    bc_clk tck 40.0
    tck core_clk $core_period
    tck tx_clk $tx_period
    tck bc_clk 80.0
  }] {
    set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # Layout flow: scan_en is left free only for the shift paths' hold repair. Its setup into the
  # tx_clk, bc_clk and tck registers is no crossing, since every functional mode holds it low and
  # shift times it at 40 ns, so drop that check rather than buffer the net to a core_clk bound
  if {$MODE eq "flow"} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks {tx_clk bc_clk tck}]
  }
}
