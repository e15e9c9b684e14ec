area-study-1: where the cells are, and what release 1.1 takes out
===================================================================

Release 1.0 meets every target at 21,866 logic cells a partition and 61,442 of the
top's own, against the estimates of 15,000 and 17,000. This study reads the cells of
every unit from the flow's own synthesis of the release 1.0 RTL, sets them beside what
each unit's function needs, and tries the candidates by synthesis before any RTL
changed. Logic cells are every standard cell that synthesis places except buffers and
ties, the count of the specification's figures. ``scripts/unit_cells.py`` prints the
tables below from the flow's ``synth_stat.txt``.

The synthesis is ``make chan-synth`` and the top's synthesis against the partition's
placed views, as CI runs them, at commit ``9741440``, with the flow's recipe of that
release: hierarchical synthesis, ABC's area script, and the flow's default adder map,
which maps every adder and comparator to a Kogge-Stone carry tree.

Partition
---------

=====================  ==========  ======  =======================================================
Unit                   Cells       Flops   What the function needs
                       (logic)
=====================  ==========  ======  =======================================================
``normalizer``         10,180      501     Eight 40 x 18 products a dwell of at least 192
                       (9,638)             cycles, two pair sums, a shift by n - 1 of 1 to 40,
                                           rounding and saturation, a 64-bit word
``demod_lane`` 0 / 1   4,491 /     316     Two 14 x 16 products a cycle, each rounded to 24
                       4,538               bits, two 40-bit accumulators and their dump
                       (4,213 /            registers, at the full sample rate
                       4,285)
``drain``              832 (715)   9       One of four SRAMs' 64-bit read data, 5 cycles after
                                           the request
``sfd_sram`` x 4       410 (392)   145     Input registers of address, data and control, read
                                           data register, BIST hand-over
``mbist_march`` x 4    about 350   30      March C- engine of one macro
Port registers         218 (212)   208     Every partition input registered
``bank_writer``        176 (104)   26      Word address and write request
Partition              23,478      2,078
                       (21,866)
=====================  ==========  ======  =======================================================

The normalizer is the clear case. It makes its eight products in eight cycles with one
full 40 x 18 multiplier, as four 20 x 9 quarter products, although a dwell leaves at
least 192 cycles for them. The lanes must make two products every cycle and have no
such slack.

Top
---

=======================  ==========  ======  ====================================================
Unit                     Cells       Flops   What the function needs
                         (logic)
=======================  ==========  ======  ====================================================
``ifft``                 30,423      2,404   Three real multipliers (32 x 16 twice, 33 x 16 once)
                         (28,881)            with carry-save product registers, two 46-bit
                                             product sums with round_14, four 32-bit a +/- p
                                             adders, an 11-entry output buffer, the twiddle
                                             table, control, four SRAM wrappers
  of it, the butterfly   22,061              The multipliers are 4,466, 4,428 and 4,428 logic
                                             cells, each product sum 2,153
``regs``                 13,072      2,498   2,048 bits of window, 256 byte clock gates, two
                         (11,692)            128:1 x 16 read multiplexers (``fetch`` and the
                                             AXI4-Lite read), the dwell table, AXI4-Lite decode
``fetch``                5,470       240     Two 16 x 17 window products a cycle, round_8,
                         (5,246)             the returned-word select
``norm_coef``            4,575       280     Normalizing shift, two 18-bit squares, two
                         (4,198)             iterative 17-bit divisions in 30 cycles
``demod_lane``           4,507       316     The reference lane, as in the partition
(reference)              (4,249)
``nco``                  2,098       96      Phase accumulator, quarter-wave sine table
``seq``                  2,057       173     Step and dwell counters, tuning word, bank swap
``mbist_ctl``            1,765       267     Four engines, launch and status between clocks
Other units              1,673       642     ``axis_out``, ``tap``, ``fe_io``, ``hub``,
                         (1,596)             ``clk_rst``
Top's own                65,648      6,916
                         (61,442)
=======================  ==========  ======  ====================================================

These are the figures that the plan of release 1.1 quotes (normalizer 10,180, lanes
4,491 and 4,538, butterfly about 22,000, ``regs`` about 13,000, ``fetch``,
``norm_coef`` and the reference lane about 5,500, 4,600 and 4,500).

Synthesis recipe
----------------

The adder map moves every unit. With Brent-Kung carry trees (Yosys's own map) and
Booth-coded multipliers (``SYNTH_OPERATIONS_ARGS = -booth``) the same RTL gives:

==============================  ==========  ===========  ===========
Recipe                          Partition   Top's own    Run
==============================  ==========  ===========  ===========
Kogge-Stone (release 1.0)       21,866      61,442       this study
Brent-Kung                      19,069      57,176       this study
Brent-Kung and Booth            19,006      56,101       this study
==============================  ==========  ===========  ===========

Booth coding matters only where the RTL writes ``*``, and ``fetch`` gains most
(5,709 to 4,621). The lanes lose about 600 cells each, the normalizer about 1,700.
Placed at slow with ideal clocks, the partition's lanes keep +2.77 ns with the
Brent-Kung map, against +1.68 ns with Kogge-Stone, and the old normalizer's quarter
products drop from +1.57 to +0.49 ns. At the top the window read path (``fetch``
``window_index`` through the read multiplexer in ``regs`` to ``weight``) drops from
+1.39 to +0.40 ns, every other unit keeps +0.8 ns or more. The recipe is therefore
taken for both levels, and the window read path is shortened in the RTL instead (below).

A trial that let synthesis flatten the butterfly's arithmetic modules into their
parents gave 50,872 at the top. Hierarchical synthesis builds every carry-save row of
the Booth trees as its own 46-bit module of 415 cells, even where its inputs are the
constant bits of a sparse partial-product row, so the constants never reach the adders.
This showed where the butterfly's cells go without changing its latency, its product
width or its carry-save registers.

Candidates and results
----------------------

=================================  ==================  ==================  =============
Change                             Expected            Measured            Level
=================================  ==================  ==================  =============
Recipe                             --                  -2,860 and -5,341   both
Iterative normalizer (radix 4,     about -7,000        7,958 -> 1,717      partition
72 steps a word)
Booth trees over the live bits,    about -5,000        IFFT 26,882 ->      top
signs and rounding in the trees                        19,915
One window read port shared by     about -2,000        ``regs`` 11,107 ->  top
``fetch`` and the AXI4-Lite read,                      8,243
gates for the settings and dwell
table
``fetch``: one 16 x 17 product a   small               4,621 -> 4,146      top
lane
``norm_coef``: one shared shifter  small               3,680 -> 3,017      top
=================================  ==================  ==================  =============

With every change the partition synthesizes to 12,785 logic cells (13,932 in all,
1,761 flip-flops) and the top's own to 45,156 (48,508 in all, 6,862 flip-flops). This
trial synthesis of the top's changes supports the top's target of 50,000, so that
target stands, and the partition's of 16,000 is met with room.

Measured and not taken: a mux tree of the kit's four-way multiplexer cells for the
window read port (about 2,800 cells fewer, since synthesis never maps to them), which
puts kit cells into the RTL outside a wrapper, and clock gates for the AXI4-Lite port
registers (about 1,300 fewer), which would move the register bus ports off the plain
``axil_clk`` tree whose skew the release 1.0 closure had to bring down.
