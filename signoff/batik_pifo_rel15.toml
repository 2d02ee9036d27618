include = "signoff/batik_pifo.common.toml"
design = "build/rel15/src/design.json"

[vars]
layout = "build/rel15/flow/results/final"

[files]
synth = "build/rel15/synth/batik_pifo.v"
def = "$layout.def"
gds = "$layout.gds"

# OUTLINE AND PINS
# Release 1.5 is laid out afresh, so only what chip integration sees of
# release 1.4 is held: the ports, their pins and order, and the outline.
[frozen]
start = "build/rel14/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# DIRECTED BENCHES
# The reset-skew bench is left out: its model reaches inside the design.
[[extra_bench]]
top = "batik_pifo_scrub_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/batik_pifo_scrub_tb.sv"]
plusargs = ["+test=unwritten", "+test=rewritten", "+test=misread", "+test=bounds"]

[[extra_bench]]
top = "batik_pifo_faults_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "eco/tb/batik_pifo_faults_tb.sv"]
plusargs = ["+test=burst_wrap", "+test=partner_streams +partner_wait=0", "+test=core_reset_refused",
            "+test=core_reset_back_to_back", "+test=core_reset_weight", "+test=late_after_clear", "+test=stream_one_flow",
            "+test=stream_word_pair", "+test=stream_rotation", "+test=near_flows +partner_wait=0"]

[[extra_bench]]
top = "batik_pifo_overrun_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "eco/tb/batik_pifo_overrun_tb.sv"]
plusargs = ["+test=e1 +hold +sticky", "+test=e1_edge +hold +sticky", "+test=workload +hold +sticky",
            "+test=backlog +hold +sticky", "+test=clear +hold +sticky", "+test=clear_race +hold +sticky", "+test=e3 +hold +sticky",
            "+test=resets +hold +sticky", "+test=first_access +hold +sticky", "+test=map +hold +sticky"]

[[extra_bench]]
top = "batik_pifo_revision_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cells/ICGx5_ASAP7_75t_R.sv", "tb/models/fakeregfile_32x46.sv",
         "tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "eco/tb/batik_pifo_revision_tb.sv"]
plusargs = ["+test=revision +revision=00000150", "+test=write +revision=00000150", "+test=core_reset +revision=00000150",
            "+test=first_access +revision=00000150", "+test=hold_window +revision=00000150", "+test=unmapped +revision=00000150"]
