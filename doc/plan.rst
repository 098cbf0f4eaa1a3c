Hymettus-CBE plan
=================

Hymettus-CBE is the CAVLC bit-count estimator of the encoder's mode decision. For every candidate prediction of a
macroblock, up to eight, it computes the exact CAVLC length, forms the Lagrangian cost ``lambda(QP) x bits +
distortion`` and keeps the cheapest. The winner's coefficients are then read back from an on-chip store and streamed to
the entropy coder. The block is flat, in ASAP7, clocked at 1.125 GHz, with about 50,000 standard cells and ten
``fakeram_256x64`` SRAMs. The ports and registers are specified in the interface note. This note is the design.

Data flow
---------

.. code-block:: text

   south in_* --> input stage --+--> lane 0..3 (length engines) --> nC resolver --> accumulator, compare --> dec_*
                                |                                        ^   |
                                |                          above-row SRAMs   v
                                +--> store banks 0..3 (8 SRAMs) ------------------> winner stream --> out_*
   west reg_* --> register port (reg_clk to clk) --> CTRL, STATUS, LAMBDA, BIST --> memory BIST (10 SRAMs)

A beat is one 4x4 block. The input stage registers it and hands it to one lane and one store bank, both chosen by
free-running rotations. Each lane takes four coefficients a cycle for four cycles, so four lanes sustain one block a
cycle. The lanes report each block's statistics in beat order. The nC resolver selects the ``coeff_token`` length by
``nC`` and the accumulator builds each candidate's length and cost. After the macroblock's last candidate the compare
names the winner, which is sent as the decision and read back from the store.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells at synthesis
     - Contents
   * - Input stage
     - ``cbe_input``
     - 2,537
     - port register and skid buffer, candidate and macroblock tracking, protocol checks, lane and bank rotation
   * - Lane length engine (x4)
     - ``cbe_lane``
     - 2,614 each
     - 256-bit block buffer, four-coefficient scan, closed-form level lengths, ``coeff_token`` lengths
   * - Residual store
     - ``cbe_store``
     - 7,855
     - four banks of two SRAMs, beat buffers, candidate table, winner read-back and stream skid buffer
   * - nC resolver
     - ``cbe_nc``
     - 7,647
     - candidate count tables, left counts, above-row SRAMs, deferred edge blocks
   * - Accumulator and compare
     - ``cbe_decide``
     - 4,521
     - group sums, coded block pattern, header lengths, lambda multiply, running minimum, decision buffer
   * - Register port
     - ``cbe_regs``
     - 1,796
     - ``reg_clk`` handshake, ``CTRL``, ``STATUS``, lambda table, BIST control
   * - Memory BIST
     - ``cbe_mbist``
     - 127
     - March C- sequencer for all ten SRAMs (comparators sit in the SRAM wrappers)

Wrappers: ``cbe_sram_256x64`` (one SRAM with its BIST multiplexer, comparator, fail bit and clock gate),
``cbe_clock_gate`` (an ``ICGx1_ASAP7_75t_R``) and ``cbe_sync`` (two flops).

The first synthesis at SS gave 35,571 cells with 8,133 flops (the top level's own 623 cells and the three reset
synchronizers included), against the 50,000 of the requirements. The lanes came out at 2,614 cells against 5,000 to
7,000 planned, because one suffixLength chain serves both starts (see below) and the level lengths need no tables. The
store and the resolver came out larger than planned, mostly in beat buffers, candidate tables and the inverters behind
the QN-only flops. We keep four lanes, the sizing parameter's value nearest to 50,000 cells (three lanes would give
about 33,000), and take the synthesized figures as the design's size. Layout adds about 4,300 hold buffers and 330
clock buffers.

Three lanes stay a build option of the top (``LANES`` = 3). A lane takes four cycles a block, so three lanes carry
three quarters of a block a cycle. The input stage holds a beat for one cycle whenever each of the three cycles before
it sent one, so ``in_ready`` falls for single cycles on any beat, a macroblock's first included. The requirement of
eight candidates in 224 cycles holds at four lanes. Scaled by the rate, it is 224 x 4/3 = 298.7 cycles at three lanes,
and the testbench bounds a three-lane macroblock at 298. The sustained run measures 280 cycles a macroblock at three
lanes, against 210 at four. Its decisions come at most 14 cycles after the last beat (13 at four lanes), because a last
beat can wait a cycle in the input stage for a free lane. These figures come from ``make lanes3``, which runs the
testbench on a copy of the top with three lanes, since the bench takes the top without a parameter override.

Block statistics
----------------

Coefficient lists follow the interface note: slot ``j`` holds scan position ``15-j``, so a lane meets the levels in
the reverse order that CAVLC codes them. ``maxNumCoeff`` is 16 for luma blocks and the Intra16x16 DC, 15 for
Intra16x16 AC and chroma AC (slot 15 masked), and 4 for chroma DC (slots 4 to 15 masked). If the first nonzero slot is
``f`` and the block has ``TotalCoeff`` nonzero levels, then ``total_zeros = maxNumCoeff - f - TotalCoeff``.

The lane computes, over four groups of four slots:

- zero and plus-or-minus-one flags and their prefix sums, giving ``TotalCoeff`` and the trailing ones (up to three
  leading levels of magnitude one);
- level lengths in closed form. ``suffixLength`` starts at 1 when ``TotalCoeff > 10`` and ``TrailingOnes < 3``, which
  is known only after the fourth group. Chains started at 0 and at 1 agree once the first level past the trailing ones
  is coded (both become 1, then 2 if that level exceeds 3), so one chain runs and only that first level is sized both
  ways, the right length being taken at the end.
  Each group advances a chain by four levels at once, from magnitude compares against ``3 << (suffixLength-1)``. The
  first level after fewer than three trailing ones is coded with ``levelCode - 2``. Past the escape, ``level_prefix``
  15 has a 12-bit suffix and ``level_prefix`` p of 16 and up has ``p - 3`` bits, so a 16-bit level costs at most 36;
- ``total_zeros`` length (by ``TotalCoeff``, with the chroma DC table for ``maxNumCoeff`` 4), and the sum of the
  ``run_before`` lengths from each level's run and the zeros left below it;
- ``coeff_token`` lengths for the four ``nC`` classes (0-1, 2-3, 4-7, 8 and up), or the chroma DC length.

Everything but ``coeff_token`` is added into ``rest_bits``.

nC resolution
-------------

Blocks arrive in syntax order, so the left and upper neighbours inside the macroblock are always known before the
block. Neighbours outside it come from the previous winner (left) and the above-row buffer (top). The blocks with an
outside neighbour are the Intra16x16 DC (which takes luma 0's), luma 0, 1, 2, 4, 5, 8 and 10, and chroma AC 0, 1 and 2
of each component. A block needs the outside count only when that macroblock is available.

The outside counts are in at the resolver four cycles after the previous decision, once its bottom edge is written and
this macroblock's column read, or four cycles after the macroblock's first beat if that comes later. Counted on the
beat bus, the decision comes 13 cycles after the previous macroblock's last beat (section Decision latency), and a
block is in the resolver 7 cycles after its beat. A block therefore waits when it needs an available outside count and
its beat comes no more than 9 cycles after the previous macroblock's last beat. Only the first nine beats of a
macroblock can come that early, and among them only the DC and luma 0, 1, 2, 4, 5 and 8 (``in_blk`` 0, 1, 2, 3, 5, 6
and 9) have an outside neighbour. Luma 8 comes that early only in a candidate without the DC block. These seven
positions have an entry each in a deferred table. The beat of luma 10 comes 11 cycles after the previous last beat at
the earliest, so it reaches the resolver one cycle after the counts, and the beats of chroma AC 0 to 2 come at 19 or
later. These blocks are resolved in the pipeline like every other block. A three-lane build sends its beats no faster,
so the same seven entries serve it.

A block that waits leaves the block port with zero bits, and its entry keeps its four ``coeff_token`` lengths, its
other bits and its nonzero flag. From the cycle the counts are in, one entry a cycle is read, lowest position first,
and its length leaves the deferred port two cycles later. A candidate is at least 26 beats long, so every deferred
block of a good candidate is resolved long before its last block, and the skip run and the predicted QP are also known
by then. The lanes never wait.

A disqualified candidate can break the order. A later copy of a position that also waits takes the entry, so one
result leaves, the later copy's. The candidate's last block clears the entries still held, and an entry read in that
cycle gives no result. A block whose inside neighbour the candidate never sent reads an earlier candidate's count, so
its length is not defined.

The above-row buffer is two SRAMs. Column ``x`` uses bank ``x[0]``, address ``x[8:1]``, and each word holds the
winner's counts of luma blocks 10, 11, 14, 15 and chroma AC blocks Cb 2, 3 and Cr 2, 3, at 5 bits each. The write of
macroblock ``n-1``'s winner always comes before the read for macroblock ``n``.

Decision latency
----------------

Edges are counted from the edge that accepts the macroblock's last beat (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - lane buffer loaded from the input register
   * - 2 to 5
     - four scan groups, speculative level lengths
   * - 6
     - ``TotalCoeff``, trailing ones, ``total_zeros``, ``run_before`` sum, suffix chain selected
   * - 7
     - lane result register: ``rest_bits`` and four ``coeff_token`` lengths
   * - 8
     - ``nC`` selection, block bits into the group sums
   * - 9
     - coded block pattern applied, header lengths added, candidate length
   * - 10, 11
     - ``lambda x bits + distortion``, two stages
   * - 12
     - compare with the running minimum
   * - 13
     - decision register, ``dec_valid`` asserted

The specification allows 14, and the design takes 13.

Residual store
--------------

Four banks of two SRAMs, one for even and one for odd macroblocks. Beat ``k`` of a macroblock whose first beat took
bank rotation value ``s`` has position ``p = s + k``. It goes to bank ``p mod 4``, at word addresses
``4 x (p div 4) + g`` for its four words ``g``, written one a cycle over the next four cycles. A macroblock of 216 beats
takes at most 220 of the 256 words. A table gives each candidate's first position and beat count. After the decision the
winner's words are read back one a cycle, registered, and leave through a two-entry skid buffer. A half is busy from its
macroblock's first beat until its winner's last word is accepted and its decision is accepted.

Clocks, resets and crossings
----------------------------

- ``clk`` carries the datapath, the SRAMs, the registers and BIST. ``reg_clk`` carries only the port side of the
  register handshake.
- Each reset is sampled into its own domain by ``cbe_sync``, for assertion and release alike, and the flops use the
  result as a synchronous reset. ``reg_rst_n`` is also sampled into ``clk`` to reset the core side of the handshake.
  ``test_mode`` selects the raw reset pins in place of the synchronizer outputs.
- Handshake outputs are ANDed after their registers with their domain's synchronized reset, which is itself a flop, so
  the outputs switch only after ``clk`` or ``reg_clk`` edges.
- A register access: the port registers ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` in ``reg_clk``. The
  request is synchronized into ``clk``, where the address and data are taken as a qualified crossing, the access is
  performed, and the read data are held. A core acknowledge is synchronized back, and its arrival loads the held data
  into ``reg_clk`` flops that drive ``reg_rdata`` (a qualified crossing) and sets ``reg_ack``. The core side of the
  handshake is reset only by ``reg_rst_n``. ``rst_n`` only holds off the start of an access.
- Clock gates: each lane (open while a block is in its pipeline), the lambda table (open on writes), BIST (open while
  it runs) and each SRAM (open on an access). Where a register behind a gate has a reset, the gate's enable is ORed
  with the domain's reset, so that register sees it. The test enable is ``test_scan_en``.

Test
----

Scan uses ASAP7's SDFH flops, which have only an inverting output. The plain flops are swapped by a script after the
floorplan and stitched by location after the first global placement into eight chains: 0 to 6 for ``clk`` flops and 7
for ``reg_clk`` flops. The two flops of each reset synchronizer stay off the chains. BIST runs March C- (``up w0; up
r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) over seven data backgrounds (solid, checkerboard and five column
stripes, from release 1.2; release 1.0 ran the first two), at speed on all ten SRAMs.

Floorplan
---------

The outline is sized at 53% utilization (cells, taps and macros over the core, after global placement with scan flops)
and a 4:1 die. The first sizing, from the synthesized netlist, gave 54.1% once the ports were buffered and the placer
had sized its cells, so the core is sized from the area measured after global placement. The figures are fixed in the
flow's settings.

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Synthesized standard cells
     - 5,034.0
   * - Scan swap (SDFH over DFFHQN, from the library)
     - 592.5
   * - Taps and end caps
     - 85.7
   * - Ten SRAMs (16.72 x 42.0 um each)
     - 7,022.4
   * - Sum, over 0.53 (first sizing)
     - 23,867
   * - Measured after global placement, with port buffers and the placer's sizing
     - 12,996
   * - Measured area over 0.53
     - 24,520
   * - Core, 319.68 x 76.68 um
     - 24,513
   * - Die, 324.00 x 81.00 um (2.16 um margin)
     - 26,244

From west to east the core holds a control region of about 80 um (register port, lambda table, BIST, the nC resolver
with its two SRAMs, the accumulator and compare) and four lane slices of about 59 um. Each slice has its two store SRAMs
against the north edge, an MY copy to the west and an N copy to the east, so their M4 pins face each other across a
channel of 21 um. The back-to-back gaps between neighbouring pairs (4.3 um) are hard-blocked, because rows that short get
no taps. Region guides hold the control logic and each lane under its SRAM pair during global placement, and are
released before repair. The input register lies in a band along the south edge.

Pins are placed by interface: ``in_*`` on the south edge, centred under the lanes; ``out_*`` on the north edge at the
boundary of lanes 1 and 2, ``dec_*`` on the north edge above the control region, ``clk`` and ``rst_n`` on the north
edge at mid-length; ``reg_*`` and ``test_*`` on the west edge, with each chain's scan pins at the height of its band.

The clock enters at mid-length on the north edge. A root buffer drives a trunk east and west along the middle band to a
tap in each of the five slices, and the tree builder makes the leaf trees below the taps, with skew bounded to 30 ps.
The SRAM clock pins are taken off the net while the tree is built and hung back on their wrappers' gates (ICGx4), so
each SRAM is clocked one gate below its slice's leaves. The scan chains are stitched by location in horizontal bands:
seven ``clk`` chains of about 1,150 flops (more than the 1,000 planned, since the design has 8,073 ``clk`` flops
against the 6,800 estimated) and one ``reg_clk`` chain of 54.

The grid has M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch, which also tap the SRAMs' M4 rails), M6 straps
(0.288 um at 5.4 um), M7 straps (0.288 um, pairs at 10.8 um) and M8 and M9 straps of 2.0 um at 8.33 um pitch, placed so
that each 16 um bump pad covers two straps of its own rail. The bump rows lie 25 um above and below the die's centre
line, at x = 162.0 + 50k um. Over the four lanes the M5 and M7 straps are doubled (a pair midway between each two),
and two M6 pairs run along the input band below the south bump row. These were added after the first drop map with
the virus activity, whose peaks lay in the input band over lanes 1 and 2, halfway between two bumps of their rail.
They stay off the middle band, where the lane-to-compare buses run on M4 and M6. Sign-off's drop on VDD fell from
1.52% (run r12, record ``ir-before``) to 1.07% (run r14, record ``ir-after``), and VSS read 0.76% in r14. The Power
and IR drop section gives the figures of the released layout.

Spare cells
-----------

The block carries 20 groups of spare cells for metal-only fixes after tapeout, five in the control region below its
SRAM row, three in each lane slice and three in the input band. ``flow/spares.tcl`` adds them once the chains are
stitched, so they stay off the chains, and places each group from the placement regions, which are still in the
database at that point. Each group holds 21 cells and two ``TIELOx1`` ties:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``INVx2``
     - 3
     - inversion, mux select, the flops' inverted output
   * - ``BUFx2``
     - 2
     - repeater or delay on a mended net
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - plain gating
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - and-or terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms
   * - ``AO22x1``
     - 2
     - two-input multiplexer with an inverter on the select, since ASAP7 has no mux cell
   * - ``SDFHx1``
     - 2
     - register

The 420 spare cells are 1.1% of the other standard cells, and the 40 ties come on top. Every input is tied low and
every output is open. Gates and ties are marked dont_touch so that repair leaves them. The flops stay free, because
the clock tree builder stops on a dont_touch sink.

A spare flop's clock pin is on ``clk``, so each one is a leaf of its slice's tap like the functional registers. A fix
that needs a register then changes only data wires, and its clock arrives within the skew that the tree already
meets, which a metal-only change could not restore. The 40 extra sinks are 0.5% of the tree's load. With D, SI and SE
tied low a spare flop holds 0 in every mode and adds no path. The ``reg_clk`` domain (54 flops) has no spare flop, so
a register fix there is not metal-only.

A metal-only fix goes as follows:

1. Write the change in the RTL, synthesize it, and take the changed registers' fan-in cones from the new netlist.
2. Map each cone onto the cells of the nearest group: AO22 plus an inverter for a mux, the SDFH (whose only output is
   QN) with an inverter or inverted logic after it.
3. On the final database, take the chosen spare inputs off their tie nets and connect them, with the outputs, to the
   functional nets. Destroy the wires of every touched net and route them again incrementally, with no cell moved,
   added or resized.
4. Sign the result off with a configuration of its own whose ``[frozen]`` table keeps the base layers, pins and
   outline of the released layout, and prove the patched netlist equal to the new RTL.

RTL freeze
----------

The RTL is frozen at commit ``2cb6b02``, the last that changed ``rtl/`` or ``sim/``. The first full sign-off run on
the routed design called for no RTL change: its failures were in the scan stitch, the port buffering and the run
record, all in the flow or the configuration. The outline was fixed at the same point and sized once more from the
area after global placement (see Floorplan): die 324.00 x 81.00 um (26,244 um2), core 319.68 x 76.68 um
(24,513 um2). From here on an RTL change needs a reason from a report, a review finding or a failing test, written in
its commit.

Two changes came after the freeze, both from the review of the hand-off and both proved to keep the function (the
netlist synthesized before each change is equal to the RTL after it, with x taken as free). Commit ``ffbb4b7`` gives
every unpacked array a descending range, so that sign-off's register-by-register check pairs each array element with
its own flop. Commit ``deddd4f`` writes the decision unit's two products and its luma sum as carry-save rows, so that
the same check proves them in place of leaving 41 points to random cycles. The SRAM simulation model gained fault
injection for the BIST runs, with no change when no fault is selected. The outline stayed as frozen.

ECO 1 (release 1.1)
-------------------

Release 1.1 adds ``CTRL.SKIP_DIS`` and reads ``ID`` 0x43424502 (interface note, sections Disabling skip and Register
port). It is made as a metal-only change of the released layout, so that ``make`` still rebuilds release 1.0 from
unchanged files. The files named below are those of the tag ``v1.1``, which rebuilds release 1.1; release 1.2 folds
the change into ``rtl/`` (section Release 1.2):

- ``rtl/`` stays as released. The RTL change is ``eco/rtl.patch`` and the testbench change ``eco/bench.patch``.
  ``make eco1-source`` copies the checkout into ``build/eco1/src`` and applies both, and ``make eco1-synth``
  synthesizes the copy and proves its netlist equal to its RTL.
- ``flow/eco1.tcl`` is the ECO stage. It reads the released ``6_final.odb`` and writes ``6_1_fill.odb`` of the flow
  variant ``eco1``, from which the flow's final report and GDS merge run as usual.
- ``signoff/cbe_eco1.toml`` signs the result off with the same locked limits. Its ``[frozen]`` table starts from the
  released DEF and keeps placement, base layers, clock tree, pins, pin order, outline and the layers V7 to M9.

The resynthesized netlist shows which registers change: the new ``skip_disable``, bits 0 and 1 of ``read_hold``
and the 34 bits of ``cost_q``. Each cone is written in the released netlist's own nets, in the same form as the new
netlist gives it, and mapped onto the nearest group:

.. list-table::
   :header-rows: 1

   * - Cone
     - Function
     - Spare cells
     - Group
   * - ``skip_disable``
     - ``D = !(write ? (wdata[1] & !reset) : skip_disable)``, where ``write`` is the released net for a ``CTRL``
       write or reset
     - ``SDFHx1``, ``NOR2x1``, ``INVx2``, ``AOI22x1``
     - ``control_1``
   * - ``read_hold[0]``
     - the released next value, cleared in an ``ID`` read
     - ``INVx2``, ``AOI21x1``
     - ``control_1``
   * - ``read_hold[1]``
     - the released next value, set in an ``ID`` read and by ``SKIP_DIS`` in a ``CTRL`` read
     - ``INVx2``, ``AOI21x1``, ``OAI21x1``
     - ``control_1``
   * - ``cost_q``
     - disqualified when ``bad | (skip & skip_disable)``
     - ``INVx2``, ``AOI21x1``
     - ``control_3``

A spare flop has no reset pin and only an inverting output. The reset is therefore logic in front of D: the released
``write`` net is already high in reset, and the NOR2 forces the data low then, so the flop loads 0. The inversion is
absorbed by storing the complement: the AOI22 gives the inverted next value, so QN is ``skip_disable`` itself. In an
``ID`` read, ``read_hold[16]`` loads the address decode, so its next value with the access gives the read without a new
decoder. ``product_meta_q.bad`` reached the 34 cost bits through its QN and one ``INVx8``. The AOI21 now drives both,
with the complement of ``bad | (skip & skip_disable)``, and the spare inverter keeps the plain ``bad`` for the flop's
own hold path. The scan path from that QN is left as it was.

The new register is not on a scan chain. Its SI and SE stay tied low, because joining a chain would change that
chain's length and the order that release 1.0's test programs shift, and would need the chain's wires cut and routed
again across the control region. It is reset by the core reset and read through ``CTRL``.

Every other routed net is held as special wiring while the touched nets are routed again, because the detailed
router otherwise repairs its conflicts by moving neighbours: without the hold it changed 30 nets, among them a clock
leaf and two signals that the ECO does not touch. The router applies no line-end keep-out to held wiring, so a second
pass with every wire ordinary checks the result, and the stage stops if that pass moves a net that the ECO does not
touch. It did so once, for ``net2268``, whose M2, M3 and M5 wire is now blocked for the touched nets while they are
routed. Exactly the 27 touched nets then change, and that count is the bound in the ECO's goals. The run record is
``eco1``.

Release 1.2
-----------

Synthesis of the release 1.2 RTL gives 35,993 cells and 8,260 registers, against 35,784 cells and 8,134 registers for
release 1.1's patched RTL. The BIST sequencer grows from 127 to 550 cells. Its 126 new registers are the 64-bit data
and expect words, which held one even and one odd bit each, and two more bits of the background count. The other
units differ by a few cells each, which is synthesis noise, since their RTL is unchanged.

Release 1.2 is an all-layer revision in the frame of release 1.0, for two reasons:

- BIST adds five column-stripe backgrounds to the solid and the checkerboard (interface note, section Memory BIST).
  The data word sent to the ten SRAMs and the word their comparators expect then need a value for each bit where two
  sufficed. That is 126 flops and about 300 gates, and 1,280 input pins across the die to be joined to new nets. The
  released layout has 409 spare cells, 39 of them flops, in 20 groups. Forming the stripes at each SRAM instead, from a
  background count, takes about 64 gates for the data and 64 for the expected word at each of the ten, which is three
  times the spare cells.
- Release 1.1 folds into ``rtl/``. ``CTRL.SKIP_DIS`` becomes an ordinary register, so that the scan swap puts it on
  a chain with the rest, and ``ID`` reads 0x43424503. ECO 1's patches, stage and configuration stay with the tag
  ``v1.1``.

The floorplan, pin placement, SRAM places and power grid come from the same scripts as release 1.0, so the die
(324.00 x 81.00 um), the pin shapes and order, the SRAM places and the supply grid are release 1.0's. ``make frame``
shows it against release 1.0 rebuilt from its tag in ``build/release10``: sign-off's frozen check keeps ports, pins,
pin order, outline and the layers V7 to M9, and ``scripts/compare_frame.py`` compares the SRAM places, the special
wiring of both supplies and the abstract, which is byte for byte that of release 1.0. Every other stage is rebuilt
from the committed scripts. The run record is ``release12``.

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz speed grade. One layout is signed off at both grades: ``cbe`` at 1.125 GHz (888.8 ps) and
``cbe_1200`` at 1.2 GHz (833.3 ps), each against its own limits, on the same files. The function, ports, register map
and ``ID`` (0x43424503) stay those of release 1.2, since the grade is a property of the part and not of the block. The
frame is release 1.0's, as in release 1.2. Each mode's constraints take the core period from one table of grades,
``constraints/cbe_grade.sdc``, chosen by ``CBE_GRADE`` (1125 or 1200); synthesis and layout target 833.3 ps, and
sign-off times the one layout at each grade.

Timing budget at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The corners, derates and uncertainties of the timing budget section stay. The neighbours keep their delays in ps,
so the whole cut of 55.5 ps falls inside the block.

.. list-table::
   :header-rows: 1

   * - Item
     - 888.8 ps grade
     - 833.3 ps grade
   * - Period
     - 888.8
     - 833.3
   * - Setup uncertainty
     - 27
     - 27
   * - Flop clock-to-Q and setup at SS
     - about 110
     - about 110
   * - Derate on a full-period path (5%)
     - about 40
     - about 37
   * - Left for logic and wire in a stage
     - about 700
     - about 660
   * - South input: arrival after the mean clock arrival
     - 356
     - 356
   * - South input: left to the input register
     - about 420
     - about 365
   * - North output: external delay
     - 400
     - 400
   * - North output: left after clock-to-Q
     - about 380
     - about 325
   * - SRAM read: left after the SRAM's clock-to-Q (about 240 with the 10% derate)
     - about 500
     - about 445

The south input path keeps its eight gate levels of candidate tracking in front of the input register, the outputs
leave flops, and SRAM read data go straight into a register, so none of the three needs a change at 833.3 ps. Timed at
0.8333 ns on the release 1.2 layout (run r27, below), the worst south input path keeps 54.8 ps (``in_valid`` to
``u_input.in_ready_q``), the worst output 96.1 ps (``in_ready``), the worst SRAM read into the store 123.2 ps and into
the BIST comparators 53.6 ps. The register port keeps its 2.5 ns each way on the 5 ns ``reg_clk``.

Paths that fail at 833.3 ps on the release 1.2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r27 rebuilds release 1.2 from its tag and times it with sign-off's ``slack`` check of ``cbe_1200`` in a folder of
its own. Of 17,358 setup endpoints in ``func`` at SS, 21 fail, by up to 25.5 ps, and 75 more keep under 35 ps;
``mbist`` shows the same worst path. ``scripts/slack_classes.py`` groups them by class, and ``scripts/path_detail.tcl``
prints each class's worst path on the same files, with the same slack as sign-off's tables.

.. list-table::
   :header-rows: 1

   * - Class (endpoint from start point)
     - Fail / under 35 ps
     - Worst, ps
     - Cause on the worst path
     - Planned fix
   * - Lane: ``level_sum`` from ``level_suffix``
     - 11 / 7
     - -25.5
     - 23 stages, 790 ps of data: the suffix decode, then an adder chain of full adders (FAx1) and majority gates,
       as synthesis built it for 888.8 ps
     - Synthesis at 833.3 ps, which builds a shallower adder; the RTL split of the level sum across two edges is held
       in reserve, since it moves the decision to edge 14
   * - ``u_decide.luma_sum_q`` from ``u_nc.cand_kind``
     - 1 / 5
     - -15.4
     - 21 stages, 761 ps: the candidate kind fans out (20 and 14 loads) into the group sums' select
     - Synthesis at 833.3 ps; repair may then buffer the fan-out
   * - ``u_decide.product_low_q`` from ``length_bits_q`` (lambda product)
     - 2 / 7
     - -10.3
     - 22 stages, 755 ps: the low half of the lambda product
     - Synthesis at 833.3 ps
   * - ``u_decide.base_plain_q`` and ``base_chroma_q`` from ``run_length_q``
     - 2 / 3
     - -7.1
     - 21 stages, 753 ps, 16 of them already SLVT
     - Synthesis at 833.3 ps; no Vt is left to give
   * - ``u_nc.deferred_bits`` from ``late_near_q``; ``u_nc.block_bits`` from ``near_q``
     - 2 / 9
     - -6.7
     - 24 stages, 754 ps: the deferred neighbour count and the coefficient-token table
     - Synthesis at 833.3 ps
   * - Store write data into the SRAMs (``wd_in``) from ``write_word_q``
     - 3 / 11
     - -4.3
     - 15 stages, 802 ps: the word crosses from lane 2's leaves to bank 3, through three repair buffers, the BIST data
       select and six hold buffers that the SRAM's hold of about 50 ps needs
     - Repair and placement at 833.3 ps: the hold chain stays, and the crossing needs fewer, stronger buffers
   * - BIST write data into the SRAMs (``wd_in``) from ``u_mbist.busy_q``
     - 0 / 15
     - +9.1
     - The BIST select fans out to all ten SRAMs' data selects
     - None planned beyond repair at 833.3 ps

Every class is logic or wire inside the block; none runs into a port or an SRAM pin that the frame fixes. The first
attempt is therefore synthesis and layout at 833.3 ps on the unchanged RTL and frame, judged after the clock tree and
at global route. A class that still fails gets, in this order, repair at its cause (sizing and Vt on its path, the
placement of its registers), then the change in the RTL. The runs and their figures stand in the record of release
1.3.

Outcome: the first attempt met the grade (runs r29 to r31). Every class passes at 833.3 ps, the lane's level sum with
+23.7 ps after synthesis built it three stages shorter, and the worst path is now the store's write data into bank 3's
SRAM (+16.9 ps), behind the hold buffers that the SRAM's hold needs. The RTL, the pipeline and the decision at edge 13
are unchanged, so the split of the level sum held in reserve was not needed and the interface note keeps its cycle
behaviour.

Release 1.4
-----------

Release 1.4 is a power-recovery revision of release 1.3. The function, ports, register map, ``ID`` (0x43424503), each
port's cycle behaviour with the decision at edge 13, the abstract and both speed grades stay, and the layout stays in
release 1.0's frame. The power that the block draws is cut at its causes:

- virus run (``test=virus``, the workload of the specification's limits): at least 10% below release 1.3 at each grade,
  that is at most 40.2 mW at 1.2 GHz and 37.9 mW at 1.125 GHz, from each grade's sign-off power check;
- typical run: at least 20% below release 1.3 on the same run at each grade.

Throughput, SLVT share, utilization in the same outline and the drop must not get worse. Recovery may spend slack, and
each mode's slack at each grade is reported against release 1.3.

Typical workload
~~~~~~~~~~~~~~~~

The typical workload is the locked bench's run ``+test=stalls`` with its default seed, over the whole run. Of the
bench's runs it is the one that stands for ordinary traffic:

- it has idle cycles: source gaps on 6% of the beats (up to 6 cycles), gaps of 1 to 40 cycles before one macroblock in
  ten, and back-pressure on both output ports, with holds of ``dec_ready`` and ``out_ready`` of 400 to 1,600 cycles;
- 70% of its 44 macroblocks have a random count of 1 to 8 candidates, so most have fewer than eight;
- its blocks are mostly zero or sparse: 55% of the macroblocks take the mixed style, in which a third of the blocks are
  zero and a quarter have one to three small levels, and the rest mix edge, typical, dense, wide and sparse blocks.

The other runs are sustained or maximal traffic (``sustained``, ``virus``), fixed vectors, or checks of corners,
errors, registers, BIST and resets. The choice is fixed before the first attempt and is not changed afterwards. The
power of this run is measured by sign-off's power check in the project's configurations ``signoff/cbe_typical.toml``
and ``signoff/cbe_1200_typical.toml`` (``--only power`` with an ``--out`` of its own), which differ from the grades'
configurations only in the power workload. The bench's random draws follow the clock period, so the run at 1.2 GHz
carries 6,661 beats and the run at 1.125 GHz 5,934, and each grade is compared only with itself.

Power budget of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power tables of the release 1.3 layout (run r35 for the virus, its typical runs for the typical column),
grouped by ``scripts/power_budget.py``, in mW at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Virus 1.2 GHz
     - Virus 1.125 GHz
     - Typical 1.2 GHz
     - Typical 1.125 GHz
   * - SRAMs (8 store, 2 above-row)
     - 15.45
     - 14.64
     - 7.71
     - 6.97
   * - Flops on the free-running clock (5,355)
     - 8.95
     - 8.41
     - 8.10
     - 7.59
   * - Flops behind clock gates (2,889)
     - 4.45
     - 4.19
     - 1.62
     - 1.43
   * - Clock buffers (433) and clock gates (67)
     - 5.06
     - 4.76
     - 4.47
     - 4.15
   * - Repair buffers (3,262)
     - 3.27
     - 3.08
     - 1.24
     - 1.13
   * - Hold buffers (3,911)
     - 1.91
     - 1.80
     - 0.27
     - 0.27
   * - Port buffers and other logic
     - 5.60
     - 5.28
     - 1.36
     - 1.32
   * - Total
     - 44.70
     - 42.17
     - 24.78
     - 22.87

By unit at 1.2 GHz on the virus run, u_store draws 20.12 mW (its eight SRAMs 15.2), the four lanes 6.51, u_nc 3.41,
u_input 2.22, u_decide 1.08 and the register file 0.13. The flow's own cells (clock tree, repair, hold and port
buffers) draw 10.45. At 1.125 GHz the same units draw 19.03, 6.14, 3.22, 2.08, 1.01 and 0.12 mW, and the flow's cells
9.83 mW. Leakage is 1.32 mW, of which the SRAMs hold 1.29, so the threshold voltage of the cells barely
moves it. The free-running flops are u_nc's 1,998, u_store's 1,808, u_input's 789 and u_decide's 652, and 108 more in
the spares, the register file and the synchronizers. A flop that holds its value draws about 1.4 uW at 1.2 GHz from
its clock pin alone, and one behind a closed gate about 0.1 uW.

Savings, in order of worth
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Saving
     - Cause
     - Estimate at 1.2 GHz, virus / typical (mW)
   * - Clock gates on the free-running registers of u_nc, u_store, u_input and u_decide
     - 5,247 flops are clocked in every cycle, and most hold in most cycles
     - 3 to 4.5 / 5 to 6, with up to 1 more in the leaf buffers behind closed gates
   * - SRAM clock gates one level up the tree
     - each SRAM's gate is a sink at its slice's leaves, so the SRAM is clocked about 130 ps after the registers
       around it and its 708 hold buffers (chains of two to four) make that up
     - 0.8 / 0.1, and the worst path at 1.2 GHz loses its hold chain
   * - Scan-in hold buffers
     - the flow's 20 ps hold margin, meant for long wires, also pads the short scan-in hops
     - 0.14 / 0.06, and 1,448 cells
   * - Clock-tree power
     - 433 buffers, most BUFx8 to BUFx24 at the leaves, switching every cycle
     - 0.5 / 1, after the gates
   * - Repair buffers, and power recovery by sizing
     - repair at 833.3 ps buffers long and high-fanout nets and sizes cells up, and gives nothing back
     - 0.3 to 0.8 / 0.2
   * - Data-path savings (for example, no SRAM write for an all-zero word)
     - the store writes every word of every candidate
     - none on the virus run, whose coefficients are never zero; about 1 to 2 on the typical run

Clock gates
^^^^^^^^^^^

Each unit's registers are grouped by the cycles in which they can change. A group of about eight flops or more gets
one gate of the kit (``cbe_clock_gate``), whose enable is 1 in every cycle in which a register of the group loads,
and while reset is asserted. The enable may cover more cycles than that, and each register keeps its own load
condition, so a register's value is the same in every cycle as in release 1.3. The new RTL is proved equal to release
1.3's with each gate modelled as its enable. The gates' test enable is ``test_scan_en``, which opens every gate in
``shift``, so that the gated flops shift on their chains. In ``mbist`` the units are idle and their gates stay
closed, while BIST's own gate and the SRAMs' gates run as in release 1.3.

A gate is a sink of its slice's leaf tree, and the tree builder hangs the gate's registers one gate and a subtree
below it, so the gate is clocked up to about 150 ps ahead of the registers that launch its enable. An enable
therefore has about 620 ps at 833.3 ps (the period less that skew, the gate's setup and the uncertainty), and each is
kept to a registered valid or a few gates from one. The gates of the four units and their enables are listed below.
The reset is left out of the enable only where no register behind the gate has a reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable, reset aside
     - Reset in the enable
     - Checked closed when idle
     - Checked open for
   * - ``u_input.u_gate_tracking``
     - beat accepted
     - yes
     - yes
     - every accepted beat
   * - ``u_input.u_gate_port``
     - input register free, and the skid entry full or ``in_ready`` high
     - yes
     - only while ``in_ready`` is low
     - every beat taken into the input register
   * - ``u_input.u_gate_skid``
     - ``in_ready`` high with the input register held
     - yes
     - yes
     - every beat taken into the skid entry
   * - ``u_store.u_gate_table``
     - ``beat_valid``
     - yes
     - yes
     - every beat
   * - ``u_store.u_gate_written``
     - a candidate's first beat in the table stage
     - yes
     - yes
     - every such beat
   * - ``u_store...u_gate_entry`` (16, one for each half and candidate ID)
     - a beat of that half and ID in the table stage
     - yes
     - yes
     - the first beat of the first candidate with that ID
   * - ``u_store...u_gate_buffer`` (4, one a bank)
     - a stored beat for that bank
     - yes
     - yes
     - every such beat
   * - ``u_store.u_gate_read``
     - a winner queued or streaming
     - yes
     - yes
     - the start of every stream that waits behind no other
   * - ``u_store.u_gate_access``
     - a read issued or in the SRAM
     - yes
     - yes
     - none, the stream checks cover it
   * - ``u_store.u_gate_word``
     - a word leaving the SRAM or in its register
     - yes
     - yes
     - none, the stream checks cover it
   * - ``u_store.u_gate_queue``
     - a word taken by the port or arriving
     - yes
     - yes
     - every word taken
   * - ``u_nc.u_gate_macroblock``
     - a macroblock's first beat
     - yes
     - yes
     - every such beat
   * - ``u_nc...u_gate_count`` (6, one for each group of four counts)
     - a block of the group in the resolver
     - no
     - yes
     - every such block
   * - ``u_nc.u_gate_seen``
     - a candidate's first block in the resolver
     - yes
     - yes
     - every such block
   * - ``u_nc...u_gate_winner`` (16, one for each parity and candidate ID)
     - a block of that parity and ID in the resolver
     - yes
     - yes
     - every block that writes a count, clears the row or ends the candidate, unless its ID is repeated
   * - ``u_nc.u_gate_request``
     - a first or last beat, ``win_valid``, or a read waiting
     - yes
     - yes
     - every first and last beat and every winner
   * - ``u_nc.u_gate_access``
     - ``win_valid``, a read waiting, or an SRAM operation in flight
     - yes
     - yes
     - every winner
   * - ``u_nc.u_gate_outside``
     - ``win_valid``, the above-row word returned, or BIST select
     - yes
     - yes
     - every winner and every cycle of BIST select
   * - ``u_nc...u_gate_defer`` (7, one an entry)
     - a block of the entry's position in the resolver
     - no
     - yes
     - every deferred block, one cycle before it leaves with zero bits
   * - ``u_nc.u_gate_late``
     - any deferred entry held
     - no
     - yes
     - every deferred result, two cycles before it leaves
   * - ``u_nc.u_gate_candidate``
     - a block in the resolver
     - yes
     - yes
     - every block
   * - ``u_decide.u_gate_sum``
     - ``block_valid``, ``deferred_valid`` or ``cand_done``
     - yes
     - yes
     - every such cycle
   * - ``u_decide.u_gate_length``
     - ``cand_done``
     - no
     - yes
     - every candidate
   * - ``u_decide.u_gate_product``
     - length stage valid
     - no
     - yes
     - every candidate
   * - ``u_decide.u_gate_cost``
     - product stage valid
     - no
     - yes
     - every candidate
   * - ``u_decide.u_gate_best``
     - cost stage valid
     - yes
     - yes
     - the first candidate of every macroblock
   * - ``u_decide.u_gate_winner``
     - a macroblock's final cost
     - yes
     - yes
     - every decision
   * - ``u_decide.u_gate_entry``
     - a new decision, or a decision taken
     - yes
     - yes
     - every new decision, and every decision taken while two are held

The unit benches check every gate by sampling its gated clock. Once the unit is idle (no beat offered or held, every
macroblock decided and its decision and stream taken, and the last output gone), no gate may give an edge. A gate
must give one in every cycle in which the bench knows that a register behind it loads. The nC resolver's gates are
checked in the accumulator's unit bench, which drives the resolver and the compare together, and which idles with
the beat bus held after reset, after its first macroblock and at the end of its run. The SRAM gates of the store and
of the above-row buffer are held to the same idle rule.

An enable widened to 1 is therefore caught for every gate, the input register's gate only in part of the idle
cycles. That gate stays open while ``in_ready`` is high, because the input register loads the pins whenever ready is
high and its values must match release 1.3. Its 356 flops are clocked in every idle cycle unless the input is
disabled or held off, and its check runs in idle cycles with ``in_ready`` low. Closing it in idle cycles would mean
loading the input register only with a valid beat, which changes register values that the proof against release
1.3 compares.

The seven tag stages of the nC resolver (427 flops) stay on the free-running clock. They load the beat bus in every
cycle, valid or not, so a gate could open only when a stage's tag changes. That enable compares the whole tag, six
levels deep (about 460 ps after the launching edge at SS), and it added 1,654 cells for about 0.5 mW on the virus run.

SRAM hold chains
^^^^^^^^^^^^^^^^

The SRAM's clock arrives through its wrapper's gate, which is a sink of the slice's leaf tree, so the SRAM is clocked
one gate below the leaves, about 130 ps after the registers that drive its pins, and the SRAM's own hold of about 50 ps
comes on top. The fix moves the gate up: its clock pin leaves the net while the tree is built and is then joined to
its slice's tap, ahead of the leaf trees. The SRAM is then clocked a little before its registers, hold into its pins
is met with few or no buffers, and the write data path into bank 3 at 1.2 GHz loses its chain. The SRAM read path
gains the same time. The enable into the gate then has the leaf tree's latency less to reach it.

Scan-in hold buffers
^^^^^^^^^^^^^^^^^^^^

The chains are stitched by location after global placement, in bands, so neighbours on a chain mostly share a leaf
buffer. On the release 1.3 layout a hop without a hold buffer held at least 18 ps of hold at FF in ``shift``, and the
1,373 hops with one single buffer would mostly have held as much without it: the buffers came from the flow's 20 ps
margin. Each repair therefore leaves the scan-in pins out, and a pass of their own repairs those under 5 ps only.

Clock tree and repair buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Behind closed gates, the leaf buffers stop too. The leaf sizes are judged again once the gates stand. Repair keeps
each added buffer and upsized cell even where the path ends with slack to spare, so once timing is met the flow's
power recovery slows the paths with slack by sizing (``RECOVER_POWER``), after global routing.

Data path
^^^^^^^^^

A change in the data path changes a unit's function and is architecture, with a design-review pass. None is planned
for the first attempt, since the virus run gains nothing from one, and the typical target is expected from the gates.
Skipping the SRAM write of an all-zero word, with a flag in its place, is held in reserve for the typical target.

Outcome
~~~~~~~

The gates met both targets at both grades in the first layout that carried them (runs r40 to r45, record
``release14``). From the clean sign-off of the release layout (r45), the virus run draws 37.99 mW at 1.2 GHz and
35.87 mW at 1.125 GHz, 15.0% and 14.9% below release 1.3, and the typical run 17.42 and 15.90 mW, 29.7% and 30.5%
below. The savings came out as follows at 1.2 GHz on the virus run:

- the clock gates took 6.4 mW, 4.8 in the flops and 2.4 in the clock buffers behind closed gates, less 0.5 mW of hold
  buffers that the skew of the gated branches needs; on the typical run they took 7.3 mW;
- the SRAM gates on the taps removed all 708 hold buffers on SRAM pins and lifted the store's write data into bank 3
  from +16.9 to +104.6 ps, but the tree builder spent the 1.65 mW of hold buffers that went on 170 more clock
  buffers, so this step alone saved nothing;
- the scan-in pass took the scan-in hold buffers from 1,448 to 740 (0.14 to 0.07 mW);
- power recovery by sizing saved 0.16 mW on release 1.3's RTL and found nothing to give back on the gated RTL;
- keeping the flow's BIST-mode setup pass to the cells of the paths it mends took the SLVT share from 7.1% back to
  3.9% and saved 0.19 mW.

No data-path change was made, so the pipeline, every unit's function and the interface note stand, and the plan's
review takes no new pass. Recovery spent 1.7 ps of setup at both grades and 12.6 ps of hold at FF (+4.8 ps left, on
a scan-in pin); the record gives both.

Release 1.5, compact derivative
-------------------------------

Release 1.5 adds a second layout of release 1.4's RTL, for a denser top floorplan that gives the block a smaller slot
of the same shape. The derivative has a 4:1 outline of at most 80% of release 1.0's die area (20,995 um2), with its
long edges against the same two neighbours. The coefficient input stays on the south edge, the winner stream and the
decision on the north edge, and the register port and test on the west edge. Everything that the RTL fixes stays as
released: function, ports, register map, ``ID`` (0x43424503), the decision at edge 13, ``LANES`` = 4, the ten SRAMs,
the clock gates, scan and BIST. So do the clocks, uncertainties, OCV, port budgets, the drop limit and the routing
layers (signals on M2 to M7, M8 and M9 for the supply).

Release 1.4's layout stays released and is built as before. The derivative has its own flow settings
(``flow/compact.mk``, which starts from ``flow/config.mk``), build folder (``build/compact``) and views, and two sign-off
configurations, ``cbe_compact`` at 1.125 GHz and ``cbe_compact_1200`` at 1.2 GHz. Their limits are those of ``cbe``
and ``cbe_1200`` with the die area at most 20,995 um2 and the aspect between 3.96 and 4.04. The project adds:

- virus power at most release 1.4's (35.87 mW at 1.125 GHz and 37.99 mW at 1.2 GHz, run r45), and typical power
  (``test=stalls``) at most 15.90 and 17.42 mW, each held as a ``power_mw`` goal;
- SLVT share at most 35%, traced by repair step if it rises above release 1.3's 5.1%;
- static drop at most 2.4% on each rail at the virus power, with the bumps at 50 um pitch;
- pins on release 1.0's edges in release 1.0's order and layers, and the supply on M8 and M9.

Area budget
~~~~~~~~~~~

The budget comes from release 1.4's layout (r45), measured on its database after global placement (with scan flops,
port buffers, the placer's sizing and the spare cells) and on its final database:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Standard cells after global placement, spare cells included
     - 6,050.5
   * - Taps and end caps
     - 85.7
   * - Ten SRAMs
     - 7,022.4
   * - Sum after global placement (53.68% of release 1.4's core)
     - 13,158.7
   * - Growth to the final layout: hold buffers (179.8), clock buffers and taps (99.7), repair and sizing
     - 329.3
   * - Final sum (55.02%)
     - 13,488.0

The SRAMs' halos (2 um) and blocked gaps are not in the sum, since they hold no cell. In release 1.4 the five gaps
between pairs were 4.32 um wide and hard-blocked, 950 um2 in all.

The outline then follows from the area limit and the grid:

- At 4:1 and 20,995 um2 the die may be 72.45 um high at most. The core keeps release 1.0's margin of 2.16 um, and its
  height must be a whole number of 0.27 um rows. 252 rows give a core 68.04 um high and a die 72.36 um high.
- The die is four times as wide, 289.44 um, which leaves a core of 285.12 um, exactly 5,280 sites of 0.054 um.
- The die is 289.44 x 72.36 um (20,944 um2, 79.8% of release 1.0's 26,244 um2, aspect 4.000), and the core
  285.12 x 68.04 um (19,400 um2).
- The sum after global placement fills 67.8% of that core, and the final sum 69.5%. The floorplan check holds the
  placed design to 67.8% +-1.

The specification's 53% fixed release 1.0's outline at RTL freeze, and the locked limits carry no bar on
utilization. The derivative's area limit sets its utilization instead, which a core at 53% (24,828 um2) could not
meet even with no margin at all.

Arrangement
~~~~~~~~~~~

The core is 68.04 um high and an SRAM 42 um, so no two SRAMs can share a column, and the ten of them take 167.2 um of
the 285.12 um width in any order. ``fakeram_256x64`` has its 139 signal pins on M4 along one long edge. Only the
orientations that keep that edge vertical keep the pins in M4's track direction (N and FN, and the flipped S and FS,
which only reverse the pin order), so the pin edges of a pair face each other across a channel, as in release 1.4.

We compared these arrangements, each with the data flow of release 1.4 (south input band, lanes and store in the
slices, the control region at the west end under the decision pins, outputs on the north edge):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Channel
     - Slice
     - Open control width
     - Result
   * - Release 1.4's pairs (21.2 um channel, 4.32 um gaps), scaled
     - 21.2
     - 58.96
     - none
     - does not fit: five pairs need 294.8 um
   * - 18 um channels, 4.32 um gaps kept
     - 18.0
     - 55.76
     - 6.3
     - control logic 2,466 um2 against about 2,250 um2 of rows in its region: over 100%
   * - 18.04 um channels, pairs abutted back to back
     - 18.04
     - 51.48
     - 27.72
     - chosen
   * - SRAMs along the south edge
     - any
     - any
     - any
     - no width gained, and the 256-bit input would cross the SRAM row

Abutting the pairs removes the blocked gaps, which held no cells anyway, and gives their width to the control region
(27.72 um open against 6.32 um with the gaps kept). Each pair keeps the 18 um channel that the plan's review asked for. With ``CONTROL_WIDTH`` = 79.2 um the
above-row pair stands at x = 29.88 to 81.36 um and the four store pairs follow at a slice pitch of 51.48 um. The last
SRAM ends at the core's east edge. The SRAMs are placed at exact coordinates on the 1 nm grid, since 16.72 um is no
whole number of sites, and the floorplan check holds each inside the core and clear of the others. The input band (10.8 um) stays along the south edge and the lane regions between it
and the SRAM row are 13.2 um high.

Row capacity, from the halos of 2 um and the placed cell areas of release 1.4:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells at global placement (um2)
     - Fill
     - Release 1.4
   * - Control: 27.72 um open, the band under the above-row pair and its channel
     - about 3,640
     - 2,466 (regs, BIST, nC resolver, decide)
     - 68%
     - 69% of 3,593
   * - Lane slice: region under the pair and the channel
     - 680 + 590
     - 371 (lane) and about 320 (store bank)
     - 54%
     - 34%
   * - Input band under the lanes
     - 2,224
     - 457 (input stage) and the port buffers
     - about 25%
     - about 20%
   * - All rows outside the SRAMs and halos
     - about 10,930
     - 6,136
     - 56%
     - 41%

Each channel takes the 278 signal pins of its pair. Its 14 um between the halos carry 390 M3 and 290 M5 tracks
downwards, and the pins leave along 875 M4 tracks on each SRAM edge, so the pins need about 40% of the channel's
vertical tracks. Over the SRAM row only M5 to M7 are free, as in release 1.4.

The floor
~~~~~~~~~

The SRAM row fixes the width at 257.4 um of core (ten SRAMs and five channels) plus the control region's open width.
Each row of height taken off costs 1.08 um of width at 4:1, all of it from the control region, and the free area
shrinks twice as fast as the die:

.. list-table::
   :header-rows: 1

   * - Rows
     - Die (um)
     - Share of release 1.0
     - Open control width
     - Free rows filled, placed and final
   * - 252
     - 289.44 x 72.36
     - 79.8%
     - 27.7
     - 56% and 59%
   * - 249
     - 286.20 x 71.55
     - 78.0%
     - 24.5
     - 59% and 62%
   * - 246
     - 282.96 x 70.74
     - 76.3%
     - 21.2
     - 61% and 64%
   * - 240
     - 276.48 x 69.12
     - 72.8%
     - 14.8
     - 67% and 71%
   * - 232
     - 267.84 x 66.96
     - 68.3%
     - 6.1
     - 76% and 80%

The floor lies near 78% of release 1.0's area (249 rows). The control region loses 6.48 um of open width and 1.62 um
of height for every three rows, about 190 um2 of rows, so its fill after global placement passes 73% at 249 rows,
75% at 248 and 80% at 246, well over the 69% that the same count gives for release 1.4's control region. We take the largest outline within the limit (252 rows) for margin, and try a smaller one only if
that closes with margin.

Pins
~~~~

Pins keep release 1.0's edges, order and layers, placed by the same script from the new slice positions:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
     - Span (um)
   * - South
     - 338 ``in_*``, centred under the lanes
     - M5
     - 0.528 (release 1.4: 0.624)
     - 95.3 to 273.3
   * - North
     - 55 ``dec_*`` over the open control region
     - M5
     - 0.432 (0.336)
     - 4.4 to 27.7
   * - North
     - 72 ``out_*`` at the boundary of lanes 1 and 2
     - M5
     - 0.384 (0.480)
     - 170.7 to 198.0
   * - North
     - ``clk`` and ``rst_n`` at mid-length
     - M5
     - 0.576
     - 144.4 and 145.0
   * - West
     - 85 ``reg_*`` and 18 ``test_*``, each chain's scan pins at its band
     - M4
     - 0.576
     - 6.8 to 65.6

Supply grid
~~~~~~~~~~~

The grid script is release 1.4's: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, and the M8 and M9 mesh of
2.0 um straps at 8.33 um, with the added M5 and M7 straps over the lanes and the M6 pairs under the south bump row.
The bump rows stay 25 um above and below the die's centre line (y = 11.18 and 61.18 um). A 50 um grid centred on the
die would land only five columns on a 289.44 um die, so the columns move by half a pitch (``BUMP_X_OFFSET`` = 25 um)
to x = 19.72 + 50k um, six columns. The mesh pitch divides 25 um, so every pad still covers two straps of its own rail.
Each rail gets six bumps, against seven in release 1.4, for about the same power, so the drop is expected near 1.2%
(release 1.4: 0.96% on VDD and 0.83% on VSS at 1.2 GHz), half the 2.4% limit. The bump phase is the top's to give,
so the integration notes ask for exactly this one. A phase off by more than about 3 um in y loses a row of pads from
the die, and one off in x by more than about 12 um loses a column. Neither was analysed. With an even number of
columns each rail has die corners 60 um or more from its nearest bump, which the flow's drop map and sign-off's
show.

Clock tree, scan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree script is release 1.4's. The trunk runs along the middle band (y = 15.2 um) to one tap in each of the five
slices, whose edges now lie at the abutment of the pairs, and the SRAM gates hang on their slice's tap. The frame
keeps ``clk`` and ``rst_n`` at mid-length on the north edge, which now lies over lane 1's west SRAM, so both inputs
cross 42 um of the SRAM on M5 to M7 before their first cell. Sign-off's clock and port checks judge that wire. The trunk is
35 um shorter and the slices are narrower, so we expect skew within the builder's 30 ps bound and an insertion delay a
little under release 1.4's. The scan chains are stitched by location after global placement in seven bands, now 9.7 um
high, and the 20 groups of spare cells (420 cells, off the chains) are placed by region as in release 1.4.

Methods and settings
~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.4's methods: the SRAM gates on the taps, the scan-in hold pass, the BIST setup pass kept
to its own paths, repair after the tree and after global routing, and power recovery. Its settings differ only in the
outline, the control width, the abutted pairs, the bump offset, the utilization that the floorplan check holds, and
the placement density. The free rows are 56% full after global placement, over the 50% target of release 1.4, so the
target is 0.60.

Each floorplan is judged at global placement and global routing (density, overflow and the worst path of each class
at 833.3 ps) before it is routed in detail. The record is ``runs/release15.rst``.

Release 1.6, scan capture and test hand-off
-------------------------------------------

Release 1.6 completes the block's test hand-off on both layouts with the RTL of release 1.5. Until now sign-off timed
scan shift only, the chain order existed only as a flow result, and no pattern had been through the chains of a
final netlist. This release adds an at-speed capture mode to the four sign-off configurations, writes the chains and
the test protocol as views, runs patterns serially through each final netlist, and measures the stuck-at coverage
of each. The functional limits, the power goals, the frame and pins of each layout and the locked testbench stay.

Test protocol
~~~~~~~~~~~~~

The tester holds ``test_mode`` high for the whole test and both reset pins high (inactive) from the first load to
the last unload. The synchronizers still sample the pins, but ``test_mode`` selects the pins over the synchronized
resets, so the six synchronizer flops, which are off the chains, never reach another flop. A test starts with
``test_setup``, which sets ``test_mode`` and ``test_scan_en`` high and both resets high before the first load.

Each pattern has three phases.

.. list-table:: Test protocol, one pattern
   :header-rows: 1

   * - Phase
     - ``test_scan_en``
     - ``clk``
     - ``reg_clk``
     - Ports
   * - Load (overlaps the previous unload)
     - 1
     - one pulse each 10 ns cycle, rising at 5 ns
     - with ``clk``
     - scan inputs applied at the start of a cycle, scan outputs strobed before its rising edge
   * - Capture, dead cycle
     - 0
     - low for 10 ns
     - low
     - the pattern's primary inputs applied at its start, the primary outputs strobed at its end
   * - Capture, launch and capture
     - 0
     - two pulses one core period apart (888.8 ps or 833.3 ps)
     - low
     - inputs held
   * - Capture, register side
     - 0
     - low
     - one pulse at least 5 ns after the capture pulse of ``clk``
     - inputs held
   * - Unload (overlaps the next load)
     - 1, after a second dead cycle
     - as in load
     - as in load
     - as in load

- Load and unload take as many cycles as the longest chain (1,172 flops). A shorter chain takes padding bits
  first, and its scan output is read for its own length only.
- Capture is launch-off-capture on ``clk``. The launch pulse comes a full dead cycle after the last shift edge, so
  the scan enable has 10 ns to settle and is never timed at speed. The second pulse captures what the first
  launched, one core period later. ``reg_clk`` captures once, well apart from ``clk``, so the register handshake
  crossings carry static data in both directions: the ``reg_clk`` flops hold their loaded values through both
  ``clk`` pulses, and the ``clk`` flops hold theirs when ``reg_clk`` pulses.
- The clock gates take their test enable from ``test_scan_en``. It is low in capture, so each gate opens only where
  its functional enable, computed from the loaded state, is high, and a gated flop otherwise keeps its loaded value.
  The same holds for the BIST gate, and BIST runs or waits as its loaded state says.
- The SRAMs are neither initialized nor protected for scan: their wrapper gates open in shift, when the chains drive
  every SRAM input, and in capture they read or write as the loaded state says. Every SRAM read-data bit is
  therefore unknown in every pattern. A flop that captures a value that depends on read data is masked at unload,
  and logic that feeds only SRAM inputs is never observed. The SRAMs themselves are tested by BIST.
- Each chain has a fixed inversion from its scan input to each flop, since an SDFH flop stores the complement of
  what it shows at QN and hold repair may add inverters. The chain view gives the parity of every flop to both ends.

Capture timing
~~~~~~~~~~~~~~

Capture is a fourth mode, ``capture``, in all four sign-off configurations, from ``constraints/cbe_capture.sdc`` at
each grade. It times ``clk`` at the grade's core period (888.8 ps or 833.3 ps) and ``reg_clk`` at its 5 ns, with the
functional uncertainties (27 ps setup, 8 ps hold) and 5% OCV, at SS for setup and at SS and FF for hold. The locked
limits name no clock in this mode, so each configuration gives the two periods as clock entries for ``capture``.

- ``test_mode`` is held at 1 and ``test_scan_en`` at 0 by case analysis. The functional paths are timed as in
  ``func``, with the synchronizer bypass selected in place of the synchronizers.
- Both reset pins are held at 1 by case analysis, because the protocol holds them there. The scan testbench fails any
  pattern that changes either one in capture. The bypass from the pins is timed in ``shift`` as before.
- The crossings keep the functional bounds of one core period with no hold relation, which the protocol's spacing of
  at least 5 ns between the two clocks' pulses covers.
- Ports keep the functional budgets. The tester applies the inputs in the dead cycle and strobes the outputs before
  the launch pulse, so these budgets are tighter than the protocol needs.

Capture adds no path to ``func``: it differs only in the reset selection, which it holds constant. The layout
flow's constraints leave both test controls free and already cover it, so the flow needs no new repair step unless
sign-off shows a miss in ``capture``.

Fault model and coverage target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault model is single stuck-at 0 and 1 on every pin of every cell of each final netlist, the SRAM macros' pins
and the clock tree included, collapsed by the usual equivalences (a simple gate's controlling input value with its
output, and a net with one load, whose driver pin and load pin are one fault). Faults fall into these classes:

.. list-table:: Fault classes
   :header-rows: 1

   * - Class
     - Rule
     - Counted as
   * - Detected
     - a pattern shows the fault at a scan flop or a strobed output whose expected value is known
     - testable, detected
   * - Detected by the chain test
     - the fault stops or changes every shift through a chain (clock tree, scan inputs and outputs, scan-path buffers,
       ``test_scan_en`` stuck at 0)
     - testable, detected
   * - Tied
     - a stuck value equal to the value that a tie cell holds
     - untestable
   * - Blocked by the test controls
     - the fault needs ``test_mode`` low or a reset pin low in capture, or its only path runs through a side that the
       held controls block
     - untestable
   * - Behind the SRAMs
     - the fault is observable only at SRAM inputs, or controllable only through SRAM read data
     - untestable
   * - Synchronizers
     - a pin of a reset synchronizer flop or of the mux input that ``test_mode`` deselects
     - untestable
   * - Unused
     - no path from the fault to any observed flop or port (spare cells and unread outputs)
     - untestable
   * - Not detected
     - testable, and no pattern found
     - testable, missed

Each untestable class is found structurally by the fault simulator's rules, not assumed. The coverage figure is the
detected faults over the testable ones. The target is 98% of the testable collapsed faults at each layout. Every flop
of the data path and control is on a chain, the SRAM shadows and the held controls are counted apart, and what
remains is combinational logic between scan flops, for which 98% is the usual production bar. Plain coverage, over
every collapsed fault, is given beside it. The same patterns serve both grades, since stuck-at detection does not
depend on the period.

Fault simulation and pattern generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project writes its own fault simulator and pattern generator in ``scripts/``. The open test generators that the
registries offer were seen not to finish a design of 2,700 cells in four minutes on this machine, against 45,000
cells here, and none reads ASAP7's Liberty functions and scan structure as they stand. The simulator reads the final
netlist, the kit's Liberty functions and the chain view, simulates 64 patterns a machine word in three values
(0, 1, unknown), follows the protocol's capture sequence frame by frame (strobe, ``clk``, ``clk``, ``reg_clk``, with
the clock gates' enables), and propagates each fault only through its fanout, dropping it once detected. Patterns are
random first, and only those that detect new faults are kept. A deterministic top-off for the faults that random
patterns miss is the second attempt if the target is not met. The kept patterns are written in the pattern format
of the test views and run serially through the final netlists in the simulator.

Scan views
~~~~~~~~~~

``make views`` and ``make compact-views`` write beside the other views, for each layout:

- ``cbe.scan_chains`` (``cbe_compact.scan_chains``): each chain's scan input and output port, clock and length, and
  its flops in order from the scan input, each with its inversion parity to both ports. The format is documented in
  the integration notes. The layout tool writes no SCANDEF, since the chains are stitched by the project's own script.
- ``cbe_1125.stil`` and ``cbe_1200.stil`` (and ``cbe_compact_*``): the protocol above in STIL, with the chains as scan
  structures, the shift and capture timing of the grade, and the load, unload and capture procedures.

Both are read back against an independent trace of the final netlist.

Layout changes
~~~~~~~~~~~~~~

The layout flow's constraints take the reset pins' paths through the synchronizer bypass out of setup repair, since
the bypass carries a reset only in scan shift. Until this release that false path also covered the synchronizers'
first stages, so no repair step timed them. It now names the bypass's endpoints only, and the first stages keep the
functional bound of one core period. The timing-driven placer sees the new paths, so both layouts move from the
first global placement on. Both are release 1.6's layouts, signed off again at both grades with every goal of their
configurations, release 1.5's power goals for the derivative included. Every DRC window that holds standard-cell
rows is drawn on both.

Reference model and test vectors
--------------------------------

The reference model in ``model/`` reads a beat stream and gives what the block must return: each candidate's length and
cost, the decision and the winner's stream words. ``Estimator(lambdas).run(beats)`` applies the protocol checks of the
interface note, tracks the left counts, the above-row counts by column, the skip run and the predicted QP from its own
winners, and keeps ties to the lowest candidate ID. ``cavlc.block_stats()`` gives a block's ``TotalCoeff``, its four
``coeff_token`` lengths and ``rest_bits``, as a lane reports them.

The model's tables are typed twice, as code lengths and as the standard's codewords, and the tests hold every length
equal to its codeword. Each codeword table is prefix-free with the standard's exact Kraft sum. A writer emits the bit
string of each block and a separate decoder, following the standard's parsing process, reads it back. Random blocks of
every nC class and ``maxNumCoeff`` kind, blocks of 16-bit extremes and every block of the committed vectors must decode
to their levels, with a string exactly as long as the model's length. The 4x4 example of the standard's literature
(``TotalCoeff`` 5, three trailing ones) must give ``000010001110010111101101``. A second implementation of the
macroblock layer writes and decodes every candidate, with nC from the standard's block coordinates, and must reach the
committed decisions.

``python3 -m model.gen_vectors`` writes three committed sets to ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - Set
     - Macroblocks
     - Contents
   * - ``directed``
     - 176
     - Intra16x16 patterns, QP prediction and wrap, skip runs, level escapes, the longest candidate, widths 1, 2
       and 45, ties, every kind, unused slots, nC classes
   * - ``random``
     - 100
     - mixed traffic of 1 to 8 candidates
   * - ``errors``
     - 18
     - every protocol error of the interface note

Larger sets are written on demand into the build folder: ``--set edges`` (widths 1, 2, 45 and 480) and
``--set long --macroblocks N``. A decision whose candidates are all disqualified carries ``dec_bits`` 16'hFFFF, which
no real length reaches, and the testbench does not compare its bits.

Testbench
---------

The top-level testbench in ``tb/`` drives every port and checks every decision and winner word against its own
reference, which follows the interface note. It also checks the decision latency and the handshake rules in every
``clk`` cycle, and the register port in every ``reg_clk`` cycle. A run is chosen by ``+test=``. Sign-off runs the
twelve below on the RTL, and on the synthesized and final netlists from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``sustained``
     - 32 macroblocks of eight candidates back to back with no back-pressure, the first three of 209, 210 and 211
       beats. Prints ``FIGURE mb_cycles`` (at most 224) and ``FIGURE decision_cycles`` (at most 14).
   * - ``virus``
     - The power workload: 200 macroblocks of eight candidates, every coefficient nonzero, signs and magnitudes
       alternating, in under 50,000 cycles
   * - ``vectors``
     - The three committed vector sets, against their files and the bench's reference
   * - ``stalls``
     - 44 macroblocks of one to eight candidates with source gaps and random ``out_ready`` and ``dec_ready`` stalls,
       with ``dec_ready`` held low over three macroblocks and ``out_ready`` for 1,000 cycles
   * - ``edges``
     - 209, 210, 211 and 26 beats back to back, pictures 1, 2, 3 and 45 wide with source pauses swept across the
       above-row write, columns 0 to 5 and 474 to 479 of a 480-wide picture, and winner IDs reused at once
   * - ``limits``
     - The standard's worked blocks, Intra16x16 AC coding, level escapes, the longest and costliest candidates, ties,
       the ``mb_qp_delta`` wrap and skip runs
   * - ``errors``
     - The protocol errors of the interface note, each read from ``STATUS`` and cleared
   * - ``regs``
     - Reset values, the whole lambda table, unmapped and read-only addresses, ``IN_EN`` low inside a macroblock,
       ``IDLE`` with a decision held, write-one-to-clear
   * - ``bist +sram_fault=stuck,rise_coupling,fall_coupling +fault_sram=3,4,8 +word_fault=state,rise,fall
       +word_fault_seed=1``
     - A stuck cell in SRAM 3 (store bank 1, odd), the two idempotent couplings in SRAM 4 (store bank 2, even) and
       SRAM 8 (above-row, even), and six drawn couplings within a word, then the BIST test
   * - ``bist +sram_fault=coupling,npsf +fault_sram=4,7 +word_fault=state,rise,fall +word_fault_seed=2``
     - A coupling fault in SRAM 4 (store bank 2, even), a neighbourhood pattern sensitive fault in SRAM 7 (store
       bank 3, odd) and six drawn couplings within a word, then the BIST test
   * - ``bist +sram_fault=address +fault_sram=9 +word_fault=state,rise,fall +word_fault_seed=6``
     - An address fault in SRAM 9 (above-row, odd) and six drawn couplings within a word, then the BIST test
   * - ``resets``
     - Core resets at five points of the traffic, each followed by a beat in the first cycle after it, register
       writes around a core reset, a core reset during a read's acknowledge, and register port resets in mid-write

The SRAM model in ``sim/`` takes faults when ``+sram_fault`` lists them and ``+fault_sram`` lists their SRAMs in the
same order, each SRAM counted as the ``BIST_FAIL`` bits are. Each model finds its number in its instance path, which
keeps the RTL's names in the flat netlists. The six faults are of kinds that March C- is built to find:

- ``stuck``: one cell (word 0x5A, bit 37) always reads 1.
- ``coupling``: a write that raises bit 20 of word 0x93 inverts bit 45 of word 0x2C.
- ``address``: address bit 6 is stuck at 1, so each word with that bit clear shares its cell with the word 0x40 above.
- ``npsf``: a static neighbourhood pattern sensitive fault. Bit 26 of word 0xB7 reads inverted while its four
  neighbours (bit 26 of words 0xB6 and 0xB8, bits 25 and 27 of word 0xB7) all hold its complement. The stored bit
  is kept.
- ``rise_coupling``: a write that raises bit 0 of word 0xC5 sets bit 1 of word 0x3A.
- ``fall_coupling``: a write that lowers bit 0 of word 0xC5 clears bit 1 of word 0x3A.

Only the checkerboard background surrounds a cell with its complement, and in March C- only its last element (up r0)
reads a cell in that state. A BIST whose backgrounds never make that pattern misses the ``npsf`` fault and fails
its run.

``+word_fault`` names kinds of coupling between two bits of one word: ``state`` (the victim reads the aggressor's
value), ``rise`` (the aggressor's rise forces the victim to 1) and ``fall`` (its fall forces the victim to 0). Each is
planted twice, once between bits of equal parity and once between bits of unequal parity, in SRAMs that no fixed
fault of the run takes. The SRAM, the word and the pair come from ``+word_fault_seed`` through one draw that the model
and the bench share, and the model prints each fault it takes. Seeds 1, 2 and 6 put a drawn fault in every SRAM. The
solid and checkerboard backgrounds write bits of equal parity alike, so the three equal-parity faults of each run are
found only by the column stripes.

The two idempotent couplings hold the directions of elements 3 and 4. Every background has 0 in both of their cells,
and the forcing word lies above the forced one, so only element 3 (down r0,w1) reads the forced cell after a set and
only element 4 (down r1,w0) after a clear. A march that runs either element upward misses one of them.

Each of the three runs starts BIST once the resets have ended, with the block idle, and expects ``DONE`` without
``PASS`` and ``BIST_FAIL`` holding the bits of the faulty SRAMs alone. The bench then releases the faults and runs the
BIST test on healthy SRAMs:

- a start refused with a decision held, which keeps ``DONE`` and leaves ``PASS`` low;
- a full run with a beat offered all along, which must pass with ``in_ready`` low for exactly 17,923 cycles, while a
  second start is ignored and ``LAMBDA`` and ``CTRL`` are written;
- traffic over the above-row buffer after the run;
- a start in the cycle that a macroblock's first beats are accepted;
- a start refused inside a macroblock, and a core reset in mid-run.

A BIST that never reports a failure, or a start that leaves old fail bits set, fails all three runs.

The drawn pairs are a sample of the 4,032 ordered pairs of a word. The BIST unit bench checks every operation of the
sequence and two pairs that only one stripe separates (bits 20 and 22, bits 20 and 52). Inverting couplings within a
word, read-disturb and retention faults are not modelled, and neither are neighbourhood faults that need a mixed
pattern of neighbours or a transition in one of them (active NPSF), which March C- does not aim at.

Unit interfaces
---------------

These are the boundaries between the RTL files. Every signal is in the ``clk`` domain unless named otherwise, and
``rst_n`` inside a unit is the synchronized core reset. ``LANES`` is 4 (3 is allowed, at three quarters of the rate).

Input to lanes, store and resolver (``cbe_input`` outputs, registered):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - a beat leaves the input register this cycle
   * - ``beat_coeff``
     - 256
     - its levels
   * - ``beat_blk``
     - 5
     - block index
   * - ``beat_mnc``
     - 2
     - maxNumCoeff class: 0 for 16, 1 for 15, 2 for 4
   * - ``beat_lane``
     - LANES
     - one-hot lane select (the lane loads at the next edge)
   * - ``beat_pos``
     - 8
     - store position ``p`` (bank is ``p[1:0]``)
   * - ``beat_parity``
     - 1
     - macroblock parity (store half)
   * - ``beat_store``
     - 1
     - write the beat into the store (low for beats past 216)
   * - ``beat_cand``
     - 3
     - candidate ID
   * - ``beat_kind``
     - 2
     - candidate kind (3 is treated as coded)
   * - ``beat_cand_first``, ``beat_cand_last``
     - 1, 1
     - first and last beat of a candidate
   * - ``beat_mb_first``, ``beat_mb_last``
     - 1, 1
     - first and last beat of a macroblock
   * - ``beat_bad``
     - 1
     - the candidate is disqualified (valid at its last beat; may rise on any beat)
   * - ``beat_qp``
     - 6
     - candidate QP (held from its first beat)
   * - ``beat_hdr_bits``, ``beat_dist``
     - 12, 32
     - valid on the candidate's last beat
   * - ``beat_mb_x``, ``beat_left_avail``, ``beat_top_avail``, ``beat_slice_first``, ``beat_slice_qp``, ``beat_slice_inter``
     - 9, 1, 1, 1, 6, 1
     - held from the macroblock's first beat

``cbe_input`` also takes ``half_busy[1:0]`` (from ``cbe_store``), ``in_enable`` (``CTRL.IN_EN``) and ``bist_busy``, and
gives ``error_set[4:0]`` (one-cycle pulses in ``STATUS`` bit order) and ``mb_open`` (a macroblock is in progress).

Lane (``cbe_lane``): inputs ``load`` (its bit of ``beat_lane`` while ``beat_valid``), ``coeff[255:0]``, ``mnc[1:0]``,
``test_enable``. Outputs, registered, exactly six cycles after the load edge, and zero when not valid:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``result_valid``
     - 1
     - block result
   * - ``total_coeff``
     - 5
     - ``TotalCoeff``
   * - ``token_bits``
     - 20
     - ``coeff_token`` length for nC class ``c`` (0 to 3) at bits ``5c+4:5c``; chroma DC puts its ``nC = -1`` length
       in all four
   * - ``rest_bits``
     - 10
     - trailing-one signs, levels, ``total_zeros`` and ``run_before``

Resolver (``cbe_nc``): takes the beat tags at beat time and keeps them in a six-stage delay so that each lane result
meets its tag. It gives the accumulator ``block_valid``, ``block_cand``, ``block_group`` (0 luma DC, 1 to 4 luma
quadrants, 5 chroma DC, 6 chroma AC), ``block_bits[10:0]``, ``block_nonzero``, plus a second port of the same form for
deferred blocks, and ``cand_done`` with the candidate's tags when its last block has been resolved. From the accumulator
it takes ``win_valid``, ``win_cand`` and ``win_parity`` to latch the winner's counts. It owns the above-row SRAMs.

Accumulator (``cbe_decide``): the two block ports and ``cand_done`` from the resolver, ``lambda_qp[5:0]`` out and
``lambda_value[15:0]`` in (the register file's read port), the decision outputs ``dec_*``, ``win_*`` to the resolver and
the store, ``decision_taken`` with ``decision_parity`` when ``dec_ready`` takes one, and ``busy``.

Store (``cbe_store``): the beat bus, ``win_*``, ``decision_taken``, the ``out_*`` ports, ``half_busy[1:0]``, ``busy``.

SRAM wrapper (``cbe_sram_256x64``): ``clk``, ``rst_n``, ``test_enable``, functional ``ce``, ``we``, ``addr[7:0]``,
``wdata[63:0]``, ``rdata[63:0]`` (one cycle after the access), BIST ``bist_select``, ``bist_ce``, ``bist_we``,
``bist_addr[7:0]``, ``bist_wdata[63:0]``, ``bist_check`` (compare ``rdata`` with ``bist_expect[63:0]`` in this cycle),
``bist_clear`` and the sticky ``bist_fail``. The macro instance inside is ``u_ram``.

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% early and late derates on cells and nets, 10% on
the SRAMs (which have only a typical view), 27 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.8
   * - Setup uncertainty
     - 27
   * - Flop clock-to-Q and setup at SS (DFFHQN, SDFH)
     - about 110
   * - Derate on a full-period path (5%)
     - about 40
   * - Left for logic and wire in a stage
     - about 700

South inputs arrive 356 ps after the mean clock arrival, which leaves about 420 ps to the input register once
uncertainty, setup and derate are taken off. The input register is also the beat bus that the lanes load from, so the
candidate tracking sits in front of it: ``in_valid``, ``in_blk``, ``in_kind``, ``in_cand``, ``in_mb_last`` and
``in_slice_inter`` pass about eight gate levels before their flops, and the levels, header length and distortion pass
only the load multiplexer. Registering the fields first would add an edge and put the decision at 14, the
specification's limit. Every output leaves a flop (the handshake outputs through one AND with the synchronized
reset), so the 400 ps output budget leaves about 380 ps after clock-to-Q. The ready inputs (``out_ready``, ``dec_ready``) have
356 ps and feed only the skid-buffer controls. ``in_ready`` is a flop ANDed with the synchronized reset. The register
port has 2.5 ns each way on a 5 ns clock. SRAM reads give about 240 ps clock-to-Q after the 10% derate, so their
outputs go straight into a register.

Power and IR drop
-----------------

At TT and 1.125 GHz the power virus is estimated at about 45 mW: 19 mW in the flops and the clock tree, 9 to 15 mW in
logic, 13.5 mW in the SRAMs (four written every cycle and four read one cycle in eight, at 3 mW each for an SRAM
clocked every cycle) and about 1 mW of leakage. The fakeram Liberty charges 1.345 pJ a clock edge, which is 3.0 mW at
1.125 GHz, the specification's figure, so no power is added to the macros.

A static drop scales with the load current. The specification's 3% at 1.25 times the virus power is therefore 2.4% at
the virus power, which is the limit that sign-off applies to each rail with the ``virus`` run as the workload. We size
the grid for 2.1% in the flow's own analysis, which uses sign-off's M8 and M9 resistance.

VDD and VSS bumps lie on a 50 um grid in two rows, 25 um above and below the die's centre line, alternating along each
row and between the rows. Each bump lands on a 16 um square pad, and the feed points for the analysis are the points
of the M9 straps under each pad. The worst drop is expected between the bump rows, over the lane logic.

On the released layout (run r17, record ``closure``) the virus run draws 42.33 mW at TT, and sign-off reads a drop of
6.99 mV (1.00%) on VDD, over lane 2's input band, and 5.12 mV (0.73%) on VSS, at the clock root. Scaled to 1.25
times the virus power the block takes 1.25% of the 3% on VDD and 0.92% on VSS. The rest, 1.75% on VDD (12.3 mV at
0.7 V) and 2.08% on VSS, is left to the package and the grid above the bumps, because their drops add to the
block's.
