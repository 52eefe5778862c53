Runs
====

One row for each run of the flow that we kept. Timing is at the slow corner (SS, 0.63 V, 100 C) at 714 ps, with
5% derates and the constraints' uncertainty; before the clock tree the clock is ideal, and hold is timed only
from the clock tree on. Slack and TNS are in ps, overflow is the global router's sum over gcell edges, and area is the
utilization of the placed slice (cells, taps and SRAMs over the core). The records beside this file give the
reports and the reasons; an empty cell was not measured or not kept.

.. list-table::
   :header-rows: 1

   * - Date
     - Record
     - RTL
     - Level
     - LANES
     - Stage
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 2026-12-22
     - first-synthesis
     - 53f2325
     - slice
     - 1
     - synthesis
     - 77,538
     - -36 (estimate)
     -
     -
     -
     -
     - 11,802 um2
   * - 2026-12-22
     - first-synthesis
     - 53f2325
     - slice
     - 2
     - synthesis
     - 101,595
     - -1 (estimate)
     -
     -
     -
     -
     - 15,228 um2
   * - 2026-12-22
     - first-synthesis
     - 53f2325
     - tile top
     -
     - synthesis
     - 43,048
     - -7 (estimate)
     -
     -
     -
     -
     - 6,900 um2
   * - 2026-12-22
     - slice-first-placement A
     - 045011f
     - slice
     - 2
     - placement
     - 103,492
     - -170.1
     - -212,122
     -
     -
     -
     - 64.34%
   * - 2026-12-22
     - slice-first-placement B
     - 53f2325
     - slice
     - 1
     - placement
     - 77,538
     - -59.8
     - -9,245
     -
     - 203
     -
     - 64.37%
   * - 2026-12-22
     - slice-first-placement B2
     - 53f2325
     - slice
     - 2
     - placement
     - 101,595
     - -124.5
     - -67,462
     -
     - 558
     -
     - 64.21%
   * - 2026-12-22
     - slice-first-placement C
     - 1eb94ad
     - slice
     - 1
     - placement
     - 74,729
     - +0.8
     - 0
     -
     - 324
     -
     - 63.07%
   * - 2026-12-22
     - slice-first-placement D
     - 1eb94ad
     - slice
     - 2
     - placement
     - 100,186
     - -64.2
     - -2,999
     -
     -
     -
     - 62.98%
   * - 2026-12-22
     - slice-first-placement E
     - 732009b
     - slice
     - 1
     - placement
     - 78,512
     - -13.6
     - -2,332
     -
     - 567
     -
     - 63.04%
   * - 2026-12-22
     - slice-first-placement F
     - 732009b
     - slice
     - 2
     - placement
     - 95,767
     - -147.9
     - -75,607
     -
     - 420
     -
     - 62.94%

   * - 2026-12-22
     - slice-first-clock-tree
     - 732009b
     - slice
     - 1
     - clock tree
     - 78,512
     - -143.7
     - -33,811
     - +2.4
     -
     -
     -
   * - 2026-12-22
     - slice-rtl-timing, before
     - 85c7419
     - slice
     - 2
     - placement
     - 95,767
     - -76.4
     - -19,049
     -
     - 526
     -
     - 62.97%
   * - 2026-12-22
     - slice-rtl-timing
     - cb94b74
     - slice
     - 2
     - synthesis
     - 95,411
     - +16 (estimate)
     -
     -
     -
     -
     - 14,989 um2
   * - 2026-12-22
     - slice-rtl-timing
     - cb94b74
     - slice
     - 2
     - placement
     - 95,411
     - +22.2
     - 0
     -
     - 1,225
     -
     - 62.84%
   * - 2026-12-22
     - slice-two-lane-clock-tree
     - 0f9dbfa
     - slice
     - 2
     - placement
     - 101,884
     - +20.2
     - 0
     -
     - 1,225
     -
     - 62.83%
   * - 2026-12-22
     - slice-two-lane-clock-tree
     - 0f9dbfa
     - slice
     - 2
     - clock tree
     - 106,578
     - +0.4
     - 0
     - +9.7
     -
     -
     - 64.6%
   * - 2026-12-22
     - slice-first-route
     - 0f9dbfa
     - slice
     - 2
     - routed
     - 109,577
     - +20.3
     - 0
     - +6.5
     - 1
     - 0
     - 65%
   * - 2026-12-22
     - tile-first-clock-tree
     - 0f9dbfa
     - tile top
     - 2
     - placement
     - 56,381
     - +33.3
     - 0
     -
     - 564
     -
     -
   * - 2026-12-22
     - tile-first-clock-tree
     - 0f9dbfa
     - tile top
     - 2
     - clock tree
     - 57,152
     - +0.7
     - 0
     - +10.0
     -
     -
     -
   * - 2026-12-22
     - tile-first-route
     - 1904483
     - tile top
     - 2
     - clock tree
     - 55,325
     - +2.2
     - 0
     - +10.0
     -
     -
     -
   * - 2026-12-22
     - tile-first-route
     - 1904483
     - tile top
     - 2
     - routed
     - 55,978
     - +36.4
     - 0
     - +8.2
     - 0
     - 0
     -
   * - 2026-12-22
     - own-checks
     - 4991b40
     - tile and slices
     - 2
     - routed, flat
     -
     - +23.7 (func)
     - 0
     - -28.0 (shift)
     -
     -
     -
   * - 2026-12-22
     - slice-signoff
     - 87d0282
     - slice
     - 2
     - sign-off, routed
     - 95,395
     - +25.3
     - 0
     - +6.0
     -
     - 0
     -
   * - 2026-12-22
     - tile-signoff
     - 87d0282
     - tile
     - 2
     - sign-off, routed
     - 45,264
     - +39.0
     - 0
     - -26.2 (shift)
     -
     - 0
     -
   * - 2026-12-22
     - slice-grid
     - 5c0924a
     - slice
     - 2
     - routed (0eb3132)
     -
     - +18.9
     - 0
     - +6.9
     - 3
     - 0
     - 63%
   * - 2026-12-22
     - slice-signoff-2
     - 5c0924a
     - slice
     - 2
     - sign-off, routed (0eb3132)
     - 95,395
     - +22.2
     - 0
     - +6.4
     -
     - 0
     - 63%
   * - 2026-12-22
     - slice-signoff-3
     - 5c0924a
     - slice
     - 2
     - sign-off, routed (3a3ee92)
     - 95,395
     - +15.4
     - 0
     - +5.4
     -
     - 0
     - 62.87%
   * - 2026-12-22
     - slice-scan-enable
     - 5c0924a
     - slice
     - 2
     - sign-off slack only (e46f7b4)
     -
     - +19.8
     - 0
     - +9.3
     -
     - 0
     -
   * - 2026-12-22
     - own-checks-2
     - 5c0924a
     - tile and slices
     - 2
     - routed, flat (1783015)
     -
     - +14.1 (func)
     - 0
     - +3.8
     -
     -
     -
   * - 2026-12-22
     - tile-grid
     - 5c0924a
     - tile
     - 2
     - routed (60f7f62)
     -
     - +32.6
     - 0
     - +7.4
     - 0
     - 0
     -
   * - 2026-12-22
     - tile-signoff-2
     - 5c0924a
     - tile
     - 2
     - sign-off, routed (4f9c9b4)
     - 45,264
     - +32.6
     - 0
     - -3.3 (shift)
     - 0
     - 0
     -
   * - 2026-12-23
     - slice-signoff-4
     - 5c0924a
     - slice
     - 2
     - sign-off, routed (e46f7b4, run at c3f589c)
     - 95,395
     - +19.8
     - 0
     - +9.3
     -
     - 0
     - 62.87%
   * - 2026-12-23
     - tile-grid-4
     - 5c0924a
     - tile
     - 2
     - sign-off, routed (085c688)
     - 45,264
     -
     -
     -
     - 1
     - 636 (deck)
     -
   * - 2026-12-23
     - tile-signoff-3
     - 5c0924a
     - tile
     - 2
     - sign-off, routed (1ef483d)
     - 45,264
     - +60.5
     - 0
     - +8.4
     - 1
     - 0
     -
   * - 2026-12-23
     - own-checks-3
     - 5c0924a
     - tile and slices
     - 2
     - routed, flat (10abafe)
     -
     - +21.2 (func)
     - 0
     - +8.5
     -
     -
     -
   * - 2026-12-23
     - slice-routed-equivalence
     - 5c0924a
     - slice
     - 2
     - routed (e46f7b4), no answer
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-23
     - slice-routed-equivalence-2
     - 5c0924a
     - slice
     - 2
     - routed (e46f7b4) through placed, proved
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-23
     - one-lane-build
     - 8ec5bbe
     - slice
     - 1
     - routed
     - 90,014
     - +10.8
     - 0
     - +10.1
     - 3
     - 0
     - 62.95%
   * - 2026-12-23
     - one-lane-build
     - 8ec5bbe
     - tile
     - 1
     - routed
     -
     - +145.9
     - 0
     - +27.2
     - 1
     - 0
     -
   * - 2026-12-23
     - handoff
     - 5c0924a
     - tile
     - 2
     - hand-off views (1ef483d)
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-23
     - slice-signoff-5
     - 8ec5bbe
     - slice
     - 1
     - sign-off, routed (06baa46)
     - 90,014
     - +18.5
     - 0
     - +2.9
     - 3
     - 0
     - 62.95%
   * - 2026-12-23
     - tile-signoff-4
     - 8ec5bbe
     - tile
     - 1
     - sign-off, routed (767bf94)
     - 60,287
     - +51.3
     - 0
     - +5.7
     - 1
     - 0
     -
   * - 2026-12-23
     - flat-timing
     - 8ec5bbe
     - tile
     - 1
     - flat timing, routed (767bf94)
     -
     - +54.9
     - 0
     - +20.7
     -
     -
     -
   * - 2026-12-23
     - release-1.0
     - 8ec5bbe
     - slice, tile
     - 1
     - make signoff --release (7acdf42, tag v1.0)
     - 90,014; 60,287
     - +18.5; +51.3
     - 0
     - +2.9; +5.7
     - 3; 1
     - 0
     - 62.95%
   * - 2026-12-23
     - scan-chains
     - 216cff7
     - tile
     - 1
     - routed, 40 scan chains (fa1f92a)
     - 59,968
     - +35.5
     - 0
     - +8.3
     - 7
     - 0
     -
   * - 2026-12-23
     - registered-atom-port
     - 3a75b19
     - tile
     - 1
     - routed, atom FIFO held in the spine (a8451af); sign-off subset
     -
     - +19.2
     - 0
     - +7.1
     - 3
     - 0
     -
   * - 2026-12-23
     - release-1.1
     - 3a75b19
     - slice, tile
     - 1
     - make signoff --release (82034c2); tile fails ir (VSS 2.730%)
     - 90,014;
     - +18.5; +19.2
     - 0
     - +2.9; +7.1
     - ; 3
     - 0
     - 62.95%
   * - 2026-12-24
     - atom-fifo-drop
     - 3a75b19
     - tile
     - 1
     - routed, FIFO region 80 um; electrical fails (scan-enable slew 0.333 ns)
     - 
     - 
     - 
     - 
     - 0
     - 0
     -
   * - 2026-12-24
     - atom-fifo-drop
     - 3a75b19
     - tile
     - 1
     - routed, region 80 um, scan-enable fanout 12; clocks fail (fabric port skew 45.2 ps, clock slew 61.2 ps)
     - 
     - 
     - 
     - 
     - 3
     - 0
     -
   * - 2026-12-24
     - atom-fifo-drop
     - 3a75b19
     - tile
     - 1
     - routed, port registers balanced, buffers in regions; clock slew 66.5 ps fails
     - 
     - +42.6
     - 0
     - +5.8
     - 1
     - 0
     -
   * - 2026-12-24
     - atom-fifo-drop
     - 3a75b19
     - tile
     - 1
     - routed, leaf buffers at their registers (7b37e15); sign-off subset passes, VSS 1.974%
     - 61,805
     - +39.2
     - 0
     - +4.4
     - 0
     - 0
     -
   * - 2026-12-24
     - release-1.1
     - 3a75b19
     - slice, tile
     - 1
     - make signoff --release (17adb2e, tag v1.1); SIGNOFF PASS at both levels
     - 90,014; 61,805
     - +18.5; +39.2
     - 0
     - +2.9; +4.4
     - ; 2
     - 0
     - 62.95%
   * - 2026-12-24
     - lane-count-package
     - 05bed22
     - slice
     - 2
     - synthesis
     - 95,395
     - -251 (estimate)
     -
     -
     -
     -
     -
   * - 2026-12-24
     - lane-count-package
     - 05bed22
     - tile
     - (black box)
     - synthesis
     - 45,751
     - -67 (estimate)
     -
     -
     -
     -
     -
   * - 2026-12-24
     - two-lane-bench
     - 05bed22
     - slice, tile
     - 2
     - bench of 5d4bc8e on the RTL through slice_two_lane and tile_two_lane; cycles_per_atom 3.000
     -
     -
     -
     -
     -
     -
     -
   * - 2026-12-24
     - release-lane-package
     - 05bed22
     - slice, tile
     - 1
     - make signoff --release (7fc53d4); SIGNOFF PASS at both levels, layout and hand-off those of 1.1
     - 90,014; 61,805
     - +18.5; +39.2
     - 0
     - +2.9; +4.4
     -
     - 0
     - 62.95%
   * - 2026-12-24
     - two-lane-layout
     - 05bed22
     - slice
     - 2
     - routed, sign-off (541fed7); SIGNOFF PASS
     - 95,037
     - +19.8
     - 0
     - +9.3
     - 3
     - 0
     - 62.87%
   * - 2026-12-24
     - two-lane-layout
     - 05bed22
     - tile
     - 2
     - routed, sign-off (424a47e); FAIL on ir (VSS 2.760%), electrical (a slew, scan_out[39]), rebuilt
     - 45,564
     - +37.2
     - 0
     - +4.8
     - 0
     - 0
     -
   * - 2026-12-24
     - two-lane-layout
     - 05bed22
     - tile
     - 2
     - routed, sign-off (13df92f); centred bumps; FAIL on ir (VSS 2.682%) and on pending rows left from the first pass
     - 45,564
     - +49.2
     - 0
     - +3.8
     - 2
     - 0
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - tile
     - 1
     - placed, no force FIFO region; WNS force_out_ready to the FIFO
     - 65,715
     - -349.8
     -
     -
     - 615
     -
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - tile
     - 1
     - global route, force FIFO region at the spine's east edge
     -
     - +44.6
     -
     - +7.6
     - 1,504
     -
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - tile
     - 1
     - global route, region in the middle column on the channels
     -
     - +42.8
     -
     -
     - 68
     -
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - tile
     - 1
     - global route, the same with the east mouth free (24 um)
     -
     - +6.0
     -
     -
     - 17
     -
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - tile
     - 1
     - global route, region from 20 um south of the channels (kept)
     -
     - +43.0
     - 0
     - +5.2
     - 3
     -
     -
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - slice
     - 1
     - routed, sign-off --only slack,electrical,power,ir; FAIL on ir (VDD 0.447%)
     -
     - +4.7
     - 0
     - +9.3
     - 1
     - 0
     - 64.04%
   * - 2026-12-25
     - port-repairs
     - 41e184e
     - slice, tile
     - 1
     - make signoff --record (3b8c1da); SIGNOFF PASS at both levels
     - 92,898; 72,196
     - +9.0; +30.4
     - 0
     - +10.1; +5.7
     - 1; 8
     - 0
     - 64.04%
   * - 2026-12-25
     - two-lane-drop
     - 41e184e
     - slice
     - 2
     - routed; sign-off --only power,drc, both pass
     - 98,437 (synthesis)
     -
     -
     -
     -
     - 0
     - 62.75%
   * - 2026-12-25
     - two-lane-drop
     - 41e184e
     - tile
     - 2
     - routed, committed slice straps with the spine fix; sign-off --only power,ir; FAIL on ir (VDD 2.760%)
     - 51,766 (synthesis)
     -
     -
     -
     -
     - 0
     -
   * - 2026-12-25
     - two-lane-drop
     - 41e184e
     - tile
     - 2
     - routed, pairs centred on the slices' centre lines (340c9af); sign-off --only power,ir,electrical,slack; drop VDD 2.433%, VSS 2.400%
     - 51,766 (synthesis)
     - +53.8
     - 0
     - +5.3
     -
     - 0
     -

Run E's placement, cells grey between the SRAM columns and the ports on the east edge:

.. image:: 2026-12-22-slice-placed.png
