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
