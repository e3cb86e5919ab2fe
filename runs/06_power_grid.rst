Power grid for the measured load
================================

Sign-off's ir check read 6.84% on VDD and 6.76% on VSS at 109.7 mW (F3), against 2.4%. The grid
was reworked for that load, judged with an analysis of our own that uses sign-off's sheet and cut
resistances, its feed points and its per-instance power table, and that reproduced sign-off's
figures exactly on the old grid (6.83%, 6.75% and 0.54%).

Where the drop was
------------------

Setting the resistance of one group of layers at a time to zero showed the drop mostly in M6 and
M7, then in M8 and M9, then in M4 and M5 at the macros. The macros draw 83.5 mW of the load
through their thin M4 supply pins.

The M8 and M9 mesh also held less metal than it was drawn for. With several add_pdn_stripe calls
for one net on one layer, the grid generator dropped one strap of each group of three without a
message, so the mesh gave about 40% of each layer to power, not 59%.

Changes
-------

* M8 and M9 take one call for both nets on each layer: 2 um straps at a 6.25 um pitch, which
  divides the 50 um bump grid. A VSS strap lies under every site's centre and a supply strap
  3.125 um to either side, and the mesh gives 64% of both layers to power.
* Each macro gets a grid of its own: M5 straps of 0.216 um every 0.576 um across its M4 supply
  pins, M6 straps of 0.288 um every 1.08 um above them, tied to the core grid's M7.
* The core grid's M7 straps repeat every 5.4 um instead of 10.8 um.

A version that also halved the core M5 pitch and gave the macros M7 straps of their own passed
sign-off's ir check (VDD 1.92%, VSS 2.39%, VDD_SW 0.24% at 110.6 mW), but its M5 straps at the
port edges broke spacing with port wires (18 faults) and its macro M7 straps shorted VDD to VSS
in the 0.48 um gaps between stacked macros (3 faults), so it was not kept. The kept grid routes
without a fault; our analysis put it at VDD 1.99% and VSS 2.54% before sign-off ran on it.

Result (R4 and F4)
------------------

The layout with the kept grid (R4) routed with no router fault and three gcell edges one track
over. The flow's own timing read -0.3 ps of setup at SS on one endpoint, and sign-off, on its own
extraction, +15.3 ps. ``make signoff SIGNOFF_ARGS=--record`` on it (F4, 24 minutes) gave SIGNOFF
OPEN: 27 checks passed and ir stayed open on one net.

=======  ===========  ===========  =========================================
Net      F3           F4           Worst node in F4
=======  ===========  ===========  =========================================
VDD      6.84%        2.08%        14.5 mV, hold11716 (175.4, 46.7)
VSS      6.76%        2.66%        18.6 mV, hold6902 (175.5, 8.1)
VDD_SW   0.54%        0.32%        2.27 mV, clkbuf_leaf_24__10998_ (14.1, 34.8)
=======  ===========  ===========  =========================================

The load was 110.2 mW. The worst VSS node now lies in the logic beside bank 3's macro column,
about 57 um from the nearest VSS bumps at (120, 20) and (170, 70). The other F4 figures: setup
+15.3 ps (func and func_sw_off at SS), +1,095 ps in scan_shift, hold +7.0 ps, clock skew
45.7 ps, port skew 22.0 ps, clock-pin slew 45.0 ps, SLVT 10.2%, DRC 0.
