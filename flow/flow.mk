# Physical flow of quinault_sqp: ORFS synthesis, then our own OpenROAD stages.
# Every step reruns when the content of its inputs changes; dates are not looked at.

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

flow_build := $(abspath $(FLOW_BUILD))
flow_stamps := $(flow_build)/stamps
flow_logs := $(flow_build)/logs
flow_scripts := flow/scripts

# The platform's DONT_USE_CELLS is overwritten on make's command line, so its bars are repeated here.
# DFFHQx4 has no scan twin.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs_work := $(flow_build)/orfs
orfs_results := $(orfs_work)/results/asap7/quinault_sqp/base
# ORFS runs one job at a time. Under a parallel make its two-output synthesis rule would start Yosys twice.
orfs_make := $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(orfs_work) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(flow_dont_use)"

# The band stage runs the closing ECO's route and load sessions and the trim again, under logs of its own
openroad_run_as = FLOW_BUILD=$(flow_build) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(flow_logs)/$(2).log $(flow_scripts)/$(1).tcl

openroad_run = FLOW_BUILD=$(flow_build) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(flow_logs)/$(1).log $(flow_scripts)/$(1).tcl

flow_common := flow/settings.tcl $(flow_scripts)/setup.tcl flow/constraints/func.sdc

# A stage whose later session fails leaves no database that make would take as built
.DELETE_ON_ERROR:

.PHONY: synth floorplan place route gds ci-flow flow-report FORCE
FORCE:

# Post-route stages
# Route repair, the closing ECO and the band stage edit on the detailed route's extraction and leave
# their changed nets unwired, the trim swaps flavours only, and the fix stage routes the whole die once.
# FLOW_ROUTE_EACH_STAGE=1 makes each of them route the whole die again, as in runs r31 to r34 (the
# flow of commit 308e25f); the stages read it from their environment, and it joins their hashes.
FLOW_ROUTE_EACH_STAGE ?= 0
route_mode_tag := $(if $(filter 1,$(FLOW_ROUTE_EACH_STAGE)), route each stage)
$(foreach stage,route_repair route_eco route_trim route_band route_fix,$(eval route_mode_tag_$(stage) := $(route_mode_tag)))
export FLOW_ROUTE_EACH_STAGE

# Content hashes
# A stamp is rewritten only when the hash of its inputs changes, so make sees a new date exactly then.
$(flow_stamps)/%.hash: FORCE
	@mkdir -p $(flow_stamps) $(flow_logs)
	@{ echo "$(hash_inputs_$*)$(route_mode_tag_$*)"; cat $(hash_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis
hash_inputs_synth := $(sort $(wildcard rtl/*.sv)) flow/config.mk $(flow_scripts)/synth.tcl \
	flow/constraints/func.sdc $(flow_scripts)/cell_count.tcl

synth: $(flow_build)/synth.v

$(flow_build)/synth.v: $(flow_stamps)/synth.hash
	rm -rf $(orfs_work)/results $(orfs_work)/logs $(orfs_work)/reports $(orfs_work)/objects
	$(orfs_make) synth
	cp $(orfs_results)/1_2_yosys.v $@.tmp
	FLOW_BUILD=$(flow_build) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(flow_logs)/cell_count.log $(flow_scripts)/cell_count.tcl
	mv -f $@.tmp $@

# OpenROAD stages, each from the database of the one before
# The hash of a stage is taken once the stage before it is up to date.
define flow_stage
hash_inputs_$(1) := $(2) $(flow_scripts)/$(1).tcl $(flow_common) $(3)
$(flow_stamps)/$(1).hash: $(2)
$(flow_build)/$(1).odb: $(flow_stamps)/$(1).hash
	$$(call openroad_run,$(1))
endef

$(eval $(call flow_stage,floorplan,$(flow_build)/synth.v,$(flow_scripts)/outline.tcl $(flow_scripts)/macros.tcl $(flow_scripts)/pins.tcl))
$(eval $(call flow_stage,scan_swap,$(flow_build)/floorplan.odb))
$(eval $(call flow_stage,tapcell,$(flow_build)/scan_swap.odb))
$(eval $(call flow_stage,pdn,$(flow_build)/tapcell.odb))
$(eval $(call flow_stage,global_place,$(flow_build)/pdn.odb))
$(eval $(call flow_stage,scan_stitch,$(flow_build)/global_place.odb))
$(eval $(call flow_stage,repair_timing,$(flow_build)/scan_stitch.odb))
$(eval $(call flow_stage,detail_place,$(flow_build)/repair_timing.odb))

$(eval $(call flow_stage,cts,$(flow_build)/detail_place.odb,$(flow_scripts)/corners.tcl))
$(eval $(call flow_stage,cts_repair,$(flow_build)/cts.odb,$(flow_scripts)/corners.tcl $(flow_scripts)/scan_order.tcl))
$(eval $(call flow_stage,global_route,$(flow_build)/cts_repair.odb,$(flow_scripts)/corners.tcl))
$(eval $(call flow_stage,detail_route,$(flow_build)/global_route.odb,$(flow_scripts)/corners.tcl))
$(eval $(call flow_stage,route_repair,$(flow_build)/detail_route.odb,$(flow_scripts)/corners.tcl $(flow_scripts)/useful_skew.tcl))
$(eval $(call flow_stage,route_trim,$(flow_build)/route_eco.odb,$(flow_scripts)/corners.tcl $(flow_scripts)/useful_skew.tcl $(flow_scripts)/band.tcl))
$(eval $(call flow_stage,final,$(flow_build)/route_fix.odb,$(flow_scripts)/corners.tcl))

# Closing ECO on the routed database. Where it changes footprints, the unchanged nets that the
# incremental route unwired get their wiring back from the DEF written before the ECO, the nets of
# the changed cells are routed in a session of their own from that DEF with every other net held,
# and their wiring is spliced in. The stage's database is then read from the spliced DEF.
hash_inputs_route_eco := $(flow_build)/route_repair.odb $(addprefix $(flow_scripts)/,route_eco.tcl \
	route_eco_route.tcl route_eco_load.tcl def_routing.py corners.tcl useful_skew.tcl parasitics.tcl) $(flow_common)
$(flow_stamps)/route_eco.hash: $(flow_build)/route_repair.odb
$(flow_build)/route_eco.odb: $(flow_stamps)/route_eco.hash
	rm -f $@ $(flow_build)/route_eco.spef $(flow_build)/route_eco_patch.def
	$(call openroad_run,route_eco)
	if [ -f $(flow_build)/route_eco_patch.def ]; then \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_eco_patch.def \
			$(flow_build)/route_eco_base.def $(flow_build)/route_eco_restore.txt $(flow_build)/route_eco_held.def && \
		PYTHON_EXE=$(PYTHON_EXE) $(call openroad_run,route_eco_route) && \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_eco_held.def \
			$(flow_build)/route_eco_routed.def $(flow_build)/route_eco_nets.txt $(flow_build)/route_eco.def && \
		$(call openroad_run,route_eco_load); fi
	test -f $@ -a -f $(flow_build)/route_eco.spef

# Band stage on the trimmed database. Where it changes a clock cell, the route and load sessions of
# the closing ECO run as they do there, so the router visits the whole die with no net held, and the
# trim runs once more on the new extraction.
hash_inputs_route_band := $(flow_build)/route_trim.odb $(flow_build)/route_eco.spef $(addprefix $(flow_scripts)/,route_band.tcl \
	band.tcl route_trim.tcl route_eco_route.tcl route_eco_load.tcl def_routing.py corners.tcl useful_skew.tcl \
	parasitics.tcl) $(flow_common)
$(flow_stamps)/route_band.hash: $(flow_build)/route_trim.odb
$(flow_build)/route_band.odb: $(flow_stamps)/route_band.hash
	rm -f $@ $(flow_build)/route_band.spef $(flow_build)/route_band_patch.def
	$(call openroad_run,route_band)
	if [ -f $(flow_build)/route_band_patch.def ]; then \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_band_patch.def \
			$(flow_build)/route_band_base.def $(flow_build)/route_band_restore.txt $(flow_build)/route_band_held.def && \
		ROUTE_STAGE=route_band PYTHON_EXE=$(PYTHON_EXE) $(call openroad_run_as,route_eco_route,route_band_route) && \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_band_held.def \
			$(flow_build)/route_band_routed.def $(flow_build)/route_band_nets.txt $(flow_build)/route_band.def && \
		ROUTE_STAGE=route_band $(call openroad_run_as,route_eco_load,route_band_load) && \
		TRIM_FROM=route_band TRIM_TO=route_band $(call openroad_run_as,route_trim,route_band_trim); fi
	test -f $@ -a -f $(flow_build)/route_band.spef

# Fix stage on the band stage's database: slew and hold repair and the nets of flow/route_fix_nets.txt
# routed again, then threshold swaps to setup and hold margins for sign-off's extraction on the new
# extraction. The route holds no net, as the band stage's: held, the 95 changed nets of run r34 kept
# 35,678 near nets as routed nets and the session took 45 GB before its first iteration.
hash_inputs_route_fix := $(flow_build)/route_band.odb $(flow_build)/route_band.spef flow/route_fix_nets.txt \
	$(addprefix $(flow_scripts)/,route_fix.tcl fix.tcl route_fix_trim.tcl band.tcl route_eco_route.tcl \
	route_eco_load.tcl def_routing.py corners.tcl useful_skew.tcl) $(flow_common)
$(flow_stamps)/route_fix.hash: $(flow_build)/route_band.odb
$(flow_build)/route_fix.odb: $(flow_stamps)/route_fix.hash
	rm -f $@ $(flow_build)/route_fix.spef $(flow_build)/route_fix_patch.def
	$(call openroad_run,route_fix)
	if [ -f $(flow_build)/route_fix_patch.def ]; then \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_fix_patch.def \
			$(flow_build)/route_fix_base.def $(flow_build)/route_fix_restore.txt $(flow_build)/route_fix_held.def && \
		ROUTE_STAGE=route_fix PYTHON_EXE=$(PYTHON_EXE) $(call openroad_run_as,route_eco_route,route_fix_route) && \
		$(PYTHON_EXE) $(flow_scripts)/def_routing.py splice $(flow_build)/route_fix_held.def \
			$(flow_build)/route_fix_routed.def $(flow_build)/route_fix_nets.txt $(flow_build)/route_fix.def && \
		ROUTE_STAGE=route_fix $(call openroad_run_as,route_eco_load,route_fix_load); fi
	$(call openroad_run,route_fix_trim)
	test -f $@ -a -f $(flow_build)/route_fix.spef

floorplan: $(flow_build)/floorplan.odb

place: $(flow_build)/detail_place.odb

route: $(flow_build)/final.odb

# The final stage writes the DEF and the netlist with its database
$(flow_build)/final.def $(flow_build)/final.v: $(flow_build)/final.odb ;

# GDS, streamed by KLayout with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so it is written next to the DEF.
# The fakeram and fakeregfile macros have no layout in the platform, so their cells stay empty.
# KLayout takes the format from the file's extension, so the partial file ends in .gds.
klayout_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach m,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
cell_gds := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(flow_build)/final.gds

$(flow_build)/final.gds: $(flow_build)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(flow_build)/klayout.lyt --lef-files $(klayout_lefs) --reference-dir $(flow_build)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=quinault_sqp -rd in_def=$(flow_build)/final.def \
		-rd in_files="$(cell_gds)" -rd seal_file="" -rd out_file=$(flow_build)/final.tmp.gds -rd tech_file=$(flow_build)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(flow_logs)/gds.log 2>&1 || { tail -20 $(flow_logs)/gds.log; exit 1; }
	mv -f $(flow_build)/final.tmp.gds $@

# CI: the flow through global placement and stitching, held to its constraints and to the floorplan and scan targets
hash_inputs_ci := $(flow_build)/scan_stitch.odb $(flow_build)/floorplan.odb $(flow_scripts)/ci_checks.tcl \
	$(flow_scripts)/check_floorplan.tcl flow/constraints/scan_shift.sdc $(flow_common)

ci-flow: $(flow_build)/ci.ok

$(flow_stamps)/ci.hash: $(flow_build)/scan_stitch.odb $(flow_build)/floorplan.odb
$(flow_build)/ci.ok: $(flow_stamps)/ci.hash
	rm -f $@
	FLOW_MODE=func $(call openroad_run,ci_checks)
	FLOW_MODE=scan_shift FLOW_BUILD=$(flow_build) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit \
		-threads $(FLOW_THREADS) -log $(flow_logs)/ci_checks_scan_shift.log $(flow_scripts)/ci_checks.tcl
	FLOW_DESIGN=$(flow_build)/scan_stitch.odb FLOW_FLOORPLAN=$(flow_build)/floorplan.odb \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(flow_logs)/check_floorplan.log $(flow_scripts)/check_floorplan.tcl
	touch $@

# Placed timing, one corner a session, and congestion from a global route
flow-report: $(flow_build)/detail_place.odb
	FLOW_CORNER=SS $(call openroad_run,report)
	mv -f $(flow_logs)/report.log $(flow_logs)/report_SS.log
	FLOW_CORNER=FF $(call openroad_run,report)
	mv -f $(flow_logs)/report.log $(flow_logs)/report_FF.log
	$(call openroad_run,congestion)

# Routed layout picture for the README, from the GDS
.PHONY: routed-picture
routed-picture: $(flow_build)/final.gds
	PICTURE_GDS=$< PICTURE_PNG=doc/images/routed.png $(PYTHON_EXE) $(flow_scripts)/routed_picture.py
