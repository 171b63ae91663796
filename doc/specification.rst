Immingham-BND specification
===========================

The bonding engine splits the switch's packet stream over a laser link and an
E-band link, and rebuilds in order the stream that the far end splits in the
same way. It is one flat block, ``bnd``, in ASAP7, signed off at SS (0.63 V,
100 C) on a 680 ps core clock (1.47 GHz). The plan estimated about 81,000
cells and 46 SRAM macros at eight reorder contexts. The block is built at three
contexts, which the first synthesis showed to come nearest that cell count
(see Sizing), and then has 36 SRAM macros. Where this document and the
requirements (Immingham-BND requirements) differ, the requirements hold. Ports
and registers are specified in Immingham-BND interface. R1 to R14 and cases 1
to 6 name the findings listed in Immingham-BND design review.

Data flow
---------

On transmit, a packet from the switch waits in a two-entry holding register.
The scheduler gives it a sequence number and a bonding header, and sends it to
the laser or the E-band path, or to both when the predicted fade is above the
context's threshold. Each path packs frames into link words in a gearbox and
crosses into the modem's clock through a two-clock FIFO.

On receive, each link's lanes are captured on the east edge and written into a
two-clock FIFO. A deframer rebuilds the frames in core_clk. The arrival stage
takes one frame per cycle from the two links, drops second copies, stores the
packet in a cell of the packet store and marks it arrived in its context's
window. Each context's release pointer passes arrived entries in order, and the
release unit reads their cells and sends them to the switch.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Clock
     - Function
   * - tx_sched
     - core_clk
     - holding register, sequence numbers, header, path choice, duplication
   * - fade_in
     - core_clk
     - latest fade prediction and path weights
   * - laser_tx, eb_tx
     - core_clk, laser_txc or eb_txc
     - gearbox, two-clock FIFO, lane launch, forwarded clock
   * - laser_rx, eb_rx
     - laser_rxc or eb_rxc, core_clk
     - lane capture, two-clock FIFO, deframer
   * - rx_arrival
     - core_clk
     - arbitration, frame check, window lookup, duplicate rule, store write
   * - reorder_window
     - core_clk
     - per context: arrived bits, release pointer, loss timer, restart state
   * - rx_desc_banks, rx_desc_map
     - core_clk
     - descriptor macros, their address map and access arbiter
   * - cell_alloc
     - core_clk
     - per-bank free lists and free-cell offers
   * - pkt_store
     - core_clk
     - 16 banks with write and read crossbars
   * - release_unit
     - core_clk
     - cell fetch, read issue, sw_out registers and skid buffer
   * - regs
     - hclk
     - AHB-Lite registers, configuration and counter handshakes

Rates
-----

A frame is a 32-bit header and a 256-bit packet, 288 bits in all. A group of
nine link words holds exactly eight frames on the laser and two on E-band, so a
link's frame rate at full load is 8/9 or 2/9 of its word rate.

.. list-table::
   :header-rows: 1

   * - Link
     - Lanes
     - Word
     - Frames per second
     - Frames per core cycle
     - Packet rate
   * - Laser
     - 128 data, 4 control, both edges
     - 256 bits
     - 694.4 M
     - 0.472
     - 177.8 Gb/s
   * - E-band
     - 64 data, 4 control
     - 64 bits
     - 173.6 M
     - 0.118
     - 44.4 Gb/s
   * - Both
     -
     -
     - 868.1 M
     - 0.590
     - 222.2 Gb/s

The core datapath moves one 256-bit beat per cycle each way, 376.5 Gb/s. The
links deliver at most 0.59 frames per core cycle, so the receive side can drain
a reorder backlog at 1.7 times the arrival rate.

On transmit, each gearbox writes at most one word per core cycle, which limits
the laser path to 0.889 frames per cycle and E-band to 0.222. A burst is
therefore accepted at one beat per cycle only while the laser takes between 78%
and 89% of it. The clear-sky weights (204 and 51, 80% laser) give that. The
modems drain 0.531 words per core cycle, so a FIFO fills at up to 0.47 words per
cycle during a full-rate burst.

Under sustained load with clear-sky weights the design reaches the table's
rates. Once both transmit FIFOs have filled, we measure 8 frames in 9 laser
words, 2 in 9 E-band words and 0.590 packets accepted per core cycle.

Link frame and words
--------------------

Frame bits are numbered from 0, and bit 0 goes first on the link.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - seq, per context and per sender, wrapping at 65,536
   * - 19:16
     - ctx
   * - 20
     - dup, set when the packet was sent on both paths
   * - 21
     - restart, set on each context's first 512 packets after the sender's core
       reset
   * - 23:22
     - epoch, the sender's restart number
   * - 31:24
     - check
   * - 287:32
     - packet

The check is a CRC-8 with polynomial x^8 + x^2 + x + 1, starting at 0. It covers
bits 0 to 23 and then 32 to 287, in that order. For each bit in turn, the bit is
XORed with bit 7 of the CRC, the CRC shifts left by one, and if the XOR was 1
the CRC is XORed with 0x07. For example, bits 23:0 of 0x620001 (seq 1, ctx 2,
restart, epoch 1) with a packet of 1 give a check of 0x7F.

A group begins with a word that has group start set, and frame k of a group
occupies group bits 288k to 288k + 287. Group bit g is bit g mod W of word
g div W, where W is the word width. A group holds at most nine words, and the
word after a full group starts a new one.

When the gearbox holds a partial word, no further frame reaches it in that
cycle and its FIFO was under half full (64 words) a cycle earlier, it sends the
partial word padded with zeros, and the next frame starts a new group (R3).
Above half full the modem has about 120 core cycles of words queued, so the
partial word waits for the next frame and padding costs no link capacity. Under
sustained load the FIFO stays above half full and packing is complete. The
partial word after the last frame before a silence is sent once the FIFO
drains below half full, and it leaves the modem as soon as an immediate flush
would have.

The receiver writes only valid words into its FIFO, with group start, a parity
flag and the toggle in a flop column beside the FIFO macro. The deframer works
on the following rules:

- A word with group start and good parity begins a new group, whatever its
  toggle. Partial bits left from the previous group are dropped without a
  count, because after a flush they are padding.
- A word with a parity error, or whose toggle equals the previous word's (a
  lost or repeated word), puts the deframer into hunt. In hunt it discards every
  word until one with group start, which ends the hunt and begins a group. A
  tenth word without group start also starts a hunt.
- Every completed frame is queued with the check byte that the deframer
  computed over it. Stage A of the arrival stage compares that byte with the
  header's, and takes a frame that fails and ignores it, as it does a frame of
  a disabled link. Each failed frame or discarded word is counted in its
  link's bad counter.
- The deframer starts in hunt after any reset of its FIFO.

A single lost or repeated word always leaves the toggle unflipped, so it costs
whole frames and never yields a corrupt packet (case 5). Two lost words in a row
restore the toggle, and the check then catches the misassembled frame except
with a probability of 2^-8.

Transmit
--------

sw_in_ready is a flop that is high when the holding register has a free entry,
ANDed with a synchroniser of rst_core_n so that it falls at the reset's
assertion. No input reaches it in the same cycle (R4). A packet with a context of
CONTEXTS or more is accepted, dropped and counted. It is dropped when it reaches
the head of the holding register, even while no path is usable, and takes no
scheduling decision, so the deficits do not move.

A path is usable while its transmit enable (CTRL) is set, its transmit side is
out of reset and its weight is not 0. The scheduler uses smooth weighted round
robin between two usable paths. At each decision both deficits are credited by
their weights, the larger deficit wins with ties to the laser, and the winner
is debited by the sum of the weights. With one usable path every packet goes to
it and the deficits hold. With none, packets wait and sw_in_ready falls once
both entries are full. The deficits start at 0, so clear-sky weights give the
repeating pattern laser, laser, E-band, laser, laser.

A packet is duplicated when the larger of the two predicted fades is above the
context's threshold (THRESH) and both paths are usable. It then goes to both
paths with dup set, and leaves the holding register only when both gearboxes
can take it (R4). A duplicate leaves the deficits unchanged. A fade prediction
taken at edge e is used by decisions from edge e + 2 on.

Each context has one 16-bit sequence counter, shared by both paths, so both
copies of a duplicate carry one number. After the core's reset the counters
start at 0, and each context's first 512 packets carry the restart flag. The
epoch is taken from the configuration transfer that answers the core's request
after its reset (see Resets), and the transmit side takes no packet until that
transfer has been applied, so every packet carries the new epoch.

The laser gearbox writes 256-bit words into four fakeregfile_128x64 macros side
by side, and the E-band gearbox 64-bit words into one. Each FIFO is 128 words
deep, with group start in a flop column on the macro's pointers, and on the
laser also the parity of the high-phase half. The toggle is formed at the read.
The laser lanes are launched on both edges of laser_txc, each bit half a cycle
before the output cell selects it, and laser_tx_clk passes through the same
cell type with constant inputs. E-band is launched on the rising edge of
eb_txc, and eb_tx_clk passes through the same output cell type as its lanes.

With clear-sky weights the gearboxes keep up with a burst at one beat per cycle
while their FIFOs are under half full. The laser gets four packets in five and
writes one word per cycle, five words for each run of four frames, the last one
a flush in the E-band cycle. E-band gets one packet in five and writes five
words for it, the last one a flush. During the 64-beat burst of accept_pct each
transmit FIFO therefore reaches about 31 of its 128 words, and the burst passes
with no stall.

Receive and reorder
-------------------

Windows and descriptors
~~~~~~~~~~~~~~~~~~~~~~~

Each context has a window of 512 entries, indexed by seq mod 512, with an
arrived bit (A) and a duplicate bit (D) per entry in flops. A is set when the
first copy is kept and cleared when the pointer passes the entry. D is set when
the first copy carried dup, and cleared by its second copy or when the entry is
skipped, and in every entry when a re-base sweep ends or the fallen-behind
timer expires. Each entry also has a descriptor in SRAM.

.. list-table:: Descriptor (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - cell
   * - 27:12
     - time, the core cycle count at which the first copy entered the arrival
       stage
   * - 29:28
     - path of the first copy (bit 0 laser, bit 1 E-band)
   * - 31:30
     - epoch
   * - 33:32
     - seq bits 10:9

There are 2 x CONTEXTS descriptor macros. Entry L = ctx x 512 + slot lies in
macro L mod (2 x CONTEXTS) at address L div (2 x CONTEXTS), which at eight
contexts is macro seq[3:0] and address {ctx[2:0], seq[8:4]}. Consecutive slots
of a context are therefore in different macros. Each macro takes one access per
cycle, granted first to the arrival stage (at most one per cycle, never
refused), then to the release unit's fetch reads, then to the timer reads. A
refused request retries in the next cycle.

Each context keeps a release pointer and rd_seq, the oldest entry whose cell
read has not been issued. The pointer is held as two one-hot flags, one over
the 64 blocks of eight entries and one over the eight entries of its block,
with its 16-bit sequence number ptr_seq. The release queue of a context is the
range from rd_seq to ptr_seq, and every entry in it has a cell.

Arrival rules
~~~~~~~~~~~~~

Sequence numbers are compared as signed 16-bit differences. A context is in
one of three modes: unsynchronised, synchronised or sweeping. An arrival of a
synchronised context is classified by the first rule that matches:

#. An epoch one or two ahead of the context's (modulo 4) starts a re-base
   sweep. The arrival is dropped and counted as a restart drop.
#. An epoch three ahead (one behind) is dropped as late. If the window and the
   release queue are both empty and no timer runs, it starts the fallen-behind
   timer.
#. Behind the pointer by at most 512, with D set and A clear, it is a second
   copy of a released packet. It is dropped as a duplicate.
#. Otherwise behind the pointer, it is dropped as late. If the window and the
   release queue are both empty and no timer runs, it starts the
   fallen-behind timer.
#. At 512 or more past rd_seq it is outside the acceptance range and dropped
   (R2). If the window and the release queue are both empty and no timer runs,
   it starts the fallen-behind timer.
#. Below a registered skip target, it is dropped as late.
#. With A set, it is a second copy and dropped as a duplicate.
#. Otherwise it is kept, which stops a running fallen-behind timer. If no free
   cell is offered, it is dropped for want of a cell instead.

An arrival of a sweeping context is dropped as a restart drop. An arrival of an
unsynchronised context is dropped as late if its epoch is one behind the
context's known epoch, and it then starts the fallen-behind timer as in rule 2.
Otherwise it is kept and taken as the pointer, which sets ptr_seq, rd_seq and
the context's epoch. An unsynchronised context takes no arrival while its
release queue still holds cells, so it never holds more cells than its window
has entries.

Because acceptance counts from rd_seq rather than from the pointer, a context
never holds more than 512 cells, and eight contexts cannot overflow the 4096
cells. Above eight contexts an arrival may find no free cell and is dropped and
counted (R9). The receive FIFOs are never stalled by the store, because the
modems cannot be held back.

Apart from the effects named in these rules, a dropped arrival changes only its
counter. A second copy reads the descriptor, and when the descriptor's epoch and seq bits match and the first
copy came on the other path, SKEW of the context is set to the difference of the
two arrival times.

Duplicate rule and the R1 merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-or-drop decision is made from the window flops, so the descriptor read
is off the decision path. An arrival's lookup in stage A cannot see the window
update of the arrival one stage ahead of it. Stage B therefore merges with that
arrival when it has the same context:

- if it took the pointer, the lookup is redone as if the pointer, rd_seq and
  epoch were set from it, with only its entry arrived
- if it started a sweep, this arrival is dropped as a restart drop
- if it was kept with the same seq, this arrival is a duplicate
- if it was a second copy of the same seq, D of that entry counts as clear

Arrivals two or more cycles apart see each other in the flops. Two copies of one
packet therefore keep exactly one, at any spacing (R1).

Release
~~~~~~~

In every cycle each context's pointer passes up to four consecutive entries
that have arrived, or that are being skipped. The arrived bits at the pointer
are read a cycle ahead. A register holds the eight entries from the previous
cycle's pointer up, as they stand at the start of the cycle. They are taken
from the pointer's block and the next one, shifted by ptr_seq[2:0] and
corrected for the bits set and cleared in that cycle. The loop picks the four
entries at the pointer from this register by the number passed in the previous
cycle, so no 512-entry selection lies in the loop. The entry flag rotates by
zero to four, and the block flag moves on by one when the passes cross a block
boundary, so the loop has no adder either. Within a cycle the entries passed
as lost come before any arrived entry, and they are passed only while the
release queue is empty. Lost entries therefore never join the queue, and rd_seq
moves past them with the pointer. An arrived entry passed by the pointer joins
the release queue, so a missing entry after it is passed only once the queue
has emptied again. The pointer passes an entry only while the queue then holds
at most 511 entries, because at 512 the pointer's slot would be that of rd_seq.
An arrival 511 past rd_seq therefore waits in the window until the next read.

The release unit fetches cell numbers from the descriptors for one context per
cycle, round robin, up to two entries a cycle and eight ahead of the reads. It
issues one cell read per cycle. A next-in-order arrival whose context's queue
is empty is read first (the fast path). Otherwise contexts take turns. A read
is not issued in the cycle after a write to the same bank. It is issued only
while at most six beats are outstanding, so no more than seven are ever in
flight, which the sw_out registers and their six-entry skid buffer can hold.
After sw_out_ready has been low, reads pause until the skid buffer is empty.
Issuing a read frees its cell.

Loss timeout
~~~~~~~~~~~~

When the entry at the pointer is missing and a later entry has arrived, the
timer runs from the arrival time of the first arrived entry past the gap, which
its descriptor holds. Consecutive gaps therefore do not add their timeouts
(R12). The timeout expires in the first cycle in which that age reaches TIMEOUT
(at least 1). The pointer then skips the missing entries up to that entry, and
each is counted as lost. Ages are taken modulo 65,536 cycles (44.6 µs), so an
entry that waited longer behind a stalled output can delay its skip by up to
that much, but never changes the order.

The skip never starts before TIMEOUT cycles after that arrival. With sw_out
ready and the release queue empty, it ends within 16 cycles plus one cycle for
every four missing entries after the later of that time and the pointer's
arrival at the gap. The 16 cycles cover the search for the first arrived entry
and the read of its time.

Skip against arrival
~~~~~~~~~~~~~~~~~~~~

An arrival can reach stage B in the cycle in which its entry is skipped (case 3).
We order the two as follows. At expiry in cycle t the skip target is registered.
Lookups from t + 1 on drop arrivals below it as late. The arrival already in
stage B in t + 1 was looked up earlier, and if it is kept its bit is set at the
end of t + 1. Missing entries are passed as lost only from t + 2, and an entry
filled meanwhile is released, not skipped. No arrived bit is ever left behind
the pointer. An entry kept in stage B in the expiry cycle itself is passed in
t + 1, so the number of entries left to skip is counted from the pointer after
the passes of t + 1. Counted before them, it would skip the next missing entry
as lost while its packet is still on time.

Fallen-behind context
~~~~~~~~~~~~~~~~~~~~~

A context falls behind when its window holds no arrived entry and new arrivals
no longer fit it. Three drops show this, and each starts the context's timer
from its own arrival time when the window and the release queue are both empty
and no timer runs:

- an arrival beyond the acceptance range (rule 5), for example after the output
  was held off while the far end kept sending (case 1)
- an arrival one epoch behind (rule 2), after restarts that none of the
  context's traffic got through
- a late arrival behind the pointer (rule 4), for example from a far end that
  restarted at the context's epoch (case 7)

A kept arrival stops the timer. Output backpressure alone never starts it,
because the release queue holds cells. At expiry the context becomes
unsynchronised and forgets its epoch, so its next arrival of any epoch and
number becomes the pointer. Delivery resumes within one timeout of the first
such drop.

The expiry never delivers a packet twice. A packet is delivered only after its
first copy was kept, and a kept arrival stops the timer, so every packet
delivered before the expiry was kept before the timer started. Its other copy
reaches the arrival stage within the largest path skew of the first, and
TIMEOUT exceeds that skew (see Sizes and margins), so at expiry no copy of a
delivered packet is still in flight to be taken as the pointer.

The new pointer is the first arrival after the expiry, so a packet sent before
it on the slower path arrives behind the pointer and is lost. If that packet
arrives after the new pointer's packet has been read, the window is empty, and
its late drop starts the timer again. In sparse traffic with pauses longer than
TIMEOUT, a context can therefore resynchronise again at the start of the next
burst, and lose the packets that its first arrival overtook, for as long as
each burst starts with such an overtaken packet.

The same timer ends a lockout after restarts. If the far end restarts three
times while none of the context's traffic gets through, every later arrival is
one epoch behind. Such a drop with an empty window and queue starts the timer,
and at expiry the context takes the next arrival whatever its epoch.

Restart and epochs
~~~~~~~~~~~~~~~~~~

A core reset at either end breaks the agreement of sequence numbers (R8). A
restart flag alone cannot tell a late copy of an old packet from a new packet
after a restart (case 2), so each sender numbers its restarts in a 2-bit epoch.
The EPOCH register counts the releases of the core's reset and is cleared only
by hresetn. A receiver holds each context's current epoch. An epoch one or two
ahead of it is newer and re-bases the context. One behind is older and dropped.
A flagged copy of the current epoch is an ordinary copy. The receiver decides on
the epoch alone, so the restart flag never changes the outcome of an arrival.

A 2-bit epoch tells newer from older only while frames of at most two epochs
are in flight. A sender's core resets must therefore lie further apart than the
longest time that a frame can take from its transmit gearbox to the far end's
arrival stage, which is the link delay and the receive FIFO, above the 5 µs
path skew. The integration notes state this rule.

After its own core reset a receiver is unsynchronised in every context, with no
known epoch, and takes the first arrival of each context as its pointer and
epoch. A packet delivered shortly before that reset can be delivered again,
because its late copy may be the first arrival. Single delivery holds between
our own core resets. A far-end core reset costs the old packets still in flight
and the new ones that arrive during its sweep, and our own core reset costs the
packets that we held.

hresetn clears EPOCH, so the next core reset of a far end whose hresetn was
reset, alone or with its core, restarts at epoch 1, as after power-up, whatever
epoch it had before. If that equals our context's epoch, the far end's new
numbers start at 0 as ordinary arrivals. Those within the acceptance range are
kept, and those beyond it resynchronise the context through the fallen-behind
rule. Those behind our pointer are dropped as late, and the first of them that
finds the window and the release queue empty starts the fallen-behind timer
(rule 4, case 7). The context therefore takes the far end's new traffic within
one timeout of that drop. An epoch one ahead of ours re-bases the context, and
one behind is dropped and starts the timer (rule 2).

The new epoch can also lie two from the old one, and 2-bit epochs cannot order
two epochs that far apart while frames of both are in flight. After the re-base
an old frame would count as newer again, and a late copy of a delivered packet
could become the pointer. At an equal epoch, a new packet could fill the gap in
front of an old packet still stored in our window and be delivered before it.
The integration notes therefore require the far end's first core reset from its
hresetn on to last longer than the longest frame transit plus our TIMEOUT. Every
old frame has then arrived and every stored old packet has been released before
the first new frame is sent.

Re-base sweep
~~~~~~~~~~~~~

A re-base must neither leak the old window's cells nor deliver old packets
under new numbers (case 4). The context first sweeps its old window as if every
gap had timed out at once, releasing every stored entry in order and counting
the gaps as lost. Its arrivals are dropped and counted as restart drops
meanwhile, including the one that started the sweep. A re-base sweep stops a
running fallen-behind timer. When the window and the
release queue are empty the context becomes unsynchronised with the new epoch,
and its next arrival that is not older becomes the pointer. Every cell of the
old window is freed by its read, so the free count returns to 4096 when the
traffic stops.

Cell allocation
~~~~~~~~~~~~~~~

Cells are numbered {index[7:0], bank[3:0]}, 4096 in 16 banks. Each bank keeps a
stack of free-cell words in a cell-link macro, four cells to a word (macro
bank[3:2], address {bank[1:0], word[5:0]}), a gather word of four cells in
flops, and a counter of words never used since reset. A read frees its cell
into its bank's gather word, and a full gather word is pushed onto the stack in
the next cycle. Four fill slots take a word at a time from the counter or the
stack, preferring a bank that no slot holds. Four offer registers are refilled
one per cycle, from a fill slot or straight from a gather word, preferring a
source whose bank no offer holds. Both preferences are judged from bank flags
registered in the cycle before, so two offers can hold the same bank, but
whether a source has a cell at all is always current. Stage A prefers an offer
in a bank that the release unit will not read next. An offer is consumed only
by a kept arrival. After reset the offers are empty, and the first is valid
four cycles after the reset ends, before any frame can reach the arrival stage.
No pass over the memories is needed.

Receive pipeline and the 12-cycle bound
---------------------------------------

A next-in-order packet leaves within 12 core cycles of the FIFO read of its
frame's last word, while sw_out_ready is high and no beat waits in the output
skid buffer. We count from that read (cycle 0), because counting from the first
word would add the frame's own transfer time.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - FIFO read of the frame's last word issued
   * - 1
     - word registered
   * - 2
     - frame assembled and queued with its computed check byte
   * - 3
     - stage A: arbitration, check byte compared, header decode, window
       lookup, free cell chosen
   * - 4
     - stage B: packet-store write issued, merge, keep or drop, window bits set
   * - 5
     - stage C: descriptor access, pointer passes the entry, fast-path read
       chosen
   * - 6
     - cell read issued, two cycles after its write
   * - 7
     - read address registered at the bank, which reads at the end of the
       cycle
   * - 8
     - read data leaves the bank for the channel register
   * - 9
     - channel register
   * - 10
     - spine register, read data valid
   * - 11
     - on sw_out

The bound is met in the worst case as follows:

- The arrival stage takes a frame in every cycle in which one is offered. When
  both links offer, the one that lost last time wins, so a frame waits at most
  one cycle and leaves in cycle 12.
- A frame that fails its check is taken and ignored in stage A. It costs one
  arrival cycle, as a good frame would, so a frame behind it waits no longer
  than behind a good one.
- The fast-path read has priority over backlog reads, so other contexts'
  backlogs do not delay it (R5). It applies only when the context's release
  queue is empty, so it cannot overtake a packet of its own context.
- Reads pause after sw_out_ready has been low until the skid buffer is empty,
  so a fast-path beat never queues behind beats that wait for the switch.
- The write is issued in stage B, before the decision, and the cell read
  follows two cycles later, which is the earliest at which the store returns
  the written data. A dropped arrival has written a free cell, which is
  harmless.

The store's write crossbar has two registered stages, and the bank writes at
the end of the second cycle after the issue. Its read crossbar has three
registered stages (the channel register beside the bank, the spine register at
the store's west side, the sw_out registers), each with at most about 200 µm of
wire. A read issued one cycle after a write never uses that write's bank, and
the two free cells in stages B and C are always in different banks, so the fast
path never meets that conflict.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (µm)
     - Count
     - Area (µm²)
     - Accesses per core cycle
   * - Packet cells
     - fakeram7_256x256
     - 33.25 x 84
     - 16
     - 44,688
     - one write and one read, never to one bank in one macro cycle
   * - Descriptors
     - fakeram7_256x34
     - 8.93 x 42
     - 6
     - 2,250
     - one per macro: arrival, release fetch or timer read
   * - Cell links and free list
     - fakeram7_256x32
     - 8.36 x 42
     - 4
     - 1,404
     - one per macro, four cells a word
   * - Modem FIFOs
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 10
     - 2,809
     - one write and one read on separate clocks
   * - Total
     -
     -
     - 36
     - 51,151
     -

The FIFO macros are four for each laser direction and one for each E-band
direction. All but the FIFO macros are single-ported. The kit's Liberty for the
macros is typical only (218 ps from clock to read data, 50 ps setup), so SRAM
paths carry a 10% derate and every SRAM timing figure is an estimate. After the
derated 240 ps access, a bank's read data has about 420 ps to reach the channel
register. The kit's fakeregfile model has the wrong ports, so we use our own.

Sizes and margins
-----------------

Store against path skew
~~~~~~~~~~~~~~~~~~~~~~~

At full laser rate, 5 µs of path skew keeps 3,472 packets waiting for their
slower E-band neighbours, against 4096 cells, which leaves 624. The store holds
5.9 µs of laser traffic, or 4.7 µs of both links together. A single context
holds 512 packets, 0.74 µs at full laser rate, so 5 µs of skew needs the
traffic spread over at least seven contexts. The block as built has three (see
Sizing). With both links at full rate (0.590 packets per core cycle) spread
evenly over them, a window spans 2,603 cycles, so the block holds about 1.77 µs
of path skew, and misses the 5 µs of the requirements.

TIMEOUT must be longer than the largest path skew, or the slower copy arrives
after its entry was skipped, and after a fallen-behind expiry a late copy could
be taken as the pointer and a packet delivered twice. The reset value is only
11% above 5 µs of skew. It should also be shorter than the time in which a
context's window fills, 512 packets at that context's rate. At its reset value
(8,192 cycles, 5.57 µs) that holds for a context that carries up to 91.9 M
packets per second, 13% of the laser's rate. Beyond that, one loss fills the
window before the timeout, and the context recovers through the fallen-behind
rule after a second timeout, losing the arrivals in between.

Modem FIFOs
~~~~~~~~~~~

Path skew is held in the packet store, not in the modem FIFOs, whose 128 words
are 164 ns of link time. A receive FIFO is read at up to one word per core cycle
against 0.531 written, and the arrival stage never stalls, so it needs only the
pointer round trip of about 6.5 ns, five words. A transmit FIFO absorbs bursts.
A full-rate burst with clear-sky weights fills it at 0.47 words per cycle up to
half full, where flushing stops, and at 0.37 above. Counting the 7 to 10
cycles from the first accepted packet to the modem's first read (scheduler,
gearbox and pointer synchroniser), the switch sees backpressure after 297 to
302 core cycles of burst into empty FIFOs.

Throughput figures
~~~~~~~~~~~~~~~~~~

The workload run prints two figures, and each must reach 99.

- FIGURE accept_pct is measured after 300 idle cycles with clear-sky
  predictions. The testbench offers 64 beats of one context below its
  threshold, back to back, and the figure is 6,400 divided by the number of
  cycles from the first accepted beat to the last, both counted. A single
  stall gives 98.5, so the burst must pass with none. The gearbox analysis in
  Transmit shows that it does.
- FIGURE release_pct holds back one sequence number of a context until the
  next 256 have arrived, then delivers it with sw_out_ready high and no other
  context releasing. The figure is 25,700 divided by the number of cycles from
  the first released beat of that context to the 257th, both counted. At most
  two stalls are allowed (99.2). The pointer passes four entries a cycle and
  the fetch keeps up to three cells ahead, so the reads run at one per cycle.
  Only a bank conflict with a write in the previous cycle can stall a read,
  which the offers' preference avoids.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, so the clock
insertion cancels (R11). Sign-off holds the port registers within 5% of the
period (34 ps) of that mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
     - Left inside the block
   * - sw_in, sw_out_ready
     - 270 ps input delay
     - 390 ps to a register, after 20 ps uncertainty
   * - sw_out, sw_in_ready
     - 310 ps output delay
     - 350 ps from a register, clock to pin
   * - fade
     - 360 ps input delay
     - 300 ps to the fade register
   * - AHB-Lite
     - 1,250 ps each way
     - 1,190 ps, after 60 ps uncertainty
   * - laser receive
     - 180 ps setup and hold to each edge
     - 100 ps setup and 120 ps hold at the capture flop, after 50 ps lane
       matching and the uncertainty
   * - E-band receive
     - 350 ps setup and hold
     - 240 ps setup and 260 ps hold, after 80 ps lane matching
   * - laser transmit
     - within 90 ps of the forwarded clock
     - the lane may lag its clock by 60 ps or lead it by 80 ps
   * - E-band transmit
     - within 150 ps of the forwarded clock
     - the lane may lag by 120 ps or lead by 140 ps

The receive lanes are constrained against their clock pin (input delay 180 to
460 ps on each laser edge, 350 to 930 ps on E-band). The transmit lanes are
timed against the generated clock on their output port, with an output delay of
plus and minus the window and a multicycle of 0 for setup and -1 for hold.

Each laser lane leaves through an AO222 cell whose output is
``clk & rise_d | ~clk & fall_d | rise_d & fall_d``, with laser_txc on the
select (A1) and its inverse from a local inverter (B1). The high-phase bit
drives rise_d (A2, C1) and the low-phase bit fall_d (B2, C2). Each bit is
launched half a cycle before its phase opens. The high-phase bit comes from a
register on the falling edge of laser_txc, whose clock gate runs on the
inverted clock, and the low-phase bit from a register on the rising edge. The
parity of the high-phase half is formed at the FIFO write and kept in the
FIFO's side column, since the high-phase register loads half a cycle after the
macro read.

We time the lanes at their pins only through the select, and set a false path
through the data pins to the lane pins. Data checks in each cell take the
place of that timing. The reasoning is as follows.

- While the select is high (A1 high, B1 low) the output equals rise_d, and
  while it is low (A1 low, B1 high) it equals fall_d. The third term only
  covers the select change when both bits are 1.
- A high-phase bit changes after B1 has risen, in the low phase, which shows
  fall_d, and has settled before A1 rises. A low-phase bit changes after B1 has
  fallen, in the high phase, and has settled before A1 falls. All four data
  pins are therefore still through every select change, which starts at A1
  and ends at B1.
- A data-pin change thus never reaches the lane. Every lane change is a select
  change, on the same edge of laser_txc as laser_tx_clk, which passes through
  the same cell type with constant data. The lane-skew check measures exactly
  these select paths against the forwarded clock.

The data checks hold each cell to these conditions:

.. list-table::
   :header-rows: 1

   * - Data pins
     - Launched on
     - Settled before
     - Held until
   * - A2, C1 (high phase)
     - falling edge of laser_txc
     - A1 rises
     - B1 rises
   * - B2, C2 (low phase)
     - rising edge of laser_txc
     - A1 falls
     - B1 falls

Setup is a half-cycle check, from the launch to the next select edge. Hold is
a check on the launching edge itself, so its margin is the launch flop's
clock-to-output less the local inverter and the hold uncertainty. The timer
takes a data check against the reference edge of the launching cycle, so the
constraints move setup on by one cycle and hold by one cycle the other way
(multicycle paths through the data pins). A late select is therefore a hold
fault of the data pins and no longer a lane fault, and any delay that the
layout puts in front of the laser selects, beyond the launch flops' clock,
must be paid by hold padding on the data pins.

The E-band lane cells take the same bit on both data pins and keep their
timing through the data pins.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and pin
     - Period
     - Setup and hold uncertainty
   * - core_clk
     - chip PLL, middle of the west edge
     - 680 ps
     - 20 and 10 ps
   * - hclk
     - fabric, south edge
     - 2.5 ns
     - 60 and 10 ps
   * - laser_rxc, eb_rxc
     - modem, centre of its receive group, east edge
     - 1.28 ns
     - 30 and 10 ps
   * - laser_txc, eb_txc
     - modem, centre of its transmit group, east edge
     - 1.28 ns
     - 30 and 10 ps
   * - laser_tx_clk, eb_tx_clk
     - generated on their output ports
     - 1.28 ns
     - 30 and 10 ps

The six sources are mutually asynchronous. Every crossing is one of these:

- a two-clock FIFO with Gray pointers, synchronised by two flops into a modem
  clock and three into core_clk
- a toggle handshake, for the configuration and the counter snapshots
- a reset taken into another domain (below)

Crossing paths carry set_max_delay -ignore_clock_latency at the shorter of the
two periods, with set_false_path -hold. There are no clock groups.

Resets
------

Each clock has its own active-low reset pin. It is asserted asynchronously and
released through a two-flop synchroniser in its own domain, which scan_mode
bypasses. Only those synchronisers have asynchronous flops, and every other
register resets synchronously. The reset is ORed into the enable of every clock
gate whose registers have a reset value (R6).

Where a reset is taken into a domain that keeps running, both its assertion and
its release are synchronised there with ordinary flops (case 6), three into
core_clk and two into the other clocks. That domain's side is cleared from the
registered signal, so all of its flops see the reset at the same edge. A FIFO is
cleared when either of its domains is reset, because each side resets on its
own reset or on the other side's synchronised reset, and the port behind a side
in reset accepts nothing. A side's copy of the other side's reset must reach it
no later than any pointer change that the reset causes, and a side stops
reading or writing in the first cycle in which its copy is high, so no side
ever acts on a pointer of a side in reset.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 52 32

   * - Reset
     - Clears
     - Outside its domain
   * - rst_core_n
     - every core_clk register: holding register, scheduler, sequence counters
       (restart flags follow), gearboxes, deframers, arrival pipeline, windows
       (every context unsynchronised, so no descriptor is in use), free lists,
       release queues, counters, SKEW, fade register, the core's copy of the
       configuration
     - the modem side of all ten FIFOs and the hclk side of both handshakes.
       EPOCH counts the release, and the configuration is reloaded.
   * - hresetn
     - CTRL, TIMEOUT, THRESH, EPOCH and the hclk side of both handshakes
     - the core side of both handshakes. The reload at the release returns the
       core's CTRL, TIMEOUT and THRESH to their reset values. Traffic goes on.
   * - rst_laser_rx_n, rst_eb_rx_n
     - the capture and write side of that link's receive FIFO
     - the FIFO's read side and the deframer. Frames in the FIFO are lost and
       are recovered from the other path or skipped after the timeout.
   * - rst_laser_tx_n, rst_eb_tx_n
     - the read side of that link's transmit FIFO, the launch registers (lanes
       at 0) and the toggle. The forwarded clock keeps running.
     - the FIFO's write side and the gearbox. Their frames are lost, and the
       path is unusable for the scheduler until the release is seen.

After its reset the core requests a configuration transfer. The first
transfer that starts once hclk has seen the request answers it and carries the
incremented EPOCH. A transfer owed from before the release (a register write
whose transfer had not started, or the reload after hresetn) starts first, so
the answer can be the second transfer after the release. The core applies a
transfer at the fourth rising core_clk edge after the hclk edge at which it
starts, and sw_in_ready rises at the fifth edge after the answer's start. The
other transfers set CTRL, TIMEOUT and THRESH but leave EPOCH and sw_in_ready
alone. After either side of the configuration handshake leaves reset, the whole
configuration is sent again (R13).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until the side that it clears directly and every side that
it clears through a synchroniser have each been in reset for two edges, and the
state of those other sides (a reset pointer or toggle) has come back through
the synchronisers into its own domain. For a reset of domain A with partner
domain B, with S flops into each domain and one more edge for the phase, that
is (S_B + 3) periods of B plus (S_A + 1) periods of A.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own clock
     - Partners
     - Derived need
     - Minimum
   * - rst_core_n
     - core_clk, 680 ps
     - four modem clocks, hclk
     - 5 x 2.5 + 4 x 0.68 = 15.22 ns (hclk)
     - 43.52 ns, 64 core_clk cycles
   * - hresetn
     - hclk, 2.5 ns
     - core_clk
     - 6 x 0.68 + 3 x 2.5 = 11.58 ns
     - 43.52 ns, 17.4 hclk cycles
   * - rst_laser_rx_n, rst_laser_tx_n
     - 1.28 ns
     - core_clk
     - 6 x 0.68 + 3 x 1.28 = 7.92 ns
     - 43.52 ns, 34 laser clock cycles
   * - rst_eb_rx_n, rst_eb_tx_n
     - 1.28 ns
     - core_clk
     - 7.92 ns
     - 43.52 ns, 34 E-band clock cycles

We set one minimum for every reset, 64 core_clk cycles (43.52 ns), which is at
least 16 cycles of every clock that the reset clears and 2.9 times the largest
need. Nothing needs more, because the free lists and descriptors need no pass
after reset. The length counts only while the clocks run, and a modem holds its
reset while its clock is stopped (R14). The testbench applies each reset at
exactly this length, alone and together, from a random start state and at every
cycle of a transfer between clocks.

Floorplan
---------

The core is a 1.6 to 1 rectangle of 262.98 by 420.66 µm with the long edges
east and west, inside a margin of 1.08 µm. It was sized for the frozen
netlist's standard cells (scan flops counted) and 51,152 µm² of macros at the
63% that the requirements ask, and the flow holds it fixed, so that the modem
FIFO column does not move with every synthesis. With its clock trees and hold
buffers, layout N11 fills 62.74% of the core (run K3). Earlier netlists
overflowed global routing at 63% in the arrival region (runs V3 to V12). At
this outline the global route after placement has no overflow (run A1), and
layout N11 routes with no router marker.

::

   north +--------+-------------------------+------+-----------+-------+
         |        | A  ch1  B | C  ch2  D   | desc | deframers | RX    | eb_rx
         | release|                         | col. | arrival   | FIFOs | laser_rx
         | sw_out | packet store, 4 x 4     |      | allocator |-------|
         |        | banks                   |      |           | TX    | laser_tx
         |--------+-------------------------+------+-----------| FIFOs | eb_tx
         | sw_in   scheduler  fade  registers  link macros           |
         |         transmit gearboxes        reorder windows         |
   south +-----------------------------------------------------------+
          west              south pins: fade, AHB, test           east

The north band is 336 µm tall, four banks or ten FIFO macros high, and leaves
a south band of 83.16 µm under the store (41.11 µm below the link macros) for
the transmit path, the registers, the link macros and the reorder windows. Its
width budget, west to east:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (µm)
   * - release and sw_out
     - 14.11
   * - store: four bank columns of 33.25 and two channels of 14.11
     - 161.22
   * - descriptors: one column of 8.93, pins east
     - 8.93
   * - deframers, arrival and allocator
     - 56.14
   * - FIFO column of 8.36 and lane strip of 14.22
     - 22.58
   * - Total
     - 262.98

- Every macro has its pins on one long edge. Columns A and C are mirrored, so
  that A and B face channel 1 and C and D face channel 2. Banks in a column
  abut, because rows under 14 µm beside a macro get no taps.
- The six descriptor macros stand in one column against the store's east
  edge, centred on its height, with their pins facing the arrival region. A
  second column with its own channel (the first floorplan) left the arrival
  logic two narrow strips and overflowed there.
- The link macros sit in the south band below the store, in two facing pairs.
- The FIFO macros stand in one column one strip in from the east edge, receive
  in the north half (E-band northmost) and transmit in the south half (E-band
  southmost), in the order of the pin groups, pins west.
- A strip of 4 µm along each macro's pin edge is kept free of cells in global
  placement, and the receive path's registers get six free sites on each side.
- Global placement aims at a density of 0.30, which puts the reorder windows in
  the south band, east of the store's middle. The floorplan check holds the
  median height of the window registers to at most one bank height above the
  store, because small changes to the netlist can move the windows back into
  the east strip, which then does not route. The port buffers are inserted
  after global placement for that reason.
- The west edge carries 526 pins over 421 µm and the east edge 410, so pins
  are 0.78 µm or more apart, many times the 48 nm M4 track pitch.
- The scripts find the macros by query and place them at computed coordinates.

Clock trees, power and Vt
-------------------------

- Each clock gets a balanced tree from its pin, with SLVT buffers on M5 and
  above. The SRAM clock pins are sinks of the core_clk register tree and are
  balanced with the flops. Insertion is at most 380 ps from the pin through
  the gates, and skew at most 60 ps, at SS and FF, over every core_clk sink.
- Each receive lane's pin-to-flop delay must match its clock's within 50 ps
  (laser) or 80 ps (E-band) at SS and FF. The layout aims at this with input
  windows narrower than the pins' (100 ps of hold on both links in place of 180
  and 350), so that hold repair pads a lane that leads its clock. Sign-off reads
  the specification's windows.
- A transmit lane and its forwarded clock pass through the same output cell
  type. An E-band lane's launch flop changes on the edge that its cell
  ignores, so the select pins of every E-band output cell, the forwarded
  clock's included, sit behind four buffers, and the lanes change with the
  select. A laser lane's bit is launched half a cycle before its cell selects
  it and needs no such delay. A delay at the laser selects comes out of the
  hold margin of the cells' data checks (section on port budgets). Every modem
  tree has at most 380 ps of insertion.
- Rails are on M1 and M2, straps on M5, M6 and M7, the mesh on M8 and M9, and
  a grid on M4 reaches the SRAM pins. Signals stay on M1 to M7. Static IR drop
  is at most 3% on each rail with the macro powers that the requirements assume
  (146 mW for the 36 macros, an estimate).
- Cells are RVT, LVT and SLVT, with SLVT at most 25% of cells. Flops are LVT,
  clock buffers SLVT, and data cells LVT and RVT, except the receive lanes'
  buffers and the cells that setup repair and the threshold ECO take to SLVT.
  Layout N11 has 7.63% SLVT cells (run K3).
- Clock gates on every pipeline register by its valid, and on each 64-entry
  window group by its write enables, keep idle power within 15% of full load.
  Idle links send no valid words and hold their lanes, so nothing behind them
  toggles.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - every clock pin at 5 ns (200 MHz)

Scan flops replace the plain flops after the floorplan, and the 24 chains are
stitched by location after global placement. A chain stays within one clock and
one edge, and none ends on a synchroniser's first stage. The reset
synchronisers stay off the chains, because ASAP7 has no scan flop with a reset,
and scan_mode bypasses them. Clock gates are ICG cells with SE on scan_en.

Sizing
------

CONTEXTS was planned at 8 and is accepted from 3 to 9. It is set after the
first synthesis to come nearest 81,000 cells. The plan estimated 5,600 cells
for each context. The first synthesis of the complete RTL measured about
14,600, on a base of about 43,400, mostly in the window's two 512-bit flop
arrays, the one-hot pointer and the first-arrived finder:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells after synthesis
     - Descriptor macros
     - SRAM macros
   * - 8
     - 160,225
     - 16
     - 46
   * - 3
     - 87,212
     - 6
     - 36

We therefore build the block at three contexts. The packet store keeps 4096
cells at every setting, so at three contexts it cannot run out of cells and
the no-free-cell drop is never taken.

Model checking
--------------

The ordering and replay rules of the receive side were model-checked in Murphi
before the RTL was written. ``make model`` runs two models with the Rumur
checker, each with four threads and a limit of 300 s, and fails on an error,
a timeout or a missing verdict.

- link_protocol is the protocol at message level for one context. The laser
  and E-band paths are in-order queues of depth 1 and 2 that may lose any
  frame, and the model has duplicates on both paths, sender restarts with
  epochs, a sender's hresetn with its core (a power cycle, which may restart at
  any epoch distance from the old one), our own core reset, the gap timeout,
  the fallen-behind timer, the re-base sweep and the release queue. It checks that every packet is
  delivered at most once and in order, never of an older epoch after a newer
  one, that every cell belongs to exactly one of the free list, a window entry
  and the release queue, that an accepted arrival always finds a cell, and
  that from every state the receiver can again deliver the sender's latest
  packet.
- arrival_pipeline follows stages A, B and C cycle by cycle for one context,
  with the pointer loop, the skip, acceptance from rd_seq, the free-cell
  offers, the store write two cycles after issue, the descriptor fetch, the
  fast path and the store read. It checks cell ownership, that released data is
  the packet of its sequence number, release order and single release, that no
  cell is read and written at one edge, that ptr_seq stays within the window of
  rd_seq, and that a gap behind an arrived entry can always be skipped.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - link_protocol
     - seq mod 8, window 2, 2 cells, 1 sender reset or power cycle, 1 receiver
       reset
     - 3,467,840
     - 72 s
     - no error, liveness holds
   * - link_protocol, outside ``make model``
     - as above, 2 sender resets or power cycles
     - 48,749,408
     - 1,026 s
     - no error, liveness holds
   * - arrival_pipeline
     - seq mod 8, window 2, pointer step 2, 2 offers, 3 cells
     - 7,698,596
     - 281 s
     - no error
   * - link_protocol, a kept arrival leaves the fallen-behind timer running
     - 1 sender reset or power cycle
     - 39,889
     - 0 s
     - a packet is delivered twice, as expected
   * - link_protocol, power cycle with frames in flight, epoch two ahead
     - 1 power cycle
     - 52,774
     - 0 s
     - an old packet is taken as the pointer after the re-base, as expected
   * - link_protocol, power cycle with an old packet stored
     - 1 sender reset or power cycle
     - 271,805
     - 1 s
     - an old packet is delivered after a new one, as expected
   * - arrival_pipeline, stage B merge removed
     -
     - 988
     - 0 s
     - cell ownership fails, as expected

Times are with four threads. The two-reset run stays out of ``make model``
because it takes far longer than the limit, which arrival_pipeline already
comes close to. The seeded runs
show that the checks can fail. The models found five faults in the rules as
first written, and each counterexample is a directed test:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Rule now in this document
     - Test
   * - With sw_out held off, an empty window and a full release queue started
       the fallen-behind timer, and after expiry the context took a new pointer
       and held more cells than its window
     - The timer starts and expires only with the window and the queue empty,
       and an unsynchronised context takes nothing while its queue holds cells.
     - r2_full_store (case MC1)
   * - With three epochs in flight, an old frame at epoch distance 2 counted as
       newer, and a packet was delivered twice
     - A sender's core resets lie further apart than the longest frame transit.
     - r8_restart (case MC4)
   * - After three quick restarts an old epoch aliased to a newer one, and the
       window was re-based backwards
     - as above
     - r8_restart
   * - After three spaced restarts with no traffic of the context, every
       arrival was one epoch behind and dropped for ever
     - An older-epoch drop with an empty window and queue starts the timer, and
       every fallen-behind expiry forgets the epoch.
     - r8_restart (case MC2)
   * - After a far-end power cycle whose reset was shorter than the frame
       transit, or than the transit and TIMEOUT, an old packet was taken as the
       pointer after the re-base, or was released after a new one of the same
       epoch
     - The far end's first core reset from its hresetn on lasts longer than the
       longest frame transit plus our TIMEOUT.
     - far-end power cycle (case 7), not yet in the testbench

What the models leave out:

- Each model has one context, so the context half of the merge compare, the
  round robin over contexts, cells shared between contexts and the no-cell drop
  above eight contexts are not checked.
- Timeouts may expire at any moment after they may start, and the fallen-behind
  timer only once every frame sent before it started has arrived or been lost,
  which stands for TIMEOUT above the largest skew. The model keeps no D bits,
  so every drop behind the pointer may start the timer, second copies
  included, which only adds behaviours. A power cycle waits until no frame is
  in flight and the window holds nothing, which stands for the reset length
  that the integration notes require. With eight sequence numbers the new
  numbers of a far end that restarted at our epoch soon come within reach
  again, so the model cannot show the recovery within one timeout. With the
  late drop starting no timer it still finds no error (2,563,376 states). The sender is held within a
  few packets of every stored packet, which stands for the timeout skipping a
  gap long before the sender could get 65,024 numbers ahead. The 12-cycle bound
  and SKEW are not modelled.
- The pipeline model has no epochs, sweep, fallen-behind timer or D bits, no
  arrivals below rd_seq, no timer search, one fetch per cycle, and a free
  choice in place of the outstanding count and skid buffer. It checks bank
  conflicts per cell, and leaves out the cell-link macros and every store
  stage after the read.
- Counters are not modelled, so the testbench takes the expected counts from
  the rules above.
