# Zuera-RG

Zuera-RG is the aggregate risk gate of an options market-making gateway. Eight drop-copy lanes
bring fill records from the session engines, a crossbar steers them by underlying to four
ledger banks that keep sliding-window totals in SRAM, and a threshold unit checks every updated
total against per-class and firm-wide limits. A trip makes the mass-cancel sequencer send each
venue's cancel message over eight credit links to the order-entry engine. It is a flat ASAP7
block of about 50,000 cells and 12 SRAM macros, closed at 1.1 GHz (909 ps) at SS (0.63 V,
100 C), with lanes 4 to 7 on the switched supply VDD_SW.

<img src="runs/zuera_rg_routed.png" alt="Routed layout of the L, release 1.8" width="360">
<img src="runs/zuera_rg_placed.png" alt="Placed layout of the L with the spare groups marked" width="360">

The routed L: banks 0 and 1 in the north of the west arm, banks 2 and 3 in the east of the south
arm, lanes on the west edge, credit links on the notch edges. The placed picture marks the spare
groups (white, VDD_SW ones cyan) and the spare clamps (magenta) over the cell density.

**Release 1.8**, commit 459c2df, run F23, has three products, each laid out once and signed
off:

- the L (`zuera_rg`), laid out anew from the release 1.6 sources,
- the wide derivative `zuera_rg_wide` of release 1.7, laid out again in its rectangle of
  221.832 x 121.5 um (section [Release 1.7 wide derivative](#release-17-wide-derivative)),
- the new 512-underlying derivative `zuera_rg_512`, the release 1.6 function with 128 underlyings
  a bank in sixteen macros, in a rectangle of 271.836 x 128.25 um for the gateway's third chip
  (section [Release 1.8 512-underlying derivative](#release-18-512-underlying-derivative)).

All three carry two repairs of the base sources and one of the constraints. A BUCKET_PERIOD write
now restarts the bucket timer with the written period, so the next rotation comes a whole new
period after the write, where it came after the old period before. A venue's follow-on message now
takes the newest trip number at its own choice, and a trip before that choice, or in its cycle,
only renews the number, where it used to queue a third message and leave the follow-on with an
older number. The SRAM macros' setup and hold checks now take the specification's 10% (55 ps for
the views' 50), which the constraints had applied to the macros' delays alone. Function,
interface and abstract are otherwise those of releases 1.6 and 1.7. The repairs change logic in
the register file and the sequencer, so every base layer changes and every timing model is new.

The L is no longer the release 1.5 layout with release 1.6's metal-only fix on it. It is laid out
from the 1.6 sources (the base sources with the patches of [eco/patches](eco/patches)), with the
release 1.2 abstract, pins, die and macro places that its sign-off holds frozen. The metal fix's
scripts ([eco/reject_trip.tcl](eco/reject_trip.tcl), its table, its report scripts and
`signoff/zuera_rg_eco.toml`) stay in the tree, outside the build and CI, and run at commit
b5716cf (`make eco-layout` there, on the release 1.5 layout). The base sources keep the 1.5
function and are not laid out alone.

The release run F23 started from fresh clones with empty build folders, 247903b for the L and the
wide derivative and 459c2df for the 512-underlying derivative (the two trees differ only in a
test patch that no build step reads). Each ran the steps of `make signoff` with
`SIGNOFF_ARGS=--release`: the layouts, each held to the committed digests of its instances and of
its wires and vias, each configuration's `signoff run --release`, its own checks and the views.
All three passed `--release` with 30 checks and nothing open (record 19 of 19 each), and every rebuilt layout equalled its digests. The wide derivative's first try was stopped when it and the 512-underlying derivative's ran out of memory together, and its second ran beside the CI trial. The figures of the L and the wide derivative come from F22, their recorded sign-off runs
in a working build, which F23 repeated. The 512-underlying derivative's come from F23.

The L's function is that of release 1.6. With `CONTROL[2]` `reject_trip` set and the trip armed, a
rejected record on any lane, of any cause, is a trip cause, shown in the sticky bit
`TRIP_CAUSE[4]`, and it reaches the trip register at the same edge as a sequence gap on that
record. With `reject_trip` clear the block behaves as release 1.5. Software must write 0 to the
CONTROL bits that it does not use. The function includes release 1.2's interface change: a lane
rejects a record with any of the reserved bits 46:32 set, so senders must drive the 120 inputs
`lane*_data[46:32]` to zero and the top level must connect them
([doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst)).

## Targets

Every figure below comes from sign-off of the L (`signoff/zuera_rg.toml`) in F22, unless the row
says otherwise, beside release 1.6's in F18. The requirements are those of release 1.4.

| Target | Required | Measured (F22) | Release 1.6 (F18) |
|---|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +30.1 ps SS, +237.0 ps FF | +39.0, +255.7 |
| Setup, func_sw_off | same | +30.1 ps SS, +241.0 ps FF | +52.1, +270.0 |
| Setup, scan_shift | slack >= 0 at SS and FF, both clocks 10 ns | +1,405.3 ps SS, +1,674.4 ps FF | +1,296.4, +1,597.0 |
| Hold, func / func_sw_off / scan_shift | slack >= 0 at SS and FF | +28.2 ps SS, +10.3 ps FF / +28.2, +11.3 / +28.2, +10.3 | +28.2, +10.9 |
| Flow's own timing, func (route report) | met with its 5 ps setup and 10 ps hold margins | setup +23.7 ps SS, hold +11.2 ps FF | +31.9, +11.8 |
| SLVT share of instances (own check) | at most 35% | 4.3% | 4.4% |
| Lane inputs (450 ps budget) | slack >= 0 | setup +51.0 ps SS, hold +22.0 ps FF | +67.4, +15.3 |
| Of them the reserved inputs | slack >= 0 | +51.0 ps SS, +27.4 ps FF | +67.4, +24.0 |
| Lane ready outputs (450 ps) | slack >= 0 | +82.3 ps SS, +80.4 ps FF | +107.5, +74.8 |
| Link outputs (350 ps) | slack >= 0 | +237.6 ps SS, +46.8 ps FF | +135.0, +47.9 |
| Credit inputs (350 ps) | slack >= 0 | +265.5 ps SS, +23.3 ps FF | +296.3, +19.4 |
| Register inputs (4 ns) | slack >= 0 | +5,721.7 ps SS, +12.1 ps FF | +5,738.3, +13.7 |
| Register outputs (4 ns) | slack >= 0 | +5,688.1 ps SS, +52.7 ps FF | +5,722.1, +57.2 |
| Port skew, `core_clk` at SS | at most 45.45 ps (sign-off) | 20.6 ps | 17.0 ps |
| Clock skew, `core_clk` latency at SS | | 36.5 ps, 240.0 ps | 33.2 ps, 240.1 ps |
| Clock-pin slew at TT, registers (sign-off) and leaf gates and SRAM pins (own check) | at most 60 ps | 47.4 ps, 51.0 ps | 36.2 ps, 50.7 ps |
| Clock gate enables (route report) | slack >= 0 | 1,095 enables, none below zero, worst +42.2 ps SS | 1,094, +54.3 |
| Per-SRAM slack, worst of the 12 macros (route report), SRAM checks at 55 ps | slack >= 0 | setup in +261.6 ps, gate enable +444.0 ps, read data +350.5 ps, input hold +80.1 ps SS and +21.1 ps FF | +184.0, +363.8, +322.6, +97.8 and +20.8, at 50 ps |
| Fill arrival to first cancel beat | at most 14 cycles | 12 cycles | 12 |
| Rejected record to first cancel beat, `reject_trip` set (bench) | at most 14 cycles | 5 cycles, the edge of a gap on the same record | 5 |
| Sustained fills | at least 3,200 per 1,000 cycles | 3,515 | 3,515 |
| Power of the cancel burst at TT (specification's bound of 70 pJ a cycle) | at most 77 mW | 71.3 mW (SRAMs 45.6, clock 6.0) | 71.7 mW |
| Static IR drop at peak, VDD / VDD_SW / VSS | at most 2.4% | 1.39% / 0.29% / 1.85% | 1.53% / 0.41% / 1.88% |
| Power-down and power-up, four-state, routed netlist at 909 ps (own check) | no unknown passes a clamp, domain clock still while off | pass: 378 cycles, 357 clamps, 1,377 flops forced unknown, clock still in 165 cycles off | pass, same |
| SRAM clock gating in the workload, routed netlist at 909 ps (own check) | each macro clock pin rises only with its enable, and with every enable | pass: 20 pins, 12,011 cycles, 76,948 edges for 76,948 enabled accesses | pass, same |
| Scan shift, reset known (own checks) | every chain shifts; every control output known after reset | pass: 8 chains; 27 outputs in 754 cycles and 7 register reads, CONTROL and TRIP_CAUSE among them, synthesized and routed netlists | pass, same |
| Size, without the spares | about 50,000 cells | 50,892 logic cells, 12,730 registers (50,983 cells in synthesis) | 50,870, 12,722 |
| Utilization, outline fixed (own floorplan check) | 52% starting | 55.3% placed (54.6% without the spares), 56.8% routed | 54.7% without spares, placed |
| Outline | L in a 1.1:1 box, notch 30%, box at most 36,665 um2 | 200.88 x 182.52 um box (36,665 um2), notch 109.62 x 100.44 um, L 25,654 um2, no shape outside the L; ports, pins, die, core and macros as in release 1.2 | same |
| Wire length, vias | | 495,403 um, 665,294 | 500,475 um, 671,128 |
| Mutants, coverage (sign-off on the 1.6 RTL and bench) | | 27 of 30, control 20 of 20; lines 96.20%, branches 95.59% | 29 of 30, 20 of 20; 96.19%, 95.56% |

The port rows give the worst setup slack at SS and hold slack at FF of each group of ports in
func (`make port-slack` on F22's layout and parasitics, [runs/zuera_rg_ports.txt](runs/zuera_rg_ports.txt)).
The flow's own figures come from the route report ([runs/zuera_rg_route.txt](runs/zuera_rg_route.txt)).
The func setup path at SS runs inside bank 0, from its result select to the saturation flag. The
SRAM views are typical only, so every figure on a path through them, and the power and IR
figures, are estimates.

## Release 1.7 wide derivative

<img src="runs/zuera_rg_wide_routed.png" alt="Routed layout of the wide derivative" width="380">
<img src="runs/zuera_rg_wide_placed.png" alt="Placed layout of the wide derivative with the spare groups marked" width="380">

The L's netlist (the release 1.6 sources, synthesized by the same script), laid out in a
rectangle with its own floorplan scripts in [wide/](wide/) and the L's stages after them: lanes
on the west edge's south part, links 0 to 7 on the north edge's east half, the register port,
clocks, resets, scan and power handshake on the south edge between the two macro groups, both
groups on the south edge (banks 0 and 1 west, 2 and 3 east), the VDD_SW region at the south-west
corner, and 15 bump sites (7 VSS, 7 VDD, 1 VDD_SW). The function, ports, registers, latency and
throughput are those of the L. Inside the flow and sign-off the top module is `zuera_rg`; the
hand-off views name the cell `zuera_rg_wide`. The layout is described in
[doc/specification.rst](doc/specification.rst) (section Wide derivative) and for chip integration
in [doc/integration.rst](doc/integration.rst) (section Wide derivative); the records are
[runs/15_release_1_7.rst](runs/15_release_1_7.rst) and, for release 1.8,
[runs/17_release_1_8_repairs.rst](runs/17_release_1_8_repairs.rst).

Figures from sign-off of `signoff/zuera_rg_wide.toml` in F22 unless the row says otherwise,
beside those of release 1.7 in F19. The port rows give the worst setup slack at SS and hold slack
at FF of each group in func (`make wide-port-slack` on F22's layout and parasitics,
[runs/zuera_rg_wide_ports.txt](runs/zuera_rg_wide_ports.txt)).

| Target | Required | Release 1.8 (F22) | Release 1.7 (F19) |
|---|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +24.8 ps SS, +245.1 ps FF | +37.9, +238.3 |
| Setup, func_sw_off | same | +24.8 ps SS, +253.5 ps FF | +42.9, +245.3 |
| Setup, scan_shift | slack >= 0, both clocks 10 ns | +1,284.4 ps SS, +1,588.3 ps FF | +1,292.9, +1,600.1 |
| Hold, every mode | slack >= 0 at SS and FF | +29.9 ps SS, +11.0 ps FF | +32.2, +11.2 |
| Flow's own timing, func (route report) | met with 5 ps setup and 10 ps hold margins | setup +16.8 ps SS, hold +11.7 ps FF | +30.0, +11.5 |
| Lane inputs, of them the reserved inputs (450 ps budget) | slack >= 0 | setup +39.4 ps SS, hold +22.0 ps FF; reserved +39.4, +27.1 | +71.4, +17.2; +71.4, +20.0 |
| Lane ready outputs (450 ps) | slack >= 0 | +92.6 ps SS, +85.3 ps FF | +110.4, +89.3 |
| Link outputs, credit inputs (350 ps) | slack >= 0 | +133.8 / +47.4 ps; +290.3 / +18.8 ps | +123.7 / +49.2; +251.9 / +24.3 |
| Register inputs, outputs (4 ns) | slack >= 0 | +5,666.6 / +11.9 ps; +5,610.5 / +65.7 ps | +5,702.6 / +11.4; +5,671.3 / +61.0 |
| Port skew | at most 45.45 ps (sign-off) | 10.1 ps | 12.4 ps |
| Clock skew, `core_clk` latency | | 42.6 ps, 265.6 ps | 33.2 ps, 258.7 ps |
| Clock-pin slew at TT, registers (sign-off) and leaf gates and SRAM pins (own check) | at most 60 ps | 40.5 ps, 51.8 ps | 41.4 ps, 44.0 ps |
| Clock gate enables and per-SRAM slack (route report), SRAM checks at 55 ps | slack >= 0 | 1,095 enables, worst +45.9 ps SS; SRAM setup in +251.4 ps, gate enable +354.4 ps, read data +263.3 ps SS, input hold +93.3 ps SS and +21.6 ps FF | +37.7; +248.7, +408.9, +282.1, +88.1 and +20.5, at 50 ps |
| SLVT share (own check) | at most 35% | 3.2% | 4.3% |
| Power of the cancel burst at TT | at most 77 mW | 71.7 mW (SRAMs 45.5, clock 6.3) | 71.6 mW (45.5, 6.3) |
| Static IR drop at peak, VDD / VDD_SW / VSS | at most 2.4% | 1.83% / 0.32% / 1.68% | 1.92% / 0.37% / 1.66% |
| Sustained fills, fill to first cancel beat | at least 3,200 per 1,000 cycles; 12 cycles (bound 14) | 3,515; 12 cycles | 3,515; 12 |
| Power cycle, scan shift, reset known, SRAM gating (own checks) | pass | pass: 357 clamps, 1,384 flops forced unknown; 8 chains; 27 outputs in 754 cycles; 76,948 edges for 76,948 enables | pass, same |
| Utilization placed, band around 52% (own floorplan check) | 49% to 56% | 53.1% (52.1% without spares) | 53.1% (52.1%) |
| Spare distance from a logic cell, always-on / VDD_SW (own check, final DEF) | at most 12 um | 10.7 um / 9.2 um | 10.0 / 9.2 um |
| Die area | at most 27,000 um2 | 26,953 um2, 221.832 x 121.5 um | same |
| Cells, registers (placed, with spares) | about 50,000 logic cells | 64,888 placed, 50,892 logic cells, 12,730 registers | 64,772, 50,870, 12,722 |
| Wire length, vias | | 502,537 um, 680,817 | 498,400 um, 674,588 |
| Mutants, coverage (the L's RTL and bench) | | 27 of 30, control 20 of 20; lines 96.20%, branches 95.59% | 29 of 30, 20 of 20; 96.19%, 95.56% |

The derivative closed at 909 ps again with no change to its floorplan. The func setup path at SS
runs inside bank 1, from its open-bucket select to the saturation flag, as on the L in bank 0. The SRAM views are typical only, so the figures on paths through them and the
power and IR figures are estimates.

Spares on the derivative: 190 groups of the L's mix (174 always-on, 16 in VDD_SW) on a 12 um grid
with points in every channel between macro columns and a grid of the VDD_SW region's own, and the
4 spare clamps; 2,478 cells, 269.2 um2 ([runs/zuera_rg_wide_spares.csv](runs/zuera_rg_wide_spares.csv)).

## Release 1.8 512-underlying derivative

<img src="runs/zuera_rg_512_routed.png" alt="Routed layout of the 512-underlying derivative" width="420">
<img src="runs/zuera_rg_512_placed.png" alt="Placed layout of the 512-underlying derivative with the spare groups marked" width="420">

The release 1.6 function with 128 underlyings a bank, for the gateway's third chip: `underlying`
0 to 511 is served, and each bank holds two 128x64 register files for the window totals and the
open bucket and two 256x64 macros for its four closed buckets, sixteen macros in all. The RTL,
reference model and bench are patches on the 1.6 sources in [rg512/patches](rg512/patches), with
the entry count as the package's `ENTRIES`, and the layout has its own floorplan scripts in
[rg512/](rg512/) with the L's stages after them. The rectangle of 271.836 x 128.25 um keeps the
wide derivative's pin sides and VDD_SW region. Both two-bank groups stand on the south edge, each
bank's four macros facing its own channel, and 18 bump sites feed it (9 VSS, 8 VDD, 1 VDD_SW).
Inside the flow and sign-off the top module is `zuera_rg`, and the hand-off views name the cell
`zuera_rg_512`. Software sees four changes: underlyings 256 to 511 are booked, BANK_ADDR bit 11
is entry bit 6, the firm fills and contracts limits widen so that their 1.6 all-ones values are
real limits, and ID reads 0x5A524702 ([doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst)). The layout is described in
[doc/specification.rst](doc/specification.rst) (section 512-underlying derivative), and the
records are [runs/16_release_1_8.rst](runs/16_release_1_8.rst) for the derivative and
[runs/17_release_1_8_repairs.rst](runs/17_release_1_8_repairs.rst) for the repairs and the release run.

Figures from sign-off of `signoff/zuera_rg_512.toml` in F23, the release run, unless the row says otherwise, beside
the derivative's first recorded sign-off before the repairs (F21) and the wide derivative in F22.
Setup and hold are given at SS and FF. The port rows give the worst setup slack at SS and hold
slack at FF of each group in func (`make rg512-port-slack` on F23's layout and parasitics,
[runs/zuera_rg_512_ports.txt](runs/zuera_rg_512_ports.txt)). The route report is
[runs/zuera_rg_512_route.txt](runs/zuera_rg_512_route.txt).

| Target | Required | Release 1.8 derivative (F23) | Before the repairs (F21) | Wide derivative (F22) |
|---|---|---|---|---|
| Setup, func | slack >= 0 at SS and FF, `core_clk` 909 ps | +27.9 ps SS, +241.7 ps FF | +47.5, +237.4 | +24.8, +245.1 |
| Setup, func_sw_off | same | +27.9 ps SS, +246.1 ps FF | +47.5, +261.8 | +24.8, +253.5 |
| Setup, scan_shift | slack >= 0, both clocks 10 ns | +1,247.7 ps SS, +1,579.4 ps FF | +1,334.9, +1,624.4 | +1,284.4, +1,588.3 |
| Hold, func / func_sw_off / scan_shift | slack >= 0 at SS and FF | +30.9 ps SS, +10.0 ps FF / +31.5, +11.2 / +30.9, +10.0 | +32.2, +11.2 in each mode | +29.9, +11.0 / +31.1, +11.0 / +29.9, +11.0 |
| Flow's own timing, func (route report) | met with 5 ps setup and 10 ps hold margins | setup +21.2 ps SS, hold +10.6 ps FF | +38.8, +11.8 | +16.8, +11.7 |
| Lane inputs (450 ps budget) | slack >= 0 | setup +77.2 ps SS, hold +11.8 ps FF | +48.6, +19.1 | +39.4, +22.0 |
| Of them the reserved inputs | slack >= 0 | +77.2 ps SS, +20.1 ps FF | +48.6, +28.7 | +39.4, +27.1 |
| Lane ready outputs (450 ps) | slack >= 0 | +85.5 ps SS, +97.3 ps FF | +91.0, +88.6 | +92.6, +85.3 |
| Link outputs (350 ps) | slack >= 0 | +132.3 ps SS, +49.0 ps FF | +174.3, +49.4 | +133.8, +47.4 |
| Credit inputs (350 ps) | slack >= 0 | +309.0 ps SS, +21.3 ps FF | +289.3, +18.1 | +290.3, +18.8 |
| Register inputs (4 ns) | slack >= 0 | +5,693.3 ps SS, +11.4 ps FF | +5,703.4, +15.8 | +5,666.6, +11.9 |
| Register outputs (4 ns) | slack >= 0 | +5,552.2 ps SS, +65.6 ps FF | +5,604.5, +65.8 | +5,610.5, +65.7 |
| Port skew, `core_clk` at SS | at most 45.45 ps (sign-off) | 12.5 ps | 10.0 ps | 10.1 ps |
| Clock skew, `core_clk` latency at SS | | 28.7 ps, 263.9 ps | 31.2 ps, 256.3 ps | 42.6 ps, 265.6 ps |
| Clock-pin slew at TT, registers (sign-off) and leaf gates and SRAM pins (own check) | at most 60 ps | 33.3 ps, 45.0 ps | 38.9 ps, 45.7 ps | 40.5 ps, 51.8 ps |
| Clock gate enables (route report) | slack >= 0 | 1,227 enables, worst +22.7 ps SS | 1,227, +46.9 | 1,095, +45.9 |
| Per-SRAM slack, worst over the macros (route report) | slack >= 0 | 16 macros at 55 ps: setup in +121.8 ps, gate enable +296.7 ps, read data +232.8 ps SS, input hold +77.2 ps SS and +16.3 ps FF | 16 macros at 50 ps: +128.4, +410.7, +234.6, +93.8 and +15.6 | 12 macros at 55 ps: +251.4, +354.4, +263.3, +93.3 and +21.6 |
| SLVT share (own check) | at most 35% | 3.0% | 4.4% | 3.2% |
| Power of the cancel burst at TT | at most 77 mW | 76.8 mW (SRAMs 48.8, clock 7.5) | 76.5 mW (48.8, 7.1) | 71.7 mW (45.5, 6.3) |
| Static IR drop at peak, VDD / VDD_SW / VSS | at most 2.4% | 1.66% / 0.38% / 1.39% | 1.45% / 0.36% / 1.52% | 1.83% / 0.32% / 1.68% |
| Sustained fills, fill to first cancel beat | at least 3,200 per 1,000 cycles; at most 14 cycles | 3,505; 12 cycles | 3,505; 12 | 3,515; 12 |
| Power cycle, routed netlist (own check) | no unknown passes a clamp, domain clock still while off | pass: 442 cycles, 365 clamps, 1,404 flops forced unknown, clock still in 165 cycles off | pass: 365 clamps, 1,404 flops | pass: 357 clamps, 1,384 flops |
| Scan shift, reset known (own checks) | every chain shifts; every control output known after reset | pass: 8 chains; 27 outputs in 754 cycles, synthesized and routed netlists | pass, same | pass, same |
| SRAM clock gating, routed netlist (own check) | each macro clock pin rises only with its enable, and with every enable | pass: 24 pins, 80,912 edges for 80,912 enables in the workload (the 4 second closed macros idle), and all 24 pins in the sweep run (54,701 edges for 54,701) | pass: 24 pins, 80,912 for 80,912; sweep 45,485 for 45,485 | pass: 20 pins, 76,948 for 76,948 |
| Utilization placed, band around 52% (own floorplan check) | 49% to 56% | 53.0% (52.0% without spares) | 52.9% (52.0%) | 53.1% (52.1%) |
| Spare distance from a logic cell, always-on / VDD_SW (own check, final DEF) | at most 12 um | 10.7 um / 9.2 um | 10.7 / 9.2 um | 10.7 / 9.2 um |
| Die area | at most 35,000 um2 | 34,863 um2, 271.836 x 128.25 um | same | 26,953 um2 (limit 27,000) |
| Cells, registers | about 56,500 logic cells, 110,000 in the locked limits | 72,482 placed, 56,173 logic cells, 13,894 registers, 16 macros | 72,516, 56,370, 13,886 | 64,888, 50,892, 12,730 |
| Wire length, vias | | 536,093 um, 730,065 | 523,310 um, 722,898 | 502,537 um, 680,817 |
| Mutants, coverage (each product's RTL and bench) | | 26 of 30, control 19 of 20; lines 96.42%, branches 95.87% | 27 of 30, 19 of 20; 96.42%, 95.84% | 27 of 30, 20 of 20; 96.20%, 95.59% |

Timing needed no floorplan move and no RTL change beyond the repairs. The first layout with the
repairs drew 77.02 mW, over the goal by 0.02 mW, with its clock tree at 7.49 mW against 7.10 in
F21 (N2). The ECO stage of this outline now gives setup slack above 20 ps to power, which took the
burst to 76.8 mW and left 0.2 mW to the goal. The SRAM views are typical only, and the
128x64 has the timing and the energy of the 64x64, so the figures on paths through the macros and
the power and IR figures are estimates.

Spares on the derivative: 238 groups on the wide derivative's 12 um grid (218 always-on and 16 in
VDD_SW of the L's mix, and 4 of spare clamps), 3,050 cells, 331.5 um2
([runs/zuera_rg_512_spares.csv](runs/zuera_rg_512_spares.csv)).

## Spare cells

Figures from F22's layout of the L (`make check-spares`, route report). Every spare is free,
since the L carries the release 1.6 function in its base layers. The size target counts the
design without the spares.

| Item | Figure |
|---|---|
| Groups | 113 on a 14 um grid (104 always-on, 9 in VDD_SW), 15 moved over 2 um from their grid point, at most 19.0 um, and 4 spare clamps |
| Cells of a group | two INVx1, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx2, SDFHx1, TIEHIx1, TIELOx1 |
| Cells by kind, as placed | 226 inverters, 226 NAND2, 226 NOR2, 113 AOI22, 113 OAI22, 113 XOR2, 113 buffers, 113 scan flops, 113 tie-high, 117 tie-low |
| Spare clamps | 4 AND2x2 in the band outside the VDD_SW region, each with its tie-low |
| Cells and area | 1,477 cells, 160.3 um2, 1.65% of the 9,738 um2 of logic cells without them |
| Design without and with spares (routed) | 62,097 and 63,574 cells, 12,730 and 12,843 registers, 9,738 and 9,898 um2 |
| Largest distance from a logic cell to the nearest spare, always-on | inverter 21.0, NAND2 20.6, NOR2 20.2, AOI22 20.0, OAI22 19.6, XOR2 19.3, buffer 19.1, flop 18.6, tie-high 18.3, tie-low 18.2 um |
| Largest distance in VDD_SW | 9.6 to 11.3 um |

The largest distances come from cells around bank 3's channel, which the grid keeps clear, and
from the clock and repair buffers along the macros.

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
| 1.8 | 459c2df | F23 | 512-underlying derivative `zuera_rg_512`: the 1.6 function with underlyings 0 to 511, 128 a bank in two 128x64 register files and two 256x64 macros, firm totals a bit wider, BANK_ADDR bit 11 and a new ID, in a 271.836 x 128.25 um rectangle with 18 bump sites, its own pins, macro groups, grid and spare grid, and new views under its own cell name. Interface change for it: underlyings 256 to 511 are booked, and the 1.6 all-ones firm fills and contracts limits are real limits. In every product a BUCKET_PERIOD write restarts the bucket timer with the written period, a follow-on's trip number is renewed until its own choice, and the SRAM setup and hold checks take their 10% margin. The L is laid out anew from the 1.6 sources and the wide derivative again; abstracts unchanged, every other view new |

Each release rebuilds from its commit, since every result comes from the committed files. Check
out the release's commit from the table and run `make signoff` there. At 27e9215, `make signoff`
builds and signs off release 1.1 and then the 1.2 ECO on its layout, from 69781c3 release 1.5 and
then the 1.6 fix on its layout, and from 239a29d also the wide derivative. From release 1.8 it
builds and signs off the L from the 1.6 sources, the wide derivative and the 512-underlying
derivative. Sign-off compares each project with the limits that are locked now, so on a commit of
release 1.3 or earlier its lock item reports that the project's limits give `core_clk` a period of
1.0 ns where the locked ones give 0.909 ns; every other check judges that release at its own
period.

## Open items

- Three mutants survive sign-off's mutant check on the L's RTL (27 of 30 and 20 of 20 control
  mutants caught in F22), the same three on the wide derivative, and each stays listed with its
  argument ([runs/17_release_1_8_repairs.rst](runs/17_release_1_8_repairs.rst), section Mutants).
  Mutant 7 changes the floor compare of a BUCKET_PERIOD write from below 4,096 to below 4,097, and
  both forms load 4,096 for a write of 4,096, so it is the same function. Mutant 8 cuts the
  slot-valid reset term of bank 0, as on every release since 1.4. Every core reset restarts the
  bank's initialization walk, which clears the valid bits before anything can read one. Mutant 15
  holds the test enable of bank 0's closed-bucket SRAM clock gate at 0. That gate's enable is the
  macro's own enable, so an open gate clocks only an idle macro, and no port shows the fault. The
  twelve bench runs gave equal port traces at every clock edge with and without that fault in
  every gate, with `test_mode` low, high and toggled, in a trial outside the repository. A
  checker bound into each clock gate catches it, but sign-off's bench rules refuse a bench that
  reaches inside the design.
- The latency run keeps its bound of one cycle over a lane to itself for a fill behind a waiting
  head, since from the ports the bench cannot tell the case where the head's own lane was picked
  (allowed a cycle) from the one where it lost to another lane (now required to issue at once).
  The crossbar run tests the second case alone.
- The bank comparison with release 1.3 is by lockstep simulation only (20 million cycles in F17's
  `make compare-long`); the lanes and the threshold unit are also proved equal from reset. The
  bank's SRAM pins changed on purpose, so a pin-for-pin proof does not apply.
- The largest distance from an always-on logic cell to the nearest spare on the L is 18.2 to
  21.0 um, against the 10 um the plan aimed at, at cells around bank 3's channel, which takes no
  groups.
- The reject-trip logic of release 1.6 is tested by the bench's steps and, beside sign-off's
  draw, by eleven hand-made mutants (`make eco-mutants`, 11 of 11 caught on the repaired sources). The reset-known run reads
  CONTROL and TRIP_CAUSE after reset, and its bad case cuts the acknowledge synchronizer's reset.
  No bad case cuts the reset of `reject_trip` or of the reject cause register alone; the one that
  did named a cell of the metal fix, which the L no longer has.
- The bench's new sweep steps find rotations by polling STATUS [5], which resolves about 60 to 70
  cycles, against the 512 cycles or more that they test. The reference model's follow-on number
  is exact only near the follow-on's choice, where the new steps place their trips, and no step
  tests that a follow-on takes the number of a trip for which its venue is disabled.
- VSS drops 1.85% at peak load on the L against the 2.4% limit, 0.55 points of margin.
- The SRAMs draw 45.6 mW of the L's burst of 71.3 mW. The activity in the 18 ns burst window was
  not broken down further.
- Sign-off's bench and power runs take `core_clk` at 910 ps, since the testbench halves the
  period on a 1 ps grid; sign-off's power check accepts it against the 909 ps of func. In the
  simulator at its default period of 1.0 ns the 512-underlying derivative's bank run fails with
  18 errors; every run here and in sign-off passes the period of 0.909 ns.
- Wide derivative, macro columns. The east columns of each group take the places on the 5.4 um
  strap pitch that the L's banks 2 and 3 have; the west and middle columns stand a site west of
  their L places, since the L's channel is a site narrower. Sign-off's DRC found no fault there.
- Wide derivative, abstract. Its LEF leaves nwell, pwell, Gate and Active open over the
  rectangle, where the L's blocks them. Over a rectangle the abstract writer blocks only the
  layers that hold a shape, and the kit's cell abstracts draw no well, active or gate. Placement
  and routing at the top level are not affected, but a step that reads front-end obstructions
  would see the block as empty on those layers. An integrator who uses the wide abstract with such
  a step should add obstructions of nwell, pwell, Gate and Active over the whole 221.832 x 121.5 um
  rectangle. The wide abstract is kept as released in 1.7, and the 512-underlying derivative's
  closes all 19 layers (section Hand-off views). The abstract read-back still prints a notch count
  (0) for the rectangle.
- The wire digests compare the final DEF, not the GDS.
- CI takes both derivatives through global placement, their equivalence, floorplan, bump feed and
  early sign-off, and runs the 512-underlying derivative's bench front and firm proof. Routing, the
  full sign-off and the own checks of the routed layouts run only in `make signoff`.
- 512-underlying derivative, mutants. Four mutants survive sign-off's draw on the derivative's
  RTL (26 of 30 and 19 of 20 control mutants caught in F23), and each stays listed with its
  argument. Mutant 8 is the bucket floor compare of the L's mutant 7, the same function. Mutant 9
  inverts bit 4 of the reset value of the sweep's `retire_entry`, which the sweep loads with 0 at
  the start of every rotation before any RETIRE, so the reset value is never used. Mutant 18
  inverts the test enable at bank 3's open-bucket read clock gate, which then stays open in
  functional mode. The read data are unchanged and only the power moves, which no bench run can
  see. The own SRAM gating check on the routed netlist holds every macro clock pin to its enable,
  and its bad case with a test enable tied high fails. Mutants 28 and 94 (control) cut the reset
  terms of bank 0's slot-valid flops, as on the L, and the initialization walk after every core
  reset clears those bits before anything can read one.
- 512-underlying derivative, firm fills total. The bench takes the firm contracts and delta totals
  past their 1.6 widths but not the fills total past 19 bits, which needs 524,288 fills with no
  window saturated, about twice the whole bench (design review, DR-46). The proof of the threshold
  unit's firm datapath at the new widths (`make rg512-firm-proof`, four tasks proved by induction,
  with a bad case that saturates the fills total at 19 bits and fails) covers it, so that total is
  proved and not simulated. The proof holds the class limits idle by an assumption and leaves the
  class path to the bench.
- 512-underlying derivative, IR trial. The error of 0.25 points that the trial adds was measured on
  two layouts, 1.7 and the rebuilt 1.5, and the 128x64's power in the trial was the 64x64's. It was
  not shown to hold on another floorplan.
- 512-underlying derivative, power. The burst draws 76.8 mW in F23 against the 77 mW goal, 48.8 mW
  of it in the SRAMs, whose views are typical only. Its first layout with the repairs drew 77.02 mW
  (N2), and the ECO stage's power recovery on this outline gave back 0.21 mW. A change that adds
  power to the burst has about 0.2 mW of room.
- 512-underlying derivative, record. Its rows of `runs/signoff.csv` are those of N2, the layout
  before power recovery, since its recorded run on the final layout was killed for memory. F23's
  `--release` run held the final layout to them within the record's bars (19 of 19).
- 512-underlying derivative, not checked. The bank pipeline model of the protocol checks runs on
  two entries and one closed slot, so it does not see the second closed macro, which the bench
  steps cover.

## Hand-off views

`make views` writes these into `build/views/` from the L's final layout and reads each one back
with the tool that would use it. In F23 the abstract equalled the released one of release 1.3,
and the netlist power intent found no new crossing. [doc/integration.rst](doc/integration.rst) describes them.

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
that still names `zuera_rg`. F23's read-back found 24 views naming `zuera_rg_wide` and none naming
`zuera_rg`.

For the 512-underlying derivative, `make views` last writes the same set into `build/rg512/views/`
from the derivative's final layout, each file and each view named `zuera_rg_512`, with its sixteen
macros merged into the GDS and the power intent's state table `zuera_rg_512_states`. Its LEF macro
of the 271.836 x 128.25 um rectangle closes every layer that the rows fill (nwell, pwell, Active,
Gate, the six threshold-voltage implants and M1 to M9, 19 layers), since the abstract step now
takes a list of layers to block over the die, and its check fails on any of them left open. The
read-back fails on any view that names `zuera_rg` or `zuera_rg_wide`. In F23 it found 24 views
naming `zuera_rg_512` and none naming an old name.

## Building

The project needs the machine's `signoff` command, the ASAP7 kit with OpenROAD-flow-scripts
under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make eco-src`, `make eco-synth` | the release 1.6 sources, patched from the base sources by `eco/patches`, and their netlist in `build/eco/`, which the L and the wide derivative are laid out from |
| `make synth` | the base sources' netlist in `build/synth/` (not laid out) |
| `make place` | the L's floorplan and global placement with scan stitched, `build/flow/placed.def` |
| `make final` | the L's clock tree, routing, timing ECO and GDS: `build/flow/final.{def,v,gds}` |
| `make views` | the hand-off views in `build/views/`, each read back |
| `make signoff` | the L, the wide derivative and the 512-underlying derivative, each held to its release digests and then with every sign-off check and the project's own checks, then the views of all three |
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
| `make check-wire-layers`, `make wide-check-wire-layers`, `make rg512-check-wire-layers` | the rebuilt final layout of the L, the wide or the 512-underlying derivative against the committed digest of its wires and vias by layer (run by `make signoff` before each sign-off) |
| `make release-digests` | write the six digests (base layers, wires and vias) of the three final layouts, for a release |
| `make port-slack` | worst slack of each port group on the L's last sign-off run, in `runs/zuera_rg_ports.txt` |
| `make parasitics-gap` | the flow's extraction against the L's last sign-off run's, endpoint by endpoint |
| `make check-spares` | each spare cell against the spare grid, its wiring and domain, and the distances to spares (run by `make signoff`) |
| `make base-layers`, `make check-base-layers` | write the base-layer digest of the L's final layout, or compare a rebuild with the committed one |
| `make eco-bench-bad` | the 1.6 bench on the base sources (the 1.5 function), which must fail at its first reject-trip step |
| `make compare`, `make compare-long` | the lanes, a bank and the threshold unit beside their release 1.3 versions, short (CI) or long |
| `make model` | the two protocol models (not in CI) |
| `make ci` | the test command: `bash .ci/run` |

`make signoff` runs each configuration's sign-off alone, one after another, since two side by
side ran out of the machine's 48 GB in F23. Alone on this machine the sign-off runs took 35 to
38 min for the L and the wide derivative and 49 min for the 512-underlying derivative, whose
largest process held 16.9 GB, and each layout about 5 to 7 minutes on 8 threads. The release's CI trial is in [runs/17_release_1_8_repairs.rst](runs/17_release_1_8_repairs.rst), section CI. CI
writes each step's time and peak memory to `build/ci/steps.tsv`. `build/` may be a link to a cache
folder. Every result is rebuilt from the committed files, and a stage runs again only when the
content of one of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, supplies and test for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the run table and a record of each run that decided something
