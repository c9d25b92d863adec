include = "signoff/pwl.limits.toml"
design = "design.json"

# The flow's variant: eco, the closing ECO's database that is signed off, or base, the routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/pwl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pwl/$variant/6_final.odb"
gds = "build/flow/results/asap7/pwl/$variant/6_final.gds"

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
files = ["tests/pwl_launch_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[extra_bench]]
top = "pwl_reset_errors_tb"
files = ["tests/pwl_reset_errors_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=6"]

# FAULTS
# One-line faults of the design that the design's bench does not catch, each with the test that does
[[fault]]
name = "err_event_no_reset"
patch = "tests/faults/err_event_no_reset.patch"
command = "make reset-errors"
says = "ERR_STATUS reads"

# SCAN
# The chains shift in the shift mode only, but the scan ports keep half of their chain's clock period in the
# functional mode too, so that no scan path is left unconstrained there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into nine chains after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and both reset pins are timed as inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.req_q*", "u_cdc_handshake.ack_q*", "u_cdc_handshake.reset_level_q*"]
reason = "request and acknowledge toggles and the APB reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.hold_write_q*", "u_cdc_handshake.hold_addr_q*", "u_cdc_handshake.hold_wdata_q*"]
reason = "request held in the pclk domain, captured through a clock gate enabled by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.rsp_rdata*", "u_cdc_handshake.rsp_err*"]
reason = "response held in the clk domain, read once the synchronized acknowledge toggle matches the request"

# HAND-OFF VIEWS
# make views writes them from the signed database, and views/ keeps the released copies.
[[rebuilt]]
committed = "views/pwl.lef"
built = "build/views/pwl.lef"

[[rebuilt]]
committed = "views/pwl_ss.lib"
built = "build/views/pwl_ss.lib"

[[rebuilt]]
committed = "views/pwl_ff.lib"
built = "build/views/pwl_ff.lib"

[[rebuilt]]
committed = "views/pwl.pins"
built = "build/views/pwl.pins"
