====================
Integration notes
====================

Zuera-RG is delivered as a flat hard block. It sits in the L-shaped space around the
order-entry engine, which takes the notch at the north-east corner, and it is fed from
bumps over its own area. These notes give what the top level needs to place, supply,
time and test it. The ports and registers are specified in Zuera-RG interface, and the
function in Zuera-RG specification.

Figures taken from a layout name their run, as listed in Runs. The layout described
here is R8, signed off by F7 and released as 1.0 (R8 and F7 in Runs).

Outline and notch
=================

The die is an L in a box of 200.88 by 182.52 um, with its origin at the lower-left
corner. The notch is the rectangle from (91.26, 82.08) to (200.88, 182.52) um,
109.62 by 100.44 um, and belongs to the order-entry engine. The block's own area is
25,654 um2. The outline is frozen with the RTL.

Nothing of the block lies in the notch on any layer. The layout flow streams the DEF's
placement blockage over the notch and the switched region's fence on layers outside
the kit (31/0 and 32/0), and the hand-off GDS leaves both out.

The bottom row's M1 rail and the M9 straps end 9 nm below the die's south edge in the
layout and the GDS, so a neighbour that abuts that edge must keep its spacing from
y = -0.009 um. The abstract clips these pin shapes to the box.

Pins
====

Signals use M1 to M7, and the pins sit on alternate layers along each edge. M8 and M9
carry the supply mesh only. Positions are the pin centres in R8 and are fixed by the
floorplan script.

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

Supplies and bumps
==================

The block has three supply nets: VDD (always on), VDD_SW (lanes 4 to 7 and their
queues, switched by the board regulator) and VSS. The VDD_SW region is the rectangle
from (0, 0) to (37.26, 37.94) um. Bumps stand at a 50 um pitch from (20, 20) um, and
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
of the 3%. The figures below come from sign-off's ir check in run F7 (81.9 mW), which
judges the peak load against 2.4%, scaled by 1.25 to 1.25 times peak load.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Net
     - Drop at peak (limit 2.4%)
     - Drop at 1.25 x peak
     - Share of the top level's 3%
     - Left to the top level
   * - VDD
     - 1.54% (10.8 mV)
     - 1.93%
     - 64%
     - 1.07%
   * - VDD_SW
     - 0.37% (2.6 mV)
     - 0.46%
     - 15%
     - 2.54%
   * - VSS
     - 1.99% (13.9 mV)
     - 2.49%
     - 83%
     - 0.51%

The worst VSS node lies at the south end of bank 3's channel, the corner of the block
farthest from the bumps of both nets. The grid and the bump map are described in
Zuera-RG specification, section Power grid and IR.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns, 10 ns in scan shift
     - everything but the register side of the bridge, on VDD and VDD_SW
   * - ``reg_clk``
     - 10 ns, asynchronous to core_clk
     - register side of the bridge, on VDD

Each reset is active low, asserted asynchronously and released through a two-stage
synchronizer on its own clock. No port accepts a transfer while the logic behind it
is in reset: ``laneN_ready`` and ``linkN_valid`` are low and ``csr_ack`` waits.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - ``core_rst_n``
     - 40 core_clk cycles (4 reg_clk periods)
     - every unit on core_clk returns to reset, the banks initialize again (64
       cycles, during which bank register ops wait), and the switched domain goes to
       off with its clamps on and ``sw_off_ack`` high. A register transfer in progress
       completes
   * - ``reg_rst_n``
     - 4 reg_clk cycles
     - the register side of the bridge returns to idle. A transfer in progress ends
       without ``csr_ack``, and nothing on core_clk changes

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
  A request raised during a power-up is served only after that power-up has finished,
  and ``sw_off_ack`` stays high from before in the meantime, so a regulator that
  switched off on seeing both high then would cut a running domain.

After a core reset the block starts with the domain off and ``sw_off_ack`` high. It
powers the domain up only if ``sw_off_req`` is low, so a board that holds the request
high through reset may keep the rail off.

Test
====

The design is full scan with eight chains, each within one clock and one supply.
Every flop is an SDFH cell, which has only an inverted output, so every link of a
chain inverts and a pattern comes out inverted after an odd number of flops. The
chain order is written by the layout flow to ``build/flow/scan_chains.txt``. The
lengths below are those of R8.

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
     - 1,316, lanes 4 to 7
   * - 2 to 7
     - ``scan_in[2:7]``, ``scan_out[2:7]``
     - core_clk
     - VDD
     - 1,909 each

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
insertion delay, not against an ideal clock. Every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 10 fF. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% derates on cells and nets.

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
delay subtracts the early (setup) or late (hold) arrival. In R8 these arrivals were as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk`` early to late (ps)
     - ``reg_clk`` early to late (ps)
   * - SS
     - 234.8 to 273.2
     - 124.8 to 147.7
   * - TT
     - 170.7 to 195.5
     - 88.4 to 103.9
   * - FF
     - 133.2 to 154.2
     - 68.2 to 79.7

Written as numbers, an output path loses the reconvergence credit that it earns when
its launching register shares the tree with the reference register. On R4 at SS that
made output paths 7 to 13 ps tighter than the block's own timing, and input paths
came out equal.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from the layout in
``build/flow``, which it rebuilds first where an input of the layout has changed, and
reads each one back. From a finished layout it takes about three minutes on four
threads. The timing views and constraints are written in one
session for each corner, because a session holding several corners gives every view
the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File in ``build/views``
     - Read back by
   * - GDS
     - ``zuera_rg.gds``
     - KLayout: one top cell ``zuera_rg``, every placed master present and not empty,
       nothing in the notch
   * - Abstract
     - ``zuera_rg.lef``
     - OpenROAD's ``read_lef``, and ``scripts/check_abstract.py`` against the DEF's
       outline
   * - Timing models (func)
     - ``zuera_rg_slow.lib``, ``zuera_rg_typical.lib``, ``zuera_rg_fast.lib``
     - OpenSTA, linked as one instance; the clock-to-output must grow from FF to SS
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
   * - Power intent
     - ``zuera_rg.upf``
     - ``scripts/check_upf.tcl``, and OpenROAD's ``read_upf`` for domains and
       isolation

ASAP7 has one set of extraction rules, so the three parasitic files hold the same
extraction. ``make views-bad`` shows that the abstract, GDS, constraints and UPF
checks fail on the bad inputs in ``tests/cases``.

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

The UPF names the RTL hierarchy: the switched domain is ``u_lane4`` to ``u_lane7`` and
the isolation signal is ``u_power/clamp_enable``. The hand-off netlists are flat, so a
tool that reads the UPF with them finds neither. In the layout, the switched domain is
the DEF group ``VDD_SW``: the instances named ``u_lane4.*`` to ``u_lane7.*`` and the
buffers that the layout added in the region (hold, clock, input and repair buffers). The physical
netlist connects the supply pins of each of these to VDD_SW. OpenROAD's UPF reader
takes only domains, isolation and interface cells, and stops at the supply commands.

SRAM macros
-----------

The SRAM macros are the kit's fakeram_256x64 and fakeregfile_64x64. Their timing views
are typical only, so every figure on a path through them is an estimate, and the
block's timing derates them by 10% instead of 5%. The kit has no layout of them
either: in the GDS each macro cell holds its LEF abstract (outline, pins and labels)
and must be treated as a black box by layout checks at the top level.
