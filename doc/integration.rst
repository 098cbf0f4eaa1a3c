Hymettus-CBE integration notes
==============================

Hymettus-CBE is a flat ASAP7 block of 324.00 x 81.00 um that takes quantized coefficients from the transform array on
its south edge, hands the winning candidate and its coefficients to the entropy coder on its north edge, and is
controlled and tested from its west edge. It runs on ``clk`` at 1.125 GHz and ``reg_clk`` at 200 MHz, and it is fed
from VDD and VSS bumps directly above it. These notes give what the top level needs to place, feed, clock, time and
test it. The behaviour at the ports is specified in the interface note and the design in the plan.

Every figure names the run it comes from. Unless a table says otherwise, that is the sign-off run of layout r15
(commit ``09965bd``), the run recorded as signed off in the table of runs and in the record Sign-off of the final
layout, written "r15 sign-off" below. The hand-off views were built from the same layout and are written "r15 views".
A later layout with spare cells (r16) keeps the outline, the pins and the M8 and M9 straps of r15.

Outline and pins
----------------

The outline is a 4:1 rectangle with its origin at the lower-left corner and its long edges to the north and south.
The east edge has no pins. Each signal pin is a 0.024 x 0.240 um rectangle on the die edge, centred on a track of
its layer (0.048 um pitch), and the top must reach it on that layer from outside the outline.

.. list-table:: Outline (r15 views, LEF)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 324.00 x 81.00 um (26,244 um2)
   * - Core
     - 319.68 x 76.68 um, 2.16 um inside the die on every side
   * - Signal pins
     - 570, for the 570 ports of the netlist

.. list-table:: Pins by interface (r15 views, LEF; positions are pin centres in um)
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

The block routes its signals on M2 to M7 (r15 sign-off measured no signal wire on M1, M8 or M9). Its grid uses M1, M2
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

.. list-table:: M8 and M9 straps (r15 views, LEF supply pins; the same in the r16 layout)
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
for this feed. At the virus load each rail carries about 60 mA (42.04 mW at 0.70 V, r15 sign-off), and 75 mA at 1.25
times that load, which is under 11 mA a bump.

IR drop
-------

Sign-off analyses the static drop of each rail with the power of the ``virus`` testbench run at TT, from ideal
supplies at the feed points above. Because a static drop scales with the load current, at 1.25 times the virus power the
block drops 1.25 times what was measured.

.. list-table:: Static drop under the power virus (r15 sign-off, 42.04 mW at TT, 0.70 V)
   :header-rows: 1

   * - Rail
     - Measured drop
     - Worst point (um)
     - Scaled to 1.25 x virus power
     - Left of the 3% for package and top
   * - VDD
     - 6.81 mV (0.97%)
     - (205.9, 6.8), a leaf clock buffer of lane 2 in the input band
     - 8.52 mV (1.22%)
     - 12.48 mV (1.78%)
   * - VSS
     - 5.41 mV (0.77%)
     - (162.9, 19.4), the clock root buffer
     - 6.76 mV (0.97%)
     - 14.24 mV (2.03%)

The specification's limit of 3% at 1.25 times the virus power (21.0 mV of 0.70 V) covers the whole path from the
supply to the cells, and the drops of the block, the bumps, the package and the top add. The block uses 1.22 points
of the 3 on VDD (about 41%) and 0.97 on VSS (about 32%). That leaves 1.78% on VDD and 2.03% on VSS to everything above
M9, and the tighter VDD figure is the one the top must meet. The block's own limit of 2.4% at the virus power (the
plan, section Power and IR drop) gave the whole 3% to the block. The top level should budget with the split above and
not with that limit.

The VDD worst point lies in the input band along the south edge and the VSS one at the clock root in the middle band,
each about halfway between two south-row bumps of its rail. Moving or dropping a south-row bump would raise them
first.

.. list-table:: Power on the virus workload (r15 sign-off, TT)
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate, see the last section)
     - 14.76
   * - Sequential
     - 12.45
   * - Combinational
     - 10.11
   * - Clock tree
     - 4.72
   * - Total (leakage 1.32 mW included)
     - 42.04

Clocks
------

``clk`` enters at the middle of the north edge and drops to a root buffer in the middle band, which drives a trunk
east and west to one tap buffer in each of the five slices. The leaf trees hang below the taps. Each SRAM is clocked
through its wrapper's clock gate, one level below its slice's leaves (the plan, section Floorplan). ``reg_clk`` enters
on the west edge and clocks only the register port's side of the handshake and scan chain 7.

.. list-table:: Clock arrival at the register clock pins in ps (r15 sign-off; the same in every mode)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest, latest
     - ``clk`` skew
     - ``clk`` port registers from the mean
     - ``reg_clk`` mean
     - ``reg_clk`` skew
   * - SS, 0.63 V, 100 C
     - 258.4
     - 249.0, 275.0
     - 25.9
     - 12.0
     - 108.8
     - 3.5
   * - TT, 0.70 V, 25 C
     - 183.0
     - 173.5, 195.6
     - 22.1
     - 10.7
     - 74.9
     - 3.2
   * - FF, 0.77 V, 0 C
     - 141.8
     - 129.7, 152.2
     - 22.5
     - 11.5
     - 56.4
     - 3.2

Sign-off counts these arrivals from an ideal edge at the input of the ``BUFx2_ASAP7_75t_R`` that it assumes drives each
clock pin, with the 5% late derate. The 1,178 ``clk`` registers on port paths stay within 12.0 ps of the mean (the
limit is 44.4 ps, 5% of the period), and the clock-pin slew at TT is at most 26.2 ps (r15 sign-off).

The Liberty views are timed with propagated clocks, from the clock pin through the block's own tree. Every arc counts
from the ``clk`` or ``reg_clk`` pin. Clock-to-output, setup and hold therefore already contain the insertion delay, and
the top must not add it again as a latency. Each clock pin also carries minimum and maximum clock-tree-path tables,
measured from the pin with no driver and no derate. At a sharp input edge they give 190.8 and 298.1 ps for ``clk`` at SS
and 109.8 and 165.9 ps at FF, and 71.3 and 79.3 ps for ``reg_clk`` at SS (r15 views). The maximum for ``clk`` comes from
the SRAM clock pins, which hang one gate below the leaves, and not from the registers. The ``clk`` pin also carries a
minimum period of 867.6 ps at SS and 560.9 ps at FF.

The port budgets count from the mean arrival at the block's registers. The top should therefore bring the ``clk``
edge to the block's pin earlier than to the neighbours' port registers by the block's mean insertion delay, and
balance against that mean rather than against the maximum table. We suggest balancing at SS and checking FF, where
the block's insertion is 55% of its SS value (141.8 against 258.4 ps, r15 sign-off). Any offset left between the
block's mean and a neighbour's registers comes out of the port slack in the next section, whose thinnest margins are
63.0 ps of setup on ``out_ready`` and ``dec_ready`` at SS and 18.2 ps of hold on the south inputs at FF. ``reg_clk``
is asynchronous to ``clk`` and needs no balancing against it. Its ports have 2.5 ns each way.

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

.. list-table:: Port budgets and worst port slack in ``func`` (slack in ps, r15 sign-off; ``mbist`` gives the same)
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
     - +113.3
     - +18.2
   * - ``in_ready``
     - ``clk``
     -
     - 400 ps
     - +150.2
     - +117.1
   * - ``out_*`` and ``dec_*`` outputs (north)
     - ``clk``
     -
     - 400 ps
     - +154.3
     - +53.4
   * - ``out_ready``, ``dec_ready``
     - ``clk``
     - 356 ps
     -
     - +63.0
     - +27.3
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.5 ns
     -
     - +2,297.6
     - +21.9
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 2.5 ns
     - +2,131.2
     - +62.0
   * - ``test_scan_in``, ``test_scan_out``
     - ``clk`` (chains 0 to 6), ``reg_clk`` (chain 7)
     - as the functional inputs of the chain's clock
     - as the functional outputs of the chain's clock
     - +234.1 in, +280.8 out
     - +23.6 in, +55.4 out
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 888.8 ps from the pin to the first synchronizer stage, no hold check
     -
     - +762.2, +657.0
     -
   * - ``test_mode``, ``test_scan_en``
     - static
     - held by case analysis
     -
     -
     -

In ``shift`` both clocks run at 10 ns and the ports keep the same budgets. ``test_mode`` then makes both reset pins
reach the flops directly, and they are timed like the inputs of the clocks that they reach (356 ps on ``clk``, 2.5 ns
on ``reg_clk``). Their hold slack in ``shift`` at FF is +108.3 ps for ``rst_n`` and +71.6 ps for ``reg_rst_n`` (r15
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
views nevertheless give them setup and hold arcs against their clocks (for example a hold of about 161 ps on
``rst_n`` at SS, r15 views), because the model writer leaves out the constraints' exceptions that end inside the
block. Those arcs are not requirements in functional use.

Test
----

Every functional flop is an ``SDFH`` scan flop except the two flops of each of the three reset synchronizers. The
chains are stitched by location in horizontal bands, south to north, and no chain changes clock. No lockup latch is
needed.

.. list-table:: Scan chains (r15 layout's chain record and r15 sign-off's scan shift run; pin heights in um)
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
chain takes 1,154 cycles, 11.5 us. In ``shift`` sign-off finds +613.2 ps of setup at SS and +18.2 ps of hold at FF,
and the project's scan shift check on the r15 layout passed a pattern through every chain of the final netlist at
100 MHz with the polarity above.

BIST runs from the register port, with ``test_mode`` and ``test_scan_en`` low. The registers and their fields are
those of the interface note, sections Register port (west) and Memory BIST.

1. With both resets released and every decision and winner stream accepted, read ``STATUS`` (0x0002) until ``IDLE``
   (bit 8) is 1.
2. Write 0x00000001 to ``BIST`` (0x0003) to set ``START``.
3. Read ``BIST`` until ``DONE`` (bit 1) is 1. A run takes 5,123 ``clk`` cycles (4.55 us at 1.125 GHz), during which
   ``BUSY`` (bit 0) is 1 and ``in_ready`` is low.
4. If ``REFUSED`` (bit 3) is 1, the block was not idle and nothing ran. Go back to step 1.
5. ``PASS`` (bit 2) at 1 means that all ten SRAMs passed. Otherwise read ``BIST_FAIL`` (0x0004), whose bits 9 to 0
   name the failing SRAMs.
6. BIST overwrites the store and the above-row counts. The next macroblock must start a picture (the interface note,
   section Coded length).

Spare cells
~~~~~~~~~~~

The r16 layout carries 20 groups of spare cells, five in the control region below its SRAM row, three in each lane
slice and three in the input band, with 420 gates and flops and 40 tie cells in all (counted in the r16 layout). Their
inputs are tied low and their outputs left open. Each spare flop is a ``SDFH`` clocked by ``clk`` and is not on a
chain. A register that a metal-only fix builds from one is not scanned. The ``reg_clk`` domain has no spare flop.
The r15 views have no spare cells. A metal-only fix follows the plan, section Spare cells.

Hand-off views
--------------

``make views`` builds every view from the final database and then reads the views back with the kit, one corner at a
time. The last row of the table holds the results of that read-back.

.. list-table:: Hand-off views (r15 views, built from the r15 layout)
   :header-rows: 1

   * - View
     - File
     - Built
     - Corner or mode
     - Checked when read back
   * - GDS
     - ``build/views/cbe.gds``
     - copied from the final layout's merged GDS whenever its content changes
     - all
     - not read back by the views step. It is the same file that r15 sign-off judged for DRC and LVS.
   * - LEF
     - ``build/views/cbe.lef``
     - abstract of the final database, with every occupied layer obstructed over the outline and the M8 straps added
       to the supply pins beside the M9 straps
     - all
     - read with the kit's technology and cell LEFs. The macro is present, every signal pin lies on M1 to M7 and
       touches the outline, VDD and VSS have pins on M8 and M9 and on no other layer, obstructions are present, and
       the 570 signal pins match the 570 ports of the netlist.
   * - Liberty, slow
     - ``build/views/cbe_slow.lib``
     - timing model of the final netlist with its extracted parasitics, under the ``func`` constraints, with
       propagated clocks and no input drivers
     - SS, 0.63 V, 100 C, ``func``
     - read alone in a wrapper of the block's ports, with 5 fF loads and 5% cell derates. The clock-to-output of
       ``dec_valid`` must agree with the netlist's within the larger of 2% and 5 ps. It gave 534.2 ps late and
       447.8 ps early against 537.1 and 447.4 ps. Every port that the netlist times has its arc (541 of 570). The
       other 29 are the 11 ``reg_rdata`` bits that always read 0, the 16 unread ``reg_wdata`` bits, ``test_mode``
       and ``test_scan_en``.
   * - Liberty, fast
     - ``build/views/cbe_fast.lib``
     - as the slow view
     - FF, 0.77 V, 0 C, ``func``
     - as the slow view, with 296.8 ps late and 249.9 ps early against 298.1 and 250.0 ps, and 541 of 570 ports
       with their arcs
   * - Netlist
     - ``build/views/cbe.v``
     - copied from the final netlist whenever its content changes
     - all, scan chains stitched
     - linked against each corner's Liberty, and its ports compared with the LEF pins. r15 sign-off proved the same
       netlist equal to the RTL with ``test_scan_en`` low.
   * - SPEF, slow and fast
     - ``build/views/cbe_slow.spef``, ``cbe_fast.spef``
     - extracted from the final database
     - SS and FF, from the kit's one set of extraction rules, and the two files hold the same values
     - read onto the netlist, where every net that has a load must carry parasitics. None was without.
   * - SDC by mode
     - ``build/views/cbe_func.sdc``, ``cbe_shift.sdc``, ``cbe_mbist.sdc``
     - each mode's constraints read on the final database with the slow SPEF and written back, with the port budgets
       tied to the register clock pin nearest the mean arrival
     - ``func``, ``shift``, ``mbist``
     - not read back by the views step. Sign-off judged the source constraints of each mode.
   * - Drop maps
     - ``doc/ir/ir_final_VDD.png``, ``ir_final_VSS.png``
     - drawn from the flow's drop analysis of the r15 layout with the virus activity
     - TT, virus workload
     - not a checked view. The maps before and after the grid fixes are ``ir_before_*`` (run r12) and
       ``ir_after_*`` (run r14).
   * - Read-back results
     - ``build/views/check/slow.passed``, ``fast.passed``
     - the PASS and FAIL lines of the read-back, with the ``dec_valid`` arrivals
     - SS, FF
     - every item of both corners passed (r15 views)

The Liberty views model ``func`` only. ``mbist`` differs from it only inside the block, but ``shift`` runs at 10 ns
and selects the scan paths. The top should time ``shift`` on the netlist with its SPEF and the ``shift`` SDC.
The read-back compares only the one clock-to-output arc of ``dec_valid`` against the netlist. Other arcs are checked
for presence, not value.

Estimates and unchecked items
-----------------------------

- The SRAMs have a typical timing and power view only. Sign-off derates their arcs by 10% each way at every corner,
  and every path through an SRAM is an estimate. Their power (14.76 mW of the 42.04 mW, r15 sign-off) comes from
  that view, which charges 1.345 pJ a clock edge, and the power and the IR drop are estimates too. The virus
  activity comes from a simulation without cell delays, which leaves glitch power out.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, extracted no device, and took
  the SRAMs as black boxes with their LEF pins.
- DRC ran the flow's deck on 60 of the die's 297 windows, as sign-off draws them for one run. Its 43,185 markers in
  12 rules that stock blocks break too were not judged (r15 sign-off). What the other windows hold is the subject of
  the DRC coverage record.
- The kit has no antenna rules, so antennas were not checked.
- No capture mode is constrained (``test_mode`` high with ``test_scan_en`` low), and no test patterns or fault
  coverage have been produced. Scan is checked for shift only.
- The Liberty views leave out the constraints' exceptions that end inside the block, which gives the reset pins arcs
  that the block does not need (see Resets). The GDS and the SDC views are not read back.
- The README lists further open points. Two mutants of sign-off's draw survive (BIST background bits and a reset value
  that is always overwritten before it is read). In r15 sign-off the register-by-register comparison of the netlist with
  the RTL followed twelve registers of the store and the resolver only through a retimed entry, while the equivalence
  proof found the netlist equal to the RTL. The record of the register pairing fault gives the cause and the fix, and
  the sign-off configuration no longer has the entry. The three-lane build is simulated only and was never laid out, and
  the views are of the four-lane build. The clock chains hold about 1,150 flops against the 1,000 planned, and the cell
  count is 35,561 against the 50,000 estimated. The specification gives no port budgets for ``shift``, so sign-off keeps
  the functional ones there.
