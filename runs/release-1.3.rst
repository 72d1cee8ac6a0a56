Release 1.3
===========

Release 1.3 of Levice-IDU is commit 39eb0b0. It contains the base, final and eco1 revisions
of release 1.1, rebuilt unchanged, and the fast part at 869 ps with its power and area
recovered (``power-recovery.rst``). The fast part is not signed off, because its power at
TT is 176.76 mW against the goal of 175.6 mW. ``signoff/pending`` lists that goal after
three attempts, and the release bars fail on it. The commits after 39eb0b0 change only
this record and the runs table.

Run
---

In a clean clone of commit 39eb0b0, with an empty home folder and 8 threads::

   make signoff SIGNOFF_RELEASE=1 NUM_CORES=8

The call synthesized and laid out the base, final and fast revisions to GDS in the
frozen outline. It ran ECO 1 on the final layout after checking the start's hash, and
signed off each of the four with every check of the sign-off command and its release
bars. It then ran the own checks of each, compared outline and pins with the base's,
and built and checked the hand-off views of each, including the chip-level route to
every pin of each abstract. It took 60 minutes. Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: fast FAILED: SIGNOFF FAIL idu-fast (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the fast models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed

Under ``--release`` an open item fails, so the fast part's goals check fails on
``power_mw`` (176.76 mW against 175.6). Without the bars the same build gives SIGNOFF
OPEN with that goal alone open (``power-recovery.rst``, commit 515c84f). Every other
check of the fast part passed, and so did its own checks and hand-off views. The fast
figures equal those of the recording run at 515c84f: power 176.76 mW, cell area
8,534.4 um2, setup +6.4 ps, hold +3.3 ps. The record check passed for all four
revisions. The lock check was not applicable in the clone, which stands outside the
folder that holds the locked limits. ``signoff lock`` passed in the working checkout
(``LOCK PASS``).

Figures of the fast part
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - Power at TT, workload, 1.15 GHz
     - 177.19 mW
     - 176.76 mW
     - at most 175.6 mW, missed
   * - Outside the macros
     - 31.38 mW
     - 30.94 mW
     - 
   * - Standard-cell area, routed
     - 9,020.8 um2
     - 8,534.4 um2
     - at most 8,761 um2
   * - Hold delay cells
     - 8,980
     - 1,587
     - at most 4,500
   * - SLVT cells
     - 7,983, none sequential
     - 3,155 (5.8%), none sequential
     - at most 7,983 and 32%
   * - Setup at SS, hold at FF
     - +17.1 ps, +5.8 ps
     - +6.4 ps, +3.3 ps
     - 0 or more
   * - Static IR drop
     - 1.48%
     - 1.48%
     - at most 3%
   * - Spares, port registers
     - 23.9 um, 15.2 um
     - 23.9 um, 15.4 um
     - 25 um, 20 um

The base, final and eco1 revisions gave the figures of release 1.1 again in this run
(setup +53.7, +26.8 and +28.4 ps, hold +4.9, +5.9 and +5.9 ps, 161.3, 162.2 and
162.3 mW), and the final revision's base layers hashed to ``eco/eco1.start``.

CI
--

``.ci/run`` ran in a clean clone of commit 39eb0b0, with an empty home folder and
``CI_CORES=6``, beside this release run. All 48 steps passed in 1,871 s (31.2 minutes),
1.2 minutes over the 30-minute aim. The fast flow, now with its recovery stage, took
165 s. The new steps took 121 s in all: proving the tried gate patch (60 s), the gate
check failing on its bad patch (53 s), and the audit's bad inputs. The longest step was
the mutant proof (233 s). The landing's own CI run measures CI alone on the machine.

Not checked
-----------

* DRC ran on the sign-off command's default 40 of the 200 windows of each revision.
* The abstract was routed by the router that built the block alone.
* The macro has no layout and a typical timing view only, so its power and IR figures
  are estimates, as in every release.
