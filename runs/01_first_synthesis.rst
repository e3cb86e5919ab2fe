First synthesis and the class count
===================================

The first synthesis of the complete RTL set ``CLASS_COUNT``, the one parameter that the plan
leaves free for size. It ran on commit f56b4a7 with the flow's synthesis script, at 1000 ps on
the slow-corner Liberty.

Cells by unit
-------------

A second run kept each unit apart and counted its logic cells, without buffers, ties and
macros. The flat netlist is smaller, since flat synthesis shares logic across the unit edges.

====================  ============  ==================
Unit                  Logic cells   Plan (estimate)
====================  ============  ==================
lanes and queues      7,221         9,600
crossbar              2,394         7,000
four banks            21,312        19,000
threshold unit        12,586        9,000
cancel sequencer      4,945         5,000
register file         2,718         2,500 (with bridge)
register bridge       383
power controller      453           1,000
top                   12
total                 52,024        about 53,000
====================  ============  ==================

Class count
-----------

The flat netlist grows by about 600 cells a class, with a few hundred of run-to-run noise:

=============  ====================
CLASS_COUNT    Flat logic cells
=============  ====================
12             47,115
16             49,764
18             49,530
20             52,012
=============  ====================

We kept 16, the planned value, which is nearest 50,000. The netlist then had 49,339 cells,
12,857 registers, 12,274 um2 in synthesis's own area units and 12.9% SLVT instances, and met
1000 ps by synthesis's estimate of the layout with 19 ps to spare. The reset added to the lane
queue's entries later (commit 2008fce) brought it to 49,992 cells, of which sign-off counts
49,879 as logic cells.

The threshold unit is the unit furthest over its estimate. Its firm totals with their
saturation and the pending RETIRE register cost about 7,200 cells whatever the class count,
and each class about 290 more.
