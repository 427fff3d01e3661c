# Wire and via parasitics for the estimates

# Routing layers
# Fitted to the routed block of run 08 and its extraction (6_final.spef, coupling included) over 76,330 nets,
# with capacitance 2.5 % above the fit. Resistance is 25 % above the extracted wire resistance because
# OpenRCX puts the coupling of a long segment on its far node. M2 capacitance is low because the global-route
# estimate counts about twice the routed M2 length.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.93E-02 -capacitance 1.045E-01
set_layer_rc -layer M3 -resistance 3.95E-02 -capacitance 1.705E-01
set_layer_rc -layer M4 -resistance 2.27E-02 -capacitance 1.900E-01
set_layer_rc -layer M5 -resistance 2.51E-02 -capacitance 1.992E-01
set_layer_rc -layer M6 -resistance 1.38E-02 -capacitance 1.657E-01
set_layer_rc -layer M7 -resistance 1.62E-02 -capacitance 2.161E-01

# Resistance of M8 and M9
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Placement estimates
set_wire_rc -signal -resistance 2.88E-02 -capacitance 1.82E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# Vias
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
