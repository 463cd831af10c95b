set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set engine_width $::env(LZD_ENGINE_WIDTH)
set engine_height $::env(LZD_ENGINE_HEIGHT)
set spine_west [expr {$west + $engine_width}]
set spine_east [expr {$west + $engine_width + 2 * $::env(LZD_CHANNEL) + $::env(LZD_SPINE)}]
set south [expr {ceil([[$block getCoreArea] yMin] / double($dbu) / 0.048) * 0.048}]
set row_channel_south [expr {$south + $engine_height}]
set row_channel_north [expr {$south + $engine_height + $::env(LZD_ROW_CHANNEL)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# SOUTH EDGE
# Stream, descriptor, clock and test pins sit on M5 and M7 under the spine and its two
# channels. The descriptor and the compressed input enter west of the middle, and the
# decompressed output leaves east of it.
set span [expr {$spine_east - $spine_west}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_west [expr {$spine_west + 0.42 * $span}]] \
  -pin_names [port_names {s_desc_valid s_desc_ready s_desc_data[*] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tkeep[*] s_axis_tid[*] s_axis_tdata[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_west + 0.43 * $span}] [expr {$spine_west + 0.57 * $span}]] \
  -pin_names [port_names {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_west + 0.58 * $span}] $spine_east] \
  -pin_names [port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*] m_axis_tid[*] m_axis_tkeep[*] m_axis_tdata[*]}]

# WEST EDGE
# The APB pins enter on M4 and M6 at the mouth of the channel between u_engine0 and u_engine2.
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$row_channel_south + 0.5}] [expr {$row_channel_north - 0.5}]] \
  -pin_names [port_names {pclk presetn psel penable pwrite paddr[*] pwdata[*] pready pslverr irq prdata[*]}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
