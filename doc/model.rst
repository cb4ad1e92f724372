.. ============================================================================
.. model.rst
.. Reference model and testbench cases
.. ============================================================================

===========================
Mersing-EXC reference model
===========================

1. Model
========

The reference model is a bit-exact Python description of the datapath, written
from section 4 of the Mersing-EXC specification and section 3 of the
Mersing-EXC ports and host interface. It maps the symbols with the pilot,
derives the 48 VSB coefficients from the root-raised-cosine definition, and
runs the polyphase filter, the pre-equalizer, the magnitude bin, the
predistorter, the capture alignment and the update with its dither LFSR. All
arithmetic is on Python integers, so no intermediate value is cut short. The
widest one is the update sum p + d, which needs 33 bits. The model needs only
Python 3 and NumPy. ``python3 model/mersing_model.py --coefficients`` prints
the quantized coefficients as SystemVerilog localparams.

The testbench closes the feedback loop with a fixed model. The feedback sample
of DAC sample j is floor(3·dac_I / 16) and floor(3·dac_Q / 16), a 14-bit two's
complement value, delivered LOOP_DELAY cycles after the DAC handshake of that
sample. Reference sample n of a capture is the predistorter input of sample
n0 + n, where n0 is the marked sample, and feedback sample n is the loop model
of DAC sample n0 + n.

2. Cases
========

2.1 Case list
-------------

The cases are written by ``model/gen_cases.py`` into ``tests/cases/``, one
folder each, and are listed below. Every case but ``lms0`` sets NORM_GAIN to
0x0000_5555 (4/3), so that the loop model and the normalization cancel, and
every case sets LOOP_DELAY to 9. Segment starts are flagged on symbol 0 and
every 832nd symbol after it, except in ``lms`` and ``lms0``.

.. table:: Cases

   ============ ======= ==== ======== ============== ======== ====================================
   Case         Symbols CTRL MU_SHIFT Taps           Tables   Purpose
   ============ ======= ==== ======== ============== ======== ====================================
   ``basic``    300     0x0  8        identity       identity filter and level map, bypass
   ``eq``       600     0x0  8        echoes, strong shaped   pre-equalizer and its saturation
   ``dpd``      600     0x1  8        echoes, mild   shaped   predistorter, all four memory taps
   ``lms``      420     0x5  6        echoes, mild   shaped   one adaptation block from a segment
                                                              start
   ``workload`` 2,400   0x2  8        echoes, mild   shaped   continuous adaptation in bypass
   ``lms0``     360     0x5  0        echoes, mild   shaped   update at MU_SHIFT 0 with NORM_GAIN
                                                              1.0, so low bits of the update reach
                                                              the tables
   ============ ======= ==== ======== ============== ======== ====================================

The main tap is near 1.0 at t = 2, or at t = 1 for ``EQ_TAPS`` below 6. The
strong set adds a post-cursor of 1.99994 at the next tap, and ``eq`` contains
four symbol bursts chosen to drive the I output to its peak, so the
pre-equalizer saturates on four samples. The mild set scales every tap but the
main one by a quarter and never saturates. The shaped tables hold a
bin-dependent compression in G_0 and small complex terms in G_1 to G_3, each
entry with a small random offset so that a wrong bin address changes the
output. ``dpd`` and ``lms`` contain runs of one repeated level code, so
consecutive samples share a bin in 29% of cases, and one peak burst that
reaches bin 255.

In ``lms`` and ``lms0`` the first segment start is at symbol 10, so n0 is 30. The testbench
issues CMD.ADAPT before the first symbol. Only the first n0 + 1,024 DAC
samples are fixed, because the walk can change the tables after that. In
``workload`` the DAC words equal the predistorter input, so every reference
capture is 1,024 consecutive words of ``dac.hex`` and its feedback capture is
the loop model of the same words.

2.2 Files
---------

Every file is read by ``$readmemh``, one value per line. Its first line is a
comment that marks it as generated, followed by a ruled banner. The files are
listed below.

.. table:: Case files

   ================== =============== =====================================================
   File               Lines           Content
   ================== =============== =====================================================
   ``config.hex``     8               settings, in the order of the next table
   ``symbols.hex``    symbols         bit 3 segment start, bits 2:0 level code
   ``taps.hex``       ``EQ_TAPS``     tap t on line t, Q in [31:16], I in [15:0]
   ``gain.hex``       1,024           preloaded tables, table m entry b on line 256m + b
   ``dac.hex``        3 per symbol    expected DAC words, Q in [31:16], I in [15:0]
   ``ref.hex``        1,024           expected reference capture (``lms`` only)
   ``fb.hex``         1,024           expected feedback capture, sign extended (``lms`` only)
   ``gain_after.hex`` 1,024           tables after the block (``lms`` only)
   ================== =============== =====================================================

The lines of ``config.hex`` are given below.

.. table:: Configuration lines

   ==== ==============================================================
   Line Content
   ==== ==============================================================
   1    CTRL
   2    MU
   3    NORM_GAIN
   4    LOOP_DELAY
   5    number of symbols
   6    n0, the marked sample (0 where no capture is checked)
   7    ``EQ_TAPS``
   8    number of fixed DAC samples from the start (0 for all)
   ==== ==============================================================

3. Regeneration
===============

The cases depend on ``EQ_TAPS``. After a change of the parameter they are
written again with ``python3 model/gen_cases.py --eq-taps N`` (N from 4 to 12,
default 4, the RTL default). The generator uses fixed seeds and its own random sequence, so two
runs give identical files. It exits with an error if a case loses the property
that it is meant to test, for example the saturation in ``eq``.

``python3 model/mersing_model.py --selftest`` checks the model and the written
cases. It compares the polyphase filter, the pre-equalizer and the
predistorter with a direct convolution, the update walk with a table-by-table
evaluation and the LFSR with a bitwise one, and it evaluates every DAC word of
every case directly from the case's own inputs. It exits non-zero on any
failure.

4. Update resolution
====================

The self-test also runs the update loop on a synthetic case, with every
reference sample in bin 154 at a magnitude of 0.278 of full scale,
MU_SHIFT = 8, the loop model above and G_0 starting at 0.7 + j0.1. The error
is the distance of the four entries of bin 154 from their optimum, in gain LSB
(2^−14). Plain rounding stops once every update rounds to zero, which at this
level is near 1,659 LSB. The results are given below.

.. table:: Gain error against blocks

   ====== ===================== =====================
   Block  With dither (LSB)     Plain rounding (LSB)
   ====== ===================== =====================
   1      3,610                 3,768
   8      261                   1,882
   16     20                    1,873
   48     7                     1,865
   ====== ===================== =====================

With the dither, the entries wander by 8 LSB rms over blocks 25 to 48, and
their mean over those blocks lies 2.5 LSB from the optimum. The self-test
fails if the dithered error does not fall below a twentieth of the rounding
error, and it does fail when the dither is replaced by a constant half word
(``--no-dither``).
