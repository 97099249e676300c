# ============================================================================
# dmap_tile_vt.toml : sign-off of the tile after the Vt recovery ECO
# ============================================================================

include = "signoff/dmap_tile.limits.toml"
design  = "designs/dmap_tile.json"

[files]
synth = "build/dmap_tile/1_synth.v"
odb   = "build/dmap_tile_vt/6_final.odb"
gds   = "build/dmap_tile_vt/6_final.gds"

# ============================================================================
# Frozen against the closed tile
# ============================================================================

# The ECO swaps cells between Vt flavours in place, and only cells that the
# exceptions below name: the port, input, output and repair buffers and the
# tree's dummy loads. It reads this list itself (eco/vt_common.tcl). Every
# other cell, every place and every wire and via stays as closed.
[frozen]
start  = "build/dmap_tile/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["input*", "output*", "*place*", "load_slew*", "clkload*"]
reason = "the Vt recovery ECO moves these cells to RVT in place, with their pins and wires unchanged"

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

# ============================================================================
# Goals
# ============================================================================

# TT leakage of the closed tile, from sign-off's power on the same workload
[[goal]]
figure = "leakage_power_mw"
max    = 0.0015184721418433572

# Leakage left after the ECO, as a share of the closed tile's
[[goal]]
figure = "leakage_kept"
value  = "leakage_power_mw / 0.0015184721418433572"
