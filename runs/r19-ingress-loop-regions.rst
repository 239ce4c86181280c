R19: regions for the ingress read loops
=======================================

The top of R16 missed setup by 180.1 ps on 395 ends, most of them in one class: each port's read loop, from
its pools and slot credits through the read arbiter back to them. The top was first laid out again on the
frozen RTL with the R16 flow (synthesis of ``a0c6183``, 34,901 cells, unchanged), which gave the same
picture at global route:

.. code-block:: text

   -278.5   138  ingress.pool -> ingress.pool
   -252.7     7  ingress.pool -> ingress.u_sram
   -225.0     8  ingress.pool -> ingress.u_read_arbiter
   -208.1     8  ingress.u_sram -> ingress.bus_event
   -186.6    17  ingress.release_entry_valid -> u_release_lane
   -160.1    60  ingress.free_new_q -> ingress.pool

(worst slack in ps, failing ends, start and end unit; 549 ends fail at the slow corner on global-route
parasitics.) The worst path of placement ran from port 6's slot-free register at (114, 196) um through
(211, 238), (106, 90), (89, 7), (211, 45), (211, 235) and (130, 10) to its register file's read address at
(38, 9), with 16 repeaters on the way. Port 6's pools stood at (217, 286), in the north-east corner, drawn
there by the configuration unit's reads and writes; its slot credits spread over the whole east channel
(y 139 +- 118 um); its queue counts, read slots and arbiter sat in the south channel. The other ports were
alike. The registers that the RTL puts beside the port (pool reads and writes, slot frees) gave the long wires
a cycle of their own, but the placer moved the loop's own registers along with them.

Fix
---

``flow/port_regions.tcl`` gives each port's loop a placement region during the first global placement: the
registers named in ``PORT_REGION_REGISTERS`` (pools, pool read and write registers, slot credits and frees,
partition busy copies, queue counts, room registers, read and write slots, the read arbiter, the read stages
and the register file's addresses), 260 flops a port, and every gate whose fan-out ends only at that port's
registers, with at least one of the loop's among them, about 1,330 cells and 203 um2 a port. The placer
closes a region to every other cell, and the west column beside the register files already holds the ports'
pin registers and write paths, so the regions lie in the horizontal channels, each port in the nearest one,
four at most to a channel, 340 um2 each (60% filled), side by side from the west column and clear of the
crossing with the central channel. The channels' partial blockages are cut around the regions, and
``place.tcl`` removes the regions before the placement that follows the scan stitch, so that repair and
legalization see no fence.

Trials
------

Every trial below started from the same netlist and floorplan and ran to global route (slow corner,
global-route parasitics, four threads; the stages gave the same figures at eight threads). The congestion
figure is the count of gcell edges short of tracks after global route.

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - edges over
     - detailed route
   * - R16 flow, no regions
     - -345.9, -91,716.7
     - -75.3
     - 2
     - 3,191 violations
   * - regions of 340 um2, port 5's in the crossing
     - -277.2, -15,371.4
     - -100.6
     - 326
     - 9,749
   * - regions of 280 um2
     - -491.9, -67,700.9
     - -181.2
     - 3,070
     - 
   * - regions with the bus registers, 420 um2
     - -831.5, -103,564.1
     - -225.2
     - 4,630
     - 
   * - regions with the MBIST compare of each register file
     - -580.1, -82,265.9
     - -142.0
     - 1,970
     - 
   * - regions and the partitions' boundary registers beside their pins
     - -418.0, -51,998.5
     - -58.3
     - 893
     - 
   * - three ports at most to a channel (port 5 in the south channel)
     - -484.5, -130,781.1
     - -188.9
     - 537
     - 18,357 after five passes, stopped
   * - regions of 450 um2, clear of the crossing
     - -739.5, -84,750.7
     - -251.7
     - 3,525
     - 
   * - regions of 340 um2, clear of the crossing (kept)
     - -411.8, -23,872.9
     - -60.8
     - 32
     - 6,923

With the regions, 265 ends failed at global route against 549, and the read loop left the list of failing
classes. The first region layout routed worst in the crossing of the central and middle channels, where
port 5's region stood (2,621 of its 9,737 markers lie in the central channel between y 150 and 170 um), so
the regions keep clear of the crossing. The trials that moved the bus registers, the MBIST compares or the
partitions' boundary registers into regions crowded the central channel further.

The router still ends with twice the violations of the R16 flow on this netlist (6,923 against 3,191). Most
of them lie in the central channel between y 80 and 240 um, on M5 and M3, the channel's vertical layers, and
most name a net of a repair buffer. The nets with a pin in the central channel and over 20 um of height span
206 mm together with the regions and 174 mm without. Traced back through the repair buffers to their
logic, the largest named share of that span in both layouts is the event buses' data, from each port's read
mux to the bus registers beside both partition rows (708 nets and 47 mm with the regions, 744 nets and 44 mm
without); with the regions the violations shift towards the lower row's pins (y 80 to 120 um). The router stopped after three starts that ended at
6,923, 6,927 and 6,928, and the ECO stage repairs nothing on a route that far from closing.

Power grid in the channels
--------------------------

The channels' M5 straps, a pair every 2.16 um (0.12 um wide, 0.072 um apart), took about a fifth of the
M5 tracks, and M5 was the layer with the most violations (1,976 of the 6,923 markers in the central channel
lay on M5, 1,296 on M3). The M5 straps of the channel grid now stand every 4.32 um. The rails reach a strap
within 2.16 um, and the current that each strap carries to the M6 straps above, every 2.88 um, doubles over
segments that did not change. On the kept placement the detailed route then ended with 1,937 violations
(2,465 after its first start), against 6,923 with the denser straps and 3,191 for the R16 flow. The router's
own estimate asked for about 6,400 s more to close it, beyond the 2,400 s limit. The drop of the new grid
is measured by the release run.

Sign-off items
--------------

The sign-off command's slack and electrical items ran on the kept layout with the denser M5 straps
(``--only slack,electrical``, flow of commit ``8ca9b6b`` with the regions of ``f691f26``):

.. code-block:: text

   fail setup/func/SS: -0.2355 ns (at least 0), u_mbist.parity_stage2$_DFF_P_/QN to u_mbist.mismatch[6]$_SDFF_PP0_/D; 73 of 21031 endpoints miss, by 1.726 ns in all
   fail hold/func/FF: -0.03599 ns (at least 0), scan_in[9] to g_ingress[6].u_ingress.pool_read[7]$_DFF_P_/SI; 224 of 21049 endpoints miss, by 1.651 ns in all
   fail removal/capture/FF: -0.007331 ns (at least 0), rst_n to u_reset_sync.released$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.0111 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R19 trial layout
   * - setup, func SS
     - -180.1 ps, 395 ends
     - -235.5 ps, 73 ends, 1.726 ns in all
   * - hold, worst
     - -41.2 ps (FF, scan inputs)
     - -36.0 ps (FF, scan inputs, 224 ends)
   * - pins over the slew limit at SS
     - 42
     - 19
   * - router violations
     - 1,575
     - 6,923

The worst setup path now runs from the MBIST controller's pattern register through the compare of port 6's
register file to its mismatch flag, which the placer put 250 um from the compare; the release lanes' grants
to the ports' release room registers (-175 ps at global route), the register files' reads into the event bus
registers (-154 ps) and the configuration unit's read (-131 ps) follow.

The release run of this flow is recorded in the README.
