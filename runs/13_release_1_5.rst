Release 1.5
===========

Release 1.5 is commit 911e065, released by run F17. Its layout was built from 749a253, whose
layout inputs 911e065 keeps unchanged. It is the release 1.4 block with spare cells in
its base layers, ready for metal-only fixes, and a bench that catches the mutants that survived
1.4. Function, interface, outline, pins, bump map, macro placement and abstract are those of 1.4,
and so is every target, with ``core_clk`` at 909 ps in ``func`` and ``func_sw_off``.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of the tap step, after the macros and before global
placement. It lays a 14 um grid over the die, drops the points that fall on a macro or in the
notch, and puts a group at the nearest free place to each of the others, in rows of the point's
own domain. Free means outside the macro halos, a 3 um band along the outline and notch (where the
pins are reached), bank 3's channel, the taps and the groups already placed, with a site clear at
both ends and at least 6 um between group centres. A group is one row of 13 cells (two INVx1, two
NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx2, SDFHx1 and a tie-high and tie-low), 5.2 um
long and 1.42 um2. NAND2 and AOI22 inputs sit on the tie-high and the rest on the tie-low. Four
groups of one AND2x2 clamp and a tie-low stand in the band east and north of the VDD_SW region.

The first version kept groups 3 um clear of every macro halo. That kept them out of every macro
channel, so the points in the west arm's bank 0 channel moved 20 to 37 um, three groups bunched at
the channel's mouth, and the largest distance from a placed cell to a spare was 38 to 43 um. The
channel in the west arm is not crowded (its 14 um bins held 3 to 33% of cells in F15's placement),
so the halo alone keeps groups out now, and only bank 3's channel, which holds more logic than its
room, is a keep-out. Moved groups keep 6 um apart. With that, 15 of 113 groups moved more than
2 um, the farthest 19.0 um (a point in bank 3's channel), and the largest distance from a placed
logic cell fell to 16.2 to 16.4 um.

The first attempt at K1, the first full build with spares, stopped in the supply step: the database refuses any connection to a
``dont_touch`` instance, supply pins included, and the spare script had set ``dont_touch`` in the
tap step. The supply step now sets it, after ``global_connect`` and the move of the VDD_SW group
onto VDD_SW. Spare flops stay open through the chain stitching, the scan enable tree, the clock
tree and the repairs, and take ``dont_touch`` at the end of the ECO round (DR-29)::

    Spares: 113 groups (9 in VDD_SW, 15 moved over 2 um, at most 19.0 um), 69 grid points on macros, 4 spare clamps on AND2x2/B from _19293_
    Spares: 160.3 um2 of cells
    Spares: 1364 cells kept from repair
    ECO: 113 spare flops kept from later changes

Domains and clamps
------------------

Groups inside the VDD_SW region join the VDD_SW group in the spare script, so the supply step
puts them on VDD_SW, the chain stitching puts their flops into the switched chain, and their flops
take the domain clock gate's output. The floorplan check, its switched chain rule and the
power-cycle run read the VDD_SW spares from the spare grid (``build/flow/spares.csv``), and the
netlist power intent, which lists every cell on VDD_SW, needed no change (DR-30).

The power-cycle run used to find the clamps by name. It now finds the clamp enable from the power
controller's clamps and watches every AND2 cell whose enable comes from it through buffers and
inverters, so a spare clamp taken into use is watched (DR-31). CI showed that the open-clamp bad
case then failed in the include generator (the opened clamp had a second enable source) rather
than in the simulation, so the controller's own clamps stay watched whatever their enable, and the
bad case fails in the simulation as it should.

Clock tree
----------

With the 113 spare flops on ``core_clk``, the tree builder hung the domain clock gate on the root
net. The trunk rule of 1.4 made the root buffer a BUFx24, yet the gate's clock input still read
104.5 ps at SS and 66.2 ps at TT in K1, over the 60 ps limit of the own clock slew check. Every
other sign-off check of K1 outside the function group passed.

K2 gave a gate still over 70 ps at SS after that rule a BUFx12 of its own beside the gate, which
brought the worst judged pin to 50.7 ps at TT. The first release run F16, on that rule, then
failed sign-off's port skew by 0.7 ps::

    fail port_skew/func/SS/core_clk: 0.046152 ns (at most 0.04545), u_lane4.input_underlying[8]$_DFFE_PP_/CLK at 0.2899, mean 0.2438; 18 of 1221 port registers over

The buffer had put every flop of the domain 27 ps late (early arrivals at SS of 257.0 to 266.5 ps
against 230.4 to 240.5 ps in K1), and the lane 4 to 7 input registers are port registers. The
buffer now stands beside the root buffer and is fed from the root buffer's input, so the gate's
wire has one light driver and the root buffer's delay is no longer in the domain's path (K3)::

    Clock: clkbuf_0_core_clk drives u_power.u_domain_clock_gate.u_icg/CLK with 104.5 ps at SS, now a BUFx24
    Clock: u_power.u_domain_clock_gate.u_icg/CLK has 81.6 ps at SS, now behind a buffer of its own beside clkbuf_0_core_clk

In K3 the domain's flops arrived at 214.2 to 223.4 ps, sign-off's clocks check read a port skew of
17.0 ps and a clock skew of 33.2 ps, and the own clock slew check's worst judged pin stayed at
50.7 ps at TT.

Bench
-----

The specification's Crossbar section now states the two arbitration rounds and requires the
same-cycle second-round issue (DR-33). New tests, written from the specification:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run or step
     - Checks
     - Catches
   * - sweep, held-bank rotations
     - the ops that hold a bank back during a rotation are closed-word READs, which take the
       next RETIRE's cycle, so the held bank's last RETIRE comes after the others' and the
       firm totals must not dip
     - ``s2_rotation_last`` of bank 3 stuck at 1, ``s1_last`` of bank 2 stuck at 1
   * - sweep, fills beside a rotation
     - lanes 0 to 3 stream alone into their own banks through a rotation, and each waits
       exactly 64 cycles, never twice within four
     - bit 1 of bank 0's RETIRE spacing stuck at 0
   * - bank, every valid-bit group
     - one entry of every group of four in every bank is read back against the model after
       the rotations
     - a slot-valid group's load enable in bank 3 inverted
   * - crossbar (new run)
     - from reset, lanes 0 to 2 send heads for one bank and lane 2 then a tripping fill for
       another; the fill must trip as early as when sent alone
     - the second-round pick stuck at 0, on each of the four arbiters (14 cycles against 12)

Each was seen to fail on its mutant and pass on the RTL in a patched build outside the
repository; the sweep test caught both rotation mutants with seeds 2 to 9 too. The existing
"alone plus one cycle" bound of the latency run was not tightened, because the bench cannot tell
from the ports which of the two cases of the specification it met. The slot-valid reset term of
bank 0 still survives: every core reset restarts the bank's initialization walk, which clears the
valid bits entry by entry before any RETIRE or register op can read one, so no test can tell it
apart (DR-34). The bench's front run M1 (``--only lock,design,bench,mutants,coverage``) caught 29
of 30 and 20 of 20 control mutants, with line and branch coverage of 96.19% and 95.56%.

Release 1.3 comparisons
-----------------------

``make compare`` runs one lane, one ledger bank and the threshold unit beside their release 1.3
versions (generated into ``tests/compare/release_1_3`` by ``tests/compare/release_1_3.sh``) on the
same legal random stimulus, and compares their ports in every cycle. Queue entries are compared
only at valid positions and a bank's increment data only with its valid, since 1.4 leaves other
data there on purpose. ``make compare-proof`` also proves the lanes and the threshold unit equal to
1.3 from reset; the bank was not proved, because 1.4 changed its SRAM pins on purpose. CI runs the
short runs and ``make compare-bad``, which plants a one-bit change in each unit.

The long runs of F17 (``make compare-long`` in the release clone, ``runs/compare_long.txt``)::

    COMPARE PASS: lanes, 200000000 cycles, seed 2, 58869738 records, 53155221 takes, 5686663 rejects, 1468247 gaps, 78254138 cycles without ready, 37417 resets, 23 s
    COMPARE PASS: bank, 20000000 cycles, seed 2, 11832203 fills, 703671 register ops (887 CLEAR ALL), 250522 RETIREs (21480 of a filled bucket), 3915 rotations, 12842197 results, 5850773 saturated, 54 resets, 204 s
    COMPARE PASS: threshold, 10000000 cycles, seed 2, 24064374 fills, 351518 register ops (432 CLEAR ALL), 1978 rotations, 138247 RETIREs of a filled bucket, 33307 trips (class 29963, firm 33210, saturation 25956, gap 433), 19 resets, 222 s
    PROOF PASS: lanes, equal to release 1.3 at every port in every cycle after reset, 56 s
    PROOF PASS: threshold, equal to release 1.3 at every port in every cycle after reset, 32 s

The first stimulus issued CLEAR ALL so often that no closed bucket lived through four rotations,
so no RETIRE subtracted a filled bucket and the threshold unit's one-bit change went unseen. CLEAR
ALL is rarer now, and the pass lines count the RETIREs of a filled bucket. No behavioural
difference between the releases was found.

Release run
-----------

F17 started from a fresh clone of 749a253 with an empty build folder
(``/var/cache/zuera/f17-build``):

* ``make signoff SIGNOFF_ARGS=--record`` (36 min 50 s beside a CI run) gave SIGNOFF PASS with 28
  checks; lock was not applicable there, since the clone had no locked limits beside it. Every own
  check passed. ``make views`` then failed its netlist power-intent read-back on the four spare
  clamps (``clamp spare_117_clamp on _19287_ takes no signal of PD_SW``). The read-back now takes
  a clamp whose data input is on a tie-low as a spare and counts it apart (911e065), and in a
  clone of 911e065 on the same build folder, with no layout input changed, ``make views`` passed.
* ``make port-slack``, ``make parasitics-gap``, ``make base-layers check-base-layers``, and the
  bad cases: ``make own-checks-bad``, ``views-bad``, ``check-power-sources-bad``,
  ``check-base-layers-bad``, ``compare-bad`` and ``compare-proof-bad``, each failing as expected.
* ``make compare-long``, above.
* ``signoff run signoff/zuera_rg.toml --release``, from the clone of 911e065 beside the locked
  limits, with the renewed ``runs/signoff.csv``: SIGNOFF PASS, 30 checks with lock 2 of 2,
  frozen 4 of 4 (no start cell moved or removed), goals 4 of 4 and record 19 of 19, nothing open,
  in 25 min 17 s.

The parasitics gap on 1,253 setup endpoints at SS was -1.1 to +18.9 ps (sign-off minus flow,
median +6.7), and on 1,136 hold endpoints at FF -4.3 to +0.5 ps, both within the flow's 5 ps and
10 ps margins.

.. list-table:: Release 1.4 (F15) against 1.5 (F17), sign-off unless noted
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - F15
     - F17
   * - setup, func, SS / FF
     - +35.7 / +238.9 ps
     - +38.9 / +256.1 ps
   * - setup, func_sw_off, SS / FF
     - +35.7 / +238.4 ps
     - +52.2 / +270.2 ps
   * - setup, scan_shift, SS / FF
     - +1,328.9 / +1,614.8 ps
     - +1,296.5 / +1,596.7 ps
   * - hold, SS / FF
     - +29.2 / +11.3 ps
     - +28.2 / +10.9 ps
   * - clock skew, port skew, register clock slew at TT
     - 33.9, 13.9, 32.2 ps
     - 33.2, 17.0, 36.2 ps
   * - worst judged clock pin at TT (own)
     - 53.5 ps, domain clock gate
     - 50.7 ps, a 256x64 macro
   * - lane inputs, setup SS / hold FF (port-slack)
     - +72.4 / +14.8 ps
     - +67.4 / +15.0 ps
   * - gate enables, worst at SS (flow)
     - +41.8 ps
     - +54.3 ps
   * - per-SRAM setup in, worst at SS (flow)
     - +250.6 ps
     - +184.0 ps
   * - burst power at TT
     - 71.18 mW
     - 71.73 mW
   * - IR at peak, VDD / VDD_SW / VSS
     - 1.59 / 0.29 / 1.94%
     - 1.53 / 0.41 / 1.88%
   * - SLVT share (own)
     - 4.8%
     - 4.4%
   * - cells, routed (flow), with spares
     - 62,278
     - 63,663 (62,186 without)
   * - cell area, with spares
     - 9,746 um2
     - 9,903 um2 (9,742 without)
   * - utilization placed / routed, with spares
     - 54.7 / 56.2%
     - 55.3 / 56.8% (54.7 / 56.2% without)
   * - global route overflow, router violations
     - 22 edges, 0
     - 31 edges, 0
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
   * - line / branch coverage
     - 96.19 / 95.56%
     - 96.19 / 95.56%
   * - fills per 1,000 cycles, fill to cancel
     - 3,515, 12 cycles
     - 3,515, 12 cycles

The readiness check on F17's final layout (``make check-spares``, run by ``make signoff``)::

    spares: 117 groups, 104 always-on, 9 in VDD_SW, 4 spare clamp groups; 1477 cells, 160.3 um2
    spares: cells by kind inverter 226, NAND2 226, NOR2 226, AOI22 113, OAI22 113, XOR2 113, buffer 113, scan flop 113, tie-high 113, tie-low 117, clamp 4
    spares: nearest inverter at most 21.0 um from an always-on cell, 9.9 um in VDD_SW
    spares: nearest scan flop at most 18.6 um from an always-on cell, 10.7 um in VDD_SW
    spares: nearest tie-low at most 18.2 um from an always-on cell, 11.4 um in VDD_SW
    SPARES PASS: 1477 spare cells in 117 groups in place, tied and wired in build/flow/final.def
    SPARES: the floating case failed as expected (floating input: spare_005_nand0/A)
    SPARES: the missing case failed as expected (missing: spare_007_)
    SPARES: the moved case failed as expected (moved: spare_009_xor)

Sign-off needed no exception for the spares: structure, equivalence with the synthesized netlist
and the RTL comparison passed with them in, so the configuration names none. The power-cycle run
forced 1,377 flops (9 spare) and watched 357 clamps (4 spare), and the netlist power intent read
back 353 crossings through 353 clamps and 4 spare clamps with their data tied low. The base-layer
digest holds 144,698 instances (digest ``3112a227...``), and ``make check-base-layers`` passed on
the build it came from.

Not checked
-----------

* No metal-only fix was made on these base layers; the integration notes give the procedure, and
  the digest comparison is its first step.
* The spare cells' timing in use was not analyzed; their inputs are tied and outputs open.
* Sign-off's mutants drew no mutant of the crossbar's second-round pick in F17; the crossbar run
  was seen to fail on it only in a patched build outside the repository.
* The slot-valid reset term of bank 0 survives, as argued above.
* The bench and power runs take ``core_clk`` at 910 ps, since the testbench halves 909 ps on a
  1 ps grid; the own netlist simulations use 454 and 455 ps halves.
* The bank comparison with release 1.3 is by simulation only.
