Immingham-BND integration notes
===============================

The bonding engine is one flat hard block, ``bnd``, placed once on the backhaul
link terminal chip. It sits between the packet switch on its west edge and the
laser and E-band modems on its east edge, with the link monitor's fade
predictions, the AHB-Lite fabric and the test controller on its south edge. The
die is 265.14 by 422.82 µm (112,106 µm²) with the long edges east and west, a
core of 262.98 by 420.66 µm inside a margin of 1.08 µm.

Clocks
------

All six clock inputs are mutually asynchronous. The block has no divided clock,
so every port is timed against the clock at its own pin, and the two generated
clocks leave the block beside the lanes that they time.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - core_clk
     - chip PLL
     - 1.47 GHz (680 ps)
     - middle of the west edge
   * - hclk
     - fabric
     - 400 MHz
     - south edge
   * - laser_rxc
     - laser modem, forwarded with the receive lanes
     - 781.25 MHz, both edges used
     - centre of the laser receive group, east
   * - laser_txc
     - laser modem reference
     - 781.25 MHz, both edges used
     - centre of the laser transmit group, east
   * - eb_rxc
     - E-band modem, forwarded with the receive lanes
     - 781.25 MHz
     - centre of the E-band receive group, east
   * - eb_txc
     - E-band modem reference
     - 781.25 MHz
     - centre of the E-band transmit group, east
   * - laser_tx_clk, eb_tx_clk
     - laser_txc and eb_txc, returned through an output cell matched to the
       lanes
     - as the source
     - in the transmit group, east

The specification allows core_clk at most 380 ps of insertion from its pin to
its registers and 60 ps of skew, and each modem clock at most 380 ps of
insertion. The layout of record (run N11) has 440.8 ps and 66.4 ps at SS for
core_clk, above both, and 296.1 ps and 41.9 ps at FF; the modem clocks have
149.0 to 283.9 ps at SS. The Liberty views carry the measured insertion of each
clock pin, and the chip's tree must be balanced to those figures. The switch, fade and AHB-Lite budgets count from the mean clock
arrival at the block's port registers, so the chip's clock tree must reach the
block's core_clk and hclk pins earlier than the switch's and the fabric's
registers by the block's insertion, which its Liberty view gives. The modem ports
need nothing from the chip's clock trees, because each is timed against the
clock that travels with its lanes. In scan shift every clock pin runs at
200 MHz.

Resets
------

Each clock has its own active-low reset pin (rst_core_n, hresetn,
rst_laser_rx_n, rst_laser_tx_n, rst_eb_rx_n, rst_eb_tx_n). A reset may be
asserted at any time and in any order, asynchronously to every clock, and the
block synchronises its release. The chip must keep these rules:

- Every reset pin is held low for at least 43.52 ns while its clock and the
  clocks that it clears are running. The derivation and what each reset does
  alone are in the specification (Immingham-BND specification, Resets).
- A modem holds its reset pins low while its clock is stopped, and for at least
  43.52 ns after the clock starts again. The transmit reset clears the frames
  held in the transmit FIFO, which could otherwise come back after a long stop
  inside the far end's window, after the sequence numbers have wrapped.
- Successive releases of rst_core_n must lie further apart than the longest
  time that a frame takes from this block's transmit gearbox to the far end's
  arrival stage (the link delay and receive FIFO, above the 5 µs path skew).
  The 2-bit restart epoch tells newer from older only while frames of at most
  two epochs are in flight.
- hresetn clears the restart epoch, so the next release of rst_core_n restarts
  at epoch 1 whatever epoch the link carried before. The first rst_core_n
  pulse from an assertion of hresetn on (the same pulse when both are asserted
  together) must therefore last longer than the longest frame transit above
  plus the far end's TIMEOUT (5.6 µs at its reset value). The far end then
  holds no frame and no stored packet of the old epoch when the first frame of
  the new one arrives, and takes up the new traffic of each context within one
  timeout (Immingham-BND specification, Restart and epochs).
- The fabric must accept HREADYOUT low while hresetn is asserted. The block
  holds it low so that no transfer is accepted while its registers are in
  reset.

Pins and port budgets
---------------------

The switch ports are on the west edge (input in the south half, output in the
north half). The fade, AHB-Lite and test ports are on the south edge, from west
to east. The four modem groups are on the east edge, from north to south:
E-band receive, laser receive, laser transmit, E-band transmit, each with its
clock pin at its centre. The exact order of every pin on the east edge is
written by the pin placement step of the flow and handed over as
``handoff/bnd_east_pins.txt``, and the modem board routing must follow it.

Every port's budget is given in the interface specification (Immingham-BND
interface, Ports). The budgets assume that each input is driven by a
BUFx4_ASAP7_75t_R and that each output drives 10 fF. They count from the mean
arrival of the port's clock at the block's port registers, so the block's clock
insertion cancels and the chip times each port against the clock at the block's
pin. The modem lanes are timed against their own clock pin only, and the
per-lane skew report states the matching that the block achieves.

Power
-----

The block's power grid has rails on M1 and M2, straps on M5 and M6 and a mesh on
M8 and M9, with a grid on M4 to the SRAM pins. M8 and M9 carry power only, and
the chip connects to the block's VDD and VSS on them. The block's signals use M1
to M7, so every layer over the block is taken and the chip's own signals route
around it.

Static IR drop is limited to 3% of the supply on each rail. In a hierarchy the
drops of the levels add, so the limit has to be shared out between them. The
block is a single level and spends its whole 3% inside itself, from its pins on
M8 and M9 to the cell rails, with ideal supplies at those pins. The chip grid's
drop up to the block's pins is therefore the chip's share, and it must be held
to the chip's own limit less 3%. The block's analysis assumes 6 mW for each
fakeram7_256x256, 3 mW for each FIFO macro and 2 mW for each other macro, which
is 146 mW for the 36 macros at three contexts. These macro powers are assumed, not measured, so
the drop figure is an estimate.

Power of layout N11 (run K3: the bench's workload and idle windows simulated on
the final netlist, with the extracted parasitics, at the 680 ps period): the
standard cells take 37.16 mW under full load (sequential 12.52, combinational
11.97, clock 12.67 mW) and 4.53 mW idle, 12.2% of full load. The kit's macro
models add 167.2 mW under full load and 25.7 mW idle; those are the models'
figures, not measurements.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - as in Clocks above
   * - shift
     - 1
     - 1
     - every clock pin at 200 MHz

The block has 24 scan chains, scan_in[23:0] to scan_out[23:0]. A chain stays
within one clock and one clock edge. In shift, scan_mode takes every reset pin
directly into its domain, bypassing the reset synchronisers, so the test
controller controls the resets. Capture uses the functional timing. The test
ports have 40% of their clock's period for input and output delay, which is
2 ns in shift.

Hand-off views
--------------

``make views`` builds the views from the final layout database into
``build/bnd/views``. The timing views and constraints are each written in a
layout tool session of their own, one corner and one mode a session, because with
several corners loaded the fast view takes slow clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - File
     - What it is, and how to read it
   * - ``bnd.gds``
     - the merged layout with fill, as sign-off reads it. The kit's SRAM and
       register-file macros have no layout and stay empty cells, to be replaced
       by the chip's own macro views.
   * - ``bnd.lef``
     - the abstract: the outline, every pin on its edge and layer as placed,
       VDD and VSS on M9, and obstructions on M1 to M9 over the whole block.
       The chip routes nothing over the block.
   * - ``bnd_slow.lib``, ``bnd_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, from the extracted layout
       in the functional mode. Inputs carry setup and hold checks against
       their clock pin, outputs clock-to-output arcs, the clock pins their
       insertion (max_clock_tree_path), and the forwarded clocks and transmit
       lanes combinational arcs from laser_txc and eb_txc. They are written
       without the input drivers of the block's own constraints, so the chip's
       drivers are counted once. scan_en and scan_mode are held at 0 and have
       no arcs.
   * - ``bnd.v``, ``bnd.pwr.v``
     - the final netlist with the scan chains stitched, without and with the
       supply connections.
   * - ``bnd_slow.spef``, ``bnd_fast.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so both corners read the same extraction.
   * - ``bnd.func.sdc``, ``bnd.shift.sdc``
     - the constraints of each mode as the block was signed off with, written
       out flat by pin, without set_driving_cell and set_load, for timing the
       block flat inside the chip.
   * - ``bnd_east_pins.txt``
     - every east-edge pin, north to south, with its direction, layer and
       rectangle in µm from the die's lower left corner.
   * - ``bnd_lane_skew.txt``
     - the lane-skew check of the four modem ports at SS and FF: every lane's
       delay range against its clock's, the skew, the limit, and the worst lane
       of each port.

``make handoff-files`` copies the abstract, both Liberty views, the pin order
and the lane-skew report into ``handoff/``, where they are committed, and
sign-off compares them with a rebuild. ``make check-views`` reads the views
against the layout and each other: the abstract's outline, pins and
obstructions against the DEF, every port's checks and arcs in both Liberty files
against its interface, FF faster than SS on every clock-to-output arc, and the
chip-level constraints free of drivers and loads.

The kit's SRAM models are typical only, so the SRAM paths in the block's timing
views carry a 10% derate and are estimates, as are the macro powers.
