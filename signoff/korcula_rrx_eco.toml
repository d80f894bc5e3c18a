# Release 2.1 at 7.011 ns: a clipped segment fails the consistency check, as a
# metal-only change on the release 2.0 layout with its spare cells
include = "signoff/korcula_rrx.limits.toml"
design = "build/korcula_rrx_eco/src/design.json"

[files]
synth = "build/korcula_rrx_eco/synth/korcula_rrx.v"
def = "build/korcula_rrx_eco/final/korcula_rrx.def"
gds = "build/korcula_rrx_eco/final/korcula_rrx.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/korcula_rrx_func.sdc"]
vars = { CORE_GRADE = "142" }

[[mode]]
name = "shift"
sdc = ["constraints/korcula_rrx_shift.sdc"]
vars = { CORE_GRADE = "142" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

# Crossings between clk_core and clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.command_acknowledge", "u_core_ctrl.core_ready", "u_core_ctrl.status_request", "u_ring_if.command_request", "u_ring_if.status_acknowledge"]
reason = "four-phase request and acknowledge of the command and status handshakes, and the core's ready level, each a register at its source into krx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.status_word"]
reason = "the status word is loaded only while its request is low and is copied on the ring side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.command_code", "u_ring_if.g_register[*].value"]
reason = "the command code and the measurement registers are held and locked from the request until the acknowledge, and the core copies them when the synchronized request rises"

# Start: the release 2.0 layout
# The logic check does not apply, because the change alters the function; the
# new gate is proved by the equivalence of the final netlist with the patched
# RTL (equiv and rtl). Only metal and via layers may change, and of those only
# the ones the plan routes on.
[frozen]
start = "build/korcula_rrx/final/korcula_rrx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 reuses every base mask of release 2.0 and its masks from Via3 up; the change rewires one spare multiplexer on Metal1 to Metal3"

# ECO size, from the plan's count of the changed nets (Release 2.1 ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# Release 2.0's pass in the patched copy. The mutant draw has no mutant on
# the clipped term, so the bench must show here that it catches the old rule.
[[fault]]
patch = "tests/faults/clip_term_removed.patch"
fails = "bench"
