Design review
=============

The plan of Csardas-SFD was reviewed against its requirements before design work,
by working concrete cases through it: budgets across boundaries and corners, area
against the floorplan, clocks, resets, memories and the design's own hazards. Every
row below was shown with a failing case. The first review produced R1 to R10, a
second reading of the fixed plan produced D1 to D4, and a reading of the
specification and interface against the requirements produced S1 to S9.

The last column names the test or run that covers each finding. Bench runs are runs
of the top testbench, ``tb/sfd_top_tb.sv``, selected by ``+test=NAME``. Unit benches
are in ``tb/unit/`` and are run by ``tests/run_unit_benches.sh`` and
``tests/run_ifft_tb.sh``. A failed RTL assertion fails every bench run that contains
its unit. Layout runs are recorded in ``runs/`` under their names.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full-scale tone on the reference channel over a 65,535-cycle dwell. Summed
       unrounded, the 30-bit mixer products overflow a 40-bit accumulator after a
       few thousand samples, so R, C and all eight channels of that dwell are
       wrong, and nothing flags it.
     - high
     - Each product is rounded to 24 bits before the one-cycle add, so the longest
       dwell cannot overflow (specification, Numbers).
     - ``+test=resets_together``, which begins with a full-scale coherent tone
       at a 65,535-cycle dwell, checked against the model
   * - R2
     - ``rst_n`` alone while an AXI4-Lite read is open. A 60 MHz divider that the
       core reset stops or restarts makes the slave repeat RVALID or never give
       BVALID. After release the block's 60 MHz clock can be one ``clk`` period
       off the SoC's. That leaves 0.58 ns inside the block for a 7.5 ns budget,
       and STA, which times the ports against the block's own clock, still
       passes.
     - high
     - ``axil_clk`` is ``clk`` gated by the SoC's phase enable ``axil_clk_en``,
       and no reset touches the gate.
     - ``+test=resets_alone``, with ``rst_n`` during each AXI4-Lite channel's
       handshake and an access in the first cycle after release
   * - R3
     - Butterfly latency L = 10 in stage 3. In cycle 10 the reads of butterfly 10
       and the writes of butterfly 0 go to the same two single-port SRAMs.
     - medium
     - L is a fixed odd constant, padded by a register where needed, and a point's
       SRAM is its address parity with address bit 0.
     - Bank-conflict assertion in ``ifft``, in ``tb/unit/ifft_tb.sv`` at 2, 3
       and 4 multipliers and in every top bench run
   * - R4
     - Stages 3 to 9 grow a value by up to 2^7. With 32-bit windowed samples a
       reflector at -12 dBFS under a Hann window needs about 2^35 at its peak
       bin, and a full-scale constant under a rectangular window wraps bin 0.
     - medium
     - The windowed sample is rounded to 24 bits at the load, and the output
       scale is stated (specification, Numbers).
     - ``+test=backpressure``, a full-scale constant with a rectangular window
       and full-scale tones under a window near 2.0, every bin of 48 profiles
       against the model, and ``+test=workload``, single tones under a Hann
       window, every bin of all 64 profiles against the model
   * - R5
     - BIST launched while a profile is in stage 5. ``A_BIST_EN`` changes while
       ``A_MEN`` is high, which the macro's datasheet forbids, and functional
       reads return BIST data. Neither the Liberty view nor the vendor model
       reports it.
     - medium
     - ``sfd_sram`` owns the hand-over. BIST waits for an idle functional cycle,
       and both enables are low with the clock running at the edge before, at
       and after every ``A_BIST_EN`` change.
     - Datasheet assertion in ``sfd_sram`` on all 20 macros,
       ``tb/unit/sfd_sram_tb.sv``, and ``+test=backpressure``, which launches
       BIST of all 20 macros in mid-traffic
   * - R6
     - Shortest dwells with the top idle. A swap at sweep end comes while the
       last dwell's word is still 30 or more cycles from its SRAM, so every
       antenna-7 profile reads a stale step 127.
     - medium
     - The banks swap only when every partition has reported the sweep's last
       word written and ``fetch`` has drained the other bank.
     - ``+test=workload``, whose first sweep runs with the top idle, checking
       step 127 of every antenna-7 pair, and the assertion in ``seq`` that
       ``dwell_last_done`` comes only during a swap wait. Words travel with
       their bank address and the drain is pair-major, so a premature swap
       cannot be seen at the ports, and the assertion is what covers it.
   * - R7
     - Two R90 FFT pairs at the ends of the spine take 1,569 um of its 1,980 um
       height. The hub and north end keep about 246,000 um2, while the window
       table alone needs about 130,000 um2 of scan flip-flops.
     - high
     - The floorplan generator plans a region for each of the top's units from
       the synthesized netlist and makes the 3:2 outline tall enough for every
       unit to fit at 54%, for R90 pairs and for R0 and MX pairs. Both need a
       die of 3,561.12 x 2,373.84 um, so the R90 pairs stay (specification,
       Spine, arms and outline).
     - ``tests/floorplan/test_unit_plan.py`` in CI, and ``scripts/check_floorplan.py``
       on the placed top of run ``top-route-5``, which reports each unit's
       region, placed utilization and share of cells inside it
   * - R8
     - The first sizing counted no SRAM halos and took the spine alone as the
       top. A 1,165 x 940 um partition is at 54.6% without halos and 65% with
       10 um halos, and the top came out near 34%.
     - high
     - Utilization is defined over the region less SRAM footprints and halos,
       the top region is the spine with both arms, plain channels are blocked,
       and the outline is solved again from the first synthesis (specification,
       Floorplan).
     - ``scripts/check_floorplan.py`` on the placed partition in CI, and runs
       ``chan-place-1`` and ``top-place-1``
   * - R9
     - SRAM address, data and mask inputs need up to 1.2 ns of hold at the slow
       corner and about 0.4 ns at the fast one. A register beside the macro, with
       0.34 ns clock-to-output, misses by about 0.76 ns on some 90 inputs of
       every macro, in every mode.
     - medium
     - Each macro is clocked about 0.7 ns early from its own gate branch, and
       delay cells make up the rest. Both are in the cell budget.
     - ``signoff run signoff/sfd_chan.toml`` and
       ``signoff run signoff/sfd_top.toml`` (hold in every mode at both
       corners), and flat timing across the hierarchy
   * - R10
     - Two IFFT multipliers at the shortest dwell. The 64 profiles of a sweep
       take about 258,000 cycles against 196,608 for the sweep, so a legal
       setting would raise an error flag in every sweep.
     - low
     - The swap wait is normal operation. It is counted in ``SWAP_WAIT`` and
       raises no error.
     - ``tb/unit/sfd_top_m2_tb.sv``, the top at 2 multipliers, which reads a
       steady wait of 61,184 cycles a sweep in ``SWAP_WAIT`` and no error flag

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``axil_clk_en`` registered before the gate. The SoC's 60 MHz gate opens
       at ``clk`` edge 1 and ours at edge 2, so the two clocks run in antiphase.
       AWVALID launched at edge 1 with 7.5 ns spent outside leaves 0.8 ns for
       the path inside, where the SDC allows 9.2 ns. The handshake breaks and a
       write is taken twice. A bench whose master runs on the block's own ``axil_clk``
       passes.
     - high
     - The gate takes ``axil_clk_en`` directly from the port, whose arrival is
       constrained, so ``axil_clk`` rises on the ``clk`` edge that ends a cycle
       with the enable high. The bench's AXI4-Lite master has its own gate on the
       same enable.
     - Every bench run with AXI4-Lite traffic, ``+test=tables`` first, whose
       master runs on its own latch-and-AND gate from ``clk`` and
       ``axil_clk_en``. ``tb/unit/clk_rst_tb.sv`` for the phase of
       ``axil_clk``, and ``signoff run signoff/sfd_top.toml`` for the
       ``s_axil_`` budgets
   * - D2
     - AXI4-Stream backpressure in the last IFFT stage with L = 9. A pause of one
       cycle moves the read of butterfly 101 to cycle 102, where it meets the
       write of butterfly 93 in the same single-port SRAM.
     - high
     - Butterfly issue pauses only for an even number of cycles, and the output
       buffer has room for every result in flight.
     - ``+test=backpressure`` with odd and even stalls, the bank-conflict and
       stall-rule assertions in ``ifft``, and ``tb/unit/ifft_tb.sv`` with odd
       and even stalls and long backpressure
   * - D3
     - About 1.5 ns of clock tree latency at the slow corner (estimate) leaves
       about 0.5 ns of the 2.7 ns front-end output budget for clock-to-output, the
       port buffer and OCV.
     - medium
     - None. Port budgets count from the mean clock arrival at the block's
       registers, so tree latency does not come out of the 2.7 ns and the case
       does not arise. The ``fe_`` output registers stay on the ordinary tree,
       each fed by an adjacent register in ``fe_io``. See S2.
     - ``signoff run signoff/sfd_top.toml``, ``fe_`` output paths at the slow
       corner
   * - D4
     - A zero reference phasor, from blanking as long as the dwell or from a
       reference ADC stuck at zero, gives C = 0/0. A divider that shifts to the
       leading one never finishes, and the bank swap waits forever.
     - high
     - C is zero for R = 0, so zeros are written and the sticky
       ``STATUS.ref_zero`` is set. ``norm_coef`` has one fixed latency for every
       R.
     - ``+test=backpressure``, with a zero reference and with blanking as long
       as the dwell, ``STATUS.ref_zero`` and its W1C, and
       ``tb/unit/norm_coef_tb.sv`` for R = 0 and other edge cases

Review of the specification
---------------------------

All nine are fixed, and the fix column gives the change as the specification and
the interface now carry it.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``axil_clk_en`` has no input budget. The gate sits at the head of the
       ``axil_clk`` branch, about one subtree's insertion delay (near 1 ns,
       estimate) ahead of the mean arrival that budgets count from. An SoC that
       gives the enable the AXI4-Lite figure of 7.5 ns misses the gate's clock
       edge by about 0.4 ns before any wire or setup time, and ``axil_clk``
       loses or gains pulses.
     - medium
     - Fixed. ``axil_clk_en`` has an input budget of 3.0 ns against ``clk`` in
       the SDC (specification, Clocks).
     - ``signoff run signoff/sfd_top.toml``, gating check on the ``axil_clk``
       gate
   * - S2
     - The early ``fe_`` output branch of D3 works against the way budgets are
       counted. Port budgets count from the mean clock arrival at the block's
       registers (interface, Top ports, and sign-off), so tree latency is not
       taken from the 2.7 ns. The branch instead puts 36 output registers about
       0.3 ns ahead of the mean (1.2 ns against about 1.5 ns, estimate), at or
       past sign-off's tolerance for registers on port paths.
     - medium
     - Fixed. Port budgets count from the mean clock arrival at the
       registers, so there is no early branch, and the ``fe_`` output
       registers stay on the ordinary tree (specification, Clocks).
     - ``signoff run signoff/sfd_top.toml``, clocks and slack
   * - S3
     - ``axil_rst_n`` clears the register file asynchronously while the core
       runs on ``clk`` and reads those registers with no synchronizer. If the
       reset falls just before the ``clk`` edge at which ``seq`` copies
       ``DWELL[a]``, each bit of the copy resolves on its own. From a length of
       256 toward the reset value of 192 the copy can read 0, 64 or 128, below
       the shortest legal dwell. The same holds for every register that one reset
       clears and another domain samples: ``CTRL.run`` at a bank swap (the sweeps
       can stop for good), the settings and window table, ``fetch``'s window
       claim and index and the core's status and counters under ``rst_n`` (a
       WINDOW or counter read returns a mix of bits), and the BIST launch mask
       under ``trst_n``.
     - high
     - Fixed. ``rst_n`` and ``axil_rst_n`` reach their registers through
       synchronizers on both edges, so every register and clock-gate enable that
       another domain samples changes only on a clock edge. Separate pairs with
       asynchronous assertion mask the AXI4-Lite handshake outputs and
       ``m_axis_tvalid`` and clear the ``fe_`` outputs at once. The launch mask
       has no reset (specification, Resets).
     - ``tb/unit/reset_domains_tb.sv``, which asserts each reset between clock
       edges and fails on any crossing signal that changes outside an edge of
       the domain that samples it (it failed on the design before the fix), and
       ``+test=resets_alone``. The unit bench applies each reset once, at one
       phase, and drives no waiting WINDOW read under ``rst_n``; its list of
       crossing signals is written by hand.
   * - S4
     - No outcome is stated for writing ``NCO_FREQ``, ``SYNTH_START`` or
       ``SYNTH_STEP`` during a sweep, nor for what the rest of a sweep uses after
       ``axil_rst_n`` alone resets them. After ``axil_rst_n`` at step 64 a bench
       cannot tell whether steps 64 to 127 load the old tuning words or zero. A
       write of ``NCO_FREQ`` within a dwell breaks ``p = k * NCO_FREQ``. The
       ``DWELL[a]`` rule has no reference edge for a write that lands in the
       cycle in which ``seq`` reads the entry.
     - medium
     - Fixed. The specification gives when each setting is sampled and how a
       reset to the reset values is used (Sweep and dwell timing, Sampling of
       settings, and Resets).
     - ``+test=resets_alone``, as far as the ports show it, and the dwell
       table write in mid-sweep in ``tb/unit/seq_tb.sv``
   * - S5
     - The register table gives no reset value for ``STATUS``, ``SWEEP_COUNT``,
       ``PROFILE_CNT`` and ``SWAP_WAIT``. The Resets section says that
       ``axil_rst_n`` returns every register to its reset value, yet these count
       in the core, which it does not reset. After three sweeps and
       ``axil_rst_n`` alone, a bench expects ``SWEEP_COUNT`` = 0 and a design
       that counts in the core returns 3.
     - low
     - Fixed. Their reset value is zero, and only ``rst_n`` resets them
       (specification, Resets, and interface, Registers).
     - ``+test=resets_alone``
   * - S6
     - ``STATUS.ref_zero`` is set in the ``clk`` domain and cleared by a W1C
       write from the ``axil_clk`` domain, so "set and cleared in the same
       cycle" has two readings. If the clear acts on both ``clk`` edges of its
       ``axil_clk`` cycle, a zero dump flagged at the first edge is cleared at
       the second and the event is lost.
     - low
     - Fixed. The clear lasts one ``axil_clk`` cycle, and a zero reference in
       either ``clk`` cycle of it wins (interface, Where requests meet).
     - ``tb/unit/regs_tb.sv`` for the one-cycle clear,
       ``tb/unit/norm_coef_tb.sv`` with a set in each ``clk`` cycle of the
       clear, and the W1C of ``STATUS.ref_zero`` in ``+test=backpressure``
   * - S7
     - ``done`` and ``fail`` of one engine reach ``tck`` through separate
       synchronizers. A mismatch on the last read of March C- can set ``fail``
       on the same ``clk`` edge as ``done``, and a Capture-DR of MBIST_STAT then
       reads ``done`` = 1 with ``fail`` = 0 for a faulty macro.
     - medium
     - Fixed. An engine raises ``done`` 34 ``clk`` cycles after its last
       compare, so ``fail`` is settled before ``done`` crosses (specification,
       Memory BIST).
     - ``tb/unit/sfd_sram_tb.sv``, with a fault on the last read and a check
       that ``done`` rises 32 or more cycles after the last compare, and
       ``+test=bist`` of the top bench, which captures MBIST_STAT at chosen
       ``tck`` edges after the last March C- access of the FFT and partition
       engines and checks that ``done`` is not shown within 34 cycles and is
       shown by 40
   * - S8
     - ``rst_n`` alone during a March C- run clears the wrapper's enable and
       ``A_BIST_EN`` registers between clock edges and stops its clock gate. At
       the last macro edge before the reset ``A_BIST_MEN`` was high, and no edge
       follows with the clock running, so the datasheet rule around an
       ``A_BIST_EN`` change is broken on every macro under test.
     - low
     - Fixed. ``A_BIST_EN`` is cleared on the second macro clock edge of the
       reset, with the macro clock running (specification, SRAM wrapper).
     - Datasheet assertion in ``sfd_sram`` kept active in reset,
       ``tb/unit/sfd_sram_tb.sv`` with a reset during BIST at the macro pins,
       and ``+test=resets_alone`` as far as the ports show it
   * - S9
     - BIST launched on a partition SRAM of the filling bank during the sweep's
       last dwell. The last word is dropped, and ``dwell_last_done`` is defined
       as pulsing once that word is in the SRAM. Read literally, the pulse never
       comes and the bank swap waits until ``rst_n``.
     - low
     - Fixed. A write dropped during BIST counts as done, so
       ``dwell_last_done`` still comes (specification, SRAM wrapper).
     - ``tb/unit/sfd_chan_tb.sv``, launching BIST on the SRAM that takes the
       sweep's last word during the last dwell

Findings of the first full pass
-------------------------------

The first pass of both levels to routing and sign-off found the following. Each row
names the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock tree builder delays macro clocks and gated branches to its
       estimate of the deepest register latency with chains of delay buffers. The
       partition's SRAM clocks came 0.18 ns after their data registers (hold
       -0.089 ns at the SRAM inputs), and at the top the register bus's gated
       branch came 4 ns after the core registers (hold -5.4 ns on 6,195
       endpoints).
     - high
     - Fixed. The chains are taken out after the tree is built
       (``flow/common/post_cts.tcl``). The SRAM clocks then run 0.6 to 1.2 ns
       early from their gate branches, as finding R9 asks, and the branches of
       each level come within 0.8 ns of each other.
     - Runs ``top-route-1`` and ``chan-route-2``, ``signoff run`` hold and clock
       checks at both levels
   * - P2
     - With the partition ports spread along the whole spine edge, two thirds of
       them face the FFT SRAMs, over which only Metal5 crosses. The top's global
       route stopped converging at about 600 overflowing cells over the SRAMs.
     - high
     - Fixed in part. The ports stand in the 330 um of the edge that faces the hub
       (specification, Partition), and the overflow fell to 206 tracks, then to
       85 with all of Metal5's capacity given to the router. The rest lies over
       the east FFT SRAMs, where the FFT's own cells sit beside the pairs.
     - Runs ``top-route-1`` to ``top-route-3``
   * - P3
     - Repair on global-route estimates met the SRAM pins' slew and load limits,
       but extracted wiring after detailed routing loaded the read outputs up to
       129.5 fF against 64 fF and gave a few data inputs 1.06 ns of slew against
       0.595 ns. The ECO stage on the sign-off parasitics then met the loads, but
       its slew repair put single-strength repeaters ahead of long wires to SRAM
       inputs, whose load it could not see before the next extraction, and left
       26 pins over, the worst at 1.80 ns. The cause is the placement: the SRAM
       interface registers sit near the logic that feeds them, up to 600 um from
       the macro.
     - medium
     - Fixed in the flow. After global placement each SRAM input net whose driver
       stands more than 100 um away gets a buffer beside the macro pins
       (``flow/common/sram_input_buffers.tcl``), so the long wire ends on a cell
       input. Repair margins of 50% on load and 40% on slew and the ECO stage
       stay.
     - ``signoff run`` electrical check at both levels (runs ``chan-route-3``
       and ``top-route-4``)
   * - P4
     - Gate-level runs start from random register states. Before a reset has
       acted, assertions in ``ifft``, ``norm_coef`` and ``sfd_sram`` and the SRAM
       model's datasheet check judged that random state, and every run stopped in
       its first clock edges.
     - medium
     - Fixed. The units' assertions start at the second clock edge after one that
       sees their reset (``sfd_check_start``, which synthesis removes with the
       assertions), and the SRAM model's check starts when the bench releases its
       power-on reset.
     - ``signoff run`` gatesim at both levels, every run from three random
       starts and from all ones
   * - P5
     - In the four-state run of the top's final netlist, 12 of the 20 ``scan_out``
       bits are unknown after reset: partition chains 0 to 2 end on the port
       registers of the normalizer coefficients, which have no reset.
     - low
     - Fixed. The stitch drives each level's ``scan_out`` through an AND with
       ``scan_en`` in place of the port buffer, so the ports are low outside
       shift.
     - ``scripts/four_state_sim`` on the final netlists (``make chan-final-checks
       top-final-checks``)
   * - P6
     - The partition's abstract has no antenna values, so top nets into its
       inputs, or from its outputs to top gates, can break the antenna rule in the
       GDS while the router's check passes.
     - medium
     - An antenna diode stands beside each partition input and each gate that a
       partition drives (``flow/sfd_top/pre_global_route.tcl``). The sign-off
       command does not check the partition's inputs, for want of antenna values
       in its LEF. A stricter copy of the kit's antenna deck, which counts no
       diode that only a higher metal joins, was run once outside the flow on the final
       GDS of the top of run ``signoff-2`` (38 minutes, 4.6 GB): it flags no net
       at a partition's edge, and one net inside a partition copy
       (``u_chan2/u_normalizer/net6998``, a mux select) at a ratio of 200.2
       against 200 on Metal4 and above, which the kit's own deck and the
       sign-off antenna check pass. On the release 1.1 top of run ``signoff-13``
       the same probe gives 40 markers in three areas of the spine, outside the
       partitions, at cumulative ratios of 200.07 to 200.48 against 200, which
       the kit's deck and sign-off pass too. That probe is not part of
       ``make signoff``.
     - Runs ``top-route-3``, ``top-route-4`` and ``top-route-5`` place them
       (910 in ``top-route-5``); the top's other antenna misses, 476 nets in the
       routed layout of ``top-route-5``, are left to its ECO stage; the strict
       deck's probe on the tops of runs ``signoff-2``, ``signoff-12`` and
       ``signoff-13``
   * - P7
     - The partition's outline follows its synthesized area. A later synthesis
       came out one site (0.48 um) narrower, which moves every port on the spine
       edge by that much against the top that was floorplanned and routed for
       the earlier outline.
     - high
     - Fixed. The partition's core is frozen (``FLOORPLAN_CORE_SIZE``), at
       1,215.84 x 1,122.66 um in release 1.0 and 1,124.64 x 1,058.40 um in
       release 1.1, and the floorplan generator stops if that core no longer
       holds the grown cells.
     - Run ``chan-route-3``, the partition's LEF against the one the top was
       built with
   * - P8
     - At the top, the flow's one constraint set leaves ``test_mode`` free, so the
       hold repair after the tree worked on paths from the TAP's test_mode
       register to the clock gates' test enables (1,338 endpoints), which are
       constant in every sign-off mode. The legalization after it then found no
       site for 9 cells at the west end of the arm, where the front-end ports
       enter in 60 um of height.
     - medium
     - Fixed in the flow. Hold is not checked through the test_mode register in
       the flow's mode, and the legalization after the tree falls back to a wider
       displacement when the default fails. In the outline of the unit plan the
       arms are 82.68 um tall and the default displacement served.
     - Runs ``top-route-4`` and ``top-route-5``
   * - P9
     - On the routed top the antenna repair legalizes its own diodes with every
       other cell held FIRM, and stopped (DPL-0036) on 2 or 3 diodes of front-end
       input nets at the crowded west end of the arm, so the top's ECO stage
       never reached its detailed route.
     - high
     - Fixed in the ECO stage. The other cells get their placement status back
       and the diodes are legalized with a wider displacement
       (``flow/common/eco.tcl``).
     - Run ``top-route-5``, whose ECO stage inserted 698 diodes on 482 nets in
       one repair
   * - P10
     - Each top supply pin is a short TopMetal1 box that only abuts the end of
       its strap. The drop analysis can then leave a pin out of its network:
       three of the five north taps of each rail fed nothing, and 5% of static
       drop was measured where the grid itself gives about 3.8%. The taps on
       TopMetal1 also miss the specification's TopMetal2 supply layer, and each
       carries up to 88.6 mA in 2.2 um of TopMetal1.
     - high
     - Fixed in the flow. The grid is fed from TopMetal2 spurs whose pins
       overlap the straps, with 20 um TopMetal2 straps, 12 um TopMetal1 straps
       over the FFT SRAMs and links across the arms. Our own analysis gave
       0.69% (VDD) and 0.79% (VSS) on the database of ``top-route-4``, and the
       sign-off command 0.661% and 0.781% on the routed top of ``top-route-6``.
     - ``signoff run --only power,ir`` on run ``top-route-6``; the full sign-off
       of a top with this grid is still to run
   * - P11
     - The top's own registers spread over 2.54 to 5.01 ns of clock arrival at
       slow. The register tree spans arm end to arm end with a buffer every
       100 um, the arms hang from taps at the spine's edge, the register bus
       gate hangs at the end of the macro tree, and the tree's buffers in the
       FFT SRAM channels gain up to 1.5 ns after routing. Most of the 1,237 hold
       buffers after the tree answer a mix of corners in the flow's two-corner
       session, not sign-off's misses. In run ``top-route-5`` the register bus's
       ports were 0.674 ns apart (47 of 100 port registers over 0.5 ns) and 7
       window byte registers saw 451 ps of clock slew against 150 ps.
     - high
     - Fixed in the flow. Each arm's registers get a clock net of their own with
       a driver at the spine (``flow/sfd_top/pre_cts.tcl``), the tree takes a
       buffer every 200 um, and ``flow/sfd_top/clock_tree.tcl`` feeds the
       partitions and the register bus gate from the root and delays each
       register tree to the gated registers' mean. After the tree the five
       register groups' mean late arrivals lay between 2.930 and 2.981 ns on
       placement parasitics, with 761 hold buffers (963 in ``top-route-5``).
     - ``signoff run`` clocks check and ``scripts/clock_report.tcl`` on the
       routed top of run ``signoff-1``, whose clocks check passes in every mode
       and corner (worst register clock slew 65 ps at typical, against 150 ps)

Findings of the closure pass
----------------------------

Closing the top found the following. Each row names the run that showed it and the
run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P12
     - The FFT SRAMs' constant inputs (BIST byte masks among them) each get a tie
       cell of their own, which global placement left up to 480 um from the
       macro. The repair does not buffer a constant, so 65 SRAM inputs missed
       their slew limit, the worst ``u_ifft/u_sram2/u_macro/A_BIST_BM[12]`` at
       2.27 ns against 0.60 ns (run ``top-route-5``).
     - medium
     - Fixed in the flow. After global placement each tie cell of an SRAM input
       is placed beside its pin and kept from the resizer
       (``flow/common/sram_input_buffers.tcl``, ``SRAM_TIES_AT_PINS`` at the
       top), 516 of them.
     - ``signoff run`` electrical check on run ``signoff-1``: no slew miss at
       any SRAM input (its 6 load misses are elsewhere, see P20)
   * - P13
     - The top left every antenna to its ECO stage, whose four repairs each
       routed the whole top again (698, 79, 16 and 1 diodes) and took most of
       its 3 h 22 min, and one net stayed over its ratio (266 against 200 on
       Metal5, run ``top-route-5``).
     - medium
     - Fixed in the flow. Antennas are repaired at global route with a 20%
       margin on the ratio (``flow/sfd_top/post_global_route.tcl``), so the
       detailed route starts with the diodes in place. In run ``signoff-1`` the
       repair found 385 nets and ended with none after 78 diodes, the detailed
       route left 139 nets over (476 in ``top-route-5``), and the ECO stage
       needed one repair after its route (58 diodes) and took 1 h 16 min.
     - ``signoff run`` antenna check and the ECO stage's wall time in run
       ``signoff-1``, whose antenna check passes
   * - P14
     - ``axil_rst_n`` to ``s_axil_arready`` through the scan-mode reset bypass
       missed by 0.355 ns in ``scan_shift`` and ``scan_capture`` (run
       ``top-route-5``), because the SDC bounded the reset ports at the 8.333 ns
       functional period in every mode, while the tester drives them at the
       25 MHz scan clock.
     - low
     - Fixed in the constraints. The reset ports are bounded at the mode's
       period, 40 ns in the scan modes, and the functional bound is unchanged.
       The same outputs then had +31.66 ns in the scan modes on the layout of
       ``top-route-5``.
     - ``signoff run`` slack check in the scan modes, run ``signoff-1``: +3.38 ns
   * - P15
     - ``u_fetch`` window_index to weight through the 128-entry read mux of the
       window table in ``u_regs`` missed setup by 0.135 ns at slow on 3 endpoints
       after the ECO stage (run ``top-route-5``). The timing-driven placement's
       fanout repair builds window_index into chains of 5 to 9 single-strength
       buffers (fanout limit 8), which cost about 3.3 ns after routing, and the
       path met at global route, where the repair stops.
     - medium
     - The top's setup repairs keep a margin of 0.2 ns
       (``SETUP_SLACK_MARGIN``), so the path is left with room for the change
       from global-route estimates to extraction.
     - ``signoff run`` slack check, run ``signoff-1``: the path is still the
       worst, at +0.288 ns
   * - P16
     - Flat timing of both levels missed hold by 0.016 ns at fast on 4 paths from
       ``scan_in`` ports to top registers, which the top alone meets (run
       ``top-route-5``). The port budgets count from the mean clock arrival at
       the registers, and in the flat session that mean takes in every partition
       register, about 1.2 ns later than the top's own, so the flat run timed
       the ports against other budgets than the top was signed off with.
     - low
     - Fixed in the flat timing. It reads the top's hand-off constraints, in
       which the budgets are resolved from the top's own registers at each
       corner, so both levels are timed together under the budgets the top was
       signed off with.
     - ``make flat-timing`` at slow and fast, run ``signoff-1``: hold
       +0.009 ns at fast, setup +0.072 ns at slow
   * - P17
     - The floorplan check accepted 50 to 58% of the region against the 54%
       target, a band that no figure of the flow justified, so a layout grown
       well past the plan would pass.
     - low
     - The band is derived from the growth measured at every stage
       (specification, Cell growth and the utilization band): 53.5 to 57.6%
       routed and 47.2 to 53.1% placed (``scripts/utilization_growth.py``).
     - ``scripts/check_floorplan.py`` on both levels' routed layouts, run
       ``signoff-1``: 55.1% and 54.6%
   * - P18
     - The kit's TopMetal2 wide-line spacing (TM2.bR, 5 um between lines over
       5 um wide that run side by side for more than 50 um) was measured by
       nothing of ours. It is one of the kit's recommended rules, which its deck
       checks only when they are asked for, and a reading of that rule suggested
       that its separation check can miss a pair of wide lines. The latter was
       not tried on a layout.
     - medium
     - ``scripts/check_tm2_spacing.py`` measures every pair of wide TopMetal2
       lines in the final GDS, with a failing and a passing layout of its own in
       CI (``make tm2-test``).
     - ``make top-final-checks`` on run ``signoff-1``: 111 wide lines, the
       closest pair 10.000 um apart
   * - P19
     - The partition's timing views time each output from its driving cell
       alone, without the wire inside the partition. A ``buf_1`` drives
       ``drain_rdata[43]`` through 0.054 pF of net, and the view's
       clock-to-output is 197 ps faster than the netlist's at slow. 72 of the
       78 outputs are more than 10 ps fast (run ``signoff-1``), and the top is
       built and signed off with these views.
     - medium
     - Fixed. The partition's view stage now times each clocked
       output table again on the netlist with the corner's extraction, with
       the same procedure as the hand-off's model writer
       (``scripts/output_tables.tcl``). On the partition of ``signoff-1`` the
       slow view of ``drain_rdata[43]`` went from 1.785 to 1.983 ns at the
       smallest load. The stage also read the extraction with 16 SRAM clock
       pins unannotated, since their names kept an escaped slash. It now
       renames them as the extraction writes them, and stops on any pin left
       without parasitics. The hand-off's Liberty check of the new views then
       passes at every corner, with outputs within 3.0 ps of the netlist at
       slow (``drain_rdata[58]``) against 197 ps before.
     - ``make chan-handoff`` Liberty check, run ``signoff-2``
   * - P20
     - The ECO stage repairs load on global-route estimates of the nets it
       changes and routes them afterwards. In run ``signoff-1`` 6 of its
       repeaters drive more than their 300 fF limit at slow once routed, the
       worst ``wire29664/X`` at 351.7 fF (3 pins in ``top-route-5``).
     - low
     - Fixed. The ECO read the extraction but set no source for
       the parasitics of nets it makes itself, so its repair saw those nets
       without wire (EST-0027). On the top of ``signoff-1`` its new buffers'
       highest load seen was 66 fF, pins alone. ``flow/common/eco.tcl`` now
       estimates such nets from placement and leaves the extraction on the
       rest, and the same repair then sees 230 fF. The top's sign-off of
       ``signoff-2`` has no pin over its load limit.
     - ``signoff run`` electrical check, run ``signoff-2``
   * - P21
     - The supply grid's links across the arms are spaced evenly between the
       partitions, and their edges fell between the 5 nm steps of the
       manufacturing grid. The sign-off DRC of run ``signoff-1`` found 160
       off-grid TopMetal2 edges on them; run ``top-route-6``, which introduced
       the links, had checked only the drop.
     - medium
     - Fixed. ``flow/sfd_top/supply_taps.tcl`` snaps each link to the
       technology's manufacturing grid. The top built again with it has no
       TopMetal2 supply coordinate off the grid (80 on the floorplan of
       ``signoff-1``), and its sign-off DRC passes.
     - ``signoff run`` drc check, run ``signoff-2``
   * - P22
     - The flow's final report of the top's ECO variant in run ``signoff-2``
       shows three drivers at 9 to 11 loads against the Liberty fanout limit
       of 8, each with two or three of the ECO's antenna diodes among them
       (worst ``place24233/X``, 8 logic loads and 3 diodes).
     - none
     - No change. The flow's report counts a diode as a load, and the sign-off
       command's electrical check, which judges fanout, passes all its 37
       items on the same layout. The diodes add their pin capacitance, which
       the load check counts.
     - ``signoff run`` electrical check, run ``signoff-2``
   * - P23
     - The clocked output tables that the view stages time again take each
       arrival as the path's data arrival less its launching edge
       (``scripts/output_tables.tcl``). Where the constraints leave two clocks
       with no common period and no bound between them, OpenSTA shifts such
       a path by the missing period, as the hand-off's Liberty check did on
       the top before it was corrected. The partition's and top's views
       carry their bounds between clocks, and both Liberty checks pass on
       them, so no view of run ``signoff-2`` is affected.
     - low
     - Fixed in release 1.1. The tables take the path's own arrival, as the
       check does. It was left out of run ``signoff-2``, since a change would
       have built the partition's views and the top again.
     - ``make chan-handoff`` and ``make top-handoff`` Liberty checks
   * - P24
     - In the smaller partition of release 1.1 global placement left the tie
       cell of a constant write-mask bit about 320 um from its SRAM pin, and
       its slew reached 0.394 ns against the macro's 0.38 ns at fast, which the
       resizer does not repair on a constant. The ECO stage's repair met an
       SRAM read path at +0.081 ns before its reroute, and sign-off then read
       -0.005 ns.
     - high
     - Fixed. The partition puts the tie cells of constant SRAM inputs beside
       their pins, as the top does, and its setup repairs keep a margin of
       0.1 ns.
     - ``signoff run`` electrical and slack checks, runs ``chan-route-5`` and
       ``signoff-5``
   * - P25
     - With R0 FFT SRAM pairs the top's SRAM grid joined the Metal4 supply
       pins straight to TopMetal1 along their length, which blocked every
       Metal5 track over the pairs and left each macro 43 VDD and 21 VSS via
       stacks. The first global route of the release 1.1 top ended 820 tracks
       over, all at the north pair.
     - high
     - Fixed. Upright macros get Metal5 stripe pairs across their pins, with
       340 via stacks a rail, and the floorplan stage checks that each rail is
       one connected grid.
     - Runs ``top-grt-2`` and ``signoff-5`` (global route, drop and grid
       checks)
   * - P26
     - The antenna repair at the top's global route stopped at the first
       diode that it had to put on a dont_touch net, the net of an SRAM tie
       cell (ODB-0373), and its fallback took the error for one of its own
       legalization, so 117 violations went on to the detailed route and the
       ECO stage.
     - medium
     - Fixed. The repair opens dont_touch nets for its diodes and closes them
       again, and any error but its legalization's now stops the stage. Run
       ``signoff-5`` had its global route before the fix and its ECO stage
       after it.
     - ``signoff run`` antenna check; the repair's log at global route
   * - P27
     - The ECO stage of the release 1.1 top cannot route its changes. Its
       incremental detailed route left 9,406 violations after its first pass
       and stopped at an SRAM pin without access point (DRT-1231). Routing
       every net on a macro pin again, or the whole top from its guides,
       stalled near 9,800 violations, where the base route of the same
       placement had ended with none.
     - high
     - Fixed. Two causes found first in ``eco.tcl``: the routed top, read
       again, breaks the clock tree's non-default rules at its own tree cells'
       pins, and 58 cells resized in place kept their old wires. A second route
       in the session whose first route had stopped on DRT-1231 stalled, so the
       stage stops on that error. The slow tail came from the guides: routed
       again from the base route's guides, with new guides only for the changed
       nets, the top kept 22 violations after 43 passes (``signoff-7``), and a
       probe on the same layout that routed only the changed nets and those at
       macro pins kept 35 after 27 passes, all Metal4, Metal5 and TopMetal1
       shorts over ``u_ifft/u_sram0`` on crossing nets that the ECO had
       changed. The incremental global route of a session that did not make
       the first route gave those nets guides where the kept nets already
       filled the tracks. The top's ECO now takes every wire up and runs the
       flow's own sequence again (pin access, a global route of every net with
       the flow's arguments, the antenna repair at global route and the
       overflow guard), keeping the tree's rules. In run ``signoff-8`` that
       route ended with no violation at its 6th pass, and the stage took 48
       minutes with two antenna rounds.
     - Runs ``signoff-5``, ``top-eco-1``, ``signoff-7``, ``signoff-8``
   * - P28
     - The release 1.1 top's north ports were spread over the whole north edge
       of the spine, and 127 of the 156 stood over the north FFT SRAM, 3.78 um
       from its edge. Their nets can cross the SRAM pair only on Metal5, with
       the SRAM grid's stripe pairs, and on TopMetal1, where its 12 um straps
       leave four or five tracks in 40 um. The top's detailed route of run
       ``signoff-6`` ended at its 64th pass with 36 violations, all over that
       SRAM on those nets, where the same floorplan had routed clean in
       ``signoff-5``.
     - high
     - Fixed. The register bus's ports stand over the strip west of the north
       pair, where the register file starts, and the TAP, clock, reset and
       ``scan_en`` ports over the strip east of it, 0.96 um apart on Metal4;
       the scan port pairs stay above their columns. The top's detailed route
       of run ``signoff-7``, on the same partition as ``signoff-6``, ended with
       no violation at its 8th pass, after 32 minutes.
     - Run ``signoff-7``, detailed route of the top
   * - P29
     - Sign-off's RTL check of the release 1.1 top found 16 registers whose next
       states differ from the RTL (``u_ifft.u_twiddle.twiddle_real``). Synthesis
       had moved the cosine index register of ``ifft_twiddle`` behind its table,
       as 15 ``cosine_value`` registers, so the netlist's registers hold other
       values than the RTL's for a cycle after power-up. The release 1.0 netlist
       has the same structure.
     - high
     - Fixed in the RTL, not yet signed off. ``ifft_twiddle`` registers the
       table's output itself, with the sign a cycle later, so the latency is
       unchanged. A trial synthesis of the unit keeps every RTL register name;
       the FFT unit bench, the top bench, coverage and mutants pass.
     - Run ``signoff-8`` (``rtl``); the next sign-off run of the top
   * - P30
     - Hold at the register bus inputs in the scan modes: -0.344 ns at slow from
       ``s_axil_bready`` to ``u_regs/s_axil_bvalid``, 37 to 40 endpoints. The scan
       modes time these inputs against clk's mean arrival, while the flow timed
       them only against ``axil_clk``, whose gated branch arrives about 1.1 ns
       later. The gate drives 238 fF over two long branches, with a 1.5 ns
       slew, which widens the gap.
     - high
     - Fixed in the flow's constraints, not yet signed off: in the flow mode
       these inputs get a second hold reference at clk's mean arrival, so every
       hold repair sees the scan modes' case. The gate's load is left as it is
       and noted here. That form crashed the ECO stage until P34's fix. Not yet
       signed off.
     - Run ``signoff-8`` (``slack``); the next sign-off run of the top
   * - P31
     - Hold at the FFT SRAMs' inputs after the ECO stage: -0.070 ns at fast at
       ``u_sram3``'s address and -0.016 ns at ``u_sram0``'s, with many SRAM inputs
       at a few picoseconds. The ECO repaired hold to 0.03 ns on the base
       route's extraction and then routed every net again (P27).
     - high
     - The top's ECO repairs hold to 0.12 ns (``TOP_ECO_HOLD_MARGIN``). That repair
       stalled in ``signoff-9`` (P35), so P31 stays open.
     - Run ``signoff-8`` (``slack``, flat timing); the next sign-off run
   * - P32
     - Scan wiring is 5.52% of the top's routed signal wiring (5.38% before the
       ECO stage), against the target of 5%. The placed estimate of the
       chains had been 4.34% (``top-place-4``), and the routed wires take about
       1.18 times the estimate. About 20 mm of the 188 mm runs between the
       ports and the first register row and cannot be shortened by the order.
     - medium
     - Fixed: routed 4.46% in ``signoff-11``. The order trades runs of registers between
       neighbouring chains (placed 4.63% to 4.42%, ``signoff-9``, whose route
       read 4.93%). The stitch now moves the scan ports' buffers beside their
       ports: port buffering had put those of chains 8 to 11 beside the
       partition pins, 1,000 um away, and 13.9 mm of wire ran there and back.
       Placed 4.01% (``top-place-5``). The check's own over-count is P36.
       Hops across the FFT SRAMs, about 15 mm, are not shortened.
     - ``scripts/check_chains.py``, runs ``signoff-8``, ``signoff-9``,
       ``top-place-5``, ``signoff-11``
   * - P33
     - Static drop at the full-rate sweep was 1.0041% on VSS against 1.0%, and
       0.979 to 0.9998% on the other rail and workload, worst in the far
       partitions. Every supply tap stood over the FFT SRAM pairs in the
       middle of the die. The taps' TopMetal2, pins and TopVia2 arrays also stood
       a few nanometres off the 5 nm grid, and sign-off DRC failed on them.
     - high
     - Fixed, not yet signed off: the five columns an edge stand in the middles
       of five equal parts of the partitions' span, on the manufacturing grid.
       On the routed layout of ``signoff-8`` with only the taps rebuilt, the
       drop is 0.616 to 0.729% on both rails and workloads.
     - Run ``signoff-8`` (workload drop, ``drc``); a trial of the taps alone
   * - P34
     - With P30's fix, the top's ECO stage crashes in OpenSTA (ORD-2018, signal
       6) as soon as it times. The stage reads the SDC that the flow wrote and
       then the project's SDC again, and the written SDC now holds two input
       delays with different reference pins on each register bus input. Read
       once, either SDC times without error.
     - high
     - Fixed: the top's ECO stage keeps the SDC that the flow wrote and does not
       read the project's SDC over it (``ECO_WRITTEN_SDC_ONLY``). In the second
       ECO attempt of ``signoff-9`` the stage timed without the crash.
     - Run ``signoff-9``, and a plain session on its ECO input
   * - P35
     - The ECO's hold repair to 0.12 ns stalls: in run ``signoff-9`` it found 514
       endpoints and kept one buffer after 220 iterations, held at -0.774 ns by
       the window registers' scan inputs of ``u_regs``. Those paths belong to the
       divided register bus clock, which the flow times with both corners loaded
       and sign-off, one corner at a time, finds met. The SRAM inputs behind them
       (P31) got no repair.
     - high
     - Fixed: the top's ECO repairs hold in a session of its own with the fast
       corner alone, then slew, load and setup with both corners. On
       ``signoff-9``'s routed top it reached +0.120 ns with 34 buffers, and
       sign-off's ``slack`` passed every item (hold +0.0026 ns, setup
       +0.452 ns, run ``top-eco-2``).
     - Runs ``signoff-9`` and ``top-eco-2``
   * - P36
     - The scan wirelength check counted 1.5 mm of scan wiring on each of two
       ``u_hub`` nets whose scan hop is 5 um. The router joined their wire to a
       partition input through the pin of an antenna diode, and the check's
       graph of the wire did not join the pieces that end on that pin, so the
       trunk looked as if it served only the scan pin. On ``signoff-9``'s route
       the check read 168.0 mm where the wire holds 161.6 mm.
     - medium
     - Fixed: a pin's shapes join the wire pieces on it (``scripts/wire_graph.py``).
       Its tests on hand-written wires fail without the join.
     - ``tests/dft/test_wire_graph.py``; the check on ``signoff-9``'s route
   * - P37
     - In the top's ECO stage the antenna repair's jumpers and diodes left
       overflow at two gcells after a full route with none (GRT-0116), and its
       next antenna round then had guides marked congested that the detailed
       router refused (DRT-0352, run ``signoff-10``).
     - medium
     - Worked round, not removed. The ECO routes again with overflow allowed and
       counts it against the detailed route hook's limit, and its antenna rounds
       unmark the congested guides. The detailed router is left the overflow,
       which release 1.1 meant to avoid, and the cause of the repair's local
       overflow is not found.
     - Run ``signoff-10``; the ECO stage of ``signoff-11``
   * - P38
     - With the synchronized assertion of S3, ``rst_n`` and ``axil_rst_n`` act
       two edges after their port falls. In those two cycles the register file
       can take a handshake that its masked outputs did not offer, and a write
       taken there is written and cleared on the same edge. The output stage can
       pass a beat that ``m_axis_tvalid`` did not show, so ``PROFILE_CNT`` can
       count a last beat that left unseen before the reset clears it. The clear
       itself reaches the registers through their clear arcs, which OpenSTA does
       not time unless asked.
     - low
     - Accepted: every such value is cleared on the reset's second edge, and
       nothing that reaches a port or a later read is changed. The flat timing
       check times the clear arcs from both synchronized reset registers and
       reports those paths on a row of their own.
     - ``tb/unit/regs_tb.sv`` and ``tb/unit/axis_out_tb.sv`` (the reset window),
       ``scripts/flat_timing.tcl`` (row ``reset``) in ``make signoff``
   * - P39
     - ``repair_design`` in the top's ECO plans on the placement's estimate, so it
       leaves a net whose route goes round an obstacle. In run ``signoff-11`` the
       route of ``u_ifft/u_sram0/_048_`` went about 1 mm round the SRAM
       ``u_sram0`` for 234 um between its pins (182 fF), and its
       ``sg13g2_o21ai_1`` driver and the register it feeds were at 2.747 ns
       against their 2.507 ns slew limit at slow.
     - high
     - Fixed: a limit stage after the ECO reads the pins over a slew or load limit
       on the ECO result's own sign-off extraction and puts a buffer beside each
       net's driver, routing only the nets it changes (``ECO_PHASE=slew`` in
       ``flow/common/eco.tcl``). On ``signoff-11``'s top it added one
       ``sg13g2_buf_4``, and sign-off's ``electrical`` check passed every item
       (worst slew 0.263 ns against 0.595 ns at slow).
     - Run ``signoff-12`` (``electrical``); run ``signoff-13``
   * - P40
     - The top's ECO sessions time the inputs that the SDC gives against the mean
       arrival of ``clk`` from the reference pin that the flow's written SDC
       froze at an earlier stage (``u_ifft/u_sram2/rdata[11]``, 2.427 ns at
       slow), while sign-off picks its own on the final layout (2.336 ns in run
       ``signoff-12``). The sessions therefore read those inputs' hold 0.091 ns
       higher than sign-off: after the limit stage sign-off read -0.014 ns at slow
       on ``scan_in[7]`` to ``u_regs/s_axil_rdata[7]`` (SCD), which a hold repair
       with a 0.05 ns margin read at +0.077 ns and left.
     - high
     - Worked round: a hold stage after the limit stage repairs hold on its result's
       own sign-off extraction with the slow corner alone and a margin of 0.15 ns,
       sign-off's 0.05 ns above the offset. It added 6 hold buffers on 11
       endpoints and routed 93 nets again, and sign-off's ``slack`` passed every
       item (hold +0.018 ns at slow, on ``scan_in[18]``, which the session had
       put at 0.15 ns or more before its route, so the offset is not a fixed
       0.091 ns). The frozen reference pin itself stays:
       the ECO reads the written SDC, since reading the project's SDC over it
       crashed OpenSTA in run ``signoff-9``.
     - Run ``signoff-13`` (``slack``)

Review of the area recovery (release 1.1)
-----------------------------------------

The plan to bring the partition under 16,000 logic cells and the top's own under
50,000 was reviewed against the requirements and the release 1.0 design before any
RTL changed (A1 to A5). The changed design was then read again against the
specification and the interface, with its own simulations, which gave V1.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Taking the butterfly's carry-save product registers out cuts L from 7 to
       6, and butterfly k then writes the SRAM pair that butterfly k + 6 reads in
       the same cycle. A product narrower than 46 bits changes what ``round_14``
       rounds, so bins differ bit for bit.
     - high
     - L = 7 and the 46-bit products stay. The butterfly's cells come out of its
       Booth trees, which now cover only the live bits of each partial-product
       row, with the signs and the rounding folded in (``ifft_multiplier``).
       The top's target of 50,000 was confirmed by a trial synthesis first
       (45,156, run ``area-study-1``).
     - The top bench (every bin against the model, ``CONFIG``),
       ``tb/unit/ifft_tb.sv`` at 2, 3 and 4 multipliers, run ``area-study-1``
   * - A2
     - ``norm_valid`` at cycle 187 of a 192-cycle dwell, which the old rule (5 to
       f - 5) allows. A 72-step normalization then starts at 188 and the dumps
       take the next dwell's sums at 196, so most steps read the wrong sums, and
       a second pulse 15 cycles later meets a running normalization.
     - high
     - The specification states the new rule, 5 to f - 69 cycles after
       ``dwell_end`` with pulses at least 74 apart (Partition memory), and the
       ``normalizer`` flags a start during a normalization by an assertion.
     - ``tb/unit/sfd_chan_tb.sv`` and ``tb/unit/normalizer_tb.sv`` at both limits
       and the shortest spacing, with the bench assertion that no dump changes
       from the start to the last step
   * - A3
     - A 16,000-cell partition at the old aspect is about 94 um shorter, so about
       50 of its 220 spine-edge pins face the R90 FFT SRAM pairs, where only
       Metal5 crosses, the cause of the first top route's overflow.
     - high
     - The pin span is a lower bound on the partition's height
       (``FLOORPLAN_PIN_CLEARANCE``), and the top's generator solves its unit plan
       with R90 and with R0 FFT pairs and keeps the lower outline with every
       partition pin facing the hub.
     - ``scripts/check_floorplan.py`` (pins facing the hub, 54%, channels, 3:2)
       and ``tests/floorplan/test_unit_plan.py``
   * - A4
     - Scan flops and the clock tree grow with the flip-flop count, which the
       recovery barely moves, so the old single factor (1.43 at the top) would
       rise to about 1.47 and an outline set with the old factor would route
       near 59%.
     - medium
     - Growth by class: an area per flip-flop for scan and the tree, a factor on
       the rest, derived again from the first release 1.1 placements, and the
       band with them (specification, Cell growth and the utilization band).
     - The floorplan check at placement in CI and on the routed layouts
   * - A5
     - Scan nets are 4.60% of the top's signal wiring. Removing a fifth of the
       signal wiring while keeping the chained flops raises the share to about
       5.3 to 5.7%, over the target of 5%.
     - medium
     - The first release 1.1 placement measured 5.37% (run ``top-place-3``), so
       every top chain now runs as a U through a column of the spine, each
       segment holds its partition chain where the detour is shortest and comes
       back through top registers, and each port pair stands above its column
       (specification, Scan). The next placement measured 4.34% (run
       ``top-place-4``).
     - ``scripts/check_chains.py`` at placement and on the routed layout
   * - V1
     - A window read that waits for ``fetch``'s claim returns the old value when
       a write to the same step gets its BVALID on the same edge as the read's
       RVALID, although the interface said that a write accepted meanwhile is
       included.
     - low
     - The interface states the outcome exactly: the read returns every write
       whose BVALID came before its RVALID, and waits at most 69 ``axil_clk``
       cycles longer than a read with the port free. The RTL is unchanged.
     - A review probe of ``regs`` (not in the project); ``tb/unit/regs_tb.sv``
       has no case of this edge yet
