# Darlingtonia-HIST

Darlingtonia-HIST is an ion-counting histogrammer for orthogonal time-of-flight mass spectrometers, built as one chip in IHP SG13G2. It takes four 6-bit samples from a 400 MS/s ADC in every 103 MHz core cycle, finds one arrival per ion, counts arrivals into 9,216 time bins held in nine 1024x32 two-port SRAMs, and after the programmed number of pushes sends every bin, corrected for dead time, to the acquisition FPGA as 24.8 fixed point. The chip has 78 pads, an SPI register port, an IEEE 1149.1 TAP, full scan and a March C- memory BIST.

![Routed layout of the run of record at d287aa2: SRAMs in grey, cells coloured by unit group](runs/macro_diodes.png)

In the picture the nine SRAMs are grey, and the standard cells are coloured by unit: the input side blue, the bank update logic in the channels green, the readout multiplexer orange, the dead-time corrector red, the reciprocal olive, the serializer purple, the SPI port, register file and sequencer brown, the TAP, BIST and test control pink, and the clock-tree and repair buffers dark grey.

The design is **not signed off**. Sign-off ends OPEN with one item open, which is a fault of the command (below). Every own check passes but the strict antenna check (`make check-antenna`), which finds one net 2 over the kit's limit (below), and the kit's extra-rule DRC decks are left out of sign-off as at a release. The figures below come from the run of record, `runs/macro_diodes.rst`, unless a row names another run. That layout was rebuilt from an empty build folder with a diode beside each SRAM input and each gate that an SRAM drives. The rebuild stopped three times and was resumed from the stage that changed, and its last two routed stages and the GDS ran in a copy of the build folder that then became `build` (`runs/macro_diodes.rst`). The sign-off command then ran on it with `--record`, followed by every own check and `make handoff`. Every stage's build inputs, by content, are those of d287aa2. Commits after d287aa2 change documents and records only. RTL freeze is at commit e93dd41. Commits 09a9d08 and 0a3ba62 changed the RTL after it, because two tests at the pins failed: the front end counted a flat step on a pulse's rising edge as a second arrival, and an ABORT in the last cycles of a readout left `ro_last` sent without EVENTS[0]. Release 1.0 (86c3c70) has the old RTL. The repairs that this layout needed are stages of the flow (`7_eco`, `7_1_useful_skew`, `7_2_test_hold`), so no ECO script or patch stands outside the build.

The outline follows from 53% utilization of the frozen RTL's synthesized netlist (465,473 um2 of standard cells and 2,377,506 um2 of macros): core 1,700 x 3,160 um, die 2,400 x 3,860 um, or 9,264,000 um2 (`doc/specification.rst`, Pads and floorplan). The limits hold it as the goal `die_area_um2` (at most 9,264,000), which sign-off passes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 9.708 ns, setup met in every mode | setup +0.064 ns, the same path in `func`, `bist` and `scan_capture` (the corrector's multiplier, `local_reciprocal[3]` to `product_part[0][24]`); setup, recovery and output setup met in every mode and corner, with the readout bus against `ro_clk` and the capture-mode strobe 1.5 ns after the `clk` edge at the readout pins | run of record at d287aa2, sign-off `slack` |
| Hold, slow with OCV and fast | met in every mode | +0.050 ns; met in every mode and corner | run of record at d287aa2, sign-off `slack` |
| Samples accepted | at least 400 MS/s | 400 MS/s | run of record at d287aa2, sign-off `bench` (`test=workload`) |
| Readout rate | at most 4 cycles a bin | 4 | run of record at d287aa2, sign-off `bench` (`test=workload`) |
| End of accumulation to first bin | at most 32 cycles | 30 (31 worst case in the latency table) | run of record at d287aa2, sign-off `bench` (`test=workload`) |
| Cells | 32,000 planned, 64,000 ceiling | 31,968 logic cells at the trial synthesis of nine banks, then 222 registers for the two-stage table read; 34,317 cells in the synthesized netlist, and sign-off `size` passes | `runs/trial_synthesis.rst`; run of record at d287aa2, sign-off `size` |
| Utilization | 53% at RTL freeze | 52.9% for the frozen RTL's synthesized netlist in the frozen outline; 58.0% routed (735,554 um2 of cells), with repair, clock-tree, useful-skew and hold buffers and 3,321 antenna diodes | run of record at d287aa2, `scripts/check_floorplan.py` |
| Die area | at most 9,264,000 um2 (goal) | 9,264,000 um2 | run of record at d287aa2, sign-off `goals` |
| Power at the workload | reported | 45.80 mW (`func`, typical corner, activity of `test=workload` over the sustained accumulation, 89,050 to 273,370 ns) | run of record at d287aa2, sign-off `power` |
| Scan chains | 8 chains within 8 flops, scan wiring under 5% | 460 to 461 flops, 4 lockup latches, 1.92% of the routed signal wiring; every chain's tail ends 42 to 113 um from its scan-out buffer, within the project's limit of 200 um; the shift simulation of the final netlist returns every chain's pattern after exactly its length | run of record at d287aa2, `scripts/scan_checks.py`, `scripts/scan_shift_sim.py` |
| BIST on the final netlist | passes, and names a faulty bank | passes with good macros, and names each bank alone when one cell of that bank is stuck (nine runs, one per bank, side by side) | run of record at d287aa2, `scripts/bist_netlist.py` |
| Control outputs after reset | none unknown | none unknown in 9,806 samples of a four-state simulation | run of record at d287aa2, `scripts/fourstate_sim.py` |
| Static IR drop | 1.6% per rail at the workload's power | passes; the voltage map reads 3.61 mV (0.30%) on VDD and 3.56 mV (0.30%) on VSS | run of record at d287aa2, sign-off `ir` |
| Current density | under 70% of the LEF limit at 1.25 times the load | 46.1% at worst (a VSS Metal1 rail; 34.1% on VDD) | run of record at d287aa2, `scripts/current_density.py` |
| Hold buffers | under 8% of cell area | 5.45% of cell area | run of record at d287aa2, `scripts/hold_buffers.py` |
| Clock tree | slew 150 ps at typical, port registers within 0.5 ns | passes in every mode | run of record at d287aa2, sign-off `clocks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | no violation | run of record at d287aa2, `scripts/tm2_spacing.py` |
| Bench coverage | 90% of lines and branches | 99.93% of lines and 98.91% of branches | run of record at d287aa2, sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 18 of 20; the six survivors change no pin and are named in `doc/specification.rst` (Verification) | run of record at d287aa2, sign-off `mutants` |
| Routing, DRC and LVS | no overflow, no marker, clean decks | no overflow, no router marker, routing rules and antennas pass; LVS passes; DRC passes on the kit's main and density rules (the back-end deck marks only the recommended 7 um metal exit at every pad, Pad.fR, which sign-off notes for the kit's bond pad against its I/O cell and does not count); the six extra-rule decks are left out, as at a release | run of record at d287aa2, sign-off `routing`, `antenna`, `drc`, `lvs` |
| Antenna rules with each driver and diode counted from the metal that joins it, macros included | no gate over 200 | fails: the gates on one net reach 202 and 200 on Metal2 (`sample_delay_u_pad_adc_data_22_0_net`, four cells of the sample FIFO); the two nets into SRAM pins of the layout of 56f4fa2 (228 and 221) are gone | run of record at d287aa2, `scripts/antenna_strict.py` |

## Release 1.0

Release 1.0 is commit 86c3c70. Its run record is `runs/release_1_0.rst`.

| Hand-off view | File in `build/flow/handoff/` |
|---|---|
| GDS with seal ring and metal, Activ and GatPoly fill | `darlingtonia.gds` |
| Final netlist | `darlingtonia.v` |
| Constraints, one file for each mode | `darlingtonia.func.sdc`, `darlingtonia.scan_shift.sdc`, `darlingtonia.scan_capture.sdc`, `darlingtonia.bist.sdc` |
| Sign-off's extracted parasitics | `darlingtonia.slow.spef`, `darlingtonia.fast.spef` |
| Timing models of the chip in `func` | `darlingtonia.slow.lib`, `darlingtonia.fast.lib` |
| LEF abstract | `darlingtonia.lef` |
| Pinout for the board (also `doc/pinout.rst`) | `pinout.csv` |
| BIST on the final netlist, good macros and one stuck cell in each bank | `bist_report.txt` |
| Scan shift simulation of the final netlist through all eight chains | `scan_shift_report.txt` |

The verdict of the release run is `SIGNOFF OPEN darlingtonia (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record`. The one open row is the routing check's `top_layer` row, a fault of the command that `signoff/pending` lists (below). `make handoff` wrote all 14 views and checks that none is missing or empty. `make handoff` ran again after the run of record at d287aa2 and wrote all 14 views from its layout, and its pinout check found `doc/pinout.rst` unchanged (`runs/macro_diodes.rst`).

Not run for the release: the kit's maximal-rule and latch-up decks to an end (the other four extra-rule decks found nothing), the stricter antenna deck of the flow notes, `make route-margin` on this layout (whose global route is byte for byte that of the margin runs in `runs/routing_margin.rst`), and the rare-node and transition-probability analysis of the reference documents on the workload's activity. The hand-off holds no capture patterns and no fault coverage, since only the shift of the scan chains was simulated.

`doc/integration.rst` is the guide for the board and test teams: supplies, clocks, the board's timing at the pins, resets, bring-up, production test and the hand-off views.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the pinout generated from the final layout (`doc/pinout.rst`) with a test that holds the interface's pin table and the specification's pad table to it, the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model with its accuracy test, the RTL of every unit at nine banks (frozen, with the two fixes above), the top-level testbench (ten runs, about 30 s) and its internal checks (`make test-internal`), the constraints for the four modes, eight balanced scan chains with lockup latches, the clock-domain crossing entries, setup, hold, recovery, port budgets, clock quality and electrical limits in every mode and corner, a flow from RTL to a GDS with seal ring and fill, an antenna diode beside each SRAM input and each gate that an SRAM drives, `make signoff` to a sign-off that is open only on the command's fault below, with every own check but the strict antenna check passing (`runs/macro_diodes.rst`), the hand-off views (`make handoff`), and the routing-usage and routing-margin measurements (`make route-usage`, `make route-margin`).

Open:

- The strict antenna check fails on one net. With each driver and diode counted only from the metal that joins it, the four sample-FIFO cells that `sample_delay_u_pad_adc_data_22_0_net` drives reach 202 and 200 on Metal2 against the kit's limit of 200 (`runs/macro_diodes.rst`). That net runs from the delay cell behind the `adc_data[22]` pad, and no diode stands on it: the router's antenna check passes it. The closing notes of the sign-off command say that a ratio up to 220 by this count may stand; the check holds the kit's 200. The output pads' inputs have no diode either, and their LEF gives them no gate area, so neither sign-off's `antenna` item nor the router can judge those nets; the strict check covers them and finds none over the limit.
- The run of record was not one run from empty. It stopped three times and was resumed from the stage that changed: once in `5_0_clock_balance` on the diode report, once in `5_1_global_route` on congestion and then on the diodes' padding, and once after `7_1_useful_skew` missed setup by 0.154 ns. The last two routed stages and the GDS then ran in a copy of the build folder (`runs/macro_diodes.rst`).
- Routing margin at the mouths (`runs/routing_margin.rst`). With one routable track less per layer over the gaps and mouths, release 1.0's post-repair global route overflows in 82 gcells, most at the west mouth of the gap between N2 and S2 and beyond the core's 79 um east column. The cause is logic in the gap: the keep-out stops 20 um short of each strip, and the placer puts about 770 cells of the corrector, the readout multiplexer, the SPI slave and the register file there, whose wires take the west mouth's last tracks, together with the grid's via stacks in the mouth. A keep-out over the whole gap with no stacks in its mouths leaves no overflow with the cut and passes the margin run, but its own flow stopped in the incremental route after the setup repair at global route, so the layout keeps the floorplan of release 1.0. A keep-out of the mouths alone stopped in the same place. The next steps are fewer repair buffers at global route and a full route after the repairs that keeps the timing.
- The kit's extra-rule DRC decks. Sign-off leaves them out over 10,000 cells, as at a release (`[decks] extra_rules = false`, printed on every run). In a run of their own on the layout of release 1.0, from an uncommitted copy of the configuration, decks 1, 2, 3 and 5 found nothing, while the maximal-rule and latch-up decks had no result after about 145 minutes and were stopped, as on earlier layouts (`runs/release_1_0.rst`).
- Mutants. Sign-off's mutation check passes (26 of 30, and 18 of 20 in the control logic), and six survivors remain. None of them changes a pin: two change only clock gating, two guard conditions that cannot occur, one loses the reset of a TAP shift bit that is always loaded before use, and one lets a held clear write through to a macro that BIST overwrites. `doc/specification.rst` (Verification) names each with the check that now covers it. The internal checks of `make test-internal` catch the three that can occur, but sign-off's mutation check sees only the pins and cannot count them.
- The test-mode repair before routing (`4_2_test_hold`) still repairs setup with the scan enable free. With the enable held there, a scratch run's setup at the global-route estimate went from -0.470 to -1.516 ns, which has not been diagnosed. Every setup figure that the flow reports in the test modes is taken with the enable held, as sign-off times them.
- Slack at sign-off is +0.064 ns of setup and +0.050 ns of hold, in every mode, and `irq` keeps 0.896 ns against its 8 ns bound in scan shift. These margins are thin. The worst paths of each mode are in `runs/macro_diodes.rst`.

One sign-off item is open as a fault of the command rather than the design. Its routing check counts the 58 signal pads' bond pads as signals above Metal5. They are the chip's ports, and each is a kit cell (bondpad_70x70) on TopMetal2 at the outer edge of its pad cell. It was tried again with signoff 1.6d on the run of record at d287aa2 and still counts them. The project's floorplan check (`scripts/check_floorplan.py`, layers section) stands in for it by holding every routed signal wire to Metal2 to Metal5.

This is a flat design, so sign-off's flat timing across a hierarchy does not apply.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the test command: model and document tests, the antenna check on two small layouts (it must pass the good one and fail the bad one), `signoff` on the sources (lock, design, bench, coverage, mutants), the bench with its internal checks, and the flow through global placement with the early sign-off and the floorplan check |
| `make test-internal` | every bench run with the internal checks bound into the RTL (`tb/internal_checks.sv`) |
| `make place` | synthesis and the flow through detailed placement, into `build/flow/` |
| `make gds` | the whole flow: clock trees, routing, fill, the repair, useful-skew and test-mode hold stages and the GDS with seal ring and fill, in `build/flow/final/` |
| `make signoff` | rebuilds to the GDS, runs `signoff` on it, then every own check (`make own-checks`); fails if either fails |
| `make own-checks` | the project's own checks of targets that `signoff` does not measure: scan shift simulation of the final netlist, chain balance and scan wiring, the floorplan check on the final database, four-state simulation, BIST on the final netlist with good macros and with a stuck cell in each bank, hold-buffer share, current density, TopMetal2 spacing, clock-tree slew, and the kit's antenna rules on the GDS with each driver and diode counted from the metal that joins it (about 40 minutes) |
| `make handoff` | after `make signoff`, the hand-off views of the release table in `build/flow/handoff/`; fails when a view is missing or empty |
| `make pinout` | the pinout CSV from the final database, and a check that `doc/pinout.rst` matches it |
| `make route-usage` | free global-route tracks per layer in every channel, gap and mouth, and the units whose nets use the tightest gcell |
| `make route-margin` | both global-route stages again with one routable track less per layer over the gaps and mouths; fails on overflow (35 to 60 minutes) |

A stage is rebuilt when the content of its inputs or settings changes (`scripts/content_stamp.py`). `.ci/run` installs what it needs and calls `make test`.
