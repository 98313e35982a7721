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

The partition's sign-off run (verdict FAIL on ``electrical`` alone) wrote its segment currents; they
were copied with its ``layout/final.def`` to ``build/checks/signoff_copy`` before the next run emptied
the folder, and checked with ``CHECK_SIGNOFF=build/checks/signoff_copy`` in 13 s::

    VDD: 162163 segments and vias, 0 over their limit, 0 not found in the layout (2235 wires, 16361 vias, 123900 block pins)
    VSS: 162266 segments and vias, 0 over their limit, 0 not found in the layout (2154 wires, 16635 vias, 122233 block pins)
    PASS current density: 0 faults in 324429 items, worst 14.4 % of its limit (Metal1 at (786.775, 699.725), 0.03601 mA over 0.25 um wide)

The first try found 30,764 segments on no wire: the solver runs the Metal1 current through the cells'
own supply pins, and puts a via's nodes on the straps' grid up to 2 um from the via's origin. The
script now reads the cells' supply pins from the cell LEF (a segment between two touching pin shapes
is held to the narrower one) and takes the nearest via of the cut layer within 3 um of either node.
The worst item is inside a cell's pin at 14 % of the Metal1 limit. The straps and vias stay far below
theirs, as the partition's drop of 0.046 % suggests.

The top has no sign-off run yet, so its density and the split fail on the missing files::

    FAIL current density: can't be judged: [Errno 2] No such file or directory: 'build/checks/signoff_copy/goslarite_chip/layout/final.def'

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
density and the split wait for the top's sign-off run.
