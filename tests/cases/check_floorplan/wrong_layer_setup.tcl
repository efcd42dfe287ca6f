# Flow settings that let signals onto M8

set min_routing_layer M2
set max_routing_layer M8
set min_clock_routing_layer M4
set pin_layer_horizontal M4
set pin_layer_vertical M5
