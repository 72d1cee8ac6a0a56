Clock tree audit of the fast part
=================================

The fast part spends 176.76 mW at TT on the four-thread workload against its goal of
175.6 mW, and its register tree has been the stock tree builder since release 1.2. This
audit measures that tree level by level and estimates what a tree built for power could
save, so that a build goes ahead only where the saving exceeds the 1.16 mW gap and the
repair and hold that a new tree costs. It is the fourth attempt at the goal. Its answer
is that no tree is built.

Run
---

``make tree-audit REVISION=fast`` on the fast layout of the release 1.4 clean build of
45698c4 (its base-layer hash equals ``released/fast.layers``), with the power table and
workload activity of that build's ``idu-fast`` sign-off folder and the flow's power report
of the same routed database (``make power-report POWER_STAGE=final`` on the workload
SAIF, 79.6% of the pins annotated). The target times the routed database with the flow's
extraction at TT (the tree walk), SS (the worst setup path through each repair buffer)
and FF (ends with less than 7 ps of hold), and ``scripts/tree_audit.py`` writes every
table to ``runs/fast-tree-audit-tables.rst``. It fails where the walked clock buffers
differ from the power table's clock buffer class, or their power from that class by more
than 1%. ``make tree-audit-fails`` sees it fail on a net table with a short line and on a
missing database, and CI runs that case.

The tree as built
-----------------

The walked tree holds 895 clock nets, 820 buffers and 74 gates, which drive 10,644 flop
and 32 macro clock pins, over 43,639 um of routed wire (M6 18,824 um, M4 8,699, M5 5,986,
M7 4,346, M3 3,751, M2 1,920). The 820 buffers are exactly the clock buffer class of the
power table and spend 5.047 mW, equal to that class. Pin and wire capacitance times the
toggles gives 3.124 mW of switching, 3.7% under the table's 3.245 mW, because sign-off
extracts its own parasitics.

.. list-table:: The register tree by part, power at TT on the workload
   :header-rows: 1

   * - Part
     - Buffers
     - Power (mW)
   * - Above and beside the gates
     - 162
     - 1.714
   * - Below the gates
     - 637
     - 2.620
   * - The macros' branch
     - 21
     - 0.709
   * - Clock gates (outside the 5.05 mW)
     - 74
     - 0.156

The register tree is nine levels deep. Levels 1 to 3 are a chain (the pad buffer, the
``BUFx24`` root and a ``BUFx16`` with nine loads), levels 4 to 7 fan out by 2.7 to 5.2
with 57 buffers and 0.60 mW, and the leaves drive 17 to 21 sinks each. Level 8 below the
gates alone holds 404 buffers (264 of them ``BUFx12``) and spends 1.77 mW, although its
nets toggle only 0.53 times a cycle. The worst sink slew at TT is 48 ps below the gates
and 56 ps at the macros' root, against the 60 ps limit, so the buffers are larger than
the slew needs.

The gates sit close to their flops: 4.6 um from the centroid at the median, 7.3 um on
average, and four more than 20 um away. The farthest (41.3 um,
``u_crossbar.g_lane[0].u_hold_gate``) has an enable that toggles 0.006 times a cycle.

The 5,318 repair buffers spend 3.325 mW: 2.639 mW on register paths (gate enables
included), 0.604 mW into the macros, 0.055 mW to outputs, and 0.027 mW in the scan
enable's tree (1,141 buffers on no timed path). By the skew of their worst setup path,
1.422 mW sits on register paths with 5 ps of skew or more and 0.051 mW on paths with
15 ps or more.

Hold at FF on the routed layout has 5 ends between 4 and 7 ps (worst +5.30 ps) and none
under 4 ps, so the 7 ps routed hold margin costs 5 delay cells (0.001 mW) on this tree.

The flow's power report reads the same layout 0.8% above sign-off (178.12 against
176.76 mW), 1.4% above it on the clock (5.274 against 5.203 mW) and 3.9% above it outside
the macros (32.15 against 30.94 mW). A build judged in the flow must therefore reach
about 176.9 mW there to meet 175.6 mW at sign-off.

Levers and decision
-------------------

.. list-table:: Estimated saving of each lever at TT, none tried
   :header-rows: 1

   * - Lever
     - Saving (mW)
     - Basis
   * - (a) Smallest buffers within the slew limit
     - 0.57 to 0.75
     - 737 buffers downsized (713 within 48 ps) save 0.728 to 0.831 mW of internal
       power and input load. The slower edges cost the flops' clock pins 0.08 to
       0.16 mW, from the scan flop's clock-pin power table at TT (a hand estimate,
       not computed by the script).
   * - (b) Fewest levels from the root
     - 0.254
     - 49 buffers on levels 2 and 5 to 7, with their input pins, wire unchanged
   * - (c) Each gate at its flops' centroid
     - -0.033 to +0.017
     - The gated wire shortens, but the ungated wire into the gate grows by as much
   * - (d) Subtrees below the gates built for their own sinks
     - 0.291
     - 0.126 of wire (5,279 um above a Steiner estimate) and 0.165 of 142 buffers
   * - (e) Clock wires on layers of less capacitance
     - at most 0.123
     - A tenth of the register tree's 1.233 mW of wire power, judged at global route
       only
   * - The macros' branch
     - 0
     - Held to its lead window

The levers overlap. A buffer that (b) or (d) removes cannot also be downsized by (a),
and the 191 buffers that they remove carry about 0.20 mW of (a)'s saving at its mean of
1.06 uW a buffer. At the middle of each range, with (e) at half its cap, the levers give
0.66 + 0.254 + 0 + 0.291 + 0.06 - 0.20, about 1.07 mW. Only with every lever at the top
of its range and no overlap do they reach 1.44 mW.

The cost side is the 1.16 mW gap, the repair that the new tree calls for, and the hold
margin. The hold margin costs 0.001 mW here. The repair cost has no measured figure, but
it is not small: setup at SS has 6.4 ps in hand at sign-off, the 1.422 mW of repair on
register paths with 5 ps of skew or more was sized for this tree's skew, and slower
edges and fewer levels add insertion delay, whose derated part shows up as skew. In
release 1.3 gates that saved 0.32 mW cost 0.85 mW of repair.

So the estimated saving (about 1.07 mW) does not exceed the gap (1.16 mW), even before
the repair, and the most favourable case exceeds it by 0.28 mW only if the new tree
costs no repair. By the plan's decision rule no tree is built. The fast layout stays as
released, the build step (a tree for power behind a fast-only switch) was not run, and
the power goal stays in ``signoff/pending`` with 176.76 mW and this cause.

What was not measured
---------------------

* The timing and skew of any lever, because none was built.
* The capacitance from sign-off's own extraction, the shift mode, and hold at SS and TT.
* The overlap between (a) and (b) or (d) buffer by buffer. It is taken at (a)'s mean
  saving.
* The Steiner factor of 0.75 in (d), which is an assumption, not a measured value.
* A failing case for the reconciliation bound itself. Only the unread line and the
  missing database were seen to fail.
