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

# The top's M6 straps cross the tile's M5 straps and drop a via at each
# crossing, so those points are its power sources. Each copy sits under 13
# rows. The copies flipped north to south (u_tile2 and u_tile3) see them at
# other heights. u_tile0's are taken here, since they give the larger drop
# (1.17% and 1.36% against 1.16% and 1.30% from u_tile2's, run R34).
# Written by signoff/partition_sources.py from the top's layout and this
# level's own.
[power]
sources.VDD = [["M5", 2.256, 2.352], ["M5", 2.256, 10.992], ["M5", 2.256, 19.632], ["M5", 2.256, 28.272], ["M5", 2.256, 36.912], ["M5", 2.256, 45.552], ["M5", 2.256, 54.192], ["M5", 2.256, 62.832], ["M5", 2.256, 71.472], ["M5", 2.256, 80.112], ["M5", 2.256, 88.752], ["M5", 2.256, 97.392], ["M5", 2.256, 106.032], ["M5", 6.576, 2.352], ["M5", 6.576, 10.992], ["M5", 6.576, 19.632], ["M5", 6.576, 28.272], ["M5", 6.576, 36.912], ["M5", 6.576, 45.552], ["M5", 6.576, 54.192], ["M5", 6.576, 62.832], ["M5", 6.576, 71.472], ["M5", 6.576, 80.112], ["M5", 6.576, 88.752], ["M5", 6.576, 97.392], ["M5", 6.576, 106.032], ["M5", 10.896, 2.352], ["M5", 10.896, 10.992], ["M5", 10.896, 19.632], ["M5", 10.896, 28.272], ["M5", 10.896, 36.912], ["M5", 10.896, 45.552], ["M5", 10.896, 54.192], ["M5", 10.896, 62.832], ["M5", 10.896, 71.472], ["M5", 10.896, 80.112], ["M5", 10.896, 88.752], ["M5", 10.896, 97.392], ["M5", 10.896, 106.032], ["M5", 15.216, 2.352], ["M5", 15.216, 10.992], ["M5", 15.216, 19.632], ["M5", 15.216, 28.272], ["M5", 15.216, 36.912], ["M5", 15.216, 45.552], ["M5", 15.216, 54.192], ["M5", 15.216, 62.832], ["M5", 15.216, 71.472], ["M5", 15.216, 80.112], ["M5", 15.216, 88.752], ["M5", 15.216, 97.392], ["M5", 15.216, 106.032], ["M5", 19.536, 2.352], ["M5", 19.536, 10.992], ["M5", 19.536, 19.632], ["M5", 19.536, 28.272], ["M5", 19.536, 36.912], ["M5", 19.536, 45.552], ["M5", 19.536, 54.192], ["M5", 19.536, 62.832], ["M5", 19.536, 71.472], ["M5", 19.536, 80.112], ["M5", 19.536, 88.752], ["M5", 19.536, 97.392], ["M5", 19.536, 106.032], ["M5", 23.856, 2.352], ["M5", 23.856, 10.992], ["M5", 23.856, 19.632], ["M5", 23.856, 28.272], ["M5", 23.856, 36.912], ["M5", 23.856, 45.552], ["M5", 23.856, 54.192], ["M5", 23.856, 62.832], ["M5", 23.856, 71.472], ["M5", 23.856, 80.112], ["M5", 23.856, 88.752], ["M5", 23.856, 97.392], ["M5", 23.856, 106.032], ["M5", 28.176, 2.352], ["M5", 28.176, 10.992], ["M5", 28.176, 19.632], ["M5", 28.176, 28.272], ["M5", 28.176, 36.912], ["M5", 28.176, 45.552], ["M5", 28.176, 54.192], ["M5", 28.176, 62.832], ["M5", 28.176, 71.472], ["M5", 28.176, 80.112], ["M5", 28.176, 88.752], ["M5", 28.176, 97.392], ["M5", 28.176, 106.032], ["M5", 32.496, 2.352], ["M5", 32.496, 10.992], ["M5", 32.496, 19.632], ["M5", 32.496, 28.272], ["M5", 32.496, 36.912], ["M5", 32.496, 45.552], ["M5", 32.496, 54.192], ["M5", 32.496, 62.832], ["M5", 32.496, 71.472], ["M5", 32.496, 80.112], ["M5", 32.496, 88.752], ["M5", 32.496, 97.392], ["M5", 32.496, 106.032], ["M5", 36.816, 2.352], ["M5", 36.816, 10.992], ["M5", 36.816, 19.632], ["M5", 36.816, 28.272], ["M5", 36.816, 36.912], ["M5", 36.816, 45.552], ["M5", 36.816, 54.192], ["M5", 36.816, 62.832], ["M5", 36.816, 71.472], ["M5", 36.816, 80.112], ["M5", 36.816, 88.752], ["M5", 36.816, 97.392], ["M5", 36.816, 106.032], ["M5", 41.136, 2.352], ["M5", 41.136, 10.992], ["M5", 41.136, 19.632], ["M5", 41.136, 28.272], ["M5", 41.136, 36.912], ["M5", 41.136, 45.552], ["M5", 41.136, 54.192], ["M5", 41.136, 62.832], ["M5", 41.136, 71.472], ["M5", 41.136, 80.112], ["M5", 41.136, 88.752], ["M5", 41.136, 97.392], ["M5", 41.136, 106.032], ["M5", 45.456, 2.352], ["M5", 45.456, 10.992], ["M5", 45.456, 19.632], ["M5", 45.456, 28.272], ["M5", 45.456, 36.912], ["M5", 45.456, 45.552], ["M5", 45.456, 54.192], ["M5", 45.456, 62.832], ["M5", 45.456, 71.472], ["M5", 45.456, 80.112], ["M5", 45.456, 88.752], ["M5", 45.456, 97.392], ["M5", 45.456, 106.032], ["M5", 49.776, 2.352], ["M5", 49.776, 10.992], ["M5", 49.776, 19.632], ["M5", 49.776, 28.272], ["M5", 49.776, 36.912], ["M5", 49.776, 45.552], ["M5", 49.776, 54.192], ["M5", 49.776, 62.832], ["M5", 49.776, 71.472], ["M5", 49.776, 80.112], ["M5", 49.776, 88.752], ["M5", 49.776, 97.392], ["M5", 49.776, 106.032], ["M5", 54.096, 2.352], ["M5", 54.096, 10.992], ["M5", 54.096, 19.632], ["M5", 54.096, 28.272], ["M5", 54.096, 36.912], ["M5", 54.096, 45.552], ["M5", 54.096, 54.192], ["M5", 54.096, 62.832], ["M5", 54.096, 71.472], ["M5", 54.096, 80.112], ["M5", 54.096, 88.752], ["M5", 54.096, 97.392], ["M5", 54.096, 106.032], ["M5", 58.416, 2.352], ["M5", 58.416, 10.992], ["M5", 58.416, 19.632], ["M5", 58.416, 28.272], ["M5", 58.416, 36.912], ["M5", 58.416, 45.552], ["M5", 58.416, 54.192], ["M5", 58.416, 62.832], ["M5", 58.416, 71.472], ["M5", 58.416, 80.112], ["M5", 58.416, 88.752], ["M5", 58.416, 97.392], ["M5", 58.416, 106.032], ["M5", 62.736, 2.352], ["M5", 62.736, 10.992], ["M5", 62.736, 19.632], ["M5", 62.736, 28.272], ["M5", 62.736, 36.912], ["M5", 62.736, 45.552], ["M5", 62.736, 54.192], ["M5", 62.736, 62.832], ["M5", 62.736, 71.472], ["M5", 62.736, 80.112], ["M5", 62.736, 88.752], ["M5", 62.736, 97.392], ["M5", 62.736, 106.032], ["M5", 67.056, 2.352], ["M5", 67.056, 10.992], ["M5", 67.056, 19.632], ["M5", 67.056, 28.272], ["M5", 67.056, 36.912], ["M5", 67.056, 45.552], ["M5", 67.056, 54.192], ["M5", 67.056, 62.832], ["M5", 67.056, 71.472], ["M5", 67.056, 80.112], ["M5", 67.056, 88.752], ["M5", 67.056, 97.392], ["M5", 67.056, 106.032], ["M5", 71.376, 2.352], ["M5", 71.376, 10.992], ["M5", 71.376, 19.632], ["M5", 71.376, 28.272], ["M5", 71.376, 36.912], ["M5", 71.376, 45.552], ["M5", 71.376, 54.192], ["M5", 71.376, 62.832], ["M5", 71.376, 71.472], ["M5", 71.376, 80.112], ["M5", 71.376, 88.752], ["M5", 71.376, 97.392], ["M5", 71.376, 106.032], ["M5", 75.696, 2.352], ["M5", 75.696, 10.992], ["M5", 75.696, 19.632], ["M5", 75.696, 28.272], ["M5", 75.696, 36.912], ["M5", 75.696, 45.552], ["M5", 75.696, 54.192], ["M5", 75.696, 62.832], ["M5", 75.696, 71.472], ["M5", 75.696, 80.112], ["M5", 75.696, 88.752], ["M5", 75.696, 97.392], ["M5", 75.696, 106.032], ["M5", 80.016, 2.352], ["M5", 80.016, 10.992], ["M5", 80.016, 19.632], ["M5", 80.016, 28.272], ["M5", 80.016, 36.912], ["M5", 80.016, 45.552], ["M5", 80.016, 54.192], ["M5", 80.016, 62.832], ["M5", 80.016, 71.472], ["M5", 80.016, 80.112], ["M5", 80.016, 88.752], ["M5", 80.016, 97.392], ["M5", 80.016, 106.032], ["M5", 84.336, 2.352], ["M5", 84.336, 10.992], ["M5", 84.336, 19.632], ["M5", 84.336, 28.272], ["M5", 84.336, 36.912], ["M5", 84.336, 45.552], ["M5", 84.336, 54.192], ["M5", 84.336, 62.832], ["M5", 84.336, 71.472], ["M5", 84.336, 80.112], ["M5", 84.336, 88.752], ["M5", 84.336, 97.392], ["M5", 84.336, 106.032], ["M5", 88.656, 2.352], ["M5", 88.656, 10.992], ["M5", 88.656, 19.632], ["M5", 88.656, 28.272], ["M5", 88.656, 36.912], ["M5", 88.656, 45.552], ["M5", 88.656, 54.192], ["M5", 88.656, 62.832], ["M5", 88.656, 71.472], ["M5", 88.656, 80.112], ["M5", 88.656, 88.752], ["M5", 88.656, 97.392], ["M5", 88.656, 106.032], ["M5", 92.976, 2.352], ["M5", 92.976, 10.992], ["M5", 92.976, 19.632], ["M5", 92.976, 28.272], ["M5", 92.976, 36.912], ["M5", 92.976, 45.552], ["M5", 92.976, 54.192], ["M5", 92.976, 62.832], ["M5", 92.976, 71.472], ["M5", 92.976, 80.112], ["M5", 92.976, 88.752], ["M5", 92.976, 97.392], ["M5", 92.976, 106.032], ["M5", 97.296, 2.352], ["M5", 97.296, 10.992], ["M5", 97.296, 19.632], ["M5", 97.296, 28.272], ["M5", 97.296, 36.912], ["M5", 97.296, 45.552], ["M5", 97.296, 54.192], ["M5", 97.296, 62.832], ["M5", 97.296, 71.472], ["M5", 97.296, 80.112], ["M5", 97.296, 88.752], ["M5", 97.296, 97.392], ["M5", 97.296, 106.032], ["M5", 101.616, 2.352], ["M5", 101.616, 10.992], ["M5", 101.616, 19.632], ["M5", 101.616, 28.272], ["M5", 101.616, 36.912], ["M5", 101.616, 45.552], ["M5", 101.616, 54.192], ["M5", 101.616, 62.832], ["M5", 101.616, 71.472], ["M5", 101.616, 80.112], ["M5", 101.616, 88.752], ["M5", 101.616, 97.392], ["M5", 101.616, 106.032], ["M5", 105.936, 2.352], ["M5", 105.936, 10.992], ["M5", 105.936, 19.632], ["M5", 105.936, 28.272], ["M5", 105.936, 36.912], ["M5", 105.936, 45.552], ["M5", 105.936, 54.192], ["M5", 105.936, 62.832], ["M5", 105.936, 71.472], ["M5", 105.936, 80.112], ["M5", 105.936, 88.752], ["M5", 105.936, 97.392], ["M5", 105.936, 106.032], ["M5", 110.256, 2.352], ["M5", 110.256, 10.992], ["M5", 110.256, 19.632], ["M5", 110.256, 28.272], ["M5", 110.256, 36.912], ["M5", 110.256, 45.552], ["M5", 110.256, 54.192], ["M5", 110.256, 62.832], ["M5", 110.256, 71.472], ["M5", 110.256, 80.112], ["M5", 110.256, 88.752], ["M5", 110.256, 97.392], ["M5", 110.256, 106.032], ["M5", 114.576, 2.352], ["M5", 114.576, 10.992], ["M5", 114.576, 19.632], ["M5", 114.576, 28.272], ["M5", 114.576, 36.912], ["M5", 114.576, 45.552], ["M5", 114.576, 54.192], ["M5", 114.576, 62.832], ["M5", 114.576, 71.472], ["M5", 114.576, 80.112], ["M5", 114.576, 88.752], ["M5", 114.576, 97.392], ["M5", 114.576, 106.032], ["M5", 118.896, 2.352], ["M5", 118.896, 10.992], ["M5", 118.896, 19.632], ["M5", 118.896, 28.272], ["M5", 118.896, 36.912], ["M5", 118.896, 45.552], ["M5", 118.896, 54.192], ["M5", 118.896, 62.832], ["M5", 118.896, 71.472], ["M5", 118.896, 80.112], ["M5", 118.896, 88.752], ["M5", 118.896, 97.392], ["M5", 118.896, 106.032], ["M5", 123.216, 2.352], ["M5", 123.216, 10.992], ["M5", 123.216, 19.632], ["M5", 123.216, 28.272], ["M5", 123.216, 36.912], ["M5", 123.216, 45.552], ["M5", 123.216, 54.192], ["M5", 123.216, 62.832], ["M5", 123.216, 71.472], ["M5", 123.216, 80.112], ["M5", 123.216, 88.752], ["M5", 123.216, 97.392], ["M5", 123.216, 106.032], ["M5", 127.536, 2.352], ["M5", 127.536, 10.992], ["M5", 127.536, 19.632], ["M5", 127.536, 28.272], ["M5", 127.536, 36.912], ["M5", 127.536, 45.552], ["M5", 127.536, 54.192], ["M5", 127.536, 62.832], ["M5", 127.536, 71.472], ["M5", 127.536, 80.112], ["M5", 127.536, 88.752], ["M5", 127.536, 97.392], ["M5", 127.536, 106.032], ["M5", 131.856, 2.352], ["M5", 131.856, 10.992], ["M5", 131.856, 19.632], ["M5", 131.856, 28.272], ["M5", 131.856, 36.912], ["M5", 131.856, 45.552], ["M5", 131.856, 54.192], ["M5", 131.856, 62.832], ["M5", 131.856, 71.472], ["M5", 131.856, 80.112], ["M5", 131.856, 88.752], ["M5", 131.856, 97.392], ["M5", 131.856, 106.032], ["M5", 136.176, 2.352], ["M5", 136.176, 10.992], ["M5", 136.176, 19.632], ["M5", 136.176, 28.272], ["M5", 136.176, 36.912], ["M5", 136.176, 45.552], ["M5", 136.176, 54.192], ["M5", 136.176, 62.832], ["M5", 136.176, 71.472], ["M5", 136.176, 80.112], ["M5", 136.176, 88.752], ["M5", 136.176, 97.392], ["M5", 136.176, 106.032], ["M5", 140.496, 2.352], ["M5", 140.496, 10.992], ["M5", 140.496, 19.632], ["M5", 140.496, 28.272], ["M5", 140.496, 36.912], ["M5", 140.496, 45.552], ["M5", 140.496, 54.192], ["M5", 140.496, 62.832], ["M5", 140.496, 71.472], ["M5", 140.496, 80.112], ["M5", 140.496, 88.752], ["M5", 140.496, 97.392], ["M5", 140.496, 106.032], ["M5", 144.816, 2.352], ["M5", 144.816, 10.992], ["M5", 144.816, 19.632], ["M5", 144.816, 28.272], ["M5", 144.816, 36.912], ["M5", 144.816, 45.552], ["M5", 144.816, 54.192], ["M5", 144.816, 62.832], ["M5", 144.816, 71.472], ["M5", 144.816, 80.112], ["M5", 144.816, 88.752], ["M5", 144.816, 97.392], ["M5", 144.816, 106.032], ["M5", 149.136, 2.352], ["M5", 149.136, 10.992], ["M5", 149.136, 19.632], ["M5", 149.136, 28.272], ["M5", 149.136, 36.912], ["M5", 149.136, 45.552], ["M5", 149.136, 54.192], ["M5", 149.136, 62.832], ["M5", 149.136, 71.472], ["M5", 149.136, 80.112], ["M5", 149.136, 88.752], ["M5", 149.136, 97.392], ["M5", 149.136, 106.032]]
sources.VSS = [["M5", 2.064, 1.968], ["M5", 2.064, 10.608], ["M5", 2.064, 19.248], ["M5", 2.064, 27.888], ["M5", 2.064, 36.528], ["M5", 2.064, 45.168], ["M5", 2.064, 53.808], ["M5", 2.064, 62.448], ["M5", 2.064, 71.088], ["M5", 2.064, 79.728], ["M5", 2.064, 88.368], ["M5", 2.064, 97.008], ["M5", 2.064, 105.648], ["M5", 6.384, 1.968], ["M5", 6.384, 10.608], ["M5", 6.384, 19.248], ["M5", 6.384, 27.888], ["M5", 6.384, 36.528], ["M5", 6.384, 45.168], ["M5", 6.384, 53.808], ["M5", 6.384, 62.448], ["M5", 6.384, 71.088], ["M5", 6.384, 79.728], ["M5", 6.384, 88.368], ["M5", 6.384, 97.008], ["M5", 6.384, 105.648], ["M5", 10.704, 1.968], ["M5", 10.704, 10.608], ["M5", 10.704, 19.248], ["M5", 10.704, 27.888], ["M5", 10.704, 36.528], ["M5", 10.704, 45.168], ["M5", 10.704, 53.808], ["M5", 10.704, 62.448], ["M5", 10.704, 71.088], ["M5", 10.704, 79.728], ["M5", 10.704, 88.368], ["M5", 10.704, 97.008], ["M5", 10.704, 105.648], ["M5", 15.024, 1.968], ["M5", 15.024, 10.608], ["M5", 15.024, 19.248], ["M5", 15.024, 27.888], ["M5", 15.024, 36.528], ["M5", 15.024, 45.168], ["M5", 15.024, 53.808], ["M5", 15.024, 62.448], ["M5", 15.024, 71.088], ["M5", 15.024, 79.728], ["M5", 15.024, 88.368], ["M5", 15.024, 97.008], ["M5", 15.024, 105.648], ["M5", 19.344, 1.968], ["M5", 19.344, 10.608], ["M5", 19.344, 19.248], ["M5", 19.344, 27.888], ["M5", 19.344, 36.528], ["M5", 19.344, 45.168], ["M5", 19.344, 53.808], ["M5", 19.344, 62.448], ["M5", 19.344, 71.088], ["M5", 19.344, 79.728], ["M5", 19.344, 88.368], ["M5", 19.344, 97.008], ["M5", 19.344, 105.648], ["M5", 23.664, 1.968], ["M5", 23.664, 10.608], ["M5", 23.664, 19.248], ["M5", 23.664, 27.888], ["M5", 23.664, 36.528], ["M5", 23.664, 45.168], ["M5", 23.664, 53.808], ["M5", 23.664, 62.448], ["M5", 23.664, 71.088], ["M5", 23.664, 79.728], ["M5", 23.664, 88.368], ["M5", 23.664, 97.008], ["M5", 23.664, 105.648], ["M5", 27.984, 1.968], ["M5", 27.984, 10.608], ["M5", 27.984, 19.248], ["M5", 27.984, 27.888], ["M5", 27.984, 36.528], ["M5", 27.984, 45.168], ["M5", 27.984, 53.808], ["M5", 27.984, 62.448], ["M5", 27.984, 71.088], ["M5", 27.984, 79.728], ["M5", 27.984, 88.368], ["M5", 27.984, 97.008], ["M5", 27.984, 105.648], ["M5", 32.304, 1.968], ["M5", 32.304, 10.608], ["M5", 32.304, 19.248], ["M5", 32.304, 27.888], ["M5", 32.304, 36.528], ["M5", 32.304, 45.168], ["M5", 32.304, 53.808], ["M5", 32.304, 62.448], ["M5", 32.304, 71.088], ["M5", 32.304, 79.728], ["M5", 32.304, 88.368], ["M5", 32.304, 97.008], ["M5", 32.304, 105.648], ["M5", 36.624, 1.968], ["M5", 36.624, 10.608], ["M5", 36.624, 19.248], ["M5", 36.624, 27.888], ["M5", 36.624, 36.528], ["M5", 36.624, 45.168], ["M5", 36.624, 53.808], ["M5", 36.624, 62.448], ["M5", 36.624, 71.088], ["M5", 36.624, 79.728], ["M5", 36.624, 88.368], ["M5", 36.624, 97.008], ["M5", 36.624, 105.648], ["M5", 40.944, 1.968], ["M5", 40.944, 10.608], ["M5", 40.944, 19.248], ["M5", 40.944, 27.888], ["M5", 40.944, 36.528], ["M5", 40.944, 45.168], ["M5", 40.944, 53.808], ["M5", 40.944, 62.448], ["M5", 40.944, 71.088], ["M5", 40.944, 79.728], ["M5", 40.944, 88.368], ["M5", 40.944, 97.008], ["M5", 40.944, 105.648], ["M5", 45.264, 1.968], ["M5", 45.264, 10.608], ["M5", 45.264, 19.248], ["M5", 45.264, 27.888], ["M5", 45.264, 36.528], ["M5", 45.264, 45.168], ["M5", 45.264, 53.808], ["M5", 45.264, 62.448], ["M5", 45.264, 71.088], ["M5", 45.264, 79.728], ["M5", 45.264, 88.368], ["M5", 45.264, 97.008], ["M5", 45.264, 105.648], ["M5", 49.584, 1.968], ["M5", 49.584, 10.608], ["M5", 49.584, 19.248], ["M5", 49.584, 27.888], ["M5", 49.584, 36.528], ["M5", 49.584, 45.168], ["M5", 49.584, 53.808], ["M5", 49.584, 62.448], ["M5", 49.584, 71.088], ["M5", 49.584, 79.728], ["M5", 49.584, 88.368], ["M5", 49.584, 97.008], ["M5", 49.584, 105.648], ["M5", 53.904, 1.968], ["M5", 53.904, 10.608], ["M5", 53.904, 19.248], ["M5", 53.904, 27.888], ["M5", 53.904, 36.528], ["M5", 53.904, 45.168], ["M5", 53.904, 53.808], ["M5", 53.904, 62.448], ["M5", 53.904, 71.088], ["M5", 53.904, 79.728], ["M5", 53.904, 88.368], ["M5", 53.904, 97.008], ["M5", 53.904, 105.648], ["M5", 58.224, 1.968], ["M5", 58.224, 10.608], ["M5", 58.224, 19.248], ["M5", 58.224, 27.888], ["M5", 58.224, 36.528], ["M5", 58.224, 45.168], ["M5", 58.224, 53.808], ["M5", 58.224, 62.448], ["M5", 58.224, 71.088], ["M5", 58.224, 79.728], ["M5", 58.224, 88.368], ["M5", 58.224, 97.008], ["M5", 58.224, 105.648], ["M5", 62.544, 1.968], ["M5", 62.544, 10.608], ["M5", 62.544, 19.248], ["M5", 62.544, 27.888], ["M5", 62.544, 36.528], ["M5", 62.544, 45.168], ["M5", 62.544, 53.808], ["M5", 62.544, 62.448], ["M5", 62.544, 71.088], ["M5", 62.544, 79.728], ["M5", 62.544, 88.368], ["M5", 62.544, 97.008], ["M5", 62.544, 105.648], ["M5", 66.864, 1.968], ["M5", 66.864, 10.608], ["M5", 66.864, 19.248], ["M5", 66.864, 27.888], ["M5", 66.864, 36.528], ["M5", 66.864, 45.168], ["M5", 66.864, 53.808], ["M5", 66.864, 62.448], ["M5", 66.864, 71.088], ["M5", 66.864, 79.728], ["M5", 66.864, 88.368], ["M5", 66.864, 97.008], ["M5", 66.864, 105.648], ["M5", 71.184, 1.968], ["M5", 71.184, 10.608], ["M5", 71.184, 19.248], ["M5", 71.184, 27.888], ["M5", 71.184, 36.528], ["M5", 71.184, 45.168], ["M5", 71.184, 53.808], ["M5", 71.184, 62.448], ["M5", 71.184, 71.088], ["M5", 71.184, 79.728], ["M5", 71.184, 88.368], ["M5", 71.184, 97.008], ["M5", 71.184, 105.648], ["M5", 75.504, 1.968], ["M5", 75.504, 10.608], ["M5", 75.504, 19.248], ["M5", 75.504, 27.888], ["M5", 75.504, 36.528], ["M5", 75.504, 45.168], ["M5", 75.504, 53.808], ["M5", 75.504, 62.448], ["M5", 75.504, 71.088], ["M5", 75.504, 79.728], ["M5", 75.504, 88.368], ["M5", 75.504, 97.008], ["M5", 75.504, 105.648], ["M5", 79.824, 1.968], ["M5", 79.824, 10.608], ["M5", 79.824, 19.248], ["M5", 79.824, 27.888], ["M5", 79.824, 36.528], ["M5", 79.824, 45.168], ["M5", 79.824, 53.808], ["M5", 79.824, 62.448], ["M5", 79.824, 71.088], ["M5", 79.824, 79.728], ["M5", 79.824, 88.368], ["M5", 79.824, 97.008], ["M5", 79.824, 105.648], ["M5", 84.144, 1.968], ["M5", 84.144, 10.608], ["M5", 84.144, 19.248], ["M5", 84.144, 27.888], ["M5", 84.144, 36.528], ["M5", 84.144, 45.168], ["M5", 84.144, 53.808], ["M5", 84.144, 62.448], ["M5", 84.144, 71.088], ["M5", 84.144, 79.728], ["M5", 84.144, 88.368], ["M5", 84.144, 97.008], ["M5", 84.144, 105.648], ["M5", 88.464, 1.968], ["M5", 88.464, 10.608], ["M5", 88.464, 19.248], ["M5", 88.464, 27.888], ["M5", 88.464, 36.528], ["M5", 88.464, 45.168], ["M5", 88.464, 53.808], ["M5", 88.464, 62.448], ["M5", 88.464, 71.088], ["M5", 88.464, 79.728], ["M5", 88.464, 88.368], ["M5", 88.464, 97.008], ["M5", 88.464, 105.648], ["M5", 92.784, 1.968], ["M5", 92.784, 10.608], ["M5", 92.784, 19.248], ["M5", 92.784, 27.888], ["M5", 92.784, 36.528], ["M5", 92.784, 45.168], ["M5", 92.784, 53.808], ["M5", 92.784, 62.448], ["M5", 92.784, 71.088], ["M5", 92.784, 79.728], ["M5", 92.784, 88.368], ["M5", 92.784, 97.008], ["M5", 92.784, 105.648], ["M5", 97.104, 1.968], ["M5", 97.104, 10.608], ["M5", 97.104, 19.248], ["M5", 97.104, 27.888], ["M5", 97.104, 36.528], ["M5", 97.104, 45.168], ["M5", 97.104, 53.808], ["M5", 97.104, 62.448], ["M5", 97.104, 71.088], ["M5", 97.104, 79.728], ["M5", 97.104, 88.368], ["M5", 97.104, 97.008], ["M5", 97.104, 105.648], ["M5", 101.424, 1.968], ["M5", 101.424, 10.608], ["M5", 101.424, 19.248], ["M5", 101.424, 27.888], ["M5", 101.424, 36.528], ["M5", 101.424, 45.168], ["M5", 101.424, 53.808], ["M5", 101.424, 62.448], ["M5", 101.424, 71.088], ["M5", 101.424, 79.728], ["M5", 101.424, 88.368], ["M5", 101.424, 97.008], ["M5", 101.424, 105.648], ["M5", 105.744, 1.968], ["M5", 105.744, 10.608], ["M5", 105.744, 19.248], ["M5", 105.744, 27.888], ["M5", 105.744, 36.528], ["M5", 105.744, 45.168], ["M5", 105.744, 53.808], ["M5", 105.744, 62.448], ["M5", 105.744, 71.088], ["M5", 105.744, 79.728], ["M5", 105.744, 88.368], ["M5", 105.744, 97.008], ["M5", 105.744, 105.648], ["M5", 110.064, 1.968], ["M5", 110.064, 10.608], ["M5", 110.064, 19.248], ["M5", 110.064, 27.888], ["M5", 110.064, 36.528], ["M5", 110.064, 45.168], ["M5", 110.064, 53.808], ["M5", 110.064, 62.448], ["M5", 110.064, 71.088], ["M5", 110.064, 79.728], ["M5", 110.064, 88.368], ["M5", 110.064, 97.008], ["M5", 110.064, 105.648], ["M5", 114.384, 1.968], ["M5", 114.384, 10.608], ["M5", 114.384, 19.248], ["M5", 114.384, 27.888], ["M5", 114.384, 36.528], ["M5", 114.384, 45.168], ["M5", 114.384, 53.808], ["M5", 114.384, 62.448], ["M5", 114.384, 71.088], ["M5", 114.384, 79.728], ["M5", 114.384, 88.368], ["M5", 114.384, 97.008], ["M5", 114.384, 105.648], ["M5", 118.704, 1.968], ["M5", 118.704, 10.608], ["M5", 118.704, 19.248], ["M5", 118.704, 27.888], ["M5", 118.704, 36.528], ["M5", 118.704, 45.168], ["M5", 118.704, 53.808], ["M5", 118.704, 62.448], ["M5", 118.704, 71.088], ["M5", 118.704, 79.728], ["M5", 118.704, 88.368], ["M5", 118.704, 97.008], ["M5", 118.704, 105.648], ["M5", 123.024, 1.968], ["M5", 123.024, 10.608], ["M5", 123.024, 19.248], ["M5", 123.024, 27.888], ["M5", 123.024, 36.528], ["M5", 123.024, 45.168], ["M5", 123.024, 53.808], ["M5", 123.024, 62.448], ["M5", 123.024, 71.088], ["M5", 123.024, 79.728], ["M5", 123.024, 88.368], ["M5", 123.024, 97.008], ["M5", 123.024, 105.648], ["M5", 127.344, 1.968], ["M5", 127.344, 10.608], ["M5", 127.344, 19.248], ["M5", 127.344, 27.888], ["M5", 127.344, 36.528], ["M5", 127.344, 45.168], ["M5", 127.344, 53.808], ["M5", 127.344, 62.448], ["M5", 127.344, 71.088], ["M5", 127.344, 79.728], ["M5", 127.344, 88.368], ["M5", 127.344, 97.008], ["M5", 127.344, 105.648], ["M5", 131.664, 1.968], ["M5", 131.664, 10.608], ["M5", 131.664, 19.248], ["M5", 131.664, 27.888], ["M5", 131.664, 36.528], ["M5", 131.664, 45.168], ["M5", 131.664, 53.808], ["M5", 131.664, 62.448], ["M5", 131.664, 71.088], ["M5", 131.664, 79.728], ["M5", 131.664, 88.368], ["M5", 131.664, 97.008], ["M5", 131.664, 105.648], ["M5", 135.984, 1.968], ["M5", 135.984, 10.608], ["M5", 135.984, 19.248], ["M5", 135.984, 27.888], ["M5", 135.984, 36.528], ["M5", 135.984, 45.168], ["M5", 135.984, 53.808], ["M5", 135.984, 62.448], ["M5", 135.984, 71.088], ["M5", 135.984, 79.728], ["M5", 135.984, 88.368], ["M5", 135.984, 97.008], ["M5", 135.984, 105.648], ["M5", 140.304, 1.968], ["M5", 140.304, 10.608], ["M5", 140.304, 19.248], ["M5", 140.304, 27.888], ["M5", 140.304, 36.528], ["M5", 140.304, 45.168], ["M5", 140.304, 53.808], ["M5", 140.304, 62.448], ["M5", 140.304, 71.088], ["M5", 140.304, 79.728], ["M5", 140.304, 88.368], ["M5", 140.304, 97.008], ["M5", 140.304, 105.648], ["M5", 144.624, 1.968], ["M5", 144.624, 10.608], ["M5", 144.624, 19.248], ["M5", 144.624, 27.888], ["M5", 144.624, 36.528], ["M5", 144.624, 45.168], ["M5", 144.624, 53.808], ["M5", 144.624, 62.448], ["M5", 144.624, 71.088], ["M5", 144.624, 79.728], ["M5", 144.624, 88.368], ["M5", 144.624, 97.008], ["M5", 144.624, 105.648], ["M5", 148.944, 1.968], ["M5", 148.944, 10.608], ["M5", 148.944, 19.248], ["M5", 148.944, 27.888], ["M5", 148.944, 36.528], ["M5", 148.944, 45.168], ["M5", 148.944, 53.808], ["M5", 148.944, 62.448], ["M5", 148.944, 71.088], ["M5", 148.944, 79.728], ["M5", 148.944, 88.368], ["M5", 148.944, 97.008], ["M5", 148.944, 105.648], ["M5", 153.264, 1.968], ["M5", 153.264, 10.608], ["M5", 153.264, 19.248], ["M5", 153.264, 27.888], ["M5", 153.264, 36.528], ["M5", 153.264, 45.168], ["M5", 153.264, 53.808], ["M5", 153.264, 62.448], ["M5", 153.264, 71.088], ["M5", 153.264, 79.728], ["M5", 153.264, 88.368], ["M5", 153.264, 97.008], ["M5", 153.264, 105.648]]
