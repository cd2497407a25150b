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

Nothing is signed off yet. The slice of main's RTL (60fffda) is now
routed from a clean build folder in 3.2 hours (`slice-build-1`): placement
at 54.0% with setup met (`slice-place-14`), the tree with setup +8.3 ps,
hold +3.5 ps and the loop at +116.3 ps (`slice-cts-11`), a global route
that keeps the registers' spread at 55.9 ps through its repair passes with
setup -15.6 ps and hold +3.8 ps (`slice-grt-16`), and a detailed route
with no violation after seven passes (`slice-route-4`). Its final stage
ran on the router's database without the post-route ECO (`slice-final-1`),
since the ECO's single session went past the machine's memory
(`slice-eco-1`). It now routes in a session of its own, which fits the
machine (44.2 GB), but its router stopped twice in its third pass on a pin
that had lost its access point (DRT-1231, `slice-eco-2`), so the ECO has
no routed result yet. On extracted parasitics the routed tree spreads 58.0 ps at SS, and
the slice misses setup by 79.6 ps on 1,801 endpoints (write buffer 1's
line registers behind a select net that placement buffered, review row
48), hold by 5.3 ps on 17 scan hops, and slew on 241 pins.
`signoff run --only` timing, layout and logic on it (`slice-signoff-2`)
passes placement, macros, grid, routing (no violation, open or short),
power, IR drop (0.937%), size, structure, equivalence, crossings,
parasitics, corners, clocks (port skew and clock slew, which failed on the
older slice), exceptions, constraints and SDC, and fails slack, slew,
port buffers on the four `scan_out` ports, and the RTL match (registers
that synthesis names apart from the RTL have no partner). DRC and LVS of the rebuilt slice
have not run. On the same tree database the A1 script, with three changes
for the loop, gives `cand_cap` and the held registers 50 ps but leaves
+37.0 ps into `cand_queued`, +47.8 ps into credit and -30.2 ps into
`u_selector.last` outside the loop (`slice-eco-a1-9`). The top was placed
and given its tree against the slice's views beside the slice's stages
(`top-build-1`: setup -1.6 ps on two endpoints, hold +4.3 ps), and its
global route, after a stop on kept port cells (RSZ-3009, fixed) and one
killed out of memory beside the slice's ECO, meets hold (+4.2 ps) and
misses setup by 29.1 ps on 42 east pass-through outputs (`top-grt-11`). The figures
below come from the runs named in the table, at the commits given there;
the runs table in `runs/` has the rest. Figures that rest on the SRAMs'
typical-only timing views (with a 10% derate) or on placement or
global-route parasitics are estimates.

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
| slice timing, routed | setup and hold met at SS and FF in both modes | setup -79.6 ps at SS on 1,801 endpoints (write buffer 1 line registers), hold -5.3 ps at FF on 17 scan hops in both modes, 241 pins over the slew limit at SS; no post-route ECO yet | `slice-signoff-2` on `slice-final-1` |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2); 54.0% placed, 57.6% routed with 142,585 cells (own check's band 48 to 56%) | `slice-place-14`, `slice-final-1` |
| SLVT share | at most 28% of cells | 3.1% in the slice placed, 0.6% in the top placed, 15.2% in the top after its global-route repair | `slice-place-12`, `top-place-6`, `top-grt-6` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% in the slice placed (28 of its groups with strong cells beside the credit loop) and 3.21% in the top placed; 2.56% in the top after global route, where its hold cells take 5.2% of the area | `slice-place-12`, `top-place-6`, `top-grt-6` |
| top setup at SS, placed (func) | WNS within about -47 ps | -0.3 ps, 2 failing endpoints | `top-place-6` |
| top cells | 36,000 in the limits | 48,663 placed with spares, 63,445 after global route with 6,188 delay cells at the input ports | `top-place-6`, `top-grt-6` |
| top clock tree | balanced against the slices' insertion delay | against the views of `slice-cts-11`: after the tree spread 40.4 ps at SS, setup -1.6 ps on 2 endpoints, hold +4.3 ps with 6,763 hold buffers; after the global route's three passes spread 56.8 / 41.5 ps, hold +4.2 ps with 7,423 hold buffers, setup -29.1 ps on 42 east pass-through outputs, 3 trunk pins at 62 to 66 ps of slew | `top-cts-11`, `top-grt-11` |
| four-state reset simulation | no control output unknown after reset | passes | CI run of 31ad130 |
| scan shift | every chain flushes | 4 chains of 4,759 and 4,760 flops pass on the routed rebuilt slice (spare flops join no chain) | `make scan-sim` on `slice-final-1` |
| routing and GDS | no DRC, LVS or antenna violation | rebuilt slice: 0 router violations, and sign-off's routing check finds 0 rule violations, opens or shorts; its DRC and LVS not run. Older slice: 1 LVS short (`slice-signoff-1`). Top: not routed | `slice-route-4`, `slice-signoff-2` |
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
passing on it (`slice-signoff-2`); the four-state reset and scan shift
simulations; the layer XOR of A0 and A1 below M1 and its cases; the
landing tests, within the 20 minutes that CI should take.

Open, in order of weight (each with its figure in `signoff/pending`):

- Post-route repair of the slice. The routed slice misses setup by 79.6
  ps on 1,801 endpoints, hold by 5.3 ps and slew on 241 pins. The route
  ECO stage repairs them (to -18.3 ps before a worse round, and 65 hold
  buffers) but has not routed its edits on the slice: its router, alone in
  its session, stops with DRT-1231 in its third pass on pins of untouched
  nets, each retry costing about 45 minutes (`slice-eco-2`). The write
  buffer 1 line registers behind placement's select buffers (review row
  48) are the largest class.
- The credit loop on routed parasitics: the tree stage holds only paths
  among its loop registers, and the paths from the selector and the
  configuration registers into the loop keep +25.6 and -7.6 ps. Those
  registers are now in the loop set, not yet run.
- The RTL match of `signoff` fails on the rebuilt slice (12,307 of 18,766
  registers): 384 RTL registers and 316 netlist registers have no partner
  by name. `scan_out` ports have no output buffer. DRC, LVS and the
  function checks on the netlist of the rebuilt slice have not run.
- The top's global route misses setup by 29.1 ps on the east
  pass-through outputs (`top-grt-11`), and the top has no routed database.
- A1: on the tree database with the script's loop changes, +37.0 ps into
  `cand_queued` and +47.8 ps into credit against the 50 ps kept, and
  -30.2 ps into `u_selector.last` from the widened `whole`, which no
  script change can fix: the selector's readers of `whole` need A0's
  value or A0 a shorter path into `last` (an RTL change,
  `slice-eco-a1-9`). No A1 database has a route.
- Utilization 57.6% routed (54.0% placed) against the specification's 52%.
  Bench time 55 s against 40 s. The spare flops, and at A1 the flag, join
  no scan chain.
- A clean build of both levels to sign-off has not run end to end; the
  slice's stages take 3.4 hours from an empty build folder to its GDS
  without the route ECO (see the specification, Build schedule).

Next runs, in order (start in the first half hour, each alone or beside
small runs only): `make slice-route FLOW_THREADS=8`, which runs the
slice's tree, global route and detailed route again, since the loop set
(`LOOP_REGISTERS`) now takes in the selector's and the configuration
registers that start the loop's worst routed paths (e72c2c8); on a new
machine the same command rebuilds from synthesis (about 3.2 hours). Beside
the slice's tree, `make top-cts TOP_THREADS=4` against the new tree views,
then `make top-global-route TOP_THREADS=4` before the slice's router
starts. After the route: the route ECO's DRT-1231 first (read where the
two pins of `slice-eco-2` stand against the new cells, and keep its
router from rerouting untouched nets), then `make slice-route-eco
FLOW_THREADS=8` alone, or `make slice-final SLICE_ROUTE_ECO=0` if it
still stops; then the sign-off checks as `signoff run --only` runs with
their own `--out` (timing, layout, logic, then decks for DRC and LVS).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fabric_ingress` (top) and `link_slice` (hardened partition) |
| `tb/` | top-level testbench and SRAM simulation models |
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
| `make model` | runs both Murphi models and the write buffer search (outside CI) |
| `make xcheck`, `make xcheck-test` | four-state reset simulation in Icarus, and its bad-input cases |
| `make scan-sim`, `make scan-sim-test` | scan shift simulation of a stitched slice database, and its bad-input case |
| `make slice-place` | synthesis, floorplan and placement of `link_slice` |
| `make top-place` | the same for `fabric_ingress` with the slices as blocks |
| `make targets-check`, `make targets-check-test` | final-stage targets of both levels (utilization, outline, SLVT, spares, channels, pins, chains), and its bad-input cases |
| `make flat-timing`, `make flat-timing-test` | flat timing of the top with all eight slice copies (SS setup, FF hold, both modes), and its bad-input cases |
| `make slice-cts`, `make slice-route`, `make slice-final` | clock tree, routing, final database and GDS of `link_slice` (`SLICE_TAKE_PLACE=1` starts from a copied-in placed database) |
| `make slice-route-eco`, `make top-route-eco` | repair after the detailed route on extracted parasitics (setup at SS, hold at both corners in both modes, slew and capacitance), with its edits legalized around locked cells and globally routed; the detailed route and fill then run in a session that loads only the database, and a last session reports timing on the new extraction. `slice-final` and `top-final` run it first. The single-session version ran out of memory on the slice (`slice-eco-1`), and this one has run only on ORFS's gcd |
| `make slice-views-placed`, `make slice-views`, `make slice-views-final` | LEF and Liberty of the slice for the top, one corner a session, from the placed slice (top synthesis and placement), the slice's tree (top tree and routing; `SLICE_VIEW_ODB=` names another database) and the routed slice with SPEF (top final stage, sign-off, hand-off) |
| `make top-cts`, `make top-route`, `make top-final` | clock tree, routing, final database and GDS of `fabric_ingress` (`TOP_TAKE_PLACE=1` starts from the placed database as it is) |
| `make eco-a1-bench`, `make eco-a1-rule` | the A1 stepping's bench runs on a patched copy of the RTL, and the check of its length rule |
| `make slice-a1-nets`, `make slice-a1-eco`, `make slice-a1-check` | the A1 script on any slice database (`ECO_A1_START`): the A0 nets matched by simulation, the ECO database, and the random next-state check against the A1 RTL |
| `make slice-a1-spares` | the spare groups of a placed slice taken out and placed again with the level's settings, to try the A1 script on them |
| `make slice-loop` | the credit loop's setup slack at SS on any slice database (`SLICE_LOOP_ODB`; `SLICE_LOOP_IDEAL=1` for a database without a tree) |
| `make eco-xor`, `make eco-xor-test` | XOR of every layer below M1 between the A0 and A1 GDS of each level, and its cases |
| `make handoff`, `make handoff-test` | the hand-off views of A0 and A1 at both levels, and its run on stand-in databases |
| `make ir-total`, `make ir-total-test` | static IR drop of both levels added per rail from their sign-off runs, against 2%, and its bad-input cases |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at both levels and every own check |

`make test` runs `signoff run --only lock,design,bench` at both levels and
`--only coverage` and `--only mutants` at the top, the flow of `link_slice` through global
placement with its floorplan and scan check, the scan shift simulation of
that database, `signoff run --early` at both levels, the four-state reset
simulation, the A1 bench runs, the layer XOR cases, and the tests of the
project's own checks. It prints one line per step and a closing `tests: N
passed, M failed`. It passed 15 of 15 in a clean clone at e72c2c8 in 13.5 minutes with nothing else running (mutants 810 s, the longest step), and in 12 and 12.5 minutes at 852d0cf and 687e94c beside flow runs. `make scan-sim-test` takes about 7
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
