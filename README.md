# Sugilite-AMT

Sugilite-AMT is the alignment-marker skew tracker of an eight-port 100GBASE-R
PCS analyzer. For each port it locks to the alignment markers of 20 virtual
lanes on two block buses, stamps every block with its arrival cycle, and
measures each lane's skew against a reference lane: run and interval
statistics, a 128-bin histogram per lane and a ring of drift records, read
through an AXI4-Lite slave. The block is eight hardened port partitions
(`amt_port`) in one row and a small top (`amt_top`), built in ASAP7 for
1.0 GHz at the slow corner.

![The routed top, run T17](runs/amt_top_routed.png)

The figures below are those of the runs that each row names; the run table in
[runs/README.rst](runs/README.rst) gives each run's commit, and every run named
here was made with the flow scripts and sign-off configurations as they
stand at commit `ba6ef2e`; the commits since change no flow stage or
configuration, only the `make signoff` graph, the scan check's C++ build and
the records. Both revisions pass `signoff run` at both levels on the
present builds (S6 and ST17 for revision A, SB2 and STB1 for revision B), and
flat timing across the hierarchy passes in both modes (F2). The design is
**not yet signed off**, because the requirements ask for one `make signoff`
from a clean checkout that passes at every level, and no such run has yet
reached its verdict (M2a to M2c, under "Open"). `signoff/pending` is empty.
The landing checks passed on a clean checkout at `23a5f70`; the commits
after it change the `make signoff` graph, which they do not run, add the
script that summarises a `make signoff` run for its record, and change records.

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
| Core clock, setup at SS | 1.0 GHz | partition: +6.7 ps; top: +0.8 ps; flat across the hierarchy: +0.9 ps (all extracted) | E11, S6, T17, ST17, F2 |
| Hold at FF | met | partition: +1.9 ps in both modes (port paths +15.1 ps); top: +16.4 ps; flat: +1.9 ps in both modes, with the common clock path's pessimism removed | E11, S6, T17, ST17, F2 |
| Port registers, clock arrival | within 30 ps of their mean | flat across all eight partitions: 1,360 registers within 16.7 ps (SS) and 13.6 ps (FF) of their mean; each partition within 39.7 ps of its own (sign-off's 50 ps) | F2, S6 |
| Sample rate | 100% | 100% | bench `workload` |
| Lane revisit | 20 cycles | 20 cycles | bench `workload` |
| Dropped blocks | 0 | 0 | bench `workload` |
| Status latency | within 5 cycles | 3 cycles, every beat checked | bench, all runs |
| Bench mutants | 85% and 70% | top: 100% and 85%; partition: 93.3% and 100% (`a12f855`); sign-off's mutant check passes in ST17 and S6 | m4-amt_top, m4-amt_port ([runs/mutants.rst](runs/mutants.rst)) |
| Coverage | 90% of lines and branches | top: 99.9% and 98.9%; partition: 99.9% and 98.7% (`a12f855`) | b3-amt_top, b3-amt_port |
| SLVT share | at most 25% | 11.2% of partition cells, none in the top | E11, T17 |
| Utilization, partition | 53% | 51.8% routed | E11, S6 |
| Utilization, top's column | 53% | 51.7% routed (39.1% placed) | T17 |
| Plain channels | at most 12 um | 4.36 um | T17 |
| Outline | about 8:1 | 1,348.1 x 171.5 um, 7.86:1, 231,124 um2 (at most 231,200) | T17 |
| Partition layers | M1 to M5 | M1 to M5 | E11 |
| Outline, partition | 26,500 um2 at most (at 53%) | 162.97 x 162.54 um, 26,489 um2 | E11, S6 |
| Static IR drop | 3% per rail, shared as 1% partition and 2% top | partition: 0.25%; top: 0.80% | S6, ST17 |
| Partition cells | about 22,000 | 59,803 routed (REF_DEPTH 16) | E11 |
| Revision B ECO | at most 200 cells added or moved; grid and clock tree frozen | 27 cells changed (24 added, 3 removed), no clock or supply wire changed, no new flop; +6.7 ps setup and +1.9 ps hold extracted, as E11 | X3, SB2 ([runs/amt_port_revb_eco.rst](runs/amt_port_revb_eco.rst)) |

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
| `scripts/` | The project's own checks: floorplan and SLVT share, scan shift simulation, reset without unknowns, flat timing and port-register arrival, the ring depth's guard and the lock counters' saturation |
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

They run the model's tests, the two RTL checks that sign-off does not make
(`make check-ref-depth`, which elaborates the partition at each ring depth, and
`make check-lock-counters`, a partition bench that loads the lock error
counters near their limit), `signoff run --only lock,design,bench,coverage,mutants`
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
lanes and the outputs. Three runs from a clean checkout (M2a to M2c,
[runs/signoff_m2.rst](runs/signoff_m2.rst)) found a fault of the graph
(revision B's top step) and a random failure of the scan check's build, both
mended, and were stopped before the verdict; every step has passed at least
once on such a build except revision A's top sign-off, scan shift and flat
timing, which passed on T17 (ST17, F2). The one full run so far (M1,
[runs/signoff_m1.rst](runs/signoff_m1.rst)) used the earlier, sequential
target on revision A alone, found the partition's and the top's stages up to
date and took the time given there for the two sign-off runs and the own
checks; a rebuild from a clean checkout adds the partition flow (71 minutes
in M2a at 8 threads) and the top flow (66 minutes in M2a at 4 threads).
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
describe the views (run H1, [runs/handoff_h1.rst](runs/handoff_h1.rst)).

## Open

No item stands in `signoff/pending`. What remains open:

- The release run: one `make signoff` of both revisions at both levels from
  a clean checkout has not yet reached its verdict. Three attempts (M2a to
  M2c, [runs/signoff_m2.rst](runs/signoff_m2.rst)) rebuilt revision A's
  partition and revision B's ECO from a clean clone equal, file for file, to
  E11 and X3, and the top with T17's figures; revision A's partition passed
  `signoff run` in M2a and M2c and revision B's partition and top passed on
  M2a's build. M2a stopped on a fault of the graph, M2b was stopped for a
  random failure of the scan check's build (both mended), and M2c, slowed by
  runs beside it, was stopped in the top's build at the end of the working
  period. The design is therefore not signed off by one clean run, release
  1.0 is not named, and `signoff run --release` has not completed on any
  configuration. A clean run takes about 3 hours 40 minutes with nothing
  beside it (`make -j signoff RELEASE=1`, which also applies the release
  bars).
- Hold inside the partition is +1.9 ps at FF, by design: paths inside it are
  repaired to 3 ps and port paths to 10 ps. That rests on flat timing
  removing the common clock path's pessimism, which F2 shows (41 ps removed
  on the worst path), and flat hold equals the partition's own.
- Setup margins are thin: +0.8 ps in the top (an AXI address input into
  `request_pending`) and +0.9 ps flat, with the lane inputs of ports 4 to 7
  next at +3.3 ps.
- Partition clock tree: the port registers reach their mean within 39.7 ps
  at SS (sign-off's limit is 50 ps) only after the last-fix stage moved 13
  clock buffers to a slower flavour, the clock skew is 111.3 ps and the worst
  clock slew 53.6 ps against 60 ps (S6).
- The scan shift simulation passes on E11, on revision B's partition (X3)
  and on T17 (9 chains), and has not run on revision B's top, whose netlist
  and chains are revision A's.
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
  passes on T17. Both checks pass on T17 (ST17).
- Mutants: the top's survivors are 104 (a redundant term), 110 (the
  `MARKER_ERRORS` saturation, which `make check-lock-counters` covers outside
  sign-off) and 112 (equivalent given the SRAM's model). The partition's are
  5 (equivalent, since every BIP window holds an even number of blocks) and
  14 (the same outcome, with a write's answer one cycle later). The bench run
  `increment_writes` now catches 95, a software access that meets a histogram
  write-back and is served a cycle late. The reasons are in
  [runs/mutants.rst](runs/mutants.rst). Revision B's top caught 30 of 30
  and 17 of 20 with the same three survivors before the readbacks were
  shortened (m3-amt_top_revb), and its partition catches 28 of 30 and 20 of
  20 with survivors 5 and 14 on the shorter ones (m4-amt_port_revb).
- Bench time: the readbacks that swept every lane of every port now read
  all lanes of ports 0 and 7 and every third lane of ports 1 to 6. Revision
  A's lists take 29.0 s and 29.4 s on this machine (runs b3-amt_port and
  b3-amt_top), and revision B's 35.9 s and 33.7 s (b3-amt_port_revb and
  b3-amt_top_revb), down from 42 s. Under a heavier load revision B's port
  list took up to 39.8 s (b4-amt_port_revb), so it is at the 40 s that
  sign-off asks for and above the 30 s aimed at for a slower machine,
  mostly because `edge_bins` needs 78,050 edges
  ([runs/mutants.rst](runs/mutants.rst), "Bench time").
- The partition is 59,803 cells (E11) against the estimate of 22,000; the
  plan explains the difference. The locked planned sizes (44,000 and 20,000
  cells) are twice the requirements' estimates; both levels pass the size
  check against them.
