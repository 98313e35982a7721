eco-01 ECO flow on stand-in changes
===================================

The ECO flow (``flow/goslarite_chip_eco``, targets ``eco-rtl`` to ``eco-signoff``) was run on
copies of the routed top of run chip-04, the layout that passed the top's sign-off, and of the
partition's views, with the two stand-in changes of ``tests/cases/eco_flow`` in place of the real
change. Neither is the ECO. ``odd_lane_marked`` holds the odd lane's ``hit`` low through four new
flops. ``match_type_beam`` has the shape of the specified position-report rule without its enable:
a ``blocked_b`` flop in each lane that clears ``hamming_ok_c``, the capture flops of tag bits 62 to
58 in both lanes, and about 60 gates. Each ran as::

    make eco-final ECO_PATCHES=tests/cases/eco_flow/CHANGE.patch \
        ECO_FROZEN=build/eco_work/top ECO_PARTITION=build/eco_work/frame_engine
    signoff run signoff/goslarite_chip_eco.toml -j 4 -D frozen=build/eco_work/top \
        -D partition=build/eco_work/frame_engine --out build/signoff/eco_try \
        --only frozen,equiv,rtl,routing,slack,goals,electrical,clocks,placement,antenna,structure,crossings,grid

Resynthesis restructures the logic well beyond the change, so the first netlist patch copied the
new netlist's cones of every changed register: 233 cells added and 230 removed for the first
change, whose ``hit`` reaches 77 collection registers. The patch now first looks for one routed net
whose loads can take a new function of it and one other net, found from the words that make every
register behind it agree with the new netlist, and keeps the substitution only where the proofs
that follow leave fewer registers changed. Both changes then needed one gate a lane where the change
enters: for the first an OR of the last new flop with a low-active net of the odd lane's match
logic, whose two loads moved onto it, for the second in each lane an AND of a net before
``hamming_ok_c`` with the inverted ``blocked_b``. Only the new flops' own cones were copied.

The first layouts joined the new flops to their neighbours' clock leaves. Those leaves already held
8 loads, so sign-off failed the fanout limit of 8 on four leaf buffers, the clock slew at a new
capture flop (158 ps, limit 150) and setup on one register of a shared leaf (-0.130 ns,
``u_search.wp[0]`` to ``u_search.even_excluded_d``). The new flops now get leaves of their own, a copy
of a neighbour's leaf buffer on the same parent net, one for each group within 80 um.

==============================  ====================  ====================
figure                          odd_lane_marked       match_type_beam
==============================  ====================  ====================
registers changed in function   79                    2
registers added                 4                     12
cells added (of which clock)    8 (3)                 63 (3)
spare gates used                0                     22
cells removed                   0                     22 (spare ties)
cells resized, cells moved      0, 0                  0, 0
changed cells against 607       8                     85
nets rerouted (flow, sign-off)  19, 31                137, 429
worst hold slack (sign-off)     +0.083 ns             +0.079 ns
worst setup slack (sign-off)    0 ns (met)            0 ns (met)
==============================  ====================  ====================

Both runs passed all 12 checks run; goals reports an error only for the locked bench figures,
which a partial run does not measure. The stages of ``match_type_beam`` took 0.6 s (copy and
patch), 2.6 s (synthesis), 72 s (netlist patch, 59,596 proofs), 26 s (layout, with the touched
nets' detailed route), 150 s (GDS with fill) and 107 s (the checks above).

Not run: the bench, gate simulation, power, IR drop, DRC and LVS of the ECO, and the scan shift
check on the ECO layout, whose new flops sit in existing chains. The equivalence checker of
``tools/tools.mk``, run on the patched netlist against the patched RTL, did not conclude at the
top: with the flow's job it reports a difference in frame 4 on the unchanged routed netlist against
the frozen RTL, with paired registers 443 of the reference's registers have no partner, and with a
named reset it stopped undecided after 14 minutes. The netlist patch's own proofs of every changed
register against the resynthesized netlist and sign-off's ``equiv`` and ``rtl`` stand in for it.
