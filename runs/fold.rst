Fold of release 1.1 into the sources
====================================

Release 1.1 was an ECO on the routed 1.0 layout, with its RTL and bench changes kept as patches applied to a
copy of the frozen tree. For release 1.2 the patches were applied to ``rtl/`` and ``tb/`` themselves, and
the ECO scripts, patches, make targets and the ECO's sign-off configuration left main.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Compared with
     - Result
   * - ``rtl/``
     - the patched copy that ``make path-mask-src`` wrote at 18577b4
     - identical (``diff -r``)
   * - ``tb/arlb_tb.sv``, ``tb/arlb_ref.sv``, ``tb/bench.f``, ``tb/models/``, ``tests/cases/bench_runs.txt``
     - the locked 1.1 bench
     - identical (``cmp``), and ``signoff lock`` passes 3 of 3 items
   * - folded RTL
     - netlist of the released 1.1 ECO layout (DEF md5 ``c03d7e5c8ac966c5863e69a58d0ba2e2``, the CI build
       of 18577b4), through ``tools/equiv.sh`` with ``--scan``
     - EQUIVALENT, exit 0, after 23 s (20 macros compared at their pins, ``scan_en`` held at 0)
   * - folded RTL and bench at 0.909 ns
     - ``signoff run signoff/arlb.toml --only lock,design,bench``
     - see below

The equivalence run took the 1.1 ECO's synthesis hints with the folded ``design.json``:

.. code-block:: text

   EQUIV_HINTS=<1.1 ECO synthesis>/hints EQUIV_WORK=build/checks/fold_equiv \
     tools/equiv.sh release1_1_eco.v release1_1 --scan
   equiv_netlist: 323332 physical-only cells dropped, 17 scan output connections removed
   No difference was found.
   equiv: release1_1 exit 0 after 23 s

The 1.1 layout is not rebuilt by any target on main. It comes from ``make signoff`` at 1362aab, as the
README's release table says.
