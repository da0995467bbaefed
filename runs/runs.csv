run,netlist,stage reached,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
002,full RTL,detailed placement,41114,7094,52.3,30.5,0.0,-7.5,not routed,not routed,"slow corner, ideal clocks, placement estimates; area is placed standard cells without taps; global placement density overflow 0.0998"
003,full RTL,equivalence of the placed netlist,41114,7094,52.3,,,,,,"proved equal in 11 s, reset held 8 cycles, x free"
004,full RTL LANES=2,detailed placement,36725,,,-11.8,-11.8,-7.5,not routed,not routed,"LANES = 2 for the choice of LANES; LANES = 4 is the same as run 002 (46,001 placed cells with taps)"
