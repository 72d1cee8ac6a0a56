include = "signoff/idu.toml"

# Eco1 is a metal-only change of the final revision's routed layout. Its synthesized
# netlist is the eco1 RTL's, against which equivalence proves the changed layout.
[frozen]
start = "build/revision-final/final/idu.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "ECO 1 rewires spare cells and must leave every cell, fill included, where the final revision placed it"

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
