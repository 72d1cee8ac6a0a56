include = ["signoff/idu-fast.limits.toml", "signoff/idu-common.toml"]
name = "idu-$revision"
design = "$design"

[vars]
revision = "fast"
design = "designs/idu-fast.json"
build = "build/revision-fast"
period_ps = "869"

[files]
synth = "$build/synth/idu.v"
def = "$build/final/idu.def"
gds = "$build/final/idu.gds"

# The fast part keeps the base's ports, pins, pin order and outline
[frozen]
start = "build/final/idu.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
