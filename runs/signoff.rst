Sign-off of both revisions
==========================

Run: ``make signoff NUM_CORES=7 SIGNOFF_RECORD=1`` at commit 38af26c, which placed the
port registers beside their pins (``port-registers.rst``). The call rebuilt both
revisions, ran every check of the sign-off command in both modes on each, then the own
checks of each and the outline comparison. The figures below are this run's, and
``runs/signoff.csv`` holds them. The sign-off of release 1.0 from a clean checkout is in
``release-1.0.rst``.

Verdicts
--------

::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: all passed; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; same outline and pins passed

Base::

   figures: bench_bundles_per_cycle=2 bench_decode_lanes=6 synth_cells=45114 die_area_um2=19745
     core_area_um2=19106 cell_area_um2=8602.9 wire_length_um=5.2466e+05 power_mw=161.18
     period_ns=0.952 setup_slack_ns=0.056823 hold_slack_ns=0.004836 timed_endpoints=49022
     exceptions=2 excepted_endpoints=0 bundles_per_cycle_per_three_lanes=1

Final revision (``signoff/idu-final.toml``, which adds the frozen pins and outline)::

   figures: bench_bundles_per_cycle=2 bench_decode_lanes=6 synth_cells=45356 die_area_um2=19745
     core_area_um2=19106 cell_area_um2=8661 wire_length_um=5.3552e+05 power_mw=161.63
     period_ns=0.952 setup_slack_ns=0.020385 hold_slack_ns=0.006156 timed_endpoints=49030
     exceptions=2 excepted_endpoints=0 bundles_per_cycle_per_three_lanes=1

The frozen check of the final revision passed all four items: its ports, pin shapes,
pin order, die and core equal the base's final layout. ``idu`` is the only level, and
it is flat. The record was written by this run. The kit has no antenna rules, and no
view is rebuilt or frozen in the base.

Slack by mode and corner
------------------------

Worst slack in ps from the sign-off command's timing (30 ps setup and 8 ps hold
uncertainty, 5% derates, 10% on the macro, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Base setup
     - Base hold
     - Final setup
     - Final hold
   * - func
     - SS
     - +56.8
     - +14.3
     - +20.4
     - +17.2
   * - func
     - TT
     - +179.5
     - +9.9
     - +162.5
     - +10.5
   * - func
     - FF
     - +245.6
     - +4.8
     - +231.2
     - +6.2
   * - shift
     - SS
     - +5,540
     - +14.3
     - +5,513
     - +17.2
   * - shift
     - FF
     - +5,724
     - +4.8
     - +5,709
     - +6.2

Worst paths
-----------

``make path-classes`` times the sign-off command's own routed netlist, SDC, SPEF and
Liberty views again, one OpenSTA session a corner, and its worst slacks equal the
command's (+56.8 and +20.4 ps setup at SS, +4.8 and +6.2 ps hold at FF). In both
revisions:

* Register to register: the D1 decoder fields into the crossbar's D2 registers (base,
  +56.8 ps) and the configuration counters (final, +20.4 ps), 23 to 28 cells deep with
  the capture clock 38 to 48 ps early.
* Input to register: each ``iss_<p>_ready`` into its port's clock-gate enable (+62.0
  and +35.1 ps), by design, since ready drives the load enables in the same cycle.
* Register to output: the scan outputs, which the functional mode holds to the 520 ps
  budget, over 160 um of wire (+210.9 and +182.6 ps). The worst functional output has
  more than 250 ps.
* Into the macros: the frame-update input registers, now at the north edge, into the
  macros' write data and address (+72.6 and +44.4 ps). The macro clock arrives 164 to
  180 ps before the registers' at SS, because its early branch is set for hold at FF.
* Out of the macros: the read data through the bank multiplexer into the parity check
  (+262.6 and +190.7 ps), after the 240 ps read.
* Hold at FF: scan hops with no cell between two flops and a late capture clock
  (+4.8 and +6.2 ps).

.. include:: paths-base.rst

.. include:: paths-final.rst

Design-review runs
------------------

R1, the macro pins driven in R0. The worst setup path into a macro's address, data or
enable pin at SS runs from the frame-update input register ``input_thread[1]`` to a
macro pin, with 62.1 ps of slack in the base and 38.1 ps in the final revision. The
worst hold path into a macro pin at FF has 70.0 and 74.7 ps
(``build/reports/reports/macro_inputs.rpt`` from ``make reports``).

R7 and R8, the crossbar and load-return bands. The global route after the clock tree
reserves 25% of the tracks, and by that count it used (``build/grt/reports/bands.rpt``):

.. list-table::
   :header-rows: 1

   * - Band
     - Layer
     - Base mean
     - Base gcells over
     - Final mean
     - Final gcells over
   * - Crossbar
     - M4
     - 68.1%
     - 3
     - 70.5%
     - 25
   * - Crossbar
     - M6
     - 73.9%
     - 0
     - 76.0%
     - 3
   * - Load return
     - M2
     - 77.1%
     - 13
     - 80.9%
     - 16
   * - Load return
     - M4
     - 83.1%
     - 17
     - 86.1%
     - 41
   * - Load return
     - M6
     - 88.5%
     - 9
     - 90.7%
     - 8

The route stage's own global route, with 10% in reserve, ended with no overflow in both
revisions after repair, and detailed routing left no violation. After detailed routing,
``make routing-margin`` sums the routed wire of each layer inside each band and
compares it with the track length that the supply straps, rails and macro obstructions
leave free (a double-spaced clock wire counts as 1.5 tracks, vias and pins as none).
Share of those tracks left free:

.. list-table::
   :header-rows: 1

   * - Band
     - Layer
     - Base left
     - Final left
     - Final hottest tile (4 x 4 gcells)
   * - Crossbar
     - M2
     - 79.9%
     - 77.9%
     - 63.3% used
   * - Crossbar
     - M4
     - 60.4%
     - 57.7%
     - 90.5% used
   * - Crossbar
     - M6
     - 63.6%
     - 61.6%
     - 95.7% used
   * - Load return
     - M2
     - 76.3%
     - 67.3%
     - 69.6% used
   * - Load return
     - M4
     - 43.9%
     - 36.5%
     - 88.0% used
   * - Load return
     - M6
     - 38.2%
     - 40.4%
     - 94.2% used

The vertical layers keep more than 70% free in both bands. The global route's 88 to
91% on M6 counted its reserve and the straps as used. The picture shows the final
revision's routed track use per tile, horizontal layers above and vertical below, with
the macros and the bands outlined (``build/routing-margin/final/congestion.png``).

.. image:: routing-margin.png
   :alt: Routed track use of the final revision, horizontal layers above and vertical below

Static IR drop, at 161.2 mW (base): 1.35% on VDD and 1.25% on VSS, against 3%
(``power-grid.rst``). The final revision, at 161.6 mW, drops 1.35% on VDD and 1.25% on
VSS.

Own checks
----------

Each of these ran in both sign-off runs above. Each was seen to fail once on a bad
input, as the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
     - Seen to fail on
   * - Flow reports against ``signoff/pending`` (``make check-reports``)
     - pass, setup +51.3 ps, hold +7.5 ps, 0 unrouted nets, 0 router DRC
     - pass, setup +14.3 ps, hold +6.9 ps, 0 unrouted nets, 0 router DRC
     - a hold miss of the reports stage before its parasitics were read back
       (-21.6 ps, commit 7357e7f)
   * - Floorplan and scan targets (``make check-floorplan``)
     - pass, 53.2%, port registers at most 15.0 um from their pins
     - pass, 53.5%, port registers at most 14.9 um from their pins
     - the routed DEF, at 56.9% (commit ad58f03), and the routed layouts of commit
       ad58f03 for the port registers (four interfaces over 20 um)
   * - SLVT share (``make slvt-share``)
     - 10.3% of 56,744 cells
     - 1.9% of 57,452 cells
     - the routed base held to a 5% limit (``--limit 5``)
   * - Equivalence of the routed netlist with the RTL (``make equivalence``)
     - pass, 17 s
     - pass, 17 s
     - the routed base with one AND2 of ``u_config`` made an OR2, found
       not equivalent at a macro's write enable
   * - Four-state run, RTL and routed netlist (``make four-state``)
     - pass, no unknown control output after reset
     - pass, no unknown control output after reset
     - the RTL with the reset of ``resp_valid`` taken out, unknown from cycle 7
   * - Scan shift through the 16 chains (``make scan-shift``)
     - pass
     - pass
     - the routed base with one scan input tied to 0, whose chain could not be
       traced
   * - Clock report (``make clock-report``)
     - every limit met, port flops -2.9 to +3.8 ps, macros 55.4 ps ahead at FF
     - every limit met, port flops -4.8 to +2.7 ps, macros 60.0 ps ahead at FF
     - the routed base with the limits set to 3 ps of port skew and 70 ps of macro
       lead, which gave four misses
   * - Outline and pins of both revisions (``make same-outline``)
     - pass
     - pass
     - the 368-row base against the 360-row one (24 differences)

The sign-off command's frozen check of the final revision also failed when its start
was the 368-row base: 2,750 pins and the die and core changed.
