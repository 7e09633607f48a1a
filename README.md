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

The design is **signed off**. On run 10's layout, `signoff run --release`
and `make signoff` both end in SIGNOFF PASS (31 checks pass; frozen, levels
and faults have nothing to judge), every own check of `make signoff`
passes, and [signoff/pending](signoff/pending) is empty. Run 11, `make
signoff` from a fresh clone of commit 5233bac into an empty build folder,
built the same layout in 70 minutes and ended the same way.

The figures below come from run 10 in [runs/](runs/): the flow from a
clean clone of commit a04bbac, continued at commit 5fe639e from placement
(synthesis and floorplan were the same for both), and `make signoff` and
`signoff run --release` on that build at commit 096a05a. The build's stage
keys, hashes of each stage's scripts and settings, matched that commit, so
no flow stage ran again. The RTL is frozen at commit b8215c4. The outline
is 1,882.50 x 1,254.96 um (2,362,462 um2), with a core of 1,861.92 x
1,232.28 um in four lane bands of 81 rows.

## Targets and results

The table gives each target of the requirements against the measured
figure of run 10 (sign-off at commit 096a05a).

| target | required | measured | state |
| --- | --- | --- | --- |
| core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.523 ns (sine table path of lane 1) | met |
| hold, every mode and corner | slack >= 0 | +0.035 ns at fast (port `bist_ren`), +0.238 ns at slow | met |
| scan shift, 25 MHz | slack >= 0 | setup +3.498 ns at slow, hold +0.035 ns at fast; 200 lockup latches between clock branches | met |
| uncertainty, OCV, port budgets | 260/50 ps, 5%, as specified | sdc and constrained checks pass | met |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes; worst SRAM input 0.5156 ns of 0.5952 (lane 1, odd bank, `A_MEN`) | met |
| clock-pin slew (sign-off, typical) | 150 ps | 81.6 ps | met |
| outline | 1.5:1, long side west-east | 1.500 (1,882.50 x 1,254.96 um) | met |
| utilization, placed with scan | 54% | 53.8% | met (53.5 to 54.5) |
| pin edges and layers | as specified | check_floorplan and check-views pass | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | no signal wire above Metal5; nothing on TopMetal2 or TopVia2 in the GDS | met |
| static IR drop | 3% per rail | 0.072% (0.87 mV), fed at the chip's TopMetal2 crossings | met |
| power, all lanes disabled | <= 15% of full load | 13.0% | met |
| power, two of four lanes | <= 60% of full load | 56.5% | met |
| flip-flops behind a clock gate | >= 90% | 95.9% (6,891 of 7,189) | met |
| scan chains | full scan | 10 chains shift exactly (9 x 789 or 790, 84) | met |
| SRAM clock lead | 0.4 to 0.6 ns | 0.451 to 0.510 ns at slow, the flow's figure after the tree | met |
| latency | <= 32 cycles | 23 | met |
| throughput | 2 cycles per output | 2.0 | met |
| size | estimate about 32,000 cells, plan about 45,000 (specification, section 16) | 45,043 cells after synthesis, buffers and ties aside | 41% over the estimate, within the plan |
| DRC, LVS | kit decks, no waiver | 0 markers, LVS clean | met |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | met |

The power ratios are measured by `make check-power` on run 10's netlist with
its extracted parasitics at the typical corner (idle 8.70 mW, half load
40.17 mW, full load 71.52 mW with the SRAMs, which the ratios leave out). At
idle the clock tree draws 5.63 mW, against 9.23 mW in run 07, whose tree was
built of 2,758 `sg13g2_buf_16` ([runs/09_closure.rst](runs/09_closure.rst)).

## Release 1.0

Release 1.0 is the layout signed off at commit 096a05a: run 10, the flow
of commit 5fe639e, whose views and record of figures were committed in
0da9219 and 096a05a, and which `make signoff` and
`signoff run signoff/dbr.toml --release` passed on a fresh clone of 096a05a
([runs/10_release.rst](runs/10_release.rst)). The commits after it change
documents, run records, one bad-input case of the own checks and the
packaging of the hand-off constraints; run 11 built the same layout from
commit 5233bac with nothing reused and passed again. Nothing is open in
[signoff/pending](signoff/pending). The known weaknesses below are not
sign-off misses.

The package is built by one command from a clean checkout:

    make signoff

It writes the layout and runs every check, then writes the views under
`build/views/`: the GDS with the SRAM layouts merged and density fill, the
LEF abstract, Liberty models of the functional and shift modes at the slow
and fast corners, the netlist, SPEF at slow, typical and fast, `func.sdc`
and `shift.sdc`, and the power reports by group and by lane. The LEF and
the four Liberty models are also committed under `views/`, and sign-off confirms that the build gives them
again. The notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Not done and known weaknesses

- Mutants 26 and 104 (read window, `odd_decided` inverted and
  `fetch_decided` never reset) survived in runs 09 to 11. They are
  equivalent to the design at the ports; the reasons are in
  [runs/10_release.rst](runs/10_release.rst). The bars pass with 29 of 30
  and 19 of 20.
- The block alone breaks one of the kit's density rules, TM2.c (no
  TopMetal2 against a 25% global minimum), because TopMetal2 belongs to the
  chip. It stands in [signoff/pending](signoff/pending), and the
  integration notes say what the chip must add. With the block's own fill,
  which sign-off's DRC reads, Activ is at 36.5% and Metal1 to Metal5 at
  38.3% to 45.0% on run 10's layout. The fill is not in the extracted
  parasitics.
- The packaged `func.sdc` and `shift.sdc` are the project's constraints
  resolved into plain SDC on the final layout at the slow corner; their port
  delays refer to a register clock pin inside the block
  (`-reference_pin`), as sign-off times them. The shift-mode timing models
  are timed by `make check-views` at the scan ports only.
- The ECO stage was proved on run 07's database (25 hold and 2 slew misses
  repaired, detailed routing clean), which was not taken through DRC, LVS
  or the sign-off command. On run 10 it found nothing to repair.
- The scan-shift check simulates clock skew by stepping the clock gates in
  0.2 ns steps. It is not the layout's timing, and steps into an earlier
  branch get negative skew, so a wrong latch there would go unseen in
  simulation. The structural lockup rule in `check_floorplan` covers them.
- No own clock-slew check is needed, because the SDC sets no clock-path
  transition limit.

## Test and build

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's unit tests, checks that the committed vectors equal the
generator's output, runs each own check on a bad input that it must reject,
runs the scan-shift check on its own small netlists with lockup latches,
runs `signoff run --only lock,design,bench,mutants,coverage`, takes the flow
through placement, runs `signoff run --early` on the placed database and
holds it to the floorplan, scan and lockup rules (9 steps, 11 minutes on a
fresh clone of commit 4e30b55 with an empty HOME). `make signoff` rebuilds the layout to GDS, runs the whole
sign-off beside the power ratios, then the other own checks, and writes the
hand-off views. In run 11 this took 70 minutes from an empty build folder,
43 of them for the flow from synthesis to GDS. The flow runs on a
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
| `make check-own` | scan shift, four-state reset, power ratios, clock-gate coverage |
| `make check-floorplan`, `check-topmetal` | outline, utilization, pins, layers, scan chains and lockup latches on the placed design, SRAM input drivers on the placed and final ones; nothing on TopMetal2 in the filled GDS |
| `make clock-tree` | the clock tree by branch and the worst SRAM input slew of each bank, on sign-off's parasitics |
| `make clock-rc-fit` | the flow's clock-wire estimate against sign-off's extraction |
| `make size` | the synthesized size by unit, written into the specification |
| `make layout-picture` | `runs/layout.png` from the final report's picture |
| `make signoff` | everything above from a clean checkout |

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
| `runs/` | run table, run records and pictures |
| `views/` | the committed abstract and timing models, written by `make views-commit` |
