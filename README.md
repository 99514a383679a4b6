# Sugilite-AMT

Sugilite-AMT is the alignment-marker skew tracker of an eight-port 100GBASE-R
PCS analyzer. For each port it locks to the alignment markers of 20 virtual
lanes on two block buses, stamps every block with its arrival cycle, and
measures each lane's skew against a reference lane: run and interval
statistics, a 128-bin histogram per lane and a ring of drift records, read
through an AXI4-Lite slave. The block is eight hardened port partitions
(`amt_port`) in one row and a small top (`amt_top`), built in ASAP7 for
1.0 GHz at the slow corner.

![The routed top of the release run M3 (the same layout as T17)](runs/amt_top_routed.png)

The design is signed off. One `make -j signoff RELEASE=1` from a fresh clone
of commit `b36f95a`, with an empty build folder and nothing beside it until
its last checks (run M3, [runs/signoff_m3.rst](runs/signoff_m3.rst)), built both
revisions at both levels and ended with `SIGNOFF PASS` on all four sign-off
configurations under the release bars (`signoff run --release`), and every
one of the project's own checks passed: scan shift through every chain and
flat timing across the hierarchy on both revisions' layouts, the floorplan
check of all four layouts, and the reset, ring depth and lock counter
checks. `signoff/pending` is empty. That commit is release 1.0 (see
"Release 1.0" below); the commits after it change records and documents,
and mend the run summary script, which no build or check calls.

M3 rebuilt revision A's partition equal to E11 (the final database and the
three Liberty views have E11's MD5), revision B's partition equal to X3,
and both tops with T17's and XT2's final DEF, byte for byte; the picture
above, drawn from M3's final top, equals T17's. So the figures below are
M3's: each row's run column names M3 and the earlier run that first
produced the same figure, whose record explains it. The sign-off figures
(setup, hold, clock arrival, utilization, outlines, IR drop, SLVT, coverage,
mutants) are those of M3's four reports; the flat timing figures are those
of M3's own check.

The partition is E11 ([runs/amt_port_pass7.rst](runs/amt_port_pass7.rst)),
rebuilt from the clock tree of the third closure pass (P10 and C12,
[runs/amt_port_pass6.rst](runs/amt_port_pass6.rst)) with hold repaired at
global route by a margin for each class of endpoint, taken from that class's
own estimate error. The global-route stage added 599 hold buffers where E10's
single 30 ps margin had added 11,980, the routed repair changed 162 cells and
was routed incrementally, and the last-fix stage moved 13 clock buffers to a
slower flavour for the port registers. The top is T17
([runs/amt_top_pass5.rst](runs/amt_top_pass5.rst)), built from synthesis on
E11's views with the column's `scan_en` tap of T16
([runs/amt_top_pass4.rst](runs/amt_top_pass4.rst)). Revision B is the ECO
round on E11 (X3, 27 cells changed) and revision A's top finished on its
views (XT2). Every figure rests on the typical-only SRAM model.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz | partition: +6.7 ps; top: +0.9 ps (+0.8 ps in the flow's final stage); flat across the hierarchy: +0.9 ps (all extracted); the same in revision B | M3 (first E11, S6, T17, ST17, F2) |
| Hold at FF | met | partition: +1.9 ps in both modes (port paths +15.1 ps); top: +16.4 ps; flat: +1.9 ps in both modes, with the common clock path's pessimism removed; the same in revision B | M3 (first E11, S6, T17, ST17, F2) |
| Port registers, clock arrival | within 30 ps of their mean | flat across all eight partitions: 1,360 registers within 16.7 ps (SS) and 13.6 ps (FF) of their mean; each partition within 39.7 ps of its own (sign-off's 50 ps) | M3 (first F2, S6) |
| Sample rate | 100% | 100% | bench `workload` |
| Lane revisit | 20 cycles | 20 cycles | bench `workload` |
| Dropped blocks | 0 | 0 | bench `workload` |
| Status latency | within 5 cycles | 3 cycles, every beat checked | bench, all runs |
| Bench mutants | 85% and 70% | top: 100% and 85%; partition: 93.3% and 100% (`a12f855`); sign-off's mutant check passes in M3 with the same figures, at both levels and in both revisions | m4-amt_top, m4-amt_port, M3 ([runs/mutants.rst](runs/mutants.rst)) |
| Coverage | 90% of lines and branches | top: 99.9% and 98.9%; partition: 99.9% and 98.7% (`a12f855`; M3 the same) | b3-amt_top, b3-amt_port, M3 |
| SLVT share | at most 25% | 11.2% of partition cells, none in the top | M3 (first E11, T17) |
| Utilization, partition | 53% | 51.8% routed | M3 (first E11, S6) |
| Utilization, top's column | 53% | 51.7% routed (39.1% placed) | M3 (first T17) |
| Plain channels | at most 12 um | 4.36 um | M3 (first T17) |
| Outline | about 8:1 | 1,348.1 x 171.5 um, 7.86:1, 231,124 um2 (at most 231,200) | M3 (first T17) |
| Partition layers | M1 to M5 | M1 to M5 | M3 (first E11) |
| Outline, partition | 26,500 um2 at most (at 53%) | 162.97 x 162.54 um, 26,489 um2 | M3 (first E11, S6) |
| Static IR drop | 3% per rail, shared as 1% partition and 2% top | partition: 0.25%; top: 0.80% | M3 (first S6, ST17) |
| Partition cells | about 22,000 | 59,803 routed (REF_DEPTH 16) | M3 (first E11) |
| Revision B ECO | at most 200 cells added or moved; grid and clock tree frozen | 27 cells changed (24 added, 3 removed), no clock or supply wire changed, no new flop; +6.7 ps setup and +1.9 ps hold extracted, as E11 | M3 (first X3, SB2, [runs/amt_port_revb_eco.rst](runs/amt_port_revb_eco.rst)) |

RTL freeze: the RTL is frozen at commit `1744179`. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The stamper
has changed twice since, at `ffd94dd` for the failing bench run `skew_burst`
([runs/skew_burst.rst](runs/skew_burst.rst)) and at `4b0bac4` for the failing
bench run `ref_loss`
([runs/stamper_boundaries.rst](runs/stamper_boundaries.rst)). The second
closure pass's layout (P9 to E8, S4) has both, the closure pass's (P7 to E5,
S3) the first only, and the earlier runs (E4, S1, T4, V1, M1) neither. The final outlines that 53% utilization gives
are in the design plan, "Final outlines at 53%".

## Layout

| Level | Picture | Record |
| --- | --- | --- |
| `amt_port` | [runs/amt_port_placed.png](runs/amt_port_placed.png), routed E11: [runs/amt_port_routed.png](runs/amt_port_routed.png) | [runs/amt_port_placement.rst](runs/amt_port_placement.rst), [runs/amt_port_cts.rst](runs/amt_port_cts.rst), [runs/amt_port_route.rst](runs/amt_port_route.rst), [runs/amt_port_pass2.rst](runs/amt_port_pass2.rst), [runs/amt_port_pass3.rst](runs/amt_port_pass3.rst), [runs/amt_port_pass5.rst](runs/amt_port_pass5.rst), [runs/amt_port_pass6.rst](runs/amt_port_pass6.rst), [runs/amt_port_pass7.rst](runs/amt_port_pass7.rst), [runs/signoff_amt_port_s4.rst](runs/signoff_amt_port_s4.rst), [runs/signoff_amt_port_s1.rst](runs/signoff_amt_port_s1.rst) |
| `amt_top` | [runs/amt_top_placed.png](runs/amt_top_placed.png), routed T17 (E11's views): [runs/amt_top_routed.png](runs/amt_top_routed.png), [its south-west corner](runs/amt_top_routed_west.png) | [runs/amt_top_placement.rst](runs/amt_top_placement.rst), [runs/amt_top_route.rst](runs/amt_top_route.rst), [runs/amt_top_grid.rst](runs/amt_top_grid.rst), [runs/amt_top_pass3.rst](runs/amt_top_pass3.rst), [runs/amt_top_pass4.rst](runs/amt_top_pass4.rst), [runs/amt_top_pass5.rst](runs/amt_top_pass5.rst) |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench and the SRAM model with a plain write |
| `model/` | Reference model of one port (Python) |
| `tests/` | Model tests and the test inputs (`tests/cases/`) |
| `flow/` | ORFS synthesis settings, constraints by mode, and the OpenROAD stages of each level |
| `scripts/` | The project's own checks: floorplan and SLVT share, scan shift simulation, reset without unknowns, flat timing and port-register arrival, the ring depth's guard, the lock counters' saturation, each lane's histogram base, overflow and out-of-span counters, and the load rates of port 0's registers and SRAMs over the workload |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for sign-off |
| `doc/` | The plan, the interface specification, integration notes and the design review |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog,
KLayout, `xvfb-run` for the layout pictures, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

The landing checks, which CI runs:

    make ci

They run the model's tests, the three RTL checks that sign-off does not make
(`make check-ref-depth`, which elaborates the partition at each ring depth,
`make check-lock-counters`, a partition bench that loads the lock error
counters near their limit, and `make check-lane-runs`, a partition bench that
reads every lane's histogram base, overflow counter and out-of-span counter
over four runs whose skews differ), `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench` on the partition, the partition flow
through detailed placement with its early sign-off and the floorplan check,
and the top through placement on the placed partition's views with its early
sign-off and check.

The bench (`tb/amt_tb.sv`) runs one test (`+test=NAME +seed=N`) or several in
turn (`+tests=NAME:SEED,NAME:SEED`). Every test starts from both resets and
ends with a `TEST` line that gives its verdict, and the run passes only when
every test has passed. Sign-off allows a bench twelve runs, so the short tests
share runs: `skew_burst` and `ref_loss`, and `axi_reset` and `increment_writes`,
in every list, and in revision B's also `core_reset`, since that list has the
extra test `edge_bins`.

Sign-off of both revisions at both levels from a clean checkout, with the
release bars (`signoff run --release`) on the four sign-off runs:

    make -j signoff RELEASE=1

It builds revision A's partition to GDS and its views, revision B's
partition as the ECO on it (`make port-eco-revb`), revision A's top on its
partition views, and revision B's top as revision A's repaired top finished
on revision B's partition views (`build/revb/amt_top`). It runs
`signoff run` on the four configurations and the project's own checks: the
floorplan and SLVT check (`scripts/check_floorplan.tcl`), the scan shift
simulation through every chain (`make check-scan-amt_port`,
`check-scan-amt_top`) and flat timing across the hierarchy with the port
registers' clock arrival (`check-flat-timing`) on each revision's layouts,
and the four-state reset simulation (`check-reset-x`) and the two RTL checks
above once, on revision A's RTL. It fails on any failure that
`signoff/pending` does not list. The steps run in four lanes at fixed thread
counts, at most 13 threads at once, and each is logged in
`build/signoff-steps`; a step whose inputs failed is not run and counts as
failed, while every other step still runs. The integration notes give the
lanes and the outputs. From a clean checkout it took 5 hours 11 minutes on this machine
in run M3 ([runs/signoff_m3.rst](runs/signoff_m3.rst)), with the partition
flow 78 minutes at 8 threads, the top flow 87 minutes at 4 threads and each
top's sign-off run under the release bars about 87 minutes. Three earlier
attempts (M2a to M2c, [runs/signoff_m2.rst](runs/signoff_m2.rst)) found a
fault of the graph (revision B's top step) and a random failure of the scan
check's build, both mended before M3.
`make signoff-summary SIGNOFF_LOG=LOG`, given the saved output of `make signoff`,
prints each step's times and verdict and the four reports' figures as tables
for the run record (`scripts/signoff_summary.py`).
Single stages: `make
port-synth`, `port-place`, `port-cts`, `port-global-route`, `port-route`
(detailed route), `port-eco` (repair on the extracted routed database and a
second detailed route), `port-final`, `port-views`, `port-final-picture`,
`amt_top-place`, `amt_top-cts`, `amt_top-route`, `amt_top-final`,
`amt_top-views`. Each partition stage runs again only when the content of
one of its inputs changes.

Revision B is chosen by its own targets, which build under `build/revb`:
`make port-eco-revb` runs the ECO round on revision A's final partition and
writes revision B's partition and views, and `make amt_top-revb` and
`amt_top-views-revb` finish revision A's top on those views. The design plan
describes the round under "Revision B", and the integration notes, under
"Revisions", give the make variables that start it from a revision A build
elsewhere. Revision B is signed off with `signoff/amt_port_revb.toml` and
`signoff/amt_top_revb.toml`.


The hand-off views of both revisions at both levels, after `make signoff`:

    make -j handoff

It writes each level's GDS, LEF abstract, gate netlist, Liberty at SS, TT and
FF, SPEF and the SDC of each mode into `build/amt_port/views`,
`build/amt_top/views`, `build/revb/amt_port/views` and
`build/revb/amt_top/views`, each view again when the content of one of its
inputs changes, from the final databases as they stand. It then reads every
view back (`scripts/read_back`) and fails if one does not read or if the
functional SDC's slacks differ from the final stage's. The integration notes
describe the views (run H1, [runs/handoff_h1.rst](runs/handoff_h1.rst)); run H4
wrote and read back the views of both revisions on the release run's build
([runs/signoff_m3.rst](runs/signoff_m3.rst)).

## Release 1.0

Release 1.0 is commit `b36f95a`. Run M3 ([runs/signoff_m3.rst](runs/signoff_m3.rst))
ran `make -j signoff RELEASE=1` on a fresh clone of it with an empty build
folder, from 01:26 to 06:37 on 2026-12-28 (5 hours 11 minutes), and every step passed:

| Level | Revision A | Revision B |
| --- | --- | --- |
| `amt_port` | `SIGNOFF PASS`, 29 passed (`signoff/amt_port.toml`, `--release`) | `SIGNOFF PASS`, 31 passed (`signoff/amt_port_revb.toml`, `--release`) |
| `amt_top` | `SIGNOFF PASS`, 30 passed (`signoff/amt_top.toml`, `--release`) | `SIGNOFF PASS`, 30 passed (`signoff/amt_top_revb.toml`, `--release`) |
| Own checks | floorplan and SLVT (both levels), scan shift (both levels), flat timing: passed | floorplan and SLVT (both levels), scan shift (both levels), flat timing: passed |

The reset, ring depth and lock counter checks passed once, on revision A's
RTL. The checks that sign-off marks not applicable are `frozen` where the
configuration freezes nothing (all but revision B's partition), `antenna` (the kit has no antenna rules), `rebuilt`
(no rebuilt view is listed), `levels` on the partitions and `faults` where
no fault is listed. The hand-off views of both revisions at both levels were
then written and read back on M3's build (H4). The commits after `b36f95a`
change M3's record, the run table, this README and the integration notes,
and mend `scripts/signoff_summary.py`, which printed wrong step times on M3's
log ([runs/own_checks.rst](runs/own_checks.rst)); no build, sign-off run or
check calls that script.

Closed in release 1.0: every target in the table above, both revisions at
both levels, the revision B ECO within its 200-cell limit, the hand-off
views, and the landing checks. Still open, with the best figure and the
runs behind it, is the list under "Open" below.

## Open

No item stands in `signoff/pending`, and release 1.0 passes every target. What remains open are weaknesses and estimates, none a failed check:

- Hold inside the partition is +1.9 ps at FF, by design: paths inside it are
  repaired to 3 ps and port paths to 10 ps. That rests on flat timing
  removing the common clock path's pessimism, which F2 shows (41 ps removed
  on the worst path), and flat hold equals the partition's own.
- Setup margins are thin: +0.9 ps in the top's sign-off (+0.8 ps in the
  flow's final stage; an AXI address input into `request_pending`) and
  +0.9 ps flat (M3, as T17 and F2), with the lane inputs of ports 4 to 7
  next at +3.3 ps.
- Partition clock tree: the port registers reach their mean within 39.7 ps
  at SS (sign-off's limit is 50 ps) only after the last-fix stage moved 13
  clock buffers to a slower flavour, the clock skew is 111.3 ps and the worst
  clock slew 53.6 ps against 60 ps (S6).
- Top `lvs`: the wells item passes only because the top uses the partition's
  LVT tap cell. With RVT taps in the top it reported every partition n-well
  that holds an RVT cell as untied (4,392), though each holds one of the
  partition's own taps; why is not known.
- Top `equiv` and `rtl`: on T13's database both pass, and sign-off said that
  nothing fails under their `tool:` rows, which were removed. Sign-off 1.6d
  compares the top only with `scan_en` at 0 and leaves the scan outputs out,
  so the 8 partition `scan_in` pins of port 0, which the stitching feeds from
  the top's own chain segment, are no longer compared. The scan shift
  simulation through every chain (`make check-scan-amt_top`) covers them and
  passes on T17 and in M3 for both revisions. Both checks pass on T17
  (ST17) and in M3.
- Mutants: the top's survivors are 104 (a redundant term), 110 (the
  `MARKER_ERRORS` saturation, which `make check-lock-counters` covers outside
  sign-off) and 112 (equivalent given the SRAM's model). The partition's are
  5 (equivalent, since every BIP window holds an even number of blocks) and
  14 (the same outcome, with a write's answer one cycle later). The bench run
  `increment_writes` now catches 95, a software access that meets a histogram
  write-back and is served a cycle late. The reasons are in
  [runs/mutants.rst](runs/mutants.rst). In M3 sign-off's mutant check gave
  the same figures and survivors in both revisions: the tops 100% and 85%
  (survivors 104, 110, 112), the partitions 93.3% and 100% (survivors 5 and
  14).
- Bench time: the readbacks that swept every lane of every port now read
  all lanes of ports 0 and 7 and every third lane of ports 1 to 6. Revision
  A's lists take 29.0 s and 29.4 s on this machine (runs b3-amt_port and
  b3-amt_top), and revision B's 35.9 s and 33.7 s (b3-amt_port_revb and
  b3-amt_top_revb), down from 42 s. Under a heavier load revision B's port
  list took up to 39.8 s (b4-amt_port_revb), so it is at the 40 s that
  sign-off asks for and above the 30 s aimed at for a slower machine,
  mostly because `edge_bins` needs 78,050 edges
  ([runs/mutants.rst](runs/mutants.rst), "Bench time"). In M3, with the
  other lanes' builds beside them, sign-off timed the lists at 24.6 s and
  27.3 s (revision A's partition and top) and 37.3 s and 36.5 s (revision
  B's).
- Sign-off's design rule check reads a random sample of each die's windows,
  which it draws itself (`--seed` draws others): 58 of the partition's 289
  and 486 of the top's 2,430 in M3, so a fault in an unread window would
  not be seen. The SRAM has no layout in the kit and is read as its LEF
  pins.
- Not mended, since each would change a stage's inputs after the release
  run: revision B's top finishing stage takes its input through a link
  (`12_fix.odb`) that `flow/revb.mk` makes, where a variable would be
  plainer; `signoff/amt_top_revb.toml` repeats most of
  `signoff/amt_top.toml`; the partition flow's `scan_enable_slew_line` walks
  `scan_en`'s tree three times; revision B's RTL stamp is keyed on file dates, not content.
- The integration notes' figures for the clock arrivals at the partition
  pins and the Liberty views' clock path come from the earlier builds T4,
  E4 and H1, as each section says; they were not measured again on the
  release build.
- The partition is 59,803 cells (E11) against the estimate of 22,000; the
  plan explains the difference. The locked planned sizes (44,000 and 20,000
  cells) are twice the requirements' estimates; both levels pass the size
  check against them.
