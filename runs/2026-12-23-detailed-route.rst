Detailed route of the receive path, placement runs V13 to V37 and routing trials T16 to T19
==========================================================================================

Runs on the RTL of commit 06fdd22 (the freeze) with the flow of commit d71b651 as each run changed it,
at CONTEXTS = 3 and SS. Placements are judged by the router's ``check_routability``, which routes a
copy of the placed design and counts the violations that it foresees in each crowded tile. Routing trials
start from a clock-tree database.

Cause
-----

CI run C3 (52% outline, density 0.45) passed global routing with few overflows, yet the detailed router
stopped after three rounds with 431,079 violations (``DRT-9910``; ``DRT-9984``: 143,464 nets "met in far
more places than rounds can part"). The violations lie in the east strip between the descriptor column
and the FIFO column (x 190 to 260 um, y 40 to 280 um), nearly all on vertical layers. We counted the
global route's guides in 10 um bins against each layer's tracks. Bins filled to 90% of their vertical
tracks or more held 1,800 to 3,100 violations each, bins under 60% a few tens; 174 bins were over 90%, all
in that strip. A horizontal cut at y = 220 um across the 78 um of the strip is crossed by 4,475 nets, about
what its vertical tracks hold: the three reorder windows (1,122 nets of their arrived and duplicate bits),
the deframers' frame registers (about 800), the arrival stage's write data and the store's write
distribution. The windows were placed over one another along the strip, between the deframers in the
north and the transmit logic in the south.

Trials that did not help
------------------------

- W1, each window decoding its own update and read slots from its own copy of the slot registers (an
  RTL trial, not kept): the windows were placed apart, each in one block, but stacked along the strip,
  which raised the nets across the cuts to 4,842 to 5,300. The router left 654,185 markers (C3: 472,492),
  and core_clk at placement fell from -75 to -161 ps.
- T16, ``detailed_route -spread_off_track`` on C3's tree database: 472,492 markers, exactly as C3.
- T17, signal routing on M1 to M7: global routing overflowed far less, but the detailed router left
  590,538 violations after one round.
- A larger outline at the same density (45% and 40%, on W1's RTL): the logic kept its density and its
  place in the strip, and the global route was more crowded (326,726 and 254,813 tracks over 115%,
  against 166,846 at 52%).

Placement runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Density
     - Other change
     - Foreseen violations
   * - V13
     - 52%
     - 0.45
     - C3's settings
     - 1,107,227
   * - V14
     - 52%
     - 0.45
     - routability target 0.7
     - 964,826
   * - V15
     - 52%
     - 0.45
     - target 0.6, inflation up to 8
     - 944,816
   * - V19
     - 52%
     - 0.30
     -
     - 855,711
   * - V21
     - 48%
     - 0.30
     -
     - 682,283
   * - V17
     - 45%
     - 0.30
     -
     - 65,764
   * - V20
     - 45%
     - 0.34
     -
     - 656,401
   * - V18
     - 45%
     - 0.35
     - target 0.7
     - 562,522
   * - V22
     - 45%
     - 0.30
     - placer seed 2
     - 919,441
   * - V23
     - 42%
     - 0.28
     -
     - 47,540
   * - V24, V25
     - 42%
     - 0.28
     - seeds 2 and 3
     - 799,977 and 727,410
   * - V27 to V29
     - 45%
     - 0.30
     - port buffers before global placement, seeds 1 to 3
     - 849,182, 773,030 and 1,171,871
   * - V30 to V33
     - 45%
     - 0.30
     - every port buffered, soft blockage at 15% or 25% north of the store's lowest bank, seeds 1 and 2
     - 321,344 to 383,721
   * - V34, V35
     - 45%
     - 0.30
     - selected ports buffered, blockage at 25%, seeds 2 and 3
     - 291,329 and 326,305
   * - V36, V37
     - 45%
     - 0.30
     - as V34 with a release strip of 21.17 um
     - 715,490 and 593,899

The runs that route are those in which the windows land in the south band (V17: median height of the
window registers 83 um, against 296 um in V22), where the core is widest. Which way they go depends on
small changes to the netlist or the seed, as V22 and V27 show. Fencing the window registers into the
south band (V26) made the placer keep every other cell out of the fence and spread the registers evenly
over it, which doubled the wire (8.0 m against 4.6 m), so regions are not used. A soft blockage over the
north strip (V30 to V35) kept the windows south at each seed tried but crowded the release strip on the west
edge, where the switch ports' buffers and the skid buffer already fill its 14 um. A wider release strip
(V36, V37) drew more logic into it and was worse.

Routing trials
--------------

- T18, the flow with V17's settings from the tree to the detailed route: 446,788, 164,795, 16,182, 5,932,
  2,925 and 1,693 violations in the first rounds; at the time bound of 900 s, 1,192 markers were left
  after ``finish_route``, in the release strip and at the mouth of the second store channel.
- T19, V34's settings (seed 1): 277,038, 249,472 and 228,838 violations in the first rounds; stopped.

Run F2
------

Run F2 is the flow of commit 362e0fd from the power grid onwards, with V17's placement (port buffers inserted
after global placement, so the placer sees V17's netlist; the window registers' median height is 82.9 um
as in V17) and the FIFO macros' closer straps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 123,553 cells, core_clk -124.9 ps (``u_arrival.desc_addr[0]``), hold -3.5 ps
   * - Global route after repair
     - 4 gcell edges over; 23% of the die above what the detailed router fills, up to 140% at the release strip
   * - Detailed route
     - 432,074 violations after the first round, 1,962 after the fourth, 382 after the twentieth; 24 rounds in
       33 minutes, 187 markers after ``finish_route``
   * - ECO route
     - wires of the 190 nets with markers cleared and routed again in four rounds: 61 markers left, 37 of them
       M6 shorts and end-of-line faults in the release strip (x 0 to 20 um, y 220 to 300 um)
   * - Final
     - setup -278.4 ps at SS and -2.1 ps at FF, hold -70.6 ps at SS and -0.5 ps at FF

The markers left sit where the first store channel's read multiplexer has been placed in the release strip,
west of the first bank column, so that bank read data crosses the column on M6. The router's check also
counts 11,830 spacing markers between the M1 and M2 rails and the SRAM macros' obstructions at their edges;
the router leaves them out of its own count, and they stood in run C3 as well.

An RTL timing trial on this flow (W2, eleven changes to the allocator, descriptor map, release unit and
windows; not kept) moved core_clk at placement only from -124.9 to -120.9 ps, though its TNS fell from
-73.9 to -25.6 ns, and it moved the window registers' median to 184.7 um with 72 global-route overflows at
placement. The worst endpoints moved by 30 to 80 ps between its runs, so the placement of this floorplan,
not only the logic depth, sets much of the slack.

Sign-off run S3
---------------

``signoff run signoff/bnd.toml --record -j 10`` on the layout of F2. Lines of the report, in the order
they came:

.. code-block:: text

   PASS  lock, size, structure, bench (20 of 20), design, equiv, placement, coverage, gatesim (24 of 24), rtl
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  drc          fail rule/M6.S.2: 2 ...; rule/M7.W.2: 293 of 'Max. horizontal width of M7 : 640nm';
                      rule/V6.S.1-2-3: 3194 of 'Min. spacing between V6 : 45nm'
   OPEN  lvs          fail shorts: 24 shorts
   PASS  crossings
   OPEN  electrical   fail slew/func/SS: 208 pins over; worst u_rx_path.u_release.g_skid[4].u_icg.u_icg/SE 0.4568 ns
                      fail port_buffers: 119 ports meet logic with no buffer or pad between
   FAIL  parasitics   fail pending/*: nothing fails under the pending row bnd:parasitics: remove the row
   OPEN  slack        fail setup/func/SS: -0.27327 ns, sw_out_ready to u_rx_path.u_release.g_skid[4].u_icg.u_icg/ENA
                      fail output_hold/func/SS: -0.058624 ns, u_laser_tx.fall_n[87]$_DFF_N_/QN to laser_tx_data[87]
   PASS  corners, power, grid
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.056352 ns (at most 0.034)
   PASS  constrained, exceptions, sdc
   FAIL  ir           fail pending/*: nothing fails under the pending row bnd:ir: remove the row
   PASS  macros

The drop is 1.32% on VDD and 2.30% on VSS; the FIFO macros' own straps cured the 3.3% of run S1, and
the rows for ir and parasitics are removed. The V6 and M7 faults are in every stacked via from the M6
straps to the M9 mesh, which run S1's sampled windows had missed. The 119 unbuffered ports are those whose
port buffers repair removed; the flow now keeps every port buffer. The routing, levels, goals and record
checks had not reported when this record was written. The multicycle paths of the transmit lanes
(constraints/interfaces.sdc) rest on the lane-skew check's measurement at the pins, as the exceptions check
notes.

Decision
--------

We take the outline to 45% and the placement density to 0.30 (``flow/config.mk``), and insert the port
buffers after global placement, so that the placer sees the netlist of V17. The route's time bound is
raised to 3,000 s. The 63% utilization target is further off (the outline check passes against it as a
ceiling), and core_clk at placement falls from -75 to -125 ps, which the RTL timing work has to win back.
The window placement's dependence on the netlist is a weakness of this floorplan: a later RTL change can
move the windows back into the strip, so every placement is checked for it (the median height of the
window registers) before it is routed.
