include = "signoff/quinault_sqp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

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
