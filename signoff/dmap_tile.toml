# ============================================================================
# dmap_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/dmap_tile.limits.toml"
design  = "designs/dmap_tile.json"

[files]
synth = "build/dmap_tile/1_synth.v"
odb   = "build/dmap_tile/6_final.odb"
gds   = "build/dmap_tile/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dmap_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_tile.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The tile is tested where it stands, so the top's SRAM model is part of its
# bench. The platform ships only an empty stub of this SRAM.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and the RTL drives scan_out low"

# ============================================================================
# Port budgets
# ============================================================================

# The tile's budgets are derived from the top floorplan in the specification,
# section 8.2.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
