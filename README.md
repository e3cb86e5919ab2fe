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

The RTL is frozen at commit 2008fce, with the outline (a 200.88 by 182.52 um box, a 109.62 by
100.44 um notch, 25,654 um2 of L) and the bump map fixed with it.

**Status: not signed off.** The last full sign-off run (F4) gave SIGNOFF OPEN: every check passed
but the static IR drop on VSS, which stands in [signoff/pending](signoff/pending) and below.

## Targets

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, all three modes, SS and FF | slack >= 0 | +15.3 ps (func and func_sw_off, SS) | F4 |
| Hold, all three modes, SS and FF | slack >= 0 | +7.0 ps (FF) | F4 |
| SLVT share of instances | at most 35% | 10.2% | F4 |
| Lane input delay | 450 ps | constrained at 450 ps, met | F4 |
| Credit link output delay | 350 ps | constrained at 350 ps, met | F4 |
| Register port budget | 4 ns | constrained at 4 ns, met | F4 |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles | F4 |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,522 | F4 |
| Static IR drop at 1.25 times peak | under 3% (2.4% at peak) on VDD, VDD_SW, VSS | VDD 2.08%, VDD_SW 0.32%, VSS 2.66% (missed), at 110.2 mW | F4 |
| Power-down and power-up, four-state, final netlist | no unknown passes a clamp | pass | F4 |
| Size | about 50,000 cells | 49,879 logic cells | F4 |
| Starting utilization | 52% | 52% by sizing, 53.9% placed | P2 |

Flat timing across a hierarchy does not apply, since the block is flat. The SRAM views are
typical only, so every figure on a path through them, and the power and IR figures, are
estimates.

## Open items

- Static IR drop on VSS is 2.66% against 2.4% (VDD 2.08% and VDD_SW 0.32% pass). Sign-off adds
  the specification's per-macro estimates (3 mW for a 256x64, 2 mW for a 64x64) on top of the
  macros' own Liberty power, which is 55.4 mW for the twelve at 1 GHz, while the specification
  models each macro at its estimate. The burst's load is therefore 110.2 mW against the plan's
  48 mW.
- Global routing leaves three gcell edges one track over its 20% reserve, which the detailed
  router closes without a fault.

## Building

The project needs the machine's `signoff` command, the ASAP7 kit with OpenROAD-flow-scripts
under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make place` | the floorplan and global placement with scan stitched, `build/flow/placed.def` |
| `make final` | clock tree, routing, ECO and GDS: `build/flow/final.{def,v,gds}` |
| `make views` | abstract, timing views, parasitics and constraints in `build/views/` |
| `make signoff` | every sign-off check, then the project's own checks |
| `make model` | the two protocol models (not in CI) |
| `make ci` | the test command: `bash .ci/run` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, supplies and test for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the run table and a record of each run that decided something
