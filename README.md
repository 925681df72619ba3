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

The picture shows the routed die of the first full pass: the two blocks of four line memories
facing their pin channels (southeast and northwest), the two comb memories side by side above the
southeast block, the analog corner's abstract in the northeast and the logic in the L around
them.

## Status

The design is **not signed off**. The RTL is frozen at commit `cb9d9c3` (see RTL freeze below).

Closed: the specification, the reference model, the RTL at full size with `LANES` = 2 chosen from
the cell count, the bench (passing on RTL, with coverage and mutants), the constraints of both
modes, the flow through placement, scan chains stitched in the flow and checked by the floorplan
check, the shift simulation of every chain (`scripts/scan_flush.sh`), the four-state reset
simulation (`scripts/reset_xcheck.sh`), and the scripts for the clock trunk
(`scripts/check_clock_trunk.tcl`), TopMetal2 spacing (`scripts/check_tm2_spacing.py`) and EM
(`scripts/em_check.py`), each seen to fail on a bad input. The flow now runs on to global route,
detailed route, the stream with seal ring, the analog corner's abstract and fill in tiles, and
`make signoff` runs the sign-off command and the project's scripts on the result.

Open: timing after global route misses by -3.22 ns (setup, slow) and -2.09 ns (hold, fast), so the
first full pass was taken past the flow's own gate (`ROUTE_GATE_SETUP_NS=-5 ROUTE_GATE_HOLD_NS=-3`
on the command line) to find every remaining miss. The causes are known and recorded in the run
log: clock branches whose buffers the legalizer put into a memory pin channel reach their sinks
round the block, and synthesis merged the per-memory write registers into one set that drives
both blocks. The first full pass reached a filled stream with seal ring, and the sign-off run on
it is recorded in the run log ("First full pass"), with every miss in `signoff/pending`: timing, slew
and capacitance, clock skew, 26 antenna nets, and the top-layer limit, which counts the ports'
bond-pad pins. That run ended `SIGNOFF FAIL` (20 checks passed). IR drop, EM, DRC, LVS, gate-level
simulation, equivalence, scan shift, reset, clock trunk and TopMetal2 spacing pass on it.

RTL freeze: the RTL is frozen at commit `cb9d9c3`, whose last change added the port-B test clock
mux. Line and branch coverage is 99.5% / 99.4% (sign-off run of the first full pass, bar 90%) and
the mutant bars are met. Later RTL changes need a reason from a report, a review or a failing test;
the merged write registers above are such a reason and are still open.

Figures below come from commit `cb9d9c3` (CI: `make ci` on a clean checkout, 6 passed, 0 failed,
repeated at `37456a7`) and, for the layout, from the first full pass at commit `0a50114`, whose flow files equal the
later commits' (only the sign-off configuration and documents changed since).

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | `make ci`, workload run |
| bench runs on RTL | all pass | 9 of 9 (14 items) | `make ci` |
| mutants caught | 85% of 30, 70% of 20 in control logic | pass | `make ci` |
| line and branch coverage | at least 90% | 99.5% / 99.4% | `make ci`, sign-off run of the first full pass |
| placed standard cells | about 32,000 planned, corrected to the count | 51,501 before the tree, 54,839 after global route repair | `make place`, stage report at global route |
| utilization of the free area | 52% | 52.9% (0.859 mm2 of cells in 1.625 mm2) | `make check-floorplan` |
| scan chains | eight of equal length, scan-in `adc_data[7:0]`, scan-out `ul_data[7:0]` | 7 x 871 + 870 flops, 9 lockup latches; traced pad to pad | `make check-floorplan` |
| scan shift through every chain | no mismatch | pass on the final netlist (6,968 bits, 0 errors) | `scripts/scan_flush.sh`, first full pass |
| no control output unknown after reset (Icarus, four-state) | pass | pass on RTL, synthesized and final netlists | `scripts/reset_xcheck.sh`, first full pass |
| global route overflow | none | 0 (17.1% usage) | `make route` |
| setup WNS at global route, slow corner | gate -0.5 ns | -3.224 ns (TNS -28.94) | stage report, 5_1_grt slow |
| hold WNS at global route, fast corner | gate -0.1 ns | -2.087 ns (TNS -276.35) | stage report, 5_1_grt fast |
| detailed routing | no violation | 0 after 8 rounds (28,181 at the first) | `make final` |
| setup after routing, every mode and corner | no negative slack | -5.38 ns (func, slow), 343 endpoints | sign-off run, first full pass |
| hold, recovery and removal after routing | no negative slack | hold -1.17 ns (func, slow), -1.06 ns (fast), -3.92 ns (shift); recovery -1.53 ns; removal -4.77 ns (shift) | sign-off run, first full pass |
| slew, capacitance and fanout | Liberty's and the SDC's limits | 801 pins over slew, 223 over capacitance (slow) | sign-off run, first full pass |
| antennas | none | 26 nets | sign-off run, first full pass |
| gate-level simulation, synthesized and final netlists | every run passes | 18 of 18 | sign-off run, first full pass |
| final netlist against the synthesized netlist and the RTL (functional mode) | proved | pass | `signoff --only equiv`, `--only rtl` on the first full pass |
| static IR drop at the workload's power | 1.6% per rail | 0.40% (VDD), 0.37% (VSS) | sign-off run, first full pass |
| supply EM at the workload's power | 40% of the DC limit | 32.2% worst wire, 3.4% worst via | `scripts/em_check.py`, first full pass |
| core clock trunk | double width and spacing on Metal5 | 0.40 um wide, 86% of its length on Metal5, nothing within 5 um | `scripts/check_clock_trunk.tcl`, first full pass |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | pass | `scripts/check_tm2_spacing.py`, first full pass |
| LVS | clean | pass (26 of 26) | sign-off run, first full pass |
| DRC with the kit's main, extra and density rules | clean | pass, 0 markers | sign-off run, first full pass |
| power on the peak workload | reported | 74.05 mW | sign-off run, first full pass |

## Using it

The project needs these tools, all installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. No kit file is copied
into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run signoff/nerine.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/nerine` |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, ADC input registers, routing layers, scan flops, supplies, TopMetal2 spacing, SDC names and unconstrained endpoints on the placed design |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `scripts/bench_lanes.sh N` | builds the bench at `LANES` = N and runs the workload, lines and arming runs |
| `make cts`, `make route`, `make final` | the later stages; `make route` stops at its own gate unless the gate is widened on the command line |
| `make signoff` | the release run: the flow to the filled stream, `signoff run signoff/nerine.toml --record` and the project's scripts (`scripts/signoff.sh`) |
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
| `views/` | the analog corner's LEF and Liberty |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`), fill (`fill.rst`) and the project's layout checks (`layout_checks.rst`) |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/` | the floorplan check, the cell count, the ROM generator, the CI and sign-off scripts, and the project's own checks (scan shift, reset, EM, clock trunk, TopMetal2 spacing) |
