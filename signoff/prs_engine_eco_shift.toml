include = "signoff/prs_engine.limits.toml"
design = "build/eco-ack/designs/prs_engine.json"

# Release 1.2's partition after the ECO of the extension label, in
# release 1.2.1 against the mended RTL and bench, with its netlist
# resynthesized from release 1.2's RTL, whose partition files the mend
# leaves as they are.
[files]
synth = "build/prs_engine_eco/synth/prs_engine.v"
def = "build/prs_engine_eco/final/prs_engine.def"
gds = "build/prs_engine_eco/final/prs_engine.gds"

# FROZEN
# The ECO may change the netlist and its logic, and nothing else. No flop is
# added, so the clock tree stays too. The new cells take the place of fill
# cells, which sign-off does not count as placed cells.
[frozen]
start = "build/prs_engine/final/prs_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# From the plan of the change (Plan, Release 1.2): 24 new gates, each in
# the fill, with at most one fill cell put back in the rest of its run; only
# fill is removed, at most one fill cell for each of the 141 sites that the
# gates take and one more for each gate; no start cell moves; the 24 new
# nets and the 28 nets that gain or lose a pin are routed again.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 165

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 52

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prs_engine_capture.sdc"]

# PORT BUDGETS
# Every functional port meets a column-stage register of the top, on the same
# clock in every mode, so the budgets hold in shift and capture too.
[[timing.port]]
name = ["hdr_*", "res_ready", "tbl_valid", "tbl_bucket", "tbl_data", "rst_n"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["crd_return", "res_valid", "res_data", "tbl_done", "tbl_ready"]
output_ns = [0.0, 0.471]

# The chains run straight from the top's pins, so shift and capture give them
# the top's 2.0 ns and 0.3 ns of top wiring. Functional mode times them at the
# same share of its own period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.433]
output_ns = [0.0, 0.433]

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
# Shift workload. Every SRAM is disabled while scan_en is high and counts at
# 0.1 mW.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeregfile_64x64 = 0.1
