r05: detailed routing without markers
=====================================

The r04 routes ended with 2,371 router markers, and the extractor refused
every one of them. This run removes their three causes in the floorplan
and the macro views, and gives M6 its full capacity at global routing.

Causes and fixes
----------------

- The kit's fakeregfile_128x64 abstract starts its M4 supply bars 0.048 um
  from the pin edge, so a pin level with a bar cannot be reached without a
  spacing marker (2,216 markers at the west pins of the 32 such macros).
  The other two register files keep 0.096 um. The flow now reads a copy,
  ``build/views/fakeregfile_128x64.lef``, written at build time by
  ``scripts/fix_regfile_lef.py``. The script moves the start of the 88
  supply rectangles from 0.048 to 0.096 um and refuses any input in which
  that count differs or any other line would change. It is seen to fail on
  its own output (0 rectangles), on the 64x64 view and on a copy with one
  bar already moved (87 rectangles).
- M9 straps wider than 1.0 um must stand 1.0 um apart. The grid had 1.2 um
  straps 0.96 um apart (99 markers). The straps are now 1.16 um wide with
  1.0 um on either side, at the same 4.32 um pitch.
- Columns placed back to back stood 0.01 um apart, while the macros'
  obstructions on M1 to M3 need 0.018 um (48 markers, 16 pairs). Those
  columns now stand one site further out, 0.064 um apart. The floorplan
  check gained a macro spacing item, which fails on the r04 layout.
- Global routing overflowed on M6 over the macros (60 of 74 tracks), where
  no pin is reached. M6 now keeps no reserve.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (run 7)
     - r05
   * - Router markers
     - 2,371
     - 0
   * - Overflow at global route (tracks)
     - 74
     - 24
   * - Detailed routing (wall)
     - 2 min
     - 8 s
   * - Worst drop VDD / VSS (mV, placed)
     - 12.6 / 7.6
     - 8.3 / 8.9
   * - Setup at SS after the tree (ps)
     - +7.3
     - +18.6
   * - Utilization (routed)
     - 60.7%
     - 60.2%

From the route log and the power grid report::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.
    PASS VDD drop: worst 8.3 mV at u_tree.u_level1.g_ram[4].u_ram.g_32x46.u_macro (127.0780, 10.7040), 8.3 mV at a register file, limit 14.0 mV
    PASS VSS drop: worst 8.9 mV at rebuffer4763 (60.6420, 30.7800), 7.2 mV at a register file, limit 14.0 mV

Open
----

The remaining 24 tracks of overflow lie on 21 gcell edges under the bottom
tier of the third flow-table pair, at the mouth of its channel (x 53 to 63
um, y 65 to 76 um). More congestion iterations and reserves down to 0.1 on
M2 to M7 left 6 to 24 tracks there. A partial placement blockage of 50% under
that pair moved the tightest area to the second pair (20 tracks), and one
under every pair stopped detailed placement on the end caps it covered.
Detailed routing is clean in spite of it.

The route's timing figures in this run were not valid. The stage report
extracted the layout but timed it with no wires, because an extraction only
reaches the timer through a written and re-read SPEF. The post-route repair
had the same fault and changed nothing. Both are mended in r06.

The routed layout of the following run, r06, is pictured in its record;
r05 differs from it only in the post-route repair.
