include = "signoff/quinault_sqp.limits.toml"
design = "design.json"
patience = 4

# The base's build folder, and the revision's inside it
[vars]
flow = "build/flow"
eco = "build/flow/eco"

# The RTL is the base's, so the synthesized netlist is too
[files]
synth = "$flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# The revision's budgets, tighter than the base's
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The revision is a script on the base's routed database. Sizes and buffers may change, and the
# read-request pins are the change itself.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["rdreq_*"]
reason = "rdreq_* (the read-request bus) moves from the south edge to the lower third of the west edge, next to its registers, because the top revision moves the host DMA arbiter west"

# Reorder buffer, two-port register file
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Descriptor ring
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

# Queue-pair contexts
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

# Region table
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.v"]

# Scan is stitched after placement, so the RTL has the ports but not the chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"

# The raw reset reaches only the two-flop synchroniser in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous outside pin, synchronised by sqp_reset_sync"

# In scan shift test_mode bypasses the synchroniser, so rst_n drives the resets directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test_mode selects rst_n directly so that the tester controls reset during shift"

# The first byte of the configuration response only ever holds 7F and has no reset, so synthesis ties it off
[[retimed]]
registers = ["response_beat[0]", "response_beat[1]", "response_beat[2]", "response_beat[3]", "response_beat[4]", "response_beat[5]", "response_beat[6]"]
reason = "u_cfg.beat_q[6:0] is only loaded with ones, so Yosys replaces the flip-flops by constants; offer_q is reset and set with that load, so no response shows the unloaded value"
