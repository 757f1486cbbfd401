#!/usr/bin/env python3
# ==============================================================================
# eco_mutants.py                Mutants of the grade register's new logic
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ganga_eq_model as m  # noqa: E402

TOP_FILE = "ganga_eq.sv"
REGFILE_FILE = "ring_regfile.sv"
BENCH_TOP = "ganga_eq_tb"
BENCH_FILES = ["tb/ganga_eq_tb.sv"]
RUN_SECONDS = 600

# Mutants whose change cannot reach a port of the block, each with its
# reason. They are reported as equivalent and do not fail the run.
EQUIVALENT = {
    "hit_ignore_3": "0x0007 also hits, but the register branch ahead of the GRADE branch takes it",
    "rdata_always_value": "the ring node replaces the data bytes of a read alone, so a write's read data is dropped",
    "order_grade_first": "grade_hit and register_hit are never high together, so the order of the two branches "
                         "changes nothing",
}


def fail(message):
    print(f"eco-mutants: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Mutant definitions
# ------------------------------------------------------------------------------

class Mutant:

    def __init__(self, name, file, pattern, rewrite, change, value=None):
        self.name = name
        self.file = file
        self.pattern = re.compile(pattern, re.S)
        self.rewrite = rewrite
        self.change = change
        self.value = value

    def apply(self, text):
        matches = list(self.pattern.finditer(text))
        if len(matches) != 1:
            raise ValueError(f"{self.name}: {len(matches)} matches in {self.file}, expected 1")
        match = matches[0]
        mutated = text[:match.start()] + self.rewrite(match) + text[match.end():]
        if mutated == text:
            raise ValueError(f"{self.name}: the change leaves {self.file} as it is")
        line = next(number for number, (old, new)
                    in enumerate(zip(text.splitlines(), mutated.splitlines()), 1) if old != new)
        return mutated, line


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        raise ValueError(f"{name}: '{old}' occurs {text.count(old)} times in '{text}'")
    return text.replace(old, new)


VALUE = r"(?P<head>localparam\s+logic\s+\[31:0\]\s+GRADE_VALUE\s*=\s*)(?P<body>\{[^;]*\})\s*;"
PERIOD = r"(?P<head>localparam\s+int\s+GRADE_PERIOD\s*=\s*)(?P<body>[^;]*);"
ADDRESS = r"(?P<head>localparam\s+logic\s+\[15:0\]\s+GRADE_ADDRESS\s*=\s*)(?P<body>16'h[0-9A-Fa-f_]+)\s*;"
HIT = r"(?P<head>assign\s+grade_hit\s*=\s*)(?P<body>[^;]*);"
BRANCH = r"(?P<head>end else if \(grade_hit\) begin\n)(?P<body>.*?)(?P<tail>\n[ \t]*end else if)"
CHAIN = (r"(?P<indent>[ \t]*)if \((?P<c1>!cache_write && register_hit)\) begin\n(?P<b1>.*?)\n"
         r"[ \t]*end else if \((?P<c2>grade_hit)\) begin\n(?P<b2>.*?)\n"
         r"[ \t]*end else if \((?P<c3>!cache_write && !train_hit && !tap_hit)\) begin\n(?P<b3>.*?)\n"
         r"[ \t]*end\n")


def period_value(lanes, period):
    return (m.grade_value(lanes) & ~0x3F00) | ((period & 0x3F) << 8)


def value_mutants():
    mutants = []
    for bit in range(32):
        mask = 1 << bit
        mutants.append(Mutant(
            f"value_{bit}_0", TOP_FILE, VALUE,
            lambda match, mask=mask: f"{match['head']}({match['body']} & 32'h{~mask & 0xFFFFFFFF:08X});",
            f"GRADE_VALUE bit {bit} stuck at 0",
            lambda lanes, mask=mask: m.grade_value(lanes) & ~mask))
        mutants.append(Mutant(
            f"value_{bit}_1", TOP_FILE, VALUE,
            lambda match, mask=mask: f"{match['head']}({match['body']} | 32'h{mask:08X});",
            f"GRADE_VALUE bit {bit} stuck at 1",
            lambda lanes, mask=mask: m.grade_value(lanes) | mask))
    mutants.append(Mutant(
        "period_floor", TOP_FILE, PERIOD,
        lambda match: match["head"] + replace_once(match["body"], "(128 + LANES - 1)", "128", "period_floor") + ";",
        "GRADE_PERIOD rounds 128 / LANES down",
        lambda lanes: period_value(lanes, 128 // lanes + 4)))
    mutants.append(Mutant(
        "period_plus_one", TOP_FILE, PERIOD,
        lambda match: match["head"] + replace_once(match["body"], "LANES - 1", "LANES", "period_plus_one") + ";",
        "GRADE_PERIOD takes (128 + LANES) / LANES",
        lambda lanes: period_value(lanes, (128 + lanes) // lanes + 4)))
    return mutants


def address_mutants():
    return [Mutant(f"address_{bit}", REGFILE_FILE, ADDRESS,
                   lambda match, bit=bit: f"{match['head']}({match['body']} ^ 16'h{1 << bit:04X});",
                   f"GRADE_ADDRESS bit {bit} inverted")
            for bit in range(16)]


def hit_mutants():
    mutants = [
        Mutant("hit_inverted", REGFILE_FILE, HIT,
               lambda match: match["head"] + replace_once(match["body"], "==", "!=", "hit_inverted") + ";",
               "grade_hit compare inverted"),
        Mutant("hit_stuck_0", REGFILE_FILE, HIT, lambda match: match["head"] + "1'b0;", "grade_hit stuck at 0"),
        Mutant("hit_stuck_1", REGFILE_FILE, HIT, lambda match: match["head"] + "1'b1;", "grade_hit stuck at 1"),
    ]
    for bit in range(16):
        mask = f"16'h{1 << bit:04X}"
        mutants.append(Mutant(
            f"hit_ignore_{bit}", REGFILE_FILE, HIT,
            lambda match, mask=mask: f"{match['head']}(bus_addr | {mask}) == (GRADE_ADDRESS | {mask});",
            f"grade_hit ignores address bit {bit}"))
    return mutants


def branch_change(old, new, name):
    def rewrite(match):
        body = match["body"]
        found = re.findall(old, body)
        if len(found) != 1:
            raise ValueError(f"{name}: '{old}' occurs {len(found)} times in the GRADE branch")
        return match["head"] + re.sub(old, new, body) + match["tail"]
    return rewrite


def branch_mutants():
    rdata = r"answer_rdata\s*=\s*bus_write \? 32'd0 : GRADE_VALUE;"
    return [
        Mutant("answer_0", REGFILE_FILE, BRANCH, branch_change(r"\banswer\s*=\s*1'b1;", "answer = 1'b0;", "answer_0"),
               "answer stuck at 0 in the GRADE branch"),
        Mutant("answer_ok_0", REGFILE_FILE, BRANCH,
               branch_change(r"answer_ok\s*=\s*1'b1;", "answer_ok = 1'b0;", "answer_ok_0"),
               "answer_ok stuck at 0 in the GRADE branch"),
        Mutant("rdata_choice_inverted", REGFILE_FILE, BRANCH,
               branch_change(rdata, "answer_rdata = !bus_write ? 32'd0 : GRADE_VALUE;", "rdata_choice_inverted"),
               "read data choice inverted (value on a write, 0 on a read)"),
        Mutant("rdata_always_0", REGFILE_FILE, BRANCH,
               branch_change(rdata, "answer_rdata = 32'd0;", "rdata_always_0"),
               "read data 0 on a read as on a write"),
        Mutant("rdata_always_value", REGFILE_FILE, BRANCH,
               branch_change(rdata, "answer_rdata = GRADE_VALUE;", "rdata_always_value"),
               "read data GRADE_VALUE on a write as on a read"),
    ]


def reorder(order):
    def rewrite(match):
        indent = match["indent"]
        branches = [(match[f"c{i}"], match[f"b{i}"]) for i in order]
        text = ""
        for index, (condition, body) in enumerate(branches):
            text += f"{indent}if ({condition}) begin\n" if index == 0 else f"{indent}end else if ({condition}) begin\n"
            text += body + "\n"
        return text + f"{indent}end\n"
    return rewrite


def order_mutants():
    return [
        Mutant("order_grade_first", REGFILE_FILE, CHAIN, reorder((2, 1, 3)),
               "GRADE branch ahead of the register branch and its cache_write term"),
        Mutant("order_grade_last", REGFILE_FILE, CHAIN, reorder((1, 3, 2)),
               "GRADE branch behind the unmapped-address branch"),
    ]


def all_mutants():
    return value_mutants() + address_mutants() + hit_mutants() + branch_mutants() + order_mutants()


# ------------------------------------------------------------------------------
# Design and simulators
# ------------------------------------------------------------------------------

class Grade:

    def __init__(self, name, path):
        self.name = name
        self.path = path
        if not os.path.exists(os.path.join(ROOT, path)):
            fail(f"no design description {path}")
        design = json.load(open(os.path.join(ROOT, path)))
        self.files = design["files"]
        self.defines = design["defines"]
        self.period_ns = design["clocks"][0]["period_ns"]
        lanes = [int(define.split("=")[1]) for define in self.defines if define.startswith("GANGA_EQ_LANES=")]
        if len(lanes) != 1:
            fail(f"{path} sets GANGA_EQ_LANES {len(lanes)} times")
        self.lanes = lanes[0]

    def sources(self, rtl_from, rtl_to):
        sources = []
        for path in self.files:
            if not path.startswith(rtl_from + "/"):
                fail(f"{path} of grade {self.name} lies outside {rtl_from}")
            sources.append(os.path.join(rtl_to, path[len(rtl_from) + 1:]))
        return sources


class Simulator:

    def __init__(self, name, args):
        self.name = name
        self.args = args

    def build(self, grade, sources, folder):
        """Returns a command that runs a case, or None with the build log."""
        os.makedirs(folder, exist_ok=True)
        models = [os.path.abspath(path) for path in self.args.models]
        files = models + [os.path.abspath(path) for path in sources] + \
            [os.path.join(ROOT, path) for path in BENCH_FILES]
        if self.name == "simulator":
            file_list = os.path.join(folder, "files.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join([f"-D{define}" for define in grade.defines] + files) + "\n")
            return shlex.split(self.args.simulate.format(files=file_list, top=BENCH_TOP)), None
        work = os.path.join(folder, "verilator")
        log = os.path.join(folder, "verilator_build.log")
        command = ["verilator", "--binary", "--timing", "-j", str(self.args.threads), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "-MAKEFLAGS", self.args.cxx_flags, "--top-module", BENCH_TOP, "-Mdir", work, "-o", "bench"]
        command += [f"-D{define}" for define in grade.defines] + files
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            return None, log
        return [os.path.join(work, "bench"), "+verilator+seed+1"], None


def run_case(command, grade, case, log):
    """Runs one case from the project's root and gives pass, fail or error
    with the first failure. A run whose bench never started is an error."""
    full = command + [f"+test={case}", f"+period_ns={grade.period_ns:g}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(full, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "fail", f"no end after {RUN_SECONDS} s"
    except FileNotFoundError as error:
        return "error", f"simulator not found: {error}"
    lines = open(log, errors="replace").read().splitlines()
    if not any(line.startswith(f"test={case}: ") for line in lines):
        return "error", f"the bench did not start, see {os.path.relpath(log, ROOT)}"
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "ERROR:", "%Error", "%Fatal"))]
    if failures:
        return "fail", failures[0]
    if status != 0:
        return "fail", f"exit status {status}"
    if "BENCH PASS" not in lines:
        return "fail", "no BENCH PASS"
    return "pass", ""


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def copy_rtl(source, target, mutant=None):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(source, name), target)
    if mutant is None:
        return None
    path = os.path.join(target, mutant.file)
    text, line = mutant.apply(open(path).read())
    with open(path, "w") as handle:
        handle.write(text)
    return line


def cases_of(grade, args):
    return [case.replace("GRADE", grade.name) for case in args.cases]


def judge(simulator, grade, sources, folder, cases):
    command, build_log = simulator.build(grade, sources, folder)
    if command is None:
        return "error", "", f"build failed, see {build_log}"
    verdict = ("survived", "", "")
    for case in cases:
        status, failure = run_case(command, grade, case, os.path.join(folder, f"{simulator.name}_{case}.log"))
        if status != "pass":
            verdict = ("error" if status == "error" else "killed", case, failure)
            break

    # A Verilator build takes about 170 MB, so only its log is kept.
    shutil.rmtree(os.path.join(folder, "verilator"), ignore_errors=True)
    return verdict


def mutation_run(args):
    rtl = os.path.relpath(os.path.abspath(args.rtl), ROOT)
    if not os.path.isdir(os.path.join(ROOT, rtl)):
        fail(f"no patched RTL in {rtl}, run make eco-rtl first")
    grades = [Grade(name, f"designs/eco_{name}.json") for name in args.grades]
    simulators = [Simulator("simulator", args)] + ([Simulator("verilator", args)] if args.verilator else [])
    mutants = all_mutants()
    if args.only:
        mutants = [mutant for mutant in mutants if any(re.fullmatch(pattern, mutant.name) for pattern in args.only)]
        if not mutants:
            fail(f"no mutant matches {' '.join(args.only)}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    rows = []
    errors = 0

    # unmutated copy
    for grade in grades:
        folder = os.path.join(out, grade.name, "rtl")
        copy_rtl(os.path.join(ROOT, rtl), os.path.join(folder, "src"))
        sources = grade.sources(rtl, os.path.join(folder, "src"))
        for simulator in simulators:
            verdict, case, failure = judge(simulator, grade, sources, folder, cases_of(grade, args))
            print(f"{grade.name:7s}  {'rtl':22s}  {simulator.name:9s}  "
                  f"{'pass' if verdict == 'survived' else 'FAIL ' + case + ': ' + failure}")
            if verdict != "survived":
                fail(f"the unmutated copy fails in {grade.name} ({simulator.name}), so no mutant can be judged")

    # mutants
    for grade in grades:
        for mutant in mutants:
            unchanged = mutant.value is not None and mutant.value(grade.lanes) == m.grade_value(grade.lanes)
            folder = os.path.join(out, grade.name, mutant.name)
            try:
                line = copy_rtl(os.path.join(ROOT, rtl), os.path.join(folder, "src"), mutant)
            except ValueError as error:
                fail(str(error))
            sources = grade.sources(rtl, os.path.join(folder, "src"))
            verdict, case, failure = judge(simulators[0], grade, sources, folder, cases_of(grade, args))
            checked_by = simulators[0].name

            # Verilator, the bench's simulator at sign-off, sees each build
            # that the four-state simulator left alive.
            if verdict == "survived" and not unchanged and len(simulators) > 1:
                verdict, case, failure = judge(simulators[1], grade, sources, folder, cases_of(grade, args))
                checked_by += " and " + simulators[1].name
            if verdict == "error":
                errors += 1
            elif unchanged and verdict == "survived":
                verdict = "no change"
                failure = f"GRADE reads {m.grade_value(grade.lanes):08x} as in the RTL"
            elif unchanged:
                verdict = "changed"
                failure = "expected to leave GRADE as it is: " + failure
            elif verdict == "survived" and mutant.name in EQUIVALENT:
                verdict = "equivalent"
                failure = EQUIVALENT[mutant.name] + f" ({checked_by})"
            elif verdict == "killed" and checked_by != simulators[0].name:
                failure = f"{simulators[1].name} alone: {failure}"
            rows.append((mutant.name, grade.name, mutant.file, str(line), mutant.change, verdict, case, failure))
            print(f"{grade.name:7s}  {mutant.name:22s}  {verdict:9s}  {case}  {failure}")

    # results
    with open(os.path.join(out, "results.tsv"), "w") as handle:
        handle.write("mutant\tgrade\tfile\tline\tchange\tverdict\tcase\tfirst failure or reason\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    judged = [row for row in rows if row[5] != "no change"]
    survivors = [row for row in judged if row[5] not in ("killed", "equivalent", "changed")]
    errors += sum(row[5] == "changed" for row in rows)
    for grade in grades:
        own = [row for row in judged if row[1] == grade.name]
        print(f"{grade.name}: {len(own)} mutants run, {sum(row[5] == 'killed' for row in own)} killed, "
              f"{sum(row[5] == 'equivalent' for row in own)} equivalent, "
              f"{sum(row[5] not in ('killed', 'equivalent') for row in own)} survived or failed, "
              f"{sum(row[1] == grade.name and row[5] == 'no change' for row in rows)} with no change at this grade")
    print(f"results in {os.path.relpath(os.path.join(out, 'results.tsv'), ROOT)}")
    if errors:
        fail(f"{errors} mutants failed to build or changed GRADE where no change was expected")
    if survivors:
        fail(f"{len(survivors)} mutants survive: " + ", ".join(f"{row[0]} ({row[1]})" for row in survivors))
    print("eco-mutants: every mutant of the grade register is killed or argued equivalent")
    return 0


# ------------------------------------------------------------------------------
# Single case
# ------------------------------------------------------------------------------

def case_run(args):
    grade = Grade(os.path.splitext(os.path.basename(args.design))[0], args.design)
    folder = os.path.abspath(os.path.join(args.out, f"{grade.name}_{args.case}"))
    simulators = [Simulator("simulator", args)] + ([Simulator("verilator", args)] if args.verilator else [])
    status = 0
    for simulator in simulators:
        verdict, _, failure = judge(simulator, grade, [os.path.join(ROOT, path) for path in grade.files],
                                    folder, [args.case])
        log = os.path.relpath(os.path.join(folder, f"{simulator.name}_{args.case}.log"), ROOT)
        if verdict == "error":
            print(f"{args.case} on {args.design} ({simulator.name}): {failure}")
            status = 1
        elif args.expect_fail is None:
            print(f"{args.case} on {args.design} ({simulator.name}): {'pass' if verdict == 'survived' else failure}")
            status |= verdict != "survived"
        elif verdict == "survived":
            print(f"{args.case} on {args.design} ({simulator.name}): passed, expected a failure, see {log}")
            status = 1
        elif args.expect_fail not in open(os.path.join(ROOT, log), errors="replace").read():
            print(f"{args.case} on {args.design} ({simulator.name}): failed without '{args.expect_fail}', see {log}")
            status = 1
        else:
            print(f"{args.case} on {args.design} ({simulator.name}): refused, {failure}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Mutants of the grade register's new logic.")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models of the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", action="store_true",
                        help="also run in Verilator the unmutated copies, the survivors and single cases")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cxx-flags", default="OPT_GLOBAL=-O0 OPT_FAST=-O0 OPT_SLOW=-O0")
    commands = parser.add_subparsers(dest="command", required=True)
    mutation = commands.add_parser("run", help="build and judge every mutant")
    mutation.add_argument("--rtl", default="build/eco/rtl")
    mutation.add_argument("--grades", nargs="+", default=["lanes4", "lanes6"])
    mutation.add_argument("--cases", nargs="+", default=["grade_GRADE", "ring"],
                          help="cases run in turn until one fails, GRADE standing for the grade's name")
    mutation.add_argument("--only", nargs="+", help="mutant names, as regular expressions")
    single = commands.add_parser("case", help="run one case on a design description")
    single.add_argument("--design", required=True)
    single.add_argument("--case", required=True)
    single.add_argument("--expect-fail", help="text of the failure that the run must show")
    args = parser.parse_args()
    if args.command == "run":
        return mutation_run(args)
    return case_run(args)


if __name__ == "__main__":
    sys.exit(main())
