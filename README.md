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

The design is **not signed off**. The figures below come from runs 06 and
07 in [runs/](runs/): `make signoff` from clean clones of commits 9b00a30
and 6f7369c, which built the same layout (the same netlist, byte for byte)
and ran `signoff run` with every check and the project's own checks. Run
07 ran every step end to end, the hand-off views included. 27 checks pass,
among them setup at every corner and mode, DRC, LVS, equivalence, gate
simulation, coverage, mutants, crossings, routing, antennas, the grid, IR
drop and power. Hold misses by 0.073 ns on 25 scan hops at the fast corner,
two SRAM address pins miss their slew limit by 2.5 ps at the slow corner,
and the record check failed in those runs because the figures had moved
from run 03 (runs/signoff.csv now holds run 07's). Each open item, with its
figure and cause, is in [signoff/pending](signoff/pending). The RTL is
frozen at commit b8215c4, and the outline is fixed at 1,848.42 x
1,232.28 um (die, 2,277,771 um2) with a core of 1,827.84 x 1,209.6 um.

Run 04, the same flow without the SRAM clock lead and the 500 um wire
limit, met setup (+0.846 ns) and hold (+0.028 ns) at sign-off with one
capacitance pin over its limit (339.5 fF against 300).

## Targets and results

The table gives each target of the requirements against the measured
figure and the run that made it.

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.603 ns | 06 | met |
| hold, every mode and corner | slack >= 0 | -0.073 ns at fast (25 endpoints), -0.068 ns at slow (3) | 06 | open |
| scan shift, 25 MHz | slack >= 0 | setup +5.292 ns, hold as above | 06 | setup met |
| uncertainty, OCV, port budgets | 260/50 ps, 5%, as specified | sdc and constrained checks pass | 06 | met |
| slew, capacitance, fanout | Liberty and SDC limits | 2 SRAM pins 0.5977 ns against 0.5952 | 06 | open |
| clock-pin slew (sign-off, typical) | 150 ps | 111 ps | 06 | met |
| outline | 1.5:1, long side west-east | 1.500 (1,848.42 x 1,232.28 um) | 06 | met |
| utilization, placed with scan | 54% | 55.8% | 06 | 1.8 points over, outline fixed |
| pin edges and layers | as specified | check_floorplan passes | 06 | met |
| signal layers, TopMetal2 | Metal1 to Metal5, TopMetal2 empty | no signal wire above Metal5; nothing on TopMetal2 or TopVia2 in the GDS | 06 | met |
| static IR drop | 3% per rail | 0.113% (1.36 mV), fed at the chip's TopMetal2 crossings | 06 | met |
| power, all lanes disabled | <= 15% of full load | 15.0% (14.99%) | 06 | met, no margin |
| power, two of four lanes | <= 60% of full load | 57.2% | 06 | met |
| flip-flops behind a clock gate | >= 90% | 95.9% (6,891 of 7,189) | 06 | met |
| scan chains | full scan | 10 chains shift exactly (9 x 789 or 790, 84) | 06 | met |
| SRAM clock lead | 0.4 to 0.6 ns | 0.415 to 0.590 ns at slow | 06 | met |
| latency | <= 32 cycles | 23 | bench | met |
| throughput | 2 cycles per output | 2.0 | bench | met |
| size | estimate about 32,000 cells, plan about 45,000 (specification, section 16) | 45,043 cells after synthesis, buffers and ties aside | 07 | 41% over the estimate, within the plan |
| DRC, LVS | kit decks, no waiver | 0 markers, LVS clean | 06 | met |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | 06 | met |

The power ratios were measured by `make check-power` on the run-06 netlist
with its extracted parasitics at the typical corner (idle 12.313 mW, half
load 47.017 mW, full load 82.158 mW, SRAMs excluded). With every lane
disabled, three quarters of the remaining power is the part of the clock
tree that keeps running; in run 04's idle run, 3.9 of the 12.2 mW were the
tree builder's chains of sg13g2_buf_16 delay buffers. A tree with sg13g2_buf_4 delay buffers halved
the tree's power at the tree stage but has not been routed
([runs/06_clean_signoff.rst](runs/06_clean_signoff.rst)).

## Not done

- Hold at sign-off. On scan hops from a lane's tree to the top register
  tree the flow's estimates put the launching clock 0.27 to 0.30 ns later
  than sign-off's extraction does (run 06, -0.073 ns). Three attempts: run
  04 met hold (+0.028 ns, 0.1 ns margin, before the SRAM clock lead and the
  wire limit), run 06 missed it with the same margin, and run 08 (0.2 ns
  margin) met hold (+0.083 ns) but missed setup by 0.294 ns,
  since 6,764 delay cells landed on carry inputs again. The estimate of the
  clock tree's wires, or a hold repair on the extracted routed database,
  is what limits it.
- Two SRAM address pins of lane 3's odd bank miss their slew limit in runs
  06 and 08: their driver sits above the SRAM while the pins are on its
  bottom edge, so the net detours round the SRAM.
- The routed-database ECO (`make eco`) is not on the path to GDS: its
  detailed route cannot read back the router's own wiring (DRT-1010), so
  its only working form reroutes everything (run 03).
- Most hold delay cells sit on scan data inputs, where the chains,
  stitched by location, hop between clock-gate branches: about 1,600 of
  2,274 at the tree stage of run 04d (runs/04_setup_closure.rst).
- No own clock-slew check is needed, because the SDC sets no clock-path
  transition limit. Sign-off's clock-pin slew at the typical corner is
  111 ps against its 150 ps bar (run 06).

## Test and build

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's unit tests, checks that the committed vectors equal the
generator's output, runs each own check on a bad input that it must reject,
runs `signoff run --only lock,design,bench,mutants,coverage`, takes the flow
through placement, runs `signoff run --early` on the placed database and
holds it to the floorplan and scan rules (8 steps, 9 minutes on a fresh
clone of commit 0f450ae). `make signoff` rebuilds the layout to GDS, runs the whole
sign-off beside the power ratios, then the other own checks, and writes the
hand-off views (73 minutes in run 07). The flow runs on a
fixed 7 threads, so that a run repeats.

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench's runs on the RTL, through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage whose inputs changed |
| `make eco` | the routed-database ECO, not yet on the path to GDS (see run 03) |
| `make views` | GDS with fill, LEF, Liberty, netlist, SPEF, SDC and power reports under `build/views/` |
| `make views-commit` | copies the LEF and the slow and fast Liberty models into `views/` |
| `make check-views` | reads LEF and Liberty with a wrapper, checks ports against the netlist and pins against the pin plan |
| `make check-own` | scan shift, four-state reset, power ratios, clock-gate coverage |
| `make check-floorplan`, `check-topmetal` | outline, utilization, pins, layers and scan chains on the placed design; nothing on TopMetal2 in the final GDS |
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
