Sign-off of the three revisions, release 1.1
============================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` at commit bb85595, with the spare
cells in both layouts and ECO 1 on the final layout. The call rebuilt the three
revisions, ran every check of the sign-off command in both modes on each, the own checks
of each, the outline comparison and the hand-off views, and recorded
``runs/signoff.csv``. The sign-off of release 1.0 is in ``signoff.rst``, and the release
run from a clean checkout in ``release-1.1.rst``.

Verdicts
--------

::

   signoff: base passed: SIGNOFF PASS idu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed, every figure of the base models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: final passed: SIGNOFF PASS idu-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed, every figure of the final models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed
   signoff: eco1 passed: SIGNOFF PASS idu-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks: all passed; hand-off timing models: passed, every figure of the eco1 models within 2.0 ps, or pessimistic by at most 20.0 ps; same outline and pins passed

The record is not applicable in a run that writes it. Eco1's frozen check
(``signoff/idu-eco1.toml``) found 0 changes in each of base layers, pins, pin order,
outline and ports against the final layout, and its equivalence check proved the layout
equal to the synthesized eco1 RTL. Its mutants were caught at 93.3% (28 of 30, one more
proved equivalent) and 100% in control logic, with the survivors of the other
revisions.

::

   base   figures: synth_cells=45114 cell_area_um2=8699.1 wire_length_um=5.2492e+05 power_mw=161.35
            setup_slack_ns=0.053669 hold_slack_ns=0.004931 timed_endpoints=49142
   final  figures: synth_cells=45356 cell_area_um2=8761.2 wire_length_um=5.4024e+05 power_mw=162.15
            setup_slack_ns=0.026826 hold_slack_ns=0.005868 timed_endpoints=49150
   eco1   figures: bench_bundles_per_cycle_a_on_m_off=2 bench_bundles_per_cycle_a_on_m_on=2
            synth_cells=45317 cell_area_um2=8761.2 wire_length_um=5.4136e+05 power_mw=162.3
            setup_slack_ns=0.02839 hold_slack_ns=0.005868 timed_endpoints=49152

Eco1's cell area equals the final's, because its cells are the final's; its synthesized
cell count is that of the eco1 RTL, which the layout does not use.

Slack by mode and corner
------------------------

Worst slack in ps from the sign-off command's timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Base setup
     - Base hold
     - Final setup
     - Final hold
     - Eco1 setup
     - Eco1 hold
   * - func
     - SS
     - +53.7
     - +17.6
     - +26.8
     - +16.5
     - +28.4
     - +16.5
   * - func
     - TT
     - +177.7
     - +10.7
     - +154.4
     - +11.4
     - +152.4
     - +11.4
   * - func
     - FF
     - +243.0
     - +4.9
     - +223.0
     - +5.9
     - +223.6
     - +5.9
   * - shift
     - SS
     - +5,539.9
     - +17.6
     - +5,504.8
     - +16.5
     - +5,506.4
     - +16.5
   * - shift
     - TT
     - +5,655.7
     - +10.7
     - +5,632.4
     - +11.4
     - +5,630.4
     - +11.4
   * - shift
     - FF
     - +5,721.0
     - +4.9
     - +5,701.0
     - +5.9
     - +5,701.6
     - +5.9

Worst paths
-----------

``make path-classes`` timed the sign-off command's own netlist, SDC, SPEF and Liberty
views of each revision again, one session a corner, and its worst slacks equal the
command's. The base's worst setup path is the D1 decoder fields into the crossbar's D2
registers (+53.7 ps), as in release 1.0. In the final revision and eco1 it is an
issue-ready input into a crossbar clock gate (+26.8 and +28.4 ps), and the
configuration counter that was worst in release 1.0 now has +36.3 and +36.7 ps. The worst setup
path of every class of eco1 has the start and end of the final revision's, so the
ECO's gates set none of them.

.. include:: paths-1.1-base.rst

.. include:: paths-1.1-final.rst

.. include:: paths-1.1-eco1.rst
