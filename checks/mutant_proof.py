#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : formal proofs of surviving mutants
# ============================================================================

import argparse
import math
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
# the copy equal to the RTL at the outputs of a miter written for its module
# (MITERS). "assert" adds the assertion to the copy and proves it. A bad
# proof must fail.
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
    {
        "name":     "reset_sync_test_mode",
        "kind":     "miter",
        "file":     "rtl/cpr_reset_sync.v",
        "module":   "cpr_reset_sync",
        "original": ".A (test_mode)",
        "edited":   ".A (1'b0)",
        "bad":      False,
    },
    {
        "name":     "deskew_reset_pointer",
        "kind":     "miter",
        "file":     "rtl/cpr_deskew.v",
        "module":   "cpr_deskew",
        "original": "6'd63 - deskew",
        "edited":   "6'd59 - deskew",
        "bad":      False,
    },
    {
        "name":     "angle_array_gate_enable",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": "enable || busy",
        "edited":   "1'b1 || busy",
        "bad":      False,
    },
    {
        "name":     "angle_array_gate_busy",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": "(stage_valid != 5'd0)",
        "edited":   "(1'b1)",
        "bad":      False,
    },
    {
        "name":     "angle_array_gate_test_enable",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": ".test_enable (scan_en)",
        "edited":   ".test_enable (!scan_en)",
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

    # the same net stuck at 0 at the AND-OR gate holds the core in reset
    # throughout scan
    {
        "name":     "reset_sync_test_mode_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_reset_sync.v",
        "module":   "cpr_reset_sync",
        "original": ".B2 (test_mode)",
        "edited":   ".B2 (1'b0)",
        "bad":      True,
    },

    # bit 2 of the read address inverted in every cycle moves valid words
    {
        "name":     "deskew_reset_pointer_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_deskew.v",
        "module":   "cpr_deskew",
        "original": ".read_address  (read_pointer)",
        "edited":   ".read_address  (read_pointer ^ 6'd4)",
        "bad":      True,
    },

    # the gate then opens in reset alone, and no word reaches the output
    {
        "name":     "angle_array_gate_enable_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": "enable || busy",
        "edited":   "1'b0 && busy",
        "bad":      True,
    },

    # busy held at 0, so a disabled gate stays closed on a valid word
    {
        "name":     "angle_array_gate_busy_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": "symbol_valid || select_valid || (stage_valid != 5'd0)",
        "edited":   "1'b0",
        "bad":      True,
    },

    # the gate then opens only on the inverted test enable, so the array's
    # clock stops while scan_en is 1, in reset as well
    {
        "name":     "angle_array_gate_test_enable_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_angle_array.v",
        "module":   "cpr_angle_array",
        "original": ".enable      (gate_enable),\n        .test_enable (scan_en)",
        "edited":   ".enable      (1'b0),\n        .test_enable (!scan_en)",
        "bad":      True,
    },
]


# Release 1.6's BIST controller, proved on its patched sources (--set fix)
FIX_PROOFS = [
    # bit 0 of drain_count stuck at 0 in the compare that lowers
    # bist_active: ACTIVE_LAST is 13, odd, so drain_count > 13 and its value
    # with bit 0 cleared > 13 hold for the same counts (14 and 15)
    {
        "name":     "mbist_active_last",
        "kind":     "miter",
        "file":     "rtl/cpr_mbist.v",
        "module":   "cpr_mbist",
        "original": "drain_count > ACTIVE_LAST",
        "edited":   "{drain_count[3:1], 1'b0} > ACTIVE_LAST",
        "bad":      False,
    },
    # bit 1 stuck at 0 instead: at count 14 bist_active is then high, one
    # cycle too long
    {
        "name":     "mbist_active_last_bad",
        "kind":     "miter",
        "file":     "rtl/cpr_mbist.v",
        "module":   "cpr_mbist",
        "original": "drain_count > ACTIVE_LAST",
        "edited":   "{drain_count[3:2], 1'b0, drain_count[0]} > ACTIVE_LAST",
        "bad":      True,
    },
]

PROOF_SETS = {"base": PROOFS, "fix": FIX_PROOFS}

# Folder of the sources that the proofs read: the repository, or with
# --rtl-root a patched copy of them
SOURCE_ROOT = REPOSITORY


# ============================================================================
# Design parameters
# ============================================================================

def angle_count():
    with open(os.path.join(REPOSITORY, "rtl", "slioch_cpr.v")) as handle:
        match = re.search(r"parameter\s+N_ANGLES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def partition_parameter(name):
    with open(os.path.join(REPOSITORY, "rtl", "cpr_subcarrier.v")) as handle:
        match = re.search(rf"parameter\s+{name}\s*=\s*(\d+)", handle.read())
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
    with open(os.path.join(SOURCE_ROOT, proof["file"])) as handle:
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


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# The kit has Verilog models of its RVT cells only. An LVT cell has the same
# function as the RVT cell of the same name, so each model is taken without
# its timing block and renamed.
def kit_cells(folder, rtl_file):
    with open(os.path.join(REPOSITORY, rtl_file)) as handle:
        cells = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t)_L\s+u_", handle.read(), re.M)))
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(models):
        raise SystemExit(f"kit cell models not found in '{models}' (FLOW_HOME)")
    found = {}
    for library in sorted(os.listdir(models)):
        with open(os.path.join(models, library)) as handle:
            source = handle.read()
        for cell in cells:
            match = re.search(rf"^module {cell}_R\b.*?^endmodule", source, re.M | re.S)
            if match and cell not in found:
                body = re.sub(r"\s*// Timing\s*specify.*?endspecify", "", match.group(0), flags=re.S)
                found[cell] = body.replace(f"{cell}_R", f"{cell}_L")
    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise SystemExit(f"no kit model for {', '.join(missing)}")
    return write(folder, "kit_cells.v", "\n\n".join(found[cell] for cell in cells) + "\n")


# The planted-fault block of the SRAM model reads plusargs, which a proof
# cannot, so a copy without it is read.
def sram_model(folder):
    path = "rtl/macros/fakeregfile_64x64.v"
    with open(os.path.join(REPOSITORY, path)) as handle:
        text = handle.read()
    rule = "    // " + "-" * 72 + "\n"
    begin = text.find(rule + "    // Planted fault")
    end = text.find(rule + "    // Write port")
    if begin < 0 or end < begin:
        raise SystemExit(f"{path}: planted-fault block not found")
    text = text[:begin] + "    wire faulty = 1'b0;\n\n" + text[end:]
    return write(folder, "fakeregfile_64x64_formal.v", text)


# The miter starts from flops at zero and shares the logic that the two
# copies hold alike (opt_merge), so that only the edited saturation and what
# follows it are left to the solver. Without it the induction step has to
# match two copies of every multiplier and did not end within the time-out.
def derotator_job(folder, mutant, angles):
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
    return {
        "sources":    [write(folder, "miter.sv", text)],
        "passes":     ["setundef -zero -init", "opt_merge"],
        "multiclock": False,
    }


# The flops of both copies start in any state, the same in both, because
# opt_merge shares them. The reset is asynchronous, so the clock and the
# pins run as free inputs (multiclock): a reset edge can fall at any step,
# between clock edges as well, and acts in that step.
def reset_sync_job(folder, mutant, angles):
    ports = """(
        .clk       (clk),
        .arst_n    (arst_n),
        .test_mode (test_mode),
        .rst_n     ({0}_rst_n)
    );"""
    text = f"""module miter (
    input clk,
    input arst_n,
    input test_mode
);

    wire rtl_rst_n;
    wire mutant_rst_n;

    cpr_reset_sync u_rtl {ports.format("rtl")}

    {mutant} u_mutant {ports.format("mutant")}

    always @* assert (rtl_rst_n == mutant_rst_n);

endmodule
"""
    return {
        "sources":    [kit_cells(folder, "rtl/cpr_reset_sync.v"), write(folder, "miter.sv", text)],
        "passes":     ["opt_merge"],
        "multiclock": True,
    }


# Pointers, valid line and SRAM words of each copy are tied to probe wires of
# the miter after flattening, and asserted equal, except that the read
# pointers may part while the line is empty. Without those assertions the
# induction step starts from copies that hold different words. The SRAM
# returns X for a word read at the edge that writes it, and each copy takes
# its own free value there, so the miter assumes the two input rules under
# which the RTL never reads a word at the edge that writes it.
def deskew_job(folder, mutant, angles):
    ports = """(
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .deskew       (deskew),
        .in_data      (in_data),
        .in_valid     (in_valid),
        .out_data     ({0}_data),
        .out_valid    ({0}_valid),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_fail    ({0}_fail)
    );"""
    text = f"""module miter (
    input        clk,
    input        rst_n,
    input        clear,
    input  [5:0] deskew,
    input [63:0] in_data,
    input        in_valid,
    input        bist_active,
    input        bist_write,
    input        bist_read,
    input  [5:0] bist_addr,
    input        bist_data,
    input        bist_compare,
    input        bist_expect
);

    wire [63:0] rtl_data;
    wire        rtl_valid;
    wire        rtl_fail;
    wire [63:0] mutant_data;
    wire        mutant_valid;
    wire        mutant_fail;

    cpr_deskew u_rtl {ports.format("rtl")}

    {mutant} u_mutant {ports.format("mutant")}

    // Probes
    wire [5:0]    rtl_write_pointer;
    wire [5:0]    mutant_write_pointer;
    wire [5:0]    rtl_read_pointer;
    wire [5:0]    mutant_read_pointer;
    wire [63:0]   rtl_valid_line;
    wire [63:0]   mutant_valid_line;
    wire [4095:0] rtl_memory;
    wire [4095:0] mutant_memory;

    // DESKEW is stored as 40 at most, and the BIST controller reads or
    // writes in a cycle, never both
    always @* begin
        assume (deskew <= 6'd40);
        assume (!(bist_write && bist_read));
    end

    // Outputs
    always @* begin
        assert (rtl_valid == mutant_valid);
        assert (!rtl_valid || rtl_data == mutant_data);
        assert (rtl_fail == mutant_fail);
    end

    // State
    always @* begin
        assert (rtl_write_pointer == mutant_write_pointer);
        assert (rtl_valid_line == mutant_valid_line);
        assert (rtl_memory == mutant_memory);
        assert (rtl_read_pointer == mutant_read_pointer || rtl_valid_line == 64'd0);
    end

endmodule
"""
    probes = []
    for copy in ("rtl", "mutant"):
        probes.append(f"connect -set {copy}_write_pointer u_{copy}.write_pointer")
        probes.append(f"connect -set {copy}_read_pointer u_{copy}.read_pointer")
        probes.append(f"connect -set {copy}_valid_line u_{copy}.u_line.valid_line")
        for word in range(64):
            probes.append(f"connect -set {copy}_memory[{64 * word + 63}:{64 * word}] "
                          f"\\u_{copy}.u_line.u_sram.memory[{word}]")
    return {
        "sources":    [os.path.join(REPOSITORY, "rtl/cpr_line_ram.v"), sram_model(folder),
                       write(folder, "miter.sv", text)],
        "passes":     ["memory_map", "opt_clean"] + probes
                      + ["opt_merge", "setundef -anyseq", "setundef -zero -init"],
        "multiclock": False,
    }


# Stage registers of one angle unit and their widths, as its localparams
# give them, by the valid bit that marks a word in them
def angle_unit_stages(distance_width, shift):
    limit = ((1 << distance_width) - 1) << shift
    clip = math.isqrt(limit - 1) + 1
    bound = 128 if clip > 128 else clip - 1
    square = (bound * bound).bit_length()
    raw = max(square + 1, distance_width + shift)
    return [
        {"rotated_i": 9, "rotated_q": 9},
        {"error_i": 8, "error_q": 8},
        {"clipped_i": 1, "clipped_q": 1, "square_i": square - 1, "square_q": square - 1},
        {"raw": raw, "clipped": 1},
    ]


# The gated flops need the clock gate's latch, so the clock is a miter
# register that toggles at every solver step (multiclock), two steps to a
# cycle. The copies start in any state, each its own, and are compared from
# the second clock edge on. Every reset lasts two edges at least, which the
# specification's 100-cycle minimum covers: a single reset edge in traffic
# can leave a distance in the last stage with its valid cleared, which a
# closed gate keeps and an open one clears. The distances are compared in
# every cycle, valid or not, because the partition registers them in every
# cycle and the top's adder tree sums them without their valid.
#
# To close the induction in two steps, the select and valid registers of
# the two copies and each stage that holds a valid word are probed after
# flattening and asserted equal, and an invalid distance is asserted zero.
#
# The array is built with one angle unit, because the induction step took
# 52 s for one unit and grows with each. Every unit is the same pipeline on
# the same gated clock, symbol and valid_s4, and none feeds the gate or
# another unit, so one unit stands for N_ANGLES. Widths are the design's.
def angle_array_job(folder, mutant, angles):
    units = 1
    distance_width = partition_parameter("DIST_W")
    shift = partition_parameter("DIST_SHIFT")
    groups = (units + 3) // 4
    stages = angle_unit_stages(distance_width, shift)
    ports = """(
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .scan_en        (scan_en),
        .symbol_x0      (symbol_x0),
        .symbol_y0      (symbol_y0),
        .symbol_valid   (symbol_valid),
        .distance       ({0}_distance),
        .distance_valid ({0}_distance_valid)
    );"""
    parameters = f"""#(
        .N_ANGLES     ({units}),
        .DIST_W       ({distance_width}),
        .DIST_SHIFT   ({shift}),
        .COEFFICIENTS ({coefficient_literal(units)})
    )"""
    width = units * distance_width

    declarations = []
    checks = []
    probes = []
    for copy in ("rtl", "mutant"):
        declarations += [f"    wire [{16 * groups - 1}:0] {copy}_symbol;"]
        for register in ("select_y", "select_valid", "stage_valid", "symbol"):
            probes.append(f"connect -set {copy}_{register} u_{copy}.{register}")
        for stage, registers in enumerate(stages):
            stride = sum(registers.values())
            declarations.append(f"    wire [{units * stride - 1}:0] {copy}_stage{stage};")
            for b in range(units):
                low = b * stride
                for register, bits in registers.items():
                    probes.append(f"connect -set {copy}_stage{stage}[{low + bits - 1}:{low}] "
                                  f"\\u_{copy}.g_angle[{b}].u_unit.{register}")
                    low += bits
    for stage in range(len(stages)):
        checks.append(f"            if (rtl_stage_valid[{stage}])\n"
                      f"                assert (rtl_stage{stage} == mutant_stage{stage});")
    declarations = "\n".join(declarations)
    checks = "\n".join(checks)

    text = f"""module miter (
    input        rst_n,
    input        enable,
    input        scan_en,
    input [15:0] symbol_x0,
    input [15:0] symbol_y0,
    input        symbol_valid
);

    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire [{width - 1}:0] rtl_distance;
    wire        rtl_distance_valid;
    wire [{width - 1}:0] mutant_distance;
    wire        mutant_distance_valid;

    cpr_angle_array {parameters} u_rtl {ports.format("rtl")}

    {mutant} {parameters} u_mutant {ports.format("mutant")}

    // Reset
    reg [1:0] edges     = 2'd0;
    reg [1:0] low_count = 2'd0;

    always @(posedge clk) begin
        if (edges != 2'd2)
            edges <= edges + 2'd1;
        if (rst_n)
            low_count <= 2'd0;
        else if (low_count != 2'd2)
            low_count <= low_count + 2'd1;
    end

    always @* begin
        if (edges != 2'd2 || low_count == 2'd1)
            assume (!rst_n);
    end

    // Probes
    wire       rtl_select_y;
    wire       mutant_select_y;
    wire       rtl_select_valid;
    wire       mutant_select_valid;
    wire [4:0] rtl_stage_valid;
    wire [4:0] mutant_stage_valid;
{declarations}

    // Outputs
    always @* begin
        if (edges == 2'd2) begin
            assert (rtl_distance_valid == mutant_distance_valid);
            assert (rtl_distance == mutant_distance);
        end
    end

    // State
    always @* begin
        assert (edges != 2'd3);
        assert (low_count != 2'd3);
        if (edges != 2'd2)
            assert (low_count == edges);
        if (edges != 2'd0) begin
            assert (rtl_select_y == mutant_select_y);
            assert (rtl_select_valid == mutant_select_valid);
            assert (rtl_stage_valid == mutant_stage_valid);
            if (low_count != 2'd0)
                assert (!rtl_select_valid && rtl_stage_valid == 5'd0);
            if (rtl_select_valid)
                assert (rtl_symbol == mutant_symbol);
{checks}
        end
        if (edges == 2'd2 && low_count != 2'd1 && !rtl_distance_valid)
            assert (rtl_distance == {width}'d0);
    end

endmodule
"""
    return {
        "sources":    [os.path.join(REPOSITORY, "rtl/cpr_angle_unit.v"),
                       os.path.join(REPOSITORY, "rtl/cpr_clock_gate.v"),
                       os.path.join(REPOSITORY, "checks/cell_models.v"),
                       write(folder, "miter.sv", text)],
        "passes":     probes,
        "multiclock": True,
    }


# Both copies get the same inputs and start in any state, the same in
# both, which takes in every state that a run reaches. Every register of
# the two copies is probed after flattening and asserted equal, so that the
# induction step starts from copies in one state, and the outputs are
# asserted equal. The edit lies in an output's logic alone, so the state
# stays equal, and an edit that changes an output fails at the first step.
MBIST_REGISTERS = {"busy_q": 1, "draining": 1, "done_q": 1, "element": 3, "address": 6, "second": 1,
                   "drain_count": 4, "start_ack_q": 1, "fail_q": 16,
                   "u_start_sync.stage1": 1, "u_start_sync.stage2": 1}
MBIST_OUTPUTS = {"start_ack": 1, "busy": 1, "done": 1, "fail": 16, "bist_active": 1, "bist_write": 1,
                 "bist_read": 1, "bist_addr": 6, "bist_data": 1, "bist_compare": 1, "bist_expect": 1}


def wire_name(register):
    return register.replace(".", "_")


def mbist_job(folder, mutant, angles):
    declarations = []
    probes = []
    instances = []
    for copy, module in (("rtl", "cpr_mbist"), (mutant and "mutant", mutant)):
        for name, bits in MBIST_OUTPUTS.items():
            declarations.append(f"    wire [{bits - 1}:0] {copy}_{name};")
        for name, bits in MBIST_REGISTERS.items():
            declarations.append(f"    wire [{bits - 1}:0] {copy}_state_{wire_name(name)};")
            probes.append(f"connect -set {copy}_state_{wire_name(name)} u_{copy}.{name}")
        pins = ["clk", "rst_n", "start_request", "fail_in"]
        connections = [f"        .{pin:13s} ({pin})" for pin in pins] \
            + [f"        .{name:13s} ({copy}_{name})" for name in MBIST_OUTPUTS]
        instances.append(f"    {module} u_{copy} (\n" + ",\n".join(connections) + "\n    );")
    registers = [wire_name(name) for name in MBIST_REGISTERS]
    start = [f"            assume (rtl_state_{name} == mutant_state_{name});" for name in registers]
    checks = [f"        assert (rtl_state_{name} == mutant_state_{name});" for name in registers] \
        + [f"        assert (rtl_{name} == mutant_{name});" for name in MBIST_OUTPUTS]
    newline = "\n"
    text = f"""module miter (
    input        clk,
    input        rst_n,
    input        start_request,
    input [15:0] fail_in
);
{newline.join(declarations)}
{newline.join(instances)}
    reg first = 1'b1;
    always @(posedge clk) begin
        first <= 1'b0;
    end
    always @* begin
        if (first) begin
{newline.join(start)}
        end
{newline.join(checks)}
    end
endmodule
"""
    return {
        "sources":    [os.path.join(SOURCE_ROOT, "rtl/cpr_sync.v"), write(folder, "miter.sv", text)],
        "passes":     probes,
        "multiclock": False,
    }


MITERS = {
    "cpr_mbist":       mbist_job,
    "cpr_derotator":   derotator_job,
    "cpr_reset_sync":  reset_sync_job,
    "cpr_deskew":      deskew_job,
    "cpr_angle_array": angle_array_job,
}


def sby_file(proof, folder, angles):
    copy, name = edited_copy(proof, folder)
    if proof["kind"] == "miter":
        job = MITERS[proof["module"]](folder, name, angles)
        sources = [os.path.join(SOURCE_ROOT, proof["file"]), copy] + job["sources"]
        top = "miter"
        setup = ""
        passes = job["passes"]
        multiclock = job["multiclock"]
    else:
        sources = [copy]
        top = name
        setup = f"chparam -set PHASE_W {(angles - 1).bit_length() + 2} {name}\n"
        passes = ["setundef -zero -init", "opt_merge"]
        multiclock = False
    files = "\n".join(os.path.abspath(source) for source in sources)
    reads = "\n".join(f"read -formal {os.path.basename(source)}" for source in sources)
    options = "multiclock on\n" if multiclock else ""
    steps = "\n".join(passes)
    text = f"""[options]
mode prove
depth {DEPTH}
timeout {TIMEOUT}
{options}
[engines]
{ENGINE}

[script]
{reads}
{setup}prep -flatten -top {top}
{steps}

[files]
{files}
"""
    return write(folder, proof["name"] + ".sby", text)


# ============================================================================
# Run
# ============================================================================

# Condition of each failed assertion, read from its line in the proof folder
def failed_assertions(log, folder):
    conditions = []
    for name, line in re.findall(r"failed assertion \S+ at ([\w.]+):(\d+)\.", log):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            source = handle.read().splitlines()[int(line) - 1]
        match = re.search(r"assert \((.*)\);", source)
        condition = match.group(1) if match else source.strip()
        if condition not in conditions:
            conditions.append(condition)
    return conditions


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
    for condition in failed_assertions(result.stdout, folder):
        print(f"    fails {condition}")
    if status not in ("PASS", "FAIL"):
        print("\n".join(result.stdout.splitlines()[-10:]))
    return status


def main():
    parser = argparse.ArgumentParser(prog="mutant_proof.py")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "build", "checks", "mutant_proof"))
    parser.add_argument("--bad", action="store_true", help="run the bad proofs, which must fail")
    parser.add_argument("--set", choices=sorted(PROOF_SETS), default="base",
                        help="the proofs of the repository's RTL (base) or of release 1.6's controller (fix)")
    parser.add_argument("--rtl-root", default=REPOSITORY, help="folder that holds the rtl/ that the proofs read")
    arguments = parser.parse_args()

    global SOURCE_ROOT
    SOURCE_ROOT = os.path.abspath(arguments.rtl_root)
    angles = angle_count()
    met = 0
    chosen = [proof for proof in PROOF_SETS[arguments.set] if proof["bad"] == arguments.bad]
    for proof in chosen:
        status = run(proof, arguments.output, angles)
        met += status == ("FAIL" if arguments.bad else "PASS")
    if arguments.bad:
        print(f"{met} of {len(chosen)} bad proofs failed")
        return 0 if met == len(chosen) else 1
    verdict = "PASS" if met == len(chosen) else "FAIL"
    print(f"CHECK {verdict} {'check-mutant-proof' if arguments.set == 'base' else arguments.set + '-mutant-proof'}")
    return 0 if met == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
