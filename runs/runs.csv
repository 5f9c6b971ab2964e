run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,txbf_top,synthesis,-4.708,-207.949,,,,,before: fabric reset bounded at one core period after its input delay
001,txbf_top,synthesis,-0.926,,,,,,after: fabric reset bounded at its input delay plus one core period
002,txbf_top,early sign-off,,,,,,,before: placed DEF unreadable (ODB-0421); after: lock sdc constrained exceptions pass
003,txbf_tile,4_1_global,0.218,0.000,0.196,0.0985,,453919,first tile placement from the RTL
003,txbf_tile,4_2_place,0.184,0.000,0.196,,,456643,first tile placement from the RTL
003,txbf_top,4_1_global,0.489,0.000,-0.726,0.0994,,226579,tiles placed as abstracts of the placed tile
003,txbf_top,4_2_place,0.460,0.000,-0.724,,,231409,tiles placed as abstracts of the placed tile
