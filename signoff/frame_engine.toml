include = "signoff/frame_engine.limits.toml"
design = "designs/frame_engine.json"
# the kit's decks on 2.4 mm2 of core take a good part of an hour
patience = 3

[files]
synth = "build/frame_engine/synth/frame_engine.v"
def = "build/frame_engine/final/frame_engine.def"
gds = "build/frame_engine/final/frame_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the tag SRAMs and pads only serve the top-level bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/frame_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/frame_engine.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# both sides of every registered boundary port are flops beside their pins, so each side takes half the period
[[timing.port]]
name = ["test_mode", "scan_en"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty states its 64 fF output limit in farads where the library counts picofarads, so it reads as zero; the constraints hold the datasheet's 64 fF"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between falling-edge and rising-edge flops in the scan chains"

# over 10,000 cells the release leaves the extra rules out too, and they run on one core for most of an hour
[decks]
extra_rules = false
