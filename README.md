# Bembridge-FIN

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor, a crossbar
steers each whole packet to one of eight link slices, and each slice queues
it per destination in SRAM and sends the destination's byte stream to its
fabric link as cells of 32 to 256 bytes. The target is ASAP7 at 1.0625 GHz
(0.941 ns), signed off at SS, 0.63 V, 100 C with 5% OCV.

<img src="runs/link_slice_route4_small.png" width="150" alt="link_slice after routing (run slice-route-4)">

*`link_slice` routed, run `slice-route-4`: four macro columns, two channels, pins in red, spare cells in green.*

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst). The
plan's review findings, later findings, and the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst). What the chip
team needs to place, power, clock, reset and test the block, and the
hand-off views, are in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Nothing is signed off yet. The slice of RTL 60fffda is routed
(`slice-route-4`), and on its final database without the route ECO
(`slice-final-1`) sign-off's LVS (no short, no open), DRC (100 windows,
no judged marker) and gate-level bench (24 of 24) now pass
(`slice-signoff-3`), beside the placement, grid, routing, power, IR drop,
equivalence, clocks and SDC checks that passed before (`slice-signoff-2`).
The route ECO now routes the whole block again after its repair, since
incremental routing stopped on DRT-1231: on the slice it repairs hold
(+3.3 ps), slew (15 pins left of 241) and the loop (97.8 ps), with 0
router violations, but setup stays at -83.3 ps on 1,262 endpoints
(`slice-eco-3`). Those paths run from the writer's inputs
(`write_new_page`, `write_first`, `write_offset`) through 256-bit selects
and the writer's long push wires into the write buffers' line registers,
and no repair of this RTL closes them. Three RTL changes on main take
them off those paths and a fourth moves A1's widened `whole` off the
selector's search (review rows 58, 60 and 59, commits 2842920, 4b85709 and
bf62923); synthesis now keeps the RTL's registers for sign-off's RTL match
(row 56, 493 instead of 12,443 next states differ on the synthesized
slice), and the tree stage buffers the `scan_out` ports (row 55). Every
port behaves as before, cycle for cycle (bench, side-by-side runs over ten
and twelve seeds), but none of these is placed yet, so the slice must be
built again from synthesis. The wider loop set of e72c2c8 gives an honest
+73.9 ps at the tree (`slice-cts-12`), against +116.3 ps for a set that
left the routed loop at -7.6 ps. The top's global route repeats exactly
(`top-grt-12`: setup -29.1 ps on 42 east pass-through outputs, hold +4.2
ps), and its detailed route stops at its ten-pass limit with 711 violations,
705 of them VSS against edge pins (`top-route-3`); the top's floorplan now
keeps its edge pins clear of its power grid (decd55f, review row 61), not
yet routed. On the tree database the A1 script now meets the overflow flag
(+175.1 ps), and the path into `u_selector.last` waits for the rebuilt A0
(`slice-eco-a1-10`). The figures below come from the runs named in the
table, at the commits given there; the runs table in `runs/` has the rest.
Figures that rest on the SRAMs' typical-only timing views (with a 10%
derate) or on placement or global-route parasitics are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, uniform 60 to 1,518 bytes | `fabric_gbps` at least 800 | 841.9 | bench `workload`, 44f500c and 60fffda |
| throughput, 7:4:1 mix of 64, 594, 1,518 bytes | reported (known limit) | 740.1 | bench `mix`, 44f500c and 60fffda |
| credit return to first beat | at most 9 cycles | 8 | bench `latency`, 44f500c and 60fffda |
| bench runs | all pass, under 40 s together | 12 of 12 pass (the row-20 bursts are rounds of `refill`), 55 s together at a load of 16; over the 40 s aim | `make -f tb/tb.mk bench`, 44f500c |
| mutants (top) | at least 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 and 16 of 20 | `signoff --only mutants` at 60fffda and f63eb67 (CI runs in clean clones) |
| coverage (top) | 90% of lines and branches | 99.93% lines, 99.41% branches | `signoff --only coverage` at 60fffda and f63eb67 |
| slice cells | 266,000 in the limits (1.5 times that at most, synthesized) | 134,689 placed with spares, 19,039 flops synthesized | `slice-place-13`, RTL 60fffda |
| slice setup at SS, placed | WNS within about -47 ps | +0.9 ps, no failing endpoint (-21.0 ps at RTL 7102a86 on write buffer 1's select registers, review row 48) | `slice-place-13`, RTL 60fffda, flow a5b0a5a; `slice-place-12` |
| slice clock tree | skew 60 ps at SS, SRAM clocks 20 to 50 ps ahead at both corners, fewer than 2,000 hold buffers | routed and extracted: 58.0 ps at SS, 46.3 at FF; SRAMs 28.5 to 52.2 ps ahead at SS (bank 3 low over) and 18.5 to 41.1 at FF (link RAM under); 2,012 hold buffers. Global route: 55.9 ps after the passes (116.4 on the first route) | `slice-final-1`, `slice-grt-16`, RTL 60fffda |
| credit loop margin at A0 | 100 ps of setup slack at SS | routed and extracted (`make slice-loop`): +25.6 ps into the credit register (from `u_registers.command_data`), +103.1 ps out of it, +24.8 ps into `cand_cap` and -7.6 ps into `cand_queued` (both from `u_selector.select_queue`), since the tree stage holds only paths among its 108 loop registers (+116.3 ps after the tree, +105.0 at global route) | `slice-final-1`, `slice-cts-11`, `slice-grt-16` |
| slice timing, routed | setup and hold met at SS and FF in both modes | without the route ECO: setup -79.6 ps at SS on 1,801 endpoints, hold -5.3 ps at FF on 17 scan hops, 241 slew pins. After the route ECO (whole block routed again, RTL 60fffda): setup -83.3 ps on 1,262 endpoints (write buffer line registers from `write_offset`), hold +3.3 ps, 15 slew pins, loop 97.8 ps | `slice-signoff-2` on `slice-final-1`; `slice-eco-3` (flow report) |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2); 54.0% placed, 57.6% routed with 142,585 cells (own check's band 48 to 56%) | `slice-place-14`, `slice-final-1` |
| SLVT share | at most 28% of cells | 3.1% in the slice placed, 0.6% in the top placed, 15.2% in the top after its global-route repair | `slice-place-12`, `top-place-6`, `top-grt-6` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% in the slice placed (28 of its groups with strong cells beside the credit loop) and 3.21% in the top placed; 2.56% in the top after global route, where its hold cells take 5.2% of the area | `slice-place-12`, `top-place-6`, `top-grt-6` |
| top setup at SS, placed (func) | WNS within about -47 ps | -0.3 ps, 2 failing endpoints | `top-place-6` |
| top cells | 36,000 in the limits | 48,663 placed with spares, 63,445 after global route with 6,188 delay cells at the input ports | `top-place-6`, `top-grt-6` |
| top clock tree | balanced against the slices' insertion delay | against the views of `slice-cts-11`: after the tree spread 40.4 ps at SS, setup -1.6 ps on 2 endpoints, hold +4.3 ps with 6,763 hold buffers; after the global route's three passes spread 56.8 / 41.5 ps, hold +4.2 ps with 7,423 hold buffers, setup -29.1 ps on 42 east pass-through outputs, 3 trunk pins at 62 to 66 ps of slew | `top-cts-11`, `top-grt-11` |
| four-state reset simulation | no control output unknown after reset | passes | CI run of 31ad130 |
| scan shift | every chain flushes | 4 chains of 4,759 and 4,760 flops pass on the routed rebuilt slice (spare flops join no chain). The top after global placement, with the slice of main as netlists: its own 4 chains of 2,266 and 2,267 flops and the 32 slice chains of 4,796 and 4,797 flops through its ports pass | `make scan-sim` on `slice-final-1`; `make scan-sim-top`, `top-scan-1` |
| routing and GDS | no DRC, LVS or antenna violation | rebuilt slice: 0 router violations, sign-off's routing check 0 rule violations, opens or shorts (also after the route ECO); LVS 0 shorts and 0 of 138,171 nets open; DRC no judged marker in 100 of 496 windows. Top: 711 router violations after ten passes, 705 of them VSS against edge pins | `slice-route-4`, `slice-signoff-2` to `-4`, `top-route-3` |
| IR drop | 1.2% in the slice, 0.8% in the top, 2% together | rebuilt slice 0.937% on VDD and 0.442% on VSS (static, 78.4 mW at TT on the workload); top not computed | `slice-signoff-2` on `slice-final-1` |

Closed: the specification, the interface and the review table; both
Murphi models and the write buffer search (`make model`); the full-size RTL
of both levels (QUEUES = 48, eight slices, 72 SRAMs), frozen, with review
row 20 fixed; the top-level testbench written from the specification,
passing from zero and random starts and meeting both mutant bars; the
constraints of both levels and modes; placement of both levels within the
specification's placed bound, with spares; the slice's clock tree aims on
placement parasitics; the repair at global route in passes that each
read their own route (both levels); the rebuilt slice's detailed route,
with sign-off's routing, grid, clocks, power and static IR drop checks
passing on it (`slice-signoff-2`) and its LVS, DRC and gate-level bench
(`slice-signoff-3`); the route ECO with a whole-block route that ends
without router violations (`slice-eco-3`); the four-state reset and scan shift
simulations; the layer XOR of A0 and A1 below M1 and its cases; the
landing tests, within the 20 minutes that CI should take.

Open, in order of weight (each with its figure in `signoff/pending`):

- Setup of the routed slice: -83.3 ps on 1,262 endpoints after the route
  ECO (`slice-eco-3`), all write buffer line registers behind the writer's
  selects and long push wires. The RTL changes of review rows 58 and 60
  remove those selects from the paths; they need the slice built again
  from synthesis, then placed, routed and timed.
- The credit loop: the wider loop set holds 135 registers to +73.9 ps at
  the tree on the old RTL (`slice-cts-12`) and to +51.8 ps on the new
  (`slice-cts-13`), against 100 ps, on `u_selector.select_queue` into
  `cand_queued`.
- The RTL match: 493 next states still differ on the synthesized slice,
  from Yosys's 21 read-port copies, their index registers and their
  readers (`slice-names-2`); the routed slice predates the change.
- The top: its detailed route left 711 violations at VSS beside the edge
  pins (`top-route-3`), fixed in the floorplan and not yet routed; then its
  route ECO (setup -29.1 ps on the east pass-through outputs at global
  route), its final stage against the routed slice's views, its sign-off
  run and the flat timing with eight routed slices. The top's cells
  (63,445 against 36,000) and spares follow from 7,423 hold buffers, 6,774
  of them at the input ports.
- A1: the loop keeps +37.0 ps into `cand_queued` and +47.8 ps into credit
  against 50, and the path into `u_selector.last` waits for the rebuilt A0
  (`slice-eco-a1-10`); no A1 database has a route. No A1 bench run prints
  `credit_to_beat_cycles` (the A0 `latency` run fails on A1, which pads
  rounded cells), so the A1 top's goal of nine cycles has no figure.
- The write buffer's unit testbench never lets the row compare of an early
  write decide, since legal traffic puts no line of the head merge's row
  behind it, and it drives no aborted packet.
- Utilization 57.6% routed against 52%. Bench time 55 s against 40 s. The
  spare flops, and at A1 the flag, join no scan chain.
- `make signoff` from a clean clone has not run end to end. The slice's
  stages take 3.4 hours to its GDS without the route ECO, and the route
  ECO's whole-block route adds about two hours (see the specification,
  Build schedule). It now builds and judges the A1 stepping of both
  levels as well, whose ECO route and sign-off runs have not been timed
  on a rebuilt A0.

The slice of main was placed and given its tree at the end of the
session (`slice-cts-13`: setup +13.9 ps after the tree, hold +2.0 ps with
1,382 hold buffers, loop +51.8 ps); its global route was cut off. Next
runs, in order (start in the first half hour): `make slice-route
FLOW_THREADS=8`, which goes on from the saved tree if the build folder
survived (about 2.1 hours to the end of the detailed route, the router
alone) or builds the slice again from synthesis (about 3.2 hours); judge
it at global route against `slice-grt-16`, and read the loop path from
`select_queue` first. Beside the slice's
placement and tree, the top's route ECO and final stage can run only
against the views of a routed slice, so the top's stages wait for the new
slice. After the slice's route: `make slice-final` (with the route ECO if
global route left setup failing), then `signoff run --only` timing,
layout, logic and decks with their own `--out`, `make slice-loop`, `make
scan-sim`. Then the top from its floorplan (decd55f changed it) against
the new slice views: `make top-route TOP_THREADS=4 TOP_ROUTE_THREADS=9`
after the slice's router, its route ECO and final stage.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fabric_ingress` (top) and `link_slice` (hardened partition) |
| `tb/` | top-level testbench, the write buffer's unit testbench and SRAM simulation models |
| `model/` | Python reference model and case generator, Murphi protocol models, write buffer search |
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
| `make model` | runs both Murphi models and the write buffer search (outside CI) |
| `make xcheck`, `make xcheck-test` | four-state reset simulation in Icarus, and its bad-input cases |
| `make write-buffer-test` | unit testbench of one bank's write buffer against a reference bank: two directed runs that fill it to eight entries and push into its head in the cycle of the head's merge write, and six seeds of random legal traffic |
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
testbench, the A1 bench runs, the bench at `QUEUES` = 96 for both
steppings, the layer XOR cases, and the tests of the project's own checks
(queues, flat timing, the top's scan shift on stand-in databases, IR sum).
It prints one line per step and a closing `tests: N passed, M failed`.
minutes and is not part of it; it was seen to fail on its broken chain.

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
