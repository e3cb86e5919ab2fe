# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C), with
lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_routed.png" alt="Routed layout of release 1.3" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges.

**Release 1.3**, commit 920e3a3, run F13. It keeps the function of release 1.2 and cuts the
power of the cancel burst from 81.9 mW to 62.2 mW. Each SRAM clock pin has its own clock gate,
enabled by the macro's own enable, and four groups of wide registers gained load enables
([doc/specification.rst](doc/specification.rst), sections Macro clocks and Power at peak load).
The abstract is unchanged from release 1.2: sign-off compared ports, pin shapes, die, core and
macro placement with release 1.2's layout and found no change, and the LEF that `make views`
wrote is the same file. The timing models are not the same, since the layout inside is new.
The release run (F13 in [runs/runs.rst](runs/runs.rst), record
[runs/11_release_1_3.rst](runs/11_release_1_3.rst)) started from a fresh clone with an empty build
folder. `make signoff` gave SIGNOFF PASS with every one of the project's own checks passing,
`signoff run signoff/zuera_rg.toml --release` then passed with nothing open, and `make views`
wrote and read back every view. The function includes release 1.2's interface change: a lane
rejects a record with any of the reserved bits 46:32 set, so senders must drive the 120 inputs
`lane*_data[46:32]` to zero and the top level must connect them
([doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst)).

## Targets

Every figure below comes from sign-off in run F13 on the release 1.3 sources, unless the row says
otherwise.

| Target | Required | Measured |
|---|---|---|
| Setup, func | slack >= 0 at SS and FF | +26.8 ps SS, +288.7 ps FF |
| Setup, func_sw_off | slack >= 0 at SS and FF | +26.8 ps SS, +298.9 ps FF |
| Setup, scan_shift | slack >= 0 at SS and FF | +1,292.0 ps SS, +1,595.3 ps FF |
| Hold, every mode | slack >= 0 at SS and FF | +20.6 ps SS, +11.2 ps FF |
| Flow's own timing, func | met with its 5 ps setup and 10 ps hold margins | setup +19.5 ps SS, hold +12.1 ps FF |
| SLVT share of instances (own check) | at most 35% | 8.5% |
| Lane input budget, lane inputs | 450 ps | worst setup +72.8 ps SS, +288.7 ps FF; hold +34.7 ps SS, +14.9 ps FF |
| Lane input budget, of those the reserved inputs | 450 ps | worst setup +142.4 ps SS, +348.7 ps FF; hold +39.6 ps SS, +19.7 ps FF |
| Lane input budget, lane ready outputs | 450 ps | worst setup +175.0 ps SS, +328.2 ps FF; hold +152.3 ps SS, +73.7 ps FF |
| Credit link output budget, link outputs | 350 ps | worst setup +189.9 ps SS, +363.7 ps FF; hold +99.4 ps SS, +44.1 ps FF |
| Credit link output budget, credit inputs | 350 ps | worst setup +372.5 ps SS, +508.7 ps FF; hold +70.4 ps SS, +20.5 ps FF |
| Register port budget, inputs | 4 ns | worst setup +5,701.9 ps SS, +5,845.3 ps FF; hold +46.1 ps SS, +13.8 ps FF |
| Register port budget, outputs | 4 ns | worst setup +5,665.4 ps SS, +5,819.0 ps FF; hold +130.4 ps SS, +58.6 ps FF |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,522 |
| Power of the cancel burst at TT (specification's bound) | at most 70 mW | 62.2 mW (81.9 mW before the gating, run B1) |
| Static IR drop at 1.25 times peak (62.2 mW peak) | under 3% | VDD 1.97%, VDD_SW 0.46%, VSS 2.26% |
| Power-down and power-up, four-state, routed netlist (own check) | no unknown passes a clamp, domain clock still while off | pass, 378 cycles, 353 clamps, 1,320 flops forced unknown, clock still in 165 cycles off |
| SRAM clock gating in the workload, routed netlist (own check) | each macro clock pin rises only with its enable, and with every enable | pass, 20 pins, 11,411 cycles, 76,828 edges for 76,828 enabled accesses |
| Clock-pin slew at TT, SRAM and leaf clock gate pins (own check; sign-off judges the registers') | at most 60 ps | 49.4 ps worst, at a 256x64 clock pin; the SRAM gates' own clock inputs read up to 63.7 ps (open items) |
| Size | about 50,000 cells | 49,740 logic cells, 12,865 registers, 1,361 clock gates |
| Utilization | 52% starting, outline fixed | 52.5% of the L after scan replacement, 54.4% placed, 56.6% routed |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2, no shape outside the L; ports, pins, die, core and macros as in release 1.2 |

The port rows give the worst slack of each group of ports in func (`make port-slack` on F13's
sign-off layout and parasitics, [runs/zuera_rg_ports.txt](runs/zuera_rg_ports.txt)).
Sign-off judges IR at the peak load against 3% / 1.25 = 2.4% (VDD 1.58%, VDD_SW 0.36%, VSS
1.81%); the table gives those figures times 1.25. Clock skew was 46.4 ps, port skew 17.3 ps and
the clock-pin slew 45.3 ps at TT (limit 60 ps). Global routing left 3 gcell edges over their
adjusted capacity, all with free tracks, and the detailed router ended with no violation. The SRAM
views are typical only, so every figure on a path through them, and the power and IR figures, are
estimates. Flat timing across a hierarchy does not apply, since the block is flat. The flow's own
figures come from F13's route report ([runs/zuera_rg_route.txt](runs/zuera_rg_route.txt)).

## Release history

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | afe6758 | F7 | First sign-off of the full design, with hand-off views |
| 1.1 | 45c3cfb | F9 | Hand-off corrections: nothing of the layout beyond the outline, the switched lanes' inputs received on VDD_SW, power intent for the flat netlists, scan shift timing models, a check that the domain clock stops while off |
| 1.2 | 27e9215 | F10 | Records with any of the reserved bits 46:32 set are rejected at decode, as a functional ECO on the routed 1.1 layout. Interface change: the 120 reserved inputs are read and timed, and senders drive them to zero |
| 1.3 | 920e3a3 | F13 | The 1.2 change folded into the sources and the outline fixed as figures. Power of the cancel burst from 81.9 to 62.2 mW by SRAM clock gates and register load enables. Abstract unchanged, timing models new |

Each release rebuilds from its commit, since every result comes from the committed files. Check
out the release's commit from the table and run `make signoff` there. At 27e9215, `make signoff`
builds and signs off release 1.1 and then the 1.2 ECO on its layout.

## Open items

- Two of sign-off's 30 mutants survive the testbench. The slot-valid reset term is equivalent,
  as argued in [runs/07_closure.rst](runs/07_closure.rst); sign-off lists it as a survivor, not
  as proved. An SRAM clock gate's test enable inverted is not equivalent: it clocks an idle macro,
  which only an internal net shows. Sign-off's bench may not look inside the design, so the
  project's own SRAM gating check watches every macro clock pin on the routed netlist and fails on
  this mutant ([runs/11_release_1_3.rst](runs/11_release_1_3.rst)). Both stay in the draw.
- The 20 SRAM clock gates take the clock one level up the tree, and their own clock inputs read
  up to 63.7 ps of slew at TT, where the stock tree's upper nets run at the same slew. The
  macro pins behind them stay within 49.4 ps. A tree built to a tighter slew made it worse
  ([runs/11_release_1_3.rst](runs/11_release_1_3.rst)).
- The VSS margin item of release 1.2 is closed: VSS now drops 1.81% at peak against 2.4%, 0.59
  points of margin where release 1.2 kept 0.26.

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
