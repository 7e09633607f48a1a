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

Release 1.5 is **signed off**: SIGNOFF PASS for `signoff/dbr_mo2.toml`
(level `dbr_mo2`), with releases 1.4 (`signoff/dbr_mo.toml`) and 1.3
(`signoff/dbr.toml`) rebuilt and signed off in the same run, every density
run listing TM2.c alone and every step of `make signoff` passing. It keeps
the control port's read word through a core reset, so that a read which
`core_rst_n` overtakes after the core performed it returns the word that it
read. It is a metal-only change on release 1.4's routed layout: four more
of the 720 spare cells are used, no cell is added, removed, moved or
resized, and only Metal1 to Metal4 and Via1 to Via3 change. Run 30 was
`make signoff` on a fresh clone of commit 7abb1c3, with the layout stages of
releases 1.3 and 1.4 in its build folder copied from run 28 (a build of the
same inputs from an empty folder). Every stage whose inputs' content
differed ran again, release 1.4's routing among them, and every sign-off
step ran, in 114 minutes, 63 of 63 steps passing. `signoff run --release`
passed for `dbr_mo2` on the trial build of the same layout (32 passed, lock
and record included)
([runs/28_release_1_5.rst](runs/28_release_1_5.rst)). Commits after 7abb1c3
hold documents only.

Release 1.4 adds `STATUS` bit 21, `NO_LANE`, to release 1.3's routed layout
in metal only (run 27, commit 893e0ae,
[runs/27_release_1_4.rst](runs/27_release_1_4.rst)). Run 28 rebuilt it and
release 1.3 on a new machine from a fresh clone, and signed both off again.

Release 1.3 is the layout underneath: a new layout of the block with
release 1.2's `STATUS` bit 20 in the source and 40 spare-cell clusters,
signed off on run 25 (commit 736394c,
[runs/25_release_1_3.rst](runs/25_release_1_3.rst)). Runs 27, 28 and 30
rebuilt it from the same flow and found it equal, layer by layer, to the
fingerprints of run 25's GDS.

The earlier releases are rebuilt from their commits. Releases 1.4, 1.3,
1.2, 1.1.1 and 1.0 stay signed off, and release 1.1 never was (TM2.c in its
block configuration). Releases 1.4 and earlier clear the read word on a
core reset, so a read overtaken by `core_rst_n` can be acknowledged with
`cfg_rdata` = 0.

| release | contents | run | commit |
| --- | --- | --- | --- |
| 1.5 | read word held through a core reset, in metal only on release 1.4's spare cells | 30 | 7abb1c3 |
| 1.4 | `STATUS` bit 21 in metal only, on release 1.3's spare cells | 27 | 893e0ae |
| 1.3 | saturation status in the source, 40 spare clusters, new layout | 25 | 736394c |
| 1.2 | `STATUS` bit 20 as an all-layer ECO on 1.1.1 | 20 | 259a860 |
| 1.1.1 | release 1.1's layout signed off as a block, density deck apart | 18 | 59fbccf |
| 1.1 | new clock tree, fill, shift models (not signed off, TM2.c) | 15 | 432e91d |
| 1.0 | first layout | 10 | 096a05a |

The block configuration `signoff/dbr.toml` runs the kit's main and extra DRC
rules on the filled GDS without the density deck, whose global rules are a
finished chip's. `make signoff` runs the density deck from
`signoff/dbr_density.toml` and, for releases 1.4 and 1.5, from
`signoff/dbr_mo_density.toml` and `signoff/dbr_mo2_density.toml`, where
TM2.c (no TopMetal2 against a 25% global minimum) stays listed in
[signoff/pending](signoff/pending), because TopMetal2 belongs to the chip. The outline is 1,882.50 x 1,254.96 um
(2,362,462 um2), with a core of 1,861.92 x 1,232.28 um in four lane bands
of 81 rows, and the LEF equals release 1.2's in size, pins and pin shapes
(`make compare-lef`).

## Targets and results

The table gives each target of the requirements and of release 1.1 against
the measured figure of release 1.5 (run 29, the trial whose layout run 30
gave again), of release 1.4 (run 27) and of release 1.3 (run 25). Release
1.2's figures are in its run record.

| target | required | release 1.5, run 29 | release 1.4, run 27 | release 1.3, run 25 | state |
| --- | --- | --- | --- | --- | --- |
| core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.454 ns, same path | +0.454 ns, same path | +0.454 ns (lane 1 phase evaluator) | met |
| hold, every mode and corner | slack >= 0 | +0.052 ns at fast, +0.190 ns at slow | +0.052 ns at fast, +0.190 ns at slow | +0.052 ns at fast, +0.190 ns at slow (lane 1 sample input) | met |
| scan shift, 25 MHz | slack >= 0 | as release 1.4; 10 chains shift exactly | as release 1.3 in sign-off's shift mode; the flag joins chain 2 between two flip-flops of one leaf, no lockup latch added | setup +6.477 ns at slow, hold +0.052 ns at fast; 200 lockup latches | met |
| uncertainty, OCV, port budgets | 260/50 ps, 5%, as specified | sdc and constrained checks pass; LEF and port timing as release 1.4 | sdc and constrained checks pass; LEF and port timing as release 1.3 | sdc and constrained checks pass; port-register skew 0.173 ns of 0.5 (slow) | met |
| slew, capacitance, fanout (spare tie nets included) | Liberty and SDC limits | electrical check passes; each new spare output at 8 loads or fewer | electrical check passes; every joined net at 8 loads or fewer; SRAM inputs as release 1.3 | electrical check passes; worst SRAM input 0.562 ns of 0.595 (lane 1, odd bank, `A_BIST_MEN`) | met |
| clock-pin slew (sign-off, typical) | 150 ps | 93.5 ps | 93.5 ps | 93.5 ps | met |
| clock latency, pin to every register, slow | 2.2 ns, and 0.05 ns to spare | 1.676 to 2.114 ns, 0.086 ns to spare | 1.676 to 2.114 ns, 0.086 ns to spare; the new flip-flop 1.74 to 1.79 ns | 1.676 to 2.114 ns, 0.086 ns to spare | met |
| SRAM clock lead over the lane's registers, slow | 0.4 to 0.6 ns | 0.450 to 0.581 ns | 0.450 to 0.581 ns | 0.450 to 0.581 ns on sign-off's parasitics | met |
| clock tree power, workload, typical | 17.0 mW | 13.91 mW | 13.91 mW | 13.91 mW | met |
| standard-cell power at idle, typical | 6.5 mW | 5.66 mW | 5.66 mW (the STATUS gate opens while no lane is active) | 5.48 mW | met |
| outline | 1.5:1, long side west-east | unchanged | unchanged | 1.500 (1,882.50 x 1,254.96 um) | met |
| utilization, placed with scan | 53.5 to 54.5% | unchanged (no cell added, moved or resized) | unchanged (no cell added, moved or resized) | 54.10% with the spare cells, 53.69% without (9,580 um2 of spares) | met |
| pin edges, layers and shapes | as specified, equal to release 1.2 | `make mo2-compare-lef`: equal to release 1.3 (268 pins, 340 shapes) | `make mo-compare-lef`: equal to release 1.3 (268 pins, 340 shapes) | check_floorplan, check-views and `make compare-lef` (268 pins, 340 shapes equal) pass | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | new wiring on Metal1 to Metal4 only; nothing on TopMetal2 or TopVia2 | new wiring on Metal1 to Metal4 only; nothing on TopMetal2 or TopVia2 | no signal wire above Metal5; nothing on TopMetal2 or TopVia2 in the GDS | met |
| density, `signoff/dbr_density.toml` | the kit's density rules | `signoff/dbr_mo2_density.toml`: TM2.c only | `signoff/dbr_mo_density.toml`: TM2.c only, as release 1.3 | every global and window rule passes but TM2.c (TopMetal2 0.00% of 25%) | TM2.c listed, the chip's part |
| static IR drop | 3% per rail | 0.062% VDD, 0.065% VSS | 0.062% VDD, 0.065% VSS | 0.062% VDD, 0.065% VSS | met |
| power, all lanes disabled | <= 15% of full load | 10.3% | 10.3% | 10.0% | met |
| power, two of four lanes | <= 60% of full load | 54.9% | 54.9% | 54.9% | met |
| flip-flops behind a clock gate | >= 90% | 95.8% (6,894 of 7,193) | 95.8% (6,894 of 7,193, the used spare flip-flop counted) | 95.8% (6,893 of 7,192, spares left out) | met |
| scan chains | full scan | 10 chains shift exactly, lengths as release 1.4 | 10 chains shift exactly; chain 2 791 with the flag, the others as release 1.3 | 10 chains shift exactly (789 or 790, and 84); the 40 spare flip-flops on none | met |
| spare cells | 40 clusters of 18 cells, inputs tied, at most 8 loads a tie net, outputs open | 15 used (`runs/mo2_spare_map.tsv`), 705 on their tie nets; `make mo2-check-spares` passes | 11 used (`runs/mo_spare_map.tsv`), 709 on their tie nets; `make mo-check-spares` passes | `make check-spares`: 40 clusters, 720 cells, 160 tie nets of at most 8 loads, places equal to the map | met |
| shift-mode timing models | slow and fast, read by check-views | rebuilt and committed in `eco/views_mo2/`; check-views passes | rebuilt and committed in `eco/views/`; check-views passes | built and committed; check-views passes (worst hold +0.360 ns slow, +0.079 ns fast) | met |
| latency | <= 32 cycles | 23 | 23 | 23 | met |
| throughput | 2 cycles per output | 2.0 | 2.0 | 2.0 | met |
| delay | 1,024 samples (17.8 us) in two 512x16 banks a lane | unchanged | unchanged | banks of 1,024 samples; the four taps leave 0 to 1,020 samples (17.74 us) of delay (specification, section 5.1) | buffer met; delay to 1,020 samples |
| size | estimate about 32,000 cells, plan about 45,000 (specification, section 16) | no cell added; the patched synthesis gives 44,683 logic cells | no cell added; the patched synthesis, which equivalence compares with the layout, gives 44,767 logic cells | 44,706 logic cells after synthesis, buffers and ties aside | 40% over the estimate, within the plan |
| DRC and LVS, `signoff/dbr.toml` | kit decks, no waiver | `signoff/dbr_mo2.toml`: DRC no marker, LVS clean | `signoff/dbr_mo.toml`: DRC no marker, LVS clean | DRC: no marker; LVS clean | met |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.9% lines, 99.7% branches; 29 and 19 (patched sources) | 99.9% lines, 99.7% branches; 29 and 19 (patched sources) | 99.9% lines, 99.7% branches; 29 and 19 | met |

The power figures are those of `make views` and `make check-power` on the
final netlist with its extracted parasitics at the typical corner.

## Release 1.5

Release 1.5 keeps the control port's read word through a core reset. A
read that the core has performed and that `core_rst_n` then overtakes is
acknowledged with the word that it read, where release 1.4 could raise
`cfg_ack` with `cfg_rdata` = 0 (specification, section 10; interface,
section 5). It is a metal-only change on release 1.4's routed layout
([runs/28_release_1_5.rst](runs/28_release_1_5.rst)).

- Source. `eco/read_hold/0001` takes the asynchronous reset off
  `access_rdata` in `rtl/dbr_regs.v`; `0002` adds the reads across a core
  reset to `+test=resets`, for `ID` and for a lane register, with the
  assertion swept over eight `cfg_clk` cycles in 5 ns steps. `make mo2-src`
  applies release 1.4's series and then this one to a copy in
  `build/mo2/src`. `make mo2-bench-unfixed` runs the bench on the copy
  without 0001, where it must fail on those reads, and does.
- Start. `make mo2-start-check` compares the rebuilt release 1.4 GDS with
  the per-layer fingerprints in `eco/release_1_4_layers.tsv` (run 28's
  rebuild, whose release 1.3 start matched run 25's fingerprints).
- Mapping. `eco/read_hold_map.tcl` moves the `RESET_B` pins of the word's 32
  flip-flops to four spare cells whose inputs are tied low, so their outputs
  are 1 (specification, section 14.6). Where every load of a reset net is a
  flip-flop of the word, the buffer that drives the net takes the constant
  instead, so no buffer is left without loads. Spare outputs that other
  nets' Metal2 covers at half their area or more are skipped.
- Routing. `eco/mo_route.tcl` routes the 12 touched nets as for release
  1.4. For release 1.5 it also cuts a reset net's own Metal2 within 0.3 um
  of a pin that left it, and lengthens a piece of old wiring left under the
  minimum area. The result has no router marker, open or antenna fault, and
  every other net's wiring equals the start.
- Masks. Metal1 to Metal4 and Via1 to Via3 change against release 1.4's
  GDS (`make mo2-masks`); every other layer and its fill is release 1.4's.
- Sign-off. `signoff/dbr_mo2.toml` (level `dbr_mo2`) includes the locked
  limits. Its `[frozen]` table keeps ports, pins, pin order, outline,
  placement, base layers and clock tree against release 1.4's database and
  holds Via4 to TopMetal2, and `signoff/dbr_mo2_frozen.toml` sets cells
  added, removed, moved and resized to 0 and nets rerouted to the 12
  touched nets. The read word's crossing entry names what holds the word.
- Views. The LEF equals release 1.3's, and the Liberty models of both modes
  and corners are committed in `eco/views_mo2/`.

## Release 1.4

Release 1.4 adds `STATUS` bit 21, `NO_LANE`: sticky, write 1 to clear,
reset 0, set in every core cycle in which `LANE_ACTIVE` reads 0, so a beam
formed with every antenna stowed is flagged (interface, sections 3 and 4).
The event wins over a clearing write in the same cycle, so the bit reads 1
after a core reset until a lane is active and a 1 is written. It is a
metal-only change on release 1.3's routed layout
([runs/27_release_1_4.rst](runs/27_release_1_4.rst)).

- Source. The patch series `eco/no_lane/0001` to `0006` (RTL, model and
  generator, vectors, testbench) is applied by `make mo-src` to a copy in
  `build/mo/src`, never to the checkout, whose `rtl/`, `tb/`,
  `tests/cases/` and `constraints/` stay as released. The NO_LANE cases run
  inside `+test=saturation` at exact core cycles, so the bench keeps its
  twelve runs. 0005 and 0006 add tests for mutants that the bench let
  through (seed 13: 25, 27 and 90; seed 2: 5, 12 and 111).
- Start. `make signoff` rebuilds release 1.3 and `make mo-start-check`
  compares its GDS layer by layer with the fingerprints of run 25's GDS
  (`eco/release_1_3_layers.tsv`, written by `make mo-fingerprints`) before
  the change is made.
- Mapping. The patched RTL is synthesized by the release's script in
  `build/mo/synth`, which is `files.synth` of `dbr_mo`.
  `eco/no_lane_map.tcl` rewires eleven spare cells of clusters 35, 36 and
  37 (specification, section 14.5): the flag flip-flop on a leaf of
  `STATUS`'s own clock gate between `status[2]` and `status[1]` in scan
  chain 2, set and clear ORed into that gate's enable, and the flag masked
  into the read of `access_rdata[21]`. It checks every joined net's load
  count (at most eight; no `buf_4` was needed) and writes the used spares and
  the 33 touched nets with their layers in the start.
- Routing. `eco/mo_route.tcl` routes only the new branches of the touched
  nets on Metal1 to Metal4. Every other net is held as special wiring in a
  scratch session read from DEF, each piece of a touched net's old wiring is
  kept, and the stubs to pins that left a net are cut. The result has no
  router marker, open or antenna fault, and every other net's wiring equals
  the start. Held Metal2 of other nets covered three output pins of cluster
  37, so those roles moved to cluster 36.
- Layout and masks. The finishing stage, GDS and `flow/fill.py` run as for
  the release. `make mo-masks` compares the filled GDS with release 1.3's:
  Metal1 to Metal4 and Via1 to Via3 changed, every other layer and its fill
  (Activ and GatPoly included) is release 1.3's.
- Sign-off. `signoff/dbr_mo.toml` (level `dbr_mo`) includes the locked
  limits and power settings and the patched copy's design description. Its
  `[frozen]` table keeps ports, pins, pin order, outline, placement, base
  layers and clock tree against release 1.3's database, names the flag as
  the clock tree's new sink, and holds Via4 to TopMetal2.
  `signoff/dbr_mo_frozen.toml`, written by `make mo-frozen` from the
  mapping's lists, sets cells added, removed, moved and resized to 0 and
  nets rerouted to the 33 touched nets. `signoff/dbr_mo_density.toml` runs
  the density deck.
- Own checks. The scan shift, chain rule, gate share, power ratios, spare
  check and spare map read the used-spare list (`SPARES_USED`) and count
  listed spares as logic; `make check-spares-used-bad` fails on a used spare
  left off the list.
- Views. The LEF equals release 1.3's, and the Liberty models of both modes
  and corners, rebuilt on the changed layout, are committed in `eco/views/`
  (arcs within 0.0015 ns of release 1.3's). `runs/mo_spare_map.tsv` marks
  the used spares, and `runs/mo_spare_layout.png` and
  `runs/mo_spare_area.png` show them.

## Release 1.3

Release 1.3 is the block's next layout
([runs/25_release_1_3.rst](runs/25_release_1_3.rst)).

- Source. Release 1.2's patch series is applied to `rtl/`, `model/`,
  `tb/dbr_tb.v` and `tests/cases/` (commit a4e1fbc), which now equal the
  locked copies, and the bench runs `+test=saturation`. The locked
  testbench opens its vectors under release 1.2's patched copy
  (`build/eco/src/tests/cases`) unless told otherwise, so every run in
  `design.json` passes `+cases=tests/cases`. `constraints/` is unchanged.
- Spare cells. `flow/spares.tcl` places 40 clusters `spare_c00` to
  `spare_c39` after the scan chains are stitched: eight per lane band in two
  rows of four, from the west end of the bank channel to the east end of
  the lane's logic, and eight among the register file, control port and
  combiner. Each holds a scan flip-flop, a clock gate, ten logic gates, a
  `sg13g2_buf_4`, an antenna diode and four tie-low cells, with every input
  on a tie net of at most eight loads and every output open (specification,
  section 14.4; integration notes, section 12). They take 9,580 um2. Every
  lane register lies within 220 um of a cluster. The map is
  [runs/spare_map.tsv](runs/spare_map.tsv), written by `make spare-map` and
  checked against the layout by `make check-spares`, and
  [runs/spare_layout.png](runs/spare_layout.png) shows the clusters.
- Utilization. 54.10% placed with the spares and 53.69% without them
  (`make check-floorplan`), inside the project's 53.5 to 54.5% band.
- Own checks. Every count that finds flip-flops, scan flip-flops or clock
  gates (scan rules, scan shift, gated share, power) leaves `spare_c*` out
  and says so.
- Clock latency. The tree stage trims to 2.02 ns on the run 07 wire values
  (2.08 ns before), and the ECO stage after routing trims again on sign-off's
  extraction to 2.12 ns (five buffers made `sg13g2_buf_16`), since the
  extraction read the lane registers 0.10 ns later than the estimate on
  average and up to 0.20 ns on registers far from their gate. The latest
  register is at 2.114 ns at slow.
- Fill. `make fill-effect` measures the density fill's effect on timing
  with the fill extracted as grounded wiring: the worst functional setup
  slack at slow falls from +0.454 to +0.276 ns, shift setup from +3.315 to
  +2.885 ns, and hold moves by less than 0.02 ns (run 24, the release's
  layout).
- All-layer fallback. The tools in `eco/` take the start database
  (`ECO_START`) and the patch series (`ECO_PATCHES`) as settings. Their
  sweep of unloaded start cells, their hold of start cells around repair
  and their choice of reset and scan-enable nets skip `spare_c*`.
  `make eco-trial` runs the ECO on the release's routed database with a
  trial patch and compares all 720 spare cells with the start, and
  `make eco-trial-bad` must fail on a copy with one spare removed.
- Release 1.2's patch series, `signoff/dbr_eco*.toml` and `eco/views` stay
  in history at 259a860, and `make signoff` no longer builds them.

## Release 1.2

Release 1.2 adds `STATUS` bit 20, `SATURATED`: sticky, write 1 to clear,
set by an output sample whose I or Q the combiner limited to 0x7FFF or
0x8000 (interface, sections 3 and 4; specification, section 6.4). It is an
ECO on release 1.1.1's routed layout
([runs/20_eco_release.rst](runs/20_eco_release.rst)), signed off on run 20
(setup +0.410 ns, hold +0.044 ns, 59.19 mW, latest register 2.194 ns at
slow, 113 cells added and 22 removed, none moved). It is rebuilt from commit
259a860, where `make signoff` builds release 1.1.1 and the ECO and signs
off both.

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

## Release 1.1.1

Release 1.1.1 signs off release 1.1's layout as a block
([runs/18_block_signoff.rst](runs/18_block_signoff.rst)). No flow input that
changes the layout changed. It is rebuilt by `make signoff` at commit
59fbccf.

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

- The locked testbench opens its vectors under `build/eco/src/tests/cases`
  (release 1.2's patched copy) unless `+cases=` says otherwise. Every run
  of `design.json` passes `+cases=tests/cases`, so sign-off names the runs
  `test=workload,cases=cases` and so on. A bench run without it fails on a
  fresh checkout.
- No mutant of release 1.3's draws falls in the saturation logic, so
  mutation tests none of it; nine hand-planted faults each failed the bench
  once and are not kept as a check. On release 1.4's patched sources the
  default draw catches 29 of 30 and 19 of 20, with mutant 6 in the new
  logic caught. A draw with `--seed 13` catches 24 of 30, under the bar of
  26: of its survivors 28 and 10 were shown equivalent at the ports, and 4,
  5, 22, 23 and 108 only read so from the RTL. A draw with `--seed 2`
  passes (26 of 30, 16 of 20); its survivors 22 (lane 2 `borrow` while the
  delay is clamped) and 101 (an even-bank read after a reload and a zero
  step) look like real gaps that need new model cases in every lane, 18
  waits for an interface rule on the first access after a configuration
  reset, and 109 changes the outputs only while `beam_valid` is low.
- `core_rst_n` clearing `NO_LANE` cannot be seen at the ports, because no
  lane is active after a reset and the bit sets again at once. A fault that
  resets it to 1 passes the bench; equivalence with the patched synthesis
  covers the reset.
- Mutants 26 and 104 of sign-off's draw (read window, `odd_decided`
  inverted and `fetch_decided` never reset) survive; they are equivalent to
  the design at the ports ([runs/10_release.rst](runs/10_release.rst)).
- The clock latency has 0.086 ns of its 2.2 ns target to spare on sign-off's
  parasitics. The flow's clock-wire estimate (run 07's fit) reads the lane
  registers 0.10 ns early on average and up to 0.20 ns early far from their
  gate, so the tree stage's trim alone leaves the target short, and the ECO
  stage trims again on the extraction. With the fill extracted as grounded
  wiring, the clock reaches lane 1's registers 0.04 to 0.08 ns later.
- The fill's effect on timing was measured once, on run 24's layout, as
  grounded wiring on Metal1 to TopMetal1, which bounds floating fill from
  above. Activ and GatPoly fill were not extracted. The fill stays out of
  the parasitics of sign-off and of the views.
- Release 1.4's new paths were timed with OpenSTA on sign-off's parasitics
  without the 5% derate (setup +3.3 ns or more, hold +0.19 ns or more);
  sign-off's worst paths, with it, are release 1.3's. Release 1.5 adds no
  timed path, since its new nets are constant. The fill of releases 1.4 and
  1.5 was not extracted, and the fill effect was measured only on release
  1.3.
- The routing step's antenna repair by a spare diode was written but never
  needed, so it is untried on a real case. Its cut of a net's own Metal2
  beside a moved pin and its lengthening of a piece under the minimum area
  were first needed in release 1.5 and are tried on that case only. Nets
  with a non-default rule stop it.
- The mapping of release 1.5 skips spare outputs that other nets' Metal2
  covers at half their area or more. The limit comes from the pins seen: the
  router could not reach pins covered 0.74 to 0.87 and reached pins covered
  up to 0.54.
- Release 1.5's read word has no reset, so it is unknown from power-up until
  the first read. `cfg_rdata` takes it only on a read's acknowledge, and the
  four-state reset simulation of the patched RTL and synthesis finds no
  unknown output.
- On release 1.5's patched sources only sign-off's default mutant draw was
  run (29 of 30, 19 of 20). The draws with `--seed 13` and `--seed 2` are
  release 1.4's.
- Release 1.4's GDS of run 27 was not kept, so `eco/release_1_4_layers.tsv`
  holds the fingerprints of run 28's rebuild, whose release 1.3 start
  matched run 25's fingerprints and whose release 1.4 gave run 27's
  figures.
- The flag flip-flop of cluster 36 lies about 85 um west of its leaf's
  other sinks; its clock arrives within 0.05 ns of theirs.
- `make eco-trial`'s patch changes no function by reading only. The trial
  layout was not signed off or simulated, and the trial with the spare skip
  turned off was run only on release 1.1.1's database with spares added
  (the sweep stopped on a `dont_touch` spare).
- The final Verilog netlist of the flow has no antenna diodes, so the checks
  that read it see 680 spare cells, and `make check-spares` reads the
  database, which has all 720.
- The timing models hold no OCV derate, because `write_timing_model`
  leaves the constraints' 5% derates out (the slow shift model came out the
  same without them). The chip must derate the block's arcs itself
  (integration notes, section 2). The functional models come from the same
  command and were not tested that way.
- The ECO holds the scan inputs against a launch at the earliest SRAM clock
  pin with sign-off's OCV and the ports' `sg13g2_buf_4` driver, which reads
  them more pessimistically than the shift models do
  ([runs/18_block_signoff.rst](runs/18_block_signoff.rst)).
- The block alone breaks the kit's TM2.c (no TopMetal2 against a 25% global
  minimum), because TopMetal2 belongs to the chip. It stays listed under
  the density configuration. With the block's own fill, the other layers
  meet their density rules.
- The all-layer ECO's utilization rule (`make eco-check-floorplan`) reads the
  start's placed database, so an ECO's new cells are not counted in it.
  `eco/cones.py` finds changed registers only through a new flip-flop, so a
  change that alters logic without one is outside the all-layer ECO.
- Release 1.2's own open items (its `[frozen]` layers, `cells_added`
  without antenna diodes, port timing moved by rerouting, the clone moved by
  `git pull` during run 20) are in its README at commit 259a860.
- The packaged `func.sdc` and `shift.sdc` are the project's constraints
  resolved into plain SDC on the final layout at the slow corner; their port
  delays refer to a register clock pin inside the block
  (`-reference_pin`), as sign-off times them.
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
`signoff run --only lock,design,bench,mutants,coverage` for `dbr` (with
`+test=saturation`), for `dbr_mo` on release 1.4's patched copy and for
`dbr_mo2` on release 1.5's, runs release 1.5's bench on the copy without its
RTL change, which must fail, takes the flow through placement, runs
`signoff run --early` on the placed database, holds it to the floorplan,
scan and lockup rules, and runs the all-layer ECO's patched copy,
synthesis and cone finder on the trial patch. CI passed 14 of 14 steps in
17 minutes on a fresh clone of 9df25f5 (a release 1.5 documents commit)
with an empty HOME, beside run 30 on the same machine. `make signoff` rebuilds the layout to
GDS, runs the whole sign-off beside the density run, the power ratios and
the trial ECO (`make eco-trial`, with `eco-trial-bad`), then the other own
checks, the hand-off views, the clock targets and the LEF comparison, and
then release 1.4 on the rebuilt layout and release 1.5 on release 1.4's.
In run 27 this took 105 minutes from an empty build folder for releases 1.3
and 1.4. The flow runs on a
fixed 7 threads, so that a run repeats.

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
| `make check-clock` | latest register with at least 0.05 ns of the 2.2 ns latency to spare, SRAM lead 0.4 to 0.6 ns, tree power 17.0 mW and idle power 6.5 mW, from `make clock-tree` and the views' power reports |
| `make compare-lef` | the built LEF's size, class, pins and pin shapes against release 1.2's (`tests/fixtures/dbr_release_1_2.lef`); obstructions reported only |
| `make spare-picture` | `runs/spare_layout.png`, the routed layout with each spare cluster circled and numbered |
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
| `make mo-src`, `mo-cases-check`, `mo-synth`, `mo-bench` | release 1.4's patch series `eco/no_lane` on a copy in `build/mo/src`; its vectors against its generator; its RTL synthesized by the release's script in `build/mo/synth`; testbench, mutants and coverage of `dbr_mo` |
| `make mo-fingerprints`, `mo-start-check`, `mo-start-check-bad` | per-layer fingerprints of a GDS into `eco/release_1_3_layers.tsv`; the rebuilt start's GDS against them; the same on a copy with one shape moved, which must fail |
| `make mo-map`, `mo-route`, `mo-layout` | the spare cells rewired by `eco/no_lane_map.tcl` in a copy of the release database; the touched nets routed with every other net held (`eco/mo_route.tcl`); extraction, finishing, GDS and fill in `build/mo/flow` |
| `make mo-masks`, `mo-masks-bad` | the masks that changed against the start's GDS, in `build/mo/masks.txt`, failing on any outside Metal1 to Metal4 and Via1 to Via3; the same on a copy with two shapes moved |
| `make mo-frozen`, `mo-frozen-check` | writes `signoff/dbr_mo_frozen.toml` from the mapping's lists; fails when the committed file differs |
| `make mo-check-scan`, `-reset`, `-power`, `-gates`, `-floorplan`, `-spares`, `-topmetal`, `-clock`, `mo-clock-tree` | the own checks on the changed layout, with the used-spare list |
| `make mo-views-models`, `mo-views`, `mo-views-commit`, `mo-check-views`, `mo-compare-lef` | release 1.4's views in `build/mo/views`, its LEF and models copied to `eco/views/`, their checks, and its LEF against release 1.3's |
| `make mo-spare-map`, `mo-spare-picture` | `runs/mo_spare_map.tsv` with the used column; `runs/mo_spare_layout.png` and `runs/mo_spare_area.png` |
| `make check-spares-used-bad`, `check-spares-used-chain` | the spare check on a copy with a used spare off the list, which must fail; the scan, chain, gate and spare checks on a copy with a spare flip-flop stitched into a chain, with and without the list |
| `make mo-route-trial`, `mo-route-trial-bad` | the routing step on a trial rewiring of cluster 37; the same with a touched net left off the list, which must fail |
| `make mo2-src`, `mo2-cases-check`, `mo2-synth`, `mo2-bench`, `mo2-bench-unfixed` | release 1.4's and 1.5's series (`eco/no_lane`, `eco/read_hold`) on a copy in `build/mo2/src`; its vectors; its synthesis in `build/mo2/synth`; testbench, mutants and coverage of `dbr_mo2`; the bench on `build/mo2-unfixed`, the copy without `eco/read_hold/0001`, which must fail on the reads across a core reset |
| `make mo2-fingerprints`, `mo2-start-check` | per-layer fingerprints of release 1.4's GDS into `eco/release_1_4_layers.tsv`; the rebuilt release 1.4 against them |
| `make mo2-map`, `mo2-route`, `mo2-layout`, `mo2-masks` | the read word's reset pins moved by `eco/read_hold_map.tcl` in a copy of release 1.4's database; the 12 touched nets routed (`eco/mo_route.tcl` with `MO_ROUTE_CLEAR_UM`); extraction, finishing, GDS and fill in `build/mo2/flow`; the changed masks against release 1.4's GDS |
| `make mo2-frozen`, `mo2-frozen-check`, `mo2-check-*`, `mo2-clock-tree`, `mo2-views-models`, `mo2-views`, `mo2-views-commit`, `mo2-compare-lef`, `mo2-spare-map`, `mo2-spare-picture` | as the `mo-` targets, for release 1.5: `signoff/dbr_mo2_frozen.toml`, the own checks, views in `build/mo2/views` and `eco/views_mo2/`, `runs/mo2_spare_map.tsv`, `runs/mo2_spare_layout.png` and `runs/mo2_spare_area.png` |
| `make signoff` | everything above from a clean checkout but an ECO of a patch series and its own checks, with the density run of `signoff/dbr_density.toml`, then release 1.4 on the rebuilt layout and release 1.5 on release 1.4's, each with its sign-off, density run, own checks and views |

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
| `tests/fixtures/` | release 1.2's LEF, the reference of `make compare-lef` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | the own checks, CI and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, pictures and the spare map |
| `views/` | the committed abstract and timing models of release 1.3, written by `make views-commit` |
| `eco/` | the all-layer ECO scripts (patched copy, cone finder, layout ECO, spare comparison, `[frozen]` writer and picture) and the metal-only ones (mapping, routing, masks); the patch series of releases 1.4 (`no_lane/`) and 1.5 (`read_hold/`); the committed views of release 1.4 (`views/`) and 1.5 (`views_mo2/`); the layer fingerprints of releases 1.3 and 1.4 |
