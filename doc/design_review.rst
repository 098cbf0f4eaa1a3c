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
     - Every clock-gate enable is ORed with the domain's reset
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
