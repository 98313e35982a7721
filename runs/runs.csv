run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
fe-01-scan-enable-budget,2026-12-23,frame_engine,global placement,-2.085,-1129.514,0.195,,,502514
fe-02-placed,2026-12-23,frame_engine,detailed placement,1.107,0.000,0.176,,,497732
fe-03-platform-views,2026-12-23,frame_engine,detailed placement,0.950,0.000,0.176,0,,502670
chip-01-placed,2026-12-23,goslarite_chip,detailed placement,-2.386,-14.255,0.232,,,364466
chip-02-partition-abstract,2026-12-23,goslarite_chip,detailed placement,-2.383,-13.784,0.323,,,364714
fe-04-92-lanes,2026-12-23,frame_engine,detailed placement,0.792,0.000,0.203,,,458007
chip-03-forwarded-clock,2026-12-23,goslarite_chip,detailed placement (trial tree),0.338,0.000,-0.708,,,364714
fe-05-routed,2026-12-23,frame_engine,GDS,0.775,0.000,0.026,0,0,477693
fe-06-signoff,2026-12-23,frame_engine,sign-off (pass),0.703,0.000,0.045,0,0,478459
fe-07-reset-bypass,2026-12-23,frame_engine,sign-off (PASS),0.000,0.000,0.043,0,0,475665
chip-04-routed,2026-12-23,goslarite_chip,GDS (seal ring and fill),0.000,0.000,0.083,0,0,400866
signoff-goslarite_chip,2026-12-23,goslarite_chip,sign-off (PASS),0.000,0.000,0.083,0,0,400866
chip-05-refit,2026-12-23,goslarite_chip,GDS (seal ring and fill),0.000,0.000,0.125,45,0,401294
fe-08-signoff,2026-12-23,frame_engine,sign-off (PASS),0.000,0.000,0.043,0,0,475665
signoff-goslarite_chip-05,2026-12-23,goslarite_chip,sign-off (PASS),0.000,0.000,0.121,45,0,401294
eco-01-flow-trial (odd_lane_marked),2026-12-23,goslarite_chip_eco,partial sign-off (12 checks pass),0.000,0.000,0.083,,,401170
eco-01-flow-trial (match_type_beam),2026-12-23,goslarite_chip_eco,partial sign-off (12 checks pass),0.000,0.000,0.079,,,402020
eco-02-position-rule,2026-12-23,goslarite_chip_eco,partial sign-off (12 checks pass),0.000,0.000,0.062,,,402070
chip-06-flat-balance,2026-12-23,goslarite_chip,sign-off (PASS),0.000,0.000,0.098,40,0,401305
eco-03-frozen-chip-06,2026-12-23,goslarite_chip_eco,sign-off (PASS with --record),0.000,0.000,0.097,,0,402900
signoff-clean-02 (frame_engine),2026-12-23,frame_engine,sign-off (PASS; release PASS),0.000,0.000,0.043,,0,475665
signoff-clean-02 (goslarite_chip),2026-12-23,goslarite_chip,sign-off (PASS; release PASS),0.000,0.000,0.098,40,0,401305
signoff-clean-02 (goslarite_chip_eco),2026-12-23,goslarite_chip_eco,sign-off (PASS; release PASS),0.000,0.000,0.097,,0,402900
signoff-clean-03,2026-12-23,all levels,sign-off (PASS both levels; ECO all but record),0.000,0.000,0.043,40,0,
eco2-01-metal-only,2026-12-24,goslarite_chip_eco2,sign-off (OPEN: equiv row; 30 passed),0.000,0.000,0.097,,0,402898
eco2-02-equivalence,2026-12-24,goslarite_chip_eco2,synthesis with release 1.0's choices; sign-off equiv PASS,,,,,,
signoff-clean-04,2026-12-24,all levels and release 1.1,sign-off (PASS all four; own checks pass),0.000,0.000,0.043,,0,
rev2-01-outlines,2026-12-25,goslarite_chip_rev2,global route (three outlines),0.000,0.000,0.100,13,,
rev2-02-signoff,2026-12-25,goslarite_chip_rev2,sign-off (PASS with --record),0.000,0.000,0.104,13,0,404341
signoff-clean-05,2026-12-25,all levels and release 2.0,sign-off (PASS all five; own checks pass),0.000,0.000,0.043,,0,
grade-01-starting-point,2026-12-25,goslarite_chip_rev2 at 7.69 ns,timing of release 2.0's routed layouts,-0.152,-0.878,0.043,13,,
grade-02-partition,2026-12-25,frame_engine_130mhz,sign-off (PASS with --record; release PASS),0.000,0.000,0.018,24,0,478510
grade-03-chip,2026-12-25,goslarite_chip_130mhz,sign-off (PASS with --record),0.000,0.000,0.088,11,0,401451
grade-04-mtbf-cold,2026-12-25,goslarite_chip_130mhz,synchronizer MTBF study at -40 C (no design change),,,,,,
signoff-clean-06,2026-12-25,all levels and release 3.0,sign-off (PASS all seven; own checks pass),0.000,0.000,0.018,,0,
rev4-01-mtbf,2026-12-25,goslarite_chip_rev4,synchronizer MTBF at 125 C and -40 C (no design change),,,,,,
rev4-02-chip,2026-12-25,goslarite_chip_rev4,sign-off (PASS with --record; release PASS),0.000,0.000,0.123,93,0,405244
rev4-03-bench,2026-12-25,goslarite_chip_rev4,sign-off with the release's testbench (PASS 31; release PASS 31; extra rules no marker),0.000,0.000,0.123,93,0,405244
signoff-clean-07,2026-12-25,all levels and release 4.0,sign-off (PASS all eight; own checks pass),0.000,0.000,0.018,,0,
intake-01-core-reset,2026-12-26,goslarite_chip,RTL bench (core reset intake: mended RTL passes on five releases; ingress before the mend fails),,,,,,
chip-07-intake-layouts (frame_engine),2026-12-26,frame_engine,sign-off (PASS; routed DEF equal to signoff-clean-07's),0.000,0.000,0.043,31,0,475665
chip-07-intake-layouts (frame_engine_130mhz),2026-12-26,frame_engine_130mhz,sign-off (PASS; routed DEF equal to signoff-clean-07's),0.000,0.000,0.018,24,0,478510
chip-07-intake-layouts (goslarite_chip),2026-12-26,goslarite_chip,sign-off (PASS with --record),0.000,0.000,0.119,143,0,398693
chip-07-intake-layouts (goslarite_chip_eco),2026-12-26,goslarite_chip_eco,sign-off (PASS with --record),0.000,0.000,0.119,,0,400264
chip-07-intake-layouts (goslarite_chip_eco2),2026-12-26,goslarite_chip_eco2,sign-off (PASS with --record),0.000,0.000,0.119,,0,400264
chip-07-intake-layouts (goslarite_chip_rev2),2026-12-26,goslarite_chip_rev2,sign-off (PASS with --record),0.000,0.000,0.120,14,0,403216
chip-07-intake-layouts (goslarite_chip_130mhz),2026-12-26,goslarite_chip_130mhz,sign-off (PASS with --record),0.000,0.000,0.105,12,0,404241
chip-07-intake-layouts (goslarite_chip_rev4),2026-12-26,goslarite_chip_rev4,sign-off (PASS with --record),0.000,0.000,0.112,14,0,401639
ring-01-tm2-space (frame_engine),2026-12-27,frame_engine,sign-off (PASS; routed DEF equal to signoff-clean-07's),0.000,0.000,0.043,31,0,475665
ring-01-tm2-space (frame_engine_130mhz),2026-12-27,frame_engine_130mhz,sign-off (PASS; routed DEF equal to signoff-clean-07's),0.000,0.000,0.018,24,0,478510
ring-01-tm2-space (goslarite_chip),2026-12-27,goslarite_chip,sign-off (PASS with --record),0.000,0.000,0.118,132,0,398587
ring-01-tm2-space (goslarite_chip_eco),2026-12-27,goslarite_chip_eco,sign-off (PASS with --record),0.000,0.000,0.119,,0,400159
ring-01-tm2-space (goslarite_chip_eco2),2026-12-27,goslarite_chip_eco2,sign-off (PASS with --record),0.000,0.000,0.119,,0,400159
ring-01-tm2-space (goslarite_chip_rev2),2026-12-27,goslarite_chip_rev2,sign-off (PASS with --record),0.000,0.000,0.120,14,0,403216
ring-01-tm2-space (goslarite_chip_130mhz),2026-12-27,goslarite_chip_130mhz,sign-off (PASS with --record),0.000,0.000,0.105,12,0,404241
ring-01-tm2-space (goslarite_chip_rev4),2026-12-27,goslarite_chip_rev4,sign-off (PASS with --record),0.000,0.000,0.115,15,0,401904
