source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# HARDENED BLOCKS
# A block instantiated with parameters becomes a derived black box. Its cells go back to
# the block's own name, which its LEF and Liberty views carry.
foreach name [env_var_or_empty SYNTH_HARD_BLOCKS] {
  chtype -set $name t:\$paramod\\$name\\*
  hierarchy -top $::env(DESIGN_NAME)
}

# COARSE
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Every group of at least four flops on one enable gets an ICG. Its SE pin is tied low here
# and moved to test_mode on the database, because test_mode is not a port of inner modules.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_R

# FLOPS
# Register names are kept on the flops so that scan ordering and equivalence can find them.
renames -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# SLVT is kept out of mapping and left to timing repair, which swaps only the critical cells.
set abc_dont_use {}
foreach pattern [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend abc_dont_use -dont_use $pattern
}
abc {*}$abc_args {*}$abc_dont_use
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
