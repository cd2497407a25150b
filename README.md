# Bembridge-FIN

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor, a crossbar
steers each whole packet to one of eight link slices, and each slice queues
it per destination in SRAM and sends the destination's byte stream to its
fabric link as cells of 32 to 256 bytes. The target is ASAP7 at 1.0625 GHz
(0.941 ns), signed off at SS, 0.63 V, 100 C with 5% OCV.

<img src="runs/link_slice_cts2.png" width="150" alt="link_slice after the clock tree (run slice-cts-2)">

*`link_slice` after the clock tree, run `slice-cts-2`: four macro columns, two channels, inner edge south, spare cells in green.*

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst). The
plan's review findings, later findings, and the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst). What the chip
team needs to place, power, clock, reset and test the block, and the
hand-off views, are in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Nothing is signed off yet. The figures below come from the runs named in
the table, at the commits given there; the runs table in `runs/` has the
rest. Placed figures use the SRAMs' typical-only timing views with a 10%
derate, so they are estimates. The RTL is frozen at 6077d29, with one
change since for a failing test (13226b6, see the specification, RTL
freeze). The placed figures of both levels come from that RTL
(`slice-place-7`, and `top-place-4` against its views).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, uniform 60 to 1,518 bytes | `fabric_gbps` at least 800 | 841.9 | bench `workload`, 13226b6 |
| throughput, 7:4:1 mix of 64, 594, 1,518 bytes | reported (known limit) | 740.1 | bench `mix`, 13226b6 |
| credit return to first beat | at most 9 cycles | 8 | bench `latency`, 13226b6 |
| bench runs | all pass, under 40 s together | 12 of 12 pass, in 51 s together at a load of about 2 (the first eleven 41 s); over the 40 s aim | `make -f tb/tb.mk bench`, 13226b6 |
| mutants (top) | at least 85% of 30 drawn, 70% of 20 in control logic | 28 of 30 and 15 of 20 | `signoff --only mutants`, 13226b6 |
| coverage (top, in CI) | 90% of lines and branches | 99.78% lines, 99.18% branches | `signoff --only coverage`, 6077d29 |
| slice setup at SS, placed | WNS within about -47 ps | -14.8 ps, TNS -0.74 ns, 149 failing endpoints (-201 ps before setup repair); -1.1 ps at RTL 871c08d (`slice-place-6`) | `slice-place-7`, RTL 13226b6, flow 1a4ecfa |
| slice cells | 46,000 in the limits (1.5 times that at most, synthesized) | 132,446 synthesized, 138,463 placed with spares (19,134 flops) | `slice-place-7` |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2), 54.2% with spares | `slice-place-7` |
| SLVT share | at most 28% of cells | 1.6% in the slice, 0.6% in the top | `slice-place-7`, `top-place-4` |
| spares | at least 3% of cell area, flops on clock leaves | 3.20% in the slice (614 flops on `clk`), 3.21% (306 flops on `clk`) in the top | `slice-place-7`, `top-place-4` |
| top setup at SS, placed (func) | WNS within about -47 ps | +0.4 ps, no failing endpoint (-668 ps before setup repair); -7.5 ps in `top-place-3` | `top-place-4`, slice views of 13226b6, flow 1a4ecfa |
| top cells | 36,000 in the limits | 49,127 placed with 2,295 spare cells | `top-place-4` |
| four-state reset simulation | no control output unknown after reset | passes (`make xcheck`) | CI run of 80b992c |
| scan shift | every chain flushes | 4 chains of 4,630 flops pass on the placed slice with spares (spare flops join no chain); the bad-input cases still fail | `make scan-sim`, `make scan-sim-test` on `slice-place-7` |
| slice clock tree | SRAM clocks about 30 ps ahead, hold buffers recorded | skew 117 ps at SS, 74 at FF; SRAM advance 14 to 55 ps at FF, 25 to 102 at SS; 13,227 hold buffers; setup -43.2 ps, hold +1.6 ps at FF after the tree (placement parasitics) | `slice-cts-2`, flow 13c1fd7 |
| top clock tree | balanced against the slices' insertion delay | skew 185 ps at SS among the top's registers; 19,351 hold buffers and still -176 ps of hold at FF; setup -169 ps | `top-cts-1`, views of `slice-cts-2` |
| routing, GDS, IR drop, DRC, LVS | | global route without overflow at both levels; detailed route not finished: the slice stopped at 90% of its second pass (15,467 violations, 43 GB), the top had 5,386 violations after its second pass; no GDS, IR drop, DRC or LVS yet | `slice-route-1`, `top-route-1` |

Closed: the specification, the interface and the review table; both
Murphi models and the write buffer search (`make model`); the full-size RTL
of both levels (QUEUES = 48, eight slices, 72 SRAMs), now frozen; the
top-level testbench with twelve runs written from the specification,
passing from zero and random starts and meeting both mutant bars; the
constraints of both levels and modes; placement of both
levels within the specification's placed bound, with spares; the
four-state reset simulation and the scan shift simulation; the own
sign-off checks that `make signoff` runs (final-stage targets, flat
timing), each seen to fail on its bad inputs; the landing tests, which now
include coverage.

Open, in order of weight:

- Clock trees, routing and GDS. Both levels have back-end stages from the
  tree to GDS (`slice-cts` to `slice-final`, `top-cts` to `top-final`).
  The slice's tree (`slice-cts-2`) leaves -43.2 ps of setup at the write
  buffers' entry clock gates and 13,227 hold buffers, most on scan hops;
  its detailed route (`slice-route-1`) needs 43 GB and about three hours
  at eight threads, and was stopped in its second pass, so there is no
  routed slice, GDS or view of a routed slice yet. The top's tree (`top-cts-1`) is the tree builder's, balanced
  against the slice's insertion delay with delay buffers, not yet a trunk
  along the spine, and its registers spread over 185 ps, which leaves hold
  misses that buffers could not fix. No full `signoff run`, IR drop, DRC
  or LVS has run at either level yet. With the slice's views, bits 18 to
  31 of each slice's `cfg_rdata`, which are constant inside the slice, leave
  112 door registers unconstrained in the top (pending).
- Slice size. 132,446 synthesized cells against the limits' bar of 69,000
  (1.5 times 46,000) and the customer's estimate of 23,000, with QUEUES at
  its minimum of 48. The queue table (48 queues of state in flops, as the
  requirements ask) and the four eight-entry write buffers are most of it;
  the buffers' depth is set by the write buffer search and cannot shrink
  without a stronger bank rule.
- Decision loop margin. The plan keeps 100 ps of setup slack on the
  one-cycle length and credit loop at A0, for the A1 length rule. After
  setup repair the loop's paths (the credit register and the selector's
  last pick) are within a few ps of zero, so the A1 change has no margin
  yet. No fence holds the loop's cells.
- An idle link cycle after a one-beat cell across a page crossing (review
  row 20) is open: the fetch of the page after next starts too late for
  that case, or the interface must name it.
- Mutants: 28 of 30 and 15 of 20 against bars of 85% and 70%. Of the
  seven survivors, two only act during reset and are overwritten before
  use (2, 100), one needs `pipe_config` on pipe 1, which the interface
  does not define (104), and four change a link fetch or a link write in
  a way that no run could show at the ports yet (24, 93, 99, 107).
- Slice utilization is 54.2% with spares against about 52%, inside the
  own check's band of 48 to 56%.
- The spare flops are scan flops on `clk` but join no chain; an A1 change
  that uses one leaves it out of scan.
- The twelve bench runs take 51 s together, over the 40 s aim; the
  `merges` and `refill` cases that caught three mutants and the allocator
  fault added about 10 s.
- The A1 RTL change (the new length rule and the sticky credit-overflow
  bit) is `eco/a1.patch`, and `make eco-a1-bench` runs its bench on a
  patched copy of the RTL (5 of 5 pass, and the A1 runs fail on the A0 RTL
  as they must). The ECO script (`eco/a1_eco.tcl`, `make slice-a1`) makes
  both changes from spare cells alone: 474 of them in 81 of the 307 groups
  on the clock tree database, far above the hand count of 82 gates, because
  the A0 netlist takes a cell's outcome partly from the lines queued rather
  than from the cap. Its netlist matches the A1 RTL in random simulation
  (six seeds, `make slice-a1-check`, not a proof); it has not been routed,
  timed or signed off, and `signoff/link_slice_a1.toml` has not run.
- `signoff/pending` lists every miss with its figure. There are no `tool:`
  rows.
- CI took 20 minutes for c56a986 in a clean clone (13 of 13 passed)
  beside the slice's detailed route, and 15 minutes for 80b992c with little
  else on the machine; the top's mutant check is the longest step.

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
simulation, the A1 bench runs, and the tests of the project's own checks. It prints one line
per step and a closing `tests: N passed, M failed`. It took 20 minutes
on this machine for c56a986 (13 of 13 passed) beside a routing run. `make scan-sim-test` takes about 7 minutes and
is not part of it; it was seen to fail on its broken chain.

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
