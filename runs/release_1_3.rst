===========
Release 1.3
===========

Release 1.3 lays out both revisions anew, in the release 1.0 outline, pins,
pin order and macro places, to take back power and cells that the function
does not need. The testbench is release 1.2's, unchanged, so function,
registers and REVISION values stay those of release 1.2. This record starts
with the power of the release 1.2 layouts and the prediction that the plan was
made on, written before any release 1.3 layout.

Power of release 1.2
--------------------

The breakdown comes from the sign-off runs of release 1.2 (base at 25a7bf9,
final at 82c9e5b, ``runs/release_1_2.rst``), grouped by
``scripts/power_groups.py``, which reads the run's ``power/instances.tsv``,
its activity file and its macro Liberty. A macro's clock-pin power is the
clock pin's toggle rate from the activity file times the Liberty's 1.345 pJ
an edge. The macro estimates are the 1.2, 2.0 and 0.8 mW per macro of the
specification, which the sign-off adds to every macro instance whatever it
does. Hold buffers are the instances named ``hold<N>`` that the repairs
insert, and the clock tree the ``clkbuf`` cells of the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group (TT, workload run)
     - Base, cells
     - Base, mW
     - Final, cells
     - Final, mW
   * - Macro clock pins
     - 28
     - 88.92
     - 28
     - 88.93
   * - Macro other pins and leakage
     - 28
     - 6.14
     - 28
     - 6.06
   * - Macro estimates
     - 28
     - 38.80
     - 28
     - 38.80
   * - Clock tree buffers
     - 815
     - 3.24
     - 899
     - 3.24
   * - Clock gates
     - 108
     - 0.05
     - 117
     - 0.05
   * - Registers and lockup latches
     - 10,511
     - 3.85
     - 11,494
     - 3.98
   * - Hold buffers
     - 6,666
     - 0.21
     - 8,646
     - 0.34
   * - Other logic (taps and fill at 0)
     - 84,713
     - 4.97
     - 81,125
     - 4.83
   * - Total (sign-off ``power_mw``)
     -
     - 146.18
     -
     - 146.23

The macros take 133.9 of the 146.2 mW, and two thirds of that is the clock
pin: every macro's pin toggles in every cycle, and the model charges 1.345 pJ
for each edge whether or not the port is enabled, which is
28 x 2 x 1.345 pJ x 1.18 GHz = 88.9 mW. The rest of the design, hold buffers
included, takes 12.3 mW. The hold buffers cost area and leakage rather than
power.

Prediction
----------

With a clock gate in each wrapper, a macro's clock pin toggles only in the
cycles in which its port is enabled. The port enables of each macro over the
workload run are counted by ``make macro-gating`` (``runs/macro_gating.rst``).
The other groups are taken as they are, because the gates change neither the
data pins' activity nor the logic. The 28 gates add an ICG cell each on the
ungated clock, which the prediction counts at the clock gates' present cost
per cell.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base
     - Final
   * - Workload run, core cycles
     - 35,548
     - 37,295
   * - Port enables of the 28 macros, summed
     - 69,115
     - 68,863
   * - Mean enabled share of a macro's cycles
     - 6.94%
     - 6.59%
   * - Macro clock pins, 2 x 1.345 pJ an enable over the run (mW)
     - 6.18
     - 5.86
   * - 28 new clock gates (mW)
     - 0.02
     - 0.02
   * - Everything else, as in release 1.2 (mW)
     - 57.26
     - 57.30
   * - Predicted workload power at TT (mW)
     - 63.5
     - 63.2

The enable counts include the clear sweep of 256 cycles after the core reset,
in which every macro is enabled. The shares run from 4.1% (dependency table)
to 11.4% (bid mirrors) in the base and from 4.0% to 11.2% in the final
revision. The goal is at most 90 mW in each revision, and the result should
fall within 10% of the prediction (57.1 to 69.8 mW in the base). The saving is
what the macro model charges for an edge at its clock pin. A macro that gates
its own clock inside would save less.
