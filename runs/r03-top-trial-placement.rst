R03 First placements of the top
===============================

The top's logic lives in 12 um channels around the four partitions. Two placements were read for what limits
it, with the qgroup abstract of R02.

The first (netlist of round one, 47,593 cells, scan ports widened in a scratch copy) overflowed on every
channel: 19,155 overflowing global-route edges, 42% of the die above capacity, worst 455% in the central
channel, worst slack -288 ps on core_clk. The second (round-two netlist, 43,866 cells, ``make -f flow/flow.mk
evsched-check``, about 60 s):

.. list-table::
   :header-rows: 1

   * - figure
     - round one
     - round two
   * - cells after placement
     - 73,129
     - 66,530
   * - overflowing global-route edges
     - 19,155
     - 484 (M6 242, M4 150, M2 66)
   * - worst gcell
     - 455%
     - 194%, at the south-east partition's ``enq_event`` pins
   * - core_clk worst slack at placement
     - -288 ps
     - -326 ps, inside the enqueue allocator

Channel fill after placement: west 26 to 28% (the ingress macros take 8.4 of its 12 um), central and east
61 to 66%, north and south 80 to 86%, corners up to 92%. The crowded gcells are crossed mostly by the ingress
head logic (978 crossings), the allocator's event registers (561), ``prod_event`` (239), the partitions'
``deq_event`` (210) and the release lane (215).

Tried in scratch runs at placement and trial route: M6 bands over half of the partition height instead of a
third removed the overflow (484 to 0 edges) with the partition still routing clean, not adopted until the
partition's IR drop is checked; flipping the north row of partitions made it worse (3,500 edges). The
allocator's depth (-326 ps) goes back to the RTL, which pipelines the candidate stage in round three.
