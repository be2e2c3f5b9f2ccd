include = "signoff/rtmr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rtmr.v"
def = "build/flow/final/rtmr.def"
gds = "build/flow/final/rtmr.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "fec"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "fec" }

[[mode]]
name = "bypass"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "bypass" }

[[mode]]
name = "shift"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "mbist" }

# Scan is stitched by the layout flow; the RTL has the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["fec_pwr_ok"]
reason = "power-good of the outside supply switch, asynchronous to every clock"
