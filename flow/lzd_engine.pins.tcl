set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]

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

proc edge_group {patterns low high height} {
  set names [port_names $patterns]
  set region [format "right:%.3f-%.3f" [expr {$low * $height}] [expr {$high * $height}]]
  set_io_pin_constraint -pin_names $names -region $region -group -order
}

# PORT GROUPS
# Every port sits on the east edge on M4, facing the spine. From the south: the output
# stream, because the merger is at the spine's south end, then status, clock and test
# controls at mid height, the command, and the input stream, which runs over the north band
# to the range decoder.
edge_group {out_valid out_ready out_last out_keep[*] out_data[*]} 0.04 0.44 $height
edge_group {sts_idle sts_code[*]} 0.45 0.47 $height
edge_group {clk rst_n test_mode scan_en scan_in[*] scan_out[*]} 0.48 0.53 $height
edge_group {cmd_valid cmd_ready cmd_lc[*] cmd_lp[*] cmd_pb[*] cmd_unc_len[*]} 0.54 0.60 $height
edge_group {in_valid in_ready in_last in_bytes[*] in_data[*]} 0.62 0.96 $height

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
