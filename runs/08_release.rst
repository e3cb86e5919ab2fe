Release 1.0
===========

Release 1.0 is commit afe6758. The release run (F7) started from a fresh clone of that commit
with an empty build folder and ran, in order, ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/zuera_rg.toml --release``, then ``make views``. The layout it built (R8)
equals the one that the closure work left, figure for figure in its route report. The figures
of the README come from this run, and ``runs/signoff.csv``, ``runs/zuera_rg_route.txt`` and the
layout pictures were copied from the clone.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 24 minutes 18 seconds, synthesis and layout
included::

    PASS  routing      6 of 6 items passed, 676 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  ir           3 of 3 items passed, 957 s
    SIGNOFF PASS zuera_rg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains
    RESET KNOWN PASS: 27 control outputs known in each of 465 cycles after reset
    POWER CYCLE PASS: 378 cycles, 353 clamps and the control outputs known, 1316 flops of lanes 4 to 7 forced unknown while off
    SLVT PASS: 10.6 % of 61681 standard-cell instances are SLVT (6520), limit 35 %
    OWN CHECKS PASS: scan-shift reset-known power-cycle slvt-share check-floorplan

The checks found not applicable are frozen (nothing is frozen), antenna (the kit has no antenna
rules), rebuilt and levels (no hardened block), faults (no fault is listed) and record (the run
wrote its figures).

``signoff run signoff/zuera_rg.toml --release`` then ran every check again with the release
bars, in 24 minutes 3 seconds, and passed with nothing open. Its record check compared the
figures of ``runs/signoff.csv`` that the first run wrote and found all 19 equal::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ==================  ==================
Timing (sign-off)                           SS                  FF
==========================================  ==================  ==================
Setup, func                                 +34.4 ps            +286.7 ps
Setup, func_sw_off                          +34.4 ps            +302.8 ps
Setup, scan_shift                           +1,265.0 ps         +1,582.5 ps
Hold, every mode                            +20.2 ps            +11.2 ps
==========================================  ==================  ==================

The flow's own timing on its final extraction read setup +27.2 ps at SS and hold +12.0 ps at
FF in func and func_sw_off (scan_shift +1,257.6 ps and +12.0 ps). Clock skew was 33.9 ps, port
skew 13.9 ps and the clock-pin slew 46.7 ps at TT (limit 60 ps).

=========================================  ===============================================
Other figures                              F7
=========================================  ===============================================
Fill arrival to first cancel beat          12 cycles (at most 14)
Sustained fills                            3,522 per 1,000 cycles (at least 3,200)
Power in the cancel burst                  81.9 mW, of which the SRAMs 55.5 mW
IR at peak (limit 2.4%)                    VDD 1.54%, VDD_SW 0.37%, VSS 1.99%
Global routing overflow, router faults     0, 0
Logic cells, registers                     49,879, 12,857
Placed instances, cell area                61,681, 9,649 um2 (55.9% of the L with macros)
Mutants                                    28 of 30, control 20 of 20
Coverage                                   95.87% of lines, 95.34% of branches
=========================================  ===============================================

Power-down and power-up on the routed netlist
---------------------------------------------

The power-cycle check of ``make signoff`` simulates the routed netlist of this run
(``build/flow/final.v``) in four states with the kit's cell models and the project's macro
models. ``scripts/switched_domain.py`` lists, from that netlist, the 1,316 flops of lanes 4 to 7
and the 353 clamp cells on their outputs. While VDD_SW is off, the bench forces the output of
every one of those flops to X and drives the switched lanes' input pins to X, as an unpowered
domain would show them. It walks these steps:

1. Both resets low for 48 core_clk cycles with the rail on and ``sw_off_req`` low, then
   released. ``sw_off_ack`` fell 24 cycles after the release.
2. Fills offered on all eight lanes for 20 cycles, then 20 idle cycles.
3. ``sw_off_req`` raised, with fills offered for 6 more cycles. ``sw_off_ack`` rose 8 cycles
   after those.
4. The rail off: the switched flops forced to X and the switched lanes' pins driven to X,
   then fills offered for 10 cycles and 50 idle cycles (see below for which lanes).
5. A core reset of 4 cycles with the rail off. ``sw_off_ack`` must stay high in each of the
   100 cycles after it.
6. ``sw_off_req`` lowered and the rail back on, the flops released with their state lost and
   the switched lanes' pins driven low. ``sw_off_ack`` fell 22 cycles later, and every one of
   the 1,316 flops was clocked again.
7. Fills on all eight lanes for 20 cycles, then 50 idle cycles.

From the eighth cycle of the first reset on, at every falling core_clk edge, it checks that
every clamp output, the 27 control outputs and ``scan_out`` are known, with the rail on and with it off. In 378 cycles
none was unknown. The check fails on the committed bad case that opens one clamp
(``make power-cycle-bad``).

In the release run the bench's fills of step 4 still drove the pins of lanes 4 to 7 with known
values for 10 cycles, so X reached those pins only in the other cycles with the rail off. The
bench now leaves them undriven for the whole time the rail is off, and offers fills on lanes 0
to 3 alone. Run again on the release build's routed netlist, it passed with the same figures
(378 cycles, 353 clamps, 1,316 flops), and ``make power-cycle-bad`` still failed as it
should.

Views
-----

``make views`` then built every view from the layout of the run, without running the layout
again, and read each one back, in 2 minutes 16 seconds::

    ABSTRACT PASS: no pin or obstruction in the notch
    check lef build/views/zuera_rg.lef: class BLOCK, 200.88 x 182.52 um, 1427 pins with 2840 shapes, 38 obstructions, 0 in the notch
    GDS PASS: top cell zuera_rg, 251 masters present and drawn, nothing in the notch, dbu 0.00025
    check netlist build/views/zuera_rg_physical.v: 144044 instances, ... BLOCK 12
    MODELS PASS: each corner's model has its own clock-to-output
    UPF PASS: upf/zuera_rg.upf

The stand-alone SDC of func, read with the plain netlist and each corner's SPEF in a timer
without the sign-off installation, gave setup +27.2, +213.6 and +283.9 ps and hold +20.3, +16.7
and +12.0 ps at SS, TT and FF, the flow's own figures. The abstract shows the notch by leaving
it empty: its size is the bounding box, and its obstructions are cut to the two rectangles of
the L.

Not run or not judged
---------------------

- The SRAMs have typical views only and no layout. Every path through them, the power and the
  IR drop are estimates, and the GDS holds each of them as its LEF abstract.
- The kit has no antenna rules and no LVS deck for transistors. Sign-off's LVS traced the GDS's
  metal to the cells' pins.
- Sign-off's DRC deck ran on 80 of the die's 399 windows, drawn by its seed.
- Flat timing across a hierarchy does not apply to a flat block.
