import argparse
import re
import sys
from pathlib import Path


def without_ports(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # The port becomes a plain wire, so that the cells that drive it stay in place.
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {top}")
    return text[:match.start()] + header + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--netlist-out", required=True, type=Path)
parser.add_argument("--reference", required=True)
parser.add_argument("--boxes", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--job", required=True, type=Path)
args = parser.parse_args()

# NETLIST COPY
netlist = args.netlist.read_text()
args.netlist_out.write_text(without_ports(netlist, args.top, args.remove_port))

# JOB
constants = ", ".join(f"{name}: 0" for name in args.constant)
lines = [
    "input_paths:",
    f"  - {quoted([args.reference, args.boxes])}",
    f"  - {quoted([args.netlist_out.as_posix(), args.boxes])}",
    f"verilog_design1_top: {args.top}",
    f"verilog_design2_top: {args.top}",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    f"constants: {{{constants}}}",
    "control_rule: off",
    f"hints: {quoted(args.hints)}",
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
args.job.write_text("\n".join(lines) + "\n")
