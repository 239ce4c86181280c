=============================
Event scheduler specification
=============================

Design
======

The event scheduler ``evsched`` spreads work events from eight producer ports
over four queue groups and returns scheduled events on eight consumer ports.
The DPU has one scheduler, which distributes the traffic of its two 400GbE
ports over the cores. An event is 64 bits wide and carries one of four
operations. A new event enters a queue of a group. The scheduler admits it
against a credit pool of its producer and the inflight limit of its queue,
keeps it in the queue's ring, picks queues by strict priority and weighted
round robin, pins the flows of atomic queues to one consumer, and dispatches
the event to a consumer port. The consumer returns every event it receives,
either as a release or as a forward into another queue of the same group.
Configuration packets travel on producer port 0, and read responses leave on
consumer port 0.

The block is built in ASAP7 for 893 MHz as one hardened partition,
``qgroup``, placed four times (``u_qgroup0`` to ``u_qgroup3``), and the top
logic around it. Every port, packet format and register is specified in the
interface document (*Event scheduler interface*).

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 50 14 24

   * - level
     - contents
     - cells (synthesis)
     - macros
   * - ``qgroup``
     - enqueue slots and their selection, queue rings, queue state,
       scheduler, atomic flow table, consumer windows, hold buffer, output
       queues, partition MBIST controller
     - 27,600 (24,000 planned)
     - 4 ring and 1 flow-table ``fakeregfile_128x64``
   * - ``evsched``
     - ingress virtual queues, release and config queues, credit pools,
       port event buses, release lanes, 4x8 allocator, configuration unit,
       TAP, top MBIST controller, reset
     - 34,900 (16,000 planned)
     - 8 ingress ``fakeregfile_64x64``

The block holds 28 macros. The counts are those of synthesis (run R16,
see Flop counts). Layout adds port, repair and hold buffers, among them the
hold buffers in front of the macro inputs, which need about 58 ps of hold at
the fast corner against 50 ps in the macro model.

Parameters
----------

The package ``evsched_pkg`` holds every size. ``qgroup`` reads ``QUEUES``
from the package and is instantiated without a parameter override.

.. list-table:: Package constants
   :header-rows: 1
   :widths: 28 16 56

   * - name
     - value
     - meaning
   * - ``PRODUCERS``
     - 8
     - producer ports
   * - ``CONSUMERS``
     - 8
     - consumer ports
   * - ``GROUPS``
     - 4
     - partitions (queue groups)
   * - ``QUEUES``
     - 32
     - queues per partition, legal 16 to 48 in steps of 4, set after the
       first synthesis to bring ``qgroup`` nearest 24,000 cells
   * - ``RING_DEPTH``
     - 16
     - ring entries per queue, 16 up to 32 queues, else 512 / ``QUEUES``
       rounded down
   * - ``QUEUES_PER_RING``
     - 8
     - queues in each ring macro (``QUEUES`` / 4)
   * - ``FLOWS``
     - 1024
     - flow-table entries, 8 bits each, 8 to a word of the 128x64 macro
   * - ``VQ_DEPTH``
     - 8
     - entries of each ingress virtual queue
   * - ``SLOT_DEPTH``
     - 2
     - entries of each enqueue slot of a partition, one slot for new events
       and one for forwards per producer port
   * - ``RELEASE_QUEUE_DEPTH``
     - 4
     - release queue per producer port
   * - ``CONFIG_QUEUE_DEPTH``
     - 2
     - config queue of port 0
   * - ``DECREMENT_QUEUE_DEPTH``
     - 8
     - the top's release-lane credits of a partition, and the entries of
       its flow-decrement queue that releases may fill
   * - ``FORWARD_DECREMENTS``
     - 4
     - entries of the flow-decrement queue kept for atomic forwards, which
       the partition's enqueue selection checks itself
   * - ``OUTPUT_QUEUE_DEPTH``
     - 2
     - partition output queue per consumer
   * - ``HOLD_DEPTH``
     - 8
     - partition hold buffer
   * - ``EGRESS_DEPTH``
     - 4
     - top output buffer per consumer port
   * - ``WINDOW_MAX``
     - 31
     - largest consumer window
   * - ``POOL_RESET``
     - 32
     - reset value of each credit pool
   * - ``SCAN_CHAINS_TOP``
     - 40
     - scan chains at the top pins (see Scan chains)
   * - ``SCAN_CHAINS_QGROUP``
     - 8
     - scan chains of a partition

Each ring macro holds ``QUEUES_PER_RING`` queues of ``RING_DEPTH`` words, 128
words at 32 queues and 120 at 48. Queue q lies in ring q mod 4, where its
slot s is at word (q div 4) x ``RING_DEPTH`` + s. The flow table holds 1,024
flows of one byte in 128 words of 64 bits. Each ingress macro holds eight
virtual queues of eight words.

Sizes and margins
=================

Rates
-----

A minimum Ethernet frame takes 84 bytes of line time (64 bytes of frame, 8 of
preamble and 12 of gap), or 672 bits. A 400GbE port therefore carries
595.2 million frames per second, and the two ports 1,190.5 million. At rated
traffic every frame passes an atomic first stage and a parallel second stage.
It brings one new event, one forward and two releases (the release half of the
forward and the final release). The enqueues add up to 2,381 million per
second, or 595.2 million per partition when spread evenly over four groups.

The core clock runs at 1.5 times that per-partition enqueue rate, 892.9 MHz,
rounded to 893 MHz (period 1.1198 ns). A partition accepts one enqueue and
sends one dequeue per cycle, so the block's capacity is 4 x 893 MHz =
3.57 G events/s. At rated traffic each partition runs two thirds loaded, which
leaves the remaining third for uneven spread over the groups and for
allocation collisions between producers.

.. list-table:: Partition load at rated traffic (per cycle of 893 MHz)
   :header-rows: 1
   :widths: 40 30 30

   * - resource
     - use per frame
     - load
   * - enqueue (one per cycle)
     - new event and forward
     - 2/3
   * - dequeue (one per cycle)
     - two dispatches
     - 2/3
   * - release lane (one per cycle)
     - two releases
     - 2/3
   * - flow table (one read-modify-write per cycle)
     - one bind and one flow decrement
     - 2/3

The flow table sees one bind when the first-stage event is dispatched, and one
flow decrement when its forward is written into the second-stage ring. The
second stage is parallel and needs neither. A partition serves 297.6 million
frames per second, so the table is busy 595.2 million cycles of 893 million,
two cycles in three.

A producer port feeds eight virtual queues (new events and forwards for each
group) in its macro, and reads at most one event per cycle from it for the
enqueue slots in the partitions. Each (port, group, kind) has one slot of
``SLOT_DEPTH`` entries in its partition, and the top holds one credit for each
entry. A credit taken when the port reads the event returns six cycles later
at the earliest: two cycles of macro read, the port's bus register, the slot
entry, the slot's free register at the partition pin and the port's register
of the free, which the next read decision counts at once. One virtual queue
therefore delivers at most two events in six cycles, one event every three
cycles or 297.7 million per second, and a new and a forward virtual queue of
one port and group together deliver two events in three cycles. A 400GbE port at minimum frames (595.2 million new events per
second) sending to one group alone exceeds the rate of one virtual queue, so
such a producer needs to spread its new events over at least two groups. At
rated traffic spread over four groups a (port, group, kind) carries about 37
million events per second, an eighth of its rate, and each partition is fed
from every port.

A producer port takes one transfer per cycle, of any op. One 400GbE port at
minimum frames brings 595.2 million new events and 297.6 million answers
(releases and forwards) per second to its producer ports, which a single port
could carry only at 99.98% of its cycles. The DPU therefore spreads each
400GbE port's traffic over at least two producer ports, and over all eight
each producer port runs at about half its rate.

A consumer port is fed through a grant loop. The top grants the port in cycle
a, the grant is at the partition pin in cycle a+1, the partition presents the
event in cycle a+2, the top registers it and writes it into the port's output
buffer in cycle a+3, and the consumer can take it in cycle a+4. The top counts
a departure in the cycle it happens, so a buffer entry is granted again at
the earliest in cycle a+4, and a port takes at most ``EGRESS_DEPTH`` events in
four cycles, one per cycle. At rated traffic each port needs one event in
three cycles, and the capacity target needs half an event per port per cycle.
Two entries would carry at most two events in four cycles, the target with no
margin for collisions between partitions, so the buffer has four.

Latency
-------

An event that reaches an empty queue with an idle consumer is valid at the
consumer pins in the cycle given below, counted from the cycle of its transfer
at the producer pins. The idle latency figure counts the cycles between the
two, one fewer than the total, against the limit given in Verification
figures. Empty paths are bypassed. An event that reaches an
empty virtual queue is read in the cycle it is written, and an event that
reaches an empty queue is picked while its ring write is still in flight.

.. list-table:: Latency of the idle path
   :header-rows: 1
   :widths: 22 50 28

   * - segment
     - from, to
     - cycles
   * - top ingress
     - producer transfer to ``enq_valid`` at the partition pin
     - 4
   * - partition
     - ``enq_valid`` pin to ``out_count`` pin, and ``out_grant`` pin to
       ``deq_valid`` pin
     - 8 + 1
   * - grant loop (top)
     - ``out_count`` pin to ``out_grant`` pin
     - 2
   * - top egress
     - ``deq_valid`` pin to ``cons_valid``
     - 2
   * - total
     - producer transfer to ``cons_valid``
     - 17

The top's cycles are counted from the transfer in cycle 0: the input
register and the macro write in cycle 1, where the port's read of the same
word is issued and bypassed in the wrapper, the wrapper's request register in
cycle 2, the read data into the port's bus register in cycle 3, and the bus
at the partition pins in cycle 4.

The partition's cycles are counted below from the cycle in which
``enq_valid`` is at the pin.

.. list-table:: Idle path through a partition
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - step
   * - 0
     - ``enq_valid`` at the pin
   * - 1
     - slot entry, enqueue selection
   * - 2
     - enqueue register, ring write issued, count raised in the next cycle,
       scheduler stage one chooses the level
   * - 3
     - scheduler stage two picks the queue
   * - 4
     - pick register, head lookup, ring read issued
   * - 5
     - wrapper request register, macro read
   * - 6
     - ring data, credit return registered
   * - 7
     - consumer chosen, output queue written, ``out_count`` registered
   * - 8
     - ``out_count`` at the pin
   * - 10
     - ``out_grant`` at the pin
   * - 11
     - ``deq_valid`` at the pin, one cycle after ``out_grant``

An atomic event that enters an empty queue gets an early flow-table read in
cycle 3 and takes the path above. Any other atomic event binds its flow in the
table in cycles 6 to 9 and is written into its output queue in cycle 10, three
cycles later. A parallel event that is picked within three cycles after such
an event takes the same three cycles, so that events reach the output queues
in pick order.

Area
----

A partition's layout holds the 28,803 cells of run R22's synthesis, 7,657 of
them flops, with the three cells of run R23's ECO in place of two. Its RTL
now synthesizes to 28,863 cells (run R23).
With every flop at the area of its scan twin (``SDFHx1``, 0.3645
um\ :sup:`2`) the cells take 4,838 um\ :sup:`2`, and the five macros take
5 x 8.36 x 33.6 = 1,404 um\ :sup:`2`. The partition keeps a fixed core of
92.448 x 140.130 um inside a margin of 0.54 um, 93.5 x 141.2 um in all,
since the top's floorplan and routing rest on its outline and pin places.
The cells and macros fill (4,838 + 1,404) / 12,955 = 48.2% of that core at
the floorplan and 50.4% after placement (run R22), against the 52%
utilization target, and the clock tree, hold and port buffers add about 13%
to the cells after the floorplan.

Four partitions in a 2x2 array with 12 um channels between them and at the
die edges give a die of 3 x 12 + 2 x 93.5 = 223.1 um by 3 x 12 + 2 x 141.2 =
318.4 um, or 0.0710 mm\ :sup:`2`, well under twice as wide as tall. The
channels take 71,016 - 4 x 13,207 = 18,188 um\ :sup:`2`. The eight ingress
macros (8.36 x 28 um each) stand in one column in the west channel and take
224 um of its 318 um and 1,873 um\ :sup:`2`.

The top holds 34,900 cells after synthesis, 9,073 of them flops, which take
about 5,500 um\ :sup:`2` before the port, repair and hold buffers of the
layout. Every channel must stay at most half filled with cells after
placement, outside the macros and their halos, so that its tracks can carry
the wires that cross it. The floorplan gives each channel a partial placement
blockage for this (see Floorplan).

Flop counts
-----------

The first design kept a head register for the new and the forward virtual
queue of every port and group at the top, with the 8x4 allocator and four
room bits per queue from every partition. It came to 52,330 cells and 13,525
flops at the top after synthesis (the ingress 20,134 cells and the enqueue
allocator 16,876), filled every channel to 71 to 78% after placement and did
not route. The head slots and the enqueue selection therefore moved into the
partitions, where each partition keeps only the slots of its own group. The
counts below are by unit after synthesis of the revised design (run R16, which
also gives the first design's counts by unit).

.. list-table:: Top cells and flops by unit (synthesis)
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - instances
     - cells
     - flops
   * - ingress: virtual queues, read, pools, slot credits, port bus
       registers for each partition row, release and config queues, macro
       wrapper
     - 8
     - 18,738
     - 5,579
   * - consumer output buffers
     - 8
     - 6,678
     - 2,104
   * - boundary registers, ready, busy and start tracking
     - 1
     - 2,308
     - 705
   * - release lanes
     - 1
     - 2,345
     - 144
   * - egress allocator with its match
     - 1
     - 2,848
     - 293
   * - MBIST controller, configuration unit, TAP, synchronizers, reset
     -
     - 1,984
     - 248
   * - total
     -
     - 34,901
     - 9,073

.. list-table:: Partition cells and flops by unit (synthesis)
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - cells
     - flops
   * - dispatch: hold buffer, windows, output queues
     - 7,567
     - 2,192
   * - enqueue slots and selection, enqueue register, room bits
     - 5,176
     - 2,211
   * - scheduler
     - 4,878
     - 649
   * - queue state, rings and ring read
     - 4,257
     - 1,081
   * - configuration registers
     - 3,109
     - 777
   * - flow table and its decrement queue
     - 1,897
     - 559
   * - MBIST controller and boundary registers
     - 735
     - 84
   * - total
     - 27,619
     - 7,553

Scan chains
-----------

The block holds 9,073 + 4 x 7,657 = 39,701 flops after synthesis (run R22), so chains of
at most 1,000 flops need at least 40 chains. Each partition cuts its flops into
``SCAN_CHAINS_QGROUP`` chains of 957 or 958. Of the ``SCAN_CHAINS_TOP`` chains at the
top pins, 32 each continue through one partition chain and the other eight
hold top flops only. Balanced, a chain through a partition adds about 35 top
flops to its 958, and a top chain holds about 992 top flops, so every chain
lies within 5% of the others and under 1,000. The flow sizes the top segments
after placement by the same rule.

Routing
-------

A partition's pin edge faces the central channel. Each producer port drives
its event bus of 64 bits from two registers, one for each row of partitions,
with a valid bit for each partition, so that every partition receives 512
event wires and 8 valid wires. A row's buses leave the ingress column in the
west channel, cross the row's west partition on the free M6 bands to the
central channel, and reach the pins of both partitions of the row there. No
bus runs from one row's pins to the other's, where the wires of all four
partitions' pin edges meet. The egress data (eight ports of 64 bits with
valid, about 530 wires) crosses the east partitions to the east edge on their
bands. A partition is 141.2 um tall, which gives about 2,200 horizontal M6
tracks at the 64 nm pitch, of which half are left free in six bands. A
partition has 747 pins on its pin edge, 0.18 um apart on M4.

Data flow and pipeline
======================

Ingress
-------

A producer port sorts each transfer by its op into one of three paths. New
events and the enqueue halves of forwards go into the port's 64x64 macro,
organized as eight virtual queues of ``VQ_DEPTH`` entries (new events for
groups 0 to 3 and forwards for groups 0 to 3). Releases and the release halves
of forwards go into the port's release queue of ``RELEASE_QUEUE_DEPTH``
entries in flops. Config packets (port 0 only) go into the config queue of
``CONFIG_QUEUE_DEPTH`` entries. The release and config queues are written
from the input register.

Each path reports its own room bit to the producer. A room bit is registered
from the occupancy that includes the transfer accepted in the current cycle.
It shows an entry that a read frees from a virtual queue or the config queue
in the cycle after the read, and one that a release lane frees two cycles
after, since the release queue's count takes the lanes' pops a cycle late. A
transfer whose path has no room is dropped whole and counted, so a release
never waits behind a new event. A config packet on a port other than 0, and a
new event or forward whose queue number is ``QUEUES`` or above, are dropped
and counted as well.

Each cycle a port reads at most one event from its macro, by round robin
among its virtual queues that hold an event, whose slot in the target
partition has a free credit, and, for a new event, whose credit pool is not
zero. An event written in the same cycle counts, and the wrapper bypasses its
word to the read. The read returns its word two cycles later into the port's
bus register, which drives the port's event bus to all four partitions with
the valid bit of the target partition alone. Nothing is read for a partition
while it is busy.

A forward is split at ingress. Its release half goes to the release queue and
lowers only the consumer's window (``rel_atomic`` = 0). Its enqueue half goes
to the forward virtual queue of its group and keeps flow, atomic bit and
queue.

Admission and credits
---------------------

The top holds 32 credit pools, one for each producer and group, as 16-bit
counts in flops beside the port's ingress. A new event takes its pool's
credit in the cycle its port reads it from the macro, and the pool register
shows the decrement in the next cycle, so a pool never goes below 0. When a
credited event leaves its ring, the partition returns one credit for its
producer, registered at the partition boundary and again at the top, and the
pool rises by one. A pool therefore changes in one cycle by at most one
decrement and one return, and a producer's four pools see one decrement and
up to four returns. A decrement and a return in one cycle cancel. Pools wrap
and do not saturate. A configuration write to a pool is registered beside the
port and applied in the next cycle, where it wins over a decrement or a return
of that cycle, which are lost.

The top also holds one slot credit counter for each (port, partition, kind),
from 0 to ``SLOT_DEPTH``, beside the port. A read takes one, and
``enq_free_new`` or ``enq_free_forward`` from the partition returns one, usable
by a read in the cycle after the port registers it. Each port also keeps its own register of
every partition's ``busy``. Together the eight port
buses and the partitions' slot selections form the 8x4 crossbar: a port
chooses among partitions by its read, and a partition among ports by its
selection.

Release lane
------------

The release queue of a port keeps its entries in arrival order and offers
each partition its oldest entry for that partition, so a release for one
partition never waits behind a release for another. Each partition receives
at most one release per cycle on its own lane, chosen by round robin among the
ports that offer one, and a port can send up to four releases in one cycle,
one to each partition. The lane registers its choice, and in the next cycle
the port gives up the entry and the lane registers its fields toward the
partition, so a lane passes over the port that it chose in the previous
cycle. A port whose oldest release for a partition is atomic
while the partition has no lane credit is passed over, and its later releases
for that partition wait behind it. A freed entry can take a new release in the next
cycle. A non-atomic release needs no credit. An atomic release takes one of
the partition's ``DECREMENT_QUEUE_DEPTH`` release-lane credits, because it
pushes a flow decrement, and the partition returns the credit on
``rel_credit`` when that decrement leaves its queue, so no decrement is ever
lost. An atomic forward's decrement uses the ``FORWARD_DECREMENTS`` entries
that the partition keeps for it (see Partition). The flow-decrement queue is
one FIFO of ``DECREMENT_QUEUE_DEPTH`` + ``FORWARD_DECREMENTS`` entries, each
marked as a release's or a forward's, and only a release's entry returns a
lane credit when it leaves.

While a partition is busy (``busy`` high, and high from reset in the top's
copy), the top sends it no event and no release, returns its pools to
``POOL_RESET``, its slot credits to ``SLOT_DEPTH`` and its release-lane
credits to ``DECREMENT_QUEUE_DEPTH``, and ignores its slot frees, credit
returns and lane credits. Releases for it wait in the release queues. During
any MBIST run every partition is busy, the testing ones by their own run and
the others by ``flush``.

Partition
---------

A partition holds 16 enqueue slots of ``SLOT_DEPTH`` entries, a new-event
slot and a forward slot for each producer port. An event with its valid bit
set on a port's bus is written into that port's slot for its op in the cycle
it reaches the pin. Each cycle the partition selects one slot head for
enqueue: a forward whose ring has room ahead of every new event whose queue
has room under its limit, and round robin among the ports within each kind,
from one pointer per kind that moves past the port selected. An atomic
forward also needs a free entry among the ``FORWARD_DECREMENTS`` of the
flow-decrement queue, counting an atomic forward in the enqueue register.
Room is judged exactly, from the queue's count together with the enqueue
still in the enqueue register (see Room rule). The selected
event is loaded into the enqueue register, and its slot entry is freed with a
pulse on ``enq_free_new`` or ``enq_free_forward`` for its port. A slot head
without room waits and holds back only the later events of its slot.

An enqueue is written at the tail of its queue's ring from the enqueue
register, and the queue's count rises in the next cycle. The ring word keeps
the event with the producer number and a credited flag (set for op new) in
place of the group and queue fields, and with the atomic bit cleared. A forward
enqueue with its atomic bit set pushes a flow decrement for its flow when it
is written, so the flow stays pinned until the forward is in its new ring. A release lowers the
consumer's window count and, when ``rel_atomic`` is set, pushes a flow
decrement. Counts saturate at zero.

The scheduler picks one queue per cycle in two stages. Stage one chooses the
pressed queues if one of them is eligible, and otherwise the highest priority
level with an eligible queue, counting an enqueue still in the enqueue
register. Stage two picks among the eligible queues of that choice. A queue
is pressed from the second cycle after a forward at the head of its slot
waits for the queue's ring room, until every event in its ring has been
picked. A queue
is eligible when it holds an event not yet picked and has no held event, and
the held entries plus the picks in flight, the previous cycle's pick among
them, are at most ``HOLD_DEPTH`` - 2, or ``HOLD_DEPTH`` - 1 for a pressed
queue. A pick therefore always finds a free entry in the hold buffer, and
only a pressed queue's pick takes its last entry. Priority is strict between eight
levels (level 0 highest), and queues of one level share by weighted round
robin. Each queue has
a deficit count, which resets to 0. A pick lowers its queue's deficit by one,
and when no eligible queue of the level has deficit left, every eligible queue
of the level reloads from its weight (a weight of 0 acts as 1), the picked
queue with its weight less one. One rotating pointer, shared by all levels,
starts the search after the last pick.

The pick register reads the queue's head from its ring macro, and the queue's
count falls in the next cycle. A pick reads its ring at the earliest two
cycles after the write was issued, and the wrapper's same-cycle bypass covers
the rest, so a queue of one event takes back-to-back events. The dispatched
event carries the source queue and the queue's atomic flag at the pick.

An event of an atomic queue binds its flow in the flow table, one
read-modify-write per cycle, with a bypass from the two writes still in the
pipeline. The table serves, in this order, flow decrements when four or more
wait, binds, other flow decrements, early reads for atomic events entering an
empty queue, and retries from the hold buffer. A flow with a count of zero is
pinned to the least-loaded consumer with window room and output-queue space,
and a flow with a nonzero count goes to its pinned consumer. The count rises at
the bind. A flow whose count is 31 is not bound, and a fresh flow is not bound
while no consumer has window room and output-queue space, so it never pins to
a consumer whose window is closed. A bind that loses its table cycle to
decrements is not bound either. An event that is not bound waits unbound in
the hold buffer and retries the table. A parallel event goes to the
least-loaded consumer with window room and output-queue space. Load is the
window count of the previous cycle, and ties go to a first consumer that
rotates every cycle. After a reset each partition starts it at a consumer of
its own, given by its input ``group_index``, so that the partitions do not
break ties alike.

An event whose consumer has window room and output-queue space is written into
that consumer's output queue, and the window count rises with the write.
Otherwise it goes to the hold buffer, with every later pick of the same queue
still in flight behind it, so that queue order is kept. A held event leaves
when its consumer (bound) or any consumer (parallel) has room, among those
whose queue has no older held entry. The release is planned one cycle ahead,
and the planned consumer is kept for it. Up to two events enter the output
queues per cycle, one from the hold buffer and one from the pipeline, for
different consumers.

A freed window goes to the highest rank that waits for it. Pressed queues
rank above every level, and other queues rank by priority. The hold buffer
releases the highest rank first and the oldest event first within a rank. An
event that reaches dispatch goes to the hold buffer while a parallel event of
a higher rank is held, since that event takes the next window of any
consumer. It may not take the window of a consumer for which a bound event of
a higher rank waits at the front of its queue, and it may take every other
consumer's window. Picks go on while events are held, so a held event holds
back nothing that a consumer it cannot use could take.

Egress
------

Each partition reports the occupancy of its ``OUTPUT_QUEUE_DEPTH``-entry
output queues on ``out_count``. The top's egress allocator finds a maximal
matching of partitions to consumer ports each cycle. Each partition takes the
ports it requests in round robin order, and its pointer moves past the port
that it was granted whether or not the grant stands, so that a consumer that
stops taking events does not hold its partition's grants while the
partition's other consumers wait. A consumer that stops taking events while
atomic flows are pinned to it can still fill its partition's hold buffer,
after which that partition dispatches nothing until the consumer takes
events again. A partition requests a port while its output queue for
that port holds more events than the grants it has not yet counted, and while
the port's output buffer has room, counting the grants in flight and assuming
the departure of the event on the pins. A grant stands only if that departure
happens or the buffer had room without it. A config read response that waits
takes consumer port 0 ahead of every partition.

The partition takes ``out_grant`` at the pin in the cycle it arrives and sends
the granted consumer's oldest event on ``deq_valid`` in the next cycle, with
``out_count`` showing the pop in that same cycle. A grant for an empty output
queue is ignored. The top writes the group into the event and places it in the
port's output buffer of ``EGRESS_DEPTH`` entries, whose head drives the
consumer pins from registers.

Configuration
-------------

The top's configuration unit takes one config packet at a time from the
config queue. It applies writes to top registers, passes partition accesses on
the partition's configuration lane, and returns every read on consumer port 0.
A configuration write takes effect before the response to any later read is
sent, so a read back serves software as a barrier before it relies on a new
limit, window or pool.

Room and deadlock
=================

Room rule
---------

A queue's count rises in the cycle after its enqueue is written and falls in
the cycle after its ring read is issued, and its limit is at most
``RING_DEPTH``. The partition registers two room bits per queue in every
cycle, one against the limit for new events and one against ``RING_DEPTH`` for
forwards, from the count of the next cycle and the enqueue selected in the
current cycle. A slot head may be selected in cycle t only when its queue's
count in cycle t, plus one for an enqueue of that queue in the enqueue
register, is below the limit (new) or below ``RING_DEPTH`` (forward). No ring
therefore overflows and no limit is exceeded, and a queue with limit 2 and
nothing in it accepts two events in consecutive cycles. The partitions send
no room bits to the top.

Deadlock freedom
----------------

The scheduler stays free of deadlock by these properties of its paths and by
the configuration rules below.

* Releases have their own room bit at each producer port, their own queue and
  their own lane into the partition, and never need ring room. A consumer's
  window therefore always frees once it releases.
* Forward enqueues need no credit and beat every new event in their
  partition, and a forward virtual queue and slot never wait behind a new
  event. A new event without room holds back only the later new events of
  its own slot, and a new event without credit only its own virtual queue.
  A port's forwards into one group wait behind each other, which the rule of
  one forward hop per group (see Configuration rules) keeps free of
  deadlock, since the forwards' target queues then drain by releases
  alone.
* A forward's release half frees the consumer's window as soon as the forward
  is accepted, before its enqueue half is written.
* Flow decrements of releases are credit controlled from the top, those of
  atomic forwards are checked by the partition against their own entries,
  and decrements take the flow table first once four wait, so a release is
  never refused or lost.
* A fresh atomic flow binds only to a consumer with room, so no flow is pinned
  to a consumer whose window never opens.
* A forward that waits for ring room presses its target queue, which then
  ranks above every level in picks, at dispatch and in the hold buffer. Picks
  of other queues leave the hold buffer's last entry free, since they stop at
  ``HOLD_DEPTH`` - 1 entries held or in flight, and the pressed queue is
  eligible while one entry is free. Each pick of the pressed queue lets a
  waiting forward into its ring, whose release half frees a window, and the
  pressed queue's events take freed windows first. The later stage therefore
  drains whatever ranks above it and however many events are held for
  closed windows.

Configuration rules
-------------------

Software must follow these rules.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - reason
   * - Let forwards go only to queues of a later stage, so that forwards never
       loop between queues.
     - With a loop, consumers can hold events for two full rings that each
       wait for the other's forwards.
   * - Forward at most once within a group: a queue that receives forwards
       must not be a source of forwards into its own group. An event moves on
       to a third stage by a release and a new event.
     - A port's forwards into one group share one virtual queue and one slot,
       so a forward that waits for a full second-stage ring holds back the
       port's forwards to a third-stage queue with room. The consumers that
       hold the second stage's events then wait on those forwards, and the
       second stage never drains.
   * - Make every queue that receives forwards a parallel queue (atomic flag
       0) with a higher priority (lower level) than every queue that forwards
       into it.
     - An atomic queue that receives forwards of the flows it shares with its
       feeders can send those flows only to their pinned consumer, whose
       window may be full of feeder events that wait to forward into it. A
       higher priority lets the later stage take freed windows ahead of its
       feeders' next events, so forwards seldom wait for its ring, and one
       that waits presses the queue (see Deadlock freedom).
   * - Give every consumer a window of at least 1 where atomic flows are in
       use.
     - A flow pinned to a consumer waits for that consumer's window.
   * - Write a pool only while its producer has no new event for that group
       in the block, and only after ``prod_ready`` has risen following a core
       reset or an MBIST run.
     - A write wins over a decrement or a return, a credit still out would
       later return into the written value, and pools are held at
       ``POOL_RESET`` while their partition is busy.
   * - Keep each pool plus its producer's credited events in that group below
       65,536.
     - Pools wrap and do not saturate.
   * - Change a queue's atomic flag only while the queue is empty and none of
       its events is held by a consumer.
     - The flag is read at the pick, so a change with events outstanding can
       send one flow's events to two consumers.
   * - Read a register back after writing it before relying on the new value.
     - A write takes effect before the response to any later read is sent.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 10 20 54

   * - SDC clock
     - port
     - modes
     - period
   * - ``core_clk``
     - ``clk``
     - func, mbist
     - 1.1198 ns (893 MHz)
   * - ``scan_clk``
     - ``clk``
     - shift, capture
     - 5 ns (200 MHz)
   * - ``tck``
     - ``tck``
     - func, mbist
     - 20 ns (50 MHz), asynchronous to ``core_clk``
   * - ``scan_tck``
     - ``tck``
     - shift, capture
     - 5 ns, in phase with ``scan_clk``

Setup uncertainty is 34 ps and hold uncertainty 8 ps on every clock. Setup and
hold close in every mode at the slow corner (SS, 0.63 V, 100 C) and at the fast
corner (FF, 0.77 V, 0 C), with a derate of 5% on cells and nets and 10% on the
typical-only macro models. In shift and capture the tester drives ``clk`` and
``tck`` with the same 200 MHz clock. The block has no clock mux. Crossings
between ``tck`` and ``core_clk`` pass through two-flop synchronizers behind a
wrapper.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 18 14 54

   * - mode
     - ``test_mode``
     - ``scan_en``
     - notes
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan chains shift, asynchronous resets held inactive
   * - capture
     - 1
     - 0
     - capture at the scan clock, core reset straight from ``rst_n``
   * - mbist
     - 0
     - 0
     - as func, with the memory test muxes on the controllers' side

No port selects the memory test muxes. A controller switches them while it
runs, and both sides of each mux are timed in func, so the mbist mode is
timed with the func case analysis.

Resets
------

``rst_n`` asserts the core reset asynchronously, and a two-stage synchronizer
releases it. A registered copy goes to each partition, which registers it
again at its pin and drives its synchronous resets from that copy, so the
reset acts in a partition one cycle after it reaches the pin. A partition's
``busy`` output resets to 1. In ``test_mode`` the core reset comes straight from
``rst_n``. ``trst_n`` resets the TAP asynchronously. The flops with an
asynchronous reset (the TAP controller and the reset synchronizers) are
``DFFASRHQNx1`` with a scan mux in front.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - source
     - acts on
   * - core
     - ``rst_n``
     - every ``core_clk`` flop of the top and, two registered stages later,
       of the partitions, followed by clearing the flow tables. The start
       bits on the ``core_clk`` side keep their values.
   * - TAP
     - ``trst_n``, or Test-Logic-Reset
     - the TAP controller, its instruction register and its start bits

A reset of one domain leaves the other domain running. The outcome of each
reset alone in mid-traffic, and of an access in the first cycle after it, is
given in the interface document (*Event scheduler interface*, section Resets
and MBIST in mid-traffic).

Test
====

The test architecture follows the scheme of *A design-for-testability scheme
for a low-power system-on-chip* (Computer Engineering, 2014, no. 3): one BIST
controller per memory group sharing one fail flag, with March and
checkerboard patterns (section 3.3), BIST control and status through a data
register of the TAP (sections 3.3 and 3.4), and scan chains of balanced length
that may cross clock domains (section 3.5). The controllers here run in
parallel rather than in series, use March C-, and the TAP has no boundary
scan register.

Scan
----

Every flop is scanned. Flops are mapped to ``DFFHQNx1`` and swapped to
``SDFHx1`` after the floorplan, and the chains are stitched by location after a
first global placement. ``SDFHx1`` has only an inverted output, so the data
inverts at every flop, and the chain order file gives the polarity of each
flop. The falling-edge ``tdo`` flop is ``SDFLx1`` at the head of its chain.
Flops with an asynchronous reset are ``DFFASRHQNx1`` behind a scan mux, and
their resets stay inactive during shift. A partition's chains use its own
``scan_in`` and ``scan_out`` ports. Of the top chains, 32 each pass through one
partition chain and the others hold top flops only. Chains hold at most 1,000
flops and lie within 5% of each other in length. A lockup latch (``DLLx1``,
clocked by the launching segment's clock) goes wherever a chain passes between
a partition and the top and between ``core_clk`` and ``tck`` flops. Clock gates
are ``ICGx1`` behind a wrapper with the test enable on ``scan_en``. ``scan_en``
is distributed by a buffer tree.

MBIST
-----

There are five controllers, one in each partition for its five macros and one
at the top for the eight ingress macros. Each runs March C- (10N) and then a
checkerboard (4N) on all its macros in parallel. The checkerboard writes
0x5555_5555_5555_5555 to even and 0xAAAA_AAAA_AAAA_AAAA to odd addresses,
reads them, then does the same with the inverse. Each controller keeps one
sticky fail flag, which is final one cycle before done rises. Done stays high
until the next start. A controller starts on a rising edge of its start bit
and ignores an edge while it runs. Its edge register resets to 1, so a start
bit left high through a core reset does not rerun the test.

A run over a macro of 2\ :sup:`A` words takes 14 x 2\ :sup:`A` + 4 cycles,
1,796 cycles in a partition and 900 at the top. A run of all five controllers
therefore takes about 1,800 cycles of ``core_clk`` plus the TAP scans around
it, far below the limit given in Verification figures.

The test muxes sit inside the SRAM wrappers, in front of the wrapper's one
set of request registers, so every macro input comes straight from a flop.
Every macro output goes to a register through little logic, because the read
takes about 240 ps of the 1,120 ps cycle with the derate of the typical-only
model. A wrapper read issued in cycle t returns data in cycle t+2 (request
register, then macro). In functional mode the wrapper bypasses a read of a
word written in the same cycle, decided from the registered macro inputs. In
test mode reads return the old word. Each of the macro's two clock pins lies
behind a clock gate of the wrapper, enabled by the registered read or write
enable, so the macro is clocked only on the edges that read or write it; the
gates' test enable is ``scan_en``.

The top counts a partition's test as running from the start edge it passes to
the partition until the partition's done rises, and its own test while its
controller runs. It drives each partition's ``mbist_start`` from a register
that is low during a core reset and falls with the synchronized start bit. The
register rises only when that bit is low in one cycle after the reset and high
in the next while no test of the partition is counted, so a start bit left
high through a core reset gives no edge. The earliest such edge reaches the
partition's controller one cycle after the controller leaves its own reset, and
the top counts each test from before the controller starts until three cycles
after it finishes. Every edge that the top passes on therefore starts the
controller, and a start edge in those three cycles is ignored like one during
the run. While any test runs, ``prod_ready`` is low and the top clears its
ingress state. It drives ``flush`` to every partition whose own controller is
not running, and such a partition clears its queue state as a testing
partition does. Every partition is then busy, so the top also returns every
pool to ``POOL_RESET`` and every release-lane credit count to
``DECREMENT_QUEUE_DEPTH``. The configuration
registers of the top and the partitions keep their values. After the run,
each partition clears its flow table, and ``prod_ready`` rises once no
partition is busy. Events already in the top's consumer output buffers, or
sent to them by a partition before its flush, are not cleared and leave on the
consumer ports during or after the run. The
outcome is given in the interface document (*Event scheduler interface*,
section Resets and MBIST in mid-traffic).

TAP
---

The IEEE 1149.1 TAP has a 4-bit instruction register, ``IDCODE`` (selected
after reset), ``MBIST`` and ``BYPASS``. The ``MBIST`` data register holds the
start, done and fail bits of the five controllers. Start bits reach
``core_clk`` through two-flop synchronizers without reset, and done and fail
reach ``tck`` the same way. Registers update on the rising edge of ``tck``
that leaves Update-DR or Update-IR, and Test-Logic-Reset clears the start
bits. ``tdo`` changes on the falling edge of ``tck`` and is driven in every
state. The codes and the register layout are given in the interface document
(*Event scheduler interface*, section TAP).

Floorplan
=========

The die is 223.1 x 318.4 um (0.0710 mm\ :sup:`2`). The four partitions sit in
a 2x2 array with 12 um channels between them and at the die edges. Each
partition is 93.5 x 141.2 um, sized for 52% utilization with the growth that
clock tree, hold and port buffers bring, with all its pins on the vertical
edge that faces the central channel. The west partitions are placed R0, so
their pin edge is the east edge of the partition layout, and the east
partitions are mirrored (MY).

The ingress macros stand in a column in the west channel, mirrored so that
their pins face east toward the producer logic, with port 0 at the north.
The port logic spreads from there into the west, north, south and middle
channels, and the port bus registers of each row sit on the way to that row's
pins. The consumer output buffers and the egress allocator line the east
channel, and the boundary registers and release lanes sit in the central
channel beside the partitions' pins. The TAP and the test pins sit at the
south end of the central channel, and ``clk`` and ``rst_n`` enter at its north
end. Each of the nine channel pieces (the three vertical channels and the
three horizontal ones on each side of the central channel) carries a partial
placement blockage at 40% density during placement, which holds every
channel under half filled with cells; repair places its buffers after the
blockages are removed.

.. list-table:: Pin edges of the top
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - ``prod_valid``, ``prod_ready``, ``prod_event``, ``prod_room_new``,
       ``prod_room_forward``, ``prod_room_release``, ``prod_room_config``
   * - east
     - ``cons_valid``, ``cons_ready``, ``cons_event``
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - north, centre
     - ``clk``, ``rst_n``

In a partition the five 128x64 macros (8.36 x 33.6 um, pins on their left
edge on M4) do not fit one column of 127 um, so they stand in two columns
along the edge away from the pins, oriented so that their pins face the logic.

Partitions route on M1 to M6 and leave half of the M6 tracks free in
horizontal bands for the top's crossbar wires. The top routes on M1 to M7
with M7 free over the partitions, and M8 and M9 carry power only.

Power
=====

The block has a single supply. Partitions have M1 and M2 rails and M5 and M6
straps, with M5 straps over the 128x64 macros, and their supply pins on M6
clear of the reserved bands. The top adds M7 straps and wide M8 and M9 straps,
fed from bumps on a 50 um grid over the whole block, VDD and VSS alternating.

The static drop limit is 3% per rail at 1.25 times the full-load power of the
workload, which is 3 / 1.25 = 2.4% at full load. The drops of the two levels
add, so the top takes 1.8% and each partition 0.6%. Each SRAM macro counts
3 mW while active, 84 mW for the 28 macros. The macros' timing model adds
1.345 pJ on each edge of each of its two clock pins, 4.8 mW a macro if it were
clocked on every cycle, so the wrappers gate each clock pin with its access
enable. At about 160 mW on
0.071 mm\ :sup:`2` the block runs near 2.3 W/mm\ :sup:`2`, so the grid is
designed for the drop and not taken from the platform. SLVT cells are at most
28% of all cells.

Verification figures
====================

The self-checking testbench drives the top from the interface document and
prints the figures below. Figures that rest on the typical-only SRAM models
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - figure
     - run
     - target
   * - ``FIGURE enqueue_gevents_per_s``
     - ``capacity``: saturated producers whose targets rotate over the
       groups, forwards circulating through parallel queues, consumers
       always ready, windows at their reset value; transfers over 50,000
       cycles, with the change of the events held between the producer pins
       and the partitions bounded from the ports at both ends
     - at least 3.57
   * - ``FIGURE dequeue_gevents_per_s``
     - ``capacity``, as above
     - at least 3.57
   * - ``FIGURE workload_gevents_per_s``
     - ``workload``: rated traffic, all producers at rate, random queues and
       flows, which also gives the activity for power. Events dispatched per
       second.
     - reported, 2.38 offered
   * - ``FIGURE idle_latency_cycles``
     - ``latency``: one event into an empty queue with an idle consumer,
       cycles between the transfer at the producer pins and the first cycle
       valid at the consumer pins. The run also holds a lone event beside an
       event held for another, full consumer to the same limit, and checks
       that a held bound event takes its consumer's next window ahead of a
       lower priority that reaches dispatch as the window opens.
     - at most 20
   * - ``FIGURE config_read_worst_cycles``
     - ``config``: cycles from a read's transfer, or from the previous
       response if later, to its response, less the cycles in which
       consumer port 0 is not ready
     - the read bound of the interface document
   * - ``FIGURE mbist_cycles``
     - ``mbist``: all controllers started and read through the TAP
     - under 50,000

Random saturated traffic loses a few percent of capacity to allocation
collisions between producers, which is why capacity is measured on rotating
targets. The other runs check behaviour.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``resets``
     - core reset and TAP reset each alone in mid-traffic, an access in the
       first cycle after each, a core reset after MBIST with the start bits
       left high, one partition's controller in traffic
   * - ``deadlock``
     - full rings, exhausted pools and stalled consumers together, releases
       and a config write behind a blocked new event on the same port, the
       two-stage flow of the configuration rules over six seeds, an event
       held for one full consumer beside a later stage that idle consumers
       can drain, a third queue above a later stage whose forwards wait,
       held events of a pressed queue that take an opened window ahead of
       held events of a higher priority, and two picks of a pressed queue in
       consecutive cycles with seven events held for closed windows
   * - ``limits``
     - a chain of eight queues of limit 2 over the four groups, each group
       forwarding once and passing its events to the next group by a release
       and a new event, two events into an empty queue of limit 2 in
       consecutive cycles, a limit written above the ring depth, a forward
       into a full ring in every partition, eight ports into one partition
       each served at least half its share, one producer at full rate into
       one group with new events alone and with new and forward events mixed
       (reported as ``FIGURE single_group_events_per_cycle`` and
       ``FIGURE single_group_mixed_events_per_cycle``)
   * - ``atomic``
     - all-atomic traffic at saturation in every partition with every flow
       unpinned at the end, a forward held in its slot behind a full ring
       while a new event of its flow arrives, fresh flows parked unbound
       and released into one consumer once it opens, a burst of atomic
       releases and forwards into one partition that fills its
       flow-decrement queue, each followed by a probe that every flow is
       unpinned,
       one flow filling a window of 31, pinned flows beside parallel queues
       at equal weight, whose queue numbers differ in one bit, a full hold
       buffer, a hold entry freed between two events of one queue, a fresh
       flow while no consumer has room and some windows are 0
   * - ``bypass``
     - back-to-back events into a queue of one
   * - ``egress``
     - consumers not ready in random cycles, a read response behind a
       full buffer on port 0, whose consumer takes the head in a chosen
       cycle and then stalls one cycle, answered in the exact cycle that
       the departures allow, and a consumer that stalls with its buffer
       full beside a ready consumer of the same partition, which must take
       a window of events in every 100 cycles
   * - ``config``
     - every register written and read back, every pool with its own value, concurrent updates of pools,
       limits, weights and windows, drops of every kind and a saturating
       ``drop_count``, config reads under traffic, the shares of weighted
       round robin against the reference model up to a weight of 130, and
       each queue's count in every window of arrivals within the range that
       the scheduling rule gives, widened by the 29 picks by which an
       arrival can lead or trail its pick, and a lone event of a lower
       priority that waits while a higher one stays backlogged
   * - ``mbist``
     - MBIST through the TAP, MBIST entered in mid-traffic, the top's
       controller alone in traffic, traffic after the run, a core reset with
       the start bits left high, instruction decoding and TAP resets
   * - ``random``
     - random traffic and configuration with a core reset in the middle,
       forwarding at most once within a group

The scoreboard checks every dispatched event against the reference model, and
at the end of every run it asserts that every pool total and window count is
conserved.
