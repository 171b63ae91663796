Power grid above M6, scan order, receive lanes and port buffers: runs F3 to F5, sign-off runs S4 to S6
======================================================================================================

Runs at CONTEXTS = 3, SS unless stated. F3 is the flow of commit 3e144c0 on the frozen RTL (commit
06fdd22). Trials start from F3's placement or tree database and change one stage.

Power grid above M6 (run F3)
----------------------------

Sign-off run S3 found 293 M7.W.2 (M7 wider than 0.64 um) and 3,194 V6.S.1-2-3 (V6 cuts under 45 nm apart)
markers. Both came from the grid's stacked vias from the M6 straps to the M9 mesh: the via left an M7
pad as wide as the 1.6 um M9 strap, and its V6 cuts are bars 0.288 um long placed at the pitch that we
gave for square cuts (0.322 um, 34 nm apart). We put M7 straps of 0.544 um under the M9 straps and join
M6 to M7 with cuts at 0.34 by 0.08 um, then M7 to M8 and M8 to M9 as before. The kit's deck run on the
power grid alone (its upper-layer rules, on a GDS of the grid stage) found 1,237 M7.W.2 and 12 V6.S.1-2-3
markers before and none after.

The M7 straps block fewer vertical tracks than the old pads did, and the route closed further:

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - Router markers after detailed route
     - 187 (24 rounds)
     - 52 (14 rounds)
   * - Router markers after the ECO route
     - 61
     - 19
   * - Setup WNS, TNS (SS)
     - -278.4 ps
     - -267.1 ps, -336.8 ns
   * - Hold WNS (SS, FF)
     - -70.6 ps, -0.5 ps
     - -80.7 ps, -6.1 ps
   * - Window registers, median height
     - 79.4 um
     - 82.6 um
   * - core_clk insertion and skew, SS (clock-tree check)
     - 512.7 ps, 121.3 ps
     - 485.0 ps, 81.0 ps

Sign-off run S4
---------------

``signoff run signoff/bnd.toml --record -j 6`` on the layout of F3. Lines of the report:

.. code-block:: text

   PASS  lock, size, design, structure, bench (20 of 20), coverage, equiv, gatesim (24 of 24), rtl, placement
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  lvs          fail pending/*: nothing fails under the pending row bnd:lvs: remove the row
   OPEN  electrical   fail slew/func/SS: 48 pins over; worst _118991_/B 0.4417 ns (at most 0.32)
                      fail port_buffers: 97 ports meet logic with no buffer or pad between: rst_eb_tx_n,
                      rst_laser_rx_n, rst_laser_tx_n, sw_in_data[0], sw_in_data[10] and 92 more
   PASS  parasitics
   OPEN  slack        fail setup/func/SS: -0.25183 ns, u_rx_path.read_slot[8]$_SDFFE_PP0P_/QN to
                        u_rx_path.g_window[0].u_window.empty$_SDFF_PP1_/D; 4899 of 42770 endpoints miss
                      fail output_setup/func/SS: -0.081396 ns, u_rx_path.u_release.g_skid[4].entry[242]$_DFFE_PP_/QN
                        to scan_out[0]
                      fail output_hold/func/SS: -0.069848 ns, u_laser_tx.fall_n[66]$_DFF_N_/QN to laser_tx_data[66]
                      fail hold/func/FF: -0.005893 ns, u_pkt_store.u_ch2.wr_q[108]$_DFF_P_/QN to
                        u_pkt_store.u_ch2.g_bank[5].u_cell.u_ram/wd_in[108]
   PASS  corners
   FAIL  crossings    fail synchroniser/u_laser_rx.u_fifo.wgray: u_laser_tx.u_fifo.wgray[0] to
                        u_laser_tx.u_fifo.g_sync.u_wptr_sync.stage[0][0]: stage 1 of 2 ... feeds scan_out[20]
   PASS  grid
   FAIL  drc          fail pending/*: nothing fails under the pending row bnd:drc: remove the row
   PASS  power
   PASS  exceptions   note: ... the multicycle paths ... at constraints/interfaces.sdc:49, 50, 64, 65
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.039392 ns (at most 0.034), u_tx_sched.s_data[114]$_DFF_P_/CLK
                        at 0.3822, mean 0.4216; 520 of 2435 port registers over
                      fail port_skew/func/TT/core_clk: 0.034242 ns (at most 0.034)
   PASS  constrained, sdc
   PASS  ir           (VDD 2.14%, VSS 2.85%)
   PASS  macros
   OPEN  routing      fail rules/Metal_Spacing/M4: 19 ... _018613_ and inst:u_rx_path.u_desc.g_ram[5].u_ram.u_ram
   PASS  goals
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bnd (not signed off): 20 passed; failed: crossings, drc, lvs; open: mutants, routing, slack,
     clocks, electrical

The run took 3 h 32 min at 6 cores, most of it in the timing audits of the clocks and exceptions checks.

The drc and lvs checks fail only because the pending list still held rows for them: nothing fails under
those rows, and they are removed. The 19 routing markers are M4 spacing faults between signal wires and
the descriptor macros' pins. The drop on VSS rose from 2.30% (S3) to 2.85%, since M6 now reaches the mesh
through the narrower M7 straps. The other misses lead to the changes below.

Changes for run F4
------------------

Scan chain order
   The chains followed one serpentine through the die and were cut into equal parts, so a chain could end
   anywhere, while every scan port is on the south edge. Chain 0 ended 450 um from ``scan_out[0]``, with 18
   inverters on the way (-206 ps after the tree in F3, -81 ps at sign-off). Each chain now takes a vertical
   strip with an equal share of its group's flops, up the strip's west half and down its east half, so that
   both of its ends lie at the south edge. On F3's global placement the worst scan output went from -141 ps
   to +1.6 ps at placement, and the placed TNS from -301.9 to -243.8 ns.

A chain that ends on a synchroniser's first stage
   The stitch moves a first stage away from a chain's end, but it traced a flop's data input through
   buffers only. The write pointer's first stage on laser_txc takes the Gray bit through an inverter, so the
   check did not see it, and chain 20 ended there (crossings, S4). The trace now passes inverters too.

Receive lanes
   The laser receive lanes matched their clock within 33 ps at FF but trailed it by up to 160 ps at SS (own
   lane-skew check on F3). Hold repair padded the lanes with chains of six to nine RVT buffers. From FF to
   SS a lane's delay grew 2.1 times (``laser_rx_data[0]``, 104.6 to 218.6 ps), its capture clock's 1.6
   times (91.8 to 146.4 ps), whose tree is built of SLVT buffers. The lanes'
   buffers now take their SLVT twins after each hold repair, and the repair pads again what that gave away,
   for three rounds. With SLVT lanes, less padding is wanted, so the layout's hold window of the laser
   lanes was widened. Trials on F3's placement, judged by the lane-skew check at the tree (estimated wires):

   .. list-table::
      :header-rows: 1

      * - Run
        - Lane buffers
        - Laser, E-band window (ps)
        - Laser worst skew, SS / FF (ps)
        - Laser mean skew, SS (ps)
        - E-band worst skew, SS (ps)
      * - F3 tree
        - RVT
        - 35, 90
        - 113.4 / 42.7
        - 87.0
        - 71.8
      * - L1
        - SLVT
        - 35, 90
        - 140.6 / 47.2
        - 77.3
        - 79.9
      * - L2
        - SLVT
        - 70, 90
        - 68.0 / 44.4
        - 38.0
        - 82.5
      * - L3
        - SLVT
        - 50, 65
        - 137.1 / 41.7
        - 53.3
        - 58.8

   F4 takes 70 ps for the laser lanes and 65 ps for the E-band lanes. At 70 ps two groups remain: lanes
   that hold repair padded, which still trail the clock at SS, and lanes with no padding at all, whose pins
   are far from their flops and which lead the clock by up to 62 ps. No single window brings both under 50
   ps; a capture clock branch of its own for the lane flops would.

Port buffers
   Sign-off counted 97 ports that meet logic at the pin: the switch data inputs (which meet the input
   multiplexers) and three resets (which meet the synchronisers' reset pins). Every port but the clocks, the
   scan ports and the switch outputs and controls now gets a port buffer, the receive lanes included, whose
   buffer becomes the first of the lane's hold padding.

Trials that were not kept
-------------------------

- G1, clock gates split by location before the tree (each gate copied for every group of at most 24 sinks
  within 40 um; 1,194 copies): core_clk latency at the tree 378 to 410 ps (F3: 379 to 402), setup WNS
  -203.6 ps (F3: -205.8), hold WNS -102 ps (F3: -81). The gates then saw the clock 130 ps before their
  registers (F3: 315), but the register tree grew deeper by as much.
- C1, the tree builder's own copies of clock gates (``-clone_clock_gates``): latency 403 to 428 ps.
- R1, the tree evened out on the routed design of F3 (``repair_clock_tree``, with and without timing):
  no cell changed, and core_clk's skew by the tool stayed at 91.8 ps.
- W3, RTL changes for placed timing on six paths (the switch output registers held by their clock gates
  alone, split position checks in the arrival stage, a one-hot slot choice in the allocator, two window
  compares and the skid pointer): core_clk at placement went from -171.2 to -132.1 ps (TNS -109.6 to -16.6
  ns, failing endpoints 2,730 to 554), and the bench passed. The window registers moved to a median height
  of 177.9 um, and the detailed route left 3,148 markers after the ECO route (F3: 19), so the RTL stays as
  frozen. The changes wait for a floorplan whose routing does not hang on where the placer puts the
  windows.

Laser transmit hold
   The output hold miss (-70 ps at SS in S4) is the path from a launch flop through its lane cell's data
   pin. The flop changes on the edge at which the cell switches to it, while the cell still shows the other
   phase, so that path cannot move the pin until the select follows about 130 ps later. No exception is
   written for it, because nothing yet times the order of data and select at the cell; the miss stays in
   the pending list.

Run F4
------

F4 is the flow of commit 8048ae4 on the frozen RTL. Its placement ran at 3 threads and its later stages
at 9 (the flow's default is 8), so a run at the default count may differ. The intermediate runs share
its placement and differ from the tree on:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Laser rx skew SS / FF (ps)
     - E-band rx skew SS / FF (ps)
     - Setup WNS SS / FF (ps)
     - Markers
   * - F4c
     - lane buffers swapped up to the first fork, windows 70 and 65 ps
     - 139.7 / 54.9
     - 95.2 / 36.7
     - -115.7 / -9.6
     - 21
   * - F4d
     - inverters swapped too, last round without repair
     - 173.1 / 68.8
     - 120.1 / 55.6
     - -122.0 / -9.6
     - 23
   * - F4e
     - every branch of a lane swapped
     - 115.8 / 58.4
     - 120.1 / 55.6
     - -120.5 / -9.5
     - 19
   * - F4
     - windows 100 ps for both ports
     - 104.1 / 49.2
     - 49.2 / 16.5
     - -168.2 / -72.9
     - 19

In F4c and F4d the swap stopped where a lane forks to its rising and falling capture flops, or at an
inverter pair that setup repair had put in, and the RVT padding behind it stayed. With every branch
swapped (F4e) the lanes still trailed their clock at FF by about 35 ps, well beyond what the 70 ps and
65 ps windows ask, so F4 widens both windows to 100 ps. The worst setup path after routing moved from the
release pointers (F4e) to the store's read channel registers (F4), though the two runs differ only in the
receive lanes' padding.

The own checks on F4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - pass, 24 chains, 18,562 flops
   * - reset-x
     - pass
   * - idle-power
     - pass, 12.7% (idle 4.751 mW, workload 37.445 mW)
   * - slvt
     - pass, 3.12%
   * - outline
     - pass, core 300.888 x 481.410 um, 1.600, utilization 47.88%
   * - pin-order
     - pass, ``handoff/bnd_east_pins.txt`` unchanged
   * - clock-tree
     - fail: core_clk insertion 487.8 ps and skew 72.4 ps at SS (F3: 485.0 and 81.0), 323.5 and 40.1 ps at
       FF; modem trees 133 to 165 ps at SS
   * - lane-skew
     - fail: laser receive 104.1 ps at SS, laser transmit 136.9 ps at SS (F3: 160.0 and 160.7); FF within
       every limit

At placement, core_clk misses by 113.7 ps (F3: 171.2 ps), with the scan order and the port buffers as
the only changes ahead of the tree; the worst path is now the allocator's offer register. After routing, setup is -168.2 ps at SS and -72.9 ps at FF
(TNS -86.8 ns, F3: -336.8 ns), hold -51.5 ps at SS and -0.3 ps at FF.

Sign-off run S5 and run F5
--------------------------

S5 ran the crossings, electrical, slack, drc, lvs and routing checks on the layout of F4 (the whole
sign-off takes three and a half hours). It was stopped once the first three had reported, to make room
for F5:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   OPEN  crossings    fail reset/u_core_rst.chain[1]: u_core_rst.chain[1] to u_eb_rx.u_fifo.u_rrst_sync.stage[0]:
                        stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else, and feeds
                        scan_out[22], u_eb_rx.u_fifo.u_rrst_sync.stage[1]
   PASS  drc          3 of 3 items passed

The read-side reset synchroniser of the E-band FIFO takes its input through a gate from the core reset,
and the stitch's test of a chain's last flop looked through buffers and inverters only. The test now
searches six cells deep through any logic for a flop of another clock (commit 9716a1a). In F5 chain 22
ends on the synchroniser's second stage, and chain 5, which had ended on a first stage of the
configuration transfer's reset synchroniser in F4, ends elsewhere.

F5 differs from F4 in the last flops of a few chains. Its figures: core_clk -134.7 ps at placement (F4:
-113.7 ps); after routing setup -93.9 ps at SS and -15.5 ps at FF (TNS -26.0 ns), hold -69.1 ps at SS
and -4.5 ps at FF; 2 gcell edges over in global route and 20 router markers after the ECO route (19 M4
spacing faults at SRAM pin edges and one M4 short at a macro pin). CI runs in a clean clone with an empty
HOME rebuilt F4 (commit e6229a2) and F5 (commit 78d5e96) to the same figures, and passed.

The own checks on F5: scan-shift, reset-x, idle-power (12.8%), slvt (3.10%), outline (utilization
48.03%) and pin-order pass. clock-tree fails on core_clk's insertion of 433.0 ps at SS (skew 56.6 ps;
284.2 and 34.6 ps at FF). lane-skew fails: laser receive 109.2 ps at SS and 54.5 ps at FF, laser transmit
149.1 ps at SS; the E-band lanes are within 48.6 ps (receive) and 105.1 ps (transmit) at SS.

Mutant runs M1 and M2
---------------------

``signoff run signoff/bnd.toml --only lock,design,bench,mutants`` on the frozen RTL, before (M1) and
after (M2) the tests of commit fd3a3a3:

.. code-block:: text

   M1   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); control: 14 of 20
   M2   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent); control: 14 of 20

Mutant 0 (a window's age limit) is caught by the loss run, which now sends a missing packet exactly
TIMEOUT and TIMEOUT + 1 cycles behind its successor, and mutant 3 (the register interface's write wait)
by the reset_cross run, which posts a write at once after hresetn. Mutant 25 repeats a reset that the
synchroniser already asserts, mutant 9 holds the receive path's clock gate open, and mutant 1 changes
the allocator's fill rotation, which moves release beats by a cycle or two in an order that the
specification leaves free. The bench's 12 runs took 28.5 s in M2.

Sign-off run S6
---------------

The crossings, electrical, slack, drc, lvs and routing checks on the layout of F5:

.. code-block:: text

   FAIL  crossings    fail pending/*: nothing fails under the pending row bnd:crossings: remove the row
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

The crossings row is removed. The electrical, slack and routing checks had not reported when this record
was written.
