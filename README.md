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

![Routed top of release 1.6: placed cells by unit, the sixteen SRAMs in blue, the 89 cells of the repair change order in magenta](doc/images/slioch_cpr_fix_layout.png)

The picture shows the routed top of release 1.6 (run r29), with the unit
colors that doc/release_notes.rst section 7 gives and the 89 cells that
release 1.6's change order adds in magenta.

The newest release, 1.6, mends three faults of the top's RTL that every
earlier release carries: the partitions now take the top's `N_ANGLES` and
`DIST_W`, a BIST start at the release of `rst_n` is either dropped or runs
and passes, and the words driven just after a BIST run leave valid. It is
a change order on release 1.5's routed top, with release 1.4's partition,
and its top gives SIGNOFF PASS with the release bars (runs r30 and r32).
Release 1.5 adds a sticky slip flag (`STATUS[2]`) and revision 0x03 to
release 1.4's top in metal alone, release 1.4 is release 1.3 with spare
cells and a revision that metal alone can change, release 1.3 keeps
release 1.1's function and draws less power, release 1.2 is the 1.1 GHz
grade of release 1.1, and release 1.1 adds two unwrap counters to release
1.0 by a change order (doc/release_notes.rst, which gives the faults that
each release carries in section 1.1). Release 1.6 is built on release
1.5's routed top, which rests on release 1.4's change orders on release
1.3's layout, so the new layout needs every change order and metal change
that release 1.5's did, and none of their scripts or patches leaves the
build. `make signoff` still rebuilds every released layout, release 1.1's
change order among them.

One `make signoff RELEASE=1 THREADS=12` from a clean clone of commit 6f6cfe1
rebuilt releases 1.0 to 1.6 from synthesis in 3 h 9 min (run r32; run r31
took 1 h 37 min on a faster machine). It signed off ten of the eleven
levels with the release bars, SIGNOFF PASS on each, release 1.6's top
among them with its bench's test of `tdo` under `trst_n` on the RTL and
both netlists, with every own check, drop-in check, twelve-angle check,
proof and hand-off of those releases passing, and every released layout
digest matching. Release 1.5's top is not signed
off: every check passes but the `[frozen]` goals of no cell added or
removed. The check counts the three tie cells whose revision nets move as
added and removed, though no cell of release 1.4 changed, so both goals
stand as `tool:` rows in signoff/pending (runs r27 and r30), its sign-off
gives SIGNOFF OPEN (FAIL with the release bars), and its hand-off's
MANIFEST fails, so the run exits with a failure after the steps that
follow the lanes, which all pass.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) and hold also at the fast
corner, with 5% derate, 30 ps setup and 10 ps hold uncertainty, on extracted
parasitics, worst over the modes func, shift and mbist. Figures come from the
runs of the first row unless a cell names another, and runs r24 and r31
rebuilt releases 1.0 to 1.4 to the same figures. Release 1.5's figures come
from run r27 and release 1.6's from run r30, both in the working tree, and
runs r31 and r32 rebuilt both to the same. Power and IR rest on the SRAM's
typical-only view and are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 (1.1 GHz) | Release 1.3 | Release 1.4 | Release 1.5 | Release 1.6 |
|---|---|---|---|---|---|---|---|---|
| Runs | | r08, r11, r24 | r14, r17, r24 | r16, r17, r24 | r19, r20, r21, r24 | r22, r23, r24 | r25, r26, r27 | r29, r30, r32 |
| Core clock | 1.0 GHz, 1.1 GHz for release 1.2 | setup +45.5 ps (partition), +68.9 ps (top), +45.5 ps flat | +45.5 ps (partition), +68.9 ps (top), +45.5 ps flat | +29.3 ps (partition), +70.2 ps (top), +29.3 ps flat | +30.3 ps (partition), +51.3 ps (top), +30.3 ps flat | +30.3 ps (partition), +50.4 ps (top), +30.3 ps flat | +30.3 ps (partition, release 1.4's), +50.4 ps (top), +30.3 ps flat | +30.3 ps (partition, release 1.4's), +50.4 ps (top), +30.3 ps flat |
| Hold | SS and FF | +9.2 ps (partition), +5.9 ps (top), +5.9 ps flat at FF | +9.2 ps, +6.0 ps, +6.0 ps flat at FF | +7.8 ps, +4.4 ps, +4.4 ps flat at FF | +9.8 ps, +2.6 ps, +2.6 ps flat at FF | +9.8 ps, +2.6 ps, +2.6 ps flat at FF | +9.8 ps, +2.5 ps, +2.5 ps flat at FF | +9.8 ps, +2.5 ps, +2.5 ps flat at FF |
| Register port and test clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings bounded and listed | the same | the same | the same | the same | the same; the flag's crossing in shift listed | the same; the flag's crossing in shift listed |
| Modes | func, shift at 50 MHz, mbist | one constraint set each, all timed at SS, TT, FF | the same | one mode file each with the grade's period | one mode file each (`constraints/LEVEL_lp.MODE.sdc`) | release 1.3's constraints | release 1.3's constraints | release 1.3's constraints |
| Skew across the hierarchy | 100 ps | 27.6 ps at SS, 23.4 ps at FF | 39.5 ps at SS, 23.4 ps at FF | 31.4 ps at SS, 20.0 ps at FF, over 3,440 port registers | 37.5 ps at SS, 28.6 ps at FF | 37.6 ps at SS, 28.7 ps at FF | 37.6 ps at SS, 28.7 ps at FF | 37.6 ps at SS, 28.7 ps at FF |
| Port delays | 400 ps in, 450 ps out, 5 ns register port | in the top's constraints and the hand-off SDC | the same | the same absolute budgets; the partition's inside shares 91 ps shorter | the same | the same | the same | the same |
| SLVT share | at most 32% | 2.6% of the hierarchy (2.8% partition, 1.6% top) | 2.6% (2.8%, 1.7%) | 7.7% (8.9%, 1.5%) | 6.4% (6.7%, 4.7%) | 6.2% with the spares, 6.4% without | 6.2% with the spares | 6.2% with the spares |
| Outline | 5:1, 52%, channels at most 10 um, fixed at RTL freeze | 544.05 x 108.81 um, partitions 52.164 x 98.550 um, channels 9.85 to 9.90 um | release 1.0's | release 1.1's exactly (drop-in check) | the same | release 1.3's exactly (drop-in check) | release 1.4's exactly (drop-in check) | release 1.5's exactly (drop-in check) |
| Pins | symbols north and south over their partition, register port and test west | floorplan check passes | the same | every pin at release 1.1's place and layer (drop-in check) | the same | every pin at release 1.3's place and layer (drop-in check) | every pin at release 1.4's place and layer (drop-in check) | every pin at release 1.5's place and layer (drop-in check) |
| Layers | partitions M1 to M5, top to M7, M8 and M9 power | routing check passes at both levels | the same | the same | the same | the same | the same; M2 to M7 and V1 to V6 masks changed, M1, M8, M9 and every base layer kept | the same |
| Static IR drop | 3% at 1.25 x power-virus power; 1.0 GHz: 0.6% partition, 1.8% top; 1.1 GHz: 0.7%, 1.7% | 0.538% and 1.115% VDD, 1.002% VSS; 2.07% at 1.25 x | 0.538% and 1.106% VDD, 1.000% VSS; 2.06% at 1.25 x | 0.590% and 1.177% VDD, 1.130% VSS; 2.21% at 1.25 x | 0.537% / 0.419% partition, 1.016% / 0.884% top (VDD / VSS) | 0.537% / 0.419% partition, 1.016% / 0.885% top (VDD / VSS) | 0.537% / 0.419% partition, 1.016% / 0.885% top (VDD / VSS) | 0.537% / 0.419% partition, 1.016% / 0.885% top (VDD / VSS) |
| Power, power-virus workload | release 1.3: at most 20.90 mW a partition, 13.47 mW top's own, 180.7 mW in all | 190.3 mW (22.00 mW partition run, 15.06 mW top's own) | 190.17 mW (22.00 mW, 14.97 mW) | 209.85 mW | 178.40 mW (8 x 20.834 + 11.727) | 178.40 mW (8 x 20.835 + 11.730) | 178.40 mW (8 x 20.835 + 11.732) | 178.40 mW (8 x 20.835 + 11.732) |
| Clock insertion for the chip's tree | release 1.3: mean `clk` arrival within 5 ps of release 1.1's | 420.1 / 303.8 / 235.8 ps (SS / TT / FF) | 421.1 / 304.4 / 236.3 ps | 466.6 / 337.9 / 262.4 ps, handed off | 436.8 / 317.1 / 247.2 ps, handed off; missed | 437.0 / 317.2 / 247.3 ps, within 0.2 ps of release 1.3's (drop-in check) | 437.0 / 317.3 / 247.3 ps, within 0.02 ps of release 1.4's (drop-in check) | 437.0 / 317.3 / 247.3 ps, within 0.01 ps of release 1.5's (drop-in check) |
| Throughput | 32 symbols per cycle | 32.000 (32.0 Gsymbol/s) | 32.000 | 32.000 (35.2 Gsymbol/s) | 32.000 | 32.000 | 32.000 | 32.000 |
| Estimate loop | at most 11 cycles | 9 | 9 | 9 | 9 | 9 | 9 | 9 |
| Unwrap | one cycle, monitor off its path | +383.2 ps at SS (run r12), no monitor | unwrap +330.8 ps, monitor +215.7 ps at SS (run r12) | one cycle, no RTL change (setup met on every path) | no change to the unwrap (RTL of release 1.1 but for the two delay lines) | release 1.3's | release 1.4's; slip flag from ten spare cells | release 1.5's |
| March C- BIST of all 16 macros from the TAP | passes on the final netlist | passes; a planted fault is flagged on its macro | the same | passes on the grade's netlists; a planted fault is flagged | passes on the final netlists; a planted fault is flagged | passes on the final netlists; a planted fault is flagged | passes on the final netlists; a planted fault is flagged | passes on the final netlists; a planted fault is flagged; starts at the reset release and the words after a run as doc/interface.rst section 6 gives |
| Size | about 223,000 placed instances, corrected in the specification, section 9.2 | 142,689 placed cells (8 x 14,870 + 23,729) | 143,018 placed cells at N_ANGLES = 20 | 140,827 (8 x 14,593 + 24,083) | 134,915 (8 x 14,378 + 19,891) | 135,015 design cells (8 x 14,378 + 19,991) and 3,136 spares apart | release 1.4's cells, 10 of the top's 448 spares in use | release 1.5's cells with 89 added and 83 removed at the top |

Every target is met in releases 1.0 to 1.6 but two: no release reaches the
size estimate, for which the planned size is corrected and derived per unit,
and release 1.3 misses its own clock insertion goal, which stays listed.
Release 1.5's change-order goals of no cell added or removed stand open as
`tool:` rows, though no cell of release 1.4 changed. Release 1.6 meets its
own goals (89 cells added, 83 removed, 218 nets rerouted against 225).

## Open items

Each item below is given with its reason in doc/release_notes.rst, in the
section named in parentheses.

* size estimate not reached, SRAM figures estimates, DRC on sampled windows (9.1)
* surviving mutants at both levels (9.2)
* IDCODE manufacturer 0, and limits of the hand-off's views and constraints (9.3)
* release 1.3's clock tree, proofs at narrowed widths (9.4)
* release 1.4's channel islands' clock leaves (9.5)
* check benches with their own copies of the bench tasks, and the change orders' shared steps (9.6)
* release 1.5's top not signed off (two `tool:` rows), so the release run of releases 1.0 to 1.6 fails in its lane, and release 1.5's unverified checks (9.7)
* release 1.6's ID and IDCODE equal to release 1.5's, the twelve-angle check on the RTL alone, the start at the end of a run untested, and the test of `tdo` under `trst_n` in release 1.6's bench alone (9.8)

## Using it

The project needs the machine's `signoff` command (the sign-off), the ASAP7
kit under `$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout. A level is
signed off only where `signoff` gives SIGNOFF PASS. The tools that
synthesize, place and route, simulate and check equivalence, with their
versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|---|
| `bash .ci/run` | the test command: CI as `make ci` |
| `make synth` | synthesis of both levels |
| `make LEVEL-place`, `make LEVEL-check` | the flow through detailed placement, and the floorplan and scan targets, LEVEL being `cpr_subcarrier` or `slioch_cpr` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels of release 1.0 |
| `make slioch_cpr-bench` | lock, design and bench of release 1.0's top |
| `make early` | `signoff run --early` at both levels |
| `make LEVEL_1100-TARGET`, `make LEVEL_lp-TARGET` | any target of a level (synth, gpl, place, final, views, check, timing, early, bench, function, signoff) in release 1.2 or 1.3 |
| `make signoff` | every release's layouts in order, then `make signoff-1.1` (release 1.1 with 1.0), `make signoff-1100` (1.2), `make signoff-lp` (1.3) and `make signoff-spare-metal-fix` (1.4, 1.5, then 1.6) side by side, each of which also runs alone, with one whole sign-off and one flat check at a time; then the reference arrivals, each change order's figures against its start's (`make spare-report`, `make metal-report`, `make fix-report`) and `make release-digests` with its bad input; `RELEASE=1` adds the release bars |
| `make release-digests`, `make release-digests-bad` | every released layout's final DEF against flow/released_layouts.sha256 (`-bad`: a changed digest fails) |
| `make handoff`, `make handoff-release` | GDS, LEF, Liberty, netlists, SPEF, self-contained constraints, IR results, test views and MANIFEST of release 1.1 in build/handoff, or of release 1.0 in build/handoff_1.0 (doc/integration.rst) |
| `make handoff-sdc-check` | each hand-off SDC in a clean timing session against the sign-off's slack, within 1 ps, and its timed endpoints against the sign-off's |
| `make check-mutant-proof` | proofs for the surviving mutants (also in CI) |
| `make mode-power` | power of the shift and BIST modes from the netlist benches |
| `make size-report` | synthesized cells by unit and what the layout adds, as in the specification's section 9.2 |
| `make hierarchy-checks`, `make own-checks` | flat timing, skew, scan shift, four-state, BIST, SLVT and loop checks on release 1.0's top |
| `make eco-*`, `make grade-*`, `make lp-*`, `make spare-*`, `make metal-*`, `make fix-*`, `make handoff-1100`, `make handoff-lp`, `make handoff-spare`, `make handoff-metal`, `make handoff-fix` | each release's own targets, listed in its section of doc/release_notes.rst |

CI runs the partition's function checks (lock, design, bench, mutants,
coverage), release 1.0's top lock, design and bench, synthesis, the partition
through global placement with its equivalence check, `--early` at both
levels, the floorplan checks and the quick own checks, and the steps that
each release adds. The mutants and coverage of release 1.0's top, the
layouts and every whole sign-off run only in `make signoff`. The patched
copies are written first, then the steps run in three lanes side by side at
four threads each, each lane in order, and the logs are printed in step order
at the end.
Release 1.5 adds its configuration check, the revision check on its
synthesized top and its top's bench, and release 1.6 its configuration
check, the twelve-angle check and the proof of its BIST controller's
surviving mutant, each with its bad input, and its top's bench, with that
bench's run on a test access port whose reset leaves `tdo` as it was,
which must fail (doc/release_notes.rst section 1.3).
`bash .ci/run` on a clean clone of commit f8746aa, with only `PATH` and an
empty `HOME`, passed all 50 steps in 720 s, its lanes' steps taking 718,
681 and 638 s.

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|---|
| rtl/, tb/, model/, tests/cases/ | the RTL (one module per file, the SRAM's simulation model in rtl/macros/), the self-checking top-level testbench, the bit-exact reference model and the test cases that it writes |
| constraints/ | constraints by level and mode |
| flow/ | the layout scripts, one per stage, and their make fragments |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interfaces, design review, integration notes, release notes |
| checks/, handoff/ | the project's own checks beside the sign-off command, and the writers of the hand-off constraints, IR results, test views and manifest |
| eco/, grade/, lp/, spare/, metal/, fix/ | releases 1.1, 1.2, 1.3, 1.4, 1.5 and 1.6 (doc/release_notes.rst) |
| runs/ | table and records of the runs |
| tools/ | the tool layer |
