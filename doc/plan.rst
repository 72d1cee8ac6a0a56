Levice-IDU plan
===============

Levice-IDU is the bundle decode and dispersal unit of one core of an EPIC server
processor. Fetch writes up to two 128-bit bundles a cycle into a buffer that holds 64
bundles for each of four hardware threads. Each cycle, dispersal picks one thread,
takes up to two bundles from the head of its queue, splits them into an issue group at
stops and port limits, and sends the syllables through six decoders, which rename
registers. A crossbar drives the decoded operations onto eleven 160-bit issue ports.
A 288-bit load-return bus of the mid-level cache passes through the block with two
register stages.

The block is one flat level, ``idu``, in the ASAP7 PDK, clocked at 1.05 GHz (952 ps)
in functional mode. What you see at the ports and registers, cycle by cycle, is in
``interface.rst``. This document gives the structure, the sizes and margins, the
floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Fill
     - ``idu_fill``
     - Input registers, acceptance, epoch check, slot allocation, predecode, parity,
       eight-entry fill write queue and its bank arbitration, ``fill_ready``
   * - Bundle buffer
     - ``idu_bundle_buffer``
     - Eight banks of four ``idu_bank_ram`` (32 ``fakeram_32x46``), 256 slot valid bits
   * - Read select
     - ``idu_read_select``
     - Read pointers, round-robin read choice, macro addresses, bank multiplexer,
       parity check
   * - Window queues
     - ``idu_window``
     - Six bundles a thread, head index, start position
   * - Dispersal control
     - ``idu_dispersal``
     - Thread choice a cycle ahead, stop scan, port assignment, split, frame waits
   * - Syllable decoder
     - ``idu_syllable_decoder``
     - One a lane: register fields and renaming
   * - Frame state
     - ``idu_frame_state``
     - Frame-update input registers, frame values and epochs, flush
   * - Crossbar
     - ``idu_crossbar``
     - Lane-to-port selection, output registers, group holding register
   * - Configuration
     - ``idu_config``
     - Register map, counters, parity injection, response link
   * - Load return
     - ``idu_load_return``
     - Two register stages of the 288-bit bus
   * - Wrappers
     - ``idu_clock_gate``, ``idu_bank_ram``
     - ASAP7 clock-gate cell, SRAM macro

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - F0
     - fill
     - Register the fill beat and the ready that was shown
   * - F1
     - fill
     - Accept, check the epoch, allocate a slot, predecode, add parity, enter the queue
   * - F2
     - fill
     - Write a queued bundle into a bank that no read takes in that cycle
   * - R0
     - read select
     - Choose the thread to read and drive the macro pins
   * - R1
     - read select
     - Bank multiplexer and parity check, append to the window queue
   * - D0
     - dispersal
     - Stop scan, port assignment and split for the thread chosen in R1
   * - D1
     - decoders
     - Register fields and renaming
   * - D2
     - crossbar
     - Lane-to-port selection into the output registers

A bundle that is first in its thread's order and valid in the buffer in cycle 0 is
read in cycle 0 and its operations are valid on the ports in cycle 5. A bundle that
transfers on the fill link in cycle a is valid in the buffer from cycle a+3.

The dispersal loop closes in D0 every cycle: the next group of a thread starts where
this group ended, so the thread's head index and start position are computed and used
in one cycle. The loop sees only the predecoded class codes and marks of the two
window bundles (six syllables of six bits), never the syllables themselves, so the
predecoder stores exactly what the loop needs. The thread is chosen one cycle ahead
from state that does not depend on the group in flight.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock
     - One, port ``clk``, SDC clock ``clk``; no generated or asynchronous clock
   * - Functional mode ``func``
     - 952 ps, setup uncertainty 30 ps, hold 8 ps
   * - Scan shift mode ``shift``
     - 10 ns on the same port, ``scan_en`` at 1
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM macros (typical view only)
   * - Corners
     - SS 0.63 V 100 C with maximum RC for setup, FF for hold, TT for power
   * - Reset
     - ``rst_n``, synchronous, active low; an entry register and one replicated
       register per unit

Port budgets count from the mean clock arrival at the registers, at every corner. Every
port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 3 fF.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (func)
   * - Register to register
     - 952 - 30 uncertainty - about 80 clock-to-Q - 25 setup - derates: about 750 ps
   * - To the macro pins (R0)
     - 952 - 30 - 80 - 55 macro setup - 45 early macro clock: about 740 ps
   * - Macro read (R1)
     - 218 ps x 1.10 = 240 ps after the early macro clock, then bank multiplexer and
       parity into the window queue
   * - Input port to its register
     - 952 - 430 - 30 = 492 ps
   * - Issue ready to the output load enables
     - about 460 ps
   * - Issue output
     - 952 - 520 - 30 = 402 ps from the output register's clock pin
   * - Response and fill ready
     - 952 - 475 - 30 = 447 ps
   * - Load-return segments
     - 542 ps from the west pin to the first stage and from the second stage to the
       east pin, a full cycle between the stages

Memories
--------

Each bank is four ``fakeram_32x46`` macros (6.08 x 11.2 um, single port, pins on the
west edge on M4). Three hold a syllable with its class code, frame-change mark and
parity; the fourth holds the template, stop marks, taken marks, fault code,
reserved-template mark and A bundle of slot s of thread t lives in bank
(s + 2t) mod 8 at word {t, s[5:3]}, so two consecutive slots of a thread lie in
different banks and a read of two bundles takes two banks. The skew by thread keeps
threads that are filled in turn from meeting their own reads in the same banks; without
it, the reference model showed 1.78 bundles a cycle on a four-thread workload fetched
one beat a thread in turn, against 2.00 with it.

The macro has a typical timing view only, so it is timed with a 10% derate, and every
timing or power figure that rests on it is an estimate. The kit's simulation model ORs
each write into the old word, so the project simulates the macro with its own
plain-write model (``tb/models/fakeram_32x46.sv``), which the sign-off configuration
names as the macro's model.

Size and lanes
--------------

``LANES`` is the number of syllable decoders, and each lane is tied to one slot
position, so only 3 and 6 are offered. The first synthesis at the slow corner, with
registers kept as written, counted:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Cell area (um2)
     - Flops
   * - Base, ``LANES`` = 6
     - 45,146
     - 8,809 (6,630 without the macros)
     - 10,583
   * - Final, ``LANES`` = 6
     - 45,388
     - 8,844
     - 10,583

The final revision is 0.5% larger than the base, far below the 110,000 cells that
sign-off fits in one level, so ``LANES`` stays at 6. The planned size of 80,000 cells
rested on a flop estimate of 12,400 and on a decoder and crossbar larger than the RTL
needed. The planned size is corrected to 45,000 synthesized cells for the base and
45,400 for the final revision, and nothing is added to reach the old figures.

The specification forecast about 8% more logic for the final drop, most of it in port
assignment and crossbar legs. The drop added 242 cells (0.5%). The base crossbar
already gives every port a leg from every lane, so that an A-type syllable on an M
port needs no new leg, and the drop changes only the port assignment in D0. The largest units are the fill unit (11,400 cells, most of it
the eight-entry write queue and its bank multiplexers), the crossbar (9,900) and the
window queues (8,500, of which 3,692 flops).

Floorplan
---------

The data flow runs north to south: fill pins, fill logic, the bank rows, bank
multiplexer and window queues, dispersal, decoders, crossbar and the issue pins. The
load-return bus crosses west to east just below the bank rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 198.72 x 99.36 um (2:1, long side east-west), 19,745 um2
   * - Core
     - 196.56 x 97.20 um, 360 rows of 0.27 um, 1.08 um margin
   * - Utilization
     - 53% placed for the base and about 53.5% for the final revision (corrected from
       the forecast 57%), each held to 2 points by the floorplan check
   * - Macros
     - 32 in two rows at y = 58.32 and 71.28 um; four field groups west to east
       (syllable 0, 1, 2, template), each two rows of four banks
   * - Macro channels
     - Pairs mirrored so that their west-edge pins face a 10.8 um channel, backs
       abutting; soft blockages keep the channels light for the pin drivers
   * - Load-return band
     - 21.6 um tall, just below the south macro row; the two stages are held in regions
       at one and two thirds of the width
   * - Crossbar band
     - 40 um along the south edge

The core was first sized from the cell area: 6,630 um2 of synthesized cells grow by
about 15% with scan flops (SDFH against DFFHQN), taps and repair. A trial core of 368
rows (19,959 um2) placed the base at 50.8%, so the core was shrunk to 360 rows at RTL
freeze. The placed base then holds 7,957 um2 of cells and 2,179 um2 of macros in
19,106 um2, which is 53.1%. The clock tree, hold buffers and timing repair raise
the routed design to about 57% of the core.

The specification foresaw the final revision at about 57% placed, from its forecast
of 8% more logic. With the measured growth of 0.5% of cells, the plan for the final
revision is corrected to about 53.5% placed in the same outline, and the floorplan
check holds it to 51.5 to 55.5%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - North, centre
     - ``clk``, ``rst_n``, fill control, frame update
     - M5, M7
   * - North
     - fill bundles, response
     - M5, M7
   * - North, east end
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
   * - South
     - issue ports, interleaved by bit: bit k of every port's operation stands together,
       in the port order m0 m1 m2 m3 i0 i1 f0 f1 b0 b1 b2
     - M5, M7
   * - West, mid-height
     - ``load_return_in``
     - M4, M6
   * - East, mid-height
     - ``load_return_out``
     - M4, M6

The issue pins were first placed as contiguous port groups. Every lane bus then had to
cross the whole south edge, and the crossbar band overflowed in global route (266
overflowed gcells in total against 62 with the pins interleaved by bit in the same
floorplan), so the pins are interleaved by bit, as the architecture allowed before RTL
freeze.

Port registers
~~~~~~~~~~~~~~

Every input goes straight into a register and every output comes straight from one
(interface specification, Ports), and chip integration budgets 430 ps, 520 ps, 475 ps
and 380 ps outside the block on that basis. Inside the block a port path is then the
register's setup or clock-to-output and the wire between pin and register, and only
the wire depends on placement. A port register must stand within 20 um of its pin,
measured from the centre of the pin to the centre of the register in x plus y:

* The port's driver, ``BUFx2_ASAP7_75t_L`` at SS, adds 2.55 ps for each fF of load
  (its delay table from 11.5 to 23 fF). A signal wire has 0.173 fF and 32 ohm for each
  um (the platform's average over M2 to M7).
* 20 um of wire add 3.5 fF, close to the 3 fF that the specification loads each output
  pin with, and about 10 ps (8.8 ps of load and 1.1 ps of wire delay), which is 1% of
  the cycle and a third of the clock uncertainty.
* At 45 um, where the trial placement left the frame-update registers, the same wire
  costs 26 ps, and longer wires take repeaters.

Four kinds of port have no register beside the pin, by design: ``clk``, ``scan_en``
(its own buffer tree to every scan flop), each ``iss_<p>_ready`` (the load enables of
its port's output and skid registers), and the load-return bus, whose stages stand at
one and two thirds of the width. The scan ports reach the ends of the chains, which
run over the whole die and are timed in shift mode alone, at 10 ns. The 246 issue
operation bits that the base revision ties low (``iss_m0_op`` to ``iss_m3_op``, and
``iss_f0_op`` and ``iss_f1_op``, bits 81 to 41) have no register.

The timing-driven placer draws a register toward the logic that it feeds or that feeds
it. So after the first global placement the placement stage finds each port's register
by query (through buffers and inverters only), places every one that stands more than
15 um from its pin in the first free row slot at the pin, 1 um inside the core, holds
them there and places the other cells again around them, so that their logic follows.
A second pass pulls back the registers that this second placement moved too far, and
legalization then moves them by a few rows at most. The 5 um between the move distance
and the bound are for legalization and repair. The floorplan check measures every port
register in the routed layout and fails an interface whose largest distance is over
20 um.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5, M6 and M7 straps at a 5.4 um pitch, and M8 and M9
straps at 10.8 um, with the supply pins on the M9 straps. Over each macro, M5 straps
stand every 1.08 um and join every M4 supply stripe of the macro to M6. Static IR drop
is held to 3% per rail at the workload's power with 1.2 mW added for each macro. With
M7 at 21.6 um and no macro straps, the macros read 5.7%, because each fed its stripes
through one M5 strap and M6 carried the current up to 10.8 um sideways.

Scan
~~~~

Full scan. Every flop is swapped for the scan flop of the same drive after the
floorplan (``SDFH`` has only an inverted output, as does the ``DFFHQN`` it replaces,
so no inverter is needed), and the 10,583 flops are stitched by location into 16 chains
of 661 or 662 after the first global placement. The clock gates' test enable is
``scan_en``. The chains invert at every flop, which the shift simulation takes into
account.

RTL freeze
----------

The RTL of both revisions is frozen at the outline above: die 198.72 x 99.36 um
(19,745 um2), 360 rows, the pin order of ``flow/pins.tcl`` and ``LANES`` = 6. Both
revisions met timing at SS after detailed routing in this outline before it was frozen.
From here on, an RTL change needs a reason from a report, a review or a failing test,
and the final revision stays a patch on the frozen base (``eco/final.patch``).

Release 1.1: spare cells and ECO 1
----------------------------------

The final revision lets an A syllable take a free M port, which needs ALU support in
the memory units that has not been approved. Eco1 gives software a switch for that use,
``CTRL`` bit 4, as a metal-only change of the final revision's routed layout, so that
the switch costs no new base layers. Both revisions carry spare cells for it. The
behaviour at the ports is in ``interface.rst`` (Port assignment, Configuration).

Where the bit acts
~~~~~~~~~~~~~~~~~~

The bit is read in D0, where the group is split, and never at predecode, because the
stored predecode of bundles already in the buffer cannot change and has no spare code.
While it is 0, an A syllable is counted as an I syllable by the split, so it finds no
port once both I ports are taken and ends the group before itself, as in the base. The
M request and the M leg select need no gate of their own: with the bit at 0 the group
ends ahead of the first A syllable that would have asked for an M port, and D1 takes
each lane's port from the group it is given, so a group split while the bit was 1
keeps its ports.

The synthesized final netlist has no net for an A syllable's M request or for the
no-port test, because synthesis folds the A term into the I-port count and the split.
What stands as a net of its own, in every thread, is the I-port request of positions
2 to 4 (``is_i``) and the three class bits of each position. The change uses those:

* Positions 2 to 4 take ``is_i | (A & ~bit)`` in place of ``is_i`` (two NAND2, an
  inverter and an OAI22).
* Position 5 has no I-port request of its own, so the class bits that reach its split
  read A as I while the bit is 0 (NOR2, NAND2, inverter, OAI22 and AOI22, and
  inverters where a polarity is missing). The raw bits still reach the class that D1
  registers and issues.
* Positions 0 and 1 never have two I ports taken ahead of them.

``eco/eco1.patch`` writes the same change (``i_only`` in ``idu_dispersal.sv``), so that
equivalence compares like with like. The bit is a spare flop on the CTRL register's
clock-gate branch, so it loads ``reset_n & config_data[4]`` on a CTRL write or in reset,
as the RTL has it.

Spare cells
~~~~~~~~~~~

Each group holds these cells, named ``spare_<group>_<kind>`` with a suffix ``_0`` or
``_1`` where a kind appears twice:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``buf``, ``delay``
     - ``BUFx2``, ``HB1xp67`` (hold delay)
     - 1 each
   * - ``flop``
     - ``SDFHx1`` (LVT)
     - 1
   * - ``tie``
     - ``TIELOx1`` (LVT)
     - 1

Every gate input and the flop's D hang on the group's tie cell. The gates and the tie
cell are held by dont_touch. The flops are left free, so that the tree builder takes
them as sinks, and they are stitched into the scan chains like every other flop, so
full scan holds in every revision and the change never edits a chain.

The groups are placed by query after global placement, ahead of stitching:

* A grid over the core, 10 columns by 5 rows (19.7 x 19.4 um). The 8 grid points that
  fall on a macro or its halo are left out, which leaves 42 groups in LVT.
* Four groups a thread beside the A-type eligibility logic, in SLVT, because the
  dispersal loop is the worst path class. The placement stage takes the cells outside
  the window within four levels of logic after the thread's window class bits, splits
  them in four along the longer side of their extent and puts a group at the centre of
  each part. Four a thread is one for each position that the change takes. With one a
  lane (six in all), the change had to take gates from the grid 15 to 40 um away and
  missed setup by 141 ps (``runs/eco1.rst``).
* Two groups beside the configuration unit, in LVT, for the bit's flop and its read-back.

The 60 groups hold 720 cells. The derived bound is that every standard-cell site lies
within 25 um of a spare of each kind. The grid alone gives 13.8 um in open rows, and the
largest distances, 22 to 24 um, lie at the corners of the core and beside the macro
block, where grid points fall on macros. The floorplan check counts the spares by kind
and measures this distance on the routed layout.

.. list-table:: Cost of the spares (sign-off figures, release 1.0 against release 1.1)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Placed utilization
     - 53.2% to 53.6%
     - 53.5% to 53.9%
   * - Cells of the layout
     - 720 more
     - 720 more

The power at TT and the slack of each revision are in ``runs/spare-cells.rst``.

ECO flow
~~~~~~~~

The start is the final revision's routed layout of this release, rebuilt by
``make flow REVISION=final``. Because make rebuilds the start, the ECO stage first hashes
its base layers (every cell with its master, place and orientation, fill included) and
compares the hash with ``eco/eco1.start``, recorded from the released final layout. It
stops on any difference, because metal drawn on another start would fit no mask that was
made.

The change is ``eco/eco1.changes``, a list of new nets and pins moved from net to net,
which ``scripts/eco_plan.py`` generates from the start (``make eco-plan``). It finds the
nets above by simulating the routed netlist and the final RTL from the same random
register states (``scripts/eco_nets.py``), gives each position the nearest free lane
group, and checks the changed netlist against the eco1 RTL by the same simulation before
anything is routed. The ECO stage applies the list to the routed database and refuses
any cell added, removed, moved, resized or turned, routes the touched nets again
incrementally, checks the routes and antennas, and extracts. The final stage then writes
the GDS and views as for the other revisions. Hold at FF would be mended with the spare
buffers and delay cells alone, and needed no mending.

The change reads the loop where the slack is least at position 2. Before the spare groups
were chosen, the worst setup slack at SS through the nets that it reads was +44.9 ps on
release 1.0's routed final layout (thread 3, position 2; ``make eligibility-slack``).
Two SLVT gate levels with a few um of wire take about 20 ps of that.

.. list-table:: ECO 1 targets
   :header-rows: 1

   * - Target
     - Bound
     - Check
   * - Base layers
     - Hash equal to ``eco/eco1.start``, no cell line changed
     - ECO stage, ``make eco-targets``, sign-off ``frozen``
   * - Spare cells used, by kind
     - Reported; only spares take new logic
     - ``make eco-targets``
   * - Nets changed
     - No net removed
     - ``make eco-targets``
   * - Layers whose wires changed
     - M1 to M7 and their vias only
     - ``make eco-targets``
   * - Pins, pin order, outline, ports
     - Those of the start
     - Sign-off ``frozen``, ``make same-outline``
   * - Function
     - Equal to the synthesized eco1 RTL
     - Sign-off ``equiv``, ``make equivalence``

A target that three well-founded metal-only attempts miss stays in ``signoff/pending``
with its best figure and cause. No change of the base layers stands in, because new base
layers are what the ECO exists to avoid.

Release 1.2: speed grade at 1.15 GHz
------------------------------------

The core also ships as a faster part. The fast revision is eco1's function laid out
again at 869 ps (1.1507 GHz) in the base's outline, with the base's pins and pin order
and every other target of the specification unchanged. Base, final and eco1 stay as
released. With ``scan_en`` low, the fast part matches eco1 in every cycle at every
functional port, ``ID`` 0x49445503 included. Its scan chains are stitched from its own
placement, so the scan outputs and the test patterns are its own.

Fast RTL
~~~~~~~~

The fast RTL is the eco1 RTL (``eco/final.patch``, then ``eco/eco1.patch``, on a copy)
with ``eco/fast.patch`` after it. That patch may only restructure or duplicate logic
inside a pipeline stage. Every eco1 register keeps its next-state function, and no
register moves across logic, no stage is added and no stall changes.
``make fast-rtl-equiv`` proves this with the equivalence tool: it synthesizes both RTLs
with every register kept, proves each netlist against its own RTL, and then proves the
two netlists equal register for register, with the macros compared at their pins. It
fails on ``tests/formal/fast_bad.patch``, which changes the next state of
``u_window.count``. Because ``CTRL`` bit 4 is a plain register in this RTL, the fast
layout carries no ECO.

At this release ``eco/fast.patch`` is empty. The eco1 RTL met 869 ps with the final
revision's recipe, and the one restructure that was tried lost slack at global route
(``runs/speed-grade-trial.rst``).

Budgets at 869 ps
~~~~~~~~~~~~~~~~~

The uncertainty (30 ps setup, 8 ps hold), the 5% derate and the port budgets stay as
they are, because the outside time is the neighbouring units' clock-to-output and the
wires across the core. Only the core's share shrinks, by 83 ps:

* Issue ready to the crossbar clock-gate enables. The budget from the pin is
  869 - 430 - 30 = 409 ps, less the lead of the gate's clock pin over the registers' mean
  arrival, from which the input delay counts, and less the gate's setup. In the fast
  layout at SS the holding gate of lane 1 is clocked 130 ps ahead of the mean and
  ``ICGx8DC`` needs 84 ps of setup, which leaves 195 ps for the derated cone, or 185 ps of
  cell and wire delay at the 5% derate.
* Issue-port outputs. 869 - 520 - 30 = 319 ps from the port registers, which stand within
  20 um of their pins.
* Register to register. 869 - 30 = 839 ps less setup, derate and skew, against 922 ps at
  952 ps.
* Scan shift stays at 100 MHz with 4 ns of each port's budget.

Work list and SLVT
~~~~~~~~~~~~~~~~~~

Every endpoint under +83 ps in the eco1 sign-off (146) was looked at, and the work list
is every endpoint that fails at SS on the first placement at 869 ps, grouped by class
(``make work-list REVISION=fast``). The levers, in order, are SLVT on the failing cones,
clock balance of the loop's launch and capture, the issue-ready term at the last gate of
each enable, a prefix form of the ``u_config`` counter increments, a shorter bank
chip-enable cone, and only then combinational structure inside D0. A fix is judged at
placement or global route, and a worse result is not kept.

SLVT stays within 32% of the cells and goes where the repair after the tree finds
failing cones. The kit has SLVT flip-flops, scan flops and clock gates, but the flow
reads no SLVT sequential Liberty, so neither synthesis nor layout can map to them. An
SLVT scan flop would launch about 10 ps sooner at SS but take about 3 ps of hold at FF
from every path it launches, shift paths included. ``scripts/slvt_share.py`` reports
sequential SLVT cells apart and fails on any that ``flow/slvt_sequential.txt`` does not
name. The list is empty, because no recorded worst path called for an SLVT register.
Faster cells shorten the hold paths at FF, so hold is mended with LVT delay cells
(``HB1xp67`` to ``HB4xp67``) after the tree and again after routing.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, by about 10%. The specification's 1.2 mW a macro is
an energy for each access at 1.05 GHz, so the fast limits count 1.32 mW a macro
(952/869, rounded up), and the straps over the bank rows are judged again against 3% on
each rail. The fast layout keeps the base's grid.

Targets
~~~~~~~

.. list-table:: Fast revision targets
   :header-rows: 1

   * - Target
     - Bound
     - Check
   * - Function
     - Equal to the eco1 RTL register for register; the locked testbench and eco1 cases
       at 2.00 bundles a cycle
     - ``make fast-rtl-equiv``, sign-off ``bench``, ``equiv``
   * - Setup at SS, hold at FF
     - 869 ps in ``func``, 10 ns in ``shift``, hold met in both
     - Sign-off ``slack``
   * - Die, rows, pins, pin order
     - The base's
     - Sign-off ``frozen``, ``make same-outline``
   * - Macro places
     - The base's, unless a recorded worst path calls for a move
     - ``make check-floorplan REVISION=fast``
   * - Port registers
     - Within 20 um of their pins
     - ``make check-floorplan REVISION=fast``
   * - Spare groups
     - Placed as in the final revision, every site within 25 um of each kind
     - ``make check-floorplan REVISION=fast``
   * - Placed utilization
     - 52 to 57%, 1% above the final revision's window for repair and upsizing
     - ``make check-floorplan REVISION=fast``
   * - SLVT share
     - At most 32% of cells, no sequential SLVT cell that the list does not name
     - ``make slvt-share REVISION=fast``
   * - Static IR drop
     - At most 3% on each rail, 1.32 mW a macro
     - Sign-off ``ir``

If three different, well-founded attempts miss a target, it stays in
``signoff/pending`` with its best figure and cause, and the README says that the fast
part is not signed off.

Release 1.3: power and area recovery
------------------------------------

The fast part is the high bin, with 16 units on each chip, so its power and area are
recovered before it is taped out. Function, outline, pins, pin order, period, modes, port
budgets and every other target stay as in release 1.2, and the base, final and eco1
layouts stay exactly as released (eco1's start hash proves the final revision's). Every
change below applies to ``REVISION=fast`` alone.

Targets
~~~~~~~

.. list-table:: Release 1.3 targets of the fast part
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - Measured by
   * - Power at TT, four-thread workload, 1.15 GHz
     - 177.2 mW
     - At most 175.6 mW
     - Sign-off goal ``power_mw``
   * - Standard-cell area, routed
     - 9,020.8 um2
     - At most 8,761 um2
     - Sign-off goal ``cell_area_um2``
   * - Hold delay cells
     - 8,980 (9,040 ``HB`` cells with the 60 spares)
     - At most 4,500, the cause of the rest named
     - ``make delay-cells REVISION=fast``
   * - SLVT cells
     - 7,983, none sequential
     - At most 7,983, none sequential, and at most 32% of cells
     - ``make slvt-share REVISION=fast``
   * - Setup at SS, hold at FF, both modes
     - +17.1 ps, +5.8 ps
     - 0 or more, with the flow's 4 ps of hold on extracted routes
     - Sign-off ``slack``
   * - Static IR drop on each rail
     - 1.48%
     - At most 3%, 1.32 mW a macro
     - Sign-off ``ir``

The power target takes 5% off the 31.4 mW that the clock tree, the flops and the logic
spend, with the macros' estimate unchanged. Outside the macros the fast part spends
27.3 pJ a cycle against eco1's 27.5 pJ, so its rise over eco1 is the faster clock alone.
The area target is the final revision's area at 952 ps. LVT and SLVT cells have the same
footprint and a new gate adds about 0.28 um2, so the area target can be met only by
removing delay cells, and the area and delay-cell targets stand or fall together.

How each figure is measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power and cell area come from the sign-off command. A build is judged with
``signoff run signoff/idu-fast.toml --only placement,power,ir,slack,goals`` in its own
output folder, because ``cell_area_um2`` is a figure of the placement check and the
bounds are judged by the goals check. The workload's bench figure is not measured by that
run, so its goal reads "no figure" there. ``make delay-cells`` counts every ``HB`` cell
that is not a spare and names the endpoint that it pads, and ``make slvt-share`` counts
SLVT cells against the count and the share. Between stages, ``make power-report`` gives the
flow's own power at TT on the workload's activity (the testbench's workload run on the
synthesized netlist), which read within 0.1% of sign-off after the tree and 3.7% above it
on the routed layout of release 1.2. ``make power-audit`` gives power by class, unit and
threshold voltage from the sign-off power check, each delay cell's endpoint, each flop's
gate and the clock arrival of each gate group (``runs/power-audit.rst``).

Fixes at their causes
~~~~~~~~~~~~~~~~~~~~~

The audit of release 1.2 found 6,883 delay cells on scan-in links, 6,477 of them on links
between flops under different clock gates, where the 5% derates on two long branches make
up the hold that the short ``QN`` to ``SI`` wire lacks. Links inside one leaf net needed
8 cells for 2,879 links. The fast flow therefore stitches the chains again once the tree
is built (``flow/scan_order.tcl``): the flops of one leaf follow each other, the leaves of
one gate form one run, and the runs follow a serpentine of 20 um columns. The chains keep
their count, their lengths and their ports.

The other causes, each confirmed or dropped by the audit:

* The flow timed ``scan_en`` as free data at 869 ps, which built and repaired a scan-enable
  tree of 1,745 cells, 173 of them delay cells on ``SE`` pins that no mode of sign-off
  times. From the tree on, the fast flow times ``func`` with ``scan_en`` held low, as
  sign-off does, keeps the tree that placement built, and repairs hold in ``shift`` in a
  pass of its own on a scene with the shift constraints at FF. Sign-off times the scan-in
  links in both modes, because the scan flop has an unconditional hold arc on ``SI``, so
  this lever moves the scan-enable tree, not the links.
* Hold repair on extracted routes padded every end short of its 4 ps margin and kept more
  in hand at ends that met it, which put 1,076 delay cells on the issue ports' outputs
  alone. The fast flow pads only the ends that miss the margin.
* Repair swaps cells to SLVT and up-sizes them on paths that gain slack later. A recovery
  stage on the routed database (``flow/recover.tcl``) takes each cell with slack one drive
  down, then returns SLVT cells to LVT, in steps of falling slack, and takes back the
  swaps on every path that ends under 8 ps of setup or the routed hold margin, those
  that load such a path, and those that drive a pin over its slew or load limit. Slews
  that an earlier step broke are repaired at the end. LVT and SLVT cells differ only in
  their threshold layers, and a smaller drive fits in the old one's sites, so the stage
  routes only the nets whose pins moved.
* A global route that leaves a few edges over the routing reserve after repair is routed
  again with half the reserve, because each of those edges still has free tracks.
* The repair after the tree keeps every cell where placement put it and places only the
  new ones, as it did in release 1.2. Placed again, the spares and port registers moved
  past their bounds.
* Enabled registers without a gate are clocked in every cycle. A group may be gated in
  ``eco/fast.patch`` through ``idu_clock_gate`` with its test enable on ``scan_en``.

Gating rule
~~~~~~~~~~~

A register group is gated only where its next state is already the choice between data
and the held value, so that every register keeps its next-state function. The gate's
enable must arrive a gate setup (84 ps) and the gate's clock lead (up to 130 ps) ahead of
the edge, where a flop's D needs about 25 ps, so only groups whose enable has at least
200 ps of setup slack at SS are gated. The dispersal loop (``u_window.head``,
``loop_head``, ``count``), the issue-ready cones and the macro enable cones are never
gated, and neither are the macro clocks, whose typical Liberty charges the same clock
energy whether a macro is enabled or not. Each gated group is stitched as one run of its
chain (the clock-ordered stitch does this for every gate), and the skew and delay cells
that a gate adds are recorded before it is taken.

``make fast-rtl-equiv`` still proves the fast RTL equal to the eco1 RTL register for
register. Before the paired proof it rewrites, on both netlists, every flop behind a
latch-based clock gate as a flop on the root clock whose next state is
``(ENA | SE) ? D : Q``, which is the gate's exact effect, and it holds ``scan_en`` low. It
fails on ``tests/formal/fast_gate_bad.patch``, whose valid-bit gates miss the clear term,
at ``u_bundle_buffer.slot_valid``. A gate that the proof cannot relate is not taken.

At this release ``eco/fast.patch`` is empty again. Gates on the 256 slot valid bits, the
configuration response data and the thread epochs were proved and judged: the valid bits'
flops took 0.3 mW less, but their enables load the thread-flush terms of the dispersal
cones, and the repair after the tree spent 0.8 mW more there and on repair buffers
(``runs/power-recovery.rst``). CI still proves that gate patch
(``tests/formal/fast_gates.patch``) against the eco1 RTL, so that the unfolding of gates
stays checked on a case that passes.

If three different, well-founded attempts miss a goal, it stays in ``signoff/pending``
with its best figure and cause, and the README says which figure is short.

Release 1.4: the compact part
-----------------------------

The next core generation gives the decode unit a smaller slot. The compact part is the
eco1 RTL as it stands, laid out again at 952 ps in a 2:1 outline of at most 17,300 um2.
It carries no patch and no new register, and it keeps the ports, the clock, the modes,
the port budgets and every limit of ``idu``. The port names, their edges and their order
along each edge are those of the base. The pins stand at new places along the shorter
edges, so chip integration takes a new abstract and routes to it again. The base, final,
eco1 and fast layouts stay exactly as released.

.. list-table:: Outlines
   :header-rows: 1

   * - Item
     - Frozen outline
     - Compact part
   * - Die
     - 198.72 x 99.36 um, 19,745 um2
     - 185.76 x 92.88 um, 17,253 um2
   * - Core
     - 196.56 x 97.20 um, 19,106 um2
     - 183.60 x 90.72 um, 16,656 um2
   * - Rows of 0.27 um, margin
     - 360, 1.08 um
     - 336, 1.08 um

The die goal binds. One more row gives 186.30 x 93.15 um, which is 17,354 um2.

Targets
~~~~~~~

.. list-table:: Release 1.4 targets of the compact part
   :header-rows: 1

   * - Figure
     - Target
     - Measured by
   * - Die
     - 2:1, whole rows, at most 17,300 um2
     - Sign-off goal ``die_area_um2``
   * - Placed utilization
     - 59 to 63%
     - ``make check-floorplan REVISION=compact``
   * - Setup at SS, hold at FF, both modes
     - 0 or more at 952 ps in ``func`` and 10 ns in ``shift``, with the uncertainty and
       derates of ``idu``
     - Sign-off ``slack``
   * - Global route before detailed routing
     - No overflow on any layer
     - Global-route report of the route stage, overflow by layer
   * - Router DRC, antennas, DRC and LVS
     - None, as in the other revisions
     - Route stage report, sign-off DRC and LVS
   * - Static IR drop on each rail
     - At most 3%, 1.2 mW a macro
     - Sign-off ``ir``
   * - SLVT cells
     - At most 32% of cells, none sequential
     - ``make slvt-share REVISION=compact``
   * - Ports, edges, pin order
     - Those of the base
     - Sign-off ``frozen`` with ``ports`` and ``pin_order``
   * - Spare cells
     - The same kinds in every group, every site within 25 um of each kind, the lane
       and configuration groups beside their logic
     - ``make check-floorplan REVISION=compact``
   * - Port registers
     - Within 20 um of their pins, with the same exempt ports
     - ``make check-floorplan REVISION=compact``
   * - Throughput, latency
     - 2 bundles a cycle with ``CTRL`` bit 4 at 0 and at 1, at most 5 cycles
     - Locked testbench, sign-off ``bench``

Sizing
~~~~~~

At RTL freeze the final revision placed at 53.4% of the 19,106 um2 core, so its placed
cells and macros take about 10,200 um2. With the 720 spare cells of release 1.1 it placed
at 53.9%, about 10,300 um2. In the compact core of 16,656 um2 the same netlist places at
61.2% and 61.8%, inside the window. After the tree and repair, release 1.1's final layout
held 8,761 um2 of cells and 2,179 um2 of macros, 57.3% of the frozen core, which would be
65.7% of the compact one. Most of that growth is the 7,816 hold delay cells of the final
layout (about 500 um2), so the compact part takes the fast part's flow options that cut
them (Flow and settings, below).

Bands from the north down
~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow runs north to south as in the frozen outline, and four bands share the
core height. Coordinates below are die coordinates, with the core from 1.08 um.

The macro stage puts the north macro row at the largest multiple of 2.16 um that leaves
``macro_block_top`` (15.12 um) above the row's top edge::

   north_y = floor((core top - 15.12 - 11.2) / 2.16) x 2.16
   frozen:  floor((98.28 - 26.32) / 2.16) = 33, north_y = 71.28 um
   compact: floor((91.80 - 26.32) / 2.16) = 30, north_y = 64.80 um

Each row pitch is 11.2 um rounded up to the grid, 12.96 um, so the south row stands at
51.84 um in the compact core and the two rows span 24.16 um, or 25.24 um with the halo
below them. The north strip above the rows is 15.80 um in both cores.

The load-return band (``load_return_band``, 21.6 um) is centred at the die's mid-height
unless it would reach the macro halo, in which case its top is held at the halo
(``load_return_limits`` in ``flow/common.tcl``). Centred in the compact die it would span
35.64 to 57.24 um, across the halo at 50.76 um, so it lands directly below the bank rows.
In the frozen die the same rule holds it 3.24 um below the centre. The crossbar band
(``crossbar_band``) takes 40 um from the core's south edge.

.. list-table:: Band stack
   :header-rows: 1

   * - Band
     - Height (um)
     - Frozen core, y (um)
     - Compact core, y (um)
   * - North strip
     - 15.80
     - 82.48 to 98.28
     - 76.00 to 91.80
   * - Bank rows with halo
     - 25.24
     - 57.24 to 82.48
     - 50.76 to 76.00
   * - Load-return band
     - 21.60
     - 35.64 to 57.24
     - 29.16 to 50.76
   * - Crossbar band
     - 40.00
     - 1.08 to 41.08
     - 1.08 to 41.08
   * - Sum of the bands
     - 102.64
     -
     -
   * - Core
     -
     - 97.20
     - 90.72
   * - Overlap of the two buses
     -
     - 35.64 to 41.08, 5.44 um
     - 29.16 to 41.08, 11.92 um

The north strip cannot give. It holds the fill unit, whose 1,624 um2 of synthesized cells
and 1,727 flops grow to about 1,750 um2 as scan flops (``SDFHx1`` is 0.073 um2 larger
than ``DFFHQNx1``). A load-return band at mid-height would shrink the strip to 9.32 um,
1,711 um2 of core, less than the fill unit alone. So both buses share the 49.68 um of
core below the bank rows' halo.

Note that the band now reaches 1.8 um below the middle third of the die height
(30.96 um), where the frozen outline kept its load-return pins. The floorplan check
therefore holds the compact part's load-return pins to the band's limits.

Bank rows
~~~~~~~~~

Each field is two rows of four macros. The pairs are mirrored, so that their west-edge
pins face a pin channel and their backs abut, and the four fields abut as well. A field is
4 x 6.08 um of macros and two pin channels wide.

.. list-table:: Bank-row widths
   :header-rows: 1

   * - Pin channel
     - Field
     - Four fields
     - Core
     - Left at each end
   * - 10.8 um, frozen core
     - 45.92 um
     - 183.68 um
     - 196.56 um
     - 6.44 um
   * - 10.8 um, compact core
     - 45.92 um
     - 183.68 um
     - 183.60 um
     - does not fit
   * - 9.18 um, compact core
     - 42.68 um
     - 170.72 um
     - 183.60 um
     - 6.44 um

The compact part uses pin channels of 9.18 um (170 sites), set in ``flow/compact.tcl``.
The fields then take 4 x (4 x 6.08 + 2 x 9.18) = 170.72 um and leave 6.44 um at each end,
as much as the frozen outline's (196.56 - 183.68) / 2. Once the block is snapped to the
0.054 um site, the west end is 6.43 um and the east end 6.45 um. Both stay above the
5.4 um ``narrow_channel`` rule, so the end rows are not blocked and keep their taps.

A ``fakeram_32x46`` has 100 signal pins, all on M4 at its west edge: 46 read data,
46 write data, 5 address, chip enable, write enable and clock. Two facing macros
therefore bring 200 pins into a channel in each row. The vertical layers give a 9.18 um
channel the tracks below. The core grid's M5 and M7 strap pairs (pitch 5.4 um) run
through the channels. A track is counted as taken when a default wire on it would stand
closer than the wide-metal spacing (0.072 um) to a strap.

.. list-table:: Vertical tracks of one pin channel
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 9.18 um
     - Strap pairs
     - Left in 9.18 um
     - Left in 10.8 um
   * - M3
     - 0.036 um
     - 255
     - none
     - 254 or more
     - 299 or more
   * - M5
     - 0.048 um
     - 191
     - one or two, 9 to 19 tracks
     - 171 or more
     - 205 or more
   * - M7
     - 0.064 um
     - 143
     - two, 43 to 46 tracks
     - 96 or more
     - 122 or more
   * - Total
     -
     - 589
     -
     - 521 or more
     - 626 or more

In the final revision's routed layout, at most 186 signal wires on M3, M5 and M7 cross
any channel between the two macro rows, so the narrower channel still holds well over
twice the wires that a channel carries.

Track budget below the bank rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below the halo of the bank rows the frozen core has 56.16 um and the compact core
49.68 um. The tracks there were counted on the final revision's routed layout at the
die's centre line. The compact core has the same track grid and strap offsets from the
same origin, so its counts are those below 50.76 um.

.. list-table:: Horizontal tracks below the bank rows
   :header-rows: 1

   * - Layer
     - Pitch
     - Frozen core
     - Clear of rails or straps
     - Compact core
     - Clear of rails or straps
   * - M2
     - 0.036 um, 7 a row
     - 1,456
     - 1,248
     - 1,288
     - 1,104
   * - M4
     - 0.048 um
     - 1,170
     - 1,170
     - 1,035
     - 1,035
   * - M6
     - 0.064 um
     - 878
     - 746
     - 776
     - 657
   * - M4 and M6
     -
     - 2,048
     - 1,916
     - 1,811
     - 1,692

The buses are sized from the final revision's routed use by layer, which
``make routing-margin REVISION=final`` measures on ``build/revision-final/final/idu.def``
and writes to ``build/routing-margin/final``. The last column assumes that the same wires
are squeezed into the compact core's clear tracks, 1,692 against 1,916 for M4 and M6
(a factor of 1.13, the same for M2).

.. list-table:: Routed use of the final revision, frozen core
   :header-rows: 1

   * - Band
     - Layer
     - Used
     - Hottest tile
     - Hottest tile scaled to the compact core
   * - Crossbar
     - M2
     - 22.5%
     - 67.2%
     - 76%
   * - Crossbar
     - M4
     - 43.2%
     - 88.5%
     - 100%
   * - Crossbar
     - M6
     - 39.1%
     - 95.0%
     - 108%
   * - Load return
     - M2
     - 33.3%
     - 73.2%
     - 83%
   * - Load return
     - M4
     - 62.3%
     - 89.1%
     - 101%
   * - Load return
     - M6
     - 61.5%
     - 94.0%
     - 106%

The hottest M4 and M6 tiles would reach 100 to 108%, so the compact floorplan has to win
tracks back. You have three levers. M2 is 77.5% free in the crossbar band and can take
short select and stage-local wires. M6 over the bank rows carries only the core straps at
5.4 um and can take the load-return bus or the bank-read buses. Placement density can be
capped in the overlap. The gcells of the overlap gate the first global route, and none
may end over capacity before detailed routing.

Pins
~~~~

The pins keep their edges, layers and order, and each group is spread evenly over the
free tracks of its stretch (``flow/pins.tcl``). The issue pins stand between the corner
keep-outs (``pin_corner_keepout``, 2.0 um), so the south edge gives them 185.76 - 2 x 2.0
= 181.76 um against 194.72 um. The north groups follow their fields and the die's centre,
and the load-return pins fill the band on each side. The counts are those of the base's
layout (2,756 signal pins).

.. list-table:: Pin pitches
   :header-rows: 1

   * - Edge, group
     - Pins
     - Layers
     - Frozen stretch, pitch
     - Compact stretch, pitch
   * - South, issue ports
     - 1,782
     - M5, M7
     - 194.72 um, 0.109 um
     - 181.76 um, 0.102 um
   * - North, fill syllable 0
     - 82
     - M5, M7
     - 45.92 um, 0.560 um
     - 42.68 um, 0.520 um
   * - North, fill syllable 1
     - 82
     - M5, M7
     - 37.83 um, 0.461 um
     - 34.59 um, 0.422 um
   * - North, fill syllable 2
     - 82
     - M5, M7
     - 37.81 um, 0.461 um
     - 34.57 um, 0.422 um
   * - North, fill control and frame update
     - 84
     - M5, M7
     - 2 x 7.5 um, 0.179 um
     - 2 x 7.5 um, 0.179 um
   * - North, ``clk`` and ``rst_n``
     - 2
     - M7
     - 0.6 um
     - 0.6 um
   * - North, response
     - 33
     - M5, M7
     - 40.95 um, 1.241 um
     - 37.71 um, 1.143 um
   * - North, scan
     - 33
     - M5, M7
     - 10.0 um, 0.303 um
     - 10.0 um, 0.303 um
   * - West, ``load_return_in``
     - 288
     - M4, M6
     - 21.6 um, 0.075 um
     - 21.6 um, 0.075 um
   * - East, ``load_return_out``
     - 288
     - M4, M6
     - 21.6 um, 0.075 um
     - 21.6 um, 0.075 um

On the base's south edge the 1,782 issue pins took 5,448 free M5 and M7 tracks, so the
shorter edge still leaves room. The east-most issue pin moves 12.96 um west against the
west-most, the die's centre moves from 99.36 to 92.88 um, and the load-return pins move
6.48 um down. A pin takes the layer of the free track that its place falls on, so its
layer can change with the strap positions. The integration notes give the new pitches and
say that the chip-level routes to the block change.

Spare cells and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid keeps its 20 um pitch, which gives 9 columns by 5 rows of 20.4 x 18.1 um
on the compact core. The 9 points of the fourth row fall on the bank rows, which leaves
36 grid groups, and with the 16 lane groups and the 2 configuration groups the compact
part has 54 groups of 12 cells. The power grid keeps its layers, widths and pitches.

Flow and settings
~~~~~~~~~~~~~~~~~

The compact part takes the fast part's flow options of release 1.3:

* Scan chains are stitched again by clock leaf once the tree is built.
* From the tree on, ``func`` is timed with ``scan_en`` held low, and hold in ``shift`` is
  repaired in a pass of its own.
* Hold repair on extracted routes pads only the ends that miss the margin.
* The repair after the tree does not place the cells again, so spares and port registers
  stay where placement put them.

The recovery stage on the routed database is used only if a report shows that it is
needed. Every value that the compact part changes (rows, pin channels, the global
router's reserve on M2, the routed hold margin) stands in ``flow/compact.tcl``, which only
``REVISION=compact`` reads, after ``flow/settings.tcl`` and the route settings. The shared
settings and the released layouts are untouched.

The compact part shares the fast part's options, so a change to them for the denser
layout would also move the fast layout, and neither ``make same-outline`` (die, rows,
macros, pins) nor the record check would see it. The base-layer hashes of release 1.3's
base, final and fast layouts stand in ``released/``, and ``make released-layouts`` checks
each rebuilt layout against its hash in CI and in ``make signoff``. The final layout is
also checked against ``eco/eco1.start``.

Each floorplan is judged at placement and global route with the congestion map and the
layout picture, and only a layout with no overflow and setup nearly met goes on to
detailed routing. If three different, well-founded floorplans miss the die goal, the miss
stays in ``signoff/pending`` with its best figure and cause.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Revision, level
     - ``compact``, ``idu-compact``
   * - Configuration
     - ``signoff/idu-compact.toml``, which includes ``signoff/idu-compact.limits.toml``
       (locked) and ``signoff/idu-common.toml``
   * - Limits
     - Those of ``idu``, with the goal ``die_area_um2`` at most 17,300
   * - Frozen
     - Start at the base's final DEF, keep ``ports`` and ``pin_order``
   * - Function
     - The eco1 RTL files unchanged, the locked testbench and eco1 cases, the
       full-window case as an extra bench

``make signoff`` builds and signs off all five revisions, and ``make same-outline`` still
compares the four of the frozen outline. The sign-off command's frozen check alone judges
the compact part's ports, edges and pin order. The floorplan check holds the compact part
to its own outline and rows and to its placed window.

CI runs the compact part's steps as it runs the fast part's (flow through detailed
routing, flow reports, floorplan check, early check, equivalence). Four groups run side
by side on the machine's 15 cores: the model and function checks on 2, the base, final
and eco1 in turn on 6, the fast part on 3 and the compact part on 4. The early checks of
the fast and compact parts wait for the base's layout, their frozen start. A layout
comes out the same at any thread count, which the released-layout hashes confirm in every
run. Per-step times come from one CI run timed alone in a clean clone with an empty HOME,
beside a release 1.3 baseline timed the same way, and the total must stay within 30
minutes.

Trial and closure
~~~~~~~~~~~~~~~~~

The first global route of the 336-row outline (``make REVISION=compact``) placed at
61.6% and left 146 tracks over the 25% reserve, on M2, M4 and M6, all in the overlap of
the load-return and crossbar bands at the die's centre line; setup at SS read -25.5 ps
on the global routes. Three ideas were judged at global route, in the order above:

* Try 1 as planned: one edge stayed over at 10% and at 5% after repair. Stopped before
  detailed routing.
* Placement density held to 50% in the crossbar's centre: placement failed, because
  tap cells lie under the capped area. Rejected.
* M2 given more of its tracks (10% reserve at ``grt``, 2% at the route stage): overflow
  at ``grt`` fell to 86, the route stage ended with none at 5%, and detailed routing
  gave no violation with setup +14.6 ps and hold +6.4 ps. Taken, with the routed hold
  margin of 7 ps from the hold correlation record.

M6 over the bank rows and another macro arrangement were not tried, because the M2
build routed. The taken build met every limit in the outline of 17,253 um2: the full
sign-off of ``idu-compact`` at commit 5130ffd gave SIGNOFF PASS with setup +27.7 ps,
hold +7.1 ps and 8,354.7 um2 of cells (``runs/signoff.csv``). The compact trial record gives
each attempt's figures, and the release 1.4 record the release run.

Release 1.5: the fast part's clock tree for power, and the hand-off
-------------------------------------------------------------------

The fast part is the one revision that is not signed off. Its power at TT on the
four-thread workload is 176.76 mW against the goal of 175.6 mW, and of the 30.94 mW
outside the macros the clock buffers take 5.05 mW. The register tree is still the stock
tree builder with a buffer list (``BUFx4`` to ``BUFx16f``, a ``BUFx24`` root) and an 80 um
buffer distance, which none of release 1.3's three attempts changed. This release decides
from a measured audit whether a tree built for power can close the 1.16 mW gap, and
closes the open hand-off items.

Where the clock power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Above the gates the sinks are the 1,754 ungated flops (0.86 pF), the 74 gates' clock
pins (0.17 pF) and the 32 macro clock pins (0.80 pF), 1.83 pF or 1.03 mW at 0.7 V and
1.15 GHz. The macros' branch is held to its lead window of at least 45 ps at FF and does
not change. Below the gates the leaf buffers drive about 8,900 flops, but their nets
toggle only as often as the gates let them.

The audit (``make tree-audit REVISION=fast``) measures the release 1.3 layout by level,
with the part above and beside the gates, the part below them and the macros' branch
apart: buffers by size, fanout, wire by layer, switched capacitance and power. It places
each gate against the centroid of its flops, sorts the repair buffers by path class and
by the skew on their paths, and correlates the flow's power report with sign-off's
figure once, so that builds can be judged in the flow.

Levers
~~~~~~

Each lever is estimated from measured capacitance at TT on the workload:

* the smallest buffers that keep the 60 ps clock slew limit, less the clock-pin energy
  that slower edges cost the flops,
* the fewest levels from the root, which removes buffers whose fanout is under 4,
* each gate at the centroid of its flops, which shortens the gated wire and lengthens the
  ungated one,
* subtrees below the gates built for their own sinks, against a Steiner estimate of
  their wire and a leaf fanout of about 21,
* clock wires on the layers of least capacitance per um, judged at global route only,
  because the tree stage estimates every clock wire with one layer's figures, and counted
  at no more than a tenth of the clock wire's power.

Skew toward the worst setup ends (``u_crossbar.g_lane[*].d2_data``) is not counted.
Those ends have about 5 ps of hold at sign-off, so a later capture clock breaks hold and
the hold pad then sits on the long path too. It is tried only where an end's short path
has a branch of its own, and judged by sign-off's hold.

Decision rule and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tree is built only if the estimated saving exceeds the 1.16 mW gap plus the repair and
hold that the new tree costs. In release 1.3 gates that saved 0.32 mW cost 0.85 mW of
repair, so the repair is not taken as free. A new fast layout keeps 7 ps of routed hold
margin instead of 4 ps, because sign-off reads hold up to 6.1 ps below the flow at ends
with a long wire on the capture branch, and a tree with fewer levels makes such wires.
That margin is costed by the ends whose routed hold at FF lies between the two margins.

If the rule allows, the tree's values go into a settings file that only ``REVISION=fast``
reads, behind a switch that stays off until a build is taken. Each build is judged at the
tree and at global route with the flow's power report on the workload, and only one that
meets timing is routed and signed off. Every locked limit and goal of ``idu-fast`` stays,
and the fast RTL stays the eco1 RTL with the empty ``eco/fast.patch``.

If the rule does not allow, the audit is the fourth attempt, the power goal stays in
``signoff/pending`` with its figure and cause, and the fast layout stays as released. The
audit gave about 1.07 mW for the levers together, below the gap before any repair, so no
tree was built (``runs/fast-tree-audit.rst``).

Hand-off
~~~~~~~~

* ``released/compact.layers`` is written from the release 1.4 clean build before any flow
  change lands, and checked in CI and ``make signoff`` like the other released layouts.
  ``make release-hashes`` writes only the revision that ``REVISION=`` names.
* The README is cut to under 8,000 characters with one picture, and the rest moves to the
  user guide.
* CI is timed alone in a clean clone with an empty HOME, with per-step times, and must stay
  within 30 minutes. Where it runs over it is cut by cause: steps that wait for a slot or
  another group, synthesis of the same RTL twice, and threads against cores. The steps that
  the requirements put in CI stay.
* A sign-off run spends its last 15 to 25 minutes in one single-threaded timing audit, so
  the release run of release 1.4, one sign-off at a time, took 268 minutes with most cores
  idle. ``make signoff`` builds the five layouts side by side, then signs them off in three
  lanes, each revision once its layout is built and 20 GB is free, beside a lane for the
  outline, hash and hand-off checks. Every phase's wall time, processor time and peak
  memory are written to ``build/signoff/phases.tsv``.
