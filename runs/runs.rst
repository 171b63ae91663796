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
