include = "signoff/goslarite_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/goslarite_chip/synth/goslarite_chip.v"
def = "build/goslarite_chip/final/goslarite_chip.def"
gds = "build/goslarite_chip/final/goslarite_chip.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "frame_engine"
lef = "build/frame_engine/views/frame_engine.lef"
gds = "build/frame_engine/final/frame_engine.gds"
lib = { slow = "build/frame_engine/views/frame_engine_slow.lib", typical = "build/frame_engine/views/frame_engine_typical.lib", fast = "build/frame_engine/views/frame_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/goslarite_chip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/goslarite_chip.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
