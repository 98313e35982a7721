Clean make signoff of release 4.0
=================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8 EQUIV_THREADS=4`` ran from a clean clone of
commit 77d09fe, with build/ linked to an empty folder under /var/cache and the locked limits beside the
clone, so the lock check compared them. It builds the partition, the frozen top, release 1.0's ECO chip,
the release 1.1 chip, the release 2.0 chip, the 130 MHz grade's partition and chip, and the release 4.0
chip from the RTL to GDS, runs the sign-off command on each of the eight, and runs the own checks on the
six chips. The machine's 15 cores were shared with two testbench builds and, from 16:36 on, a build and
sign-off of the release 4.0 chip in another clone (run rev4-03), its extra-rules run and two rehearsals
of continuous integration (load average up to 13).

The run took 284 min 26 s (17,066 s) of wall time, from 13:56 to 18:41, and exited 0::

    SIGNOFF PASS frame_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_rev2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS frame_engine_130mhz: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip_130mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_rev4: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed on the six chips: 74 result lines pass, and the one failing line is the case
that ``make rev4-msg-stop-case`` requires to fail (release 3.0's promise of 4 nibbles on release 4.0's
layout: "up to 5 nibbles leave the pins after msg_ready falls, against a promise of 4"). Those of the
frozen chip, the ECO chip, the release 1.1 chip, the release 2.0 chip and the grade chip give the figures
of the README's sections of releases 1.0 to 3.0 (release 3.0: utilization 51.73 %, IR-drop split VDD
0.595 %, current density 38.7 % at the top, flat hold +0.0177 ns, flat clock report 0.480 ns, setup
margin +0.2244 ns in the partition). Those of the release 4.0 chip equal run rev4-02's and the README's
release 4.0 section: utilization 51.96 %, current density 16.5 % (partition) and 33.5 % (top) of the
limit at worst, IR-drop split VSS 0.699 %, flat timing hold +0.0177 ns, flat clock report 0.389 ns
(margin 0.111 ns), setup margin +0.1263 ns (top) and +0.2244 ns (partition), scan shift through 8,461
flops, no unknown control output after reset, at most 5 nibbles after ``msg_ready`` falls at the slow
corner and 4 at the fast, and a synchronizer MTBF of 1.0e34 years at 125 C and 3.3e6 years at -40 C at
130 MHz (3.6e38 and 7.1e6 at 118 MHz), whose resolution times agree with the sign-off timing of
releases 2.0, 3.0 and 4.0.

Layouts
-------

The machine was replaced before this run, and the routed DEFs of the earlier clean runs were not kept
outside it, so this run's DEFs could not be compared byte for byte with those of ``runs/signoff-clean-06.rst``.
An earlier attempt at this run, on the replaced machine from a clone of commit 771ae46, found the seven
earlier DEFs equal to those of signoff-clean-06 byte for byte before it was cut off in its own checks;
its logs went with the machine, so that comparison stands on no kept record. In place of it, each sign-off
run's figures were compared with the README's figures of each release and with ``runs/signoff.csv``: the
worst hold, synthesized cells, cell area, wire length and power of every configuration equal those that
the README gives for it (partition +0.0431 ns, 17,385 cells; frozen top +0.0982 ns; ECO chip +0.0921 ns;
release 1.1 +0.0973 ns; release 2.0 +0.1044 ns; grade partition +0.0177 ns, 17,666 cells; grade chip
+0.0883 ns, 401,451 um2, 1,651 mm, 47.01 mW; release 4.0 +0.1228 ns, 405,244 um2, 1,648 mm, 47.18 mW), the
figures of the partition, release 2.0, the grade's two levels and release 4.0 equal their rows of
``runs/signoff.csv`` to the six digits kept there, and sign-off's ``record`` check passed on all eight. The
rows of the frozen top, the ECO chip and release 1.1 in ``runs/signoff.csv`` come from runs before their
released layouts (chip-06, eco-03) and differ from them as they did before. The release 4.0 chip's routed
DEF equals, byte for byte, the one built at commit ed1886e for run rev4-03. The DEFs' SHA-256 sums are
kept here so that a later clean run can be compared with this one::

    20b8991b511b30cb19ed8b3fac04579665fa3e08060d51020c8043f264883812  frame_engine
    cb77ad429dc4249d6af01dab34aac58fddad2ecc9c68adab72515755d3bf98d1  goslarite_chip
    c06c1bdf7176a187b619cd125369c96c34bec0632f4b96a564f070a45304f738  goslarite_chip_eco
    537c004857fc5c0f0727855f5f5373176fa5b3274deb20ffb92b20d23efc790e  goslarite_chip_eco2
    0f8f5156e5692f8cd82746937e51ecf68042638f525f296e370973e6738e1674  goslarite_chip_rev2
    9d9c129afef420ca584963a62e8d457898efb2adc28717e009ef18a0bf16d7a9  frame_engine_130mhz
    ee06ece2580f74fd4e02964110d430861715451a07560c340f4c1164afbb2a4d  goslarite_chip_130mhz
    f57b937cd58e7ebcdfb5f591bfc186fa62fea2aee3ad66f656ab4af22533abc0  goslarite_chip_rev4

Later commits
-------------

Commits after 77d09fe add release 4.0's testbench patches, the synchronizer-model runs and their CI steps,
the register file's unit-bench mutant check, documents and records. They change release 4.0's bench and no
layout: the release 4.0 chip built at commit ed1886e has the same routed DEF, and was signed off again
with the release's testbench there (run rev4-03). Releases 1.0 to 3.0 build as in this run.

Hand-off
--------

``make handoff`` on the run's databases built the views of all eight levels, release 4.0's among them
(GDS with seal ring and fill, LEF, Liberty and SPEF per corner, netlist with scan chains, SDC per mode),
in 77 s with 4 threads, and exited 0. ``make handoff-goslarite_chip_rev4`` on the layout of run rev4-03
(the same routed DEF) built release 4.0's in 12 s.
