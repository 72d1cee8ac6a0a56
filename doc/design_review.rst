Design review
=============

The plan was reviewed twice before its RTL was written, and its sections on later
releases once more before their work began, each time from the requirements and the plan
alone. Every finding below was worked out by reading, with a
concrete failing case; the fix went into the plan and the specification
(``interface.rst``), and the last column names the test or run that covers it. Tests
are the testbench runs of ``tb/idu_tb.sv`` (``+test=NAME``), replayed from the
reference model's cases in ``tests/cases`` (those of eco1 in ``tests/cases/eco1``).
Runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank addresses registered in R0 and sampled by the macro one edge later put read
       data in cycle 2 and operations on the ports in cycle 6, against at most 5.
     - serious
     - The macro is the R0/R1 register. Its pins are driven in R0 from reset registers
       through the arbitration logic, with ``ce_in`` and ``we_in`` low in reset.
     - ``latency`` (every operation compared cycle by cycle), and the paths into the
       macro pins in ``runs/signoff.rst`` (``reports/macro_inputs.rpt``)
   * - R2
     - With four window entries a thread, one thread settled at 4 bundles in 3 cycles.
     - serious
     - Six entries a thread, two in the window and four behind.
     - ``workload1`` and ``workload4``, each printing ``FIGURE bundles_per_cycle``
   * - R3
     - A-type syllables in M slots went to M ports in the base revision.
     - serious
     - Port rules restated for both revisions. The final revision adds the M-port legs
       for A-type syllables.
     - ``atype`` in both revisions, compared with the model of each
   * - R4
     - A registered ready loses or repeats an untaken operation.
     - serious
     - ``iss_<p>_ready`` drives the output load enables in the same cycle. The hold
       upstream comes from the registered holding-register state.
     - ``ready_random`` (each operation counted once), port timing of the ready inputs
   * - R5
     - A flush missed a beat accepted the cycle before it.
     - serious
     - The flush covers the fill input registers, the queue, the buffer, a read in R1,
       the window, D0 to D2 and the holding register.
     - ``flush``
   * - R6
     - "One configuration read in flight" could not be held with a registered ready.
     - moderate
     - Every read is answered exactly two cycles after it transfers, in order.
     - ``config`` (back-to-back reads)
   * - R7
     - The crossbar's lane wires overflow a 19 um south strip.
     - serious
     - A crossbar band sized from M4 and M6 capacity, checked at the first global route.
     - Band congestion in ``runs/trial-placement.rst`` and ``runs/signoff.rst``
   * - R8
     - The load-return bus over the macros leaves no M6 for the grid.
     - serious
     - The bus and the bank buses run over standard cells at mid-height.
     - Band congestion in ``runs/signoff.rst``, static IR drop in
       ``runs/power-grid.rst``
   * - R9
     - The kit's SRAM model ORs each write into the old word.
     - serious
     - The project's own plain-write model with the kit's ports, named as the macro's
       model in the sign-off configuration.
     - ``wrap`` (every slot of every thread reused more than once)
   * - R10
     - The first cell-area estimate was 35 to 45% low.
     - moderate
     - Outline from a flop inventory until the first synthesis.
     - First synthesis record in ``runs/``
   * - R11
     - LANES chosen on the base count could put the final revision past what sign-off
       fits in one level.
     - moderate
     - LANES is decided on the final revision's count.
     - First synthesis of both revisions in ``runs/``
   * - R12
     - ``fill_ready`` on the logic's reset tree accepted a beat in the first reset cycle;
       frame updates after reset were dropped silently.
     - moderate
     - Reset is specified at the pins cycle by cycle; ready and valid registers take
       the entry-stage reset.
     - ``reset`` (mid-traffic, minimum length, unknown start, an access on every port
       in the first allowed cycle)
   * - R13
     - Gated registers kept stale values through reset.
     - moderate
     - Every clock gate's enable includes reset.
     - ``reset`` with INJECT armed before it, four-state simulation after reset
   * - R14
     - One frame state a thread renamed older bundles with newer values.
     - moderate
     - An update applies to every syllable renamed from the second cycle after it is
       offered.
     - ``frame`` (update in each cycle offset from a rename)
   * - R15
     - A 50 ps early macro clock set at SS shrank to 26 ps at FF.
     - minor
     - The macro clock leads the register mean by at least 45 ps at FF after derates.
     - Hold at FF from sign-off and the clock report in ``runs/signoff.rst``
   * - R16
     - The register budget assumed 55 ps clock-to-Q; the scan flop gives 69 to 90 ps.
     - minor
     - About 750 ps of logic per cycle.
     - First placed timing in ``runs/``
   * - R17
     - The first load-return stage stood about 70 um from its pin.
     - minor
     - The register-at-pin rule names its two exceptions.
     - Port timing of ``load_return_*``, and the floorplan check's distance of every
       port register from its pin (``runs/port-registers.rst``)
   * - R18
     - Two sign-off runs at full size do not fit in memory side by side.
     - minor
     - The revisions are signed off one after the other.
     - The ``signoff`` make target

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A group behind ``br.ctop`` or ``br.call`` was renamed with the old bases, because
       retire sends the new ones only after the branch issues.
     - serious
     - Predecode marks frame-changing syllables. The group ends after one, and the
       thread waits for its frame update or a flush. Retire sends one update for each.
     - ``frame``
   * - S2
     - A later group overtook a load waiting on M0 with an add on I0.
     - serious
     - Output registers take a whole group at once, only when every port's previous
       operation has transferred or is transferring; a group holding register absorbs
       one group.
     - ``ready_random``
   * - S3
     - After a flush, a stale store in a skid register was indistinguishable from new
       work, and D2 could add a third stale operation.
     - serious
     - The flush also discards D2 and the holding register. Operations of the thread
       still shown in the second cycle after the flush is offered are stale; later ones
       are new. At most one a port.
     - ``flush``
   * - S4
     - An old-path bundle waiting at the fill port entered the new path after the flush.
     - serious
     - A two-bit epoch on fill bundles and flushes (``fill_epoch<k>``,
       ``frame_epoch``); a bundle with the wrong epoch transfers and is discarded.
     - ``flush``
   * - S5
     - Lanes, outline and pins could be frozen before the final revision's longer loop
       was timed.
     - moderate
     - The final revision's port assignment is written with the base and timed in the
       same outline before RTL freeze.
     - Synthesis and placed timing of both revisions in ``runs/``
   * - S6
     - A fill beat for two threads could be half accepted, and fetch might then repeat
       the accepted bundle.
     - moderate
     - Each bundle transfers alone on its valid bit and its thread's ready, and a high
       ready leaves room for two bundles of that thread.
     - ``random``, ``wrap``

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Gated at predecode, the bit left every bundle already in the buffer and window on
       the old rule: with the bit written while thread 0's buffer is full, an MII bundle
       of three A-type adds still sent slot 2 to M0 in the first group after the write.
       The stored word also has no spare code for "A-type, I ports only".
     - serious
     - The bit acts in D0, where an A syllable is counted as an I syllable while it is
       0, in the patch and in the metal change alike. The slack there was measured on
       the start before the spare groups were chosen.
     - ``atype`` of eco1 (bit 4 written 72 times over windows and buffers full of
       A-type bundles, at every offset from a group split), ``full_window`` (six A-type
       bundles in the thread's window at each of eight writes, both directions),
       equivalence of the eco1 layout with the eco1 RTL
   * - E2
     - With a reset value meaning "use on", a reset alone in mid-traffic turned the
       unapproved use back on, and the first MII bundle after reset sent an add to M0
       before any configuration packet could arrive.
     - moderate
     - Bit 4 means "A-type on M ports enabled" and resets to 0, so every reset leaves
       eco1 behaving as the base until software sets it.
     - ``reset`` of eco1 (three resets with the bit set, then an MII bundle of A-type
       syllables as the first fill), four-state run of the eco1 RTL and layout
   * - E3
     - Spare flops with SI and SE tied sat on no chain, so base and final with spares
       broke full scan and the chain check, and the ECO would have had to edit a chain
       and mend its shift hold.
     - moderate
     - Spare flops are stitched into the chains like every other flop, with only D
       tied; the ECO moves D (and here the clock pin) only.
     - Floorplan check (chains) and scan shift run of all three revisions
   * - E4
     - The fallback of an all-layer change for a missed metal-only attempt fails the
       ECO's own frozen base layers by construction, so its sign-off could never pass,
       and it would need new base masks.
     - moderate
     - No fallback: a target missed by three well-founded attempts stays in
       ``signoff/pending`` with its best figure and cause. Risk is cut ahead by spare
       groups beside the A-type eligibility logic and a slack check there on the start.
     - ``make eligibility-slack`` on release 1.0's final layout (+44.9 ps), recorded in
       ``runs/eco1.rst`` before the groups were placed
   * - E5
     - The start is rebuilt by make, so a changed tool or setting would give a new
       start, a base-layer check would pass against it, and the new metal would not fit
       the released base layers.
     - moderate
     - The ECO stage first checks that the rebuilt start's base layers hash to the value
       recorded from the released final layout (``eco/eco1.start``), and fails otherwise.
     - The hash check, failing on a start with one cell moved (CI step
       ``eco-start-fails``, and once on the ECO stage itself in ``runs/eco1.rst``)

Release 1.2 review
------------------

The rows of this section carry the ids of the speed-grade review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan kept flops LVT on the claim that the kit has no SLVT sequential cells,
       but it has SLVT flops, scan flops and clock gates. Mapped to SLVT, a scan flop
       launches 3.4 ps sooner at FF on every path, shift paths included, against eco1's
       +5.9 ps of hold, and 12,000 flops would use most of the 32% share.
     - serious
     - No SLVT sequential cell is used in synthesis or layout (the flow reads no SLVT
       sequential Liberty). The SLVT share check reports sequential SLVT cells apart
       and fails on any that ``flow/slvt_sequential.txt`` does not name.
     - ``make slvt-share REVISION=fast`` (12.8%, 0 sequential), CI step
       ``slvt-share-fails`` (one scan flop made SLVT), hold at FF in both modes from
       sign-off (+5.8 ps)
   * - S2
     - Template decodes precomputed in the window, or a re-encoded ``u_window.head``,
       add or change registers, so the fast RTL no longer matches the eco1 RTL register
       for register.
     - serious
     - Only combinational structure inside a stage is allowed beyond clock balance and
       SLVT, and every eco1 register keeps its next-state function.
     - ``make fast-rtl-equiv`` in CI, and CI step ``fast-rtl-equiv-fails`` on
       ``tests/formal/fast_bad.patch``
   * - S3
     - A macro's energy for each access is fixed, so at 869 ps each macro draws about
       1.31 mW of the specification's share. Counted at 1.2 mW, the drop over the bank
       rows could pass 3% in the fast part while the figure stayed under it.
     - serious
     - The fast limits count 1.32 mW a macro, and the straps over the bank rows are
       judged again.
     - Static IR drop of the fast layout from sign-off: 1.48% VDD and 1.37% VSS, both
       worst at bank macros
   * - S4
     - The work list took only the worst path of each class, so a loop path without the
       38 ps of skew would not have been listed.
     - minor
     - The work list is every failing endpoint, grouped by class.
     - ``make work-list REVISION=fast`` on the first placement (153 endpoints, 7
       groups), and the 146 endpoints under +83 ps of the eco1 sign-off, in
       ``runs/speed-grade-trial.rst``
   * - S5
     - The 409 ps from an issue-ready pin to the clock-gate enables ignored the lead of
       the gate's clock pin over the registers.
     - minor
     - The budget subtracts the lead and the gate's setup (195 ps left in the fast
       layout).
     - Input-to-register paths at SS from sign-off (+17.1 ps, ``runs/paths-1.2-fast.rst``)
   * - S6
     - "The release states the fastest clock that signed off" cannot happen, because the
       locked period is 0.869 ns.
     - minor
     - A miss stays in ``signoff/pending`` with its best slack and cause, and the README
       says that the fast part is not signed off.
     - README and pending list at release 1.2
   * - S7
     - Cycle-for-cycle equality fails at the scan outputs, which carry the last flop of
       each chain, stitched from the fast placement.
     - minor
     - The equality holds at the functional ports with ``scan_en`` low, and the fast
       part's test patterns are its own.
     - The locked testbench on the fast RTL and netlist (sign-off ``bench``,
       ``gatesim``), scan shift through every fast chain (``make scan-shift
       REVISION=fast``)
   * - S8
     - A fourth full-size flow in CI was said to fit in 30 minutes without a measured
       figure.
     - minor
     - CI time is measured with the fast steps.
     - CI run time recorded in ``runs/release-1.2.rst``

Release 1.3 review
------------------

The plan's section on power and area recovery of the fast part was reviewed from the
requirements, the rest of the plan, the released fast figures and the fast limits, by
reading and from the kit's Liberty files. The rows carry the ids of that review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An SLVT share of at most 12.8% already fails on the release (7,983 of 62,162 is
       12.84%), and removing 4,524 LVT delay cells raises it to 13.85%, so the target
       would force 606 cells back to LVT on paths with +17 ps of slack.
     - serious
     - The target is a count: at most 7,983 SLVT cells, none sequential, and 32% of
       cells stays the limit.
     - ``make slvt-share REVISION=fast`` on the taken layout, which fails above 7,983
       cells (CI step ``power-audit-fails`` shows it failing on a netlist over its bound)
   * - P2
     - A goal of 174.0 mW needs 3.2 mW from clock, flops and logic, but the fast part
       already spends eco1's energy a cycle, SLVT back to LVT saves at most 0.15 mW, half
       of the delay cells about 0.4 mW, and the large register arrays are already gated.
     - serious
     - Goal set at 175.6 mW (5% off the 31.4 mW outside the macros), with each lever's
       estimate recorded by the audit before the fixes.
     - Power by class in ``runs/power-audit.rst``, ``power_mw`` from sign-off on each
       judged build (``runs/power-recovery.rst``)
   * - P3
     - Gating an enabled register such as ``u_window.head`` puts its enable 84 ps of gate
       setup and up to 130 ps of clock lead ahead of the edge, on a loop that was -39 ps
       before SLVT, and its branch adds skew to each chain link that crosses it.
     - serious
     - Only groups whose enable has at least 200 ps of setup slack are gated; the loop,
       ready and macro-enable cones are not; each gated group is one run of its chain;
       the skew and delay cells that a gate adds are recorded before it is taken.
     - Enable slack and delay-cell counts of each gated group in
       ``runs/power-recovery.rst``
   * - P4
     - Judging builds with ``--only power,ir,slack`` gives no ``cell_area_um2`` (a figure
       of the placement check) and judges no goal, and the full run's record check would
       then fail, because 8,761 is 2.9% off the recorded 9,020.8.
     - serious
     - Builds are judged with ``--only placement,power,ir,slack,goals`` and the
       delay-cell and SLVT scripts, and the taken build is recorded again in
       ``runs/signoff.csv``.
     - Verdicts of the judging runs in ``runs/power-recovery.rst``, the record check of
       the release run
   * - P5
     - The area target of 8,760 um2 was called the final revision's figure, which is
       8,761.15, and it can be met only if the delay cells are halved.
     - minor
     - Target 8,761 um2; the area and delay-cell targets stand or fall together.
     - ``cell_area_um2`` goal and ``make delay-cells REVISION=fast`` at release 1.3

Release 1.4 review
------------------

The plan's section on the compact part was reviewed before its limits were written, from
the requirements, the rest of the plan, the flow's settings, floorplan, pin, grid and
spare scripts, the sign-off configurations and the run records. Every case was worked
out by reading, and none was run. The review found the die goal binding (337 rows give
17,354 um2), and found sound the placed and routed utilization, the conflict in the bank
rows, the room for pins on every edge and the IR drop on the unchanged grid. The rows
carry the ids of that review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The four bands stack to 102.64 um (north strip 15.80, bank rows with halo 25.24,
       load return 21.6, crossbar 40) in a core of 90.72 um. A load-return band at
       mid-height leaves the north strip 9.32 um (1,711 um2), less than the fill unit
       with its scan flops. Below the bank rows the two buses share 49.68 um with 1,692
       clear M4 and M6 tracks against 1,916, and the final revision's hottest M4 and M6
       tiles, up to 95%, scale past 100%.
     - serious
     - The stack is derived in numbers in the plan. The north strip stays, the
       load-return band stands directly below the bank rows, the buses are sized from
       the final revision's routed use by layer, and tracks are won back on M2, on M6
       over the bank rows and by lower density in the overlap. The overlap's gcells gate
       the first global route.
     - The compact part's first global route, with overflow by layer, the congestion map
       and the layout picture, in ``runs/compact-trial.rst``
   * - C2
     - CI took 31.2 minutes beside a release run at release 1.3, and the compact part's
       flow, flow reports, floorplan check, early check and equivalence add about 6 to 7
       minutes, which puts CI near 38 minutes. No CI run had been timed alone, and the
       step list left out the report and floorplan checks.
     - serious
     - The compact steps are those of the fast part. CI runs four groups side by side on
       the machine's 15 cores (checks, base with final and eco1, fast, compact), with the
       early checks after the base's layout, and per-step times come from one run timed
       alone, beside a release 1.3 baseline timed the same way.
     - CI per-step times of one run alone in a clean clone with an empty HOME, in
       ``runs/release-1.4.rst``
   * - C3
     - The compact part shares the fast part's flow options (chains by clock leaf, split
       modes, hold padded only where it misses, no placement again after the tree), so a
       change to them for the denser layout moves the fast layout and no check fails.
       ``make same-outline`` compares die, rows, macros and pins, ``eco/eco1.start``
       covers the final layout alone, and the record check allows 2%.
     - serious
     - Base-layer hashes of release 1.3's base, final and fast layouts in ``released/``,
       checked after each rebuild in CI and in ``make signoff``. The compact part's
       values stand in ``flow/compact.tcl``, which only its revision reads.
     - ``make released-layouts`` in CI and in the release run, seen to fail once on a
       final layout with one cell moved
   * - C4
     - An own check of the compact part's pin edges and order would repeat the sign-off
       command's frozen ``pin_order`` item.
     - minor
     - No own check. The frozen check alone judges ports, edges and order.
     - The frozen check (``ports``, ``pin_order``) of ``idu-compact`` alone
   * - C5
     - Utilization was only recorded, while the floorplan check held every revision to
       the frozen outline and 360 rows and had no window for the compact part.
     - minor
     - The floorplan check holds the compact part to its own outline and rows and to a
       placed window of 59 to 63%.
     - ``make check-floorplan REVISION=compact`` on the compact placement, seen to fail
       once outside the window
   * - C6
     - Chip integration was said to take only a new abstract, but the issue-pin pitch
       falls from 0.109 to 0.102 um, the east-most issue pin moves 12.96 um against the
       west-most, and a pin's layer can change with the strap positions.
     - minor
     - The integration notes give the new pitches and layers and say that the chip-level
       routes to the block change.
     - The compact abstract's check and its chip-level route in ``make handoff``, and the
       integration notes

Release 1.5 review
------------------

The plan's section on the fast part's tree for power and the hand-off was reviewed before
its work started, from the requirements, the rest of the plan, the power audit and
recovery records, the hold correlation record, the release 1.4 record, the clock tree
script and settings, the CI script and the fast part's sign-off configuration. Every case
was worked out by reading, and none was run. The review also noted that the release
run's length had not been explained by its phases, so each phase's time, processor use
and memory are measured before anything runs side by side. Rows F1 to F5 carry the ids
of that review, and H1 to H3 are the hand-off items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The estimate counted 0.9 pF of sinks above the gates and put three quarters of
       2.42 mW in wires and buffers. The 32 macro clock pins (0.80 pF) and the gates'
       clock pins (0.17 pF) are there too, so wires and buffers carry 1.39 mW, part of it
       the fixed macro branch, and halving them gives 0.6 to 0.7 mW against a 1.16 mW
       gap. A 32-sink clustering of release 1.3 gave the same clock power.
     - serious
     - The estimate keeps the macros' branch apart and takes the tree below the gates as
       the main lever. Builds go ahead only if the audit's estimated saving exceeds the
       gap plus the repair and hold cost.
     - The tree audit by level with the estimate of each lever and the decision, in
       ``runs/fast-tree-audit.rst``: the levers give about 1.07 mW, so no tree is built
   * - F2
     - The fast part keeps 4 ps of routed hold margin, while sign-off reads hold up to
       6.1 ps below the flow at ends with a long wire on the capture branch. A tree with
       fewer levels makes such wires.
     - serious
     - A new fast layout keeps 7 ps of routed hold margin, and its delay cells are counted
       in the estimate.
     - The audit's count of ends between 4 and 7 ps at FF (5 ends, 0.001 mW). No build
       was made, so no routed build's hold was recorded in the flow or at sign-off
   * - F3
     - Skew toward the worst setup ends (``u_crossbar.g_lane[*].d2_data``) delays their
       capture clock by about 12 ps at FF for 20 ps at SS, against about 5 ps of hold at
       sign-off, so the hold pad would sit on the long path as well.
     - serious
     - Skew is left out of the estimate and tried only where an end's short path has a
       branch of its own, judged by sign-off's hold.
     - Left out of the audit's estimate. Not tried, because no tree was built
   * - F4
     - The compact part runs the fast part's clock tree script and flow options and had no
       released hash, and ``make release-hashes`` wrote every revision's hash at once.
     - minor
     - ``released/compact.layers`` is written first from the release 1.4 clean build,
       checked in CI and ``make signoff``, and ``make release-hashes`` writes only the
       revision that ``REVISION=`` names.
     - CI steps ``released-compact`` and ``released-compact-fails`` (a compact layout
       with one cell moved), and the release run's ``released-compact`` phase
   * - F5
     - The tree stage estimates every clock wire with one layer's figures, so a lever that
       moves clock wires to layers of less capacitance cannot be judged there, and M6 in
       the crossbar band is 95.7% used.
     - minor
     - The layer lever is judged at global route only and counted at no more than a tenth
       of the clock wire's power.
     - The audit's lever (e), 0.123 mW, a tenth of 1.233 mW. No global route was judged,
       because no tree was built
   * - H1
     - The README was 21,900 characters with two layout pictures.
     - minor
     - A short README with the design in a paragraph, one picture, the targets table and a
       status of a few lines. The rest moves to the user guide.
     - ``wc -c README.rst``, recorded in the release 1.5 record
   * - H2
     - CI had not been timed alone in its taken arrangement, and took 36.8 minutes beside a
       release run.
     - serious
     - CI is timed alone in a clean clone with an empty HOME, with per-step times, and cut
       by cause where it runs over. The steps that the requirements put in CI stay.
     - The CI record of release 1.5 (``runs/ci-1.5.rst``), with the runs after the
       release record and the landing check's miss
   * - H3
     - The release run took 268 minutes with one sign-off run at a time, so a run that
       fails late cannot be repeated within a session.
     - serious
     - Each phase's time, processor use and peak memory are measured, and the phases that
       leave cores idle run side by side as far as memory allows.
     - The phase table of the release 1.5 run (``runs/release-1.5.rst``)
