# Uranophane-DAS

Uranophane-DAS is the 32-channel plane-wave receive beamformer of a portable-ultrasound front-end
chip, built in IHP SG13G2 at 115 MHz. It captures 1,024 samples of 16-bit echo for 32 channels on
each transmit event and delay-and-sum beamforms them into 128 image columns at 1,024 depths, with
partial sums passed between four chips of a 128-element probe. The design is four copies of one
channel-group partition (`das_group`) and a top level (`das_top`), with twenty 512x64 SRAM macros.

![Routed top level: the band with its four macros along the north edge over the four partitions](runs/das_top_routed.png)

The picture shows the routed top level without its TopMetal1 and TopMetal2 grid: the band along
the north edge with its four SRAM macros in one row and its routing, and under it the four
`das_group` partitions from west to east, drawn as their abstracts. The routed partition is in
[runs/das_group_routed.png](runs/das_group_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst), and the model check of the exchange and sync
protocol in [doc/model_check.rst](doc/model_check.rst).

## Targets and results

The targets of the statement of work are listed below against the latest measured figure and the
run that gave it. Sign-off figures come from `signoff run` on the final layouts (extraction at
maximum RC for the slow corner, 5% derates, the setup uncertainty), in this checkout's state as
recorded in `runs/signoff.csv`. The top's sign-off reads the partition through its timing views,
which rest on the partition's nominal extraction, and flat timing times both levels together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 115 MHz (8.695 ns), no negative slack | -0.362 ns (das_group, 4 endpoints), -0.587 ns (das_top, one endpoint at each partition's `echo_valid` pin) | [partition sign-off](runs/group_signoff.rst), [top sign-off](runs/top_signoff.rst) |
| Hold, fast and slow corners | no negative slack | +0.045 ns (das_group), -0.016 ns at the slow corner (das_top, three left-FIFO macro inputs), fast corner met | same |
| Transmit and register clocks | 150 MHz, 25 MHz | setup +1.597 ns (clk_tx) and +19.66 ns (clk_reg) at the slow corner | [top sign-off](runs/top_signoff.rst) |
| Flat timing across the hierarchy | no negative slack | setup -0.573 ns (partition echo path), hold -0.039 ns (slow) and -0.088 ns (fast) | `scripts/flat_timing.sh` |
| Window time | at most 50,000 cycles at two depths per read | 37,142 cycles | bench `test=workload`, sign-off runs |
| Left partial to right output | at most 48 cycles, no back-pressure | 42 cycles (45 with a late group) | bench `test=workload`, `test=late` |
| Transmit bus latency | exactly 2 clk_tx cycles | 2 | bench `test=workload` |
| Depths per read | 1 to 2, planned 2 | 2 | [first synthesis](runs/README.rst) |
| Partition cells | about 16,000 (ceiling 32,000) | 19,416 logic cells, 24,772 placed | partition sign-off |
| Top cells | about 14,000 (ceiling 28,000) | 16,964 logic cells, 29,343 placed; 94,628 at all levels | top sign-off |
| Partition utilization | 52% | 52.35% placed, 54.45% routed (tree, hold and ECO cells) | [partition outline](runs/group_outline.rst), partition sign-off |
| Outline | about 1.6:1 | 3,993.6 x 2,498.58 um (1.60:1) | `scripts/check_top.tcl` on the routed top |
| Channels between partitions | at most 40 um | 38.4 um | same |
| Scan chains | at most 500 flip-flops | 388 (partition), 437 to 438 (top core), 194 (clk_tx), 87 (clk_reg) | `scripts/scan_flush.sh` on the final netlists, all chains shift |
| Layers | partition Metal1 to Metal5, grid Metal5 and TopMetal1; top to TopMetal1; TopMetal2 power only | partition signals Metal2 to Metal5; top signals Metal2 to TopMetal1 and TopMetal2 supply only (routing check passed) | sign-off routing check |
| Static IR drop | 1.5% partition plus 1.5% top | 0.12% (das_group, 1.39 mV); 0.11% on VDD and 0.14% on VSS (das_top, fed at its TopMetal2 pins) | sign-off ir check |
| DRC and LVS | clean | das_group clean (main and extra rules); das_top clean (main rules; the partitions' extra rules in their own run), LVS clean at both levels | sign-off drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines and branches (das_group); 100% of lines, 99.3% of branches (das_top) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (das_group); 30 of 30, 17 of 20 (das_top) | sign-off mutants |

## Status

Both levels are routed at full size at 115 MHz, with GDS, hand-off views and a full
`signoff run` each, and the bench passes all twelve runs on the RTL and on the netlists. The
design is not signed off: the misses of the last sign-off runs are listed in `signoff/pending`,
with their figures and causes, and the records are in [runs](runs/README.rst).

RTL freeze is declared at commit 84a8e34: `rtl/` has not changed since, and later RTL changes need
a reason from a report, a review or a failing test. Coverage runs in CI from this freeze on.

Known open points:

- The top misses setup by 0.587 ns at the slow corner at the four partitions' `echo_valid` pins,
  which is the partition's own miss seen through its timing view, and hold by 0.016 ns at the
  slow corner on three data inputs of the left-FIFO macros ([record](runs/top_signoff.rst)).
- The top's capture broadcast leaves `u_sync_agg.bc_capture` for the four partitions without a
  buffer (736.8 fF against 600 fF), and `scan_in[26]` and `scan_in[27]`, which the flow adds for
  the `clk_tx` and `clk_reg` chains after the port buffers, have none. Two `clk_tx` reset
  synchronizer registers see a clock slew of 155.9 ps against 150 ps at the typical corner.
- The top's tree reaches the four partition clock pins 0.49 ns apart at the slow corner, so the
  partitions' registers arrive 0.07 to 0.56 ns before the top's mean. Flat timing
  (`scripts/flat_timing.sh`) shows the partitions' echo setup miss (-0.573 ns) and hold misses
  of up to -0.088 ns at the fast corner at top registers that the top's sign-off, timed through
  the views, passes.
- The partition's routed utilization is 54.45%, against 52% within 1.5 points held by
  `scripts/check_floorplan.tcl` (52.35% at placement).
- The partition misses setup at the slow corner with sign-off's extraction by 0.362 ns on four
  endpoints, from `echo_valid` to the echo-store count and `echo_ready`. The worst stage is an
  `sg13g2_nand4_1` driving 87 fF to a buffer about 400 um away, and the capture register clocks
  0.37 ns before the mean that the port budget counts from. The ECO round on the routed database
  repairs by sizing and delay cells only, because the resizer's buffering fails on nets whose
  guides antenna repair changed (RSZ-0074) ([record](runs/group_signoff.rst)).
- The partition breaks the load limit at its echo input buffers (up to 445 fF against 300 fF at
  the slow corner) and the slew limit at eight pins, among them `A_ADDR[8]` of `u_even_low`
  (0.58 ns against 0.476 ns at the typical corner). Repair aims 30% inside the limits with the
  flow's estimates, which the extraction at maximum RC still exceeds.
- The kit's Liberty for the SRAM macro gives the read-data output limit as 6.4e-14 in pF units.
  The flow uses a copy with 0.064 pF (`build/platform/lib`, made by the Makefile). Sign-off's
  electrical check has not flagged those pins.
- The partition's timing views are written from its final database with the flow's nominal
  extraction, one corner per session.
- A left word that arrives in the very cycle a window ends stays in the left FIFO until the next
  abort. It cannot happen when the chips follow the schedule, and no test provokes it.
- Eight mutants survive the bench, each with no effect that the ports can show under legal
  traffic: the partition's first flags of S2 and S4 and its capture write flag without reset
  (cleared by the flush after every reset or rewritten before any read), its broadcast read enable
  stuck at 1 (idle phases read with zero weight), its capture-against-read arbitration (capture
  and window reads never overlap), the delay generator's prepared flag stuck at 1 (ready about 5
  cycles after go, against a capture of at least 1,024), the left FIFO's window gate on
  `exch_in_ready` (the FIFO is empty outside a window), and `word_seen` without reset (FLUSHING at
  most one cycle longer, where the specification gives only a lower bound).

## Tools

The project needs the tools below, all installed on the chip machine.

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off command; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | floorplan, placement, clock tree, routing |
| Yosys (with `read_slang`) | synthesis |
| Verilator, Icarus Verilog | testbench, scan and reset simulations |
| KLayout | layout pictures |
| Python 3 with NumPy | reference model and vector generator |
| rumur (Debian package) | Murphi model checking, `make model`, outside CI |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the partition flow
through global placement with the floorplan and scan check, and `signoff run --early` on both
levels (the top's on its synthesized netlist, with the partition's views from its placed
database). It took 8.6 minutes from a clean checkout at commit cee6d43.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models in `murphi/` |
| `make das_group` | the partition to GDS and its views, with the floorplan check |
| `make das_top` | the top to GDS, with the partition's GDS merged in |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |

`make signoff` runs, after the layouts, `signoff run` on both levels, flat timing across the
hierarchy (`scripts/flat_timing.sh`), the clock report of each level and across levels
(`scripts/clock_report.sh`), the scan shift simulation on the final netlists
(`scripts/scan_flush.sh`), the four-state reset check (`scripts/reset_xcheck.sh`), and the
floorplan, pin and chain checks of both routed levels (`scripts/check_floorplan.tcl`,
`scripts/check_top.tcl`). Every step runs when one before it fails, and the target fails at the
end if any did. From the stage times of this checkout's runs it takes about four and a half hours
on eight threads: about 50 minutes for the partition's layout, 75 for the top's, 80 for the
partition's sign-off run (most of it DRC with the extra rules) and about 50 for the top's.

`build/` is where every run writes. It may be a link to a folder outside the checkout.
