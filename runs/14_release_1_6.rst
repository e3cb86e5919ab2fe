Release 1.6
===========

Release 1.6 is commit 69781c3, released by run F18. A rejected record now trips the gate when
software sets ``CONTROL[2]`` ``reject_trip`` and the trip is armed, with the new sticky cause bit
``TRIP_CAUSE[4]``. The change is made in metal alone, with the spare cells of release 1.5, on the
1.5 base layers. The 1.5 sources stay as released: the RTL, reference model and bench changes are
the patches in ``eco/patches``, applied by ``make`` to a copy under ``build/eco/src``, and the fix
is the scripted stage ``eco/reject_trip.tcl`` on a copy of the rebuilt, routed 1.5 database.
Ports, pins, outline, bump map, macro placement and abstract are those of 1.5, and every 1.5
target holds, with ``core_clk`` at 909 ps in ``func`` and ``func_sw_off``.

The function
------------

The register file gains ``reject_trip`` as bit 2 of its CONTROL register, and the threshold unit a
reject cause register beside the gap cause register, loaded with ``reject_trip`` and the OR of the
eight lanes' reject registers. The cause joins the other four behind the same ``trip_arm`` mask,
and TRIP_CAUSE grows to five bits. Each new register has a synchronous reset, as the design's
registers do, so a spare scan flop without a reset pin holds it. A reject reaches the trip
register at the same edge as a gap on that record, edge 3 after the take, and the first cancel
beat follows at edge 5. Synthesis of the patched RTL with the 1.5 script, the reference of the
fix's equivalence check, gave 50,990 cells and 12,722 registers, against 51,274 and 12,719 for
the 1.5 RTL. The layout keeps the 1.5 netlist and takes the difference from the spares.

The fix
-------

``make`` rebuilds the 1.5 final database, and the fix's first step compares its base layers with
the committed digest::

    BASE LAYERS PASS: build/flow/final.def equals runs/zuera_rg_base_layers.txt (instances 144698)

The stage reads ``eco/reject_trip.csv``, one row for each new gate: its kind, its inputs and the
pins it takes over. Nets are found by query from named registers, stepping from a pin to the cell
that drives its net (``u_threshold.tripped$_SDFF_PP0_/D>A1`` is the net on pin A1 of the cell
driving the D pin of ``tripped``) or to the one load of a given kind. All queries are resolved on
the 1.5 netlist before the first edit. Each gate's point is the mean of the cells it reads and
drives, and it takes a free spare of its kind from the nearest group of its domain. The stage
clears ``dont_touch`` on each used spare and on its group's two tie nets, moves the inputs off the
ties, connects the output, and sets the flag again on both (DR-35). It then destroys the wires of
the 61 touched nets and routes them again by incremental global and detailed routing, on M2 to M7
as in the 1.5 flow. No cell is placed, moved, resized or removed, and no fill is taken out. The
final step, extraction and GDS are the 1.5 scripts.

The 27 spares build five pieces of logic.

- The OR of the lane rejects. Lanes 0 to 3 are read at their reject registers' inverted outputs
  by NAND2 pairs. Lanes 4 to 7 are read at the outputs of their reject clamps, which are on the
  always-on side, by NOR2 pairs, so the fix makes no new crossing. An AOI22 gives the reject
  cause register's next state with ``reject_trip`` and the reset.
- ``reject_trip``. An OAI22 is the write mux of CONTROL bit 2, on the register file's own write
  enable of CONTROL, and a NAND2 and an inverter add the reset.
- ``TRIP_CAUSE[4]``. An OAI22 takes the masked cause or holds the bit until a trip clear, and an
  inverter and a NOR2 add the reset.
- The trip. The AND of the four old causes' complements feeds ``tripped`` and the new-trip term,
  and an inverter and a NOR2 add the complement of the masked reject cause to it. The new cause
  thus joins behind its own ``trip_arm`` mask (DR-39).
- The read data. Bits 2 and 4 of the register read take the new registers at the read mux, as
  the next section describes.

The three flops keep their 1.5 places in chain 5 (flops 270, 385 and 1,641 of 1,894), their clock
from an ungated leaf and their scan enable.

Timing of the new paths
-----------------------

In L1, the first table put the read of bit 2 and 4 behind the local read OR, as a gate and an
inverter between that OR and the read mux. The bit 2 read path then missed by 1.1 ps at SS on the
flow's extraction, and bit 4 kept 1.6 ps, under the flow's 5 ps margin::

    u_regs.request_addr[11]$_DFFE_PP_/QN -> _65538_ (OR3, address decode) -> _71038_ (OR5, local read)
        -> spare_056_inv1 -> spare_057_nor0 -> _78247_ (AO221) -> u_regs.access_rdata[2]$_SDFFE_PP0P_/D
    slack -1.1 (VIOLATED)

That path is the read mux's address decode, the latest input of the AO221 in front of the read
data register. The AO221's other product term takes the local data with the complement of the
configuration select, which comes from a register through two buffers. In L2 the new read joins
there: a NOR2 clears that select while CONTROL is addressed and ``reject_trip`` is set, which reads
the bit as one, and the late path keeps its 1.5 gates. Bit 4 joins the same way at its AOI21. The
worst paths through the used spares in L2, on the flow's extraction in func (``make
eco-reports``)::

    fix_paths func slow 27 setup_wns 93.6 hold_wns 75.3
    fix_paths func fast 27 setup_wns 497.9 hold_wns 34.3

The setup path is the trip's: the old cause AND, the fix's inverter and NOR2, then ``tripped``
and the trip number's increment. The hold path is from the ``reject_trip`` flop through the
CONTROL write mux back to itself. Both meet the flow's margins (5 ps setup, 10 ps hold) with room,
so no repeater or hold buffer was needed, and the same-cycle trip stands.

Bench and mutants
-----------------

The new tests are steps of the reserved and power runs, so the bench keeps its twelve runs (DR-36).
They check the trip at the ports: the first cancel beat of the top-priority venue must come exactly
five edges after the lane takes a tripping reject, and never for a reject that must not trip, with
the trip number, TRIP_CAUSE and the cancel round checked against the reference model. The reserved
run sets ``reject_trip`` and sends rejects of every cause on every lane, rejects with gaps, a reject
while already tripped, an unarmed step, a step with ``reject_trip`` clear, and CONTROL writes and
trip clears timed to the cycle around a reject. The power run adds rejects on lanes 4 to 7 while the
domain is on, as ready falls, while it is off and while it comes up. Runs that print figures keep
``reject_trip`` clear, and their figures did not change (3,515 fills per 1,000 cycles, 12 cycles
from fill to first beat). The twelve runs took 4.8 s in Verilator, against 5.0 s before.

Each new check was seen to fail on a hand-made mutant of the patched RTL, in copies outside the
repository: ``reject_trip`` stuck at 0, the cause a cycle late, the cause register bypassed,
TRIP_CAUSE[4] not sticky, not cleared by a trip clear, the ``trip_arm`` mask missing on the new
cause, CONTROL read without bit 2, the OR over lanes 0 to 3 only, ``reject_trip`` applied at the
trip register, ``reject_trip`` reset to 1, and a cause bit without a trip. ``make eco-bench-bad``
applies the bench patches without the RTL patch and expects the reserved run to fail at its first
step, which it does (in CI too)::

    eco-bench-bad: the reserved run failed on the 1.5 RTL as expected ([reject trip, underlying above 255 on lane 0] no trip, expected the first cancel beat 5 cycles after the take)

The front run M2 (sign-off's lock, design, bench, mutants and coverage on the patched sources)
passed: 29 of 30 mutants and 20 of 20 control mutants caught, 96.19% of lines and 95.56% of
branches covered. Its draw held no mutant of the new logic, and the survivor is release 1.5's (the
slot-valid reset term of bank 0).

Sign-off
--------

L2 was the first full sign-off run of ``signoff/zuera_rg_eco.toml``, with the RTL patch alone (the
bench patches came after it). Every check passed but record, since ``runs/signoff.csv`` had no row
for the configuration yet, and its frozen check counted 62 nets rerouted, from which the goal of at
most 74 was set::

    PASS  equiv        6 of 6 items passed, 321 s
    PASS  frozen       3 of 3 items passed, 336 s
    SIGNOFF FAIL zuera_rg_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The release run F18 started from a fresh clone of 69781c3 with an empty build folder.
``make signoff SIGNOFF_ARGS=--record`` took 48 min 35 s. It rebuilt release 1.5 to the committed
digest, signed it off, made and signed off the fix, and ran the own checks on both layouts and the
views from the fix::

    SIGNOFF PASS zuera_rg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: scan-shift reset-known power-cycle sram-gating clock-slew slvt-share check-floorplan check-spares
    BASE LAYERS PASS: build/flow/final.def equals runs/zuera_rg_base_layers.txt (instances 144698)
    Fix: 27 spares used, 61 nets rewired
    SIGNOFF PASS zuera_rg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: scan-shift reset-known power-cycle sram-gating clock-slew slvt-share check-floorplan check-spares-used
    POWER INTENT PASS: build/views/zuera_rg_netlist.upf against build/views/zuera_rg.v
    ABSTRACT RELEASE PASS: build/views/zuera_rg.lef equals the release 1.3 abstract

Sign-off's gate-level runs (gatesim) passed all twelve bench runs on the fix's final netlist, from
three random starts and from all ones, so the five-cycle trip of a reject holds in the layout's
netlist too. Then ``make port-slack``, ``make parasitics-gap``, ``make eco-parasitics-gap``,
``make eco-reports``, ``make check-base-layers check-base-layers-bad`` and every bad case
(``own-checks-bad``, ``eco-own-checks-bad``, ``views-bad``, ``check-power-sources-bad``,
``check-spares-bad``, ``compare-bad``, ``compare-proof-bad``, ``eco-bench-bad``) gave the expected
results. The fix's bad cases include a used spare's pin left on its tie and a used spare moved
(the spare check), and ``reject_trip``'s reset term cut in the fix's netlist (the reset-known run)::

    SPARES: the used-pin case failed as expected (used pin: spare_056_flop/D is on spare_056_tielo_net, the fix table has reject_trip_next)
    RESET KNOWN: failed as expected (CONTROL (0x002) read data is unknown in bits 2)

The release bars then ran in the same clone, first on release 1.5 and then on the fix, each with
nothing open::

    signoff run signoff/zuera_rg.toml --release       (23 min 35 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/zuera_rg_eco.toml --release   (23 min 46 s)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 246 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fix's lock item compares the locked limits file, which the configuration includes. The 1.5
configuration has a second item, which looks for the locked file of its own name, and sign-off
gives a configuration of another name no such item. The fix's nine goals are the three of the
locked limits (fills per 1,000 cycles 3,515, fill to first beat 12 cycles, die area 36,665 um2),
the burst power (71.7 mW against at most 77) and its own five: cells added, removed, resized and
moved 0, and 62 nets rerouted against at most 74.

Release 1.5 against 1.6
-----------------------

Sign-off figures of the fix in F18 against release 1.5 in F17.

======================================  ==================  ==================
Figure                                  1.5 (F17)           1.6 (F18)
======================================  ==================  ==================
Setup, func, SS / FF                    +38.9 / +256.1 ps   +39.0 / +255.7 ps
Setup, func_sw_off, SS / FF             +52.2 / +270.2 ps   +52.1 / +270.0 ps
Setup, scan_shift, SS / FF              +1,296.5 / +1,596.7 +1,296.4 / +1,597.0
Hold, SS / FF                           +28.2 / +10.9 ps    +28.2 / +10.9 ps
Clock skew, port skew                   33.2 / 17.0 ps      33.2 / 17.0 ps
Burst power at TT                       71.73 mW            71.73 mW
IR at peak, VDD / VDD_SW / VSS          1.53 / 0.41 / 1.88% 1.53 / 0.41 / 1.88%
Signal wire length                      499,947 um          500,475 um
Placed cells, cell area                 63,663, 9,903 um2   63,663, 9,903 um2
Registers in use                        12,719              12,722
Mutants, control mutants                29 of 30, 20 of 20  29 of 30, 20 of 20
Lines, branches covered                 96.19 / 95.56%      96.19 / 95.56%
Fills per 1,000 cycles, fill to beat    3,515, 12 cycles    3,515, 12 cycles
======================================  ==================  ==================

The fix
-------

=====================================  ===========================================================
Item                                   F18
=====================================  ===========================================================
Spares used                            27 in 11 always-on groups (6 inverters, 4 NAND2, 11 NOR2, 1
                                       AOI22, 2 OAI22, 3 scan flops)
Cells added, removed, resized, moved   0, 0, 0, 0
Nets rerouted                          62 (61 rewired, 24 of them new, and 1 moved by the router)
Layers changed                         M1 to M7, V1 to V6 (M1 only in V1 landings)
New paths, flow's extraction           setup +93.6 ps SS, hold +34.3 ps FF
Trip of a reject                       trip register at edge 3, first cancel beat at edge 5
Spares left, always-on                 202 inverters, 204 NAND2, 197 NOR2, 103 AOI22, 102 OAI22,
                                       104 XOR2, 104 buffers, 101 scan flops, 4 clamps
Router violations                      0
=====================================  ===========================================================

The layer comparison (``make route-layers``, ``runs/zuera_rg_eco_layers.txt``) reads the routed
wires of both DEFs net by net::

    layer  kind   nets   added um removed um vias added vias removed
    M2     metal    62    138.431     81.938        431          270
    M3     metal    55    220.530    109.254        473          244
    M4     metal    47    252.162     90.156        295          117
    M5     metal    31    349.540    140.264        155           36
    M6     metal    15     79.440     58.704         51           14
    M7     metal     4      0.768     32.448          6            2
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    layers unchanged: V0 V7 M8 V8 M9 V9 Pad

It is a report for the mask order, not a check. It compares the DEFs' wires and vias, not the
GDS, and takes no pin shapes, which the fix does not touch ([frozen] pins passed).

Not checked
-----------

- Sign-off's mutant draw on the patched RTL held no mutant of the new logic. The hand-made mutants
  above stand in, run in copies outside the repository.
- The reject cause register cannot be read, and the reset-known run sees it only through the trip.
  Its bad case cuts the reset term of ``reject_trip``, since a cut reset term of the cause register
  alone is hidden by the lane reject registers, which reset too.
- The bench tests the clamps of lanes 4 to 7 only as the RTL models them, where the lanes are in
  reset while the domain is off. The power-cycle run on the fix's netlist watches the reject clamps
  that the fix reads, and a one-off run with one of them held open failed as it should.
- The fix's incremental global route prints no overflow figure.
- The SRAM views are typical only, so the power, IR and SRAM path figures are estimates.

Open items of release 1.5 that stay open: the slot-valid reset survivor of bank 0, the crossbar
mutant that sign-off's draw has not held, the bank comparison with 1.3 by simulation only, the
largest distance to a spare of 18 to 21 um always-on, the VSS IR margin of 0.52 points, and the
bench's ``core_clk`` of 910 ps on its 1 ps grid.
