====================
Integration notes
====================

Zuera-RG is delivered as a flat hard block. It sits in the L-shaped space around the
order-entry engine, which takes the notch at the north-east corner, and it is fed from
bumps over its own area. These notes give what the top level needs to place, supply,
time and test it. Ports and registers are specified in the interface specification,
and the function in the specification.

Views
=====

Every view is rebuilt by ``make`` from the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Make target
     - File
   * - GDS
     - ``make final``
     - ``build/flow/final.gds``
   * - DEF and netlist
     - ``make final``
     - ``build/flow/final.def``, ``build/flow/final.v``
   * - Parasitics
     - ``make signoff``
     - ``build/signoff/zuera_rg/parasitics/CORNER.spef``
   * - Abstract and timing views
     - ``make views``
     - ``build/views/zuera_rg.lef``, ``build/views/zuera_rg_CORNER.lib``
   * - Constraints
     - none (source)
     - ``constraints/func.sdc``, ``constraints/func_sw_off.sdc``,
       ``constraints/scan_shift.sdc``
   * - Power intent
     - none (source)
     - ``upf/zuera_rg.upf``

The SRAM macros are the kit's fakeram_256x64 and fakeregfile_64x64. Their timing views
are typical only, so every figure on a path through them is an estimate, and sign-off
derates them by 10% instead of 5%.

Outline and pins
================

The die is an L in a box of 200.88 by 182.52 um. The notch at the north-east corner is
109.62 by 100.44 um and belongs to the order-entry engine, so the block's own area is
25,654 um2. The outline was sized from the scan-replaced netlist and the macros at 52%
utilization and is frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Edge
   * - ``lane0_*`` to ``lane7_*``
     - west edge, south part, lanes 4 to 7 at the south end beside the switched region,
       on M4 and M6
   * - ``link0_*`` to ``link3_*``
     - the notch's vertical edge
   * - ``link4_*`` to ``link7_*``
     - the notch's horizontal edge
   * - ``csr_*``, clocks, resets, ``scan_*``, ``test_mode``, ``sw_off_*``
     - south edge, east of the switched region

Signals use M1 to M7. M8 and M9 carry only the supply mesh, so the top level can route
over the block on those layers only where it keeps clear of the mesh.

Supplies and bumps
==================

The block has three supply nets: VDD (always on), VDD_SW (lanes 4 to 7 and their
queues) and VSS. They are fed from bumps at a 50 um pitch whose pads sit on the block's
own M9 straps, 2 um wide at a 6.25 um pitch, with VSS under every site's centre. The site list, with coordinates from the die's lower-left corner,
is fixed by the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Bump sites (x, y in um)
   * - VDD
     - (20, 70), (20, 170), (70, 20), (70, 120), (120, 70), (170, 20)
   * - VDD_SW
     - (20, 20)
   * - VSS
     - (20, 120), (70, 70), (70, 170), (120, 20), (170, 70)

The board regulator switches VDD_SW. The block's static drop limit is 3% at 1.25 times
its peak load, which the specification derives, and the top level's own drop adds to it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 1.0 ns
     - 10 ns in scan shift. Port budgets count from the mean arrival at the registers
   * - ``reg_clk``
     - 10 ns
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - at least 40 core_clk cycles low
     - asserted asynchronously, released through a synchronizer. The order-entry
       engine shares it, so both sides of the credit links start empty
   * - ``reg_rst_n``
     - at least 4 reg_clk cycles low
     - asserted asynchronously, released through a synchronizer

The lanes' inputs are budgeted at 450 ps after the clock and their ready at 450 ps
before it, because the session engines are across the die. The credit links are
budgeted at 350 ps each way, and the register port at 4 ns of its 10 ns period.

Switched domain
===============

The top level's power manager owns the handshake. It raises ``sw_off_req`` and waits
for ``sw_off_ack`` before it lets the regulator switch VDD_SW off. To power up, it
brings the rail up first and then lowers ``sw_off_req``, and the block lowers
``sw_off_ack`` once lanes 4 to 7 take fills again. The request is synchronized inside
the block and acted on by level. After a core reset the block starts with the domain
off and clamped, so ``sw_off_ack`` is high until the request is seen low.

Lanes 4 to 7 show ready low while their domain is off. Their session engines must not
count on a fill being taken then.

Test
====

There are eight scan chains. Chain 0 holds the reg_clk flops, chain 1 the core_clk
flops of the switched domain, and chains 2 to 7 the other core_clk flops, balanced.
Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high and VDD_SW
on. The flops are SDFH cells, which have only an inverted output, so every link of a
chain inverts and a pattern comes out inverted after an odd number of flops. The chain
order is written by the flow as ``build/flow/scan_chains.txt``.
