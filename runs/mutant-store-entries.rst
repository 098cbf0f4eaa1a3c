mutant-store-entries: reset terms of the store's candidate table and winner queue are equivalent
================================================================================================

Sign-off's mutants check leaves four survivors in ``rtl/cbe_store.sv`` on the release 1.2 RTL, two with
``--seed 2`` and two with ``--seed 3``. Each changes a reset term or a write enable of the candidate table or the
winner queue. This record proves all four equivalent from the RTL and the interface's rules, so no testbench case can
catch them. The report names each by its source line. What each does in the mutated netlist is given in the last
column.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Report line
     - Change
   * - ``--seed 2``
     - 3
     - ``rtl/cbe_store.sv:201: ... stuck at 1 in 'if (!rst_n) begin', in the logic of u_store.queue_cand_q``
     - ``queue_cand_q[1]`` is loaded from ``win_cand`` (line 218) in reset cycles too
   * - ``--seed 2``
     - 98
     - ``rtl/cbe_store.sv:125: 'final_q[q][c] <= '0' stuck at 0, in the logic of u_store.final_q``
     - ``final_q[0][7]`` is not reset
   * - ``--seed 3``
     - 16
     - ``rtl/cbe_store.sv:126: ... stuck at 1 in 'intra16_q[q][c] <= 1'b0', in the logic of u_store.intra16_q``
     - ``intra16_q[0][3]`` is not reset
   * - ``--seed 3``
     - 103
     - ``rtl/cbe_store.sv:123: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_store.stored_q``
     - the extend write of ``stored_q[1][7]`` (line 135) is lost

The arguments below hold for every entry and parity, not only for the bits that were drawn.

Table entries are opened before they are read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``first_q``, ``final_q``, ``intra16_q`` and ``stored_q`` have one reader, the read engine, which looks up the entry at
the head of the winner queue:

.. code-block:: systemverilog

   243  assign loading = !stream_q && (queue_count_q != 2'd0);
   244  assign load_first = first_q[queue_parity_q[0]][queue_cand_q[0]];
   245  assign load_final = final_q[queue_parity_q[0]][queue_cand_q[0]];
   246  assign empty_stream = loading && !stored_q[queue_parity_q[0]][queue_cand_q[0]];
   ...
   260    end else if (loading) begin
   ...
   265      read_blk_q <= intra16_q[queue_parity_q[0]][queue_cand_q[0]] ? 5'd0 : 5'd1;

Every value looked up is used under ``loading`` only. The head entry was pushed by ``win_valid`` for some macroblock
*n* of parity *p*, with ``win_cand`` = *c*, the ID in ``best_meta_q`` (``rtl/cbe_decide.sv`` lines 344 to 379).
``best_open_q`` restarts the running minimum at each macroblock, so *c* is the ID of a candidate of *n* whose cost
was formed, that is, one whose last block has passed the lanes, the resolver and the compare.

Let *k* be the first candidate of *n* with ID *c*. Its first beat reaches the table one cycle after the beat bus, with
``table_cand_first_q`` high, and opens the entry:

.. code-block:: systemverilog

   101  assign claim = table_mb_first_q || !written_q[table_parity_q][table_cand_q];
   119        assign open_entry = here && table_cand_first_q && claim;
   ...
   144          written_q[q] <= (table_mb_first_q ? 8'd0 : written_q[q]) | (8'd1 << table_cand_q);

``written_q[p]`` restarts at the first beat of *n* and then holds the IDs of *n* seen so far. Either *k* is the first
candidate of *n* (``table_mb_first_q``) or *c* is not yet among those IDs, so ``claim`` is high and lines 128 to 132
load all four fields of entry [*p*][*c*]. The decision of *n* needs the cost of its last candidate, which is formed
after that candidate's last beat has passed the lanes and the resolver, so the open is long past when the entry is
looked up.

Between the open and the look-up, entry [*p*][*c*] is written only by the rest of *k*'s beats (``extend_entry``) or by
a macroblock of parity *p* after *n*. The next one is *n* + 2, whose first beat is accepted only after the half of *n*
is released, and that release needs ``streamed_d``, which comes at or after the look-up. A core reset in between
clears ``queue_count_q`` (line 202, which no mutant touches), so nothing is looked up until a new decision, and the
argument starts again after the reset.

The value that the reset writes into a table entry is therefore always overwritten before it is read, and mutants 98
and 16, which only remove that reset write, change no output.

The extend write of ``stored_q`` is redundant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   120        assign extend_entry = here && !table_cand_first_q && owner_q && table_store_q;
   ...
   132            stored_q[q][c] <= table_store_q;
   ...
   135            stored_q[q][c] <= 1'b1;

``extend_entry`` needs ``owner_q``, which is set only when the same candidate's first beat opened the entry (line 107),
and ``table_store_q``, the beat's store flag. In ``rtl/cbe_input.sv`` that flag is ``index < MB_BEATS`` (line 213),
and ``index`` counts the beats of the macroblock upwards and holds at 216 (lines 149 and 163). A stored beat of *k*
therefore follows a first beat of *k* with a lower index, which was stored too, so line 132 already set the bit to 1.
Line 135 writes 1 over 1, and mutant 103, which drops that write, changes nothing.

The second queue entry is written in reset for at most one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 3 lets the write at line 218 (``queue_cand_q[1] <= win_cand``) act in a reset cycle, where the released RTL
takes the reset value 0. That write needs ``win_valid``, a flop that the same reset clears (``rtl/cbe_decide.sv``
lines 373 to 376). ``win_valid`` can therefore be high only at the first edge of a reset, and from the second edge on
the mutant takes the reset value like the released RTL. The core reset lasts at least three edges, because ``rst_n``
must stay low for three ``clk`` cycles and ``u_rst_sync`` delays both of its edges by the same two flops
(``rtl/cbe.sv`` lines 66 to 84, with ``test_mode`` low as the interface requires in functional use). Both designs
leave the reset with ``queue_cand_q[1]`` at 0 and every other register equal, so they agree from then on.

The reset in the released RTL is itself not needed for this register: entry 1 is read only when a pop moves it into
entry 0 (line 210), and entry 0 is used only while ``queue_count_q`` is not 0. A pop from a count of 1 leaves the
count at 0, unless ``win_valid`` loads entry 0 in the same cycle (line 215 is the later assignment), so entry 1
becomes visible only after ``win_valid`` has written it at a count of 1 or more.

Sign-off's own proof starts from zeros but allows any input sequence, including a reset of one cycle, which is why
it could not settle mutant 3. The interface's three-cycle rule is what makes it equivalent.

What was run
~~~~~~~~~~~~

A copy of the store was given a shadow bit for each entry, set when the entry is opened and cleared by reset, and a
check that the entry at the queue head has its bit set at every ``loading``. Over the twelve runs of the testbench
all 1,046 look-ups found their entry opened since the last reset. One core reset of the ``resets`` run began with
``win_valid`` high, the case that mutant 3 changes, and the mutant passes every run.
