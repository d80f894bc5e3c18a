# Release 1.1: the clip flag as a functional ECO on the release 1.0 layout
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

[[mode]]
name = "shift"
sdc = ["constraints/korcula_rrx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement; the ECO's new flops are scan flops joined to those chains"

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

# Start: the release 1.0 layout
# The frozen logic check does not apply, because the ECO changes the function:
# the new registers and the bit 53 logic are proved instead by the
# equivalence of the final netlist with the patched RTL (equiv and rtl).
[frozen]
start = "build/korcula_rrx/final/korcula_rrx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["gen_phase*.u_slice.clipped*", "u_report.check_clipped*", "clkbuf_eco_*", "u_report._1854_", "u_report._1855_"]
reason = "the 33 clip flag registers are new sinks of their clock gates' trees, and three leaf buffers are added where every leaf of a gate's tree was full; the two gates of the old bit 53 logic of report_data and skid_data are removed"

# ECO size, bounded from the estimate in doc/plan.rst (Release 1.1 ECO)
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 2500
