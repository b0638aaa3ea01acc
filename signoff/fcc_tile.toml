# Pool tile, hardened once and placed four times in fcc_top
include = "signoff/fcc_tile.limits.toml"
design = "designs/fcc_tile.json"

[files]
synth = "build/fcc_tile/synth.v"
odb = "build/fcc_tile/final.odb"
gds = "build/fcc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_tile/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_tile/mbist.sdc"]

# Budgets at the tile's pins, one set for all four placements. The plan's
# budget document derives them from the worst top-level path to each pin.
[[timing.port]]
name = ["in_*", "ret_*", "cfg", "sweep_*", "ready", "mnt_*", "evt_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["res_*", "cpl_*", "slot_pop", "lend_ready", "rpq_*", "rpy_*", "owes_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# rst_n comes from the top's synchronizer and is timed as a synchronous
# input. The mode pins change only with the block idle.
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "test controls that the tester sets before a test and holds through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
