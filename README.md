# nerine-ddc

nerine-ddc is the multi-slice digital downconverter die of an eight-element MRI receive coil, in
IHP SG13G2 with its own ring of 70 pads. Eight 16-bit ADC channels and two transmit references
arrive time-multiplexed on one source-synchronous bus. Every sample is mixed at each of `LANES`
slice offsets by an NCO that a per-lane phase loop locks to the selected transmit reference,
decimated by 32 in three-stage CIC filters and stored as one readout line per element and offset
in eight two-port SRAMs. Lines leave over a byte-wide uplink with a header and CRC-32, and
configuration arrives in CRC-8 packets on a nibble-wide downlink. The core runs at 100 MHz,
`LANES` is 2, and the die is signed off as one flat level, `nerine`.

![routed die](doc/nerine_routed.png)

The final layout of release 1.4, 2864 x 2780 um, with the analog block in the northeast corner.

## Status

Release 1.4 is the hand-off: release 1.3's layout with one metal-only ECO. Neither release is
signed off, because `tool:` rows stay open: the top-layer check on a padded die, and the
constrained check's count of the spare flops' tied clock pins. Every project script passed on
both layouts.

- **Release 1.3** is commit `70e4bf3`, the base layers with 49 groups of spare cells
  (specification, section Spare cells). Its release run, `make signoff` on a clean checkout (run
  record "Release run of release 1.3", 157 minutes), ended `SIGNOFF OPEN` with 27 checks passed
  and only the `tool:` checks open, and all 10 project scripts passed. Its final DEF's digest is
  in `eco/base.sha256`, and a clean checkout of a later commit rebuilt the same digest. The power
  integrity and analog corner documents come from this run.
- **Release 1.4** is commit `80eab67`. It makes the downlink error count of the interface
  specification (section Downlink packets) count packets of the wrong length, by rewiring four
  spare gates of group 45 on Metal1 to Metal4 and Via1 to Via3. No cell was added, removed, moved
  or resized. The ECO ran on the release run's own checkout of release 1.3, moved to `80eab67`
  (`make eco-layout`, then the ECO steps of `make signoff`; run record "Release 1.4, metal-only
  ECO"). Its sign-off ended `SIGNOFF OPEN` with 28 checks passed, frozen and goals among them, and
  only the `tool:` checks open; all 11 project scripts passed on its layout, the mask XOR among
  them. The hand-off views, the integration notes and the target table below come from it. A `make
  signoff` on a clean checkout of `80eab67`, which does all of this in one run, has not run yet.

Changed masks from release 1.3 to 1.4, from the per-layer XOR of the two streams: Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4 (with the fill of the four metals near the new wiring); the
other 51 layers of the stream are equal.

| target | limit | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | 320 core cycles at most | 320 | sign-off bench (patched) |
| bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars 85% and 70% | 17 of 17 (12 runs), 99.6% and 99.6%, 96.7% and 100% | sign-off run (patched bench) |
| gate-level bench on the final netlist | all runs pass | 24 of 24, the error count's cases included | sign-off gatesim |
| frozen layers and cells | release 1.3's base layers, Cont, Via4 to TopMetal2, placement, clock tree, pins | 14 of 14 items unchanged, no cell added, removed, moved or resized | sign-off frozen and goals |
| equivalence | final netlist equal to the patched RTL's synthesis | proved | sign-off equiv |
| die outline | 8,000,000 um2 at most | 2864 x 2780 um, 7,961,920 um2 | sign-off goals |
| utilization of the free area, final layout | 52% +- 1 | 52.7% (0.970 mm2 of cells in 1.840 mm2, spares counted) | floorplan check |
| spare cells | about 1% of the cell area, every logic region, every register within 350 um | 833 cells in 49 groups, 0.98%, 31 regions, farthest register 302 um; 4 gates used | spare table script |
| setup after routing, every mode and corner | no negative slack | +0.315 ns worst (func, slow, `adc_frame`) | sign-off slack |
| hold, recovery, removal, both modes | no negative slack | +0.075, +1.148 and +0.194 ns worst | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | setup 1.16 ns, hold 0.65 ns worst | sign-off slack |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps, 0.5 ns func, 1.2 ns shift | 117.6 ps, 0.21 ns func, 0.54 ns shift (slow) | sign-off clocks |
| crossings | synchronized as specified | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.33% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 72.84 mW (clock 23.52 mW, pads 5.83 mW) | sign-off power |
| timing exceptions | a written reason each, a proof for a false path inside one clock | 15, covering 3,342 of 53,798 endpoints; the scan-enable proof passes | sign-off exceptions, scan flush |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes, and finds a fault | March C- passes on both ports of 8 line memories and on 2 comb memories, stuck read bit in `u_line_mem5` port B found | `scripts/bist_netlist.sh` |
| scan shift with the test-mode reset, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits, 7,257 flops back at their reset values) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 17.3% worst wire (VDD Metal1), 3.5% worst via (TopVia2) | `scripts/em_check.py` |
| surviving reset mutants unobservable | proof | both proven, controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all 11, of the ECO's layout | `scripts/views.sh` |

## Open items

- Top-layer check: a `tool:` row in `signoff/pending`, since every port is a bond pad on TopMetal2 (42 nets). `scripts/check_signal_layers.tcl` stands in and passes.
- Spare flops in the constrained check: `tool:` rows, since the check counts the 49 tied clock pins as register clock pins without a clock, although the command's help says spare cells need no entry. The floorplan check's clocked item stands in, lists the spare flops by name and fails on any other unclocked register.
- Release 1.4 by one command: `make signoff` on a clean checkout of the ECO's commit has not run. Its parts have: the rebuild of release 1.3 with the committed digest (clean checkout of `2f20631`), and the ECO with its sign-off and scripts on the release run's checkout.
- Surviving mutant: the mixer's `product_valid` left unreset survives the mutant run. In a simulation probe its one stale pulse after a test-mode reset carried zero data into registers at reset, and `make prove` shows it changes no output of the mixer when the reset spans a clock edge. The scan flush on the final netlist checks that every flop is at its reset value after that reset.
- Hold margin: the worst hold path, +0.075 ns, is the scan input `adc_data[6]` in the shift mode at the fast corner.
- Power integrity of release 1.4: the power-integrity document carries release 1.3's drop maps, EM tables and per-run power. On the ECO's netlist the released bench fails its `test=registers` run on the new error count (header byte 11 is 04, should be 02), so `make power-integrity` now takes the patched bench (`HANDOFF_DESIGN=build/eco/source/design.json`), with which all 12 runs passed on the ECO's netlist; the tables and maps of that run were not finished, and are not in the documents. Release 1.4's own sign-off power, IR and EM script passed with release 1.3's figures to within 0.01 mW.
- Spare pin access: the ECO's screen counts 189 of 1,764 spare gate pins as unreachable on release 1.3 (every `xor2` output among them), so later changes have fewer gates to choose from than the table lists.

## Build and check

The build needs these installed tools: the `signoff` command, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys, Verilator, Icarus Verilog, SymbiYosys
with z3, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The `signoff` command is
the project's sign-off, and only a release run that ends `SIGNOFF PASS` signs the die off. `make
ci` is the test command. Generated files go to `build/`, and no kit file is copied into the tree.

| command | what it does |
|---|---|
| `make ci` | lint, model self-checks, `signoff run` on lock, design and bench, the same with coverage and mutants on the ECO's patched copy, `make prove`, the flow through placement, `signoff run --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage in `build/nerine` (`route` stops at its own gate and ends with the post-route ECO) |
| `make signoff` | the release run of release 1.4: release 1.3's flow to the filled stream, its digest check, the ECO's logic and layout, `signoff run signoff/nerine_eco.toml --record` and the project's scripts on the ECO's layout, with the changed masks |
| `make signoff-base` | release 1.3's own sign-off: the flow, `signoff run signoff/nerine.toml --record` and the project's scripts |
| `make views` | the hand-off views (stream with seal ring and fill, LEF, Liberty and SPEF per corner, netlist, SDC per mode), each read back by a tool; of the ECO's layout with `HANDOFF=build/eco/final HANDOFF_WORK=build/eco SIGNOFF_RUN=build/signoff/nerine_eco` |
| `make check-floorplan` | floorplan, scan, supply and constraint checks on the placed design (utilization at 1.10 times the placed cell area, 52% +- 3; `make signoff` holds the final layout to 52% +- 1) |
| `make lint`, `make prove` | Verilator lint with the kit's models, and the proofs of the surviving reset mutants |
| `make bist-netlist` | March C- on every memory port of the final netlist, and a stuck read bit that it must find |
| `make activity`, `make power-integrity` | the workload's activity, and power, drop maps and EM tables from the sign-off run (the ECO's with the `HANDOFF` settings above and `HANDOFF_DESIGN=build/eco/source/design.json`) |
| `make eco-source`, `make eco-logic` | the ECO's patched copy of the design, and its logic patch on reachable spare cells of the final layout (`build/eco/patch.json`) |
| `make eco-base`, `make eco-layout`, `make eco-masks` | the digest check of the start, the ECO's wiring on Metal1 to Metal4 with every other net held, and the changed masks by per-layer XOR |
| `make spare-table` | the spare cells of the final layout, checked, as a table for the integration notes |
| `make analog-views`, `make layout-picture` | the analog corner's views checked against the corner, and a picture of a stage's layout |
| `scripts/bench_lanes.sh N`, `python3 model/gen_cases.py` | the workload, line and arming runs at `LANES` = N, and the expected packets in `tests/cases` |

## Contents

| folder | contents |
|---|---|
| `rtl/`, `constraints/` | one module per file (`nerine` the top with its pads, `nerine_core` the logic), and the SDC of the `func` and `shift` modes |
| `eco/` | the ECO of release 1.4: patches of RTL, model, cases and bench, and its scripts |
| `tb/`, `model/` | the self-checking testbench, the analog corner's model, the bit-exact reference model and the case generator |
| `tests/` | generated cases in `cases/`, reset-mutant proofs in `formal/` |
| `flow/`, `scripts/` | the flow on OpenROAD-flow-scripts, the project's own checks, CI, sign-off, views and reports |
| `signoff/`, `views/` | the sign-off configuration with its limits and pending list, and the analog corner's LEF and Liberty |
| `doc/` | the [specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), analog corner, power integrity, design review, fill and layout checks |
| `runs/` | the run table and the records of runs that decided something |
