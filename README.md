# Bembridge-FIN

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor, a crossbar
steers each whole packet to one of eight link slices, and each slice queues
it per destination in SRAM and sends the destination's byte stream to its
fabric link as cells of 32 to 256 bytes. The target is ASAP7 at 1.0625 GHz
(0.941 ns), signed off at SS, 0.63 V, 100 C with 5% OCV.

<img src="runs/link_slice_route2_small.png" width="150" alt="link_slice after routing (run slice-route-2)">

*`link_slice` routed, run `slice-route-2`: four macro columns, two channels, inner edge south, spare cells in green.*

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst). The
plan's review findings, later findings, and the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst). What the chip
team needs to place, power, clock, reset and test the block, and the
hand-off views, are in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Nothing is signed off yet. The only routed slice is still `slice-route-2`
(RTL 13226b6), with its sign-off run `slice-signoff-1`; the slice of
main's RTL (60fffda) is in its detailed route (`slice-route-3`, started on
the database of `slice-grt-15`). That slice places at 54.0% with setup met
(`slice-place-13`), its tree meets setup and hold with the credit loop at
+117.1 ps (`slice-cts-10`), and its global route meets setup (+5.6 ps) and
hold (+3.6 ps) at SS and FF with no slew or capacitance violation, no
overflow and the loop at +114.8 ps (`slice-grt-15`). It misses the gate
for the detailed route on three clock items: the registers spread 96.7
ps at SS, the link RAM is clocked only 10.7 ps ahead at FF, and hold took
2,024 buffers. The tree's heavy branch split took the first route's
spread from 101.3 to 63.6 ps, and late clock groups now move to earlier
taps (54.8 ps), where the old trim's buffers had made it worse
(`slice-grt-14`); the spread then grows in the repair passes, whose
incremental routes move tree nets off the clock layers (review row 49).
On the same placement the A1 script passes its next-state check and the
A1 loop reads +47.0, +3.7 and +21.4 ps at placement (`slice-eco-a1-7`),
short of the 50 ps kept for the tree and the route. The top's tree is now
cut by region at the slice corners, which took a first global route's
spread from 86.1 to 51.8 ps (`top-cts-9`, review row 52); against the
views of `slice-cts-10` it meets hold with setup -5.3 ps on four
endpoints (`top-cts-10`), and its global route has not run on it. The figures below come from the runs
named in the table, at the commits given there; the runs table in `runs/`
has the rest. Figures that rest on the SRAMs' typical-only timing views
(with a 10% derate) or on placement or global-route parasitics are
estimates.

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
| slice clock tree | skew 60 ps at SS, SRAM clocks 20 to 50 ps ahead at both corners, fewer than 2,000 hold buffers | after the tree: 62.0 ps at SS, 34.1 at FF; SRAMs 24.6 to 42.9 ps ahead at SS, bank 3 low 16.0 at FF; 1,654 hold buffers; setup +8.3 ps, hold +3.5 ps. On global-route parasitics after the late-group move, three repair passes and the SRAM re-tap: 96.7 ps at SS and 72.7 at FF (54.8 and 49.1 before the passes), SRAMs 17.3 to 51.8 ps at SS and 10.7 to 32.3 at FF, hold met with 2,024 buffers, setup +5.6 ps (review row 49) | `slice-cts-10` (placement parasitics), `slice-grt-15`, RTL 60fffda |
| credit loop margin at A0 | 100 ps of setup slack at SS | +117.1 ps after the tree and +114.8 ps on global-route parasitics after repair (RTL 60fffda); -47.0 ps routed on the older slice | `slice-cts-10`, `slice-grt-15`; `make slice-loop` on `slice-route-2` |
| slice timing, routed | setup and hold met at SS and FF in both modes | only the older slice is routed: setup -261 ps at SS, hold -127 ps at FF (its tree had 231 ps of skew); the slice of main's RTL meets setup (+5.6 ps) and hold (+3.6 ps) on global-route parasitics and is being routed | `slice-route-2`, `slice-signoff-1`; `slice-grt-15` |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2); 54.0% placed (own check's band 48 to 56%) | `slice-place-13` |
| SLVT share | at most 28% of cells | 3.1% in the slice placed, 0.6% in the top placed, 15.2% in the top after its global-route repair | `slice-place-12`, `top-place-6`, `top-grt-6` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% in the slice placed (28 of its groups with strong cells beside the credit loop) and 3.21% in the top placed; 2.56% in the top after global route, where its hold cells take 5.2% of the area | `slice-place-12`, `top-place-6`, `top-grt-6` |
| top setup at SS, placed (func) | WNS within about -47 ps | -0.3 ps, 2 failing endpoints | `top-place-6` |
| top cells | 36,000 in the limits | 48,663 placed with spares, 63,445 after global route with 6,188 delay cells at the input ports | `top-place-6`, `top-grt-6` |
| top clock tree | balanced against the slices' insertion delay | after the tree with the region cut against the views of `slice-cts-10`: spread 39.2 ps at SS and 27.0 at FF, setup -5.3 ps on 4 endpoints in func, hold +4.7 ps at FF, no clock pin over 60 ps. With the views of `slice-cts-9`, a first global route of the region-cut tree spreads 51.8 / 39.1 ps with 5 pins over 60 ps, against 86.1 / 69.0 and 62 for `top-cts-8`; the last global route with repair (`top-grt-8`, old tree) met setup (+3.5 ps) and missed hold by 10.5 ps | `top-cts-10`, `top-cts-9`, `top-grt-8` |
| four-state reset simulation | no control output unknown after reset | passes | CI run of 31ad130 |
| scan shift | every chain flushes | 4 chains of 4,630 flops pass on the routed slice (spare flops join no chain) | `make scan-sim` on `slice-route-2` |
| routing and GDS | no DRC, LVS or antenna violation | older slice: 18 router violations on M5, 1 LVS short, both at M5 pins beside strap ends (pins moved since, review row 27); its first 77 DRC windows hold no marker beyond the stock classes (review row 28). Top: not routed | `slice-route-2`, `slice-signoff-1` |
| IR drop | 1.2% in the slice, 0.8% in the top, 2% together | slice 0.654% on VDD and 0.651% on VSS; top not computed | `slice-ir-1` |

Closed: the specification, the interface and the review table; both
Murphi models and the write buffer search (`make model`); the full-size RTL
of both levels (QUEUES = 48, eight slices, 72 SRAMs), frozen, with review
row 20 fixed; the top-level testbench written from the specification,
passing from zero and random starts and meeting both mutant bars; the
constraints of both levels and modes; placement of both levels within the
specification's placed bound, with spares; the slice's clock tree aims on
placement parasitics; the repair at global route in passes that each
read their own route (both levels); the slice's static IR drop; the four-state reset and
scan shift simulations; the layer XOR of A0 and A1 below M1 and its cases;
the landing tests.

Open, in order of weight (each with its figure in `signoff/pending`):

- The slice of main's RTL is not routed yet: its detailed route
  (`slice-route-3`) started on `slice-grt-15`, whose global route meets
  setup and hold but misses the gate on the clock: the spread is 54.8 ps
  at SS after the late groups move and 96.7 ps after the repair passes,
  whose incremental routes reroute tree nets (2,532 of 3,859 clock nets
  changed, 14 took M3 below the clock layers; write buffer 3's capture
  gates end 490 to 515 ps), the link RAM is 10.7 ps ahead at FF, and
  hold took 2,024 buffers (review row 49). The detailed route needs about
  40 GB and 2.5 hours alone (`slice-drt-memory-1`); the post-route ECO,
  final stage and sign-off run follow it.
- The top's tree is cut by region at the slice corners (`top-cts-9`,
  `top-cts-10`, review row 52): setup -5.3 ps on four endpoints after the
  tree against the views of `slice-cts-10`, and its global route with the
  repair passes has not run on it. The last one, on the old tree
  (`top-grt-8`), missed hold by 10.5 ps on three east pass-through inputs,
  whose port delay cells the setup repair at global route had taken out
  (they now stay dont_touch through the passes, review row 53). The top
  has no routed database.
- Sign-off checks of the older routed slice that the rebuild addresses:
  slack, clocks, electrical, LVS, routing, grid and IR (see
  `slice-signoff-1`).
- A1: the decision loop keeps its cap in a register (review row 41) and
  counts the cap of a loaded queue apart from `load_queued` (row 46), so
  that the A1 length rule lands in front of registers. On the placed A0 of
  `slice-place-13` the A1 script passes the next-state check against the
  A1 RTL (three seeds, after the clear of `bytes_left[9:8]`,
  `slice-eco-a1-6`) and, rebuilt for the loop, reads +47.0 ps into
  `cand_cap`, +3.7 ps into `cand_queued` and +21.4 ps out of the credit
  register at placement with 349 spares (`slice-eco-a1-7`, row 51), short
  of the 50 ps kept for the tree and the route on the last two. No A1
  database of the rebuilt A0 has a tree or a route. Hand-off writes a
  manifest with each view, but has only run on stand-in databases; no
  release.
- Bench time 55 s against 40 s. The spare flops, and at A1 the flag,
  join no scan chain. Utilization 54.0% placed (`slice-place-13`) against
  the specification's 52%.
- A clean `make signoff` of both levels does not fit six hours (see the
  specification, Build schedule).
- The landing tests take 27 to 33 minutes against the 20 that CI should
  take, mostly in the mutants step and the slice flow to global placement.

Next runs, in order: `make slice-route FLOW_THREADS=8` alone (the global
route of `slice-grt-15` is saved, about 40 GB and 2.5 hours), then `make
slice-final` and the sign-off checks as `signoff run --only` runs with
their own `--out`; beside the slice's final stage, `make top-global-route
TOP_TAKE_PLACE=1 TOP_THREADS=4` on the tree of `top-cts-10`. The flow
fixes that come first are in review rows 49 (tree nets rerouted by the
passes) and 51 (the A1 loop's `end_offset` path outside the loop repair).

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
passed, M failed`. It passed 15 of 15 in a clean clone at f63eb67 in 33 minutes beside a global route and other flow runs (the mutants step is the longest, 1,978 s there and about 1,540 s on a quieter machine), which is over the 20 minutes that CI should take. `make scan-sim-test` takes about 7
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
