spares: spare cells in the frozen outline
=========================================

The block had no spare cells, so no fix after tapeout could be made in metal alone. Run r16 added 20 groups of 21
cells and two ties each (``flow/spares.tcl``, the plan's section Spare cells), placed after the scan stitch from the
placement regions: five groups in the control region, three in each lane slice and three in the input band. The
outline stayed as frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15, no spares
     - r17, with spares
   * - Spare cells (ties aside)
     - 0
     - 420 (1.08% of the other standard cells), 40 of them SDFH flops
   * - Utilization after global placement (floorplan check)
     - 53.04%
     - 53.21%
   * - Design area after layout (flow report)
     - 13,423 um2, 54.8%
     - 13,460 um2, 54.9%
   * - Largest move in detailed placement
     - 21.3 um
     - 21.1 um
   * - Placed worst slack, ``func`` at SS (ideal clocks)
     - +11.9 ps
     - +11.1 ps (r16)

Every input of a spare is tied low through the group's ``TIELOx1`` cells, every output is open, and the gates and
ties are dont_touch. The flops are clocked by ``clk`` and are not dont_touch, because the tree builder stops on a
dont_touch sink. A first run named each tie net like its tie cell, and the netlist reader of sign-off refused the
netlist (a cell and a net of one name); the nets are now ``spare_*_low0`` and ``low1``.

Sign-off needed no entry for the spares: ``structure``, ``equiv`` and ``rtl`` passed on the placed design of r16,
and the equivalence proof of the final netlist against the synthesized one, register by register, passed on r17. The
floorplan check counts the spares by region, checks the ties, the open outputs and the clock, and fails on a design
without them (seen on the r15 placement: ``FAIL spare_cells: 0 spare cells``). The scan trace leaves spare flops out
and fails if one is on a chain.
