r04: first clock tree, routing and final stage
==============================================

The clock tree, routing and finishing stages ran on the r03 floorplan with
the netlists of the day, seven times as the netlist and settings changed.
Slack is from the flow's own reports on placement and global-route
parasitics, because the extractor refuses a layout with router markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - CTS setup SS / hold FF (ps)
     - Final setup / hold (ps)
     - Overflow
     - Router markers
   * - 2
     - recalibrated floorplan
     - +2.8 / +5.1
     - +7.4 / +8.4
     - 365
     - 2,358
   * - 3
     - shift mode in repair, port buffers, M6 reserve 0.15
     - +15.9 / +5.5
     - +13.4 / +5.1
     - 106
     - 2,379
   * - 4
     - hold margin 10 ps
     - +9.2 / +10.0
     - +12.0 / +10.4
     - 94
     - 2,351
   * - 7
     - new netlist, tree options
     - +7.3 / +8.8
     - +8.6 / +10.4
     - 74
     - 2,371

Sign-off's slack and electrical checks on run 7 (parasitics from the
global route)::

    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        42 of 42 items passed, 125 s
    figures: period_ns=0.909 setup_slack_ns=0.016031 hold_slack_ns=0.009421

Findings and fixes:

- Reconnecting the macros' clock pins to register leaves after the tree put
  32 pins of 25 fF on one leaf (setup -1.75 ns). Each macro's clock pins now
  sit behind a buffer that the tree balances like a register: macros arrive
  at 269 to 278 ps against registers at 268 to 277 ps (SS).
- Shift-mode hold failed at sign-off (-37.5 ps, ``scan_in[2]`` to a level-2
  scan input) until repair loaded both modes at both corners.
- Eleven ``scan_in`` ports had no buffer, because the chains are stitched
  after the flow buffers its ports. The clock-tree stage now buffers them.
- 2,216 of the 2,371 markers sit on M4 at the west pins of the 32
  fakeregfile_128x64 macros. That abstract starts its supply bars 0.048 um
  from the pin edge, where the other two register files keep 0.096 um, so a
  pin level with a bar cannot be reached without a spacing marker. The rest
  are spacing between opposite M9 straps (99) and between macros placed
  10 nm apart (48).
- The floorplan's stock timing repair ran before any stage set the
  don't-use list and sized 1,946 cells to barred fractional drives, found by
  the hand-off cell report. The list is now applied in the floorplan hook.

The floorplan of these runs is the one pictured in r03; no routed picture
was kept, since the routes were redone in r05.

Not checked on these runs: extracted parasitics, post-route repair, IR drop
after routing, DRC and LVS.
