#!/usr/bin/env python3
"""eqcheck job for one partition"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MACROS = {
    "lpm_class": ["fakeram_256x128"],
    "lpm_update": ["fakeregfile_64x64"],
}
CLOCKS = {
    "lpm_class": ["core_clk"],
    "lpm_update": ["core_clk", "reg_clk"],
}
FAMILIES = [
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]


def libraries(level):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    cells = [os.path.join(lib_dir, "asap7sc7p5t_" + family.format(vt=vt))
             for vt in ("RVT", "LVT", "SLVT") for family in FAMILIES]
    macros = [os.path.join(lib_dir, name + ".lib") for name in MACROS[level]]
    return cells + macros


def rtl_files():
    with open("design.json") as handle:
        return json.load(handle)["files"]


def strip_scan_outputs(source, target, top):
    # Turn the scan outputs into plain wires, so that the cells that drive them stay connected
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module %s in %s" % (top, source))
    ports = [name.strip() for name in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("eqcheck_job: %s has no scan_out port" % source)
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck_job: no scan_out declaration in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job that proves a partition netlist against the RTL")
    parser.add_argument("level", choices=sorted(MACROS))
    parser.add_argument("netlist")
    parser.add_argument("stages", help="the --stages folder of the synthesis run")
    parser.add_argument("folder", help="the job folder; its inputs go one folder below it")
    parser.add_argument("--wall", type=int, default=1800, help="budget_wall_s")
    options = parser.parse_args()

    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(options.level)

    # Reference from the RTL, without the scan outputs
    print("eqcheck_job: reference of %s" % options.level, flush=True)
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", options.level, "--remove-port", "scan_out",
               "--findings", os.path.join(inputs, "ref.found"), "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl_files(), check=True)

    # Netlist copy without the scan outputs
    print("eqcheck_job: netlist %s" % options.netlist, flush=True)
    strip_scan_outputs(options.netlist, os.path.join(inputs, "net.v"), options.level)

    # Synthesis stages as hints
    shutil.copytree(options.stages, os.path.join(inputs, "stages"))

    # An x of the RTL may take any value where the findings show one
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    clocks = CLOCKS[options.level]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % options.level,
        "verilog_design2_top: '%s'" % options.level,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: 4",
        "budget_wall_s: %d" % options.wall,
    ]
    # Crossings between the two clocks are left to the crossing check of sign-off
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print("eqcheck_job: wrote %s/job.yaml (golden_x %s)" % (folder, golden_x), flush=True)


if __name__ == "__main__":
    main()
