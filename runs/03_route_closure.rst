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

Notch spacing and the south arm's macro wall (R3)
-------------------------------------------------

Sign-off's two M5 faults at y = 82.049 um were VIA45 pads on the last M4 track under the notch's
horizontal edge (81.996 um). Such a pad reaches 0.023 um above the track, so its M5 end lay
0.061 um from the notch, against the 0.072 um that sign-off holds to it. The router allowed it
because the M5 obstruction is opened in the windows beside the link pins, and the M4 obstruction
was flush with the edge, where the M4 wire alone keeps its spacing. On a layer without pins on an
edge, the obstruction's strip along that edge now reaches 0.012 um into the L, which takes the
last M4 track under the horizontal edge out of reach. On the other layers the last free track
already lay far enough from the notch. Sign-off's routing check then passed with no fault.

The steady overflow at bank 2's window RAM came from the traffic over the macro wall of the
south arm, where M6 is the only horizontal layer. Bank 3 has more logic than its channel holds,
and about half of its cells sit west of the columns, so some 440 nets cross the wall below its
top. With the RAM's data pins at the bottom of its east edge, the rows from 28.5 to 43 um were
full of them. Two changes:

* Bank 2's window RAM was turned by 180 degrees (pins still facing east), so that its read and
  write data left at the top of the column. Alone, this moved the overflow to the pin edge of
  bank 2's 64x64 below, at y = 20 um, where bank 3's wires then crossed. The specification allows
  the macros R0 and MY only, so the turn was taken out again before the layout was kept.
* The three columns of the south arm stand 2.2 um apart where their macros meet (at 28 um), so
  that wires cross there on M4 as well. No row fits in the gap between the halos, so it needs no
  taps. The band of link registers above these columns is 1.7 um lower.

With both changes one gcell edge stayed one track over, at x = 118.56 um in the open logic under the link band. It
has been there in every run so far (y between 69 and 80 um). Its demand (22 tracks over M2, M4
and M6) is lower than at x = 111 um (25), so it is a dip in capacity. The M5 strap pair at
x = 119.1 um has M2 to M5 via stacks at every rail, and their M4 pads cross the gcell boundary
at 119.13 um. We have not changed this yet.

=======================================  ==============  ==============  ==============
Figure                                   R2              Notch fix       R3
=======================================  ==============  ==============  ==============
Global routing overflow (gcell edges)    4               4               2
Router faults                            0               0               0
Sign-off routing faults                  2               0               0
Setup WNS, func, slow (flow)             +18.1 ps        +16.6 ps        +16.2 ps
Setup WNS (sign-off)                     +23.7 ps        +22.4 ps        +23.7 ps
Hold WNS, fast (flow / sign-off)         +8.5 / +8.3 ps  +8.7 / +8.2 ps  +6.6 / +6.2 ps
Early IR drop, VSS at 1.25 times load    3.0 %           3.01 %          2.99 %
=======================================  ==============  ==============  ==============

R3 is the layout kept, with the notch fix and the 2.2 um gaps and without the turned macro. Its
sign-off figures come from the full run F3. Two gcell edges stay one track over, and the detailed
router closes both without a fault.
