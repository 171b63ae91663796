ECO stages on the routed database, transmit cells at their pins, the M7 grid
============================================================================

Every layout figure is at SS by the flow's extraction (``reports/final.rpt``, the ECO stages' logs and
the own checks) unless it says otherwise. All layouts are built at 4 threads from the synthesised
netlist of record (86,962 cells, the same as N3's).

What changed
------------

Flow, in the order of the stages:

- M7 power straps at half the mesh pitch (``STRAP7_PITCH`` 13.5 um). At the mesh pitch the VDD straps
  passed 10 to 14 um either side of the east FIFO column and the VSS strap lay over it; sign-off run
  S12 read 3.12% of drop on VDD at the laser receive FIFO macros (14 mV of it between the nearby cells,
  at 1.2 to 2.1%, and the macros' pins) and VSS within its limit.
- sw_out_ready gets a port buffer, which sign-off run S12 found missing.
- Each transmit port's buffer stands at its pin with its output cell and select inverter beside it, all
  three kept from repair with the net between cell and buffer. In N3 the forwarded laser clock's port
  buffer drove 27.7 fF where the pin's load is 10 fF (a wire of about 20 um to its pin), and 68 of the
  133 laser output cells had buffers or inverter chains before their port buffers, up to four inverters
  (57 ps) on laser_tx_ctl[3]: the timing-driven placement put 123 of them in, and the repairs sized
  them. The lanes spread over 120 ps at the pins and missed output setup by 29.5 ps and hold by 15.5 ps
  at SS (S12). The placement now takes those cells out (an even number of inverters, checked) before
  it moves the three cells to the pin.
- Hold is repaired to a 12 ps margin at the tree and on the global routes, since the flow's extraction
  read hold at FF 6.7 ps better than sign-off on N3 (+5.3 against -1.35 ps).
- Threshold ECO on the routed database (``flow/vt_eco.tcl``, stage ``vt_eco``): the drivers of pins
  within 20 ps of the 320 ps slew limit, then every logic cell on the core clock's failing paths at SS,
  take their SLVT flavour (at most 20% of the cells); cells on hold paths at FF within 10 ps take a
  slower flavour where setup keeps 40 ps. A flavour has its cell's footprint and pin shapes, so no cell
  or wire moves and the route stays as it was. Flops, clock gates, clock cells, port buffers and
  everything on a path to or from a modem port are left alone.
- Sizing ECO (``flow/size_eco.tcl``, stage ``size_eco``): logic cells on the core clock's failing paths
  with an output slew over 80 ps take the next drive of their function; flops whose onward paths and
  hold can spare 25 ps get a buffer in front of their clock pin. The changed cells are legalised with
  every other cell locked, the nets on their pins lose their wires and are routed again.
- CI reads the router count of the sizing ECO where it routed again.
- The sizing ECO is taken back, and the stage hands on its input, where the core clock ends worse after
  its route than before it (added after run N6a, below).
- The layout of record is built at placer seed 4 (below).

ECO stages on layout N3 (run N3e)
---------------------------------

The two ECO stages on N3's routed database, everything before them unchanged:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (core_clk)
     - Hold at FF
     - Cells changed
   * - N3, routed and ECO-routed
     - -117.0 ps (TNS -6.4 ns)
     - +5.3 ps
     -
   * - threshold ECO, slew
     -
     -
     - 49 drivers to SLVT (86 pins within 20 ps of the limit)
   * - threshold ECO, setup, rounds 1 to 4
     - -65.1, -52.2, -50.7, -47.6 ps
     - +5.4 ps
     - 1,874, 369, 131, 84 cells to SLVT
   * - threshold ECO, hold
     - -47.6 ps
     - +5.4 ps
     - 3 cells to slower flavours; the packet store's misses at FF run flop to flop with no cell between
   * - sizing ECO, after its route
     - -43.5 ps (TNS -1.2 ns)
     - +5.5 ps
     - 56 cells one drive up, no marker after the route; no flop could spare a later clock

SLVT rose from 7.45% to 9.43% of the cells (``make slvt``). The lane and clock-tree checks read what
they read on N3 (the ECO stages leave the lanes and the clock cells alone): laser receive 78.8 ps and
laser transmit 98.4 ps at SS, core_clk 415.0 ps and 66.9 ps. The remaining misses are the windows' state
flops (window_q, empty, aged) and the arrival stage's block flags, whose paths are SLVT already and whose
capture clock comes up to 53 ps before the launch clock; the flops' onward paths keep 13 to 44 ps and
their hold at FF 15 to 26 ps, too little to lend.

New flow at four placer seeds (runs N5, N6a to N6d, N6t, N7)
------------------------------------------------------------

All from the netlist of record at 4 threads. N5 is the flow with the M7 grid, the sw_out_ready buffer
and the 12 ps hold margin and the threshold ECO only. N6a to N6d add the transmit cells at their pins
and both ECO stages, at seeds 1 to 4. N6t is N6c's placement with larger clock-tree clusters (40 sinks
within 60 um, against 24 within 40). N7 is the N6 flow with the M7 straps at the mesh pitch, which gives
N3's power grid and so N3's global placement (the same overflow and TNS at every iteration), at seed 3.
Setup is the worst of all path groups at SS; core_clk's own where it differs.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed core_clk
     - Markers after route, after ECO route
     - Setup routed, before the ECO stages
     - After threshold ECO
     - After sizing ECO (final)
     - Hold SS / FF
     - Laser rx / tx lanes at SS
     - core_clk insertion / skew at SS
   * - N5
     - -85.6 ps
     - 202, 0
     - -159.5 ps
     - -65.3 ps (core_clk -58.5)
     - (stage not in this run)
     - -3.7 / +1.7 ps
     - 125.0 / 125.3 ps
     -
   * - N6a (seed 1)
     - not kept
     - 68, 0 (three rounds)
     - -42.6 ps
     - -18.2 ps (core_clk -13.1)
     - -36.9 ps: its route made it worse
     - +3.8 / +10.0 ps
     - 77.8 / 78.2 ps
     - 394.8 / 48.2 ps
   * - N6b (seed 2)
     - -51.0 ps
     - 0, 0
     - -81.9 ps
     - -33.9 ps (core_clk -27.8)
     - -33.9 ps (core_clk -13.3), laser transmit output setup
     - +2.7 / +10.1 ps
     - 94.8 / 93.9 ps
     - 407.5 / 48.8 ps
   * - N6c (seed 3)
     - -121.0 ps
     - 51, 0
     - -112.4 ps
     - -66.4 ps
     - -62.8 ps
     - +15.1 / +4.2 ps
     - 62.8 / 85.7 ps
     - 423.4 / 71.2 ps
   * - N6d (seed 4)
     - -27.2 ps
     - 0, 0
     - -60.3 ps
     - -18.9 ps
     - -15.1 ps (TNS -0.52 ns)
     - +13.1 / +6.3 ps
     - 65.1 / 70.8 ps
     - 429.1 / 65.5 ps
   * - N6t (N6c, larger clusters)
     - -121.0 ps
     - 71, 0
     -
     -
     - -68.0 ps
     - +16.1 / +7.3 ps
     - 79.5 / 77.5 ps
     - 405.7 / 66.9 ps
   * - N7 (N3's grid and placement)
     - -55.9 ps
     - 0, 0
     - -144.6 ps
     - -29.6 ps (core_clk -27.0)
     - -29.6 ps (core_clk -16.7)
     - +19.4 / +3.3 ps
     - not measured
     - not measured

Read together:

- The transmit cells at their pins took the laser transmit lanes from 98.4 ps (N3) to 78.2 and 85.7 ps
  at seeds 1 and 3, within the 90 ps limit, and hold at SS, -18.4 ps on N3 through the laser pins, is
  met at every seed. At seed 2 a group of eight laser lanes (laser_tx_data[15] to [22]) shares a late
  leaf of laser_txc and trails the forwarded clock by 93.9 ps.
- The threshold ECO gains 24 to 115 ps wherever the routed layout misses by more; the sizing ECO gains
  up to 14 ps and once lost 24 ps through its route: on N6a a long net of the windows' block pointers
  was detoured and one window's state flop lost 62 ps (a fresh extraction of both databases, path from
  ptr_block[3] to window_q[1]). The stage now takes such a round back.
- Larger clock-tree clusters made the core tree worse (N6t against N6c), so the clusters stay.
- Seeds move the routed layout by 70 ps before the ECO stages (-42.6 to -112.4 ps) and by 48 ps after
  them (-15.1 to -62.8 ps). All four seeds end with no router marker, seeds 2 and 4 without an ECO
  round. Only seed 4 places core_clk within the target of about -34 ps (seed 1's placed report was
  overwritten by a later placement at another seed and is not known), and the laser receive lanes (62.8
  to 94.8 ps) miss their 50 ps limit at every seed: the rule of three seeds in four meeting the targets
  is not met, and the layout still rests on its seed.

Layout of record N6d
--------------------

The flow of this record at placer seed 4 and 4 threads, on the die and core of N3 (265.14 x 422.82 um,
62.51% utilization). Placed: 106,744 cells, core_clk -27.2 ps with ideal clocks. The route left no
marker and needed no ECO round. The threshold ECO took 17 slew drivers and 865 cells of failing paths
to SLVT and 4 cells to slower flavours, and setup at SS from -60.3 to -18.9 ps; the sizing ECO resized
5 cells and routed 13 nets again with no marker, to -15.1 ps (TNS -0.52 ns). Final, by the flow's
extraction: setup -15.1 ps at SS and +25.5 ps at FF, hold +13.1 ps at SS and +6.3 ps at FF. The worst
setup endpoints are the windows' empty flags (-15.1 and -8.5 ps), a window's f_seq bit, the fade input's
clock gate (-3.3 ps) and laser transmit lanes (-10.8 ps).

Own checks on N6d (run K2)
--------------------------

On the final database and netlist of N6d:

- scan-shift, reset-x (RTL and final netlist): PASS.
- idle-power: idle 3.98 mW against 35.75 mW under the bench's workload, 11.1% (limit 15%): PASS.
- slvt: 7.67% (limit 25%): PASS. outline: PASS. pin-order: the committed east pin order matches: PASS.
- lane-skew: FAIL at SS on the laser receive lanes (65.1 ps, limit 50), PASS at FF; laser transmit
  70.8 ps, E-band receive 32.9 ps and E-band transmit 99.7 ps at SS, all within their limits.
- clock-tree: FAIL at SS (core_clk insertion 429.1 ps, skew 65.5 ps), PASS at FF (283.3 and 41.3 ps).
- check-views: PASS; ``make handoff-files`` copied N6d's views to ``handoff/``.
- equivalence (``make equiv``): EQUIVALENT with scan_en held at 0.
- release-bound reads the RTL, which is unchanged since K1 (worst 11, 10 and 10 cycles); not rerun.

Run S15 (``signoff run --only rebuilt`` on N6d): PASS, 5 of 5 hand-off files equal to those just built.

Sign-off run S13 on N3
----------------------

``signoff run signoff/bnd.toml --record -j 8`` on layout N3 at commit 33f851a, the whole sign-off that
S12 had not finished. Lines of its report, as far as it had come when this record was written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock, rebuilt (5 of 5), size, design, structure, equiv, bench (20 of 20), coverage, crossings
         (11 of 11), placement, grid, gatesim (24 of 24), mutants, rtl, drc, lvs, parasitics, corners,
         macros, power, exceptions (3 of 3), clocks (40 of 40), constrained (19 of 19), sdc (25 of 25)
   N/A   antenna      the kit has no antenna rules
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 20 pins over; worst _110444_/A1 0.3752 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: sw_out_ready
   OPEN  slack        36 of 42 items passed
         fail setup/func/SS: -0.10703 ns, u_rx_path.u_arrival.b_same_ctx to
           u_rx_path.g_window[2].u_window.empty; 281 of 43410 endpoints miss
         fail output_setup/func/SS: -0.02946 ns, laser_txc to laser_tx_ctl[3]
         fail output_hold/func/SS: -0.015475 ns, laser_txc to laser_tx_data[27]
         fail hold/func/FF and hold/shift/FF: -0.00135 ns, u_pkt_store.u_ch2.rd_q[52] to spine_q[52]

crossings now passes, without the stale row that failed it in S12. Electrical and slack read what S12
read on the same layout. clocks, sdc, constrained and exceptions pass on N3 for the first
time in a whole run (the exceptions check notes the multicycle and false paths inside one clock that
need the project's proof or assertion, as in earlier runs). The run was stopped after 5 h 20 min,
before ir, routing, levels, goals, faults and record had reported, so runs/signoff.csv was not
written; the layout of record had moved on to N6d by then.

Sign-off run S14 on N6d
-----------------------

``signoff run signoff/bnd.toml --only slack,electrical -j 3`` on N6d (every mode and corner of those two
checks):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: sw_in_valid
   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.025376 ns, u_rx_path.read_slot[0] to u_rx_path.g_window[0].u_window.empty;
           12 of 43410 endpoints miss, by 0.07722 ns in all
         fail output_setup/func/SS: -0.004421 ns, laser_txc to laser_tx_data[44]; 47 of 520 endpoints miss
         fail hold/func/FF and hold/shift/FF: -8.5e-05 ns, u_rx_path.g_window[1].u_window.hits[35] to
           u_rx_path.u_arrival.b_arrived_block[13]/SI; 1 endpoint
   SIGNOFF PARTIAL

Against S12 and S13 on N3: setup at SS from -107.0 ps on 281 endpoints to -25.4 ps on 12, laser transmit
output setup from -29.5 to -4.4 ps, output hold at SS (-15.5 ps on N3) and slew (20 pins up to 375 ps on
N3) now met, hold at FF from -1.35 ps on 3 endpoints to -0.085 ps on one scan input, and the missing
port buffer moved from sw_out_ready (now buffered) to sw_in_valid. Sign-off read setup at SS 10 ps worse
than the flow's extraction here (-25.4 against -15.1 ps), where on N3 it read 10 ps better.

CI
--

Run C15 (``.ci/run`` on commit a45cc55, in a fresh clone) was started under ``env -i`` with only PATH
and HOME, which also cleared the machine's path of the flow installation: its signoff step passed
(design, bench, mutants and coverage) and every flow step failed at synthesis, unable to read the kit's
Liberty. It was not repeated for lack of time. On N6d's own build, ``make check-floorplan`` (PASS),
``make early`` (5 checks pass) and ``make equiv`` (EQUIVALENT) were run by hand; the slack and router
steps of CI read place.rpt, final.rpt and the ECO logs, whose negative figures stand in
``signoff/pending``.
