# UPPER LAYERS
# The platform gives M8 and M9 no resistance, and the power grid analysis of
# the final report stops on the straps there (PSM-0021). The values are those
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTION
# The router's own count marks each pin on the notch's edges against the
# notch, where no metal lies, and those markers do not stop extraction. A
# route that extraction refuses gets a final report and views on wires
# estimated from the routes, and the grid is not analyzed.
if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
  utl::warn FLW 960 "final_prepare: extraction refused ($message), parasitics are estimated"
  unset ::env(RCX_RULES)
}
