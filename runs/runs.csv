run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,slvt_pct,record
first_placement,detailed placement,-255.3,-1569289,not run,not routed,not routed,11199 cells after scan + 23876 macros,13.6,first_placement.rst
place_density_070,detailed placement,-254.7,-1603371,not run,not routed,not routed,,22.2,place_density.rst
place_density_067,detailed placement,-267.5,-1764224,not run,not routed,not routed,,22.0,place_density.rst
place_density_065,detailed placement,-273.3,-1749345,not run,not routed,not routed,,24.2,place_density.rst
place_density_063,detailed placement,-304.6,-2022874,not run,not routed,not routed,,22.4,place_density.rst
place_density_060,detailed placement,-308.0,-2071115,not run,not routed,not routed,,22.6,place_density.rst
rtl_timing_48,detailed placement,0.0,0.0,not run,not routed,not routed,93972 placed instances,13.2,fill_entries.rst
fill_entries_28,detailed placement,0.0,0.0,not run,not routed,not routed,65819 placed instances,13.7,fill_entries.rst
fill_entries_32,detailed placement,0.0,0.0,not run,not routed,not routed,71548 placed instances,13.4,fill_entries.rst
fill_entries_40,detailed placement,0.0,0.0,not run,not routed,not routed,82590 placed instances,14.3,fill_entries.rst
ci_3fcdade,detailed placement,-6.5,-78.9,not run,not routed,not routed,84978 placed instances,15.3,ci_3fcdade.rst
route_offgrid,detailed routing (did not start),-282.6,-1887782,10.0,0,no access to 4238 macro pins,,12.4,route.rst
route_trunk_low,final (filled),-341.1,-2114903,-15.6,0,8,,,route.rst
route_spacing,final (filled),-322.3,-2081634,10.1,0,8,,,cts.rst
route_tree_evened,final (filled),-308.6,-2076714,10.1,0,8,13018 cells + 24214 macros,12.7,route.rst
route_no_spacing_rule,final (filled),-334.3,-2120379,10.0,0,8,,,route.rst
route_reworked_rtl,detailed routing (stopped),-231.1,-45319,1.2,0,12,,8.3,route.rst
cts_d0ae7f0,clock tree,-14.7,-79.2,17.5 SS / 10.0 FF,not routed,not routed,macro row lifted onto M4 grid,see cts_d0ae7f0.rst,cts_d0ae7f0.rst
groute_d0ae7f0,global route,-232.9,-75516.2,18.1 SS / 10.1 FF,2 tracks on 2 gcell edges,not routed,5.0% of the die above detailed-route capacity,see cts_d0ae7f0.rst,cts_d0ae7f0.rst
ci_ad82b74,detailed placement,-7.3,-13.0,not run,not routed,not routed,85303 placed instances,13.9,ci_ad82b74.rst
groute_a,global route,-89.8,-4402.2,21.4 SS / 10.0 FF,3 tracks in round 7 then none,not routed,channel fences,,placement_fences.rst
groute_c,global route,-66.2,-3686.3,12.8 SS / -14.5 FF,none,not routed,key copies under own gates,14.2,placement_fences.rst
route_c,detailed routing (stopped),,,,none,916,macro stacks on every stripe,,route_final.rst
route_h,final (filled),-165.6,-62471.1,18.1 SS / -3.6 FF,none,0,macro stacks on every fourth stripe,,route_final.rst
signoff_h,whole sign-off,-145.0,,-42.7 (shift FF),none,drc pass,55432 die,,route_final.rst
final_72cf6bc,final (filled),-77.6,-21335.4,21.0 SS / 10.0 FF,none,0,85999 placed instances; 105124 after routing,14.1,route_final.rst
m,detailed routing (failed),,,,none,344,every rail stack kept; extraction refused,,route_final.rst
p,final (filled),-102.4,-29661.1,18.3 SS / 10.1 FF,none,0,flow of dfc5e08 (the CI layout); placed -221.9 ps,,ci_dfc5e08.rst
signoff_p,whole sign-off,-84.1,,-40.7 (shift SS),none,drc pass,55432 die; lvs and grid pass,,ci_dfc5e08.rst
y8,final (filled),-4.4,-25.1,13.4 SS / 9.9 FF,none,0,sweep region; placed -39.1 ps; 108031 cells after routing,15.9,route_y8.rst
signoff_y8,whole sign-off,-0.7,,8.2,none,drc pass,55432 die; lvs and grid pass,,route_y8.rst
z,final (filled),-3.0,-11.6,14.0 SS / 10.1 FF,none,0,y8 with the repair stage on the routed database,15.8,route_y8.rst
ck,detailed route,-17.3,-293.6,14.6 SS / 10.0 FF,not read,0,z placement with the tree built without fences; clk_core skew 57.6 ps SS,13.5,cts_skew.rst
g2,final (filled),-21.5,-1119.2,10.3 SS / 10.2 FF,none,12437,first form of the new grid; tree of run z; clk_core skew 108.4 ps SS,13.9,power_grid.rst
g3,global route (stopped),-92.3,-15425.9,18.7 SS / 9.7 FF,none,not routed,new grid with jogs as wide as the via pads; tree of run ck,,power_grid.rst
g4,global route (stopped),-101.0,-13281.4,-24.7 SS / -42.9 FF,none,not routed,as g3 with the tree of run z; -157.2 ps after the tree,,power_grid.rst
e1,global route (probe),-46.6,-6178.5,13.5 SS,none,not routed,g3 without rail-end stacks; 4 threads,,power_grid.rst
e2,global route (probe),-70.2,-6266.3,24.9 SS,none,not routed,g3 without the M5 jogs; 3 threads,,power_grid.rst
g5,detailed route,-28.6,-2447.1,14.7 SS / 10.1 FF,none,5926,narrow vias at the jogs; repair stage stopped on two ports without buffers,,power_grid.rst
g6,final (filled),-21.2,-977.0,20.9 SS / 10.0 FF,none,0,g5 with jogs of least area and port buffers kept; clk_core skew 94.1 ps SS; 103614 cells,13.0,power_grid.rst
h0,final (filled),-21.2,-977.0,20.9 SS / 10.0 FF,none,0,flow of aceca81 from an empty build folder on a new machine; equal to g6 figure for figure; clk_core skew 128.9 ps SS at global route,13.0,clock_layers.rst
e3,repair stage (probe),-17.7,-481.5,20.8 SS / 10.1 FF,none,0,h0's detailed route through the repair stage with the SLVT setup cells and the rings opened; 4 threads,,clock_layers.rst
h1,global route (stopped),-4.7,-21.0,18.2 SS / 10.1 FF,none,not routed,h0 with nets into clock gates counted as trunks; clk_core skew 59.0 ps SS at global route,,clock_layers.rst
t1,detailed route (probe),3.0,0.0,-5.5 SS / -12.1 FF,none,0,h1's global route routed without the trunks' double spacing and without repair; 5 trunk wires below M6; clk_core skew 58.9 ps SS; 4 threads,,clock_layers.rst
h2,final (filled),-11.6,-36.7,17.6 SS / 10.0 FF,none,0,trunk rule dropped before global routing; macro twins led by 20 ps; SLVT setup cells in the routed rounds; clk_core skew 67.5 ps SS / 46.7 FF; 17 trunk wires below M6 on 4 nets; 0 wiring faults,13.4,clock_layers.rst
e4,repair stage (probe),0.7,0.0,17.6 SS / 10.0 FF,none,0,h2's detailed route through the repair stage with every SLVT logic cell; 4 threads,13.4,clock_layers.rst
h3,final (filled),1.4,0.0,15.9 SS / 10.1 FF,none,0,trunk rule kept for global routing and taken off for detailed routing; every SLVT logic cell in the routed rounds; clk_core skew 67.0 ps SS / 42.2 FF; sign-off slack met (7.9 ps func SS); clocks check not finished,17.1,clock_layers.rst
p1,clock tree (probe),,,,,,tree builder bound 30 ps against 40; same tree; stopped; 4 threads,,clock_layers.rst
c1,repair stage (probe),,,,,,the router's own tree repair on h3's routed layout; no change kept; 4 threads,,clock_layers.rst
e5,repair stage (probe),1.4,0.0,21.1 SS / 10.1 FF,none,0,h3's detailed route with 20 early clock groups delayed in one pass; clk_core skew 65.6 ps SS; 4 threads,,clock_layers.rst
e6,repair stage (probe),1.4,0.0,21.1 SS / 10.1 FF,none,0,as e5 with a second pass (4 more groups) and repair; clk_core skew 55.0 ps SS / 37.8 FF; 4 threads,,clock_layers.rst
h4,final (filled),1.4,0.0,21.1 SS / 10.1 FF,none,0,h3's detailed route through the ECO stage with the early clock groups delayed; clk_core skew 55.0 ps SS / 37.8 FF; 17 trunk wires below M6 on 3 nets,17.1,clock_layers.rst
r,final (filled),1.4,0.0,21.1 SS / 10.1 FF,none,0,make flow of commit 78b9f8b in a clean clone and an empty build folder; final DEF equal to h4's,17.1,signoff_h4.rst
e7,final (filled),0.9,0.0,20.7 SS / 5.5 FF,none,0,h4's ECO stage with the trunk reroute after the repair; rule report clean; fill buffer hold at FF fell,17.1,trunk_steps.rst
e8,final (filled),1.4,0.0,21.1 SS / 10.1 FF,none,0,h4's ECO stage with the trunk reroute and a repair round behind it; rule report clean; clk_core skew 55.6 ps SS / 37.7 FF; sign-off slack run setup 8.4 ps hold 0.9 ps,17.1,trunk_steps.rst
h5,final (filled),0.8,0.0,26.0 SS / 20.0 FF,none,0,hold margin 20 ps from the clock tree on with e8's ECO stage; rule report clean; clk_core skew 55.9 ps SS / 40.3 FF; 107643 cells; sign-off slack run setup 8.8 ps hold 12.5 ps,14.4,hold_margin.rst
h6,final (filled),-12.5,-12.5,29.8 SS / 14.9 FF,none,0,h5's detailed route with an early-group lead of 27 ps; trunk reroute did not converge (46 step shapes); skew 56.3 ps SS,14.4,trunk_steps.rst
h7,final (filled),0.8,0.0,25.9 SS / 20.0 FF,none,0,h5's detailed route with the reroute clearance growing 1 um a pass; two passes; skew 55.7 ps SS / 40.4 FF,14.4,trunk_steps.rst
h8,final (filled),1.4,0.0,29.4 SS / 20.0 FF,none,0,h7 with an early-group lead of 29 ps; four passes; rule report clean; skew 54.6 ps SS / 40.0 FF,14.4,trunk_steps.rst
r11,final (filled),1.4,0.0,29.4 SS / 20.0 FF,none,0,make signoff of commit f7d99b7 in a clean clone; layout equals h8; SIGNOFF PASS with setup 6.1 ps and hold 12.7 ps; rule report clean; release 1.1,14.4,signoff_r11.rst
x1,hash ECO (stopped in repair),-2685.7,-152621.7,25.0 SS / 16.9 FF,none,not finished,"copied cells placed at their pins' mean, 20 ps hold margin; stopped",not measured,eco_hash/eco.rst
x2,hash ECO final (filled),0.3,0.0,42.6 SS / 14.9 FF,none,0,"first 1.2 fold; anchored cells, repair on global routes, 12 ps hold margin",not measured,eco_hash/eco.rst
e12,hash ECO final (filled),0.0,0.0,42.8 SS / 16.3 FF,none,0,"make eco at 5e0960d; 544 copied, 462 removed, 2604 hold buffers; [frozen] passes",14.4,eco_hash/eco.rst
x3,hash ECO final (filled),0.4,0.0,27.5 SS / 16.5 FF,none,0,"e12 with hold repair of missed ends only (2f746df), 4 threads; 6 hold buffers",14.8,eco_hash/eco.rst
e13,hash ECO final (filled),0.4,0.0,27.5 SS / 16.5 FF,none,0,"committed ECO (hold repair of missed ends only) in make ci at 749c57d, 8 threads; eco-checks pass; no whole sign-off yet",not measured,eco_hash/eco.rst
r12,hash ECO final (filled),0.4,0.0,27.5 SS / 16.5 FF,none,0,"make signoff --record of fea0599 in a clean clone; layout equals e13; sign-off setup 7.3 ps, hold 8.5 ps; FAIL on record only (stale pending row); wrote the l2tlb_eco rows",14.8,signoff_r13.rst
r13,hash ECO final (filled),0.4,0.0,27.5 SS / 16.5 FF,none,0,"make signoff of 02e4dee in a clean clone; layout equals r12; SIGNOFF PASS with [frozen] and record; project checks and collision pass; release 1.2",14.8,signoff_r13.rst
q0,recovery trial (4 hold rounds),5.1 (sign-off timer),0.0,7.7 FF (under the 9 ps margin),none,0,"development trial before review: HB masters counted as hold cells (slew and port buffers removed), 1 ps guard; 58,514 swaps, 8,396 removed; faults became review findings P1 to P5",5.9,recovery.rst
g1,recovery swaps (signoff --only slack),7.3,0.0,15.9 FF,none,not run,"signoff run --only slack on the swap layout of q1's swap rule before the name fix; 36 of 36 items pass",5.9,recovery.rst
g2,recovery swaps (signoff --only slack),7.0,0.0,15.9 FF,none,not run,"signoff run --only slack on q1's swap layout (58,818 swaps); 36 of 36 items pass",5.9,recovery.rst
q1,recovery final (make rec at f2f2c98),5.5 (OpenROAD timer),0.0,10.1 FF,none,0,"58,818 swaps, 7,372 hold cells removed in 2 rounds; gate FAIL: 53 setup endpoints within 20 ps at SS (1.2: 21, limit 42)",6.3,recovery.rst
q3,recovery final (make rec at 7cba8fc),5.1 (OpenROAD timer),0.0,10.3 FF / 21.2 SS,none,0,"51,242 swaps, 6,578 hold cells removed in 1 round, none put back; gate PASS, 35 endpoints within 20 ps; signoff electrical FAIL (185 scan enable pins over the slew limit), leakage 27.5% under 1.2",10.0,recovery.rst
q4,recovery final (make rec at 24d8b54),5.0 (sign-off),0.0,10.3 FF / 21.2 SS,none,0,"q3 with untimed cells kept and tiers to 27 ps; 50,545 swaps, 6,577 hold cells removed, none put back; gate PASS, 31 endpoints within 20 ps; signoff --only electrical,slack,frozen passes",9.9,recovery.rst
g4,recovery swaps (signoff --only slack electrical),7.3,0.0,15.9 FF,none,not run,"signoff run --only slack,electrical on q4's swap layout; 36 of 36 and 13 of 13 items pass",9.9,recovery.rst
r14,recovery final (make signoff at 24d8b54),5.0,0.0,10.3 FF / 21.2 SS,none,0,"make signoff --record in a clean clone with the lock beside it; 1.1, 1.2 and 1.3 DEFs equal r13, r13 and q4; SIGNOFF PASS with lock and [frozen] (record N/A: first rows); rec-checks and collision pass; power 132.63 mW, cell area 11,660.5 um2, leakage 27.2% under 1.2",9.9,signoff_r14.rst
t0,final (filled),-107.5,-12090.8,33.1 SS / 17.0 FF,none,0,"flow of release 1.1 on the RTL with the set hash folded in, no repairs; 8 threads; 72,190 synthesized cells; 400 endpoints under zero, worst at ports (lookup VPN to req_ready -109.3 ps on the final extraction)",12.4,release_1_4.rst
f1,final (filled),-39.8,-1297.3,31.0 SS / 20.0 FF,none,0,"t0 with the four repairs; 8 threads; 69,354 synthesized cells; global route -160.1 ps on the sweep's domain register to the install registers",11.9,release_1_4.rst
f2a,global route (failed),,,,overflow (GRT-0116),not routed,"f1 with the sweep's busy flags registered and repair at an area per period of 20; 7 threads; tree stage -208.7 ps",,release_1_4.rst
f2b,final (filled),7.3,0.0,30.5 SS / 20.0 FF,none,0,"f2a with cone rebuilding in timing-driven placement; 7 threads; 70,024 synthesized cells; tree stage -5.6 ps, global route -1.6 ps, detailed route 7.0 ps",15.1,release_1_4.rst
f2c,clock tree (stopped),,,,,not routed,"f2b's settings at 8 threads; stopped to free the cores once f2b met",,release_1_4.rst
q5,recovery final (make rec on f2b),7.9 (OpenROAD timer),0.0,10.5 FF / 21.2 SS,none,0,"53,399 swaps, 5,608 hold cells removed and 1 put back (11,892 to 6,284); gate PASS, 4 setup endpoints within 20 ps at SS (start 4)",5.8,release_1_4.rst
g5,recovery final (signoff --only slack electrical),7.9,0.0,10.5 FF,none,not run,"signoff run --only slack,electrical on q5's layout, 4 jobs; 36 of 36 and 13 of 13 items pass",5.8,release_1_4.rst
r15,recovery final (make signoff at 8a5d0c8),7.9 (g5),0.0,10.5 FF / 21.2 SS,none,0,"make signoff --record in a clean clone with the lock beside it, 7 threads; flow and recovery DEFs equal f2b and q5; 23 sign-off checks passed, 3 not applicable; the clocks and sdc audits had not ended after 90 minutes and the landing ended the run: no verdict",5.8,signoff_r15.rst
out1,ECO stage (stopped),0.6 (detailed route),0.0,,none,0,"f2b's settings with the die held at the frozen 470.88 x 117.72 um; 7 threads; placement repair -190.3 ps, tree -52.2 ps, global route -24.7 ps; the ECO stage stopped on ptw_rsp_ppn[23], whose port buffer a rebuilt cone had taken in",,outline.rst
out2,recovery final (make rec-gate),7.65 (OpenROAD timer),0.0,10.40 FF / 16.47 SS,none,0,"out1 with port buffers kept in every stage; flow final 1.4 ps, hold 23.6 SS / 20.1 FF; hold cells 13,370 to 7,032; gate PASS, 32 endpoints within 20 ps (start 32); not landed",11.5,outline.rst
g6,recovery final (signoff --only slack electrical power),7.6,0.0,10.4 FF,none,not run,"signoff run --only slack,electrical,power on out2's layout, 4 jobs; 36 of 36, 13 of 13 and 4 of 4 items pass; power 132.71 mW, standard-cell leakage 1.495 mW",11.5,outline.rst
r16,recovery final (make signoff at 4757407),7.9,0.0,10.5 FF / 21.2 SS,none,0,"make signoff --record in a clean clone with the lock beside it, 7 threads, 8 sign-off jobs; flow and recovery DEFs equal f2b and q5; SIGNOFF FAIL: 24 checks passed, clocks, sdc, constrained and exceptions stopped by the 120-minute time-out of their audits; every project check and the collision figures pass; power 132.12 mW, cell area 11,516.1 um2; 219 min",5.8,signoff_r16.rst
r16a,recovery final (signoff --only clocks sdc constrained exceptions),,,,none,not run,"r16's layout with patience 5, 4 jobs, alone on the machine; ended before the landing in the audits' first pass (func 509 of 575 ports, shift 533 of 594 after 79 minutes); no verdict",5.8,signoff_r16.rst
r17,recovery final (make signoff at 3a8d519),7.6,0.0,10.4 FF / 16.5 SS,none,0,"make signoff --record in a clean clone with the lock beside it, 7 threads, 8 sign-off jobs, frozen outline and port buffers kept; flow and recovery DEFs equal out2; SIGNOFF FAIL: 27 checks passed, clocks failed on one register clock pin's slew at TT (92.4 ps against 60 ps, u_response.g_port[0].l3_lookup[54]); audits 2 h 37 min and 2 h 54 min; every project check and the collision figures pass; power 132.71 mW, cell area 11,572 um2",11.5,signoff_r17.rst
d13,release 1.3 recovered (signoff --only clocks sdc constrained exceptions),,,,none,not run,"scratch rebuild of release 1.3 at 87cbd7a (recovered DEF equal to r14) beside run r17; audit with the current sign-off command, 2 jobs; func first pass over 575 ports in 61 minutes against about 98 for release 1.4 in r17; ended after that pass, before its verdict",9.9,signoff_r17.rst
r18,recovery final with the clock pin step (make signoff at 87b473b fast-forwarded to e98d250),7.6,0.0,10.4 FF / 16.5 SS,none,0,"make signoff --record in a clean clone with the lock beside it, 7 threads, 8 sign-off jobs; flow and hold round DEFs equal r17; the clock pin step moved u_response.g_port[0].l3_lookup[54] beside its leaf buffer; SIGNOFF PASS: 28 checks passed, worst register clock slew 44.4 ps at TT; every project check and the collision figures pass; make rec-correlation 0.00 ps at every endpoint; power 132.706 mW, cell area 11,571.7 um2; 244 min",11.5,signoff_r18.rst
