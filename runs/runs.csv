run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
ln_table_rom,2026-12-25,2817f4b,synth,,,,,,,,stopped in the memory check on the 25600-bit ln table ROM; SYNTH_MEMORY_MAX_BITS raised to 32768
unit_regions,2026-12-25,2817f4b,global_place,,,,,,,,GPL-0304 diverged with a region per unit group; regions left out (corrector and reciprocal were placeholders)
placement_9_banks_repair_first,2026-12-25,37cb30d,detail_place,-2.238,-42.16,-0.468,,,530073,45.5,setup repaired before legalization; legalization undid it (-0.010 before)
placement_9_banks_one_buffer_round,2026-12-25,37cb30d,detail_place,-0.589,-1.39,-0.468,,,,45.5,legalize then buffer once then size; density 0.60
placement_9_banks,2026-12-25,37cb30d,global_place,-4.044,-212.77,-0.457,,,,45.5,CI stage; before setup repair; density 0.50
placement_9_banks,2026-12-25,37cb30d,detail_place,0.041,0.00,-0.449,,,530739,45.5,density 0.50; slow corner; ideal clocks; hold not repaired before the tree
placement_9_banks_scan,2026-12-25,8f7acab,detail_place,0.054,0.00,-0.409,,,,46.0,nine-stage corrector; scan chains stitched after global placement; slow corner; ideal clocks
placement_gap_blockage,2026-12-25,274a01f,detail_place,0.061,0.00,-0.426,,,,46.0,blockage over the gap between strip pairs; every bank's update logic in its channel
routing_9_banks_first,2026-12-25,8f7acab,final,-1.825,-46.06,-0.100,0,0,629788,47.0,first pass; repair with placement-level margins; extracted func slow; ECO failed on RSZ-0074 and DRT-1010
routing_9_banks,2026-12-25,8f7acab,cts,0.042,0.00,0.016,,,626036,47.0,CTS_BUF_DISTANCE 250; macro clocks beside their read-data registers; func slow and fast; placement estimates
routing_9_banks,2026-12-25,8f7acab,test_hold,0.166,0.00,0.045,,,627535,47.0,scan_capture repair with the scan enable free; worst over func and test modes except the capture readout strobe
routing_9_banks,2026-12-25,8f7acab,global_route,-0.243,-0.67,0.020,0,,637577,47.0,setup margin 0.3; slew target 1.2 ns; 196 diodes; global-route estimates
routing_9_banks,2026-12-25,8f7acab,detail_route,,,,0,0,637757,47.0,no router marker; one antenna net left
routing_9_banks,2026-12-25,8f7acab,final,-1.351,-30.80,-0.156,0,0,637757,47.0,extracted; func slow setup; hold worst of slow and fast
routing_9_banks,2026-12-25,8f7acab,eco,-0.837,-5.87,-0.004,0,0,640370,47.0,one ECO round on extracted wires then a full reroute; three antenna nets left
routing_gap_blockage,2026-12-25,3e47170,final,-1.769,-16.16,-0.117,0,0,,47.0,final floorplan; extracted func slow before the ECO; ln-table outputs
routing_9_banks_eco_two_rounds,2026-12-25,8f7acab,eco,-1.248,,-0.126,0,0,,47.0,second ECO round with a full reroute made slack worse (round one -0.837); ECO_ROUNDS set back to 1
routing_gap_blockage,2026-12-25,3e47170,eco,-1.095,-8.23,0.027,0,0,,47.0,two ECO rounds on extracted wires (-0.990 after the first); the ln-table paths stay; crossings and constrained pass on this layout
routing_outline_53,2026-12-25,f28da84,detail_place,0.267,0.00,-0.425,,,558651,55.0,core 1700 x 3160 from 53% of the synthesized netlist; ten-stage corrector; gap rows under fixed fillers; slow corner; ideal clocks
routing_outline_53,2026-12-25,f28da84,cts,0.250,0.00,0.042,,,641219,56.0,no obstruction moves; balanced levels; 26 repeaters on clock wires over 450 um; func slow and fast
routing_outline_53,2026-12-25,f28da84,global_route,0.113,0.00,0.047,0,,663682,57.0,-11.644 ns before repair on the ln-table wires around bank 8; global-route estimates
routing_outline_53,2026-12-25,f28da84,detail_route,,,,0,0,663894,57.0,no router marker; no antenna violation
routing_outline_53,2026-12-25,f28da84,final,-1.813,-16.01,-0.045,0,0,663894,57.0,extracted; ln table west of bank 8 and its consumers east of it
routing_outline_53,2026-12-25,f28da84,eco,-1.340,-2.86,-0.091,0,0,668484,57.0,one ECO round on extracted wires then a full reroute; five ln-table endpoints fail
floorplan_1800_wide_west,2026-12-25,f28da84,global_route,-0.007,-0.01,0.030,0,,656925,56.0,core 1800 x 2980 with the strips 300 um from the west edge; -9.480 ns before repair; no gain over 1700 x 3160; not adopted
routing_pocket_keepout,2026-12-25,afac890,detail_place,0.213,0.00,-0.440,,,569003,55.0,pocket beside bank 8 under fixed fillers during placement; 104 chained repair buffers removed; ideal clocks
routing_pocket_keepout,2026-12-25,afac890,cts,-0.066,-0.07,0.052,,,661869,57.0,56 repeaters on clock wires; ro_clk toggle register aligned with the readout registers
routing_pocket_keepout,2026-12-25,afac890,global_route,-0.713,-32.65,-0.390,0,,697600,57.0,ln table in one block east of bank 8; bank 2 update loop takes hold buffers against 0.46 ns of skew from the routed clock wires
routing_pocket_keepout,2026-12-25,afac890,detail_route,,,,0,0,697600,57.0,no router marker
routing_pocket_keepout,2026-12-25,afac890,final,-1.200,-14.82,-0.011,0,0,697927,57.0,extracted; bank 2 read_count loop through hold delay cells; multiplier slices; mapper offset
routing_pocket_keepout,2026-12-25,0ce6c57,eco,-1.200,-14.82,-0.011,0,0,697927,57.0,the ECO round read -2.180 ns setup and -0.297 ns hold after its reroute; the stage kept the routed database
routing_clock_balance,2026-12-25,d4e8a86,detail_place,0.213,0.00,-0.440,,,569015,55.0,chains end next to their scan-out buffers; synchronizer pairs kept together
routing_clock_balance,2026-12-25,d4e8a86,cts,0.148,0.00,0.049,,,675285,57.0,tree builder keeps branch points off the macros; 147 repeaters; 58 late leaves moved and 52 early ones delayed; core reset on a buf_8 tree
routing_clock_balance,2026-12-25,d4e8a86,test_hold,0.210,0.00,0.100,,,678271,57.0,scan_capture with the scan enable free
routing_clock_balance,2026-12-25,d4e8a86,clock_balance,-4.066,-178.41,-0.742,0,,,57.0,global routes before repair; 15 late leaves moved and 203 early ones delayed (299 buffers)
routing_clock_balance,2026-12-25,d4e8a86,global_route,-0.757,-7.52,-0.042,0,,705756,57.0,multiplier product registers against operands from late leaves
routing_clock_balance,2026-12-25,d4e8a86,detail_route,,,,0,0,706333,58.0,no router marker
routing_clock_balance,2026-12-25,d4e8a86,final,-0.684,-4.02,-0.078,0,0,706333,58.0,extracted; mapper bin_valid and multiplier product registers
routing_clock_balance,2026-12-25,d4e8a86,eco,-0.950,-7.03,0.063,0,0,,58.0,trial ECO with slew and fanout repair on the routed nets; not kept
routing_clock_balance,2026-12-25,b876928,eco,-0.419,-1.21,0.046,0,0,706710,58.0,sizing and pin swaps for setup then 6 hold buffers; only the touched nets rerouted
routing_clock_balance,2026-12-25,b876928,eco,-0.482,-1.65,0.049,0,0,,58.0,trial ECO that balanced the trees again on the extraction first; not adopted
routing_clock_balance,2026-12-25,ed36c9e,eco,-0.424,-1.20,0.046,0,0,707721,57.5,scan-mode alignment of the ADC-domain tree; two delay cells behind each sample pad; macro-pin drivers upsized; the final layout
clock_trial_no_obstruction,2026-12-25,d4e8a86,cts,-0.325,-3.80,-0.891,,,,57.0,corridor repeaters with -no_obstruction_aware; leaves 3.78 to 6.11 ns at the estimates; not adopted
clock_trial_pad_repeaters,2026-12-25,d4e8a86,global_route,,,,81,,,57.0,repeaters also on the nets between the clock pads and their ports; 81 overflow in the pad ring; nets with a port left alone since
useful_skew_trial,2026-12-26,e1b6a2c,useful_skew,-0.912,,-0.309,,,,,first version: the tree builder's dummy inverter on every leaf net made no leaf qualify; stopped before routing
useful_skew_trial,2026-12-26,e1b6a2c,useful_skew,-0.396,,-0.325,,,,,second version: hold at every input limited the leaves; stopped before routing
routing_useful_skew,2026-12-26,e1b6a2c,eco,-0.902,-12.47,0.048,0,0,707721,57.5,the repair stage's database timed with each corner's capacitance (1.12 and 0.88); equal to sign-off
routing_useful_skew,2026-12-26,f4b4b88,useful_skew,0.040,0.00,0.022,0,0,708956,57.5,57 leaf delays; 5 toggle buffers; 3 resized; 35 hold buffers; 65 nets routed again; the final layout
clean_rebuild,2026-12-26,156cb78,global_route,,,,3,,,,make signoff on a fresh clone: GRT-0116 after the repairs; 3 gcells at the west mouth of the N2-S2 gap; 4_1_cts differs from run to run
clean_rebuild_full_reroute,2026-12-26,156cb78,global_route,,,,3,,,,trial: full route of every net after the repairs; same column congested; not committed
clean_rebuild_metal3_045,2026-12-26,156cb78,global_route,,,,5,,,,trial: full route with the Metal3 reservation at 0.45; same column congested; not committed
clean_rebuild_region_adjust,2026-12-26,156cb78,global_route,,,,2934,,,,trial: region adjustments over the gap's mouth; far worse; not committed
cts_repeatability,2026-12-26,dc2f748,cts,0.139,0.00,0.065,,,,,four runs of 4_1_cts (two at 4 threads; two at 1) byte-identical after sorting the macro leaves by name; before the change two 1-thread runs differed
clean_rebuild,2026-12-26,dc2f748,global_route,-0.470,-2.52,-0.022,0,,,,make signoff on a fresh clone: passed global route; ended in detailed routing when the machine was shut down
clean_rebuild,2026-12-26,dc2f748,useful_skew,0.041,0.00,0.043,0,0,705760,57.5,make signoff from an empty build folder on a new machine; flow figures (func); sign-off FAIL: scan-mode hold -0.086; ro_data[1] output setup -0.029; capture port skew 0.573
test_hold_scratch,2026-12-26,d981f01,test_hold,-0.265,-0.71,0.056,0,0,,,scratch copy: 7_1 with stronger readout drivers and 0.15 ns toggle lead; 7_2 capture-mode hold repair (15 buffers); setup figure opened by the free scan enable
clean_rebuild,2026-12-26,d981f01,test_hold,0.040,0.00,0.056,0,0,706032,57.5,make signoff SIGNOFF_ARGS=--record on the same build folder; sign-off OPEN with only the top_layer tool row; own checks pass
route_usage,2026-12-26,d981f01,global_route,-0.470,-2.52,-0.022,0,,,,make route-usage on the clean rebuild's global-route database: N2-S2 west mouth 10 free horizontal tracks at worst; N2-S2 body 0 at the N2 macro gap; 367 of 371 gcells of the N2 macro gap with 2 or fewer free vertical tracks
route_margin,2026-12-26,d981f01,global_route,,,,211,,,,route-margin commands by hand on the clean rebuild's test-hold database: one routable track less per layer over gaps and mouths; GRT-0116; 16 gcells at the N2-S2 west mouth (column of the TopMetal1 via stacks) and 192 beyond the core's east edge
clean_rebuild,2026-12-26,098b8ad,global_route,,,,,,,,gap between the strip pairs 120 um; GRT-0116 in the incremental route after the timing repairs
route_margin,2026-12-26,098b8ad,global_route,,,,0,,,,first global route with the capacity cut ended without overflow; stopped by hand in the second stage when the gap was returned to 100 um
test_hold_held,2026-12-26,90c52a9,global_route,-1.516,-22.72,-0.021,0,,,,scratch: test-mode setup repair with the scan enable held on the tree database of d981f01; global route passed; setup -1.516 against -0.470
route_margin,2026-12-26,7b64dac,global_route,,,,0,,,,no via stacks in the gap's mouths: first global route with the cut ended without overflow after 21 extra iterations; GRT-0116 in the incremental route after the repairs
clean_rebuild,2026-12-26,7b64dac,useful_skew,-0.215,-0.36,0.039,0,0,,,no via stacks in the gap's mouths; global route passed at -1.871 (TNS -37.72); 6_final -1.135; 7_eco -0.725; 7_1 -0.215 at the flow's estimate; run at low priority beside the rebuild of record and stopped in 7_2
clean_rebuild,2026-12-26,43a5ac6,test_hold,0.083,0.00,0.060,0,0,706021,57.5,make signoff SIGNOFF_ARGS=--record in a fresh clone from an empty build folder; sign-off OPEN with only the top_layer tool row; die_area_um2 goal passes; flow figures equal sign-off's (setup +0.083; capture setup with the scan enable held)
route_margin_probe,2026-12-26,43a5ac6,global_route,,,,93,,,,scratch: every net routed again with the capacity cut on the post-repair 5_1 database; 82 overflowing gcells (19 at the gap's west mouth and 48 beyond the core's east edge)
route_margin_probe,2026-12-26,7b64dac,global_route,,,,11,,,,scratch: the same on the post-repair database of the grid without stacks in the gap's mouths; 11 overflowing gcells (10 at the gap's west mouth on the readout multiplexer's and corrector's nets)
corrector_region,2026-12-26,5dd9f67,detail_place,,,,,,,,scratch: the corrector in one inclusive region south of the gap (59% of the free core); global placement diverged and reverted with overflow 0.245, the other cells pressed into the north; DPL-0017 in detailed placement
release_1_0,2026-12-26,86c3c70,test_hold,0.083,0.00,0.060,0,0,706021,57.5,make signoff SIGNOFF_ARGS=--record and make handoff in a fresh clone from an empty build folder; sign-off OPEN with only the top_layer tool row; every own check passes; BIST names each of the nine banks; 14 hand-off views; databases byte for byte those of 43a5ac6
gap_keepout_whole_fillers_cts,2026-12-26,667faf7,detail_place,-0.886,-4.78,-0.410,,,,,scratch: keep-out over the whole gap with its fillers kept until the tree stage as before; the first legalization moved a cell 581 um (235 um at 86c3c70) and the buffered paths lost 1.8 ns; stopped
gap_keepout_whole_density,2026-12-26,667faf7,detail_place,-0.170,-0.47,-0.447,,,,,scratch: the same with PLACE_DENSITY 0.55; stopped with the run above because the legalization was the same
gap_keepout_whole_stacks,2026-12-26,667faf7,global_route,,,,,,,,scratch: keep-out over the whole gap without the grid change; the incremental route after the repairs stopped with GRT-0116 with no capacity cut
gap_keepout_whole,2026-12-26,667faf7,test_hold,0.008,0.00,0.045,0,,,,scratch seeded with stage databases of identical inputs: 5_1 -1.340; 6_final -0.828; 7_eco -0.699; 7_1 +0.007; figures not valid: the tree balancing of 4_1 had left two clock leaves on a freed net (nine bin_mapper registers unclocked); the test-mode hold repair then broke the functional FIFO crossing bound by 1.553 ns (func slow)
route_margin_probe,2026-12-26,667faf7,global_route,,,,0,,,,scratch: every net routed again with the capacity cut on the post-repair 5_1 database of the run above; no overflow (82 gcells at 86c3c70)
route_margin,2026-12-26,667faf7,global_route,,,,0,,,,route-margin commands on the 4_2 database of 667faf7: first global route with the cut ended without overflow; the incremental route after the repairs stopped with GRT-0116; every net of that database routed again from the start with the cut: no overflow
gap_mouths,2026-12-26,f9d466a,global_route,,,,,,,,make signoff from an empty build folder: keep-out to the halos only in the 150 um mouths of the gap; the incremental route after the repairs stopped with GRT-0116 with no capacity cut; run stopped
clean_rebuild,2026-12-26,a791b66,global_route,,,,,,,,make signoff from an empty build folder: keep-out over the whole gap with the grid change and the clock-balance fix; no stale connection at 4_2 (setup +0.228); the incremental route after the repairs stopped with GRT-0116 with no capacity cut
route_margin,2026-12-26,a791b66,global_route,,,,0,,,,route-margin commands on the 4_2 database of the rebuild above: both global-route stages with the capacity cut ended without overflow (PASS)
full_reroute_fallback,2026-12-26,a791b66,global_route,-6.549,-109.38,-0.743,0,,,,scratch: the global-route stage with a full route after an overflowing incremental route (not committed) on the 5_0 database above; no overflow; setup lost to the new routes; stopped in detailed routing
split_incremental,2026-12-26,a791b66,global_route,,,,,,,,scratch: the global-route stage with an incremental route between the setup and the hold repair (not committed) on the 5_0 database of the rebuild of a791b66; that route stopped with GRT-0116 after the setup repair alone
clean_rebuild,2026-12-26,b01ef90,test_hold,0.083,0.00,0.060,0,0,706021,57.5,make signoff SIGNOFF_ARGS=--record from an empty build folder: release 1.0 with the three flow fixes; every stage database and the DEF byte for byte those of 86c3c70; sign-off OPEN with 27 passed and only the top_layer tool row open; own checks still running when recorded
front_end_abort_from_empty,2026-12-27,0a3ba62,test_hold,-0.619,-1.07,-0.004,0,0,,,make gds from an empty build folder with the front-end and ABORT fix and the routed stages of release 1.0; 6_final setup -1.445 ns on a nand2_2 driving 0.37 pF into product_part[1][28]; 7_eco -1.376; useful skew -0.618; stopped in the GDS
slow_driver_buffers,2026-12-27,0a3ba62,useful_skew,-0.337,-0.34,0.023,0,0,,,scratch: 7_eco with a buf_8 beside each driver with negative slack and over 0.8 ns of slew (8 nets) gave -0.365; one useful-skew round then -0.337 on product_part[1][26]
wire_repeaters,2026-12-27,0a3ba62,eco,-0.730,-2.47,0.053,0,0,,,scratch: the same with a 0.5 ns slack margin and a buf_8 halfway along wires with over 0.2 ns of delay (25 drivers and 18 repeaters); a repeater before an existing wire buffer added 0.589 ns; not kept
second_skew_round,2026-12-27,0a3ba62,test_hold,-0.053,-0.05,0.054,0,0,708770,,scratch: one more skew round on the routed result; scratch sign-off failed slack (-0.053 ns on the ln-table decode behind an o21ai_1 with 1.37 ns of slew) and electrical (hold8483/X 391.7 fF) and clocks (459 ps at a bank register's clock pin); power 46.01 mW over the sustained accumulation
front_end_abort,2026-12-27,642eecb,test_hold,0.106,0.00,0.054,0,0,708864,57.5,run of record: make signoff SIGNOFF_ARGS=--record on stages built in two clones with the build inputs of 642eecb; SIGNOFF OPEN with 28 passed and only the top_layer tool row open; power 45.98 mW over the sustained accumulation; own checks pass except the scan tail distance of chains 3 and 5 (231 and 206 um)
scan_tail_first_signoff,2026-12-27,805d9b2,test_hold,0.024,0.00,0.052,0,0,,,make signoff SIGNOFF_ARGS=--record from an empty build folder with the scan tails matched within 120 um (stopped once by mistake in 7_eco and resumed); sign-off FAIL and stopped after drc: four macro pins over their slew limit (bank 6 B_BIST_ADDR[0] 0.702 ns of 0.595 from a hold delay cell) and capture-mode output setup -0.200 ns from chain 1's tail to ro_data[1]
scan_tail_matching,2026-12-27,79d0ac0,test_hold,0.024,0.00,0.030,0,0,718265,57.7,run of record: make signoff SIGNOFF_ARGS=--record on the same build folder with 7_2_test_hold and the GDS built again; SIGNOFF OPEN with 28 passed and only the top_layer tool row open; every own check passes (scan tails 42 to 113 um); power 45.73 mW over the sustained accumulation
antenna_before_diodes,2026-12-28,56f4fa2,test_hold,,,,,,,,make gds at 56f4fa2 (stages to 4_2_test_hold shared with the run below) and scripts/antenna_strict.py on its GDS: two nets into SRAM pins over the limit of 200 (bank 6 A_BIST_ADDR[0] 228 on Metal2; bank 0 A_BIST_ADDR[5] 221 on Metal4)
macro_diodes_reserve,2026-12-28,d287aa2,clock_balance,,,,,,,,first 5_0_clock_balance with the macro diodes left to the legalizer: stopped on its own report with 589 pins or gates without a diode within 40 um (farthest 75.6 um)
macro_diodes_congestion,2026-12-28,d287aa2,global_route,,,,4,,,,5_1_global_route: incremental route after the hold repair left 4 overflow on Metal5 at the west mouth of the gap; the full route then had none; the stage then failed check_placement on the padding of 1648 fixed diodes
macro_diodes_setup,2026-12-28,d287aa2,useful_skew,-0.154,-0.15,0.050,0,0,,,7_1_useful_skew without the shortened delay cells: saturate register 0.154 ns short through two dlygate4sd3_1 with 0.40 and 0.51 ns of hold to spare
macro_diodes,2026-12-28,d287aa2,test_hold,0.064,0.00,0.050,0,0,735554,58.0,run of record: rebuilt from empty with a diode beside each SRAM input and each gate that an SRAM drives; signoff --record OPEN with 28 passed and only the top_layer tool row open; own checks pass but check-antenna (one sample-FIFO net at 202 on Metal2 against 200); power 45.80 mW
