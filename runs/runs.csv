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
008,2026-12-20,synth,-1.628,-48.996,,,,2996565,sky130 reference at 12.86 ns; estimate with buffering +0.07; 6 of 6 bench runs pass on the netlist
009,2026-12-20,grid,,,,,,,core Metal5 straps 1.8 um half a row low cut the rail via stacks (PDN-0179)
009,2026-12-20,grid,,,,,,,core Metal5 straps 1.0 um centred between two rails; grid connected
010,2026-12-20,route,-1.132,,,150,,,channels sized for cells; 4012 gcell edges over adjusted capacity at channel mouths and east margin
010,2026-12-20,route,-0.708,,,0,,,channels sized for mouth nets and 30 um east corridor; 4916 edges over adjusted capacity
010,2026-12-20,route,0.688,0.000,0.060,0,,,channels for 1.5 times the mouth nets; 877 edges over adjusted capacity; setup -0.078 before repair
011,2026-12-20,route,-1.626,-4.330,-0.097,0,,,full global route after repair moved clock and late nets; repair routes incrementally
012,2026-12-20,droute,0.509,0.000,0.052,0,0,,flow extraction with platform via resistance; sign-off setup 0.061
012,2026-12-20,droute,0.072,0.000,0.012,0,0,,kit cut resistances and corner capacitance scales as sign-off; sign-off setup 0.157 hold 0.0002
013,2026-12-20,final,0.072,0.000,0.012,0,0,,sign-off electrical failed: port buffers on rst_n and scan_in[11]; tie buffer slew at RAM pins
014,2026-12-20,eco,0.117,0.000,0.103,0,0,1171040,hold margin 0.05 and 0.1 at RAM inputs; ECO repaired a 2 ps routed hold miss; sign-off setup 0.184 hold 0.102
015,2026-12-20,signoff,0.184,0.000,0.102,0,0,,first whole sign-off: placement regions; loose supply pins; unread inputs; mutants 18 of 30
015,2026-12-20,signoff,0.769,0.000,0.093,0,0,771358,recorded whole sign-off after the supply fix: SIGNOFF PASS
016,2026-12-20,signoff,0.769,0.000,0.093,0,0,771358,make signoff from a clean checkout of daaa96a: SIGNOFF PASS 30 checks with record; project scripts pass
017,2026-12-20,route,-0.256,-0.256,0.086,0,,,padded RTL at the frozen outline: global route after repair
017,2026-12-20,signoff,0.276,0.000,0.057,0,0,,padded RTL first layout: electrical fails on the rst_n port buffer
017,2026-12-20,droute,0.008,0.000,0.048,0,0,,port buffers kept from buffer_ports on: extracted setup 0.008
017,2026-12-20,eco,0.315,0.000,0.092,0,0,,ECO stage repairs setup to 0.3 ns: 1850 nets routed again
017,2026-12-20,signoff,0.338,0.000,0.089,0,0,764770,whole run on that layout: all layout checks pass; bench bind and record open
019,2026-12-20,drc,,,,,0,,kit's extra rules on the final layout: 862 rules and 0 markers in 46 min
018,2026-12-20,signoff,0.338,0.000,0.089,0,0,764768,recorded whole sign-off at the frozen outline: SIGNOFF PASS 30 checks; 16 of 16 faults
020,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,release run: SIGNOFF PASS 31 checks with nothing open
020,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,make signoff from a clean clone of 4b959a4: sign-off PASS; sky130 reference bench fails test=commit_rules
021,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,release run after the bench fix: SIGNOFF PASS 31 checks with nothing open
021,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,make signoff from a clean clone of 8abe359: passes end to end in 31 min; sky130 reference bench 5 of 5
022,2026-12-21,bench,,,,,,,second mutant draw (seed 2): 28 of 30 and 19 of 20 before the new cases; 29 of 30 and 20 of 20 after
023,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,release run with the new bench cases: SIGNOFF PASS 31 checks with nothing open
023,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,make signoff from a clean clone of 15c534b: passes end to end in 28 min; sky130 reference bench 5 of 5
024,2026-12-21,bench,,,,,,,four-state run through two commits with NDF: 0 unknown outputs in RTL and routed netlist; two scratch faults caught
024,2026-12-21,signoff,0.338,0.000,0.089,0,0,764768,release run on 7fb611a: SIGNOFF PASS 31 checks; make signoff from a clean clone passes end to end in 30 min
025,2026-12-21,analysis,0.338,0.000,0.089,0,0,764768,release 1.0 taken apart: 2276 hold cells (1380 fill bank to hold bank); tree 1887 cells and 9.29 of 44.04 mW
025,2026-12-21,signoff,0.689,0.000,0.031,0,,756474,changed flow on release 1.0's netlist (timing and power only): 43.05 mW; 832 hold cells; 1081 tree cells
026,2026-12-21,signoff,0.727,0.000,0.070,0,,778285,gated RTL with run 025's flow (timing and power only): 25.57 mW; cell area over release 1.0's
026,2026-12-21,signoff,,,,0,1,751891,spare slack given back at global route: whole run fails one Metal1 spacing marker in routing
026,2026-12-21,signoff,0.843,0.000,0.097,0,0,748449,scan chains ordered by clock leaf (timing and power only): 25.42 mW; 695 hold cells
026,2026-12-21,route,,,,4,,,gates opened in reset by rst_n: -3.56 ns before repair on global routes and 4 gcell edges overflow
026,2026-12-21,eco,0.528,0.000,0.095,0,0,760176,gates opened in reset by a flop (flow figures): 1657 hold cells after a RAM clock read 1.15 ns late on global routes
026,2026-12-21,signoff,0.518,0.000,0.091,0,0,763080,layer resistance from the kit on global routes: SIGNOFF PASS 30 checks with the record; 25.65 mW
026,2026-12-21,signoff,0.653,0.000,0.050,0,0,756276,release 1.1 (f2070bf): wire resistance from the kit in placement and tree too; SIGNOFF PASS 30 checks with the record; 25.81 mW
026,2026-12-21,signoff,0.653,0.000,0.050,0,0,756276,release run of release 1.1 (ed06603): SIGNOFF PASS 31 checks with nothing open
026,2026-12-21,signoff,0.653,0.000,0.050,0,0,756276,make signoff from a clean clone of ed06603: passes end to end in about 60 min beside the release run; same final DEF; sky130 reference bench 5 of 5
026,2026-12-21,bench,,,,,,,second mutant draw (seed 2) on release 1.1's RTL: 29 of 30 and 19 of 20; survivors d_state bit 12 and acc_issued never reset reach no output
027,2026-12-21,signoff,,,,,0,,release 1.1's GDS: kit's extra DRC rules 862 rules 0 markers in 43 min; stricter antenna deck 0 items; kit's density deck fails every minimum (no metal or Activ fill)
027,2026-12-21,bench,,,,,,,random start bench on the RTL: 20 of 20 runs pass; its bad case (session gate closed in reset) fails 3 of 20 at seed 1
027,2026-12-21,signoff,0.124,0.000,0.054,0,,743610,scratch layout with the library's 2.5 ns data transition limit instead of 0.8 ns from the 6_cts database: 11000 um2 fewer data buffers; 25.40 mW; not adopted
027,2026-12-21,signoff,0.653,0.000,0.050,0,0,756276,make signoff from a clean clone of 9ee9fc1 with the random start bench: passes end to end in 49 min; same final DEF
028,2026-12-21,eco,0.597,0.000,0.079,0,0,757015,release 1.2 ECO stage on release 1.1's rebuilt database (flow figures): 66 cells placed at their centre and legalized; router moved 30 untouched nets; sign-off counted 217 nets rerouted
028,2026-12-21,eco,0.597,0.000,0.080,0,0,757015,new cells in free spans clear of untouched Metal1 and Metal2 wires: 7 untouched nets moved; sign-off counted 198 nets rerouted; same DEF in every run
028,2026-12-21,signoff,0.653,0.000,0.050,0,0,757015,release 1.2: SIGNOFF PASS 31 checks with the frozen table and the record; cells_moved 0; 25.84 mW; 15 of 15 faults
028,2026-12-21,bench,,,,,,,release 1.2 bench: run ready_status; mutants 30 of 30 and 20 of 20; second draw 29 of 30 and 19 of 20; 13 of 14 faults of the new bits caught (one more clk register in the interrupt path passes)
028,2026-12-21,signoff,0.653,0.000,0.050,0,0,757015,release 1.2 (2cf8620): release run SIGNOFF PASS 32 checks; make signoff from a clean clone passes end to end in 79 min with the same final DEFs
029,2026-12-21,place,0.955,0.000,,,,,release 1.3: spare stage after the first global placement; 57 clusters and 13383 um2 after the review's fixes
029,2026-12-21,route,0.655,0.000,,0,,,global route with the spare clusters; no gcell edge over its tracks
029,2026-12-21,signoff,0.319,0.000,0.069,0,0,765374,release 1.3 first whole run: 30 passed; record failed against release 1.1's figures
029,2026-12-21,signoff,0.511,0.000,0.102,0,0,766234,release 1.3 recorded run with tie-high nets: SIGNOFF PASS 30 checks; 25.91 mW; 20 of 20 faults
030,2026-12-21,route,0.524,0.000,,8,,,trial base on the spare plan: 8 gcell edges over their tracks at the insert channel's mouth; soft blockages at the mouths left 6 and were dropped
030,2026-12-21,eco,0.205,0.000,0.093,0,0,,metal-only stage: 68 gates and 2 flops on spares; 196 nets routed; 0 markers and antenna violations
030,2026-12-21,signoff,0.236,0.000,0.103,0,0,766453,metal-only trial: SIGNOFF PASS 30 checks with base_layers kept; cells added 0; moved 0; nets_rerouted 229
031,2026-12-22,eco,0.382,0.000,0.066,0,0,,scan-enable root buffer at the scan_en pin: pin capacitance 0.2555 to 0.0100 pF; flow's ECO stage after both corners
031,2026-12-22,signoff,0.440,0.000,0.082,0,0,770037,release 1.3 recorded run with the scan-enable root: SIGNOFF PASS 30 checks; 26.03 mW; 20 of 20 faults; views check passes
031,2026-12-22,signoff,0.224,0.000,0.106,0,0,774620,metal-only trial on the first rebuilt base: SIGNOFF FAIL 28 passed; one pin over capacitance (307.8 fF) and one clock pin over 150 ps at typical, both in the base
031,2026-12-22,eco,0.197,0.000,,0,0,,last ECO pass on the trial's base: 3 clock leaf buffers upsized; the capacitance miss repaired; 14 nets routed anew
031,2026-12-22,eco,0.382,0.000,,0,0,,last ECO pass on release 1.3: 3 clock leaf buffers upsized; 6 nets routed anew
031,2026-12-22,signoff,0.224,0.000,0.106,0,0,774654,metal-only trial with the last ECO pass in its base: SIGNOFF PASS 30 checks; cells added 0; moved 0; nets_rerouted 230
031,2026-12-22,signoff,0.440,0.000,0.082,0,0,770053,release 1.3 recorded run with the last ECO pass: SIGNOFF PASS 30 checks; 26.03 mW; 20 of 20 faults; release run 31 passed; clean-clone make signoff exit 0
032,2026-12-22,place,0.873,0.000,,,,1140039,xc_compact floorplan 1: placed at 60.6%; global route failed with congestion in the insert channel (1350 nets across 552 tracks)
033,2026-12-22,correlation,0.382,0.000,0.066,,,,flow's timer and extraction against sign-off on release 1.3's final DEF: clock pins within +2.5% at each corner; setup -59 ps at slow; hold -16 ps at fast
034,2026-12-22,route,,,,1687,,,xc_compact floorplan 2: soft channel blockages with the RAM pin cells moved in; global route failed at the free core above the column (1047 nets across 514 tracks; 1687 gcell edges short)
034,2026-12-22,route,0.587,0.000,0.051,0,,1159150,xc_compact floorplan 3: column at the core top and the insert channel widened to 196.56 um; no gcell edge short of tracks after hold repair
034,2026-12-22,final,0.171,0.000,0.028,0,0,,xc_compact floorplan 3 closed in the flow at 1733749 um2 of die: core reset tree; clock pins and input cells at the pins; ECO legalization unlocked
034,2026-12-22,correlation,0.171,0.000,0.028,,,,xc_compact final DEF against sign-off: clock pins +0.7 to +3.7% at each corner (bound 5%); setup -95 ps at slow; hold at fast equal; hold at slow +83 ps optimistic
034,2026-12-22,signoff,0.266,0.000,0.029,0,0,762701,xc_compact recorded run SIGNOFF PASS; clean-clone make signoff at dea4277: SIGNOFF PASS with --release for xc and xc_compact and for xc-trial; all project checks on both layouts
035,2026-12-23,bench,,,,,,,frame cut bench on release 1.3's RTL: 3 of 7 cases fail (write write_timeout running); with the N5 mend 10 of 10 pass
035,2026-12-23,signoff,0.444,0.000,0.080,0,0,784250,xc with the first form of the mend: goals fail (cell area over 775000) and spare reach 205.8 um; global placement stalled and ended with 7% more wire; tree 1354 buffers
035,2026-12-23,final,0.141,0.000,0.059,0,0,,xc_compact first form: two buf_16 leaves over the aim split; one neighbour pushed 140.6 um until legalization kept near the edits
035,2026-12-23,droute,-0.285,-2.040,0.057,0,0,,xc_compact first form with the tree 10 ps under the aim: slow ECO pass diverged to 31606 routing markers; dropped
035,2026-12-23,final,0.615,0.000,0.068,0,0,,xc with the second form and spares to 195 um: spare reach 203.3 um to a NOR2 and 200.5 um to a pclk spare flop
035,2026-12-23,final,0.469,0.000,0.063,0,0,,xc with spares to 180 um: 64 clusters 1.97%; every cell within 200 um of each kind
035,2026-12-23,eco,-0.364,-1.123,0.208,0,0,,xc_compact with spares to 180 um: crossbar select paths
035,2026-12-23,eco,-0.338,-6.451,0.186,0,0,,xc_compact with spares to 195 um: global route +0.459 and detailed route -0.499 ns on the crossbar select paths
035,2026-12-23,final,0.144,0.000,0.044,0,0,,xc_compact with 0.6 ns kept at the repair on global routes: global route +0.591 detailed route -0.355 slow ECO pass +0.130
035,2026-12-23,signoff,0.519,0.000,0.067,0,0,770489,xc recorded run SIGNOFF PASS: 26.36 mW
035,2026-12-23,signoff,-0.266,-2.521,0.055,0,0,773680,xc_compact sign-off of a build folder written by two flow runs at once: setup fails on the crossbar select paths; rebuilt from global routing
035,2026-12-23,signoff,0.209,0.000,0.052,0,0,761166,xc_compact recorded run SIGNOFF PASS: 25.06 mW; final DEF 943f41af
035,2026-12-23,signoff,0.519,0.000,0.052,0,0,,clean-clone make signoff at 574cc0f: both DEFs identical to the recorded runs; SIGNOFF PASS with --release for xc and xc_compact; later steps not finished when recorded
036,2026-12-23,signoff,0.571,0.000,0.056,0,0,779520,xc of the mended RTL with release 1.5's flow: goal cell_area_um2 fails; spare check share 2.04% (67 clusters) fails under faults
036,2026-12-23,signoff,0.229,0.000,0.027,0,0,772490,xc_compact with release 1.5's flow: spare reach fails (hold cells at u_cap0 pins 200.5 to 208.5 um from a spare)
036,2026-12-23,cts,,,,,,,xc with recovery without buffers and clusters for the most uncovered cells: scan order stops, chain 2 does not reach its output buffer (six buffers behind walk_slot[6])
036,2026-12-23,final,0.658,0.000,0.004,0,0,777470,xc with the chain walk 12 deep: 64 clusters; 1203 hold cells at global route
036,2026-12-23,final,0.633,0.000,0.020,0,0,777153,xc with hold margin 0.04 ns: dropped
036,2026-12-23,final,0.151,0.000,0.038,0,0,761175,xc_compact clusters to 190 um: spare reach fails (hold cells at u_cap0 pins 201 to 204 um)
036,2026-12-23,final,0.158,0.000,0.067,0,0,779109,xc with RAM input pins counted as cells: kept
036,2026-12-23,final,0.238,0.000,0.075,0,0,764204,xc_compact clusters to 180 um: 53 clusters, spare check passes; kept
036,2026-12-23,signoff,0.193,0.000,0.069,0,0,779109,xc recorded run SIGNOFF OPEN: goal cell_area_um2 listed in signoff/pending; 26.87 mW
036,2026-12-23,signoff,0.308,0.000,0.070,0,0,764204,xc_compact recorded run SIGNOFF PASS: 25.13 mW
036,2026-12-23,signoff,0.193,0.000,0.069,0,0,779109,clean-clone make signoff at 8d76928: both DEFs identical to the recorded runs; --release: xc_compact SIGNOFF PASS, xc SIGNOFF FAIL on goals alone; project checks not reached
037,2026-12-24,cts,0.695,0.000,-0.170,,,,xc: RAM clock pins moved onto upper tree nets: port registers +0.168 ns from the mean at slow; dropped
037,2026-12-24,cts,0.897,0.000,0.010,,,,xc: a buf_8 per RAM at the upper net's driver: port registers +0.128 ns at slow
037,2026-12-24,cts,0.665,0.000,0.002,,,,xc: a buf_4 per RAM: port registers +0.086 ns; 118 hold cells at the tree stage (run 036: 353); kept
037,2026-12-24,signoff,0.487,0.000,0.022,0,0,771989,xc recorded run from d04914c: every check passes but goals (the void pending row on cell area); 26.98 mW; row removed
037,2026-12-24,signoff,0.268,0.000,0.065,0,0,762349,xc_compact recorded run from d04914c: SIGNOFF PASS; 25.57 mW; views check passes every item
037,2026-12-24,signoff,0.487,0.000,0.022,0,0,771989,clean-clone make signoff at 786e12d: both DEFs identical to the recorded runs; --release: SIGNOFF PASS for xc and xc_compact; every project check, reference and proof passed
