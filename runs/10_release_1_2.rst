Release 1.2
===========

Release 1.2 is commit 27e9215. A lane now rejects a record with any of the reserved bits
46:32 set, as the session engines' next protocol revision will carry a leg identifier there. The
change was made the way a frozen layout is changed: the 1.1 sources stay as released, the RTL,
reference model and testbench changes are a patch set in ``eco/patches``, the patched RTL is
synthesized with the 1.1 script, and a scripted ECO stage (``eco/reserved_bits.tcl``) edits a
copy of the routed 1.1 database. The ECO is signed off on its own configuration,
``signoff/zuera_rg_eco.toml``, whose frozen check starts from the 1.1 layout.

The release run (F10) started from a fresh clone of that commit with an empty build folder and
ran ``make signoff SIGNOFF_ARGS=--record``, which built and signed off release 1.1 and then the
ECO, with the own checks on both layouts, then ``signoff run signoff/zuera_rg_eco.toml
--release``, ``make views``, ``make eco-reports`` and ``make port-slack``. ``runs/signoff.csv``,
``runs/zuera_rg_eco_route.txt``, ``runs/zuera_rg_ports.txt`` and the pictures were copied from
the clone. The ECO's route report and pictures left main with the ECO's make rules in release
1.3, and stand at commit 27e9215.

``make signoff`` took 68 minutes. Release 1.1 rebuilt to the same layout as R10 (its route report
differs only in run times) and gave SIGNOFF PASS with 28 checks, and its own checks passed. The
ECO then gave SIGNOFF PASS with 29 checks, its own checks passed on its layout netlist, and
``make views`` wrote and read back every view::

    SIGNOFF PASS zuera_rg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zuera_rg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: scan-shift reset-known power-cycle slvt-share check-floorplan
    POWER INTENT PASS: build/views/zuera_rg_netlist.upf against build/views/zuera_rg.v
    RECEIVERS PASS: 120 ports, 60 received on VDD_SW in PD_SW, 60 on VDD outside it

The release check then passed with nothing open in 28 minutes 41 seconds::

    PASS  frozen       3 of 3 items passed, 333 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zuera_rg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every bad case failed as expected in the clone: ``make own-checks-bad`` on both layout
netlists, ``make views-bad``, ``make eco-floorplan-bad``, ``make eco-bench-bad`` and
``make check-power-sources-bad``.

Where the new term joins
------------------------

The reject rule of 1.1 reads underlying bits 15:8 and the contracts, and feeds four registers
of the lane: decode valid, reject, ready (through the count of records arriving) and idle. Only
the power controller reads idle, so lanes 0 to 3 have no idle register. Synthesis built the
rule into those cones differently in each lane. The stage takes every net of the four cones
whose fan-in is exactly the rule's 24 register bits, with or without the valid bit, and works
out from the cells' Liberty functions how it reads for accepted and rejected records, valid or
not. Where such a net leaves the rule's own logic, its loads there move to a new gate, so that
the net reads as for a rejected record while the reserved bit is set. The path from the valid
pin gains no gate.

The first layout (E1) joined only the one net in front of the reject register whose fan-in was
exactly the rule. Sign-off's equivalence check failed it in lane 4::

    fail registers: 3 of 12865 registers' next states differ from the synthesised netlist:
         u_lane4.decode_valid, u_lane4.idle, u_lane4.in_ready

In lane 4 synthesis merged the rule with the valid bit into one AOI211, whose output
(decode valid's next state) feeds the three registers, so no net carried the rule alone on
their side. E2 joins 18 nets over the eight lanes::

    ECO: lane 4 reject term u_lane4._0528_ joined for 4 loads, reading low with the reserved bit set
    ECO: lane 4 reject term u_lane4._0532_ joined for 1 loads, reading high with the reserved bit set

A net that reads high for a rejected record gets an OR with the reserved bit, one that reads
low an AND with the flop's QN. No net of the eight lanes followed the valid bit, for which the
stage has a third form.

Change figures
--------------

Sign-off's frozen check compares the final DEF with the 1.1 layout. E2 and F10 gave the same
figures, since the stage repeats exactly:

==============================  =======  ======================================================
Figure                          Value    Goal and cells
==============================  =======  ======================================================
cells added                     195      at most 205: 120 input buffers, 24 OR5, 8 OR3, 8 scan
                                         flops, 8 inverters, 18 OR2 or AND2 joins, 9 hold buffers
cells moved                     0        0
cells removed                   0        0
cells resized                   0        0
nets rerouted                   375      at most 419
==============================  =======  ======================================================

The goal on cells added is the synthesis delta (61 cells, 50,053 against 49,992), one input
buffer for each of the 120 pins and up to three hold cells a lane. The first bound on rerouted
nets, 357, counted four rewired 1.1 nets a lane and no neighbouring wires. E2 rerouted the 195
new nets, the 120 pins' nets, 18 nets of the rule, 6 clock leaves, 8 scan enable nets, 8 chain
links and about 20 others that the detailed router moved or that hold repair split, so the bound was
derived again as (205 + 120 + 8 x 7) x 1.1 = 419 before the release run.

Hold repair ran with every 1.1 cell and net marked don't-touch, and found four ends under its
10 ps margin. It added 9 buffers and resized 65 of the new cells. The stage stops if a 1.1 cell
changed its master, place or orientation, and two runs at 8 threads gave the same database.
The whole stage takes about 20 s, the final views 2 s and the GDS merge 12 s.

Release 1.1 against 1.2
-----------------------

=======================================  ==========================  ==========================
Figure                                   1.1 (F9)                    1.2 (F10)
=======================================  ==========================  ==========================
Setup func, SS / FF                      +29.8 / +278.5 ps           +29.8 / +277.5 ps
Setup func_sw_off, SS / FF               +29.8 / +287.4 ps           +29.8 / +287.1 ps
Setup scan_shift, SS / FF                +1,263.8 / +1,583.7 ps      +1,265.1 / +1,582.8 ps
Hold, SS / FF                            +23.4 / +11.5 ps            +23.4 / +11.0 ps
Flow's own setup SS, hold FF             +19.1 / +11.9 ps            +19.1 / +11.4 ps
Lane inputs setup SS, hold FF            +40.6 / +18.3 ps            +42.0 / +15.6 ps
Reserved inputs setup SS, hold FF        not timed                   +239.8 / +15.6 ps
Clock skew, port skew, clock-pin slew    42.4, 10.5, 47.0 ps         42.2, 10.4, 47.0 ps
IR at peak, VDD / VDD_SW / VSS           1.73 / 0.35 / 2.14%         1.73 / 0.35 / 2.14%
Power at peak                            81.7 mW                     81.7 mW
Logic cells, registers                   49,879, 12,857              49,938, 12,865
Placed instances, cell area              62,080, 9,660 um2           62,275, 9,677 um2
Utilization after routing                55.9%                       56.0%
SLVT share                               9.7%                        9.7%
Fill to cancel, fills per 1,000 cycles   12, 3,522                   12, 3,522
Coverage, lines / branches               95.87 / 95.34%              95.87 / 95.34%
Mutants caught, all / control            28 of 30, 20 of 20          28 of 30, 20 of 20
Power cycle (own check)                  1,316 flops forced unknown  1,320 flops forced unknown
=======================================  ==========================  ==========================

The hold figure at FF and the lane inputs' hold now come from the reserved paths: lane 1's new
flop is the worst hold end of the lane inputs (``lane1_data[33]``, +15.6 ps at FF).

Tests and bad cases
-------------------

- Sign-off's mutant check on E2 drew a mutant that the 1.1 bench never met: with nothing
  arriving, a take and two entries held, a lane's ready returned three cycles late (mutant 13,
  ``drop_copy_lane.sv`` line 138). It loses no record and cost the workload only 4 fills per
  1,000 cycles. The 1.2 bank run now lets each lane stream alone into its own bank while two
  CLEAR ALLs and four CLEARs hold the banks, and requires each lane to wait for ready exactly as
  long as its bank holds fills back, counted at the ports. The mutant then fails the bank run
  (``lane 1, alone on bank 1, waited 136 cycles for ready, expected 130``), and the mutant check
  rose from 27 to 28 of 30 caught. Mutants 5 and 18 survive, as in release 1.1.

- The 1.2 bench drives the reserved bits to zero in the ten 1.1 runs, which then give the 1.1
  figures, and the workload and latency runs fail on any reject. The new ``reserved`` run covers
  each bit alone on every lane, reserved-bit records in back-to-back and sparse traffic, a
  sequence gap on a reserved-bit record with and without ``GAP_ENABLE``, the last record taken
  before a power-down of lanes 4 to 7, and the reject counter at saturation.
- On the 1.1 RTL the patched bench fails its ``reserved`` run (``make eco-bench-bad``)::

      ERROR 382.2 ns [reserved bit 0 alone] lane 0: 0 rejected records counted, expected 1

- The 1.1 bench on the 1.2 RTL fails all ten runs, as the design review foresaw (DR-15). E1's
  sign-off showed it, for example ``[latency lane 0 to venue 0] fill to cancel -944 cycles``.
- The receivers check fails on a netlist whose lane 5 reserved receiver is on VDD
  (``make check-receivers-bad``), and the routed floorplan check fails on chains that part by 40
  flops (``make eco-floorplan-bad``).
- The own checks ran on the ECO's layout netlist: scan shift through the eight chains with the
  new flops in them, reset known, the power cycle with 1,320 flops of lanes 4 to 7 forced
  unknown, SLVT share and the floorplan check in its routed mode.

Not checked
-----------

- The ECO's incremental global route prints no overflow figure. It ended without the message
  that the router gives for overflow, and detailed routing ended with no violation.
- The floorplan check in its routed mode does not judge the starting utilization or the notch's
  routing blockages, which the final DEF leaves out.
- The power intent read-back counts a port bit with no receiver as received. That is how the
  60 unread reserved bits of lanes 4 to 7 passed it in release 1.1. The receivers check now
  requires a receiver for each reserved bit.

Known weaknesses
----------------

- The ECO stage tells the rule's nets apart by evaluating each one for five records, valid and
  not. That is no proof. Sign-off's equivalence check proves the result at every register.
- The bank run's new check expects each lane to wait exactly 64 cycles for a CLEAR ALL and 1 for
  a CLEAR. A bank change that adds one bubble will fail it. Fills made during that step are not
  compared with the reference model, only the waits.
- Where several lanes share one bank, a lane that is slow to raise ready shows only in the
  workload's fill rate, which the 3,200 minimum does not catch at a loss of 4 fills per 1,000
  cycles.
- The ``reserved`` run makes its record at the last ready edge before a power-down certain by
  sending lanes 4 to 7 reserved-bit records only from shortly before the request, not by aiming
  at one edge. Ready after a rejected record is checked by result, not cycle by cycle.
- ``fills_per_kcycle`` counts lane handshakes, rejected records included. It holds only because
  the workload run fails on any reject.
- The failure message that ``make eco-bench-bad`` looks for follows from seed 1 and the
  ``reserved`` run's first step.
- The floorplan check in its routed mode lets the chains part by 0.5 %, where the placed design
  is held to one flop.
