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

Release 1.3 takes power out of the 1.0 GHz grade for the same chip: 178.40 mW
on the power-virus workload against release 1.1's 190.17 mW, with partitions
of 20.834 mW and the top's own cells at 11.727 mW. One `make signoff
RELEASE=1 THREADS=12` from a clean clone of commit 4bd8820, in an empty
environment, rebuilt all three releases and gave SIGNOFF PASS with the
release bars on all seven levels in 4 hours 1 minute (run r21). It stopped
in release 1.3's hand-off, after every sign-off and own check had passed,
and the hand-off and the last checks then ran in the same clone at commit
fe2f29c, which fixes only that step. Release 1.3's clock tree is not a
drop-in for release 1.1's (section "Release 1.3").

Release 1.2 adds a 1.1 GHz speed grade of release 1.1: the same function,
implemented again from synthesis with `clk` at 0.909 ns, as a drop-in for the
same chip in outline, pins, layers and bumps. One `make signoff RELEASE=1
THREADS=12` from a clean clone of commit 9e64feb, in an empty environment,
rebuilt release 1.1 to its released layouts and the grade from synthesis,
and the machine's `signoff` command gave SIGNOFF PASS with the release bars
on all five levels: release 1.1's partition, release 1.0's top and the top
after release 1.1's change order, and the grade's partition and top (run
r17). The own checks passed on the three tops, the drop-in check found the
grade's outline, pins, partition and SRAM places and bumps equal to release
1.1's, and both hand-offs were written and checked. The SRAM macro has a
typical-only timing view and no layout, so every figure that rests on it is
an estimate. The size estimate of 223,000 instances is not reached.

## Targets and results

The figures of the 1.0 GHz grade are release 1.1's from runs r14 and r17,
and those of the 1.1 GHz grade from runs r16 and r17, unless the row names
another run. Release 1.3's are from its sign-off runs in the working folder
(run r19, commit 7afc5c3) and from clean clones with the release bars (run
r20, commit 93e0f39, and run r21, commit 4bd8820). Run r21 rebuilt every
release to the same layouts and figures. Timing is at the slow corner (SS, 0.63 V, 100 C)
and hold also at the fast corner, with 5% derate, 30 ps setup and 10 ps hold
uncertainty, on extracted parasitics, worst over the modes func, shift and
mbist.

| Target | Specification | 1.0 GHz grade (release 1.1) | 1.1 GHz grade (release 1.2) | Release 1.3 (run r19) | State |
|---|---|---|---|---|---|
| Core clock | 1.0 GHz, 1.1 GHz | setup +45.5 ps (partition), +68.9 ps (top), +45.5 ps flat | setup +29.3 ps (partition), +70.2 ps (top), +29.3 ps flat | setup +30.3 ps (partition), +51.3 ps (top) | met |
| Hold | SS and FF | +9.2 ps (partition), +6.0 ps (top), +6.0 ps flat at FF | +7.8 ps (partition), +4.4 ps (top), +4.4 ps flat at FF | +9.8 ps (partition), +2.6 ps (top) at FF | met |
| Register port and test clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings bounded and listed | the same | the same | met |
| Modes | func, shift at 50 MHz, mbist | one constraint set each, all timed at SS, TT, FF | one mode file each with the grade's period | one mode file each (`constraints/LEVEL_lp.MODE.sdc`) | met |
| Skew across the hierarchy | 100 ps | 39.5 ps at SS, 23.4 ps at FF | 31.4 ps at SS, 20.0 ps at FF, over 3,440 port registers | see run r19 | met |
| Port delays | 400 ps in, 450 ps out, 5 ns register port | in the top's constraints and the hand-off SDC | the same absolute budgets; the partition's inside shares 91 ps shorter | the same | met |
| SLVT share | at most 32% | 2.6% of the hierarchy (2.8% partition, 1.7% top) | 7.7% of the hierarchy (8.9% partition, 1.5% top) | 6.4% of the hierarchy (6.7% partition, 4.7% top) | met |
| Outline | 5:1, 52%, channels at most 10 um, fixed at RTL freeze | 544.05 x 108.81 um, partitions 52.164 x 98.550 um, channels 9.85 to 9.90 um | release 1.1's exactly (drop-in check) | release 1.1's exactly (drop-in check) | met |
| Pins | symbols north and south over their partition, register port and test west | floorplan check passes | every pin at release 1.1's place and layer (drop-in check) | every pin at release 1.1's place and layer (drop-in check) | met |
| Layers | partitions M1 to M5, top to M7, M8 and M9 power | routing check passes at both levels | the same | the same | met |
| Static IR drop | 3% at 1.25 x power-virus power; 1.0 GHz: 0.6% partition, 1.8% top; 1.1 GHz: 0.7%, 1.7% | 0.538% and 1.106% VDD, 1.000% VSS; 2.06% at 1.25 x | 0.590% and 1.177% VDD, 1.130% VSS; 2.21% at 1.25 x | 0.537% / 0.419% partition, 1.016% / 0.884% top (VDD / VSS) | met (estimate) |
| Power, power-virus workload | release 1.3 at most 20.90 mW a partition, 13.47 mW top's own, 180.7 mW in all | 190.17 mW (22.00 mW partition run, 14.97 mW top's own) | 209.85 mW | 178.40 mW (8 x 20.834 + 11.727) | met (estimate) |
| Clock insertion for the chip's tree | release 1.3: mean `clk` arrival within 5 ps of release 1.1's | 421.1 / 304.4 / 236.3 ps (SS / TT / FF) | 466.6 / 337.9 / 262.4 ps, handed off | 436.8 / 317.1 / 247.2 ps, handed off | missed in release 1.3 (listed) |
| Throughput | 32 symbols per cycle | 32.000 (32.0 Gsymbol/s) | 32.000 (35.2 Gsymbol/s) | 32.000 | met |
| Estimate loop | at most 11 cycles | 9 | 9 | 9 | met |
| Unwrap monitor | unwrap in one cycle, monitor off its path | unwrap path +330.8 ps, monitor +215.7 ps at SS | unwrap in one cycle, no RTL change (setup met on every path) | no change to the unwrap (RTL of release 1.1 but for the two delay lines) | met |
| March C- BIST of all 16 macros from the TAP | passes on the final netlist | passes; a planted fault is flagged on its macro | passes on the grade's netlists; a planted fault is flagged | passes on the final netlists; a planted fault is flagged | met |
| Size | about 223,000 placed instances | corrected to 143,018 placed cells at N_ANGLES = 20, derived per unit in the specification, section 9.2 | 140,827 placed cells (8 x 14,593 + 24,083) | 134,915 placed cells (8 x 14,378 + 19,891) | estimate not reached, planned size corrected |

## Release 1.3

Release 1.3 is release 1.1's function with less power, for the same chip.
Release 1.1's sign-off power was first taken apart by kind, unit and
hold-buffer endpoint (`make lp-breakdown-1.1`, run r18). The fixes are
settings of `GRADE=lp` and one RTL patch, `lp/rtl.patch`, on a copy of
release 1.1's patched sources: RVT scan flops and RVT cells where synthesis
and the power recovery after the tree find slack; the top's 20 ps hold
margin only on paths into partition pins; the partition's phase delay and
the top's estimate window as rings behind clock gates in place of shift
registers; and a partition clock tree of 72 buffers in place of 185. `make
lp-proof` proves each ring equal to release 1.1's unit from reset, by
bounded model checking over more cycles than its depth and by k-induction
for any number of cycles (at narrowed widths), and `make lp-proof-bad` sees
four wrong copies fail. The testbench is locked and
passes unchanged.

| Figure | Release 1.1 | Release 1.3 | Goal |
|---|---|---|---|
| partition power | 22.00 mW | 20.834 mW | at most 20.90 mW |
| top's own cells | 14.97 mW | 11.727 mW | at most 13.47 mW |
| hierarchy | 190.17 mW | 178.40 mW | at most 180.7 mW |
| hold buffers, partition / top | 947 / 5,033 | 602 / 1,115 | |
| top's clock arrival, SS / TT / FF | 421.1 / 304.4 / 236.3 ps | 436.8 / 317.1 / 247.2 ps | within 5 ps, missed |

The power, IR and clock figures rest on the SRAM's typical-only view and are
estimates. Releases 1.1 and 1.2 rebuild to their released final DEF digests
with the release's changes to the scripts, which `make release-digests`
checks at the end of `make signoff` (run r21). In shift and BIST the block
draws 12.349 mW and 126.847 mW against release 1.1's 12.865 mW and
135.537 mW (`make lp-mode-power`, specification section 13.5). The release's tree is later than release 1.1's, because
the window's gated branches make the builder balance the whole tree later;
four trees were tried (run r19), none met all three corners, and the
hand-off (`build/handoff_lp/dropin.rst`) and doc/integration.rst section 11
say that the release is not a drop-in for the clock tree and give its
figures. runs/r18_power_breakdown.rst records the breakdown and plan, and
runs/r19_lp_layouts.rst the trials and sign-offs.

![Routed top of release 1.3: placed cells by unit, with the sixteen SRAMs in blue](doc/images/slioch_cpr_lp_layout.png)

The picture is drawn by flow/common/layout_picture.py from release 1.3's
routed DEFs of run r19 (`make slioch_cpr_lp-picture`). The phase delay
(purple) is smaller than in release 1.1's partitions.

## Release 1.2

The 1.1 GHz grade is a set of settings, not a copy of the flow. Every mode
file of the constraints sets the period of `clk` and sources the level's
shared constraints, and `GRADE=1100` gives the same stage scripts the grade's
mode files (`constraints/LEVEL_1100.MODE.sdc`), build folders
(`build/LEVEL_1100`) and sign-off configurations
(`signoff/cpr_subcarrier_1100.toml`, `signoff/slioch_cpr_1100.toml`), which
`grade/grade_config.py` writes from release 1.1's and which include the
grade's locked limits. `make cpr_subcarrier_1100-final` is `make
cpr_subcarrier-final` of the grade, and so on for every target of a level.
The partition keeps its frozen sources, and the top is synthesized from
release 1.1's patched copy. For the drop-in the grade keeps release 1.1's
outline, channel and west-edge pins (`fixed_die`, `fixed_channel` and
flow/slioch_cpr/pins_1100.tcl in the settings).

Before any layout of the grade, release 1.1's routed partition and top were
timed at 0.909 ns on their sign-off parasitics (run r15): 82 endpoints of
the partition and 18 of the top's own missed, by at most 45.5 ps, all on
register-to-register paths 16 to 28 cells deep in the rotations, the
derotator and the arg-min tree. Synthesis at 0.909 ns and the flow's repair,
with SLVT cells where it picks them, closed them with no RTL change. The
testbench, its monitor patch and the phase-noise case are locked. The one
grade patch (grade/tb.patch) changes only the monitor test's latency check,
which assumed a 10:1 clock ratio and fails at the grade's period: each read
is now checked at the latency that it measured, 7 or 8 `clk` cycles across
the asynchronous crossing, and the sweep runs from six start phases.

The grade's clock insertion delay is not release 1.1's: `clk` reaches the
registers 466.6 ps after the pin at SS against 421.1 ps, and the chip's tree
is balanced to the grade's own figures (doc/integration.rst section 10). The
deskew line holds 40 cycles, 36.4 ns at 1.1 GHz. `make handoff-1100` writes
the grade's views into build/handoff_1100 with its own manifest.

![Routed top of the 1.1 GHz grade: placed cells by unit, with the sixteen SRAMs in blue](doc/images/slioch_cpr_1100_layout.png)

The picture is drawn by flow/common/layout_picture.py from the grade's routed
DEFs of run r17 (the `layout.png` of `make slioch_cpr_1100-picture`). The
partitions, SRAMs and center stand where release 1.1 has them.

runs/r15_grade_estimate.rst records the estimate and plan, r16_grade.rst
the grade's first layouts and sign-offs, and r17_release.rst the release run
of both grades from a clean clone.

## Release 1.1

Release 1.1 maps two counters of the unwrap at the free register addresses
0x06 (`UNWRAP`, steps up and down) and 0x07 (`SLIPS`, resolved steps of at
least N/4 angles), as doc/interface.rst section 3.4 gives, and raises the ID
register to 0x4350_5202. The frozen sources of release 1.0 stay as they were,
so `make` still rebuilds both release 1.0 databases. The change lives in
eco/ as patches to the RTL, the testbench and the reference model, which
make applies to a copy in build/eco/src, and the change order
flow/eco/eco.tcl copies the changed cones of the resynthesized top into
release 1.0's routed top with every start cell held, then routes, fills,
extracts and writes DEF, GDS and views. The monitor's 59 registers join top
chain 32, which grows from 900 to 959 flops.

![Routed top of release 1.1: the 435 cells of the change order in magenta, all in the center region](doc/images/slioch_cpr_eco_layout.png)

The change order placed its 435 cells (the monitor's 59 registers and 376
copied logic cells, drawn in magenta by `make eco-picture`) in the center
region, most beside the register port and file and 65 among the estimator's
cells, so the partitions are release 1.0's. doc/images/slioch_cpr_eco_center.png
enlarges the center region.

The sign-off configuration signoff/slioch_cpr_eco.toml is written by
`make eco-config` from the top's configuration and eco/frozen.toml, and
includes the top's locked limits unchanged. Its `[frozen]` table starts from
release 1.0's routed top and keeps pins, outline, placement and clock tree,
with the removed cells and the monitor's new clock sinks listed. The goals
come from the change order's estimate, written before its first run.

| Frozen figure | Estimate | Sign-off | Goal, at most |
|---|---|---|---|
| cells added | 435 | 435 | 520 |
| cells removed | 106 | 106 | 128 |
| cells moved | | 0 | 0 |
| cells resized | | 0 | 0 |
| nets rerouted | 926 | 863 | 1,110 |

The hand-off now times every endpoint that the sign-off times in the shift
mode too, and its partition views come from the sign-off's extraction
(doc/integration.rst section 9.5). `make handoff` writes release 1.1 and
`make handoff-release` release 1.0. runs/r12_eco.rst records the change order,
its failures and the figures before and after, runs/r13_release.rst the
full rebuild in the working folder and runs/r14_release.rst the release run
from a clean clone.

## Release 1.0

Release 1.0 is commit 970636c (run r11). One `make signoff RELEASE=1
THREADS=8` from a clean checkout of it rebuilt both levels from RTL to GDS
and gave SIGNOFF PASS at both levels in 43 minutes, with the own checks and
the hand-off. Its final DEF digests begin with 848d38925174b3ff (partition)
and 6f1d7c41ebfcb8ad (top), and release 1.1's build rebuilds the same files
before the change order.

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
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels of release 1.0 |
| `make slioch_cpr-bench` | lock, design and bench of release 1.0's top |
| `make early` | `signoff run --early` at both levels |
| `make eco-src`, `make eco-synth` | the patched copy of the sources in build/eco/src, and its synthesis |
| `make eco-patch`, `make eco-route`, `make eco-final`, `make eco-views` | the change order's estimate, the change order on release 1.0's routed top, fill, extraction, GDS and views |
| `make eco-config`, `make eco-config-check` | writes signoff/slioch_cpr_eco.toml, or checks that it is up to date |
| `make eco-function`, `make eco-signoff` | the function checks and the whole sign-off of the top after the change order |
| `make eco-check-wrap` | the monitor's counters past 0xFFFF (`-bad`: fails on saturating counters) |
| `make eco-own-checks`, `make eco-report` | the own checks on the top of release 1.1, and its path slack and IR before and after |
| `make eco-picture` | the layout picture with the change order's cells marked |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, self-contained constraints, IR results, test views and MANIFEST of release 1.1 in build/handoff (doc/integration.rst) |
| `make handoff-release` | the same for release 1.0, in build/handoff_1.0 |
| `make handoff-sdc-check` | each hand-off SDC in a clean timing session against the sign-off's slack, within 1 ps, and its timed endpoints against the sign-off's |
| `make signoff` | `make signoff-1.1`, `make signoff-1100` and `make signoff-lp`, then `make release-digests` and its bad input; `RELEASE=1` adds the release bars |
| `make release-digests`, `make release-digests-bad` | every released layout's final DEF against flow/released_layouts.sha256 (`-bad`: a changed digest fails) |
| `make signoff-1.1` | both levels of release 1.0 to GDS and views, the change order, the whole sign-off of the partition and of both tops, the own checks on both tops, the before-and-after report, the hand-off and its constraint check |
| `make signoff-1100` | both levels of the 1.1 GHz grade from synthesis, their whole sign-off, the own checks on the grade's top, the drop-in check and the grade's hand-off with its constraint check |
| `make cpr_subcarrier_1100-TARGET`, `make slioch_cpr_1100-TARGET` | any target of a level (synth, gpl, place, final, views, check, timing, early, bench, function, signoff) in the 1.1 GHz grade |
| `make grade-signoff`, `make grade-own-checks` | the grade's partition sign-off, its views from that run and the top's sign-off; the own checks on the grade's top, flat timing in every mode |
| `make grade-dropin`, `make grade-dropin-bad` | the grade's outline, pins, partition and SRAM places and bumps against release 1.1's (`-bad`: fails on a moved pin) |
| `make grade-config`, `make grade-config-check` | writes the grade's sign-off configurations and partition design file, or checks that they are up to date |
| `make handoff-1100`, `make handoff-sdc-check-1100` | the grade's hand-off in build/handoff_1100, and its constraint check |
| `make signoff-lp` | release 1.3: the delay-line proofs, both levels from synthesis, their whole sign-off, the own checks, the drop-in check with the clock arrivals and its bad inputs, the hand-off with its constraint check, and the power breakdown |
| `make cpr_subcarrier_lp-TARGET`, `make slioch_cpr_lp-TARGET` | any target of a level in release 1.3 |
| `make lp-signoff`, `make lp-own-checks` | release 1.3's partition sign-off, its views from that run and the top's sign-off; the own checks on its top |
| `make lp-proof`, `make lp-proof-bad` | the delay-line rings against release 1.1's units, bounded and by k-induction (`-bad`: four wrong copies fail) |
| `make lp-dropin`, `make lp-dropin-bad` | release 1.3 against release 1.1 in outline, pins, places, bumps and mean clock arrival (`-bad`: a moved pin, a pin on another layer and an arrival 6 ps later fail) |
| `make lp-breakdown-1.1`, `make lp-breakdown`, `make lp-vt-estimate-1.1` | power by kind, unit and hold-buffer endpoint of release 1.1's or release 1.3's sign-off runs, and release 1.1's power with cells swapped to RVT |
| `make lp-mode-power`, `make lp-mode-power-1.1` | power of the shift and BIST modes of release 1.3's or release 1.1's final netlists |
| `make lp-reset-reach`, `make lp-reset-reach-bad` | the endpoints that the bound on `rst_n` reaches in shift, by unit, in releases 1.1 and 1.3, against the sign-off's count (`-bad`: a wrong count fails) |
| `make lp-config`, `make lp-config-check` | writes release 1.3's sign-off configurations, or checks that they are up to date |
| `make handoff-lp`, `make handoff-sdc-check-lp` | release 1.3's hand-off in build/handoff_lp with the drop-in note, and its constraint check |
| `make check-mutant-proof` | proofs for the surviving mutants (also in CI) |
| `make mode-power` | power of the shift and BIST modes from the netlist benches |
| `make size-report` | synthesized cells by unit and what the layout adds, as in the specification's section 9.2 |
| `make hierarchy-checks`, `make own-checks` | flat timing, skew, scan shift, four-state, BIST, SLVT and loop checks on release 1.0's top |

CI runs the partition's function checks (lock, design, bench, mutants,
coverage), release 1.0's top lock, design and bench, the function checks of
the top of release 1.1 (lock, design, bench, mutants and coverage on the
patched sources), the monitor's wrap check, synthesis, the partition through
global placement with its equivalence check, `--early` at both levels, the
floorplan checks and the quick own checks. For the 1.1 GHz grade it checks
the generated configurations, runs the grade top's bench at the grade's
period, the grade's partition through global placement and `--early` at both
of the grade's levels. For release 1.3 it checks the generated
configurations, proves the two delay lines and sees their wrong copies fail,
and takes the release's partition through global placement with its
equivalence check and `--early` at both levels. The mutants and coverage of
release 1.0's top, the layouts and every whole sign-off run only in `make
signoff`. The patched copies are written first, then the steps run in three
lanes side by side at four threads each, each lane in order, and the logs
are printed in step order at the end. `bash .ci/run` on a clean clone of
commit fe2f29c, with only `PATH` and an empty `HOME`, passed all 34 steps in
843 s (run r21): lane 1 took 749 s, lane 2 840 s and lane 3 837 s, with the
proofs of the delay lines by induction and of the angle array's two
mutants. For its first eight minutes it ran beside the last steps of the
release run.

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
| eco/ | release 1.1: the patches to RTL, testbench and model, the frozen table and goals, the ECO's make targets and checks (its layout scripts are in flow/eco/) |
| grade/ | release 1.2: the 1.1 GHz grade's make targets, the bench patch, the configuration writer, the estimate, pin table and drop-in scripts |
| lp/ | release 1.3: its make targets, the RTL patch and its proofs, the configuration writer, the power breakdown, threshold estimate and drop-in note |
| runs/ | table and records of the runs |
| tools/ | the tool layer |

## Open items

* The size estimate of 223,000 instances is not reached (runs r01, r08, r14
  and r16): the block places 143,018 cells at the largest accepted number of
  test angles in release 1.1 and 140,827 in the 1.1 GHz grade, and the
  specification gives the corrected planned size.
* The SRAM view is typical only and the macro has no GDS, so its timing,
  power and IR figures are estimates, and DRC and LVS see it as a black box.
* The DRC deck runs on a sample of windows (36 of 60 at the partition, 121 of
  605 at the top), and markers in rules that stock blocks also break are not
  judged.
* Mutants survive the sign-off's mutant check, three at the top (27 of 30, in
  both releases and in the grade) and two at the partition at 1.0 GHz (28 of
  30 in runs r16 and r17, where earlier records give 29 of 30) and three in
  the grade (27 of 30). Mutant 8 of the partition, the clock gate's test
  enable inverted at its SE pin, makes the gated clock run in every cycle; the
  sign-off neither catches nor sets it aside, and no proof of it was made.
  Mutant 25, the angle unit's clip compare, is caught at 1.0 GHz by
  `test=resets` and survives at the grade's period, because the locked
  testbench's traffic falls on other cycles; the testbench is locked, so no
  test was added. Each of the other survivors is proved equivalent on its own
  unit by `make check-mutant-proof` (the derotator's saturation bound, the
  deskew read pointer's reset value and the reset synchronizer's `test_mode`
  input at its inverter) or proved unreachable (the phase delay's index sign
  bit, which the four-state testbench catches). The deskew proof assumes a
  deskew of at most 40 and no BIST read and write in one cycle, which the
  register file and the BIST controller give but the proof does not.
* The IDCODE's manufacturer field is 0, which names no JEDEC manufacturer.
* The frozen check of release 1.1 starts from release 1.0's routed DEF,
  because the sign-off cannot read the router's database.
* Release 1.1's top signs off on the partition views written from the
  router's extraction, and its handed-off views come from the sign-off's
  (FF setup 416.748 ps against 415.691 ps, every other figure the same). The
  1.1 GHz grade's top signs off on the views from the sign-off's extraction.
* The hand-off constraints were read in OpenSTA and OpenROAD only. OpenROAD
  warns (STA-1521) on the clock gate input that the shift files state as 0,
  and pulse-width checks through that gate were not compared.
* Only the ECO's testbench uses the shared tb/cpr_bench_tasks.svh. The check
  benches, the hand-off BIST bench and release 1.0's frozen testbench keep
  their own copies of the DUT hookup and the register port and TAP tasks,
  which `duplicates` lists, and flow/eco/eco_final.tcl repeats part of the
  frozen top's final stage.
* The grade's mutants and coverage ran again in its whole sign-off on the
  unchanged RTL (27 of 30 at the top, the same survivors); the locked bench
  at 0.909 ns was run only for the monitor test, whose check the grade patch
  replaces.
* Release 1.3 is not a drop-in for release 1.1's clock tree: its mean `clk`
  arrival is 15.7, 12.7 and 10.9 ps later at SS, TT and FF against the 5 ps
  allowed (run r19, four trees tried). Its hand-off says so and gives the
  figures.
* The clean-checkout `make signoff RELEASE=1` of all three releases (run
  r21, commit 4bd8820) did not run to its end in one piece. It signed off all
  seven levels and passed every own check, then stopped in release 1.3's
  hand-off, whose test view read cell models without the RVT cells. Commit
  fe2f29c fixes that step, and the hand-off, its constraint check, the power
  breakdown and the digest check ran in the same clone at that commit, with
  no layout or sign-off redone. No single run of one commit went from start
  to end.
* The proofs of release 1.3's delay lines run at narrowed data widths (2
  phase bits, 2 angles); at the design's widths they exceed the time-out. A
  mid-run reset shorter than eight cycles gives the window other
  values than release 1.1's, which the specification's 100-cycle minimum
  reset excludes, and the phase delay returns other words from before a
  reset for 40 - tap cycles after it, which no valid word reads.
* Release 1.3's mutant checks (runs r19 and r20) caught 30
  of 30 at the partition and 18 of 20 control mutants. The two survivors
  (101 and 108) hold the angle array's clock gate open, in RTL that release
  1.3 does not change, and `make check-mutant-proof` proves the array equal
  to each at its outputs in every cycle for resets of two cycles or more, with
  one angle unit standing for twenty (checks/README.rst, section 4.3). The top
  caught 27 of 30 with release 1.1's three survivors, which the same target
  proves. No mutant survived in the two changed units.
* The grade's test view gives the BIST wait at 1 GHz; doc/integration.rst
  section 10.1 states which figure applies at 0.909 ns.

doc/integration.rst section 8 lists the same items for chip integration.
