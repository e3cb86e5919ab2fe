# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C), with
lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_eco_routed.png" alt="Routed layout of release 1.2" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges.

The sources hold the function of release 1.2, in which a lane rejects a record with any of the
reserved bits 46:32 set. The 120 inputs `lane*_data[46:32]` are read and timed at the lane
budget, so senders must drive them to zero and the top level must connect them
([doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst)).
`make signoff` builds one design from the sources and signs it off with
`signoff/zuera_rg.toml`. The outline, pins, bumps and macro placement stay those of release 1.2,
and sign-off compares the ports, pins, outline and macro placement with its final layout. Release
1.3, which lowers the power of the cancel burst by gating the SRAM clocks, is in progress. The
release run of 1.2 (F10 in [runs/runs.rst](runs/runs.rst), record
[runs/10_release_1_2.rst](runs/10_release_1_2.rst)) gave SIGNOFF PASS from a fresh clone with
every one of the project's own checks passing, and its figures stand below until the next
release run.

## Targets

Every figure below comes from release 1.2's sign-off in run F10 on commit 27e9215, sign-off's
unless the row says otherwise.

| Target | Required | Measured |
|---|---|---|
| Setup, func | slack >= 0 at SS and FF | +29.8 ps SS, +277.5 ps FF |
| Setup, func_sw_off | slack >= 0 at SS and FF | +29.8 ps SS, +287.1 ps FF |
| Setup, scan_shift | slack >= 0 at SS and FF | +1,265.1 ps SS, +1,582.8 ps FF |
| Hold, every mode | slack >= 0 at SS and FF | +23.4 ps SS, +11.0 ps FF |
| Flow's own timing, func | met with its 5 ps setup and 10 ps hold margins | setup +19.1 ps SS, hold +11.4 ps FF |
| SLVT share of instances (own check) | at most 35% | 9.7% |
| Lane input budget, lane inputs | 450 ps | worst setup +42.0 ps SS, +277.5 ps FF; hold +51.3 ps SS, +15.6 ps FF |
| Lane input budget, of those the reserved inputs | 450 ps | worst setup +239.8 ps SS, +387.6 ps FF; hold +51.3 ps SS, +15.6 ps FF |
| Lane input budget, lane ready outputs | 450 ps | worst setup +119.9 ps SS, +308.2 ps FF; hold +118.2 ps SS, +62.7 ps FF |
| Credit link output budget, link outputs | 350 ps | worst setup +186.8 ps SS, +373.8 ps FF; hold +86.4 ps SS, +37.6 ps FF |
| Credit link output budget, credit inputs | 350 ps | worst setup +381.9 ps SS, +509.8 ps FF; hold +56.9 ps SS, +17.4 ps FF |
| Register port budget, inputs | 4 ns | worst setup +5,716.1 ps SS, +5,850.8 ps FF; hold +42.2 ps SS, +12.8 ps FF |
| Register port budget, outputs | 4 ns | worst setup +5,709.4 ps SS, +5,837.6 ps FF; hold +101.9 ps SS, +51.1 ps FF |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,522 |
| Static IR drop at 1.25 times peak (81.7 mW peak) | under 3% | VDD 2.16%, VDD_SW 0.44%, VSS 2.67% |
| Power-down and power-up, four-state, routed netlist (own check) | no unknown passes a clamp, domain clock still while off | pass, 378 cycles, 353 clamps, 1,320 flops forced unknown, clock still in 165 cycles off |
| Size | about 50,000 cells | 49,938 logic cells, 12,865 registers |
| Utilization | 52% starting | 52% by sizing, 53.9% placed, 56.0% after the ECO |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2, no shape outside the L |
| ECO on the 1.1 layout (goals) | no 1.1 cell moved, removed or resized; at most 205 cells added and 419 nets rerouted | 0 moved, 0 removed, 0 resized, 195 added, 375 rerouted |

The port rows give the worst slack of each group of ports in func (`make port-slack` on F10's
sign-off layout and parasitics, [runs/zuera_rg_ports.txt](runs/zuera_rg_ports.txt)).
Sign-off judges IR at the peak load against 3% / 1.25 = 2.4% (VDD 1.73%, VDD_SW 0.35%, VSS
2.14%); the table gives those figures times 1.25. Clock skew was 42.2 ps, port skew 10.4 ps and
the clock-pin slew 47.0 ps at TT (limit 60 ps). Release 1.2's incremental routing ended with no
fault and printed no overflow figure, and the detailed router ended with no violation. The SRAM
views are typical only, so every figure on a path through them, and the power and IR figures, are
estimates. Flat timing across a hierarchy does not apply, since the block is flat. The flow's own
figures come from F10's route report ([runs/zuera_rg_eco_route.txt](runs/zuera_rg_eco_route.txt)).

## Release history

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | afe6758 | F7 | First sign-off of the full design, with hand-off views |
| 1.1 | 45c3cfb | F9 | Hand-off corrections: nothing of the layout beyond the outline, the switched lanes' inputs received on VDD_SW, power intent for the flat netlists, scan shift timing models, a check that the domain clock stops while off |
| 1.2 | 27e9215 | F10 | Records with any of the reserved bits 46:32 set are rejected at decode, as a functional ECO on the routed 1.1 layout. Interface change: the 120 reserved inputs are read and timed, and senders drive them to zero |

Each release rebuilds from its commit, since every result comes from the committed files. Check
out the release's commit from the table and run `make signoff` there. At 27e9215, `make signoff`
builds and signs off release 1.1 and then the 1.2 ECO on its layout.

## Open items

- Two of sign-off's 30 mutants survive the testbench. The slot-valid reset term is equivalent,
  as argued in [runs/07_closure.rst](runs/07_closure.rst); sign-off lists it as a survivor, not
  as proved. The domain clock gate's test enable stuck at 1 is not equivalent: it keeps the
  domain clock running while the rail is off, which only an internal net shows. Sign-off's bench
  may not look inside the design, so the project's own power-cycle check watches that net on the
  routed netlist and fails on this mutant ([runs/09_release_1_1.rst](runs/09_release_1_1.rst)).
  Both stay in the draw.
- VSS keeps 0.26 points of the 2.4% limit at peak, at the corner of bank 3 farthest from
  the bumps. The bump map is fixed with the outline.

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
