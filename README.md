# Uranophane-DAS

Uranophane-DAS is the 32-channel plane-wave receive beamformer of a portable-ultrasound front-end
chip, built in IHP SG13G2 at 115 MHz. It captures 1,024 samples of 16-bit echo for 32 channels on
each transmit event and delay-and-sum beamforms them into 128 image columns at 1,024 depths, with
partial sums passed between four chips of a 128-element probe. The design is four copies of one
channel-group partition (`das_group`) and a top level (`das_top`), with twenty 512x64 SRAM macros.

![Routed top level: the band with its four macros along the north edge over the four partitions](runs/das_top_routed.png)

The picture shows the routed top level of commit c009545 without its TopMetal1 and TopMetal2
grid: the band along the north edge with its four SRAM macros in one row and its routing, and
under it the four `das_group` partitions from west to east, drawn as their abstracts. The routed
partition (commit c67e383) is in [runs/das_group_routed.png](runs/das_group_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst), and the model check of the exchange and sync
protocol in [doc/model_check.rst](doc/model_check.rst).

## Targets and results

The targets of the statement of work are listed below against the latest measured figure and the
run that gave it. Sign-off figures come from `signoff run` on the final layouts (extraction at
maximum RC for the slow corner, 5% derates, the setup uncertainty). The partition's figures are
from its full run of 2026-12-21 on the layout of commit c67e383 ([record](runs/group_closure.rst)).
The top's are from the full run on the routed top of commit c009545 (the same partition), which
reads the partition through its timing views ([record](runs/top_closure.rst)). The record figures
in `runs/signoff.csv` are the partition's from this run and the top's from the previous full run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 115 MHz (8.695 ns), no negative slack | +0.235 ns (das_group), +0.162 ns (das_top) | [partition](runs/group_closure.rst), [top](runs/top_closure.rst) |
| Hold, fast and slow corners | no negative slack | das_group +0.042 ns (fast), +0.215 ns (slow); das_top -0.029 ns at the fast corner on 3 of 10,727 endpoints (scan inputs between left-FIFO head registers), +0.012 ns (slow) | same |
| Transmit and register clocks | 150 MHz, 25 MHz | met at every corner in the top's timing run | [top](runs/top_closure.rst) |
| Flat timing across the hierarchy | no negative slack | setup +0.162 ns; hold -0.052 ns (slow) and -0.069 ns (fast) inside the top, +0.179 ns at least across partition boundaries | `scripts/flat_timing.sh`, [top](runs/top_closure.rst) |
| Window time | at most 50,000 cycles at two depths per read | 37,142 cycles | bench `test=workload`, sign-off runs |
| Left partial to right output | at most 48 cycles, no back-pressure | 42 cycles (45 with a late group) | bench `test=workload`, `test=late` |
| Transmit bus latency | exactly 2 clk_tx cycles | 2 | bench `test=workload` |
| Depths per read | 1 to 2, planned 2 | 2 | [first synthesis](runs/README.rst) |
| Partition cells | about 16,000 (ceiling 32,000) | 19,557 logic cells, buffers and ties aside | partition sign-off, size check |
| Top cells | about 14,000 (ceiling 28,000) | 16,996 logic cells, 29,529 placed; 95,224 at all levels | [top](runs/top_closure.rst) |
| Partition utilization | 52% at placement | 53.00% placed (judged), 55.38% routed (1.78 points of clock tree, 0.23 of hold buffers) | `scripts/check_floorplan.tcl` |
| Outline | about 1.6:1 | 3,993.6 x 2,498.58 um (1.60:1) | `scripts/check_top.tcl` on the routed top |
| Channels between partitions | at most 40 um | 38.4 um | same |
| Scan chains | at most 500 flip-flops | 420 to 421 (partition), 437 to 438 (top core), 194 (clk_tx), 87 (clk_reg) | `scripts/check_floorplan.tcl`, `scripts/check_top.tcl` |
| Layers | partition Metal1 to Metal5, grid Metal5 and TopMetal1; top to TopMetal1; TopMetal2 power only | partition signals Metal2 to Metal5 (routing check passed) | partition sign-off |
| Static IR drop | 1.5% partition plus 1.5% top | 0.125% on VSS and 0.119% on VDD (das_group); 0.198% on VSS and 0.140% on VDD (das_top) | sign-off ir check |
| DRC and LVS | clean | das_group clean (main and extra rules, 862 rules), das_top clean (590 rules), LVS clean at both levels | sign-off drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines and branches (das_group); 100% of lines, 99.3% of branches (das_top) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (das_group); 30 of 30, 17 of 20 (das_top) | sign-off mutants |

## Status

Both levels are routed at full size at 115 MHz with GDS. The partition's full `signoff run` passed
29 checks, DRC with the extra rules, LVS, slack, electrical and clocks among them, and failed
only `record`: the endpoint count of `runs/signoff.csv` was still the previous design's. The
figure has since been renewed, so the partition is not yet signed off and needs one more full
run. The top's timing checks on its new layout pass setup at every corner and miss hold by
0.029 ns on three endpoints and the fanout limit on four clock buffers; its full run on the new
layout passed DRC and LVS and failed slack, electrical, levels and record. The misses are listed in `signoff/pending` and in the records in
[runs](runs/README.rst). No level is signed off.

RTL freeze is declared at commit 84a8e34. Two changes were made after it, each for a reason
that a report or a test gave:

| Commit | Change | Reason |
|---|---|---|
| f631a13 | The echo port (`echo_valid & echo_ready` and the word) is registered at the pins and counted a cycle later; ready falls by look-ahead at word 1,023 | sign-off setup miss of -0.362 ns (partition) and -0.587 ns (top) from `echo_valid` through the 11-bit count |
| c676a87, 0253a3a | The left FIFO is emptied, and its arrival credit dropped, in every cycle without a window | bench `test=windowend`: a left word taken in a window's last cycle shifted every column of the next window (second-review case 2) |

Known open points:

- The top misses hold at the fast corner by 0.029 ns on three scan inputs between left-FIFO head
  registers, which sit on different gated clocks. The ECO round's hold repair leaves them; a
  delay cell at each pin by a scripted ECO step is the next fix.
- Four `clk_core` buffers of the delay generator's gated clocks drive 16 pins (limit 8). Over a
  small group of sinks the tree builder's H-tree put no buffer below its root. The flow now
  splits such nets after the tree is built (`flow/das_top/clock.tcl`, tested on the routed
  run's tree database); the top has not been rerun with it.
- The partitions' registers arrive 0.43 to 0.54 ns before the top's mean at the slow corner (0.17
  to 0.23 ns at the fast corner), against a budget of 0.05 ns: the spine holds the four partition
  pins within 0.063 ns (0.492 ns before), but the tree builder balanced its root early. Flat
  timing, whose port budgets count from the mean of all registers, therefore misses hold by
  0.052 ns (slow) and 0.069 ns (fast) inside the top, where the view-based run passes; every path
  across a partition boundary passes (setup +0.162 ns, hold +0.179 ns at least). A delay on the
  spine's root from the partition's measured insertion delay is the next fix
  ([record](runs/top_closure.rst)).
- The top's full `signoff run` on the new layout passed 27 checks, DRC and LVS among them, and
  failed slack and electrical (the two points above), `levels` (the partition's run failed
  `record`) and `record` (the top's figures in `runs/signoff.csv` are still the previous
  layout's and were not renewed) ([record](runs/top_closure.rst)).
- `make signoff` has not run end to end as one command from a clean checkout.
- The kit-update ECO (banned cells, raised capacitance) has its variant platform, swap with an
  equivalence proof and sign-off variants; its build has not landed.
- Seven mutants survive the bench, each with no effect that the ports can show under legal
  traffic: the partition's first flags of S2 and S4 without reset (cleared by the flush after
  every reset), its broadcast read enable stuck at 1 (idle phases read with zero weight), its
  capture write flag without reset (reloaded from a reset register at the first edge in reset),
  the delay generator's prepared flag stuck at 1 (ready about 5 cycles after go, against a
  capture of at least 1,024), the left FIFO's window gate on `exch_in_ready` (the FIFO is never
  near full outside a window) and the left FIFO's pointer clear stuck at 0 (the stale words drain
  one a cycle, at most 1,024, before the next window opens). The exact FLUSH length is now
  specified and tested, which catches `word_seen` without reset.
- The kit's Liberty for the SRAM macro gives the read-data output limit as 6.4e-14 in pF units.
  The flow uses a copy with 0.064 pF (`build/platform/lib`, made by the Makefile). Sign-off's
  electrical check has not flagged those pins.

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
database). It took 9.5 minutes from a clean checkout at commit 043afc7.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models in `murphi/` |
| `make das_group` | the partition to GDS and its views, with the floorplan check |
| `make das_top` | the top to GDS, with the partition's GDS merged in |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make das_group_eco`, `make das_top_eco` | the kit-update ECO build of each level from its frozen routed database |
| `make -j3 signoff` | every level, frozen and ECO, from a clean checkout to GDS, then `signoff run` on each build and the own checks |

`make -j3 signoff` builds both levels, then the kit-update ECO build of each
(`flow/eco/eco.mk`), and runs `signoff run` on the four builds (`-D variant=eco` for the ECO
ones), flat timing across the hierarchy (`scripts/flat_timing.sh`), the clock report of each
level and across levels (`scripts/clock_report.sh`), the scan shift simulation on the final
netlists (`scripts/scan_flush.sh`), the four-state reset check (`scripts/reset_xcheck.sh`), and
the floorplan, pin and chain checks of the routed levels (`scripts/check_floorplan.tcl`,
`scripts/check_top.tcl`; for the ECO builds with the macro placement held to the frozen database
by `scripts/frozen_macros.tcl`). Flat timing and the clock reports run on the ECO builds too; the
scan and reset simulations read the frozen netlists only. Every step runs when one before it
fails, and the target fails at the end if any did; each sign-off log is in `build/checks/`.
With `-j3` the partition's sign-off and ECO build run beside the top's layout, and the top's
sign-off beside its ECO build. From the stage times of the runs of 2026-12-21 (eight threads, on
a machine shared with other runs): about 90 minutes for the partition's layout, 80 for the
top's, 75 for the partition's sign-off run (most of it DRC with the extra rules), about 50 for
the top's, about 60 for the partition's ECO build and 15 for the own checks. Detailed routing
and the ECO round, which routes again after its repair and after each antenna round, take most
of each layout.

`build/` is where every run writes. It may be a link to a folder outside the checkout.
