b01: energies on a 50 us decay tail
===================================

The bench run ``tail_train`` puts eight equal pulses, 2,600 samples apart, on
a preamplifier decay of 6,500 samples (50 us), with the matched pole-zero
coefficient M = 812 at D = 8, and holds every energy to the energy of the
first, isolated pulse within the energy of a one-count baseline step (0.042%
at k = 40, 0.070% at k = 60).

With the decimator summing the restored samples (commit 4bf2dfd), every
energy after the first missed by far more than that::

    ERROR cycle 6539: channel 1, record T=0x1363, energy 125,686,384 against 130,046,754 (-3.35%)

=======================  ===========================================
BLR_SHIFT                deviation from the isolated pulse
=======================  ===========================================
5                        -3.3% to -9.5%
8                        -0.4% to -7.7%
12                       +2.7% to +5.8%
8, k = 60                +5.0% to -4.3%
=======================  ===========================================

The restorer followed the tail between windows and then held still, so the
filter saw the tail minus a moving average, which pole-zero correction cannot
turn into a constant. The trapezoid ignores a constant baseline anyway, and
E = s[jt + h] - s[jt - 2] removes the level that earlier tails leave in s, so
the decimator now sums the offset-removed samples (56eb9b9, model f895322).
The restorer keeps its rule and feeds BASELINE_VALUE. After the change every
energy of the run lies within 86 ppm of the isolated pulse, and all eleven
runs pass at both levels.

Not covered: pulse trains with a mismatched pole-zero coefficient, and noise.
