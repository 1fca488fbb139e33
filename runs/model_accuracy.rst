Model accuracy
==============

The figures below come from ``make -C model accuracy`` at this commit, run on
the committed table ``tests/cases/table.hex``. The program compares the C
reference model with a double-precision reference and exits with 1 when a
function exceeds its bound or when one of its exact cases fails. Each bound is
set just above the measured figure, so any change of the table or the
arithmetic that makes a function worse fails the check.

Sweep
-----

Every transcendental is run over every biased exponent with 16,384 fractions
each (the top 14 bits stepped, the low 9 bits scrambled), both signs where the
function takes them, and over all 2^23 fractions of its central exponents
(1.0 to 2.0 for the reciprocal, 1.0 to 4.0 for the reciprocal square root, 0.5
to 2.0 for log2, 0.5 to 1.0 for exp2 and 0.25 to 1.0 for sine and cosine).
Interpolation is run on 4 million random planes whose three operands lie
within 12 binades of each other, so that terms overlap and often cancel.

An error in ulps is taken against the FP32 binade of the reference. For log2
it is measured where the result is 1 or more in magnitude, and for sine and
cosine where it is 0.5 or more, because results that pass through zero only
have an absolute accuracy. The absolute error of log2 is measured for inputs
from 0.5 to 2.0, and that of sine and cosine over the whole sweep.

Results
-------

========== ========== ========== ========== ========== ======= =========== ========
function   samples    correctly  within     zero or    max ulp ulp bound   max abs
                      rounded    1 ulp      infinity
========== ========== ========== ========== ========== ======= =========== ========
rcp        25,100,288 22,794,066 25,100,132 65,536     1.056   1.10
rsq        20,938,752 17,977,395 20,880,228 0          1.719   1.75
log2       20,938,752 17,119,887 19,649,392 1          0.710   0.75        5.94e-8
exp2       21,135,360 15,980,327 20,536,859 512        1.997   2.05
sin        38,469,632  9,646,654 15,711,453 65,610     6.249   6.30        4.57e-7
cos        38,469,632 13,600,489 19,696,766 0          4.343   4.40        2.78e-7
ipa         4,000,000  3,999,921  3,999,997 0          7.500   7.60
========== ========== ========== ========== ========== ======= =========== ========

The absolute bounds are 6.2e-8 for log2, 4.7e-7 for sine and 2.9e-7 for
cosine. The correctly rounded and within-1-ulp counts cover every sample,
including the results near zero that the ulp figure of log2, sine and cosine
leaves out. The zero or infinity column counts results that the format
flushes or overflows and that the model returns as such.

The reciprocal stays within 1.06 ulps, the sum of the quadratic's fit error,
the rounding of c0 and c1 to their fields and the final rounding. The
reciprocal square root is worst at the end of its first set (0x3F81FFD5),
where the c0 that is pinned for an exact result at 1.0 moves the whole fit by
its error at the interval's start. exp2 exceeds 1 ulp for small arguments,
whose bits below 2^-23 are dropped before the table is read (worst at
0xBB8210FF, about -0.004). Sine and cosine are set by the truncation of the
argument to 2^-25 of a revolution and, in the odd quadrants, by the one-step
offset of the complemented position. For negative sine arguments both shrink
the angle, which is why the sine's absolute error is larger than the
cosine's.

The interpolation error exceeds 1 ulp only after cancellation, where the
truncation of the aligned terms below 10 guard bits shows in a small result.
Measured against the larger of the result and the largest term, the error is
at most 0.500 ulp (bound 0.60).

Exact cases
-----------

The same run checks exact results. 1/x of every power of two with a normal
reciprocal, 1/sqrt(x) of every even power of two, log2 of every power of two
and 2^n of every integer n from -126 to 127 are exact. Sine is +0 at the
multiples of half a revolution from -4 to 4, cosine is +0 a quarter revolution
beyond each, sin(1/4) and cos(0) are 1.0, and 20,000 integer planes at whole
pixel positions interpolate exactly. The
special inputs of each function give the results of the specification's
decoding table.

Failing check
-------------

The check was run once with a bad table entry, ``build/model/sfu_accuracy
--table tests/cases/table.hex --perturb 300``, which adds 2^12 to c0 of log2
set 300.
It failed as intended::

   log2     20938752   16977508   19485808        1   256.568   0.75  3.056e-05  6.20e-08  FAIL  (worst at 3eacf09c)
   accuracy check failed: 1

With ``--perturb 40`` the reciprocal failed the same way at 512.8 ulps, and
with ``tests/cases/table_alt.hex`` loaded the reciprocal failed at 131,072.7 ulps.
