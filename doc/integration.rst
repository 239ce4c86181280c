=======================================
Event scheduler chip integration notes
=======================================

``evsched`` is a hard block of 223.1 x 318.4 um in ASAP7 that schedules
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

The event port budgets are taken against the mean clock arrival at the
block's port registers. The chip's clock tree must deliver ``clk`` to the DPU
flops on the other side of these ports balanced against the insertion delay
that the block's Liberty view reports for ``clk``.

Modes and port budgets
======================

The block is timed in four modes, each with its own constraints (``func``,
``shift``, ``capture`` and ``mbist`` in the hand-off). The mbist mode uses the
functional settings, because the controllers switch the memory test muxes
themselves and no port marks a memory test. Clock uncertainty is 34 ps for
setup and 8 ps for hold on every clock.

.. list-table:: Clocks by mode
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - period
   * - func, mbist
     - 0
     - 0
     - ``core_clk`` on ``clk``, ``tck`` on ``tck``
     - 1,119.8 ps and 20 ns, asynchronous to each other
   * - shift
     - 1
     - 1
     - ``scan_clk`` on ``clk``, ``scan_tck`` on ``tck``
     - 5 ns, one clock in phase on both pins
   * - capture
     - 1
     - 0
     - as in shift
     - 5 ns

.. list-table:: Port budgets by mode (time outside the block, minimum and maximum)
   :header-rows: 1
   :widths: 30 18 18 34

   * - ports
     - modes
     - budget
     - reference
   * - ``prod_*``, ``cons_*``
     - func, mbist
     - 0 to 500 ps
     - mean clock arrival at the block's registers
   * - ``tms``, ``tdi``, ``tdo``
     - func, mbist
     - 0 to 8 ns (40% of ``tck``)
     - ``tck`` at the pin
   * - ``scan_*``, ``test_mode``
     - func, mbist
     - 0 to 2.5 ns
     - ``core_clk`` at the pin
   * - ``prod_*``, ``cons_*``
     - shift, capture
     - 0 to 2.5 ns
     - mean scan clock arrival at the block's registers
   * - every other port
     - shift, capture
     - 0 to 2.5 ns
     - scan clock at the pin, ``tdo`` against its falling edge
   * - ``rst_n``, ``trst_n``
     - func, mbist
     - one ``core_clk`` period, and 12 ns
     - see Timing exceptions

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every port carries a
4 fF load. Cell and wire delays are derated by 0.95 (early) and 1.05 (late),
and the register files by 0.90 and 1.10, because they have a typical view
only.

Inside the top, each ``qgroup`` partition has 670 ps of the cycle outside its
pins in func and mbist, and 2.5 ns against the mean scan clock arrival in the
scan modes.

Timing exceptions
=================

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - exception
     - modes
     - reason
   * - ``set_max_delay`` 1,119.8 ps between ``tck`` and ``core_clk``, both
       ways, clock latency ignored
     - func, mbist
     - The MBIST start bits enter ``core_clk`` and the done and fail bits enter
       ``tck`` through two-flop synchronizers. One ``core_clk`` period lets
       the first stage settle within a cycle and keeps fail within a period of
       done, so fail is never seen after done.
   * - ``set_false_path -hold`` between ``tck`` and ``core_clk``, both ways
     - func, mbist
     - The clocks are asynchronous and the synchronizers resolve the
       crossings.
   * - ``set_max_delay`` 1,119.8 ps from ``rst_n`` to the reset
       synchronizer's flops, no hold check
     - func, mbist
     - ``rst_n`` asserts asynchronously and the reset synchronizer resolves its
       release. The bound replaces recovery and removal. The pin's path into
       the test-mode select carries nothing while ``test_mode`` is 0.
   * - ``set_max_delay`` 12 ns from ``trst_n``, no hold check
     - func, mbist
     - The asynchronous TAP reset gets the 60% of the ``tck`` period that
       ``tms`` and ``tdi`` get inside the block.
   * - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
     - func, mbist
     - No register uses the scan data while ``scan_en`` is low, and the tester
       reads ``scan_out`` only in the scan modes. The hold checks stay.
   * - ``set_case_analysis`` 0 on ``test_mode`` and ``scan_en``
     - func, mbist
     - Functional mode.
   * - ``set_case_analysis`` 1 on ``test_mode``
     - shift, capture
     - Scan mode. ``test_mode`` selects the core reset pin. ``scan_en`` stays
       free, so its paths are timed against its budget in both modes.
   * - ``set_multicycle_path`` 2 (setup) and 1 (hold) from ``scan_en`` to the
       falling edge of ``scan_tck``
     - shift, capture
     - The tester changes ``scan_en`` only in a scan cycle without a clock
       pulse (see Scan test). The falling-edge ``tdo`` flop samples at the end
       of the 2.5 ns budget, so it takes the new value at the next pulse.
   * - ``set_case_analysis`` 1 on ``trst_n``
     - shift, capture
     - The tester holds ``trst_n`` high, so the TAP keeps its scan-loaded
       state. Its release would reach the falling-edge ``tdo`` flop with no
       time left after the 2.5 ns budget.
   * - ``tdo`` output delay against the falling edge of ``scan_tck``
     - shift, capture
     - ``tdo`` leaves on the falling edge, and the tester strobes it on the next
       falling edge, because a rising-edge strobe would leave no time after
       the budget.

The layout closes all modes in one pass. Its own constraints define both
pairs of clocks as physically exclusive and leave out the paths from
``test_mode``, which every mode holds by case analysis, and from ``trst_n``,
which has its own bound in func and mbist and is held in the scan modes.
These constraints are not part of the hand-off.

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
pools to ``POOL_RESET``. Events already in the consumer output buffers, or
sent to them by a partition before its flush, still leave during the run, and
the DPU discards them. A run keeps every other
configuration register, also in a partition whose controller is not started,
which the top flushes for the duration of the run.

The instruction register has 4 bits and captures 0101. Data and instruction
registers shift bit 0 first.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 12 68

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x10E5_C001 with the manufacturer field set at integration,
       selected after a TAP reset
   * - ``MBIST``
     - 1000
     - 15 bits, below
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit, captures 0

.. list-table:: MBIST data register (bit 0 nearest ``tdo``)
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 4:0
     - start
     - Written on Update-DR. A rising bit starts its controller, and
       Test-Logic-Reset clears all five.
   * - 9:5
     - done
     - Captured on Capture-DR through two-flop synchronizers. High once the
       controller has finished, until its next start.
   * - 14:10
     - fail
     - Captured like done. Sticky, and final one ``core_clk`` cycle before
       done rises.

Bit i of each field belongs to controller i. Controllers 0 to 3 are those of
``u_qgroup0`` to ``u_qgroup3``, each testing its partition's five
``fakeregfile_128x64`` macros, and controller 4 is the top's, testing the
eight ``fakeregfile_64x64`` ingress macros.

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
     - ``IDCODE`` shifted out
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
     - 00000 passes
   * - 8
     - wait for ``prod_ready`` and write the pools again
     - the flow tables are cleared after the run

Every controller runs March C- and then a checkerboard on all its macros in
parallel, 14 operations a word. A partition controller takes 1,800 cycles of
``clk`` from its start pin to its done pin (128 words), as measured on the
final ``qgroup`` netlist in runs R17 and R20, and the top controller about 900
(64 words). On the assembled final netlists of run R20 (release 1.0) the sequence from the scan
that starts all five controllers until bits 9:5 read 11111 took 2,500 cycles
of ``clk`` with six polling scans, against the limit of 50,000.

March C- writes and reads whole words of zeros and ones in ascending and
descending address order. It finds stuck-at and transition faults of every
bit, address decoder faults, and coupling faults between bits of different
words, whatever their order. Because every bit of a word holds the same value
in March C-, the checkerboard follows. It writes 0x5555_5555_5555_5555 to even
and 0xAAAA_AAAA_AAAA_AAAA to odd addresses, reads them, and repeats with the
inverse, so that neighbouring bits and neighbouring words hold opposite
values. It finds shorts and coupling between bits of one word and between
adjacent words.

A fail is located to its controller by the fail bit, and so to one partition
or to the top's ingress macros. A controller keeps one fail flag for all its
macros, so a fail names the controller and not the macro. In run R17 a stuck
bit or a coupling fault in one macro of ``u_qgroup2`` raised bit 12 alone, and
in one ingress macro bit 14 alone.

Scan test
=========

Every flop of the block is on a scan chain. The scan flops have only an
inverted output, so data inverts at every flop. A lockup latch (``DLLx1``)
sits where a chain passes between a partition and the top and between
``core_clk`` and ``tck`` flops, and it neither inverts nor adds a shift cycle.

To enter scan, hold ``rst_n`` and ``trst_n`` high, set ``test_mode`` to 1, and
drive ``clk`` and ``tck`` from one scan clock of at most 200 MHz (5 ns), in
phase. ``scan_en`` high selects shift and ``scan_en`` low selects capture.
The tester changes ``scan_en`` in a scan cycle without a clock pulse, 0 to
2.5 ns after that cycle's edge, and leaves one such cycle between the last
shift pulse and the capture pulse and one after the capture pulse. The block
has no clock mux, so the chip selects the scan clock ahead of both pins.
``tck`` must run with ``clk`` in both scan modes, because the TAP's flops are
on the chains.

In test mode the core reset comes straight from ``rst_n``, because a select
built from cells passes the reset synchronizer's two flops. Each partition
takes the reset through its own input register, so a core reset pulse in
capture acts one scan clock later in the partitions than in the top.
``trst_n`` must stay high throughout, since the scan modes are timed with it
held (see Timing exceptions). The flops with an asynchronous reset keep their
reset inactive while ``scan_en`` is high.

Shift and capture are timed at the 5 ns scan clock, with the port budgets
given in Modes and port budgets. ``scan_in`` is sampled on the rising edge.
``scan_out`` changes after the rising edge and is strobed before the next
one. ``tdo`` changes on the falling edge of ``tck`` and is strobed on the next
falling edge. The event pins count from the mean clock arrival, which lies
about 250 ps after the pin's edge at the fast corner, so the chip holds them
steady for that long after the capture edge (*Event scheduler design review*,
row l).

The chain order file of each level (``qgroup_chains.txt``,
``evsched_chains.txt``) lists, for every chain, its ``scan_in`` and
``scan_out`` ports, its length in shift cycles and the polarity at
``scan_out``, and then its members in shift order from ``scan_in``. A member
is a flop (name, clock port, active edge and the polarity of the bit at its
scan input), a lockup latch (``lockup``, name and clock port) or, in the
top's file, a partition chain (instance/chain, clock port, ``partition`` and
polarity), whose flops are those of that chain in ``qgroup``'s file. A
polarity is ``true`` where the bit equals the one driven on ``scan_in`` and
``inverted`` otherwise. The file is traced from ``scan_in`` to ``scan_out`` in
the routed database. The gate-level scan shift check shifts every chain of
the final netlist against its stated length and polarity, and compares its
members in order, each with its polarity, with the chains traced in that
netlist.

.. list-table:: Chains (run R20, release 1.0)
   :header-rows: 1
   :widths: 14 12 24 50

   * - level
     - chains
     - length (cycles)
     - contents
   * - ``qgroup``
     - 8
     - 957 to 958
     - 7,657 flops on ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - ``evsched``
     - 40
     - 992 to 993
     - 9,073 top flops (86 of them on ``tck``), 32 partition chains and 33
       lockup latches on ``scan_in[39:0]`` and ``scan_out[39:0]``

The chain order files of run R22 are committed in ``doc/chains`` as the
test floor's reference; they are generated files and ``make handoff`` writes
them again.

Every chain is at most 1,000 cycles long and within 5% of the others. Each of
32 top chains passes through one partition chain, and the other eight hold
top flops only.

Hand-off views
==============

``make handoff`` builds the views of both levels of the layout of record, the
one that ``make signoff`` signs off, and collects them under
``build/handoff``, one folder a level, with ``manifest.txt``. Every view is
written from the routed database of its level, from which the layout flow
also writes the DEF and GDS that the sign-off run reads. The netlist, the
parasitics, the chain order and the constraints are written in one stage and
the LEF and Liberty in another, and each stage runs again whenever the routed
database changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS, DEF
     - ``evsched`` with the four ``qgroup`` instances, and ``qgroup`` alone,
       as the sign-off run reads them
   * - LEF
     - abstracts of ``evsched`` and of ``qgroup``, the latter as the top's
       layout uses it, with its pins and routing obstructions
   * - Liberty
     - timing views of both levels at the slow corner (SS, 0.63 V, 100 C),
       the typical corner and the fast corner (FF, 0.77 V, 0 C), each written
       in a session with that corner alone, from constraints without port
       drivers. Arcs through the SRAM macros rest on typical-only models and
       are estimates.
   * - netlist
     - the final netlist of each level with scan chains and lockup latches,
       without fill and tap cells
   * - SPEF
     - parasitics of the final layout at each corner. The kit has one set of
       extraction rules, so the three files of a level are the same. The
       top's routed layout of release 1.0 still holds 84 router violations
       (run R20; 21,079 in R15), and its parasitics are extracted with the
       138 layout faults that the extraction finds kept.
   * - SDC
     - the constraints of each mode (func, shift, capture, mbist), read on the
       extracted layout with propagated clocks and written out resolved, so
       that the port budgets refer to the register clock pin nearest the mean
       clock arrival at the slow corner. The top's are resolved with the
       partitions as views. Timed flat in run R17, on the first design's
       layouts, the partition's gave the worst slack of its own constraints
       within 0.7 ps, and the top's within 15.0 ps (func setup at the fast
       corner); this was not measured again on the release layouts.
   * - chain order
     - every scan chain with its ports, length, polarity and members in shift
       order (see Scan test)

Each line of the manifest gives a file's sha256, its name, the flow stage that
wrote it, and the commit and the state of the work tree (clean or modified)
when that stage ran. Its head names the commit at which the views were
collected and the sha256 of each routed database. The collection fails when a
view is missing, when a stage left no record of its commit, or when the
netlist and the DEF of a level do not hold the same instances apart from fill
and tap cells.

Partition views
---------------

The top's timing with each ``qgroup`` by its Liberty view is compared with
the top timed flat, with the partitions' netlists and parasitics, by
``make check-views-evsched``. For every corner and mode it takes the worst
setup and hold slack of two sets of paths found alike on both sides: the paths
into a partition, which end at its input pins in the view and at its
registers when flat, and the paths out of a partition through its output
pins. The report (``build/evsched/reports/view_timing.rpt``) lists each
difference, and the check fails when one exceeds 10 ps.

The margin is 10 ps, under a third of the 34 ps setup uncertainty and under
1% of the ``core_clk`` period. A correct view still differs from flat timing by
the interpolation of its delay and clock latency tables over slew and load.
On the release layouts of run R20
the largest difference over the three corners and four modes was 3.3 ps (48
comparisons, ``runs/r20-view-timing.rpt``); in run R17 the fast corner's view
timed at the slow corner differed by up to 224.6 ps, which the check's margin
catches.

Power supply and bumps
======================

The block has one supply, VDD and VSS, at a nominal 0.7 V (0.63 V at the slow
corner). It is fed from package bumps on a 50 um grid over the whole block,
VDD and VSS alternating, which land on the block's M9 straps. The outline
holds 35 bump sites (5 by 7). The block's drop analysis takes a 16 um pad
at each bump, touching the M9 straps of its net under it along its whole
width; a chip that lands smaller pads, or fewer, should expect more drop. The block's
full-load power is about 160 mW (162 mW at the rated workload in run R23), of which the 28 SRAM macros take
84 mW at 3 mW each; the workload run gives the measured activity, and the
routed block's power on it is given in the README with the run that measured
it. The macros' clocks are gated by their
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
