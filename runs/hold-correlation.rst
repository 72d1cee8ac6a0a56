Hold correlation of the fast part
=================================

The fast part (the eco1 RTL laid out at 869 ps, ``build/revision-fast``) reads +5.3 ps
of worst hold in the flow's route, recover and final reports, which repair hold on the
extracted routes to the routed hold margin of 4 ps. Sign-off reads +3.3 ps on the same
layout (``hold_slack_ns`` 0.003304, functional and shift modes alike at FF, the same in
the release 1.3 copy of the run). This record gives the cause of the 2.0 ps between
them and the margin that a new layout needs.

Cause
-----

The gap comes from the parasitics alone. Timed in one session with every other input
held, the flow's SPEF (``final/idu.spef``) gives 5.30 ps and sign-off's
(``parasitics/FF.spef``) gives 3.34 ps. The Liberty set, the number of corners, reading
the SPEF once or for each corner, and the timer itself change nothing, as the table
below shows. Both sides read the same ``constraints/idu_func.sdc``, so both apply the
5% derates, 10% on the macro's typical-only view, 8 ps of hold uncertainty and CRPR.
Switching each of these off moves both sides together.

Both sides find the same two worst ends, scan paths from ``QN`` to ``SI`` inside one
fill entry, in the opposite order. On sign-off's worst end the capture clock arrives
1.77 ps later with sign-off's SPEF, and the launch side is 1.31 ps earlier::

  u_fill.gen_entry[0].data_q[103] to data_q[128]/SI, FF     flow's SPEF  sign-off's SPEF
  wire clkbuf_0_u_fill__00255_/Y to clkbuf_2_2__f_.../A         9.98       12.21
  capture clock at data_q[128]/CLK                              180.23      182.00
  data arrival at SI                                            181.65      180.34
  clock reconvergence pessimism                                 -19.27      -19.26
  slack                                                           6.21        3.34

The capture branch net ``clknet_0_u_fill__00255_`` holds 34.3 fF and 1,987 ohm in the
flow's file and 34.9 fF and 1,999 ohm in sign-off's, yet its Elmore delay to
``clkbuf_2_2__f_u_fill__00255_/A`` is 8.46 ps against 11.23 ps. Sign-off's extraction
keeps each straight wire as one resistor (494 and 231 ohm on this branch) and puts the
wire's coupling capacitance at its far node (8.5 and 4.2 fF there), while its ground
capacitance is split between both ends. Over the whole file, the 5,416 resistors above
200 ohm carry 3,553 fF of ground capacitance at their near nodes and 3,555 fF at their far
nodes, but 117 fF of coupling at the near nodes against 4,871 fF at the far ones. The
router's extraction cuts every wire into resistors of 50 ohm or less and spreads both
kinds along them. A long wire after the point where launch and capture clocks part
therefore delays the capture clock more at sign-off, and CRPR cannot take it back.

As a check, sign-off's SPEF was rewritten with each coupling capacitor grounded, half
at its node and half at the near end of the resistor into it. The two fill ends then
read 5.58 and 5.23 ps against the flow's 6.21 and 5.30 ps. The rewrite also loads the
near nodes of side branches, so it is no exact model of the flow's file, and it moved
``u_crossbar.g_lane[5].hold_data[38]/SI`` only from 4.62 to 4.84 ps (flow 6.49 ps). The
two files also differ in total capacitance (108.0 pF in the flow's, 99.0 pF in
sign-off's), which was not traced further.

Factors
-------

Worst hold at FF in ps, from ``flow/hold_correlation.tcl`` on the final layout. Each
row changes one factor against the first.

.. list-table::
   :header-rows: 1

   * - Session
     - Flow's SPEF
     - Sign-off's SPEF
     - Gap
   * - Router, flow's Liberty, slow, fast and typical corners, SPEF read once (as
       ``final.tcl``)
     - 5.30
     - 3.34
     - 1.96
   * - FF corner alone
     - 5.30
     - 3.34
     - 1.96
   * - SPEF read for each corner
     - 5.30
     - 3.34
     - 1.96
   * - Sign-off's FF Liberty (clock gate ``when`` removed, RVT views added)
     - 5.30
     - 3.34
     - 1.96
   * - Sign-off's Liberty, FF alone
     - 5.30
     - 3.34
     - 1.96
   * - OpenROAD as sign-off runs it, on sign-off's database of the same DEF
     - 5.29
     - 3.30
     - 1.99
   * - Derates set to 1.0
     - 11.14
     - 9.38
     - 1.76
   * - Hold uncertainty 0
     - 13.30
     - 11.34
     - 1.96
   * - CRPR off
     - -13.51
     - -15.91
     - 2.40

The worst ends on each side, with the other side's figure:

.. list-table::
   :header-rows: 1

   * - End
     - Flow (ps)
     - Sign-off (ps)
   * - ``u_fill.gen_entry[4].data_q[109]/SI``
     - 5.30
     - 3.62
   * - ``u_fill.gen_entry[0].data_q[128]/SI``
     - 6.21
     - 3.34
   * - ``u_crossbar.g_port[6].g_single.data[71]/SI``
     - 6.45
     - 6.46
   * - ``u_crossbar.g_lane[5].hold_data[38]/SI``
     - 6.49
     - 4.62
   * - ``u_crossbar.g_lane[4].d2_data[130]/D``
     - 7.19
     - 5.09

Routed hold margin
------------------

With hold padded only where it misses, the routed repair leaves every padded end just
above the margin, and sign-off then reads that end lower by its own difference between
the two extractions. That difference follows the end's wires, not its slack, so in a new
layout any end can be the one that sits at the margin. Over the 14,395 ends within
40 ps of hold in this layout, the flow reads more than sign-off by a median of 0.52 ps,
2.97 ps at the 99th percentile, 4.62 ps at the 99.9th and 6.07 ps at most
(``u_fill.gen_entry[4].data_q[9]/D``). Among the 8,226 ends under 20 ps in the flow the
largest is 3.70 ps, and the largest on the two worst ends is 2.87 ps, above the 2.2 ps
that the comment on ``routed_hold_margin`` gives.

.. list-table:: Sign-off hold for each margin, from this layout's differences
   :header-rows: 1

   * - Margin (ps)
     - Ends padded here
     - This layout at sign-off (ps)
     - Every end at the margin (ps)
   * - 4
     - 0
     - 3.34
     - -2.07
   * - 5
     - 0
     - 3.34
     - -1.07
   * - 6
     - 1
     - 3.34
     - -0.07
   * - 7
     - 5
     - 4.13
     - +0.93
   * - 8
     - 15
     - 5.13
     - +1.93

The margin for a new layout of the eco1 RTL at 952 ps should be 7 ps: the largest
difference of 6.07 ps rounded up, plus about 0.9 ps of room. The period does not enter
these same-edge hold checks, and that revision uses the same extraction, corners,
constraints, split modes and padding of misses, so this layout's differences carry
over. The 4 ps in use is enough only where no end at the margin has a long wire on its
capture branch. Note that recovery keeps hold at the same margin, so a higher margin
also leaves recovery a little less to swap.

The compact part
----------------

The compact part was built with the 7 ps margin (``routed_hold_margin`` in
``flow/compact.tcl``). Its route stage padded only the ends under 7 ps, and the flow's
final report read hold at FF of +7.5 ps in ``func``. The full ``idu-compact`` sign-off
at commit 5130ffd (``runs/signoff.csv``) read +7.1 ps, 0.4 ps below the flow. The two
worst ends were not compared, and the gap was not split by factor as above. Sign-off's
hold stays above 0 by 7.1 ps; the margin had allowed for up to 6.1 ps of difference.

Commands
--------

The router runs as ``$(PNR)`` in ``tools/tools.mk`` with ``NUM_CORES=3``, and
``SLOW_LIB_FILES``, ``FAST_LIB_FILES`` and ``TYPICAL_LIB_FILES`` are as the Makefile
exports them. The flow's session::

  PROJECT_ROOT=$PWD HOLD_LIBS="$FAST_LIB_FILES" HOLD_CORNERS=three HOLD_SPEF_CORNERS=once \
  HOLD_DB=build/revision-fast/final/idu.odb HOLD_SPEF=build/revision-fast/final/idu.spef \
  HOLD_DERATE=on HOLD_UNCERTAINTY= HOLD_CRPR=on HOLD_LIST_UNDER=40 \
  HOLD_ENDS='u_fill.gen_entry[4].data_q[109]$_DFF_P_/SI u_fill.gen_entry[0].data_q[128]$_DFF_P_/SI' \
  HOLD_OUT=build/hold-corr/flow_ref_router $(PNR) flow/hold_correlation.tcl

Each other row changes one of ``HOLD_SPEF`` (``build/signoff/idu-fast/parasitics/FF.spef``),
``HOLD_CORNERS=one``, ``HOLD_SPEF_CORNERS=each``, ``HOLD_LIBS`` (the list in
``build/signoff/idu-fast/timing/func/FF/sta.tcl``), ``HOLD_DERATE=off``,
``HOLD_UNCERTAINTY=0`` or ``HOLD_CRPR=off``. The OpenROAD rows run
``openroad -no_init -no_splash -exit -threads 3 flow/hold_correlation.tcl`` with
``HOLD_DB=build/signoff/idu-fast/layout/final.odb``, because OpenROAD cannot read the
router's database schema (0.139 against 0.129). Reports, end lists and the short
scripts that compared the end lists, summed the SPEF nodes and rewrote the couplings
are in ``build/hold-corr/``.

Not checked
-----------

- Hold at SS and TT, and setup, were not compared.
- The margin rests on this layout's differences. The compact part, built with it, was
  compared by its two worst figures alone; its ends were not listed and compared one
  by one, and the eco1 layout at 952 ps was not timed.
- ``signoff run --only slack`` was not run, since the sign-off session was reproduced
  from its own files to 3.30 ps.
- Sign-off's extraction script with ``-coupling_threshold 1000`` kept every coupling
  (1,009,747 of them), so the coupling test was made by rewriting the SPEF instead.
- The route stage's own SPEF was not timed apart. Its report, the recover stage's and
  the final stage's all read 5.3 ps, and the recover and final SPEFs are identical.
