# Parasitic estimate settings

# Source this after the platform's setRC.tcl. The global route estimate
# reads only the layer and via values below, for signal and clock nets
# alike. Units are kohm/um, fF/um and kohm a cut.

# Set the resistance and capacitance of each routing layer
# Resistance is the extraction rules' RESOVER figure for each layer, which
# run R4's extracted nets match within 1%. Capacitance is the extracted
# wire capacitance of R4's signal nets per um of guide on each layer, with
# coupling grounded. Each value lies between the rules' isolated wire and
# their wire with both neighbours at minimum spacing (M7: 0.076 to 0.238),
# since where a layer falls in that range depends on how densely the router
# packs it. M1 keeps the platform's near-zero value, as no signal wire runs
# on M1.
set_layer_rc -layer M1 -resistance 3.1287e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.9713e-02 -capacitance 0.169
set_layer_rc -layer M3 -resistance 3.1287e-02 -capacitance 0.157
set_layer_rc -layer M4 -resistance 1.8037e-02 -capacitance 0.197
set_layer_rc -layer M5 -resistance 1.8993e-02 -capacitance 0.174
set_layer_rc -layer M6 -resistance 1.1880e-02 -capacitance 0.158
set_layer_rc -layer M7 -resistance 1.2510e-02 -capacitance 0.178

# Set the via resistance
# The rules hold no via resistance, and R4's extraction shows the
# platform's values (17.4 to 17.7 ohm a cut on V1 to V3), so extraction
# takes them from these settings. Keep them equal to the platform's, or the
# extraction moves with the estimate.
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
