RTL timing at placement, runs R1 to R12
=======================================

Runs: synthesis and placement of the full design (``make place reports``) at CONTEXTS = 3, SS, ideal
clocks, with setup repair in the placement stage. Each run took the RTL with the changes listed for it
below, and the flow files as they stood in the working tree at the time. Besides ``place.rpt`` and
``place_named.rpt``, every run except R11 has a report of its 3,000 worst core_clk endpoints, written
from the placed database. The final pair, R12 and B12, ran the RTL of commit ea30820 and the RTL
before it (commit 86dedcc) under the same flow files.

Cause
-----

Run P3 left core_clk at -201 ps, and its worst endpoints were in the receive path: the windows' timer
reference (``f_time``, -201 ps), the room flags, the release loop (``ptr_bits``, -167 ps), the
descriptor macros' enables (-140 ps) and the deframers' valid flags (-134 and -143 ps). The counter
snapshot missed the path delay group by 100 ps. Most of these paths were logic depth, not wire. The
loop read the arrived bits at the pointer through a 512-way AND-OR of the one-hot pointer, synthesis
shared 16-bit subtractions between compares or built them as ripple chains of full adders, the
arbiter and allocator chose through priority chains, and the CRC over 280 bits ended at a valid flag.
Wide fanout added buffer trees on top, which the later runs exposed one at a time.

Flows and runs
--------------

The flow changed four times during the series, so only runs on one flow compare:

- F0: the flow of run P3.
- F1: routability-driven placement and the first of the floorplan changes.
- F2: F1 with padding on the receive path's registers.
- F3: F2 with the padding raised from 4 to 6 sites.
- F4: the floorplan runs' settings (52% outline, density 0.45, pin keep-outs of 4 µm, six sites of
  padding), as in the working tree when the final pair ran.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - core_clk WNS (ps)
     - TNS, all groups (ns)
     - Cells
   * - B1
     - HEAD
     - F1
     - -239.4 (``f_seq``)
     - -679.2
     - 126,869
   * - R1
     - changes 1 to 5
     - F0
     - -228.8 (``rd_cell``)
     -
     -
   * - R2
     - 1 to 6
     - F1
     - -135.4 (``b_dup_block``)
     - -304.7
     - 126,900
   * - R3
     - 1 to 11
     - F1
     - -193.7 (``room_q``)
     - -426.9
     -
   * - R4
     - 1 to 15
     - F1
     - -304.8 (``b_addr``)
     - -600.6
     -
   * - R5
     - 1 to 18, without the stage A map of 12
     - F1
     - -127.5 (``pending_end``)
     - -313.0
     - 131,235
   * - R6
     - 1 to 23
     - F1
     - -212.7 (``offer_reg_cell``)
     -
     -
   * - R7
     - 1 to 25
     - F2
     - -113.1 (``b_dup_block``)
     - -209.6
     - 112,650
   * - R8
     - 1 to 30
     - F2
     - -127.2 (``aged``)
     - -216.7
     - 114,775
   * - R9
     - 1 to 33
     - F3
     - -163.0 (``window_q``)
     - -335.6
     -
   * - B10
     - HEAD
     - F3
     - -247.7 (``aged``)
     - -524.0
     - 125,806
   * - R10
     - 1 to 35
     - F3
     - -121.5 (``room_q``)
     - -245.9
     - 115,407
   * - R11
     - 1 to 38
     - F3 or later, no baseline
     - -171.5 (``b_out_of_range``)
     - -226.0
     - 116,471
   * - B12
     - HEAD
     - F4
     - -193.9 (``room_q``)
     - -513.7
     - 126,983
   * - R12
     - 1 to 39
     - F4
     - -167.2 (``aged``)
     - -230.2
     - 119,077

R4 was worse because the descriptor map of change 12, moved into stage A, sat behind the
arbitration's 36-load select, and because synthesis built three 16-bit sums (``now - near_time``,
``update_seq - ptr_seq``, ``seq - ptr_seq``) as ripple chains that cost 400 to 600 ps at placement.
The stage A part of change 12 was taken back, and change 22 writes those differences as a carry-prefix
network. A side run on the RTL of R5 with the core_clk setup uncertainty raised to 170 ps for
synthesis only gave -146.4 ps and 135,717 cells, so a synthesis margin alone does not close the gap.

The placed slack moves by 50 to 100 ps between placements of the same RTL and flow, so a single
run's gain below that says little about one change.

Changes
-------

Each change answers one report line. B12 and R12 give the worst slack of the same register group in
the final pair (ps). "New" marks a register that the HEAD RTL does not have, and "> x" a group that is
not among the report's 3,000 worst endpoints, whose last one has slack x.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 16 10 10

   * - No.
     - Change
     - Report line that called for it
     - Files
     - B12
     - R12
   * - 1
     - Snapshot select decoded into one registered flag per counter, value captured a cycle later
     - ``u_stats.snap_q[31]/D -100.35`` (P3, path delay group)
     - stats, cfg_sync, bnd
     - -123.1
     - +146.3 (group)
   * - 2
     - Eight entries from the pointer read a cycle ahead into ``window_q``, the loop picks four
     - ``g_window[1].u_window.g_group[6].ptr_bits[4]/D -166.74`` (P3)
     - reorder_window
     - -148.9
     - +19.3
   * - 3
     - Timer reference compares as a 9-bit compare and 7-bit equalities (``within_512``)
     - ``g_window[1].u_window.f_time[14]/D -201.48`` (P3)
     - reorder_window
     - -187.2
     - -121.5
   * - 4
     - Descriptor arbiter decodes each request to its macro first
     - ``u_desc.g_ram[1].u_ram.u_ram/ce_in -139.51`` (P3)
     - rx_desc_banks
     - -143.7
     - +3.8 (``addr_in``)
   * - 5
     - Skid entry for sw_out kept as a registered one-hot flag
     - ``u_release.sw_out_data[194]/D -17.37`` (P3)
     - release_unit
     - -10.3
     - -12.4
   * - 6
     - Release unit's own copy of the written bank, one-hot round robin
     - ``u_release.rd_cell[4]/D -228.77``, ``room_q[3]/D -221.42`` (R1)
     - rx_arrival, rx_path, release_unit
     - -145.1, -193.9
     - -33.9, -31.4
   * - 7
     - Frames queued with their check byte, compared in stage A
     - ``u_eb_rx.u_deframer.u_queue.frame_valid/D -142.51`` (P3)
     - frame_queue, frame_check, both deframers and rx units, bnd, rx_path, rx_arrival
     - -141.6
     - +30.1
   * - 8
     - Pointer's block flags as a register, rotated at a block boundary
     - ``g_window[0].u_window.window_q[5]/D -175.98`` (R1)
     - reorder_window
     - new
     - -125.2
   * - 9
     - Timeout limit loaded as max(TIMEOUT, 1) - 1
     - ``g_window[0].u_window.aged/D -130.93`` (R2)
     - cfg_sync, bnd, rx_path, reorder_window
     - -169.7
     - -167.2
   * - 10
     - First-arrived search by one-hot next group and by bytes
     - ``g_window[1].u_window.result_slot_q[0]/D -130.81`` (R2)
     - reorder_window
     - -164.2
     - -39.8
   * - 11
     - 32-bit header copy in the frame queue for the header decode
     - ``u_arrival.b_dup_block[17]/D -135.41`` (R2)
     - frame_queue to rx_arrival
     - -140.2
     - -88.8
   * - 12
     - Timer requests mapped to macros per window before the round robin
     - ``u_rx_path.timer_macro -100.73``, ``u_arrival.desc_macro -105.70`` (R2)
     - rx_path
     - -125.2, -80.1
     - -8.7, -102.4
   * - 13
     - Allocator round robins and emptiest-slot choice as parallel one-hot picks
     - ``u_alloc.request_fresh -112.05`` (R2)
     - cell_alloc
     - -158.7
     - -84.9
   * - 14
     - Next head cell and ready flag registered, clash compares a cycle ahead against all four offers
     - ``g_window[0].u_window.room_q[1]/D -193.67`` (R3)
     - release_unit, rx_desc_banks, rx_arrival, rx_path
     - -193.9
     - -31.4
   * - 15
     - Laser check byte from per-chunk shares formed when the residue loads
     - ``u_laser_rx.u_deframer.u_queue.frame_crc[2]/D -110.97`` (R3)
     - laser_deframer
     - new
     - -33.8
   * - 16
     - Arrival decision formed for every context, picked by ``b_ctx``
     - ``g_window[0].u_window.f_seq[11]/D -125.10`` (R3)
     - rx_arrival
     - -182.8
     - -87.9
   * - 17
     - Second fetch slot registered in the plan
     - ``u_release.fetch_addr[8]/D -125.66`` (R3)
     - release_unit
     - -150.6
     - -36.1
   * - 18
     - Skip counts formed in the expiry cycle and registered
     - ``g_window[0].u_window.skip_state[1]/D -148.75`` (R3)
     - reorder_window
     - -163.1
     - -33.2
   * - 19
     - One difference for the skip counts, room and empty flags against constants
     - ``g_window[0].u_window.pending_end[4]/D -127.52`` (R5)
     - reorder_window
     - > -45.8
     - > +38.8
   * - 20
     - Own copy of the arbitration state for the payload multiplexer
     - ``u_arrival.b_dup_block[5]/D -125.12`` (R5)
     - rx_arrival
     - -140.2
     - -88.8
   * - 21
     - Copy of stage B's sequence number for the windows
     - ``g_window[2].u_window.window_q[4]/D -234.53`` (R4)
     - rx_arrival
     - new
     - -125.2
   * - 22
     - 16-bit differences and compares as a carry-prefix network
     - ``u_arrival.b_unread/D -132.93`` (R5 side run), ``aged/D -229.82`` (R4)
     - bnd_pkg, rx_arrival, reorder_window, release_unit
     - -147.6, -169.7
     - -87.6, -167.2
   * - 23
     - Timeout limit on the plain clock with an enable
     - ``g_window[1].u_window.aged/D -144.79`` (R5 side run)
     - cfg_sync
     - -169.7
     - -167.2
   * - 24
     - 512 pointer flops replaced by 64 block flags and 8 entry flags
     - ``g_window[0].u_window.g_group[7].ptr_bits[63]/D -112.34`` (R5)
     - reorder_window
     - -148.9
     - +19.3
   * - 25
     - Window's empty flag registered
     - ``g_window[2].u_window.g_group[4].dup_bits[57]/D -141.71`` (R6)
     - reorder_window
     - -78.2
     - -81.9
   * - 26
     - Release unit's own copy of the offers' bank bits
     - ``u_alloc.offer_reg_cell[6]/D -212.70`` (R6)
     - cell_alloc, rx_path, release_unit
     - -166.1
     - -126.0
   * - 27
     - One-hot lookup block registered in the frame queue
     - ``u_arrival.b_dup_block[10]/D -113.14`` (R7)
     - frame_queue to rx_arrival, reorder_window
     - -140.2
     - -88.8
   * - 28
     - Fill preference from the last cycle's slot banks
     - ``u_alloc.fill_rotation[1]/D -92.52`` (R7)
     - cell_alloc
     - -160.8
     - -93.1
   * - 29
     - Skip distance registered every cycle
     - ``g_window[2].u_window.pending_end[0]/D -86.57`` (R7)
     - reorder_window
     - > -45.8
     - > +38.8
   * - 30
     - Descriptor map per context in stage B
     - ``u_arrival.desc_addr[0]/D -83.08`` (R7)
     - rx_arrival
     - -138.8
     - -23.9
   * - 31
     - Fetch compares before the choice, per-context next mark
     - ``u_release.fetch_mark[24]/D -105.10`` (R7)
     - release_unit
     - -135.5
     - -10.6
   * - 32
     - Head clash candidates compared before the choice
     - ``u_release.clash_head_q[2]/D -101.85`` (R8)
     - release_unit
     - new
     - > +38.8
   * - 33
     - Each window counts its own copy of the time
     - ``g_window[1].u_window.aged/D -127.16`` (R8)
     - reorder_window
     - -169.7
     - -167.2
   * - 34
     - Cleared slot registered as a number and as one-hot block and entry flags
     - ``u_arrival.b_arrived_block[14]/D -89.63`` (R8)
     - reorder_window
     - -129.4
     - -108.3
   * - 35
     - Allocator refill preferences formed a cycle ahead and registered
     - ``u_alloc.offer_reg_cell[33]/D -93.44`` (R8)
     - cell_alloc
     - -166.1
     - -126.0
   * - 36
     - Timeout limit formed on hclk, core_clk only copies it
     - ``u_cfg_sync.cfg_timeout_less[15]/D -59.40`` (R10, path delay group)
     - cfg_sync
     - new
     - +146.3 (group)
   * - 37
     - Returning bank as an AND-OR over the macros
     - ``u_release.clash_return_q[0]/D -62.86`` (R10)
     - rx_desc_banks
     - new
     - -43.5
   * - 38
     - Unread count as a register moved by the passes and reads
     - ``g_window[1].u_window.room_q[1]/D -121.47`` (R10)
     - reorder_window
     - -193.9
     - -31.4
   * - 39
     - Next search group formed a cycle ahead and registered
     - ``g_window[1].u_window.hits[61]/D -108.07`` (R10)
     - reorder_window
     - -151.1
     - -17.3

Assertions compare the new forms with the direct ones: the early window bits, the block flags, the
skip counts, the unread count and its flags, the time copy, the first hit, the next group and the
laser check byte from shares. The difference functions of change 22 were compared with ``a - b`` and
``a >= b`` on 200,000 random pairs, and the comparison was seen to fail on a wrong reference. The
four-state reset check found two faults in change 14 (one array written from several generate blocks,
and an assertion that compared cells before any was written), which were fixed before R10.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - B12 (HEAD RTL)
     - R12 (commit ea30820)
   * - core_clk WNS
     - -193.9 ps (``g_window[0].room_q[3]``)
     - -167.2 ps (``g_window[2].aged``)
   * - core_clk endpoints failing, and worse than -34 ps
     - over 3,000, over 3,000 (report capped)
     - 1,217, 331
   * - TNS, all groups
     - -513.7 ns
     - -230.2 ns
   * - Path delay group
     - -123.1 ps (``u_stats.snap_q[31]``)
     - +146.3 ps
   * - Hold WNS
     - +4.5 ps
     - +5.4 ps
   * - Placed cells
     - 126,983
     - 119,077
   * - Release loop (``ptr_bits``)
     - -148.9 ps
     - +19.3 ps
   * - Into the descriptor macros
     - -143.7 ps (``ce_in``)
     - +3.8 ps (``addr_in``)
   * - Out of the descriptor macros
     - +200.5 ps
     - -43.5 ps (``clash_return_q``)
   * - Channel, spine, sw_out
     - -8.1, +47.1, -10.3 ps
     - +45.7, +119.7, -31.5 ps

From ``place.rpt`` and ``place_named.rpt`` of R12:

.. code-block:: text

   cells 119077 (scan flops 18550, clock gates 203), LVT 60.4%, RVT 39.4%, SLVT 0.3%
   setup wns -1197.8 ps, tns -230178.0 ps
   u_laser_rx.u_fifo.r_side[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  655.15  508.89  146.26 (MET)
   u_rx_path.g_window[2].u_window.aged$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  629.20  796.43 -167.22 (VIOLATED)
   u_rx_path.g_window[0].u_window.ptr_bits[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  630.21  610.94   19.26 (MET)
   u_rx_path.u_release.clash_return_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  626.02  669.51  -43.49 (VIOLATED)

The worst setup slack over all groups (-1,197.8 ps) is the laser transmit port, which is timed before
the clock tree exists, as in P3. Change 24 removed 1,536 pointer flops (512 in each window) and
added 216 block and entry flags.

The bench on the final RTL passed, with the main tree's testbench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        20 of 20 items passed, 55 s
   figures: bench_accept_pct=100 bench_release_pct=99.23 ...

With the RTL assertions compiled in, all 12 tests of the bench passed, and the four-state reset check
(``make reset-x-rtl``) passed. Lint gives no warning beyond those of the HEAD RTL.

What was not run
----------------

- Equivalence of the synthesized netlist with this RTL.
- The crossing check, although the configuration and snapshot handshakes changed.
- Gate-level simulation and the mutant runs on this RTL.
- Clock tree, routing and hold repair.

What is left
------------

R12 misses the core_clk target of about -34 ps by 133 ps. The worst groups are:

- ``aged`` (-167 ps): ``f_time`` less the window's time copy, then the compare with the limit.
- The release unit's ``g_queue[*].next_clash`` (-154 ps): the flush and the pop choose the head before
  the clash compares, starting at the window's ``ptr_seq``.
- Stage A's position checks (``b_prev_out_of_range`` -128 ps, ``b_out_of_range`` -119 ps), which start
  at the deframers' header copies at the east edge.
- ``clash_return_q`` (-43.5 ps), behind the descriptor macros' read data.
- The core reset's fanout. In R7 the sw_out path started at ``u_core_rst.chain[1]`` and ran through
  fourteen buffers and inverters, and in R10 the path delay group's worst path did the same.

Then follow ``offer_reg_cell`` (-126 ps), ``window_q`` (-125 ps), the window's ``empty`` (-123 ps),
``b_arrived_block`` (-108 ps), ``desc_macro`` (-102 ps) and the scan stitching at ``scan_out``
(-102 ps).
