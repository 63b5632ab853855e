set max_layer M7
set supply_layer M6
