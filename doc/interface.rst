=========================
Event scheduler interface
=========================

This document specifies what is seen at the ports of ``evsched`` and of its
partition ``qgroup``: the ports, the event and packet formats, the
configuration registers, the TAP, the rules that the DPU must follow, and the
outcome wherever two requests meet on one address or resource. Sizes are the
package constants of the specification (*Event scheduler specification*,
section Parameters). A cycle is a cycle of ``clk``. A transfer happens in a
cycle in which valid and ready are both high.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 10 54

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 893 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer (taken straight in ``test_mode``)
   * - ``prod_valid``
     - in
     - 8
     - west
     - port p offers an event (bit p)
   * - ``prod_ready``
     - out
     - 8
     - west
     - port p accepts transfers (bit p). Registered. Low during the core
       reset, while any partition is busy (see Partition ports) and while any
       MBIST controller runs.
   * - ``prod_event``
     - in
     - 512
     - west
     - port p uses bits 64p+63 to 64p
   * - ``prod_room_new``
     - out
     - 32
     - west
     - port p's new-event virtual queue for group g has a free entry (bit
       4p+g). Registered.
   * - ``prod_room_forward``
     - out
     - 32
     - west
     - port p's forward virtual queue for group g has a free entry (bit
       4p+g). Registered.
   * - ``prod_room_release``
     - out
     - 8
     - west
     - port p's release queue has a free entry (bit p). Registered.
   * - ``prod_room_config``
     - out
     - 1
     - west
     - port 0's config queue has a free entry. Registered.
   * - ``cons_valid``
     - out
     - 8
     - east
     - consumer port k presents an event (bit k). Registered.
   * - ``cons_ready``
     - in
     - 8
     - east
     - consumer k takes the presented event (bit k)
   * - ``cons_event``
     - out
     - 512
     - east
     - port k uses bits 64k+63 to 64k. Registered.
   * - ``tck``
     - in
     - 1
     - south
     - test clock, 50 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - south
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - south
     - TAP data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - south
     - TAP reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 in scan shift
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS_TOP``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS_TOP``
     - south
     - scan chain outputs, tied to 0 in the RTL and connected when the
       chains are stitched

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - modes
     - input and output delay
   * - ``prod_*``, ``cons_*``
     - func, mbist
     - 500 ps, against the mean clock arrival
   * - ``tms``, ``tdi``, ``tdo``
     - func, mbist
     - 40% of the ``tck`` period (8 ns), against the pin
   * - ``scan_*``
     - every mode
     - 2.5 ns, against the pin
   * - ``prod_*``, ``cons_*``
     - shift, capture
     - 2.5 ns, against the mean clock arrival
   * - every other port
     - shift, capture
     - 2.5 ns, against the pin (``tdo`` against the falling edge)

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
``rst_n`` and ``trst_n`` are asynchronous, and ``test_mode`` is static.

Event format
============

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 63:62
     - ``op``
     - 0 new, 1 forward, 2 release, 3 config
   * - 61:60
     - ``group``
     - queue group, which is the partition
   * - 59:54
     - ``queue``
     - queue within the group, below ``QUEUES``
   * - 53:44
     - ``flow``
     - flow, used by atomic queues
   * - 43:41
     - ``consumer``
     - set on dispatch, echoed by releases and forwards
   * - 40
     - ``atomic``
     - set on dispatch from an atomic queue, echoed
   * - 39:0
     - ``payload``
     - carried unchanged

.. list-table:: Fields used by each op from a producer
   :header-rows: 1
   :widths: 14 86

   * - op
     - fields
   * - new
     - ``group``, ``queue``, ``flow``, ``payload``. ``consumer`` and
       ``atomic`` are ignored.
   * - forward
     - ``group`` and ``consumer`` of the dispatched event, the new ``queue``
       in the same group, ``flow`` and ``atomic`` of the dispatched event,
       ``payload``
   * - release
     - ``group``, ``consumer``, ``flow`` and ``atomic`` of the dispatched
       event. ``queue`` and ``payload`` are ignored.

A dispatched event leaves consumer port k with ``op`` as it was enqueued (new
or forward), ``group`` set to its partition, ``queue`` set to its source
queue, ``consumer`` set to k, ``atomic`` set to its queue's atomic flag at the
pick, and ``flow`` and ``payload`` unchanged.

Config packet and read response
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 63:62
     - ``op``
     - 3
   * - 61
     - ``write``
     - 1 write, 0 read
   * - 60:58
     - ``target``
     - 0 to 3 partition, 4 top. Targets 5 to 7 map no register, read 0 and
       ignore writes.
   * - 57:48
     - ``address``
     - register address
   * - 47:40
     - ``tag``
     - returned with the response
   * - 39:32
     -
     - zero
   * - 31:0
     - ``data``
     - write data, ignored for a read

A config packet is accepted on producer port 0 only. Every read returns one
response on consumer port 0 with ``op`` 3, bit 61 at 0, the same target,
address and tag, bits 39:32 at zero and the register's value in bits 31:0.
Writes get no response. The top handles one packet at a time in the order
received, so responses leave in the order of their reads. A write takes effect
before the response to any later read is sent, so a read back is a barrier
for software. A waiting response takes consumer port 0 ahead of every
partition event. A read is answered within 64 cycles, counted from its
transfer or from the previous response if that is later, and not counting
cycles in which consumer port 0 is not ready.

Producer ports
==============

Producer p offers an event by raising ``prod_valid[p]`` with the event on its
bits of ``prod_event``. It offers an event only while ``prod_ready[p]`` and the
room bit of the event's path are high.

.. list-table:: Path and room bit of each op
   :header-rows: 1
   :widths: 14 43 43

   * - op
     - path
     - room bit
   * - new
     - new-event virtual queue of (p, ``group``)
     - ``prod_room_new[4p+group]``
   * - forward
     - release half to the release queue, enqueue half to the forward
       virtual queue of (p, ``group``)
     - ``prod_room_forward[4p+group]`` and ``prod_room_release[p]``
   * - release
     - release queue of p
     - ``prod_room_release[p]``
   * - config
     - config queue (port 0 only)
     - ``prod_room_config``

A room bit in cycle t+1 includes the transfer accepted in cycle t, so a
producer may transfer in every cycle in which its room bit is high. It shows
an entry freed by a read of a virtual queue or the config queue one cycle
late, and an entry freed from the release queue two cycles late. A virtual
queue holds
``VQ_DEPTH`` events. A transfer is dropped whole and adds
one to ``drop_count`` when, in the cycle of the transfer, any room bit of its
path is low, when it is a config packet on a port other than 0, or when it is a
new event or forward whose ``queue`` is ``QUEUES`` or above. A dropped forward
leaves neither half and counts once. Transfers while ``prod_ready[p]`` is low
do not happen.

A new-event virtual queue delivers at most two events in six cycles to its
partition, and so does a forward virtual queue. A port delivers at most one
enqueue per cycle over all its virtual queues (*Event scheduler
specification*, section Rates). New events of one port into one queue
are dispatched in the order they were transferred, and so are its forwards into
one queue.

Consumer ports
==============

Consumer port k presents an event with ``cons_valid[k]`` high, and the event
stays unchanged until it is taken. The consumer may hold ``cons_ready[k]`` low
for any number of cycles. Events that one partition dispatches to consumer k
leave port k in the order of dispatch. Events of different partitions leave
in an order that is free, and a config read response on port 0 goes ahead of
every partition event not yet granted the port. Events of one
queue are dispatched in queue order, and all events of one flow of an atomic
queue that are out at the same time go to one consumer.

Consumer rules
--------------

The DPU must follow these rules, and the testbench follows them.

* Consumer k sends the releases and forwards of the events it received
  through producer port k only, in the order in which it received them from
  each partition.
* Every dispatched event is answered by exactly one release or one forward.
* A release echoes ``group``, ``consumer`` (k), ``flow`` and ``atomic`` of the
  dispatched event. A forward echoes ``consumer``, ``flow`` and ``atomic`` and
  carries its new queue in ``queue``, in the same group.
* A forward is offered only when both its forward room bit and its release
  room bit are high.
* Config read responses (``op`` 3) on consumer port 0 are taken like events
  and answered by nothing.
* After a core reset or an MBIST run the DPU discards every event dispatched
  before it, and sends no release or forward for them. The partitions saturate
  window and flow counts at zero, but no promise is made for such stale
  releases.

Configuration registers
=======================

Partition registers (targets 0 to 3) are 32 bits wide. Bits not listed read 0,
unmapped addresses read 0, and writes to read-only or unmapped addresses are
ignored. The same holds for the top registers (target 4) and for targets 5 to
7, which map nothing. A partition keeps its registers through a flush and an
MBIST run, and a core reset returns them to their reset values.

.. list-table:: Partition registers
   :header-rows: 1
   :widths: 11 14 22 14 14 25

   * - address
     - name
     - bits
     - reset
     - range
     - access and side effects
   * - 0x000+q
     - ``queue_config``
     - [4:0] limit, [10:8] priority, [23:16] weight, [24] atomic
     - limit ``RING_DEPTH``, priority 0, weight 1, atomic 0
     - q below ``QUEUES``. Limit 0 to ``RING_DEPTH``, priority 0 to 7
       (0 highest), weight 0 to 255 (0 acts as 1)
     - RW. A limit above ``RING_DEPTH`` is stored as ``RING_DEPTH`` and
       reads back so. A limit of 0 stops new events, forwards still enter.
   * - 0x100+k
     - ``window``
     - [4:0] window
     - 8
     - k 0 to 7, window 0 to 31
     - RW. A window of 0 stops dispatch to k.
   * - 0x200+q
     - ``queue_count``
     - [4:0] count
     - 0
     - 0 to ``RING_DEPTH``
     - RO. The count of the room rule.
   * - 0x300+k
     - ``window_count``
     - [4:0] count
     - 0
     - 0 to 31
     - RO. Events dispatched to k and not yet released or forwarded.
   * - 0x3F0
     - ``partition_status``
     - [0] clearing, [1] MBIST running, [2] MBIST done, [3] MBIST fail
     - 0 once cleared
     -
     - RO. Clearing is high while the flow table is written to zero, and
       while the partition is flushed or runs its MBIST.

.. list-table:: Top registers (target 4)
   :header-rows: 1
   :widths: 11 14 22 14 14 25

   * - address
     - name
     - bits
     - reset
     - range
     - access and side effects
   * - 0x000+4p+g
     - ``pool``
     - [15:0] credits of producer p for group g
     - 32
     - 0 to 65,535
     - RW. A write wins over a return in the same cycle and over a pending
       decrement. Wraps. Held at its reset value while partition g is busy.
   * - 0x040
     - ``id``
     - [31:0]
     - 0x4556_5300 + ``QUEUES`` (0x4556_5320)
     -
     - RO
   * - 0x041
     - ``drop_count``
     - [15:0] dropped transfers
     - 0
     - 0 to 65,535, saturating
     - RO, and a write of any data clears it. Adds every drop of a cycle, up
       to eight, two cycles after the drop.
   * - 0x042
     - ``status``
     - [0] any partition busy, [1] any MBIST running
     - 0 once cleared
     -
     - RO

A configuration write takes effect for decisions made after it is applied in
the partition or the top, and before the response to any later read is sent.
The room bits at the partition pins reflect a new limit as given in Partition
ports. A new weight is used at the queue's next deficit reload, and a new
priority at the next pick. A lowered window stops new dispatches to its
consumer until the window count falls below it, and events already dispatched
stay valid. A lowered limit removes no event, and new events wait until the
room rule allows them again.

Room rule
=========

A queue's count rises in the cycle after its enqueue is written into the ring
and falls in the cycle after its ring read is issued. The limit is at most
``RING_DEPTH``. The partition selects an event for enqueue in cycle t only if
its queue's count in cycle t, plus one if the enqueue register holds an event
of the same queue, is below the queue's limit (new event) or below
``RING_DEPTH`` (forward). A queue therefore never holds more events than its
limit, counting the enqueue in flight, and an empty queue with limit 2 accepts
two events in consecutive cycles. An event without room waits in its slot,
and new events of the same port and group wait behind it in the slot and in
the port's virtual queue.

A limit written below a queue's count closes the queue to new events until its
count falls below the new limit, and forwards still enter while the ring has
room.

Partition ports
===============

Every ``qgroup`` port is synchronous to ``clk`` and sits on the partition's
one pin edge. Every input except ``out_grant``, ``enq_valid`` and the op bits
of ``enq_event`` goes to a flop at the pin, every output comes from a flop,
and the top registers each signal on its side as well. ``out_grant`` is used at the pin in the cycle it arrives,
which keeps the grant loop at four cycles. ``enq_valid`` and bit 62 of each
port's event choose the slot entry that the event is written into at the
pin.

.. list-table::
   :header-rows: 1
   :widths: 24 7 16 53

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered copy from the top
   * - ``group_index``
     - in
     - 2
     - partition number, tied at the top (0 for ``u_qgroup0`` to 3 for
       ``u_qgroup3``). After a reset the rotating tie order of equal
       consumer loads starts at consumer 2 x ``group_index``.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_QGROUP``
     - scan chains, ``scan_out`` tied to 0 in the RTL
   * - ``enq_valid``
     - in
     - 8
     - port p's bus carries an event for this partition (bit p)
   * - ``enq_event``
     - in
     - 512
     - the eight port buses, port p in bits 64p+63 to 64p, each an event with
       op new (credited) or forward (uncredited). ``group`` is ignored.
   * - ``enq_free_new``, ``enq_free_forward``
     - out
     - 8 each
     - an entry of port p's new-event or forward slot was freed (bit p),
       one slot credit back to the port
   * - ``rel_valid``
     - in
     - 1
     - release
   * - ``rel_consumer``
     - in
     - 3
     - consumer whose window count falls
   * - ``rel_flow``
     - in
     - 10
     - flow of an atomic release
   * - ``rel_atomic``
     - in
     - 1
     - also lower the flow's count (the release of an atomic event only)
   * - ``rel_credit``
     - out
     - 1
     - one flow-decrement entry freed, returning one release-lane credit
   * - ``credit_valid``
     - out
     - 1
     - a credited event left its ring
   * - ``credit_producer``
     - out
     - 3
     - producer of that event
   * - ``out_count``
     - out
     - 16
     - events in the output queue of consumer k, 0 to
       ``OUTPUT_QUEUE_DEPTH`` (bits 2k+1 to 2k)
   * - ``out_grant``
     - in
     - 8
     - the top grants consumer k (bit k, at most one bit set), used at the
       pin without a register
   * - ``deq_valid``
     - out
     - 1
     - dispatched event
   * - ``deq_event``
     - out
     - 64
     - the dispatched event (``group`` is set by the top)
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - configuration access, at most one per cycle
   * - ``cfg_addr``
     - in
     - 10
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - read response, one for each read
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``mbist_start``
     - in
     - 1
     - start level of the partition's controller, in ``core_clk``. Its pin
       register has no reset, so a level held through a core reset gives no
       rising edge.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - controller done and sticky fail
   * - ``flush``
     - in
     - 1
     - while high, the partition clears its queue state as during its own
       MBIST run. When it falls, the partition clears its flow table.
   * - ``busy``
     - out
     - 1
     - registered, 1 in reset. High while the flow table is cleared after a
       reset, a flush or an MBIST run, while ``flush`` is high and while the
       controller runs.

.. list-table:: Pin-to-pin timing of the partition
   :header-rows: 1
   :widths: 44 56

   * - input at the pin in cycle t
     - effect at the pins
   * - ``enq_valid[p]``
     - event in port p's slot from cycle t+1, selected at the earliest in
       cycle t+1, ``enq_free_*[p]`` at the pin in the cycle after its
       selection
   * - ``out_grant[k]``
     - ``deq_valid`` with k's oldest event in cycle t+1, and ``out_count``
       without it from cycle t+1. Ignored if k's output queue is empty.
   * - ``cfg_valid`` with ``cfg_write`` 0
     - ``cfg_rvalid`` in exactly cycle t+2
   * - ``cfg_valid`` with ``cfg_write`` 1
     - register written, a new limit used by the enqueue selection from
       cycle t+3
   * - ``rel_valid``
     - window count lowered for dispatch decisions from cycle t+2
   * - ``rst_n`` low
     - flops in their reset state from cycle t+2
   * - ``flush`` high, or the partition's own MBIST run
     - ``busy`` high from cycle t+2. From cycle t+2 until the flow table is
       cleared the partition holds its slots, its enqueue register, its queue
       state, hold buffer and output queues empty, drops events and releases
       that arrive, drains its flow-decrement queue without a table access and
       sends no slot free and no credit return. ``rel_credit`` may pulse while
       the queue drains.
   * - ``flush`` falling
     - flow table cleared in 128 cycles, then ``busy`` low

The top keeps these rules at the partition ports. It sends an event on port
p's bus only while it holds a slot credit for that port and kind, and only
with a queue number below ``QUEUES``. It grants consumer k only while
``out_count`` for k, less its grants still in flight, is nonzero. It keeps the
atomic releases that ``rel_credit`` has not yet answered at
``DECREMENT_QUEUE_DEPTH`` or fewer. It sends no event and no release while
``busy`` is high. The partition makes no promise for inputs that break these
rules.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a pool's decrement and a return in one cycle
     - they cancel. A read's decrement shows in the pool register in the
       cycle after the read, when the next read decision uses it.
   * - a config write to a pool with a read or a return in the same cycle
     - the write wins, and the decrement and the return are lost
   * - a config write to a pool while its partition is busy
     - lost, the pool stays at ``POOL_RESET`` until ``busy`` falls
   * - a new event whose pool is 0
     - not read from its virtual queue, while the port's other virtual
       queues go on
   * - events of one port for several partitions
     - one read per port per cycle, by round robin among the virtual queues
       that can be read. The order is free.
   * - a forward and a new event for one partition, or for one queue
     - one enqueue per partition per cycle, and any forward whose ring has
       room is selected ahead of every new event, so the forward enters
       first
   * - slot heads of several ports for one partition
     - one enqueue per partition per cycle, by round robin among the ports
       within each kind. The order is free.
   * - an atomic release and an atomic forward for one partition's
       flow-decrement queue
     - the release uses a release-lane credit and the forward one of the
       ``FORWARD_DECREMENTS`` entries, so neither waits for the other
   * - two releases for one partition in one cycle
     - one release per partition per cycle, chosen by round robin among the
       ports. The order is free, and each lowers its window count once.
   * - releases of one port for several partitions
     - each partition's lane takes the port's oldest release for it in the
       same cycle, so a release never waits behind one for another
       partition
   * - a release and a dispatch for one consumer in one cycle
     - the window count becomes count + 1 - 1, and a release that finds the
       count at 0 with no dispatch leaves it at 0
   * - flow decrements, binds, early reads and retries in one partition
     - one read-modify-write of the flow table per cycle, given first to a
       decrement when four or more wait, then to a bind, a decrement, an
       early read and a retry. At rated traffic the table is busy two cycles
       in three.
   * - a bind and a flow decrement for one flow
     - either order is correct, and each sees the other's result through the
       bypass
   * - a bind that finds a flow count of 31, or that loses its table cycle
     - the event is not bound, waits unbound in the hold buffer and retries
       in a later table cycle that nothing else uses. Its queue is not picked
       meanwhile. Unbound events retry in no set order, so a count that a
       decrement frees can bind a younger held event of the flow. That event
       still leaves only after the older held events of its queue, so the
       flow's next event can need further decrements.
   * - a bind of a fresh flow while no consumer has window room and
       output-queue space
     - the flow is not pinned. The event waits unbound in the hold buffer and
       retries until a consumer has room.
   * - a held event and a new dispatch for one consumer
     - the held event's consumer is kept for it one cycle ahead, and the new
       event goes to another consumer or to the hold buffer. At most two
       events enter the output queues per cycle, for different consumers.
   * - the release half and the enqueue half of one forward
     - reach the partition in either order. The window falls with the release
       half and the flow count with the enqueue half.
   * - a config write to a limit, priority, weight or window while traffic
       uses it
     - effective for decisions after the write is applied, as given in
       Configuration registers. Enqueues selected before the limit changes
       stand.
   * - a config write to a queue's atomic flag with events outstanding
     - the flag is read at the pick. Releases echo the flag that the event
       carried, so counts stay consistent, but a flow can reach two consumers.
       Software must not do this.
   * - a read of an SRAM word written in the same cycle
     - in functional mode the wrapper returns the new word. In MBIST the read
       returns the old word.
   * - a config read of a count that traffic changes in the same cycle
     - returns the value before or after that change. The order is free.
   * - a config read and a write of one register
     - never in the same cycle. A read after a write returns the written
       value.
   * - a config read response and partition events for consumer port 0
     - the waiting response takes the next free entry of port 0's output
       buffer, ahead of every partition
   * - a consumer that holds ``cons_ready`` low with its output buffer
       full, and another consumer with room and events waiting in the same
       partition
     - the partition's grants go to its requested ports in turn, so the
       other consumer keeps being served. Events of atomic flows pinned to
       the stalled consumer wait in the partition's hold buffer, and a full
       hold buffer stops the partition's dispatch until the consumer takes
       events again.
   * - a grant for an empty output queue
     - ignored, and the top's entry for it is freed
   * - drops and a write to ``drop_count``
     - every drop transferred up to the write's transfer is cleared. A drop
       transferred after it and before the write is applied may be cleared
       or counted.
   * - a forward whose queue number is ``QUEUES`` or above
     - dropped in both halves and counted once
   * - a flow decrement arriving at a full decrement queue
     - cannot happen. The release-lane credits and the partition's check
       of its ``FORWARD_DECREMENTS`` entries prevent it.
   * - an MBIST start during the flow-table clearing
     - the run starts at once, and the clearing runs again after it
   * - an MBIST start edge while that controller runs
     - ignored. For a partition's controller, edges are ignored from the one
       that starts the run until three cycles after the run ends. Done
       reaches the ``MBIST`` register later than that, so a start written
       after done is read is never ignored.
   * - an MBIST start during a core reset
     - ignored. A start bit that is high when the reset ends does not start
       the controller, which needs the bit low and then high.

Resets and MBIST in mid-traffic
===============================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - event
     - while it acts
     - first cycle after it ends
   * - core reset alone (``rst_n``)
     - Every event in the block is lost. Pools, counts, windows, limits,
       priorities, weights, atomic flags and ``drop_count`` return to their
       reset values. ``prod_ready`` falls at the first ``clk`` edge after
       ``rst_n`` falls, and a transfer in the cycle in which ``rst_n`` falls is
       lost with the rest of the block. Every room bit and ``cons_valid`` are
       low, and ``cons_ready`` is ignored. MBIST controllers stop and clear
       done and fail. The TAP keeps its state, its instruction and its start
       bits, and a scan of the ``MBIST`` register captures done and fail as 0.
     - The room bits show free entries, and ``prod_ready`` stays low while the
       flow tables are cleared (128 cycles). It rises within 150 cycles of the
       release of ``rst_n``. A transfer or config packet in the first cycle in
       which ``prod_ready`` is high is accepted normally, and reads return reset
       values.
   * - TAP reset alone (``trst_n`` low, or five ``tck`` cycles with ``tms``
       high)
     - The TAP enters Test-Logic-Reset, selects ``IDCODE`` and clears its
       start bits. Traffic is not affected. A running controller completes its
       run, and its done and fail stay available.
     - The first data register scan returns the ``IDCODE`` value. An
       instruction scan can select ``MBIST`` at once, and writing a start bit
       to 1 starts its controller.
   * - MBIST started in mid-traffic
     - ``prod_ready`` falls a few cycles after the start bit reaches
       ``core_clk`` and stays low while any controller runs. The top clears
       its virtual, release and config queues, so transfers accepted before
       ``prod_ready`` falls are lost, except that a config packet among them
       is either carried out or lost. It flushes every partition whose
       controller is not running, and every partition clears its queue state,
       hold buffer, output queues and window counts, so the events in the
       partitions are lost too. Every pool returns to ``POOL_RESET``. The
       configuration registers of the top and the partitions and
       ``drop_count`` keep their values. Events already in the top's consumer
       output buffers, or sent to them by a partition before its flush, stay
       there and leave the consumer ports as usual.
     - Each partition clears its flow table (128 cycles), and ``prod_ready``
       rises once no partition is busy. The DPU discards every event
       dispatched before the start, including those that left the consumer
       ports during the run, and writes again any pool it had changed.

A release of an event dispatched before a core reset or an MBIST run is
stale. The DPU must not send one. The partitions saturate window and flow
counts at zero, but no promise is made for stale releases.

TAP
===

The TAP follows IEEE 1149.1 without a boundary scan register. Its instruction
register has 4 bits, captures 0101 and shifts bit 0 out first. Registers load
on the rising edge of ``tck`` in Capture and shift on the rising edges in
Shift. The instruction register and the start bits update on the rising edge
of ``tck`` that leaves Update-IR or Update-DR. ``tdo`` changes on the falling
edge of ``tck``, and ``trst_n`` resets the TAP and sets ``tdo`` to 0.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 12 68

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32-bit identification, selected after a TAP reset
   * - ``MBIST``
     - 1000
     - 15-bit MBIST register
   * - ``BYPASS``
     - 1111
     - 1-bit bypass, captures 0
   * - any other code
     -
     - acts as ``BYPASS``

The ``IDCODE`` value is 0x10E5_C001: version 0x1 in bits 31:28, part number
0x0E5C in bits 27:12, manufacturer 0x000 in bits 11:1 (assigned at chip
integration) and 1 in bit 0.

.. list-table:: MBIST data register (bit 0 nearest ``tdo``)
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 4:0
     - start
     - a rising edge of bit i starts controller i (0 to 3 the partitions, 4
       the top)
   * - 9:5
     - done
     - controller i has finished since its last start (bit 5+i)
   * - 14:10
     - fail
     - controller i found an error (bit 10+i, sticky, final before done)

Capture-DR loads the current start bits and the synchronized done and fail
bits. Update-DR writes bits 4:0 to the start bits, and the bits shifted into
14:5 are ignored. Test-Logic-Reset clears the start bits. Start bits reach
``core_clk`` through two-flop synchronizers without reset, and done and fail
reach ``tck`` through two-flop synchronizers reset by ``trst_n``. A falling
start bit does not stop a run, and a rising one while its controller runs is
ignored, as given in Concurrent requests. ``tdo`` is driven in every state, so
a chip that joins several TAPs on one pin provides its own output enable.
