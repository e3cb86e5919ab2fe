=====================
Zuera-RG interface
=====================

This is what is seen at the ports and registers of ``zuera_rg`` in release 1.6. What
that release adds to release 1.5 is marked with its release. The design behind it is
in the specification. Every port is a scalar or a packed vector, and N runs from
0 to 7. What differs on the release 1.8 derivative ``zuera_rg_512`` is given in
section Derivative zuera_rg_512.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.1 GHz (909 ps), 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 40 core_clk cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to core_clk
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 4 reg_clk cycles
   * - ``laneN_valid``
     - in
     - 1
     - core_clk
     - record offered
   * - ``laneN_ready``
     - out
     - 1
     - core_clk
     - record taken when valid and ready are both high
   * - ``laneN_data``
     - in
     - 96
     - core_clk
     - fill record, held with valid
   * - ``linkN_valid``
     - out
     - 1
     - core_clk
     - beat on the link
   * - ``linkN_last``
     - out
     - 1
     - core_clk
     - high on beat 1 of a message
   * - ``linkN_data``
     - out
     - 64
     - core_clk
     - beat data, valid only with ``linkN_valid``
   * - ``linkN_credit``
     - in
     - 1
     - core_clk
     - one-cycle pulse, one beat freed in the receiver
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - register request
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``csr_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - one-cycle pulse, transfer done
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid with ``csr_ack``
   * - ``csr_error``
     - out
     - 1
     - reg_clk
     - error, valid with ``csr_ack``
   * - ``sw_off_req``
     - in
     - 1
     - async
     - request to switch VDD_SW off, level
   * - ``sw_off_ack``
     - out
     - 1
     - core_clk
     - VDD_SW is off and clamped, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, clock gates open and clamps released
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, low in the functional modes

``laneN_ready`` and ``linkN_valid`` are gated by the synchronized core reset and
``csr_ack`` by the synchronized reg reset, so each falls as soon as its reset is
asserted, between clock edges, and no port takes or offers a transfer at the edge
where its reset lands. Every other functional output is driven by a flop.

Reset values are ``laneN_ready`` 0, ``linkN_valid`` 0, ``linkN_last`` 0, ``csr_ack``
0, ``csr_rdata`` 0, ``csr_error`` 0 and ``sw_off_ack`` 1. ``linkN_data`` is not
reset and loads only with a beat. ``scan_out`` is tied low in the RTL and is
stitched after placement.

Lanes
-----

A lane takes a record at an edge where ``laneN_valid`` and ``laneN_ready`` are both
high, and the sender keeps valid and data until then. ``laneN_ready`` does not
depend on ``laneN_valid`` in the same cycle. A lane sustains one record a cycle while
its queue drains. Ready is low while the core is in reset, during initialization of
the lane's registers, and, for lanes 4 to 7, whenever the switched domain is not on
(from ``ready_enable`` low until the clamps open and ``ready_enable`` rises).

The record format is given in the specification, section Fill record and bank word.
Senders must drive record bits 46:32 to zero. The session engines' next protocol
revision will carry a leg identifier there, and until the ledger books multi-leg
fills such a record must not reach a bank. A lane rejects a record at decode when
any of these holds:

* ``underlying`` is above 255
* ``contracts`` is zero
* any of bits 46:32 is set

A rejected record counts in its lane's reject counter and reaches no bank, whatever
the cause. It still takes part in the sequence check, so the next expected number is
its own plus one, and a gap on it counts and trips as on any other record. The full
sequence rule is in the specification, section Fill record and bank word.

A gap counts in the lane's gap counter, sets the lane's bit of ``GAP_STATUS`` and,
with its bit of ``GAP_ENABLE`` set and the trip armed, is a trip cause.

From release 1.6 a rejected record is also a trip cause, on any lane and whatever the
cause of the reject, while ``reject_trip`` (CONTROL [2]) is set and the trip is armed.
With ``reject_trip`` clear a reject trips nothing, as in release 1.5.

The 120 inputs ``lane0_data[46:32]`` to ``lane7_data[46:32]`` are read and timed with
the same input delay as the other lane inputs, so the pins must be connected, and
the hand-off views carry their setup and hold arcs. A sender that sets any of them,
or a top level that leaves them floating, loses fills. Note that releases before 1.2
left these bits unread, with no timing arcs.

Credit links
------------

A message is two beats in consecutive cycles on one link, beat 0 with
``linkN_last`` low and beat 1 with it high. Beat 0 is the venue's template beat 0
with bits [15:0] replaced by the trip number. Beat 1 is the template beat 1. At most
one link carries a beat in a cycle. A link sends no beat unless it holds a credit for
it, and starts a message only with two. The receiver returns one ``linkN_credit``
pulse for each beat it frees, and starts with room for ``LINK_CREDITS`` (4) beats
after the shared core reset. Each venue's messages go out in trip order, with at
most one message after the one being sent, which carries the newest trip number.

Register port
-------------

The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
stable, and holds all four until ``csr_ack``. ``csr_ack`` is high for exactly one
reg_clk cycle, with ``csr_rdata`` and ``csr_error`` valid in that cycle. The master
then lowers ``csr_req``, and the next transfer starts only after ``csr_req`` has been
low for at least one reg_clk cycle. The master lowers ``csr_req`` while
``reg_rst_n`` is low. A read of a write-only register returns 0 with no error.
An address that no register decodes returns ``csr_error`` 1 and read data 0, and a
write to it changes nothing. Writes to read-only registers are ignored without error.

A request is taken at the first reg_clk edge at which ``csr_req`` is high and the
acknowledge of the previous transfer is seen low, which is from the third edge after
its ``csr_ack``. When the core side is idle and the register answers at once, the
core side raises its acknowledge at most nine core_clk cycles (8.2 ns) after the
taking edge, within one reg_clk period, and ``csr_ack`` rises at the third edge
after the taking edge. At the rated clocks ``csr_ack`` therefore rises at most four
reg_clk cycles after the edge at which ``csr_req`` is first sampled high, and three
unless that edge is the second after the previous ``csr_ack``, the earliest that the
handshake allows.

A request held across a reg reset is taken at the fifth reg_clk edge after
``reg_rst_n`` rises, two edges for the reset synchronizer and two for the
acknowledge synchronizer, which resets to 1. If the core side is idle then,
``csr_ack`` rises at the eighth. If it is still performing the access of the
dropped transfer, such as a BANK_CMD waiting for initialization or a CLEAR ALL, it
completes that access first, without an acknowledge, and the held request's access
waits for it. Bank ops wait for initialization and for the op itself, so a BANK_CMD
transfer can take longer by up to the 64 cycles of initialization and the 64 of a
CLEAR ALL.

Power handshake
---------------

``sw_off_req`` is synchronized to core_clk and acted on by level. ``sw_off_ack`` is
high when the switched domain is off, clamped and in reset, and low when it is on.
The sequences and their step order are in the specification, section Switched
domain. The rail may be switched off only while ``sw_off_ack`` is high, and must be
up before ``sw_off_req`` falls.

Registers
=========

``csr_addr`` is a 12-bit word address and data are 32 bits. Bits not listed read as
0 and are ignored on write. From release 1.6 software must write 0 to the bits of
CONTROL that it does not use, because bit 2, which release 1.5 ignored, now sets
``reject_trip``, and a driver that writes ones there would make every rejected record
start a mass cancel. This is an interface change (design review, DR-38).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields and reset
   * - 0x000
     - ID
     - RO
     - 0x5A524701
   * - 0x001
     - STATUS
     - RO
     - [0] init done (every bank), [1] tripped, [2] switched domain on (clamps open),
       [3] ``sw_off_ack``, [4] cancel busy (any message pending), [5] rotation busy
       (any bank), [6] firm totals saturated
   * - 0x002
     - CONTROL
     - RW
     - [0] ``trip_arm``, reset 0. [1] ``sweep_enable``, reset 1, the bucket timer
       runs. [2] ``reject_trip``, reset 0, from release 1.6. With it set and the trip
       armed, a rejected record on any lane, of any cause, is a trip cause
   * - 0x003
     - TRIP_CLEAR
     - WO
     - a write with [0] = 1 clears the trip and TRIP_CAUSE
   * - 0x004
     - TRIP_NUMBER
     - RO
     - [15:0] newest trip number, reset 0, the first trip is 1
   * - 0x005
     - TRIP_CAUSE
     - RO
     - [0] class limit, [1] firm limit, [2] saturation, [3] sequence gap, [4]
       rejected record (from release 1.6), each set by its cause whenever the trip
       is armed, also while tripped, and sticky until TRIP_CLEAR, reset 0
   * - 0x006
     - GAP_ENABLE
     - RW
     - [7:0] gap trip per lane, reset 0
   * - 0x007
     - GAP_STATUS
     - RW1C
     - [7:0] gap seen per lane, sticky, reset 0
   * - 0x008
     - BUCKET_PERIOD
     - RW
     - [31:0] cycles, reset 4,096. A write below 4,096 is taken as 4,096
   * - 0x009
     - VENUE_ENABLE
     - RW
     - [7:0] venues that get a message, reset 0xFF
   * - 0x00A
     - PRIORITY
     - RW
     - [23:0] rank r in bits [3r+2:3r] names a venue, rank 0 first, reset 0xFAC688
       (rank r is venue r). A write that is not a permutation of 0 to 7 returns
       ``csr_error`` and leaves the register unchanged
   * - 0x010 + N
     - LANE_COUNTS N
     - RO, write clears
     - [15:0] rejected records of every cause, [31:16] sequence gaps, both saturating
       at 0xFFFF, reset 0
   * - 0x020
     - BANK_ADDR
     - RW
     - [5:0] entry, [7:6] bank, [10:8] word for READ (0 window, 1 open bucket, 4 to 7
       closed slot 0 to 3), reset 0
   * - 0x021
     - BANK_CMD
     - WO
     - [1:0] op (0 READ, 1 CLASS, 2 CLEAR, 3 CLEAR ALL of every bank), [12:8] class
       for CLASS. A class of ``CLASS_COUNT`` or more returns ``csr_error`` and issues
       no op. ``csr_ack`` comes when the op has completed
   * - 0x022
     - BANK_DATA_LO
     - RO
     - last READ word [31:0], reset 0
   * - 0x023
     - BANK_DATA_HI
     - RO
     - last READ word [63:32], reset 0
   * - 0x030
     - FIRM_FILLS
     - RO
     - [18:0] firm fills total
   * - 0x031
     - FIRM_CONTRACTS
     - RO
     - [27:0] firm contracts total
   * - 0x032
     - FIRM_DELTA
     - RO
     - firm delta total, saturated to 32 bits signed for reading
   * - 0x038 to 0x03B
     - FIRM_LIMIT
     - RW
     - fills [18:0], contracts [27:0], long delta [31:0], short delta [31:0], reset
       all ones of their width
   * - 0x100 + 4c + k
     - CLASS_LIMIT c
     - RW
     - k 0 fills [10:0], 1 contracts [19:0], 2 long delta [26:0], 3 short delta
       [26:0], reset all ones. Class c of ``CLASS_COUNT`` or more is unmapped
   * - 0x200 + 4v + w
     - TEMPLATE v
     - RW
     - w 0 beat 0 [31:0], 1 beat 0 [63:32], 2 beat 1 [31:0], 3 beat 1 [63:32].
       Writes go to one staging register shared by every venue, and venue v's
       template takes the staged words in the cycle after its word 3 is written.
       The four words of a template are therefore written in order, 0 to 3, with
       no word of another template between them. Reads return the active
       template. Reset 0

A bank READ fills BANK_DATA_LO and BANK_DATA_HI before its ``csr_ack``. Word codes 2
and 3 read the window and the open bucket, and a closed slot whose valid bit is clear
reads as zero. The class field of a READ word is bits [63:59] of BANK_DATA_HI.

Long delta limits apply to ``delta`` and short delta limits to ``-delta``. A limit is
exceeded when the value is strictly greater. The firm delta total is 36 bits wide and
is compared in full.

Class limits are checked on each FILL, RETIRE and CLASS result. Firm limits are checked
in every cycle on the current firm totals, so a firm total over its limit stays a cause.
A TRIP_CLEAR while a firm total is over its limit therefore starts a new trip at once,
with a new trip number and a full cancel round. Software raises the limit or clears the
totals before it clears the trip.

Where requests meet
===================

Each row is a place where two requests can meet on one address or resource, with the
outcome, or with the statement that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - register op and a fill on one entry
     - the bank applies them in its arbiter's order, and a register op presented in
       the same cycle as a fill goes first. A fill reaches the bank at least five
       core_clk cycles after its lane took it, and later under contention, so seen
       from the pins the order of a register op and a recent fill is free. The result
       is that of one of the two orders
   * - CLEAR and RETIRE of one entry
     - applied in op order at any spacing. A CLEAR after the RETIRE leaves window and
       open bucket zero and every slot invalid. A RETIRE after the CLEAR subtracts
       nothing and closes a zero bucket
   * - closed-word READ and RETIRE of that slot and entry
     - a READ taken first returns the expiring bucket. Otherwise the READ waits until
       the RETIRE has written the slot and returns the newly closed bucket
   * - CLASS or READ and a RETIRE of one entry
     - applied in op order. The class of the window and open bucket is kept by the
       RETIRE
   * - two fills to one entry in consecutive cycles
     - both are added, in the order the bank takes them, which for one lane is the
       lane's order
   * - fills during CLEAR ALL
     - held, no fill is taken while the 64 CLEARs issue. Fills taken before are
       cleared, fills taken after count in the new totals and in the firm totals
   * - CLEAR ALL during a rotation
     - CLEAR ALL goes first, the rotation resumes after it, and its later RETIREs
       subtract nothing. The pending firm decrement is zeroed
   * - BANK_CMD before ``init_done``
     - the access waits, without ``csr_ack``, until every bank is initialized, and
       the op is then issued
   * - BANK_CMD READ and a write of BANK_ADDR
     - never meet, since transfers are one at a time. The op uses BANK_ADDR as it was
       when BANK_CMD was written
   * - trip clear and a new cause in one cycle
     - a new trip, with a new number, ``trip_event`` and a full cancel round. TRIP_CAUSE
       holds the new cause bits only
   * - reject and sequence gap on one record, with ``reject_trip`` and the lane's
       ``GAP_ENABLE`` bit set and the trip armed
     - one trip, with one number and one cancel round. TRIP_CAUSE [3] and [4] are both
       set, since both causes reach the trip register at the same edge
   * - reject that reaches the trip register in the cycle of a trip clear
     - as for any new cause, a new trip, with a new number, ``trip_event`` and a full
       cancel round. TRIP_CAUSE holds the new cause bits only
   * - CONTROL write that clears ``reject_trip`` and a reject
     - ``reject_trip`` changes at the edge that ends the write's execute cycle in the
       register file. The reject cause register samples it in the cycle in which the
       lane's reject register is high, and loads at the second edge after the lane
       took the record (specification, section Pipeline and latency). A reject whose
       reject register is high in the execute cycle is still a cause, and one whose
       reject register is high after it is not. If the same write also clears
       ``trip_arm``, a reject trips only if its reject register was high before the
       execute cycle, because the arm masks the cause a stage later, at the trip
       register. Seen from the pins, the reject of a record taken after the write's
       ``csr_ack`` is no cause, and for records in flight during the write the order is
       free
   * - reject on lanes 4 to 7 while the switched domain is off or powering up
     - none. The clamps hold the lanes' reject low until they open, and no record is
       taken before ready rises, so no reject is counted and none trips
   * - trip clear and messages still unsent
     - nothing is dropped, and the next round follows them
   * - trip while a venue's message is pending
     - one follow-on is queued, with the newest trip number, also that of a trip
       for which its venue is disabled. Further trips only renew its number
   * - credit pulse and a beat on one link in one cycle
     - the counter is unchanged
   * - template write during a burst
     - a message uses the template that is active when its beat 0 is chosen, and both
       beats come from one version. A write of word 3 activates the staged template
       in the next cycle, in which no message starts
   * - PRIORITY write during a burst
     - applies to the next choice of a message. A message already started completes
   * - VENUE_ENABLE write and a trip
     - applies to trips from the cycle after the write's access. A message already
       pending is sent even if its venue is disabled
   * - limit write and a result that uses it
     - a result compared in the cycle after the write's ``csr_ack`` is compared with
       the new limit. For results in flight during the write the order is free
   * - GAP_STATUS clear and a new gap on that lane in one cycle
     - the bit stays set
   * - LANE_COUNTS write and a new reject or gap in one cycle
     - the counter is cleared and the new event is counted, so it reads 1. This holds
       for a reject of any cause
   * - BUCKET_PERIOD write during a period
     - the timer restarts, so the next rotation comes a whole new period later. The
       timer also restarts while ``sweep_enable`` is low, and a rotation in progress
       completes
   * - power-down request during power-up
     - during the 16 cycles with the domain reset held, the domain clock stops and the
       controller returns to off with ``sw_off_ack`` high. After the domain reset is
       released, power-up completes and power-down follows
   * - power-up request during power-down
     - while the controller waits for the lanes to be idle, it returns to on and
       ready rises again. After the clamps close, power-down completes with
       ``sw_off_ack`` high and power-up follows
   * - record offered on lanes 4 to 7 as ready falls
     - a record taken while ready was high is drained into the banks before the
       clamps close, and none is lost
   * - ``sw_off_req`` during a core reset
     - the controller is off during the reset and acts on the level afterwards
   * - core reset during a transfer
     - if the core side had not raised its acknowledge, the access is made after the
       reset ends and ``csr_ack`` carries its reply. If it had, ``csr_ack`` may carry
       the reply of the access made before the reset, and the access is not made
       again
   * - reg reset during a transfer
     - the transfer ends without ``csr_ack``, and its access may or may not have been
       made, at most once. The next transfer after the reset gets its own reply
   * - access in the first cycle after a reset ends
     - after a reg reset, ``csr_req`` is taken once the acknowledge synchronizer
       shows the core side's acknowledge low, at most three reg_clk cycles later.
       If the core side is still performing the access of the dropped transfer, it
       makes the held request's access only after that access has completed. After
       a core reset, register accesses are served at once, and bank ops wait for
       initialization

Derivative zuera_rg_512
=======================

Release 1.8 adds ``zuera_rg_512``, in which each bank holds 128 underlyings. Its ports and
the rules of the sections above are those of release 1.6, with these differences.

* A lane rejects a record whose ``underlying`` is above 511, where release 1.6 rejects
  one above 255. ``underlying[1:0]`` selects the bank and ``underlying[8:2]`` the entry,
  and a rejected record is handled as in section Lanes.
* Bank initialization and CLEAR ALL take 128 cycles each. A BANK_CMD transfer can
  therefore take longer by up to the 128 cycles of initialization and the 128 of a CLEAR
  ALL, and no fill is taken while the 128 CLEARs issue.
* The firm delta total is 37 bits wide and is compared in full.

The registers below differ from release 1.6, and every other register is as in section
Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields and reset on ``zuera_rg_512``
   * - 0x000
     - ID
     - RO
     - 0x5A524702
   * - 0x020
     - BANK_ADDR
     - RW
     - [5:0] entry bits 5 to 0, [7:6] bank, [10:8] word for READ as in release 1.6,
       [11] entry bit 6, reset 0
   * - 0x030
     - FIRM_FILLS
     - RO
     - [19:0] firm fills total
   * - 0x031
     - FIRM_CONTRACTS
     - RO
     - [28:0] firm contracts total
   * - 0x038 to 0x03B
     - FIRM_LIMIT
     - RW
     - fills [19:0], contracts [28:0], long delta [31:0], short delta [31:0], reset
       all ones of their width (fills 0xFFFFF, contracts 0x1FFFFFFF)

FIRM_DELTA still reads the total saturated to 32 bits signed. Release 1.6 ignored
BANK_ADDR bit 11 on write, so software must write 0 there to address entries 0 to 63. The
reset values of the firm fills and contracts limits lie above the largest totals that 512
windows can reach, so at reset neither limit can be exceeded, as on release 1.6. The values
that were all ones on release 1.6, 0x7FFFF and 0xFFFFFFF, are real limits here, which 512
underlyings can exceed and so start a mass cancel (design review, DR-47). Software that
means to disable either limit writes the new all-ones value.

A closed-word READ and a RETIRE that uses the other closed macro of the bank meet only on
the bank's closed-bucket schedule. The READ takes a cycle that the RETIRE leaves free and
returns its own word, which the RETIRE does not change. A closed-word READ and a RETIRE of
the same slot and entry follow the row of section Where requests meet.
