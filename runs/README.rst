Runs
====

Each row is one run of the flow or of the sign-off tool that decided
something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates in, unless the record says
otherwise. Figures that rest on the SRAMs' typical-only views are
estimates. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Time and peak memory
   * - ``slice-place-1``
     - 009f8a3 (RTL), 1a081f8 (flow)
     - ``link_slice``
     - placement with repair
     - -572
     - -1,463
     - -10 (FF, before the tree)
     - not routed
     - not routed
     - 13,664 cells in a 38,818 core
     - not recorded

   * - ``slice-synth-2``
     - 4b4fe4d (RTL)
     - ``link_slice``
     - synthesis and floorplan (placement still running at the record)
     - -104 (synthesis, ideal wires)
     - -14.4
     - 
     - 
     - 
     - 28,500 with macros, 63% utilization in the same outline
     - not recorded

   * - ``slice-place-2``
     - 4b4fe4d (RTL), uncommitted flow settings
     - ``link_slice``
     - placement with repair
     - -291
     - -401
     - 
     - not routed
     - not routed
     - 146,935 cells, 55.4% in 151.2 x 302.4 um
     - not recorded

   * - ``slice-synth-3``
     - 4a53dde (RTL)
     - ``link_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 121,802 cells, 26,050 with macros
     - not recorded

   * - ``top-place-1``
     - 235adbd (RTL and flow), flow fixes of the next commit, slice views from ``slice-place-2``
     - ``fabric_ingress``
     - placement without setup repair (plain global placement)
     - -653 (func; -371 on the earlier timing-driven placement)
     - -306.8
     - +2.2 (FF, before the tree)
     - not routed
     - not routed
     - 7,299 um2 of the top's own cells, 5.5% of the area outside the slices
     - not recorded

   * - ``slice-place-3``
     - b826792 (RTL), flow of 0df80f4
     - ``link_slice``
     - placement (repair left out, over 1,000 failing endpoints)
     - -310
     - -1,021
     - -9 (FF, before the tree)
     - not routed
     - not routed
     - 133,681 cells, 17,944 um2, 52.7% in 151.2 x 302.4 um
     - not recorded

   * - ``top-place-2``
     - top RTL and flow of the next commit, slice views from ``slice-place-2``
     - ``fabric_ingress``
     - placement with setup repair (the repair stage run again with a limit of 2,000 endpoints)
     - -60 (func; -713 before repair)
     - -0.12
     - -8.7 (FF, before the tree)
     - not routed
     - not routed
     - 3 failing endpoints; doors fixed under their slices
     - not recorded

   * - ``slice-place-4``
     - 871c08d (RTL), flow of 0df80f4
     - ``link_slice``
     - placement (repair left out, over 1,000 failing endpoints)
     - -171
     - -117
     - -9 (FF, before the tree)
     - not routed
     - not routed
     - 133,701 cells, 17,878 um2, 52.5% in 151.2 x 302.4 um
     - not recorded

   * - ``slice-place-5``, ``slice-place-6``
     - 871c08d (RTL), flow of 34a981b, and of 54d37bd with the spare flops clocked
     - ``link_slice``
     - placement with setup repair and spares
     - -1.1
     - -0.003
     - -9 (FF, before the tree)
     - not routed
     - not routed
     - 138,327 cells, 18,475 um2 (3.21% spares), 54.3% in 151.2 x 302.4 um
     - not recorded

   * - ``top-place-3``
     - 6077d29 (RTL), flow of 54d37bd, slice views from ``slice-place-6``
     - ``fabric_ingress``
     - placement with setup repair and spares (``make top-place`` from scratch)
     - -7.5 (func; -664 before repair)
     - -0.053
     - -8.7 (FF, before the tree)
     - not routed
     - not routed
     - 49,128 cells, 9,187 um2 (3.21% spares)
     - not recorded

   * - ``slice-cts-1``
     - 871c08d (RTL), back-end stages of 1a4ecfa, on the databases of ``slice-place-4`` and ``slice-place-6``
     - ``link_slice``
     - clock tree with hold repair, global route (first database only)
     - -291 and -227
     - -467 and -157
     - -28 and -26 (FF), 15,738 and 15,945 hold buffers
     - 0 (first database)
     - not finished
     - skew 120 ps at SS, 77 to 83 ps at FF
     - not recorded

   * - ``slice-place-7``
     - 13226b6 (RTL), flow of 1a4ecfa
     - ``link_slice``
     - placement with setup repair and spares, from synthesis
     - -14.8 (-201 before repair)
     - -0.74
     - -8.5 (FF, before the tree)
     - not routed
     - not routed
     - 138,463 cells, 18,446 um2 (3.20% spares), 54.2% in 151.2 x 302.4 um
     - synthesis 8 min, placement 66 min (global 51), 2.5 GB

   * - ``top-place-4``
     - 6077d29 (top RTL), flow of 1a4ecfa, slice views from ``slice-place-7`` (13226b6)
     - ``fabric_ingress``
     - placement with setup repair and spares (``make top-place`` from scratch)
     - +0.4 (func; -668 before repair)
     - 0
     - -9.0 (FF, before the tree)
     - not routed
     - not routed
     - 49,127 cells, 9,185 um2 (3.21% spares)
     - placement about 60 min (repair 45), 2.3 GB

   * - ``slice-cts-2``
     - 13226b6 (RTL), flow of 13c1fd7, on the database of ``slice-place-7``
     - ``link_slice``
     - clock tree with setup repair in func mode and hold repair
     - -43.2
     - -0.72
     - +1.6 (FF, func and shift), 13,227 hold buffers
     - not routed
     - not routed
     - skew 117 ps at SS, 74 ps at FF
     - 77 min at 4 threads (setup repair 53), 3.7 GB

   * - ``slice-cts-3``
     - 13226b6 (RTL), the tree stage as in 70b8293 but for the enable root buffers and the repair threshold added there, on the database of ``slice-place-7``
     - ``link_slice``
     - clock tree with clone gates, skew trim, SRAM taps and scan order by clock leaf; hold repair only (8,314 failing endpoints, over the threshold)
     - -367.2 (before setup repair)
     - -288
     - -1.8 (FF, func and shift, 2 endpoints), 1,390 hold buffers
     - not routed
     - not routed
     - skew 56 ps at SS, 44 ps at FF
     - 23 min at 4 threads, 3.3 GB

   * - ``top-cts-1``
     - flow of 13c1fd7, the placed database of ``top-place-4``, slice views of ``slice-cts-2``
     - ``fabric_ingress``
     - clock tree with setup repair in func mode and hold repair
     - -168.9 (-623.6 on ``rst_n``, an artifact of the run's SDC)
     - -6.9
     - -176.3 (FF), 1,418 failing, 19,351 hold buffers
     - not routed
     - not routed
     - skew 185 ps at SS, 144 ps at FF
     - 21 min at 5 threads, 2.6 GB

   * - ``slice-route-1``
     - 13226b6 (RTL), flow of a8d5880, on the database of ``slice-cts-2``
     - ``link_slice``
     - global route; detailed route stopped at 90% of its second pass
     - 
     - 
     - 
     - 0
     - 47,903 after the first pass, 15,467 at 90% of the second
     - 43 GB for the router
     - global route 24 min, 5.4 GB; detailed route 110 min at 8 threads before the stop, 44 GB

   * - ``top-route-1``
     - flow of c56a986, on the database of ``top-cts-1``
     - ``fabric_ingress``
     - global route; detailed route in its third pass at the end of the session
     - 
     - 
     - 
     - 0
     - 26,177 after the first pass, 5,386 after the second
     - 22 GB for the router
     - global route 15 min, 6.0 GB; detailed route 71 min at 12 threads before the stop, 23.9 GB

   * - ``slice-eco-a1-1``
     - A1 script on a clock tree database of the A0 netlist, standing in for the routed one
     - ``link_slice``
     - A1 netlist from spare cells, no routing and no timing
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 474 spare cells reconnected, none added or moved
     - not recorded

   * - ``top-place-5``
     - b8e303e (top RTL), flow of c5b89e4, slice views of ``slice-cts-2``
     - ``fabric_ingress``
     - placement with setup repair and spares (``make top-place`` from scratch)
     - -1.5 (func)
     - -0.003
     - -8.6 (FF, before the tree)
     - not routed
     - not routed
     - 48,694 cells (3.20% spares)
     - synthesis and floorplan 4 min, placement 65 min (repair 50) at 2 threads, 2.3 GB

   * - ``top-cts-2``
     - flow of c5b89e4, the placed database of ``top-place-5``, slice views of ``slice-cts-2``
     - ``fabric_ingress``
     - clock tree with setup repair in func mode and hold repair
     - -95.3
     - -1.1
     - -153.9 (FF), 599 failing, 22,443 hold buffers
     - not routed
     - not routed
     - skew 246 ps at SS, 186 ps at FF
     - 29 min at 3 threads, 2.6 GB

   * - ``slice-route-2``
     - 13226b6 (RTL), flow of c5b89e4, on the global route of ``slice-route-1``
     - ``link_slice``
     - detailed route to its end, final stage and GDS
     - -261.2 (extracted, func)
     - -137.8
     - -127.5 (FF, func and shift), 5,537 failing, 13,227 hold buffers
     - 0
     - 18 (router, all on M5)
     - skew 231 ps at SS, 187 ps at FF after routing
     - detailed route 154 min at 12 threads, 45.6 GB; final stage 20 min, 7.0 GB

   * - ``slice-signoff-1``
     - b8e303e (work tree; slice RTL 13226b6), database of ``slice-route-2``
     - ``link_slice``
     - full ``signoff run`` (the later checks had not ended at the record)
     - -261.2 (SS, func)
     - -137.8
     - -127.5 (FF), 5,534 endpoints
     - 0
     - 1 LVS short; DRC not finished
     - 118,700 cells counted in the synthesized netlist
     - over 2 hours at -j 4 beside the top's detailed route

   * - ``top-route-2``
     - flow of fc169be, the tree database of ``top-cts-2``, slice views of ``slice-cts-2``
     - ``fabric_ingress``
     - global route; detailed route still running at the landing
     - 
     - 
     - 
     - 0 (after 8 extra rounds)
     - 25,207 after the first pass, 556 after the eighteenth
     - 1.90 m of wire, 74,387 nets
     - global route 22 min at 3 threads, 5.9 GB; detailed route over 140 min at 10 threads, 21.4 GB

   * - ``slice-ir-1``
     - 8ec8d4f (check), database of ``slice-route-2``
     - ``link_slice``
     - sign-off ir check alone, spare supplies connected by script
     - 
     - 
     - 
     - 
     - 
     - 60.0 mW at TT with the workload's activity; drop 0.654% VDD, 0.651% VSS
     - 60 min (mostly the gate simulation), 2 jobs

   * - ``slice-cts-4``
     - 70b8293 (flow), placed database of ``slice-place-7`` (RTL 13226b6)
     - ``link_slice``
     - tree with setup and hold repair
     - -39.0 (720 endpoints; -251.8 before repair)
     - -8.8
     - -1.8 (FF, 2 endpoints), 1,392 hold buffers
     - not routed
     - not routed
     - skew 56.3 / 43.6 ps at SS / FF; credit loop +74.4 ps
     - 89 min at 4 threads, 3.6 GB

   * - ``slice-grt-3``
     - 8ec8d4f (flow), tree database of ``slice-cts-4``
     - ``link_slice``
     - global route with clock nets held to M5 and M6; stopped
     - 
     - 
     - 
     - overflow left after three rounds of extra iterations
     - not routed
     - 
     - pin access 24 min, then 50 min of extra iterations at 4 threads

   * - ``slice-place-8``
     - 8ec8d4f (flow), RTL 52fa8a0
     - ``link_slice``
     - placement with repair, from synthesis
     - -25.8 (157 endpoints)
     - -0.9
     - -8.7 (FF, before the tree)
     - not routed
     - not routed
     - 144,923 cells, 56.5% in 151.2 x 302.4 um
     - 66 min at 6 threads (global placement 48 min), 2.6 GB

   * - ``slice-cts-5``
     - 8ec8d4f (flow), RTL 52fa8a0
     - ``link_slice``
     - tree with setup and hold repair
     - -47.2 (802 endpoints)
     - -9.5
     - +2.4 (FF, both modes), 1,767 hold buffers
     - not routed
     - not routed
     - skew 58.3 / 45.9 ps at SS / FF; SRAMs 33 to 45 ps early at SS; credit loop +78.6 ps
     - 71 min at 4 threads, 3.8 GB

   * - ``top-place-6``
     - 8ec8d4f (flow), top RTL b8e303e, views of ``slice-place-8``
     - ``fabric_ingress``
     - placement with repair
     - -0.3 (2 endpoints)
     - 
     - -8.8 (FF, before the tree)
     - not routed
     - not routed
     - 48,663 cells
     - 42 min at 4 threads

   * - ``top-cts-3``
     - flow of the commit that brings this record, the placed database of ``top-place-5``, slice views of ``slice-cts-2``
     - ``fabric_ingress``
     - clock trunk along the spine with tap delays, setup repair in func mode and hold repair; global route
     - +2.5
     - 0.0
     - -53.0 (FF, func and shift), 730 failing on input ports, 9,959 hold buffers
     - 0 (after 8 extra rounds), 1.92 m of wire
     - not routed
     - skew 54 ps at SS, 34 ps at FF after the tree, 80 and 70 ps on global-route parasitics
     - tree 17 min at 4 threads, 2.7 GB; global route 16 min at 4 threads, 5.8 GB
   * - ``slice-eco-a1-2``
     - A1 script on the routed A0 database of ``slice-route-2``
     - ``link_slice``
     - A1 netlist, incremental global route of its 248 nets, final stage and GDS; detailed route stopped at 18 GB
     - -430.1 (extracted, func; the A1 nets without their wires)
     - -223.2
     - -127.5 (FF), as A0
     - none reported by the incremental global route
     - not routed in detail
     - 167 spare cells reconnected (166 gates, one flop), none added or moved
     - ECO and global route 33 s, 1.5 GB; final stage 17 min, 7.0 GB; GDS 30 s

   * - ``top-cts-4``
     - 31ad130 (flow), placed database of ``top-place-6``, views of ``slice-cts-5``
     - ``fabric_ingress``
     - clock trunk, setup and hold repair
     - -208.7 (19 scan endpoints)
     - -1.3
     - -62.5 (FF, 769 input-port paths), 10,142 hold buffers
     - not routed
     - not routed
     - spread 28.4 / 26.5 ps at SS / FF
     - 21 min at 4 threads, 2.6 GB

   * - ``slice-grt-5``
     - 31ad130 (flow), tree database of ``slice-cts-5``
     - ``link_slice``
     - global route; stopped in its third round of congestion iterations at the landing
     - 
     - 
     - 
     - overflow left after two rounds of 30 extra iterations
     - not routed
     - 
     - pin access 17 min, then 150 min of extra iterations at 6 threads (one busy)

   * - ``top-grt-4``
     - 31ad130 (flow), tree database of ``top-cts-4``
     - ``fabric_ingress``
     - global route
     - (the stage's own figure times the test ports free)
     - 
     - 
     - 0 after 9 extra iterations
     - not routed
     - 1.92 m of wire, 62,161 nets
     - 21 min at 4 threads, 5.8 GB

   * - ``slice-grt-6``
     - 4e4ad3d (flow), tree database of ``slice-cts-5``
     - ``link_slice``
     - two scratch global routes: rule kept on the clock port's tree only, then M5 and M6 at 0.15
     - 
     - 
     - 
     - 1,227 at the platform's 0.25 (allowed to end congested); 0 after 17 extra iterations at 0.15
     - not routed
     - 1.55 m of wire
     - 25 min at 6 threads (with pin access), 3.0 GB; 7 min without

   * - ``slice-drt-memory-1``
     - 4e4ad3d, global route of ``slice-route-2``
     - ``link_slice``
     - first pass of the detailed route with other allocators, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - jemalloc: 1.6 GB after track assignment (5.9 with glibc), 12.5 GB at 10% of the first pass (15.9)

   * - ``slice-names-1``
     - 4e4ad3d (synthesis settings)
     - ``link_slice``
     - synthesis of A0 and A1 with ``-nordff``
     - 
     - 
     - 
     - 
     - 
     - 138,507 cells (A0), 18,949 flops, none numbered
     - 7 min each, 0.7 GB

   * - ``slice-grt-7``
     - 4e4ad3d (flow), tree database of ``slice-cts-5``
     - ``link_slice``
     - global route and our repair there; stopped in setup repair
     - -194.5 before repair, -52.3 when stopped (func)
     - -103.0 before repair
     - -137.1 (FF, before repair)
     - 0 after 12 extra iterations
     - not routed
     - skew 187 ps at SS on global-route parasitics
     - pin access 19 min, route 12.5 min, repair stopped after 78 min, 6 threads

   * - ``top-cts-5``
     - 33948bc (flow), placement of ``top-place-6``, views of ``slice-cts-5``
     - ``fabric_ingress``
     - clock tree with chain ends at the ports and HB cells for hold (attempt g)
     - -193.9 (54 endpoints)
     - 
     - -46.2 (660 endpoints), 3,037 hold buffers
     - not routed
     - not routed
     - 
     - 16 min at 4 threads, 2.7 GB

   * - ``top-grt-5``
     - 33948bc (flow), tree of ``top-cts-5``
     - ``fabric_ingress``
     - global route with 700 spine nets on M5 to M7; stopped in its repair
     - -206.1 before repair
     - 
     - -47.6 (FF, before repair)
     - 0
     - not routed
     - 241 clock pins over 60 ps at SS (181.5 ps worst)
     - stopped at 34 min, 4 threads

   * - ``slice-eco-a1-3``
     - 91c040a (eco), routed A0 of ``slice-route-2``
     - ``link_slice`` A1
     - ECO with Q' a cycle ahead, touched nets routed in batches, GDS
     - loop -413.4 into the credit, -671.3 out of it (SS, extracted)
     - 
     - 
     - 0 open nets
     - 1,121 router violations, 103 shorts in LVS
     - 230 spare cells
     - route 52 min at 4 threads, 7.8 GB

   * - ``slice-place-9``
     - 4e4ad3d (flow, ``-nordff``), RTL 52fa8a0
     - ``link_slice``
     - synthesis to placement with repair
     - -70.6
     - -22.3
     - -7.9 (FF, before the tree)
     - not routed
     - not routed
     - 144,523 cells, 56.4%
     - about 85 min, 6 threads

   * - ``top-cts-6``
     - 33948bc (flow), placement of ``top-place-6``, views of ``slice-cts-5``
     - ``fabric_ingress``
     - clock tree, then global route; its repair stopped at -154.6 ps after 5,000 iterations
     - -172.3 after the tree (70 endpoints), -279.9 at global route before repair
     - -1.9 after the tree
     - -14.1 (313 endpoints) after the tree, -62.1 at global route; 3,536 hold buffers
     - 0
     - not routed
     - spread 55.0 ps at SS; 225 clock pins over 60 ps at SS on global-route parasitics
     - tree 11 min, global route and repair stopped at 64 min, 4 threads, 6.2 GB

   * - ``slice-cts-6``
     - 4e4ad3d (flow), placement of ``slice-place-9``
     - ``link_slice``
     - clock tree and repair (placement parasitics)
     - -107.9 (5,559 endpoints, bank 3 write data)
     - -125.9
     - +1.7 (FF), 1,827 hold buffers
     - not routed
     - not routed
     - skew 55.6 / 34.3 ps, SRAMs 24.6 to 41.9 ps ahead at SS
     - 73 min, 6 threads, 3.6 GB

   * - ``slice-grt-8``
     - a3bb570 (flow), tree of ``slice-cts-6``
     - ``link_slice``
     - global route and SRAM re-tap; stopped at the repair by ``EST-0104``
     - -167.9 before repair (9,448 endpoints)
     - -528.3
     - -14.5 (FF, before repair)
     - 0 after 9 extra iterations
     - not routed
     - skew 70.8 / 54.6 ps on global-route parasitics, loop +47.8 ps
     - 31 min, 8 threads, 5.6 GB

   * - ``slice-place-10``
     - 0de3218 (flow, named read-port copies, repair in rounds), RTL 52fa8a0
     - ``link_slice``
     - synthesis to placement with repair
     - -4.5 (3 endpoints)
     - -0.005
     - -8.5 (FF, before the tree)
     - not routed
     - not routed
     - 145,022 cells, 56.5%
     - 67 min, 8 threads, 2.6 GB

   * - ``slice-eco-a1-4``
     - e663054 and the A1 script of this record, placement of ``slice-place-10``
     - ``link_slice`` A1
     - A1 script on the placed A0 with loop spare groups (no tree, no route)
     - A1 loop -68.5 into the credit register, -128.5 out of it (A0: +0.6, +34.4), ideal clock
     - 
     - 
     - not routed
     - not routed
     - 282 spare cells, 28 loop groups of 2.08 um2
     - reference 88 s, ECO 14 s, one thread, 0.6 GB

   * - ``slice-cts-7``
     - 0de3218 (flow), placement of ``slice-place-10``
     - ``link_slice``
     - clock tree and repair in rounds (placement parasitics)
     - -31.7 (112 endpoints, bank 3 write data)
     - -1.0
     - +1.6 (FF), 1,708 hold buffers
     - not routed
     - not routed
     - skew 61.1 / 37.5 ps, SRAMs 26.4 to 41.8 ps ahead at SS, loop +98.8 ps
     - 43 min, 8 threads, 3.9 GB

   * - ``slice-grt-9``
     - 0de3218 (flow), tree of ``slice-cts-7``
     - ``link_slice``
     - global route, repair in rounds, incremental route, SRAM re-tap; gate not met
     - -32.0 at the end of repair, -100.7 after the incremental route (1,199 endpoints, bank 3 write data)
     - -22.4
     - -13.5 (FF, 17 scan hops), 1,880 hold buffers
     - 0
     - not routed
     - skew 70.4 / 59.4 ps, loop +95.9 ps, one SRAM at 10.5 ps at FF
     - 77 min, 8 threads

   * - ``top-cts-7``
     - 42cac28 and the top's flow of this record, placement of ``top-place-6``, views of ``slice-cts-5``
     - ``fabric_ingress``
     - clock tree with leaves split, tap repeaters and a level above large clusters; port delay at the port registers (placement parasitics)
     - +2.9 (func, shift paths left to shift)
     - 0
     - +3.6 (FF, func), +2.1 (FF, shift); 6,686 hold cells, 6,188 at input ports
     - not routed
     - not routed
     - spread 28.6 / 23.0 ps, no clock pin over 60 ps at SS
     - 16 min, 4 threads, 2.7 GB

   * - ``top-grt-6``
     - as ``top-cts-7``
     - ``fabric_ingress``
     - global route, repair in rounds and per mode, incremental route with the spine nets held
     - +8.0 at the end of setup repair, -112.9 after the incremental route (147 endpoints)
     - 
     - -17.0 (FF, func, 160 endpoints), -15.6 in shift
     - 0 after 11 extra iterations
     - not routed
     - spread 107.8 / 87.3 ps, 55 clock pins over 60 ps at SS; 63,445 cells, spares 2.56%
     - 81 min, 4 threads, 6.4 GB

   * - ``slice-util-1``
     - 0de3218 (flow), RTL 52fa8a0, scratch copies
     - ``link_slice``
     - placement with buffering kept below overflow 0.3; power recovery on ``slice-place-9`` (stopped)
     - -0.2 (1 endpoint)
     - 
     - -7.6 (FF, before the tree)
     - not routed
     - not routed
     - 147,724 cells, 57.5% (was 56.5%)
     - global placement 121 min at 4 threads on a loaded machine

   * - ``slice-region-1``
     - 0de3218 (flow) with a region script of the record, RTL 52fa8a0, scratch copy
     - ``link_slice``
     - global placement with write buffer regions: over the channels detailed placement failed (DPL-0036, 2,401 instances), with small boxes global placement diverged (GPL-0307)
     - 
     - 
     - 
     - not routed
     - not routed
     - write buffer 3's control 36 um from its entries (140 in ``slice-place-10``)
     - global placement 36 min, 4 threads

   * - ``slice-place-11``
     - 3dde711 (flow), RTL 8860673
     - ``link_slice``
     - synthesis to placement with repair, loop spare groups
     - -0.6 (1 endpoint)
     - -0.001
     - -8.5 (FF, before the tree)
     - not routed
     - not routed
     - 143,755 cells, 56.1%
     - 71 min, 4 then 8 threads, 2.6 GB

   * - ``slice-cts-8``
     - 3dde711 (flow), placement of ``slice-place-11``
     - ``link_slice``
     - clock tree and repair in rounds (placement parasitics)
     - -6.0 (1 endpoint, bank 3 write data)
     - -0.006
     - +1.6 (FF), 1,689 hold buffers
     - not routed
     - not routed
     - skew 55.0 / 33.9 ps, SRAMs 31.0 to 49.6 ps ahead at SS, loop +114.7 ps
     - 53 min, 8 threads

   * - ``slice-eco-a1-5``
     - ba056f1 and the A1 script of this record, placement of ``slice-place-11``
     - ``link_slice`` A1
     - A1 script rewritten for the registered cap, on the placed A0 (no tree, no route)
     - A1 into ``cand_cap`` -161.5, into ``cand_queued`` -62.6, out of the credit register -14.0, into it +13.3 (A0: +24.9, +35.6, +28.7, +13.5), ideal clock
     - 
     - 
     - not routed
     - not routed
     - 336 spare gates and one flop; next-state check passes three seeds
     - one thread

   * - ``slice-grt-10``
     - 3dde711 (flow), tree of ``slice-cts-8``
     - ``link_slice``
     - global route, repair in rounds, incremental route, SRAM re-tap; gate not met
     - +3.8 at the end of repair, -115.4 after the incremental route (324 endpoints, rotator ``low_line``)
     - -5.9
     - -2.8 (FF, 9 endpoints), 1,843 hold buffers
     - 0
     - not routed
     - skew 77.8 / 57.9 ps, loop +96.5 ps, 69 slew violations
     - 78 min, 8 threads

   * - ``slice-place-12``
     - 7c35c33 (flow), RTL 7102a86
     - ``link_slice``
     - placement with repair, from synthesis
     - -21.0 (7 endpoints, write buffer 1 ``port_select``)
     - -0.08
     - -9.2 (FF, before the tree)
     - not routed
     - not routed
     - 54.4% utilization, 136,513 cells, spares 3.20%
     - 13 min synthesis and floorplan, 88 min placement, 8 threads

   * - ``slice-cts-9``
     - 7c35c33 (flow), RTL 7102a86
     - ``link_slice``
     - clock tree with repair
     - -50.2 (35 endpoints, write buffer select registers; repair stalled at -53.8)
     - -0.64
     - -8.7 (FF, 5 scan hops), 1,519 hold buffers
     - not routed
     - not routed
     - skew 54.7 / 33.7 ps, SRAMs 28.5 to 47.5 ps ahead at SS, link RAM 19.5 at FF, loop +116.2 ps
     - 41 min, 8 threads, 3.1 GB

   * - ``slice-grt-11``
     - ab76dc1 (flow), tree of ``slice-cts-8``
     - ``link_slice``
     - global route, repair in three passes, SRAM re-tap
     - +3.8 after the third pass's route; -26.5 after the re-tap (44 endpoints, bank 3 write data)
     - -0.36
     - -0.3 (FF, one endpoint), 1,912 hold buffers
     - 0
     - not routed
     - skew 77.8 / 57.9 ps, no slew or capacitance violation, loop +97.9 ps
     - 132 min, 6 threads

   * - ``top-grt-7``
     - ab76dc1 (flow), tree of ``top-cts-7``
     - ``fabric_ingress``
     - global route, repair in three passes; stopped by the SDC read-back guard (FLW-0969)
     - -6.9 (2 endpoints)
     - -0.01
     - -18.1 (FF, 52 ``pass_in_data`` inputs), 7,706 hold buffers
     - 0
     - not routed
     - spread 87.3 / 69.1 ps, 51 clock pins over 60 ps
     - 143 min, 4 threads
   * - ``slice-grt-12``
     - ab76dc1 (flow), tree of ``slice-cts-8``
     - ``link_slice``
     - global route and the first round of the skew trim; stopped
     - 
     - 
     - 
     - 0
     - not routed
     - skew 96.4 to 61.4 ps at SS, 66.8 to 47.0 at FF, 934 trim buffers
     - 86 min, 4 threads
   * - ``slice-grt-13``
     - ab76dc1 (flow), tree of ``slice-cts-9`` (RTL 7102a86)
     - ``link_slice``
     - global route, skew trim, repair in three passes, SRAM re-tap; gate not met
     - -83.4 (40 endpoints, write buffer select registers)
     - -1.07
     - +5.0 (FF), 1,777 hold buffers
     - 0
     - not routed
     - skew 87.2 / 69.8 ps after 1,077 trim buffers, SRAMs 13.1 to 29.5 ps ahead at SS, loop +104.6 ps, no slew or capacitance violation
     - 142 min, 8 threads, 5.7 GB
   * - ``top-cts-8``
     - fe63c3c (flow), placement of ``top-place-6``, views of ``slice-cts-9``
     - ``fabric_ingress``
     - clock tree with port delay and hold repair in both modes
     - +4.3
     - 0.0
     - +3.6 (FF, func and shift), 6,630 hold buffers
     - not routed
     - not routed
     - spread 30.9 / 23.0 ps, no clock pin over 60 ps
     - 23 min, 4 threads, 2.7 GB
   * - ``slice-branch-1``
     - flow of this record, placement of ``slice-place-12``
     - ``link_slice``
     - clock tree with the branch split, then a first global route without pin access (own work area)
     - -43.0 (after the tree, 16 endpoints)
     - 
     - -5.1 (FF), 1,541 hold buffers
     - 
     - not routed
     - skew 59.5 / 34.1 ps on placement parasitics, 82.0 / 57.2 ps on the first route, 12 branches split, loop +110.7 ps
     - 54 min tree stage, 4 threads
   * - ``top-grt-8``
     - fe63c3c (flow), tree of ``top-cts-8``
     - ``fabric_ingress``
     - global route, repair in three passes, SDC read again
     - +3.5
     - 0.0
     - -10.5 (FF, 3 east ``pass_in_data`` inputs), 7,728 hold buffers
     - 0
     - not routed
     - spread 91.1 / 74.1 ps, 71 clock pins over 60 ps, 6 slew or capacitance violations after the last pass
     - 156 min, 4 threads, 6.5 GB
   * - ``slice-place-13``
     - a5b0a5a (flow), RTL 60fffda
     - ``link_slice``
     - placement with repair, from synthesis
     - +0.9
     - 0.0
     - -8.3 (FF, before the tree)
     - not routed
     - not routed
     - 54.0% utilization, 134,689 cells, spares 3.20%
     - 10 min synthesis, 120 min placement, 8 threads
   * - ``slice-eco-a1-6``
     - ea5a6ba and the A1 script of this record, placement of ``slice-place-13``
     - ``link_slice`` A1
     - A1 script and next-state check on the placed A0 (no tree, no route)
     - A1 into ``cand_cap`` -139.6, into ``cand_queued`` -45.8, out of the credit register -20.5, into it +5.6 (A0: +23.5, +10.0, +58.3, +5.6), ideal clock
     - 
     - 
     - not routed
     - not routed
     - 358 spare gates and one flop; next-state check passes three seeds after the clear of ``bytes_left[9:8]``
     - script 17 s and 0.3 GB, check 4 min 50 s for three seeds

   * - ``slice-cts-10``
     - ea5a6ba (flow), RTL 60fffda, placement of ``slice-place-13``
     - ``link_slice``
     - clock tree with branch split, trim and repair
     - +8.3
     - 0.0
     - +3.5 (FF), 1,654 hold buffers
     - not routed
     - not routed
     - skew 62.0 / 34.1 ps, 661 trim buffers, SRAMs 24.6 to 42.9 ps ahead at SS, 16.0 at FF (bank 3 low), loop +117.1 ps
     - 61 min, 8 threads, 3.3 GB

   * - ``slice-grt-14``
     - 393becd (flow), tree of ``slice-cts-10``
     - ``link_slice``
     - first global route and one trim round; stopped
     - -319.9 before repair (one long net into write buffer 1's lines)
     - -65.3
     - -25.6 (FF, before repair)
     - 0
     - not routed
     - skew 63.6 / 49.1 ps on the first route, 82.3 / 59.8 after 88 trim buffers
     - 60 min, 8 threads, stopped

   * - ``slice-eco-a1-7``
     - 393becd and the A1 script of this record, placement of ``slice-place-13``
     - ``link_slice`` A1
     - A1 script and next-state check on the placed A0 (no tree, no route)
     - A1 into ``cand_cap`` +47.0, into ``cand_queued`` +3.7, out of the credit register +21.4, into it +5.6 (A0: +23.5, +10.0, +58.3, +5.6), ideal clock
     - 
     - 
     - not routed
     - not routed
     - 348 spare gates and one flop; next-state check passes three seeds
     - script 11 s and 0.3 GB, loop timing 4 min, check 4 min for three seeds, one thread each

   * - ``top-cts-9``
     - flow of this record, placement of ``top-place-6``, views of ``slice-cts-9``
     - ``fabric_ingress``
     - clock tree with the trees cut by region (attempt b), then a first global route without repair (own work area)
     - +4.5 (after the tree), -231.9 (first route, before repair)
     - 0.0 (after the tree), -92.4 (first route)
     - +3.5 (FF, after the tree), -20.0 (first route), 6,562 hold buffers
     - 0
     - not routed
     - spread 30.3 / 19.5 ps after the tree, 51.8 / 39.1 ps and 5 clock pins over 60 ps on the first route (86.1 / 69.0 ps and 62 for ``top-cts-8``)
     - 27 min tree stage, 4 threads, 2.8 GB; route 35 min, 5.2 GB

   * - ``top-cts-10``
     - 5ba8c93 (flow), placement of ``top-place-6``, views of ``slice-cts-10``
     - ``fabric_ingress``
     - clock tree with the region cut and repair (first attempt at c3f5696 stopped on FLW-0969)
     - -5.3 (4 endpoints, east pass-through outputs and door 7 feeds)
     - -0.01
     - +4.7 (FF), 6,799 hold buffers
     - not routed
     - not routed
     - spread 39.2 / 27.0 ps, no clock pin over 60 ps
     - 19 min, 4 threads, 2.8 GB

   * - ``slice-grt-15``
     - f63eb67 (flow), tree of ``slice-cts-10`` (RTL 60fffda)
     - ``link_slice``
     - global route, late clock groups moved, three repair passes, SRAM re-tap
     - +5.6
     - 0.0
     - +3.6 (FF), 2,024 hold buffers
     - 0
     - not routed
     - skew 96.7 / 72.7 ps (54.8 / 49.1 before the passes), link RAM 10.7 ps ahead at FF, no slew or capacitance violation, loop +114.8 ps
     - 141 min, 8 threads, 5.7 GB

   * - ``slice-route-3``
     - 2678677 (flow), global route of ``slice-grt-15`` (RTL 60fffda)
     - ``link_slice``
     - detailed route, third of ten passes running at the record
     - not timed
     - 
     - 
     - 0 (global route)
     - 56,114 after the first pass, 9,317 after the second
     - 
     - 97 min for two passes, 8 threads, 44.5 GB

   * - ``slice-place-14``
     - 978912f, RTL 60fffda (clean build ``slice-build-1``)
     - ``link_slice``
     - synthesis to placement with repair, 12 threads, from an empty build folder
     - +0.9
     - 0.0
     - -8.3 (FF, before the tree)
     - not routed
     - not routed
     - 134,689 cells, 54.0%, the same database figures as ``slice-place-13``
     - 46 min (synthesis 4.1, global placement 35.2), 2.5 GB

   * - ``slice-cts-11``
     - 978912f (flow), placement of ``slice-place-14``
     - ``link_slice``
     - clock tree with 108 loop registers (``end_offset`` and ``bytes_left`` added)
     - +8.3
     - 0.0
     - +3.5 (FF), 1,654 hold buffers
     - not routed
     - not routed
     - skew 62.0 / 34.1 ps, loop +116.3 ps
     - 17 min, 11 threads, 3.4 GB

   * - ``top-place-7``
     - 978912f, views of ``slice-place-14`` (clean build ``top-build-1``)
     - ``fabric_ingress``
     - synthesis to placement with repair
     - +0.1
     - 0.0
     - -8.7 (FF, before the tree)
     - not routed
     - not routed
     - 48,675 cells, spares 3.20%
     - 24 min, 3 threads, 2.3 GB

   * - ``top-cts-11``
     - 978912f (flow), placement of ``top-place-7``, views of ``slice-cts-11``
     - ``fabric_ingress``
     - clock tree with repair
     - -1.6 (2 endpoints)
     - 0.0
     - +4.3 (FF), 6,763 hold buffers
     - not routed
     - not routed
     - spread 40.4 / 27.3 ps, no clock pin over 60 ps
     - 7.4 min, 4 threads, 2.8 GB

   * - ``top-grt-9``
     - 6bf7ec4 (flow), tree of ``top-cts-11``
     - ``fabric_ingress``
     - global route, stopped in pass 1's hold repair by RSZ-3009 (port delay cells dont_touch)
     - -4.2 (end of pass 1's setup repair)
     - 
     - 
     - 0
     - not routed
     - 
     - 24.5 min, 4 threads, 6.3 GB

   * - ``slice-eco-a1-8``
     - 6bf7ec4, tree database of ``slice-cts-11``
     - ``link_slice`` A1
     - A1 script on the tree database, next-state check, loop timing (placement parasitics)
     - A1 loop: -20.2 into ``cand_queued``, +45.6 into ``cand_cap``
     - 
     - 
     - not routed
     - not routed
     - credit to ``end_offset[8]`` +120.4 ps (was +21.4 on the placement), seeds 1 to 3 pass
     - under 5 min, 1 thread, 1.8 GB

   * - ``slice-grt-16``
     - 6bf7ec4 (flow), tree of ``slice-cts-11``
     - ``link_slice``
     - global route, late groups moved before and after three repair passes, SRAM re-tap
     - -15.6 (8 endpoints, write buffer 1 ``port_select``)
     - -0.09
     - +3.8 (FF), 2,012 hold buffers
     - 0
     - not routed
     - skew 55.9 / 41.4 ps (116.4 on the first route), link RAM 10.9 ps ahead at FF, loop +105.0 ps
     - 49 min, 8 threads, 5.9 GB

   * - ``slice-eco-a1-9``
     - 48c6775 (A1 script), tree database of ``slice-cts-11``
     - ``link_slice`` A1
     - A1 script forms A, B, C and A2+B+C, next-state check, loop timing (placement parasitics)
     - A1 loop: +37.0 into ``cand_queued``, +47.8 into credit; -30.2 into ``u_selector.last`` outside the loop (widened ``whole``)
     - 
     - 
     - not routed
     - not routed
     - ``cand_cap`` +61.0, held registers +63.0, 354 spares, seeds 1 to 3 pass
     - about 5 min a form, 2 threads, 2.1 GB

   * - ``slice-route-4``
     - 6bf7ec4 (flow), global route of ``slice-grt-16`` (RTL 60fffda)
     - ``link_slice``
     - detailed route, 0 violations after seven passes
     - -79.6 (extracted, 1,801 endpoints)
     - -44.8
     - -5.3 (FF, extracted, 17 endpoints)
     - 0 (global route)
     - 0 (router)
     - 241 slew violations on extracted parasitics, loop +105.3 ps
     - 78 min, 8 threads, 45.4 GB

   * - ``slice-eco-1``
     - d860ff8 (flow), router's database of ``slice-route-4``
     - ``link_slice``
     - route ECO: extraction, repair (115 cells added, 568 resized), detailed route killed out of memory in its second pass
     - -28.5 after the repair (estimated, not routed)
     - 
     - 65 hold buffers added
     - 
     - 12,659 after the ECO router's first pass
     - 1,524 nets to route again
     - 35 min, 8 threads, 49 GB (killed)

   * - ``slice-final-1``
     - 7ab8598 (flow), router's database of ``slice-route-4`` without the route ECO
     - ``link_slice``
     - final stage and GDS, then ``signoff --only timing``, ``layout``, ``logic`` (``slice-signoff-2``), scan shift, own targets
     - -79.6 (1,801 endpoints, write buffer 1 line registers)
     - -44.85
     - -5.3 (FF, 17 scan hops, both modes)
     - 0
     - 0 (router)
     - 142,585 cells, 57.6%; routed tree 58.0 / 46.3 ps; 241 slew pins; loop +25.6 into credit, -7.6 into ``cand_queued``
     - 9.5 min, 8 threads, 6.7 GB (final stage)

   * - ``top-grt-11``
     - d9457a0 (flow), tree of ``top-cts-11``
     - ``fabric_ingress``
     - global route with three repair passes (``top-grt-10`` before it killed out of memory)
     - -29.1 (42 endpoints, east pass-through outputs)
     - -0.40
     - +4.2 (FF), 7,423 hold buffers
     - 0
     - not routed
     - spread 56.8 / 41.5 ps, 3 clock pins over 60 ps (66.2 worst)
     - 55 min, 4 threads, 6.5 GB

   * - ``slice-eco-2``
     - c74bae0 (flow), router's database of ``slice-route-4``
     - ``link_slice``
     - route ECO in five sessions: repair as ``slice-eco-1``, router alone; DRT-1231 in its third pass, and again in the retry's third pass, so the stage failed
     - -28.5 after the repair (estimated, not routed)
     - 
     - 65 hold buffers added
     - 
     - 12,659 / 884, then 13,535 / 1,764 after the retry's first two passes
     - 
     - 1 h 42 min (router 93 min), 8 threads, 44.2 GB

   * - ``top-grt-12``
     - 838914e (flow, global-route scripts with renumbered messages), tree of ``top-cts-11``
     - ``fabric_ingress``
     - global route with three repair passes, run again because its scripts changed
     - -29.1 (42 endpoints, east pass-through outputs), as ``top-grt-11``
     - -0.40
     - +4.2 (FF), 7,423 hold buffers
     - 0
     - not routed
     - spread 56.8 / 41.5 ps; every figure equals ``top-grt-11`` at the same 4 threads
     - 66 min, 4 threads, 6.5 GB, beside the slice's route ECO repair and three sign-off checks

   * - ``slice-signoff-3``
     - 838914e, routed slice of ``slice-final-1``
     - ``link_slice``
     - ``signoff --only`` lvs, drc, gatesim, side by side
     - 
     - 
     - 
     - 
     - 0 (100 of 496 windows, 39,988 markers in stock rules not judged); LVS 0 shorts, 0 of 138,171 nets open
     - gatesim 24 of 24; the pending rows of drc and lvs removed
     - lvs 167 s, drc 33 min, gatesim 21 min, 2 jobs each

   * - ``slice-eco-a1-10``
     - 194531d (A1 script), bf62923 (RTL, not yet placed), tree database of ``slice-cts-11``
     - ``link_slice`` A1
     - readers of the widened ``whole``, the overflow flag's script change, the selector's take at its D pins (synthesis only)
     - A1 loop as ``slice-eco-a1-9``; flag +175.1 (was -13.8); -30.2 into ``u_selector.last`` until A0 is rebuilt
     - 
     - 
     - not routed
     - not routed
     - 355 spares; seeds 1 to 3 pass; synthesized with the new selector, into ``last`` -41.9 to +77.6 without wires
     - about 5 min a form, 2 threads, 2 GB

   * - ``slice-cts-12``
     - bba506a (flow), placement of ``slice-place-14`` (RTL 60fffda)
     - ``link_slice``
     - tree stage with ``scan_out`` buffers after the restitch, and the first with the loop set of e72c2c8
     - -6.6 (12 endpoints, write buffer gate enables and ``port_select``)
     - 
     - +3.5 (FF), 1,655 hold buffers
     - 
     - 
     - 4 of 4 ``scan_out`` ports on a buffer; 135 loop registers at +73.9 ps (108 at +116.3 in ``slice-cts-11``); skew 62.0 / 34.1 ps
     - 52 min, 2 threads, 3.4 GB

   * - ``slice-names-2``
     - 76629f0 (synthesis), RTL 60fffda
     - ``link_slice``
     - synthesis with the RTL's registers kept, and sign-off's ``rtl`` check on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 493 of 18,953 next states differ (12,443 of 18,789 before); 130 / 149 registers unpaired (348 / 287); +32 flops, -84 cells
     - 6 to 10 min a check run, 3.0 GB

   * - ``slice-eco-3``
     - 992cef0 (flow), router's database of ``slice-route-4``
     - ``link_slice``
     - route ECO with the whole block routed again from the guides, final stage and GDS
     - -83.3 (1,262 endpoints, write buffer line registers from ``write_offset``), -79.6 before
     - -36.70 (-44.85 before)
     - +3.3 (FF), 2,077 hold buffers
     - 0
     - 0 (router, seven passes)
     - 137 cells added, 2,311 resized; 15 slew pins (241 before); loop 97.8 ps
     - repair 13 min, router 106 min at 8 threads and 44.2 GB, final stage 15 min

   * - ``slice-signoff-4``
     - 992cef0, final database of ``slice-eco-3``
     - ``link_slice``
     - ``signoff --only`` timing, layout, logic
     - -83.3 (1,262 endpoints, func SS)
     - -36.7
     - +1.9 (every mode and corner)
     - 
     - routing passes (run again alone after its rules item was killed out of memory)
     - 15 slew pins at SS; IR 0.939% VDD, 0.44% VSS; 78.43 mW; equiv 6 of 6; RTL match 12,307 registers differ
     - timing 49 min, layout 50 min, logic 11 min, 2 jobs each

   * - ``slice-place-15``
     - ccad03f (RTL of rows 56, 58 to 60)
     - ``link_slice``
     - placement with repair
     - -0.5 (1 endpoint)
     - -0.0005
     - -8.2 (FF, before the tree)
     - 
     - 
     - 134,217 cells, 53.9%; line registers below 60 ps 292 (1,592 in ``slice-place-14``), all from ``u_writer.second_select``
     - about 60 min, 4 threads, 2.5 GB

   * - ``top-route-3``
     - 838914e (flow), global route of ``top-grt-12``
     - ``fabric_ingress``
     - detailed route, ten passes, and fill
     - 
     - 
     - 
     - 0
     - 711 (705 of them VSS against edge pins on M3 to M5)
     - 28,293 after the first pass, 6,002, 4,486, 1,164, then 943 to 711
     - 1 h 57 min, 9 threads, 21.4 GB

   * - ``slice-cts-13``
     - 5e8dceb (RTL of rows 56, 58 to 60), placement as ``slice-place-15``
     - ``link_slice``
     - synthesis, placement and tree from an empty stage chain; global route cut off by the session's end
     - +13.9 (0 failing)
     - 0
     - +2.0 (FF), 1,382 hold buffers
     - 
     - 
     - loop (135 registers) +51.8 ps; skew 62.8 / 39.4 ps; 4 ``scan_out`` buffers
     - placement about 55 min and tree 18 min at 12 threads

   * - ``top-scan-1``
     - e494c24, views of the slice of main after IO placement
     - ``fabric_ingress``
     - synthesis to global placement, then scan shift with eight slice netlists of that slice's global placement
     - not read
     - 
     - 
     - not routed
     - not routed
     - 36 chains pass (4 of the top, 32 of the slices through its ports)
     - top 9.4 min, scan build 12 min, 4 threads, 12.5 GB

   * - ``slice-faults-1``
     - e49f0a6 and 143e1d1 (bench)
     - ``fabric_ingress``
     - bench cases of review rows 62 to 66 at both steppings
     - 
     - 
     - 
     - 
     - 
     - four faults fail before and pass after; the aligned burst 21.2% (A0) and 10.7% (A1) against 33%
     - 

   * - ``slice-place-16``
     - 143e1d1
     - ``link_slice``
     - placement with repair
     - +0.3 (0 failing)
     - 0
     - -8.3 (FF, before the tree)
     - 
     - 
     - 140,097 cells, 56.1%, SLVT 1.7%, spares 3.21%
     - about 50 min, 8 threads

   * - ``slice-cts-14``
     - 143e1d1
     - ``link_slice``
     - clock tree with repair
     - -13.4 (3 ``fetch_page`` endpoints)
     - -0.023
     - +3.2 (FF), 1,655 hold buffers
     - 
     - 
     - loop (135 registers) +71.4 ps
     - 20 min, 8 threads

   * - ``slice-grt-17``
     - 143e1d1
     - ``link_slice``
     - global route with repair passes
     - +10.0 (0 failing)
     - 0
     - +3.1 (FF), 1,922 hold buffers
     - 0
     - 
     - loop +70.0 ps
     - 47 min, 8 threads

   * - ``slice-route-5``
     - 143e1d1
     - ``link_slice``
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 router violations
     - 
     - 1 h 26 min, 8 threads, 45.7 GB

   * - ``slice-eco-4``
     - 143e1d1, routed database of ``slice-route-5``
     - ``link_slice``
     - route ECO: extraction, repair, whole-block route cut off by the session's end
     - -30.8 before, about -27.9 after the repair (292 endpoints before)
     - -3.04 before
     - -3.5 (FF, 4 endpoints) before
     - 
     - 
     - 301 slew pins before; repair added 109 cells and resized 347; loop +47.9 ps before
     - extraction and repair about 25 min, 12 threads

   * - ``slice-place-17``
     - 143e1d1 (RTL), b36d440 (flow)
     - ``link_slice``
     - placement with repair, on a new machine from synthesis
     - +0.3 (0 failing)
     - 0
     - -8.3 (FF, before the tree)
     - 
     - 
     - 140,097 cells, 56.1%, SLVT 1.7%, spares 3.21%; equal to ``slice-place-16`` in every figure
     - 95 min with synthesis, 8 threads, 2.0 GB

   * - ``slice-cts-15``
     - 143e1d1 (RTL), b36d440 (flow)
     - ``link_slice``
     - clock tree with repair
     - -13.4 (3 endpoints)
     - -0.023
     - +3.2 (FF), +7.9 (SS), 1,655 hold buffers
     - 
     - 
     - loop +71.4 ps; skew 80.9 / 43.1 ps on placement parasitics; SRAMs 24.3 to 52.7 ps ahead at SS; equal to ``slice-cts-14``
     - 39 min, 8 threads, 3.3 GB

   * - ``top-place-8``
     - 143e1d1 (RTL), b36d440 (flow), views of ``slice-place-17``
     - ``fabric_ingress``
     - synthesis to placement with repair
     - +0.3 (0 failing)
     - 0
     - -8.8 (FF, before the tree)
     - 
     - 
     - 48,698 cells, 9,369 flops, 6.3%, SLVT 2.4%, spares 3.20%
     - 59 min with the slice's placed views, 4 threads, 2.3 GB

   * - ``slice-grt-18``
     - 143e1d1 (RTL), b36d440 (flow), tree of ``slice-cts-15``
     - ``link_slice``
     - global route with three repair passes aimed at 40 ps setup, 10 ps hold, 20% slew
     - +6.2 (0 failing)
     - 0
     - +4.0 (FF), 2,713 hold buffers
     - 0
     - 
     - loop +55.4 ps; spread 90.0 / 56.7 ps
     - 108 min, 8 threads, 5.8 GB

   * - ``slice-route-6``
     - 143e1d1 (RTL), b36d440 (flow), global route of ``slice-grt-18``
     - ``link_slice``
     - detailed route, stopped in its third optimization pass
     - 
     - 
     - 
     - 
     - 37,045 after the first pass, 6,397 and 4,709 after the next two
     - 
     - stopped after about 3 h, 8 threads, 44.7 GB

   * - ``top-cts-12``
     - b36d440 (flow), placement of ``top-place-8``, views of ``slice-cts-15``
     - ``fabric_ingress``
     - clock tree with repair
     - +1.0 (0 failing)
     - 0
     - +3.3 (FF), +18.4 (SS), 6,611 hold buffers
     - not routed
     - not routed
     - spread 43.7 / 29.5 ps; slice clock pins at 390.9 to 392.2 ps at SS
     - 15 min, 4 threads, 2.8 GB

   * - ``top-grt-13``
     - b36d440 (flow), tree of ``top-cts-12``
     - ``fabric_ingress``
     - global route, stopped in pass 1 to free memory for ``slice-route-6``
     - -2.8 (end of pass 1's setup repair, 2 endpoints)
     - 
     - 
     - 0
     - not routed
     - 
     - 76 min to the stop, 4 threads, 6.3 GB

   * - ``slice-place-18``
     - 766cade (RTL and flow)
     - ``link_slice``
     - placement with repair, from synthesis
     - -6.4 (3 failing)
     - -0.008
     - -7.1 (FF, before the tree)
     - 
     - 
     - 145,969 cells, 57.7%, SLVT 2.7%, spares 3.20%; loop placed +6.9 / +55.4 / -6.4 / +11.8 ps (into credit, out of it, into ``cand_cap``, into ``cand_queued``)
     - 82 min with synthesis, 8 threads, 2.6 GB

   * - ``slice-cts-16``
     - e10e00c (flow), placement of ``slice-place-18``
     - ``link_slice``
     - clock tree with repair, 182 loop registers held to 841 ps
     - -67.3 (157 failing)
     - -2.655
     - +4.3 (FF), +13.4 (SS), 1,447 hold buffers
     - 
     - 
     - spread 59.8 / 34.0 ps; loop -24.9 ps after repair (stalled), into ``cand_cap`` -29.0 ps from ``u_allocator.fill_queue``
     - 35 min, 8 threads

   * - ``slice-grt-19``
     - e10e00c (flow), tree of ``slice-cts-16``
     - ``link_slice``
     - global route, stopped at its start, since the loop cannot be met on this RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped after about 10 min

Records
-------

.. toctree::

   slice_place_1
   slice_synth_2
   slice_place_2
   slice_synth_3
   top_place_1
   slice_place_3
   top_place_2
   slice_place_4
   slice_place_5
   top_place_3
   slice_cts_1
   slice_place_7
   top_place_4
   slice_cts_2
   top_cts_1
   slice_route_1
   top_route_1
   slice_eco_a1_1
   top_place_5
   top_cts_2
   slice_cts_3
   slice_route_2
   slice_signoff_1
   top_route_2
   slice_ir_1
   slice_cts_4
   slice_place_8
   slice_cts_5
   top_cts_3
   slice_eco_a1_2
   top_cts_4
   slice_grt_5
   slice_grt_6
   slice_drt_memory_1
   slice_names_1
   slice_grt_7
   top_cts_5
   top_grt_5
   slice_eco_a1_3
   slice_place_9
   top_cts_6
   slice_cts_6
   slice_grt_8
   slice_place_10
   slice_eco_a1_4
   slice_cts_7
   slice_grt_9
   top_cts_7
   top_grt_6
   slice_util_1
   slice_region_1
   slice_place_11
   slice_cts_8
   slice_eco_a1_5
   slice_grt_10
   slice_place_12
   slice_cts_9
   slice_grt_11
   top_grt_7
   slice_grt_12
   slice_grt_13
   top_cts_8
   slice_branch_1
   top_grt_8
   slice_place_13
   slice_eco_a1_6
   slice_cts_10
   slice_grt_14
   slice_eco_a1_7
   top_cts_9
   top_cts_10
   slice_grt_15
   slice_route_3
   slice_build_1
   slice_eco_a1_8
   slice_grt_16
   top_build_1
   slice_eco_a1_9
   slice_route_4
   slice_eco_1
   slice_final_1
   slice_eco_2
   slice_signoff_3
   slice_eco_a1_10
   slice_cts_12
   slice_names_2
   slice_eco_3
   slice_signoff_4
   slice_place_15
   top_route_3
   slice_cts_13
   top_scan_1
   slice_faults_1
   slice_route_5
   slice_grt_18
   slice_route_6
   slice_place_18
   slice_cts_16
