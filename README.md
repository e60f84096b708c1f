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

![Placed top: eight partitions in a 5:1 strip around the center region](doc/images/slioch_cpr_place.png)

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through detailed placement exist at both levels; clock trees,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

The figures come from commit e240608 (run r03 in runs/, and the testbench at
that commit) unless the row names another run. Timing figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps uncertainty, on placed
layouts with ideal clocks.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz | WNS +38.1 ps (partition), +83.9 ps (top), placed | r03 | open until routed |
| Register port and test clocks | 100 MHz, 50 MHz, asynchronous | constrained, early sign-off passes | CI | open until routed |
| Modes | func, shift at 50 MHz, mbist | one constraint set each, early sign-off passes | CI | open until routed |
| Uncertainty | 30 ps setup, 10 ps hold | in every constraint set | CI | open until routed |
| Skew across the hierarchy | 100 ps | not measured | | open |
| Port delays | 400 ps in, 450 ps out, 5 ns register port | in the top's constraints | CI | open until routed |
| SLVT share | at most 32% | 2.2% (partition), 1.9% (top), placed | r03 | open until routed |
| Outline | 5:1, 52%, channels at most 10 um | 544.05 x 108.81 um, 52.0% sized, channels 9.85 to 9.90 um | r03 | met at placement |
| Pins | symbols north and south over their partition, register port and test west | floorplan check passes | r03 | met at placement |
| Layers | partitions M1 to M5, top to M7, M8 and M9 power | floorplan check passes | r03 | open until routed |
| Static IR drop | 3% at 1.25 x power-virus power | not run | | open |
| Throughput | 32 symbols per cycle | 32.000 (power-virus run) | bench | met in RTL simulation |
| Size | about 223,000 instances | 127,554 placed at N_ANGLES = 20, the largest legal value | r01, r03 | missed |
| Estimate loop | at most 11 cycles | 9 by construction, checked by the testbench's latency | bench | met in RTL simulation |
| March C- BIST of all 16 macros from the TAP | passes on the final netlist | passes on the RTL, fault flagged on the right macro | bench | open until the final netlist |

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
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | the whole sign-off of both levels |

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
| doc/ | specification, interfaces, design review |
| runs/ | table and records of the runs |
| tools/ | the tool layer |

## Open items

* Clock trees, routing, fill, GDS and the hand-off views of both levels.
* The whole sign-off run at both levels, static IR drop and power.
* The project's own scripts: flat timing and skew across the hierarchy, scan
  shift and memory BIST simulations on the final netlists, the four-state
  reset simulation.
* Mutants and coverage in CI.
* The size estimate of 223,000 instances is not reached (run r01).
