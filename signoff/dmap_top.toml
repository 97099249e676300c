# ============================================================================
# dmap_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dmap_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/dmap_top/1_synth.v"
odb   = "build/dmap_top/6_final.odb"
gds   = "build/dmap_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dmap_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The platform ships only an empty stub of this SRAM.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "dmap_tile"
lef  = "build/dmap_tile/views/dmap_tile.lef"
gds  = "build/dmap_tile/6_final.gds"
lib  = { slow = "build/dmap_tile/views/dmap_tile_ss.lib", typical = "build/dmap_tile/views/dmap_tile_tt.lib", fast = "build/dmap_tile/views/dmap_tile_ff.lib" }

# ============================================================================
# Port budgets
# ============================================================================

# rst_n is asserted and released synchronously to clk (interface
# specification, section 2), so all eight slices leave reset on one edge.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.470]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and the RTL drives scan_out low"
