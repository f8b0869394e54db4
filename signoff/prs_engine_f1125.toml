include = "signoff/prs_engine_f1125.limits.toml"
design = "build/f1125/designs/prs_engine.json"

# Release 1.3, the 1.125 GHz speed grade of the partition: release 1.2's
# function (the patched RTL and bench) implemented again at the grade's
# clock. The cost record times release 1.2's layout against this file with
# -D engine=build/prs_engine_eco.
[vars]
engine = "build/f1125/prs_engine"

[files]
synth = "$engine/synth/prs_engine.v"
def = "$engine/final/prs_engine.def"
gds = "$engine/final/prs_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/f1125/prs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/f1125/prs_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/f1125/prs_engine_capture.sdc"]

# PORT BUDGETS
# The grade's shares of its period (Plan, Release 1.3): 55% in, 50% out.
# Every functional port meets a column-stage register of the top, on the same
# clock in every mode, so the budgets hold in shift and capture too.
[[timing.port]]
name = ["hdr_*", "res_ready", "tbl_valid", "tbl_bucket", "tbl_data", "rst_n"]
input_ns = [0.0, 0.489]

[[timing.port]]
name = ["crd_return", "res_valid", "res_data", "tbl_done", "tbl_ready"]
output_ns = [0.0, 0.444]

# The chains run straight from the top's pins, so shift and capture give them
# the top's 2.0 ns and 0.3 ns of top wiring. Functional mode times them at the
# same share of its own period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
# Power counts the specification's figure per instance, so every role reads
# a copy of the kit's typical view without its power groups.
lib = { slow = "build/macro_libs/fakeram_256x64.lib", typical = "build/macro_libs/fakeram_256x64.lib", fast = "build/macro_libs/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
# Power counts the specification's figure per instance, so every role reads
# a copy of the kit's typical view without its power groups.
lib = { slow = "build/macro_libs/fakeregfile_64x64.lib", typical = "build/macro_libs/fakeregfile_64x64.lib", fast = "build/macro_libs/fakeregfile_64x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, after synthesis"

# POWER
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The specification's SRAM figures scaled to the grade's clock.
macro_mw.fakeram_256x64 = 3.18
macro_mw.fakeregfile_64x64 = 2.12
