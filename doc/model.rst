Reference model
===============

The channel model in ``model/bdm_model.py`` implements the channel
arithmetic of :doc:`specification` bit for bit, with Python integers only:
the preamble estimator with its CORDIC and division, the Farrow
interpolator for 4, 6 and 8 taps with the start fill of 4 taps, the
carrier and timing loops, the
slicer, the soft decisions, the LLRs and both passes with their start
states. It also packs the LLR words of a burst into the bank's transfers.
The RTL is made to match it, and the testbench compares every LLR
transfer with the files that it writes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/bdm_model.py``
     - channel model, LLR transfers and the debug trace writer
   * - ``model/burst_signal.py``
     - burst generator
   * - ``model/gen_cases.py``
     - writes ``tests/cases/``
   * - ``model/farrow_design.py``
     - designs the Farrow tables and the start fill, and checks them
       against the model
   * - ``model/check_performance.py``
     - symbol error rates at stated Es/N0 and offsets
   * - ``model/test_model.py``
     - self-checks of the model

Running the model
-----------------

You need Python 3 with NumPy. Run the commands from the top of the
repository::

   python3 model/test_model.py          # or: python3 -m pytest model
   python3 model/farrow_design.py
   python3 model/gen_cases.py
   python3 model/check_performance.py

Each command prints its progress and exits non-zero on a failure.
``gen_cases.py`` takes ``--taps N`` for another ``INTERP_TAPS`` (4 by
default), ``--out DIR`` for another folder, ``--peaks`` to print the
largest magnitude of every intermediate over all cases, and ``--trace DIR``
to write a per-symbol trace of the ``single`` case. The cases must be
regenerated whenever the model, the default gains or ``INTERP_TAPS``
change.

``check_performance.py --trace DIR`` writes the same trace for every
burst of the performance run that has pass-2 errors, and prints the
symbols that failed. The trace is for debugging and is not kept in the
repository. For each
burst it gives the estimator's ``CA_o``, ``CB_o``, ``C_o``, ``m_o``, the
division, ``tau0``, ``theta0``, ``f0``, ``f1`` and ``t1``, the start state
of each pass and direction, and one line a symbol with ``c``, ``tau``,
``base``, ``mu``, the I and Q taps, ``v_m``, ``y``, ``phase``, ``cs``,
``sn``, ``z``, ``d``, ``e``, ``et``, ``integ``, ``tint``, ``tacc`` and the
result word (soft decision in pass 1, LLR word in pass 2).

Burst generator
---------------

``burst_signal.make_burst`` draws random QPSK or 8PSK points, puts the
32-symbol preamble at symbols L/2-16 to L/2+15, and shapes them with a
raised-cosine pulse (roll-off 0.35, truncated at 8 symbols each side) at
two samples a symbol and radius 1024. Noise is white complex Gaussian
filtered by the unit-energy root raised cosine, so that it has the
spectrum of matched-filtered noise, with its power set from Es/N0 at the
nominal radius. The samples are rounded and saturated to 12 bits.

The offsets are defined as follows:

.. list-table::
   :header-rows: 1

   * - offset
     - unit
     - meaning
   * - frequency
     - cycles a symbol
     - carrier frequency, counted from the burst's centre
   * - phase
     - degrees
     - carrier phase at the burst's centre
   * - timing
     - samples
     - symbol ``n`` peaks at sample ``2n + timing``
   * - clock
     - ppm
     - sample ``k`` is taken at ``k (1 + ppm 1e-6)`` half-symbols, from the
       burst's first sample

Every burst takes its own generator, seeded from the case and the burst's
index, so the files are the same on every run with the same NumPy.

Case files
----------

Each case ``NAME`` has five files in ``tests/cases/``. The hex files hold
one value a line, in lower case and without comments.
The division case lies in ``tests/cases/division`` under the name
``short``, so that the testbench's short run takes it with ``+cases``.

.. list-table::
   :header-rows: 1

   * - file
     - one line for
     - content
   * - ``NAME.desc.hex``
     - each burst
     - 8 digits, the ``DESC_PUSH`` value (``LENGTH`` in bits 9:0, ``MOD``
       in bit 16)
   * - ``NAME.gains.hex``
     - each burst
     - 8 digits, the ``GAINS`` value to write before that burst's push
   * - ``NAME.smp.hex``
     - each sample word
     - 12 digits, the ``smp_data`` word, all bursts in order
   * - ``NAME.llr.hex``
     - each LLR transfer
     - 8 digits, the ``llr_data`` transfer, all bursts in order, L/2 a
       burst
   * - ``NAME.txt``
     - each burst
     - index, modulation, length, Es/N0, amplitude, offsets, gains, taps,
       ``tau0``, ``f0``, ``f1``, ``t1``, and the pass-1 and pass-2 symbol
       errors against the transmitted points

The cases were written with 4 taps:

.. list-table::
   :header-rows: 1

   * - case
     - bursts
     - modulation
     - length
     - Es/N0 (dB)
     - offsets
     - gains
   * - ``single``
     - 4
     - QPSK, 8PSK, QPSK, 8PSK
     - 512, 512, 64, 200
     - 20
     - fixed, within the ranges below
     - default
   * - ``short``
     - 18
     - QPSK and 8PSK alternating
     - 64
     - 14 (QPSK), 20 (8PSK)
     - random, and fixed on the last burst, whose ``tau0`` division
       depends on the dividend's low bits
     - default
   * - ``mixed``
     - 12
     - both
     - 64, 66, 130, 258, 384, 510, 512
     - 12 to 25
     - random
     - default on 7 bursts, and 0x00064082, 0x00055093, 0x0006C682,
       0x00075093, 0x000661A4 on one each
   * - ``workload``
     - 12
     - 8PSK
     - 512
     - 20
     - the four corners of frequency, timing and clock, zero, and 7 more
     - default
   * - ``stress``
     - 8
     - both
     - 64 to 512
     - 20 and 25, -6 with no signal, none
     - timing of +-0.95 sample, amplitude 2, no signal, all-zero
     - default, 0x00000000 and 0x0007FFFF
   * - ``division/short``
     - 18
     - QPSK and 8PSK alternating
     - 64
     - 14 (QPSK), 20 (8PSK)
     - those of ``short``, and fixed on the last burst, whose ``tau0``
       dividend lies 56 below a multiple of ``den``
     - default

Random and corner offsets lie within a frequency of +-0.002 cycles a
symbol, any phase, a timing of +-0.5 sample and a clock offset of
+-50 ppm. Every burst of ``single``, ``short``, ``mixed``, ``workload`` and
the division case is decoded with no symbol error in either pass. The ``stress`` case drives
the saturations of ``e``, ``et`` and the soft decisions, the clamps of
``tau0`` and ``tacc``, the wrap of ``integ`` and the estimator with
``den <= 0``. Its bursts without a signal and with extreme gains are
expected to have symbol errors, and their LLRs are still exact.

Loop gains
----------

The default gains are ``CKP`` 3, ``CKI`` 9, ``TKP`` 0, ``TKI`` 5 and
``LLR_SHIFT`` 6, which is ``GAINS`` = 0x00065093. They follow from the
detector slopes measured on noiseless bursts at the nominal radius: about
1024 units of ``e`` a radian and about 970 units of ``et`` a sample, in
both modulations.

.. list-table::
   :header-rows: 1

   * - loop
     - proportional gain
     - integral gain
     - damping
     - noise bandwidth (BnT)
   * - carrier, ``CKP`` 3, ``CKI`` 9
     - 0.098 rad/rad
     - 0.0015
     - 1.25
     - 0.028
   * - timing, ``TKP`` 0, ``TKI`` 5
     - 0.015
     - 0.00046
     - 0.35
     - 0.012

The figures are the usual second-order approximations. The carrier loop
must pull in what the estimator leaves. Off-time samples put the
preamble's own intersymbol interference into ``CA_0`` and ``CB_0``, so
``f0`` is off by up to about 0.0018 cycles a symbol at a timing offset of
half a sample, even without noise. A narrower carrier loop leaves more of
that error in the first data symbols, and a wider one lets more noise into
the phase, so ``CKP`` 3 with ``CKI`` 9 is kept. Its proportional gain is
well below the limit that the two-symbol loop delay sets.

The timing loop only has to hold the preamble's estimate against the
clock offset, which is 1e-4 sample a symbol at 50 ppm, so it is narrow.
The integrator input ``et >>> TKI`` rounds down, so noise alone steps
``tint`` by about -1/2 a symbol. The loop settles where the mean of
``et`` is about ``2^(TKI-1)``, which is a timing error of about
``2^(TKI-1) / 970`` sample (0.016 sample at ``TKI`` 5). At ``TKI`` 8 and
above that error exceeds a tenth of a sample, and at the provisional
``TKI`` 12 the integrator can't settle at all and ``tacc`` walks off by
about a tenth of a sample over half a burst.

Performance
-----------

``check_performance.py`` runs 8 bursts of 512 symbols at each Es/N0 for
each of six offset sets: none, the four corners of frequency
(+-0.002 cycles a symbol), timing (+-0.5 sample) and clock (+-50 ppm),
and (0.001, 0.25 sample, 25 ppm). Every symbol counts, the preamble
included. A symbol's decision is the slicer on its ``z`` of that pass. The
check fails if any pass-2 error occurs at QPSK 15 dB or 8PSK 20 or 25 dB.

The table sums the six offset sets (24,576 symbols a row), from
``python3 model/check_performance.py`` with the default gains and
``INTERP_TAPS`` 4, the value that the design uses. The ideal rate is
coherent detection on AWGN. The check passes.

.. list-table::
   :header-rows: 1

   * - modulation
     - Es/N0 (dB)
     - errors, pass 1 / pass 2
     - ideal symbol error rate
   * - QPSK
     - 10
     - 63 / 62
     - 1.6e-3
   * - QPSK
     - 12
     - 3 / 4
     - 6.9e-5
   * - QPSK
     - 15
     - 0 / 0
     - 1.9e-8
   * - 8PSK
     - 16
     - 54 / 29
     - 6.4e-4
   * - 8PSK
     - 18
     - 5 / 1
     - 1.7e-5
   * - 8PSK
     - 20
     - 0 / 0
     - 6.2e-8
   * - 8PSK
     - 25
     - 0 / 0
     - 6.3e-22

Interpolator of 4 taps
----------------------

The 4-tap interpolator keeps the cubic Lagrange table, and the sample
just ahead of the burst is predicted rather than taken as zero. The
prediction was added after the Lagrange table with zero outside the burst failed
the check with two pass-2 errors at 8PSK 20 dB, both in the offset set
(-0.002, -0.5 sample, -50 ppm), a pass-2 symbol error rate of 4.9e-4 in
that set.

``check_performance.py --trace`` shows that both errors are the burst's
first symbol (``c = -256``, the last symbol of the backward direction, in
bursts 3 and 6 of that set), wrong in pass 1 as well. The single pass-2
error of the same set at 18 dB is the same symbol. At a timing offset of
-0.5 sample the first symbol peaks half a sample ahead of ``x[0]``. Its
``tau`` is -136 (burst 3) and -129 (burst 6) against -128 for the true
instant, so ``base`` is -1 and the window is ``x[-2]`` to ``x[1]``. The two
taps ahead of the burst were zero, and ``y`` of burst 3 came out at
(116, -339), a radius of 358, where the five symbols before it have radii
of 950 to 1,130 (burst 6: 505 against 920 to 1,080). The loops were
settled at that symbol. The carrier phase was within 0.31 degree
(burst 3) and 1.2 degrees (burst 6) of the burst's carrier, ``integ`` was
2,084 and 2,142 against 2,097 for the offset, and ``tacc`` moved by less
than 0.01 sample over the last eight symbols.

``python3 model/farrow_design.py`` gives the accuracy behind this. For
the first symbol at timing -0.5 and Es/N0 20 dB, the Lagrange table with
zero fill leaves a signal to noise and interference ratio of 11.9 dB, an
8PSK error estimate of 3.2e-2 for that symbol. Inside the burst the
Lagrange interpolant at ``mu`` 0.5 carries intersymbol interference
28.0 dB below the symbol, which adds a smaller floor at every symbol near
half a sample. The last symbol never has this problem, because it peaks
at least half a sample before the burst's last sample, so its window
misses at most one outer tap.

Three changes were tried at ``INTERP_TAPS`` 4, each bit-true in the
model:

#. A table fitted to the pulse, with zero fill. Its 16 coefficients are
   the least-squares fit, over 256 values of ``mu`` and the symbols of
   the raised-cosine pulse, of the interpolant to the symbol at its
   instant. The interference at ``mu`` 0.5 is 36.5 dB below the symbol,
   and the first symbol at timing -0.5 gets 13.6 dB (error estimate
   9.4e-3).
#. The Lagrange table with the start fill
   ``x[-1] = sat_12((9 x[0] - 4 x[1]) >>> 3)``. The first symbol gets
   18.1 dB (1.3e-5). This is the model's default.
#. The fitted table held to ``H_0 = (0, 1024, 0, 0)``, so that the
   interpolant at ``mu`` 0 is the sample itself, with every other
   coefficient limited to three signed digits, and the start fill
   ``x[-1] = sat_12((8 x[0] - 4 x[1]) >>> 3)``. The interference at
   ``mu`` 0.5 is 36.4 dB below the symbol, and the first symbol gets
   18.6 dB (4.5e-6).

The three-digit table is found from the rounded fit by moving one
coefficient at a time to the allowed value that lowers the fit's error
most, until none does. Each start fill is the prediction of ``x[-1]``
from ``x[0]`` and ``x[1]`` with the least mean square error of the first
symbol, over timing offsets from -0.5 to 0.5 sample at Es/N0 20 dB,
rounded to eighths. Only ``x[-1]`` is predicted. ``x[-2]`` and the
samples after the burst stay zero.

.. list-table::
   :header-rows: 1

   * - modulation
     - Es/N0 (dB)
     - Lagrange, zero fill
     - (1) fit, zero fill
     - (2) Lagrange, fill
     - (3) 3-digit fit, fill
   * - QPSK
     - 10
     - 63 / 62
     - 63 / 57
     - 63 / 62
     - 62 / 58
   * - QPSK
     - 12
     - 3 / 4
     - 0 / 0
     - 3 / 4
     - 0 / 0
   * - QPSK
     - 15
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 8PSK
     - 16
     - 54 / 29
     - 41 / 26
     - 54 / 29
     - 38 / 26
   * - 8PSK
     - 18
     - 6 / 2
     - 2 / 3
     - 5 / 1
     - 2 / 3
   * - 8PSK
     - 20
     - 2 / 2
     - 1 / 0
     - 0 / 0
     - 0 / 0
   * - 8PSK
     - 25
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 8PSK, set (-0.002, -0.5, -50)
     - 18
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 8PSK, set (-0.002, -0.5, -50)
     - 20
     - 2 / 2
     - 1 / 0
     - 0 / 0
     - 0 / 0
   * - check
     -
     - FAIL
     - PASS
     - PASS
     - PASS
   * - partition cells
     -
     - 29,088
     - 31,659
     - 29,751
     - 30,561

The cells give pass-1 / pass-2 errors in 24,576 symbols (4,096 in the
rows of one set). Column (2) is the model's default,
``python3 model/check_performance.py``. The others come from the same
check with the model's tables replaced, run from ``model/``, in the order
of the columns::

   python3 -c "import sys, bdm_model as m, farrow_design as f, check_performance as c; m.FARROW_TABLES[4] = f.quantize(f.lagrange_cubic()); m.START_FILL.clear(); sys.exit(c.main())"
   python3 -c "import sys, bdm_model as m, farrow_design as f, check_performance as c; m.FARROW_TABLES[4] = f.quantize(f.pulse_fit()); m.START_FILL.clear(); sys.exit(c.main())"
   python3 -c "import sys, bdm_model as m, farrow_design as f, check_performance as c; m.FARROW_TABLES[4] = f.quantize(f.signed_digit_fit()); m.START_FILL[4] = (8, -4); sys.exit(c.main())"

The partition cells are from ``make synth-bdm_channel`` with the RTL
changed to match each column. The full fit with the start fill gave the
same check figures as column (3) at 8PSK 20 dB but 32,191 cells, because
its coefficients need more adders than the three-digit ones.

All three changes pass the check. The Lagrange table with the start fill
is kept, because it is the only one that fits the partition's outline.
The routed partition may use at most 52.5% of its core of 1,282,349 um2,
or 673,233 um2, of which the SRAMs take 197,954 um2. That leaves 475,279
um2 for routed cells, 10,733 um2 more than layout 11a held (464,546 um2,
``runs/11_outline_peak_power.rst``). The start fill
adds 6,414 um2 of synthesized area (29,751 cells), and the three-digit
fit 14,400 um2 (30,561 cells). The three-digit fit with the fill is the more accurate of the two. A
longer run at 8PSK 20 dB, 400 bursts at each of the six offset sets
(1,228,800 symbols), was made with ``--point 8PSK:20 --bursts 400`` added
to each command above:

.. list-table::
   :header-rows: 1

   * - table
     - pass-1 errors
     - pass-2 errors
     - sets with pass-2 errors
   * - Lagrange, zero fill
     - 30
     - 13
     - (-0.002, -0.5, -50) 8, (0.002, -0.5, 50) 5
   * - (2) Lagrange, fill, the design
     - 18
     - 1
     - (-0.002, -0.5, -50) 1
   * - (3) 3-digit fit, fill
     - 11
     - 0
     -

The design therefore still has a pass-2 error rate of about 8e-7 at 8PSK
20 dB, all of it at timing offset -0.5 sample with -50 ppm, where coherent
detection gives 6.2e-8. The check's own bound of no error in 24,576
symbols is met. The fit alone passes with the first symbol still at an
error estimate of 9.4e-3 at that timing.

Two self-checks hold the start fill: ``test_start_fill`` checks the
predicted sample and its saturation, and
``test_first_symbol_keeps_its_amplitude`` requires the first symbol of a
noiseless burst at timing -0.5 to keep more than 0.85 of the mean radius.
With the start fill removed both fail, the second at 0.55 of the radius
with either table.

The word that the sequencer pushes ahead of the burst's first word in
the backward direction (``pass_sequencer``) carries the predicted
``x[-1]`` in its upper sample and zero in its lower one. The sequencer
reads the burst's first word again in that slot, which is free in the
backward direction's schedule.
