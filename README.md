# Darlingtonia-HIST

Darlingtonia-HIST is an ion-counting histogrammer for orthogonal time-of-flight mass spectrometers, built as one chip in IHP SG13G2. It takes four 6-bit samples from a 400 MS/s ADC in every 103 MHz core cycle, finds one arrival per ion, counts arrivals into 9,216 time bins held in nine 1024x32 two-port SRAMs, and after the programmed number of pushes sends every bin, corrected for dead time, to the acquisition FPGA as 24.8 fixed point. The chip has 78 pads, an SPI register port, an IEEE 1149.1 TAP, full scan and a March C- memory BIST.

![Routed layout at the 53% outline](runs/routing_pocket_keepout.png)

The design is **not signed off**. The figures below come from the runs named in each row, on the commit given there. RTL freeze is at commit e93dd41: the last RTL change added the assertion that the scan enable is low whenever `test_mode` is, which one timing exception relies on. Later RTL changes need a reason from a report, a review or a failing test.

The outline follows from 53% utilization of the frozen RTL's synthesized netlist (465,473 um2 of standard cells and 2,377,506 um2 of macros): core 1,700 x 3,160 um, die 2,400 x 3,860 um, or 9,264,000 um2 (`doc/specification.rst`, Floorplan).

Sign-off ran on the layout of commit 0ce6c57 (`runs/routing_pocket_keepout.rst`, sign-off in `build/signoff/darlingtonia`). The command and the own checks were started by hand on that layout rather than through `make signoff`, because the last ECO fix (the date of a kept database) changed the stage's script after the layout was built, and make would have run the stage again. Of the DRC decks, the front-end, well, back-end and density decks and three of the six extra-rule decks had finished when this was written (front-end and well clean); the other three extra-rule decks were still running, so DRC is not complete.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 9.708 ns, setup met in every mode | setup -1.41 ns in `func`, `bist` and `scan_capture` (101 endpoints: bank 2's read-count loop, corrector multiplier slices, mapper, readout mux); readout bus -0.15 ns on `ro_data[4]`; in `scan_capture` the scan-out pins miss by 0.70 ns; recovery -0.46 ns on 23 register-file resets in the scan modes | sign-off `slack`, layout of 0ce6c57 |
| Hold, slow with OCV and fast | met in every mode | met in every mode and corner | sign-off `slack`, layout of 0ce6c57 |
| Samples accepted | at least 400 MS/s | 400 MS/s | bench `test=workload`, e93dd41 |
| Readout rate | at most 4 cycles a bin | 4 | bench `test=workload`, e93dd41 |
| End of accumulation to first bin | at most 32 cycles | 30 (31 worst case in the latency table) | bench `test=workload`, e93dd41 |
| Cells | 32,000 planned, 64,000 ceiling | 31,968 logic cells at the trial synthesis of nine banks, then 222 registers for the two-stage table read; sign-off `size` passes | `runs/trial_synthesis.rst`, sign-off `size` on 0ce6c57 |
| Utilization | 53% at RTL freeze | 52.9% for the synthesized netlist in the frozen outline; 57% routed, with repair, clock-tree and hold buffers | floorplan stage and `scripts/check_floorplan.py`, 0ce6c57 |
| Scan chains | 8 chains within 8 flops, scan wiring under 5% | 460 to 461 flops, 4 lockup latches, 1.86% of the routed signal wiring; the shift simulation of the final netlist returns every chain's pattern after exactly its length | `scripts/scan_checks.py`, `scripts/scan_shift_sim.py`, layout of 0ce6c57 |
| BIST on the final netlist | passes, and names a faulty bank | passes with good macros, names bank 3 alone when one cell of bank 3 is stuck | `scripts/bist_netlist.py`, layout of 0ce6c57 |
| Control outputs after reset | none unknown | none unknown in 9,806 samples of a four-state simulation | `scripts/fourstate_sim.py`, layout of 0ce6c57 |
| Static IR drop | 1.6% per rail at the workload's power | passes; its voltage map reads 3.1 mV (0.26%) on VDD and 3.5 mV (0.29%) on VSS | sign-off `ir`, layout of 0ce6c57 |
| Current density | under 70% of the LEF limit at 1.25 times the load | 25.4% at worst (a Metal1 rail) | `scripts/current_density.py`, layout of 0ce6c57 |
| Hold buffers | under 8% of cell area | 5.44% | `scripts/hold_buffers.py`, layout of 0ce6c57 |
| Clock tree | slew 150 ps at typical, port registers within 0.5 ns | slew passes; port skew passes in `func` and `bist`, 0.85 ns in `scan_capture` on scan-out registers | sign-off `clocks`, layout of 0ce6c57 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | no violation | `scripts/tm2_spacing.py`, GDS of 0ce6c57 |
| Bench coverage | 90% of lines and branches | passes | sign-off `coverage`, 0ce6c57 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control passes | sign-off `mutants`, 0ce6c57 |
| Routing | no overflow, no marker, clean decks | no overflow, no router marker, routing rules pass; one antenna net; LVS passes; DRC (partial): Activ and GatPoly density pass, metal coverage low in up to three 800 um windows over the lowest strip row, and the recommended metal exit length fails at every pad | sign-off `routing`, `antenna`, `lvs`, `drc`, layout of 0ce6c57 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model with its accuracy test, the RTL of every unit at nine banks (frozen), the top-level testbench (nine runs, about 25 s), the constraints for the four modes, eight balanced scan chains with lockup latches, the clock-domain crossing entries, and a flow from RTL to a GDS with seal ring, metal fill and Activ and GatPoly fill, with the hand-off views (`make handoff`).

Open, each with its row in `signoff/pending`:

- Setup at the slow corner (-1.41 ns). The ECO round that tried to repair it made setup worse on its full reroute, and the ECO stage kept the routed database. The bank 2 loop's hold buffers answer skew that appears only in the routed clock wires.
- The readout bus against `ro_clk` (-0.15 ns on one pin), the scan-out pins in capture (-0.70 ns) and the port skew of the scan-out registers in capture (0.85 ns), because the chains end on corrector registers far from the readout pads.
- Recovery of 23 register-file resets from the `rst_n` pad in the scan modes (-0.46 ns).
- One read-pointer synchronizer's first stage also drives the next scan flop (crossings), one antenna net, and one hold buffer over the capacitance limit.
- Five mutant survivors that the interface gives no way to show at the pins.
- DRC: metal coverage in the windows over the lowest strip row, the recommended metal exit length at every pad, and the decks that had not finished.

One sign-off item is open as a fault of the command rather than the design. Its routing check counts the 58 signal pads' own bond pads, which the kit's pad cells put on TopMetal2, as signals above Metal5. It was tried again with signoff 1.6d and still counts them. The project's floorplan check (`scripts/check_floorplan.py`, layers section) stands in for it by holding every routed signal wire to Metal2 to Metal5.

This is a flat design, so sign-off's flat timing across a hierarchy does not apply.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff` on the sources (lock, design, bench, coverage, mutants), and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | synthesis and the flow through detailed placement, into `build/flow/` |
| `make gds` | the whole flow: clock trees, routing, fill, the ECO stage and the GDS with seal ring and fill, in `build/flow/final/` |
| `make signoff` | rebuilds to the GDS, runs `signoff` on it, then every own check (`make own-checks`); fails if either fails |
| `make own-checks` | the project's own checks of targets that `signoff` does not measure: scan shift simulation of the final netlist, chain balance and scan wiring, the floorplan check on the final database, four-state simulation, BIST on the final netlist with a faulty bank, hold-buffer share, current density, TopMetal2 spacing and clock-tree slew |
| `make handoff` | GDS, netlist, SDC, SPEF and Liberty of both corners and a LEF abstract, in `build/flow/handoff/` |

A stage is rebuilt when the content of its inputs or settings changes (`scripts/content_stamp.py`). `.ci/run` installs what it needs and calls `make test`.
