#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD = "+period_ns=8.138"

# The limits run has one strobe in tracking, the midamble run one in test mode, and the strobe run the core reset
# on a strobe's second edge.
STROBE = ["+test=limits"]
TEST_MODE = ["+test=midamble"]

MUTANTS = [
    {"name": "hold_stuck_0", "file": "rtl/cse_capture.sv",
     "old": "      hold_q <= detected_chip;\n", "new": "      hold_q <= 1'b0;\n", "runs": STROBE},
    {"name": "hold_stuck_1", "file": "rtl/cse_capture.sv",
     "old": "      hold_q <= detected_chip;\n", "new": "      hold_q <= 1'b1;\n", "runs": STROBE},
    {"name": "hold_from_strobe", "file": "rtl/cse_capture.sv",
     "old": "      hold_q <= detected_chip;\n", "new": "      hold_q <= strobe_q;\n", "runs": STROBE},
    {"name": "or_to_and", "file": "rtl/cse_capture.sv",
     "old": "strobe_q <= detected_chip | hold_q;", "new": "strobe_q <= detected_chip & hold_q;", "runs": STROBE},
    {"name": "hold_unused", "file": "rtl/cse_capture.sv",
     "old": "strobe_q <= detected_chip | hold_q;", "new": "strobe_q <= detected_chip;", "runs": STROBE},
    {"name": "test_mode_inverted", "file": "rtl/cse_capture.sv",
     "old": "assign hold_rst_n = rst_n & ~test_mode;", "new": "assign hold_rst_n = rst_n & test_mode;",
     "runs": STROBE},
    {"name": "test_mode_dropped", "file": "rtl/cse_capture.sv",
     "old": "assign hold_rst_n = rst_n & ~test_mode;", "new": "assign hold_rst_n = rst_n;", "runs": TEST_MODE},
    {"name": "test_mode_tied_low", "file": "rtl/olingo_cse.sv",
     "old": "    .test_mode        (test_mode),\n    .chip_shift", "new": "    .test_mode        (1'b0),\n    .chip_shift",
     "runs": TEST_MODE},
    {"name": "hold_reset_lost", "file": "rtl/cse_capture.sv",
     "old": "  always_ff @(posedge clk or negedge hold_rst_n) begin\n    if (!hold_rst_n) begin\n"
            "      hold_q <= 1'b0;\n    end else begin\n      hold_q <= detected_chip;\n    end\n  end\n",
     "new": "  always_ff @(posedge clk) begin\n    hold_q <= detected_chip;\n  end\n", "runs": TEST_MODE},
    {"name": "strobe_reset_lost", "file": "rtl/cse_capture.sv",
     "old": "      strobe_q <= 1'b0;\n      position_q <= 1'b0;\n", "new": "      position_q <= 1'b0;\n",
     "runs": ["+test=strobe"]},
    {"name": "id_revision_0", "file": "rtl/cse_pkg.sv",
     "old": "ID_VALUE = 32'h4F4C_0101;", "new": "ID_VALUE = 32'h4F4C_0100;", "runs": ["+test=registers"]},
    {"name": "id_revision_3", "file": "rtl/cse_pkg.sv",
     "old": "ID_VALUE = 32'h4F4C_0101;", "new": "ID_VALUE = 32'h4F4C_0103;", "runs": ["+test=registers"]},
]

# Not in the list: the core reset term of the hold register's reset (hold_rst_n = ~test_mode). The core reset is
# low for at least two clk edges and clears the chip shift flop at once, so the hold register loads 0 on its first
# edge anyway, and no input sequence shows the difference.


def fail(message):
    print(f"ECO MUTANTS FAIL: {message}")
    sys.exit(1)


def in_copy(name, src, copy):
    if not name.startswith(src + "/"):
        fail(f"{name} in {src}/design.json lies outside {src}")
    return str(copy / name[len(src) + 1:])


def mutate(copy, mutant):
    path = copy / mutant["file"]
    text = path.read_text()
    count = text.count(mutant["old"])
    if count != 1:
        return f"the text to change is in {mutant['file']} {count} times, not once"
    if mutant["new"] == mutant["old"]:
        return "the mutant changes no text"
    path.write_text(text.replace(mutant["old"], mutant["new"]))
    return None


# A run passes as in sign-off: its last line is BENCH PASS, with no BENCH FAIL, error or failed assertion. The
# simulator's closing report lines start with "- ".
def passed(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith("- ")]
    bad = ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed")
    return bool(lines) and lines[-1] == "BENCH PASS" and not any(word in line for line in lines for word in bad)


def trial(mutant):
    name = mutant["name"]
    copy = work / name
    shutil.rmtree(copy, ignore_errors=True)
    for folder in ["rtl", "tb"]:
        shutil.copytree(ROOT / src / folder, copy / folder)
    if "file" in mutant:
        problem = mutate(copy, mutant)
        if problem:
            return name, "error", problem

    # build as sign-off does, with the cell models of tb/cells and the kit's SRAM model
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-O2", f"-I{copy / 'rtl'}", "--top-module", design["bench"]["top"],
               "--Mdir", str(copy / "obj"), "-o", "bench",
               *map(str, sorted((copy / "tb/cells").glob("*.v"))), *map(str, sram_models),
               *[in_copy(name, src, copy) for name in design["files"] + design["bench"]["files"]]]
    with open(copy / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (copy / "obj/bench").is_file():
        return name, "error", f"the build failed, see {copy / 'build.log'}"

    # Each run stops at the bench's own watchdog; the time-out is for a simulator that never gets there.
    outcomes = []
    for plusargs in mutant["runs"]:
        log = copy / f"run.{plusargs.lstrip('+').replace(' ', ',')}.log"
        try:
            with open(log, "w") as handle:
                result = subprocess.run([str(copy / "obj/bench"), "+verilator+seed+1", *plusargs.split(), PERIOD],
                                        cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            outcome = "pass" if result.returncode == 0 and passed(log) else "fail"
        except subprocess.TimeoutExpired:
            outcome = "hang"
        outcomes.append(f"{plusargs} {outcome}")
        if outcome != "pass" and "file" in mutant:
            return name, "caught", ", ".join(outcomes)
    if "file" not in mutant:
        return name, "passes" if all(o.endswith(" pass") for o in outcomes) else "fails", ", ".join(outcomes)
    return name, "survived", ", ".join(outcomes)


parser = argparse.ArgumentParser()
parser.add_argument("--src", default="build/eco/src", help="the patched copy, from make eco-src")
parser.add_argument("--work", default="build/eco/mutants")
parser.add_argument("--jobs", type=int, default=2, help="mutants built and run at once, two threads each")
parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
parser.add_argument("--extra", help="JSON list of further mutants, with the keys of MUTANTS")
args = parser.parse_args()

# INPUTS
src = args.src.rstrip("/")
design_file = ROOT / src / "design.json"
if not design_file.is_file():
    fail(f"{design_file} is missing; make eco-src writes it")
design = json.loads(design_file.read_text())
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sram_models = [sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
for path in sram_models:
    if not path.is_file():
        fail(f"{path} is missing")
if shutil.which("verilator") is None:
    fail("verilator is not installed")
mutants = list(MUTANTS)
if args.extra:
    mutants += json.loads(Path(args.extra).read_text())
names = [mutant["name"] for mutant in mutants]
if len(set(names)) != len(names) or "unmutated" in names:
    fail("mutant names must differ from each other and from 'unmutated'")
every_run = sorted({plusargs for mutant in mutants for plusargs in mutant["runs"]})

# TRIALS
work = ROOT / args.work
work.mkdir(parents=True, exist_ok=True)
print(f"{len(mutants)} mutants of {src}, in {work}")
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    verdicts = list(pool.map(trial, [{"name": "unmutated", "runs": every_run}] + mutants))

# RESULTS
problems = 0
for name, verdict, detail in verdicts:
    good = verdict == ("passes" if name == "unmutated" else "caught")
    problems += not good
    print(f"  {'ok  ' if good else 'BAD '} {name:24s} {verdict:8s} {detail}")
caught = sum(verdict == "caught" for _, verdict, _ in verdicts)
print(f"{caught} of {len(mutants)} mutants caught, the unmutated copy {verdicts[0][1]}")
if problems:
    fail(f"{problems} of {len(verdicts)} trials not as required")
print("ECO MUTANTS PASS")
