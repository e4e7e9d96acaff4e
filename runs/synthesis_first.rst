First synthesis on the restricted list
======================================

Run S1 synthesized both levels on the restricted cell list at the SS corner, with the engine as a black box at the top. The count decides ``GROUPS``, which the plan accepts from 6 to 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - SLVT share
     - Macros
   * - rpe_engine
     - 25,000
     - 18,108
     - 4,741
     - 0.6%
     - 12
   * - rpe_top
     - 18,000
     - 24,997
     - 7,918
     - 0.5%
     - 4 and 4 engine blocks

At eight groups the engine is 28% under its estimate, and ``GROUPS`` can't rise above 8, so it stays at 8 and the design keeps its 52 macros. The engine is neither padded nor cut. The top is 39% over its estimate, mostly in the three-vector header queues, the steering queues and the 1,088 pass-through flops, and it stays within the sign-off size limit. The block comes to about 97,400 cells against the planned 118,000 before the clock trees, scan and repair buffers.

The worst synthesis paths were the engine's accept-queue pointer into the accept-table address (+10.3 ps on the layout estimate) and, at the top, the alert merge's skid register (-242.6 ps with ideal clocks and unbuffered nets of over 100 loads, +5.3 ps on the layout estimate). The banned cells appear in neither netlist.
