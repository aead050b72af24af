Runs
====

Each row is one run of the flow or the testbench that decided something. The
record beside it has the report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_synthesis.rst>`_ first synthesis, WAYS
     - ``b2ea33b``
     - synthesis, all levels
     - +26.1 / +3.6 / +49.6
     - 0
     - not run
     - not run
     - not run
     - 62,638 cells
   * - `r02 <r02_placement.rst>`_ placement
     - ``b2ea33b``
     - detailed placement, all levels
     - +31.3 / +40.9 / +164.5
     - 0
     - not run
     - not run
     - not run
     - 73,448 placed cells
   * - `r03 <r03_testbench.rst>`_ testbench and mutants
     - ``ce1c6b6``
     - testbench, mutation check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 22 of 30, then 27 of 30 mutants caught
   * - `r04 <r04_routing.rst>`_ routing and GDS
     - ``f5b3356``
     - GDS, all levels
     - +7.7 / +14.0 / +125.7
     - 0
     - +6.5 / +5.2 / +10.2
     - 0 / 0 / 4 tracks
     - 0 router violations
     - 83,713 cells
   * - `r05 <r05_project_checks.rst>`_ project checks
     - ``f5b3356``
     - scan, four-state, SLVT, floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 9.4% SLVT
   * - `r06 <r06_partition_signoff.rst>`_ partition sign-off
     - ``f5b3356``
     - whole sign-off runs of both partitions, SIGNOFF PASS
     - +7.6 / +16.0
     - 0
     - +5.9 / +4.9
     - not reported
     - drc pass
     - 16.4 / 8.2 mW
   * - `r07 <r07_top_signoff.rst>`_ whole sign-off of every level
     - ``34a22a0``
     - whole sign-off runs, SIGNOFF PASS at every level
     - +7.6 / +16.0 / +77.2
     - 0
     - +5.9 / +4.9 / +12.7
     - not reported
     - drc pass, 0 router violations
     - 83,970 cells
   * - `r08 <r08_flat_checks.rst>`_ flat timing, clocks, IR, idle power
     - ``34a22a0``
     - project checks on the routed block
     - +68.4 flat
     - 0
     - +5.9 flat
     - not run
     - not run
     - idle ratio 8.77%
   * - `r09 <r09_revisions.rst>`_ base top with decaps, first whole run
     - ``661c2dc``
     - stopped by the kernel after 16 minutes, out of memory with the next run beside it
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 439,938 instances with fill
   * - `r09 <r09_revisions.rst>`_ short top, first whole run
     - ``661c2dc``
     - stopped after 11 minutes: west and east pins 1 nm deeper than the base's
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 10,727 top cells
   * - `r09 <r09_revisions.rst>`_ short top, frozen and goals only
     - ``d57e0fd``
     - frozen PASS (ports, logic, pin order); goals had no figures in a partial run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not reported
   * - `r09 <r09_revisions.rst>`_ base top, second whole run
     - ``661c2dc``
     - stopped after 12 minutes: the partitions' GDS had new header dates
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reported
   * - `r09 <r09_revisions.rst>`_ ``make signoff``, clean checkout
     - ``c80fec0``
     - both partitions and the base top SIGNOFF PASS; short top FAIL on record only; project checks pass; make's exit status missed the tops
     - +7.6 / +16.0 / +77.2 / +108.7
     - 0
     - +5.9 / +4.9 / +12.7 / +11.6
     - not reported
     - drc pass, 0 router violations
     - 83,737 / 83,710 cells
   * - `r09 <r09_revisions.rst>`_ short top with ``--record``
     - ``c80fec0``
     - SIGNOFF PASS, 31 checks passed; figures recorded
     - +108.7
     - 0
     - +11.6
     - not reported
     - drc pass, 0 router violations
     - 10,092 top cells
   * - `r10 <r10_release.rst>`_ release run, ``make signoff`` with the release bars
     - ``808e9ea``
     - every level and both revisions SIGNOFF PASS, project checks pass
     - +7.6 / +16.0 / +77.2 / +108.7
     - 0
     - +5.9 / +4.9 / +12.7 / +11.6
     - not reported
     - drc pass, 0 router violations
     - 83,737 / 83,710 cells
   * - `r11 <r11_model_load_probe.rst>`_ hold of the ``lk_`` inputs through the timing models
     - ``0bd062a``
     - model load probe, both revisions of 1.0 and 1.1, SS and FF
     - not timed
     - not timed
     - lumped load up to +7.7 ps optimistic; -4.0 to +0.3 ps with early loads
     - not run
     - not run
     - not counted
   * - `r12 <r12_eco.rst>`_ default entry parity by ECO, whole sign-off of both ECO tops
     - ``e475061``
     - ECO on both final databases, every check but levels passed
     - +77.2 / +108.7
     - 0
     - +12.7 / +11.3
     - not reported
     - drc pass, 0 router violations
     - 87 cells added, 202 / 220 nets rerouted
   * - `r13 <r13_release.rst>`_ release run of 1.1, ``make signoff`` with the release bars
     - ``1cf0f92``
     - every level, both 1.0 tops and both 1.1 tops SIGNOFF PASS, project checks pass
     - +7.6 / +16.0 / +77.2 / +108.7 / +77.2 / +108.7
     - 0
     - +5.9 / +4.9 / +12.7 / +11.6 / +12.7 / +11.3
     - not reported
     - drc pass, 0 router violations
     - 83,737 / 83,710 / 83,818 / 83,790 cells

   * - `r14 <r14_spares.rst>`_ spare cells and revision ties by ECO on every level, whole sign-off of the four 1.2 levels
     - ``fce8bae``
     - ECO on the released databases of every level, four SIGNOFF PASS, project checks pass
     - +7.6 / +16.1 / +77.2 / +108.7
     - 0
     - +5.9 / +5.6 / +12.7 / +11.7
     - not reported
     - drc pass, 0 router violations
     - 156 / 363 / 104 / 104 cells added

   * - `r15 <r15_release.rst>`_ release run of 1.2, ``make signoff`` with the release bars
     - ``7cf4024``
     - every level of 1.0 and 1.2 and all six tops SIGNOFF PASS, project checks pass
     - +7.6 / +16.0 / +7.6 / +16.1 / +77.2 / +108.7 (1.0, 1.1 and 1.2 tops)
     - 0
     - +5.9 / +4.9 / +5.9 / +5.6 / +12.7 / +11.7
     - not reported
     - drc pass, 0 router violations
     - 156 / 363 / 104 / 104 cells added by the 1.2 ECO (sign-off counts 355 in the update partition, without the eight open revision ties)

   * - `r16 <r16_metal_change.rst>`_ write-error flag and revision 0x03 in the metal layers of the 1.2 update partition, sign-off of the three 1.3 levels
     - ``a909e14`` to ``29467e4``
     - metal-only change of the update partition, three SIGNOFF PASS, project checks pass
     - +16.1 / +77.2 / +108.7 (update, 1.3 tops)
     - 0
     - +5.6 / +12.7 / +11.7
     - not reported
     - drc pass, 0 router violations
     - 0 cells changed, 20 nets rerouted, M2 to M4 and V1 to V3

   * - `r17 <r17_release.rst>`_ release run of 1.3, ``make signoff`` with the release bars
     - ``29467e4``
     - every level of 1.0, 1.2 and 1.3 and all eight tops SIGNOFF PASS, project checks pass
     - +16.1 / +77.2 / +108.7 (1.3 update partition and tops)
     - 0
     - +5.6 / +12.7 / +11.7
     - not reported
     - drc pass, 0 router violations
     - 0 cells changed in the layout, 20 nets rerouted

   * - `r18 <r18_retime_1100mhz.rst>`_ re-timing of the 1.3 layouts at 0.909 ns, by class of path
     - working tree of ``4cc9b21``
     - static timing of the 1.3 sign-off views with the 1.1 GHz constraints, every level and flat, SS and FF, both modes
     - -19.9 / +14.5 / -11.2 / +20.3; flat -19.9 / -19.9
     - -367.4 / 0 / -23.9 / 0; flat -1,480.7 / -1,469.5
     - +5.9 / +5.7 / +12.7 / +11.3; flat +5.9
     - not run
     - not run
     - 1.3 layouts unchanged

   * - `r19 <r19_grade_1100mhz.rst>`_ layout and sign-off of the 1.1 GHz grade, every level
     - ``841f597``
     - GDS of every 2.0 level; SIGNOFF PASS at every level; project checks of both 2.0 tops pass
     - +11.2 / +15.2 / +116.6 / +97.6; flat +48.1 / +48.1
     - 0
     - +5.5 / +6.3 / +8.5 / +10.8; flat +5.3 / +5.5
     - 1 / 0 / 5 / 5 tracks at global route
     - drc pass, 0 router violations
     - 14,291 / 18,428 / 10,715 / 10,467 placed cells

``runs/signoff.csv`` holds the main figures of every level's whole sign-off
run and is written by the sign-off command's ``--record`` option.

WNS, hold and overflow are given for ``lpm_class`` / ``lpm_update`` / ``lpm_top``, setup at SS and hold at FF, with the short revision of ``lpm_top`` after the base where a run has both, and the ECO tops of 1.1 after those.
