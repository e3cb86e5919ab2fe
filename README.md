# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.1 GHz (909 ps) at SS (0.63 V,
100 C), with lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_routed.png" alt="Routed layout of release 1.4" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges.

**Release 1.4**, commit 3154cba, run F15: the release 1.3 block at 1.1 GHz. `core_clk` runs at
909 ps in func and func_sw_off and is closed at SS and FF, with the function, interface, outline,
pins, bump map, macro placement and abstract of release 1.3. The long paths were changed at their
cause in the lanes, banks and threshold unit, with the latency kept at 12 cycles, and every clock
gate is LVT and sized to its load before the clock tree
([doc/specification.rst](doc/specification.rst), sections Lane stages, Arbiter and stages,
Threshold unit and trip, and Clock tree). The LEF that `make views` wrote is byte for byte
release 1.3's, which `make views` now checks, and sign-off found no change in ports, pin shapes,
die, core or macro placement against release 1.2's layout. The timing models are new. The release
run (F15 in [runs/runs.rst](runs/runs.rst), record [runs/12_release_1_4.rst](runs/12_release_1_4.rst))
started from a fresh clone with an empty build folder. `make signoff` gave SIGNOFF PASS with
every one of the project's own checks passing, `signoff run signoff/zuera_rg.toml --release` then
passed with nothing open, and `make views` wrote and read back every view. Release 1.3 (commit
920e3a3) remains the 1.0 GHz part. The function includes release 1.2's interface change: a lane
rejects a record with any of the reserved bits 46:32 set, so senders must drive the 120 inputs
`lane*_data[46:32]` to zero and the top level must connect them
([doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst)).

## Targets

Every figure below comes from sign-off in run F15 on the release 1.4 sources, unless the row says
otherwise. The requirements are those of release 1.3 with `core_clk` at 909 ps.

| Target | Required | Measured |
|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +35.7 ps SS, +238.9 ps FF |
| Setup, func_sw_off | slack >= 0 at SS and FF, `core_clk` 909 ps | +35.7 ps SS, +238.4 ps FF |
| Setup, scan_shift | slack >= 0 at SS and FF, both clocks 10 ns | +1,328.9 ps SS, +1,614.8 ps FF |
| Hold, every mode | slack >= 0 at SS and FF | +29.2 ps SS, +11.3 ps FF |
| Flow's own timing, func | met with its 5 ps setup and 10 ps hold margins | setup +27.1 ps SS, hold +11.8 ps FF |
| SLVT share of instances (own check) | at most 35% | 4.8% |
| Lane input budget, lane inputs | 450 ps | worst setup +72.4 ps SS, +263.4 ps FF; hold +50.5 ps SS, +14.8 ps FF |
| Lane input budget, of those the reserved inputs | 450 ps | worst setup +72.4 ps SS, +263.4 ps FF; hold +67.5 ps SS, +25.5 ps FF |
| Lane input budget, lane ready outputs | 450 ps | worst setup +83.5 ps SS, +238.9 ps FF; hold +176.3 ps SS, +86.9 ps FF |
| Credit link output budget, link outputs | 350 ps | worst setup +91.6 ps SS, +292.1 ps FF; hold +103.0 ps SS, +44.1 ps FF |
| Credit link output budget, credit inputs | 350 ps | worst setup +290.9 ps SS, +417.9 ps FF; hold +67.8 ps SS, +21.3 ps FF |
| Register port budget, inputs | 4 ns | worst setup +5,723.6 ps SS, +5,849.1 ps FF; hold +44.7 ps SS, +11.9 ps FF |
| Register port budget, outputs | 4 ns | worst setup +5,720.7 ps SS, +5,850.7 ps FF; hold +113.7 ps SS, +53.3 ps FF |
| Clock gate enables, against their own gate's clock (flow's route report) | slack >= 0 | 1,094 enables, none below zero, worst +41.8 ps SS |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,515 |
| Power of the cancel burst at TT (specification's bound of 70 pJ a cycle) | at most 77 mW | 71.2 mW (62.2 mW at 1.0 GHz in release 1.3) |
| Static IR drop at 1.25 times peak (71.2 mW peak) | under 3% | VDD 1.99%, VDD_SW 0.37%, VSS 2.42% |
| Power-down and power-up, four-state, routed netlist (own check) | no unknown passes a clamp, domain clock still while off | pass, 378 cycles, 353 clamps, 1,368 flops forced unknown, clock still in 165 cycles off |
| SRAM clock gating in the workload, routed netlist (own check) | each macro clock pin rises only with its enable, and with every enable | pass, 20 pins, 11,411 cycles, 76,828 edges for 76,828 enabled accesses |
| Clock-pin slew at TT, SRAM and clock gate pins (own check; sign-off judges the registers') | at most 60 ps | 53.5 ps worst, at the domain clock gate's input; the SRAM gates' own inputs read at most 52.6 ps |
| Size | about 50,000 cells | 51,157 logic cells, 12,719 registers, 1,094 clock gates |
| Utilization | 52% starting, outline fixed | 54.7% placed, 56.2% routed |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2, no shape outside the L; ports, pins, die, core and macros as in release 1.2 |

The port rows give the worst slack of each group of ports in func (`make port-slack` on F15's
sign-off layout and parasitics, [runs/zuera_rg_ports.txt](runs/zuera_rg_ports.txt)).
Sign-off judges IR at the peak load against 3% / 1.25 = 2.4% (VDD 1.59%, VDD_SW 0.29%, VSS
1.94%); the table gives those figures times 1.25. Clock skew was 33.9 ps, port skew 13.9 ps and
the clock-pin slew 32.2 ps at TT (limit 60 ps). Global routing left 22 gcell edges over their
adjusted capacity, all with free tracks, and the detailed router ended with no violation. The SRAM
views are typical only, so every figure on a path through them, and the power and IR figures, are
estimates. Flat timing across a hierarchy does not apply, since the block is flat. The flow's own
figures come from F15's route report ([runs/zuera_rg_route.txt](runs/zuera_rg_route.txt)).

## Release history

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | afe6758 | F7 | First sign-off of the full design, with hand-off views |
| 1.1 | 45c3cfb | F9 | Hand-off corrections: nothing of the layout beyond the outline, the switched lanes' inputs received on VDD_SW, power intent for the flat netlists, scan shift timing models, a check that the domain clock stops while off |
| 1.2 | 27e9215 | F10 | Records with any of the reserved bits 46:32 set are rejected at decode, as a functional ECO on the routed 1.1 layout. Interface change: the 120 reserved inputs are read and timed, and senders drive them to zero |
| 1.3 | 920e3a3 | F13 | The 1.2 change folded into the sources and the outline fixed as figures. Power of the cancel burst from 81.9 to 62.2 mW by SRAM clock gates and register load enables. Abstract unchanged, timing models new |
| 1.4 | 3154cba | F15 | 1.1 GHz speed grade: `core_clk` at 909 ps, long paths changed at their cause in the lanes, banks and threshold unit, LVT clock gates sized to their load, SRAM clocks placed from both sides. Function, interface and abstract unchanged, timing models new |

Each release rebuilds from its commit, since every result comes from the committed files. Check
out the release's commit from the table and run `make signoff` there. At 27e9215, `make signoff`
builds and signs off release 1.1 and then the 1.2 ECO on its layout. Sign-off compares each
project with the limits that are locked now, so on a commit of release 1.3 or earlier its lock
item reports that the project's limits give `core_clk` a period of 1.0 ns where the locked ones
give 0.909 ns; every other check judges that release at its own period.

## Open items

- Sign-off's mutant check passed with 27 of 30 and 18 of 20 control mutants caught on the locked
  testbench, and five mutants survive it: the slot-valid reset term in bank 0 (equivalent, as
  argued in [runs/07_closure.rst](runs/07_closure.rst), but not proved), `s2_rotation_last` of bank
  3 stuck at 1, `s1_last` of bank 2 stuck at 1, bit 1 of the sweep's RETIRE spacing in bank 0 stuck
  at 0, and a slot-valid group's load enable in bank 3 inverted. The locked testbench cannot take a
  new test, and the other four were not analyzed further in this release
  ([runs/12_release_1_4.rst](runs/12_release_1_4.rst)).
- A crossbar change that sped up `queue_take` was left out, because a mutant of it (the
  second-round pick stuck at 0) survived the testbench: a fill that waits a cycle longer still
  gives correct results, so the testbench does not observe the second round's throughput.
- The SRAM clock gates' own inputs, listed at 63.7 ps of slew at TT in release 1.3, read at most
  52.6 ps in F15, so that item is closed. The tightest gate input is the domain clock gate's, at
  53.5 ps, after its trunk's driver was raised to a BUFx24.
- The changed lanes, banks and threshold unit were compared with their 1.3 versions by random
  simulation and partial proofs outside the project, not by a full sequential proof; sign-off's
  equivalence check compares the RTL with the netlists only.
- VSS drops 1.94% at peak load against the 2.4% limit, 0.46 points of margin where release 1.3
  kept 0.59, since the burst draws 71.2 mW against 62.2 mW.
- The 64x64 SRAMs draw 45.0 mW in the burst at 909 ps, against 37.4 mW at 1 ns, more than the
  clock rate's 10% accounts for, already with the 1.3 RTL (run C1). The activity in the 18 ns burst
  window was not broken down further.

## Hand-off views

`make views` writes these into `build/views/` from the final layout and reads each one back
with the tool that would use it. [doc/integration.rst](doc/integration.rst) describes them.

| View | File |
|---|---|
| GDS with the macros merged, top cell `zuera_rg` | `zuera_rg.gds` |
| LEF abstract of the L, nothing in the notch | `zuera_rg.lef` |
| Liberty timing models of func at SS, TT and FF, which also serve func_sw_off | `zuera_rg_{slow,typical,fast}.lib` |
| Liberty timing models of scan_shift at SS, TT and FF | `zuera_rg_scan_shift_{slow,typical,fast}.lib` |
| Routed netlist, without and with physical cells | `zuera_rg.v`, `zuera_rg_physical.v` |
| SPEF for each corner | `zuera_rg_{slow,typical,fast}.spef` |
| Stand-alone SDC for each mode and corner | `zuera_rg_{func,func_sw_off,scan_shift}_{slow,typical,fast}.sdc` |
| UPF for VDD and VDD_SW, for the RTL | `zuera_rg.upf` |
| UPF for VDD and VDD_SW, for the flat netlists | `zuera_rg_netlist.upf` |

## Building

The project needs the machine's `signoff` command, the ASAP7 kit with OpenROAD-flow-scripts
under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make place` | the floorplan and global placement with scan stitched, `build/flow/placed.def` |
| `make final` | clock tree, routing, timing ECO and GDS: `build/flow/final.{def,v,gds}` |
| `make views` | the hand-off views in `build/views/`, each read back |
| `make signoff` | the layout, every sign-off check, then the project's own checks and the views |
| `make port-slack` | worst slack of each port group on the last sign-off run, in `runs/zuera_rg_ports.txt` |
| `make parasitics-gap` | the flow's extraction against the last sign-off run's, endpoint by endpoint |
| `make model` | the two protocol models (not in CI) |
| `make ci` | the test command: `bash .ci/run` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and
a stage runs again only when the content of one of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, supplies and test for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the run table and a record of each run that decided something
