#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : formal proofs of surviving mutants
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from cpr_model import coefficients  # noqa: E402

ENGINE  = "smtbmc z3"
DEPTH   = 6
TIMEOUT = 300

# ============================================================================
# Proofs
# ============================================================================

# Each proof edits one expression of a copy of one RTL file. "miter" proves
# the copy equal to the RTL at every output, from flops at zero. "assert"
# adds the assertion to the copy and proves it. A bad proof must fail.
#
# The miter shares the logic that the two copies hold alike (opt_merge), so
# that only the edited saturation and what follows it are left to the
# solver. Without it the induction step has to match two copies of every
# multiplier and did not end within the time-out.
PROOFS = [
    {
        "name":     "derotator_saturate",
        "kind":     "miter",
        "file":     "rtl/cpr_derotator.v",
        "module":   "cpr_derotator",
        "original": "value < -10'sd128",
        "edited":   "value < -10'sd127",
        "bad":      False,
    },
    {
        "name":     "phase_delay_index",
        "kind":     "assert",
        "file":     "rtl/cpr_phase_delay.v",
        "module":   "cpr_phase_delay",
        "original": "endmodule",
        "edited":   "    always @* assert (tap * PHASE_W < 512);\n\nendmodule",
        "bad":      False,
    },

    # the derotator then gives -128 where it must give -127
    {
        "name":     "derotator_saturate_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_derotator.v",
        "module":   "cpr_derotator",
        "original": "value < -10'sd128",
        "edited":   "value < -10'sd126",
        "bad":      True,
    },

    # tap = 63 gives the index 63 x 7 = 441
    {
        "name":     "phase_delay_index_bad",
        "kind":     "assert",
        "file":     "rtl/cpr_phase_delay.v",
        "module":   "cpr_phase_delay",
        "original": "endmodule",
        "edited":   "    always @* assert (tap * PHASE_W < 441);\n\nendmodule",
        "bad":      True,
    },
]


# ============================================================================
# Design parameters
# ============================================================================

def angle_count():
    with open(os.path.join(REPOSITORY, "rtl", "slioch_cpr.v")) as handle:
        match = re.search(r"parameter\s+N_ANGLES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# Entry b holds {sine, cosine}, nine bits each, as the partition builds it
def coefficient_literal(angles):
    cosine, sine = coefficients(angles)
    value = 0
    for b in range(angles):
        value |= (int(cosine[b]) & 0x1FF) << (18 * b)
        value |= (int(sine[b]) & 0x1FF) << (18 * b + 9)
    return f"{18 * angles}'h{value:0{(18 * angles + 3) // 4}x}"


# ============================================================================
# Files of one proof
# ============================================================================

def edited_copy(proof, folder):
    with open(os.path.join(REPOSITORY, proof["file"])) as handle:
        text = handle.read()
    if text.count(proof["original"]) != 1:
        raise SystemExit(f"{proof['file']}: '{proof['original']}' is not found exactly once")
    text = text.replace(proof["original"], proof["edited"])
    name = proof["module"]
    if proof["kind"] == "miter":
        name = proof["module"] + "_mutant"
        text = re.sub(rf"\bmodule\s+{proof['module']}\b", f"module {name}", text, count=1)
    path = os.path.join(folder, os.path.basename(proof["file"]).replace(".v", "_edited.v"))
    with open(path, "w") as handle:
        handle.write(text)
    return path, name


def derotator_miter(folder, mutant, angles):
    phase_width = (angles - 1).bit_length() + 2
    table = coefficient_literal(angles)
    ports = """(
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .phase     (phase),
        .out_data  ({0}_data),
        .out_valid ({0}_valid)
    );"""
    text = f"""module miter (
    input                    clk,
    input                    rst_n,
    input  [63:0]            in_data,
    input                    in_valid,
    input  [{phase_width - 1}:0]            phase
);

    wire [63:0] rtl_data;
    wire        rtl_valid;
    wire [63:0] mutant_data;
    wire        mutant_valid;

    cpr_derotator #(
        .N_ANGLES     ({angles}),
        .COEFFICIENTS ({table})
    ) u_rtl {ports.format("rtl")}

    {mutant} #(
        .N_ANGLES     ({angles}),
        .COEFFICIENTS ({table})
    ) u_mutant {ports.format("mutant")}

    always @* assert (rtl_data == mutant_data && rtl_valid == mutant_valid);

endmodule
"""
    path = os.path.join(folder, "miter.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def sby_file(proof, folder, angles):
    copy, name = edited_copy(proof, folder)
    if proof["kind"] == "miter":
        sources = [os.path.join(REPOSITORY, proof["file"]), copy, derotator_miter(folder, name, angles)]
        top = "miter"
        setup = ""
    else:
        sources = [copy]
        top = name
        setup = f"chparam -set PHASE_W {(angles - 1).bit_length() + 2} {name}\n"
    files = "\n".join(os.path.abspath(source) for source in sources)
    reads = "\n".join(f"read -formal {os.path.basename(source)}" for source in sources)
    text = f"""[options]
mode prove
depth {DEPTH}
timeout {TIMEOUT}

[engines]
{ENGINE}

[script]
{reads}
{setup}prep -flatten -top {top}
setundef -zero -init
opt_merge

[files]
{files}
"""
    path = os.path.join(folder, proof["name"] + ".sby")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ============================================================================
# Run
# ============================================================================

def run(proof, output, angles):
    folder = os.path.join(output, proof["name"])
    os.makedirs(folder, exist_ok=True)
    script = sby_file(proof, folder, angles)
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-d", os.path.join(folder, "work"), script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout)

    status = "ERROR"
    status_file = os.path.join(folder, "work", "status")
    if os.path.exists(status_file):
        with open(status_file) as handle:
            status = handle.read().split()[0]
    detail = f"{ENGINE}, depth {DEPTH}, {seconds:.1f} s"
    failing = re.findall(r"basecase: .*Checking assertions in step (\d+)", result.stdout)
    if status == "FAIL" and failing:
        detail += f", counterexample at step {failing[-1]}"
    print(f"proof {proof['name']}: {status} ({detail})")
    if status not in ("PASS", "FAIL"):
        print("\n".join(result.stdout.splitlines()[-10:]))
    return status


def main():
    parser = argparse.ArgumentParser(prog="mutant_proof.py")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "build", "checks", "mutant_proof"))
    parser.add_argument("--bad", action="store_true", help="run the bad proofs, which must fail")
    arguments = parser.parse_args()

    angles = angle_count()
    met = 0
    chosen = [proof for proof in PROOFS if proof["bad"] == arguments.bad]
    for proof in chosen:
        status = run(proof, arguments.output, angles)
        met += status == ("FAIL" if arguments.bad else "PASS")
    if arguments.bad:
        print(f"{met} of {len(chosen)} bad proofs failed")
        return 0 if met == len(chosen) else 1
    verdict = "PASS" if met == len(chosen) else "FAIL"
    print(f"CHECK {verdict} check-mutant-proof")
    return 0 if met == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
