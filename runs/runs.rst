Runs
====

Every figure is at SS with ideal clocks unless the record says otherwise. WNS and TNS are for
setup over all path groups; the core_clk column is the core clock's own worst slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - core_clk WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S8
     - bd91ae0
     - synthesis, CONTEXTS = 8
     - 
     - -896 (estimate)
     - 
     - 
     - 
     - 
     - 75,910 with macros
     - 2026-12-22-first-synthesis
   * - S3
     - bd91ae0
     - synthesis, CONTEXTS = 3
     - 
     - -936 (estimate)
     - 
     - 
     - 
     - 
     - 62,689 with macros
     - 2026-12-22-first-synthesis
   * - P1
     - 2718e49
     - placement
     - -1,177
     - -552
     - -2,127
     - -0.6
     - 201,656
     - not routed
     - 67,814 with macros
     - 2026-12-22-placement
   * - P2
     - b677ae4
     - placement with setup repair
     - -1,208
     - -247
     - -523
     - -4.3
     - 180,494
     - not routed
     - 68,671 with macros
     - 2026-12-22-placement
   * - P3
     - 7adcccf
     - placement with setup repair (CI)
     - -1,208
     - -201
     - -529
     - -4.5
     - 288,395
     - not routed
     - 68,970 with macros
     - 2026-12-22-placement
   * - V11
     - c380dcc
     - placement, 52% outline, one descriptor column
     - -1,208
     - -194 (same flow, run B12)
     - -514
     - 4.5
     - 133
     - not routed
     - 
     - 2026-12-23-floorplan-congestion
   * - T11
     - c380dcc
     - detailed route trial of V11
     - 
     - 
     - 
     - 
     - 2,649 after the tree
     - 728,624
     - 
     - 2026-12-23-floorplan-congestion
   * - T15
     - RTL timing changes in progress
     - detailed route trial
     - 
     - 
     - 
     - 
     - 2,042 after the tree
     - 589,458
     - 
     - 2026-12-23-floorplan-congestion
   * - R12
     - ea30820
     - placement
     - 
     - -167
     - -230
     - 
     - 
     - not routed
     - 
     - 2026-12-23-rtl-timing
   * - F1
     - 7fdb569 (RTL 6c7e4d9)
     - GDS, first full pass; sign-off run S1
     - -337 (SS), -10 (FF)
     - -167 placed
     - -360
     - -93 (SS), -23 (FF)
     - 68,900
     - 1,614,292
     - 
     - 2026-12-23-first-full-pass
   * - C2
     - 06fdd22
     - GDS, CI from an empty build
     - -290 (SS), -203 (FF)
     - 
     - -231
     - -52 (SS), +7.6 (FF)
     - 
     - 472,492
     - 
     - 2026-12-23-first-full-pass
   * - C3
     - abdd507
     - GDS, CI from an empty build (CI PASS, open items listed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-first-full-pass
   * - V13
     - d71b651 (RTL 06fdd22)
     - placement, 52% outline, density 0.45
     - 
     - -75
     - 
     - 
     - 
     - 1,107,227 foreseen
     - 
     - 2026-12-23-detailed-route
   * - V17
     - d71b651 (RTL 06fdd22)
     - placement, 45% outline, density 0.30
     - 
     - -129
     - 
     - 
     - 
     - 65,764 foreseen
     - 
     - 2026-12-23-detailed-route
   * - T18
     - d71b651 (RTL 06fdd22)
     - detailed route of V17's settings, 900 s
     - 
     - 
     - 
     - 
     - 
     - 1,192
     - 
     - 2026-12-23-detailed-route
   * - F2
     - 362e0fd (RTL 06fdd22)
     - GDS, ECO route; sign-off run S3
     - -278 (SS), -2 (FF)
     - -125 placed
     - -238
     - -71 (SS), -0.5 (FF)
     - 4
     - 61
     - 18,889 cells, 51,152 macros
     - 2026-12-23-detailed-route
   * - F3
     - 3e144c0 (RTL 06fdd22)
     - GDS, ECO route; sign-off run S4
     - -267 (SS), -9.5 (FF)
     - -171 placed
     - -337
     - -81 (SS), -6.1 (FF)
     - 26
     - 19
     - 18,578 cells, 51,152 macros
     - 2026-12-23-second-pass
   * - W3
     - 3e144c0 with RTL changes, not kept
     - GDS, ECO route
     - -188 (SS), -110 (FF)
     - -132 placed
     - -11
     - -74 (SS), -4.2 (FF)
     - 
     - 3,148
     - 
     - 2026-12-23-second-pass
   * - F4
     - 8048ae4 (RTL 06fdd22)
     - GDS, ECO route; sign-off checks of run S5
     - -168 (SS), -73 (FF)
     - -114 placed
     - -87
     - -52 (SS), -0.3 (FF)
     - 1
     - 19
     - 17,626 cells, 51,152 macros
     - 2026-12-23-second-pass
   * - F5
     - 9716a1a (RTL 06fdd22)
     - GDS, ECO route; sign-off checks of run S6
     - -94 (SS), -16 (FF)
     - -135 placed
     - -26
     - -69 (SS), -4.5 (FF)
     - 2
     - 20
     - 17,846 cells, 51,152 macros
     - 2026-12-23-second-pass
   * - E1 to E11, series A, B, G, H, K
     - 9716a1a with the changes of each run
     - placement trials
     - 
     - -881 to -12.5
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-placed-timing
   * - E5
     - 9716a1a, synthesis at high effort, not kept
     - GDS, ECO route
     - -84 (SS), -1.3 (FF)
     - -71 placed
     - -11
     - -83 (SS), -12 (FF)
     - 4
     - 2,901
     - 
     - 2026-12-23-placed-timing
   * - E10
     - E5 with the SLVT round, not kept
     - GDS, ECO route
     - -79 (SS), +4.3 (FF)
     - -12.5 placed
     - -4.1
     - -71 (SS), -7.4 (FF)
     - 4
     - 2,828
     - 
     - 2026-12-23-placed-timing
   * - E11
     - E10 in the outline of F5
     - GDS, ECO route
     - -112 (SS), -6.1 (FF)
     - -76 placed
     - -8.2
     - -70 (SS), +0.4 (FF)
     - 1
     - 19
     - 
     - 2026-12-23-placed-timing
   * - F6
     - ff343e5 (RTL a78be03)
     - GDS, ECO route; sign-off checks of run S7
     - -90 (SS), -24 (FF)
     - -38.1 placed
     - -8.8
     - -41 (SS), +4.5 (FF)
     - 1
     - 19
     - 17,590 cells, 51,152 macros
     - 2026-12-23-placed-timing
   * - F7
     - ff343e5 with placer seed 1, not kept
     - GDS, ECO route
     - -119 (SS), -51 (FF)
     - -36.2 placed
     - -3.3
     - -92 (SS), -12 (FF)
     - 6
     - 20
     - 
     - 2026-12-23-placed-timing
   * - C7
     - 0194213
     - GDS, CI from an empty build (CI FAIL: scan chains broken by barred SLVT hold buffers)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-placed-timing
   * - T1 to T8
     - 95da1a3 with placer seeds 1 to 8
     - placement
     - 
     - -199 to -30.9
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-placed-timing
   * - F8
     - 95da1a3 (RTL a78be03), seed 2
     - GDS, ECO route
     - -271 (SS), -196 (FF)
     - -30.9 placed
     - -5.2
     - -98 (SS), -20 (FF)
     - 2
     - 20
     - 
     - 2026-12-23-placed-timing
   * - F9
     - 95da1a3 with seed 3, not kept
     - GDS, ECO route
     - -101 (SS), -11 (FF)
     - -38.6 placed
     - -9.2
     - -83 (SS), -11 (FF)
     - 5
     - 19
     - 
     - 2026-12-23-placed-timing
   * - W2
     - F8 with a wire length limit in placement, not kept
     - placement
     - 
     - -90.6
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-placed-timing
   * - U1 to U4
     - 95da1a3 with the output gate's enable changed in the RTL, not kept
     - placement
     - 
     - -138 to -76
     - 
     - 
     - 
     - 
     - 
     - 2026-12-23-placed-timing
   * - F10
     - 6db3792 (RTL a78be03)
     - GDS, ECO route
     - -169 (SS), -5.0 (FF)
     - -30.9 placed
     - -4.7
     - -97 (SS), -20 (FF)
     - 2
     - 20
     - 17,892 cells, 51,152 macros
     - 2026-12-23-placed-timing
   * - C9
     - bc9e3a8
     - GDS, CI from an empty build (CI PASS, build/ peaked at 4.24 GB)
     - -169 (SS), -5.0 (FF)
     - -30.9 placed
     - -4.7
     - -97 (SS), -20 (FF)
     - 2
     - 20
     - 
     - 2026-12-24-ci-disk
   * - C10
     - 05c8aaa
     - routed and extracted, CI from an empty build (CI PASS, 2.45 GB)
     - -169 (SS), -5.0 (FF)
     - -30.9 placed
     - -4.7
     - -97 (SS), -20 (FF)
     - 2
     - 20
     - 
     - 2026-12-24-ci-disk
   * - C11
     - 0ce5cd7
     - routed and extracted, CI from an empty build (CI PASS, 1.84 GB)
     - -169 (SS), -5.0 (FF)
     - -30.9 placed
     - -4.7
     - -97 (SS), -20 (FF)
     - 2
     - 20
     - 
     - 2026-12-24-ci-disk
   * - X1
     - b27e339 with a hold false path through the laser lane cells' data pins and 48 nm between stacked macros, not kept
     - final, ECO route
     - -77.5 (SS), -15.8 (FF)
     - -41.9 placed
     - -7.3
     - -18.8 (SS), +3.0 (FF)
     - 1
     - 0
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - X2
     - b27e339 with 48 nm between stacked macros, not kept
     - placement
     - 
     - -124.4
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - X3
     - b27e339 with the hold false path of X1 alone, not kept
     - final, ECO route
     - -48.9 (SS), 0.0 (FF)
     - -46.7 placed
     - -2.5
     - -22.1 (SS), -10.0 (FF)
     - 2
     - 20
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - Z1 to Z8
     - b27e339 with the hold false path of X1, placer seeds 1 to 8, not kept
     - placement
     - 
     - -53.9 to -19.3
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - Z5
     - b27e339 with the hold false path of X1, seed 5, not kept
     - final, ECO route
     - -100.8 (SS), -5.0 (FF)
     - -19.3 placed
     - -2.4
     - -35.4 (SS), +7.4 (FF)
     - 1
     - 20
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - Y1 to Y8
     - 9678346 at placer seeds 1 to 8
     - placement
     - 
     - -173.5 to -29.1
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-transmit-hold-and-macro-gap
   * - F11
     - 9678346 (RTL a78be03), seed 4
     - GDS, ECO route
     - -56.5 (SS), -5.7 (FF)
     - -29.1 placed
     - -8.4
     - -2.1 (SS), +8.1 (FF)
     - 4
     - 0
     - 17,892 cells, 51,152 macros
     - 2026-12-24-transmit-hold-and-macro-gap
   * - C12
     - 7985668
     - routed and extracted, CI from an empty build (CI PASS, 1.81 GB)
     - -56.5 (SS), -5.7 (FF)
     - -29.1 placed
     - -8.4
     - -2.1 (SS), +8.1 (FF)
     - 4
     - 0
     - 
     - 2026-12-24-ci-disk
   * - S10
     - 9678346, layout F11
     - sign-off stopped after drc (crossings FAIL, lvs and drc PASS)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-signoff-s10
   * - A1
     - 5fd95c5 with a core of 262.98 x 420.66 um, seed 4
     - GDS, ECO route
     - -72.1 (SS), -22.0 (FF)
     - -35.4 placed
     - -9.8
     - -6.2 (SS), +1.8 (FF)
     - 0 at placement
     - 3,465
     - 
     - 2026-12-24-outline-63
   * - A2
     - A1 with the FIFO column on its track phase
     - GDS, ECO route
     - -153.9 (SS), -1.3 (FF)
     - -72.0 placed
     - -8.6
     - -10.3 (SS), +6.6 (FF)
     - 0 at placement
     - 0
     - 
     - 2026-12-24-outline-63
   * - A3
     - edafc67 (RTL a78be03), seed 4
     - GDS, ECO route, own layout checks
     - -153.9 (SS), -1.3 (FF)
     - -72.0 placed
     - -8.6
     - -10.3 (SS), +6.6 (FF)
     - 0 at placement
     - 0
     - 112,106 um2 die, 62.3% routed
     - 2026-12-24-outline-63
   * - T1 to T4
     - 9678346 at four threads, clock tree trials
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-outline-63
   * - B20
     - 6552e11
     - design and bench PASS, 20 of 20 items
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-bench-reset-and-release
   * - B21
     - 6552e11
     - release bound worst 11 cycles (limit 12)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-bench-reset-and-release
   * - C13
     - dadf5ce
     - routed and extracted, CI from an empty build and home folder (CI PASS, 1.6 GB); rebuilt A3 to the same figures, equivalence check EQUIVALENT
     - -153.9 (SS), -1.3 (FF)
     - 
     - -8.6
     - -10.3 (SS), +6.6 (FF)
     - 0 at placement
     - 0
     - 
     - 2026-12-24-outline-63
   * - B22
     - ee613ad
     - bench FAIL, 19 of 20 items (loss run: lost counter 19, expected 20, under the new arrival rule)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - B23
     - 08cf294
     - bench PASS, 20 of 20 items, the restart run's far-end power cycle among them
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - N1
     - ee613ad, seed 1, 4 threads
     - routed and extracted
     - -102.0 (SS), -16.9 (FF)
     - -37.9 placed
     - 
     - +14.1 (SS), +7.2 (FF)
     - 0 at placement
     - 102
     - 
     - 2026-12-24-seeds-and-views
   * - N2
     - ee613ad, seed 2, 4 threads
     - routed and extracted
     - -53.4 (SS), +2.8 (FF)
     - -45.7 placed
     - 
     - +8.1 (SS), +7.1 (FF)
     - 0 at placement
     - 54
     - 
     - 2026-12-24-seeds-and-views
   * - N3
     - ee613ad, seed 3, 4 threads
     - routed and extracted; layout of record
     - -117.0 (SS), +3.9 (FF)
     - -66.6 placed
     - 
     - -18.4 (SS), +5.3 (FF)
     - 0 at placement
     - 0
     - 
     - 2026-12-24-seeds-and-views
   * - N4
     - ee613ad, seed 4, 4 threads
     - routed and extracted
     - -122.5 (SS), +7.7 (FF)
     - -44.4 placed
     - 
     - -18.8 (SS), +3.0 (FF)
     - 0 at placement
     - 0
     - 
     - 2026-12-24-seeds-and-views
   * - N1b
     - c8f1458
     - ECO of N1 with the widened last round (taken back in bc3f645)
     - 
     - 
     - 
     - 
     - 
     - 158
     - 
     - 2026-12-24-seeds-and-views
   * - N2b
     - c8f1458
     - ECO of N2 with the widened last round (taken back in bc3f645)
     - 
     - 
     - 
     - 
     - 
     - 145
     - 
     - 2026-12-24-seeds-and-views
   * - T1
     - ee613ad with a trial change, seed 3
     - placement and global route, repairs at 20 area per period, closing reachable ends
     - -106.0 at global route
     - -48.0 placed
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - T2
     - ee613ad with two trial changes, seed 3
     - placement, T1 and setup repair within reach
     - 
     - -64.5 placed
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - T3
     - N3 database
     - the layout tool's repair on the routed database, three rounds
     - -117.3 (SS)
     - 
     - 
     - -18.4 (SS)
     - 
     - 0
     - 
     - 2026-12-24-seeds-and-views
   * - V1
     - 8fc2ba4 on A3
     - make views check-views: one fault of the check's DEF reader, then PASS; two bad inputs fail it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - V2
     - d033de9 on N3
     - make views check-views PASS; hand-off files copied
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - K1
     - c5ad18b on N3
     - own checks: scan-shift, reset-x, idle-power (10.8%), release-bound (worst 11), pin-order, slvt (7.45%), outline (62.51%) PASS; lane-skew and clock-tree FAIL at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - Q1
     - c5ad18b on N3
     - equivalence check EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-seeds-and-views
   * - S12
     - c5ad18b on N3
     - whole sign-off --record: 17 checks pass, crossings fails only on a stale pending row, slack open (setup -107.0 ps at SS); clocks, electrical, ir, routing and the rest still running when recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-signoff-s12
   * - C14
     - fb6c45b
     - CI from an empty clone and home folder: CI PASS; rebuilt N3 to the same final netlist
     - -117.0 (SS), +3.9 (FF)
     - 
     - -6.4
     - -18.4 (SS), +5.3 (FF)
     - 0 at placement
     - 0
     - 
     - 2026-12-24-signoff-s12
   * - S13
     - 33f851a on N3
     - whole sign-off --record on N3: see its record for the checks that had reported when it was recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N3e
     - 75fe044 and 13a6dd3 on N3
     - threshold and sizing ECO stages on N3's routed database
     - -43.5 (SS), +3.9 (FF)
     - -43.5
     - -1.2
     - -18.4 (SS), +5.5 (FF)
     - 
     - 0
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N5
     - 0797f1c, seed 3
     - M7 at half pitch, sw_out_ready buffer, hold margin 12 ps, threshold ECO
     - -65.3 (SS), -8.7 (FF)
     - -85.6 placed; -58.5 routed
     - -4.3
     - -3.7 (SS), +1.7 (FF)
     - 
     - 0 after ECO route
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N6a
     - n6 flow, seed 1
     - transmit cells at their pins, both ECO stages
     - -36.9 (SS), +16.4 (FF)
     - -36.9
     - -1.5
     - +3.8 (SS), +10.0 (FF)
     - 
     - 0 after three ECO rounds
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N6b
     - n6 flow, seed 2
     - as N6a
     - -33.9 (SS), +14.1 (FF)
     - -51.0 placed; -13.3 routed
     - -3.6
     - +2.7 (SS), +10.1 (FF)
     - 
     - 0
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N6c
     - n6 flow, seed 3
     - as N6a
     - -62.8 (SS), +15.5 (FF)
     - -121.0 placed; -62.8 routed
     - -3.0
     - +15.1 (SS), +4.2 (FF)
     - 
     - 0 after one ECO round
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N6d
     - n6 flow, seed 4 (layout of record)
     - as N6a
     - -15.1 (SS), +25.5 (FF)
     - -27.2 placed; -15.1 routed
     - -0.52
     - +13.1 (SS), +6.3 (FF)
     - 
     - 0
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N6t
     - N6c placement
     - tree clusters of 40 sinks within 60 um
     - -68.0 (SS), +20.9 (FF)
     - -68.0
     - -2.8
     - +16.1 (SS), +7.3 (FF)
     - 
     - 0 after one ECO round
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - N7
     - n6 flow with M7 at the mesh pitch, seed 3
     - N3's grid and global placement with the other changes
     - -29.6 (SS)
     - -55.9 placed; -16.7 routed
     - 
     - +19.4 (SS), +3.3 (FF)
     - 
     - 0
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - K2
     - N6d
     - own checks: see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - S14
     - N6d
     - signoff run --only slack,electrical: see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - S15
     - N6d
     - signoff run --only rebuilt: 5 of 5 hand-off files equal to a rebuild
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - C15
     - a45cc55
     - .ci/run from a fresh clone with the whole environment cleared: the signoff step passed; the flow steps failed on the missing path of the flow installation (the harness, not repeated)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-eco-and-transmit-pins
   * - B4
     - 027bb65
     - signoff run --only design,bench on the mended RTL and bench: PASS, 12 runs in 27.45 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - B5
     - 027bb65
     - signoff run --only mutants,coverage -j 4: 27 of 30 and 16 of 20 mutants caught; lines 99.56%, branches 98.47%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - N8
     - 7c6f0db, seed 4
     - route and both ECO stages
     - -55.2 (SS), -5.6 (FF)
     - -58.1 placed; -23.0 routed
     - -3.39
     - +13.9 (SS), +0.4 (FF)
     - none after repair
     - 0
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - N9
     - 7c6f0db, seed 1
     - stopped in detailed routing (15,095 markers at the fourth pass)
     - 
     - -71.8 after the tree
     - 
     - 
     - 5,009 tracks after repair
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - N10
     - 7c6f0db, seed 2
     - stopped in the repairs on the global route
     - 
     - -131.9 after the tree; -78.1 on the global route
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - N11
     - 1c68f54, seed 4
     - route and both ECO stages (the sizing ECO taken back)
     - -39.1 (SS), +9.1 (FF)
     - -52.3 placed; -14.0 routed
     - -3.48
     - -8.4 (SS), +6.2 (FF)
     - none after repair
     - 0
     - 17,760 standard cells
     - 2026-12-25-rtl-mends-and-layout-n11
   * - K3
     - N11
     - own checks: see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - S16
     - N8
     - signoff run --only slack,electrical: see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - S17
     - N11
     - signoff run --only slack,electrical: see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - C16
     - 9b8747a
     - .ci/run from a fresh clone with an empty HOME: CI PASS in 62 minutes (signoff, flow, floorplan, early, equivalence, slack and routing steps); the flow reproduced N11's figures
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - S18
     - N11
     - signoff run --only rebuilt: 5 of 5 hand-off files equal to a rebuild
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
   * - S19
     - N11
     - signoff run --only size,structure,equiv,crossings,rtl (and clocks, sdc, constrained, exceptions): see the record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-rtl-mends-and-layout-n11
