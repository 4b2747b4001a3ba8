run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffers
place-01,2026-12-22,448af29+,global placement (check failed),-86.8,-4285.6,22.7,0.193,,12134.3,81189,
place-02,2026-12-22,52e3ddd+,global placement (check failed),-105.6,-5164.8,,0.194,,12140.6,81243,
detail-03,2026-12-22,52e3ddd+,detailed placement,-104.0,-5080.4,27.8,0.195,,12141.5,81262,
place-04,2026-12-22,03ecb66+,global placement,-141.2,-10645.4,,,,11428.3,69417,
place-05,2026-12-22,03ecb66+,global placement,-132.2,-5233.3,22.5,,,11426.7,69395,
repair-06,2026-12-22,03ecb66+,placement repair,-76.7,-1040.1,23.2,0,,11433.4,69459,
place-07,2026-12-22,03ecb66+,global placement,-99.9,-3719.1,26.3,,,11524.2,70190,
repair-08,2026-12-22,03ecb66+,placement repair,-40.0,-298.4,26.7,,,11529.6,70245,
place-09,2026-12-22,03ecb66+,global placement,-104.6,-3103.9,23.5,,,11476.4,69155,
repair-10,2026-12-23,03ecb66+,placement repair,-42.8,-388.5,24.0,0,,11794.1,70510,
synth-11,2026-12-23,03ecb66+,placement repair,0.3,0.0,30.4,,,11627.8,73861,
place-12,2026-12-23,03ecb66+,global placement,-47.0,-622.8,30.3,,,11314.8,72545,
repair-13,2026-12-23,03ecb66+,placement repair,0.3,0.0,30.4,0,,11627.8,73861,
place-14,2026-12-23,64cdc8f,global placement,-39.0,-236.5,25.6,,,11351.1,73148,
repair-15,2026-12-23,64cdc8f,placement repair,-0.5,-1.2,25.6,,,11664.0,74458,
place-16,2026-12-23,64cdc8f+,global placement (check failed),-69.5,-700.5,,,,14664.3,90090,
place-17,2026-12-23,fc176e4+,global placement,-44.5,-425.3,,,,14847.8,90149,
repair-17,2026-12-23,fc176e4+,placement repair,-0.6,-0.6,23.3,,,15282.2,91974,
cts-19,2026-12-23,c14f963,clock tree and hold repair,0.5,,2.4,,,,,
grt-19,2026-12-23,c14f963,global route,-1.6,-5.0,-14.8,0,,17198.5,109941,
cts-20,2026-12-23,c861135,clock tree trials without repair (4 settings),,,,,,,,
route-19,2026-12-23,c14f963,detailed route (stopped in the fourth pass),,,,0,8653,,,
cts-21,2026-12-23,f6d0e66,clock tree with scan order (RTL 5b4335d),,,,,,,,
grt-21,2026-12-23,f6d0e66,global route (RTL 5b4335d; not routed further),0.1,,15.0,0,,,102234,
place-22,2026-12-23,cce4547,global placement,-96.8,-14712.9,,,,14839.9,90082,
repair-22,2026-12-23,cce4547,placement repair,0.0,0.0,23.2,,,,,
cts-22,2026-12-23,cce4547,clock tree and hold repair with scan order,,,,,,,,
grt-22a,2026-12-23,cce4547,global route (stopped in repair: RSZ-3006 on the divide-by-2 output),,,,,,,,
grt-22,2026-12-23,2b69f14,global route,0.1,,15.0,0,,,102986,
route-22,2026-12-23,9d3363b,detailed route (first pass done; unfinished at landing),,,,0,44306,,,
route-23,2026-12-23,af96e9d,detailed route of grt-22 (passes 0 to 3),,,,0,370,,102986,
signoff-23,2026-12-23,1671542,final stage and whole sign-off on route-23,-75.7,-2863.0,-84.7,0,18,16695.6,102986,
cts-24,2026-12-23,c5f3361+,clock tree trial with divided roots at their sinks and cell padding (padding not landed),,,,,,,,
grt-24,2026-12-23,c5f3361+,global route of the trial (padding not landed; not routed further),-0.2,,,0,,,,
place-25,2026-12-23,5d17f47,placement repair of run-25 (padding 1 site; port buffers),-0.5,-0.5,,,,15014.5,90467,
cts-25,2026-12-23,5d17f47,clock tree of run-25 (shift hold to 20 ps),0.3,,-1.0,,,,,
grt-25,2026-12-23,5d17f47,global route of run-25,6.0,,,0,,,108379,
cts-26,2026-12-23,b04c18b+,clock tree trial with a root buffer and CTS_BUF_DISTANCE 60 (not landed),,,3.5,,,,,
route-27,2026-12-24,5d17f47,detailed route of grt-25 at 12 threads to pass 5 (final stage without ECO),-126.3,-13990,-69.4,0,29,16882.2,107777,
signoff-27,2026-12-24,98fe24a,make signoff on route-27 without the hold ECO (SIGNOFF FAIL: ir and drc rows stale),-126.3,-13990,-69.4,0,11,16882.2,107777,
eco-29,2026-12-24,f5191a3+,ECO route of route-27's ECO to pass 3 (stopped in pass 0 of its third attempt after DRT-1231 twice),,,,,20181,,,
eco-29-grt,2026-12-24,f5191a3+,global route of route-27's ECO placement with its wires taken off,,,,0,,,,
eco-29-drt,2026-12-24,9da3ab3,detailed route of eco-29-grt at 12 threads (stopped after pass 0),,,,0,46721,,,
place-30,2026-12-24,89423b1+,placement repair with max fanout 16 and 20 % slew and cap margins (trial; not landed),-1.1,-1.9,27.7,,,15392.8,95660,
cts-29,2026-12-24,89423b1+,cts-26 repeated at 6 threads (trial; same clock targets; not landed),,,,,,,,
place-32,2026-12-24,849f197+,placement repair with the divider D nets held and 20 % slew and cap margins (landed after),-0.7,,27.7,,,15057.0,90570,
grt-32,2026-12-24,849f197+,clock tree and global route of place-32 at 3 threads (not routed further),0.1,,,0,,,,
eco-31,2026-12-25,fad1ff7,detailed route of eco-29-grt (route-27's ECO placement without wires) at 12 threads to pass 4,,,,0,70,,,
signoff-31,2026-12-25,fad1ff7,make signoff on eco-31's final stage (SIGNOFF FAIL: drc; open routing lvs slack clocks electrical),-94.1,-1851,-16.6,0,45,16938.7,108496,
eco-33-plan,2026-12-25,ea36b25+,ECO plan on eco-31 (8 STA sessions on signoff-31's SPEF; 829 Vt swaps; setup +5.1 and hold FF -6.4 ps on those wires),5.1,0,-6.4,,,,,
eco-33,2026-12-25,ea36b25+,ECO in place on eco-31: 80 cells; route of 178 nets to 0 violations at 12 threads in 10610 s; lost in fill (DPL-0050),,,,,0,,,
eco-34,2026-12-25,a26d9b2,eco-31's route with the plan's 829 Vt swaps alone (make eco-swap) and the final stage,,,,,,,,
signoff-34,2026-12-25,a26d9b2,make signoff on eco-34 (SIGNOFF OPEN: routing drc lvs slack clocks electrical),5.1,0,-6.4,0,45,16938.7,108496,
eco-35,2026-12-25,aabbd1e,ECO route of eco-33's edited placement (178 nets) pass by pass at 12 threads: 0 violations after pass 9 in 14120 s; final stage 397 s,,,,,0,,,
signoff-35,2026-12-25,5568e6f,make signoff on eco-35 (SIGNOFF FAIL: routing drc lvs electrical only on their stale pending rows; open slack clocks),-0.3,-0.3,-4.3,0,0,16946.7,108576,
eco-36-plan,2026-12-25,0cbf85b,ECO plan on eco-35 (8 STA sessions on signoff-35's SPEF at 4 threads in 766 s; 185 cells to RVT and 16 to SLVT; 12 hold endpoints under 3 ps left for buffers),5.3,0,-4.3,,,,,
eco-36,2026-12-25,0cbf85b,eco-35's route with the second plan's 201 Vt swaps alone (make eco-swap) and the final stage (380 s),,,,,0,,,
signoff-36,2026-12-25,0cbf85b,make signoff on eco-36 (SIGNOFF OPEN: slack clocks),5.3,0,-4.3,0,0,16946.7,108576,
eco-37-plan,2026-12-25,d870995,ECO plan on eco-36 (8 STA sessions on signoff-36's SPEF at 4 threads in 655 s; no swaps; 12 hold endpoints under 3 ps; clock list of register pins at 60 ps: 3 nets),5.3,0,-4.3,,,,,
eco-37-apply,2026-12-25,55046b5,ECO edits on eco-36 (13 hold buffers incl. 1 from a hand list; 3 clock clones three quarters of the way to their far loads; 34 nets freed) in 109 s; on signoff-36 SPEF with new nets unextracted setup SS +5.3 ps and hold SS +14.7 ps,,,,,,,,
eco-37-route-1,2026-12-25,55046b5,ECO route attempt 1 at 12 threads: stopped in pass 0 after 35 min on DRT-1231 (a pin of a net that kept its wires),,,,,,,,
eco-37-route-2,2026-12-25,55046b5,ECO route attempt 2: pass 0 3079 violations; stopped in pass 1 after 65 min on DRT-1231,,,,,3079,,,
eco-37-route-3,2026-12-25,55046b5,ECO route attempt 3 with both DRT-1231 nets freed: router's count 2906 after pass 5 and passes 6 to 9 idle; 12843 s for the three attempts; sign-off's checker finds 0; final stage 273 s,,,,,2906,,,
signoff-37,2026-12-25,f29d851,make signoff on eco-37 (SIGNOFF OPEN: slack clocks),6.7,0,-1.8,0,0,16948.2,108592,
eco-38-plan,2026-12-25,f29d851,ECO plan on eco-37 (8 STA sessions on signoff-37's SPEF at 4 threads in 492 s; 110 cells to RVT; 2 endpoints left at -1.83 ps),6.7,0,-1.8,,,,,
eco-38,2026-12-25,3c26be4,eco-37's route with the plan's 110 RVT swaps and 14 by hand (make eco-swap) and the final stage (277 s),,,,,0,,,
signoff-38,2026-12-25,3c26be4,make signoff on eco-38 (SIGNOFF FAIL: slack and clocks only on their stale pending rows),6.7,0,1.0,0,0,16948.2,108592,
signoff-39,2026-12-25,3fae46b,make signoff on eco-38 with no pending row (SIGNOFF PASS; own clock targets and floorplan utilization fail),6.7,0,1.0,0,0,16948.2,108592,
eco-38-whatif,2026-12-25,173e9eb,make eco-apply and make eco-whatif on eco-37's route with eco-38's plan as a routed round (124 swaps; 11 hold buffers; 1 clock clone) at 3 threads: 107 s and 188 s; 67604 endpoints; none listed for a hold buffer; worst predicted hold at FF +2.45 ps,,,2.45,,,,,
cts-41,2026-12-25,a789ea7+,clock tree alone with an SLVT core root mux driving a BUFx16f before the tree (trial; mux output 89.8 ps at SS against 198.2; clk_core insertion 584.1 ps; skew 150.2 ps; crossings fail; not landed),,,,,,,,
run-40,2026-12-26,a789ea7,make signoff THREADS=12 from a clean checkout: synthesis to the detailed route (pass 4: 70 violations; 10555 s) and the final stage; stopped at the ECO's slack check on missing macro views (12828 s),-99.5,-7647,-63.5,0,70,,,15602
signoff-40,2026-12-26,a4b80f5,make signoff resumed in the same clone and build from the ECO step (swap-only round: 1394 swaps; 2824 s): SIGNOFF FAIL (routing drc lvs slack clocks electrical); own clock targets and utilization fail,-9.2,-15.4,-55.1,0,33,16922.1,107819,
signoff-41,2026-12-26,a4b80f5+,sign-off of run-40's final database with run-40's pending rows (no --record): SIGNOFF OPEN; 23 checks pass; routing drc lvs slack clocks electrical open,-9.2,-15.4,-55.1,0,33,16922.1,107819,
cts-42a,2026-12-26,b42d45e+,clock tree on run-40 placement: gates cloned and placed; stock builder above them,,,,,,,,13346
cts-42g,2026-12-26,b42d45e+,"clock tree on run-40 placement: own core and divided trees, shift hold to 20 ps",,,,,,,,8069
grt-42g,2026-12-26,b42d45e+,"global route of cts-42g (4 threads, 281 s); own estimate: setup SS, hold FF func",-3.4,-7.8,-9.6,0,,,,
cts-42l,2026-12-26,b42d45e+,"clock tree on run-40 placement: own trees, dividers on repeaters, shift hold to 10 ps; every clock target met",,,,,,,,2982
cts-42m,2026-12-26,b42d45e+,clock tree on run-40 placement: cts-42l with BUFx12f divided group buffers; every clock target met,,,,,,,,2998
run-42,2026-12-26,c675f88,make signoff THREADS=12 from a clean checkout with the own clock trees: stopped at the global route (RSZ-3006); resumed at befa7e7 in the same clone; detailed route to no violation in 5 passes (1997 s),-20.7,-201.7,-36.8,0,0,,,3028
signoff-42,2026-12-26,befa7e7,sign-off of run-42 after the swap ECO: SIGNOFF FAIL (netlist checks stopped on a net named as its cell; partial parasitics on 871 nets),5.1,,-25.2,0,0,15696.5,93968,
grt-42q,2026-12-26,1ba128f+,"global route of cts-42q (spread bound 40 um, four 12-tap levels); own estimate: setup SS; register clock slew at TT 36.7 ps",-121.0,-3064.2,,0,,,,
run-43,2026-12-26,20051a3,"make signoff THREADS=10 from a clean checkout, one invocation (release run): detailed route to no violation in 6 passes (2544 s); pre-ECO sign-off setup SS",-156.9,-9017,-45.8,0,0,,,4346
signoff-43,2026-12-26,20051a3,sign-off of run-43 after the swap ECO (455 swaps): SIGNOFF FAIL (slack: shift hold from scan_in; clocks: TT slew 88.2 ps; rebuilt); own clock targets miss clk_core insertion 382.0 ps and skew 87.1 ps at SS,3.9,,-33.7,0,0,15831.7,95288,
trial-44,2026-12-26,1a68383+,"clock tree of a trial with the new clock control, K = 8 and the shift hold repair seeing the gated registers (THREADS=8); setup SS at the tree stage; hold buffers 2,019 at SS, 621 func FF, 4,240 shift FF",-0.0,,25.6,,,,,6880
run-44a,2026-12-26,13b2306,"make signoff THREADS=10 from a clean checkout: global placement stopped on RSZ-3006 (the timing-driven repair buffering scan_clk in front of the held bus mux)",,,,,,,,
run-44,2026-12-26,fa0f7b8,"make signoff THREADS=10 from a clean checkout: global route stopped with 147 overflows after 30 congestion iterations (GRT-0116); setup SS at the tree stage; hold buffers 4,142 at SS, 958 func FF, 5,759 shift FF",-17.2,,19.6,147,,,,10859
run-44,2026-12-26,a267eea,"run-44 resumed from the clock-tree database: global route with no overflow after 21 iterations (3,086 s), detailed route to no violation in 8 passes (6,317 s, 45.5 GB peak at 10 threads), final stage; sign-off's slack check before the ECO: setup SS, hold func FF (shift FF -205.3 ps on the ingress ports); stopped in the ECO round at the session's end",-236.2,,-96.3,0,0,,,10859
run-44,2026-12-26,a267eea,"run-44's ECO round (swaps alone, 4,836) in the next session: setup SS and hold func FF from the ECO sessions on sign-off's SPEF after the swaps (shift FF -215.6 ps); the whole sign-off was killed for memory beside run-45's detailed route; own scripts: clock targets failed (clk_core insertion 698.9 ps at SS, skew 246.2 ps), scan shift, four-state, SLVT 5.77 %, floorplan 68.3 % and abstract check passed",-247.0,-50016.1,-70.6,0,0,,118049,10859
trial-45,2026-12-27,cc706ae,"global route of run-45's tree database with set_routing_layers -clock M4-M7: the same wire length and usage as run-45's, stopped",,,,0,,,,
run-45,2026-12-27,cc706ae,"make signoff THREADS=8 from a fresh clone (started at 275d399, moved to cc706ae before the tree stage): global route with no overflow, setup -21.7 ps at SS on 12 endpoints there; detailed route to no violation in 8 passes (6,663 s, 43.9 GB); sign-off before the ECO -222.4 ps setup SS, -79.6 ps hold func FF, -117.6 ps hold shift FF; after the swap ECO (3,723 swaps) signoff-45: setup SS, hold func FF (shift FF -106.3 ps), clock slew TT 136.6 ps, slew over on 258 pins",-187.2,-25210,-58.9,0,0,19963,117548,10973
trial-46,2026-12-27,25ed8f1,"make to the global-route database (THREADS=4) with the write queue's port pick registered: setup SS at the end of the global route's repair (start -151.0 ps on 913 endpoints, run-45 -230.1 ps on 1,274); hold buffers 3,993 + 1,029 + 5,868 + 34",0.1,0,15.1,0,,,,10924
trial-47,2026-12-27,1a1cbe2,"tree stage of trial-46's placement with clock-gate clones cut again over 60 um (1,618 clones, leaves of 44 taps): setup at SS after the tree's repair on placement wires, 3,636 hold buffers after the tree; stopped at the scan order",0.3,,14.0,,,,,
trial-48,2026-12-27,1a1cbe2+,"tree and global route of trial-46's placement with the roots split into branch buffers and the global route on the calibrated signal wires (the content of dfecb5a): clk_half 40.9 ps after clk_core on placement wires (trial-46 73.6 ps); global route without overflow, 41.2 % usage, 1,412,979 um; its setup repair from -274.8 ps on 1,493 endpoints to -73.6 ps on 124, on the calibrated estimate; hold buffers 4,062 + 1,083 + 5,819 + 309",-73.6,-3572.9,15.0,0,,,,11273
run-46,2026-12-27,216fa55,"make signoff THREADS=8 from a fresh clone with the clone cut at 60 um besides the split roots: stopped in the global route's setup repair, which started from -733.3 ps on 2,406 endpoints (trial-48 -274.8 ps on 1,493) and stood at -204.7 ps after 440 iterations",-204.7,-54550.0,,0,,,,
run-47,2026-12-27,dfecb5a,"make signoff THREADS=8 on trial-48's build (placement from trial-46 at 4 threads, tree and global route from trial-48): detailed route to no violation in 8 passes (7,233 s, 42.6 GB); sign-off's slack before the ECO -136.8 ps setup SS, -45.6 ps hold FF; after the swap ECO signoff-47 (SIGNOFF OPEN, 24 passed): setup SS, hold func FF (shift FF -21.8 ps), clock slew TT 113.8 ps, slew over on 89 pins; own clock targets: clk_core 502.2 ps insertion and 155.6 ps skew, clk_half 490.7 ps, crossing 139.7 ps at SS",-59.8,-1223,-21.8,0,0,19839,117556,11273
run-48,2026-12-27,f3165d9,"make signoff THREADS=8 from a fresh clone with the alignment's restart and behind mends: synthesis 188 s, global placement 715 s, tree 1,241 s; global route without overflow (41.12 %, 1,408,354 um) and its repair from -245.1 ps on 1,775 endpoints to -30.4 ps on 25 at SS on the calibrated wires (2,274 s, 126 hold buffers); stopped at the start of the detailed route to lay out the leaf balance instead",-30.4,-2646.8,,0,,,,
trial-49,2026-12-27,f3165d9+,"clk_core arrivals of run-47 by tap and level on its SS extraction (west half 40 to 100 ps late), the same on the global route's wires (41.2 ps late on average, 8.2 ps of spread), tree levels held to M5-M7 (8 ps later, not taken), and the leaf balance on run-48's tree: clk_core on the global route's wires 359.2 to 486.9 ps before, 430.9 to 495.5 ps after 253 buffers, worst setup before repair -200.9 to -165.0 ps",,,,0,,,,
run-49,2026-12-27,e5831e6,"make signoff THREADS=8 from a fresh clone with the leaf balance: synthesis, floorplan and placement as run-48, stopped in the tree stage to add the core root mux's move beside the root",,,,,,,,
run-50,2026-12-27,27db1b5,"make signoff THREADS=8 from a fresh clone with the leaf balance and the root mux beside the root: tree stage 1,068 s (4,009 + 968 + 5,939 hold buffers); the balance at the start of the global-route stage took clk_core from 339.2 to 464.4 ps to 404.4 to 467.2 ps at SS on the first route's wires (212 buffers), then the stage's repair_design stopped on EST-0104 (inconsistent parasitics state)",,,,,,,,
trial-50,2026-12-27,9a29b99,"the leaf balance as the tree stage's last session on run-50's tree, then the global-route stage by hand (4 threads): same balance figures, global route without overflow (41.06 %, 1,405,669 um), repair from -249.5 ps on 1,728 endpoints to -1.8 ps on 4 at SS (745 s), 112 hold buffers; clk_core 379.7 to 451.6 ps, clk_half 405.2 to 463.1 ps, clk_quarter 402.6 to 420.2 ps on its wires at SS without derates",-1.8,-4.3,,0,,,,112
run-51,2026-12-27,9a29b99,"make signoff THREADS=8 from a fresh clone with the balance as the tree stage's last session: tree stage 1,167 s (4,009 + 968 + 5,939 hold buffers, balance as run-50's); global route without overflow (41.06 %, 1,405,669 um), repair from -185.0 ps on 1,681 endpoints to -23.3 ps on 31 at SS (1,521 s, 127 hold buffers); detailed route to no violation in 8 passes (55,119 to 0, 4,773 s, peak 42.2 GB); finished in 14,083 s (records in runs/run-51.rst; its build folder was lost with the machine)",-23.3,-191.8,,0,,,,127
signoff-51,2026-12-27,9a29b99,"sign-off of run-51 after the swap ECO: SIGNOFF OPEN, 24 passed; open: slack (setup SS -67.2 ps on 78, hold func FF -10.3 ps, shift TT -8.6 ps, shift FF -20.2 ps, output hold shift FF -22.5 ps), clocks (TT slew 98.3 ps), electrical (slew on 98 pins at SS), rebuilt; own clock targets fail at SS and the floorplan check fails (west 70.7 %)",-67.2,,-22.5,0,0,,,
run-52,2026-12-28,0bbe828,"make signoff THREADS=8 in one clean clone (placement at 83b4843, the same inputs as run-51; the tree stage and later at 0bbe828): hold repair on placement wires, then the balance with macro taps from its second round (220 buffers, no macro chain), shift outputs held 30 ps further, scan-enable repair (270 buffers); global route without overflow (41.18 %, 1,407,999 um), repair from -239.7 ps on 1,737 endpoints to -15.1 ps on 14 at SS (1,635 s); detailed route to no violation in 8 passes (54,136 to 0, 5,842 s, peak 43.6 GB); sign-off before the ECO: setup SS -80.5 ps on 247, hold func FF -20.9 ps, shift FF -33.9 ps",-15.1,-57.4,,0,0,,,11051
signoff-52,2026-12-28,0bbe828,"sign-off of run-52 after the swap ECO (864 + 561 cells to RVT, 346 to SLVT, 6 slew drivers): SIGNOFF OPEN, 24 passed; open: slack (hold func FF -9.9 ps on 30, shift TT -10.7 ps, shift FF -22.7 ps on 61), clocks (TT slew 110.9 ps), electrical (slew on 28 pins at SS), rebuilt (views/ held run-43s); own clock targets fail (clk_core 438.0 ps and 82.2 ps, clk_half 427.8 ps at SS) and the floorplan check fails (west 70.4 %)",5.0,0,-22.7,0,0,19821.2,117484,
trial-52,2026-12-28,dd2a45b,"hold repair at FF in func on the global route's wires after the balance, on run-52's tree: 5,371 endpoints under 5 ps (-75.8 ps, TNS -24,963.6 ps); TNS to -831.8 ps in about 2,000 iterations, then unchanged over 400 more while buffers were added; stopped",,,-39.7,,,,,
trial-52m,2026-12-28,0bbe828,"the global-route stage of run-52 with SETUP_SLACK_MARGIN = 40 at 6 threads on a copy of its cts.odb: 2,437 endpoints under the margin, -33.0 ps after 1,750 iterations; stopped to keep memory for the detailed route",,,,,,,,
signoff-52b,2026-12-28,aa0c897,"sign-off of run-52's build again with views/ from run-52 and the new pending list (no --record): SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical; rebuilt and record pass",5.0,0,-22.7,0,0,19821.2,117484,
trial-53y,2026-12-28,6390622,"tree stage of run-53 with HOLD_MARGIN_SHIFT = 5: 223 shift buffers at FF against 5,955; balance target 475.0 ps against 436.3; the func session at FF after the balance found 4,561 endpoints (-109.5 ps) and stood at -70.3 ps after about 4,300 iterations; stopped",,,-70.3,,,,,
trial-53z,2026-12-28,6390622,"trial-53y with the 172 clock gates over 78 ps of slew made ICGx8DC before the balance: registers 346.6-527.2 ps before it, target 488.5 ps; stopped",,,,,,,,
run-53,2026-12-28,7d70d27,"global route after the hold repairs after the balance: no overflow; setup repair from -494.4 ps on 1,646 endpoints to -48.1 ps on 204",-48.1,-2059.4,,0,,,,13817
signoff-53,2026-12-28,7d70d27,"sign-off of run-53 after the swap ECO (--record): SIGNOFF FAIL, 24 passed; failed: rebuilt (views/ held run-52's models when read); open: slack, clocks, electrical",-87.3,-2948.0,1.3,0,0,20165.1,120887,13817
signoff-53b,2026-12-28,7d70d27,"signoff run --only rebuilt on run-53's build with its views in views/: 3 of 3 passed",,,,,,,,
