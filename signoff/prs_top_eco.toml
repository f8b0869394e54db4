# The supply feed points stand under the bumps of the current die, so they
# are read from the layout flow's own list (make power_sources-prs_top).
include = ["signoff/prs_top.limits.toml", "build/prs_top/power_sources/power_sources.toml"]
design = "build/eco-ack/design.json"

# The four scan clocks come from the test controller at fixed phases.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# An early run can point this at other views of the partition with -D.
[vars]
engine_views = "build/prs_engine_eco/views"

# Release 1.2.1: release 1.2's top after the ECO of the control
# acknowledge and the hold cells for the scan clocks' pin skew in capture,
# on the ECO'd partition, against the mended RTL and bench, with its netlist
# resynthesized from that RTL.
[files]
synth = "build/prs_top_ack/synth/prs_top.v"
def = "build/prs_top_ack/final/prs_top.def"
gds = "build/prs_top_ack/final/prs_top.gds"

# FROZEN
# The ECO may change the netlist and its logic, and nothing else. No flop is
# added, so the clock tree stays too. The new cells take the place of fill
# cells, which sign-off does not count as placed cells. The start is
# release 1.2's top, which is release 1.1's final layout.
[frozen]
start = "build/prs_top/final/prs_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# From the plan of the change (Plan, Releases 1.2.1 and 1.3.2): two gates
# for the held request and the hold cells at the 96 crossing ends that the
# pin skew leaves short; no start cell moved or resized; the nets that gain
# or lose a pin and their neighbours routed again. The counts were taken from the
# ECO's first full run (runs, Releases 1.2.1 and 1.3.2).
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prs_top_capture.sdc", "constraints/prs_top_capture_skew.sdc"]

# PORT BUDGETS
# In functional mode every group carries clk, and the chains are timed on it
# at the share of the period that the scan budget takes in shift.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# MACROS
[[macro]]
name = "prs_engine"
lef = "$engine_views/prs_engine.lef"
gds = "build/prs_engine_eco/final/prs_engine.gds"
report = "build/signoff/prs_engine_eco/report.json"
lib = { slow = "$engine_views/prs_engine_slow.lib", typical = "$engine_views/prs_engine_typical.lib", fast = "$engine_views/prs_engine_fast.lib" }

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

# CROSSINGS
# In functional mode the chain ports carry no data, so their crossings come
# first, ahead of the control port's own.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 no flop takes its scan input, so the chain inputs carry no data in functional mode"

[[crossing]]
scheme = "other"
from = ["u_ctrl.u_port.*", "u_cfg_reset.u_sync.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain's last flop drives its scan_out port, which the test controller reads only in shift; the chains are stitched by location, so a control-port flop or the control reset's second synchronizer stage may end one"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each taken by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses both synchronizers, and the tester drives the resets as data timed on the scan clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_port.request", "u_ctrl.u_core.busy", "u_ctrl.u_core.done", "u_ctrl.u_core.ready"]
gated_by = ["u_ctrl.u_core.reset"]
reason = "levels of the control request handshake, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_port.request_op", "u_ctrl.u_port.request_counter", "u_ctrl.u_port.request_bucket", "u_ctrl.u_port.request_word", "u_ctrl.u_core.read_data"]
reason = "request fields are held while the request level is high and read data while the done level is high, and each is taken only after its level has passed the synchronizer"

# PORTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored (Interface, Ports)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, after synthesis"

# POWER
# The SRAMs sit inside the partitions, so each partition counts with its own
# run's power, which carries their figures.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
