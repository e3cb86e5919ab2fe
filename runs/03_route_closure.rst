Clock tree and routing
======================

These runs took the placed design through the clock tree, routing, an ECO check, fill and the
final views, on the netlist of the current synthesis. Each stage runs in under a minute on eight
threads, so every change below was judged on a complete route. The figures are those of the flow's
route reports, timed on the final extraction, and of sign-off's slack, electrical and clock checks.

Hold at the scan links
----------------------

The first tree had about 10,000 hold ends below the 20 ps margin, nearly all of them scan links,
where one flop's QN drives the next flop's SI with almost no wire. Hold repair with buffers alone
added 12,120 cells (6.8 % of the cell area) and stopped at its own buffer limit. We let hold repair
after the tree take the kit's delay cells, which the platform bars with the other weak cells, and
set the hold margin to 10 ps, since the routed design is timed on extracted wires in any case. The
tree now needs about 3,400 hold cells, and the repair on the global routes about 1,400 more.

A delay cell left driving a long scan link broke the 320 ps slew limit at 14 pins in the first
sign-off run. The tree stage now runs slew repair after hold repair, and hold repair once more.

Macro clock pins
----------------

The SRAM clock pins are held off the clock while the tree is built, so that the tree builder does
not give them a tree of their own. At first each pin then joined the nearest register leaf. The
macros were clocked within 20 ps of the registers on their leaf, but each leaf took the pin's
25 fF, and sign-off's clock check found 509 register clock pins over the 60 ps slew limit at the
typical corner (up to 103 ps). Each macro pin now gets a leaf buffer of its own, a copy of the
nearest register leaf's driver on the same input. The worst clock pin slew at the typical corner
fell to 48 ps, and the registers on port paths lie within 12 ps of the mean clock arrival at the
slow corner, against 31 ps before.

Router faults at fixed metal
----------------------------

The first detailed route closed its own wires in five rounds but kept 2,156 faults, all between
fixed shapes:

* The floorplan blocks the notch on every layer, and the obstruction touched the link pins on
  both notch edges. A plain setback of the obstruction let wires run close to the notch edge,
  which sign-off's routing check holds to the same spacing as any metal (19 faults). On each layer
  the obstruction now stays flush with the outline except for a window with 0.1 um of room around
  each of that layer's pins, and it is left out of the final DEF. With 0.05 um of room the router
  found 2,144 spacing faults, since an obstruction counts as wide metal (0.072 um). Sign-off still
  finds two M5 wires that end 0.031 um inside the notch's horizontal edge, on tracks beside a link
  pin, where the window lets them come that close.
* Pins of the south edge and of the notch's horizontal edge stood beside the M5 supply straps,
  which reach the die edge. Pin slots now keep 0.1 um clear of the M5 and M7 straps.
* The two 64x64 macros of each middle column abutted and broke M4 spacing. Macros of a column
  now stand 0.48 um apart.
* The VSS rails of the VDD_SW grid and of the core grid ended 18 nm apart at the region's corner.
  The floorplan now bridges VSS rails across the region edge on M1 and M2, as it did on M7 to M9.

Global routing overflow
-----------------------

With the platform's 25 % reserve on every layer, 30 to 100 gcell edges came out one track over,
all of them with free tracks: along the pin edges of the macro columns of banks 2 and 3, where M6
is the only horizontal layer over the macros, at the inner corner of the L and where lanes 0 to 3
passed over the switched region. We made three changes:

* Lanes 0 to 3 now enter just above the VDD_SW region and lanes 4 to 7 just below its top, so no
  lane's wires cross the other domain. The lane pins span 43 um.
* The narrow 64x64 under each 256x64 keeps to the back edge of its column, so that the room beside
  it opens on the pin side. Before, the two south-arm pockets were closed in by macros and the
  placer filled them with bank 3 logic that then crossed the macros. Without this the overflow
  came back (8 edges) and the early IR drop on VSS rose from 3.0 % to 3.3 % at 1.25 times the load.
* Global routing keeps a 20 % reserve. The detailed router had closed every route at 25 % with no
  fault in these places.

One to four gcell edges stay one track over the reserve, all with free tracks, and they move from
run to run. The steady one is on M6 at the pin edge of bank 2's window macro, where a VDD and VSS
strap pair leaves one track and two of the macro's read data nets cross the middle column towards
bank 2's logic, since that macro faces bank 3's channel. A second channel with the macro turned
towards bank 2, the two 64x64 of the middle column swapped, a lone column for each bank's second
64x64, a placement density of 0.55 and M6 straps spread over the pitch all left 3 to 15 edges over,
and were dropped. The detailed router closes every one of these routes without a fault.

Results
-------

=======================================  ===================  ==========================
Figure                                   Earlier runs         Current route
=======================================  ===================  ==========================
Global routing overflow (gcell edges)    96                   4 (one track each)
Router faults                            2,156                0
Sign-off routing faults                  19                   2
Setup WNS, func, slow (sign-off)         met                  +23.7 ps
Hold WNS, worst mode and corner          -3.4 ps (sign-off)   +8.3 ps (sign-off, fast)
Slew faults (sign-off)                   14                   0
Clock pins over 60 ps at typical         509 (sign-off)       0 (worst 47.4 ps)
Clock skew / port skew (sign-off)        not run              31.7 ps / 12.8 ps
Hold cells                               3,200                about 4,800
Logic cells / SLVT share                 59,031 / 10.0 %      60,882 / 10.7 %
=======================================  ===================  ==========================

Sign-off's slack and electrical checks pass in every mode at every corner, and its clock checks
passed on the same tree before the last change to routing; the slack check fails only on the open
item for setup, which no longer fails. Sign-off's placement, macro and grid checks pass. Not
checked in these runs: IR drop, DRC and LVS of sign-off. The early IR analysis of the placed
design reads 3.0 % on VSS at 1.25 times the estimated load, at the limit.
