Clock buffers of the compact derivative
======================================

Both layouts take their trunk from ``flow/cts.tcl``: a root buffer under the ``clk`` pin, a trunk along the middle
band and one tap in each of the five slices, with the leaf trees from the tree builder under the taps and under
every clock gate. The derivative (r58, DEF sha256 ``73fc64ebf63761e1...``) ends with 598 clock buffers against 515
on release 1.4's layout (r58, ``f594b82f391643ee...``). We traced both final DEF files from the clock ports with
``scripts/clock_tree.py``, which counts every buffer by the tap and clock gate it hangs under, by level and by the
step that placed it, and read the tree builder's log of each (``4_1_cts.log``).

The trunk is not the cause. The six buffers of ``flow/cts.tcl`` are the same in both, and the trunk is shorter in
the narrower outline (221 um of wire against 252 um). No clock buffer was added after the tree: every one is the
builder's (``clkbuf_*``) or one of the six, the builder's ``-repair_clock_nets`` changes nothing (LPN-0012), and the
ten SRAM gates hang on their taps with no buffer below them in either layout. The whole difference is in the
builder's leaf trees, 592 buffers against 509.

Cause
-----

The derivative's leaf clusters are smaller. Its 406 leaves that drive registers hold 20.3 sinks each on average over
26.6 um of wire, against 355 leaves of 23.2 sinks over 31.6 um on release 1.4's layout. It has 51 more such leaves,
7 more that drive only clock gates, 30 more buffers above them and a tree one level deeper (8 against 7). Both
builder runs give the same aim for a leaf, 37.5 ps of slew at the registers. Timed with OpenROAD on each final DEF
and its SPEF at SS, the derivative's leaves meet it but for 28, at 38.8 ps at most, while 139 of release 1.4's
leaves exceed it, up to 46.0 ps (the builder's own reports: 37.7 and 45.1 ps). Release 1.4's tree thus reaches its
registers with fewer and larger clusters that miss the aim, and the derivative's with more clusters that meet it.
The builder's reports do not say why it held the aim in one layout and not in the other.

Most of the difference lies in three places:

- The input stage's two gated trees, ``u_gate_skid`` and ``u_gate_port`` (356 registers each along the south band),
  take 40 buffers against 18. On release 1.4's layout each is one buffer over eight leaves of 38 to 48 registers
  (54 to 68 um of wire, up to 44 ps). In the derivative each has a second level, one buffer over three over 15 or
  17 leaves, mostly of 20 to 32 registers (19 to 50 um). There, 18 and 20 of their registers also stand outside the
  input band (above y = 25 um, most of them near the north edge), and get small leaves of their own (4 to 11
  registers).
- The control region's trees (the tap net and the gates of ``u_nc``, ``u_regs``, ``u_decide`` and ``u_mbist``)
  take 343 buffers against 310, with the same sinks in a region 8.6 um lower.
- The lane taps' own trees take 63 buffers against 46. The few ungated registers on a lane tap (8 to 48) are
  delayed by chains of small buffers to the latency of the gated registers, and the chains follow the gated trees
  that hang on the same tap. The placer put the input stage's gates in lanes 1 and 2 of the derivative (x = 173.7
  and 227.3 um at placement) against lane 0 on release 1.4's layout (127.3 and 126.1 um), so their deeper trees
  now hang on the taps of lanes 1 and 2, whose chains grew by 14 and 10 buffers, while lane 3's shrank by 12.

The store's gated trees add 11 and the lanes' 6, and ``reg_clk`` (56 registers) takes 5 fewer.

.. list-table:: Clock buffers by tree, from ``scripts/clock_tree.py``
   :header-rows: 1

   * - Tree
     - Placed by
     - Release 1.4
     - Derivative
     - Change
   * - Root and five taps
     - ``flow/cts.tcl``
     - 6
     - 6
     - 0
   * - Control tap net (686 registers, the gates' balance)
     - tree builder
     - 115
     - 133
     - +18
   * - Control gates (``u_nc``, ``u_regs``, ``u_decide``, ``u_mbist``)
     - tree builder
     - 195 (108, 52, 30, 5)
     - 210 (118, 52, 33, 7)
     - +15
   * - Input stage gates (``u_input``)
     - tree builder
     - 23
     - 44
     - +21
   * - Store gates (``u_store``)
     - tree builder
     - 71
     - 82
     - +11
   * - Lane gates (``gen_lane``)
     - tree builder
     - 44
     - 50
     - +6
   * - Lane tap nets (lanes 0 to 3)
     - tree builder
     - 46 (17, 6, 5, 18)
     - 63 (22, 20, 15, 6)
     - +17
   * - SRAM gates on the taps (ten ICGx4)
     - 
     - 0
     - 0
     - 0
   * - ``reg_clk``
     - tree builder
     - 15
     - 10
     - -5
   * - Repair of clock nets after the tree
     - 
     - 0
     - 0
     - 0
   * - All
     - 
     - 515
     - 598
     - +83

.. list-table:: ``clk`` buffers by level below their tap, and the leaves
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Derivative
   * - Level 1, 2, 3
     - 26, 158, 247
     - 27, 114, 370
   * - Level 4, 5, 6
     - 54, 9, 0
     - 61, 8, 2
   * - Leaves that drive registers
     - 355
     - 406
   * - Registers a leaf, mean
     - 23.2
     - 20.3
   * - Wire a leaf, mean and largest
     - 31.6 um, 84.2 um
     - 26.6 um, 68.8 um
   * - Slew at the registers of a leaf at SS, mean and largest
     - 34.8 ps, 46.0 ps
     - 32.4 ps, 38.8 ps
   * - Leaves over the builder's 37.5 ps
     - 139
     - 28

The lines of the two builder runs (``4_1_cts.log``, release 1.4's first):

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers (...)
   [INFO FLW-0941] Clock tap control: 782 sinks          [INFO FLW-0941] Clock tap control: 781 sinks
   [INFO FLW-0941] Clock tap lane1: 18 sinks             [INFO FLW-0941] Clock tap lane1: 24 sinks
   [INFO FLW-0941] Clock tap lane2: 17 sinks             [INFO FLW-0941] Clock tap lane2: 18 sinks
   [INFO CTS-0018]     Created 494 clock buffers.        [INFO CTS-0018]     Created 582 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 7.   [INFO CTS-0017]     Max level of the clock tree: 8.
   [INFO CTS-0100]  Leaf buffers 393                     [INFO CTS-0100]  Leaf buffers 453
   [INFO CTS-0901]  Latency 292.2 - 320.4 ps, skew 28.2 ps, largest slew at a register 45.1 ps, wire 16304 um
   [INFO CTS-0901]  Latency 286.3 - 307.3 ps, skew 21.0 ps, largest slew at a register 37.7 ps, wire 15334 um
   reg_clk: Created 15 clock buffers, leaf buffers 11    reg_clk: Created 10 clock buffers, leaf buffers 9

The builder counts its leaves in its own way (393 and 453, 60 apart). With the six buffers of ``flow/cts.tcl``,
494 + 15 + 6 = 515 and 582 + 10 + 6 = 598, the figures of ``scripts/layout_census.py``.

Script
------

``scripts/clock_tree.py`` takes final DEF files as ``name=path`` and prints the tables above, the cells of the tree
and the leaves' wire. It is reusable for any layout of the block. It exited 1 on a copy of release 1.4's DEF with
the driver of ``clk_lane2`` taken out ("clock net clk_lane2 has no driver") and on a copy with every clock net
marked as signal ("no clock net"). The leaf slew came from a separate OpenROAD session on each final DEF and SPEF
with the SS libraries and both clocks propagated, and is not part of the script.

Not examined
------------

- How the builder sizes its clusters, and why it kept release 1.4's above its aim. Its reports give the aim and
  the result only.
- The clock power of each tree. The derivative's virus and typical power stay under release 1.4's (record
  ``release15``), but the 83 buffers (6.4 um2) were not priced on their own.
- Whether a setting (a cluster size or a leaf slew) would bring the derivative back to release 1.4's count. No
  layout was built for this record.
