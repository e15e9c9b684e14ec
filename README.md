# Csardas-SFD

Csardas-SFD is the stepped-frequency demodulator and range-profile block of a
ground-penetrating radar SoC, in IHP SG13G2 at 120 MHz. Eight receive channels and a
reference channel are demodulated against a shared I/Q reference, accumulated per
dwell and normalized to the reference phasor. Every transmit-receive pair's 128
frequency steps are turned into a 512-bin range profile by a windowed, zero-padded
inverse FFT and streamed on AXI4-Stream. The block is four hardened channel
partitions (`sfd_chan`) around a spine (`sfd_top`) with 20 SRAMs, scan and memory
BIST.

![sfd_top, routed](runs/pictures/sfd_top_signoff_13_small.png)

The signed-off top of release 1.1 (run `signoff-13`, commit `303b68a`), with its four
partitions, two on each side of the spine, and the four FFT SRAMs at the spine's north
and south edges. Release 1.0's routed top is in `runs/pictures/sfd_top_routed.png`
(runs `signoff-2` and `signoff-3`).

## Status

Release 1.0 is signed off, and commit `9741440` rebuilds it with `make signoff`.
Release 1.1, with the reset-domain fix (`rst_n` and `axil_rst_n` now reach every
register that another reset domain samples on a clock edge of that domain; review row
S3, specification, Resets), is signed off at both levels in run `signoff-13`
(`runs/signoff-13.rst`). Its layouts are those of `make signoff` in run `signoff-11`
(partition stages at `ee40fcd`, top flow and ECO at `a01ef1c`, the same partition
inputs), followed by the top's limit stage at `9caa074` (run `signoff-12`, finding
P39) and its hold stage at `303b68a` (finding P40). The sign-off, checks and
`--release` runs of `signoff-13` ran at `303b68a`.

- The partition: SIGNOFF PASS, 29 checks, setup +0.054 ns, hold +0.031 ns, 95.3 mW,
  and `signoff run --release` SIGNOFF PASS, 30 checks.
- The top: SIGNOFF PASS, 30 checks: setup +0.411 ns at slow, hold +0.018 ns (slow,
  `scan_in[18]` to a window register's scan input), no pin over its slew, load or
  fanout limit (worst slew 0.263 ns against 0.595 ns), DRC, LVS and antennas clean,
  505.4 mW (BIST) and 498.7 mW (sweep), drop at most 0.733%. `signoff run --release`:
  SIGNOFF PASS, 31 checks.
- The project checks on that layout pass: scan shift through all 20 chains, chains
  and lockup latches, scan wiring 4.44% routed, four-state, floorplan (54.9% of the
  top region), TM2.bR (closest wide pair 10.000 um), the drop of both workloads, the
  pin table (the table of `signoff-11` matches this DEF), the clock report and the 46
  hand-off views with their checks, and flat timing of both levels (setup +0.074 ns
  and hold +0.018 ns at slow, hold +0.029 ns at fast; the paths from the synchronized
  reset registers at +3.11 ns of setup).
- `make` at `b4827da` built the limit and hold stages again from `signoff-11`'s ECO
  result: the final DEF, netlist and SDC equal those of `signoff-13` byte for byte.
- Open: no `make signoff` from a clean checkout has run at `303b68a` or later; the
  clean run started at `9caa074` was stopped before its top, and a clean run takes
  about 5 h. The strict antenna probe (the kit's antenna deck with no credit for
  a diode that only a higher metal joins, run outside the flow) finds 40 markers
  in three areas of the spine, at cumulative ratios of 200.07 to 200.48 against 200,
  on the GDS of `signoff-13` as on that of `signoff-12`; the kit's deck and sign-off
  pass them (finding P6). Findings
  P37 (the ECO's antenna rounds leave overflow to the detailed router) and P38 (the
  two-edge window of the synchronized reset assertion) stay as listed. The
  `axil_clk` gate (`u_axil_gate`, `sg13g2_slgcp_1`) drives 239 fF with a 1.5 ns slew at
  slow, within its limit, which adds 1.1 ns of latency to the register bus. The
  hold stage's margin covers an offset between the flow's SDC and sign-off that it
  does not remove (P40). `signoff/pending` holds no item.

Release 1.1 against the specification's targets (release 1.0's figures are in the
targets table further down):

| Target (specification) | Measured, release 1.1 | Run |
| --- | --- | --- |
| 120 MHz at slow, 1.08 V, 125 C, with OCV, all four modes | partition setup +0.054 ns; top setup +0.411 ns in `func` and `mbist`, +4.47 ns in the scan modes | signoff-11, signoff-13 |
| Hold at slow and fast, every mode | partition +0.031 ns; top +0.018 ns (slow); flat across both levels +0.018 ns at slow, +0.029 ns at fast | signoff-11, signoff-13 |
| Slew, load and fanout within Liberty's limits | every pin at both levels, every mode and corner | signoff-11, signoff-13 |
| One profile per 3,000 cycles; one 64-pair sweep per 197,000 | 2,236 cycles; 196,725 cycles | bench `+test=workload` |
| Static IR drop 0.6% in a partition, 1.0% at the top, at the heavier workload | partition 0.103% (BIST, 95.3 mW); top 0.706% and 0.625% (BIST, 505.4 mW), 0.733% and 0.662% (sweep, 498.7 mW) | signoff-13 |
| 20 scan chains within 5% of the longest, lockup latches, scan nets under 5% | top chains of 684 and 685 (99.9%), partition 4 of 440; a latch at each of 32 crossings; top scan wiring 4.44% routed | signoff-13 |
| TopMetal2 wide-line spacing (TM2.bR) | closest pair 10.000 um; DRC and LVS clean at both levels | signoff-13 |
| Utilization about 54% | partition 53.4%, top region 54.9% (band 53.0 to 55.0%), routed | signoff-11, signoff-13 |

Both levels of release 1.0 are signed off by one `make signoff` from a clean checkout (run
`signoff-3`, commit `df59123`, 5 h 13 min from 09:31 to 14:45 UTC on 2026-12-27, with
no stop). Its layouts equal those of run `signoff-2` and Release 1.0: the top's final
DEF is byte for byte the same, and the GDS files differ only in their time stamps.

The partition: its ECO variant passes the full `signoff run signoff/sfd_chan.toml`
with SIGNOFF PASS, 29 checks in every mode and corner, with setup +0.055 ns and hold
+0.032 ns, and `signoff run --release` with SIGNOFF PASS, 30 checks (on the same layout
in run `signoff-2`). Its timing views time the clocked outputs with the wire inside
the partition (finding P19), and the hand-off's Liberty check of them passes at every
corner, within 3.0 ps of the netlist.

The top: `signoff run signoff/sfd_top.toml --record` on its ECO variant gives SIGNOFF
PASS, 30 checks: setup +0.220 ns at slow (the `u_fetch` window read path), hold
+0.019 ns, no pin over its slew, load or fanout limit, DRC and LVS clean, no antenna,
and the register bus port skew 0.163 ns. Its `--release` run passes with 31 checks.
Every project check passes on both final layouts: scan shift through all 20 chains,
chains and lockup latches, four-state, floorplan (54.7% of the top region routed),
TM2.bR (closest wide pair 10.000 um), both workloads' drop, the pin table, and flat
timing of both levels together under the top's hand-off constraints (setup +0.076 ns
at slow, hold +0.037 ns at fast). The clock report puts the top's registers at 2.57 to
2.94 ns at slow and the partitions' at 2.45 to 2.69 ns. The hand-off views of both
levels pass all their checks: every SDC reads back to the sign-off slacks, both LEF
abstracts match their layouts, and both Liberty models are within 3.1 ps of their
netlists' port timing at every corner.

The installed `signoff` is version 1.6d; on the layouts of `signoff-2` it gives SIGNOFF
PASS at both levels with the same figures (`runs/signoff-3.rst`). Still open, as
listed in the review table: finding P23 (a hazard of the view stage's output tables
that no view shows), the 75 tracks of overflow that the repairs after global route
leave to the detailed router, which clears them, and the strict antenna deck, run
once outside the flow, which finds one net inside a partition at a ratio of 200.2
against 200 that the kit's own deck passes (finding P6).

`signoff/pending` holds no open item, and the review table
(`doc/design_review.rst`) lists the findings of the routing and closure passes as P1
to P23. Figures below come from the runs named in the table, recorded in `runs/`;
the sign-off command's main figures of each level's last recorded run are in
`runs/signoff.csv`, which now holds those of run `signoff-11` for the partition and
`signoff-13` for the top (release 1.1). The targets table below gives release 1.0's
signed-off figures; the table under Release 1.1 gives those of release 1.1 beside them.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 120 MHz at slow, 1.08 V, 125 C, with OCV, all four modes | partition: setup +0.055 ns in `func` and `mbist`; top: setup +0.220 ns at slow in `func` and `mbist` (the `u_fetch` window read path), +4.64 ns in the scan modes (sign-off, extracted, ECO variants) | signoff-2, signoff-3 |
| Hold at slow and fast | partition +0.032 ns worst (fast), every mode; top +0.019 ns worst (fast, scan modes), +0.048 ns in `func`; flat across both levels +0.037 ns at fast | signoff-2, signoff-3 |
| SRAM hold with early macro clocks (finding R9) | met at both levels in every mode and corner | signoff-2, signoff-3 |
| Slew, load and fanout within Liberty's limits | every pin within its limits at both levels, every mode and corner (6 load misses at the top in `signoff-1`) | signoff-2, signoff-3 |
| One profile per 3,000 cycles | 2,236 cycles | bench `+test=workload` |
| One 64-pair sweep per 197,000 cycles | 196,666 cycles (196,725 in release 1.1) | bench `+test=workload` |
| Utilization 54% in partitions and top region | partition 55.1% routed (`signoff-1`), top region 54.7% routed, both inside release 1.0's derived band of 53.5 to 57.6% | signoff-2, signoff-3 |
| Plain channels at most 40 um | widest 15.4 um | signoff-1 |
| Static IR drop within 2% per rail at 1.25 x the heavier workload (0.6% in a partition, 1.0% at the top, at the workload's power) | partition: BIST of all 20 SRAMs 99.0 mW, 0.087% (`signoff-1`); top: BIST of all 20 SRAMs 525.6 mW, 0.624% (VDD) and 0.761% (VSS); full-rate sweep 521.3 mW, 0.639% and 0.772% | signoff-2, signoff-3 |
| 20 scan chains within 5% of the longest | partition 4 chains of 519 and 520 flops; top 20 chains of 750 and 751, balance 99.9%, routed | signoff-2, signoff-3 |
| Scan nets under 5% of signal wirelength | partition 1.83% (`chan-route-3`), top 4.60%, routed | signoff-2, signoff-3 |
| Lockup latch at every chain crossing, no shift hold violation | partition: latch before every `scan_out`, shift hold +0.032 ns; top: a latch at each of the 16 crossings and before every `scan_out`, shift hold +0.019 ns | signoff-2, signoff-3 |
| No control output unknown after reset (four-state) | both levels' final netlists pass, `scan_out` gated by `scan_en` | signoff-2, signoff-3 |
| March C- BIST on all 20 SRAMs through the TAP | passes in RTL simulation and in every gate-level run of both levels' synthesized and final netlists | bench `+test=bist`, signoff-1 |
| TopMetal2 lines over 5 um wide at least 5 um apart over 50 um runs (TM2.bR) | closest pair 10.000 um, no violation; sign-off DRC clean, with the grid's links on the 5 nm grid | signoff-2, signoff-3 |
| About 77,000 cells (15,000 a partition, 17,000 top) | 21,866 logic cells a partition (23,478 with buffers and ties, 28,582 placed), 61,441 logic cells of the top's own (80,653 placed), 148,905 in all; the planned sizes were corrected at the first synthesis | signoff-2, signoff-3 |

## Release

Release 1.0 is the block as built and signed off in run `signoff-2`, whose layouts come
from the flow of commits `0d95d3e` to `4b59fcd` (`runs/signoff-2.rst`), and built again,
equal, by one `make signoff` from a clean checkout of `df59123` in run `signoff-3`. Both
levels pass the release bars on the layouts of both runs (`signoff` 1.6d on those of
`signoff-3`):

| Level | `signoff run --release` | Setup, slow | Hold, worst |
| --- | --- | --- | --- |
| `sfd_chan` | SIGNOFF PASS, 30 checks | +0.055 ns | +0.032 ns |
| `sfd_top` | SIGNOFF PASS, 31 checks | +0.220 ns | +0.019 ns |

`make signoff` built the same layouts again from a clean checkout at commit `df59123`
in run `signoff-3` (5 h 13 min, `runs/signoff-3.rst`), with SIGNOFF PASS at both
levels and every project check passing. The hand-off views of both levels (46, with
their manifest) come from `make handoff` in that run, and `signoff/pending` is empty.
A later `make signoff` at commit `9741440`, in a fresh clone with no lock folder beside
it on a second machine of the same kind, built the same layouts again with SIGNOFF PASS
at both levels (run `signoff-4`, `runs/signoff-4.rst`). It took 7 h 07 min, so the wall
time depends on the machine: 5 h 13 min and 7 h 07 min for the same flow.
Open at this release: finding P23 (a hazard of the view stage's output tables that no
view of this release shows), the global-route overflow of 75 tracks that the detailed
router clears, and the strict antenna probe's one net at 200.2 against 200 (finding
P6), as noted in the review table and the run records.

### Release 1.1

Release 1.1 is the block as signed off in run `signoff-13` (`runs/signoff-13.rst`),
whose sign-off and release runs ran at commit `303b68a`:

| Level | `signoff run --release` | Setup, slow | Hold, worst |
| --- | --- | --- | --- |
| `sfd_chan` | SIGNOFF PASS, 30 checks | +0.054 ns | +0.031 ns |
| `sfd_top` | SIGNOFF PASS, 31 checks | +0.411 ns | +0.018 ns |

Release 1.1 keeps every port, register, TAP function and target of release 1.0, and the
release 1.0 testbench and its top-level cases are locked. It takes the area out that
the first synthesis left in (run `area-study-1`):

- The partition's normalizer makes its eight products a dwell iteratively, one 44-bit
  add a cycle over the dump registers in place, 72 steps a word. The partition port's
  `norm_valid` window is now 5 to f - 69 cycles after `dwell_end`, with pulses at least
  74 apart, and a sweep at the shortest dwell takes 196,725 cycles (specification,
  Partition memory).
- The IFFT's Booth trees cover only the live bits of each partial-product row, with L = 7
  and the 46-bit carry-save products kept.
- The window table has one read port, which `fetch` claims while it drains a pair; a
  window read over AXI4-Lite waits for it (interface, Where requests meet).
- Brent-Kung adders and Booth multipliers at both levels, in place of the flow's
  Kogge-Stone adders.
- Outlines derived again with growth by class, the partition's ports held opposite the
  top's hub, and R0 FFT pairs (specification, Cell growth and the utilization band;
  Spine, arms and outline).
- The repairs after the top's global route now reroute where they overflow (run
  `top-grt-1`), and the view stage's tables take each path's own arrival (finding P23).
- Every top scan chain runs as a U through a column of the spine, with each partition
  chain inside its segment and each port pair above its column (run `top-place-4`,
  finding A5).
- The grid over the R0 FFT SRAMs crosses their Metal4 supply pins with Metal5 stripe
  pairs, and the supply taps stand over the SRAM pairs (run `top-grt-2`, finding P25).
- The partition puts the tie cells of constant SRAM inputs beside their pins and keeps
  a setup margin of 0.1 ns in its repairs (run `chan-route-5`, finding P24).

| Figure | Release 1.0 | Release 1.1 | Run |
| --- | --- | --- | --- |
| Logic cells, partition (target 16,000) | 21,866 | 12,785 | area-study-1 |
| Logic cells, top's own (target 50,000) | 61,442 | 45,156 | area-study-1 |
| Flip-flops, partition and top | 2,078 and 6,916 | 1,761 and 6,862 | area-study-1 |
| Partition outline | 1,225.44 x 1,130.22 um (1.385 mm2) | 1,134.24 x 1,065.96 um (1.209 mm2) | chan-place-3 |
| Partition routed: cell area, utilization | 386,360 um2, 55.1% | 281,340 um2, 53.4% | signoff-5, signoff-11 |
| Partition setup at slow, hold, power | +0.055 ns, +0.032 ns, 99.0 mW | +0.054 ns, +0.031 ns, 95.3 mW | signoff-11 |
| Partition scan wiring, routed | 1.83% | 2.51% | signoff-5 |
| Die | 3,561.12 x 2,373.84 um (8.45 mm2) | 3,339.84 x 2,226.42 um (7.436 mm2), R0 FFT pairs | top-place-3, signoff-5 |
| Top scan wiring share (under 5%) | 4.50% placed, 4.60% routed | 4.58% placed (5.37% before the U-shaped chains) | top-place-4, signoff-5 |
| Top detailed route, 12 threads | 1 h 28 min | 28 min (32 min in `signoff-7`, 2 h 02 min with 36 left in `signoff-6` before finding P28) | signoff-3, signoff-8 |
| Sweep at the shortest dwell (limit 197,000) | 196,666 cycles | 196,725 cycles | bench `+test=workload` |
| Profile (limit 3,000) | 2,236 cycles | 2,236 cycles | bench `+test=workload` |
| Top setup, hold, power, drop | see the targets table | setup +0.411 ns, hold +0.018 ns, 505.4 mW (BIST) and 498.7 mW (sweep), drop at most 0.706% (BIST) and 0.733% (sweep) | signoff-13 |
| Top cell area | 1,148,170 um2 | 989,017 um2 | signoff-13 |
| Flat timing of both levels, setup at slow and hold at fast | +0.076 ns, +0.037 ns | +0.074 ns (clear arcs timed too), +0.029 ns (+0.018 ns at slow) | signoff-13 |
| Top routed utilization and scan wiring | 54.7%, 4.60% | 54.9%, 4.44% | signoff-13 |
| `make signoff` wall time | 5 h 13 min (`signoff-3`), 7 h 07 min on a second machine (`signoff-4`) | no clean run of the final flow; the top's flow and ECO took 2 h 30 min, its limit and hold stages 11 and 7 min | signoff-11 to signoff-13 |

The partition's scan wiring share rose because the recovery took out logic and its
wiring but kept most chained flip-flops (1,761 against 2,078), and it stays far under
5%.

Open in release 1.1: one `make signoff` from a clean checkout at the final commit, and
the items listed under Status. The review table lists the findings of this build as
P24 to P40 and A1 to A5.

## Verification

The top testbench (`tb/sfd_top_tb.sv`) was written from the specification and checks
every profile bin by bin against the bit-exact Python model (`model/`). Its six runs
(workload, bist, resets_alone, resets_together, backpressure, tables) take about a minute
of simulation and test the partitions where they stand. A model of the SRAM macro of
our own (`tb/models/sram_fault_model.sv`) lets the BIST run plant faults. On the RTL of
commit `a01ef1c`, the sign-off command's coverage check reads 100% of the lines and
99.6% of the branches of the RTL as the top bench sees it, and its mutants catch 28 of
30 and 19 of 20 in control logic (`signoff run --only lock,design,bench,coverage,mutants`).
Three survivors are left at the top. `dwell_last_q` of one partition stuck at 1 is
ANDed with the other three partitions' bits, which rise in the same cycle, and only an
assertion of `seq` sees it. `push_valid_line` of `ifft_control` without its reset is
cleared by any reset of two or more clock edges, which the reset synchronizer
guarantees. The output stage's valid register stuck at 0 in STATUS.profile_active
shows only while fetch and the FFT are idle and the last beats of a drain are held by
`m_axis_tready`, which the locked bench never does; `tb/unit/sfd_top_m2_tb.sv` holds
them there and fails on that mutant. The sign-off command tried none of them for
equivalence: its prover reports a loop or a cell it cannot model, which we take to be
the TAP reset that `test_mode` gates while `tap_rst_n` resets `test_mode`. Fifteen
unit benches cover the units, the FFT at 2, 3 and 4 multipliers among them, and
`tb/unit/reset_domains_tb.sv` asserts each reset alone between clock edges and fails
on any signal between reset domains that changes off an edge of the clock that
samples it (specification, Resets).

Every gate-level run of the sign-off command passes on both levels' synthesized and
final netlists, from three random starts and from all ones (run `signoff-1`). The BIST run also checks, through the SRAM model, that every macro
takes its March C- through its BIST port, that a core reset in the middle of BIST
leaves `A_BIST_EN` low at every macro, that idle macros get no clock edge, and that
MBIST_STAT shows an engine's `done` no sooner than 34 and no later than 40 cycles
after its last access; with
those checks the partition's mutants are caught 30 of 30 (`signoff run --only
mutants` after run `chan-route-3`).

On the RTL of release 1.1, `signoff run --only design,bench,coverage,mutants` passes at
both levels (runs on commit `11d4ba5`, and at the top again on `a01ef1c`, above). The partition's two survivors are
`u_normalizer.low[9]` stuck at 0, which reaches a result only for a reference dump below
2^10, which the top bench never drives, and `A_REN` of an SRAM held high, which no port
shows. The partition's unit benches catch both: `normalizer_tb` and `sfd_chan_tb` sweep
small sums down to the lowest exponents, and `sfd_sram_tb` checks that every macro
access is a read or a write, never both.

## Project checks

These run on the final layouts, all as part of `make signoff`:

| Check | Script |
| --- | --- |
| Scan shift through every chain of the final netlists | `scripts/scan_shift_sim` |
| Chain lengths and balance, lockup latches at crossings, scan wirelength | `scripts/check_chains.py` |
| No control output unknown after reset, four-state | `scripts/four_state_sim` |
| Flat timing across the hierarchy, one corner a session | `scripts/flat_timing.tcl` |
| Clock insertion delay and skew per level and flat | `scripts/clock_report.tcl` |
| Utilization by the plan's definition, channels, pins, orientation | `scripts/check_floorplan.py` |
| Power and static drop of both workloads | `signoff run --only power,ir` with each workload |
| TopMetal2 wide-line spacing (TM2.bR) on the top's GDS | `scripts/check_tm2_spacing.py` |
| Pin table of the integration notes against the final DEF | `scripts/pin_table.py` (`make pin-table-check`) |
| Hand-off views, their SDC read back against the sign-off slacks, LEF and Liberty against the layout and netlist | `make handoff` (`scripts/handoff_level.sh`) |

## Layout

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface (ports, registers, TAP), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact Python reference model and the generator of the RTL's tables |
| `tb/` | Top-level testbench, unit benches, simulation models of the clock gate and SRAM |
| `tests/` | Model tests, bench vectors with their generators, unit bench scripts |
| `constraints/` | SDC per level, serving the flow and every sign-off mode |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generators, power grid, scan, clock tree, ECO and view stages, checks |
| `scripts/` | Project checks and CI steps |
| `mk/` | Make targets for verification, final-layout checks, static timing and sign-off |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table of runs, a record of each run that decided something, pictures, sign-off figures |

## Tools

The project needs OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python
module and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed `signoff`
command: only its SIGNOFF PASS signs a level off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, the unit-plan tests of the top
floorplan, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition's flow through placement with its placed-design checks and floorplan
check, and `signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and signs them off,
in four phases with their logs and wall times in `build/logs`:

1. The partition: flow, ECO stage and its timing views, one corner a session
   (`make chan-abstract`, 12 threads).
2. The partition's `signoff run --record` (3 jobs) and its scan, chain, four-state and
   floorplan checks, beside the top's flow and ECO stage (`make top-eco`, 12 threads).
3. The top's `signoff run --record` (10 jobs), beside the top's scan, chain,
   four-state, floorplan and TM2.bR checks, both workloads' drop (4 jobs) and the pin
   table check, which read the layout alone.
4. The hand-off views of both levels with their checks, then the flat timing, which
   reads the top's hand-off constraints, beside the clock report.

The ECO and view stages end in stamp files, and the flow's stages follow their inputs,
so a stopped run resumes where it stopped. Thread counts are pinned (`CHAN_CORES`,
`TOP_CORES`, `CHAN_SIGNOFF_CORES`, `TOP_SIGNOFF_CORES`, `POWER_CORES`, `HANDOFF_JOBS`), since a run repeats exactly
only at a fixed count. `build/` holds every output and starts empty.
