Sizing by EQ_TAPS
=================

The first synthesis of the whole block, at the planned 8 taps, gave 94,092 cells
(ORFS, hierarchical, mapped at ss_100C_1v60), more than twice the estimate of 38,000.
That run read the working tree just before commit ``4bb2c53``, with an equalizer of about
25,300 cells in each path. The equalizer, the derotator and the Farrow are mostly
multipliers, and a 12 x 16 product costs about 770 cells in this library, so the plan's
17,000 cells per path can't hold at any accepted size.

The accepted sizes were then synthesized from one commit, ``15d86d6``, with only
``EQ_TAPS`` changed in a copy of ``rtl/hsa_pkg.sv``:

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - Cells
     - Area, macros included (mm2)
     - ``hsa_equalizer`` (each path)
     - ``hsa_predictor``
   * - 6
     - 74,720
     - 3.07
     - 15,892
     - 5,924
   * - 8
     - 86,405
     - 3.19
     - 21,512
     - 6,495
   * - 10
     - 91,744
     - 3.25
     - 23,962
     - 7,033

Every accepted size lies above 38,000, so 6 is the size nearest it, and ``EQ_TAPS`` is 6
from commit ``1aceaa3`` on. The count stays under the sign-off ceiling of 1.5 times the
locked ``cells`` figure. The function is unchanged, the throughput is one symbol per four
cycles at every size, and the 9 and 7 sizes were not synthesized.
