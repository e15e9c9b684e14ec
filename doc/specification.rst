Csardas-SFD specification
=========================

Csardas-SFD is the stepped-frequency demodulator and range-profile block of a
ground-penetrating radar SoC, built in IHP SG13G2 for a 120 MHz core clock. A sweep
is 128 frequency steps. In each step the block sets the synthesizer tuning word and
walks the 8 transmit antennas, one dwell each. Eight receive channels and one
reference channel are sampled in every cycle. For every dwell the block demodulates
each receive channel against a shared I/Q reference, accumulates it, normalizes it to
the reference channel's phasor and stores it. For every transmit-receive pair it then
turns the 128 stored steps into a 512-bin range profile by a windowed, zero-padded
inverse FFT and streams it out on AXI4-Stream.

The block is hardened as four identical channel partitions (``sfd_chan``, two receive
channels each) inside a top level (``sfd_top``). The top holds the sequencer, the
reference channel, the normalization coefficient, the FFT and the register, TAP and
memory BIST logic. The port and register tables that the SoC sees are in the
interface document. This document gives the design in enough detail to build and
verify each unit from it.

Units
-----

Top units, in data-flow order:

=================  ====================================================================
Unit               Job
=================  ====================================================================
``fe_io``          Input registers for the nine sample buses, output registers for the
                   synthesizer word and antenna select, at the west end of the west arm
``hub``            Second sample register at the spine centre, driving all partitions
``seq``            Sweep sequencer, dwell table, accumulate control, bank swap
``nco``            Shared I/Q reference (``lo_`` buses)
``demod_lane``     Reference lane, the same module as in the partitions
``norm_coef``      C = conj(R) / abs(R)^2 from the reference dump, fixed latency
``fetch``          Pair-major drain of the partitions' full bank, window multiply
``ifft``           512-point inverse FFT in four SRAMs
``axis_out``       AXI4-Stream output register
``regs``           AXI4-Lite slave and the register file, in the ``axil_clk`` domain,
                   with the window table (2,048 bits, one clock gate per byte) and its
                   one read port, which ``fetch`` claims while it drains a pair and the
                   AXI4-Lite read uses otherwise
``tap``            IEEE 1149.1 TAP with the scan and BIST data registers
``mbist_ctl``      BIST launch and status between ``tck`` and ``clk``, March C- engines
                   of the four FFT SRAMs
``clk_rst``        ``axil_clk`` gate and the three reset synchronizers
=================  ====================================================================

Partition units: port registers, two ``demod_lane`` instances, ``normalizer``,
``bank_writer``, ``drain``, four ``sfd_sram`` and four March C- engines
(``mbist_march``). Shared wrappers: ``sfd_sram`` holds every SRAM, ``sfd_clkgate``
every clock gate (``sg13g2_slgcp_1``) and ``sfd_sync`` every synchronizer.

Clocks
------

=============  ===========  ======================================================
Clock          Frequency    Source
=============  ===========  ======================================================
``clk``        120 MHz      Port ``clk``. Scan shift and capture run it at 25 MHz.
``axil_clk``   60 MHz       ``clk`` gated by the port ``axil_clk_en``
``tck``        10 MHz       Port ``tck``, asynchronous to ``clk``
=============  ===========  ======================================================

The SoC drives ``axil_clk_en`` from its own ``clk`` register, high in every second
cycle, and uses the same enable for its own 60 MHz clock gate. We gate ``clk`` with
that enable directly from the port, with no register in between, so ``axil_clk``
rises on the ``clk`` edge that ends a cycle in which ``axil_clk_en`` is high, exactly
as the SoC's copy does. A register on the enable would put our ``axil_clk`` one
``clk`` cycle behind the SoC's and break both the 7.5 ns port budget and the
AXI4-Lite handshake. The port's arrival is constrained against ``clk`` in the SDC.
The gate is an ``sg13g2_slgcp_1`` whose test enable is ``test_mode``, so
``axil_clk`` runs at the ``clk`` rate in scan. No reset touches the gate.

``axil_clk`` and ``clk`` are related and timed together, so signals between the
register file and the core need no synchronizer. ``tck`` crossings use
synchronizers and a four-phase handshake.

Every SRAM has its own clock gate in its ``sfd_sram`` wrapper, enabled in every cycle
in which the macro is accessed or its BIST hand-over is in progress, and forced on by
``test_mode``. The clock tree builder would delay that branch to the registers'
latency with a chain of delay buffers, and the flow takes the chain out, so each
SRAM is clocked early from its own gate branch: 0.60 ns before the mean of the
partition's registers at the slow corner (1.08 against 1.68 ns, run
``chan-route-2``). Hold repair puts delay cells on the macro inputs for the rest of
their hold requirement.

Port budgets count from the mean clock arrival at the block's registers, and the
registers on port paths are kept within 300 ps of that mean. The SoC balances its
tree against that mean, so the block's own insertion delay does not come out of the
2.7 ns that the front-end budget leaves inside the block. We therefore put the
``fe_`` output registers on the ordinary tree, not on an early branch, which would
move them further from the mean than the port skew limit allows. Each of them is fed
by an adjacent register in ``fe_io``, so its input path is short.

``axil_clk_en`` must arrive within 3.0 ns of the ``clk`` edge, since it comes from a
register beside the SoC's own gate and must meet the setup of our gate's latch.

Resets
------

Each domain has its own active-low reset port, bypassed by ``test_mode`` so that scan
controls every reset directly. ``rst_n`` and ``axil_rst_n`` pass through a two-stage
synchronizer on both edges, so they reach the registers of their domain on a clock
edge, and a register that another domain samples never changes between that
domain's edges. Each also has an ``sfd_sync`` pair with asynchronous assertion that
releases on the same edge and drives only what must fall with the port: the
AXI4-Lite ready and valid outputs, ``m_axis_tvalid`` and the ``fe_`` output
registers with the stage before them. ``trst_n`` is synchronized by an ``sfd_sync`` pair, and what the ``tck``
domain hands to ``clk`` either crosses a synchronizer or has no reset. Every
partition synchronizes its ``rst_n`` again with its own pair.

==============  =========  ================  =============================================
Port            Domain     Minimum length    What it resets
==============  =========  ================  =============================================
``rst_n``       ``clk``    8 ``clk``         ``seq``, ``nco``, reference lane,
                           cycles            ``norm_coef``, ``fetch``, ``ifft``,
                                             ``axis_out``, the ``clk`` side of
                                             ``mbist_ctl`` and every partition
``axil_rst_n``  ``axil``   8 ``axil_clk``    ``regs``: the AXI4-Lite slave, the control
                           cycles            and table registers
``trst_n``      ``tck``    4 ``tck``         ``tap`` and the ``tck`` side of
                           cycles            ``mbist_ctl``
==============  =========  ================  =============================================

The minimum lengths cover the reset synchronizers (two cycles), the partitions'
second synchronizer (two more ``clk`` cycles) and the four-phase BIST handshake,
whose ``clk`` side must see a low request before it leaves reset. ``rst_n`` and
``axil_rst_n`` take effect on the second rising edge of their clock after the port
falls, while the outputs named above fall at once. Control registers use the synchronized reset on
their asynchronous clear, and data registers are qualified by reset valid bits.

A reset of one domain alone does the following.

* ``rst_n`` alone stops the sweep and any profile in progress. ``fe_tx_sel``,
  ``fe_synth_word`` and ``fe_synth_load`` return to zero, ``m_axis_tvalid`` falls
  and the partially sent profile is abandoned without ``m_axis_tlast``. The partition
  banks return to bank 0 filling with nothing to drain. The register file, its tables
  and ``axil_clk`` are untouched, and AXI4-Lite transfers continue; status registers
  read their reset values while the core is in reset. BIST engines stop and their
  status clears. A BIST launch from the TAP that is pending is carried out once the
  core leaves reset; a launch whose handshake is cut by the reset may be carried out
  twice, which gives the same result.
* ``axil_rst_n`` alone returns every read-write register and table to its reset
  value, clears ``CTRL.run`` (so the sweep in progress finishes and no new one starts)
  and drops any AXI4-Lite transfer in progress. The rest of the sweep uses the reset
  values from the next point at which each is sampled (see Sweep and dwell timing).
  These registers take the reset synchronously on ``axil_clk``, so the core never
  sees a table change between clock edges. The status bits and counters belong to
  the core and are cleared only by ``rst_n``. The slave offers no address, write data or
  response handshake from the moment the port falls until its synchronized reset
  ends, so an access presented in the first cycle after the reset ends waits two
  ``axil_clk`` cycles for ``AWREADY``, ``WREADY`` or ``ARREADY``. A write whose address
  and data were both taken before the port fell is done on the next ``axil_clk`` edge,
  one cycle before the reset clears it.
* ``trst_n`` alone puts the TAP into Test-Logic-Reset, selects IDCODE, clears
  ``test_mode``, the last MBIST_CTRL value and the BIST launch request. Reaching
  Test-Logic-Reset through ``tms`` clears ``test_mode`` and keeps the last MBIST_CTRL
  value. It stays in Test-Logic-Reset until the second rising ``tck`` edge after
  ``trst_n`` rises, and follows ``tms`` from the third edge on. BIST engines already running carry on, and their status stays readable.
  A launch whose handshake ``trst_n`` cuts may be dropped or carried out, so it is
  launched again after the reset.

No port accepts a transfer while the logic behind it is in reset. ``m_axis_tvalid``
is low while the core is in reset, the AXI4-Lite ready signals are low while the
register file is, and the TAP ignores ``tms`` while it is.

Sweep and dwell timing
----------------------

A sweep is 128 steps of 8 dwells. Step ``s`` uses antennas 0 to 7 in order, and the
dwell of antenna ``a`` lasts ``DWELL[a].length`` cycles, of which the first
``DWELL[a].blank`` are not accumulated. Dwells follow each other with no idle cycle,
also at a step change, so a sweep at the shortest dwell of 192 cycles lasts
128 x 8 x 192 = 196,608 cycles. Sweeps follow each other while ``CTRL.run`` is set,
separated only by the bank swap wait.

Dwell start. A dwell starts at the ``clk`` edge E0 at which the ``fe_tx_sel``
output register is loaded with the dwell's antenna, even where the value does not
change. At the first dwell of each step, the same edge loads ``fe_synth_word`` with
``SYNTH_START + s * SYNTH_STEP`` (modulo 2^32) and sets ``fe_synth_load`` for exactly
one cycle.

Sample index. Sample ``k`` of the dwell (``k`` = 0 to length - 1) is the value that
the ``fe_io`` input register captures at edge E0 + 1 + k. Samples with
``k < blank`` are discarded, and samples with ``blank <= k < length`` are accumulated,
so a blanking time of ``length`` or more accumulates nothing. The next dwell starts at
E0 + length.

Latency. A sample reaches the accumulator in exactly six registers: ``fe_io``,
``hub``, the partition input register (the matching register in the top for the
reference lane), two mixer stages and the accumulator. The sample captured at edge
E0 + 1 + k is added at edge E0 + 6 + k. ``seq`` computes the accumulate controls from
the cycle at which ``fe_tx_sel`` leaves its register, and delays them through a
matching pipeline, so that the partitions' ``dwell_`` inputs and the ``lo_`` inputs
for sample ``k`` are at the partition ports in the same cycle as ``adc_`` sample ``k``.

Sampling of settings. ``seq`` takes ``DWELL[a]`` when it starts the dwell, two
cycles before its start edge E0, so a write takes effect from the next dwell that
starts after it. The NCO takes ``NCO_FREQ`` in every sample, so a write in the middle
of a dwell leaves that dwell's phase off ``k * NCO_FREQ`` and only the following
dwells are exact. The tuning word is accumulated: ``SYNTH_START`` is read at the
start of a sweep, and ``SYNTH_STEP`` at every step change, so a write during a sweep
changes the increments from the next step on. ``CTRL.run`` is read only before a
sweep's first dwell.

Pipeline of the controls. ``seq`` loads the antenna, tuning word and load pulse at
E0 - 2, the adjacent stage in ``fe_io`` at E0 - 1 and the ``fe_`` output registers
at E0. The NCO phase register loads at E0 + k, its magnitude register at E0 + 1 + k,
and ``lo_i`` and ``lo_q`` at E0 + 2 + k, together with the hub's ``adc_`` register
and the ``dwell_`` registers, so ``dwell_start`` is high two cycles after
``fe_tx_sel`` changes. ``dwell_addr`` and ``dwell_last`` are loaded with
``dwell_start`` and held for the whole dwell.

Dwell control at the partition ports, valid in the cycle in which ``adc_`` carries
sample ``k``:

===================  =====  ===========================================================
Port                 Bits   Meaning
===================  =====  ===========================================================
``dwell_acc_en``     1      Accumulate this sample (``blank <= k``)
``dwell_start``      1      First sample of a dwell (``k = 0``): the sum restarts
``dwell_end``        1      Last sample (``k = length - 1``): the sum is dumped after it
``dwell_addr``       11     Bank word address of the dwell, valid with ``dwell_end``
``dwell_last``       1      This dwell is the sweep's last, valid with ``dwell_end``
===================  =====  ===========================================================

Numbers
-------

All values are two's complement unless called unsigned. ``round_n(x)`` drops ``n``
low bits with rounding half up, ``(x + 2^(n-1)) >> n``, where ``>>`` is an arithmetic
shift (floor). ``wrap32`` keeps the low 32 bits as a signed value.

Samples. ``fe_rx_data`` and ``fe_ref_data`` carry 14-bit signed samples.

Reference. ``nco`` keeps a 32-bit phase ``p`` that is zero for sample 0 of every
dwell and advances by ``NCO_FREQ`` per sample, so sample ``k`` uses
``p = k * NCO_FREQ`` modulo 2^32. Its top ten bits ``u = p[31:22]`` index a
quarter-wave table ``T[i] = floor(32767 * sin(pi * i / 512) + 0.5)``, ``i`` = 0 to 256.
With ``q = u[9:8]`` and ``i = u[7:0]``, ``sine(u)`` is ``T[i]``, ``T[256 - i]``,
``-T[i]`` or ``-T[256 - i]`` for ``q`` = 0, 1, 2 or 3, and ``cosine(u)`` is
``sine((u + 256) mod 1024)``. The reference is ``lo_i = cosine(u)`` and
``lo_q = -sine(u)``, 16 bits each, so the mixer multiplies by exp(-j 2 pi p / 2^32).

Mixer. Each lane multiplies its 14-bit sample ``x`` by ``lo_i`` and by ``lo_q``
(30-bit products) and rounds each product to 24 bits,
``mi = round_6(x * lo_i)`` and ``mq = round_6(x * lo_q)``.

Accumulator. Two 40-bit sums per lane, ``Si = sum(mi)`` and ``Sq = sum(mq)`` over the
accumulated samples, one addition per cycle. 65,535 samples of at most 2^22 in
magnitude stay below 2^38, so the sum never wraps.

Normalization coefficient. ``norm_coef`` takes the reference lane's dump
``R = (Ri, Rq)`` and computes ``C = conj(R) / abs(R)^2`` as an 18-bit mantissa pair
with a shared exponent:

#. ``m = max(abs(Ri), abs(Rq))``. If ``m = 0``, the result is ``Ci = Cq = 0``,
   ``e = 0``, and the sticky flag ``STATUS.ref_zero`` is set.
#. ``e = bitlength(m) - 17``, from -16 to 23. ``Rni = Ri >> e`` and ``Rnq = Rq >> e``
   for ``e >= 0``, else ``Ri << -e`` and ``Rq << -e``. Both fit 18 bits.
#. ``D = Rni^2 + Rnq^2``, at most 2^35.
#. ``Ci = sign(Rni) * floor(abs(Rni) * 2^32 / D)`` and
   ``Cq = -sign(Rnq) * floor(abs(Rnq) * 2^32 / D)``, where sign(0) = 0.
   Each magnitude is at most 2^16.

The result is exact to these formulas, takes the same fixed number of cycles for
every ``R`` (``NORM_LATENCY`` = 30 cycles, from the reference dump to ``norm_valid``) and is sent
to all partitions on the ``norm_`` ports with a one-cycle ``norm_valid``.

Normalized word. The ``normalizer`` scales each channel's dump ``S`` by ``C``. With
``n = 18 + e`` (2 to 41), ``Yi = sat16(round_n(Si * Ci - Sq * Cq))`` and
``Yq = sat16(round_n(Si * Cq + Sq * Ci))``, where ``sat16`` limits to -32,768 and
32,767. The result is ``S / R`` in Q2.14, so a channel equal to the reference gives
``Yi = 16,384`` and ``Yq = 0`` within one LSB, the floors in ``C`` taking up to one. The word written for a dwell holds
``{ch1_Q, ch1_I, ch0_Q, ch0_I}``, 16 bits each, where channel 0 of partition ``n`` is
receive channel ``2n`` and channel 1 is receive channel ``2n + 1``.

Window. The 128-entry window table holds unsigned 16-bit values with 1.0 = 32,768.
A stored value ``v`` (``Yi`` or ``Yq``) of step ``s`` becomes
``xw = round_8(v * WINDOW[s])``, a 24-bit value, so a rectangular window of 32,768
gives ``xw = 128 * v``.

Inverse FFT. Points ``X[0..511]`` are complex with 32-bit parts. Twiddles use the
quarter table ``TW[i] = floor(16384 * sin(2 * pi * i / 512) + 0.5)``, ``i`` = 0 to
128, and ``W[t] = (wr, wi)`` for ``t`` = 0 to 255 is ``(TW[128 - t], TW[t])`` for
``t <= 128`` and ``(-TW[t - 128], TW[256 - t])`` above, so ``W[t]`` is
exp(+j 2 pi t / 512) in Q2.14.

#. Load: for ``n`` = 0 to 127, with ``m = bitreverse7(n)``, ``X[4m]``, ``X[4m+1]``,
   ``X[4m+2]`` and ``X[4m+3]`` all take ``xw[n]``, sign-extended to 32 bits. This is
   the result of the first two radix-2 stages on the bit-reversed, zero-padded input,
   where every second input is zero and the twiddles are 1 and j.
#. Stages ``s`` = 3 to 9, with span ``h = 2^(s-1)``: butterfly ``k`` = 0 to 255 takes
   ``i = ((k >> (s-1)) << s) | (k & (h-1))``, ``t = (k & (h-1)) << (9-s)``,
   ``a = X[i]``, ``b = X[i+h]``, ``pr = round_14(br*wr - bi*wi)``,
   ``pi = round_14(br*wi + bi*wr)`` (full-precision sums, so three or four real
   multipliers give the same result), ``X[i] = wrap32(a + p)`` and
   ``X[i+h] = wrap32(a - p)``.
#. Bin ``k`` of the profile is ``X[k]``, in natural order.

An input word ``v`` with a rectangular window adds ``128 * v`` to every bin, so a
full-scale constant of 32,767 at all 128 steps gives bin 0 = 536,854,528, below 2^31.
The bound on any part of any bin is 128 * sqrt(2) * 2^23 < 2^31, so nothing wraps.

Partition memory
----------------

Each partition holds two banks of two SRAMs. Bank word address ``dwell_addr`` is
``{bank, step[6:0], antenna[2:0]}``. SRAM ``j`` = ``{bank, step[6]}`` holds the word
at row ``{step[5:0], antenna[2:0]}``. One bank fills with the running sweep while the
top drains the other. The ``bank_writer`` writes each normalized word at the address
that came with its ``dwell_end``, and pulses ``dwell_last_done`` once the word marked
``dwell_last`` is in the SRAM.

The ``normalizer`` makes the eight 40 x 18 products of a dwell one term at a time with
a single 44-bit adder. Each of the four results of a word (``Yi`` and ``Yq`` of
channel 0, then of channel 1) takes 18 steps of one cycle, which add the two
products of its pair digit by digit over the nine radix-4 Booth digits of the
coefficient, lowest digit first, so 72 steps make a word. The accumulator starts each
result at the rounding half 2^(n-1), and the cycle after its last step shifts it by
``n`` and saturates. The steps read the lanes' dump registers in place, one dump per
step, and the normalizer keeps no copy of them. Its last step must come before the
lanes take the next dwell's sums.

The normalization of a dwell starts in the cycle after ``norm_valid`` at the
partition port. With ``dwell_end`` high at the port in cycle 0, ``norm_valid`` in
cycle ``k`` and ``f`` the next dwell's length, the steps fall as follows:

=================================================  =======================
Event                                              Cycle
=================================================  =======================
The dump registers hold the dwell's sums           5 to ``f`` + 4
The dump waits for its coefficient                 from 6
The normalization starts                           ``k`` + 1
The 72 steps read the dumps, one per cycle         ``k`` + 2 to ``k`` + 73
The last result is shifted and saturated           ``k`` + 74
The word leaves the normalizer for the bank write  ``k`` + 75
=================================================  =======================

``norm_valid`` must therefore arrive between 5 and ``f`` - 69 cycles after its
``dwell_end``, 5 to 123 at the shortest dwell. An earlier pulse finds no dump waiting
and is lost, and a later one reads some of the next dwell's sums. Consecutive pulses must be at least 74 cycles apart, which this window
gives for consecutive dwells, and the ``normalizer`` flags a start during a running
normalization by an assertion. ``norm_exp`` must lie between -16 and 23, the range
that ``norm_coef`` gives, and the ``normalizer`` flags any other value by an
assertion. The top sends ``norm_valid`` 35 cycles after ``dwell_end``. The word is
written to the macro 77 cycles after ``norm_valid``, on the same edge as
``dwell_last_done`` leaves the partition, so the last word of a sweep is in its SRAM
112 cycles after the last ``dwell_end``.

The ``drain`` port reads one word per cycle at ``drain_addr`` when ``drain_req`` is
high, and returns it on ``drain_rdata`` with ``drain_rvalid``, in request order,
exactly 5 cycles later. The top never reads the bank that is filling.
If a read and a write meet on one SRAM in one cycle, the write is done and the read
returns an undefined word, still with ``drain_rvalid``.

Bank swap. The banks swap when the sweep in progress has ended, every partition has
pulsed ``dwell_last_done`` for it and ``fetch`` has sent the last value of the drain
bank to the FFT. The swap happens even with ``CTRL.run`` clear, so the last sweep's
profiles are still sent, and the next sweep starts on the same edge as the swap.
``SWAP_WAIT`` counts every cycle in which ``CTRL.run`` is set, no sweep runs and a
swap is pending, the swap cycle included, so it equals the idle time between sweeps.
``SWEEP_COUNT`` counts a sweep when ``seq`` ends its last dwell, two cycles before
the last dwell ends at the ``fe_`` ports. ``STATUS[1]`` is high while ``fetch`` or
``ifft`` is busy or ``m_axis_tvalid`` is high.

The first sweep after reset fills bank 0 and has nothing to drain. At the shortest
dwell the wait is the normalization and write of the last dwell, 117 cycles, so a
sweep takes 196,725 cycles. With two FFT multipliers at the shortest dwell the FFT is
slower than the sweep, the wait is long, and this is normal operation, not an error.

FFT schedule and memory
-----------------------

``fetch`` drains a full bank pair-major. Pair ``p`` = ``8 * tx + rx`` (0 to 63) is
receive channel ``rx`` of transmit antenna ``tx``. For each pair it reads steps 0 to
127 from partition ``rx / 2`` at ``{bank, step, tx}``, selects channel ``rx mod 2``,
applies the window and passes the 128 values to ``ifft``, one per cycle.

The FFT memory is four SRAMs. Point ``n`` lives in SRAM ``{parity(n), n[0]}`` at row
``n[8:2]`` for the whole transform. The two points of a butterfly of stages 3 to 9
differ in one bit of ``n`` above bit 0, so they lie in the two SRAMs of one pair, and
consecutive butterflies alternate between the pairs. A butterfly's results are
written ``L`` cycles after its reads, where ``L`` is the butterfly latency, a fixed
odd constant, so in every cycle the two reads and the two writes fall in four
different SRAMs. The load writes the four copies of a sample to the four SRAMs in one
cycle.

==================================  ======================  ======================
Step                                4 or 3 multipliers      2 multipliers
==================================  ======================  ======================
Load, window, stages 1 and 2        128                     128
Stages 3 to 9                       7 x (256 + L)           7 x (512 + L)
Bins 256 to 511 from memory         256                     256
Per profile, L = 7                  2,226                   4,018
64 profiles                         142,464                 257,152
==================================  ======================  ======================

The butterfly latency is ``L`` = 7 for every multiplier count, and one more cycle
per profile lets the last read of bins 256 to 511 clear the SRAMs before the next
load writes them. With two multipliers a butterfly is issued every second cycle and
still meets the odd-L rule. The last stage streams bins 0 to 255 as it makes them and writes bins 256
to 511, which are read out afterwards. The next load starts once bin 511 has been
read.

Measured at the ports, a profile takes 10 cycles more than the table, 2,236 cycles
with three or four multipliers and 4,028 with two. ``fetch`` requests a pair's first
word only once the FFT is ready for its load, so the drain read and the window
multiply lie between two profiles.

``IFFT_MULTIPLIERS`` is a parameter of ``sfd_top`` from 2 to 4, and its default is
3. Unit synthesis of the top's own cells (speed-mapped Yosys runs outside the flow,
good for comparing settings only) gave about 38,300, 44,300 and 47,400 cells at 2, 3
and 4 multipliers. Two multipliers come nearest the first size estimate, but a sweep's
64 profiles then take about 257,800 cycles, so both the profile and the sweep miss
the 3,000 and 197,000 cycles of the requirements. Three is the smallest setting that
meets both, and the sweep, not the FFT, then sets the pace.

Output stall rule. When ``m_axis_tready`` holds the output back, the last stage
stops issuing butterflies only for an even number of cycles, so that reads and
writes keep their odd distance. The output buffer has room for every result in
flight when issue stops. Bins 256 to 511 are plain reads and may stop at any cycle.

Profiles leave as 512 beats of ``m_axis_tdata = {Q, I}`` (32 bits each), bin 0
first, with ``m_axis_tlast`` on bin 511 and ``m_axis_tuser`` = pair number on every
beat.

SRAM wrapper
------------

Every SRAM is an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` inside ``sfd_sram``, which ties
``A_DLY`` high and both bit masks to all ones, joins ``A_CLK`` and ``A_BIST_CLK`` to
its own gated clock, registers every input beside the macro and registers
``A_DOUT``. A request at the wrapper's functional port in cycle ``c`` is applied to
the macro at edge ``c + 2``, and read data is at the wrapper's output from edge
``c + 3`` (``SRAM_READ_LATENCY`` = 3). The same input registers drive the
functional and the BIST pins, and ``A_BIST_EN`` selects which the macro uses.

``sfd_sram`` owns the hand-over between the functional and BIST ports. A BIST request
waits until the functional port is idle for a cycle. From then on, functional
requests are dropped until the hand-back ends. ``A_MEN`` and ``A_BIST_MEN`` are low,
with the clock running, at the macro clock edge before, at and after every change of
``A_BIST_EN``, as the macro's datasheet requires (Operation Tables). BIST destroys
the macro's contents, so the sweep or profile that meets it carries undefined data,
but no unit waits on the SRAM, so nothing hangs. In particular ``bank_writer``
counts a dropped write as done, so ``dwell_last_done`` still comes and the bank swap
goes on.

A core reset during BIST must keep the same rule. The enables fall at once, but
``A_BIST_EN`` is cleared by the wrapper's reset sequence on the second macro clock
edge of the reset, with the macro clock running, so the edges before, at and after
the change see both enables low. The minimum reset length of 8 cycles covers it.

Memory BIST
-----------

Each of the 20 macros has its own March C- engine, launched and read by its own bit.
March C- is w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down, r0 up,
over all 512 rows with all-zero and all-one words. An engine sets ``fail`` at the first mismatch and ``done`` when it
finishes, and both hold until the next launch. ``done`` rises 34 ``clk``
cycles after the last compare, which is more than two ``tck`` periods, so a
MBIST_STAT capture that shows ``done`` also shows the final ``fail``.

=====  =========================================
Bit    Macro
=====  =========================================
0-3    FFT SRAMs 0 to 3 in the top
4-7    ``u_chan0`` SRAMs 0 to 3
8-11   ``u_chan1`` SRAMs 0 to 3
12-15  ``u_chan2`` SRAMs 0 to 3
16-19  ``u_chan3`` SRAMs 0 to 3
=====  =========================================

The TAP's MBIST_CTRL launches every macro whose bit is written as 1, all at once if
all are set, by a four-phase handshake into the ``clk`` domain. A launch written
while an earlier handshake is still running is merged into the next one, and a mask
of zero launches nothing. MBIST_STAT returns
the 20 ``done`` bits and the 20 ``fail`` bits through synchronizers.

Scan
----

Scan runs on ``clk`` at 25 MHz with ``test_mode`` high, set by the TAP's SCAN_MODE
register. ``test_mode`` forces every clock gate on and bypasses every reset
synchronizer. There are 20 chains. Each partition has four internal chains of equal
length, stitched in placement order, with a lockup latch before each scan output. The
top has four chains of its own and sixteen segments, each holding one partition
chain, with lengths computed from the partitions' real chains so that every chain is
within 5% of the longest. A lockup latch sits at every place where a chain passes
from one clock tree to another.

Every scan port is on the north edge, so each top chain runs as a U through a column
of the spine, down and back up. The columns are as wide as each chain's share of the
top's registers: the segments of the west partitions take the western columns, the
top's own chains the middle and the segments of the east partitions the eastern
ones, and the arms join the outermost chain on each side. A segment enters its
partition chain where the detour to the partition's scan pins is shortest, and
continues through top registers after it, so no wire runs empty from a partition
back to the ports. The floorplan generator puts each ``scan_in`` and ``scan_out``
pair above its chain's column. In release 1.0 the segments led their partition
chains and 16 wires ran from the partitions' scan outputs to the ports, and with the
smaller release 1.1 top that order put 5.37% of the signal wiring on the chains at
placement, over the 5% target (finding A5). The TAP's registers are not scanned. The scan ports
are declared in the RTL at both levels, with outputs tied low until stitching. Each
``scan_out`` port is driven through an AND with ``scan_en``, so it is low outside
shift even where a chain ends on a register without a reset (finding P5).

Floorplan
---------

The block is a 3:2 rectangle, width to height. A spine runs its full height in the
middle and holds the top's logic, its four FFT SRAMs and the clock root. The four
partitions stand two on each side of the spine. Between the two west partitions an
arm of the top runs from the spine to the west edge and carries the front-end
buses, with ``fe_io`` at its west end. An east arm does the same for ``m_axis_`` and
``axis_out``. The AXI4-Lite, TAP, clock, reset and scan ports enter on the north
edge at the spine. The AXI4-Lite ports stand over the strip west of the north FFT
SRAM pair, where the register file starts, and the TAP, clock, reset and ``scan_en``
ports over the strip east of it, where the TAP sits; only the scan port pairs stand
over the pair, each above its chain's column. A net from a port over the pair can
cross it only on Metal5 and TopMetal1, both taken in part by the SRAM's supply grid,
and with 127 of the 156 north ports over the pair the top's detailed route left
violations over it (finding P28).

=============  ======  ===========  ==========  =========
Instance       Corner  Orientation  SRAM edge   Pin edge
=============  ======  ===========  ==========  =========
``u_chan0``    NW      R0           north       east
``u_chan1``    NE      MY           north       west
``u_chan2``    SW      MX           south       east
``u_chan3``    SE      R180         south       west
=============  ======  ===========  ==========  =========

The partition is laid out once, as ``u_chan0`` sees it, with its SRAMs on its north
edge and its pins on its east edge. The orientations then put every partition's
SRAMs on the die's outer edge and its pins on the spine. The partitions abut the
spine and the arms. The only other gaps lie between a partition and the die edge.
They are plain channels of at most 40 um, kept free of cells by a placement
blockage, and they carry pin escape and the power ring.

Utilization is the standard-cell area over the region's area less the SRAM
footprints and their halos. The cell area counts buffers, clock tree cells and hold
cells, and leaves out fill and decap. The regions are each partition's core and the
top region, which is the spine with both arms. The target is 54% in every region.
In the sums below a partition's core is its whole outline. The floorplan generator
adds a margin of about 5 um around the core for pin escape.

Partition
~~~~~~~~~

Each SRAM is 784.48 x 191.34 um, so four take 600,410 um2. With a 10 um halo on
every side a macro blocks 804.48 x 211.34 um, and four block 680,075 um2, a little
less where a halo meets the core edge. A partition's area is therefore its cell area
divided by 0.54, plus 680,075 um2.

The final cell area is not known at the floorplan. The floorplan generator takes the
synthesized cell area without the buffers that synthesis inserted, which the
floorplan stage removes, and adds what the flow adds later, class by class. Scan
flip-flops and the clock tree grow with the flip-flops, so every flip-flop adds
``FLOORPLAN_FLOP_AREA``. Ties, repair, port and SRAM input buffers, the scan stitch,
hold buffers and antenna diodes grow with the logic, so the synthesized area is
multiplied by ``FLOORPLAN_CELL_GROWTH``. Below, utilization with growth is this grown
area over the region. Both settings, and the band that the floorplan check takes
from them, are derived under Cell growth and the utilization band.

The four SRAMs stand R90 and MXR90 along the outer edge in two pairs, with the pins
of each pair facing each other across an 80 um channel. Inside the halos the channel
is 60 um wide. It opens into the logic below the SRAMs. The placer puts the SRAM
interface registers near the logic that feeds them, up to 600 um from the macro, and
an SRAM input takes at most 0.6 ns of slew. So each SRAM input net whose driver
stands more than 100 um away gets a buffer in the channel beside its pins after
global placement, and the long wire ends on a cell input (finding P3). With halos the row of four macros is 965.36 um wide and 804.48 um tall.
The logic fills an L around it, a strip along the spine edge that holds the mixers
and accumulators and a strip along the arm. The logic east of the SRAMs is 0.65
times as deep as the logic south of them (``FLOORPLAN_EAST_TO_SOUTH``). This ratio
sets the partition's aspect, and through the spine the top region's utilization, as
the next section shows. The macros block only Metal1 to Metal4, so Metal5 can cross
them.

The ports stand in the south 330 um of the spine edge (``FLOORPLAN_PIN_SPAN``), and
in the top that part of every partition's edge must face the hub between the FFT
SRAM pairs. Only Metal5 crosses those macros, and the supply vias of their own grid
take many of its tracks. With the ports spread along the whole edge, two thirds of
them faced the SRAMs, and the top's first global route stopped converging at about
600 overflowing cells over them (run ``top-route-1``).

The span is therefore a lower bound on the partition's height. The highest port
must stand at least as far from the partition's outer edge as the FFT pairs reach
past it (``FLOORPLAN_PIN_CLEARANCE``). With their halos, R90 pairs reach 798.26 um
from the die edge and R0 pairs 476.46 um. Less the 11.34 um channel of the south
partitions, that is 786.92 or 465.12 um past the partition's edge. With the ports'
span and the core margin, a partition under R90 pairs must be at least 1,121 um tall
and one under R0 pairs 799 um. The top of release 1.1 has R0 pairs (see Spine, arms
and outline), so the clearance is 470 um and the partition at least 804 um tall. Where the cells alone would give a lower core, the generator raises it to
this height and makes the logic east of the SRAMs shallower to keep the area. The
port pitch is a whole number of Metal3 tracks, so the 220 ports and the gaps between
their groups end 325.08 um above the south edge, a little short of the span. The
floorplan check holds every placed partition to the span and the clearance, and
every partition port of the placed top to the hub.

Rotated SRAMs are unusual, so the first floorplan of each level must show two things
before we rely on them. pdngen must reach the rotated macros' supply pins, whose
Metal4 straps then run east to west and are crossed by TopMetal1 with stacked vias.
A detailed route must reach every macro pin. If either fails, the SRAMs go R0 and MX
in pin-facing stacks, the outline is solved again, and the utilization that follows
is recorded. A trial run on a partition (see ``runs/``) showed the first, since
pdngen reached the rotated macros. For the second, the detailed router's violations
fell from 18,414 to between 2 and 6 over its iterations, not to zero, so the routed
partition must still show every macro pin reached.

Spine, arms and outline
~~~~~~~~~~~~~~~~~~~~~~~

The FFT SRAMs stand in the spine either as two pin-facing R90 pairs, one at the north
end and one at the south end, or as two pin-facing R0 and MX pairs, one above the
other, at the same ends. With halos an R90 pair blocks 482.68 x 804.48 um and an R0
pair 804.48 x 482.68 um.

The spine and the outline follow from a plan of the top's units (finding R7), which
the floorplan generator makes from the synthesized netlist. Each unit's cell area,
grown by class from its own cells and flip-flops, gets a region at 54% in the places
the data flow gives it, filled in this order.

=================  ==========================================================
Unit               Places, in order
=================  ==========================================================
``fe_io``          West end of the west arm
``axis_out``       East end of the east arm
``tap``            Strips beside the north SRAM pair, then the hub
``mbist_ctl``      Strips beside the north SRAM pair, then the hub
``regs``           North-west strip under the AXI4-Lite ports, then the hub
``ifft``           The channels of both SRAM pairs, the strips beside them,
                   then the south of the hub
Other units        The hub between the pairs. The reference lane and
                   ``norm_coef`` may continue into the arms
=================  ==========================================================

The generator starts from arms of ``FLOORPLAN_ARM_HEIGHT`` (60 um) and makes the
3:2 outline taller, one row at a time, until every unit has its region at 54%. It
does this for both SRAM arrangements, and then counts in each the partition ports
that stand level with an FFT SRAM or its halo. Of the arrangements that leave every
port opposite the hub, it builds the one with the lower outline, and the R90 pairs
on a tie, since their supply pins cross the TopMetal1 straps and their pin access
was shown in the partition. The partitions of release 1.1 are 1,065.96 um tall, so
R90 pairs would leave 110 of the 880 partition ports opposite their macros (finding
A3), and the top is built with R0 pairs. The regions are a plan and not
fences. The floorplan check reports each unit's placed cells against its region.

R0 pairs have their Metal4 supply pins parallel to the TopMetal1 straps, so the
top's grid reached them at first only where a strap happened to lie over a pin: 43
VDD and 21 VSS via stacks to each macro, against 340 of each on R90 pairs. Its
Metal4-to-TopMetal1 stacks also ran the length of each pin as columns of Metal5,
which closed every Metal5 track across the pairs (634 tracks over in a trial global
route). The SRAM grid of upright macros therefore has five pairs of 2 um Metal5
stripes across each macro, 38 um apart, joined down to the pins and up to the
TopMetal1 straps. Every macro gets 340 via stacks a rail, and the stripes take 65 of
the 455 Metal5 tracks over a macro and leave the rest to the signals that cross the
pairs. The grid of rotated macros stays as in release 1.0.

The supply taps stand over the FFT SRAMs at each edge, in the middles of five equal
parts of their span, and each spur runs on to the first TopMetal2 strap of its rail
past the SRAMs and their halo, four straps at least. Over R0 pairs the TopMetal1
straps are only 191 um long, and spurs of four straps stopped inside the pair. The
taps link each arm's outer TopMetal2 straps to their rail's nearest strap over a
partition. From about 80 um an arm holds three straps or more, and the next strap
in from each edge is then linked across the outer one, between the outer strap's
links. Any strap further in must meet a linked strap of its rail over the arm's
TopMetal1 straps, and the floorplan stage stops if a rail is not one connected grid.
The arms of this outline hold two straps.

Each arm is at least 60 um tall, which gives 142 horizontal tracks on each of Metal3
and Metal5 at their 0.42 um pitch. The west arm carries 162 front-end wires (126
sample bits in, 36 control bits out). They fill 57% of those 285 tracks, or 84% of
what remains after the flow's global-route adjustments.

For partitions of width W and height H, arms of height a and plain channels of
width c at the die edge, the die is 2H + a + 2c tall and 2W + S + 2c wide, where S
is the spine's width. The 3:2 outline then fixes the spine::

    S = 3H - 2W + 1.5a + c

The top region's area is S (2H + a + 2c) + 2a (W + c). Once the cells set a
partition's area, its aspect ratio is the main choice left, and through the spine it
sets the top region's utilization. Near the measured sizes, 10 um more partition
height widens the spine by about 52 um, and 10 um more spine adds about 23,500 um2
to the top region, about 0.7 points of utilization.

Worked example
~~~~~~~~~~~~~~

The first estimates were 15,000 cells per partition and 17,000 of the top's own,
77,000 in all. They gave partitions of 1,224 x 964 um, a spine of 548 um and a die
of 3,027 x 2,018 um. The first synthesis, with the flow's recipe and without ABC
buffers, came out much larger, so the planned sizes are now about 22,000 cells per
partition and 61,500 of the top's own, about 150,000 in all, at
``IFFT_MULTIPLIERS`` = 3. The planned sizes were corrected at that synthesis: the
sign-off limits now give twice the corrected sizes as ceilings, 44,000 cells for
``sfd_chan`` and 123,000 for the top's own cells, since synthesis settings alone move
the count by half, and freeze each level's outline as a goal on its die area, at most
1,385,100 um2 for ``sfd_chan`` (1,225.44 x 1,130.22 um) and 8,453,600 um2 for
``sfd_top`` (3,561.12 x 2,373.84 um). The partition reached that size only after a change to the
``normalizer``: with four real 40 x 18 multipliers it took about 45,500 cells, and a
single time-shared multiplier brought it to 22,000. Release 1.1 makes the products
iteratively (see Partition memory), and the partition synthesizes to 12,785 logic
cells.

In the partition the generator counts 280,428 um2 of cells without the 1,624
buffers that synthesis inserted. Grown by 1.35 at 54%, they need 701,070 um2 of free
area. The smallest core with the SRAM row on its north edge and the 0.8 ratio that
holds it leaves 260 um of logic east of the SRAMs and 328 um south of them.

At the top the generator counts 832,824 um2 of cells without 4,147 synthesis
buffers, 1,124,313 um2 with growth. With 60 um arms the die is 3,527.04 x
2,351.16 um, and the units need 58.0% of the top region with R90 pairs and 57.8%
with R0 pairs. Six rows more make every unit fit at 54% in both arrangements: the
die is 3,561.12 x 2,373.84 um, the arms 82.68 um and the spine 1,080.24 um. The
top region then has 2,098,835 um2 free with R90 pairs, 53.6% with growth, and
2,106,471 um2 with R0 pairs, 53.4%. Both need the same outline, so the R90 pairs
stay.

Release 1.1 removes logic at both levels while keeping nearly every flip-flop, and
its outlines are derived again with the growth by class of Cell growth and the
utilization band. The partition synthesizes to 12,796 cells without 1,136 synthesis
buffers, 187,117 um2 with 1,761 flip-flops, which grow to 282,357 um2 and need
522,883 um2 of free area at 54%. The top's own cells are 45,186 without 3,322
synthesis buffers, 689,022 um2 with 6,862 flip-flops, which grow to 969,500 um2.

The partition's aspect is the main choice left. For a given area, a taller partition
widens the spine beyond what the top's units need, and a lower one narrows it until
the generator makes the arms taller to fit them. We solved the top's unit plan for
several aspects, each with R0 pairs. The last column is the arm height below which
the supply taps of that time could link every strap at that partition height. The
taps now link arms of any height (see Spine, arms and outline above), so that column no
longer limits the choice.

=====  ======================  =========  ======  ==========  ======================
Ratio  Partition W x H (um)    Die (mm2)  Arms    Taps limit  Top region with growth
=====  ======================  =========  ======  ==========  ======================
0.5    1,107.36 x 1,088.64     7.716      64.26   103.80      46.3%
0.6    1,126.08 x 1,073.52     7.511      64.26   88.92       51.6%
0.65   1,134.24 x 1,065.96     7.436      68.04   96.48       53.8%
0.7    1,141.92 x 1,058.40     7.436      83.16   104.04      53.7%
0.75   1,149.12 x 1,050.84     7.436      98.28   81.60       53.6%
0.8    1,155.36 x 1,043.28     7.436      113.40  89.16       53.4%
=====  ======================  =========  ======  ==========  ======================

At 0.6 and below the spine is wider than the units need, and the top region falls
under the floorplan check's band. From 0.65 to 0.8 the die is the same, and the arms
grow, so that only 0.65 and 0.7 leave them below the taps' limit. We take 0.65, which
leaves the larger margin (28.44 um). The partition's core is then 1,124.64 x
1,058.40 um and its outline 1,134.24 x 1,065.96 um, 1.209 mm2 against 1.385 mm2 in
release 1.0, with 53.6% of the free area taken with growth. It is frozen with the partition's RTL
(``FLOORPLAN_CORE_SIZE``). Under R0 pairs the ports need only 804 um of height, so
their bound does not bind. Under R90 pairs it would: the partition would have to be
1,073.76 x 1,122.66 um, which makes the spine 1,326.96 um wide, leaves the top region
at 38% with growth and makes the die 8.19 mm2.

The top generator then gives a die of 3,339.84 x 2,226.42 um (7.436 mm2), a spine of
1,041.36 um and arms of 68.04 um, with R0 pairs. R90 pairs would need one row more
and leave 110 of the 880 partition ports opposite their macros. The top region has
1,801,866 um2 free, 53.8% with growth.

Against release 1.0's 8.45 mm2 (3,561.12 x 2,373.84 um) the die is 12.0% smaller.
Area alone limits it, since every region is within half a point of 54% with growth
and the half point is the rounding of each outline to rows and sites. The 20 SRAMs
with their halos take 3.40 mm2 of it, 46%. The geometry that does bind is the
partition's height, which must keep the ports opposite the hub. R0 pairs reach only
476.46 um from the die edge where R90 pairs reach 798.26 um, so with R0 pairs the
partition can take the aspect that the top needs.

The sizes of release 1.1 come from its first placements.

===================================  ====================================  ================
Quantity (release 1.1)               Measured                              Run
===================================  ====================================  ================
Partition cells                      12,796 (1,761 flip-flops), 187,117    ``chan-place-2``
                                     um2
Top's own cells                      45,186 (6,862 flip-flops), 689,022    ``top-place-2``
                                     um2
Partition outline W x H              1,134.24 x 1,065.96 um                ``chan-place-3``
Partition core                       1,124.64 x 1,058.40 um                ``chan-place-3``
Partition free area                  526,642 um2                           ``chan-place-3``
Partition utilization                35.5% as synthesized, 53.6% with      ``chan-place-3``
                                     growth, 48.4% as placed
Die                                  3,339.84 x 2,226.42 um                ``top-place-3``
Spine width                          1,041.36 um                           ``top-place-3``
Arms                                 68.04 um                              ``top-place-3``
Plain channel width at the die edge  11.34 to 15.36 um                     ``top-place-3``
Top region free area                 1,801,866 um2                         ``top-place-3``
Top region utilization               53.8% with growth, 48.4% as placed    ``top-place-3``
FFT SRAM arrangement in the spine    R0 and MX pairs at the north and      ``top-place-3``
                                     south ends (R90 pairs: 110 partition
                                     ports opposite them)
===================================  ====================================  ================

Cell growth and the utilization band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 held the synthesized cell area, grown by a single factor of 1.35, at
54%. To see what the flow adds, we measured the cell area of every stage's database
of the partition in run ``chan-route-3`` and of the top in run ``top-route-5`` with
``scripts/utilization_growth.py``. It counts cells as the floorplan check does, and
divides by the area that the floorplan generator grows, which was 279,795 um2 in the
partition and 832,824 um2 at the top. The utilization is over the check's region,
701,298 um2 in the partition and 2,098,835 um2 in the top region.

==========================  ==================  ==================
Stage (release 1.0)         Partition           Top
==========================  ==================  ==================
Floorplan                   1.169 (46.7%)       1.167 (46.3%)
Placement                   1.273 (50.8%)       1.260 (50.0%)
Clock tree and hold repair  1.375 (54.9%)       1.403 (55.7%)
Global route                1.380 (55.0%)       1.420 (56.3%)
Detailed route              1.380 (55.1%)       1.420 (56.3%)
ECO stage                   1.381 (55.1%)       1.428 (56.7%)
==========================  ==================  ==================

The top's placed figure is the one that the floorplan check reported at placement
in ``top-route-5``, because a later placement in the same work area replaced that
run's placed database. A later placement of the same netlist in the same outline
gives 1.266 (50.2%).

After the ECO stage the growth broke down as follows, each class as a share of the
base.

==============================================  =========  =======
Cells added or enlarged (release 1.0)           Partition  Top
==============================================  =========  =======
Scan flip-flops in place of plain ones          10.8%      11.7%
Tie cells, one for each constant input          6.2%       5.0%
Repair, port and SRAM input buffers, stitch     10.5%      10.1%
Clock tree                                      9.6%       12.3%
Hold buffers                                    0.6%       2.5%
Antenna diodes                                  0.4%       1.1%
==============================================  =========  =======

Scan flip-flops and the clock tree, a fifth of the base at each level, grow with the
flip-flops, while the rest grows with the logic. Release 1.1 removed about a third
of the partition's logic and kept most of its flip-flops (1,761 of 2,078), so a
single factor no longer fits. The floorplan therefore grows the synthesized area A
of a level, or of a unit of the top, that holds F flip-flops to::

    A x FLOORPLAN_CELL_GROWTH + F x FLOORPLAN_FLOP_AREA

The settings come from the first placement of release 1.1 at each level and from
its clock tree step, measured again with ``scripts/utilization_growth.py``. The
partition is run ``chan-place-2`` (12,796 cells without 1,136 synthesis buffers,
187,117 um2 with 1,761 flip-flops). The top is run ``top-place-2``, in the outline
with R0 pairs that the partition of release 1.1 gives (45,186 cells, 689,022 um2 with
6,862 flip-flops). What comes after the clock tree step (repairs at global route,
antenna diodes and the ECO stage) cannot be measured before routing. It is taken
from release 1.0 as a share of the base, from the clock tree to the ECO stage in the
first table: 0.6% in the partition and 2.5% at the top.

==============================================  ================  ================
Class                                           Partition         Top
==============================================  ================  ================
Scan flip-flops in place of plain ones          14.51 um2 each    14.07 um2 each
Clock tree, at the clock tree step              14.38 um2 each    10.00 um2 each
Tie cells                                       8.1%              4.3%
Repair, port and SRAM input buffers, stitch     14.1%             8.4%
Hold buffers and repairs at the clock tree      0.9%              1.6%
After the clock tree (release 1.0)              0.6%              2.5%
``FLOORPLAN_FLOP_AREA``                         28.9 um2          24.1 um2
``FLOORPLAN_CELL_GROWTH``                       1.237             1.167
==============================================  ================  ================

The clock tree is taken from the clock tree step of release 1.1 and not from the
release 1.0 table, because that table comes from ``top-route-5``, which was built
before the top's own clock tree script. The top's tree there was 14.8 um2 for each
of its 6,916 flip-flops, against 10.00 um2 now. The signed-off top of release 1.0
(run ``signoff-2``), with the same synthesis in the same outline, routed at 54.7%
instead of 56.7%, and the smaller tree accounts for 1.6 of those 2 points. The
partition's tree is the flow's own in both releases, 12.9 um2 a flip-flop in release
1.0. With the release 1.0 figures alone the settings would be 27.4 um2 and 1.234 in
the partition and 28.9 um2 and 1.165 at the top.

For example, the top's 689,022 um2 and 6,862 flip-flops grow to 689,022 x 1.167 +
6,862 x 24.1 = 969,500 um2, a factor of 1.407, where the top's cells of release 1.0
under the same recipe grow by 1.377, since the logic shrank and the flip-flops did
not. The partition's 187,117 um2 and 1,761 flip-flops grow to 282,400 um2, a factor
of 1.509, where 1.35 would have planned 252,600 um2 and routed the partition near
60%.

The floorplan check accepts a routed layout from 53.0% to 55.0%, a point either
side of the target. The figures that the settings take from one placement move
between placements of one netlist. The partition placed again in its own outline
(run ``chan-place-3``), 3.7% larger than the one it was measured in, gave 13.22 um2
of tree a flip-flop (14.38 before), 0.5% of hold buffers (0.9%) and 0.5% more repair
buffers, so single classes moved by up to 0.4 points of its region and the total by
0.4. The outlines leave up to half a point over, since they grow a row or a site at
a time and the top's until every unit fits, and in release 1.0 the ECO stage added
0.4 points at the top. A routed layout outside the band has grown by less or more
than the settings say, and they must be derived again before the outline is reused.

A placed database still lacks the clock tree, the hold buffers and what comes after.
The check adds them by class: ``FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT`` for every
placed flip-flop (the tree, 14.4 um2 in the partition and 10.0 um2 at the top), and
``FLOORPLAN_PLACED_GROWTH`` on the placed cell area for the rest (1.011 and 1.032,
which are the 1.5% and 4.1% of the base that come after placement, over the placed
area). It then holds the estimate to the routed band. The partition of
``chan-place-3`` is placed at 48.4% and estimated at 53.8%, and its clock tree step
gave 53.0%, which the 0.6% still to come makes 53.2%. The top of ``top-place-2`` is
placed at 47.8% and estimated at 53.2%, and its clock tree step gave 52.1%, or 53.0%
with what is still to come. In the outline that its own settings give
(``top-place-3``) the top is placed at 48.4% and estimated at 53.8%. The check is
run on the legalized placement and on the routed layout. A database with clock tree
cells but no signal routing is not one of its inputs, and the check fails on it.

