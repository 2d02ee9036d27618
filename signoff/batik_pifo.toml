include = "signoff/batik_pifo.common.toml"
design = "design.json"

[vars]
layout = "build/flow/results/final"

[files]
synth = "build/synth/batik_pifo.v"
def = "$layout.def"
gds = "$layout.gds"

# The committed hand-off views are release 1.4's, held to that build by its
# configuration. Release 1.1's views stand at its release commit.

# DIRECTED BENCHES
[[extra_bench]]
top = "batik_pifo_scrub_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/batik_pifo_scrub_tb.sv"]
plusargs = ["+test=unwritten", "+test=rewritten", "+test=misread", "+test=bounds"]
