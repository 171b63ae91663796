Immingham-BND interface
=======================

The bonding engine ``bnd`` takes packets from the switch, sends them as frames
over the laser and E-band modems, and returns the far end's packets to the
switch in order. This document gives what is seen at its ports and registers.
The frame and word formats and the rules behind each outcome are in the
specification (Immingham-BND specification). CONTEXTS is the sizing parameter
(8 as planned, 3 to 9 accepted), and contexts are numbered from 0.

Conventions
-----------

- A valid/ready transfer takes place at a rising clock edge at which both are
  high. A ready output never depends on an input in the same cycle.
  sw_in_ready and sw_out_valid change only at rising core_clk edges, except
  that both fall at the assertion of rst_core_n.
- A domain is in reset from the assertion of its reset pin until its reset
  synchroniser releases, which is at the second or third rising edge of its
  clock after the pin rises. The first cycle after a reset is the first cycle
  of that domain in which its synchronised reset is low.
- Where a reset is taken into another domain (the other side of a modem FIFO,
  the configuration and counter handshakes), that domain sees it, and its
  release, two or three of its own edges after the reset changes in its own
  domain (three or four into core_clk). For rst_core_n that is the core's
  synchronised reset, which is released two or three core_clk edges after the
  pin.
- Budgets are at the pins. Input and output delays count from the mean arrival
  of the port's clock at its port registers, except on the modem ports, which
  are timed against their own clock pin. Every input is driven by a
  BUFx4_ASAP7_75t_R and every output drives 10 fF.

Ports
-----

Switch and fade predictions (west and south edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pins
     - In reset
   * - core_clk
     - in
     - 1
     -
     - 680 ps period
     -
   * - rst_core_n
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - sw_in_valid
     - in
     - 1
     - core_clk
     - input delay 270 ps
     - ignored
   * - sw_in_ctx
     - in
     - 4
     - core_clk
     - input delay 270 ps
     - ignored
   * - sw_in_data
     - in
     - 256
     - core_clk
     - input delay 270 ps
     - ignored
   * - sw_in_ready
     - out
     - 1
     - core_clk
     - output delay 310 ps
     - 0 from the assertion of rst_core_n, and after reset until the core
       has applied the configuration transfer that answers its request
   * - sw_out_valid
     - out
     - 1
     - core_clk
     - output delay 310 ps
     - 0 from the assertion of rst_core_n
   * - sw_out_ctx
     - out
     - 4
     - core_clk
     - output delay 310 ps
     - no meaning while sw_out_valid is 0
   * - sw_out_data
     - out
     - 256
     - core_clk
     - output delay 310 ps
     - no meaning while sw_out_valid is 0
   * - sw_out_ready
     - in
     - 1
     - core_clk
     - input delay 270 ps
     - ignored
   * - fade_valid
     - in
     - 1
     - core_clk
     - input delay 360 ps
     - ignored
   * - fade_data
     - in
     - 64
     - core_clk
     - input delay 360 ps
     - ignored

sw_in carries one packet per transfer. A packet whose sw_in_ctx is CONTEXTS or
more is accepted, dropped and counted. sw_out delivers each context's packets
in sequence order, each at most once. Once sw_out_valid is high, it,
sw_out_ctx and sw_out_data hold until a transfer. fade_data is taken at every
edge at which fade_valid is high.

.. list-table:: fade_data
   :header-rows: 1

   * - Bits
     - Field
     - Value after rst_core_n
   * - 7:0
     - laser weight
     - 204
   * - 15:8
     - E-band weight
     - 51
   * - 23:16
     - laser predicted fade
     - 0
   * - 31:24
     - E-band predicted fade
     - 0
   * - 63:32
     - reserved, ignored
     -

AHB-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pins
     - In reset
   * - hclk
     - in
     - 1
     -
     - 2.5 ns period
     -
   * - hresetn
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - hsel, hwrite, hready
     - in
     - 1 each
     - hclk
     - input delay 1,250 ps
     - ignored
   * - haddr
     - in
     - 12
     - hclk
     - input delay 1,250 ps
     - ignored
   * - htrans
     - in
     - 2
     - hclk
     - input delay 1,250 ps
     - ignored
   * - hsize
     - in
     - 3
     - hclk
     - input delay 1,250 ps
     - ignored
   * - hwdata
     - in
     - 32
     - hclk
     - input delay 1,250 ps
     - ignored
   * - hreadyout
     - out
     - 1
     - hclk
     - output delay 1,250 ps
     - 0 from the assertion of hresetn
   * - hrdata
     - out
     - 32
     - hclk
     - output delay 1,250 ps
     - no meaning outside a read data phase
   * - hresp
     - out
     - 1
     - hclk
     - output delay 1,250 ps
     - 0 from the assertion of hresetn

A transfer starts at an edge with hsel, hready and htrans[1] high. Every access
acts on the whole 32-bit word at haddr[11:2], and haddr[1:0] and hsize are not
decoded. A read of ID, PARAMS, CTRL, TIMEOUT, EPOCH or THRESH ends with no
wait state. A write of CTRL, TIMEOUT or THRESH waits while a configuration
transfer is owed or in flight and starts a transfer. Other writes never wait.
A read of COUNT or SKEW waits for its snapshot. The request crosses
into core_clk, the counter is selected in one core_clk cycle and captured in
the next, and the acknowledge crosses back. Every wait ends within 8 hclk
cycles. An ERROR response takes two cycles, the first with hreadyout low and
hresp high, the second with both high.

Laser and E-band modems (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pins
     - In reset
   * - laser_rxc
     - in
     - 1
     -
     - 1.28 ns period
     -
   * - rst_laser_rx_n
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - laser_rx_data
     - in
     - 128
     - laser_rxc, both edges
     - setup and hold 180 ps to each edge (input delay 180 ps minimum,
       460 ps maximum)
     - ignored while either side of the laser receive FIFO is in reset
   * - laser_rx_ctl
     - in
     - 4
     - laser_rxc, both edges
     - as laser_rx_data
     - as laser_rx_data
   * - laser_txc
     - in
     - 1
     -
     - 1.28 ns period
     -
   * - rst_laser_tx_n
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - laser_tx_clk
     - out
     - 1
     - generated from laser_txc
     - reference for the lanes
     - runs
   * - laser_tx_data
     - out
     - 128
     - laser_tx_clk, both edges
     - every transition within 90 ps of a laser_tx_clk edge
     - 0 from the second laser_txc edge, rising or falling, after
       rst_laser_tx_n falls, and from the third rising laser_txc edge after
       rst_core_n falls, until the first frame after the reset
   * - laser_tx_ctl
     - out
     - 4
     - laser_tx_clk, both edges
     - as laser_tx_data
     - as laser_tx_data
   * - eb_rxc
     - in
     - 1
     -
     - 1.28 ns period
     -
   * - rst_eb_rx_n
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - eb_rx_data
     - in
     - 64
     - eb_rxc, rising edge
     - setup and hold 350 ps (input delay 350 ps minimum, 930 ps maximum)
     - ignored while either side of the E-band receive FIFO is in reset
   * - eb_rx_ctl
     - in
     - 4
     - eb_rxc, rising edge
     - as eb_rx_data
     - as eb_rx_data
   * - eb_txc
     - in
     - 1
     -
     - 1.28 ns period
     -
   * - rst_eb_tx_n
     - in
     - 1
     - none
     - low for at least 43.52 ns
     -
   * - eb_tx_clk
     - out
     - 1
     - generated from eb_txc
     - reference for the lanes
     - runs
   * - eb_tx_data
     - out
     - 64
     - eb_tx_clk, rising edge
     - every transition within 150 ps of a rising eb_tx_clk edge
     - 0 from the first rising eb_txc edge after rst_eb_tx_n falls, and from
       the third after rst_core_n falls, until the first frame after the
       reset
   * - eb_tx_ctl
     - out
     - 4
     - eb_tx_clk, rising edge
     - as eb_tx_data
     - as eb_tx_data

Until its transmit lanes reach 0, a port sends what it had launched before
the reset, and a laser word can end there after its first phase. The edge
counts after rst_core_n hold in a simulation without delays, and in silicon
the synchroniser can add one edge.

Inside the block, each receive lane's delay from its pin to its capture flop
matches its clock's within 50 ps (laser) or 80 ps (E-band), at SS and FF. A
transmit lane passes through the same output cell type as its forwarded clock.

A laser word of 256 bits takes one laser clock cycle. laser_*_data carries
word[127:0] in the phase that follows the rising edge (captured at the rising
edge on receive) and word[255:128] in the phase that follows the falling edge.
An E-band word of 64 bits takes one cycle on eb_*_data. The control lanes are
the same on both links:

.. list-table::
   :header-rows: 1

   * - Lane
     - Meaning
   * - ctl[0]
     - word valid
   * - ctl[1]
     - group start
   * - ctl[2]
     - parity, the XOR of the data lanes in the same phase
   * - ctl[3]
     - word toggle

On the laser, ctl[0], ctl[1] and ctl[3] are equal in both phases of a word. The
receiver uses the rising-edge copies and checks the parity of both phases. The
word toggle is 0 on the first valid word after a transmit reset or a core
reset, which also carries group start, and flips on every later valid word. An
idle transmitter sends ctl[0] low and holds every
other lane at its last value. The receiver takes only words with ctl[0] high.

Test (south edge)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pins
     - In reset
   * - scan_en
     - in
     - 1
     - every clock
     - 40% of the period
     - 0 in func
   * - scan_mode
     - in
     - 1
     - static
     - 40% of the period
     - 0 in func
   * - scan_in
     - in
     - 24
     - clock of its chain
     - input delay 40% of the period
     -
   * - scan_out
     - out
     - 24
     - clock of its chain
     - output delay 40% of the period
     -

In shift (scan_en and scan_mode high) every clock runs at 200 MHz, so the test
ports have 2 ns each way. scan_mode takes each reset pin straight into its
domain.

Registers
---------

The registers are 32-bit words on hclk. Unlisted bits read 0 and ignore writes.
Unmapped addresses read 0. Writes to read-only or unmapped addresses are ignored
with an OKAY response, except while the core is in reset (below).

.. list-table::
   :header-rows: 1
   :widths: 14 14 7 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x424E4401
     - [31:0] block identifier
   * - 0x004
     - PARAMS
     - RO
     - CONTEXTS
     - [3:0] CONTEXTS
   * - 0x008
     - CTRL
     - RW
     - 0x0000000F
     - [0] laser transmit enable, [1] E-band transmit enable, [2] laser receive
       enable, [3] E-band receive enable
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x00002000
     - [15:0] loss timeout in core_clk cycles, 0 taken as 1
   * - 0x010
     - EPOCH
     - RO
     - 0
     - [1:0] transmit epoch, incremented (mod 4) when the core leaves reset
   * - 0x020 + 4c
     - THRESH[c]
     - RW
     - 0x000000FF
     - [7:0] fade threshold of context c, c < CONTEXTS
   * - 0x100 + 32c + 4k
     - COUNT[c, k]
     - RO
     - 0
     - [31:0] event counter k of context c, c < 9, k < 7. Every word from
       0x100 to 0x248 is read as a counter (a snapshot wait, or ERROR while
       the core is in reset), and reads 0 where no counter is listed (k = 7,
       or c >= CONTEXTS).
   * - 0x220 + 4k
     - COUNT[k]
     - RO
     - 0
     - [31:0] global event counter k, k < 11
   * - 0x300 + 4c
     - SKEW[c]
     - RO
     - 0
     - [15:0] path skew of context c at its last second copy, in core_clk
       cycles, c < CONTEXTS. The address is unmapped for c >= CONTEXTS.

CTRL, TIMEOUT and THRESH are reset by hresetn alone. EPOCH is cleared by
hresetn alone and counts every release of the core's reset that hclk sees. The
counters and SKEW live in core_clk and are cleared by rst_core_n alone. A
counter wraps at 2^32. SKEW[c] is the second copy's arrival cycle less the
first copy's, modulo 2^16.

.. list-table:: Counters of context c
   :header-rows: 1

   * - k
     - Counts each packet
   * - 0
     - delivered on sw_out
   * - 1
     - skipped as lost
   * - 2
     - dropped as a second copy
   * - 3
     - dropped as late (behind the pointer, or of an older epoch)
   * - 4
     - dropped outside the acceptance range
   * - 5
     - dropped for want of a free cell
   * - 6
     - dropped during a re-base sweep

.. list-table:: Global counters
   :header-rows: 1

   * - k
     - Counts each
   * - 0
     - laser frame received with a good check
   * - 1
     - E-band frame received with a good check
   * - 2
     - laser frame failing its check, and laser word discarded for parity, toggle
       or hunt
   * - 3
     - the same for E-band
   * - 4
     - received frame with a context of CONTEXTS or more
   * - 5
     - packet on sw_in with a context of CONTEXTS or more
   * - 6
     - frame handed to the laser gearbox
   * - 7
     - frame handed to the E-band gearbox
   * - 8
     - packet handed to both gearboxes
   * - 9
     - laser word lost to a full receive FIFO
   * - 10
     - E-band word lost to a full receive FIFO

Configuration reaches the core by a handshake that carries CTRL, TIMEOUT, every
THRESH and EPOCH together. A transfer starts after every write of CTRL, TIMEOUT
or THRESH and when either side of the handshake leaves reset. After its own reset the core requests
a transfer, and the first transfer that starts once hclk has seen the request
is the answer. The answer carries EPOCH plus one, and EPOCH reads the new value
from the hclk edge at which the answer starts. The core applies each transfer
at the fourth rising core_clk edge after the hclk edge at which it starts, and
all its fields are in use together from the next edge. It takes CTRL, TIMEOUT
and THRESH from every transfer, and EPOCH only from the answer. From its reset
until its first transfer the core uses the register
reset values for CTRL, TIMEOUT and THRESH, and until the answer it sends
nothing. The edge counts hold in a simulation without delays in which no
core_clk edge coincides with the hclk edge. In silicon the synchroniser can add
one core_clk cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two copies of one packet offered by both deframers in the same cycle
     - The arrival stage takes one frame a cycle, alternating between the links
       when both offer, so the copies enter in consecutive cycles. Which copy is
       kept is free. The other is dropped and counted (COUNT[c, 2]).
   * - Two copies of one packet in consecutive cycles, or further apart
     - The first is kept and the second dropped and counted. The packet is
       delivered once, and it occupies one cell. SKEW[c] is set from the pair.
   * - An arrival at the release pointer
     - The arrived bit is set at the end of stage B, and the pointer passes the
       entry in the next cycle. If the context's release queue is empty, the
       cell read is issued in the cycle after that, two cycles after the cell's
       write.
   * - An arrival and a release on one descriptor bank
     - The arrival's access is granted. A release fetch or timer read of that
       bank waits and retries in the next cycle.
   * - An arrival and a release on one descriptor entry
     - They cannot meet. A fetch is requested only after the pointer has passed
       the entry, which follows the entry's descriptor write, and a read
       granted after a write returns the written data.
   * - A packet-bank write and read in one cycle
     - A read is never issued in the cycle after a write to the same bank, so
       the two never reach one bank in one cycle, and the read waits one cycle.
       A read of a cell is issued at least two cycles after its write and
       returns the written data.
   * - An arrival during a re-base sweep of its context
     - It is dropped and counted as a restart drop (COUNT[c, 6]).
   * - An arrival in the cycle in which its entry is skipped
     - The skip target is fixed first. An arrival below it is dropped and
       counted as late, and an arrival that was already accepted is released,
       not skipped.
   * - An AHB write to a register the core is using
     - The write completes on hclk. The new value takes effect in the core at
       one edge, for every field together. A decision made before that edge
       uses the old value and one made at or after it uses the new value. A
       running timeout compares with the new TIMEOUT from that edge, and
       expires at once if already past it. A cleared transmit enable stops new
       packets to that path, and frames already in its gearbox and FIFO are
       still sent. Frames of a link whose receive enable is 0 are taken by the
       arrival stage and ignored. Only the link's frame counters count them.
   * - Two writes of CTRL, TIMEOUT or THRESH in a row
     - The second waits (hreadyout low) until the first one's transfer has
       reached the core, so each value takes effect in write order.
   * - A fade update during a scheduling decision
     - A prediction taken at edge e is used by decisions from edge e + 2 on.
       A decision never sees a mix of two predictions. Of several updates, the
       last one taken counts.
   * - A counter read while the counter increments
     - The read selects its counter in one core_clk cycle and takes the
       snapshot in the next, the capture cycle. Increments are registered at
       the counter's input, so the value holds every event up to two cycles
       before the capture cycle, and an event in either of the last two cycles
       counts in the next read. A link's frame and word events (global
       counters 0 to 3) reach the counters' inputs two cycles after the
       deframer completes the frame or discards the word.
   * - A packet on sw_in while neither path can take it
     - It waits in the holding register. sw_in_ready falls when both entries
       are full.

First access after each reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - rst_core_n
     - sw_in_ready rises at the fifth rising core_clk edge after the hclk edge
       at which the answer to the core's request starts, one edge after the
       core applies it, and a transfer in the first cycle with sw_in_ready
       high is accepted. The answer is the first transfer after the release
       unless a transfer is owed when hclk sees the release, which then comes
       first: a register write that completed before hclk saw the assertion
       but whose transfer had not started, or the reload after hresetn. Such a
       transfer sets CTRL, TIMEOUT and THRESH in the core but not EPOCH and not
       sw_in_ready, and the answer starts once it has reached the core. Until
       hclk sees the release, an AHB write or a read of COUNT or SKEW gets an
       ERROR response and changes nothing, and a write or a read still waiting
       when hclk sees the assertion also ends with ERROR. A write of CTRL,
       TIMEOUT or THRESH after hclk sees the release waits (hreadyout low)
       while the answer or another transfer is owed or in flight. Its value
       reaches the core with the answer or with a later transfer.
       sw_out_ready has no effect until a packet is delivered. A fade_valid in the first cycle is taken. The first
       COUNT read after hclk sees the release returns the events since the
       release. The modem sides of all four FIFOs leave reset
       after the core, so receive words are ignored and transmit lanes stay at
       0 until then. The receive deframers start by hunting for a group start.
   * - hresetn
     - hreadyout rises in the first cycle after the reset. A read in that
       cycle returns the reset value. A write of CTRL, TIMEOUT or THRESH in
       that cycle waits until the transfer of the reset values that starts at
       the release has reached the core, then completes and is applied after
       it.
   * - rst_laser_rx_n, rst_eb_rx_n
     - The first valid word that the write side samples once both sides of
       the FIFO are out of reset is written. The deframer discards words until
       one with group start.
   * - rst_laser_tx_n, rst_eb_tx_n
     - The lanes stay idle until a frame is sent. The path takes new packets
       from the first core_clk cycle in which the core sees the release. The
       first valid word carries group start and a toggle of 0.
