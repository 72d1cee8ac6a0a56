Spare cells in both revisions
=============================

Release 1.1 places 60 groups of spare cells in the base and final layouts, 720 cells in
all (plan, Spare cells). The placement stage adds them after global placement, by query,
and stitches their flops into the chains with the rest. Both revisions were laid out
again in the frozen outline with the same pins and signed off.

A first arrangement of 50 groups (42 on the grid, six beside the eligibility logic split
by x, two by the configuration unit) met timing in both revisions, but ECO 1 on it
missed setup by 141 ps, because the sixteen positions that the change takes shared six
nearby groups (``runs/eco1.rst``, attempt 1). The arrangement kept has four SLVT groups
a thread, at the centres of the cells within four logic levels after that thread's class
bits.

Before and after
----------------

Sign-off figures of release 1.0 (``runs/release-1.0.rst``) against those of
``make signoff SIGNOFF_RECORD=1`` at commit bb85595, which recorded
``runs/signoff.csv``. Utilization is the placed one from the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Final 1.0
     - Final 1.1
   * - Synthesized cells (sign-off count)
     - 45,114
     - 45,114
     - 45,356
     - 45,356
   * - Cell area, um2
     - 8,602.9
     - 8,699.1
     - 8,661.0
     - 8,761.2
   * - Placed utilization
     - 53.2%
     - 53.6%
     - 53.5%
     - 53.9%
   * - Setup slack at SS
     - +56.8 ps
     - +53.7 ps
     - +20.4 ps
     - +26.8 ps
   * - Hold slack at FF
     - +4.8 ps
     - +4.9 ps
     - +6.2 ps
     - +5.9 ps
   * - Power at TT
     - 161.2 mW
     - 161.3 mW
     - 161.6 mW
     - 162.2 mW
   * - Clock power at TT
     - 4.8 mW
     - 4.8 mW
     - not read
     - 5.1 mW
   * - Wire length
     - 524,657 um
     - 524,920 um
     - 535,516 um
     - 540,236 um
   * - Router DRC, overflow, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop, VDD
     - 1.35%
     - 1.35%
     - 1.35%
     - 1.35%

The spares cost about 96 um2 of cells and 0.4 points of utilization in each revision,
and about 0.2 to 0.5 mW, most of it in the 60 flops on the clock. Setup moved by a few
ps either way, as a new placement does. The base's worst setup path is still the D1
decoder fields into the crossbar's D2 registers. The final's is now an issue-ready input
into a crossbar clock gate (``iss_b2_ready``, +26.8 ps), where release 1.0 had its worst
path into a bundle counter of the configuration unit (+20.4 ps); that counter path now
has +36.3 ps (``runs/signoff-1.1.rst``).

The floorplan check on the routed layouts::

    floorplan: pass     60 spare groups (plan 40 to 64): 120 nand2, 120 nor2, 120 inv, 60 aoi22, 60 oai22, 60 buf, 60 delay, 60 flop, 60 tie
    floorplan: pass     largest distance from a standard-cell site to the nearest spare, um: nand2 22.0, nor2 22.0, inv 22.8, aoi22 23.0, oai22 23.1, buf 23.0, delay 23.4, flop 23.8, tie 22.0 (at most 25 um, 59846 sites sampled every 1 um)

(base; the final revision's distances are within 0.2 um of these). Every chain holds
665 or 666 flops, spare flops included, and the scan shift run passed through all 16
chains of both revisions.

What was not checked
--------------------

* The spare flops were not given a test of their own beyond the chains: they hold a tied
  D, and only the scan shift shows them.
* The spare gates' outputs float until an ECO uses them. The sign-off command accepted
  this in both revisions; no other check looks at it.
