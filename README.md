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

The picture shows the final layout of the latest release run (2816 x 2780 um, commit `2fe6397`,
drawn by `make layout-picture`): the two blocks of four line memories facing their pin channels
(southeast and northwest), the two comb memories side by side under the northwest block with their
pins south, the analog block filling the northeast corner and the logic in the L around them.

## Release 1.0

Release 1.0 is commit `2a73c51`: `make signoff` and then `make views` ran on a clean checkout of
it (run record "Release run of closure round six"), and the integration notes, the
power-integrity results and the analog corner's document come from that run. The release is **not
signed off**: `signoff run signoff/nerine.toml --release` needs a run with nothing open. The
later release run of closure round eight (below) is not a hand-off release; no views or
power-integrity reports were made from it.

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

The latest release run (run record "Release run of closure round eight") is `make signoff` on a
clean checkout of commit `2fe6397` with the committed settings, nothing widened on the command
line. Every stage ran, from synthesis to the stream, in 2 h 57 min on ten threads. It ended
`SIGNOFF FAIL` (not signed off) with 25 checks passed, among them bench, coverage, mutants,
gate-level simulation (22 of 22), equivalence, crossings, grid, placement, antennas, IR, power,
DRC, LVS, constraints and exceptions. Setup, hold, recovery, removal and the port budgets pass in
both modes at every corner (setup +0.015 ns, hold +0.046 ns at worst), and no slew, capacitance or
fanout limit is exceeded. The slack and electrical checks failed only on their pending rows, which
nothing under them failed any more, and the rows are removed. The clocks check failed on the port
skew of the shift mode (below), and routing is open on the top-layer check's `tool:` row. Of the
project's scripts, four-state reset, scan flush, memory BIST on the final netlist, EM, signal
layers, clock trunk and TopMetal2 spacing pass, and the floorplan check fails on utilization.

Improved in this round, each at the cause that the earlier runs' reports show (run records "Comb
row under the northwest block" and "Release run of closure round eight"):

- the comb memories lie under the northwest block with their pins south, so the middle band below
  them is open from west to east; at the foot of the band their row reached 200 um west of the
  southeast block, and the comb's word select was routed round its end (-0.257 ns in round seven).
  Detailed routing now leaves -0.178 ns before the ECO (-3.684 ns in round seven), the ECO closes
  setup (+0.015 ns at sign-off), and the signal wire is 3.49 m instead of 3.71 m;
- the ECO's shift session also buffers routed nets near their slew and capacitance limits, and no
  pin is over at any corner in either mode;
- the two mutants that survive within the sign-off bars (the mixer's `product_valid` and the
  framer's `read_done` left unreset) are proven by `make prove` to change no output of their
  module when every reset spans a clock edge, which the reset synchronizers ensure in the
  functional mode (SymbiYosys, k-induction on z3, with a control mutant of each that must fail).
  In test mode the synchronizers are bypassed, so a tester reset with the clock stopped would show
  both; the bench does not apply one.

Open (the last two with their figures, causes and attempts in `signoff/pending`):

- port skew in the shift mode, 1.533 ns at the slow corner and 1.277 ns at typical against 1.2 ns
  in this run, at one register: the port-B clock switch's `b_enable`, on the falling clock edge,
  takes the core clock pad's fall, about 1.06 ns slower than its rise. From commit `f16e103` on,
  the ECO's shift session gives a register more than 1.1 ns late its clock from an earlier buffer
  of its branch. The release flow's three ECO rounds at that commit, run again from this run's
  detailed route, passed the slack, electrical, clocks and antenna checks (port skew 1.029 ns,
  setup +0.042 ns, hold +0.036 ns; run record "Port skew of a falling-edge register"), so the
  pending row is removed; no release run from a clean checkout has confirmed it yet;
- utilization on the final layout 54.9% against 52% +- 1: the die is the widest that the outline
  goal allows, and the scan flops take 0.457 mm2 of the 0.926 mm2 that the band allows;
- the sign-off command's top-layer check, which cannot judge a die whose ports are bond pads on
  TopMetal2 (a `tool:` row, tried again in this run; `scripts/check_signal_layers.tcl` stands in).

The power-integrity results (drop maps, EM tables, power of every bench run on the final netlist,
`make power-integrity`) are from the release 1.0 layout: 75.01 mW in the workload's line window,
static drop 0.37% on VDD and 0.25% on VSS, worst grid wire 21.2% and worst via 3.6% of the DC
limit at the workload's power. The sign-off command's own power and IR checks and the EM script
on the round-eight layout give 73.59 mW, 0.33% on VDD and 0.26% on VSS, and 17.1% and 3.5%.

`make views` ran on the release 1.0 layout and read back every view (all 11, `views/readback.txt`
in the build; the netlist with its SPEF and SDC times to -0.226 ns at the slow corner, as
sign-off). Its `final` prerequisite ran the fill and stream merge again, and the stream that it
rewrote was not compared with the one that sign-off checked. From commit `2b233dd` on, the final
stage leaves an up-to-date stream as it is. The integration notes' pad table matches the release
1.0 layout's DEF.

`make ci` passed on clean checkouts of commits `de15eb6`, `1aeb3d0` and `cb28ae7` (7 passed, 0
failed, 14 to 15 minutes each, with `make prove` among them); the commit after `cb28ae7` changes
only this file.

RTL freeze: the RTL was frozen at commit `cb9d9c3`. The changes since were each called for by a
release run's reports: the line-memory wrapper loads its write address and data only for its own
writes (commit `114d94d`), the framer keeps one port-B read request per memory block, the uplink
outputs leave through a fixed delay (commit `3192e78`), and each line memory takes its write
enable from its own one-hot bit (commit `74a6fe3`). Bench, coverage and the mutant bars were met
again after the last of them.

Figures below come from the release run of closure round eight (commit `2fe6397`) unless the row
names another run.

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | sign-off bench |
| bench runs, coverage, mutants | all pass; 90% lines and branches; mutant bars | 16 of 16; 99.6% / 99.5%; 96.7% and 95% against 85% and 70% | sign-off run |
| die outline | at most 7,830,000 um2 | 2816 x 2780 um, 7,828,480 um2 | `flow/config.mk` |
| utilization of the free area, final layout | 52% +- 1 | 54.9% (0.961 mm2 of cells in 1.748 mm2; 0.950 mm2 at global route) | floorplan check |
| setup at global route, slow / hold, fast | gate -0.5 / -0.1 ns | +0.099 / +0.065 ns, 54,847 cells (fitted layer RC) | stage reports |
| setup after routing, every mode and corner | no negative slack | pass (+0.015 ns worst, func, slow) | sign-off slack |
| hold, recovery, removal | no negative slack | pass at every corner in both modes (hold +0.046 ns worst, fast) | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | pass at every corner (setup 1.01 ns, hold 0.67 ns worst) | sign-off slack |
| slew, capacitance, fanout | Liberty's limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps; 0.5 ns func, 1.2 ns shift | 131.0 ps; 0.40 ns func; **1.53 ns shift (slow), 1.28 ns (typical)**; 1.03 ns in the trial of commit `f16e103` | sign-off clocks |
| crossings | every crossing synchronized as stated | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.33% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 73.59 mW | sign-off power |
| timing exceptions | each with a written reason | 14 exceptions, 3,116 of 53,814 endpoints excepted | sign-off exceptions |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes; a fault is found | March C- passes on both ports of 8 line memories and on 2 comb memories; a stuck read bit in `u_line_mem5` port B is found | `scripts/bist_netlist.sh` |
| scan shift, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 17.1% worst wire, VDD Metal1 | `scripts/em_check.py` |
| reset mutants unobservable | proof | both proven, controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all 11 (release 1.0 layout) | `scripts/views.sh` |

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
