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

The picture shows the final layout of release 1.1 (2816 x 2780 um, commit `f20a7e6`, drawn by
`make layout-picture`): the two blocks of four line memories facing their pin channels (southeast
and northwest), the two comb memories side by side under the northwest block with their pins
south, the analog block filling the northeast corner and the logic in the L around them.

## Release 1.1

Release 1.1 is commit `f20a7e6`: `make signoff` and then `make views` ran on a clean checkout of
it (run record "Release run of release 1.1"), and the integration notes, the power-integrity
results and the analog corner's document come from that run. The release is **not signed off**:
`signoff run signoff/nerine.toml --release` needs a run with nothing open, and two items stay open
(below). Release 1.0 (commit `2a73c51`, run record "Release run of closure round six") is
replaced by it. The commits after `f20a7e6` change only documents and run records.

## Status

The design is **not signed off**. The RTL is frozen at commit `cb9d9c3`, with the later changes
listed under RTL freeze below.

Closed: the specification, the reference model, the RTL at full size with `LANES` = 2, the bench
(passing on RTL and both netlists, with coverage and mutants), the constraints of both modes, and
the whole flow: pad ring, macros, grid, scan chains, clock trees with their own entries into the
memory pin channels and beside the ADC input flops, global and detailed routing, a post-route ECO,
antenna repair, fill and the stream with seal ring and the analog corner's abstract. `make
signoff` rebuilds it from a clean checkout and runs the sign-off command and the project's
scripts; `make views` writes the hand-off views and reads each back.

The release run of release 1.1 is `make signoff` on a clean checkout of commit `f20a7e6` with the
committed settings, nothing widened on the command line. Every stage ran, from synthesis to the
stream, and the sign-off command and the project's scripts followed, in 3 h 24 min on ten threads.
It ended `SIGNOFF OPEN` (not signed off) with 28 checks passed and none failed, among them bench,
coverage, mutants, gate-level simulation (22 of 22), equivalence, crossings, slack, electrical,
clocks, grid, placement, antennas, IR, power, DRC, LVS, constraints and exceptions. Setup, hold,
recovery, removal and the port budgets pass in both modes at every corner (setup +0.042 ns, hold
+0.036 ns at worst), no slew, capacitance or fanout limit is exceeded, and the shift mode's port
skew is 1.029 ns against 1.2 ns. Routing is open on the top-layer check's `tool:` row alone. Of
the project's scripts, four-state reset, scan flush, memory BIST on the final netlist, EM, signal
layers, clock trunk and TopMetal2 spacing pass, and the floorplan check fails on utilization.

Improved since the release run of closure round eight (run records "Port skew of a falling-edge
register" and "Release run of release 1.1"): the port-B clock switch's `b_enable`, clocked on the
falling edge, took the core clock pad's fall, about 1.06 ns slower than its rise, and stood 1.533
ns late against the shift mode's 1.2 ns port skew. The ECO's shift session now gives a register
more than 1.1 ns late its clock from an earlier buffer of its branch, and the skew is 1.029 ns. A
trial of smaller clock tree leaf buffers (run record "Clock tree leaf buffers") saved 0.007 mm2 at
global route but halved the setup and hold margins there, and was not taken.

The two mutants that survive within the sign-off bars (the mixer's `product_valid` and the
framer's `read_done` left unreset) are proven by `make prove` to change no output of their module
when every reset spans a clock edge, which the reset synchronizers ensure in the functional mode
(SymbiYosys, k-induction on z3, with a control mutant of each that must fail). In test mode the
synchronizers are bypassed, so a tester reset with the clock stopped would show both; the bench
does not apply one.

Open (with their figures, causes and attempts in `signoff/pending`):

- utilization on the final layout 54.9% against 52% +- 1: the die is the widest that the outline
  goal allows, and the scan flops take 0.457 mm2 of the 0.926 mm2 that the band allows;
- the sign-off command's top-layer check, which cannot judge a die whose ports are bond pads on
  TopMetal2 (a `tool:` row, tried again in this run with the same 42 nets;
  `scripts/check_signal_layers.tcl` stands in and passes).

Weak points seen in this run: the worst setup path (+0.042 ns) is a scan hop from a lockup latch
into the scan input of the link reset synchronizer's output flop, which the ECO could not shorten
further by sizing, and the shift mode's port skew rests on `a_enable`, the switch's other
falling-edge register, 0.17 ns inside its limit.

The power-integrity results (drop maps, EM tables, power of every bench run on the final netlist,
`make power-integrity`) are from the release 1.1 layout: 73.60 mW in the workload's line window,
static drop 0.33% on VDD and 0.26% on VSS, worst grid wire 17.1% (VDD Metal1) and worst via 3.5%
(TopVia2) of the DC limit at the workload's power, which is 21.3% against 50% at 1.25 x.

`make views` ran on the release 1.1 layout and read back every view (all 11, `views/readback.txt`
in the build). The netlist with its SPEF and SDC times to the sign-off figures in every mode and
corner (+0.042 ns setup at slow, +0.036 ns hold at fast), and the stream that it hands over is the
one that sign-off checked. The integration notes' pad table matches the release 1.1 layout's DEF.

`make ci` passed on clean checkouts of commits `de15eb6`, `1aeb3d0`, `cb28ae7` and `e969e29` (7
passed, 0 failed, 14 to 15 minutes each, with `make prove` among them). The commits after
`e969e29` change only documents.

RTL freeze: the RTL was frozen at commit `cb9d9c3`. The changes since were each called for by a
release run's reports: the line-memory wrapper loads its write address and data only for its own
writes (commit `114d94d`), the framer keeps one port-B read request per memory block, the uplink
outputs leave through a fixed delay (commit `3192e78`), and each line memory takes its write
enable from its own one-hot bit (commit `74a6fe3`). Bench, coverage and the mutant bars were met
again after the last of them.

Figures below come from the release run of release 1.1 (commit `f20a7e6`) unless the row names
another run.

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | sign-off bench |
| bench runs, coverage, mutants | all pass; 90% lines and branches; mutant bars | 16 of 16; 99.6% / 99.5%; 96.7% and 95% against 85% and 70% | sign-off run |
| die outline | at most 7,830,000 um2 | 2816 x 2780 um, 7,828,480 um2 | `flow/config.mk` |
| utilization of the free area, final layout | 52% +- 1 | 54.9% (0.961 mm2 of cells in 1.748 mm2; 0.950 mm2 at global route) | floorplan check |
| setup at global route, slow / hold, fast | gate -0.5 / -0.1 ns | +0.099 / +0.065 ns, 54,847 cells (fitted layer RC) | stage reports |
| setup after routing, every mode and corner | no negative slack | pass (+0.042 ns worst, func, slow) | sign-off slack |
| hold, recovery, removal | no negative slack | pass at every corner in both modes (hold +0.036 ns, recovery +0.817 ns, removal +0.159 ns worst) | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | pass at every corner (setup 0.94 ns, hold 0.68 ns worst) | sign-off slack |
| slew, capacitance, fanout | Liberty's limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps; 0.5 ns func, 1.2 ns shift | 130.8 ps; 0.39 ns func; 1.03 ns shift (slow) | sign-off clocks |
| crossings | every crossing synchronized as stated | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.33% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 73.60 mW (clock 24.18 mW, pads 5.83 mW) | sign-off power |
| timing exceptions | each with a written reason | 14 exceptions, 3,116 of 53,814 endpoints excepted | sign-off exceptions |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes; a fault is found | March C- passes on both ports of 8 line memories and on 2 comb memories; a stuck read bit in `u_line_mem5` port B is found | `scripts/bist_netlist.sh` |
| scan shift, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 17.1% worst wire (VDD Metal1), 3.5% worst via (TopVia2) | `scripts/em_check.py` |
| reset mutants unobservable | proof | both proven, controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all 11 | `scripts/views.sh` |

## Using it

The project needs these tools, all installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, SymbiYosys with z3, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit
in `$PDK_ROOT`. No kit file is copied into the repository. The sign-off command's top-layer check
cannot serve this die, whose ports are bond pads on TopMetal2; `scripts/check_signal_layers.tcl`
stands in for it (see the layout checks).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, lint, `signoff run signoff/nerine.toml --only lock,design,bench,coverage,mutants`, `make prove`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/nerine` |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, ADC input registers, routing layers, scan flops, chains, supplies, TopMetal2 spacing, SDC names and unconstrained endpoints on the placed design (52% +- 3; `make signoff` runs it on the final layout with 52% +- 1) |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `scripts/bench_lanes.sh N` | builds the bench at `LANES` = N and runs the workload, lines and arming runs |
| `make cts`, `make route`, `make final` | the later stages; `make route` stops at its own gate, and ends with the post-route ECO |
| `make signoff` | the release run: the flow to the filled stream, `signoff run signoff/nerine.toml --record` and the project's scripts (`scripts/signoff.sh`) |
| `make views` | the hand-off views in `build/nerine/views` (stream with seal ring and fill, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode), each read back by a tool that uses it |
| `make prove` | the proofs that the two surviving reset mutants change no output of their module, each with a control mutant that must fail (SymbiYosys and z3, a few seconds) |
| `make bist-netlist` | March C- on every memory port in the final netlist, and the same run with a stuck read bit, which it must find |
| `make activity`, `make power-integrity` | the workload's activity as a hand-off view; power of every bench run, drop maps and EM tables from the sign-off run |
| `make analog-views` | the analog corner's LEF, Liberty, model and RTL instance against each other and the corner |
| `make layout-picture PICTURE_STAGE=6_final` | a picture of a stage's layout |
| `python3 model/gen_cases.py` | regenerates the bench's expected packets in `tests/cases` |

`build/` holds every generated file and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `nerine` is the top with its pads, `nerine_core` the logic |
| `tb/` | the self-checking bench and the analog corner's simulation model |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `tests/cases/` | generated case files (register writes, ADC stimulus, expected packets) |
| `tests/formal/` | the reset mutants' proofs: miters, the mutant generator and the SymbiYosys tasks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the flow on OpenROAD-flow-scripts: pad ring, macro placement, grid, scan, placement and later stages |
| `views/` | the analog corner's LEF and Liberty, generated by `scripts/analog_views.py` |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the analog corner (`analog_corner.rst`), power integrity (`power_integrity.rst`), the review table (`design_review.rst`), fill (`fill.rst`) and the project's layout checks (`layout_checks.rst`) |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/` | the floorplan check, the cell count, the ROM and analog view generators, the CI and sign-off scripts, the hand-off views, the power-integrity reports, and the project's own checks (scan shift, reset, memory BIST on the netlist, EM, clock trunk, TopMetal2 spacing, signal layers) |
