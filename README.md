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
four FFT SRAMs in the spine, after its ECO stage (run `top-route-5`).

## Status

The block is **not signed off**. The partition is: its ECO variant passes the full
`signoff run signoff/sfd_chan.toml` with SIGNOFF PASS, 28 checks in every mode and
corner, among them setup, hold, slew, load, routing, DRC, LVS, antenna, power,
drop, coverage, mutants and every gate-level run, and the project's scan shift,
chain and four-state checks pass on its final layout (run `chan-route-3`).

The top was built again in an outline solved from a plan of its units (finding R7),
3,561.12 x 2,373.84 um, with the repair at global route back in its flow (run
`top-route-5`). Global route ended with no overflow and detailed route with no
violation, and its ECO stage, which repairs slew, load, setup, hold and antennas on
the sign-off command's extraction, ran through for the first time (finding P9). The
full `signoff run signoff/sfd_top.toml` on that ECO variant ends SIGNOFF OPEN with 23
checks passed, routing, DRC, LVS, equivalence, the rtl check, structure, crossings,
gate-level runs, bench, coverage, mutants and the constraint checks among them, and
hold met in every mode and corner (+0.005 ns). It misses setup by 0.135 ns at slow on 3 endpoints in `u_fetch`, output
setup by 0.355 ns on 3 AXI4-Lite ready outputs in the scan modes, 65 pins' slew
limit (SRAM inputs tied high from far away) and 3 pins' load limit, one net's
antenna ratio, the register bus's port skew, the clock slew at 7 window byte
registers, static drop (5.1% against 1%), its planned size, and the partition
abstract, which the reused synthesis of the top still holds. Each miss stands in
`signoff/pending` with its figure. The project's scan, chain, four-state and
floorplan checks pass on the same layout (56.7% of the top region, routed). Flat
timing across both levels fails by 0.016 ns of hold at fast on 4 endpoints, which
each level alone meets; setup flat is the top's -0.135 ns. The top's own registers
now spread over 1.26 ns of clock arrival at slow (2.47 ns before).

Since then the flow feeds the top's grid from TopMetal2 taps (finding P10). The
top built with it, from the same synthesis and floorplan (run `top-route-6`),
routed to zero violations and passes the sign-off's drop check at 0.661% (VDD) and
0.781% (VSS) under BIST, 530.3 mW; its ECO stage and its other checks are still to
run. A clock tree that brought the top's own registers within 0.42 ns of each other
on placement parasitics (finding P11) is designed but not yet in the flow. The
figures of the table come from the flow of commit 3e4a7ef (run `top-route-5`)
unless the row names `top-route-6`.

Open items stand in `signoff/pending` with their causes, and the review table
(`doc/design_review.rst`) lists the findings of the routing passes as P1 to P11.
Figures below come from the runs named in the table, recorded in `runs/`; the
sign-off command's main figures of each level's last recorded run are in
`runs/signoff.csv`.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 120 MHz at slow, 1.08 V, 125 C, with OCV, all four modes | partition: setup +0.051 ns in `func` and `mbist`, +15.2 ns in `scan_shift`; top: setup -0.135 ns at slow in `u_fetch`, 3 endpoints, and output setup -0.355 ns on 3 AXI4-Lite ready outputs in the scan modes (sign-off, extracted, ECO variant) | chan-route-3, top-route-5 |
| Hold at slow and fast | partition +0.032 ns worst (fast), every mode; top +0.005 ns, met in every mode and corner; flat across both levels -0.016 ns at fast on 4 endpoints | chan-route-3, top-route-5 |
| SRAM hold with early macro clocks (finding R9) | partition SRAM inputs met, worst +0.032 ns (fast); top SRAM inputs met | chan-route-3, top-route-5 |
| Slew, load and fanout within Liberty's limits | partition: every pin within its limits; top: 65 pins over their slew limit (FFT SRAM inputs tied high by tie cells up to 480 um away) and 3 over their load limit | chan-route-3, top-route-5 |
| One profile per 3,000 cycles | 2,236 cycles | bench `+test=workload` |
| One 64-pair sweep per 197,000 cycles | 196,666 cycles | bench `+test=workload` |
| Utilization 54% in partitions and top region | partition 55.1% routed (50.6% at placement); top region 56.7% routed (50.0% at placement), every unit of the plan fitting at 54% | chan-route-3, top-route-5 |
| Plain channels at most 40 um | widest 15.4 um | top-route-5 |
| Static IR drop within 2% per rail at 1.25 x the heavier workload (0.6% in a partition, 1.0% at the top, at the workload's power) | partition: BIST of all 20 SRAMs 99.0 mW, 0.087% (run `chan-route-3`); full-rate sweep 30.5 mW, 0.077% (run `chan-route-2`); top: 5.11% (VDD) and 4.84% (VSS) under BIST (529.1 mW), 5.23% and 4.96% under the full-rate sweep (526.0 mW), with the TopMetal1 taps (run `top-route-5`), 0.661% and 0.781% with the TopMetal2 taps of the present flow (run `top-route-6`) | chan-route-3, chan-route-2, top-route-5, top-route-6 |
| 20 scan chains within 5% of the longest | partition 4 chains of 519 and 520 flops; top 20 chains of 750 and 751, balance 99.9%, routed | chan-route-3, top-route-5 |
| Scan nets under 5% of signal wirelength | partition 1.83%, top 4.21%, routed | chan-route-3, top-route-5 |
| Lockup latch at every chain crossing, no shift hold violation | partition: latch before every `scan_out`, shift hold +0.032 ns; top: a latch at each of the 16 crossings and before every `scan_out`, shift hold met | chan-route-3, top-route-5 |
| No control output unknown after reset (four-state) | both levels' final netlists pass, `scan_out` gated by `scan_en` | chan-route-3, top-route-5 |
| March C- BIST on all 20 SRAMs through the TAP | passes in RTL simulation and in every gate-level run on both levels' synthesized and final netlists, planted faults found on exactly the faulty macros | bench `+test=bist`, chan-route-3, top-route-5 |
| About 77,000 cells (15,000 a partition, 17,000 top) | 21,866 logic cells a partition (23,478 with buffers and ties, 28,583 placed), 61,441 of the top's own, about 149,000 in all | chan-route-3, top-route-5 |

## Verification

The top testbench (`tb/sfd_top_tb.sv`) was written from the specification and checks
every profile bin by bin against the bit-exact Python model (`model/`). Its six runs
(workload, bist, resets_alone, resets_together, backpressure, tables) take about 30 s
of simulation and test the partitions where they stand. A model of the SRAM macro of
our own (`tb/models/sram_fault_model.sv`) lets the BIST run plant faults. The sign-off
command's coverage check, in CI, reads 100% of the lines and 99.5% of the branches of the RTL as the top bench sees it, and 100% of both at the partition level (CI run on commit 8b8609b). With its
mutants the top level catches 28 of 30 and 19 of 20 in control logic (`signoff run
--only bench,mutants`, and the sign-off run of `top-route-5`). Three survivors have
no test at the ports, for reasons the specification gives: the Booth digit compare
in `ifft_multiplier` stuck at 0 needs a twiddle coefficient whose top bits are 100,
which no twiddle index gives; `dwell_last_q` of one partition stuck at 1 is ANDed
with the other three partitions' bits, which rise in the same cycle, and only an
assertion of `seq` sees it; `push_valid_line` of `ifft_control` without its reset
is cleared by any reset of two or more clock edges, which the reset synchronizer
guarantees. The sign-off command tried none of them for equivalence: its prover
reports a loop or a cell it cannot model, which we take to be the TAP reset that
`test_mode` gates while `tap_rst_n` resets `test_mode`. Fourteen unit benches cover the units, the FFT at 2, 3 and 4
multipliers among them.

Every gate-level run of the sign-off command passes on both levels' synthesized and
final netlists, from three random starts and from all ones (runs `chan-route-3` and
`top-route-5`). The BIST run also checks, through the SRAM model, that every macro
takes its March C- through its BIST port, that a core reset in the middle of BIST
leaves `A_BIST_EN` low at every macro, that idle macros get no clock edge, and that
MBIST_STAT shows an engine's `done` no sooner than 34 and no later than 40 cycles
after its last access; with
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

It runs the model tests, the unit benches, the unit-plan tests of the top
floorplan, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition's flow through placement with its placed-design checks and floorplan
check, and `signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition
first, its ECO stage and timing views, then the top through its ECO stage), runs
`signoff run` on both and then the project checks above. It has not yet run end to
end from a clean checkout: the runs of this pass were made stage by stage with the
same commands, as `runs/` records. The top of run `top-route-5` reused the
synthesis of `top-route-4`, which is why its database holds the partition's older
abstract. With the present flow's grid (run `top-route-6`) the top has been routed
and its drop checked, but its ECO stage and full sign-off have not run yet.
`build/` holds every output and starts empty.
