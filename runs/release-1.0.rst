Release 1.0
===========

Release 1.0 of Levice-IDU is commit 4406716 for the design and its sign-off. The
commits after it, up to the one that adds this record, change documents, CI, and the
mutant proof with its make target (``git diff --stat 4406716``), none of which the
sign-off command or the flow reads.

Run
---

In a clean clone of commit 4406716, with an empty home folder and 7 threads::

   make signoff SIGNOFF_RELEASE=1 NUM_CORES=7

The call synthesized and laid out the base to GDS, signed it off with every check of
the sign-off command and its release bars, and ran the own checks. It did the same for
the final revision, built from ``eco/final.patch`` on a copy of the base RTL in the
frozen outline, compared the outline and pins of both, and built and checked the
hand-off views of both. It took 82 minutes. Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 30 passed; not applicable: antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed

With ``--release`` the sign-off command runs every check, and nothing may be open, so
an item listed in ``signoff/pending`` would fail. ``signoff/pending`` is empty at
this release. Each check gave the same result as the run without release bars at
commit 38af26c (``signoff.rst``), and every figure equals that run's record
(``runs/signoff.csv``), which the record check compared.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Final
   * - Setup slack at SS, 952 ps, 30 ps uncertainty, 5% derate
     - 0 or more
     - +56.8 ps
     - +20.4 ps
   * - Hold slack at FF
     - 0 or more
     - +4.8 ps
     - +6.2 ps
   * - Scan shift at 100 MHz, SS and FF
     - met
     - +5,540 ps setup, +4.8 ps hold
     - +5,513 ps setup, +6.2 ps hold
   * - Throughput, bundles a cycle for six lanes
     - 2
     - 2.00
     - 2.00
   * - Synthesized cells (sign-off's count)
     - corrected plan 45,000 and 45,400, at most 90,000
     - 45,114
     - 45,356
   * - Die
     - at most 19,745 um2, 2:1
     - 198.72 x 99.36 um, 19,745 um2
     - same outline and pins
   * - Placed utilization
     - 53% (base), about 53.5% (final, corrected from 57%)
     - 53.2%
     - 53.5%
   * - Port register from its pin, routed
     - at most 20 um
     - 15.0 um
     - 14.9 um
   * - SLVT share of cells, routed
     - at most 32%
     - 10.3%
     - 1.9%
   * - Static IR drop
     - at most 3%
     - 1.35% VDD, 1.25% VSS
     - 1.35% VDD, 1.25% VSS
   * - Power at TT, four-thread workload (estimate)
     - none given
     - 161.2 mW
     - 161.6 mW
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Power split
-----------

The 161.2 mW of the base at TT split as 133.3 mW in the macros, 4.8 mW in the clock
tree and the rest in flops, clock gates and logic (the sign-off report of this run).
The macro share is an estimate: 4.17 mW a macro, of which the kit's typical-only
Liberty gives 2.97 mW and the specification adds 1.2 mW. The static IR drop took the
same 4.17 mW a macro from the power run, not the 1.2 mW alone. This split was added
after the release, from the same report, and the user guide gives it (Further figures).

Open items
----------

* The kit has no layout of ``fakeram_32x46``. The 32 macros are empty cells in the
  GDS, DRC and LVS took them as their LEF pins, and the chip must merge their layout.
* The macro has a typical timing view only, derated 10%, so the macro paths, the power
  and the IR drop are estimates.
* The timing models ask for 7.8 to 14.1 ps more hold at some issue ready inputs than
  the block needs, because the router's model writer takes one cell arc faster than its
  own delay calculation. The model check allows pessimism up to 20 ps and reports it
  (``doc/integration.rst``).
* Mutant survivors: the chip-enable mutant and two mutants of other draws are argued
  unobservable, not proved (user guide, Verification). The position-5 survivor is
  proved (``mutant-proof.rst``).
* The scan ports' chain ends stand up to 184 um from their pins. The plan exempts them
  from the port register bound, because they are timed in shift mode alone.
* The sign-off command's DRC checks 40 of the die's 200 windows a run. Two more draws
  (``--only drc --seed 2`` and ``--seed 3``) passed on each revision's layout, so up
  to 120 windows were checked, not all 200.
* The abstract LEF and the mode constraints of the hand-off were checked for presence
  and kind only. Release 1.1 checks both (``doc/integration.rst``).
