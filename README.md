# Uranophane-DAS

Uranophane-DAS is the 32-channel plane-wave receive beamformer of a portable-ultrasound front-end
chip, built in IHP SG13G2 at 115 MHz. It captures 1,024 samples of 16-bit echo for 32 channels on
each transmit event and delay-and-sum beamforms them into 128 image columns at 1,024 depths, with
partial sums passed between four chips of a 128-element probe. The design is four copies of one
channel-group partition (`das_group`) and a top level (`das_top`), with twenty 512x64 SRAM macros.

![Placed top level: four partitions west to east under the band with its four macros](runs/das_top_placed.png)

The picture shows the placed top level (commit d3a4be2): the four `das_group` partitions from west to
east and the band along the north edge with its four SRAM macros in one row.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst), and the model check of the exchange and sync
protocol in [doc/model_check.rst](doc/model_check.rst).

## Targets and results

The targets of the statement of work are listed below against the latest measured figure and the
run that gave it. Slack before the clock tree is with ideal clocks at the slow corner, with the 5%
derates and the setup uncertainty, and is an estimate: no level has been routed or signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | placed WNS +0.482 ns (das_group, commit be73ca5), -0.093 ns (das_top, commit d3a4be2) | [runs](runs/README.rst) |
| Placed slack | within 5% of the period (-0.43 ns) | met at both levels | same |
| Transmit and register clocks | 150 MHz, 25 MHz | placed WNS +1.655 ns, +19.50 ns | [top placement](runs/top_placement.rst) |
| Window time | at most 50,000 cycles at two depths per read | 37,142 cycles | bench `test=workload`, CI run of commit 523a02e |
| Left partial to right output | at most 48 cycles, no back-pressure | 42 cycles (45 with a late group) | bench `test=workload`, `test=late` |
| Transmit bus latency | exactly 2 clk_tx cycles | 2 | bench `test=workload` |
| Depths per read | 1 to 2, planned 2 | 2 | [first synthesis](runs/README.rst) |
| Partition cells | about 16,000 (ceiling 32,000) | 19,416 | first synthesis, commit d3a4be2 |
| Top cells | about 14,000 (ceiling 28,000) | 16,964 | first synthesis, commit d3a4be2 |
| Partition utilization | 52% | 52.35% placed | [partition outline](runs/group_outline.rst) |
| Outline | about 1.6:1 | 3,936 x 2,460.8 um (1.60:1) | [top placement](runs/top_placement.rst) |
| Channels between partitions | at most 40 um | 38.4 um | same |
| Scan chains | at most 500 flip-flops | 388 (partition), 437 to 438 (top core), 194 (clk_tx), 87 (clk_reg) | `scripts/scan_flush.sh` on the placed netlists |
| Layers | partition Metal1 to Metal5, grid Metal5 and TopMetal1; top to TopMetal1; TopMetal2 power only | set in the flow; partition held by `scripts/check_floorplan.tcl` | not routed yet |
| Static IR drop | 1.5% partition plus 1.5% top | not run | |
| Setup and hold with parasitics, slow and fast corners | no negative slack | not run | |
| DRC and LVS | clean | not run | |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches (das_top); 100%, 100% (das_group) | `signoff run --only coverage` at commit edf97ae |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (das_top); 27 of 30, 18 of 20 (das_group) | CI run of commit 523a02e |

## Status

Both levels are placed at full size at 115 MHz, and the bench passes all twelve runs on the whole RTL.
The design is not signed off: no level has a clock tree, routing, GDS or a full `signoff run` yet,
and `make signoff` fails with a message saying so. RTL freeze has not been declared.

Known open points:

- The partition's global route first overflowed by 3,050 over the upper macro pair. With the
  pin-channel nets led out by the side channels it routes globally with no overflow, but the moved
  clock branches widen the skew, so at global route setup is -0.105 ns and fast-corner hold
  -0.218 ns ([record](runs/group_route_trial.rst)). Detailed routing has not been run.
- The kit's Liberty for the SRAM macro gives the read-data output limit as 6.4e-14 in pF units.
  The flow uses a copy with 0.064 pF (`build/platform/lib`, made by the Makefile), and sign-off's
  electrical check will need a `[[timing.macro_pin]]` entry for those pins.
- The partition's timing views are written from the placed database, so the top's placed slack
  is an estimate until the partition is routed.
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
- `scripts/flat_timing.tcl` has only been tried on trial inputs, since no level has parasitics
  yet. `scripts/clock_report.sh` has run on the partition's clock tree
  ([record](runs/group_route_trial.rst)) but not yet on the top's.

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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the partition flow through
global placement with the floorplan and scan check, and `signoff run --early` on both levels. It
took 11.2 minutes from a clean checkout at commit 523a02e.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models in `murphi/` |
| `make das_group`, `make das_top` | each level through placement and the partition's abstract |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |

`build/` is where every run writes. It may be a link to a folder outside the checkout.
