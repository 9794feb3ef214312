# Pin orders of both revisions, generated from the synthesized netlist and committed

.PHONY: pin-orders

pin-orders: $(flow_build)/synth.v
	@mkdir -p $(flow_logs)
	$(call openroad_run,pin_order)

# The floorplan reruns when a pin order changes
hash_inputs_floorplan += flow/pins/quinault_sqp.pins flow/pins/quinault_sqp_eco.pins
