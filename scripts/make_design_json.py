#!/usr/bin/env python3
"""Writes designs/*.json of both levels and both steppings from rtl/ and the bench runs."""
import glob
import json

RUNS = "workload mix latency config resets errors credit backpressure cells stress merges refill".split()

rtl = sorted(glob.glob("rtl/*.sv"))
slice_files = (["rtl/clock_gate.sv", "rtl/bank_ram.sv", "rtl/link_ram.sv"]
               + sorted(glob.glob("rtl/slice_*.sv")) + ["rtl/link_slice.sv"])
top_only = [f for f in rtl if f not in slice_files]
plusargs = ["+test=%s" % run for run in RUNS]

top = {
    "top": "fabric_ingress",
    "files": slice_files + top_only,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {"top": "fabric_ingress_tb", "files": ["tb/fabric_ingress_tb.sv"], "inc": [],
              "data": ["tests/cases"], "seconds": 40, "plusargs": plusargs},
    "spec": "doc/specification.rst",
    "model": "model/reference/fabric_model.py",
    "macros": ["fakeram_256x128", "fakeram7_256x32", "link_slice"],
    "platform": "asap7",
    "flow": {"config": "flow/fabric_ingress/config.mk", "sdc": ["constraints/fabric_ingress.func.sdc"]},
    "goal": {"figure": "fabric_gbps", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# the slice is tested where it stands, by the top's bench
link_slice = dict(top)
link_slice.update({
    "top": "link_slice",
    "files": slice_files,
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "fabric_ingress_tb", "files": top_only + ["tb/fabric_ingress_tb.sv"], "inc": [],
              "data": ["tests/cases"], "seconds": 40, "instance": "dut.u_slice0", "plusargs": plusargs},
    "flow": {"config": "flow/link_slice/config.mk", "sdc": ["constraints/link_slice.func.sdc"]},
    "macros": ["fakeram_256x128", "fakeram7_256x32"],
    "goal": {"figure": "credit_to_beat_cycles", "claimed": None},
})

# A1: the slice from the patched copy that make eco-a1-rtl writes, with the
# bench runs of the A1 cases
A1_RUNS = "cells credit workload latency sticky".split()
slice_a1_files = ["build/eco/a1/" + name for name in slice_files]
a1_plusargs = ["+test=a1/%s" % run for run in A1_RUNS]

link_slice_a1 = dict(link_slice)
link_slice_a1.update({
    "files": slice_a1_files,
    "bench": dict(link_slice["bench"], plusargs=a1_plusargs),
})

top_a1 = dict(top)
top_a1.update({
    "files": slice_a1_files + top_only,
    "bench": dict(top["bench"], plusargs=a1_plusargs),
})

for name, design in (("fabric_ingress", top), ("link_slice", link_slice),
                     ("link_slice_a1", link_slice_a1), ("fabric_ingress_a1", top_a1)):
    with open("designs/%s.json" % name, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
