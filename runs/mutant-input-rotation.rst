mutant-input-rotation: the bank rotation without its reset is equivalent
========================================================================

Sign-off's mutants check with ``--seed 3`` on the release 1.2 RTL leaves mutant 101, a control mutant that removes the
reset of ``u_input.rotation_q``:

::

   rtl/cbe_input.sv:155: ... stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_input.rotation_q

In the mutated netlist only ``rotation_q`` loses its reset. ``mb_open_q``, ``index_q``, ``seen_q`` and ``lane_q``
keep theirs. After a core reset the mutant's rotation therefore holds whatever value it had, 0 to 3, where the
released RTL holds 0. We show that no output depends on that value, so the mutant is equivalent.

Where the rotation goes
~~~~~~~~~~~~~~~~~~~~~~~

``rotation_q`` advances by one at every accepted beat (line 165) and has one reader, the position of a macroblock's
first beat:

.. code-block:: systemverilog

   211    beat_d.pos = mb_first ? {6'd0, rotation_q} : (last_q.pos + 8'd1);

``beat_pos`` goes to the store alone (``rtl/cbe.sv`` lines 187 and 236). The lanes take ``lane_q``, which is reset in
both designs. In the store the position picks the bank (``pos[1:0]``) and the row (``pos[7:2]``) of a beat's four
words (``rtl/cbe_store.sv`` lines 163 and 172), and it is kept in the candidate table as the first and last positions
of each candidate (lines 129 to 134).

Why any start value gives the same outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let *r* be the rotation at the first beat after the reset. Both designs then accept the same beats, and in both every
accepted beat has the position of the beat before plus one, except that a macroblock's first beat takes the rotation,
which is the count of accepted beats since the reset plus *r*, modulo 4. The mutant's positions are a placement that
the released RTL itself uses whenever the beats before a macroblock number *r* modulo 4. In detail:

- A stored beat has an index below 216 in its macroblock, so its position is at most 3 + 215 = 218 and never wraps.
- Consecutive accepted beats go to consecutive banks, across macroblock boundaries too, whatever *r* is. A bank is
  therefore loaded at most once in four beats and its four writes end before its next beat, as the ``bank_free``
  assertion checks.
- The read engine reads a winner from its first to its last position in the table (lines 262 and 263), each
  position from bank ``pos[1:0]`` at row ``pos[7:2]`` (lines 300 and 301), which are the bank and row that the same
  beat was written to. The filling half and the decided half are different SRAMs, so the read returns the word
  written, four words a beat, in order.
- The read engine's timing depends on ``pending_q`` and ``out_ready`` only, not on the bank.

The winner stream, the decisions and ``in_ready`` are therefore the same in both designs, and the only difference is
which SRAM rows hold a macroblock's words. A core reset in the middle of writes clears ``write_active_q`` in both
designs, so no write of the mutant lands after the reset where the released RTL's would not.

What was run
~~~~~~~~~~~~

The mutant passes all twelve runs of the testbench. A copy of the input stage counted the rotation at the first edge
of every core reset. In the ``resets`` run 68 core resets began with the rotation at 0, 1, 2 and 3 in 53, 7, 5 and 3
of them, so the mutant kept each of the four values through a reset, and every check after those resets passed.
