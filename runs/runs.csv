run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,note
synth_1,fhc_slice,1_synth,,,,,,11743.9,20692,,tracker depth 16; synthesis estimate met with 2 ps; hold and drc not measured
synth_1,fhc_top,1_synth,,,,,,,53900,,first RTL; ring reset path missed by 54 ps; hold and drc not measured
fhc_slice_place_1,fhc_slice,3_4_detail_place,24,,,,,,,53.6,24 chains of up to 291 flops; TNS overflow area and cells not kept; hold and drc not measured
fhc_top_place_1,fhc_top,3_4_detail_place,-75,,,,,,,43.5,functional paths -42 ps; 36 core chains of up to 481 flops; hold and drc not measured
fhc_top_outline_a,fhc_top,3_4_detail_place,13.8,0.0,,13329,,10362.6,56427,44.0,core 471.6 x 218.2 um; strip 46 um; area without macros; hold and drc not measured
fhc_top_outline_b,fhc_top,3_4_detail_place,11.7,0.0,,854,,10626.4,59433,40.3,core 471.6 x 224.1 um; strip 52 um; taken; hold and drc not measured
fhc_top_outline_c,fhc_top,3_4_detail_place,37.3,0.0,,15534,,11071.0,66603,42.3,core 483.6 x 218.2 um; channels 8 um; spares out of reach; hold and drc not measured
fhc_top_outline_d,fhc_top,3_4_detail_place,6.4,0.0,,23275,,10650.7,59564,51.4,core 471.6 x 212.2 um; strip 40 um; hold and drc not measured
fhc_top_outline_a_routability,fhc_top,3_4_detail_place,-18.5,-18.5,,24168,,10865.7,60487,46.2,outline A with routability-driven global placement; hold and drc not measured
place_2,fhc_slice,3_4_detail_place,40.8,0.0,,45,,4335.5,25899,53.9,28 chains of up to 250 flops; IR 0.52%; area without macros; hold and drc not measured
place_2,fhc_top,3_4_detail_place,11.7,0.0,,854,,10626.4,59433,40.3,70 chains of up to 255 flops; 224 stage flops; IR 1.11%; hold and drc not measured
fhc_slice_route_1,fhc_slice,3_4_detail_place,20.1,0.0,,16,,4236.9,25503,52.7,ideal clocks; RTL changed since place_2; area and cells without SRAMs; hold not measured
fhc_slice_route_1,fhc_slice,4_1_cts,-10.4,-16.3,-27.6,,,4330.9,25974,53.8,before repair; insertion 238.8 to 268.2 ps at SS; SRAMs on leaf-level buffers of their own
fhc_slice_route_1,fhc_slice,4_2_repair,29.4,0.0,7.1,,,4529.2,28449,56.3,705 port buffers; 1990 hold buffers; spread 29.6 ps at SS
fhc_slice_route_1,fhc_slice,5_1_global_route,16.6,0.0,6.1,14,,4625.2,29418,57.5,overflow against the adjusted capacity only; 962 more hold buffers
fhc_slice_route_1,fhc_slice,5_2_route,,,,,4,,,,M4 spacing at the tag SRAMs' rd_out[0] pins; no antenna rules in the kit
fhc_slice_route_1,fhc_slice,6_final,23.3,0.0,5.4,,4,4625.2,29418,57.5,extracted; insertion 231.5 to 262.2 ps and spread 30.7 ps at SS; shift hold 5.4 ps
signoff_fhc_slice_1,fhc_slice,signoff,30.0,0.0,4.1,0,0,4533.9,26958,52.8,whole sign-off run: SIGNOFF PASS (28 checks); utilization by the project's script at detailed placement
route_2,fhc_slice,5_1_global_route,19.7,0.0,9.6,,,,,,limits repair before the timing repairs; second setup pass
route_2,fhc_slice,6_final,24.5,0.0,7.2,,0,,,57.3,extracted; insertion 227.4 to 254.2 ps at SS; same DEF in a second build folder
route_2,fhc_top,5_1_global_route,12.6,0.0,6.8,,,,,,second setup pass at 10% area a period percent; overflow against the adjusted capacity only
route_2,fhc_top,6_final,17.1,0.0,3.5,,0,,,47.3,extracted; own registers at 356.8 to 394.2 ps at SS; shift setup +570 ps; port buffers kept
signoff_fhc_slice_2,fhc_slice,signoff,28.7,0.0,5.8,0,0,4521.9,20380,57.3,whole sign-off run: SIGNOFF PASS (28 checks); recorded
signoff_fhc_top_1,fhc_top,signoff,19.6,,6.0,,91142,12253,47365,,whole run: FAIL on crossings (none listed) lvs (VDD-VSS short) drc (M4 faults from the slice's via overwriting the top's)
signoff_fhc_top_2,fhc_top,signoff,,,,,,,47365,,stopped after electrical failed: fill_valid had no port buffer
own_checks_2,fhc_top,checks,18.0,0.0,4.5,,,,,47.3,flat timing over both sign-off runs at 3 corners and 2 modes; block-wide insertion 415.6 ps and skew 45.9 ps; reset and scan checks pass
own_checks_2,fhc_slice,checks,,,,,,,,57.3,clock insertion 261.6 ps and skew 28.3 ps; reset and scan checks pass; spares 15.5 um
signoff_fhc_top_3,fhc_top,signoff,22.9,0.0,4.4,0,1829,12364,47365,47.3,whole run: SIGNOFF FAIL on drc M4.W.3 alone (slice's via VIA45_1_2_58_58); 28 checks pass; recorded
rtl_freeze,both,rtl,,,,,,,,,RTL frozen at commit d57be04; later changes need a reason from a report a review or a failing test
trial_b,fhc_top,3_4_detail_place,-41.8,-642.4,,166380,,,,,outline attempt: no column and SRAM row in the strip at x 100 um; die 102806 um2; repair stopped at the hold buffer limit
trial_b2,fhc_top,5_1_global_route,4.3,0.0,7.0,0,,,,,outline attempt: no column and SRAM row at the strip's west end; die 104718 um2; aspect 1.87; 5408 tracks over adjusted capacity
trial_n,fhc_top,5_1_global_route,8.8,0.0,6.7,0,,,,44.7,outline attempt taken: slice chain ports on the north edge; strip 46.9 um; die 104758 um2; 2323 tracks over adjusted capacity
signoff_fhc_top_drc,fhc_top,signoff,,,,,0,,,,--only drc on the redrawn SRAM pin vias: no M4.W.3 marker
signoff_fhc_slice_3,fhc_slice,signoff,32.6,0.0,9.9,0,0,4442,20380,56.3,whole run: SIGNOFF PASS (28); chains stitched by clock leaf; hold buffers 1382; recorded
signoff_fhc_top_4,fhc_top,signoff,18.5,0.0,7.2,0,0,11800,47331,49.7,whole run: SIGNOFF PASS (29); die 104759 um2 at its goal; hold buffers 4850; recorded
own_checks_3,fhc_top,checks,13.4,0.0,7.2,,,,,49.7,flat timing over both sign-off runs at 3 corners and 2 modes; block-wide insertion 430.2 ps and skew 47.9 ps; reset and scan checks pass
own_checks_3,fhc_slice,checks,,,,,,,,56.3,clock insertion 263.4 ps and skew 28.1 ps; reset and scan checks pass; spares 15.5 um
signoff_fhc_slice-a1_1,fhc_slice,signoff,32.6,0.0,9.9,0,0,4442,20367,56.3,A1 whole run: SIGNOFF PASS (29) with frozen; 4 spare gates; 13 nets rerouted; recorded
release_1,fhc_slice,signoff,32.6,0.0,9.9,0,0,4442,20380,56.3,make signoff from a clean checkout of 760de54 in 81 minutes: SIGNOFF PASS (28); layouts byte for byte as the working folder's
release_1,fhc_top,signoff,18.5,0.0,7.2,0,0,11800,47331,49.7,make signoff: SIGNOFF PASS (29)
release_1,fhc_slice-a1,signoff,32.6,0.0,9.9,0,0,4442,20367,56.3,make signoff: SIGNOFF PASS (29) with frozen
release_1,fhc_top-a1,signoff,15.9,0.0,7.2,0,0,11800,47362,49.7,make signoff: SIGNOFF FAIL on its own goal alone (hot-handle recovery 95 against 55); pending; 14 spare gates; A1 flat timing +13.8 ps
release_2,fhc_slice,signoff,32.6,0.0,9.9,0,0,4442,20380,56.3,make signoff from a clean checkout of edf964b in 95 minutes: SIGNOFF PASS (28); layouts byte for byte as the working folder's
release_2,fhc_top,signoff,18.5,0.0,7.2,0,0,11800,47331,49.7,make signoff: SIGNOFF PASS (29); hot-handle recovery 55 against the derived 93
release_2,fhc_slice-a1,signoff,32.6,0.0,9.9,0,0,4442,20367,56.3,make signoff: SIGNOFF PASS (29) with frozen
release_2,fhc_top-a1,signoff,15.9,0.0,7.2,0,0,11800,47362,49.7,make signoff: SIGNOFF PASS (30) with frozen; hot-handle recovery 95 against the derived 118
fhc_top_outline_3_a,fhc_top,5_1_global_route,22.9,0.0,6.6,727,,,67302,,811 rows; no crosstalk cures over the slices; 5,810 fewer buffers at global route
fhc_top_outline_3_a,fhc_top,6_final,33.6,0.0,7.6,,0,11451,,47.9,811 rows; no crosstalk cures; repair cells 11,009
fhc_top_outline_3_b,fhc_top,5_1_global_route,-73.0,-4894.4,6.0,3495,,,69119,,796 rows; worst path the fill update bus into slice 0; stopped
fhc_top_outline_3_c,fhc_top,3_4_detail_place,-850.1,-5253.8,,,,,62268,,796 rows with a fill router region; global route stopped with congestion
fhc_top_outline_3_d,fhc_top,5_1_global_route,10.1,0.0,6.5,9113,,,70124,,796 rows; fill ports over the middle of the slice row
fhc_top_outline_3_d,fhc_top,6_final,22.3,0.0,6.8,,0,11592,,52.7,796 rows; final cell area sets the die of 52%
fhc_top_outline_3_e,fhc_top,5_1_global_route,20.3,0.0,6.2,9312,,,69510,,798 rows; taken
fhc_top_outline_3_e,fhc_top,6_final,27.8,0.0,7.1,,0,11638,66445,52.3,798 rows; die 473.7 x 217.6 um; sign-off slack +37.3 ps and +7.0 ps
fhc_top_outline_3_f,fhc_top,5_1_global_route,-46.8,-9343.6,6.1,2427,,,70309,,798 rows with the miss ports over the middle too; notice queue path; stopped
signoff_fhc_top_5,fhc_top,signoff,37.3,0.0,7.0,0,0,11552,47331,52.3,whole run on the 52% outline: SIGNOFF PASS (29); recorded; flat timing +32.6 ps and FF hold +3.4 ps
signoff_fhc_top_5,fhc_top-a1,signoff,37.4,,6.2,,,,,52.3,A1 whole run on the 52% outline killed by the out-of-memory killer with 19 checks passed; no verdict
release_3,fhc_slice,signoff,32.6,0.0,9.9,0,0,4442,20380,56.3,make signoff from a clean checkout of 9a051a9 in 98 minutes: SIGNOFF PASS (28); layouts byte for byte as the working folder's
release_3,fhc_top,signoff,37.3,0.0,7.0,0,0,11552,47331,52.3,make signoff on the 52% outline: SIGNOFF PASS (29); flat timing +32.6 ps and FF hold +3.4 ps
release_3,fhc_slice-a1,signoff,32.6,0.0,9.9,0,0,4442,20367,56.3,make signoff: SIGNOFF PASS (29) with frozen
release_3,fhc_top-a1,signoff,37.4,0.0,6.2,0,0,11552,47362,52.3,make signoff on the 52% outline: SIGNOFF PASS (30) with frozen; flat timing +32.6 ps and FF hold +2.4 ps; recovery 95 against 118
area_recovery_1,fhc_slice,1_synth,,,,,,11575.2,19656,,result queue of 7 entries; synthesis at high effort with an area goal
area_recovery_1,fhc_top,1_synth,,,,,,61497.2,42695,,clock gates in place of hold multiplexers; synthesis at high effort with an area goal
area_recovery_1,fhc_slice,6_final,36.4,0.0,8.7,,0,,24743,54.6,release 1.1 outline; placed cells 24,743
area_recovery_1,fhc_top,6_final,17.6,0.0,1.2,,0,,58617,48.8,release 1.1 outline; placed cells 58,617; block 157,589
area_recovery_1,fhc_slice,signoff,46.4,0.0,8.5,0,0,4309.6,19656,,whole run: SIGNOFF PASS (28); power 63.20 mW
area_recovery_1_790,fhc_top,6_final,15.5,0.0,10.1,,0,,60216,52.4,derived core of 790 rows; hold buffers 5,662; not signed off
area_recovery_1,fhc_top,signoff,24.1,0.0,0.1,0,0,10769,42695,48.8,whole run: SIGNOFF PASS (29); recovery 55 against 93; power 299.55 mW
area_recovery_1,fhc_slice-a1,signoff,46.4,0.0,8.5,0,0,4309.6,19623,,A1 from 4 spare gates on the new A0: SIGNOFF PASS (29) with frozen
area_recovery_1,fhc_top-a1,signoff,24.0,0.0,1.0,0,0,10769,42625,48.8,A1 from 14 spare gates on the new A0: SIGNOFF FAIL (29 passed); slew 0.347 ns at the select spare's input and 0.344 ns at a repair buffer (most 0.32); recovery 95 against 118
area_recovery_2_early2,fhc_top,6_final,8.6,0.0,5.6,,0,,57477,,790 rows; ingest clock gates two buffers up the tree; hold buffers 2826; ingest 55 ps ahead at SS; not taken
area_recovery_2_early1,fhc_top,6_final,9.7,0.0,7.4,,0,,61560,,798 rows; ingest clock gates one buffer up; hold buffers 5765; not taken
area_recovery_2_regions,fhc_top,4_2_repair,,,,,,,,,lane placement regions: other units pushed out of the boxes; hold repair stopped at 6333 buffers; not taken
area_recovery_2_trial,fhc_top,6_final,9.9,0.0,6.0,,0,,59564,52.1,790 rows; routed hold repair instead of repair on global routes; hold buffers 5010; flat FF hold +7.3 ps on flow parasitics
area_recovery_2_clean,fhc_slice,signoff,46.4,0.0,8.5,0,0,4309.6,19656,54.6,make signoff from a clean clone of 5a388ff: SIGNOFF PASS (28); A1 slice SIGNOFF PASS (29)
area_recovery_2_clean,fhc_top,signoff,1.7,0.0,4.8,0,0,10965,42695,52.1,same run: SIGNOFF FAIL (28 passed) on slew at 34 spare inputs of a cluster parted over slice 0; run stopped
area_recovery_2,fhc_top,signoff,18.4,0.0,11.2,0,0,10909,42695,51.8,commit d134d7c: SIGNOFF PASS (29); placed 60242; hold buffers 4758; power 299.78 mW; flat timing passes every corner and mode
area_recovery_2,fhc_top-a1,signoff,18.2,0.0,11.2,0,0,10909,42625,51.8,A1 from 14 spare gates on the new A0 (d134d7c): SIGNOFF PASS (30) with frozen; recovery 95 against 118
area_recovery_3_keepout,fhc_slice,signoff,,,,,,,19656,54.7,commit 8335914 (SRAMs as spare keep-out) clean clone: SIGNOFF PASS (28); tree one level deeper; top of that commit flat FF hold -2.0 ps; not kept
area_recovery_3_hold,fhc_top,6_final,9.5,0.0,13.0,,0,,58898,51.7,routed hold repair at the ends short of 13 ps only: 772 buffers against 3143 padded at 6 ps; slack run setup +13.1 hold +3.7 ps; flat FF hold +1.5 ps
release_4,fhc_slice,signoff,66.6,0.0,8.1,0,0,4312.4,19656,54.7,make signoff from a clean clone of e932be7: SIGNOFF PASS (28); placed 24735; A1 SIGNOFF PASS (29)
release_4,fhc_top,signoff,13.1,0.0,3.7,0,0,10898,42609,51.7,same run: SIGNOFF PASS (29); placed 58898; hold buffers 3889; 299.99 mW; flat FF hold +1.5 ps
release_4,fhc_top-a1,signoff,13.0,0.0,3.7,0,0,10898,42626,51.7,same run: A1 from 14 spare gates SIGNOFF PASS (30); recovery 95 against 118; flat FF hold +1.7 ps
release_5,fhc_slice,signoff,66.6,0.0,8.1,0,0,4312.4,19656,54.7,make signoff from a clean clone of 42f1cb2 (release 1.2 layouts byte for byte): SIGNOFF PASS (28); A1 SIGNOFF PASS (29)
release_5,fhc_top,signoff,13.1,0.0,3.7,0,0,10898,42609,51.7,same run: SIGNOFF OPEN (25 passed; bench gatesim coverage mutants open on the counter exchange fault); recovery 81 worst 87 against 93
release_5,fhc_top-a1,signoff,13.0,0.0,3.7,0,0,10898,42626,51.7,same run: SIGNOFF OPEN (26 passed; same four open); recovery 100 worst 112 against 118
release_6,fhc_slice,signoff,66.6,0.0,8.1,0,0,4312.4,19656,54.7,make signoff from a clean clone of c5b010a (slice unchanged): SIGNOFF PASS (28); A1 SIGNOFF PASS (29)
release_6,fhc_top,signoff,9.6,0.0,4.1,0,0,10830,42551,51.4,same run: top laid out again after the counter exchange fix; SIGNOFF PASS (29); placed 57909; hold buffers 3526; 299.77 mW; flat FF hold +4.2 ps
release_6,fhc_top-a1,signoff,6.6,0.0,4.1,0,0,10830,42516,51.4,same run: A1 from 14 spare gates SIGNOFF PASS (30); recovery 100 worst 112 against 118; flat FF hold +4.2 ps
