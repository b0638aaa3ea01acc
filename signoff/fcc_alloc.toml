# Allocator, hardened once in fcc_top
include = "signoff/fcc_alloc.limits.toml"
design = "designs/fcc_alloc.json"

[files]
synth = "build/fcc_alloc/synth.v"
odb = "build/fcc_alloc/final.odb"
gds = "build/fcc_alloc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_alloc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_alloc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_alloc/mbist.sdc"]

# Budgets at the allocator's pins, derived in the plan's budget document from
# the worst top-level path to each pin.
[[timing.port]]
name = ["gnt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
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
name = ["sweep_*", "mnt_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "mbist_mode"]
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

# The tiles' stage memories, for the top's bench only
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# rst_n and mbist_mode come from the top's synchronizers and are timed as
# synchronous inputs.
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "scan test mode, which the tester changes only with the clocks stopped"

# The partition has no clock gate or reset bypass of its own, so test_mode
# only stands at its pins to keep every level's test controls alike.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test control that the partition takes but does not need"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# The top's M6 straps cross the allocator's M5 straps and drop a via at each
# crossing, so those points are its power sources. Written by
# signoff/partition_sources.py from the top's layout and this level's own.
[power]
sources.VDD = [["M5", 2.256, 2.352], ["M5", 2.256, 10.992], ["M5", 2.256, 19.632], ["M5", 2.256, 28.272], ["M5", 2.256, 36.912], ["M5", 2.256, 45.552], ["M5", 2.256, 54.192], ["M5", 2.256, 62.832], ["M5", 2.256, 71.472], ["M5", 2.256, 80.112], ["M5", 2.256, 88.752], ["M5", 6.576, 2.352], ["M5", 6.576, 10.992], ["M5", 6.576, 19.632], ["M5", 6.576, 28.272], ["M5", 6.576, 36.912], ["M5", 6.576, 45.552], ["M5", 6.576, 54.192], ["M5", 6.576, 62.832], ["M5", 6.576, 71.472], ["M5", 6.576, 80.112], ["M5", 6.576, 88.752], ["M5", 10.896, 2.352], ["M5", 10.896, 10.992], ["M5", 10.896, 19.632], ["M5", 10.896, 28.272], ["M5", 10.896, 36.912], ["M5", 10.896, 45.552], ["M5", 10.896, 54.192], ["M5", 10.896, 62.832], ["M5", 10.896, 71.472], ["M5", 10.896, 80.112], ["M5", 10.896, 88.752], ["M5", 15.216, 2.352], ["M5", 15.216, 10.992], ["M5", 15.216, 19.632], ["M5", 15.216, 28.272], ["M5", 15.216, 36.912], ["M5", 15.216, 45.552], ["M5", 15.216, 54.192], ["M5", 15.216, 62.832], ["M5", 15.216, 71.472], ["M5", 15.216, 80.112], ["M5", 15.216, 88.752], ["M5", 19.536, 2.352], ["M5", 19.536, 10.992], ["M5", 19.536, 19.632], ["M5", 19.536, 28.272], ["M5", 19.536, 36.912], ["M5", 19.536, 45.552], ["M5", 19.536, 54.192], ["M5", 19.536, 62.832], ["M5", 19.536, 71.472], ["M5", 19.536, 80.112], ["M5", 19.536, 88.752], ["M5", 23.856, 2.352], ["M5", 23.856, 10.992], ["M5", 23.856, 19.632], ["M5", 23.856, 28.272], ["M5", 23.856, 36.912], ["M5", 23.856, 45.552], ["M5", 23.856, 54.192], ["M5", 23.856, 62.832], ["M5", 23.856, 71.472], ["M5", 23.856, 80.112], ["M5", 23.856, 88.752], ["M5", 28.176, 2.352], ["M5", 28.176, 10.992], ["M5", 28.176, 19.632], ["M5", 28.176, 28.272], ["M5", 28.176, 36.912], ["M5", 28.176, 45.552], ["M5", 28.176, 54.192], ["M5", 28.176, 62.832], ["M5", 28.176, 71.472], ["M5", 28.176, 80.112], ["M5", 28.176, 88.752], ["M5", 32.496, 2.352], ["M5", 32.496, 10.992], ["M5", 32.496, 19.632], ["M5", 32.496, 28.272], ["M5", 32.496, 36.912], ["M5", 32.496, 45.552], ["M5", 32.496, 54.192], ["M5", 32.496, 62.832], ["M5", 32.496, 71.472], ["M5", 32.496, 80.112], ["M5", 32.496, 88.752], ["M5", 36.816, 2.352], ["M5", 36.816, 10.992], ["M5", 36.816, 19.632], ["M5", 36.816, 28.272], ["M5", 36.816, 36.912], ["M5", 36.816, 45.552], ["M5", 36.816, 54.192], ["M5", 36.816, 62.832], ["M5", 36.816, 71.472], ["M5", 36.816, 80.112], ["M5", 36.816, 88.752], ["M5", 41.136, 2.352], ["M5", 41.136, 10.992], ["M5", 41.136, 19.632], ["M5", 41.136, 28.272], ["M5", 41.136, 36.912], ["M5", 41.136, 45.552], ["M5", 41.136, 54.192], ["M5", 41.136, 62.832], ["M5", 41.136, 71.472], ["M5", 41.136, 80.112], ["M5", 41.136, 88.752], ["M5", 45.456, 2.352], ["M5", 45.456, 10.992], ["M5", 45.456, 19.632], ["M5", 45.456, 28.272], ["M5", 45.456, 36.912], ["M5", 45.456, 45.552], ["M5", 45.456, 54.192], ["M5", 45.456, 62.832], ["M5", 45.456, 71.472], ["M5", 45.456, 80.112], ["M5", 45.456, 88.752], ["M5", 49.776, 2.352], ["M5", 49.776, 10.992], ["M5", 49.776, 19.632], ["M5", 49.776, 28.272], ["M5", 49.776, 36.912], ["M5", 49.776, 45.552], ["M5", 49.776, 54.192], ["M5", 49.776, 62.832], ["M5", 49.776, 71.472], ["M5", 49.776, 80.112], ["M5", 49.776, 88.752], ["M5", 54.096, 2.352], ["M5", 54.096, 10.992], ["M5", 54.096, 19.632], ["M5", 54.096, 28.272], ["M5", 54.096, 36.912], ["M5", 54.096, 45.552], ["M5", 54.096, 54.192], ["M5", 54.096, 62.832], ["M5", 54.096, 71.472], ["M5", 54.096, 80.112], ["M5", 54.096, 88.752]]
sources.VSS = [["M5", 2.064, 1.968], ["M5", 2.064, 10.608], ["M5", 2.064, 19.248], ["M5", 2.064, 27.888], ["M5", 2.064, 36.528], ["M5", 2.064, 45.168], ["M5", 2.064, 53.808], ["M5", 2.064, 62.448], ["M5", 2.064, 71.088], ["M5", 2.064, 79.728], ["M5", 2.064, 88.368], ["M5", 6.384, 1.968], ["M5", 6.384, 10.608], ["M5", 6.384, 19.248], ["M5", 6.384, 27.888], ["M5", 6.384, 36.528], ["M5", 6.384, 45.168], ["M5", 6.384, 53.808], ["M5", 6.384, 62.448], ["M5", 6.384, 71.088], ["M5", 6.384, 79.728], ["M5", 6.384, 88.368], ["M5", 10.704, 1.968], ["M5", 10.704, 10.608], ["M5", 10.704, 19.248], ["M5", 10.704, 27.888], ["M5", 10.704, 36.528], ["M5", 10.704, 45.168], ["M5", 10.704, 53.808], ["M5", 10.704, 62.448], ["M5", 10.704, 71.088], ["M5", 10.704, 79.728], ["M5", 10.704, 88.368], ["M5", 15.024, 1.968], ["M5", 15.024, 10.608], ["M5", 15.024, 19.248], ["M5", 15.024, 27.888], ["M5", 15.024, 36.528], ["M5", 15.024, 45.168], ["M5", 15.024, 53.808], ["M5", 15.024, 62.448], ["M5", 15.024, 71.088], ["M5", 15.024, 79.728], ["M5", 15.024, 88.368], ["M5", 19.344, 1.968], ["M5", 19.344, 10.608], ["M5", 19.344, 19.248], ["M5", 19.344, 27.888], ["M5", 19.344, 36.528], ["M5", 19.344, 45.168], ["M5", 19.344, 53.808], ["M5", 19.344, 62.448], ["M5", 19.344, 71.088], ["M5", 19.344, 79.728], ["M5", 19.344, 88.368], ["M5", 23.664, 1.968], ["M5", 23.664, 10.608], ["M5", 23.664, 19.248], ["M5", 23.664, 27.888], ["M5", 23.664, 36.528], ["M5", 23.664, 45.168], ["M5", 23.664, 53.808], ["M5", 23.664, 62.448], ["M5", 23.664, 71.088], ["M5", 23.664, 79.728], ["M5", 23.664, 88.368], ["M5", 27.984, 1.968], ["M5", 27.984, 10.608], ["M5", 27.984, 19.248], ["M5", 27.984, 27.888], ["M5", 27.984, 36.528], ["M5", 27.984, 45.168], ["M5", 27.984, 53.808], ["M5", 27.984, 62.448], ["M5", 27.984, 71.088], ["M5", 27.984, 79.728], ["M5", 27.984, 88.368], ["M5", 32.304, 1.968], ["M5", 32.304, 10.608], ["M5", 32.304, 19.248], ["M5", 32.304, 27.888], ["M5", 32.304, 36.528], ["M5", 32.304, 45.168], ["M5", 32.304, 53.808], ["M5", 32.304, 62.448], ["M5", 32.304, 71.088], ["M5", 32.304, 79.728], ["M5", 32.304, 88.368], ["M5", 36.624, 1.968], ["M5", 36.624, 10.608], ["M5", 36.624, 19.248], ["M5", 36.624, 27.888], ["M5", 36.624, 36.528], ["M5", 36.624, 45.168], ["M5", 36.624, 53.808], ["M5", 36.624, 62.448], ["M5", 36.624, 71.088], ["M5", 36.624, 79.728], ["M5", 36.624, 88.368], ["M5", 40.944, 1.968], ["M5", 40.944, 10.608], ["M5", 40.944, 19.248], ["M5", 40.944, 27.888], ["M5", 40.944, 36.528], ["M5", 40.944, 45.168], ["M5", 40.944, 53.808], ["M5", 40.944, 62.448], ["M5", 40.944, 71.088], ["M5", 40.944, 79.728], ["M5", 40.944, 88.368], ["M5", 45.264, 1.968], ["M5", 45.264, 10.608], ["M5", 45.264, 19.248], ["M5", 45.264, 27.888], ["M5", 45.264, 36.528], ["M5", 45.264, 45.168], ["M5", 45.264, 53.808], ["M5", 45.264, 62.448], ["M5", 45.264, 71.088], ["M5", 45.264, 79.728], ["M5", 45.264, 88.368], ["M5", 49.584, 1.968], ["M5", 49.584, 10.608], ["M5", 49.584, 19.248], ["M5", 49.584, 27.888], ["M5", 49.584, 36.528], ["M5", 49.584, 45.168], ["M5", 49.584, 53.808], ["M5", 49.584, 62.448], ["M5", 49.584, 71.088], ["M5", 49.584, 79.728], ["M5", 49.584, 88.368], ["M5", 53.904, 1.968], ["M5", 53.904, 10.608], ["M5", 53.904, 19.248], ["M5", 53.904, 27.888], ["M5", 53.904, 36.528], ["M5", 53.904, 45.168], ["M5", 53.904, 53.808], ["M5", 53.904, 62.448], ["M5", 53.904, 71.088], ["M5", 53.904, 79.728], ["M5", 53.904, 88.368]]
