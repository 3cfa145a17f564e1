Run 015: rebuffer chains after the tree
=======================================

The flow of commit ``82ac213`` (clean clone, 8 threads) was taken through
the clock trees and global routing with the back-end margins of that
commit: 0.2 ns of setup margin, 0.06 ns of hold margin and 15% of slew and
load margin in the repairs after the tree.

.. code-block:: text

   flow: 4_cts, slow corner: setup -0.393 ns, hold 0.056 ns
   flow: 4_cts, fast corner: setup 2.614 ns, hold 0.040 ns
   flow: 5_1_global_route, slow corner: setup -0.891 ns, hold 0.204 ns
   flow: 5_1_global_route, fast corner: setup 2.793 ns, hold 0.061 ns

Every setup miss at global route (TNS -27.9 ns) ended in the CORDIC's
output registers ``u_cordic/out_sin`` and ``out_cos``. The worst path
from ``u_cordic/g_stage[5].g_register.q[60]`` (the stage's rotate flag)
crossed 25 ``sg13g2_buf_1`` cells named ``rebuffer*`` in a row, then the
select and the adder of the last step, and then 22 more ``rebuffer*``
cells: 4.9 ns of the 7.8 ns from the clock pin were those buffers
(placement parasitics on the global-route database).

.. code-block:: text

   4    0.016    0.108    0.390    3.332 v u_cordic/g_stage[5].g_register.q[60]$_DFF_PN0_/Q
   1    0.005    0.041    0.142    3.474 v u_cordic/rebuffer15530/X (sg13g2_buf_1)
   ...
   1    0.003    0.031    0.097    5.982 v u_cordic/rebuffer15507/X (sg13g2_buf_1)
   ...
   1    0.003    0.035    0.099   10.265 ^ u_cordic/rebuffer15482/X (sg13g2_buf_1)
                                   10.731   data arrival time
                                   -0.244   slack (VIOLATED)

Counted in the databases, the chains come from the repairs after the
tree:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rebuffer*`` cells
     - of which drive only another ``rebuffer*``
   * - ``3_place.odb``
     - 4
     - 0
   * - ``4_cts.odb``
     - 131
     - 62
   * - ``5_1_global_route.odb``
     - 691
     - 154

Detailed routing was stopped. From commit ``e48f892`` the setup repair of
the tree stage, of global routing and of the ECO stage
(``flow/scripts/repair.tcl``) removes every chain of three or more
``rebuffer*`` buffers that each drive only the next, and repairs setup
again by sizing and swapping, as placement already did (run 011).
