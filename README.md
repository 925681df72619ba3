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

The picture shows the routed die of the release run: the two blocks of four line memories facing
their pin channels (southeast and northwest), the two comb memories side by side above the
southeast block, the analog corner's abstract in the northeast and the logic in the L around
them.

## Status

The design is **not signed off**. The RTL is frozen at commit `cb9d9c3`, with one later change
(see RTL freeze below).

Closed: the specification, the reference model, the RTL at full size with `LANES` = 2 chosen from
the cell count, the bench (passing on RTL and both netlists, with coverage and mutants), the
constraints of both modes, and the whole flow: pad ring, macros, grid, scan chains stitched in the
flow, clock trees with their own entries into the memory pin channels, global and detailed
routing with antenna repair, fill, the stream with seal ring and the analog corner's abstract.
`make signoff` rebuilds all of it from a clean checkout and runs the sign-off command and the
project's scripts (scan shift, four-state reset, EM, clock trunk, TopMetal2 spacing, floorplan
check), each of which was seen to fail on a bad input.

The release run (run log "Release run") was `make signoff` on a clean checkout of commit `1078d9c`
with the route gate widened on the command line (`ROUTE_GATE_SETUP_NS=-1.5
ROUTE_GATE_HOLD_NS=-1.0`; the global route would also have met the committed gate). It took 104
minutes and ended `SIGNOFF FAIL` with 23 checks passed: DRC with the main, extra and density rules,
LVS, gate-level simulation, equivalence, IR drop, power, coverage and mutants among them, and no
functional hold miss at any corner. All six project scripts passed.

Open, each with its figure in `signoff/pending`:

- setup -3.22 ns (func, slow) on core paths through long nets that the repairs left on weak
  drivers once routed, and 546 pins over slew and 183 over capacitance (slow), the worst on the
  port-B address bits, each of which leaves one small buffer for six memories in both blocks. The
  design repair at global route did not buffer these nets in this run; a repair after detailed
  routing on the extracted wires, as a scripted ECO stage, is the next step;
- recovery -2.09 ns (func) from the link reset to the framer, and output hold -0.18 ns at
  `ul_valid` (fast);
- in shift mode, recovery -5.18 ns from `rst_n` (bounded at 10 ns from the pin) and hold -2.98 ns
  from the scan inputs to the chains' first flops;
- clock slew 192.8 ps at the typical corner (limit 150 ps) at three ADC input flops;
- the top-layer limit, which counts the ports' bond pads on TopMetal2 while every signal wire is on
  Metal1 to Metal5.

The crossing check failed in the release run on a scan-input exception of the functional
constraints, which made the checker take `adc_data[7:0]` as asynchronous. The exception was removed
in commit `6410b2b`, and on the release run's layout `signoff run --only
crossings,constrained,exceptions,sdc` then passes (13 of 13 crossings). The antenna check failed
only because its pending row had nothing left to cover, and the row is gone.

RTL freeze: the RTL was frozen at commit `cb9d9c3`. The one change since, at commit `114d94d`, was
called for by the first full pass: the line-memory wrapper loads its write address and data only
for its own writes, so that synthesis no longer merges the eight write registers into one set
driving both memory blocks. Line and branch coverage is 99.5% / 99.4% on the release run (bar
90%) and the mutant bars are met.

Figures below come from the release run at commit `1078d9c` unless the row names another source.
Later commits change only the functional constraints (above) and documents. `make ci` passed on
clean checkouts of `f4d526b`, `1078d9c` and `882243e` (6 passed, 0 failed).

| target | specification | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | at most 320 core cycles | 320 | sign-off run, workload |
| bench runs on RTL | all pass | 9 of 9 (14 items) | sign-off run |
| mutants caught | 85% of 30, 70% of 20 in control logic | pass | sign-off run |
| line and branch coverage | at least 90% | 99.5% / 99.4% | sign-off run |
| placed standard cells | about 32,000 planned, corrected to the count | 56,280 after global route repair | stage report at global route |
| utilization of the free area | 52% | 54.3% (0.882 mm2 of cells in 1.625 mm2; the check allows 52% +- 3) | `make check-floorplan` |
| scan chains | eight of equal length, scan-in `adc_data[7:0]`, scan-out `ul_data[7:0]` | 6 x 907 + 2 x 906 flops; traced pad to pad | `make check-floorplan` |
| scan shift through every chain | no mismatch | pass (7,256 bits, 0 errors) | `scripts/scan_flush.sh` |
| no control output unknown after reset (Icarus, four-state) | pass | pass on the final netlist | `scripts/reset_xcheck.sh` |
| global route overflow | none | 0 | `make route` |
| setup WNS at global route, slow corner | gate -0.5 ns | -0.487 ns (TNS -2.52) | stage report, 5_1_grt slow |
| hold WNS at global route, fast corner | gate -0.1 ns | -0.095 ns (TNS -0.13) | stage report, 5_1_grt fast |
| detailed routing | no violation | 0 after 9 rounds, then 0 after each antenna round | `make final` |
| antennas | none | 0 nets over (31, then 1, before the two repair rounds) | sign-off run |
| setup after routing, every mode and corner | no negative slack | -3.22 ns (func, slow), 258 endpoints | sign-off run |
| hold, recovery and removal after routing | no negative slack | func hold: none; output hold -0.18 ns (fast); recovery -2.09 ns (func), -5.18 ns (shift); shift hold -2.98 ns (slow) | sign-off run |
| slew, capacitance and fanout | Liberty's and the SDC's limits | 546 pins over slew, 183 over capacitance (slow) | sign-off run |
| clock checks | built tree, slew at typical 150 ps, port skew | slew 192.8 ps at 3 pins; port skew and the rest pass | sign-off run |
| gate-level simulation, synthesized and final netlists | every run passes | 18 of 18 | sign-off run |
| final netlist against the synthesized netlist and the RTL | proved | pass (equiv 6 of 6, rtl 6 of 6) | sign-off run |
| static IR drop at the workload's power | 1.6% per rail | 0.40% (VDD), 0.32% (VSS) | sign-off run |
| supply EM at the workload's power | 40% of the DC limit | 18.2% worst wire, 3.6% worst via | `scripts/em_check.py` |
| core clock trunk | double width and spacing on Metal5 | 0.40 um wide, 84.6% of its length on Metal5, nothing within 5 um | `scripts/check_clock_trunk.tcl` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | pass | `scripts/check_tm2_spacing.py` |
| LVS | clean | pass (26 of 26) | sign-off run |
| DRC with the kit's main, extra and density rules | clean | pass, 0 markers | sign-off run |
| power on the peak workload | reported | 74.21 mW | sign-off run |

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
