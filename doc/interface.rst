Hymettus-CBE interface
======================

The estimator sits between the transform and quantization array (south), the entropy coder and reconstruction (north)
and the host (west). It receives the quantized residual of up to eight candidate predictions of each macroblock,
returns the exact CAVLC length and Lagrangian cost of the best one, and streams that candidate's coefficients north.
This note gives what is seen at the ports and in the registers. The design behind it is in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (888.8 ps) or, in the 1.2 GHz speed grade, 1.2 GHz (833.3 ps). Every port except the
       register port is timed to it, with the same budgets in ps at either grade.
   * - ``rst_n``
     - in
     - Core reset, active low. Sampled by ``clk`` through two flops.
   * - ``reg_clk``
     - in
     - Register port clock, up to 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low. Sampled by ``reg_clk`` through two flops.

Both resets are synchronous in assertion and release. ``rst_n`` must stay low for at least three ``clk`` cycles and
``reg_rst_n`` for at least three ``reg_clk`` cycles, and ``clk`` must run while ``reg_rst_n`` is low. The core is in
reset from the second ``clk`` edge after ``rst_n`` falls until the second edge after it rises. The same rule, on
``reg_clk``, defines the register port's reset. While a domain is in reset every handshake output it drives is low.

Coefficient input (south)
-------------------------

One beat carries one 4x4 block. A beat is transferred at a ``clk`` edge where ``in_valid`` and ``in_ready`` are both
high. ``in_valid`` may be low between any two beats, and the fields must be stable while ``in_valid`` is high and
``in_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Sampled
     - Description
   * - ``in_valid``
     - 1
     - every beat
     - Beat offered
   * - ``in_ready``
     - 1
     - (output)
     - Beat accepted at the next edge if ``in_valid`` is high
   * - ``in_coeff``
     - 256
     - every beat
     - Sixteen signed 16-bit levels. Slot ``j`` (bits ``16j+15:16j``) holds scan position ``15-j``
   * - ``in_blk``
     - 5
     - every beat
     - Block index, see below
   * - ``in_mb_last``
     - 1
     - every beat
     - Last beat of the macroblock
   * - ``in_cand``
     - 3
     - first beat of a candidate
     - Candidate ID
   * - ``in_kind``
     - 2
     - first beat of a candidate
     - 0 coded (inter or Intra4x4), 1 Intra16x16, 2 skip, 3 reserved
   * - ``in_qp``
     - 6
     - first beat of a candidate
     - QP of the candidate, 0 to 51
   * - ``in_hdr_bits``
     - 12
     - last beat of a candidate
     - Header length outside the residual, without ``mb_skip_run`` and ``mb_qp_delta``
   * - ``in_dist``
     - 32
     - last beat of a candidate
     - Distortion, unsigned
   * - ``in_mb_x``
     - 9
     - first beat of a macroblock
     - Macroblock column, 0 to 479
   * - ``in_left_avail``
     - 1
     - first beat of a macroblock
     - The left macroblock is available for nC (same slice, not at the picture edge)
   * - ``in_top_avail``
     - 1
     - first beat of a macroblock
     - The macroblock above is available for nC
   * - ``in_slice_first``
     - 1
     - first beat of a macroblock
     - First macroblock of a slice
   * - ``in_slice_qp``
     - 6
     - first beat of a macroblock
     - Slice QP, read when ``in_slice_first`` is high
   * - ``in_slice_inter``
     - 1
     - first beat of a macroblock
     - P or B slice, so coded macroblocks carry ``mb_skip_run``

The header length and the distortion are sampled on the candidate's last beat because the source can only know the
motion vector prediction and the intra mode lengths once the previous decision is in.

Block order
~~~~~~~~~~~

A candidate is sent as its blocks in syntax order, one a beat:

.. list-table::
   :header-rows: 1

   * - ``in_blk``
     - Block
     - Coefficients
   * - 0
     - Intra16x16 luma DC (Intra16x16 only)
     - 16
   * - 1 to 16
     - luma 4x4 block 0 to 15, in z-order (Intra16x16: AC blocks)
     - 16, or 15 for Intra16x16 AC
   * - 17, 18
     - Cb DC, Cr DC
     - 4
   * - 19 to 22
     - Cb AC blocks 0 to 3
     - 15
   * - 23 to 26
     - Cr AC blocks 0 to 3
     - 15

An Intra16x16 candidate has 27 beats (``in_blk`` 0 to 26) and every other kind has 26 (1 to 26). A skip candidate sends
26 beats of zeros. A block of 15 coefficients leaves slot 15 (scan position 0) unused, and chroma DC holds its
coefficients ``c[3]`` to ``c[0]`` in slots 0 to 3. Unused slots are not counted and should be zero. They are stored and
streamed as received. A macroblock is up to eight candidates with distinct IDs, in any ID order, back to back. Its last
beat is the last candidate's ``in_blk`` 26 beat, marked by ``in_mb_last``. Macroblocks come in raster order.

Throughput and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With four lanes ``in_ready`` stays high through a macroblock, so a beat can be accepted on every cycle. A build with
``LANES`` = 3 also drops it for single cycles, one cycle in four, so that no lane is loaded again within four cycles.
Such a drop can fall on any beat, a macroblock's first included. Otherwise it falls only:

- at the first beat of a macroblock, while the store half of its parity (macroblock ``n`` uses the half that held
  macroblock ``n-2``) is still waiting for that macroblock's winner stream to finish and its decision to be accepted.
  When nothing else holds the input, ``in_ready`` rises by the second ``clk`` edge after the later of the edges that
  accept the stream's last word and the decision;
- while ``CTRL.IN_EN`` is 0;
- while memory BIST runs;
- while the core is in reset.

With ``out_ready`` and ``dec_ready`` held high and five or more candidates a macroblock, the input never waits. Eight
Intra16x16 candidates take 216 cycles a macroblock. With fewer than five candidates the winner stream sets the rate.

Protocol errors
~~~~~~~~~~~~~~~

A candidate starts at the first beat of a macroblock and after each beat with ``in_blk`` 26. Its first beat must have
``in_blk`` 0 (Intra16x16) or 1 (other kinds), and each further beat the next index. A macroblock ends at the first
beat with ``in_mb_last`` high. The input stage checks the order and sets a sticky bit in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Case
     - Outcome
   * - ``ERR_ORDER``
     - a block index other than the expected one (a missing, repeated or extra block)
     - the candidate is disqualified; it still ends at ``in_blk`` 26
   * - ``ERR_CAND``
     - a candidate ID already seen in the macroblock
     - the later candidate is disqualified, and the decision and the stream of that ID are the first candidate's
   * - ``ERR_LAST``
     - ``in_mb_last`` on a beat whose ``in_blk`` is not 26
     - the macroblock ends there, and its last candidate is disqualified
   * - ``ERR_KIND``
     - ``in_kind`` 3, skip in an I slice, or ``in_qp`` above 51
     - the candidate is disqualified and counted as coded
   * - ``ERR_SIZE``
     - a macroblock of more than 216 beats
     - later beats are accepted, checked as usual and not stored, and every candidate that has such a beat is
       disqualified

A disqualified candidate takes part in the compare with the cost 2^34-1, so it wins only if every candidate of the
macroblock is disqualified. Its ``dec_bits`` and winner stream words are then unspecified, but the decision and
4 x (beats stored) stream words are still sent. After such a macroblock the left counts, the skip run and the predicted
QP are unspecified until the next slice starts, and the above-row counts of its column until the next picture.

Values outside the ranges in the table above (``in_slice_qp`` above 51, ``in_mb_x`` above 511) give unspecified
lengths. Columns 480 to 511 are addressed like the others.

Disabling skip
~~~~~~~~~~~~~~

While ``CTRL.SKIP_DIS`` is set, every skip candidate (``in_kind`` 2 in a P or B slice) is disqualified: it takes part
in the compare with the cost 2^34-1, as an erroneous candidate does, but no ``STATUS`` bit is set. Its length is formed
as usual, so nothing else changes. A macroblock whose candidates are all skip therefore ends with a tie at 2^34-1,
which goes to the lowest candidate ID. That candidate's decision carries ``dec_cost`` 2^34-1 and ``dec_bits`` equal to
its ``in_hdr_bits``, and its 104 words of zeros are streamed. It counts as a skip winner, so the skip run grows by one
and its coefficient counts are zero, and the lengths of the macroblocks that follow stay exact. A macroblock whose
candidates are all disqualified, some by ``SKIP_DIS`` and some by errors, is handled as a macroblock whose candidates
all have errors (see Protocol errors). A skip candidate in an I slice is an ``ERR_KIND`` error whatever ``SKIP_DIS``
holds.

Winner stream (north)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_valid``
     - 1
     - Word offered
   * - ``out_ready``
     - 1
     - Word accepted at the next edge if ``out_valid`` is high
   * - ``out_data``
     - 64
     - Four levels, slots ``4g`` to ``4g+3`` of a beat for word ``g``. Slot ``4g+k`` is in bits ``16k+15:16k``
   * - ``out_blk``
     - 5
     - Block index of the word's beat
   * - ``out_last``
     - 1
     - Last word of the winner

After each decision the winner's beats are sent in the order they arrived, four words a beat (``g`` = 0 to 3), which
is 108 words for an Intra16x16 winner and 104 for the others. A skip winner is streamed too (104 words of zeros). The
streams follow the decisions' order. Once ``out_valid`` is high it stays high, with its fields unchanged, until the word
is accepted, and it does not fall between the words of a stream while ``out_ready`` is high. A stream starts once its
decision is made, which can be before ``dec_valid`` offers that decision if an earlier one is still held.

Decision (north)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``dec_valid``
     - 1
     - Decision offered
   * - ``dec_ready``
     - 1
     - Decision accepted at the next edge if ``dec_valid`` is high
   * - ``dec_cand``
     - 3
     - Winning candidate ID
   * - ``dec_bits``
     - 16
     - Its coded length in bits
   * - ``dec_cost``
     - 34
     - ``LAMBDA[in_qp] x dec_bits + in_dist``, exact, from the winner's ``in_qp`` and ``in_dist``, even where it
       codes no ``mb_qp_delta``

One decision is sent for each macroblock, in order. Once ``dec_valid`` is high it stays high, with its fields
unchanged, until the decision is accepted. ``dec_valid`` rises no later than 14 ``clk`` edges after the edge
that accepts the macroblock's last beat, provided no earlier decision is still waiting for ``dec_ready`` (the design
takes 13). At most two decisions are held, and a held decision is offered at the edge that accepts the one before
it. Ties in cost go to the lowest candidate ID.

Coded length
~~~~~~~~~~~~

The length of a candidate is ``in_hdr_bits`` plus the lengths that the estimator adds itself:

- ``mb_skip_run``: in a P or B slice, a coded or Intra16x16 candidate adds ``ue(run)``, where ``run`` is the number of
  skip winners since the last coded winner of the slice (0 at the slice's first macroblock).
- ``mb_qp_delta``: an Intra16x16 candidate, and a coded candidate whose coded block pattern is not zero, add
  ``se(delta)``. ``delta`` is ``in_qp`` minus the predicted QP, wrapped into -26 to 25. The predicted QP is
  ``in_slice_qp`` at a slice's first macroblock, and becomes the winner's ``in_qp`` after each winner that codes
  ``mb_qp_delta``.
- residual: every block that the coded block pattern codes, as ``residual_block_cavlc()`` codes it: ``coeff_token``,
  trailing-one signs, levels, ``total_zeros`` and ``run_before``.

The coded block pattern is derived from the blocks. For a coded candidate, a luma 8x8 quadrant is coded when one of its
four blocks has a nonzero level. For Intra16x16 the luma DC block is always coded, and all 16 AC blocks are coded when
any of them has a nonzero level. The chroma pattern is 2 if a chroma AC block has a nonzero level, else 1 if a chroma
DC block has one, else 0. Both chroma DC blocks are coded for a pattern of 1 or 2, and all eight AC blocks for 2. A skip
candidate is ``in_hdr_bits`` alone.

``nC`` follows the standard's rules from the total coefficient counts of the neighbouring blocks. Within the
macroblock they come from the candidate's own blocks. The left macroblock's counts are those of the previous
decision's winner, and those of the macroblock above come from the winner of that column in the previous row. A
neighbour macroblock that is not available (``in_left_avail`` or ``in_top_avail`` low) gives no count. A skip winner's
counts are zero. Chroma DC uses ``nC = -1``. Levels are coded with suffix-length adaptation, and levels past the
escape use ``level_prefix`` 15 and above, so every 16-bit level has a length.

After reset, and after a BIST run, the left counts are zero and the above-row counts are unknown, so the next
macroblock must start a new picture (``in_slice_first`` high, and ``in_top_avail`` low on its first row). The skip run
and the predicted QP are taken from that slice start.

Register port (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - Request, held until ``reg_ack`` rises
   * - ``reg_we``
     - 1
     - Write when high
   * - ``reg_addr``
     - 16
     - Register address (one address a 32-bit register)
   * - ``reg_wdata``
     - 32
     - Write data
   * - ``reg_ack``
     - 1
     - Acknowledge
   * - ``reg_rdata``
     - 32
     - Read data, valid while ``reg_ack`` is high

Every port is timed to ``reg_clk``. An access is a four-phase handshake: the host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, the block performs the access and raises ``reg_ack``, the host lowers
``reg_req``, and the block lowers ``reg_ack``. The host must keep its fields stable until ``reg_ack`` rises, and may
start the next access once ``reg_ack`` is low. At the rated clocks and outside resets, ``reg_ack`` rises at the third
``reg_clk`` edge after the one that first samples ``reg_req`` high, and falls at the third edge after the one that
first samples it low. A read returns its register's value at one ``clk`` edge between the rise of ``reg_req`` and
that of ``reg_ack``, the ``IDLE`` bit included.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43424503
     - Block and revision (0x43424501 in release 1.0, 0x43424502 in release 1.1)
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``IN_EN``, input enable; [1] ``SKIP_DIS``, skip candidates disqualified (from release 1.1)
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0x00000100
     - [0] ``ERR_ORDER``, [1] ``ERR_CAND``, [2] ``ERR_LAST``, [3] ``ERR_KIND``, [4] ``ERR_SIZE`` (write 1 to clear);
       [8] ``IDLE`` (read only)
   * - 0x0003
     - ``BIST``
     - RW
     - 0x00000000
     - write [0] ``START``; read [0] ``BUSY``, [1] ``DONE``, [2] ``PASS``, [3] ``REFUSED``
   * - 0x0004
     - ``BIST_FAIL``
     - RO
     - 0x00000000
     - [9:0] one fail bit for each SRAM: store bank 0 even, bank 0 odd, ... bank 3 odd, above-row even, above-row odd
   * - 0x0040 to 0x0073
     - ``LAMBDA[qp]``
     - RW
     - 0x00000000
     - [15:0] lambda for QP 0 to 51

Other addresses read as zero and ignore writes, and are acknowledged like the others. Bits that are not listed read as
zero. ``IDLE`` is set when no macroblock is in progress, every decision has been accepted and every stream has ended.
It does not reflect BIST. Outside a register port reset, ``reg_rdata`` changes only at the edge where ``reg_ack`` rises
and holds its value otherwise. Its value after a write is unspecified.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST.START`` while ``IDLE`` is set starts a March C- test of all ten SRAMs at once and clears
``BIST_FAIL``, ``DONE``, ``PASS`` and ``REFUSED``. The march runs once over each of seven data backgrounds, in this
order (bit 63 first):

.. list-table::
   :header-rows: 1

   * - Background
     - Word ``D`` written as 0
     - Pairs of bits ``i``, ``j`` written with opposite values
   * - 0, solid
     - 0x0000000000000000 at every address
     - none
   * - 1, checkerboard
     - 0x5555555555555555 at even and 0xAAAAAAAAAAAAAAAA at odd addresses
     - ``i`` and ``j`` of unequal parity (bit 0 of ``i`` and ``j`` differs)
   * - 2
     - 0xCCCCCCCCCCCCCCCC
     - bit 1 of ``i`` and ``j`` differs
   * - 3
     - 0xF0F0F0F0F0F0F0F0
     - bit 2 differs
   * - 4
     - 0xFF00FF00FF00FF00
     - bit 3 differs
   * - 5
     - 0xFFFF0000FFFF0000
     - bit 4 differs
   * - 6
     - 0xFFFFFFFF00000000
     - bit 5 differs

In background ``k`` from 2 to 6, bit ``i`` of ``D`` is bit ``k - 1`` of ``i``. Two different bits of a word differ in at
least one of the six bits of their index, so every pair is written with opposite values in some background, and since
each march writes ``D`` and its complement, in both orders. Six backgrounds besides the solid one are the fewest that
do so, since the values that a bit takes across them must tell all 64 bits apart. With each background the march is,
with 0 standing for ``D`` and 1 for its complement, and addresses 0 to 255 up or 255 to 0 down:

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

That is ten operations on each of 256 words, one a cycle, so a run takes 7 x 2,560 + 3 = 17,923 ``clk`` cycles
(15.93 us at 1.125 GHz, 14.94 us at 1.2 GHz), of which three are the pipeline. ``in_ready`` stays low meanwhile, for exactly 17,923 cycles
when nothing else holds the input. Each read is compared in full with the word expected, and a difference in any bit
sets the SRAM's ``BIST_FAIL`` bit. When the run ends, ``BUSY`` falls, ``DONE`` rises, and ``PASS`` is set if
``BIST_FAIL`` is zero. A start while the block is not idle sets ``REFUSED`` and does nothing else, and a start while
BIST runs is ignored. BIST overwrites both the store and the above-row counts.

Release 1.1 ran the solid and checkerboard backgrounds only (5,123 cycles). Those write the bits of equal parity in
a word alike, so it missed a coupling between two such bits in which the victim reads the aggressor's value, or the
aggressor's rise forces the victim to 1, or its fall forces it to 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``STATUS`` write-1-to-clear in the cycle that the same error occurs again
     - the bit stays set
   * - ``LAMBDA`` write while macroblocks are in flight
     - order free: each candidate takes the value held when its cost is formed; write between pictures
   * - ``CTRL.SKIP_DIS`` write while macroblocks are in flight
     - order free: each skip candidate takes the value held when its cost is formed, which is after its last beat is
       accepted and before its macroblock's decision is offered. Candidates form their costs in the order they
       arrived, so within a macroblock the new value applies from one candidate on. A candidate whose decision was
       offered before ``reg_req`` rose takes the old value, and one whose last beat is accepted after ``reg_ack`` rose
       takes the new one. Write between pictures
   * - ``LAMBDA`` or ``CTRL`` write while BIST runs
     - performed; BIST touches no register but ``BIST`` and ``BIST_FAIL``
   * - ``BIST.START`` while not idle, or while running
     - ``REFUSED`` set, or ignored
   * - above-row read of macroblock ``n`` against the write of macroblock ``n-1``'s winner
     - the read always follows the write, so a picture one macroblock wide reads the counts just written
   * - ``out_ready`` low
     - the stream waits; the next-but-one macroblock waits at its first beat
   * - ``dec_ready`` low
     - up to two decisions are held; the next-but-one macroblock waits at its first beat; none is lost or reordered

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - ``in_ready``, ``out_valid`` and ``dec_valid`` fall when the core enters reset. Macroblocks in flight, held
       decisions and streams are lost. ``CTRL``, ``STATUS``, ``LAMBDA`` and BIST state return to their reset values.
       The register handshake is not reset: an access already performed is acknowledged, with the value read before
       the reset, and a request made while the core is in reset is performed after it. ``SKIP_DIS`` is cleared
       with the rest of ``CTRL``.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` falls and the core sees no request. An access in flight is performed completely or not at all. The
       core and its registers keep running, and ``CTRL`` keeps ``SKIP_DIS`` (a ``CTRL`` write in flight either sets
       both fields or neither).
   * - first cycle after a reset
     - the first beat, word or access is handled normally; ``in_ready`` rises at the first ``clk`` edge after the core
       leaves reset (with ``IN_EN`` at its reset value).

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``test_mode``
     - 1
     - Scan test; bypasses the reset synchronizers so that resets are controlled from the pins
   * - ``test_scan_en``
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_scan_in``
     - 8
     - Chain inputs
   * - ``test_scan_out``
     - 8
     - Chain outputs

Both ``test_`` controls are low in functional use and in BIST. Chains 0 to 6 hold ``clk`` flops and chain 7 holds the
``reg_clk`` flops. Shift runs at 100 MHz on both clocks with ``test_mode`` and ``test_scan_en`` high. The SDFH scan
flops have only an inverting output, so a chain presents the complement of its input for every odd count of flops
passed.
