Release 1.4
===========

Release 1.4 of Levice-IDU is commit 45698c4. It adds the compact part, the eco1 RTL at
952 ps laid out again in an outline of 185.76 x 92.88 um (17,253 um2, against the goal of
at most 17,300 um2), and holds the released base, final and fast layouts of release 1.3
to base-layer hashes in ``released/``. The base, final and eco1 revisions and the fast
part are rebuilt unchanged. The fast part is not signed off, as at release 1.3, because
its power at TT is 176.76 mW against the goal of 175.6 mW (``signoff/pending``). The
commits after 45698c4 change only the CI script, documents and run records; no flow
script, setting, constraint or RTL file differs.

Run
---

In a clean clone of commit 45698c4, with an empty home folder and 8 threads::

   make signoff SIGNOFF_RELEASE=1 NUM_CORES=8

The call synthesized and laid out the base, final and fast revisions to GDS in the
frozen outline and the compact part in its own. It ran ECO 1 on the final layout after
checking the start's hash, and signed off each of the five with every check of the
sign-off command and its release bars. It then ran the own checks of each, compared
outline and pins of the four frozen-outline revisions with the base's, checked the
rebuilt base, final and fast layouts against their hashes, and built and checked the
hand-off views of each, including the abstract check and the chip-level route to every
pin of each abstract. It took 268 minutes (267m59s of wall time; the five sign-off runs go one at a time, since the machine holds the memory of one at a time). Its verdict lines::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: fast FAILED: SIGNOFF FAIL idu-fast (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the fast models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: compact passed: SIGNOFF PASS idu-compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed, every figure of the compact models within 2.0 ps, or pessimistic by at most 20.0 ps; outline of its own, ports and pin order judged by the frozen check

Under ``--release`` an open item fails, so the fast part's goals check fails on
``power_mw`` (176.76 mW against 175.6), as at release 1.3. Every other check of the fast
part passed, and so did its own checks and hand-off views. The lock check was not
applicable in the clone, which stands outside the folder that holds the locked limits;
``signoff lock`` passed in the working checkout (``LOCK PASS``).

Released layouts
----------------

The hash check of the rebuilt layouts, from the same run::

   released-layouts: base passed against released/base.layers: 130361 cells in build/final/idu.def, hash d661c71f2311bb7cc4d0d6770c67beec3fcc9a6417d9b31b4e0df21dd2c14fcc
   released-layouts: final passed against released/final.layers: 132197 cells in build/revision-final/final/idu.def, hash b62c9a2ce411e6588c98e614c7d39fe636748976e6a1e02b8615fefb0923d01f
   released-layouts: final passed against eco/eco1.start: 132197 cells in build/revision-final/final/idu.def, hash b62c9a2ce411e6588c98e614c7d39fe636748976e6a1e02b8615fefb0923d01f
   released-layouts: fast passed against released/fast.layers: 126846 cells in build/revision-fast/final/idu.def, hash e607e9badc19a9a78fb84b84a10494c769fa0453d9a9ea8d7321325849db4758

``make same-outline`` passed for the final, eco1 and fast layouts against the base's.
The hand-off views of all five revisions passed their checks, the abstract against the
routed DEF included, and the chip-level route reached every one of the 2,756 signal
pins of each abstract, the compact one included, with no router DRC violation.

The four revisions in the frozen outline gave the figures of release 1.3 again:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - Cell area
     - Power at TT
   * - base
     - +53.7 ps
     - +4.9 ps
     - 8,699.1 um2
     - 161.35 mW
   * - final
     - +26.8 ps
     - +5.9 ps
     - 8,761.2 um2
     - 162.15 mW
   * - eco1
     - +28.4 ps
     - +5.9 ps
     - 8,761.2 um2
     - 162.30 mW
   * - fast (869 ps)
     - +6.4 ps
     - +3.3 ps
     - 8,534.4 um2
     - 176.76 mW

Figures of the compact part
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact part
     - Limit or goal
   * - Die
     - 185.76 x 92.88 um, 17,253.4 um2
     - at most 17,300 um2
   * - Setup at SS, hold at FF (both modes)
     - +27.7 ps, +7.1 ps (the flow read +15.7 and +7.5 ps)
     - 0 or more
   * - Static IR drop at 1.2 mW a macro
     - 1.32% (VDD), 1.21% (VSS)
     - at most 3% a rail
   * - Standard-cell area, routed; utilization at sign-off
     - 8,354.7 um2; 63.8% of the core with the macros
     - 
   * - Placed utilization (floorplan check)
     - 61.6%
     - 59 to 63%
   * - Synthesized cells, placed cells
     - 45,317; 52,451
     - 
   * - Hold delay cells (``make delay-cells REVISION=compact``)
     - 1,952
     - 
   * - SLVT cells
     - 2,339 (4.5%), none sequential
     - at most 32%, none sequential
   * - Spares, port registers
     - 54 groups, 23.1 um; 15.0 um
     - 25 um; 20 um
   * - Power at TT on the workload
     - 161.5 mW, 133.4 mW of it in the macros (estimate)
     - none given
   * - Router DRC, overflow, antenna; DRC windows
     - 0, 0, 0; 0 violations
     - none
   * - Frozen ports and pin order against the base's layout
     - passed
     - the same ports, edges and order

These equal the figures of the recording run at commit 5130ffd (``runs/signoff.csv``).
The compact layout has no released hash yet, so only its figures were compared. The delay-cell count was read on a CI
build of commit 5190952, whose flow files equal the release's.

CI
--

``.ci/run`` (63 steps) ran in a clean clone of commit 1e82923 with an empty home folder.
All 63 steps passed in 36.8 minutes (2,209 s; 320 minutes of processor time). It was not
alone on the machine: the release run's hand-off phase, five view builds with their
model checks and chip-level routes at 8 threads, ran beside it for its whole length.
The load reached 27 on the 15 cores. The longest steps were flow-fast (1,269 s),
early-fast (1,082 s, including its wait for a free early-check slot), flow-compact
(1,035 s), early-base (857 s), flow-base (773 s) and the mutant proof (765 s).

Two earlier arrangements of the same steps ran alone on this machine, in clean clones
with an empty home folder:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Steps
     - Time
     - Result
   * - four groups (checks, base then final then eco1, fast, compact), 15 threads
     - 59
     - 46.7 minutes, 292 minutes of processor time
     - all passed; the base, final and eco1 chain was the longest
   * - six groups at 21 threads, the early checks beside each group's later steps
     - 59
     - 36.8 minutes
     - two budgeted proofs ran out of their time at a load of 17 (the mutant proof's
       base mutant and eco1's routed netlist at 4 threads), so 57 passed
   * - six groups at 16 threads, early checks two at a time (3 threads each) once placed (taken)
     - 63
     - 36.8 minutes beside the release's hand-off phase
     - all passed

The 30-minute aim is not shown to be met. Release 1.3's CI was measured alone as the
baseline at 1,358 s (22.6 minutes, 48 steps, one after another at 8 threads) on the
machine of that time, a faster one: its flows took 100 to 165 s a revision, where this
machine's flow of the base alone took 450 s at 8 threads in the release run. Its
per-step record was not kept, and release 1.3's CI was not measured again on this
machine. The landing's own CI run measures the taken arrangement alone.

Not checked
-----------

* DRC ran on the sign-off command's default 40 of the 200 windows of each revision.
* The abstracts were routed to by the router that built the block alone.
* The macro has no layout and a typical timing view only, so its power and IR figures
  are estimates, as in every release.
* M6 over the bank rows and another macro arrangement were not tried for the compact
  part, because the M2 build routed (``compact-trial.rst``).
