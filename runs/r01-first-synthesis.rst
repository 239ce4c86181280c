R01 First synthesis of both levels
==================================

Synthesis of the first complete RTL at the slow corner (RVT and LVT cells, macros as their Liberty views),
``make synth-qgroup synth-evsched`` on the working tree of the first RTL, before it was committed as ``a9dfd2c`` (the committed top already differs in its ingress and allocator), QUEUES = 32.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area (um2)
     - SLVT
     - worst slack, ideal clocks
   * - qgroup
     - 23,987
     - 5,862
     - 32
     - 4,753
     - 0%
     - 8 ps short
   * - evsched (qgroup as a black box)
     - 47,581
     - 12,088
     - 80
     - 8,975
     - 0%
     - 85 ps short

The partition lands on its estimate of 24,000 cells. The top is three times its estimate of 16,000 cells.
A synthesis that kept the top's modules apart gave these shares (cells, flops): the eight ingress ports
27,094 and 8,257, the enqueue allocator 13,046 and 1,040, the egress allocator with its buffers 5,026 and 1,241,
the remaining top logic about 5,500. The 64 virtual-queue head registers alone hold 4,096 flops, and the
allocator's per-head room lookups and 64-bit event multiplexers make up most of its cells.

QUEUES was swept in a scratch copy of the RTL (qgroup cells):

.. list-table::
   :header-rows: 1

   * - QUEUES
     - 16
     - 20
     - 24
     - 28
     - 32
     - 36
     - 40
     - 44
     - 48
   * - cells
     - 18,378
     - 19,766
     - 21,239
     - 22,660
     - 23,992
     - 25,638
     - 26,962
     - 28,447
     - 29,862

Decision: QUEUES stays at 32, nearest to 24,000 cells. The top's size goes to the second RTL round (allocator
structure, wrapper registers) and is listed as open against its estimate.
