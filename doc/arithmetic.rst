Arithmetic
==========

Every engine computes the same function, exactly as given here, whatever the timing of its inputs. The reference model in ``model/`` implements this chapter, and the testbench compares the tile's results with it bit for bit. Integers below are exact. ``>>`` on a signed value is an arithmetic shift (floor division by a power of two), and on an unsigned value a logical one.

FP8 elements
------------

Query, key and value elements are FP8 E4M3. An element with sign s, exponent field e (4 bits) and fraction field f (3 bits) decodes to a magnitude M and an exponent X:

- e = 0: M = f, X = 1
- e > 0: M = 8 + f, X = e

and has the value (-1)\ :sup:`s` M 2\ :sup:`X-10`. There is no NaN: the code S.1111.111 is the finite value 480.

Score
-----

The score of token t is the dot product of the query row q and the key row k of the token. Each product is formed exactly in 2\ :sup:`-18` units and truncated toward zero to 2\ :sup:`-8` units:

  P\ :sub:`i` = (-1)\ :sup:`sq xor sk` (((Mq Mk) << (Xq + Xk - 2)) >> 10)

P\ :sub:`i` fits 27 signed bits. The dot product D is the exact sum of the 64 products, 33 signed bits. The score is scaled to base 2 with the factor log2(e)/8, in which 8 is the square root of the head dimension:

  S = clamp16((D × 11818) >> 16)

where clamp16 limits to [-32768, 32767]. S is a signed 16-bit exponent in 2\ :sup:`-8` units, so S = 256 stands for a factor of 2.

Running maximum and rescale
---------------------------

Each engine holds the running maximum m and the reference r, both in the units of S, and the threshold T (``THR`` [7:0], 0 to 255) copied at the start. For token t with score S:

- t = 0: r = S and m = S. No rescale.
- t > 0 and S > r + T: rescale. The old reference r\ :sub:`old` = r is kept for alpha, then r = S and m = S.
- otherwise: no rescale, and m = max(m, S).

The comparison is made at full width, so r + T never wraps.

Exponential
-----------

E(d) is 2\ :sup:`d/256` for a signed input d in 2\ :sup:`-8` units, returned as an unsigned 16-bit value in 2\ :sup:`-15` units. With i = d >> 8 (floor) and f = d mod 256 (0 to 255):

- i < -16: E = 0
- otherwise: E = B(f) >> (-i), where i is never above 0 because d is at most 255

The base B comes from one of two units.

Lookup unit: B(f) = LUT[f] = floor(2\ :sup:`f/256` × 32768 + 0.5), which runs from 32768 to 65359.

Polynomial unit, a cubic in Horner form with C0 = 32768, C1 = 22787, C2 = 7439 and C3 = 2534:

  a3 = C3, a2 = C2 + ((a3 f) >> 8), a1 = C1 + ((a2 f) >> 8), a0 = C0 + ((a1 f) >> 8), B(f) = min(a0, 65535)

The polynomial differs from the table by at most 8 units.

Each token evaluates exactly one exponential, numbered n = t within its query. It goes to the polynomial unit when bitrev4(n mod 16) < R and to the lookup unit otherwise, with R = min(``RATIO`` [4:0], 16) copied at the start and bitrev4 the reversal of four bits. R = 0 uses the table alone and R = 16 the polynomial alone.

- No rescale: p = E(S - r), with r after the update. At t = 0 this is E(0) = 32768.
- Rescale: alpha = E(r\ :sub:`old` - S) and p = 32768.

The correction factor alpha9 = alpha >> 7 is at most 255.

Accumulation
------------

The accumulator file holds 64 signed 24-bit entries A[i] in 2\ :sup:`-10` units, and the sum l is unsigned 32-bit in 2\ :sup:`-15` units. For value element v\ :sub:`i` of token t (magnitude Mv, exponent Xv, sign sv):

  PV\ :sub:`i` = (-1)\ :sup:`sv` ((p Mv) >> (15 - Xv))

truncated toward zero, at most 21 signed bits. Token by token, in order:

1. t = 0: A[i] = PV\ :sub:`i` and l = p. The entries of the previous query are not added.
2. t > 0 and a rescale: A[i] = (A[i] × alpha9) >> 8 and l = (l × alpha9) >> 8, then step 3.
3. A[i] = sat24(A[i] + PV\ :sub:`i`), l = sat32(l + p).

sat24 limits to [-2\ :sup:`23`, 2\ :sup:`23` - 1] and sat32 to 2\ :sup:`32` - 1. A rescale is applied to every entry before any value of its own token is added.

Drain
-----

After the last token the result is scaled from r to m. With f9 = E\ :sub:`LUT`\ (r - m) >> 7, where r - m lies in [-255, 0] and the lookup unit is always used:

  out[i] = (A[i] × f9) >> 8, l\ :sub:`out` = (l × f9) >> 8

f9 is 256 when m = r, which leaves the entries unchanged. The result carries out[i], l\ :sub:`out`, m, the query tag, N and the engine number.

Widths
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Units
   * - element
     - FP8 E4M3
     - 
   * - product P
     - 27, signed
     - 2\ :sup:`-8`
   * - dot product D
     - 33, signed
     - 2\ :sup:`-8`
   * - score S, reference r, maximum m
     - 16, signed
     - 2\ :sup:`-8` of the base-2 exponent
   * - threshold T
     - 8, unsigned
     - 2\ :sup:`-8`
   * - exponential input d
     - 18, signed
     - 2\ :sup:`-8`
   * - exponential output E, p
     - 16, unsigned
     - 2\ :sup:`-15`
   * - alpha9, f9
     - 9, unsigned
     - 2\ :sup:`-8`
   * - value product PV
     - 21, signed
     - 2\ :sup:`-10`
   * - accumulator entry A, output entry
     - 24, signed
     - 2\ :sup:`-10`
   * - sum l
     - 32, unsigned
     - 2\ :sup:`-15`
