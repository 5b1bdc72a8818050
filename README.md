# Fleabane-D2D

Fleabane-D2D is the die-to-die adapter between the accelerator fabric and four
UCIe advanced-package modules (64 data and 4 repair lanes each, 4 GT/s) on one
long edge of a compute chiplet, built in ASAP7 at 1.0 GHz. The partition
`d2d_module`, hardened once and placed four times, holds one module's flit TX
with its 32-flit retry buffer, the RX with per-lane deskew, lane repair, CRC
check and ack/nak, the PRBS lane test and the link state machine. The top
`d2d_adapter` holds the four partitions, the wake holding queues, the sideband
engines, the link power manager with the partitions' root clock gates, and a
32-bit AHB-Lite register slave.

![Routed top level: four partitions in a row over the spine with the holding-queue SRAMs](doc/images/d2d_adapter.png)

**Status: release 1.1, signed off.** Release 1.1 fixes one fault of the link
state machine that release 1.0 left open (design review C8): a software
retrain taken in the lane test after the partner's TEST_DONE had arrived could
leave the two ends taking turns, never training until a link-reset. A RETRAIN
received in TEST_WAIT is now taken, so software may retrain in any state. The
fix is a functional ECO on the routed databases of 1.0: a one-line RTL patch
and the bench run `retrain_in_lane_test` in `eco/`, 38 next-state points of
the link state machine rebuilt in the routed partition (111 cells added,
45 removed, none moved or resized, 346 nets rerouted), and the top's own
layout as released (record [runs/eco_retrain.rst](runs/eco_retrain.rst)).

`d2d_module_eco` and `d2d_adapter_eco` both give SIGNOFF PASS, and the
project's own checks pass on the ECO layouts. Every figure below comes from
one `make signoff SIGNOFF_FLAGS=--record` run of commit f150384 from a fresh
clone with an empty `build/` that was not a link, and the release runs that
followed it on the same build (`signoff run signoff/LEVEL_eco.toml --release`:
SIGNOFF PASS for `d2d_module_eco` and SIGNOFF PASS for `d2d_adapter_eco`). Later commits change documents, records, the protocol model and CI only.
Release 1.1 is the commit whose message begins "Release 1.1"; it holds this
README. The configurations of release 1.0 stay runnable with
`make signoff-1.0`, which was not run for this release; a clean `make signoff`
of the 1.0 commit itself (5207ee6) fails its own checks on a missing folder
(runs record "Sign-off of the closure").

## Targets

| target | specification | measured (1.1) | run | state |
|---|---|---|---|---|
| training after a software retrain in any state | both ends ACTIVE within 2,048 cycles | 342 to 411 cycles (cases a to d, 4- and 16-cycle sideband); case a hangs on 1.0 | bench `test=link_reset,retrain_in_lane_test` | met |
| throughput, each of 8 streams | 256 bits a cycle | 256 | bench `test=workload` (sign-off `bench_link_bits_per_cycle`) | met |
| fabric acceptance to first lane beat | at most 7 cycles | 6 | bench `test=workload` | met |
| replay, nak decode to first replayed beat | 5 cycles | 5 (CRC0 check to decode at most 12) | bench `test=nak_phase` | met |
| setup and hold, partition, SS and FF, func and shift | not negative | setup +36.2 ps (SS), hold +12.0 ps (FF) | sign-off of `d2d_module_eco`: SIGNOFF PASS | met |
| setup and hold, top | not negative | setup +44.9 ps (SS), hold +13.1 ps (FF) | sign-off of `d2d_adapter_eco`: SIGNOFF PASS | met |
| ECO on the partition | goals set from the patch: at most 136 cells added, 90 removed, 356 nets rerouted, none moved or resized | 111 added, 45 removed, 346 nets rerouted, 0 moved, 0 resized | sign-off `frozen` and `goals` | met |
| ECO on the top | no cell added, removed or resized; the layout as released | 0, 0, 0; the final DEF equals the released one byte for byte | sign-off `frozen` and `goals`, `make eco-top-unchanged` | met |
| flat timing, both levels with SPEF, func and shift | not negative | func: setup +4.8 ps (SS), hold +12.8 ps (FF); shift: setup +3813.6 ps, hold +12.8 ps | `make flat-timing` | met |
| partition latency in all four copies | within 20 ps of the written latency | SS 225.5 to 230.9 ps against 233.9; FF 126.5 to 128.7 ps against 129.9 | `make flat-timing` | met |
| partition port budgets in all four copies | every pin group within its budget, hold not negative | tightest `flit_out_ready` +12.0 ps (SS setup); all 184 groups pass in both modes | `make flat-timing` | met |
| insertion delay, clock pin to any flop or SRAM | at most 600 ps | 545.2 ps (SS, flat) | `make flat-timing` | met |
| skew across both levels | at most 100 ps | 73.2 ps (SS), 44.4 ps (FF), flat | `make flat-timing` | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets` | met |
| hold buffers, share of cell area | under 10% per level | 3.78% partition, 6.80% top | `make targets` | met |
| partition starting utilization | 53% | 53.00% | `make targets` | met |
| channels between partitions | at most 12 um | 10.962 um | `make targets` | met |
| outline | partition at most 15,600 um2, top at most 155,500 um2 | 15,577 um2 (213.678 x 72.900 um); top 154,795 um2 (904.284 x 171.180 um) | sign-off `goals` | met |
| static IR drop, partition share | 1.0% | 0.28% VDD, 0.37% VSS (52.89 mW) | sign-off `ir`, partition | met |
| static IR drop, top share | 2.0% | 1.84% VDD, 1.73% VSS (302.16 mW, 211.57 mW of it in the four partitions) | sign-off `ir`, top (partitions' own power included) | met |
| partition cells (estimate, corrected after synthesis) | about 24,000, corrected to about 33,000 | 33,302 synthesized from the patched RTL at DESKEW_DEPTH 2 | sign-off `size` | met |
| top's own cells (estimate) | about 14,000 | 14,679 synthesized | sign-off `size` | near |
| mutants caught, on the patched RTL | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 28/30 and 17/20 (the five survivors are argued equivalent in the specification) | sign-off `mutants` | met |
| coverage, on the patched RTL | 90% lines and branches | whole design 98.7% lines, 97.8% branches; partition 99.6%, 98.5% | sign-off `coverage` | met |

## Closed and open

Closed:

- Design review C8, with the bench run that fails on 1.0 and passes on 1.1
  at both sideband latencies, the model runs (the 1.0 rule gives the
  counterexample, the new rule passes), and two reviews in scratch harnesses
  (rows C9 to C11).
- The functional ECO: `make signoff` rebuilds the 1.0 databases from the
  committed files, applies the ECO and signs off both levels on their ECO
  configurations (`signoff/*_eco.toml`, each with a `[frozen]` table and
  goals), and runs the own checks on the ECO layouts. `make views` gives the
  1.1 views. CI runs the bench, coverage and mutants on the patched RTL and
  checks the patch both ways (`make eco-patch-check`). On a fresh clone of
  f150384, with the whole sign-off run beside it, `.ci/run` passed its 7 steps
  in 27 minutes; the patch check, added to CI after that run, took 1.3
  minutes alone on the same clone.
- Everything that release 1.0 closed, rerun on 1.1 where the run depends on
  the layout: the scan shift and four-state reset simulations, flat timing
  in both modes, the target scripts, and the views.

Open:

Nothing is on the pending list (`tb/pending` is empty). These stay open as
limits of what was run:

- No bench run of the repository takes a software retrain in the window in
  which the partner's TEST_DONE leaves less than one sideband latency after
  the retrain or is on its way (design review C10, C11). There training takes
  one more round, 790 to 850 cycles in the review's scratch harness, within
  the bound; the sweeps that cover it ran outside the bench.
- The top's frozen check starts from the released top's netlist, because the
  command refuses a start DEF equal to the final one; placement, pins, pin
  order and outline of the top are held by `make eco-top-unchanged` instead.
- The lane test holds while the sideband and lane latencies of one direction
  add up to at most 21 cycles, so with a 16-cycle sideband the PHY's lane
  latency must be at most 5 cycles. The integration notes state this as a
  requirement on the PHY.
- The margins are small in three places: the top's IR drop is 0.16% under
  its share on VDD, flat setup at SS is +4.8 ps (a top port path from
  `fab3_rx_ready`), and the tightest partition port budget is +12.0 ps
  (`flit_out_ready` of `u_module3`).
- The trunk to the partitions' clock pins takes 217.7 to 240.8 ps at SS
  against the specification's 220 ps; insertion (545.2 ps) and skew
  (73.2 ps) stay inside their limits (runs record "Clock tree of both levels",
  on the 1.0 layouts, whose clock tree the ECO keeps).
- The top's Liberty views have not been timed in a chip context, and every
  figure that rests on the typical-only SRAM models is an estimate.
- No run checks the load of `LOST_FLITS` against a clearing write in the same
  cycle, which the pins don't show.

## Using the repository

The tools the project needs are the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD
and OpenSTA, KLayout, Murphi (`rumur`, for `make model`), Python 3, GNU make,
and the machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS at every level is signed off.

| command | what it does |
|---|---|
| `make ci` | the checks CI runs (`.ci/run` calls it): bench with mutants and coverage on the patched RTL, synthesis, equivalence, the ECO patch check, partition placement, early sign-off, floorplan and own checks with their bad inputs |
| `make synth`, `make pnr` | synthesis and layout of both levels to GDS, in `build/` |
| `make views` | the hand-off views of release 1.1 of both levels in `build/views/LEVEL/` with a manifest: GDS, LEF, Liberty (SS, TT, FF), layout netlist, SPEF (SS, TT, FF), SDC (func, shift), and for the partition its clock-latency file and port budgets |
| `make eco` | release 1.1: the ECO on the released layouts, in `build/eco` |
| `make signoff` | release 1.1: the 1.0 layouts from the committed files, the ECO, the `signoff` command on the partition's and then the top's ECO configuration, and beside them the project's own scripts on the ECO layouts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make signoff-1.0` | release 1.0 as it was signed off, on its own configurations |
| `signoff run signoff/LEVEL_eco.toml --release` | the release bars, after a recorded run |
| `make bench` | sign-off's design and bench checks on both levels, on the patched RTL |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing` | the project's own checks on the layouts |
| `make analyses` | views against flat timing, flit-bus hold, clock tree and power, from the layouts and the whole runs |
| `make model` | the Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [runs](runs/README.rst). The
pictures in `doc/images` are drawn by `flow/common/save_image.tcl` from the
routed DEFs of a6c28e3; the top's layout is the same in 1.1.
