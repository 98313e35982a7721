Current density and the IR-drop split
=====================================

``make check-power`` (``scripts/check_power.py``) has two parts.

``density`` reads each supply net's segment currents from a sign-off run (``ir/NET.current.csv``, in
amperes), finds each segment's wire in the level's final DEF (special wires and the supply pins of
blocks and macros) and each via's cut count (the DEF's generated vias or the LEF's), and holds every
strap to the technology LEF's ``DCCURRENTDENSITY`` in mA per um of width and every via to it in mA a
cut. A segment or via that is not found in the layout is a fault, not a pass.

``split`` holds the two levels' limits files to the specification's shares (2.0 % at the top, 1.0 % in
the partition) and adds the drop of each rail at both levels from their ``report.json`` (items
``drop/NET`` of the check ``ir``); the sum must stay within 3 %. Whether each level stays within its
own share is judged by the sign-off command itself and is not repeated here.

The partition's sign-off run (SIGNOFF PASS) and a partial sign-off run of the top
(``build/signoff/goslarite_chip_try``, the layout groups and timing only, verdict FAIL on macros,
routing, slack and clocks) wrote their segment currents. Their ``ir`` files, ``layout/final.def`` and
``report.json`` were copied to ``build/checks/signoff_copy`` before later runs emptied the folders, and
checked with ``CHECK_SIGNOFF=build/checks/signoff_copy`` in 25 s::

    VDD: 162163 segments and vias, 0 over their limit, 0 not found in the layout (2235 wires, 16361 vias, 123900 block pins)
    VSS: 162266 segments and vias, 0 over their limit, 0 not found in the layout (2154 wires, 16635 vias, 122233 block pins)
    PASS current density: 0 faults in 324429 items, worst 14.4 % of its limit (Metal1 at (786.775, 699.725), 0.03601 mA over 0.25 um wide)
    VDD: 148339 segments and vias, 0 over their limit, 0 not found in the layout (2417 wires, 10373 vias, 109054 block pins)
    VSS: 148114 segments and vias, 0 over their limit, 0 not found in the layout (2475 wires, 10857 vias, 107845 block pins)
    PASS current density: 0 faults in 296453 items, worst 50.9 % of its limit (Metal1 at (367.61, 1844.97), 0.1323 mA over 0.26 um wide)
    VDD: 0.319 % at the top and 0.0265 % in the partition, 0.346 % together
    VSS: 0.221 % at the top and 0.0439 % in the partition, 0.265 % together
    PASS IR-drop split: limits 2 + 1 %, worst rail VDD at 0.346 % against 3 %

The top's later partial run (05:40, copied to ``build/checks/signoff_copy2`` beside the same
partition run) also passes::

    PASS current density: 0 faults in 299150 items, worst 52.6 % of its limit (Metal1 at (367.13, 2178.02), 0.1368 mA over 0.26 um wide)
    PASS IR-drop split: limits 2 + 1 %, worst rail VDD at 0.377 % against 3 %

The first tries found tens of thousands of segments on no wire, and each was traced to a shape that
the solver uses and the script did not yet read: the cells' own Metal1 supply pins, the metal of a
via array on either side of its cuts, the bond pad's pin that the supply pads' nets name, and via
nodes that the solver puts on the straps' grid, up to 4.5 um outside the cut array. The script now
reads all of these; a segment between two touching shapes is held to the narrower side of the
narrower one, and a via row takes the nearest via of its cut layer within 5 um of either node. Both
worst items lie inside cells' supply pins, where that rule is pessimistic. The straps and vias stay
far below their limits, as the drops of 0.35 % and less suggest.

``make check-power-cases`` runs the hand-made grid of ``tests/cases/check_power`` (written by
``generate.py`` there): a 2 um Metal5 strap, a 4 um TopMetal1 strap, a 2 x 2 TopVia1 array, a Metal1
rail with a stack of 1 x 4 arrays up to Metal5, and a block's TopMetal1 supply pin::

    PASS current density: 0 faults in 9 items, worst 90.9 % of its limit (Metal1 at (10, 50), 0.4 mA over 0.44 um wide)
    FAIL current density: 1 faults in 10 items, worst 125.0 % of its limit (Metal5 at (120, 50), 5 mA over 2 um wide)
    FAIL current density: 1 faults in 9 items, worst 90.9 % of its limit (Metal1 at (10, 50), 0.4 mA over 0.44 um wide)
    PASS IR-drop split: limits 2 + 1 %, worst rail VDD at 2.4 % against 3 %
    FAIL IR-drop split: limits 2 + 1 %, worst rail VDD at 3.2 % against 3 %

The second line is the bad input it was seen to fail on, 5 mA along the 2 um strap (2.5 mA/um against
2). The third has a segment on Metal3, where the net has no wire, and the last drops that add to 3.2 %.

The cut limits are read as per cut, as the sign-off command's notes state for this kit. The top's
figures come from a partial run; they are to be taken again from the top's whole sign-off run.
