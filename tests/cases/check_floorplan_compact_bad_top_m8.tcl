# The cluster top's routing setting with signals on M8, which carries only the grid; the top's floorplan check must refuse it
set_routing_layers -signal M2-M8 -clock M4-M7
