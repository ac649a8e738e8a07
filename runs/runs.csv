run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-20,place,-0.681,-0.681,,,,,repair before legalization; istate address path
001,2026-12-20,place,0.825,0.000,,,,,repair on legal places then legalize
002,2026-12-20,place,0.621,0.000,,,,,RAM channels sized by input nets (379)
002,2026-12-20,place,0.590,0.000,,,,,RAM channels sized by input pins (701)
003,2026-12-20,grid,,,,,,,core Metal5 straps cut the rail via stacks (PDN-0179)
004,2026-12-20,place,0.622,0.000,,,,,scan_en tree rebuilt by repair without dont_touch
005,2026-12-20,early,,,,,,,sdc check fails without port entries for scan ports and shift
006,2026-12-20,place,0.890,0.000,,,,1124315,port registers free; output registers up to 1145 um from their pins
006,2026-12-20,place,0.735,0.000,,,,1126775,one strip along each edge
006,2026-12-20,place,0.839,0.000,,,,1123341,strips cut by bit plane; port registers within 105 um
007,2026-12-20,place,0.901,0.000,,,,1113899,clean copy with empty HOME; RTL to picture in 57 s at 8 threads
