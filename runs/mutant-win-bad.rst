mutant-win-bad: the reset value of the resolver's disqualified flags is never read
==================================================================================

Sign-off's default mutant draw leaves one control mutant in every release so far, and again on the release 1.2 RTL:
``u_nc.win_bad_q`` reset to 1 instead of 0. The README gave a one-line reason. This record gives the proof, from the
RTL, that the mutant is equivalent.

The flags
~~~~~~~~~

``win_bad_q[p][c]`` tells the above-row write and the left counts that the winner of parity *p* with ID *c* was
disqualified, so that its counts are taken as zero (``rtl/cbe_nc.sv``):

.. code-block:: systemverilog

   540  assign count_write = block_in && !duplicate;
   ...
   561        if (!rst_n) begin
   562          win_bad_q[p][c] <= 1'b0;
   563        end else if (count_write && block.cand_last && (block.parity == p[0]) && (block.cand == c[2:0])) begin
   564          win_bad_q[p][c] <= block.bad;
   ...
   574  assign winner_zero = win_bad_q[win_parity][win_cand];

``winner`` is read only under ``win_valid``, by the above-row write (lines 651 to 656) and the left counts (lines 738
and 739). The mutant changes the value written by the reset. It is equivalent if every read under ``win_valid`` finds
an entry written by line 564 since the last reset.

Every winner's flag is written before its decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``win_valid`` announce macroblock *n*, of parity *p*, with ``win_cand`` = *c*. In ``rtl/cbe_decide.sv`` the winner
is ``best_meta_q``, which ``best_open_q`` restarts at each macroblock, so *c* is the ID of a candidate of *n* whose
cost was formed. A cost is formed from ``cand_done``, which the resolver registers from ``block_in &&
block.cand_last`` (line 920). So a candidate of *n* with ID *c* has had its last block at ``block_in`` before
``win_valid``. Every candidate has such a block, since a candidate ends at ``in_blk`` 26 or at ``in_mb_last``, and
beats past the 216th are still sent through the lanes and the resolver, only not stored.

Let *k* be the first candidate of *n* with ID *c*. ``seen_q`` restarts at the first block of *n* (line 528), so
``duplicate`` is low for all of *k*'s blocks, and *k*'s last block writes ``win_bad_q[p][c]`` at line 564. A later
candidate of *n* with the same ID is a duplicate and writes nothing, so the flag is *k*'s whichever of the two wins.
Between that write and ``win_valid``, entry [*p*][*c*] can be written only by blocks of *n* or of *n* + 2. The first
beat of *n* + 2 is accepted only after the decision of *n* has been accepted, which is after ``win_valid``.

A core reset clears the resolver's tag pipeline and the compare, so a ``win_valid`` after a reset belongs to a
macroblock whose blocks all came after it. The read therefore always finds a value written by line 564 after the last
reset, and the reset value, 0 or 1, is never read. ``win_count_q``, which has no reset at all, rests on the same
argument.

What was run
~~~~~~~~~~~~

A copy of the resolver was given a shadow bit for each entry, set by line 564 and cleared by reset, and a check at
every ``win_valid`` that the winner's bit is set. Over the twelve runs of the testbench all 1,047 decisions found it
set, including those of the macroblocks whose every candidate is disqualified and those that follow a core reset.
