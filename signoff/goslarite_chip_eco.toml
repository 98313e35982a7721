include = "signoff/goslarite_chip.limits.toml"
design = "designs/goslarite_chip_eco.json"
# the kit's decks on a 2880 x 2660 um die with its fill take well over an hour
patience = 5

# the frozen top that the ECO starts from, and the partition views that both were built with; a trial
# on copies sets them with -D
[vars]
frozen = "build/goslarite_chip"
partition = "build/frame_engine"

[files]
synth = "build/goslarite_chip_eco/synth/goslarite_chip.v"
def = "build/goslarite_chip_eco/final/goslarite_chip.def"
gds = "build/goslarite_chip_eco/final/goslarite_chip.gds"

# the ECO changes logic in the match group and nothing of the die, its pads or its SRAM places. Logic
# and netlist change by intent. Placement is not kept because the gates that the patch leaves without
# loads are removed, and their names follow the patch; the goal on cells_moved holds every other cell
# in place. The clock tree is not kept because a register that the patch adds joins the leaf net of a
# register beside it, which adds a sink
[frozen]
start = "$frozen/final/goslarite_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the frozen top: the die, the ports and their pin shapes and order stay, and the goals bound the cells that change"

# the change: cells added, removed and resized, at most 3 % of the frozen top's standard cells; 3 % of
# the frozen top's 20,129 standard cells (LEF class CORE, fill and decap aside) in the routed DEF of
# run chip-06, commit d42e7bf, the tree that balances both levels flat (make eco-count prints the count
# and its 3 %);
# set the bound again when the frozen top changes
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"
max = 603

# only new and resized cells move: the layout holds every other cell
[[goal]]
figure = "cells_moved"
max = 0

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

# the pad ring: the kit's I/O cells and bond pads, whose views the layout is read with; the I/O cells'
# timing is that of the corners' extra Liberty
[[macro]]
name = "sg13g2_io"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# the kit ships no Liberty or model for the bond pad, which is metal alone
[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/goslarite_chip/views/bondpad_70x70.lib", typical = "flow/goslarite_chip/views/bondpad_70x70.lib", fast = "flow/goslarite_chip/views/bondpad_70x70.lib" }
model = ["flow/goslarite_chip/views/bondpad_70x70.v"]

[[macro]]
name = "frame_engine"
lef = "$partition/views/frame_engine.lef"
gds = "$partition/final/frame_engine.gds"
lib = { slow = "$partition/views/frame_engine_slow.lib", typical = "$partition/views/frame_engine_typical.lib", fast = "$partition/views/frame_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/goslarite_chip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/goslarite_chip.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_frame_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and each top segment's last flop now feeds the partition's scan input in place of the scan pad"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each chain's start and where a chain passes from falling-edge to rising-edge flops"

# the output pads' Liberty caps their load below the board's 10 pF, while their tables reach it
[[timing.macro_pin]]
name = ["u_pad_msg_*.u_cell/pad", "u_pad_frame_ready.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board loads each output pad with 10 pF, over the 0.7 to 2.6 pF that the pad's Liberty states as its limit, within its delay tables"

# the tag SRAMs' outputs, as in the partition
[[timing.macro_pin]]
name = ["u_search.u_tag_*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty states its 64 fF output limit in farads where the library counts picofarads, so it reads as zero; each output drives only the capture flop beside it"

# the core ring is fed where its TopMetal2 straps meet the pad rails beside the core supply pads of the
# west and east sides; the north and south supply pads feed the same pad rails
[power]
sources.VDD = [["TopMetal2", 2552.080, 1752.495], ["TopMetal2", 2552.080, 2195.495], ["TopMetal2", 328.400, 2195.495], ["TopMetal2", 328.400, 1752.495]]
sources.VSS = [["TopMetal2", 2537.080, 375.655], ["TopMetal2", 2537.080, 2149.655], ["TopMetal2", 343.400, 2149.655], ["TopMetal2", 343.400, 375.655]]

# over 10,000 cells a release leaves the extra rules out, and they run on one core for over an hour
[decks]
extra_rules = false

# crossings and asynchronous ports
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_frame_engine.scan_in"]
modes = ["func"]
reason = "the last flop of each top scan segment, whichever flop the stitching by location puts last, feeds the partition's scan input, which the partition's first scan flop takes only with scan_en high, in shift mode, where every flop runs on core_clk; this entry stands first, since later entries would take those flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_regs.u_spi_shifter.*"]
reason = "the SPI shifter is held in reset by rst_n with no synchronizer, since SCLK runs only during a transfer and is low whenever spi_cs_n is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and each clock domain releases it through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, and rst_n is held high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["u_spi_regs.link_reset"]
reason = "a link reset written over SPI asserts the link domain's reset asynchronously and is released through that domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset_sync.stage2"]
reason = "the core domain's reset, synchronized on the link clock so that frame_ready stays low while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["msg_ready", "spi_cs_n"]
reason = "outside pins, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_rx.read_gray", "u_frame_rx.write_gray", "u_out_queue.read_gray", "u_out_queue.write_gray"]
reason = "Gray-coded FIFO pointers between the core and link clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_regs.acknowledge", "u_spi_regs.u_spi_shifter.request"]
reason = "request and acknowledge toggles of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["u_frame_rx.g_entry*", "u_out_queue.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.read_data", "u_spi_regs.u_spi_shifter.hold_address", "u_spi_regs.u_spi_shifter.hold_data", "u_spi_regs.u_spi_shifter.hold_write"]
reason = "held address, data and read data of the SPI handshake, taken only once the synchronized request or acknowledge toggle has changed"

[[crossing]]
scheme = "other"
from = ["u_spi_regs.armed"]
reason = "the armed flag changes only while spi_cs_n is high, when SCLK is stopped and the SPI shifter is held in reset"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_msg_tx.msg_start"]
modes = ["func"]
reason = "scan data into the chains' lockup latches, which only shift mode uses, where every flop runs on core_clk"
