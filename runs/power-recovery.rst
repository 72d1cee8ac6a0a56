Power and area recovery of the fast part
========================================

Release 1.3 takes the fast part's standard-cell area from 9,020.8 to 8,534.4 um2 and its
hold delay cells from 8,980 to 1,587, with 3,155 SLVT cells against the release's 7,983.
Power at TT on the workload falls only from 177.19 to 176.76 mW, 1.16 mW short of the
175.6 mW goal, which stays open. This record gives each judged build, what it changed
and why the power goal was not reached.

Every build below is the fast revision at 869 ps from the same eco1 RTL, judged with
``signoff run signoff/idu-fast.toml --only placement,power,ir,slack,goals`` in a folder
of its own (``build/judge/``), with the delay cells and SLVT cells counted from the
power check's instance table in the classes of ``make power-audit``. The goals check of
these runs also reports that they measure no bench figure, because ``bench`` is not in
``--only``. Ideas were first judged after the tree with ``make power-report``, which
read the release 1.2 layout within 0.1% of sign-off there.

Builds
------

.. list-table:: Judged builds of the fast part (power at TT, slack from sign-off)
   :header-rows: 1

   * - Build
     - Change
     - power_mw
     - Outside the macros (mW)
     - Cell area (um2)
     - Delay cells
     - SLVT cells
     - Setup, hold (ps)
   * - Release 1.2
     - 
     - 177.19
     - 31.38
     - 9,020.8
     - 8,980
     - 7,983
     - +17.1, +5.8
   * - 1
     - Chains stitched again by clock leaf after the tree; ``func`` timed with
       ``scan_en`` low and a shift hold pass
     - 177.08
     - 31.27
     - 8,676.0
     - 4,226
     - 8,209
     - +18.4, +8.4
   * - 2
     - 1, with clock gates on ``slot_valid``, ``resp_data`` and ``thread_epoch``, hold
       padded only where it misses, SLVT cells back to LVT
     - 177.32
     - 31.50
     - 8,662.7
     - 2,848
     - 1,605
     - +4.0, +4.6
   * - 3
     - 2, with a global-route retry for one edge over its reserve
     - 177.46
     - 31.64
     - 8,704.9
     - 2,698
     - 1,633
     - +9.0, +5.2
   * - 4
     - 3, with the shift scene given its wires, and down-sizing in the recovery
     - 177.32
     - 31.50
     - 8,553.6
     - 1,669
     - 4,557
     - +4.5, +4.2
   * - 5
     - 4, with scan flops down-sized too
     - 177.21
     - 31.39
     - 8,558.4
     - 1,669
     - 3,663
     - +0.2, +4.1
   * - 6
     - 5 without the new clock gates, recovery keeping 8 ps of setup
     - 176.63
     - 30.82
     - 8,549.6
     - 1,968
     - 2,627
     - +9.0, +4.5
   * - 7, taken
     - 6 with every cell kept where placement put it through the repair after the tree,
       flops left at their drive
     - 176.76
     - 30.94
     - 8,534.4
     - 1,587
     - 3,155
     - +6.4, +3.3

Build 7 is the taken one. Its full run of the sign-off command at commit 515c84f, with
``make signoff REVISION=fast SIGNOFF_RECORD=1``, gave SIGNOFF OPEN (28 checks passed,
the goals check open on ``power_mw`` alone, as ``signoff/pending`` lists it), and every
own check passed. Its figures are in ``runs/signoff.csv``.

Builds 1 to 6 failed the own floorplan check, which only the taken build's sign-off ran.
The repair after the tree had placed their cells again (``The cells were placed again:
wire -3.9%``), which moved 716 of the 720 spare cells by 10 um on average and up to
46 um, so that a site lay 30.5 um from its nearest spare against the bound of 25 um, and
an issue-port register stood 31.3 um from its pin against 20 um. Holding the spares and
port registers alone cost 56 ps of setup on the frame registers' paths to the banks.
Build 7 keeps every cell where it stands through that repair, as release 1.2 did, and
places only the new ones: setup after the tree was +6.4 ps, spares within 23.9 um of
every site and port registers within 15.4 um of their pins. Build 7 also leaves the
flops at their drive in the recovery. A smaller flop loads its clock leaf less and
moved its neighbours' clock, so that paths that held no swapped cell fell under the
margin and every step was taken back.

Scan chains by clock leaf
-------------------------

The chains were stitched by location at placement, before any clock branch was known.
After the tree, 6,593 links joined flops under different clock gates and needed 6,477
delay cells. The clock-ordered stitch (``flow/scan_order.tcl``) put 10,644 flops on 525
leaves in 169 runs, and only 82 links cross between branches. After the tree's hold
repair the layout held 1,690 delay cells against 5,644 at the same stage of release
1.2, and the routed count fell from 8,980 to 4,226 (build 1). Setup after the tree was
+1.1 ps, and the scan enable tree kept its depth.

Hold padding and the shift pass
-------------------------------

In build 1 the routed hold repair still put 1,076 delay cells on the issue ports'
outputs, each where the port already met the 4 ps margin, because the repair keeps slack
in hand at ends that meet it. From build 2 on, it pads only the ends that miss. The shift
hold pass first ran on a scene that had no wires (builds 2 and 3): its clock arrived 45 ps
early against the functional scene, and the pass added 506 delay cells after the tree
and more after routing. With the stage's wires read into the scene (build 4), the shift
pass found nothing that the functional repair had not mended. Sign-off times the scan-in
links in both modes, because the scan flop has an unconditional hold arc on ``SI``, so
holding ``scan_en`` low removed only the 173 delay cells on ``SE`` pins.

Recovery on the routed layout
-----------------------------

The router's own recovery (``repair_timing -recover_power``) was taken back at every
margin from 6 to 2 ps on builds 2 to 4, each time ending a fraction of a picosecond
under the margin that it aimed at. ``flow/recover.tcl`` therefore steps cells one drive
down and SLVT cells back to LVT itself, in steps of falling slack, and takes back each
swap on a path that ends under the margin. The flow's power report read the recovery of
build 4 as 0.33 mW less (33.50 to 33.17 mW, the report being about 4% above sign-off on
routed layouts). At a 5 ps margin, sign-off read build 5's setup at +0.2 ps, 2.6 ps under
the router's figure, so the taken build keeps 8 ps. In build 7 the recovery took 2,773
cells one drive down and returned 5,492 SLVT cells to LVT (8,559.8 to 8,534.4 um2,
8,647 to 3,155 SLVT cells), and the flow's power report read 0.3 mW less. Swaps that
drive a pin over its slew or load limit are taken back, and 10 limits that an earlier
step broke were repaired at the end. Sign-off found every slew and load within limits.

Clock gates
-----------

The enabled registers without a gate were ranked by their load share on the workload and
their enable slack at SS on the release 1.2 layout.

.. list-table:: Gated groups that were tried
   :header-rows: 1

   * - Register
     - Flops
     - Gates
     - Load share
     - Enable slack at SS
     - Saving estimated
   * - ``u_bundle_buffer.slot_valid``
     - 256
     - 32 of 8
     - 13.5%
     - About 400 ps on release 1.2 from the flush and bank terms; +109 ps at the gate's
       enable after the tree, which is 186 ps at a D pin on 2 of the 32 gates
     - 0.29 mW
   * - ``u_config.resp_data``
     - 32
     - 1
     - 0.3%
     - +356 ps at the gate's enable after the tree
     - 0.045 mW
   * - ``u_frame_state.thread_epoch``
     - 8
     - the thread's own
     - 0.3%
     - +147 ps at the existing gate's enable
     - 0.012 mW

The fill, read-select and head registers are reloaded in every cycle or drive the macro
enables, and the crossbar and window registers lie in the issue-ready cones or the loop,
so none of them was tried. ``make fast-rtl-equiv`` proved the gated RTL equal to eco1's
register for register (``tests/formal/fast_gates.patch``, which CI still proves), and
the bench gave 2.00 bundles a cycle.

In sign-off the gated ``slot_valid`` flops took 0.315 mW less (0.378 to 0.063 mW), but
after the tree the repair spent 0.55 mW more on the dispersal cones that the valid bits
feed (1,130 more cells) and 0.3 mW more on repair buffers. The flow's power report after
the tree read 31.93 mW with the gates and 31.13 mW without them. The two small gates
alone (without ``slot_valid``) left the tree with the flops of ``u_frame_state`` clocked
290 ps late at SS, and setup at -58.6 ps after the tree, so that build was not routed.
The taken build has no new gate, and ``eco/fast.patch`` is empty again. With 2,000 delay
cells left, the skew that a gate adds to its chain links is not what limits it.

A tree with 32 sinks to a leaf cluster (``clock_tree_synthesis -sink_clustering_size
32``) was judged after the tree on the gated build: 883 clock buffers against 845 and
the same clock power (4.96 against 4.85 mW in the flow's report), so it was not taken.

Why the power goal is short
---------------------------

Outside the macros the taken build spends 30.94 mW against 31.38 mW.

.. list-table:: Power at TT by class, release 1.2 and the taken build (sign-off)
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - Flops
     - 11.535
     - 11.602
   * - Other logic
     - 10.433
     - 10.376
   * - Clock buffers
     - 5.046
     - 5.047
   * - Timing-repair buffers
     - 3.428
     - 3.325
   * - Hold delay cells
     - 0.775
     - 0.435
   * - Clock gates
     - 0.158
     - 0.156
   * - Outside the macros
     - 31.376
     - 30.940

The delay cells gave 0.34 mW and the repair buffers 0.10 mW. The rest is the flops, the
logic and the clock tree, which follow the workload. The register arrays that hold still are already gated, the crossbar and
dispersal gates are open in 92 to 100% of cycles at two bundles a cycle, and the 576
load-return flops and 256 fill beats load data on every cycle by design. Down-sizing and
LVT cells lower the area but hardly the power at TT, because a smaller or slower driver
raises the internal power of the cells that it drives through slower edges. The audit's
estimate for the four levers was 0.8 to 1.0 mW (``runs/power-audit.rst``), and 0.44 mW
was reached. The goal stays in ``signoff/pending`` with the taken build's figure.

What was not done
-----------------

Useful skew, a tree built for power and a second synthesis of the fast RTL for area were
not tried. Builds 1 to 6 were read by sign-off's placement, power, IR, slack and goals
checks only, and not by the own checks. Of the 1,587 delay cells left in the taken
build, 969 pad paths from input ports (626 port registers, whose inputs carry no
minimum delay), 449 pad paths between flops on different branches, 104 pad output
ports, and 65 pad scan-in links that cross between clock branches
(``make delay-cells REVISION=fast``).
