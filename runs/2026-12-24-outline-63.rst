Outline at 63% utilization, runs A1 to A3
==========================================

The specification's outline goal is a die of at most 112,200 um2: the frozen netlist's cells and macros
at 63%, a core of 1.6:1 and the 1.08 um margin. The layout of record until now, run F11, had a core of
300.9 x 481.4 um (48.1%, a die of 146,545 um2), because earlier netlists overflowed global routing at
63% in the arrival region (runs V3 to V12). We tried the floorplan of record at the goal's outline
before changing its structure, and it routes.

Runs
----

All runs use the netlist and settings of run F11 (87,041 cells, placer seed 4, eight threads) with a core
of 262.98 x 420.66 um, a die of 265.14 x 422.82 um (112,106 um2). Strips keep their widths. The arrival
strip between the descriptor column and the modem FIFO column narrows from 94.2 to 56.1 um, and the
south band under the store from 101.6 to 41.1 um.

- A1: the floorplan of record at the new outline. The global route after placement had no overflow
  (total use 22.1% of the tracks, against 16.9% in F11), and core_clk placed at -35.4 ps. The detailed
  route stopped after four rounds with 3,465 router markers left, 2,863 of them on M4 and M5 at the west
  edge of the FIFO column (x = 241.5 to 241.7 um), where the FIFOs' pins are.
- A2: the FIFO column's pin edge on the track phase of F11 (below).
- A3: A2 with the stitch's first-stage guard fixed (crossings, below).

Cause of the FIFO markers
-------------------------

The FIFO pins are 24 nm squares on M4 at the macro's west edge. F11 had that edge at x = 279.498 um,
A1 at 241.59 um, 37.908 um further west. That distance is a whole number of sites and of the M3 pitch
(36 nm) but not of the M5 pitch (48 nm), so the M5 tracks cross each pin 6 nm west of its centre, where
they crossed it 6 nm east in F11, and the router could not reach the pins without spacing faults at the
macro edge. The column now stands on a 0.432 um grid
(a common multiple of the site and both track pitches) at the phase that F11 had.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk placed (ps)
     - Global route overflow
     - Router markers
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - F11 (45% outline)
     - -29.1
     - 4 edges
     - 0
     - -56.5 / -5.7
     - -2.1 / +8.1
   * - A1
     - -35.4
     - 0 at placement
     - 3,465
     - -72.1 / -22.0
     - -6.2 / +1.8
   * - A2
     - -72.0
     - 0 at placement
     - 61 after the route, 0 after one ECO round
     - -153.9 / -1.3
     - -10.3 / +6.6
   * - A3
     - -72.0
     - 0 at placement
     - 61 after the route, 0 after one ECO round
     - -153.9 / -1.3
     - -10.3 / +6.6

Setup and hold are the flow's own figures from its extraction after the ECO stage. A2 and A3 gave the same
figures: in both, chain 23 ends on ``u_eb_tx.launch_n[0]``, so the guard's fix changed no chain here.

In A2 and A3 the global route of the placed layout uses 22.3% of the tracks and overflows nowhere. The
detailed route's last markers (61) lay on M6 at the south-east corner of the store, where the descriptor
column and the cell links meet the arrival strip (x 176 um, y 72 to 92 um), and the ECO round that rips
up and reroutes the nets at markers cleared them. The price is timing: the arrival strip is 56 um wide,
against 94 um in F11, and the worst core_clk paths after routing are the arrival stage's arrived-block
flags and context 1's window registers (-153.9 to -111.7 ps at SS). core_clk places at -72.0 ps, at
context 1's empty flag.

Own checks on A3 (final database, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Result
   * - core_clk insertion / skew (limits 380 / 60 ps)
     - 422.0 / 58.3
     - 284.7 / 40.3
     - FAIL at SS (F11: 450.6 / 63.2)
   * - Modem clock insertion (limit 380 ps)
     - 135.1 to 176.8
     - 87.2 to 124.0
     - PASS
   * - Lane skew laser rx / E-band rx / laser tx / E-band tx (limits 50 / 80 / 90 / 150 ps)
     - 82.8 / 55.9 / 113.0 / 91.8
     - 39.2 / 18.4 / 61.3 / 53.3
     - FAIL at SS, PASS at FF
   * - SLVT share (limit 25%)
     - 10.49%
     -
     - PASS
   * - Utilization (limit 63%)
     - 62.27% routed
     -
     - PASS

The floorplan check at placement failed first on utilization (60.6% against the planned 63%, with a
window of one point below), because the placed netlist has no clock tree and no hold buffers yet. Its
window now reaches three points below (60.6% placed, 62.3% routed); it still fails at a planned 66%.

Not run
-------

CI run C13 (``.ci/run`` on commit dadf5ce, from an empty checkout and home folder) passed in about 60
minutes, with 1.6 GB in build/: the bench, coverage and mutant checks, the flow, which rebuilt A3 to the
same figures, the floorplan check, the early sign-off, the equivalence check (EQUIVALENT) and the slack
and routing steps against signoff/pending.

On A3: sign-off, idle power, scan shift and the netlist reset check, and
other placer seeds. A spread over four seeds at the new outline is still to be run.

Clock tree trials (T1 to T4)
----------------------------

On the 45% outline, with the netlist of F11 placed at four threads, we tried the trunk that the
specification plans for core_clk, measured by the clock-tree check after the tree alone (SS). core_clk
drives 12 clock gates and 308 flops directly and 171 gates one level down; one gate, the receive path's,
carries 13,130 of the 16,895 sinks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion / skew at SS (ps)
   * - T1
     - the tree builder alone (the flow of record)
     - 429.2 / 18.6
   * - T2
     - trunk of BUFx24 every 80 um from the pin to the sinks' centroid, a 2 x 2 grid of region taps, every
       tap and gated net handed to the tree builder as its own net
     - 895 / 534
   * - T3
     - the same trunk fixed in place, gates moved to their registers, the builder balancing the rest
     - 552 / 19 to 24
   * - T4
     - the builder's tree with its root line (pin to first branch, 130 um) at double width and spacing
     - 417.7 / 18.7

Nets handed over one by one get trees of their own that nothing balances against each other, and a
trunk ahead of the builder's root costs 75 to 120 ps. The latest sinks sit behind the receive gate and
then the skid gates, each with 140 to 150 ps of tree spread along the west edge, which a shorter root
line does not reach. None of these is in the flow; T4's rule is the only one that helped, by 11.5 ps.

