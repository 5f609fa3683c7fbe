# Capacitances are fitted by least squares to the extracted route of run 32, over the nets of its worst 2,000
# setup paths at SS, per micron of global route (flow/scripts/top_wire_estimate.tcl). Resistances are the same fit
# raised by 30%, because at equal totals the delay calculator gives a global-route network about a third less
# wire delay than the extracted network of the same net (run record 33). M1 and the vias keep the platform's
# values.
set_layer_rc -layer M2 -resistance 3.95E-02 -capacitance 1.47E-01
set_layer_rc -layer M3 -resistance 4.04E-02 -capacitance 1.80E-01
set_layer_rc -layer M4 -resistance 2.31E-02 -capacitance 1.56E-01
set_layer_rc -layer M5 -resistance 2.37E-02 -capacitance 1.72E-01
set_layer_rc -layer M6 -resistance 2.28E-02 -capacitance 2.08E-01
set_layer_rc -layer M7 -resistance 1.39E-02 -capacitance 2.16E-01

# placement estimates
# Extracted totals over global-route length, vias included. Signal resistance takes the same 30%. Clock nets
# matched their extracted wire delay without it.
set_wire_rc -signal -resistance 3.34E-02 -capacitance 1.88E-01
set_wire_rc -clock -resistance 3.14E-02 -capacitance 1.23E-01
