run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
top-01-fences,2026-12-23,koeiachain_nhr,detailed placement (failed),,,,,,,uncommitted
top-02-fence-logic,2026-12-23,koeiachain_nhr,placement,-121.6,-716,20.2,,,5843,uncommitted
top-03-reset-centre,2026-12-23,koeiachain_nhr,placement,-111.5,-1387,20.0,,,5843,uncommitted
top-04-first-make,2026-12-23,koeiachain_nhr,global route,-44.57,-631,-316.9,50,,,uncommitted
top-05-idle-clock,2026-12-23,koeiachain_nhr,global route,-26.05,-237,20.1,57,,5854,uncommitted
slice-01-synthesis,2026-12-23,nhr_slice,synthesis,1,,,,,1838,uncommitted
slice-02-plan-floorplan-66,2026-12-23,nhr_slice,global route (failed),52.8,0,,72244,,2785,uncommitted
slice-02-plan-floorplan-31,2026-12-23,nhr_slice,global route (failed),,,,40397,,,uncommitted
slice-03-channel-arrangement,2026-12-23,nhr_slice,global route (failed),2.0,0,-5.6,171,,2778,uncommitted
slice-03-channel-arrangement-66,2026-12-23,nhr_slice,global route (failed),44.2,0,-9.7,62074,,2778,uncommitted
slice-04-channel-regions,2026-12-23,nhr_slice,global route,26.1,0,-5.5,231,,2828,uncommitted
slice-05-clock-tree,2026-12-23,nhr_slice,clock tree,-3.5,-5.0,10.6,,,2942,uncommitted
slice-06-route-1,2026-12-23,nhr_slice,detailed route (violations),-88.0,-865.4,15.0,359,8314,3108,uncommitted
slice-06-route-2,2026-12-23,nhr_slice,detailed route (violations),-127.7,-1526.9,-26.8,,11065,3269,uncommitted
slice-07-write-band-16,2026-12-23,nhr_slice,detailed route (violations),-100.6,-1888.4,7.4,,9960,3177,uncommitted
slice-07-pins-two-tracks,2026-12-23,nhr_slice,detailed route (violations),-67.1,-1643.4,7.2,,5004,3221,uncommitted
slice-08-adjacency-banks,2026-12-23,nhr_slice,detailed route (violations),-192.4,-30649.8,-102.2,,14333,3318,uncommitted
slice-09-rtl-update,2026-12-23,nhr_slice,detailed route (violations),-290.9,-8757.8,4.6,,845,3223,uncommitted
slice-09-repair-buffers-in-channels,2026-12-23,nhr_slice,detailed route (violations),-194.4,-3531.1,7.6,,7713,3249,uncommitted
top-06-slice-views,2026-12-23,koeiachain_nhr,placement,-231.1,-1729,19.3,,,,uncommitted
top-07-clock-tree,2026-12-23,koeiachain_nhr,clock tree,-332.1,-148478,-281.3,,,,uncommitted
top-08-crossing-congestion,2026-12-23,koeiachain_nhr,global route,-112.9,-10223,20.4,252,,,uncommitted
top-09-long-wire-drivers,2026-12-23,koeiachain_nhr,global route,-123.3,-10641,20.4,177,,7233,uncommitted
slice-10-rotated-macros,2026-12-23,nhr_slice,detailed route (failed: no pin access),-87.4,-203.8,19.0,0,,3020,uncommitted
top-07-clock-tree-gate-copies,2026-12-24,koeiachain_nhr,clock tree,-460.9,-131114,-151.2,,,,uncommitted
top-10-first-route,2026-12-24,koeiachain_nhr,detailed route (violations),-311.1,-150984,-125.1,,21,8439,uncommitted
slice-11-fast-corner-and-tunnel,2026-12-24,nhr_slice,global route,-271.5,-2690.4,0.8,22,,3499,uncommitted
slice-11-early-macro-clocks,2026-12-24,nhr_slice,global route,-630.5,-7245.2,0.9,13,,3549,uncommitted
slice-12-regions-after-placement,2026-12-24,nhr_slice,detailed route (violations),-658.3,-17863.9,-3.0,0,55,3414,uncommitted
slice-12-write-pins-lower,2026-12-24,nhr_slice,global route,-86.2,-9421.0,-0.1,121,,3465,uncommitted
slice-13-write-band-15,2026-12-24,nhr_slice,detailed route (violations),-126.1,-649.5,-11.2,0,6,3499,uncommitted
slice-13-registers-in-channels,2026-12-24,nhr_slice,detailed route (violations),-28.8,-2321.5,8.1,0,6,3349,uncommitted
slice-13-hold-margin-25,2026-12-24,nhr_slice,clock tree,-18.7,-18.7,-89.7,,,3326,uncommitted
slice-13-column-gap,2026-12-24,nhr_slice,detailed route,-36.1,-517.6,-16.5,0,0,3404,uncommitted
slice-14-input-min-delay,2026-12-24,nhr_slice,detailed route,-82.5,-2610.3,-3.4,0,0,3414,d7d26a3
slice-signoff-02,2026-12-24,nhr_slice,sign-off (whole run),-79.9,,-8.3,0,0,3279,d7d26a3
top-11-routed,2026-12-24,koeiachain_nhr,detailed route,-399.2,-188246,-238.2,257,0,8181,uncommitted
top-12-slice-view-0045,2026-12-24,koeiachain_nhr,detailed route,-443.4,-679061,-267.6,210,0,7924,uncommitted
slice-15-port-buffers,2026-12-24,nhr_slice,detailed route,-5.5,-18.3,10.5,,0,3317,uncommitted
slice-16-inputs-at-zero,2026-12-24,nhr_slice,detailed route,-50.6,-5546.2,1.6,,0,3334,uncommitted
slice-16-second-hold-repair,2026-12-24,nhr_slice,detailed route (violations),-62.1,-181.9,10.5,,44,3374,uncommitted
slice-16-shift-hold-buffers,2026-12-24,nhr_slice,detailed route,-0.6,-0.6,8.1,,0,3321,uncommitted
slice-16-shift-hold-buffers-12,2026-12-24,nhr_slice,detailed route (violations),-70.1,-79.6,4.8,,56,3325,uncommitted
slice-16-sizing,2026-12-24,nhr_slice,detailed route,3.7,0.0,10.5,,0,3317,uncommitted
slice-16-signoff-timing,2026-12-24,nhr_slice,sign-off (timing checks only),7.8,,-5.3,,0,3317,uncommitted
top-signoff-01,2026-12-24,koeiachain_nhr,sign-off (whole run),-1596.0,,-1805.9,,14,,62e8d35
top-13-trunk-and-scan-stages,2026-12-24,koeiachain_nhr,ECO on the routed database,-124.4,-48383,-6.9,0,0,,926f6c8
slice-signoff-03,2026-12-24,nhr_slice,sign-off (whole run),7.8,,9.4,0,0,3317,bd37a5d
top-signoff-02,2026-12-24,koeiachain_nhr,sign-off (stopped after slack),-104.6,,-65.6,,,,83e0efc
top-14-clock-port-and-fast-hold,2026-12-24,koeiachain_nhr,final (after the ECO stage),-118.5,-33744,-22.2,0,0,,139d3df
slice-signoff-04,2026-12-24,nhr_slice,sign-off (whole run),7.8,,9.4,0,0,3317,0aa57a9
slice-signoff-05,2026-12-24,nhr_slice,sign-off (whole run),7.8,,9.4,0,0,3317,262ffbd
top-signoff-03,2026-12-24,koeiachain_nhr,sign-off (whole run),-99.6,,-51.8,,6,8232,139d3df
top-15,2026-12-24,koeiachain_nhr,sign-off (slack and clocks only),-95.4,,-111.7,,,,f0d2093
top-16,2026-12-24,koeiachain_nhr,sign-off (slack only),-106.8,,-50.0,,,,accb412
top-17,2026-12-24,koeiachain_nhr,sign-off (slack only),-75.0,,-67.1,,,,631564f
slice-17-rows-66-channel-regions,2026-12-24,nhr_slice,detailed placement (failed),,,,,,2323,uncommitted
slice-17-rows-66,2026-12-24,nhr_slice,global route (failed),-139.9,-9972.7,-6.0,50255,,2922,uncommitted
slice-18-outline-151x165,2026-12-24,nhr_slice,detailed route (violations; stopped),-109.8,-1161.3,0.8,0,611,3471,uncommitted
slice-18-outline-152x165,2026-12-24,nhr_slice,detailed route (violations; stopped),-124.4,-663.7,7.8,0,1069,3408,uncommitted
slice-18-keep-outs,2026-12-24,nhr_slice,detailed route,0.1,0.0,-5.4,0,0,3333,4346bac
slice-18-signoff-timing,2026-12-24,nhr_slice,sign-off (slack electrical drc),-4.5,,1.4,,0,3333,4346bac
slice-signoff-06,2026-12-24,nhr_slice,sign-off (whole run),-9.4,,10.0,0,0,3197,a95e6f5
slice-19-grid,2026-12-24,nhr_slice,final,1.1,0.0,9.4,,0,3332,ea24a78
slice-19-grid-signoff-checks,2026-12-24,nhr_slice,sign-off (ir slack drc only),-9.4,,10.0,,0,3332,ea24a78
slice-19-wide-pins,2026-12-24,nhr_slice,final,-216.0,-762.3,10.2,,0,3455,uncommitted
top-18-grid,2026-12-24,koeiachain_nhr,final (after the ECO stage),-224.2,-100850,-24.1,,0,,5351842
top-18-old-grid-control,2026-12-24,koeiachain_nhr,ECO stage,-135.4,-148851,-73.2,,0,,uncommitted
top-signoff-04,2026-12-24,koeiachain_nhr,sign-off (whole run),-132.9,,-34.7,,10,8617,a95e6f5
slice-20-eco-and-reference,2026-12-24,nhr_slice,final (after the ECO stage),7.7,0.0,10.1,,0,3330,2c8cdf8
slice-signoff-07,2026-12-24,nhr_slice,sign-off (whole run),13.9,,10.0,0,0,3195,2c8cdf8
top-19-abstract-bands,2026-12-24,koeiachain_nhr,detailed route (failed: 3072 violations),-118.1,-72194,-58.7,,3072,,f9af381
top-20-hold-rounds,2026-12-24,koeiachain_nhr,ECO stage (trial),-223.0,-166440,-1.5,,0,,1099647
top-signoff-05,2026-12-24,koeiachain_nhr,sign-off (whole run),-220.8,,-39.1,,2,,dded9c4
top-signoff-06,2026-12-24,koeiachain_nhr,sign-off (whole run),-221.5,,-14.7,,2,8938,1099647
slice-21-keepouts-bands-tree,2026-12-25,nhr_slice,sign-off (whole run; macro halos left out after two unrouted tries),2.9,,3.3,4,0,3186,26f8fb7
top-22-grid-channels,2026-12-25,koeiachain_nhr,final (after the ECO stage) with sign-off ir and drc and routing,-233.9,-188285,-39.9,0,2,,553a704
top-22-m5-shift-trial,2026-12-25,koeiachain_nhr,ECO stage (trial outside the tree),-150.3,-109621,-35.0,0,0,,uncommitted
top-21-scan-tree-and-chains,2026-12-25,koeiachain_nhr,sign-off (electrical and slack only),-173.5,,-81.0,,0,8381,8f759eb
top-23-split-trunk,2026-12-25,koeiachain_nhr,sign-off slack clocks electrical (split trunks and balance stage on the slice of slice-21; before the grid of top-22 and the scan tree of top-21),-31.4,-2823,-39.0,,0,,2593953
top-24-merged,2026-12-25,koeiachain_nhr,final (merged flow; chains of top-21),-59.6,-9328,-36.9,0,0,,0add0e9
top-24-chain3,2026-12-25,koeiachain_nhr,final (chain 3 balanced; first ECO call on setup alone),-138.7,-16533,-37.3,0,0,,89d92eb
top-24-far-gates,2026-12-25,koeiachain_nhr,final (far gate registers on gates of their own),-22.1,-206,-26.2,0,0,,4ef6667
top-signoff-07,2026-12-25,koeiachain_nhr,sign-off (whole run),-29.1,,-52.0,,0,8382,4ef6667
slice-signoff-08,2026-12-25,nhr_slice,sign-off (whole run; layout of slice-21 with the abstract of commit 78c862d),2.9,,3.3,,0,3186,78c862d
top-25-clock-experiments,2026-12-25,koeiachain_nhr,route (scan stages on taps of their own; not kept),-116.4,,-34.3,,,,uncommitted
top-26-fix-stage,2026-12-25,koeiachain_nhr,fix (first form; on the ECO database of top-24),-24.2,,-26.8,,0,,uncommitted
top-signoff-08,2026-12-25,koeiachain_nhr,sign-off (whole run; layout of top-26),-29.0,,-25.3,,0,8424,uncommitted
top-27-skew-stage,2026-12-25,koeiachain_nhr,fix (skew stage; ECO on setup alone; fix stage on sign-off's parasitics),-9.9,-845,-26.0,,0,,7b66b20
top-28-scan-taps-with-skew-stage,2026-12-25,koeiachain_nhr,ECO (scan stages on taps of their own with the skew stage; not kept),-116.6,,-34.3,,,,uncommitted
top-signoff-09,2026-12-25,koeiachain_nhr,sign-off (whole run),-5.4,,-23.2,,0,8352,7b66b20
top-29-clock-leaves,2026-12-25,koeiachain_nhr,fix (clock leaves moved to their tap; hold rounds as in top-27),-10.1,-843,-26.0,,0,,4cc5226
top-signoff-10,2026-12-25,koeiachain_nhr,sign-off (whole run),-3.8,,-23.3,,0,8352,4cc5226
top-30-exact-timing,2026-12-25,koeiachain_nhr,fix (threshold trims by hand on the final layout of 4cc5226; figures per corner as sign-off times them),-1.1,-2.1,-23.1,,,,uncommitted
top-31-scan-exception-from-placement,2026-12-25,koeiachain_nhr,ECO (scan inputs' setup exception read from placement on; not kept),-114.8,-27641,-27.3,,,,uncommitted
top-32-fix-stage-exact,2026-12-25,koeiachain_nhr,fix (decisions on sign-off's figures; threshold trims; form 6),-1.5,-1.6,-0.7,,0,,9195896
top-signoff-11,2026-12-25,koeiachain_nhr,sign-off (whole run),-1.5,,-0.66,,0,8339,9195896
top-33-register-trims,2026-12-25,koeiachain_nhr,fix (register trims after the threshold trims: own clock delay cells and register thresholds; figures per corner as sign-off times them),0.65,0,0.013,,0,,e6f8c31
top-signoff-12,2026-12-25,koeiachain_nhr,sign-off (whole run; SIGNOFF OPEN: goals only),0.65,,0.013,,0,8339,e6f8c31
top-release-01,2026-12-25,koeiachain_nhr,sign-off release run (SIGNOFF FAIL: the die-area goal alone),0.65,,0.013,,0,8339,e6f8c31
slice-22-keepout-blockages,2026-12-25,nhr_slice,final (keep-out rings of placement blockage after placement; not kept),5.1,0,10.1,,6,,uncommitted
clean-rebuild-01,2026-12-25,both,make signoff from a clean clone (layouts byte for byte; stopped at the own IR analysis: 3.41% summed with point feeds),0.65,,0.013,,0,8339,0247c57
slice-23-keepout-halos-after-placement,2026-12-25,nhr_slice,final (hard halos of 0.5 um set at the end of placement; layout and views those of slice-21),1.4,0,10.6,,0,3321,2329c7f
slice-signoff-09,2026-12-25,nhr_slice,sign-off (whole run; SIGNOFF PASS),2.9,,3.3,,0,3186,2329c7f
slice-release-02,2026-12-25,nhr_slice,sign-off release run (SIGNOFF PASS),2.9,,3.3,,0,3186,2329c7f
top-signoff-13,2026-12-25,koeiachain_nhr,sign-off (whole run; SIGNOFF OPEN: goals only),0.65,,0.013,,0,8339,2329c7f
clean-rebuild-02,2026-12-26,both,make signoff from a clean clone (completed in 112 min; layouts byte for byte; own IR with point feeds 3.43%/3.48% summed listed),0.65,,0.013,,0,8339,87fe458
top-34-stage-checks,2026-12-26,koeiachain_nhr,final (stages stop on their checks; clock-gate copies' supply pins connected in the tree stage; the fix stage opens two rings of wire on scan_en nets; placement and other wires those of e6f8c31),0.65,,0.013,,0,8339,0b7e226
slice-signoff-10,2026-12-26,nhr_slice,sign-off (whole run in make signoff on a rebuilt slice; SIGNOFF PASS),2.9,,3.3,,0,3186,0b7e226
top-signoff-14,2026-12-26,koeiachain_nhr,sign-off (whole run in make signoff; SIGNOFF OPEN: goals only),0.65,,0.013,,0,8339,0b7e226
top-release-02,2026-12-26,koeiachain_nhr,sign-off release run (SIGNOFF FAIL: the die-area goal alone),0.65,,0.013,,0,8339,0b7e226
