r06: timing on extracted parasitics and the post-route repair
=============================================================

With the route clean (r05), the extractor accepts the layout. This run makes
the timer use that extraction, both in the post-route repair and in the
stage reports, and then takes the flow to the hand-off.

Causes and fixes
----------------

- The router's extraction reaches the timer only once it is written as SPEF
  and read back. The stage report extracted and then timed the route with
  no wires at all, which read as 12 ps of hold misses at FF. The report and
  the post-route hook now write the SPEF and read it back. In the hook it is
  read for each scene of both modes.
- The hook repaired only when its own slack query was negative, and that
  query reads one scene. The repair now runs on every clean route, against
  the 10 ps hold margin, and finds its endpoints in all four scenes. On the
  extracted route it found 7 endpoints under the margin (worst +6.75 ps) and
  no setup miss.
- The detailed-routing step loads no don't-use list. The first repair took
  389 barred HB delay cells, caught by the hand-off cell report. The hook now
  sets the list before repairing.

Results
-------

Slack from the flow's stage reports, one corner and one mode a session, on
extracted parasitics from r06 on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (no wires)
     - r06
   * - Setup at SS, func (ps)
     - +26.4
     - +34.3
   * - Hold at FF, func / shift (ps)
     - -12.1 / -12.9
     - +12.6 / +12.6
   * - Hold at SS, func / shift (ps)
     - -3.7 / -12.4
     - +30.1 / +30.1
   * - Hold buffers added after routing
     - 0
     - 345 (33 cells resized)
   * - Router markers after the repair
     - 0
     - 0
   * - Cells, SLVT share
     - 30,820, 17.7%
     - 31,127, 22.3%
   * - Utilization (routed)
     - 60.2%
     - 60.6%

From the route log and the hand-off cell report::

    worst slack min 6.75
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 345 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack min 12.64
    PASS: every instance is approved, SLVT share 22.31%

Sign-off on the final layout, with the cut-back view named for
fakeregfile_128x64 in a scratch copy of the configuration::

    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  corners      11 of 11 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 280 s
    figures: period_ns=0.909 setup_slack_ns=0.043583 hold_slack_ns=0.012542
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  macros       15 of 15 items passed, 27 s
    PASS  routing      6 of 6 items passed, 111 s
    N/A   antenna      the kit has no antenna rules

Sign-off counts utilization over the die's bounding box less its margin
(31,104 um2, 49.4%). The flow's 60.6% is over the L-shaped core.

The routed layout and the placement:

.. image:: r06_routed.png
   :width: 480

.. image:: r06_placed.png
   :width: 480

Open
----

Global routing still ends with 24 tracks of overflow under the third
flow-table pair (see r05). Sign-off's DRC and LVS, the IR drop after routing
and the scan and equivalence checks were not run on this layout.
