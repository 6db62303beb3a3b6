# Darlingtonia-HIST

Darlingtonia-HIST is an ion-counting histogrammer for orthogonal time-of-flight mass spectrometers, built as one chip in IHP SG13G2. It takes four 6-bit samples from a 400 MS/s ADC in every 103 MHz core cycle, finds one arrival per ion, counts arrivals into 9,216 time bins held in nine 1024x32 two-port SRAMs, and after the programmed number of pushes sends every bin, corrected for dead time, to the acquisition FPGA as 24.8 fixed point. The chip has 78 pads, an SPI register port, an IEEE 1149.1 TAP, full scan and a March C- memory BIST.

![Routed layout after the test-mode hold stage](runs/clean_rebuild.png)

The design is **not signed off**: sign-off ends OPEN, with one item open as a fault of the command (below), and the kit's extra-rule DRC decks are left out as at a release. The figures below come from the runs named in each row. The layout is that of `runs/clean_rebuild.rst`: `make signoff SIGNOFF_ARGS=--record` built it at commit d981f01 on a new machine, into a build folder that the same command had filled from empty at commit dc2f748. That commit differs from d981f01 only in the useful-skew stage and the stages after it, which the second run built again; so every stage from synthesis to the GDS ran under `make` in one folder. Later commits change documents and records only. RTL freeze is at commit e93dd41: the last RTL change added the assertion that the scan enable is low whenever `test_mode` is, which one timing exception relies on. Later RTL changes need a reason from a report, a review or a failing test.

The outline follows from 53% utilization of the frozen RTL's synthesized netlist (465,473 um2 of standard cells and 2,377,506 um2 of macros): core 1,700 x 3,160 um, die 2,400 x 3,860 um, or 9,264,000 um2 (`doc/specification.rst`, Floorplan).

Sign-off ran on this layout through `make signoff SIGNOFF_ARGS=--record` (into `build/signoff/darlingtonia`, about 56 minutes at `-j 8`), followed by every own check; the target ended with status 0. The DRC decks run as at a release: the kit's main and density rules, without its six extra-rule decks (see below). `runs/signoff.csv` holds that run's figures, written by `--record`; sign-off's `record` check holds later runs to them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 9.708 ns, setup met in every mode | setup +0.040 ns; setup, recovery and output setup met in every mode and corner, with the readout bus against `ro_clk` and the capture-mode strobe 1.5 ns after the `clk` edge at the readout pins | sign-off `slack` |
| Hold, slow with OCV and fast | met in every mode | +0.056 ns; met in every mode and corner | sign-off `slack` |
| Samples accepted | at least 400 MS/s | 400 MS/s | bench `test=workload`, e93dd41 |
| Readout rate | at most 4 cycles a bin | 4 | bench `test=workload`, e93dd41 |
| End of accumulation to first bin | at most 32 cycles | 30 (31 worst case in the latency table) | bench `test=workload`, e93dd41 |
| Cells | 32,000 planned, 64,000 ceiling | 31,968 logic cells at the trial synthesis of nine banks, then 222 registers for the two-stage table read; sign-off `size` passes | `runs/trial_synthesis.rst`, sign-off `size` |
| Utilization | 53% at RTL freeze | 52.9% for the synthesized netlist in the frozen outline; 57.5% routed (706,032 um2 of cells), with repair, clock-tree, useful-skew and hold buffers | floorplan stage, `scripts/check_floorplan.py` |
| Scan chains | 8 chains within 8 flops, scan wiring under 5% | 460 to 461 flops, 4 lockup latches, 1.83% of the routed signal wiring; each chain ends within 200 um of its scan-out buffer; the shift simulation of the final netlist returns every chain's pattern after exactly its length | `scripts/scan_checks.py`, `scripts/scan_shift_sim.py` |
| BIST on the final netlist | passes, and names a faulty bank | passes with good macros, names bank 3 alone when one cell of bank 3 is stuck | `scripts/bist_netlist.py` |
| Control outputs after reset | none unknown | none unknown in 9,806 samples of a four-state simulation | `scripts/fourstate_sim.py` |
| Static IR drop | 1.6% per rail at the workload's power | passes; the voltage map reads 3.4 mV (0.28%) on VDD and 3.6 mV (0.30%) on VSS | sign-off `ir` |
| Current density | under 70% of the LEF limit at 1.25 times the load | 49.1% at worst (a VSS Metal1 rail; 34.8% on VDD) | `scripts/current_density.py` |
| Hold buffers | under 8% of cell area | 4.80% | `scripts/hold_buffers.py` |
| Clock tree | slew 150 ps at typical, port registers within 0.5 ns | passes in every mode | sign-off `clocks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | no violation | `scripts/tm2_spacing.py` |
| Bench coverage | 90% of lines and branches | passes | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 18 of 20; the four survivors of the first set cannot be shown at the pins under the interface | sign-off `mutants` |
| Routing | no overflow, no marker, clean decks | no overflow, no router marker, routing rules and antennas pass; LVS passes; DRC passes on the kit's main and density rules (the back-end deck marks only the recommended 7 um metal exit at every pad, Pad.fR, which sign-off notes for the kit's bond pad against its I/O cell and does not count); the six extra-rule decks are left out, as at a release | sign-off `routing`, `antenna`, `drc`, `lvs` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model with its accuracy test, the RTL of every unit at nine banks (frozen), the top-level testbench (nine runs, about 25 s), the constraints for the four modes, eight balanced scan chains with lockup latches, the clock-domain crossing entries, setup, hold, recovery, port budgets, clock quality and electrical limits in every mode and corner, a flow from RTL to a GDS with seal ring and metal, Activ and GatPoly fill, with the hand-off views (`make handoff`), and `make signoff` from an empty build folder to a sign-off that is open only on the command's fault below (`runs/clean_rebuild.rst`).

Open:

- The kit's extra-rule DRC decks. Sign-off leaves them out over 10,000 cells, as at a release (`[decks] extra_rules = false`, printed on every run). On the previous layout (`runs/routing_useful_skew.rst`), in a run of their own from an uncommitted copy of the configuration, four of the six (1, 2, 3 and 5) found nothing; the maximal-rule and latch-up decks had no result after about 130 minutes, when the run ended with its machine, as before after 65 and 99 minutes on the layout before it. They have not run on this layout.
- The clean rebuild's first sign-off (commit dc2f748) failed hold in the scan modes (-0.086 ns), one readout pin's output setup (-0.029 ns) and capture-mode port skew (0.573 ns), which the functional-only repair stages could not see; commit d981f01 added the test-mode hold stage and the readout drivers, and sign-off then passed them (`runs/clean_rebuild.rst`). The flow's own capture-mode estimate still reads -0.265 ns of setup on paths that only a free scan enable opens; sign-off holds the enable and passes. Slack at sign-off is thin: +0.040 ns of setup and +0.056 ns of hold.
- Earlier layouts were not reproducible: the tree stage sorted the macros' leaf nets by their Tcl handles, which are memory addresses, and a clean rebuild of commit 156cb78 stopped at global route (GRT-0116, `runs/routing_useful_skew.rst`, Clean rebuild). Since commit dc2f748 the stage sorts by name; four runs of it wrote identical databases, and the clean rebuild in `runs/clean_rebuild.rst` one of the same size (26,121,265 bytes). Margin against that congestion at the west mouth of the gap between the strips N2 and S2 has not been measured.

One sign-off item is open as a fault of the command rather than the design. Its routing check counts the 58 signal pads' own bond pads, which the kit's pad cells put on TopMetal2, as signals above Metal5. It was tried again with signoff 1.6d on this layout and still counts them. The project's floorplan check (`scripts/check_floorplan.py`, layers section) stands in for it by holding every routed signal wire to Metal2 to Metal5.

This is a flat design, so sign-off's flat timing across a hierarchy does not apply.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff` on the sources (lock, design, bench, coverage, mutants), and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | synthesis and the flow through detailed placement, into `build/flow/` |
| `make gds` | the whole flow: clock trees, routing, fill, the repair, useful-skew and test-mode hold stages and the GDS with seal ring and fill, in `build/flow/final/` |
| `make signoff` | rebuilds to the GDS, runs `signoff` on it, then every own check (`make own-checks`); fails if either fails |
| `make own-checks` | the project's own checks of targets that `signoff` does not measure: scan shift simulation of the final netlist, chain balance and scan wiring, the floorplan check on the final database, four-state simulation, BIST on the final netlist with a faulty bank, hold-buffer share, current density, TopMetal2 spacing and clock-tree slew |
| `make handoff` | GDS, netlist, SDC, SPEF and Liberty of both corners and a LEF abstract, in `build/flow/handoff/` |

A stage is rebuilt when the content of its inputs or settings changes (`scripts/content_stamp.py`). `.ci/run` installs what it needs and calls `make test`.
