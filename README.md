# Sugilite-AMT

Sugilite-AMT is the alignment-marker skew tracker of an eight-port 100GBASE-R
PCS analyzer. For each port it locks to the alignment markers of 20 virtual
lanes on two block buses, stamps every block with its arrival cycle and
measures each lane's skew against a reference lane. Software reads run and
interval statistics, a 128-bin histogram per lane and a ring of drift records
through an AXI4-Lite slave. The block is a row of eight hardened port
partitions (`amt_port`) and a small top (`amt_top`), built in ASAP7 for
1.0 GHz at the slow corner. Revisions A and B differ only in how a port
counts a sample outside its histogram's range.

![The routed top of the release run M3, the same layout as T17](runs/amt_top_routed.png)

## Results

Both revisions are signed off at both levels by the release run M3, which
rebuilt E11, X3, T17 and XT2 with the same partition databases and top DEF.
Each figure below is M3's, and the run in brackets first produced it. The
rebuild M4 gave the same layouts and figures; the mutant row is M4's, since
sign-off's verdict on one mutant changes between runs.
Revision B gives revision A's timing figures. Every figure rests on the
typical-only SRAM model, so it is an estimate. The
[Release 1.0 notes](runs/release_notes.rst) give the detail and the
repository's folders, and the [run table](runs/README.rst) indexes every run,
record and layout picture.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS | 1.0 GHz | +6.7 ps partition, +0.9 ps top (+0.8 ps in the flow), +0.9 ps flat, all extracted | [M3](runs/signoff_m3.rst) (E11, T17, F2) |
| Hold at FF | met | +1.9 ps partition and flat in both modes (port paths +15.1 ps), +16.4 ps top | [M3](runs/signoff_m3.rst) (E11, T17, F2) |
| Port register clock arrival | within 30 ps of the mean | 16.7 ps at SS and 13.6 ps at FF over 1,360 registers flat, 39.7 ps in a partition (sign-off's 50 ps) | [M3](runs/signoff_m3.rst) (F2, S6) |
| Sample rate, lane revisit, dropped blocks | 100%, 20 cycles, 0 | 100%, 20 cycles, 0 | bench `workload` |
| Status latency | within 5 cycles | 3 cycles, every beat checked | bench, every run |
| Bench mutants | 85% and 70% | top 100% and 85% (revision A), 100% and 90% (revision B, mutant 104 set aside); partition 93.3% and 100% (both) | [M4](runs/mutants.rst#mutant-104-between-runs) |
| Coverage, lines and branches | 90% | 99.9% and 98.9% top, 99.9% and 98.7% partition | M3 ([b3-amt_top, b3-amt_port](runs/mutants.rst#bench-time)) |
| SLVT share | at most 25% | 11.2% of partition cells, none in the top | M3 (E11, T17) |
| Utilization | 53% | routed, 51.8% partition and 51.7% top's column (39.1% placed) | M3 ([E11](runs/amt_port_pass7.rst), [T17](runs/amt_top_pass5.rst)) |
| Plain channels | at most 12 um | 4.36 um | M3 (T17) |
| Outline | about 8:1 | 1,348.1 x 171.5 um, 7.86:1, 231,124 um2 (at most 231,200) | M3 (T17) |
| Outline, partition | at most 26,500 um2 (53%) | 162.97 x 162.54 um, 26,489 um2 | M3 (E11) |
| Partition layers | M1 to M5 | M1 to M5 | M3 (E11) |
| Static IR drop | 3%, shared as 1% partition and 2% top | 0.25% partition, 0.80% top | M3 (S6, ST17) |
| Partition cells | about 22,000 | 59,803 routed (`REF_DEPTH` 16) | M3 (E11) |
| Revision B ECO | at most 200 cells | 27 changed (24 added, 3 removed), no new flop, no clock or supply wire changed | M3 ([X3](runs/amt_port_revb_eco.rst)) |

## Building and sign-off

The landing checks, which CI runs, are the model's tests, the RTL checks that
sign-off does not make, sign-off's lock, design and bench checks (with
coverage and mutants on the top), and both flows through placement with their
early sign-off and floorplan check:

    make ci

Sign-off of both revisions at both levels from a clean checkout builds every
layout to GDS, runs `signoff run` with the release bars on the four
configurations and then the project's own checks. It fails on any failure
that `signoff/pending` does not list. It took 5 hours 11 minutes in M3 and
4 hours 42 minutes in M4, on a newer machine with other work beside it:

    make -j signoff RELEASE=1

After sign-off, the hand-off views (GDS, LEF, netlist, Liberty, SPEF and SDC
of both revisions at both levels) are written from the final databases and
read back:

    make -j handoff

The [integration notes](doc/integration.rst) give the lanes and outputs under
"Rebuilding from a clean checkout", the views under "Hand-off views" and
revision B's make variables under "Revisions". The
[Release 1.0 notes](runs/release_notes.rst) list the single-stage targets and
the bench's test lists.

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog,
KLayout, `xvfb-run` for the layout pictures, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Releases

Release 1.0 is commit `b36f95a`. Run M3 ([record](runs/signoff_m3.rst))
built it with `make -j signoff RELEASE=1` and ended with `SIGNOFF PASS` under
the release bars on all four configurations. Every one of the project's own
checks passed.

| Level | Revision A | Revision B |
| --- | --- | --- |
| `amt_port` | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 31 passed |
| `amt_top` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed |

Release 1.0.1 is commit `1d21b5a`. It changes documents and scripts only
and leaves release 1.0's layouts and sign-off results unchanged. Run M4 rebuilt the release design on
this machine from a clean clone of `6671f88` ([record](runs/signoff_m4.rst)),
ended with `SIGNOFF PASS` under the release bars on all four configurations
with the same counts, passed every own check and gave the same routed
partitions and tops. Its integration notes took their figures from it and
from its hand-off views (H5).

Release 1.1 puts the partition's registers and SRAMs behind clock gates to
cut its power. Main's head carries its RTL, flows and records, and builds
release 1.1's design, not release 1.0's: release 1.0 and 1.0.1 build from
their commits. Run M10 ([record](runs/signoff_m10.rst)), `make -j signoff
RELEASE=1` at `788fda0`, signed off both revisions at both levels under the
release bars, and every one of the project's own checks passed. M10 ran in
the build folder of run M9 ([record](runs/signoff_m9.rst)), a clean
checkout of `0b1a4f6`, and redid only the steps whose inputs had changed: the
partitions are M9's (equal to M7's to the last digit), the tops were built
afresh. No single run has built release 1.1 from an empty build folder, so it
has no release commit yet and the results table above stays release 1.0's.
[runs/power_baseline.rst](runs/power_baseline.rst) gives release 1.0's
partition power by cell class and register group (`make power-breakdown`)
and the registers' load rates (`make load-rates`), which chose the gates.
[runs/amt_port_gated.rst](runs/amt_port_gated.rst) records the partition's
clock tree with the gates (runs K1 to K11) and
[runs/signoff_m5.rst](runs/signoff_m5.rst) the sign-off run M5 at `617bab4`.

Main's head also repairs four faults of the RTL: the drift record and the
lock error counters at a run start that ends a run, `INTERVAL_NUMBER` after a
stop on an interval's last visit, and the AXI slave's ready around a core
reset. The bench has a test of each (`start_drift`, `start_counters`,
`stop_interval`, `reset_accept`) that fails on the RTL before the repair, and
the reference model follows the same rules. For the last one the core reset
now acts two cycles after its synchronizer's output, and the slave raises no
ready once it sees that output, as the interface specification's "Resets"
section gives. Power and static drop come from the `workload` run's 1,200
full-rate cycles, with 2 mW added to each SRAM
([power window record](runs/power_window.rst)), and each top names its own
revision's partition run. The partition's clock tree aims its gated branches
and SRAM gates at the free tree
([runs/amt_port_repairs.rst](runs/amt_port_repairs.rst), runs L1 to L6), and
its repair stage moves register clock pins that miss sign-off's 60 ps of
slew at TT. The top's global routes assign layers resistance-aware, which
keeps the H-tree's last level off M2.

The bench's test `interval_count` came after M10. It holds every lane of every
port at one sample per visit for 32,840 visits in one interval, so that bit 15
of `INT_COUNT` is set, and reads the counts and the saturated drift records
([mutants record](runs/mutants.rst#interval-counts-past-32-768), "Interval
counts past 32,768"). M10's bench, gate-level and mutant checks ran on the
lists without it.

The partitions' timing views give each clocked output the late analysis's
arrival, as `write_timing_model` writes it, except the fast views, whose
clock-to-output arcs carry the early analysis's arrival, since hold binds at
FF (plan, "Clock tree"). The top's hand-off views are written the same
way. The figures of release 1.1 below are M10's, and the integration notes
and the top's pin table ([doc/amt_top_pins.csv](doc/amt_top_pins.csv)) come
from M10 and its hand-off views (H7). `runs/signoff.csv` still holds M7's
and M8's rows, since a release run cannot record.

| Figure | Release 1.0 (M3, M4) | Release 1.1 (M10) |
| --- | --- | --- |
| Partition sign-off | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 29 passed |
| Revision B partition sign-off | `SIGNOFF PASS`, 31 passed | `SIGNOFF PASS`, 31 passed |
| Top sign-off, both revisions | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed |
| Partition power at TT | 39.26 mW (SRAMs 19.74 mW), whole `workload` run | 32.77 mW (SRAMs 20.50 mW, 2 mW added to each), full-rate window |
| Top power at TT | 314 mW | 263.8 mW (partitions 262.2 mW), full-rate window |
| Static drop, partition and top | 0.25%, 0.80% | 0.42%, 0.74% |
| Partition cells, synthesized and placed | 59,489 and 59,803 | 55,035 and 59,317 |
| Partition outline | 26,489 um2, 51.8% used | 160.92 x 160.38 um, 25,808 um2, 52.95% used |
| Top outline | 1,348.1 x 171.5 um | 1,331.9 x 169.3 um, 225,479 um2 |
| Setup at SS (partition, top, flat) | +6.7 ps, +0.9 ps, +0.9 ps | +9.8 ps, +29.7 ps, +4.6 ps (revision B +4.1 ps) |
| Hold at FF (partition, top, flat) | +1.9 ps, +16.4 ps, +1.9 ps | +9.0 ps, +14.0 ps, +4.0 ps (revision B +3.6 ps) |
| Port registers from the mean | 39.7 ps partition, 16.7 ps flat at SS | 43.2 ps partition, 19.2 ps flat at SS |
| Partition register clock slew at TT (sign-off's 60 ps) | | 56.7 ps |
| Revision B ECO | 27 cells | 38 cells (32 added, 5 removed, 1 resized), setup +9.3 ps, hold +8.1 ps |
| Mutants, all and control | top 100% and 85%, partition 93.3% and 100% | top 100% and 100%, partition 96.7% and 95% (both revisions) |

## Open

`signoff/pending` is empty. Release 1.1 is open on these items:

- No single `make -j signoff RELEASE=1` has built release 1.1 from an empty build folder. M10 reused M9's partitions, which M9 had built from a clean checkout of `0b1a4f6` (3 hours 5 minutes to the final database); the partition's flow has not changed since, and M10 redid everything whose inputs had.
- The slow and typical views keep the late analysis's clock-to-output arcs, which stand up to 32.5 ps (SS) and 22.8 ps (TT) after the early arrivals at the partitions' outputs, and up to 46.9 ps and 31.9 ps at the top's (H7). A hold check on those views at SS or TT reads that much optimistic; the top's sign-off does so at SS (+59.0 ps) and TT (+34.5 ps), flat timing judges SS but not TT, and the integration notes give the chip the margins. The fast views carry the early arrivals, so setup at FF on the views reads up to 17.6 ps optimistic at the partitions' outputs, which flat timing judges.
- The shift moves each fast clock-to-output table by one offset: its load dependence and its transition tables stay those of the late analysis.
- Survivors 6 and 105 of the partition's mutants are argued equivalent, and that argument was checked on every run of the bench, not proved. `write_answers`, which kills 16, rests on an answer-latency rule of the interface specification ("Histograms") that was written after the mutant's behaviour was seen ([mutants record](runs/mutants.rst#both-draws-on-the-merged-bench), "Both draws on the merged bench").
- At the top the partitions' clk pins spread 18.3 ps on extracted wires (ports 2 and 3 latest).
- The bench's runs take 131 s in all (run `n1-amt_top`, against 33 s without `interval_count`), 99 s of it the run that holds that test, and 130 s to 139 s in the four configurations of `.ci/run` on a clean checkout of `77a2d55` (1,962 s in all), against sign-off's advised 40 s; the bench check passes. In M10's sign-off runs the lists without it took 63 to 97 s.
- No test reaches the saturation of `INT_COUNT` at 65,535 or of `SAMPLES` at 2^32 - 1, which need 1,310,700 and about 86 billion visits; sign-off's coverage leaves those two branches of `amt_sampler.sv` and the default of `marker_code` unreached (99.31% of branches, run `n1-amt_top`).
- The clock-tree stage resizes the RTL's `ICGx1` gates to `ICGx2` and `ICGx4` in LVT.
- The partition's worst register clock pin at TT is 56.7 ps, 3.3 ps under sign-off's 60 ps, on a lane leaf of the sampler that the repair stage's 58 ps threshold leaves alone.
- The top's route stage still sees `scan_en_north_0` detoured on its global route; the repair stage takes the net's guides back (627.6 um to 101.5 um in M10).
- The integration notes' scan chain lengths were read on M8's top; M10's scan shift check passed on its own top, but the lengths were not read again.

Release 1.0's own weaknesses and estimates, which its commit keeps:

- Partition hold is +1.9 ps at FF by design, which rests on flat timing removing the common clock path's pessimism ([hold margins record](runs/amt_port_pass7.rst#margins), "Margins").
- Setup has +0.9 ps to spare in the top and flat, with the lane inputs of ports 4 to 7 next ([top on E11's views](runs/amt_top_pass5.rst#the-build), "The build").
- Partition port registers meet 39.7 ps of their mean only after 13 clock-buffer swaps ([third closure pass](runs/amt_port_pass6.rst#the-last-fix-stage), "The last-fix stage").
- The top's `lvs` wells item passes only with the partition's LVT tap cell ([top grid record](runs/amt_top_grid.rst#wells), "Wells").
- Sign-off's top `equiv` and `rtl` leave port 0's scan inputs out, which the scan shift check covers ([release notes](runs/release_notes.rst#open-items), "Open items").
- Three mutants survive in revision A's top (two in revision B's, where sign-off set 104 aside in M4) and two in the partition, each answered ([mutants record](runs/mutants.rst#survivors-and-their-answers), "Survivors and their answers", and "Mutant 104 between runs").
- Revision B's partition bench list took up to 39.8 s against sign-off's 40 s ([mutants record](runs/mutants.rst#bench-time), "Bench time").
- Sign-off's DRC reads a random sample of windows, and the SRAMs only as LEF pins ([M3's record](runs/signoff_m3.rst#the-step-times), "The step times").
- Four script weaknesses were left so that no stage's inputs change after M3 ([release notes](runs/release_notes.rst#open-items), "Open items").
- The partition is 59,803 cells against the estimate of 22,000 ([design plan](doc/plan.rst#sizes), "Sizes").
