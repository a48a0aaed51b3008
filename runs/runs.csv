run,level,stage,change,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
001,tm_bank,place,first placement: 12 um pair channels and 10.3 um stack channel,-326.6,-2387.4,-11.5,6962,,1995.2
001,tm_bank,place,18 um pair channels on a 132 um bank without the bottom strip,-1212.8,-1224.4,-8.6,450,,1975.5
001,tm_bank,place,12.96 um bottom strip under the macros with 12 um pair channels,-15.9,-15.9,-11.6,7774,,1981.2
001,tm_bank,place,pair channels 15.7 um and stack channel 5 um,-183.8,-252.5,-11.5,4891,,1980.0
001,tm_bank,place,pair channels 14.2 um and stack channel 8 um (kept),-39.6,-39.6,-9.7,4590,,1986.8
001,tm_bank,place,as kept with routability-driven placement at density 0.5,-37.6,-37.6,-9.9,5517,,1988.1
001,tm_bank,place,as kept on a 132 x 134 um bank (20.3 um pair channels),-20.4,-20.4,-11.1,403,,1978.3
001,tm_bank,place,as kept with M5 straps at 10.8 um,-31.4,-60.4,-10.3,5093,,1988.7
003,tm_slice,place,first placement of the L-shaped top on placed bank views,-1436.4,-3437944.7,-8.6,2036566,,14716.3
004,tm_bank,place,kept floorplan on the current RTL (the CI path),-6.2,-6.2,-11.4,4915,,2000.9
010,tm_bank,place,132 x 134 um bank with 20.2 um pair channels (kept),77.6,0.0,-8.5,9,,1979.5
011,tm_bank,place,own scan_en tree and port buffers (kept),30.0,0.0,16.8,1,,2128.7
012,tm_bank,cts,tree with skew bound 15 ps and hold repair at SS and FF (kept),48.4,0.0,10.0,,,2401.7
013,tm_bank,route,first detailed route with the stack SRAMs abutted,38.2,0.0,8.6,22,1,2349.1
013,tm_bank,route,0.48 um stack gap and 8.64 um strip with repair on extracted wires (kept),54.8,0.0,10.1,0,0,2457.6
014,tm_bank,final,sign-off slack and electrical on the filled bank,55.2,0.0,7.0,0,0,2457.6
015,tm_bank,cts,50 ps minimum input delay at every input (42 hold buffers against 3509),,,10.0,,,
015,tm_bank,route,22.4 um pair channels and 8 um stack channel (stopped: 1 to 217 tracks over the tries),,,,217,,
015,tm_bank,route,core sized for routed cells: 136.35 um wide with a 12.4 um stack channel (kept),45.4,0.0,13.3,0,0,2182.3
020,tm_slice,place,band floorplan between the bank rows (banks in name order),-536.3,-785565.5,-8.6,300381,,13620.0
021,tm_slice,place,relaunch region 26 x 30 um at the band's middle,-491.8,-519858.1,-8.3,595535,,
021,tm_slice,place,banks placed by read-return group,-594.8,-746403.5,-8.6,266830,,13468.1
021,tm_slice,place,groups with a 98 x 8 um relaunch region,-472.1,-438934.7,-8.3,476910,,13677.0
021,tm_slice,place,groups with the 26 x 30 um region and bank nets on M6-M7,-533.9,-452385.8,-8.4,485587,,13533.5
021,tm_slice,place,groups with the strip region and bank nets on M6-M7,-817.5,-1509017.3,-8.5,765532,,14330.7
021,tm_slice,place,region and bank nets on M6-M7 at density 0.35,-891.4,-1595027.3,-8.6,638710,,13816.0
021,tm_slice,place,same with routability-driven placement,-1514.6,-4472433.4,-8.6,714265,,14713.4
021,tm_slice,place,region and bank nets on M6-M7 on the later netlist,-566.5,-539036.4,-8.4,486395,,13495.3
021,tm_slice,place,same on a 794.9 x 397.4 um die (band 125.3 um),-814.0,-444648.6,-8.3,207207,,13829.5
021,tm_slice,place,same with the region at the top of the band,-1006.7,-1999987.9,-8.4,823900,,14483.0
021,tm_slice,place,same with the region at x 300 um,-662.5,-1212903.1,-8.3,562781,,14156.1
021,tm_slice,place,region with the bank nets left free (kept),-548.5,-393317.7,-8.5,498151,,13726.2
021,tm_slice,place,kept floorplan on the current netlist and bank views,-564.3,-415238.0,-8.4,519914,,13849.6
022,tm_slice,cts,tree with skew bound 30 ps and scan pass-through on M6-M7 (kept),8.2,0.0,10.0,,,14069.5
023,tm_slice,route,global route stops with overflow; no detailed route,,,,493482,,14069.5
024,tm_slice,place,stream and read return split by side (banks 1 3 4 5 west) on a 102.6 um band,-353.1,,,361555,,
024,tm_slice,place,sides of banks 0 to 5 (west) and 6 and 7 (east),-464.2,,,441530,,
024,tm_slice,place,both egress ports on the notch's west edge,-449.5,,,436049,,
024,tm_slice,place,register-to-register bus trunks on M6-M7 (dropped),-349.5,,,429110,,
024,tm_slice,place,read merge in column steps with merge regions and M4-M7 at 0.15,-627.7,,,172482,,
024,tm_slice,place,every merge step kept as a net,-804.4,,,280232,,
024,tm_slice,place,egress registers in a region at the corner,-783.8,,,276451,,
024,tm_slice,place,801.4 x 400.7 um die with a 128.5 um band (kept),-394.9,-181370.2,-8.5,24824,,15635.7
025,tm_slice,cts,compact regions (commit d8c7c7e),49.6,0.0,10.0,,,16091.1
025,tm_slice,route,compact regions: detailed route stopped at 905 violations after 10 rounds,,,,34682,905,
025,tm_slice,cts,compact regions (commit 0c65f00),32.8,0.0,10.0,,,16092.8
025,tm_slice,route,compact regions: stopped in round 3 at 4538 violations,,,,38732,4538,
025,tm_slice,place,spread relaunch and merge regions (commit f294ff5),-280.4,,-8.4,6454,,
025,tm_slice,cts,spread regions,47.7,0.0,10.0,,,
025,tm_slice,route,spread regions: 90-minute limit; no database (pad-layer notice),,,,11030,3721,
025,tm_slice,route,spread regions: 30-minute limit mid-round; DEF kept; extraction stops on shorts,-527.8,-253504.3,-569.0,11030,3184,15905.3
026,tm_bank,signoff,whole sign-off of the bank: SIGNOFF PASS,61.6,0.0,10.5,0,0,2150.2
027,tm_slice,place,pins off the notch on M4/M6; clock pin on M7; 3.24 um pin-edge halo; density 0.45; setup repair at placement (run a),-4.3,-4.3,-8.4,2112,,15668.7
027,tm_slice,cts,run a,45.9,0.0,10.0,,,16063.0
027,tm_slice,route,run a: repair on global routes tried and stopped (overflow 809 to 180567),,,,180567,,
027,tm_slice,route,run a: router clean; 1080 egress pins 0.064 um from the notch fail spacing,34.3,0.0,10.1,809,1080,16985.2
027,tm_slice,place,run b: egress pins 0.1 um from the notch (committed flow),2.6,0.0,-8.5,2631,,15641.2
027,tm_slice,cts,run b,57.0,0.0,10.0,,,16050.3
027,tm_slice,route,run b: router clean in 8.7 min; repair on extracted wires,0.8,0.0,10.3,2461,0,16743.5
027,tm_slice,final,run b: fill; GDS; SPEF per corner; flat chain loop -5.7 ps,0.8,0.0,10.3,,0,16743.5
027,tm_slice,route,run c: 20 ps kept in hand on extracted wires (committed flow),22.1,0.0,10.3,2461,0,16361.0
027,tm_slice,final,run c: flat chain loop +15.9 ps; flat hold +3.0 ps; clock spread 77.8 ps,22.1,0.0,10.3,,0,16361.0
028,tm_slice,signoff,whole sign-off of run 027 b: slack met at every corner; open on size; electrical (54 slews); drc (M6.W.2),4.0,0.0,8.0,0,269,16743.5
028,tm_slice,signoff,timing group alone on run 027 c: slack met; 463 slews over the limit,17.3,0.0,9.0,,,16361.0
029,tm_slice,route,run a: six-row supply stacks and input port buffers on the netlist of runs/027,-172.1,-16621.9,9.7,1260,0,16985.0
029,tm_slice,place,run b: release list netlist and six-row stacks without port buffers (stopped after routing),7.8,,-8.3,3808,,
029,tm_slice,place,run c: release list netlist; six-row stacks; input port buffers (committed flow),8.4,0.0,19.3,4471,,16088.9
029,tm_slice,cts,run c,21.7,0.0,10.0,,,16434.0
029,tm_slice,route,run c: router clean; 667 pins past a slew limit,21.0,0.0,10.1,3378,0,16625.3
029,tm_slice,final,run c: flat chain loop +14.9 ps; flat hold +6.5 ps; clock spread 44.9 ps; 15 clock segments on M5,21.0,0.0,10.1,,0,16625.3
031,tm_slice,signoff,whole sign-off of run 029 c: slack met at every corner; drc clean on judged rules (M6.W.2 gone); electrical open (435 slews at SS); size open; ir and routing not reported by 02:15,22.8,0.0,9.7,,0,16625.3
032,tm_slice,place,run a: repair_design keeps 30% of slew and 20% of load limits,6.4,0.0,17.7,,,16065.7
032,tm_slice,cts,run a,39.2,0.0,10.0,,,16368.7
032,tm_slice,route,run a: routes get 2700 s; 45 pins past a limit,20.7,0.0,10.2,3638,0,17555.9
032,tm_slice,final,run a: flat chain loop +16.9 ps; flat hold +6.6 ps; clock spread 52.1 ps; rule report clean,20.7,0.0,10.2,,0,17555.9
032,tm_slice,place,run b: slew margin 50%,13.0,0.0,19.3,,,16619.8
032,tm_slice,cts,run b,49.7,0.0,10.0,,,16969.7
032,tm_slice,route,run b: stopped after the first extraction (-182.1 ps),,,,4955,,
034,tm_slice,place,grid on the reserved-track period (commit 5267a14),13.4,0.0,17.7,3658,,16074.3
034,tm_slice,cts,run 034,40.7,0.0,10.1,,,16348.9
034,tm_slice,route,run 034: 29 pins past a slew limit,21.3,0.0,10.1,3026,0,17377.5
034,tm_slice,final,run 034: flat chain loop +12.7 ps; 18 trunk segments off M6-M7,21.3,0.0,10.1,,0,17377.5
036,tm_slice,eco,routed ECO: trunk nets routed again in three rounds; 1855 cells changed by the timing repair; 27 pins past a slew limit,19.1,0.0,12.3,,0,17503.5
036,tm_slice,final,run 036: flat chain loop +9.8 ps; rule report clean,19.1,0.0,12.3,,0,17503.5
035,tm_slice,signoff,whole sign-off of run 034 not completed by 16:55: slack met at every corner; electrical open (17 slews at SS); drop 16.7% on VDD (117 mV at u_bank_3); size open,32.9,0.0,9.3,,0,17377.5
036,tm_slice,signoff,--only slack and electrical on run 036: slack met at every corner; 15 slews at SS,35.8,0.0,11.9,,0,17503.5
038,tm_bank,signoff,scan flops padded; pair channel mouths at 60% in global placement; SIGNOFF PASS,48.4,0.0,14.3,0,0,2108.5
039,tm_slice,route,padded scan flops and centre-line M8/M6 pairs on the older RTL; stopped in the routed repair,,,,5872,18,
040,tm_slice,route,repaired RTL; notch corner kept; M5 pairs off the notch edge; scan-enable root buffer: 0 router violations; routed repair ends at -213.1 ps,-213.1,-18734.6,10.1,58649,0,17259.1
040,tm_slice,eco,timing repair changed 15069 cells; 981 router violations and 56 opens left; stage stopped,,,,,981,
041,tm_slice,final,east relaunch over bank 0; estimates by extraction rules; sign-off --only slack and electrical and ir,+21.0,0.0,+10.2,14087,0,
042,tm_slice,final,a: FREE_CELLS reset repair; scan_out port buffers; grid of runs/041,-28.7,-302.4,+10.2,13152,0,
042,tm_slice,final,b: dense M8 and M9 mesh; one narrow centre pair per bank row,-14.9,-56.9,+10.1,19611,0,
042,tm_slice,final,c: 2 um M8 mesh; three centre pairs; M5 pairs every 28 gaps; bank M7 strap in every gap,+21.9,0.0,+10.1,20000,0,17696.5
042,tm_slice,final,c after the routed ECO: port gates behind their buffers; slew repair with 15% in hand,+21.0,0.0,+10.1,20000,0,17748.6
043,tm_slice,final,a: scan_out buffers over 20 um from their ports take BUFx4f (20 of 24),+21.9,0.0,+10.1,20000,0,17726.6
043,tm_slice,final,b: a as well as a BUFx4f halfway along for each of 5 pins left over a slew limit,+21.9,0.0,+10.1,20000,0,17727.2
