source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The constraints time the reset synchronizers' clear arcs. The SDC that the flow writes between
# stages loses that setting, so it is set again with the parasitics at each stage.
set ::sta_preset_clear_arcs_enabled 1
