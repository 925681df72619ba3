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

The final layout of release 1.6, 2864 x 2780 um, with the analog block in the northeast corner.

## Status

Release 1.6 is the hand-off, a new layout of the sources of commit `fe91308` built by `make
signoff` on a clean checkout (run record "Release run of release 1.6", 152 minutes). The figures
below come from that run, which ended:

    SIGNOFF OPEN nerine (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Nothing is open but the top-layer item of the routing check, under its `tool:` row, and all ten
project scripts passed, the sign-off command among them. The die is not signed off, because the
command cannot pass the top-layer item of a padded die (see Open items). The integration notes,
power-integrity results and layout checks describe this run, and the hand-off views were made from
it.

Release 1.6 against release 1.5:

- The uplink framer takes a packet's own last unit as written also in the cycle in which it takes
  a later line's ready event, so a complete line no longer pauses for one link cycle when the next
  line becomes ready at its last unit's read. The bench has a case that fails on the sources
  before the mend, at `LANES` 2 and 4. A second new case refuses an arm late in a settling whose
  comb settled early, which the mutant run's `clear_seen` control mutant had survived.
- In shift mode the ADC input flops take the core clock through one delay cell instead of two, so
  they are clocked near the mean shift-mode arrival and their hold delay stays off the functional
  ADC setup paths (release 1.5 missed shift-mode hold at `adc_data[15]` by 0.095 ns).
- The route ECO routes again the nets that the extraction splits, moving a tie cell that drives one
  (release 1.5 had four such spare tie-low nets), enlarges or splits the driver of a clock buffer
  whose input edge is over 300 ps at the slow corner (halfway along the wire where every slow sink
  is a buffer input), and runs up to six rounds.
- Each corner's hand-off timing model comes as a late and an early Liberty file, whose checks and
  output arcs are the die's own figures from flat timing with its OCV derates, and `ul_clk` is a
  combinational arc from `dl_clk`. The board read-back propagates its clocks, times each corner in
  a session of its own and fails where a port group's slack is off the netlist's (integration
  notes, section Hand-off views).
- The scripts, patches and sign-off configuration of release 1.4's metal-only ECO stay in `eco/`,
  outside the build and CI. They run at commit `334fcba`.

| target | limit | measured | from |
|---|---|---|---|
| line point rate (`bench_line_point_cycles`) | 320 core cycles at most | 320 | sign-off goals |
| bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars 85% and 70% | 17 of 17 (12 runs), 99.6% and 99.6%, 96.7% and 95% | sign-off bench, coverage, mutants |
| gate-level bench on the synthesized and final netlists | all runs pass | 24 of 24, the new framer and settling cases included | sign-off gatesim |
| equivalence | final netlist equal to the synthesis and to the RTL | proved | sign-off equiv, rtl |
| die outline | 8,000,000 um2 at most | 2864 x 2780 um, 7,961,920 um2 | sign-off goals |
| utilization of the free area, final layout | 52% +- 1 | 52.8% (0.972 mm2 of cells in 1.840 mm2) | floorplan check |
| spare cells | about 1% of the cell area, every logic region, every register within 350 um | 833 cells in 49 groups, 0.98%, 34 regions, farthest register 202 um | spare table script |
| setup after routing, every mode and corner | no negative slack | +0.304 ns worst (func, slow, lane 1's NCO) | sign-off slack |
| hold, both modes | no negative slack | +0.071 ns worst (shift, fast) | sign-off slack |
| recovery, removal | no negative slack | +2.224 and +0.249 ns worst | sign-off slack |
| uplink at the pins (0 to 4.0 ns, 2 pF) | no negative slack | setup 1.12 ns, hold 0.60 ns worst | sign-off slack |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | sign-off electrical |
| clock slew at typical, port skew | 150 ps, 0.5 ns func, 1.2 ns shift | 93.8 ps, 0.27 ns func (`link_clk`, slow), 0.91 ns shift (slow) | sign-off clocks |
| crossings | synchronized as specified | pass | sign-off crossings |
| parasitics | every loaded net annotated | pass | sign-off parasitics |
| antennas | none | pass | sign-off antenna |
| LVS | clean | pass, 147,944 instances and 57,933 nets | sign-off LVS |
| DRC with the main, extra and density rules | clean | pass | sign-off DRC |
| static IR drop at the workload's power | 1.6% per rail | 0.33% VDD, 0.26% VSS | sign-off IR |
| power on the peak workload (line window) | reported | 73.86 mW (clock 24.32 mW, pads 5.83 mW) | sign-off power |
| timing exceptions | a written reason each, a proof for a false path inside one clock | 15, covering 3,392 of 53,906 endpoints; the scan-enable proof passes | sign-off exceptions, scan flush |
| signal layers | Metal1 to Metal5, the clock trunk also on TopMetal1 | none above Metal5 but the trunk's 36.5 um of TopMetal1 | `scripts/check_signal_layers.tcl` |
| core clock trunk | double width and spacing, on Metal5 or TopMetal1 | 279.2 um, 242.7 on Metal5 and 36.5 on TopMetal1 (100%), 0.40 um wide on Metal5 and 3.28 um on TopMetal1, nearest shape 1.5 um | `scripts/check_clock_trunk.tcl` |
| memory BIST on the final netlist | passes, and finds a fault | March C- passes on both ports of 8 line memories and on 2 comb memories, stuck read bit in `u_line_mem5` port B found | `scripts/bist_netlist.sh` |
| scan shift with the test-mode reset, four-state reset, TopMetal2 spacing | pass | pass (8 chains of 908 and 909 bits, 7,269 flops back at their reset values; reset x-check; 0 of 106 TopMetal2 gaps over 50 um) | project scripts |
| supply EM at the workload's power | 40% of the DC limit | 19.1% worst wire (VSS Metal1), 3.6% worst via (VDD TopVia2) | `scripts/em_check.py` |
| surviving mutants unobservable | proof | three proven (`product_valid`, `read_done`, `last_line_sent`), controls fail | `make prove` |
| hand-off views read back | every view read by a tool | all read back; the netlist with each SPEF and SDC gives sign-off's slacks in both modes at all three corners; the early and late Liberty models in a board design give the netlist's worst port slacks to 0.001 ns, `rst_n` 0.28 ns pessimistic | `scripts/views.sh` |

## Open items

- Top-layer check: a `tool:` row, since every port is a bond pad on TopMetal2 (42 nets), and the core clock trunk's TopMetal1, which its target allows, makes a 43rd net. `scripts/check_signal_layers.tcl` stands in.
- Surviving mutants: the mixer's `product_valid` left unreset and the framer's `last_line_sent` loaded in every idle cycle survive the mutant run. `make prove` shows that neither changes an output of its module, and the scan flush on the final netlist checks that every flop is at its reset value after the test-mode reset.
- Spare pin access: the pin access screen of release 1.4's ECO (`eco/wires.py access`) on the final DEF of release 1.6 finds 232 of the 1,764 pins of unused spare gates blocked, on 223 of 588 gates, every `xor2` output among them. A metal-only change must leave those spares out, as that ECO's logic step does.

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
| `make views` | the hand-off views (stream with seal ring and fill, LEF, late and early Liberty and SPEF per corner, netlist, SDC per mode), each read back by a tool |
| `make check-floorplan` | floorplan, scan, supply and constraint checks on the placed design (utilization at 1.10 times the placed cell area, 52% +- 3; `make signoff` holds the final layout to 52% +- 1) |
| `make lint`, `make prove` | Verilator lint with the kit's models, and the proofs that three surviving mutants change no output |
| `make bist-netlist` | March C- on every memory port of the final netlist, and a stuck read bit that it must find |
| `make activity`, `make power-integrity` | the workload's activity, and power, drop maps and EM tables from the sign-off run |
| `make spare-table` | the spare cells of the final layout, checked, as a table for the integration notes |
| `make analog-views`, `make layout-picture` | the analog corner's views checked against the corner, and a picture of a stage's layout |
| `scripts/bench_lanes.sh N`, `python3 model/gen_cases.py` | the workload, line and arming runs at `LANES` = N, and the expected packets in `tests/cases` |

## Contents

| folder | contents |
|---|---|
| `rtl/`, `constraints/` | one module per file (`nerine` the top with its pads, `nerine_core` the logic), and the SDC of the `func` and `shift` modes |
| `tb/`, `model/` | the self-checking testbench, the analog corner's model, the bit-exact reference model and the case generator |
| `tests/` | generated cases in `cases/`, proofs of surviving mutants in `formal/` |
| `flow/`, `scripts/` | the flow on OpenROAD-flow-scripts, the project's own checks, CI, sign-off, views and reports |
| `signoff/`, `views/` | the sign-off configuration with its limits and pending list, and the analog corner's LEF and Liberty |
| `eco/` | release 1.4's metal-only ECO (patches, scripts and sign-off configuration), run at commit `334fcba` and kept for the next metal change |
| `doc/` | the [specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), analog corner, power integrity, design review, fill and layout checks |
| `runs/` | the run table and the records of runs that decided something |
