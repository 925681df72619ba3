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

The picture shows the final layout of the latest release run (2816 x 2780 um, commit `2a73c51`,
drawn by `make layout-picture`): the two blocks of four line memories facing their pin channels
(southeast and northwest), the two comb memories side by side above the southeast block, the
analog block filling the northeast corner and the logic in the L around them.

## Release 1.0

Release 1.0 is commit `2a73c51`: `make signoff` and then `make views` ran on a clean checkout of
it (run record "Release run of closure round six"), and the figures of this file, the integration
notes, the power-integrity results and the analog corner's document come from that run. The
release is **not signed off**: `signoff run signoff/nerine.toml --release` needs a run with
nothing open, and slack, electrical, utilization and the top-layer check's `tool:` row are open,
each with its best figure and cause below and in `signoff/pending`.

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

The latest release run (run record "Release run of closure round six") is `make signoff` on a
clean checkout of commit `2a73c51` with the committed settings, nothing widened on the command
line. Every stage ran, from synthesis to the stream, in 2 h 12 min on ten threads. It ended
`SIGNOFF OPEN` (not signed off) with 26 checks passed, among them bench, coverage, mutants,
gate-level simulation (22 of 22), equivalence, crossings, clocks, grid, placement, antennas, IR,
power, DRC, LVS, constraints and exceptions, and hold at every corner and in both modes. Slack,
electrical and routing are open, each with its row in `signoff/pending`. Of the project's
scripts, four-state reset, scan flush, memory BIST on the final netlist, EM, signal layers, clock
trunk and TopMetal2 spacing pass, and the floorplan check fails on utilization.

Improved in this round, each at the cause that the earlier runs' reports show (run records
"Buffering of routed nets in the ECO" and "Release run of closure round six"):

- each scan lockup latch starts a hop of more than 250 um at a buffer beside it, and the lockup
  latch's path into the framer (-0.068 ns in round five) no longer misses; global route ended at
  +0.010 ns of setup in this run (-0.405 ns in round five);
- the ECO buffers every pin that its repair leaves above 90% of its slew or capacitance limit on
  the extraction, because nets routed round a memory row read short on the repair's Steiner
  trees; slew misses went from 3 to none, capacitance misses from 3 to 1 (2 in the shift mode),
  and setup from -0.276 ns (3 endpoints) to -0.226 ns (2).

Open, each with its figure, cause and attempts in `signoff/pending`:

- setup -0.226 ns (func, slow, 2 of 16,008 endpoints, 0.356 ns in all): a port-B read hold mux of
  `u_line_mem4` (an `sg13g2_nand2_2`, the largest NAND, timed in both port-B clocks) drives 356 fF round a corner of the
  northwest block, and the comb's phase select reaches `current[45]` through gates on 146 and 97 fF
  either side of the comb row (-0.130 ns); the repair cannot see such detours on its Steiner trees.
  Commit `92996cb` buffers the slow gates on the paths that still miss after the repair and runs
  three ECO rounds; as a trial on this run's routed database it gave +0.050 ns of setup, +0.102 ns
  of hold and no slew or capacitance miss (run record "Buffering of routed paths in the ECO"). Its
  own release run (run record "Release run of closure round seven", not a hand-off release) closed
  the port-B path but left the comb's path at -0.257 ns: each ECO round repaired it on the
  session's estimate and the route of the round's changes undid it;
- capacitance `_110211_/Y` at 321.8 fF against 300 fF at the slow corner (and `fanout7249/X` at
  305.7 fF in the shift mode), an inverter whose net runs round the comb row and took four antenna
  diodes in the last ECO round's route; the same trial cleared it, and the release run of round
  seven left `fanout7249/X` alone (312.2 fF, shift mode), on a net that is constant in the
  functional mode in which the ECO checks slew and capacitance;
- utilization on the final layout 55.6% against 52% +- 1: the die is the widest that the outline
  goal allows, and on the final layout the scan flops take 0.456 mm2 of the 0.927 mm2 that the
  band allows;
- two mutants survive within the sign-off bars (the mixer's `product_valid` and the framer's
  `read_done` left unreset); each loads, while its domain is still in reset, the reset value of a
  register that shares its reset, and feeds only registers in that reset, so no port shows the
  difference in functional mode (reasoned, not proven);
- the sign-off command's top-layer check, which cannot judge a die whose ports are bond pads on
  TopMetal2 (a `tool:` row, tried again in this run; `scripts/check_signal_layers.tcl` stands in).

The power-integrity results (drop maps, EM tables, power of every bench run on the final netlist,
`make power-integrity`) are from the latest release layout: 75.01 mW in the workload's line
window, static drop 0.37% on VDD and 0.25% on VSS, worst grid wire 21.2% and worst via 3.6% of the
DC limit at the workload's power.

`make views` ran on the latest release layout and read back every view (all 11, `views/readback.txt`
in the build; the netlist with its SPEF and SDC times to -0.226 ns at the slow corner, as
sign-off). Its `final` prerequisite ran the fill and stream merge again, and the stream that it
rewrote was not compared with the one that sign-off checked. From commit `2b233dd` on, the final
stage leaves an up-to-date stream as it is. The integration notes' pad table
matches the release layout's DEF.

`make ci` passed on clean checkouts of commits `2a73c51` and `d9312ed` (6 passed, 0 failed, about
16 minutes each); the commits after `d9312ed` change only documents, run records and the pending
rows.

RTL freeze: the RTL was frozen at commit `cb9d9c3`. The changes since were each called for by a
release run's reports: the line-memory wrapper loads its write address and data only for its own
writes (commit `114d94d`), the framer keeps one port-B read request per memory block, the uplink
outputs leave through a fixed delay (commit `3192e78`), and each line memory takes its write
enable from its own one-hot bit (commit `74a6fe3`). Bench, coverage and the mutant bars were met
again after the last of them.

Figures below come from the latest release run (commit `2a73c51`) unless the row names another run.

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | sign-off bench |
| bench runs, coverage, mutants | all pass; 90% lines and branches; mutant bars | 16 of 16; 99.6% / 99.5%; 96.7% and 95% against 85% and 70% | sign-off run |
| die outline | at most 7,830,000 um2 | 2816 x 2780 um, 7,828,480 um2 | `flow/config.mk` |
| utilization of the free area, final layout | 52% +- 1 | 55.6% (0.973 mm2 of cells in 1.749 mm2; 0.961 mm2 at global route) | floorplan check |
| setup at global route, slow / hold, fast | gate -0.5 / -0.1 ns | +0.010 / +0.021 ns, 55,530 cells (fitted layer RC) | stage reports |
| setup after routing, every mode and corner | no negative slack | -0.226 ns (func, slow, 2 endpoints); typical, fast and shift pass; +0.050 ns in the trial of commit `92996cb` on this layout | sign-off slack |
| hold, recovery, removal | no negative slack | pass at every corner in both modes (hold +0.058 ns worst, shift, fast) | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | pass at every corner (setup 1.04 ns, hold 0.56 ns worst) | sign-off slack |
| slew, capacitance | Liberty's limits | 0 slew pins; 1 capacitance pin over in func, 2 in shift (slow), none at typical or fast; none in the trial of commit `92996cb` | sign-off electrical |
| clock slew at typical, port skew | 150 ps; 0.5 ns func, 1.2 ns shift | 126.8 ps; 0.37 ns func, 1.18 ns shift | sign-off clocks |
| crossings | every crossing synchronized as stated | pass | sign-off crossings |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.37% VDD, 0.25% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 75.01 mW | sign-off power |
| timing exceptions | each with a written reason | 14 exceptions, 3,132 of 53,822 endpoints excepted | sign-off exceptions |
| signal layers | Metal1 to Metal5 | none above Metal5 | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes; a fault is found | March C- passes on both ports of 8 line memories and on 2 comb memories; a stuck read bit in `u_line_mem5` port B is found | `scripts/bist_netlist.sh` |
| scan shift, four-state reset, clock trunk, TopMetal2 spacing | pass | pass (8 chains of 907 and 908 bits) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 21.2% worst wire, VDD Metal1 (26.6% of the limit at 1.25 x) | `scripts/em_check.py` |
| hand-off views read back | every view read by a tool | all 11 | `scripts/views.sh` |

## Using it

The project needs these tools, all installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit
in `$PDK_ROOT`. No kit file is copied into the repository. The sign-off command's top-layer check
cannot serve this die, whose ports are bond pads on TopMetal2; `scripts/check_signal_layers.tcl`
stands in for it (see the layout checks).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run signoff/nerine.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/nerine` |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, ADC input registers, routing layers, scan flops, chains, supplies, TopMetal2 spacing, SDC names and unconstrained endpoints on the placed design (52% +- 3; `make signoff` runs it on the final layout with 52% +- 1) |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `scripts/bench_lanes.sh N` | builds the bench at `LANES` = N and runs the workload, lines and arming runs |
| `make cts`, `make route`, `make final` | the later stages; `make route` stops at its own gate, and ends with the post-route ECO |
| `make signoff` | the release run: the flow to the filled stream, `signoff run signoff/nerine.toml --record` and the project's scripts (`scripts/signoff.sh`) |
| `make views` | the hand-off views in `build/nerine/views` (stream with seal ring and fill, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode), each read back by a tool that uses it |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the flow on OpenROAD-flow-scripts: pad ring, macro placement, grid, scan, placement and later stages |
| `views/` | the analog corner's LEF and Liberty, generated by `scripts/analog_views.py` |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the analog corner (`analog_corner.rst`), power integrity (`power_integrity.rst`), the review table (`design_review.rst`), fill (`fill.rst`) and the project's layout checks (`layout_checks.rst`) |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/` | the floorplan check, the cell count, the ROM and analog view generators, the CI and sign-off scripts, the hand-off views, the power-integrity reports, and the project's own checks (scan shift, reset, memory BIST on the netlist, EM, clock trunk, TopMetal2 spacing, signal layers) |
