# Each corner is written in a session of its own, because with several corners loaded
# every model gets the slow corner's clock-to-output.
set corner $::env(CORNERS)
set stage $::env(LZD_VIEW_STAGE)
set views $::env(LZD_VIEWS)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The SDC is read without its driving cells, which write_timing_model would otherwise count
# into every arc.
set ::env(LZD_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lzd_engine_$corner -cell_name lzd_engine $views/lzd_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lzd_engine.lef
}
