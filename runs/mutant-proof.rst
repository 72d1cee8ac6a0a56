Surviving mutants and their proofs
==================================

Run: the sign-off command's mutant check of both revisions, then ``make
mutant-proof``, on the RTL of commit 8fdef53 (unchanged since 8ddcd19), with at
most 4 threads. The proof was later moved from SymbiYosys to the equivalence check
and run again on the same RTL at commit f3e5a58. It now covers the eco1 revision too,
and all three revisions were run again on the RTL and patches of commit 0b21734.

Survivors
---------

The design, bench and mutant checks were run for each revision with their own
output folders::

   signoff run signoff/idu.toml --only design,bench,mutants --out <folder>
   signoff run signoff/idu-final.toml -D revision=final -D design=designs/idu-final.json \
     -D build=<final build> --only design,bench,mutants --out <folder>

Both passed the mutant bars in the default draw, 28 of 30 caught (one more replaced
as proved equivalent by the command) and 20 of 20 in control logic, in 202 s for the
base and 180 s for the final revision. The mutant check of an eco1 sign-off run
(``make signoff REVISION=eco1``) passed as well. The same two mutants survived in
all three revisions:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 1
     - ``idu_dispersal.sv``, ``u_dispersal.g_thread[2].available``
     - Bit 0 of the constant in ``count > 3'(k / SLOTS_PER_BUNDLE)`` inverted at
       position 5, so thread 2 reads ``count > 1`` as ``count > 0`` there
     - Proved unobservable in all three revisions
   * - 7
     - ``idu_bank_ram.sv``, pin ``ce_in`` of ``u_bundle_buffer.u_bank0_syllable2.u_macro``
     - Chip enable of that one macro stuck at 1
     - Argued, unproven

In the mutated netlist that the command simulates, mutant 1 is the third of the three
``count > 1`` comparisons of thread 2 (positions 3, 4 and 5), and its result feeds only
``ends_after[5]`` and ``split_after[4]``.

Proof of mutant 1
-----------------

``make mutant-proof`` runs ``scripts/mutant_proof.py``, which takes each survivor
listed in ``tests/formal/mutants.json``. For each revision it copies the RTL and
applies the revision's patches as ``make final-rtl`` does (``eco/final.patch`` for
final, then ``eco/eco1.patch`` for eco1), writes the mutated module as
``idu_dispersal_mutant`` and synthesizes two gate netlists of the dispersal loop in
``tests/formal/dispersal_loop.sv`` with Yosys: the window queues and dispersal control
wired as in ``idu``, once with each version. The netlists keep the module hierarchy
and the library clock gates, and are not mapped by ABC. The equivalence check then
proves, with ``tools/mutant_equiv.sh``, that after both resets are held low for two
cycles (the shortest reset) every output of the loop is the same in both netlists in
every later cycle, for every input sequence. That covers 34 ports, with
``advance_count`` and ``advance_start`` compared whether valid or not. Every other
input of the loop is free in every cycle, and so are both resets after the reset.

The check is given no invariant. The two versions differ only in states where a
window start is 3, and no reset reaches them: with one bundle in the window and a
start of 0 to 2, the group ends at position 2 at the latest, so position 5 never
decides it. The same check, comparing register by register instead, finds the two
versions different at once (``advance_count[5]`` first). The rest of ``idu`` is the
same in both versions and meets the loop only at these ports, so the block's outputs
are the same from reset on.

In eco1 the dispersal control has one more input, ``a_on_m_enable`` (CTRL bit 4). The
script defines ``A_ON_M_ENABLE`` when the copied RTL declares that input, and the loop
then takes it as a port, free in every cycle like the others. In the block it is a
register that only a CTRL write changes, so the proof covers every sequence that the
block can give it. The input changes only which syllables find no port, and the
argument above does not depend on that.

.. list-table::
   :header-rows: 1

   * - Revision
     - Netlists (cells)
     - Equivalence
     - Result
   * - base
     - 24,192 and 24,197, 6 s
     - 76 s, equal
     - PROVED
   * - final
     - 24,649 and 24,654, 8 s
     - 77 s, equal
     - PROVED
   * - eco1
     - 24,682 and 24,687, 6 s
     - 74 s, equal
     - PROVED

The whole target took 4 min 7 s with 4 threads, on a machine that other jobs kept at
a load of 10 to 20. With two revisions it had taken 2 min 41 s, and over three runs
the checks took 66 to 77 s. The lines that matter, for each revision::

   mutant-proof: eco1 dispersal-thread2-position5: thread 2, position 5: count > 1 read as count > 0
   mutant-proof:   free inputs of this revision: a_on_m_enable
   mutant-proof:   netlists of 24682 and 24687 cells in 6 s, in .../eco1/dispersal-thread2-position5
   mutant-proof:   proving equivalence from 2 reset cycles, budget 1200 s, 4 threads
   mutant-proof:   EQUAL from reset on in 74 s, log in .../eco1/dispersal-thread2-position5/equivalence.log
   mutant-proof:   PROVED
   mutant-proof: every mutant proved

The first netlists were flat, or mapped by ABC. On flat netlists the base survivor's
check ended without an answer after about 9 minutes. On netlists mapped by ABC the base
passed in 80 s, but the final revision ended without an answer after 392 s. Without
ABC, Yosys leaves an x on some mux inputs, which the check does not accept, so the
undefined bits are tied to 0 on both sides.

.. list-table::
   :header-rows: 1

   * - Proof
     - base
     - final
     - Whole target
   * - Bounded reset check and k-induction of depth 2 (SymbiYosys, Yices), with the
       invariant stated in the loop
     - 61 s
     - 88 s
     - 2 min 41 s
   * - Equivalence from reset on the gate netlists
     - 77 s
     - 83 s
     - 2 min 41 s

Thread counts and a second search
---------------------------------

The check proves the survivor by searching for a relation between the two netlists'
registers, and that search does not take the same path in every run: with 4 threads
the base revision's proof passed in one CI run and ended without an answer in the
next, on the same netlists. The runs on record, on the netlists of the current RTL
and patches (the equivalence tool of ``tools/README.rst``), each search alone or, in the
runs marked "side by side", beside a search of the other thread count:

.. list-table::
   :header-rows: 1

   * - Revision
     - Threads
     - Runs
     - Result
   * - base
     - 4
     - 7 (five CI runs, one of them the landing check's, one run alone, one keeping its
       certificate)
     - 4 passed in 173 to 258 s; 3 ended without an answer after 622 to 811 s, each
       with its search out of its part of the budget, after a difference under a
       guessed pairing of registers (``advance_count[5]``); see ``tools/README.rst``
   * - base
     - 8
     - 1
     - no answer after 768 s, the same reason
   * - base
     - 1
     - 6 alone, 4 side by side
     - 6 passed in 210 to 276 s; side by side it answered first each time, in 162 to
       340 s
   * - final
     - 4
     - 5 (CI runs)
     - 5 passed in 175 to 264 s
   * - final
     - 1
     - 2 alone, 4 side by side
     - passed in 175 and 184 s; side by side it answered first each time, in 176 to
       298 s
   * - eco1
     - 4
     - 5 CI runs, 4 side by side
     - 5 passed in 133 to 222 s; side by side it answered first each time, in 259 to
       384 s
   * - eco1
     - 1
     - 2
     - 2 passed in 639 and 640 s

No thread count serves all three revisions best. Each proof now starts with the count
that passed every run of its revision, one thread for base and final and four for
eco1 (``SEARCHES`` in ``scripts/mutant_proof.py``), and a search that ends without an
answer is followed by one with the other count. A pass or a difference decides, a pass
is the checker's accepted certificate either way, and if both searches end without an
answer the proof fails, as before. ``--threads`` sets the counts by hand, and ``make
mutant-proof`` runs the three revisions side by side (``MUTANT_JOBS``, 3), CI one at a
time.

Running both searches side by side, the first to answer deciding, was tried first: the
target took 6 min 13 s alone with 38.5 minutes of processor time, but in CI the three
revisions side by side slowed the four placements from about 130 s to 330 to 460 s,
and even one revision at a time (about 6 cores for 700 s, against 3.5 before) went with
CI runs of 1,785 to 2,035 s against 1,457 and 1,522 s before, so one search at a time
was taken. With a budget of 30 s the fallback was seen at work: the 1-thread search
ended without an answer after 26 s, the 4-thread one after 29 s, and the proof failed::

   mutant-proof:   proving equivalence from 2 reset cycles, budget 30 s, search with 1 thread
   mutant-proof:   NO ANSWER in 26 s (exit 2), log in .../base/dispersal-thread2-position5/equivalence-t1.log
   mutant-proof:   no answer, so again: proving equivalence from 2 reset cycles, budget 30 s, search with 4 threads
   mutant-proof:   NO ANSWER in 29 s (exit 2), log in .../base/dispersal-thread2-position5/equivalence-t4.log
   mutant-proof:   NOT PROVED
   mutant-proof: FAILED: base dispersal-thread2-position5

That a count passes every run of its revision is measured over few runs, not shown. A
proof fails only if both searches miss, and a miss of the first costs its time, up to
about 800 s, before the second starts.

A mutant that a port can show
-----------------------------

The same mutant at position 3 (``dispersal-thread2-position3`` in the table, not a
survivor) shows that the proof fails where it should::

   make mutant-proof MUTANTS=dispersal-thread2-position3 BUILD=build/ci/mutant-bad

The check finds a difference in every revision and writes its trace
(``equivalence/difference.vcd``). The target took 29 s and exits with status 2 from
make::

   mutant-proof:   DIFFERS from reset on in 1 s, first at advance_start[4], frame 14, log in .../base/dispersal-thread2-position3/equivalence.log
   mutant-proof:   DIFFERS from reset on in 9 s, first at advance_count[4], frame 1306, log in .../final/dispersal-thread2-position3/equivalence.log
   mutant-proof:   DIFFERS from reset on in 1 s, first at advance_start[4], frame 10, log in .../eco1/dispersal-thread2-position3/equivalence.log
   mutant-proof: FAILED: base dispersal-thread2-position3, final dispersal-thread2-position3, eco1 dispersal-thread2-position3

CI counts the ``DIFFERS`` lines and needs one for each revision.

Without the define, the eco1 loop does not elaborate (``could not find connection
for implicit named port 'a_on_m_enable'``), so a revision whose input the script
misses fails the proof.

The testbench, built in Verilator on a mutated copy of the base RTL, fails the
``latency`` and ``random`` runs on this mutant (``MISMATCH cycle 772 port i0 valid
expected 0 actual 1`` in ``latency``), and passes all twelve runs on mutant 1.

Only a pass counts. A check that ends without an answer, runs past its budget
(``--limit``, 1200 s by default) or cannot run is a failure, and so is a difference.
With a limit of 5 s the survivor's check ended without an answer and the target
failed.

Mutant 7
--------

The macro's write enable implies its chip enable, so the mutant writes the same words
as the original, and only adds reads whenever the bank is not written. Its
``rd_out`` then differs from the original's in cycles after no real read. The read
stage ORs a bank's data into a bundle only when its select register is set. The first
bundle's select is set only for a bank that was read in the cycle before. The second
bundle's select is set for the next bank even when only one bundle was read, but that
bundle is appended only when two were read. The parity count has the same conditions.
The window also loads every entry from the read stage while it is in reset, and these
entries can take stale data of an unread bank. They are empty after the reset and are
written again before they become valid. Until then dispersal copies such an entry into
its D1 registers only as the second bundle of a window with one bundle, whose lanes are
never valid, and the crossbar loads the data of valid lanes only.

The dispersal loop holds neither the macros nor the read stage, so the proof above
does not cover this mutant. A proof needs the whole design with the macros, in which
``rd_out`` and the stale entries differ while they are unused, so the check would
have to find that each data register is equal in both versions while it is valid
(window entries, D1 data, crossbar D2 and holding data). That was not attempted, so
the mutant stays argued, unproven.

What was not checked
--------------------

Only the default draw of each revision was run. The testbench runs on the position-3
mutant were made on the base RTL only. The survivors of other draws that the
user guide lists (the L and X pair check in slot 0, and the M-port count for slot 2) were
not run again. They depend on which classes predecode writes into the buffer, so the
dispersal loop with free window entries cannot prove them.

The check takes registers that the reset leaves unset (the window entries and the D1
registers, 744 bits that a port can show) to start alike in both netlists, as the
SymbiYosys proof did with its common start state. It does not cover a difference that
arises before the first reset, where the specification leaves the outputs undefined.
The proof is of the Yosys netlists, with undefined bits tied to 0 in both, and the
check finds the relation between them by search. Other netlists of the same RTL gave
no answer, so a change to the loop can end the proof without an answer, which fails
it.
