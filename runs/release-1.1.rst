Release 1.1
===========

Release 1.1 of Levice-IDU is commit 709c819: the base and final revisions with spare
cells, and eco1, the final revision's layout with ECO 1. The commits after it change run records, documents and
the form of the ECO plan script (``git diff --stat 709c819``). The flow and the
sign-off command read none of them, and the plan script still writes the same
``eco/eco1.changes``.

Run
---

In a clean clone of commit 709c819, with an empty home folder and 8 threads::

   make signoff SIGNOFF_RELEASE=1 NUM_CORES=8

The call synthesized and laid out the base and the final revision to GDS in the frozen
outline, ran ECO 1 on the final layout (after its check of the start's hash), signed
off each of the three with every check of the sign-off command and its release bars,
ran the own checks of each (ECO 1's own targets for eco1), compared outline and pins
with the base's, and built and checked the hand-off views of each. It took 43 minutes.
Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed

With ``--release`` nothing may be open, and ``signoff/pending`` is empty. Every figure
equals the recording run at commit bb85595 (``signoff-1.1.rst``), which the record
check compared with ``runs/signoff.csv``.

The lock check was not applicable in the clone, because the clone stood outside the
folder that holds the locked limits. ``signoff lock`` passed in the working checkout of
the same commit (``LOCK PASS``, no locked file missing or changed), and the clone's
``signoff/`` folder equals it.

Figures
-------

The figures are those of the README's table. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Eco1
   * - Setup slack at SS
     - +53.7 ps
     - +26.8 ps
     - +28.4 ps
   * - Hold slack at FF
     - +4.9 ps
     - +5.9 ps
     - +5.9 ps
   * - Power at TT (macros an estimate)
     - 161.3 mW
     - 162.2 mW
     - 162.3 mW
   * - Static IR drop, VDD and VSS
     - 1.35%, 1.25%
     - 1.35%, 1.25%
     - 1.35%, 1.25%
   * - Placed utilization
     - 53.6%
     - 53.9%
     - the final's
   * - Spare cells
     - 60 groups, 720 cells
     - 60 groups, 720 cells
     - 99 of them used

The base's 161.3 mW at TT split as 133.3 mW in the macros, 4.8 mW in the clock tree,
10.4 mW in flops and clock gates and 12.8 mW in logic. The macro share is an estimate:
4.17 mW a macro, of which the kit's typical-only Liberty gives 2.97 mW and the
specification adds 1.2 mW. The static IR drop takes the same 4.17 mW a macro.

CI
--

``.ci/run`` in a clean clone of commit 8dae482 (the same flow and checks as the release
commit) with an empty home folder and ``CI_CORES=6`` passed all 28 steps in about
19 minutes, while the release run above shared the machine. The eco1 steps took about
4.5 minutes of it (its function checks 17 s, flow 51 s, own targets, reports and
floorplan 28 s, early check 78 s, equivalence 95 s), and the mutant proof of the three
revisions 3.7 minutes.

Open items
----------

* The kit has no layout of ``fakeram_32x46``. The 32 macros are empty cells in the
  GDS, DRC and LVS took them as their LEF pins, and the chip must merge their layout.
* The macro has a typical timing view only, derated 10%, so the macro paths, the power
  and the IR drop are estimates.
* The timing models ask for up to 14.7 ps more hold at some issue ready inputs than the
  block needs (the router's model writer); the model check allows up to 20 ps.
* Mutant survivors: the chip-enable mutant and two mutants of other draws are argued
  unobservable, not proved. The position-5 survivor is proved in all three revisions
  (``mutant-proof.rst``).
* The scan ports' chain ends stand up to 184 um from their pins (plan exemption).
* The sign-off command's DRC checks 40 of the die's 200 windows a run. Two more draws
  (``--only drc --seed 2`` and ``--seed 3``, on the release run's layouts) passed on each
  of the three revisions, so up to 120 windows were checked, not all 200, and not
  chosen to cover eco1's changed wires.
* ECO 1 needed no spare delay cell, so hold repair with them is untried.
