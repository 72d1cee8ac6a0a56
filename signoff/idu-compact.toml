include = ["signoff/idu-compact.limits.toml", "signoff/idu-common.toml"]
name = "idu-$revision"
design = "$design"

[vars]
revision = "compact"
design = "designs/idu-compact.json"
build = "build/revision-compact"
period_ps = "952"

[files]
synth = "$build/synth/idu.v"
def = "$build/final/idu.def"
gds = "$build/final/idu.gds"

# The compact part keeps the base's ports and their order along each edge. Its pins
# stand at new places in the smaller outline.
[frozen]
start = "build/final/idu.def"
keep = ["ports", "pin_order"]

# The full-window case of CTRL bit 4 and the instruction-format case of renaming
# stand beside the locked cases, because the bench already has its twelve runs
[[extra_bench]]
top = "idu_tb"
files = ["tb/idu_tb.sv"]
plusargs = ["+cases=tests/cases/eco1-window +test=full_window"]

[[extra_bench]]
top = "idu_tb"
files = ["tb/idu_tb.sv"]
plusargs = ["+cases=tests/cases/eco1 +test=formats"]
