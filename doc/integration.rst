Hymettus-CBE integration notes
==============================

Hymettus-CBE is a flat ASAP7 block of 324.00 x 81.00 um that takes quantized coefficients from the transform array on
its south edge, hands the winning candidate and its coefficients to the entropy coder on its north edge, and is
controlled and tested from its west edge. It runs on ``clk`` at 1.125 GHz, or at 1.2 GHz in the faster speed grade,
and on ``reg_clk`` at up to 200 MHz, and it is fed
from VDD and VSS bumps directly above it. These notes give what the top level needs to place, feed, clock, time and
test it. The behaviour at the ports is specified in the interface note and the design in the plan.

Release 1.5 adds a compact derivative of 289.44 x 72.36 um with the same ports on the same edges, which a top takes
in place of this block where its slot is smaller (section Release 1.5, compact derivative). Release 1.6 adds the test
hand-off of both and places and routes both again (section Release 1.6, test hand-off). The other sections describe
release 1.4's block, and their figures hold for release 1.6's full-size layout where that section gives no other.

Every figure names the run it comes from. The release 1.4 layout is run r45, built by a clean ``make signoff`` from
commit ``0d9f01b`` and signed off at both grades (record ``release14``). The release 1.3 layout is run r31, built by a
clean ``make signoff`` from commit ``9cf4ce5`` and signed off at both grades (record ``release13``); its hand-off
views are written "r33 views".
Figures that name r17 are release 1.0's: r17 was built by a clean ``make signoff`` from commit ``2a3cbe1`` (record
``closure``), "r17 sign-off" is the release sign-off run on that layout (record ``release``), and "r17 views" its
views.

Release 1.6, test hand-off
--------------------------

Release 1.6 gives the top's test engineers what they need to test either macro on a tester: the chains as a view,
the test protocol in STIL, a capture mode that sign-off times at speed, and stuck-at patterns with their measured
coverage. The RTL, the ports, the register map, ``ID`` (0x43424503) and the abstracts' pins are those of release
1.5. Both layouts were placed and routed again (plan, section Release 1.6, scan capture and test hand-off), so the
order of the flops along each chain is new, while the chain lengths and polarities stay.

Test views
~~~~~~~~~~

``make views`` and ``make compact-views`` write the test views beside the others:

.. list-table:: Test views
   :header-rows: 1

   * - File
     - Contents
   * - ``cbe.scan_chains``, ``cbe_compact.scan_chains``
     - each chain's ports, clock and length, and its flops in order from the scan input, with each flop's inversion
       parity from the scan input and to the scan output
   * - ``cbe_1125.stil``, ``cbe_1200.stil`` (and ``cbe_compact_*``)
     - the protocol below in STIL, with the chains as scan structures, the grade's shift and capture timing, and the
       ``test_setup``, ``load_unload`` and ``capture`` procedures. A ``!`` before a cell marks an inversion from the
       cell before it (or from the scan input), and one after the last cell an inversion to the scan output
   * - ``1125/cbe_capture.sdc``, ``1200/cbe_capture.sdc`` (and ``cbe_compact``)
     - the capture mode's constraints, as for the other modes

The chain file has one line ``chain N scan_in PORT scan_out PORT clock CLOCK length L`` for each chain, followed by
``L`` lines ``cell POSITION INSTANCE IN OUT`` from the scan input (position 0) to the scan output, and ``end``.
``IN`` is the number of inversions, modulo 2, between the scan input and the flop's stored bit, and ``OUT`` the same
between the stored bit and the scan output. Lines that start with ``#`` are comments. Both files are read back
against the final netlist when they are written.

Test protocol
~~~~~~~~~~~~~

The top's test controller must hold ``test_mode`` high from ``test_setup`` to the last unload, and ``rst_n`` and
``reg_rst_n`` high throughout. A pattern is a load, a capture and an unload, and the unload of one pattern overlaps
the load of the next.

- Shift: ``test_scan_en`` high, ``clk`` and ``reg_clk`` pulsed together at 100 MHz or slower. Scan inputs change at
  the start of a cycle, and scan outputs are strobed before its rising edge. A load takes 1,172 cycles.
- Capture: ``test_scan_en`` falls after the last shift edge, and the pattern's primary inputs are applied. After one
  dead cycle of 10 ns with both clocks low, the primary outputs are strobed. ``clk`` then gives two pulses one core
  period apart (888.8 ps at 1.125 GHz, 833.3 ps at 1.2 GHz), with at least 40% of the period high and low, and stays
  low. At least 5 ns after the second ``clk`` edge, ``reg_clk`` gives one pulse of at least 2 ns. ``reg_clk`` must stay
  low while ``clk`` pulses, and ``clk`` while ``reg_clk`` pulses, because the register port's crossings carry static
  data only under this spacing. Each clock gate's latch needs its clock low between pulses.
- After a second dead cycle ``test_scan_en`` rises and the unload starts.

The top therefore needs an on-chip clock controller, or a tester that can give ``clk`` two pulses at the grade's
period. The SRAM contents are unknown in every pattern, so the patterns mask every bit that depends on SRAM read
data. The SRAMs are tested by BIST (section Test).

Constraints at the top
~~~~~~~~~~~~~~~~~~~~~~

A top that times capture takes ``cbe_capture.sdc`` of its grade: ``test_mode`` at 1, ``test_scan_en`` at 0 and both
reset pins at 1 by case analysis, ``clk`` at the grade's core period and ``reg_clk`` at 5 ns, with the functional
uncertainties, derates and port budgets. The port budgets are tighter than the protocol needs, since the inputs
change and the outputs are strobed in the dead cycle. The top's own paths into ``test_scan_en`` and ``test_mode``
must settle within the dead cycle.

Coverage and untestable faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck-at patterns of each layout (``make stuck-at``) cover the block's testable faults as the table gives, on
release 1.6's netlists (run r69). The figures hold at both grades, since stuck-at detection does not depend on the
period.

.. list-table:: Stuck-at coverage (r69)
   :header-rows: 1

   * - Figure
     - Full-size layout
     - Derivative
   * - Collapsed faults
     - 263,854
     - 263,540
   * - Detected, by the patterns or the chain test
     - 215,593
     - 215,402
   * - Untestable by rule: tied, unused, synchronizers, behind the SRAMs, blocked by the held controls
     - 21,900
     - 21,805
   * - Proven untestable under the protocol by the test generator
     - 24,395
     - 23,713
   * - Testable coverage, proven untestable faults counted as testable (target 98%)
     - 89.10%
     - 89.11%
   * - Testable coverage without them
     - 99.10%
     - 98.80%
   * - Patterns
     - 5,954
     - 5,928

The SRAM cells and the logic that only the SRAMs observe are left to BIST (section Test). Faults that need a reset
pin low in capture are not tested by scan, since the protocol holds both resets high. The reset synchronizers are
off the chains and tested only in functional use. The proven untestable faults lie mostly on the load-enable
multiplexers in front of gated registers, which only a closed gate uses. The patterns are not compacted, and at
1,172 shift cycles of 10 ns each they take about 70 ms of tester time per layout.

A metal-only fix that builds a register from a spare flop, as ECO 1 did, adds a flop that is on no chain and unknown
in capture. The chain view, the STIL, the patterns and the coverage must then be made again from the changed netlist.

Release 1.5, compact derivative
-------------------------------

Release 1.5 adds a second hard macro of the same RTL, for a top that gives the block a smaller slot of the same
shape (plan, section Release 1.5, compact derivative). Release 1.4's macro stays as it is, and a top takes one of
the two. The derivative is built by ``make compact-views`` into ``build/compact/views``, with every file named
``cbe_compact`` (``cbe_compact.lef``, ``cbe_compact.gds``, ``cbe_compact.v``, ``cbe_compact_slow.spef``,
``1125/cbe_compact_slow.lib`` and so on) and libraries named ``cbe_compact_GRADE_CORNER``. The cell inside keeps the
module's name ``cbe``, so a top reads one macro's views only. Figures below are from the derivative's sign-off at
both grades (run r58, record ``release15``).

- Outline: die 289.44 x 72.36 um (20,944 um2, aspect 4.000), core 285.12 x 68.04 um with release 1.0's 2.16 um
  margin. The long edges face the same neighbours as before.
- Pins: every port keeps release 1.0's edge, order along the edge and layer (M5 on the north and south edges, M4 on
  the west edge). The positions and pitches are new and stand in ``cbe_compact.lef``:

  .. list-table::
     :header-rows: 1

     * - Edge
       - Ports
       - Layer
       - Pitch (um)
       - Span (um)
     * - South
       - 338 ``in_*``
       - M5
       - 0.528
       - x = 95.3 to 273.3
     * - North
       - 55 ``dec_*``
       - M5
       - 0.432
       - x = 4.4 to 27.7
     * - North
       - ``clk``, ``rst_n``
       - M5
       - 
       - x = 144.4 and 145.0
     * - North
       - 72 ``out_*``
       - M5
       - 0.384
       - x = 170.7 to 198.0
     * - West
       - 85 ``reg_*`` and 18 ``test_*``
       - M4
       - 0.576
       - y = 6.8 to 65.6

- Bumps: twelve sites in two rows at y = 11.18 um (south) and 61.18 um (north), and columns at x = 19.72, 69.72,
  119.72, 169.72, 219.72 and 269.72 um, that is half a pitch off the die's centre line. VDD and VSS alternate along
  each row and between the rows: the south row starts with VSS at x = 19.72 um and the north row with VDD. Each rail
  has six bumps, against seven on release 1.4's die. The top's bump grid must keep exactly this phase. A grid
  centred on the die lands only five columns, and a row moved by more than about 3 um in y leaves the die with its
  16 um pad. No other phase was analysed. Each pad covers two M9 straps of its own rail, as on release 1.4's die.
- Supply mesh: M9 straps of 2.0 um at 8.333 um for each rail, VDD at x = 9.300 + 8.333k up to 284.289 um and VSS at
  x = 5.137 + 8.333k up to 280.126 um (34 each, y = 2.151 to 70.209 um), and eight M8 straps for each rail, VDD at
  y = 9.093 + 8.333k and VSS at y = 4.930 + 8.333k. The abstract gives both layers as pin shapes.
- Power at TT from sign-off (virus) and ``make compact-typical`` (typical run), against release 1.4:

  .. list-table::
     :header-rows: 1

     * - Workload
       - 1.125 GHz
       - 1.2 GHz
     * - Virus run
       - 35.74 mW (35.87)
       - 37.85 mW (37.99)
     * - Typical run (the bench's ``stalls`` run)
       - 15.85 mW (15.90)
       - 17.36 mW (17.42)

  The static drop on the virus run is 1.04% on VDD and 0.95% on VSS at 1.125 GHz and 1.10% and 1.01% at 1.2 GHz,
  against 2.4%. The block's share of a chip-level drop budget must allow for it.
- Clock: the mean clock arrival at the port registers is 289.8 ps at SS, 203.9 ps at TT and 156.5 ps at FF, 5 to
  6 ps earlier than release 1.4's. The port registers stay within 12.9 ps of the mean at SS. ``clk`` and ``rst_n``
  enter over lane 1's west SRAM and cross it on M5 to M7.
- Hold inside the block is +7.8 ps at FF (release 1.4: +4.8 ps), and setup +72.7 ps at 1.125 GHz and +17.2 ps at
  1.2 GHz in ``func`` and ``mbist``.
- Function, ports, register map, ``ID`` (0x43424503), the decision at edge 13 and the test modes are release 1.4's.
  The scan chains keep their lengths and polarities, and the order of the flops along them is the derivative's own
  (``scan_chains.txt`` in its flow results).
- For the top this means a new slot and abstract, the new pin coordinates with the old order, the bump phase above,
  and the derivative's timing views. Nothing in the interface note changes.

Release 1.4
-----------

Release 1.4 is a new layout of the release 1.0 frame with the function, ports and both speed grades of release 1.3,
and less power (plan, section Release 1.4). Most of the block's registers now stand behind clock gates, and the SRAMs
are clocked from their slice's tap. For the top it changes the following:

- Function, ports, register map, ``ID`` (0x43424503) and every port's cycle behaviour are release 1.3's, and the
  interface note is unchanged. The decision takes 13 cycles and a BIST run 17,923 cycles.
- The abstract, ports, pin shapes, pin order, outline, SRAM places and supply mesh are release 1.0's.
- Power at TT from sign-off (r45; the typical run on r44's build of the same DEF), against release 1.3's r31 and r36:

  .. list-table::
     :header-rows: 1

     * - Workload
       - 1.125 GHz
       - 1.2 GHz
     * - Virus run
       - 35.87 mW (42.17)
       - 37.99 mW (44.70)
     * - Typical run (the bench's ``stalls`` run)
       - 15.90 mW (22.87)
       - 17.42 mW (24.78)

  The static drop on the virus run is 0.91% on VDD and 0.78% on VSS at 1.125 GHz and 0.96% and 0.83% at 1.2 GHz,
  against 2.4%. Leakage is 1.32 mW at TT and 1.47 mW at SS, of which the SRAMs' typical view gives 1.29 mW.
- The mean clock arrival at the port registers is later: 295.5 ps at SS, 208.8 ps at TT and 161.1 ps at FF, against
  272.5, 193.7 and 150.2 ps in release 1.3 (sign-off ``clocks``). The port budgets count from that mean, so a top
  balanced to release 1.3 must bring ``clk`` to the block's pin about 23 ps earlier at SS (11 ps at FF), or take the
  difference out of the port slack. The port registers stay within 11.3 ps of the mean at SS and 10.0 ps at FF.
- The clock gates take ``test_scan_en`` as their test enable, so every register shifts in ``shift`` as before. The
  chains keep their lengths and polarities, but the layout is new and the flops' order along each chain is new again
  (``scan_chains.txt`` in the flow's results).
- Hold inside the block is thinner: +4.8 ps at FF on a scan-in pin (release 1.3: +17.4 ps). A top that times the
  block flat should leave the few picoseconds that flat timing reads worse inside a block.
- In ``mbist`` the units' new gates stay closed, since the units are idle, and BIST's gate and the SRAM gates run as
  in release 1.3.

Release 1.3
-----------

Release 1.3 is one new layout of the release 1.0 frame that is signed off at two speed grades (plan, section Release
1.3): 1.125 GHz, whose sign-off configuration is ``cbe``, and 1.2 GHz, ``cbe_1200``. Either product takes the same
GDS, abstract, netlist and parasitics; only the Liberty and constraint views differ by grade. For the top it changes
the following:

- Function, ports, register map and ``ID`` (0x43424503) are release 1.2's. The decision still takes 13 cycles (11.6
  ns at 1.125 GHz, 10.8 ns at 1.2 GHz), and a BIST run 17,923 cycles (15.93 us and 14.94 us).
- The abstract ``cbe.lef`` is release 1.0's, byte for byte, and so are the ports, pin shapes, pin order, outline, SRAM
  places and supply mesh (``make frame``, run r33).
- The port budgets are the same in ps at both grades: inputs arrive 356 ps after the mean clock arrival and outputs
  must be valid 400 ps before the next edge, so at 1.2 GHz the whole cut of 55.5 ps falls inside the block. At 1.2
  GHz the worst south input keeps +64.5 ps (``in_kind[1]``), the ready inputs +44.4 ps (``dec_ready``), the outputs
  +130.1 ps (``out_data[63]``) and the register port +696.7 ps (r30, identical DEF to r31).
- The constraints of each grade are the same files, ``constraints/cbe_func.sdc``, ``cbe_mbist.sdc`` and
  ``cbe_shift.sdc``, which take the core period from ``constraints/cbe_grade.sdc`` by ``CBE_GRADE`` (1125 or 1200).
  A top reads them with the grade set, or takes the constraint views of its grade (section Hand-off views). Scan
  shift (10 ns) and ``reg_clk`` (5 ns) are the same at both grades.
- The virus run draws 42.17 mW at 1.125 GHz and 44.70 mW at 1.2 GHz (TT), with a static drop of 1.01% and 1.07% on
  VDD and 0.76% and 0.81% on VSS, against 2.4% (r31).
- The scan chains keep release 1.2's lengths and polarities (chains 0, 1, 3 and 5 of 1,171 flops and inverted, 2, 4
  and 6 of 1,172 and true, chain 7 of 54 on ``reg_clk``, true), but the layout is new and its flops stand in a new
  order along each chain (``scan_chains.txt`` of the flow's results lists it), so the shift programs must be written
  again.

Release 1.3's own timing, drop and power at both grades are in its record and in the README; the sections below keep
release 1.0's figures where they name r17, except Hand-off views, which gives release 1.3's.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.0 frame (plan, section Release 1.2). It folds in release 1.1 and adds
data backgrounds to BIST. For the top it changes the following:

- The ``ID`` register reads 0x43424503. ``CTRL.SKIP_DIS`` behaves as in release 1.1.
- A BIST run takes 17,923 ``clk`` cycles (15.93 us at 1.125 GHz) in place of 5,123, with ``in_ready`` low
  throughout (interface note, section Memory BIST). Software that polls ``BIST`` for ``DONE`` needs no change other
  than a longer time-out.
- The abstract is unchanged. ``make frame`` rebuilt release 1.0 from its tag and found the ports, pin shapes, pin
  order, outline and the supply mesh on V7 to M9 unchanged (sign-off's frozen check), the ten SRAMs at the same places
  and orientations, the same special wiring of both supplies, and a ``cbe.lef`` byte for byte equal to release 1.0's
  (run r22, record ``release12``).
- The scan chains are longer, because the BIST words and ``SKIP_DIS`` add 126 flops, all on chains. Chains 0 to 6
  hold 1,171 or 1,172 flops and chain 7 holds 54. The polarity of chains 2, 3 and 4 differs from release 1.0, so
  the shift programs must be written again from the table below.
- The Liberty, SPEF, netlist and constraint views are new. The ``dec_valid`` clock-to-output arc of the slow view
  reads 536.8 ps late and 417.6 ps early, and of the fast view 294.7 ps and 240.1 ps (r21 views).

.. list-table:: Scan chains of release 1.2 (r21 floorplan check and scan shift check, pins as release 1.0)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 1, 3, 5
     - ``clk``
     - 1,171
     - inverted
   * - 2, 4, 6
     - ``clk``
     - 1,172
     - true
   * - 7
     - ``reg_clk``
     - 54
     - true

The figures in the sections below are those of release 1.0 where they name r17. Release 1.2's own timing, drop and
power are in its record and in the README, and differ from release 1.0's by a few picoseconds and tenths of a
percent.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0 (plan, section ECO 1), rebuilt from the tag ``v1.1``. For the top
it changed the following:

- The ``ID`` register reads 0x43424502.
- ``CTRL`` bit 1 is ``SKIP_DIS``, which reads back and resets to 0 with the core reset (interface note, section
  Disabling skip). Software that writes ``CTRL`` with bit 1 at 0, as release 1.0 allowed, keeps skip candidates.
- Nothing in the abstract changes: outline, pins, pin order, placement and the supply grid on V7 to M9 are those of
  release 1.0, as the ECO's ``frozen`` check confirms against the released DEF (run r19, record ``eco1``). Only
  cells' pin connections and wires on M2 to M7 differ, in 27 nets of the control region. ``make views`` on the r19
  build wrote the ECO layout's views into ``build/views/eco1`` and read every one back (34 checks passed). Its
  abstract ``cbe.lef`` is byte for byte that of release 1.0. Its Liberty and constraint views were rebuilt from the
  ECO layout. The ``dec_valid`` clock-to-output arc reads 534.1 ps (SS) and 295.0 ps (FF), as in release 1.0.
- The new ``SKIP_DIS`` register is built from a spare ``SDFH`` flop that stays off the scan chains, because joining
  a chain would change its length and the shift programs written for release 1.0. The chains keep their lengths and
  polarities, and the register is not observed or controlled by scan.

The figures below are those of release 1.0 unless a row names release 1.1. Timing, power and drop of the ECO layout
are given in the ECO's record (``eco1``): its sign-off in r19 found the same worst setup and hold in every mode, the
same drop (1.00% and 0.73%) and 42.33 mW, so the budgets and the IR share below hold for both releases.

Outline and pins
----------------

The outline is a 4:1 rectangle with its origin at the lower-left corner and its long edges to the north and south.
The east edge has no pins. Each signal pin is a rectangle 0.024 um wide along the die edge and 0.240 um deep,
centred on a track of its layer (0.048 um pitch), and the top must reach it on that layer from outside the outline.

.. list-table:: Outline (r17 views, LEF)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 324.00 x 81.00 um (26,244 um2)
   * - Core
     - 319.68 x 76.68 um, 2.16 um inside the die on every side
   * - Signal pins
     - 570, for the 570 ports of the netlist

.. list-table:: Pins by interface (r17 views, LEF; positions are pin centres in um)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span
     - Pitch
     - Order
   * - Coefficient input ``in_*``
     - south
     - M5
     - 338
     - x = 96.876 to 307.164
     - 0.624
     - by name from west to east, each bus from bit 0 up: ``in_blk``, ``in_cand``, ``in_coeff``, ``in_dist``,
       ``in_hdr_bits``, ``in_kind``, ``in_left_avail``, ``in_mb_last``, ``in_mb_x``, ``in_qp``, ``in_ready``,
       ``in_slice_first``, ``in_slice_inter``, ``in_slice_qp``, ``in_top_avail``, ``in_valid``
   * - Decision ``dec_*``
     - north
     - M5
     - 55
     - x = 4.188 to 22.332
     - 0.336
     - ``dec_bits``, ``dec_cand``, ``dec_cost``, ``dec_ready``, ``dec_valid``
   * - Core clock and reset
     - north
     - M5
     - 2
     - ``clk`` at x = 161.724, ``rst_n`` at x = 162.300
     - 0.576
     - ``clk``, ``rst_n``
   * - Winner stream ``out_*``
     - north
     - M5
     - 72
     - x = 184.956 to 219.036
     - 0.480
     - ``out_blk``, ``out_data``, ``out_last``, ``out_ready``, ``out_valid``
   * - Register port and test ``reg_*``, ``test_*``
     - west
     - M4
     - 103
     - y = 8.652 to 72.300
     - 0.624
     - from south to north ``test_mode``, ``test_scan_en``, chain 7's scan pins, then the ``reg_*`` pins by name
       (``reg_clk`` at y = 24.252), with the scan pins of chains 0 to 6 set in at the heights of their bands (see
       Test)

The south pins are centred under the four lanes, the ``out_*`` pins at the boundary of lanes 1 and 2 and the
``dec_*`` pins above the control region, as the plan's section Floorplan places them.

The block routes its signals on M2 to M7 (r17 sign-off measured no signal wire on M1, M8 or M9). Its grid uses M1, M2
and M5 to M9. The abstract obstructs every metal from M1 to M9 over the whole outline. The top therefore routes no
signal across the block and meets it only at the signal pins on the edges and at the supply pins on M8 and M9. V9 and
the Pad layer above the block are the top's, for the bumps.

Supply
------

The block carries its own grid up to M9 and is fed only from above. M8 and M9 hold a mesh of both rails with straps
2.0 um wide at a pitch of 8.333 um (50/6 um) for each rail. The pitch divides the 50 um bump pitch, and the straps sit
a quarter pitch off the bump grid lines (VDD west of and below them, VSS east of and above them). Every bump site
therefore sees the same pattern of straps. Below M8 the grid has M7 pairs at 10.8 um and M6 and M5 pairs at 5.4 um,
with M5 and M7 doubled over the lanes and two more M6 pairs in the input band, and the M1 and M2 rails, as the plan's
section Floorplan describes.

.. list-table:: M8 and M9 straps (r17 views, LEF supply pins)
   :header-rows: 1

   * - Layer
     - Direction
     - Rail
     - Strap centres (um)
     - Straps
     - Extent (um)
   * - M9
     - vertical
     - VDD
     - x = 9.913 + 8.333 k, up to 318.234
     - 38
     - y = 2.151 to 78.849
   * - M9
     - vertical
     - VSS
     - x = 5.750 + 8.333 k, up to 314.071
     - 38
     - y = 2.151 to 78.849
   * - M8
     - horizontal
     - VDD
     - y = 13.413 + 8.333 k, up to 71.744
     - 8
     - x = 3.400 to 319.234
   * - M8
     - horizontal
     - VSS
     - y = 9.250 + 8.333 k, up to 75.914
     - 9
     - x = 3.016 to 316.504

The grid was designed for fourteen bumps on a 50 um grid, in two rows 25 um above and below the die's centre line,
with VDD and VSS alternating along each row and between the rows. Each rail has seven. Each bump lands on a 16 um
square pad centred on its site, and each pad covers exactly two M9 straps of its own rail.

.. list-table:: Bump sites (sign-off configuration's feed points; coordinates in um)
   :header-rows: 1

   * - Row
     - y
     - x = 12
     - 62
     - 112
     - 162
     - 212
     - 262
     - 312
   * - North
     - 65.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - South
     - 15.5
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The top must land a bump of the right rail on each of the fourteen sites, with its 16 um pad over the two M9 straps
of that rail and V9 cuts down onto them. Nothing else connects the supply. The M8 and M9 straps stop short of every
edge. No supply enters at the outline, and the block shares no mesh with its neighbours. The block's drop was
analysed with each rail held at 70 points, five along each of the two straps under each of its pads, and holds only
for this feed. At the virus load each rail carries about 60 mA (42.33 mW at 0.70 V, r17 sign-off), and 76 mA at 1.25
times that load, which is under 11 mA a bump.

IR drop
-------

Sign-off analyses the static drop of each rail with the power of the ``virus`` testbench run at TT, from ideal
supplies at the feed points above. Because a static drop scales with the load current, at 1.25 times the virus power the
block drops 1.25 times what was measured.

.. list-table:: Static drop under the power virus (r17 sign-off, 42.33 mW at TT, 0.70 V)
   :header-rows: 1

   * - Rail
     - Measured drop
     - Worst point (um)
     - Scaled to 1.25 x virus power
     - Left of the 3% for package and top
   * - VDD
     - 6.99 mV (1.00%)
     - (208.90, 9.45), an inverter after an input register, in lane 2's part of the input band
     - 8.73 mV (1.25%)
     - 12.27 mV (1.75%)
   * - VSS
     - 5.12 mV (0.73%)
     - (162.32, 19.44), the clock root buffer
     - 6.40 mV (0.92%)
     - 14.6 mV (2.08%)

The specification's limit of 3% at 1.25 times the virus power (21.0 mV of 0.70 V) covers the whole path from the
supply to the cells, and the drops of the block, the bumps, the package and the top add. The block uses 1.25 points
of the 3 on VDD (about 42%) and 0.92 on VSS (about 31%, r17 sign-off). That leaves 1.75% on VDD and 2.08% on VSS to
everything above M9, and the tighter VDD figure is the one the top must meet. The block's own limit of 2.4% at the
virus power (the plan, section Power and IR drop) gave the whole 3% to the block. The top level should budget with the
split above and not with that limit.

In r17 sign-off the VDD worst point lies in the input band along the south edge and the VSS one at the clock root in
the middle band, each about halfway between two south-row bumps of its rail. Moving or dropping a south-row bump
would raise them first.

.. list-table:: Power on the virus workload (r17 sign-off, TT)
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate, see the last section)
     - 14.75
   * - Sequential
     - 12.54
   * - Combinational
     - 10.22
   * - Clock tree
     - 4.83
   * - Total (leakage 1.31 mW included)
     - 42.33

Clocks
------

``clk`` enters at the middle of the north edge and drops to a root buffer in the middle band, which drives a trunk
east and west to one tap buffer in each of the five slices. The leaf trees hang below the taps. Each SRAM is clocked
through its wrapper's clock gate. Up to release 1.3 that gate was a sink of its slice's leaf tree, one level below
the leaves (the plan, section Floorplan); from release 1.4 it hangs on its slice's tap, so each SRAM is clocked about
100 ps ahead of its registers at SS, and most registers hang one gate below the leaves behind their units' clock
gates. ``reg_clk`` enters
on the west edge and clocks only the register port's side of the handshake and scan chain 7.

.. list-table:: Clock arrival at the register clock pins in ps, by corner (r17 sign-off; the same in every mode)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest, latest
     - ``clk`` skew
     - ``clk`` port registers from the mean
     - ``reg_clk`` mean
     - ``reg_clk`` skew
   * - SS, 0.63 V, 100 C
     - 260.0
     - 250.6, 278.7
     - 28.0
     - 14.1
     - 113.4
     - 2.0
   * - TT, 0.70 V, 25 C
     - 184.1
     - 172.0, 199.6
     - 27.5
     - 11.4
     - 77.8
     - 2.2
   * - FF, 0.77 V, 0 C
     - 142.3
     - 126.8, 156.1
     - 29.3
     - 14.7
     - 58.0
     - 2.8

Sign-off counts these arrivals from an ideal edge at the input of the ``BUFx2_ASAP7_75t_R`` that it assumes drives each
clock pin, with the 5% late derate. The skew is the latest arrival at a register clock pin less the earliest at the
same corner. In r17 sign-off the insertion delay is largest at SS (260.0 ps mean) and the skew at FF (29.3 ps), which
is the block's ``clock_skew`` figure. In ``func`` and ``mbist`` the 1,178 ``clk`` registers on port paths stay within
14.7 ps of the mean at FF and 14.1 ps at SS (the limit is 44.4 ps, 5% of the period), and the 53 ``reg_clk`` port
registers within 2.2 ps. The clock-pin slew at TT is at most 28.0 ps (r17 sign-off).

The Liberty views are timed with propagated clocks, from the clock pin through the block's own tree. Every arc counts
from the ``clk`` or ``reg_clk`` pin. Clock-to-output, setup and hold therefore already contain the insertion delay, and
the top must not add it again as a latency. Each clock pin also carries minimum and maximum clock-tree-path tables,
measured from the pin with no driver and no derate. For a rising edge with no input slew they give 195.3 and 301.7 ps
for ``clk`` at SS and 106.9 and 166.9 ps at FF, and 76.8 and 83.4 ps for ``reg_clk`` at SS (r17 views). The maximum for
``clk`` comes from the SRAM clock pins, which hang one gate below the leaves, and not from the registers. The ``clk``
pin also carries a minimum period of 867.5 ps at SS and 546.4 ps at FF (r17 views).

The port budgets count from the mean arrival at the block's registers. The top should therefore bring the ``clk``
edge to the block's pin earlier than to the neighbours' port registers by the block's mean insertion delay, and
balance against that mean rather than against the maximum table. We suggest balancing at SS and checking FF, where
the block's insertion is 55% of its SS value (142.3 against 260.0 ps, r17 sign-off). Any offset left between the
block's mean and a neighbour's registers comes out of the port slack in the next section, whose thinnest margins on
``clk`` are 59.0 ps of setup on ``dec_ready`` at SS and 15.8 ps of hold on the south inputs at FF (r17 sign-off).
``reg_clk`` is asynchronous to ``clk`` and needs no balancing against it. Its ports have 2.5 ns each way.

Port timing
-----------

The port budgets are the specification's, and sign-off checks them at SS, TT and FF in every mode. An input budget is
the latest time after the clock edge at which the neighbour's data may arrive at the pin, and an output budget is the
time before the next edge that the neighbour needs. Both count from the mean clock arrival at the block's registers,
which the constraints express through ``-reference_pin`` on the register clock pin nearest that mean. Every input is
assumed to be driven by ``BUFx2_ASAP7_75t_R``, clock pins included, and every output loaded with 5 fF.

On the hold side every input and output has a minimum delay of 0. An input may change at the mean clock arrival and
no earlier, and an output holds its value until at least that arrival. Hold is checked at SS and FF with 8 ps of
uncertainty.

.. list-table:: Port budgets and worst port slack in ``func`` (slack in ps, r17 sign-off; ``mbist`` gives the same)
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Setup slack at SS
     - Hold slack at FF
   * - ``in_*`` inputs (south)
     - ``clk``
     - 356 ps
     -
     - +67.6
     - +15.8
   * - ``in_ready``
     - ``clk``
     -
     - 400 ps
     - +151.7
     - +122.7
   * - ``out_*`` and ``dec_*`` outputs (north)
     - ``clk``
     -
     - 400 ps
     - +163.7
     - +56.6
   * - ``out_ready``, ``dec_ready``
     - ``clk``
     - 356 ps
     -
     - +59.0
     - +24.9
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.5 ns
     -
     - +2,319.8
     - +15.8
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 2.5 ns
     - +2,155.8
     - +63.0
   * - ``test_scan_in``, ``test_scan_out``
     - ``clk`` (chains 0 to 6), ``reg_clk`` (chain 7)
     - as the functional inputs of the chain's clock
     - as the functional outputs of the chain's clock
     - +255.3 in, +267.8 out
     - +18.9 in, +56.6 out
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 888.8 ps from the pin to the first synchronizer stage, no hold check
     -
     - +746.6, +719.2
     -
   * - ``test_mode``, ``test_scan_en``
     - static
     - held by case analysis
     -
     -
     -

In ``shift`` both clocks run at 10 ns and the ports keep the same budgets. ``test_mode`` then makes both reset pins
reach the flops directly, and they are timed like the inputs of the clocks that they reach (356 ps on ``clk``, 2.5 ns
on ``reg_clk``). Their hold slack in ``shift`` at FF is +114.6 ps for ``rst_n`` and +41.7 ps for ``reg_rst_n`` (r17
sign-off).

Resets
------

Each reset is synchronous in assertion and release through two flops of its own clock, and each domain can be reset
alone. The interface note, sections Clocks and resets and Resets in mid-traffic, gives the exact behaviour, which the
table only summarizes.

.. list-table:: Each reset alone (the interface note)
   :header-rows: 1

   * - Reset
     - Alone
     - Minimum pulse
     - First transfer after it ends
   * - ``rst_n``
     - ``in_ready``, ``out_valid`` and ``dec_valid`` fall, work in flight is lost, the core registers return to their
       reset values, and the register handshake goes on
     - three ``clk`` cycles
     - ``in_ready`` rises at the first ``clk`` edge after the core leaves reset, and the next macroblock must start a
       picture (the interface note, section Coded length)
   * - ``reg_rst_n``
     - ``reg_ack`` falls and the core sees no request, while the core keeps running
     - three ``reg_clk`` cycles, with ``clk`` running
     - the first access after the port leaves reset is handled normally

Both reset pins are asynchronous in functional use, and the top may drive them from any clean source. The Liberty
views nevertheless give them setup and hold arcs against their clocks (for example a hold of about 168 ps on
``rst_n`` at SS with sharp edges, r17 views), because the model writer leaves out the constraints' exceptions that end
inside the block. Those arcs are not requirements in functional use.

Test
----

Every functional flop is an ``SDFH`` scan flop except the two flops of each of the three reset synchronizers. The
chains are stitched by location in horizontal bands, south to north, and no chain changes clock. No lockup latch is
needed.

.. list-table:: Scan chains (r17 chain record and scan shift check, record ``closure``; pin heights in um, r17 views)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``test_scan_in`` at y
     - ``test_scan_out`` at y
     - Output
   * - 0
     - ``clk``
     - 1,153
     - 13.020
     - 13.644
     - inverted
   * - 1
     - ``clk``
     - 1,153
     - 22.380
     - 23.004
     - inverted
   * - 2
     - ``clk``
     - 1,153
     - 31.116
     - 31.740
     - inverted
   * - 3
     - ``clk``
     - 1,154
     - 40.476
     - 41.100
     - true
   * - 4
     - ``clk``
     - 1,153
     - 49.836
     - 50.460
     - inverted
   * - 5
     - ``clk``
     - 1,153
     - 58.572
     - 59.196
     - inverted
   * - 6
     - ``clk``
     - 1,154
     - 67.932
     - 68.556
     - true
   * - 7
     - ``reg_clk``
     - 54
     - 9.900
     - 10.524
     - true

``test_scan_en`` selects the scan input of every scan flop and is also the test enable of every clock gate, so that
gated flops shift. ``test_mode`` makes the reset pins reach the flops directly in place of the synchronizer outputs,
so that the tester controls reset. Both are low in functional use and in BIST, and both are high while shifting.

``SDFH`` has only an inverting output, and each flop passes its chain to the next through it. A chain therefore
delivers the complement of its scan-in stream when it is an odd number of flops long, and the stream itself when it
is even, as the last column shows. The top's test patterns must allow for it.

The chains shift at 100 MHz on both clocks, with ``test_mode`` and ``test_scan_en`` high. A full load of the longest
chain takes 1,154 cycles, 11.5 us. In ``shift`` r17 sign-off finds +627.2 ps of setup at SS and +15.8 ps of hold at
FF, and the project's scan shift check in the clean build of r17 (record ``closure``) passed a pattern through every
chain of the final netlist at 100 MHz with the polarity above.

BIST runs from the register port, with ``test_mode`` and ``test_scan_en`` low. The registers and their fields are
those of the interface note, sections Register port (west) and Memory BIST.

1. With both resets released and every decision and winner stream accepted, read ``STATUS`` (0x0002) until ``IDLE``
   (bit 8) is 1.
2. Write 0x00000001 to ``BIST`` (0x0003) to set ``START``.
3. Read ``BIST`` until ``DONE`` (bit 1) is 1. A run takes 17,923 ``clk`` cycles (15.93 us at 1.125 GHz), during which
   ``BUSY`` (bit 0) is 1 and ``in_ready`` is low.
4. If ``REFUSED`` (bit 3) is 1, the block was not idle and nothing ran. Go back to step 1.
5. ``PASS`` (bit 2) at 1 means that all ten SRAMs passed. Otherwise read ``BIST_FAIL`` (0x0004), whose bits 9 to 0
   name the failing SRAMs.
6. BIST overwrites the store and the above-row counts. The next macroblock must start a picture (the interface note,
   section Coded length).

Spare cells
~~~~~~~~~~~

The r17 layout carries 20 groups of spare cells, five in the control region below its SRAM row, three in each lane
slice and three in the input band, with 420 gates and flops and 40 tie cells in all (record ``spares``). Their inputs
are tied low and their outputs left open. The 40 spare flops are ``SDFH`` cells clocked by ``clk`` and on no chain,
so a register that a metal-only fix builds from one is not scanned. The ``reg_clk`` domain has no spare flop. The r17
views contain the spare cells. A metal-only fix follows the plan, section Spare cells.

Hand-off views
--------------

``make views`` builds every view from the final database and then reads each one back, one corner, mode and speed
grade at a time. One layout serves two speed grades, each judged by its own sign-off configuration, and the grades
differ only in the period of ``clk``: 888.8 ps at 1.125 GHz and 833.3 ps at 1.2 GHz. The GDS, the abstract, the netlist and the parasitics
describe the layout, so they serve both grades and are written once into ``build/views``. Each grade has its own
Liberty and constraint views, written under its own constraints into a folder named by the grade:
``build/views/1125`` for 1.125 GHz and ``build/views/1200`` for 1.2 GHz. Both folders hold the same file names, and
each Liberty library is named by its grade and corner (``cbe_1125_slow``, ``cbe_1200_fast``).

The figures of this section come from the views of both grades that ``make frame`` built in run r33, from a clean
clone of ``da9be68`` whose layout is r31's (the same DEF), which sign-off passed at both grades (r33 views). The last
row of the table holds the results of the read-back.

.. list-table:: Hand-off views (r33 views)
   :header-rows: 1

   * - View
     - File
     - Built
     - Grade, corner or mode
     - Checked when read back
   * - GDS
     - ``build/views/cbe.gds``
     - copied from the final layout's merged GDS whenever its content changes
     - both grades
     - read by KLayout. It must hold one top cell ``cbe`` with the abstract's outline and an instance for every
       component of the final DEF, vias aside. It gave the outline (0,0;324,81) and 109,975 instances against
       109,975 components.
   * - LEF
     - ``build/views/cbe.lef``
     - abstract of the final database, with every occupied layer obstructed over the outline and the M8 straps added
       to the supply pins beside the M9 straps
     - both grades
     - read with the kit's technology and cell LEFs, once for each grade and corner. The macro is present, every
       signal pin lies on M1 to M7 and touches the outline, VDD and VSS have pins on M8 and M9 and on no other layer,
       obstructions are present, and the 570 signal pins match the 570 ports of the netlist. ``make frame`` found
       the file byte for byte equal to release 1.0's abstract (r33).
   * - Liberty, slow
     - ``build/views/1125/cbe_slow.lib``, ``build/views/1200/cbe_slow.lib``
     - timing model of the final netlist with its extracted parasitics, under the grade's ``func`` constraints, with
       propagated clocks and no input drivers
     - each grade, SS, 0.63 V, 100 C, ``func``
     - read alone in a wrapper of the block's ports, clocked at the grade's period, with 5 fF loads and 5% cell
       derates. The library must be named by the folder's grade and the corner. The clock-to-output of ``dec_valid``
       must agree with the netlist's within the larger of 2% and 5 ps. At both grades it gave 523.3 ps late and
       419.7 ps early against 524.2 and 419.8 ps. Every port that the netlist times has its arc (541 of 570). The
       other 29 are the 11 ``reg_rdata`` bits that always read 0, the 16 unread ``reg_wdata`` bits, ``test_mode`` and
       ``test_scan_en``.
   * - Liberty, fast
     - ``build/views/1125/cbe_fast.lib``, ``build/views/1200/cbe_fast.lib``
     - as the slow view
     - each grade, FF, 0.77 V, 0 C, ``func``
     - as the slow view, with 298.6 ps late and 229.2 ps early against 298.8 and 229.4 ps at both grades, and 541 of
       570 ports with their arcs
   * - Netlist
     - ``build/views/cbe.v``
     - copied from the final netlist whenever its content changes
     - both grades, scan chains stitched
     - linked against each corner's Liberty, and its ports compared with the LEF pins. Sign-off proves the final
       netlist equal to the RTL with ``test_scan_en`` low (r31, ``rtl`` and ``equiv`` at both grades).
   * - SPEF, slow and fast
     - ``build/views/cbe_slow.spef``, ``cbe_fast.spef``
     - extracted from the final database, one session a corner
     - both grades, SS and FF, from the kit's one set of extraction rules, and the two files hold the same values
     - read onto the netlist, where every net that has a load must carry parasitics. None was without.
   * - SDC by mode
     - ``cbe_func.sdc``, ``cbe_shift.sdc`` and ``cbe_mbist.sdc`` in ``build/views/1125`` and in ``build/views/1200``
     - each mode's constraints at the grade, read by OpenROAD on the netlist view with the slow SPEF and written back,
       with the port budgets tied to the register clock pin that OpenROAD finds nearest the mean arrival at SS
     - each grade, ``func``, ``shift``, ``mbist``
     - read with the netlist and the slow SPEF and compared with the source constraints read the same way at the same
       grade. Both must read with no object that matches nothing. The view must give the same unconstrained
       endpoints and the same ``clk`` period, the worst setup slack and the worst slack between ``clk`` and
       ``reg_clk`` within 0.5 ps, and the worst hold slack within 3 ps. All six views matched exactly, with 0, 3,773
       and 1,042 unconstrained endpoints in ``func``, ``shift`` and ``mbist`` at both grades (see below). Since
       release 1.6 the read-back also fails on any register without a setup check, and ``capture`` has views too.
   * - Drop maps
     - ``doc/ir/ir_final_VDD.png``, ``ir_final_VSS.png``
     - drawn from the flow's drop analysis of the r17 layout with the virus activity
     - TT, virus workload
     - not a checked view. The maps before and after the grid fixes are ``ir_before_*`` (run r12) and
       ``ir_after_*`` (run r14).
   * - Read-back results
     - ``slow.passed``, ``fast.passed``, ``sdc_func.passed``, ``sdc_shift.passed`` and ``sdc_mbist.passed`` in
       ``build/views/check/1125`` and ``build/views/check/1200``, and ``build/views/check/gds.passed``
     - the PASS and FAIL lines of the read-back, with the ``dec_valid`` arrivals and the figures that the SDC views
       were compared on
     - both grades, SS, FF, every mode
     - every item passed (r33 views)

Each grade's constraint views carry its period wherever the source constraints use it. In ``func`` and ``mbist``
that is the ``clk`` period and the bound on the paths from the reset pins and across the register port. In
``shift`` both clocks run at 10 ns at either grade, and the two grades' views differ only in the bound across the
register port. ``reg_clk`` runs at 5 ns in ``func`` and ``mbist`` at both grades.

.. list-table:: Constraint views by grade (r33 views)
   :header-rows: 1

   * - Grade
     - Files
     - ``clk`` period in ``func`` and ``mbist``
     - ``clk`` period in ``shift``
     - Bound on the reset pins and the register port crossings
   * - 1.125 GHz
     - ``build/views/1125/cbe_func.sdc``, ``cbe_shift.sdc``, ``cbe_mbist.sdc``
     - 888.8 ps
     - 10 ns
     - 888.8 ps
   * - 1.2 GHz
     - ``build/views/1200/cbe_func.sdc``, ``cbe_shift.sdc``, ``cbe_mbist.sdc``
     - 833.3 ps
     - 10 ns
     - 833.3 ps

A view of the wrong grade fails the read-back. With the 1.2 GHz ``func`` and ``shift`` views and slow Liberty view
copied into the 1.125 GHz folder, all three checks failed. This was shown on views that the same scripts wrote from
an earlier build of the flow at 833.3 ps (commit ``d1db325``, before the port buffers were restored), whose figures
these are:

.. code-block:: text

   FAIL sdc_func_matches: grade 1125, view gives unconstrained 0 setup 9.78 hold 28.25 period 833.3 crossing 579.22,
        and the source differs in setup 9.78 against 65.28, period 833.3 against 888.8, crossing 579.22 against 634.72
   FAIL sdc_shift_matches: grade 1125, view gives unconstrained 3773 setup 595.28 hold 28.53 period 10000.0
        crossing 595.28, and the source differs in setup 595.28 against 650.78, crossing 595.28 against 650.78
   FAIL lib_grade: library cbe_1200_slow in 1125/cbe_slow.lib, timed with clk at 888.8 ps

The arcs of a Liberty view are delays and setup and hold times at the pins, which do not depend on the period. The
two grades' views are equal but for their library names and the ``clk`` pin's minimum period, which reads 822.8 ps
at SS and 538.1 ps at FF at both grades (r33 views). A level above therefore finds the same
arcs at either grade, and the grade reaches it through the constraints that it times with.

The reference register of each constraint view is the one that OpenROAD finds at the mean arrival on the netlist
view, so a level above that reads the views with OpenSTA finds the same. At both grades it is
``u_nc.win_count_q[0][4][11][0]`` for ``clk`` in ``func`` and ``mbist`` and ``u_nc.tag_q[1][36]`` in ``shift``, with
``u_regs.rdata_q[9]`` for ``reg_clk`` in every mode (r33 views). These names must survive in any netlist that the top times.
Sign-off picks its own reference at each corner.

Note that OpenSTA passes only the falling edge through a clock gate that a constant holds open. It drops the kit
gate's arc without a condition once one of its conditional arcs, which carry the falling edge only, is true. In
``shift`` the scan enable holds every clock gate open, and in ``mbist`` the BIST select holds BIST's own gate and the
nC resolver's outside gate open, so the registers behind them had no rising clock edge when a level above read the
views with OpenSTA (3,773 and 1,042 endpoints on the r33 views). Since release 1.6 the constraint views set each
such gate's enable pin to unknown (``set_logic_dc``), which keeps the arc, and OpenSTA then times every register in
every mode. It warns once for each of these pins (STA-1521), and each counts as an unconstrained endpoint (139 in
``shift``, 2 in ``mbist``). A top that adds its own case analysis on ``test_scan_en`` or the BIST select must keep
these lines. Sign-off times all of them in any case.

The Liberty views model ``func`` only. ``mbist`` differs from it only inside the block, but ``shift`` runs at 10 ns
and selects the scan paths. The top should time ``shift`` on the netlist with its SPEF and the grade's ``shift`` SDC,
bearing in mind the untimed endpoints above. The read-back compares only the one clock-to-output arc of ``dec_valid``
against the netlist. Other arcs are checked for presence, not value.

Estimates and unchecked items
-----------------------------

- The SRAMs have a typical timing and power view only. Sign-off derates their arcs by 10% each way at every corner,
  and every path through an SRAM is an estimate. Their power (14.75 mW of the 42.33 mW, r17 sign-off) comes from
  that view, which charges 1.345 pJ a clock edge, and the power and the IR drop are estimates too. The virus
  activity comes from a simulation without cell delays, which leaves glitch power out.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, extracted no device, and took
  the SRAMs as black boxes with their LEF pins.
- ASAP7 has no sign-off DRC deck, so sign-off runs the flow's deck on a draw of the die's windows. For r17 it ran on
  the default draw and on further seeds, and its markers lay only in the rules that stock blocks break too, which are
  not judged. The windows drawn and those never drawn are in the DRC coverage record.
- The kit has no antenna rules, so antennas were not checked.
- Capture is timed and graded for stuck-at faults only. No transition-fault grading of the at-speed pulses was
  made, and the power and drop of capture with random loaded states were not analysed.
- The Liberty views model ``func`` only, and leave out the constraints' exceptions that end inside the block, which
  gives the reset pins arcs that the block does not need (see Resets).
- The README lists further open points. One control mutant of sign-off's draw survives (a reset value of the nC
  resolver that is always overwritten before it is read, r17 sign-off), and a second draw leaves a few more in
  control logic. The BIST backgrounds write bits of equal parity alike, so a coupling between two such bits of one
  word is not found. The three-lane build is simulated only and was never laid out, and the views are of the
  four-lane build. The clock chains hold about 1,150 flops against the 1,000 planned, and the cell count after
  synthesis is 35,642 against the 50,000 estimated (r17, record ``closure``). The specification gives no port
  budgets for ``shift``, so sign-off keeps the functional ones there. The views carry the place-and-route tool's own
  header line.
