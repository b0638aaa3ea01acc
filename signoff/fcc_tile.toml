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

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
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

# The top's M6 straps cross the tile's M5 straps and drop a via at each
# crossing, so those points are its power sources. On the 95.04 um tile
# each copy sits under 11 rows. The copies flipped north to south (u_tile2
# and u_tile3) see them at other heights. u_tile0's are taken here, since
# they gave the larger drop on the earlier outline (1.17% and 1.36% against
# 1.16% and 1.30% from u_tile2's, run R34).
# Written by signoff/partition_sources.py from the top's layout and this
# level's own.
[power]
sources.VDD = [["M5", 2.256, 4.512], ["M5", 2.256, 13.152], ["M5", 2.256, 21.792], ["M5", 2.256, 30.432], ["M5", 2.256, 39.072], ["M5", 2.256, 47.712], ["M5", 2.256, 56.352], ["M5", 2.256, 64.992], ["M5", 2.256, 73.632], ["M5", 2.256, 82.272], ["M5", 2.256, 90.912], ["M5", 2.400, 4.512], ["M5", 2.400, 13.152], ["M5", 2.400, 21.792], ["M5", 2.400, 30.432], ["M5", 2.400, 39.072], ["M5", 2.400, 47.712], ["M5", 2.400, 56.352], ["M5", 2.400, 64.992], ["M5", 2.400, 73.632], ["M5", 2.400, 82.272], ["M5", 2.400, 90.912], ["M5", 6.576, 4.512], ["M5", 6.576, 13.152], ["M5", 6.576, 21.792], ["M5", 6.576, 30.432], ["M5", 6.576, 39.072], ["M5", 6.576, 47.712], ["M5", 6.576, 56.352], ["M5", 6.576, 64.992], ["M5", 6.576, 73.632], ["M5", 6.576, 82.272], ["M5", 6.576, 90.912], ["M5", 6.720, 4.512], ["M5", 6.720, 13.152], ["M5", 6.720, 21.792], ["M5", 6.720, 30.432], ["M5", 6.720, 39.072], ["M5", 6.720, 47.712], ["M5", 6.720, 56.352], ["M5", 6.720, 64.992], ["M5", 6.720, 73.632], ["M5", 6.720, 82.272], ["M5", 6.720, 90.912], ["M5", 10.896, 4.512], ["M5", 10.896, 13.152], ["M5", 10.896, 21.792], ["M5", 10.896, 30.432], ["M5", 10.896, 39.072], ["M5", 10.896, 47.712], ["M5", 10.896, 56.352], ["M5", 10.896, 64.992], ["M5", 10.896, 73.632], ["M5", 10.896, 82.272], ["M5", 10.896, 90.912], ["M5", 15.216, 4.512], ["M5", 15.216, 13.152], ["M5", 15.216, 21.792], ["M5", 15.216, 30.432], ["M5", 15.216, 39.072], ["M5", 15.216, 47.712], ["M5", 15.216, 56.352], ["M5", 15.216, 64.992], ["M5", 15.216, 73.632], ["M5", 15.216, 82.272], ["M5", 15.216, 90.912], ["M5", 19.536, 4.512], ["M5", 19.536, 13.152], ["M5", 19.536, 21.792], ["M5", 19.536, 30.432], ["M5", 19.536, 39.072], ["M5", 19.536, 47.712], ["M5", 19.536, 56.352], ["M5", 19.536, 64.992], ["M5", 19.536, 73.632], ["M5", 19.536, 82.272], ["M5", 19.536, 90.912], ["M5", 23.856, 4.512], ["M5", 23.856, 13.152], ["M5", 23.856, 21.792], ["M5", 23.856, 30.432], ["M5", 23.856, 39.072], ["M5", 23.856, 47.712], ["M5", 23.856, 56.352], ["M5", 23.856, 64.992], ["M5", 23.856, 73.632], ["M5", 23.856, 82.272], ["M5", 23.856, 90.912], ["M5", 28.176, 4.512], ["M5", 28.176, 13.152], ["M5", 28.176, 21.792], ["M5", 28.176, 30.432], ["M5", 28.176, 39.072], ["M5", 28.176, 47.712], ["M5", 28.176, 56.352], ["M5", 28.176, 64.992], ["M5", 28.176, 73.632], ["M5", 28.176, 82.272], ["M5", 28.176, 90.912], ["M5", 28.320, 4.512], ["M5", 28.320, 13.152], ["M5", 28.320, 21.792], ["M5", 28.320, 30.432], ["M5", 28.320, 39.072], ["M5", 28.320, 47.712], ["M5", 28.320, 56.352], ["M5", 28.320, 64.992], ["M5", 28.320, 73.632], ["M5", 28.320, 82.272], ["M5", 28.320, 90.912], ["M5", 32.496, 4.512], ["M5", 32.496, 13.152], ["M5", 32.496, 21.792], ["M5", 32.496, 30.432], ["M5", 32.496, 39.072], ["M5", 32.496, 47.712], ["M5", 32.496, 56.352], ["M5", 32.496, 64.992], ["M5", 32.496, 73.632], ["M5", 32.496, 82.272], ["M5", 32.496, 90.912], ["M5", 32.640, 4.512], ["M5", 32.640, 13.152], ["M5", 32.640, 21.792], ["M5", 32.640, 30.432], ["M5", 32.640, 39.072], ["M5", 32.640, 47.712], ["M5", 32.640, 56.352], ["M5", 32.640, 64.992], ["M5", 32.640, 73.632], ["M5", 32.640, 82.272], ["M5", 32.640, 90.912], ["M5", 36.816, 4.512], ["M5", 36.816, 13.152], ["M5", 36.816, 21.792], ["M5", 36.816, 30.432], ["M5", 36.816, 39.072], ["M5", 36.816, 47.712], ["M5", 36.816, 56.352], ["M5", 36.816, 64.992], ["M5", 36.816, 73.632], ["M5", 36.816, 82.272], ["M5", 36.816, 90.912], ["M5", 41.136, 4.512], ["M5", 41.136, 13.152], ["M5", 41.136, 21.792], ["M5", 41.136, 30.432], ["M5", 41.136, 39.072], ["M5", 41.136, 47.712], ["M5", 41.136, 56.352], ["M5", 41.136, 64.992], ["M5", 41.136, 73.632], ["M5", 41.136, 82.272], ["M5", 41.136, 90.912], ["M5", 45.456, 4.512], ["M5", 45.456, 13.152], ["M5", 45.456, 21.792], ["M5", 45.456, 30.432], ["M5", 45.456, 39.072], ["M5", 45.456, 47.712], ["M5", 45.456, 56.352], ["M5", 45.456, 64.992], ["M5", 45.456, 73.632], ["M5", 45.456, 82.272], ["M5", 45.456, 90.912], ["M5", 49.776, 4.512], ["M5", 49.776, 13.152], ["M5", 49.776, 21.792], ["M5", 49.776, 30.432], ["M5", 49.776, 39.072], ["M5", 49.776, 47.712], ["M5", 49.776, 56.352], ["M5", 49.776, 64.992], ["M5", 49.776, 73.632], ["M5", 49.776, 82.272], ["M5", 49.776, 90.912], ["M5", 49.920, 4.512], ["M5", 49.920, 13.152], ["M5", 49.920, 21.792], ["M5", 49.920, 30.432], ["M5", 49.920, 39.072], ["M5", 49.920, 47.712], ["M5", 49.920, 56.352], ["M5", 49.920, 64.992], ["M5", 49.920, 73.632], ["M5", 49.920, 82.272], ["M5", 49.920, 90.912], ["M5", 54.096, 4.512], ["M5", 54.096, 13.152], ["M5", 54.096, 21.792], ["M5", 54.096, 30.432], ["M5", 54.096, 39.072], ["M5", 54.096, 47.712], ["M5", 54.096, 56.352], ["M5", 54.096, 64.992], ["M5", 54.096, 73.632], ["M5", 54.096, 82.272], ["M5", 54.096, 90.912], ["M5", 54.240, 4.512], ["M5", 54.240, 13.152], ["M5", 54.240, 21.792], ["M5", 54.240, 30.432], ["M5", 54.240, 39.072], ["M5", 54.240, 47.712], ["M5", 54.240, 56.352], ["M5", 54.240, 64.992], ["M5", 54.240, 73.632], ["M5", 54.240, 82.272], ["M5", 54.240, 90.912], ["M5", 58.416, 4.512], ["M5", 58.416, 13.152], ["M5", 58.416, 21.792], ["M5", 58.416, 30.432], ["M5", 58.416, 39.072], ["M5", 58.416, 47.712], ["M5", 58.416, 56.352], ["M5", 58.416, 64.992], ["M5", 58.416, 73.632], ["M5", 58.416, 82.272], ["M5", 58.416, 90.912], ["M5", 62.736, 4.512], ["M5", 62.736, 13.152], ["M5", 62.736, 21.792], ["M5", 62.736, 30.432], ["M5", 62.736, 39.072], ["M5", 62.736, 47.712], ["M5", 62.736, 56.352], ["M5", 62.736, 64.992], ["M5", 62.736, 73.632], ["M5", 62.736, 82.272], ["M5", 62.736, 90.912], ["M5", 67.056, 4.512], ["M5", 67.056, 13.152], ["M5", 67.056, 21.792], ["M5", 67.056, 30.432], ["M5", 67.056, 39.072], ["M5", 67.056, 47.712], ["M5", 67.056, 56.352], ["M5", 67.056, 64.992], ["M5", 67.056, 73.632], ["M5", 67.056, 82.272], ["M5", 67.056, 90.912], ["M5", 71.376, 4.512], ["M5", 71.376, 13.152], ["M5", 71.376, 21.792], ["M5", 71.376, 30.432], ["M5", 71.376, 39.072], ["M5", 71.376, 47.712], ["M5", 71.376, 56.352], ["M5", 71.376, 64.992], ["M5", 71.376, 73.632], ["M5", 71.376, 82.272], ["M5", 71.376, 90.912], ["M5", 75.696, 4.512], ["M5", 75.696, 13.152], ["M5", 75.696, 21.792], ["M5", 75.696, 30.432], ["M5", 75.696, 39.072], ["M5", 75.696, 47.712], ["M5", 75.696, 56.352], ["M5", 75.696, 64.992], ["M5", 75.696, 73.632], ["M5", 75.696, 82.272], ["M5", 75.696, 90.912], ["M5", 75.840, 4.512], ["M5", 75.840, 13.152], ["M5", 75.840, 21.792], ["M5", 75.840, 30.432], ["M5", 75.840, 39.072], ["M5", 75.840, 47.712], ["M5", 75.840, 56.352], ["M5", 75.840, 64.992], ["M5", 75.840, 73.632], ["M5", 75.840, 82.272], ["M5", 75.840, 90.912], ["M5", 80.016, 4.512], ["M5", 80.016, 13.152], ["M5", 80.016, 21.792], ["M5", 80.016, 30.432], ["M5", 80.016, 39.072], ["M5", 80.016, 47.712], ["M5", 80.016, 56.352], ["M5", 80.016, 64.992], ["M5", 80.016, 73.632], ["M5", 80.016, 82.272], ["M5", 80.016, 90.912], ["M5", 80.160, 4.512], ["M5", 80.160, 13.152], ["M5", 80.160, 21.792], ["M5", 80.160, 30.432], ["M5", 80.160, 39.072], ["M5", 80.160, 47.712], ["M5", 80.160, 56.352], ["M5", 80.160, 64.992], ["M5", 80.160, 73.632], ["M5", 80.160, 82.272], ["M5", 80.160, 90.912], ["M5", 84.336, 4.512], ["M5", 84.336, 13.152], ["M5", 84.336, 21.792], ["M5", 84.336, 30.432], ["M5", 84.336, 39.072], ["M5", 84.336, 47.712], ["M5", 84.336, 56.352], ["M5", 84.336, 64.992], ["M5", 84.336, 73.632], ["M5", 84.336, 82.272], ["M5", 84.336, 90.912], ["M5", 88.656, 4.512], ["M5", 88.656, 13.152], ["M5", 88.656, 21.792], ["M5", 88.656, 30.432], ["M5", 88.656, 39.072], ["M5", 88.656, 47.712], ["M5", 88.656, 56.352], ["M5", 88.656, 64.992], ["M5", 88.656, 73.632], ["M5", 88.656, 82.272], ["M5", 88.656, 90.912], ["M5", 92.976, 4.512], ["M5", 92.976, 13.152], ["M5", 92.976, 21.792], ["M5", 92.976, 30.432], ["M5", 92.976, 39.072], ["M5", 92.976, 47.712], ["M5", 92.976, 56.352], ["M5", 92.976, 64.992], ["M5", 92.976, 73.632], ["M5", 92.976, 82.272], ["M5", 92.976, 90.912], ["M5", 97.296, 4.512], ["M5", 97.296, 13.152], ["M5", 97.296, 21.792], ["M5", 97.296, 30.432], ["M5", 97.296, 39.072], ["M5", 97.296, 47.712], ["M5", 97.296, 56.352], ["M5", 97.296, 64.992], ["M5", 97.296, 73.632], ["M5", 97.296, 82.272], ["M5", 97.296, 90.912], ["M5", 101.616, 4.512], ["M5", 101.616, 13.152], ["M5", 101.616, 21.792], ["M5", 101.616, 30.432], ["M5", 101.616, 39.072], ["M5", 101.616, 47.712], ["M5", 101.616, 56.352], ["M5", 101.616, 64.992], ["M5", 101.616, 73.632], ["M5", 101.616, 82.272], ["M5", 101.616, 90.912], ["M5", 101.760, 4.512], ["M5", 101.760, 13.152], ["M5", 101.760, 21.792], ["M5", 101.760, 30.432], ["M5", 101.760, 39.072], ["M5", 101.760, 47.712], ["M5", 101.760, 56.352], ["M5", 101.760, 64.992], ["M5", 101.760, 73.632], ["M5", 101.760, 82.272], ["M5", 101.760, 90.912], ["M5", 105.936, 4.512], ["M5", 105.936, 13.152], ["M5", 105.936, 21.792], ["M5", 105.936, 30.432], ["M5", 105.936, 39.072], ["M5", 105.936, 47.712], ["M5", 105.936, 56.352], ["M5", 105.936, 64.992], ["M5", 105.936, 73.632], ["M5", 105.936, 82.272], ["M5", 105.936, 90.912], ["M5", 106.080, 4.512], ["M5", 106.080, 13.152], ["M5", 106.080, 21.792], ["M5", 106.080, 30.432], ["M5", 106.080, 39.072], ["M5", 106.080, 47.712], ["M5", 106.080, 56.352], ["M5", 106.080, 64.992], ["M5", 106.080, 73.632], ["M5", 106.080, 82.272], ["M5", 106.080, 90.912], ["M5", 110.256, 4.512], ["M5", 110.256, 13.152], ["M5", 110.256, 21.792], ["M5", 110.256, 30.432], ["M5", 110.256, 39.072], ["M5", 110.256, 47.712], ["M5", 110.256, 56.352], ["M5", 110.256, 64.992], ["M5", 110.256, 73.632], ["M5", 110.256, 82.272], ["M5", 110.256, 90.912], ["M5", 114.576, 4.512], ["M5", 114.576, 13.152], ["M5", 114.576, 21.792], ["M5", 114.576, 30.432], ["M5", 114.576, 39.072], ["M5", 114.576, 47.712], ["M5", 114.576, 56.352], ["M5", 114.576, 64.992], ["M5", 114.576, 73.632], ["M5", 114.576, 82.272], ["M5", 114.576, 90.912], ["M5", 118.896, 4.512], ["M5", 118.896, 13.152], ["M5", 118.896, 21.792], ["M5", 118.896, 30.432], ["M5", 118.896, 39.072], ["M5", 118.896, 47.712], ["M5", 118.896, 56.352], ["M5", 118.896, 64.992], ["M5", 118.896, 73.632], ["M5", 118.896, 82.272], ["M5", 118.896, 90.912], ["M5", 123.216, 4.512], ["M5", 123.216, 13.152], ["M5", 123.216, 21.792], ["M5", 123.216, 30.432], ["M5", 123.216, 39.072], ["M5", 123.216, 47.712], ["M5", 123.216, 56.352], ["M5", 123.216, 64.992], ["M5", 123.216, 73.632], ["M5", 123.216, 82.272], ["M5", 123.216, 90.912], ["M5", 127.536, 4.512], ["M5", 127.536, 13.152], ["M5", 127.536, 21.792], ["M5", 127.536, 30.432], ["M5", 127.536, 39.072], ["M5", 127.536, 47.712], ["M5", 127.536, 56.352], ["M5", 127.536, 64.992], ["M5", 127.536, 73.632], ["M5", 127.536, 82.272], ["M5", 127.536, 90.912], ["M5", 131.856, 4.512], ["M5", 131.856, 13.152], ["M5", 131.856, 21.792], ["M5", 131.856, 30.432], ["M5", 131.856, 39.072], ["M5", 131.856, 47.712], ["M5", 131.856, 56.352], ["M5", 131.856, 64.992], ["M5", 131.856, 73.632], ["M5", 131.856, 82.272], ["M5", 131.856, 90.912], ["M5", 136.176, 4.512], ["M5", 136.176, 13.152], ["M5", 136.176, 21.792], ["M5", 136.176, 30.432], ["M5", 136.176, 39.072], ["M5", 136.176, 47.712], ["M5", 136.176, 56.352], ["M5", 136.176, 64.992], ["M5", 136.176, 73.632], ["M5", 136.176, 82.272], ["M5", 136.176, 90.912]]
sources.VSS = [["M5", 1.920, 4.128], ["M5", 1.920, 12.768], ["M5", 1.920, 21.408], ["M5", 1.920, 30.048], ["M5", 1.920, 38.688], ["M5", 1.920, 47.328], ["M5", 1.920, 55.968], ["M5", 1.920, 64.608], ["M5", 1.920, 73.248], ["M5", 1.920, 81.888], ["M5", 1.920, 90.528], ["M5", 2.064, 4.128], ["M5", 2.064, 12.768], ["M5", 2.064, 21.408], ["M5", 2.064, 30.048], ["M5", 2.064, 38.688], ["M5", 2.064, 47.328], ["M5", 2.064, 55.968], ["M5", 2.064, 64.608], ["M5", 2.064, 73.248], ["M5", 2.064, 81.888], ["M5", 2.064, 90.528], ["M5", 6.240, 4.128], ["M5", 6.240, 12.768], ["M5", 6.240, 21.408], ["M5", 6.240, 30.048], ["M5", 6.240, 38.688], ["M5", 6.240, 47.328], ["M5", 6.240, 55.968], ["M5", 6.240, 64.608], ["M5", 6.240, 73.248], ["M5", 6.240, 81.888], ["M5", 6.240, 90.528], ["M5", 6.384, 4.128], ["M5", 6.384, 12.768], ["M5", 6.384, 21.408], ["M5", 6.384, 30.048], ["M5", 6.384, 38.688], ["M5", 6.384, 47.328], ["M5", 6.384, 55.968], ["M5", 6.384, 64.608], ["M5", 6.384, 73.248], ["M5", 6.384, 81.888], ["M5", 6.384, 90.528], ["M5", 10.704, 4.128], ["M5", 10.704, 12.768], ["M5", 10.704, 21.408], ["M5", 10.704, 30.048], ["M5", 10.704, 38.688], ["M5", 10.704, 47.328], ["M5", 10.704, 55.968], ["M5", 10.704, 64.608], ["M5", 10.704, 73.248], ["M5", 10.704, 81.888], ["M5", 10.704, 90.528], ["M5", 15.024, 4.128], ["M5", 15.024, 12.768], ["M5", 15.024, 21.408], ["M5", 15.024, 30.048], ["M5", 15.024, 38.688], ["M5", 15.024, 47.328], ["M5", 15.024, 55.968], ["M5", 15.024, 64.608], ["M5", 15.024, 73.248], ["M5", 15.024, 81.888], ["M5", 15.024, 90.528], ["M5", 19.344, 4.128], ["M5", 19.344, 12.768], ["M5", 19.344, 21.408], ["M5", 19.344, 30.048], ["M5", 19.344, 38.688], ["M5", 19.344, 47.328], ["M5", 19.344, 55.968], ["M5", 19.344, 64.608], ["M5", 19.344, 73.248], ["M5", 19.344, 81.888], ["M5", 19.344, 90.528], ["M5", 23.664, 4.128], ["M5", 23.664, 12.768], ["M5", 23.664, 21.408], ["M5", 23.664, 30.048], ["M5", 23.664, 38.688], ["M5", 23.664, 47.328], ["M5", 23.664, 55.968], ["M5", 23.664, 64.608], ["M5", 23.664, 73.248], ["M5", 23.664, 81.888], ["M5", 23.664, 90.528], ["M5", 27.840, 4.128], ["M5", 27.840, 12.768], ["M5", 27.840, 21.408], ["M5", 27.840, 30.048], ["M5", 27.840, 38.688], ["M5", 27.840, 47.328], ["M5", 27.840, 55.968], ["M5", 27.840, 64.608], ["M5", 27.840, 73.248], ["M5", 27.840, 81.888], ["M5", 27.840, 90.528], ["M5", 27.984, 4.128], ["M5", 27.984, 12.768], ["M5", 27.984, 21.408], ["M5", 27.984, 30.048], ["M5", 27.984, 38.688], ["M5", 27.984, 47.328], ["M5", 27.984, 55.968], ["M5", 27.984, 64.608], ["M5", 27.984, 73.248], ["M5", 27.984, 81.888], ["M5", 27.984, 90.528], ["M5", 32.160, 4.128], ["M5", 32.160, 12.768], ["M5", 32.160, 21.408], ["M5", 32.160, 30.048], ["M5", 32.160, 38.688], ["M5", 32.160, 47.328], ["M5", 32.160, 55.968], ["M5", 32.160, 64.608], ["M5", 32.160, 73.248], ["M5", 32.160, 81.888], ["M5", 32.160, 90.528], ["M5", 32.304, 4.128], ["M5", 32.304, 12.768], ["M5", 32.304, 21.408], ["M5", 32.304, 30.048], ["M5", 32.304, 38.688], ["M5", 32.304, 47.328], ["M5", 32.304, 55.968], ["M5", 32.304, 64.608], ["M5", 32.304, 73.248], ["M5", 32.304, 81.888], ["M5", 32.304, 90.528], ["M5", 36.624, 4.128], ["M5", 36.624, 12.768], ["M5", 36.624, 21.408], ["M5", 36.624, 30.048], ["M5", 36.624, 38.688], ["M5", 36.624, 47.328], ["M5", 36.624, 55.968], ["M5", 36.624, 64.608], ["M5", 36.624, 73.248], ["M5", 36.624, 81.888], ["M5", 36.624, 90.528], ["M5", 40.944, 4.128], ["M5", 40.944, 12.768], ["M5", 40.944, 21.408], ["M5", 40.944, 30.048], ["M5", 40.944, 38.688], ["M5", 40.944, 47.328], ["M5", 40.944, 55.968], ["M5", 40.944, 64.608], ["M5", 40.944, 73.248], ["M5", 40.944, 81.888], ["M5", 40.944, 90.528], ["M5", 45.264, 4.128], ["M5", 45.264, 12.768], ["M5", 45.264, 21.408], ["M5", 45.264, 30.048], ["M5", 45.264, 38.688], ["M5", 45.264, 47.328], ["M5", 45.264, 55.968], ["M5", 45.264, 64.608], ["M5", 45.264, 73.248], ["M5", 45.264, 81.888], ["M5", 45.264, 90.528], ["M5", 49.584, 4.128], ["M5", 49.584, 12.768], ["M5", 49.584, 21.408], ["M5", 49.584, 30.048], ["M5", 49.584, 38.688], ["M5", 49.584, 47.328], ["M5", 49.584, 55.968], ["M5", 49.584, 64.608], ["M5", 49.584, 73.248], ["M5", 49.584, 81.888], ["M5", 49.584, 90.528], ["M5", 53.760, 4.128], ["M5", 53.760, 12.768], ["M5", 53.760, 21.408], ["M5", 53.760, 30.048], ["M5", 53.760, 38.688], ["M5", 53.760, 47.328], ["M5", 53.760, 55.968], ["M5", 53.760, 64.608], ["M5", 53.760, 73.248], ["M5", 53.760, 81.888], ["M5", 53.760, 90.528], ["M5", 53.904, 4.128], ["M5", 53.904, 12.768], ["M5", 53.904, 21.408], ["M5", 53.904, 30.048], ["M5", 53.904, 38.688], ["M5", 53.904, 47.328], ["M5", 53.904, 55.968], ["M5", 53.904, 64.608], ["M5", 53.904, 73.248], ["M5", 53.904, 81.888], ["M5", 53.904, 90.528], ["M5", 58.224, 4.128], ["M5", 58.224, 12.768], ["M5", 58.224, 21.408], ["M5", 58.224, 30.048], ["M5", 58.224, 38.688], ["M5", 58.224, 47.328], ["M5", 58.224, 55.968], ["M5", 58.224, 64.608], ["M5", 58.224, 73.248], ["M5", 58.224, 81.888], ["M5", 58.224, 90.528], ["M5", 62.544, 4.128], ["M5", 62.544, 12.768], ["M5", 62.544, 21.408], ["M5", 62.544, 30.048], ["M5", 62.544, 38.688], ["M5", 62.544, 47.328], ["M5", 62.544, 55.968], ["M5", 62.544, 64.608], ["M5", 62.544, 73.248], ["M5", 62.544, 81.888], ["M5", 62.544, 90.528], ["M5", 66.864, 4.128], ["M5", 66.864, 12.768], ["M5", 66.864, 21.408], ["M5", 66.864, 30.048], ["M5", 66.864, 38.688], ["M5", 66.864, 47.328], ["M5", 66.864, 55.968], ["M5", 66.864, 64.608], ["M5", 66.864, 73.248], ["M5", 66.864, 81.888], ["M5", 66.864, 90.528], ["M5", 71.184, 4.128], ["M5", 71.184, 12.768], ["M5", 71.184, 21.408], ["M5", 71.184, 30.048], ["M5", 71.184, 38.688], ["M5", 71.184, 47.328], ["M5", 71.184, 55.968], ["M5", 71.184, 64.608], ["M5", 71.184, 73.248], ["M5", 71.184, 81.888], ["M5", 71.184, 90.528], ["M5", 75.360, 4.128], ["M5", 75.360, 12.768], ["M5", 75.360, 21.408], ["M5", 75.360, 30.048], ["M5", 75.360, 38.688], ["M5", 75.360, 47.328], ["M5", 75.360, 55.968], ["M5", 75.360, 64.608], ["M5", 75.360, 73.248], ["M5", 75.360, 81.888], ["M5", 75.360, 90.528], ["M5", 75.504, 4.128], ["M5", 75.504, 12.768], ["M5", 75.504, 21.408], ["M5", 75.504, 30.048], ["M5", 75.504, 38.688], ["M5", 75.504, 47.328], ["M5", 75.504, 55.968], ["M5", 75.504, 64.608], ["M5", 75.504, 73.248], ["M5", 75.504, 81.888], ["M5", 75.504, 90.528], ["M5", 79.680, 4.128], ["M5", 79.680, 12.768], ["M5", 79.680, 21.408], ["M5", 79.680, 30.048], ["M5", 79.680, 38.688], ["M5", 79.680, 47.328], ["M5", 79.680, 55.968], ["M5", 79.680, 64.608], ["M5", 79.680, 73.248], ["M5", 79.680, 81.888], ["M5", 79.680, 90.528], ["M5", 79.824, 4.128], ["M5", 79.824, 12.768], ["M5", 79.824, 21.408], ["M5", 79.824, 30.048], ["M5", 79.824, 38.688], ["M5", 79.824, 47.328], ["M5", 79.824, 55.968], ["M5", 79.824, 64.608], ["M5", 79.824, 73.248], ["M5", 79.824, 81.888], ["M5", 79.824, 90.528], ["M5", 84.144, 4.128], ["M5", 84.144, 12.768], ["M5", 84.144, 21.408], ["M5", 84.144, 30.048], ["M5", 84.144, 38.688], ["M5", 84.144, 47.328], ["M5", 84.144, 55.968], ["M5", 84.144, 64.608], ["M5", 84.144, 73.248], ["M5", 84.144, 81.888], ["M5", 84.144, 90.528], ["M5", 88.464, 4.128], ["M5", 88.464, 12.768], ["M5", 88.464, 21.408], ["M5", 88.464, 30.048], ["M5", 88.464, 38.688], ["M5", 88.464, 47.328], ["M5", 88.464, 55.968], ["M5", 88.464, 64.608], ["M5", 88.464, 73.248], ["M5", 88.464, 81.888], ["M5", 88.464, 90.528], ["M5", 92.784, 4.128], ["M5", 92.784, 12.768], ["M5", 92.784, 21.408], ["M5", 92.784, 30.048], ["M5", 92.784, 38.688], ["M5", 92.784, 47.328], ["M5", 92.784, 55.968], ["M5", 92.784, 64.608], ["M5", 92.784, 73.248], ["M5", 92.784, 81.888], ["M5", 92.784, 90.528], ["M5", 97.104, 4.128], ["M5", 97.104, 12.768], ["M5", 97.104, 21.408], ["M5", 97.104, 30.048], ["M5", 97.104, 38.688], ["M5", 97.104, 47.328], ["M5", 97.104, 55.968], ["M5", 97.104, 64.608], ["M5", 97.104, 73.248], ["M5", 97.104, 81.888], ["M5", 97.104, 90.528], ["M5", 101.280, 4.128], ["M5", 101.280, 12.768], ["M5", 101.280, 21.408], ["M5", 101.280, 30.048], ["M5", 101.280, 38.688], ["M5", 101.280, 47.328], ["M5", 101.280, 55.968], ["M5", 101.280, 64.608], ["M5", 101.280, 73.248], ["M5", 101.280, 81.888], ["M5", 101.280, 90.528], ["M5", 101.424, 4.128], ["M5", 101.424, 12.768], ["M5", 101.424, 21.408], ["M5", 101.424, 30.048], ["M5", 101.424, 38.688], ["M5", 101.424, 47.328], ["M5", 101.424, 55.968], ["M5", 101.424, 64.608], ["M5", 101.424, 73.248], ["M5", 101.424, 81.888], ["M5", 101.424, 90.528], ["M5", 105.600, 4.128], ["M5", 105.600, 12.768], ["M5", 105.600, 21.408], ["M5", 105.600, 30.048], ["M5", 105.600, 38.688], ["M5", 105.600, 47.328], ["M5", 105.600, 55.968], ["M5", 105.600, 64.608], ["M5", 105.600, 73.248], ["M5", 105.600, 81.888], ["M5", 105.600, 90.528], ["M5", 105.744, 4.128], ["M5", 105.744, 12.768], ["M5", 105.744, 21.408], ["M5", 105.744, 30.048], ["M5", 105.744, 38.688], ["M5", 105.744, 47.328], ["M5", 105.744, 55.968], ["M5", 105.744, 64.608], ["M5", 105.744, 73.248], ["M5", 105.744, 81.888], ["M5", 105.744, 90.528], ["M5", 110.064, 4.128], ["M5", 110.064, 12.768], ["M5", 110.064, 21.408], ["M5", 110.064, 30.048], ["M5", 110.064, 38.688], ["M5", 110.064, 47.328], ["M5", 110.064, 55.968], ["M5", 110.064, 64.608], ["M5", 110.064, 73.248], ["M5", 110.064, 81.888], ["M5", 110.064, 90.528], ["M5", 114.384, 4.128], ["M5", 114.384, 12.768], ["M5", 114.384, 21.408], ["M5", 114.384, 30.048], ["M5", 114.384, 38.688], ["M5", 114.384, 47.328], ["M5", 114.384, 55.968], ["M5", 114.384, 64.608], ["M5", 114.384, 73.248], ["M5", 114.384, 81.888], ["M5", 114.384, 90.528], ["M5", 118.704, 4.128], ["M5", 118.704, 12.768], ["M5", 118.704, 21.408], ["M5", 118.704, 30.048], ["M5", 118.704, 38.688], ["M5", 118.704, 47.328], ["M5", 118.704, 55.968], ["M5", 118.704, 64.608], ["M5", 118.704, 73.248], ["M5", 118.704, 81.888], ["M5", 118.704, 90.528], ["M5", 123.024, 4.128], ["M5", 123.024, 12.768], ["M5", 123.024, 21.408], ["M5", 123.024, 30.048], ["M5", 123.024, 38.688], ["M5", 123.024, 47.328], ["M5", 123.024, 55.968], ["M5", 123.024, 64.608], ["M5", 123.024, 73.248], ["M5", 123.024, 81.888], ["M5", 123.024, 90.528], ["M5", 127.344, 4.128], ["M5", 127.344, 12.768], ["M5", 127.344, 21.408], ["M5", 127.344, 30.048], ["M5", 127.344, 38.688], ["M5", 127.344, 47.328], ["M5", 127.344, 55.968], ["M5", 127.344, 64.608], ["M5", 127.344, 73.248], ["M5", 127.344, 81.888], ["M5", 127.344, 90.528], ["M5", 131.664, 4.128], ["M5", 131.664, 12.768], ["M5", 131.664, 21.408], ["M5", 131.664, 30.048], ["M5", 131.664, 38.688], ["M5", 131.664, 47.328], ["M5", 131.664, 55.968], ["M5", 131.664, 64.608], ["M5", 131.664, 73.248], ["M5", 131.664, 81.888], ["M5", 131.664, 90.528], ["M5", 135.984, 4.128], ["M5", 135.984, 12.768], ["M5", 135.984, 21.408], ["M5", 135.984, 30.048], ["M5", 135.984, 38.688], ["M5", 135.984, 47.328], ["M5", 135.984, 55.968], ["M5", 135.984, 64.608], ["M5", 135.984, 73.248], ["M5", 135.984, 81.888], ["M5", 135.984, 90.528]]
