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

The final layout of release 1.1, 2816 x 2780 um, with the analog block in the northeast corner.

## Status

Release 1.1 is commit `f20a7e6`. Its release run, `make signoff` on a clean checkout followed by
`make views` (run record "Release run of release 1.1"), ended `SIGNOFF OPEN` with 28 checks passed
and none failed, so the die is **not signed off** while the two open items below stand. The
hand-off views, integration notes and power-integrity results come from that run, and so does
every figure of the table except the proof, which `make ci` runs.

| target | limit | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | 320 core cycles at most | 320 | sign-off bench |
| bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars 85% and 70% | 16 of 16, 99.6% and 99.5%, 96.7% and 95% | sign-off run |
| die outline | 7,830,000 um2 at most | 2816 x 2780 um, 7,828,480 um2 | flow settings of `f20a7e6` |
| utilization of the free area, final layout | 52% +- 1 | 54.9% (0.961 mm2 of cells in 1.748 mm2, 0.950 mm2 at global route) | floorplan check |
| setup (slow) and hold (fast) at global route | gate -0.5 and -0.1 ns | +0.099 and +0.065 ns, 54,847 cells (fitted layer RC) | stage reports |
| setup after routing, every mode and corner | no negative slack | +0.042 ns worst (func, slow) | sign-off slack |
| hold, recovery, removal, both modes | no negative slack | +0.036, +0.817 and +0.159 ns worst | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | setup 0.94 ns, hold 0.68 ns worst | sign-off slack |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps, 0.5 ns func, 1.2 ns shift | 130.8 ps, 0.39 ns func, 1.03 ns shift (slow) | sign-off clocks |
| crossings | synchronized as specified | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.33% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 73.60 mW (clock 24.18 mW, pads 5.83 mW) | sign-off power |
| timing exceptions | a written reason each | 14, covering 3,116 of 53,814 endpoints | sign-off exceptions |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes, and finds a fault | March C- passes on both ports of 8 line memories and on 2 comb memories, stuck read bit in `u_line_mem5` port B found | `scripts/bist_netlist.sh` |
| scan shift, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 17.1% worst wire (VDD Metal1), 3.5% worst via (TopVia2) | `scripts/em_check.py` |
| surviving reset mutants unobservable | proof | both proven, controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all 11 | `scripts/views.sh` |

## Open items

The first two stand in `signoff/pending` with their figures, causes and attempts. The rest are
weaknesses seen in the release run.

- Top-layer check: a tool row, since every port is a bond pad on TopMetal2 (42 nets). `scripts/check_signal_layers.tcl` stands in and passes.
- Utilization: 54.9% against 52% +- 1 on a die at its outline limit. The scan flops took 0.457 mm2 of the 0.926 mm2 that the band allows (closure round seven).
- Setup margin: the worst path (+0.042 ns) is a scan hop from a lockup latch into the link reset synchronizer's output flop, which sizing cannot shorten further.
- Shift port skew: `a_enable`, the other falling-edge register of the port-B clock switch, is 0.17 ns inside the 1.2 ns limit.
- Surviving mutants: `product_valid` (mixer) and `read_done` (framer) left unreset are proven by `make prove` to change no module output when every reset spans a clock edge.
- Test-mode reset: the reset synchronizers are bypassed in test mode, so a reset with the clock stopped would expose both of those registers. The testbench does not apply one.

## Build and check

The build needs these installed tools: the `signoff` command, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys, Verilator, Icarus Verilog, SymbiYosys
with z3, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The `signoff` command is
the project's sign-off, and only a release run that ends `SIGNOFF PASS` signs the die off. `make
ci` is the test command. Generated files go to `build/`, and no kit file is copied into the tree.

| command | what it does |
|---|---|
| `make ci` | lint, model self-checks, `signoff run` on lock, design, bench, coverage and mutants, `make prove`, the flow through placement, `signoff run --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage in `build/nerine` (`route` stops at its own gate and ends with the post-route ECO) |
| `make signoff` | the release run: the flow to the filled stream, `signoff run signoff/nerine.toml --record` and the project's scripts |
| `make views` | the hand-off views (stream with seal ring and fill, LEF, Liberty and SPEF per corner, netlist, SDC per mode), each read back by a tool |
| `make check-floorplan` | floorplan, scan, supply and constraint checks on the placed design (52% +- 3 here, 52% +- 1 on the final layout) |
| `make lint`, `make prove` | Verilator lint with the kit's models, and the proofs of the surviving reset mutants |
| `make bist-netlist` | March C- on every memory port of the final netlist, and a stuck read bit that it must find |
| `make activity`, `make power-integrity` | the workload's activity, and power, drop maps and EM tables from the sign-off run |
| `make analog-views`, `make layout-picture` | the analog corner's views checked against the corner, and a picture of a stage's layout |
| `scripts/bench_lanes.sh N`, `python3 model/gen_cases.py` | the workload, line and arming runs at `LANES` = N, and the expected packets in `tests/cases` |

## Contents

| folder | contents |
|---|---|
| `rtl/`, `constraints/` | one module per file (`nerine` the top with its pads, `nerine_core` the logic), and the SDC of the `func` and `shift` modes |
| `tb/`, `model/` | the self-checking testbench, the analog corner's model, the bit-exact reference model and the case generator |
| `tests/` | generated cases in `cases/`, reset-mutant proofs in `formal/` |
| `flow/`, `scripts/` | the flow on OpenROAD-flow-scripts, the project's own checks, CI, sign-off, views and reports |
| `signoff/`, `views/` | the sign-off configuration with its limits and pending list, and the analog corner's LEF and Liberty |
| `doc/` | the [specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), analog corner, power integrity, design review, fill and layout checks |
| `runs/` | the run table and the records of runs that decided something |
