Global route overflow west of the sequence columns
====================================================

Since the scan outputs got their port buffers, the global route of the route stage had left one gcell edge
one track over its adjusted capacity. Detailed routing was clean, but the flow starts detailed routing only
from a global route with no edge over capacity.

What the report showed
----------------------

The route stage at a placement density of 0.68, rerun on this machine from the committed flow (route stage
stopped before detailed routing, scratch folder ``build/lead/gr_a``):

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 1 nets left an overflow of 31. Rerouting them with the nets
                   around the congestion, in up to 50 passes.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
     comment: capacity:15 usage:16 congestion:1
     bbox = (153.9000, 87.7800) - (154.4700, 88.3500) on Layer -

The first global route had no edge over capacity. The overflow of 31 came after the repairs of the route
stage, which add about a thousand hold buffers, and the reroute left the one edge.

Cause
-----

We traced the 16 nets across that edge. None is a scan output, a scan chain net or a net to a macro pin. All
belong to the sequence unit's slot-row table (``u_seq.slot_row``, 16 rows of 14 bits) and its read
selects, the AO222 and AO332 cells that each sequence bank uses to pick its row. The table is read by all
eight banks, so the placer packs its flops and select cells at one point between the pair queue and the west
sequence column, around 146 to 162 um in x and 86 to 104 um in y. In 8 x 6 um bins there, cell utilization
reached 0.63 to 0.75, against 0.65 for the core as a whole, with the pin density of wide AND-OR cells.

Three other explanations were tried on the same database and ruled out, since each left the same edge at the
same place:

- starting the incremental route before the repairs, so that every repaired net is tracked
- no setup repair at the route stage (the hold repair still added 1,003 buffers)
- setup repair on failing paths only

Routability-driven global placement gave a result identical to the timing-driven one, because the placer's
own estimate saw no congestion to relieve.

The report names no layer, so the per-layer use of the edge was not read. No net across it comes from a
scan output buffer, and the edge lies 7 um west of the sequence column, away from the macro pins. We left
the M6 and M7 adjustment of 0 as it was. The scan output buffers changed the placement around a spot that
was already within a track of its capacity.

Fix
---

The placer's target density went from 0.68 to 0.62, the outline's starting utilization, so that no bin is
packed far beyond the utilization that the outline was sized for. The slot-row select logic now spreads
over more rows. Global route, final flow:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 33. Rerouting them with the nets
                   around the congestion, in up to 50 passes.
   overflow_edges 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.68 (sign-off at c1b11a4)
     - Density 0.62
   * - Global route edges over capacity
     - 1
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup at SS, flow / sign-off (ps)
     - +20.7 / +24.9
     - +23.5 / +30.7
   * - Hold at FF, flow / sign-off (ps)
     - +6.8 / +6.0
     - +7.2 / +9.1
   * - Hold buffers, tree and route stages
     - 1,189 and 977
     - 1,553 and 1,083
   * - Placed standard cells
     - 61,621
     - 62,392
   * - Wire length (um)
     - 557,830
     - 575,764
   * - RVT share
     - 73.1%
     - 70.1%

The density 0.62 figures are from the flow reports of the final layout and from the whole sign-off run on
it (``runs/signoff/``). The spread costs 3% of wire length and about 500 more hold buffers, because scan
neighbours sit further apart, and gains timing on both sides. The outline is unchanged.
