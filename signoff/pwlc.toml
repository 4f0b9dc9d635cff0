include = "signoff/pwlc.limits.toml"
design = "design.json"

[files]
synth = "build/syn/pwlc.v"
def = "build/pnr/final/pwlc.def"
gds = "build/pnr/final/pwlc.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pwlc_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pwlc_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"
