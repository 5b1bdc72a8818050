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

**Status: release 1.2 is signed off.** The recorded run, one `make signoff
SIGNOFF_FLAGS=--record` of commit 2af353f from a fresh clone with an empty
`build/` that is not a link, exited 0 after 211 minutes with SIGNOFF PASS for
`d2d_module` (28 checks) and `d2d_adapter` (29 checks), and the project's own
checks passed. The release runs on the same build (`signoff run
signoff/LEVEL.toml --release`) give SIGNOFF PASS for `d2d_module` (29 checks)
and `d2d_adapter` (30 checks), each with the record compared. The
figures below come from the recorded run (`runs/signoff.csv`; verdict lines in
`runs/excerpts/release12_*.txt`, own checks in
`runs/excerpts/spine_own_checks.txt`). Two of the revision's own goals, 20 ps
of margin on flat setup and on the port budgets, are missed after three
attempts each and stand on the pending list.

Release 1.2 revises the spine of the top so that the partition's port
budgets go back to the plan's split (lanes 480 ps, `flit_out_*` 600 ps, the
rest 500 ps). The lanes cross the spine on one straight M5 wire over the
queue SRAMs, which now stand at the top of the spine. The register bus gets a
register stage next to each partition, so a module register access takes 11
wait states. The trunk runs above the SRAMs on double-width wires to four
`ICGx4` root gates under the partitions' clock pins, every port that switches
has a port buffer, and the bump columns stand midway between the partitions'
centre lines. The 1.1 patch is merged into the RTL and bench, and the bench
gains the retrain windows of design review C10 and C11 at 4- and 16-cycle
sideband latency (run record [runs/spine_revision.rst](runs/spine_revision.rst)).

Release 1.2 is the commit whose message begins "Release 1.2"; it builds the
same layouts as 2af353f, since the commits between change documents and
records only. Release 1.1 is commit 141cca1 and release 1.0 commit 5207ee6; each rebuilds
with `make signoff` from its own checkout (the 1.0 checkout's own checks
stop on a missing folder, runs record "Sign-off of the closure").

## Targets

| target | specification | measured (1.2) | run | state |
|---|---|---|---|---|
| training after a software retrain in any state | both ends ACTIVE within 2,048 cycles | 342 to 411 cycles (cases a to d); 783 to 859 cycles in the 24 retrain windows of C10 and C11, 4- and 16-cycle sideband | bench `test=link_reset,retrain_in_lane_test,retrain_windows` | met |
| throughput, each of 8 streams | 256 bits a cycle | 256 | bench `test=workload` (sign-off `bench_link_bits_per_cycle`) | met |
| fabric acceptance to first lane beat | at most 7 cycles | 6 | bench `test=workload` | met |
| replay, nak decode to first replayed beat | 5 cycles | 5 (CRC0 check to decode at most 12) | bench `test=nak_phase` | met |
| setup and hold, partition, SS and FF, func and shift | not negative | setup +38.9 ps (SS), hold +10.5 ps (FF) | sign-off of `d2d_module`: SIGNOFF PASS | met |
| setup and hold, top | not negative | setup +29.2 ps (SS), hold +12.8 ps (FF) | sign-off of `d2d_adapter`: SIGNOFF PASS | met |
| flat timing, both levels with SPEF, func and shift | not negative | func: setup +18.9 ps (SS), hold +14.0 ps (FF); shift: setup +3804.1 ps, hold +13.5 ps | `make flat-timing` | met |
| partition port budgets in all four copies (lanes 480 ps, `flit_out_*` 600 ps, the rest 500 ps) | every group within its budget, setup at SS and hold at FF, both modes | every group of every copy holds; tightest `flit_out_ready` of `u_module1` +1.6 ps (SS setup), `rx_lane` of `u_module0` +7.8 ps (FF hold) | `make flat-timing` | met |
| trunk, `clk_core` pin to each root gate output | at most 220 ps at SS | 210.9 to 217.2 ps | `make flat-timing` | met |
| partition latency in all four copies | within 20 ps of the written latency, SS and FF | SS 229.8 to 230.7 ps against 236.9; FF 130.2 to 130.6 ps against 133.3 | `make flat-timing` | met |
| insertion delay, clock pin to any flop or SRAM | at most 600 ps | 531.2 ps (SS), 311.7 ps (FF), flat | `make flat-timing` | met |
| skew across both levels | at most 100 ps | 48.2 ps (SS), 32.8 ps (FF), flat | `make flat-timing` | met |
| flat setup margin (revision goal) | at least +20 ps at SS in func | +18.9 ps (a scan path into the lock-up latch ahead of `u_module0`) | `make flat-timing` | open, pending |
| port budget margin (revision goal) | at least +20 ps on every group, func | +1.6 ps setup (`flit_out_ready`), +7.8 ps hold (`rx_lane`) | `make flat-timing` | open, pending |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets` | met |
| hold buffers, share of cell area | under 10% per level | 3.47% partition, 5.59% top | `make targets` | met |
| partition starting utilization | 53% | 52.99% | `make targets` | met |
| channels between partitions | at most 12 um | 10.746 um | `make targets` | met |
| outline | partition at most 15,600 um2, top at most 155,500 um2 | 15,593 um2 (213.894 x 72.900 um); top 154,832 um2 (904.500 x 171.180 um) | sign-off `goals` | met |
| static IR drop, partition share | 1.0% | 0.341% VDD, 0.284% VSS (52.61 mW) | sign-off `ir`, partition | met |
| static IR drop, top (locked share 2.0%, revision goal 1.8%) | 1.8% on each rail | 1.562% VDD, 1.445% VSS (301.96 mW, 210.43 mW of it in the four partitions) | sign-off `ir`, top, and `make ir-goal` | met |
| partition cells (estimate, corrected after synthesis) | about 24,000, corrected to about 33,000 | 33,218 synthesized at DESKEW_DEPTH 2 | sign-off `size` | met |
| top's own cells (estimate) | about 14,000 | 15,156 synthesized (with the four register stages of 1.2) | sign-off `size` | near |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 28/30 and 17/20 (the five survivors are argued equivalent in the specification) | sign-off `mutants` | met |
| coverage | 90% lines and branches | whole design 98.2% lines, 97.7% branches; partition 99.6%, 98.8% | sign-off `coverage` | met |

## Closed and open

### Release 1.3 in progress (spare cells)

Release 1.2 (commit e401d73) remains the signed-off release. The work toward 1.3 on this branch is not signed off:

- Both flows insert spare cells after legal placement (flow/common/spares.tcl): 408 cells in 12 clusters on a 6 x 2 grid in the partition (35.3 x 35.4 um pitch), 480 in 24 clusters on a 12 x 2 grid over the spine at the top, inputs tied low by TIELOx1 cells of their cluster, outputs open. The floorplan check holds count, mix, pitch, ties, open outputs and scan exclusion; the targets script reports spares by type and the farthest control register (32.0 um in the partition, 58.7 um at the top, on the placed trial layouts).
- The lock-up latches' D pins take a false path in func (a setup-only one in the flow's constraints); make lockup-loads checks from the routed netlist that each of the 32 latches loads only a partition's scan_in, and fails on the bad netlist in tests/cases/lockup_bad.
- Trial layouts of this tree (flow figures, not sign-off): the partition with spares routes with setup +38.6 ps SS and hold +7.4 ps FF; the top with spares misses setup by 132.0 ps at SS. The register bus, whose repair depends on the placement, is the expected cause and has not been read or built to a plan yet. No sign-off run, make signoff or flat timing has been run on this tree.

Closed in release 1.2:

- The 1.1 patch is part of the RTL and bench; its configurations, make
  targets and patch files are retired, and the ECO stage and its scripts stay
  for the next patch (`tools/eco.mk` refuses to run with no patch in `eco/`).
- The retrain windows of design review C10 and C11 run in the bench
  (`+test=link_reset,retrain_in_lane_test,retrain_windows`): 24 cases at 4-
  and 16-cycle sideband, both ends ACTIVE in 783 to 859 cycles against the
  specification's 2,048, with traffic checked after.
- The register stage, with the interface document's new timing (11 wait
  states, module writes land at the end of a+7), and the bench's checks of it,
  including an access in the first cycle after each reset.
- The partition's port budgets are the plan's split again, and all four
  copies hold them in flat timing in both modes. The trunk is within its
  220 ps, with no buffer between a root gate and its partition's pin.
- Sign-off's `electrical` check passes with a port buffer at every port that
  switches (design review L4), and the top's IR drop is under the revision's
  1.8% on both rails.
- The own checks measure the revision's goals (`scripts/goals.txt`): trunk,
  insertion, skew, copies' latency, setup and port budget margins in flat
  timing, and the top's IR drop from its sign-off run (`make ir-goal`), each
  with its bad case, and a pending judge for own keys.
- The review of the revision (design review rows V1 to V8) is closed by the
  recorded run, except the margins below.

Open:

- Flat setup margin, +18.9 ps against the revision's goal of 20 ps
  (`tb/pending`, `setup_margin_ss`). The worst path is a scan path from the
  last top flop of chain 4 to the lock-up latch ahead of `u_module0`, timed in
  `func` against the latch's opening edge; the next path has +24.9 ps. The
  three attempts (runs record "Spine revision") either made a latch borrow,
  which the timer reads as no slack, or broke a port budget.
- Port budget margin, +1.6 ps of setup on `flit_out_ready` and +7.8 ps of
  hold on `rx_lane`, against 20 ps (`tb/pending`, `port_budget_margin`). The
  fabric ready runs 76 um from its pin in the north margin to the handshake
  gate in the spine; an RX lane's top delay must lie between about 20 ps at FF
  and 60 ps at SS; a TX lane's wire is driven by the partition's own output
  cell. Every budget itself holds.
- The repair on global routes can build the 445 um register-bus path from
  the stage of `u_slice3` to its bus register as a chain of buffers that runs
  back and forth along the spine (-220.6 and -270.5 ps in the trials t16 and
  t18a of the run record). The committed flow does not (the recorded run
  repeats the trial layout of 4db5ba8 cell for cell), but a change to the
  top's placement can bring it back; the register bus has no placement
  guide between the stage and the bus register.
- The lane test holds while the sideband and lane latencies of one direction
  add up to at most 21 cycles, so with a 16-cycle sideband the PHY's lane
  latency must be at most 5 cycles. The integration notes state this as a
  requirement on the PHY.
- The top's Liberty views have not been timed in a chip context, and every
  figure that rests on the typical-only SRAM models is an estimate.
- No run checks the load of `LOST_FLITS` against a clearing write in the same
  cycle, which the pins don't show.
- The protocol models (`make model`) and TT flat timing were not run on 1.2;
  `make analyses` ran on a copy of the recorded run's build.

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
| `make eco` | a functional ECO of the patches in `eco/` on the routed layouts, in `build/eco` (none at present) |
| `make signoff` | both levels to GDS from the committed files, the `signoff` command on the partition and then the top, the top's IR drop goal, and beside them the project's own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/LEVEL.toml --release` | the release bars, after a recorded run |
| `make bench` | sign-off's design and bench checks on both levels |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing`, `make lockup-loads`, `make ir-goal` | the project's own checks on the layouts and the top's sign-off run |
| `make analyses` | views against flat timing, flit-bus hold, clock tree and power, from the layouts and the whole runs |
| `make model` | the Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [runs](runs/README.rst). The
pictures `doc/images/d2d_adapter.png` and `doc/images/d2d_module.png` are
drawn by `flow/common/save_image.tcl` from the routed DEFs of the recorded run
of 2af353f (0.5 and 0.24 um a pixel).
