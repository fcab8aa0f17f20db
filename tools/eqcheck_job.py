#!/usr/bin/env python3
# Equivalence job writer
import argparse
import os
import re
import shutil
import sys

# Findings of the reference under which an x of the RTL may take any value
FREE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_outputs(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job.py: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.split("[")[0] not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job.py: output {port} not declared once in the netlist")
    return text


def join_lockups(text, cells):
    """Replace each latch of the named cells by an assignment of its D to its Q."""
    joined = 0
    for cell in cells:
        pattern = r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);"
        for match in list(re.finditer(pattern, text, re.M | re.S)):
            pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(2), re.S))
            if "D" not in pins or "Q" not in pins:
                sys.exit(f"eqcheck_job.py: lockup {match.group(1)} has no D or Q")
            readers = [pin for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", text) if net == pins["Q"]]
            if readers.count("Q") != 1 or any(pin not in ("Q", "SCD") for pin in readers):
                sys.exit(f"eqcheck_job.py: lockup {match.group(1)} drives more than scan data pins: {readers}")
            text = text.replace(match.group(0), f"\n  assign {pins['Q']} = {pins['D']};", 1)
            joined += 1
    if cells and joined == 0:
        sys.exit(f"eqcheck_job.py: no lockup latch of {' '.join(cells)} in the netlist")
    return text, joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--lockup", action="append", default=[], help="latch cell to join through")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--allow-cancelling", action="store_true",
                        help="let logic that cancels before a clear pass (logic_that_cancels: allow)")
    arguments = parser.parse_args()

    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # Copy the inputs one folder below the job
    shutil.copy(arguments.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(arguments.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(arguments.netlist) as stream:
        netlist = stream.read()
    if arguments.remove_output:
        netlist = remove_outputs(netlist, arguments.top, arguments.remove_output)
    if arguments.lockup:
        netlist, joined = join_lockups(netlist, arguments.lockup)
        print(f"eqcheck_job.py: joined D to Q of {joined} lockup latches, which only scan data pins read")
    with open(os.path.join(inputs, "netlist.v"), "w") as stream:
        stream.write(netlist)
    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    # Choose how an x of the RTL counts
    kinds = set()
    findings = arguments.reference + ".found"
    if os.path.isfile(findings):
        with open(findings) as stream:
            kinds = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    if "stop" in kinds:
        sys.exit("eqcheck_job.py: the reference was not written (finding 'stop')")
    free = sorted(kinds & FREE_KINDS)
    golden_x = "dont_care" if free else "free"
    if free:
        print(f"eqcheck_job.py: golden_x dont_care, since the reference has findings {' '.join(free)}")

    # Write the job
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(os.path.realpath(name) for name in arguments.lib)}",
        f"mode: {'reset' if arguments.reset else 'replace'}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    if arguments.reset:
        pairs = [item.split("=", 1) for item in arguments.reset]
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")
    if arguments.constant:
        pairs = [item.split("=", 1) for item in arguments.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if arguments.allow_cancelling:
        lines.append("logic_that_cancels: allow")
        print("eqcheck_job.py: logic_that_cancels allow; logic that could pulse a clock or clear alike in both is not looked for")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eqcheck_job.py: wrote {folder}/job.yaml")


if __name__ == "__main__":
    main()
