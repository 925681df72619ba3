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

The picture shows the routed die of the closure trial (2816 x 2780 um): the two blocks of four
line memories facing their pin channels (southeast and northwest), the two comb memories side by
side above the southeast block, the analog block filling the northeast corner and the logic in the
L around them.

## Status

The design is **not signed off**. The RTL is frozen at commit `cb9d9c3`, with the later changes
listed under RTL freeze below.

Closed: the specification, the reference model, the RTL at full size with `LANES` = 2, the bench
(passing on RTL and both netlists, with coverage and mutants), the constraints of both modes, and
the whole flow: pad ring, macros, grid, scan chains, clock trees with their own entries into the
memory pin channels and beside the ADC input flops, global and detailed routing, a post-route ECO
on the extracted wires, antenna repair, fill and the stream with seal ring and the analog
corner's abstract. `make signoff` rebuilds it from a clean checkout and runs the sign-off command
and the project's scripts; `make views` writes the hand-off views and reads each back.

The newest complete layout is the closure trial (run record "Closure trial"): `make final` on a
clean checkout of commit `07098fe` with the flow fixes up to commit `db6a291` taken in as it ran,
then the sign-off command's slack, clock and electrical checks on its routed database. Its final
report stopped on floating rail pieces between the comb memories, which commit `0449cbe` removes,
so DRC, LVS, IR and the other layout checks were not run on it. The release run, `make signoff` on
a clean checkout with the committed settings only, started from commit `09c6a7c`; its first try
lost its routed database to a fault of the ECO loop in the Makefile (commit `6979f2f`) and was
started again from the route stage (run record "Release run of the closure" once it ends).

Closed against the release run of the earlier pass (commit `1078d9c`), on the trial's layout:
output hold at the uplink (-0.18 ns to +0.57 ns at the fast corner, with the pad's specified 2 pF
load), shift-mode recovery and setup from `rst_n` (-5.18 ns to +3.51 ns, now timed as a tester
input), clock slew at the ADC input flops (192.8 ps to 120.9 ps at typical), the port-B address
slew, and the board-load exemption of the output pads.

Open, each with its figure in `signoff/pending`:

- setup -2.16 ns (func, slow, 71 endpoints; -3.22 ns before) on the comb's staging select and the
  port-B read of `u_line_mem4`, whose register outside the block is clocked 0.9 ns before its
  memory; recovery -0.35 ns (-2.09 ns before); one hold miss of 0.8 ps at the fast corner;
- shift hold -1.41 ns (slow; -2.98 ns before) from a scan input, which the ECO's shift session,
  added after the trial, now repairs on the extracted wires;
- 260 slew and 126 capacitance pins over at the slow corner (546 and 183 before), and one comb
  memory clock pin over its slew limit at the fast corner;
- port skew in shift mode 1.34 ns against 1.2 ns, from the ADC input flops' own clock buffers;
- utilization 54.8% on the final layout against 52% +- 1: the die is the widest that the outline
  goal allows (run record "Die outline and the analog corner");
- the south core supply pads are not joined to the core ring (see the power-integrity results);
- the sign-off command's top-layer check, which cannot judge a die whose ports are bond pads on
  TopMetal2 (a `tool:` row; `scripts/check_signal_layers.tcl` stands in).

`make ci` passed on clean checkouts of commits `e5670d9` and `de868ff` (6 passed, 0 failed, 17 to
18 minutes); the commits after `de868ff` change only documents.

RTL freeze: the RTL was frozen at commit `cb9d9c3`. The changes since were each called for by a
release run's reports: the line-memory wrapper loads its write address and data only for its own
writes (commit `114d94d`), the framer keeps one port-B read request per memory block, and the
uplink outputs leave through a fixed delay (commit `3192e78`). Bench 14 of 14, coverage 99.5% of
lines and 99.4% of branches, and the mutant bars were met again after the last of them.

Figures below come from the closure trial unless the row names another run.

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | sign-off bench, RTL of commit `3192e78` |
| bench runs, coverage, mutants | all pass; 90% lines and branches; mutant bars | 14 of 14; 99.5% / 99.4%; pass | `signoff run --only lock,design,bench,coverage,mutants`, commit `3192e78` |
| die outline | at most 7,830,000 um2 | 2816 x 2780 um, 7,828,480 um2 | `flow/config.mk` |
| utilization of the free area, final layout | 52% +- 1 | 54.8% (0.958 mm2 of cells in 1.749 mm2) | floorplan check on the trial's final layout |
| placed standard cells | corrected to the count | 55,904 at global route | stage report, global route |
| setup at global route, slow / hold, fast | gate -0.5 / -0.1 ns | -0.451 / +0.024 ns | stage reports |
| setup after routing, every mode and corner | no negative slack | -2.159 ns (func, slow, 71 endpoints) | sign-off slack |
| hold, recovery, removal | no negative slack | recovery -0.352 ns (func, slow); hold -0.0008 ns (func, fast); shift hold -1.415 ns (slow); shift recovery +3.51 ns, removal +0.40 ns | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | setup +1.467 ns (slow), hold +0.567 ns (fast) | sign-off slack |
| slew, capacitance | Liberty's limits | 260 / 126 pins over (slow), 1 clock pin over (fast) | sign-off electrical |
| clock slew at typical | 150 ps | 120.9 ps | sign-off clocks |
| port skew | func 0.5 ns, shift 1.2 ns | func 0.14 (adc) and 0.27 ns (link); shift 1.34 ns (slow) | sign-off clocks |
| signal layers | Metal1 to Metal5 | none above Metal5 (release layout of `1078d9c`) | `scripts/check_signal_layers.tcl` |
| memory BIST on the final netlist | passes; a fault is found | pass on every port; stuck bit in `u_line_mem5` port B found (release layout of `1078d9c`) | `scripts/bist_netlist.sh` |
| hand-off views read back | every view read by a tool | all 11 read back (release layout of `1078d9c`) | `scripts/views.sh` |
| static IR drop at the workload's power | 1.6% per rail | 0.40% (VDD), 0.32% (VSS), release run of `1078d9c` | sign-off IR |
| supply EM at the workload's power | 40% of the DC limit | 18.2% worst wire, 3.6% worst via, release run of `1078d9c` | `scripts/em_check.py` |
| power on the peak workload | reported | 74.21 mW (whole run, 5 pF outputs), release run of `1078d9c` | sign-off power |
| DRC, LVS, antennas | clean | 0 markers, 26 of 26, 0 nets (release run of `1078d9c`); not run on the trial | sign-off |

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
