eco2-01 release 1.1, the type 24 parts rule as a metal-only change
===================================================================

``make eco2-final`` applied the position ECO's patches and those of ``eco/release-1.1`` to copies of
``rtl/`` and ``tb/``, synthesized the patched top, mapped the parts condition onto the free spare gates
of release 1.0's ECO chip (run eco-03, rebuilt by make from commit 37c7d07's flow), routed the touched
nets on a copy of its final database and wrote the GDS. ``make eco2-equivalence`` and ``make
eco2-signoff`` followed. Layout and synthesis ran with 8 threads; sign-off with 6 and then 8 jobs.

Spares
------

The spare map (``flow/goslarite_chip_eco2/spare_map.py``) found 39 free spares of the kinds that it
uses, 12 NOR2, 11 NAND2 and 16 MUX2 (the 10 free inverters and 16 XOR2 are not needed), and used 27: 8
NOR2, 10 NAND2 and 9 MUX2, two of whose data inputs share the select to serve as AND and OR. Each spare
was chosen near the middle of the pins it connects, in rounds. The shared decode of the new tag's type
took 5, each lane 11. The tapped nets are the ``new_tag`` and capture flops' type bits, the position
rule's shadow, and three compares of release 1.0 found by their function: the slot-and-channel compare,
the beam compare and the XNOR of tag bit 5 that feeds each lane's Hamming distance. Before the change
the stage simulated the patched netlist on 4,096 samples against the condition, with no mismatch. The
tapped nets have at most 8 loads after it (the library's fanout limit).

========================  ======  =========================  ===============
gate                      kind    spare                      place (um)
========================  ======  =========================  ===============
new24_low_a               nor2    spare_sg13g2_nor2_2_5      672.00, 2033.64
new24_low_b               nor2    spare_sg13g2_nor2_2_4      618.72, 2033.64
new24_high_n              nand2   spare_sg13g2_nand2_2_6     735.36, 2029.86
new24_low_n               nand2   spare_sg13g2_nand2_2_2     505.92, 2026.08
new24_n                   mux2    spare_sg13g2_mux2_2_5      671.52, 2056.32
even_old24_low_a          nor2    spare_sg13g2_nor2_2_3      568.32, 2037.42
even_old24_low_b          nor2    spare_sg13g2_nor2_2_10     940.32, 2033.64
even_old24_high_n         nand2   spare_sg13g2_nand2_2_7     783.36, 2014.74
even_old24_low_n          nand2   spare_sg13g2_nand2_2_1     457.92, 2026.08
even_old24_n              mux2    spare_sg13g2_mux2_2_4      619.68, 2056.32
even_neither24            mux2    spare_sg13g2_mux2_2_3      563.52, 2060.10
even_other_tx             nand2   spare_sg13g2_nand2_2_10    938.88, 2026.08
even_parts_agree          mux2    spare_sg13g2_mux2_2_6      724.80, 2060.10
even_enabled_n            nand2   spare_sg13g2_nand2_2_12    1044.00, 2026.08
even_parts_block          nor2    spare_sg13g2_nor2_2_11     991.68, 2037.42
even_blocked              mux2    spare_sg13g2_mux2_2_10     938.40, 2060.10
odd_old24_low_a           nor2    spare_sg13g2_nor2_2_2      507.84, 2037.42
odd_old24_low_b           nor2    spare_sg13g2_nor2_2_1      457.92, 2037.42
odd_old24_high_n          nand2   spare_sg13g2_nand2_2_3     564.48, 2022.30
odd_old24_low_n           nand2   spare_sg13g2_nand2_2_0     404.64, 2026.08
odd_old24_n               mux2    spare_sg13g2_mux2_2_2      510.72, 2056.32
odd_neither24             mux2    spare_sg13g2_mux2_2_8      833.28, 2056.32
odd_other_tx              nand2   spare_sg13g2_nand2_2_11    993.12, 2026.08
odd_parts_agree           mux2    spare_sg13g2_mux2_2_7      776.16, 2052.54
odd_enabled_n             nand2   spare_sg13g2_nand2_2_13    1098.72, 2026.08
odd_parts_block           nor2    spare_sg13g2_nor2_2_12     1046.40, 2037.42
odd_blocked               mux2    spare_sg13g2_mux2_2_11     992.64, 2056.32
========================  ======  =========================  ===============

The spares stand in one band of rows along the top of the match group, 700 um long, so the condition's
wires are long: the map estimates 3.1 mm of them. Each used spare's tie cell stays, its net without loads.

Layout
------

The layout stage (``flow/goslarite_chip_eco2/metal_eco.tcl``) placed nothing and removed no filler:
it wired the spares, moved the two ``blocked_b`` flops' inputs, destroyed the wires of the 81 nets whose
pins changed (27 new, 27 tapped, 27 tie nets) and routed them again incrementally.

=================================================  ===========
figure                                             value
=================================================  ===========
cells added, removed or changed (master, place)    0
router markers after detailed routing              0
antenna violations, wiring faults                  0, 0
nets rerouted by the stage; by sign-off's count    81; 94
worst setup through a new gate (func, slow)        +2.543 ns
worst hold through a new gate (func, fast)         +0.355 ns
worst setup and hold in shift mode                 +42.827 ns, +0.355 ns
=================================================  ===========

``final/reports/new_paths.rpt`` gives all 29 pins (each spare's output and both flops' inputs) in func and
shift at the slow and fast corners, from the stage's own extraction; the tightest is the odd lane's
``blocked_b`` input. Sign-off counts 94 rerouted nets, since the router also rewired neighbours and
some clock wiring, all within Metal1 to TopMetal1.

GDS
---

``flow/goslarite_chip_eco2/gds_metal.py`` streamed the DEF with the top's own merge, copied release 1.0's
Activ and GatPoly fill (42,222 and 43,419 shapes) and its seal ring, and worked out the metal fill again.
It then compared the new GDS with release 1.0's by hierarchy outside Metal1 to TopMetal1 and their vias:
26 layers of the top cell, 55,186 instances other than via cells and 180 cells, with no difference.
On the frozen chip's GDS against release 1.0's the same compare reports 973 instances that differ, so it
is seen to fail. Densities: Activ 36.7 %, GatPoly 15.6 %, Metal1 to Metal5 46.4, 36.4, 53.0, 55.7 and
54.9 %, TopMetal1 47.8 %, TopMetal2 44.9 %.

Equivalence
-----------

- ``make eco2-equivalence``: the routed netlist against the netlist synthesized from the patched RTL,
  from ``rst_n`` with ``scan_en`` and ``test_mode`` low, the signal pads read as wires and the partition's
  scan inputs given back to the scan pads: EQUIVALENT, with the checker's certificate accepted, in 2
  minutes. With release 1.0's synthesized netlist as the reference it ends undecided (exit 2), so it
  fails there.
- ``make eco2-equivalence-rtl``, the routed netlist against the patched RTL itself: INCONCLUSIVE after
  the search found no relation for the match lanes' Hamming distance registers and the message
  nibble; the same job on release 1.0's ECO chip and RTL ends the same. This check stays open and is not
  part of ``make signoff``.
- A copy of the spare map with one operand swapped reported 97 and 118 mismatching samples in the two
  lanes and stopped.

Sign-off
--------

The first run failed three checks:

- ``frozen``: its ``layers`` list names the wiring layers that are held, not those that may change; the
  configuration named Metal1 to TopMetal1 and the check reported their changes. It now holds TopVia2 and
  TopMetal2, and passes with the base layers, clock tree, ports, pins, pin order and outline unchanged.
- ``equiv``: 8 of 3,865 registers undecided, the lanes' ``distance_b[1]`` to ``[4]``. Synthesis of the
  patched RTL builds the 38-bit population count as another adder tree (156 gates for the even lane's
  bit 1 against 163 in release 1.0's synthesis), while the chip keeps the frozen tree, which a metal-only change cannot
  alter. Three forms of the RTL change gave the same tree. This stands in ``signoff/pending`` as a tool
  row, with the equivalence above in its place.
- ``record``: no rows yet; the next run wrote them.

Extra DRC rules
---------------

``make decks-extra`` ran the decks once with the kit's extra rules on the partition's GDS and on the
release 1.1 chip's GDS:

======================  ===========================================================  =========
GDS                     verdict                                                      time
======================  ===========================================================  =========
partition               drc pass: 862 rules, no marker; lvs pass                     17.6 min
release 1.1 chip        drc fail: 56 markers of Pad.dR; 787 Pad.fR markers where a   18.6 min
                        bond pad meets its I/O cell, not counted; lvs pass
======================  ===========================================================  =========

Pad.dR recommends 25 um from a pad opening to the edge seal for wire bonding; each of the 56 bond pads'
openings stands 10.7 um from the seal ring (for example x 47.135 um against the ring at 36.4 um on the
west side). The pads, their openings and the seal ring are release 1.0's base layers, so a metal-only
change cannot mend it; it is a fault of release 1.0 and stands in ``signoff/pending``. No marker lies in
the metal layers.

Own checks
----------

``make eco2-checks`` on the release 1.1 chip, from the sign-off run with ``--record`` (10 min 23 s):
every check passes.

==========================  ==============================================================
check                       result
==========================  ==============================================================
scan shift                  4 chains intact through 8,421 flops of the chip and 4,556 of the
                            partition, 64 bits each
four-state reset            8 control outputs of the chip and 3 of the partition, no unknown
flat timing                 setup met, hold +0.0431 ns (func, fast)
flat clock report           0.429 ns from the mean at ``u_search.odd_capture[58]`` (bar 0.5)
setup margin                +0.1346 ns edge-triggered (top func, slow)
utilization                 51.65 % against 52 % within 1 point
current density, IR drop    worst item 63.7 % of its limit; worst rail VSS 0.664 % of 3 %
==========================  ==============================================================

Release run
-----------

``signoff run signoff/goslarite_chip_eco2.toml --release`` (6 jobs, 18 min 28 s): SIGNOFF FAIL, 31
checks pass and equiv fails, since a release allows no open row. Release 1.1 is therefore not signed
off. One clean ``make signoff`` of the four configurations was not run.
