# Slioch-CPR

Slioch-CPR is the subcarrier-parallel carrier phase recovery of a coherent
optical receiver DSP, in ASAP7 at 1.0 GHz. It takes eight 16-QAM subcarriers
of 2 GBd in two polarizations, 32 symbols per cycle, and removes their common
laser phase by feedforward blind phase search over 20 test angles. Eight
hardened subcarrier partitions (`cpr_subcarrier`) deskew, measure and
derotate the symbols, and the top (`slioch_cpr`) sums their distances, picks
and unwraps the phase and broadcasts it back. The top also holds a register
port, a March C- memory BIST for the sixteen SRAM macros and an IEEE 1149.1
test access port.

![Routed top: placed cells of the eight partitions and the center region, shaded by unit, with the sixteen SRAMs in blue](doc/images/slioch_cpr_layout.png)

The picture is drawn by flow/common/layout_picture.py from the routed DEFs of
runs r08 and r11, which are identical. In each partition the symbols enter on
the north edge through the deskew line (blue, SRAM A at the top of the macro
column), pass the angle array (orange) and its distance port (yellow), and
leave on the south edge through the phase delay (purple) and the re-skew line
and derotator (green, SRAM B at the bottom). The center region (red outline)
holds the estimator (red), the register port (cyan) and the BIST and TAP
(white). Cells without a unit in their names (logic and buffers) are grey. The
partitions east of the center are mirrored.

Both levels are **signed off** and released: `make signoff RELEASE=1` from a
clean checkout of commit 970636c rebuilt both levels to GDS, the machine's
`signoff` command gave SIGNOFF PASS with the release bars on the routed
partition and on the routed top, the project's own checks passed, and the
hand-off views were written and checked (run r11 in runs/). The SRAM macro
has a typical-only timing view and no layout, so every figure that rests on it
is an estimate. The size estimate of 223,000 instances is not reached.

## Targets and results

The figures come from run r11 (commit 970636c) unless the row names another
run. Timing is at the slow corner (SS, 0.63 V, 100 C) and hold also at the
fast corner, with 5% derate, 30 ps setup and 10 ps hold uncertainty, on
extracted parasitics, worst over the modes func, shift and mbist.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz | setup +45.5 ps (partition), +68.9 ps (top), +45.5 ps flat | r11 | met |
| Hold | SS and FF | +9.2 ps (partition), +5.9 ps (top), +5.9 ps flat at FF | r11 | met |
| Register port and test clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings bounded and listed | r11 | met |
| Modes | func, shift at 50 MHz, mbist | one constraint set each, all timed at SS, TT, FF | r11 | met |
| Skew across the hierarchy | 100 ps | 27.6 ps at SS, 23.4 ps at FF | r11 | met |
| Port delays | 400 ps in, 450 ps out, 5 ns register port | in the top's constraints and the hand-off SDC | r11 | met |
| SLVT share | at most 32% | 2.6% of the hierarchy | r11 | met |
| Outline | 5:1, 52%, channels at most 10 um, fixed at RTL freeze | 544.05 x 108.81 um (59,198.08 um2), partitions 52.164 x 98.550 um (5,140.76 um2), channels 9.85 to 9.90 um | r03, r11 | met, both outline goals pass |
| Pins | symbols north and south over their partition, register port and test west | floorplan check passes | r03 | met |
| Layers | partitions M1 to M5, top to M7, M8 and M9 power | routing check passes at both levels | r11 | met |
| Static IR drop | 3% at 1.25 x power-virus power, 0.6% partition and 1.8% top at 1 x | 0.538% and 1.115% (VDD), 2.07% at 1.25 x; partition 0.924% before the SRAM straps (r09) | r11 | met (estimate) |
| Throughput | 32 symbols per cycle | 32.000 (power-virus run) | r11 | met |
| Estimate loop | at most 11 cycles | 9 | r11 | met |
| March C- BIST of all 16 macros from the TAP | passes on the final netlist | passes; a planted fault is flagged on its macro; 658 clk cycles from start to done | r11 | met |
| Size | about 223,000 placed instances (26,000 a partition, 15,000 top) | corrected to 142,689 placed cells at N_ANGLES = 20, the largest accepted value: 8 x 14,870 + 23,729 (157,990 with taps), derived per unit in the specification, section 9.2 | r01, r08, r11 | estimate not reached, planned size corrected |

## Release 1.0

Release 1.0 is commit 970636c. One `make signoff RELEASE=1 THREADS=8` from a
clean checkout of it, in an empty environment, rebuilt both levels from RTL to
GDS, ran the whole sign-off of each with the release bars (nothing pending),
the project's own checks, the hand-off views and their constraint check in
43 minutes (run r11). Both levels gave SIGNOFF PASS, all five own checks
passed, and the 18 hand-off SDC files gave the signed-off slack within 1 ps.
CI (`bash .ci/run`) on a clean clone of the same commit passed all 15 steps in
15 minutes. `make handoff` writes build/handoff with GDS, LEF, Liberty per corner,
netlists, the sign-off's parasitics per corner, one self-contained SDC per
level, mode and corner, the IR results and the test views, and a MANIFEST
that holds each file's size and SHA-256 against the file that the sign-off
read. doc/integration.rst is the datasheet for chip integration.

Closed in this release: every target above but the size estimate, the outline
goals, the words at an enable change (specified, modelled and tested), proofs
for the four mutant survivors, the table of timing exceptions, the corrected
planned size, the IR figure before the SRAM straps, and the hand-off views.

Open: the size estimate, the SRAM's typical-only view and missing layout, the
DRC windows that the deck samples, and four mutant survivors that the
sign-off still counts, each proved harmless on its own unit (listed below).

## RTL freeze

The RTL is frozen at commit 742f332 with the outline below (run r03). A later
change to the RTL needs a reason from a report, a review or a failing test.

| Region | Outline | Utilization |
|---|---|---|
| die | 544.050 x 108.810 um | |
| partition, eight | 52.164 x 98.550 um | 52.0% sized, 55.5% routed |
| center region | 37.7 x 98.6 um | 52% sized |
| channels | 9.85 to 9.90 um, end gaps 5.0 um | |

## Using it

The project needs the machine's `signoff` command (the sign-off), the ASAP7
kit under `$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout. The tools that
synthesize, place and route, simulate and check equivalence, with their
versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: CI as `make ci` |
| `make synth` | synthesis of both levels |
| `make cpr_subcarrier-place`, `make slioch_cpr-place` | the flow through detailed placement |
| `make cpr_subcarrier-check`, `make slioch_cpr-check` | floorplan and scan targets |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make early` | `signoff run --early` at both levels |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, self-contained constraints, IR results, test views and MANIFEST of both levels in build/handoff (doc/integration.rst) |
| `make handoff-sdc-check` | each hand-off SDC in a clean timing session against the sign-off's slack, within 1 ps |
| `make signoff` | both levels to GDS and views, the whole sign-off of each, the own checks, the hand-off and its constraint check; `RELEASE=1` adds the release bars |
| `make check-mutant-proof` | proofs for the four surviving mutants (also in CI) |
| `make mode-power` | power of the shift and BIST modes from the netlist benches |
| `make size-report` | synthesized cells by unit and what the layout adds, as in the specification's section 9.2 |
| `make hierarchy-checks`, `make own-checks` | flat timing, skew, scan shift, four-state, BIST, SLVT and loop checks |

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, and the SRAM's simulation model in rtl/macros/ |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model |
| tests/cases/ | test cases written by the model |
| constraints/ | constraints by level and mode |
| flow/ | the layout scripts, one per stage, and their make fragments |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interfaces, design review, integration notes |
| checks/ | the project's own checks beside the sign-off command |
| handoff/ | writers of the hand-off constraints, IR results, test views and manifest |
| runs/ | table and records of the runs |
| tools/ | the tool layer |

## Open items

* The size estimate of 223,000 instances is not reached (runs r01 and r08):
  the block places 142,689 cells at the largest accepted number of test
  angles, and the specification gives that as the corrected planned size.
* The SRAM view is typical only and the macro has no GDS, so its timing,
  power and IR figures are estimates, and DRC and LVS see it as a black box.
* The DRC deck runs on a sample of windows, and markers in rules that stock
  blocks also break are not judged.
* Four mutants survive the sign-off's mutant check (run r05). Each is
  proved equivalent on its own unit by `make check-mutant-proof` (the
  derotator's saturation bound, the deskew read pointer's reset value and the
  reset synchronizer's `test_mode` input at its inverter) or proved
  unreachable (the phase delay's index sign bit, which the four-state
  testbench catches). The deskew proof assumes a deskew of at most 40 and
  no BIST read and write in one cycle, which the register file and the BIST
  controller give but the proof does not.
* The IDCODE's manufacturer field is 0, which names no JEDEC manufacturer.
