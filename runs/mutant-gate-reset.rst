mutant-gate-reset: the reset terms of the lane and BIST clock gates are equivalent in RTL
=========================================================================================

The released reset is ORed into the enable of every clock gate, so that the gated flops see the reset edges even
when their unit is idle. Sign-off's mutants check with ``--seed 2`` on the release 1.2 RTL leaves two control mutants
that remove that term:

::

   rtl/cbe_lane.sv:20: '!rst_n' stuck at 0, in the logic of gen_lane[3].u_lane.gate_enable
   rtl/cbe_mbist.sv:24: ... stuck at 0 in '!rst_n', in the logic of u_mbist.u_gate.enable

We show that both are equivalent from every state that the RTL reaches after a reset, so no testbench case can catch
them. They are not equivalent from an arbitrary power-up state. The term is there for that state, which the
netlist's runs from random and all-ones starts and the four-state run cover, as the design review's reset finding
asks. Sign-off's mutants run the RTL from all ones, which opens both gates during the first reset, and a testbench
cannot set the flops' start values, so no RTL run can show the difference.

Lane gate
~~~~~~~~~

.. code-block:: systemverilog

   20  assign gate_enable = load | (|stage_valid) | result_valid | !rst_n;
   ...
   30    if (!rst_n) begin
   31      stage_valid <= 6'd0;
   ...
   330    if (!rst_n || !stage_valid[5]) begin
   331      result_valid <= 1'b0;
   332      total_coeff <= 5'd0;
   333      token_bits <= 20'd0;
   334      rest_bits <= 10'd0;

The mutant differs from the released RTL only at an edge inside a reset at which ``load``, ``stage_valid`` and
``result_valid`` are all low. The released RTL clocks the lane there and the mutant does not.

- The flops with a reset are ``stage_valid`` and the four result registers. At such an edge ``stage_valid`` is
  already zero. ``result_valid`` is low, and line 330 writes the three results together with it, so they were
  written as zero at the same edge that cleared ``result_valid`` (or are zero from the start). The extra edge leaves
  all of them unchanged.
- The other lane flops have no reset, and the extra edge may change them. None of them carries into the next block's
  result. At a load the buffer and ``block_mnc`` are loaded, the scan state (``ones_count``, ``suffix_state``,
  ``coeff_count``, ``zeros_above``, ``zeros_run``, ``nonzero_above``) restarts in the block's first cycle
  (``stage_valid[0]``), ``held_nonzero`` is loaded then, ``level_sum`` and ``run_sum`` restart in its second cycle,
  and the per-level, per-group and final registers are loaded on every lane edge from this block's scan.
  ``total_zeros`` keeps its old value only for a block with no nonzero level, and ``cbe_lane_zeros`` gives length 0
  for a total of zero. ``first_magnitude`` is used only with ``suffix_state`` not zero, which means this block
  loaded it, and otherwise ``cbe_lane_level`` gives length 0 for a suffix length of 0.

So the lane's outputs are the same in both designs, at every edge, and the rest of the block sees no difference. The
same idle state without the extra edge also arises in the released RTL after any idle stretch, when the gate is shut
for many cycles.

BIST gate
~~~~~~~~~

.. code-block:: systemverilog

   24    .enable      (start || busy || !rst_n),

The BIST flops with a reset are ``busy_q``, ``active_q``, ``ce_q``, ``we_q``, ``check_q`` and ``clear_q``. The mutant
differs only at an edge inside a reset with ``start`` and ``busy`` low. From any reached state, ``busy_q`` low means
that the run ended, which needs ``done`` (``busy_q && !active_q && !ce_q && !check_q``, line 145), so ``active_q``,
``ce_q`` and ``check_q`` were low at that edge. ``we_q`` follows ``active_q`` one edge later (line 125) and was low
already, because ``active_q`` fell at least two edges before ``done``. ``clear_q`` is high only in the edge after a
launch (line 127), while ``busy_q`` is high. All six flops hold their reset values, so the extra edge changes no flop
with a reset. The flops without a reset (``background_q``, ``element_q``, ``phase_q``, ``count_q``, ``addr_q``,
``data_q``, ``expect_q``) are loaded at a launch or while ``active_q`` is high, before they reach an SRAM port or a
comparator, and ``bist_select`` (``busy_q``) keeps every SRAM on its functional inputs while BIST is idle.

What was run
~~~~~~~~~~~~

A copy of the lane and of the BIST sequencer was given a check, on every ``clk`` edge at which the gate's enable
without its reset term is low, that every flop with a reset holds its reset value. Over the twelve runs of the
testbench no check failed:

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges with the gate shut
     - Of them in reset
     - Flops away from their reset value
   * - Four lanes together
     - 1,114,643
     - 2,660
     - 0
   * - BIST
     - 233,202
     - 685
     - 0
