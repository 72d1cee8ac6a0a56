Speed-grade trial and closure at 869 ps
=======================================

The fast revision was first built from the eco1 RTL unchanged, with the final
revision's recipe at 869 ps: the same synthesis script and dont-use list, scan flops,
clock gates, the 5% derate and 30 ps of setup uncertainty in the flow's constraints,
the frozen outline, pins and macro places, and the spare groups placed as in the final
revision. Every stage ran at 8 threads (``make flow REVISION=fast NUM_CORES=8``, empty
``eco/fast.patch``). That build is the one that was signed off (``signoff-1.2.rst``).

Endpoints at 952 ps
-------------------

Every endpoint under +83 ps in the eco1 sign-off run of release 1.1 must be looked at,
because 952 - 869 = 83 ps. There were 146, counted on the sign-off command's own
netlist, SDC and parasitics at SS (``flow/signoff_endpoints.tcl``, grouped by
``scripts/work_list.py --counts``):

.. list-table:: Endpoints under +83 ps at SS, eco1 sign-off at 952 ps
   :header-rows: 1

   * - Class
     - Units
     - Endpoints
     - Worst (ps)
     - Worst path
   * - Input to register
     - port to ``u_crossbar``
     - 17
     - +28.4
     - ``iss_b2_ready`` to ``u_crossbar.g_port[4].u_gate`` enable
   * - Register to register
     - ``u_config``
     - 9
     - +36.7
     - ``u_config.done_valid_q`` to a counter bit
   * - Register to register
     - ``u_window``
     - 37
     - +44.3
     - ``u_window.loop_head[0][5]`` to ``u_window.head[0][0]`` (the dispersal loop)
   * - Register to register
     - ``u_window`` to ``u_config``
     - 2
     - +47.4
     - ``u_window.loop_head[0][5]`` to ``u_config.done_valid_q``
   * - Register to register
     - top to ``u_fill``
     - 4
     - +55.5
     - ``reset_frame_n`` to ``u_fill.fill_ready[1]``
   * - Into the macros
     - top to ``u_bundle_buffer``
     - 18
     - +56.2
     - ``reset_frame_n`` to a bank chip enable
   * - Register to register
     - ``u_fill`` to ``u_config``
     - 3
     - +57.2
     - ``u_fill.beat_bundle[0][5]`` to ``u_config.resp_data[4]``
   * - Register to register
     - ``u_dispersal`` to ``u_crossbar``
     - 24
     - +63.5
     - ``u_dispersal.d1_thread[1]`` to ``u_crossbar.g_lane[3].d2_data[47]``
   * - Into the macros
     - ``u_frame_state`` to ``u_bundle_buffer``
     - 30
     - +70.9
     - ``u_frame_state.input_flush`` to a template bank address
   * - Register to register
     - ``u_read_select`` to ``u_config``
     - 1
     - +81.0
     - ``u_read_select.r1_second_select[3]`` to ``u_config.parity_q[0]``
   * - Into the macros
     - ``u_fill`` to ``u_bundle_buffer``
     - 1
     - +81.4
     - ``u_fill.entry_valid[0]`` to a bank address

First placement at 869 ps
-------------------------

Synthesis at 869 ps estimated -139.3 ps with ideal clocks and no wires. The first
placement missed setup by 70.2 ps (TNS -1,790 ps) at 54.4% utilization. The work list
is every endpoint that fails at SS on that placement, 153 in 7 groups
(``make work-list REVISION=fast``, ideal clocks, wires estimated from placement):

.. list-table:: Endpoints under 0 ps at SS, fast revision, first placement
   :header-rows: 1

   * - Class
     - Units
     - Endpoints
     - Worst (ps)
     - Cells
     - Wire (ps)
     - Span (um)
     - Limited by
   * - Into the macros
     - ``u_frame_state`` to ``u_bundle_buffer``
     - 9
     - -70.2
     - 25
     - 81
     - 300
     - macro setup (50 ps), long wire (44 ps, 125 um hop), deep cone
   * - Register to register
     - ``u_read_select`` to ``u_window``
     - 24
     - -32.2
     - 21
     - 131
     - 322
     - long wire (38 ps, 83 um hop), deep cone
   * - Register to register
     - ``u_frame_state`` to ``u_fill``
     - 3
     - -15.1
     - 25
     - 52
     - 249
     - long wire (25 ps, 80 um hop), deep cone
   * - Input to register
     - ``scan_en`` to ``u_crossbar``
     - 76
     - -14.0
     - 14
     - 104
     - 246
     - input budget (430 ps), long wire (46 ps, 70 um hop)
   * - Register to register
     - ``u_fill`` to ``u_config``
     - 2
     - -12.8
     - 24
     - 75
     - 289
     - long wire (33 ps, 113 um hop), deep cone
   * - Input to register
     - ``scan_en`` to ``u_window``
     - 38
     - -7.7
     - 13
     - 110
     - 244
     - input budget (430 ps), long wire (63 ps, 85 um hop)
   * - Register to register
     - ``u_read_select`` to ``u_config``
     - 1
     - -0.6
     - 21
     - 106
     - 236
     - long wire (38 ps, 71 um hop), deep cone

Clock skew does not appear at placement, where clocks are ideal. The worst path of
each group was read in the full report (``build/work-list/fast-place/worst.rpt``):

* Into the macros. ``u_frame_state.input_valid`` decides a flush, which the fill unit
  resolves into each bank's write data, so the write data is settled 25 cells after the
  register. The cone ends at the bank multiplexer, and its last AND2 drives 22.6 fF
  across 44 ps of wire (127 ps slew) to the XNOR beside the macro's pin column, where the
  macro wants 50 ps of setup (typical view with the 10% derate). The cause is the flush
  term deep in the write-data cone, with the bank rows 90 um away from the frame state.
* Read select to window. The select registers steer the bank read data into the window
  entries, and the multiplexer tree spans the 83 um from the bank rows to the window
  queues.
* Frame state to fill ready, and fill to the response register. The same flush term
  and the response multiplexer, each with one long hop.
* ``scan_en`` to the scan enables. The flow leaves ``scan_en`` free, so that hold repair
  covers the shift paths, and therefore times its buffer tree at the functional period
  with the 430 ps input budget. Sign-off holds ``scan_en`` at 0 in ``func`` and times
  these paths at 10 ns in ``shift``, so they are no functional path. They were left to the
  repair, which met them.

The loop, the counters and the ready cones that the eco1 list names do not fail at the
first placement. Synthesis at 869 ps maps them with SLVT and shorter cones than at 952
ps, and the 38 ps of early capture clock that limited the loop exists only once the tree
is built.

Closure
-------

The stages after placement closed every group, because the repair after the clock tree
(the final revision's recipe) swaps the failing cones to SLVT and buffers the long hops:

.. list-table:: Attempt 0, the eco1 RTL with the final revision's recipe (kept)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Placement
     - -70.2 ps
     - -1,790 ps
     -
   * - Clock tree, before repair
     - -246.6 ps
     - -212,110 ps
     - -64.1 ps
   * - Clock tree, after repair
     - +2.6 ps
     - 0
     - +4.9 ps
   * - Global route
     - -12.4 ps
     - -207 ps
     -
   * - Routed, after repair
     - +10.3 ps
     - 0
     - +7.2 ps
   * - Sign-off (SS setup, FF hold)
     - +17.1 ps
     - 0
     - +5.8 ps

SLVT holds 12.8% of the cells (7,983 of 62,162), all of them combinational, against 2.1%
in eco1. Hold is mended with LVT delay cells, as in the other revisions: 9,024
``HB1xp67`` to ``HB4xp67`` cells, against 7,800 in the final revision. No violation was
left after routing, so the fast revision needs no ECO stage on its routed database.

One timing change of the RTL was tried at the worst sign-off class, the issue-ready
inputs into the crossbar's clock-gate enables. It formed the gate terms from registers
alone and let ready join them at the last gate (``port_busy`` for the holding gates,
``port_take`` for the port gates in ``idu_crossbar.sv``). It was judged at global route
and rejected:

.. list-table:: Attempt 1, ready at the last gate ahead of the crossbar enables (rejected)
   :header-rows: 1

   * - Figure
     - Attempt 0
     - Attempt 1
   * - Synthesis, ideal clocks
     - -139.3 ps
     - -96.9 ps
   * - Placement WNS, endpoints failing
     - -70.2 ps, 153
     - -25.7 ps, 241
   * - Clock tree after repair, WNS
     - +2.6 ps
     - -39.6 ps
   * - Global route, WNS and TNS
     - -12.4 ps, -207 ps
     - -44.4 ps, -7,869 ps

Its global-route misses lay in classes that it did not touch (``u_dispersal.d1_*`` to the
crossbar's D2 data, ``u_frame_state.input_flush`` to the banks, and issue ready to the
port gates), so the loss came from the new placement that the changed netlist drew, not
from the restructure. The synthesized gain did not survive the flow, and the change was
not taken. ``eco/fast.patch`` is therefore empty at this release, and the fast RTL is the
eco1 RTL, which ``make fast-rtl-equiv`` proves.

At sign-off the worst paths of each class (``runs/paths-1.2-fast.rst``) are the D1
registers to the crossbar's D2 data (+18.6 ps, 27 cells, capture clock 41 ps early
behind the D2 clock gates), issue ready to the holding gate of lane 1 (+17.1 ps) and the
frame state's thread register to bank write data (+19.1 ps, capture clock 166 ps early at
the macros). Hold at FF is +5.8 ps, on scan-in paths of the load-return stages.
