CI timing of release 1.5
========================

CI must run within 30 minutes. At release 1.4 it took 36.8 minutes beside a release run,
and the landing run of that release took 35.4 minutes (2,121 s). This record gives the
causes found in the step times of release 1.4's run, the cuts made for them, and the run
of the cut arrangement alone: 70 steps passed in 1,522 s (25.4 minutes).

Run
---

``.ci/run`` in a clean clone of commit 6d1516f, with an empty home folder and nothing
else running on the machine (15 cores, 47 GB). It gave::

   ci: failed steps: none
   ci: 70 passed, 0 failed
   ci: all groups done at 1522 s

The machine's load, sampled every 10 s, averaged 15.9 and peaked at 30.6, and used
memory peaked at 16.9 GB. Every budgeted proof found its answer within its budget.

Causes and cuts
---------------

The release 1.4 run's step times (63 steps in six groups) showed the final group, with
eco1 behind the final layout, ending last, and several steps waiting for others rather
than for work:

* The early checks of final, fast and compact waited for the base's flow, about 900 s
  into the run, as if their frozen start had to exist. An early run judges no frozen
  start, and an early run of the final layout with no base layout in the clone passed.
  They now start as soon as their revision is placed.
* Five early checks of about 440 s each shared two slots, so the last started after
  1,300 s. There are now three slots. Each early run spends most of its time in one
  single-threaded timing audit, so three add about five cores of load.
* Eco1's early check waited for eco1's whole flow, although it reads only the DEF of the
  ECO stage. The stage now runs as a step of its own (``eco-eco1``), and the check starts
  after it. Eco1's synthesis, the reference of its proof, runs beside the final's flow.
* The final layout's reports, floorplan, equivalence and chip-level route ran before
  eco1's flow, and eco1's proof after all of eco1's checks. The final layout's checks
  now run beside eco1's flow, and eco1's proof beside eco1's other checks.
* ``same-outline`` (106 s) ran after every group had ended. Each revision's comparison
  now runs in its own group (``same-outline-final``, ``-eco1``, ``-fast``).
* The base's function checks (565 s) waited for the mutant proof and its failing case
  (924 s). They now run beside them.
* The fast part's flow, the longest, had 3 threads, and the base's group, which ends
  first, had 3. The fast group now has 4 and the base's 2.

Synthesis of the same eco1 RTL still runs in three groups (eco1, fast at 869 ps and the
compact part with its own settings). Each takes 35 to 60 s off the longest chain, and the
three netlists differ in period or settings, so they were not merged.

Every step that the requirements put in CI stays: ``signoff run --only
lock,design,bench,coverage,mutants`` on the base RTL (``function-base``), the flow through
detailed routing of every revision with its reports against ``signoff/pending``, the
equivalence proof of each last netlist, ``signoff run --early`` on each placed DEF, and
the floorplan and scan check. No step moved out of CI. The run added the compact
layout's hash check and its failing case, the tree audit's failing case, the ECO stage
and eco1's synthesis as steps of their own, and the per-revision outline comparisons.

Longest chain
-------------

The final layout was placed and routed by 916 s, eco1's ECO stage ended at 955 s, and
eco1's early check then ran from 955 to 1,522 s as the last step. The base's early check
waited for a slot until about 890 s, because the other three placements finished first,
and ended at 1,504 s. The fast part's flow ran from 128 to 1,292 s. The next cut, if one
is needed, is to start the base's early check first or to give the early checks a
fourth slot.

Step times
----------

Times in seconds from the start of CI, as ``scripts/ci.sh`` prints them at the end of
its log (a step that waits for an early-check slot counts its wait)::

   fast-rtl                 fast     0     1     passed
   fast-rtl-equiv           rtl      0     243   passed
   final-rtl                final    0     1     passed
   model-test               checks   0     2     passed
   place-base               base     0     147   passed
   place-compact            compact  0     126   passed
   eco1-rtl                 final    1     1     passed
   function-fast            fast     1     150   passed
   function-final           final    1     109   passed
   place-fast               fast     1     128   passed
   place-final              final    1     130   passed
   synth-eco1               final    1     36    passed
   cases-check              checks   2     40    passed
   function-base            checks   40    804   passed
   mutant-proof             checks   40    720   passed
   window-fails             final    109   182   passed
   early-compact            compact  126   993   passed
   flow-compact             compact  126   1159  passed
   early-fast               fast     128   885   passed
   flow-fast                fast     128   1292  passed
   early-final              final    130   939   passed
   flow-final               final    130   916   passed
   early-base               base     147   1504  passed
   flow-base                base     147   1034  passed
   window-fast              fast     150   235   passed
   function-eco1            final    183   438   passed
   fast-rtl-equiv-fails     rtl      243   647   passed
   window-eco1              final    438   534   passed
   fast-rtl-gates           rtl      647   825   passed
   mutant-proof-fails       checks   720   815   passed
   power-audit-fails        checks   815   819   passed
   tree-audit-fails         checks   819   819   passed
   fast-rtl-gate-fails      rtl      825   1018  passed
   eco-eco1                 final    916   955   passed
   released-final           final    916   919   passed
   reports-final            final    919   943   passed
   floorplan-final          final    943   995   passed
   early-eco1               final    955   1522  passed
   flow-eco1                final    955   1216  passed
   equivalence-final        final    995   1032  passed
   top-route-final          final    1032  1034  passed
   released-base            base     1034  1036  passed
   reports-base             base     1036  1062  passed
   same-outline-final       final    1044  1085  passed
   floorplan-base           base     1062  1102  passed
   equivalence-base         base     1102  1142  passed
   scan-shift-base          base     1142  1149  passed
   top-route-base           base     1149  1152  passed
   top-route-fails          base     1152  1154  passed
   slvt-share-fails         base     1154  1158  passed
   released-compact         compact  1159  1161  passed
   released-compact-fails   compact  1161  1163  passed
   reports-compact          compact  1163  1188  passed
   floorplan-compact        compact  1188  1238  passed
   eco-targets              final    1216  1252  passed
   equivalence-eco1         final    1216  1471  passed
   floorplan-compact-fails  compact  1238  1254  passed
   reports-eco1             final    1252  1274  passed
   equivalence-compact      compact  1254  1287  passed
   floorplan-eco1           final    1274  1320  passed
   top-route-compact        compact  1287  1289  passed
   released-fast            fast     1292  1293  passed
   reports-fast             fast     1293  1311  passed
   floorplan-fast           fast     1311  1362  passed
   same-outline-eco1        final    1320  1359  passed
   eco-start-fails          final    1359  1361  passed
   released-fails           final    1361  1365  passed
   equivalence-fast         fast     1362  1388  passed
   top-route-fast           fast     1388  1389  passed
   same-outline-fast        fast     1389  1418  passed

After the release record: the landing check and seven more runs
----------------------------------------------------------------

The landing check of commit 40aa8cf ran 1,457 s and failed one step, ``mutant-proof``:
the base revision's survivor proof ended without an answer after 811 s (its search ran
out of its part of the 1,200 s budget), as it had once before in a CI run
of release 1.4. ``runs/mutant-proof.rst`` (Thread counts and a second search) has the
cause and the runs; the proof now starts each revision with the thread count that
passed all its runs and searches again with the other after no answer.

Each run below is ``.ci/run`` in a clean clone of the commit named, with an empty home
folder and nothing else running. The last three columns are the final layout's chain:
its flow, and eco1's early check, which starts after eco1's ECO stage and ended last
in every run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
     - Total (s)
     - Mutant proof (s)
     - Final flow (s)
     - Eco1's early check (s)
   * - 6d1516f
     - the arrangement of release 1.5 (record above)
     - 70 passed
     - 1,522
     - 680
     - 786
     - 955 to 1,522
   * - b268762
     - two searches side by side for each proof, three revisions side by side
     - 70 passed
     - 1,785
     - 407
     - 851
     - 1,250 to 1,784
   * - 199e3d1
     - the same, one revision at a time
     - 69 passed, ``fast-rtl-equiv-fails`` ran out of its 600 s budget (537 s, 12
       points undecided)
     - 2,035
     - 695
     - 1,073
     - 1,265 to 2,034
   * - a4c3a25
     - groups with added niceness, five early slots, the fast RTL proof's budget at
       1,200 s
     - 70 passed
     - 1,896
     - 774
     - 959
     - 1,155 to 1,894
   * - fe078c9
     - one search at a time with a second after no answer; the arrangement of 6d1516f
       again
     - 70 passed
     - 1,882
     - 833
     - 946
     - 1,176 to 1,880
   * - 1576b5e
     - five early slots, 4 threads for the final group and 2 for the compact one
     - 70 passed
     - 1,860
     - 767
     - 928
     - 1,114 to 1,860
   * - 770fd99
     - the final stage streams the GDS beside its views
     - 70 passed
     - 1,424
     - 591
     - 703
     - 876 to 1,424
   * - 2219699
     - records only (the same code as 770fd99)
     - 70 passed
     - 1,288
     - 563
     - 627
     - 781 to 1,287
   * - c8d7ff3
     - the free-space check before the groups start (below)
     - 70 passed
     - 1,315
     - 532
     - 628
     - 758 to 1,314

The machine did not run at one speed over these runs. In the run of fe078c9, whose
arrangement is that of 6d1516f but for the mutant proof's thread counts, most steps
ran 13 to 37% slower than in the run of 6d1516f, the four placements at the start 126
to 147 s there and 173 to 189 s here; in the final flow the tree and routing stages,
whose code did not change, took 531 s in the run of 6d1516f, 618 and 637 s in those of
fe078c9 and 1576b5e, and 502 s in the last run. So the totals compare arrangements
only roughly. What the runs show:

* Three survivor proofs side by side, with two searches each (about 16 cores), slowed
  the four placements from about 130 s to 331 to 461 s. CI now runs one proof at a time
  (``MUTANT_JOBS=1``); ``make mutant-proof`` keeps three.
* Two searches side by side for one proof used about 6 cores for 700 s against 3.5
  before. One search at a time, with a second only after no answer, costs less, and
  took 591 to 833 s in the last three runs.
* The fast RTL proof's failing case took 404 s in the run of 6d1516f and ran out of its
  600 s budget in a slower run, so the budget is now 1,200 s (``FAST_EQUIV_BUDGET``).
* Niceness for the shorter groups did not shorten the longest chain: the final flow
  still took 959 s, while the base and compact groups ended about 500 to 570 s later
  than before. It was taken out.
* With three early slots, the fourth early check waited for a slot until about 1,120 s
  and ended at 1,857 s, nearly last. All five now start as soon as their layout is
  placed (``EARLY_SLOTS=5``); in the last run the four first ended between 934 and
  1,068 s.
* The final stage wrote its DEF about four minutes before it ended, and eco1's ECO
  stage waits for the whole stage. The GDS stream (about a minute) now runs beside the
  abstract, extraction, reports and timing models; in the last run the final stage of
  the final revision took 181 s, against 229 to 302 s before.

The run of commit 770fd99 passed all 70 steps in 1,424 s (23.7 minutes), with a load
of 19.0 on average and 31.7 at most, and 17.9 GB of memory at most. The run of 2219699,
whose code is the same, passed them in 1,288 s (21.5 minutes; load 18.6 on average and
31.0 at most, 18.5 GB), the final flow's tree and routing in 435 s. The step times of
the run of 770fd99 (seconds from the start of CI)::

   eco1-rtl                 final    1     1     passed
   fast-rtl                 fast     1     1     passed
   fast-rtl-equiv           rtl      1     239   passed
   final-rtl                final    1     1     passed
   function-fast            fast     1     159   passed
   function-final           final    1     112   passed
   model-test               checks   1     3     passed
   place-base               base     1     147   passed
   place-compact            compact  1     152   passed
   place-fast               fast     1     137   passed
   place-final              final    1     136   passed
   synth-eco1               final    1     51    passed
   cases-check              checks   3     53    passed
   function-base            checks   53    847   passed
   mutant-proof             checks   53    644   passed
   window-fails             final    112   171   passed
   early-final              final    136   993   passed
   flow-final               final    136   839   passed
   early-fast               fast     137   934   passed
   flow-fast                fast     137   1217  passed
   early-base               base     147   1068  passed
   flow-base                base     147   1026  passed
   early-compact            compact  152   1040  passed
   flow-compact             compact  152   1200  passed
   window-fast              fast     159   251   passed
   function-eco1            final    171   401   passed
   fast-rtl-equiv-fails     rtl      239   667   passed
   window-eco1              final    401   490   passed
   mutant-proof-fails       checks   644   734   passed
   fast-rtl-gates           rtl      667   853   passed
   power-audit-fails        checks   734   738   passed
   tree-audit-fails         checks   738   738   passed
   eco-eco1                 final    839   876   passed
   released-final           final    839   842   passed
   reports-final            final    842   863   passed
   fast-rtl-gate-fails      rtl      853   1060  passed
   floorplan-final          final    863   915   passed
   early-eco1               final    876   1424  passed
   flow-eco1                final    876   1041  passed
   equivalence-final        final    915   957   passed
   top-route-final          final    957   959   passed
   released-base            base     1026  1028  passed
   reports-base             base     1028  1053  passed
   same-outline-final       final    1029  1061  passed
   eco-targets              final    1041  1079  passed
   equivalence-eco1         final    1041  1294  passed
   floorplan-base           base     1053  1100  passed
   reports-eco1             final    1079  1098  passed
   floorplan-eco1           final    1098  1142  passed
   equivalence-base         base     1100  1140  passed
   scan-shift-base          base     1140  1146  passed
   same-outline-eco1        final    1142  1186  passed
   top-route-base           base     1146  1148  passed
   top-route-fails          base     1148  1149  passed
   slvt-share-fails         base     1149  1153  passed
   eco-start-fails          final    1186  1188  passed
   released-fails           final    1188  1193  passed
   released-compact         compact  1200  1202  passed
   released-compact-fails   compact  1202  1204  passed
   reports-compact          compact  1204  1227  passed
   released-fast            fast     1217  1219  passed
   reports-fast             fast     1219  1234  passed
   floorplan-compact        compact  1227  1271  passed
   floorplan-fast           fast     1234  1279  passed
   floorplan-compact-fails  compact  1271  1289  passed
   equivalence-fast         fast     1279  1308  passed
   equivalence-compact      compact  1289  1328  passed
   top-route-fast           fast     1308  1310  passed
   same-outline-fast        fast     1310  1344  passed
   top-route-compact        compact  1328  1330  passed

At the slower speed of the runs of fe078c9 and 1576b5e the same arrangement would take
about 1,700 to 1,800 s, near the 30-minute aim: the longest chain (the final layout's
flow, eco1's ECO stage and eco1's early check, 1,288 s in the run of 770fd99) is most of
it, and eco1's early check (548 s) spends most of its time in one single-threaded audit.

A landing check on a full disk
------------------------------

The landing check of commit 58799f0 failed after 28 s with every step but four failed
within seconds: the clean clones of the runs alone above, about 11 GB each with their
``build/`` folders, had been kept beside the build cache and had filled the disk
(119 GB of about 120), and the steps' logs ended on write errors. The clones were
removed and each run alone now removes its clone once its log is read. CI itself now
reads the free space under ``build/`` before it starts any group and stops at once with
the figures when it is under 20 GB (``CI_MIN_FREE_GB``); it was seen to fail with
100,000 GB asked ("too little free space to run; nothing was started", exit 1).

The run of c8d7ff3 above, alone in a clean clone with an empty home folder, passed all
70 steps in 1,315 s. A sampler every 10 s read the disk's used space rise by at most
10.1 GB over the run (11 GB left in the clone at its end), load mean 18.1 and peak 31.7
on 15 cores, and memory at most 17.6 GB; so the 20 GB asked is about twice what a run
writes. The four placements took 87 to 95 s, the final flow 628 s and eco1's early
check 556 s (758 to 1,314 s), still the end of the longest chain.
