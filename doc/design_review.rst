=====================
Design review
=====================

The plan was reviewed before any design work, from the requirements and the plan alone,
by working concrete cases through it. Rows DR-1 to DR-14 are its findings. Rows SR-1 to
SR-6 are the cases of a second review, which held for the plan and were settled in the
specification. Rows DR-15 to DR-20 are the review of the release 1.2 change, which
rejects records with any of bits 46:32 set and is made as an ECO on the routed 1.1
layout. Rows DR-21 to DR-23 are the review of the release 1.3 change, which gates the
SRAM clocks and wide registers to cut the cancel burst's power. Rows DR-24 to DR-28 are
the review of release 1.4, the same block at 1.1 GHz (909 ps). Rows DR-29 to DR-34 are
the review of release 1.5, the 1.4 block with spare cells for metal-only fixes and tests
for the mutants that survived 1.4. Rows DR-35 to DR-39 are the review of release 1.6,
which makes a rejected record a trip cause and is made in metal alone, with the spare
cells, on the 1.5 base layers. Rows DR-40 to DR-45 are the review of release 1.7, which
adds ``zuera_rg_wide``, the release 1.6 function in a rectangle for the gateway's second
chip. Rows DR-46 to DR-49 are the review of release 1.8, which adds ``zuera_rg_512``, the
release 1.6 function with 128 underlyings a bank in larger memories, for the gateway's
third chip. Rows DR-50 to DR-52 are faults of the RTL and the constraints that release
1.8 repairs in every product. The RTL repairs change every layer, so the L and the wide
derivative are laid out again. Bench runs are named as in the testbench, and layout runs
by their step. The ECO's runs are E1, E2 and its release run F10, the release 1.3
baseline is B1 and its release run F13, the release 1.4 trial is T1, its candidates C1 to
C5, its first release run F14 and its release run F15, and the release 1.5 trials are K1
to K3, the bench's front run M1, the first release run F16 and the release run F17, and
the release 1.6 fix's trials are L1 and L2, its bench's front run M2 and its release run
F18, the wide derivative's trials are W1 and W2 and its release run F19, and the
512-underlying derivative's trials are D1 to D4, its bench's front run M3 and its first
sign-off runs F20 and F21, as listed in Runs.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A buy of 40,000 contracts at delta +50 should add +2,000,000. A 16 by 16
       signed multiplier reads the contracts as -25,536 and adds -1,276,800, so a
       fill that must trip does not. Every fill of 32,768 contracts or more takes the
       wrong sign
     - serious
     - contracts zero-extended, 17 by 16 signed multiply. The worst product, 65,535
       times -32,768 as a sell, fits 32 bits signed
     - bank run, steps on large fills (32,768 and 65,535 contracts, delta -32,768
       and +32,767, buy and sell) and the saturation trip
   * - DR-2
     - An entry with four closed buckets of 1,000 contracts and 500 open is cleared.
       The closed words keep 4,000, and each later RETIRE subtracts a bucket from
       before the clear, so the window reads low for good. The firm totals never see
       the clear, and a CLEAR one to three cycles after a RETIRE of the same entry
       lets the RETIRE's late write restore an old bucket
     - serious
     - four closed-slot valid bits per entry, cleared by CLEAR and reset, set by
       RETIRE, changed in op order. RETIRE subtracts zero for an invalid slot. CLEAR's
       old window is subtracted from the firm totals, and a saturated window
       saturates them until CLEAR ALL
     - bank run (CLEARs placed one to three cycles after a RETIRE in rotations 1 to
       8 and checked after later rotations, core reset clearing the closed slots),
       bank pipeline model
   * - DR-3
     - A head-of-line crossbar gives 3.26 fills a cycle with all lanes streaming, 2.45
       during a rotation, and under 3.2 for bucket periods below about 3,500 cycles.
       Bank selection by ``underlying[7:6]`` sends underlyings 0 to 63 all to bank 0
     - serious
     - queues show two entries and an arbiter takes the older for its bank (3.6 and
       2.7), bank from ``underlying[1:0]``, bucket period at least 4,096 cycles
     - workload (``fills_per_kcycle`` over a whole bucket period at the shortest
       period)
   * - DR-4
     - A READ of closed word (slot s, entry e) issued one or two cycles after the
       RETIRE that writes it reads the macro before the write, and the single-port
       macro has no forwarding, so the READ is out of op order
     - minor
     - the READ waits while a RETIRE of the same slot and entry is in flight
     - bank run (open and closed READs at set offsets after their RETIRE in
       rotations 9 to 16), bank pipeline model
   * - DR-5
     - With the rail off, the request and ``sw_off_ack`` high and the clamps on, a
       pulse on ``core_rst_n`` resets an edge-driven controller. Reset to on opens
       the clamps onto an unpowered domain. Reset to off leaves lanes 4 to 7 clamped
       for good after a reset with the rail on
     - serious
     - the controller acts on the level of ``sw_off_req``, resets to off with its
       synchronizer at 1, and powers up after reset only if the request is low
     - power runs (core reset in each controller state, core reset with the rail
       off, request pulses), four-state power simulation
   * - DR-6
     - Ready falls at s+1, so fill F is taken at s+1 and still sits in the input and
       decode registers while the queue reads empty at s+1 and s+2. The clamps close
       at s+2 and the reset lands at s+3, so F is lost without an error
     - serious
     - drain on a lane-idle signal that covers the input, decode and queue
       registers, sampled at least a cycle after ready is low
     - power runs (power-down under traffic with fills offered on lanes 4 to 7 around
       the request, every entry read back)
   * - DR-7
     - The clamp enable comes from a register on VDD that is itself in a chain.
       During shift it takes pattern bits, so the VDD_SW chain's output reads 0 in
       those cycles and the shift simulation through that chain fails
     - serious
     - clamp enable is the clamp register ANDed with NOT ``test_mode``, and scan runs
       with the rail on
     - scan shift simulation through every chain, four-state power simulation with
       ``test_mode`` at 0
   * - DR-8
     - After a core reset alone, a register READ or CLEAR reaches a bank within about
       100 cycles, while initialization still writes the macros. It either skips a
       word, which keeps power-up contents, or collides on the macro's single enable
     - serious
     - initialization goes before every op and covers only the window and open
       words. Bank ops hold ``csr_ack`` until every bank is done, shown in STATUS
     - resets runs (core reset alone in traffic with an access waiting, a bank op in
       the first cycle after initialization ends)
   * - DR-9
     - The outline was sized on plain flops. SDFHx1 is 0.3645 um2 against 0.2916 for
       DFFHQNx1, so at 6,500 to 10,000 flops the start lands at 54 to 56% and the
       floorplan check fails on the frozen outline
     - serious
     - the outline is sized on the netlist after scan replacement, about 22,500 um2
       of L in a box of about 188 by 171 um
     - CI floorplan check (utilization of the L on the scan-replaced placed netlist)
   * - DR-10
     - A bank's three macros stacked are 98 um tall, more than the south arm's east
       edge of about 76 um. Six macros along the north edge leave 15 um for six pin
       channels, with pin edges facing east and west instead of toward the logic.
       About 920 live macro inputs each need room for hold buffers
     - serious
     - columns of 70 um (a 256x64 over a 64x64) and 56 um (two 64x64), three for
       the two banks of an arm, R0 or MY, each pin edge toward a channel of at least
       6 um or the open logic area. Lanes use only the south part of the west edge,
       and the notch's aspect is chosen with the arrangement before freeze
     - placed floorplan with its picture, CI floorplan check (orientation, channels)
   * - DR-11
     - A 50 um grid gives 8 to 12 sites on the L. With one or two for VDD_SW, VDD gets
       three to five, about 13 to 21 mA each, over twice the per-bump current of the
       measured ASAP7 case. Extrapolated, the drop is 2.2% to 2.9% against 2.4%
     - serious
     - bump map fixed by script at the floorplan, VDD and VSS sites over the macro
       columns, pads centred on M9 straps, the VDD_SW region holding a site, and a
       static IR analysis at 1.25 times the load with the first floorplan
     - early IR analysis, then sign-off IR on every supply net
   * - DR-12
     - The plan said the first beat leaves one cycle after the trip register, while
       its table gives two edges (10 to 12)
     - minor
     - text fixed to two edges
     - latency (``fill_to_cancel_cycles``)
   * - DR-13
     - The cell ceiling of 100,000 was to be lowered to 50,000, because sign-off
       allows 1.5 times the figure
     - serious as raised
     - not adopted. The 50,000 is an estimate and synthesis settings alone move the
       count by half, so the ceiling is twice the estimate. ``CLASS_COUNT`` brings
       the size to 50,000 at the first synthesis
     - none, the README reports logic cells against 50,000
   * - DR-14
     - Sign-off adds the macro power estimate to the macros' own Liberty power,
       about 0.13 mW each, so the load is overstated by about 1.6 mW of 48
     - minor
     - not adopted, the overstatement is on the safe side for IR. The first full
       sign-off run measured more: the macros' Liberty internal power at 1 GHz is about
       2.7 mW for a 256x64 and 5.4 mW for a 64x64, 55.4 mW for the twelve, so the load
       of the cancel burst is 109.8 mW instead of 48 mW and the static drop misses
       its limit. It stays open in the pending list
     - sign-off power and ir (runs F1 and F2)
   * - SR-1
     - Rotation RETIRE decrements applied to the firm totals one by one make them dip
       in the middle of a rotation, while fills are still counted in the buckets
       being closed
     - held
     - decrements collect in a pending register and are applied in one step when all
       four banks finish the rotation. CLEAR ALL zeroes the register
     - bank run (firm totals across a rotation of opposite deltas)
   * - SR-2
     - Lanes 4 to 7 showing ready before their clamps open take records that the
       crossbar cannot see
     - held
     - ready held low from reset through clamp release by ``ready_enable``
     - power runs (start-up with records offered from reset, ready monitor on lanes
       4 to 7)
   * - SR-3
     - An open bucket whose delta saturates while closed buckets of the other sign
       keep the window inside its range leaves a window that no longer equals the sum
       of its buckets
     - held
     - the window's delta saturates in the same op
     - bank run (open bucket delta saturation), bank pipeline model
   * - SR-4
     - A cause in the cycle of a trip clear is lost, or a clear drops unsent cancel
       messages
     - held
     - such a cause is a new trip with a new number and a full cancel round. A clear
       drops nothing and the new round follows
     - errors run (trip clear with a cause present)
   * - SR-5
     - CLEAR and CLEAR ALL setting class 0 move cleared underlyings to the wrong
       limits
     - held
     - CLEAR and CLEAR ALL zero only the three totals and keep the class, and only
       reset sets class 0
     - bank run (class kept after CLEAR and after CLEAR ALL)
   * - SR-6
     - The first record after a lane reset shows a gap against the reset value, and a
       gap or rejected record leaves the expected number behind
     - held
     - the first record sets the expected number without a gap, and after every
       record the next expected number is the received one plus one
     - errors run (first record after reset, sequence gaps with and without the gap
       trip)
   * - DR-15
     - The 1.1 testbench fills bits 46:32 of every record at random, so with the
       change almost every record is rejected and every existing run breaks. The
       latency run's fill is rejected, no trip follows and the run times out with no
       ``fill_to_cancel_cycles``. The workload's trip never comes, so
       ``burst_start_ns`` and ``burst_end_ns`` are missing, and ``fills_per_kcycle``
       still counts lane handshakes with nothing booked
     - serious
     - the 1.2 bench patch drives bits 46:32 to zero in every existing run, and the
       workload and latency runs fail if any of their records is rejected
     - every bench run of the ECO configuration
   * - DR-16
     - The 1.1 interface never asked senders to zero bits 46:32. A session engine
       that sets bit 40, or a top level that leaves those unread pins floating, sends
       10 contracts at delta 50. Release 1.1 adds 500 to the window, and release 1.2
       drops the fill and counts one reject. The 120 inputs ``lane0_data[46:32]`` to
       ``lane7_data[46:32]`` also go from unread and untimed to inputs with setup and
       hold arcs
     - serious
     - the interface states that senders drive bits 46:32 to zero, and the release
       notes call this an interface change. The Liberty views carry the new arcs, and
       the integration notes list them and say that the pins must be connected
     - ``reserved`` run, read-back of the hand-off views (``make views``)
   * - DR-17
     - With bit 5 of ``GAP_ENABLE`` set and the trip armed, lane 5 sends sequence
       1000 and then 1002 with bit 33 set. The record is rejected, but its gap is
       counted and trips, so a model written from a rule in which such a record trips
       nothing disagrees with the RTL
     - minor
     - the specification and the interface say that a gap on a rejected record counts
       and trips as on any other record, in both releases
     - ``reserved`` run
   * - DR-18
     - The reject term feeds four registers of the lane (decode valid, reject, ready
       through the arriving count, and idle). A netlist change at decode valid and
       reject alone leaves ready low where the RTL keeps it high (queue of three,
       reserved-bit record in the input register) and idle low with an empty queue,
       so equivalence fails. The ready cone also holds the worst lane-input path,
       from ``lane6_valid`` at +40.6 ps setup at SS in release 1.1
     - minor
     - the netlist change matches the patched RTL at all four registers. The new term
       joins each cone on the flop side, and no gate is added after the lane valid pin
     - E1 (equiv failed in lane 4) and F10 (equiv and rtl checks on the ECO netlist,
       port slack table of the lane inputs at SS and FF)
   * - DR-19
     - The frozen check's placement item compares cell locations only, so a hold
       repair that resizes 1.1 cells in place passes it
     - minor
     - the ECO configuration's goals hold the cells moved, removed and resized at zero
     - F10 (frozen check and goals: 0 moved, removed and resized)
   * - DR-20
     - Sign-off's record check needs recorded rows for its configuration, and the ECO
       configuration has none until its first recorded run, so the check fails
     - minor
     - the first full run of the ECO configuration is recorded (``--record``)
     - F10 (recorded first run, then the record check of ``--release``)
   * - DR-21
     - The clock tree step takes every ``clk``, ``rclk`` and ``wclk`` macro pin off its
       net and afterwards walks from that net to the nearest register leaf. With a
       gate in front of each of the 20 macro clock pins, the pin's net holds only the
       gate's output, the walk finds no leaf and the step stops. Without the hook a
       one-sink net gets no buffer, and ``ICGx1_ASAP7_75t_R`` driving the 25 fF pin
       gives 224 to 233 ps of rise slew at TT against the 60 ps clock-pin limit
     - serious
     - the step holds each gate's clock input off the tree instead. Afterwards the gate
       is placed beside the register leaf driver nearest its macro pin, fed from that
       driver's input, with a copy of the driver between the gate and the pin
     - clock-pin slew at TT (the own clock slew check for the macro pins, sign-off's
       clocks check for the registers), the macros' input hold at FF and their arrival
       against the bank registers in the route report, in F12 and F13
   * - DR-22
     - The floorplan derived the box from cell area, scan growth and macro area at 52%
       and a 30% notch. The 1.2 box results only while cells and scan growth lie in a
       window about 36 um2 wide, which the fold and the 20 SRAM gates use up. Past its
       top the width snaps to 201.42 um, the die becomes 36,764 um2 (over the 36,665
       goal), and the notch-edge link pins, banks 2 and 3 and the east edge move
     - serious
     - box, notch and VDD_SW region are fixed figures of the floorplan, and the
       floorplan check judges the utilization. Sign-off compares ports, pin shapes, die,
       core and macro placement with release 1.2's final layout
     - frozen check in B1 and F13 (0 changes in each item), floorplan check (54.0% of
       the L placed in B1, 54.4% in F13)
   * - DR-23
     - An added bench counts for mutants but not at a release, and a mutant leaves the
       draw only by sign-off's proof or its set-aside rule for idle RAM pins. The
       release keeps 28 of 30 against a bar of 26
     - minor
     - each SRAM gate's enable is the same net as the macro's own enable, and the
       register load enables come from existing valid and ready bits. No bench was
       added
     - sign-off's mutants on the locked testbench in F13 (28 of 30). Survivor 10, an
       SRAM gate's test enable inverted, clocks an idle macro and fails the own SRAM
       gating check's second bad case
   * - DR-24
     - Moving a gate's or a macro's clock trades setup across it. In 1.3 at SS the
       macro pins arrive at 278.0 to 371.5 ps against 231.7 to 319.3 ps for the bank
       registers, so the closed-bucket read data to ``addend_delta`` misses by 48.8 to
       56.8 ps at 909 ps on the 1.3 layout, while the paths into the macros would lose
       as much if the clock moved early. A gate balanced with its registers moves its
       own clock pin earlier, and 92 gate enables miss at 909 ps on that layout
     - serious
     - every SRAM enable, and so every SRAM gate enable, is a flop decided a cycle
       ahead. RETIRE takes the ones' complement of the closed word, so the read data
       passes two levels before its register. Each macro's clock is placed from both
       sides after the tree, within hold at 20 ps. Gate enables are timed against
       their own gate's clock
     - the route report's per-macro setup in, gate enable, read data and input hold,
       and its gate enable count below zero with the worst, in C1, C3 and F15 (no
       enable below zero in any; closed-bucket read data +246.2 ps or more in C3)
   * - DR-25
     - ``lane5_valid`` to the lane's ready flop reads +72.8 ps in 1.3 and -23.1 ps at
       909 ps, because the 450 ps input delay stays. Its cone (valid and the ready
       flop, the arriving count, the case on the held count, the take select) has no
       free cycle
     - serious
     - the next ready and idle are prepared from flops for valid low and high and for
       a take or none, and valid with the ready flop and the take select just before
       the D pin. The queue keeps entries in their slots, so a take reaches 18 flops a
       lane and no longer 170
     - ``make port-slack`` at SS and FF on C3 and F15, with lane input hold at FF
       (C3: lane inputs +60.3 ps setup at SS, +17.2 ps hold at FF)
   * - DR-26
     - The 1R1W macros are read at edge 5 and written at edge 8, so forwarding covers
       three ops. A register added between them lets a FILL and another FILL to the
       same entry four ops later read and write it in one cycle. The second reads the
       old word, the first fill leaves the window, and a breach can go untripped. The
       closed macro's read at 5 and write at 8 also set the RETIRE spacing and the
       closed-word READ wait, and the threshold's rotation-idle count assumes the
       bank-to-sum depth
     - serious
     - no stage was added. A stage may go before edge 4, or after edge 7 with the
       threshold's counts moved with it, and never between edges 5 and 8 without
       deeper forwarding, new spacing, a new run of the bank protocol model and new
       tests. The bank's changes kept the edges, the three-op forwarding, the spacing
       and the READ wait
     - the locked bench's bank run on every RTL change and in F15 (12 cycles from fill
       to cancel unchanged)
   * - DR-27
     - The specification gave the core reset's 40 core_clk cycles as four reg_clk
       periods. At 909 ps that is 36.4 ns, which still covers the three reg_clk edges
       (at most 30 ns) that the handshake needs, but the stated derivation no longer
       holds
     - minor
     - the specification keeps 40 cycles, which the locked bench tests, and gives the
       derivation at 909 ps
     - the locked bench's reset runs at 909 ps in C1, C3 and F15
   * - DR-28
     - Sign-off passes ``+period_ns`` to the bench from the first clock of
       ``design.json``. Changing only the limits would leave the bench, the gate-level
       runs, the mutants and the power activity at 1,000 ps, and power would read about
       62 mW instead of about 69 mW
     - minor
     - the period changed in the limits, ``design.json`` and both functional
       constraint files in one commit
     - the bench's burst window of 6,705 to 6,723 ns (7,146 to 7,165 ns at 1 ns) and
       ``power_mw`` of 71.97 mW in C1, the first full 909 ps sign-off
   * - DR-29
     - The plan fixed every spare with ``dont_touch`` before global placement. Scan
       stitching then connects a spare flop's scan input and output, the scan enable
       tree moves its enable pin and the tree its clock pin, and the database refuses
       a connection to a ``dont_touch`` instance, so the stitch stage stops. A
       readiness rule of inputs on ties and no output loaded also fails every chained
       flop
     - serious
     - the flop's clock goes on its domain's clock net when it is placed, and the
       flops stay open until the ECO round after routing. The other spares take
       ``dont_touch`` in the supply step, once their supply pins are connected, since
       the database refuses those connections too. The readiness check judges the
       flop's wiring as it should be, and that no spare moved, changed master or went
       missing
     - K1 (the supply step stopped on ``dont_touch`` set in the tap step, so it moved
       to the supply step), the chain file (9 VDD_SW spare flops in chain 1) and
       ``make check-spares`` with its three bad cases in F17
   * - DR-30
     - The floorplan's VDD_SW group, the supply assignment, the switched chain rule,
       the netlist power intent and the power-cycle run find the domain by the lanes'
       instance names, so a spare inside the region would sit on VDD_SW rails with
       VDD supply pins, its flop would join an always-on chain, and the power-cycle
       run would never corrupt it
     - serious
     - the spare script adds the region's groups to the VDD_SW group, whose members
       the supply step puts on VDD_SW. The floorplan check, its chain rule and the
       power-cycle run take the VDD_SW spares from the spare grid, and the netlist
       power intent lists every cell on VDD_SW
     - the supply step, ``make check-floorplan``, ``make views`` (power intent) and
       the power-cycle run of F17 (1,377 flops forced unknown, 9 of them spares)
   * - DR-31
     - All 353 clamps carry a signal and the spare mix had no AND2, so a fix that takes
       one more bit out of the switched domain would have no clamp
     - serious
     - four spare AND2x2 clamps stand in the band outside the region, enable on a net
       of the clamp enable and data tied low. The power-cycle run finds clamps by cell
       and enable source, not by name
     - ``make check-spares`` (each spare clamp's enable traced to the clamp enable)
       and the power-cycle run of F17 (357 clamps, 4 of them spares)
   * - DR-32
     - A later metal-only fix starts from the database that ``make`` rebuilds. If a
       tool, kit file or setting moved a cell, ``[frozen]`` would still pass against
       that rebuild, and the new metal would not fit the base masks that were made
     - serious
     - the release run writes a digest of every instance's master, place and
       orientation, fill and spares included, and ``make check-base-layers`` compares
       a rebuild with it before the fix's own steps
     - ``runs/zuera_rg_base_layers.txt`` from F17, and ``make check-base-layers-bad``
       (a moved spare fails it)
   * - DR-33
     - The specification let a fill behind a blocked head take a cycle's delay, so the
       bench, written from it, could not require the second-round pick, and a
       stuck-at-0 mutant of it survived in a 1.4 candidate
     - minor
     - the specification's Crossbar section states the two rounds and the same-cycle
       issue as required, and the bench's crossbar run tests it on each arbiter
     - the crossbar run in M1 and F17, which fails on each of the four arbiters with
       the second-round pick stuck at 0 (14 cycles from fill to cancel against 12)
   * - DR-34
     - A project proof of a mutant's equivalence would repeat sign-off's check and
       still leave the mutant counted
     - minor
     - survivors get tests. The slot-valid reset term of bank 0, which no test can
       tell apart because every core reset restarts the bank's initialization walk
       that clears the valid bits before any read, stays listed with that argument
     - sign-off's mutants in M1 and F17
   * - DR-35
     - The 1.5 spare script marks each group's tie nets ``dont_touch`` as well as its
       cells, and the database refuses to disconnect a pin from a ``dont_touch`` net.
       A fix that clears the flag on the cell alone stops at the first input that it
       moves off a tie, and the integration notes' procedure left out the tie nets too
     - serious
     - the ECO stage clears the flag on the tie nets of each group that it uses
       together with the cells', and sets it again on both after the rewiring. Its
       list of used spares names those tie nets, and the integration notes' procedure
       says so
     - the fix's first ECO stage on the rebuilt release 1.5 database (L1), and each
       one since (L2, F18)
   * - DR-36
     - The bench already has the twelve runs that sign-off allows, within its 40 s,
       and an added bench does not count at a release. Mutants and coverage of the new
       logic would then rest on runs that keep ``reject_trip`` clear, and a mutant such
       as ``reject_trip`` stuck at 0 would survive
     - serious
     - no thirteenth run. The new tests are steps of the ``reserved`` run (rejects of
       every cause on every lane, mixed with gaps, trip clears, arm changes and
       CONTROL writes) and of the ``power`` run (rejects on lanes 4 to 7 around a
       power cycle), and the twelve runs stay within 40 s
     - the front run's bench, mutants and coverage on the patched RTL (M2, F18)
   * - DR-37
     - The reset-known check judges control outputs only, never register read data,
       and ``trip_arm`` resets to 0 and masks the new cause. An unknown left by reset
       in ``reject_trip``, the reject cause register or TRIP_CAUSE [4] reaches no
       judged output, so the check passes without looking at the new registers
     - serious
     - after reset the check reads CONTROL and TRIP_CAUSE and fails on any unknown bit
       of the read data. Its bad case cuts the reset term of one new register
     - the reset-known check and its bad case on the fix's routed netlist (F18)
   * - DR-38
     - The 1.5 interface says that bits not listed are ignored on write. A driver
       written for 1.5 that writes all ones to CONTROL sets ``reject_trip`` in 1.6, and
       its next reserved-bit record starts a mass cancel where 1.5 only counted it
     - minor
     - from release 1.6 software writes 0 to the CONTROL bits that it does not use.
       The interface states it, and the integration notes list it as an interface
       change
     - the integration notes of release 1.6 (section Interface changes)
   * - DR-39
     - The RTL masks every cause with ``trip_arm``. If synthesis merged that mask into
       the cause OR, the nearest net that takes a fifth input lies after the mask, so
       an unarmed block would trip on a reject and equivalence would fail at the trip
       registers
     - minor
     - the new cause joins the trip logic after its own ``trip_arm`` mask, or before
       the point where synthesis applies the mask, never after it. The size estimate
       counts that gate
     - equivalence of the fix's netlist with the resynthesized patched RTL (L1, L2,
       F18), and the ``reserved`` run's step with the trip unarmed (M2, F18)
   * - DR-40
     - At 231 by 117 um (27,027 um2, above the 27,000 um2 limit) the VDD_SW pad must sit
       4 um inside its region, so the first row of sites is centred at 12.14 um or more
       and a third row's pad ends past 117 um. Two rows give ten sites, VDD 5 and VSS 4,
       and the L's VSS drop scaled to them is about 1.88 x 5/4 x 77/71.7 = 2.5% against
       2.4%. The 221 by 122 um fallback holds only four columns, because the pads centre
       on the M9 strap phase (first usable centre 13.75 um) and a fifth pad ends at
       221.75 um
     - serious
     - the sides are derived from the site grid, which gives 221.832 by 121.5 um
       (26,953 um2, about 1.8:1) with the site origin at (13.75, 12.5) um, and the 2:1 box
       is dropped. The
       floorplan stops unless the bump map has 15 sites, VSS on at least as many as VDD,
       and both nets over each macro group
     - the derivative's floorplan stage (``wide/bumps.tcl``) in W1, W2 and F19, and its
       bump feed file ``signoff/zuera_rg_wide.bumps.toml``
   * - DR-41
     - The early analysis at 1.25 times the estimate (28 mW of macros and 20 mW of logic,
       60 mW, against 3%) passes any map that reads up to 3.6% at sign-off's 71.7 mW
       against 2.4%, and a frozen outline cannot grow to add bumps. The L's figures do
       not carry over either, since its dense macro M6 went only to the columns against
       its west or east edge
     - serious
     - before the outline was frozen, a trial placement with the candidate box and bump
       map ran the early analysis with each macro at its power in the release 1.6
       sign-off power run (F18) and the logic at that run's remainder, spread by area,
       scaled to 77 mW and judged at 2.4% on every net. The derivative chooses its own
       macro strapping
     - ``make wide-ir-trial`` in W1 and W2 (VDD 1.83%, VDD_SW 0.40%, VSS 1.36% in W2),
       then sign-off's IR check on the derivative in F19 (VDD 1.92%, VDD_SW 0.37%, VSS
       1.66% at 71.6 mW)
   * - DR-42
     - The base-layer digest holds only instances. A change to the grid script that
       shifts the L's M8 straps, or to the routing script, moves no instance, so the
       base-layer check, the power-source check, the fix's ``[frozen]`` check and its
       rerouted-nets goal all pass while the rebuilt 1.6 no longer matches the masks it
       was released with
     - serious
     - a digest by layer of the routed and special wires and vias of the rebuilt 1.5 and
       1.6 final layouts, written from the F18 build, is kept beside the base-layer
       digest and checked in ``make signoff``. Changes specific to the derivative stay in
       its own files
     - ``make check-wire-layers`` and ``make eco-check-wire-layers`` against
       ``runs/zuera_rg_wire_layers.txt`` and ``runs/zuera_rg_eco_wire_layers.txt`` in F19
       (both pass), and ``make check-wire-layers-bad`` (one M2 wire moved by a track fails
       it)
   * - DR-43
     - The 1.5 spare script keeps bank 3's channel free and drops grid points that fall on
       macros, which left cells of the L 18 to 21 um from the nearest group. The
       derivative keeps the column arrangement, so the same script could not bring every
       cell within 12 um of a group
     - minor
     - the derivative's rule takes a 12 um grid, points along the middle of every
       channel between macro columns, a grid of its own in the VDD_SW region, and moves a
       point that falls on a macro to the nearest free place within the pitch. Its
       readiness check fails above 12 um. The L keeps its rule
     - ``make wide-check-spares`` (``--max-distance 12``) and its bad cases. F19's final
       layout reads 10.0 um always-on and 9.2 um in VDD_SW
   * - DR-44
     - The L's feed file is checked in CI because an early run fed a point that lay on no
       strap. A change to the derivative's site origin would leave a stale feed file that
       only ``make signoff`` would find
     - minor
     - CI checks the derivative's feed file against the feed points of its placed
       floorplan
     - ``make wide-check-power-sources`` in CI, with its bad case
       ``make wide-check-power-sources-bad``
   * - DR-45
     - The power intent sets ``zuera_rg`` as its design top and names its power-state
       table after it, and the SDC and SPEF carry the design name, so a library holding
       both products would take the L's power intent for the derivative
     - minor
     - every view of the derivative names ``zuera_rg_wide`` (GDS top cell, LEF macro,
       Liberty cell, netlist module, the power intent's design top and power-state table,
       the SDC's and SPEF's design name). Inside the flow and sign-off the top module
       stays ``zuera_rg``
     - the read-back of ``make views`` on the derivative, which fails on any view that
       names ``zuera_rg`` (F19: 24 views name ``zuera_rg_wide`` and none ``zuera_rg``),
       and its bad case ``make check-view-names-bad``
   * - DR-46
     - The bench cannot take the firm fills total past 19 bits: the total rises by one a
       fill, at most four fills are booked a cycle and no window may saturate, so the step
       needs 524,288 fills, over 130,000 cycles, where the twelve runs must fit sign-off's
       40 s and are repeated for every mutant
     - serious
     - the bench takes the contracts and delta totals past their 1.6 widths (about 4,100
       and 260 fills), and a proof of the threshold unit's firm datapath at the new widths,
       run by ``make`` with a bad case, covers the fills total. The record says that the
       bench does not reach it
     - the ``errors`` run's firm steps (M3, F21), ``make rg512-firm-proof`` and its bad
       case ``make rg512-firm-proof-bad``
   * - DR-47
     - Software for 1.6 that disables the firm fills or contracts limit with the old
       all-ones values now sets a real limit that 512 underlyings can exceed and start a
       mass cancel, and BANK_ADDR bit 11 must be written as 0 for the lower entries
     - minor
     - the interface and the integration notes list both beside the served range and the
       new ID
     - the integration notes (section 512-underlying derivative, Interface changes) and the
       interface (section Derivative zuera_rg_512)
   * - DR-48
     - CI would come near its 20 minutes and run six sign-off runs at once, where three
       ``--release`` runs side by side already ran out of memory in F19
     - minor
     - CI holds at most three sign-off runs at once (a lock on each of three slot files,
       five cores each), runs the derivative's chain beside the wide derivative's, and
       records each step's time and peak memory. The release runs each configuration's
       ``--release`` one after another
     - CI's step table (``build/ci/steps.tsv``) in the trial runs of the run record
   * - DR-49
     - The plan gave the wrong reason against a 256x128 closed macro: a RETIRE already
       reads its whole closed word at issue and only RETIREs write it, so two slots a word
       need no extra read. The reason that holds is its height of 84 um, which leaves about
       43 um of rows north of the groups against the 45 um needed
     - minor
     - the plan and the specification state the height as the reason, and the choice of two
       256x64 macros a bank stands
     - none beyond the documents (the derivative's columns stand 78.1 um tall and leave
       49.9 um of rows, D2)
   * - DR-50
     - With the sweep on, a BUCKET_PERIOD write of 6,623 during a period of 4,096 loaded
       the bucket timer with the old period, which the register still held at that edge,
       so the next rotation came 4,096 cycles after the write instead of a whole new
       period later
     - serious
     - the write loads the timer with the written value, with the floor of 4,096. The
       other places where a register write and the logic it steers change at one edge
       (``sweep_enable``, VENUE_ENABLE, PRIORITY, templates, limits, the GAP_STATUS and
       LANE_COUNTS clears and TRIP_CLEAR) were read, and each follows its row of the
       interface (section Where requests meet)
     - the ``sweep`` run's steps that write BUCKET_PERIOD within a bucket, above and
       below the floor, and time the rotations after the write
   * - DR-51
     - A venue's message waited for credit with a follow-on queued behind it. After the
       waiting message was chosen, a trip that reached the trip register one edge before
       the follow-on's choice, or at that edge, queued a third message, and the
       follow-on went out with the number of the trip before it
     - serious
     - the follow-on's number is renewed until its own choice, also by a trip in that
       cycle, and such a trip queues nothing. A first message keeps the number of its
       own trip
     - the ``errors`` run's follow-on steps, with a trip one edge before, at and one
       edge after the choice
   * - DR-52
     - The SRAM views are typical only, and the specification's Timing budgets take the
       macros' setup and hold of 50 ps as 55 ps. The constraints derated the macros'
       delay arcs alone (``-cell_delay``), which leaves timing checks as they are, so
       sign-off judged the setup and hold of every macro input against 50 ps
     - serious
     - ``set_timing_derate -cell_check 1.10``, early and late, on the macros in every
       mode
     - sign-off's setup and hold on every layout. On the synthesized L netlist at SS,
       OpenSTA reads a library setup and hold of 55.00 ps at a ``fakeram_256x64``
       ``we_in`` pin, against 50.00 ps before
