Closure to sign-off
===================

F4 left one check open, the static IR drop on VSS, and three smaller matters: global routing
ended three gcell edges over its reserve, the flow's own timing read -0.3 ps of setup where
sign-off read +15.3 ps, and the mutants passed at exactly their bar. This record takes each to
its cause. Runs I1, R5, F5, R6 and F6 are rows of the run table.

Locked limits and IR drop (I1)
------------------------------

The locked limits no longer add the specification's SRAM estimates (28 mW for the twelve) on
top of each macro's own Liberty power, and they bound the outline's box at 36,665 um2. Sign-off's
power and ir checks ran alone on the R4 layout under the new limits
(``signoff run signoff/zuera_rg.toml --only power,ir``)::

    pass drop/VDD: 1.602 % (at most 2.4), 11.2 mV at hold11716 (175.419, 46.71)
    pass drop/VDD_SW: 0.32371 % (at most 2.4), 2.27 mV at clkbuf_leaf_24__10998_ (14.094, 34.83)
    pass drop/VSS: 2.0517 % (at most 2.4), 14.4 mV at hold6902 (175.473, 8.1)
    figures: power_mw=82.199

=======  ===========================  ===========================
Net      F4, 110.2 mW                 I1, 82.2 mW
=======  ===========================  ===========================
VDD      2.08%                        1.60%
VSS      2.66%                        2.05%
VDD_SW   0.32%                        0.32%
=======  ===========================  ===========================

The pending row went with it. VSS reads worse than VDD for two reasons. It returns the current
of both supplies, though VDD_SW adds only 2.3 mW. The larger reason is where the bumps fall
against the heaviest load, the south end of bank 3's column and channel. The checkerboard puts
a VDD site at (170, 20), 13 um from the worst VSS node, while the nearest VSS sites, (120, 20)
and (170, 70), are 57 and 62 um away. We tried the other parity of the checkerboard with our
own analysis (``flow/ir_early.tcl`` with sign-off's instance power table, on the R4 database and
a bump list written by the same rule). VSS fell to 1.35% and VDD rose to 2.88%, so the
assignment only moves the shortfall from one net to the other. The kept map has the smaller
worst drop. Our analysis read VSS 2.59% and VDD 1.53% for the kept map, so it runs about a
quarter above sign-off on VSS at this load. It was used only to compare the two maps.

Global routing overflow (R5)
----------------------------

On R4 global routing ended with three gcell edges one track over the 20% reserve::

    Horizontal congestion, capacity:1 usage:2, (157.32, 11.40) - (157.89, 11.97)
    Horizontal congestion, capacity:1 usage:2, (157.32, 14.25) - (157.89, 14.82)
    Vertical congestion, capacity:18 usage:19, (21.66, 125.97) - (22.23, 126.54)

The snapshots taken during the routing iterations put nearly all of the crowding in the south
arm, at x 150 to 175 um: in the 2.2 um gaps between each column's lower and upper macro
(y 28 to 30), along the band between the columns' tops and the notch (y 72 to 82), and over
the macros themselves. About 218 nets cross bank 2's column there, most of them between bank 3
and the rest of the block. The cause was the macro grid. Over a macro only M6 runs across the
column, and the macro grid gave M6 a VDD and VSS strap pair every 1.08 um, which left one to
five tracks a gcell. The crossing wires had nowhere to go but the two narrow corridors.

Each trial below ran from placement to the routed layout in its own folder with 4 threads.
"First routes" is the overflow of the router's first pass in tracks, the measure of headroom.
"Edges" is what was left after its repair.

=============================================  ============  =========
Trial                                          First routes  Edges
=============================================  ============  =========
R4 as it was                                   17,703        3
Bank channels 14 um                            18,583        54
Bank channels 18 um                            23,465        failed
Links 4 to 7 on the western half of the edge   16,561        40
Macro M6 straps every 3.24 um                  7,797         2
Macro M6 straps every 5.4 um                   5,840         2
M6 at 5.4 um, south middle column gap 6 um     5,713         2
M6 at 5.4 um, south middle column gap 10 um    6,006         0
Same, and the west middle column gap 10 um     5,883         2
=============================================  ============  =========

Wider channels moved bank 2's column west and made things worse, and bunching links 4 to 7
near the inner corner made a new crowd under link 5. Freeing M6 cut the first-pass overflow by
two thirds. With M6 free, what was left sat in the gap between the two 64x64 macros of the
south arm's middle column, where bank 3's channel meets the rest of the block. Opening that gap
to 10 um gives the channel a corridor of rows to the west. R5 is that layout, built at 8 threads
with ``make final``, and its global routing ends with no overflow. The router's own summary
names the tightest place as (119.7, 70.7) to (122.0, 73.0) um, at 109% of what detailed routing
can fill on 0.1% of the die. Detailed routing ended with no violation.

Opening the west arm's middle column as well put two edges back, so that column stays as it was.
Each change moves the placement, and edges of one track come and go by chance at this level.
R5's zero is a single result, not a margin.

Flow timing against sign-off
----------------------------

``make parasitics-gap`` times the worst thousand endpoints of func on the flow's extraction and
on sign-off's SPEF of the same layout. The two extractions use the same rules file and differ
in the via resistances they take.

==============  ===========================  ===========================
Layout          Setup at SS, sign-off        Hold at FF, sign-off
                minus flow                   minus flow
==============  ===========================  ===========================
R4 (F4's SPEF)  -1.5 to +13.8 ps, median     -2.8 to +0.4 ps, median
                +6.3 ps, 1,242 endpoints     -0.4 ps, 1,157 endpoints
R5 (F5's SPEF)  -0.2 to +17.0 ps, median     -2.4 to +0.9 ps, median
                +8.7 ps, 1,238 endpoints     -0.5 ps, 1,129 endpoints
==============  ===========================  ===========================

The flow's extraction is the more pessimistic one for setup on almost every endpoint, and it
reads hold up to 2.8 ps better than sign-off. The R4 endpoint at -0.3 ps
(``u_bank3.res_saturated``) read +7.0 ps on sign-off's SPEF. That path ran from bank 3's channel
across the macro columns on wires of 22 to 25 fF. So the flow repairs to a setup margin of 5 ps
and a hold margin of 10 ps, both above the widest disagreement. The ECO stage now times on a
SPEF written and read back for each corner, as the final reports do, and it repairs wherever an
endpoint misses either margin. On R5 it found hold at +1.8 ps after detailed routing and
repaired it to +12.6 ps.

================  ==================  ==================  ==================  ==================
Mode              Setup SS, flow      Setup SS, F5        Hold FF, flow       Hold FF, F5
================  ==================  ==================  ==================  ==================
func              +33.8 ps            +39.1 ps            +12.6 ps            +11.8 ps
func_sw_off       +33.8 ps            +39.1 ps            +12.6 ps            +11.8 ps
scan_shift        +1,282.6 ps         +1,295.5 ps         +12.6 ps            +11.8 ps
================  ==================  ==================  ==================  ==================

The flow's setup at SS is now below sign-off's in every mode, and hold at FF is within the
measured 2.8 ps. Setup at FF and hold at SS have hundreds and tens of picoseconds to spare in
both.

Mutants
-------

Four of sign-off's 30 mutants survived F4. Two now fail the bench:

- The crossbar's lookahead term (``younger_hit``, mutant 0). For every lane and bank, the latency
  run sends a tripping fill behind a head that waits for a bank that the other lanes keep busy.
  Its fill-to-cancel count must stay within one cycle of the count with the lane to itself,
  which the specification's crossbar section now states. With the term stuck, the affected pair
  took 14 to 18 cycles against 12. The workload cannot show it, since uniform streams are
  limited by the banks: it read 3,522 fills per 1,000 cycles either way.
- The reg reset synchronizer's first stage (mutant 19). The resets run checks that a request
  held across a reg reset gets ``csr_ack`` at exactly the eighth reg_clk edge after
  ``reg_rst_n`` rises, now stated in the interface specification. The mutant gives it at the
  seventh, which the earlier "about four cycles" wording allowed.

The other two change nothing that the ports show, and are listed as equivalent:

- The slot-valid reset term (mutant 5). After every reset the bank's initialization walk
  clears every entry's valid bits too, and no op that reads a valid bit issues before that walk
  ends. During the walk the bits reach only ``closed_word``, which nothing uses then. The bank
  run now reads a closed slot of each bank before and after a core reset and expects zero after
  it, which the mutant also gives.
- The domain clock gate's test enable stuck at 1 (mutant 18). It adds domain clock edges only
  while ``test_mode`` is low and the domain's gate is closed, which happens only in the OFF and
  STOP states. There the domain's reset and the clamps are both asserted and the gate closes only
  after an edge with reset asserted, so the extra edges reload reset values, and no output of
  lanes 4 to 7 passes the clamps. The real effect is a domain clock that keeps running in
  func_sw_off, which costs power but shows at no port.

==========  ================  ================
Run         All mutants       Control mutants
==========  ================  ================
F4          26 of 30 (86.7%)  20 of 20
F5          28 of 30 (93.3%)  20 of 20
==========  ================  ================

Full sign-off on R5 (F5)
------------------------

``make signoff SIGNOFF_ARGS=--record`` on R5 (23 minutes) passed every check but ir, and the
project's own checks all passed::

    FAIL  ir           2 of 3 items passed, 872 s
            fail drop/VSS: 2.5621 % (at most 2.4), 17.9 mV at macro_clock_buffer_8 (25.083, 153.36)
    SIGNOFF FAIL zuera_rg (not signed off): 27 passed; failed: ir
    OWN CHECKS PASS: scan-shift reset-known power-cycle slvt-share check-floorplan

VDD read 1.83% and VDD_SW 0.38% at 81.8 mW. The sparser M6 straps over the macros raised the
drop a little everywhere near them (bank 3's 64x64 read 15.5 mV on VSS, against 14.4 mV in I1),
but the miss itself was local. The worst nodes all lay in one row segment at y = 153.36 um, x 23.8
to 25.7 um, by the west arm's middle column. Each SRAM clock pin hangs on a copy of the driver of
the nearest register leaf, and the clock tree step sets each copy beside that driver. Four copies
had the same nearest leaf there, so five clock buffers stood together at the end of a row whose
nearest M5 strap was 3 to 4 um away along thin rails.

ECO of the macro clock buffers (R6)
-----------------------------------

The ECO stage now moves each macro clock buffer halfway from its driver to its macro's clock
pin before it times the layout, keeps every other cell where it is, and routes only the moved
buffers' nets again. The clock tree itself is not rebuilt, because a change there moves the
whole placement: a trial that set the copies halfway in the clock tree step instead came out
with one gcell edge over. The two buffers of one 64x64's two clock pins still stand together,
since their pins are side by side.

Sign-off's power and ir checks alone on R6 (``--only power,ir``) read::

    pass drop/VDD: 1.9141 % (at most 2.4), 13.4 mV at hold11229 (44.955, 139.05)
    pass drop/VDD_SW: 0.38357 % (at most 2.4), 2.68 mV at clkbuf_leaf_16__10998_ (3.942, 36.45)
    pass drop/VSS: 2.2203 % (at most 2.4), 15.5 mV at u_bank3.u_open_ram.u_macro (196.7, 13.92)

Dense macro straps at the side edges (R7)
-----------------------------------------

R6 passed, but VSS kept only 0.18 points to the limit, at bank 3's 64x64 in the south-east
corner. That corner is the farthest point of the block from the bumps of both nets, and the
bump map is fixed with the outline. No wire needs to cross a macro column that stands against
the die's west or east edge, so the macros of bank 0's and bank 3's outer columns went back to
M6 straps every 1.08 um, and only the inner columns keep the 5.4 um pitch. The new placement
routed without overflow, and sign-off's power and ir checks on it read::

    pass drop/VDD: 1.5506 % (at most 2.4), 10.9 mV at hold7392 (175.446, 54.81)
    pass drop/VDD_SW: 0.36543 % (at most 2.4), 2.56 mV at clkbuf_leaf_16__10998_ (5.292, 35.91)
    pass drop/VSS: 1.9889 % (at most 2.4), 13.9 mV at u_bank3.s2_window_read[36]$_DFF_P_ (175.959, 3.78)

=======  ==========  ==========  ==========  ==========
Net      I1 (R4)     F5 (R5)     R6          R7
=======  ==========  ==========  ==========  ==========
VDD      1.60%       1.83%       1.91%       1.55%
VSS      2.05%       2.56%       2.22%       1.99%
VDD_SW   0.32%       0.38%       0.38%       0.37%
Load     82.2 mW     81.8 mW     81.8 mW     81.9 mW
=======  ==========  ==========  ==========  ==========

Full sign-off on R7 (F6) and the notch edge (R8)
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt R7 from the committed files, gave the same
layout, and passed every check but routing, with every own check passing::

    FAIL  routing      5 of 6 items passed, 664 s
            fail rules/Metal_Spacing/M4: 1 ... link0_data[53] and obstruction ... at 91.225 175.932 um
    SIGNOFF FAIL zuera_rg (not signed off): 27 passed; failed: routing

The route of ``link0_data[53]`` ran down from its pin on M5 along the notch's vertical edge and
landed a VIA45 whose M4 pad ended 0.035 um from the notch. The routing script blocks a 0.2 um
strip along each notch edge between the pins' windows. The router keeps only a narrow shape's
spacing from that strip, while sign-off holds every wire 0.072 um from the notch. On pin layers
without pins on an edge the strip already reached 0.012 um into the L. On layers with pins on
an edge it now reaches 0.048 um into the L between the windows. Placement is unchanged, and the
new route (R8) ends global routing with no overflow and detailed routing with no violation. Its
flow timing reads setup +27.2 ps at SS and hold +12.0 ps at FF in func.

Result
------

R8 was built again from a fresh clone of commit afe6758 by ``make signoff
SIGNOFF_ARGS=--record`` (F7, the release run of 08_release.rst). The clone's layout equals R8 in
every figure of its route report, and sign-off gave SIGNOFF PASS with every own check passing.

=========================================  ==================  ==================
Figure                                     F4 (R4)             F7 (R8)
=========================================  ==================  ==================
Verdict                                    SIGNOFF OPEN (ir)   SIGNOFF PASS
Setup, func and func_sw_off at SS          +15.3 ps            +34.4 ps
Setup, flow's own, at SS                   -0.3 ps             +27.2 ps
Hold at FF, sign-off and flow's own        +7.0 ps, +7.9 ps    +11.2 ps, +12.0 ps
Global routing overflow                    3 edges             0
IR VDD, VDD_SW, VSS                        2.08, 0.32, 2.66%   1.54, 0.37, 1.99%
Load                                       110.2 mW            81.9 mW
Mutants, all and control                   26/30, 20/20        28/30, 20/20
Cell area, SLVT share                      9,629 um2, 10.2%    9,649 um2, 10.6%
=========================================  ==================  ==================

Not done: the two equivalent mutants stay in the draw as survivors, as the rules require. The
zero overflow of R5, R7 and R8 is a single result of each placement and not a margin. The
early IR analysis in ``flow/ir_early.tcl`` reads about a quarter above sign-off on VSS and was
used only to compare bump maps.
