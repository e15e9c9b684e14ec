# Csardas-SFD

Csardas-SFD is the stepped-frequency demodulator and range-profile block of a
ground-penetrating radar SoC, in IHP SG13G2 at 120 MHz. Eight receive channels and a
reference channel are demodulated against a shared I/Q reference, accumulated per
dwell and normalized to the reference phasor. Every transmit-receive pair's 128
frequency steps are turned into a 512-bin range profile by a windowed, zero-padded
inverse FFT and streamed on AXI4-Stream. The block is four hardened channel
partitions (`sfd_chan`) around a spine (`sfd_top`) with 20 SRAMs, scan and memory
BIST.

![sfd_top, routed](runs/pictures/sfd_top_routed_small.png)

The routed top with its four partitions, two on each side of the spine, and the
four FFT SRAMs in the spine (run `top-route-4`).

## Status

The block is **not signed off**. The partition is: its ECO variant passes the full
`signoff run signoff/sfd_chan.toml` with SIGNOFF PASS, 28 checks in every mode and
corner, among them setup, hold, slew, load, routing, DRC, LVS, antenna, power,
drop, coverage, mutants and every gate-level run, and the project's scan shift,
chain and four-state checks pass on its final layout (run `chan-route-3`).

The top is routed to GDS and judged by a full `signoff run signoff/sfd_top.toml`
on its routed database, whose verdict is SIGNOFF OPEN: 19 checks pass and 11 are open
(run `top-route-4`). Its gate-level runs pass on the
synthesized and final netlists, BIST of all 20 SRAMs through the TAP among them, and
so do its bench, coverage, mutants and constraint checks, and the project's scan
shift, chain and four-state checks. It misses timing, slew and load, clock port
skew, antenna, static drop, two router shorts, a partition LEF older than the final
one, parts of the equivalence checks and its planned size, each listed with its
figure in `signoff/pending`. Most come from one gap: the top's repair on routed parasitics
belongs to its ECO stage, which stopped both times in legalization before routing,
so the top has no ECO variant yet. RTL freeze is declared with this commit: no run
of this pass calls for a further RTL change, with the rtl check's 16 twiddle
registers still to be explained.

Open items stand in `signoff/pending` with their causes, and the review table
(`doc/design_review.rst`) lists the findings of the routing passes as P1 to P8.
Figures below come from the runs named in the table, recorded in `runs/`, on this
commit; the sign-off command's main figures are in `runs/signoff.csv`.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 120 MHz at slow, 1.08 V, 125 C, with OCV, all four modes | partition: setup +0.051 ns in `func` and `mbist`, +15.2 ns in `scan_shift`; top: setup -4.78 ns at slow in the FFT butterfly, 186 endpoints, before any repair on routed parasitics (sign-off, extracted) | chan-route-3, top-route-4 |
| Hold at slow and fast | partition +0.032 ns worst (fast), every mode; top -1.10 ns from the front-end ports into `u_fe_io`, 151 endpoints at fast | chan-route-3, top-route-4 |
| SRAM hold with early macro clocks (finding R9) | partition SRAM inputs met, worst +0.032 ns (fast) | chan-route-3 |
| Slew, load and fanout within Liberty's limits | partition: every pin within its limits; top: 606 pins over their slew limit and 118 over their load limit, no repair on routed parasitics yet | chan-route-3, top-route-4 |
| One profile per 3,000 cycles | 2,236 cycles | bench `+test=workload` |
| One 64-pair sweep per 197,000 cycles | 196,666 cycles | bench `+test=workload` |
| Utilization 54% in partitions and top region | partition 55.1% routed (50.6% at placement); top region 60.8% routed, over the check's band of 50 to 58% (53.8% at placement) | chan-route-3, top-route-4 |
| Plain channels at most 40 um | widest 15.4 um, routed | top-route-4 |
| Static IR drop within 2% per rail at 1.25 x the heavier workload (0.6% in a partition, 1.0% at the top, at the workload's power) | partition: BIST of all 20 SRAMs 99.0 mW, 0.087% (run `chan-route-3`); full-rate sweep 30.5 mW, 0.077% (run `chan-route-2`); top: 5.25% under BIST, 5.30% under the full-rate sweep (527.6 mW, with each partition at its own BIST power) | chan-route-3, chan-route-2, top-route-4 |
| 20 scan chains within 5% of the longest | partition 4 chains of 519 and 520 flops; top 20 chains of 750 and 751, balance 99.9%, all flushed on the final netlists | chan-route-3, top-route-4 |
| Scan nets under 5% of signal wirelength | partition 1.83%, top 3.94%, routed | chan-route-3, top-route-4 |
| Lockup latch at every chain crossing, no shift hold violation | partition: latch before every `scan_out`, shift hold +0.032 ns; top: a latch at each of the 16 crossings and before every `scan_out`, shift hold -1.07 ns at slow on the front-end inputs and -0.79 ns on shift paths into the FFT SRAM registers | chan-route-3, top-route-4 |
| No control output unknown after reset (four-state) | both levels' final netlists pass, `scan_out` gated by `scan_en` | chan-route-3, top-route-4 |
| March C- BIST on all 20 SRAMs through the TAP | passes in RTL simulation and in every gate-level run on both levels' synthesized and final netlists, planted faults found on exactly the faulty macros | bench `+test=bist`, chan-route-3, top-route-4 |
| About 77,000 cells (15,000 a partition, 17,000 top) | 21,866 logic cells a partition (23,478 with buffers and ties, 28,583 placed), 61,441 of the top's own, about 149,000 in all | chan-route-3, top-route-4 |

## Verification

The top testbench (`tb/sfd_top_tb.sv`) was written from the specification and checks
every profile bin by bin against the bit-exact Python model (`model/`). Its six runs
(workload, bist, resets_alone, resets_together, backpressure, tables) take about 30 s
of simulation and test the partitions where they stand. A model of the SRAM macro of
our own (`tb/models/sram_fault_model.sv`) lets the BIST run plant faults. The sign-off
command's coverage check, in CI, reads 100% of the lines and 99.5% of the branches of the RTL as the top bench sees it, and 100% of both at the partition level (CI run on commit 8b8609b). With its
mutants the top level catches 28 of 30 and 18 of 20 in control logic (run `top-route-4`). Four survivors have no better test yet: a Booth digit compare in `ifft_multiplier` stuck at 0, `dwell_last_q` of one partition stuck at 1, `push_valid_line` of `ifft_control` without its reset, and one bit of a March engine's settle counter stuck at 1. Fourteen unit benches cover the units, the FFT at 2, 3 and 4
multipliers among them.

Every gate-level run of the sign-off command passes on both levels' synthesized and
final netlists, from three random starts and from all ones (runs `chan-route-3` and
`top-route-4`). The BIST run also checks, through the SRAM model, that every macro
takes its March C- through its BIST port, that a core reset in the middle of BIST
leaves `A_BIST_EN` low at every macro, and that idle macros get no clock edge; with
those checks the partition's mutants are caught 30 of 30 (`signoff run --only
mutants` after run `chan-route-3`).

## Project checks

These run on the final layouts (`make chan-final-checks top-final-checks flat-timing
clock-report power-workloads`, all part of `make signoff`):

| Check | Script |
| --- | --- |
| Scan shift through every chain of the final netlists | `scripts/scan_shift_sim` |
| Chain lengths and balance, lockup latches at crossings, scan wirelength | `scripts/check_chains.py` |
| No control output unknown after reset, four-state | `scripts/four_state_sim` |
| Flat timing across the hierarchy, one corner a session | `scripts/flat_timing.tcl` |
| Clock insertion delay and skew per level and flat | `scripts/clock_report.tcl` |
| Utilization by the plan's definition, channels, pins, orientation | `scripts/check_floorplan.py` |
| Power and static drop of both workloads | `signoff run --only power,ir` with each workload |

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

It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through
placement with its placed-design checks and floorplan check, and `signoff run
--early` at both levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition
first, its ECO stage and timing views, then the top), runs `signoff run` on both and
then the project checks above. It has not yet run end to end from a clean
checkout: the runs of this pass were made stage by stage with the same targets,
several of them more than once, as `runs/` records. As the flow stands it stops at
the top's ECO stage, whose legalization finds no site for two antenna diodes (run
`top-route-4`); the top's sign-off of this pass judged the routed database before
that stage (`-D variant=base`). `build/` holds every output and
starts empty.
