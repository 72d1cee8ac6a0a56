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

# The instruction-format case of renaming stands beside the twelve runs of the bench
[[extra_bench]]
top = "idu_tb"
files = ["tb/idu_tb.sv"]
plusargs = ["+cases=tests/cases/$revision +test=formats"]
