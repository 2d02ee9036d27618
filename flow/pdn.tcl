# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails and M9 straps across them; the M9 straps are the block's
# supply pins. Nothing of the grid lies on M3 to M7 but the stacked vias,
# which keeps those layers for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A VDD and a VSS strap every 6.48 um, so that every macro, the 6.08 um
# ones too, lies under straps of both nets.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.62

# Stacked vias from M9 to the rails are two cuts wide, so each stack blocks
# two or three tracks on M3 to M7. The 0.114 um cut pitch keeps the V6 and
# V8 cuts apart by the rule deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# M8 carries no straps. An M8 strap along the rows stops every stack from M9
# to the rails under and beside it, and M2 and M8 are parallel, so those
# rails were left unconnected (PDN-0178, PDN-0179). Over the macros, M8
# straps cut the M9 stacks to the M4 pins down to a few per macro, and the
# drop at the narrow level-1 macros rose sixfold.

# MACROS
# The register files' supply pins are horizontal M4 bars, 0.768 um apart for
# each net; every M9 strap that crosses a macro reaches each bar of its net
# with a stacked via.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 3 -cut_pitch 0.114
