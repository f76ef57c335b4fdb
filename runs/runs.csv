run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
grid-first,place,0.5,0,14.7,not measured,not routed,not recorded,first full netlist (62023 cells); M7 straps at 10.8 um and M8/M9 at 50 um; early drop 5.7% VDD and 5.0% VSS at 39 mW
first-placement,place,-25.8,-47.4,15.5,0 (12 gcell edges over the 0.3-adjusted capacity),not routed,15403,63170 cells on a 196.7 x 122.9 um die; grid of grid-sizing.rst; early drop 2.26% VDD and 2.71% VSS at 72 mW
second-placement,place,-25.7,-59.0,14.8,0 (17 gcell edges over the 0.3-adjusted capacity),not routed,15349,62371 cells on a 196.2 x 122.9 um die after the RTL's port reset copies; early drop 2.11% VDD and 2.64% VSS at 72 mW
