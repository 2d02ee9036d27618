# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M8 straps along the rows and M9 straps across them; the
# M9 straps are the block's supply pins. Nothing of the grid lies on M3 to
# M7 but the stacked vias, which keeps those layers for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A VSS and a VDD strap every 4.32 um, so that every macro, the 6.08 um ones
# too, lies under straps of both nets, and no cell is more than 2.2 um of
# rail from a stack of its net. At 6.48 um the rails between stacks dropped
# 17 mV under rows of strong drivers. Straps wider than 1.0 um must stand
# 1.0 um apart on M9, so both gaps of the pitch are exactly that.
add_pdn_stripe -grid core -layer M9 -width 1.16 -spacing 1.0 -pitch 4.32 -offset 1.08

# One M8 strap in every gap between two rails, VDD and VSS in turn. They
# tie the M9 straps together along the rows, across the corner into the
# south arm too; without them the worst drop on VDD rose from 12.6 to
# 18.0 mV. The grid builder drops every stacked via whose path crosses an M8
# strap, even one of its own net, so a strap over a rail would cut that rail
# off; between the rails a 0.12 um strap clears the M8 landings of the
# rails' stacks by 0.05 um. The straps stop at the macros.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.135 \
  -starts_with POWER

# Stacked vias from M9 to the rails are two cuts wide, so each stack blocks
# two or three tracks on M3 to M7. The 0.114 um cut pitch keeps the V6 and
# V8 cuts apart by the rule deck's spacing, on the M8 to M9 vias too.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The register files' supply pins are horizontal M4 bars, 0.768 um apart for
# each net; every M9 strap that crosses a macro reaches each bar of its net
# with a stacked via four cuts wide.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
