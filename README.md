# Goslarite-AISD

Goslarite-AISD is a burst-combining AIS decoder for a maritime-surveillance satellite
payload. It receives the AIS bursts that failed their CRC in the payload's demodulators as
soft bits, keeps up to 512 of them, finds other copies of the same transmission by their
tags, sums a new burst with up to three copies and runs a Chase decoder on the sum. Decoded
messages leave on the message link. The chip is built in IHP SG13G2 with a 118 MHz core
clock, about 32,000 standard cells and eleven SRAMs, in a 56-lead ceramic flatpack. The
hardened partition `frame_engine` holds the nine frame-store SRAMs and the decoder; the top
level `goslarite_chip` holds the pad ring, the tag SRAMs, the search engine and the links.

<img src="doc/goslarite_chip_placed.png" width="360" alt="placed top level, run chip-02">

The picture shows the top level after detailed placement (run chip-02): the notch in the
north-east corner, the partition in the south leg and the tag SRAMs in the west leg.

## Status

The design is **not signed off**. The RTL, its testbench, both levels' constraints and the
flow through placement are in place; clock trees, routing, GDS and the whole sign-off run
are open. Open items stand in `signoff/pending`, the one list that the sign-off command reads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% uncertainty | 8.47 ns | partition placed, worst slack +0.79 ns | fe-04 (make ci-flow, commit b733cca) |
| Core clock at the top level | 8.47 ns | placed, worst setup slack +0.338 ns on a trial clock tree (hold not yet repaired) | chip-03 |
| Sustained throughput | at most 288 cycles a burst | 263 | testbench run workload (signoff bench, commit b6ff98d) |
| Tag write to verdict | at most 320 cycles | 315 | testbench run latency (signoff bench, commit b6ff98d) |
| Cells, both levels | about 31,000 | 32,203 synthesized at 92 lanes | synth-01 |
| Utilization of the L-shaped core less SRAMs and halos | 52% | 46.5% before clock tree and repair | chip-02 |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | not run yet | |
| Pads | 56, 14 a side | 56 | chip-02 |

## Using it

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model self-tests, function checks of both levels with coverage and mutants, the unit testbenches, the partition's flow through placement with its equivalence and floorplan checks, the top's flow through global placement, and the early sign-off run on each level |
| `make bench` | builds the top-level testbench once and runs its ten runs |
| `make ci-flow` | the partition's flow through placement, its equivalence proof and floorplan check |
| `make chip-place` | the top level through detailed placement |

The flow needs the installed sign-off command `signoff`, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The design tools that run each step, with their
versions, are listed in [tools/README.rst](tools/README.rst). build/ is a link to a folder
outside the checkout, made by hand, so every build starts empty.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, formats, pipeline, memories, clocks, resets, floorplan, power and scan |
| [doc/interface.rst](doc/interface.rst) | ports, link and SPI protocols, register map, partition interface, contention outcomes |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | die, pad list and bonding plan, partition placement |
| [runs/](runs/) | the run table `runs.csv` and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench's runs |
