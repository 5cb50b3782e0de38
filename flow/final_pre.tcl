# Final report preparation

# M8 and M9 have no resistance in the platform, which stops the drop analysis (PSM-0021).
# The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
