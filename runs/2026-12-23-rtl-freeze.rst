RTL freeze
==========

The RTL is frozen at commit 06fdd22. Later RTL changes need a reason from a report, a review finding
or a failing test, and each commit names it.

What the frozen RTL has been through:

- Bench: all twelve runs pass (20 of 20 items, accept_pct 100, release_pct 99.23), on this commit
  and on the commits before it.
- Mutants: 26 of 30 caught and 14 of 20 in control logic on commit 6c7e4d9 (sign-off run S1); 25 of 30
  and 14 of 20 on the frozen RTL (CI run C3), which is open in signoff/pending.
- Coverage: 99.4% of lines and 97.8% of branches on commit 6c7e4d9, with three points in constant
  functions not counted; no exclusion. CI repeats it on this commit.
- Equivalence, gate simulation, RTL match and structure: run S1 on commit 6c7e4d9 (the layout of run
  F1). Equivalence of the final netlist runs in CI on this commit.
- Four-state reset check: passes on the RTL and the final netlist of run F1.

The last changes before the freeze, each with the report line that called for it:

- Commit ea30820, 39 timing changes (record ``2026-12-23-rtl-timing``), called for by the placement
  reports, first ``u_rx_path.g_window[*].u_window.f_time[14]/D ... -201.48`` of run P3.
- Commit 6c7e4d9, the counter's clock group as a parameter, called for by the coverage build, which
  rejected a function call in a sensitivity list (``rtl/stats.sv:86``).
- Commit 06fdd22, three clock gates at the top of the core tree, called for by the idle power check
  on the final netlist of run F1: ``idle 16.577 mW, workload 40.523 mW, ratio 40.9% (limit 15%)``.

Not yet run on the frozen RTL: crossings (the receive FIFO's third synchroniser flop moved into
``cdc_fifo``), gate simulation and the RTL match, which come with the next full sign-off run.

Changes after the freeze
------------------------

- Commit a78be03, called for by the placement reports of trial runs E1 to E11 (record
  ``2026-12-23-placed-timing``), first ``u_rx_path.g_window[0].u_window.aged$_SDFF_PP0_/D ... -95.36``
  of run E1, whose path held 585 ps of logic: the reorder window keeps the ages of its timer reference
  and of the nearest arrival in registers in place of their times, and the release unit writes a skid
  entry whenever read data land, so that its clock gates' enables no longer start at sw_out_ready
  (``u_rx_path.u_release.g_skid[4].u_icg.u_icg/ENA ... -109.60`` after routing in run E11).
  The bench passes (20 of 20 items); the mutants check passes with 27 of 30 caught and 14 of 20 in
  control logic (run M3, ``signoff run --only lock,design,bench,mutants``), and 17 of 20 with the
  tests of commit 1a5cf1d (run M4); the equivalence check (tools/) proves the final netlists of runs F6 and F10 equal to this
  RTL.
