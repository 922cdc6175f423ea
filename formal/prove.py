#!/usr/bin/env python3
"""Build one harness into an AIGER model, run an ABC engine on it and judge the answer."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"

# ABC scripts by engine name. A proof prints "Property proved", "Networks are
# equivalent", or UNSATISFIABLE after "Running CEC" where signal
# correspondence left no flop. A failure names its frame.
ENGINES = {
    # signal correspondence over a few steps, then the rest of dprove with
    # PDR as its last stage
    "scorr-dprove": "read_aiger model.aig; fold; strash; scleanup; &get; &scorr -F {frames}; &put; "
                    "print_stats; dprove -F {frames} -T {seconds} -v; write_cex -n cex.txt",
    "pdr": "read_aiger model.aig; fold; strash; scleanup; print_stats; pdr -v -T {seconds}; write_cex -n cex.txt",
    "bmc": "read_aiger model.aig; fold; strash; scleanup; print_stats; bmc3 -F {depth} -T {seconds} -v; write_cex -n cex.txt",
}


def run(command, log, cwd, environment=None, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(["nice", "-n", "19"] + command, cwd=cwd, stdout=output,
                                  stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write("\nTIMEOUT after %s s\n" % timeout)
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="folder under the work folder")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--harness", required=True, help="file in formal/harness")
    parser.add_argument("--top", required=True, help="harness module")
    parser.add_argument("--unit", action="append", default=[],
                        help="design module that the harness instantiates")
    parser.add_argument("--change", help="mutant number or caught change for the mutant copy")
    parser.add_argument("--variant", help="change that replaces the RTL itself, for a harness without a mutant copy")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the units")
    parser.add_argument("--engine", default="scorr-dprove", choices=sorted(ENGINES) + ["k-induction"])
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--depth", type=int, default=60)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--design", default="design_xip2b_90.json")
    parser.add_argument("--cut", action="append", default=[],
                        help="cells whose outputs become free inputs, as a Yosys selection")
    parser.add_argument("--define", action="append", default=[], help="macro for the harness")
    parser.add_argument("--lemmas", action="append", default=[],
                        help="word of the flops that the change touches; the others are asserted equal")
    parser.add_argument("--share", action="append", default=[],
                        help="unit instance that both copies share once its inputs are proved equal")
    arguments = parser.parse_args()

    work = arguments.work.resolve() / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    for old in ["result.txt", "model.aig", "design.il", "design_prepared.il"]:
        (work / old).unlink(missing_ok=True)

    # Sources
    design = json.loads((ROOT / arguments.design).read_text())
    sources = [str(FORMAL / "models" / "cells.sv"), str(FORMAL / "models" / "sram.sv")]
    if arguments.variant:
        variant_folder = work / "variant_rtl"
        subprocess.run([sys.executable, str(FORMAL / "mutate.py"), arguments.variant,
                        str(variant_folder), "--root", str(ROOT), "--design", arguments.design,
                        "--suffix", ""], check=True)
        sources += [str(ROOT / name) for name in design["files"] if name.endswith("_pkg.sv")]
        sources += (variant_folder / "files.f").read_text().split()
    else:
        sources += [str(ROOT / name) for name in design["files"]]
    tops = list(arguments.unit)
    if arguments.change:
        mutant_folder = work / "mutant_rtl"
        subprocess.run([sys.executable, str(FORMAL / "mutate.py"), arguments.change,
                        str(mutant_folder), "--root", str(ROOT), "--design", arguments.design],
                       check=True)
        sources += (mutant_folder / "files.f").read_text().split()
        tops += [unit + "_mutant" for unit in arguments.unit]

    # Elaboration
    slang = ["read_slang", "--single-unit", "--compat", "vcs", "--keep-hierarchy", "--ignore-timing", "--ignore-assertions",
             "-I", str(ROOT / "rtl"), "-I", str(ROOT / "rtl" / "xip2b")]
    for top in tops:
        slang += ["--top", top]
    for parameter in arguments.parameter:
        slang += ["-G", parameter]
    slang += sources
    elaborate = [
        " ".join(slang),
        "read_verilog -formal " + "".join(" -D" + name for name in arguments.define) + " "
        + str(FORMAL / "harness" / arguments.harness),
        "hierarchy -top " + arguments.top,
        "prep -top " + arguments.top,
    ] + ["cutpoint " + selection for selection in arguments.cut] + [
        "write_rtlil design.il",
    ]
    (work / "elaborate.ys").write_text("\n".join(elaborate) + "\n")
    start = time.time()
    if run(["yosys", "-q", "-l", "elaborate.log", "-s", "elaborate.ys"], work / "elaborate.out", work) != 0:
        sys.exit("%s: elaboration failed, see %s" % (arguments.name, work / "elaborate.log"))

    # One clock and one power-up for both copies
    environment = dict(os.environ, PREPARE_IN="design.il", PREPARE_OUT="design_prepared.il",
                       PREPARE_SHARE="1" if arguments.change else "0",
                       PREPARE_SHARED_UNITS=" ".join(arguments.share),
                       PREPARE_LEMMAS=" ".join(arguments.lemmas))
    if run(["yosys", "-y", str(FORMAL / "prepare.py")], work / "prepare.log", work, environment) != 0:
        sys.exit("%s: preparation failed, see %s" % (arguments.name, work / "prepare.log"))

    # Model
    if run(["yosys", "-l", "model.log", "-s", str(FORMAL / "model.ys")], work / "model.out", work) != 0:
        sys.exit("%s: model failed, see %s" % (arguments.name, work / "model.log"))
    statistics = re.findall(r"^\s+(\d+) cells$", (work / "model.log").read_text(), re.MULTILINE)

    # Engine
    if arguments.engine == "k-induction":
        # SymbiYosys with yices: a base case and an inductive step of the same
        # depth, every assertion in the hypothesis
        (work / "induction.sby").write_text("\n".join([
            "[options]", "mode prove", "depth %d" % arguments.frames, "",
            "[engines]", "smtbmc yices", "",
            "[script]", "read_rtlil design_prepared.il", "",
            "[files]", "design_prepared.il", ""]))
        code = run(["sby", "-f", "induction.sby"], work / "engine.log", work,
                   timeout=arguments.timeout + 120)
    else:
        script = ENGINES[arguments.engine].format(frames=arguments.frames, seconds=arguments.timeout,
                                                  depth=arguments.depth)
        (work / "engine.abc").write_text(script + "\n")
        code = run(["yosys-abc", "-f", "engine.abc"], work / "engine.log", work,
                   timeout=arguments.timeout + 120)
    seconds = time.time() - start
    log = (work / "engine.log").read_text()

    if re.search(r"Property proved|Networks are equivalent|Running CEC\.\s*UNSATISFIABLE|"
                 r"DONE \(PASS, rc=0\)", log):
        status = "proved"
    elif re.search(r"was asserted in frame|NOT EQUIVALENT|Output \d+ .*asserted|failed in frame|"
                   r"BMC failed|DONE \(FAIL", log):
        status = "failed"
    elif re.search(r"No output asserted in \d+ frames|No output failed in \d+ frames", log):
        status = "bounded"
    elif code is None:
        status = "timeout"
    else:
        status = "unknown"

    # Name the assertion that failed
    failed = re.search(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", log)
    if failed and (work / "model.ywa").exists():
        asserts = json.loads((work / "model.ywa").read_text())["asserts"]
        name = ".".join(asserts[int(failed.group(1))])
        labels = dict(re.findall(r"^prepare: (?:shared input|lemma) (\d+): (\S+)",
                                 (work / "prepare.log").read_text(), re.MULTILINE))
        number = re.search(r"\$(?:shared|lemma)\$assert(\d+)$", name)
        if number and "shared" in name:
            name += " (inputs of the shared unit: %s)" % labels.get(number.group(1), "?")
        elif number:
            name += " (flop pair %s)" % labels.get(number.group(1), "?")
        log += "\nFailed assertion: %s in frame %s\n" % (name, failed.group(2))

    # Waves of a short counterexample
    if failed and int(failed.group(2)) <= 60:
        (work / "trace.sby").write_text("\n".join([
            "[options]", "mode bmc", "depth %d" % (int(failed.group(2)) + 2), "",
            "[engines]", "smtbmc yices", "",
            "[script]", "read_rtlil design_prepared.il", "",
            "[files]", "design_prepared.il", ""]))
        run(["sby", "-f", "trace.sby"], work / "trace.log", work, timeout=arguments.timeout)
        trace_log = (work / "trace.log").read_text()
        log += "\n" + "\n".join(line for line in trace_log.splitlines()
                                 if re.search(r"summary: +failed assertion|counterexample trace", line))
        log += "\n"

    log = re.sub(r"\x1b\[[0-9;]*m", "", log)
    keep = [line.strip() for line in log.splitlines()
            if re.search(r"Property proved|equivalent|EQUIVALENT|asserted in frame|failed in frame|"
                         r"No output|Reached|^Invariant|^Output|Time =|i/o =|UNSATISFIABLE|Running CEC|"
                         r"summary:|DONE|Assert failed|Induction step|base case|Failed assertion|"
                         r"counterexample trace", line)]
    summary = "%s: %s on %s, %s, %.0f s, model %s cells" % (
        arguments.name, arguments.engine, arguments.change or arguments.variant or "RTL", status, seconds,
        statistics[-1] if statistics else "?")
    (work / "result.txt").write_text(summary + "\n" + "\n".join(keep[-12:]) + "\n")
    print(summary)
    for line in keep[-8:]:
        print("  " + line)

    wanted = "proved" if arguments.expect == "pass" else "failed"
    sys.exit(0 if status == wanted else 1)


if __name__ == "__main__":
    main()
