Csardas-SFD interface
=====================

This document gives what the SoC and the partitions see at their ports: every port,
every register and every TAP register, and the outcome wherever two requests can meet
on one address or resource.

Top ports
---------

Timing budgets are the specification's, counted from the mean clock arrival at the
block's registers.

=========================  =====  ===  ==========  ========================================
Port                       Bits   Dir  Clock       Meaning
=========================  =====  ===  ==========  ========================================
``clk``                    1      in               Core clock, 120 MHz
``axil_clk_en``            1      in   ``clk``     High in every second ``clk`` cycle
``rst_n``                  1      in   async       Core reset, active low
``axil_rst_n``             1      in   async       AXI4-Lite domain reset, active low
``fe_rx_data``             112    in   ``clk``     Receive channel ``r`` on bits
                                                   ``[14r+13:14r]``, 14-bit signed
``fe_ref_data``            14     in   ``clk``     Reference channel, 14-bit signed
``fe_synth_word``          32     out  ``clk``     Synthesizer tuning word
``fe_synth_load``          1      out  ``clk``     One-cycle pulse with a new tuning word
``fe_tx_sel``              3      out  ``clk``     Transmit antenna of the dwell
``m_axis_tdata``           64     out  ``clk``     ``{Q, I}`` of one bin, 32 bits each
``m_axis_tvalid``          1      out  ``clk``
``m_axis_tready``          1      in   ``clk``
``m_axis_tlast``           1      out  ``clk``     Bin 511
``m_axis_tuser``           6      out  ``clk``     Pair number, ``8 * tx + rx``
``s_axil_awaddr``          12     in   axil_clk
``s_axil_awvalid``         1      in   axil_clk
``s_axil_awready``         1      out  axil_clk
``s_axil_wdata``           32     in   axil_clk
``s_axil_wstrb``           4      in   axil_clk
``s_axil_wvalid``          1      in   axil_clk
``s_axil_wready``          1      out  axil_clk
``s_axil_bresp``           2      out  axil_clk
``s_axil_bvalid``          1      out  axil_clk
``s_axil_bready``          1      in   axil_clk
``s_axil_araddr``          12     in   axil_clk
``s_axil_arvalid``         1      in   axil_clk
``s_axil_arready``         1      out  axil_clk
``s_axil_rdata``           32     out  axil_clk
``s_axil_rresp``           2      out  axil_clk
``s_axil_rvalid``          1      out  axil_clk
``s_axil_rready``          1      in   axil_clk
``tck``                    1      in               TAP clock, 10 MHz
``tms``                    1      in   ``tck``
``tdi``                    1      in   ``tck``
``tdo``                    1      out  ``tck``     Changes on the falling edge of ``tck``
``trst_n``                 1      in   async       TAP reset, active low
``scan_en``                1      in   ``clk``     Scan shift enable
``scan_in``                20     in   ``clk``     Chain inputs
``scan_out``               20     out  ``clk``     Chain outputs
=========================  =====  ===  ==========  ========================================

``tdo`` is driven low outside the Shift-IR and Shift-DR states, since the block has
no three-state outputs.

Partition ports
---------------

Every port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is registered
inside the partition, so each path across its boundary is a register, a wire and a
register.

========================  =====  ===  ===================================================
Port                      Bits   Dir  Meaning
========================  =====  ===  ===================================================
``clk``                   1      in   Core clock
``rst_n``                 1      in   Core reset from the top, synchronized again inside
``test_mode``             1      in   Scan and test mode from the TAP
``scan_en``               1      in   Scan shift enable
``scan_in``               4      in   Chain inputs
``scan_out``              4      out  Chain outputs
``adc_rx0_data``          14     in   Samples of channel 0
``adc_rx1_data``          14     in   Samples of channel 1
``lo_i``                  16     in   Reference, cosine
``lo_q``                  16     in   Reference, minus sine
``dwell_acc_en``          1      in   Accumulate this sample
``dwell_start``           1      in   First sample of a dwell
``dwell_end``             1      in   Last sample of a dwell
``dwell_addr``            11     in   ``{bank, step, antenna}``, with ``dwell_end``
``dwell_last``            1      in   Last dwell of the sweep, with ``dwell_end``
``dwell_last_done``       1      out  One-cycle pulse once the last dwell's word is written
``norm_valid``            1      in   One-cycle pulse with a coefficient, in the window
                                      that the specification gives (Partition memory)
``norm_coef_i``           18     in   Mantissa of the real part of C
``norm_coef_q``           18     in   Mantissa of the imaginary part of C
``norm_exp``              6      in   Shared exponent ``e``, signed
``drain_req``             1      in   Read one word
``drain_addr``            11     in   ``{bank, step, antenna}``
``drain_rvalid``          1      out  Read data valid
``drain_rdata``           64     out  ``{ch1_Q, ch1_I, ch0_Q, ch0_I}``
``bist_start``            4      in   One-cycle launch pulse per SRAM
``bist_done``             4      out  Engine finished, held until the next launch
``bist_fail``             4      out  Engine found a mismatch, held until the next launch
========================  =====  ===  ===================================================

Registers
---------

The AXI4-Lite slave decodes ``s_axil_awaddr[11:2]`` and ``s_axil_araddr[11:2]``,
honours ``s_axil_wstrb`` byte by byte and answers OKAY. An address that holds no
register answers SLVERR, ignores the write and reads zero. Bits that no field names
read zero and ignore writes.

=============  ===========  ====  ===================================================
Address        Name         Type  Fields
=============  ===========  ====  ===================================================
0x000          CONFIG       RO    [3:0] ``IFFT_MULTIPLIERS``, [15:8] butterfly
                                  latency ``L``
0x004          CTRL         RW    [0] ``run``: sweep while set. Reset 0
0x008          STATUS       RO    [0] sweep in progress, [1] profile in progress,
                            W1C   [8] ``ref_zero``: a reference dump was zero.
                                  Reset 0 by ``rst_n``
0x00C          SWEEP_COUNT  RO    Completed sweeps, wraps. Reset 0 by ``rst_n``
0x010          PROFILE_CNT  RO    Profiles sent, wraps. Reset 0 by ``rst_n``
0x014          SWAP_WAIT    RO    Cycles waited at bank swaps, saturates at 2^32 - 1.
                                  Reset 0 by ``rst_n``
0x020          NCO_FREQ     RW    Phase step per sample. Reset 0
0x024          SYNTH_START  RW    Tuning word of step 0. Reset 0
0x028          SYNTH_STEP   RW    Tuning word increment per step. Reset 0
0x040 + 4a     DWELL[a]     RW    [15:0] ``length`` in cycles, [31:16] ``blank``.
                                  Reset length 192, blank 32
0x200 + 4s     WINDOW[s]    RW    [15:0] window of step ``s``. Reset 32,768
=============  ===========  ====  ===================================================

Where requests meet
-------------------

+-----------------------------------------------+-------------------------------------------+
| Case                                          | Outcome                                   |
+===============================================+===========================================+
| Write and read accepted in the same cycle     | The write is done first, so the read      |
|                                               | returns the new value                     |
+-----------------------------------------------+-------------------------------------------+
| Read of any register with writes to it in     | A read returns the register as it stands  |
| flight                                        | in the ``clk`` cycle before RVALID rises, |
|                                               | so it includes every write whose BVALID   |
|                                               | came before the RVALID and none whose     |
|                                               | BVALID comes with it                      |
+-----------------------------------------------+-------------------------------------------+
| ``DWELL[a].length`` below 192 once the        | Stored and read back as 192               |
| write's bytes are merged with the stored ones |                                           |
+-----------------------------------------------+-------------------------------------------+
| ``DWELL[a]`` or ``NCO_FREQ`` written during a | Used from the next dwell that starts      |
| sweep                                         | after the write                           |
+-----------------------------------------------+-------------------------------------------+
| ``SYNTH_START`` or ``SYNTH_STEP`` written     | Used from the next step                   |
| during a sweep                                |                                           |
+-----------------------------------------------+-------------------------------------------+
| ``WINDOW[s]`` written during a profile        | Used from the next read of step ``s``; a  |
|                                               | profile may mix old and new values        |
+-----------------------------------------------+-------------------------------------------+
| ``WINDOW[s]`` read while ``fetch`` drains a   | The read waits until the pair's window    |
| pair                                          | reads end, at most 69 ``axil_clk`` cycles |
|                                               | longer than a read with the port free.    |
|                                               | Its value follows the row on a read with  |
|                                               | writes in flight                          |
+-----------------------------------------------+-------------------------------------------+
| ``CTRL.run`` cleared during a sweep           | The sweep finishes and its profiles are   |
|                                               | sent; no new sweep starts                 |
+-----------------------------------------------+-------------------------------------------+
| ``STATUS.ref_zero`` set during its W1C clear  | Stays set: the clear lasts one            |
| it                                            | ``axil_clk`` cycle, and a zero reference  |
|                                               | in either ``clk`` cycle of it wins        |
+-----------------------------------------------+-------------------------------------------+
| Drain read and write on one partition SRAM in | The write is done; the read returns an    |
| one cycle                                     | undefined word                            |
+-----------------------------------------------+-------------------------------------------+
| BIST launch of a macro in use                 | The launch waits for an idle cycle of the |
|                                               | functional port, then BIST owns the macro |
|                                               | and functional requests are dropped until |
|                                               | it is handed back                         |
+-----------------------------------------------+-------------------------------------------+
| BIST launch of a macro whose engine runs      | The engine restarts                       |
+-----------------------------------------------+-------------------------------------------+
| TAP launch pending when ``rst_n`` rises       | Carried out after the core reset          |
+-----------------------------------------------+-------------------------------------------+

TAP
---

The TAP follows the IEEE 1149.1 controller, instruction register, IDCODE and BYPASS.
The instruction register is 4 bits long and captures ``0001``, and Test-Logic-Reset
selects IDCODE. The TAP has no boundary-scan register, so EXTEST, SAMPLE and PRELOAD
are left to the SoC's TAP, and their codes, like every code not listed below, select
BYPASS. Update-IR and Update-DR take effect on the rising ``tck`` edge that leaves the
state.

========  ============  ====  =========================================================
Code      Instruction   Bits  Data register
========  ============  ====  =========================================================
``0001``  IDCODE        32    ``0x15FD0001``: version 1, part ``0x5FD0``, manufacturer
                              code left for the SoC
``0010``  SCAN_MODE     1     ``test_mode``, captured and set on Update-DR. Reset 0
``0011``  MBIST_CTRL    20    Update-DR launches every macro whose bit is 1; capture
                              returns the last value written
``0100``  MBIST_STAT    40    Capture only: [19:0] ``done``, [39:20] ``fail``
``1111``  BYPASS        1
========  ============  ====  =========================================================

Data registers shift least significant bit first.
