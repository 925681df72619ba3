# Signal wire resistance and capacitance per routing layer, fitted to the kit's extraction
# The platform's table gives Metal5 0.086 fF/um where the routed die extracts at 0.20 fF/um, and
# Metal2 and Metal3 three to six times the extracted resistance. Nets that detour round the
# memory blocks run mostly on Metal5, so global route underestimated their load and its repair
# left them on small drivers (a sg13g2_nand2_2 on 4 mm of wire, 0.80 pF once extracted). The
# values below come from scripts/fit_layer_rc.py on a routed release layout; the placement and
# clock estimates per unit length are left as the platform sets them.
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.63E-04
set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 2.03E-04
set_layer_rc -layer Metal4 -resistance 4.38E-04 -capacitance 1.57E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 2.02E-04
