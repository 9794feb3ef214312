# The project's own sign-off scripts, for the targets that the sign-off command does not measure.
# Each writes $(FLOW_BUILD)/checks/NAME.rpt, ending in PASS or FAIL, and fails on a miss or a missing input.

checks_dir := $(flow_build)/checks

.PHONY: own-checks check-scan-shift check-reset-x check-floorplan-final check-slvt check-idle-power

own-checks: check-scan-shift check-reset-x check-floorplan-final check-slvt check-idle-power

check-scan-shift: $(flow_build)/final.v
	@mkdir -p $(checks_dir)
	python3 flow/checks/scan_shift.py --netlist $< --report $(checks_dir)/scan_shift.rpt \
		--build $(checks_dir)/scan_shift --threads $(FLOW_THREADS)

check-reset-x:
	@mkdir -p $(checks_dir)
	python3 flow/checks/reset_x.py --report $(checks_dir)/reset_x.rpt --build $(checks_dir)/reset_x

check-floorplan-final: $(flow_build)/final.odb $(flow_build)/floorplan.odb
	@mkdir -p $(checks_dir)
	CHECK_DESIGN=$(flow_build)/final.odb CHECK_FLOORPLAN=$(flow_build)/floorplan.odb \
		CHECK_REPORT=$(checks_dir)/floorplan_final.rpt \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/checks/floorplan_final.tcl

check-slvt: $(flow_build)/final.odb
	@mkdir -p $(checks_dir)
	CHECK_DESIGN=$(flow_build)/final.odb CHECK_REPORT=$(checks_dir)/slvt_share.rpt \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/checks/slvt_share.tcl

# Idle against full-load standard-cell power at TT, from gate-level runs of the testbench
check-idle-power: $(flow_build)/final.v $(flow_build)/final.odb
	@mkdir -p $(checks_dir)
	python3 flow/checks/idle_power.py --netlist $< --odb $(flow_build)/final.odb \
		--report $(checks_dir)/idle_power.rpt --build $(checks_dir)/idle_power --threads $(FLOW_THREADS)

# Each own script seen to fail on a planted bad input
.PHONY: own-checks-bad-inputs
own-checks-bad-inputs: $(flow_build)/final.odb $(flow_build)/floorplan.odb
	flow/tests/own_checks_bad_inputs.sh $(flow_build)/final.odb $(flow_build)/floorplan.odb $(checks_dir)/bad_inputs

# The scan shift simulation on a copy of the final netlist with one flop's SE tied low must fail
.PHONY: scan-shift-bad-input
scan-shift-bad-input: $(flow_build)/final.v
	@mkdir -p $(checks_dir)
	python3 flow/tests/scan_shift_bad_input.py $< $(checks_dir)/scan_shift_bad.v
	! python3 flow/checks/scan_shift.py --netlist $(checks_dir)/scan_shift_bad.v \
		--report $(checks_dir)/scan_shift_bad.rpt --build $(checks_dir)/scan_shift_bad --threads $(FLOW_THREADS)

# The idle window's activity given as the workload's must fail the idle-power check
.PHONY: idle-power-bad-input
idle-power-bad-input: $(flow_build)/final.v $(flow_build)/final.odb
	@mkdir -p $(checks_dir)
	flow/tests/idle_power_bad_input.sh $< $(flow_build)/final.odb $(checks_dir)/idle_power $(checks_dir)/idle_power_bad

# Useful skew on two small gated trees: both pass, and the hold-bound one fails with its guard opened
.PHONY: useful-skew-cases
useful-skew-cases:
	FLOW_HOME=$(FLOW_HOME) flow/tests/useful_skew_cases.sh $(checks_dir)/useful_skew_cases

# Parasitics state after master swaps on a small routed design, and the order of swaps,
# stage_parasitics and repair in the post-route stage scripts, bad inputs included
.PHONY: parasitics-state-cases
parasitics-state-cases:
	FLOW_HOME=$(FLOW_HOME) flow/tests/parasitics_state_cases.sh $(checks_dir)/parasitics_state_cases

# The closing ECO's DEF patch list and splice on small DEFs, bad inputs included
.PHONY: def-routing-cases
def-routing-cases:
	PYTHON_EXE=$(PYTHON_EXE) flow/tests/def_routing_cases.sh $(checks_dir)/def_routing_cases

# The scan order guard on the tree database: the script passes, a copy with the old walk must fail
.PHONY: scan-order-bad-input
scan-order-bad-input: $(flow_build)/cts.odb
	flow/tests/scan_order_bad_input.sh $< $(checks_dir)/scan_order_bad

# The testbench at NUM_TAGS = 24 (Verilator): the tag cases and both random runs must pass
BENCH24_BUILD ?= build/bench24
bench24_sources := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard models/*.v)) tb/sqp_tb_pkg.sv tb/sqp_tb_bench_pkg.sv tb/quinault_sqp_tb.sv

.PHONY: bench-tags24
bench-tags24:
	@mkdir -p $(BENCH24_BUILD)
	rm -rf $(BENCH24_BUILD)/obj $(BENCH24_BUILD)/*.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DSQP_NUM_TAGS=24 --top-module quinault_sqp_tb -j $(FLOW_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH24_BUILD)/obj -o bench $(bench24_sources) \
		> $(BENCH24_BUILD)/build.log 2>&1 || { tail -n 20 $(BENCH24_BUILD)/build.log; exit 1; }
	status=0; \
	for run in "tags" "random +seed=1" "random +seed=2"; do \
		log=$(BENCH24_BUILD)/$$(echo $$run | tr -c 'a-z0-9\n' _).log; \
		$(BENCH24_BUILD)/obj/bench +test=$$run +period_ns=1.0 > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q -e '^ERROR' -e '^%Error' -e 'BENCH FAIL' $$log; then \
			echo "+test=$$run at 24 tags: BENCH PASS"; \
		else \
			grep -e '^ERROR' -e '^%Error' $$log | head -n 10; \
			echo "+test=$$run at 24 tags: FAIL (exit $$code), see $$log"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# The testbench against two one-bit slips of the region compare's row fields, which show only for
# a region across a 4 GiB boundary: the vectors and both random runs must pass on rtl/ and fail on
# each slip (flow/tests/bench_region_faults.sh)
BENCH_FAULT_BUILD ?= build/bench_region_faults
.PHONY: bench-region-faults
bench-region-faults:
	flow/tests/bench_region_faults.sh $(BENCH_FAULT_BUILD) $(FLOW_THREADS) $(bench24_sources)
