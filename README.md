# Goslarite-AISD

Goslarite-AISD is a burst-combining AIS decoder for a maritime-surveillance satellite
payload. It receives the AIS bursts that failed their CRC in the payload's demodulators as
soft bits, keeps up to 512 of them, finds other copies of the same transmission by their
tags, sums a new burst with up to three copies and runs a Chase decoder on the sum. Decoded
messages leave on the message link. The chip is built in IHP SG13G2 with a 118 MHz core
clock, about 31,000 standard cells and eleven SRAMs, in a 56-lead ceramic flatpack. The
hardened partition `frame_engine` holds the nine frame-store SRAMs and the decoder; the top
level `goslarite_chip` holds the pad ring, the tag SRAMs, the search engine and the links.

<img src="doc/goslarite_chip_routed.png" width="400" alt="routed frozen chip, clean make signoff run of commit e0b9f80">

The picture shows the routed frozen chip on the refitted outline, from the clean `make signoff` run of commit e0b9f80, with its pads, bond
pads and seal ring: the empty notch in the north-east corner, the partition with its two columns
of frame-store strips in the south leg, and the tag SRAMs in the west leg with the channel to
the partition's pins below them.

## Status

One `make signoff` from a clean checkout of commit e0b9f80 (49 minutes, `runs/signoff-clean-01.rst`)
gave SIGNOFF PASS for the partition and, for the top, every check but the record of its figures,
which was then renewed; the top's run chip-05 on the same outline passed whole. Both levels are
judged in both modes at the slow, typical and fast corners.
The design is **not signed off**: the project's clock report, which holds every register of both
levels within 0.5 ns of its clock's mean arrival, reads the partition's falling-edge SRAM input
flops 0.627 ns from the mean when both levels are timed flat. That miss, and what else is open,
stands in `signoff/pending`, the one list of open items. The ECO has not yet passed its sign-off (see below), so release 1.0 is not made. The figures below
come from the clean run of commit e0b9f80 unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty, both levels | 8.47 ns | met; worst hold +0.043 ns (partition), +0.115 ns (top), fast corner | clean run (sign-off) |
| Worst edge-triggered setup, slow corner, func and shift (the lockup latches borrow time and read 0 in sign-off) | 0 | partition +0.605 ns (func, `A_DOUT[10]` of strip 6 into its capture flop); top +0.221 ns (func); top shift +2.431 ns (`msg_start`, chip-05) | clean run, chip-05, `make check-setup-margin` |
| Core clock across the hierarchy, flat | 8.47 ns | setup met; hold +0.043 ns | clean run, `make check-flat-timing` |
| Clock arrival of every register within 0.5 ns of the mean | 0.5 ns | 0.151 ns partition alone; 0.627 ns both levels flat (**open**) | clean run, `make check-clock-report` |
| Frame link window, message link, SPI budgets | locked limits | met (sign-off slack and sdc checks) | chip-05 (sign-off) |
| Sustained throughput | at most 288 cycles a burst | 263 | testbench run workload |
| Tag write to verdict | at most 320 cycles | 315 | testbench run latency |
| Cells, both levels | about 31,000 | 32,168 synthesized at 92 lanes (17,385 and 14,783) | fe-08, chip-05 |
| Utilization of the L-shaped core less SRAMs and halos | 52% within 1 point | 51.51% routed | clean run, `make check-utilization` |
| Die | at most 7,743,000 um2 | 7,660,800 um2 (2880 x 2660 um) | chip-05 (sign-off goals) |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | 0.588% top, 0.048% partition (VSS) | clean run, `make check-power` |
| Current density on straps and vias | the kit's DC limits | worst item at 59.2% of its limit | clean run, `make check-power` |
| Scan | four balanced chains | 2,101 to 2,102 flops each, shifted intact at 20 MHz | clean run, `make check-scan-shift` |
| Control outputs after reset, four-state | no unknown | none unknown | `make check-reset-xcheck` |
| DRC and LVS | no marker | none (kit's main rules and density, seal ring and fill) | clean run (sign-off) |
| Coverage and mutants, top | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.1% branches; 29 of 30, 19 of 20 | chip-05 (sign-off) |
| Pads | 56, 14 a side | 56 | chip-05 |

Run records are in [runs/](runs/), each figure with the run that made it; the run table is
`runs/runs.csv` and the sign-off figures are `runs/signoff.csv`. The kit's extra DRC rules
were not run, as a release leaves them out above 10,000 cells, and the SRAM macros and the
partition are black boxes to the top's decks.

## RTL freeze and outline

The RTL is frozen from commit 873f5fd on. The outline was refitted after the freeze from the
routed cells of both levels (run chip-05) and is fixed with it:

| Quantity | Size |
|---|---|
| Die | 2880 x 2660 um |
| Core bounding box | 2179.68 x 1950.48 um at (350.40, 351.54) |
| Notch, north-east, no cells, straps or wires | 1270.08 x 650.16 um (19.4% of the box) |
| L-shaped core | 3.426 mm2 |
| Partition `frame_engine` | 1941.6 x 1232.28 um at (568.32, 370.44) |
| Utilization of the L less SRAMs and halos, routed | 51.51% against 52% (clean run) |

## ECO

The position-report change is specified in `doc/plan.rst` and `doc/interface.rst` (marked as the
ECO's), reviewed before its RTL (review findings R22 to R29 in `doc/design_review.rst`), modelled
behind a switch, and generated into `tests/cases/eco`. Its RTL change is `eco/10_position_rule_rtl.patch`,
which make applies to a copy; `make eco-signoff` synthesizes the copy, carries the changed logic into
the frozen routed top with spare gates and new cells, routes the touched nets, builds the GDS with seal
ring and fill, and runs the ECO's own sign-off configuration (`signoff/goslarite_chip_eco.toml`, with a
`[frozen]` table and a bound of 605 changed cells, 3% of the frozen top's 20,184). The ECO's testbench
patch has not landed, so the ECO's sign-off fails on its bench and the checks that need it; in the
clean run it also failed on setup, fanout and crossings, which later commits of the ECO flow mend
(`runs/eco-02-position-rule.rst`: 127 changed cells, 12 checks passing on a partial run). Hand-off
views build with `make handoff` (`doc/integration.rst`).

## Using it

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model self-tests, unit testbenches, the function checks of both levels with coverage and mutants, the partition's flow through placement with its equivalence and floorplan checks, every own check on its hand-made and broken inputs, the top's flow through global placement, and the early sign-off run on each level |
| `make signoff` | every level from a clean checkout to GDS, the partition first, the sign-off command on each and on the ECO, then every own check on the routed levels |
| `make eco-signoff` | the ECO on the frozen routed top and its sign-off |
| `make handoff` | the hand-off views of each level and of the ECO chip into build/handoff |
| `make check-setup-margin` | the worst edge-triggered setup and hold of each level and mode from the sign-off runs |
| `make checks CHECK_STAGE=final` | the project's own checks on the routed levels and their sign-off runs |
| `make bench` | the top-level testbench's eleven runs |
| `make unit` | the unit testbenches |

The flow needs the installed sign-off command `signoff`, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off, together with the project's own checks. The design
tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst). build/ is a link to a folder outside the checkout, made
by hand, so every build starts empty.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, formats, pipeline, memories, clocks, resets, floorplan, power and scan |
| [doc/interface.rst](doc/interface.rst) | ports, link and SPI protocols, register map, partition interface, contention outcomes |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | die, pad list and bonding plan, partition placement, routed figures |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench's runs |
