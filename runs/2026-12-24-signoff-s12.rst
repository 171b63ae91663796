Sign-off run S12 on layout N3, and CI run C14
=============================================

Run S12: ``signoff run signoff/bnd.toml --record`` at commit c5ad18b, on the final layout of run N3
(``runs/2026-12-24-seeds-and-views.rst``), every mode and corner, on 7 cores. Commits after c5ad18b
change documents, a picture script and the ECO stage's handling of a stalled route, none of which
changes N3.

Checks that ended
-----------------

The lines as the run printed them, notes shortened:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  structure    7 of 7 items passed, 216 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 1160 s
   PASS  bench        20 of 20 items passed, 1275 s
   PASS  coverage     3 of 3 items passed, 1315 s
   PASS  grid         7 of 7 items passed, 3582 s
   PASS  placement    4 of 4 items passed, 3668 s
   PASS  lvs          7 of 7 items passed, 3969 s
   PASS  rtl          7 of 7 items passed, 4607 s
   FAIL  crossings    11 of 12 items passed, 5539 s
           fail pending/*: nothing fails under the pending row bnd:crossings: remove the row
   PASS  gatesim      24 of 24 items passed, 5549 s
   PASS  drc          3 of 3 items passed, 7636 s
   PASS  mutants      2 of 2 items passed, 7741 s
   PASS  power        8 of 8 items passed, 8771 s

- rebuilt: the five committed hand-off files equal the ones built from N3.
- crossings: every crossing of the layout passes, scan chain 23 included, which S10 failed on F11. The
  check fails only because the pending row for that failure still stood; the row is now removed.
- mutants: 27 of 30 caught in the whole set and 17 of 20 in control logic (2 and 1 equivalent mutants
  left out of the counts). Survivors: the allocator's fill rotation (changes only the order of release
  beats, which the specification leaves free), window 2's busy flag stuck at 1 (holds a clock gate open),
  the core reset synchroniser's scan_mode stuck at 1 at the gate reset's select, a carry term of window
  1's age timer (bit 9), the inverted reset of window 0's first bit gate into rx_drain, and the fetch
  response register's load condition stuck at 1 (changes it only in cycles without valid data).
- drc: the kit's deck found nothing on the 233 of the die's 1,161 windows that it ran on; 117,512
  markers of 15 rules that stock blocks break too were not judged, as the check states.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The SRAM and register-file macros are black boxes taken as their LEF pins.
- rtl: 71 of 62,576 compare points (the E-band deframer's checked CRC) rest on 20,000 random cycles,
  not a proof.

Checks still running
--------------------

When this record was written S12 was in its timing checks (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) and in ir, routing, levels, goals, faults and record, after
2 h 50 min. Their results and the verdict are not known here.

CI run C14
----------

``.ci/run`` on commit fb6c45b from an empty clone and an empty home folder, on 8 cores beside S12:
CI PASS. Every step passed: signoff (lock, design, bench, mutants, coverage), flow, floorplan, early,
equivalence, slack (each negative slack listed in ``signoff/pending``) and routing. Its rebuild of the
layout gave N3's figures exactly (setup -117.0 ps at SS and +3.9 ps at FF, hold -18.4 and +5.3 ps, no
router marker), and its final netlist is byte for byte N3's. Its router logs state that the wide rule of
the core clock's root line is drawn at the least width ("written as taper, without the rule's spacing"),
so the double-width root line of the flow is not in the layout.
