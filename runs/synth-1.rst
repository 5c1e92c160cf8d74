First synthesis and comparator count
====================================

The full RTL was synthesized by ``flow/synth.tcl`` at ss, 1.60 V, 100 C with
ASSOC_COMPARATORS at its planned value of 8, before scan replacement.

.. code-block:: text

   57663 4.72E+05 cells
   Chip area for module '\citrine_srp': 472495.660800
     of which used for sequential elements: 235831.180800 (49.91%)
   timing: default clk_fe_tree   setup WNS    0.987
   timing: default clk_core_tree setup WNS    2.734

The netlist has 9,811 flops (3,030 on clk_fe and 6,761 on clk_core besides the
20 controller flops) and 339 triplicated bits, each with three flops and three
voters. ABC mapped for delay gives 57,546 cells and ``-noabc`` 58,070, with
worse slack, so the delay script was kept.

Comparator count
----------------

The association unit alone synthesized to 4,014 cells at 4 comparators, 7,632
at 8 and 14,948 at 16, so the whole design would be about 54,000 cells at 4 and
65,000 at 16. Every setting in the allowed range of 4 to 16 lies above the
estimate of 37,000. Four comparators would come nearest, but a reply then takes
16 cycles to clear the track file, which breaks the specification's throughput
goal of at most 8 cycles a reply. ASSOC_COMPARATORS therefore stays at 8, the
smallest count that meets the goal.

The count of 57,655 lies within the locked ceiling of 74,000. The estimate of
37,000 in the plan was made for about 0.48 mm2 of cells, and the cell area of
0.472 mm2 matches it; the cell count is higher because ABC's delay mapping
uses many small gates (11,186 nand2_1 and 7,061 o21ai_0).

Not checked: the sizes at 4 and 16 comparators were taken from the association
unit alone, not from full syntheses.
