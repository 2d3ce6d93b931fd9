Run 01: trial synthesis and the number of taps
==============================================

The whole RTL was synthesized flat with the flow's synthesis script at each supported
number of cross taps, with the slow-corner Liberty and the delay-oriented ABC script. The
counts below come from ``stat -liberty`` after mapping, before scan replacement.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - flops and clock gates
     - cell area, um²
   * - 1
     - 75,285
     - 5,070
     - 451,561
   * - 2
     - 85,180
     - 5,275
     - 499,670
   * - 3
     - 89,143
     - 5,693
     - 537,754

One tap comes nearest the planned 40,000 cells, so ``TAPS`` is set to 1. The count is
still about twice the plan. The area is not: 451,561 um² at one tap is what the plan
assumed for 40,000 cells (about 450,000 um²). The delay-oriented mapping builds the
multipliers from small two-input gates (a third of all cells are ``nand2``), so a cell
averages 6 um² where the plan assumed 11 um². The planned size in the plan is corrected to
the measured count, and the outline, which follows area, is unchanged in substance.

The adaptation engine is the larger part. Its four 13 x 12 complex multipliers and the
two index units make it about twice the plan's 11,000 cells, so the extra tap that the
plan expected to afford does not fit the 40,000-cell target.
