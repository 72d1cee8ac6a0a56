Release 1.5
===========

Release 1.5 of Levice-IDU is commit 1e1de45. It audits the fast part's clock tree for
power, checks the compact layout against a released hash of its own, shortens the README
and runs ``make signoff`` with its phases side by side. No flow script, setting,
constraint or RTL file changed, so every layout is the one of release 1.4. The fast part
is still not signed off: the tree audit found about 1.07 mW in the levers against the
1.16 mW gap before any repair, so no tree was built, and its power stays 176.76 mW against
the goal of 175.6 mW (``signoff/pending``, ``runs/fast-tree-audit.rst``). The commits
after 1e1de45 change only the CI script, documents and run records.

Run
---

In a clean clone of commit 1e1de45, with an empty home folder::

   make signoff SIGNOFF_RELEASE=1

It took 142 minutes (8,499 s from the first flow to the last verdict line). Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; released layout passed; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; released layout passed; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: fast FAILED: SIGNOFF FAIL idu-fast (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the fast models within 2.0 ps, or pessimistic by at most 20.0 ps; released layout passed; same outline and pins passed
   signoff: compact passed: SIGNOFF PASS idu-compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the compact models within 2.0 ps, or pessimistic by at most 20.0 ps; released layout passed; outline of its own, ports and pin order judged by the frozen check

Under ``--release`` an open item fails, so the fast part's goals check fails on
``power_mw`` (176.76 mW against 175.6), as at releases 1.3 and 1.4. Every other check of
the fast part passed, and so did its own checks and hand-off views. The lock check was
not applicable in the clone, which stands outside the folder that holds the locked
limits; ``signoff lock`` passed in the working checkout (``LOCK PASS``).

The rebuilt layouts matched their released hashes, the compact one included::

   released-layouts: base passed against released/base.layers: 130361 cells in build/final/idu.def, hash d661c71f2311bb7cc4d0d6770c67beec3fcc9a6417d9b31b4e0df21dd2c14fcc
   released-layouts: final passed against released/final.layers: 132197 cells in build/revision-final/final/idu.def, hash b62c9a2ce411e6588c98e614c7d39fe636748976e6a1e02b8615fefb0923d01f
   released-layouts: final passed against eco/eco1.start: 132197 cells in build/revision-final/final/idu.def, hash b62c9a2ce411e6588c98e614c7d39fe636748976e6a1e02b8615fefb0923d01f
   released-layouts: fast passed against released/fast.layers: 126846 cells in build/revision-fast/final/idu.def, hash e607e9badc19a9a78fb84b84a10494c769fa0453d9a9ea8d7321325849db4758
   released-layouts: compact passed against released/compact.layers: 108343 cells in build/revision-compact/final/idu.def, hash 5dbb8831c5b2411699d7ee7462731305e3908c4b94dcb29136abbe4364700150

``released/compact.layers`` was written from the compact layout of the release 1.4 run
(a clean clone of 45698c4 at 8 threads), and this run rebuilt it at 4 threads. ``make
same-outline`` passed for the final, eco1 and fast layouts, with 2,758 pins in each and
none different. The hand-off views of all five revisions passed their checks, and the
chip-level route reached all 2,756 signal pins of each abstract with no router DRC
violation. The figures of every revision are those of release 1.4 (the README's
targets table): base setup +53.7 ps and hold +4.9 ps, final and eco1 +26.8 and +28.4 ps
with +5.9 ps, fast +6.4 ps and +3.3 ps at 869 ps with 176.76 mW and 8,534.4 um2, and compact +27.7 ps and +7.1 ps with 8,354.7 um2.

The fast layout did not change, so it has no new picture.

The release run's phases
------------------------

Release 1.4's release run took 268 minutes with one phase at a time. Its phases, from
the times of the files that each wrote (processor use and memory were not measured in
that run):

.. list-table:: Release 1.4 release run, one phase at a time, 8 threads
   :header-rows: 1

   * - Phase
     - Base
     - Final
     - Eco1
     - Fast
     - Compact
     - All (min)
   * - Flow
     - 7.5
     - 8.0
     - 5.1
     - 12.1
     - 9.8
     - 42.5
   * - Sign-off command
     - 36.7
     - 31.0
     - 37.5
     - 36.3
     - 29.8
     - 171.3
   * - Own checks
     - 1.6
     - 2.3
     - 5.9
     - 2.2
     - 1.8
     - 13.8
   * - Hand-off views (base with the outline and hash checks)
     - 6.6
     - 11.0
     - 9.7
     - 6.9
     - 6.3
     - 40.5

The sign-off runs took two thirds of the time. One sign-off of the fast layout, metered
alone at 7 threads (beside the tree audit), took 3,017 s with 16,305 s of processor time,
5.4 cores on average, and peaked at 16.0 GB. Its last 27 minutes were one
single-threaded timing audit, and in release 1.4's base run the last check ended 16
minutes after the one before it, so most cores stood idle at the end of each sign-off
run. The flows use 2 to 2.4 cores on average at 4 threads, and the hand-off checks 1.4
to 2.2.

So ``make signoff`` now builds the five layouts side by side at 4 threads (eco1 after the
final), then signs them off in three lanes at 5 threads, each revision once its layouts
are built and at least 20 GB of memory is free, with the outline, hash and hand-off
checks in a fourth lane at 3 threads. Two sign-off runs of 16 GB and the rest fit in the
machine's 47 GB with margin, and three do when their peaks do not meet. In this run
each sign-off phase peaked at 14.1 to 17.9 GB.

.. list-table:: Release 1.5 release run, from ``build/signoff/phases.tsv``
   :header-rows: 1

   * - Phase
     - Start
     - End
     - Wall (s)
     - Processor (s)
     - Mean cores
     - Peak memory (GB)
     - Exit
   * - flow-base
     - 06:21:47
     - 06:31:53
     - 606
     - 1,426
     - 2.36
     - 1.82
     - 0
   * - flow-final
     - 06:21:47
     - 06:31:48
     - 601
     - 1,356
     - 2.26
     - 1.95
     - 0
   * - flow-eco1
     - 06:31:49
     - 06:37:48
     - 359
     - 549
     - 1.53
     - 1.71
     - 0
   * - flow-fast
     - 06:21:47
     - 06:39:25
     - 1,058
     - 2,209
     - 2.09
     - 2.66
     - 0
   * - flow-compact
     - 06:21:47
     - 06:36:13
     - 866
     - 1,695
     - 1.96
     - 2.89
     - 0
   * - signoff-base
     - 06:31:58
     - 07:42:04
     - 4,207
     - 15,083
     - 3.59
     - 15.00
     - 0
   * - signoff-final
     - 06:31:58
     - 07:45:39
     - 4,422
     - 16,503
     - 3.73
     - 17.26
     - 0
   * - signoff-eco1
     - 06:37:58
     - 07:50:54
     - 4,376
     - 16,785
     - 3.84
     - 17.92
     - 0
   * - signoff-compact
     - 07:42:05
     - 08:33:12
     - 3,068
     - 13,251
     - 4.32
     - 14.12
     - 0
   * - signoff-fast
     - 07:45:39
     - 08:43:26
     - 3,467
     - 14,107
     - 4.07
     - 15.41
     - 2
   * - same-outline
     - 06:39:28
     - 06:41:48
     - 140
     - 139
     - 0.99
     - 0.38
     - 0
   * - released-base
     - 06:41:48
     - 06:41:50
     - 2
     - 2
     - 0.98
     - 0.00
     - 0
   * - released-final
     - 06:41:50
     - 06:41:54
     - 4
     - 3
     - 0.83
     - 0.17
     - 0
   * - released-fast
     - 06:41:55
     - 06:41:57
     - 2
     - 2
     - 0.92
     - 0.00
     - 0
   * - released-compact
     - 06:41:57
     - 06:41:59
     - 2
     - 2
     - 0.83
     - 0.00
     - 0
   * - handoff-base
     - 06:42:00
     - 06:52:45
     - 646
     - 1,324
     - 2.05
     - 1.08
     - 0
   * - handoff-final
     - 06:52:46
     - 07:05:40
     - 775
     - 1,108
     - 1.43
     - 1.06
     - 0
   * - handoff-eco1
     - 07:05:41
     - 07:17:03
     - 683
     - 960
     - 1.41
     - 1.06
     - 0
   * - handoff-fast
     - 07:17:04
     - 07:28:14
     - 670
     - 1,074
     - 1.60
     - 1.06
     - 0
   * - handoff-compact
     - 07:28:15
     - 07:38:13
     - 598
     - 1,304
     - 2.18
     - 1.05
     - 0

The run took 142 minutes against release 1.4's 268. The flows of all five revisions
took 17.6 minutes side by side, against 42.5 one after another, and the hand-off lane
(56 minutes) ran entirely beside the sign-off runs. The sign-off phases include each
revision's own checks. With three at once at 5 threads each, a sign-off run took 70 to
74 minutes, about twice its time alone, and with two at once 51 to 58 minutes. Over the
whole run the phases used 88,882 s of processor time, 10.5 cores on average, and the load
averaged 11.9 on the 15 cores. The machine's used memory peaked at 38.6 GB (at 07:04,
with three sign-off runs and the hand-off lane), leaving 8 GB of the 47. The fast part's
sign-off phase ends with make's exit status 2 because its goals check fails under the
release bars, as its verdict line shows. The peak memory of a phase is the summed resident memory of its processes,
sampled every 2 s, so shared pages count once for each process that maps them.

Hand-off items
--------------

* ``released/compact.layers`` was written before any other change of this release, from
  the compact layout of release 1.4's clean build, and ``make release-hashes`` now writes
  only the revision that ``REVISION=`` names. CI checks the rebuilt compact layout
  (``released-compact``) and sees the check fail on one moved cell
  (``released-compact-fails``).
* The README has 6,822 characters (``wc -c README.rst``) and one picture. The command
  table, CI and verification detail, power split and full status are in the user guide.
* CI ran alone in 25.4 minutes with all 70 steps passed (``runs/ci-1.5.rst``).
* After this record, the landing check of 40aa8cf failed one step: the base revision's
  mutant proof ended without an answer. The proof now starts each revision with the
  thread count that passed all its runs and searches again with the other after no
  answer (``runs/mutant-proof.rst``), and CI passed all 70 steps alone in 23.7 minutes
  at 770fd99, and in about 31 minutes in runs while the machine ran slower
  (``runs/ci-1.5.rst``, After the release record). None of these commits changes a
  layout: the final stage now streams the GDS beside its views, and the base layout
  rebuilt with it matched its released hash, as all four rebuilt layouts did in CI.

What was not run
----------------

* No clock tree was built for the fast part, by the audit's decision rule, so the fast
  layout, its hash and its figures stay those of release 1.3.
* The lanes were not tuned further. A sign-off run's memory falls once its routing and
  simulation checks end, so starting the next run on free memory and load alone, rather
  than in fixed lanes, would have started the compact and fast runs earlier. It was not
  tried.
