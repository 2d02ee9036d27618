include = "signoff/batik_pifo.common.toml"
design = "build/eco13/src/design.json"

[vars]
layout = "build/eco13/flow/results/final"

[files]
synth = "build/eco13/synth/batik_pifo.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN DESIGN
# Release 1.2's routed layout is the start. The ECO edits the register
# block's response registers at their inputs and places the spare clusters
# and the opposite revision ties on free sites, with every start cell locked
# while it legalizes.
[frozen]
start = "build/eco/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "each spare flop hangs its clock pin on a leaf net of its unit's tree that already exists, so that its tied D, SI and SE pins are timed; it is a new sink of that net and nothing else of the tree changes"

# ECO SIZE
# From the cones, 51 logic cells and 4 ties, and the spare plan, 19
# clusters of 210 cells, 10 of them with a flop and an XOR2, and 4 opposite
# ties, with room for the 16 hold buffers that the area left after them
# can hold.
[[goal]]
figure = "cells_added"
max = 285

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

[[extra_bench]]
top = "batik_pifo_revision_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "eco/tb/batik_pifo_revision_tb.sv"]
plusargs = ["+test=revision", "+test=write", "+test=core_reset", "+test=first_access", "+test=hold_window", "+test=unmapped"]

# The committed hand-off views are release 1.4's, held to that build by its
# configuration. Release 1.3's views stand at its release commit.
