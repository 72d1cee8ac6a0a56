Compact part trial
==================

The compact part is the eco1 RTL laid out again at 952 ps in 336 rows (die 185.76 x
92.88 um, 17,253 um2). Its first trial took the frozen outline's flow with two values
changed in ``flow/compact.tcl``: the row count and pin channels of 9.18 um, so that the
four macro fields (170.72 um) fit the 183.60 um core with 6.44 um at each end. It also
took the fast part's options that cut hold delay cells (chains stitched by clock leaf
after the tree, ``func`` timed with ``scan_en`` low and a shift hold pass, hold padded
only where it misses, no placement again after the tree). The recovery stage is not
used, because no report asked for it (power is not a goal of this part).

Each idea was judged at global route before any detailed route. The flow's ``grt``
stage routes with a reserve of 25% of every layer's tracks and reports the two bands,
and the route stage routes again after repair with 10% and, where a few edges stay
over, 5%. Detailed routing starts only with no overflow there, setup no worse than
-20 ps and hold no worse than -5 ps.

First global route
------------------

The synthesized netlist has 45,349 cells (8,840 um2). It placed at 61.6% of the core
(10,264 um2 with the macros), inside the 59 to 63% window. At the ``grt`` stage 146
tracks were over the 25% reserve on 142 gcell edges, every one with free tracks::

  Layer   Resource   Demand   Usage   Max H / Max V / Total
  M2       330486    138125   41.79%      2 /  0 /  26
  M4       391452    246207   62.90%      2 /  0 /  93
  M6       270282    177433   65.65%      1 /  0 /  27
  M3, M5, M7                                0 /  0 /   0
  Tightest area (99.2, 27.4) (101.5, 29.6) um: 110%; 2.0% of the die above 100%.

The load-return band stands directly below the bank rows, from y 29.16 to 50.76 um, and
overlaps the crossbar band (y 1.08 to 41.08 um) by 11.92 um. Its horizontal layers carry
the most, and every hot gcell of the overlap lies at the die's centre line, between the
two load-return stages:

.. list-table:: Bands at the first global route (cut demand over the band's capacity)
   :header-rows: 1

   * - Band
     - M2
     - M4
     - M6
     - M4 gcells over 100%
     - M6 gcells over 100%
   * - crossbar
     - 90.4%
     - 98.7%
     - 98.9%
     - 77
     - 18
   * - load return
     - 93.0%
     - 99.6%
     - 100.3%
     - 64
     - 15

.. list-table:: Hottest gcells of the overlap (horizontal capacity and use)
   :header-rows: 1

   * - Gcell (um)
     - Capacity
     - Use
   * - 98.04, 36.48
     - 14
     - 18
   * - 92.91, 31.35
     - 21
     - 24
   * - 98.04, 37.62
     - 17
     - 20
   * - 98.04, 38.19
     - 15
     - 18

Their nets are the load-return bus between the stages (``u_load_return``), window
entries and their clock gates, and bank-read nets. The congestion map
(``runs/compact-congestion-first.png``, horizontal layers above, vertical below) shows
the macros red in the horizontal panel, since M2 and M4 are blocked over them, and the
band below the bank rows red across its width. The vertical panel is green but for the
macro pins.

Setup at SS on the global routes was -25.5 ps (TNS -113.0 ps), on a handful of ends:

.. list-table:: Worst setup paths by class at SS, first global route
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - Register to register
     - -25.5
     - ``u_read_select.r1_second_select[4]`` to ``u_config.parity_q[0]``
   * - Register to register (crossbar)
     - -21.0
     - ``u_dispersal.d1_syllables[217]`` to ``u_crossbar.g_lane[4].d2_data[88]``
   * - Register to register (dispersal loop)
     - -8.4
     - ``u_dispersal.choice_thread[1]`` to ``u_dispersal.d1_syllables[42]``
   * - Into the macros
     - -2.4
     - ``u_window.count[2][1]`` to ``u_bank7_syllable2`` write data
   * - Input to register
     - +32.7
     - ``scan_in[5]`` to a window entry's scan input
   * - Register to output
     - +68.2
     - a chain end to ``scan_out[7]``
   * - Out of the macros
     - +154.3
     - read data to ``u_config.parity_q[0]``

Attempts
--------

.. list-table:: Attempts, each judged at global route
   :header-rows: 1

   * - Build
     - Change
     - ``grt`` overflow (25%)
     - Route stage
     - Result
   * - try 1
     - 336 rows, 9.18 um channels
     - 146
     - 1 edge over at 10% and again at 5%; setup +2.1 ps, hold -2.8 ps after repair
     - stopped before detailed routing
   * - density cap
     - try 1, with the placement density held to 50% in the crossbar's centre (x 70 to
       130, y 15 to 45 um)
     - not reached
     - placement failed: 168 tap cells lie under the capped area and fail the
       placement check
     - rejected
   * - M2
     - try 1, with the reserve on M2 cut to 10% at ``grt`` and 2% at the route stage
     - 86 (M2 6, M4 54, M6 24, M7 2)
     - 1 edge over at 10%, none at 5%; 0 router DRC violations; setup +14.6 ps, hold
       +6.4 ps on the extracted routes
     - routed
   * - taken
     - M2, with 7 ps of routed hold margin and M2 kept at 2% on the retry too
     - 86
     - 1 edge over at 10%, none at 5%, setup -18.0 ps and hold +6.4 ps after repair; 0
       router DRC violations and antennas; setup +15.7 ps, hold +7.5 ps on the
       extracted routes
     - routed, judged below

M2 was the lever the plan named first. In the final revision's routed layout 77.5% of
M2 in the crossbar band was free, and the short select and stage-local wires that the
global router put on M4 and M6 fit there. With M2 given its tracks, the load-return
band's M2 cut fell from 93.0% to 82.0% and the overflow on M4 from 93 to 54. The
density cap needed no second try, because the M2 build routed. M6 over the bank rows and
another macro arrangement were not tried for the same reason.

Setup read about 34 ps better on the extracted routes than on the global routes, as in
the other revisions. The 7 ps routed hold margin comes from the hold correlation record: sign-off's
extraction reads hold up to 6.1 ps lower than the router's on single ends.

Taken build
-----------

Judged with ``signoff run signoff/idu-compact.toml --only
placement,power,ir,slack,goals,frozen,electrical`` (``build/judge/c3``): placement,
frozen (ports and pin order against the base), electrical, slack, power and IR passed.
The goals check failed only on the bench figure, which that run did not measure.

.. list-table:: Taken build at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 17,253 um2 (goal at most 17,300)
   * - Placed utilization (floorplan check)
     - 61.6%
   * - Setup at SS, hold at FF
     - +27.7 ps, +7.1 ps
   * - IR drop
     - 1.32%
   * - Cell area
     - 8,354.7 um2
   * - Power at TT (workload)
     - 161.5 mW, of which 133.4 mW in the macros (estimate)

The layout picture is ``runs/layout-compact.png``. The full sign-off run and the
release run are in the release record.
