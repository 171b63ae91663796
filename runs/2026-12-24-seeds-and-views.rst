Closure changes together, four placer seeds, hand-off views
===========================================================

The changes below were made on the RTL and flow of layout A3 (commit dadf5ce), then synthesised and
laid out together at the 63% outline. Every layout figure is at SS by the flow's extraction unless it
says otherwise. The sign-off run of this record is S12.

What changed
------------

RTL (each change has a row in the design review, After the RTL freeze, cases 7 to 11):

- A late drop with the window and the release queue empty starts the fallen-behind timer, and a kept
  arrival stops it (case 7). A far end that restarts at our context's epoch is taken up within one
  timeout.
- sw_in_ready is stated as the RTL raises it: on the configuration transfer that answers the core's
  request after its reset (case 8; documents only).
- sw_out_ready no longer feeds the enable of the sw_out registers' clock gate (case 9).
- The arrival's slot within its block is registered one-hot, which takes the slot decode off the
  duplicate-bit path (case 10).
- Each laser transmit bit is launched half a cycle before its phase, so that lanes and laser_tx_clk
  change through the output cells' selects alone; data checks in every lane cell replace the timing of
  the data pins, and the high-phase parity moves into the FIFO side column (case 11).

Flow:

- scan_en gets a buffer tree by location after setup repair (fanouts 24, 4, 4, 4, 2 from the pin).
- The core clock's root line from the west pin to the first branch is routed at double width and
  spacing.
- The laser transmit selects no longer get delay buffers, since a laser bit now changes on its data pin
  as the select leaves it; the E-band selects keep theirs.
- The layout of record is built at 4 threads (``THREADS``), at which the four seeds below ran.

Bench
-----

Run B22 (``signoff run --only bench`` on the RTL above): 19 of 20 runs passed. The loss run ended with
"ctx 0 lost counter moved by 19, expected 20". The last of its late copies on context 0 was dropped
with the window and the release queue empty, which under the new rule starts the fallen-behind timer,
and nothing arrived on context 0 for longer than a timeout. The context then took the first arrival of
the timeout race as its new pointer, and that trial's missing packet was dropped as late without a
skip, so the lost counter moved once less than the test expected. This is what the specification's
arrival rules require. The test now sends one in-range packet after the late copies and waits for its
delivery, which keeps the pointer for the race, as the rule that a kept arrival stops the timer states.

Run B23 (the same, with that test change): 20 of 20 runs passed in 794 s, among them the restart run
with the far end's power cycle in mid-traffic (hresetn and rst_core_n of the far end together), which
had failed on the RTL before the arrival-rule change.

Synthesis
---------

86,962 cells, 18,634 of them registers, at CONTEXTS = 3 (A3: 87,041).

Four placer seeds
-----------------

Runs N1 to N4: the flow above at placer seeds 1 to 4, 4 threads each, from one synthesised netlist.
Global routing after placement had no overflow at any seed. Placed core_clk is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Placed core_clk (ps)
     - Cells placed
     - Router markers after ECO
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - N1
     - 1
     - -37.9
     - 104,744
     - 102 (after three rounds on the named nets)
     - -102.0 / -16.9
     - +14.1 / +7.2
   * - N2
     - 2
     - -45.7
     - 106,478
     - 54 (after three rounds on the named nets)
     - -53.4 / +2.8
     - +8.1 / +7.1
   * - N3
     - 3
     - -66.6
     - 107,150
     - 0 (one round)
     - -117.0 / +3.9
     - -18.4 / +5.3
   * - N4
     - 4
     - -44.4
     - 107,600
     - 0 (none needed)
     - -122.5 / +7.7
     - -18.8 / +3.0

No seed meets the placed target of about -34 ps, and two of four route clean, so the layout still rests
on its seed: the criterion of three clean seeds within the placed target is not met. Routed setup
spreads over 69 ps and does not follow placed slack (N2 is the best routed and third placed). N1 and N2
stalled with their markers gathered in a few spots (N2: M6 shorts and M4 spacing near x 160, y 80 um);
that led to the widened last ECO round, whose effect on N1 and N2 is given under ECO widening below.
N3 is the layout of record: it routes clean and has the better routed setup of the two clean seeds.

ECO widening
------------

Runs N1b and N2b: the ECO stage of N1 and N2 again, with one more round once the rounds on the named
nets stalled, which also cleared every signal net of the cells within 4 um of each remaining marker.
It rerouted 2,991 nets of N1 and 1,672 of N2 and left 158 and 145 markers (from 102 and 54). The
widened round was taken out of the flow again; N3 was clean after its first round, before any widening.

Why setup misses after routing
------------------------------

On N3 every core_clk miss lies in the receive path: the windows' duplicate and arrived bits (-117.0 ps
at ``g_window[1]...g_group[6].dup_bits[18]``), the arrival stage's duplicate and arrived block flags
(-103.9 ps) and the windows' empty flags (-97.1 ps). Their paths are short in logic and long in wire:
the arrival stage's 607 cells spread over x 32 to 215 um and y 13 to 421 um, and the worst path holds an
AND3x1 (RVT) driving 23.6 fF at 370 ps slew (204 ps), an OA332x1 driving 17.4 fF (187 ps) and an
AND4x1 at 156 ps slew. The repairs leave them so for two reasons that their own messages give:

- At placement the worst paths of the design are the laser transmit lanes against an ideal
  forwarded clock (-624 ps), and the setup repair takes its target to be out of reach and takes fewer
  steps (RSZ-9960).
- On global routes the setup repair reaches -26.9 ps by its estimate and is then taken back in full:
  "timed in full, it ended worse than it began" (RSZ-9930). Its first sizing step moves the laser
  transmit lanes to -140 ps with 1,925 failing ends.
- In each stage it stops where 1% of the period costs about 1% of area (RSZ-9933) and leaves the ends
  behind the worst (RSZ-9945).

Trials on N3's netlist and seed, judged at placement and global route and not routed:

- T1: repairs priced at 20 area units per period and closing the ends within reach
  (``set_opt_config -area_per_period 20 -close_reachable 1``): placed core_clk -48.0 ps (N3: -66.6), and
  the repair on global routes ended at -106.0 ps (N3: -112.9). It was stopped in detailed routing to
  free the cores for sign-off.
- T2: T1 and setup repair at placement with ``-within_reach``, which leaves the forwarded clocks' lanes
  alone: placed core_clk -64.5 ps, worse than T1. Stopped after placement.
- T3: the layout tool's repair on the routed, extracted database (three rounds) on N3: setup -117.3 ps,
  no gain ("the wires are crowded: each round changes few cells"), and 0 markers after it.

Neither change is in the flow of record. The misses are the floorplan's: the arrival stage and the
windows are drawn over the whole arrival strip, and a registered boundary or a region for the arrival
stage beside its windows is the next attempt.

Transmit lanes and clock trees on N3
------------------------------------

The lane-skew check (``make lane-skew`` on N3's final database):

.. list-table::
   :header-rows: 1

   * - Port
     - Worst at SS (ps)
     - Worst at FF (ps)
     - Limit (ps)
     - A3 at SS (ps)
   * - Laser receive
     - 78.8 (laser_rx_data[34], falling)
     - 37.9
     - 50
     - 82.8
   * - E-band receive
     - 36.5
     - 26.8
     - 80
     - 55.9
   * - Laser transmit
     - 98.4 (laser_tx_data[27], falling)
     - 59.4
     - 90
     - 113.0
   * - E-band transmit
     - 89.6
     - 49.8
     - 150
     - 91.8

With the half-cycle launch every laser lane changes through its cell's select, and the worst lane is
14.6 ps nearer its clock than in A3. The lanes themselves now spread over about 120 ps at the pins
(229 to 349 ps from laser_txc at SS): setup repair put a chain of four inverters between some lane cells
and their port buffers (laser_tx_ctl[3]), and laser_tx_clk's falling edge arrives 71 ps after its
rising one (324.7 against 253.2 ps), which gives the hold miss of -18.4 ps at laser_tx_data[27].

The clock-tree check (``make clock-tree``): core_clk 415.0 ps of insertion and 66.9 ps of skew at SS
(limits 380 and 60; A3: 422.0 and 58.3), 286.4 and 47.1 ps at FF; the modem clocks 100.6 to 180.0 ps at
SS. The SLVT check gives 7.45% SLVT (limit 25%) and the outline check 62.51% utilization of a
262.98 x 420.66 um core, both PASS.

Hand-off views
--------------

Run V1 (``make views check-views`` on A3's final database, as a trial of the scripts): the check found
one fault, the first pin of the DEF (VDD) missing from its own reading of the layout, which was a fault
of the check's DEF reader; with that mended it passed. Two bad inputs each fail it: an abstract with one
VDD strap moved ("pin VDD has shapes ... in the abstract and ... in the layout") and a fast Liberty view
without the hold check of sw_in_valid ("switch input port sw_in_valid has no hold_rising check against
core_clk").

Run V2 (``make views check-views`` on N3): PASS. The abstract is 265.140 x 422.820 um with 526 pins
west, 410 east and 203 south and obstructions on M1 to M9; both Liberty views have every port's arcs,
and all 1,444 clock-to-output table pairs are faster at FF. ``make handoff-files`` copied the abstract,
both Liberty files, the east pin order and the lane-skew report into ``handoff/``.

Own checks and equivalence on N3
--------------------------------

Run K1 (``make scan-shift reset-x idle-power release-bound pin-order`` on N3's final netlist and
database, and ``make lane-skew clock-tree slvt outline``):

- scan-shift: PASS, 24 chains traced, 18,618 of 18,618 scan flops, 0 structural faults, 5,320 shift
  cycles in 167 s.
- reset-x: PASS on the RTL and on the final netlist (no unknown on any output in 150,000 samples).
- idle-power: PASS, idle 3.828 mW against 35.406 mW in the workload, 10.8% (limit 15%), standard cells
  only (macros, 25.656 mW in the idle window, are left out).
- release-bound (RTL): PASS, worst 11, 10 and 10 cycles in the workload, loss and copies runs (178, 102
  and 58 next-in-order packets), 0 over 12.
- pin-order: PASS, the committed east pin order matches N3's database (410 pins).
- lane-skew: FAIL at SS, PASS at FF (figures above); clock-tree: FAIL at SS (insertion and skew), PASS
  at FF; slvt and outline: PASS.

Run Q1 (``make equiv`` on N3): EQUIVALENT, the final netlist against the RTL, with scan_en held at 0
and the scan outputs not compared.
