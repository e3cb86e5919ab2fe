# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.1 GHz (909 ps) at SS (0.63 V,
100 C), with lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_eco_routed.png" alt="Routed layout of release 1.6 with the used spare groups marked" width="360">
<img src="runs/zuera_rg_placed.png" alt="Placed layout of release 1.5 with the spare groups marked" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges. The routed picture of release 1.6
marks the spare groups that its fix uses in yellow. The placed picture, whose placement 1.6 keeps,
marks the spare groups (white, VDD_SW ones cyan) and the spare clamps (magenta) over the cell
density.

**Release 1.8**, not released yet: the 512-underlying derivative `zuera_rg_512`, the release 1.6
function with 128 underlyings a bank in sixteen macros, in a rectangle of 271.836 x 128.25 um for
the gateway's third chip (section [Release 1.8 512-underlying derivative](#release-18-512-underlying-derivative)).
Its first recorded sign-off, F21, gave SIGNOFF PASS on a working build. The release run has not
been made.

**Release 1.7**, commit 239a29d, run F19: the wide derivative `zuera_rg_wide`, the release 1.6
function in a rectangle of 221.832 x 121.5 um for the south edge of the gateway's second chip
(section [Release 1.7 wide derivative](#release-17-wide-derivative)). Release 1.6 stays as released
beside it, and its figures and digests did not change in F19. In F19, `make signoff
SIGNOFF_ARGS=--record` from a fresh clone with an empty build folder gave SIGNOFF PASS on release
1.5, the 1.6 fix and the derivative, with every own check passing on all three layouts; the
derivative's `signoff run --release` gave SIGNOFF PASS with nothing open (30 checks, record 19 of 19). The `--release` runs of 1.5 and 1.6 were
not completed in F19 (see Open items).

**Release 1.6**, commit 69781c3, run F18: a rejected record trips the gate. With the new enable
`CONTROL[2]` `reject_trip` set and the trip armed, a rejected record on any lane, of any cause, is
a trip cause, shown in the new sticky bit `TRIP_CAUSE[4]`, and it reaches the trip register at the
same edge as a sequence gap on that record. With `reject_trip` clear the block behaves exactly as
release 1.5. The change is made in metal alone on the release 1.5 base layers, with 27 of its spare
cells: the 1.5 sources stay as released, the RTL, reference model and bench changes are the patches
in [eco/patches](eco/patches), and the fix is the scripted stage [eco/reject_trip.tcl](eco/reject_trip.tcl)
with its table [eco/reject_trip.csv](eco/reject_trip.csv) on the rebuilt, routed 1.5 database.
Ports, pins, outline, bump map, macro placement, base layers and abstract are those of 1.5, and so
is every target, with `core_clk` at 909 ps in func and func_sw_off. Interface change: software must
write 0 to the CONTROL bits that it does not use ([doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst)). The release run (F18 in [runs/runs.rst](runs/runs.rst),
record [runs/14_release_1_6.rst](runs/14_release_1_6.rst)) started from a fresh clone of 69781c3 with
an empty build folder. `make signoff SIGNOFF_ARGS=--record` rebuilt release 1.5, whose base layers
matched the committed digest, signed it off, made the fix and signed it off with
`signoff/zuera_rg_eco.toml`: SIGNOFF PASS on both, with every own check passing on both layouts and
every view written and read back from the fix. `signoff run --release` then passed with nothing open
on both configurations. Release 1.5 (commit 911e065) is the same part without the fix. The function
includes release 1.2's interface change: a lane rejects a record with any of the reserved bits
46:32 set, so senders must drive the 120 inputs `lane*_data[46:32]` to zero and the top level must
connect them.

## Targets

Every figure below comes from sign-off of the release 1.6 fix (`signoff/zuera_rg_eco.toml`) in run
F18, unless the row says otherwise. The requirements are those of release 1.4, and the fix's own
goals are in the next section.

| Target | Required | Measured |
|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +39.0 ps SS, +255.7 ps FF |
| Setup, func_sw_off | slack >= 0 at SS and FF, `core_clk` 909 ps | +52.1 ps SS, +270.0 ps FF |
| Setup, scan_shift | slack >= 0 at SS and FF, both clocks 10 ns | +1,296.4 ps SS, +1,597.0 ps FF |
| Hold, every mode | slack >= 0 at SS and FF | +28.2 ps SS, +10.9 ps FF |
| Flow's own timing, func | met with its 5 ps setup and 10 ps hold margins | setup +31.9 ps SS, hold +11.8 ps FF |
| SLVT share of instances (own check) | at most 35% | 4.4% |
| Lane input budget, lane inputs | 450 ps | worst setup +67.4 ps SS, +261.5 ps FF; hold +54.0 ps SS, +15.3 ps FF |
| Lane input budget, of those the reserved inputs | 450 ps | worst setup +67.4 ps SS, +261.5 ps FF; hold +62.5 ps SS, +24.0 ps FF |
| Lane input budget, lane ready outputs | 450 ps | worst setup +107.5 ps SS, +255.7 ps FF; hold +152.8 ps SS, +74.8 ps FF |
| Credit link output budget, link outputs | 350 ps | worst setup +135.0 ps SS, +318.9 ps FF; hold +107.3 ps SS, +47.9 ps FF |
| Credit link output budget, credit inputs | 350 ps | worst setup +296.3 ps SS, +421.2 ps FF; hold +63.4 ps SS, +19.4 ps FF |
| Register port budget, inputs | 4 ns | worst setup +5,738.3 ps SS, +5,858.1 ps FF; hold +49.6 ps SS, +13.7 ps FF |
| Register port budget, outputs | 4 ns | worst setup +5,722.1 ps SS, +5,849.4 ps FF; hold +123.9 ps SS, +57.2 ps FF |
| Clock gate enables, against their own gate's clock (flow's route report) | slack >= 0 | 1,094 enables, none below zero, worst +54.3 ps SS |
| Per-SRAM slack, worst of the 12 macros (flow's route report) | slack >= 0 | setup in +184.0 ps, gate enable +363.8 ps, read data +322.6 ps, input hold +97.8 ps SS and +20.8 ps FF |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles |
| Rejected record to first cancel beat, `reject_trip` set (bench, RTL and final netlist) | at most 14 cycles | 5 cycles, the edge of a gap on the same record |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,515 |
| Power of the cancel burst at TT (specification's bound of 70 pJ a cycle) | at most 77 mW | 71.7 mW (71.7 mW in release 1.5) |
| Static IR drop at 1.25 times peak (71.7 mW peak) | under 3% | VDD 1.91%, VDD_SW 0.51%, VSS 2.35% |
| Power-down and power-up, four-state, routed netlist at 909 ps (own check) | no unknown passes a clamp, domain clock still while off | pass, 378 cycles, 357 clamps (4 spare), 1,377 flops forced unknown (9 spare), clock still in 165 cycles off |
| SRAM clock gating in the workload, routed netlist at 909 ps (own check) | each macro clock pin rises only with its enable, and with every enable | pass, 20 pins, 12,011 cycles, 76,948 edges for 76,948 enabled accesses |
| Clock-pin slew at TT, SRAM and clock gate pins (own check; sign-off judges the registers') | at most 60 ps | 50.7 ps worst, at a 256x64 macro's clock pin |
| Known after reset, routed and synthesized netlists (own check) | every control output, and the read data of CONTROL and TRIP_CAUSE | pass, 27 outputs in 754 cycles, 7 register reads |
| Size, without the spares | about 50,000 cells | 51,157 logic cells, 12,719 registers, 1,094 clock gates in the 1.5 synthesis that the layout holds, and 24 gates and 3 flops taken from the spares |
| Utilization, outline fixed | 52% starting | 54.7% placed and 56.2% routed without the spares, 55.3% and 56.8% with them |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2, no shape outside the L; ports, pins, die, core and macros as in release 1.2 |

The port rows give the worst slack of each group of ports in func (`make port-slack` on F18's
sign-off layout and parasitics of the fix, [runs/zuera_rg_ports.txt](runs/zuera_rg_ports.txt)).
Sign-off judges IR at the peak load against 3% / 1.25 = 2.4% (VDD 1.53%, VDD_SW 0.41%, VSS
1.88%); the table gives those figures times 1.25. Clock skew was 33.2 ps, port skew 17.0 ps and
the registers' clock-pin slew 36.2 ps at TT (limit 60 ps). The release 1.5 layout, rebuilt in F18,
gave the same figures within 0.5 ps and SIGNOFF PASS with its own configuration. The SRAM views are
typical only, so every figure on a path through them, and the power and IR figures, are estimates.
The flow's own figures come from the fix's route report ([runs/zuera_rg_eco_route.txt](runs/zuera_rg_eco_route.txt)).

## Release 1.6 fix

Figures from F18 (`make eco-reports`, `make check-spares-used`, sign-off of the fix). The fix's
own goals are in `signoff/zuera_rg_eco.toml`.

| Item | Figure |
|---|---|
| Spares used | 27 in 11 always-on groups: 6 inverters, 4 NAND2, 11 NOR2, 1 AOI22, 2 OAI22, 3 scan flops |
| Cells added, removed, resized, moved (goal 0 each) | 0, 0, 0, 0; `[frozen]` base layers, pins and outline equal to the rebuilt 1.5 layout |
| Nets rerouted (goal at most 74) | 62: the 61 that the stage rewired, 24 of them new, and one that the router moved beside them |
| Layers changed | M1 to M7 and V1 to V6 (M1 only in V1 landings); V0, V7 to V9, M8, M9 and Pad unchanged ([runs/zuera_rg_eco_layers.txt](runs/zuera_rg_eco_layers.txt)) |
| New crossings | none: lanes 4 to 7 are read at their reject clamps' outputs |
| New paths, worst slack on the flow's extraction in func | setup +93.6 ps SS (the trip), hold +34.3 ps FF (the `reject_trip` write mux) |
| Trip cycle of a reject | the trip register at edge 3 after the take, as for a gap; first cancel beat at edge 5 |
| Used flops in the scan chains | chain 5, flops 270, 385 and 1,641 of 1,894; scan shift passes |
| Equivalence | sign-off's equiv proves the fix's netlist equal to the patched RTL synthesized with the 1.5 script; rtl passes |

## Release 1.7 wide derivative

<img src="runs/zuera_rg_wide_routed.png" alt="Routed layout of the wide derivative" width="380">
<img src="runs/zuera_rg_wide_placed.png" alt="Placed layout of the wide derivative with the spare groups marked" width="380">

The same netlist as the fix's equivalence reference (the 1.5 RTL with the 1.6 patch, synthesized
by the 1.5 script), laid out in a rectangle with its own floorplan scripts in [wide/](wide/) and
the 1.5 stages after them: lanes on the west edge's south part, links 0 to 7 on the north edge's
east half, the register port, clocks, resets, scan and power handshake on the south edge between
the two macro groups, both groups on the south edge (banks 0 and 1 west, 2 and 3 east), the
VDD_SW region at the south-west corner, and 15 bump sites (7 VSS, 7 VDD, 1 VDD_SW). The function,
ports, registers, latency and throughput are those of release 1.6. Inside the flow and sign-off
the top module is `zuera_rg`; the hand-off views name the cell `zuera_rg_wide`. The layout is
described in [doc/specification.rst](doc/specification.rst) (section Wide derivative) and for chip
integration in [doc/integration.rst](doc/integration.rst) (section Wide derivative); the record is
[runs/15_release_1_7.rst](runs/15_release_1_7.rst).

Figures from sign-off of `signoff/zuera_rg_wide.toml` in F19 unless the row says otherwise, beside
those of the 1.6 fix in F18 (and again in F19, unchanged). The port rows give the worst setup slack
at SS and hold slack at FF of each group in func (`make wide-port-slack` on F19's sign-off layout
and parasitics, [runs/zuera_rg_wide_ports.txt](runs/zuera_rg_wide_ports.txt)).

| Target | Required | Release 1.7 derivative (F19) | Release 1.6 (F18) |
|---|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +37.9 ps SS, +238.3 ps FF | +39.0, +255.7 |
| Setup, func_sw_off | same | +42.9 ps SS, +245.3 ps FF | +52.1, +270.0 |
| Setup, scan_shift | slack >= 0, both clocks 10 ns | +1,292.9 ps SS, +1,600.1 ps FF | +1,296.4, +1,597.0 |
| Hold, every mode | slack >= 0 at SS and FF | +32.2 ps SS, +11.2 ps FF | +28.2, +10.9 |
| Flow's own timing, func (route report) | met with 5 ps setup and 10 ps hold margins | setup +30.0 ps SS, hold +11.5 ps FF | +31.9, +11.8 |
| Lane inputs, of them the reserved inputs (450 ps budget) | slack >= 0 | setup +71.4 ps SS, hold +17.2 ps FF; reserved +71.4, +20.0 | +67.4, +15.3; +67.4, +24.0 |
| Lane ready outputs (450 ps) | slack >= 0 | +110.4 ps SS, +89.3 ps FF | +107.5, +74.8 |
| Link outputs, credit inputs (350 ps) | slack >= 0 | +123.7 / +49.2 ps; +251.9 / +24.3 ps | +135.0 / +47.9; +296.3 / +19.4 |
| Register inputs, outputs (4 ns) | slack >= 0 | +5,702.6 / +11.4 ps; +5,671.3 / +61.0 ps | +5,738.3 / +13.7; +5,722.1 / +57.2 |
| Port skew | sign-off's limit | 12.4 ps | 17.0 ps |
| Clock skew, `core_clk` latency | | 33.2 ps, 258.7 ps | 33.2 ps, 240.1 ps |
| Clock-pin slew at TT, registers (sign-off) and leaf gates and SRAM pins (own check) | at most 60 ps | 41.4 ps, 44.0 ps | 36.2 ps, 50.7 ps |
| Clock gate enables and per-SRAM slack (route report) | slack >= 0 | 1,095 enables, worst +37.7 ps SS; SRAM setup in +248.7 ps, gate enable +408.9 ps, read data +282.1 ps SS, input hold +88.1 ps SS and +20.5 ps FF | +54.3; +184.0, +363.8, +322.6, +97.8 and +20.8 |
| SLVT share (own check) | at most 35% | 4.3% | 4.4% |
| Power of the cancel burst at TT | at most 77 mW | 71.6 mW (SRAMs 45.5, clock 6.3) | 71.7 mW |
| Static IR drop at peak, VDD / VDD_SW / VSS | at most 2.4% | 1.92% / 0.37% / 1.66% | 1.53% / 0.41% / 1.88% |
| Sustained fills, fill to first cancel beat | at least 3,200 per 1,000 cycles; 12 cycles (bound 14) | 3,515; 12 cycles | 3,515; 12 |
| Power cycle, scan shift, reset known, SRAM gating (own checks) | pass | pass: 357 clamps, 1,384 flops forced unknown; 8 chains; 27 outputs in 754 cycles; 76,948 edges for 76,948 enables | pass |
| Utilization placed, band around 52% (own floorplan check) | 49% to 56% | 53.1% (52.1% without spares) | 54.7% of the L without spares |
| Spare distance from a logic cell, always-on / VDD_SW (own check, final DEF) | at most 12 um | 10.0 um / 9.2 um | 21.0 / 11.4 um |
| Die area | at most 27,000 um2 | 26,953 um2, 221.832 x 121.5 um | 36,665 um2 box of the L |
| Cells, registers (placed, with spares) | about 50,000 logic cells | 64,772 placed, 50,870 logic cells, 12,722 registers | 63,663, 50,870, 12,722 |
| Wire length, vias | | 498,400 um, 674,588 | 500,475 um, 671,128 |
| Mutants, coverage (patched RTL, 1.6 bench) | | 29 of 30, control 20 of 20; lines 96.19%, branches 95.56% | same |

The derivative closed at 909 ps in its first trial and needed no RTL change: every class of paths
had positive slack at placement and after global routing, and the long reaches from the crossbar
to the east group's fill queues and from the threshold unit, through the sequencer's send
registers, to links 0 and 7 kept +104 ps or more ([runs/15_release_1_7.rst](runs/15_release_1_7.rst)).
The SRAM views are typical only, so the figures on paths through them and the power and IR
figures are estimates.

Spares on the derivative: 190 groups of the 1.5 mix (174 always-on, 16 in VDD_SW) on a 12 um grid
with points in every channel between macro columns and a grid of the VDD_SW region's own, and the
4 spare clamps; 2,478 cells, 269.2 um2 ([runs/zuera_rg_wide_spares.csv](runs/zuera_rg_wide_spares.csv)).
Its release wrote its own base-layer digest, [runs/zuera_rg_wide_base_layers.txt](runs/zuera_rg_wide_base_layers.txt)
(150,100 instances).

## Release 1.8 512-underlying derivative

<img src="runs/zuera_rg_512_routed.png" alt="Routed layout of the 512-underlying derivative" width="420">
<img src="runs/zuera_rg_512_placed.png" alt="Placed layout of the 512-underlying derivative with the spare groups marked" width="420">

The release 1.6 function with 128 underlyings a bank, for the gateway's third chip: `underlying`
0 to 511 is served, and each bank holds two 128x64 register files for the window totals and the
open bucket and two 256x64 macros for its four closed buckets, sixteen macros in all. The RTL,
reference model and bench are patches on the patched 1.6 sources in [rg512/patches](rg512/patches),
with the entry count as the package's `ENTRIES`, and the layout has its own floorplan scripts in
[rg512/](rg512/) with the 1.5 stages after them. The rectangle of 271.836 x 128.25 um keeps the wide
derivative's pin sides and VDD_SW region. Both two-bank groups stand on the south edge, each bank's
four macros facing its own channel, and 18 bump sites feed it (9 VSS, 8 VDD, 1 VDD_SW). Inside the
flow and sign-off the top module is `zuera_rg`, and the hand-off views name the cell `zuera_rg_512`.
Software sees four changes: underlyings 256 to 511 are booked, BANK_ADDR bit 11 is entry bit 6, the
firm fills and contracts limits widen so that their 1.6 all-ones values are real limits, and ID
reads 0x5A524702 ([doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst)).
The layout is described in [doc/specification.rst](doc/specification.rst) (section 512-underlying
derivative), and the record is [runs/16_release_1_8.rst](runs/16_release_1_8.rst).

Release 1.8 is not released yet. In F21, the derivative's first recorded sign-off,
`signoff run signoff/zuera_rg_512.toml --record` on the layout of trial D4 in a working build, with
the derivative's own bench, gave SIGNOFF PASS with 29 checks passed in 34 min 15 s and wrote the
derivative's rows of [runs/signoff.csv](runs/signoff.csv). Every own check then passed on the same
layout. F21 was not a `--release` run, and the release run has not been made.

Figures from sign-off of `signoff/zuera_rg_512.toml` in F21 unless the row says otherwise, beside
those of the wide derivative in F19 and of the 1.6 fix in F18. Setup and hold are given at SS and
FF. The port rows give the worst setup slack at SS and hold slack at FF of each group in func
(`make rg512-port-slack` on F21's layout and parasitics,
[runs/zuera_rg_512_ports.txt](runs/zuera_rg_512_ports.txt)). The route report is
[runs/zuera_rg_512_route.txt](runs/zuera_rg_512_route.txt), and the own checks ran on the same
final layout after F21.

| Target | Required | Release 1.8 derivative (F21) | Release 1.7 (F19) | Release 1.6 (F18) |
|---|---|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +47.5 ps SS, +237.4 ps FF | +37.9, +238.3 | +39.0, +255.7 |
| Setup, func_sw_off | same | +47.5 ps SS, +261.8 ps FF | +42.9, +245.3 | +52.1, +270.0 |
| Setup, scan_shift | slack >= 0, both clocks 10 ns | +1,334.9 ps SS, +1,624.4 ps FF | +1,292.9, +1,600.1 | +1,296.4, +1,597.0 |
| Hold, func / func_sw_off / scan_shift | slack >= 0 at SS and FF | +32.2 ps SS, +11.2 ps FF in each mode | +32.2, +11.2 / +32.2, +11.3 / +32.2, +11.2 | +28.2, +10.9 / +28.2, +11.2 / +28.2, +10.9 |
| Flow's own timing, func (route report) | met with 5 ps setup and 10 ps hold margins | setup +38.8 ps SS, hold +11.8 ps FF | +30.0, +11.5 | +31.9, +11.8 |
| Lane inputs (450 ps budget) | slack >= 0 | setup +48.6 ps SS, hold +19.1 ps FF | +71.4, +17.2 | +67.4, +15.3 |
| Of them the reserved inputs | slack >= 0 | +48.6 ps SS, +28.7 ps FF | +71.4, +20.0 | +67.4, +24.0 |
| Lane ready outputs (450 ps) | slack >= 0 | +91.0 ps SS, +88.6 ps FF | +110.4, +89.3 | +107.5, +74.8 |
| Link outputs (350 ps) | slack >= 0 | +174.3 ps SS, +49.4 ps FF | +123.7, +49.2 | +135.0, +47.9 |
| Credit inputs (350 ps) | slack >= 0 | +289.3 ps SS, +18.1 ps FF | +251.9, +24.3 | +296.3, +19.4 |
| Register inputs (4 ns) | slack >= 0 | +5,703.4 ps SS, +15.8 ps FF | +5,702.6, +11.4 | +5,738.3, +13.7 |
| Register outputs (4 ns) | slack >= 0 | +5,604.5 ps SS, +65.8 ps FF | +5,671.3, +61.0 | +5,722.1, +57.2 |
| Port skew, `core_clk` at SS | at most 45.45 ps (sign-off) | 10.0 ps | 12.4 ps | 17.0 ps |
| Clock skew, `core_clk` latency at SS | | 31.2 ps, 256.3 ps | 33.2 ps, 258.7 ps | 33.2 ps, 240.1 ps |
| Clock-pin slew at TT, registers (sign-off) and leaf gates and SRAM pins (own check) | at most 60 ps | 38.9 ps, 45.7 ps | 41.4 ps, 44.0 ps | 36.2 ps, 50.7 ps |
| Clock gate enables (route report) | slack >= 0 | 1,227 enables, worst +46.9 ps SS | 1,095, +37.7 | 1,094, +54.3 |
| Per-SRAM slack, worst over the macros (route report) | slack >= 0 | 16 macros: setup in +128.4 ps, gate enable +410.7 ps, read data +234.6 ps SS, input hold +93.8 ps SS and +15.6 ps FF | 12 macros: +248.7, +408.9, +282.1, +88.1 and +20.5 | 12 macros: +184.0, +363.8, +322.6, +97.8 and +20.8 |
| SLVT share (own check) | at most 35% | 4.4% | 4.3% | 4.4% |
| Power of the cancel burst at TT | at most 77 mW | 76.5 mW (SRAMs 48.8, clock 7.1) | 71.6 mW (45.5, 6.3) | 71.7 mW (45.6, 6.5) |
| Static IR drop at peak, VDD / VDD_SW / VSS | at most 2.4% | 1.45% / 0.36% / 1.52% | 1.92% / 0.37% / 1.66% | 1.53% / 0.41% / 1.88% |
| Sustained fills, fill to first cancel beat | at least 3,200 per 1,000 cycles; at most 14 cycles | 3,505; 12 cycles | 3,515; 12 | 3,515; 12 |
| Power cycle, routed netlist (own check) | no unknown passes a clamp, domain clock still while off | pass: 442 cycles, 365 clamps, 1,404 flops forced unknown, clock still in 165 cycles off | pass: 357 clamps, 1,384 flops | pass: 357 clamps, 1,377 flops |
| Scan shift, reset known (own checks) | every chain shifts; every control output known after reset | pass: 8 chains; 27 outputs in 754 cycles, synthesized and routed netlists | pass: 8 chains; 27 outputs | pass: 8 chains; 27 outputs |
| SRAM clock gating, routed netlist (own check) | each macro clock pin rises only with its enable, and with every enable | pass: 24 pins, 80,912 edges for 80,912 enables in the workload (the 4 second closed macros idle), and all 24 pins in the sweep run (45,485 edges for 45,485) | pass: 20 pins, 76,948 for 76,948 | pass: 20 pins, 76,948 for 76,948 |
| Utilization placed, band around 52% (own floorplan check) | 49% to 56% | 52.9% (52.0% without spares) | 53.1% (52.1%) | 54.7% of the L without spares |
| Spare distance from a logic cell, always-on / VDD_SW (own check, final DEF) | at most 12 um | 10.7 um / 9.2 um | 10.0 / 9.2 um | 21.0 / 11.4 um |
| Die area | 1.8: at most 35,000 um2; 1.7: 27,000 um2 | 34,863 um2, 271.836 x 128.25 um | 26,953 um2, 221.832 x 121.5 um | 36,665 um2 box of the L |
| Cells, registers | 1.8: about 56,500 logic cells, 110,000 in the locked limits; 1.6 and 1.7: about 50,000 | 72,516 placed, 56,370 logic cells, 13,886 registers, 16 macros | 64,772, 50,870, 12,722, 12 macros | 63,663, 50,870, 12,722, 12 macros |
| Wire length, vias | | 523,310 um, 722,898 | 498,400 um, 674,588 | 500,475 um, 671,128 |
| Mutants, coverage (each product's RTL and bench) | | 27 of 30, control 19 of 20; lines 96.42%, branches 95.84% | 29 of 30, 20 of 20; 96.19%, 95.56% | same as 1.7 |

Timing needed no floorplan move and no change of the committed RTL. Every class of paths had slack
at placement in D2, and the one fault of the first route (D3) was the router's access to the
128x64's pins, which the pin-access strips of D4 removed
([runs/16_release_1_8.rst](runs/16_release_1_8.rst)). The burst draws 4.9 mW more than on release
1.7, 3.3 mW of it in the sixteen SRAMs and 0.8 mW in the clock tree, which leaves 0.5 mW to the
77 mW goal. The SRAM views are typical only, and the 128x64 has the timing and the energy of the
64x64, so the figures on paths through the macros and the power and IR figures are estimates.

Spares on the derivative: 238 groups on the wide derivative's 12 um grid (218 always-on and 16 in
VDD_SW of the 1.5 mix, and 4 of spare clamps), 3,050 cells, 331.5 um2
([runs/zuera_rg_512_spares.csv](runs/zuera_rg_512_spares.csv)). `make signoff` writes the
derivative's base-layer and wire digests, `runs/zuera_rg_512_base_layers.txt` and
`runs/zuera_rg_512_wire_layers.txt`, which the release run will commit.

## Spare cells

Figures from F18's layout of the fix (`make check-spares-used`, route report). The size target
counts the design without the spares.

| Item | Figure |
|---|---|
| Groups | 113 on a 14 um grid (104 always-on, 9 in VDD_SW), 15 moved over 2 um from their grid point, at most 19.0 um |
| Cells of a group | two INVx1, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx2, SDFHx1, TIEHIx1, TIELOx1 |
| Cells by kind, as placed | 226 inverters, 226 NAND2, 226 NOR2, 113 AOI22, 113 OAI22, 113 XOR2, 113 buffers, 113 scan flops, 113 tie-high, 117 tie-low |
| Left after release 1.6, always-on | 202 inverters, 204 NAND2, 197 NOR2, 103 AOI22, 102 OAI22, 104 XOR2, 104 buffers, 101 scan flops, 4 clamps |
| Left after release 1.6, VDD_SW | 18 inverters, 18 NAND2, 18 NOR2, 9 each of AOI22, OAI22, XOR2, buffer and scan flop |
| Spare clamps | 4 AND2x2 in the band outside the VDD_SW region, each with its tie-low, all free |
| Cells and area | 1,477 cells, 160.3 um2, 1.65% of the 9,742 um2 of logic cells without them |
| Design without and with spares (routed) | 62,186 and 63,663 cells, 12,719 and 12,832 registers, 9,742 and 9,903 um2 |
| Largest distance from a logic cell to the nearest free spare, always-on | inverter 21.0, NAND2 20.6, NOR2 20.2, AOI22 20.0, OAI22 19.6, XOR2 19.3, buffer 19.1, flop 18.6, tie-high 18.3, tie-low 18.2 um |
| Largest distance in VDD_SW | 9.6 to 11.4 um |

The largest distances come from cells around bank 3's channel, which the grid keeps clear, and
from the clock and repair buffers along the macros. The fix took its spares from the groups
around the threshold unit and the register file, so the largest distances did not change.

## Release history

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | afe6758 | F7 | First sign-off of the full design, with hand-off views |
| 1.1 | 45c3cfb | F9 | Hand-off corrections: nothing of the layout beyond the outline, the switched lanes' inputs received on VDD_SW, power intent for the flat netlists, scan shift timing models, a check that the domain clock stops while off |
| 1.2 | 27e9215 | F10 | Records with any of the reserved bits 46:32 set are rejected at decode, as a functional ECO on the routed 1.1 layout. Interface change: the 120 reserved inputs are read and timed, and senders drive them to zero |
| 1.3 | 920e3a3 | F13 | The 1.2 change folded into the sources and the outline fixed as figures. Power of the cancel burst from 81.9 to 62.2 mW by SRAM clock gates and register load enables. Abstract unchanged, timing models new |
| 1.4 | 3154cba | F15 | 1.1 GHz speed grade: `core_clk` at 909 ps, long paths changed at their cause in the lanes, banks and threshold unit, LVT clock gates sized to their load, SRAM clocks placed from both sides. Function, interface and abstract unchanged, timing models new |
| 1.5 | 911e065 | F17 | Spare cells for metal-only fixes: 113 groups on a 14 um grid and 4 spare clamps, with a readiness check and a committed base-layer digest. Testbench catches four of the five mutants that survived 1.4, and tests the crossbar's same-cycle second round; release 1.3 comparisons run by `make`. Function, interface and abstract unchanged, timing models new |
| 1.6 | 69781c3 | F18 | A rejected record trips the gate with `CONTROL[2]` `reject_trip` set, shown in `TRIP_CAUSE[4]`, made in metal alone with 27 spare cells on the 1.5 base layers (M1 to M7, V1 to V6 changed). Interface change: software writes 0 to unused CONTROL bits. Abstract unchanged, timing models new |
| 1.7 | 239a29d | F19 | Wide derivative `zuera_rg_wide`: the 1.6 function in a 221.832 x 121.5 um rectangle with its own pin sides, macro and region places, 15-site bump map, macro strapping and spare grid; new abstract and views under its own cell name. Release 1.6 unchanged, held by digests of its wires and vias |
| 1.8 | not released yet | F21, first recorded sign-off | 512-underlying derivative `zuera_rg_512`: the 1.6 function with underlyings 0 to 511, 128 a bank in two 128x64 register files and two 256x64 macros, firm totals a bit wider, BANK_ADDR bit 11 and a new ID, in a 271.836 x 128.25 um rectangle with 18 bump sites, its own pins, macro groups, grid and spare grid, and new views under its own cell name. Interface change: underlyings 256 to 511 are booked, and the 1.6 all-ones firm fills and contracts limits are real limits. Releases 1.5 to 1.7 unchanged, held by digests of their wires and vias |

Each release rebuilds from its commit, since every result comes from the committed files. Check
out the release's commit from the table and run `make signoff` there. At 27e9215, `make signoff`
builds and signs off release 1.1 and then the 1.2 ECO on its layout, and from 69781c3 it builds and
signs off release 1.5 and then the 1.6 fix on its layout, and from 239a29d also the wide
derivative. From release 1.8 it also builds and signs off the 512-underlying derivative. Sign-off compares each
project with the limits that are locked now, so on a commit of release 1.3 or earlier its lock
item reports that the project's limits give `core_clk` a period of 1.0 ns where the locked ones
give 0.909 ns; every other check judges that release at its own period.

## Open items

- One mutant survives sign-off's mutant check (29 of 30 and 20 of 20 control mutants caught in
  F17, and in F18 on the patched RTL): the slot-valid reset term of bank 0 stuck at 0. Every core reset restarts the bank's
  initialization walk, which clears the valid bits before anything can read one, so no test can
  tell the mutant apart; it stays listed with that argument and no project proof stands in for
  sign-off's check ([runs/13_release_1_5.rst](runs/13_release_1_5.rst)).
- The latency run keeps its bound of one cycle over a lane to itself for a fill behind a waiting
  head, since from the ports the bench cannot tell the case where the head's own lane was picked
  (allowed a cycle) from the one where it lost to another lane (now required to issue at once).
  The crossbar run tests the second case alone.
- The bank comparison with release 1.3 is by lockstep simulation only (20 million cycles in F17's
  `make compare-long`); the lanes and the threshold unit are also proved equal from reset. The
  bank's SRAM pins changed on purpose, so a pin-for-pin proof does not apply.
- The largest distance from an always-on logic cell to the nearest spare is 18.2 to 21.0 um,
  against the 10 um the plan aimed at, at cells around bank 3's channel, which takes no groups.
- Sign-off's mutant draw on the patched RTL in F18 held no mutant of the new logic. The bench's new
  steps were seen to fail on eleven hand-made mutants of it (reject_trip stuck at 0, the cause a
  cycle late or early, the cause bit not sticky or not cleared, the arm mask missing, CONTROL bit 2
  not read, lanes 4 to 7 left out, the enable at the wrong stage, reset to 1, a cause without a
  trip), in copies outside the repository ([runs/14_release_1_6.rst](runs/14_release_1_6.rst)).
- The reset-known run reads the reject cause register only through its effect, since it is not
  readable and `trip_arm` masks it after reset; its bad case cuts the reset term of `reject_trip`.
  The lane reject registers also reset, so a cut reset term of the cause register alone would not
  show there.
- VSS drops 1.88% at peak load against the 2.4% limit, 0.52 points of margin.
- The SRAMs draw 45.6 mW of the burst's 71.7 mW. The activity in the 18 ns burst window was not
  broken down further.
- Sign-off's bench and power runs take `core_clk` at 910 ps, since the testbench halves the
  period on a 1 ps grid; sign-off's power check accepts it against the 909 ps of func.
- Wide derivative, IR. The early trial that froze the outline spreads the logic's power over the
  cells by area and so misses the clock tree's own hot spots: on W2 it read VDD 1.83% at 77 mW where
  sign-off read 2.23% at 71.4 mW. The tree built to 60 ps brought sign-off's VDD figure to 1.92% in
  F19 (0.48 points of margin, at a macro clock buffer in the west group's channel).
- Wide derivative, macro columns. The east columns of each group take the places on the 5.4 um
  strap pitch that the L's banks 2 and 3 have; the west and middle columns stand a site west of
  their L places, since the L's channel is a site narrower. Sign-off's DRC found no fault there.
- Wide derivative, abstract. Its LEF leaves nwell, pwell, Gate and Active open over the
  rectangle, where the L's blocks them. Over a rectangle the abstract writer blocks only the
  layers that hold a shape, and the kit's cell abstracts draw no well, active or gate. Placement
  and routing at the top level are not affected, but a step that reads front-end obstructions
  would see the block as empty on those layers. An integrator who uses the 1.7 abstract with such
  a step should add obstructions of nwell, pwell, Gate and Active over the whole 221.832 x 121.5 um
  rectangle. Release 1.7 stays as released, and the 1.8 abstract closes all 19 layers (section
  Hand-off views). The abstract read-back still prints a notch count (0) for the rectangle.
- F19's `signoff run --release` of the three configurations side by side ran out of the machine's
  memory twice and was killed; the derivative's was run alone afterwards, and the 1.5 and 1.6
  release runs were not completed in F19. Both passed `--release` in F17 and F18, and F19's
  `make signoff` signed both off again with unchanged figures and digests. Run the release runs
  one after another.
- The wire digests of 1.5 and 1.6 compare the final DEF, not the GDS.
- CI takes both derivatives through global placement, their equivalence, floorplan, bump feed and
  early sign-off, and runs the 512-underlying derivative's bench front and firm proof. Routing, the
  full sign-off and the own checks of the routed derivatives run only in `make signoff`.
- 512-underlying derivative, release. Release 1.8 has not had its release run. `make signoff` of
  all four products from a fresh clone, followed by each configuration's `signoff run --release`
  one after another, is still to come, and so are the derivative's committed base-layer and wire
  digests.
- 512-underlying derivative, mutants. Four mutants survive sign-off's draw on the derivative's
  RTL (27 of 30 and 19 of 20 control mutants caught in M3 and F21), and each stays listed with
  its argument. Mutant 8 inverts bit 4 of the reset value of the sweep's `retire_entry`, which the
  sweep loads with 0 at the start of every rotation before any RETIRE, so the reset value is never
  used. Mutant 18 inverts the test enable at bank 3's open-bucket read clock gate, which then stays
  open in functional mode. The read data are unchanged and only the power moves, which no bench run
  can see. The own SRAM gating check on the routed netlist holds every macro clock pin to its
  enable, and its bad case with a test enable tied high fails. Mutants 28 and 94 (control) cut
  the reset terms of bank 0's slot-valid flops, as on releases 1.5 and 1.6, and the
  initialization walk after every core reset clears those bits before anything can read one.
- 512-underlying derivative, firm fills total. The bench takes the firm contracts and delta totals
  past their 1.6 widths but not the fills total past 19 bits, which needs 524,288 fills with no
  window saturated, about twice the whole bench (design review, DR-46). The proof of the threshold
  unit's firm datapath at the new widths (`make rg512-firm-proof`, four tasks proved by induction
  in about 3 minutes, with a bad case that saturates the fills total at 19 bits and fails) covers
  it, so that total is proved and not simulated. The proof holds the class limits idle by an
  assumption and leaves the class path to the bench.
- 512-underlying derivative, IR trial. The error of 0.25 points that the trial adds was measured on
  two layouts, 1.7 and the rebuilt 1.5, and the 128x64's power in the trial was the 64x64's. On
  the derivative the trial read every net above sign-off before the error was added (D2 1.52%,
  0.50% and 1.63% at 77 mW, F21 1.45%, 0.36% and 1.52% at 76.5 mW), so the error served as margin
  here. It was not shown to hold on another floorplan.
- 512-underlying derivative, power. The burst draws 76.5 mW in F21 against the 77 mW goal, and
  48.8 mW of it in the SRAMs, whose views are typical only. A change that adds power to the burst
  has about 0.5 mW of room.
- 512-underlying derivative, views. Its views were written and read back from D4's layout in a
  working build (24 views name `zuera_rg_512`, none an old name), not from a release run, and the
  release run writes them again.
- 512-underlying derivative, not checked. The bank pipeline model of the protocol checks runs on
  two entries and one closed slot, so it does not see the second closed macro, which the bench
  steps cover.

## Hand-off views

`make views` writes these into `build/views/` from the final layout of the release 1.6 fix and
reads each one back with the tool that would use it. The abstract equals that of release 1.5 (and
1.3), and the netlist power intent finds no new crossing. [doc/integration.rst](doc/integration.rst) describes them.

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

For the wide derivative, `make views` then writes the same set into `build/wide/views/` from its
own final layout, each file and each view named `zuera_rg_wide` (GDS top cell, LEF macro of the
221.832 x 121.5 um rectangle, Liberty cell, netlist module, SPEF and SDC design name, the power
intent's design top and state table `zuera_rg_wide_states`), and the read-back fails on any view
that still names `zuera_rg`. F19's read-back found 24 views naming `zuera_rg_wide` and none naming
`zuera_rg`.

For the 512-underlying derivative, `make views` last writes the same set into `build/rg512/views/`
from the derivative's final layout, each file and each view named `zuera_rg_512`, with its sixteen
macros merged into the GDS and the power intent's state table `zuera_rg_512_states`. Its LEF macro
of the 271.836 x 128.25 um rectangle closes every layer that the rows fill (nwell, pwell, Active,
Gate, the six threshold-voltage implants and M1 to M9, 19 layers), since the abstract step now
takes a list of layers to block over the die, and its check fails on any of them left open. The
read-back fails on any view that names `zuera_rg` or `zuera_rg_wide`. On D4's layout it found 24
views naming `zuera_rg_512` and none naming an old name, and the 1.6 and 1.7 views written by the
same change were byte-identical to F19's apart from the GDS dates.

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
| `make signoff` | release 1.5, the 1.6 fix, the 1.7 wide derivative and the 1.8 512-underlying derivative, each with every sign-off check and the project's own checks, then the views of the fix and of both derivatives |
| `make wide-place`, `make wide-final` | the wide derivative's placement or whole layout in `build/wide/flow/` |
| `make wide-ir-trial`, `make wide-reaches` | the early IR analysis at the measured load of release 1.6, and the long reaches' timing, on the derivative |
| `make wide-own-checks`, `make wide-port-slack` | the own checks on the derivative's layout, and its port slack in `runs/zuera_rg_wide_ports.txt` |
| `make rg512-src`, `make rg512-synth` | the 512-underlying derivative's sources, patched from the 1.6 ones, and its netlist in `build/rg512/` |
| `make rg512-place`, `make rg512-final` | the derivative's placement or whole layout in `build/rg512/flow/` |
| `make rg512-equivalence` | the derivative's placed netlist against its RTL |
| `make ir-trial`, `make rg512-ir-trial` | the IR trial on a database after the clock tree at the load of a sign-off power table scaled to 77 mW, with the method's error added, on any layout or on the derivative |
| `make rg512-reaches` | the long reaches' timing on the derivative, at placement or with `REACH_STAGE=final` |
| `make rg512-own-checks`, `make rg512-own-checks-bad` | the own checks on the derivative's layout, or each check on its bad case |
| `make rg512-port-slack`, `make rg512-parasitics-gap` | the derivative's port slack in `runs/zuera_rg_512_ports.txt`, and the flow's extraction against its last sign-off run's |
| `make rg512-check-floorplan`, `make rg512-check-power-sources` | the derivative's floorplan check, and its bump feed file against its floorplan's points |
| `make rg512-firm-proof`, `make rg512-firm-proof-bad` | the proof of the threshold unit's firm datapath at the derivative's widths, and its bad case, which must fail (run by `make signoff`) |
| `make eco-mutants`, `make eco-mutants-bad` | release 1.6's eleven hand-made mutants of the reject-trip logic, each of which a bench run must fail, and the cases that must fail the target |
| `make check-wire-layers`, `make eco-check-wire-layers`, `make wide-check-wire-layers` | the rebuilt 1.5, 1.6 or 1.7 final layout against the committed digest of its wires and vias by layer (run by `make signoff` before each sign-off) |
| `make port-slack` | worst slack of each port group on the fix's last sign-off run, in `runs/zuera_rg_ports.txt` |
| `make parasitics-gap`, `make eco-parasitics-gap` | the flow's extraction against the last sign-off run's, endpoint by endpoint, for 1.5 or the fix |
| `make check-spares` | each spare cell against the spare grid, its wiring and domain, and the distances to spares (run by `make signoff`) |
| `make base-layers`, `make check-base-layers` | write the base-layer digest of the final layout, or compare a rebuild with the committed one |
| `make eco-layout` | the release 1.6 fix on the rebuilt 1.5 database, after its base-layer check: `build/eco/flow/final.{def,v,gds}` |
| `make eco-reports` | the fix's timing in every mode, its new paths, its picture and the layers it changed, in `runs/zuera_rg_eco_*` |
| `make check-spares-used` | the spares that the fix uses as wired by it, every other spare as before, and the spares left (run by `make signoff`) |
| `make eco-bench-bad` | the 1.6 bench on the 1.5 RTL, which must fail at its first reject-trip step |
| `make compare`, `make compare-long` | the lanes, a bank and the threshold unit beside their release 1.3 versions, short (CI) or long |
| `make model` | the two protocol models (not in CI) |
| `make ci` | the test command: `bash .ci/run` |

In F19, `make signoff` took 97 min 52 s from an empty build folder on this machine for three
configurations; the fourth adds about 35 minutes. With the 512-underlying derivative's steps and at
most three sign-off runs at once, CI passed 35 of 35 steps in 18 min 54 s on a fresh clone of
51c0896 ([runs/16_release_1_8.rst](runs/16_release_1_8.rst), section CI). CI writes each step's
time and peak memory to `build/ci/steps.tsv`. `build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and
a stage runs again only when the content of one of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, supplies and test for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the run table and a record of each run that decided something
