r09: whole sign-off run passes
==============================

The sign-off command ran every check in both modes on the r08 layout
(commit a57dd4a, constraints and configuration as committed with it), with
``--record``. It took 7 minutes on eight cores and ended::

    PASS  ir           2 of 2 items passed, 330 s
    PASS  drc          3 of 3 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 417 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=374.82 period_ns=0.909 setup_slack_ns=0.024733 hold_slack_ns=0.012385 ...
    SIGNOFF PASS batik_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r08_routed.png
   :width: 480

Against r07:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Failing checks
     - ir, constrained, exceptions, record
     - none
   * - Setup slack at SS (sign-off)
     - +43.6 ps
     - +24.7 ps
   * - Hold slack at FF (sign-off)
     - +12.5 ps
     - +12.4 ps
   * - IR drop VDD / VSS
     - 31.2 / 24.6 mV
     - 8.2 / 8.5 mV
   * - Power
     - 374.7 mW
     - 374.8 mW
   * - Cell area
     - 4,315 um2
     - 4,359 um2

Setup slack fell by 19 ps with the macro mesh, which takes M5 and M6 tracks
over the macros.

The critical loops of the specification on the sign-off's SS timing
(functional mode, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst path
     - Slack
   * - Root node update
     - ``u_tree.u_root.root_side_slot[24]`` to ``root_slot[98]``
     - +24.7 ps
   * - Level node update
     - a level-3 macro's read data to ``u_tree.u_level3.result_entry[139]``
     - +24.9 ps
   * - Extract refill chain (review R5)
     - ``u_tree.u_level2.refilled_slot[13]`` through the pairwise select to
       ``u_dequeue.result_flow[1]``
     - +53.0 ps

What the run notes and leaves to us:

- The register files are black boxes: DRC, LVS and timing through them rest
  on their abstracts and typical-only Liberty, so those paths and the power
  are estimates.
- The DRC deck ran on 66 of the die's 330 windows, and 80,727 markers lie in
  22 rules that stock blocks also break, which it does not judge.
- One set of RC rules serves both corners.
- Two mutants survive (a rank compare bit in the level-2 side-entry sort and
  a clock pin inverted at the core access's read-data clock gate); the check
  passes with them.
- The crossings from the raw resets into the enqueue port and the register
  block's hold record are listed with reasons and not verified.
- Its utilization figure (49.4%) is over the core's bounding box; over the
  L-shaped core the routed design fills 60.8% (the flow's figure).

The scan shift, the four-state reset check, equivalence, the cell report and
the floorplan check are our own and run from ``make signoff`` after the
sign-off command.
