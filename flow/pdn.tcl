# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M8 straps along the rows and M9 straps across them; the
# M9 straps are the block's supply pins. Outside the macros nothing of the
# grid lies on M3 to M7 but the stacked vias, which keeps those layers for
# signals.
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
# The register files' supply pins are horizontal M4 bars, and the two small
# ones have a bar of each net only every 1.536 um. A stack from a bar
# straight up to M9 gets a single V5 cut, because its M6 landing can be no
# taller than the bar, and the grid builder drops it where the M9 strap
# straddles the macro edge. At 8 mW a macro that left the level-1 register
# files 31 mV down. Each macro therefore has its own mesh instead: M5 straps
# across all its bars, and M6 straps of M6's widest legal width, so that an
# M5 crossing takes 40 V5 cuts and an M9 crossing 25 cuts on each level.
# The level-1 register files are 6.08 um wide, so at that pitch each gets
# one M5 strap of each net, and all of a macro's current runs along it. Their
# mesh takes M5 straps at half the pitch, which took their worst drop from
# 12.6 to 9.5 mV in the flow's estimate (run r11).
foreach {grid cells m5_spacing m5_pitch} {
  macros_narrow {fakeregfile_32x46} 0.408 1.44
  macros {fakeregfile_64x64 fakeregfile_128x64} 1.128 2.88
} {
  define_pdn_grid -name $grid -macro -cells $cells -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer M5 -width 0.312 -spacing $m5_spacing -pitch $m5_pitch -offset 1.0 \
    -starts_with POWER
  add_pdn_stripe -grid $grid -layer M6 -width 0.544 -spacing 0.896 -pitch 2.88 -offset 1.5 \
    -starts_with POWER

  # The wide V6 rule lays 0.288 um bar cuts 0.034 um apart, where the deck
  # wants 0.045, so V6 takes square cuts at the 0.114 um pitch instead. Five
  # columns keep the M7 landing under M7's largest width across (0.64 um).
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114 -max_columns 5 \
    -dont_use_vias {M7_M6widePWR1p152}
}
