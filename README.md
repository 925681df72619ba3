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

The final layout of release 1.2, 2864 x 2780 um, with the analog block in the northeast corner.

## Status

Release 1.2 is commit `c1aba2c`. Its release run, `make signoff` on a clean checkout followed by
`make views` (run record "Release run of release 1.2"), ended `SIGNOFF OPEN` with 28 checks passed
and none failed. The only open check is the top-layer row, a fault of the check on a padded die,
so the die is **not signed off** while that `tool:` row stands. Every project script passed. The
hand-off views, integration notes and power-integrity results come from that run, and so does
every figure of the table except the proof, which `make ci` runs.

| target | limit | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | 320 core cycles at most | 320 | sign-off bench |
| bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars 85% and 70% | 17 of 17 (12 runs), 99.6% and 99.5%, 96.7% and 100% | sign-off run |
| die outline | 8,000,000 um2 at most | 2864 x 2780 um, 7,961,920 um2 | sign-off goals |
| utilization of the free area, final layout | 52% +- 1 | 52.1% (0.959 mm2 of cells in 1.840 mm2, 0.950 mm2 at global route) | floorplan check |
| setup (slow) and hold (fast) at global route | gate -0.5 and -0.1 ns | +0.304 and +0.056 ns, 54,897 cells | stage reports |
| setup after routing, every mode and corner | no negative slack | +0.354 ns worst (func, slow) | sign-off slack |
| hold, recovery, removal, both modes | no negative slack | +0.041, +0.861 and +0.425 ns worst | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | setup 0.65 ns, hold 0.83 ns worst | sign-off slack |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps, 0.5 ns func, 1.2 ns shift | 102.8 ps, 0.18 ns func, 0.93 ns shift (slow) | sign-off clocks |
| crossings | synchronized as specified | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.32% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 72.86 mW (clock 23.73 mW, pads 5.84 mW) | sign-off power |
| timing exceptions | a written reason each | 14, covering 3,076 of 53,794 endpoints | sign-off exceptions |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes, and finds a fault | March C- passes on both ports of 8 line memories and on 2 comb memories, stuck read bit in `u_line_mem5` port B found | `scripts/bist_netlist.sh` |
| scan shift with the test-mode reset, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits, 7,257 flops back at their reset values) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 17.7% worst wire (VDD Metal1), 3.5% worst via (TopVia2) | `scripts/em_check.py` |
| surviving reset mutants unobservable | proof | both proven, controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all 11 | `scripts/views.sh` |

## Spare cells and the first ECO (in progress)

Release 1.3 adds 49 groups of spare cells to the base layers (specification, section Spare cells),
and release 1.4 is to make the downlink error count (interface specification, section Downlink
packets) as a metal-only ECO on release 1.3's layout. Neither is released yet. The main branch
builds the layout with spare cells, so the figures above belong to release 1.2's commit and not to
the branch head.

- The first release run of the spare cells, on commit `ab9bcfe` (run record "Spare cells, first
  release run"), ended `SIGNOFF FAIL`: its layout passed DRC, LVS, antennas and the project's
  layout scripts at 52.7% utilization, but every reader of the final netlist stopped on tie nets
  named as their cells (renamed since, and the failed checks passed on a renamed copy), and one
  scan hop into the framer misses setup in the functional mode by 0.072 ns.
- The ECO's patched design (`eco/*.patch`, `make eco-source`) passes the bench, coverage and
  mutants in CI. `make eco-logic` finds the changed registers (`crc_errors`), proves every other
  point unchanged and maps the change onto four spare gates of one group, proved against the
  patched netlist. `make eco-layout` routes a change on Metal1 to Metal3 with every other net
  held. With a synthetic connection list of six nets on the first release run's layout (about 3.5
  minutes), the command's frozen check passed with the nine unchanged routing and cut layers
  listed and no cell added, removed, moved or resized, and the per-layer XOR showed changes on
  Metal1 to Metal3, Via1 and Via2 alone. Spare pins that other nets' Metal2 covers cannot be
  reached, which the logic step does not yet avoid. The ECO's whole sign-off, the mask list and a release run of either
  release have not run yet.

## Open items

- Top-layer check: a `tool:` row in `signoff/pending`, since every port is a bond pad on TopMetal2 (42 nets). `scripts/check_signal_layers.tcl` stands in and passes.
- Surviving mutant: the mixer's `product_valid` left unreset survives the mutant run. In a simulation probe its one stale pulse after a test-mode reset carried zero data into registers at reset (the sign-off command's own proof did not finish), and `make prove` shows it changes no output of the mixer when the reset spans a clock edge. The scan flush on the final netlist checks that every flop is at its reset value after that reset.
- Hold margin: the worst hold path, +0.041 ns at the fast corner, is a comb memory's data input.
- Scan hop of chain 7 into the framer: -0.072 ns in the functional mode at the slow corner in the first release run with spare cells (+0.365 ns in release 1.2), set by the port-B clock's latency through the clock switch.
- Spare flops in the constrained check: `tool:` rows, since the check counts their tied clock pins; the floorplan check's clocked item stands in.
- Releases 1.3 and 1.4: neither release run has passed yet.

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
| `make signoff` | the release run: the flow to the filled stream, `signoff run signoff/nerine.toml --record` and the project's scripts |
| `make views` | the hand-off views (stream with seal ring and fill, LEF, Liberty and SPEF per corner, netlist, SDC per mode), each read back by a tool |
| `make check-floorplan` | floorplan, scan, supply and constraint checks on the placed design (utilization at 1.10 times the placed cell area, 52% +- 3; `make signoff` holds the final layout to 52% +- 1) |
| `make lint`, `make prove` | Verilator lint with the kit's models, and the proofs of the surviving reset mutants |
| `make bist-netlist` | March C- on every memory port of the final netlist, and a stuck read bit that it must find |
| `make activity`, `make power-integrity` | the workload's activity, and power, drop maps and EM tables from the sign-off run |
| `make eco-source`, `make eco-logic` | the ECO's patched copy of the design, and its logic patch on the spare cells of the final layout (`build/eco/patch.json`) |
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
