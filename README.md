# Goslarite-AISD

Goslarite-AISD is a burst-combining AIS decoder for a maritime-surveillance satellite
payload. It receives the AIS bursts that failed their CRC in the payload's demodulators as
soft bits, keeps up to 512 of them, finds other copies of the same transmission by their
tags, sums a new burst with up to three copies and runs a Chase decoder on the sum. Decoded
messages leave on the message link. The chip is built in IHP SG13G2 with a 118 MHz core
clock, about 31,000 standard cells and eleven SRAMs, in a 56-lead ceramic flatpack. The
hardened partition `frame_engine` holds the nine frame-store SRAMs and the decoder; the top
level `goslarite_chip` holds the pad ring, the tag SRAMs, the search engine and the links.
Release 1.0 adds one ECO to the frozen chip: position reports combine only across beams within
one slot. Release 1.1 adds, as a metal-only change of release 1.0, that part A and part B of a type 24
static data report are never combined across transmissions. Release 2.0 is a base-layer revision with
release 1.1's function: every mask new, the pad ring moved inward for the kit's bond pad rules, and the
channel under the lower tag SRAM designed again. Release 3.0 is a faster grade of release 2.0: the core
clock at 130 MHz (7.69 ns) on release 2.0's floorplan, with a third synchronizer stage on the crossings
into the core clock. Release 4.0 is release 3.0 with more synchronizer stages, so that the
synchronizer MTBF meets its aim at -40 C as well as at 125 C, and with the message link's stop promise
at 5 nibbles.

<img src="doc/goslarite_chip_rev4_routed.png" width="400" alt="routed release 4.0 chip, run ring-01">

The picture shows the routed release 4.0 chip (run ring-01, `make rev4-routed-image`;
`doc/goslarite_chip_rev4_routed.png` is a copy), with its pads, bond pads and seal ring: the empty notch
in the north-east corner, the partition with its two columns of frame-store strips in the south leg,
and the tag SRAMs in the west leg with the channel to the partition's pins below them. Release 3.0's
is `doc/goslarite_chip_130mhz_routed.png`, release 2.0's is `doc/goslarite_chip_rev2_routed.png`, release 1.1's
`doc/goslarite_chip_eco2_routed.png`, whose base layers are release 1.0's
(`doc/goslarite_chip_eco_routed.png`), all of run ring-01.

## Status

**Every chip keeps the kit's recommended 5 um of TopMetal2 space beside lines wider than 5 um (TM2.bR),
and each passes sign-off on its layout of run ring-01.** The core ring's two 10 um rails stand 5 um apart
(`flow/goslarite_chip/grid.tcl`). Sign-off's DRC does not report TM2.bR, and the kit's own TopMetal2
table, run with its recommended rules, gives no marker for two 10 um rails 4 um apart, so `make
check-tm2-space`, one of every chip's own checks, states the rule itself; it finds no marker on the six
chips' GDS (`runs/ring-01-tm2-space.rst`). The room between the I/O cells and the core ring is at least
6.92 um on release 2.0's pad ring and 25.92 um on release 1.0's.

Every level was built again on a new machine, from an empty build folder in the working checkout. The
partitions' routed DEFs equal those of the clean run of commit 77d09fe byte for byte, and their sign-off
runs pass (29 checks each). `signoff run --record` gives SIGNOFF PASS on the frozen top and on releases
1.0, 1.1, 2.0, 3.0 and 4.0 (30, 31, 31, 30, 30 and 30 checks), and `signoff run --release` on the six
chips (31, 32, 32, 31, 31 and 31 checks). Every own check passes on the six chips. No clean `make signoff` from a fresh
clone has been made of these layouts, nor of those before them since the ingress mend; the clean runs
that the release sections name (`runs/signoff-clean-03.rst` to `runs/signoff-clean-07.rst`) built the
layouts from before the mend.

Every chip carries the ingress mend: a `core_reset` keeps the bytes in the input FIFO and those that
the sender presents until it stops, so the first complete burst after the reset is taken whole (commit
32199c1, run intake-01). The mend lies in the RTL that the frozen chip and every release share.

**Release 4.0 is signed off at 130 MHz and meets the synchronizer MTBF aim at -40 C by the stated model;
releases 1.0 to 3.0 do not meet it at -40 C.** The release 4.0 chip passes sign-off at 7.69 ns on release
3.0's partition as built and signed off, with the release's own testbench, equivalence deciding every
register and the crossings declared with their stages (run ring-01). The chip's synchronizer MTBF at the
slow corner, 1.08 V, is 1.2e34 years at 125 C and 3.2e6 years at -40 C at 130 MHz against the 1e6-year aim,
with the resolution times from sign-off derated by the measured cold-to-hot delay ratio and the window
factor of review finding G19 (runs rev4-01 and ring-01, `make check-mtbf`). The margin at -40 C is 3 % on the
regeneration constants, and at the grid's worst rail (1.0736 V) the figure falls to 1.5e5 years (review
finding H1, open). The message link's stop promise is 5 nibbles. The release's global route leaves 15 gcell
edges over capacity against release 3.0's 12 (own row in `signoff/pending`). Release 4.0's testbench holds
the FPGA side to 5 nibbles over a sweep of `msg_ready`'s fall, checks every reset at its minimum length
against the clock edges that its stages give and the SPI windows against the contention table, and runs in
CI on synchronizer models that resolve a change one edge late where its phase allows (run rev4-03).

**Release 3.0, the 130 MHz grade, is signed off at 130 MHz, with one critical finding open, which release
4.0 fixes.** Sign-off passes at 7.69 ns on the grade's partition (run grade-02, its routed DEF unchanged)
and chip (run ring-01), with the locked testbench passing at 7.69 ns and equivalence deciding every
register. Open and critical (review finding G1): the synchronizers' MTBF meets its 1e6-year aim at the slow
corner at 125 C but not at -40 C, by the specification's model with constants measured on the kit's
netlist, for this release and every earlier one (3.6e-4 years at -40 C by the model of release 4.0). Every
fix found changes the message link's interface (`runs/grade-04-mtbf-cold.rst`), and release 4.0 is the fix.
Its global route leaves 12 gcell edges over capacity, fewer than release 2.0's 14 (own row in
`signoff/pending`).

**Release 2.0 is signed off.** Sign-off passes on the release 2.0 chip (run ring-01), and the kit's
extra DRC rules found no marker on its earlier layout (run rev2-02), whose pad ring it keeps, so its bond
pad openings meet the kit's Pad.dR and Pad.d1R. Its global route leaves 14 gcell edges over capacity
against the aim of none, an open item after three outlines (own row in `signoff/pending`).

**Release 1.1 is signed off.** Sign-off passes on the release 1.1 chip, a metal-only change of release
1.0's chip (run ring-01). The one row in `signoff/pending` that is not a global route or MTBF figure
belongs to the separate run of the kit's extra DRC rules, which a release leaves out above 10,000 cells:
release 1.0's bond pad openings stand 10.7 um from the seal ring, against the kit's recommended 25 um
(Pad.dR), in base layers that release 1.1 may not change.

**Release 1.0 is signed off.** Sign-off passes on the partition, the frozen top and the ECO chip (run
ring-01). Both levels are judged in both modes at the slow, typical and fast corners.

| Commit | What it fixes |
|---|---|
| 873f5fd | the frozen RTL |
| d42e7bf | the frozen chip's routed database (run chip-06: the clock tree balanced for both levels flat) |
| 37c7d07 | the ECO: its patches and its flow as last changed (run eco-03, with the mended reset of the new register) |
| bb4f651 | the release commit: the clean `make signoff` run (of 8ba2051, which differs only in that record) and the release runs of the layouts before the ingress mend |
| 32199c1 | the ingress mend in the frozen RTL, which every release carries (run intake-01) |
| 94f1f4c | the frozen top's tree stage with release 2.0's latch steps and the scan crossing entry (run chip-07) |
| 6cd72a8, 3f502ec | the core ring's rails 5 um apart (TM2.bR) and the sign-off's feed points on them; the layouts of run ring-01, whose figures this README gives |

The figures below come from run ring-01 unless another run is named; the partition's routed DEF
equals that of run signoff-clean-07 (its SHA-256 sum).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty, both levels and the ECO | 8.47 ns | met; worst hold +0.043 ns (partition), +0.118 ns (top), +0.119 ns (ECO), fast corner | fe-08, ring-01 (sign-off) |
| Worst edge-triggered setup, slow corner (the lockup latches borrow time and read 0 in sign-off) | 0 | partition +0.605 ns (func, `A_DOUT[10]` of strip 6 into its capture flop); top +0.478 ns (func, `u_search.compare_address[1]` into `u_search.odd_state_d[0]`); top shift +1.708 ns | ring-01, `make check-setup-margin` |
| Core clock across the hierarchy, flat | 8.47 ns | setup met; hold +0.043 ns | ring-01, `make check-flat-timing` |
| Clock arrival of every register within 0.5 ns of the mean | 0.5 ns | 0.151 ns partition alone; 0.404 ns both levels flat | ring-01, `make check-clock-report` |
| Frame link window, message link, SPI budgets | locked limits | met (sign-off slack and sdc checks) | ring-01 (sign-off) |
| Sustained throughput | at most 288 cycles a burst | 263 | testbench run workload |
| Tag write to verdict | at most 320 cycles | 315 | testbench run latency |
| Cells, both levels | about 31,000 | 32,150 synthesized at 92 lanes (17,385 and 14,765); 32,245 with the ECO (14,860 at the top) | fe-08, ring-01 |
| ECO changed cells | at most 3% of the frozen top's 20,129 (603) | 145 (104 added, 25 removed, 16 resized), none moved | ring-01 (sign-off goals) |
| Utilization of the L-shaped core less SRAMs and halos | 52% within 1 point | 51.40% routed | ring-01, `make check-utilization` |
| Die | 7,660,800 um2 | 7,660,800 um2 (2880 x 2660 um) | ring-01 (sign-off goals) |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | 0.406% top, 0.048% partition; worst rail of both levels VDD 0.43% | ring-01, `make check-power` |
| Current density on straps and vias | the kit's DC limits | worst item at 60.7% of its limit | ring-01, `make check-power` |
| Scan | four balanced chains | 2,102 flops each, shifted intact at 20 MHz | ring-01, `make check-scan-shift` |
| Control outputs after reset, four-state | no unknown | none unknown | `make check-reset-xcheck` |
| DRC and LVS | no marker | none (kit's main rules and density, seal ring and fill) | ring-01 (sign-off) |
| Space beside TopMetal2 wider than 5 um (the kit's recommended TM2.bR), frozen and ECO chip | 5 um over a run of more than 50 um | no marker (own check; sign-off's DRC does not report the rule) | ring-01, `make check-tm2-space` |
| Coverage and mutants, top and ECO | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.1% (top) and 99.2% (ECO) branches; 29 of 30, 19 of 20 | ring-01 (sign-off) |
| Pads | 56, 14 a side | 56 | ring-01 |
| Own checks on the ECO chip | as for the frozen chip | all pass: flat clock report 0.413 ns, scan shift through 8,422 flops, flat timing, setup margin +0.447 ns, utilization 51.49%, power, reset, TopMetal2 space | ring-01, `make eco-checks` |

Run records are in [runs/](runs/), each figure with the run that made it; the run table is
`runs/runs.csv` and the sign-off figures are `runs/signoff.csv`. A release leaves the kit's extra
DRC rules out above 10,000 cells; `make decks-extra` ran them once for release 1.1 (run eco2-01). The
SRAM macros and the partition are black boxes to the top's decks.

Open items of release 1.0, none of them a sign-off check of release 1.0:

- Global route leaves 132 gcell edges over the adjusted capacity in the whole core (run ring-01; 143 in
  run chip-07), 73 of them at the north band's mouth beside the notch's west corner, where the named nets are
  mostly the SPI register file's;
  the aim of none is not met. The tree stage's latch steps, which mend a clock slew miss at a lockup
  latch, set the figure: in run chip-07 the same placement with the earlier tree settings left 46 of 143. Detailed routing
  ends with no marker. Eleven outlines were tried at global route (`runs/chip-05-refit.rst`).
- Six mutants of the sign-off draws survive (one of 30 and one of 20 at the top, two and two in the
  partition). Each was worked through the RTL and changes no port and no register once the reset
  has ended (`tb/README.rst`); three are flops without reset that differ only with `test_mode` at
  1, where the specification defines no function. No test catches them, so none was added.
- The kit's extra DRC rules, run once on release 1.1's GDS (run eco2-01), find release 1.0's 56 bond
  pad openings 10.7 um from the seal ring against the kit's recommended 25 um for wire bonding
  (Pad.dR). The pads and the seal ring are base layers, which release 1.1 may not change; the row
  stands in `signoff/pending`.

## RTL freeze and outline

The RTL is frozen from commit 873f5fd on, with the ingress mend of commit 32199c1. The outline was refitted after the freeze from the
routed cells of both levels (run chip-05) and is fixed with it:

| Quantity | Size |
|---|---|
| Die | 2880 x 2660 um |
| Core bounding box | 2179.68 x 1950.48 um at (350.40, 351.54) |
| Notch, north-east, no cells, straps or wires | 1270.08 x 650.16 um (19.4% of the box) |
| L-shaped core | 3.426 mm2 |
| Partition `frame_engine` | 1941.6 x 1232.28 um at (568.32, 370.44) |
| Utilization of the L less SRAMs and halos, routed | 51.40% against 52% (run ring-01) |

## ECO

The position-report change is specified in `doc/plan.rst` and `doc/interface.rst` (marked as the
ECO's), reviewed before its RTL (review findings R22 to R29 in `doc/design_review.rst`), modelled
behind a switch, and generated into `tests/cases/eco`. Its RTL and testbench changes are
`eco/10_position_rule_rtl.patch` and `eco/20_position_rule_tb.patch` (`eco/README.rst`), which make
applies to copies. `make eco-signoff` synthesizes the patched copy, carries the changed logic into
the frozen routed top with spare gates and new cells, repairs the change's own paths with every
other cell and net held, routes the touched nets, builds the GDS with seal ring and fill, and runs
the ECO's sign-off configuration (`signoff/goslarite_chip_eco.toml`, with a `[frozen]` table and a
bound of 603 changed cells, 3% of the frozen top's 20,129). On the frozen top of run ring-01 it
changes 145 cells and moves none, and gives SIGNOFF PASS (`runs/ring-01-tm2-space.rst`).
`make eco-checks` runs the own checks on the ECO chip; they found that the patch had tied the new
configuration register's reset ahead of the reset synchronizer's test bypass, which broke a scan
chain in shift mode while sign-off passed; the patch now keeps such resets on their own cell.

## Using it

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model self-tests, unit testbenches, the core reset intake bench and its failing case, the function checks of both levels with coverage and mutants, the partition's flow through placement with its equivalence and floorplan checks, every own check on its hand-made and broken inputs, the top's flow through global placement, and the early sign-off run on each level; for release 2.0 its placement and floorplan targets; for the 130 MHz grade its configurations, the lock, design and bench checks of both grade levels at 7.69 ns, their placements, early sign-off runs and floorplan targets; for release 4.0 its configuration, lock, design and bench checks at 7.69 ns, the run with synchronizers resolving early or late and its failing case, its placement, early sign-off run and floorplan targets |
| `make signoff` | all eight configurations from a clean checkout to GDS: the partition, the frozen top, the ECO chip, the release 1.1 and release 2.0 chips, the grade's partition and chip, and the release 4.0 chip, the sign-off command on each, then every own check on the six chips |
| `make rev4-final`, `make rev4-signoff`, `make rev4-checks` | release 4.0: its chip built, signed off, and every own check on it with `make check-mtbf` and `make rev4-msg-stop` |
| `make grade-fe-all`, `make grade-signoff`, `make grade-checks` | the 130 MHz grade: its partition built and signed off, its chip built and signed off, and the own checks on the grade chip |
| `make eco-signoff` | the ECO on the frozen routed top and its sign-off |
| `make eco-checks` | the own checks on the ECO chip, from its sign-off run |
| `make eco2-signoff` | release 1.1: the metal-only change on the ECO chip, its equivalence and its sign-off |
| `make eco2-checks` | the own checks on the release 1.1 chip, from its sign-off run |
| `make eco2-cones` | the match lanes' distance registers of release 1.1's synthesis against release 1.0's |
| `make pad-ring-room` | the room across each side of release 1.0's pad ring, from its GDS and DEF |
| `make decks-extra` | the decks with the kit's extra rules on the partition, the release 1.1 and release 2.0 chips, the grade's partition and chip, and the release 4.0 chip |
| `make eco-routed-image` | the picture of the routed ECO chip; `doc/goslarite_chip_eco_routed.png` is a copy |
| `make handoff` | the hand-off views of each level and of every release's chip into build/handoff |
| `make check-setup-margin` | the worst edge-triggered setup and hold of each level and mode from the sign-off runs |
| `make checks CHECK_STAGE=final` | the project's own checks on the routed levels and their sign-off runs |
| `make check-tm2-space` | the space beside TopMetal2 wider than 5 um (the kit's recommended rule TM2.bR, which sign-off's DRC does not report) on the frozen chip's GDS; each chip's own checks run it on that chip's, and `make check-tm2-space-cases` on generated layouts |
| `make bench` | the top-level testbench's eleven runs |
| `make core-reset-intake`, `make core-reset-intake-case` | the core reset intake bench on the frozen RTL and on release 4.0's (`tb/README.rst`), and its failing case on the ingress as it was before the mend; `make core-reset-intake-releases` runs it on releases 1.0, 1.1 and 3.0 |
| `make unit` | the unit testbenches |

The flow needs the installed sign-off command `signoff`, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off, together with the project's own checks. The design
tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst). build/ is a link to a folder outside the checkout, made
by hand, so every build starts empty.

## Release 1.0

Release 1.0 is the ECO chip on the frozen routed top of commit d42e7bf, with the ECO of commit
37c7d07, signed off by `signoff run --release` on the partition (29 checks), the frozen top (31) and
the ECO chip (32), with the clean `make signoff` run of commit 8ba2051 (`runs/signoff-clean-03.rst`).

`make handoff` builds the hand-off views of each level from its routed database into
`build/handoff/LEVEL/` (none is committed; the ECO chip's files in `build/handoff/goslarite_chip_eco/`
keep the name `goslarite_chip`); `make handoff-frame_engine`, `make
handoff-goslarite_chip` and `make handoff-goslarite_chip_eco` build one level each.
`doc/integration.rst` describes each file and what the views leave out.

| File | Contents |
|---|---|
| `LEVEL.gds` | the layout; the chip's with seal ring and fill |
| `LEVEL.lef` | the abstract: outline, pins and obstructions |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing views, one session a corner |
| `LEVEL.v` | the routed netlist, with the scan chains |
| `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | parasitics per corner |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints per mode |

## Release 1.1

Release 1.1 adds the type 24 parts rule (`doc/plan.rst` and `doc/interface.rst`, section Type 24
parts rule (release 1.1)): with `POSITION_RULE[0]` at 1, a pair in which either tag's type reads 24
matches only when tag bit 5, the part number's LSB, is equal, unless the pair is two copies of one
transmission (same slot and channel, other beams). The rule was reviewed before the netlist change
(findings R30 to R35 in `doc/design_review.rst`), is modelled behind a switch and generated into
`tests/cases/eco_parts`, and is made as a metal-only change of release 1.0's ECO chip: no cell,
pad or macro is added, removed, moved or resized, and release 1.0's front-end fill stays.

| Commit | What it fixes |
|---|---|
| 6489eca | the rule in the specification, with the review's findings |
| c026ad0, 2810284 | the model and the release 1.1 vectors, with `parts_lanes` |
| e883d14, ed48f47 | the RTL patch and the testbench patch as released (`eco/release-1.1`) |
| 9f2a244, 4285c59 | the metal-only flow and its sign-off configuration (run eco2-01) |
| 075839e, 9868136 | release 1.1's synthesis with release 1.0's operator choices (run eco2-02) |
| ed48f47 | the release commit: its clean `make signoff` run and its release run (`runs/signoff-clean-04.rst`) on the layouts before the ingress mend |
| 94f1f4c | the spare mapping reads nets that release 1.0's change computes (run chip-07) |
| 6cd72a8, 3f502ec | the core ring's rails 5 um apart and the feed points on them; the layout of run ring-01, whose figures this section gives |

`make eco2-final` maps the condition onto 21 free spare gates of the match group (5 NOR2, 8 NAND2
and 8 MUX2 of 39 free of those kinds), reads three nets that release 1.0's change already computes
(runs chip-07 and ring-01), routes the 63 touched nets again on release 1.0's routed database, works out the metal fill again over release 1.0's
front-end fill and compares the base layers with release 1.0's GDS. The patched RTL is synthesized
with the operator choices of release 1.0's synthesis (`make eco2-synth`, `runs/eco2-02-equivalence.rst`),
so that the sign-off's equivalence check pairs the routed chip's frozen population counts with the
synthesized ones. `make eco2-equivalence` proves the routed netlist equal to that synthesized netlist,
and `make eco2-signoff` runs `signoff/goslarite_chip_eco2.toml`, whose `[frozen]` table holds the base
layers, the clock tree, ports, pins, pin order, outline and the TopVia2 and TopMetal2 wiring, with
goals of no added, removed, resized or moved cell. `make signoff` runs all four configurations and
the own checks on the three chips, and `make handoff` writes the release 1.1 chip's views too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0 each (sign-off goals); base layers, clock tree, pins and outline unchanged (frozen check) | ring-01 |
| Core clock, slow corner, both modes, all corners | 8.47 ns | met; worst hold +0.119 ns (sign-off) | ring-01 |
| New paths through the spares | met | setup +2.420 ns (func, slow), hold +0.361 ns (func, fast) (layout stage) | ring-01 |
| DRC and LVS, main rules and density | no marker | none (sign-off) | ring-01 |
| Space beside TopMetal2 wider than 5 um (TM2.bR) | 5 um over a run of more than 50 um | no marker (own check) | ring-01, `make check-tm2-space` |
| Kit's extra DRC rules | no marker | partition: none; chip: 56 Pad.dR markers in release 1.0's pad ring (open) | eco2-01 (the layout before the ingress mend) |
| Equivalence | proved | every register of the routed netlist proved equal to the synthesized patched RTL by the sign-off's check, and by the flow's own proof | eco2-02, ring-01 |
| Testbench | 40 s for the twelve runs | all pass; 21.1 s best, 28.6 s median, 35.6 s worst of ten passes on a shared machine | `eco/release-1.1/README.rst` |
| Coverage and mutants | 90% lines and branches; 85% and 70% | 100% lines, 99.2% branches; 29 of 30, 19 of 20 | ring-01 |
| Own checks | as for release 1.0's chip | all pass: flat clock report 0.413 ns, scan shift through 8,422 flops, flat timing hold +0.043 ns, setup margin +0.447 ns, utilization 51.49%, IR drop 0.433%, reset, TopMetal2 space | ring-01 |

Open items of release 1.1:

- The kit's extra DRC rules, run once on the release 1.1 chip (run eco2-01), find release 1.0's 56 bond
  pad openings 10.7 um from the seal ring against the recommended 25 um (Pad.dR, `signoff/pending`).
  Each opening also stands 8.14 um from its I/O cell's Activ, against the 11.2 um of rule Pad.d1R,
  which that run does not check inside the I/O cells (`make pad-ring-room`, review finding R37).
  Both lie in base layers. `doc/integration.rst` (section Pad ring room for the next base-layer
  revision) gives the revision that meets Pad.dR: the pad ring 15 um further in on every side, on the
  same die, with the core ring, core box, notch and utilization unchanged.
- In the even match lane, a decode that reads 24 and 25 alike and one that compares both part
  number bits each change two bursts of the vectors only, besides the composed bursts that catch
  every hand-broken copy (`eco/release-1.1/README.rst`).
- The twelve testbench runs took up to 35.6 s on a loaded machine against the 40 s aim (ten passes).
- The 25 hand-broken copies added in this release were played in the `position` run only.
- Against the RTL itself, the sign-off's `rtl` check proves every register but the 12 bits of the
  two lanes' `distance_b`, which it compares over 64 random runs of 20,000 cycles with no difference,
  as on the frozen top and release 1.0. The flow's own proof against the RTL (`make
  eco2-equivalence-rtl`) ends undecided on the same registers, as it does on release 1.0. Against
  the synthesized netlist every register is proved (`equiv`).

Sign-off runs in this release were made with 8 threads for synthesis and layout (`PNR_THREADS`,
`SYNTH_THREADS`), 4 for equivalence proofs and 8 sign-off jobs (`SIGNOFF_JOBS`). Clean `make signoff`
runs of all four configurations took 111, 119 and 117 minutes, the last that of the release commit (`runs/signoff-clean-04.rst`); those of release 1.0
alone took 67 to 72 minutes with 8 threads (`runs/signoff-clean-02.rst`, `runs/signoff-clean-03.rst`)
and 169 minutes with the make file's defaults (4 threads, 6 sign-off jobs).

## Release 2.0

Release 2.0 is a new tape-out with every mask new and the function of release 1.1: the frozen RTL
with the position ECO's and the type 24 parts rule's patches, as release 1.1's build applies them,
synthesized anew. Die, pads, sides, leads, limits and the hardened partition stay. The revision and
its derivation are in `doc/plan.rst` (section Release 2.0 base-layer revision), its pads and bonding
plan in `doc/integration.rst` (section Release 2.0 pads and bonding), the review of its plan before
layout in `doc/design_review.rst` (R39 to R51) and what its first layouts found there (R52, R53).

- **Pad ring.** The bond pads stand 60 um from the die edge (45 before), so each opening is 25.735 um
  from the seal ring (the kit's Pad.dR: 25 um). Each bond pad is the revision's own cell
  `bondpad_70x74`, made at build time from the kit's: its 70 um pad with 4 um of exit metal on Metal2
  to TopMetal2 and without the kit's TopVia2 under the opening (Pad.kR). The cell abuts its I/O cell,
  whose Activ then stands 12.14 um from the opening (Pad.d1R: 11.2 um). The I/O cells, corners and
  fillers stand 19 um further in; the core ring, core box, notch and partition keep their places.
- **Channel and tag SRAMs.** The lower tag SRAM stands 53 um higher, with its pin edge just above a
  line of the router's grid; the rails' via stacks to the TopMetal1 straps are two cuts wide; the west
  band's top holds no west-leg cells; the flow routes the repaired netlist globally once more. Three
  outlines were judged at global route (`runs/rev2-01-outlines.rst`).
- **Clock tree.** The tree stage may tap a nearer net for a branch, moves each scan lockup latch off
  the mean or far from its tap beside the tap, and delays an early one with small buffers.
- **Spares.** 160 spare gates in four groups (match lanes, west leg, frame link, message link).

`make rev2-final` builds the chip from the RTL to GDS in `build/goslarite_chip_rev2`, `make
rev2-signoff` runs `signoff/goslarite_chip_rev2.toml` (the top's locked limits; `make rev2-config`
writes its part below the first corner from the top's, with the feed points found in the layout),
`make rev2-checks` runs the own checks on it, `make decks-extra-goslarite_chip_rev2` the kit's extra
rules, `make rev2-pad-ring-room` the pad distances, and `make signoff` and `make handoff` take it with
the other four configurations.

| Commit | What it fixes |
|---|---|
| 437c9d9 | the revision's flow and outline |
| 5180e75 | its specification, review (R39 to R51) and bonding plan |
| 03e87c8, 4d5e2f3 | the bond pad cell, the tree stage's latch steps (R52, R53) |
| 6f94488 | its sign-off record and the own pending row of its global route |
| 1c43c16 | the release commit: the bond pad cell without TopVia2 under the opening, and its clean `make signoff` run (`runs/signoff-clean-05.rst`); later commits change documents and records only |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks with its figures renewed, equivalence deciding every register | ring-01 |
| Release run | SIGNOFF PASS with `--release` | PASS, 31 checks | ring-01 |
| Core clock, slow corner, both modes, all corners | 8.47 ns | met; worst hold +0.120 ns (func, fast) | ring-01 |
| Edge-triggered setup margin | 0 | top +0.537 ns (func), +1.705 ns (shift); partition +0.605 ns | ring-01, `make rev2-checks` |
| Flat timing and clock report, both levels | met; 0.5 ns | hold +0.043 ns; 0.477 ns from the mean | ring-01, `make rev2-checks` |
| Opening to seal ring (Pad.dR) | 25 um | 25.735 um at all 56 | ring-01, `make rev2-pad-ring-room` |
| Opening to Activ (Pad.d1R) | 11.2 um | 12.140 um at all 56 | ring-01, `make rev2-pad-ring-room` |
| Kit's extra DRC rules | no marker | none (Pad.dR, Pad.kR and the rest met) | rev2-02 (the layout before the ingress mend) |
| DRC and LVS, main rules and density | no marker | none | ring-01 |
| Space beside TopMetal2 wider than 5 um (TM2.bR) | 5 um over a run of more than 50 um | no marker (own check) | ring-01, `make check-tm2-space` |
| Global route | no gcell edge over capacity | 14 edges (132 in release 1.0); open | ring-01 |
| Utilization of the free L | 52% within 1 point | 51.67% | ring-01, `make rev2-checks` |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | VDD 0.487% | ring-01, `make rev2-checks` |
| Current density | the kit's DC limits | worst item at 29.9% of its limit | ring-01, `make rev2-checks` |
| Scan | four balanced chains, shifted at 20 MHz | 8,422 flops of both levels shift intact | ring-01, `make rev2-checks` |
| Cells | about 31,000 | 30,901 synthesized (14,896 at the top) | ring-01 |
| Floorplan check in CI | its own floorplan | 14 of 14 targets on the placed design | `make rev2-check-floorplan` |

Sign-off runs of release 2.0 were made with 8 threads for synthesis and layout (`PNR_THREADS`,
`SYNTH_THREADS`), 4 for equivalence proofs and 8 sign-off jobs (`SIGNOFF_JOBS`), as for release 1.1.
The clean `make signoff` of all five configurations took 138 min 33 s on a machine shared with other
runs (`runs/signoff-clean-05.rst`); release 2.0's own layout takes about 4 minutes of it, its sign-off
about 21 and its own checks about 11. The kit's extra rules on it took 47 minutes with 2 jobs.

Open items of release 2.0:

- Global route leaves 14 gcell edges over the router's adjusted capacity, against 132 in release 1.0
  (run ring-01, own row in `signoff/pending`), after three outlines (`runs/rev2-01-outlines.rst`).
  Detailed routing ends with no marker. The whole global route after the repairs was better than the
  incremental one on one layout and worse on another.
- The flat clock report holds both levels 0.477 ns from the mean, 0.023 ns inside its 0.5 ns bar.
- The kit's rule Pad.fR is met with no margin: the 4 um of exit metal and the I/O cell's 3 um pin
  strip give exactly its 7 um (R42).
- The tree stage's latch steps leave a latch that is late at its tap as it is. In run ring-01 no latch of
  release 2.0 stands more than 0.1 ns from the mean in the flow's estimate, and on the grade chip
  `scan_lockup_3_edge` stands 0.298 ns after it and passes the sign-off's port skew.
- The bonding diagram and bond wire lengths against the package's lead frame were not analysed,
  as for release 1.0.
- The open items of releases 1.0 and 1.1 that lie outside their base layers (surviving mutants,
  weakly covered decodes) are not changed by release 2.0.

## Release 3.0

Release 3.0 is the 130 MHz grade of release 2.0: the core clock at 7.69 ns (setup uncertainty 3 %, hold
50 ps) with every other target of the specification unchanged, judged by the locked testbench at
`+period_ns=7.69`. Its floorplan is release 2.0's (die, pad ring, bond pad cell, core box, notch,
partition, tag SRAMs, channel, rail vias, spares). The specification derives it in `doc/plan.rst`
(section 130 MHz grade (release 3.0)), the review of that plan is in `doc/design_review.rst` (G1 to
G20), and `doc/integration.rst` (section 130 MHz grade (release 3.0)) says how it differs at its
boundary.

- **Starting point.** Release 2.0's layouts at 7.69 ns miss only on the frame-store row path, from a
  strip's SRAM data output to its capture flop, by 0.152 ns (`runs/grade-01-starting-point.rst`).
  The cause was the wire: some capture flops stood up to 150 um from their pins behind a repair buffer,
  and the slow edge also raised their setup.
- **Partition.** Each strip's capture flops stand under their macro's data pins, fixed during global
  placement (`flow/frame_engine/capture_place.tcl`, asked for by the grade alone). The row path meets
  with +0.224 ns (`runs/grade-02-partition.rst`).
- **Synchronizers.** At 7.69 ns two stages give the chip a synchronizer MTBF of 3.1e7 years at the
  slow corner, which falls below the 1e6-year aim once the supply at the flops is 3 % low on one rail.
  The grade's RTL patch (`eco/grade-130mhz`) gives the four crossings into `core_clk` a third stage:
  2.4e14 years (`python3 scripts/mtbf.py --check-timing`). An SPI write then lands one core cycle
  later; the verdict latency (315 cycles) and the burst rate (263 cycles) do not change.
- **Top.** Release 2.0's stages on the grade's RTL and partition; the global route stage keeps the
  incremental route of the repairs, which left 11 edges over capacity where a whole route left 78
  (`runs/grade-03-chip.rst`).

`make grade-fe-all` builds and signs off the partition in `build/frame_engine_130mhz`, `make
grade-signoff` the chip in `build/goslarite_chip_130mhz`, `make grade-checks` runs every own check on
the grade chip (with `make check-mtbf`), `make grade-pad-ring-room`, `make grade-bonding-check` and
`make grade-check-floorplan` its pad ring, bonding and floorplan targets, `make
decks-extra-frame_engine_130mhz` and `make decks-extra-goslarite_chip_130mhz` the kit's extra rules,
`make grade-path-classes` the flat slack by path class, and `make handoff-frame_engine_130mhz
handoff-goslarite_chip_130mhz` the hand-off views. `make grade-config` writes the grade's configurations
and design files from the partition's and release 2.0's, and `make grade-config-check` fails where a
committed copy is out of step. Both constraint files take the core period from `CORE_PERIOD`, so
releases 1.0 to 2.0 build as before from the same checkout, and `make signoff` builds and signs off all
seven configurations.

| Commit | What it fixes |
|---|---|
| 59914c1 | the grade's locked limits |
| 1ecaa2d, bf84f16, 09665fd | the core period from `CORE_PERIOD`, the grade's partition with its capture placement, the grade's targets |
| f5d04eb | the top's incremental global route |
| 872681c, 0719532 | the third synchronizer stages and the grade chip's configuration |
| 2fd5e24, 96dbd80 | the MTBF statement and script; the reset release unit bench |
| f69afe4, 5da38d2 | the review's findings G1 to G20 and the cold-corner study (run grade-04); documents only |
| 96dbd80 | the release commit: its clean `make signoff` run (`runs/signoff-clean-06.rst`) on the layouts before the ingress mend |
| 32199c1, cd6d970 | the ingress mend; the MTBF table's resolution times from the layout of run chip-07 |
| 6cd72a8, 3f502ec | the core ring's rails 5 um apart and the feed points on them; the layout of run ring-01, whose figures this section gives |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 7.69 ns | SIGNOFF PASS | partition PASS, 29 checks; chip PASS, 30 checks; equivalence deciding every register | ring-01 |
| Release runs | SIGNOFF PASS with `--release` | partition PASS, 29 checks; chip PASS, 31 checks | grade-02, ring-01 |
| Core clock, slow corner, both modes, all corners, both levels | 7.69 ns | met; worst hold +0.0177 ns (partition, fast), +0.105 ns (top, fast) | ring-01 |
| Edge-triggered setup margin | 0 | partition +0.224 ns (row path); top +0.514 ns (func), +1.737 ns (shift) | ring-01, `make grade-checks` |
| Flat timing and clock report, both levels | met; 0.5 ns | hold +0.0177 ns; 0.488 ns from the mean (margin 0.012 ns) | ring-01, `make grade-checks` |
| Bench at 7.69 ns | at most 288 cycles a burst, 320 to the verdict | 263 and 315 | ring-01 |
| Synchronizer MTBF, slow corner | stated (aim 1e6 years) | 1.7e14 years at 125 C (3.8e9 for release 2.0 at 118 MHz); 3.6e-4 years at -40 C (7.6e-6 for release 2.0), open (G1), by release 4.0's model | ring-01, rev4-01, `make check-mtbf` |
| Global route | no more than release 2.0's edges over capacity (14) | 12 (partition 24) | ring-01, grade-02 |
| Utilization of the free L | 52% within 1 point | 51.90% | ring-01, `make grade-checks` |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | worst rail VDD 0.582% | ring-01, `make grade-checks` |
| Current density | the kit's DC limits | worst item at 32.7% of its limit | ring-01, `make grade-checks` |
| Power on the workload | | top 46.75 mW, partition 8.80 mW (44.01 and 7.94 at 118 MHz) | ring-01 |
| Scan | four balanced chains, shifted at 20 MHz | 2,108 flops each, 8,432 of both levels shift intact | ring-01, `make grade-checks` |
| Pad ring and bonding | Pad.dR 25 um, Pad.d1R 11.2 um; release 2.0's bond pads | 25.735 and 12.140 um at all 56; bonding table holds | `make grade-pad-ring-room`, `make grade-bonding-check` |
| Kit's extra DRC rules | no marker | none on either level (the chip's layout before the ingress mend) | grade-02, grade-03 |
| Cells | about 31,000 | 32,570 synthesized (17,666 partition, 14,904 top) | grade-02, ring-01 |
| Space beside TopMetal2 wider than 5 um (TM2.bR) | 5 um over a run of more than 50 um | no marker (own check) | ring-01, `make check-tm2-space` |
| Floorplan check in CI | its own floorplan | 14 of 14 targets on the placed design | `make grade-check-floorplan` |

Sign-off runs of release 3.0 were made with 8 threads for synthesis and layout (`PNR_THREADS`,
`SYNTH_THREADS`), 4 for equivalence proofs and 8 sign-off jobs (`SIGNOFF_JOBS`), as for release 2.0.
The clean `make signoff` of all seven configurations took 170 min 1 s on a machine shared with other
runs (`runs/signoff-clean-06.rst`); the grade's two layouts take about 5 minutes of it, its two sign-off
runs about 35 and its own checks about 13. The kit's extra rules took 40 minutes on the grade chip with
2 jobs. Continuous integration, with the grade's steps, passed 21 of 21 steps in 13 min 36 s at commit
3d04411 on an otherwise idle machine (21 min 48 s at commit 2182f21 beside the clean run), within the
20-minute aim; the grade's own steps take under 2 minutes of it. What `make test` leaves out of the grade (its layout past placement,
sign-off, own checks, extra rules) runs in `make signoff` and the targets above.

Open items of release 3.0:

- Critical (review finding G1), fixed by release 4.0 and not in this release's layout: the synchronizer
  MTBF meets its 1e6-year aim at the slow corner at 125 C (2.4e14 years) but not at the slow corner,
  1.08 V and -40 C, where the first stage's
  regeneration constants, measured on the kit's netlist, are 2.5 to 2.9 times larger: 6.7e-4 years at
  130 MHz by the specification's model, set by the two-stage crossings into `frame_clk` and
  `msg_ready`. By the same model release 2.0 has 2.5e-5 years at 118 MHz, so the finding holds for
  every release. No flop of the kit has faster loops, and every set of stage counts that meets the aim
  at -40 C changes the interface, `msg_ready`'s 4-nibble promise first (`runs/grade-04-mtbf-cold.rst`);
  the choice belongs to the payload's systems (own row in `signoff/pending`). Release 4.0 takes the
  5-nibble promise; by its model, with G19's window factor and the cold delay derating, release 3.0 has
  3.6e-4 years at -40 C (runs rev4-01, chip-07 and ring-01).
- The row path is timed at the corner's 1.08 V; by the standard cells' supply sensitivity the grade's
  worst combined IR drop of 0.582 % costs it about 0.06 ns of its 0.224 ns (estimate, G2).
- The locked testbench does not exercise the grade's moved SPI windows at their edges (G4), and the
  interface's figure of 8.3 to 9.1 core cycles from a burst's last nibble to its tag write was not
  measured again for the grade (G12).
- `AGE_PERIOD`'s reset value gives 5.670 s periods at 7.69 ns, 9 % shorter than at 8.47 ns; writing
  793,000 restores release 2.0's ageing (`doc/integration.rst`).
- The flat clock report holds both levels 0.488 ns from the mean, 0.012 ns inside its 0.5 ns bar
  (release 2.0: 0.477 ns).
- The worst hold of both levels is +0.0177 ns at the fast corner, on a scan link inside the partition
  (release 2.0's partition: +0.043 ns). It passes every check, flat timing across the hierarchy
  included; no ECO was made for it.
- The locked testbench leaves one more mutant alive on the grade chip than on release 2.0: the core
  reset synchronizer's first stage stuck at 1, which its `reset_sweep` run catches at 8.47 ns. The unit
  bench `tb/unit/clock_reset_tb.sv` catches it (`tb/README.rst`). The bench misses it at 7.69 ns because
  its limit is in ns while `frame_ready`'s low time moves in 10 ns steps, and its measurement races
  `frame_ready`'s fall (analysed for release 4.0, `eco/release-4.0/README.rst`).
- The register file's unit bench fails two of its checks on release 3.0's register file: it reads
  `CONTROL` during a pulse with SCLK at 4 ns, 12.5 times the specification's 20 MHz, and reads 0
  (found for release 4.0, `tb/README.rst`). `scripts/run_unit.sh` runs that bench on release 2.0's RTL
  only.
- The MTBF rests on regeneration constants measured on the kit's transistor netlist with a 1 fF
  allowance a node for the cell's own wiring, at the slow corner only; local variation and ageing are
  not included.
- Global route leaves 12 gcell edges over the router's adjusted capacity (run ring-01), and 24 in the
  partition. Detailed routing ends with no marker at either level.
- The open items of release 2.0 that lie outside its routed layout (Pad.fR met with no margin, the
  bonding diagram against the lead frame, the surviving mutants of earlier releases) stand for release
  3.0 as well.

## Release 4.0

Release 4.0 is release 3.0's chip with more synchronizer stages, so that the chip's synchronizer MTBF
meets its 1e6-year aim at the slow corner, 1.08 V, at -40 C as well as at 125 C (review finding G1). The
message link's stop promise becomes 5 nibbles: the FPGA accepts up to 5 further nibbles after it lowers
`msg_ready`. The core clock stays at 7.69 ns, the locked limits are the 130 MHz grade's, the floorplan is
release 2.0's and the partition is release 3.0's `frame_engine_130mhz` as built and signed off: every
crossing of the chip lies at the top, and the partition's one synchronizer takes the top's core reset
(`runs/rev4-02-chip.rst`). The specification derives it in `doc/plan.rst` (section Release 4.0), the
review of that plan before the RTL is in `doc/design_review.rst` (H1 to H13), `doc/interface.rst`
(section Release 4.0) gives the changed promise and windows, and `doc/integration.rst` (section Release
4.0) says what a receiver built to release 3.0's interface must change.

- **Stages.** The release's RTL patch (`eco/release-4.0`, 30 flops) gives four stages to the input FIFO's
  write pointer, the output queue's read pointer, `spi_cs_n` and the SPI request into `core_clk`, and to
  `msg_ready` and the input FIFO's read pointer into `frame_clk`; three to the output queue's write
  pointer, the core reset state for `frame_ready` and the four reset synchronizers; the SPI acknowledge
  keeps two. SPI writes land more than 4 and at most 6 core cycles after SCLK edge 39, the SPI is armed
  within 5 core cycles of `rst_n` rising, and every reset release takes one clock edge more; the verdict
  latency (315 cycles) and the burst rate (263 cycles) do not change.
- **MTBF model.** The kit has no slow Liberty at -40 C: each resolution time is derated there by the
  cold-to-hot delay ratio measured with ngspice at `mos_ss` and 1.08 V (1.0795, the first stage's setup),
  the window is 1.3 times Liberty's setup plus hold (G19), and no slack after the last stage is credited
  (`python3 scripts/mtbf.py`, run rev4-01). The kit's other flops and latches were measured again from the
  repository (`--cell`): none has faster loops.
- **Layout.** Synthesis at 7.69 ns, release 2.0's stages on the grade's floorplan and partition views;
  each synchronizer's stages stand side by side from global placement on, found by query
  (`flow/goslarite_chip/sync_place.tcl`); the tree stage keeps one delay buffer more before the
  partition's clock pin than its estimate finds best, which that estimate read 0.07 to 0.08 ns low
  against sign-off on release 2.0, release 3.0 and this release (review finding G3, run rev4-02).

`make rev4-final` builds the chip from the RTL to GDS in `build/goslarite_chip_rev4`, `make rev4-signoff`
runs `signoff/goslarite_chip_rev4.toml`, `make rev4-checks` runs every own check on it (with `make
check-mtbf` at both temperatures and `make rev4-msg-stop`, the nibbles after `msg_ready` falls from the
routed layout at both corners), `make rev4-pad-ring-room`, `make rev4-bonding-check` and `make
rev4-check-floorplan` its pad ring, bonding and floorplan targets, `make decks-extra-goslarite_chip_rev4`
the kit's extra rules, `make rev4-path-classes` the flat slack by path class, `make rev4-routed-image` its
picture and `make handoff-goslarite_chip_rev4` its hand-off views. `make rev4-sync-random` runs its
testbench on synchronizer models that resolve a change one edge late and `make rev4-sync-random-case` its
failing case (both in CI), `make rev4-bench-cases` the testbench's new tests and their wrong windows, and
`make check-status-mutant-rev4` the register file's unit bench on the surviving mutant. `make rev4-config` writes its
configuration and design file from the grade's, and `make rev4-config-check` fails where a committed copy
is out of step. Releases 1.0 to 3.0 build and sign off unchanged from the same checkout, and `make
signoff` builds and signs off all eight configurations.

| Commit | What it fixes |
|---|---|
| fdefed3 | the plan, the interface's changed windows and the review before the RTL (H1 to H13) |
| d56b7cd | the RTL patch |
| 89e50f8, 270ffde | the release's flow, configuration and CI steps; no scan chain ending on a first stage |
| addbd71, a0b7248 | the MTBF model at both temperatures and its script options (run rev4-01) |
| 1d79b00, 771ae46 | run rev4-02, the pending rows and the integration notes |
| e7fdb86, 5ef8ff3, 77d09fe | the reset release unit bench on three stages (H10) and the analysis of release 3.0's stuck first stage |
| 77d09fe | the commit of the clean `make signoff` run (`runs/signoff-clean-07.rst`) |
| f57b747 | the register file's unit bench on the release's copy for the surviving `STATUS` mutant |
| 7d8fb7c, 799b5d0, ed1886e | the release's testbench patch, the synchronizer-model runs (G4) and the testbench held to the specification's windows (run rev4-03) |
| ed1886e | the release commit: the release 4.0 chip signed off with its testbench, the release run and the hand-off (run rev4-03), on the layout before the ingress mend |
| 32199c1, 625bf7f, cd6d970 | the ingress mend, its bench (run intake-01) and the MTBF table from the layout of run chip-07 |
| 6cd72a8, 3f502ec | the core ring's rails 5 um apart and the feed points on them; the layout of run ring-01 and the MTBF table from it, whose figures this section gives |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 7.69 ns | SIGNOFF PASS | PASS, 30 checks with the figures renewed and the release's testbench; equivalence deciding every register, crossings declared with their stages | ring-01 |
| Release run | SIGNOFF PASS with `--release` | PASS, 31 checks, with the release's testbench | ring-01 |
| Synchronizer MTBF, slow corner, 1.08 V, 130 MHz | 1e6 years at 125 C and at -40 C | 1.2e34 and 3.2e6 years; both constants may grow by 3 % at -40 C | rev4-01, ring-01, `make check-mtbf` |
| The same at 118 MHz (resolution times derived) | 1e6 years | 4.4e38 and 6.8e6 years | rev4-01, ring-01, `make check-mtbf` |
| Nibbles after `msg_ready` falls, at the pins | at most 5 | 5 at the slow corner, 4 at the fast; a promise of 4 fails | ring-01, `make rev4-msg-stop` |
| Core clock, slow corner, both modes, all corners | 7.69 ns | met; worst hold +0.115 ns (top, fast) | ring-01 |
| Edge-triggered setup margin | 0 | top +0.103 ns (func, `frame_start`), partition +0.224 ns | ring-01, `make rev4-checks` |
| Flat timing and clock report, both levels | met; 0.5 ns, margin at least release 3.0's 0.020 ns (aim 0.041 ns) | hold +0.0177 ns; 0.395 ns from the mean (margin 0.105 ns) | ring-01, `make rev4-checks` |
| Global route | no more than release 3.0's edges over capacity (12) | 15, open (below) | ring-01 |
| Bench at 7.69 ns | at most 288 cycles a burst, 320 to the verdict | 263 and 315 | ring-01 |
| Release testbench at 7.69 ns | the 5-nibble promise over a sweep of the fall, resets at their minimum length, the SPI windows | all pass, each seen to fail on a wrong window or stage count (`make rev4-bench-cases`) | rev4-03 |
| Synchronizers resolving one edge late | the windows hold for either resolution | 36 of 36 runs pass (seeds 101 to 103 and all late); a promise of 4 nibbles fails | rev4-03, `make rev4-sync-random`, `make rev4-sync-random-case` |
| Utilization of the free L | 52% within 1 point | 51.76% | ring-01, `make rev4-checks` |
| Static IR drop, top plus partition | 3% (2.0% + 1.0%) | worst rail VDD 0.549% | ring-01, `make rev4-checks` |
| Current density | the kit's DC limits | worst item at 30.0% of its limit | ring-01, `make rev4-checks` |
| Power on the workload | | top 47.27 mW (release 3.0: 46.75) | ring-01 |
| Scan | four balanced chains, shifted at 20 MHz | 2,115 to 2,116 flops, 8,462 of both levels shift intact | ring-01, `make rev4-checks` |
| Four-state reset check | no unknown control output | none | ring-01, `make rev4-checks` |
| Space beside TopMetal2 wider than 5 um (TM2.bR) | 5 um over a run of more than 50 um | no marker (own check) | ring-01, `make check-tm2-space` |
| Pad ring and bonding | Pad.dR 25 um, Pad.d1R 11.2 um; release 2.0's bond pads | 25.735 and 12.140 um at all 56; bonding table holds | ring-01, `make rev4-pad-ring-room`, `make rev4-bonding-check` |
| Floorplan check in CI | its own floorplan | 14 of 14 targets on the placed and on the routed design | ring-01, `make rev4-check-floorplan` |
| Kit's extra DRC rules | no marker | none | ring-01, `make decks-extra-goslarite_chip_rev4` |
| Cells | about 31,000 | 32,560 synthesized (14,894 top, 17,666 partition) | ring-01 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.2% branches; 29 of 30, 19 of 20 with the release's testbench (28 of 30 with the locked one) | ring-01, rev4-02 |

Sign-off runs of release 4.0 were made with 8 threads for synthesis and layout (`PNR_THREADS`,
`SYNTH_THREADS`), 4 for equivalence proofs and 8 sign-off jobs (`SIGNOFF_JOBS`), as for release 3.0.
The clean `make signoff` of all eight configurations took 284 min 26 s on a machine shared with a second
build and sign-off of the release 4.0 chip, its extra-rules run, testbench builds and rehearsals of
continuous integration (`runs/signoff-clean-07.rst`); in run rev4-03 the release 4.0 chip's layout took
354 s and its sign-off 31 minutes beside it. The kit's extra rules took 59 minutes on the release 4.0
chip with 2 jobs. The routed DEFs of releases 1.0 to 3.0 could not be compared byte for byte with those of
the earlier clean run, whose files went with a replaced machine; their sign-off figures equal the README's,
and the clean run's record keeps each DEF's SHA-256 sum for the next comparison.
Continuous integration passed 30 of 30 steps in 22 min 52 s at commit b487c04 on the earlier machine, otherwise
idle, in 26 min 42 s at commit 635db42 beside two release sign-off runs, and in 34 min 23 s at commit 57c0929 on
the present machine beside the kit's extra-rules run on release 4.0 (run ring-01), over the 20-minute aim and within the 180-minute limit (28 of 28 in 28 min 9 s at
commit 260b69c before the core reset intake bench, on the earlier machine, otherwise idle). Release 4.0's
own steps take 4 min 50 s of it, the core reset intake bench and its failing case 51 s, and the function
checks of the partition, the frozen top and release 1.1 with coverage and mutants 11 min 31 s (176, 192
and 323 s), the own checks' broken inputs 158 s.

Open items of release 4.0:

- The MTBF aim at -40 C is met with a margin of 3 % on the regeneration constants, smaller than what the
  model leaves out: local variation of the loop devices, ageing, the skewed corners and supply drop when
  cold. At the grid's worst rail, 1.0736 V, the chip has 1.5e5 years at -40 C and 130 MHz, below the aim
  (review finding H1); the aim is stated at 1.08 V at the flops. One more stage on the four crossings
  that set the figure (10 flops) would give a few million years there by the same model; it was not laid
  out (`doc/plan.rst`, section Release 4.0).
- Global route leaves 15 gcell edges over the router's adjusted capacity against release 3.0's 12 (run
  ring-01, own row in `signoff/pending`). Detailed routing ends with no marker.
- The top's setup margin is +0.103 ns (release 3.0: +0.514), on the frame link input `frame_start`
  into its capture flop (run ring-01); it meets the frame link's budget.
- The 5 nibbles rest on the routed layout's timing at the slow corner (`D` 7.480 ns in runs chip-07 and ring-01): the
  FPGA's loop from `msg_clk` to `msg_ready` must stay below 13.89 ns for 5 nibbles after a `msg_clk`
  edge, and the interface states 13.86 ns, the bound of the earlier layout (`doc/integration.rst`,
  section Release 4.0). The release's testbench lumps that layout's `D` of 7.545 ns, the longer of the two.
- The twelve bench runs take 27.7 s in the sign-off of run chip-07 and took 35.2 to 39.1 s on a shared
  machine, against the 40 s that the sign-off allows them; the new tests ride on three of the twelve runs, since the sign-off takes twelve at most.
  The synchronizer models resolve a change late only, at 7.69 ns with `test_mode` low, and the resets are
  placed at 8 phases each (`eco/release-4.0/README.rst`).
- Sign-off's mutant draw with the release's testbench leaves one mutant alive at the top besides the
  control draw's survivor of earlier releases: the `STATUS` bit `link_in_reset` stuck at 0, which no port
  can see and the register file's unit bench catches (`make check-status-mutant-rev4`, `tb/README.rst`).
  With the locked testbench the core reset synchronizer's first stage stuck at 1 survives too; the
  release's `reset_edges` test and the unit bench catch it (`make check-reset-release-mutant-rev4`; why
  the locked testbench misses it is in `eco/release-4.0/README.rst`). The register
  file's unit bench fails two of its checks on release 3.0's and 4.0's register files, both reading
  `CONTROL` during a pulse with SCLK at 4 ns, 12.5 times the specification's 20 MHz.
- Continuous integration takes about 23 minutes on an idle machine, over its 20-minute aim; release 4.0's steps take
  under 5 minutes of it, and the earlier releases' function checks with mutants most of the rest.
- The open items of release 3.0 that lie outside its synchronizers (the supply sensitivity of the row
  path, G12's figure not measured again, the ageing period at 7.69 ns, the surviving mutants of earlier
  releases, Pad.fR met with no margin, the bonding diagram against the lead frame) stand for release
  4.0 as well.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, formats, pipeline, memories, clocks, resets, floorplan, power and scan |
| [doc/interface.rst](doc/interface.rst) | ports, link and SPI protocols, register map, partition interface, contention outcomes |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | die, pad list and bonding plan, partition placement, routed figures |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench's runs |
