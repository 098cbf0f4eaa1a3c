release: sign-off with the release bars (r17)
=============================================

``signoff run signoff/cbe.toml --release`` ran on the layout of run r17, in the working build whose final DEF has the
checksum of the clean ``make signoff`` of commit ``2a3cbe1`` and whose GDS KLayout finds identical to it. The pending
list is empty. The run took 22 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1242 s
           note: 43128 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 1290 s
           note: survivor 108 (control): rtl/cbe_nc.sv:562: 'win_bad_q[p][c] <= 1'b0' stuck at 1, in the logic of u_nc.win_bad_q
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No figure differs from the clean run recorded in ``runs/signoff.csv`` beyond the rounding of the record (cell area
6,351.86 um2, power 42.332 mW, wire length 348,395 um, setup +32.8 ps, hold +15.8 ps). Against the clean run, the
release run also compared the locked limits (``lock``), which the clean checkout outside the workspace could not
reach.

``make views`` then ran from the same build and read every view back:

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - ``cbe.gds``
     - one top cell ``cbe``, outline 324 x 81 um as in the LEF, 109,771 instances against 109,771 DEF components
   * - ``cbe.lef``
     - 570 signal pins for 570 ports on M1 to M7 at the outline, supplies on M8 and M9, obstructions on every layer
   * - ``cbe.v``, ``cbe_slow.spef``, ``cbe_fast.spef``
     - every loaded net annotated; ``clk`` to ``dec_valid`` 534.1 ps late at SS, 296.3 ps at FF
   * - ``cbe_slow.lib``, ``cbe_fast.lib``
     - 541 of 570 ports with their arcs (the others are held constant or feed only scan); ``dec_valid`` within 1.3 ps
       of the layout at both corners
   * - ``cbe_func.sdc``, ``cbe_shift.sdc``, ``cbe_mbist.sdc``
     - each equal to the source constraints on the netlist and slow SPEF: unconstrained endpoints 0, 3,523 and 791,
       worst setup and hold the same

The first read-back of the SDC views failed in ``shift``: 3,687 unconstrained endpoints and 46.8 ps of hold against
3,523 and 28.5 ps from the source constraints. The views had been resolved in the place-and-route session, whose timer
passes the clock through a clock gate held open by the scan enable, and the register it found at the mean clock
arrival was a lane register behind such a gate. OpenSTA passes no edge there, so a level above that reads the view
loses that reference. The views are now resolved by OpenROAD on the netlist view, and all three match.

Rebuild of the tag
------------------

``make signoff`` from a clean checkout of the tag ``v1.0`` (commit ``f83e9d5``), in the workspace so that ``lock``
compares the locked limits, took 26 minutes and gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff passed: SIGNOFF PASS and check_floorplan  placed-checks  equivalence-final  scan-shift
   fourstate-rtl  fourstate-final  slvt-share

Its final DEF has the same checksum as that of ``2a3cbe1``, and the ``record`` check held the run to the 17 figures of
``runs/signoff.csv`` (19 of 19 items).
