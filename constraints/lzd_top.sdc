set mode func
if {[info exists sdc_mode]} {
  set mode $sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lzd_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 1111 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The engine's timing views give only its late clock-to-output delays, which the early derate
# above would take for early ones. In the engine's own sessions an output's early arrival is
# down to 0.936 of its late one (out_valid at every corner, runs/engine_view_hold.rst), so the
# views need an early derate of at most 0.95 x 0.936 = 0.889 for hold from an engine output
# to read as it would flat. 0.88 leaves room for a rebuilt engine (make check-view-derate).
# A flat session has no such cell and no instance derate.
set engine_views [get_lib_cells -quiet */lzd_engine]
if {[llength $engine_views]} {
  set_timing_derate -early 0.88 -cell_delay $engine_views
}

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode holds the clock gates' test enable and the scan muxes low. The physical
  # flow leaves both free, so that placement buffers their nets and the shift paths get hold
  # repair. Every timing check holds them low.
  if {![info exists ::env(LZD_FLOW_TEST_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # The engines' timing views keep their scan input arcs, which the case analysis here
    # cannot reach. The scan inputs are used only in shift, which times them.
    set_false_path -from [get_ports {scan_in[*]}]
  } else {
    # Free in the flow, the controls still switch only between modes and settle before a
    # shift cycle of 10 ns, so their paths get nine clk cycles.
    set_multicycle_path -setup 9 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 8 -from [get_ports {test_mode scan_en}]

    # Their paths into the pclk registers would otherwise take the one-period bound of the
    # clk to pclk crossing below, which outranks a multicycle path.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks pclk]

    # The scan inputs feed only shift paths, which run at 10 ns. Chains 0 to 15 pass straight
    # through to the engines, whose own half cycle would leave nothing for the spine.
    set_multicycle_path -setup 9 -from [get_ports {scan_in[*]}]
    set_multicycle_path -hold 8 -from [get_ports {scan_in[*]}]
  }
} else {
  # Shift mode opens every clock gate and selects the scan inputs.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# A flat session of both levels names the registers that the top's own session takes, since
# at_mean_arrival would measure the engines' registers there too (make check-flat-timing).
if {[info exists ::lzd_port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::lzd_port_reference clk]]]
  set apb [list -clock pclk -reference_pin [get_pins [dict get $::lzd_port_reference pclk]]]
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
}

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid
  s_desc_data[*] s_desc_valid}]
set stream_outputs [get_ports {s_axis_tready s_desc_ready}]
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast
  m_axis_tvalid}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
# Chain 19 runs through the APB registers and is shifted by pclk. The other chains are on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

if {$mode eq "func"} {
  # COMPRESSED INPUT AND DESCRIPTOR PORTS
  set_input_delay {*}$core -max 500 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 500 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # DECOMPRESSED OUTPUT PORTS
  set_input_delay {*}$core -max 450 $result_inputs
  set_input_delay {*}$core -min 0 $result_inputs
  set_output_delay {*}$core -max 450 $result_outputs
  set_output_delay {*}$core -min 0 $result_outputs

  # APB PORTS
  set_input_delay {*}$apb -max 4000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 4000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs

  # TEST PORTS
  set core_test_inputs [get_ports [list test_mode scan_en {*}$core_scan_in]]
  set_input_delay {*}$core -max 500 $core_test_inputs
  set_input_delay {*}$core -min 0 $core_test_inputs
  set_input_delay {*}$apb -max 4000 [get_ports {scan_in[19]}]
  set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]

  # The scan outputs are observed only in shift mode. They keep a budget, so that every
  # output has one, under a false path.
  set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
  set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
  set_output_delay {*}$apb -max 4000 [get_ports {scan_out[19]}]
  set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  # SHIFT MODE PORTS
  # The tester drives both clocks from one source in this mode.
  set core_inputs [concat $stream_inputs $result_inputs [get_ports [list test_mode scan_en {*}$core_scan_in]]]
  set core_outputs [concat $stream_outputs $result_outputs [get_ports $core_scan_out]]
  set apb_inputs [concat $apb_inputs [get_ports {scan_in[19]}]]
  set apb_outputs [concat $apb_outputs [get_ports {scan_out[19]}]]
  set_input_delay {*}$core -max 4000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 4000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$apb -max 4000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 4000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs
}

# CLOCK CROSSINGS
# Status and control cross between clk and pclk through two-flop synchronizers with
# handshakes. Each crossing keeps a bound of one clk period, so the bits of a held value
# arrive within one sample of the fast clock. Hold is not checked across the crossing.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously into their synchronizers and release through them. They
# get an input delay of zero, so that every input has one, and are bounded like a crossing,
# with no hold check. The delay is set at the clock's port, not at the registers' mean
# arrival: a bound that ignores clock latency still counts a reference pin's arrival, which
# read -979.8 ps on the pin-to-pin bound below after the top's tree (run 62).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# A falling reset clears the handshake outputs through its synchronizer's clear arc and an
# AND, without a clock edge. The clear arcs are timed here, which the timer leaves out by
# default, so that the whole path from each reset pin to those outputs is bounded: 300 ps on
# chip for the core outputs and 2,000 ps for the APB outputs, counted with the port's output
# delay. The output delays differ by mode, so the bounds do too.
set ::sta_preset_clear_arcs_enabled 1
if {$mode eq "func"} {
  set stream_bound 800
  set result_bound 750
} else {
  set stream_bound 4300
  set result_bound 4300
}
set_max_delay $stream_bound -from [get_ports rst_n] -to [get_ports {s_axis_tready s_desc_ready}]
set_max_delay $result_bound -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
set_max_delay 6000 -from [get_ports presetn] -to [get_ports {pready pslverr prdata[*] irq}]

# The same outputs rise again on the synchronizer's release, a clocked edge. That segment keeps
# the on-chip figures above from the second flop's clock pin, like the drop.
set reset_syncs [get_cells * -filter "ref_name =~ DFFASRHQN*"]
set_max_delay $stream_bound -ignore_clock_latency -from $reset_syncs -to [get_ports {s_axis_tready s_desc_ready}]
set_max_delay $result_bound -ignore_clock_latency -from $reset_syncs -to [get_ports m_axis_tvalid]
set_max_delay 6000 -ignore_clock_latency -from $reset_syncs -to [get_ports {pready pslverr prdata[*] irq}]
