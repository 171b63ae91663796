Full-size placement at 680 ps
=============================

Runs: ``make place reports check-floorplan images`` at CONTEXTS = 3, SS corner, ideal clocks,
scan flops and clock gates in, 5% derates and the specification's uncertainties.

- Run P1 on commit 2718e49 with the placement stage of commit a77819c (electrical repair only).
- Run P1r: setup repair alone on the P1 database, as a trial in the layout tool.
- Run P2 on commit b677ae4 with the placement stage of commit 9e22a8f, which adds setup repair.
- Run P3 on commit 7adcccf (the skip count fix), made by CI from an empty build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P1r
     - P2
     - P3
   * - Cells after synthesis
     - 90,938
     - 90,938
     - 90,602
     - 91,981
   * - Placed cells (taps and fill excluded)
     - 115,331
     - 
     - 125,259
     - 128,858
   * - SLVT share
     - 1.4%
     - 
     - 0.4%
     - 0.3%
   * - core_clk worst setup slack
     - -552 ps
     - -219 ps
     - -247 ps
     - -201 ps
   * - Worst setup slack, all groups
     - -1,177 ps
     - -1,186 ps
     - -1,208 ps
     - -1,208 ps
   * - Total negative setup slack
     - -2,127 ns
     - -448 ns
     - -523 ns
     - -529 ns
   * - Worst hold slack
     - -0.6 ps
     - 
     - -4.3 ps
     - -4.5 ps
   * - Global route overflow (estimate at placement)
     - 201,656
     - 
     - 180,494
     - 288,395
   * - Utilization
     - 65%
     - 
     - 66%
     - 66%

Named paths at placement (P3)
-----------------------------

From ``build/bnd/reports/place_named.rpt``:

.. code-block:: text

   == release loop: window pointer registers
   u_rx_path.g_window[1].u_window.g_group[6].ptr_bits[4]/D    631.42  798.16 -166.74 (VIOLATED)
   == descriptor read-modify-write: into the descriptor macros
   u_rx_path.u_desc.g_ram[1].u_ram.u_ram/ce_in                610.00  749.51 -139.51 (VIOLATED)
   == descriptor read-modify-write: out of the descriptor macros
   u_rx_path.u_desc.arrival_rsp_data[12]/D                    627.74  578.93   48.82 (MET)
   == read crossbar: channel registers
   u_pkt_store.u_ch1.rd_q[86]/D                               615.89  580.92   34.97 (MET)
   == read crossbar: spine register
   u_pkt_store.spine_q[175]/D                                 616.74  574.55   42.19 (MET)
   == read crossbar: sw_out registers
   u_rx_path.u_release.sw_out_data[194]/D                     630.99  648.36  -17.37 (VIOLATED)

In P2 the same six paths were -150, -103, +249, +5, +34 and -2 ps.

Diagnosis
---------

- The worst core_clk endpoints in P2 are the windows' room flags (``room_q``, -247 ps) and the
  laser deframer's output valid (-225 ps). In P3 the worst is the window's timer reference
  (``f_time``, -201 ps); the room flags and the deframer follow. The room flag compares the pointer with the oldest
  unread entry after the pointer loop has moved, so it repeats the loop's depth. The release
  loop itself is at -150 ps.
- The descriptor macros' enables (-103 ps) come from the arbiter's grant over three request
  kinds; the macro inputs also carry the 10% derate of the typical-only SRAM view, so this
  figure is an estimate.
- The read crossbar meets at placement: the channel mux has 5 ps and the spine 34 ps.
- The laser and E-band transmit ports (-1,208 and -243 ps) are timed before the tree exists:
  the forwarded clock is ideal while the lane path goes through the unbuffered laser_txc net
  and the output cell, so these endpoints say nothing yet.
- Setup repair was the largest single gain: P1r took core_clk from -552 to -219 ps on the same
  database in 29 s, so it is now part of the placement stage.
- Overflow (P2 180,494, P3 288,395; the placer's result moves between runs) is concentrated in the arrival, window and descriptor region (x from 170 to 240 um)
  and at the mouths of the two store channels (congestion picture below). At a placement density
  of 0.70 the same region had 514,280.

.. image:: images/place_congestion.png

What failed or was not checked
------------------------------

- P3 missed the target of about -34 ps on core_clk by about 170 ps (P2 by about 210 ps). The remaining work is in
  the RTL: the room flag, the deframer's read decision with its 60 loads, and the descriptor
  arbiter.
- The scan chain check failed on P2 as first written, because it did not follow the inverter
  chains and input buffers that setup repair inserted; it was corrected (commit da0003a) and
  then passed with all 18,984 scan flops on 24 chains.
- No clock tree, routing or hold repair was run. Hold and the transmit port windows wait for
  the tree.

The pictures (run P3) are reduced copies of ``build/bnd/images/layout.png`` and ``congestion.png``,
which ``flow/image.tcl`` draws from the placed DEF.
