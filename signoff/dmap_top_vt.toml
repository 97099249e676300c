# ============================================================================
# dmap_top_vt.toml : sign-off of the top after the Vt recovery ECO
# ============================================================================

include  = "signoff/dmap_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/dmap_top/1_synth.v"
odb   = "build/dmap_top_vt/6_final.odb"
gds   = "build/dmap_top_vt/6_final.gds"

# ============================================================================
# Frozen against the closed top
# ============================================================================

# The ECO swaps cells between Vt flavours in place, and only cells that the
# exceptions below name: the port, repair, slew and wire buffers. Hold
# buffers are left out: R30's ECO moved two of them and R31's none, and a
# name that matches no change fails the check. It reads this list itself
# (eco/vt_common.tcl). Every other cell, every place and every wire and via
# stays as closed.
[frozen]
start  = "build/dmap_top/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["input*", "output*", "*place*", "*load_slew*", "*wire*"]
reason = "the Vt recovery ECO moves these cells to RVT in place, with their pins and wires unchanged"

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

# The tile after its own Vt ECO, with the power of its own sign-off run
[[macro]]
name   = "dmap_tile"
lef    = "build/dmap_tile_vt/views/dmap_tile.lef"
gds    = "build/dmap_tile_vt/6_final.gds"
lib    = { slow = "build/dmap_tile_vt/views/dmap_tile_ss.lib", typical = "build/dmap_tile_vt/views/dmap_tile_tt.lib", fast = "build/dmap_tile_vt/views/dmap_tile_ff.lib" }
report = "build/signoff/dmap_tile_vt/report.json"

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
# Crossings
# ============================================================================

# Specification, section 6.4. The shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage_1", "u_ring_reset.stage_2"]
modes  = ["func"]
reason = "asynchronous pin, cleared into the ring domain by its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit.acknowledge", "u_ring.u_commit.request"]
reason = "levels of the four-phase commit handshake"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset", "u_ring_reset.reset"]
reason = "each domain's reset state through a two-flop synchronizer. The ring's reset lasts at least one ring_clk cycle, over five clk cycles. The core's reset can be shorter than a ring_clk cycle, and the ring needs it only for the clear of both resets, which is held for eight ring cycles, and to ignore the acknowledge, where the core's 15-cycle wait after its reset covers a short reset that the ring missed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_scale[*].u_node.scale", "u_ring.u_node_0.slots", "u_ring.u_node_0.slot_count", "u_ring.u_node_0.commit_clear"]
to     = ["u_commit.scales", "u_commit.pending_slots", "u_commit.pending_count", "u_commit.status_clear"]
reason = "shadows locked in every node while the commit request is high, and loaded only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_commit.snapshot"]
to     = ["u_ring.u_node_0.drops", "u_ring.u_node_0.status"]
reason = "status snapshot held while the acknowledge is high, and sampled only after the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

# The RTL ties each tile's scan_in low and the stitching joins it to a chain
# hop. With scan_en low the tile's flops take D, so the pins are held low in
# the comparison.
[[inserted]]
hold   = { scan_en = 0, "dmap_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement: the RTL drives scan_out low and ties each tile's scan_in low, and the stitching joins them to the chains"

# ============================================================================
# Goals
# ============================================================================

# TT leakage of the closed top, from sign-off's power on the same workload
# (build/signoff/dmap_top, run on the closed top's final database).
# It holds the 16 SRAMs' leakage from their typical-only Liberty, about
# 2.06 mW, so the top's own cells are a small part of it.
[[goal]]
figure = "leakage_power_mw"
max    = 2.081175601145401

# Leakage left after the ECO, as a share of the closed top's
[[goal]]
figure = "leakage_kept"
value  = "leakage_power_mw / 2.081175601145401"
