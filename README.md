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

Nothing is signed off yet. The slice has its first routed database and
GDS (`slice-route-2`) and its first full `signoff run` (`slice-signoff-1`),
both of RTL 13226b6, which is also the slice's RTL at the head of main. The
top's detailed route (`top-route-2`, top RTL b8e303e, against views of the
slice's tree) had 556 violations left after its eighteenth pass and was
still running at the landing, so the top has no routed database or GDS yet. The figures below come from the runs named in the table, at the
commits given there; the runs table in `runs/` has the rest. Figures that
rest on the SRAMs' typical-only timing views (with a 10% derate) are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, uniform 60 to 1,518 bytes | `fabric_gbps` at least 800 | 841.9 | bench `workload`, 1c6a220 |
| throughput, 7:4:1 mix of 64, 594, 1,518 bytes | reported (known limit) | 740.1 | bench `mix`, 1c6a220 |
| credit return to first beat | at most 9 cycles | 8 | bench `latency`, 1c6a220 |
| bench runs | all pass, under 40 s together | 12 of 12 pass, in 48 to 54 s together under load; over the 40 s aim. The `bursts` run (review row 20) fails and is not among them | `make -f tb/tb.mk bench`, 1c6a220 |
| mutants (top) | at least 85% of 30 drawn, 70% of 20 in control logic | 28 of 30 and 16 of 20 | CI run of 1c6a220 |
| coverage (top) | 90% of lines and branches | 99.93% lines, 99.35% branches | CI run of 1c6a220 |
| slice cells | 266,000 in the limits (1.5 times that at most, synthesized) | 118,700 counted by sign-off in the synthesized netlist (132,446 cells by Yosys's count), 138,463 placed | `slice-signoff-1`, `slice-place-7` |
| slice setup at SS, placed | WNS within about -47 ps | -14.8 ps (-201 ps before setup repair) | `slice-place-7`, RTL 13226b6 |
| slice timing, routed | setup and hold met at SS and FF in both modes | setup -261 ps at SS (3,678 endpoints), hold -127 ps at FF (5,534), because the routed tree has 231 ps of skew at SS against 117 estimated | `slice-route-2`, `slice-signoff-1` |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2); 54.2% placed, 59.1% routed (own check's band 48 to 56%) | `slice-place-7`, `slice-route-2` |
| SLVT share | at most 28% of cells | 1.6% in the slice, 0.5% in the top | `slice-place-7`, `top-place-5` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% placed and 2.93% routed in the slice (the hold buffers grew the area), 3.20% in the top | `slice-place-7`, `slice-route-2`, `top-place-5` |
| top setup at SS, placed (func) | WNS within about -47 ps | -1.5 ps, 4 failing endpoints | `top-place-5` |
| top cells | 36,000 in the limits | 48,694 placed with spares | `top-place-5` |
| four-state reset simulation | no control output unknown after reset | passes | CI run of 1c6a220 |
| scan shift | every chain flushes | 4 chains of 4,630 flops pass on the routed slice (spare flops join no chain) | `make scan-sim` on `slice-route-2` |
| slice clock tree | skew 60 ps at SS, SRAM clocks 20 to 50 ps ahead at both corners | routed: 231 ps at SS, 187 at FF, SRAMs 45 to 183 ps ahead at SS; 13,227 hold buffers. A new tree stage (`slice-cts-3`, not yet in a routed run) reaches 56 ps, 24 to 43 ps and 1,390 hold buffers before setup repair | `slice-route-2`, `slice-cts-3` |
| top clock tree | balanced against the slices' insertion delay | skew 246 ps at SS among the top's registers, 22,443 hold buffers and -154 ps of hold at FF | `top-cts-2` |
| credit loop margin at A0 | 100 ps of setup slack at SS | -47.0 ps into the credit register, -23.8 ps out of it, routed | `make slice-loop` on `slice-route-2` |
| routing and GDS | no DRC, LVS or antenna violation | slice: routed with 18 router violations on M5, GDS written, 1 LVS short (VSS to three feed nets); DRC had not ended at the landing. Top: global route without overflow, detailed route at 556 violations after eighteen passes and still running | `slice-route-2`, `slice-signoff-1`, `top-route-2` |
| IR drop | 1.2% in the slice, 0.8% in the top, 2% together | not computed: the sign-off run could not count 3,991 spare gates whose supply pins were on no net (fixed in the flow since); the flow's own report reads 3.55% on VDD with its default activity | `slice-signoff-1`, `slice-route-2` |

Closed: the specification, the interface and the review table; both
Murphi models and the write buffer search (`make model`); the full-size RTL
of both levels (QUEUES = 48, eight slices, 72 SRAMs), frozen; the
top-level testbench written from the specification, passing from zero and
random starts and meeting both mutant bars; the constraints of both levels
and modes; placement of both levels within the specification's placed
bound, with spares; the four-state reset and scan shift simulations; the
layer XOR of A0 and A1 below M1 and its cases; the landing tests.

Open, in order of weight (each with its figure in `signoff/pending`):

- Slice timing after routing. The tree stage estimated its clock wires on
  M5, but the routed clock nets run on M4 to M6 around the macros, and the
  routed skew came out at 231 ps at SS, which gives -261 ps of setup and
  -127 ps of hold. The flow has no timing repair after global routing. The
  next slice must route clock nets on M5 and M6 only, build the tree
  against their resistance, and repair timing at global route. The new tree
  stage of `slice-cts-3` (gate clones with buffered enables, scan chains
  restitched by clock leaf, SRAM taps judged at both corners, a 100 ps
  repair margin on the credit loop) lands with this commit but has not run
  through routing.
- Slice layout checks of `slice-signoff-1`: 7,982 supply pins of spare
  gates on no net (fixed in the flow: `global_connect` skipped dont_touch
  cells), so no IR drop; one LVS short where the router left its M5
  violations; 629 pins over the SDC's slew limit; port register skew of
  83 ps against 47 ps; the constant answer bits and unread write bits of
  the configuration bus, now under `[[allow]]` with the reason; the
  routing check finds the router's 18 violations at the south edge. DRC and
  the RTL match had not ended at the landing. The sign-off run passed size,
  placement, design, equivalence, crossings, coverage, bench, gate
  simulation, power, macros, parasitics, corners, exceptions, constrained
  and sdc.
- The top's tree is the tree builder's, not the spine trunk of the
  specification, and spreads the top's registers over 246 ps.
- Review row 20: the `bursts` run fails (19 errors); the third-page fix
  (91338d1) passes it but was taken out, because the mutant draw on it
  fell to 11 of 20 in control logic. It returns with bench rounds that
  reach the new logic queue by queue.
- Credit loop margin for A1: -47 ps routed against +100 ps planned.
- The A1 ECO (`eco/a1_eco.tcl`) uses 474 spare cells against a hand count
  of 82 gates and has not run on a routed database; `make handoff` has
  only run on stand-in databases.
- Bench time 48 to 54 s against 40 s. The spare flops join no scan chain.
- CI passed 14 of 14 in a clean clone on 1c6a220 (26 minutes) and on
  69c0b8e (27 minutes), each beside the top's detailed route and the
  slice's sign-off run, so over the 20-minute aim on a loaded machine; the
  top's mutant check is the longest step. The later commits change records,
  documents, `signoff/pending` and the top's routing settings, which CI
  does not read.
- The slice's detailed route needs 45.6 GB and 154 minutes, so a clean
  `make signoff` of both levels does not yet fit six hours (see the
  specification, Build schedule).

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
| `make slice-views-placed`, `make slice-views`, `make slice-views-final` | LEF and Liberty of the slice for the top, one corner a session, from the placed slice (top synthesis and placement), the slice's tree (top tree and routing; `SLICE_VIEW_ODB=` names another database) and the routed slice with SPEF (top final stage, sign-off, hand-off) |
| `make top-cts`, `make top-route`, `make top-final` | clock tree, routing, final database and GDS of `fabric_ingress` (`TOP_TAKE_PLACE=1` starts from the placed database as it is) |
| `make eco-a1-bench`, `make eco-a1-rule` | the A1 stepping's bench runs on a patched copy of the RTL, and the check of its length rule |
| `make eco-xor`, `make eco-xor-test` | XOR of every layer below M1 between the A0 and A1 GDS of each level, and its cases |
| `make handoff`, `make handoff-test` | the hand-off views of A0 and A1 at both levels, and its run on stand-in databases |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at both levels and every own check |

`make test` runs `signoff run --only lock,design,bench` at both levels and
`--only coverage` and `--only mutants` at the top, the flow of `link_slice` through global
placement with its floorplan and scan check, the scan shift simulation of
that database, `signoff run --early` at both levels, the four-state reset
simulation, the A1 bench runs, the layer XOR cases, and the tests of the
project's own checks. It prints one line per step and a closing `tests: N
passed, M failed`. It took 27 minutes for 69c0b8e (14 of 14 passed) beside
a routing run. `make scan-sim-test` takes about 7 minutes and is not part
of it; it was seen to fail on its broken chain.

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
