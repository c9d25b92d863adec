include = "signoff/pwl.limits.toml"
design = "build/eco/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pwl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwl.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# BENCHES
[[extra_bench]]
top = "pwl_launch_order_tb"
files = ["build/eco/src/tests/pwl_launch_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
