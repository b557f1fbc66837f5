Lag count from the first synthesis
==================================

``LAGS`` was set from the cell count of the whole chip's first synthesis. Each value was
synthesized with the project's synthesis settings (slow corner, register policy keep, the
functional constraints) from the RTL of commit 16bd3c4, with the parameter given at the top.
Logic cells leave out buffers, ties, pads and macros.

.. list-table::
   :header-rows: 1

   * - LAGS
     - capture range (pixels)
     - logic cells
     - all cells
     - registers
     - logic area (um2)
   * - 13
     - +-6
     - 47,756
     - 50,706
     - 7,224
     - 736,012
   * - 15
     - +-7
     - 51,107
     - 54,326
     - 7,488
     - 777,218
   * - 17
     - +-8
     - 51,849
     - 55,358
     - 7,755
     - 802,058
   * - 25
     - +-12
     - 63,430
     - 67,492
     - 8,841
     - 959,189

Every value lies above the planned 31,000 cells, and 13 comes nearest, so ``LAGS`` is 13. The
correlator alone takes about 18,700 cells at 13 lags (its two-stage 15 x 15 multipliers, 36-bit
accumulators and hold bank), the two lanes about 9,100 and the fit about 2,400. The chip is
therefore about 54% larger than planned, within the locked size limit.

At 13 lags the capture range is plus or minus 6 pixels. A steady drift of more than 6 pixels per
repeat, such as the 8-pixel case of the design review, is outside it. The peak search then finds
whatever lag within the range correlates best, which on speckle is a wrong shift (the reference
model gave -3, 2 and 155 thirty-seconds for the three pairs of the 8-pixel case), so that case
decorrelates falsely. The testbench still runs it and checks the map against the model, and
checks that the layer stays on one pixel for the drifts inside the range.
