include = ["signoff/rtmr.limits.toml", "signoff/rtmr_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rtmr.v"
def = "build/flow/final/rtmr.def"
gds = "build/flow/final/rtmr.gds"

[[mode]]
name = "fec"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "fec", LINK_PERIOD = "7.2727" }

[[mode]]
name = "bypass"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "bypass", LINK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "shift", LINK_PERIOD = "7.2727" }

[[mode]]
name = "mbist"
sdc = ["constraints/rtmr.sdc"]
vars = { MODE = "mbist", LINK_PERIOD = "7.2727" }
