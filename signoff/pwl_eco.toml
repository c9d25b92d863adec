include = "signoff/pwl.limits.toml"
design = "build/eco/design.json"

# Release 1.3: the STATUS register as a functional ECO on release 1.2's signed database (the plan, STATUS register
# in release 1.3). make eco-src writes the patched sources and build/eco/design.json, and make status-eco the ECO's
# database.
[files]
synth = "build/eco/synth/results/asap7/pwl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pwl/status/6_final.odb"
gds = "build/flow/results/asap7/pwl/status/6_final.gds"

# FROZEN
[frozen]
start = "build/flow/results/asap7/pwl/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 117 gates of 1.2's cones of the patch's roots that the ECO removes once they have no load (110 synthesized
# gates and 7 placement buffers). make status-eco compares the list with the cells that it removed. The clock leaf
# remedy, which would also change two leaf drivers, does not run on this database (runs/status-eco-3.rst).
except = [
    "_49215_", "_49216_", "_49217_", "_49218_", "_49219_", "_49225_", "_49229_", "_49230_", "_49231_", "_49233_",
    "_49234_", "_51216_", "_51218_", "_51219_", "_51220_", "_51221_", "_51222_", "_51223_", "_51224_", "_51225_",
    "_51226_", "_51227_", "_51258_", "_75088_", "_75089_", "_75090_", "_75091_", "_75092_", "_75093_", "_75094_",
    "_75095_", "_75096_", "_75097_", "_75098_", "_75099_", "_75100_", "_75101_", "_75102_", "_75103_", "_75104_",
    "_75105_", "_75106_", "_75107_", "_75108_", "_75109_", "_75110_", "_75111_", "_75112_", "_75113_", "_75114_",
    "_75115_", "_75116_", "_75117_", "_75118_", "_75119_", "_75120_", "_75121_", "_75122_", "_75123_", "_75124_",
    "_75125_", "_75126_", "_75127_", "_75128_", "_75129_", "_75130_", "_75131_", "_75132_", "_75134_", "_75135_",
    "_75136_", "_75137_", "_75138_", "_80771_", "_80772_", "_80773_", "_80774_", "_80775_", "_80776_", "_80777_",
    "_80778_", "_80779_", "_80781_", "_80782_", "_80783_", "_80784_", "_80785_", "_80786_", "_80787_", "_80788_",
    "_80789_", "_80790_", "_88426_", "_88427_", "_88428_", "_89708_", "_89709_", "_89710_", "_89711_", "_89712_",
    "_89790_", "_89791_", "_89792_", "_89869_", "_89870_", "_90432_", "_90433_", "_90434_", "_90435_", "_90436_",
    "place6833", "place6882", "place6920", "place6921", "place6922", "place6923", "place7194"
]
reason = "a functional ECO on release 1.2's signed database removes the gates of the patch's cones that are left without a load, and moves none"

# GOALS
# No start cell moves and no register is added or removed. Cells added are bounded by twice the plan's estimate of
# about 250.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "registers"
min = 11405
max = 11405

[[goal]]
figure = "cells_added"
max = 500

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

[[extra_bench]]
top = "pwl_reset_errors_tb"
files = ["build/eco/src/tests/pwl_reset_errors_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=6"]

# FAULTS
# The design's fault of the same name in signoff/pwl.toml, planted in the sources before the patch
[[fault]]
name = "err_event_no_reset"
patch = "tests/faults/err_event_no_reset.patch"
command = "make eco-reset-errors"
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
# The views of 1.3 are written from the ECO's database into build/views-1.3. The abstract and the pin order must
# equal 1.2's, so they are compared with 1.2's committed files.
[[rebuilt]]
committed = "views/pwl.lef"
built = "build/views-1.3/pwl.lef"

[[rebuilt]]
committed = "views/pwl.pins"
built = "build/views-1.3/pwl.pins"

[[rebuilt]]
committed = "views/1.3/pwl_ss.lib"
built = "build/views-1.3/pwl_ss.lib"

[[rebuilt]]
committed = "views/1.3/pwl_ff.lib"
built = "build/views-1.3/pwl_ff.lib"
