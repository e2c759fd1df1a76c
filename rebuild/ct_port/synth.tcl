# Synthesis of the partition rebuild (release 1.4): release 1.2's script
# (flow/common/synth.tcl) with the modules of SYNTH_UNGROUP_MODULES ungrouped.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, keeping the larger modules
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# The modules named in SYNTH_UNGROUP_MODULES lose the kept hierarchy, so that
# 'synth -flatten' merges them into their parents and the constants on their
# inputs (the CRC terms' zero seed, the beats' unused bits) propagate into
# their logic. The release kept them, and left a tie cell on each such input.
foreach name $::env(SYNTH_UNGROUP_MODULES) {
  set modules [tee -q -s result.string select -list-mod "$name*"]
  if {![llength [split [string trim $modules]]]} {
    error "synth: no module $name to ungroup"
  }
  setattr -mod -unset keep_hierarchy "$name*"
  log "synth: ungrouped [llength [split [string trim $modules]]] modules of $name"
}
synth -flatten -run coarse:fine -extra-map $adder_map

# XOR chains, as an unrolled CRC leaves them, become balanced trees
memory_map
opt -full
techmap
opt -fast
extract_reduce -allow-off-chain t:\$_XOR_
opt_clean

synth -top $::env(DESIGN_NAME) -run fine: -extra-map $adder_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# register banks with a shared enable
# The gate's SE pin is tied low here and moved onto scan_enable by the scan swap
# after floorplan, so that gated banks still shift.
set clock_gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$clock_gate

# flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
