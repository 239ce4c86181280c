Runs
====

One row per run that decided something; the record beside it gives the cause, the fix and the figures.
Slack is the worst over the corners that the run timed; "router" means the router's own report on extracted
parasitics, "sign-off" the sign-off command's run.

.. list-table::
   :header-rows: 1

   * - run
     - level, RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - R01
     - both, first RTL
     - synthesis
     - qgroup -8, top -85 (estimates)
     - 
     - 
     - 
     - 
     - qgroup 4,753 um2, top 8,975 um2 of cells
   * - R02
     - qgroup, round two
     - GDS
     - +73.3 (router)
     - 0
     - +10.4 (router)
     - 0
     - 0
     - die 80.9 x 122.0 um, 55.6%
   * - R03
     - top, rounds one and two
     - placement, trial route
     - -288, then -326
     - -31,600, then -116,900
     - 
     - 19,155, then 484 edges
     - 
     - die 201.0 x 284.9, then 197.8 x 280.1 um
   * - R04
     - both, three rounds
     - testbench, synthesis
     - see record
     - 
     - 
     - 
     - 
     - see record
   * - R05
     - top, round three
     - detailed route, stopped
     - -83.3 (after the tree, placement wires)
     - 
     - -58.2
     - 881 edges
     - 285,893 (first pass)
     - die 197.8 x 280.1 um
   * - R06
     - qgroup, round three
     - GDS, sign-off
     - +47.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - die 81.3 x 122.6 um, 55.8%
   * - R07
     - qgroup, round three
     - GDS, SIGNOFF PASS
     - +48.5 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - die 81.3 x 122.6 um, 55.8%
   * - R08
     - qgroup, round three
     - GDS, SIGNOFF PASS
     - +87.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - die 84.2 x 126.9 um, 51.7%
   * - R09
     - top, round three
     - global route
     - -9.6 (after the tree)
     - -117
     - -417 (scan inputs)
     - 33,994 then 62,646 edges; 304 tracks with nothing held back
     - 
     - die 204.4 x 289.8 um
   * - R10
     - top, round three
     - GDS, sign-off
     - -275.8 (router)
     - -47,452
     - -63.7 (router)
     - 461 tracks
     - 42,637 (router)
     - 10,844 um2 of cells placed
   * - R11
     - both, frozen RTL
     - GDS, make signoff
     - -158.2 (router)
     - -7,836
     - -305.5 (router)
     - 31 tracks
     - 8,213 (router)
     - die 204.4 x 289.8 um
   * - R12
     - both, frozen RTL
     - GDS, make signoff
     - -217.6 (sign-off)
     - -30,090 (sign-off)
     - -398.7 (sign-off)
     - 80 tracks
     - 36,174 (router)
     - 11,429 um2 of cells placed
   * - R13
     - both, frozen RTL
     - GDS, make signoff (top SIGNOFF OPEN); E3 to E9 to the clock tree, global or detailed route
     - -452.9 to -15.2 (after the tree, E3 to E5)
     - 
     - -384.6 to -353.1 (after the tree)
     - 69,660 to 71,716 tracks over 115% (R12: 47,583)
     - 129,283 to 140,955 (first detailed pass; R12: 103,879); 7,974 (E9 on R11's route)
     - IR 2.80% (VDD), 2.94% (VSS)
   * - R14
     - both, register files' clocks gated
     - GDS, sign-off (qgroup SIGNOFF PASS; top with the placement density cap)
     - -214.1 (sign-off)
     - -60,130 (sign-off)
     - -440.8 (sign-off)
     - 32,605 tracks over 115% (109,553 violations and 78,698 tracks without the cap)
     - 21,079 (router)
     - IR 1.53% (VDD), 1.44% (VSS); power 146.8 mW
   * - R15
     - both, register files' clocks gated
     - GDS, make signoff from a clean clone (qgroup SIGNOFF PASS, top SIGNOFF OPEN); ``egress`` check that
       catches the top's last port-visible mutant
     - -214.1 (sign-off)
     - -60,130 (sign-off)
     - -440.8 (sign-off)
     - 32,605 tracks over 115%
     - 21,079 (router)
     - as R14; mutants 30 of 30 at the top
   * - R16
     - both, enqueue slots in the partitions
     - qgroup: GDS and sign-off (SIGNOFF PASS); top: detailed route, the sign-off command's layout and timing
       items
     - qgroup +61.7 (sign-off); top -180.1 (sign-off items; -324.5 at global route)
     - 
     - qgroup +9.0 (sign-off)
     - 31 gcell edges (0 in the run before)
     - 1,575 (router; 615 in the run before)
     - die 222.4 x 317.3 um; top 34,901 cells at synthesis, channels 43 to 49% filled
   * - R17
     - both, first design (commit ``7259c0e``)
     - GDS and hand-off views (layouts as R15); every test check failed once on its bad input
     - not timed again (same DEF as R15)
     - 
     - 
     - 
     - 21,079 (router)
     - partition views within 1.3 ps of flat timing
   * - R18
     - both, frozen RTL; testbench only
     - the sign-off command's mutant check; mutants 30 of 30 at the top, 28 of 30 at the partition
     - 
     - 
     - 
     - 
     - 
     - 
   * - R19
     - top, frozen RTL; regions for the ingress read loops
     - nine placements to global route, three detailed routes, the sign-off command's slack and electrical items
     - -235.5 (sign-off items, 73 ends; R16 flow -345.9 at global route)
     - -1,726 (sign-off items)
     - -36.0 (sign-off items)
     - 32 gcell edges
     - 6,923 (router; 3,191 without regions)
     - channels as R16
   * - R20
     - both, frozen RTL; release 1.0 (layouts of ``066708d``, verdicts at ``8d24c01``)
     - GDS, ``make signoff``, hand-off views; two repair trials on the top, not kept
     - qgroup +59.4, top -124.2 (sign-off, 60 ends)
     - top -1,622 (sign-off)
     - qgroup +9.2, top -69.2 (sign-off, 347 ends at scan inputs)
     - 2 gcell edges (top)
     - top 84 (router), 66 LVS shorts; qgroup 0
     - top 34,713 cells; horizontal channels 53 to 64% filled at placement
   * - R21
     - both, the four mends of release 1.0's faults (``make signoff`` at ``0e4e138``)
     - GDS, ``make signoff``; hold repair on the top's global route, ``scan_en`` timed
     - qgroup +69.5, top -127.6 (sign-off, 198 ends)
     - top -9,578 (sign-off)
     - qgroup +6.1, top +2.3 (sign-off)
     - 0 gcell edges (top)
     - top 91 (router), 52 LVS shorts; qgroup 0
     - top 34,864 cells, die 223.1 x 318.4 um; horizontal channels 53 to 63% filled at placement
   * - R22
     - both, held events and freed windows mended (``make signoff`` at ``41f2a67``, the top signed off again
       at ``2c18092``)
     - GDS, ``make signoff``; the partition in a fixed core, first at its computed size
     - qgroup +38.7, top -123.2 (sign-off, 92 ends)
     - top -2,334 (sign-off)
     - qgroup +8.5, top +8.3 (sign-off)
     - 2 gcell edges (top; 3 at the computed size)
     - top 66 (router), 45 LVS shorts; 3,047 at the computed size; qgroup 0
     - qgroup 28,803 cells in R21's 93.5 x 141.2 um, top 34,864 cells, die 223.1 x 318.4 um
   * - R23
     - qgroup, the hold buffer's permits (``make eco-signoff`` at ``8ae3e3c`` on R22's build); a new run of
       both levels on the RTL of ``920f45b``, stopped
     - GDS by ECO on R22's routed partition; the new run to the top's detailed route
     - qgroup +30.0, top -123.2 (sign-off, 92 ends)
     - top -2,334 (sign-off)
     - qgroup +8.5, top +8.3 (sign-off)
     - R22's top; 89 gcell edges in the new run
     - qgroup 0, top 66 (router, R22's route), 45 LVS shorts; the new run 5,389 when stopped
     - qgroup 28,803 cells with three in and two out (28,863 at synthesis), top as R22
   * - R24
     - both, ``make signoff`` from clean clones: at ``fb75e18`` (A, a new layout from synthesis) and at
       ``a611fb8`` (C, the layout of record)
     - GDS, ``make signoff``; A's chain is ``make signoff-new``
     - C: qgroup +30.0, top -123.2 (sign-off, as R23); A: qgroup +51.7, top -244.0 (sign-off, 223 ends)
     - C: top -2,334; A: top -8,858 (sign-off)
     - C: qgroup +8.5, top +8.3; A: qgroup +8.5, top +7.8 (sign-off)
     - A: 89 gcell edges before the extra passes, 0 after
     - C: as R23; A: top 4,918 (router), 1,197 shorts by the sign-off's route check, 486 LVS shorts
     - C: as R23; A: qgroup 28,863 cells, top 34,864 logic cells
