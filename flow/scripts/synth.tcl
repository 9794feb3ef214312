# Yosys synthesis of quinault_sqp, run by ORFS as its SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# Arrays are mapped to flip-flops here, one word for each RTL element. The memory pass inside synth merges
# fixed-index ports into wide words, and the flip-flops then take the names of those words, which the RTL comparison cannot pair.
yosys proc
flatten
memory -nowiden -nordff

# Coarse and fine generic synthesis, flat
# State machines keep their RTL encoding and register names, which keeps equivalence and path reports readable.
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Leaf clock gates
# Yosys leaves the gate's SE pin tied low; the scan stitching stage moves every ICG's SE onto scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

# Register names
splitnets
yosys rename -wire t:*DFF*

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt

setundef -zero

# Combinational mapping
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
