source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the sign-off
# extraction's values. No signal runs there, so M7's capacitance stands in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# PLACEMENT ESTIMATE
# Fitted on release 3.0's routed nets against OpenROAD's extraction, per micron of estimated length.
# Signal resistance: the platform's, since fits of 29.1 and 35.8 ohm/um moved setup by 0.3 ps at most.
# Signal capacitance: the extraction's 0.1615 fF/um (0.1624 by least squares), not 0.1733.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.62E-01

# Clock trunks take these values in OpenROAD's estimate. The layout tool prices them by the layers
# they will be routed on, so the flow's tree sees M5's values below, and a dense run with pre_cts.tcl's
# M5 setting left out gave the same cells and slack (runs/013).
# Clock resistance: M5's 19.30 ohm/um, near the extraction's 19.75 by least squares.
# Clock capacitance: the extraction's 0.1379 fF/um on the trunk, not M5's 0.1716.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.38E-01

# GLOBAL ROUTE ESTIMATE
# Capacitance: the platform's times 0.875, the extraction over the global-route estimate on data nets.
# The split between layers was not measured. Resistance stays, since the estimate reads it within 6%.
# Through M5 this also gives the clock tree 0.1501 fF/um.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.61474E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.34711E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.65755E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.50144E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.54128E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.28651E-01
