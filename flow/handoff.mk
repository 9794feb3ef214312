# Hand-off views of both revisions: GDS, LEF abstract, Liberty and SPEF at each corner, netlists and
# the SDC of each mode. Included after flow/flow.mk.

handoff_corners := SS TT FF
handoff_modes := func scan_shift

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

handoff_session = HANDOFF_DESIGN=$(2) HANDOFF_OUT=$(3) FLOW_BUILD=$(flow_build) FLOW_HOME=$(FLOW_HOME) \
	FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	-log $(3)/logs/$(4).log $(flow_scripts)/$(1).tcl

# One revision: its name, its build folder and its functional SDC
define handoff_revision
handoff_files_$(1) := $$(addprefix $(2)/handoff/quinault_sqp,.gds .lef .v _physical.v \
	$$(foreach corner,$(handoff_corners),_$$(corner).lib _$$(corner).spef) \
	$$(foreach mode,$(handoff_modes),_$$(mode).sdc))

handoff-$(1): $(2)/handoff/check.ok

$(2)/handoff/quinault_sqp.gds: $(2)/final.gds
	@mkdir -p $$(@D)/logs
	cp $$< $$@.tmp
	mv -f $$@.tmp $$@

$(2)/handoff/quinault_sqp.v: $(2)/final.v
	@mkdir -p $$(@D)/logs
	cp $$< $$@.tmp
	mv -f $$@.tmp $$@

$(2)/handoff/quinault_sqp.lef $(2)/handoff/quinault_sqp_physical.v &: $(2)/final.odb $(flow_scripts)/handoff_abstract.tcl
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,handoff_abstract,$(2)/final.odb,$$(@D),abstract)

# Each corner in a session of its own
$(2)/handoff/quinault_sqp_%.lib $(2)/handoff/quinault_sqp_%.spef: $(2)/final.odb $(3) \
		flow/constraints/func.sdc flow/constraints/views.sdc $(flow_scripts)/handoff_views.tcl
	@mkdir -p $$(@D)/logs
	HANDOFF_CORNER=$$* HANDOFF_SDC=$(3) $$(call handoff_session,handoff_views,$(2)/final.odb,$$(@D),views_$$*)

$(2)/handoff/quinault_sqp_func.sdc: $(2)/handoff/quinault_sqp_SS.spef $(3) flow/constraints/func.sdc \
		$(flow_scripts)/handoff_sdc.tcl
	HANDOFF_MODE=func HANDOFF_SDC=$(3) $$(call handoff_session,handoff_sdc,$(2)/final.odb,$$(@D),sdc_func)

$(2)/handoff/quinault_sqp_scan_shift.sdc: $(2)/handoff/quinault_sqp_SS.spef flow/constraints/scan_shift.sdc \
		$(flow_scripts)/handoff_sdc.tcl
	HANDOFF_MODE=scan_shift HANDOFF_SDC=flow/constraints/scan_shift.sdc \
		$$(call handoff_session,handoff_sdc,$(2)/final.odb,$$(@D),sdc_scan_shift)

# Every Liberty file read back in a fresh session, and the abstract held to the netlist's ports and the DEF's outline
$(2)/handoff/check.ok: $$(handoff_files_$(1)) $(2)/final.def $(flow_scripts)/handoff_check.tcl
	rm -f $$@
	HANDOFF_DEF=$(2)/final.def $$(call handoff_session,handoff_check,$(2)/final.odb,$$(@D),check)
	touch $$@
endef

$(eval $(call handoff_revision,base,$(flow_build),flow/constraints/func.sdc))
$(eval $(call handoff_revision,eco,$(flow_build)/eco,eco/constraints/func.sdc))
