set routing_layers     M1-M7
set signal_layers      M2-M7
