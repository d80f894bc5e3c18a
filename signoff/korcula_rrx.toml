include = "signoff/korcula_rrx.limits.toml"
design = "design.json"

[files]
synth = "build/korcula_rrx/synth/korcula_rrx.v"
def = "build/korcula_rrx/final/korcula_rrx.def"
gds = "build/korcula_rrx/final/korcula_rrx.gds"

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
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"
