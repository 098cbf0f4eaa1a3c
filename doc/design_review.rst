Design review
=============

The plan was reviewed against the requirements before any design work, and again later on a second reading of the
same two documents. Each finding came with a failing case worked by hand. The tables keep the case, its severity,
what was changed and the test or run that shows the fix. Run names are the testbench's ``+test=`` runs, the unit
benches (``make unit``), the three-lane build of the testbench (``make lanes3``), the flow's stages and the sign-off
checks. The testbench runs and the sign-off checks pass on the signed-off layout, and the unit benches and the
three-lane runs pass in ``make test``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An Intra16x16 candidate with one +1 in luma block 5 codes all 16 AC blocks (19 bits), not one quadrant (7)
     - high
     - The luma DC is counted alone, and the AC blocks of an Intra16x16 candidate are coded all or none
     - ``vectors`` (directed set), model tests
   * - R2
     - ``mb_qp_delta`` and ``mb_skip_run`` depend on the previous winner, which the source cannot know
     - medium
     - ``in_hdr_bits`` leaves both out; the estimator tracks the predicted QP and the skip run from its winners
     - ``vectors`` (directed set), model tests
   * - R3
     - Gated flops never see a synchronous reset, so stale BIST fail bits survive reset
     - high
     - A clock-gate enable is ORed with the domain's reset wherever a register behind the gate has a reset
     - gate-level runs from random and all-ones starts; the four-state run after reset
   * - R4
     - Restarting the lane rotation at a macroblock overwrites a lane still scanning (209-beat macroblock)
     - high
     - Free-running lane and bank rotations; store position ``s + k``
     - ``sustained``, ``stalls``, the input unit bench (209, 210, 211 and 26 beats back to back)
   * - R5
     - With three lanes, eight candidates overflow a lane's two SRAMs
     - medium
     - The input stage writes the four store banks directly, whatever the lane count
     - the input unit bench at ``LANES`` = 3 (three quarters of the rate, lanes never reloaded within four cycles),
       and ``make lanes3``, which runs the top-level bench at three lanes (280 cycles a macroblock, bound 298)
   * - R6
     - Registered handshake outputs stay high for a cycle after reset asserts
     - medium
     - Each is ANDed after its register with its domain's synchronized reset
     - ``resets``
   * - R7
     - With ``dec_ready`` low and ``out_ready`` high the third decision has nowhere to go
     - high
     - A store half is freed only when its stream has ended and its decision has been accepted
     - ``stalls`` (``dec_ready`` low for three macroblocks)
   * - R8
     - In a picture one macroblock wide the above-row read precedes the write it needs
     - high
     - The above-row read of a macroblock always follows the previous winner's write
     - ``edges`` (widths 1, 2, 45 and 480)
   * - R9
     - VSS bumps 25 um from VDD bumps are not a 50 um bump pitch, and the IR estimate rested on them
     - high
     - True 50 um bump map, power estimate, M7 to M9 straps sized for 2.1% or less
     - flow IR map before and after the hot-spot fixes; sign-off ``ir``
   * - R10
     - A 60 um control region would be about 68% full at placement
     - medium
     - Control region widened to about 80 um, lane slices about 58 um
     - placed utilization per region (floorplan check)
   * - R11
     - Sizing the core before the scan swap and taps gives 55.6% utilization
     - medium
     - The core is sized from synthesized area, scan swap, taps and SRAMs over 0.53
     - floorplan check after global placement with scan flops
   * - R12
     - ``reg_rdata`` held in ``clk`` flops but budgeted against ``reg_clk``
     - medium
     - Read data are loaded into ``reg_clk`` flops on the synchronized acknowledge
     - sign-off ``crossings`` and ``slack`` on the register port

Lesser findings:

- The lane needs ``maxNumCoeff`` from the block's kind. It comes from the block index and the candidate's kind.
- BIST between rows overwrites the above-row counts. BIST starts only while the block is idle, and the interface note
  states that the next macroblock must start a picture.
- With fewer than five candidates the stream sets the rate. This is stated in the interface note, not changed.
- A core reset while a read's acknowledge is in flight. See S4 below.
- SRAM pin edges face sideways, so each pair has a channel of at least 18 um and hard blockages elsewhere.
- The flow's IR maps use sign-off's M8 and M9 resistance.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The header length of a candidate depends on the previous winner (motion vector prediction, intra modes), but
       was sampled on the candidate's first beat, one cycle after the previous macroblock's last beat
     - high
     - ``in_hdr_bits`` and ``in_dist`` are sampled on the candidate's last beat, at least 26 cycles later
     - ``sustained``, ``vectors`` (the bench changes both fields until the last beat)
   * - S2
     - The power virus repeated one value in every lane, so lane and bank logic barely switched
     - high
     - The virus also alternates between four-coefficient groups and changes magnitudes between beats ``n`` and
       ``n+4``
     - ``virus`` (toggle activity at sign-off ``power``)
   * - S3
     - An asynchronous reset assertion pulls ``in_ready`` low inside a neighbour's setup window
     - high
     - Resets are synchronized for assertion as well as release, and the handshake outputs are gated by the
       synchronized reset, a flop output
     - ``resets``; sign-off ``slack`` on the output ports
   * - S4
     - A core reset during a read clears the held read data while its acknowledge is in flight
     - medium
     - The core side of the handshake is reset only by ``reg_rst_n``; the core reset holds off new accesses
     - ``resets`` (core reset during a read's acknowledge)

Release 1.5, compact derivative
-------------------------------

The plan's section on the compact derivative was reviewed against the requirements and the rest of the plan before
its first layout was judged. No finding was of high severity. Runs r53 and r54 are the first layout of the derivative
and its sign-off at both grades (record ``release15``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The derivative inherits the specification's 53% utilization, which its outline cannot meet: 13,158.7 um2 at
       53% needs a core of 24,828 um2, more than the 20,995 um2 die
     - medium
     - The plan states that the locked limits carry no utilization bar and that the area limit sets the
       derivative's figure, 67.8% after global placement
     - floorplan check (utilization) on r53
   * - C2
     - The floorplan check held the placed design to 67.0% +-1, and the plan's own figure was 67.83%, 0.17 points
       from the edge of the window
     - medium
     - The window is centred on the plan's figure, 67.8% +-1
     - floorplan check on r53: 67.73%
   * - C3
     - The bump phase is the top's. A grid centred on the die lands five columns, and a phase off by more than about
       3 um in y loses a row
     - medium
     - The plan and the integration notes give the phase the block needs (columns at x = 19.72 + 50k um, rows at
       y = 11.18 and 61.18 um). Other phases were not analysed
     - sign-off ``ir`` on r54 with that phase; integration notes, section Release 1.5
   * - C4
     - With six columns each rail has die corners over 60 um from its nearest bump, which the drop estimate did not
       consider
     - low
     - The drop is taken from the flow's map and sign-off, not the estimate
     - sign-off ``ir`` on r54
   * - C5
     - The floor was put at 246 rows, where the control region is 80% full after global placement, against the
       plan's own bound of 75%
     - low
     - The floor is 249 rows (78.0% of release 1.0's area)
     - plan, section The floor
   * - C6
     - ``clk`` and ``rst_n`` at mid-length lie over lane 1's west SRAM, so both cross 42 um of it before any cell
     - low
     - Kept, since the frame fixes the pins at mid-length. The plan says so, and sign-off judges the wire
     - sign-off ``clocks``, ``slack`` and ``electrical`` on r54
   * - C7
     - The west pins fill their span at exactly 0.576 um, so no scan pin can move towards its band
     - low
     - None. The scan pins keep their slots in release 1.0's order, which the pin frame check holds
     - pin frame check on r53
   * - C8
     - The plan gave 257.2 um for the SRAM row with five channels (257.4 at 18.04 um) and 17.3 um for the width that
       abutting frees (21.4)
     - low
     - Both figures corrected
     - plan, section Arrangement
   * - C9
     - 16.72 um is no whole number of sites, so abutted SRAMs cannot both sit on the site grid, and a snapped
       placement would overlap or leave the core
     - low
     - The SRAMs are placed at exact coordinates, and the floorplan check holds each inside the core and clear of the
       others (seen to fail on a copy with one SRAM moved 1.36 um west)
     - floorplan check ``sram_places`` on r53

Release 1.6, scan capture and test hand-off
-------------------------------------------

The plan's section on scan capture and the test hand-off was reviewed against the requirements and the rest of the
plan only. Three findings are of high severity, and all three concern what the coverage figure counts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The flops take their reset synchronously, so in ``test_mode`` a reset pin is one more data input. Holding both
       pins high in capture and counting every fault that needs a reset low as blocked hides the reset side: the reset
       term of each clock gate's enable, the reset tree, and the reset of a BIST fail bit (the case of R3).
     - high
     - Not changed in this release. The protocol holds both resets high, and the scan testbench fails a pattern that
       pulls either one low in capture. Driving them from the patterns needs the bypass timed in capture against the
       dead cycle. The faults that need a reset low are counted in the blocked class, and the README lists them as
       not covered by scan
     - scan test's reset assertion (``make scan-capture-fails``); blocked class of ``make stuck-at`` (r67)
   * - D2
     - Faults behind the SRAMs are counted untestable: the wrappers' comparators, the BIST input selects and the
       SRAM pins, of the order of 5% of the collapsed faults. A compare gate stuck at "equal" lets a faulty SRAM pass
       BIST, and no pattern sees it.
     - high
     - Not changed. The class is reported with its count, and the coverage over every collapsed fault is given
       beside the testable figure. A fault simulation of the BIST run over the wrapper cones, and a test-mode path
       that makes read data known, are left open
     - ``make stuck-at`` class counts (r67); README open list
   * - D3
     - The coverage rests on the project's own fault simulator, and nothing checked its verdicts. The serial runs check
       the fault-free responses only.
     - high
     - The scan test compares the first 64 kept patterns' expected bits with the simulator's serial and parallel runs
       of each final netlist, and ``make stuck-at-sample`` runs a seeded sample of faulty netlists in the simulator
       against the fault simulator's verdicts. The sample is 20 faults, far below the 500 that the review asks for
       (record ``release16``)
     - ``make scan-capture``, ``make stuck-at-sample`` (r69)
   * - D4
     - The customary test coverage keeps faults that are untestable only under the chosen constraints in its
       denominator, which the plan's figure drops.
     - medium
     - The target stays on the plan's testable faults, and faults that the test generator proves untestable but no
       structural rule classes stay in its denominator. The record gives that figure, the figure without them, and the
       coverage over every collapsed fault
     - ``make stuck-at-target`` (r67, r69)
   * - D5
     - The capture is at speed, but the fault model is stuck-at only, so no figure measures what the at-speed pulses
       test, and observing the state after the second pulse costs stuck-at coverage.
     - medium
     - The job asks for launch-off-capture at speed, so one set of patterns serves. The stuck-at simulation follows both
       pulses. Transition faults were not graded, which the README lists
     - README open list
   * - D6
     - A pair of ``clk`` pulses one core period apart must come from the top's clock controller. If ``reg_clk`` runs
       during capture, an edge can fall between the two ``clk`` pulses and the crossings no longer carry static data.
       Pulse widths and the clock gates' need for ``clk`` low between pulses are not given.
     - medium
     - The integration notes give what the top's test controller must deliver: two ``clk`` pulses after a dead cycle,
       ``reg_clk`` low while ``clk`` pulses and the reverse, the pulse widths and both controls and resets. The STIL
       gives every waveform
     - integration notes, section Release 1.6; scan views read-back (r67)
   * - D7
     - The test views hold only scan procedures, so a tester given them tests no SRAM cell and never exercises the
       reset synchronizers.
     - medium
     - The integration notes' BIST procedure (section Test) stands. A BIST procedure in STIL is left open
     - README open list
   * - D8
     - A bound of one core period on the synchronizers' first stages is no setup requirement, yet it moves both
       signed-off layouts, and no power figure is named for the re-placed full-size layout.
     - medium
     - The job asks for the narrowed false path, and the flow's own timing shows the first stages timed. Both moved
       layouts are signed off with every goal of their configurations, and the record puts their figures beside
       release 1.4's and release 1.5's
     - ``make reset-timing`` (r64, r67); sign-off of all four configurations (r67)
   * - D9
     - Not every fault classed as detected by the chain test is caught by every shift: the SRAM wrappers' gates clock
       no chain flop, and a gate's test enable stuck at 0 stops its flops only when the functional enable is low.
     - low
     - The fault simulator takes a fault as detected by the chain test only where its simulation of a shift shows it
       at a scan output
     - ``make stuck-at`` (r67)
   * - D10
     - A fault that turns a known value into an unknown one at a flop is not a detection.
     - low
     - Such faults are counted as possibly detected, apart, and not in any coverage figure
     - ``make stuck-at`` summary (r67)
   * - D11
     - The tool choice rests on one trial, and random patterns select a register of the 16-bit address decode with
       probability 2^-16.
     - low
     - Every run tops up the random patterns with tests that a SAT solver generates for the faults that they miss
     - ``make stuck-at`` (r67, r69)
   * - D12
     - ``test_scan_en`` is held constant in every mode, so no mode times its tree, though both dead cycles assume that
       it settles. The testbench does not check ``test_mode`` or ``test_scan_en``.
     - low
     - Not changed. The scan enable changes only at the start of a dead cycle of 10 ns, and the README lists its tree
       as untimed
     - README open list
   * - D13
     - Random loaded states switch far more registers at the launch pulse than the virus run, so the drop at the
       at-speed pulses was never analysed.
     - low
     - Not changed, and listed open
     - README open list
   * - D14
     - A metal-only fix that uses a spare flop adds a flop off the chains, unknown in capture, and makes the test views
       and patterns stale.
     - low
     - The integration notes say that such a fix needs new test views, patterns and coverage
     - integration notes, section Release 1.6
