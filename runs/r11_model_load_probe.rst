r11: hold on the lookup inputs through the timing models
========================================================

A chip timer drives an input pin of the top's timing model as one lumped
capacitance, while flat timing sees the driver through the extracted port wire.
Raiatea-LPM integration (section Timing views and what they leave out) gives
the effect on the ``lk_`` inputs as 6.3 ps (base) and 7.6 ps (short) of hold
optimism and asks for 8 ps of hold margin, from a run that had no record.
``make model-load-probe`` now measures it, and this record gives the cause, a
fix of the model script, applied to the models of release 1.1, and the cause of the command FIFO term of the
same section.

All runs read the final databases and hand-off models that ``make handoff``
had written from the 1.0 layouts. Its model check repeated every figure of the
integration guide's table of worst differences, so the layouts are those of
the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - What it read
   * - A
     - ``make model-load-probe``
     - final netlists and SPEF of both revisions (``lpm_top.odb`` of sha256
       645c4aa7 in the base and fc1a1617 in the short revision) and of the
       partitions, and the hand-off models (``lpm_top_ss.lib`` b3cb0c3e and
       7fd16be0)
   * - B
     - ``make model-load-probe LOAD_PROBE_MODELS=build/probe_fix/fix
       LOAD_PROBE_ROOT=build/probe_fix/fix``
     - as A, with models written from the same databases by the model script
       with the change below
   * - C
     - as A and B with ``LOAD_PROBE_DRIVER`` set to ``BUFx2_ASAP7_75t_R``,
       ``BUFx12f_ASAP7_75t_R`` and ``BUFx24_ASAP7_75t_R``
     - as A and B
   * - E
     - ``make model-load-probe``, folders ``lpm_top_eco`` and
       ``lpm_top_short_eco``
     - final databases of release 1.1 and their hand-off models, written with
       the change below
   * - D
     - sessions on the update partition with copies of the view script
     - final netlist and SPEF of ``lpm_update`` (``lpm_update.odb`` 3a72392d,
       ``lpm_update.spef`` dc57aad0), and its views ``lpm_update_ss.lib``
       8f339f48 and ``lpm_update_ff.lib`` e348e8f3

Method
------

The probe times every data input of one revision at SS and FF in three
sessions of the router's timer. The first links the model in a wrapper that
wires each port straight to the model's pin, and the second links the final
netlists with their parasitics. Both put ``BUFx4_ASAP7_75t_R`` on every data
input as a driving cell, under the constraints that the model was written
from, with zero input delays and ideal clock ports. The third times the
netlists with ideal ports, once at the slews that the driver gives the model's
pins and once at the slews that it gives the netlist's ports, and splits each
difference of slack (model less flat timing) into four terms that add up to it:

.. list-table::
   :header-rows: 1

   * - Term
     - What it compares
   * - driver
     - the driver's delay into the model's lumped pin against its delay into
       the extracted wire
   * - slew
     - an ideal port at the model's pin slew against one at the driver's slew
       at the port
   * - wire
     - an ideal port at the driver's slew against the driver itself, on the
       wire and logic behind the port
   * - arc
     - the model's arc against flat timing from an ideal port at the same slew,
       which holds the clock reference and the table interpolation

A positive hold difference is optimism of the model. The table of every path
is ``ports_ss.txt`` and ``ports_ff.txt`` in ``build/FOLDER/models/load_probe_CORNER/``.

The first version of the probe drove the model through a buffer instance and
the netlist through a driving cell. An instance counts the buffer's whole
delay, while a driving cell adds only the part that grows with the load, about
26 ps less for ``BUFx4_ASAP7_75t_R`` at SS, so that version read +25.1 to
+37.4 ps of hold difference on the ``lk_`` inputs of the base. Both sides now
use the driving cell. OpenSTA gives the same driver delay into the extracted
wire of ``lk_key[10]`` as the router's timer (39.85 against 39.87 ps at SS,
without derates, to the first load pin).

Cause
-----

Run A repeats, within 0.1 ps, the 6.3, 7.6 and 8.7 ps that the integration guide gave before this record::

    model_load_probe: ss hold  lk_*   186 paths, difference +0.49 (lk_tag[10] rise) to +6.41 (lk_key[62] fall), worst as driver +6.09 slew -2.59 wire +3.00 arc -0.10
    model_load_probe: ss hold  lk_*   186 paths, difference +0.42 (lk_key[75] rise) to +7.71 (lk_key[48] fall), worst as driver +8.38 slew -2.28 wire +1.62 arc -0.00
    model_load_probe: ss setup lk_*   186 paths, difference -8.75 (lk_key[48] fall) to -0.51 (lk_key[75] rise), worst as driver -9.38 slew +2.88 wire -8.14 arc +5.89

The first line is the base and the other two the short revision. On the 186
hold paths of the ``lk_`` inputs the arc term stays within -0.88 and +0.01 ps
in all four runs, so the clock reference of the hold arcs is right. The slew
term is negative throughout (down to -2.70 ps), because the lumped pin gives a
faster edge than the driver gives the real port (72.2 against 82.1 ps on
``lk_key[62]``), so the model's input transition makes hold pessimistic. The
driver term is the cause. The model states each input's capacitance as the
whole net, 24.47 fF on ``lk_key[62]`` of the base, of which less than 0.6 fF is
pin and the rest a port wire of about 1.5 kOhm, four fifths of its capacitance
coupling. Flat timing sees that resistance shield part of the wire from the
driver, and the driver's delay into the lumped pin is up to 6.9 ps (base) and
8.4 ps (short) longer. The wire term adds up to 3.0 ps more, since the driver's
waveform through the wire is not the ramp that the arcs were written for.

The same lumped pin makes setup pessimistic by up to 8.75 ps, partly offset by
an arc term of up to +6.90 ps. That term comes from the linear interpolation
of the setup tables between their 80 and 160 ps slew points (-58.15 ps read at
95.66 ps on ``lk_key[62]``, where flat timing gives -52.65 ps). The model
check, which reads the tables at the slews of flat timing, found at most
3.34 ps.

Fix
---

A timer takes the low end of a pin's capacitance range for hold and the high
end for setup. The change to the model script keeps the high end and
writes the low end of each data input as the lumped load that gives the
constraints' driver its delay into the extracted wire. The script times the
driver into each port wire, replaces the wires with single capacitances, and
halves each capacitance's interval 14 times, one edge at a time. It adds under
a second to each model. It stands in ``flow/top_models_early_load.tcl`` and runs
for the models of release 1.1 only, whose folders set ``MODEL_EARLY_LOADS``.
The models of release 1.0 stay as they were handed off, byte for byte, and the
8 ps margin of the integration guide stays with them. On ``lk_key[62]`` of the base the falling range becomes
19.45 to 24.47 fF, and on ``lk_key[48]`` of the short revision 16.06 to
22.77 fF. The base's ``lk_key[62]`` in runs A and B::

    port           corner clock    check edge      model       flat difference     driver       slew       wire        arc  drv_model   drv_flat slew_model  slew_flat  wire_flat  slew_next
    lk_key[62]     ss     core_clk hold  fall    -140.07    -146.47       6.41       6.09      -2.59       3.00      -0.10      35.23      29.14      72.22      82.05      13.83      91.43
    lk_key[62]     ss     core_clk hold  fall    -149.39    -146.47      -2.91      -0.01      -5.66       3.00      -0.24      29.13      29.14      60.56      82.05      13.83      91.43

Only the capacitance ranges of the data inputs change. The model check passes
on the changed models with the same lines as on the hand-off models.

.. list-table:: Worst difference on the ``lk_`` inputs, model less flat timing (ps), ``BUFx4_ASAP7_75t_R``
   :header-rows: 1

   * - Revision, corner
     - Hold, run A
     - Hold, run B
     - Setup, run A
     - Setup, run B
   * - base, SS
     - +0.49 to +6.41
     - -3.76 to +0.17
     - -7.23 to -0.59
     - the same
   * - base, FF
     - +0.40 to +5.83
     - -3.03 to +0.04
     - -6.55 to -0.47
     - the same
   * - short, SS
     - +0.42 to +7.71
     - -4.02 to +0.25
     - -8.75 to -0.51
     - the same
   * - short, FF
     - +0.35 to +5.67
     - -3.61 to +0.09
     - -6.38 to -0.41
     - the same

Run E, on the models of release 1.1 that ``make handoff`` writes with the
change, gives the same ranges as run B within 0.01 ps on the ``lk_`` inputs
(``-3.76`` to ``+0.17`` ps hold at SS on the base, ``-4.03`` to ``+0.25`` ps on
the short revision), and the model check passes on them with the same worst
differences as on the 1.0 models::

    model_load_probe: ss hold  lk_*   186 paths, difference -3.76 (lk_key[71] rise) to +0.17 (lk_key[35] fall), worst as driver -0.01 slew -2.43 wire -1.31 arc -0.01
    model_load_probe: ss hold  lk_*   186 paths, difference -4.03 (lk_key[30] rise) to +0.25 (lk_tag[3] fall), worst as driver +0.00 slew -2.64 wire -1.38 arc -0.00

The ``scan_in`` pins had the same fault, up to +5.32 ps (``scan_in[9]``,
base, SS), and read -3.44 to -1.02 ps with the change. Hold on the ``reg_``
inputs stays within 1.1 ps either way.

A stronger driver sees more of the wire shielded, so the change, which is
fitted to the constraints' driver, leaves some optimism with one (run C, worst
hold difference on the ``lk_`` inputs):

.. list-table::
   :header-rows: 1

   * - Driver
     - Base SS, A / B
     - Base FF, A / B
     - Short SS, A / B
     - Short FF, A / B
   * - ``BUFx2_ASAP7_75t_R``
     - +5.22 / -0.25
     - +5.73 / -0.26
     - +7.43 / -0.09
     - +6.93 / -0.14
   * - ``BUFx4_ASAP7_75t_R``
     - +6.41 / +0.17
     - +5.83 / +0.04
     - +7.71 / +0.25
     - +5.67 / +0.09
   * - ``BUFx12f_ASAP7_75t_R``
     - +7.02 / +3.39
     - +3.78 / +0.85
     - +6.51 / +2.09
     - +3.42 / +0.87
   * - ``BUFx24_ASAP7_75t_R``
     - +5.36 / +3.17
     - +2.97 / +1.01
     - +4.93 / +2.29
     - +2.64 / +0.91

The 8 ps margin of the integration guide covers the 1.0 models with every
driver tried. With the change, 4 ps would cover them.

Command FIFO arc
----------------

The update partition's view gives ``reg_psel`` a setup arc of 516.97 ps at
zero slews, where the partition's own timing gives 511.83 ps (run D). The
difference is +5.11 to +5.15 ps for a rising ``reg_psel`` and +3.73 to
+3.77 ps for a falling one at each of the nine slew points tried, the same for
``reg_penable``. The other 530 setup arcs of the view agree within 0.05 ps,
and the hold arcs of both ports within 0.02 ps.

.. list-table::
   :header-rows: 1

   * - Hypothesis
     - Test (run D)
     - Result
   * - The 10% derate of the typical-only macro is applied to its 50 ps setup check
     - view written without the two derate lines
     - no change, 516.97 ps
   * - The clock port's driving cell
     - view written with ``BUFx4_ASAP7_75t_R`` on both clock ports, and with it
       on the data inputs
     - no change, the view script's driving cells do not reach the view
   * - The input transition that the view assumes
     - flat arcs at related slews 0, 20 and 80 ps and constrained slews 0, 40
       and 160 ps
     - the difference is the same at every point, so not the transition
   * - The macro's slew thresholds (20 and 80%) or its nominal corner
     - view and flat timing with a copy of the macro view at 10 and 90%, and
       one at 0.63 V and 100 C
     - no change
   * - A load at the macro pins
     - extra capacitance at the macro's data pins
     - would need 1.9 fF for one edge and 1.1 fF for the other, so no single load
   * - The load that the view assumes on output ports
     - flat timing with ``reg_pready`` loaded to 46.08 fF in all, the largest
       load of the view's output tables
     - 516.97 and 523.28 ps at SS, 271.67 and 259.13 ps at FF, equal to the view

The view writer times the input arcs with the output ports at the largest load
of their output tables instead of the constraints' 10 fF, as seen on
``reg_pready``. The net of
``reg_pready`` also feeds the push gate (``_15729_``, of psel, penable and
pready), whose slower output edge slows the inverter behind it (``_15730_``).
With that inverter's delay fixed to one value in both timers the difference
falls to +0.43 and +0.31 ps, so the inverter holds 4.7 ps of the rising and
3.5 ps of the falling difference. Only paths through a net that also drives an
output port are affected. The term makes setup pessimistic, by 5.14 ps at SS
and 1.13 ps at FF on a rising ``reg_psel``, and no fix was tried.

Not checked
-----------

* The TT models were written with the change but not probed.
* The 1.0 models keep the lumped load, so a chip that places release 1.0
  keeps the 8 ps margin.
* Drivers weaker than ``BUFx4_ASAP7_75t_R`` are outside the integration
  guide's terms. ``BUFx2_ASAP7_75t_R`` was run to show the direction only.
* Both sides count the wires' coupling capacitance as grounded. The shift
  mode has no model and was not probed.
* The reset pins have no hold arc, and the change leaves their ranges as they
  are.
* Slacks carry full precision, while arrivals, slews and the loads that the
  change finds carry the reports' four digits. The loads agree within 0.01 fF
  with an inversion of the driver's own delay table.

Reproduce
---------

With ``tools/probe.mk`` included in the Makefile::

    make model-load-probe

It probes every top folder, both revisions of 1.0 and of 1.1. It needs the
hand-off models and the final databases (``make handoff``), and never starts a
layout stage. Each folder and corner takes 6 to 8 s.
