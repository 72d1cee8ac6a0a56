User guide
==========

Levice-IDU is one flat block, ``idu``, built in five revisions from one RTL tree. Four
revisions share one outline and one set of pins. In the base revision an A-type syllable
goes only to I ports. In the final revision it takes a free M port when both I ports are
taken, and its RTL is the base RTL with ``eco/final.patch`` applied to a copy. Eco1 is
the final revision's routed layout with ECO 1, a change of metal alone on spare cells
that both layouts carry. In eco1, ``CTRL`` bit 4 chooses between the base's and the
final's rule and is 0 after every reset, and its RTL is ``eco/eco1.patch`` on the final
RTL. Fast is the 1.15 GHz speed grade, the eco1 RTL with the timing changes of
``eco/fast.patch`` (none at release 1.4) laid out again at 869 ps, with its power and
area recovered since release 1.3 (``runs/power-recovery.rst``). Compact is the eco1 RTL
at 1.05 GHz laid out again in an outline of its own, 185.76 x 92.88 um (17,253 um2
against 19,745), with the same ports, pin edges and pin order
(``runs/compact-trial.rst``).

.. image:: ../runs/layout-compact.png
   :alt: Routed compact part, 185.76 x 92.88 um

The released layouts are held to base-layer hashes in ``released/``, so every rebuild
must give the same layout. The hashes are those of the layouts of release 1.6, built
from the RTL with renaming by instruction format (``runs/release-1.6.rst``).

The final drop was forecast at about 8% more logic, which gave the 57% placed
utilization of the specification. It added 242 cells (0.5%), because the base crossbar
already gives every port a leg from every lane, so an A-type syllable on an M port only
changes the port assignment. The plan is corrected to the measured size, and nothing
was added to reach the forecast.

Building
--------

You build from a checkout with the tools that the README (Building and testing) lists.
A command works on the base revision unless its row names more. Add ``REVISION=final``,
``eco1``, ``fast`` or ``compact`` for another revision, and ``NUM_CORES=N`` to set the
threads of the layout tools. A stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - Netlist and cell counts by unit (``build/synth``)
   * - ``make flow``
     - Every stage to GDS and the hand-off views (``build/final``)
   * - ``make <stage>``
     - One stage and those before it that changed: floorplan, macros, pdn, pins,
       place, cts, grt, route, final, and for eco1 the ECO stage ``eco``
   * - ``make eco-plan``
     - ECO 1's change file and the start's hash, generated from the final layout and
       checked against the eco1 RTL
   * - ``make eco-targets``, ``make eligibility-slack``
     - ECO 1's own targets, and the slack where the change reads the loop
   * - ``make signoff``
     - The five revisions from synthesis to GDS (eco1 through its ECO stage), every
       check of the sign-off command and the own checks of each, the outline
       comparison, the released layouts against their hashes and the hand-off views,
       with one verdict line for each revision. The five flows run side by side, then
       the sign-off runs in three lanes beside a lane of outline, hash and hand-off
       checks, and ``build/signoff/phases.tsv`` gives each phase's wall time,
       processor time and peak memory. ``REVISION=base``, ``final``, ``eco1``,
       ``fast`` or ``compact`` signs off one revision, ``SIGNOFF_RELEASE=1`` adds the
       release bars and ``SIGNOFF_CORES=N`` sets the sign-off command's threads.
   * - ``make released-layouts``, ``make release-hashes REVISION=<name>``
     - The rebuilt base, final, fast and compact layouts against their base-layer
       hashes in ``released/`` (the final's also against ECO 1's start), and the hash
       of the named revision written again from its build
   * - ``make fast-rtl-equiv``
     - The fast RTL proved equal to the eco1 RTL, register for register
   * - ``make work-list``, ``make bench-window``, ``make top-route``
     - Failing endpoints of a stage by class, the full-window case of ``CTRL`` bit 4 on
       the eco1 or fast RTL, and the chip-level route to the abstract's pins
   * - ``make own-checks``
     - Flow reports against ``signoff/pending``, floorplan, port register, spare and
       scan targets, SLVT share, equivalence, four-state runs, scan shift and the clock
       report, for eco1 its ECO targets, and for fast the delay-cell count
   * - ``make handoff``
     - The hand-off views of the five revisions in ``build/handoff/<revision>``,
       checked
   * - ``make same-outline``
     - Outline, macros and pins of the final, eco1 and fast revisions against the base,
       or of the one that ``REVISION=`` names
   * - ``make power-audit``, ``make power-report``, ``make delay-cells``
     - Power by class, unit and threshold voltage from the sign-off power check with
       every delay cell, gate and clock arrival, the flow's own power of a stage on the
       workload's activity, and the delay cells with the endpoints that they pad
   * - ``make tree-audit REVISION=fast``
     - The clock tree of a routed layout by level and part, the gates against their
       flops, the repair buffers by class and skew, and the estimate of each lever for
       power (``TREE_AUDIT_BUILD``, ``TREE_AUDIT_SIGNOFF`` and ``TREE_AUDIT_POWER`` name
       the layout, its sign-off folder and the flow's power report)
   * - ``make port-slack``, ``make path-classes``, ``make routing-margin``
     - Slack through the port registers, the worst paths of each class from a sign-off
       run, and the routing margin in the bands
   * - ``make ci``
     - The test command (Testing)

Testing
-------

CI runs the test command through ``.ci/run``::

   make ci

It runs the following:

* the model's tests, and the sign-off command with ``--only
  lock,design,bench,coverage,mutants`` on the base RTL and with design, bench and
  coverage on the final, eco1 and fast RTL
* the mutant proof and its failing counterpart, the power and tree audits' failing
  cases, and the fast RTL's equivalence with the eco1 RTL and its failing counterparts
* the full-window case on eco1 and fast, and failing on the final RTL
* the instruction-format case on base, final and eco1, and failing on the decoder that
  chose each register file from the class and major opcode
* the flow of base, final, fast and compact at full size through detailed routing to
  GDS, and eco1's ECO stage on the final layout
* their flow reports against ``signoff/pending``, and the floorplan check, port
  registers and spares included, with its failing case for the compact part outside the
  utilization window
* the rebuilt base, final, fast and compact layouts against their hashes, and that
  check failing on a final and on a compact layout with one cell moved
* ``signoff run --early`` on each placed DEF (the ECO stage's DEF for eco1)
* equivalence of each routed netlist with its RTL, ECO 1's own targets, and the start's
  hash check failing on a moved cell
* the chip-level route of the base, final, fast and compact abstracts and its failing
  counterpart, and the SLVT check failing on one SLVT scan flop
* the scan shift and the outline comparison

``scripts/ci.sh`` runs the steps in six groups side by side (checks, the fast RTL's
proofs, base, final with eco1, fast and compact). Each group has its own threads
(``CI_CHECK_CORES``, ``CI_RTL_CORES``, ``CI_BASE_CORES``, ``CI_FINAL_CORES``,
``CI_FAST_CORES``, ``CI_COMPACT_CORES``; 4 for final with eco1, the longest chain),
and each early check starts with 3 threads as soon as its revision is placed (eco1's
after its ECO stage). The mutant proofs run one at a time.
Before any group starts, the script reads the free space under ``build/`` and stops
with the figures when it is under 20 GB (``CI_MIN_FREE_GB``); a run writes about 10 GB.
Each step writes its log to ``build/ci/steps``, every listed step without a result
counts as failed, and the end of the log gives each step's start and end in seconds from
the start of CI.

The script has 74 steps. Alone in a clean clone with an empty home folder, all of them
passed in 14.7 minutes (883 s) at commit 7929074 (``runs/ci-1.6.rst``). At release 1.5 its
70 steps had taken 21.5 to 25.4 minutes alone, on a machine about 1.5 times slower
(``runs/ci-1.5.rst``, ``runs/ci-1.6.rst``).
At release 1.4, 63 steps had taken 36.8 minutes beside a release run.

Verification
------------

The reference model (``model/``) generates the test cases in ``tests/cases`` for the
base, final and eco1 revisions, and the fast part runs eco1's. The testbench
(``tb/idu_tb.sv``) compares every operation on every port in every cycle. Its twelve
runs simulate in under a second in Verilator, and in about a minute with the build.

The eco1 cases run the final revision's cases with bit 4 set ahead of the first bundle
and the base rule with the bit at 0. They add 72 writes of the bit over windows and
buffers full of A-type bundles at every offset from a group split, resets in
mid-traffic with the bit set followed by an MII fill of A-type syllables, and the
read-back of ``CTRL`` and ``ID``. Their workload gives 2.00 bundles a cycle with the bit
at 0 and at 1. The testbench and the eco1 cases equal their locked copies.

Beside them, ``tests/cases/eco1-window`` holds the full-window case. It makes eight
writes of bit 4, four in each direction, each while one thread's window holds six
A-type bundles behind held issue ports, and checks the first group after the write. It
runs as the sign-off command's extra bench of eco1 and fast, because the bench already
has its twelve runs, and as ``make bench-window``, which fails on the final RTL.

The ``formats`` case of base, final and eco1 sends one syllable of every row of the
renaming table (interface specification, Renaming), the alloc boundary and an L and X
pair, one bundle every 12 cycles, on a frame that moves GR, FR and PR registers by
different amounts, so that a field renamed in the wrong file shows in its value. It
runs as an extra bench of every revision and as ``make bench-formats``, and CI shows it
failing on the decoder that chose the file from the class and major opcode
(``tests/formal/renaming_by_major.patch``). The frame case's generator lists the double
wraps of the rename arithmetic that its locked stimulus no longer reaches on lane 4
(and lane 5 in the final revision), since fewer of its random fields are GR under the
format table.

The sign-off command's mutants are caught at 93% in its default draw of each revision
(28 of 30, one more proved equivalent by the command) and at 100% in control logic (20
of 20). Two mutants survive that draw in all four revisions. ``make mutant-proof``
proves the first of them unobservable with the equivalence tool, starting each
revision's search with the thread count that passed all its runs and searching again
with the other count after no answer, since 4 threads had ended without an answer in 3
of 7 runs of the base revision (``runs/mutant-proof.rst``), and ``make mutant-proof
MUTANTS=dispersal-thread2-position3`` shows the proof failing on a mutant that the
testbench catches. CI runs both. The survivors are these:

* Thread 2's second-bundle check at window position 5 (``count > 1`` read as
  ``count > 0``), proved. The proof synthesizes the window queues and dispersal control
  twice, once with each version, and the equivalence tool shows that after a reset of
  two cycles both give the same outputs in every cycle, with every other input free.
  The versions differ only where a window start is 3, which no reset reaches. The same
  mutant at position 3 is caught by the ``latency`` and ``random`` runs.
* A macro's chip enable stuck at 1, argued, unproven. Writes already enable the macro,
  so the stuck bit only adds reads. The read stage takes a bank's data only for a bank
  read in the cycle before, except for the second bundle of a read of one, which is
  never appended. The window takes stale data only while it is in reset, into entries
  that are written again before they become valid. The proof above cannot show this,
  because the two versions then hold different data in registers that are not in use.
* A lane's L and X pair check in slot 0 (another draw), argued, unproven. An L syllable
  never stands in slot 0 of any template, so the term is constant.
* A lane's M-port count for slot 2 (another draw), argued, unproven. No template puts
  an M syllable in slot 2.

Further figures
---------------

These figures complete the README's table of targets and come from the same runs
(Figures and their runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Base
     - Final
     - Eco1
     - Fast
     - Compact
   * - Synthesized cells
     - about 80,000 forecast; corrected plan 45,000 and 45,400
     - 46,030
     - 46,635
     - the final's cells (its RTL synthesizes to 47,188)
     - 46,981 (synthesized at 869 ps)
     - 47,188 (the eco1 RTL at 952 ps)
   * - Spare cells
     - about 12 a group on a grid of about 20 um and beside the eligibility logic
     - 60 groups, 720 cells, every site within 24 um of each kind
     - the same
     - the same, 115 used
     - the same, placed as in the final revision, none used
     - 54 groups, 648 cells, every site within 23.1 um of each kind, none used

The power splits as below in the base, with the final and eco1 within 0.5 mW of each
part, and in the fast part at 1.15 GHz. The macro share is an estimate. It is the kit's
typical Liberty, 2.97 mW a macro at 1.05 GHz, plus the 1.2 mW a macro that the
specification adds, or 1.32 mW in the fast limits, because a macro's energy for each
access stays the same at the faster clock. The IR drop takes the same figure a macro
from each run, not the specification's share alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Base at TT
     - Fast at TT
   * - Macros (32 x 4.17 mW, and 32 x 4.56 mW for fast, estimate)
     - 133.3 mW
     - 145.8 mW
   * - Clock tree
     - 4.8 mW
     - 5.3 mW
   * - Flops and clock gates
     - 10.5 mW
     - 11.4 mW
   * - Logic
     - 13.2 mW
     - 14.6 mW
   * - Total
     - 161.8 mW
     - 177.0 mW

Figures and their runs
~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README and of this guide comes from the recording run of release
1.6, ``make signoff SIGNOFF_RECORD=1`` in the working checkout at commit ba1bf4e, with
the layouts built from the RTL with renaming by instruction format. The release run,
``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit e7a74a7, rebuilt every
layout to its released hash and gave the same figures, SIGNOFF PASS for base, final,
eco1 and compact, and for the fast part a failure of the release bars on its pending
power goal alone (``runs/release-1.6.rst``). The figures
marked "at release 1.2" come from that release (``runs/power-recovery.rst``).

Status
------

These items are closed:

* Every unit is at full size in RTL, with ``LANES`` = 6, and the RTL is frozen with the
  outline of 198.72 x 99.36 um (plan, RTL freeze).
* The renaming follows the instruction formats: each field's register file comes from
  the format of its syllable, A5's r3 from bits 21:20, ``out_of_frame`` counts GR fields
  only and judges alloc's r1 against the instruction's sof (interface specification,
  Renaming). The ``formats`` case passes on every revision and fails on the decoder of
  release 1.5 (``runs/release-1.6.rst``).
* The testbench passes every run on the RTL of the five revisions, with coverage in CI
  and mutants in the sign-off of each.
* The five revisions were routed again from the corrected RTL, merged to GDS and signed
  off in the recording run of release 1.6: SIGNOFF PASS for base, final, eco1 and
  compact, SIGNOFF OPEN for fast on its pending power goal alone, and every own check
  and hand-off check passed.
* The fast part closes 869 ps with the eco1 RTL, which ``make fast-rtl-equiv`` proves
  equal to its own RTL register for register (``runs/speed-grade-trial.rst``). Its area
  (8,621.7 um2), hold delay cells (1,852) and SLVT cells (5,637, none sequential) meet
  their targets.
* The base, final and fast layouts carry spare cells, placed by query, with their flops
  on the chains (``runs/spare-cells.rst``).
* ECO 1 is a metal-only change, planned again on the final layout of release 1.6 (115
  spare cells). Every cell of eco1 stands where the final revision placed it, as the ECO
  stage's hash check of the start and the sign-off command's frozen check show, and its
  layout is proved equal to the eco1 RTL.
* The four revisions in the frozen outline have the same die, rows, macros and pins
  (``make same-outline``), and the rebuilt base, final, fast and compact layouts equal
  their release 1.6 layouts by base-layer hash (``make released-layouts``, seen to fail
  on a moved final and compact cell in CI).
* The compact part is the eco1 RTL at 952 ps in 185.76 x 92.88 um (17,253 um2, goal at
  most 17,300), routed with no overflow and no router DRC violation at 62.5% placed
  utilization, within its 59 to 63% window (``runs/compact-trial.rst``).
* The gap between the flow's and sign-off's hold comes from the extraction, and the
  compact part's 7 ps routed hold margin follows from it (``runs/hold-correlation.rst``).
* CI runs every step that the requirements put in it, alone in 14.7 minutes at commit
  7929074 (``runs/ci-1.6.rst``).
* ``make handoff`` builds and checks the hand-off views of the five revisions,
  including the abstract LEF against the routed DEF, a chip-level route to every pin of
  the abstract and each mode's constraints against the netlist (integration notes,
  Views).

These items are open:

* The fast part is not signed off (SIGNOFF OPEN). Its power at TT is 176.98 mW against
  the goal of 175.6 mW (176.76 mW before the renaming repair) after four attempts, which
  were chains stitched by clock leaf with hold padded only where it misses, clock gates
  on quiet registers, recovery by down-sizing and LVT, and a clock tree audit by level of
  the release 1.5 layout whose levers gave about 1.07 mW against its 1.16 mW gap before
  any repair, so that no tree was built. The audit was not repeated on the new layout
  (``signoff/pending``, ``runs/power-recovery.rst``, ``runs/fast-tree-audit.rst``).
* The frame case's generator lists as misses the double wraps of the GR rename
  arithmetic that its locked stimulus no longer gives on lane 4 (and lane 5 in the final
  revision) under the format table. No case was added for them.
* The renaming table gives none for every encoding that it does not list, also where a
  later processor generation defines an instruction there.
* ``eco/fast.patch`` is empty. The one timing change tried lost slack at global route,
  and the clock gates tried at release 1.3 cost more repair power than they saved.
* The kit has no layout of ``fakeram_32x46``, so the macros are empty cells in the GDS,
  and the chip must merge their layout (integration notes, What was not checked).
* The timing models ask for up to 14.7 ps more hold at some issue ready inputs than the
  block needs, because the router's model writer takes one cell arc faster than its own
  delay calculation. The model check allows this pessimism and reports it.
* The mutants that the testbench cannot catch are listed under Verification.
* The scan ports' chain ends stand up to 265 um from their pins. The plan exempts them,
  because they are timed in shift mode alone.
* The spare delay cells were not needed by ECO 1, so hold repair with them is untried.
* The abstract's pin access was tried only with the router that built the block.
* For the compact part, M6 over the bank rows and another macro arrangement were not
  tried, because the M2 build routed. Its pins stand at new places, so the chip-level
  routes to it change (integration notes, Compact part).
* The release run takes 63 minutes on this machine with the sign-off runs in fixed
  lanes (memory peak 39.3 GB of 47). Starting each run on free memory and load alone was
  not tried (``runs/release-1.6.rst``).

Run records
-----------

``runs/README.rst`` holds the table of runs, and a record of each run that decided
something stands beside it. Among them are the spare cells (``spare-cells.rst``), ECO 1
(``eco1.rst``), the speed grade (``speed-grade-trial.rst``, ``signoff-1.2.rst``,
``layout-fast.png``), the power and area recovery of the fast part
(``power-audit.rst``, ``power-recovery.rst``, ``layout-fast-1.3.png``), the fast part's
clock tree audit (``fast-tree-audit.rst`` with its generated tables in
``fast-tree-audit-tables.rst``), the compact part
(``compact-trial.rst``, ``compact-congestion-first.png``, ``layout-compact.png``), the
hold correlation of flow and sign-off (``hold-correlation.rst``), the CI timing
(``ci-1.5.rst``, ``ci-1.6.rst``) and the releases (``release-1.0.rst`` to
``release-1.6.rst``).
