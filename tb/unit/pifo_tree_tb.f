rtl/pifo_pkg.sv
rtl/pifo_sram.sv
rtl/pifo_clock_gate.sv
rtl/pifo_node_sort.sv
rtl/pifo_node_work.sv
rtl/pifo_refill_select.sv
rtl/pifo_root_stage.sv
rtl/pifo_level_stage.sv
rtl/pifo_leaf_stage.sv
rtl/pifo_tree.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/cells/ICGx5_ASAP7_75t_R.sv
tb/models/fakeregfile_32x46.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeregfile_128x64.sv
tb/unit/pifo_tree_tb.sv
