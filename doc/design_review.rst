Immingham-BND design review
===========================

The bonding engine's plan was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show. A second
review later read the plan against the requirements in the same way. Nothing was
run for either review. Every case below held for the plan as it was written, and
the fix now stands in the specification (Immingham-BND specification). The tests
are the testbench's runs (``+test=NAME``), the models are the protocol models of
the specification's section on model checking, and the runs are those of the
layout flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two copies of one packet reach the window check one cycle apart. Both
       read the arrived bit as clear, both get a cell, and one cell leaks or a
       later packet is dropped as a second copy.
     - serious
     - The window bits read in stage 3 are merged with the context and sequence
       number of the arrival in stage 4, so only the first copy is kept.
     - copies, model arrival_pipeline
   * - R2
     - With sw_out_ready low, acceptance measured from the release pointer
       reaches entries whose cells are still unread, so a context holds more
       than 512 cells and eight contexts overflow the store.
     - serious
     - An arrival is accepted only within 512 sequence numbers of the context's
       oldest entry whose cell is unread.
     - copies, model arrival_pipeline
   * - R3
     - A frame that ends inside a link word waits for the next frame, so at
       light load a packet waits for its successor and the last packet before
       a silence never leaves.
     - serious
     - The gearbox sends a partial word, padded, while its FIFO is under half
       full, and the next frame starts a new group. The receiver discards
       partial bits at a group start.
     - idle
   * - R4
     - With the E-band FIFO full and the laser FIFO not full, a packet that must
       be duplicated is accepted. Making sw_in_ready depend on sw_in_ctx leaves
       80 ps for the decode.
     - serious
     - A two-entry holding register, with sw_in_ready from a flop. A duplicate
       leaves the register only when both paths have room.
     - config, workload (accept_pct), post-CTS STA
   * - R5
     - Counted from a frame's first word, E-band reaches sw_out in cycle 14.
       Behind other contexts' backlogs the round robin adds up to seven cycles,
       and the planned bypass sends a packet ahead of its predecessor.
     - serious
     - The bound counts from the read of the frame's last word. The cell read
       of a next-in-order arrival whose context has an empty release queue is
       issued ahead of backlog reads, which keeps order within the context. The
       planned bypass is not built, because this path meets the bound.
     - backlog
   * - R6
     - During rst_core_n the window groups' clock gates stay closed, so arrived
       bits survive the reset and stale descriptors are released.
     - serious
     - The domain's reset is ORed into every clock gate enable whose registers
       have a reset value, and the minimum reset length gives them two edges.
     - reset_alone, reset_mix, reset_cross
   * - R7
     - The FIFO macros store data only, so group start is lost and a far-end
       transmit reset misframes every later frame.
     - serious
     - A 128-entry flop column beside each FIFO macro carries the word's
       sideband bits on the macro's pointers.
     - link
   * - R8
     - After a core reset at either end the release pointer and the far end's
       sequence numbers disagree, and every arrival is dropped until the numbers
       wrap.
     - serious
     - A restart flag and a restart epoch in the header. A newer epoch re-bases
       the context, and a receiver takes each context's first arrival after its
       own reset (with case 2 and case 4).
     - restart, model link_protocol
   * - R9
     - Above eight contexts, a full store stalls the arrival stage and the
       receive FIFOs overflow.
     - serious
     - The receive FIFOs are never stalled by the store. An arrival that finds
       no free cell is dropped and counted.
     - copies, run at CONTEXTS = 9
   * - R10
     - The north band's strips add up to about 281 µm against a 256 µm die.
     - serious
     - Die of 256 by 409 µm, link macros and allocator in the south band, one
       channel shared by both descriptor columns, and a width budget with a
       fallback.
     - floorplan-only run, global placement
   * - R11
     - The whole 380 ps of core_clk insertion was counted into the 310 ps output
       budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so
       the insertion cancels. The specification says so.
     - post-CTS STA
   * - R12
     - One timer restarted at each skip makes k consecutive gaps cost k
       timeouts.
     - minor
     - The timer runs from the arrival time of the first arrived entry past the
       gap, which its descriptor holds.
     - loss
   * - R13
     - A reset of one side of the configuration handshake can give a lost or
       spurious write.
     - minor
     - The core reloads the whole configuration after either side leaves reset.
     - reset_alone, reset_mix, reset_cross
   * - R14
     - Frames held in a transmit FIFO whose clock stops for more than about
       75 µs can return inside the window after the numbers wrap.
     - minor
     - A modem holds its reset while its clock is stopped, and that reset clears
       the FIFO. The integration notes state the rule.
     - reset_alone, Immingham-BND integration notes, Resets

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A context falls 512 packets behind (output held off, a long loss, or one
       loss with a timeout longer than the window). Its window empties, every
       later arrival lies outside the range, and no timer can start, so all
       traffic is lost until the numbers wrap.
     - serious
     - Sequence numbers are compared as signed 16-bit differences. With the
       window and the release queue empty, an arrival ahead of the range is
       dropped but starts the timeout, and at expiry the context takes the next
       arrival of any epoch as its pointer.
     - loss, copies, model link_protocol
   * - 2
     - After a far-end restart, the slower path's flagged copy of packet 0
       re-bases the window backwards, and packets are delivered twice.
     - serious
     - A 2-bit restart epoch in the header. Only a newer epoch re-bases, an
       older one is dropped, and a flagged copy of the current epoch is an
       ordinary copy. A sender's core resets lie further apart than the longest
       frame transit, so at most two epochs are in flight.
     - restart, model link_protocol
   * - 3
     - An arrival reaches stage 4 in the cycle in which its entry is skipped.
       Its arrived bit is set behind the pointer, and the packet is later
       delivered in place of the one 512 numbers on.
     - serious
     - The skip target is registered first, and arrivals below it are dropped
       from then on. The skip starts only when stage 4 holds no earlier
       accepted arrival of that context, and an entry filled meanwhile is
       released. The skip count is taken from the pointer after the passes of
       the pending cycle, since an entry kept in the expiry cycle is passed
       then (the loss run at seed 31 failed before this rule).
     - loss (seed 31), model arrival_pipeline
   * - 4
     - A re-base abandons the cells of the old window, or keeps its bits and
       releases old packets under new numbers.
     - serious
     - The context first sweeps its old window, releasing every stored entry in
       order, and drops its own arrivals meanwhile. It then waits for the next
       arrival of the new epoch.
     - restart, model link_protocol
   * - 5
     - A bit error on the valid lane hides one E-band word. The frame is built
       from the wrong words, its header check passes, and a corrupt packet is
       released while the good copy is dropped.
     - serious
     - A word toggle lane, a frame check over the header and the payload, and a
       hunt for the next group start after any parity or toggle error.
     - link
   * - 6
     - A modem reset reaches running core logic through a synchroniser that
       times only the release, so some flops clear and others do not.
     - serious
     - Where the receiving domain keeps running, assertion and release are both
       synchronised with ordinary flops, and the minimum reset length covers
       the extra edges.
     - reset_alone, reset_mix, reset_cross, sign-off crossing check

After the RTL freeze
--------------------

Findings against the frozen RTL, from its review and from the routed layout of
record (run F11), each with the change that it led to. The timing rows cite the
routed setup report of run F11 at SS.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 7
     - A far end reset by hresetn with its core restarts at epoch 1. Where our
       context holds that epoch, the far end's new packets are numbered behind
       our pointer and dropped as late, and no timer starts, for up to 32,768
       packets of the context, which at a low packet rate lasts seconds.
     - serious
     - A late drop behind the pointer with the window and the release queue
       empty starts the fallen-behind timer when none runs, and a kept arrival
       stops it, as the RTL already did. Delivery resumes within one timeout.
       The model then showed old and new packets mixing when the far end's
       reset is short (epochs two apart, or an old packet stored behind a gap),
       so the integration notes require the first core reset from hresetn on
       to outlast the longest frame transit plus TIMEOUT, in place of limiting
       hresetn to whole-chip resets.
     - model link_protocol; restart run (far-end power cycle in mid-traffic)
   * - 8
     - The specification and the interface said that sw_in_ready rises on the
       first configuration transfer after a core reset. The RTL raises it on
       the transfer that answers the core's request, which comes second when a
       write's transfer or the reload after hresetn is owed at the release.
     - minor
     - The RTL is right, because only the answer carries the incremented
       EPOCH. The documents now name the answer, the core_clk edges from its
       start to its application and to sw_in_ready, and what happens to a
       write around the release.
     - reset_alone, reset_mix, config
   * - 9
     - The worst core_clk setup path (-53.9 ps) runs from the sw_out_ready pin
       into the enable of the sw_out registers' clock gate (u_out_icg), whose
       clock arrives at 232 ps against 360 ps at the registers that it gates, so
       the late input meets an early clock.
     - serious
     - The gate now opens whenever a beat waits in the skid buffer or lands
       from the store, which comes from flops alone, and the registers' own
       enable holds them while the switch holds off. The ports see the same
       values in every cycle. In F11 that enable path from sw_out_ready
       already meets timing at +5.7 ps. Runs U1 to U4 placed the same change
       at -76 to -138 ps on the flow of run F10, and no layout has been run on
       this RTL yet.
     - all bench runs, next layout run
   * - 10
     - The second-worst group (-50.5 ps) runs from b_seq[1] of the arrival
       stage through the decode of the slot within the looked-up block, the 8
       to 1 selection of its arrived and duplicate bits, the keep-or-drop
       decision and its fanout to the 512 duplicate bits of the context.
     - serious
     - The slot within the block is decoded on each link before the
       arbitration and registered one-hot in stage B, so stage B selects the
       bits with an AND-OR and the decode (two cells, 55 ps in F11) leaves the
       path. The paths from the looked-up bits themselves (-40.3 ps in F11)
       and the decision's fanout (two buffers of 71 and 118 ps) are the
       layout's, and remain.
     - all bench runs, next layout run
   * - 11
     - A laser lane bit is launched by the edge that opens its phase, so it
       reaches the output cell's data pin after the select has switched, and
       the lane trails laser_tx_clk, which changes through the select alone.
       The lane-skew check measured lanes 116.5 ps from the forwarded clock at
       SS in run F11, against 90 ps.
     - serious
     - Each bit is launched half a cycle before its phase opens, the
       high-phase bit on the falling edge and the low-phase bit on the rising
       edge, so lanes and forwarded clock change through the select alone.
       Data checks in every lane cell hold the data pins still across each
       select change, and the paths through the data pins to the lanes are
       false paths. The high-phase parity travels in the FIFO's side column.
       The lanes carry the same values in the same phases as before.
     - every bench run, the lane cells' data checks, lane-skew check
