include = ["signoff/idu.limits.toml", "signoff/idu-common.toml"]
name = "idu-$revision"
design = "$design"

[vars]
revision = "base"
design = "design.json"
build = "build"
period_ps = "952"

[files]
synth = "$build/synth/idu.v"
def = "$build/final/idu.def"
gds = "$build/final/idu.gds"
