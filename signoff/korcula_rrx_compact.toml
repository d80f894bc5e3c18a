# Compact derivative of release 3.0: the 3.0 block with each CIR bank on the
# two-port 64-word macro, in an outline of its own, built for 6.009 ns and
# signed off at both grades on one layout
include = "signoff/korcula_rrx_compact.limits.toml"
design = "designs/korcula_rrx_compact.json"

[files]
synth = "build/korcula_rrx_compact/synth/korcula_rrx.v"
def = "build/korcula_rrx_compact/final/korcula_rrx.def"
gds = "build/korcula_rrx_compact/final/korcula_rrx.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

# The specification's grade, 998.4 MHz divided by 7, on the layout built for
# the 166.4 MHz grade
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

# Release 2.0's pass planted back. Sign-off's mutant draw has no mutant on the
# clipped term of the pass, so the bench must show here that it catches the
# old rule.
[[fault]]
patch = "tests/faults/clip_term_removed.patch"
fails = "bench"

# Outline frozen at RTL freeze: die 2076.48 x 1050.84 um (core 2056.32 x
# 1028.16 um, 2:1)
[[goal]]
figure = "die_area_um2"
max = 2182049

[[goal]]
figure = "die_width_um"
min = 2076.47
max = 2076.49

[[goal]]
figure = "die_height_um"
min = 1050.83
max = 1050.85
