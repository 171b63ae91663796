CI on commit 7adcccf
====================

``.ci/run`` from an empty build folder and an empty home folder, on commit 7adcccf. It made
placement run P3 (see the placement record). The run took about 25 minutes, partly beside another CI run.

Sign-off, lock to mutants
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        20 of 20 items passed, 47 s
   OPEN  mutants      1 of 2 items passed, 299 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)

The mutants item is open in ``signoff/pending``; the control set passed (15 of 20).

Early sign-off on the placed DEF
--------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  constrained  19 of 19 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  sdc          25 of 25 items passed, 253 s

Floorplan and scan check
------------------------

.. code-block:: text

   check outline      ok    core 255.26 x 408.51 um, height over width 1.600
   check utilization  ok    66.1% of the core, planned 63%
   check macros       ok    36 macros
   check rows         ok    0 rows under 14.0 um
   check pin_sides    ok    0 misplaced
   check supplies     ok    0 unconnected
   check chains       ok    24 chains, 18985 flops

Equivalence
-----------

The placed netlist against the RTL, scan_en held at 0:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

Not run by CI
-------------

Coverage, gate simulation, crossings, the whole timing and layout groups, and the decks: the
design is not routed. The utilization check compares with the plan but does not fail above it;
66.1% against 63% is listed in the README as open.

Sign-off step on commit 5879f0b
-------------------------------

Commits after 7adcccf change only the bench, the documents and the records, so only the
sign-off step was repeated on 5879f0b, from an empty build folder: lock, design and bench
passed (20 of 20 items), and the mutants check stayed open at 22 of 30 with the control set
passing.
