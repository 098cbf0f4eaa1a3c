Power-virus drop after the grid fixes
=====================================

The drop before the fixes peaked in the input band along the south edge, over lanes 1 and 2, halfway between two
south-row bumps of each rail (VDD 1.51%, VSS 1.23%). Below the first M8 straps that band is fed only through the
M7 and M5 straps and the via stacks down to the rails. We added straps and vias there in the power grid script.

- M5 pairs midway between the existing ones over the four lane slices (43 pairs from x = 86.2 um), which halves the
  strap pitch and the distance along the M2 rails to a via stack.
- M7 pairs midway between the existing ones over the same slices (22 pairs), which doubles the paths from the M8
  straps down to M6 and M5. The M5 and M7 straps cross the bus band, but they take only vertical tracks, and the
  buses run on M4 and M6.
- Two M6 pairs in the input band (at y = 5.4 and 10.8 um), midway between the existing M6 pairs. They stop
  below the south bump row, so the lane-to-compare buses on M6 in the middle band keep their tracks.

Every new crossing gets its via array with the cut pitches that the grid already used (M6 to M7 at 0.34 by 0.08 um,
M7 to M8 at 0.078 um). The leaf clock buffers were left where the tree builder put them, because they are spread
evenly over their sinks and draw under a quarter of the load at the peaks.

.. list-table:: Supply shapes of both rails in the final database
   :header-rows: 1

   * - Item
     - before
     - after
   * - M5 / M6 / M7 strap shapes
     - 118 / 28 / 60
     - 204 / 32 / 104
   * - M2-to-M5 via stacks
     - 10,078
     - 17,366
   * - V5 cuts (M5 to M6)
     - 3,304
     - 6,528
   * - V6 cuts (M6 to M7)
     - 3,360
     - 6,656
   * - V7 cuts (M7 to M8)
     - 53,040
     - 91,936

The choice was made by rebuilding the grid on the routed database of the run before the fixes (a scratch session in
``build/ir_exp``, with the same activity and feed points) and reading the flow's drop. M5 gained most, since the
M2-to-M5 stacks carry every cell's current through three cuts of 12 to 17 ohm each.

.. list-table:: Scratch grid variants on the routed database before the fixes
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 1.51%
     - 1.23%
   * - M5 doubled over the whole core
     - 1.21%
     - 1.00%
   * - and two M6 pairs in the input band
     - 1.11%
     - 0.99%
   * - and M7 doubled over the whole core
     - 0.98%
     - 0.89%
   * - M5 and M7 doubled over the lanes only, two M6 pairs (kept)
     - 1.00%
     - 0.89%

Run
---

The whole flow was run again from the synthesized netlist with the new grid (``build/ir_flow``, place to finish),
then the timing of each mode on the final database (``make -f flow/flow.mk mode_timing MODE_STAGE=6_final``), and
the drop map with the same activity. The run also carries the current scan stitching, which hangs the chain ends on
the scan-out port buffers. The grid script's summary message was renumbered after the run, with no other change.

.. code-block:: text

   [INFO FLW-0950] Added straps from x = 86.2 um: 43 M5 and 22 M7 pairs, and 2 M6 pairs up to y = 10.8 um
   M5              653880         58187            8.90%             0 /  0 /  0
   M6              451908        135079           29.89%             0 /  0 /  0
   Total          3135711        592064           18.88%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Routed design before (``build/ir_before``) and after (``build/ir_flow``), flow timing in ps
   :header-rows: 1

   * - Figure
     - before
     - after
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - wire length
     - 424,580 um
     - 423,372 um
   * - cell area, utilization
     - 13,456 um2, 56%
     - 13,438 um2, 56%
   * - func setup, slow / fast
     - 14.9 / 267.1
     - 19.9 / 273.2
   * - mbist setup, slow / fast
     - 11.8 / 267.1
     - 9.5 / 273.2
   * - shift setup, slow / fast
     - 635.2 / 775.6
     - 642.1 / 778.4
   * - hold in every mode, slow / fast
     - 31.7 / 3.6
     - 35.1 / 11.7
   * - VDD worst drop at the virus load
     - 10.57 mV (1.51%) at (211.0, 8.9) um
     - 7.23 mV (1.03%) at (214.7, 8.4) um
   * - VSS worst drop at the virus load
     - 8.58 mV (1.23%) at (151.0, 5.4) um
     - 6.56 mV (0.94%) at (22.6, 62.1) um
   * - flow's virus power
     - 42.5 mW
     - 42.7 mW

The VDD peak stays in the input band between the south-row VDD bumps, 0.48 points lower. The VSS peak in that band
fell to 0.77%, so the worst VSS pin is now a clock buffer of the control region's tree in its north-west corner,
where no straps were added. Both rails are now under the plan's 2.1% with room to spare.

Maps (colour scale to 2.4% of 0.7 V, the cross marks the worst pin), drawn by ``flow/ir_picture.py`` from this run:
``doc/ir/ir_after_VDD.png`` and ``doc/ir/ir_after_VSS.png``. The maps before the fixes come from ``build/ir_before``.

Sign-off
--------

We ran sign-off once on the new layout with power, ir, slack, routing and drc (``build/ir_so``). It simulates the
virus on this layout's own netlist. All five checks pass:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 687 s
   PASS  routing      6 of 6 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1390 s
           note: 40895 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1454 s
   PASS  ir           2 of 2 items passed, 1647 s
   ir 1.0717 % (at most 2.4), 7.5 mV at _2453_ (214.677, 8.37)
   ir 0.75986 % (at most 2.4), 5.32 mV at clkbuf_2_0_0_clk_control (22.572, 62.1)

.. list-table:: Sign-off before (``build/signoff_full1``, layout without port buffers) and after (``build/ir_so``)
   :header-rows: 1

   * - Figure
     - before
     - after
   * - power
     - 42.26 mW
     - 42.08 mW
   * - VDD drop
     - 10.65 mV (1.52%) at (206.7, 6.2) um
     - 7.50 mV (1.07%) at (214.7, 8.4) um
   * - VSS drop
     - 7.80 mV (1.11%) at (170.9, 5.9) um
     - 5.32 mV (0.76%) at (22.6, 62.1) um
   * - worst setup / hold slack over modes and corners
     - 22.2 / 13.4 ps
     - 28.6 / 16.6 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0

Sign-off finds the worst pin of each rail where the flow's map does. It reads VDD 0.27 mV above the map and VSS
1.24 mV below it. The DRC deck ran on 60 of the die's 297 windows, as in the earlier run. Its unjudged markers rose
from 28,298 to 40,895, in the same 13 rules. Nearly all of the rise is in the via enclosure rules V7.M8.AUX.2,
V4.M5.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2, which every supply via array of the grid already broke, and it follows
the count of added vias.

Not checked
-----------

- The flow's maps take the virus activity of the sign-off run on the layout before the port buffers. About 96% of
  the pins of either later layout match it by name. Sign-off simulates the virus on its own netlist.
- Sign-off ran only power, ir, slack, routing and drc on this layout. LVS, the bench and the other checks were not
  run on it.

Final outline
-------------

The outline was sized once more after this run (``outline``), and the grid was rebuilt by query for the new die with
the same straps. The drop of that final layout (run r15, ``build/flow``), with the same virus activity in the flow's
map and with sign-off's own simulation of the virus in its ``ir`` check:

.. list-table::
   :header-rows: 1

   * - Rail
     - flow map
     - sign-off
   * - VDD
     - 6.88 mV (0.98%) at (205.9, 6.8) um
     - 6.81 mV (0.97%)
   * - VSS
     - 6.77 mV (0.97%) at (21.7, 68.0) um
     - 5.41 mV (0.77%)

Sign-off's power for the r15 layout is 42.04 mW, and the whole sign-off run passed on it (``signoff-final``).

Maps of the released layout
---------------------------

The maps ``doc/ir/ir_final_VDD.png`` and ``ir_final_VSS.png`` were first drawn for the released layout of run r17
from the flow's analysis (``make ir_map``) with the activity of the release sign-off run. Their legends read 7.36 mV
(1.05%) on VDD at (209.2, 9.4) um and 5.86 mV (0.84%) on VSS at the clock root, where sign-off's ``ir`` check reads
1.00% and 0.73% on the same layout. The two analyses differ as follows:

.. list-table::
   :header-rows: 1

   * - Input
     - flow map (``flow/ir_map.tcl``)
     - sign-off ``ir``
   * - tool and database
     - the router's drop analysis on the flow's database
     - sign-off's own solver on its own copy of the layout
   * - power
     - the router's power report with the release run's activity: 42.83 mW
     - the instance powers of sign-off's ``power`` check: 42.33 mW
   * - feed
     - one point at each of the 70 places on the M9 straps
     - a 2 um square on M9 at each of the same places
   * - corner, SRAM power, layer resistance
     - TT, 14.8 mW, the kit's values with M8 and M9 from ``flow/rc.tcl``
     - TT, 14.75 mW, the same values a square

The 0.5 mW of extra power is all switching power, and it is larger at the worst point (``_2445_`` draws 4.29 uW in the
flow's report and 4.03 uW in sign-off's). Scaling the flow's map by the total power alone brings it to 7.27 mV and
5.79 mV, so about 4% of the VDD difference and 13% of the VSS one lie in the feed model and the solver, which we did
not separate further.

The maps are now drawn from sign-off's own solution: ``make -f flow/flow.mk ir_map_signoff`` draws the voltage files
of a sign-off run's ``ir`` folder (``SIGNOFF_IR``) with the die from the final DEF. The committed ``ir_final`` maps come
from the release run of r17 (record ``release``) and read 6.99 mV (1.00%) on VDD at (208.9, 9.4) um and 5.12 mV
(0.73%) on VSS at the clock root, equal to that run's ``ir`` figures.
