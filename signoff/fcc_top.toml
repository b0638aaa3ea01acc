# Burgosa-FCC top level, with four fcc_tile and one fcc_alloc
include = "signoff/fcc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fcc_top/synth.v"
odb = "build/fcc_top/final.odb"
gds = "build/fcc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_top/mbist.sdc"]

# Ports that the specification times in shift alone. Outside shift the scan
# ports take the shift budget's share of the core period, and the clocks and
# the asynchronous resets need only their driver.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"

# Partitions, hardened at their own levels
[[macro]]
name = "fcc_tile"
lef = "build/fcc_tile/fcc_tile.lef"
gds = "build/fcc_tile/final.gds"
lib = { slow = "build/fcc_tile/fcc_tile_slow.lib", typical = "build/fcc_tile/fcc_tile_typical.lib", fast = "build/fcc_tile/fcc_tile_fast.lib" }

[[macro]]
name = "fcc_alloc"
lef = "build/fcc_alloc/fcc_alloc.lef"
gds = "build/fcc_alloc/final.gds"
lib = { slow = "build/fcc_alloc/fcc_alloc_slow.lib", typical = "build/fcc_alloc/fcc_alloc_typical.lib", fast = "build/fcc_alloc/fcc_alloc_fast.lib" }

# Register-file macros inside the partitions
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

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.req_toggle", "u_reg_bridge.ack_toggle", "u_regfile.core_busy"]
reason = "toggle request and acknowledge of the ring access, and the core's busy level, each through fcc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.req_addr", "u_ring_master.req_count", "u_ring_master.req_write", "u_ring_master.req_wdata", "u_reg_bridge.ack_rdata"]
reason = "address, count and write words held by the ring side until the acknowledge, and read words held by the core side until the next request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin enters both clocks through its own fcc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the logic, and the tester holds them through the shift"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "test controls that the tester sets before a test and holds through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# The mesh is fed at the bump array, on the M9 straps under each bump.
[power]
sources.VDD = [["M9", 25.0, 36.25], ["M9", 75.0, 36.25], ["M9", 125.0, 36.25], ["M9", 175.0, 36.25], ["M9", 225.0, 36.25], ["M9", 275.0, 36.25],
               ["M9", 25.0, 108.75], ["M9", 75.0, 108.75], ["M9", 125.0, 108.75], ["M9", 175.0, 108.75], ["M9", 225.0, 108.75], ["M9", 275.0, 108.75]]
sources.VSS = [["M9", 50.0, 36.25], ["M9", 100.0, 36.25], ["M9", 150.0, 36.25], ["M9", 200.0, 36.25], ["M9", 250.0, 36.25],
               ["M9", 50.0, 108.75], ["M9", 100.0, 108.75], ["M9", 150.0, 108.75], ["M9", 200.0, 108.75], ["M9", 250.0, 108.75]]
