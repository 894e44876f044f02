# Release 1.5, built as a metal-only ECO on release 1.2's final layout: the specification's limits, the bump
# array, and the frozen table against release 1.2 that the stitch stage's make target generates. The design and
# the synthesized netlist are release 1.1's patched copy, since no function changes.
include = ["signoff/cetus_urpf.limits.toml", "signoff/cetus_urpf.bumps.toml", "signoff/cetus_urpf_eco3.frozen.toml"]
design = "build/cetus_urpf_eco1/design.json"

[files]
synth = "build/cetus_urpf_eco1/synth/cetus_urpf.v"
def = "build/cetus_urpf_eco3/final/cetus_urpf.def"
gds = "build/cetus_urpf_eco3/final/cetus_urpf.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["build/cetus_urpf_eco1/src/constraints/cetus_urpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cetus_urpf_eco1/src/constraints/cetus_urpf_shift.sdc"]

# Scan ports in functional mode, held to the pipe ports' budgets on their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low and reads no scan_in"

# APB addresses are word aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The register map decodes paddr[11:2] only, since every register is a 32-bit word"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Each raw reset reaches only the first flop of its own domain's reset synchronizer, two flops and a third register"

# Handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_update_apb.req_q*", "u_update_apb.event_ack_q*"]
reason = "Command request and the acknowledge of the core-reset event, levels from apb_clk registers that the core samples through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_update_core.ack_q*", "u_update_core.event_q*", "u_update_core.active_q*"]
reason = "Command acknowledge, core-reset event and core busy, levels from core_clk registers that the APB side samples through two flops"

# Qualified words
[[crossing]]
scheme = "qualified"
from = ["u_update_apb.op_q*", "u_update_apb.target_q*", "u_update_apb.lane_q*", "u_update_apb.index_q*", "u_update_apb.last_q*", "u_update_apb.g_data*"]
reason = "The staged command holds still while req is high, since staging writes are refused while busy; the core copies it under take, which follows its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_update_core.core_rdata*"]
reason = "The readback register holds still while ack is high; the APB side copies it into READ0 to READ3 when its synchronized ack rises"

# Power over the workload's measured window, where all four pipes run at full rate and a fill writes in every
# reserved cycle
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Targets of the ECO: wiring only, so no cell is added, removed, moved or resized, and only the ten nets that the
# five moved scan inputs touch are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
