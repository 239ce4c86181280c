=======================================
Event scheduler chip integration notes
=======================================

``evsched`` is a hard block of 204.4 x 289.8 um in ASAP7 that schedules
events between eight producer ports and eight consumer ports of the DPU
fabric at 893 MHz. It contains four ``qgroup`` partitions and 28 SRAM macros,
has a single supply, and is tested by full scan and by MBIST through its own
IEEE 1149.1 TAP. Its ports, formats and registers are specified in the
interface document (*Event scheduler interface*), and its design in the
specification (*Event scheduler specification*).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 46

   * - port
     - source
     - frequency
     - notes
   * - ``clk``
     - chip core clock tree in func and mbist, tester scan clock in shift
       and capture
     - 893 MHz, 200 MHz in scan
     - Enters at the centre of the north edge. The block has no clock mux, so
       the chip selects the scan clock ahead of the pin.
   * - ``tck``
     - chip JTAG clock, tester scan clock in shift and capture
     - 50 MHz at most, 200 MHz in scan
     - Asynchronous to ``clk`` in func and mbist. In shift and capture it
       must be the same clock as ``clk`` and in phase with it.

The event port budgets (500 ps in and out) are taken against the mean clock
arrival at the block's port registers. The chip's clock tree must deliver
``clk`` to the DPU flops on the other side of these ports balanced against the
insertion delay that the block's Liberty view reports for ``clk``. The TAP
pins have 40% of the ``tck`` period on each side, against the pin.

Reset sequence
==============

#. Hold ``rst_n`` and ``trst_n`` low at power-up with ``clk`` running. Keep
   ``rst_n`` low for at least 8 cycles of ``clk``, because the partitions
   take their reset synchronously from a registered copy.
#. Release ``trst_n`` while ``tms`` is high, so the TAP stays in
   Test-Logic-Reset. Where the chip does not use the TAP in mission mode it
   may keep ``trst_n`` low and ``tck`` stopped.
#. Release ``rst_n``. It may be released at any time, since the block
   synchronizes the release.
#. Wait for ``prod_ready``. It rises once the flow tables are cleared, within
   150 cycles of the release.
#. Configure the block with config packets on producer port 0. Read the
   ``id`` register (0x4556_5320 with 32 queues per partition) and read back
   the last register written before traffic starts.
#. Start traffic.

A core reset alone may be applied at any time, held for at least 8 cycles as
at power-up. It loses every event in the block and returns every register to
its reset value, and the sequence then continues from step 3. A TAP reset
alone does not disturb traffic.

Duties of the DPU
=================

The consumer rules of the interface document (*Event scheduler interface*,
section Consumer rules) bind the DPU fabric. In short, consumer k answers
every event it receives with exactly one release or forward, sent through
producer port k in the order received from each partition. Producers offer a
transfer only while ``prod_ready`` and the room bit of its path are high,
since a transfer without room is dropped and counted. After a core reset or an
MBIST run the DPU discards every event dispatched before it and sends no
release or forward for those events. Software follows the configuration rules
of the specification (*Event scheduler specification*, section Configuration
rules). It configures the block again after every core reset, and writes the
pools again after every MBIST run.
Config read responses arrive on consumer port 0 as op 3 and must be taken
like events.

MBIST through the TAP
=====================

MBIST runs in the mbist mode (``test_mode`` 0, ``scan_en`` 0) with ``clk`` at
893 MHz and ``tck`` at up to 50 MHz. Traffic should be stopped first, because a
run clears every event in the partitions and the ingress queues and returns the
pools to ``POOL_RESET``. Events already in the consumer output buffers still
leave during the run, and the DPU discards them. A run keeps every other
configuration register, also in a partition whose controller is not started,
which the top flushes for the duration of the run. Data registers shift bit 0
first.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - TAP action
     - result
   * - 1
     - ``trst_n`` low, or five ``tck`` cycles with ``tms`` high
     - Test-Logic-Reset, ``IDCODE`` selected
   * - 2
     - data register scan of 32 bits
     - 0x10E5_C001 shifted out (with the manufacturer field set at
       integration)
   * - 3
     - instruction scan of 1000 (``MBIST``)
     - 0101 shifted out
   * - 4
     - data register scan of 15 bits with bits 4:0 at 00000
     - start bits low, so that the next write is a rising edge
   * - 5
     - data register scan with bits 4:0 at 11111
     - all five controllers start, ``prod_ready`` falls
   * - 6
     - data register scans with bits 4:0 kept at 11111, repeated until bits
       9:5 read 11111
     - every controller done. Writing 0 and then 1 to a start bit during
       polling would start that controller again.
   * - 7
     - read bits 14:10 of the last scan
     - 00000 passes. Bit 10+i names a failing controller (0 to 3 the
       partitions, 4 the top).
   * - 8
     - wait for ``prod_ready`` and write the pools again
     - the flow tables are cleared after the run

A partition controller takes about 1,800 cycles of ``clk`` (14 passes over
128 words) and the top controller about 900. One 15-bit data register scan
takes about 20 ``tck`` cycles, or about 360 cycles of ``clk``. The whole
sequence therefore takes a few thousand cycles of ``clk``, against the limit of
50,000.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks and resets
   * - shift
     - 1
     - 1
     - ``clk`` and ``tck`` from one 200 MHz scan clock, in phase. ``rst_n``
       and ``trst_n`` held high.
   * - capture
     - 1
     - 0
     - the same clock, core reset taken straight from ``rst_n``
   * - func, mbist
     - 0
     - 0
     - functional clocks

The block has ``SCAN_CHAINS_TOP`` chains on ``scan_in`` and ``scan_out`` at the
south edge, each holding at most 1,000 flops with lengths within 5% of each
other. Of these, 32 pass through one partition chain each, and the others hold
top flops only. Lockup latches sit where a chain crosses between a partition
and the top or between ``core_clk`` and ``tck`` flops. The scan flops have only
an inverted output, so data inverts at every flop. The chain order file gives,
for every chain, its ports, its flops in shift order and the polarity of each.
The scan ports have 2.5 ns on each side at the 5 ns scan clock, against the
pin. In capture every other port is timed the same way. The event pins then
need about 250 ps of hold beyond the pin at the fast corner, which this layout
does not provide (*Event scheduler design review*, row l): until it does, the
chip must hold the event pins of the block steady for that long after the
capture edge.

Hand-off views
==============

``make handoff`` builds these views for both levels from the final routed
databases and collects them under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - ``evsched`` with the four ``qgroup`` instances, and ``qgroup`` alone
   * - LEF
     - abstracts of ``evsched`` and ``qgroup`` with pins and obstructions
   * - Liberty
     - timing views of both levels at the slow corner (SS, 0.63 V, 100 C),
       the typical corner and the fast corner (FF, 0.77 V, 0 C), each written
       in a session with that corner alone, from constraints without port
       drivers. Arcs through the SRAM macros rest on typical-only models and
       are estimates.
   * - netlists
     - synthesized and final netlists of both levels, the final ones with
       scan chains and lockup latches
   * - SPEF
     - parasitics of the final layout of each level, from the kit's one set
       of extraction rules. The top's is not written while its routed layout
       holds shorts.
   * - SDC
     - constraints of each level for the modes func, shift, capture and mbist
   * - chain order
     - every scan chain with its ports, flops in order and polarity
   * - TAP codes
     - instruction register length and capture value, instruction codes,
       ``IDCODE`` value and the ``MBIST`` register layout

Power supply and bumps
======================

The block has one supply, VDD and VSS, at a nominal 0.7 V (0.63 V at the slow
corner). It is fed from package bumps on a 50 um grid over the whole block,
VDD and VSS alternating, which land on the block's M9 straps. The outline
holds 24 bump sites (4 by 6). The block's drop analysis takes a 16 um pad
at each bump, touching the M9 straps of its net under it along its whole
width; a chip that lands smaller pads, or fewer, should expect more drop. The block's
full-load power is estimated at about 140 mW, of which the 28 SRAM macros take
84 mW at 3 mW each; the workload run gives the measured activity, and on it the
routed block drew 146.8 mW (run R14). The macros' clocks are gated by their
access enables, so a chip-level power analysis needs the macros' activity and
not a fixed clock toggle on them. The
block's static-drop budget of 3% at 1.25 times full-load power (2.4% at full
load) starts at the bumps, and the chip keeps the drop of the package and the
bumps outside it.

Placement
=========

The block is placed with its west edge toward the producer side of the DPU
fabric and its east edge toward the consumer side, because the 500 ps port
budgets assume that the fabric is close. The test pins are on the south edge,
and ``clk`` and ``rst_n`` at the centre of the north edge. The block uses M1 to
M9, with M8 and M9 for power, so the chip routes no signal over it. A rotated
or mirrored placement moves the pin edges, and the fabric must then follow
them to keep the port budgets.
