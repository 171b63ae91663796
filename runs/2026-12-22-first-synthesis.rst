First synthesis and the choice of CONTEXTS
==========================================

Run: ``make synth CONTEXTS=8`` and ``make synth CONTEXTS=3`` on commit bd91ae0, SS libraries
(LVT, RVT and SLVT), 680 ps on core_clk. Both figures are the synthesis tool's own count and
layout estimate, before scan and placement.

We synthesized the complete RTL at the planned eight contexts and at the lowest accepted
value, to measure what one context costs before fixing the parameter.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated miss of 680 ps
   * - 8
     - 160,225
     - 28,649
     - 75,910
     - 896 ps
   * - 3
     - 87,212
     - 18,008
     - 62,689
     - 936 ps

The area column includes the 46 and 36 macros.

Cause
-----

Each context costs about 14,600 cells against the plan's 5,600. Most of it is the window itself:
two 512-bit flop arrays with a set and a clear term on every bit, the 512-bit one-hot pointer,
and the first-arrived finder that the timer needs. The kit's flops have only an inverted output,
which adds an inverter to most of them. The base without contexts is about 43,400 cells.

Decision
--------

- CONTEXTS is 3, the value that comes nearest 81,000 cells (87,212). Four contexts would give
  about 101,800. The store keeps its 16 banks; the descriptors drop to six macros, so the block
  has 36 SRAMs instead of 46.
- Eight contexts (160,000 cells) would also exceed what one sign-off run fits on this machine
  at one level.
- The estimate's worst paths run from the arrival stage's sequence register into every
  window's unread-entry register, and from the arrived bits into the finder. They are fixed in
  the RTL before the floorplan is judged.
