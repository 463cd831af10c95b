# Extraction for the timing ECO (flow/eco.tcl) and the routed repair (flow/route_fix.tcl), in a
# session of its own: extract_parasitics
# drops the detailed router's patches from the database in memory, so the session that writes
# the ECO's database must not run it (on run 21 the written engine then failed sign-off's
# routing check with 14,638 minimum-area markers on M2).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LZD_ECO_IN) 5_route.sdc
set_thread_count $::env(NUM_CORES)

# As at sign-off: the platform's cut resistances (setRC.tcl, in kilo-ohms) on the via layers,
# then RCX, and one SPEF for every corner. Nothing is written but the SPEF.
foreach {layer kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02
                      V6 8.20E-03 V7 8.20E-03 V8 6.30E-03 V9 6.30E-03} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut ne "NULL"} { $cut setResistance [expr {$kohm * 1000.0}] }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef eco.spef
if {[env_var_exists_and_non_empty LZD_SPEF_OUT]} { set spef $::env(LZD_SPEF_OUT) }
write_spef $::env(RESULTS_DIR)/$spef
puts "eco_extract: done"
