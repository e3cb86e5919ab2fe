First full sign-off
===================

``make signoff`` ran on the routed layout of commit 65ba287 (run R2), with every check of the
sign-off command and the project's own checks after it, in 32 minutes. The verdict was
SIGNOFF FAIL: 26 checks passed, routing and record failed, and ir stayed open.

What passed
-----------

* slack in func, func_sw_off and scan_shift at SS, TT and FF: worst setup +23.7 ps (func and
  func_sw_off at SS), worst hold +8.3 ps (FF)
* clocks: latency 247 ps, skew 32.2 ps, port skew 12.8 ps, clock-pin slew 47.4 ps at the
  typical corner
* electrical, sdc, constrained, exceptions (14), corners, parasitics
* equiv and rtl (270 of 40,594 compare points rest on 20,000 random cycles, in the multipliers'
  partial products and the slot-valid stage), structure, crossings (85)
* bench, gatesim (20 runs), coverage (95.87% of lines, 95.34% of branches), mutants (26 of 30,
  20 of 20 in control logic)
* placement, macros, grid, power, drc (0 violations, 67,357 markers in rules that stock blocks
  break too), lvs
* goals: fills_per_kcycle 3522, fill_to_cancel_cycles 12
* own checks: scan shift through all eight chains, control outputs known after reset, the
  four-state power cycle, SLVT share 10.7%, and the floorplan check

What failed
-----------

Routing found two M5 spacing faults against the notch obstruction, both at y = 82.049 um on the
notch's horizontal edge::

    Metal Spacing/M5: link7_data[47] and obstruction ... at 191.580 82.049 um
    Metal Spacing/M5: net1845 and obstruction ... at 127.452 82.049 um

The obstruction is opened in a window of 0.1 um around each link pin, and two wires on tracks
beside a pin end 0.031 um inside it.

IR could not be judged, because the bump feed points in the configuration lay on no strap::

    error drop/VDD: power.sources: ['M9', 20, 64] lies on no wire of VDD

The floorplan script had written feed points for three straps a bump group while the grid had
moved to two, so each bump's points are now taken from the straps that the grid really has,
and the configuration's copy is written from them and checked against the layout in CI.

Record failed because ``runs/signoff.csv`` did not exist yet.

Power
-----

The workload's cancel burst gave 109.8 mW at the typical corner, against the plan's estimate of
48 mW: 83.5 mW in the macros, whose Liberty internal power at 1 GHz comes on top of the
specification's per-macro estimates, 6.7 mW in the clock and 1.7 mW of leakage. The IR budget
of the plan rests on the lower figure, so the drop is expected above its early analysis.

IR with the real feed points (F2)
---------------------------------

Sign-off's power and ir checks ran again on the same layout, with the feed points taken from
the straps (36 on VDD, 6 on VDD_SW, 60 on VSS):

=======  ===========  =======================================
Net      Drop         Worst node
=======  ===========  =======================================
VDD      6.83%        47.8 mV, u_bank3.u_open_ram.u_macro
VSS      6.75%        47.3 mV, u_bank3.u_open_ram.u_macro
VDD_SW   under 2.4%
=======  ===========  =======================================

The macros draw 83.5 mW of the 109.8 mW through their M4 supply pins. Around bank 3's 64x64
the cells sit about 30 mV down and the macro's pin about 18 mV further, so both the spread over
M8 and M9 from the bumps and the path down into each macro's pins count. At the plan's 48 mW the
same grid would drop about 3%, still over the limit.
