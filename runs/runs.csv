run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
table_A,bpu_table,global route,0.0136,0,0.0108,0,,1899,"RTL 5117d36; core 73.386 um, netlist 11,686 cells, hold margin 10 ps, 51.5%; flow estimate"
table_A_bank_clocks,bpu_table,clock tree,0.0188,0,0.0101,,,1910,"RTL 5117d36; bank clock pins off their gates during the tree: bank clock 278 ps, 737 hold buffers; rejected"
table_B,bpu_table,global route,0.0133,0,0.0101,0,,1888,"core 72.954 um, netlist 11,686 cells, 51.7%; flow estimate"
table_B2,bpu_table,final,,,,0,0,1967,"core 72.954 um, netlist 12,379 cells, 53.9%; not signed off, flow report read hold -2.7 ps"
table_C,bpu_table,final,0.0220,0,0.0177,0,0,1991,"core 74.844 um, netlist 12,379 cells, hold margin 20 ps, 52.1%; sign-off slack, electrical, clocks pass"
table_C2,bpu_table,final,0.0152,0,0.0200,0,0,2427,"core 74.844 um, netlist 15,189 cells, 63.5%; global-route estimate, not signed off"
table_D,bpu_table,final,0.0309,0,0.0162,0,0,2426,"core 84.456 um, netlist 15,189 cells, 51.9%; sign-off slack, electrical, clocks pass"
table_E,bpu_table,final,0.0360,0,0.0154,0,0,2398,"RTL f8f6c3f; core 84.456 um, netlist 14,900 cells, 51.3%; sign-off slack, electrical, clocks pass; views written"
top_10,bpu,placement,0.0805,0,0.0247,,,1821,"partition 85.32 um, die 602.1 x 120.42, hub 53.46, channels 5.4; slow corner, ideal clocks"
top_10,bpu,clock tree,0.0542,0,0.0100,,,1922,"trunks, partition branches and pads, hub tree balanced to the partitions' registers; flow estimate"
top_10,bpu,global route,0.0748,0,0.0118,0,,2338,"flow estimate; 4,760 repair buffers and 1,436 hold buffers in all"
top_10,bpu,final,0.0821,0,0.0116,0,0,2338,"sign-off slack, electrical, clocks, sdc, constrained, exceptions pass; clk latency 522 ps; B0 budgets +12.2 ps by the router"
top_11a,bpu,final,0.0549,0,0.0105,0,0,2284,"grid rebuilt above M6 and over the checkpoint macros, clock as top_10; sign-off slack, electrical, clocks pass; layout passes, drop 1.33% VDD, 1.24% VSS; clk latency 538 ps"
top_11,bpu,placement,0.0805,0,0.0241,,,1819,"grid of top_11a; slow corner, ideal clocks"
top_11,bpu,clock tree,0.0368,0,0.0104,,,1871,"trunk ends in the south strip, branches padded by the extracted wire capacitance; flow estimate"
top_11,bpu,global route,0.0753,0,0.0109,0,,2261,"flow estimate; 4,701 repair buffers and 677 hold buffers in all"
top_11,bpu,final,0.0848,0,0.0094,0,0,2261,"sign-off slack, electrical, clocks pass; layout passes, drop 1.33% VDD, 1.24% VSS; clk latency 417 ps"
top_12,bpu,final,0.0956,0,0.0102,0,0,2278,"trunk to the westernmost channel, branches at each channel, repeaters every 250 um; SIGNOFF PASS; clk latency 354 ps, drop 1.33%"
table_G,bpu_table,final,0.0485,0,0.0180,0,0,2431,"release 1.0, commit c35f040; RTL after the update-path review (dc1aa19), SLVT clock tree; SIGNOFF PASS with --release; 52.6%, 24.6 mW"
top_14,bpu,final,0.0573,0,0.0109,0,0,2116,"release 1.0 A0, commit c35f040; SLVT trunk and tree, pads trimmed on extracted arrivals, crosstalk repair off; SIGNOFF PASS with --release; clk insertion 301.0 ps mean, drop 1.33%, 198.3 mW"
top_B0,bpu,final,0.0471,0,0.0109,0,0,2114,"release 1.0 B0, ECO on top_14: update bus to the south edge, 193 repeaters removed and 90 pin buffers added (1.97%); B0 budgets; SIGNOFF PASS"
top_B1,bpu,final,0.0467,0,0.0109,0,0,2129,"release 1.1 B1, commit 3fb6427, functional ECO on top_B0: TBL_DIS registers, 51 hit masks, 5 operation masks, read and write paths, 101 cells added (0.71%), none moved; SIGNOFF PASS with --release; 199.3 mW, drop 1.35%"
table_1080_A,bpu_table_1080,final,0.0247,0,0.0153,0,0,2464,"grade 1,080 MHz, synthesis at 925.926 ps; the pin placer moved 104 of 111 pins with no path calling for it; path classes; rejected"
table_1080_B,bpu_table_1080,final,0.0381,0,0.0184,0,0,2432,"grade 1,080 MHz, netlist of table_1080_A, pins held at run G's; sign-off setup +38.1 ps, hold +18.4 ps; 52.6%, SLVT 4.2%, 27.5 mW; views written"
top_1080_1,bpu_1080,final,0.0531,0,0.0079,0,0,2122,"grade 1,080 MHz exploration on the released partition views, synthesis at 925.926 ps; flat class report, top classes only"
top_1080_2,bpu_1080,global route,0.0177,0,0.0109,0,,2091,"port registers beside their pins; one more hold buffer on the request paths and the loop 66 ps worse; rejected"
top_1080_3,bpu_1080,final,0.0875,0,0.0107,0,0,2144,"grade top on the bpu_table_1080 views, released regions and clock; SIGNOFF PASS with --record, commit 7c728d8; latency 287 ps, drop 1.52%, 223.1 mW"
C0_A,bpu_table_c0,final,0.0483,0,0.0180,0,0,2480,"revision C0, spare ECO on run G: 30 groups, 420 spare cells (2.45%), none of run G's cells moved; SIGNOFF PASS with --record; 53.6%, reach 17.6 um at worst"
top_C0,bpu_c0,final,0.0467,0,0.0096,0,0,2176,"revision C0, spare ECO on top_B1 with C0_A's views: 30 groups, 420 spare cells (2.93%), none of B1's cells moved; SIGNOFF PASS with --record; window 66.1 / 32.7 ps as B1"
top_C1_1,bpu_c1,final,-0.1102,-0.3026,0.0096,0,0,2176,"revision C1, metal-only on top_C0, each spare nearest to all of its inputs: 19 select gates and 5 constants taken, nothing added or moved; setup misses into uq_valid_q[4] (the ECO session read +83.0 ps without the derates)"
top_C1_2,bpu_c1,final,-0.1382,,0.0096,0,0,2176,"gates on the decodes' paths placed by their late inputs and loads, constants mapped last; the groups by u3 ran out of AOI21 and NOR2 and the chain got longer; rejected"
top_C1_3,bpu_c1,final,-0.1075,-0.2779,0.0096,0,0,2176,"as top_C1_2 with the repeater on table 4's allocation passed over; SIGNOFF OPEN with --record, only setup open; C1 not signed off (signoff/pending)"
C0_B,bpu_table_c0,final,0.0483,0,0.0180,0,0,2484,"revision C0 with the spare mix by shape, spare ECO on run G: 30 groups, 420 spare cells (2.45%, 53.4 um2), none of run G's cells moved; SIGNOFF PASS with --record; 53.7%, reach 17.1 um at worst"
top_C0_B,bpu_c0,final,0.0470,0,0.0097,0,0,2180,"revision C0 with the spare mix by shape, spare ECO on top_B1 with C0_B's views: 30 groups, 420 spare cells (2.93%, 50.7 um2), none of B1's cells moved; SIGNOFF PASS with --record; window 66.1 / 32.7 ps as B1"
top_C1_4,bpu_c1,final,-0.0314,-0.0337,0.0097,0,0,2180,"revision C1 on top_C0_B: allocates[] on the AND gates' displaced pins, select written in spare cells, two spares on each decode's path, 45 spares taken; SIGNOFF OPEN with --record, only setup open (two endpoints, from TBL_DIS bit 3); window fails (late side -46.7 ps); C1 not signed off"
top_C1_5,bpu_c1,final,0.0172,0,0.0097,0,0,2180,"revision C1 on top_C0_B, fifth attempt: enables through the fix's own x4 spare buffers at their registers (x2 buffers after them), B1's repeaters at C0's loads, mapping planned by a stage model, 54 spares taken; SIGNOFF PASS with --record; flat timing +5.3 ps, window 66.2/32.7 ps against B1's 66.1/32.7"
D0_trial_1,bpu_table_d0,final,0.0514,0,0.0185,0,0,,"D0 draft 7862614: queue as a head register and 39 gated slots (one array), 8 gated merge data registers, chain by place; 1,676 hold buffers, 47.7% at global route; 21.249 mW on the basis (run G 24.591); mutants 26/30, 18/20 with three undecided on the slot array; sign-off runs of the trial only, not a release"
D0_trial_2,bpu_table_d0,final,0.0527,0,0.0185,0,0,2201,"D0 draft 39de48c: each slot in its own generate scope; 1,741 hold buffers, 47.6%; 21.302 mW; mutants 27/30, 20/20"
D0_trial_3,bpu_table_d0,final,0.0342,0,0.0172,0,0,2080,"D0 draft 39de48c with the chain ordered by gate (98011e0): 170 hold buffers, 45.1%; 21.230 mW, tables 0 to 5 sum 118.99 mW; bench, gatesim, coverage, equiv, clocks, electrical, routing, placement pass; the trial the D0 targets come from"
D0_1,bpu_table_d0,global route,0.0169,0,0.0198,0,,2113,"D0 RTL d7861d8 on the derived outline (79.434 x 89.64 um), the tree builder's own tree with the gates as sinks: every register at 162 to 166 ps at global route against run G's 144 to 146 (flow estimate), 248 hold buffers, 50.9%; rejected"
D0_2,bpu_table_d0,final,0.0505,0,0.0162,0,0,2119,"as D0_1 with the gates on a branch of their own at the clock pin (flow/bpu_table_d0/clock_tree.tcl): clock 124.5 ps mean at SS (run G 120.2), port skew 5.4 ps, 163 hold buffers; spares by eco/spares.tcl (26 groups, 364 cells within the plan's 3%, no spare flop behind a gate, at most two a leaf); SIGNOFF PASS with --record; 51.1%, 21.329 mW"
top_D0_2,bpu_d0,clock tree,,,,,,,"D0 top from synthesis on D0's RTL and the D0 partition's views, one 72 ps hold target both ways on the crossing paths: the window on the clock-tree database 60.7 ps late, 87.6 ps early, under B1's 66.1 plus 3; rejected"
top_D0_3,bpu_d0,final,0.0363,0,0.0100,0,0,2168,"four crossing targets of their own (74 ps late, 41 ps early): window 86.4/53.3 ps on the clock tree, 114.0/71.9 at the end; every sign-off check but the record passes, 178.36 mW; C0's 30 spare groups 3.00% of 13,981 cells and one cell 20.5 um from a spare type; rejected"
top_D0_4,bpu_d0,final,0.1019,0,0.0106,0,0,2170,"as top_D0_3 on the partition's final views (26 spare groups), 29 hub spare groups within 3%: window 85.3/52.2 ps on the clock tree, 116.4/70.6 at the end, no late-side path below 66.1 ps; insertion 301.0 ps; SIGNOFF PASS with --record, 178.16 mW; the trunk kept two repeaters (148.4 ps of slew at the far branches), so top_D0_5 replaces it"
top_D0_5,bpu_d0,final,0.0935,0,0.0098,0,0,2172,"as top_D0_4 with a clock-trunk repeater every 200 um (flow/bpu_d0/clock_trunk.tcl): three repeaters as B1's, where two left 148.4 ps of slew at the westernmost branches; 30 spare groups within 3% of 14,177 cells; window 84.7/55.1 ps on the clock tree, 113.0/68.9 at the end; insertion 289.1 ps; SIGNOFF PASS with --record, 178.21 mW"
D0_2_release,bpu_table_d0,final,0.0505,0,0.0162,0,0,2119,"release 1.5, commit b214b97; D0_2 built again from synthesis by make release, final DEF byte-identical; SIGNOFF PASS with --release (29 checks) on the locked outline 79.434 x 89.64 um; 21.329 mW, drop 0.28%, 51.7%"
top_D0_5_release,bpu_d0,final,0.0935,0,0.0098,0,0,2172,"release 1.5, commit b214b97; top_D0_5 built again from synthesis by make release, final DEF byte-identical; SIGNOFF PASS with --release (31 checks, frozen to B1's final DEF); 178.215 mW, insertion 289.1 ps, window 113.0/68.9 ps (84.7/55.1 on the clock tree), drop 1.34%"
D0_2_shift,bpu_table_d0,final,0.0505,0,0.0162,0,0,2119,"D0_2 signed off again at c37b5dc on D0's shift constraints (scan_en held at the scan flops' SE pins): layout unchanged, 0 register clock pins without an arrival in shift against 2,122 with the released constraints; shift hold +16.2 ps; SIGNOFF PASS with --record (28 checks)"
top_D0_6,bpu_d0,final,0.1111,0,0.0111,0,0,2202,"RTL c89e753 (both AXI response valids cleared by the pin) on top_D0_5's flow, D0's shift constraints (0 clock pins without an arrival against 388), five planted faults caught; 30 spare groups within 3% of 14,132 cells; window 84.4/52.1 ps on the clock tree, 132.4/54.7 at the end; insertion 304.9 ps; SIGNOFF PASS with --record (31 checks), 178.17 mW, drop 1.33%"
D0_2_readys,bpu_table_d0,final,0.0505,0,0.0162,0,0,2119,"D0_2 signed off again at b273285 with the bench's core-reset ready checks and trials: layout unchanged (spare ECO run again with the hub's new cover, final DEF of release 1.5), 21.329 mW, mutants 27/30 and 20/20; SIGNOFF PASS with --record (28 checks)"
top_D0_7,bpu_d0,final,0.0626,0,0.0106,0,0,2149,"RTL 164b5e2 (req_ready and upd_ready gated by the synchronized core reset) on top_D0_6's flow; the square cover needed 33 spare groups against 29 within 3% of 13,710 cells, the hub's diamond cover (e81369c) 23 and 29 in all; window 86.8/52.7 ps on the clock tree, 118.2/64.3 at the end; insertion 302.5 ps; SIGNOFF PASS with --record (31 checks), 178.20 mW, drop 1.34%, faults 5 of 5"
