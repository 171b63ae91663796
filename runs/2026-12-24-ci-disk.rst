CI disk use
===========

The CI run on commit bc9e3a8 stopped in the final stage:

.. code-block:: text

   final: build/bnd/logs/final.log
   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   Error: final.tcl, 25 ODB-0172
   CI FAIL: flow equivalence slack

Bench, coverage, mutants, the floorplan check and the early sign-off had passed. The equivalence
and slack steps failed only because the final stage had not written its netlist and report.

Cause
-----

Run C9 repeated ``.ci/run`` on bc9e3a8 from an empty checkout and home folder here, and sampled
``du`` of ``build/`` every 30 s. It passed, and ``build/`` grew to 4.24 GB:

.. list-table::
   :header-rows: 1

   * - Files
     - Size (MB)
   * - Bench and mutant builds (``build/signoff/bnd``)
     - 292
   * - Synthesis and its stages for equivalence
     - 238
   * - Floorplan, scan and grid databases
     - 181
   * - Placement database, DEF and netlist
     - 141
   * - Clock tree database, DEF and netlist
     - 148
   * - Route and ECO databases and DEFs
     - 936
   * - Final database with fill
     - 892
   * - Final DEF, GDS and netlist with supplies
     - 1,002
   * - Parasitics (the fast corner a copy of the slow)
     - 280

When the CI machine ran out, everything up to the ECO stage was written, about 1.95 GB, and the
final database (892 MB) was being written. Its limit therefore lies between about 1.95 and
2.85 GB. Fill accounts for 607 MB of the final database, since the kit's widest filler is two
sites wide.

Fix
---

- The clock tree, route and ECO stages no longer write DEF. Only the placed DEF is read again,
  by the early sign-off.
- The final stage writes the routed database, netlist, parasitics and reports. A new hand-off
  stage (``make handoff``) fills the layout and writes DEF, GDS and the netlist with supplies.
  Sign-off, views and pictures depend on it. The own checks leave fill cells out already.
- The fast-corner SPEF is a link to the slow one, since the kit has one set of extraction rules.
- CI runs ``make final reports`` and removes the bench and mutant builds and the early
  sign-off's folder once their steps have printed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Peak of ``build/`` (GB)
     - Result
   * - C9
     - bc9e3a8
     - 4.24
     - CI PASS, F10 reproduced
   * - C10
     - 05c8aaa (no stage DEFs, hand-off stage with DEF and GDS)
     - 2.45
     - CI PASS, F10 reproduced
   * - C11
     - 0ce5cd7 (fill in the hand-off stage)
     - 1.84
     - CI PASS, F10 reproduced
   * - C12
     - 7985668 (layout of run F11)
     - 1.81
     - CI PASS, F11 reproduced

C11 peaked at the end of the flow, with the routed database, parasitics, netlist and the
equivalence job in place, below the 1.95 GB that the failed run had written. The routed figures
of C9, C10 and C11 equal those of run F10 (setup -168.8 ps at SS and -5.0 ps at
FF, hold -97.4 and -19.5 ps, 20 router markers), and the equivalence check (tools/) found the final netlist equivalent
in both. The hand-off stage wrote a DEF and a GDS of the same sizes as the final stage did
before (406,339,334 and 407,172,128 bytes).

Bench time
----------

The bench runs took 48 s together in C9, 65 s in C10 (with a synthesis on the other cores), 60 s
in C11 and 51 s in C12 (each beside a sign-off run) and 56 s alone on an idle machine, against 32.5 s (run M4) and 34.6 s (run C8) on the machine of the
previous runs. The tests are the same. The sign-off's bench check passes with a note above 40 s.
We did not shorten the tests: the longest, the loss run (64 us simulated, about 14 s), waits
65,535 core cycles for the timeout at the last age before the wrap.
