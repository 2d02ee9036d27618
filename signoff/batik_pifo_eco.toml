include = "signoff/batik_pifo.common.toml"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/flow/results/final"

[files]
synth = "build/eco/synth/batik_pifo.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN DESIGN
# Release 1.1's routed layout is the start. The ECO adds the new registers
# and their logic on free sites and locks every start cell while it
# legalizes.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_access.late*", "u_core_access.target*2]*", "u_rank.u_monitor.*",
          "u_regs.access_target*2]*", "u_regs.request_target*2]*"]
reason = "the new registers of the patch are new sinks of the clock tree, each on a leaf net or gated net that already exists"

# ECO SIZE
# From the patch: 29 registers and 174 logic cells, at most two scan
# buffers for each new register, and the hold buffers that repair may add.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

# DIRECTED BENCHES
[[extra_bench]]
top = "batik_pifo_scrub_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/batik_pifo_scrub_tb.sv"]
plusargs = ["+test=unwritten", "+test=rewritten", "+test=misread", "+test=bounds"]

[[extra_bench]]
top = "batik_pifo_overrun_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "eco/tb/batik_pifo_overrun_tb.sv"]
plusargs = ["+test=e1", "+test=e1_edge", "+test=workload", "+test=backlog", "+test=clear", "+test=clear_race", "+test=e3", "+test=resets",
            "+test=first_access", "+test=map"]
