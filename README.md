# Bembridge-FIN

Bembridge-FIN is the packed-cell fabric ingress of an 800G line-card chip.
Four 256-bit pipes bring packets from the network processor, a crossbar
steers each whole packet to one of eight link slices, and each slice queues
it per destination in SRAM and sends the destination's byte stream to its
fabric link as cells of 32 to 256 bytes. The target is ASAP7 at 1.0625 GHz
(0.941 ns), signed off at SS, 0.63 V, 100 C with 5% OCV.

<img src="runs/link_slice_place4.png" width="150" alt="link_slice after placement (run slice-place-4)">

*`link_slice` after placement, run `slice-place-4`: four macro columns, two channels, inner edge south.*

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst). The
plan's review findings, later findings, and the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Nothing is signed off yet. The figures below come from the runs named in
the table, at the commits given there; the runs table in `runs/` has the
rest. Placed figures use the SRAMs' typical-only timing views with a 10%
derate, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, uniform 60 to 1,518 bytes | `fabric_gbps` at least 800 | 841.9 | bench `workload`, 871c08d |
| throughput, 7:4:1 mix of 64, 594, 1,518 bytes | reported (known limit) | 740.0 | bench `mix`, 871c08d |
| credit return to first beat | at most 9 cycles | 8 | bench `latency`, 871c08d |
| bench runs | all pass, under 40 s together | 11 of 11 pass, about 27 s on a quiet machine | `make -f tb/tb.mk bench`, 871c08d |
| mutants (top) | 26 of 30, 14 of 20 in control logic | 26 of 30 and 14 of 20, both at the bar | `signoff --only mutants`, 2b3cd95 |
| coverage | 90% of lines and branches | 99.75% lines, 99.11% branches, on an RTL before b826792 | `signoff --only coverage`, not in CI yet |
| slice setup at SS, placed | WNS within about -47 ps | -171 ps, TNS -117 ns (4,046 failing endpoints); -310, -291 and -572 ps in earlier runs | `slice-place-4`, RTL 871c08d |
| slice cells | 46,000 in the limits (1.5 times that at most, synthesized) | 132,338 synthesized (18,521 flops), 133,701 placed | `slice-place-4`, RTL 871c08d |
| slice outline and utilization | about 1:2, 52% with spares | 151.2 x 302.4 um (1:2), 52.5% before spares | `slice-place-4`, RTL 871c08d |
| SLVT share | at most 28% of cells | 0% in the slice (no repair yet) | `slice-place-4`, RTL 871c08d |
| top setup at SS, placed (func) | WNS within about -47 ps | -60 ps, 3 failing endpoints (-713 ps before setup repair) | `top-place-2`, 2b3cd95 |
| top cells | 36,000 in the limits | 31,863 synthesized, 46,587 placed | `top-place-1` |
| four-state reset simulation | no control output unknown after reset | passes (`make xcheck`) | CI run of cd95c36 |
| scan shift | every chain flushes | 4 chains of 4,524 and 4,525 flops pass on the CI database | CI run of cd95c36 |
| clock tree, routing, GDS, IR drop, DRC, LVS | | not run yet | |

Closed: the specification, the interface and the review table; both
Murphi models and the write buffer search (`make model`); the full-size RTL
of both levels (QUEUES = 48, eight slices, 72 SRAMs); the top-level
testbench with eleven runs written from the specification, passing from
zero and random starts, which now meets both mutant bars (exactly); the
constraints of both levels and modes; the flow through placement at both
levels; the four-state reset simulation and the scan shift simulation,
each with its bad-input cases; the landing tests.

Open, in order of weight:

- Slice timing. The pipelined RTL placed at -291 ps; the link fetch,
  admission, completion and credit loop paths were then restructured
  (b826792), and the slice placed at -310 ps (`slice-place-3`) with a new
  set of worst paths, all from the write buffers: the entry select waited
  for the cell read and a row compare before a 256-bit mux into the SRAM
  write data. Commit 871c08d takes the cell read out of that select and
  registers the bank rule's flags, and places at -171 ps with TNS -117 ns
  before any setup repair (`slice-place-4`; the flow skips repair above
  1,000 failing endpoints). Next: the link fill into the
  charge and the selector (-171 ps), the merge into the write buffer
  entries (-149 ps), then a fence for the decision loop with the spares.
- Slice size. The one-port write buffers took the slice from 146,866 to
  121,802 synthesized cells (`slice-synth-3`), and the timing restructure
  added about 10,000 back (132,338 at 871c08d). That is far above the
  limits' bar of 69,000 (1.5 times 46,000) and the customer's estimate of
  23,000, with QUEUES at its minimum of 48. The queue table (48 queues of state in
  flops, as the requirements ask) and the four eight-entry write buffers
  are most of it; the buffers' depth is set by the write buffer search and
  cannot shrink without a stronger bank rule.
- Top timing. With the doors fixed under their slices, registered pipe
  inputs and a decoded configuration target, the top places at -60 ps with
  3 failing endpoints (`top-place-2`), against views of an older slice
  placement. Left: the doors' reset registers, which synthesis merges into
  one that drives all eight slices, and the first pass-through stage's
  valid flop. The flow's repair limit was raised to 2,000 endpoints for
  that run, and `make top-place` has not yet run from scratch with it.
- An idle link cycle after a one-beat cell across a page crossing (review
  row 20) is open: the fetch of the page after next starts too late for
  that case, or the interface must name it.
- Mutants: both bars are met exactly (26 of 30, 14 of 20), so a change
  in the draw can drop below them. Most control survivors only delay a
  link fetch, or change a link RAM write queue that no run fills. Coverage (99.75% of lines, 99.11% of branches on an earlier RTL) is not in
  CI yet; it joins at RTL freeze.
- Not started: clock trees (with the SRAMs clocked about 30 ps early),
  routing, GDS, the full `signoff run`, spares, the A1 ECO, flat timing,
  `make signoff`, and the own checks of utilization, SLVT share, spares,
  channels and IR drop. Review finding 3 (hold buffers at the SRAM inputs)
  and the gate-level part of finding 4 wait for the clock tree and the
  gate simulation.
- `signoff/pending` lists every miss with its figure. The earlier `tool:`
  rows are gone: the mutant baseline failed on a select that Yosys writes
  with a negative start index (the RTL now avoids it), and signoff 1.6d no
  longer reports the top's unconstrained slice answers in the early run.
- CI takes 21 to 25 minutes on this machine, over the 20-minute aim. The
  slice flow to global placement, the early check of the placed slice and
  the top's mutant check are most of it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fabric_ingress` (top) and `link_slice` (hardened partition) |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and case generator, Murphi protocol models, write buffer search |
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
Python 3, and for `make model` the Debian package `rumur` (installed by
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

`make test` runs `signoff run --only lock,design,bench` at both levels and
`--only mutants` at the top, the flow of `link_slice` through global
placement with its floorplan and scan check, the scan shift simulation of
that database, `signoff run --early` at both levels, the four-state reset
simulation, and the tests of the project's own checks. It prints one line
per step and a closing `tests: N passed, M failed`. It took 23.5 minutes
on this machine for cd95c36 (11 of 11 passed). `make scan-sim-test` takes about 7 minutes and
is not part of it; it was seen to fail on its broken chain.
