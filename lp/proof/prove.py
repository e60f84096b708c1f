#!/usr/bin/env python3
# ============================================================================
# prove.py : release 1.3 delay lines against release 1.1
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROOF      = os.path.dirname(os.path.abspath(__file__))

ENGINE           = "smtbmc yices"
INDUCTION_ENGINE = "smtbmc --syn yices"
TIMEOUT          = 240

# ============================================================================
# Jobs
# ============================================================================

# Each unit is compared with release 1.1's own at its ports, in the
# functional mode (scan_en = 0). The clock gate cell is modelled by
# icg_model.v, a latch that is open while CLK is low followed by an AND,
# which is the cell's function, so a gated flop sees the edges that the cell
# lets through. The proof runs with the clock as a signal (multiclock), two
# proof steps to a clock cycle. A bmc job is a bounded check over the given
# number of cycles from the start, more than the unit's depth. A prove job
# sets the miter's INVARIANTS, which tie the ring's words or rows to the
# reference's stages by the pointer, and proves them and the outputs by
# k-induction, so its result holds for any number of cycles. Its cycles are
# the base case, long enough for every wrong copy to fail there.
#
# The induction jobs synthesize the model to gates before the solver
# (--syn), because yices did not finish the phase delay's induction step on
# the word-level model within the time-out.
#
# The data are narrowed to keep each job within two minutes. Every bit of a
# phase word takes the same path, selected by the pointer and the tap alone,
# so two bits stand for PHASE_W. The window's angles are alike and
# independent but for the shared pointer and valid line, so two angles at
# the design's SUM_W stand for N_ANGLES. At the design's widths the phase
# delay took more than four minutes for 50 cycles, and the synthesis of the
# window's induction model alone more than two minutes.
NARROW = {
    "cpr_phase_delay": {"PHASE_W": 2},
    "cpr_window":      {"N_ANGLES": 2},
}

UNITS = {
    "cpr_phase_delay": "phase_delay_miter",
    "cpr_window":      "window_miter",
}

# Miter wires that the invariants read, and the flattened register or wire
# of either unit that drives each
PROBES = {
    "cpr_phase_delay": {
        "reference_line":      "u_reference.line",
        "reference_tap_early": "u_reference.tap_early",
        "reference_tap":       "u_reference.tap",
        "ring_line":           "u_ring.line",
        "ring_write_pointer":  "u_ring.write_pointer",
        "ring_tap_early":      "u_ring.tap_early",
        "ring_tap":            "u_ring.tap",
    },
    "cpr_window": {
        "reference_history":       "u_reference.history",
        "reference_valid_history": "u_reference.valid_history",
        "ring_history":            "u_ring.history",
        "ring_pointer":            "u_ring.pointer",
        "ring_valid_history":      "u_ring.valid_history",
    },
}

JOBS = [
    {"name": "phase_delay_bmc",   "unit": "cpr_phase_delay", "mode": "bmc",   "cycles": 50},
    {"name": "window_bmc",        "unit": "cpr_window",      "mode": "bmc",   "cycles": 24},
    {"name": "phase_delay_prove", "unit": "cpr_phase_delay", "mode": "prove", "cycles": 6},
    {"name": "window_prove",      "unit": "cpr_window",      "mode": "prove", "cycles": 12},
]

# Wrong copies for --bad, one edit of the patched unit each. Every job of the
# unit must fail on each of them.
BAD = {
    "cpr_phase_delay": [
        {
            "name":     "read_off_by_one",
            "original": "{1'b0, write_pointer} + {1'b0, tap}",
            "edited":   "{1'b0, write_pointer} + {1'b0, tap} + 7'd1",
        },
        {
            "name":     "wrong_group_gate",
            "original": ".enable      (write_pointer[5:3] == GROUP)",
            "edited":   ".enable      (write_pointer[5:3] == GROUP + 3'd1)",
        },
    ],
    "cpr_window": [
        {
            "name":     "row_at_wrong_pointer",
            "original": ".enable      (!rst_n || pointer == INDEX)",
            "edited":   ".enable      (!rst_n || pointer == INDEX + 3'd1)",
        },
        {
            "name":     "row_kept_in_reset",
            "original": ".enable      (!rst_n || pointer == INDEX)",
            "edited":   ".enable      (pointer == INDEX)",
        },
    ],
}


# ============================================================================
# Sources
# ============================================================================

def parameter(text, name):
    match = re.search(rf"parameter\s+{name}\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit(f"parameter {name} not found in slioch_cpr.v")
    return int(match.group(1))


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Release 1.1's sources with the patch applied, in the output folder
def patched_copy(base, patch, output):
    copy = os.path.join(output, "src")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(base, "rtl"), os.path.join(copy, "rtl"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=handle,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{patch} does not apply to {base}:\n{result.stdout}")
    return copy


def reference_unit(base, unit, folder):
    with open(os.path.join(base, "rtl", unit + ".v")) as handle:
        text = handle.read()
    text, count = re.subn(rf"\bmodule\s+{unit}\b", f"module {unit}_ref", text)
    if count != 1:
        raise SystemExit(f"module {unit} not found in release 1.1's {unit}.v")
    return write(folder, unit + "_ref.v", text)


def new_unit(copy, unit, folder, bad):
    with open(os.path.join(copy, "rtl", unit + ".v")) as handle:
        text = handle.read()
    if bad:
        if text.count(bad["original"]) != 1:
            raise SystemExit(f"{unit}.v: '{bad['original']}' is not found exactly once")
        text = text.replace(bad["original"], bad["edited"])
    return write(folder, unit + ".v", text)


# ============================================================================
# One job
# ============================================================================

def engine(job):
    return INDUCTION_ENGINE if job["mode"] == "prove" else ENGINE


def sby_file(job, folder, base, copy, bad, settings):
    unit = job["unit"]
    miter = UNITS[unit]
    sources = [
        os.path.join(PROOF, "icg_model.v"),
        os.path.join(copy, "rtl", "cpr_clock_gate.v"),
        reference_unit(base, unit, folder),
        new_unit(copy, unit, folder, bad),
        os.path.join(PROOF, miter + ".sv"),
    ]
    reads = "\n".join(f"read -formal {os.path.basename(source)}" for source in sources)
    files = "\n".join(os.path.abspath(source) for source in sources)
    values = dict(settings[unit], INVARIANTS=int(job["mode"] == "prove"))
    chparams = "\n".join(f"chparam -set {name} {value} {miter}" for name, value in values.items())
    probes = "\n".join(f"connect -set {wire} {target}" for wire, target in PROBES[unit].items())
    text = f"""[options]
mode {job["mode"]}
depth {2 * job["cycles"] + 1}
multiclock on
timeout {TIMEOUT}

[engines]
{engine(job)}

[script]
{reads}
{chparams}
hierarchy -check -top {miter}
proc
flatten
cd {miter}
{probes}
cd ..
prep -top {miter}

[files]
{files}
"""
    return write(folder, job["name"] + ".sby", text)


def run(job, output, base, copy, bad, settings):
    name = job["name"] + ("_" + bad["name"] if bad else "")
    folder = os.path.join(output, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    script = sby_file(job, folder, base, copy, bad, settings)
    start = time.monotonic()

    # One solver at a time, so a prove job runs its base case and induction in turn
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "work"), script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT + 60)
        log = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log = output.decode() if isinstance(output, bytes) else output
        log += "\nstopped after the time-out\n"
    seconds = time.monotonic() - start
    write(folder, "sby.log", log)

    status = "ERROR"
    status_file = os.path.join(folder, "work", "status")
    if os.path.exists(status_file):
        with open(status_file) as handle:
            status = handle.read().split()[0]
    widths = ", ".join(f"{name} {value}" for name, value in settings[job["unit"]].items())
    detail = f"{job['mode']}, {job['cycles']} cycles, {widths}, {engine(job)}, {seconds:.1f} s"
    failing = re.findall(r"Assert failed in .*|BMC failed!|Checking assertions in step (\d+)", log)
    steps = [step for step in failing if step]
    if status == "FAIL" and steps:
        detail += f", counterexample at step {steps[-1]}"
    print(f"proof {name}: {status} ({detail})")
    if status not in ("PASS", "FAIL"):
        print("\n".join(log.splitlines()[-10:]))
    return status


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(prog="prove.py")
    parser.add_argument("--base", default=os.path.join(REPOSITORY, "build", "eco", "src"),
                        help="release 1.1's patched sources, holding rtl/")
    parser.add_argument("--patch", default=os.path.join(REPOSITORY, "lp", "rtl.patch"))
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "build", "lp", "proof"))
    parser.add_argument("--bad", action="store_true", help="run every job on the wrong copies, which must fail")
    parser.add_argument("--only", nargs="+", metavar="JOB", help="run these jobs alone")
    arguments = parser.parse_args()

    base = os.path.abspath(arguments.base)
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    copy = patched_copy(base, os.path.abspath(arguments.patch), output)

    with open(os.path.join(base, "rtl", "slioch_cpr.v")) as handle:
        top = handle.read()
    angles = parameter(top, "N_ANGLES")
    distance_width = parameter(top, "DIST_W")
    settings = {
        "cpr_phase_delay": {"PHASE_W": (angles - 1).bit_length() + 2},
        "cpr_window":      {"N_ANGLES": angles, "SUM_W": distance_width + 3},
    }
    for unit, values in NARROW.items():
        settings[unit].update(values)

    runs = []
    for job in JOBS:
        if arguments.only and job["name"] not in arguments.only:
            continue
        for bad in (BAD[job["unit"]] if arguments.bad else [None]):
            runs.append((job, bad))

    met = 0
    for job, bad in runs:
        status = run(job, output, base, copy, bad, settings)
        met += status == ("FAIL" if arguments.bad else "PASS")
    if arguments.bad:
        print(f"{met} of {len(runs)} bad proofs failed")
        return 0 if met == len(runs) else 1
    verdict = "PASS" if met == len(runs) else "FAIL"
    print(f"CHECK {verdict} lp-proof")
    return 0 if met == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
