# Uranophane-DAS

Uranophane-DAS is the 32-channel plane-wave receive beamformer of a portable-ultrasound front-end
chip, built in IHP SG13G2 at 115 MHz. It captures 1,024 samples of 16-bit echo for 32 channels on
each transmit event and delay-and-sum beamforms them into 128 image columns at 1,024 depths, with
partial sums passed between four chips of a 128-element probe. The design is four copies of one
channel-group partition (`das_group`) and a top level (`das_top`), with twenty 512x64 SRAM macros.

![Routed top level with the four partitions merged](runs/das_top_routed.png)

The picture shows the routed top level of release 1.5's sign-off run (commit 4d0b80c) with the
partitions' layout merged and without the TopMetal1 and TopMetal2 grid: the band along the north
edge with its four SRAM macros in one row, and under it the four `das_group` partitions from west
to east, each with its four echo macros in the south half. The routed partition alone is in
[runs/das_group_routed.png](runs/das_group_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst), and the model check of the exchange and sync
protocol in [doc/model_check.rst](doc/model_check.rst).

## Targets and results

The targets of the statement of work are listed below against the figures of release 1.5's
sign-off run: `make -j3 signoff` from a clean checkout of commit 4d0b80c on 2026-12-25
([record](runs/signoff_run_1_5.rst)). Sign-off figures come from `signoff run` on the
final layouts (extraction at maximum RC for the slow corner, 5% derates, the setup uncertainty);
the top reads the partition through its timing views. ECO figures are those of the kit-update ECO
builds, timed with the updated kit at 1.12 and 0.88 times its raised wire capacitance. Logic
cell counts, outline and the bench figures do not depend on the layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 115 MHz (8.695 ns), no negative slack | +0.243 ns (das_group), +0.266 ns (das_top); ECO +0.215 ns (das_group), +0.196 ns (das_top) | sign-off, [record](runs/signoff_run_1_5.rst) |
| Hold, fast and slow corners | no negative slack | das_group +0.042 ns (fast), +0.219 ns (slow); das_top +0.040 ns (fast), +0.107 ns (slow); ECO das_group +0.043 ns (fast), +0.188 ns (slow), das_top +0.043 ns (fast), +0.077 ns (slow) | same, [timing note](doc/eco_timing.rst) |
| Transmit and register clocks | 150 MHz, 25 MHz | met at every corner | same |
| Flat timing across the hierarchy | no negative slack, both modes and corners | setup +0.266 ns, hold +0.040 ns, across boundaries +0.189 ns at least; ECO **setup -0.118 ns (miss)**, at `echoN_valid` into each copy's `echo_ready` register, hold +0.043 ns | `scripts/flat_timing.sh`, same |
| Clock skew budgets (doc/spec.rst) | 0.52 ns in a level, 0.05 ns at the partition pins and between levels | top 0.500 ns, partition 0.353 ns, pins 0.006 ns, offsets -0.009 to +0.006 ns; ECO top 0.496 ns, pins 0.006 ns, offsets -0.013 to +0.011 ns | `scripts/clock_report.sh`, same |
| Window time | at most 50,000 cycles at two depths per read | 37,142 cycles | bench `test=workload`, sign-off runs |
| Left partial to right output | at most 48 cycles, no back-pressure | 42 cycles (45 with a late group) | bench `test=workload`, `test=late` |
| Transmit bus latency | exactly 2 clk_tx cycles | 2 | bench `test=workload` |
| Depths per read | 1 to 2, planned 2 | 2 | [first synthesis](runs/README.rst) |
| Partition cells | about 16,000 (ceiling 32,000) | 19,557 logic cells, 26,253 placed | sign-off size check, [doc/spec.rst](doc/spec.rst) |
| Top cells | about 14,000 (ceiling 28,000) | 16,918 logic cells, 30,375 placed; 95,146 logic cells at all levels | same |
| Partition utilization | 52% at placement | 53.00% placed (judged), 55.36% routed (1.78 points of clock tree, 0.23 of hold buffers; the script leaves out the 0.33 points of antenna diodes) | `scripts/check_floorplan.tcl` |
| Outline | about 1.6:1 | 3,993.6 x 2,498.58 um (1.60:1) | `scripts/check_top.tcl` on the routed top |
| Channels between partitions | at most 40 um | 38.4 um | same |
| Scan chains | at most 500 flip-flops | 420 to 421 (partition), 437 to 438 (top core), 194 (clk_tx), 87 (clk_reg); shift simulation passes | `scripts/check_floorplan.tcl`, `scripts/check_top.tcl`, `scripts/scan_flush.sh` |
| Layers | partition Metal1 to Metal5, grid Metal5 and TopMetal1; top to TopMetal1; TopMetal2 power only | as specified (routing checks passed) | sign-off routing |
| Static IR drop | 1.5% partition plus 1.5% top | 0.129% on VSS and 0.124% on VDD (das_group); 0.163% on VSS and 0.177% on VDD (das_top) | sign-off ir check |
| DRC and LVS | clean | clean at every build (862 rules at the partition, 590 at the top) | sign-off drc and lvs |
| Antenna ratios in the GDS | the technology's limits (200 for the cumulative metal ratios) | no gate over a limit in either top's GDS, macros and partitions included, a driver or diode counted from the layer that joins it | `scripts/antenna_gds.sh`, [antenna record](runs/antenna_check.rst) |
| Coverage | 90% of lines and branches | 100% of lines and branches (das_group); 100% of lines, 99.3% of branches (das_top) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (das_group); 30 of 30, 17 of 20 (das_top) | sign-off mutants |
| Kit update | no banned cell; every target at the raised capacitance; outline, pins and macros unchanged | no banned cell at either level; outline, pins, ports and macros as frozen; das_group-eco meets every sign-off and own check, das_top-eco every one but **flat timing (setup -0.118 ns)** and `record` (excepted endpoints, renewed after the run); `signoff run --release` passed on both in release 1.4 and was not run on release 1.5; the flow's wire estimates carry the update's factors at both corners (`make kit_update_check`) | [record](runs/signoff_run_1_5.rst), [timing note](doc/eco_timing.rst) |

## Status

### Main

Main is release 1.5 with the mend of its kit-update flat-timing miss (commits 63d7159 and
5f5d266), and it has not had a release run yet. Release 1.5's kit-update builds missed setup in
flat timing by 0.118 ns from `echo0_valid` to `echo3_valid` into each copy's `echo_ready`
register, where sign-off through the partition's views gave +0.196 ns. The trace is in
[runs/flat_timing_trace_1_5.rst](runs/flat_timing_trace_1_5.rst): the kit-update swap's reroute
laid neighbours along three 0.7 mm nets of the path, and two blind spots hid it from the rounds
and from sign-off.

- The partition's timing views had no on-chip variation at their inputs: `write_timing_model`
  ignores `set_timing_derate`, so every input setup and hold constraint was short by the derate
  of the path inside the partition (0.30 ns on this path). `flow/lib/abstract.tcl` now adds it.
- The partition's echo budget was the top's 3.3 ns, without the top's buffers and clock-tree
  variation (0.56 ns on this path). It is 4.0 ns now.

The partition's kit-update swap keeps half of the global router's reserve
(`flow/das_group/swap_capacity.tcl`), since with the full reserve the swap of the mended
partition stopped on 112 units of overflow.

A trial of the mend ([runs/mend_trial_1_5.rst](runs/mend_trial_1_5.rst)) built every level:
the frozen builds by `make -j3 signoff` from a clean checkout of 63d7159, and the kit-update builds
from those databases at 5f5d266. It is not one clean run, so it is not a release.

| Build | `signoff run` | Own checks |
|---|---|---|
| das_group | SIGNOFF PASS, 30 checks, setup +0.201 ns, hold +0.042 ns | clock report, scan flush, floorplan: pass |
| das_top | SIGNOFF FAIL on `record` only (excepted endpoints 4,925 against 4,923, renewed from this build), setup +0.398 ns, hold +0.021 ns | flat timing (setup +0.409 ns, hold +0.009 ns), clock report, scan flush, reset X check, floorplan, clock report, floorplan with frozen macros, antenna check of the GDS (0 items): pass |
| das_group-eco | SIGNOFF PASS, 31 checks, setup +0.202 ns, hold +0.047 ns | clock report, floorplan with frozen macros: pass |
| das_top-eco | SIGNOFF FAIL on `record` only (excepted endpoints 4,961 against 4,941, setup +0.534 ns against +0.187 ns, both renewed from this build), 31 passed, hold +0.041 ns | flat timing: pass (setup +0.427 ns, hold +0.041 ns; `echoN_valid` to `echo_ready` +0.555 to +0.566 ns, against -0.118 to -0.101 ns in release 1.5), clock report, floorplan with frozen macros, antenna check of the GDS (0 items): pass |

Release 1.5 is still the last release run. The statement of work's sign-off needs one
`make -j3 signoff` from a clean checkout of main that passes every step; it has not been made.

### Earlier releases

| Release | Commit | Verdict of its `make -j3 signoff` | Record |
|---|---|---|---|
| 1.5 | 4d0b80c | not signed off: flat timing of the kit-update builds misses setup by 0.118 ns, and das_top-eco failed `record` (excepted endpoints 4,941 against 4,983, renewed after the run); the antenna check of both tops' GDS passes | [signoff_run_1_5](runs/signoff_run_1_5.rst), [trace](runs/flat_timing_trace_1_5.rst) |
| 1.4 | a9090b0 | signed off: SIGNOFF PASS at all four builds and every own check, `--release` passed on both kit-update builds; its GDS fails the later antenna check (18 gates, worst 219.3) | [signoff_run_1_4](runs/signoff_run_1_4.rst), [antenna](runs/antenna_check.rst) |
| 1.3 | 92ad7de (records at bbe3064) | SIGNOFF PASS at all four builds with every own check, in the folder of a clean-checkout make of efa8aba, after two excepted-endpoint renewals | [signoff_run_1_3](runs/signoff_run_1_3.rst) |
| 1.2 | 4d6dc1f | das_top-eco failed `record` only; after `--record` SIGNOFF PASS, `--release` passed on both kit-update builds | [signoff_run_1_2](runs/signoff_run_1_2.rst) |
| 1.1 | 7d7b182 | not signed off: the top's clock report (partition pins 0.060 ns apart, budget 0.05 ns) | [signoff_run_1_1](runs/signoff_run_1_1.rst) |
| 1.0 | af47011 | not signed off: flat timing and the clock report at the top (partitions' registers 0.42 to 0.54 ns early) | [signoff_run](runs/signoff_run.rst) |

Release 1.4 and 1.5's views were written without the derates at their inputs (above); their
flat timing, which times every copy's netlist with the derates, is the check of their boundaries.

### RTL freeze

RTL freeze is declared at commit 84a8e34. Two changes were made after it, each for a reason
that a report or a test gave:

| Commit | Change | Reason |
|---|---|---|
| f631a13 | The echo port (`echo_valid & echo_ready` and the word) is registered at the pins and counted a cycle later; ready falls by look-ahead at word 1,023 | sign-off setup miss of -0.362 ns (partition) and -0.587 ns (top) from `echo_valid` through the 11-bit count |
| c676a87, 0253a3a | The left FIFO is emptied, and its arrival credit dropped, in every cycle without a window | bench `test=windowend`: a left word taken in a window's last cycle shifted every column of the next window (second-review case 2) |

### What main builds

Main builds with `TOP_FLOW=1.1` and `TOP_CLOCK_TRIM=1` by default. The make variable
`TOP_FLOW` (Makefile) selects the flow:

| `TOP_FLOW` | Flow | Sign-off run |
|---|---|---|
| 1.1 (default) | at the top: repeaters on the 144 side-strip nets (`flow/das_top/strips.tcl`), band buffers for `advance` (`flow/das_top/broadcast.tcl`), setup-only repair at placement (`flow/das_top/placed_repair.tcl`), clock wire estimates for the tree session and a spine root delay sized from the partition's clock report (`flow/das_top/clock_offset.tcl`), Metal5 estimated with its extracted capacitance (`flow/lib/layer_rc.tcl`); in both levels' ECO rounds, parasitics read before the constraints and a plain global route of the rerouted nets (`flow/lib/eco.tcl`) | `runs/signoff_run_1_5.rst` (with `TOP_CLOCK_TRIM=1`); before the antenna diodes `runs/signoff_run_1_4.rst`; on earlier RTL `runs/signoff_run_1_3.rst`, `runs/signoff_run_1_2.rst` and `runs/signoff_run_1_1.rst` (with `TOP_CLOCK_TRIM=0`) |
| 1.0 | release 1.0, as built from commit af47011 | run of record, `runs/signoff_run.rst` |

`TOP_CLOCK_TRIM=1`, the default with flow 1.1, adds to it: each partition's insertion delay
counted at its pin's slew in the tree stage (`flow/das_top/clock_offset.tcl`), double spacing on
the top's clock trunk nets (`flow/das_top/clock_trunk.tcl`), a trim buffer in each partition pin's
stub and the spine's root delay set again after routing, in an edit phase of the top's ECO rounds
(`flow/das_top/clock_trim.tcl`, `flow/lib/eco.tcl`). The trials that led to it are in
[runs/clock_trim_trial.rst](runs/clock_trim_trial.rst). `TOP_CLOCK_TRIM=0` builds release 1.1's
flow on the current RTL (release 1.1 itself is commit 7d7b182). With either setting each top's ECO
round is followed by a closing round when it ends with a negative slack or a pin over a limit
(`flow/das_top/top.mk`, `flow/eco/eco.mk`).

At 1.0 every stage runs release 1.0's steps on the current RTL, with the antenna diodes and
repair margin of both flow versions (README, Antenna check of the GDS). The flow's stage inputs
equal af47011's except the antenna files (`flow/lib/antenna.tcl`, `flow/lib/antenna_margin.tcl`,
`flow/das_group/antenna.tcl`, `flow/das_top/antenna.tcl`, and the lines that read them),
`flow/lib/eco.tcl`, `flow/lib/layer_rc.tcl` and the top's clock scripts, whose 1.1 and
`TOP_CLOCK_TRIM` steps sit behind the variables, and the top's closing round, which a clean round
skips.
Repeated at 1.0 with the edited file, the partition's ECO round wrote a database byte for byte
equal to the one before; the top's was not repeated. To rebuild release 1.0 from its own files,
check out af47011.

The trial builds that led to flow 1.1 are recorded in
[runs/top_flow_trial.rst](runs/top_flow_trial.rst): the clean-checkout failure of commit 023f034
(its top's ECO round stopped with `GRT-0116` after a slow setup WNS of -0.486 ns) was reproduced
exactly and its causes found, the side strips route with designed repeaters (slew and slack of
every bit in [runs/top_flow_trial_strips.txt](runs/top_flow_trial_strips.txt)), and the fitted
Metal5 capacitance closed the setup that long band nets lost after routing.

Open points:

- Sign-off timed the kit-update ECO builds at the update's nominal capacitance at every corner
  until commit 399536b (doc/spec.rst, Timing correlation). The record rows of the ECO builds in
  `runs/signoff.csv` are renewed at maximum and minimum RC on release 1.1's ECO builds
  (`runs/signoff_run_1_1.rst`) and on release 1.2's; the ECO figures of the release 1.0 and 1.1
  tables are at nominal RC.
- The partition rounds have no closing round; both ended clean in release 1.5.
- The ECO rounds' log line for the Metal5 estimate gives the value in F/m under a `pF/um` label
  (`flow/lib/eco.tcl`). The value is right; the label was left, since the file is a stage input of
  every ECO round.
- The rounds' last hold step puts delay cells on endpoints after the round's slew repair, and can
  leave a pin over its slew limit, as on the frozen top of release 1.4; the closing
  round repairs it, but the step itself does not check slew.
- The resizer counts antenna diodes as fanout, and sign-off does not: in release 1.2's kit-update
  top that put a fanout buffer on a 1,335 um net whose 8 loads had four diodes, which the closing
  round then had to repair (`runs/signoff_run_1_2.rst`, Closing round).
- In the trial of the mend the frozen top's hold slack is +0.021 ns at the fast corner in sign-off
  and +0.009 ns in flat timing (into `u_exchange.u_beam_queue.out_valid`), under the 0.05 ns hold
  repair margin; release 1.5's were +0.040 ns.
- The partition's echo output budget (`echo_ready`) is 4.0 ns like its inputs, for the same
  reason; its paths had 1.3 ns or more in release 1.5's flat timing, so no output path was seen to
  need it.
- The clock report's flat session read the flow's `6_final.v`, which has no antenna diodes, and
  put u_group3's registers 0.085 ns early; it now reads sign-off's netlists. The ECO round read
  its constraints before its parasitics, so its port paths were off by 0.130 ns against sign-off;
  flow 1.1 reads them first (doc/spec.rst, Timing correlation).
- The record figures of das_top-eco were written by a separate `signoff run --only ...,levels
  --record` on the build of the run of record, after that run, since its first sign-off had no
  record to compare with.
- Seven mutants survive the bench, each with no effect that the ports can show under legal
  traffic: the partition's first flags of S2 and S4 without reset (cleared by the flush after
  every reset), its broadcast read enable stuck at 1 (idle phases read with zero weight), its
  capture write flag without reset (reloaded from a reset register at the first edge in reset),
  the delay generator's prepared flag stuck at 1 (ready about 5 cycles after go, against a
  capture of at least 1,024), the left FIFO's window gate on `exch_in_ready` (the FIFO is never
  near full outside a window) and the left FIFO's pointer clear stuck at 0 (the stale words drain
  one a cycle, at most 1,024, before the next window opens).
- `scripts/check_floorplan.tcl` leaves the antenna diodes out of the routed utilization, since
  their cell kind is `CORE_ANTENNACELL`, and reports their share as 0.00 points; in release 1.5's
  partition they take 0.33 points. The placed figure, which is judged, has no diodes.
- The partition's diodes at its `echo_data` inputs can stand far from the pins and gates they
  protect, since the hold buffers fill the south edge: up to 77 um when the diode step was tried
  on release 1.4's clock-tree database (not measured on release 1.5's). The GDS check passes
  release 1.5's.
- The kit's Liberty for the SRAM macro gives the read-data output limit as 6.4e-14 in pF units.
  The flow uses a copy with 0.064 pF (`build/platform/lib`, made by the Makefile).

## Tools

The project needs the tools below, all installed on the chip machine.

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off command; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | floorplan, placement, clock tree, routing |
| Yosys (with `read_slang`) | synthesis |
| Verilator, Icarus Verilog | testbench, scan and reset simulations |
| KLayout | layout pictures; the antenna check of the final GDS (`scripts/antenna_gds.sh`) |
| Python 3 with NumPy | reference model and vector generator |
| rumur (Debian package) | Murphi model checking, `make model`, outside CI |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the partition flow
through global placement with the floorplan and scan check, `signoff run --early` on both
levels (the top's on its synthesized netlist, with the partition's views from its placed
database), and the antenna check on three small layouts, which must fail, pass and fail
(`make antenna_check_test`, `tests/antenna/cases.py`). It took 9.1 minutes from a clean checkout at commit 5a73c30, with an empty HOME.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models in `murphi/` |
| `make das_group` | the partition to GDS and its views, with the floorplan check |
| `make das_top` | the top to GDS, with the partition's GDS merged in (`TOP_FLOW=1.0` for release 1.0's flow, see Status) |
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
by `scripts/frozen_macros.tcl`), and the antenna check of each top's final GDS, which holds the
partitions' and the macros' layouts (`scripts/antenna_gds.sh`, below). Flat timing, the clock
reports and the antenna check run on the ECO builds too; the scan and reset simulations read the
frozen netlists only. Every step runs when one before it
fails, and the target fails at the end if any did; each sign-off log is in `build/checks/`.
With `-j3` the partition's sign-off and ECO build run beside the top's layout, and the top's
sign-off beside its ECO build. The run of record took 4 h 36 min at eight threads a flow
([record](runs/signoff_run.rst)): about 55 minutes for the partition's layout, 95 for the top's,
70 for the top's ECO build and 45 to 80 for each sign-off run (most of it DRC with the extra
rules and LVS). Detailed routing and the swap's reroute take most of each build.

`build/` is where every run writes. It may be a link to a folder outside the checkout.

### Antenna check of the GDS

Sign-off's antenna check reads the routed database, in which a macro or a partition is an
abstract, so the metal and gates inside them are not counted; the kit's `antenna.drc` counts them,
but it takes a driver or a diode to protect every layer of a net once any metal joins it.
`scripts/antenna_gds.sh GDS TOPCELL [ODB ...]` runs a copy of the kit's deck, written at run time
into the output folder by three edits that must each take, in which a driver or a diode protects a
gate only from the metal layer on which it joins the gate's net. Every item that the deck reports
fails the check: the limits are the technology's (200 for metal and vias without a diode).
`scripts/antenna_report.py` lists each gate with the rules it breaks, the ratio of each layer,
and, given the databases, the cell under it and the nets on its inputs. `make signoff` runs it on
both tops' GDS (`build/checks/antenna_das_top*/report.txt`), at four threads each.

The flow protects the nets that cross a block's edge before global routing
(`flow/lib/antenna.tcl`): the partition puts a diode at each of its input pins and beside each
gate that the pin drives (`flow/das_group/antenna.tcl`), the top puts one at each partition input
that a top cell or a port drives and beside each top gate that a partition output drives
(`flow/das_top/antenna.tcl`), and both levels put one at each signal input of an echo macro. A
macro input that a tie cell holds has its own tie beside it and gets no diode. Every antenna
repair of the flow and of the ECO rounds aims 10% below the technology's ratios: the router's
model of a net's area differs a little from the GDS's, and the repair's own `-ratio_margin` does
not lower the cumulative ratios, which are this kit's only metal limits.
