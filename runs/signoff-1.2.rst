Sign-off of the fast revision, release 1.2
==========================================

Run: ``make signoff REVISION=fast NUM_CORES=8 SIGNOFF_RECORD=1`` at commit 20f49ef. The
call rebuilt the base (the frozen check's start) and the fast revision from synthesis to
GDS, ran every check of the sign-off command in both modes with the locked limits of
``signoff/idu-fast.limits.toml``, ran the own checks, and wrote the fast rows of
``runs/signoff.csv``. The base, final and eco1 layouts rebuilt at this commit are those
of release 1.1: the ECO stage's hash of the final layout's base layers equalled
``eco/eco1.start``.

Verdict
-------

::

   SIGNOFF PASS idu-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: all passed
   signoff: fast passed

   figures: bench_bundles_per_cycle_a_on_m_off=2 bench_bundles_per_cycle_a_on_m_on=2
            synth_cells=45631 cell_area_um2=9020.8 wire_length_um=5.371e+05 power_mw=177.19
            period_ns=0.869 setup_slack_ns=0.017052 hold_slack_ns=0.0058 timed_endpoints=49154

The record is not applicable in the run that writes it. The frozen check found the
ports, pins, pin order and outline equal to the base layout's. Equivalence proved the
routed netlist equal to the fast RTL with ``scan_en`` at 0. The bench ran its twelve
runs and the full-window case of the extra bench at 869 ps. Mutants were caught at
93.3% (28 of 30, one more proved equivalent) and 100% in control logic, with the same two
survivors as eco1, whose RTL the fast RTL equals (``make fast-rtl-equiv``).

Slack by mode and corner
------------------------

Worst slack in ps from the sign-off command's timing, at 869 ps in ``func`` and 10 ns in
``shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +17.1
     - +14.4
   * - func
     - TT
     - +129.2
     - +9.5
   * - func
     - FF
     - +185.6
     - +5.8
   * - shift
     - SS
     - +5,578.1
     - +14.4
   * - shift
     - FF
     - +5,746.6
     - +5.8

The worst paths of each class are in ``paths-1.2-fast.rst``. The worst setup path runs
from ``iss_m1_ready`` to the holding gate of crossbar lane 1, whose clock pin is 130 ps
ahead of the registers' mean and whose ``ICGx8DC`` needs 84 ps of setup, with 7 cells
in the cone. Hold at FF is set by scan-in paths of the load-return stages.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Fast
     - Source
   * - SLVT share
     - at most 32%
     - 12.8% (7,983 of 62,162 cells), 0 sequential
     - ``make slvt-share``
   * - Placed utilization
     - 52 to 57%
     - 54.4%
     - ``make check-floorplan``
   * - Port register from its pin
     - at most 20 um
     - 15.2 um (``fill_bundle0[28]``)
     - ``make check-floorplan``
   * - Spare groups
     - placed as in the final revision, 25 um
     - 60 groups, 720 cells, 23.9 um
     - ``make check-floorplan``
   * - Static IR drop, 1.32 mW a macro
     - at most 3% each rail
     - 1.48% VDD at bank 2 syllable 0, 1.37% VSS at bank 6 syllable 2
     - sign-off ``ir``
   * - Clock
     - port flops within 30 ps, macros 45 to 75 ps ahead at FF
     - -3.2 to +4.0 ps at SS, 53.5 ps
     - ``make clock-report``
   * - Router DRC, antenna
     - none
     - 0, 0
     - route stage
   * - Same outline and pins
     - the base's
     - passed
     - ``make same-outline``, sign-off ``frozen``

The worst IR drop lies on bank macros, so the straps over the bank rows hold 1.52% of
margin on VDD at the fast part's 1.32 mW a macro.

Power at TT on the four-thread workload at 1.15 GHz, 177.2 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Macros (32 x 4.56 mW: the kit's typical Liberty at 1.15 GHz plus 1.32 mW, estimate)
     - 145.8 mW
   * - Clock tree
     - 5.2 mW
   * - Flops and clock gates
     - 11.5 mW
   * - Logic
     - 14.6 mW

Against eco1 at 1.05 GHz (162.3 mW, from its sign-off run of release 1.1) the clock,
flops and logic rise from 28.9 to 31.4 mW (9%) and the macros from 133.4 to 145.8 mW,
of which 3.8 mW is the 1.32 mW a macro of the fast limits against 1.2 mW.
