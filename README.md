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

**Status: not signed off.** The partition gives SIGNOFF PASS. The top passes
28 checks of its whole run and fails static IR drop; that and the other open
items are listed below and in `tb/pending`. Figures come from commit d129a0f unless a row names
another.

## Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, each of 8 streams | 256 bits a cycle | 256 | bench `test=workload` (sign-off `bench_link_bits_per_cycle`) | met |
| fabric acceptance to first lane beat | at most 7 cycles | 6 | bench `test=workload` | met |
| replay, nak decode to first replayed beat | 5 cycles | 5 (CRC0 check to decode at most 12) | bench `test=nak_phase` | met |
| setup and hold, partition, SS and FF, func and shift | not negative | setup +55.6 ps (SS), hold +10.7 ps (FF) | `signoff run signoff/d2d_module.toml`: SIGNOFF PASS | met |
| setup and hold, top | not negative | setup +36.4 ps (SS), hold +11.4 ps (FF) | `signoff run signoff/d2d_adapter.toml` (28 checks pass; SIGNOFF FAIL on `ir` alone) | met |
| flat timing, both levels with SPEF, func | not negative | setup +18.0 ps (SS), hold +9.2 ps (FF) | `make flat-timing` | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets` (`scripts/slvt_share.py`) | met |
| insertion delay, clock pin to any flop or SRAM | at most 600 ps | 549.8 ps (SS, flat) | `make flat-timing` | met |
| skew across both levels | at most 100 ps | 55.6 ps (SS), 31.2 ps (FF), flat | `make flat-timing` | met |
| hold buffers, share of cell area | under 10% per level | 3.99% partition, 6.73% top | `make targets` (`scripts/hold_buffer_area.py`) | met |
| partition starting utilization | 53% | 52.99% | `make targets` (`scripts/start_utilization.py`) | met |
| channels between partitions | at most 12 um | 10.746 um | `make targets` (`scripts/channel_width.py`) | met |
| static IR drop, partition share | 1.0% | 0.31% | sign-off `ir`, partition | met |
| static IR drop, top share | 2.0% | 10.9% VDD, 8.6% VSS (302 mW, the partitions' own power included) | `signoff run signoff/d2d_adapter.toml`, `ir` | open |
| partition latency in all four copies | within 20 ps of the written latency | SS: 256.5 to 262.8 ps against 236.9 written (3 copies 20.9 to 25.9 ps off); FF: 143.9 to 147.4 against 133.6 | `make flat-timing` | open |
| partition cells (estimate) | about 24,000 | 33,142 synthesized at DESKEW_DEPTH 2 | `make synth-depths`, sign-off `size` | open (estimate) |
| top's own cells (estimate) | about 14,000 | 14,661 synthesized | `make synth` | near |
| mutants caught | 85% of 30, 70% of 20 in control | partition 29/30 and 20/20; top 28/30 and 17/20 | sign-off `mutants` | met |
| coverage | 90% lines and branches | partition 99.6% lines, 98.2% branches | sign-off `coverage` | met |

## Closed and open

Closed:

- The specification, interface document and review table
  ([doc/](doc/specification.rst)), with every review finding and protocol
  model finding tied to a test or run.
- The Murphi models of the link messages and the TX slot pipeline
  (`make model`: five runs pass, two bad inputs rejected; record in
  [runs/model_check.rst](runs/model_check.rst)).
- The RTL of both levels, frozen at commit 630c9f9, and the self-checking
  bench: twelve runs pass; mutants and coverage as in the table.
- The partition `d2d_module`: **SIGNOFF PASS** (27 checks) at commit
  14f0b17's layout (flow of 4a76f91, bench of 7ac1597), recorded in
  `runs/signoff.csv`; excerpt in [runs/excerpts/d2d_module.txt](runs/excerpts/d2d_module.txt).
- Both levels routed to GDS with no router violation, DRC marker beyond the
  stock classes, or LVS fault; the partition's hand-off views (LEF, Liberty
  SS/TT/FF, netlist, SPEF, SDC, clock latency) are built by `make pnr`.
- The project's own checks: scan shift through every chain and the four-state
  reset simulation on the layout netlists (`make scan-sim reset-sim`), flat
  timing across both levels with SPEF, and the target scripts, each seen to
  fail on a bad input in `tests/cases/`.

Open (each in `tb/pending` with its figure):

- The top's static IR drop: 10.9% on VDD and 8.6% on VSS against its 2.0% share, worst at the partitions' supply pins, with the partitions' own 278 mW counted (sign-off `ir`, the only failing check of the top's whole run). The top's grid and its joins to the partitions' M6 pins need widening; not attempted yet.
- The partition's latency in its four copies: at SS three copies are 0.9 to
  5.9 ps beyond the 20 ps allowed around the written 236.9 ps. The written
  figure leaves out the port driver that the copies' measurement from the
  root gate includes (the partition alone, measured the same way, gives
  259.8 ps); at FF all four are within.
- The partition's cell count, 33,142 against the estimate of about 24,000,
  at the nearest `DESKEW_DEPTH` (2).

## Using the repository

The tools the project needs are the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD
and OpenSTA, KLayout, Murphi (`rumur`, for `make model`), Python 3, GNU make,
and the machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS at every level is signed off.

| command | what it does |
|---|---|
| `make ci` | the checks CI runs (`.ci/run` calls it): bench with mutants, synthesis, equivalence, partition placement, early sign-off, floorplan and own checks |
| `make synth`, `make pnr` | synthesis and layout of both levels to GDS and views, in `build/` |
| `make signoff` | every level to GDS, the `signoff` command on the partition and then the top, and the project's own scripts |
| `make bench` | sign-off's design and bench checks on both levels |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing` | the project's own checks on the layouts |
| `make model` | the Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [runs](runs/README.rst),
[protocol model check](runs/model_check.rst). The pictures in `doc/images`
are drawn by `flow/common/save_image.tcl` from the routed DEFs.
