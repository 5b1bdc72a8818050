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

**Status: signed off.** `d2d_module` and `d2d_adapter` both give SIGNOFF
PASS, and the project's own checks pass. Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record` run of commit a6c28e3 from a fresh clone
with an empty `build/` (record [runs/signoff_closure.rst](runs/signoff_closure.rst)),
and the release runs that followed it on the same build. Later commits change
documents, records and CI only. The release runs (`signoff run signoff/LEVEL.toml --release` on the same build,
after the record) give SIGNOFF PASS for `d2d_module` and SIGNOFF PASS for
`d2d_adapter`. Release 1.0 is the commit whose message begins "Release 1.0";
it holds this README.

## Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, each of 8 streams | 256 bits a cycle | 256 | bench `test=workload` (sign-off `bench_link_bits_per_cycle`) | met |
| fabric acceptance to first lane beat | at most 7 cycles | 6 | bench `test=workload` | met |
| replay, nak decode to first replayed beat | 5 cycles | 5 (CRC0 check to decode at most 12) | bench `test=nak_phase` | met |
| setup and hold, partition, SS and FF, func and shift | not negative | setup +35.7 ps (SS), hold +12.2 ps (FF) | sign-off of `d2d_module`: SIGNOFF PASS | met |
| setup and hold, top | not negative | setup +44.9 ps (SS), hold +13.1 ps (FF) | sign-off of `d2d_adapter`: SIGNOFF PASS | met |
| flat timing, both levels with SPEF, func and shift | not negative | func: setup +4.8 ps (SS), hold +12.8 ps (FF); shift: setup +3813.7 ps, hold +12.8 ps | `make flat-timing` | met |
| partition latency in all four copies | within 20 ps of the written latency | SS 225.5 to 230.9 ps against 233.9; FF 126.4 to 128.7 ps against 129.9 | `make flat-timing` | met |
| partition port budgets in all four copies | every pin group within its budget, hold not negative | tightest `flit_out_ready` +12.0 ps (SS setup); all groups pass in both modes | `make flat-timing` | met |
| insertion delay, clock pin to any flop or SRAM | at most 600 ps | 545.2 ps (SS, flat) | `make flat-timing` | met |
| skew across both levels | at most 100 ps | 73.1 ps (SS), 44.4 ps (FF), flat | `make flat-timing` | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets` | met |
| hold buffers, share of cell area | under 10% per level | 3.76% partition, 6.80% top | `make targets` | met |
| partition starting utilization | 53% | 53.00% | `make targets` | met |
| channels between partitions | at most 12 um | 10.962 um | `make targets` | met |
| outline | partition at most 15,600 um2, top at most 155,500 um2 | 15,577 um2 (213.678 x 72.900 um); top 154,795 um2 (904.284 x 171.180 um) | sign-off `goals` | met |
| static IR drop, partition share | 1.0% | 0.28% VDD, 0.37% VSS | sign-off `ir`, partition | met |
| static IR drop, top share | 2.0% | 1.84% VDD, 1.73% VSS (302.1 mW, 211.5 mW of it in the four partitions) | sign-off `ir`, top (partitions' own power included) | met |
| partition cells (estimate, corrected after synthesis) | about 24,000, corrected to about 33,000 | 33,145 synthesized at DESKEW_DEPTH 2 | sign-off `size` | met |
| top's own cells (estimate) | about 14,000 | 14,679 synthesized | sign-off `size` | near |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 28/30 and 17/20 (the five survivors are argued equivalent in the specification) | sign-off `mutants` | met |
| coverage | 90% lines and branches | whole design 98.7% lines, 97.8% branches; partition 99.6%, 98.5% | sign-off `coverage` | met |

## Closed and open

Closed:

- The specification, interface document and review table
  ([doc/](doc/specification.rst)), with every review finding, protocol-model
  finding and closure finding tied to a test or run.
- The Murphi models of the link messages and the TX slot pipeline
  (`make model`; record [runs/model_check.rst](runs/model_check.rst)).
- The RTL of both levels (frozen at 630c9f9, with one later fix of the top's
  soft reset, 8ce2d68) and the self-checking bench, whose twelve runs pass at
  both levels.
- Both levels routed to GDS and signed off at commit a6c28e3: SIGNOFF PASS for `d2d_module` (28 checks) and for `d2d_adapter` (29 checks, the level check among them), recorded in `runs/signoff.csv`, with excerpts in `runs/excerpts/closure_*.txt`.
- The closure classes, each with its record: the top's static IR drop
  ([runs/top_ir.rst](runs/top_ir.rst)), the partition's latency in its copies
  ([runs/partition_latency.rst](runs/partition_latency.rst)), the partition's
  port budgets in flat timing ([runs/port_budgets_flat.rst](runs/port_budgets_flat.rst))
  and the bench cases and mutants ([runs/class4_tests.rst](runs/class4_tests.rst)).
- The project's own checks on the routed layouts: scan shift through every
  chain and the four-state reset simulation (`make scan-sim reset-sim`), flat
  timing in both modes at SS and FF, and the target scripts, each seen to fail
  on a bad input in `tests/cases/`.
- The hand-off views of both levels (`make views`) and the analyses of views
  against flat timing, hold on the flit buses, the clock tree and power
  ([runs/](runs/README.rst)).

Open:

Nothing is on the pending list (`tb/pending` is empty). These stay open as
limits of what was run, each in the specification's open points:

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
  (73.1 ps) stay inside their limits (runs record "Clock tree of both levels").
- The top's Liberty views have not been timed in a chip context, and every
  figure that rests on the typical-only SRAM models is an estimate.
- No run checks the load of `LOST_FLITS` against a clearing write in the same
  cycle, which the pins don't show.
- A software retrain taken during the lane test after the partner's
  TEST_DONE has arrived may leave the two ends out of step until a link
  reset (design review C8). This was read from the RTL after the closure run
  and has not been run; the integration notes tell software not to retrain
  while the lane test runs.

## Using the repository

The tools the project needs are the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD
and OpenSTA, KLayout, Murphi (`rumur`, for `make model`), Python 3, GNU make,
and the machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS at every level is signed off.

| command | what it does |
|---|---|
| `make ci` | the checks CI runs (`.ci/run` calls it): bench with mutants and coverage, synthesis, equivalence, partition placement, early sign-off, floorplan and own checks with their bad inputs |
| `make synth`, `make pnr` | synthesis and layout of both levels to GDS, in `build/` |
| `make views` | the hand-off views of both levels in `build/views/LEVEL/` with a manifest: GDS, LEF, Liberty (SS, TT, FF), layout netlist, SPEF (SS, TT, FF), SDC (func, shift), and for the partition its clock-latency file and port budgets |
| `make signoff` | every level to GDS and views, the `signoff` command on the partition and then the top, and beside them the project's own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/LEVEL.toml --release` | the release bars, after a recorded run |
| `make bench` | sign-off's design and bench checks on both levels |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing` | the project's own checks on the layouts |
| `make analyses` | views against flat timing, flit-bus hold, clock tree and power, from the layouts and the whole runs |
| `make model` | the Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [runs](runs/README.rst). The
pictures in `doc/images` are drawn by `flow/common/save_image.tcl` from the
routed DEFs of a6c28e3.
