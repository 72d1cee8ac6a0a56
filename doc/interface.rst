Levice-IDU interface
====================

Levice-IDU takes instruction bundles from fetch, keeps up to 64 of them for each of
four hardware threads, and sends their syllables, decoded and renamed, to eleven issue
ports. This document gives what you see at the ports and in the configuration
registers, cycle by cycle, fully enough to build a reference model and a testbench
from it. The plan (``plan.rst``) gives the floorplan, clocking and budgets.

Every signal is sampled at the rising edge of ``clk``. "Cycle c" is the clock period
that ends with rising edge c. A value "in cycle c" is the value a register presents
during that period, so a register loaded at the end of cycle c shows its new value in
cycle c+1. A port transfer happens in a cycle in which both valid and ready are high.

Three revisions exist: the base, the final and eco1, which is the final revision with
a metal-only change. They differ only in port assignment of A-type syllables
(`Port assignment`_), in bit 4 of ``CTRL`` and in the revision byte of the ``ID``
register. Everything else in this document holds for all three.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock, 1.05 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - Synchronous reset, active low (`Reset`_)
   * - ``fill_valid[1:0]``
     - in
     - Bit k: bundle k of this fill beat is offered
   * - ``fill_ready[3:0]``
     - out
     - Bit t: thread t can take bundles in this cycle
   * - ``fill_config``
     - in
     - This beat is a configuration packet carried in bundle 0
   * - ``fill_thread0[1:0]``, ``fill_thread1[1:0]``
     - in
     - Thread of bundle 0 and bundle 1
   * - ``fill_bundle0[127:0]``, ``fill_bundle1[127:0]``
     - in
     - The bundles, in the format of the Itanium architecture
   * - ``fill_taken0[1:0]``, ``fill_taken1[1:0]``
     - in
     - Predicted-taken slot: 0 none, 1 to 3 slot 0 to 2
   * - ``fill_fault0[1:0]``, ``fill_fault1[1:0]``
     - in
     - Fetch fault code; non-zero marks the bundle as faulted
   * - ``fill_epoch0[1:0]``, ``fill_epoch1[1:0]``
     - in
     - Flush number under which fetch fetched the bundle
   * - ``frame_valid``
     - in
     - A frame update is offered; there is no ready
   * - ``frame_thread[1:0]``
     - in
     - Thread of the update
   * - ``frame_flush``
     - in
     - The update also flushes the thread
   * - ``frame_epoch[1:0]``
     - in
     - New flush number of the thread, taken only with ``frame_flush``
   * - ``frame_sof[6:0]``, ``frame_sol[6:0]``, ``frame_sor[3:0]``
     - in
     - Size of frame, size of locals, size of rotating region in groups of eight
   * - ``frame_rrb_gr[6:0]``, ``frame_rrb_fr[6:0]``, ``frame_rrb_pr[5:0]``
     - in
     - Rotating register bases
   * - ``frame_bof[6:0]``
     - in
     - Base of the stacked frame in the physical stacked registers
   * - ``resp_valid``
     - out
     - A configuration read response is present
   * - ``resp_data[31:0]``
     - out
     - Response data
   * - ``iss_<p>_valid``
     - out
     - An operation is offered on port p
   * - ``iss_<p>_ready``
     - in
     - The unit behind port p takes the operation
   * - ``iss_<p>_op[159:0]``
     - out
     - The decoded operation (`Operation format`_)
   * - ``load_return_in[287:0]``
     - in
     - Load-return bus from the mid-level cache
   * - ``load_return_out[287:0]``
     - out
     - The same bus, two cycles later
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chain ends; ``scan_out`` is 0 in the RTL, which has no chains

The issue ports are, in order and with their index p: ``m0`` 0, ``m1`` 1, ``m2`` 2,
``m3`` 3, ``i0`` 4, ``i1`` 5, ``f0`` 6, ``f1`` 7, ``b0`` 8, ``b1`` 9, ``b2`` 10.

Outputs come straight from registers. Every input goes straight into a register, with
two exceptions: ``iss_<p>_ready`` drives the load enables of the output stage in the
same cycle, and ``load_return_in`` enters its first stage after a wire across a third
of the die.

Reset
-----

``rst_n`` is sampled into an entry register at every edge, and the entry register feeds
a second, replicated stage that resets the logic. Let ``rst_n`` be low at the pin in
cycles r to d-1 and high from cycle d on.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Logic in reset (state is cleared at the end of each of these cycles)
     - r+2 to d+1
   * - ``fill_ready``, ``resp_valid`` and every ``iss_<p>_valid`` low
     - r+2 to d+1 at least
   * - Last fill beat that can be accepted before the reset
     - r+1 (it is then cleared by the reset)
   * - First fill beat that can be accepted
     - d+2
   * - Frame updates dropped
     - those offered in cycles r+1 to d
   * - First frame update taken
     - offered in cycle d+1
   * - Minimum length of ``rst_n`` low
     - 2 cycles

Reset clears every valid bit, pointer, counter, queue, configuration register and
frame value listed in this document. The reset values are 0 except ``CTRL``, whose
thread-enable field resets to ``0xF``. The SRAM contents, the data fields of the
output registers (`Output stage`_) and the load-return stages are not reset.
``load_return_out`` follows ``load_return_in`` two cycles later in every cycle,
reset or not. ``scan_en`` and ``scan_in`` have no effect in functional mode.

An issue port's ``iss_<p>_op`` is undefined from power-up, and from cycle r+2 of every
reset, until the port's first operation after it, and from then on holds the last
operation that was loaded into it. ``resp_data`` keeps its value in cycle r+2 and reads
0 from r+3 until the next response, and otherwise holds the last response. A read
performed in cycle r+1 would answer in cycle r+2 and is dropped by the reset.

Fill link
---------

Transfer
~~~~~~~~

Each bundle transfers alone: bundle k transfers in cycle c if ``fill_valid[k]`` and
``fill_ready[fill_thread<k>]`` are both high in that cycle. The two bundles of a beat
may belong to the same thread or to different threads, and one may transfer while the
other waits. When ``fill_ready[t]`` is high, thread t has room for two bundles in that
cycle, so two bundles of one thread in one beat both transfer.

Fetch must present each thread's bundles in program order. When both bundles of a
beat belong to one thread, bundle 0 comes first. Two bundles of one thread in one beat
may wait, and they transfer together. Fetch may withdraw a bundle that has not
transferred.

Accepted bundle handling
~~~~~~~~~~~~~~~~~~~~~~~~

A bundle that transfers in cycle a is handled in cycle a+1 (stage F1):

1. If ``fill_config`` was high in cycle a, bundle 0 is a configuration packet
   (`Configuration`_) and bundle 1 never transfers in that beat, whatever its valid;
   with ``fill_valid[0]`` low, nothing transfers. A configuration packet has no epoch
   check and is not discarded by a flush.
2. If the bundle's epoch differs from its thread's current epoch in cycle a+1, it is
   discarded. Fetch uses this to drop bundles that were waiting at the port when the
   thread was flushed. A bundle whose epoch equals its thread's is kept, also after
   flushes that brought the epoch back, so fetch must withdraw such a bundle.
3. If its thread is flushed in cycle a+1 (`Frame updates and flush`_), it is
   discarded.
4. Otherwise it is given the next slot of its thread (slot numbers count 0 to 63 and
   wrap), predecoded (`Predecode`_), and put into the fill write queue at the end of
   cycle a+1. Bundle 0 is given its slot before bundle 1.

Fill write queue
~~~~~~~~~~~~~~~~

The queue has 8 entries, numbered 0 to 7. Arriving bundles take the lowest-numbered
entries that are empty at the start of the cycle, bundle 0 before bundle 1. A bundle of
thread t in slot s lives in bank (s + 2t) mod 8, at word ``{t, s[5:3]}``. The bank is
skewed by thread because threads that fetch fills in turn would otherwise write the
same banks in the same cycles as their own reads, which cost about 11% of the
throughput. An entry writes its bundle into its bank in any cycle (stage F2) in
which:

* the bank is not being read in that cycle (`Buffer read`_), because a read always wins;
* no lower-numbered entry writes the same bank in that cycle;
* its thread is not flushed in that cycle.

A lower-numbered entry holds back a higher one only if it actually writes the same
bank in that cycle.

An entry that writes is empty from the next cycle. At the end of the cycle in which a
bundle is written, its slot becomes valid. Two bundles in one bank, whether from one beat
or not, write in entry order, one a cycle.

Fill ready
~~~~~~~~~~

Let O(t) be the number of thread t's slots that have been given out and not yet read,
and Q the number of queue entries in use, both counted at the start of a cycle.

``fill_ready[t]`` in cycle c+1 is high exactly when the entry register of the reset
is high in cycle c (`Reset`_) and O(t) ≤ 60 and Q ≤ 4 at the start of cycle c+1. Both figures are counted after the
bundles accepted in cycle c-1 have been given their slots in cycle c, so a high ready
still leaves room for the bundles accepted in cycle c.

Bundle format
-------------

A bundle holds a 5-bit template in bits 4:0 and three 41-bit syllables: slot 0 in bits
45:5, slot 1 in bits 86:46 and slot 2 in bits 127:87. The major opcode of a syllable
is its bits 40:37. The template gives each slot a unit type and marks stops, as in
the Intel Itanium Architecture Software Developer's Manual, Volume 1, Instruction
Encoding Overview (template field encoding and instruction slot mapping).

.. list-table::
   :header-rows: 1

   * - Template
     - Slots 0, 1, 2
     - Stop after slot
   * - 00, 01
     - M I I
     - 01: 2
   * - 02, 03
     - M I I
     - 02: 1; 03: 1 and 2
   * - 04, 05
     - M L X
     - 05: 2
   * - 08, 09
     - M M I
     - 09: 2
   * - 0A, 0B
     - M M I
     - 0A: 0; 0B: 0 and 2
   * - 0C, 0D
     - M F I
     - 0D: 2
   * - 0E, 0F
     - M M F
     - 0F: 2
   * - 10, 11
     - M I B
     - 11: 2
   * - 12, 13
     - M B B
     - 13: 2
   * - 16, 17
     - B B B
     - 17: 2
   * - 18, 19
     - M M B
     - 19: 2
   * - 1C, 1D
     - M F B
     - 1D: 2
   * - 06, 07, 14, 15, 1A, 1B, 1E, 1F
     - reserved
     - none

Predecode
~~~~~~~~~

Predecode gives each syllable a class code, a frame-change mark, a taken mark and a
stop mark, and the bundle an exception mark.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Syllable
     - Ports
   * - M
     - 0
     - M slot, major opcode not A-type
     - M0 to M3
   * - I
     - 1
     - I slot, major opcode not A-type
     - I0, I1
   * - A
     - 2
     - M or I slot, major opcode 8, 9, C, D or E
     - `Port assignment`_
   * - F
     - 3
     - F slot
     - F0, F1
   * - B
     - 4
     - B slot
     - B0 to B2
   * - LI
     - 5
     - L slot, where the X slot's major opcode is not C or D
     - I0, I1, for the pair
   * - LB
     - 6
     - L slot, where the X slot's major opcode is C or D (long branch)
     - B0 to B2, for the pair
   * - X
     - 7
     - X slot
     - none; it issues with its L slot

In a reserved template every syllable is given class B and no stop; such a bundle
issues as an exception (`Exception bundles`_).

The taken mark is set on the syllable in the slot that ``fill_taken`` names. In an MLX
bundle a taken mark on slot 1 is moved to slot 2.

The frame-change mark is set on syllables that change the register frame or the
rotating bases:

.. list-table::
   :header-rows: 1

   * - Slot type
     - Major opcode
     - Further condition
   * - B
     - 0, 1, 5
     - none (indirect branches and returns, indirect calls, calls)
   * - B
     - 4
     - branch type (bits 8:6) is 2, 3, 6 or 7 (wexit, wtop, cexit, ctop)
   * - M (not A-type)
     - 1
     - bits 35:33 equal 6 (alloc)
   * - X
     - D
     - none (brl.call); the mark is set on the X syllable

Each syllable is stored in a 46-bit word: the syllable in bits 40:0, its class code in
bits 43:41, its frame-change mark in bit 44 and a parity bit in bit 45, which makes
the exclusive OR of all 46 bits 0. The bundle's fourth word holds the template, the
three stop marks, the three taken marks, the fault code, the reserved-template mark
and a parity bit over those 14 bits, in bits 14:0 in that order from bit 0 (template
4:0, stop marks 7:5, taken marks 10:8, fault 12:11, reserved 13, parity 14; the mark of
slot k in the lowest bit plus k). Its bits
45:15 are written as 0 and never read, because the macro is 46 bits wide.

Buffer read
-----------

Each thread's bundles are read from the buffer into its window queue of six bundles,
in slot order. Let W(t) be the number of bundles in thread t's window queue at the
start of a cycle, and V(t) the number read in the previous cycle (they arrive at the
end of this one).

In each cycle (stage R0), thread t may read n(t) bundles, where n(t) is the number of
consecutive valid slots from its read pointer (at most 2), limited to 6 - W(t) - V(t).
Thread t is eligible if n(t) ≥ 1 and it is not flushed in this cycle. Of the eligible
threads, one is chosen round-robin: the search starts at the thread after the last one
chosen, and the pointer of the last one chosen changes only when a thread is chosen.

The chosen thread reads n slots from its read pointer. Their valid bits clear and the
read pointer advances by n at the end of the cycle, and O(t) falls by n. The data
arrives in the next cycle (stage R1), where parity is checked on every word, and the
bundles are appended to the window queue at the end of that cycle unless the thread is
flushed in it. A bundle whose parity check fails keeps its place and issues as an
exception.

The first cycle in which a bundle's slot is valid and first in its thread's order is
called cycle 0 for that bundle. Without contention (no other thread read, window room
available), it is read in cycle 0 and its operations are valid on their issue ports in
cycle 5.

Dispersal
---------

Thread choice
~~~~~~~~~~~~~

The thread that disperses in cycle c+1 is chosen in cycle c. Thread t is eligible in
cycle c when its ``CTRL`` enable bit is set, it is not waiting for a frame update
(`Frame-changing syllables`_), and W(t) + V(t) ≥ 1. One eligible thread is chosen
round-robin as for reads, with its own pointer. Both pointers reset to 3, so thread 0
is searched first. If none is eligible, no thread
disperses in cycle c+1. When the output stage holds the pipeline in cycle c
(`Output stage`_), the choice and the pointer keep their values.

Because the choice does not wait for the group in flight, a thread can be chosen and
then find its window empty or waiting; it then disperses nothing in that cycle (a
bubble). The bubble can occur only when one thread is chosen in two consecutive
cycles, or when a flush or a frame-changing syllable intervenes.

Window and group
~~~~~~~~~~~~~~~~

In the cycle in which thread t disperses (stage D0), its window is the first two
bundles of its window queue (bundle A, then bundle B), or bundle A alone if W(t) is 1.
Positions 0 to 2 are the slots of bundle A and 3 to 5 those of bundle B. The thread's
start position s (0 to 2) marks the first syllable of bundle A that has not issued.

The issue group is the run of syllables from position s onward that ends at the first
of these:

* after a syllable with a stop mark;
* after a syllable with a taken mark; the rest of its bundle is dropped;
* after a syllable with a frame-change mark;
* at the end of the window;
* before a bundle that is an exception, unless it is bundle A at position 0;
* before the first syllable that finds no free port (split issue).

An L syllable and its X syllable form one unit: the L syllable takes the port, the X
syllable takes none, and both join or leave the group together. A group never ends
between them, because no stop, taken mark or frame-change mark stands on the L slot.

After the group, s and the window advance: if the group ended at position e, the next
start is e+1; positions 3 and up mean that bundle A is done, and position 6 that both
are. A taken mark drops the rest of its bundle, so that bundle is done too. Done
bundles leave the window queue at the end of the cycle.

Port assignment
~~~~~~~~~~~~~~~

Syllables are assigned in position order, each class to the lowest-numbered free port
of its kind: M to M0 to M3, I and LI to I0 and I1, F to F0 and F1, B and LB to B0 to
B2.

* Base revision: an A syllable takes the lowest free I port. It never takes an M port.
* Final revision: an A syllable takes the lowest free I port. If both I ports are
  already taken in this group, it takes the lowest free M port instead.
* Eco1 revision: as the final revision while ``CTRL`` bit 4 is 1 in the cycle of
  dispersal (D0), and as the base revision while it is 0. Bit 4 resets to 0.

A syllable that finds no port ends the group before itself.

In eco1 the rule is chosen in D0 from the bit's value in that cycle, and never from
when the bundle was filled or read into the window. A ``CTRL`` write performed in cycle
a+1 takes effect at the end of that cycle, so the group dispersed in cycle a+2 is the
first that is split by the new rule, whatever the buffer and the window hold. A group
dispersed in cycle a+1 or earlier keeps the ports it was given. After any reset eco1
assigns ports as the base until a write sets bit 4.

Exception bundles
~~~~~~~~~~~~~~~~~

A bundle is an exception if its template is reserved, its fetch fault code is
non-zero, or its parity check failed. It issues alone, as one operation on B0 built
from slot 0 (class B), and leaves the window. It is never part of a larger group and
never starts a frame wait.

Frame-changing syllables
~~~~~~~~~~~~~~~~~~~~~~~~

When a group ends with a frame-change mark, its thread waits: it is not chosen, and
disperses nothing if already chosen, until a frame update or flush for it is taken.
The unit that retires such a syllable must send one frame update for it, even if the
values do not change.

Operation format
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 40:0
     - ``syllable``
     - The syllable; for an L and X pair, the X syllable
   * - 81:41
     - ``extension``
     - The L syllable of a pair, else 0
   * - 88:82
     - ``reg1``
     - Field 1 (syllable bits 12:6) renamed
   * - 95:89
     - ``reg2``
     - Field 2 (bits 19:13) renamed
   * - 102:96
     - ``reg3``
     - Field 3 (bits 26:20, or 21:20 in A5) renamed
   * - 109:103
     - ``reg4``
     - Field 4 (bits 33:27) renamed
   * - 115:110
     - ``qp``
     - Qualifying predicate (bits 5:0) renamed
   * - 123:116
     - ``kind``
     - Register file of fields 1 to 4, two bits each from bit 116: 0 none, 1 GR, 2 FR,
       3 PR
   * - 125:124
     - ``thread``
     - Thread
   * - 131:126
     - ``slot``
     - Buffer slot of the bundle
   * - 133:132
     - ``position``
     - Slot of the syllable in its bundle (the L slot for a pair)
   * - 136:134
     - ``class``
     - Class code (`Predecode`_); an exception carries B
   * - 137
     - ``stop``
     - Stop mark
   * - 138
     - ``taken``
     - Taken mark
   * - 139
     - ``first``
     - First operation of its issue group
   * - 140
     - ``last``
     - Last operation of its issue group
   * - 141
     - ``frame_change``
     - Frame-change mark
   * - 142
     - ``out_of_frame``
     - A GR field names a stacked register at or beyond 32 + sof (`Renaming`_)
   * - 144:143
     - ``fault``
     - Fetch fault code
   * - 145
     - ``illegal``
     - Reserved template
   * - 146
     - ``parity``
     - Parity error found on the read
   * - 147
     - ``split``
     - The group ended because the next syllable found no port
   * - 159:148
     - ``group``
     - The thread's group number, counting issue groups from 0 and wrapping

Renaming
~~~~~~~~

Each field has a register file, or none, taken from the instruction format of the
syllable (Intel Itanium Architecture Software Developer's Manual, Volume 3,
Instruction Formats). For an L and X pair the X syllable decides. ``qp`` is always a
predicate. A field of kind none is renamed as 0 with kind 0, and so is every field of
an encoding that the table below does not list. A PR field uses the low six bits of
its field (for example p1 in bits 11:6 and p2 in bits 32:27). The GR field 3 of A5
(``addl``) is r3 in bits 21:20 alone, renamed from that two-bit value.

The table names the opcode extension bits as follows. M majors 0 and 1 and I major 0:
x3 is bits 35:33 and x6 bits 32:27. M majors 4 to 7: x6 is bits 35:30, and in majors 4
and 6 m is bit 36 and x bit 27 (in majors 5 and 7 these bits belong to the immediate).
I major 5: x2x is bits 35:33, y bit 13, t bit 19 and d bit 26. I major 7: za
is bit 36, x2a bits 35:34, zb bit 33, ve bit 32, x2c bits 31:30 and x2b bits 29:28,
written as the pair (x2c, x2b). A major 8: x2a is bits 35:34, ve bit 33 and x4 bits
32:29. F majors 0 and 1: q is bit 36, x bit 33 and x6 bits 32:27. Values are
hexadecimal.

.. list-table::
   :header-rows: 1

   * - Class
     - Major
     - Encoding
     - Formats
     - Field 1
     - Field 2
     - Field 3
     - Field 4
   * - M
     - 0
     - x3 0, x6 12
     - M26
     - GR
     - none
     - none
     - none
   * - M
     - 0
     - x3 0, x6 13
     - M27
     - FR
     - none
     - none
     - none
   * - M
     - 0
     - x3 4, 5
     - M22
     - GR
     - none
     - none
     - none
   * - M
     - 0
     - x3 6, 7
     - M23
     - FR
     - none
     - none
     - none
   * - M
     - 1
     - x3 0, x6 00-06, 09-0F
     - M42, M45
     - none
     - GR
     - GR
     - none
   * - M
     - 1
     - x3 0, x6 10-19, 1A, 1B, 1E, 1F
     - M39, M43, M46
     - GR
     - none
     - GR
     - none
   * - M
     - 1
     - x3 0, x6 21, 22, 24, 25
     - M31, M33, M36
     - GR
     - none
     - none
     - none
   * - M
     - 1
     - x3 0, x6 29, 2A, 2C, 2D, 2E, 2F
     - M29, M32, M35, M41
     - none
     - GR
     - none
     - none
   * - M
     - 1
     - x3 0, x6 30-34
     - M28, M40, M47
     - none
     - none
     - GR
     - none
   * - M
     - 1
     - x3 0, x6 38, 39
     - M38
     - GR
     - GR
     - GR
     - none
   * - M
     - 1
     - x3 1
     - M20
     - none
     - GR
     - none
     - none
   * - M
     - 1
     - x3 3
     - M21
     - none
     - FR
     - none
     - none
   * - M
     - 1
     - x3 6
     - M34 (``alloc``)
     - GR
     - none
     - none
     - none
   * - M
     - 4
     - x 0, m 0, x6 00-17, 1B, 20-2B; x 1, m 0, x6 28, 2C
     - M1
     - GR
     - none
     - GR
     - none
   * - M
     - 4
     - x 0, m 1, x6 00-17, 1B, 20-2B; x 1, m 0, x6 00-0B, 20, 24
     - M2, M16
     - GR
     - GR
     - GR
     - none
   * - M
     - 4
     - x 0, m 0, x6 30-37, 3B; x 1, m 0, x6 30, 34
     - M4
     - none
     - GR
     - GR
     - none
   * - M
     - 4
     - x 1, m 0, x6 12, 13, 16, 17
     - M17
     - GR
     - none
     - GR
     - none
   * - M
     - 4
     - x 1, m 0, x6 1C-1F
     - M19
     - GR
     - FR
     - none
     - none
   * - M
     - 5
     - x6 00-17, 1B, 20-2B
     - M3
     - GR
     - none
     - GR
     - none
   * - M
     - 5
     - x6 30-37, 3B
     - M5
     - none
     - GR
     - GR
     - none
   * - M
     - 6
     - x 0, m 0, x6 00-0F, 1B, 20-27
     - M6
     - FR
     - none
     - GR
     - none
   * - M
     - 6
     - x 0, m 1, x6 00-0F, 1B, 20-27
     - M7
     - FR
     - GR
     - GR
     - none
   * - M
     - 6
     - x 0, m 0, x6 2C-2F
     - M13
     - none
     - none
     - GR
     - none
   * - M
     - 6
     - x 0, m 1, x6 2C-2F
     - M14
     - none
     - GR
     - GR
     - none
   * - M
     - 6
     - x 0, m 0, x6 30-33, 3B
     - M9
     - none
     - FR
     - GR
     - none
   * - M
     - 6
     - x 1, m 0 or 1, x6 01-03, 05-07, 09-0B, 0D-0F, 21-23, 25-27
     - M11, M12
     - FR
     - FR
     - GR
     - none
   * - M
     - 6
     - x 1, m 0, x6 1C-1F
     - M18
     - FR
     - GR
     - none
     - none
   * - M
     - 7
     - x6 00-0F, 1B, 20-27
     - M8
     - FR
     - none
     - GR
     - none
   * - M
     - 7
     - x6 2C-2F
     - M15
     - none
     - none
     - GR
     - none
   * - M
     - 7
     - x6 30-33, 3B
     - M10
     - none
     - FR
     - GR
     - none
   * - I
     - 0
     - x3 0, x6 10-12, 14-16, 18, 19, 1C, 1D
     - I29
     - GR
     - none
     - GR
     - none
   * - I
     - 0
     - x3 0, x6 30-33
     - I22, I25, I28
     - GR
     - none
     - none
     - none
   * - I
     - 0
     - x3 0, x6 2A; x3 1, 3, 7
     - I20, I21, I23, I26
     - none
     - GR
     - none
     - none
   * - I
     - 4
     - any
     - I15
     - GR
     - GR
     - GR
     - none
   * - I
     - 5
     - x2x 0 or 1, y 0; x2x 0 or 1, y 1, t 0
     - I16, I17
     - PR
     - none
     - GR
     - PR
   * - I
     - 5
     - x2x 0 or 1, y 1, t 1
     - I30
     - PR
     - none
     - none
     - PR
   * - I
     - 5
     - x2x 2, 7
     - I11, I14
     - GR
     - none
     - GR
     - none
   * - I
     - 5
     - x2x 3, d 0
     - I12
     - GR
     - GR
     - none
     - none
   * - I
     - 5
     - x2x 3, d 1
     - I13
     - GR
     - none
     - none
     - none
   * - I
     - 5
     - x2x 6
     - I10
     - GR
     - GR
     - GR
     - none
   * - I
     - 7
     - ve 0 and (za, x2a, zb) with (x2c, x2b): (0, 0, 1) with (any, 1), (any, 3), (0, 0),
       (0, 2), (1, 0); (1, 0, 0) and (1, 0, 1) with (0, 0), (0, 2), (1, 0); (0, 2, 0) with
       (0, 1), (1, 0), (1, 1), (1, 2), (2, 0), (2, 2), (2, 3); (0, 2, 1) with (0, 0),
       (0, 2), (0, 3), (1, 0), (1, 2), (1, 3), (2, 0), (2, 2), (3, 1), (3, 3); (1, 2, 0)
       with (0, 2), (1, 0), (1, 2), (2, 0), (2, 2)
     - I1, I2, I5, I7
     - GR
     - GR
     - GR
     - none
   * - I
     - 7
     - ve 0 and (za, x2a, zb) with (x2c, x2b): (0, 3, 0) and (0, 3, 1) with (2, 2);
       (0, 3, 1) and (1, 3, 0) with (1, 1)
     - I3, I4, I8
     - GR
     - GR
     - none
     - none
   * - I
     - 7
     - ve 0 and (za, x2a, zb) with (x2c, x2b): (0, 1, 1) and (1, 1, 0) with (0, 1),
       (0, 3); (0, 1, 1) with (2, 1), (3, 1)
     - I6, I9
     - GR
     - none
     - GR
     - none
   * - A
     - 8
     - x2a 0, ve 0, x4 0-4, 6; x2a 1, ve 0
     - A1, A2, A9, A10
     - GR
     - GR
     - GR
     - none
   * - A
     - 8
     - x2a 0, ve 0, x4 9, B; x2a 2, 3, ve 0
     - A3, A4
     - GR
     - none
     - GR
     - none
   * - A
     - 9
     - any
     - A5 (``addl``)
     - GR
     - none
     - GR (bits 21:20)
     - none
   * - A
     - C, D, E
     - bit 35 0
     - A6, A7
     - PR
     - GR
     - GR
     - PR
   * - A
     - C, D, E
     - bit 35 1
     - A8
     - PR
     - none
     - GR
     - PR
   * - F
     - 0
     - x 0, x6 10-12, 14-17, 28, 2C-2F, 34-36, 39-3D
     - F8, F9
     - FR
     - FR
     - FR
     - none
   * - F
     - 1
     - x 0, x6 10-12, 14-17, 30-37
     - F8, F9
     - FR
     - FR
     - FR
     - none
   * - F
     - 0
     - x 0, x6 18-1C
     - F10, F11
     - FR
     - FR
     - none
     - none
   * - F
     - 1
     - x 0, x6 18-1B
     - F10
     - FR
     - FR
     - none
     - none
   * - F
     - 0, 1
     - x 1, q 0
     - F6
     - FR
     - FR
     - FR
     - PR
   * - F
     - 0, 1
     - x 1, q 1
     - F7
     - FR
     - none
     - FR
     - PR
   * - F
     - 4
     - any
     - F4
     - PR
     - FR
     - FR
     - PR
   * - F
     - 5
     - any
     - F5
     - PR
     - FR
     - none
     - PR
   * - F
     - 8-E
     - any
     - F1, F2, F3
     - FR
     - FR
     - FR
     - FR
   * - LI
     - 6
     - any
     - X2 (``movl``)
     - GR
     - none
     - none
     - none

Every other encoding, every B and LB syllable, and an LI pair whose X syllable has
another major opcode (X1 and X5, ``break.x``, ``nop.x`` and ``hint.x``) have every
field none.

With the thread's frame values at the time of renaming (sof, sor, rrb_gr, rrb_fr,
rrb_pr, bof):

* GR r: r below 32 is unchanged. Otherwise, if r - 32 < 8·sor it first rotates to
  32 + ((r - 32 + rrb_gr) mod 8·sor); the result r' then maps to
  32 + ((r' - 32 + bof) mod 96).
* FR f: f below 32 is unchanged, otherwise 32 + ((f - 32 + rrb_fr) mod 96).
* PR p: p below 16 is unchanged, otherwise 16 + ((p - 16 + rrb_pr) mod 48).

``out_of_frame`` is set when a field of kind GR holds a value r of 32 + sof or more,
before renaming. For M34 (``alloc``) field 1 is compared with the sof that the
instruction sets (bits 19:13) instead of the thread's.

The values are used as given: rrb_gr must be below 8·sor, sor must be at most 12, and
rrb_fr and bof below 96, rrb_pr below 48; larger values give a result that is defined
only by the formula above taken modulo the field width.

Pipeline timing
~~~~~~~~~~~~~~~

A group dispersed in cycle c (D0) is renamed in cycle c+1 (D1), passes the crossbar
in cycle c+2 (D2) and is valid on its ports from cycle c+3, unless the output stage
holds the pipeline. A held group stays in its stage. A group held in D0 is formed from
the window and ``CTRL`` bit 4 of the last cycle that it spends in D0. Renaming uses
the frame values held in the last cycle that the group spends in D1.

Every operation of a group carries the group's ``split`` bit and group number. The
group number is the thread's count of groups dispersed before this one, exceptions
included, from 0 at reset and wrapping at 4096; a flush does not change it. An L and X
pair gives one operation with ``position`` 1, the pair's class code (LI or LB) and the
stop, taken and frame-change marks of the X syllable. An exception operation has
``position`` 0, class B, ``first`` and ``last`` high, and its stop, taken,
frame-change and split bits low.

Output stage
------------

Each port has an output register. A second register, the group holding register, can
hold one whole group. In cycle c, let all_free be high when every port's output
register is empty or its ``iss_<p>_ready`` is high.

* An output register that is valid stays valid until it transfers. When all_free is
  high, the output registers take the next group, which comes from the holding
  register if it is full, else from stage D2. Every port of that group becomes valid in
  the same cycle, and the other ports go empty.
* When all_free is low and D2 has a group, the group enters the holding register.
* The pipeline (D0 to D2 and the thread choice) is held in every cycle that starts
  with the holding register full.

So a group's operations all become valid in one cycle, and never before every
operation of the previous group has transferred or is transferring. A later group can
never overtake an earlier one on another port. With every ready high, one group
leaves every cycle.

Frame updates and flush
-----------------------

A frame update offered in cycle u is taken in cycle u+1 unless the logic is in reset
in cycle u+1. When taken, it writes the thread's sof, sol, sor, rrb_gr, rrb_fr,
rrb_pr and bof at the end of cycle u+1 and clears the thread's frame wait. Syllables
renamed in cycle u+2 or later use the new values.

With ``frame_flush`` high, the update also flushes the thread in cycle u+1 and sets
the thread's epoch to ``frame_epoch`` at the end of that cycle. A flush discards every
bundle and operation of the thread in:

* the fill input registers (beats accepted in cycle u) and the fill write queue;
* the buffer (all its valid bits clear, its slot counter, read pointer and O(t) return
  to 0);
* a read in stage R1;
* the window queue (W(t) and s return to 0);
* stages D0, D1 and D2 and the group holding register.

A group of the thread in D0 in cycle u+1 is discarded before it counts: the group
number, ``BUNDLESt`` and ``SPLITS`` do not change and no wait is set. A group of the
thread in D2 or in the holding register in cycle u+1 is not loaded into the output
registers. Operations already in the output registers stay, because valid must not
fall without a transfer. An operation of the flushed thread that is valid on a port in cycle u+2 was
dispersed before the flush; every operation of that thread that becomes valid after
cycle u+2 comes from bundles accepted after the flush. At most one stale operation per
port follows a flush.

A frame update that is taken in the same cycle as its thread disperses a
frame-changing syllable does not clear the new wait. A flush clears the wait.

Configuration
-------------

A configuration packet is bundle 0 of a beat with ``fill_config`` high, and it
transfers as any bundle 0 (on ``fill_ready[fill_thread0]``). Send it on a thread that
is enabled and not waiting for a frame update, because a packet offered on a full
thread that cannot drain waits for ever, and with it the whole fill link. Its bits 7:0 give the
register address, bit 8 is 1 for a write, and bits 63:32 give the write data. It is
performed in cycle a+1 for a transfer in cycle a, unless the logic is in reset in that
cycle. A write takes effect at the end of cycle a+1. A read returns the register's
value at the start of cycle a+1 on ``resp_data``, with ``resp_valid`` high for one
cycle, in cycle a+2. Reads are answered in order, one a cycle, and never dropped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 00
     - ``ID``
     - read
     - 0x49445501 in the base revision, 0x49445502 in the final, 0x49445503 in eco1
   * - 01
     - ``CTRL``
     - read, write
     - Bits 3:0 thread enable, reset 0xF. At least one of bits 3:0 must stay set.
       Bit 4 A-type on M ports enabled, reset 0, in eco1 only (the base and final
       revisions read 0 and ignore the write)
   * - 02
     - ``INJECT``
     - read, write
     - Bit 0 armed, bits 2:1 word (0 to 2 syllable, 3 template)
   * - 03
     - ``SCRATCH``
     - read, write
     - 32 bits with no effect
   * - 08 to 0B
     - ``BUNDLES0`` to ``BUNDLES3``
     - read, write
     - Bundles of each thread that left the window, wrapping
   * - 0C
     - ``PARITY_ERRORS``
     - read, write
     - Bundles whose parity check failed
   * - 0D
     - ``SPLITS``
     - read, write
     - Groups ended by a syllable that found no port
   * - 0E
     - ``STALLS``
     - read, write
     - Cycles in which the output stage held the pipeline
   * - 10 to 13
     - ``FRAME0`` to ``FRAME3``
     - read
     - Bits 6:0 bof, 13:7 sof, 20:14 sol, 24:21 sor
   * - 14 to 17
     - ``ROTATION0`` to ``ROTATION3``
     - read
     - Bits 6:0 rrb_gr, 13:7 rrb_fr, 19:14 rrb_pr, 21:20 epoch, 22 frame wait

Other addresses read 0, and writes to them or to read-only registers have no effect.
Bits that the table does not name read 0 and ignore writes. Counters are 32 bits and
wrap.

A counter counts the events of each cycle at the end of it: ``BUNDLESt`` adds the
bundles that were dispersed and left thread t's window (a flush counts none), ``PARITY_ERRORS`` the bundles in R1 with a failed
check that are not discarded by a flush, ``SPLITS`` one for each split group, and
``STALLS`` one for each held cycle. A write to a counter in the same cycle as its
events sets the written value, and those events are lost.

While ``INJECT`` is armed, the next bundle written into the buffer is written with the
parity bit of the chosen word inverted, and the armed bit clears at the end of that
cycle. If several bundles are written in that cycle, the one from the lowest-numbered
queue entry takes the error. A write to ``INJECT`` in the same cycle sets the written
value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill write and read on one bank in one cycle
     - The read proceeds; the write waits for a cycle in which the bank is free
   * - Two bundles of one beat in one bank
     - Both enter the queue; they write in entry order, one a cycle
   * - Thread at 64 bundles
     - Cannot happen beyond 64: ``fill_ready[t]`` falls once O(t) passes 60
   * - Configuration write and counter event in one cycle
     - The write sets the counter; the events of that cycle are lost
   * - Frame update and rename of that thread
     - Renames from cycle u+2 on use the new values; earlier ones the old
   * - Flush and every stage
     - Listed in `Frame updates and flush`_
   * - Thread chosen a cycle ahead with nothing left
     - A bubble; nothing disperses in that cycle
   * - Reset and every port
     - Listed in `Reset`_
   * - Parity injection and several writes
     - The lowest-numbered queue entry takes the error
   * - Fill beat for two threads with one ready low
     - Each bundle transfers on its own thread's ready
