CI at release 1.6
=================

Release 1.6 adds four steps to CI: the ``formats`` case of base, final and eco1
(``make bench-formats``), and ``formats-fails``, which passes only when that case fails on
the decoder that chose each register file from the class and major opcode
(``tests/formal/renaming_by_major.patch``). The script now has 74 steps.

Run
---

``.ci/run`` in a clean clone of commit 7929074, with an empty home folder and nothing
else running on the machine (15 cores, 47 GB). It gave::

   ci: failed steps: none
   ci: 74 passed, 0 failed
   ci: all groups done at 882 s

It took 883 s (14.7 minutes). Sampled every 10 s, the load averaged 15.8 and peaked at
31.5, used memory peaked at 19 GB, and disk use rose by at most 11 GB. The new steps took
31 s each for the three cases, with the build. The longest steps were the flows of fast
(679 s), compact (539 s), base (472 s) and final (407 s), the base's sign-off function
checks (606 s), the early checks (378 to 538 s) and the mutant proof (365 s).

The release 1.5 runs alone took 1,288 to 1,522 s with 70 steps. In the run at commit
c8d7ff3 (1,315 s) the final flow took 628 s and the mutant proof 532 s, against 407 s and
365 s here, so this machine ran about 1.5 times faster, and the two totals compare the
machines more than the arrangements.
