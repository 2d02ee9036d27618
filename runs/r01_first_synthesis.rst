r01: first synthesis of the whole block
=======================================

The whole RTL was synthesized at SS with the 909 ps clock, the approved cell
list and registers kept by name. We then synthesized copies with ``WAYS`` set
from 4 to 8 to choose the tree width, as the specification asks.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Cells
     - Registers
     - Area (um2, with macros)
     - Macros
   * - 4
     - 15,362
     - 2,374
     - 9,746
     - 31
   * - 5
     - 17,484
     - 2,717
     - 11,237
     - 36
   * - 6
     - 19,737
     - 3,060
     - 11,873
     - 38
   * - 7
     - 22,299
     - 3,403
     - 13,623
     - 44
   * - 8
     - 24,506
     - 3,746
     - 13,944
     - 44

Every width is far under the 78,000 cells that the plan expected, so
``WAYS`` stays at 8, the value nearest the target. We add no logic to reach
a size. The standard cells take about 3,070 um2 against the plan's 9,500 um2,
which moves the floorplan's sizing (see r02).

- SLVT share 5.1%, LVT 94.9%, and six RVT clock gates. Every instance is on
  the approved list (``make cells``).
- The synthesis estimate meets 909 ps by 2 ps, with ideal clocks and wires
  by fan-out. Its unbuffered view shows a flow-table path from the read data
  through about fifteen gates and a 19-load net into the macros' write
  enable at -515 ps.

Not checked here: placed timing, and the estimate's wire model.
