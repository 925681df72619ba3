# signal wire RC per layer
# The values are fitted to the kit's extraction with scripts/fit_layer_rc.py, because the platform's
# table gives Metal5 less than half its extracted capacitance and detours round the memory blocks
# run mostly on Metal5. The placement and clock estimates stay as the platform sets them.
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.63E-04
set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 2.03E-04
set_layer_rc -layer Metal4 -resistance 4.38E-04 -capacitance 1.57E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 2.02E-04
