Power and area audit of the fast revision, release 1.2
======================================================

The fast revision of release 1.2 runs at 869 ps and spends 177.2 mW at TT on the
four-thread workload, 31.4 mW of it outside the macros, in 9,020.8 um2 of standard
cells. This audit finds where that power and area go, so that each fix of release 1.3
aims at a cause that it names.

Run: ``make power-audit REVISION=fast AUDIT_BUILD=build/release-1.2-fast`` on a copy of
the released fast layout (the build folder of release 1.2). The target runs
``signoff run signoff/idu-fast.toml --only power`` on that folder, which simulates the
workload on the routed netlist and writes the power of every instance, then times the
routed database with its SPEF in ``func`` at FF, SS and TT and in ``shift`` at FF with
the sign-off constraints. ``-D build`` moves the layout, but the design file still lists
the RTL of ``build/revision-fast``, which the workload's simulation compiles, so the
target passes a copy of the design file with the RTL of the audited folder. With
``AUDIT_POWER_FROM`` it reads the power and activity tables of an existing sign-off
folder instead. The tables below are from the run on the release 1.2 sign-off folder
and from a fresh power run, which gave the same instance table (177.19 mW).

Power by class
--------------

The power table adds up to 134.95 mW. Sign-off's ``power_mw`` of 177.19 mW adds the
limits' 1.32 mW for each of the 32 macros (42.24 mW) to it. The clock buffers and clock
gates together give sign-off's clock figure of 5.20 mW, the flops its sequential 11.54 mW,
and the delay cells, repair buffers and other logic its combinational 14.64 mW.

.. list-table:: Power at TT on the workload and area by class
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Area (um2)
   * - Clock buffers (``clkbuf*``, ``clkload*``, ``macro_clock*``, ``clock_pad*``)
     - 820
     - 5.046
     - 176.9
   * - Clock gates
     - 74
     - 0.158
     - 26.3
   * - Flops
     - 10,644
     - 11.535
     - 3,890.1
   * - Delay cells (``HB*`` not named ``spare_*``)
     - 8,980
     - 0.775
     - 570.2
   * - Timing-repair buffers (``rebuffer*``, ``load_slew*``)
     - 5,364
     - 3.428
     - 434.9
   * - Other logic, spares and ties
     - 36,280
     - 10.433
     - 3,922.4
   * - Outside the macros
     - 62,162
     - 31.376
     - 9,020.8
   * - Macros, Liberty (estimate)
     - 32
     - 103.578
     - 2,179.1

The delay cells are cheap in power (0.09 uW each) but hold 6.3% of the cell area. Note
that 487 of them were put in by rebuffering and slew repair (``rebuffer*``,
``load_slew*``), which use ``HB1xp67`` as a small buffer, and only 8,493 by hold repair
(``hold*``). The layout holds 9,040 ``HB`` cells with the 60 spares, against the 9,024
of the speed-grade record. Leakage is small at TT: the 7,983 SLVT cells leak 0.116 mW,
the 54,179 LVT cells 0.065 mW and the macros 4.12 mW.

By unit, the crossbar spends 10.35 mW, fill 4.42 mW, the window 3.48 mW, the
load-return stages 3.03 mW and dispersal 2.36 mW. The trunk of the clock tree and
the cells between units take 2.72 mW. The full table is in ``power.rst`` of the audit's
output folder.

Delay cells
-----------

Each delay cell is listed with the worst hold path through it at FF. The path's end
sets its class, and the mode is the one whose data the path carries. Sign-off times
both modes alike, because the scan flop's Liberty has an unconditional hold arc on
``SI`` beside the ones under ``SE``, so ``scan_en`` at 0 in ``func`` does not take the
scan-in paths out of ``func`` timing (the worst ``func`` hold paths of release 1.2 end
at ``SI``). The scan-enable pins are the only endpoints that neither mode times.

.. list-table:: Delay cells by mode and path class at FF
   :header-rows: 1

   * - Mode
     - Path class
     - Delay cells
     - Endpoints
     - Removable, 4 ps of hold left
     - Area (um2)
   * - func
     - between flops
     - 669
     - 600
     - 374
     - 39.4
   * - func
     - from a macro
     - 4
     - 4
     - 0
     - 0.2
   * - func
     - from an input port
     - 1,150
     - 626
     - 207
     - 97.6
   * - func
     - other (macro inputs, output ports, one gate enable)
     - 83
     - 74
     - 22
     - 4.8
   * - shift
     - scan-in link
     - 6,883
     - 5,608
     - 3,627
     - 416.6
   * - shift
     - from ``scan_in``
     - 18
     - 11
     - 4
     - 1.4
   * - shift
     - scan-enable
     - 173
     - 173
     - not timed
     - 10.1

Scan-in links hold 77% of the delay cells. Whether a link needs one depends on how
launch and capture flop share the clock tree, and hardly on the skew between their mean
arrivals, which stays within 15 ps. Links that part high in the tree lose the common-path
credit, so the 5% derates on two long branches make up the hold that the short
``QN`` to ``SI`` wire lacks.

.. list-table:: Scan-in links by the clocks of launch and capture flop
   :header-rows: 1

   * - Launch and capture
     - Links
     - Padded links
     - Delay cells
     - Mean skew at FF (ps)
   * - same leaf net
     - 2,879
     - 5
     - 8
     - 0.2
   * - same gate, other leaf
     - 172
     - 8
     - 8
     - 1.7
   * - both ungated, other leaf
     - 498
     - 23
     - 26
     - 1.3
   * - one gated, one ungated
     - 473
     - 329
     - 407
     - 5.2
   * - different gates
     - 6,606
     - 5,248
     - 6,477
     - 3.4

"Removable" counts the hold-repair cells that could go, smallest first, while the
endpoint keeps 4 ps of hold at FF, SS and TT. It is an estimate from the paths'
slack and each cell's own delay, and leaves out the change of load. Of the 8,493
hold-repair cells, 4,234 (247.8 um2) are surplus in this sense, because one ``HB1xp67``
adds 12 to 15 ps where the link lacked a few. The 173 cells on ``SE`` pins are all
from rebuffering the ``scan_en`` tree, which the flow times at 869 ps with the 430 ps
input budget: that tree holds 1,745 cells (961 inverters, 611 buffers, 173 delay cells)
and 160.8 um2, and switches on no cycle of the workload.

Clock gates and ungated flops
-----------------------------

.. list-table:: Flops by clock gate
   :header-rows: 1

   * - Flops
     - Count
     - Flop power (mW)
     - Power a flop (uW)
   * - Gated, 74 gates
     - 8,890
     - 7.196
     - 0.81
   * - Ungated
     - 1,754
     - 4.340
     - 2.47

The gated flops see 0.29 clock edges a cycle on average. Below the gates the tree spends
2.62 mW, and above and beside them 2.42 mW. Of the ungated flops, the two load-return
stages (576 flops, 2.03 mW) and the fill beats (256 flops, 0.67 mW) change on about half
of the cycles, so a gate would save nothing there. The quiet ones, whose outputs change
less than once in 20 cycles, are 495 flops in 101 registers with 0.73 mW, and 310 of them
take their own output back within four cells, which marks a register that holds its value
through a multiplexer:

.. list-table:: Quiet ungated registers that hold their value
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Output changes a cycle
   * - ``u_bundle_buffer.slot_valid``
     - 256
     - 0.378
     - 0.016
   * - ``u_config.resp_data``
     - 32 (20 held)
     - 0.046
     - 0
   * - ``u_frame_state.thread_epoch``
     - 8
     - 0.012
     - 0
   * - ``u_window.start``
     - 8
     - 0.012
     - 0
   * - ``u_crossbar.d2_lane_valid``, ``hold_lane_valid``
     - 12
     - 0.019
     - 0.045
   * - ``u_dispersal.frame_wait``, ``d1_valid``, ``choice_valid``
     - 6
     - 0.009
     - 0.002

The 60 spare flops are ungated too and spend 0.09 mW. The gate table, with each enable's
toggle rate and duty on the workload, is in ``gates.rst`` of the output folder.

Clock skew
----------

Every gate group lies within 10 ps of the ungated flops' mean arrival, at SS and at FF
(mean of early and late arrival). The crossbar lane registers behind their gates lie
within 9 ps of it. The 35 to 41 ps early capture on the worst setup paths is found
again from the clock arrivals (late launch against early capture at SS), but the capture
flops' mean arrival is 6 to 8 ps later than the launch flops', not earlier. The whole
figure is the spread between early and late arrival, 44.6 ps on average at SS, of which
sign-off gives back 17 ps on the worst path as common-path credit down to
``clkbuf_1_0__f_clk``.

.. list-table:: Early capture on the worst setup paths at SS
   :header-rows: 1

   * - End (start ``u_dispersal.d1_*``)
     - Recorded (ps)
     - Late launch to early capture (ps)
     - Between mean arrivals (ps)
   * - ``u_crossbar.g_lane[1].d2_data[101]``
     - 41
     - 40.6
     - -5.8
   * - ``u_crossbar.g_lane[3].d2_data[47]``
     - 35
     - 35.9
     - -8.3
   * - ``u_crossbar.g_lane[1].d2_data[94]``
     - 40
     - 39.1
     - -7.5

Balancing the gated branches against the ungated ones would therefore gain little. A
path gains when launch and capture share more of the tree or when the tree is shorter.

Levers
------

Each estimate below is derived from the audit's figures, at TT on the workload, and
none has been tried. The goals need 1.60 mW off the 31.38 mW outside the macros, 260
um2 off the cell area and at most 4,500 delay cells.

.. list-table:: Estimates of the levers
   :header-rows: 1

   * - Lever
     - Delay cells
     - Power (mW)
     - Area (um2)
   * - Stitch the chains after the tree, leaf by leaf
     - -6,350
     - -0.26
     - -384
   * - Time ``func`` with ``scan_en`` at 0, with a shift-hold pass
     - -173
     - -0.03
     - -140
   * - Recovery on the routed database: SLVT to LVT, surplus delay cells
     - -607
     - -0.20
     - -36
   * - Gate the quiet registers that hold their value
     - 0 to +30
     - -0.3 to -0.5
     - +3 to +9
   * - All four
     - about -7,100
     - -0.8 to -1.0
     - about -550

Stitching by leaf leaves one crossing for each of the 525 leaf nets, about 540 links at
0.98 delay cells a link against 6,883 cells today, at 0.0605 um2 and 0.041 uW a cell.
The scan-enable tree needs about 180 buffers for 10,718 pins at 64 loads a net, against
1,745 cells today, and it does not switch. The SLVT figure is the bound with every SLVT
cell returned (0.106 mW), and the surplus delay cells are the 607 hold-repair cells off
the scan links that keep 4 ps at every corner (35.6 um2, 0.09 mW). Down-sizing is not
estimated, because the audit has no per-cell setup slack. A gated quiet flop is taken
to save its 1.47 uW and about 1 uW of leaf tree, less the gates (2.1 uW each) at an
enable duty of about 0.1. The enables' setup slack at SS was not measured, and
``slot_valid`` (256 of the 310 flops) sets most of this lever.

The area goal and the delay-cell goal are met by stitching alone, with margin. The power
levers add up to about 1 mW against the 1.60 mW needed, so the power goal is not met by
these four. The rest would have to come from the clock tree (5.05 mW, 2.42 mW of it above
and beside the gates), the repair buffers (3.43 mW) or down-sizing, none of which this
audit estimates.

What was not checked
--------------------

The delay-cell removal estimates ignore the load and wire changes, and a repair run must
confirm them. The unit split gives cells between units to ``several units``. Hold was read
on the flow's single extraction, where sign-off extracts each corner (the worst hold at FF
here is +7.2 ps against sign-off's +5.8 ps).
