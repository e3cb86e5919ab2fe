====================
Integration notes
====================

Zuera-RG is delivered as a flat hard block. It sits in the L-shaped space around the
order-entry engine, which takes the notch at the north-east corner, and it is fed from
bumps over its own area. These notes give what the top level needs to place, supply,
time and test it. The ports and registers are specified in Zuera-RG interface, and the
function in Zuera-RG specification.

Figures taken from a layout name their run, as listed in Runs. Those given here come
from F15, the release 1.4 run, made from a fresh clone of release commit 3154cba with
an empty build folder. Release 1.3, the signed-off 1.0 GHz part, is commit 920e3a3,
and earlier releases rebuild from their own commits.

Outline and notch
=================

The die is an L in a box of 200.88 by 182.52 um, with its origin at the lower-left
corner. The notch is the rectangle from (91.26, 82.08) to (200.88, 182.52) um,
109.62 by 100.44 um, and belongs to the order-entry engine. The block's own area is
25,654 um2. The outline is frozen with the RTL.

Nothing of the block lies in the notch on any layer. The layout flow streams the DEF's
placement blockage over the notch and the switched region's fence on layers outside
the kit (31/0 and 32/0), and the hand-off GDS leaves both out.

No shape of the block lies outside the L. Only the pins and the wires that join them
reach the outline. The rows stand a site (0.054 um) in from the west and east edges
and from the notch's vertical edge, and a row (0.27 um) in from the south edge and
the west arm's north edge, because the cells' rails and gate ends reach up to 22 nm
past a row's outline. The core is the rows' box, so the power straps end inside it,
at least 0.24 um from the south, west, east and north edges, and the macros in the
outer columns stand a site in from the side edges and a row in from the north and
south edges. A neighbour that abuts the block therefore needs only its own half of
the spacing at every edge.

Pins
====

Signals use M1 to M7, and the pins sit on alternate layers along each edge. M8 and M9
carry the supply mesh only. Positions are the pin centres, fixed by the floorplan
script and the same in every release. Sign-off compares every pin shape with those of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 24 14 36

   * - Ports
     - Edge
     - Layers
     - Span (um)
   * - ``lane0_*`` to ``lane7_*``, 98 pins each
     - west
     - M4, M6
     - y 16.33 to 59.28, lane 0 at the top and lane 7 at the bottom. Lanes 4 to 7
       (y 16.33 to 37.78) enter the VDD_SW region
   * - ``link0_*`` to ``link3_*``, 67 pins each
     - notch, vertical edge (x = 91.26)
     - M4, M6
     - y 83.73 to 181.36, link 0 at the top and link 3 at the bottom
   * - ``link4_*`` to ``link7_*``, 67 pins each
     - notch, horizontal edge (y = 82.08)
     - M5, M7
     - x 92.56 to 199.18, link 4 at the west end and link 7 at the east end
   * - ``reg_clk``, ``reg_rst_n``, ``csr_*``
     - south
     - M5, M7
     - x 39.70 to 123.66
   * - ``core_clk``, ``core_rst_n``, ``sw_off_req``, ``sw_off_ack``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - x 124.82 to 146.58

Reserved record inputs
======================

The inputs ``lane0_data[46:32]`` to ``lane7_data[46:32]`` are read, and a record with
any of those bits set is rejected at decode (Zuera-RG interface, section Lanes).
Senders must drive them to zero, and the top level must connect every one of the 120
pins, because a floating pin can reject the lane's fills.

- Each pin drives one cell, an input buffer (``BUFx2_ASAP7_75t_R`` at 105 pins) or a
  delay cell (``HB2xp67_ASAP7_75t_R`` at 14, ``HB1xp67_ASAP7_75t_R`` at 1). Those of
  lanes 0 to 3 are on VDD, and those of lanes 4 to 7 are on VDD_SW and in ``PD_SW``,
  like every other input of those lanes. The slow timing model gives 0.53 to 5.19 fF
  at these pins, against 0.62 to 5.88 fF at the other data bits.
- The pins are timed at the lane budget like the other lane inputs, with a setup and a
  hold arc to ``core_clk`` in the timing models of func and scan_shift. In func_sw_off
  the arcs of lanes 4 to 7 drop out with the rest of those lanes' inputs.
- Their paths end at one flop a lane, which holds the OR of the 15 bits and is in the
  lane's scan chain. The worst slacks in F15 are in the port table below.

Interface changes
=================

These releases changed what the top level or its software must do.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Release
     - Change
     - What the top level or software must do
   * - 1.2
     - a record with any of bits 46:32 set is rejected, and the 120 inputs
       ``lane*_data[46:32]`` are read and timed
     - senders drive those bits to zero, and every pin is connected (section
       Reserved record inputs)
   * - 1.6
     - CONTROL [2] is ``reject_trip``, reset 0. With it set and the trip armed, a
       rejected record on any lane is a trip cause, shown in TRIP_CAUSE [4]
     - software writes 0 to the CONTROL bits that it does not use. Release 1.5
       ignored bit 2, so a driver that writes ones there would now turn every
       rejected record into a mass cancel (design review, DR-38)
   * - 1.8
     - the L and the wide derivative are laid out again from the release 1.6 sources
       with two repairs, after which both follow the rules of Zuera-RG interface. A
       BUCKET_PERIOD write restarts the bucket timer with the written period, and a
       follow-on's trip number is renewed until its own choice, so a trip before or in
       the cycle of that choice no longer queues a third message. The abstracts are
       unchanged
     - replace every view but the abstract. The timing models, netlists, parasitics
       and constraints are new, and so is every mask layer, the base layers included

Release 1.6 changes no port, pin or other register, nor the latency or throughput, and
with ``reject_trip`` clear the block behaves as release 1.5. Release 1.8 changes none of
these on the L or the wide derivative either.

Supplies and bumps
==================

The block has three supply nets: VDD (always on), VDD_SW (lanes 4 to 7 and their
queues, switched by the board regulator) and VSS. The VDD_SW region is the rectangle
from (0.054, 0.135) to (37.26, 37.935) um. Bumps stand at a 50 um pitch from (20, 20) um, and
each 16 um pad lands on the block's own M9 straps (2 um wide at a 6.25 um pitch), with
a VSS strap under every site's centre. The pads belong to the top level, so the
abstract leaves the pad layer open over the whole L. The site list is fixed by the
floorplan script (``flow/bumps.tcl``), which also writes the feed points that sign-off
uses (``build/flow/bumps.csv``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Net
     - Bump sites (x, y in um)
   * - VDD
     - (20, 70), (20, 170), (70, 20), (70, 120), (120, 70), (170, 20)
   * - VDD_SW
     - (20, 20)
   * - VSS
     - (20, 120), (70, 70), (70, 170), (120, 20), (170, 70)

Static IR drop
--------------

The requirement is a static drop under 3% of the supply at 1.25 times peak load, where
peak load is all eight lanes streaming during a cancel burst. Drops add down a
hierarchy, so the top level's grid down to these bumps has only what the block leaves
of the 3%. The figures below come from sign-off's ir check in run F15, at a peak load
of 71.2 mW. The check judges the drop at peak load against 2.4%. Static drop is
linear in the load, so the drop at 1.25 times peak load is the first figure times 1.25.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Net
     - Drop at peak (limit 2.4%)
     - Drop at 1.25 x peak
     - Share of the top level's 3%
     - Left to the top level
   * - VDD
     - 1.59% (11.1 mV)
     - 1.99%
     - 66%
     - 1.01%
   * - VDD_SW
     - 0.29% (2.05 mV)
     - 0.37%
     - 12%
     - 2.63%
   * - VSS
     - 1.94% (13.6 mV)
     - 2.42%
     - 81%
     - 0.58%

The worst nodes of VDD and VDD_SW are clock buffers. On VDD it is a branch buffer of
core_clk beside bank 1's window macro, at (25.2, 132.6) um, and on VDD_SW a leaf
driver of the switched domain's clock at (4.0, 7.8) um. On VSS it is a hold buffer
on a write data input of bank 3's window macro, in the pin channel at the macro's
east edge, at (175.4, 9.2) um. The grid, the bump map and the expected drop at the
bound on burst power are given in Zuera-RG specification, section Power grid and IR.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz) in func and func_sw_off, 10 ns in scan shift
     - everything but the register side of the bridge, on VDD and VDD_SW
   * - ``reg_clk``
     - 10 ns, asynchronous to core_clk
     - register side of the bridge, on VDD

Each reset is active low, asserted asynchronously and released through a two-stage
synchronizer on its own clock. ``laneN_ready`` and ``linkN_valid`` are gated by the
synchronized core reset and ``csr_ack`` by the synchronized reg reset, so each falls
as soon as its reset is asserted, between clock edges. No port takes or offers a
transfer at the edge where its reset lands or while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - ``core_rst_n``
     - 40 core_clk cycles (36.4 ns at 909 ps)
     - every unit on core_clk returns to reset, the banks initialize again (64
       cycles, during which bank register ops wait), and the switched domain goes to
       off with its clamps on and ``sw_off_ack`` high. A register transfer in progress
       completes. The minimum covers the three reg_clk edges (at most 30 ns) that
       the register side needs to take its acknowledge and drop its request
   * - ``reg_rst_n``
     - 4 reg_clk cycles
     - the register side of the bridge returns to idle. A transfer in progress ends
       without ``csr_ack``, and nothing on core_clk changes

Clock arrivals
--------------

Both clocks are balanced trees from their ports. Every clock gate is LVT and is sized
to its load before the tree is built, so that its delay and output slew are those of
a leaf buffer. A trunk that brings a gate's clock input over 70 ps of slew at SS gets
a BUFx24 driver. In F15 that was only the trunk to the switched domain's clock gate,
whose clock input read 87.2 ps at SS with the tree's own driver.

The 20 SRAM clock pins (``clk`` of each 256x64 macro, ``rclk`` and ``wclk`` of each
64x64 macro) are on the register tree of core_clk, and each sits behind its own clock
gate, enabled by the macro's own enable and opened by ``test_mode``. The gate stands
beside the register leaf driver nearest its macro and takes the clock from that
driver's input, one level up the tree, and a leaf buffer beside it drives the macro
pin. The macro pins therefore take the clock about a gate delay after the registers of
their bank. After the tree is built, a macro's gates may move to the leaf net or one
or two levels further up, to even out the setup slack into the macro with that out of
it. A macro that keeps a tenth of the period on both sides stays where it is. Every
macro stayed in F15, where the late arrival at each SRAM clock pin is 16.7 to 47.5 ps
after the latest late arrival at its bank's registers at SS, and 5.0 to 24.1 ps after
it at FF.

The arrivals below are those of F15 in func at SS, from its route report, with the
early (5% fast) and late (5% slow) derates. The SRAM row is taken from the report's
lines for each macro clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - ``core_clk`` sinks
     - Count
     - Early arrival (ps)
     - Late arrival (ps)
   * - flops on VDD
     - 11,266
     - 204.5 to 235.6
     - 240.9 to 277.4
   * - flops of lanes 4 to 7, on VDD_SW
     - 1,368
     - 222.7 to 232.4
     - 262.1 to 271.8
   * - SRAM clock pins
     - 20
     - 245.2 to 275.1
     - 282.2 to 318.4
   * - clock gates, the 20 SRAM gates included
     - 1,085
     - 95.9 to 201.0
     - 109.8 to 235.3

The route report gives the latency of core_clk as 204.5 to 318.4 ps at SS, a spread of
113.8 ps. That range runs from the earliest early arrival at any register, a flop of
lane 3's queue, to the latest late arrival, the clock pin of bank 0's 256x64 macro. It
holds the derates (late and early differ by 36.1 to 43.3 ps at one SRAM pin), the
flops' own spread of 31.1 ps early and 36.5 ps late, and the SRAM clock pins, which
stand up to 41.0 ps later than the last flop. Sign-off's clock skew, 33.9 ps in F15,
counts the registers alone, one arrival for each, and neither macro pins nor clock
gates. The clock gates stand above the branches that they gate, so they take the clock
earlier than the registers. At FF the report reads 127.4 to 192.8 ps. ``reg_clk``
reaches its 85 flops at 110.8 to 146.1 ps at SS.

Switched domain
===============

The top level's power manager drives ``sw_off_req`` and watches ``sw_off_ack``. The
request is synchronized to core_clk and acted on by its level. ``sw_off_ack`` is high
while the domain is off, clamped and in reset, and low while it is on. While the
domain is off, the clamps hold every signal that leaves it at 0: the lanes' ready,
queue valid and entries, gap, reject and idle, and the domain's scan output. Lanes 4
to 7 then show ready low, and their session engines must not count on a fill being
taken.

Power-down, with the rail up and ``sw_off_req`` raised, one step a cycle:

#. Ready of lanes 4 to 7 falls.
#. From the third cycle after that, the block waits until the four lanes are idle, so
   that every fill already taken reaches the banks.
#. The clamps close.
#. The domain reset is asserted.
#. The domain clock stops.
#. ``sw_off_ack`` rises.

Power-up, after the rail is up and ``sw_off_req`` is lowered:

#. The domain clock runs with the domain reset held for 16 cycles.
#. The domain reset is released.
#. The clamps open.
#. Ready of lanes 4 to 7 is enabled again.
#. ``sw_off_ack`` falls.

The board regulator must keep to these rules:

* VDD_SW may be switched off only while both ``sw_off_req`` and ``sw_off_ack`` are
  high.
* VDD_SW must be up and settled before ``sw_off_req`` falls, and stay up while either
  signal is low.
* ``sw_off_req`` should change only when ``sw_off_ack`` has followed its last change.
  A request that rises during the 16 cycles of a power-up with the domain reset held
  stops the domain clock and returns the domain to off. A request that rises after
  the domain reset is released is served only once that power-up has finished, and
  ``sw_off_ack`` stays high from before in the meantime, so a regulator that switched
  off on seeing both high then would cut a running domain.

After a core reset the block starts with the domain off and ``sw_off_ack`` high. It
powers the domain up only if ``sw_off_req`` is low, so a board that holds the request
high through reset may keep the rail off.

Test
====

The design is full scan with eight chains, each within one clock and one supply.
Every flop is an SDFH cell, which has only an inverted output, so every link of a
chain inverts and a pattern comes out inverted after an odd number of flops. The
chain order is written by the layout flow to ``build/flow/scan_chains.txt``. The
lengths below are those of F15.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 16 36

   * - Chain
     - Ports
     - Clock
     - Supply
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - reg_clk
     - VDD
     - 83, register side of the bridge
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - core_clk
     - VDD_SW
     - 1,368, lanes 4 to 7
   * - 2 to 7
     - ``scan_in[2:7]``, ``scan_out[2:7]``
     - core_clk
     - VDD
     - 1,877, 1,877, 1,878, 1,877, 1,877 and 1,878

To shift, hold both resets high, keep VDD_SW on, set ``test_mode`` and ``scan_en`` to
1 and run both clocks at 10 ns (the scan shift simulation runs them in phase).
``test_mode`` opens the clamps and every clock gate, including the switched domain's,
so the domain must be powered. ``scan_out`` is held low while ``scan_en`` is low.
Capture runs with ``scan_en`` low and ``test_mode`` high, and is timed in the
scan_shift mode, which leaves ``scan_en`` free.

Timing budgets at the ports
===========================

The block was timed with these external delays. They count from the mean clock
arrival at the registers, so a port path is budgeted against the tree's average
insertion delay, not against an ideal clock. In F15 every port register takes the
clock within 13.9 ps of that mean at SS (11.2 ps for reg_clk). Every input is driven
by a BUFx4_ASAP7_75t_R and every output sees 10 fF. Setup uncertainty is 30 ps and
hold uncertainty 8 ps, with 5% derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 32 14 20 17 17

   * - Ports
     - Clock
     - Modes
     - Input (max, min)
     - Output (max, min)
   * - ``lane*_valid``, ``lane*_data``, ``lane*_ready``
     - core_clk
     - func, func_sw_off
     - 450 ps, 0
     - 450 ps, 0
   * - ``link*_credit``, ``link*_valid``, ``link*_last``, ``link*_data``
     - core_clk
     - func, func_sw_off
     - 350 ps, 0
     - 350 ps, 0
   * - lanes and links
     - core_clk
     - scan_shift
     - 4 ns, 0
     - 4 ns, 0
   * - ``csr_*``
     - reg_clk
     - every mode
     - 4 ns, 0
     - 4 ns, 0
   * - ``scan_en``, ``test_mode``, ``scan_in[1:7]``, ``scan_out[1:7]``, ``sw_off_ack``
     - core_clk
     - every mode
     - 40% of the period, 0
     - 40% of the period, 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - reg_clk
     - every mode
     - 4 ns, 0
     - 4 ns, 0
   * - ``sw_off_req``, ``core_rst_n``, ``reg_rst_n``
     - none
     - every mode
     - one core_clk period to the synchronizers, no hold check
     -

``scan_en`` also reaches every scan flop within 10 ns, because it changes only while
the clocks are stopped.

The hand-off constraints give the clock arrival as numbers: each input delay adds the
late (setup) or early (hold) arrival at the register nearest the mean, and each output
delay subtracts the early (setup) or late (hold) arrival. In F15 these arrivals were as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk`` early to late (ps)
     - ``reg_clk`` early to late (ps)
   * - SS
     - 218.5 to 252.9
     - 120.8 to 141.0
   * - TT
     - 165.2 to 190.7
     - 86.8 to 101.0
   * - FF
     - 135.2 to 155.2
     - 68.3 to 78.8

The worst slack of each group of ports in func, on sign-off's layout and parasitics of
release run F15 (``make port-slack``), was as follows. The reserved inputs are counted
with the lane inputs and are given again on their own.

.. list-table::
   :header-rows: 1
   :widths: 34 9 19 19 19

   * - Ports
     - Count
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Budget
   * - lane inputs (``lane*_valid``, ``lane*_data``)
     - 776
     - +72.4 / +263.4
     - +50.5 / +14.8
     - 450 ps
   * - of those, reserved inputs (``lane*_data[46:32]``)
     - 120
     - +72.4 / +263.4
     - +67.5 / +25.5
     - 450 ps
   * - lane ready outputs
     - 8
     - +83.5 / +238.9
     - +176.3 / +86.9
     - 450 ps
   * - link outputs (``link*_valid``, ``link*_last``, ``link*_data``)
     - 528
     - +91.6 / +292.1
     - +103.0 / +44.1
     - 350 ps
   * - credit inputs (``link*_credit``)
     - 8
     - +290.9 / +417.9
     - +67.8 / +21.3
     - 350 ps
   * - register port inputs (``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``)
     - 46
     - +5,723.6 / +5,849.1
     - +44.7 / +11.9
     - 4 ns
   * - register port outputs (``csr_ack``, ``csr_rdata``, ``csr_error``)
     - 34
     - +5,720.7 / +5,850.7
     - +113.7 / +53.3
     - 4 ns

At SS and FF alike, the worst setup path of the lane inputs is that of a reserved
input, from ``lane5_data[38]`` into lane 5's reserved-bit flop. Their worst hold path
runs from ``lane4_data[68]`` into lane 4's input register, and that of the reserved
inputs from ``lane3_data[43]`` into lane 3's reserved-bit flop. The worst setup paths
of the lane ready, link and register outputs start at the reset synchronizers. Every
worst hold path is a single register to or from its pin.

Written as numbers, an output path loses the reconvergence credit that it earns when
its launching register shares the tree with the reference register. On R4 at SS that
made output paths 7 to 13 ps tighter than the block's own timing, and input paths
came out equal.

Spare cells and metal-only fixes
================================

From release 1.5 the base layers carry spare cells, so that a function fix found after
the base masks are made can be done in metal alone. ``flow/spares.tcl`` places them in
the tap step, after the macros and before global placement, on a grid of 14 um over the
standard-cell rows, and writes the grid to ``build/flow/spares.csv``. Each group is one
row of cells, about 5.2 um long:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cells of a group
     - Master
     - Inputs
   * - two inverters
     - ``INVx1_ASAP7_75t_R``
     - tie-low
   * - two NAND2, an AOI22
     - ``NAND2x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - tie-high
   * - two NOR2, an OAI22, an XOR2, a buffer
     - ``NOR2x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``,
       ``BUFx2_ASAP7_75t_R``
     - tie-low
   * - one scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - D on the tie-low, CLK on its domain's clock, SI and SE on a scan chain
   * - a tie-high and a tie-low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - none

Instances are named ``spare_NNN_KIND`` with the group number, such as
``spare_042_nand1``. Logic outputs are left unconnected. Grid points on a macro are
dropped, and a point in a macro halo, the pin band along the outline or bank 3's
channel moves to the nearest free place in rows of its own domain. Groups inside the
VDD_SW region belong to the VDD_SW group, sit on VDD_SW and serve only the switched
lanes. Four more groups hold one spare ``AND2x2_ASAP7_75t_R`` clamp each with its own
tie-low, in the band just outside the region, their enable on a net of the clamp enable
and their data tied low.

Spare logic, ties and clamps are ``dont_touch`` from the supply step on, so repair, the
tree and hold fixing leave them alone. The tie nets of every group are ``dont_touch``
from the tap step, so that repair keeps their single driver. The spare flops are
stitched into their domain's chain, clocked from an ungated leaf of the tree, and
become ``dont_touch`` after the route-stage ECO round. A flop taken into use is
therefore already scan-tested, and its clock needs no change to the tree.
``make check-spares`` checks every spare against the grid (present, same master, place
and orientation, fixed), its wiring and domain, and reports the largest distance from
any logic cell to the nearest spare of each kind.

A metal-only fix on the base layers of a release is made as follows.

1. Check out the release's commit and run ``make final``. Then run
   ``make check-base-layers``, which compares the master, place and orientation of
   every instance, fill and spares included, with the digest that the release run
   committed (``runs/zuera_rg_base_layers.txt``), and ``make check-wire-layers``,
   which compares the routed and special wires and vias by layer with theirs
   (``runs/zuera_rg_wire_layers.txt``). Any difference stops the fix: the rebuild no
   longer matches the masks that were made, and the cause (tool, kit or setting) must
   be found first.
2. Write the fix as a scripted stage on the routed database. For each spare used,
   clear ``dont_touch`` on the cell and on its group's tie nets, move its inputs from
   the ties to the functional nets, take its output to the loads, and set
   ``dont_touch`` again on both. The database refuses to disconnect a pin from a
   ``dont_touch`` net, so a stage that clears the cell alone stops at its first
   rewire (design review, DR-35). Call ``odb::dbWire_destroy`` on each touched net,
   then run incremental global routing and detailed routing. No cell is placed,
   moved, resized or removed, and no fill is taken out.
3. Take a signal out of the switched domain only through a spare clamp, with the
   domain signal on its data input and the load on its output. Use a spare of the
   logic's own domain in every other case.
4. Sign off with ``[frozen]`` keeping ``base_layers``, ``pins`` and ``outline``
   against the rebuilt layout of that release, and run the own checks and
   ``make views``, whose netlist power intent then lists any new crossing.

Release 1.6 was made this way on the release 1.5 base layers, by the scripted stage
``eco/reject_trip.tcl`` with its table ``eco/reject_trip.csv``, which run at commit
b5716cf. It used 27 spares from 11 always-on groups, made no new crossing and changed
only M1 to M7 and V1 to V6 (``runs/zuera_rg_eco_layers.txt``). From release 1.8 the L
is laid out from the release 1.6 sources, so its base layers carry that function and no
spare is used.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from the L's final layout in
``build/flow``, which it rebuilds first where one of its inputs has changed, and reads
each one back. From release 1.8 that layout is made from the release 1.6 sources, with
the abstract unchanged. On a finished layout it takes about four minutes on four threads.
The timing views and constraints are written in one session for each corner and mode,
because a session holding several corners gives every view the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File in ``build/views``
     - Read back by
   * - GDS
     - ``zuera_rg.gds``
     - KLayout: one top cell ``zuera_rg``, every placed master present and not empty,
       no shape outside the DEF's outline
   * - Abstract
     - ``zuera_rg.lef``
     - OpenROAD's ``read_lef``, and ``scripts/check_abstract.py`` against the DEF's
       outline
   * - Timing models (func)
     - ``zuera_rg_slow.lib``, ``zuera_rg_typical.lib``, ``zuera_rg_fast.lib``
     - OpenSTA, linked as one instance; the clock-to-output must grow from FF to SS
   * - Timing models (scan_shift)
     - ``zuera_rg_scan_shift_slow.lib``, ``zuera_rg_scan_shift_typical.lib``,
       ``zuera_rg_scan_shift_fast.lib``
     - as the func models, with the clock-to-output of ``scan_out[1]``
   * - Netlist without fill, decap and taps
     - ``zuera_rg.v``
     - OpenSTA, on the kit's Liberty with each corner's parasitics
   * - Netlist with every instance and its supply pins
     - ``zuera_rg_physical.v``
     - OpenROAD on the kit's LEF; its instances must be the DEF's
   * - Parasitics
     - ``zuera_rg_CORNER.spef``
     - OpenSTA, with the netlist
   * - Constraints
     - ``zuera_rg_MODE_CORNER.sdc`` for func, func_sw_off and scan_shift
     - OpenSTA without the sign-off installation, with no warning
   * - Power intent of the RTL
     - ``zuera_rg.upf``
     - ``scripts/check_upf.tcl``, and OpenROAD's ``read_upf`` for domains and
       isolation
   * - Power intent of the netlists
     - ``zuera_rg_netlist.upf``
     - ``scripts/check_upf.tcl``, and OpenROAD's ``read_upf`` with ``zuera_rg.v``
       and the supply pins of ``zuera_rg_physical.v``

The abstract is unchanged from releases 1.2 and 1.3. In F15, sign-off's frozen check
compared the ports, the pin shapes, the die and core outline and the placement of the
12 macros with release 1.2's layout and found no change. ``make views`` compares the
LEF that it writes with the release 1.3 abstract kept in ``signoff/`` and fails on any
difference below the header line. In F15 it passed, and the LEF is byte-identical to
release 1.3's, which was byte-identical to release 1.2's. The timing models are new,
as are the netlists, the parasitics and the arrivals written into the constraints,
because the layout inside the block and the period are new.

ASAP7 has one set of extraction rules, so the three parasitic files hold the same
extraction. ``make views-bad`` shows that the abstract, GDS, outline, constraints, UPF
and netlist power intent checks fail on the bad inputs in ``tests/cases``.

The func models also serve func_sw_off. That mode only adds case analysis that closes
the clamps and the switched domain's clock gate, which removes the arcs of lanes 4 to 7
and of the switched chain's scan input and slows no other path. We wrote func_sw_off
models at SS and FF once to compare, on release 1.1's layout (run F9). They held the
func arcs less those, and every shared arc within 0.01 ps. The top level therefore
times func_sw_off with the func models and its own constraints for the mode. Scan
shift needs models of its own, because only that mode has clock-to-output arcs on
``scan_out`` and the arcs of ``scan_en``.

Abstract and notch
------------------

The abstract's SIZE is the bounding box, because LEF describes a block by a
rectangle. The notch is shown by what is absent: the obstructions cover the two
rectangles of the L on every layer up to M9, and no pin shape lies in the notch. The
kit's technology LEF has no OVERLAP layer, so the abstract cannot mark the notch as
outside the block. A router keeps to the obstructions and can use the notch, but a
macro placer sees the box: OpenROAD's ``place_macro`` refuses a neighbour in the notch
as an overlap (MPL-0041), and utilization counts the box. The neighbour must be placed
by its coordinates with a fixed or firm status, which ``check_placement`` accepts.

The abstract blocks M1 to M9 over the whole L, so the top level routes nothing over
the block and reaches its supply only through the bumps.

Power intent and the flat netlist
---------------------------------

``zuera_rg.upf`` names the RTL hierarchy: the switched domain is ``u_lane4`` to
``u_lane7`` and the isolation signal is ``u_power/clamp_enable``. The hand-off netlists
are flat and contain neither, so it serves the RTL only. ``zuera_rg_netlist.upf`` is
written from the final database for the netlists. It keeps the supply sets, corner
voltages, power states and the isolation strategy (clamp 0) of the RTL's UPF, with the
netlist's own names:

* ``PD_SW`` lists every instance of ``zuera_rg.v`` whose VDD pin is on VDD_SW. These
  are the members of the DEF group ``VDD_SW``, that is the cells of lanes 4 to 7 and
  the buffers that the layout added in the region (hold, clock, input and repair
  buffers). Fill, decap and tap cells on VDD_SW are left out, because ``zuera_rg.v``
  does not contain them; ``zuera_rg_physical.v`` ties their supply pins.
* The isolation signal is the net that drives the enable pins of the clamps through
  buffers, with the sense that closes them. The clamps take the inverted clamp enable
  of the RTL, so the sense is low.
* The port attributes are those of the RTL's UPF: the inputs of lanes 4 to 7 are
  received on the switched supply set and their ready outputs driven on the always-on
  set. In the netlist every cell that receives those inputs is on VDD_SW, input and
  hold buffers included, so the pins may float while the domain is off.

The read-back takes ``zuera_rg.v`` with OpenROAD's ``read_upf`` and the supply pins from
``zuera_rg_physical.v``. It fails unless every element of ``PD_SW`` is an instance of
the netlist, every cell on VDD_SW is in ``PD_SW`` and no cell on VDD is, the isolation
signal reaches nothing but clamps and closes them all at its sense, and every signal
that leaves ``PD_SW`` ends at a clamp, and every receiver or driver of a port bit is on
the supply set that the UPF gives it. The first check counts a port bit without a
receiver as received, so a second check (``scripts/check_receivers.py``) requires each
of the 120 reserved inputs to have a receiver, on VDD_SW and in ``PD_SW`` for lanes 4
to 7 and on VDD outside it for lanes 0 to 3. In the views of F15 these were:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Instances in ``PD_SW`` (all in the ``VDD_SW`` group)
     - 5,349
   * - Physical cells on VDD_SW, in ``zuera_rg_physical.v`` only
     - 5,582
   * - Isolation signal
     - ``_19287_``, sense low
   * - Clamps reached, through buffers and inverters
     - 353, through 14
   * - Signals leaving ``PD_SW``, each into a clamp
     - 353
   * - Input bits of lanes 4 to 7 received on VDD_SW
     - 388 of 388
   * - Reserved inputs with a receiver on their lane's supply
     - 120 of 120 (60 on VDD_SW in ``PD_SW``, 60 on VDD)

OpenROAD's UPF reader takes only domains, isolation and interface cells, and stops at
the supply commands, so the check writes that part of each UPF out for it.

GDS outline
-----------

The GDS check flattens the top cell, macros included as delivered, and fails on any
shape of any layer that lies outside the DEF's L outline. It reports each of the six
edges on its own: the south edge, the east edge of the south arm, the notch's
horizontal and vertical edges, the north edge of the west arm and the west edge. For
each edge it gives the number of shapes outside and the largest overhang, and, for
information, the distance from the edge to the nearest shape that is not a pin. A
shape inside the notch counts at the notch edge that it crosses least.

F15's GDS has no shape outside any edge. The distance to the nearest shape counts a
pin's own metal, so it reads 0 at the four edges that carry pins. At the other two it
reads 0.054 um (the east edge of the south arm) and 0.247 um (the west arm's north
edge).

SRAM macros
-----------

The SRAM macros are the kit's fakeram_256x64 and fakeregfile_64x64. Their timing views
are typical only, so every figure on a path through them is an estimate, and the
block's timing derates them by 10% instead of 5%. The kit has no layout of them
either: in the GDS each macro cell holds its LEF abstract (outline, pins and labels)
and must be treated as a black box by layout checks at the top level.

Wide derivative
===============

Release 1.7 adds ``zuera_rg_wide``, the release 1.6 function in a rectangle, for the
gateway's second chip, which places the block along its south edge under that chip's
order-entry engine. Its ports, registers, latency, throughput, clocks, resets, modes,
port budgets, scan chains and switched-domain sequence are those of release 1.6, so the
rules of the sections above and of Zuera-RG interface hold for it, and software sees no
difference. Only the outline, the pin sides and positions, the bump map and the cell's
name change. The L stays available beside it, and from release 1.8 both are laid out
again with the repairs listed in section Interface changes. The layout is described in
Zuera-RG specification, section Wide derivative.

The figures that the sections above take from the L's layout (clock arrivals, port
slacks, chain lengths, IR drop and the counts of the netlist power intent) do not carry
over. In the derivative's release run (F19), ``core_clk`` reached the registers at
a mean of 258.1 ps at SS, with 33.2 ps of skew and 12.4 ps of port skew, and ``reg_clk``
at 120.3 ps. The worst slack of each port group in func is in ``runs/zuera_rg_wide_ports.txt``:
lane inputs +71.4 ps setup at SS and +17.2 ps hold at FF, link outputs +123.7 and
+49.2 ps, credit inputs +251.9 and +24.3 ps, register inputs +5,702.6 and +11.4 ps.
The scan chains hold 83 flops (chain 0, on reg_clk, the register side of the bridge), 1,384 (chain 1, the
VDD_SW domain with its 16 spare flops) and 1,906 or 1,907 (chains 2 to 7).

Outline and abstract
--------------------

The die is a rectangle of 221.832 by 121.5 um (26,953 um2), with its origin at the
lower-left corner. The outline was frozen before the derivative's first full
placement.

The abstract is the LEF macro ``zuera_rg_wide`` of class BLOCK, with SIZE 221.832 BY
121.5 and its origin at (0, 0). For a rectangle the SIZE is the outline itself, so a
macro placer and the top level's utilization see the block as it is, which the L's
notch did not allow. The abstract blocks M1 to M9 over the whole rectangle and leaves the
pad layer open, so the top level routes nothing over the block and reaches its supply
only through the bumps. The signal pins are on M4 and M6 at the west edge and on M5 and
M7 at the north and south edges. The east edge has none.

The rows stand a site (0.054 um) in from the west and east edges and a row (0.27 um) in
from the north and south edges, and the core, where the power straps end, is the rows'
box from (0.054, 0.27) to (221.778, 121.23) um. The macros stand a row in from the south
edge and 4.8 um in from the east edge. Only the pins and the wires that join them may
reach the outline, which the GDS read-back checks, so a neighbour that abuts the block
needs only its own half of the spacing at every edge.

Pins
----

Positions are the pin centres, fixed by the floorplan script (``wide/pins.tcl``). The
lane pins stand at the same heights as on the L.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - Ports
     - Edge
     - Layers
     - Span (um)
   * - ``lane0_*`` to ``lane7_*``, 98 pins each
     - west (x = 0)
     - M4, M6
     - y 16.33 to 59.28, lane 0 at the top and lane 7 at the bottom. Lanes 4 to 7
       (y 16.33 to 37.78) enter the VDD_SW region
   * - ``link0_*`` to ``link7_*``, 67 pins each
     - north (y = 121.5)
     - M5, M7
     - x 111.50 to 220.24, link 0 at the west end and link 7 at the east end, each
       within its own 13.74 um of edge from x 110.92
   * - ``reg_clk``, ``reg_rst_n``, ``csr_*``
     - south (y = 0)
     - M5, M7
     - x 138.13 to 157.74
   * - ``core_clk``, ``core_rst_n``, ``sw_off_req``, ``sw_off_ack``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south (y = 0)
     - M5, M7
     - x 157.97 to 163.21

Within each lane the pins run from south to north as ``ready``, ``valid`` and ``data[0]``
to ``data[95]``. Within each link they run from west to east as ``credit``, ``last``,
``valid`` and ``data[0]`` to ``data[63]``. The south pins run from west to east as
``reg_clk``, ``reg_rst_n``, ``csr_req``, ``csr_write``, ``csr_ack``, ``csr_error``,
``csr_addr``, ``csr_wdata`` and ``csr_rdata``, then ``core_clk``, ``core_rst_n``,
``sw_off_req``, ``sw_off_ack``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``, each bus from bit 0.

Supplies and bumps
------------------

The supplies are those of release 1.6: VDD (always on), VDD_SW (lanes 4 to 7 and their
queues, switched by the board regulator) and VSS. The VDD_SW region is the L's rectangle,
from (0.054, 0.135) to (37.26, 37.935) um. Bumps stand at a 50 um pitch from
(13.75, 12.5) um, and each 16 um pad lands on the block's own M9 straps (2 um wide at a
6.25 um pitch), with a VSS strap under every site's centre. The pads belong to the top
level. The site list is fixed by the floorplan script (``wide/bumps.tcl``), which stops
the floorplan if a rule of the map fails and writes the feed points
(``build/wide/flow/bumps.csv``). Sign-off's feed file,
``signoff/zuera_rg_wide.bumps.toml``, is generated from them, and CI checks it against
them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Site x (um)
     - y = 12.5 um
     - y = 62.5 um
     - y = 112.5 um
   * - 13.75
     - VDD_SW
     - VDD
     - VSS
   * - 63.75
     - VDD
     - VSS
     - VDD
   * - 113.75
     - VSS
     - VDD
     - VSS
   * - 163.75
     - VDD
     - VSS
     - VDD
   * - 213.75
     - VSS
     - VDD
     - VSS

That is 7 sites for VSS, 7 for VDD and 1 for VDD_SW. The sites at x 113.75 um lie over
the west macro group and those at x 213.75 um over the east group.

Sign-off judges the derivative's static drop at peak load against 2.4% on every net, as
for release 1.6, and the drop at 1.25 times peak load is that figure times 1.25. As in
section Static IR drop, the top level's grid down to these bumps has only what the block
leaves of the 3%. The trial that froze the outline is described in Zuera-RG specification,
section Wide derivative.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Net
     - Peak (71.6 mW), F19
     - 1.25 times peak
     - Worst node
   * - VDD
     - 1.92%
     - 2.39%
     - ``macro_clock_buffer_9`` (110.9, 27.3 um), in the west group's channel
   * - VDD_SW
     - 0.37%
     - 0.47%
     - a leaf clock buffer of the region (7.3, 33.8 um)
   * - VSS
     - 1.66%
     - 2.07%
     - ``macro_clock_buffer_2`` (91.2, 27.0 um), beside the west group's inner column

The top level's grid down to the derivative's bumps therefore has 0.61 points of the 3% on
VDD, 2.53 on VDD_SW and 0.93 on VSS.

Power intent
------------

The domains and supplies are those of release 1.6. VDD is always on. VDD_SW feeds the
switched domain ``PD_SW`` of lanes 4 to 7 and their queues, with the buffers that the
layout adds in the region and the spare groups inside it. The clamps in ``u_power``
isolate every signal that leaves the domain, at 0. The power-down and power-up sequence
and the regulator's rules of section Switched domain hold unchanged.

The derivative's power intent names ``zuera_rg_wide`` as its design top and names its
power-state table ``zuera_rg_wide_states``. The netlist power intent is written from the
derivative's own final database and read back with the rules of section Power intent and
the flat netlist. In F19, ``PD_SW`` held 5,538 cells of the netlist, with 5,449 physical
cells on VDD_SW left to the physical netlist. The isolation signal (active low) reaches
357 clamps through 11 buffers and inverters: 353 signals leave ``PD_SW`` through 353
clamps, and the 4 spare clamps have their data tied low. Of the 120 reserved lane inputs,
the 60 of lanes 4 to 7 are received on VDD_SW inside ``PD_SW`` and the 60 of lanes 0 to 3
on VDD outside it.

Views
-----

The derivative's views are the set of release 1.6 (section Hand-off views), written from
its own final layout and read back in the same way. Each names the cell
``zuera_rg_wide``: the GDS top cell, the LEF macro, the Liberty cell, the module of both
netlists, the power intent's design top and power-state table, and the design name in the
SDC and SPEF. Inside the flow and sign-off the top module stays ``zuera_rg``, and the
read-back fails on any view that still names ``zuera_rg`` (design review, DR-45). The L
keeps the name ``zuera_rg``, so one library can hold both products, and each instance
binds to its own views.

The abstract is new, with the pins and outline given above. The timing models, the
netlists, the parasitics and the arrivals written into the constraints come from the
derivative's layout. The latency (12 cycles from a fill to the first cancel beat, against
at most 14), the throughput (at least 3,200 fills per 1,000 cycles), ``core_clk`` at
909 ps and the port budgets of section Timing budgets at the ports are those of release
1.6, and so is the interface, including the change of CONTROL [2] that release 1.6 made
(section Interface changes). The eight scan chains follow section Test, and the layout
flow writes their order to ``build/wide/flow/scan_chains.txt``.

512-underlying derivative
=========================

Release 1.8 adds ``zuera_rg_512`` for the gateway's third chip, which serves a venue set of
up to 512 underlyings and places the block along its south edge, under its order-entry
engine, as the second chip does. It is the release 1.6 function with each bank holding 128
underlyings in larger memories, in a rectangle of its own. Its clocks, resets, modes,
ports, port budgets, latency and throughput are those of release 1.6, with ``core_clk`` at
909 ps. The served range and a few registers change, as listed below. The design is
described in Zuera-RG specification, section 512-underlying derivative, and the registers
in Zuera-RG interface, section Derivative zuera_rg_512. The L and the wide derivative,
laid out again in this release (section Interface changes), stay available beside it.

The hand-off views name the cell ``zuera_rg_512``, so that one library can hold all three
products, and the read-back fails on any view that names ``zuera_rg`` or
``zuera_rg_wide``. The figures that the sections above take from the layouts of the L and
of the wide derivative (clock arrivals, port slacks, chain lengths, IR drop and the counts
of the netlist power intent) do not carry over.

A core reset alone initializes the banks again in 128 cycles, during which bank register
ops wait. The minimum reset lengths of section Clocks and resets hold unchanged.

Interface changes
-----------------

These changes against release 1.6 concern software and chip integration (design review,
DR-47). The change of CONTROL [2] that release 1.6 made (section Interface changes) holds
on the derivative too.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - What the top level or software must do
   * - underlyings 256 to 511 are booked in the banks, where release 1.6 rejected them.
       Underlyings of 512 and above are still rejected
     - expect those fills in the windows and the firm totals. They no longer count in
       LANE_COUNTS [15:0], and with ``reject_trip`` set they no longer trip
   * - BANK_ADDR [11] is entry bit 6. Release 1.6 ignored it on write
     - software writes 0 to bit 11 for entries 0 to 63 and 1 for entries 64 to 127
   * - the fills and contracts fields of FIRM_LIMIT widen to [19:0] and [28:0] and reset
       to 0xFFFFF and 0x1FFFFFFF
     - the old all-ones values 0x7FFFF and 0xFFFFFFF are now real limits, which 512
       underlyings can exceed and so start a mass cancel. Software that means to disable
       either limit writes the new all-ones value
   * - FIRM_FILLS reads [19:0] and FIRM_CONTRACTS [28:0]
     - software takes bits 19 and 28 as part of the totals
   * - ID reads 0x5A524702, against 0x5A524701 on releases 1.6 and 1.7
     - software that must tell the parts apart reads ID
   * - bank initialization and CLEAR ALL take 128 cycles each, against 64
     - a time-out on a BANK_CMD transfer allows for up to 128 cycles of initialization
       and 128 of a CLEAR ALL

Outline
-------

The die is a rectangle of 271.836 by 128.25 um (34,863 um2), with its origin at the
lower-left corner. The outline was frozen on the derivative's second trial placement (D2).

The rows stand a site (0.054 um) in from the west and east edges and a row (0.27 um) in
from the north and south edges, and the core, where the power straps end, is the rows' box
from (0.054, 0.27) to (271.782, 127.98) um. The macros stand in two groups on the south
edge, from x 68.312 to 155.192 um and from 181.712 to 268.592 um, a row in from the south
edge (y 0.288 um) and 3.24 um in from the east edge, and they reach up to y 78.096 um. Only
the pins and the wires that join them may reach the outline, which the GDS read-back
checks, so a neighbour that abuts the block needs only its own half of the spacing at every
edge.

Pins
----

Positions are the pin centres, fixed by the floorplan script (``rg512/pins.tcl``). The
lane pins stand at the same heights as on the L and the wide derivative, and the pin order
is the wide derivative's (section Wide derivative, Pins).

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - Ports
     - Edge
     - Layers
     - Span (um)
   * - ``lane0_*`` to ``lane7_*``, 98 pins each
     - west (x = 0)
     - M4, M6
     - y 16.33 to 59.28, lane 0 at the top and lane 7 at the bottom. Lanes 4 to 7
       (y 16.33 to 37.78) enter the VDD_SW region
   * - ``link0_*`` to ``link7_*``, 67 pins each
     - north (y = 128.25)
     - M5, M7
     - x 136.46 to 270.10, link 0 at the west end and link 7 at the east end, each
       within its own 16.86 um of edge from x 135.92
   * - ``reg_clk``, ``reg_rst_n``, ``csr_*``
     - south (y = 0)
     - M5, M7
     - x 157.33 to 174.73
   * - ``core_clk``, ``core_rst_n``, ``sw_off_req``, ``sw_off_ack``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south (y = 0)
     - M5, M7
     - x 175.02 to 179.60

The east edge has no pins. The south pins stand between the two macro groups, 2 um clear of
each.

Bumps
-----

The supplies are those of release 1.6: VDD (always on), VDD_SW (lanes 4 to 7 and their
queues, switched by the board regulator) and VSS. Bumps stand at a 50 um pitch from
(13.75, 12.5) um, in six columns and three rows, and each 16 um pad lands on the block's
own M9 straps (2 um wide at a 6.25 um pitch), with a VSS strap under every site's centre.
The pads belong to the top level. The site list is fixed by the floorplan script
(``rg512/bumps.tcl``), which stops the floorplan if a rule of the map fails and writes the
feed points (``build/rg512/flow/bumps.csv``). Sign-off's feed file,
``signoff/zuera_rg_512.bumps.toml``, is generated from them and holds 135 points, and CI
checks it against them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Site x (um)
     - y = 12.5 um
     - y = 62.5 um
     - y = 112.5 um
   * - 13.75
     - VDD_SW
     - VSS
     - VDD
   * - 63.75
     - VSS
     - VDD
     - VSS
   * - 113.75
     - VDD
     - VSS
     - VDD
   * - 163.75
     - VSS
     - VDD
     - VSS
   * - 213.75
     - VDD
     - VSS
     - VDD
   * - 263.75
     - VSS
     - VDD
     - VSS

That is 9 sites for VSS, 8 for VDD and 1 for VDD_SW. The checkerboard is the reverse of
the wide derivative's, so every site that the two maps share, except the VDD_SW site,
carries the other net. A bump plan made for the wide derivative must not be reused for this
block. The sites at x 113.75 um lie over the west macro group and those at x 213.75 and
263.75 um over the east group, at y 12.5 and 62.5 um.

Sign-off judges the derivative's static drop at peak load against 2.4% on every net, as for
release 1.6, and the drop at 1.25 times peak load is that figure times 1.25. As in section
Static IR drop, the top level's grid down to these bumps has only what the block leaves of
the 3%. The trial that froze the outline is described in Zuera-RG specification, section
512-underlying derivative.

Power intent
------------

The domains and supplies are those of release 1.6 and of the wide derivative. VDD is always
on. VDD_SW feeds the switched domain ``PD_SW`` of lanes 4 to 7 and their queues, with the
buffers that the layout adds in the region and the spare groups inside it. The clamps in
``u_power`` isolate every signal that leaves the domain, at 0. The power-down and power-up
sequence and the regulator's rules of section Switched domain hold unchanged.

The domain's placement region lies at the south-west corner, as on the L and the wide
derivative. It is 37.26 by 37.80 um (the outline's settings ``SWITCHED_WIDTH`` and
``SWITCHED_HEIGHT``), from (0.054, 0.135) to (37.26, 37.935) um, and it holds the pins of
lanes 4 to 7 and the VDD_SW bump at (13.75, 12.5) um.

The derivative's power intent names ``zuera_rg_512`` as its design top and names its
power-state table ``zuera_rg_512_states``. The netlist power intent is written from the
derivative's own final database and read back with the rules of section Power intent and
the flat netlist.

Abstract
--------

The abstract is the LEF macro ``zuera_rg_512`` of class BLOCK, with SIZE 271.836 BY 128.25
and its origin at (0, 0). For a rectangle the SIZE is the outline itself, so a macro placer
and the top level's utilization see the block as it is. The signal pins are on M4 and M6
at the west edge and on M5 and M7 at the north and south edges.

The abstract blocks the whole rectangle on every layer that the rows fill: nwell, pwell,
Active, Gate, the six threshold-voltage implants (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP)
and M1 to M9. It leaves the pad layer open, so the top level routes nothing over the block
and reaches its supply only through the bumps. Over a rectangle the abstract writer blocks
only the layers that hold a shape of the layout, and the kit's cell abstracts draw no well,
active or gate. ``make views`` therefore writes the derivative's abstract with a list of
layers to block over the die's box, and the abstract check fails on any layer of that list
left open.

The wide derivative's abstract was written without the list, and it leaves nwell, pwell,
Active and Gate open over its rectangle, where the L's abstract blocks them. It stays as
released in release 1.7.
