r10: 534-row outline and dequeue pins on the notch
==================================================

The r08 layout routed at 60.8% of the L-shaped core, and its dequeue pins
stood on the outer edges beside the notch. We sized the outline from r08's
routed cell and macro area (15,421 um2) for 62%, which gives 534 rows
(216.27 x 144.18 um, notch 86.508 x 64.80 um, core 24,802 um2, bounding box
31,182 um2), and put the dequeue pins, ``core_clk`` and ``core_rst_n`` back on
the notch's inner edges. The macro columns, channels and pin rows come from
the same queries on the new outline. The south arm's three channels and the
north band's last channel are now derived from the outline (12.04 and
9.14 um), since the fixed 12.15 and 9.72 um no longer fit. The flow ran
through finishing in 1.5 minutes on eight cores (commit 3d850b8 with the
flow as in the working tree then).

.. image:: r10_routed.png
   :width: 480

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (540 rows)
     - r10 (534 rows)
   * - Utilization after the clock tree
     - 60.2%
     - 61.7%
   * - Setup / hold after the tree, placement wires (SS / FF)
     - +17.8 / +8.5 ps
     - +17.9 / +10.1 ps
   * - Global-route overflow
     - 1 track
     - 5 tracks (M3 and M4, 1 track an edge)
   * - Utilization routed
     - 60.8%
     - 62.0%
   * - Setup / hold after routing, extracted (flow)
     - +16.4 / +12.5 ps
     - +18.4 / +12.4 ps

The overflow lies in the strip between the north band and the tops of the
level-1 and level-2 columns, west of the inner corner (gcells at x 47 to
83 um, y 67 to 73 um), which the smaller outline narrowed from about 6 to
about 4 um. Each edge is one track over its adjusted capacity with free
tracks left, and detailed routing leaves no marker there. The inner corner
itself holds no overflow.

The repair after detailed routing had been skipped in this run at first,
since the flow stopped it at any router marker, and hold missed by 4.1 ps
at FF on ``scan_in[12]``. The repair and the final extraction now stop only
where extraction is refused. With that, the repair added 324 hold buffers
and hold came to +12.4 ps.

Floorplan check
---------------

The check now holds the routed design to 62 +/- 0.5 points
(``make check-floorplan-routed``). On the r08 layout it fails::

    FAIL utilization: 60.8% of the L-shaped core (4538 um2 of cells and taps, 10874 of macros, core 25364), target 62.0 +/- 0.5

and on r10 it passes at 62.0%.

Dequeue pins on the notch
-------------------------

We made three attempts, each on this outline.

**a. Pins on the notch's inner edges.** ``deq_req_*`` stand on the
west-facing inner edge and ``core_clk``, ``core_rst_n`` and ``deq_rsp_*`` on
the south-facing one, each 0.192 um long on its layer's track (M4 and M5),
wholly inside the die, 3 to 34 um from the inner corner. The router's own
count gave 70 markers, two at each of the 35 pins and none elsewhere::

    violation type: Lef58SpacingEndOfLine
        srcs: net:deq_req_valid obstruction:
        bbox = (129.7620, 85.3040) - (129.7620, 85.4080) on Layer M4
    violation type: Short
        srcs: net:core_clk obstruction:
        bbox = (132.6240, 79.3790) - (132.6480, 79.3810) on Layer M5

Each marker is an end-of-line spacing or a zero-area short between a pin's
outer end and an unnamed obstruction, on the notch's edge line (x =
129.762 um or y = 79.380 um). That obstruction is the notch itself, where
no metal exists. The sign-off command judged the layout with its own
``routing`` and ``drc`` checks in a run of their own
(``--only routing,drc``)::

    PASS  routing      6 of 6 items passed, 123 s
    PASS  drc          3 of 3 items passed (0 markers; the deck ran on 66 of the die's 330 windows)

Its routing check runs the router's checker afresh and finds no marker at
those pins. Its DRC windows covered three of the 35 pins, so we also ran
the kit's KLayout deck, as the sign-off prepared it, on a clip of the
notch region (x 127.5 to 168.0 um, y 77.0 to 92.0 um). No marker touches a
pin. Within 1 um of the pins it found four markers of rules that stock
blocks break too and the sign-off does not judge (V2.M3.AUX.2, M8.W.2,
M4.S.5 and M5.S.5), all on grid or cell shapes below the pins, not on them.

**b. Pins laid along the edges.** The end-of-line rule applies to a line
end facing another shape, so we laid each pin with its long side on the
edge (M5 on the west-facing edge, M4 on the south-facing one), leaving no
line end at the notch. The router found no access point for any of them
and stopped in global routing::

    [ERROR DRT-0073] No access point for PIN/core_clk. 35 pins have none. 35 ports lie on no track of their layer.

A pin along an edge can't lie on a track of its own layer, because the
notch's edges are not on that layer's track grid. The markers did not
follow the geometry, and the attempt was dropped.

**c. The open router.** The layout tool's router was not seen to fail at
this step: its route passes the sign-off's checks, and only its own count
differs. We still routed the design with the open router (OpenROAD's global
and detailed routers, four threads) from the clock-tree database of r12.
Its own count gave no marker at all, the notch pins included, and the
sign-off's routing check found no marker on its route either (record
`r12_grid_and_scan_enable.rst`_).

The layout keeps the pins on the notch's inner edges. The router's 70
markers stand in ``signoff/pending`` under a row whose reason starts with
'tool:'. ``make route-checks`` and ``make signoff`` run
``scripts/router_markers.py``, which sorts the router's markers into those
against the notch and the rest and fails on any of the rest. It is seen to
fail on a short between two nets added to the report.

Whole sign-off run
------------------

A whole run on this layout (``--out build/signoff/r10_whole``) failed two
checks::

    FAIL  goals        4 of 6 items passed
            fail ir_drop_pct: 1.3009 (at most 1.3)
            fail pending/die_area_um2: nothing fails under the pending row batik_pifo:goals:die_area_um2: remove the row
    FAIL  record       16 of 18 items passed
    figures: ... power_mw=374.87 period_ns=0.909 setup_slack_ns=0.023368 hold_slack_ns=0.012307 ...

The die meets its goal, and the record needs the new outline. The drop on
VSS, 9.11 mV at the level-1 register files (1.30% against the block's 1.3%
share), came from those macros' narrow mesh. Run r11 mends it.

.. _r12_grid_and_scan_enable.rst: r12_grid_and_scan_enable.rst
