r07: first whole sign-off run
=============================

The sign-off command ran every check, in both modes, on the r06 layout
(commit 19a0608 with the sign-off configuration of 18:31). It took 7.5
minutes with eight cores.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, placement, size, structure, design, grid, crossings, lvs,
       equiv, coverage, parasitics, electrical, slack, corners, bench,
       power, macros, routing, rtl, gatesim, drc, clocks, sdc, mutants,
       goals
   * - Not applicable
     - frozen, rebuilt, antenna (the kit has no antenna rules), levels,
       faults
   * - Fail
     - ir, constrained, exceptions, record

The failing lines::

    FAIL  ir     drop/VDD: 4.452 % (at most 2), 31.2 mV at u_tree.u_level1.g_ram[5]...
                 drop/VSS: 3.5127 % (at most 2), 24.6 mV at u_tree.u_level1.g_ram[0]...
    FAIL  constrained  input_delay/func: 17 inputs have no set_input_delay: scan_in[0] ...
                       output_delay/func: 17 outputs have no set_output_delay: scan_out[0] ...
    FAIL  exceptions   2 of 20 exceptions match no path in any mode: set_false_path at constraints/func.sdc:68 ...
    ERROR record       runs/signoff.csv has no row for batik_pifo

Figures: setup slack +43.6 ps, hold slack +12.5 ps, power 374.7 mW,
macro power 355.3 mW, cell area 4,315 um2, wire length 333 mm, DRC markers
in rules that stock blocks do not break 0.

Causes and fixes:

- The functional-mode constraints cut the scan ports with false paths
  instead of timing them. In that mode ``scan_en`` holds every scan mux on
  its functional input, so the cut matched no path, and the ports had no
  delay. They now carry a nominal 100 ps against their chain's clock, and
  the configuration states that budget. constrained, sdc and exceptions
  then pass on the same layout.
- The drop is worst at the level-1 register files, 31.2 mV at the three
  stacked at the inner corner and 16 mV at the others, against 6 mV or less
  at any standard cell. The sign-off charges each register file about 8 mW:
  its Liberty's clock energy (1.345 pJ an edge on each of two clock pins,
  about 5.9 mW at 1.1 GHz) plus the specification's 2.0 mW. The grid's
  connection to the small macros was strengthened in r08.
- The record needs a whole run with ``--record`` on the final layout.

Mutant survivors noted by the run: a rank compare bit stuck in the level-2
side-entry sort, a register-block state compare (answered by a new
testbench case, see the commit that adds it), a clock pin inverted at the
core access's read-data clock gate, and a core access serve condition. The
check passes with them.
