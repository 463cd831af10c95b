# The SDC of one mode as the routed database reads it, with the tree built, so that the port
# budgets stand as numbers against the mean clock arrival.
set cell $::env(DESIGN_NAME)
set mode $::env(LZD_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The hand-off holds the test controls as sign-off does. The flow leaves them free.
unset -nocomplain ::env(LZD_FLOW_TEST_FREE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$cell.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(LZD_HANDOFF)/$cell.$mode.sdc
