run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),notes,built from,recorded in
syn-1,iwf_chan,synthesis,,,,,,17160,"SERVICES=32: 110006 cells, 27589 registers; over the 100000-cell bound",,9831457
syn-2,iwf_chan,synthesis,,,,,,15039,"SERVICES=24: 95282 cells, 25189 registers",,9831457
syn-3,iwf_chan,synthesis,,,,,,13377,"SERVICES=16: 85459 cells, 22789 registers; chosen",,9831457
syn-4,iwf,synthesis,,,,,,29373,"36807 cells, 11028 registers, partitions as black boxes, area with SRAMs",,9831457
place-1,iwf_chan,placement,core +0.1 / line +6.8,0 / 0,+20.2,not routed,not routed,15117,"first placement at SERVICES=16 on a 178.2 x 135.0 um outline, 65% of rows",,9831457
place-2,iwf,placement,core -1342.2 / xc -1100.2,-344467 / -61886,+30.3,not routed,not routed,9628,"6 um bands, stage fences over the whole strip height, mean wire estimate",,9831457
place-3,iwf,placement,core -4421.9 / xc -1904.3,-18478171 / -293219,+31.3,not routed,not routed,,centre fence held the merge's registers without their logic; reverted,,9831457
place-4,iwf,placement,core -810.3 / xc -408.4,-117993 / -6915,+32.7,not routed,not routed,9166,top wires estimated on M4 to M7,,9831457
place-5,iwf,placement,core -40.4 / xc -561.2,-412 / -5271,+35.6,not routed,not routed,,"12 um bands, compact stage boxes",,9831457
place-6,iwf,placement,core +58.5 / xc -57.2,0 / -57,+25.4,not routed,not routed,9486,"stage 2 in the centre column, setup repair after detailed placement",,9831457
place-7,iwf_chan,placement,core +3.0 / line +9.4,0 / 0,+20.2,not routed,not routed,15285,"81457 cells; repair with barred cells set, es_rsel budget, test pins relaxed in the flow",,9831457
place-7,iwf,placement,core +70.9 / xc +73.9,0 / 0,+37.6,not routed,not routed,9492,as place-6 with barred cells set in the repair hooks; resets to partitions -198 ps in func mode,,9831457
place-8,iwf_chan,placement,core +35.0 / line +15.7,0 / 0,+20.2,not routed,not routed,,test pins bounded by 5000 ps in the flow's mode; flow mode showed -55 ps from scan_mode as a crossing,,9831457
place-8,iwf,placement,core +36.9 / xc +71.1,0 / 0,+38.7,not routed,not routed,,all path groups met in the functional mode,,9831457
place-9,iwf,placement,core +73.9 / xc +81.0,0 / 0,+35.1,not routed,not routed,,"resets relaxed with the scan pins: partition reset check 640 ps, u_chan3/core_rst_n -229 ps",,9831457
place-10,iwf_chan,placement,core -5.8 / line -13.6,-20.0 / -13.6,+20.3,not routed,not routed,15563,"clean rebuild; 83732 cells, 93515 placed cells, reset bound 400 ps, SLVT 5.4%",,9831457
place-10,iwf,placement,core +51.1 / xc +88.5,0 / 0,+33.5,not routed,not routed,9513,clean rebuild; all path groups +29.2 ps; SLVT 9.6%; whole ci-flow 9 min at 8 threads,,9831457
function-1,iwf_chan,bench and mutants,,,,,,,"9 bench runs pass; mutants 23 of 30 (bar 26), control 16 of 20; coverage 98.1% lines 97.0% branches",,c8e0cb7
function-1,iwf,bench and mutants,,,,,,,"9 bench runs pass, throughput 1000 permille; mutants 25 of 30 (bar 26), control 18 of 20",,c8e0cb7
function-2,iwf_chan,bench and mutants,,,,,,,"10 bench runs (mixed_map added) pass; mutants 27 of 30, control 19 of 20",,c8e0cb7
function-2,iwf,bench and mutants,,,,,,,"10 bench runs pass; mutants 29 of 30, control 19 of 20; 34.3 s of bench run time",,c8e0cb7
cts-1,iwf_chan,clock tree,core -193.6 / line -163.1,-22948 / -8557,+11.2,not routed,not routed,16439,resets at the mean clock arrival in the flow's mode lost the tree's insertion from their bound; flow-mode repair ended at -278 ps and slowed paths to RVT,,fbf1aa4
cts-2,iwf_chan,clock tree,,,-175.4,not routed,not routed,,reset input delay on the pin for both edges: removal failed from the pin; dropped,,fbf1aa4
cts-3,iwf_chan,clock tree,core -9.4 / line -1.2,-21 / -2,+9.2,not routed,not routed,16482,resets from the pin with a hold false path as in func; skew 16 ps; hold buffers 4.4%,,fbf1aa4
grt-1,iwf_chan,global route,core -12.1 / line +8.2,-103 / 0,-3.0,6 edges with free tracks,not routed,16688,41.6% of resources; hold buffers 5.4%,,fbf1aa4
route-1,iwf_chan,GDS,core +2.9 / line +92.4,0 / 0,-139.9,,0,16688,extracted; clock spread 73 ps at SS; shift hold from scan inputs into line flops unrepaired,,fbf1aa4
route-2,iwf_chan,GDS,core -447.9 / line -357.4,-125562 / -25147,-2.3,,0,17048,second routed repair in shift mode broke functional setup; hold buffers 7.4%; dropped,,fbf1aa4
route-3,iwf_chan,GDS,core +1.8 / line +108.7,0 / 0,-36.5,16 edges with free tracks,0,16277,"routed tree rebalance and repair on re-read SDC; spread 32 ps; hold buffers 3.3%; sign-off slack 35 of 39 (shift removal -39.8 ps, shift hold -5.6 ps), electrical pass, clocks not finished",,fbf1aa4
route-4,iwf_chan,GDS,core +15.7 / line +42.5,0 / 0,-42.9,17 edges with free tracks,0,16375,resets held 130 ps from the pin and crossing hold checked in the flow's mode; shift removal at the reset synchronizer +195 ps at SS; spread 47 ps; hold buffers 3.6%; sign-off not run again,,0b6a0a7
route-5,iwf_chan,GDS,flow session -35.2,,flow session -34.1,51 edges with free tracks,0,,"route-4 placed again after the scan stitch's supply connection; skew 23 ps core / 34 ps line, 100 ps between the trees; not timed alone, sign-off not run",,e36f5b2
top-1,iwf,clock tree,-1139.4,-494372,,not routed,not routed,,eight SRAM clock pins fell back to the root net of core_clk,,e36f5b2
top-2,iwf,global route,-120.9,-21688,-135.4,stopped,not routed,,"all SRAM clock pins on leaves; 15182 hold buffers; global route stopped: no access point on 5936 bank pins, banks 12 nm off the M4 track grid",,e36f5b2
top-3,iwf,global route,-57.0,,-58.7,stopped,not routed,,banks on the 2.16 um grid reach pin access; 14440 hold buffers; stopped at no access point on 1664 phase-state SRAM pins,,40b018c
top-4,iwf,global route,-307.8,-64503,-158.0,7 edges with free tracks,not routed,,"all SRAMs on the 2.16 um grid; pin access passed; 15008 + 3839 hold buffers; SRAM clocks on leaves, later than the partition flops; detailed route not started",,40b018c
top-5,iwf,global route,+15.5,0,+12.1,free tracks,not routed,,"SRAM clock branches from each partition's clock net, two buffers at each partition clock pin, one at each line clock; 6106 hold buffers; detailed route stopped at pin access of the partitions",,af958e5
top-6,iwf,GDS,flow session +6.9,,flow session +14.9,,47,,partitions on a 0.432 um step; 47 spacing violations between VDD and VSS straps on M8 and M9,,af958e5
top-7,iwf,GDS,+12.9,0,+9.4,,0,,"M8 and M9 straps 1 um apart; sign-off slack met in func at every corner, shift missed removal -118 ps, hold -217 ps at crossings, output hold -21 ps",,af958e5
top-8,iwf,GDS,-12.7,-59,-25.8,,0,,"crossings' hold kept in the flow's mode; sign-off: func SS setup -12.7 ps at 7 merge inputs from u_chan3, shift removal -22 ps at the core reset synchronizer, scan_out[105] hold -26 ps; partition views then lacked wires",,af958e5
route-6,iwf_chan,GDS,,,,,0,,"flow's reset minimum delay split 130/100 ps; timed without wires, figures not kept",,af958e5
route-7,iwf_chan,GDS,,,,,0,,"hold margin 30 ps before routing: 28078 hold buffers, 12.5% of cell area; dropped",,af958e5
route-8,iwf_chan,GDS,-114.3,,+11.3,,0,,"port repair stage after routing, timing with wires; reset bound missed by 114 ps at SS behind minimum-delay hold buffers",,af958e5
route-9,iwf_chan,GDS,,,,,0,,resets timed from the mean clock arrival in the flow's mode; core_rst_n hold -190 ps in the flow's mode from the crossings' minimum delay,,af958e5
route-10,iwf_chan,GDS,+15.2,0,+11.7,,0,16332,"resets held 60 ps from the pin in the flow's mode, crossings with ordinary hold checks, setup margin 10 ps, port repair stage; sign-off slack met in both modes at SS, TT, FF; hold buffers 3.73%, SLVT 6.48%",,f86ac32
top-9,iwf,GDS,+15.1,0,+4.1,,0,10489,"on route-10's views with wires; reset minimum delay 20 ps in the flow's mode, setup margin 15 ps; sign-off slack met in both modes at SS, TT, FF; hold buffers 6.97%, SLVT 21.20%; flat timing misses listed in signoff/pending",,f86ac32
signoff-1,iwf_chan,whole sign-off,+15.2,0,+11.7,,0,,"route-10: 26 checks passed, record failed (no row in runs/signoff.csv yet); static drop 0.48% VDD, 0.45% VSS; 2 h 14 min at -j 5",,6bfb96e
signoff-2,iwf,whole sign-off,+15.1,0,+4.1,,0,,"top-9: first run killed for lack of memory; second run had passed 12 checks including slack 45 of 45 and failed electrical (28 slew pins at SS, worst 431 ps at u_chan3/es_wdata[101]) when the work landed",,6bfb96e
route-11,iwf_chan,GDS,,,,,0,,port stage buffers the 85 outputs whose driver stands over 50 um from the pin; whole run stopped after electrical failed on 2 pins at the new buffers' inputs (365 ps at SS),,745ebd6
route-12,iwf_chan,GDS,+15.1,0,+11.7,,0,16351,port stage adds a repeater every 100 um behind the pin buffers; view transition of es_wdata[101] 23 ps at the smallest load (343 ps on route-10),c870f7b (rebuilt: the same DEF),745ebd6
top-10,iwf,CTS,,,,,,,one BUFx12f ahead of each SRAM branch root on route-11's views; built for the tree's arrivals only,,745ebd6
top-11,iwf,GDS,,,,,,,"top-10 with the flow mode leaving hold at the partitions' reset pins to shift; not judged, superseded by top-12",,745ebd6
top-12,iwf,GDS,,,,,0,10555,"on route-12's views; flat timing met in both modes at SS, TT, FF (setup +12.7 ps at SS, hold +1.8 ps at FF); SRAM lead 32.5 to 68.9 ps; hold buffers 6.55%, SLVT 25.46%",,745ebd6
signoff-3,iwf_chan,whole sign-off,,,,,,,route-11: stopped after electrical failed on the port drive buffers' inputs,,745ebd6
signoff-4,iwf_chan,whole sign-off,+15.1,0,+11.7,,0,,"route-12 with --record: 26 checks passed, failed only on the stale pending row of record; static drop 0.482% VDD, 0.451% VSS; 1 h 38 min at -j 7",,745ebd6
signoff-5,iwf,whole sign-off,+25.6,0,+7.6,,0,,"top-12 with --record: 24 checks passed; gatesim stopped on its first random start (bench reset held low from time zero), power, IR and levels found no partition report (its run was being remade), electrical and record failed only on stale pending rows; 2 h 36 min at -j 6",,745ebd6
signoff-6,iwf_chan,whole sign-off,+15.1,0,+11.7,,0,,"route-12 again with the bench's reset edge: SIGNOFF PASS, 27 checks passed, record within 2% of signoff-4; 1 h 23 min at -j 8",,745ebd6
signoff-7,iwf,whole sign-off,+25.6,0,+7.6,,,,"top-12 again at -j 14 with the partition's report present: slack 45 of 45, electrical, gatesim 20 of 20 and power passed; IR failed at 6.56% VDD and 6.84% VSS at the phase-state register files against 2.5%; machine shut down during DRC, so DRC, levels and record have no verdict",,6cfceb6
signoff-8,iwf_chan,whole sign-off,+15.1,0,+11.7,,0,16351,"route-12 built again from an empty build folder, run by make signoff at -j 8: SIGNOFF PASS, 27 checks passed, figures equal to signoff-4 (record 16 of 16); 1 h 16 min",,ff4540d
top-13,iwf,GDS,+16.1,0,+15.6,,0,,"phase-state register files on a grid of their own (M6 and M7 at 2.7 um), die M5 at 5.4 um; built from an empty build folder",,ff4540d
signoff-9,iwf,power and IR,,,,,,,"top-13 with --only power,ir: IR open at 3.38% VDD and 3.44% VSS at the register files against 2.5%; 9.6 mW each by sign-off's power figures",,ff4540d
top-14,iwf,GDS,-11.8,-144,-18.7,,0,,"M8 and M9 at 10.8 um in the floorplan's grid: the placement repair moved other cells, hold repair after the tree stopped at -92.6 ps; dropped without sign-off",,ff4540d
top-15,iwf,GDS,+16.1,0,+15.6,,0,10485,top-13's layout with a second M8 and M9 mesh after routing (10.8 um): sign-off IR 2.09% on VDD and VSS,,ff4540d
signoff-10,iwf,whole sign-off,+23.6,0,+14.7,,0,10485,"top-15 with --record at -j 14: SIGNOFF PASS, 29 checks passed, IR 2.09%; 1 h 31 min; the project's layout checks then failed flat setup (reset bound -18.8 ps at SS), flat hold (-2.0 ps at FF) and the top's hold buffers (7.10%)",,ff4540d
top-16,iwf,GDS,+17.0,0,+10.1,,0,10096,"line budgets from the partition's clock pin plus its line tree's insertion delay, core_rst_n split for the partitions: hold buffers 4.78% (7.10% on top-15); flat reset bound -24.1 ps at SS, since the views fold the partition's core insertion into the reset check",c870f7b without the shortened reset bound,2a098bf
top-17,iwf,GDS,+17.2,0,+13.2,,0,10212,"top-16 with the reset bound at the partitions' pins shortened by their insertion delays: flat timing met in both modes at SS, TT, FF (reset bound +10.6 ps), hold buffers 4.28%, 15 of 15 layout checks; sign-off's early run then failed the line budgets as written ([0.211, 0.681] ns)",c870f7b,2a098bf
top-18,iwf,GDS,+15.2,0,+12.0,,0,10454,"line budgets from the port's edge again, as sign-off reads them: early constraint check passed, flat timing met, hold buffers 7.51% (785.0 um2, 333 on line_data)",c870f7b with the line budgets of bdda140,2a098bf
top-19,iwf,GDS,-0.4,-0.5,+1.1,,0,10238,"hold repair at the top may use HB1xp67 to HB4xp67: hold buffers 4.57%, but 52.8 ps of hold left after detailed routing on ring crossings; flat -0.9 ps setup, -0.4 ps hold; sign-off slack failed (hold -7.9 ps)",bdda140 without the delayed ref and ring trees,2a098bf
top-20,iwf,GDS,+16.6,0,+11.3,,0,10138,"ref and ring trees delayed by nine clock buffers each to the core clock's arrival: flat timing met (setup +5.1 ps, hold +11.3 ps), hold buffers 3.81% (386.3 um2), SLVT 25.81%",bdda140,2a098bf
top-21,iwf,GDS,+16.6,0,+11.3,,0,10138,"top-20 with the reset branch's net renamed (core_rst_n_partitions_net), which the written netlist needs; every flow and layout-check figure as top-20",09c4b23,05de239
signoff-11,iwf_chan,whole sign-off,+15.1,0,+11.7,,0,16351,"route-12 rebuilt from bdda140, -j 6 beside other runs: SIGNOFF PASS, 28 checks passed (the die-area goal among them); 1 h 45 min",09c4b23 (same DEF as bdda140; the signed GDS kept),05de239
signoff-12,iwf,whole sign-off,+17.2,0,+10.8,,0,10138,"top-21 with --record at -j 14 beside other runs: SIGNOFF FAIL, 28 checks passed, failed crossings alone (chain 0 ended on u_ref_time.u_sync.meta[9]); static drop 1.78% VDD, 1.83% VSS; DRC and LVS passed; 1 h 25 min",09c4b23,37da736
top-22,iwf,GDS,+16.2,0,+12.7,,0,10073,"scan stitch keeps the synchronizer's first stage off every chain's end: sign-off slack (+20.1, +12.5 ps) and crossings pass on their own; flat setup +12.6 ps, hold +11.9 ps; hold buffers 4.18%; built in a clean clone",8275198,37da736
release-1,both,make signoff,,,,,0,,"make signoff from a clean clone with an empty build folder, SIGNOFF_CHAN_ARGS and SIGNOFF_TOP_ARGS = --release, -j 14 each: the flow rebuilt route-12 and top-22 to the same DEFs in 15 min, signoff-13 and signoff-14 gave SIGNOFF PASS, every project check passed (signoff: 0 failed, layout checks 15 of 15); 155 min in all; then make handoff (4 min), make hold-record (3 min) and make check-handoff",ed3732b,679b395
signoff-13,iwf_chan,"whole sign-off, release",+15.1,0,+11.7,,0,16351,"route-12 in release-1 with --release at -j 14: SIGNOFF PASS, 28 checks passed, record 16 of 16 within 2% of runs/signoff.csv; static drop 0.482% VDD, 0.451% VSS; 52 min",ed3732b,679b395
signoff-14,iwf,"whole sign-off, release",+20.1,0,+12.5,,0,10073,"top-22 in release-1 with --release at -j 14: SIGNOFF PASS, 30 checks passed (levels on signoff-13's report, DRC and LVS among them), record 16 of 16 within 2% of signoff-12's figures; static drop 1.717% VDD, 1.617% VSS; 70 min",ed3732b,679b395
drc-seed2,iwf_chan,"DRC, second draw",,,,,,,route-12's signed-off GDS of release-1 with --only drc --seed 2 at -j 4: drc passed on another 51 of 252 windows; the top's second draw was stopped unfinished for time,ed3732b,d6eeeba
release-1.1-start,both,"make signoff, stopped",,,,,,,"clean clone of 9ea36c3, --record at -j 12: the partition's whole sign-off of its ECO failed crossings (line_rst_n reaching in_frame_last), frozen (two except names matching no change), electrical (21 scan enable pins at 421 ps against 320 at SS) and goals (942 rerouted nets against 600), 24 checks passed; stopped in the top's run; the partition's DRC draw with --seed 3 on its GDS passed (51 windows, 1132 s at -j 2)",9ea36c3,82c9d07
eco1-chan,iwf_chan,"ECO, GDS",+18.0,0,+2.2,,0,16365,"route-12 with ECO 1 (LOF_COUNT): 119 cells added (17 registers, 2 reset delay cells, a scan enable buffer), 3 resized to SLVT, 0 moved, 1052 nets rerouted against the goal of 600; chain 13 at 980 flops; DEF sha256 4c313103fca9020c; built in release-1.1",06fd0cc,82c9d07
eco1-top,iwf,"ECO, GDS",+18.5,0,+3.3,,0,10073,"top-22 with eco1-chan: 6 output registers resized to SLVT, no cell added, moved or rerouted; flat setup +1.4 ps, hold +3.8 ps; DEF sha256 d2c625914f418cc9; built in release-1.1",06fd0cc,82c9d07
release-1.1,both,make signoff,,,,,0,,"make signoff from a clean clone of 06fd0cc with an empty build folder, --record at -j 12: flow and ECO 10.0 min, signoff-15 FAIL on goals alone, signoff-16 FAIL on levels alone, project checks on the ECO layouts passed but for the reset check's bad input (mended in 02ab0b2, then failing as it must); 80 min in all; then make eco-handoff (1.9 min), eco-check-handoff (102 checks passed) and eco-hold-record",06fd0cc,82c9d07
signoff-15,iwf_chan,"whole sign-off, first of its configuration",+18.0,0,+2.2,,0,16365,"eco1-chan in release-1.1 with --record at -j 12: SIGNOFF FAIL, 27 checks passed, goals failed on nets_rerouted 1052 (at most 600); static drop 0.482%; 14 figures written to runs/signoff.csv; 26.4 min",06fd0cc,82c9d07
signoff-16,iwf,"whole sign-off, first of its configuration",+18.5,0,+3.3,,0,10073,"eco1-top in release-1.1 with --record at -j 12: SIGNOFF FAIL, 29 checks passed, levels failed on signoff-15's verdict; frozen 26 of 26, goals 7 of 7; static drop 1.717%; 14 figures written to runs/signoff.csv; 35.1 min",06fd0cc,82c9d07
drc-seed3-chan,iwf_chan,"DRC, second draw",,,,,0,,"eco1-chan's GDS of release-1.1 with --only drc --seed 3 at -j 3: drc passed on 51 of 252 windows, among them the patch's; 708 s",06fd0cc,82c9d07
drc-seed3-top,iwf,"DRC, second draw",,,,,0,,eco1-top's GDS of release-1.1 with --only drc --seed 3 at -j 8: drc passed on 380 of 1900 windows (runs/drc_windows_1_1.txt); 2280 s,06fd0cc,82c9d07
route-13,iwf_chan,GDS,+20.2,0,+11.0,,0,,"release 2.0 sources (RTL defects D2-1 to D2-7, LOF_COUNT in the sources, four-word store write buffer): sign-off slack 39 of 39 and electrical 13 of 13 passed at -j 4; core tree 202 ps at SS (128 before), line 253 ps (211); 106 core flops on the last line chain behind a lockup latch",b48a85d,
top-23,iwf,GDS,-2.3,-2.3,+10.4,,0,,"route-13 inside, core and line insertion of the constraints measured again, five buffers ahead of each SRAM clock root; sign-off slack 44 of 45 (reset bound at u_chan3/core_rst_n -2.3 ps, func SS) and electrical 13 of 13; the run before with one buffer missed es_wdata setup by 19.5 ps",8124766,
top-24,iwf,"ECO, GDS",+8.7,0,+10.4,,0,,"top-23 with the closing ECO (flow/scripts/top_eco.tcl): core_rst_n_partitions swapped from BUFx4 RVT to SLVT, no cell moved or wire changed; reset bound at u_chan3/core_rst_n -2.3 -> +17.8 ps (func SS), sign-off slack 46 of 46 at -j 4 (worst setup +8.7 ps elsewhere)",49ea943,
signoff-17,iwf_chan,"whole sign-off, first of its configuration",+20.2,0,+11.0,,0,17053,"route-13 with --record at -j 11 on the sources of fb8b904 (two more bench runs for the store guard and the builder's spare register): SIGNOFF PASS, 27 checks passed; mutants 27 of 30 and 20 of 20 (90% and 90% by the design's own bench); bench 42.0 s, over sign-off's advised 40 s; static drop 0.455%; 64 min. The run before it on 32d09ce failed crossings on an entry for the held reset copies that matched no crossing",fb8b904,
signoff-18,iwf,"whole sign-off, first of its configuration",+8.7,0,+10.4,,0,10098,"top-24 with --record at -j 14 on the sources of fb8b904, levels on signoff-17's report: SIGNOFF PASS, 29 checks passed (DRC on 380 of 1,900 windows, LVS); mutants 29 of 30 and 19 of 20; static drop 2.316%; 70 min. check-layout afterwards 13 of 15 (SRAM clock lead 21.6 ps at u_ps_2_0, partition utilization 68.3%), check-handoff 101 of 102",fb8b904,
route-14,iwf_chan,GDS,+19.0,0,+10.9,,0,,"release 2.1 sources (builder cuts a container in flight at a STORE_CFG write, review rows D3-1 and D3-2); router estimate +11.0/+11.0 ps; core tree 211 ps and line tree 279 ps at SS (202 and 253 before), so constraints/iwf.sdc takes the new figures; the first run of the mend (c7bd762) was stopped at its views when the store_cfg_race run found the read-ahead word",68d8e64,
top-25,iwf,GDS,-14.6,-40.8,+9.3,,0,,"route-14 inside; sign-off slack 44 of 45 at -j 4: reset bound at u_chan3/core_rst_n -14.6 ps and SRAM write data of channels 2 and 3 up to -7.5 ps (u_es_2_3 wd_in), 7 of 26,568 ends at func SS; a try with wider late nets at global route (five times the least width) changed nothing, and wide wires on the reset branch in a scratch session were slower (338 against 256 ps to u_chan3)",ccd7730,
top-26,iwf,"ECO, GDS",+3.3,0,+9.3,,0,,"top-25 with the reset branch step (flow/scripts/top_reset_branch.tcl: core_rst_n_partitions takes over the BUFx12f behind it) and the closing ECO on the store outputs (1,055 of 3,145 buffers to SLVT); reset bound at u_chan3/core_rst_n -14.6 -> +7.6 ps (func SS), sign-off slack 45 of 45",d7ab3eb,
signoff-19,iwf_chan,"whole sign-off, first of its configuration",+19.0,0,+10.9,,0,16899,"route-14 with --record at -j 7 on the sources of 6df25ce (runs store_cfg_race and store_cfg_held in the extra lists): SIGNOFF PASS, 27 checks passed; mutants 27 of 30 and 20 of 20 (90% and 85% by the design's own bench); lines 98.7%, branches 97.6%; static drop 0.372%; 84 min",6df25ce,
signoff-20,iwf,"whole sign-off, first of its configuration",+3.3,0,+9.3,,0,10140,"top-26 with --record at -j 14 on the sources of d7ab3eb, levels on signoff-19's report: SIGNOFF PASS, 29 checks passed (DRC on 380 of 1,900 windows, LVS); reset bound at u_chan3/core_rst_n +7.6 ps; mutants 29 of 30 and 19 of 20 (93.3% and 95.0% by the design's own bench); lines 98.8%, branches 97.9%; static drop 2.284%; bench 45 s; 74 min. make route afterwards rebuilt the same final DEF of the top under 9e4685d, whose closing ECO no longer carries the reset buffer swap",d7ab3eb,
