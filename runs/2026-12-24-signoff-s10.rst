Sign-off run S10 on F11
=======================

``signoff run signoff/bnd.toml --record -j 7`` on the layout of run F11 (commit 9678346). The run was
stopped after 93 minutes, before parasitics, slack, clocks, electrical, grid, power and ir had
reported, so it wrote no row to ``runs/signoff.csv`` and is no sign-off.

.. code-block:: text

   PASS  size         2 of 2 items passed, 174 s
   PASS  design       14 of 14 items passed, 182 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  bench        20 of 20 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 2771 s
   PASS  rtl          7 of 7 items passed, 3920 s
   PASS  mutants      2 of 2 items passed, 4305 s
   PASS  lvs          7 of 7 items passed, 4708 s
   FAIL  crossings    10 of 11 items passed, 5424 s
           fail reset/u_core_rst.chain[1]: u_core_rst.chain[1] to u_eb_tx.u_fifo.u_wrst_sync.stage[0]:
           stage 1 of 2 (u_eb_tx.u_fifo.u_wrst_sync.stage[0]) must feed one flip-flop of its own clock
           and nothing else, and feeds scan_out[23], u_eb_tx.u_fifo.u_wrst_sync.stage[1]
   PASS  drc          3 of 3 items passed, 5574 s

The crossings fault is new with F11's placement: chain 23 ends on the first stage of the E-band
transmit FIFO's write reset synchroniser. The stitch keeps synchroniser first stages from a chain's
end by searching the logic in front of each flop for another clock; why it let this one through has
not been looked into. It stands in ``signoff/pending`` as ``bnd:crossings``.
An earlier run, S9, on the layout of F10 was stopped as well, since its timing checks read
constraints that were edited during the run; none of its figures are used.
