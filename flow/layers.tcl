# signals on M2 to M7, above the M1 pins and rails; M8 and M9 are left to the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
