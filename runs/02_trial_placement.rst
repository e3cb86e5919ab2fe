Trial placement and the early IR analysis
=========================================

The first placement on the designed floorplan ran on a netlist of the complete RTL from the
synthesis script of that time, with the lanes kept apart so that lanes 4 to 7 could be put in
the VDD_SW region. It decided the outline, the bump map and the density of the M8 and M9 mesh.

Outline
-------

The L is sized from the netlist at floorplan time: 7,655 um2 of cells, 929 um2 more for the
scan flops, and 4,682 um2 of macros fill 52% of it. That gave a box of 200.34 by 181.98 um
(1.101:1) with a notch of 109.62 by 99.90 um (30.0% of the box) and 25,507 um2 of L. The die
is a six-point polygon, with rows only inside the L, and the notch is blocked for placement and
routing, because both work on the bounding box.

Early IR drop
-------------

The analysis fed each net only at its bump sites and loaded it with 1.25 times the estimated
peak of 48 mW, spread over the cells by area and over the macros by their estimates.

=====================================================  ======  ======  ======
Grid and bump map                                      VDD     VDD_SW  VSS
=====================================================  ======  ======  ======
nets by bump column, 1.6 um straps, 32% of M8 and M9   4.96%   --      4.60%
three 0.99 um straps a net every 10 um, 59% of M8/M9   3.48%   --      3.35%
VDD and VSS sites in a checkerboard                    2.34%   0.35%   2.76%
=====================================================  ======  ======  ======

With the nets in bump columns, one arm's macro columns had only one net's bumps above them.
The checkerboard puts a VDD and a VSS site over the macro columns of each arm, which the
plan asks for, and took both nets under 3% at 1.25 times the load.

Placement
---------

The placed L was 54.0% full (taps, the scan_en tree and repair buffers add the two points), the
placer's overflow 0.0995, and setup at SS with ideal clocks missed by 23.5 ps (TNS -172 ps,
14 endpoints), on the adder that sums the banks' increments into the firm totals and on
``lane5_valid`` to the lane's ready. The official netlist that followed, with the synthesis
settings of the first synthesis record, placed with +28.1 ps of setup slack and +6.7 ps of
hold at 53.9%, so no RTL change was needed for placement.

Not checked here: the clock tree, routing and sign-off's own IR analysis.
