closure: clean sign-off after the closure fixes (r17)
=====================================================

The layout of run r15 had passed sign-off with a ``[[retimed]]`` entry, 41 compare points on random cycles, no spare
cells, BIST faults tested only in a unit bench, the three-lane build untested at the top level and DRC judged on 60
windows. The fixes are recorded in ``rtl-pairing`` (register names and carry-save arithmetic), ``spares`` (spare
cells) and ``drc-coverage``; the testbench gained four SRAM fault kinds (the plan, section Testbench). ``make signoff
SIGNOFF_FLAGS=--record`` then ran from a clean checkout of commit ``2a3cbe1`` in 31 minutes: synthesis, every stage of
the layout, the project's checks and sign-off.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1398 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cbe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff passed: SIGNOFF PASS and check_floorplan  placed-checks  equivalence-final  scan-shift
   fourstate-rtl  fourstate-final  slvt-share

The clean checkout lay outside the project's workspace, so ``lock`` had no locked copy to compare with; the release
run on the same layout compared it and passed (record ``release``). The layout is the same as that of the working
build in which the DRC draws ran: the final DEF has the same checksum, and KLayout finds the two GDS files identical
(they differ only in the time stamps of their cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (``signoff-final``)
     - r17
   * - Setup slack, ``func`` and ``mbist`` at SS
     - +27.3 ps
     - +32.8 ps
   * - Hold slack at FF, every mode
     - +18.2 ps
     - +15.8 ps
   * - Shift setup at SS
     - +613.2 ps
     - +627.2 ps
   * - Power on the virus run (TT)
     - 42.04 mW
     - 42.33 mW
   * - Static drop VDD / VSS
     - 0.97% / 0.77%
     - 1.00% / 0.73%
   * - Cells after synthesis / placed
     - 35,561 / 43,240
     - 35,642 / 43,779
   * - Utilization after global placement / after layout
     - 53.04% / 54.8%
     - 53.21% / 54.9%
   * - Clock skew at SS / FF
     - 25.9 ps / 22.5 ps
     - 28.0 ps / 29.3 ps
   * - Mean clock latency at SS, clock-pin slew
     - 258 ps, 26.2 ps
     - 260 ps, 28.0 ps
   * - ``rtl`` compare points on random cycles
     - 39, with a ``[[retimed]]`` entry
     - 0, no entry
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.8% / 99.0%
     - 100% / 99.2%
   * - Testbench runs
     - 10
     - 12
   * - DRC markers in stock rules (60 windows)
     - 43,185 in 12 rules
     - 43,128 in 14 rules

Worst paths
-----------

Setup at SS is the same in ``func`` and ``mbist``, since the BIST paths have more slack than the functional ones.
The five worst ends:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack
   * - ``u_nc.block_group[0]``
     - ``u_decide.length_bits_q[13]``
     - nC resolver to decision (candidate length)
     - +32.8 ps
   * - ``gen_lane[3].u_lane.level_suffix[1][1]``
     - ``gen_lane[3].u_lane.level_sum[9]``
     - lane 3 (level lengths)
     - +33.8 ps
   * - ``u_decide.luma_sum_q[1]``
     - ``u_decide.base_plain_q[15]``
     - decision (prepared base length)
     - +34.2 ps
   * - ``u_decide.luma_sum_q[1]``
     - ``u_decide.base_plain_q[14]``
     - decision (prepared base length)
     - +35.0 ps
   * - ``gen_lane[2].u_lane.level_suffix[1][1]``
     - ``gen_lane[2].u_lane.level_sum[9]``
     - lane 2 (level lengths)
     - +35.2 ps

Hold at FF, the same in every mode:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack
   * - ``in_coeff[98]``
     - ``u_input.skid_q[198]``
     - input stage (port register)
     - +15.8 ps
   * - ``reg_wdata[11]``
     - ``u_regs.wdata_q[11]``
     - register port (port register)
     - +15.8 ps
   * - ``gen_lane[0].u_lane.block[252]``
     - ``gen_lane[1].u_lane.held_run_bits[1][2]``
     - lanes 0 to 1
     - +16.2 ps
   * - ``in_coeff[3]``
     - ``u_input.skid_q[103]``
     - input stage (port register)
     - +16.2 ps
   * - ``in_coeff[3]``
     - ``u_input.port_q[103]``
     - input stage (port register)
     - +16.9 ps

A period 5% shorter (844.4 ps) takes 44.4 ps from every path, so all five setup ends above would fail by about 10 ps,
with more in the band up to 44 ps behind them. We would change, in this order:

- The candidate length (``hdr + base + ac_part``) waits for the chroma AC block's group from the nC resolver and then
  runs two adders in series. Keeping the running chroma AC sum and the header field in carry-save form, as the luma sum
  now is, leaves one carry-propagate add after the group select.
- The lane's level-length sum adds the four suffix-dependent level lengths in the cycle after the suffixes are known.
  Splitting that sum over two cycles costs one cycle of lane latency, which the decision latency (13 cycles against
  the limit of 14) can take at four lanes, but not at three, where it is already 14.
- ``base_plain_q`` adds the luma sum to the run and QP lengths; taking ``luma_sum_q`` as its two carry-save rows into
  that add removes one carry chain.
- Only 3.4% of the cells are SLVT against the 35% allowed, so a Vt swap on the last 5% of each failing path is
  available before any RTL change, and the placed paths from the BIST controller to bank 3 (the worst before the tree
  in r17) would get their enable registered locally in each bank.

Hold is set by the port registers of the input stage and the register port, which take the budgets' zero minimum
delay; a shorter period leaves them as they are.

Not checked here
----------------

The release run (record ``release``) repeated sign-off with the release bars. DRC beyond the default draw is in
``drc-coverage``. The SRAM figures rest on a typical view, and LVS takes the SRAMs as black boxes.
