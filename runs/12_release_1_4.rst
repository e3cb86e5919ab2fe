Release 1.4
===========

Release 1.4 is commit 3154cba, released by run F15. It is the release 1.3 block at 1.1 GHz:
``core_clk`` at 909 ps in ``func`` and ``func_sw_off``, closed at SS and FF, with the same
function, interface, outline, pins, bump map, macro placement and abstract. ``reg_clk`` and scan
shift stay at 10 ns, and the port budgets keep their absolute values (lanes 450 ps, credit links
350 ps, register port 4 ns).

The period changed in the limits, ``design.json`` and both functional constraint files in one
commit (b8a5219), so that the bench, gate-level runs, mutants and power activity run at 909 ps
(DR-28).

Trial
-----

The routed 1.3 database timed at 909 ps without re-optimization missed by 71.5 ps over 667
endpoints, mostly in the lane queues, bank control, threshold unit and multipliers, with 92 clock
gate enables below zero. T1 took the 1.3 RTL through synthesis and placement at 909 ps with scan
flops, clock gates, derates and uncertainty in:

* synthesis: 50,879 cells and 12,865 registers. Its worst estimate, with ideal clocks and wires by
  fan-out, ran from ``u_bank1.s3_kind[1]`` to ``u_threshold.decrement_fills[16]`` through about
  1,013 ps of logic (-154.1 ps).
* placement at SS (``make timing-classes``): WNS -12.8 ps, TNS -26.1 ps, 5 endpoints, well within
  the -45 ps (5% of the period) that the tree and routing may start from::

      class bank control,      2 endpoints, worst  -6.1 ps  u_bank0.select_read -> u_bank0.res_saturated
      class multipliers,       1 endpoints, worst  -0.9 ps  u_bank3.u_fill_queue.entries[0][32] -> u_bank3.u_multiplier.high_partial[23]
      class threshold unit,    2 endpoints, worst -12.8 ps  u_threshold.check_class[1] -> u_threshold.class_cause

* T1 went on through the tree and routing unchanged. The flow's repair met 909 ps with +21.1 ps
  at SS, and sign-off's slack check (``--only slack,electrical``) read +25.8 ps setup and +11.3 ps
  hold. ``make port-slack`` on that run gave the lane inputs +36.8 ps at SS and +13.8 ps of hold
  at FF. Classes under 60 ps on T1's final layout (``make timing-classes CLASSES_STAGE=final
  SLACK_BOUND=60``)::

      class bank control,          13 endpoints, worst 35.0 ps
      class clock gate enables,    67 endpoints, worst 48.9 ps
      class crossbar,               3 endpoints, worst 53.1 ps
      class lane queues,          178 endpoints, worst 28.4 ps
      class lane registers,         9 endpoints, worst 31.2 ps  lane7_valid -> u_lane7.in_ready
      class multipliers,           34 endpoints, worst 35.3 ps
      class threshold unit,        38 endpoints, worst 21.1 ps  u_bank0.s3_kind[0] -> u_threshold.decrement_delta[32]

  The 1.3 design would thus close at 909 ps on repair alone, with SLVT on 11.5% of instances. The
  RTL was still changed at the cause of each long path, for margin and to take repair off the
  paths that cross the die.

Clock tree
----------

Every clock gate, the wrappers' and synthesis's, is now the LVT ``ICG`` cell, sized before the
tree to its pin and wire load (``flow/clock_gate_sizes.tcl``). A gate takes the smallest size whose
rising output slew at SS stays within 40 ps behind a 40 ps input, read off the kit's SS Liberty,
which was the median slew of the buffer-driven register pins in T1's tree. Gates whose load is
beyond the largest size get a tree of their own and are sized to it afterwards. In T1 the 1,361
RVT ``ICGx1`` gates gave their registers a median slew of 62.0 ps at SS (p90 67.9, max 71.7), against
39.2 ps behind buffers, and 579 of them drove a buffer that the tree builder had added below them.
With the sizing (trial run on the 1.3 RTL) the gated register pins read a median of 35.3 ps (max
48.4) and arrived at a median of 293.9 ps against 298.2 ps for buffer-driven ones, so the tree
builder balanced the two.

The first sizing script read the gate's output slew from the timer before the tree, where the
unbuffered clock net gives every gate an input slew of several nanoseconds, and put 1,046 gates on
the largest size. The second read the net's capacitance in farads and its wire twice after the
tree. The committed script takes the pin capacitance from the timer and the wire from the half
perimeter.

After the tree each SRAM's gates may take their clock from the leaf net or one or two levels up,
whichever evens out setup into the macro with setup out of its read data (DR-24). C1, on the 1.3
RTL, moved the four closed-bucket macros two levels up (119 to 131 ps earlier), which put their
gates on the root trunk. The trunk's far branches raised its slew at TT to 102 ps at the domain
clock gate and 133.6 ps at those SRAM gates, and the own clock slew check failed on the domain gate
(77.0 ps). A macro whose worse side keeps a tenth of the period now stays, and no gate takes a net
whose driver stands over 30 um away (53040e6). With the bank's enables from flops (below) every
macro kept over a tenth of the period on both sides in C3, C4, F14 and F15, and none moved.

RTL
---

Each long path of T1 was changed at its cause, with the latency kept at 12 edges and no stage
added (DR-26). The locked bench passed on each change with 3,515 fills per 1,000 cycles and 12
cycles from fill to cancel, as on the 1.3 RTL at 909 ps.

* Lanes (93625ce, DR-25): the next ready and idle are prepared from flops for valid low and high
  and for a take or none, and valid and the take select just before the D pin. The queue keeps
  entries in their slots with an order register, so the crossbar's take reaches 18 flops a lane
  instead of 170, and synthesis gates one set of six order flops on the take where it had gated
  all 164 entry flops behind 24 late gates. At placement the lane valid inputs moved from +3.4 to
  +33.5 ps to +185.0 to +260.0 ps.
* Banks (9708bca, DR-24): every SRAM enable is a flop decided a cycle ahead. The multiplier's
  partial products start at the fill queue, which recodes the delta into radix-4 digits, and stage
  1 registers a sum and a carry word. RETIRE takes the ones' complement of the closed word, the
  two older forwarded words are chosen a stage early (the loop became result register, 2:1 mux,
  adders), and saturation is found from the operands. At placement bank control moved from -6.1 to
  +34.2 ps, the multipliers from -0.9 to +90.4 ps and the closed-bucket read data from +34.6 to
  +412.0 ps, and synthesis gave 12,561 registers against 12,865 (C2).
* Threshold unit (0c32783): masked adder trees for the firm and decrement sums, the class
  registered one-hot, and a cause register for each compare. Synthesis put the unit's worst at
  -23.5 ps against -154.2 ps.

The bank and threshold changes were compared with their 1.3 versions outside the project: the bank
by a lock-step simulation of both on random traffic (12 seeds of 200,000 to 300,000 cycles) and a
proof of the update stage, the lane by a proof of equal outputs from reset while the crossbar
takes at most one head entry a cycle, and the threshold unit by a random simulation of 1.2 million
cycles and a combinational proof against a hand-retimed 1.3 copy. None of these is in the
repository, and sign-off's equivalence check compares only the RTL with the netlists.

A crossbar change was tried and left out. Each arbiter's two round-robin searches became picks from
a priority matrix, which gained about 30 ps on ``queue_take`` in a synthesis of the crossbar alone.
In C4 (C3 with the threshold unit and that crossbar) sign-off's mutant check fell to 25 of 30
against a bar of 85%: mutant 13, the second-round pick stuck at 0 in ``crossbar_arbiter.sv``,
survived the locked testbench, because a lane whose second entry waits a cycle longer still gives
correct results. A later form of the change folded both rounds into one pick, which also removed
that mutant from the draw. Neither was taken, because the first showed a part of the crossbar
that the testbench does not observe and the second changed the design where the test was weak.
The crossbar stays as in 1.3, whose paths met with +30.8 ps at SS in C3's flow.

Runs
----

Each candidate was built from an empty build folder with ``make synth place final`` and, where
named, ``make signoff``.

* T1, the trial: the 1.3 RTL at 909 ps (b8a5219), above.
* C1: the LVT and sized clock gates, SRAM clocks from both sides and the 77 mW goal on the 1.3 RTL
  (3360e67), fully signed off. Every sign-off check passed but ``record``, at +5.7 ps setup and
  +11.0 ps hold, with ``power_mw`` 71.97 against 77. The own clock slew check failed at the domain
  clock gate (above).
* C2: C1 with the bank's change (2a1f7d0), routed only: +27.7 ps in the flow.
* C3: C2 with the lanes' change and the SRAM clock rule (53040e6), fully signed off. Every sign-off
  check passed but ``record``, at +33.1 ps setup and +11.1 ps hold, 71.22 mW, and every own check
  passed.
* C4: C3 with the threshold unit and the crossbar change, fully signed off: mutants 25 of 30 (the
  crossbar, above), and the floorplan check reported one scan link missing. Placement repair had put
  a ``CKINVDCx20`` on the link from ``u_bank2.inc_contracts[0]`` to ``inc_contracts[3]``, and the
  check followed only ``INV`` masters. The chain shifted in the scan shift simulation. The check
  and the switched region's buffer rule now count the kit's clock inverters (6a819b8).
* C5: F14's placement with the trunk rule below (3154cba), routed only: +27.1 ps in the flow and
  53.5 ps at the domain gate's input at TT.
* F14, the first release run: a fresh clone of 74a728b with an empty build folder and ``make
  signoff SIGNOFF_ARGS=--record``. Sign-off passed every check (29, +27.5 ps setup, +11.3 ps hold,
  71.08 mW) and the views passed, but the own clock slew check failed at the domain clock gate's
  input, 63.0 ps at TT (below).
* F15, the release run: a fresh clone of 3154cba with an empty build folder, ``make signoff
  SIGNOFF_ARGS=--record``, ``make port-slack``, ``signoff run signoff/zuera_rg.toml --release``,
  and every bad case.

The domain clock gate's input
-----------------------------

The domain clock gate of lanes 4 to 7 has a tree of its own, so the tree builder hangs it high up.
In F14 it sat at the far end of the trunk that feeds the eight first-level buffers, a BUFx12 that
carried 53 fF, 41.5 fF of it wire, and its clock input read 80 ps at SS and 63.0 ps at TT. In C3 the
same pin had read 58.2 ps. After the tree, the driver of every net that brings a gate's clock input
over 70 ps at SS now becomes a BUFx24. Only that trunk qualified, and on F14's placement (C5) the
pin read 53.5 ps at TT.

F15
---

F15's ``make signoff SIGNOFF_ARGS=--record`` took 29 minutes 45 seconds and ended::

    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS zuera_rg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: scan-shift reset-known power-cycle sram-gating clock-slew slvt-share check-floorplan
    CLOCK SLEW PASS: func: 1094 leaf gate and macro clock pins within 60 ps at TT, worst 53.5 ps
    SRAM GATING PASS: 20 pins in 11411 cycles, 76828 edges for 76828 enabled accesses, 151392 pin cycles held
    POWER INTENT PASS: build/views/zuera_rg_netlist.upf against build/views/zuera_rg.v
    RECEIVERS PASS: 120 ports, 60 received on VDD_SW in PD_SW, 60 on VDD outside it
    ABSTRACT RELEASE PASS: build/views/zuera_rg.lef equals the release 1.3 abstract

The release check then passed with nothing open in 19 minutes 7 seconds::

    PASS  frozen       4 of 4 items passed, 149 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every bad case failed as expected in the clone, on the final netlist and on the placed one: scan
shift (a cut chain), reset known, power cycle (an open clamp, the domain clock running), SRAM
gating (a read gate held open, a write gate's test enable held high), clock slew (a leaf buffer
taken out, 171.9 ps), SLVT share and floorplan, then ``make views-bad`` (with the new released
abstract case) and ``make check-power-sources-bad``.

The goal item read ``power_mw: 71.18 (at most 77)``. The route report gives the SRAM clocks and
the gate enables in func (no macro moved)::

    SS: macro clock pins 245.2 to 318.4 ps, bank registers 206.5 to 277.4 ps, slew 36.4 to 48.6 ps
        setup into the macros at least +250.6 ps, gate enables +399.2 ps, read data +333.4 ps,
        macro input hold at least +91.0 ps
    FF: macro input hold at least +19.9 ps
    gate_enables func slow 1094 enables, 0 below zero, worst 41.8 ps at clockgate$_430/ENA

Before and after
----------------

Sign-off figures of F13 (release 1.3, 1 ns) and F15 (release 1.4, 909 ps), unless the row names
the flow's route report or ``make port-slack``. TNS was 0 in every mode and corner of both, in
sign-off and in the route report. Power is at TT over the burst window of the workload (7,146 to
7,165 ns at 1 ns, 6,705 to 6,723 ns at 909 ps), split from sign-off's per-instance table, with
the SRAM rows including their leakage.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 (F13)
     - 1.4 (F15)
   * - ``core_clk`` in func and func_sw_off
     - 1,000 ps
     - 909 ps
   * - setup func, SS / FF
     - +26.8 / +288.7 ps
     - +35.7 / +238.9 ps
   * - setup func_sw_off, SS / FF
     - +26.8 / +298.9 ps
     - +35.7 / +238.4 ps
   * - setup scan_shift, SS / FF
     - +1,292.0 / +1,595.3 ps
     - +1,328.9 / +1,614.8 ps
   * - hold, every mode, SS / FF
     - +20.6 / +11.2 ps
     - +29.2 / +11.3 ps
   * - flow's own setup SS, hold FF
     - +19.5, +12.1 ps
     - +27.1, +11.8 ps
   * - clock latency (sign-off's mean at SS), route report's range at SS
     - 267.4 ps, 229.0 to 371.5 ps
     - 234.9 ps, 204.5 to 318.4 ps
   * - clock skew, port skew, clock-pin slew at TT
     - 46.4, 17.3, 45.3 ps
     - 33.9, 13.9, 32.2 ps
   * - SRAM and gate clock pins at TT (own check)
     - 49.4 ps, SRAM gate inputs 63.7 ps
     - 53.5 ps, SRAM gate inputs 52.6 ps
   * - gate enables below zero at SS, worst (route report)
     - not reported
     - 0 of 1,094, +41.8 ps
   * - SRAM setup in, gate enable, read data at SS (route report, worst)
     - not reported
     - +250.6, +399.2, +333.4 ps
   * - SRAM input hold, SS / FF (route report, worst)
     - +95.1 / +20.8 ps
     - +91.0 / +19.9 ps
   * - lane inputs, setup SS / FF, hold SS / FF
     - +72.8 / +288.7, +34.7 / +14.9 ps
     - +72.4 / +263.4, +50.5 / +14.8 ps
   * - reserved inputs
     - +142.4 / +348.7, +39.6 / +19.7 ps
     - +72.4 / +263.4, +67.5 / +25.5 ps
   * - lane ready outputs
     - +175.0 / +328.2, +152.3 / +73.7 ps
     - +83.5 / +238.9, +176.3 / +86.9 ps
   * - link outputs
     - +189.9 / +363.7, +99.4 / +44.1 ps
     - +91.6 / +292.1, +103.0 / +44.1 ps
   * - credit inputs
     - +372.5 / +508.7, +70.4 / +20.5 ps
     - +290.9 / +417.9, +67.8 / +21.3 ps
   * - register port inputs
     - +5,701.9 / +5,845.3, +46.1 / +13.8 ps
     - +5,723.6 / +5,849.1, +44.7 / +11.9 ps
   * - register port outputs
     - +5,665.4 / +5,819.0, +130.4 / +58.6 ps
     - +5,720.7 / +5,850.7, +113.7 / +53.3 ps
   * - logic cells, registers, clock gates
     - 49,740, 12,865, 1,361
     - 51,157, 12,719, 1,094
   * - cell area, placed instances
     - 9,849 um2, 62,457
     - 9,746 um2, 62,278
   * - utilization placed, routed
     - 54.4%, 56.6%
     - 54.7%, 56.2%
   * - SLVT share
     - 8.5%
     - 4.8%
   * - power in the burst
     - 62.2 mW (62.2 pJ a cycle)
     - 71.2 mW (64.7 pJ a cycle)
   * - 8 SRAM 64x64
     - 37.4 mW
     - 45.0 mW
   * - 4 SRAM 256x64
     - 0.5 mW
     - 0.5 mW
   * - flops
     - 11.1 mW
     - 11.2 mW
   * - clock buffers
     - 5.5 mW (947)
     - 4.8 mW (329)
   * - clock gates
     - 1.1 mW
     - 1.3 mW
   * - other logic
     - 6.6 mW
     - 8.3 mW
   * - leakage (in the rows above)
     - 1.66 mW
     - 1.63 mW
   * - IR drop at peak VDD, VDD_SW, VSS (limit 2.4%)
     - 1.58, 0.36, 1.81%
     - 1.59, 0.29, 1.94%
   * - fills per 1,000 cycles, fill to cancel
     - 3,522, 12 cycles
     - 3,515, 12 cycles
   * - mutants all, control
     - 28 of 30, 20 of 20
     - 27 of 30, 18 of 20
   * - coverage lines, branches
     - 95.90%, 95.43%
     - 96.19%, 95.56%

The clock buffers fell from 947 to 329, because the sized gates now drive their registers where
the tree builder had put a buffer below 579 RVT ``ICGx1`` gates in T1. The lane input setup at SS
is the reserved bits' OR into ``input_reserved``, +72.4 ps against the valid path's +72.8 ps in
1.3. The link outputs lost most, from +189.9 to +91.6 ps at SS. Their worst path runs from the
core reset synchronizer to ``link3_valid``. The 64x64 SRAMs draw 45.0 mW, 20% more than in F13
against the clock rate's 10%. C1, on the 1.3 RTL, already read 45.0 mW, so the rise is not the
bank's change. The burst window's SRAM activity was not broken down further.

Unchecked and open
------------------

* The mutant draw of F15 leaves five survivors on the locked testbench (README, Open items). The
  draw changes with the RTL, so the survivors differ from F13's. Mutant 9, an inverted term of
  the lane's prepared ready, was proved equivalent, which marks a redundant term in that logic.
* The lane, bank and threshold changes were compared with 1.3 only outside the project (above).
* ``make parasitics-gap`` was not run on F15. The flow's extraction read 8.6 ps less setup slack
  than sign-off at SS (+27.1 against +35.7 ps).
* The own checks that simulate the netlist (scan shift, reset known, power cycle, SRAM gating)
  run without cell delays, with core_clk at 1 ns in their benches, not at 909 ps.
* The register gating estimates of 1.3 were not made again at 909 ps.
