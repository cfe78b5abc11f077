set_routing_layers -signal M2-M7 -clock M4-M7
