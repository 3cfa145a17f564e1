Run 023: two builds of one commit
=================================

Sign-off's setup slack read +0.028, +0.501 and +0.268 ns in runs 018 to
020 on nearly the same RTL and flow, so it was not known whether the
flow repeats. Two clean clones of commit ``e1e49aa``, each with the
locked limits copied in, ran the flow side by side with the thread count
pinned (``FLOW_THREADS=6``, detailed routing at ``FLOW_ROUTE_THREADS=8``),
each in its own build folder.

Every stage's database and the routed views came out byte for byte the
same (MD5 of each file):

.. list-table::
   :header-rows: 1

   * - View
     - Clone 1 against clone 2
   * - ``3_place.odb``
     - identical
   * - ``5_1_global_route.odb``
     - identical
   * - ``5_route.odb``
     - identical
   * - ``final.def``
     - identical
   * - ``final.v``
     - identical

Both took the same antenna rounds after detailed routing (32, 4, 2, 1
and 0 nets) and ended with 70,314 cells. The flow therefore repeats
exactly at a fixed thread count, and the spread of runs 018 to 020 came
from the changes between them, not from the tools.

``scripts/compare_builds.py`` compares two build folders stage by stage
and, where both have one, their sign-off figures. It ignores the source
notes that synthesis writes into the netlist, because they name the
checkout's path.

Not checked
-----------

The sign-off runs of the pair were cut off with the session, so the pair
compares the flow's outputs only. A third build at another thread count
was not made.
