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

**Status: release 1.2 (commit e401d73) is the signed-off release. Release 1.3 and the later mend of a soft-reset fault on main are not signed off, because one specification target is missed: the partition's spare cells are 0.999% of its routed cells, against at least 1%, after three attempts (Closed and open).** The recorded run of main, one `make signoff SIGNOFF_FLAGS=--record` of commit a6c9377 from a fresh clone with an empty `build/` that is not a link, gives SIGNOFF PASS for `d2d_module` (28 checks) and `d2d_adapter` (29 checks); the top's IR drop goal passes, and the project's own checks pass with the spare share and two margin goals listed in `tb/pending`. No release run (`--release`) was made on that build. The figures below come from that run (`runs/signoff.csv`; verdict lines in `runs/excerpts/trunk_guard_*.txt`, own checks in `runs/excerpts/trunk_guard_own_checks.txt`).

Since release 1.3, each spine slice takes its partition's `link_up`, `link_idle`, `link_parked`, `flit_in_offer` and `sb_tx_valid` as low while the module reset or the partition reset is high. A soft reset applied from the slice's copy of `SOFT_RESET` after the bit had cleared lasted one cycle, the top took the partition's outputs from before the reset, and a flit taken on `fab<m>_tx` in that window was lost. The bench run `short_reset_flits` fails 6 of its 32 cases on the RTL of 535ab67 and passes now. The top is laid out from release 1.3's netlist (`flow/d2d_adapter/base_rtl.patch`), and the change goes in as a scripted ECO on its routed database (`flow/d2d_adapter/mask_eco.tcl`: 28 new cells, and the `fab<m>_rx_ready` path's port buffer and handshake gate on SLVT), because a layout of the new RTL from synthesis on missed `u_module0`'s port budgets by up to 27.9 ps (run record [runs/partition_mask.rst](runs/partition_mask.rst); specification, Layout base of the top). The stage routes again any of its nets that runs within two tracks of a clock trunk wire on M6 or M7, with those tracks held, so that the trunk keeps release 1.3's delay. The partition is unchanged.

Release 1.3 adds spare cells to both levels for metal-only changes (408 in the partition, 528 in the top), builds the top's register bus from the AHB slave's bus register to each slice's register stage with 1,140 repeaters placed by plan, and takes the lock-up latches' D pins out of func timing once a netlist query shows that each latch loads only a partition's `scan_in`. It mends three faults of the RTL: the holding queue's ready after a refused or granted sleep request and at link up, the NAK of a good in-order flit dropped for want of FIFO room, and the fabric ports in the first cycles of a chip reset (run records [runs/spare_cells.rst](runs/spare_cells.rst) and [runs/rtl_repairs.rst](runs/rtl_repairs.rst)). Shift timing now clocks every register behind a clock gate, flat timing derates the SRAMs as the partition's SDC does, and CI proves the placed partition netlist against the RTL. The routed top takes two scripted ECO stages: hold at FF alone and setup at SS alone, with one clock buffer on `u_slice3`'s chip reset copy (specification, Clock tree).

Release 1.3 is the commit whose message begins "Release 1.3"; it builds the same layouts as e6de957 and 6c62352. The functional ECO of release 1.1 (`make eco`, `tools/eco.mk`, `flow/d2d_module/eco.tcl`, `scripts/eco_patch.py`) stays in the tree outside the build and CI, and runs at commit 141cca1. Release 1.2 is the commit whose message begins "Release 1.2" (e401d73); it builds the same layouts as 2af353f. Release 1.1 is commit 141cca1 and release 1.0 commit 5207ee6; each rebuilds with `make signoff` from its own checkout (the 1.0 checkout's own checks stop on a missing folder, runs record "Sign-off of the closure"). The 1.2 figures stand in the before-and-after table of [runs/spare_cells.rst](runs/spare_cells.rst).

## Targets

Figures from the recorded run of a6c9377 (main after release 1.3, not signed off). Its partition is built from the sources and flow of release 1.3 and gives the same figures, and its top is release 1.3's with the mask ECO.

| target | specification | measured (recorded run of a6c9377) | run | state |
|---|---|---|---|---|
| training after a software retrain in any state | both ends ACTIVE within 2,048 cycles | 363 to 427 cycles (cases a to d, 4- and 16-cycle sideband); 783 to 859 cycles in the 24 retrain windows of C10 and C11 | sign-off bench, `test=link_reset,retrain_in_lane_test,retrain_windows` | met |
| throughput, each of 8 streams | 256 bits a cycle | 256 | sign-off bench `test=workload` (`bench_link_bits_per_cycle`) | met |
| fabric acceptance to first lane beat | at most 7 cycles | 6 | sign-off bench `test=workload` | met |
| replay, nak decode to first replayed beat | 5 cycles | 5 (CRC0 check to decode at most 12) | sign-off bench `test=nak_phase` | met |
| setup and hold, partition, SS and FF, func and shift | not negative | func setup +36.6 ps (SS), hold +7.6 ps (FF); shift setup +2,225.8 ps (SS) | sign-off of `d2d_module`: SIGNOFF PASS | met |
| setup and hold, top, func and shift | not negative | func setup +19.8 ps (SS), hold +12.7 ps (FF); shift setup +3,948.6 ps (SS) | sign-off of `d2d_adapter`: SIGNOFF PASS | met |
| flat timing, both levels with SPEF, func and shift | not negative | func: setup +11.0 ps (SS), hold +7.9 ps (FF), TT +137.8 / +23.2 ps; shift: setup +3,938.8 ps, hold +7.9 ps | `make flat-timing` | met |
| partition port budgets in all four copies (lanes 480 ps, `flit_out_*` 600 ps, the rest 500 ps) | every group within its budget, setup at SS and hold at FF, both modes | every group of every copy holds; tightest `flit_out_ready` of `u_module3` +12.3 ps (SS setup), `rx_lane` of `u_module2` +3.8 ps (FF hold) | `make flat-timing` | met |
| trunk, `clk_core` pin to each root gate output | at most 220 ps at SS | 211.6 to 220.0 ps (220.0, 212.1, 219.9, 211.6 ps to `u_module0` to `u_module3`) | `make flat-timing` | met |
| partition latency in all four copies | within 20 ps of the written latency, SS and FF | SS 233.7 to 235.8 ps against 239.9; FF 133.6 to 134.4 ps against 136.3 | `make flat-timing` | met |
| insertion delay, clock pin to any flop or SRAM | at most 600 ps | 549.7 ps (SS), 315.9 ps (FF), at `u_slice3`'s delayed chip reset copy | `make flat-timing` | met |
| skew across both levels | at most 100 ps | 62.3 ps (SS), 37.5 ps (FF) | `make flat-timing` | met |
| flat setup margin (revision goal) | at least +20 ps at SS in func | +11.0 ps | `make flat-timing` | open, pending |
| port budget margin (revision goal) | at least +20 ps on every group, func | +12.3 ps setup (`flit_out_ready`), +3.8 ps hold (`rx_lane`) | `make flat-timing` | open, pending |
| spare cells | at least 1% of each level's standard cells | partition 408 of 40,841 cells (0.999%); top 528 of 49,763 (1.06%) | `make targets` | partition missed after three attempts, pending; top met |
| spare reach, farthest control register from a cluster | 40 um partition, 65 um top | 31.7 um, 59.8 um | `make targets` | met |
| SLVT share of cells | at most 25% | 0% partition, 0.02% top (8 of 49,763) | `make targets` | met |
| hold buffers, share of cell area (spares left out) | under 10% per level | 3.79% partition, 5.52% top | `make targets` | met |
| partition starting utilization | 53% | 53.00% | `make targets` | met |
| channels between partitions | at most 12 um | 10.746 um | `make targets` | met |
| outline | partition at most 15,600 um2, top at most 155,500 um2 | 15,593 um2 (213.894 x 72.900 um); top 154,832 um2 (904.500 x 171.180 um) | sign-off `goals` | met |
| static IR drop, partition | 1.0% | 0.395% VDD, 0.443% VSS (52.76 mW) | sign-off `ir`, partition | met |
| static IR drop, top (locked share 2.0%, revision goal 1.8%) | 1.8% on each rail | 1.568% VDD, 1.448% VSS (307.05 mW in all) | sign-off `ir`, top, and `make ir-goal` | met |
| partition cells (estimate, corrected after synthesis) | about 24,000, corrected to about 33,000 | 33,126 synthesized at DESKEW_DEPTH 2 | sign-off `size` | met |
| top's own cells (estimate) | about 14,000 | 16,504 synthesized, with the 1,140 register-bus repeaters that the floorplan adds | sign-off `size` | near |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 27/30 and 18/20 (one more of each draw proved equivalent) | sign-off `mutants` | met; survivor 21 not caught and not proven equivalent |
| coverage | 90% lines and branches | partition 99.6% lines, 98.8% branches; whole design 98.8% lines, 98.0% branches | sign-off `coverage` | met |

## Closed and open

Closed after 1.3 (recorded run of a6c9377):

- Flits taken after a short soft reset (design review C12): each slice takes the partition's outputs as low while the module reset or the partition reset is high. `short_reset_flits` (in run `soft_reset`, 32 cases over the eight slot phases, the last `fab1_rx` beat in W and in W-1, `fab1_tx` streaming and one flit from W+5) fails 6 cases on the RTL of 535ab67 and passes at both levels; sign-off's bench (15 of 15 items) and gate-level simulation (24 of 24) pass.
- The top's layout takes the change as a scripted ECO on release 1.3's routed database, and sign-off proves it equal to the synthesis of the RTL (`equiv`, `rtl`). The mask stage puts each `fab<m>_rx_ready` path's two cells on SLVT, and the tightest port budget goes from +0.4 ps to +12.3 ps.
- The trunk meets its 220 ps on all four branches (220.0, 212.1, 219.9 and 211.6 ps at SS, as in release 1.3). The mask stage's nets had added 0.23 fF of coupling to the west spine repeater's net and made the trunk to `u_module0` 220.2 ps; the stage now routes any of its nets within two tracks of a trunk wire on M6 or M7 again with those tracks held (run record [runs/partition_mask.rst](runs/partition_mask.rst), trials g1 to g8; the stage stops with an error if a net is still beside the trunk after three rounds, seen on a limit of 0 rounds).
- The partition's sources and flow are those of release 1.3, and its sign-off figures are the same.

Closed in 1.3 (recorded run of e6de957, unless another run is named):

- The three RTL faults are mended (`rtl/top/hold_queue.sv`, `rtl/module/rx_flit.sv`, `rtl/top/reset_pipe.sv`, `fabric_egress.sv`), each with a bench test that fails on the RTL of 6a16ecc and passes now (`sleep_after_refusal` in run `sleep_wake`, `nak_after_stall` in `rx_stall`, `chip_reset_ports` in `chip_reset`); sign-off's bench passes all 15 items at both levels.
- Shift constraints clock every register: `make shift-clocks` passes at both levels (9,282 and 6,500 clock pins) and fails its bad case; sign-off's shift timing passes at both levels.
- Flat timing derates all 16 and 4 SRAM instances by 10% (`macro_derate`, with its bad case).
- CI proves the placed partition netlist against the RTL; its planted D/SI swap must end NOT EQUIVALENT or INCONCLUSIVE, since on the present placement eqcheck gives no answer for that fault within 10 minutes (tools/README.rst).
- The register bus stands by plan: 1,140 repeaters, 7 on each path of `u_slice3`, +114.0 ps of setup at SS in flat timing.
- The lock-up latches: `make lockup-loads` finds 32, each loading only a partition `scan_in`.
- Every partition port budget holds in all four copies.
- The top's reset path: `core_rst_n` reaches `u_slice3`'s chip reset copy, 780 um from the pin, after the routed top's setup stage puts one clock buffer on the copy (flat setup +8.8 ps overall). The top's sign-off configuration lists the copies as registers clocked apart for pin timing.
- The routed top's hold stage times the extraction (design review P4), and the final database drops nested regions and renames nets named like a cell (P6).
- `make targets` judges its verdicts against `tb/pending`, as flat timing does, and fails its bad case.
- `make model` passes on the tree of 90c8925 (7 runs, 4 bad inputs rejected); the models are those of 1.2.
- `make analyses` ran on the build of the 1.3 record: clock tree, flit-bus hold, power and views against flat timing (`runs/excerpts/release13_*.txt`). It was not run on the builds of 30f4314 and a6c9377.

Open:

- The partition's spare cells are 0.999% of its 40,841 routed cells (408), under 1% (design review P7, `tb/pending`, `spare_report`), in release 1.3 and in the recorded run of a6c9377. Three attempts with 35 spares a cluster moved the top's placement: e7 alone ended 227 ps short on the chip reset paths, e8 (each copy's own driver) 82 ps short, and e9 (a reset chain planned on M6 and M7, the copies' port-side loads split, the trunk held on its sites) broke the insertion and skew limits and the partition's clock-pin transition (runs records "Repairs of the fabric ready, the RX NAK and the chip reset" and "Reset chain"). The release goes on from the recorded layout, which is not signed off for this reason.
- The chip reset copies' timing depends on the top's placement (design review P5). The committed layout repeats exactly at 8 threads.
- Flat skew is 62.3 ps at SS, release 1.3's figure, against 62.1 ps in the recorded run of 30f4314, and the top's sign-off setup slack +19.8 ps against +20.0 ps there (release 1.3: +19.6 ps). Both follow from the trunk's branch to `u_module1` being 0.2 ps faster again: the earliest sink and the capture register of the worst sign-off path hang on it. Both stay within their limits.
- Flat setup margin +11.0 ps against the revision's 20 ps, and port budget margin +12.3 / +3.8 ps against 20 ps (`tb/pending`). Flat timing reads a top input port path about 18 ps shorter at SS than the views do, since its port budgets take the mean clock arrival over both levels' registers.
- Mutant 21 of the top's whole-design draw (`test_enable` of `u_slice0`'s root clock gate stuck at 1) survives. A bench check at the partitions' clock pins caught it but reached inside the design, which sign-off's bench may not do, so it was reverted; the mutant is expected to change power only, which is not proven (specification, Mutants). The other four survivors (26, 27, 97 and 108) are argued equivalent in the specification.
- Carried over: the PHY lane-latency requirement with a 16-cycle sideband (at most 5 cycles, integration notes), the top's Liberty views not timed in a chip context, the typical-only SRAM models (figures that rest on them are estimates), and the `LOST_FLITS` load against a clearing write in the same cycle, which no run checks.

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
drawn by `flow/common/save_image.tcl` from the routed DEFs of the layouts of
the recorded run of 6c62352, whose DEFs the recorded run of e6de957 repeats
byte for byte (0.5 and 0.24 um a pixel; the DEFs drawn were built by the same
flow and differ from the record's only in the top's four dissolved regions
and eight net names). The top's picture therefore lacks the 28 cells of the
mask ECO, which `doc/images/d2d_adapter_mask.png` (`make pictures`) shows in
red beside the fabric ready gates (magenta), drawn from the layout of b0e50fb,
whose cell placement the recorded run of a6c9377 keeps (its trunk guard moves
wires only, and `make pictures` on that layout draws the same file).
