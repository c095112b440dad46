run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_synth_n12,clb_tile,0f4fc38,synthesis,,,,,,3100.3,25596,N = 12; 3704 flops; 73 clock gates; SLVT 26.7%
tile_synth_n14,clb_tile,0f4fc38,synthesis,,,,,,3900,33388,N = 14 trial; 4296 flops; 85 clock gates
tile_floorplan,clb_tile,c7673ba,floorplan,,,,,,3251,,square 85.32 um; 24 slot regions; 15 M6 bands; area with scan flops and taps
tile_place_1,clb_tile,c7673ba,placement,-510.4,-152786,-0.5,,,3459.5,25609,scan_en free; worst byp_en to rt_w_out
tile_place_2,clb_tile,c7673ba,placement,-738.2,-72793,-0.4,,,3414.9,25500,scan_en held at 0; carry_out by 70%
tile_place_3,clb_tile,c7673ba,placement,-524.0,-67843,-0.3,0,,3497.8,26216,carry_out by 80%; slew margin 40; fixed path +194.8; trial global route clean
tile_place_4,clb_tile,c7673ba,placement,1.8,0,-0.4,0,,3480.8,26075,byp_en registered per module; about 3300 loop arcs cut by the timer
top_synth_hier,clb_fabric,c7673ba,synthesis,,,,,,8483.9,81607,hierarchical trial; rejected
top_synth,clb_fabric,c7673ba,synthesis,,,,,,4961.3,34831,flat; 9002 flops; 65 clock gates; SLVT 8.5%; tiles as black boxes
top_place_1,clb_fabric,c7673ba,placement,-260.9,-2768,-255.4,,,6010.6,38853,provisional tile views; top-own worst +156.3; misses only at tile byp_en
tile_place_5,clb_tile,017252c,floorplan,,,,,,,,latch breakpoints; the timer's arrival search did not end in the floorplan stage (stopped after 30 min)
tile_place_6,clb_tile,017252c+,placement,1.8,0,-0.4,,,3480.8,26075,buffer breakpoints again; same figures as run 4; flow 7 min at 8 threads; 22 carry outs untimed by loop cuts
top_place_2,clb_fabric,396f945,placement,-102.5,-3408,-253.5,,,6049.2,39401,tile views from tile run 6; misses only at tile inputs through the view's 351 ps unbuffered clock net
tile_route_1,clb_tile,47a7c2c+,clock tree,,,,,,,,legalisation failed (DPL-0036): clock buffers inside the slot regions
tile_route_2,clb_tile,47a7c2c+,clock tree,0,0,14.8,,,3769,,3532 hold buffers at a 15 ps margin
tile_route_3,clb_tile,47a7c2c+,global route,9.2,0,8.0,0,,3927.1,30309,scan_en left unbuffered from placement (40 ns slew); detailed route stopped
tile_route_4,clb_tile,c6a242f,clock tree,-52.5,,,,,,,test_mode left free: false paths to carry_out; stopped
tile_route_5,clb_tile,c6a242f,global route,8.8,0,7.7,0,,4023.4,30897,2358 hold buffers at an 8 ps margin
tile_route_5,clb_tile,c6a242f,detailed route,15.2,0,2.6,0,0,4023.4,30897,21 iterations; GDS written; utilisation 58.2%
top_route_3,clb_fabric,c6a242f,clock tree,-354.6,,-227.1,,,,,provisional tile views from the tile's global route; hold repair stopped at RSZ-0060; 200 to 260 ps spread among top registers
top_route_4,clb_fabric,bcb301f,clock tree,-150.6,-504.6,-132.2,,,,,6045 hold buffers with HB cells; tx output clock gate enable misses by 150 ps (called for f7f5c88)
top_route_6,clb_fabric,f7f5c88,placement,,,,,,,,DPL-0033: switch register on an edge tap
top_route_8,clb_fabric,1e0dade,clock tree,-117.6,-6293,-123.3,,,,,15511 hold buffers; global route overflowed over the tiles; stopped
top_route_9,clb_fabric,1e0dade+,clock tree,-72.4,-5256,-253.2,,,,,setup repair alone; global route overflowed over the tiles; stopped
top_route_10,clb_fabric,4a9fe35,global route,,,,>20000 cells,,,,overflow kept; router repeated extra iterations for over 20 minutes; stopped before detailed route
top_place_3,clb_fabric,1e0dade,placement,-68.5,,0.8,,,,39465,routed tile views; worst tx_ready to the tx output register's 256 D inputs (load enable within the cycle)
top_place_4,clb_fabric,1618781,placement,-25.4,-472,2.7,,,6019.2,39090,channels 9.72 um; tx pins packed around tx_ready; tile M6 bands as top obstructions; first global route pass 26000 overflow (was 260000)
top_place_5,clb_fabric,1618781+,placement,-82.7,-5639,2.7,,,6082.5,39622,switch logic held in the central channel and east strip; first global route pass 82000 overflow; dropped
top_route_11,clb_fabric,1618781,clock tree,-30.6,-106,-332.0,,,,40058,setup repair alone; registers spread 641 to 1003 ps (gated) and 726 to 980 ps (ungated) at SS
top_flat_4,fabric,883c06a,placement (flat),77.5,,-0.9,,,,,flat timing of top_place_4 and the placed tile with ideal clocks: SS setup +77.5 ps; hold +4.5 ps SS and -0.9 ps FF (func)
top_route_12,clb_fabric,883c06a~,global route,,,,3843,,,,clock nets on the default rule; incremental route after repair ran over 30 minutes; stopped
top_route_13,clb_fabric,883c06a~,global route,,,,3843,,,,no incremental repair; incremental route after power recovery stopped on the overflow (GRT-0116)
top_route_14,clb_fabric,883c06a~,global route,,,,3843,,,,antenna repair without a diode cell left no routes for the estimate (EST-0005)
top_route_15,clb_fabric,883c06a,global route,-230.8,-2233,,3843,,,,global route done (2490 of the overflow on M6); estimate with its routes; detailed route stopped in its second pass (12 to 14 minutes a pass at ten threads)
top_route_16,clb_fabric,883c06a+,detailed route,,,,,491,,,five detailed route passes at twelve threads in 44 minutes: 41932 9080 6745 1171 580 491 violations
top_scratch_1,clb_fabric,d012114,clock tree,,,,,,,,replaced machine; top placed with the placed tile's views; tree balanced to those views added a string of delay buffers (1.9 ns latency); used only for the gate-level and scan order trials
top_scratch_2,clb_fabric,816719c,clock tree,-72.0,-5595,-330.4,,,,,same top with the views of the tile after its tree; scan order by arrival: hops more than 20 ps into a later clock 2179 to 7; delay cells before early clock gates tried (hold -352 to -289 ps at 4071 to 3254 endpoints; setup -72 to -123 ps) and dropped
top_place_6,clb_fabric,34189f6,placement,-76.5,-8025,2.1,,,6009.4,38989,clean rebuild; tile views after the tile's tree (the routed tile was not ready); worst on tx_ready to tx_data
top_route_17,clb_fabric,34189f6,clock tree,-221.6,-14476,-96.3,,,,,tile clock pins on own buffers; scan order by arrival (hops more than 20 ps into a later clock 2069 to 3; worst step 288 to 32 ps); hold repair on: 3568 endpoints before; 433 hold buffers; setup worst on tile frm_rdata into read_data through HB4 hold cells with slews to 345 ps
top_route_17g,clb_fabric,34189f6,global route,,,,14018,,,,33 minutes at eight threads; 7989 of the overflow on M6 (run 15 had 3843 in all)
top_route_17d,clb_fabric,34189f6,detailed route,,,,,,,,stopped in its first pass: 30% after 16 minutes at eight threads (16972 violations so far); about four times run 16's pace on the larger overflow
top_ir_17,clb_fabric,34189f6,global route (grid),,,,,,,,make top-ir on 5_1_grt.odb (default activity; tile power 7.41 mW and own drop 0.254% from clb_tile_2): top grid VSS 0.741% and VDD 0.627% at peak with the halved halo (11.3% on VSS on the routed top of run 16); worst u_tile_4 0.995% at peak and 1.244% at 1.25 times peak
tile_place_7,clb_tile,d012114,placement,7.5,0,-0.4,,,3537.5,26224,clean rebuild on the replaced machine; 3728 scan flops; SLVT 22.0%
tile_route_6,clb_tile,d012114,detailed route,-33.5,-123,,0,0,4028,,clean rebuild: 28 detailed route passes in 4 h 25 min at eight threads (16494 4937 4601 1181 745 612 471 348 265 220 140 98 89 87 75 45 33 33 27 12 12 1 1 1 1 1 1 0 violations); GDS written; utilisation 58%; setup from the flow's final report
clb_tile_4,clb_tile,d012114,sign-off,-31.9,,0.8,,0,3996.2,,signoff run in full on the rebuilt tile: SIGNOFF FAIL; failed gatesim (power-up loop from one random start) and slack (7 routing outputs) and electrical (25 slew pins); open equiv (tool row tried again) and constrained; power 7.37 mW
top_place_7,clb_fabric,3a628ac~,placement,-75.5,-8038,2.8,,,6020.7,39124,placement again with the routed rebuilt tile's views at six threads: -75.5 ps on tx_ready to tx_data; top_place_4's -25.4 ps on the same path is not reproduced on the replaced machine
top_route_18,clb_fabric,08958aa,clock tree,-21.5,-679,-295.0,,,,,top_place_7's placement; setup repair alone; the flow's post-tree report read 0.0 ps with its reference register 88 ps after the slow corner's mean; -21.5 ps on tx_ready with the constraints read after the estimate (scratch session); 1879 hold endpoints
top_route_18g,clb_fabric,08958aa,global route,,,,12291,,,,30 minutes at eight threads; 7577 of it on M6 and 6386 in routing cells of no capacity at the tiles' edges; the top's M6 grid pairs crossed every tile (found after this run)
top_route_18d,clb_fabric,08958aa,detailed route,,,,,,,,stopped 70% into its first pass (38957 violations so far; 12 threads) once the grid's M6 pairs over the tiles were found
top_route_19,clb_fabric,08958aa+,clock tree,-8.7,-18,-163.7,,,,,hold repair on with the reference register read from ideal clocks: 3252 hold endpoints; 98 hold buffers; stopped in global route
top_route_20,clb_fabric,08958aa+,clock tree,-8.7,-18,-163.7,,,,,constraints read after the estimate but still once: same reference register and figures as run 19; stopped
top_scratch_3,clb_fabric,08958aa+,clock tree,4.6,0,-60.4,,,,,scratch sessions on run 18's tree: tree options (macro clusters of 2 within 40 um; balance levels: no change); hold repair alone 802 buffers (hold -60.4 ps; setup -69.7 ps); tx output registers three buffers later (setup +8.3 ps; hold -35.7 ps after repair with 160 buffers); constraints read twice: setup -21.5 ps and with setup and hold repair (298 buffers) +4.6 ps and hold -60.4 ps on the tx entries
tile_eco_1,clb_tile,f527135~,ECO,-33.5,-123,-1.5,,,,,tile-eco on tile_route_6: 14 cells resized (setup +5.2 ps at extracted parasitics); 2 hold buffers; test_mode buffered (3 buffers); 375 nets to route again; detailed routing reached 444036 violations 30% into its first pass (with all guides and again with only the 377 touched nets' guides); stopped
top_place_8,clb_fabric,f527135,placement,-84.3,-7340,2.8,,,6015.2,39056,floorplan and placement again with the grid's M6 pairs kept off the tiles; worst on tx_ready to tx_data (ideal clocks)
top_route_22,clb_fabric,f527135,clock tree,-138.0,-6751,-137.2,,,,,constraints read twice; hold repair on: 4080 hold endpoints; 1050 hold buffers; setup worst on tile 6's rt_w_out into u_switch_5.switched (tile 6's clock pin at 611 ps against 365 to 506 ps for the others at SS)
tile_eco_2,clb_tile,1466ee4,ECO,-33.5,-123,-1.5,,,,,tile-eco with the router's wires kept through extraction: same repair as tile_eco_1; detailed routing 2002 violations after its first pass (about 40 minutes at six threads) and 1734 half way through its second; stopped to give the cores to the top's detailed route
top_route_22g,clb_fabric,f527135,global route,,,,10755,,,,27 minutes at six threads; 5551 of it on M6; 4185 in routing cells of no capacity at the tiles' edge pins and most of the rest upright in the west strip
top_ir_22,clb_fabric,f527135,global route (grid),,,,,,,,make top-ir on 5_1_grt.odb (default activity; tile 7.41 mW and 0.254%): top grid VSS 0.777% and VDD 0.657% at peak; worst u_tile_4 1.031% at peak and 1.289% at 1.25 times peak; on 6_final.odb 0.786% and u_tile_4 1.300%
top_route_22d,clb_fabric,f527135,detailed route,-314.6,-19612,-130.6,,2016,,49276,six passes at twelve threads in 2 h 9 min (55615 15291 11297 3275 2335 2016 violations); final report setup -314.6 ps on tile 6's rt_w_out into u_switch_5.switched; GDS with all eight tiles
clb_fabric_2,clb_fabric,1cea691~,sign-off,-314.6,,-134.6,,2144,7469.8,49276,signoff run in full on top run 22: SIGNOFF FAIL; failed gatesim and ir only on stale pending rows (both pass) and levels (the tile's clb_tile_4); open routing (2144) drc (7 rules) lvs (63 shorts) slack clocks electrical macros; rtl and equiv not run ([[inserted]] named tile pins); mutants coverage crossings power pass; power 87.9 mW
clb_fabric_equiv,clb_fabric,1cea691~,sign-off (equiv and rtl),,,,,,,,signoff run --only equiv and rtl on top run 22 with the tiles' scan_in pins held low for the comparison: both pass (6 of 7 and 7 of 8 items; the failing item in each is the stale pending row); 166 of 28807 compare points rest on 20000 random cycles
top_flat_22,fabric,5569c87,detailed route (flat),18.5,,-259.5,,,,,make flat-timing-final (func): boundary paths setup +18.5 ps and hold -259.5 ps at SS and +390.4 ps and -165.4 ps at FF; arrival spread 276.8 ps at SS (152.3 ps among top boundary registers); shift run on its own: hold -81.8 ps at SS and -62.6 ps at FF; setup +414.9 ps
handoff_22,fabric,7119c6b,hand-off,,,,,,,,make views from tile_route_6 and top run 22: tile GDS LEF Liberty (three corners) netlist SPEF SDC and grid; top GDS netlist SPEF SDC sources and grid (M5 to M9 straps and vias listed)
tile_eco_3,clb_tile,cd96d46,ECO,-33.5,-123,-1.5,,853,,,ECO_ROUTE_ITER=20 make tile-eco at six threads: same repair as tile_eco_2; detailed routing 1954 934 853 violations after passes 0 to 2 (about 20 minutes a pass); stopped in pass 3
top_place_9a,clb_fabric,cd96d46,placement,-200.7,-24375,2.8,,,6126.6,40067,scratch: tx output registers and the last three levels in front of their D pins moved beside the tx pins after global placement; the read pointer's selects stayed with the entries and the load enable's buffer tree still reached from 47 to 361 um; not kept
top_place_9,clb_fabric,cd96d46,placement,-49.2,-76,2.8,,,6183.0,40767,make top-floorplan top-place (TOP_WORK=build/top23): tx output valid count and read-pointer registers and all 3222 cells in front of the output registers moved into a 12.96 x 58.59 um box of the west strip over the tx pins (tx_region.tcl); test_mode buffered by the resize step's design repair (1972 buffers in 1004 nets against 261 in 43 for top_place_8); worst tx_ready into the count register (ideal clocks)
clb_tile_5,clb_tile,cd96d46,sign-off,,,,,,,,signoff run on the first swap ECO database: routing and lvs found 39 nets open (the swapped cells' nets had lost their wires with an incremental global route open); stopped; not a result
tile_eco_4,clb_tile,cd96d46,ECO,6.8,0,-1.5,,,,,make tile-eco-swap on tile_route_6: 17 cells LVT to SLVT chosen by repair_timing -sequence vt_swap and made by eco_swap_apply.tcl on 5_route.odb with every wire kept; setup -33.5 to +6.8 ps with extracted parasitics (flow's estimate); final report setup +6.76 ps hold -1.55 ps; slew misses on test_mode (25) left
top_route_23,clb_fabric,cd96d46,clock tree,-124.7,-646,-93.4,,,,,top_place_9 through the tree with tile_clocks.tcl: tile pins within -3.4 to +12.4 ps of their aim in the hook (13 cells added) but 419 to 522 ps against an aim of 445 ps when read again afterwards; registers p5 to p95 578 to 835 ps at SS; 4085 hold endpoints before repair (-427.6 ps); worst setup u_switch_5.switched[70] and hold on scan inputs (scratch session on 4_cts.odb); a first attempt with sink clusters of 10 within 20 um stopped on EST-0104 in the hook and gave the frames' gated nets no leaf buffers
top_route_23g,clb_fabric,cd96d46,global route,,,,295351,,,,global route of top_route_23: 295351 overflow (M3 82399 M7 70516 M5 62723 M6 50838) against 10755 for top run 22; the 1536 entry nets run into the tx box; stopped before detailed routing
clb_tile_6,clb_tile,cd96d46,sign-off,8.4,,0.8,,,3996.2,,signoff run in full on tile_eco_4 (swaps on tile_route_6): SIGNOFF FAIL; 22 checks pass (routing lvs drc gatesim mutants ir power clocks among them); slack failed only on its stale pending row; open equiv (tool row) electrical (test_mode slew 25 pins) constrained (loop cuts); power 7.38 mW
clb_tile_6_slack,clb_tile,cd96d46,sign-off (slack),8.4,,0.8,,,,,signoff run --only slack on tile_eco_4 with the stale row removed: 30 of 30 items pass (setup +8.4 ps at SS and hold +0.8 ps)
function_top_read_data,clb_fabric,29cf8e0,function,,,,,,,,make function-top with the tx entry kept as its own net (read_data): lock design bench (15 of 15) and mutants (2 of 2) pass; bench runs 44 s in all (over the 40 s aim); the survivors are those listed in doc/verification.rst
top_place_10,clb_fabric,6137e87,placement,14.1,0,2.6,,,6059.1,39628,make top-floorplan top-place (TOP_WORK=build/top24) with read_data kept in the RTL: members recorded at the floorplan (264 registers 664 cells); 28 placer buffers between members removed; 583 cells moved into the 12.96 x 56.16 um box; the load enable's 516 loads given a two-level tree of 47 buffers before design repair (tx_tree.tcl); worst u_tile_3/rt_w_out[40] into u_sinks.switched[40] (ideal clocks); earlier attempts stopped (0 of 256 read_data nets found after placement) -579.9 ps (placer buffers left) and -269.9 ps (design repair's chain of 15 buffers)
top_flat_10,fabric,6137e87,placement (flat),7.5,,-1.1,,,,,make top-flat-timing on top_place_10 and the placed tile (ideal clocks): func setup +7.5 ps and hold +5.7 ps at SS, setup +483.4 ps and hold -1.1 ps at FF; shift setup +499.5 ps at SS and hold -0.8 ps at FF; 1203 top and 4216 tile boundary registers (3448 in shift); the script fails, as it must while hold is open
top_route_24h,clb_fabric,6137e87,clock tree,-133.6,-1536,5.0,,,,,top_place_10 through the tree: tile pins within -5.2 to +5.5 ps of the aim after four rounds (15 cells); setup repair left -133.6 ps (u_tile_7/rt_e_in[41]); hold repair met hold at +5.0 ps with 8722 buffers for 4499 endpoints; the stage then stopped on DPL-0033 (padding check of u_switch_0.switched[1]) in the hook's placement check
top_route_24,clb_fabric,b8e7100,clock tree,-164.1,-2753,-325.8,,,,,top_place_10 through the tree with hold repair off (TOP_REPAIR_HOLD=0) and the 768 fixed switch registers do-not-touch: the stage completes; setup -164.1 ps on u_tile_7/rt_e_in[41]; hold -325.8 ps unrepaired; tile pins within -5.2 to +5.5 ps of the aim in the hook
top_route_24g,clb_fabric,b8e7100,global route,,,,70307,,,,global route of top_route_24: 70307 overflow (M7 27115 M3 14875 M6 12858 M5 12707) against 295351 for top route 23 and 10755 for top run 22; detailed routing not started
loops_ring_2,ring,b3e976d,sign-off (early),,,,,,,12,signoff run --early on tests/cases/timer_loop_ring: SIGNOFF FAIL on constrained alone; loops/func lists u3/B to u3/Y although the only breakpoint arc is disabled; sdc and exceptions pass
loop_timing_8,clb_tile,b3e976d,check (loops),-123.4,,0.8,,,,,make check-loops on the routed tile of clb_tile_6 (tile_route_6 with the swap ECO) with every breakpoint opened: LOOPS FAIL; 1048 arcs cut as loops by sta; func SS: 57 cut arcs miss setup (worst -123.4 ps from bypass_enable to carry_out[1]); fixed path -25.8 ps at carry_out[0]; hold met (whole tile +0.8 ps at FF); no loop cut left in the opened copy; runs loop_timing_1 to 7 were earlier script versions
loop_timing_9,clb_tile,b3e976d,check (loops; bad input),,,,,,,,one bypass breakpoint renamed in a copy so it stays unopened (func SS only): LOOPS FAIL with 15 loop cuts left in the opened copy
loop_timing_10,clb_tile,b3e976d,check (loops; bad input),,,,,,,,SPEF that does not exist: LOOPS FAIL missing input
loop_hops_4,clb_tile,b3e976d,hop table,,,,,,,,make loop-hops on the routed tile of clb_tile_6: 5782 breakpoint pairs; worst hop at SS bypass to bypass 1005.5 ps and carry to carry 193.8 ps; least at FF 69.5 ps; one bypass between module registers 1726.8 to 2161.6 ps (none fits 1176); one carry breakpoint 1143.0 to 1420.2 ps (3 of 22 fit); loop_hops_1 stopped on a misread end line and loop_hops_2 gave the same figures after the fix
loop_hops_3,clb_tile,b3e976d,hop table (bad input),,,,,,,,SPEF that does not exist: HOPS FAIL missing input
size_top,clb_fabric,b3e976d,sign-off (size),,,,,,,35364,signoff run --only size on build/top (top run 22's netlist): size passes with 33248 cells buffers and ties aside (at most 42000; cells = 28000); 9002 registers
size_tile,clb_tile,b3e976d,sign-off (size),,,,,,,25597,signoff run --only size on the synthesised netlist of tile_route_7 (in progress): size passes with 24320 cells buffers and ties aside (at most 75000; cells = 50000); 3728 registers
top_split_10,clb_fabric,6137e87,synthesis (unit split),,,,,,,35879,gates of top_place_10's netlist assigned to the units whose registers they feed: switching 15687 (tile switches 11787; sinks 3900); top frames 7649; stream tx 6214; stream rx 2006; 2044 gates shared
abstract_fix_1,clb_tile,b3e976d,abstract,,,,,,,,abstract.tcl on tile_route_6's 6_final.odb: 192 M4 and 170 M5 pin windows (pin plus 0.12 um on the inner sides); 763 routed shapes near the edges checked and none of another net; with windows 1.5 um wider the check stops on 2081 shapes
top_route_fix_p1,clb_fabric,b3e976d,global route,,,,0,,,,probe: the 2588 tile-pin nets alone on top_route_24's tree with the router's copy and band obstructions: no overflow; band cells show 4 or 5 of 9 M6 tracks blocked with no wire
top_route_fix_p2,clb_fabric,b3e976d,global route,,,,0,,,,probe: the same nets with the windowed abstract read as a cell while routing: no overflow; band cells fully open
top_route_fix_p3,clb_fabric,b3e976d,global route,,,,0,,,,probe: the same nets with the tiles read as blocks: M7 resource 1010530 of 1969432
top_route_fix_pdn,clb_fabric,b3e976d,floorplan,,,,,,,,grid stage on top_place_10's tapcell database with the abstract: 1856 V6 onto the tiles' M6 pins; no M6 strap over a tile; no top obstruction left; same grid as top run 24
top_route_fix_1,clb_fabric,b3e976d,global route,-391.9,-5361.6,-388.7,53772,,,,top_route_24's tree read again with the windowed abstract; tiles read as cells while routing; M6 reduced 0.25: M7 23185 M3 12618 M5 12072 M6 4108; worst setup on the detoured _13127_ (443 um of guides against 188)
top_route_fix_2,clb_fabric,b3e976d,global route,-807.2,-15326.2,-336.1,34222,,,,as top_route_fix_1 with M6 unreduced (the flow's setting): M7 16324 M5 8231 M3 7809 M6 1284; tile edges 591 plus 2558 on the strip side; bands 148; worst setup on net9595 (frm_wdata[36]) with 1357 um of guides against 297
function_top_latency,clb_fabric,4a8fcf7,function,,,,,,,,signoff run --only lock design bench mutants with the read latency monitor in the bench behind FRAME_READ_PROBE: all four pass; bench 15 of 15 in 48.5 s at a load of 11 to 13; mutants 26 of 30 and 15 of 20 in control logic (the same nine survivors)
tb_latency_probe,clb_fabric,4a8fcf7,function (probe build),,,,,,,,make bench-top-probe: frame read latency 4 cycles at most and at least on every read of all 11 runs (limit 5); seen failing with +read_latency_limit=3 and on two RTL copies with a late result (6 cycles) and a missing scrub result
top_clock_1,clb_fabric,6d1f73c~,clock tree,,,,,,,,scratch on top_place_10: fab_clk trunk to eight end nodes and the tree builder on each region's registers and gates and each gated net: tile pins 331 to 344 ps; registers 484 to 936 ps at SS (5th to 95th percentile); a region 60 to 220 ps wide; not kept
top_clock_2,clb_fabric,6d1f73c~,clock tree,,,,,,,,scratch: the flow's own leaves (16 within 24 um) and branches; one x1 gate per gated net: registers 385 to 871 ps; a gate took 114 ps and its root wire 92 ps; not kept
top_clock_3,clb_fabric,6d1f73c~,clock tree,,,,,,,,scratch: gates at x4 and repeaters every 45 um: registers 396 to 810 ps; tile pins 341 to 352 ps; not kept
top_clock_4,clb_fabric,6d1f73c~,clock tree,,,,,,,,scratch: a gate copy per group of gated leaves (271 copies of 64 gates) and tile drivers on the level nets: registers 410 to 624 ps before the balance; tile pins 317.4 to 319.0 ps
top_route_25,clb_fabric,91e8469~,clock tree,5.0,0,-54.8,,,,,top_place_10 through the designed trunk with the balance (2636 delay cells) and setup repair only: fab_clk registers 609.3 to 643.3 ps at SS; tile pins 405.5 to 407.2 ps (aim less 215 ps); hold unrepaired
top_route_25g,clb_fabric,91e8469~,global route,,,,18803,,,,top_route_25 read again with the windowed abstract (DEF round trip) and global-routed with the tiles read as cells: M7 7607 M3 5410 M5 4817 M6 723; west strip 9173; M7 over the tiles 5830; strip-side tile edges 1729
top_route_26,clb_fabric,91e8469,clock tree,5.8,0,0.5,,,,,top_place_10 through the designed trunk; balance with shared delay at branches and gate copies (1313 delay cells; every leaf within 37 ps before the aim); hold repair after setup repair with the fixed switch registers released: 2013 hold endpoints; 1927 hold buffers (894 scan hops; 557 logic; 387 rx port registers; 47 switch registers; 12 tile outputs); clock slew at most 41.8 ps at SS; 2840 clock cells 407 um2
tile_route_7,clb_tile,6d1f73c,global route,2.9,,,0,,3885,,make tile-synth to tile-back at eight threads with the HB cells freed; test_mode buffered at placement; M6 guard tracks: placement 50% and 3454 um2; about 1625 hold buffers at an 8 ps margin (one endpoint left at -12.9 ps); global route without overflow at 56%; detailed route under way (17787 5696 4890 violations after passes 0 to 2)
top_place_27,clb_fabric,565b82e,placement,25.2,0,3.3,,,6006.5,39050,make top-floorplan top-place (TOP_WORK=build/top27) with the 30.24 um west strip and the windowed abstract of tile_route_6: tx box 28.08 x 56.16 um at (1.08 172.26); ideal clocks
top_route_27,clb_fabric,565b82e,global route,-101.4,-693.0,-92.7,43,,,,make top-cts top-grt on top_place_27: trunk with 228 gate copies and 1024 delay cells; 1723 hold buffers for 1794 endpoints; setup and hold met after the tree (placement parasitics); global route 43 overflow (west strip 22; M7 15 M4 9 M5 8 M6 8 M3 3); timing from global-route parasitics: tile pins 371 to 418 ps and registers 566 to 645 ps (the north node's net took 246 um of guides for 95 um)
top_route_27r,clb_fabric,565b82e,global route,7.0,0,4.0,53,,,,top_route_27's tree global-routed again with the stage's repair on global-route parasitics (SKIP_INCREMENTAL_REPAIR=0): 206 buffers for design repair; 8 setup and 378 hold endpoints repaired; overflow 53 after the incremental routes (west strip 37)
tile_route_7,clb_tile,6d1f73c,detailed route,,,,0,0,3853.8,,13 detailed route passes at eight threads (17787 5696 4890 ... 16 9 3 0 violations); fill and final report
tile_eco_5,clb_tile,6d1f73c,ECO,5.5,0,3.3,,,,,make tile-eco-swap on tile_route_7: 19 cells LVT to SLVT (seven output port buffers that design repair had made HB1xp67, NOR2 gates of the output bypass and one bypass-enable register); no slew or capacitance violator left (test_mode buffered at placement)
clb_tile_7,clb_tile,6d1f73c,sign-off,4.6,,3.6,,,3853.8,,signoff run in full on tile_eco_5: SIGNOFF FAIL; the GDS had not been written again after the swaps (38 cells not at their place; lvs and drc), electrical failed only on its pending row (nothing fails), record on the figures of clb_tile_6; 22 checks pass
clb_tile_8,clb_tile,799b56b,sign-off,4.6,,3.6,,,3853.8,,signoff run --record in full on tile_eco_5 with the GDS written again: SIGNOFF OPEN; 25 checks pass (lvs drc electrical slack clocks ir gatesim mutants routing among them); open equiv and constrained on their tool rows; setup +4.6 ps (SS) hold +3.6 ps (FF); utilisation 56.2%; IR 0.244%; power 6.97 mW; clock skew 26.3 ps; latency 215 ps
equiv_tile_7,clb_tile,3dfaead,check (equiv),,,,,,,,make check-equiv-tile on tile_route_7's synthesised and final netlists: EQUIV PASS with 4091 of 4091 compare points proved equal
loop_timing_11,clb_tile,3dfaead,check (loops),-152.0,,3.6,,,,,make check-loops on tile_route_7 with the swap ECO (clb_tile_8): LOOPS FAIL; 1049 arcs cut by sta; func SS: 102 cut arcs carry setup misses and 43 endpoints miss in the opened tile (worst -152.0 ps from a frame register of slot 1 to carry_out[1]; 9 from module registers, worst -65.4 ps); FF and shift met; hold met
top_place_28,clb_fabric,dc32252,placement,-71.3,,2.9,,,,,make top-floorplan top-place (TOP_WORK=build/top28) with tile_route_7's views: worst u_tile_3/rt_w_out[40] (364.7 ps out of the view) into u_sinks.switched[232]; 135 of the tile's 170 output port buffers are HB1xp67 delay cells, which design repair took as plain buffers once the HB cells were freed for hold repair (BUFx2 in tile_route_6, where the same placement read +25.2 ps, top_place_27)
top_route_28,clb_fabric,dc32252,global route,-14.1,-14.1,5.0,333,,,,make top-cts top-grt on top_place_28 (tile_route_7's views): 253 gate copies and 1232 delay cells; 1981 hold buffers for 2315 endpoints; first global route 232 overflow; after the stage's repair on global-route parasitics setup -14.1 ps (one endpoint) and hold +5.0 ps with 333 overflow (284 in the west strip); the placement behind it misses its bound (top_place_28)
tile_place_8,clb_tile,4dbb504,placement,-73.6,,-0.4,,,,27405,make tile-place TILE_PLACE_FROM=3_3_place_gp with BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L: port buffers BUFx2 in place of the HB1xp67/HB3xp67 delay cells; 26180 cells in the placement report; utilisation 49.2%; SLVT 20.9%; placement timing from the flow's metrics
loopflow_1,clb_tile,4dbb504,probe (loops),5.7,,,,,,,tile_route_7's tree with placement parasitics at SS in one openroad session: setup -15.9 ps with the timer's 3524 loop cuts and -133.0 ps (carry_out[1]) with the 120 breakpoints opened by flow/clb_tile/open_loops.tcl; after repair_timing through the wrapper (setup with the loops opened; 118 s; 52 cells resized; then hold with the loops closed) +5.7 ps opened and closed; a first version with ports in place of stand-in registers stopped at the next estimate (ORD-2008)
top_route_27t,clb_fabric,4dbb504,global route (probe),-96.9,,-29.5,,,,,flow/clb_fabric/grt_balance.tcl on top run 27's global route (r6 views) in a session of its own: trunk levels 584.3 to 633.3 ps brought together with 7 cells and end nodes with 3; the groups to the latest (738.4 ps) with 663 cells; leaves then 707.7 to 751.4 ps and tile pins with their view 718.9 to 740.1 ps; timing before repair setup -101.4 -> -96.9 ps and hold -92.7 -> -29.5 ps; led to the 95th-percentile aim
top_place_29,clb_fabric,4dbb504,placement,50.6,,-0.3,,,,48387,top run 27's floorplan (30 um west strip) and tile_route_6's views and windowed abstract; placement from 3_3 with BUFx2 port buffers (top run 27: 25.2 ps with HB port buffers); ORFS metrics with ideal clocks
tile_route_8,clb_tile,4dbb504,detailed route,-34.0,-96.9,4.3,0,0,,30008,make tile-back on tile_place_8 with the loops opened for the setup repair after the tree (flow/clb_tile/open_loops.tcl): tree stage 1606 hold buffers for 1565 endpoints and setup met with the loops opened; global route 0 overflow with setup +3.9 ps and hold +8.0 ps; detailed route 12 passes to 0 violations in 2 h 05 min at 8 threads; routed before the ECO setup -34.0 ps and hold +4.3 ps (eco session estimate); utilisation 55.9%
tile_eco_6,clb_tile,4dbb504,ECO,5.9,0.0,4.3,,,,,make tile-eco-swap on tile_route_8: 7 threshold-voltage swaps (no cell moved and no wire touched); the session's estimate setup +5.9 ps and hold +4.3 ps; GDS and views written again (make tile-gds tile-views)
loop_timing_12,clb_tile,4dbb504,check (loops),-49.3,,23.9,,,,,make check-loops on tile_route_8 with the swap ECO: LOOPS FAIL; 1060 arcs cut by sta in func; func SS: 62 cut arcs carry setup misses and 27 endpoints miss in the opened tile (worst -49.3 ps from u_cluster_1/g_slot[0].u_module/bypass_enable to u_cluster_1/g_slot[10].u_module/q[3]); FF and shift met; hold met (tile_route_7: -152.0 ps on 43 endpoints)
clb_tile_9,clb_tile,4dbb504,sign-off,7.4,,5.9,,,3832.3,,signoff run --record in full on tile_route_8 with tile_eco_6: SIGNOFF OPEN; 25 checks pass (lvs drc electrical slack clocks ir gatesim mutants routing among them); equiv (96 outputs) and constrained (1094 and 1092 cut arcs) tried again and open on their tool rows; setup +7.4 ps (SS) hold +5.9 ps (FF); utilisation 55.9%; IR 0.322%; power 6.86 mW; clock skew 32.5 ps; latency 214.9 ps; port skew 21.7 ps
top_route_29,clb_fabric,4dbb504,global route,-16.7,-28.2,-3.2,290,,,54408,make top-cts top-grt on top_place_29 with the balance on the global routes: 2040 hold buffers after the tree; first global route 167 overflow (144 of its cells in the west strip; 127 of them on M3 and M5 at y = 160 to 180 um below the tx box); balance 9 trunk cells and 411 group cells (leaves 629.3 to 710.6 ps); after the stage's repair 290 overflow (228 in the west strip); first attempt stopped in the balance (one insertion rerouting for over 12 minutes)
top_route_29a,clb_fabric,4dbb504,global route (probe),,,,12,,,,top_place_29's tree routed with -congestion_iterations 30 and no repair: overflow 388 / 153 / 92 / 38 / 10 / 6 congestion cells after 5 / 10 / 15 / 20 / 25 / 30 iterations and 12 overflow at the end; 5100 s against 990 s for 10 iterations
top_place_30,clb_fabric,e01ad79,placement,119.8,,-0.5,,,,48359,top_place_29 from 3_3 with the tx box at its members' width (6.10 x 56.16 um) holding the 257 tx output port buffers; 4364 strip cells pressed east beside it; ORFS metrics with ideal clocks (top_place_29: +50.6 ps)
top_route_30,clb_fabric,e01ad79,global route,5.3,0.0,3.8,74,,,54345,make top-cts top-grt on top_place_30: 1591 hold buffers for 2327 endpoints after the tree; first global route 48 overflow (21 of its 24 cells at x = 55.3 um in the channel below tile 2, where the delay cells of eight gate copies stood together); balance 8 trunk cells and 516 group cells (leaves 683.1 to 750.3 ps, tile pins with their view 698.5 to 720.0 ps); after the stage's repair setup +5.3 ps and hold +3.8 ps with 74 overflow (51 in the channels, 14 at tile edges, 8 in the west strip)
equiv_tile_8,clb_tile,aab5d0c,check (equiv),,,,,,,,make check-equiv-tile on tile_route_8's synthesised and final netlists: EQUIV PASS with 4091 of 4091 compare points proved equal (3728 flops, 73 clock gates and 120 breakpoints cut)
tile_gx_1,clb_tile,aab5d0c,global route (probe),,,,,,,,tile_route_8's tree through the global route stage with the loops opened for its repair inside an incremental global route: 110 endpoints with setup misses found with the loops opened; the repair stopped with EST-0104 (inconsistent parasitics state); the flow keeps that stage's repair on the timer's own cuts
top_place_31,clb_fabric,aab5d0c,placement,39.3,0.0,-0.5,,,,48278,make top-floorplan top-place (TOP_WORK=build/top31) with tile_route_8's abstract and views: worst the clock-crossing path u_cdc.f_wdata[1] into u_frame_bus.frm_wdata[69] under its 1176 ps maximum delay; 38846 cells of the top's own at 20.7% of the core; tx box 6.10 x 56.16 um with 4359 strip cells pressed east
top_route_30b,clb_fabric,aab5d0c,global route (probe),5.7,0.0,2.3,53,,,,top_place_30 through the tree and the global route stage with each balance delay cell put half the remaining way from the cell that feeds its driver towards the driver (not kept): after the tree groups up to 30.3 ps after the aim (top run 30: 3.3 ps); first global route 28 overflow (15 of its 19 cells still at x = 55 um, y = 200 um); leaves 655.9 to 725.4 ps on the global routes; after the stage's repair setup +5.7 ps and hold +2.3 ps with 53 overflow
top_route_31,clb_fabric,aa9aa77,global route,7.3,0.0,4.9,58,,,54311,make top-cts top-grt (TOP_WORK=build/top31) on top_place_31 with tile_route_8's views: 2174 hold buffers after the tree (groups within 30.9 ps before and 5.0 ps after the aim); first global route 25 overflow; balance 5 trunk cells and 480 group cells, leaves 678.7 to 724.7 ps and tile pins with their view 690.5 to 708.9 ps; after the stage's repair (253 hold buffers) setup +7.3 ps and hold +4.9 ps with 58 overflow (35 in the channels, 14 in the west strip, 8 at tile edges)
top_route_32p1,clb_fabric,0ede044,global route (probe),-87.0,-134.6,-88.7,33,,,,top run 31's 5_1_grt.odb routed again in full (global_route with the stage's ten congestion iterations) after the stage's repair: 33 overflow against 58 but the clock nets' routes move and the balance made on the old routes no longer holds (not kept)
top_route_32p2,clb_fabric,0ede044,global route (probe),-70.9,-148.7,-31.9,26,,,,as top_route_32p1 with M4 and M5 adjusted by 0.15 in place of 0.25 (not kept)
top_route_32p3,clb_fabric,0ede044,global route (probe),-7.1,-7.1,-19.2,16,,,,as top_route_32p1 with M2 to M5 and M7 adjusted by 0.15 in place of 0.25 (not kept)
top_ir_31,clb_fabric,930d6b5,IR (global route),,,,,,,,make top-ir on top run 31's 5_1_grt.odb (estimated parasitics) with the fabric bench's accumulate window (4071.3 ns) and tile_route_8's final database with its SPEF: tiles 4.726 to 5.562 mW (42.810 mW) and top cells 26.271 mW; top grid VDD 1.111% and VSS 1.188% at peak; worst instance u_tile_3 0.596% on the top grid and 0.918% with the tile's own 0.322% (1.147% at 1.25 times peak)
tile_eco_loops_1,clb_tile,f192570,ECO (trial copy),5.4,0.0,,,,,,make tile-eco-loops on a copy of tile_route_8's final database (TILE_WORK=build/tile_loopeco): 27 threshold-voltage swaps chosen with the 120 breakpoints opened; opened-loop setup -41.4 to +5.4 ps; the tile's own timing unchanged (+7.4 ps setup at SS)
loop_timing_13,clb_tile,f192570,check-loops (trial copy),5.4,0.0,23.9,,,,,make check-loops on tile_eco_loops_1's netlist and SPEF: LOOPS PASS; before on the final netlist with tile_eco_6's 7 swaps -41.4 ps on 21 endpoints (func SS)
tile_eco_loops_2,clb_tile,f192570,ECO,5.4,0.0,,,,,,make tile-eco-loops on build/tile (tile_route_8 with tile_eco_6): the same 27 swaps; then tile-gds and tile-views (abstract unchanged; SS clock-to-output of the swapped ports up to 21.8 ps faster)
loop_timing_14,clb_tile,f192570,check-loops,5.4,0.0,23.9,,,,,make check-loops on tile_eco_loops_2's final netlist and SPEF: LOOPS PASS; func SS cut arcs worst +5.4 ps (1060 arcs timed); func FF +366.0; shift met; no loop cut left in the opened copy
equiv_tile_9,clb_tile,4f11da6,equivalence,,,,,,,,make check-equiv-tile on tile_eco_loops_2's final netlist: EQUIV PASS 4091 of 4091 compare points proved equal
clb_tile_10,clb_tile,4f11da6,signoff,7.4,0.0,5.9,,,,,signoff run signoff/clb_tile.toml --record on tile_route_8 with tile_eco_6 and tile_eco_loops_2: SIGNOFF OPEN; 25 pass; equiv (96 outputs) and constrained (1094 and 1092 cut arcs) open on their tool rows; utilisation 55.9%; power 6.86 mW; IR 0.322%; skew 32.5 ps; latency 214.9 ps; port skew 21.7 ps
loop_hops_5,clb_tile,0fab5ed,hop table,,,,,,,,make loop-hops on tile_eco_loops_2's final netlist and SPEF: 5782 hop pairs; worst at SS bypass to bypass 995.3 ps, bypass to carry 930.0, carry to bypass 323.6, carry to carry 198.5; register to register through one bypass 1772.7 to 2137.0 ps and one carry 1187.5 to 1354.1 ps (none within 1176 ps)
top_route_33,clb_fabric,7565d7b,detailed route,,,,58,0,,,make top-route (TOP_WORK=build/top33; copy of top run 31 through its global route stage) at 12 threads: the database's overflow 58 within TOP_ROUTE_OVERFLOW_LIMIT 60; 20 passes in 2 h 05 min (28643 6143 4908 634 378 291 162 116 109 107 64 17 5 4 4 2 2 1 1 0 violations); wire length 1011623 um; 657838 vias; the first passes' violations lay mostly in the tx box (x 0 to 10 um and y 210 to 220 um)
top_final_33,clb_fabric,7565d7b,final,-84.4,-519.9,-16.8,,,,153468,make top-final on top_route_33 with the late cells' supply pins connected and 1360 nets named after an instance renamed: setup -84.4 ps (SS; tile 6's clock pin branch to u_frame_bus.read_data[24]) and hold -16.8 ps (FF; u_stream_tx entries) with the flow's extraction; 1179 pins over the slew limit and 4 over the capacitance limit; before the renames the same database read -130.3 and -43.5 ps since those nets' parasitics were not read back
vt_33,clb_fabric,7565d7b,check-vt,,,,,,,276295,make check-vt on top_final_33 and the tile with the loop swaps: VT PASS; SLVT 17.0% of the fabric (tile 19.7%; top 2.6%)
clb_fabric_3,clb_fabric,7565d7b,signoff (stopped),-130.3,,-43.5,,,,,signoff run signoff/clb_fabric.toml on top_final_33 before the renames, stopped during drc: rtl structure crossings equiv power ir and one gatesim item ERROR (yosys: 'Cannot add cell clock_branch_1 because a signal with the same name was already created'); grid fails on 44 supply pins of late cells; parasitics fail on 1357 nets (the same names); clocks and routing pass with nothing left under their pending rows; macros passes but for its pending row; lvs 6 shorts (tile_rdata[33] to tile_rdata[67] to tile_rdata[71] and five more) at the tiles' south pins
top_ir_33,clb_fabric,025dc39,IR (final),,,,,,,,make top-ir on top_final_33 (6_final.odb with its SPEF) and the tile with the loop swaps at the fabric bench's accumulate window (4071.3 ns): top cells 30.270 mW and tiles 42.824 mW (4.728 to 5.564 mW each); top grid VDD 1.312% and VSS 1.403% at peak; worst instance u_tile_3 0.608% on the top grid and 0.930% with the tile's own 0.322% at peak (1.162% at 1.25 times peak)
top_eco_33,clb_fabric,d110be5,ECO (stopped),5.9,0.0,5.0,,,,,make top-eco (TOP_WORK=build/top33e) on top_route_33 with hold repair and buffer removal left out: routed before repair -84.4 ps setup and -16.8 ps hold with the flow's extraction; in the session setup +5.9 ps (30 cells resized) and hold +5.0 ps (262 endpoints); slew rounds 1160 to 244 pins (240 drivers upsized); 232 cells added and 1346 wires removed; detailed routing stopped in its first pass with DRT-1231 (u_switch_5.u_frames.g_frame[42].g_held.data[68]$_DFF_P_/D has no access point). An earlier try stopped in the setup repair with a segmentation fault in UnbufferMove (rsz::Resizer::stitchTrees)
flat_final_33,clb_fabric,d110be5,flat timing,32.6,,-99.5,,,,,make flat-timing-final on top run 33's final netlist (with the renames) and the tile with the loop swaps, each with its SPEF: func SS setup +32.6 ps and hold -99.5 ps, FF setup +357.3 and hold -58.4 ps; shift (run on its own since the target stops after func) SS setup +511.2 and hold -82.1 ps, FF hold -44.5 ps; the worst slacks are of the whole flat design, and the five worst paths through the tile pins at each corner are met, so where the hold misses lie was not traced
top_ir_33g,clb_fabric,d110be5,IR (final),,,,,,,,make top-ir on top run 33's final database with the renames and supply connections: the same figures as top_ir_33 (worst u_tile_3 0.930% at peak and 1.162% at 1.25 times peak)
scan_33,clb_fabric,d110be5,check-scan-top,,,,,,,,make check-scan-top on top_final_33 and the tile with the loop swaps: SCAN PASS
views_33,both,d110be5,hand-off,,,,,,,,make views with TILE_RUN clb_tile_10 and TOP_RUN clb_fabric_5 (top run 33): VIEWS PASS 19 files listed in build/handoff/MANIFEST.txt with their sources (GDS netlist SPEF of both levels; tile abstract and Liberty at SS TT FF; SDC of each mode; hop table; grid descriptions; the IR report)
clb_fabric_4,clb_fabric,288f15c,signoff (stopped),-84.4,,-16.8,,,,,signoff run signoff/clb_fabric.toml on top_final_33 with the renames: the netlist reads; grid fails and ir stops on the 22 trunk buffers without supply nets (global_connect passes over do-not-touch cells); slack electrical and lvs (6 shorts) open; clocks pass with nothing under their pending row; stopped before drc to sign off the fixed database
clb_fabric_5,clb_fabric,288f15c,signoff,-84.4,-519.9,-16.8,58,2,,,signoff run signoff/clb_fabric.toml --record on top run 33's final database with the renames and supply connections (build/top33g): SIGNOFF OPEN; 24 pass (grid ir power gatesim clocks routing macros parasitics constrained equiv crossings mutants bench rtl among them); open: slack (setup -84.4 ps SS on 15 endpoints; hold -16.8 SS and -8.8 FF), electrical (1179 slew and 4 capacitance pins at SS), lvs (6 shorts at the tiles' south pins), drc (M5.S.2 at 2 markers at u_tile_2's south edge; 184 of 920 windows), levels (tile OPEN)
top_route_34p,clb_fabric,e63427a,global route (probe),8.4,0.0,2.3,0,,,,make top-grt (TOP_WORK=build/top34p) from top run 31's tree with every layer but M6 reduced by 0.15 (TOP_GRT_ADJUSTMENT in the environment): first route 0 overflow; balance 365 delay cells, leaves 595.1 to 654.7 ps and tiles with their view 611.3 to 630.2 ps; repair 77 buffers (design), 4 setup endpoints, 241 hold endpoints; after the stage setup +8.4 ps and hold +2.3 ps with 0 overflow in the database (scripts/grt_overflow.py); 0.15 made the default
tile_views_11,clb_tile,7207369,views,,,,,,,,make tile-views on the tile of clb_tile_10 (tile_route_8 with tile_eco_6 and tile_eco_loops_2): Liberty at SS TT FF written again one corner a session; abstract with the pin nets' own wiring in the windows covered (FLW-0909: M4 232 and M5 190 rectangles); pin windows clear of internal nets (624 routed shapes checked); 1308 obstruction rectangles against 886 before
flat_final_33,clb_fabric,8bcb88e,flat timing (void),,,,,,,,the figures of flat_final_33 (and of every flat run before it) were timed without wire parasitics: with both corners defined in one session read_spef -corner annotated nothing (report_parasitic_annotation: 247840 drivers); see flat_final_33b
flat_final_33b,clb_fabric,8bcb88e,flat timing,-31.5,,-16.8,,,,,scripts/flat_timing.tcl one corner a session on top run 33's final netlist and SPEF and the tile with the loop swaps: 0 drivers with loads unannotated (2705 dummy clock loads and 2 buffers without loads); func SS setup -31.5 hold -16.8 ps; func FF setup +273.5 hold -8.8 ps; shift SS setup -0.0 hold +13.2 ps; shift FF setup +429.1 hold +2.7 ps; hold equals the top's sign-off (clb_fabric_5)
flat_bad_33,clb_fabric,8bcb88e,flat timing (bad input),,,,,,,,the annotation check seen to fail: the tile's SPEF given as the top's (FLAT_TOP_SPEF) gives 50288 drivers with loads without parasitics and exit 1
top_eco_35t,clb_fabric,7207369,ECO (stopped),,,,,,,,make top-eco on top_route_33 (TOP_WORK=build/top35e) with design repair on the routed parasitics instead of the placement estimate: stopped in repair_design with RSZ-0074 (tree from global routes for net7724 found 1 of 4 pins); the option was dropped
top_eco_35t2,clb_fabric,8bcb88e,ECO (killed),,,,,,,,make top-eco on top_route_33 with ECO_SLEW_MARGIN 30 and the neighbour nets: slew misses after design repair 606 (1160 with 10) and 135 after four upsizing rounds (244); 497 instances added and 1501 cells changed; 9732 more nets of neighbouring cells; 12796 nets touched; killed by the kernel out of memory at 24 GB in detailed routing beside top run 35's detailed route (20 GB) with 47 GB installed
top_route_35,clb_fabric,8bcb88e,global route,31.3,0.0,,0,,,,make top-floorplan top-place top-cts top-grt (TOP_WORK=build/top35; 8 threads) with the tile abstract of tile_views_11 and placement at 0.25: 38884 top cells placed (setup +51.2 ps hold -0.5 ps at placement); first route 0 overflow; balance 328 delay cells, leaves 583.9 to 678.4 ps and tiles with their view 599.9 to 616.8 ps; repair 60 buffers (design) 131 hold buffers; no setup or hold violation after the stage; 0 overflow in the database; stage 21 min
top_route_35d,clb_fabric,8bcb88e,detailed route,,,,0,0,,,make top-route (TOP_WORK=build/top35; 12 threads) from top_route_35 with 0 overflow: 26111 6259 5081 565 223 103 46 violations after the first passes and 0 at the end; 925316 um of wire and 595863 vias (run 33: 1011623 um and 657838); 2 h 08 min; 28.6 GB peak
top_eco_35,clb_fabric,22b9f22,ECO (killed),8.5,0.0,5.0,,,,,make top-eco (TOP_WORK=build/top35; 12 threads) on top_route_35d: routed before repair -7.9 ps setup (1 endpoint) -12.7 ps hold (123 endpoints) 1220 slew pins; in the session setup +8.5 ps (2 swaps) and hold +5.0 ps (65 hold buffers); design repair at 30% margin 312 buffers in 203 nets and 53 resized then 73 drivers upsized in 5 rounds leaving 61 slew pins (58 scan enable pins behind drivers at their largest size); 1254 changed cells; neighbours at 1.0 um added 8009 nets to 2564 touched; first detailed routing pass 67849 violations in 46 min; ended by the kernel out of memory (28.5 GB) beside sign-off run clb_fabric_6
top_final_35,clb_fabric,22b9f22,final,-7.9,-7.9,-12.7,,0,,,make top-final and top-gds (TOP_WORK=build/top35f; 6 threads) on top_route_35d without the ECO: final report setup -7.9 ps on 1 endpoint; 24 hold endpoints; 1220 slew pins; GDS merged with every LEF cell matched
scan_35,clb_fabric,22b9f22,check-scan-top,,,,,,,,make check-scan-top on top_final_35 and the tile of clb_tile_10: SCAN PASS; chains of 4979 6509 6196 4561 4112 4147 4070 4106 and 134 stages (top flops 1251 2781 2468 833 384 419 342 378 134); chains 0 1 3 5 inverted
vt_35,both,22b9f22,check-vt,,,,,,,,make check-vt on top_final_35 and the tile of clb_tile_10: tile 19.7% of 28927; top 2.6% of 44427; fabric 17.0% of 275843; VT PASS
flat_final_35,clb_fabric,22b9f22,flat timing,-7.9,,-13.9,,,,,make flat-timing-final on top_final_35 and the tile of clb_tile_10 with their SPEF (one corner a session; 0 drivers with loads unannotated): func SS setup -7.9 hold -9.8 ps; func FF setup +353.5 hold -13.9 ps; shift SS setup +79.0 hold +4.7 ps; shift FF setup +537.8 hold -1.9 ps; func equals the top's sign-off (clb_fabric_6)
top_ir_35,clb_fabric,22b9f22,IR,,,,,,,,make top-ir on top_final_35 at the fabric bench's accumulate window (4071.3 ns): top cells 29.611 mW; tiles 42.824 mW (4.728 to 5.564 mW each); top grid 1.084% VDD and 1.261% VSS at peak (1.576% at 1.25 times peak); worst instance u_tile_3 with its own 0.322%: 0.930% at peak and 1.162% at 1.25 times peak
clb_fabric_6,clb_fabric,38e1f1e,signoff,-7.9,-7.9,-13.9,0,0,,,signoff run signoff/clb_fabric.toml -j 8 --record on top_final_35 (build/top35f without the ECO): SIGNOFF FAIL only because nothing fails under the pending rows clb_fabric:lvs and clb_fabric:drc (both removed); 24 pass (routing macros grid ir power clocks parasitics constrained equiv crossings gatesim mutants bench rtl among them); open: slack (setup -7.9 ps SS on 1 endpoint; hold -9.8 SS -5.8 TT -13.9 FF on 2 2 18 endpoints; the same hold in shift), electrical (1220 slew pins at SS 396 TT 447 FF; 2 capacitance), levels (tile OPEN); drc on 184 of 920 windows; 925317 um of wire; 80.39 mW
views_35,both,38e1f1e,hand-off,,,,,,,,make views with TILE_RUN clb_tile_10 and TOP_RUN clb_fabric_6 (top run 35): VIEWS PASS 20 files in build/handoff/MANIFEST.txt, the breakpoint table (clb_tile_breakpoints.csv) added beside the hop table; IR report of top_ir_35
