mutant-read-column: the read column loaded on every cycle is equivalent
======================================================================

Sign-off's mutants check with ``--seed 2`` on the released RTL left one survivor that the README marked as not proved:
mutant 100, which loads ``u_nc.read_column_q`` on every cycle. This record proves it equivalent from the RTL and the
interface's rules, so no testbench case can catch it.

The mutant forces ``mb_start`` to 1 in the load condition of ``u_nc.read_column_q`` only, so the register takes
``beat_mb_x`` on every cycle outside reset instead of at a macroblock's first beat. The rest of the block is
unchanged. We show that no input sequence can make an output of the block differ, so the mutant is equivalent and no
testbench case can catch it. The argument covers every input sequence. It does not need the source to keep
``in_mb_x`` at any value between first beats, and the bench in fact drives noise on it whenever ``in_valid`` is low.

Where the register is read
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register has one reader, the branch of the above-row access that issues a read (``rtl/cbe_nc.sv``):

.. code-block:: systemverilog

   607  assign read_go = read_wait_q && (read_after_q == 2'd0) && !win_valid;
   ...
   658    end else if (read_go) begin
   659      op_ce_q <= read_column_q[0] ? 2'b10 : 2'b01;
   661      op_addr_q <= read_column_q[8:1];
   663      access_bank_q <= read_column_q[0];

and it is loaded in one place:

.. code-block:: systemverilog

   605  assign mb_start = beat_valid && beat_mb_first;
   617  always_ff @(posedge clk) begin
   618    if (!rst_n) begin
   621      read_column_q <= '0;
   623    end else if (mb_start) begin
   624      read_wait_q <= 1'b1;
   625      read_after_q <= pending_q - {1'b0, win_valid};
   626      read_column_q <= beat_mb_x;

Let macroblock *n* reach the resolver at cycle *s* (``mb_start``) and issue its read at cycle *t* > *s*
(``read_go``). In the released RTL the read uses ``beat_mb_x`` of cycle *s*. In the mutant it uses ``beat_mb_x`` of
cycle *t* - 1. A reset between *s* and *t* clears ``read_wait_q`` in both, and that read is never issued. The two
designs therefore agree at every cycle if ``beat_mb_x`` holds the same value from *s* to *t* - 1. This is what we
prove below.

When the read is issued
~~~~~~~~~~~~~~~~~~~~~~~

Let *w* be the cycle in which ``win_valid`` announces the decision of macroblock *n* - 1.

- If that decision was made at or before *s*, ``read_after_q`` is 0 at *s* + 1. ``win_valid`` cannot be high at
  *s* + 1, because the next decision is that of *n*, whose last beat reaches the resolver no earlier than *s* and
  passes the seven-stage tag delay and the compare before it is decided. So *t* = *s* + 1 and *t* - 1 = *s*, and
  the two designs take the same value.
- Otherwise *w* > *s* and ``read_after_q`` is 1 at *s* + 1. It cannot be 2, because *n*'s first beat was accepted
  only after the half of *n* - 2 was released, which needs *n* - 2's decision (see below). The count falls to 0 at
  *w* + 1 (lines 632 and 633), so *t* = *w* + 1, or *w* + 2 if the decision of *n* itself is announced at *w* + 1.
  It cannot be later, because the next decision after that belongs to *n* + 1, which has not started (see below).
  So *t* - 1 is at most *w* + 1.

When ``beat_mb_x`` can change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``beat_mb_x`` is ``port_q.mb_x`` (``rtl/cbe_input.sv`` line 351). The input register and its skid entry are
loaded only with the beat record ``beat_d``, and only in a cycle where ``in_ready_q`` is high:

.. code-block:: systemverilog

   224    beat_d.mb_x = mb_first ? in_mb_x : last_q.mb_x;
   ...
   264      if (port_free) begin
   266        if (skid_valid_q) begin
   267          port_q <= skid_q;
   268        end else if (in_ready_q) begin
   269          port_q <= beat_d;
   ...
   272      if (in_ready_q && !port_free) begin
   273        skid_q <= beat_d;

From the acceptance of *n*'s first beat until the acceptance of its last beat, ``mb_first`` is low (line 136 and
line 162), and ``beat_d.mb_x`` is ``last_q.mb_x``, which line 193 loaded with *n*'s column at its first beat. Every
load in that interval therefore writes *n*'s column, whether ``in_valid`` is high or not.

After the edge that accepts *n*'s last beat, ``mb_first`` is high and ``beat_d.mb_x`` follows the pins. But in that
cycle ``next_first`` is 1 and ``next_parity`` is the parity of *n* + 1, which is that of *n* - 1:

.. code-block:: systemverilog

   287  assign next_first = accept ? in_mb_last : mb_first;
   292      claimed[q] = half_busy[q]
   293                || (port_valid_q && port_q.mb_first && (port_q.parity == q[0]))
   ...
   298  assign in_ready_d = in_enable
   301                   && !(next_first && claimed[next_parity]);

so ``in_ready_q`` stays low until the store half of *n* - 1 is released. That release needs the decision of *n* - 1
to have been accepted (``rtl/cbe_store.sv``):

.. code-block:: systemverilog

   458      assign decided_d = decided_q[q] || (decision_taken && (decision_parity == q));
   465        end else if (open_half) begin
   468          decided_q[q] <= 1'b0;
   470          busy_q[q] <= busy_q[q] && !(streamed_d && decided_d);

``decided_q`` is cleared when *n* - 1 opens the half, so only *n* - 1's own decision can set it. In
``rtl/cbe_decide.sv`` that decision enters the decision buffer at the same edge that raises ``win_valid`` (lines 376
and 419, both from ``best_final_q``), ``take`` (line 412) can be high from cycle *w* on, and ``decision_taken`` is
registered from it (line 463). The earliest release is then:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *w*
     - ``win_valid`` and ``dec_valid`` high for *n* - 1, ``take`` if ``dec_ready`` is high
   * - *w* + 1
     - ``decision_taken`` high; ``streamed_d`` can also be high here only for a winner with no stored beat
   * - *w* + 2
     - ``half_busy`` low for the half of *n* - 1, ``in_ready_d`` high
   * - *w* + 3
     - ``in_ready_q`` high, so the input register loads a new column at the end of this cycle
   * - *w* + 4
     - earliest cycle in which ``beat_mb_x`` can differ from *n*'s column

So ``beat_mb_x`` holds *n*'s column from *s* to at least *w* + 3, which covers *t* - 1 in both cases above. The same
holds with three lanes, because the skid entry is loaded under the same ``in_ready_q`` condition. A BIST run starts
only when the block is idle, which needs ``read_wait_q`` low, so it never falls between *s* and *t*.

At every read, then, the mutant's ``read_column_q`` equals the released one, the above-row SRAM sees the same access,
and by induction over the cycles every other register and output matches. The two designs differ only in the value
that ``read_column_q`` holds while no read is waiting, which the RTL cannot observe. In the netlist that value would
reach a scan chain, but the mutant is an RTL change and has no chains.

What was run
~~~~~~~~~~~~

The margin is small but never zero. A copy of the resolver was given a check that compares ``read_column_q`` with
``beat_mb_x`` in every cycle while a read waits, and with ``beat_mb_x`` of the cycle before every read. All twelve
runs of the testbench found no difference in 927 reads, 420 of which waited for a decision. In those runs the input
register never loaded a new column sooner than 110 cycles after a read, because the half stays held while its winner
is streamed. A directed case was then built for the earliest release: a macroblock of 242 beats in which every
candidate is disqualified and the lowest ID lies wholly past beat 216, so that its winner stream is empty, followed
at once by a one-beat macroblock. There the read was issued at *w* + 2 and the new column reached ``beat_mb_x`` at
*w* + 4, as the table gives, with no difference at any of the 16 reads. That directed case is not part of the
testbench. Its scoreboard does not expect an empty winner stream and reported failures for it.
