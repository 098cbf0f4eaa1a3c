Runs
====

Each row is one run of the flow. Setup and hold are the worst slacks in ps at SS (setup) and FF (hold) in ``func``
unless the row says otherwise, from the flow's own timing at the stage reached. Overflow is global-route overflow,
DRC the detailed router's violations, and area the utilization (cells, taps and macros over the core). The record
named in the last column gives the paths, cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - p1, first real netlist, no region guides
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.9%
     - ``place-regions``
   * - p2, region guides for control region and lanes
     - detailed placement
     - -28.7 (mbist -57.3)
     - -48.5
     - n/a
     - 0 (estimate)
     - n/a
     - 53.9%
     - ``place-regions``
   * - r1, flow SDC attempts (three placements)
     - placement
     - -2,597 to +14.1
     - 0
     - n/a
     - n/a
     - n/a
     - 54%
     - ``flow-sdc``
   * - r2, ICGx1 SRAM gates
     - clock tree
     - -0.3
     - n/a
     - +2.1
     - n/a
     - n/a
     - 56.7%, 5,966 hold buffers
     - ``cts-sram-gate``
   * - r3, ICGx4 SRAM gates, earlier netlist
     - final
     - +27.2
     - 0
     - +11.5
     - 0
     - 0
     - 56%
     - ``cts-sram-gate``
   * - r4, mbist setup pass over the whole design
     - clock tree, stopped
     - -232 (580 ends)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bist-setup``
   * - r5, mbist pass at global route with ideal clocks
     - global route, stopped
     - -86.4
     - n/a
     - 7,517 hold buffers added
     - n/a
     - n/a
     - n/a
     - ``bist-setup``
   * - r6, new netlist, kit layer reserve 0.25
     - final
     - +24.2
     - 0
     - met
     - 1
     - 0
     - n/a
     - ``grt-overflow``
   * - r7, region guides for the bank wrappers
     - global route, rejected
     - n/a
     - n/a
     - n/a
     - 10
     - n/a
     - n/a
     - ``grt-overflow``
   * - r8, reserve 0.15 on M5 to M7 over the SRAM row
     - final
     - +16.8
     - 0
     - met
     - 0
     - 0
     - n/a
     - ``grt-overflow``
   * - r9, standard commands only, hold margin 10 ps
     - final
     - +7.8
     - 0
     - +1.8 (SS +0.6)
     - 0
     - 0
     - n/a
     - ``routed-hold``
   * - r10, hold margin 20 ps
     - final
     - +19.5 (mbist +15.4)
     - 0
     - +8.9 (SS +19.8)
     - 0
     - 0
     - 55.7%
     - ``routed-hold``
   * - r11, chain ends off synchronizer first stages, outline frozen
     - final
     - +13.9
     - 0
     - +10.3
     - 0
     - 0
     - 56.0%
     - ``signoff-1``
   * - r12, port buffers on (``build/flow_r12``)
     - final
     - +14.9
     - 0
     - +13.9
     - 0
     - 0
     - 56.0%
     - ``signoff-1``
   * - r13, ``make signoff`` from a clean folder (scan outputs unbuffered)
     - final, sign-off FAIL
     - +28.6 (sign-off)
     - 0
     - +16.6 (sign-off)
     - 0
     - 0
     - 54.1% after global placement
     - ``outline``
   * - r14, added straps over the input band and lanes (``build/ir_flow``)
     - final
     - +19.9 (mbist +9.5)
     - 0
     - +11.7
     - 0
     - 0
     - 56%
     - ``ir-after``
   * - r15, outline sized from the area after global placement
     - final
     - +21.2
     - 0
     - +18.5
     - 0
     - 0
     - 53.0% after global placement, 54.8% final
     - ``outline``
   * - r16, spare cells, unpacked arrays with descending ranges (``build/flow_r16``)
     - final, sign-off without the function checks
     - +24.1 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - 55.0% final
     - ``spares``, ``rtl-pairing``
   * - r17, carry-save products and luma sum; ``make signoff`` from a clean checkout of ``2a3cbe1``
     - final, SIGNOFF PASS
     - +32.8 (sign-off)
     - 0
     - +15.8 (sign-off)
     - 0
     - 0
     - 53.21% after global placement, 54.9% final
     - ``closure``, ``drc-coverage``, ``release``
   * - r18, ECO 1 on the r17 layout, touched nets routed alone (attempt 1, ``build/flow``, variant ``eco1``)
     - ECO routed
     - n/a
     - n/a
     - n/a
     - 0
     - 0, but 30 nets changed
     - 54.9% final
     - ``eco1``
   * - r18, ECO 1 with every other net held (attempt 2)
     - ECO routed, sign-off without the function checks
     - +32.8 (sign-off)
     - 0
     - +15.8 (sign-off)
     - 0
     - 3 (sign-off ``routing``, M5 keep-out)
     - 54.9% final
     - ``eco1``
   * - r18, ECO 1 held and checked, ``net2268`` guarded (attempts 3 and 4)
     - ECO routed, sign-off ``routing``, ``frozen``, drc seeds, function checks
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 54.9% final
     - ``eco1``
   * - r19, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``111328d``: release 1.0 rebuilt (DEF as
       r17), then ECO 1 on it
     - final and ECO, SIGNOFF PASS on both configurations
     - +32.8 (sign-off, both)
     - 0
     - +15.8 (sign-off, both)
     - 0
     - 0
     - 54.9% final, both
     - ``eco1``, ``closure``
   * - r20, ``make signoff`` from a clean checkout of the tag ``v1.1`` (``f30ce9d``)
     - final and ECO, SIGNOFF PASS on both, ``record`` 19 of 19 on each
     - +32.8 (sign-off, both)
     - 0
     - +15.8 (sign-off, both)
     - 0
     - 0
     - 54.9% final, both
     - ``eco1``
   * - r21, release 1.2: ``make layout`` of the folded RTL with seven-background BIST, the same scripts as release 1.0
     - final, sign-off's timing, function, logic and layout checks passing
     - +30.0 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 53.49% placed, 56% final
     - ``release12``
   * - r22, ``make frame``: release 1.0 rebuilt from ``v1.0`` (DEF as r17), frozen check and frame comparison of r21
     - frozen 8 of 8, SRAMs, grid and abstract equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release12``
   * - r23, ``signoff run --only drc --seed N`` on the r21 layout, seventeen seeds chosen to cover the row windows
     - drc only; all seventeen passing, 219 of 222 row windows drawn with the default
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``release12``
   * - r24, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``2937602`` (release 1.2, DEF as r21)
     - final, SIGNOFF PASS, every project check passing
     - +30.0 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 53.49% placed, 55.6% final
     - ``release12``
   * - r25, ``signoff run signoff/cbe.toml --release`` on the r24 layout
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19, pending list empty
     - +30.0 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 55.6% final
     - ``release12``
   * - r26, ``make signoff`` from a clean checkout of the tag ``v1.2`` (``b273cc1``)
     - final, SIGNOFF PASS, 30 checks, ``record`` 19 of 19, DEF as r24
     - +30.0 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 55.6% final
     - ``release12``
   * - r27, release 1.2 rebuilt from ``v1.2`` (DEF as r21), sign-off ``slack`` of ``cbe_1200`` at 833.3 ps
     - final, sign-off ``slack`` only
     - -25.5 (sign-off, 833.3 ps; 21 endpoints)
     - -215.3 (sign-off)
     - +14.8 (sign-off)
     - 0
     - 0
     - 55.55% final
     - ``release13``
   * - r28, synthesis and layout at 833.3 ps, release 1.2 RTL and frame
     - final; its sign-off run was cut off by a stop of the machine, and its build lost
     - +9.7 (flow, final report)
     - 0
     - +8.8 (flow)
     - n/a
     - n/a
     - n/a
     - ``release13``
   * - r29, r28's scripts with the SLVT tables of each repair step
     - final, sign-off ``slack,clocks,electrical`` of both configurations; ``electrical`` fails on ``in_valid``'s buffer
     - +16.1 at 833.3 ps, +71.6 at 888.8 ps (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - 0
     - n/a
     - ``release13``
   * - r30, input ports' buffers restored after global placement
     - final; full sign-off of both configurations passes every check but ``record``
     - +16.9 at 833.3 ps, +72.4 at 888.8 ps (sign-off)
     - 0
     - +17.4 (sign-off)
     - 0
     - 0
     - 53.58% placed, 55.42% final
     - ``release13``
   * - r31, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``9cf4ce5`` (release 1.3, DEF as r30)
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, every project check passing
     - +72.4 at 888.8 ps, +16.9 at 833.3 ps (sign-off)
     - 0
     - +17.4 (sign-off)
     - 0
     - 0
     - 53.58% placed, 55.42% final
     - ``release13``
   * - r32, DRC of the r30 layout (DEF as r31) over release 1.2's seventeen seeds, ``--only drc --seed N``
     - ``drc`` PASS in every run; with r31's default draw 218 of the 222 row windows drawn
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
     - ``release13``
   * - r33, ``make frame`` from a clean clone of ``da9be68``: r31's layout, views of both grades, release 1.0 from ``v1.0``
     - frozen check PASS, SRAM places, supply wiring and abstract equal; every view read back
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
     - ``release13``
   * - r34, ``signoff run`` of ``cbe`` and ``cbe_1200`` with ``--release`` on r31's layout
     - SIGNOFF PASS at both grades, 30 checks each, ``record`` 19 of 19 each, pending list empty
     - +72.4 at 888.8 ps, +16.9 at 833.3 ps (sign-off)
     - 0
     - +17.4 (sign-off)
     - 0
     - 0
     - 55.42% final
     - ``release13``
   * - r35, ``make signoff`` from a clean checkout of the tag ``v1.3`` (``8056a6b``)
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, 30 checks each, ``record`` 19 of 19 each, DEF as r31
     - +72.4 at 888.8 ps, +16.9 at 833.3 ps (sign-off)
     - 0
     - +17.4 (sign-off)
     - 0
     - 0
     - 55.42% final
     - ``release13``
   * - r36, release 1.3 rebuilt on ``main`` (DEF as r31), and the typical run's power at both grades on it
     - final; power only, 24.78 mW at 1.2 GHz and 22.87 mW at 1.125 GHz on the typical run
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
     - ``release14``
   * - r37, SRAM clock gates on the slice taps, scan-in hold pass at 5 ps
     - final; 612 hold buffers padded onto scan-in pins that met the margin
     - +10.5 (flow, global route)
     - 0
     - +11.8 (flow)
     - 0
     - n/a
     - n/a
     - ``release14``
   * - r38, r37 with the scan-in pass mending only pins under its margin
     - final, sign-off ``slack,electrical,power`` at 1.2 GHz: 44.70 mW, 633 hold and 603 clock buffers
     - +22.2 at 833.3 ps (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - n/a
     - ``release14``
   * - r39, scan-in margin 10 ps, power recovery after global routing
     - final, sign-off ``slack,electrical,power`` at 1.2 GHz: 44.54 mW
     - +21.5 at 833.3 ps (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - n/a
     - ``release14``
   * - r40, first gated RTL of the four units on r39's flow
     - final, sign-off ``slack,electrical,power`` at 1.2 GHz: 37.60 mW
     - +18.0 at 833.3 ps (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 55% final
     - ``release14``
   * - r41, the merged gated branches (tag stages gated), r39's flow
     - final, sign-off ``slack,electrical,power,clocks`` at 1.2 GHz and ``slack,power`` at 1.125 GHz, typical run at both
     - +19.0 at 833.3 ps, +74.5 at 888.8 ps (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 55% final
     - ``release14``
   * - r42, the final gated RTL (tag stages on the free-running clock), r39's flow
     - final, sign-off ``slack,power`` at 1.2 GHz: 38.17 mW; typical 17.50 and 15.98 mW; function checks at both grades
     - +24.7 at 833.3 ps (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 53.68% placed, 55.07% final
     - ``release14``
   * - r43, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``8d2278a`` (release 1.4, DEF as r42)
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, every project check passing; virus 36.05 and 38.17 mW
     - +80.2 at 888.8 ps, +24.7 at 833.3 ps (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 53.68% placed, 55.07% final
     - ``release14``
   * - r44, r43 with the BIST-mode setup pass kept to the cells of the paths it mends
     - final, sign-off ``slack,power`` at both grades: 35.87 and 37.99 mW, SLVT 3.9%; typical run at both grades
     - +70.7 at 888.8 ps, +15.2 at 833.3 ps (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 53.68% placed, 55.02% final
     - ``release14``
   * - r45, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``0d9f01b`` (release 1.4, DEF as r44)
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, every project check passing
     - +70.7 at 888.8 ps, +15.2 at 833.3 ps (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 53.68% placed, 55.02% final
     - ``release14``
   * - r46, ``signoff run`` of ``cbe`` and ``cbe_1200`` with ``--release`` on r45's layout
     - SIGNOFF PASS at both grades, 30 checks each, ``record`` 19 of 19 each, pending list empty
     - +70.7 at 888.8 ps, +15.2 at 833.3 ps (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 55.02% final
     - ``release14``
   * - r47, ``make frame`` in r45's clone: views of both grades, release 1.0 from ``v1.0``
     - frozen check PASS, SRAM places, supply wiring and abstract equal; every view read back
     - as r45
     - 0
     - as r45
     - 0
     - 0
     - as r45
     - ``release14``
   * - r48, ``make signoff`` from a clean checkout of the tag ``v1.4`` (``6ab3ef3``)
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, 30 checks each, ``record`` 19 of 19 each, DEF as r45
     - +70.7 at 888.8 ps, +15.2 at 833.3 ps (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 55.02% final
     - ``release14``
   * - r49, DRC of the release layout (r45) over eighteen seeds chosen on r43, ``--only drc --seed N``
     - ``drc`` PASS in every run; with r45's default draw 220 of the 222 row windows drawn
     - as r45
     - 0
     - as r45
     - 0
     - 0
     - as r45
     - ``release14``
   * - r50, ``signoff run signoff/cbe.toml --only mutants`` on the release RTL, after the release
     - mutants PASS, 2 of 2 items; the same three survivors as r45
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release14``
   * - r51, ``make signoff`` in a clone at the tag ``v1.4`` (``d375139``) with its tags deleted
     - final, SIGNOFF PASS for ``cbe`` and ``cbe_1200``, 30 checks each, ``record`` 19 of 19 each, DEF as r45
     - +70.7 at 888.8 ps, +15.2 at 833.3 ps (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 55.02% final
     - ``release14``
   * - r52, ``make frame`` in r51's clone: release 1.0 from its commit, views of both grades
     - frozen check PASS, SRAM places, supply wiring and abstract equal; every view read back
     - as r45
     - 0
     - as r45
     - 0
     - 0
     - as r45
     - ``release14``
   * - r53, the compact derivative's first layout (252 rows, abutted SRAM pairs), attempt 1
     - final; overflow at global route 6 tracks on 2 edges
     - +10.9 (flow, 833.3 ps)
     - 0
     - +10.0
     - 6
     - 0
     - 67.73% placed, 69.16% final
     - ``release15``
   * - r54, sign-off of r53 at both grades (``cbe_compact``, ``cbe_compact_1200``)
     - every check passed but ``record`` (no rows yet)
     - +72.7 (1.125 GHz), +17.2 (1.2 GHz)
     - 0
     - +7.8
     - 6
     - 0
     - 69.16% final
     - ``release15``
   * - r55, ``make compact-typical`` on r53's layout
     - typical power 15.85 mW and 17.36 mW, both goals met
     - as r54
     - 0
     - as r54
     - 6
     - 0
     - as r54
     - ``release15``
   * - r56, ``make compact-views`` and ``make views`` on r53's and release 1.4's layouts
     - every view written and read back
     - as r54
     - 0
     - as r54
     - 6
     - 0
     - as r54
     - ``release15``
   * - r57, DRC probes of seeds 1 to 130 and full ``drc`` runs of the covering seeds on r53's layout
     - every row window drawn; each full run passes ``drc``
     - as r54
     - 0
     - as r54
     - 6
     - 0
     - as r54
     - ``release15``
   * - r58, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``7232b10``
     - SIGNOFF PASS for ``cbe``, ``cbe_1200``, ``cbe_compact`` and ``cbe_compact_1200``, every project check
     - +72.7, +17.2 (derivative); as r45 (release 1.4)
     - 0
     - +7.8 (derivative)
     - 6
     - 0
     - 69.16% (derivative), 55.02%
     - ``release15``
   * - r59, ``make signoff SIGNOFF_FLAGS=--release`` in a clone of ``d056da0`` (tag ``v1.5``) without tags
     - SIGNOFF PASS for all four configurations, 30 passed each; both DEF files as r58
     - as r58
     - 0
     - as r58
     - 6
     - 0
     - as r58
     - ``release15``
   * - r62, ``.ci/run`` with an empty ``HOME`` in a clone of ``d056da0`` without tags
     - passed (19 minutes); at ``0bf1c14`` it had failed in ``make compact-placed``
     - as r58
     - 0
     - as r58
     - 6
     - 0
     - 67.73% placed (derivative)
     - ``release15``
   * - r63, sign-off's timing checks with ``capture`` at 1.2 GHz on release 1.5's layouts
     - ``capture`` equal to ``func`` at every corner on both layouts
     - +15.2, +17.2 (both modes)
     - 0
     - +4.8, +7.8
     - as r58
     - 0
     - as r58
     - ``release16``
   * - r64, both layouts with the narrowed reset false path (commit ``98974bb``)
     - routed; ``make reset-timing`` passes, and fails on release 1.5's layout
     - +8.5 (full-size), +14.7 (derivative), the flow's own at 833.3 ps
     - 0
     - as r67
     - 0
     - 0
     - as r67
     - ``release16``
   * - r66, sign-off of ``cbe_1200`` and ``cbe_compact_1200`` on r64
     - every check passed but ``record`` (new mode)
     - +11.6, +18.0
     - 0
     - +6.7, +6.4
     - 0
     - 0
     - 54.87%, 69.09%
     - ``release16``
   * - r67, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``7503b62``
     - SIGNOFF PASS for all four configurations, with ``capture``; every project check passed
     - +67.1, +11.6 (full-size); +73.5, +18.0 (derivative)
     - 0
     - +6.7, +6.4
     - 0
     - 0
     - 54.87%, 69.09%
     - ``release16``
   * - r68, r69, the scan test and the stuck-at coverage of r64's netlists
     - scan test passed on both layouts at both grades in both simulators; stuck-at 89.10% and 89.11% of testable faults
     - as r67
     - 0
     - as r67
     - 0
     - 0
     - as r67
     - ``release16``
   * - r71, DRC windows of r64's layouts
     - 30 full ``drc`` runs, each passing; 221 of 222 and 157 of 157 row windows drawn
     - as r67
     - 0
     - as r67
     - 0
     - 0
     - as r67
     - ``release16``
   * - r72, ``make signoff SIGNOFF_FLAGS=--release`` in a clone of ``6e5e99a`` (tag ``v1.6``) without tags
     - SIGNOFF PASS for all four configurations, 30 passed each; both DEF files as r67
     - as r67
     - 0
     - as r67
     - 0
     - 0
     - as r67
     - ``release16``
   * - r73 to r75, ``make frame``, the views, typical power and ``.ci/run`` with an empty ``HOME``
     - frame held; views read back; typical power within goals; CI passed
     - as r67
     - 0
     - as r67
     - 0
     - 0
     - as r67
     - ``release16``
   * - r76, both layouts with the ``ERR_KIND`` mend and release 1.6's flow
     - full-size: stopped at the port check after global routing (``in_qp[4]`` without its buffer); derivative routed
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``release17``
   * - r77, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``55c30bd``
     - SIGNOFF PASS for all four configurations; every project check passed
     - +78.5, +23.0 (full-size); +74.4, +18.9 (derivative)
     - 0
     - +8.5, +7.4
     - 0
     - 0
     - 54.52%, 69.05%
     - ``release17``
   * - r78, ``make typical``, ``make compact-typical`` and ``make frame`` on r77's layouts
     - typical power within its goals on both layouts; frame held (frozen 8 of 8, SRAM places, supply wiring and abstract identical)
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r79, ``.ci/run`` with an empty ``HOME`` in a clone of ``6d7133c`` without tags
     - passed in 1,108 s
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r80, ``make signoff SIGNOFF_FLAGS=--release`` in a clone of ``34726fc`` (tag ``v1.7``) without tags
     - SIGNOFF PASS for all four configurations, 30 passed each; both DEF files as r77
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r81, ``make scan-capture-fails``, ``make compact-views`` and ``make stuck-at-sample`` in r77's clone
     - the scan test fails on a swapped chain and a reset pulse; the derivative's views read back; the fault sample
       of 20 agrees with the simulator
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r82, ``.ci/run`` with an empty ``HOME`` in a clone of ``88db151`` without tags
     - passed in 1,278 s
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r83, ``.ci/run`` with an empty ``HOME`` in a clone of ``2740f34`` without tags
     - passed in 1,047 s
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r84, probes of the locked bench's null-handle stop: twelve coverage runs side by side, translations, reruns
     - every run passed; the translation keeps the short circuit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release17``
   * - r85, stuck-at coverage of r77's netlists with 1,800 s of test generation on four jobs
     - 88.94% and 88.98% of the testable faults, against 98%
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r86, ``make stuck-at-sample`` and ``make scan-capture-fails`` on the derivative's netlist in r77's clone
     - 20 sampled faults agree; 13 of 64 patterns fail with the swapped chain, and the reset pulse fails the test
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r87, sign-off's ``drc`` with 15 and 13 further seeds on r77's layouts
     - every run passed; row windows drawn 221 of 222 and 153 of 157
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r88, ``.ci/run`` with an empty ``HOME`` in a clone of ``9a19c80`` without tags
     - passed in 975 s
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r89, the lost short circuit of sign-off's coverage build: a clone at ``/var/cache/cbe-ci89``, translations
       into 51 build folders of 30 to 130 characters, ``make function`` with the pending row and the stand-in check
     - reproduced for ``cbe_1200``; the bitwise ``|`` at folder lengths 56 to 74, 92 to 102 and 116 to 118
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release17``
   * - r90, ``.ci/run`` with an empty ``HOME`` in a clone of ``3bdf207`` without tags at ``/var/cache/cbe-ci89``
     - passed in 979 s, ``cbe_1200``'s coverage OPEN and the stand-in check passing
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r91, ``signoff run signoff/cbe.toml --release`` on r80's layouts with the pending row
     - SIGNOFF PASS, 30 passed, with a note that nothing fails under the row
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``release17``
   * - r92, ``make function`` in ``/var/cache/cbe-ci89`` with the old bench, then with ``dd7eb12``'s at the same path; a probe translating both into build folders of 30 to 130 characters
     - old bench: ``cbe_1200`` coverage OPEN on the null handle, ``|`` in 31 of 101 folders; new bench: five groups pass at both grades, the handle tested alone in all 101
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-handle``
   * - r93, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``dd7eb12``
     - stuck-at and scan test stopped on the SAT solver's missing headers; run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-handle``
   * - r94, ``.ci/run`` with an empty ``HOME`` in a clone of ``dd7eb12`` without tags
     - passed in 1,390 s
     - as r77
     - 0
     - as r77
     - 0
     - 0
     - as r77
     - ``bench-handle``
   * - r95, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``dd7eb12`` without tags
     - SIGNOFF PASS for all four configurations, 30 passed each, every project check passing; release 1.7's DEF checksums
     - +78.5, +23.0 (full-size); +74.4, +18.9 (derivative)
     - 0
     - +8.5, +7.4
     - 0
     - 0
     - 54.52%, 69.05% (r77's, same DEF)
     - ``bench-handle``
   * - r96, ``make typical`` and ``make compact-typical`` in r95's clone
     - 15.838, 17.345, 15.724 and 17.228 mW, each within its goal
     - as r95
     - 0
     - as r95
     - 0
     - 0
     - as r95
     - ``bench-handle``
   * - r97, ``.ci/run`` with an empty ``HOME`` in a clone of ``2877c4a`` without tags
     - passed in 1,260 s
     - as r95
     - 0
     - as r95
     - 0
     - 0
     - as r95
     - ``bench-handle``
