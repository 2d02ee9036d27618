# LIBRARIES
# The technology LEF comes first in the list.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}

# NETLIST
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
