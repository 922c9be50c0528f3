Late read data under the macro clock gates
==========================================

Our macro models give read data for one cycle only, so that logic which
takes it a cycle late fails in simulation. Release 1.2's models did this by
inverting the output at a write edge or an idle edge of the macro clock.
With the clock gates of commit 9c931fd the macro clock shows no idle edge,
so the output held its read data and a late read would pass.

The models of commit d44062d also invert the output 1.25 clock periods after
a read, unless another edge of the macro clock came first. They measure the
period between two of their own edges with ``ce_in`` high all along (the
gate then passed every edge between them), which the clear sweep after each
core reset gives. Write and idle edges invert the output as before, which
covers scan shift, where the gate is open.

Late read case
--------------

``make late-read`` copies ``rtl/mbp_walker.v`` to ``build/late-read/`` with
the edits of ``tests/cases/late_table_read.txt``. The table read register
then loads one cycle after the read data is valid, and the table handshake
gains a cycle, so the register block still takes the word after the load.
The tables run must fail on this copy and pass on the walker as written.
The tables run is the shortest run in which release 1.2's models miss the
late read. The edges run is shorter, but it also fails on the late copy with
release 1.2's models, because the walker reads the dependency table in the
added cycle there.

All runs below were made on the files of commit c3de524 (``build/`` of this branch),
with the simulator on three cores (``taskset -c 12-14``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Command
     - Walker as written
     - Late copy
     - Result
   * - ``make late-read``
     - BENCH PASS, 1.6 s
     - BENCH FAIL, 1.0 s
     - LATE READ PASS, 4 s in all
   * - ``make late-read-broken`` (release 1.2's models, from e31b8cd)
     - BENCH PASS, 1.5 s
     - BENCH PASS, 1.2 s
     - late read unseen, as the target requires, 4 s
   * - ``make late-read-broken LATE_READ_TEST=edges``
     - BENCH PASS, 1.1 s
     - BENCH FAIL, 0.9 s
     - late read seen, so the target failed, 3 s

The new models caught the late read at the first table word read back::

    [4649.063 ns] cycle 5489: dependency word 200 reads 3144c396a200114bcd8a70d581ef185a, written cebb3c695dffeeb432758f2a7e10e7a5

The word read is the written one inverted. The same pair of runs was
repeated in Verilator 5.046 (``--binary --timing``, own build of the bench
with ``sim/`` models): the late copy failed the tables run with the same
message with the new models, and passed it with release 1.2's models.

Bench on the RTL
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Command
     - Result
     - Time
   * - ``make sim``
     - 10 passed, 0 failed
     - 12 s
   * - ``make REVISION=final sim``
     - 12 passed, 0 failed
     - 15 s
   * - ``signoff run signoff/yardang_mbp.toml --only lock,design,bench --out build/so-bench-base -j 3``
     - PARTIAL, lock, design and bench passed (14 of 14 bench items)
     - 45 s
   * - the same for ``signoff/yardang_mbp_final.toml`` (``--out build/so-bench-final``)
     - PARTIAL, lock, design and bench passed (16 of 16 bench items)
     - 47 s
   * - ``make xprop-reset`` on the routed base netlist of commit 9c931fd
     - XPROP RESET PASS
     - 1 s
   * - ``make scan-flush`` on the same netlist
     - SCAN FLUSH PASS
     - 3 s

The netlist for the last two rows was the routed base netlist of another
build of commit 9c931fd (sha256 6ab9ac291d00), copied to
``build/netlist/base_routed.v`` and given as ``NETSIM_NETLIST``.

The bench runs take longer in Verilator with the new models. The bench's
sign-off notes read::

    base:  note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    final: note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

The base's bench check took 44 s with release 1.2's models earlier in the
same session (``build/so-bench-orig``) and printed no such note, with the
machine less loaded. On one thread, the workload run took 4.5 s with release
1.2's models and 8.2 s with the new ones.

Two trials of the models failed before the committed form:

* A delayed nonblocking assignment for each read took its value when it
  landed in Verilator, so every read's inversion struck, even when a newer
  read came first. The review, edges and conflation runs then failed on the
  RTL as written. One waiting process for each macro replaced it.
* With the output written from that waiting process, the workload run took
  10.9 s, because Verilator evaluated the logic behind the read data at
  every time step. The output now takes the inversion from a process of its
  own.

Not run
-------

Coverage and mutants (``--only coverage,mutants``) were not run, so it is
not known how the mutants of the wrappers' gate enables fare with the new
models. Gate-level simulation in sign-off was not run either.
