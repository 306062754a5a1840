run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
place-slice-1,2026-12-23,msa_slice,3_place,78.3,0.0,-13.1,0.099,,,,first placement of the synthesized slice; square core 85.5 x 90.7 um; no port buffers
place-slice-2,2026-12-23,msa_slice,3_place,78.4,0.0,6.9,0.099,,,,a buffer on every switching port
place-slice-3,2026-12-23,msa_slice,3_place,120.6,0.0,5.2,0.099,,2093,13918,five hold buffers counted per macro input; core 1.15 times taller than wide; die 82.9 x 95.0 um
place-top-1,2026-12-23,msa_top,3_place,-480.5,-23635.7,27.3,0.099,,,,spine logic spread into the slice channels and port strips; die 252.3 x 196.6 um
place-top-2,2026-12-23,msa_top,3_place,-814.6,-12781.2,29.8,0.099,,,,placement blockage over the channels left 222 endcaps off their rows; placement illegal
place-top-3,2026-12-23,msa_top,3_place,164.9,0.0,28.0,0.098,,,,channel rows removed; strips blocked during global placement only; die 254.0 x 196.6 um (1.29:1)
place-top-4,2026-12-23,msa_top,3_place,68.8,0.0,28.0,0.098,,,,five hold buffers counted per bank input widen the spine; die 260.1 x 196.6 um (1.32:1)
place-top-5,2026-12-23,msa_top,3_place,118.5,0.0,31.1,0.099,,5801,37831,clean rebuild of both levels with the taller slice; die 247.1 x 205.2 um (1.20:1)
synth-01,2026-12-23,msa_slice,synth,-37.1,-262.3,,,,1590.4,11119,LANE_FIFO_DEPTH 20; ideal clocks and unbuffered nets; +5.5 ps with the buffers that synthesis expects placement to add; cell area without macros
synth-01,2026-12-23,msa_slice,synth,-106.2,-1862.8,,,,1386.7,9740,LANE_FIFO_DEPTH 16 for the count only; +13 ps with expected buffers
synth-01,2026-12-23,msa_slice,synth,-88.6,-1602.4,,,,1176.6,8194,LANE_FIFO_DEPTH 12 for the count only; +6 ps with expected buffers
synth-01,2026-12-23,msa_top,synth,-7.3,-15.4,,,,4374.3,29940,own cells with the slices as black boxes; +2.2 ps with expected buffers; debit engine loop
place-top-6,2026-12-23,msa_top,3_place,118.5,0.0,31.1,0.099,,5801,37831,second top netlist (29952 cells) with the reset inputs bounded; die 248.0 x 205.2 um (1.21:1); stage checks pass
cts-slice-1,2026-12-24,msa_slice,4_cts,43.6,0.0,14.9,,,,,memory clock pins on their nearest register leaf; placement estimates at SS and FF
route-slice-1,2026-12-24,msa_slice,5_2_route,,,,0,,,,stopped: 488 south macro pins 24 nm off the M4 tracks have no access point
cts-slice-2,2026-12-24,msa_slice,4_cts,43.6,0.0,14.9,,,,,south macros stepped onto the M4 tracks and the grid laid again
grt-slice-2,2026-12-24,msa_slice,5_1_grt,65.4,0.0,15.3,0,,,,global route estimates
final-slice-2,2026-12-24,msa_slice,6_final,92.1,0.0,13.4,,0,,,extracted; early sign-off run failed clock pin slew at TT (112.6 ps on 77 pins) and scan_en slew
cts-slice-3,2026-12-24,msa_slice,4_cts,74.5,0.0,14.9,,,2001,14177,a clock buffer per memory; scan_en buffered with its case lifted during repair
grt-slice-3,2026-12-24,msa_slice,5_1_grt,61.3,0.0,15.1,0,,2024,14581,global route estimates
final-slice-3,2026-12-24,msa_slice,6_final,72.9,0.0,14.7,,0,2024,14581,extracted; filled; GDS with pin shapes drawn on metal
signoff-slice-01,2026-12-24,msa_slice,signoff,84.5,0.0,12.3,,0,2024,14581,SIGNOFF OPEN; open: gatesim (RTL assertion), structure (unread inputs), ir (0.79% at the register files)
route-slice-4,2026-12-24,msa_slice,5_2_route,,,,0,623,,,register files stepped 0.162 um under a second VDD strap; its via at the bar end left markers
final-slice-5,2026-12-24,msa_slice,6_final,96.3,0.0,14.3,,0,2029,14610,register files stepped 0.270 um; two VDD straps over each
signoff-slice-02,2026-12-24,msa_slice,signoff,108.1,0.0,11.4,,0,2029,14610,SIGNOFF PASS; IR drop 0.50%
cts-top-1,2026-12-24,msa_top,4_cts,38.1,0.0,13.3,,,5854,40791,trunk and H to the slices; the top's tree built on named nets; 2 delay buffers ahead of the H
grt-top-1,2026-12-24,msa_top,5_1_grt,69.7,0.0,15.1,20,,,,adjustment 0.25; edges over adjusted capacity at the bank pins
grt-top-2,2026-12-24,msa_top,5_1_grt,78.4,0.0,15.1,7,,6654,52314,adjustment 0.15
final-top-2,2026-12-24,msa_top,6_final,77.2,0.0,13.4,,0,6654,52314,extracted; sign-off run failed port register skew (free registers 186 ps early) and core_rst_n's port buffer
signoff-top-01,2026-12-24,msa_top,signoff,90.2,0.0,11.4,,0,6654,52314,SIGNOFF FAIL; rtl (stale netlist) structure (lockup latch) power and ir (locked macro power) clocks electrical record
place-top-7,2026-12-24,msa_top,3_place,151.7,0.0,30.2,,,5671,38177,re-placed against the routed slice's views
cts-top-2,2026-12-24,msa_top,4_cts,108.1,0.0,13.3,,,5827,39778,the top's own tree from the stock builder; tap on the clock port; 1 delay buffer ahead of the H; port buffers restored
grt-top-3,2026-12-24,msa_top,5_1_grt,105.5,0.0,15.3,1,,6471,48526,one edge one track over adjusted capacity with free tracks
final-top-3,2026-12-24,msa_top,6_final,114.1,0.0,10.2,,0,6471,48526,extracted; filled; GDS with the four routed slices
signoff-top-02,2026-12-24,msa_top,signoff,127.5,0.0,7.9,,0,6471,48526,SIGNOFF OPEN; open: rtl (netlist older than the RTL) structure (lockup latch) power and ir (locked fakeram macro power) mutants
ir-top-01,2026-12-24,msa_top,ir,,,,,,,,own IR check of the top fails; the analysis collapsed (VDD 751 mV; VSS 764 mV; 735 mV at 1% power) and gives no drop against 1.9%
signoff-top-03,2026-12-24,msa_top,signoff,146.7,0.0,3.0,,0,6509.7,49109,SIGNOFF FAIL on a stale pending row only; open: mutants (83%), power and ir (the command stops on the locked fakeram power)
release-01,2026-12-24,both,signoff,146.7,0.0,3.0,,0,,107549,clean rebuild of ac3f030: slice SIGNOFF PASS; top SIGNOFF OPEN on mutants, power and ir
ir-top-02,2026-12-24,msa_top,ir,,,,,,,,sign-off IR on the first grid: VDD 5.12% (35.8 mV) and VSS 4.61% at the slice centres against 1.9%
ir-top-03,2026-12-24,msa_top,ir,,,,,,,,sign-off IR on the reworked grid: VDD 1.09% (7.66 mV) and VSS 1.02% at a bank register file
top-repair-buffers,2026-12-24,msa_top,5_1_grt,118.8,0.0,15.1,,,,49109,repair on global routes: 5963 crosstalk-cure buffers on long spine nets and 3492 hold buffers; none on nets over the slices
signoff-top-04,2026-12-24,msa_top,signoff,117.5,0.0,9.6,,0,6542.8,51017,reworked grid; layout and timing checks only; every one passes
mut-top-02,2026-12-24,msa_top,mutants,,,,,,,,26 of 30 caught (86.7%) with the sweep and reset_clear bench runs; four survivors no port or register can see
signoff-top-05,2026-12-24,msa_top,signoff,117.5,0.0,9.6,,0,6542.8,51017,SIGNOFF PASS with --record
signoff-slice-03,2026-12-24,msa_slice,signoff,108.1,0.0,11.4,,0,2028.9,14610,SIGNOFF PASS with --record on the 12-run bench; figures unchanged
power-ratio-01,2026-12-24,both,power,,,,,,,,idle 2.46 mW against full load 30.54 mW of standard cells on the final netlists: 8.1% against 15%
release-02,2026-12-24,both,signoff,117.5,0.0,9.6,,0,,109457,clean rebuild of f5113c5: slice and top SIGNOFF PASS in make signoff and with --release; every project check passes
crosstalk-01,2026-12-24,both,crosstalk,-57.9,-444.0,7.4,,,,,flat bound on the release-02 layout: coupling x2 at SS fails setup in func (16 endpoints in the slices' lookup; flat +119.9 ps); x0 at FF holds +7.4 ps in both modes
region-01,2026-12-24,msa_top,5_1_grt,100.6,0.0,15.5,8,,6542.8,51017,bank regions trial baseline from 5308ebd: 7023 repair and 4150 hold buffers; bank nets 173915 um
region-02,2026-12-24,msa_top,5_1_grt,43.8,0.0,15.1,0,,6457.5,48436,every bank cell in a box beside its register file at density 0.70: 7978 repair and 1523 hold buffers; bank nets 126069 um; not adopted
region-03,2026-12-24,msa_top,5_1_grt,87.1,0.0,15.5,0,,6748.9,52699,bank registers within two stages of the file in boxes at density 0.60: 7142 repair and 5033 hold buffers; bank nets 143194 um; not adopted
region-05,2026-12-24,msa_top,5_1_grt,135.4,0.0,15.1,2,,5756.1,39417,1.1 flow with bank registers within two stages of the file in boxes at density 0.60: 1018 hold buffers; not adopted
region-06,2026-12-24,msa_top,5_1_grt,114.6,0.0,15.1,1,,5671.4,38584,1.1 flow with every bank cell in a box at density 0.70: 613 hold buffers; not adopted
signoff-slice-04,2026-12-24,msa_slice,signoff,110.2,0.0,14.8,,0,2031.5,14656,SIGNOFF PASS with --record; the ECO stage at the crosstalk bounds mended four lookup ends and added 46 hold buffers
signoff-top-06,2026-12-24,msa_top,signoff,146.3,0.0,11.4,,0,5660.8,38124,SIGNOFF PASS with --record; scan order down the tree, hold padding at missed ends, no cures by length; crosstalk bound failed hold at FF by 1.9 ps
signoff-top-07,2026-12-24,msa_top,signoff,144.5,0.0,13.1,,0,5663.5,38171,SIGNOFF PASS with --record; the ECO stage at the bounds with a 15 ps hold margin added 47 hold buffers
release-03,2026-12-24,both,signoff,144.5,0.0,13.1,,0,5663.5,96795,clean rebuild of 72c5ee0: slice and top SIGNOFF PASS in make signoff and with --release; every project check passes including the crosstalk bound
signoff-top-eco-01,2026-12-24,msa_top_eco,signoff,111.0,0.0,13.2,,0,5739.1,38856,SIGNOFF PASS with --record; KEEP ECO on the routed 1.1 top: 685 cells added (632 logic, 8 forward-select buffers, 45 repair), 0 moved or removed, 1,792 nets rerouted
release-04,2026-12-24,all,signoff,111.0,0.0,13.2,,0,5739.1,97480,clean rebuild of e734857: slice; 1.1 top and 1.2 ECO'd top SIGNOFF PASS in make signoff (25 steps) and with --release; every project check passes on both tops
bound-paths-04,2026-12-24,all,signoff,17.4,0.0,,,,,3365,setup ends under 160 ps at the crosstalk bound of release-04 by class (runs/bound-paths-04.csv); 927 would miss at 1.111 ns if each lost the period's 139 ps
grade900-01,2026-12-25,msa_top_900,signoff,39.5,0.0,14.3,,0,5641.7,38121,first runs at 1.111 ns: slice and top SIGNOFF PASS; pins and die copied from the 1.2 top; crosstalk bound +2.7 ps setup and +7.6 ps hold; flat +36.4 / +14.3 ps
grade900-02,2026-12-25,msa_top_900,signoff,54.1,0.0,13.2,,0,5713.0,38943,repair at the bounds on sign-off's extraction; slice chains down its tree and hold only at misses; crosstalk bound +21.8 / +7.0 ps; flat +52.7 / +11.5 ps; spaced SRAM read nets tried and dropped
release-05,2026-12-25,all,signoff,54.1,0.0,13.2,,0,5713.0,96539,clean rebuild of 1a5f60d: msa_slice; msa_top; msa_top_eco; msa_slice_900 and msa_top_900 SIGNOFF PASS in make signoff (40 steps; 166 min) and with --release; every project check passes on both grades
spares-01,2026-12-25,msa_top_900,signoff,68.7,0.0,14.8,,0,5923.4,40610,first 900 MHz base with spare islands (1430 spares and 250 ties at the top; 280 and 48 in the slice); slice SIGNOFF PASS; top fails equiv on 23 gated spare flops and record on area
spares-02,2026-12-25,msa_top_900,signoff,61.5,0.0,14.9,,0,5899.3,40738,spare flops of the top on the free clock; slice keeps the gated clock (0.715% IR on the free one); core and bank islands sized to the buffered DROPS_PAIR delta; 1584 spares; top SIGNOFF PASS; flat +43.2 / +14.1 ps; bound +9.4 / +7.9 ps
meco-01,2026-12-25,msa_top_900_meco,signoff,55.8,0.0,15.0,,0,5899.3,40738,DROPS_PAIR as a metal-only fix: 161 spares; 0 cells added removed moved resized; 312 nets rerouted of 312 changed; 12 masks M2-M7 and V1-V6; sweep 27625 cycles; SIGNOFF PASS
meco-02,2026-12-25,msa_top_900_meco,check-crosstalk,-142.4,-1959.9,7.8,,0,,,crosstalk bound of the fixed top at SS x2: five trials of routing and of the delta; the first fix stays (-142.4 ps); try 5 with buffered inputs and single-gate joins read -199.5 ps
release-06,2026-12-25,all,signoff,55.8,0.0,15.0,,0,5899.3,40738,clean rebuild of 96e1661: msa_slice; msa_top; msa_top_eco; msa_slice_900; msa_top_900 and msa_top_900_meco SIGNOFF PASS in make signoff (54 steps; 205 min) and with --release; every project check passes but the fixed top crosstalk bound (-142.4 ps; listed miss); hand-off of the 900 MHz grade ships the fixed top
meco-03,2026-12-25,msa_top_900_meco,signoff,54.1,0.0,14.0,,0,5899.3,40738,DROPS_PAIR with a pair flag taken with the command on a spare flop and bit 10 cleared before the take: 207 spares and 1 spare flop; 0 cells added removed moved resized; 376 nets rerouted of 376 changed; SIGNOFF PASS; crosstalk bound +9.4 ps (register core +23.7 ps); 22 of 22 pair mutants caught
release-07,2026-12-25,all,signoff,54.1,0.0,14.0,,0,5899.3,40738,clean rebuild of 1abcade: msa_slice; msa_top; msa_top_eco; msa_slice_900; msa_top_900 and msa_top_900_meco SIGNOFF PASS in make signoff (54 steps passed; 180 min) and with --release; every project check passes; fixed top crosstalk bound +9.4 ps
compact-01,2026-12-25,msa_slice_compact,3_place,-13.1,-13.1,4.9,,,7015.2,,first placed run of the compact derivative (depth 12): die 77.328 x 90.720 um; 51.6% sized and 50.0% placed; pins at the 1.2 places scaled to the new edges; 24 tracks of overflow on 21 edges after repair
compact-01,2026-12-25,msa_top_compact,3_place,148.5,0.0,28.7,,,46532.8,,first placed run of the compact derivative: die 236.736 x 196.560 um (1.20:1); spine rows 56.4% own and 58.3% with spares; port strips 4.9 um; 24 tracks of overflow on 24 edges after repair
compact-02,2026-12-25,msa_slice_compact,signoff,83.6,0.0,11.7,,0,1474.9,,first routed run of the compact derivative (pins packed by group): every sign-off check passes but record (no rows yet); IR drop 0.516% after 0.668% with a regfile under one VDD strap pair
compact-02,2026-12-25,msa_top_compact,signoff,63.8,0.0,15.4,,0,5927.2,,first routed run: every sign-off check passes but record and levels; IR drop 1.535%; crosstalk bound +33.4 ps setup and +11.4 ps hold; skew 60.4 and 34.4 ps; idle 9.8% of full load; every project check passes
compact-03,2026-12-25,msa_slice_compact,signoff,86.6,0.0,11.8,,0,1470.4,9550,compact derivative with the 1.2 pins scaled to the new edges: SIGNOFF PASS with --record; IR drop 0.516%; lane FIFO fill check at depth 12 passes
compact-03,2026-12-25,msa_top_compact,signoff,143.9,0.0,14.4,,0,5984.4,39341,compact derivative with the 1.2 pins scaled to the new edges and the 1.2 M9 offset: SIGNOFF PASS with --record; die 46532.8 um2; IR drop 1.572%; crosstalk bound +35.3 ps setup and +12.5 ps hold; skew 56.5 and 39.3 ps; idle 9.9% of full load; every project check passes; hand-off views in build/handoff/compact
release-08,2026-12-26,all,signoff,143.9,0.0,14.4,,0,5984.4,39341,clean rebuild of 0635b65 (release 1.5): all eight levels SIGNOFF PASS with --release in one make signoff (71 steps passed; 200 min; 23:40 to 03:00 UTC); every project check passes on both grades and the compact derivative; layouts equal release-07 and compact-03
desc-hi-reset-01,2026-12-26,msa_top_eco,bench,,,,,,,,DESC_HI cut off by reg_rst_n at the end of init: the case fails at 8 of 328 points on the front end before the mend (descriptor 3e766f6c00000000) at 1.25 and 1.111 ns and on the compact sources; passes with the mend (108 cut off; 220 taken)
layout-16-01,2026-12-26,msa_top,signoff-only,142.3,0.0,13.7,,,5735.6,,mended front end; first run widened the die to 247.968 um and moved the north pins; second run holds the 1.1 outline and copies the 1.2 pins (flow/pins/msa_top.def); flat +148.8/+13.7 ps; crosstalk bound +28.6/+6.9 ps
layout-16-01,2026-12-26,msa_top_eco,signoff-only,141.5,0.0,13.5,,,5814.3,,KEEP ECO on the mended 1.1 top; pins equal the shipped 1.2 top; flat +145.9/+13.5 ps; crosstalk bound +28.6/+6.8 ps
layout-16-01,2026-12-26,msa_top_900,signoff-only,31.2,0.0,14.9,,,5969.3,30539,900 MHz top laid out from the sources with DROPS_PAIR and the 1.4 spare plan; also signed off as msa_top_900_meco
layout-16-01,2026-12-26,msa_top_compact,signoff-only,143.9,0.0,15.3,,,6000.4,,compact top again with the mended front end and the pins of the new 1.2 top
release-09,2026-12-26,all,signoff,141.5,0.0,13.5,,0,5814.3,,clean rebuild of 600d7ad (release 1.6): all eight levels SIGNOFF PASS with --release in one make signoff (64 steps passed; 204 min; 11:56 to 15:20 UTC); every project check passes on both grades and the compact derivative; 900 MHz crosstalk bound +5.2 ps; CI 27 of 27 in 1,487 s
