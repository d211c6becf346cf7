# Design descriptions for sign-off

import json
import pathlib

RUNS = ["random_modes", "stencil_alpha", "expand", "status", "clear", "refill",
        "core_reset", "reg_reset", "reset_sweep", "workload", "resident", "evict"]

# The slice runs the top's runs that reach its modes, expansions and victims
SLICE_RUNS = ["workload", "random_modes", "expand", "evict"]


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    rtl = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    slice_files = [name for name in rtl if pathlib.Path(name).name.startswith("slice_")]
    slice_files += ["rtl/rop_slice.sv", "rtl/rop_sram_256x128.sv", "rtl/rop_clock_gate.sv"]
    rest = [name for name in rtl if name not in slice_files]
    bench = {
        "top": "jasper_rop_tb",
        "files": ["tb/rop_l2_model.sv", "tb/jasper_rop_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"+test={run}" for run in RUNS],
    }
    common = {
        "inc": [],
        "spec": "doc/specification.rst",
        "model": "model/rop_model.py",
        "platform": "asap7",
        "lineage": {"kind": "own", "documents": []},
    }
    top = {
        "top": "jasper_rop",
        "files": rtl,
        "clocks": [
            {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0},
        ],
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": False}],
        "bench": bench,
        "macros": ["fakeram_256x128", "fakeram_256x64", "rop_slice"],
        "flow": {"config": "flow/top.mk", "sdc": ["constraints/jasper_rop.func.sdc"]},
        "goal": {"figure": "bench_quad_rate", "claimed": None},
        **common,
    }
    slice_bench = dict(bench)
    slice_bench["files"] = rest + bench["files"]
    slice_bench["instance"] = "dut.u_slice0"
    slice_bench["plusargs"] = [f"+test={run}" for run in SLICE_RUNS]
    part = {
        "top": "rop_slice",
        "files": sorted(slice_files),
        "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": slice_bench,
        "macros": ["fakeram_256x128"],
        "flow": {"config": "flow/slice.mk", "sdc": ["constraints/rop_slice.func.sdc"]},
        "goal": {"figure": "bench_fragment_rate", "claimed": None},
        **common,
    }
    for name, design in (("jasper_rop", top), ("rop_slice", part)):
        path = root / "designs" / f"{name}.json"
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"wrote {path.relative_to(root)}: {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
