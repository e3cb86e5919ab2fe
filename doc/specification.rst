=========================
Zuera-RG specification
=========================

Zuera-RG is the aggregate risk gate of the options market-making gateway. Eight
drop-copy lanes bring fill records from the session engines. A crossbar steers each
fill by underlying to one of four ledger banks, and each bank keeps sliding-window
totals for its 64 underlyings in SRAM. A threshold unit compares every updated
total with per-class and firm-wide limits. A trip starts the mass-cancel sequencer,
which sends each venue's cancel message over its credit link to the order-entry
engine in the notch of the block. Limits, templates and status are reached through
a request and acknowledge register port on its own clock.

The block is flat, in ASAP7, and closes at 1.1 GHz (909 ps) at SS (0.63 V, 100 C). It holds
about 50,000 standard cells and 12 SRAM macros. Lanes 4 to 7 and their queues sit
on the switched supply VDD_SW, and everything else is on VDD. The ports and
registers are given in full in the interface specification, and the findings of the
design review are kept in the design review table.

Release 1.7 adds a second layout of the same function in a rectangle, the cell
``zuera_rg_wide``, described in section Wide derivative.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 20 26

   * - Unit
     - Module
     - Instances
     - Domain
     - Contents
   * - Drop-copy lane
     - ``drop_copy_lane``
     - ``u_lane0`` to ``u_lane7``
     - VDD (0 to 3), VDD_SW (4 to 7)
     - input register, sequence check, decode, 4-entry queue
   * - Crossbar
     - ``fill_crossbar``
     - ``u_crossbar``
     - VDD
     - four round-robin arbiters, output register
   * - Ledger bank
     - ``ledger_bank``
     - ``u_bank0`` to ``u_bank3``
     - VDD
     - op arbiter, multiplier, read-add-write pipeline, sweep, three macros
   * - Threshold unit
     - ``threshold_unit``
     - ``u_threshold``
     - VDD
     - class limits in flops, firm totals, trip
   * - Cancel sequencer
     - ``cancel_sequencer``
     - ``u_cancel``
     - VDD
     - templates in flops, priority order, credit counters
   * - Register bridge and file
     - ``csr_bridge``, ``register_file``
     - ``u_csr``, ``u_regs``
     - VDD, reg_clk and core_clk
     - handshake crossing, decode, bucket timer
   * - Power controller
     - ``power_controller``
     - ``u_power``
     - VDD
     - VDD_SW sequencing, clamps, domain clock gate

Every kit cell and macro sits behind a wrapper: ``ram_1r1w_64x64``
(fakeregfile_64x64), ``ram_sp_256x64`` (fakeram_256x64), ``clock_gate``
(ICGx1_ASAP7_75t_L), ``sync_2ff``, ``reset_sync`` and ``iso_clamp``
(AND2x2_ASAP7_75t_R). The lane module contains its queue, so the switched domain is
exactly the cells under ``u_lane4`` to ``u_lane7``. The clamps stand in ``u_power``,
outside it.

The sizing parameter is ``CLASS_COUNT``, the number of threshold classes. It is 16
in the plan and may be set from 8 to 24 after the first synthesis, to bring the
block nearest 50,000 cells.

Fill record and bank word
=========================

A lane takes one 96-bit record a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 95:64
     - ``seq_num``
     - per-lane sequence number, one more for each record
   * - 63:48
     - ``underlying``
     - 0 to 255 are served, larger values are rejected at decode
   * - 47
     - ``side``
     - 0 buy, 1 sell
   * - 46:32
     - reserved
     - driven to zero by the sender. A record with any of these bits set is
       rejected at decode
   * - 31:16
     - ``contracts``
     - unsigned, zero is rejected at decode
   * - 15:0
     - ``delta``
     - signed per-contract delta

``underlying[1:0]`` selects the bank and ``underlying[7:2]`` the entry, so
consecutive underlyings spread over the banks.

The session engines' next protocol revision will carry a leg identifier in bits
46:32. Until the ledger books multi-leg fills such a record must not reach a bank, so
a record with any of those bits set is rejected at decode like an underlying above
255 or zero contracts.

A rejected record, whatever the cause, counts in its lane's reject counter
(``LANE_COUNTS`` bits 15:0, saturating) and reaches no bank. It still takes part in
the sequence check. The first record after a lane's reset sets the expected sequence
number and shows no gap. After every record, including one that shows a gap and one
that is rejected, the next expected number is the received number plus one. A gap on
a rejected record counts and trips as a gap on any other record does.

The contribution of a fill is ``contracts * delta``, negated for a sell. The
contracts are zero-extended to 17 bits, so the multiplier is 17 by 16 signed, in two
pipeline stages. The largest magnitude, 65,535 times -32,768, fits 32 bits signed
after negation (``PRODUCT_WIDTH`` 32).

Window totals, open bucket and closed buckets share one 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Range
   * - 63:59
     - class
     - 0 to ``CLASS_COUNT`` - 1
   * - 58:48
     - fills
     - unsigned, saturates at 2,047
   * - 47:28
     - contracts
     - unsigned, saturates at 1,048,575
   * - 27:0
     - delta
     - signed, saturates at +134,217,727 and -134,217,728

Each field saturates on its own and stays at its limit until the entry is cleared.
Because the window is the sum of its buckets, a saturated open fills or contracts
field always saturates the window's field too. The signed delta is different, since
closed buckets of the other sign can hold the window below the limit. When the open
bucket's delta saturates, we therefore saturate the window's delta in the same op,
so the window never again claims to be the sum of its buckets. Every programmable
limit lies at or below the saturation value, and a saturated window field is a trip
cause of its own.

The firm totals are wider, with fills of 19 bits, contracts of 28 bits and a signed
delta of 36 bits, each saturating, and one sticky saturated flag for the three.

Pipeline and latency
====================

Latency counts core_clk edges from the edge at which a lane takes a fill (valid and
ready high) to the edge after which ``linkN_valid`` of the top-priority link is
high. The requirement is 14 or fewer without contention, and the plan gives 12.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Unit
   * - 0
     - lane input register, next to the pins
     - lane
   * - 1
     - sequence check and decode
     - lane
   * - 2
     - queue head, with an empty queue bypassed into the head
     - lane
   * - 3
     - grant and data mux, crossbar output register
     - crossbar
   * - 4
     - bank input B0
     - bank
   * - 5
     - SRAM read address taken inside the macros, multiplier stage 1
     - bank
   * - 6
     - read register and product, increment outputs ``inc_*``
     - bank
   * - 7
     - result register (window after the update), result outputs ``res_*``
     - bank
   * - 8
     - class limits selected, firm increments summed
     - threshold
   * - 9
     - compares
     - threshold
   * - 10
     - trip register and ``trip_event``
     - threshold
   * - 11
     - first beat of the top-priority venue chosen
     - sequencer
   * - 12
     - link output register, next to the pins
     - sequencer

The two spare cycles are kept for wire stages that placement may show are needed,
and no unit adds an edge on its own. The firm totals are summed from the increments
of FILL and RETIRE, which are known at edge 6, so they reach the trip register at
edge 10 as the per-bank checks do. A CLEAR only lowers the firm totals, a cycle
later from the result stage.

A sequence gap reaches the trip register earlier, and from release 1.6 so does a
rejected record, at the same edge as a gap on that record. The lane's gap and reject
registers load at edge 1, the threshold unit's gap and reject cause registers at edge
2, and the trip register at edge 3. The first cancel beat is then in the link register
at edge 5, so without contention it follows the transfer of a tripping record by 5
cycles, well within the 14 that the requirement allows a tripping fill.

Lane stages
-----------

The lane's input register loads the record's fields in every cycle in which ready is
high, and ``input_valid`` marks a record taken by the handshake. Every transfer needs
ready, so no record is missed, and the fields are clock-gated while ready is low. The
enable is the ready flop and not the transfer, because ``laneN_valid`` arrives 450 ps
into the cycle. The decoded fill is likewise loaded only with a valid decode. Both
also load in reset, so that no field is unknown after the switched domain powers up,
since a field may be the last flop of that domain's scan chain, whose output passes a
clamp. The reserved
bits are not registered one by one. The input register holds their OR,
``input_reserved``, which costs one flop a lane. At edge 1 the sequence check
compares the registered number with the expected one, and the decode forms the
reject term ``input_rejected``: an underlying above 255, zero contracts or
``input_reserved``.

The reject term feeds four registers of the lane: decode valid, reject, ready
(through the count of arriving records) and idle. It reads only the input register,
so it joins the ready register's cone on the flop side.

``laneN_valid`` arrives 450 ps into the 909 ps cycle and the crossbar's take late in
it, so neither may pass the arriving count or the queue's occupancy. The next ready
and the next idle are prepared from flops for valid low and valid high and for a
take or none, and valid (with the ready flop) and the take select between them just
before the register. Valid passes one level of logic to reach a D pin.

The lane queue does not shift. An entry stays in the slot into which it was pushed,
a small order register lists the slots from the oldest, and copies of the banks of
the two head entries feed the crossbar's requests from flops. A push goes to a slot
chosen from flops, so every slot loads with an early enable, and a take changes only
the valid, order, head bank, ready and idle flops, 18 flops a lane.

Ledger bank
===========

Each bank holds two 64x64 1R1W macros for the window totals and the open bucket,
both indexed by entry, and one 256x64 single-port macro for the four closed buckets,
addressed by slot and entry. Every op passes through one pipeline, so the order of
ops on one entry is the order in which the bank's arbiter took them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Op
     - Source
     - Effect
   * - FILL
     - crossbar
     - adds the contribution and one fill to the open bucket and the window, each
       field saturating
   * - RETIRE
     - sweep
     - subtracts the expiring closed bucket from the window (zero for an invalid
       slot), writes the open bucket into that slot, sets the slot's valid bit and
       clears the open bucket, keeping its class
   * - CLASS
     - register file
     - sets the class of the window and the open bucket
   * - CLEAR
     - register file
     - zeroes the three totals of the window and the open bucket, keeps the class,
       clears the four valid bits
   * - CLEAR ALL
     - register file
     - a CLEAR of every entry, 64 in consecutive cycles, with no fill taken
       meanwhile
   * - READ
     - register file
     - returns the window, the open bucket or one closed slot

Only reset sets class 0. A READ of a closed slot whose valid bit is clear returns
zero in all 64 bits.

Arbiter and stages
------------------

After reset each bank zeroes its 64 window and open words, one a cycle, before any
other op. The closed words need no zeroing, because the valid bits are cleared by
reset. ``init_done`` rises when the last zeroing write is done. Register ops to the
banks are held until every bank shows ``init_done``.

After initialization the arbiter takes register ops first, then RETIRE, then FILL.
Fills are held back only in those cycles. A fill that the crossbar granted while
``fill_ready`` was high arrives two edges later and is always accepted, so the bank
keeps a small skid FIFO behind B0 and lowers ``fill_ready`` early enough that no
granted fill can be lost. The FIFO is bypassed when empty and adds no latency, and
with no other op competing the bank takes one fill a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Bank stage
   * - 4
     - B0, the fill from the crossbar register
   * - 5
     - issue, read addresses taken by the three macros, valid bits read and changed
   * - 6
     - read registers, product, increments for the firm totals
   * - 7
     - result register, with window and open word after the op
   * - 8
     - window and open words written from the result register, closed word written
       by a RETIRE

The 1R1W macros are read by every op and written from the result register one cycle
after the add, so the adder drives flops only. An op therefore misses the writes of
the three ops issued before it, and the read of an entry in the cycle in which that
entry is written is undefined. Forwarding covers those three ops, newest first. The
entry compares are made one stage early. The op just ahead will be in the result
register at the update, so that choice stays a registered select. The two older ops
are at that point in the result register and the delay register, so their word, or
the read word, is chosen and registered at edge 6. The loop is result register, 2:1
mux, saturating adders, result register. The saturated flag of the new window, and
an open delta that reaches a limit, are found field by field from the update
conditions and the operands, so they do not wait for the adders' carries.

Every SRAM enable is a flop. RETIRE issue, the read enable of the window and open
macros, and the closed macro's chip enable and address are registered a cycle ahead
from the next state of the sequencer, the register-op acceptance, the sweep and the
fill queue. An op taken in one cycle issues in the next, because ops are taken only
after initialization and outside CLEAR ALL. The slot's valid bit is read at issue
from a flop that holds the slot and entry of the RETIRE or closed READ.

The multiplier's partial products start a stage early. As each fill is written into
the fill queue, the signed delta is recoded into eight radix-4 digits (negative, one,
two), and a sell inverts the sign of every digit. At edge 5 the multiplier registers
its nine rows reduced by four levels of full adders to a sum word and a carry word.
Each row carries its sign bit inverted, and one constant restores the sign
extensions. Stage 2 adds the two words beside the SRAM read, so the product is ready
at edge 6 as before. RETIRE registers the ones' complement of the closed bucket and a
carry into the window adders, in place of the negated bucket, so the closed read data
passes only the valid gate and the addend mux before its register.

The closed-slot valid bits are flops, read and changed at issue, so they change in
op order. A CLEAR that follows a RETIRE of the same entry clears the bit that the
RETIRE has just set, and the late closed write of that RETIRE leaves an invalid slot
that is never subtracted.

The single-port macro is read by RETIRE at issue (edge 5) and written at edge 8, so
the sweep issues a RETIRE at most every fourth cycle. A register READ of a closed
word uses the port in the other cycles. It waits while a RETIRE of the same slot and
entry is between issue and its write, because this macro has no forwarding, and it
is never issued at the edge at which a RETIRE writes.

Macro clocks
------------

The kit's SRAM Liberty charges energy on every edge of a macro clock pin, whether or
not the macro is enabled (section Power at peak load), so each pin is clocked only in
the cycles of its own access. The wrappers hold one clock gate for each clock pin.

* ``ram_1r1w_64x64`` gates ``rclk`` with the read enable and ``wclk`` with the write
  enable, so the 64x64 macros take separate read and write clocks.
* ``ram_sp_256x64`` gates ``clk`` with the chip enable.

Each gate's enable is the same net that drives the macro's own enable pin, so a gate
held open changes only the macro's pins in cycles in which it is idle. The enables
are flops, decided a cycle ahead (section Arbiter and stages), so that the macro
clocks can be placed from both sides of the macro (section Clock tree). The gates are ``clock_gate`` wrappers with ``test_mode`` as
test enable, like every other gate, so they stay open in scan shift.

A macro that is not clocked holds its output, so the bank behaves as it would with
free-running macro clocks. A read and a write of one entry at one edge clock both
pins of the macro, and forwarding still covers that read.

Sweep
-----

The bucket timer in the register file counts ``BUCKET_PERIOD`` cycles (at least
4,096) while ``sweep_enable`` is set, and pulses ``rotate_start`` to all four banks
in one cycle. Each bank then issues a RETIRE for entries 0 to 63 in order, at most
one every fourth cycle, which takes 256 cycles when no register op intervenes. Fills
keep three cycles in four. ``rotation_busy`` stays high until the increment of the
last RETIRE has been presented. The 2-bit slot pointer resets to 0 and advances
when the last RETIRE of a rotation issues. A fill that reaches an entry before its RETIRE counts in
the bucket being closed. The window therefore covers the open bucket and the four
closed buckets, between four and five bucket periods.

Crossbar
========

Each lane queue shows its two oldest entries, with their banks, to four arbiters in
``u_crossbar``. Each arbiter grants at most one lane a cycle, round-robin, and only
in a cycle in which its bank's ``fill_ready`` is high. If both shown entries of a
lane are for the same bank, the older one is taken, so one lane's fills to one bank
keep their order. A lane gives at most one entry a cycle.

Arbitration runs in two rounds within each cycle:

* First round. Each lane offers one entry: its head, or, when its two shown entries
  are for different banks, the entry whose turn it is. The turn starts with the head
  after reset and passes to the other entry at each grant to that lane while its
  entries are for different banks. Each arbiter with an offer picks one lane,
  round-robin from the lane after the last one it granted (lane 0 first after reset),
  whether or not its bank is ready.
* Second round. An arbiter that had no first-round offer picks, in the same order,
  among the other shown entries of lanes that no arbiter picked in the first round.

A pick becomes a grant when the bank's ``fill_ready`` is high. The second round is
required behaviour: a fill behind a head that lost its bank's first round to another
lane, or whose bank is busy and picked another lane, issues to its own ready bank in
the same cycle when no lane offers that bank a first-round entry, so it reaches the
bank no later than it would with the lane to itself. Where the head's busy bank
picked the head's own lane, the fill behind it waits for its turn and reaches its
bank at most one cycle later than it would with the lane to itself.
The grant pops the queue in the same cycle (``queue_take`` is combinational from
registered queue outputs), because the queues and arbiters both sit in the west arm
and the path is short. The granted fill is registered at edge 3 and again at the
bank input at edge 4, which covers the reach to banks around the L.

A cycle model of this crossbar with all lanes streaming uniform underlyings gives
about 3.6 fills a cycle, 2.7 during a rotation and about 3.55 averaged over the
shortest bucket period. The sustained requirement is 3.2 fills a cycle
(``fills_per_kcycle`` of at least 3,200), measured by the workload run over at least
one whole bucket period at the shortest period.

Threshold unit and trip
=======================

Limits are held in flops, four per class (fills, contracts, long delta, short delta)
and four firm-wide, all reset to all ones of their width. At edge 8 each bank's
result selects the limits of its class. A trip cause is any of these:

* a window's fills, contracts or delta above its class limit, or the negated delta
  above the short limit
* the firm fills, contracts or delta above the firm limits, or the negated firm delta
  above the firm short limit
* a saturated window field, or a firm total clipped to its field
* a sequence gap on a lane whose bit in ``GAP_ENABLE`` is set
* from release 1.6, with ``reject_trip`` (CONTROL [2]) set, a rejected record on any
  lane, whatever the cause of the reject

Causes count only while ``trip_arm`` is set. A new trip is a cause in a cycle in
which the unit is not tripped, or in which a trip clear takes effect. It raises
``trip_event`` for one cycle at edge 10, increments ``trip_number`` (the first trip
after reset is 1) and sets ``tripped``. The cause bits are sticky until the clear,
and a clear in the same cycle as a new cause leaves the unit tripped, with the new
cause bits only and a new number. Fills keep updating the ledger while tripped.

The firm totals equal the sum of every entry's window while no window is saturated.
Each cycle they add the four banks' FILL increments. The RETIRE decrements of a
rotation collect in a pending register and are subtracted in one step when all four
banks' ``rotation_busy`` are low, so the totals never dip in the middle of a
rotation. A CLEAR subtracts the old window given on ``res_old_*``. When
``res_clear_all_last`` arrives, the firm totals, their saturated flag and the
pending register take the value of that cycle's FILL increments alone. A saturated
window, or a firm total clipped to its field, sets the saturated flag
(STATUS [6]), which stays set until CLEAR ALL. The flag does not pin the totals.
They go on adding the whole increment of each FILL, also the part that a saturated
window no longer holds, so they differ from the sum of the windows until CLEAR ALL
makes them exact again. A fill of +2,147,450,880, for example, saturates its
window's delta at +134,217,727, while FIRM_DELTA reads about +2,147,450,880.

The unit keeps every stage edge of the pipeline table at 909 ps. Each bank's result
is registered at edge 8 with its class decoded one-hot, so the limit multiplexers at
edge 9 are plain AND-OR selects, and a class of ``CLASS_COUNT`` or above selects no
limits and is checked against limits of zero. The four banks' firm increments are
summed at edge 7 with each bank's operand masked by its FILL or RETIRE flag, and the
decrement register at edge 8 takes the old windows of CLEAR as one masked sum,
together with the pending register in the cycle in which the pending retires are
applied. Each of the sixteen class compares and four firm compares sets its own cause
register at edge 9, and the trip register ORs them at edge 10 into the class and firm
bits of ``TRIP_CAUSE``. The contracts, long and short compares are made in two
halves, and a short check is taken as the delta not above the inverted limit for a
class and as the sign of delta plus limit for the firm totals.

The gap cause register takes the OR of the lanes' gaps masked by ``GAP_ENABLE``. In
release 1.6 a reject cause register stands beside it and takes the OR of the eight
lanes' rejects ANDed with ``reject_trip``. Both reach the trip register through the
same ``trip_arm`` mask as every other cause.

Cancel sequencer and credit links
=================================

Each venue has a template of two 64-bit beats in flops. Beat 0 bits [15:0] are
replaced by the message's trip number when sent. On ``trip_event`` every venue enabled
in ``VENUE_ENABLE`` gets a message, which carries the number of that trip. Per venue
there is one pending message and one queued follow-on. A trip while a message is
pending queues a follow-on. Every further trip up to and including the cycle in which
the follow-on is chosen only renews its number, so it goes out with the newest trip
number, also that of a trip for which its venue is disabled, and no third message is
queued. A trip after that choice starts the next message. A trip clear drops nothing.

The sequencer sends one beat a cycle over all links. A message's two beats go in
consecutive cycles on its link, with ``linkN_last`` on beat 1. A message starts only
when its link has at least two credits. Venues without credit are passed over and
served when credit returns, and waiting venues keep their priority order. The
top-priority venue's beat 0 is prepared every cycle from its active template, so the
first beat of a burst is in the link register at edge 12.

Each link has a credit counter, set to ``LINK_CREDITS`` (4) at reset, decremented for
each beat and incremented for each ``linkN_credit`` pulse. A beat and a credit pulse
in one cycle leave it unchanged. The order-entry engine shares ``core_rst_n``, so both
sides start with empty buffers and a full count.

Register port
=============

The port runs on reg_clk and every register lives on core_clk. ``csr_bridge``
carries each transfer by a four-phase handshake whose payload is held.

#. The reg side takes ``csr_req`` with the write flag, address and data into holding
   registers and raises its request.
#. The core side sees the request through a two-flop synchronizer, copies the payload
   into its own registers and gives the register file one ``access_valid`` pulse.
#. When the register file answers with ``access_done``, the core side loads the read
   data and error flag into its reply registers and raises its acknowledge.
#. The reg side sees the acknowledge through its synchronizer, pulses ``csr_ack`` for
   one reg_clk cycle with ``csr_rdata`` and ``csr_error`` taken from the reply
   registers, and drops its request.
#. The core side drops its acknowledge when it sees the request low, and the reg side
   starts no new transfer until it sees the acknowledge low.

The payload holding registers on the reg side and the reply registers on the core
side have no reset. The far side may still be taking a request or an acknowledge
that was in its synchronizer when the near side was reset, and a reset of these
registers would hand it a word of zeros (see Protocol checks). The reg side's
acknowledge synchronizer resets to 1, so after a reg reset no transfer starts until
the core side is seen idle. If the request falls while the core side is still
performing an access, the access completes without an acknowledge, because its
transfer was dropped by a reg reset.

The register file holds bank ops, without ``access_done``, until every bank shows
``init_done``. A BANK_CMD write is done when its op has completed, which for CLEAR
ALL is when all four banks have reported. Limits take effect on their single write,
and a template on the write of its last word.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz), 10 ns in scan shift
     - everything but the reg side of the bridge
   * - ``reg_clk``
     - 10 ns, asynchronous to core_clk
     - reg side of ``csr_bridge``

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. The two clocks
meet only in ``csr_bridge``, through the two synchronizers and the held payload and
reply.

Clock tree
----------

Each clock is a balanced tree from its port. Every clock gate is LVT and is sized
to its load before the tree is built, so that its delay and output slew are those of
a leaf buffer and the tree builder balances its registers with the ungated ones. A
gate takes the smallest size whose output slew at SS stays within 40 ps at its pin
and wire load, the median slew of the buffer-driven register pins in the first
909 ps trial. A gate whose load is beyond the largest size gets a tree of its own and
is sized to it once it is built.

The SRAM clock pins hang on the register tree of ``core_clk``, because a tree of
their own would reach them well ahead of the bank registers around them. The pins
are therefore taken off the clock while the tree is built and joined to it
afterwards.

* Each macro clock gate is placed beside the register leaf driver nearest its macro
  pin and is fed from that driver's input, one level up the tree.
* A leaf buffer between the gate and the macro pin drives the pin's 25 fF, because
  a gate alone would give it a slew of over 200 ps at TT.
* Each macro's clock is then placed from both sides. Its gates may take their clock
  from the leaf net or from one or two levels further up, whichever evens out the
  setup slack into the macro (address, data, enables and the gates' enables) with
  that out of its read data, as long as the hold slack at its inputs and behind its
  read data stays at 20 ps or more at FF. A macro whose worse side keeps a tenth of
  the period stays where it is, and no gate takes a net whose driver is over 30 um
  away, because a long branch slows the edges of a whole trunk. With every SRAM
  enable a flop and the closed read data two levels from its register, every macro
  kept a tenth of the period on both sides in the candidate runs and stayed.

A gate's clock pin arrives a gate delay ahead of its registers, so each enable is
timed against its own gate's clock.

Sign-off's clock check holds the registers' clock pins within 60 ps of slew at TT,
and the project's clock slew check holds the macro clock pins and the clock gates on
the tree's leaves to the same limit in every mode. The SRAM clock gates' own clock
inputs sit one level up, on nets whose slew the tree builder sets, so the check
reports them without a limit. The route report gives each macro's clock arrival
against its bank's registers, its slew and the hold slack at its inputs, and for each
macro the worst setup slack into its pins and into its gates' enables, out of its read
data, and its input hold at FF. It also counts the clock gate enables below zero and
gives the worst.

Resets
------

Each clock has its reset, active low, asserted asynchronously and released through
a two-stage ``reset_sync`` on its own clock. The outputs ``core_reset`` and
``reg_reset`` are active high and every other flop resets synchronously, because
ASAP7 has no scan flop with an asynchronous reset. Lanes 4 to 7 take the domain reset
``sw_reset`` from ``u_power`` instead.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 40 core_clk cycles (36.4 ns at 909 ps)
     - every core flop resets at the first edge, but the reg side may still be
       taking an acknowledge raised before the reset. It needs up to three reg_clk
       edges, at most 30 ns, to take it and drop its request, and the core side must
       not start the access again or load its reply meanwhile. 40 cycles of 909 ps
       are 36.4 ns, which covers the three reg_clk edges and leaves 6.4 ns for the
       core reset synchronizer and the phase of the clocks. The count stays 40
       cycles, as at the 1.0 GHz grade, where it was 4 reg_clk periods
   * - ``reg_rst_n``
     - 4 reg_clk cycles
     - the core side must see the request low, end the access without an
       acknowledge and drop its acknowledge before the reg side starts again. The
       model needs two reg_clk cycles at the slowest core_clk it allows

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core alone
     - every unit on core_clk returns to its reset state, the banks initialize
       again, the firm totals, trip number, templates and limits return to reset
       values, and ``u_power`` goes to OFF (clamps on, domain reset held, domain
       clock stopped). A transfer in progress completes. If the core side had not
       raised its acknowledge, the access is made after the reset ends and
       ``csr_ack`` carries its reply. If it had, ``csr_ack`` may carry the reply of
       the access made before the reset
   * - reg alone
     - the reg side of the bridge returns to idle and waits to see the acknowledge
       low. A transfer in progress is dropped without ``csr_ack``, and its access may
       or may not have been made. Nothing on core_clk changes
   * - both
     - as core alone, with no transfer left

No port accepts a transfer while the logic behind it is in reset. ``laneN_ready`` is
low, ``linkN_valid`` is low and ``csr_ack`` waits.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0, VDD_SW on
     - core_clk 909 ps (1.1 GHz), reg_clk 10 ns
   * - ``func_sw_off``
     - as func, clamps on, domain clock gate off
     - as func
   * - ``scan_shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - both 10 ns

Switched domain
===============

The board power manager asks for VDD_SW to go off with ``sw_off_req``. ``u_power``
synchronizes it (the synchronizer resets to 1) and acts on its level, not its edges.
Its reset state is OFF, with the clamps on, the domain reset held, the domain clock
stopped, ``sw_off_ack`` high and ``ready_enable`` low. After a core reset it
therefore powers the domain up only if the request is low, and a reset with the rail
off never opens the clamps.

Power-up starts in OFF when the synchronized request is low, which means the rail is
up. Each step follows the one before by one cycle.

#. The domain clock gate is enabled, with the domain reset held for 16 cycles.
#. The domain reset is released.
#. The clamps open.
#. ``ready_enable`` to lanes 4 to 7 rises.
#. ``sw_off_ack`` falls.

Power-down starts in ON when the synchronized request is high.

#. ``ready_enable`` falls, and the lanes' ready falls with it in the next cycle.
#. From the third cycle after that, the controller waits until lanes 4 to 7 are idle
   (input, decode and queue registers empty) and no entry of theirs is taken by the
   crossbar in that cycle. A record taken while ready was still high is seen by then.
#. The clamps close.
#. The domain reset is asserted.
#. The domain clock gate is stopped.
#. ``sw_off_ack`` rises, after which the rail may be switched off.

A request that rises during the 16 reset cycles of a power-up stops the domain clock
and returns to OFF. Once the domain reset is released, power-up completes and
power-down follows. A request that falls during the wait for idle returns to ON and
raises ``ready_enable`` again. Once the clamps have closed, power-down completes and
power-up follows.

The lanes' ready output is low from reset through clamp release, so lane and port
always see the same ready. The clamps hold valid and ready low and data at zero on
every signal that leaves the domain (queue valid and entries, lane ready, gap, reject
and idle), about 400, and on the domain's scan output. Their enable is the clamp
register ANDed with NOT ``test_mode``, because scan runs with the rail on and the
clamp register itself shifts. The domain clock gate takes ``test_mode`` as its test
enable.

Test
====

The design is full scan. Every clock gate's test enable is ``test_mode``. The eight
chains stay within one clock and one power domain, so one chain is core_clk on
VDD_SW, one is reg_clk, and six are core_clk on VDD, balanced. Scan flops (SDFH, QN
only) replace plain flops after the floorplan, and chains are stitched by location
after the first global placement. ``scan_out`` is gated by ``scan_en``, so it is
constant in the functional modes. The RTL has the scan ports, with the outputs tied
low.

Floorplan
=========

Outline
-------

The outline is an L. The bounding box is 1.1:1 wide to high, and the notch that
holds the order-entry engine takes its north-east 30%. The L was sized so that the
netlist after scan replacement and the macros fill 52% of it at the start.

* Scan flops are 25% larger than plain ones (SDFHx1 0.3645 um2 against 0.2916 um2 for
  DFFHQNx1). At 6,500 to 10,000 flops that adds 470 to 730 um2, which is why the
  outline is sized on the scan-replaced netlist and not on the first synthesis.
* The cells take about 7,000 um2 after scan replacement.
* The macros take 4 x (16.72 x 42 + 2 x 8.36 x 28) = 4,682 um2.
* (7,000 + 4,682) / 0.52 gives an L of about 22,500 um2.
* The box is 22,500 / 0.7 = 32,100 um2, so about 188 by 171 um, and the notch about
  9,650 um2.

The netlist came out larger than this estimate. The outline drawn from it at RTL
freeze is fixed, and the floorplan takes it as figures, with the VDD_SW region of
section Pins and regions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - box
     - 200.88 by 182.52 um (36,665 um2), origin at the lower-left corner
   * - notch
     - 109.62 by 100.44 um at the north-east corner (30.0% of the box)
   * - L
     - 25,654 um2, with a south arm 82.08 um tall and a west arm 91.26 um wide

Utilization is therefore a check and not an input. The floorplan check requires 49%
to 56% of the L on the placed design. The outline is fixed rather than derived from
the netlist's area, because the derivation gave this box only while the cells and
their scan growth stayed within a window of about 36 um2, which the reserved-bit
decode and the SRAM clock gates used up.

Macro columns
-------------

The macros have their pins on M4 along one vertical edge, so they take R0 or MY and
are never turned. R0 puts the pins on the west edge and MY on the east. Each arm of
the L holds two banks in three columns of equal footprint height.

* The outer column is the first bank's 256x64 (16.72 x 42 um) over one of its 64x64
  (8.36 x 28 um), 70 um tall, against the arm's outer edge.
* The middle column is the other 64x64 of each bank, 56 um tall. Its pin edge faces
  the outer column's pin edge across a channel that holds the macro-side logic and
  the hold buffers of the macro inputs. The channel must be at least 6 um wide, and
  we give it 10 um, because about 920 live macro inputs need hold buffers.
* The inner column is the second bank's 256x64 over its 64x64, 70 um tall, back to
  back with the middle column and with its pin edge toward the open logic area.
* The columns of one arm are then 2 x 16.72 + 8.36 + 10 = 51.8 um wide and 70 um
  tall.

Banks 0 and 1 hang from the north edge of the west arm, against its west edge,
with the outer and inner columns in MY and the middle column in R0. Banks 2 and 3
stand on the south edge of the south arm, against its east edge, mirrored (outer
and inner columns in R0, middle column in MY). No shape may meet the outline, so
every column stands a row (0.27 um) in from the north or south edge and the outer
columns a site (0.054 um) in from the side edges. The standard-cell rows keep the
same distances from every edge of the L, since the cells' rails and gate ends reach
up to 22 nm past a row, and the core, where the power straps end, is the rows' box.

Bank 3 has more logic than its channel holds, and its wires to the rest of the block
cross the south arm's middle and inner columns. So the two 64x64 of that middle
column stand 10 um apart, which opens a corridor of rows from the channel to the
west, and over the inner and middle columns the macros' own M6 power straps keep the
core grid's 5.4 um pitch, so that M6 is left for those wires. Run R5 in Runs shows
the effect on global routing.

The notch's aspect follows from the south arm. That arm must hold a 70 um column and,
above it, a 12 um band for the output registers of links 4 to 7 along the notch's
horizontal edge, so it is 82 um tall (rounded to whole rows). With the box of 188 by
171 um the notch is then 171 - 82 = 89 um tall and 0.3 x 32,100 / 89 = about 108 um
wide, and the west arm is about 80 um wide. That leaves about 28 um beside the west
arm's columns for the bank logic and for the output registers of links 0 to 3 along
the notch's vertical edge, and the floorplan script stops if the west arm cannot
hold the 51.8 um of columns with 4 um to spare. The arrangement and the notch are
fixed together before the outline is frozen, and the CI floorplan check holds
orientation and channels.

Pins and regions
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Edge
     - Ports
     - Pins
   * - west, south part
     - ``lane0`` to ``lane7``, lanes 4 to 7 within the VDD_SW region
     - 784 on every second track of two layers, about 40 um
   * - notch, vertical edge
     - ``link0`` to ``link3``
     - 268
   * - notch, horizontal edge
     - ``link4`` to ``link7``
     - 268
   * - south, between the VDD_SW region and banks 2 and 3
     - register port, clocks, resets, scan, ``sw_off_req``, ``sw_off_ack``
     - 104

The crossbar sits in the west arm east of the lanes. The threshold unit and the
sequencer sit at the inner corner of the L, between the banks and the link edges.
Signals route on M1 to M7, and M8 and M9 carry power only.

The VDD_SW region is a rectangle of 37.26 by 37.80 um at the south-west corner. It
holds lanes 4 to 7 with their input buffers and queues, about 4,800 cells, and was
sized for 50% utilization after scan replacement. It must hold the first bump site
at (20, 20) um with its 16 um pad and 4 um of margin, which the floorplan script
checks. Its rows end a few sites short of the VDD rows, so the two supplies' rails
stay apart. The clamps sit in a band just outside it.

Bumps
-----

Bumps stand at a 50 um pitch over the L, from a grid origin at (20, 20) um, and a
site is used when its 16 um pad lies inside the L. That gives 8 to 12 sites, shared
between VDD, VSS and VDD_SW. The bump map is part of the floorplan and is fixed by
script. The site in the VDD_SW region feeds VDD_SW, the others take VDD and VSS in a
checkerboard, which puts both nets over the macro columns of each arm, and each pad
is centred on M9 straps.

Power grid and IR
=================

The grid runs M1 rails, M2 to M7 straps as the kit needs, and a dense M8 and M9 mesh
that gives most of those two layers to power, since M9 has about 0.4 ohm a square.
The SRAMs' M4 supply pins are crossed by straps above them. VDD_SW has its own M8
and M9 mesh over its region and the bumps above it, and VSS is one net joined in
metal across both regions.

Peak load is the workload with all eight lanes streaming and a cancel burst under
way. We take each 256x64 at 3 mW and each 64x64 at 2 mW when active, both estimates,
and the logic at about 20 mW, so the peak is about 48 mW. The requirement is a static
drop under 3% at 1.25 times peak load on VDD, VDD_SW and VSS. Static drop is linear
in current, so we check 3% / 1.25 = 2.4% at the peak load itself, on every supply
net. The block is flat, so the whole budget belongs to this level. The workload
prints ``burst_start_ns`` and ``burst_end_ns``, and power is averaged between them.

Sign-off takes each macro's power from its own Liberty view at the workload's
activity. For the twelve macros that comes to about 55 mW in the burst, well above
the 28 mW of the estimates, so the load that sign-off judges is about 82 mW rather
than 48 mW. The 2.4% limit holds at that load.
A static IR analysis of the placed design at 1.25 times the estimated load comes with
the first floorplan, since the outline cannot grow to add bumps.

Power at peak load
------------------

Sign-off's power of the cancel burst, at TT between ``burst_start_ns`` and
``burst_end_ns``, was 81.7 mW in release 1.2 (run F10). Most of it is clock power in
the SRAMs. The kit's SRAM Liberty charges 1.345 pJ on every edge of each clock pin,
whether or not the macro is enabled, so each pin draws 2.69 mW at 1 GHz, busy or
idle. A 64x64 macro has two clock pins (``rclk`` and ``wclk``) and draws 5.38 mW,
and a 256x64 macro draws 2.69 mW. In the burst the 64x64 macros are enabled in 55%
to 100% of cycles, on average 0.87 of cycles for reads and 0.82 for writes, and the
256x64 macros are never enabled.

With every pin gated by its macro's own enable (section Macro clocks), a pin draws
power only in the cycles in which it is enabled. Half of the 43.1 mW of the 64x64
pins is read clock and half write clock, so the gated read pins draw
21.55 x 0.87 = 18.7 mW and the write pins 21.55 x 0.82 = 17.7 mW, 36.4 mW together.
The 256x64 pins draw nothing in the burst.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Part of the burst power
     - Release 1.2, F10 (mW)
     - Gated SRAM clocks (mW, estimate)
   * - 64x64 clock pins (8 macros)
     - 43.1
     - 36.4
   * - 256x64 clock pins (4 macros)
     - 10.8
     - 0
   * - flops, mostly their clock pins
     - 13.2
     - 13.2
   * - clock buffers
     - 5.8
     - 5.8
   * - other logic
     - 6.5
     - 6.5
   * - clock gates
     - 0.7
     - 0.7
   * - leakage (1.55 in the SRAMs)
     - 1.7
     - 1.7
   * - total
     - 81.7
     - about 64

The SRAMs then save about 17.5 mW (6.7 mW on the 64x64 pins and 10.8 mW on the
256x64 pins), and the burst comes to about 64 mW before any register gating.

We bound sign-off's ``power_mw`` of the burst at 70 mW. That leaves about 6 mW for
the 20 gates and their leaf buffers, and for activity that differs from this
estimate. Static drop is linear in current, so the drops scale with the load as long
as its spread over the block stays the same. VSS, at 2.14% with 81.7 mW, would read
about 2.14 x 70 / 81.7 = 1.83% at the bound, against the 2.4% limit. Like every
figure that rests on the SRAM models, these are estimates. The figures of the
release run are in Runs.

At 1.1 GHz the bound stays one of energy. 70 mW at 1 ns is 70 pJ a cycle, and the
same energy in a 909 ps cycle is 70 / 0.909 = 77.0 mW, so we bound ``power_mw`` at
77 mW. Leakage is 1.7 mW of the 62.2 mW that release 1.3 drew in the burst (run F13),
and the rest is switching that scales with the clock rate, so the same design at
909 ps would draw about 1.7 + 60.5 x 1.1 = 68.3 mW. Larger clock gates add a little
clock power. VSS, at 1.81% with 62.2 mW in F13, would read about
1.81 x 77 / 62.2 = 2.24% at the bound, against the 2.4% limit.

Register clock gating
---------------------

Most flops that are clocked every cycle load a value that is used only with a valid
bit, but in the burst the bank and crossbar pipelines are valid in 66% to 100% of
cycles, so gating them saves little. The per-instance power table of release 1.2
(run F10) and the workload's activity in the burst window single out four groups,
which take a load enable from a signal that already exists. Synthesis turns each
enable into clock gates. The savings below are estimates from that table and the
enables' duty in the window.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 26 10 8

   * - Register
     - Flops
     - F10 (mW)
     - Load enable
     - Enable duty
     - Saving (mW)
   * - closed-slot valid bits (``bank_slot_valid.valid``)
     - 4 x 64 x 4 banks, 1,024
     - 1.31
     - reset, or a RETIRE or CLEAR in the group of four entries
     - 0
     - 1.24
   * - read word and old window (``ledger_bank.s3_aux``)
     - 64 x 4 banks
     - 0.33
     - an op that reports done
     - 0
     - 0.31
   * - lane input register
     - 82 x 8 lanes
     - 0.94
     - the lane's ready flop
     - 0.44
     - 0.42
   * - decoded fill (``drop_copy_lane.decode_fill``)
     - 41 x 8 lanes
     - 0.53
     - a valid decode
     - 0.44
     - 0.24

The read word register now keeps its last word between register ops instead of
returning to zero, which nothing reads. The closed-slot valid bits hold exactly the
values they held before, since an entry's bits change only in reset or by an op on it.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Interface
     - Modes
     - Input delay
     - Output delay
   * - lanes
     - func, func_sw_off
     - 450 ps
     - 450 ps (ready crosses the die too)
   * - credit links
     - func, func_sw_off
     - 350 ps
     - 350 ps
   * - register port
     - every mode
     - 4 ns
     - 4 ns
   * - everything else
     - every mode
     - 40% of its clock
     - 40% of its clock

Port delays count from the mean clock arrival at the registers, so a port path is
budgeted against the tree's average insertion delay and not against an ideal clock.
Inputs are driven by a BUFx4 of the kit and outputs see 10 fF. Every lane and link
port has a flop next to its pin.

The 120 reserved lane inputs (``lane0_data[46:32]`` to ``lane7_data[46:32]``) are
read and take the lane input delay like the other lane inputs. Each is received on
its lane's supply, VDD_SW for lanes 4 to 7.

Setup and hold are closed at SS and FF with 5% derates on cells and nets. The SRAM
Liberty models are typical only, so their arcs take 10% more. The macros'
clock-to-output of 218 ps becomes 240 ps and their setup and hold of 50 ps become
55 ps, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at 909 ps
   * - bank read-add-write loop
     - result register, 2:1 mux and saturating adders, the planned critical path
       (4:1 mux and about 450 ps of logic at 1.0 ns)
   * - macro output to read register
     - 240 ps clock-to-output (estimate) and the wire from the column's pin edge
   * - macro inputs
     - 55 ps setup (estimate), and about 55 ps of hold that hold buffers in the
       channels must supply at FF

Flops and the clock tree use LVT, bulk logic RVT, and SLVT goes only where repair
needs it, on at most 35% of instances.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells (estimate)
   * - lanes and queues
     - 9,600
   * - crossbar with two-entry lookahead
     - 7,000
   * - four banks with closed-slot valid bits
     - 19,000
   * - threshold unit (16 classes)
     - 9,000
   * - cancel sequencer
     - 5,000
   * - register bridge and file
     - 2,500
   * - power controller and clamps
     - 1,000
   * - total
     - about 53,000

The threshold unit grows by an estimated 500 cells a class, so ``CLASS_COUNT`` brings the
total nearest 50,000 after the first synthesis. The cell ceiling of sign-off is twice
the planned figure.

Spare cells for metal-only fixes are added by the layout and are not part of the RTL.
About 100 groups on a 14 um grid, with a few spare clamps, take about 1.5% of the logic
cell area. The size target counts the design without them, and the layout reports
cells, registers, area and utilization with and without them.

Wide derivative
===============

Release 1.7 adds a second layout of the release 1.6 function, the cell
``zuera_rg_wide``. The gateway's second chip places the risk gate along its south edge,
under that chip's order-entry engine, so the derivative is a rectangle rather than the
L. Its function, ports, registers, latency, throughput and every target are those of
release 1.6, and the other chapters of this specification hold for it, except the L's
floorplan and bump map, which this chapter replaces. Only the outline, the pin sides, the
places of the macros and of the VDD_SW region, the bump map and the grid are its own.
The L stays buildable beside it.

The derivative is built from the release 1.6 sources (the base sources with the release
1.6 patch), synthesized by the L's synthesis script, and it is tested by the release 1.6
bench. From release 1.8 the L is laid out from the same netlist. Inside the flow and
sign-off the top module stays ``zuera_rg``. Only the hand-off views name the cell
``zuera_rg_wide``, so that both products can stand in one library. The integration notes
give its pin positions, bump sites and views (section Wide derivative).

The floorplan scripts of the derivative are its own and find objects by query. The
later stages (placement, scan, clock tree, repair, routing, extraction and GDS) are
the L's, and they take the outline, the region, the pin sides and the bump map from the
database or from the outline's settings. A change to a shared stage must leave the
released layouts of the other products exactly as they are. The base-layer digest holds
only instances, so ``make signoff`` also checks each product's rebuild against a digest
by layer of its routed and special wires and vias.

Outline
-------

The rectangle is sized by the rule that set the L. The netlist after scan replacement
and the macros fill 52% of it at the start, and the spares are counted apart.

* On the L, release 1.6's placed design without spares fills 54.7% of 25,654 um2 (run
  F17, whose placement the release 1.6 fix kept), about 14,030 um2.
* 14,030 / 0.52 gives about 27,000 um2, the specification's limit on the derivative's
  die area. For a rectangle that is its whole area.

The sides come from the bump sites. Fifteen sites, in three rows and five columns at a
50 um pitch, must fit with every 16 um pad inside the outline and centred on the M9
strap phase of the grid (1.25 um plus a multiple of 6.25 um from the die origin). The
VDD_SW pad must also lie 4 um inside its region, which starts at (0.054, 0.135) um.

* The first site's centre must lie at least 0.054 + 4 + 8 = 12.05 um from the west edge
  and 12.14 um from the south edge. The first centre on the strap phase is 13.75 um, and
  the first row is at 12.5 um.
* The fifth column is then centred at 213.75 um and its pad ends at 221.75 um. The width
  is 4,108 sites, 221.832 um.
* The third row is centred at 112.5 um and its pad ends at 120.5 um. The height is 450
  rows, 121.5 um, the most whole rows that keep the area under 27,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - rectangle
     - 221.832 by 121.5 um (26,953 um2), about 1.8:1, origin at the lower-left corner
   * - core (the rows' box)
     - (0.054, 0.27) to (221.778, 121.23) um
   * - bump site origin
     - (13.75, 12.5) um

A 2:1 box of this area is about 232 by 116 um and holds only two rows of sites. Its ten
sites would give VSS four, and the L's VSS drop scaled to them comes to about 2.5%
against the 2.4% limit (design review, DR-40).

The rows stand a row clear of the north and south edges and a site clear of the west and
east edges, as on the L. The outline is fixed in the derivative's settings and was frozen
once the IR trial below had passed. The floorplan counts the synthesized cells with their
scan growth and the macros, which fill 50.2% of the rectangle at the start. Placement adds
its buffers, and the floorplan check holds the placed design, spares included, to 49% to
56% of the rectangle, the band that the L's check keeps around its 52% target.

Pins, region and units
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Edge
     - Ports, in order
     - Pins
   * - west, south part
     - ``lane0`` to ``lane7``, lane 7 at the south end, lanes 4 to 7 within the VDD_SW
       region
     - 784 on every second track of M4 and M6, about 43 um
   * - north, east half
     - ``link0`` to ``link7`` from west to east, each on its own 13.7 um of edge
     - 536 on M5 and M7
   * - south, between the two macro groups
     - register port, clocks, resets, ``sw_off_req``, ``sw_off_ack``, ``test_mode``,
       ``scan_en`` and scan, from west to east
     - 104 on M5 and M7
   * - east
     - none
     -

Lanes 4 to 7 take the slots just below the top of the VDD_SW region and lanes 0 to 3 the
slots above it, so that no lane's wires pass over the other domain's rows. The links lie
under the second chip's order-entry engine. The south pins stand between the macro
groups, which also puts the clock roots under the middle of the block. Pins on M5 and M7
keep 0.12 um clear of the straps of those layers, which reach the edge. As on the L,
signals route up to M7, and M8 and M9 carry power only.

The VDD_SW region is the L's rectangle of 37.26 by 37.80 um at the south-west corner,
from (0.054, 0.135) to (37.26, 37.935) um. It is an exclusive region, and its group holds
lanes 4 to 7 and the spare groups inside it. It holds the first bump site with its pad,
which lies 4.37 um inside the region at the nearest edge. Its rows end 10 sites (0.54 um)
short of the other rows, so the VDD_SW and VDD rails stay apart. The clamps sit in a band
just outside it.

No other unit is fenced. Placement draws each one to its pins and macros:

* the crossbar between the lanes and the west macro group,
* the threshold unit in the band north of the groups, between the two,
* the cancel sequencer and the link output registers along the east part of the north
  edge, under the link pins.

The lanes' input registers stand at the west edge and the link output registers at the
north edge, so the pipeline keeps its 12 edges (section Pipeline and latency). The
longest reaches run from the crossbar to the east group's fill queues, about 150 to
180 um, and from the threshold unit to links 0 and 7. Where such a path misses, the
floorplan moves first (the groups, the crossbar's and the threshold unit's places), then
buffering and upper layers. An RTL pipeline stage is the last resort. It needs a review
of its own and would make the derivative's latency differ from release 1.6's.

Macro groups
------------

Both two-bank groups stand on the south edge, banks 0 and 1 in the west group and banks 2
and 3 in the east group. Each takes the column arrangement of the L's south arm (section
Macro columns) and is 51.8 um wide. Every macro takes R0 or MY and is FIRM. The macros of
each column are 2.2 um apart, and the lowest stands a row in from the south edge,
rounded up to the 0.048 um track pitch, at y 0.288 um.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 17 17

   * - Column
     - Macros, from south to north
     - Orient
     - West group, x (um)
     - East group, x (um)
   * - west
     - the first bank's open-bucket 64x64 and its 256x64, pins west toward the crossbar
       and the open logic
     - R0
     - 84.226 to 100.946
     - 165.226 to 181.946
   * - middle
     - the window 64x64 of the second bank, then of the first, 10 um apart, pins east
       into the channel
     - MY
     - 100.946 to 109.306
     - 181.946 to 190.306
   * - channel
     - macro-side logic and the hold buffers of the macro inputs, 10 um
     -
     - 109.306 to 119.306
     - 190.306 to 200.306
   * - east
     - the second bank's open-bucket 64x64 and its 256x64, pins west into the channel
     - R0
     - 119.306 to 136.026
     - 200.306 to 217.026

The columns reach y 72.528 um. The gap of 10 um in the middle column opens a corridor of
rows from the channel to the west, as on the L.

The groups stand 81 um apart, 15 pitches of the core grid's 5.4 um straps, so every
column of the east group takes the same place on that pitch as its twin in the west
group. A column's place on the pitch matters. On the L, moving the columns by a site put
the M6 to M7 vias of a macro's own grid within 6 nm of those of the core grid, and the
router left spacing faults (run R9 in Runs). The east columns take the place of the L's
outer column of banks 2 and 3, and the group ends 4.8 um short of the east edge. The west
and middle columns stand a site west of their L places, because the L's channel is a site
narrower than 10 um. Sign-off's DRC of the routed derivative found no fault at the
macros' edges (run W2).

Bumps
-----

Bumps stand at a 50 um pitch from the site origin, in columns at x 13.75, 63.75, 113.75,
163.75 and 213.75 um and rows at y 12.5, 62.5 and 112.5 um. The site in the VDD_SW region
feeds VDD_SW. VDD and VSS share the others in a checkerboard that gives VSS the squares of
the origin, that is every site whose column and row numbers, counted from 0, add up to an
even number. That gives VSS 7 sites, VDD 7 and VDD_SW 1. VSS must have at least as many as
VDD, because it returns the current of both supplies and had the least margin on the L
(1.88% against 2.4% in F17). Each group lies under a VSS site at y 12.5 um and a VDD
site at y 62.5 um, at x 113.75 um for the west group and 213.75 um for the east group.

The bump map is fixed by the floorplan, which stops unless

* every pad lies inside the outline and every site on the M9 strap phase,
* the VDD_SW pad lies 4 um or more inside its region and no other pad reaches into it,
* there are exactly 15 sites, one of them on VDD_SW,
* VSS has at least as many sites as VDD,
* both VDD and VSS lie over each macro group, and
* an M9 strap of its own net runs under every pad.

The floorplan writes the feed points of every pad, on its own M9 straps at its centre
line and 6 um above and below it. Sign-off's feed file of the derivative is generated from
them, and CI checks that file against the floorplan's points.

Power grid
----------

The grid is the L's (section Power grid and IR). M1 and M2 carry the rails, M5, M6 and M7
carry straps every 5.4 um, and M8 and M9 carry a dense mesh of 2 um straps at a 6.25 um
pitch that alternate between VSS and the supply. A VSS strap lies under the centre of
every bump site and a supply strap 3.125 um to either side. Every offset is given from the die
origin. VDD_SW has its own mesh over its region, and VSS is joined in metal across the
region's edge on M1, M2, M7, M8 and M9.

Each macro has its own grid of M5 straps every 0.576 um across its M4 supply pins and M6
straps above them, tied to the core grid's M7. Over the macros only M6 crosses the
columns, so its pitch there is a trade between supply and routing. The east group's east
column (bank 3's 256x64 and open-bucket 64x64) stands by the east edge, beyond which no
wire must go, and takes M6 every 1.08 um. Every other column keeps M6 at the core grid's
5.4 um and leaves the tracks to the wires that cross it. In the first trial (run W1) the
west group's east column also took M6 every 1.08 um, and global routing overflowed over
it.

IR trial
--------

The outline cannot grow to add bumps once it is frozen, so IR was judged on a trial
placement with the candidate box and bump map first (design review, DR-41). The estimate
that came with the L's first floorplan, 1.25 times about 48 mW judged against 3%, would
pass a map that reads up to 3.6% at sign-off's load. ``make wide-ir-trial`` runs the early
static analysis at the L's measured load instead:

* each macro at its own power in the L's last sign-off power run, for these trials the
  release 1.6 run F18, 45.55 mW for the twelve,
* the logic at that run's remainder, 26.18 mW, spread over the cells by area,
* the total of 71.73 mW scaled by 1.073 to 77 mW, the bound on the burst (section Power at
  peak load).

Every net is judged against 2.4%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Net
     - W1 (M6 at 1.08 um over both east columns)
     - W2 (M6 at 1.08 um by the east edge only)
     - Limit
   * - VDD
     - 1.82%
     - 1.83%
     - 2.4%
   * - VDD_SW
     - 0.39%
     - 0.40%
     - 2.4%
   * - VSS
     - 1.36%
     - 1.36%
     - 2.4%

Both trials passed, and the outline was frozen. A third trial on the W2 placement with
the checkerboard's parity reversed, VSS on the odd sites (W2b), read 1.88% on VDD and
1.65% on VSS, so VSS keeps the even sites. Sign-off's IR check on the routed
derivative judges the same limit at the workload's own load.

Clock tree
----------

The tree is the L's (section Clock tree), built to a slew of 60 ps at the slow corner
rather than 70 ps. The rectangle's tree spreads wider, and built to 70 ps its leaf clock
gates read up to 58.1 ps at TT (run W2), against the 60 ps limit on clock pins.

Spare cells
-----------

The derivative carries spare groups of the release 1.5 mix, with their domains and the
spare clamps in the band outside the VDD_SW region, but on a rule of its own:

* a grid of 12 um,
* points along the middle of every channel between two macro columns, at the grid pitch,
  placed ahead of the grid,
* a grid of its own in the VDD_SW region, centred in the region at no more than the
  pitch, which the main grid leaves out,
* a grid point that falls on a macro, or in a channel that the channel points already
  fill, takes the nearest free place within the pitch, and is dropped only where none
  lies that near.

No logic cell may lie more than 12 um from a group of its own domain, and the readiness
check fails above that on the derivative (design review, DR-43). The L keeps its rule of a
14 um grid with bank 3's channel kept free. The derivative's release writes its own
base-layer digest.

512-underlying derivative
=========================

Release 1.8 adds ``zuera_rg_512``, the release 1.6 function with each bank holding 128
underlyings in larger memories, laid out in a rectangle of its own. The gateway's third
chip serves a venue set of up to 512 underlyings and places the risk gate along its south
edge, under its order-entry engine, as the second chip does. Clocks, modes, ports, port
budgets, latency, throughput and every target of release 1.6 hold, with ``core_clk`` at
909 ps. The other chapters of this specification hold for the derivative except where this
chapter says otherwise, and its floorplan, bump map and grid are its own. The same
release lays out the L and the wide derivative again, from sources in which two faults
against the documented rules are repaired (design review, DR-50 and DR-51), and the
derivative carries both repairs.

The derivative's RTL is the release 1.6 RTL (the base sources with the release 1.6 patch)
with the entry count as a parameter set to 128, so it reads as a diff against that RTL. The
base sources and the 1.6 patch do not take this change, because the L and the wide
derivative are built from them, and every product rebuilds to its own digests. The hand-off
views name the cell ``zuera_rg_512``, and their read-back fails on any view that names
``zuera_rg`` or ``zuera_rg_wide``. The integration notes give what changes for software and
chip integration (section 512-underlying derivative).

Underlyings and entries
-----------------------

A record's ``underlying`` from 0 to 511 is served, and a larger value is rejected at
decode. ``underlying[1:0]`` selects the bank as before and ``underlying[8:2]`` the entry,
so consecutive underlyings still spread over the four banks. A rejected underlying is
handled as in release 1.6. It counts in the lane's reject counter and reaches no bank, and
with ``reject_trip`` set and the trip armed it is a trip cause (TRIP_CAUSE [4]). Every
other decode rule, the reserved bits and the sequence check are those of section Fill
record and bank word.

Entry count
-----------

The entry count is the package's ``ENTRIES``, 128 on the derivative, and every entry
field, compare, counter and walk is derived from it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Derived from ``ENTRIES``
     - Release 1.6 (64)
     - ``zuera_rg_512`` (128)
   * - entry field of the fill queue, the crossbar's fill and the bank's ops
     - 6 bits
     - 7 bits
   * - forwarding compares
     - 6 bits
     - 7 bits
   * - initialization walk of the window and open words
     - 64 cycles
     - 128 cycles
   * - CLEAR ALL, with no fill taken meanwhile
     - 64 cycles
     - 128 cycles
   * - RETIREs of a rotation, at most one every fourth cycle
     - 64 in 256 cycles
     - 128 in 512 cycles
   * - closed-slot valid flops a bank
     - 4 x 64
     - 4 x 128

Register ops to the banks therefore wait up to 128 cycles for ``init_done`` after a core
reset. Fills still keep three cycles in four during a rotation. At 512 cycles a rotation
takes an eighth of the shortest bucket period of 4,096 cycles, against a sixteenth on
release 1.6, and the window still covers between four and five bucket periods. Weighting
the crossbar model's 3.6 fills a cycle outside a rotation and 2.7 during one by their
shares of the shortest period gives about 3.49 fills a cycle, against the 3.2 that the
workload run must measure (section Crossbar).

Memories
--------

Each bank holds four macros, sixteen in all.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Words
     - Macro
     - Address
   * - window totals
     - fakeregfile_128x64 (1R1W)
     - entry
   * - open bucket
     - fakeregfile_128x64 (1R1W)
     - entry
   * - closed buckets, slots 0 and 1
     - fakeram_256x64 (single port)
     - {slot[0], entry}
   * - closed buckets, slots 2 and 3
     - fakeram_256x64 (single port)
     - {slot[0], entry}

The 1R1W macros work as the 64x64 macros do in release 1.6 (section Arbiter and stages).
Every op reads them, the result register writes them a cycle after the add, and forwarding
covers the three ops before. In the kit's views the 128x64 has the timing and the clock
energy of the 64x64.

The kit has no 512-word single-port macro, so the four closed slots take two 256x64
macros, and slot bit 1 chooses the macro. A fakeram_256x128 with two slots a word would
need no extra read, because a RETIRE reads its whole closed word at issue and only RETIREs
write it. It stands 84 um tall, however, and would leave about 43 um of rows north of the
macro groups, where the threshold unit, the sequencer and the link registers need at least
45 um (design review, DR-49).

The two closed macros share the bank's one closed-bucket schedule, so the arbiter and its
rules are those of release 1.6.

* A RETIRE reads the macro of its slot at issue (edge 5) and writes it at edge 8, and the
  sweep issues at most one every fourth cycle.
* A register READ of a closed slot takes only the cycles that a RETIRE leaves free, also
  when the RETIRE uses the other macro.
* A READ waits while a RETIRE of the same slot and entry is between issue and its write.
* A READ of a slot whose valid bit is clear returns zero.

The read data of the two macros meets in an AND-OR before the addend register. At issue the
bank registers two selects, slot bit 1 and its complement, each gated by the slot's valid
bit, so the closed read data passes the AND-OR and the addend mux, the same depth as on
release 1.6. Both closed macros share one address flop, write enable and write data, and
each has its own enable flop, decided a cycle ahead with the same priority as the address
(the closing write, then a RETIRE, then a closed READ).

The valid bits are still read and changed at issue, but the entry that changes them comes
from a flop loaded a cycle ahead (the initialization or CLEAR ALL step, then a taken op,
then the RETIRE). The 128-entry decode fed straight from the issue mux missed the clock by
19 ps at the first synthesis, and from the flop it has 180 ps of slack.

Each macro clock pin has its own gate, enabled by the flop that drives that macro's own
enable (section Macro clocks). The 128x64 macros take separate read and write clocks, and
each 256x64 is clocked only when its own chip enable is set, which a RETIRE or a closed
READ sets for the macro of its slot alone. The idle closed macro of a bank thus takes no
clock edges. A bank has six macro clock pins and six gates, 24 of each in all against 20
on release 1.6, and they join the register tree of ``core_clk`` as in section Clock tree.
The wrappers stay one per macro kind, so both closed macros sit behind ``ram_sp_256x64``.

Firm totals
-----------

The firm totals widen by one bit each, so that, as in release 1.6, the sum of every
window fits without saturating.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Total
     - Release 1.6
     - ``zuera_rg_512``
     - Largest sum of the 512 windows
   * - fills
     - 19 bits
     - 20 bits
     - 512 x 2,047 = 1,048,064, below 2^20
   * - contracts
     - 28 bits
     - 29 bits
     - 512 x 1,048,575 = 536,870,400, below 2^29
   * - delta
     - 36 bits, signed
     - 37 bits, signed
     - 512 x -2^27 = -2^36, the least value of 37 bits signed

The saturated flag is therefore set only through a saturated window, and it stays set until
CLEAR ALL, as in section Threshold unit and trip. The firm compares use the whole width.
FIRM_DELTA still reads the delta total saturated to 32 bits signed.

The firm fills and contracts limits widen with their totals and reset to all ones of the
new width, 0xFFFFF and 0x1FFFFFFF. Both lie above the largest sum, so a limit at its reset
value is never exceeded, as on release 1.6. The values that were all ones on release 1.6,
0x7FFFF and 0xFFFFFFF, are real limits on the derivative.

Registers
---------

Every register is that of release 1.6 except these.

* BANK_ADDR keeps its fields and takes entry bit 6 in bit 11, which release 1.6 left
  unused. Software for release 1.6 that addresses entries 0 to 63 and writes 0 to bit 11
  runs unchanged.
* FIRM_FILLS and FIRM_CONTRACTS read 20 and 29 bits, and the fills and contracts fields
  of FIRM_LIMIT widen with them, each resetting to all ones of its new width.
* ID reads 0x5A524702, against 0x5A524701 on releases 1.6 and 1.7, so software can tell
  the parts apart.

The rows are given in full in the interface specification, section Derivative
zuera_rg_512.

Verification
------------

The reference model and the bench take the entry count from the same parameter as the
RTL. The derivative's bench is the release 1.6 bench at 128 entries, with steps for

* entries 64 to 127,
* both closed macros and the slot select,
* a RETIRE beside a register READ of the other closed macro,
* underlyings 256 to 511 served and 512 rejected,
* BANK_ADDR bit 11, and
* the firm contracts and delta totals past their release 1.6 widths.

A window's contracts saturate at 1,048,575 and its delta at 2^27, so both totals pass
their release 1.6 widths only with more than 256 windows in use. A fill adds at most 65,535
contracts, and the contracts total passes 2^28 after about 4,100 fills. The delta total
passes 2^35 after about 260 fills that each bring a window close to 2^27, such as 65,535
contracts at a delta of 2,048. The new tests are steps of existing runs, so the bench keeps
its twelve runs within sign-off's 40 s. The release 1.6 bench still runs unchanged on the
release 1.6 RTL. Sign-off's mutants and coverage run on the derivative's RTL, and a
surviving mutant gets a better test.

The bench does not take the firm fills total past 19 bits. That total rises by one a fill
and must pass 2^19 with no window saturated, since a saturated window sets the sticky flag
instead. It takes at least 524,288 fills, over 130,000 cycles at four fills a cycle, which
is about twice the length of the whole bench. The bench must stay within sign-off's 40 s
and runs again for every mutant (design review, DR-46). A proof of the threshold unit's
firm datapath at the new widths (totals, saturation, the 32-bit clip and the compares)
covers this total instead. ``make`` runs the proof with a bad case that it must fail, and
the run record states that the bench does not reach the total.

The bank pipeline model of section Protocol checks runs on two entries and one closed
slot, so it does not depend on the entry count and does not see the second closed macro.
The bench steps above cover the slot select and the shared schedule.

Size
----

The plan estimated 55,000 cells, and sign-off's ceiling is twice that, 110,000, as on
release 1.6 (design review, DR-13). The first synthesis of the derivative's RTL gave 56,504
cells and 13,886 registers, against 50,990 and 12,722 for the patched 1.6 RTL, so the
estimate is corrected to 56,500. The banks grew by 4,396 cells, of which 1,024 a bank are
the added slot-valid flops and their decode, and every other unit moved by less than 4%.
The ceiling keeps its locked value.

Outline
-------

The rectangle is sized by the wide derivative's rule. The netlist after scan replacement
and the macros fill 52% of it, and the spares are counted apart. As on the wide derivative,
the rule is applied to a placed design, here the derivative's first netlist placed in the
plan's example box of 271.836 by 128.52 um (trial D1).

* D1's placed cells without spares take 10,249.5 um2 and the sixteen macros 7,865.1 um2
  (eight 256x64 of 16.72 by 42 um and eight 128x64 of 8.36 by 33.6 um), 18,115 um2 in all.
* 18,115 / 0.52 gives 34,836 um2.

The width comes from the bump sites. Eighteen sites, in three rows and six columns at a
50 um pitch from (13.75, 12.5) um, keep the wide derivative's rules. Every 16 um pad lies
inside the rows' box with its centre on the M9 strap phase, and the VDD_SW pad lies 4 um
inside its region.

* The sixth column is centred at 263.75 um and its pad ends at 271.75 um. The rows end a
  site short of the east edge, so the width must be at least 271.804 um. That rounds up to
  5,034 sites, 271.836 um.
* 34,836 / 271.836 gives 128.15 um, so the height is 475 rows, 128.25 um.
* The other bounds on the height lie below that. The third row of pads ends at 120.5 um
  and needs 120.77 um with the row clearance, and the band of 45 um north of the macro
  columns (section Macro groups below) needs 78.096 + 45 + 0.27 = 123.37 um.

Six columns are the only count that suits both the area and the bumps. Five (221.832 um)
would need about 157 um of height for the area and still give only 15 sites. Seven
(321.84 um) would leave about 108 um, which holds neither the third bump row nor the band
over the macro columns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - rectangle
     - 271.836 by 128.25 um (34,863 um2), 5,034 sites by 475 rows, about 2.1:1, origin at
       the lower-left corner
   * - core (the rows' box)
     - (0.054, 0.27) to (271.782, 127.98) um
   * - bump site origin
     - (13.75, 12.5) um

The rectangle stays under the locked limit of 35,000 um2. D1's box of 476 rows
(34,936 um2) would also fit, and 477 rows (35,009 um2) would not.

The rows stand a row clear of the north and south edges and a site clear of the west and
east edges, as on the L. At the floorplan the synthesized cells (8,665 um2), their scan
growth (1,012 um2) and the macros take 17,542 um2, 50.3% of the rectangle. The outline is
fixed in the derivative's settings and was frozen on the second trial placement (D2), in
the rectangle above, once its IR trial had passed. D2's figures at placement:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Trial D2
   * - utilization, spares included (band 49% to 56%)
     - 52.9% (51.9% without the 331.5 um2 of spares)
   * - overflow at the end of global placement
     - 0.0994
   * - setup in func at SS
     - +33.6 ps (threshold unit), no failing endpoint
   * - hold
     - +18.4 ps
   * - floorplan check
     - passed

Pins and regions
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Edge
     - Ports, in order
     - Pins
   * - west, south part
     - ``lane0`` to ``lane7``, lane 7 at the south end, lanes 4 to 7 within the VDD_SW
       region
     - 784 on every second track of M4 and M6, from y 16.33 to 59.28 um
   * - north, east half
     - ``link0`` to ``link7`` from west to east, each on its own 16.86 um of edge
     - 536 on M5 and M7, from x 136.46 to 270.10 um
   * - south, between the two macro groups
     - register port, clocks, resets, ``sw_off_req``, ``sw_off_ack``, ``test_mode``,
       ``scan_en`` and scan, from west to east
     - 104 on M5 and M7, from x 157.33 to 179.60 um
   * - east
     - none
     -

The pin sides and their order are those of the wide derivative, and the lane pins stand at
the same heights, with lanes 4 to 7 from 16.33 to 37.78 um inside the VDD_SW region. The
links share the north edge from its middle (135.92 um) to 1 um short of its east end, so
each link has 16.86 um of edge against 13.74 um on the wide derivative. The south pins stand
in the 26.52 um between the groups, 2 um clear of each. Pins on M5 and M7 keep 0.12 um clear
of the straps of those layers, which reach the edge.

The VDD_SW region is the rectangle of the L and the wide derivative, 37.26 by 37.80 um at
the south-west corner, from (0.054, 0.135) to (37.26, 37.935) um. It is an exclusive region,
and its group holds lanes 4 to 7 and the spare groups inside it. At the floorplan, lanes 4
to 7 count 3,894 instances, which fill 55.8% of the region after scan replacement. The
region holds the first bump site, whose pad lies 4.37 um inside it at the south edge. Its
rows end 10 sites short of the other rows, and the clamps sit in a band just outside it.

No other unit is fenced. As on the wide derivative, placement draws the crossbar between
the lanes and the west group, the threshold unit into the band north of the groups, and the
cancel sequencer and the link output registers along the north edge under the link pins.
The long reaches of D2, timed in func at SS on the placed database, all have slack:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Reach
     - Span
     - Slack
   * - crossbar to bank 0's fill queue
     - 22 um
     - +409.2 ps
   * - crossbar to bank 1's fill queue
     - 30 um
     - +393.6 ps
   * - crossbar to bank 2's fill queue
     - 40 um
     - +295.9 ps
   * - crossbar to bank 3's fill queue
     - 118 um
     - +283.7 ps
   * - threshold unit to the cancel sequencer
     - 43 um
     - +64.4 ps
   * - into link 0's output registers, from the core reset synchronizer
     - 133 um
     - +356.3 ps
   * - into link 7's output registers, from the core reset synchronizer
     - 229 um
     - +359.5 ps

As on the wide derivative, no path runs from the threshold unit to a link register
directly.

Macro groups
------------

Both two-bank groups stand on the south edge, banks 0 and 1 in the west group and banks 2
and 3 in the east group. Each bank's four macros form two columns, a 256x64 over a 128x64,
2.2 um apart, where no row would fit between the halos. The two columns face each other
across the bank's own 10 um channel, which the bank's logic fills. The west column takes MY
with its pins east and the east column R0 with its pins west. Each 128x64 keeps to the back
edge of its column, so the channel widens to 26.72 um beside the 128x64s and opens to the
rows north of the columns. The two banks of a group stand back to back, so a group shows
only the macros' backs to the crossbar, to the south pins and to the east edge. A group is
4 x 16.72 + 2 x 10 = 86.88 um wide, and every macro is FIRM.

.. list-table::
   :header-rows: 1
   :widths: 16 38 10 18 18

   * - Column
     - Macros, from south to north
     - Orient
     - West group, x (um)
     - East group, x (um)
   * - first bank, west
     - open-bucket 128x64, then the 256x64 of closed slots 0 and 1
     - MY
     - 68.312 to 85.032
     - 181.712 to 198.432
   * - first bank's channel
     - the bank's logic, 10 um
     -
     - 85.032 to 95.032
     - 198.432 to 208.432
   * - first bank, east
     - window 128x64, then the 256x64 of closed slots 2 and 3
     - R0
     - 95.032 to 111.752
     - 208.432 to 225.152
   * - second bank, west
     - as the first bank's west column
     - MY
     - 111.752 to 128.472
     - 225.152 to 241.872
   * - second bank's channel
     - the bank's logic, 10 um
     -
     - 128.472 to 138.472
     - 241.872 to 251.872
   * - second bank, east
     - as the first bank's east column
     - R0
     - 138.472 to 155.192
     - 251.872 to 268.592

The 128x64s stand from y 0.288 um, a row in from the south edge rounded up to the 0.048 um
track pitch, to 33.888 um, and the 256x64s from 36.096 to 78.096 um. That leaves 49.9 um of
rows north of the columns for the threshold unit, the sequencer and the link registers,
against the 45 um that they need (section Memories). The floorplan stops if that band is
narrower than 45 um, or if a group overlaps the other or leaves the outline.

The groups stand 113.4 um apart, 21 pitches of the core grid's 5.4 um straps, so every
column of the east group takes the same place on that pitch as its twin in the west group.
The place matters because the M6 to M7 vias (V6) of a macro's own grid can fall next to
those of the core grid, which left spacing faults on the L (run R9 in Runs). A scan of the
floorplan's grid over one pitch of group places, in steps of a site, found V6 cuts of the
two grids under 45 nm apart everywhere but in two windows. The west group at 68.312 um
stands in the middle of one of them, which is 1.08 um wide, so every pair of cuts stays
45 nm or more apart with about 0.5 um to spare either way. With both groups 1.5 um further
west, 556 pairs of cuts stood 3 nm apart. The same scan finds no pair under 45 nm on the
released final layouts of releases 1.5 and 1.7. The east group ends 3.24 um short of the
east edge.

Bumps
-----

Bumps stand at a 50 um pitch from the site origin, in columns at x 13.75, 63.75, 113.75,
163.75, 213.75 and 263.75 um and rows at y 12.5, 62.5 and 112.5 um. The site in the VDD_SW
region feeds VDD_SW, and VDD and VSS share the others in a checkerboard. The VDD_SW site
stands on an even square (its column and row numbers, counted from 0, add up to an even
number), so VSS takes the odd squares, nine sites against VDD's eight. With VSS on the even
squares it would have eight sites against VDD's nine, and VSS must have at least as many as
VDD because it returns the current of both supplies. The parity is therefore the reverse of
the wide derivative's, where both nets have seven sites.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Site x (um)
     - y = 12.5 um
     - y = 62.5 um
     - y = 112.5 um
   * - 13.75
     - VDD_SW
     - VSS
     - VDD
   * - 63.75
     - VSS
     - VDD
     - VSS
   * - 113.75
     - VDD
     - VSS
     - VDD
   * - 163.75
     - VSS
     - VDD
     - VSS
   * - 213.75
     - VDD
     - VSS
     - VDD
   * - 263.75
     - VSS
     - VDD
     - VSS

The west group lies under a VDD site at (113.75, 12.5) um and a VSS site at
(113.75, 62.5) um. The east group lies under four, VDD at (213.75, 12.5) and
(263.75, 62.5) um and VSS at (213.75, 62.5) and (263.75, 12.5) um.

The floorplan stops unless the map keeps the rules of the wide derivative (section Wide
derivative, Bumps) with exactly 18 sites, one of them on VDD_SW. It writes the feed points
of every pad on its own M9 straps, at its centre line and 6 um above and below it. A VSS
site has three straps of its net under its pad and a supply site two, which gives 135
points. Sign-off's feed file of the derivative is generated from them, and CI checks that
file against the floorplan's points.

Power grid
----------

The grid and its strapping are the wide derivative's (section Wide derivative, Power grid),
with every offset given from the die origin. On M9 a VSS strap lies under the centre of
every bump site and a supply strap 3.125 um to either side, whichever net the site feeds.
VDD_SW has its own mesh over its region, and VSS is joined in metal across the region's
edge.

The macro grids take M6 every 1.08 um over a column within 10 um of the east edge, where no
wire has to cross, and keep the core grid's 5.4 um over every other column. The power grid
script finds those columns by querying the placed macros. Here they are bank 3's east column
(``u_bank3.u_closed_ram1`` and ``u_bank3.u_window_ram``), 3.24 um from the edge. Every
other column keeps M6 at 5.4 um and leaves the tracks to the wires that cross it.

IR trial
--------

The outline cannot grow to add bumps once it is frozen, so IR was judged on a trial
placement first, as on the wide derivative. The wide trial spread the logic's power, clock
tree included, over the cells by area. On the wide derivative it read VDD 1.83% (W2), where
sign-off read 2.23% at a clock buffer in a macro channel, and the released layout read
1.92% (F19). The derivative's trial therefore runs on the database after the clock tree,
at the load of the latest sign-off power run (``make rg512-ir-trial``):

* A clock cell is a cell with an output that carries a clock, as in sign-off's power check.
  A macro or clock cell that the power table holds under its own name and cell draws its
  own power, and another macro the mean of its kind in the table.
* The measured clock power that is left is split as the table splits it between clock gates
  and tree buffers. The gates' share goes evenly over the remaining gates, because a gate's
  power depends on how often it is enabled and does not follow its load. The buffers' share
  goes over the remaining buffers in proportion to the capacitance that each drives.
* The logic draws the table's remainder, spread over the other standard cells by area. Fill
  and tap cells draw nothing.
* The load is scaled to 77 mW, the bound on the burst (section Power at peak load).

Before it was used, the method was run on release 1.7's layout of run F19 after its clock
tree, with F19's own power table at F19's load of 71.59 mW and every clock cell taking its
power by the rule. It was compared with F19's sign-off IR check of the routed layout. On
that tree the rule gives the buffers a correlation of 0.85 with their measured power.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Net
     - Sign-off F19
     - Trial after the tree (error)
     - Wide trial by area (error)
     - Trial after the tree at 77 mW, error added
   * - VDD
     - 1.92%
     - 1.70% (-0.22)
     - 1.70% (-0.22)
     - 2.08%
   * - VDD_SW
     - 0.37%
     - 0.42% (+0.05)
     - 0.35% (-0.02)
     - 0.70%
   * - VSS
     - 1.66%
     - 1.83% (+0.17)
     - 1.27% (-0.39)
     - 2.22%

The trial finds sign-off's VSS hot spot within 1.2 um and no longer reads VSS low, but it
still reads VDD 0.22 points low. The grid and pad model add no error, since the same
analysis run on F19's final layout gives sign-off's figures to the hundredth. About 0.14
points come from the stage of the database. After the tree, repair and the route stage moved
1,529 cells and resized 3,330, and sign-off's worst VDD node lies where the route stage set
two macro clock buffers on one shared VDD rail, which no trial before routing can see. The
other 0.10 points come from spreading the logic by area. On the rebuilt L (release 1.5) the
trial read VDD 0.19 points low. The stated error is 0.25 points, the 0.22 points of VDD
scaled to 77 mW (0.24) and rounded up. Its sign on the other nets depends on where routing
sets the macro clock buffers, so it is added to every net.

The derivative's trial ran on D2's database after the clock tree, with F19's power table.
No instance of the derivative matches one of F19's by name. Each 256x64 takes the mean of
F19's 256x64s (0.13 mW) and each 128x64 the mean of F19's 64x64s (5.62 mW), whose Liberty
power it shares, so the sixteen macros draw 46.03 mW. F19's clock power of 6.29 mW is
spread by the rule over this tree, 1.27 mW evenly over its 1,227 gates and the rest over its
348 buffers by load. The logic draws F19's remainder of 19.78 mW, and the total of
72.10 mW is scaled by 1.068 to 77 mW.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 10 48

   * - Net
     - Trial D2
     - With 0.25 points
     - Limit
     - Worst node
   * - VDD
     - 1.52%
     - 1.77%
     - 2.4%
     - ``clkbuf_leaf_209_core_clk`` (235.06, 13.77 um), in bank 3's channel beside its
       west 128x64
   * - VDD_SW
     - 0.50%
     - 0.75%
     - 2.4%
     - ``clkbuf_leaf_11__012163_`` (30.02, 29.43 um), a leaf clock buffer of the region
   * - VSS
     - 1.63%
     - 1.88%
     - 2.4%
     - ``clkbuf_leaf_241_core_clk`` (214.92, 24.84 um), in bank 2's channel beside its
       east 128x64

The trial passed on every net with the error added, and the outline was frozen on D2. The
error rests on two layouts, and the power of the 128x64 was not measured. Sign-off's IR
check on the routed derivative judges the same limit at the workload's own load.

Spare cells
-----------

The derivative keeps the wide derivative's spare rule (section Wide derivative, Spare
cells). Groups stand on a 12 um grid, with points along the middle of every channel between
two macro columns and a grid of their own in the VDD_SW region, and a grid point on a macro
takes the nearest free place within the pitch. No logic cell may lie more than 12 um from a
group of its own domain. On D2's placement:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Trial D2
   * - groups
     - 238 (218 always-on, 16 in VDD_SW, 4 of spare clamps outside the region)
   * - cells
     - 3,050, 331.5 um2
   * - groups on channel points
     - 16
   * - grid points on macros, moved
     - 27
   * - grid points with no free place within the pitch, dropped
     - 15
   * - largest distance from a logic cell to the nearest spare of each kind
     - 10.6 um always-on, 9.2 um in VDD_SW

Protocol checks
===============

The bank pipeline and the register port were model-checked in Murphi before their
RTL was written, and ``make model`` runs both models outside CI. The bank pipeline
model steps the bank cycle by cycle on two entries. The register port and link model
follows the messages of the bridge handshake across both clocks and of one credit
link, in which a message that a state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Model
     - Checked
     - States
     - Time (2 threads)
   * - bank pipeline
     - window equals open bucket plus valid closed buckets, no op uses a stale or
       undefined read, READ data in op order, bounded wait of a closed READ, single
       port never read and written at once, no deadlock
     - 1,441,233
     - 65 s
   * - register port and link
     - payload and reply stable while owned, the access made is the one requested,
       order, at most one ``csr_ack`` per request, no access twice without a core
       reset, credit conservation, no beat without credit, message framing, no
       deadlock, progress
     - 29,207
     - under 1 s

To write the bank model we decided the following, and the bank follows it.

* The valid bits are read and changed at issue, so every op sees them in op order.
* Every op writes the window and open words back, and forwarding compares every op
  kind.
* A closed READ of an invalid slot returns zero.
* The model has one closed slot, totals mod 2 with one saturation bit, and class
  changes, saturating fills and register ops on entry 0 only, so that it finishes in
  about a minute. A forward
  select that picks a wrong stage misses at least one update in some interleaving
  where only one op of that entry is in flight, so totals mod 2 still expose it, and
  a select that misses all three shows as a use of the undefined read. The other
  closed slots, the skid FIFO and initialization are left out.

To write the register port model we decided the following, and the bridge follows
it.

* Payload and reply registers have no reset.
* The core side copies the payload when it starts the access, and ends an access
  whose request fell without an acknowledge.
* Reset minimum lengths as given in the section Resets.
* The clocks are modelled with at least two core_clk edges per reg_clk edge, and the
  synchronizers as two-stage delays. At most three resets are taken in one run, so
  the progress check cannot rest on resets.

With one decision or rule removed at a time, the models gave these counterexamples.
Each is a case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rule removed
     - Counterexample
     - Bench run
   * - forward from the second delay register
     - op three cycles after an op of the same entry uses the read of the entry being
       written
     - bank_hazards
   * - closed READ waits for a RETIRE of its slot and entry
     - READ issued one or two cycles after the RETIRE returns the expired bucket
     - bank_hazards
   * - closed READ waits for the RETIRE's write cycle
     - READ of another slot collides with the write on the single port
     - bank_hazards
   * - RETIRE spacing of four cycles
     - RETIRE three cycles after a RETIRE collides with its write
     - bank_hazards
   * - CLEAR clears the valid bits
     - RETIRE after CLEAR subtracts a bucket from before the CLEAR
     - bank_hazards
   * - window delta saturates with the open delta
     - window no longer equals the sum of its buckets
     - errors
   * - reply registers not reset
     - core reset just after the acknowledge, ``csr_ack`` returns zero
     - resets
   * - payload registers not reset
     - reg reset one cycle after the request, the core makes an access to address 0
     - resets
   * - access ended without acknowledge after the request fell
     - reg reset during a long bank op, and the acknowledge of the dropped access
       reaches the reg side after it is idle again
     - resets
   * - core reset of 4 reg_clk periods
     - core reset of one reg_clk period after the acknowledge, the repeated access
       changes the reply while the reg side takes it
     - resets
   * - message starts with two credits
     - a message started on one credit sends beat 1 without credit
     - workload
   * - beat and credit pulse in one cycle
     - counter loses a credit when both come in one cycle
     - workload

RTL freeze
==========

The RTL was frozen at commit 2008fce once the full sign-off run had passed every
check of function, logic and timing on it. The outline of section Outline, the pin
positions and the bump map of the integration notes are fixed with it, and sign-off
holds the box to 36,665 um2 at most. From here an RTL change needs a reason from a
report, a review finding or a failing test, and coverage is part of every CI run.

Sign-off compares the ports, the pin shapes, the die and core and the placement of
the 12 macros with release 1.2's final layout, so that no change of the RTL or the
flow moves what chip integration holds.
