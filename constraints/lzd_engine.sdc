set mode func
if {[info exists sdc_mode]} {
  set mode $sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lzd_engine.sdc: unknown mode $mode"
}

# CLOCK
# The engine clock is the gated copy from the engine's root clock gate at the top.
if {$mode eq "func"} {
  create_clock -name clk -period 1111 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode holds the clock gates' test enable and the scan muxes low. The physical
  # flow leaves both free, so that placement buffers their nets and the shift paths get hold
  # repair. Every timing check holds them low.
  if {![info exists ::env(LZD_FLOW_TEST_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Free in the flow, the controls still switch only between modes and settle before a
    # shift cycle of 10 ns, so their paths get nine clk cycles.
    set_multicycle_path -setup 9 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 8 -from [get_ports {test_mode scan_en}]
  }
} else {
  # Shift mode opens every clock gate and selects the scan inputs.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, because write_timing_model would count the
# driver into every arc.
set inputs [all_inputs]
if {![info exists ::env(LZD_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# Every engine port is registered inside the partition and again in the spine at the top,
# so the cycle is split evenly. The top's half covers its register, the spine wire and the
# channel of at most 12 um. The engine's half covers the east strip up to its port register.
set data_inputs [get_ports {rst_n cmd_valid cmd_unc_len[*] cmd_lc[*] cmd_lp[*] cmd_pb[*]
  in_data[*] in_last in_bytes[*] in_valid out_ready}]
set data_outputs [get_ports {cmd_ready in_ready out_data[*] out_keep[*] out_last out_valid
  sts_code[*] sts_idle}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 555 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 555 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
  set_input_delay {*}$outside -max 555 [get_ports {test_mode scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]

  # The scan outputs are observed only in shift mode. They keep a budget, so that every
  # output has one, under a false path.
  set_output_delay {*}$outside -max 555 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
