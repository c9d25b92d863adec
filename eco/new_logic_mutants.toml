# Mutants of the release 1.3 patch, applied to the patched copy of the sources. Each text must occur exactly once in
# its file.

# READ DATA
[[mutant]]
name = "status-waiting-low"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, 1'b0, core_reserved};"

[[mutant]]
name = "status-bits-swapped"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, core_reserved, warp_waiting};"

[[mutant]]
name = "status-reads-zero"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = 32'd0;"

[[mutant]]
name = "status-index"
file = "rtl/pwl_core_regs.sv"
text = "localparam logic [3:0] STATUS     = 4'd10;"
replace = "localparam logic [3:0] STATUS     = 4'd11;"

[[mutant]]
name = "status-write-accepted"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     acc_err = 1'b1;"
replace = "STATUS:     acc_err = 1'b0;"

# RESERVED BITS
[[mutant]]
name = "reserved-core-0-low"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved[3:1], 1'b0};"

[[mutant]]
name = "reserved-core-1-low"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved[3:2], 1'b0, core_reserved[0]};"

[[mutant]]
name = "reserved-core-2-low"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved[3], 1'b0, core_reserved[1:0]};"

[[mutant]]
name = "reserved-core-3-low"
file = "rtl/pwl_core_regs.sv"
text = "STATUS:     read_value = {27'd0, warp_waiting, core_reserved};"
replace = "STATUS:     read_value = {27'd0, warp_waiting, 1'b0, core_reserved[2:0]};"

[[mutant]]
name = "reserved-all-slots"
file = "rtl/pwl_allocator.sv"
text = "core_reserved[c] = ~&free_slot_q[c];"
replace = "core_reserved[c] = ~|free_slot_q[c];"

[[mutant]]
name = "reserved-inverted"
file = "rtl/pwl_allocator.sv"
text = "core_reserved[c] = ~&free_slot_q[c];"
replace = "core_reserved[c] = &free_slot_q[c];"

[[mutant]]
name = "reserved-low-half"
file = "rtl/pwl_allocator.sv"
text = "core_reserved[c] = ~&free_slot_q[c];"
replace = "core_reserved[c] = ~&free_slot_q[c][7:0];"

# WAITING
[[mutant]]
name = "waiting-from-allocation"
file = "rtl/pwl.sv"
text = ".warp_waiting  (cw_valid),"
replace = ".warp_waiting  (al_valid),"

[[mutant]]
name = "waiting-when-allocated"
file = "rtl/pwl.sv"
text = ".warp_waiting  (cw_valid),"
replace = ".warp_waiting  (cw_valid & ~cw_ready),"

# DECODE BOUND
[[mutant]]
name = "bound-old"
file = "rtl/pwl_apb_regs.sv"
text = "LAST_INDEX = 4'd10;"
replace = "LAST_INDEX = 4'd9;"

[[mutant]]
name = "bound-past-status"
file = "rtl/pwl_apb_regs.sv"
text = "LAST_INDEX = 4'd10;"
replace = "LAST_INDEX = 4'd11;"

# ID
[[mutant]]
name = "id-old-revision"
file = "rtl/pwl_apb_regs.sv"
text = "32'h5057_4C02"
replace = "32'h5057_4C01"

[[mutant]]
name = "id-revision-bit-0"
file = "rtl/pwl_apb_regs.sv"
text = "32'h5057_4C02"
replace = "32'h5057_4C03"

[[mutant]]
name = "id-revision-bit-1"
file = "rtl/pwl_apb_regs.sv"
text = "32'h5057_4C02"
replace = "32'h5057_4C00"

[[mutant]]
name = "id-high-byte"
file = "rtl/pwl_apb_regs.sv"
text = "32'h5057_4C02"
replace = "32'h5057_4D02"
