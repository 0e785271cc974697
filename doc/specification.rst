=========================
idd_slice specification
=========================

The idd_slice is one slice of the read channel's iterative detector, built as
an ASAP7 hard macro that runs at 800 MHz. A pattern-dependent noise-predictive
SOVA detector and an accumulate-code SISO exchange extrinsics for two fixed
global iterations on each 4,096-bit codeword. The SoC places eight slices in
a row along the read channel's sample spine.

The slice is implemented flat, as one level. Its widest connection (the 32
radix-4 branch metrics that enter the add-compare-select array every cycle)
would pay a pipeline stage and an abstract at any partition edge.

The ports, framing, registers and reset behaviour as seen from outside are
specified in the *idd_slice interface* document. The design review results
are kept in the *idd_slice design review* document.


Code and interleaver
--------------------

Outer code
~~~~~~~~~~

A codeword holds 3,840 user bits u[0..3839] in 256 groups of 15 and 4,096
code bits c[0..4095]. Each group is followed by one parity bit:

::

    c[16i + b]  = u[15i + b]           b = 0..14
    c[16i + 15] = p(i)
    q(i)        = XOR of u[15i .. 15i+14]
    p(i)        = p(i-1) XOR q(i),     p(-1) = 0

The parity sequence passes through the 1/(1+D) accumulator, which makes this a
zigzag code of rate 15/16. We do not put the accumulator on all code bits,
because after even parity it returns to 0 at the end of each 16-bit block and
the outer decoder would then have nothing to correct.

The outer trellis has two states t (the running parity) and starts at t = 0.
It is not terminated.

* At a user position (k mod 16 != 15) both values of c are allowed and the
  next state is t XOR c.
* At a parity position (k mod 16 == 15) only c = t is allowed and the state
  stays.

Interleaver
~~~~~~~~~~~

The code bits are cut into 512 groups of eight. Code group j (bits 8j to
8j+7) is mapped by a quadratic permutation polynomial, with a fixed rotation
inside the group:

::

    pi(j)           = (31 j + 64 j^2) mod 512
    code bit 8j+b  -> channel bit 8 pi(j) + ((b + 3) mod 8)
    pi(j+1) - pi(j) = 95 + 128 j  (mod 512)

The polynomial is a permutation because 31 is odd and 64 is even. pi(j) has
the parity of j, and the increment needs only adders, so the address generator
keeps pi(j) and the increment as two running sums.

Channel bits are NRZ, x(k) = 2 bit(k) - 1. Soft values in the slice are
positive for bit 1.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Unit
     - Module
     - Function
     - Planned cells
   * - Input buffer
     - ``idd_input_buffer``
     - Framing, packing two beats into a 64-bit word, writes into the free
       sample bank, the last-beat hold
     - 1,000
   * - Branch-metric unit
     - ``idd_bmu``
     - Two samples per cycle, per-pattern predictor, inverse variance and log
       variance, a priori cost, 32 radix-4 metrics per cycle
     - 25,000
   * - SOVA
     - ``idd_sova``
     - 8 radix-4 ACS cells, two-stage register-exchange survivor, 48-bit
       reliability window, extrinsic
     - 17,000
   * - SISO
     - ``idd_siso``
     - Two-state max-log MAP in 32-bit sliding windows, extrinsic, decisions,
       parity count
     - 4,000
   * - Scheduler
     - ``idd_scheduler``
     - Pass sequencing, QPP addresses, SRAM slots, bank release, output packing
       and the four-word output FIFO
     - 1,000
   * - Register file
     - ``idd_apb_regs``
     - APB3 slave, staging, holding and active coefficient sets, status,
       interrupt, crossings
     - 3,000

The first estimate was about 51,000 cells before scan. The first synthesis
corrected the planned size to about 89,000 cells (see Cell counts). The idd_siso is
instantiated inside the idd_scheduler. SRAMs, clock gates and synchronizers sit behind the
wrappers ``idd_sram``, ``idd_clock_gate`` and ``idd_sync``.

The sizing parameter is ``PATTERNS`` (4, 8 or 16). The pattern is the newest
two, three or four bits of the radix-2 branch. It sets the size of the
coefficient set and the number of predictor products, so it moves the total
by a few thousand cells. Throughput does not depend on it. The slice uses 4,
the setting nearest the requirements' 50,000 cells (see Cell counts).


Number formats
--------------

The reference model and the RTL share the widths below. A value marked exact
cannot overflow its width.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 28 20

   * - Quantity
     - Symbol
     - Bits
     - Format
     - Range
   * - Sample
     - y(k)
     - 8
     - signed
     - -128 .. 127
   * - Target taps
     - g0, g1 (TAP0, TAP1)
     - 8
     - signed, sample units
     - -128 .. 127
   * - Error hypothesis
     - e_h(k)
     - 10
     - signed, exact
     - -384 .. 383
   * - Predictor coefficients
     - A1[p], A2[p]
     - 8
     - signed Q1.6 (value/64)
     - -128 .. 127
   * - Predictor product
     - A e
     - 17
     - signed, exact
     - +-49,152
   * - Prediction sum
     - pr
     - 18
     - signed, exact
     - +-98,304
   * - Rounded prediction
     - prd
     - 12
     - signed, exact
     - +-1,536
   * - Whitened error
     - w
     - 8
     - signed, clamped
     - -127 .. 127
   * - Scaled square
     - sq
     - 10
     - unsigned, w^2 >> 4
     - 0 .. 1,008
   * - Inverse variance
     - IV[p]
     - 8
     - unsigned, scale 2^-12 on w^2
     - 0 .. 255
   * - Log-variance term
     - LV[p]
     - 8
     - unsigned
     - 0 .. 255
   * - Radix-2 branch metric
     - m2
     - 9
     - unsigned, saturating
     - 0 .. 511
   * - A priori
     - La(k)
     - 6
     - signed
     - -31 .. 31
   * - A priori cost
     - ap
     - 5
     - unsigned
     - 0 .. 31
   * - Radix-4 sum
     - r4
     - 11
     - unsigned, exact
     - 0 .. 1,084
   * - Radix-4 branch metric
     - bm
     - 8
     - unsigned, normalized and clipped
     - 0 .. 170
   * - Path metric
     - PM
     - 10
     - modulo 1,024
     -
   * - Decision
     - d
     - 2
     - candidate index
     - 0 .. 3
   * - Metric difference
     - Delta
     - 6
     - unsigned, clipped
     - 0 .. 63
   * - Reliability
     - R
     - 6
     - unsigned
     - 0 .. 63
   * - SOVA soft output minus a priori
     - E
     - 8
     - signed, exact
     - -94 .. 94
   * - SISO state differences
     - D, B
     - 7
     - signed, exact
     - -62 .. 63
   * - SISO extrinsic before scaling
     - X
     - 8
     - signed, exact
     - -124 .. 124
   * - Extrinsic
     - ext
     - 6
     - signed, scaled and saturating
     - -31 .. 31
   * - Parity-failure count
     -
     - 9
     - unsigned
     - 0 .. 256

The metric unit is a quarter nat. The requirements (section Function) call the
branch metrics 9-bit saturating. That format is the radix-2 metric m2. The
radix-4 metric that reaches the ACS is normalized and clipped at 170, so it is
carried on 8 bits and the metric bus is 256 bits wide.

Both detectors scale their extrinsic by 3/4, round half away from zero and
saturate:

::

    scale(v) = clamp(sign(v) * ((3 |v| + 2) >> 2), -31, 31)

For example, scale(2) = 2, scale(-2) = -2 and scale(6) = 5.


Branch-metric unit
------------------

The unit handles one radix-4 step n (n = 0 to 2047) per cycle. Its inputs are
the samples y(2n) and y(2n+1) and the a priori values La(2n) and La(2n+1). The
a priori values are 0 in the first SOVA pass. The unit is feed-forward,
because a radix-2 branch spans x(k-3) to x(k) and so fixes both past errors
that the predictor needs.

Errors
~~~~~~

For each bit k and hypothesis h = (b(k-1), b(k)), with b(k) as the LSB:

::

    e_h(k) = y(k) - (g0 x(k) + g1 x(k-1))       x = 2b - 1
    e_h(k) = 0 for k < 0

The error history is cleared at the first step of each pass (``in_first``).

Radix-2 metric
~~~~~~~~~~~~~~

The radix-2 branch is r = (b(k-3), b(k-2), b(k-1), b(k)), with b(k) as the
LSB. Its pattern is p = r mod PATTERNS, which at 4 patterns is the two
newest bits.

::

    e0  = e_(b(k-1), b(k))   (k)
    e1  = e_(b(k-2), b(k-1)) (k-1)
    e2  = e_(b(k-3), b(k-2)) (k-2)
    pr  = A1[p] e1 + A2[p] e2
    prd = (pr + 32) >>> 6                        arithmetic shift, floor
    w   = clamp(e0 - prd, -127, 127)
    sq  = w^2 >> 4
    m2(k, r) = min(511, ((sq IV[p]) >> 8) + LV[p])

At 4 patterns this takes 4 distinct products with A1 and 8 with A2 per bit,
and the e1 hypotheses of bit 2n+1 are the e0 hypotheses of bit 2n of the same
step.

Multiplier widths
~~~~~~~~~~~~~~~~~

The 32 squares and 32 inverse-variance products of every step are most of the
BMU's area, so their widths were set from the model's error rate and not
widened by default. ``model/width_study.py`` decodes 24 codewords of channel A
at the test vectors' noise and at 1.12 times that noise for each candidate
format:

.. list-table::
   :header-rows: 1

   * - w clamp
     - Square bits dropped
     - SISO 2 errors, nominal noise
     - SISO 2 errors, noise x 1.12
   * - 255
     - 0
     - 45
     - 193
   * - 127
     - 0
     - 45
     - 193
   * - 127
     - 4
     - 45
     - 194
   * - 127
     - 6
     - 45
     - 200
   * - 63
     - 2
     - 65
     - 311

We use a clamp of 127 and drop four bits, which turns the 16 x 8 product into
a 10 x 8 product at the cost of one more user-bit error in 92,160 at the higher noise.
A clamp of 63 loses clearly.

A priori cost
~~~~~~~~~~~~~

A bit pays ``|La(k)|`` on the branch that disagrees with the sign of its a
priori value:

::

    ap(k, b) = |La(k)|  if (La(k) > 0 and b = 0) or (La(k) < 0 and b = 1)
             = 0        otherwise

Radix-4 metric
~~~~~~~~~~~~~~

The radix-4 branch is q = (b(2n-3), b(2n-2), b(2n-1), b(2n), b(2n+1)), with
b(2n+1) as the LSB, so q runs from 0 to 31.

::

    r4(q) = m2(2n, q >> 1) + m2(2n+1, q & 15) + ap(2n, b(2n)) + ap(2n+1, b(2n+1))
    bm(q) = min(170, r4(q) - min over q' of r4(q'))

The output bus carries bm(q) in bits 8q+7 to 8q. The a priori pair of the step
travels with it at the same latency (about five cycles).


SOVA
----

The SOVA is a radix-4, 8-state max-log detector. One step of it is a radix-4
step of two bits. The reliability window is 48 bits (24 radix-4 steps).

Add-compare-select
~~~~~~~~~~~~~~~~~~

The state after step n is s = (b(2n-1), b(2n), b(2n+1)), with b(2n+1) as the
LSB. Decision j = (b(2n-3), b(2n-2)) selects the predecessor and branch:

::

    pred_j = (j << 1) | (s >> 2)
    q_j    = (j << 3) | s

Path metrics are 10-bit modulo numbers and are compared as follows:

::

    lt(a, b) = ((a - b) mod 1024) >= 512         "a is smaller than b"

For each state s at step n:

::

    c_j = (PM_(n-1)(pred_j) + bm(q_j)) mod 1024           j = 0..3
    w   = the j with lt(c_j, c_i) for every i < j
          and not lt(c_i, c_j) for every i > j            lowest j on ties
    PM_n(s)       = c_w
    d_n(s)        = w
    Delta_n(s, j) = min(63, (c_j - c_w) mod 1024)         j != w
    Delta_n(s, w) = 0
    PM_(-1)(s)    = 0

Both SOVA passes start from equal path metrics. The best state best_n is the
state with the smallest PM_n under the same compare, lowest index on ties.

Each ACS cell adds four path metrics to four branch metrics, makes six
pairwise compares and sends out the decision and three metric differences in
the same cycle. This loop closes in one cycle and cannot be retimed, so its
adders and comparators are parallel-prefix. Two 10-bit ripple chains of FAx1
would take about 1,000 ps at the slow corner.

Stage 1, survivor
~~~~~~~~~~~~~~~~~

A register exchange of 24 bits (12 decisions) per state finds the
maximum-likelihood state 12 steps back. Here w = d_n(s):

::

    SR1_n(s) = ((SR1_(n-1)(pred_w) << 2) | w) mod 2^24       SR1_(-1) = 0
    SR1_n(s) holds b(2n-25) .. b(2n-2), oldest in bits 23:22
    s_m = SR1_n(best_n)[23:21]                                m = n - 12, n >= 12

After the last step (n = 2047) the states s_m of m = 2036 to 2047 are read
from the 27-bit sequence {SR1_2047(best_2047), best_2047}, which holds
b(4069) to b(4095), as s_m = (b(2m-1), b(2m), b(2m+1)).

Stage 2, reliability
~~~~~~~~~~~~~~~~~~~~

Stage 2 runs for m = 0 to 2047, 12 steps behind stage 1, on d_m(s) and
Delta_m(s, j) of all eight states delayed by 12 steps. It keeps a second
register exchange of 46 bits per state:

::

    SR2_m(s) = ((SR2_(m-1)(pred_d) << 2) | d) mod 2^46      d = d_m(s), SR2_(-1) = 0
    SR2_m(s) holds b(2m-47) .. b(2m-2)

At the ML state s_m, each candidate j has the 48 path bits k = 2m-49 to
2m-2:

::

    P_j = {SR2_(m-1)(pred_j), j}          46 + 2 bits, newest bit b(2m-2) = j & 1
    w   = d_m(s_m)

The reliability register R holds 48 entries of 6 bits for k = 2m-49 to 2m-2.
All entries start at 63. At step m:

1. R shifts by two positions. The two oldest entries leave and two entries of
   63 enter.
2. For each j != w and each k in the window with P_j[k] != P_w[k],
   R[k] = min(R[k], Delta_m(s_m, j)).
3. Bits k = 2m-49 and 2m-48 leave with the hard decision P_w[k] and the
   reliability R[k] after this update.

Bits with k < 0 are dropped. The first output is at m = 24, where k = -1 is
dropped and k = 0 is kept.

After m = 2047 the window drains. Bits 4047 to 4092 leave with hard decision
P_w[k] of step 2047 and R[k] as step 2047 left it. Bits 4093 to 4095 are the
bits of s_2047 (which equals best_2047). Each of them gets the reliability

::

    min(63, min over states s whose bit at that position differs from best_2047
            of (PM_2047(s) - PM_2047(best_2047)) mod 1024)

or 63 if no state differs.

Extrinsic
~~~~~~~~~

::

    L(k)   = +R(k) if hard(k) = 1, else -R(k)
    E(k)   = L(k) - La(k)
    ext(k) = scale(E(k))

The SOVA sends one 64-bit word per channel group G, in group order 0 to 511.
Slot i (bits 8i+7 to 8i) is {0, hard, ext[5:0]} of channel bit 8G+i.


SISO
----

The SISO works in code order, k = 0 to 4095, two bits per cycle. Its input
lambda(k) is the SOVA extrinsic of code bit k. The branch cost of value c is
``|lambda(k)|`` when c disagrees with the sign of lambda(k), else 0. We write
cost0 and cost1 for the costs of c = 0 and c = 1.

Both recursions are kept as one difference (state 1 minus state 0). They are
exact without saturation, because ``|D|`` and ``|B|`` stay at or below 62
apart from the start value D_0 = 63.

Forward recursion
~~~~~~~~~~~~~~~~~

D_0 = 63, which excludes state 1 at the start.

::

    user bit:    a0 = min(cost0, D_k + cost1)
                 a1 = min(cost1, D_k + cost0)
                 D_(k+1) = a1 - a0
    parity bit:  D_(k+1) = D_k + cost1 - cost0

Backward recursion
~~~~~~~~~~~~~~~~~~

The parity chain runs through the whole codeword, so the backward recursion
uses sliding windows of 32 bits. Window w (w = 0 to 127) covers bits 32w to
32w+31. Its recursion starts from B_(32w+64) = 0 (equal metrics), trains back
through bits 32w+63 to 32w+32 and then runs through bits 32w+31 to 32w, which
give outputs. Only bits below 4096 are used, so window 127 starts from
B_4096 = 0 without training.

::

    user bit:    b0 = min(cost0, cost1 + B_(k+1))
                 b1 = min(cost0 + B_(k+1), cost1)
                 B_k = b1 - b0
    parity bit:  B_k = B_(k+1) + cost1 - cost0

Outputs
~~~~~~~

With D = D_k and B' = B_(k+1):

::

    user bit:    X = min(0, D + B') - min(B', D)
    parity bit:  X = -D - B'
    ext(k)     = scale(X)
    L(k)       = lambda(k) + X
    decision   = 1 if L(k) > 0, else 0              user bits only

Parity-failure count
~~~~~~~~~~~~~~~~~~~~

SISO 2 counts the groups whose SOVA 2 hard decisions h(k) (bit 6 of the
memory slots), taken in code order, break the parity chain:

::

    q'(i)   = XOR of h(16i .. 16i+14)
    fail(i) = q'(i) XOR h(16i+15) XOR h(16(i-1)+15)      h(-1) = 0
    count   = number of failing groups, 0 .. 256

The count measures what the outer code had to correct. SISO decisions always
satisfy the code, so they cannot give it.


Passes
------

Decoding runs four passes in a fixed order, each at two bits per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Pass
     - Reads
     - Writes
   * - SOVA 1
     - Samples, La = 0
     - All extrinsic groups, hard decision in bit 6
   * - SISO 1
     - lambda = SOVA 1 extrinsic
     - All extrinsic groups at their channel positions, bit 6 and bit 7 as 0
   * - SOVA 2
     - Samples, La = SISO 1 extrinsic
     - All extrinsic groups, hard decision in bit 6
   * - SISO 2
     - lambda = SOVA 2 extrinsic, bit 6 for the parity count
     - Nothing. It gives the decisions and the parity count.

The decoded data are the 3,840 SISO 2 decisions u[0..3839], which leave as
120 beats in the format of the *idd_slice interface* document, section
Decoded output.


Memories
--------

All six SRAMs are ``fakeram_256x64`` (single port, 256 words of 64 bits).
Each sits behind an ``idd_sram`` wrapper, which contains the macro's clock
gate, enabled on access cycles and during reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Instance
     - Contents and map
   * - ``u_sample_ram0`` .. ``u_sample_ram3``
     - Two banks of one codeword each. Bank b is ``u_sample_ram{2b}`` and
       ``u_sample_ram{2b+1}``. Sample word w (0 to 511) holds samples 8w to
       8w+7, sample 8w+i in bits 8i+7 to 8i. It is made of beats 2w (bits 31
       to 0) and 2w+1 (bits 63 to 32). Word w lives in ``u_sample_ram{2b +
       w[0]}`` at address w[8:1].
   * - ``u_extrinsic_ram0``, ``u_extrinsic_ram1``
     - One codeword of extrinsics, by channel group. Group G (bits 8G to
       8G+7) lives in ``u_extrinsic_ram{G[0]}`` at address G[8:1]. Slot i
       (bits 8i+7 to 8i) belongs to channel bit 8G+i and holds the extrinsic
       in bits 5 to 0, the hard decision in bit 6 and 0 in bit 7.

Access slots
~~~~~~~~~~~~

The scheduler works in frames of four cycles. Each frame has one fixed read
slot and one fixed write slot on different cycles, so no SRAM sees a read
and a write in the same cycle.

* The SOVA passes read sample word w and, in SOVA 2 only, extrinsic group w,
  in order 0 to 511, one word per frame. They write group G about 40 cycles
  after reading it.
* The SISO passes read group pi(j) for j = 0 to 511, one per frame. Code bit
  8j+b is slot (b+3) mod 8. SISO 1 writes group pi(j) back with the same
  rotation.
* The input buffer writes the other sample bank, so its writes and the
  decoder's reads do not address the same SRAM in one cycle.

Each pass touches each group once, reads it before it writes it and writes it
within about 40 cycles. The next pass starts only after the last write has
landed, so the update in place has no hazard. SOVA 1 ignores what the
extrinsic memory holds, so the memory needs no initial value.

The SRAM's read data are captured in the cycle after the read access and at
no other time. The design relies neither on the data holding while the SRAM
clock is gated nor on the word after a write. The kit's simulation model ORs
write data into the word, which the macro does not do.


Cycle budget
------------

The budget assumes no back-pressure. A step that adds one cycle to every pass
costs four cycles in total.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Step
     - Cycles
   * - Start after the last sample word is written
     - 4
   * - SOVA 1: 2,048 steps, read 2, BMU 5, ACS 1, survivor 12, window drain 28,
       extrinsic 2, pack and write 4, margin 8
     - 2,110
   * - SISO 1: 2,048 steps, read 2, two windows 32, extrinsic 2, unpack and
       write 4, margin 4
     - 2,092
   * - SOVA 2 (as SOVA 1)
     - 2,110
   * - SISO 2 and output packing
     - 2,096
   * - Total
     - 8,412

The window drain is set by the 48-bit window. Stage 2 ends 12 steps after the
last ACS step, and the bits still in the window then fill the last seven
groups (505 to 511). These leave at one write per frame, which takes 28
cycles. A 24-bit window would have drained in 12 cycles less per SOVA pass.

Latency counts from the beat that carries ``smp_last`` to the beat that
carries ``dec_last``. The input buffer fills the free bank while the other
codeword decodes, but it holds the last beat of a codeword until the decoder
is free. Each codeword therefore finishes about 8,412 cycles after its last
beat, at any source rate, and the decoder idles only a few cycles between
codewords.

Throughput counts channel bits, as the requirements do, and is defined in the
*idd_slice interface* document, section Decoded output. If ``dec_ready``
falls, SISO 2 stalls behind the four-word output FIFO.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 1.25 ns
     - Everything but the APB side of the register file
   * - pclk
     - ``pclk``
     - 10 ns
     - APB slave, staging registers, status copies, interrupt

The two clocks are asynchronous. In the shift mode both run at 10 ns from the
tester.

Resets
~~~~~~

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. ``rst_n`` and ``presetn`` each pass a two-flop
synchronizer in its domain. A synchronous reset acts only on a clock
edge, so the enable of every clock gate in front of registers with a reset
includes its domain's synchronized reset. Registers behind a closed gate are
then reset too.

Three gates in front of registers without a reset keep the reset out of their
enable: the holding set, the active set and the clk-side status snapshot. A
reset term there would load the holding set into the active set on ``rst_n``,
copy the staging registers unsynchronized, and change the snapshot while the
pclk side may be reading it. Nothing reads these registers before they are
loaded, so they need no reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Aborts the codeword in flight, empties both sample banks and the output
       FIFO, discards a coefficient set that waits in the holding register,
       clears the clk-side status counters and events, and sets NEED_COMMIT.
       The staging registers, the active set and the APB side are kept. The
       sample port stays closed until a committed set becomes active.
   * - ``presetn`` alone
     - Returns the staging registers to their defaults, ends a pending commit
       on the APB side, clears the status copies and the interrupt state, and
       returns IRQ_ENABLE to its reset value. The active set, a set waiting
       in the holding register, NEED_COMMIT and any decoding are untouched.

The decoded port marks the first beat of each codeword with ``dec_first``,
so a receiver can drop a codeword that a compute reset cut short. At power-on
both resets are asserted, NEED_COMMIT is set and its interrupt is enabled, so
software commits a coefficient set before the first codeword.

Coefficient commit
~~~~~~~~~~~~~~~~~~

Coefficients cross as a set. Software writes the staging registers in the pclk
domain and writes COMMIT. A four-phase request and acknowledge through
two-flop synchronizers carries the set.

1. On the synchronized request, the clk side copies the staging set into the
   holding register. It takes no request until it has seen the register-file
   reset act and end since the ``presetn`` port was last seen high (see
   Power-on).
2. It acknowledges only if the request is still high three cycles after the
   copy, and otherwise discards the copy. A register-file reset drops the
   request, and three cycles cover the synchronizer delay, so a copy taken
   across a reset is discarded.
3. The holding set becomes the active set at the next cycle with the decoder
   idle (``decoder_busy`` = 0), so a set does not change inside a codeword.
4. While an acknowledged set waits in the holding register, the clk side does
   not copy or acknowledge a new request.

Staging writes answer PSLVERR while a commit is pending, so the staging set
stays stable while it is copied. A register-file reset cannot reach the
active set.

NEED_COMMIT is a level in the clk domain. The compute reset sets it, and it is
cleared only when a committed set becomes active. It reaches the pclk side
through a two-flop synchronizer of its own and drives STATUS.NEED_COMMIT and
its interrupt directly.

Power-on
~~~~~~~~

Until the register-file reset has acted, the request and staging flops of the
APB side hold power-up values. At power-on the compute reset can end 30 ns
before that reset acts, so the clk side must not trust the request on the
strength of its own reset. Two more two-flop synchronizers in clk watch the
``presetn`` port and the synchronized register-file reset. Requests close at
the clk edge after ``presetn`` is seen low. Once the port is seen high again,
the clk side waits until it sees the register-file reset act and then end, and
only then opens the requests. The port is watched directly, because a pclk
flop may itself hold a power-up value until that reset acts. An act seen
before the port is seen high does not count, because the synchronizers' own
power-up values could show a reset that never acted. They are flushed while
the port is low, and the register-file reset ends only at the second pclk edge
after the port rises, more than 6 ns after the clk side has seen it high. A
compute reset alone leaves the requests open, so a commit pending across it is
still taken. Closed requests block only new copies, and an acknowledge that is
high still falls when the request falls.

The ports close with the reset's first acting edge. ``smp_ready`` and
``dec_valid`` are each gated with the synchronized compute reset, since the
registers behind them show their old value at that edge.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Signal
     - Direction
     - Scheme
   * - ``rst_n``
     - port to clk
     - Two-flop synchronizer
   * - ``presetn``
     - port to pclk
     - Two-flop synchronizer
   * - ``presetn``
     - port to clk
     - Two-flop synchronizer, closes commit requests
   * - Register-file reset (synchronized)
     - pclk to clk
     - Two-flop synchronizer, opens commit requests after it ends
   * - Commit request, acknowledge
     - pclk to clk, clk to pclk
     - Four-phase handshake, two-flop synchronizer on each
   * - Staging set
     - pclk to clk
     - Held stable while the request is high, copied on the synchronized
       request, kept only if the request is still high three cycles later
   * - Status request, acknowledge
     - clk to pclk, pclk to clk
     - Four-phase handshake, two-flop synchronizer on each
   * - Status snapshot (counters, parity count, done and framing events)
     - clk to pclk
     - Held stable from the request until the acknowledge
   * - NEED_COMMIT
     - clk to pclk
     - Level, separate two-flop synchronizer without reset

Each side raises a new request only after it has seen the acknowledge low, so
either reset alone leaves both handshakes consistent. COMMIT_PENDING falls
only after the acknowledge has been seen high and then low, so the pclk side
sees NEED_COMMIT fall first, unless a compute reset clears an acknowledge
that the pclk side has already sampled. The clk side can then take the
request again, and NEED_COMMIT falls up to one pclk cycle after
COMMIT_PENDING. A synchronizer that resolves one edge late does not lengthen
this. The second load lands at most four clk edges, 5 ns, after the request
falls (the first edge after the fall, two more, and one for a late
resolution), so NEED_COMMIT has settled at the pclk edge at which
COMMIT_PENDING can fall first, and the pclk side reads it as 0 one edge later.

The compute reset drops a status request that may already sit in the pclk
side's synchronizer. The clk side therefore loads the first snapshot after
the reset only 31 clk cycles (38.75 ns) after it ends. By then the pclk side
has captured the old request or seen it low, which takes at most three pclk
cycles from the reset's first acting edge. This holds only while pclk runs,
so the interface forbids stopping pclk within four pclk cycles after
``rst_n`` falls.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
eight chains shift. Chains 0 to 6 are in the clk domain and chain 7 is in the
pclk domain, and no chain mixes domains. The clock gates are
``ICGx1_ASAP7_75t_R`` cells whose SE pin is ``scan_en``, so all gates are open
while shifting. In ``func``, ``scan_en`` is 0. The shift constraints leave
``scan_en`` free rather than hold it at 1, because with SE held at 1 the
timer passes no rising edge through these gates.

A shift leaves arbitrary values in the staging set, the request flops and the
synchronizers of the commit guard. Before functional use, both resets must
therefore be asserted as at power-on, with ``presetn`` falling at least two
clk cycles before ``rst_n`` rises. ``rst_n`` alone would keep the APB side,
and the clk side could then take a shifted-in request.


Floorplan
---------

The outline is a rectangle of about 1.6:1. The SRAMs form a band along the
north edge, which leaves the south band, where both wide buses enter, to
logic.

* North-west, the four sample SRAMs form two mirrored pairs. The pins of each
  pair face each other across an alley, which holds the input buffer's write
  path and the sample read registers.
* North-east, the two extrinsic SRAMs form one mirrored pair around one alley.
  The SISO and the scheduler sit below them.
* South-west and centre hold the BMU and, east of it, the ACS array and
  survivor logic. The ACS cells and the BMU output registers are kept in one
  compact cluster.
* The register file sits behind the west-edge pins.

The SRAM macro is 16.72 by 42 µm with all signal pins on its west edge on M4.
The west SRAM of each pair is mirrored (MY) so that its pins face the alley.
The macros sit at the north core edge, on the placement grid and with their
pins on the M4 tracks (see Outline).

Halos are 2 µm. Rows narrower than 14 µm beside a macro get no tap cells, so
every alley that holds cells is at least 18 µm wide between SRAM edges, which
leaves rows of at least 14 µm after both halos. Where the backs of the two
sample pairs face each other, the macros abut, so that no row is left between
them. The gap between the sample group and the extrinsic pair holds logic and
obeys the alley rule.

The extrinsic read path to the BMU carries 64 bits every four cycles over
about 100 µm, and it has two register stages.

Pins
~~~~

The sample and decoded buses share the long south edge on M5, in the spine's
pin order, at a fixed pitch from a fixed offset, so that all eight slices
match. The BMU and the sample read path sit close to them. The APB and scan
pins go on the west edge on M4, below the SRAM band, with the register file
behind them. The order of both edges is listed in the *idd_slice interface*
document, section Pin order.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. VDD and VSS use
M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh, with the block's
supply pins on M9. The SRAM supply pins are horizontal M4 stripes, which the
M5 straps reach. Static IR drop is held to 3% per rail. That limit is the
macro's share, measured from its M9 pins, since the drop of the chip grid
above adds to it.

The grid is sized for the SRAM power that sign-off assumes, which is the
SRAM's Liberty figure plus the 1.5 mW per macro of the requirements (section
Targets).

Clock tree
~~~~~~~~~~

The clock tree is built with clock wires estimated on M5. Each SRAM clock is
gated separately, only on access cycles. The SRAM clock gates are kept off the
clock while the tree is built, because the tree builder would give the SRAMs a
tree of their own and clock them early. After the tree, each gate becomes an
ICGx4 and joins the nearest net that drives register leaf buffers, so that the
gate's delay takes the place of a leaf buffer. The SRAMs are then clocked
about 60 ps after the registers around them at the fast corner (run route-4),
and their 50 ps hold requirement takes about five hold buffers on each input.

Cells are LVT. SLVT is used only where a path needs it, on at most 32% of all
cells, to hold the leakage budget of eight slices.


Sizes and margins
-----------------

Branch-metric clip
~~~~~~~~~~~~~~~~~~

A modular compare of 10-bit path metrics is exact only while the two sums
differ by less than 512. Any state can be reached from the best state in two
radix-4 steps, and no branch metric exceeds the clip, so the path metrics of
one step spread by at most 2 x 170 = 340. Two candidate sums then differ by at
most 340 + 170 = 510, which is below 512. 170 is the largest clip for which
3 x clip < 512. The metric differences are exact before their clip at 63 for
the same reason.

Latency
~~~~~~~

The limit is 8,600 cycles and the budget is 8,412, which leaves 188 cycles.
Because a cycle added to every pass costs four, each pass can grow by 47
cycles before the limit is reached.

Throughput
~~~~~~~~~~

The requirements' 380 Mb/s at 800 MHz allows 4,096 x 800 / 380 = 8,623 cycles
between successive ``dec_last`` beats. With the last-beat hold, the interval is
the codeword latency plus the two cycles between a ``dec_last`` transfer and
the acceptance of the next last beat, about 8,414 cycles or 389 Mb/s. The spine sends one codeword per 8,704 cycles to each slice, which
is within that rate.

Outline
~~~~~~~

The outline is fixed at RTL freeze and written as constants in the floorplan
hook, so that eight slices in a row keep one size when a repair step adds
buffers. It was sized from the frozen netlist after the scan swap, so that
standard cells fill 53% of the rows outside the SRAMs and their halos. The
cell area counts every flop as its scan flop (SDFHx1, 0.3645 µm², against
0.2916 µm² for DFFHQNx1) and counts the tap cells. The band costs the rows
beside six macros and eight halo edges over the band's 163 rows. The CI
floorplan check measures the utilization of each run against 53% again. For
the netlist of run place-4:

::

    rows needed  = 11,828 µm² / (0.53 - 0.0042 taps)        = 22,496 µm²
    SRAM band    = (6 x 16.72 + 8 x 2) x 163 rows x 0.27 µm  =  5,119 µm²
    core         = 485 rows x 3,905 sites                    = 210.87 x 130.95 µm
    die          = 213.03 x 133.11 µm (1.600:1), 28,356 µm²

The floorplan then measures 53.1%, and placement 52.0%. The die is larger
than the plan's 200 x 125 µm because the slice has more cells than planned
(see Cell counts).

The band is 44 µm deep. Its width sets a lower bound on the core width, with
six macros, three alleys and the middle gap of at least 18 µm each:

::

    6 x 16.72 + 4 x 18 = 172.3 µm

The SRAMs sit below the north core edge by less than one M4 track (48 nm), so
that the centre of every 24 nm M4 pin lies on an M4 track. Flush with the
edge, the pins lay 12 to 30 nm off the tracks and the detailed router found
no access to them.

The south pins set a second bound on the die width. 83 pins at the pitch and
offset of the *idd_slice interface* document, section Pin order, span

::

    16.044 + 82 x 2.016 = 181.4 µm

from the die's west edge.

Cell counts
~~~~~~~~~~~

The first synthesis (ORFS, hierarchical, LVT, before scan) gave 118,425
cells at ``PATTERNS`` = 8, against the plan's 51,000. ``PATTERNS`` = 4 came
nearest the requirements' 50,000, and narrowing the BMU's products (see
Multiplier widths) removed about 4,300 cells from each of the two scaling stages.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis, 8 patterns
     - Current, 4 patterns
   * - ``u_bmu``
     - 25,000
     - 71,619
     - 51,186
   * - ``u_sova``
     - 17,000
     - 35,460
     - 27,538
   * - ``u_siso``
     - 4,000
     - 4,479
     - 4,452
   * - ``u_scheduler``
     - 1,000
     - 3,473
     - 3,448
   * - ``u_apb_regs``
     - 3,000
     - 2,847
     - 1,819
   * - input buffer, top and wrappers
     - 1,000
     - 547
     - 547
   * - Total
     - 51,000
     - 118,425
     - 88,990

The planned size of the slice is therefore about 89,000 cells at
``PATTERNS`` = 4, the lowest setting that the requirements accept. Their
figure of about 50,000 was an estimate made before the units were designed.
The 32 squares and 32 inverse-variance products of every step are 24,400
cells after narrowing, and the SOVA's 12-step delay line of decisions and
metric differences for all eight states holds 2,080 flops. Both follow from
the plan's architecture, so the design is neither padded nor cut to reach the
estimate. The outline is sized from this count (see Floorplan).

Port budgets
~~~~~~~~~~~~

The requirements (section Targets) give the external delay of each interface.
The slice keeps the rest of the period, less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Interface
     - Clock
     - External
     - Uncertainty
     - Left inside
     - Port to port
   * - Sample input
     - 1,250 ps
     - 500 ps
     - 40 ps
     - 710 ps
     - 210 ps
   * - Decoded output
     - 1,250 ps
     - 550 ps
     - 40 ps
     - 660 ps
     - 110 ps
   * - APB
     - 10,000 ps
     - 4,500 ps
     - 200 ps
     - 5,300 ps
     - 800 ps

OCV takes a further 5% of each path. A path from a sample or decoded input to
an output of the same port would have 210 ps or 110 ps, which is not enough,
so no combinational path joins an input and an output of these ports
(``smp_ready`` is a registered decision, and ``dec_*`` are driven by the
output FIFO's registers). An APB input-to-output path has 800 ps, enough for
the address decode and read multiplexer.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

Both modes set the same driving cells and loads, and the sign-off
configuration holds them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 15 25

   * - Ports
     - Driving cell
     - Load
     - Basis
   * - ``smp_*``
     - BUFx4_ASAP7_75t_L
     - 5 fF
     - spine flops adjacent to the slice, a few tens of µm of M5
   * - ``dec_*``
     - BUFx4_ASAP7_75t_L
     - 15 fF
     - the route across the channel to the formatter, about 100 µm
   * - ``apb_*``, ``rst_n``, ``presetn``, ``scan_*``
     - BUFx4_ASAP7_75t_L
     - 10 fF
     - a shared bus or tester route along the row of slices
   * - ``clk``, ``pclk``
     - BUFx8_ASAP7_75t_L
     - 2 fF
     - the SoC's clock tree drives the slice's own root buffer

A BUFx4 stands for the output stage of a neighbouring block's register, so
the input transitions are no better than such a register would give. The loads are estimates from the row of eight slices and are
revisited when the SoC's floorplan gives real route lengths.

SRAM power
~~~~~~~~~~

The SRAM Liberty is typical-only, so the figures below are estimates. It
gives 1.345 pJ on each clock edge and 0.129 mW of leakage. With its clock
running every cycle at 800 MHz, one macro takes
2 x 1.345 pJ x 800 MHz + 0.129 mW = 2.28 mW. With the clock gated to access
cycles, a macro accessed once in N cycles takes 2.152 / N + 0.129 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Access
     - Liberty
     - With 1.5 mW added
   * - Sample, bank being read
     - 1 in 8
     - 0.40 mW
     - 1.90 mW
   * - Sample, bank being filled at full rate
     - 1 in 4
     - 0.67 mW
     - 2.17 mW
   * - Extrinsic
     - 1 in 4 (average)
     - 0.67 mW
     - 2.17 mW
   * - Any macro, clock ungated
     - every cycle
     - 2.28 mW
     - 3.78 mW

The six macros take about 12.5 mW with gated clocks and 22.7 mW without, in
the terms that sign-off uses.
