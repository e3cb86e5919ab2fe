Release 1.8: the 512-underlying derivative
==========================================

Release 1.8 adds ``zuera_rg_512``, the release 1.6 function with each bank holding 128
underlyings in four macros, sixteen in all, laid out in a rectangle of 271.836 by 128.25 um for
the gateway's third chip. Its RTL, reference model and bench are patches on the patched 1.6
sources (``rg512/patches``), so the derivative reads as a diff against release 1.6. Synthesis
and the layout stages after the floorplan are the shared 1.5 scripts with the derivative's
macros, and the outline, pins, macro groups, bump map, grid, pin access and spare grid are its
own (``rg512/``). The design is described in the
specification (section 512-underlying derivative) and for chip integration in the integration
notes (section 512-underlying derivative).

F21 is the derivative's first recorded sign-off, on a working build. The same release then
repaired two faults of the shared sources and the SRAM check margin in every product, laid the
derivative out again with them, and made the release run. Both are in the record of the repairs.

Guarding the releases
---------------------

Before any shared script changed, we wrote a wire digest of release 1.7 from a rebuild of F19
whose final DEF equals F19's byte for byte (``runs/zuera_rg_wide_wire_layers.txt``, 47 layers
and vias, commit f16fb8f). ``make signoff`` now checks the wire digests of 1.5, 1.6 and 1.7 and
the base-layer digests of 1.5, the fix and 1.7 before each sign-off, where it used to rewrite
1.7's.

The shared changes of this release are the synthesis script's macro list (``SYNTH_MACROS``),
the layout's macro list (``PNR_MACROS``), SRAM derates set by pattern, region buffers that leave
netlist cells in their own domain, placed checks that take the layout's macros, the abstract's
list of blocked layers and the early IR analysis's mode after the clock tree. Each leaves the
earlier releases as they were while its setting keeps its default.

V1 rebuilt 1.5, the 1.6 fix and 1.7 from a fresh clone of b99a29c, which holds every change of
the shared synthesis and layout scripts. All three wire digests and all three base-layer digests passed:

.. code-block:: text

   WIRE LAYERS PASS: build/flow/final.def equals runs/zuera_rg_wire_layers.txt (48 layers and vias)
   BASE LAYERS PASS: build/flow/final.def equals runs/zuera_rg_base_layers.txt (instances 144698)
   WIRE LAYERS PASS: build/eco/flow/final.def equals runs/zuera_rg_eco_wire_layers.txt (48 layers and vias)
   WIRE LAYERS PASS: build/wide/flow/final.def equals runs/zuera_rg_wide_wire_layers.txt (47 layers and vias)
   BASE LAYERS PASS: build/eco/flow/final.def equals runs/zuera_rg_base_layers.txt (instances 144698)
   BASE LAYERS PASS: build/wide/flow/final.def equals runs/zuera_rg_wide_base_layers.txt (instances 150100)

After the views change (966c624) the 1.6 and 1.7 views were byte-identical to F19's apart from
the GDS date records. ``make eco-mutants`` now runs release 1.6's eleven hand-made mutants of the
reject-trip logic as committed patches, each in its own copy of the patched sources, and the 1.6
bench caught 11 of 11 in 78 s.

First synthesis
---------------

The derivative's RTL (4454c28) sets ``ENTRIES`` to 128 and derives every entry field, compare,
counter and walk from it. Its first synthesis gave 56,504 cells and 13,886 registers,
16,370 um2 with the macros, against 50,990 cells and 12,722 registers for the patched 1.6 RTL.
Synthesis times with ideal clocks and wires by fan-out before any repair, and it read -52.1 ps
worst against -81.6 ps for release 1.6 by the same measure.

A first version decoded the 128 entries of the slot-valid flops straight from the issue mux, and
that path missed by 19 ps. The entry that changes the valid bits now comes from a flop loaded a
cycle ahead, and the path has +180 ps. The specification's cell estimate was corrected to 56,500
(e42c3e0).

IR trial after the clock tree
-----------------------------

Release 1.7's trial spread the logic's power, clock tree included, over the cells by area, and
it missed the tree's hot spots (W2: 1.83% at 77 mW where sign-off read 2.23%). The trial of 1.8
(``make ir-trial``, ``make rg512-ir-trial``) runs on the database after the clock tree. A macro or
clock cell that the sign-off power table holds under its own name draws its own power, another
macro the mean of its kind, and the measured clock power left over goes evenly to the clock gates
and to the tree buffers by the capacitance that each drives. The logic draws the table's remainder
by area, and the total is scaled to 77 mW.

Before it was used we ran it on F19's database after the tree with F19's own power table
(71.59 mW) and every clock cell taken by the rule, and compared it with F19's sign-off:

=======  ============  ===========================  ==========================  ====================
Net      Sign-off F19  After the tree (error)       1.7 trial by area (error)   After the tree,
                                                                                77 mW, 0.25 added
=======  ============  ===========================  ==========================  ====================
VDD      1.92%         1.70% (-0.22)                1.70% (-0.22)               2.08%
VDD_SW   0.37%         0.42% (+0.05)                0.35% (-0.02)               0.70%
VSS      1.66%         1.83% (+0.17)                1.27% (-0.39)               2.22%
=======  ============  ===========================  ==========================  ====================

The trial finds sign-off's VSS hot spot within 1.2 um and no longer reads VSS low, but VDD is
still 0.22 points low. We changed one thing at a time to find out why:

- Grid and pad model, no error. The same analysis in OpenROAD on F19's final DEF gives sign-off's
  figures to the hundredth on all three nets.
- Database stage, -0.14 points. After the tree, repair and the route stage moved 1,529 cells and
  resized 3,330. Sign-off's worst VDD node lies where the route stage set two macro clock buffers
  (``macro_clock_buffer_8`` and ``_9``) on one shared VDD rail, three rows below their places
  after the tree. No trial before routing can see that.
- Logic by area, -0.10 points. The bank datapath registers around that channel draw 2.9 to
  4.2 uW each against 0.8 uW by area.

On the rebuilt 1.5 layout the method read VDD 0.19 points low. We add 0.25 points to every net,
the 0.22 points of VDD scaled to 77 mW and rounded up, because the sign on the other nets depends
on where the route stage sets the macro clock buffers.

D2's trial, with F19's table (each 128x64 at the mean of F19's 64x64s, 5.62 mW, since it shares
their Liberty power), clock power spread over D2's tree by the rule and the total of 72.10 mW
scaled by 1.068:

=======  ========  ===============  ==============================================================
Net      Trial     With 0.25        Worst node
=======  ========  ===============  ==============================================================
VDD      1.52%     1.77%            ``clkbuf_leaf_209_core_clk`` (235.06, 13.77 um), bank 3's channel
VDD_SW   0.50%     0.75%            ``clkbuf_leaf_11__012163_`` (30.02, 29.43 um)
VSS      1.63%     1.88%            ``clkbuf_leaf_241_core_clk`` (214.92, 24.84 um), bank 2's channel
=======  ========  ===============  ==============================================================

Every net passed 2.4% with the error added, so the outline was frozen on D2. Sign-off of the
routed derivative (F21, 76.5 mW) read every net below the trial even before the error was added:

=======  ===========  ===========  ==============================================================
Net      Trial D2     Sign-off     Worst node in F21
=======  ===========  ===========  ==============================================================
VDD      1.52%        1.45%        ``macro_clock_buffer_23`` (258.47, 32.67 um), bank 3's channel
VDD_SW   0.50%        0.36%        ``clkbuf_leaf_13__012163_`` (31.86, 30.51 um)
VSS      1.63%        1.52%        ``clkbuf_4_14__f_core_clk`` (214.92, 30.24 um), bank 2's channel
=======  ===========  ===========  ==============================================================

The trial found both hot spots in the same channels as sign-off. The VSS node lies 5.4 um from the trial's,
and the VDD node 30 um from it, beside bank 3's east 128x64 rather than its west one.

Floorplan decisions
-------------------

- Outline. D1 placed the first netlist in the plan's example box of 271.836 by 128.52 um. Its
  cells without spares took 10,249.5 um2 and the sixteen macros 7,865.1 um2, and 18,115 / 0.52
  gives 34,836 um2. Six bump columns fix the width at 271.836 um (5,034 sites, the sixth pad ending
  at 271.75 um inside the rows), so the height is 475 rows, 128.25 um, and the rectangle
  34,863 um2 against the locked 35,000. Five columns would need about 157 um of height, and seven
  leave about 108 um, too little for the third bump row and the band north of the macros.
- Bump map. 18 sites in six columns and three rows. The VDD_SW site stands on an even square, so
  VSS takes the odd squares, 9 sites against VDD's 8, the reverse of the wide derivative's parity.
  Every macro group lies under both nets. 135 feed points on the pads' own M9 straps.
- Macro groups. Each bank's four macros stand in two columns, a 256x64 over a 128x64, facing the
  bank's own 10 um channel (MY west, R0 east), and the two banks of a group stand back to back.
  The columns end at y 78.096 um and leave 49.9 um of rows to the north, against the 45 um that
  the threshold unit, sequencer and link registers need. A 256x128 closed macro would have left
  about 43 um (design review, DR-49).
- Group places. The groups stand 113.4 um apart, 21 strap pitches. A scan of the floorplan's grid
  over one pitch of group places found V6 cuts of the macro and core grids under 45 nm apart
  everywhere but in two windows, and the west group at x 68.312 um stands in the middle of the
  1.08 um one. 1.5 um further west, 556 pairs of cuts stood 3 nm apart.
- Pins and region. The wide derivative's sides and order, with 16.86 um of north edge a link, and
  the VDD_SW region of the L at the south-west corner (55.8% full after scan replacement).
- Grid. M6 at 1.08 um only over bank 3's east column, by the east edge, found by query.
- Spares. The wide derivative's 12 um rule: 238 groups (218 always-on, 16 in VDD_SW and 4 of spare
  clamps), 3,050 cells, 331.5 um2 (``runs/zuera_rg_512_spares.csv``).
- Pin access. M5 and V4 are blocked along the pin edge of every 128x64 (D4, below).

Closure runs
------------

D1 (the plan's box, 476 rows). Used for the outline's area alone, as above, and its timing was
not kept.

D2 (the frozen box, 61c894c). Placement 52.9% (51.95% without the spares), density overflow
0.0994, func setup at SS +33.6 ps, hold +18.4 ps, no class of paths under zero, floorplan check
passed. Worst setup endpoint by class in func at SS (``make rg512-timing-classes-stage``,
endpoints under 100 ps):

======================  ==================
Class                   Worst (endpoints)
======================  ==================
threshold unit          +33.6 ps (90)
bank control            +43.1 ps (288)
crossbar                +56.2 ps (151)
cancel sequencer        +64.4 ps (30)
lane registers          +67.4 ps (6)
multipliers             +71.0 ps (17)
lane queues             +73.1 ps (20)
clock gate enables      +99.3 ps (1)
======================  ==================

The long reaches (``make rg512-reaches``) all had slack at placement: crossbar to bank 3's fill
queue +283.7 ps over 118 um, threshold unit to the sequencer +64.4 ps over 43 um, and into link
7's output registers +359.5 ps over 229 um from the core reset synchronizer. The clock tree
(``make rg512-cts-stage``) gave ``core_clk`` latency 261.7 to 285.6 ps at SS, skew 23.9 ps and
register slew up to 59.6 ps against the 60 ps it was built to.

D3 (first route of D2). Detailed routing ended with 1,497 violations, M4 spacing, shorts and
line-end faults at the pin edges of the 128x64s of banks 0 and 1 and of bank 3's open-bucket
128x64, and the extraction after the route stage refused the layout with 175 faults of nets
touching another net's metal. Bank 2's register files were clean.

Cause: the 128x64's M4 supply rails start 48 nm inside its signal pins. Where a pin fell off the
router's M5 track phase, the router dropped a V4 via onto it from M5, and the via's M4 landing
reached the rail. Where the router came along M4 from the channel, as on bank 2, nothing touched.
Fix (3c52c01): ``rg512/pin_access.tcl`` blocks M5 and V4 over a strip along the pin edge of each
128x64, 0.2 um inside the macro and 0.1 um outside it, so every pin is reached along its own M4
track. The script stops unless it finds exactly eight register files.

D4 (the fix). Detailed routing 65, 1, 1 and 0 violations by iteration, global routing 16 gcell
edges over by 17 tracks, and the whole flow to the final layout in about 10 minutes. From the
flow's route report (``runs/zuera_rg_512_route.txt``):

.. code-block:: text

   timing func slow setup_wns 38.8 setup_tns 0.0 hold_wns 33.0 hold_tns 0.0
   timing func fast setup_wns 216.7 setup_tns 0.0 hold_wns 11.8 hold_tns 0.0
   gate_enables func slow 1227 enables, 0 below zero, worst 46.9 ps at clockgate$_431/ENA
   macro_timing func slow u_bank3.u_open_ram.u_macro setup_in 128.4 gate_enable 420.7 read_data 494.0 hold_in 99.8 ps
   cells 72516 cell_area 11037 um2 macro_area 7865 um2 die_area 34863 um2 utilization 54.2 %
   spares 3050 cells 234 registers 331.5 um2, without them: cells 69466 registers 13886 cell_area 10706 um2 utilization 53.3 %
   threshold LVT 21046 RVT 48310 SLVT 3160 slvt_share 4.4 %

The long reaches on D4, at placement and after routing with the final extraction (``make
rg512-reaches``, ``REACH_STAGE=final``), in func at SS:

.. code-block:: text

   reach place crossbar_to_bank3_fill_queue slack 311.9 ps arrival 530.0 ps span 98 um
   reach place threshold_to_sequencer slack 48.8 ps arrival 801.8 ps span 43 um
   reach place into_link7_registers slack 347.3 ps arrival 509.0 ps span 243 um
   reach final crossbar_to_bank3_fill_queue slack 265.4 ps arrival 847.2 ps span 94 um
   reach final threshold_to_sequencer slack 114.6 ps arrival 1004.7 ps span 40 um
   reach final into_link0_registers slack 401.5 ps arrival 708.5 ps span 145 um
   reach final into_link7_registers slack 408.0 ps arrival 704.5 ps span 243 um

No path runs from the threshold unit to a link register directly, so ``threshold_to_link0`` and
``threshold_to_link7`` report no timed path at either stage, and the link reaches start at the core
reset synchronizer. The threshold unit reaches the links through the sequencer's send registers.

func_sw_off read +38.8 ps at SS and +262.1 ps at FF, and scan_shift +1,326.8 ps and +1,623.4 ps.
Over the sixteen macros the worst setup into a macro was +128.4 ps (bank 3's open-bucket
128x64), the worst read data +234.6 ps (bank 1's second closed macro), the worst gate enable
+410.7 ps (bank 2's window 128x64) and the worst input hold +93.8 ps at SS and +15.6 ps at FF.

Bench and mutants
-----------------

The derivative's bench (eb4999c) is the 1.6 bench at 128 entries with new steps in its existing
runs: entries 64 to 127, all four closed slots of both macros, READs timed around RETIREs of the
same and of the other macro, underlyings 255, 256 and 511 served and 512 rejected, BANK_ADDR
bit 11, CLEAR ALL and the zeroing walk at 128 entries, the firm contracts and delta totals past
their 1.6 widths, the new resets and the ID. Its front run M3 (sign-off's lock, design, bench,
mutants and coverage) took 816 s:

=======================  ==============================
Check                    M3
=======================  ==============================
bench                    16 of 16, twelve runs in 10.2 s of simulation
mutants                  27 of 30, control 19 of 20
coverage                 lines 96.42%, branches 95.84%
workload                 3,505 fills per 1,000 cycles, 12 cycles fill to first cancel beat
=======================  ==============================

Four mutants survive, and each stays listed with its argument:

- 8, bit 4 of ``retire_entry``'s reset value in the bank's sweep inverted. The sweep loads
  ``retire_entry`` with 0 at the start of every rotation, before any RETIRE, so the reset value
  is never used.
- 18, the test enable inverted at the SE pin of bank 3's open-bucket read clock gate. In
  functional mode the gate then stays open and the macro's read clock runs every cycle. The data
  are unchanged and only the power moves, which the bench does not see. The own SRAM gating check
  on the routed netlist holds every macro clock pin to its enable, and its bad case with a test
  enable held high fails.
- 28 and 94 (control), the reset terms of bank 0's slot-valid flops stuck at 0, as in releases
  1.5 and 1.6. The initialization walk after every core reset clears the valid bits before any op
  can read one.

The bench does not take the firm fills total past 19 bits. That total rises by one a fill and
needs 524,288 fills with no window saturated, over 130,000 cycles, about twice the whole bench
(design review, DR-46). The proof of the threshold unit's firm datapath at the new widths
(``make rg512-firm-proof`` with its bad case) covers it instead, so that total is proved and not
simulated.

The proof (``proofs/firm_datapath.sv``, SymbiYosys with Yosys's SystemVerilog reader and the
smtbmc engine on z3) wraps the derivative's threshold unit and register file, not a copy of their
logic, and holds them to a model in wide integers: the firm fills, contracts and delta totals
equal the running sum of the increments and decrements the unit takes, saturated and clipped
where the specification says, with the saturated flag; the trip state, pulse, number and causes
follow the compare against the firm limits; and FIRM_FILLS, FIRM_CONTRACTS, FIRM_DELTA (saturated
to 32 bits) and the FIRM_LIMIT fields read what the model holds. The class limits are held idle by
an assumption, since the class path is the bench's and not part of the firm datapath, and the
retires held until the end of a rotation are assumed to sum within the firm widths, as one bucket
of every window does. Invariants on the
unit's internal pipeline registers make every property 1-inductive, so each task is an unbounded
proof (k-induction at depth 1), not a bounded run. An elaboration check also fails if 4 x ENTRIES
windows at their saturation values would overflow a firm width, and rejects a 19-bit fills total at
128 entries. A fifth task runs 70 cycles from reset with every bank sending its largest FILL
increment, which takes the fills total past 19 bits (bounded, not a proof). The four proofs and
the bounded run passed, in 121 s on four threads::

    PROOF PASS: firm datapath, fills (k-induction, depth 1), 21 s
    PROOF PASS: firm datapath, contracts (k-induction, depth 1), 35 s
    PROOF PASS: firm datapath, delta (k-induction, depth 1), 121 s
    PROOF PASS: firm datapath, trip (k-induction, depth 1), 37 s
    PROOF PASS: firm datapath, fills_overflow (bounded, 70 cycles of the largest FILL increments), 22 s

The bad case (``make rg512-firm-proof-bad``) saturates the fills total one bit short, at 19 bits as
release 1.6 did, in a copy of the threshold unit. The induction fails on the fills clip, and the
bounded run gives a counterexample from reset at step 67, where the unit reads 1,048,575 and the
model 532,220::

    PROOF: the proof of the fills total failed on the mutant as expected (ERROR)
    failed assertion firm_datapath_proof.fills_clip_held at firm_datapath.sv:554.7-554.77
    failed assertion firm_datapath_proof.fills_total at firm_datapath.sv:485.7-485.65 step 67

The failed induction shows as ERROR rather than FAIL, because with the prover's synthesis option
it cannot write its witness file; it still writes the trace. ``make eco-firm-proof`` runs the same
proof at the widths of release 1.6 (passed, and its bad case failed at step 35).

The proof does not cover the class path, the lanes' reject and gap causes beyond their trip
inputs, or the bank's sending of its increments, which the bench covers.

Sign-off runs F20 and F21
-------------------------

F20 signed off D4's layout before the derivative's bench landed, with the 1.6 bench, in
49 min 40 s on a loaded machine. 24 checks passed and six did not:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 295 s
   FAIL  bench        12 of 16 items passed, 1472 s
           fail run/test=reserved,seed=1: BENCH FAIL, after: ERROR 92167.5 ns [reject trip, underlying above 255 on lane 0] no trip, ...
   ERROR mutants      0 of 1 items passed, 1727 s
   FAIL  gatesim      16 of 24 items passed, 2201 s
   ERROR record       0 of 1 items passed, 0 s

- bench and gatesim. The four 1.6 runs that test 1.6's limits failed as they must on the
  derivative: ``bank`` read FIRM_FILLS 0x207 where 1.6 expects 0x107, since fills of underlyings
  above 255 are now booked, ``errors`` counted one rejected record fewer, ``registers`` read
  BANK_ADDR bit 11 back as written, and ``reserved`` saw no reject trip for an underlying above
  255. Mutants and coverage follow the bench, which failed with no mutant on.
- frozen. The check reads the release 1.2 abstract as the start of the ports' comparison, and its
  64x64 register files could not be read with the derivative's macro library. The start is now a
  DEF of the 1.2 outline and pins without the macros, generated by ``scripts/pins_outline_def.py``
  (f2b595c).
- record. No row of the derivative stood in ``runs/signoff.csv`` yet.

F20's figures: burst power 76.5 mW, IR 1.46% on VDD, 0.36% on VDD_SW and 1.52% on VSS, setup
+47.5 ps, hold +11.2 ps, wire length 523,310 um, 56,488 synthesized cells.

F21 is the first recorded sign-off of the derivative, ``signoff run signoff/zuera_rg_512.toml
--record`` on D4's layout with the derivative's bench at eb4999c, in 34 min 15 s on a machine
shared with other runs (largest process 14.2 GB). It gave SIGNOFF PASS with 29 checks passed
and wrote the derivative's 17 rows of ``runs/signoff.csv``. Antenna, rebuilt, levels and faults
do not apply, and the record check only writes in a ``--record`` run.

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 231 s
   PASS  bench        16 of 16 items passed, 678 s
   PASS  gatesim      24 of 24 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  power        4 of 4 items passed, 1659 s
   PASS  ir           3 of 3 items passed, 1894 s
   PASS  clocks       24 of 24 items passed, 1996 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS zuera_rg_512: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path in func at SS runs inside bank 3, from ``select_result`` to
``res_saturated`` (+47.5 ps), and its worst hold at FF within lane 1's queue on the scan path
(+11.2 ps). The goals: 3,505 fills per 1,000 cycles (at least 3,200), 12 cycles from fill to the
first cancel beat (at most 14), 34,863 um2 (at most 35,000) and 76.5 mW (at most 77). Mutants
and coverage equal M3's, with the same four survivors. Gate-level simulation passed all twelve
runs on the synthesized and the final netlist from each of its four start states.

The other steps on the same layout, after F21:

- ``make rg512-port-slack`` (4 min), ``runs/zuera_rg_512_ports.txt``.
- ``make rg512-parasitics-gap``: sign-off's setup slack is at most 2.9 ps below the flow's over
  the worst 1,247 endpoints at SS (median 6.9 ps above it), and its hold slack at most 4.1 ps
  below over 1,129 endpoints at FF, inside the flow's 5 ps and 10 ps margins.
- ``make rg512-own-checks`` (53 s), every check passing: scan shift through 8 chains, 27 outputs
  known in 754 cycles after reset on the synthesized and the final netlist, the power cycle in
  442 cycles with 365 clamps and 1,404 flops forced unknown and the domain clock still in 165
  cycles off, SRAM gating with 80,912 edges for 80,912 enabled accesses on 24 pins in the
  workload, where the four second closed macros stay idle, and 45,485 for 45,485 in the sweep
  run, clock-pin slew at TT at most 45.7 ps (``u_bank1.u_open_ram.u_macro/rclk``), SLVT 4.4%,
  the floorplan check with utilization 52.9% placed (52.0% without spares), and spares at most
  10.7 um from an always-on cell and 9.2 um in VDD_SW.
- ``make rg512-own-checks-bad`` (2 min 35 s): each check failed on its bad case, among them the
  second closed macro's gate held open in the workload and shut in the sweep run, and the ten
  floorplan cases, each on its own item.

1.7 against the derivative
--------------------------

Sign-off figures of F19 (the wide derivative) and F21 (the 512-underlying derivative), slack in
ps. The port rows give the worst setup slack at SS and hold slack at FF in func (``make
wide-port-slack`` and ``make rg512-port-slack``).

=====================================  =====================  =====================
Figure                                 1.7 (F19)              1.8 derivative (F21)
=====================================  =====================  =====================
setup func SS / FF                     +37.9 / +238.3         +47.5 / +237.4
setup func_sw_off SS / FF              +42.9 / +245.3         +47.5 / +261.8
setup scan_shift SS / FF               +1,292.9 / +1,600.1    +1,334.9 / +1,624.4
hold func SS / FF                      +32.2 / +11.2          +32.2 / +11.2
hold func_sw_off SS / FF               +32.2 / +11.3          +32.2 / +11.2
hold scan_shift SS / FF                +32.2 / +11.2          +32.2 / +11.2
lane inputs SS setup / FF hold         +71.4 / +17.2          +48.6 / +19.1
reserved inputs                        +71.4 / +20.0          +48.6 / +28.7
lane ready                             +110.4 / +89.3         +91.0 / +88.6
link outputs                           +123.7 / +49.2         +174.3 / +49.4
credit inputs                          +251.9 / +24.3         +289.3 / +18.1
register inputs                        +5,702.6 / +11.4       +5,703.4 / +15.8
register outputs                       +5,671.3 / +61.0       +5,604.5 / +65.8
clock skew / port skew                 33.2 / 12.4 ps         31.2 / 10.0 ps
core_clk latency SS                    258.7 ps               256.3 ps
register clock-pin slew TT             41.4 ps                38.9 ps
IR at peak VDD / VDD_SW / VSS          1.92 / 0.37 / 1.66%    1.45 / 0.36 / 1.52%
burst power (SRAMs, clock)             71.6 (45.5, 6.3) mW    76.5 (48.8, 7.1) mW
wire length, vias                      498,400 um, 674,588    523,310 um, 722,898
die area                               26,953 um2             34,863 um2
utilization placed, no spares          52.1%                  52.0%
spare distance always-on / VDD_SW      10.0 / 9.2 um          10.7 / 9.2 um
spare groups                           190 and 4 clamps       234 and 4 clamps
placed cells, logic cells, registers   64,772, 50,870,        72,516, 56,370,
                                       12,722                 13,886
macros                                 12, 4,681.6 um2        16, 7,865.1 um2
=====================================  =====================  =====================

The derivative has 5,500 more logic cells and 1,164 more registers, most of them the banks'
added slot-valid flops and their decode, and four more macros. The burst draws 4.9 mW more,
3.3 mW of it in the SRAMs and 0.8 mW in the clock tree with its 24 macro clock pins against 20,
which leaves 0.5 mW to the goal. VDD drops 0.47 points less than on 1.7, with eight VDD sites
against seven, and its worst node is again a macro clock buffer in a bank's channel. The lane inputs
lost 22.8 ps of setup slack at SS (``lane5_data[38]`` to its reserved-bit register) and stay
above the worst internal path.

CI
--

CI now holds at most three sign-off runs at once, each on five cores and each holding a lock on
one of three slot files, runs the derivative's chain (sources, synthesis, placement, placed checks,
equivalence, floorplan and bump feed checks, firm proof) beside the wide derivative's chain, and
writes each step's time and peak memory to ``build/ci/steps.tsv`` (design review, DR-48). The
largest process is the kernel's maximum resident size over the step's processes, and all
processes is the largest sum of resident sizes over its process tree, sampled every second.

The last trial, on a fresh clone of 51c0896 (every commit of this work) with an empty HOME and
``CI=true``, passed 35 of 35 steps in 18 min 54 s, while one other proof job ran on the machine.
An earlier trial on 966c624, before the derivative's bench and proof had landed, took 17.6 min.

=========================  =======  =======  =======  ==================  ================  =============
Step                       Lane     Result   Start    Time                Largest process   All processes
=========================  =======  =======  =======  ==================  ================  =============
fix-sources                main     PASS     1 s      1 s                 13 MB             13 MB
rg512-sources              main     PASS     1 s      0 s                 13 MB             13 MB
signoff-front              slot 1   PASS     1 s      427 s               1.4 GB            3.8 GB
fix-front                  slot 2   PASS     1 s      448 s               1.5 GB            4.3 GB
fix-bench-bad              main     PASS     2 s      4 s                 246 MB            246 MB
rg512-front                slot 3   PASS     2 s      694 s               4.5 GB            9.5 GB
synthesis                  main     PASS     6 s      20 s                576 MB            578 MB
placement                  main     PASS     27 s     85 s                1.1 GB            1.1 GB
fix-synthesis              wide     PASS     112 s    22 s                573 MB            578 MB
rg512-synthesis            rg512    PASS     112 s    24 s                595 MB            597 MB
placed-checks              main     PASS     112 s    46 s                908 MB            908 MB
wide-placement             wide     PASS     135 s    124 s               1.1 GB            1.1 GB
rg512-placement            rg512    PASS     137 s    138 s               1.2 GB            1.2 GB
power-sources              main     PASS     158 s    0 s                 13 MB             13 MB
equivalence                main     PASS     159 s    33 s                1.1 GB            1.3 GB
floorplan-check            main     PASS     193 s    7 s                 132 MB            135 MB
spare-check                main     PASS     200 s    19 s                172 MB            172 MB
scan-shift                 main     PASS     219 s    8 s                 259 MB            451 MB
power-cycle                main     PASS     227 s    17 s                503 MB            769 MB
sram-gating                main     PASS     245 s    18 s                333 MB            567 MB
wide-placed-checks         wide     PASS     259 s    57 s                913 MB            913 MB
view-checks-bad            main     PASS     263 s    4 s                 96 MB             99 MB
release-1-3-comparison     main     PASS     268 s    17 s                151 MB            156 MB
rg512-placed-checks        rg512    PASS     275 s    75 s                966 MB            966 MB
fix-mutants                main     PASS     285 s    128 s               229 MB            836 MB
wide-equivalence           wide     PASS     317 s    39 s                1.1 GB            1.3 GB
rg512-equivalence          rg512    PASS     350 s    37 s                1.1 GB            1.4 GB
wide-floorplan-check       wide     PASS     356 s    7 s                 141 MB            144 MB
wide-power-sources         wide     PASS     363 s    0 s                 13 MB             13 MB
rg512-floorplan-check      rg512    PASS     387 s    3 s                 161 MB            161 MB
rg512-power-sources        rg512    PASS     391 s    0 s                 13 MB             13 MB
rg512-firm-proof           rg512    PASS     391 s    203 s               258 MB            936 MB
signoff-early              slot 1   PASS     428 s    393 s, 316 s wait   1001 MB           4.1 GB
rg512-signoff-early        slot 2   PASS     451 s    434 s, 176 s wait   1.0 GB            4.1 GB
wide-signoff-early         slot 3   PASS     697 s    434 s, 438 s wait   1004 MB           4.2 GB
=========================  =======  =======  =======  ==================  ================  =============

The main lane ends after the 1.6 mutants at 413 s and the derivative's chain after its proof at
594 s. The six sign-off runs decide the total: the derivative's front takes 694 s, and the three
early runs waited 176 to 438 s for a slot. The largest sum of resident sizes is 9.8 GB, in the
derivative's front, whose mutant step runs a 4.5 GB process.

What was not checked
--------------------

- The release run: ``make signoff`` of all four products from a fresh clone and the ``--release``
  runs of each configuration one after another have not been run for release 1.8.
- The firm fills total past 19 bits is proved and not simulated (DR-46).
- The IR trial's error of 0.25 points rests on two layouts, 1.7 and the rebuilt 1.5. The 128x64's
  power in the trial was that of the 64x64, which shares its Liberty power, and was not measured.
- The 128x64 and 256x64 views are typical only, so every figure on a path through a macro, and
  the power and IR figures, are estimates.
- The bank pipeline model of the protocol checks runs on two entries and one closed slot and does
  not see the second closed macro. The bench steps cover the slot select and the shared schedule.
- CI takes the derivative through global placement, its equivalence, floorplan, bump feed and
  early sign-off. Routing, the full sign-off and the own checks of the routed derivative run only
  in ``make signoff``.
- The own clock-slew check judges the leaf gates' and the macros' clock pins and reports the other
  pins of the tree. On F21's layout the worst of those was 59.4 ps at TT, at the output of
  ``macro_clock_buffer_9``, against the 60 ps that the tree was built to at SS.
- The derivative's views were written and read back from D4's layout before F21, in the working
  build, and not by a release run.
