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

**Status: release 1.2 is signed off; release 1.3 (spare cells, the register bus built to a plan, the lock-up latch constraint, and the repairs below) is in progress and not signed off (Closed and open). The RTL at this commit differs from 1.2's, and its layouts have not been signed off.** The recorded run, one `make signoff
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

### Repairs in progress (RTL faults and checks)

Landed, not yet signed off:

- Holding queue: queue mode's ready is registered from the mode of the cycle it stands in (`rtl/top/hold_queue.sv`), so ready is low from the first cycle of stream mode and an idle module answers a partner's SLEEP_REQ with SLEEP_ACK in the cycle after its own request was refused, after a wake and at link up (specification, Sleep and wake, Entry).
- RX: a good in-order flit dropped for want of FIFO room lifts the NAK block and is naked (`rtl/module/rx_flit.sv`), so each stall that overflows the FIFO costs one replay round trip and no recovery waits for the partner's timer (specification, Retry and replay).
- Chip reset: `fab<m>_tx_ready`, `fab<m>_rx_valid` and the ready to the partition are low from cycle 1 of a chip reset, gated by a copy of the registered chip reset in each slice (`rtl/top/reset_pipe.sv`, `fabric_egress.sv`, `hold_queue.sv`; specification, Chip reset; interface, Fabric TX and RX protocol).
- CI's equivalence step proves the partition's placed netlist against the RTL as well as the synthesized one, each with a planted fault it must find (`make ci-equivalence`).
- Bench tests of the three faults, each added to a run that already existed so the bench keeps twelve runs: `sleep_after_refusal` (run `sleep_wake`), `nak_after_stall` (run `rx_stall`, inputs with the replay timer off and at 512 cycles) and `chip_reset_ports` (run `chip_reset`). Each fails on the RTL of 6a16ecc (Verilator, in sign-off's bench check, and Poppy), and all twelve runs pass in Poppy on the mended RTL (commit a4e2cd1).
- Shift constraints that clock every register. Both levels' shift SDCs hold `SE` at 1 on every scan flop and leave `scan_en` and `test_mode` free, since a clock gate whose test enable is held at 1 passes no clock edge in the timer. The partition's `scan_en` takes the scan inputs' 7 ns budget in shift. `make shift-clocks` reads each level's routed layout with its shift SDC and fails if a flop, latch, SRAM or partition clock pin has no clock edge or an endpoint is unconstrained. On a rebuild of the layouts above it passes at both levels (9,282 and 6,496 clock pins), where the earlier SDCs left 4,251 and 1,840 clock pins without a clock edge, the four partitions and 24 of the 32 lock-up latches among them. Its bad case (`make shift-clocks-bad`, in CI) reads the placed partition with the earlier SDC. Sign-off's timing checks pass at both levels with the new SDCs in one run each that was not recorded: shift setup +2,308.3 ps at SS and hold +6.6 ps at FF in the partition, +3,838.8 ps and +10.0 ps in the top (`runs/excerpts/shift_constraints.txt`).
- Flat timing derates the retry SRAMs by 10%. The flat sessions read the partition's derates on library cells from `constraints/d2d_module_interfaces.sdc` after the top's SDC, and each session fails if any instance of `fakeram_256x64` or `fakeram7_256x256` is derated less than 10%, early or late, as read off its clock-to-output arc against the Liberty delay (`macro_derate`, with its bad case in `tests/cases/flat_timing_bad`). All 16 and 4 instances carry 10.0% in every session. The retry SRAMs' read paths lose 10.9 ps (worst setup from `rd_out` +554.7 to +543.8 ps at SS, hold +187.5 to +176.6 ps at FF), and no figure of the flat timing summary or port budget changes (`runs/excerpts/derate_flat_timing.txt`).
- Specification and interface: eight passages corrected (soft reset ready timing, `QUEUE_STATUS` timing, `REPLAYS`, the slot decision's snapshot, non-word access in reset, single bit errors in the lane test, `LINK_STATUS[5]` and `[6]`, lane test cycle numbering).

Open:

- Layout of these repairs (built by the committed flow in a work copy, flow figures of the final stage): partition setup +31.1 ps SS, hold +7.9 ps FF; top setup -4.1 ps SS on `core_rst_n` to `u_slice3`'s chip reset copy (780 um from the reset pin), hold +4.4 ps FF, 49,570 cells, no DRC. The top does not close yet. `make flat-timing` on these layouts: func setup -22.9 ps SS on the same path, hold -0.5 ps FF (`fab2_tx_data[159]` into `u_slice2`'s T0 register); every port budget of every copy holds (tightest +0.4 ps setup, `flit_out_ready` of `u_module3`; +3.7 ps hold, `rx_lane` of `u_module2`), which the 1.3 trial layout of a480c38 missed; trunk 220.0 ps to `u_module0`; shift +3939.0 / +5.0 ps (runs record [runs/rtl_repairs.rst](runs/rtl_repairs.rst)).
- The flat timing figures above come from before the retry SRAM derate and the new shift constraints; the sign-off shift figures in the bullet on shift constraints come from layouts of 6a16ecc, before the RTL repairs.
- A planned chain of repeaters from the reset pin to the slices' chip reset copies (run r8 of the runs record) moved the placement and missed by 130.8 ps; dropped.
- One sign-off run of the repaired partition, not recorded (`runs/excerpts/repairs_module_scratch.txt`): every check passes but `record`, which compares with release 1.2's record (3 timing exceptions against 4 recorded, since the shift SDC no longer holds `scan_en` by case analysis): setup +36.6 ps SS, hold +7.6 ps FF, 52.76 mW, bench, coverage, mutants, equivalence and LVS passing. No sign-off run of the top on these layouts, and no recorded run; the top's reset path comes first.

### Release 1.3 in progress (spare cells, register bus by plan)

Release 1.2 (commit e401d73) remains the signed-off release. Release 1.3 is not signed off: no recorded run or release run of it exists, and its trial layout misses three of the specification's port budgets in flat timing. The figures below come from the layouts of commit a480c38, built by the committed flow in a work copy (flow figures and `make flat-timing` / `make targets` of that build), and from one sign-off run of the partition that was not recorded (`runs/excerpts/spares_module_scratch.txt`).

Done:

- Spare cells in both flows (`flow/common/spares.tcl`), placed after legal placement at free sites found by query: 408 in the partition (12 clusters of 34 on a 6 x 2 grid, 1.01% of its 40,453 routed cells) and 528 in the top (24 clusters of 22 on a 12 x 2 grid over the spine, 1.08% of its 48,867 routed cells), RVT cells, inputs tied low by a `TIELOx1` of their cluster on a net of its own, outputs open, gates and ties held from repair. The floorplan check holds count, mix, pitch, ties, open outputs and scan exclusion, and each of those checks fails its bad case. `make targets` reports spares by type and the farthest control register from a cluster (33.7 um in the partition and 59.8 um in the top, against 40 and 65 um). Specification, Spare cells.
- The register bus built to a plan (`flow/d2d_adapter/reg_bus.tcl`): the bus registers of all slices in one fence beside the AHB slave at the west end of the spine, 1,140 `BUFx8` repeaters at stations fixed by the floorplan (3, 5 and 7 on each net of `u_slice1`, `u_slice2` and `u_slice3`), placed before any cell, fixed and held. The same repeaters stand in the layouts with and without spares and with spares at another pitch; at global route the tightest bus path of `u_slice3` has +13.8 to +32.3 ps across those three (runs record "Spare cells and the register bus"). The floorplan check holds the plan and fails its bad case. Specification, Register bus.
- Lock-up latch constraint settled from the netlist: `make lockup-loads` finds 32 latches, each loading only one partition's `scan_in`, and fails its bad netlist; func takes a false path to the latches' D pins, the flow's constraints a setup-only one. Specification, Timing exceptions.
- The partition with spares gives SIGNOFF PASS in one sign-off run that was not recorded: setup +41.3 ps SS, hold +6.6 ps FF, 52.58 mW, IR 0.313%, mutants 100%, coverage 99.6% lines and 98.8% branches, equivalence and LVS passing with the spares in place.
- Flat timing now times func at TT too and prints the register bus's worst paths; `make model` ran on this tree (7 runs passed, 4 bad inputs rejected, 5 min 45 s).

Measured on the layouts of a480c38 (`make flat-timing`, both levels with their extraction):

- Flow, final stage: partition setup +38.6 ps SS, hold +7.4 ps FF; top setup +29.1 ps, hold +11.8 ps.
- func: setup +30.3 ps at SS (the `setup_margin_ss` goal of 20 ps is met, and its row left `tb/pending`), hold +12.8 ps at FF; at TT setup +128.3 ps, hold +24.9 ps. shift: setup +3834.3 ps, hold +12.8 ps with the shift constraints that clock every register (`runs/excerpts/derate_flat_timing.txt`).
- Register bus of `u_slice3`: +134.0 ps (request) and +150.6 ps (response) of setup at SS, +293.8 and +292.3 ps of hold at FF.
- Insertion 543.6 / 318.9 ps, skew 59.3 / 42.2 ps, copies' latency 231.8 to 234.2 ps (SS) and 131.8 to 132.7 ps (FF) against the written 238.4 / 134.6 ps.
- Hold buffers 3.44% (partition) and 4.42% (top) of cell area with spares left out; SLVT 0%.
- Full lines in `runs/excerpts/spares_flat_timing.txt`.

Open:

- Port budgets (specification targets) missed in flat timing: `sb_rx_data` of `u_module3` by 54.8 ps (the sideband output register of `u_slice3` stands 200 um west of its partition), `flit_out_*` of `u_module0` by 19.7 ps and `tx_lane` of `u_module0` by 3.8 ps (`u_module0`'s clock arrives 7 to 9 ps later than in 1.2). Every hold budget holds. 1.3 cannot be signed off until these hold.
- Trunk over its 220 ps goal to `u_module0` (223.7 ps) and `u_module2` (222.6 ps) (`tb/pending`, `trunk_latency_ss`); tap 0 carries about 300 more sinks than the others.
- Port budget margin goal of 20 ps (`tb/pending`): -54.8 ps setup, +13.2 ps hold.
- The top's placement still moves registers that the plan does not hold: renaming the spare tie nets alone moved the sideband output register above by 200 um. Two more fences tried (the sideband engines beside the register stages, the bus registers 46 um further west) made `u_module0`'s trunk and budgets worse and were dropped (runs record "Spare cells and the register bus").
- One sign-off run of the top on these layouts, not recorded (`runs/excerpts/spares_adapter_scratch.txt`): every check passes except `record`, which compares with release 1.2's record (synthesized cells 16,431 with the register-bus repeaters counted, against 15,156; wire length): setup +26.4 ps SS, hold +10.0 ps FF, 307.36 mW, IR 1.564%, mutants 28/30 and 17/20, coverage 98.2% lines and 97.7% branches, with equivalence, LVS, DRC and gate simulation passing with the spares in place. Sign-off times the top with the partition's views, not flat, so the three budgets above don't show there. No recorded `make signoff` of 1.3 and no release runs; the README's targets table below is still that of release 1.2.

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
- The repair on global routes could build the 445 um register-bus path of
  1.2 as a chain of buffers back and forth along the spine (trials t16 and
  t18a). The 1.3 work builds the bus to a plan instead (above); 1.2's layout
  itself is unchanged.
- The lane test holds while the sideband and lane latencies of one direction
  add up to at most 21 cycles, so with a 16-cycle sideband the PHY's lane
  latency must be at most 5 cycles. The integration notes state this as a
  requirement on the PHY.
- The top's Liberty views have not been timed in a chip context, and every
  figure that rests on the typical-only SRAM models is an estimate.
- No run checks the load of `LOST_FLITS` against a clearing write in the same
  cycle, which the pins don't show.
- The protocol models (`make model`) and TT flat timing were not run on 1.2
  (both ran on the 1.3 trial, above); `make analyses` ran on a copy of the
  recorded run's build.

## Using the repository

The tools the project needs are the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD
and OpenSTA, KLayout, Murphi (`rumur`, for `make model`), Python 3, GNU make,
and the machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS at every level is signed off.

| command | what it does |
|---|---|
| `make ci` | the checks CI runs (`.ci/run` calls it): bench with mutants and coverage, synthesis, partition placement, equivalence of the partition's synthesized and placed netlists with the RTL and a planted fault in each, early sign-off, floorplan and own checks with their bad inputs |
| `make synth`, `make pnr` | synthesis and layout of both levels to GDS, in `build/` |
| `make views` | the hand-off views of both levels in `build/views/LEVEL/` with a manifest: GDS, LEF, Liberty (SS, TT, FF), layout netlist, SPEF (SS, TT, FF), SDC (func, shift), and for the partition its clock-latency file and port budgets |
| `make eco` | a functional ECO of the patches in `eco/` on the routed layouts, in `build/eco` (none at present) |
| `make signoff` | both levels to GDS from the committed files, the `signoff` command on the partition and then the top, the top's IR drop goal, and beside them the project's own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/LEVEL.toml --release` | the release bars, after a recorded run |
| `make bench` | sign-off's design and bench checks on both levels |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing`, `make lockup-loads`, `make shift-clocks`, `make ir-goal` | the project's own checks on the layouts and the top's sign-off run |
| `make analyses` | views against flat timing, flit-bus hold, clock tree and power, from the layouts and the whole runs |
| `make model` | the Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst), [runs](runs/README.rst). The
pictures `doc/images/d2d_adapter.png` and `doc/images/d2d_module.png` are
drawn by `flow/common/save_image.tcl` from the routed DEFs of the recorded run
of 2af353f (0.5 and 0.24 um a pixel).
