Transmit hold exception and gaps between stacked SRAMs
=====================================================

Two faults of the routed layout of run F10 have causes outside the placement: the laser transmit
lanes' hold miss at SS and the 19 M4 spacing markers at the SRAM stacks. We fixed both, first each
on its own, then together, and took the result through placement at eight seeds. The flow now
carries both, at placer seed 4 (run F11).

Causes
------

- Laser transmit hold (F10: -97.4 ps at SS, -19.5 ps at FF). The lane cell is an AO222 whose
  output is ``clk & rise_d | ~clk & fall_d | rise_d & fall_d``. A bit launched on an edge of
  laser_txc reaches the data pins while the select still shows the other phase, so the pin cannot
  change before the select path does. The timer takes the data-pin path as the earliest change,
  which is earlier than any real change, and hold repair pads those paths. The padding then adds to
  the late side of the lane window (177 ps of skew against 90 at SS).
- Router markers. Stacked banks, descriptors and cell links abut. Each macro's first and last M4
  pins lie 48 nm inside its edge, and the tech LEF asks 72 nm between a minimum-width wire and wide
  metal, which the neighbour's obstruction is. All 19 M4 markers sit on such a joint (y = 144.72,
  228.72, 312.72 and 396.72 um in the store, every 42 um in the descriptor column).

Changes
-------

- ``set_false_path -hold -through`` the data pins (A2, B2, C1, C2) of the 132 laser lane cells to
  the laser transmit ports, with the argument above in the specification (port budgets). Setup
  through the data pins stays timed.
- ``MACRO_STACK_GAP = 0.048``: the store rows, the descriptor column and the cell links under the
  store stand one M4 track apart, which leaves 96 nm at the joints.

The exception changes synthesis: the netlist has 87,041 cells against 90,327, with the same 18,626
registers. The difference is spread over the whole netlist (3,919 fewer INVx1 and 1,641 fewer
OA332x1 among others), not only the lane paths. The gap changes only the floorplan.

Runs
----

All at eight threads, with the flow's extraction. X1 has both changes, X2 the gap alone, X3 the
exception alone, each at seed 2. Y1 to Y8 are X1's flow at seeds 1 to 8 (Y2 is X1), and Z1 to Z8
X3's (Z2 is X3). F11 is Y4. Lane skew is the own check's worst lane at SS (limits 50, 80, 90 and
150 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk placed (ps)
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Markers
     - Lane skew SS: laser rx, E-band rx, laser tx, E-band tx (ps)
   * - F10
     - -30.9
     - -168.8 / -5.0
     - -97.4 / -19.5
     - 20
     - 84.5, 41.3, 177.4, 87.2
   * - X1 (Y2)
     - -41.9
     - -77.5 / -15.8
     - -18.8 / +3.0
     - 0
     - 94.0, 150.3, 137.5, 99.5
   * - X2
     - -124.4
     - not routed
     -
     -
     -
   * - X3 (Z2)
     - -46.7
     - -48.9 / 0.0
     - -22.1 / -10.0
     - 20
     - 65.2, 58.2, 108.9, 83.1
   * - Z5
     - -19.3
     - -100.8 / -5.0
     - -35.4 / +7.4
     - 20
     - not run
   * - F11 (Y4)
     - -29.1
     - -56.5 / -5.7
     - -2.1 / +8.1
     - 0
     - see the README

Placed core_clk by seed (ps):

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - F10's flow (T1 to T8)
     - -40.4
     - -30.9
     - -38.6
     - -41.7
     - -178
     - -199
     - -90
     - -43
   * - Exception (Z1 to Z8)
     - -51.3
     - -46.7
     - -26.2
     - -25.2
     - -19.3
     - -22.3
     - -52.9
     - -53.9
   * - Exception and gap (Y1 to Y8)
     - -58.8
     - -41.9
     - -32.9
     - -29.1
     - -173.5
     - -40.6
     - -34.2
     - -63.7

Four of eight seeds meet the placed target of about -34 ps with the exception alone, three with
both changes (seed 7 at -34.2), and one of eight on F10's netlist. The placed worst paths are the
windows' empty flags, the arrival stage's below-target flag and the allocator's offer registers,
the near-critical paths named in the placed-timing record (2026-12-23-placed-timing).

Decision
--------

We keep both changes and seed 4, the best placed seed of the flow with both. The routed layout
F11 improves on F10 in setup at SS (-56.5 against -168.8 ps), hold (-2.1 against -97.4 ps at SS),
and router markers (none against 20). Setup TNS at SS grew from -4.7 to -8.4 ns, and FF setup
stays at -5.7 ps. The worst setup path is still sw_out_ready into the output register's clock
gate (-53.9 ps), then the windows' duplicate bits (-50.5 ps). Global routing ended with 4 gcell
edges over (F10: 2).

X1's E-band receive lanes spread to 150 ps at SS, which we have not explained; F11's own checks
are in the README. Z5 was routed as the best placed seed of the exception alone, before the seeds
of both changes were known.

Not run on X1 to X3, Y and Z: sign-off, the bench and the equivalence check (the RTL is that of F10). F11's
netlist is proved by the equivalence check of CI (tools/).
