#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import signal
import subprocess
import sys
import time

EXIT_WORDS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "NO ANSWER", 3: "CANDIDATE REFUSED", 4: "JOB REFUSED",
              5: "COULD NOT RUN"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="a gate-level netlist to compare against, in place of the RTL")
    parser.add_argument("--libraries", help="list of the libraries, one a line; by default the synthesis's own")
    parser.add_argument("--flow-synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--blackbox", default="")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--reset", action="append", default=[], metavar="NAME=VALUE",
                        help="a reset input and its asserted value, held at the start of both designs")
    parser.add_argument("--allow-cloned-gates", action="store_true",
                        help="registers may take copies of their clock gate, as the clock-tree stage makes them")
    parser.add_argument("--chosen-after-reset", action="store_true",
                        help="registers that no reset sets may power up as any value chosen after the reset")
    parser.add_argument("--reset-cycles", type=int, default=4, help="clock ticks for which the resets are held")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="how an x of the RTL counts: a free value that the netlist must match, or any value")
    parser.add_argument("--flip", help="output port whose driving buffer or inverter is turned into the other")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--started", type=float, help="start of the make target, seconds since the epoch")
    parser.add_argument("--results", required=True)
    parser.add_argument("sources", nargs="*")
    arguments = parser.parse_args()
    if not arguments.golden and not arguments.sources:
        parser.error("the RTL sources are needed without --golden")
    return arguments


def read_netlist(path):
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
    with open(path, "rb") as handle:
        content = handle.read()
    digest = hashlib.sha256(content).hexdigest()[:12]
    return content.decode(), f"{path} (written {written}, sha256 {digest})"


def same_file(first, second):
    if not (first and os.path.exists(first) and os.path.exists(second)):
        return None
    with open(first, "rb") as one, open(second, "rb") as other:
        return one.read() == other.read()


def revision(sources):
    folders = {os.path.dirname(os.path.realpath(source)) for source in sources}
    if folders != {os.path.realpath("rtl")}:
        return "RTL from " + ", ".join(sorted(folders))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    edited = subprocess.run(["git", "status", "--porcelain", "--"] + sources, capture_output=True,
                            text=True).stdout.split("\n")
    edited = [line for line in edited if line.strip()]
    return f"RTL at {commit or 'an unknown commit'}" + (f" with {len(edited)} files edited" if edited else "")


# SCAN OUTPUTS
# The stitched chains drive the scan outputs, which the RTL ties low. The port becomes a plain wire in
# the copy and is left out of the reference.
def drop_output(text, port):
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(2).split(",")]
    if port not in ports:
        raise ValueError(f"the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start()] + f"module {header.group(1)} (" + ",\n    ".join(ports) + ");" + text[header.end():]
    text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: match.group(1) + "wire" + (match.group(2) or "") + f" {port};",
                          text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"the netlist declares no output {port}")
    return text


# PLANTED FAULT
# The buffer or inverter that drives the port becomes the other one, with the same threshold voltage.
def flip_driver(text, port):
    pattern = re.compile(r"^(\s*)(BUF|INV)x\w+?_(ASAP7_75t_\w+)(\s+(\S+)\s*\(\.A\([^)]*\),\s*\.Y\(" +
                         re.escape(port) + r"\)\);)", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no buffer or inverter drives {port}")
    other = "INV" if match.group(2) == "BUF" else "BUF"
    cell = f"{other}x2_{match.group(3)}"
    old_cell = text[match.start(2):match.end(3)]
    text = text[:match.start(2)] + cell + text[match.end(3):]
    return text, f"{match.group(5)} {old_cell} -> {cell} (driver of {port})"


def write_job(path, top, libraries, clocks, scan_enable, resets, reset_cycles, cloned_gates, chosen_after_reset,
              golden_x, threads, wall):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # Several clocks: glitches and crossings are left to the crossing checks.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    lines.append(f"constants: {{{scan_enable}: 0}}")
    # Reset and register options of the job
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets) + "}")
        lines.append(f"reset_cycles: {reset_cycles}")
    # The clock-tree stage copies a clock gate for every 30 registers, each copy with the original's inputs.
    if cloned_gates:
        lines.append("cloned_gates: allow")
    if chosen_after_reset:
        lines.append("unset_registers: chosen_after_reset")
    lines += [
        "hints: ['in/synth/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# NETLIST AGAINST NETLIST
# Registers pair by name and every pin of each is compared, scan pins included, so scan_en stays free and
# scan_out stays in. Under cloned_gates a real difference ends as no answer (exit 2) naming its points.
def write_netlist_job(path, top, libraries, clocks, cloned_gates, threads, wall):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths: ['in/golden.v', 'in/netlist.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if cloned_gates:
        lines.append("cloned_gates: allow")
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def record(results, name, line):
    header = "# Written by the eqcheck targets of tools/equivalence.mk: the latest run of each.\n"
    entries = []
    if os.path.exists(results):
        with open(results) as handle:
            entries = [entry for entry in handle if entry.strip() and not entry.startswith("#")
                       and entry.split()[0] != name]
    entries.append(line + "\n")
    with open(results, "w") as handle:
        handle.write(header)
        handle.writelines(entries)


def main():
    arguments = parse_arguments()
    started = arguments.started or time.time()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    synthesis = os.path.join(inputs, "synth")
    os.makedirs(inputs, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.realpath(arguments.results)), exist_ok=True)

    def finish(status, verdict, detail):
        date = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
        line = f"{arguments.name:<10} {date}  {verdict} (exit {status})  {detail}"
        record(arguments.results, arguments.name, line)
        with open(os.path.join(work, "result.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        sys.exit(status)

    needed = [arguments.libraries or os.path.join(synthesis, "synth_libraries.txt")]
    if not arguments.golden:
        needed += [os.path.join(synthesis, "synth.v"), os.path.join(synthesis, "stages", "ladder.txt")]
    for path in needed:
        if not os.path.exists(path):
            detail = f"no {path}" if arguments.golden else f"synthesis left no {path}, see {work}/synth.log"
            finish(5, "COULD NOT RUN", detail)
    for path in (arguments.netlist, arguments.golden):
        if path and not os.path.exists(path):
            finish(5, "COULD NOT RUN", f"no netlist {path}")
    with open(needed[0]) as handle:
        libraries = handle.read().split()

    # REFERENCE
    if arguments.golden:
        text, golden = read_netlist(arguments.golden)
        with open(os.path.join(inputs, "golden.v"), "w") as handle:
            handle.write(text)
    else:
        command = ["gatesyn", "ref", "--top", arguments.top, "--remove-port", arguments.scan_out,
                   "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(arguments.threads),
                   "-o", os.path.join(inputs, "ref.v")]
        for library in libraries:
            command += ["--lib", library]
        for box in filter(None, arguments.blackbox.split(",")):
            command += ["--blackbox", box]
        with open(os.path.join(work, "ref.log"), "w") as log:
            if subprocess.run(command + arguments.sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                finish(4, "JOB REFUSED", f"the reference was not written, see {work}/ref.log")

    # NETLIST COPY
    text, netlist = read_netlist(arguments.netlist)
    planted = ""
    try:
        if not arguments.golden:
            text = drop_output(text, arguments.scan_out)
        if arguments.flip:
            text, planted = flip_driver(text, arguments.flip)
    except ValueError as problem:
        finish(5, "COULD NOT RUN", f"{problem} in {netlist}")
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)

    # JOB
    if arguments.golden:
        write_netlist_job(os.path.join(work, "job.yaml"), arguments.top, libraries, arguments.clock,
                          arguments.allow_cloned_gates, arguments.threads, arguments.wall)
        same = None
    else:
        resets = []
        for item in arguments.reset:
            name, _, value = item.partition("=")
            if not name or value not in ("0", "1"):
                finish(5, "COULD NOT RUN", f"--reset takes NAME=0 or NAME=1, not {item}")
            resets.append((name, value))
        write_job(os.path.join(work, "job.yaml"), arguments.top, libraries, arguments.clock, arguments.scan_enable,
                  resets, arguments.reset_cycles, arguments.allow_cloned_gates, arguments.chosen_after_reset,
                  arguments.golden_x, arguments.threads, arguments.wall)
        same = same_file(arguments.flow_synthesis, os.path.join(synthesis, "synth.v"))

    # CHECK
    check_start = time.time()
    # The checker keeps to its budget; past that and a margin for writing its report, it is stopped.
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.wall + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = 2
    check_seconds = time.time() - check_start
    with open(os.path.join(work, "eqcheck.out")) as handle:
        output = handle.read()
    verdicts = re.findall(r"Verdict: (.*)", output)
    differences = re.findall(r"Found difference for PO: (\S+)", output)
    # Without a proof the diagnosis may list points that differ, real or not.
    points = re.search(r"points that differ[^:]*\((\d+)\): ([^\s,]+)", output)
    print(f"eqcheck.py: {verdicts[-1] if verdicts else 'no verdict, see ' + work + '/eqcheck.out'}")

    notes = [f"check {check_seconds:.0f} s, target {time.time() - started:.0f} s on {arguments.threads} threads",
             f"netlist {netlist}"]
    if arguments.golden:
        notes.append(f"against {golden}")
    else:
        notes.append(revision(arguments.sources))
    if same is not None:
        notes.append("the flow's synthesized netlist is " + ("this RTL's" if same else "not this RTL's"))
    if differences:
        notes.append("first difference at " + differences[0])
    if points and status != 0 and not differences:
        count = int(points.group(1))
        notes.append(f"points that differ: {points.group(2)}" + (f" and {count - 1} more" if count > 1 else ""))
    if planted:
        first = differences[0] if differences else (points.group(2) if points else "")
        found = status in (1, 2) and first == arguments.flip
        notes.append(f"planted: {planted}, " + ("found" if found else "not found"))
    finish(status, EXIT_WORDS.get(status, "FAILED"), "; ".join(notes))


if __name__ == "__main__":
    main()
