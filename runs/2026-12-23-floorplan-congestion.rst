Floorplan and congestion, placement runs V1 to V12 and routing trials T8 and T11
=================================================================================

Runs on commit c380dcc (the RTL and bench of run P3) with the flow as it changed during these runs, at
CONTEXTS = 3, SS, ideal clocks. Overflow is the global router's count at placement (``flow/report.tcl``,
full track capacity). Each run changed one or two settings of the run before it, chosen from the
congestion report of that run, not from a sweep.

Cause
-----

Run P3 overflowed global routing by 288,395 tracks. Sorting the congestion report's cells by place put
it in the arrival region between the descriptor macros and the FIFO column (x 180 to 250 um, y 80 to
280 um) and along the pin edges of those macros. Following the nets of the worst cells to their named
registers gave the three reorder windows first (2,540 of 5,000 net ends), then the arrival stage, the
allocator and the E-band deframer queue. The windows take two 512-bit one-hot buses
(``update_select`` and ``read_select``), each broadcast to all three windows, so about 1,000 long
nets cross the region that the windows share with the arrival stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - P3
     - two descriptor columns facing a 14 um channel, density 0.55, utilization 63%
     - 288,395
   * - FP1
     - one descriptor column against the store, arrival region one strip; routability-driven placement
     - 322,705
   * - V1
     - density 0.40
     - 161,601
   * - V2
     - density 0.45; registers of the windows, arrival stage and allocator padded by 2 sites
     - 108,079
   * - V3
     - every receive path register padded by 4 sites
     - 48,393
   * - V4
     - padding 3 sites, density 0.40
     - 50,571
   * - V5
     - V3 with pin keep-outs of 4 um (from 1.5)
     - 39,083
   * - V6
     - V3 with padding of 6 sites
     - 33,786
   * - V7
     - keep-outs 4 um and padding 6 sites
     - 29,425
   * - V8
     - V7 at 58% utilization
     - 12,880
   * - V9
     - V8 with a release strip of 24 um, which narrows the arrival region
     - 30,653
   * - V10
     - V8 with keep-outs of 6 um
     - 91,302
   * - V11
     - V7 at 52% utilization
     - 133
   * - V12
     - V7 at 55% utilization
     - 7,382

Routing trials
--------------

- T8 (V8 after the clock tree, global route 14,336 overflow): the detailed router stopped after its
  first pass with 852,602 violations (``DRT-9910``, ``DRT-9984``: 155,469 nets meet in more places than
  rounds can part).
- T11 (V11 after the clock tree, global route 2,649 overflow): the same, with 728,624 violations after
  the first pass. They lie where the congestion was (85,000 in the 40 by 50 um cell at x 200, y 100;
  the south band has almost none), so the cause is the density of wire, not the grid or the tracks.
  A cell of 7 by 6 um in the arrival region holds 146 cells with 732 signal pins.
- T15 (V11's settings with an intermediate state of the RTL timing changes, global route 2,042 over):
  589,458 violations after three rounds, still in the arrival region (116,157 in the 40 by 50 um cell at
  x 200, y 100). Following the nets of that cell's violations to their registers gave window 1 (732 nets),
  window 2 (694) and nets that reach all three windows (486).
- Windows decoded locally (a trial RTL copy in which each window took a 6-bit entry one-hot and built its
  selects from its group lines): 682,476 violations, no better; synthesis gave 87,490 cells against 87,488,
  so the shared selects were never the bulk of the wire.
- Windows in regions of their own (three bands of 61 by 80 um stacked in the arrival region): the global
  route grew to 300,172 over and 10.0 m of wire against 7.1 m, because the windows share many nets with
  each other and with the arrival stage. Taken back.
- Densities of 0.30 and 0.25 at 52%: the global route after the tree grew to 35,910 and 59,741 over, since
  spreading lengthens every wire. Stopped.
- With a quarter of each layer reserved for pin access (the platform's usual global-route adjustment),
  a density of 0.30 at 52% utilization still overflowed by about 310,000 tracks.

Decision
--------

We keep one descriptor column, pin keep-outs of 4 um, six sites of padding on the receive path's
registers, a density of 0.45 and a 52% outline (``flow/config.mk``). None of the trials closes the route,
so for the first full pass the time-bounded detailed route leaves its violations for sign-off to count.
The 63% utilization target is open. The windows' own wiring, laid over one another in one region, is what
the arrival region cannot hold; the next work is in their structure (fewer wide reads of the 512 entries)
or a floorplan that gives the receive path the south band as well.
