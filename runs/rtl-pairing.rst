rtl-pairing: registers paired with the wrong array elements
===========================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. Since the first full pass it
had followed twelve registers of the store and the nC resolver only through a ``[[retimed]]`` entry, although neither
synthesis nor layout moves any register. Without the entry, on the layout of commit ``09965bd``, the check failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 340 s
           fail registers: 128 of 8143 registers' next states differ from the RTL: u_nc.left_count_q[0][0],
           u_nc.left_count_q[0][1], u_nc.left_count_q[0][2], u_nc.left_count_q[0][3], u_nc.left_count_q[1][0] and 123 more

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Why it differs
   * - ``u_store.intra16_q``, ``u_store.stored_q`` (``[2][8]`` of one bit)
     - 16 each
     - paired with the wrong element
   * - ``u_nc.win_bad_q`` (``[2][8]`` of one bit)
     - 16
     - paired with the wrong element
   * - ``u_store.queue_parity_q`` (``[2]`` of one bit), ``u_store.queue_cand_q`` (``[2]`` of three bits)
     - 2, 6
     - paired with the wrong element
   * - ``u_nc.left_count_q``, ``u_nc.op_wdata_q``
     - 32 each
     - read ``win_bad_q`` through the winner's counts
   * - ``u_store.busy_q``, ``stream_q``, ``streamed_q``, ``read_blk_q``, ``queue_count_q``
     - 8
     - read ``stored_q``, ``intra16_q`` and the queue entries

Cause
-----

The check reads the RTL with its own front end, which flattens an unpacked array into a vector of bits. A small
directed case shows how. For ``logic r [2][8]`` written as ``r[q][a] <= d`` with the output ``o = r[1][0]``, the
reader gives:

.. code-block:: text

   assign o = 1'h1 ? \r[1] [7] : \r[0] [7];

An ascending range (``[8]`` is ``[0:7]``) puts element 0 at the top bit, so the check's bit ``r[1][7]`` is the
element ``r[1][0]``. Synthesis names the flop of each element by its index, so its ``r[1][7]`` is the element
``r[1][7]``. The check pairs registers by name first, so in arrays of one-bit elements element ``c`` met element
``7 - c`` (and the two entries of a ``[2]`` array met each other). The states in which the next states differ are
those in which two such elements hold different values, for example ``win_bad_q[0][0]`` and ``win_bad_q[0][7]``, or
the two entries of the winner queue. Arrays of wider elements have names of another shape on the two sides, so the
check paired them by structure, and they passed.

The cause is neither an optimization of synthesis nor an undefined value in the RTL. The same case with
``logic r [1:0][7:0]`` gives ``\r[1] [0]``, so both sides name element ``[q][c]`` as ``[q][c]``.

Fix
---

Every unpacked array in the RTL now has a descending range (``[N-1:0]``); the constant tables, which are read only
by index, keep theirs. The edit changes no function: the netlist synthesized from the previous RTL was proved equal
to the new RTL, with an x of the RTL taken as free. The synthesis proof now also takes x as free in place of
don't-care. No read past an array's end is left (the lambda table has 64 entries), so the proof passed unchanged.

The ``[[retimed]]`` entry is gone from the sign-off configuration.

Result
------

On the placed design of the new netlist (run r16, with the spare cells) the check passed with no entry:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 841 s
           note: not a full proof: 41 of 25318 compare points rest on 20000 random cycles (u_decide.luma_sum_q[10],
           u_decide.luma_sum_q[11], u_decide.luma_sum_q[12] and 38 more)

The 41 points are the upper bits of the decision unit's two products (``product_low_q``, ``product_high_q``, 16 bits
each) and of its five-term luma sum (``luma_sum_q``, 9 bits). They were undecided before this change as well, and
have nothing to do with register names. Synthesis builds each product and multi-operand sum as one tree with a single
carry network at its end, while the check's RTL reader adds the rows one after another, and the check's SAT effort
does not equate the two forms in the middle bits.

Arithmetic in carry-save form (r17)
-----------------------------------

Synthesis does not read back adders that the RTL writes out as gates. The products are therefore written as eight
rows of AND terms reduced by full adders (``a ^ b ^ c`` and the majority, four levels) to two rows and one final add,
and the luma sum as five terms reduced the same way. The check's reader and synthesis then hold the same full adders,
and only a two-operand add is left to equate. The netlist synthesized before this change was proved equal to the new
RTL with x free.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed slack, product registers (ps)
     - Placed slack, luma sum (ps)
     - Routed worst slack, flow report (ps)
     - rtl check
   * - r16, products as ``*``
     - +38.5
     - +74.7
     - +15.3
     - 41 points on random cycles
   * - r17, carry-save rows
     - +65.8
     - +57.6
     - +21.3
     - full proof, no note

The placed design of r17 showed -66.6 ps at SS on paths from ``u_mbist.busy_q`` through the store's write enables to
bank 3, which the clock tree step's repair closed (the routed design has no failing end). The same paths passed at
placement in r16, so this is a difference of placement between the two netlists, not of the arithmetic.
