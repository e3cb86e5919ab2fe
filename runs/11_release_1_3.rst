Release 1.3
===========

Release 1.3 is commit 920e3a3. It keeps the function of release 1.2 and cuts sign-off's power of
the cancel burst from 81.9 mW (baseline B1) to 62.2 mW (F13), against the 70 mW bound that the
specification derives in its power section. The outline, pins, bump map and macro placement are
those of release 1.2, and the LEF abstract that ``make views`` wrote in F13 is byte for byte the
one of F10. The timing models differ, since the layout inside is new.

The release began by folding 1.2 into the sources (e05433d). The reserved-bit change now stands in
the lane RTL, reference model and testbench, and the ECO's patch set, stage, configuration and CI
steps left. The floorplan takes the box, notch and VDD_SW region as fixed figures, and sign-off's
frozen check compares ports, pin shapes, die, core and the 12 macro placements with a
pins-and-outline DEF written from F10's final layout (``signoff/zuera_rg_release_1_2.def``, by
``scripts/pins_outline_def.py``).

Runs
----

* B1, the baseline: ``make signoff`` of e05433d in an empty build folder, before any power change.
  Every check passed but ``record``, whose excepted endpoints moved from 14,527 to 14,535. The own
  checks and the views passed.
* G1: the SRAM clock gates alone (the RTL and clock tree step of a015fc9), routed, and ``signoff run --only
  power,ir,clocks,slack``: 64.3 mW.
* R11 and F11: SRAM gates and register gating (e981cc4), routed and fully signed off. Every sign-off
  check passed but ``record`` (power 62.6 mW against the recorded 81.7), and the own power cycle
  check failed (below).
* R12: the lane registers' fix (a12fc08), rebuilt. Power cycle and SRAM gating checks passed.
* F12, the first release run: a fresh clone of 960f25b with an empty build folder, ``make signoff
  SIGNOFF_ARGS=--record`` (30 minutes) and ``make port-slack``. Sign-off passed every check and
  every own check passed. Its bad cases then showed the scan shift case naming a flop that the
  load enables had renamed (0aa36c9), and a slew probe at TT found what sign-off's clock-pin item
  does not cover (below), so the new clock slew check joined ``make signoff`` (cce0206) and the
  ``--release`` run of F12 was stopped.
* F13, the release run: a fresh clone of 920e3a3 with an empty build folder, ``make signoff
  SIGNOFF_ARGS=--record``, ``make port-slack``, then ``signoff run signoff/zuera_rg.toml
  --release``, and every bad case.

F13's ``make signoff`` ended::

    PASS  frozen       4 of 4 items passed, 155 s
    PASS  power        4 of 4 items passed, 903 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS zuera_rg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: scan-shift reset-known power-cycle sram-gating clock-slew slvt-share check-floorplan
    CLOCK SLEW PASS: func: 1361 leaf gate and macro clock pins within 60 ps at TT, worst 49.4 ps
    SRAM GATING PASS: 20 pins in 11411 cycles, 76828 edges for 76828 enabled accesses, 151392 pin cycles held
    POWER INTENT PASS: build/views/zuera_rg_netlist.upf against build/views/zuera_rg.v
    RECEIVERS PASS: 120 ports, 60 received on VDD_SW in PD_SW, 60 on VDD outside it
    GDS PASS: top cell zuera_rg, 246 masters present and drawn, nothing outside the outline

``make signoff`` took 29 minutes 51 seconds. The release check then passed with nothing open in
24 minutes 3 seconds::

    PASS  frozen       4 of 4 items passed, 164 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every bad case failed as expected in the clone, on the final netlist and on the placed one:
scan shift (a cut chain), reset known, power cycle (an open clamp, the domain clock running), SRAM
gating (a read gate held open, a write gate's test enable held high), clock slew (a leaf buffer
taken out), SLVT share and floorplan, then ``make views-bad`` and ``make
check-power-sources-bad``. F13's layout, sign-off figures and port slacks equal F12's; only the
route report's count of SRAM clock sinks changed, from 12 to 20, because it now counts the
``wclk`` pins.

SRAM clocks
-----------

The kit's SRAM Liberty charges every edge of a macro clock pin, enabled or not. Each wrapper now
has one clock gate per macro clock pin, enabled by the net on the macro's own enable pin, with
``test_mode`` as test enable. The clock tree step holds each gate's clock input off the tree, and
afterwards places the gate beside the register leaf driver nearest its macro pin, fed from that
driver's input, with a copy of the driver between gate and pin (DR-21). The route stage's ECO then
moves each copy halfway to its pin, as before. In F13 the macro pins arrive a gate delay after the
bank registers, and the macros' inputs keep their hold margin (route report, func)::

    SS: macro clock pins 278.0 to 371.5 ps, bank registers 231.7 to 319.3 ps, slew 35.6 to 71.6 ps,
        macro input hold at least +95.1 ps
    FF: macro clock pins 161.9 to 213.2 ps, bank registers 133.2 to 189.7 ps, slew 18.4 to 37.8 ps,
        macro input hold at least +20.8 ps

Sign-off's worst clock-pin slew at TT was 45.3 ps against 60, and its goal item read
``power_mw: 62.242 (at most 70)``. In G1 the worst setup path at SS ran from a 256x64 macro's
read data, whose clock pin arrived 371 ps into the cycle.

Clock slew at TT
----------------

Sign-off's clock-pin slew item counts the 12,865 register clock pins and no macro or clock gate.
A probe of F12's layout at TT found the macro pins within 49.4 ps, but the inputs of the eight
SRAM gates of banks 0 and 1 at 60.3 to 63.7 ps. Those gates take the clock one level up the tree,
and the stock leaf buffers on the same nets read the same 63.7 ps. A trial layout with the tree
built to ``-max_slew 55`` instead of 70 (R13) read 70.7 ps there, and its flow's setup slack at
SS fell from +19.5 to +9.0 ps, so the tree setting stays. The new own check (``make clock-slew``,
``scripts/clock_slew.tcl``) walks the tree on the final layout with the flow's extraction in every
mode at TT. It holds the 20 SRAM clock pins and the 1,341 clock gates on the tree's leaves to
60 ps, and reports the SRAM gates' inputs with the other pins of the tree::

    clock slew func: worst judged 49.4 ps at u_bank3.u_closed_ram.u_macro/clk, worst SRAM clock
        gate pin 63.7 ps at u_bank1.u_closed_ram.u_clock_gate.u_icg/CLK, worst other tree pin
        63.7 ps at clkbuf_leaf_170_core_clk/A
    CLOCK SLEW PASS: func: 1361 leaf gate and macro clock pins within 60 ps at TT, worst 49.4 ps

Its bad case takes out the leaf buffer in front of bank 2's window memory read clock, and the
pin reads 197.6 ps.

Register gating
---------------

F10's per-instance power table showed the flops at 13.2 mW, nearly all clock-pin power, and
sign-off's activity of the burst window gave each enable's duty. Most pipelines are valid in 66% to
100% of that window, so four groups were gated, each with an enable that already existed:

.. list-table::
   :header-rows: 1
   :widths: 42 20 20 18

   * - Register
     - Enable
     - Duty in the burst
     - Estimated saving (mW)
   * - closed-slot valid bits, 1,024 flops
     - reset, or a RETIRE or CLEAR in the group of four entries
     - 0
     - 1.24
   * - ``s3_aux``, 256 flops
     - an op that reports done
     - 0
     - 0.31
   * - lane input register, 656 flops
     - the ready flop, or reset
     - 0.44
     - 0.42
   * - ``decode_fill``, 328 flops
     - a valid decode, or reset
     - 0.44
     - 0.24

The flops fell from 13.35 mW in B1 to 11.12 mW in F13, while the clock gates rose from 0.73 to
1.09 mW (965 to 1,361 gates). Sign-off's equivalence and RTL checks passed on F13's netlist.
Before the reset term below was added, the changed lane and slot-valid modules were
proved equal to their 1.2 versions at their ports from a start of zeros (SymbiYosys, PDR), and the
whole RTL was run beside 1.2's in a random simulation of six seeds of 2,000,000 cycles with every
output compared and no mismatch. Neither was repeated after the reset term, which only adds loads
in reset. The change to ``s3_aux``, which now keeps its last word between register ops, rests on
that simulation and the testbench alone.

F11's power cycle check failed::

    70 ns: u_power.u_clamp_scan_out.g_bit[0].u_and is unknown (rail on)
    POWER CYCLE FAIL: 3 unknown values with the rail on and 0 with it off in 378 cycles

The switched domain's chain ended on ``u_lane4.input_underlying[9]``, which now loaded only while
ready was high, so it stayed unknown through the domain's reset after power-up and the scan output
clamp passed it as the clamps opened. Both gated lane registers now also load in reset (a12fc08),
and R12, F12 and F13 pass.

Before and after
----------------

Power is sign-off's, at TT over the burst window (7,146 to 7,165 ns of the workload), split from
its per-instance table. SRAM rows include their leakage. IR is at the peak load against 2.4%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 (F10)
     - Baseline (B1)
     - 1.3 (F13)
   * - power in the burst
     - 81.7 mW
     - 81.9 mW
     - 62.2 mW
   * - 8 SRAM 64x64
     - 44.2 mW
     - 44.2 mW
     - 37.4 mW
   * - 4 SRAM 256x64
     - 11.3 mW
     - 11.3 mW
     - 0.5 mW
   * - flops
     - 13.2 mW
     - 13.4 mW
     - 11.1 mW
   * - clock buffers
     - 5.8 mW
     - 5.9 mW
     - 5.5 mW
   * - clock gates
     - 0.7 mW
     - 0.7 mW
     - 1.1 mW
   * - other logic
     - 6.5 mW
     - 6.4 mW
     - 6.6 mW
   * - leakage (in the rows above)
     - 1.66 mW
     - 1.66 mW
     - 1.66 mW
   * - IR drop VDD, VDD_SW, VSS
     - 1.73, 0.35, 2.14%
     - 1.57, 0.35, 1.97%
     - 1.58, 0.36, 1.81%
   * - setup func, SS / FF
     - +29.8 / +277.5 ps
     - +28.6 / +278.2 ps
     - +26.8 / +288.7 ps
   * - setup func_sw_off, SS / FF
     - +29.8 / +287.1 ps
     - +28.6 / +278.3 ps
     - +26.8 / +298.9 ps
   * - setup scan_shift, SS / FF
     - +1,265.1 / +1,582.8 ps
     - +1,405.5 / +1,659.1 ps
     - +1,292.0 / +1,595.3 ps
   * - hold, every mode, SS / FF
     - +23.4 / +11.0 ps
     - +22.2 / +10.9 ps
     - +20.6 / +11.2 ps
   * - clock skew, port skew, clock-pin slew
     - 42.2, 10.4, 47.0 ps
     - 36.8, 14.5, 47.8 ps
     - 46.4, 17.3, 45.3 ps
   * - lane inputs, setup SS / FF, hold SS / FF
     - +42.0 / +277.5, +51.3 / +15.6 ps
     - +45.8 / +278.2, +53.0 / +17.3 ps
     - +72.8 / +288.7, +34.7 / +14.9 ps
   * - reserved inputs
     - +239.8 / +387.6, +51.3 / +15.6 ps
     - +150.1 / +347.2, +56.5 / +21.9 ps
     - +142.4 / +348.7, +39.6 / +19.7 ps
   * - lane ready
     - +119.9 / +308.2, +118.2 / +62.7 ps
     - +159.4 / +314.2, +135.5 / +68.3 ps
     - +175.0 / +328.2, +152.3 / +73.7 ps
   * - link outputs
     - +186.8 / +373.8, +86.4 / +37.6 ps
     - +179.7 / +376.1, +83.1 / +37.9 ps
     - +189.9 / +363.7, +99.4 / +44.1 ps
   * - credit inputs
     - +381.9 / +509.8, +56.9 / +17.4 ps
     - +373.3 / +504.6, +69.1 / +22.2 ps
     - +372.5 / +508.7, +70.4 / +20.5 ps
   * - register inputs
     - +5,716.1 / +5,850.8, +42.2 / +12.8 ps
     - +5,702.9 / +5,841.8, +44.2 / +12.9 ps
     - +5,701.9 / +5,845.3, +46.1 / +13.8 ps
   * - register outputs
     - +5,709.4 / +5,837.6, +101.9 / +51.1 ps
     - +5,735.7 / +5,849.7, +98.6 / +48.2 ps
     - +5,665.4 / +5,819.0, +130.4 / +58.6 ps
   * - logic cells, registers
     - 49,938, 12,865
     - 49,938, 12,865
     - 49,740, 12,865
   * - clock gates
     - 965
     - 965
     - 1,361
   * - cell area
     - 9,677 um2
     - 9,710 um2
     - 9,849 um2
   * - utilization of the L, placed / final
     - 53.9 / 56.0%
     - 54.0 / 56.1%
     - 54.4 / 56.6%
   * - SLVT share
     - 9.7%
     - 9.1%
     - 8.5%
   * - fills per 1,000 cycles, fill to cancel
     - 3,522, 12 cycles
     - 3,522, 12 cycles
     - 3,522, 12 cycles
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 95.87, 95.34%
     - 95.87, 95.34%
     - 95.90, 95.43%

F10's flow and port figures come from its ECO layout, and the 1.1 placement gave its placed
utilization. The clock gates count every ICG instance in the power table.

The VSS drop fell to 1.81%, which leaves 0.59 points against 2.4% where release 1.2 left 0.26.
Most of that came with the fresh layout of B1 (1.97%); the lower load took off the rest. The
worst VSS point moved from a bank 3 register to the clock leaves beside bank 3's macros.

Open and unchecked
------------------

* The mutant draw of the new sources holds survivor 10, the test enable of one SRAM gate inverted,
  which clocks an idle macro in the functional modes. Sign-off neither proved it harmless nor set
  it aside under its rule for idle RAM pins. Only an internal net shows it, so the SRAM gating
  check's second bad case puts it into the netlist and fails at cycle 1. It replaces release 1.2's
  survivor 18 in the count, which stays at 28 of 30. Survivor 5 is the slot-valid reset term, as
  before.
* The register gating estimates rest on a 19-cycle burst window.
* Global routing of R11 left 22 gcell edges over their adjusted capacity and R12 3, all with free
  tracks; detailed routing ended with no violation and sign-off's routing check passed.
* The 20 SRAM clock gates' own clock inputs read up to 63.7 ps at TT, over the 60 ps that holds
  at the clock pins of registers and macros. They hang on the tree's level above the leaves, as
  DR-21 placed them, where the stock tree has the same slew.
* The own SRAM gating check runs without cell delays, so it does not see a gate's setup or a
  glitch; sign-off's timing covers the gates' enables.
* In F13 the SLVT and view bad cases piped their reports through ``tee /dev/stderr``, which
  truncated the redirected logs of ``make own-checks-bad`` and ``make views-bad`` to their last
  cases, so each bad case was also run on its own. Commit 9431705 makes those
  pipes append.
* ``scripts/check_gds.py`` prints a nearest-shape location for each edge that does not lie on that
  edge (for example y = 91.260 for the north edge at 182.52 um). Only the count of shapes outside
  the L is judged, and that count was read as 0.
* No commercial power tool has read the activity, and the SRAM power rests on the kit's typical
  Liberty only, so every power and IR figure here is an estimate.
