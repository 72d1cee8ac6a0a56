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
