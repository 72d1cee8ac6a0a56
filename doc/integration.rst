Integration notes
=================

``idu`` is delivered as one hardened block for each core, in one outline for four of its
five revisions: the base, the final, eco1, the final revision's layout with the
metal-only ECO 1 (`Spare cells and ECO 1`_), and fast, eco1's function laid out for
1.15 GHz (`Fast part`_). The fifth, compact, is eco1's function in a smaller outline of
its own (`Compact part`_). You build every view from a checkout with ``make flow``
(base) or ``make flow REVISION=final``, ``eco1``, ``fast`` or ``compact``. The views of
a later revision are written under ``build/revision-<name>`` instead of ``build``.

Views
-----

``make handoff`` collects the views of the five revisions from the final stage into
``build/handoff/<revision>/`` and checks them, and ``make handoff REVISION=final`` does
one revision. The target reads what ``make flow``
wrote and stops if a file of the final stage is missing. It writes only the shift-mode
constraints itself. ``BUILD=<folder>`` points it at another build folder, inside which
the later revisions' builds are ``revision-final``, ``revision-eco1``,
``revision-fast`` and ``revision-compact``. Each folder holds the files below and
``manifest.csv``, which gives every file's revision, corner, mode, size, SHA-256 and how
it was made.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Made by
     - Checked by
   * - ``idu.gds``
     - all
     - all
     - ``flow/final.tcl``: the routed DEF streamed with the kit's cell layouts
     - sign-off DRC and LVS, which read the same file in ``build/final``
   * - ``idu.lef``
     - all
     - all
     - ``flow/final.tcl`` and ``scripts/abstract_pins.py``: abstract of the routed
       block, occupied layers blocked with an opening for each signal pin
     - the abstract check, against the routed DEF, and the chip-level route
   * - ``idu.v``
     - all
     - all
     - ``flow/final.tcl``: netlist without taps, fill and decap cells
     - ``make equivalence``, ``make scan-shift`` and ``make four-state-netlist``, which
       read the same file, and the model check
   * - ``idu.spef``
     - SS, TT, FF
     - all
     - ``flow/final.tcl``: one extraction with the kit's ``rcx_patterns.rules``
     - the model check, which times the block with it
   * - ``idu_slow.lib``, ``idu_typical.lib``, ``idu_fast.lib``
     - SS, TT, FF
     - func
     - ``flow/timing_model.tcl``: one session for each corner, with that corner's
       libraries alone
     - the model check
   * - ``idu_func.sdc``
     - all
     - func
     - ``flow/final.tcl``: ``constraints/idu_func.sdc`` written out by the timer
     - the constraint check
   * - ``idu_shift.sdc``
     - all
     - shift
     - ``flow/handoff_sdc.tcl``: ``constraints/idu_shift.sdc`` written out by the timer,
       loaded as for ``idu_func.sdc``
     - the constraint check
   * - ``idu_func_model.sdc``
     - all
     - func
     - ``flow/final.tcl``: ``idu_func.sdc`` without its ``set_driving_cell`` lines
     - the model check and the constraint check

Every file is checked to be present, not empty and of its kind by its first bytes, and
to match its row of the manifest (``scripts/handoff_views.py``). The routed DEF stays in
``build/final/idu.def`` and is not part of the hand-off. The same step runs two more
checks (``scripts/handoff_checks.py``):

- The abstract check reads ``idu.lef`` against the routed DEF of its revision. The
  macro's ``SIZE`` must equal the die, and the LEF must hold exactly the DEF's pins,
  each with the same direction, use, layers and rectangles once the LEF's microns are
  counted from the die's lower left. Every obstruction must lie inside the outline on a
  layer of the kit's technology LEF, and none on a routing layer above the highest one
  that the block uses. On each layer, the obstructions must cover the end points of all
  of the DEF's wires and vias, except the pin's own net inside its opening, and no
  obstruction may cover a signal pin or its way to the nearest edge.
- The chip-level route (``make top-route``, ``flow/top_route.tcl``) places the block from
  ``idu.lef`` in a top 17.28 um larger on every side, gives each signal pin a top-level
  pin on the nearest edge of the top, on the same layer and track, and routes every net
  on M2 to M7. It fails on any router DRC violation, unrouted net or open, and on any
  wire that runs through an obstruction of the abstract.
- The constraint check reads each of the three SDC files in an OpenSTA session of its
  own, on ``idu.v`` with the SS libraries. It fails on any error in the session and on
  any warning while the SDC is read, such as ``port 'x' not found``, so every command
  must find every object that it names.

The checks were seen to fail on bad inputs. With one pin of the base's LEF moved by
0.144 um or renamed, the abstract check named that pin, and with one port misspelt in
``idu_func.sdc``, the constraint check gave OpenSTA's warning for that line. On the
abstract of release 1.1, whose obstructions covered the pins, the abstract check gave
2,756 faults and the chip-level route 2,756 wires through an obstruction, with no router
DRC violation. The router alone does not catch a covered pin, so the route counts those
wires itself. With one pin covered, each check named that pin.

Each signal pin's opening runs from the pin to the nearest edge of the block, 0.072 um
wider on each side than the pin (the widest spacing of M4 to M7), because the kit spaces
an obstruction by its drawn width. Metal of other nets inside an opening stays blocked.
Reach each pin from the edge, along its own layer and track.

The kit's extraction rules hold a single process corner, so one SPEF serves all three
corners, which differ in their cell libraries alone.

The constraints are written out by the timer, so that they stand alone. The files in
``constraints/`` source a procedure of the sign-off tools that you will not have. Port
budgets count from the clock pin of one named register (``-reference_pin``), the one
nearest the mean register arrival at every corner. The final stage reads the
constraints again after the extracted parasitics, so that this register is picked on
the routed clock tree.

Timing models
~~~~~~~~~~~~~

The models were written from ``idu_func_model.sdc``, so they hold the functional mode
with ``scan_en`` low. There is no model of the shift mode. Each model gives setup and
hold at the inputs and clock-to-output at the outputs against ``clk``, as tables over the
clock's slew, the pin's slew and the output load. Take note of these conventions when you
read them:

- The load axis counts the pin's own capacitance (the block's port net), which OpenSTA
  adds to your load.
- Late clock-to-output stands in the plain timing groups, and early clock-to-output in
  the groups with an ``sdf_cond``.
- Clock-to-output carries no derate, so your ``set_timing_derate`` applies to it as it
  does to a cell. Setup and hold already contain the block's 5% derate.
- No figure contains the clock uncertainty, which your constraints add.

``scripts/check_timing_models.py`` (run by ``make handoff``) compares each model with
the block's own timing at the same corner. For up to eight ports of each interface (fill
inputs and fill ready, frame inputs, issue ready, issue valid, issue operations,
response, load return in and out), chosen as the largest and smallest figures and the
rest spread over the interface, it times the routed netlist with ``idu.spef`` in
OpenSTA, one corner per session, and compares setup and hold at the inputs and late and
early clock-to-output at the outputs, for rising and falling data. It does so at two
points of the tables: ideal edges with no load beyond the pin's own, and 40 ps edges on
the clock and the inputs with the next load point. Every difference must stay within
2 ps, which keeps a model's error under a quarter of the 8 ps hold uncertainty, or be
pessimistic, as below. The
report is ``handoff-check/model_check.rpt`` in the revision's build folder.

A pessimistic figure (more setup or hold than the block needs, a later late or an
earlier early output) hides no violation at the chip, so it is reported and allowed up
to 20 ps, 2% of the cycle. Every other difference fails the check. On the layouts of
commit 38af26c both revisions pass, and only issue ready is pessimistic:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Figures compared
     - Largest difference, issue ready hold excluded (ps)
     - Issue ready hold, model minus block (ps)
   * - base
     - SS
     - 544
     - 0.50
     - +14.1
   * - base
     - TT
     - 544
     - 0.52
     - +10.0
   * - base
     - FF
     - 544
     - 0.40
     - +7.8
   * - final
     - SS
     - 544
     - 0.53
     - +14.1
   * - final
     - TT
     - 544
     - 0.38
     - +10.1
   * - final
     - FF
     - 544
     - 0.42
     - +7.9

At issue ready the models ask for more hold than the block needs at some of the eight
sampled ports. The router's timer, which writes the models, takes a shorter delay from
``B1`` to ``Y`` falling through ``OA331x1_ASAP7_75t_L`` than any of the cell's
conditional arcs gives (16.7 against 30.0 ps on the path from ``iss_f1_ready`` in the
base at SS, on the layout before the port registers were moved), while OpenSTA uses
those arcs. The models' hold at those ports can cost the chip hold buffers on the
ready wires, but it hides no violation.

The check was seen to fail on a bad model: with the rising hold table of
``fill_bundle0[0]`` in the base's SS model scaled by 0.9, it reported that pin 20 ps
optimistic at both points, in addition to the issue ready faults above.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The kit has no layout of ``fakeram_32x46``, so the 32 macros stand in the GDS as empty
  cells at their placed origins and orientations, black boxes. You must merge the memory
  layout at chip level, and DRC and LVS of the block did not see inside the macros.
- The macro has only a typical Liberty view, which the constraints derate by 10% at
  every corner. Every timing figure through a macro pin, in the block and in its models,
  is an estimate, and so are its power and the IR drop.
- The models were compared for a sample of 68 ports at two points of their tables, and
  their clock latency, minimum period and pulse width groups were not compared.
- The abstract was routed to by the chip-level route check alone, with the same router
  that built the block. No other chip router has read it.
- The constraint check shows that every object exists, not that the values are right.

Outline and pins
----------------

The frozen outline of the base, final, eco1 and fast revisions is a die of 198.72 x
99.36 um with the core 1.08 um inside it (the compact part's is in `Compact part`_).
Signal pins are on M5 and M7 on the north and south edges and on M4 and M6 on the west and east edges.
Signal routing stays on M1 to M7. The supply pins are the M9 straps, 1.6 um wide at a
10.8 um pitch, VDD and VSS alternating. You must feed every M9 strap, because the IR
drop of the block was judged with each strap fed over its whole length.

``make same-outline`` compares the DEFs of the final, eco1 and fast revisions with the
base's (die, rows, macros and every pin). The sign-off configurations hold the final
and fast revisions' ports, pins, pin order and outline to the base's layout, and eco1's
base layers, ports, pins, pin order and outline to the final revision's.

Clock
-----

``clk`` enters at the north edge, in the centre. Port budgets count from the mean
clock arrival at the registers, so you align the block's clock pin so that this mean
lands where the neighbouring units expect their edge. Figures of the base at commit
38af26c (``build/final/reports/clock.rpt``), the final revision's in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Register skew (ps)
     - Macros ahead of the registers (ps)
   * - SS
     - 265.4 (277.5)
     - 25.7 (25.7)
     - 99.9 (109.7)
   * - FF
     - 159.5 (165.6)
     - 19.8 (20.4)
     - 55.4 (60.0)
   * - TT
     - 197.8 (206.3)
     - 19.6 (21.2)
     - 71.7 (78.3)

The macros hang on a clock branch of their own and are clocked at least 45 ps ahead of
the registers at FF, which gives their inputs the hold time that the macro's view
asks for.

Reset, scan and the pass-through bus
------------------------------------

``rst_n`` is synchronous and active low. Its minimum length and the first cycle in
which each port takes a transfer are given in the interface specification (Reset).

Scan has 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of 661 or 662 flops each,
shifted at 100 MHz with ``scan_en`` high. Every scan flop has an inverted output, so
each chain inverts at every stage. ``scan_en`` must be low in functional mode.

``load_return_in`` enters at mid-height on the west edge and ``load_return_out``
leaves at mid-height on the east edge, two clock cycles later, with no reset. Both
carry 380 ps of budget outside the block.

Power
-----

At the sustained four-thread workload and 1.05 GHz, the base draws about 161 mW at TT
(sign-off power of the release 1.1 run). The split is below. The macro share is an
estimate, because the kit's macro view is typical-only and the macro has no layout.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Macros, 32 x 4.17 mW: the kit's typical Liberty (2.97 mW a macro) and the
       1.2 mW a macro that the specification adds
     - 133.3 (estimate)
   * - Clock tree
     - 4.8
   * - Flops and clock gates
     - 10.4
   * - Logic
     - 12.8

The static IR drop takes each cell's power from the same run, so each macro draws its
4.17 mW there too, not the 1.2 mW alone. The worst drop is 1.35% on VDD and 1.25% on
VSS, against a limit of 3% for this level alone. The chip's own grid drop adds to it.

Spare cells and ECO 1
---------------------

Both layouts carry 60 groups of spare cells (720 cells), named ``spare_<group>_<kind>``
and listed in the plan (Spare cells). Their gates and tie cells are under dont_touch,
and their flops are on the clock tree and the scan chains. Keep them in every
chip-level netlist and leave their names alone, because a later metal change finds them
by name.

Eco1 is the final revision with ECO 1, a change of metal and vias alone: every cell of
eco1 stands where the final revision placed it, with the same master and orientation,
and its pins, outline and ports are the final revision's. It adds ``CTRL`` bit 4 (A-type
on M ports enabled) and reads ``ID`` as 0x49445503. Bit 4 is 0 after every reset, and
eco1 then assigns ports as the base revision does. To get the final revision's port
assignment, software writes ``CTRL`` with bit 4 set after every reset, for example
0x1F to enable all four threads, before the first bundle that should use an M port.
The write takes effect at the end of the cycle in which it is performed, and every group
dispersed after that uses the new rule, whatever the buffer and window hold. Bits 3:0
keep their meaning and their reset value of 0xF.

Fast part
---------

The fast revision is the 1.15 GHz part: eco1's function, with its functional clock at
869 ps. Nothing differs at the functional ports. With ``scan_en`` low it matches eco1 in
every cycle, ``ID`` 0x49445503 and ``CTRL`` bit 4 included, and every port budget, pin,
pin order and the outline are the base's. It carries the same 60 spare groups, placed as
in the final revision.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Fast part
   * - Functional clock
     - 869 ps, with the same uncertainty, derate and port budgets; scan shift stays at
       10 ns
   * - Timing views
     - Its own ``idu_slow.lib``, ``idu_typical.lib``, ``idu_fast.lib`` and SDC files, in
       ``build/handoff/fast/``; the period in ``idu_func.sdc`` is 869
   * - Layout and netlist
     - Its own placement, clock tree and routing, so its GDS, LEF obstructions, SPEF and
       netlist differ from eco1's
   * - Scan
     - Its own chains, stitched by placement, so the scan outputs and the test patterns
       are its own
   * - Power at TT
     - 177.2 mW at 1.15 GHz with 1.32 mW a macro, against 162.3 mW for eco1 at 1.05 GHz
       (estimates, as for every revision)
   * - Static IR drop
     - 1.48% on VDD and 1.37% on VSS, worst at bank macros, with the same grid

Software programs the fast part as eco1, with ``CTRL`` bit 4 written after every reset
for the final revision's port assignment.


Compact part
------------

The compact revision is the part for the smaller slot of the next core generation:
eco1's function at 1.05 GHz (952 ps), laid out again in an outline of its own. With
``scan_en`` low it matches eco1 in every cycle, ``ID`` 0x49445503 and ``CTRL`` bit 4
included. Its ports, their names, directions and widths, the edge of each port and the
order of the pins along each edge are the base's, and so are the clock, the modes, every
port budget and every limit. The sign-off command holds its ports and pin order to the
base's layout. Its pins stand at new places, so the chip-level routes to the block
change, and the chip takes the compact part's own abstract and views, in
``build/handoff/compact/`` (``make handoff REVISION=compact``).

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen outline (base, final, eco1, fast)
     - Compact part
   * - Die
     - 198.72 x 99.36 um, 19,745 um2
     - 185.76 x 92.88 um, 17,253 um2
   * - Core
     - 1.08 um inside the die, 360 rows
     - 1.08 um inside the die, 336 rows
   * - Macros
     - 32 ``fakeram_32x46`` in two rows of 16 below the north strip
     - the same 32 in two rows of 16, with 9.18 um pin channels in place of 10.8 um
       (the plan, Release 1.4: the compact part)
   * - Power pins
     - M9 straps, 1.6 um wide at a 10.8 um pitch, VDD and VSS alternating
     - the same straps, the same pitch and offset, over the shorter die
   * - Spare groups
     - 60 (720 cells)
     - 54 (648 cells), of the same kinds and names

Pins keep their layers by edge: M5 and M7 on the north and south edges, M4 and M6 on
the west and east edges, and signal routing stays on M1 to M7. Each group is spread
evenly over the free tracks of its stretch, so a pin takes the layer of the free track
that its place falls on, and a pin's layer can differ from the frozen outline's.

.. list-table:: Pin pitches of the compact part
   :header-rows: 1

   * - Edge, group
     - Pins
     - Stretch
     - Pitch
   * - South, issue ports
     - 1,782
     - 181.76 um, between 2.0 um corner keep-outs
     - 0.102 um (0.109 um in the frozen outline)
   * - North, fill syllable 0
     - 82
     - 42.68 um
     - 0.520 um
   * - North, fill syllables 1 and 2
     - 82 each
     - 34.59 and 34.57 um
     - 0.422 um
   * - North, fill control and frame update
     - 84
     - 2 x 7.5 um
     - 0.179 um
   * - North, ``clk`` and ``rst_n``
     - 2
     - 0.6 um
     - either side of the die's centre, x = 92.88 um
   * - North, response
     - 33
     - 37.71 um
     - 1.143 um
   * - North, scan
     - 33
     - 10.0 um
     - 0.303 um
   * - West ``load_return_in``, east ``load_return_out``
     - 288 each
     - 21.6 um, y = 29.16 to 50.76 um
     - 0.075 um

Against the frozen outline, the east-most issue pin moves 12.96 um west of where it
stood relative to the west-most, the die's centre moves from 99.36 to 92.88 um, and the
load-return pins move 6.48 um down, to directly below the macro rows' halo. The north
groups follow their macro fields and the die's centre. Every route from the chip to the
block must therefore be made again against the compact abstract; none of the frozen
outline's routes fits it.

The hand-off views are those of the table in `Views`_, written by the same steps, and
the abstract check and the chip-level route ran on them in the release 1.4 run. Its
figures at sign-off are in the release record of release 1.4, and below.

- Power at TT on the four-thread workload: 161.5 mW, of which 133.4 mW in the macros,
  estimates as for every revision.
- Static IR drop: 1.32% on VDD and 1.21% on VSS, worst at bank macros, with the same
  grid fed over its 17 M9 straps a rail, at the workload's power.
- Clock: mean register arrival 277.8 ps at SS, 164.6 ps at FF and 205.6 ps at TT;
  register skew 29.0, 19.8 and 21.2 ps; the macros clocked 112.9, 61.4 and 80.3 ps ahead
  of the registers (``build/revision-compact/final/reports/clock.rpt``).
- ``clk`` and ``rst_n`` stand either side of the die's centre on the north edge, at
  x = 92.752 and 93.008 um.

Software programs the compact part as eco1, with ``CTRL`` bit 4 written after every
reset for the final revision's port assignment. Its scan chains are its own, stitched by
placement, so the scan outputs and the test patterns are its own too.
