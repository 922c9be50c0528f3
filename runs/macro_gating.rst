==================
Macro clock gating
==================

From release 1.3 on, each SRAM wrapper clocks its macro through its own
``mbp_clock_gate``, enabled by the port enable that the macro takes
(``port_ce``, an access or the clear sweep) and by ``scan_en``. A macro's
clock pin should therefore rise exactly once in every core cycle in which its
port is enabled, and never otherwise in functional mode.

``make macro-gating`` checks this on the testbench's workload run, with the
plusargs that the design description gives for it. The bench is not changed.
A probe written by ``scripts/macro_gating`` runs beside it as a second top
and reaches into the bench's ``dut`` by hierarchical names. For each of the
28 macros it counts two things:

- enables, the rising edges of the ungated ``core_clk`` at which the macro's
  ``ce_in`` is 1;
- edges, the rising edges at the macro's ``clk`` pin.

The probe holds ``ce_in`` while ``core_clk`` is low, as the gate's latch
does, so an edge counts the enable from before it, whatever order the
simulator runs that edge's events in. The check passes only when edges equal
enables for every macro, enables are not zero and the bench passes. A gate
held open shows more edges than enables and is reported as ``held open``,
and a gate that misses the clear sweep shows fewer and is reported as
``misses enables``. The table goes to ``macro_gating/rtl/counts.tsv`` in the
revision's build folder, with each macro's share of the run's core cycles.
The 28 macro names are listed in ``tests/macro_gating/macros.tsv``.

``make macro-gating-netlist`` runs the same count on a netlist
(``MACRO_GATING_NETLIST``, by default the netlist that the netlist
simulations take) with the kit's cell models, as ``make scan-flush`` does.
Its macros are found by their cell names and must be exactly the listed 28.
The probe counts the edges at the macro's own ``clk`` pin, behind whatever
the layout put between it and the gate.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Run
   * - ``macro-gating``
     - the RTL, must pass
   * - ``macro-gating-broken``
     - two broken copies of the RTL, each must fail on its wrapper's macros
   * - ``macro-gating-netlist``
     - the netlist in ``MACRO_GATING_NETLIST``, must pass
   * - ``macro-gating-netlist-broken``
     - a copy of that netlist with every macro's ``clk`` on the ``core_clk``
       port, must fail as held open on all 28

Each target runs for either revision (``REVISION=final``). The routed
netlists of release 1.3 were checked with::

    make macro-gating-netlist macro-gating-netlist-broken MACRO_GATING_NETLIST=build/pnr/final.v
    make REVISION=final macro-gating-netlist macro-gating-netlist-broken MACRO_GATING_NETLIST=build/final/pnr/final.v

Counts of the RTL
-----------------

The counts below come from ``make macro-gating`` and ``make REVISION=final
macro-gating`` at commit 238ab9f, with the RTL of commit 9c931fd. Both
passed, so every macro's clock pin rose exactly as often as its port was
enabled. The base ran 35,548 core cycles (``+test=workload``) and the final
revision 37,295 (``+test=workload +conflation=phases``), both at
``+period_ns=0.847``. Each enable count includes one clear sweep of 256
cycles, the only one in the run (a one-off probe of ``clear_active`` on the
same runs counted 256 cycles in each revision). The first three core edges
of each run see an unknown enable and no clock-pin edge, and are counted in
neither column.

.. list-table::
   :header-rows: 1
   :widths: 38 16 12 10 12 10

   * - Macro
     - Cell
     - Base enables
     - Base share, %
     - Final enables
     - Final share, %
   * - ``u_lane_ask.u_store.u_macro``
     - fakeram_256x128
     - 2,680
     - 7.54
     - 2,784
     - 7.46
   * - ``u_lane_bid.u_store.u_macro``
     - fakeram_256x128
     - 3,014
     - 8.48
     - 3,178
     - 8.52
   * - ``u_level_pipe.gen_bank[0].u_bank.u_macro``
     - fakeram_256x64
     - 2,497
     - 7.02
     - 2,516
     - 6.75
   * - ``u_level_pipe.gen_bank[1].u_bank.u_macro``
     - fakeram_256x64
     - 3,456
     - 9.72
     - 3,479
     - 9.33
   * - ``u_level_pipe.gen_bank[2].u_bank.u_macro``
     - fakeram_256x64
     - 2,602
     - 7.32
     - 2,629
     - 7.05
   * - ``u_level_pipe.gen_bank[3].u_bank.u_macro``
     - fakeram_256x64
     - 2,634
     - 7.41
     - 2,632
     - 7.06
   * - ``u_level_pipe.gen_bank[4].u_bank.u_macro``
     - fakeram_256x64
     - 2,650
     - 7.45
     - 2,647
     - 7.10
   * - ``u_level_pipe.gen_bank[5].u_bank.u_macro``
     - fakeram_256x64
     - 2,660
     - 7.48
     - 2,658
     - 7.13
   * - ``u_level_pipe.gen_bank[6].u_bank.u_macro``
     - fakeram_256x64
     - 2,669
     - 7.51
     - 2,659
     - 7.13
   * - ``u_level_pipe.gen_bank[7].u_bank.u_macro``
     - fakeram_256x64
     - 2,667
     - 7.50
     - 2,658
     - 7.13
   * - ``u_level_pipe.gen_bank[8].u_bank.u_macro``
     - fakeram_256x64
     - 2,668
     - 7.51
     - 2,657
     - 7.12
   * - ``u_level_pipe.gen_bank[9].u_bank.u_macro``
     - fakeram_256x64
     - 2,666
     - 7.50
     - 2,661
     - 7.14
   * - ``u_level_pipe.gen_bank[10].u_bank.u_macro``
     - fakeram_256x64
     - 1,645
     - 4.63
     - 1,580
     - 4.24
   * - ``u_level_pipe.gen_bank[11].u_bank.u_macro``
     - fakeram_256x64
     - 1,811
     - 5.09
     - 1,713
     - 4.59
   * - ``u_level_pipe.gen_bank[12].u_bank.u_macro``
     - fakeram_256x64
     - 1,800
     - 5.06
     - 1,707
     - 4.58
   * - ``u_level_pipe.gen_bank[13].u_bank.u_macro``
     - fakeram_256x64
     - 1,886
     - 5.31
     - 1,773
     - 4.75
   * - ``u_level_pipe.gen_bank[14].u_bank.u_macro``
     - fakeram_256x64
     - 1,891
     - 5.32
     - 1,782
     - 4.78
   * - ``u_level_pipe.gen_bank[15].u_bank.u_macro``
     - fakeram_256x64
     - 1,896
     - 5.33
     - 1,792
     - 4.80
   * - ``u_level_pipe.gen_bank[16].u_bank.u_macro``
     - fakeram_256x64
     - 1,902
     - 5.35
     - 1,799
     - 4.82
   * - ``u_level_pipe.gen_bank[17].u_bank.u_macro``
     - fakeram_256x64
     - 1,907
     - 5.36
     - 1,801
     - 4.83
   * - ``u_level_pipe.gen_bank[18].u_bank.u_macro``
     - fakeram_256x64
     - 1,905
     - 5.36
     - 1,807
     - 4.85
   * - ``u_level_pipe.gen_bank[19].u_bank.u_macro``
     - fakeram_256x64
     - 1,906
     - 5.36
     - 1,805
     - 4.84
   * - ``u_mirror.u_mirror_ask_0.u_macro``
     - fakeram_256x128
     - 2,964
     - 8.34
     - 3,023
     - 8.11
   * - ``u_mirror.u_mirror_ask_1.u_macro``
     - fakeram_256x128
     - 2,964
     - 8.34
     - 3,023
     - 8.11
   * - ``u_mirror.u_mirror_bid_0.u_macro``
     - fakeram_256x128
     - 4,057
     - 11.41
     - 4,178
     - 11.20
   * - ``u_mirror.u_mirror_bid_1.u_macro``
     - fakeram_256x128
     - 4,057
     - 11.41
     - 4,178
     - 11.20
   * - ``u_walker.u_def_table.u_macro``
     - fakeram7_256x32
     - 2,196
     - 6.18
     - 2,268
     - 6.08
   * - ``u_walker.u_dep_table.u_macro``
     - fakeram_256x128
     - 1,465
     - 4.12
     - 1,476
     - 3.96
   * - Mean of the 28
     -
     - 2,468
     - 6.94
     - 2,459
     - 6.59

Netlists
--------

Release 1.2's routed netlists have no macro clock gates, and the check
fails on both as it should. Every macro's clock pin rose in all 35,548
cycles of the base (``eco/final.v`` of the release 1.2 build) and in all
37,295 of the final revision (``final/eco/final.v``), and all 28 were
reported as held open::

    FAIL u_lane_ask.u_store.u_macro: held open (2680 enables, 35548 clock-pin edges)
    FAIL u_walker.u_def_table.u_macro: held open (2196 enables, 35548 clock-pin edges)
    MACRO GATING FAIL

Their enable counts equal those of the RTL of release 1.3 in every row,
because the gates do not change which cycles use a port.

Release 1.3's routed netlists, from the build of main with the gates
(``pnr/final.v`` of the base, sha256 76a9db044eae, and ``final/pnr/final.v``
of the final revision, sha256 4f566f34096a), passed in both revisions. Their
enables and clock-pin edges equal the RTL's counts in every row of the
table above, so the layout's clock network added no edge and lost none. Their
synthesized and placed netlists passed in the same way. The broken copies
of the routed netlists, with every macro's ``clk`` moved onto the
``core_clk`` port, failed as held open on all 28 macros.

Runs
----

Every run below was made on three threads, at commit 238ab9f except the
routed netlists of release 1.3, which were run at commit e114358 with the
same check.

.. list-table::
   :header-rows: 1
   :widths: 34 36 16 14

   * - Target
     - Input
     - Result
     - Time, s
   * - ``macro-gating``
     - RTL, base
     - pass
     - 2.7
   * - ``macro-gating``
     - RTL, final
     - pass
     - 2.8
   * - ``macro-gating-broken``
     - RTL copies, base
     - both cases fail, target passes
     - 4.9
   * - ``macro-gating-broken``
     - RTL copies, final
     - both cases fail, target passes
     - 3.8
   * - ``macro-gating-netlist``
     - release 1.2 routed, base
     - fail, 28 held open
     - 4.3
   * - ``macro-gating-netlist``
     - release 1.2 routed, final
     - fail, 28 held open
     - 4.4
   * - ``macro-gating-netlist``
     - release 1.3 routed, base and final
     - pass
     - 3.7, 3.9
   * - ``macro-gating-netlist-broken``
     - release 1.3 routed, base and final
     - 28 held open, target passes
     - 6.3, 7.6
   * - ``macro-gating-netlist``
     - release 1.3 synthesized, base and final
     - pass
     - 3.7, 3.7
   * - ``macro-gating-netlist-broken``
     - release 1.3 synthesized, base and final
     - 28 held open, target passes
     - 4.4, 4.7
   * - ``macro-gating-netlist``
     - release 1.3 placed, base and final
     - pass
     - 4.3, 4.4

The broken RTL cases are made at run time by
``tests/cases/gate_enable_broken.py``. In the copy of ``mbp_sram_256x32.v``
the gate's enable is tied to 1, and the check reports the definition table
alone::

    FAIL u_walker.u_def_table.u_macro: held open (2196 enables, 35548 clock-pin edges)

In the copy of ``mbp_sram_256x64.v`` the gate takes ``ce`` without
``clear_active``. All 20 level banks miss the clear sweep, and the bench
itself stops at cycle 407 with ``pub_valid`` unknown after the reset::

    FAIL u_level_pipe.gen_bank[0].u_bank.u_macro: misses enables (257 enables, 1 clock-pin edges)
    FAIL the testbench did not pass the workload run (status 1, ...)

The target requires exit status 1 and a failure for exactly the macros of
the changed wrapper, with the expected reason.

Not checked
-----------

The workload never sets ``scan_en``, so the gates' test enable is not
exercised here (scan shift is covered by ``make scan-flush``). The netlist
runs are without cell delays, as the other netlist simulations are, so a
glitch on a gated clock would not be seen. The default
netlist of the final revision is still the release 1.2 metal change's
(``NETSIM_NETLIST``), so until that default changes the routed netlist of
release 1.3 must be named as above.
