# The flow picks a mode with ::timing_mode, sign-off with SIGNOFF_MODE.
set mode func
if {[info exists ::timing_mode]} {
  set mode $::timing_mode
}
set signoff [info exists ::env(SIGNOFF_MODE)]
if {$signoff} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "ct_port.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

set lane_reset_ports [get_ports {tx_rst_n rx0_rst_n rx1_rst_n}]
set core_inputs [get_ports {core_rst_n txw_* cfg_* frame_* scan_in[0]}]
set core_outputs [get_ports {rxw_* status_* scan_out[0]}]

if {$mode eq "func"} {

  # clocks
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name tx_clk -period 1000 [get_ports tx_clk]
  create_clock -name rx0_clk -period 1000 [get_ports rx0_clk]
  create_clock -name rx1_clk -period 1000 [get_ports rx1_clk]

  # functional mode: the lane muxes pass the lane clocks
  set_case_analysis 0 [get_ports scan_mode]

  # Sign-off holds scan_enable low. The flow leaves it free, because OpenSTA
  # passes no clock edge through an ICG whose SE is held.
  if {$signoff} {
    set_case_analysis 0 [get_ports scan_enable]
  }

} else {

  # clocks
  create_clock -name scan_clk -period 10000 [get_ports core_clk]

  # shift mode: the lane muxes pass scan_clk from core_clk
  set_case_analysis 1 [get_ports scan_mode]

  # Sign-off holds scan_enable high. The flow leaves it free, as in function.
  if {$signoff} {
    set_case_analysis 1 [get_ports scan_enable]
  }
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# The abstract views are written without a driver, which write_timing_model
# would otherwise count into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

if {$mode eq "func"} {

  # core side: registered on both sides of the boundary, half a cycle each
  set core_arrival [at_mean_arrival core_clk]
  set_input_delay {*}$core_arrival -max 500 $core_inputs
  set_input_delay {*}$core_arrival -min 0 $core_inputs
  set_output_delay {*}$core_arrival -max 500 $core_outputs
  set_output_delay {*}$core_arrival -min 0 $core_outputs

  # scan enable in the flow: static here and 3.0 ns of scan_clk in shift, so
  # it gets the whole cycle
  if {!$signoff} {
    set_input_delay {*}$core_arrival 0 [get_ports scan_enable]
  }

  # scan ports of the lane chains, on the chain's own clock
  foreach {index clock} {1 tx_clk 2 rx0_clk 3 rx1_clk} {
    set lane_arrival [at_mean_arrival $clock]
    set_input_delay {*}$lane_arrival -max 500 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$lane_arrival -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$lane_arrival -max 500 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$lane_arrival -min 0 [get_ports "scan_out\[$index\]"]
  }

  # lanes: the top's 400 ps at its pins plus 50 ps of top wiring, against this pin
  set_input_delay -clock rx0_clk -max 450 [get_ports rx0_data*]
  set_input_delay -clock rx0_clk -min 0 [get_ports rx0_data*]
  set_input_delay -clock rx1_clk -max 450 [get_ports rx1_data*]
  set_input_delay -clock rx1_clk -min 0 [get_ports rx1_data*]
  set_output_delay -clock tx_clk -max 450 [get_ports {tx0_data* tx1_data*}]
  set_output_delay -clock tx_clk -min 0 [get_ports {tx0_data* tx1_data*}]

} else {

  # every data port at 3.0 ns on scan_clk
  set shift_arrival [at_mean_arrival scan_clk]
  set shift_inputs [concat $core_inputs [get_ports {rx0_data* rx1_data* scan_in[1] scan_in[2] scan_in[3]}]]
  set shift_outputs [concat $core_outputs [get_ports {tx0_data* tx1_data* scan_out[1] scan_out[2] scan_out[3]}]]
  set_input_delay {*}$shift_arrival -max 3000 $shift_inputs
  set_input_delay {*}$shift_arrival -min 0 $shift_inputs
  set_output_delay {*}$shift_arrival -max 3000 $shift_outputs
  set_output_delay {*}$shift_arrival -min 0 $shift_outputs
}

# lane resets
# Asserted asynchronously from the top's pins and released through
# ct_reset_sync, in the lane domain and in the core domain, so only the delay
# to the synchronizers is bounded and the removal check is dropped.
set_max_delay 1000 -ignore_clock_latency -from $lane_reset_ports
set_false_path -hold -from $lane_reset_ports

if {$mode eq "func"} {

  # TX crossing
  # Beats cross into tx_clk through an eight-entry dual-clock FIFO whose Gray
  # pointers pass ct_sync2 each way, and the core reset is synchronized again
  # on the TX side. The bound of one period keeps pointer bits and
  # stored beats in step, and hold is not checked across the crossing.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

  # RX lane 0 crossing
  # The elastic buffer is written on rx0_clk and read on core_clk, with its
  # Gray write pointer through ct_sync2, and the core reset is synchronized
  # again on the lane side. Bound and hold as for the TX crossing.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx0_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx0_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx0_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_clk]

  # RX lane 1 crossing
  # As lane 0.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx1_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx1_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx1_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx1_clk]
}
