Runs
====

Each row is one run of the flow or of sign-off. Slack is in ps at SS for setup and at
FF for hold, with 30 ps of setup uncertainty and 5% derates. Area is the standard
cells' and macros' area placed in the core at that stage. A record of each run that
decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - Commit
     - Revision
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 38d09f8
     - base, 368 rows
     - global route after placement
     - -21.4
     - -305
     - -9.9
     - 35
     - not routed
     - 10,148
     - ``trial-placement.rst``
   * - 38d09f8
     - base, 368 rows, pins by port
     - global route after placement
     - not read
     - not read
     - not read
     - 266
     - not routed
     - 10,148
     - ``pin-order.rst``
   * - 99725e1
     - base, 368 rows
     - sign-off, failed (structure, drc, ir, record)
     - +22.1
     - 0
     - +7.3
     - 0
     - 0 router, 232 deck
     - 10,148
     - ``first-full-pass.rst``
   * - 642b902
     - base, 360 rows
     - GDS
     - +24.1
     - 0
     - +7.5
     - 0
     - 0
     - 10,136
     - ``outline-freeze.rst``
   * - 642b902
     - final, 360 rows
     - GDS
     - +25.2
     - 0
     - +6.9
     - 0
     - 0
     - 10,202
     - ``outline-freeze.rst``
   * - 642b902 with grid A
     - base
     - grid, power, IR, DRC, LVS, routing
     - +19.1
     - 0
     - +6.7
     - 0
     - 0
     - 10,149
     - ``power-grid.rst``
   * - 642b902 with grid B
     - base
     - grid, power, IR, DRC, LVS, routing
     - +32.2
     - 0
     - +7.3
     - 0
     - 0
     - 10,152
     - ``power-grid.rst``
   * - 7357e7f
     - base
     - GDS
     - +32.2
     - 0
     - +7.3
     - 0
     - 0
     - 10,152
     - ``signoff.rst``
   * - 7357e7f
     - final
     - GDS
     - +32.4
     - 0
     - +7.2
     - 0
     - 0
     - 10,193
     - ``signoff.rst``

   * - 38af26c with the registers moved alone
     - base
     - placement
     - -153.9
     - -1,692
     - not read
     - not routed
     - not routed
     - 10,157
     - ``port-registers.rst``
   * - 38af26c with 14.04 um stage regions
     - base
     - route stage, global route
     - +17.7 (repaired)
     - 0
     - +5.0
     - 1
     - not routed
     - 10,157
     - ``port-registers.rst``
   * - 38af26c with 14.04 um stage regions
     - final
     - route stage, global route
     - +11.6 (repaired)
     - 0
     - +3.1
     - 2
     - not routed
     - 10,218
     - ``port-registers.rst``
   * - 38af26c with 14.04 um regions, 5% reserve
     - base
     - GDS
     - +39.8
     - 0
     - +7.3
     - 0
     - 0
     - 10,157
     - ``port-registers.rst``
   * - 38af26c
     - base
     - sign-off, SIGNOFF PASS
     - +56.8
     - 0
     - +4.8
     - 0
     - 0
     - 10,165
     - ``signoff.rst``
   * - 38af26c
     - final
     - sign-off, SIGNOFF PASS
     - +20.4
     - 0
     - +6.2
     - 0
     - 0
     - 10,218
     - ``signoff.rst``
   * - trial, 50 spare groups (not committed)
     - base
     - sign-off, failed (record: figures moved)
     - +23.9
     - 0
     - +6.5
     - 0
     - 0
     - not read
     - ``spare-cells.rst``
   * - trial, 50 spare groups (not committed)
     - eco1, attempt 1
     - ECO stage, routed
     - -141.1
     - -4,410
     - +7.1
     - 0
     - 0
     - the final's
     - ``eco1.rst``
   * - trial, 60 spare groups (as fa2deab)
     - base
     - sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 10,243
     - ``spare-cells.rst``
   * - trial, 60 spare groups (as fa2deab)
     - eco1, attempt 2
     - ECO stage, routed
     - +27.2
     - 0
     - +6.5
     - 0
     - 0
     - the final's
     - ``eco1.rst``
   * - 1cda5de
     - eco1, attempt 2a
     - sign-off, failed (electrical: slew)
     - +27.9
     - 0
     - +6.5
     - 0
     - 0
     - the final's
     - ``eco1.rst``
   * - 843d6c3
     - eco1, attempt 3
     - sign-off, electrical and slack only, failed (slew)
     - +27.6
     - 0
     - +5.9
     - 0
     - not run
     - the final's
     - ``eco1.rst``
   * - bb85595
     - base
     - sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 10,243
     - ``signoff-1.1.rst``
   * - bb85595
     - final
     - sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 10,295
     - ``signoff-1.1.rst``
   * - bb85595
     - eco1, attempt 4
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``signoff-1.1.rst``
   * - 709c819, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 10,243
     - ``release-1.1.rst``
   * - 709c819, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 10,295
     - ``release-1.1.rst``
   * - 709c819, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``release-1.1.rst``
   * - 718cae7
     - fast, attempt 0 (eco1 RTL)
     - placement
     - -70.2
     - -1,790
     - not read
     - not routed
     - not routed
     - 10,403
     - ``speed-grade-trial.rst``
   * - 718cae7
     - fast, attempt 0 (eco1 RTL)
     - global route after the clock tree
     - -12.4
     - -207
     - not read
     - 85
     - not routed
     - 10,403
     - ``speed-grade-trial.rst``
   * - 718cae7 with a crossbar patch
     - fast, attempt 1 (ready at the last gate)
     - global route after the clock tree
     - -44.4
     - -7,869
     - not read
     - not read
     - not routed
     - 10,308
     - ``speed-grade-trial.rst``
   * - 20f49ef
     - fast
     - sign-off, SIGNOFF PASS
     - +17.1
     - 0
     - +5.8
     - 0
     - 0
     - 10,403
     - ``signoff-1.2.rst``
   * - a3edb40, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 10,243
     - ``release-1.2.rst``
   * - a3edb40, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 10,295
     - ``release-1.2.rst``
   * - a3edb40, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``release-1.2.rst``
   * - a3edb40, clean clone
     - fast
     - release sign-off, SIGNOFF PASS
     - +17.1
     - 0
     - +5.8
     - 0
     - 0
     - 10,403
     - ``release-1.2.rst``

   * - working tree between 97e2dae and 72e150a, build 1
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +18.4
     - 0
     - +8.4
     - 0
     - 0
     - 8,676.0 routed cells
     - ``power-recovery.rst``
   * - working tree between 97e2dae and 72e150a, build 2
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +4.0
     - 0
     - +4.6
     - 0
     - 0
     - 8,662.7 routed cells
     - ``power-recovery.rst``
   * - working tree between 97e2dae and 72e150a, build 3
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +9.0
     - 0
     - +5.2
     - 0
     - 0
     - 8,704.9 routed cells
     - ``power-recovery.rst``
   * - working tree between 97e2dae and 72e150a, build 4
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +4.5
     - 0
     - +4.2
     - 0
     - 0
     - 8,553.6 routed cells
     - ``power-recovery.rst``
   * - working tree between 97e2dae and 72e150a, build 5
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +0.2
     - 0
     - +4.1
     - 0
     - 0
     - 8,558.4 routed cells
     - ``power-recovery.rst``
   * - working tree between 97e2dae and 72e150a, build 6
     - fast
     - sign-off placement, power, IR, slack, goals (power goal missed)
     - +9.0
     - 0
     - +4.5
     - 0
     - 0
     - 8,549.6 routed cells
     - ``power-recovery.rst``
   * - 515c84f, build 7
     - fast
     - full sign-off, SIGNOFF OPEN (power goal pending)
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``power-recovery.rst``

   * - 39eb0b0, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 8,699.1 routed cells
     - ``release-1.3.rst``
   * - 39eb0b0, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 8,761.2 routed cells
     - ``release-1.3.rst``
   * - 39eb0b0, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``release-1.3.rst``
   * - 39eb0b0, clean clone
     - fast
     - release sign-off, SIGNOFF FAIL on the pending power goal
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``release-1.3.rst``
   * - before 5130ffd, try 1
     - compact, 336 rows
     - global route (25% reserve)
     - -25.5
     - -113
     - not read
     - 146
     - not routed
     - 10,264
     - ``compact-trial.rst``
   * - before 5130ffd, try 1
     - compact
     - route stage global route, after repair
     - +2.1
     - 0
     - -2.8
     - 1 (at 5%)
     - not routed
     - 10,264
     - ``compact-trial.rst``
   * - before 5130ffd, density cap
     - compact
     - placement failed (taps under the cap)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - ``compact-trial.rst``
   * - before 5130ffd, M2
     - compact
     - detailed route
     - +14.6
     - 0
     - +6.4
     - 0
     - 0
     - not read
     - ``compact-trial.rst``
   * - 5130ffd
     - compact
     - full sign-off, SIGNOFF PASS
     - +27.7
     - 0
     - +7.1
     - 0
     - 0
     - 8,354.7 routed cells
     - ``compact-trial.rst``
   * - 45698c4, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 8,699.1 routed cells
     - ``release-1.4.rst``
   * - 45698c4, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 8,761.2 routed cells
     - ``release-1.4.rst``
   * - 45698c4, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``release-1.4.rst``
   * - 45698c4, clean clone
     - fast
     - release sign-off, SIGNOFF FAIL on the pending power goal
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``release-1.4.rst``
   * - 45698c4, clean clone
     - compact
     - release sign-off, SIGNOFF PASS
     - +27.7
     - 0
     - +7.1
     - 0
     - 0
     - 8,354.7 routed cells
     - ``release-1.4.rst``
   * - 45698c4, clean clone
     - fast
     - tree audit of the routed layout, no build (levers about 1.07 mW against the 1.16 mW gap)
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``fast-tree-audit.rst``
   * - 45698c4, clean clone
     - fast
     - sign-off alone at 7 threads, metered (3,017 s, 16.0 GB)
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``release-1.5.rst``
   * - 1e1de45, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +53.7
     - 0
     - +4.9
     - 0
     - 0
     - 8,699.1 routed cells
     - ``release-1.5.rst``
   * - 1e1de45, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +5.9
     - 0
     - 0
     - 8,761.2 routed cells
     - ``release-1.5.rst``
   * - 1e1de45, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +5.9
     - 0
     - 0
     - the final's
     - ``release-1.5.rst``
   * - 1e1de45, clean clone
     - fast
     - release sign-off, SIGNOFF FAIL on the pending power goal
     - +6.4
     - 0
     - +3.3
     - 0
     - 0
     - 8,534.4 routed cells
     - ``release-1.5.rst``
   * - 1e1de45, clean clone
     - compact
     - release sign-off, SIGNOFF PASS
     - +27.7
     - 0
     - +7.1
     - 0
     - 0
     - 8,354.7 routed cells
     - ``release-1.5.rst``
   * - ba1bf4e, recording run
     - base
     - sign-off, SIGNOFF PASS
     - +29.4
     - 0
     - +5.5
     - 0
     - 0
     - 8,836.9 routed cells
     - ``release-1.6.rst``
   * - ba1bf4e, recording run
     - final
     - sign-off, SIGNOFF PASS
     - +25.4
     - 0
     - +6.4
     - 0
     - 0
     - 8,937.9 routed cells
     - ``release-1.6.rst``
   * - ba1bf4e, recording run
     - eco1
     - sign-off, SIGNOFF PASS
     - +13.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,937.9 routed cells
     - ``release-1.6.rst``
   * - ba1bf4e, recording run
     - fast
     - sign-off, SIGNOFF OPEN on the pending power goal
     - +4.5
     - 0
     - +3.2
     - 0
     - 0
     - 8,621.7 routed cells
     - ``release-1.6.rst``
   * - ba1bf4e, recording run
     - compact
     - sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +4.4
     - 0
     - 0
     - 8,444.2 routed cells
     - ``release-1.6.rst``
   * - e7a74a7, clean clone
     - base
     - release sign-off, SIGNOFF PASS
     - +29.4
     - 0
     - +5.5
     - 0
     - 0
     - 8,836.9 routed cells
     - ``release-1.6.rst``
   * - e7a74a7, clean clone
     - final
     - release sign-off, SIGNOFF PASS
     - +25.4
     - 0
     - +6.4
     - 0
     - 0
     - 8,937.9 routed cells
     - ``release-1.6.rst``
   * - e7a74a7, clean clone
     - eco1
     - release sign-off, SIGNOFF PASS
     - +13.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,937.9 routed cells
     - ``release-1.6.rst``
   * - e7a74a7, clean clone
     - fast
     - release sign-off, SIGNOFF FAIL on the pending power goal
     - +4.5
     - 0
     - +3.2
     - 0
     - 0
     - 8,621.7 routed cells
     - ``release-1.6.rst``
   * - e7a74a7, clean clone
     - compact
     - release sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +4.4
     - 0
     - 0
     - 8,444.2 routed cells
     - ``release-1.6.rst``

The area column is taken at placement, except in the rows of releases 1.3 to 1.6, the tree audit and the
compact part's sign-off, which give the routed standard-cell area of the sign-off command. Slack is at 869 ps for the fast revision. The clock tree, hold buffers and repair raise
the routed base to 10,863 um2 (57% of the core) at commit 7357e7f. Slack in the
sign-off rows is the sign-off command's, and the flow's routed figures for commit
38af26c are +51.3 ps (base) and +14.3 ps (final). Eco1 has no placement of its own, and the
ECO stage rows give that stage's timing of its extracted routes.
