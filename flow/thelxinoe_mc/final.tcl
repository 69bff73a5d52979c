# M8 AND M9 RESISTANCE
# The platform gives the mesh layers no resistance, which stops the flow's drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
source $::env(UNIQUE_NAMES_TCL)
