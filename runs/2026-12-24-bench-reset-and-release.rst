Bench: sw_in_ready after a core reset and the 12-cycle release bound, runs B20 and B21
=======================================================================================

Two review findings on commit b54e6c3 had no test. The specification said that sw_in_ready rises on the
first configuration transfer after a core reset, and the RTL raises it on the transfer that answers the
core's request, which is the second when a register write's transfer is still owed at the release. The
12-cycle bound from a next-in-order packet's FIFO read to its release was checked only at the ports, with
a bound of 20.

Tests
-----

- ``reset_cross`` run, twelve more trials (``+test=ready_after_reset`` alone): a CTRL write that turns the
  laser path off lands on an hclk edge around the assertion or the release of a minimum-length core reset.
  Each trial checks that the write is refused or taken by when hclk can have seen the reset, that the
  packet offered across the reset is taken in the first cycle with sw_in_ready high, that EPOCH rises by
  one and the first frame carries it, and that the first packet follows the written CTRL exactly when the
  write completed before sw_in_ready rose. In the trials whose write was still owed at the release,
  sw_in_ready rose 17.6 to 19.5 ns after the release, against about 13 ns otherwise. A copy of the RTL that
  takes EPOCH and raises sw_in_ready on the first transfer failed exactly those two trials.
- ``make release-bound``: a monitor bound into the RTL takes the FIFO read of a frame's last word and the
  first sw_out beat of that packet, for packets whose predecessor had already left sw_out, with
  sw_out_ready high throughout. It fails if a packet takes more than 12 cycles or if no packet qualifies.
  With the bound set to 10 the workload run failed on 16 packets.

The specification and the interface document now state the rule as the core takes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - B20
     - ``signoff run --only design,bench`` on commit 6552e11
     - design and bench PASS, 20 of 20 items, accept_pct 100, release_pct 99.23; the twelve runs took
       63 s together with other jobs on the machine (the check notes anything over 40 s)
   * - B21
     - ``make release-bound`` on commit 6552e11
     - workload 178 packets, worst 11 cycles; loss 101, worst 10; copies 58, worst 10; none over 12

Not run on this bench: mutants, gatesim and coverage.
