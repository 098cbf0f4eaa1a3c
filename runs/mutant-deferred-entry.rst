mutant-deferred-entry: the deferred entry's load mutant is caught by the decide unit bench
==========================================================================================

Sign-off's mutant draw on the release 1.4 RTL (r45, and r50 drew it again) leaves this survivor, which the top bench
cannot see:

::

   survivor 106 (control): rtl/cbe_nc.sv:883: 'defer && (defer_slot_q == 3'(i))' stuck at 1 as the condition of
   'if (defer && (defer_slot_q == 3'(i))) begin', in the logic of u_nc.defer_nonzero_q

What the mutant does
~~~~~~~~~~~~~~~~~~~~

In the mutated netlist the forced condition drives one multiplexer only: the load of ``defer_nonzero_q[3]``, the
nonzero flag of the entry for ``in_blk`` 3 (luma block 2). That entry's ``defer_token_q`` and ``defer_rest_q``, and
every other entry, keep the condition. The entry's gate opens for every block of its position, so the mutant loads
the flag from each ``in_blk`` 3 block that reaches the resolver, whether it waits or not.

An entry is read only while it is valid, and a good candidate has each position once, so the extra load reaches a
valid entry only in a disqualified candidate that repeats ``in_blk`` 3 (``ERR_ORDER``). Its first copy must wait for
the left count, and the second must pass without waiting after the count is in, while the first still waits behind
entries 0 to 2. The deferred port then gives the first copy's length with the second copy's nonzero flag.

The accumulator does not see even that. It ORs the nonzero flags of both ports by group over the candidate, and the
block port carries every block's own flag, waiting or not, so both copies' flags are in the pattern already. We found
no output of the block that the drawn mutant changes. The release 1.4 record's argument (section Mutants and
coverage), which says that the disqualified candidate's length changes, holds for the whole condition stuck at 1 on
every field, which also loads the token and rest lengths. This is an argument, not a tool's proof.

The case that catches it
~~~~~~~~~~~~~~~~~~~~~~~~

The plan gives the resolver a second port of the block port's form for deferred blocks (section Unit interfaces),
resolves every deferred block before its candidate ends (section nC resolution), and has a deferred block leave the
block port with zero bits (the gate table of section Release 1.4). So a block that waits must find its own length
and nonzero flag on the deferred port later. The decide unit bench (``tests/unit/cbe_decide_tb.sv``) now checks
exactly that:

- every block that leaves the block port with zero bits is held as waiting, with its length from the bench's model
  and its own nonzero flag;
- every result on the deferred port must match a waiting block of the same candidate and group in length and flag,
  and is then taken off;
- a good candidate must end with nothing waiting. A disqualified one may drop what still waits.

A directed row of 17 macroblocks drives the case. In each of its last 16, a disqualified Intra16x16 candidate sends
``in_blk`` 0, 1, 2, 3, 3, 5 to 26 with left neighbours available, so its blocks 0, 1 and the first 3 wait. The second
copy of 3 follows after a hold that grows from 0 to 15 cycles, the copies' nonzero flags swap from one macroblock to
the next, and a good candidate follows and wins. The bench counts the results that leave at least two cycles after a
later copy of their position had passed, and fails if there is none. Two macroblocks reach that window in every seed
that we ran, in both simulators.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Two-state
     - Four-state
   * - Decide, before the case
     - mutant
     - passes
     - not run
   * - Decide, with the case
     - release 1.4
     - passes (seeds 1 to 6)
     - passes (seeds 1 to 4)
   * - Decide, with the case
     - mutant
     - fails (seeds 1 to 4)
     - fails (seed 1)
   * - Decide, with the case
     - whole condition stuck at 1, every entry and field
     - fails
     - not run

Before, on the mutant:

::

   PASS decide                        2.9 s deferred blocks by position 117 447 62 384 61 60 178, two held 7348 cycles, first beats near a decision 112

After, on the mutant:

::

   FAIL decide                        3.3 s (exit 1) .../deferred_entry_load/build/two-state/logs/decide.log
   ERROR at cycle 1256: deferred result of candidate 2 group 1 with 7 bits and nonzero 1 matches no waiting block; waiting: (candidate 2 in_blk 3, 7 bits, nonzero 0)
   ERROR at cycle 1321: deferred result of candidate 2 group 1 with 18 bits and nonzero 0 matches no waiting block; waiting: (candidate 2 in_blk 3, 18 bits, nonzero 1)

On the release RTL the bench reports ``waiting blocks resolved after a later copy of their position went out: 2``.
Only the new checks fail on the mutant. The existing checks of group flags, lengths, costs and decisions pass, as the
argument above expects.

Unit mutant run
~~~~~~~~~~~~~~~

``scripts/unit_mutants.sh`` applies each patch in ``tests/mutants`` to a copy of ``rtl/`` and runs the benches named
in its header. A mutant counts as caught only if the bench passes on the unmutated RTL and a run fails its checks on
the mutated copy. A patch that does not apply or changes nothing, a bench that fails on the unmutated RTL, a build
failure or a time-out is a failure of the script. It holds this mutant and the store entry gate's reset term inverted
(``rtl/cbe_store.sv:149``, gate of entry [1][4] only), which the store bench catches in all five runs with
``gen_half[1].gen_cand[4].u_gate_entry gave a clock edge in an idle cycle``.

::

   unit mutants: 2 caught, 0 survived, 0 could not be judged

Both simulators gave this line. With an equivalent rewrite of ``block_nonzero`` added as a third patch the script
reported it as survived and exited 1, and so it did for patches that do not apply, lack the header, name an unknown
bench, break the build or change nothing.

What was run
~~~~~~~~~~~~

- ``bash scripts/run_unit.sh`` and ``bash scripts/run_unit.sh --four-state`` with the new case: 17 passed and 0
  failed in each simulator.
- The decide bench with ``+seed=2`` to ``+seed=6`` in Verilator and ``+seed=2`` to ``+seed=4`` in the four-state
  simulator, all passing with the same counts in both simulators, and in Verilator with seeds 2 to 4 on the mutant,
  all failing.
- ``bash scripts/unit_mutants.sh`` and ``bash scripts/unit_mutants.sh --four-state``, each exiting 0.
- The whole condition stuck at 1 and four more faults of the resolver's ports (a lost entry result, a wrong
  candidate ID, a lost block and an extra block) on copies of the RTL, each failing one of the new checks. They are
  not kept as patches.

Not checked
~~~~~~~~~~~

- The top bench is locked, so sign-off's draw still lists the survivor. The unit bench catches it.
- The time-out path of the script was checked on a written log line only, not on a run that hangs.
- The two-cycle window comes from the resolver's timing. If the outside counts arrived more than about 20 cycles
  after the previous macroblock's last beat, the hold sweep would miss the window and the bench would fail on its
  count rather than pass without the case.

Since release 1.6 the decide unit bench models the deferred table exactly, rather than taking a block that leaves
with zero bits as one that waits. The record nc-deferred gives the new checks, and the mutant is still caught in
both simulators.
