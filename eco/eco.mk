# ECO revision of quinault_sqp: the read-request pins on the west edge and the tighter completion and
# read-request budgets, as a script on the base's routed database. Included after flow/flow.mk.

eco_build := $(flow_build)/eco
eco_signoff_config := signoff/quinault_sqp_eco.toml
eco_signoff_out = $(SIGNOFF_OUT)/eco
eco_corners := SS TT FF
ECO_THREADS ?= 4

.PHONY: eco eco-early eco-signoff eco-checks eco-disturbed check-floorplan-eco eco-checks-bad-inputs \
	$(addprefix eco-budgets-,$(eco_corners))

eco: $(eco_build)/final.gds

# The ECO starts from the base's final database, which the base's sign-off judges and the revision's
# [frozen] table compares with, and the parasitics of the base's last route (the fix stage's). Its fill is removed
# first and laid again after routing.
hash_inputs_eco := $(flow_build)/final.odb $(flow_build)/route_fix.spef eco/eco.tcl eco/eco.mk eco/constraints/func.sdc flow/pins/quinault_sqp_eco.pins \
	$(addprefix $(flow_scripts)/,route_eco_route.tcl route_eco_load.tcl route_fix_trim.tcl fix.tcl band.tcl useful_skew.tcl \
	def_routing.py final.tcl corners.tcl) $(flow_common)

# After the route and its extraction, the fix stage's threshold swaps take setup and hold to its
# margins with the revision's constraints, since the route moves every net (run r30 read -34.3 ps at
# the completion inputs with nothing after it, review Z18). A swap keeps every wire. The swaps reach
# any data cell on a path below the margins, because the route rewires the whole die, and leave
# every cell that drives a clock net as it is, since the frozen table compares their masters.
# The changed nets are routed as the closing ECO stage routes its own, from the script's DEF with the
# unchanged nets' wiring spliced back and no net held. The route visits the whole die, about an hour
# and 48 GB here, but a held route of the 2,204 nets of run r28 stood at 1,853 violations against held
# wiring after five iterations, which the router cannot move.
ECO_ROUTE_THREADS ?= $(ECO_THREADS)
eco_route_hold := ECO_ROUTE_HOLD=0
eco_run = ECO_BASE=$(flow_build)/final.odb ECO_BASE_SPEF=$(flow_build)/route_fix.spef FLOW_BUILD=$(eco_build) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(2) \
	openroad -no_init -no_splash -exit -threads $(2) -log $(eco_build)/logs/$(notdir $(basename $(1))).log $(1)

$(flow_stamps)/eco.hash: $(flow_build)/final.odb
$(eco_build)/final.odb: $(flow_stamps)/eco.hash
	@mkdir -p $(eco_build)/logs
	rm -f $@ $(eco_build)/route_eco_patch.def
	$(call eco_run,eco/eco.tcl,$(ECO_THREADS))
	$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(eco_build)/route_eco_patch.def \
		$(eco_build)/route_eco_base.def $(eco_build)/route_eco_restore.txt $(eco_build)/route_eco_held.def
	$(eco_route_hold) PYTHON_EXE=$(PYTHON_EXE) $(call eco_run,$(flow_scripts)/route_eco_route.tcl,$(ECO_ROUTE_THREADS))
	$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(eco_build)/route_eco_held.def \
		$(eco_build)/route_eco_routed.def $(eco_build)/route_eco_nets.txt $(eco_build)/route_eco.def
	FLOW_SDC=eco/constraints/func.sdc $(call eco_run,$(flow_scripts)/route_eco_load.tcl,$(ECO_THREADS))
	TRIM_FROM=route_eco TRIM_CLOCK_CELLS=0 FLOW_SDC=eco/constraints/func.sdc $(call eco_run,$(flow_scripts)/route_fix_trim.tcl,$(ECO_THREADS))
	FLOW_FINAL_FROM=route_eco $(call eco_run,$(flow_scripts)/final.tcl,$(ECO_THREADS))

$(eco_build)/final.def $(eco_build)/final.v: $(eco_build)/final.odb ;

# GDS as the base's, from the revision's DEF
$(eco_build)/final.gds: $(eco_build)/final.odb
	@mkdir -p $(eco_build)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(eco_build)/klayout.lyt --lef-files $(klayout_lefs) --reference-dir $(eco_build)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=quinault_sqp -rd in_def=$(eco_build)/final.def \
		-rd in_files="$(cell_gds)" -rd seal_file="" -rd out_file=$(eco_build)/final.tmp.gds -rd tech_file=$(eco_build)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(eco_build)/logs/gds.log 2>&1 || { tail -20 $(eco_build)/logs/gds.log; exit 1; }
	mv -f $(eco_build)/final.tmp.gds $@

# Constraints and taps of the revision on the base's placed and stitched database
eco-early: $(flow_build)/scan_stitch.odb
	signoff run $(eco_signoff_config) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_BUILD) -D eco=$(FLOW_BUILD)/eco \
		--early $(FLOW_BUILD)/scan_stitch.odb --out $(SIGNOFF_OUT)/eco_early

# Sign-off of the revision, then its own checks on the parasitics that the run extracted. Each exit
# status is kept so that both verdicts are printed. The sub-make has a line of its own, since make -n
# runs every line that holds $(MAKE).
eco-signoff: $(eco_build)/final.gds
	@mkdir -p $(SIGNOFF_OUT) $(checks_dir)
	signoff run $(eco_signoff_config) -j $(ECO_THREADS) $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) -D eco=$(FLOW_BUILD)/eco \
		--out $(eco_signoff_out); echo $$? > $(checks_dir)/eco_signoff.exit
	$(MAKE) --no-print-directory -k eco-checks; echo $$? > $(checks_dir)/eco_checks.exit
	tail -q -n 1 $(checks_dir)/eco_*.rpt
	test $$(cat $(checks_dir)/eco_signoff.exit) -eq 0 -a $$(cat $(checks_dir)/eco_checks.exit) -eq 0

# Disturbed share, the tightened budgets at each corner, the moved pins, the SLVT share and idle power
eco-checks: eco-disturbed $(addprefix eco-budgets-,$(eco_corners)) check-floorplan-eco eco-slvt eco-idle-power

.PHONY: eco-slvt eco-idle-power
eco-slvt: $(eco_build)/final.odb
	@mkdir -p $(checks_dir)
	CHECK_DESIGN=$< CHECK_REPORT=$(checks_dir)/eco_slvt_share.rpt \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/checks/slvt_share.tcl

eco-idle-power: $(eco_build)/final.v $(eco_build)/final.odb
	@mkdir -p $(checks_dir)
	python3 flow/checks/idle_power.py --netlist $< --odb $(eco_build)/final.odb \
		--report $(checks_dir)/eco_idle_power.rpt --build $(checks_dir)/eco_idle_power --threads $(FLOW_THREADS)

eco-disturbed: $(eco_build)/final.odb
	@mkdir -p $(checks_dir)
	rm -f $(checks_dir)/eco_disturbed.rpt
	CHECK_BASE=$(flow_build)/final.odb CHECK_DESIGN=$< CHECK_REPORT=$(checks_dir)/eco_disturbed.rpt \
		openroad -no_init -no_splash -exit -threads 1 flow/checks/eco_disturbed.tcl

$(addprefix eco-budgets-,$(eco_corners)): eco-budgets-%: $(eco_build)/final.odb
	@mkdir -p $(checks_dir)
	rm -f $(checks_dir)/eco_budgets_$*.rpt
	CHECK_DESIGN=$< CHECK_SPEF=$(eco_signoff_out)/parasitics/$*.spef CHECK_CORNER=$* CHECK_SDC=eco/constraints/func.sdc \
		CHECK_REPORT=$(checks_dir)/eco_budgets_$*.rpt FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit -threads 1 flow/checks/eco_budgets.tcl

check-floorplan-eco: $(eco_build)/final.odb $(flow_build)/floorplan.odb
	@mkdir -p $(checks_dir)
	rm -f $(checks_dir)/eco_floorplan.rpt
	CHECK_DESIGN=$< CHECK_FLOORPLAN=$(flow_build)/floorplan.odb CHECK_REVISION=quinault_sqp_eco \
		CHECK_REPORT=$(checks_dir)/eco_floorplan.rpt \
		openroad -no_init -no_splash -exit -threads 1 flow/checks/floorplan_final.tcl

# Each check seen to fail on a bad input: the placed base, from which the tree and repair differ by
# far more than 3%, and the base's own budgets in place of the revision's
eco-checks-bad-inputs: $(eco_build)/final.odb $(flow_build)/detail_place.odb
	@mkdir -p $(checks_dir)/bad_inputs
	! CHECK_BASE=$(flow_build)/detail_place.odb CHECK_DESIGN=$(eco_build)/final.odb \
		CHECK_REPORT=$(checks_dir)/bad_inputs/eco_disturbed.rpt \
		openroad -no_init -no_splash -exit -threads 1 flow/checks/eco_disturbed.tcl
	! CHECK_DESIGN=$(eco_build)/final.odb CHECK_SPEF=$(eco_signoff_out)/parasitics/SS.spef CHECK_CORNER=SS \
		CHECK_SDC=flow/constraints/func.sdc CHECK_REPORT=$(checks_dir)/bad_inputs/eco_budgets_SS.rpt FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit -threads 1 flow/checks/eco_budgets.tcl
