RTL mends for five defects, and layouts N8 to N11
=================================================

Every layout figure is at SS by the flow's extraction (``reports/final.rpt``, the ECO stages' logs and
the own checks) unless it says otherwise. Layouts are built at 4 threads.

What changed
------------

RTL, each mend with a test of the bench that failed before it (see Bench below):

- A release queue of exactly 512 entries was released twice. The room flags now hold the unread count
  to 511, so the pointer never stands on the slot of rd_seq, whose arrived bit the read of the cycle
  before has not yet cleared (reorder window; the release unit's bound check follows).
- Missing entries were skipped at one a cycle. A context's pointer now passes a run of up to four
  missing entries, then arrived ones, four in all, while its release queue is empty, in a timeout skip
  and in a re-base sweep alike; rd_seq moves past the lost run with it, and the lost counter takes 0 to
  4 a cycle.
- sw_in_ready and sw_out_valid acted at the first edge after rst_core_n fell. Each is now ANDed with a
  reset synchroniser of its own, asserted with the pin. The transmit read side and launch registers
  take their reset from the OR that the FIFO's read-side reset flop registers, a modem edge earlier,
  and the FIFO read is held off by it.
- THRESH (and TIMEOUT) acted one edge after the CTRL of the same transfer. CTRL now reaches its users
  through a copy loaded one edge after the others, so every field is in use from the same edge.
- Under sustained load the gearboxes flushed a partial word whenever the scheduler sent the waiting
  packet to the other path. A gearbox now flushes only while its transmit FIFO was under half full a
  cycle before (a registered flag of the FIFO).

Measured on the RTL with clear-sky weights, no duplication and a packet offered every cycle, after
both transmit FIFOs had filled (throw-away benches at CONTEXTS = 3 and 9, five clock phase sets):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - laser frames per word
     - 0.8234 to 0.8238
     - 0.8887 to 0.8890 (8/9)
   * - E-band frames per word
     - 0.2058 to 0.2059
     - 0.2222 to 0.2223 (2/9)
   * - packets accepted per core cycle
     - 0.5468 to 0.5470
     - 0.5902 to 0.5904
   * - burst into empty FIFOs, cycles to the first sw_in_ready low
     - 263 to 266
     - 297 to 302

Flow and CI:

- Every switch port gets a port buffer (sign-off run S14 found sw_in_valid without one, and the reset
  gates put logic at sw_in_ready and sw_out_valid).
- The placement report labels its slack with the corner it reads (slow).
- The sizing ECO prints ``router violations left`` only for a route that it keeps.
- CI's slack gate is keyed by stage, kind and corner and compares the figure, and its router gate reads
  the count of the layout handed on (``.ci/gates.sh``).

Bench
-----

Each mend has a test that the specification and the interface state, written without the mends'
code, that fails on the RTL before the mends and passes after them. The bench may have twelve runs,
so a run now takes several tests (``+test=a,b``), each from its own power-up reset with the scoreboard,
the sources, sinks, far ends and counters back at their starting state:

.. list-table::
   :header-rows: 1

   * - Run
     - New test
     - Before the mends
     - After
   * - reset_alone,reset_outputs
     - reset_outputs: sw_in_ready and sw_out_valid 0 from the assertion of rst_core_n and no transfer
       at the next edge; transmit lanes 0 by the edges that the interface's reset column gives
     - 44 errors (a transfer at the first edge in six of six trials; lanes not 0 in all eight transmit
       trials)
     - pass
   * - config,config_edge
     - config_edge: CTRL 0xD and THRESH 10 reloaded as 0xF and 255 by an hresetn pulse, twelve rounds,
       no frame flagged dup; a TIMEOUT write acts at the edge at which a CTRL written alike acts
     - 16 frames flagged dup; a missing packet kept one lookup after the CTRL edge
     - pass
   * - link,link_capacity
     - link_capacity: 8/9 and 2/9 frames per word and 0.5903 packets per core cycle within 1%, and at
       least 270 cycles of burst into empty FIFOs
     - 0.8235, 0.2060 and 0.5469; burst 265 cycles
     - 0.8889, 0.2223 and 0.5903; burst 300 cycles
   * - backlog,full_queue
     - full_queue: 518 and 519 packets held behind sw_out_ready, and 511 behind one late packet, each
       delivered exactly once
     - 196 packets delivered twice
     - pass
   * - restart,skip_rate
     - skip_rate: gaps of 1 to 511 skipped within TIMEOUT + 16 + n/4 + 20 cycles; re-base sweeps of 2 x 2,
       1 x 450 and 3 x 150 missing entries end within their Loss timeout bounds plus 12 cycles
     - gaps of 50 to 511 left 173 to 634 cycles after the lanes (bounds 149 to 264); sweeps 469 and 482
       cycles (bounds 141 and 174)
     - 136 to 250 cycles; sweeps 24.5, 131.8 and 148.7 cycles

The monitors of the switch ports now allow sw_in_ready and sw_out_valid to fall between edges only at
the assertion of rst_core_n, and the top checks both 10 ps after it: with the new gates removed from a
copy of the RTL, the bench fails. The "before" column was run in the simulator (Poppy) on the RTL before
the mends; the "after" column in Verilator through sign-off:

- Run B4, ``signoff run --only design,bench``: PASS, 12 runs in 27.45 s together, accept_pct 100 and
  release_pct 99.23.
- Run B5, ``signoff run --only mutants,coverage -j 4``: 27 of 30 mutants caught (bar 26) and 16 of 20
  in control logic (bar 14); lines 99.56% and branches 98.47%. Among the uncovered lines are some
  partial-skip cases of the reorder window's four-entry pass.

The new tests also pass at CONTEXTS = 9, from an uncommitted copy of the RTL with that default (the
bench cannot override parameters). Two earlier tests fail there, on the mended RTL and on the RTL
before it alike: loss (a gap skipped 30 cycles after the nearer entry arrived, and a lost count off by
one for context 1) and copies (55 packets of context 8 never delivered in the nine-context fill, which
are its drops for want of a cell, a rule the scoreboard does not have). Both stand as misses of the
bench at nine contexts.


Layouts
-------

The synthesised netlist of the mended RTL has 86,427 cells (86,962 before), 18,644 of them registers.
Two placer seeds ran side by side on the flow before this record's flow changes, and a third was
started once N9 had been stopped:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - After the tree (core_clk)
     - Global route overflow after repair
     - Detailed route
     - Result
   * - N8
     - 4
     - -94.1 ps
     - 2,291 tracks, rerouted to none
     - 0 markers after 16 passes
     - signed off in part (S16)
   * - N9
     - 1
     - -71.8 ps
     - 5,009 tracks
     - 15,095 markers at the fourth pass (15 minutes for the third)
     - stopped
   * - N10
     - 2
     - -131.9 ps
     - not reached
     - not reached
     - stopped in the repairs on the global route, at -78.1 ps there against N8's -26.1 ps
   * - N11
     - 4
     - -72.8 ps
     - rerouted to none
     - 0 markers
     - layout of record

N11 is N8's flow with the scan output buffers and the sizing ECO's slew step (below). Its global
placement is N8's; the buffers go in after it.

.. list-table::
   :header-rows: 1

   * - Step
     - N8: setup at SS (core_clk)
     - N11: setup at SS (core_clk)
   * - placement, ideal clocks
     - -630.2 ps over all groups (core_clk -58.1 ps)
     - -630.2 ps (core_clk -52.3 ps)
   * - routed (the ECO stage found no marker to mend)
     - -78.3 ps (-78.3 ps)
     - -70.0 ps (-70.0 ps)
   * - threshold ECO
     - -55.3 ps (-23.0 ps): 49 slew drivers, 1,036 cells to SLVT
     - -39.1 ps (-14.0 ps): 48 slew drivers, 836 cells to SLVT
   * - sizing ECO
     - -55.2 ps (-23.0 ps): 5 cells one size up, routed again with no marker
     - taken back (below)
   * - final, other corners
     - hold +13.9 ps at SS; setup -5.6 ps and hold +0.4 ps at FF
     - hold -8.4 ps at SS; setup +9.1 ps and hold +6.2 ps at FF

On N8 the worst core_clk path was a window's aged flag from the timeout limit
(u_cfg_sync.cfg_timeout_less to g_window[2].aged, -23.0 ps); on N11 it is the allocator's offer_bank
flags (-14.0 ps). The rest of the setup miss at SS, and the hold miss of N11, is the laser transmit
lanes against laser_tx_clk: the lanes' selects hang on about fifteen leaves of the laser_txc tree whose
arrivals spread over 44 ps on N8 (lanes at the pins 298 to 342 ps after the edge), and the lanes switch
through the output cell's inverted select where the forwarded clock takes its direct arc. On N8 every
lane trailed the clock (115.2 ps at worst by the lane-skew check); on N11 the worst trails by 99.1 ps
and four lanes lead it by more than the hold budget allows.

The sizing ECO's slew step was tried twice on N11, and both rounds were taken back, since core_clk
ended worse after the stage's route than before it:

.. list-table::
   :header-rows: 1

   * - Slew step
     - Cells changed
     - core_clk after the route
   * - the driver one size up, flops included
     - 25 drivers, then 9 (flops among them), and 8 cells on failing paths
     - -66.3 ps (from -14.0 ps)
   * - the driver one size up, and a BUFx4 in front of a flop's loads
     - 28 drivers or buffers, then 9, and 8 cells on failing paths
     - -105.9 ps

The second form keeps every clock net's wires, so the route of the data nets themselves costs the core
clock; the flow keeps it, and it is taken back on N11, whose layout is the threshold ECO's.

Own checks
----------

Run K3 on N11, and the same layout checks on N8:

.. code-block:: text

   clock-tree   N11 SS: core_clk insertion 440.8 ps (limit 380), skew 66.4 ps (limit 60)          FAIL
                N11 FF: core_clk 296.1 / 41.9 ps; modem clocks 149.0 to 283.9 ps at SS
                N8  SS: core_clk 410.0 / 62.2 ps; FF 271.3 / 41.8 ps                                FAIL
   lane-skew    N11 SS: laser_rx 120.0 (limit 50), eb_rx 56.1, laser_tx 99.1 (limit 90),
                        eb_tx 109.1                                                               FAIL
                N11 FF: laser_rx 53.9 (limit 50), eb_rx 23.1, laser_tx 51.1, eb_tx 63.8              FAIL
                N8  SS: laser_rx 84.0, eb_rx 34.4, laser_tx 115.2, eb_tx 102.9; FF all within       FAIL
   slvt         N11: 9,688 of 126,928 cells (7.63%), limit 25%; N8 7.67%                           PASS
   outline      N11: die 265.140 x 422.820 um, core 262.980 x 420.660 um, utilization 62.74%     PASS
   pin-order    410 east pins, handoff/bnd_east_pins.txt matches (N8 and N11)                      PASS
   check-views  abstract, Liberty at SS and FF, both modes' constraints (N8 and N11)               PASS
   equiv        eqcheck: EQUIVALENT (exit 0), final netlist against the RTL (N8 and N11)           PASS
   floorplan    N11: 24 chains, 18,624 flops, windows in the south band                          PASS
   scan-shift   N11: 24 chains, 18,624 flops shift through                                       PASS
   reset-x      N11 final netlist: no output unknown after reset                                 PASS
   idle-power   N11: idle 4.530 mW, workload 37.164 mW, 12.2% (limit 15%)                        PASS
   release-bound mended RTL: worst 11, 10 and 10 cycles in workload, loss and copies (limit 12)  PASS

On N8 the idle-power check failed before the bench's port monitors were brought to the mended RTL: the
idle run stopped on "sw_in_ready changed between clock edges" at a core reset.

Sign-off runs S16 on N8 and S17 on N11
--------------------------------------

``signoff run signoff/bnd.toml --only slack,electrical -j 4`` on each layout (every mode and corner of
those two checks). On N11:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 2526 s
         fail slew/func/SS: 17 pins over; worst max_length58497/A 0.4688 ns (at most 0.32),
           rebuffer38191/Y 0.4339 ns
         fail slew/func/TT: 2 pins over; worst max_length58497/A 0.345 ns, _094716_/B1 0.3306 ns
         fail slew/shift/SS and slew/shift/TT: as in func
   OPEN  slack        38 of 42 items passed, 2526 s
         fail setup/func/SS: -0.023532 ns, u_rx_path.u_alloc.g_bank[0].count[0] to
           u_rx_path.u_alloc.offer_bank[8]; 6 of 43432 endpoints miss, by 0.0944 ns in all
         fail output_setup/func/SS: -0.032454 ns, laser_txc to laser_tx_data[15]; 131 of 520 endpoints miss
         fail output_hold/func/SS: -0.005739 ns, laser_txc to laser_tx_data[100]; 8 of 520 endpoints miss
         fail output_setup/func/TT: -0.002577 ns, laser_txc to laser_tx_data[15]; 16 of 520 endpoints miss
   SIGNOFF PARTIAL

.. list-table::
   :header-rows: 1

   * - Item
     - S16 on N8
     - S17 on N11
   * - setup, func at SS
     - -23.9 ps, 5 endpoints (a window's aged flag from the timeout limit)
     - -23.5 ps, 6 endpoints (the allocator's offer_bank flags)
   * - laser transmit output setup at SS / TT / FF
     - -47.7 / -18.5 / -2.1 ps (132 / 34 / 12 lanes)
     - -32.5 / -2.6 ps / met (131 / 16 lanes)
   * - laser transmit output hold at SS
     - met
     - -5.7 ps (8 lanes)
   * - hold at FF, func and shift
     - -0.24 ps on one scan input
     - met
   * - slew at SS / TT / FF
     - 37 / 7 / 1 pins, up to 456 ps
     - 17 / 2 / 0 pins, up to 469 ps
   * - port buffers
     - scan_out[15] and scan_out[23] on logic nets
     - met

Sign-off read the core clock's setup 10 ps worse than the flow's extraction on N11 (-23.5 against
-14.0 ps), and about as the flow did on N8 (-23.9 against -23.0 ps). The laser transmit output setup at
SS is 6.6 ps better in sign-off than in the flow on N11 (-32.5 against -39.1 ps), and its output hold
2.7 ps better (-5.7 against -8.4 ps).

Further sign-off checks on N11
------------------------------

- S18, ``--only rebuilt``: PASS, the five committed hand-off files equal a rebuild from N11's views.
- S19, ``--only size,structure,equiv,crossings,rtl,clocks,sdc,constrained,exceptions -j 4``: size,
  structure, equiv, crossings (11 of 11, the two new reset synchronisers of the switch port gates
  among the reset crossings) and rtl pass.  clocks, sdc, constrained and exceptions had
  not reported after 80 minutes, and the run was stopped (in C16, the early sign-off on the placed N11 passed sdc,
  constrained and exceptions).

CI
--

Run C16, ``.ci/run`` in a fresh clone of commit 9b8747a with an empty HOME: CI PASS in 62 minutes. Its
flow rebuilt N11 with the same figures (slow setup -39.1 ps, TNS -3484.8 ps; slow hold -8.4 ps; fast
setup +9.1 ps; fast hold +6.2 ps), and the new gates passed on the rows of ``signoff/pending``. Its
sign-off step passed design, bench (whose runs took 43 s in all there, against 27.45 s in B4), coverage
and mutants, with these survivors, which the bars allow and no test yet catches:

.. code-block:: text

   survivor 1 (all): rtl/cell_alloc.sv:386: fill_bank[0] inverted in 'fill_bank + 4'd1'
   survivor 11 (all): rtl/rx_path.sv:448: g_window[2].busy stuck at 1 in '|window_busy'
   survivor 26 (all): rtl/lib/bnd_reset_sync.sv:41: u_core_rst.scan_mode stuck at 1 at u_gate_rst.u_select
   survivor 91 (control): rtl/bnd_pkg.sv:103: bit 9 of a carry term stuck at 0 in g_window[1].aged_timer
   survivor 97 (control): rtl/reorder_window.sv:354: clear_all_dup inverted in a group enable
   survivor 107 (control): rtl/reorder_window.sv:326: ptr_bits[7] stuck at 1 in the lost run's spill
   survivor 110 (control): rtl/bnd.sv:506: a window group's clock gate reset inverted for rx_drain

Survivors 97 and 107 lie in the logic of the four-entry lost pass.

CI gates
--------

The gates of ``.ci/gates.sh`` were run on doctored reports (a pending row route_setup_slack_slow of
-15.1 ps, a routed setup of -60.0 ps at SS and -10.0 ps at FF, and a sizing ECO round taken back over
an ECO route with three markers). Each gate failed:

.. code-block:: text

   pending: place setup at slow -600.0 ps (place_setup_slack_slow lists -630.2 ps)
   route setup at slow: -60.0 ps, worse than the -15.1 ps that route_setup_slack_slow lists
   route setup at fast: -10.0 ps, and signoff/pending has no row route_setup_slack_fast
   slack rc=1
   3 router violations, and signoff/pending has no row route_violations
   routing rc=1

A report without its fast lines also failed (``final.rpt has no slow hold line``). The gate before this
change passed the first case, since it only looked for the key route_setup_slack, and read the sizing
ECO's count in the last.

Not run
-------

- No whole sign-off ran on N8 or N11: routing, drc, lvs, ir, clocks, crossings, gatesim, rebuilt and
  the other layout checks are unknown on N11.
- N9 and N10 were stopped before their routes ended, so three seeds were not compared after routing.
- The bench's "before" results are from the simulator (Poppy); Verilator was not built on the RTL before
  the mends.
- Gate-level simulation (sign-off's gatesim) has not run with the bench's tighter reset checks.
- No layout was tried for the laser transmit lanes' select tree, which both layouts need.
