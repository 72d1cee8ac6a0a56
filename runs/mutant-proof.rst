Surviving mutants and their proofs
==================================

Run: the sign-off command's mutant check of both revisions, then ``make
mutant-proof``, on the RTL of commit 8fdef53 (unchanged since 8ddcd19), with at
most 4 threads.

Survivors
---------

The design, bench and mutant checks were run for each revision with their own
output folders::

   signoff run signoff/idu.toml --only design,bench,mutants --out <folder>
   signoff run signoff/idu-final.toml -D revision=final -D design=designs/idu-final.json \
     -D build=<final build> --only design,bench,mutants --out <folder>

Both passed the mutant bars in the default draw, 28 of 30 caught (one more replaced
as proved equivalent by the command) and 20 of 20 in control logic, in 202 s for the
base and 180 s for the final revision. The same two mutants survived in both:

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
     - Proved unobservable in both revisions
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
listed in ``tests/formal/mutants.json``. For each revision it copies the RTL (the
final one with ``eco/final.patch``), writes the mutated module as
``idu_dispersal_mutant`` and builds two copies of the dispersal loop in
``tests/formal/dispersal_loop.sv``: the window queues and dispersal control wired as
in ``idu``, once with each version. Every other input of the loop is free in every
cycle, and so are both resets after the first two cycles. The clock gates are folded
into register enables, and every register is turned into a pair of ports, so that the
script can write a miter that holds the registers itself. The miter is proved with
SymbiYosys and Yices in two tasks:

``reset``
   Both copies start from the same arbitrary state with both resets low for two
   cycles, the shortest reset. A bounded check of three cycles proves that every
   register is then equal in both copies.

``step``
   Both copies run on the original copy's registers. From the third cycle on, in
   every state that the original loop reaches, k-induction (depth 2) proves that
   every output of the loop (34 ports, ``advance_count`` and ``advance_start``
   included whether valid or not) and the next value of every register (52
   registers, 4,082 bits) is the same in both copies. The same induction proves the
   invariant that no window start reaches 3.

Together these prove that from the end of any reset the two loops hold the same
registers and show the same outputs in every cycle, for every input sequence. The rest
of ``idu`` is the same in both versions and meets the loop only at these ports, so the
block's outputs are the same from reset on. The start invariant is what the mutant
needs: with one bundle in the window and a start of 0 to 2, the group ends at position
2 at the latest, and only a start of 3 would let position 5 decide it.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``reset``
     - ``step``
     - Result
   * - base
     - 56 s, PASS
     - 5 s, PASS
     - PROVED
   * - final
     - 81 s, PASS
     - 7 s, PASS
     - PROVED

The whole target took 2 min 41 s, with at most two solver processes at a time, and
3 min 6 s when repeated after the last edits of the script. The lines that matter, for each
revision::

   mutant-proof:   miter of 52 registers (4082 bits) and 34 outputs, induction depth 2
   mutant-proof:   reset passed in 57 s (PASS), log in .../base/dispersal-thread2-position5/proof_reset.log
   mutant-proof:   step  passed in 6 s (PASS), log in .../base/dispersal-thread2-position5/proof_step.log
   mutant-proof:   PROVED
   [proof_step] summary: successful proof by k-induction.

The first versions of the miter held two full copies of the registers and left the
induction to the solver, which had not finished after 15 minutes. Feeding both copies
from one set of registers and merging the logic that they share before the solver
reads it brought the step to seconds.

A mutant that a port can show
-----------------------------

The same mutant at position 3 (``dispersal-thread2-position3`` in the table, not a
survivor) shows that the proof fails where it should::

   make mutant-proof MUTANTS=dispersal-thread2-position3

The reset task passes, the induction fails (UNKNOWN), and a bounded search of the step
model finds a trace in which the loops differ one cycle after the reset, in 7 to 9 s.
The target exits with status 2 from make::

   mutant-proof:   step  FAILED in 8 s (UNKNOWN), log in .../base/dispersal-thread2-position3/proof_step.log
   mutant-proof:   cycle 3 differs: output advance_count
   mutant-proof:   search found a trace in 9 s, log in .../base/dispersal-thread2-position3/proof_search.log
   mutant-proof: FAILED: base dispersal-thread2-position3, final dispersal-thread2-position3

The testbench, built in Verilator on a mutated copy of the base RTL, fails the
``latency`` and ``random`` runs on this mutant (``MISMATCH cycle 772 port i0 valid
expected 0 actual 1`` in ``latency``), and passes all twelve runs on mutant 1. A proof
that runs past ``--limit`` seconds (1200 by default) is ended with its solvers and
counts as a failure. This was seen once with a limit of 5 s.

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

The method above cannot prove this, because the two versions do not hold equal
registers: ``rd_out`` and the stale entries differ while they are unused. A proof
needs the whole design with the macros, and invariants that hold each data register
equal only while it is valid (window entries, D1 data, crossbar D2 and holding data).
That was not attempted, so the mutant stays argued, unproven.

What was not checked
--------------------

Only the default draw of each revision was run. The survivors of other draws that the
README lists (the L and X pair check in slot 0, and the M-port count for slot 2) were
not run again. They depend on which classes predecode writes into the buffer, so the
dispersal loop with free window entries cannot prove them. The proof starts both
loops in one state, so it does not cover a difference that arises before the first
reset, where the specification leaves the outputs undefined.
