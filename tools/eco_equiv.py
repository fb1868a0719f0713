#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from fnmatch import fnmatchcase
from pathlib import Path

from equiv_job import remove_output

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_S?[LR]$")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
KIND = re.compile(r"\$_[A-Z0-9_]+_$")

# exit codes apart from those of Python and argparse, so that a crash is never taken for a refusal
REFUSED, NO_DIFFERENCE, NO_ANSWER = 10, 11, 12


def fail(message, code=NO_ANSWER):
    print(f"eco_equiv: {message}")
    sys.exit(code)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def bypass_latches(text, pattern):
    # the lockup latches sit on the scan path alone, which scan_en held low never selects
    assigns = []

    def bypass(match):
        if not (fnmatchcase(match.group(2), pattern) and match.group(1).startswith("DLL")):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        assigns.append(f" assign {pins['Q']} = {pins['D']};\n")
        return ""

    text = re.sub(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);\n", bypass, text, flags=re.M | re.S)
    if assigns:
        position = text.rindex("endmodule")
        text = text[:position] + "".join(assigns) + text[position:]
    return text, len(assigns)


def pair_names(text, side):
    # Synthesis tags every register with its kind ($_DFF_P_, $_SDFF_PP0_ ..), which changes when the
    # logic in front of the register changes. The tag is taken off so that registers pair by RTL name.
    registers = {}
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))

    def rename(match):
        cell, name = match.group(2), match.group(4)
        if not SEQUENTIAL.match(cell):
            return match.group(0)
        plain = name.lstrip("\\")
        register = KIND.sub("", plain)
        if register in registers:
            fail(f"two registers of the {side} are named {register}")
        registers[register] = {"instance": plain, "cell": cell}
        escaped = "\\" + register if name.startswith("\\") else register
        if register != plain and escaped in wires:
            fail(f"register {plain} of the {side} would take the name of a wire")
        return match.group(1) + cell + match.group(3) + escaped + " " + match.group(5).lstrip()

    text = INSTANCE.sub(rename, text)
    return text, registers


def swap_pins(text, cell, first, second):
    match = re.search(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no instance of {cell} to swap pins on")
    instance = match.group(0)
    nets = {}
    for pin in (first, second):
        found = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", instance)
        if not found:
            fail(f"{match.group(1)} has no pin {pin}")
        nets[pin] = found.group(1)
    if nets[first] == nets[second]:
        fail(f"pins {first} and {second} of {match.group(1)} share a net")
    swapped = re.sub(rf"\.({first}|{second})\(\s*[^()]*?\s*\)",
                     lambda pin: f".{pin.group(1)}({nets[second] if pin.group(1) == first else nets[first]})", instance)
    print(f"eco_equiv: swapped {first} ({nets[first]}) and {second} ({nets[second]}) of {match.group(1)} ({cell})")
    return text[:match.start()] + swapped + text[match.end():]


def cut_registers(text, names, top):
    # each listed register takes its data from an input of its own, the same on both sides, so that a
    # proof of the rest can end as equivalent
    ports = []
    for index, name in enumerate(names):
        names_in_text = re.escape("\\" + name) + "|" + re.escape(name)
        match = re.search(rf"^\s*\w+\s+(?:{names_in_text})\s*\((.*?)\);", text, re.M | re.S)
        if not match or not re.search(r"\.D\(", match.group(1)):
            fail(f"no register {name} with a D pin to cut")
        port = f"eco_cut_{index}"
        instance = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({port})", match.group(0))
        text = text[:match.start()] + instance + text[match.end():]
        ports.append(port)
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    declarations = "".join(f"\n input {port};" for port in ports)
    return (text[:header.end(1)] + "".join(f",\n    {port}" for port in ports) + text[header.end(1):header.end()]
            + declarations + text[header.end():])


def prepare(path, side, args):
    if not Path(path).is_file():
        fail(f"no {side} netlist {path}")
    text = Path(path).read_text()
    for port in args.remove_port:
        text = remove_output(text, args.top, port)
    text, bypassed = bypass_latches(text, args.bypass_latch) if args.bypass_latch else (text, 0)
    text, registers = pair_names(text, side)
    if side == "candidate" and args.swap_pins:
        text = swap_pins(text, *args.swap_pins.split(":"))
    cut = ""
    if args.cut:
        names = Path(args.cut).read_text().split()
        if not names:
            fail(f"{args.cut} lists no register")
        text = cut_registers(text, names, args.top)
        cut = f", {len(names)} cut"
    print(f"eco_equiv: {side} {path}: {len(registers)} registers{cut}, {bypassed} lockup latches bypassed")
    return text, registers


def job(args):
    design = json.loads(Path(args.design).read_text())
    args.top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # eqcheck refuses inputs in its working folder or behind a symbolic link
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "eqcheck.log", "eqcheck.out", "eqcheck.exit", "report.json", "registers.json",
                  "differing.txt", "registers.txt", "registers.tsv"):
        (work / stale).unlink(missing_ok=True)

    golden, golden_registers = prepare(args.golden, "golden", args)
    candidate, candidate_registers = prepare(args.candidate, "candidate", args)
    (inputs / "golden.v").write_text(golden)
    (inputs / "candidate.v").write_text(candidate)
    (work / "registers.json").write_text(json.dumps({"golden": golden_registers, "candidate": candidate_registers}))

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib)}",
        "registers: paired",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"max_reported_differences: {args.max_differences}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eco_equiv: {Path(args.work) / 'job.yaml'}")


def differing_points(work):
    exit_file = work / "eqcheck.exit"
    report_file = work / "report.json"
    if not exit_file.is_file():
        fail("eqcheck did not run")
    status = int(exit_file.read_text().strip() or -1)
    if not report_file.is_file():
        fail(f"eqcheck exit {status} without a report")
    report = json.loads(report_file.read_text())
    wall = report.get("resources", {}).get("wall_s")
    budget = report.get("budgets", {}).get("wall_s")
    print(f"eco_equiv: eqcheck {report.get('verdict')} (exit {status}) in {wall:.1f} s of a {budget} s budget"
          if wall is not None else f"eco_equiv: eqcheck {report.get('verdict')} (exit {status})")
    if status != report.get("exit_code"):
        fail(f"eqcheck exit {status}, but the report gives {report.get('exit_code')}")
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return []
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"no answer: {report.get('why') or 'see eqcheck.log'}")

    # A run under load can end its search or its diagnosis sweep early: it then flags the list as cut
    # short or leaves points undecided. The points that it lists as differing are decided all the same,
    # and the run that follows with those registers cut proves that nothing else differs, so such a list
    # is kept and marked as open.
    comparison = report["comparison"]
    diagnosis = report.get("diagnosis") or {}
    gaps = []
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        gaps.append(f"{comparison['compare_points_comparable'] - comparison['compare_points_compared']} compare points not compared")
    if comparison["differences_truncated"] or comparison["differences_found"] != len(comparison["differences"]):
        gaps.append(f"the list of {len(comparison['differences'])} differences is flagged as cut short")
    if wall is not None and budget and wall >= budget:
        gaps.append("the wall budget ran out")
    if "failing" not in diagnosis:
        fail("the report has no sweep of the points that differ")
    if diagnosis.get("undecided") or diagnosis.get("open"):
        gaps.append(f"{diagnosis.get('undecided') or len(diagnosis['open'])} compare points are not decided")
    if diagnosis.get("unmatched"):
        fail("registers without partner: " + ", ".join(item["register"] for item in diagnosis["unmatched"]))
    for design in report["designs"]:
        points = design["compare_points"]
        left = points["one_sided"] + points["open"] + points["broken"] + sum(points["skipped"].values())
        if left:
            fail(f"{left} compare points of the {design['role']} are one-sided, open, broken or skipped")
    listed = {(item["golden"], item["candidate"]) for item in comparison["differences"]}
    swept = {(item["golden"], item["candidate"]) for item in diagnosis["failing"]}
    if not gaps and (listed != swept or diagnosis.get("failing_found") != len(swept)):
        fail(f"the report lists {len(listed)} differences, and its sweep {diagnosis.get('failing_found')}")
    if not listed | swept:
        fail("not equivalent, but no difference is listed")
    for gap in gaps:
        print(f"eco_equiv: open: {gap}; only the run with the listed registers cut can close the list")
    return sorted(listed | swept)


def judge(args):
    work = Path(args.work).resolve()
    points = differing_points(work)
    if args.equivalent:
        if points:
            print(f"eco_equiv: {len(points)} points differ once the registers are cut:")
            for golden, _ in points:
                print(f"  {golden}")
            sys.exit(REFUSED)
        print("eco_equiv: equal apart from the registers cut")
        return
    registers = json.loads((work / "registers.json").read_text())
    if not points:
        fail("the netlists are equivalent, so the change is missing", NO_DIFFERENCE)

    # every point that differs has to be the data input of one register, paired by name
    changed = []
    others = []
    for golden, candidate in points:
        name, _, kind = golden.rpartition(":")
        register = registers["golden"].get(name)
        if kind != "data" or golden != candidate or not register or name not in registers["candidate"]:
            others.append(golden if golden == candidate else f"{golden} (candidate {candidate})")
            continue
        if args.allow and not any(fnmatchcase(name, pattern) for pattern in args.allow):
            others.append(golden)
            continue
        changed.append(name)

    if changed:
        print(f"eco_equiv: {len(changed)} registers differ: {', '.join(changed)}")
    if others:
        print(f"eco_equiv: {len(others)} points differ that are not "
              + ("allowed registers" if args.allow else "registers") + ":")
        for point in others:
            print(f"  {point}")
        sys.exit(REFUSED)

    (work / "differing.txt").write_text("".join(name + "\n" for name in changed))
    (work / "registers.txt").write_text("".join(registers["golden"][name]["instance"] + "\n" for name in changed))
    with open(work / "registers.tsv", "w") as table:
        table.write("register\trelease instance\tcandidate instance\n")
        for name in changed:
            table.write(f"{name}\t{registers['golden'][name]['instance']}\t{registers['candidate'][name]['instance']}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("job")
    setup.add_argument("--design", required=True)
    setup.add_argument("--golden", required=True)
    setup.add_argument("--candidate", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--lib", action="append", default=[])
    setup.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    setup.add_argument("--remove-port", action="append", default=[])
    setup.add_argument("--bypass-latch", metavar="PATTERN")
    setup.add_argument("--swap-pins", metavar="CELL:PIN:PIN")
    setup.add_argument("--cut", metavar="FILE")
    setup.add_argument("--threads", type=int, default=4)
    setup.add_argument("--budget", type=int, default=300)
    setup.add_argument("--max-differences", type=int, default=1000)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--allow", action="append", default=[], metavar="PATTERN")
    verdict.add_argument("--equivalent", action="store_true")

    args = parser.parse_args()
    try:
        if args.command == "job":
            job(args)
        else:
            judge(args)
    except (KeyError, TypeError, ValueError, OSError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
