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

# Ready-driven enables
# cap_tready, rdreq_ready and db_ready act in the cycle in which they arrive. A leaf gate on an enable
# that depends on one of them would see the ready a gate delay before the registers' clock, so these
# flip-flops have their enable turned back into a hold multiplexer first. clockgate cannot be given
# a selection, since it skips a module that is only partly selected.
select -assert-count 3 w:cap_tready w:rdreq_ready w:db_ready
select -set ready_cone w:cap_tready w:rdreq_ready %u w:db_ready %u {%co*:-[Q,GCLK]}
select -set ready_flops @ready_cone w:* %i {%co1:+[E]} {t:$_*DFF*} %i
tee -o $::env(REPORTS_DIR)/synth_ready_flops.txt stat @ready_flops
dffunmap -ce-only @ready_flops

# Leaf clock gates
# Yosys leaves the gate's SE pin tied low; the scan stitching stage moves every ICG's SE onto scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

# No gate may take a ready at its enable
select -set ready_cone w:cap_tready w:rdreq_ready %u w:db_ready %u {%co*:-[Q,GCLK]}
select -assert-none @ready_cone w:* %i {%co1:+[ENA]} {t:ICG*} %i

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
