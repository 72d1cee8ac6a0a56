Release 1.6
===========

Release 1.6 repairs the renaming. Until release 1.5 the six syllable decoders chose the
register file of each field from the class and the major opcode alone, as the Renaming
table of the interface specification then did. Within one major opcode the Itanium
instruction formats differ by their extension bits (Intel Itanium Architecture Software
Developer's Manual, Volume 3, Instruction Formats), so many operands were renamed in the
wrong file, and ``out_of_frame`` counted immediates and application register numbers as
GRs. The change reaches the RTL of every revision, so all five layouts were built again,
ECO 1 was planned again on the new final layout, and every revision was signed off again.

The fault
---------

The new ``formats`` case sends one syllable of every row of the corrected table on
thread 1, after a frame update with sof 20, sol 10, sor 0, rrb_gr 0, rrb_fr 5, rrb_pr 7
and bof 10, one bundle every 12 cycles, so that a stacked GR moves by 10, an FR by 5 and a
PR by 7. On the decoder of release 1.5 it failed in base, final and eco1 alike
(``BENCH FAIL``, 3,076 mismatches in each). The operations of the listed syllables came
out as follows:

.. list-table::
   :header-rows: 1

   * - Syllable
     - Format
     - Release 1.5 decoder
     - Expected and now given
   * - 0x0c708046200, ``setf.sig f8 = r35``
     - M18
     - field 2 FR 40
     - GR 45
   * - 0x0d082144a00, ``ldfs f40 = [r33], r34``
     - M7
     - field 2 FR 39
     - GR 44
   * - 0x08708064900, ``getf.sig r36 = f50``
     - M19
     - field 2 GR 60
     - FR 55
   * - 0x02600050000, ``chk.s f40``
     - M21
     - field 2 GR 50
     - FR 45
   * - 0x002a0a12200, ``frcpa f8, p20 = f9, f10``
     - F6
     - field 4 FR 89
     - PR 27
   * - 0x0a09a80c480, ``tbit.z p18, p19 = r40, 3``
     - I16
     - field 1 GR 18, field 4 none
     - PR 25, PR 26
   * - 0x12005600a00, ``addl r40 = 0x150000, r2``
     - A5
     - field 3 GR 96, out_of_frame 1
     - GR 2, out_of_frame 0
   * - 0x00194100380, ``mov r14 = ar.lc``
     - I28
     - out_of_frame 1
     - 0
   * - 0x0a0c2180880, ``ld8 r34 = [r33], 64``
     - M3
     - out_of_frame 1
     - 0

Of the case's 86 syllables, 73 fall in rows whose kinds differ from the old table, and
exactly those 73 mismatched on their own port. Two allocs test the new out_of_frame
rule: ``alloc r60`` with sof 30 in the instruction (0, where the old decoder gave 1) and
``alloc r45`` with sof 8 (1, where it gave 0).

The repair
----------

The Renaming table now lists, for every format of the M, I, A and F units and the L and
X pair, the kind of fields 1 to 4 from the major opcode and its extension bits, and gives
none for every encoding outside it. A5 takes r3 from bits 21:20, PR fields their low six
bits, only GR fields count in ``out_of_frame``, and alloc's r1 is judged against the sof
in the instruction. The decoder RTL and the reference model were written separately
from the table, and the model's unit tests hold 87 syllables, at least one a row; they
fail in 70 subtests on the old model. With the regenerated operations all twelve runs
of base, final and eco1 and the ``formats`` case pass on the new RTL, coverage is 99.7%
of lines and 99.5% of branches, and the mutants are caught at 93.3% (100% in control
logic) with the same two survivors as before. No stimulus changed: every ``.cyc`` file is
as it was, and the eco1 cases equal their locked copies.

.. list-table:: Operation lines changed by the corrected renaming
   :header-rows: 1

   * - Folder
     - Files changed
     - Operation lines changed
   * - base
     - 12 of 12
     - 18,929
   * - final
     - 12 of 12
     - 18,719
   * - eco1
     - 12 of 12
     - 23,523
   * - eco1-window
     - 1 of 1
     - 256

The frame case loses coverage that its generator checks. Fewer of its random fields are
GR under the format table, so lane 4 (and lane 5 in the final revision) sees fewer than
two double wraps of the GR rename arithmetic. Its stimulus is locked for eco1, so the
generator lists these misses (``FRAME_MISSES`` in ``model/gen_cases.py``) and fails on
any other shortfall. No case was added for them.

Layouts
-------

The base grew by 916 synthesized cells, most of them in the decoders. The flows ran without a change of script or
setting, and every layout routed with no overflow and no router DRC violation.

.. list-table:: Before (release 1.5) and after, sign-off figures, slack in ps
   :header-rows: 1

   * - Revision
     - Synthesized cells
     - Setup at SS
     - Hold at FF
     - Routed cell area (um2)
     - Power at TT (mW)
   * - base
     - 45,114 to 46,030
     - +53.7 to +29.4
     - +4.9 to +5.5
     - 8,699.1 to 8,836.9
     - 161.3 to 161.8
   * - final
     - 45,356 to 46,635
     - +26.8 to +25.4
     - +5.9 to +6.4
     - 8,761.2 to 8,937.9
     - 162.2 to 161.5
   * - eco1
     - 45,317 to 47,188
     - +28.4 to +13.7
     - +5.9 to +2.9
     - 8,761.2 to 8,937.9
     - 162.3 to 161.7
   * - fast (869 ps)
     - 45,631 to 46,981
     - +6.4 to +4.5
     - +3.3 to +3.2
     - 8,534.4 to 8,621.7
     - 176.76 to 176.98
   * - compact
     - 45,317 to 47,188
     - +27.7 to +24.1
     - +7.1 to +4.4
     - 8,354.7 to 8,444.2
     - 161.5 to 161.2

The worst setup path of the base is now a configuration counter (``done_thread_q[0]``
to ``counter_q[31]``), far from the decoders. The final revision's runs from a lane's
class bit through the decoder's file choice and renaming into the crossbar's stage D2
(``d1_lane_class[3]`` to ``g_lane[1].d2_data[88]``). Eco1's runs from the fill beat to
``resp_data[4]`` through ECO 1's read-back of ``CTRL`` bit 4.

ECO 1 on the new final layout
-----------------------------

``make eco-plan`` failed three times on the new final layout, each time on a signal that
the plan taps and that synthesis had now left in another form:

* ``no net carries the complement of u_config.config_address == 0``: the ID address
  decode stood only inside wider logic, in neither polarity;
* ``no net carries the complement of next(u_config.resp_data[0])``: only the true
  polarity existed;
* ``no net carries u_dispersal.g_thread[0].is_i[2]``: the I-port request of some positions
  existed only inverted.

The plan now builds the ID decode's complement as the OR of the eight address bits from
spare NOR, NAND and inverter cells, makes a missing polarity with a spare inverter beside
the driver, and for an inverted request keeps the inversion and drives its loads with the
new request inverted. The regenerated change has 114 new nets and 395 pins on 115 spare
cells (4 aoi22, 14 buf, 1 flop, 36 inv, 32 nand2, 10 nor2, 18 oai22), and the plan's own
check found the changed netlist's next states, outputs and clock-gate and macro inputs
equal to the eco1 RTL's in all 8,192 vectors. The ECO stage kept every cell, master,
place and orientation (135,313 cells, hash equal to ``eco/eco1.start``), with 0 router DRC
and antenna violations, and the eco1 layout is proved equal to its RTL (138 s). Setup at SS
is +13.7 ps against +25.4 ps for the final layout, because the read-back of bit 4 now runs
through the OR of the address bits.

Runs
----

The recording run, ``make signoff SIGNOFF_RECORD=1`` in the working checkout at commit
ba1bf4e with the layouts already built at 4 threads, took 62 minutes from its first phase
(22:55) to its last verdict (23:57), the sign-off runs in three lanes. Commit eb84419,
which added CI's format steps, was made while it ran and changed no input of sign-off.
It gave::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed; same outline and pins passed
   signoff: fast passed: SIGNOFF OPEN idu-fast (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed; released layout passed; same outline and pins passed
   signoff: compact passed: SIGNOFF PASS idu-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed; released layout passed; outline of its own, ports and pin order judged by the frozen check

The release run, in a clean clone of commit e7a74a7 with an empty home folder::

   make signoff SIGNOFF_RELEASE=1

took 63 minutes (00:01:40 to 01:04:24), with the five flows side by side, the sign-off
runs in three lanes at 5 threads and the hand-off checks beside them. The mean load was
13.2 and its peak 22.0 on 15 cores, and memory peaked at 39.3 GB of 47. It rebuilt every
layout to its released hash::

   released-layouts: base passed against released/base.layers: 132901 cells in build/final/idu.def, hash 9b58ceab123585337dfc66282a96838c7f5995e9aa541ee76a9c39fb79fe8b7d
   released-layouts: final passed against released/final.layers: 135313 cells in build/revision-final/final/idu.def, hash b06cf01063b434880759a515fcfa1f734e036b1387aa37c6b4e612846a808da5
   released-layouts: final passed against eco/eco1.start: 135313 cells in build/revision-final/final/idu.def, hash b06cf01063b434880759a515fcfa1f734e036b1387aa37c6b4e612846a808da5
   released-layouts: fast passed against released/fast.layers: 129122 cells in build/revision-fast/final/idu.def, hash 9965552dc4f0db273f72d246f28fd69ff2a7e61cbf717c3c1a1cf578c90e1b08
   released-layouts: compact passed against released/compact.layers: 109576 cells in build/revision-compact/final/idu.def, hash 8c41f071ccbbb51c8bd1ee4ee096b131435893a80f024e360747623f2425fb16

and gave the same figures as the recording run, with these verdicts::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed; released layout passed; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed; released layout passed; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed; same outline and pins passed
   signoff: fast FAILED: SIGNOFF FAIL idu-fast (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed; released layout passed; same outline and pins passed
   signoff: compact passed: SIGNOFF PASS idu-compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults; own checks: all passed; hand-off timing models: passed; released layout passed; outline of its own, ports and pin order judged by the frozen check

Under ``--release`` an open item fails, so the fast part fails its goals check on
``power_mw`` alone, as at releases 1.3 to 1.5. The lock check was not applicable in the
clone, which stands outside the folder that holds the locked limits; ``signoff lock``
passed in the working checkout (``LOCK PASS``). The hand-off timing models of every
revision were within 2.0 ps, or pessimistic by at most 20.0 ps.

The fast part stays open on its power goal alone: 176.98 mW against 175.6 mW
(``signoff/pending``). Its tree audit was made on the release 1.5 layout and was not
repeated.

Not checked
-----------

* The table covers the formats of the instruction formats chapter as read for this
  release, with ``clz`` among the I9 encodings. An encoding that it does not list gives
  every field none, also where a later processor generation defines an instruction there.
* The frame case's double wraps on lane 4 (and 5 in final) are listed misses, as above.
* ECO 1's new plan was checked by its own simulation, the equivalence proof and the
  sign-off command; the spare cells left after it were not counted against a later ECO.
