# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C), with
lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_routed.png" alt="Routed layout" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges.

**Release 1.0**, commit afe6758. Its release run (F7 in [runs/runs.rst](runs/runs.rst), record
[runs/08_release.rst](runs/08_release.rst)) built the design from a fresh clone and gave
SIGNOFF PASS with every one of the project's own checks passing. `signoff run signoff/zuera_rg.toml --release` then passed with nothing open. The RTL is
frozen at commit 2008fce, with the outline and the bump map.

## Targets

Every figure below comes from run F7 on commit afe6758, sign-off's unless the row says otherwise.

| Target | Required | Measured |
|---|---|---|
| Setup, func | slack >= 0 at SS and FF | +34.4 ps SS, +286.7 ps FF |
| Setup, func_sw_off | slack >= 0 at SS and FF | +34.4 ps SS, +302.8 ps FF |
| Setup, scan_shift | slack >= 0 at SS and FF | +1,265.0 ps SS, +1,582.5 ps FF |
| Hold, every mode | slack >= 0 at SS and FF | +20.2 ps SS, +11.2 ps FF |
| Flow's own timing, func | met with its 5 ps setup and 10 ps hold margins | setup +27.2 ps SS, hold +12.0 ps FF |
| SLVT share of instances (own check) | at most 35% | 10.6% |
| Lane input budget | 450 ps | met (constrained at 450 ps) |
| Credit link output budget | 350 ps | met (constrained at 350 ps) |
| Register port budget | 4 ns | met (constrained at 4 ns) |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,522 |
| Static IR drop at 1.25 times peak (81.9 mW peak) | under 3% | VDD 1.93%, VDD_SW 0.46%, VSS 2.49% |
| Power-down and power-up, four-state, routed netlist (own check) | no unknown passes a clamp | pass, 378 cycles, 353 clamps, 1,316 flops forced unknown |
| Size | about 50,000 cells | 49,879 logic cells, 12,857 registers |
| Utilization | 52% starting | 52% by sizing, 53.8% placed, 55.9% routed |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2 |

Sign-off judges IR at the peak load against 3% / 1.25 = 2.4% (VDD 1.54%, VDD_SW 0.37%,
VSS 1.99%); the table gives those figures times 1.25. Global routing ended with no overflow and
detailed routing with no fault. The SRAM views are typical only, so every figure on a path
through them, and the power and IR figures, are estimates. Flat timing across a hierarchy does
not apply, since the block is flat.

## Open items

- Two of sign-off's 30 mutants survive the bench, the slot-valid reset term and the switched
  domain's clock-gate test enable. Both are equivalent at the ports, as argued in
  [runs/07_closure.rst](runs/07_closure.rst), and stay in the draw.
- VSS keeps 0.4 points of the 2.4% limit at peak, at the corner of bank 3 farthest from the
  bumps. The bump map is fixed with the outline.

## Hand-off views

`make views` writes these into `build/views/` from the final layout and reads each one back
with the tool that would use it. [doc/integration.rst](doc/integration.rst) describes them.

| View | File |
|---|---|
| GDS with the macros merged, top cell `zuera_rg` | `zuera_rg.gds` |
| LEF abstract of the L, nothing in the notch | `zuera_rg.lef` |
| Liberty timing models of func at SS, TT and FF | `zuera_rg_{slow,typical,fast}.lib` |
| Routed netlist, without and with physical cells | `zuera_rg.v`, `zuera_rg_physical.v` |
| SPEF for each corner | `zuera_rg_{slow,typical,fast}.spef` |
| Stand-alone SDC for each mode and corner | `zuera_rg_{func,func_sw_off,scan_shift}_{slow,typical,fast}.sdc` |
| UPF for VDD and VDD_SW | `zuera_rg.upf` |

## Building

The project needs the machine's `signoff` command, the ASAP7 kit with OpenROAD-flow-scripts
under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make place` | the floorplan and global placement with scan stitched, `build/flow/placed.def` |
| `make final` | clock tree, routing, ECO and GDS: `build/flow/final.{def,v,gds}` |
| `make views` | the hand-off views in `build/views/`, each read back |
| `make signoff` | every sign-off check, then the project's own checks |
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
