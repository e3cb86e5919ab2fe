Release 1.7: the wide derivative
================================

Release 1.7 adds ``zuera_rg_wide``, the release 1.6 function in a rectangle for the south edge
of the gateway's second chip. The netlist is the fix's equivalence reference (the 1.5 RTL with
the 1.6 patch, synthesized by the 1.5 script), and the bench is the 1.6 bench. The outline, pin
sides, macro and region places, bump map, macro strapping and spare grid are new; the stages
after the floorplan are the 1.5 scripts. Release 1.6 stays as released: a digest by layer of the
wires and vias of both rebuilt releases was committed before any shared script changed, and
every later commit left both digests and the base-layer digest passing. The derivative's layout
is described in the specification (section Wide derivative).

Guarding the releases
---------------------

``scripts/wire_layers.py`` counts and hashes every routed and special wire of a final DEF by
layer, and every via by name, 48 lines in all. The digests of 1.5 and 1.6 were written from the
F18 release build and compared equal with a second build of the same commit. ``make signoff``
checks the rebuilt 1.5 layout after ``make final`` and the rebuilt fix before its sign-off. The
bad case moves the first routed M2 wire by one track (36 nm) and fails on ``routed layer M2``.
The shared scripts that changed in this release (the spare script, the early IR analysis, the
layout make include, the views script) take the derivative's settings and leave the L's behaviour
as it was. After each change to a layout script both releases were rebuilt in the working build
and passed the base-layer and both wire checks before the commit; the 1.6 views were compared
byte for byte before and after the views change (the GDS apart from its date records).

Floorplan decisions
-------------------

- Outline. 15 bump sites, three rows of five at 50 um pitch with pads on the M9 strap phase,
  fix the width at 221.75 um or more and the height at 120.5 um or more. The rectangle is
  221.832 by 121.5 um (4,108 sites by 450 rows, 26,953 um2) with the site origin at (13.75,
  12.5) um. The netlist with its scan growth and the macros fills 50.2% of it, and placement
  brings it to 53.1%, in the band of 49 to 56%.
- Pins. Lanes on the west edge from 16.3 to 59.3 um (lanes 4 to 7 below the VDD_SW region's
  top), links 0 to 7 from west to east on the north edge's east half (13.7 um each), the
  register port, clocks, resets, scan and power handshake on the south edge between the macro
  groups, which puts the clock roots under the middle of the block.
- Macro groups. Both stand on the south edge, 81 um (15 strap pitches) apart: banks 0 and 1
  from x 84.226 um, banks 2 and 3 from x 165.226 um, in the L's column arrangement. The crossbar
  takes the 47 um between the VDD_SW region and the west group; the threshold unit, sequencer
  and link registers the band above the groups.
- Macro strapping. M6 every 1.08 um only over the column by the east edge (W2); W1 gave it to
  both groups' east columns and global routing overflowed over the west one.
- Bump map. VSS on the sites with an even sum of column and row numbers, 7 VSS, 7 VDD, 1 VDD_SW.
  The reversed parity (W2b) read worse on both nets in the early analysis.
- Spares. A 12 um grid, points along every channel between two macro columns, a grid of the
  VDD_SW region's own, and grid points on macros or in filled channels moved within the pitch
  or dropped.
- Clock tree. Built to 60 ps at the slow corner (W3) rather than 70 ps, after W2's leaf clock
  gates read 58.1 ps at TT against the 60 ps limit.

IR trial before the freeze
--------------------------

``make wide-ir-trial`` runs the early static analysis on the placed derivative with each macro at
its power in the F18 sign-off power table of the fix and the logic at the table's remainder,
spread over the standard cells by area, all scaled by 1.073 from 71.73 mW to 77 mW. Every net is
judged against 2.4%.

==========================================  ========  ========  ========
Trial placement                             VDD       VDD_SW    VSS
==========================================  ========  ========  ========
W1, M6 at 1.08 um over both east columns    1.82%     0.39%     1.36%
W2, M6 at 1.08 um by the east edge only     1.83%     0.40%     1.36%
W2b, W2 with the VSS parity reversed        1.88%     0.37%     1.65%
W3 and F19, the released placement          1.82%     0.37%     1.36%
==========================================  ========  ========  ========

The worst VDD node was bank 0's open-bucket 64x64 (96.8, 14.2 um) in W1 and W2, and bank 2's in
W2b. The outline was frozen after W1. Sign-off reads the clock tree's own current, which the trial
spreads over the cells by area: W2's sign-off read VDD 2.23% at a leaf clock buffer in the west
group's channel (110.9, 8.4 um), VDD_SW 0.34% and VSS 1.54% at 71.4 mW, and W3's IR check alone
read 1.92%, 0.37% and 1.66% (its clocks check was stopped unfinished when the release run started).

Closure runs
------------

Every run closed timing at 909 ps at placement and after global routing without a class of
paths under zero, so no floorplan move, buffering or RTL stage was needed for timing.

W1 (first trial, not kept). Placement: func setup +25.3 ps SS, hold +17.9 ps, 53.1%. After repair
on the global routes, setup +18.8 ps and hold +10.0 ps, but 124 gcell edges were over their
adjusted capacity, the tightest near (130.0, 16.0) and (130.0, 39.9) um, over the west group's
east column, whose M6 the grid took at 1.08 um. Detailed routing still had 709 violations at its
sixth pass and was stopped. Cause: only M6 crosses a column, and wires from the west group's
channel to the register port and the threshold unit cross that column. Fix: the dense M6 only
over the column by the east edge, beyond which no wire goes.

W2. Placement setup +26.5 ps, hold +18.6 ps; global routing 41 gcell edges over, all with free
tracks; detailed routing 0 violations. The flow's route report gave func setup +30.3 ps SS,
+256.1 ps FF, hold +31.1 ps SS, +10.9 ps FF. A full sign-off run of W2 passed every check but the
record, which it did not write. Its clock-pin slew at TT was 49.0 ps at the registers, but the
own clock-slew check read 58.1 ps at a leaf clock gate (``clockgate$_604/CLK``), against 60 ps.
Fix: the tree built to 60 ps.

W3. Tree built to 60 ps, crowded grid points dropped, bump sites written to the nanometre.
Global routing 19 gcell edges over, detailed routing 0 violations; func setup +30.0 ps SS,
hold +11.5 ps FF; own clock-slew check 44.0 ps worst; spares at most 10.4 um always-on and 9.2 um
in VDD_SW from a logic cell.

Worst setup endpoints by class in func at SS (W3, ``make wide-timing-classes-stage``, endpoints
under 100 ps):

======================  ===================  ===================
Class                   placement            final
======================  ===================  ===================
bank control            +43.3 ps (271)       +35.1 ps (419)
clock gate enables      +73.6 ps (2)         +37.7 ps (11)
crossbar                +61.5 ps (142)       +30.0 ps (152)
lane queues             +64.5 ps (40)        +51.3 ps (70)
lane registers          +41.5 ps (11)        +31.4 ps (19)
multipliers             +68.1 ps (4)         +63.8 ps (9)
register file           +27.4 ps (13)        +66.7 ps (19)
threshold unit          +29.9 ps (38)        +36.3 ps (181)
======================  ===================  ===================

The long reaches (``make wide-reaches``, W3). Placement pulls the crossbar's output registers
towards each bank, so the crossbar's long wire is on its input side (lane 7's queue valid to the
crossbar's fill registers, the crossbar class above), and its output registers reach the fill
queues in 28 to 54 um. The threshold unit reaches the links through the sequencer's send
registers, so no path runs from it to a link register directly.

==========================================  ====================  ====================
Reach                                       placement             final
==========================================  ====================  ====================
crossbar to bank 0's fill queue             +225.4 ps, 28 um      +216.5 ps, 32 um
crossbar to bank 1's fill queue             +440.9 ps, 41 um      +378.1 ps, 40 um
crossbar to bank 2's fill queue             +416.2 ps, 54 um      +442.2 ps, 48 um
crossbar to bank 3's fill queue             +367.8 ps, 54 um      +377.3 ps, 54 um
threshold unit to the sequencer             +117.1 ps, 44 um      +104.4 ps, 69 um
into link 0's output registers              +360.8 ps, 50 um      +289.2 ps, 50 um
into link 7's output registers              +256.2 ps, 131 um     +185.5 ps, 131 um
==========================================  ====================  ====================

The span is the Manhattan distance between the path's start and end cells. The longest, into
link 7, starts at the core reset synchronizer.

Release run F19
---------------

F19 ran on a fresh clone of 239a29d with an empty build folder linked to a cache folder. ``make signoff SIGNOFF_ARGS=--record`` (97 min 52 s) rebuilt 1.5,
whose wires matched the committed digest, and signed it off (SIGNOFF PASS, 29 checks); rebuilt the
fix after the base-layer check, held its wires to the committed digest and signed it off (SIGNOFF
PASS, 29 checks); built the derivative, checked its bump feed file against its floorplan's points
and signed it off (SIGNOFF PASS, 29 checks); ran the own checks on all three layouts, all passing;
wrote the derivative's base-layer digest (150,100 instances); and wrote and read back the views of
the fix and of the derivative. The 1.5 and 1.6 figures equal F18's, and their base-layer and wire
digests passed. The derivative's layout equals W3's: the same route report, line for line, apart
from the run times.

The other steps in the same clone, each with its expected result:

- ``make port-slack`` (1.6, unchanged from F18) and ``make wide-port-slack``
  (``runs/zuera_rg_wide_ports.txt``).
- ``make parasitics-gap``, ``eco-parasitics-gap`` and the derivative's
  (``make wide-parasitics-gap-stage``): sign-off's setup slack is at most 1.3 ps below the
  flow's and its hold slack at most 2.8 ps below it on the derivative's worst 1,247 and 1,128
  endpoints (1.1 and 4.3 ps on 1.5), inside the flow's 5 ps and 10 ps margins.
- ``make eco-reports``, ``make wide-reaches`` at placement and on the final layout,
  ``make wide-timing-classes-stage`` and ``make wide-ir-trial``: the figures above.
- ``make check-base-layers check-base-layers-bad``, ``make check-wire-layers
  eco-check-wire-layers check-wire-layers-bad``: both digests pass on both rebuilds, and the
  moved spare and the moved M2 wire fail.
- Every bad case: ``own-checks-bad``, ``eco-own-checks-bad``, ``wide-own-checks-bad`` (each check
  failed on its bad case), ``wide-check-floorplan-bad`` (9 cases, each on its own item),
  ``wide-check-spares-bad`` (floating, missing, moved, and a distance of 21.2 um once the groups
  near one cell are dropped), ``wide-check-power-sources-bad``, ``views-bad`` (with the new name
  and rectangle cases), ``check-power-sources-bad``, ``check-spares-bad``, ``compare-bad``,
  ``compare-proof-bad`` and ``eco-bench-bad``.
- ``signoff run --release`` on the three configurations, started side by side, ran out of the
  machine's 47 GB of memory twice, and the kernel killed them (the 1.6 run after 242 and
  1,212 s, the derivative's after 498 and 1,763 s, the 1.5 run after 605 s). The derivative's
  was then run alone: SIGNOFF PASS zuera_rg_wide, 30 checks passed (lock 2 of 2, frozen 1 of 1, goals 4 of 4, record 19 of 19) and nothing open, in 24 min 49 s. The ``--release`` runs of 1.5 and 1.6 were not completed in
  F19. Both configurations passed ``--release`` in F17 and F18, and F19's ``make signoff`` signed
  both off again with the same figures and passing digests.
- ``make views`` in the same clone afterwards: both sets written and read back (184 s).

1.6 against the derivative
--------------------------

Sign-off figures of F18 (the fix) and F19 (the derivative), setup and hold slack in ps.

=====================================  =====================  =====================
Figure                                 1.6 (F18)              derivative (F19)
=====================================  =====================  =====================
setup func SS / FF                     +39.0 / +255.7         +37.9 / +238.3
setup func_sw_off SS / FF              +52.1 / +270.0         +42.9 / +245.3
setup scan_shift SS / FF               +1,296.4 / +1,597.0    +1,292.9 / +1,600.1
hold func SS / FF                      +28.2 / +10.9          +32.2 / +11.2
hold func_sw_off SS / FF               +28.2 / +11.2          +32.2 / +11.3
hold scan_shift SS / FF                +28.2 / +10.9          +32.2 / +11.2
lane inputs SS setup / FF hold         +67.4 / +15.3          +71.4 / +17.2
lane ready                             +107.5 / +74.8         +110.4 / +89.3
link outputs                           +135.0 / +47.9         +123.7 / +49.2
credit inputs                          +296.3 / +19.4         +251.9 / +24.3
register inputs                        +5,738.3 / +13.7       +5,702.6 / +11.4
register outputs                       +5,722.1 / +57.2       +5,671.3 / +61.0
clock skew / port skew                 33.2 / 17.0 ps         33.2 / 12.4 ps
core_clk latency SS                    240.1 ps               258.7 ps
register clock-pin slew TT             36.2 ps                41.4 ps
IR at peak VDD / VDD_SW / VSS          1.53 / 0.41 / 1.88%    1.92 / 0.37 / 1.66%
burst power (SRAMs, clock)             71.7 (45.6, 6.5) mW    71.6 (45.5, 6.3) mW
wire length, vias                      500,475 um, 671,128    498,400 um, 674,588
die area                               36,665 um2 box, L      26,953 um2
utilization placed, no spares          54.7% of the L         52.1%
spare distance always-on / VDD_SW      21.0 / 11.4 um         10.0 / 9.2 um
spare groups                           113 and 4 clamps       190 and 4 clamps
placed cells, logic cells, registers   63,663, 50,870,        64,772, 50,870,
                                       12,722                 12,722
=====================================  =====================  =====================

The derivative's tree is 18.6 ps longer at SS with the same skew. The VSS drop is lower, with 7
VSS sites against the L's 5, and the VDD drop higher, at a macro clock buffer in the west group's
channel, about 50 um from the nearest VDD sites.

CI
--

CI on 239a29d (a fresh clone, empty HOME, ``CI=true``), beside F19 on the same machine: 24 of 24
steps passed in 12 min 7 s. The four sign-off runs go on beside the other steps, which run in
turn; their times overlap.

=============================  =======  ==================================================
Step                           Time     What
=============================  =======  ==================================================
fix-sources                    0 s      the patched RTL and bench
fix-bench-bad                  5 s      the 1.6 bench on the 1.5 RTL must fail
synthesis                      18 s     the 1.5 RTL
placement                      95 s     release 1.5 through global placement
placed-checks                  124 s    unconstrained endpoints, unmatched names, macros, supplies
power-sources                  0 s      the L's bump feed file against its floorplan
equivalence                    68 s     the L's placed netlist against the RTL
floorplan-check                9 s      the L's floorplan check
spare-check                    17 s     the L's spares and their bad cases
scan-shift                     5 s      with its bad case
power-cycle                    12 s     with its bad cases
sram-gating                    13 s     with its bad cases
view-checks-bad                2 s      each view check fails on its bad case
release-1-3-comparison         13 s     with its bad case
fix-synthesis                  14 s     the patched RTL by the 1.5 script
wide-placement                 66 s     the derivative through global placement
wide-placed-checks             51 s     as for the L, on the derivative
wide-equivalence               25 s     the derivative's placed netlist against the patched RTL
wide-floorplan-check           4 s      the derivative's floorplan check
wide-power-sources             0 s      its bump feed file against its floorplan's points
signoff-front                  356 s    lock, design, bench, mutants, coverage of 1.5, beside
fix-front                      361 s    the same on the patched RTL and 1.6 bench, beside
signoff-early                  390 s    ``--early`` on the L's placed DEF, beside
wide-signoff-early             262 s    ``--early`` on the derivative's placed DEF, beside
=============================  =======  ==================================================

What was not checked
--------------------

- The early IR trial spreads the logic's power over the cells by area and misses the clock
  tree's hot spots (W2: 1.83% early at 77 mW, 2.23% at sign-off at 71.4 mW). The outline was
  frozen on the trial, and sign-off's figure of the released layout (1.92%) is the one that counts.
- The wire digests hash the final DEF of 1.5 and 1.6, not their GDS.
- The derivative's LEF carries no well or active obstructions where the L's does; the cause was
  not looked into.
- The floorplan check accepts the flow's buffers in the VDD_SW region by cell type without tracing
  their nets, and counts chains within one power domain.
- The bad case of the bump feed check is a text comparison; the floorplan check's feed-point item
  holds the points to the straps.
- CI runs the derivative through placement only; routing, sign-off and the own checks of the
  routed derivative run in ``make signoff``.
