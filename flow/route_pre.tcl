# Global route preparation

# Derate M5 to M7 less than the platform's 0.25. Over the SRAMs, whose obstructions reach M4, M6 is
# the only horizontal layer, and at 0.25 the lane signals that cross the SRAM columns overflowed it
# while M6 as a whole was 31% used (run route-two-lanes).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
