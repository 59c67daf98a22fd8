#!/usr/bin/env python3
# Design descriptions for the sign-off tool

import glob
import json
import os

MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28"]
RUNS = ["workload", "same_meter", "low_rate", "ops_traffic", "window_fill", "powerup",
        "core_reset", "axi_reset", "rob_full", "long_idle", "review_cases", "window_credit"]


def rtl(pattern):
    return sorted(glob.glob(pattern))


def main():
    # Order the package first and the shared wrappers next
    shared = ["rtl/mtr_pkg.sv", "rtl/mtr_clock_gate.sv"] + rtl("rtl/mtr_sram_*.sv")
    lookup = rtl("rtl/mtr_lookup*.sv")
    meter = rtl("rtl/mtr_meter*.sv")
    top = rtl("rtl/mtr_top*.sv") + ["rtl/mtr_clock_divider.sv"]
    bench_files = ["tb/mtr_tb_scoreboard.sv", "tb/mtr_tb.sv"]
    plusargs = [f"+test={name} +seed={index + 1}" for index, name in enumerate(RUNS)]

    # Describe the top
    common = {
        "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": True}],
        "spec": "doc/specification.rst",
        "model": "model/mtr_model.py",
        "platform": "asap7",
        "goal": {"figure": "bench_throughput", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    designs = {
        "mtr_top": dict(common, top="mtr_top", files=shared + lookup + meter + top, inc=[],
                        bench={"top": "mtr_tb", "files": bench_files, "inc": [], "data": [],
                               "seconds": 40, "plusargs": plusargs, "timescale": "1ns/1ps"},
                        macros=MACROS + ["mtr_lookup", "mtr_meter"],
                        flow={"config": "flow/mtr_top.mk", "sdc": ["constraints/mtr_top.func.sdc"]}),
    }

    # Describe each partition, tested in place by the top's bench, which builds every SRAM
    for name, own, instance in (("mtr_lookup", lookup, "dut.u_lookup"), ("mtr_meter", meter, "dut.u_meter0")):
        rest = [path for path in shared + lookup + meter + top if path not in shared + own]
        partition = {key: value for key, value in common.items() if key != "more_resets"}
        designs[name] = dict(partition, top=name, files=shared + own, inc=[],
                             bench={"top": "mtr_tb", "files": rest + bench_files, "inc": [], "data": [],
                                    "instance": instance, "seconds": 40, "plusargs": plusargs,
                                    "timescale": "1ns/1ps"},
                             macros=MACROS,
                             flow={"config": "flow/flow.mk", "sdc": [f"constraints/{name}.func.sdc"]})

    # Write them
    os.makedirs("designs", exist_ok=True)
    for name, design in designs.items():
        path = f"designs/{name}.json"
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
