#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
]
REMOVED_PORTS = ["scan_out"]
NAME_FINDINGS = {"wire", "memory", "module", "file", "box"}


def fail(message):
    print(f"eqcheck job: FAIL, {message}")
    sys.exit(1)


def without_ports(text, ports):
    """The netlist with these outputs turned into plain wires."""
    for port in ports:
        header = re.compile(rf"(\bmodule\s+\w+\s*\()([^;]*?)\);", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            fail(f"cannot find the declaration of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--via", type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--vt", default="LVT")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("rtl", nargs="+", type=Path)
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = arguments.work.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    nldm = arguments.platform.resolve() / "lib" / "NLDM"
    libraries = [nldm / name.format(vt=vt) for vt in arguments.vt.split() for name in LIBRARIES]
    libraries.append(nldm / "fakeregfile_128x64.lib")
    for library in libraries:
        if not library.is_file():
            fail(f"no library {library}")

    # REFERENCE
    command = [arguments.synth, "ref", "--top", "mtr", "-G", f"NUM_LANES={arguments.lanes}",
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings"),
               "--threads", arguments.threads]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in REMOVED_PORTS:
        command += ["--remove-port", port]
    command += [str(path.resolve()) for path in arguments.rtl]
    if subprocess.run(command, cwd=work).returncode != 0:
        fail("the reference could not be written")

    # x, undriven, full_case and parallel_case findings may need --golden-x dont_care
    findings = (inputs / "ref.findings").read_text().splitlines()
    for line in findings:
        if line.split() and line.split()[0] not in NAME_FINDINGS:
            print(f"reference finding: {line}")

    # CANDIDATE
    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    netlist = without_ports(arguments.netlist.read_text(), REMOVED_PORTS)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(arguments.stages, inputs / "stages")

    # JOBS
    # With --via, the netlist is proved against a synthesized netlist of the same RTL, which is
    # proved against the RTL with its own stages as hints: an edited layout keeps the structure of
    # an older synthesis, which those stages do not describe.
    if arguments.via is None:
        prove(work, "", "in/ref.v", True, arguments, libraries)
        print("eqcheck job: PASS, exit 0")
        return
    if not arguments.via.is_file():
        fail(f"no netlist {arguments.via}")
    (inputs / "via.v").write_text(without_ports(arguments.via.read_text(), REMOVED_PORTS))
    golden = "in/ref.v"
    for name, candidate in [("rtl_via", "in/via.v"), ("via_netlist", "in/net.v")]:
        prove(work, name, golden, golden == "in/ref.v", arguments, libraries, candidate)
        print(f"eqcheck job {name}: PASS, exit 0")
        golden = candidate
    print("eqcheck job: PASS, exit 0, through the synthesized netlist")


def prove(work, name, golden, from_rtl, arguments, libraries, candidate="in/net.v"):
    """One job: the golden (the RTL's reference, or a netlist) against the candidate netlist."""
    suffix = f"_{name}" if name else ""
    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        f"  - ['{candidate}', 'in/ref.v.boxes']",
        "verilog_design1_top: 'mtr'",
        "verilog_design2_top: 'mtr'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        f"coarse_cells: {'true' if from_rtl else 'false'}",
        "clock: ['clk', 'axi_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ]
    if from_rtl:
        job.append("hints: ['in/stages']")
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"report_json: 'report{suffix}.json'",
        f"log_file: 'eqcheck{suffix}.log'",
    ]
    (work / f"job{suffix}.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run([arguments.equiv, "--config", f"job{suffix}.yaml"], cwd=work)
    if result.returncode != 0:
        fail(f"eqcheck{' ' + name if name else ''} exit {result.returncode} "
             "(1 not equivalent, 2 no answer, 3 to 5 refused or could not run)")


if __name__ == "__main__":
    main()
