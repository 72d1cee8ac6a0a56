Port registers beside their pins
================================

The plan holds every port register to 20 um from its pin (``doc/plan.rst``, Port
registers). The layouts signed off at commit ad58f03 were measured against that bound
for the first time with ``scripts/port_registers.py`` on the routed DEFs, and three
interfaces broke it in both revisions.

Cause
-----

The timing-driven placer draws a register toward the logic on its other side, because
the pin side of a port path has hundreds of ps to spare. The response registers sat
beside the configuration logic in the middle of the die, the four ``fill_ready``
registers at the end of the fill unit's acceptance cone, and the frame-update
registers beside the decoders. None of these paths failed timing, so the flow's
reports never showed the distance.

Fix
---

The placement stage now finds each port's register by query after the first global
placement (``flow/port_registers.tcl``). It places every register more than 15 um from
its pin in a free row slot at the pin, 1 um inside the core, holds those registers,
and runs global placement again from the present places, so that the logic on their
other side follows them. A second pass pulls back the registers that the second
placement moved past 15 um. Before this, a first trial that only moved the registers
(no second placement) left the ``fill_ready`` cone behind and placed at -153.9 ps
setup WNS, with an 18.5 fF wire from the cone to the moved register.

With the new placement, two gcells at the east edge of the west load-return stage
region stayed one track over capacity after repair in the route stage (overflow 1 in
the base and 2 in the final revision), so detailed routing did not start. The stage
regions were widened from 14.04 to 21.6 um, the band's height, which halved the
overflow that the route stage read (73 to 33 gcells in the base) and left none after
repair. A trial that kept the regions and reserved 5% of the tracks in place of 10%
also routed clean, at +39.8 ps, against +51.3 ps with the wider regions.

Results
-------

Largest distance from pin to register in the routed layout, and the number of ports
over 20 um. Before is commit ad58f03; after is commit 38af26c, from ``make flow`` and
``make flow REVISION=final`` on 7 threads.

.. list-table::
   :header-rows: 1

   * - Interface
     - Base before
     - Base after
     - Final before
     - Final after
   * - Fill link (279 registers)
     - 109.3 um, 37 over
     - 14.5 um
     - 83.8 um, 77 over
     - 14.3 um
   * - Frame update (51)
     - 111.1 um, 35 over
     - 5.6 um
     - 67.0 um, 10 over
     - 5.0 um
   * - Response (33)
     - 120.6 um, 32 over
     - 3.2 um
     - 70.5 um, 13 over
     - 11.9 um
   * - Issue ports (1,525)
     - 24.6 um, 2 over
     - 15.0 um
     - 40.8 um, 3 over
     - 14.9 um
   * - Reset (1)
     - 4.1 um
     - 2.4 um
     - 15.2 um
     - 1.6 um

The placement stage moved 136 and 15 registers in the base (118 and 31 in the final
revision). Worst setup slack in ps at SS on the extracted routes, by interface, from
``make port-slack`` (pin to input register, input register onward, into the output
register, output register to pin):

.. list-table::
   :header-rows: 1

   * - Interface
     - Base before
     - Base after
     - Final before
     - Final after
   * - Fill link
     - 255.4, 81.5, 88.4, 216.8
     - 288.9, 110.8, 97.3, 268.3
     - 287.0, 51.7, 51.7, 250.8
     - 280.5, 37.5, 52.5, 299.4
   * - Frame update
     - 294.0, 65.1
     - 294.6, 62.1
     - 286.5, 64.9
     - 290.1, 38.1
   * - Response
     - 89.4, 104.2
     - 110.8, 255.0
     - 59.1, 234.6
     - 37.5, 270.1
   * - Issue ports
     - 108.1, 242.6
     - 110.1, 252.4
     - 118.5, 236.0
     - 51.8, 241.5

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - Placed setup WNS
     - +18.6
     - +7.5
     - -15.0
     - +43.9
   * - Global-route overflow in the route stage, before repair
     - 53
     - 33
     - not kept
     - 97
   * - Routed setup WNS
     - +32.2
     - +51.3
     - +32.4
     - +14.3
   * - Routed hold WNS
     - +7.3
     - +7.5
     - +7.2
     - +6.9

The paths on the logic side of the moved registers lost slack in the final revision
(the response registers' input from 59.1 to 37.5 ps), and the final revision's worst
path moved from +32.4 to +14.3 ps. Both still meet timing.

Not changed: the scan ports, whose chain ends lie up to 184 um from their pins, the
load-return stages and the issue ready inputs, which the plan places by rules of their
own. The floorplan check prints their distances as notes.
