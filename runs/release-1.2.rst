Release 1.2
===========

Release 1.2 of Levice-IDU is commit a3edb40: the base, final and eco1 revisions of
release 1.1, rebuilt unchanged, and fast, the 1.15 GHz speed grade, with the opened
hand-off abstract and its chip-level route check. The commits after it change only
this record and the README's status line.

Run
---

In a clean clone of commit a3edb40, with an empty home folder and 8 threads::

   make signoff SIGNOFF_RELEASE=1 NUM_CORES=8

The call synthesized and laid out the base, final and fast revisions to GDS in the
frozen outline, ran ECO 1 on the final layout (after its check of the start's hash),
signed off each of the four with every check of the sign-off command and its release
bars, ran the own checks of each, compared outline and pins with the base's, and built
and checked the hand-off views of each, the chip-level route to every pin of each
abstract included. It took 63 minutes. Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: fast passed: SIGNOFF PASS idu-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the fast models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed

With ``--release`` nothing may be open, and ``signoff/pending`` is empty. The record
check compared every revision's figures with ``runs/signoff.csv``: base, final and eco1
with the rows of release 1.1 (``signoff-1.1.rst``), fast with its recording run at
commit 20f49ef (``signoff-1.2.rst``). The full-window case runs as an extra bench,
which the release bars leave out; it passed in the same run's bench check and in CI.

The lock check was not applicable in the clone, because the clone stood outside the
folder that holds the locked limits. ``signoff lock`` passed in the working checkout of
the same commit (``LOCK PASS``, no locked file missing or changed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Eco1
     - Fast
   * - Period
     - 952 ps
     - 952 ps
     - 952 ps
     - 869 ps
   * - Setup slack at SS
     - +53.7 ps
     - +26.8 ps
     - +28.4 ps
     - +17.1 ps
   * - Hold slack at FF
     - +4.9 ps
     - +5.9 ps
     - +5.9 ps
     - +5.8 ps
   * - Power at TT (macros an estimate)
     - 161.3 mW
     - 162.2 mW
     - 162.3 mW
     - 177.2 mW
   * - Static IR drop, VDD
     - 1.35%
     - 1.35%
     - 1.35%
     - 1.48%
   * - Synthesized cells
     - 45,114
     - 45,356
     - 45,317
     - 45,631

CI
--

``.ci/run`` in a clean clone of commit 20f49ef, whose code equals the release commit's
(the later commits change documents and this folder), with an empty home folder and
``CI_CORES=6`` beside the fast revision's recording run: 45 of 45 steps passed in 1,684 s
(28.1 minutes). The longest steps were the mutant proof (249 s), the flows of base,
final and fast (214, 152 and 132 s), and eco1's equivalence (101 s).

Not checked
-----------

* DRC ran on the sign-off command's default 40 of the 200 windows of each revision.
* The abstract was routed to by the router that built the block alone.
* The macro has no layout and a typical timing view only, as in every release.
