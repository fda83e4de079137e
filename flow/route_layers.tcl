# signals on met1 to met4, with met5 left to the chip
set_routing_layers -signal met1-met4 -clock met3-met4
