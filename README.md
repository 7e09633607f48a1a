# dbr: delay resampler and beam combiner

`dbr` is a flat IHP SG13G2 hard macro for a deep-space array receiver. It
delays four antenna sample streams by a slowly moving programmed amount,
interpolates each one to a fractional sample position, removes each antenna's
fringe phase, weights the lanes and sums them into one beam. It runs at
115 MHz, takes one complex sample per lane every two cycles and gives one
combined 16-bit sample every two cycles, 23 cycles after its input plus the
programmed delay. Each lane's 1,024-sample delay buffer is two 512x16 SRAMs.

![layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is **signed off**. It adds `STATUS` bit 20, `SATURATED`, as an
ECO on release 1.1.1's routed layout. Run 20, `make signoff` on a fresh
clone into an empty build folder (109 minutes), rebuilt release 1.1.1 and
signed it off with `signoff/dbr.toml` (SIGNOFF PASS, run 18's figures),
made the ECO from it and signed that off with `signoff/dbr_eco.toml`
(SIGNOFF PASS, 32 passed), with both density runs listing TM2.c alone and
16 of 16 own steps passing. `signoff run --release` then passed on its
build for both `signoff/dbr_eco.toml` and `signoff/dbr.toml`. The clone was commit ed26682, moved by
`git pull` to 259a860 (the ECO's committed views and record, made from the
same script on run 18's build) before its ECO steps began. Release 1.2 is
rebuilt from commit 259a860, which holds its patch series, sign-off
configurations, committed views and sign-off driver. Later commits leave
them out of the tree. Release 1.2's figures: setup +0.410 ns, hold
+0.044 ns, 59.19 mW, latest register 2.194 ns at slow, 113 cells added and
22 removed by the ECO, none moved.

Release 1.1.1 stays **signed off** (run 18, commit 59fbccf), and
`git diff 59fbccf -- rtl constraints flow tb tests` is empty, so `make`
rebuilds it. Its block configuration runs the kit's main and extra DRC rules
on the filled GDS without the density deck, whose global rules are a
finished chip's. The density deck runs in `make signoff` from
`signoff/dbr_density.toml`, where TM2.c (no TopMetal2 against a 25% global minimum) stays listed in
[signoff/pending](signoff/pending), because TopMetal2 belongs to the chip.
Releases 1.2, 1.1.1, 1.1 and 1.0 are described below.

The flow inputs are those of commit 968e9b5 apart from a comment in
`flow/config.mk`, and release 1.1.1's committed views in `views/` are those
of ecfb965, which runs 18 and 20 built again. The released RTL is frozen at
commit b8215c4, and release 1.2's is the patched copy. The outline is 1,882.50 x 1,254.96 um
(2,362,462 um2), with a core of 1,861.92 x 1,232.28 um in four lane bands
of 81 rows.

## Targets and results

The table gives each target of the requirements and of release 1.1 against
the measured figure of run 18 (sign-off of commit 59fbccf), which equals
run 15's and run 20's release 1.1.1 level. Release 1.2 (run 20, `dbr_eco`)
meets every one of them again; where its figure differs it is given after
the release's, marked 1.2.

| target | required | measured | state |
| --- | --- | --- | --- |
| core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.413 ns (sine table path of lane 1); 1.2: +0.410 ns | met |
| hold, every mode and corner | slack >= 0 | +0.044 ns at fast, +0.134 ns at slow (lane 0 phase pointer) | met |
| scan shift, 25 MHz | slack >= 0 | setup +6.739 ns at slow, hold +0.044 ns at fast; 200 lockup latches between clock branches | met |
| uncertainty, OCV, port budgets | 260/50 ps, 5%, as specified | sdc and constrained checks pass; port-register skew 0.234 ns of 0.5 (slow) | met |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes; worst SRAM input 0.4610 ns of 0.5952 (lane 1, odd bank, `A_MEN`) | met |
| clock-pin slew (sign-off, typical) | 150 ps | 95.7 ps | met |
| clock latency, pin to every register, slow | 2.2 ns | 1.629 to 2.198 ns (run 10: 3.227 to 3.967); 1.2: 1.629 to 2.194 ns | met |
| SRAM clock lead over the lane's registers, slow | 0.4 to 0.6 ns | 0.424 to 0.530 ns on sign-off's parasitics; 1.2: 0.425 to 0.531 ns | met |
| clock tree power, workload, typical | 17.0 mW | 13.80 mW (run 10: 24.47) | met |
| standard-cell power at idle, typical | 6.5 mW | 5.48 mW (run 10: 8.57); 1.2: 5.49 mW | met |
| outline | 1.5:1, long side west-east | 1.500 (1,882.50 x 1,254.96 um) | met |
| utilization, placed with scan | 54% | 53.8% | met (53.5 to 54.5) |
| pin edges and layers | as specified | check_floorplan and check-views' pin checks pass | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | no signal wire above Metal5; nothing on TopMetal2 or TopVia2 in the GDS | met |
| density, `signoff/dbr_density.toml` (the kit's density deck on the filled GDS, main rules again, no extra rules) | the kit's density rules | every global and window rule passes but TM2.c (TopMetal2 0.00% of 25%) | TM2.c listed, the chip's part |
| static IR drop | 3% per rail | 0.054% VDD, 0.063% VSS | met |
| power, all lanes disabled | <= 15% of full load | 10.0% | met |
| power, two of four lanes | <= 60% of full load | 55.0% | met |
| flip-flops behind a clock gate | >= 90% | 95.9% (6,891 of 7,189); 1.2: 95.8% (6,893 of 7,192) | met |
| scan chains | full scan | 10 chains shift exactly (9 x 789 or 790, 84); 1.2: chains 2 and 6 are 792 and 791 | met |
| shift-mode timing models | slow and fast, read by check-views | built and committed; check-views passes (worst hold +0.337 ns slow, +0.064 ns fast) | met |
| latency | <= 32 cycles | 23 | met |
| throughput | 2 cycles per output | 2.0 | met |
| size | estimate about 32,000 cells, plan about 45,000 (specification, section 16) | 45,043 cells after synthesis, buffers and ties aside | 41% over the estimate, within the plan |
| DRC and LVS, `signoff/dbr.toml` (the kit's main and extra rules on the filled GDS, no density deck) | kit decks, no waiver | DRC: no marker; LVS clean | met |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches; 1.2: 99.9% and 99.7% | met |
| release 1.2 ECO, `[frozen]` against release 1.1.1 | ports, pins, pin order, outline, placement, clock tree, TopVia1 to TopMetal2 kept; no cell moved; cells added and removed as the ECO reports | 0 changes; 113 added, 22 removed, 0 moved, 0 resized; 430 nets rerouted | met |

The power figures are those of `make views` and `make check-power` on run
15's netlist with its extracted parasitics at the typical corner: idle
5.58 mW, half load 33.14 mW and full load 60.56 mW with the SRAMs, which the
ratios leave out. The clock tree draws 2.48 mW at idle, 8.15 mW at half
load and 13.80 mW on the workload (run 10: 5.53, 15.02 and 24.47 mW).

## Release 1.2

Release 1.2 adds `STATUS` bit 20, `SATURATED`: sticky, write 1 to clear,
set by an output sample whose I or Q the combiner limited to 0x7FFF or
0x8000 (interface, sections 3 and 4; specification, section 6.4). It is an
ECO on release 1.1.1's routed layout
([runs/20_eco_release.rst](runs/20_eco_release.rst)), and
`git diff 59fbccf -- rtl constraints flow tb tests` is empty, so `make`
still rebuilds release 1.1.1 and signs it off with `signoff/dbr.toml`.

- The change was the patch series `eco/0001` to `eco/0004` of commit
  259a860 (RTL, model and generator, vectors, testbench), from which
  release 1.2 is rebuilt. `make eco-src` applied it to a copy under
  `build/eco/src`, never to the checkout, and `eco/design.json` listed that
  copy for `signoff/dbr_eco.toml`. The new run `+test=saturation` covers
  the cases of the change request, bit-exact against the patched model and
  with clearing writes and reads in exact core cycles. No locked case
  changes an expected value.
- The patched RTL was synthesized with the release's script in
  `build/eco/synth`. `eco/cones.py` finds the changed registers (the three
  new flip-flops, `STATUS`'s gate enable and `access_rdata[20]`) and their
  110-cell cones, and `eco/eco.tcl` copies them into release 1.1.1's final
  database. The new flip-flops are scan flip-flops on a spare leaf of the
  clock that synthesis gave them, beside that leaf's sinks and stitched
  after one of them. Start cells are locked, the 22 cells left without a
  load are swept, and the touched nets and every SRAM and port net are
  routed again.
- `signoff/dbr_eco.toml` (level `dbr_eco`) included the locked limits, so
  the targets were the release's. Its `[frozen]` table kept ports, pins,
  pin order, outline, placement and clock tree against release 1.1.1's
  database and held TopVia1 to TopMetal2. `signoff/dbr_eco_frozen.toml`,
  written from the ECO's own report, named the new sinks and swept cells
  and set the goals: no cell moved, cells added and removed equal to the
  ECO's counts. `signoff/dbr_eco_density.toml` ran the density deck on the
  ECO's GDS.
- The ECO's views were built in `build/eco/views`, and its LEF and Liberty
  are committed in `eco/views/` at commit 259a860. The LEF equals release
  1.1.1's below its first line. The integration notes (section 11) give
  the Liberty differences.

The tools in `eco/` stay as the all-layer fallback, with the start database
(`ECO_START`) and the patch series (`ECO_PATCHES`) as make settings. The
sweep of start cells left with no load, the hold of start cells from
repair and the choice of reset and scan-enable nets skip the spare cells
(`spare_c*`), so an ECO leaves every spare in place. `make eco-trial` shows
it on a routed database with spares.

## Release 1.1.1

Release 1.1.1 signs off release 1.1's layout as a block
([runs/18_block_signoff.rst](runs/18_block_signoff.rst)). No flow input that
changes the layout changed.

- `signoff/dbr.toml` runs the kit's DRC without the density deck. The fill
  stays in the top cell of the checked GDS, so the main rules check every
  fill shape.
- `signoff/dbr_density.toml` includes it and adds the density deck. `make
  signoff` runs it with `--only drc` beside the block's run and fails on any
  marker other than the listed TM2.c.
- The ECO's scan-input basis, which release 1.1 left untraced, was traced on
  run 15's database: the ECO counts sign-off's 5% OCV, which the timing
  models leave out, and the scan inputs' port driver, and its reference pin
  is the earliest at the fast corner.

## Release 1.1

Release 1.1 replaces the clock tree, on the same frozen RTL, outline and
placement, and completes the package. Its commit is 432e91d, run 15
([runs/15_latency_trim.rst](runs/15_latency_trim.rst)). Run 13, the first
full run of the new tree, is in
[runs/12_clock_tree.rst](runs/12_clock_tree.rst).

- Clock tree by design (specification, section 13.2): the clock gates are
  moved to the middle of their registers, each gate's tree is built and
  timed from the deepest gate up, shallow branches hang on a shared spine
  of buffers at the point where they end on time, and the SRAM lead is part
  of the build. Registers still later than the budget get a stronger
  buffer at the slowest stage of their clock path. 1,400 buffers and no
  inverter, against 2,899 buffers and 746 inverters. Latency 1.63 to
  2.20 ns at slow (3.23 to 3.97), clock tree power on the workload
  13.8 mW (24.5), idle power 5.48 mW (8.57).
- Density fill (`make fill`): Activ, GatPoly and Metal1 to TopMetal1 fill
  in the top cell of the GDS that sign-off reads and the chip receives, with
  the kit's density rules in sign-off's DRC.
- Shift-mode timing models at slow and fast, committed under `views/` and
  read by `make check-views`. The ECO holds the scan inputs against a
  launch at the earliest sink of the tree, which those models let the chip
  choose.
- The `core_clk` pin did not move, so the pin plan and the LEF are those of
  release 1.0.

Release 1.1 was not signed off. Its configuration ran the kit's density
deck in the block's own sign-off, so `signoff run` on run 15 ended in
SIGNOFF OPEN on TM2.c, which the block cannot meet alone. Run 13 had missed
the latency (2.374 ns) after three attempts, and the shift-model hold at
three scan inputs. The fourth attempt, the trim, and the ECO's scan input
hold close both in run 15. Run 17, `make signoff` from a fresh clone of
eda2b10 into an empty build folder, gave run 15's layout and figures to the
last digit.

## Release 1.0

Release 1.0 is the layout signed off at commit 096a05a: run 10, the flow
of commit 5fe639e, whose views and record of figures were committed in
0da9219 and 096a05a, and which `make signoff` and
`signoff run signoff/dbr.toml --release` passed on a fresh clone of 096a05a
([runs/10_release.rst](runs/10_release.rst)). Run 11 built the same layout
from commit 5233bac with nothing reused and passed again, and run 16 did
the same from 096a05a during release 1.1 (SIGNOFF PASS, every own step
passed, the same figures). Its flow, views and record stay at that commit.
Its setup slack
was +0.523 ns, its hold slack +0.035 ns, its power 70.0 mW on the workload,
and its clock latency 3.227 to 3.967 ns.

The package is built by one command from a clean checkout:

    make signoff

It writes the layout and its fill and runs every check, then writes the
views under `build/views/`: the GDS with the SRAM layouts merged and density
fill, the LEF abstract, Liberty models of the functional and shift modes at
the slow and fast corners, the netlist, SPEF at slow, typical and fast,
`func.sdc` and `shift.sdc`, and the power reports by group and by lane. The
LEF and the four Liberty models are also committed under `views/`, and
sign-off confirms that the build gives them again. The notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Not done and known weaknesses

- Release 1.2's `[frozen]` table holds TopVia1 to TopMetal2, not Metal1 to
  Metal5 as the change request asked. The check holds a listed layer
  unchanged and fails on an excused name that matches no change. The ECO
  routes on Metal1 to Metal5 by design, and the detailed router also moved
  wires of 44 to 129 nets per layer that the ECO did not route again (run
  19), so those layers are recorded as `nets_rerouted` instead.
- Sign-off's `cells_added` leaves antenna diodes out, as it does fillers
  (113 counted against the ECO's 128 in run 19), so the goal holds the cone
  cells, new flip-flops and repair cells, and the ECO's report names the 15
  diodes apart.
- Rerouting every port net (design review E4) moved the port timing of the
  release 1.2 models by up to 0.029 ns and the input capacitance of
  `ant_q[11]` and `ant_q[13]` by 0.026 and 0.022 pF at slow (integration
  notes, section 11).
- No mutant of the random draw fell in release 1.2's new logic, so mutation
  tested none of it. Six faults were planted by hand in a copy of the
  patched RTL once (held I decision stuck, Q decision dropped, pulse a cycle
  early, bit 20 not clearable, read bit 20 stuck, exact limit counted as
  saturated), and each failed `+test=saturation`. These are not kept as a
  repeatable check.
- The saturation run finds the core cycle in which a control-port access
  is performed from its own reads, so the read in the event's cycle helps
  define that timing. The writes are checked against it independently.
- The patched model's BIST handling of the read windows is simplified, so
  the reads after BIST in the saturation run compare bit 20 only.
- The utilization rule of `make eco-check-floorplan` reads the start's
  placed database, so an ECO's new cells are not counted in it (128 in
  release 1.2).
- `eco/eco.tcl` locks the start cells in two places with the same loop, as
  run 20 ran it.
- `eco/cones.py` finds changed registers only through a new flip-flop: a
  change must add at least one, and every register whose cone reads a new
  one is rebuilt. A change that alters logic without a new flip-flop is
  outside the all-layer ECO.
- Run 20's clone took two commits by `git pull` (the ECO's views and its
  sign-off record, made by the same ECO script on run 18's build) after its
  release flow had started and before its ECO steps, so it was not a clone
  of one commit throughout. Its ECO gave round 5's report line for line and
  its models byte for byte.
- The clock latency meets its 2.2 ns target by 0.002 ns. Sign-off read the
  latest register 0.123 ns later than the flow's estimate on which the trim
  aimed at 2.08 ns (`make clock-rc-fit` on that layout: the estimate is
  0.069 ns early on the lane registers, standard deviation 0.040 ns). A
  change to the tree must lower the trim's budget
  (runs/15_latency_trim.rst).
- The flow's clock wire estimate (run 07's fit) reads this kind of tree
  0.07 to 0.12 ns early at the slow corner for the lane registers. A refit
  within 0.041 ns on run 12 exists but is not used, because the tree's
  nominal delays were read on the old values; the SRAM lead's range and
  the trim's budget in the flow allow for the difference.
- The timing models hold no OCV derate, because `write_timing_model`
  leaves the constraints' 5% derates out (the slow shift model came out the
  same without them). The chip must derate the block's arcs itself
  (integration notes, section 2). The functional models come from the same
  command and were not tested that way.
- The ECO holds the scan inputs against a launch at the earliest SRAM
  clock pin with sign-off's OCV and the ports' `sg13g2_buf_4` driver, which
  reads them 0.075 to 0.118 ns worse at slow than the shift models do
  (0.057 to 0.071 at fast), so the four repaired inputs end at 0.54 to
  0.77 ns of hold slack at slow in `make check-views`. Its reference pin is
  the earliest at the fast corner. At slow another SRAM clock pin is
  0.056 ns earlier, which the OCV more than makes up for
  (runs/18_block_signoff.rst).
- The block alone breaks the kit's TM2.c (no TopMetal2 against a 25% global
  minimum), because TopMetal2 belongs to the chip. It stays listed under
  the density configuration. With the block's own fill, the other layers
  meet their density rules.
- The fill is not in the extracted parasitics of sign-off or the views,
  and its effect on timing was not measured.
- Mutants 26 and 104 (read window, `odd_decided` inverted and
  `fetch_decided` never reset) survive; they are equivalent to the design at
  the ports ([runs/10_release.rst](runs/10_release.rst)).
- The packaged `func.sdc` and `shift.sdc` are the project's constraints
  resolved into plain SDC on the final layout at the slow corner; their port
  delays refer to a register clock pin inside the block
  (`-reference_pin`), as sign-off times them.
- The ECO stage was proved on run 07's database (25 hold and 2 slew misses
  repaired); on runs 10 and 13 it found nothing to repair, on run 12 it
  repaired one hold miss, and on runs 14 and 15 the four scan inputs and
  the paths under its 0.03 ns hold margin.
- The scan-shift check simulates clock skew by stepping the clock gates in
  0.2 ns steps. It is not the layout's timing. The structural lockup rule in
  `check_floorplan` covers the steps between branches.
- No own clock-slew check is needed, because the SDC sets no clock-path
  transition limit.

## Test and build

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's unit tests, checks that the committed vectors equal the
generator's output, runs each own check on a bad input that it must reject,
runs the scan-shift check on its own small netlists with lockup latches,
reads the density configuration with `signoff validate`, runs
`signoff run --only lock,design,bench,mutants,coverage` for `dbr`, takes
the flow through placement, runs `signoff run --early` on the placed database and
holds it to the floorplan, scan and lockup rules. Release 1.2's CI, which
also built and checked its patched copy, took 19 minutes for commit
259a860 beside run 20's sign-off on the same machine and 12 minutes for
bc333ef alone, on fresh clones with an empty HOME. `make signoff` rebuilds
the layout to GDS, runs the whole sign-off beside the density run, the
power ratios and the trial ECO (`make eco-trial`, with `eco-trial-bad`),
then the other own checks and the hand-off views. In run 20
this took 109 minutes from an empty build folder, release 1.2's ECO and
its sign-off included. The flow runs on a fixed 7 threads, so that a run
repeats.

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench's runs on the RTL, through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage whose inputs changed |
| `make eco` | hold, slew and capacitance ECO on the routed database with sign-off's extraction, on the path to GDS |
| `make fill` | Activ, GatPoly and metal fill of the final GDS, which sign-off reads and the chip receives |
| `make views` | GDS with fill, LEF, Liberty, netlist, SPEF, SDC and power reports under `build/views/` |
| `make views-commit` | copies the LEF and the functional and shift Liberty models into `views/` |
| `make check-views` | reads LEF and Liberty with a wrapper, checks ports against the netlist and pins against the pin plan, times the scan ports from the shift models |
| `make check-own` | scan shift, four-state reset, power ratios, clock-gate coverage, each leaving out the spare cells (`spare_c*`) |
| `make check-floorplan`, `check-topmetal` | outline, utilization with and without the spare cells, pins, layers, scan chains and lockup latches on the placed design, SRAM input drivers on the placed and final ones; nothing on TopMetal2 in the filled GDS |
| `make check-spares` | the 40 spare clusters on the final database: cells and masters, inputs on their own cluster's tie nets, at most eight loads per tie net, open outputs and diode pins, fixed places, dont_touch, and places equal to `runs/spare_map.tsv` once it is written |
| `make spare-map` | `runs/spare_map.tsv`, every spare cell's cluster, master, place, orientation and nets, from the final database |
| `make clock-tree` | the clock tree by group (levels, buffers, latency, spread), mean arrivals, SRAM lead and the worst SRAM input slew of each bank, on sign-off's parasitics |
| `make clock-tree-cts` | the same on the tree stage's database with the flow's estimate |
| `make clock-rc-fit` | the flow's clock-wire estimate against sign-off's extraction |
| `make fill-effect` | worst setup and hold paths of both modes and corners with the density fill extracted as grounded VSS wiring, against the layout without it, in `build/fill_effect/fill_effect.txt`; `FILL_EFFECT_INPUT` names another build's results folder |
| `make size` | the synthesized size by unit, written into the specification |
| `make layout-picture`, `clock-picture` | `runs/layout.png`, `runs/clock_tree.png` and `runs/clock_nets.png` from the final report's pictures |
| `make eco-src` | the sources (RTL, model, generator, testbench, cases, `design.json`) copied to `build/eco/src` and patched with `ECO_PATCHES` (a folder of patch files or a list of them, no default), and `build/eco/design.json` with the copy's paths |
| `make eco-synth`, `eco-cones` | the patched RTL synthesized with the release's script in `build/eco/synth`; the changed registers and their cones against the start's synthesis netlist |
| `make eco-layout` | the ECO on the routed database `ECO_START` (default: the release's `6_final.odb`, whose SDC, parasitics and netlist are read beside it) by `eco/eco.tcl`, finished, merged into GDS and filled in `build/eco/flow` |
| `make eco-trial`, `eco-trial-bad` | the ECO with `tests/cases/own/eco_trial.patch` on `ECO_START` in `build/eco-trial`, then every spare cell of the result against the start; the same comparison on a copy of the start with one spare removed, one moved and one input moved, which must fail |
| `make eco-frozen`, `eco-frozen-check` | writes `signoff/$(ECO_LEVEL)_frozen.toml` (level `dbr_eco` by default) from the ECO's cell report; fails when the committed file differs from the layout's |
| `make eco-cases-check`, `eco-reset` | the patched vectors against the patched generator; the reset simulation on the patched RTL |
| `make eco-check-scan`, `eco-check-reset`, `eco-check-power`, `eco-check-gates`, `eco-check-floorplan`, `eco-check-topmetal`, `eco-clock-tree`, `eco-check-clock` | the own checks on the ECO layout, under `build/eco/` |
| `make eco-views`, `eco-views-commit`, `eco-check-views` | the ECO's hand-off views in `build/eco/views`, its LEF and Liberty copied to `eco/views/`, and their checks |
| `make eco-picture` | `layout.png` and `area.png` in `build/eco/picture`, the ECO's new cells circled |
| `make signoff` | everything above from a clean checkout but an ECO of a patch series and its own checks, with the density run of `signoff/dbr_density.toml` |

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT`.
- Verilator and Icarus Verilog.
- Python 3.11 with pytest (installed by `.ci/run`).

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, and bad inputs for the own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | the own checks, CI and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, pictures and the spare map |
| `views/` | the committed abstract and timing models of release 1.1.1, written by `make views-commit` |
| `eco/` | the all-layer ECO scripts: patched copy, cone finder, layout ECO, spare comparison, `[frozen]` writer and picture |
