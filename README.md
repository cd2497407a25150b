# Bembridge-FIN

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor, a crossbar
steers each whole packet to one of eight link slices, and each slice queues
it per destination in SRAM and sends the destination's byte stream to its
fabric link as cells of 32 to 256 bytes. The target is ASAP7 at 1.0625 GHz
(0.941 ns), signed off at SS, 0.63 V, 100 C with 5% OCV.

<img src="runs/link_slice_route5_small.png" width="150" alt="link_slice after routing (run slice-route-5)">

*`link_slice` routed, run `slice-route-5` (RTL 143e1d1): four macro columns, two channels, pins in red, spare cells in green.*

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst). The
plan's review findings, later findings, and the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst). What the chip
team needs to place, power, clock, reset and test the block, and the
hand-off views, are in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Nothing is signed off yet. The RTL of this commit carries the mends of
four slice faults (review rows 73 to 76), each with a bench case that
fails on the RTL before it at both steppings and at `QUEUES` = 96 and
passes after it (`slice-faults-2`). Packets aborted back to back to one
queue no longer overflow the link write queue and lose their pages: the
pages of a one- or two-page abort go straight back to the page cache, and
the free list takes pages at its tail. The selector no longer picks a queue
whose next cell in the decision empties it, so no slot is lost when queues
empty in turn, and a candidate whose first bank is busy waits while the
stage is empty. At A1 a room of 0 holds a rounded cell without cutting it
to one beat. A queue whose known pages end short of its tail reads its
links ahead of its bytes, and a cell needs a page's link only by the cycle
that reads the page's first line. One idle case stays in the interface, a
link read that the link memory's port starts too late
(`link_slice_link_wait` in `signoff/pending`). Before these mends the RTL
already had those since 143e1d1 (caps that stop at the known pages and in
front of a full bank, the give-up of a turn, links taken from the writer,
the write buffer's bound under aborts), the decision's stage register
(review row 72) and the credit maximum's write in its own flop (bc53f39).

None of these mends has reached a routed layout. The last slice with a
clean detailed route is of 143e1d1 (`slice-route-5`), before the cap
mends and the stage: extracted before its route ECO it missed setup by
30.8 ps on 292 endpoints and hold by 3.5 ps on 4, and it has no final
stage or sign-off run. The RTL of bc53f39 (the stage, without the four
mends) was placed at 59.8% (`slice-place-24`) and given its tree
(`slice-cts-22`: setup -27.7 ps on 345 endpoints, the loop at +49.1,
+42.4, +19.0 and +72.8 ps against 100 ps). Its global route cleared the
east channel's congestion only by detours and read setup -482.9 ps before
repair, and the route after the first repair pass read -1,002.3 ps, so it
was stopped (`slice-grt-21`). The queue table's cells spread over the
slice's whole height, and its broadcast nets cross the channels, so the
queue table's placement and those nets are the next layout work.
The mended RTL of edff433 was placed at 61.7% with 158,387 cells
(`slice-place-25`), and misses setup there by 66.7 ps on 921 endpoints,
most of them the new `behind_q` flag of every queue, fed from
`u_allocator.fill_queue`; with an ideal clock the loop reads -31.0,
+83.1, -31.2 and +10.5 ps. After the tree (`slice-cts-23`) setup misses
by 83.7 ps on 1,466 endpoints, the worst from the same fill into the read
scheduler's row, and three loop ends start there too (+33.2, +61.9, +4.6
and +41.8 ps). So the fill's broadcast to the queue table
needs a register stage near its loads before the mended slice is worth
routing. The top's last finished detailed route is
`top-route-4` (flow of e10e00c, 46 violations, without the stage and the four mends in its slices). Against the views of the slice of bc53f39
the top was placed, given its tree and routed globally (`top-place-12`,
`top-cts-16`, `top-grt-16`: no overflow, setup -16.8 ps on 19 endpoints,
hold +5.0 ps with 7,699 hold buffers), and no
detailed route against newer views has finished. A1 exists only on the
older routed slice (`slice-eco-a1-3`); `eco/a1.patch` follows the mended
A0 and the A1 bench passes on it, but the A1 netlist ECO script must be
redone for the stage and the four mends (pending row).

`make signoff` builds and judges the A1 stepping of both levels, gives the
credit loop a verdict, simulates the top's scan chains and the slices'
chains through its ports, and checks hold at SS in the flat timing;
pending rows are keyed by their items. The figures below come from the
runs named in the table, at the commits given there; the runs table in
`runs/` has the rest. Figures that rest on the SRAMs' typical-only timing
views (with a 10% derate) or on placement or global-route parasitics are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, uniform 60 to 1,518 bytes | `fabric_gbps` at least 800 | 841.9 | bench `workload`, 44f500c to 143e1d1 and edff433 (the four slice mends) |
| throughput, 7:4:1 mix of 64, 594, 1,518 bytes | reported (known limit) | 740.1 | bench `mix`, 44f500c to 143e1d1 and edff433 |
| credit return to first beat | at most 9 cycles | 8 at A0 and at A1 | bench `latency` (44f500c, 60fffda and edff433) and its A1 run `a1/latency` |
| bench runs | all pass, under 40 s together | 12 of 12 pass (the row-20 bursts are rounds of `refill`), 42.3 s together at f9facf8 and 42.6 to 48.2 s at eb90588 at a load of 5 to 8, where the older cases took 47.9 and 48.2 s in the same passes (`backpressure` grew by 1,550 edges); over the 40 s aim | `make -f tb/tb.mk bench`, f9facf8 and eb90588 |
| mutants (top) | at least 85% of 30 drawn, 70% of 20 in control logic | 26 of 30 (86.7%) and 14 of 20 (70.0%) with the four slice mends; survivors 3, 7, 19 and 29 of the whole draw and 91, 97, 98, 103, 104 and 107 of the control draw (queue table fill and chain terms, the read scheduler's reset of `free_count`, the framer's `in_config_packet`) have no bench run aimed at them yet; 27 of 30 and 13 of 20 with the stage alone | `signoff --only mutants` in the landing tests of 5f56f52 (RTL of edff433) and 880c7a6 |
| coverage (top) | 90% of lines and branches | 99.93% lines, 99.41% branches | `signoff --only coverage` at 60fffda and f63eb67 |
| slice cells | 266,000 in the limits (1.5 times that at most, synthesized) | 140,097 placed with spares, 20,601 flops | `slice-place-16`, RTL 143e1d1 |
| slice setup at SS, placed | WNS within about -47 ps | +0.3 ps, no failing endpoint | `slice-place-16`, RTL 143e1d1 |
| slice clock tree | skew 60 ps at SS, SRAM clocks 20 to 50 ps ahead at both corners, fewer than 2,000 hold buffers | routed and extracted: 58.0 ps at SS, 46.3 at FF; SRAMs 28.5 to 52.2 ps ahead at SS (bank 3 low over) and 18.5 to 41.1 at FF (link RAM under); 2,012 hold buffers. Global route: 55.9 ps after the passes (116.4 on the first route) | `slice-final-1`, `slice-grt-16`, RTL 60fffda |
| credit loop margin at A0 | 100 ps of setup slack at SS | +71.4 ps after the tree and +70.0 ps at global route on the 135 loop registers (the routed slice of 60fffda read -7.6 ps into `cand_queued` with `make slice-loop`) | `slice-cts-14`, `slice-grt-17`, RTL 143e1d1; `slice-final-1` |
| slice timing, routed | setup and hold met at SS and FF in both modes | 143e1d1: global route setup +10.0 ps, hold +3.1 ps at FF with 1,922 hold buffers; detailed route 0 violations; extracted before the route ECO setup -30.8 ps on 292 endpoints, hold -3.5 ps on 4, 301 slew pins, loop +47.9 ps; final stage and sign-off timing not yet run. RTL 60fffda after the route ECO: setup -83.3 ps on 1,262 write buffer line registers | `slice-grt-17`, `slice-route-5`, `slice-eco-4` (flow report); `slice-eco-3` |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2); 56.1% placed (own check's band 48 to 56%) | `slice-place-16` |
| SLVT share | at most 28% of cells | 3.1% in the slice placed, 0.6% in the top placed, 15.2% in the top after its global-route repair | `slice-place-12`, `top-place-6`, `top-grt-6` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% in the slice placed (28 of its groups with strong cells beside the credit loop) and 3.21% in the top placed; 2.56% in the top after global route, where its hold cells take 5.2% of the area | `slice-place-12`, `top-place-6`, `top-grt-6` |
| top setup at SS, placed (func) | WNS within about -47 ps | -0.3 ps, 2 failing endpoints | `top-place-6` |
| top cells | 36,000 in the limits | 48,663 placed with spares, 63,445 after global route with 6,188 delay cells at the input ports | `top-place-6`, `top-grt-6` |
| top clock tree | balanced against the slices' insertion delay | against the views of `slice-cts-11`: after the tree spread 40.4 ps at SS, setup -1.6 ps on 2 endpoints, hold +4.3 ps with 6,763 hold buffers; after the global route's three passes spread 56.8 / 41.5 ps, hold +4.2 ps with 7,423 hold buffers, setup -29.1 ps on 42 east pass-through outputs, 3 trunk pins at 62 to 66 ps of slew | `top-cts-11`, `top-grt-11` |
| four-state reset simulation | no control output unknown after reset | passes | CI run of 31ad130 |
| scan shift | every chain flushes | 4 chains of 4,759 and 4,760 flops pass on the routed rebuilt slice (spare flops join no chain). The top after global placement, with the slice of main as netlists: its own 4 chains of 2,266 and 2,267 flops and the 32 slice chains of 4,796 and 4,797 flops through its ports pass | `make scan-sim` on `slice-final-1`; `make scan-sim-top`, `top-scan-1` |
| routing and GDS | no DRC, LVS or antenna violation | rebuilt slice: 0 router violations, sign-off's routing check 0 rule violations, opens or shorts (also after the route ECO); LVS 0 shorts and 0 of 138,171 nets open; DRC no judged marker in 100 of 496 windows. Top: 711 router violations after ten passes, 705 of them VSS against edge pins | `slice-route-4`, `slice-signoff-2` to `-4`, `top-route-3` |
| IR drop | 1.2% in the slice, 0.8% in the top, 2% together | rebuilt slice 0.937% on VDD and 0.442% on VSS (static, 78.4 mW at TT on the workload); top not computed | `slice-signoff-2` on `slice-final-1` |

`fabric_gbps` counts the bytes of delivered packets as the four pipes take
them (packet bytes only, no length word or padding), times 8 bits, over the
cycles of the window at 1.0625 GHz. The `workload` run offers all four
pipes back to back with lengths uniform from 60 to 1,518 bytes to random
links and queues (eight links, 48 queues), and every adapter returns credit
for a 96-beat buffer that drains at 200 Gb/s (25 beats in 34 cycles). The
window is 10,000 cycles after 1,500 cycles of warm-up. `mix_gbps` is the
same with a 7:4:1 mix of 64, 594 and 1,518 bytes and a window of 8,000
cycles.

Closed: the specification, the interface and the review table; both
Murphi models and the searches of the write buffer and the link port
(`make model`); the full-size RTL of both levels (QUEUES = 48, eight
slices, 72 SRAMs), frozen, with review row 20 fixed; the top-level
testbench written from the specification, passing from zero and random
starts and meeting both mutant bars; the
constraints of both levels and modes; placement of both levels within the
specification's placed bound, with spares; the slice's clock tree aims on
placement parasitics; the repair at global route in passes that each
read their own route (both levels); the rebuilt slice's detailed route,
with sign-off's routing, grid, clocks, power and static IR drop checks
passing on it (`slice-signoff-2`) and its LVS, DRC and gate-level bench
(`slice-signoff-3`); the route ECO with a whole-block route that ends
without router violations (`slice-eco-3`); the four-state reset and scan shift
simulations; the layer XOR of A0 and A1 below M1 and its cases; the
landing tests, within the 20 minutes that CI should take; bench cases
that fail on the RTL before the mends of review rows 62 to 66 and pass
after four of them (`slice-faults-1`), the queues check, the write
buffer's unit testbench and its overflow under packets aborted back to
back to one queue (review row 70, covered by that testbench, the search
and the bench run `aborts` at both steppings), the loop margin's verdict,
the top's scan shift on its global placement (`top-scan-1`) and hold at SS in the flat timing; the mends of review rows 73 to 76 in RTL, each with its bench case at both steppings and at `QUEUES` = 96, the allocator's unit testbench and the link port's search (`make allocator-test`, `make model`), and the burst sweep behind the interface's bank paragraph (`make burst-sweep`).

Open, in order of weight (each with its figure in `signoff/pending`):

- The mended slice must be laid out again. Its placement misses setup by
  66.7 ps from the allocator's fill into every queue (`slice-place-25`),
  and its global route needs the queue table kept beside the decision, or
  a register stage on its broadcast nets, before a detailed route is
  worth starting (`slice-grt-21`); then the tree, routes, route ECO, final stage and
  sign-off of the slice, the top against its views, and A1 on both.
- The credit loop keeps 19.0 to 72.8 ps against its 100 ps margin after
  the tree (`slice-cts-22`), into the credit register from the
  configuration data and into `cand_cap` from the stage.
- The last idle case of the interface (a link read started late by the
  link memory's port) has no bound, and the mends' new paths have not been
  timed in a layout.
- No routed slice has a final stage or sign-off run; the slice of 143e1d1
  routed clean once (`slice-route-5`) and missed setup by 30.8 ps on 292
  endpoints extracted.
- Ten mutants survive while both bars are met (26 of 30, 14 of 20); none
  has a bench run aimed at it yet. The Murphi pipeline model does not
  model the stage.
- The RTL match: 493 next states still differ on the synthesized slice,
  from Yosys's 21 read-port copies, their index registers and their
  readers (`slice-names-2`).
- The top must be routed against the routed mended slice, given its route
  ECO and final stage, signed off and timed flat with eight routed slices.
  Its cells (63,445 against 36,000 at `top-grt-6`) and spares follow from
  its hold buffers at the input ports.
- A1: its ECO waits for the final database of the rebuilt A0, and the
  netlist ECO script must follow the stage and the four mends.
- The signoff design check counts the top's pass-down of `QUEUES` as a
  bench override (a 'tool:' row; `make queues-check` stands in).
- Utilization 59.8% placed (`slice-place-24`) against 52%. Bench time over
  the 40 s aim. The spare flops, and at A1 the flag, join no scan chain.
- `make signoff` from a clean clone has not run end to end.

Next runs, in order (start in the first half hour; the runs of this
commit's session took 108 min to place, 46 min for the tree and over
95 min for a global route at 8 threads, so chain them in one script
that writes each stage's end to a progress file): the mended RTL with
the allocator's fill registered once more beside the queue table, placed
with `make slice-place FLOW_THREADS=8` and judged with `make slice-loop
SLICE_LOOP_IDEAL=1` against `slice-place-25`; a floorplan change that keeps
the queue table in the north band, judged at global route against
`slice-grt-21`;
then the tree, the global and detailed routes, the final stage with
`SLICE_ROUTE_ECO=0`, and `signoff run --only` timing, logic, layout and
decks with their own `--out`. Beside them, the top's detailed route
against the last slice tree (`make top-route` with `SLICE_VIEW_ODB`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fabric_ingress` (top) and `link_slice` (hardened partition) |
| `tb/` | top-level testbench, the unit testbenches of the write buffer and the page allocator, and SRAM simulation models |
| `model/` | Python reference model and case generator, Murphi protocol models, searches of the write buffer and the link port |
| `eco/` | the A1 stepping's RTL patch, ECO script, make targets, the check of its length rule and the layer XOR |
| `tests/cases/` | generated bench inputs and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Tcl flow library and per-level settings on top of OpenROAD-flow-scripts |
| `scripts/` | landing tests, the four-state and scan shift simulations, the floorplan check |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `designs/` | design descriptions for the sign-off tool, written by `scripts/make_design_json.py` |
| `runs/` | runs table, run records, layout pictures and report excerpts |

## Tools

The project needs the tools of this machine kind: `signoff` (the project's
sign-off; only `SIGNOFF PASS` is signed off), Verilator 5, Icarus Verilog
13 (`iverilog`), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform (`$FLOW_HOME`), KLayout,
OpenSTA (`sta`, for flat timing), Python 3, and for `make model` the Debian package `rumur` (installed by
the target). `build/` holds every output and is not committed.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing tests that CI runs (see below) |
| `make -f tb/tb.mk bench` | builds the testbench with Verilator and runs every run |
| `make -f tb/tb.mk cases` | regenerates `tests/cases/*.memh` from the reference model |
| `make bench-queues96`, `make eco-a1-bench-queues96` | the `queues96` run on a bench built with `QUEUES` = 96 (a copy of the RTL with that default), for A0 and for the patched A1 copy |
| `make model` | runs both Murphi models and the searches of the write buffer and the link port (outside CI) |
| `make xcheck`, `make xcheck-test` | four-state reset simulation in Icarus, and its bad-input cases |
| `make write-buffer-test` | unit testbench of one bank's write buffer against a reference bank, judged against `signoff/pending`: directed runs that fill it to eight entries and push into its head in the cycle of the head's merge write (`full_push`, `full_push_merge`), play seven shortest fill plans taken from the write buffer search (`fill_plans`), put two merges of one row side by side through aborted packets and take an aborted packet's page again while its line waits (`abort_row`), hold a plain line behind a merge of its own row, which the slice never pushes (`row_rule`), and send a stream of aborted packets to one queue (`abort_stream`); and six seeds of random legal traffic with aborts and fill rounds, each of which must fill the buffer |
| `make allocator-test` | unit testbench of the page allocator with its link RAM: six seeds of random packets, aborts of up to four pages, releases and fetches, with most pages held so that the free list often runs empty. Every page given out must be free, and after each round every free page must be found exactly once in the cache, the staging register, the list or the counter's range, with the free count to match. Each seed must also write the list in the cycle after a refill took its last page, and return an aborted packet's pages into a cache of 15 or 16 |
| `make scan-sim`, `make scan-sim-test` | scan shift simulation of a stitched slice database, and its bad-input case |
| `make scan-sim-top`, `make scan-sim-top-test` | scan shift of the top's netlist with each slice as the netlist of a slice database (`SCAN_SIM_TOP_ODB`, `SCAN_SIM_SLICE_ODB`): the top's four chains and the 32 slice chains through its ports, and its cases on stand-in databases |
| `make slice-place` | synthesis, floorplan and placement of `link_slice` |
| `make top-global-place`, `make top-place` | the same for `fabric_ingress` with the slices as blocks, to its global placement (chains stitched) or through its repair |
| `make targets-check`, `make targets-check-test` | final-stage targets of both levels (utilization, outline, SLVT, spares, channels, pins, chains), and its bad-input cases |
| `make flat-timing`, `make flat-timing-test` | flat timing of the top with all eight slice copies (setup at SS, hold at SS and FF, both modes), and its bad-input cases |
| `make slice-cts`, `make slice-route`, `make slice-final` | clock tree, routing, final database and GDS of `link_slice` (`SLICE_TAKE_PLACE=1` starts from a copied-in placed database) |
| `make slice-route-eco`, `make top-route-eco` | repair after the detailed route on extracted parasitics (setup at SS, hold at both corners in both modes, slew and capacitance), with its edits legalized around locked cells and globally routed; the detailed route and fill then run in a session that loads only the database, and a last session reports timing on the new extraction. `slice-final` and `top-final` run it first. The single-session version ran out of memory on the slice (`slice-eco-1`). Incremental routing of the edits stopped with DRT-1231 on the slice (`slice-eco-2`), so with `ROUTE_ECO_REROUTE_ALL = 1` (the slice's setting) the router takes the whole block again from the guides (`slice-eco-3`: 0 violations in 106 minutes, 44.2 GB) |
| `make slice-views-placed`, `make slice-views`, `make slice-views-final` | LEF and Liberty of the slice for the top, one corner a session, from the placed slice (top synthesis and placement), the slice's tree (top tree and routing; `SLICE_VIEW_ODB=` names another database for both of these) and the routed slice with SPEF (top final stage, sign-off, hand-off) |
| `make slice-views-a1` | the same views of the routed A1 slice, for the A1 top's sign-off |
| `make top-cts`, `make top-route`, `make top-final` | clock tree, routing, final database and GDS of `fabric_ingress` (`TOP_TAKE_PLACE=1` starts from the placed database as it is) |
| `make burst-check`, `make fetch-check`, `make abort-check` | the runs `burst`, `fetch` and `aborts` at both steppings, whose open faults must each have their row in `signoff/pending` (`-test` targets show each check failing on a wrong pending list) |
| `make eco-a1-bench`, `make eco-a1-rule` | the A1 stepping's bench runs on a patched copy of the RTL, and the check of its length rule |
| `make slice-a1-nets`, `make slice-a1-eco`, `make slice-a1-check` | the A1 script on any slice database (`ECO_A1_START`): the A0 nets matched by simulation, the ECO database, and the random next-state check against the A1 RTL |
| `make slice-a1-spares` | the spare groups of a placed slice taken out and placed again with the level's settings, to try the A1 script on them |
| `make slice-loop`, `make slice-loop-test` | the credit loop's setup slack at SS on any slice database (`SLICE_LOOP_ODB`; `SLICE_LOOP_IDEAL=1` for a database without a tree; `SLICE_VARIANT=a1` for A1), which fails unless all four ends keep `LOOP_MARGIN`, 100 ps; and its cases on a placed slice |
| `make eco-xor`, `make eco-xor-test` | XOR of every layer below M1 between the A0 and A1 GDS of each level, and its cases |
| `make handoff`, `make handoff-test` | the hand-off views of A0 and A1 at both levels, and its run on stand-in databases |
| `make ir-total`, `make ir-total-test` | static IR drop of both levels added per rail from their sign-off runs, against 2%, and its bad-input cases |
| `make signoff` | rebuilds both levels to GDS and the A1 stepping of both, runs `signoff run` at both levels of both steppings, the layer XOR, the hand-off views and every own check, and prints a verdict line for each of its 24 parts |

`make test` runs `signoff run --only lock,design,bench` at both levels and
`--only coverage` and `--only mutants` at the top, the flow of `link_slice` through global
placement with its floorplan and scan check, the scan shift simulation of
that database and the loop margin's cases on it, `signoff run --early` at
both levels, the four-state reset simulation, the write buffer's unit
testbench, the A1 bench runs, the `burst`, `fetch` and `aborts` runs against
their pending rows, the bench at `QUEUES` = 96 for both steppings, the layer XOR cases, and the tests of the project's own checks
(queues, flat timing, the top's scan shift on stand-in databases, IR sum).
It prints one line per step and a closing `tests: N passed, M failed`.
At 880c7a6 it passed 30 of 30 in a clean clone with an empty HOME in 19
minutes, beside a slice placement and the top's detailed route of 8
threads each (the control mutants judged against their pending row). At
f9facf8 it passed 30 of 30 in 18 minutes, beside a slice placement of 8
threads (mutants 1,091 s, the
longest step, 25 of 30 caught against the bar of 85%, a pending row; the
chain of own checks ends after about 15 minutes). `make scan-sim-test`
takes about 7 minutes and is not part of it; it was seen to fail on its
broken chain.

## Hand-off

`make handoff` writes the views of both revisions and both levels to
`build/handoff/REVISION/LEVEL` (`A0` or `A1`, `link_slice` or
`fabric_ingress`), and then runs the layer XOR of each level on the GDS
that it handed off, with its log in `build/handoff/layer_xor`. It reads the
final results of the flow and stops with the name of the first input that
is missing. It does not build them.

| file | contents | taken from |
|---|---|---|
| `LEVEL.gds` | layout | the flow's `6_final.gds` |
| `LEVEL.lef` | abstract, with each occupied layer obstructed | `write_abstract_lef` on `6_final.odb` |
| `LEVEL_slow.lib`, `LEVEL_fast.lib` | timing model at SS and FF, one corner an OpenROAD session | `write_timing_model` on `6_final.odb` with `6_final.spef` |
| `LEVEL.v` | netlist without fillers and tap cells | `write_verilog` on `6_final.odb` |
| `LEVEL.spef` | parasitics | the flow's `6_final.spef` |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | constraints of each mode | `constraints/` |

The A1 slice comes from the `a1` variant that `make slice-a1` builds. A1
changes nothing in the top, so the A1 top is the A0 top's database and
parasitics, timed against the A1 slice's Liberty of the same corner. Its
GDS is merged again from the A0 top's DEF with the A1 slice GDS, as the
top's `a1` variant. The Liberty views use the SRAMs' typical-only models,
so their SRAM arcs are estimates at both corners.

No routed database exists yet, so `make handoff` has only run on stand-in
databases of a few cells (`make handoff-test`), which check the plumbing
and not the views of the real design.
