Release 1.8: repairs in every product
=====================================

Release 1.8 repairs two faults of the base sources and one of the constraints, against rules
that the documents already stated, and lays out each product once with all three: the L, the wide
derivative and the 512-underlying derivative, whose own first layouts are in the derivative's
record. The repairs change logic in the register file and the cancel sequencer, so every layer of
every layout changes. This record also holds the release run of release 1.8.

The faults
----------

Bucket timer. On a BUCKET_PERIOD write the timer loaded ``bucket_period``, which takes the
written value only at that same edge, so it restarted with the old period: after a write of
6,623 within a period of 4,096 the next rotation came 4,096 cycles after the write, where the
interface specification (Where requests meet) asks for a whole new period. The write now loads
the timer with the written value, with the floor of 4,096 (b7f21e6). We read the other places
where a register write and the logic that it steers change at one edge (``sweep_enable``,
VENUE_ENABLE, PRIORITY, the templates, the limits, the GAP_STATUS and LANE_COUNTS clears and
TRIP_CLEAR). Each follows its row of Where requests meet, and none has the same fault.

Follow-on number. When a venue's first message was chosen, its queued follow-on became the
pending message with the number of that cycle frozen, so a trip that reached the trip register
at the edge of the choice or one edge later queued a third message, and the follow-on went out
with the older number. The follow-on is now marked renewed when it becomes pending. Its beat 0
takes the trip register's number at its own choice, also when ``trip_event`` is high in that
cycle, and a trip before its choice only renews it.

SRAM check margin. The constraints derated the macros' delays by 10% but not their checks, since
``-cell_delay`` changes delay arcs only. In OpenSTA on the L's synthesized netlist at SS, a
``fakeram_256x64`` ``we_in`` pin read a library hold and setup of 50.00 ps before and 55.00 ps with
``set_timing_derate -cell_check 1.10``, early and late, on the macros, which ``constraints/clocks.sdc``
now sets in every mode.

The testbench (04d03cb) gained a step for each RTL fault, written from the specification. On the
RTL before the repair (b5716cf) both fail, in the base bench and in the release 1.6 copy:

.. code-block:: text

   ERROR [sweep period written within a bucket] rotation 4040 to 4107 cycles after a BUCKET_PERIOD write of 4608, expected 4608
   ERROR [sweep period below the floor written within a bucket] rotation 4578 to 4646 cycles after a BUCKET_PERIOD write of 1000, expected 4096
   ERROR [errors follow-on, trip at the choice] link 5 beat 0 0000000000000018, expected 0000000000000019
   ERROR [errors follow-on, trip at the choice] link 5: message that no trip asked for (0000000000000019)
   ERROR [errors follow-on, trip at the choice] 3 messages after credit returned, expected the waiting one and one follow-on

The same three follow-on lines show for a trip one edge after the choice, and a trip one edge
before it passes on both RTLs. The old register file alone fails only the sweep run, and the old
sequencer alone only the errors run. With the repair all twelve runs pass in the simulator on the
base, 1.6 and 512 sources, and sign-off's bench passes 16 of 16 items on each. The steps add
14,006 cycles to the sweep run and 2,089 to the errors run.

The L laid out anew (N1)
------------------------

The first layouts of the repair (N1) built the repaired 1.5 sources in the L and both
derivatives with their floorplans unchanged. The release 1.6 metal fix then stopped on the
repaired 1.5 layout at its first query, because its table names cells and pins of the 1.5
netlist that synthesis no longer makes:

.. code-block:: text

   [ERROR FLW-0931] Fix: _72883_ has no pin C.

With every base layer changing anyway, a metal fix on top of new base layers would buy nothing,
so the L is now laid out from the release 1.6 sources, the netlist that the wide derivative
already used (40c6f20, 51d7069). Its sign-off keeps the release 1.2 abstract frozen as before.
The metal fix's scripts and configuration stay in the tree and run at commit b5716cf.

=========================  =====================  =====================  ======================
Flow's route report, func  L (1.6 sources)        Wide derivative        512-underlying
=========================  =====================  =====================  ======================
Setup SS, hold FF          +23.7, +11.2 ps        +16.8, +11.7 ps        +24.1, +10.6 ps
Before (F18, F19, F21)     +31.9, +11.8 ps        +30.0, +11.5 ps        +38.8, +11.8 ps
SRAM input hold FF (55)    +21.1 ps               +21.6 ps               +16.3 ps
Gate enables, worst SS     +42.2 ps               +45.9 ps               +39.0 ps
Router violations          0                      0                      0
=========================  =====================  =====================  ======================

Each closed in its first run with no floorplan or RTL change. The SRAM input hold at FF kept its
margin under the 5 ps more that the checks now ask for, since the flow repairs hold against the
same constraints.

Power of the 512-underlying derivative (N2)
-------------------------------------------

The derivative's first layout with the repairs passed every sign-off check but its power goal
(N2, a full sign-off run in the working build):

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 77.018 (at most 77)

Against F21 the clock tree drew 7.49 mW for 7.10, and the wire grew from 523,310 to 535,981 um,
with the SRAMs unchanged at 48.8 mW. The repairs add eight flops to the sequencer, and the SRAM
check margin adds hold buffers at the macros' inputs. The ECO stage now gives setup slack above
20 ps to power where an outline asks for it (``POWER_RECOVERY`` and ``POWER_SLACK``, set in
``rg512/config.mk`` alone, 7d0d44f). On the derivative it resized 5,229 instances, 1,688 of them
to a smaller size and 3,300 to a slower threshold voltage, so SLVT fell from 6.3 to 3.0% and the
cell area from 11,061 to 11,018 um2, and the flow's func setup went from +24.1 to +21.2 ps. A
power check alone on that layout read 76.81 mW, and the release run F23 signed it off.

Sign-off (F22)
--------------

F22 is the recorded sign-off runs of the L and the wide derivative in a working build, one after
another (``signoff run signoff/NAME.toml --record``), each followed by its own checks. The L's
first run read a copy of the release 1.6 bench taken while the new steps were being written, so
its front checks (design, bench, mutants, coverage) were run again on the final bench and recorded
(``--only design,bench,mutants,coverage --record``). The 512-underlying derivative's recorded run
on its layout with power recovery was killed by the kernel for memory 32 minutes in, while the
L's release run, a power check and the bad cases ran beside it, so its rows of
``runs/signoff.csv`` stay those of N2, and its final layout was signed off by the release run
F23 against them.

================================  ======================  ======================
Figure                            L                       Wide derivative
================================  ======================  ======================
Verdict                           SIGNOFF PASS, 29        SIGNOFF PASS, 29
Setup func SS, FF                 +30.1, +237.0 ps        +24.8, +245.1 ps
Hold SS, FF                       +28.2, +10.3 ps         +29.9, +11.0 ps
Clock skew, port skew             36.5, 20.6 ps           42.6, 10.1 ps
Power of the burst                71.3 mW                 71.7 mW
IR VDD / VDD_SW / VSS             1.39 / 0.29 / 1.85%     1.83 / 0.32 / 1.68%
Mutants, control                  27 of 30, 20 of 20      27 of 30, 20 of 20
Time, peak memory                 35 min, 10.6 GB         38 min, 11.9 GB
================================  ======================  ======================

The func setup path at SS of both runs inside a bank, from the result or open-bucket select to
the saturation flag.

Mutants
-------

Sign-off's draw on the release 1.6 RTL, which the L and the wide derivative share, left three of
30 mutants (27 caught, 20 of 20 control mutants), the same in both runs:

- Mutant 7 inverts bit 0 of the floor constant in the new compare of a BUCKET_PERIOD write, so
  it floors writes below 4,097 instead of 4,096. Both forms load 4,096 for a write of 4,096, and
  every other value alike, so the mutant is the same function and no test can tell it apart. The
  same mutant (8) stands on the derivative.
- Mutant 8 cuts the reset term of bank 0's slot-valid flops, as on every release since 1.4. Every
  core reset restarts the bank's initialization walk, which clears the valid bits before anything
  can read one.
- Mutant 15 holds the test enable of bank 0's closed-bucket SRAM clock gate at 0. The gate's
  enable is the macro's own enable, so an open gate clocks only an idle macro. In a trial outside
  the repository the twelve runs gave equal port traces at every edge of both clocks with and
  without that fault in every clock gate, with ``test_mode`` low, high and toggled every cycle
  (72 runs). A checker bound into each clock gate, with ``test_mode`` raised at the end of the
  power run, caught it in both simulators, but sign-off's design check refuses a bench that
  reaches inside the design (``bench/inside``), so it was not kept.

On the 512-underlying derivative's RTL the draw left four of 30 and one of 20 control mutants:
the bucket floor (8, as mutant 7 above), and 9, 18, 28 and 94, which stood in F21 with the
arguments of its own record (the sweep's reset value of ``retire_entry``, a clock gate's test
enable inverted, which moves only power, and bank 0's slot-valid resets).

Release run (F23)
-----------------

The release run started from fresh clones with empty build folders: the L and the wide
derivative from 247903b and the 512-underlying derivative from 459c2df, whose trees differ only in
the regenerated release 1.6 mutant 01, which no build or sign-off step reads. Each clone ran the
steps of ``make signoff`` for its products with ``SIGNOFF_ARGS=--release``: synthesis and layout,
the wire, base-layer and bump feed checks, sign-off, the own checks and the views.

- Every rebuilt layout equalled its committed digests: the L (48 layers and vias, 145,157
  instances), the wide derivative (47, 149,445) and the 512-underlying derivative (46, 175,759).
- L: ``signoff run signoff/zuera_rg.toml --release`` gave SIGNOFF PASS with 30 checks (lock 2 of
  2, frozen 4 of 4, goals 4 of 4, record 19 of 19) in 53 min beside the other clone's runs, with
  the figures of F22. Its own checks passed.
- 512-underlying derivative: the firm datapath proof passed its four tasks and the bounded run,
  and its bad case failed as it must. ``signoff run signoff/zuera_rg_512.toml --release`` then
  gave SIGNOFF PASS with 30 checks (lock 2 of 2, frozen 1 of 1, goals 4 of 4, record 19 of 19)
  in 49 min alone, its largest process at 16.9 GB. Setup +27.9 ps SS and +241.7 ps FF, hold
  +30.9 and +10.0 ps, burst 76.81 mW (SRAMs 48.8, clock 7.5), IR 1.66 / 0.38 / 1.39%, 26 of 30
  mutants and 19 of 20 control mutants. The func setup path at SS runs in the threshold unit,
  from the firm delta total to its cause register. Its own checks passed.
- Wide derivative: ``signoff run signoff/zuera_rg_wide.toml --release`` gave SIGNOFF PASS with 30
  checks (record 19 of 19, goals 4 of 4) in 58 min beside the CI trial, with the figures of F22,
  and its own checks passed.
  Its first try had been stopped when the machine ran out of memory beside the 512-underlying
  derivative's run. The views of the L and the wide derivative were written and read back in
  their clone (the L's LEF equal to the release 1.3 abstract, 24 views naming ``zuera_rg_wide``
  and none naming ``zuera_rg``), and the view checks' bad cases failed as they must.

Two runs side by side ran out of memory. The first try of the 512-underlying derivative's
release run was killed by the kernel 15 minutes into its sign-off, its main process holding
13.5 GB, while the wide derivative's ran beside it, and the wide derivative's was stopped then.
Each configuration's release sign-off must run alone on this machine.

Not checked
-----------

- The sweep steps find rotations by polling STATUS [5], so they resolve about 60 to 70 cycles and
  would not see a timer a few cycles off. The difference they test is 512 cycles or more.
- The reference model takes a trip when its record is taken, not when it reaches the trip
  register, so its follow-on number is exact only near the choice. The follow-on steps use the
  three timings around the choice, where it is exact.
- No step tests the rule that a follow-on's newest number includes a trip for which its venue is
  disabled.
- In the simulator at its default period of 1.0 ns the 512-underlying derivative's bank run fails
  with 18 errors, with the old bench and RTL as well; every run here and in sign-off passes the
  period of 0.909 ns.

CI
--

A trial of ``make ci`` on a fresh clone of 459c2df with an empty HOME and ``CI=true`` ran with two
sign-off slots, since the wide derivative's release sign-off ran beside it. It passed 33 of 33 steps in 35 min 52 s,
5.4 cores on average. The front run of the L now covers the release 1.6 design, so the separate
front run of the fix is gone, and the early sign-off runs waited up to 1,007 s for a slot with two
slots instead of three. The largest sum of resident sizes was 9.5 GB, in the 512-underlying
derivative's front run.
