# Goslarite-AISD

Goslarite-AISD is a burst-combining AIS decoder for a maritime-surveillance satellite
payload. It receives the AIS bursts that failed their CRC in the payload's demodulators as
soft bits, keeps up to 512 of them, finds other copies of the same transmission by their
tags, sums a new burst with up to three copies and runs a Chase decoder on the sum. Decoded
messages leave on the message link. The chip is built in IHP SG13G2 with a 118 MHz core
clock, about 31,000 standard cells and eleven SRAMs, in a 56-lead ceramic flatpack. The
hardened partition `frame_engine` holds the nine frame-store SRAMs and the decoder; the top
level `goslarite_chip` holds the pad ring, the tag SRAMs, the search engine and the links.

<img src="doc/goslarite_chip_routed.png" width="400" alt="routed chip, run chip-04">

The picture shows the routed chip of run chip-04 with its pads, bond pads and seal ring: the
empty notch in the north-east corner, the partition with its two columns of frame-store
strips in the south leg, and the tag SRAMs in the west leg.

## Status

Both levels give SIGNOFF PASS from the sign-off command, the partition in run fe-07 and the
top in run chip-04, in both modes at the slow, typical and fast corners. The design is **not
yet signed off**, because one of the project's own checks beside the command still misses: the
clock report holds the top's falling-edge tag-SRAM input flops 0.816 ns from the mean clock
arrival against its 0.5 ns bar for every register (the command's own clocks check, which counts
port registers only, passes). It stands in `signoff/pending`, the one list of open items, with
the testbench's two rows on what the ports cannot show.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty, both levels | 8.47 ns | met; worst hold +0.043 ns (partition), +0.083 ns (top), fast corner | fe-07, chip-04 (sign-off) |
| Core clock across the hierarchy, flat | 8.47 ns | setup met; hold +0.043 ns | chip-04, `make check-flat-timing` |
| Frame link window, message link, SPI budgets | locked limits | met (sign-off slack and sdc checks) | chip-04 (sign-off) |
| Sustained throughput | at most 288 cycles a burst | 263 | testbench run workload |
| Tag write to verdict | at most 320 cycles | 315 | testbench run latency |
| Cells, both levels | about 31,000 | 32,168 synthesized at 92 lanes (17,385 and 14,783) | fe-07, chip-04 |
| Utilization of the L-shaped core less SRAMs and halos | 52% | 50.29% routed (within the check's 2 points) | chip-04, `make check-utilization` |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | 1.02% top, 0.048% partition | chip-04, fe-07 (sign-off) |
| Current density on straps and vias | the kit's DC limits | worst item at 50.3% of its limit | fe-07, chip-04, `make check-power` |
| Scan | four balanced chains | 2,101 to 2,102 flops each, shifted intact at 20 MHz | chip-04, `make check-scan-shift` |
| Control outputs after reset, four-state | no unknown | none unknown | `make check-reset-xcheck` |
| DRC and LVS | no marker | none (kit's main rules and density, seal ring and fill) | fe-07, chip-04 (sign-off) |
| Pads | 56, 14 a side | 56 | chip-04 |

Run records are in [runs/](runs/), each figure with the run that made it; the run table is
`runs/runs.csv` and the sign-off figures are `runs/signoff.csv`. The kit's extra DRC rules
were not run, as a release leaves them out above 10,000 cells, and the SRAM macros and the
partition are black boxes to the top's decks.

## RTL freeze

The RTL is frozen from commit 873f5fd on. A later RTL change needs a reason from a report, a
review finding or a failing test. The outline is fixed with it:

| Quantity | Size |
|---|---|
| Die | 2900 x 2670 um |
| Core bounding box | 2199.84 x 1969.38 um at (350.40, 351.54) |
| Notch, north-east, no cells, straps or wires | 1330.08 x 650.16 um (19.95% of the box) |
| L-shaped core | 3.468 mm2 |
| Partition `frame_engine` | 1941.6 x 1232.28 um at (568.32, 393.12) |
| Utilization of the L less SRAMs and halos, routed | 50.29% against 52% |

## Using it

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model self-tests, unit testbenches, the function checks of both levels with coverage and mutants, the partition's flow through placement with its equivalence and floorplan checks, every own check on its hand-made and broken inputs, the top's flow through global placement, and the early sign-off run on each level |
| `make signoff` | every level from a clean checkout to GDS, the partition first, the sign-off command on each, then the project's own checks on the routed levels |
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
