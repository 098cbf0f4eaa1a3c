nc-deferred: the resolver's seven deferred entries are the right ones, and the decide bench checks them exactly
===============================================================================================================

The plan's section nC resolution said that the blocks which wait for the outside counts are luma 0, 1, 2, 4, 5, 8
and 10, the Intra16x16 DC and chroma AC 0, 1 and 2. The resolver's deferred table (``rtl/cbe_nc.sv``) has seven
entries, for the DC and luma 0, 1, 2, 4, 5 and 8 (``in_blk`` 0, 1, 2, 3, 5, 6 and 9), and takes luma 10 and chroma
AC through its pipeline. The RTL is right. The plan listed every block with an outside neighbour, which is a
different set from the blocks that can reach the resolver before the counts. The plan's text is fixed and the RTL is
unchanged.

Which blocks have an outside neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the standard's neighbour rule a 4x4 block takes its left count from the left macroblock when it is in the left
column of its grid and its upper count from the macroblock above when it is in the top row, and only when that
macroblock is available. The reference model's neighbour table gives the same set: luma 0, 1, 2, 4, 5, 8 and 10, and
chroma AC 0, 1 and 2 of each component. The Intra16x16 DC takes luma 0's neighbours. The plan's list was this set.
The interface note asks for exact lengths by these rules and fixes nothing about when they are resolved.

When the counts are in
~~~~~~~~~~~~~~~~~~~~~~

With the previous macroblock's last beat on the beat bus in cycle ``L``, the RTL gives these cycles. The bench's run
printed the same for the first waiting macroblock (``L`` = 161: decision in 174, first entry read in 178, first result
in 180).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``L``
     - last beat of the previous macroblock
   * - ``L+1``
     - earliest first beat of this macroblock (``in_ready`` stays high with four lanes)
   * - ``L+13``
     - ``win_valid`` of the previous decision (section Decision latency)
   * - ``L+14``, ``L+15``
     - above-row write of that winner, then this macroblock's read
   * - ``L+16``
     - word returned from the SRAM
   * - ``L+17``
     - outside counts valid in the resolver, first entry read
   * - ``L+19``
     - first deferred result on the deferred port

A block is in the resolver 7 cycles after its beat, so it waits when its beat comes in ``L+9`` or earlier. Only the
first nine beats of a macroblock can come that early. In a candidate without the DC block those are ``in_blk`` 1 to
9, and in an Intra16x16 candidate ``in_blk`` 0 to 8. The ones with an outside neighbour are exactly the seven
entries. Luma 10's beat comes in ``L+11`` at the earliest, so it reaches the resolver in ``L+18``, one cycle after the
counts. Chroma AC 0 to 2 come in ``L+19`` or later. A later first beat only moves the counts with it (they are in four
cycles after the first beat when that comes after the decision), and a three-lane build sends its beats no faster.

Bench case and checks
~~~~~~~~~~~~~~~~~~~~~

The decide unit bench (``tests/unit/cbe_decide_tb.sv``) gets a directed case of three rows of four back-to-back
macroblocks, each a coded candidate sent without a pause, with four different token lengths for every block. It puts
luma 8 on the last waiting cycle and luma 10 on its earliest one, and the bench checks every block's length on the
block port.

The bench no longer takes a block that leaves with zero bits as one that waits. It predicts every wait from the beat
times by the rule above and models the table: a waiting block must leave with zero bits and every other block with
its length and its own nonzero flag. A later copy of a waiting position replaces the entry, entries are read one a
cycle from the cycle the counts are in, lowest position first, and each result must leave the deferred port exactly two
cycles after its read. A disqualified candidate's last block clears the entries. The plan now states these rules.
Lengths stay open only for a disqualified candidate's block whose inside neighbour the candidate never sent (two
blocks in each macroblock of the repeated-position case), because the resolver then reads an earlier candidate's
count. The clock-gate check takes its deferrals from the same model.

Seed 1, in both simulators::

   waiting blocks resolved after a later copy of their position went out: 2
   waiting blocks replaced by a later copy: 5, dropped by a disqualified candidate: 1
   latest wait of in_blk 0 1 2 3 5 6 9, cycles after the previous last beat: 9 9 9 9 9 9 9
   earliest of in_blk 11 19 20 21 23 24 25 that needs an outside count: 11 19 20 21 23 24 25
   BENCH PASS

The bench fails unless luma 8 waited with its beat 9 cycles after the previous last beat, luma 10 came at 11, a later
copy replaced an entry, and a disqualified candidate dropped one.

Before and after
~~~~~~~~~~~~~~~~

Each changed copy was run on the decide bench in both simulators, on copies outside the repository.

.. list-table::
   :header-rows: 1

   * - RTL or bench copy
     - Bench before
     - Bench after
   * - release 1.4's RTL
     - passes
     - passes (seeds 1 to 6 in Verilator, 1 to 4 in the four-state simulator)
   * - deferred entry load mutant (``tests/mutants/deferred_entry_load.patch``)
     - fails
     - fails, 2 errors
   * - RTL with the above-row word one cycle late
     - passes
     - fails: 85 luma 8 blocks with their beat 10 cycles after the previous last beat wait, which the plan lets pass, and
       every result leaves a cycle late
   * - RTL with the word two cycles late
     - not run
     - fails, and the resolver's ``defer_has_slot`` assertion fires (``deferral without an entry: in_blk 11``, the
       message added in that copy)
   * - bench that keeps the first copy of a position that waits twice
     - accepted either copy
     - fails on the five macroblocks where both copies wait
   * - bench that takes the counts two cycles later than the plan
     - not run
     - fails (``the resolver has no entry for a block that comes before its outside counts: ... in_blk 11``)

On the mutant::

   ERROR at cycle 1244: deferred result of candidate 2 group 1 with 7 bits and nonzero 1, expected candidate 2 in_blk 3 (7 bits, nonzero 0)
   ERROR at cycle 1304: deferred result of candidate 2 group 1 with 18 bits and nonzero 0, expected candidate 2 in_blk 3 (18 bits, nonzero 1)

On the bench that keeps the first copy::

   ERROR at cycle 962: deferred result of candidate 2 group 1 with 7 bits and nonzero 0, expected candidate 2 in_blk 3 (75 bits, nonzero 1)

Runs
~~~~

- ``bash scripts/run_unit.sh`` and ``bash scripts/run_unit.sh --four-state``: 17 passed, 0 failed in each.
- ``bash scripts/unit_mutants.sh`` and ``bash scripts/unit_mutants.sh --four-state``: ``unit mutants: 2 caught, 0
  survived, 0 could not be judged`` in each.

Not checked
~~~~~~~~~~~

- The top bench is locked and was not run, since the RTL did not change. No equivalence run was needed for the same
  reason.
- The three-lane build was not run on the unit bench. Its case rests on the argument above.
- A disqualified candidate's group sums and length are still not compared, because the interface leaves them open.
